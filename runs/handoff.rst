Hand-off views, run H1
======================

Run H1 made the hand-off views of the W6 layout (built from commit 6cf7c7c)
from the working tree at 4bd422e, at 4 threads::

    make handoff SIGNOFF_RUN=build/signoff/run_final

The views and the read-back were written, and the read-back passed
(``105 passed, 0 failed``). The target then stopped, as it must, at the first
report that another target has not made yet::

    missing build/checks/final/ir/workload.txt
    make: *** [tools/handoff.mk:47: handoff] Error 2

H1 therefore has no manifest. The same command with stand-in files for the
IR and BIST reports (``HANDOFF_IR_FILES`` and ``HANDOFF_BIST_FILES`` set to
hand-made files in build/h_handoff/standin) ran to the end, copied them and
wrote build/handoff/MANIFEST.rst with 50 files. The views of both runs are the
same. The last run left build/handoff as H1 made it.

Views
-----

.. list-table:: Files in build/handoff
   :header-rows: 1

   * - file
     - content
   * - gds/ocala_fpr.gds
     - the final GDS with seal ring and fill, byte for byte the one that
       sign-off read
   * - lef/ocala_fpr.lef
     - abstract of 2,824 x 2,866 um with 51 pins (47 signal, 4 supply) on the
       TopMetal2 bond pads, and each layer from Metal1 to TopMetal2 blocked
       over the die
   * - lib/ocala_fpr_CORNER.lib
     - timing model of the functional mode at each corner, written in a
       session of its own from the functional constraints without their
       ``set_driving_cell`` line and with sign-off's parasitics of the corner
   * - lib/ocala_fpr_CORNER_res_clk.sdc
     - res_clk's latency from the clk pin at each corner, and the multicycle
       relation of the result port
   * - verilog/ocala_fpr_lvs.v
     - 184,543 instances, the DEF's components, with the VDD, VSS, IOVDD and
       IOVSS ports
   * - verilog/ocala_fpr.v
     - 31,269 instances, without fill, decap, antenna cells, pad fillers,
       corners and bond pads; the same netlist as build/final/ocala_fpr.v
   * - spef/ocala_fpr_CORNER.spef
     - sign-off's extraction of each corner, copied
   * - sdc/constraints/
     - the committed constraints of the four modes, with the two files that
       shift and capture source
   * - sdc/ocala_fpr_MODE.sdc
     - constraints of each mode written from the final database with
       propagated clocks
   * - check/
     - the read-back's figures, the wrapper's constraints and readback.rst

The written SDC files name no library in ``set_driving_cell``, so one file
serves every corner. Only their comment line lists the slow libraries that
were loaded.

The models have no arc into res_clk, which leaves the chip as a clock from the
divider. Its latency at the pad into the 8 pF board load, counted from the
rising edge at the chip's clk pin without a board driver, is written beside
each model. A top adds the arrival of clk at the chip's clk pin to it. res_d
and res_valid leave on every second rising edge of clk, so the file also
gives the multicycle paths from clk_core to res_clk.

.. list-table:: res_clk latency from the clk pin (ns)
   :header-rows: 1

   * - corner
     - early
     - late
   * - slow_1p08V_125C
     - 6.686
     - 7.396
   * - typ_1p20V_25C
     - 4.132
     - 4.572
   * - fast_1p32V_m40C
     - 2.869
     - 3.174

Read-back
---------

Three sessions at each corner read the views back. The routed database is
timed flat with the committed functional constraints and the corner's SPEF,
as sign-off times it, and gives the reference. Each model is read with the
LEF into tests/handoff/ocala_fpr_wrapper.v, which holds the chip once, and
timed under the functional constraints at the wrapper's ports, with res_clk
taken from the file beside the model. Each written SDC is read with the
hand-off timing netlist and SPEF. scripts/handoff_check.py then holds the
figures to sign-off's report.json and to the endpoint slacks in its
timing/func folder.

