Release 4.0 runs
================

Release 4.0 is a new base layer set in the die, core, pads and pin order of
release 1.0. It carries 3.1's clock gate test enable in its RTL and mends
three faults that release 3.1 showed at its ports (the specification, Release
4.0). The runs below were made on this machine at 8 threads unless stated.

R4 and R5, the repair bench
---------------------------

tests/repair/repair_tb.sv drives the chip from its ports against the model.
It was written from the specification and the failing cases, not from the
RTL. R4 ran it on release 3.1's RTL (30b34ff with eco/gate_test.patch
applied), R5 on the mended RTL (401c7ee), each through ``make repair-bench``
(about 15 s with the build).

.. list-table::
   :header-rows: 1

   * - run and case
     - 3.1 (R4)
     - 4.0 (R5)
   * - ``rows_meet`` A: write at pair 100, shot cut after row 1, shot 1311
       closes row 0
     - 14 of 64 results lost, column 0 of row 0 at 112 cycles, ``STATUS``
       0x0009
     - none lost, 112 cycles, about 45 results waiting, ``STATUS`` 0x0001
   * - ``rows_meet`` B: write during a shot that closes row 31, next shot
       closes row 0
     - 14 lost, 111 cycles, ``STATUS`` 0x0008
     - none lost, 111 cycles, about 45 waiting
   * - ``rows_meet`` C: short shots closing rows 3, 2, 1 and 0
     - 30 lost, column 0 of row 0 never sent
     - none lost, 173 cycles, about 60 waiting
   * - ``rx_restart``: 8, 20 or 60 one-pair shots, ``sen_clk`` stopped 1, 3
       or 6 us
     - 6 of 9 fail: the marker lost (``SHOT_COUNT`` does not advance,
       ``SHOT_CYCLES`` 1,029) or the second pair lost (``SHOT_CYCLES``
       1,022, ``rx_overflow`` set again)
     - 9 of 9 whole: ``SHOT_CYCLES`` 1,024, 64 of 64 results
   * - ``cut_last``: ``CONTROL`` written over a sweep of landings around
       pixel 1,023
     - ``SHOT_CYCLES`` 1,023 with ``STATUS`` 0x0000 (receiver reset, step +1)
       and 0x0010 (BIST, step 0)
     - the same steps give 0x0001 and 0x0011

The figures of waiting results are inferred from how late each result left.
A cycle model of the queue (pairs every 2.4 core cycles, a result every 4)
gave 45 for two adjacent rows and 61 for rows 3 to 0, which R5 confirms. The
bench's cross-check in the simulator and in a build with random register
starts passed the same three runs on 4.0.

Each defect planted back into the RTL fails only its own run (tests/faults,
listed under [[fault]] in the configuration):

.. code-block:: text

   result_fifo_32        rows_meet: BENCH FAIL: 6 errors, the first: rows_meet A: 14 of 96 results were never sent
   read_pointer_falling  rx_restart: BENCH FAIL: 36 errors, the first: rx_restart 20 one-pair shots, 1 us stop,
                         first whole shot: register 0x07 reads 4110, expected 4111
   last_pixel_not_short  cut_last: BENCH FAIL: 2 errors, the first: cut_last rx_reset step +1: SHOT_CYCLES reads
                         1023 at the next marker, but STATUS 0000 has short_shot clear

The locked bench
----------------

The locked bench's ``edges`` run closes row 1 in a shot of 32 pairs and row 0
in the next of 16. In its first form it failed unless results were lost to
the overload. That was 3.1's behaviour, which 4.0 mends, so the run failed on
4.0's RTL and on both netlists:

.. code-block:: text

   OPEN  bench        20 of 21 items passed
           fail run/test=edges: BENCH FAIL: 2 errors, after: ERROR 135978.324 ns: no result was lost to the overload
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
           error run: with no mutant on, run test=edges of ocala_fpr_tb does not pass on the RTL

Sign-off's coverage and mutant checks need every run to pass, so they could
not run, and the four items stood as pending rows. ``make
function-without-edges`` (run M6, since removed) ran both checks on a copy of
design.json without that one run:

