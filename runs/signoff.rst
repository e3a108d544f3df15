Whole sign-off W1
=================

W1 is the first ``make signoff`` from a fresh copy of the checkout (RTL
e78f3da, flow and configuration of 5270cf6): synthesis, layout to the GDS with
seal ring and fill, the whole sign-off run in all four modes at the three
corners, and the project's own scripts. It took about 90 minutes on 8 threads,
of which the decks took 45.

.. code-block:: text

   PASS  design, size, structure, placement, antenna, bench, parasitics, grid,
         electrical, equiv, corners, crossings, macros, coverage, mutants,
         exceptions, constrained, sdc, gatesim, routing, power, rtl, ir, lvs, goals
   OPEN  slack        72 of 78 items passed
         fail hold/shift/slow_1p08V_125C: -0.99779 ns, u_core.u_tx.rd_index_q[2]
              to u_core.u_tx.rd_index_seen_q[2]; 144 of 13583 endpoints miss
   OPEN  clocks       42 of 44 items passed
         fail port_skew/shift/slow_1p08V_125C/scan_clk2: 1.6038 ns (at most 1.2)
   FAIL  drc          3 of 7 items passed
         fail rule/metal1_filler_Offgrid: 22196 of '3.1 metal1_filler_Offgrid'
         (also Metal3, Metal4 and Metal5)
   OPEN  record       runs/signoff.csv has no row
   SIGNOFF FAIL ocala_fpr (not signed off): 25 passed; failed: drc;
         open: slack, clocks, record

   figures: synth_cells=23855 die_area_um2=8.1963e+06 core_area_um2=4.5932e+06
            power_mw=102.85 setup_slack_ns=0.38174 hold_slack_ns=-0.99788

The fill-grid markers are now listed in signoff/pending, so the same layout
reads OPEN. The rtl check rests 14 of 23,714 compare points (the censor's
window width) on 20,000 random cycles, and the DRC ran without the kit's extra
rules, which the command leaves out above 10,000 cells.

Own scripts, all passed:

.. code-block:: text

   SCAN PASS   8 chains of 840 and 841 registers; 6725 registers unloaded after capture
   RESET PASS  no control output or result data unknown after reset
   ir drop     VDD 6.06 mV (0.51%), VSS 3.57 mV (0.30%) at 1.25 x 101.5 mW of
               functional peak; scan shift at 25 MHz is 21.6 mW
   hold        750 hold buffers, 8402 of 667217 um2 of cells, 1.26%
   floorplan   utilization, aspect, pads, orientations, layers, chains passed

Open after W1: hold between scan-clock trees in shift and capture, the scan_clk2
port skew at the result port, and the fill grid. runs/route.rst gives the
cause of each.

Whole sign-off W2
=================