The error bound is 50 ps. The read-back's timer and sign-off's differ by up
to 17 ps on the same netlist, SPEF and constraints (hold in shift mode at the
slow corner), and the models differ from flat timing by up to 20 ps (res_out
setup at the slow corner, where the output tables are read between 6 and
14 pF). The bound covers both, and it is a fifth of the smallest port slack
(0.24 ns of res_out hold at the fast corner).

The abstract gave 2,824 x 2,866 um and the same 51 pin names as the DEF's
ports at every corner. The netlists held the DEF's instances, all or less the
physical cells, and the GDS and SPEF copies hashed as sign-off's.

The port slacks below are those against each port's budget clock (sen_clk,
spi_sclk, res_clk). Sign-off gives an output's slack at its port. For inputs
it keeps the worst path of each endpoint, so its figure is the worst endpoint
whose worst path starts at the group.

.. table:: Port slacks, functional mode (ns; difference in ps)

   =======  =======  =====  ========  ======  ===============  ======  ==========
   corner   group    check  sign-off  flat    flat, no credit  model   difference
   =======  =======  =====  ========  ======  ===============  ======  ==========
   slow     sen_in   setup  2.867     2.868   2.868            2.868   0
   slow     sen_in   hold   0.849     0.851   0.851            0.851   0
   slow     spi_in   setup  12.233    12.234  12.234           12.233  0
   slow     spi_in   hold   0.608     0.617   0.617            0.616   0
   slow     spi_out  setup  13.835    13.844  13.844           13.843  -1
   slow     spi_out  hold   6.744     6.744   6.744            6.739   -4
   slow     res_out  setup  5.584     5.586   5.203            5.183   -20
   slow     res_out  hold   1.355     1.357   0.975            0.982   +7
   typ      sen_in   setup  3.983     3.983   3.983            3.977   -5
   typ      sen_in   hold   0.754     0.754   0.754            0.754   0
   typ      spi_in   setup  15.039    15.041  15.041           15.035  -5
   typ      spi_in   hold   0.380     0.384   0.384            0.384   0
   typ      spi_out  setup  16.991    16.995  16.995           16.995  0
   typ      spi_out  hold   3.857     3.857   3.857            3.856   0
   typ      res_out  setup  6.843     6.844   6.606            6.599   -7
   typ      res_out  hold   0.624     0.626   0.389            0.391   +2
   fast     sen_in   setup  4.596     4.597   4.597            4.596   0
   fast     sen_in   hold   0.708     0.708   0.708            0.708   0
   fast     spi_in   setup  16.631    16.631  16.631           16.631  0
   fast     spi_in   hold   0.264     0.265   0.265            0.265   0
   fast     spi_out  setup  18.559    18.560  18.560           18.560  0
   fast     spi_out  hold   2.449     2.449   2.449            2.449   0
   fast     res_out  setup  7.538     7.539   7.383            7.382   -1
   fast     res_out  hold   0.238     0.240   0.084            0.085   +1
   =======  =======  =====  ========  ======  ===============  ======  ==========

The difference is the model's against flat timing without the clock
reconvergence credit. Flat timing gives that credit where a result register
and the res_clk pad share the clk_res tree, and the model cannot hold it, so
the model reads res_out 0.15 to 0.40 ns worse than sign-off. The check holds
each model to flat timing without the credit and lets it read no more than the
bound above flat timing with it. The worst whole-design slacks and the worst
output slacks of flat timing agreed with report.json within 12 ps at every
corner.

