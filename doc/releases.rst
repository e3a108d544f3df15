Ocala-FPR release notes
=======================

Ocala-FPR has had five releases. Release 1.0 is the first base layer set,
release 1.1 a metal and via change of it that moves the result data a quarter
period after ``res_clk``, release 2.0 a new base layer set for the same
package and board, with spare-cell islands and a metal revision field,
release 3.0 a new base layer set of the same function that lowers the power
with clock gating and a built core reset tree, and release 3.1 a metal and via
change of 3.0 that lets scan capture test the clock gates' enables. Every
release is signed off by a whole ``make signoff`` under the release bars from
a fresh copy of its release commit, and its records follow that commit. Each
figure below names the run that made it (runs/runs.rst).

.. list-table:: Releases
   :header-rows: 1

   * - release
     - release commit
     - records
     - layout
     - release run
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
read back 105 of 105 items. The README gives its targets against W18, and
runs/release_3_1.rst has its runs.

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
constraints did not see (runs/hold.rst).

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

3.0 is built from the main sources, as the base of 3.1, and ``make signoff
RELEASE=3.0`` signs it off with 1.0's rebuilt layout for the frozen outline.
1.0, 1.1 and 2.0 are still built from the repository. 2.0 builds in a work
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
3. For 3.0, to save time, build first with ``make release-build`` (1.0,
   whose final DEF the frozen check reads) beside ``make gds``. ``make
   signoff`` then finds both up to date. 3.1 is frozen against 3.0's final
   layout, which its own ``make signoff`` builds.
4. Run ``make signoff SIGNOFF_FLAGS=--release THREADS=8``. The verdict line
   must read ``SIGNOFF PASS`` with nothing under not applicable but
   ``rebuilt``, ``levels`` and ``faults``, and the summary of the project's own
   scripts must read ``signoff summary: PASS``. Add ``--record`` only where the
   record rows must be renewed, in a run of its own.
5. Run ``make handoff HANDOFF_RUN=Wnn``. It must read back every item and
   pass BIST with the planted fault found.
6. Rebuild the layout once more from synthesis in another fresh clone of the
   same commit (``make gds``, with ``eco-gds`` for 3.1; 4 threads serve), and
   compare the sha256 of its final GDS (build/eco/final for 3.1) with the
   hand-off manifest's.
7. Run ``make drc-full`` on the release GDS, or on a file of the same sha256.
8. Commit the excerpts: the verdict and figures to runs/signoff.rst, the
   table row to runs/runs.rst, the hashes to runs/release.rst, and name the
   release commit in the README and in this file.
