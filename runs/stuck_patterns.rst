Release 3.1 stuck-at patterns
=============================

These runs raise the production pattern set of release 3.1 from the enable
faults to the whole stuck-at list. No layout input changed, and the runs up
to the loads read W18's build (layouts L14 and E4) without rebuilding it.

The fault model
---------------

scripts/fault_sim.py simulates every one of the 209,670 pin faults of
scripts/stuck_faults.py in the capture model of scripts/scan_loads.py. The
values are three-valued and kept as two masks over the patterns (may be 1,
may be 0), so that one pass of a fault covers every load. The fault-free
machine is evaluated once, at each of the four group times, and a fault is
followed only through the cells where its values differ. It is judged as the
netlist bench applies the test:

- The chain test is judged in the shift. The fault is followed through the
  scan enable, reset and scan data networks over the 1,568 cycles of the
  chain test (one mask bit a cycle), and through the clock network with the
  scan clocks low and high. The register of a chain nearest its output that
  the fault changes decides that chain's output. A constant scan input, a
  held reset or a clock stopped on a known value is a detection. A register whose inputs read only fault-free registers changes
  as computed. Registers that read their own state, or the state that they
  or other changed registers have shifted on, are stepped together cycle by
  cycle, for up to 64 changed registers.
- A stopped clock leaves its register at the value it had when the fault
  was applied: its value after rst_n if the pin is held low, and its scan
  input of that moment if the pin is held high, since applying the fault then
  makes one edge. Where that value is unknown (a register that rst_n does not
  clear, or reading one), the fault is counted as detected at either
  power-up value, apart from the rest, when its chain's output then holds
  that value.
- The captures follow, with the load of every register, a held reset keeping
  its register from loading and a stopped clock keeping it at that value.

O3, the model against O1
------------------------

The model on O1's 1,200 faults and 97 loads (4 s at 8 jobs), against the
netlist run's verdicts with O2's power-up runs read as well
(``--power-up``), at 30d7d50:

.. list-table:: O1's faults, netlist run against model
   :header-rows: 1

   * - netlist (O1, O2)
     - model
     - faults
   * - detected
     - detected
     - 810
   * - missed
     - missed
     - 284
   * - credited at both power-up values
     - detected at either power-up value
     - 86
   * - X only
     - X only
     - 13
   * - credited at both power-up values
     - X only
     - 5
   * - detected
     - X only
     - 2

No fault that the model detects is missed or X only in the netlist run. The
7 that differ:

- 2 are stuck-at-0 faults on the scan enable of a clock gate
  (``u_core.ring_a1.u_bist_gate``, ``u_core.u_rowbuf.g_bank[0].g_column[21].u_gate``).
  In shift the gate then follows its functional enable, which the model does
  not step, so it takes the registers' clock as unknown.
- 5 are scan enables stuck at 0 on registers and two scan-enable buffers,
  whose registers keep their clock but take unknown data in shift. O2's
  target credits every X-only fault that the chain test detects from both
  power-up values, while the rule is meant for stopped clocks, where the
  registers unload a constant whatever their start. For other faults two
  uniform starts do not cover the mixed ones, and O1's fault 830 was detected
  from one start only. The target was left as it is, since it is not part of
  sign-off, and the model does not count these 5.

The first form of the model disagreed on 42 faults and credited none wrongly
either. Reading which registers rst_n clears, judging a register exactly when
its inputs read no changed register, and keeping stopped registers in the
captures agreed on 26 more. Stepping single registers that read their own
shifted state agreed on 3 more, stepping changed groups on 5 more
(scan-enable buffers stuck at 0), and the clock pin held high (O9) on the
last 6, which the netlist runs detect after the one edge that applying the
fault makes.

O4, the whole list under the 97 loads
-------------------------------------

The first form of the model on all 209,670 faults with the 97 loads took 56 s
at 8 jobs and detected 135,440 (64.6%), with 17,714 more at either power-up
value; 56,516 were left for new loads.

O5 to O7, loads for the faults left
-----------------------------------