.. code-block:: text

   PASS  coverage     3 of 3 items passed
           note: lines: 99.0% by the design's own bench alone
           note: branches: 98.3% by the design's own bench alone
   PASS  mutants      2 of 2 items passed
           note: survivor 1 (all): rtl/gaphist.sv:34: u_core.u_censor.hist_bin[0] stuck at 1 in 'hist_bin == k'
           note: survivor 16 (all): rtl/clock_gate.sv:8: ... u_gate.test_en stuck at 0 at pin SCE
           note: survivor 21 (all): rtl/ocala_core.sv:860: u_core.u_clk_rst.u_core_mux0.test_mode stuck at 0
           note: survivor 22 (all): rtl/sync_half_cycle.sv:12: u_core.u_rx_fifo.g_rd_gray_seen[0].u_sample.stage_q stuck at 0

That is 26 of 30 and 20 of 20 caught. Survivors 16 and 21 act in test mode
only, as in 3.0. Survivors 1 and 22 are new in the draw, which follows the
changed RTL. The repair bench then got a histogram case in ``rows_meet`` (4
hits in bin 12, 1 in bin 13) and four backlog steps in ``rx_restart`` that
bring the receive FIFO to 7 waiting pairs at read positions 6 to 9 before a
row-0 shot. With each mutant planted by hand, ``rows_meet`` failed on HIST_13
(reads 5, expected 1) and ``rx_restart`` on its 7-filler step (32 of 32
results never sent, ``rx_overflow`` set). M7 (3d502be) then caught 28 of 30
and 20 of 20, with 99.2% of lines and 98.5% of branches over both benches
(99.0%, 98.3% and 26 of 30 by the locked bench alone). Only the 7-filler step
meets the read position at which mutant 22 acts, so a change of the receive
timing could move it off.

L15 and L16, the layout
-----------------------

L15 (12e4b87) ran the whole flow from synthesis in about five minutes to
routing. Synthesis gave 22,494 cells, 1,024 registers more than 3.1 for the
result FIFO. The scan chains hold 911 and 912 registers. The floorplan check
failed on the placed utilization only:

.. code-block:: text

   note  utilization without the spare islands: 54.37% (29546 um2 of spares)
   FAIL  utilization: 55.03% (at most 53 +1 in the outline of 1.0)
   pass  scan chains: lengths 912 912 912 912 912 911 911 911, spread 1 (10 at most)

The die and core are 1.0's for the drop-in, so the FIFO's 78,000 um2 of cells
raise the utilization. It stands as a pending row, ``floorplan-check/
utilization``, which the floorplan check now reads.

A first whole sign-off on L15 (Z5) failed the electrical check on six BIST
pins of ring_a3:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 6 pins over; worst u_core.ring_a3.u_macro/A_BIST_DIN[31] 1.3 ns (at most 0.5952)

The ECO stage's hold repair had placed the buffers of those pins, which face
into the slice channel, outside the channel's fence on the far side of the
macro: hold19666 (sg13g2_buf_1) drove two data pins over 731.6 um, and three
delay cells drove address pins over 689 to 735 um. The stage repaired slew
before the hold buffers only. From f598e53 it repairs slew and load again
after them, and hold after that. L16 is L15 with that stage run again: the
first extra round resized 15 cells, the second changed nothing, and sign-off's
slack and electrical checks passed (78 of 78 and 37 of 37). Setup +1.396 ns
and hold +0.119 ns in both views, by the flow's extraction.

Z5 otherwise passed every check but those the locked bench stops (bench,
gatesim, coverage, mutants), with DRC and LVS clean and the frozen outline
equal to 1.0's.

T3, the sensor lanes
--------------------

``make sensor-timing`` on L15 with Z5's parasitics, ``sen_clk`` at 20 ns and
high for 40% to 60% of it (worst slack in ns over every ``sen_clk`` path):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 40%
     - setup 60%
     - hold
     - half-cycle paths keep the margins for
   * - func and bist, slow
     - +1.313
     - +0.917
     - +0.447
     - 35.9% to 62.1%
   * - func and bist, fast
     - +2.755
     - +2.569
     - +0.151
     - 26.2% to 72.8%

A short high time binds the high byte (``sen_d1[1]`` into a FIFO entry on the
falling edge), a long one the low byte (``sen_d1[5]`` into ``low_q`` on the
rising edge). The read pointer sample has over 5 ns of slack at 40%. The range
of 40% to 60% is the one the documents give.

O11, the scan loads
-------------------

