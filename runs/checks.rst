Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input, and failed.

Floorplan check
---------------

scripts/check_floorplan.tcl was run (``make check-floorplan``) on a copy of the
P6 DEF in which state_a_lo's orientation was changed from N to FS::

    FAIL  orientations: 11 of 12 as planned state_a_lo
    floorplan check: 1 failed

On the unchanged DEF the same check passes with 12 of 12.

Placement checks
----------------

flow/place_checks.tcl (``make ci-place``) was run with a copy of the functional
constraints that adds a false path to a pin that does not exist::

    FAIL 1 constraints match nothing
    placement checks: 1 failed

make then exits with status 2. Broken constraint copies were also seen to
fail the unconstrained-endpoint check while the flow was brought up; that run
was not kept.

Sign-off scripts
----------------

Each of the scripts behind ``make signoff`` was run once on a damaged copy:

- scan shift simulation: the scan inputs of two registers swapped in a copy of
  the placed netlist; chains 0 and 7 failed (444 of 906 and 472 of 907 bits
  differ) and so did their capture, while the other six chains passed;
- four-state reset run: the reset pin of ``u_spi.out_q[15]`` tied high; the run
  failed with an unknown ``spi_miso``;
- hold-buffer area: every buffer, inverter and delay cell of a post-tree layout
  counted as a hold buffer; it failed at 14.98%;
- IR drop: the TopMetal2 straps removed from the placed layout; VSS failed at
  27.00 mV (2.25%);
- floorplan check on the routed layout: state_a_lo turned from N to FS; it
  failed with 11 of 12 orientations as planned.

Not yet tried on a bad input: the macro legality and supply-pin parts of the
placement checks.

Fill without a seal ring
------------------------

scripts/seal_fill.py ended with ``raise SystemExit`` when it found no seal
ring, and KLayout took that as exit status 0 without writing the output, so a
missing seal ring would not have stopped the gds step. It now raises a
``RuntimeError``. Run on a GDS that holds one Activ box and no seal ring::

    ERROR: RuntimeError: no seal ring in empty.gds
    exit status 1