scripts/stuck_loads.py takes the faults that the model leaves after the 97
loads, in an order shuffled with seed 1. Each of 32 loads a batch is solved
for its first fault by the SAT solver (z3) on the capture model, with the
registers that capture the fault's effect directly tried before those that
read them later, since that cone holds fewer bits. Up to 48 more faults are
then offered to the load with its chosen bits held, and the load's free bits
are filled at random. Each batch is fault-simulated against every fault still
open, and the faults it detects are dropped. A fault with no solution alone is
classed by the proof: redundant when no load detects it with the memories
known and the test inputs free, blocked by the test-mode constraints when it
needs a test input other than its test-mode value, memory shadow when it
needs known memory data or reaches only memory inputs, pad logic when it
reaches only output pads, and shift effect unknown when the chain test model
shows it changing the shift but cannot decide the outcome. A solver time-out
(20 s) is an aborted fault and stays undetected.

O5 (24 merges a load) was stopped at 544 loads, when its loads detected
fewer than 10 faults each. O6 (48 merges, and the direct observers first)
ran to the end:

.. code-block:: text

   loads 32: detected 14684, left 41362, unobserved 198, untestable 272 (156 s)
   loads 416: aborted 14, detected 31417, left 15478, unobserved 2952, untestable 6655 (1202 s)
   loads 745: aborted 39, detected 33521, unobserved 6723, untestable 16233 (2198 s)
   compaction: 744 of 745 loads kept, 0 faults the new loads were credited with and did not detect again
   classes: aborted 46, memory shadow 8466, pad logic 171, redundant 6844, shift effect unknown 5593, test-mode constraints 1875

Reverse-order compaction keeps the last load that detects each fault and
then drops loads that detect no fault alone. It removed one load, since most
faults that the later loads detect are detected by one load only.

O6's loads were made while the model was still being improved, so the loads
were made again with the committed scripts (O7, ``make scan-loads-stuck``).
O7 ran ``make scan-loads-stuck THREADS=12`` at 02009ff's scripts on E4's
netlist, on a machine shared with other runs. It made the targeted enable
loads again first, equal to the committed file, then:

.. code-block:: text

   model: 209670 faults, 53387 left by 97 loads (234 s)
   loads 32: aborted 1, detected 14955, left 38005, unobserved 191, untestable 235 (337 s)
   loads 384: aborted 49, detected 31477, left 13078, unobserved 3121, untestable 5662 (1194 s)
   loads 683: aborted 93, detected 33519, left 11, unobserved 6723, untestable 13041 (1859 s)
   compaction: 682 of 683 loads kept, 0 faults the new loads were credited with and did not detect again
   classes: aborted 97, memory shadow 8466, pad logic 171, redundant 6843, shift effect unknown 2452, test-mode constraints 1839
   loads: 682 new, 0 model checks failed, 2125 s

Its 682 loads and the classes of the faults left are committed as
tests/cases/scan_loads_stuck.mem and tests/cases/scan_loads_stuck_proofs.txt.
The solver's limit is 20 s of wall time, so the aborted faults, and with them
the loads, depend on the machine's load: O6 aborted 46 faults on the same
netlist, O7 97. A run of ``make scan-loads-stuck`` on another machine can
therefore give another file, which is why the file is committed rather than
made in the build. A limit on the solver's own work instead of its time
would repeat exactly; it was not tried.

O8, the delivered set on the whole list
---------------------------------------

``make fault-model THREADS=12`` with the 779 loads and O7's proofs (428 s):

.. code-block:: text

   model: 209670 faults judged in 428 s
     aborted                                       97
     detected                                  172088
     detected at either power-up value          17714
     memory shadow                               8466
     pad logic                                    171
     redundant                                   6843
     shift effect unknown                        2452
     test-mode constraints                       1839
   fault coverage: 189802 of 209670, 90.52 %
   test coverage: 189802 of 200988 (8682 proven untestable left out), 94.43 %
   FAULT MODEL FAIL: test coverage 94.43 % under 95.0 %

No fault proven untestable shows a difference. O10 ran the same at 30d7d50,
after the fix of O9 (673 s at 8 jobs): 760 stopped clocks move from the
power-up count to the detected count (172,848 and 16,954), and the totals are
O8's, 189,802 detected, 90.52% fault coverage and 94.43% test coverage. The
target of 95% is missed by 1,136 faults. Three attempts were made to reach it:

.. list-table:: Attempts at the test coverage target
   :header-rows: 1

   * - attempt
     - test coverage
     - gain
   * - loads solved for the faults left, merged and filled at random (O6's
       745 loads, under the first chain test model)
     - 93.47%
     - from about 76% with the 97 loads and the clock credit
   * - the chain test model stepping registers that read their own or
       shifted state, and groups of up to 64 changed registers (O6's loads)
     - 94.45%
     - 1,970 faults that the netlist run detects, chiefly scan-enable
       buffers and scan enables stuck at 0
   * - groups of up to 1,024 changed registers stepped (O6's loads, on the
       2,465 faults of unknown shift effect)
     - about 94.52%
     - 140 faults, for 7 minutes more at 12 jobs; not kept

The limit is the memory shadow: 8,466 faults (4.2% of the denominator) are
shown only by known memory data or reach only memory inputs, and the SRAMs
are off in test mode (``MEN`` and ``BIST_EN`` held low). Over the other
faults of the denominator the test coverage is 98.6%. Next come 2,452 faults whose effect on
the shift the model cannot decide, most of them on the scan-enable tree where
it reaches the SRAM read data registers, which take unknown data in shift
when their scan enable is stuck at 0. The figure is listed as the pending
row ``fault-model``; the design was not changed for it.

W25, 3.0 signed off again with the sliced timed scan simulation
---------------------------------------------------------------

W25 ran ``make signoff RELEASE=3.0 THREADS=4`` in a fresh clone of ee868b3,
since the Makefile had changed after W24 (the timed scan simulation in
slices). It ran on a machine shared with the runs above and took 2 hours 55
minutes, of which the timed scan simulation of the 97 loads took 58:

.. code-block:: text

   SIGNOFF PASS ocala_fpr-v3_0: 31 passed; not applicable: rebuilt, levels, faults
   capture: 97 loads after the chain test, 614264 register captures unloaded, 62720 took an unknown input
   timing checks: 0 on synchroniser first stages, 0 others
   scan timed slow_1p08V_125C: 0 of 651872 unloaded bits differ from the zero-delay run
   scan timed fast_1p32V_m40C: 0 of 651872 unloaded bits differ from the zero-delay run
   signoff summary: PASS

Every own script passed, with the figures of W17 and W24 (setup +0.8101 ns,
hold +0.11857 ns, 86.814 mW). This closes W24's open item. The commits after
ee868b3 add the stuck-at loads and slice the zero-delay run, which 3.0's
scan checks also read; ``make signoff RELEASE=3.0`` was not run again at the
final commit, so 3.0's scan simulations with the 779 loads were not run.

O9, a netlist sample under the delivered set
--------------------------------------------

After the loads were committed, ``make stuck-faults STUCK_FAULT_SEED=2
STUCK_FAULT_COUNT=1200 STUCK_FAULT_JOBS=10`` drew 1,200 faults with seed 2,
which the loads were never aimed at as a sample, and ran them on E4's netlist
with the chain test and the 779 loads (1625b86, in a clone of its own). The
rows were given in an order shuffled with seed 2, so that any finished part
is a random part of the sample. A run takes about a minute for the chain
test and 0.08 s a load (run O2), so the sample needs about 30 hours of
processor time. It shared the machine with W26 and was stopped for time after 546 of its
1,200 runs. The power-up runs of its 66 X-only faults were then run by hand
with the target's command line, against the fault-free runs from power-up 0
and 1 that the target had made (132 runs):

.. list-table:: O9's first 546 faults
   :header-rows: 1

   * - netlist run
     - faults
   * - detected
     - 450, 82.4% (95% interval 79.0 to 85.4%)
   * - X only, detected from both power-up values, on a stopped clock
     - 49
   * - X only, detected from both power-up values, not on a clock path
     - 5
   * - X only
     - 12
   * - missed
     - 30

With the 49 stopped clocks the sample gives 499 of 546, 91.4% (88.7 to
93.5%), against the model's 497 on the same faults (91.0%) and its
whole-list fault coverage of 90.5%. The model's verdicts, after the fix
below, against the netlist run's: 448 detected by both, 30 missed by both, 49
stopped clocks counted by both at either power-up value, 12 X only in both,
5 that the netlist target credits off clock paths (as in O3), and 2
clock-gate scan enables that the model counts lower. The model credits no
fault that the netlist run does not.

The first comparison failed: the model detected ``clkbuf_leaf_65__1763_`` A
stuck-at-1 at load 3, and the netlist run showed it X only. Holding a clock
net high makes one rising edge when the fault is applied, after rst_n, and
the registers behind it take their scan inputs then, some of them unknown.
The model had kept them at their value after rst_n. It now keeps a register
whose clock pin is held high at its scan input of that moment (30d7d50),
which on silicon is the same edge at power-up and so no less safe. With it,
O1's 1,200 verdicts agree on 1,193 (the 5 power-up credits off clock paths
and the 2 clock-gate scan enables differ) and O9's on 539 of 546.