``make scan-loads-stuck`` on L16 (1,351 s at 8 jobs) aimed 39 loads at the 87
enable faults that the 64 random loads miss, and made 771 stuck-at loads for
the faults left by those 103 (775 before compaction). The pattern set is a
chain test and 874 loads, 802,446 tester cycles (32.10 ms at 25 MHz).

W27, the release run
--------------------

W27 ran ``make signoff THREADS=8 GATE_FAULT_JOBS=6 SIGNOFF_FLAGS=--record``
in a fresh clone of 1720af5 beside the working checkout, so the lock was
compared. Its final DEF and netlist equal L16's, and its GDS that of the
working build. Once its own checks had run, make's loop was stopped and the
checks that read sign-off's results (port, sensor, host, timed scan and IR)
were taken from runs started by hand beside it with the same make targets,
after sign-off had ended. The summary was then written by
scripts/signoff_summary.py as make would have.

.. code-block:: text

   SIGNOFF OPEN ocala_fpr-v4_0 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim;
     not applicable: rebuilt, levels, record
   PASS  faults       3 of 3 items passed
   gate faults: 402 of 428 detected (stuck-at-0 202 of 214, stuck-at-1 200 of 214), 24 X only, 2 missed
   test coverage: 208519 of 220159 (9777 proven untestable left out), 94.71 %
   scan timed slow_1p08V_125C: 0 of 853281 unloaded bits differ from the zero-delay run
   pass  VDD: 5.95 mV (0.50%) at 1.25 x 80.4 mW of functional peak (100.5 mW), limit 24.0 mV
   SENSOR PASS func slow_1p08V_125C   (and func fast, bist slow, bist fast)
   signoff summary: OPEN

.. list-table::
   :header-rows: 1

   * - figure
     - 3.1 (W26)
     - 4.0 (W27)
   * - setup, slow corner
     - +0.810 ns
     - +1.415 ns
   * - hold, fast corner
     - +0.119 ns
     - +0.108 ns (func and bist), +0.118 ns (shift and capture)
   * - power at the workload
     - 86.8 mW
     - 86.9 mW
   * - cell area
     - 663,789 um2
     - 738,526 um2
   * - synthesized cells
     - 20,306
     - 22,494
   * - hold buffers
     - 4.49%
     - 3.61%
   * - scan chains
     - 783 and 784
     - 911 and 912
   * - loads, test coverage
     - 779, 94.43%
     - 874, 94.71%

The enable faults missed are stuck-at-1 on ``u_core.u_issue.u_shot_gate``
and ``u_core.u_mbist.u_run_gate``, the two that 3.1's proof showed
untestable (runs/test_program.rst). The proof was not run again on 4.0. The
fault model's classes: detected 189,303 and 19,216 more at either power-up
value, redundant 7,853, test-mode constraints 1,924, memory shadow 8,712,
shift effect unknown 2,703, pad logic 223, aborted 2.

