Result port ECO of release 1.1
==============================

Release 1.1 moves ``res_clk`` a quarter of its period ahead of the result data
(the specification, Result port clocking). It is built by ``make eco-gds`` as
an ECO on the routed database of release 1.0 (``build/final/ocala_fpr.odb``,
layout F6): the patches in eco/ are applied to a copy of the sources in
``build/eco/src``, the copy is synthesized, and ``flow/eco_result_port.tcl``
adds the new cells to the database, places them in the free space next to
their pins with every cell of 1.0 locked, routes only the new and changed
nets, fills, and hands the database to the flow's final report and GDS steps.

Run E1
------

E1 stopped in the ECO stage on its own check::

   Error: eco_result_port.tcl, 73 eco: the divider feeds 0 scan inputs

The script meant to insert the phase register after the divider in its scan
chain. The divider's output is the root of a small clock tree, and its chain
successor hangs on a buffer of that tree, not on the divider's own net. The
phase register now goes ahead of the divider: it takes the divider's scan
input, and the divider takes the phase register's output. Both are group 2
registers on the same clock leaf, so the chain keeps its group order.

Run E2
------

E2 (commit 9fe89db) ran the stage to the end in about a minute, and the final
report, GDS, seal ring and fill in about eight more::

   eco: divider's scan input u_core.u_gaphist.g_bin\[1\].count_q\[10\]
   eco: 11 cells added
   eco: 29 nets routed again
   eco: worst setup slack -0.287 ns, worst hold slack 0.092 ns

The stage's own slack reads the flow's constraints, in which ``scan_en`` is
free with a 2 ns input delay so that the flow repairs the shift paths, with
both corners in one session. Its worst path is ``scan_en`` into the phase
register's scan enable, which is captured on the falling edge of ``clk`` in
functional mode. Every sign-off mode holds ``scan_en`` at a constant, so the
path exists in none of them, and the stage repairs nothing on it.

The legaliser placed the phase register's five cells within 12 um of the
divider, the pad's multiplexer next to the old ``res_clk`` leaf buffer, and
the five gates of the ``ID`` change 8 to 70 um from the read data register,
where the rows had room. Sign-off's own checks on E2, run in parts with
``--only`` (X1), gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  slack        78 of 78 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    17 of 17 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          25 of 25 items passed
   PASS  grid, placement, routing, antenna, macros, clocks, electrical, power, ir
   figures: cells_added=11 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=35

Sign-off counts 35 nets routed again where the stage destroyed the wires of
29. The other six are the pad and port nets whose pin connections changed.

A first frozen table listed the new cells under ``except``. Sign-off failed it
(``7 frozen.except names that match no change``), because adding a cell
changes none of the kept items (ports, pins, pin order, outline and
placement), and nothing was moved, resized or removed. The table has no
``except`` since.

.. list-table:: Result port, before and after the ECO
   :header-rows: 1

   * - figure
     - 1.0 (F6, W10)
     - 1.1 (E2, X1)
   * - setup slack, 7.5 ns output delay, slow corner
     - +5.154
     - +1.342
   * - setup slack with a 45% ``clk`` high time, slow corner
     - \-
     - +0.926
   * - hold slack at a -2.0 ns budget, slow corner
     - -0.657
     - +2.732
   * - hold slack at a -2.0 ns budget, fast corner
     - -1.776
     - +2.078
   * - hold slack at a -2.0 ns budget with a 55% ``clk`` high time, fast
       corner
     - \-
     - +1.661
   * - earliest data change after the ``res_clk`` edge, fast corner (ns)
     - 0.224
     - 4.078
   * - worst setup slack of the design, slow corner
     - +0.952
     - +0.627
   * - worst hold slack of the design, fast corner
     - +0.043
     - +0.041

The port figures come from ``make port-timing`` (scripts/port_timing.tcl)
with sign-off's parasitics, one corner a session, in the layout tool's timer,
which reads these paths 17 to 63 ps more pessimistic than sign-off. The design's worst
setup slack is now the recovery of the core reset into the phase register,
a path of half a core cycle. The worst hold slack is a scan path in group 2
at the fast corner, as in 1.0.

What X1 left out: the testbench, coverage and mutants on the patched RTL, the
gate-level simulation and DRC. They run in the whole sign-off.