Open: the other 654 faults of the sample were not run.

W26, 3.1 signed off with the stuck-at pattern set
-------------------------------------------------

W26 ran ``make signoff RELEASE=3.1 SIGNOFF_FLAGS=--release THREADS=4`` in a
fresh clone of f87559f beside the working checkout, so that the lock was
compared, after the last commit that changed a build input or a check. The
layout was rebuilt from synthesis in 25 minutes, and its GDS is W18's file
(9f533d5dda74c173). The sign-off command gave:

.. code-block:: text

   PASS  lvs          25 of 25 items passed, 2650 s
   PASS  drc          3 of 3 items passed, 3150 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=86.815 period_ns=8.333 setup_slack_ns=0.81023 hold_slack_ns=0.11857 ...
   SIGNOFF PASS ocala_fpr-v3_1: 31 passed; not applicable: rebuilt, levels, faults

The own checks ran in make's order until the enable fault simulation, which
with 779 loads took over two hours at 4 jobs on the shared machine. To end
the run within the session, the checks that follow it were run by hand in
the same clone while it ran, each with the command line that the sign-off
target gives it: ``fault-model``, then ``port-timing``, ``host-sim``,
``ir-drop`` and ``scan-sim-timed``, which read sign-off's finished results.
make's own loop was stopped once ``gate-faults`` had written its status,
before it started ``fault-model`` again, and the summary script was then run
by hand over every check, as the target runs it. ``make handoff
HANDOFF_RUN=W26`` ran beside them. The figures are those of a whole run;
only the order differs.

The summary over every check (``scripts/signoff_summary.py``, lines
shortened):

.. code-block:: text

   sign-off
     SIGNOFF PASS ocala_fpr-v3_1: 31 passed; not applicable: rebuilt, levels, faults
   own checks
     scan-sim: pass
       SCAN PASS: 779 loads in 7 slices, unload of 6268 registers joined
     gate-faults: pass
       gate faults: 338 of 364 detected (stuck-at-0 170 of 182, stuck-at-1 168 of 182), 24 X only, 2 missed
     fault-model: open
       test coverage: 189802 of 200988 (8682 proven untestable left out), 94.43 %
     scan-sim-timed: pass
       scan timed part: 98 of 779 loads (share)
       scan timed slow_1p08V_125C: 0 of 658140 unloaded bits differ from the zero-delay run
       scan timed fast_1p32V_m40C: 0 of 658140 unloaded bits differ from the zero-delay run
     ir-drop: pass
       VDD: 5.84 mV (0.49%), VSS: 3.54 mV (0.29%) at 1.25 x 80.3 mW
   signoff summary: OPEN

The other own scripts passed with W18's figures: hold buffers 3,130
(4.49%), utilization 53.24%, largest spare distance 190.5 um, port setup
+2.614 ns and hold +1.478 ns over the 2.0 ns, no host violation, only metal
and via layers changed against 3.0, and 3.1 equivalent to 3.0 with
``test_mode`` low. Coverage was 99.0% of lines and 98.5% of branches, and 28
of 30 and 20 of 20 mutants were caught. The joined zero-delay unload has
unknown bits in 640 registers, all SRAM read data registers. The enable
faults gave J3's result under the 779 loads, in 6,163 s at 4 jobs.
``fault-model`` ran at f87559f, before the fix of O9, and its totals equal
O10's. The hand-off read back 105 of 105 items, BIST passed at the slow and
fast corners with SDF and flagged the planted fault in state_b_lo alone.

The whole set with SDF was not run: at about 3 minutes a load and corner it
would take some 40 hours of processor time a corner. The timed part covers
the chain test and 98 of the 779 loads; the zero-delay run covers every load.