Z7 ran the sign-off command alone with ``--release`` on W27's build, after
the record rows were committed: ``SIGNOFF FAIL ocala_fpr-v4_0 (not signed
off): 28 passed; failed: bench, coverage, mutants, gatesim``, with the record
check passing its 21 items. The release bars turn the open items into
failures, so 4.0 is not released as signed off. ``make handoff
HANDOFF_RUN=W27`` read back 105 of 105 items, BIST passed at both corners and
found the planted fault in state_b_lo alone. N5 (``make reset-network`` on
W27's build) gave a spread of 0.492 ns, recovery +4.223 ns at the slow corner
and removal +0.666 ns at the fast. V6 built the layout again from synthesis
in a fresh clone of 1720af5 on 4 threads, and its GDS file equals the
manifest's (331d54b4aafeb63b).

D8 ran ``make drc-full`` on W27's GDS, the kit's whole deck with its extra
rules: ``PASS  drc  3 of 3 items passed, 3107 s``, with the 900 markers inside
the kit's pad cells not counted, as for 3.0.

Not run on 4.0: a netlist sample of the stuck-at faults, the whole pattern
set with SDF, and releases 3.0 and 3.1 at their commit 30b34ff.

The corrected locked bench
--------------------------

The locked bench's ``edges`` run keeps its shots and now requires the 64
results of rows 1 and 0 to leave whole and in order, with ``tx_overflow``
clear. Copied into the project at 4442847, it passes on 4.0's RTL, and the
five pending rows that its old form needed (bench, gatesim on both netlists,
coverage, mutants) were removed with it. ``make function-without-edges``, the
stand-in for coverage and mutants, was removed at 1f66514. CI on a clean clone
of 1f66514 (THREADS=4, empty HOME, 222 s) passed bench 21 of 21, coverage and
mutants.

W28, the release run
--------------------

W28 ran ``make signoff THREADS=8 GATE_FAULT_JOBS=6 SIGNOFF_FLAGS=--release``
in a fresh clone of 1f66514 beside the working checkout, so the lock was
compared. Make ran every step itself: synthesis, layout, 1.0's rebuilt
layout for the frozen outline, sign-off, the own checks and the late checks,
then the summary. It took 80 minutes (21:25 to 22:45), of which the enable
fault simulation took 2,274 s at 6 jobs. The final DEF and GDS equal W27's
(ba846631f8e42659, 331d54b4aafeb63b).

.. code-block:: text

   PASS  bench        21 of 21 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 191 s
   PASS  mutants      2 of 2 items passed, 196 s
           note: survivor 16 (all): rtl/clock_gate.sv:8: ... u_gate.test_en stuck at 0 at pin SCE
           note: survivor 21 (all): rtl/ocala_core.sv:860: u_core.u_clk_rst.u_core_mux0.test_mode stuck at 0
           note: survivor 22 (all): rtl/sync_half_cycle.sv:12: u_core.u_rx_fifo.g_rd_gray_seen[0].u_sample.stage_q stuck at 0
   PASS  gatesim      24 of 24 items passed, 216 s
   PASS  drc          3 of 3 items passed, 1269 s
   PASS  faults       3 of 3 items passed, 61 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ocala_fpr-v4_0: 32 passed; not applicable: rebuilt, levels
     fault-model: open
       test coverage: 208519 of 220159 (9777 proven untestable left out), 94.71 %
     floorplan-check: open, items on the pending list
       OPEN  utilization: 55.03% (at most 53 +1 in the outline of 1.0)
   signoff summary: OPEN

Under the release bars, sign-off counts the locked bench alone for coverage
and mutants: lines 98.99% (784 of 792), branches 98.54% (338 of 343), 27 of
30 mutants and 20 of 20 control mutants caught. The corrected ``edges`` run
now catches mutant 1 (histogram bin 13). Survivors 16 and 21 act in test mode
only. Survivor 22 (bit 0 of the read pointer sample) is caught by the repair
bench's 7-filler step (M7) and not by the locked bench, which the project
cannot extend.

.. list-table::
   :header-rows: 1

   * - figure
     - W27 (1720af5)
     - W28 (1f66514)
   * - verdict
     - SIGNOFF OPEN, 27 passed; open: bench, coverage, mutants, gatesim
     - SIGNOFF PASS, 32 passed, under ``--release``
   * - bench, gatesim
     - 20 of 21; 22 of 24 (``edges`` fails)
     - 21 of 21; 24 of 24
   * - coverage (locked bench)
     - not run (99.0% and 98.3% without ``edges``, M6)
     - lines 98.99%, branches 98.54%
   * - mutants (locked bench)
     - not run (26 of 30 without ``edges``, M6)
     - 27 of 30, 20 of 20
   * - setup, hold, power
     - +1.415 ns, +0.108 ns, 86.93 mW
     - equal
   * - own checks
     - summary OPEN (fault model, utilization)
     - equal, summary OPEN (fault model, utilization)

The own checks gave W27's figures: hold buffers 3.61%, spares 191.4 um, enable
faults 402 of 428 (2 missed, the two proven untestable on 3.1), test coverage
94.71%, result port +2.803 ns and +1.215 ns, host capture with no violation,
timed scan part (110 loads) with 0 of 853,281 bits differing at both corners,
IR drop 0.50% on VDD and 0.30% on VSS at 1.25 x 80.4 mW, and the sensor lanes
passing at both ends of the duty range. ``make handoff HANDOFF_RUN=W28`` in
the same clone then read back 105 of 105 items in 3 minutes, and BIST on the
final netlist passed at both corners and found the planted fault in
state_b_lo alone. The fault model and the placed
utilization miss their targets and stay on the pending list, so the design is
not signed off as a whole although the sign-off command passed.

TopMetal2 beside the core rings, D9 and L17
-------------------------------------------

The core rings are 12 um wide on TopMetal1 (west and east) and TopMetal2
(north and south). In L16 the VDD and VSS rings were 4.0 um apart, so along
the north and south sides two TopMetal2 lines wider than 5 um ran side by
side for 2,138.8 um at 4.0 um. The kit's rule TM2.bR asks for 5.0 um there.
It is one of the kit's recommended rules. The kit's own deck runs it when
the recommended rules are on, as they are by default, and on L16's GDS its
TopMetal2 table (``run_drc.py --table=topmetal2``, 92 s) found no marker.
Sign-off's drc check runs the kit's deck and found none either (W28).

signoff/decks/topmetal2_wide.drc checks the rule as an own deck of
sign-off's drc check, item ``own/topmetal2_wide``: wide lines (over 5.0 um)
against each other and against narrow ones, under 5.0 um apart over a
run of more than 50.0 um. Run D9 put it on L16's GDS, built again at aa7fe96
and equal to W28's (DEF ba846631f8e42659, GDS 331d54b4aafeb63b):

.. code-block:: text

   TM2.bR  (343.0, 338.1; 2481.8, 338.1) | (2481.8, 342.1; 343.0, 342.1)
   TM2.bR  (343.0, 2523.14; 2481.8, 2523.14) | (2481.8, 2527.14; 343.0, 2527.14)

The two markers are centred at (1412.40, 340.10) and (1412.40, 2525.14). On
the nine cases of tests/cases/topmetal2_wide_cases.py the deck marks the
three that break the rule and no other (runs/checks.rst).

Run D10 put the deck on the GDS of the earlier releases, built again from
their commits: 1.0 and 1.1 by ``make release-build`` at 0be18ab (in W29's
build), 2.0 by ``make gds`` at 23174a4, and 3.0 and 3.1 by ``make gds
eco-gds`` at 30b34ff, whose 3.1 GDS equals the hand-off manifest's
(9f533d5dda74c173). Each gave the same two markers, since every release up to
4.0 drew its rings with the same script in the same outline.

flow/pdn.tcl now sets the rings 5.0 um apart, and the outer ring moves 1 um
out. The pad straps find the rings by query and follow them. L17 is the
layout of b1a10f1, built with ``make gds`` at 8 threads in 7 min 44 s. Its
cells after the floorplan and tap stages equal L16's, but global placement
comes out different, so L17 is a new placement and not a metal change.

.. list-table::
   :header-rows: 1

   * - figure
     - L16 (aa7fe96, rebuilt)
     - L17 (b1a10f1)
   * - TM2.bR markers, own deck on the final GDS
     - 2
     - 0
   * - setup, slow corner (flow extraction)
     - +1.396 ns
     - +1.224 ns
   * - hold, fast corner (flow extraction)
     - +0.119 ns
     - +0.122 ns
   * - components in the final DEF (fill cells included)
     - 180,935
     - 181,567
   * - final DEF, GDS (sha256, first 16)
     - ba846631f8e42659, 331d54b4aafeb63b
     - 78214d40a204b985, 8aa372649d28e1fc

Sign-off's drc check with the own deck (``signoff run --only drc``) failed
on L16's GDS in 1,277 s and passed 4 of 4 items on L17 in 1,319 s,
``own/topmetal2_wide`` among them:

.. code-block:: text

   L16  FAIL  drc          4 of 5 items passed, 1277 s
          fail own/topmetal2_wide/TM2.bR: 2 of 'TopMetal2 space under 5.0 um beside a line
          wider than 5.0 um, over a run of more than 50.0 um' at (1412.40, 2525.14) in ocala_fpr,
          (1412.40, 340.10) in ocala_fpr
   L17  PASS  drc          4 of 4 items passed, 1319 s

The histogram snapshot at reset, R6 and R7
------------------------------------------

The gap histogram's snapshot registers are cleared by ``rst_n``, and the
register map gives HIST_0 to HIST_15 a reset value of 0. With the reset taken
out of the RTL (tests/faults/snapshot_reset_lost.patch), every run in CI
still passed, since every read of a HIST register came after a shot end had
renewed the snapshot. The repair bench's ``reset_snapshot`` run leaves a
count in every bin, holds the snapshot with ``hist_hold``, resets the chip
halfway through the next whole shot, and reads the 16 HIST registers in the
first frames after the 100 ns reset ends. It then sends two whole shots and
checks their results, ``STATUS`` and the renewed snapshot.

R6 ran ``make repair-bench`` on the RTL of 61d62cf: all four runs pass, and
``reset_snapshot`` reads 14 1 1 1 1 1 1 1 1 1 1 1 4 1 1 1 before the reset,
0 in every bin after it, and 1,024 in bin 0 after the first whole shot. R7
ran the same bench on a copy with the snapshot reset removed: ``reset_snapshot``
fails on all 16 bins, and ``rows_meet``, ``rx_restart`` and ``cut_last`` pass.
Sign-off's faults check plants the same patch and requires the run to fail,
and the run counts for coverage and mutants outside a release.

O12, the scan loads of L17
--------------------------

The chains are stitched by location after a first global placement, so L17
has chains of its own and the loads were made again from its routed netlist
(``make scan-loads-stuck`` at 8 jobs, 1,707 s). The 64 random loads miss 88
enable faults, which 46 new loads aim at, and 773 stuck-at loads follow.

.. code-block:: text

   model: 404 faults, 314 detected by the random loads, 90 left
   compaction: 773 of 774 loads kept
   classes: aborted 9, memory shadow 8604, pad logic 163, redundant 7932,
            shift effect unknown 2899, test-mode constraints 1923

W29, the record run on L17
--------------------------

W29 ran ``make signoff THREADS=8 GATE_FAULT_JOBS=6 SIGNOFF_FLAGS=--record``
from a fresh clone of 0fc4d51 (L17 with O12's loads). Its layout equals L17
(DEF 78214d40a204b985, GDS 8aa372649d28e1fc). Sign-off passed 30 checks,
the own TopMetal2 deck among the drc items, and failed the hold goal:

.. code-block:: text

   PASS  drc          4 of 4 items passed, 1723 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail hold_slack_ns: 0.098311 (at least 0.1)
   PASS  faults       4 of 4 items passed, 102 s
   SIGNOFF FAIL ocala_fpr-v4_0 (not signed off): 30 passed; failed: goals;
     not applicable: rebuilt, levels, record

The worst hold path ran from ``u_core.u_slice_a3.update_time_q[14]`` to
ring_a3's ``A_DIN[16]`` at the fast corner in func and bist, +0.098 ns in
sign-off against +0.122 ns in the ECO stage's own timing. The own checks that
had finished passed (floorplan with the utilization row open at 54.98%, hold
buffers 4.16%, spares 181.14 um, scan shift and capture of 883 loads, reset).
The run was stopped during the enable fault simulation, since the hold fix
changes the layout, and its record rows were not kept.

L18 and L19, hold at the SRAM data pins
---------------------------------------

The ECO stage repairs hold on one nominal extraction of the routed database.
Sign-off times a hold check at the fast corner with the launch on its
smallest wire capacitance (0.88 times the extraction) and the capture on its
largest (1.12 times). On the path above the clock pin's net carries 196 fF
for the launch and 240 fF for the capture, and the SRAM clock branch, which
runs through four delay buffers and a tree of its own, arrives about 20 ps
later against the slice register than in the ECO stage's view. With the
data path and the SRAM's hold time at the slower slew, the path loses 24 to
30 ps between the two timers. The ECO stage's target held 20 ps for this.

L18 raised the target to 0.13 ns: the ECO stage read +0.129 ns and sign-off
+0.099 ns, now from ``u_core.u_slice_a0.update_valid_q[0]`` to ring_a0's
``A_DIN[14]``, 30 ps apart. L19 raised it to 0.14 ns, 40 ps over the goal.
Both were rebuilt from the ECO stage on L17's routed database.

.. list-table::
   :header-rows: 1

   * - layout
     - ECO target
     - hold, ECO stage
     - hold, sign-off (``--only slack,electrical``)
     - setup, sign-off
   * - L17
     - 0.12 ns
     - +0.122 ns
     - +0.098 ns (W29)
     - +1.290 ns
   * - L18
     - 0.13 ns
     - +0.129 ns
     - +0.099 ns
     - +1.298 ns
   * - L19
     - 0.14 ns
     - +0.137 ns
     - +0.109 ns in shift and capture, +0.112 ns in func and bist
     - +1.297 ns

O13 and Z8, loads and record rows of L19
----------------------------------------

The hold buffers of L19 leave the chains as they were, so the 46 enable loads
came out as O12's, and ``make scan-loads-stuck`` (8 jobs, 1,721 s) made 749
stuck-at loads after them (O13). The faults that no load detects in the
model: 7,930 redundant, 1,923 blocked by the test-mode constraints, 8,740
memory shadow, 163 pad logic, 2,898 shift effect unknown and 8 aborted.

Z8 ran ``signoff run --record --only
placement,routing,power,slack,constrained,exceptions`` on L19 and renewed the
record rows that the layout moved: setup +1.297 ns, hold +0.109 ns, cell area
756,572 um2 (738,526 on L16), wire length 2,669,180 um, power 86.78 mW.

W30, the release run
--------------------

W30 ran ``make signoff THREADS=8 GATE_FAULT_JOBS=6 SIGNOFF_FLAGS=--release``
in a fresh clone of f39f55f beside the working checkout, so the lock was
compared, and make ran every step. It took 111 minutes (15:34 to 17:25),
beside the whole-deck DRC run D11 and the rebuild V7, and the enable fault
simulation took 3,226 s at 6 jobs. The final DEF and GDS equal L19's
(8ca8de51960337ae, bf6e4a94712e5b49).

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  drc          4 of 4 items passed, 1637 s
   PASS  faults       4 of 4 items passed, 100 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ocala_fpr-v4_0: 32 passed; not applicable: rebuilt, levels
     fault-model: open
       test coverage: 217338 of 229147 (9853 proven untestable left out), 94.85 %
     floorplan-check: open, items on the pending list
       OPEN  utilization: 54.98% (at most 53 +1 in the outline of 1.0)
   signoff summary: OPEN

.. list-table::
   :header-rows: 1

   * - figure
     - W28 (1f66514, L16)
     - W30 (f39f55f, L19)
   * - verdict
     - SIGNOFF PASS, 32 passed
     - SIGNOFF PASS, 32 passed
   * - TM2.bR, own deck
     - not run (2 markers on the same GDS in D9)
     - 0 markers
   * - setup, hold (sign-off)
     - +1.415 ns, +0.108 ns
     - +1.297 ns, +0.109 ns
   * - power at the workload
     - 86.93 mW
     - 86.78 mW
   * - hold buffers
     - 3.61% (2,910)
     - 5.72% (4,897)
   * - placed utilization
     - 55.03%
     - 54.98%
   * - loads, test coverage
     - 874, 94.71%
     - 859, 94.85%
   * - enable faults
     - 402 of 428
     - 402 of 428
   * - timed scan part, both corners
     - 0 of 853,281 bits differ (110 loads)
     - 0 of 838,695 bits differ (108 loads)
   * - result port, slow corner
     - +2.803 ns, +1.215 ns
     - +2.409 ns, +1.549 ns
   * - IR drop at 1.25 x the functional peak
     - 0.50% VDD, 0.30% VSS (80.4 mW)
     - 0.48% VDD, 0.31% VSS (80.2 mW)
   * - sensor lanes, slow corner setup at 40% and 60%
     - +1.313 ns, +0.917 ns
     - +1.455 ns, +1.187 ns

Coverage and mutants under the release bars equal W28's: lines 98.99%,
branches 98.54%, 27 of 30 and 20 of 20 mutants by the locked bench alone,
with survivors 16, 21 and 22. The own checks passed but the two pending
rows: spares 181.1 um from 126 islands, host capture with no violation at
either corner, repair bench 4 of 4 runs, reset and scan simulations.

N6 (``make reset-network`` on W30's build) gave a spread of 0.437 ns,
recovery +3.832 ns at the slow corner and removal +0.693 ns at the fast. V7
built the layout from synthesis in a fresh clone of f39f55f on 4 threads,
and its GDS equals W30's. D11 ran ``make drc-full`` on the same GDS, the
kit's whole deck with its extra rules and the own TopMetal2 deck: ``PASS drc
4 of 4 items passed, 3574 s``, 863 KLayout rules and density, with the 900
markers inside the kit's pad cells not counted.

``make handoff HANDOFF_RUN=W30`` in the same clone read back 105 of 105
items in 4 minutes, and BIST on the final netlist passed at both corners and
found the planted fault in state_b_lo alone. The hand-off's GDS is
bf6e4a94712e5b49.