.. table:: Worst slacks of the written SDC on the hand-off netlist and SPEF (ns)

   =======  =======  ==============  =========  =============  =========
   corner   mode     sign-off setup  read-back  sign-off hold  read-back
   =======  =======  ==============  =========  =============  =========
   slow     func     0.958           0.955      0.250          0.261
   slow     bist     0.958           0.955      0.250          0.261
   slow     shift    1.456           1.468      0.202          0.218
   slow     capture  1.456           1.468      0.202          0.218
   typ      func     2.367           2.369      0.139          0.147
   typ      bist     2.367           2.369      0.139          0.147
   typ      shift    4.715           4.719      0.100          0.110
   typ      capture  4.715           4.719      0.100          0.110
   fast     func     3.070           3.071      0.067          0.071
   fast     bist     3.070           3.071      0.067          0.071
   fast     shift    6.331           6.334      0.026          0.032
   fast     capture  6.331           6.334      0.026          0.032
   =======  =======  ==============  =========  =============  =========

The read-back's timer reads hold 4 to 17 ps better than sign-off's on every
mode. Flat timing of the database with the committed SDC gives the same
figures, so the difference is the timers' and not the written SDC's.

Scan inputs in functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight paths run from sen_d0[0] to sen_d0[7] into clk_core, each to the scan
data pin (SCD) of a chain's first flop, which the functional constraints time
because the flop's own multiplexer is not held by scan_en. The sensor
crossing's max_delay bounds them without clock latency. A setup arc of the
model counts the latency of clk_core, so the model reads them 1.2 to 3.0 ns
optimistic, and the check reports them without holding them to the bound.
They carry nothing while scan_en is low, and shift mode times them against
the tester.

.. list-table:: Scan input paths, setup slack (ns)
   :header-rows: 1

   * - corner
     - sign-off
     - flat
     - model
   * - slow_1p08V_125C
     - 1.130
     - 1.130
     - 4.085
   * - typ_1p20V_25C
     - 2.367
     - 2.367
     - 4.204
   * - fast_1p32V_m40C
     - 3.070
     - 3.070
     - 4.298

Damaged views
-------------

A copy of the slow model in which the late cell_rise table of res_d[4]'s
arc from clk was scaled by 1.1 (build/h_handoff/damaged/lib)::

    make handoff-check SIGNOFF_RUN=build/signoff/run_final \
      HANDOFF_CHECK_LIBS=build/h_handoff/damaged/lib \
      HANDOFF_CHECK_DIR=build/h_handoff/damaged/check_lib \
      HANDOFF_CHECK_LOGS=build/h_handoff/damaged/logs_lib

    model slow_1p08V_125C  res_out setup  4.1491  5.2031  -1.0540  FAIL
    104 passed, 1 failed
    make: *** [tools/handoff.mk:96: handoff-check] Error 1

A copy of the LEF without the pin res_d[4], given as
``HANDOFF_CHECK_LEF=build/h_handoff/damaged/ocala_fpr.lef``. The wrapper still
linked, with a warning that the macro lacks a bit of res_d, and the sanity
read stopped the session::

    Error: handoff_readback.tcl, 92 macro has 50 pins, the die 51 ports
    make: *** [tools/handoff.mk:95: handoff-check] Error 1

make exits with status 2 in both. The slow model was also read once by hand in
openroad, which gave the same port slacks as the read-back's timer within
0.002 ps. openroad's timer crashed there when a pin's arrival was asked for
before any report had timed the design, so the read-back times it first.

Run times
---------

.. list-table:: Run times, 4 threads
   :header-rows: 1

   * - target
     - time
   * - ``handoff-views`` (3 models, abstract and netlists, 4 SDC)
     - 27 s
   * - ``handoff-check`` (3 flat, 3 wrapper and 12 SDC sessions)
     - 31 s
   * - ``handoff``
     - 51 to 60 s, 0.5 GB at most

Not checked
-----------

- LVS of the LVS netlist and simulation of the timing netlist. Both were only
  counted against the DEF's components.
- The GDS beyond its hash.
- Pin access at a top: each pin lies inside its layer's obstruction, since the
  abstract blocks every layer in use over the die.
- Models of the BIST, shift and capture modes, which were not written. BIST
  takes the functional constraints whole.
- The scan input paths above, and res_clk, which the models do not carry.
- The models' pin capacitances, transition and capacitance limits, and loads
  and drivers other than the 8 pF board load and sg13g2_buf_4.
