Ocala-FPR release notes
=======================

Ocala-FPR has had six releases. Release 1.0 is the first base layer set,
release 1.1 a metal and via change of it that moves the result data a quarter
period after ``res_clk``, release 2.0 a new base layer set for the same
package and board, with spare-cell islands and a metal revision field,
release 3.0 a new base layer set of the same function that lowers the power
with clock gating and a built core reset tree, release 3.1 a metal and via
change of 3.0 that lets scan capture test the clock gates' enables, and
release 4.0 a new base layer set that mends three faults of 3.1 at its ports.
Every release is run through a whole ``make signoff`` under the release bars
from a fresh copy of its release commit, and its records follow that commit.
Releases up to 3.1 are signed off. Release 4.0 passes the sign-off command but
misses two of the project's own targets, so it is not signed off as a whole
(Release 4.0, below). Each figure below names the run that made it
(runs/runs.rst).

.. list-table:: Releases
   :header-rows: 1

   * - release
     - release commit
     - records
     - layout
     - release run
   * - 4.0
     - f39f55f (W30)
     - the commits after f39f55f
     - L19
     - W30
   * - 3.1
     - 4c251dc (W18)
     - the commits after 4c251dc
     - E4, an ECO of L14
     - W18
   * - 3.0
     - 7447de4 (W17)
     - the commits after 7447de4
     - L14
     - W17
   * - 2.0
     - 8b58e12 (W13); 6e634b3 (W14)
     - e72592e to 3fb74ea; the commits after 6e634b3
     - L9
     - W13, W14
   * - 1.1
     - 4d5b451 (record rows 703c54a, hand-off fix aae0a3d)
     - 0be18ab
     - E2, an ECO of F6
     - W11
   * - 1.0
     - d9c2aa2
     - f1b2915, d06ec90
     - F6
     - W10

Release 4.0
-----------

Release 4.0 is a new base layer set in the die, core, pads and pin order of
release 1.0 (the Ocala-FPR specification, Release 4.0). Its RTL carries 3.1's
clock gate test enable and mends three faults that 3.1 shows at its ports:
closing rows that meet after a short shot or a ``SHOT_COUNT`` write lost
results from the 32-entry result FIFO, a stopped ``sen_clk`` after a receive
overflow left the FIFO looking full, and a shot cut at its last pixel was not
flagged short. The result FIFO holds 64 results, the write side of the
receive FIFO samples the read pointer on the rising ``sen_clk`` edge before
each write, and issue flags an odd pixel dropped by a reset or BIST. The
repair bench fails on 3.1's RTL and passes on 4.0's (runs R4 and R5). ``ID``
reads 0x0F40. The layout is L19, built from synthesis, with the core rings
5 um apart, as the kit's rule TM2.bR asks beside wide TopMetal2 lines, and
hold repaired to 0.14 ns in the ECO stage. The sensor lanes are timed at
50 MHz with 40% to 60% duty (runs/release_4_0.rst).

Release 4.0 is not signed off as a whole. W30, a whole ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of f39f55f with the lock
compared, gave ``SIGNOFF PASS ocala_fpr-v4_0: 32 passed``, its drc check with
the own TopMetal2 deck among them. The locked bench's ``edges`` run requires
the results of rows 1 and 0 to leave whole where the two rows meet, and it
passes on the RTL and on both netlists. The placed utilization is 54.98%,
over the 54% that the floorplan check allows in 1.0's outline, and the
stuck-at test coverage (94.85%) is under the 95% target, so the summary of
the own scripts reads OPEN. ``make handoff`` read back 105 of 105 items. The
README gives the targets against W30.

Release 3.1
-----------

Release 3.1 puts the test enable of every clock gate on ``scan_en`` alone,
in place of ``scan_en`` or ``test_mode``, so that the gates are open in shift
and follow their enables in capture (the Ocala-FPR specification, Release
3.1, and its review H1 to H3 in the design review). It is a metal-only ECO on
3.0's routed database: eco/gate_test.patch changes the RTL copy and its
benches, and flow/metal_eco.tcl moves the ``test_mode`` pin of four OR2 cells
onto ``scan_en`` branches and bit 0 of the revision onto its high tie, which
reroutes 8 nets. ``ID`` reads 0x0F31. Sign-off's frozen check holds the base
layers, ports, pins, pin order and outline to 3.0's final layout, and ``make
metal-eco-layers`` finds only Metal2 to Metal5 and Via1 to Via4 changed. W18
signed it off at 4c251dc with ``SIGNOFF PASS ocala_fpr-v3_1: 31 passed``
(lock and record included) and the own scripts passing, and ``make handoff``
read back 105 of 105 items, and runs/release_3_1.rst has its runs. W26
signed it off again from a fresh clone of f87559f with its delivered pattern
set of 779 loads: ``SIGNOFF PASS ocala_fpr-v3_1: 31 passed``, every own
script passing but the stuck-at test coverage, which stood as a pending row
(runs/stuck_patterns.rst). Its targets below are W26's. Since 4.0, ``make
signoff RELEASE=3.1`` builds and signs it off in a work tree of 30b34ff.
runs/layout_routed_3_1.png is its routed layout.