W2 is ``make signoff`` from a fresh copy of 878bc61: the RTL of e78f3da with
the test-mode clock balance (flow/test_clocks.tcl) and the fill snapped to
the 5 nm grid. Both removed what W1 had left open. The verdict failed only on
the pending rows under which nothing failed any more::

   FAIL  slack        78 of 80 items passed
         fail pending/hold/shift/*: nothing fails under the pending row
         fail pending/hold/capture/*: nothing fails under the pending row
   FAIL  clocks       44 of 45 items passed
         fail pending/port_skew/*/slow_1p08V_125C/scan_clk2: nothing fails
   FAIL  drc          3 of 4 items passed
         fail pending/rule/*_filler_Offgrid: nothing fails under the pending row
   figures: setup_slack_ns=0.66178 hold_slack_ns=0.023562 power_mw=102.87

.. list-table::
   :header-rows: 1

   * - figure
     - W1
     - W2
   * - setup, slow corner
     - +0.382 ns
     - +0.662 ns
   * - worst hold, every mode
     - -0.998 ns (shift, slow)
     - +0.024 ns (shift and capture, fast)
   * - scan_clk2 port skew
     - 1.60 ns (limit 1.2)
     - passes
   * - fill shapes off the grid
     - 22,196 to 35,704 a layer
     - 0
   * - hold buffers
     - 1.26%
     - 1.26%

The four rows left signoff/pending in f63feed.

Whole sign-off W3
=================

W3 ran the RTL of 80f50fd (the second review's changes) with the layout fix
of W2. Its first layout stopped at global route, where repair left two gcell
edges over the adjusted capacity at the corridor mouth below ring_b3. The
tie cells that repair rebuilds after placement carry their load's name, so
the fence sorting had taken them for RTL cells. Legalizing then pushed the
ties of ring_b3's pins out of the slice fence into the corridor, 76 um from
their pins (u_core.ring_b3.u_macro_11793 from 1527 to 1451 um). With the ties
sorted into the fence they stand in (edb2e43) global route ended clean.

That layout failed the DRC on the power grid::

   FAIL  drc          3 of 7 items passed
         fail rule/M5.b: 2 at (1457.84, 1852.60), (1457.84, 2116.47)
         fail rule/TV1.a: 57 at (1456.82, 2487.15), ...
         fail rule/TV1.b: 228 at (1458.92, 1913.06), ...

The smaller core had moved the east SRAMs' west edge to 1462.08 um, under
the TopMetal1 strap at 1456 to 1464 um. The SRAM grid then drew its Metal5
straps out to the strap's far edge, over the row rails, and their TopVia1
arrays overlapped those of the rails' stacks. The macro placement now widens
the corridor and shifts the field until every strap clears every SRAM side
edge by 3 um (9087eb8): a 110 um corridor and no shift for this netlist. The
bench of W3 was still that of the RTL before, so its function checks failed
and are not counted. Its other figures: setup +1.123 ns, hold +0.057 ns,
LVS passed, IR drop 0.52% (VDD) and 0.30% (VSS), hold buffers 1.53%.

Whole sign-off W5
=================

W5 is ``make signoff`` with ``--record`` from a fresh copy of 1fd0315: RTL
80f50fd, the bench of the second review, the fenced tie cells and the straps
kept off the SRAM edges. The DRC now passes, with slack, clocks, LVS and every
function check. It failed on one configuration fault::

   ERROR ir           0 of 2 items passed
         error drop/VDD: power.sources: ['TopMetal2', 399.0, 2596.0] lies on no wire of VDD
         error drop/VSS: power.sources: ['TopMetal1', 544.0, 2576.0] lies on no wire of VSS
   SIGNOFF FAIL ocala_fpr (not signed off): 27 passed; failed: ir

The IR feed points in signoff/ocala_fpr.toml had been typed in for the die of
e78f3da, and the smaller die had moved every supply pad by up to 19 um.
scripts/power_sources.tcl now reads the pad straps and ring links of the
twelve supply pads from the final DEF (``make power-sources``) and prints the
table that the configuration holds (6cf7c7c). Sign-off's IR check alone on
the W5 layout with those points passed: 0.454% (5.45 mV) on VDD and 0.273% on
VSS.

Whole sign-off W6
=================

W6 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh copy of 6cf7c7c,
the commit with the IR feed points read from the layout. Its layout is that of
W5 (F4): the inputs of every layout stage are the same. It took about 55
minutes on 8 threads, of which DRC took 37::

   PASS  design, size, structure, antenna, placement, bench, equiv, crossings,
         grid, parasitics, electrical, slack, corners, coverage, macros,
         exceptions, constrained, clocks, sdc, gatesim, power, mutants, ir,
         routing, rtl, lvs, drc, goals
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ocala_fpr: 28 passed; not applicable: lock, frozen, rebuilt,
         levels, faults, record

   figures: synth_cells=22857 die_area_um2=8.0936e+06 core_area_um2=4.517e+06
            cell_area_um2=6.296e+05 power_mw=102.77 setup_slack_ns=0.95769
            hold_slack_ns=0.026498

.. list-table:: Worst slack by mode, extracted
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - hold, fast
   * - func, bist
     - +0.958 ns (slice a2 partial sum to ring_sum_a)
     - +0.250 ns
     - +0.067 ns
   * - shift, capture
     - +2.943 ns
     - +0.202 ns
     - +0.026 ns (result FIFO index to its scan neighbour)

Sign-off's IR check gave 0.454% (5.45 mV) on VDD and 0.273% (3.27 mV) on VSS
at its workload power of 102.8 mW. Own scripts, all passed::

   SCAN PASS   8 chains of 781 and 782 registers; 6252 registers unloaded after capture
   RESET PASS  ID 0f02, 128 result beats, 2 row starts
   ir drop     VDD 6.18 mV (0.51%), VSS 3.69 mV (0.31%) at 1.25 x 101.9 mW of
               functional peak; scan shift at 25 MHz is 20.7 mW
   hold        774 hold buffers, 8696 of 629602 um2 of cells, 1.38%
   floorplan   utilization 53.00% placed, 53.86% routed; aspect 1.021; pads,
               orientations, layers, chains passed

The IR line printed the checked power, 1.25 x 81.5 mW = 101.9 mW, after
"1.25 x", so it read as 1.25 times 101.9 mW. The functional peak of the
workload run is 81.5 mW, and the summary now prints both figures (run I1).

Not checked by this run: the kit's extra DRC rules, which the command leaves
out in a design of over 10,000 cells (``decks.extra_rules`` is false), and
the inside of the kit's SRAM and pad cells, which DRC and LVS take as black
boxes. The rtl check rests 14 of 22,295 compare points (the censor's window
width) on 20,000 random cycles rather than a proof.

Release bars W7
===============

W7 is ``make signoff SIGNOFF_FLAGS=--release`` on the W6 layout, in a fresh
copy of 8d862df with W6's build copied in, so that nothing was built again.
The release bars compare the main figures with runs/signoff.csv and allow no
pending row. They rejected nothing, and the own scripts passed as in W6. The
run took 40 minutes, of which DRC took 38.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2264 s
         note: the kit's extra rules were not run: this is a release of over
         10,000 cells
   SIGNOFF PASS ocala_fpr: 29 passed; not applicable: lock, frozen, rebuilt,
         levels, faults

Lock was not applicable because the copy had no locked limits beside it. The
kit's extra rules ran on the same GDS in run D1 (runs/drc_full.rst).

Whole sign-off W8, the fixed RTL
================================

W8 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh copy of db11787,
the RTL with the fix of run R3 in issue. Synthesis gave 22,952 cells (22,857
before), and the placed cells grew enough for the core to widen by 0.96 um,
to 2,104.80 x 2,147.04 um in a 2,825 x 2,866 um die (8,096,450 um2, under the
8,100,000 um2 goal). It failed in two places.

.. code-block:: text

   FAIL  electrical   33 of 37 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst
              u_core.ring_a1.u_macro/A_DIN[43] 0.5993 ns (at most 0.5952)
   SIGNOFF FAIL ocala_fpr (not signed off): 27 passed; failed: electrical
   floorplan-check: FAIL
     FAIL  pinout: 67 pads in ring order, not as in doc/pinout.rst
     FAIL  feed points: 14 found on the supply pads, not as in signoff/ocala_fpr.toml

The floorplan check did what it was made for. The wider core moved the east
pads, and with them the pad table and four of the IR feed points, by 1 um.
Both tables were taken again from W8's layout (2bcc3a2).

The slew miss is a hold buffer that the global-route stage's repair placed
beside the driver, a ``sg13g2_dlygate4sd3_1`` driving 237 um of wire to an
SRAM data pin. The flow's own extraction is nominal and read 0.55 ns there,
while sign-off times the slow corner with 12% more wire capacitance. The ECO
stage (flow/eco.tcl) now repairs slew and load with 15% of each limit in
hand before it judges setup and hold, and leaves the pad nets alone, which
face the board. On W8's routed database it resized 54 cells and added 50
buffers on 48 nets, and setup and hold stayed at +1.130 and +0.092 ns.

Everything else passed: setup +0.954 ns (func, slow), hold +0.068 ns (func,
fast) and +0.043 ns (shift, fast), IR 0.477% on VDD, DRC and LVS clean,
mutants 28 of 30 and 20 of 20, coverage 98.9% of lines and 98.8% of branches.
The own IR script gave 6.26 mV (0.52%) on VDD and 3.69 mV (0.31%) on VSS at
1.25 x 81.0 mW, and 822 hold buffers are 1.50% of the cell area.

Release run W9
==============

W9 is ``make signoff SIGNOFF_FLAGS=--release`` from a fresh copy of 43b0159,
followed by ``make handoff``. Its layout (F6) came out the same as W8's after
the ECO stage's slew repair: the final DEF of W9 and that of W8's ECO rerun
have the same checksum. Slack, electrical, record and the decks passed, and
one check failed.

.. code-block:: text

   FAIL  grid         10 of 11 items passed
         fail pins: 303858 supply pins are on no net of their kind
              (global_connect ties cells that were added late):
              FILLER_0_0/VDD, FILLER_0_0/VSS, ... and 303853 more
   SIGNOFF FAIL ocala_fpr (not signed off): 28 passed; failed: grid

The ECO stage held every net of a pad's ``pad`` pin during its slew repair,
and the supply pads' nets VDD and VSS are among them. global_connect skips a
held net (``ODB-0379 VDD is marked do not touch``), so the 151,929 fill cells
that the ECO placed again after routing were left off both rails. W6 and W8
never reached that branch of the ECO with a repair, so nothing had shown it.
The hold is now lifted right after the repair (d9c2aa2). The same ECO rerun
on W9's database gave no ODB-0379 warning, and sign-off's grid, electrical
and slack checks passed on it. The hand-off of W9 ran to the end and wrote
its manifest, which names W9's FAIL verdict.

Release run W10
===============

W10 is the release run: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh
copy of d9c2aa2, then ``make handoff HANDOFF_RUN=W10``, on 8 threads. The build
to GDS and the sign-off took 51 minutes and the hand-off under 2. The layout
is F6, and its GDS equals W9's apart from the header dates, so the whole-deck
run D2 holds for it.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2476 s
   SIGNOFF PASS ocala_fpr: 29 passed; not applicable: lock, frozen, rebuilt,
         levels, faults

   figures: synth_cells=22952 die_area_um2=8.0965e+06 cell_area_um2=6.327e+05
            power_mw=102.47 setup_slack_ns=0.95209 hold_slack_ns=0.042595

.. list-table:: Worst slack by mode, extracted
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - hold, fast
   * - func, bist
     - +0.952 ns
     - +0.226 ns
     - +0.068 ns
   * - shift, capture
     - +1.601 ns
     - +0.221 ns
     - +0.043 ns

Sign-off's IR check gave 0.479% on VDD and 0.274% on VSS at its workload
power of 102.5 mW. Own scripts, all passed::

   SCAN PASS   8 chains of 781 and 782 registers; 6252 registers unloaded after capture
   RESET PASS  ID 0f02, 128 result beats, 2 row starts
   ir drop     VDD 6.26 mV (0.52%), VSS 3.69 mV (0.31%) at 1.25 x 81.0 mW of
               functional peak (101.3 mW); scan shift at 25 MHz is 20.7 mW
   hold        822 hold buffers, 9244 of 632736 um2 of cells, 1.46%
   floorplan   utilization 53.02% placed, 53.91% routed; pads against the
               pinout, IR feed points, orientations, layers, chains passed

The hand-off read-back passed (``105 passed, 0 failed``), and its manifest
names W10 and the PASS verdict. The BIST simulations of the hand-off passed
at both corners, and the planted fault flagged state_b_lo alone::

   bist_sim_slow_1p08V_125C.log   BIST PASS, STATUS 0010, BIST_FAIL 0000
   bist_sim_fast_1p32V_m40C.log   BIST PASS, STATUS 0010, BIST_FAIL 0000
   bist_sim_fault_nodelay.log     BIST FAIL: state_b_lo, BIST_FAIL 0400

Lock was not applicable, because the fresh copy had no locked limits beside
it. In the working checkout ``signoff lock`` finds the committed limits equal
to the locked ones. Not checked by this run: the kit's extra DRC rules (run D2
instead) and the inside of the kit's SRAM and pad cells, which DRC and LVS
take as black boxes. The rtl check rests 14 of 22,295 compare points (the
censor's window width) on 20,000 random cycles rather than a proof.

Release run W11, releases 1.0 and 1.1
=====================================

W11 is ``make signoff SIGNOFF_FLAGS=--release`` from a fresh copy of 4d5b451,
on 8 threads, which signs off both releases in turn, then ``make handoff
HANDOFF_RUN=W11`` on 4 threads. The sign-off record of 1.1 (703c54a, run X2)
was pulled into the copy while 1.0 was being signed off, before 1.1's run
read it; it changes no input of either build. 1.0 was built from the sources
to the GDS, layout F6 again, and 1.1's ECO then ran on it, as E2 had.

.. code-block:: text

   SIGNOFF PASS ocala_fpr: 29 passed; not applicable: lock, frozen, rebuilt,
         levels, faults
   SIGNOFF PASS ocala_fpr-v1_1: 30 passed; not applicable: lock, rebuilt,
         levels, faults
   PASS  frozen       5 of 5 items passed
   PASS  record       21 of 21 items passed
   PASS  drc          3 of 3 items passed, 2776 s
   figures: cells_added=11 cells_removed=0 cells_resized=0 cells_moved=0
         nets_rerouted=35 synth_cells=22980 setup_slack_ns=0.62685
         hold_slack_ns=0.040762 power_mw=102.51

The own scripts passed for both releases, 1.1's with the result port checks
that run after sign-off::

   port-timing: pass
     worst           1.342    2.732     4.732     7.824
     duty 45/55      0.926    2.315     4.315     8.240
     PORT PASS slow_1p08V_125C
     worst           3.342    2.078     4.078     5.824
     duty 45/55      2.925    1.662     3.662     6.241
     PORT PASS fast_1p32V_m40C
   host-sim: pass
     HOST violations: 0 setup, 0 hold  (slow and fast)

The two sign-offs with their builds took 1 hour 54 minutes. The hand-off
of 1.0 read back 105 of 105 and its BIST passed at both corners and flagged
the planted fault alone. The hand-off of 1.1 failed its read-back on the two
layout hashes alone (103 of 105): the check took 1.0's DEF, which 1.1's
report lists as the frozen start, for the layout under test. The check now
matches the layout by its own path (aae0a3d), and ``make handoff RELEASE=1.1
HANDOFF_RUN=W11`` was run again in the same copy, on the same layout. It read back 105 of 105,
and 1.1's BIST passed at the slow and fast corners with SDF and flagged the
planted fault in state_b_lo alone. That hand-off took 13 minutes.

Record run W12 (release 2.0)
----------------------------

W12 ran ``make signoff`` with ``--record`` on layout L9 in a build folder of
the working copy (commit 3f4236b), for 2.0's first rows in runs/signoff.csv.
Sign-off passed:

.. code-block:: text

   SIGNOFF PASS ocala_fpr-v2_0: 30 passed; not applicable: rebuilt, levels,
         faults, record
   figures: synth_cells=23005 die_area_um2=8.0964e+06 core_area_um2=4.5191e+06
         cell_area_um2=6.6725e+05 wire_length_um=2.5357e+06 power_mw=102.1
         setup_slack_ns=1.1951 hold_slack_ns=0.11755

.. list-table:: Worst slack of W12 by mode (ns)
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - hold, fast
   * - func, bist
     - +1.195
     - +0.254
     - +0.118 (``ring_b2.rdata[40]`` into a slice register)
   * - shift, capture
     - +3.516
     - +0.361
     - +0.118 (the same path)

The frozen check found the ports, pins, pin order and outline of 1.0's
rebuilt final DEF unchanged, and sign-off's IR check gave 0.451% on VDD and
0.271% on VSS at 102.1 mW. Two of the own scripts failed at first, the scan
shift simulation and the floorplan check, both on ``chain 0 register 27 has
no clock root``: after the clock tree the phase register hangs on tree
buffers behind its own clock multiplexer, which the group tracing did not
pass (6544b32). Run again on the same layout with that fix, every own script
passed, and the summary script then stopped on the spare distance check's
lines, which it had no pattern for (8b58e12). Its summary, run by hand::

   scan-sim: pass, chains of 781 and 782 registers, 640 unknown captures
   reset-sim: pass, ID 0f20
   ir-drop: pass, VDD 6.01 mV (0.50%), VSS 3.66 mV (0.30%) at 1.25 x 81.3 mW
   hold-buffers: pass, 1924 hold buffers, 2.72%
   floorplan-check: pass, utilization 53.67% placed (53.01% without spares)
   spare-distance: pass, largest 185.88 um
   port-timing: pass, setup +2.562 ns slow, hold +1.206 ns slow, +1.536 ns fast
   host-sim: pass, 0 violations at both corners
   signoff summary: PASS

Sign-off took 48 minutes, most of it the DRC and LVS decks.

Release run W13 (release 2.0)
-----------------------------

W13 ran in a fresh copy of the repository. Its layout was built there by
make while the last commits came in (the stages from global placement were
made again after 6544b32), and its final DEF equals L9's (sha256
026c4ca364d3033a...). At the release commit 8b58e12, ``make signoff
SIGNOFF_FLAGS=--release`` then signed off 2.0 and ran the own scripts:

.. code-block:: text

   SIGNOFF PASS ocala_fpr-v2_0: 30 passed; not applicable: lock, rebuilt,
         levels, faults
   PASS  record       21 of 21 items passed
   figures: synth_cells=23005 die_area_um2=8.0964e+06 power_mw=102.1
         setup_slack_ns=1.1951 hold_slack_ns=0.11755
   signoff summary: PASS

The lock is not applicable in a copy outside the working folder, and
``signoff lock`` passes in the checkout. The own scripts gave W12's figures:
chains of 781 and 782 registers, ID 0f20 after reset, VDD 6.01 mV (0.50%) and
VSS 3.66 mV (0.30%) at 1.25 x 81.3 mW, 1,924 hold buffers (2.72%), 53.67%
utilization placed, the largest spare distance 185.88 um, port setup
+2.562 ns and hold +1.206 ns at the slow corner, and no host violation. The
sign-off and own scripts took 51 minutes. ``make release-hashes`` in the same
copy is run V2 (runs/release.rst).

``make handoff HANDOFF_RUN=W13`` then read back 105 of 105 items, and BIST
passed at the slow and fast corners with SDF and flagged the planted fault
in state_b_lo alone. It took 8 minutes. The manifest gives the GDS's sha256
as a9e1b874e3768f0a... and the LEF's as d7e178fa11c57eb7..., for a later
rebuild to be compared with.

Release run W14 (release 2.0, lock compared)
--------------------------------------------

W13's verdict listed the lock as not applicable, because its copy lay where
sign-off found no locked limits beside it. W14 ran the release again from a
fresh clone of commit 6e634b3 in a folder beside the working checkout, where
``signoff lock`` finds the same locked limits as in the checkout. 6e634b3
adds to 8b58e12 the GDS written with zero dates, the fence sorting setting
(off, so the layout is unchanged) and records. The clone built 2.0 with ``make
gds`` beside ``make release-build`` (1.0 and 1.1 for the frozen outline), both
from synthesis, and then ran ``make signoff SIGNOFF_FLAGS=--release``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: synth_cells=23005 die_area_um2=8.0964e+06 power_mw=102.1
         setup_slack_ns=1.1951 hold_slack_ns=0.11755
   SIGNOFF PASS ocala_fpr-v2_0: 31 passed; not applicable: rebuilt, levels,
         faults
   signoff summary: PASS

The final DEF equals L9's and W13's (sha256 026c4ca364d3033a...), and every
figure of sign-off and of the own scripts equals W13's: chains of 781 and 782
registers with 640 unknown captures, ID 0f20 after reset, VDD 6.01 mV (0.50%)
and VSS 3.66 mV (0.30%) at 1.25 x 81.3 mW, 1,924 hold buffers (2.72%),
53.67% utilization placed, the largest spare distance 185.88 um, port setup
+2.562 ns and hold +1.206 ns at the slow corner, and no host violation.
Sign-off and the own scripts took 42 minutes. ``make handoff
HANDOFF_RUN=W14`` then read back 105 of 105 items in 7 minutes, and BIST
passed at the slow and fast corners with SDF and flagged the planted fault in
state_b_lo alone. Its manifest names commit 6e634b3 and gives the GDS's
sha256 as 32f77790bafebfe5... (the stream of W13's GDS with zero dates) and
the LEF's as d7e178fa11c57eb7..., as in W13. V3 rebuilt the GDS to the same
file (runs/release.rst).

Sign-off runs of release 3.0 (W15, X5, W16)
-------------------------------------------

W15 was a whole sign-off of layout L13 in the working checkout (commit
66a3406, ``-D build=`` on the layout's folder). Every check passed but
``record``, which had no rows for ``ocala_fpr-v3_0``:

.. code-block:: text

   figures: synth_cells=20280 cell_area_um2=6.6522e+05 power_mw=86.819
         setup_slack_ns=0.91658 hold_slack_ns=0.11391
   SIGNOFF FAIL ocala_fpr-v3_0 (not signed off): 30 passed; failed: record;
         not applicable: rebuilt, levels, faults

X5 repeated it with ``--record`` and wrote 19 figures to runs/signoff.csv
(``SIGNOFF PASS ocala_fpr-v3_0: 30 passed; not applicable: rebuilt, levels,
faults, record``), committed as 3a0402b. Each run took 45 minutes.

W16, the first release run, started from a fresh clone of 3a0402b beside the
checkout. Its layout was L13 again, bit for bit (GDS sha256 baa38ec83d774167,
the same as the working checkout's). The project's own floorplan check failed
on the final layout while sign-off was still running:

.. code-block:: text

   FAIL  spare flops: 240 spare flops with every input on a tie cell spare_01_flop_a/SCD,
         spare_01_flop_b/SCD, spare_02_flop_a/SCD, spare_02_flop_b/SCD, spare_03_flop_a/SCD
   floorplan check: 1 failed

The clock-tree stage had given the spare flops' tied scan inputs branch
buffers (runs/layout_3_0.rst). W16 was stopped, with the whole-deck DRC run and
the GDS rebuild that had started on L13, and the release was made again on
layout L14.

Release run W17 (release 3.0)
-----------------------------

W17 ran the release from a fresh clone of commit 7447de4 beside the working
checkout, which builds layout L14 (the tied scan inputs left on their tie
cells). The clone's final DEF and GDS equal those of L14 in the working
checkout. ``make signoff SIGNOFF_FLAGS=--release`` gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: synth_cells=20280 cell_area_um2=6.6379e+05 power_mw=86.814
         setup_slack_ns=0.8101 hold_slack_ns=0.11857
   SIGNOFF PASS ocala_fpr-v3_0: 31 passed; not applicable: rebuilt, levels, faults
   signoff summary: PASS

The own scripts read chains of 783 and 784 registers with 640 unknown
captures, ID 0f30 after reset, 3,130 hold buffers (4.49% of the cell area),
53.24% placed utilization with the spares (52.59% without), the largest spare
distance 190.5 um, port setup +2.614 ns and hold +1.478 ns over 2.0 ns at the
slow corner, no host violation, and an IR drop of 0.49% on VDD and 0.29% on
VSS at 1.25 x 80.3 mW. Setup reads +0.810 ns against +0.917 ns for L13 (the
goal is +0.5 ns), on the same kind of path from a gated partial sum register
into ring_sum. ``make reset-network`` gave a spread of 0.451 ns with +3.788 ns
of recovery (slow) and +0.582 ns of removal (fast), and ``make
power-breakdown`` 86.81 mW with 5,269 of 6,268 registers gated. Sign-off and
the own scripts took 41 minutes. ``make handoff HANDOFF_RUN=W17`` read back
105 of 105 items in 4 minutes, BIST passed at the slow and fast corners with
SDF and flagged the planted fault in state_b_lo alone, and the manifest names
commit 7447de4 and gives the GDS's sha256 as f204d4ec5430dce2..., which the
rebuild V4 repeated (runs/release.rst).

W18, release 3.1
----------------

W18 ran the release of 3.1 from a fresh clone of commit 4c251dc beside the
working checkout. ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` built 3.0
from synthesis (layout L14), then the metal-only ECO E4 on it, and signed off
3.1:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 476 s
   PASS  rtl          7 of 7 items passed, 1343 s
   PASS  lvs          25 of 25 items passed, 2752 s
   PASS  drc          3 of 3 items passed, 3382 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: synth_cells=20306 cell_area_um2=6.6379e+05 power_mw=86.815
         setup_slack_ns=0.81023 hold_slack_ns=0.11857
   SIGNOFF PASS ocala_fpr-v3_1: 31 passed; not applicable: rebuilt, levels, faults
   signoff summary: PASS

The clone's GDS of 3.0 is W17's file (f204d4ec5430dce2...) and that of 3.1
is E4's in the scratch build (9f533d5dda74c173...). The own scripts read
chains of 783 and 784 registers with 64 unknown captures and 4,059 registers
behind a shut gate, ``ID`` 0f31 after reset, only metal and via layers
changed against 3.0, 3.1's netlist EQUIVALENT to 3.0's with ``test_mode``
low, 243 of 364 enable faults detected with the 8 update gates' stuck-at-0
among them (1,847 s, 4 at a time), 3,130 hold buffers (4.49%), 53.24% placed
utilization, the largest spare distance 190.5 um, port setup +2.614 ns and
hold +1.478 ns over 2.0 ns at the slow corner, no host violation, the timed
scan runs equal to the zero-delay run at both corners, and an IR drop of
0.49% on VDD and 0.29% on VSS at 1.25 x 80.3 mW. Coverage was 99.0% of lines
and 98.5% of branches, and 28 of 30 and 20 of 20 mutants were caught, the two
test-mode survivors of 3.0 left. The whole run took 1 hour 41 minutes.

``make handoff HANDOFF_RUN=W18`` ran at ab646cf, two commits later, which
teach make handoff to hand off 3.1 and make release-build to pass the
release to its work tree, and change no file that the layout or sign-off
read. It read back 105 of 105 items, BIST passed at the slow and fast
corners with SDF and flagged the planted fault in state_b_lo alone, and the
manifest gives the GDS's sha256 as 9f533d5dda74c173....

W19 and W20, ``make signoff RELEASE=3.0`` after the release selection changed
------------------------------------------------------------------------------

W19 ran ``make signoff RELEASE=3.0 THREADS=4`` in a fresh clone. It built 3.0
and then stopped in ``make release-build``, which builds 1.0 in a work tree of
0be18ab for 3.0's frozen outline: ``RELEASE=3.0`` from the command line
reached that work tree's make, which knows only 1.0 and 1.1. Before 3.1 the
default release was 3.0 and was never given on the command line, so this was
not seen. ab646cf passes ``RELEASE=1.0`` there. W20 ran the same command in
the same clone at ab646cf:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 572 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ocala_fpr-v3_0: 31 passed; not applicable: rebuilt, levels, faults
   signoff summary: PASS

Its figures are W17's (setup +0.8101 ns, hold +0.11857 ns, 86.814 mW), and
the timed scan simulation, new among the own scripts, passes on 3.0 too (640
unknown captures, no shut gate, 0 bits differ at both corners). ``RELEASE=2.0``,
``1.1`` and ``1.0`` were not run again.

W27, release 4.0
----------------

W27 ran ``make signoff THREADS=8 GATE_FAULT_JOBS=6 SIGNOFF_FLAGS=--record`` in
a fresh clone of 1720af5 beside the working checkout. Release 4.0 is a new
layout (L16), so its record rows were written by this run. The locked
bench's ``edges`` run fails on 4.0 by design (runs/release_4_0.rst), and the
items it stops are open:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   OPEN  bench        20 of 21 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        78 of 78 items passed
   PASS  crossings    18 of 18 items passed
   PASS  frozen       4 of 4 items passed
   OPEN  gatesim      22 of 24 items passed
   PASS  lvs          25 of 25 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       3 of 3 items passed
   SIGNOFF OPEN ocala_fpr-v4_0 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim;
     not applicable: rebuilt, levels, record
   signoff summary: OPEN

Setup +1.415 ns and hold +0.108 ns (func and bist, +0.118 ns in shift and
capture), 86.93 mW, IR drop 0.388% by sign-off's own check. The sensor lanes
were timed by ``make sensor-timing`` with W27's parasitics, ``sen_clk`` at
20 ns (worst slack in ns over every ``sen_clk`` path, func and bist alike):

.. list-table::
   :header-rows: 1

   * - corner
     - setup, 40% high
     - setup, 60% high
     - hold
     - half-cycle paths keep the margins for
   * - slow (1.08 V, 125 C)
     - +1.313
     - +0.917
     - +0.447
     - 35.9% to 62.1%
   * - fast (1.32 V, -40 C)
     - +2.755
     - +2.569
     - +0.151
     - 26.2% to 72.8%

Z7 ran the sign-off command again on W27's build with ``--release``:
``SIGNOFF FAIL ocala_fpr-v4_0 (not signed off): 28 passed; failed: bench,
coverage, mutants, gatesim``, with the record check passing 21 of 21.