- The SPEF names 14 antenna cells that the timing netlist leaves out. Their
  pin load is lost in the SDC read-back, with a warning for each.
- The IR, pinout and BIST copies and the manifest in H1, whose producers have
  not run. The placeholders are build/checks/final/ir/workload.txt and
  scan.txt for ``HANDOFF_IR_FILES``, doc/pinout.rst for ``HANDOFF_PINOUT``
  and build/checks/final/bist/bist_sim.log for ``HANDOFF_BIST_FILES``.

Release hand-off, W10
---------------------

The release run W10 ended with ``make handoff HANDOFF_RUN=W10`` on its own
layout (F6), after its sign-off, in 1 minute 47 seconds on 4 threads. The
target now takes the IR reports and maps from the own checks of
``make signoff``, runs ``bist-sim`` and ``bist-sim-fault`` itself, and copies
doc/pinout.rst, so nothing stood in. The read-back passed (``105 passed, 0
failed``), and the manifest opens::

   Written by scripts/handoff_manifest.py from run W10, whose sign-off report in
   build/signoff/run_final has the verdict PASS (sign-off 1.6d).
   Commit d9c2aa2db94c1710641d85f80cfde51f0039243c.

The result port's flat slacks on F6, against which the models were held, are
+5.154 ns setup and +1.344 ns hold at the slow corner, and +7.380 ns and
+0.224 ns at the fast corner. The abstract is 2,825 x 2,866 um. W9 made the
same views on the same layout before its grid check was fixed, and its
manifest names W9's FAIL verdict.

Hand-off of release 1.1, H2
---------------------------

H2 is the read-back of the 1.1 views (``make handoff-views handoff-check
RELEASE=1.1``) on the ECO layout E2 with the parasitics of the partial
sign-off X1, made while the scripts were changed for ``res_clk`` on falling
edges of ``clk``. It took four rounds.

.. list-table:: Read-back rounds of H2
   :header-rows: 1

   * - round
     - failing items
     - cause
     - fix
   * - 1
     - 13, among them the models' ``res_out`` setup 4.06 ns too high and
       hold 4.04 ns too low at the slow corner
     - the read-back added the arrival of the falling edge of ``clk`` at the
       wrapper's pin, which holds the edge's own 4.167 ns, to a latency whose
       waveform already starts at 12.5 ns
     - the edge's time is taken off the arrival
   * - 2
     - the flat reference: worst setup 0.5717 against sign-off's 0.6269,
       ``res_out`` setup 1.3422 against 1.4001 at the slow corner
     - the layout tool's timer gives 55 to 58 ps less reconvergence credit
       than sign-off's on the paths captured on a falling edge of ``clk``
       (the reset recovery into the phase register and the result port);
       openroad on sign-off's own database gives sign-off's figures
     - the read-back times with openroad (tools/README.rst)
   * - 3
     - the models' ``res_out``: setup 0.08 to 0.20 ns high and hold 0.09 to
       0.22 ns low against the flat figures without credit, 1.0's models
       now off by as much
     - the latency was first taken without the board's driver on ``clk``
       and then with it but counted from the port, so the driver's delay
       and the slew it gives the ``clk`` pad were missed or counted twice
     - the latency is taken with the driver from the ``clk`` pad's pin
   * - 4
     - none in timing (``103 passed, 2 failed``)
     - the two failures are the hashes of the DEF and GDS, which changed
       after X1 had read them
     - none needed; a whole sign-off reads the layout it hands off

Release 1.0's views, made again with the changed scripts on F6 with W10's
parasitics, read back ``105 passed, 0 failed``. The ``res_clk`` file of 1.1
gives the clock's waveform and the edge of ``clk`` its latency counts from::

   # reference edge: fall
   create_clock -name res_clk -period 16.666000 -waveform {12.499500 20.832500} [get_ports res_clk]
   set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -to [get_clocks res_clk]
   set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -to [get_clocks res_clk]