.. list-table:: Targets of release 3.1, run W26
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - metal only
     - GDS differs from 3.0's in Metal1 to Metal5 and Via1 to Via4 alone, fill
       included
     - base layers, ports, pins, pin order and outline equal 3.0's final
       layout; only Metal2 to Metal5 and Via1 to Via4 differ
     - W26
   * - function unchanged
     - equivalent to 3.0's netlist with ``test_mode`` low; ``ID`` 0x0F31
     - EQUIVALENT; equivalent to the patched RTL; ``ID`` 0x0F31 after reset
     - W26
   * - capture tests the gates
     - every enable fault outside the 12 SRAM read capture gates detected by
       the delivered loads, or proven untestable; 3.0 counted
     - 338 of 340 detected, the other 2 proven untestable (stuck-at-1 on gates
       whose registers hold their value while shut), under the 779 loads; 3.0:
       0 of 364, and the check fails as it must
     - W26, J4
   * - scan
     - eight chains within 10 flops; shift and capture simulated, with SDF at
       both corners
     - 783 to 784 registers; the 779 delivered loads shifted and captured
       without delays in 7 slices; a stated part (the chain test and 98 loads)
       with SDF: unload equal to the zero-delay unload at both corners, no
       timing-check violation; the whole set with SDF not run
     - W26
   * - production patterns
     - a chain test and at most 1,000 loads for a stated test time; 95% test
       coverage over the whole stuck-at list, with the fault coverage; a
       netlist sample as a check
     - a chain test and 779 loads (64 random, 33 enable, 682 stuck-at), 615,425
       cycles or 24.62 ms at 25 MHz; test coverage 94.43%, fault coverage
       90.52% over 209,670 faults in the capture model, under the target
       (pending); netlist sample of seed 2: 499 of the first 546 detected,
       91.4% (95% interval 88.7 to 93.5%), 49 of them stopped clocks detected
       from both power-up values; the model gives 497 on the same faults and
       credits none that the netlist misses
     - O8, O10, O9
   * - core clock, setup
     - 8.333 ns at the slow corner, 0.5 ns kept
     - +0.810 ns (func and bist, slow corner, extracted)
     - W26
   * - hold, every mode
     - at least +0.10 ns at both corners
     - +0.119 ns in func, bist, shift and capture at the fast corner
     - W26
   * - power at the workload
     - at most 92.0 mW
     - 86.8 mW (80.3 mW of core with the ring SRAM correction)
     - W26
   * - cell area
     - at most 667,247 um2, spares included
     - 663,789 um2
     - W26
   * - core reset
     - 3.0's spread, recovery and removal
     - spread 0.451 ns, recovery +3.786 ns (slow), removal +0.583 ns (fast)
     - N4
   * - result port
     - 7.5 ns output delay into 8 pF; data changes at least 2.0 ns after the
       capturing ``res_clk`` edge
     - setup +2.614 ns, hold +1.478 ns over the 2.0 ns (slow corner); no host
       violation with SDF
     - W26
   * - throughput, latency
     - at most 1,100 cycles a shot, 28 cycles
     - 1,024, 22
     - W26
   * - spare cells
     - an island within 200 um of every logic cell
     - largest distance 190.5 um
     - W26
   * - hold buffers
     - under 10% of cell area
     - 4.49%
     - W26
   * - IR drop
     - 2% per rail at 1.25 x the higher load
     - 0.49% VDD, 0.29% VSS at 1.25 x 80.3 mW (functional peak; shift 24.1 mW)
     - W26
   * - DRC, LVS, density, antennas
     - clean
     - pass; the kit's whole deck with its extra rules: 0 markers counted (900
       inside the kit's pad cells are not)
     - W26, D7
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 99.0% of lines, 98.5% of branches; 28 of 30, 20 of 20
     - W26
   * - rebuild
     - the GDS of the hand-off repeated
     - GDS file equal to the hand-off manifest's (9f533d5dda74c173)
     - V5

Open items of release 3.1, as it was released:

- ``drc:rule/TM2.bR``: the TopMetal2 sides of the core rings run 4.0 um
  apart along the north and south edges, under the 5.0 um that the kit's
  recommended rule TM2.bR asks beside lines wider than 5 um. The own
  TopMetal2 deck finds two markers, centred at (1412.40, 340.10) and
  (1412.40, 2525.14), on the GDS of every release from 1.0 to 3.1 built again
  (run D10). Neither the kit's deck nor sign-off's drc check of the time
  reports them.
- The 12 SRAM read capture gates stay covered by BIST alone, since their
  registers capture unknown data in test mode (24 enable faults).
- The stuck-at test coverage of the delivered set is 94.43% of 200,988
  faults (fault coverage 90.52% of 209,670), from the capture model over the
  whole list (runs O8 and O10), under the 95% target after three attempts.
  8,466 memory-shadow faults (4.2%) set the limit, since no load can show
  them while the SRAMs are off in test mode; 2,452 faults change the shift in
  ways that the model cannot decide, 171 reach only output pads and 97 were
  aborted by the solver's time limit. The solver's limit is in wall time, so
  ```make scan-loads-stuck```` can give another file on another machine
  (runs/stuck_patterns.rst).
- The netlist sample of seed 2 (O9) was stopped for time after 546 of its
  1,200 faults. On those 546 the model credits no fault that the netlist
  run misses. The model counts
  lower than the netlist run on 2 clock-gate scan enables, and the netlist
  target credits 5 X-only faults off clock paths from its two uniform
  power-up runs, which the rule does not cover.
- The timed scan simulation in sign-off runs a stated part of the set: the
  chain test, every 8th random load and every 8th later load (98 of 779).
  The whole set with SDF would take about 40 hours of processor time a
  corner and was not run.
- Capture power was not compared with 3.0, since sign-off's power check runs
  the functional workload only.
- 3.0 was signed off again at ee868b3 with the timed scan simulation of the
  97 loads in slices (W25, SIGNOFF PASS, every own script passing), which
  closes W24's open item. ``make signoff RELEASE=3.0`` was not run at the
  final commit, so 3.0's scan simulations of the 779 loads were not run.
- The spare cells are 3.7% of the logic cells of 2.0's count, over the 2%
  asked, since the 200 um rule over the corridor, slice channels and side
  margins sets the count (runs/layout_2_0.rst).
- Most repair buffers are real: IHP's fanout limit of 8 alone needs over
  3,300 of them, and 3.0 has 4,725 against 5,515 in 2.0. Global routing's
  repair still adds about 130 buffers with no limit broken before it, for a
  cause not found (runs/repair_buffers.rst).
- Hold buffers rose from 1,924 in 2.0 to 3,130 (4.49% of the cell area),
  about 600 of them from the shift view's repair on the routed database
  (runs/layout_3_0.rst).
- The outline is 1.0's for the drop-in, so the placed utilization is what
  the cells give in it (53.24% with the spares), not a chosen 53%.
- Sign-off's rtl check rests 15 of 22,343 compare points (the censor's window
  width) on random cycles. Two mutants survive, both acting only in test
  mode (runs/mutants.rst). Its electrical check passed the two nets of 9
  load pins in the first form of the ECO (E3), which drove 8 cells each; the
  help does not say whether it counts pins or cells (runs/release_3_1.rst).
- The hand-off's Liberty models read the result port pessimistic and carry no
  arc into ``res_clk``, and the host check at the pads covers one reset and one
  sensor phase (runs/handoff.rst).
- The power check weighs the ring banks' read and write enables as
  independent, so its ring SRAM figure is 5.0 mW low; the IR run adds it
  back, and the integration notes size the core supply for 80.3 mW.
- Releases 1.0 to 3.0 keep the open items listed with them in
  doc/releases.rst.

Release 3.0
-----------

Release 3.0 gates the clock of registers that load seldom through 61 more
clock gates, writes the high half of a pixel's state only when its mean gap
changes, builds a balanced tree on the core reset and lets repaired cells
leave the slice fences (the Ocala-FPR specification, Release 3.0, and its
review G1 to G8 in the design review). ``ID`` reads 0x0F30. The die, core,
pads and pin order are 1.0's, as the frozen check holds. W17 signed it off at
7447de4 with ``SIGNOFF PASS ocala_fpr-v3_0: 31 passed`` (lock and record
included) and the own scripts passing, ``make handoff`` read back 105 of 105
items, the kit's whole DRC deck counted no marker (D5), the trial metal fix
Y3 changed metal and vias only, and V4 rebuilt the GDS file of the manifest.
The README gives its targets against W17. An earlier release run, W16 at
3a0402b, was stopped when the floorplan check found the spare flops' tied scan
inputs behind buffers (runs/signoff.rst).

``make signoff RELEASE=2.0`` builds and signs off 2.0 in a work tree of commit
23174a4, whose sources are W14's. It was tried only as far as the work tree
and a dry run of its targets. Since 3.1, ``make signoff RELEASE=3.0`` builds
and signs off 3.0 (run W20, SIGNOFF PASS with the own scripts passing).

.. list-table:: Targets of release 3.0, run W17
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - power at the workload
     - at most 92.0 mW (2.0: 102.1 mW)
     - 86.8 mW: core 75.3 mW (80.3 mW with the ring SRAM correction), pads 11.5 mW
     - W17, Q2
   * - cell area
     - at most 2.0's 667,247 um2, spares included
     - 663,789 um2
     - W17
   * - core reset
     - latest pin under 4.167 ns after the earliest (slow); recovery 1 ns (slow); removal positive (fast)
     - 0.411 ns; +3.784 ns; +0.574 ns; capture +15.5 ns against its 20 ns bound
     - N3
   * - core clock, setup
     - 8.333 ns at the slow corner, 0.5 ns kept
     - +0.810 ns (func and bist, slow corner, extracted)
     - W17
   * - hold, every mode
     - at least +0.10 ns at both corners
     - +0.119 ns at the fast corner in func, bist, shift and capture
     - W17
   * - result port
     - 7.5 ns output delay into 8 pF; data changes at least 2.0 ns after the capturing ``res_clk`` edge
     - setup +2.614 ns, hold +1.478 ns over the 2.0 ns (slow corner); no host violation with SDF
     - W17
   * - throughput, latency
     - at most 1,100 cycles a shot, 28 cycles
     - 1,024, 22
     - W17
   * - drop-in for 1.0 to 2.0
     - same die, core, pads, pin order
     - ports, pins, pin order and outline equal 1.0's rebuilt final DEF
     - W17
   * - spare cells
     - an island within 200 um of every logic cell
     - 121 islands, largest distance 190.5 um
     - W17
   * - metal revision
     - set by metal and vias only
     - ``ID`` 0x0F30; the trial fix reads 0x0F31 and changes only Metal1 to Metal5 and Via1 to Via4
     - Y3
   * - utilization, aspect
     - 53%, 1.0 to 1.3 (the outline is 1.0's)
     - 53.24% placed with the spares (52.59% without), 1.020
     - W17
   * - scan
     - eight chains within 10 flops
     - 783 to 784 registers
     - W17
   * - hold buffers
     - under 10% of cell area
     - 4.49%
     - W17
   * - IR drop
     - 2% per rail at 1.25 x the higher load
     - 0.49% VDD, 0.29% VSS at 1.25 x 80.3 mW (functional peak at sign-off's power with the SRAM correction; shift 24.2 mW)
     - W17
   * - DRC, LVS, density, antennas
     - clean
     - pass; the kit's whole deck with its extra rules: 0 markers counted (900 inside the kit's pad cells are not)
     - W17, D5
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 99.0% of lines, 98.8% of branches; 28 of 30, 20 of 20
     - W17
   * - cells
     - about 31,000 (an estimate)
     - 20,280 after synthesis
     - W17

Open items of release 3.0, as it was released:

- ``drc:rule/TM2.bR``: the TopMetal2 core rings are 4.0 um apart, as in 3.1
  above (run D10).
- The spare cells are 3.7% of the logic cells of 2.0's count, over the 2%
  asked, since the 200 um rule over the corridor, slice channels and side
  margins sets the count (runs/layout_2_0.rst).
- Most repair buffers are real: IHP's fanout limit of 8 alone needs over
  3,300 of them, and 3.0 has 4,725 against 5,515 in 2.0. Global routing's
  repair still adds about 130 buffers with no limit broken before it, for a
  cause not found (runs/repair_buffers.rst).
- Hold buffers rose from 1,924 to 3,130 (4.49% of the cell area), about 600
  of them from the shift view's repair on the routed database, which lifts
  shift and capture hold to the 0.10 ns goal (runs/layout_3_0.rst).
- Scan capture holds the new clock gates open, so a fault that holds a gate's
  enable low is found by the functional test and BIST, not by scan (design
  review G7). The 640 SRAM read registers still capture undefined values in
  scan and are masked; the chain order is new, so the tester's chain map and
  mask come from 3.0's ``make scan-chains``.
- The outline is 1.0's for the drop-in, so the placed utilization is what
  3.0's cells give in it (53.25% with the spares, 52.60% without), not a
  chosen 53%.
- Sign-off's rtl check rests 15 of 22,343 compare points (the censor's window
  width) on random cycles. Two mutants survive, both acting only in test
  mode (runs/mutants.rst).
- The hand-off's Liberty models read the result port pessimistic and carry no
  arc into ``res_clk``, and the host check at the pads covers one reset and one
  sensor phase (runs/handoff.rst).
- The power check weighs the ring banks' read and write enables as
  independent, so its ring SRAM figure is 5.0 mW low; the IR run adds it
  back, and the integration notes size the core supply for 80.3 mW.

Release 2.0
-----------

The RTL, constraints and testbench of 1.1 are carried into the main sources,
with a revision field of four tie pairs in the low bits of ``ID``, which
reads 0x0F20 (the Ocala-FPR interface, Registers). The layout is made from
synthesis on 1.0's floorplan, with the same die, core, pads, pin order and pad
positions, which sign-off's frozen check holds against 1.0's rebuilt final
DEF. 121 spare islands of ten gates and flops and four tie cells stand within
200 um of every logic cell of the core, none across an SRAM (the Ocala-FPR
specification, Spare cells and metal revisions). A trial metal-only fix on
the routed database moves the revision to 1 and changes one register's logic
with two spare gates, and changes only Metal2 to Metal5 and their vias
(runs/metal_eco.rst, run Y2).

.. image:: ../runs/layout_spares.png
   :alt: Spare islands of release 2.0, every other cell and wire left out, run L9

The layout beyond 1.1's RTL brought one change, 0f628a2: the ``res_clk``
phase register takes the core reset from a multiplexer of its own, after its
half-cycle recovery failed at global route (runs/layout_2_0.rst, L3).

W13 signed off 2.0 at the release commit 8b58e12 with ``SIGNOFF PASS
ocala_fpr-v2_0: 30 passed`` (record 21 of 21) and the project's own scripts
passing, and ``make handoff`` read back 105 of 105 items. Its copy lay outside
the working folder, so sign-off's lock check was not applicable there.
W14 ran the release again from a copy beside the working checkout, at
6e634b3, with the GDS written with zero header dates, and its verdict
includes the lock (runs/signoff.rst). Its layout equals W13's, and the whole
DRC deck ran on it (run D3, runs/drc_full.rst).

.. list-table:: Targets of release 2.0, run W14
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - core clock, setup
     - 8.333 ns at the slow corner, 0.5 ns kept
     - +1.195 ns (func and bist, slow corner, extracted)
     - W14
   * - hold, every mode
     - at least +0.10 ns at both corners
     - +0.118 ns at the fast corner in func, bist, shift and capture
     - W14
   * - result port
     - 7.5 ns output delay into 8 pF; data changes at least 2.0 ns after the capturing ``res_clk`` edge
     - setup +2.562 ns, hold +1.206 ns over the 2.0 ns (slow corner); no host violation with SDF
     - W14
   * - throughput, latency
     - at most 1,100 cycles a shot, 28 cycles
     - 1,024, 22
     - W14
   * - drop-in for 1.0 and 1.1
     - same die, core, pads, pin order
     - ports, pins, pin order and outline equal 1.0's rebuilt final DEF
     - W14
   * - spare cells
     - about 2% of the logic cells, an island within 200 um of every logic cell
     - 121 islands, 1,210 gates and flops (3.7% of 32,327) and 484 tie cells; largest distance 185.9 um
     - W14
   * - metal revision
     - set by metal and vias only
     - ``ID`` 0x0F20; the trial fix reads 0x0F21 and changes Metal2 to Metal5 and Via1 to Via4 only
     - Y2
   * - utilization, aspect
     - 53%, 1.0 to 1.3
     - 53.67% placed with the spares (53.01% without), 1.020
     - W14
   * - scan
     - eight chains within 10 flops
     - 781 to 782 registers
     - W14
   * - hold buffers
     - under 10% of cell area
     - 2.72%
     - W14
   * - IR drop
     - 2% per rail at 1.25 x the higher load
     - 0.50% VDD, 0.30% VSS at 1.25 x 81.3 mW (functional peak; shift 20.7 mW)
     - W14
   * - DRC, LVS, density, antennas
     - clean
     - pass; the kit's whole deck with its extra rules: 0 markers counted (900 inside the kit's pad cells are not)
     - W14, D3
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 98.9% of lines, 98.8% of branches; 28 of 30, 20 of 20
     - W14
   * - cells, power
     - about 31,000 (an estimate)
     - 23,005 after synthesis; 102.1 mW at the workload (typical corner)
     - W14

Open at the release of 2.0, and taken up by 3.0 where noted:

- ``drc:rule/TM2.bR``: the TopMetal2 core rings are 4.0 um apart, as in 3.1
  above (run D10). No release before 4.0 mends it.
- The spare cells are 3.7% of the logic cells (5.2% with their tie cells),
  over the 2% asked, since the 200 um rule over the corridor, the slice
  channels and the side margins sets the count (runs/layout_2_0.rst).
- The core reset released 5.1 ns after its earliest pin at the slow corner,
  over half a core period (runs/reset_2_0.rst, N1). Release 3.0 builds a reset
  tree.
- Timing repair moved slice cells out of their fences and legalization
  dragged them back, so the setup estimate after the clock tree read -7.0 ns
  and global routing added 443 buffers on paths that met
  (runs/cts_estimate.rst, L10). Release 3.0 lets such cells leave their fence.
- The GDS files of W13 and of 1.0 and 1.1 rebuilt by ``make release-hashes``
  carry their date of writing (runs/release.rst, V2). The hand-off manifests
  of W10 and W11 were not kept.
- The IR run took 81.3 mW for the core where sign-off's power check gave
  90.6 mW. Run I2 traced the difference, and on sign-off's power with the
  ring bank correction 2.0 drops 0.57% on VDD and 0.35% on VSS
  (runs/ir_load.rst).
- Sign-off's rtl check rests 14 compare points of the censor's window width
  on random cycles, two mutants survive that act only in test mode, the scan
  mask of the 640 SRAM read registers comes from 2.0's chain order, and the
  hand-off's models and timers carry the notes of runs/handoff.rst.

Release 1.1
-----------

The result port is centred on ``res_clk``: ``res_clk`` rises a quarter of its
period (4.167 ns) ahead of the result data, from a phase register on the
falling edge of ``clk``, so the data changes at least 4.0 ns after the host's
capturing edge at every corner instead of 0.22 ns (the Ocala-FPR
specification, Result port clocking). The ``ID`` register reads 0x0F03. 1.1
is an ECO on the routed database of 1.0: the RTL and test changes were patches
applied to a copy, and an ECO stage added 11 cells and routed 29 nets again
(run E2, runs/eco.rst). Run W11, a whole ``make signoff`` under the release
bars from a fresh copy of the release commit 4d5b451 with the record rows of
703c54a, gave ``SIGNOFF PASS ocala_fpr-v1_1: 30 passed`` after ``SIGNOFF PASS
ocala_fpr: 29 passed`` for 1.0, with the project's own scripts passing for
both. ``make handoff`` then read back the views of both releases (105 of 105
items each, the 1.1 part after a fix of the read-back's hash lookup,
aae0a3d).

.. list-table:: Targets of release 1.1, run W11
   :header-rows: 1

   * - target
     - specification
     - measured
   * - result port setup
     - 7.5 ns output delay into 8 pF, at least 0.5 ns of slack at the slow
       corner
     - +1.342 ns (+0.926 ns with a 45% ``clk`` high time)
   * - host hold
     - data changes no earlier than 2.0 ns after the capturing ``res_clk``
       edge, every corner
     - +2.078 ns over 2.0 ns at the fast corner, +2.732 ns slow (+2.266 ns
       typical in run X1); the data changes 4.08 to 7.82 ns after the edge
   * - host capture at the pads
     - no setup or hold violation with SDF
     - none at the slow and fast corners; 1.0's netlist fails with 1,462 hold
       violations at the fast corner (runs/checks.rst)
   * - design setup and hold
     - every mode at both corners
     - +0.627 ns setup (the reset's recovery into the phase register),
       +0.041 ns hold (shift, fast)
   * - latency, throughput
     - at most 28 cycles, 1,100 cycles a shot
     - 22, 1,024
   * - frozen
     - ports, pins, pin order, outline, placement of 1.0
     - 11 cells added, none removed, resized or moved, 35 nets routed again
   * - cells
     -
     - 22,980 after synthesis (``synth_cells``)
   * - scan
     - eight chains within 10 flops
     - 781 to 782 registers, shift simulation passes
   * - hold buffers, IR drop
     - as 1.0
     - 1.46%; VDD 6.26 mV (0.52%), VSS 3.70 mV at 1.25 x 81.1 mW
   * - ID
     - tells 1.1 from 1.0
     - 0x0F03

Open in 1.1, none of them a miss of sign-off: the read-back timer of the
hand-off is openroad, since the layout tool's timer read the paths captured on
the falling edge of ``clk`` 55 to 58 ps apart from sign-off (runs/handoff.rst,
H2). The port check's figures come from the layout tool's timer, up to 63 ps
more pessimistic than sign-off. The host check at the pads covers one reset
and one sensor phase. The fast-corner hold margin in shift and capture
(+0.041 ns) came from clock skew inside scan group 2, between core root 2 and
the result clock tree, which the flow's hold repair under the functional
constraints did not see (runs/hold.rst). The TopMetal2 core rings are 4.0 um
apart, which breaks the kit's recommended rule TM2.bR
(``drc:rule/TM2.bR``), as in 3.1 above (run D10).

Release 1.0
-----------

The chip was signed off at the release commit d9c2aa2 by run W10, a whole
``make signoff`` under the release bars from a fresh copy, which gave
``SIGNOFF PASS ocala_fpr: 29 passed`` in the functional, BIST, scan shift and
scan capture modes at the three corners, with the own scripts passing. The
kit's whole DRC deck with its extra rules passed on its GDS (run D2). At 53%
utilization the core is 2,104.8 x 2,147.0 um and the die 2,825 x 2,866 um.

.. list-table:: Targets of release 1.0, run W10
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - core clock, setup
     - 8.333 ns at the slow corner
     - +0.952 ns (func and bist, slow corner, extracted)
     - W10
   * - hold, functional
     - clean at both corners
     - +0.068 ns (fast corner), +0.226 ns (slow)
     - W10
   * - hold, shift and capture
     - clean at both corners
     - +0.043 ns (fast corner), +0.221 ns (slow)
     - W10
   * - throughput
     - at most 1,100 core cycles a shot
     - 1,024 (``bench_shot_cycles``)
     - W10
   * - latency
     - at most 28 core cycles
     - 22 at the ports, without pad delays, for column 0 of every row
       (``bench_latency_cycles``)
     - W10
   * - cells
     - about 31,000, a planning estimate
     - 22,952 after synthesis (22,905 standard cells and 47 signal pads) at
       RING_DEPTH 16, the top of the accepted 12 to 16
     - W10
   * - utilization
     - 53%
     - 53.02% after placement, 53.91% routed
     - F6
   * - aspect (height over width)
     - 1.0 to 1.3
     - 1.020
     - F6
   * - scan
     - eight chains within 10 flops
     - 781 to 782 registers, spread 1; shift simulation passes on the routed
       netlist
     - W10
   * - hold buffers
     - under 10% of cell area
     - 1.46% (822 buffers, 9,244 um2)
     - W10
   * - IR drop
     - 2% per rail at 1.25 x the higher load
     - functional peak 81.0 mW against 20.7 mW in shift; 6.26 mV (0.52%) on
       VDD and 3.69 mV (0.31%) on VSS
     - W10
   * - routing
     - clean
     - 0 router violations, antennas clean
     - W10
   * - DRC, LVS, density
     - clean
     - pass, and the kit's whole deck with its extra rules
     - W10, D2
   * - BIST on the routed netlist
     - twelve memories
     - all pass at the slow and fast corners with SDF; one planted fault
       flags its memory alone
     - W10 hand-off
   * - coverage
     - 90% of lines and branches
     - 98.9% of lines, 98.8% of branches
     - W10
   * - mutants
     - 26 of 30 general, 14 of 20 control
     - 28 of 30, 20 of 20
     - M4, W10

Open in 1.0: the TopMetal2 core rings are 4.0 um apart, which breaks the
kit's recommended rule TM2.bR (``drc:rule/TM2.bR``), as in 3.1 above (run
D10).

RTL history
-----------

The RTL was frozen at e78f3da and changed after it twice, each time for a
failing case. The second review of the plan brought 80f50fd (reacquisition
after rejected hits, writable shot count, descending row order, a 32-entry
result FIFO). The directed sweep of a ``SHOT_COUNT`` write over a shot start
(run R3) failed at the start cycle itself and brought db11787, a one-cycle
fix in issue, which is the RTL of 1.0. Release 1.1's patch and 2.0's revision
field came as planned changes with their own reviews.

Rebuilding earlier releases
---------------------------

3.0 and 3.1 are built in a work tree of 30b34ff, the last commit whose
sources they are: ``make signoff RELEASE=3.0`` signs off 3.0 with 1.0's
rebuilt layout for the frozen outline, and ``RELEASE=3.1`` builds 3.0 and
then 3.1 as its metal-only ECO (eco/gate_test.patch, flow/metal_eco.tcl,
tools/eco.mk and signoff/ocala_fpr_v3_1.toml, which stay in the tree as they
ran there). Neither was run again after 4.0's changes. 1.0, 1.1 and 2.0 are
still built from the repository. 2.0 builds in a work
tree of its last commit, 23174a4, as ``make signoff RELEASE=2.0`` and ``make
handoff RELEASE=2.0``. ``make signoff
RELEASE=1.0`` (or ``1.1``) and ``make handoff RELEASE=...`` run in a git work
tree of commit 0be18ab, whose own make includes build 1.0 from synthesis and
1.1 as its ECO. ``make release-hashes`` compares their rebuilt DEF and GDS
with runs/release_hashes.csv. Their GDS files carry the date of writing in
their headers, so only the DEF files and the GDS streams with the dates zeroed
compare equal (runs/release.rst, V2). From 6e634b3 on, the GDS is written with
zero dates, and a rebuild gives the same file.

``RELEASE`` on the command line reaches every make below it, and the commits
of 1.1 and 2.0 know only their own releases. ``make release-build`` therefore
passes ``RELEASE=1.0`` to 0be18ab's make (ab646cf, after W19), and ``make
signoff RELEASE=2.0`` first builds 1.0 in 2.0's work tree with
``RELEASE=1.0`` (8c16f2a). From 8c16f2a, W21 to W23 signed off 2.0, 1.1 and
1.0 again with their own scripts passing. W24 gave ``SIGNOFF PASS`` for 3.0
from fa6613c with every own script passing but the timed scan simulation of
the 97 loads, which was stopped for time and is open (runs/test_program.rst).
The lock is not compared in the work trees of 1.0 to 2.0.

Release procedure
-----------------

A release is signed off from a fresh clone of its release commit, so that
nothing built by hand in the working checkout enters it.

1. Commit everything that the build and the checks read, and let CI pass on
   that commit. Records and documents may follow in later commits.
2. Clone the working checkout into a folder beside it (``git clone main
   w17`` from the parent folder). Sign-off's lock check compares the locked limits with the
   locked set that it finds beside the clone's parent folder, as for the
   working checkout. A clone elsewhere leaves the lock not applicable, and
   such a verdict does not release. Link the clone's build/ to a folder with
   about 40 GB free.
3. ``make signoff`` builds 1.0 (``make release-build``), whose final DEF the
   frozen check reads, after the release's own layout. The scan loads in
   tests/cases are made from the release's routed netlist, so a release whose
   layout changed must have them made again (``make scan-loads-stuck``) and
   committed before this step.
4. Run ``make signoff SIGNOFF_FLAGS=--release THREADS=8``. The verdict line
   must read ``SIGNOFF PASS`` with nothing under not applicable but
   ``rebuilt`` and ``levels``, and the summary of the project's own
   scripts must read ``signoff summary: PASS``. Add ``--record`` only where the
   record rows must be renewed, in a run of its own.
5. Run ``make handoff HANDOFF_RUN=Wnn``. It must read back every item and
   pass BIST with the planted fault found.
6. Rebuild the layout once more from synthesis in another fresh clone of the
   same commit (``make gds``; 4 threads serve), and
   compare the sha256 of its final GDS with the hand-off manifest's.
7. Run ``make drc-full`` on the release GDS, or on a file of the same sha256.
8. Commit the excerpts: the verdict and figures to runs/signoff.rst, the
   table row to runs/runs.rst, the hashes to runs/release.rst, and name the
   release commit in the README and in this file.
