Release 3.1 test program runs
=============================

These runs make and check the production scan patterns of release 3.1 and
sign the earlier releases off again. No layout input changed, so W18's
verdict on 3.1's GDS stands. The 3.1 runs read W18's build (layouts L14 and
E4, sign-off run ``run_v3_1``) without rebuilding it.

The load set
------------

``make scan-loads`` writes the set that the tester applies after the chain
test: 64 random loads drawn by scripts/scan_loads.py with seed 1, then the
33 loads of tests/cases/scan_loads_targeted.mem. The targeted loads were made
by ``make scan-loads-targeted`` on E4's routed netlist and chain map. The
script models the capture cycle as the scan bench applies it, in three values
with the memories unknown and each clock group seeing the new values of the
groups before it. It finds the enable faults that the random loads leave
undetected in that model and solves for a load that sets the enable opposite
to the stuck value while a register behind the gate has a known next state
different from its load bit. Each solution keeps only the bits that the
detection needs, and solutions whose bits agree share a load:

.. code-block:: text

   loads: 64 random loads, seed 1, chains of 784 784 784 784 783 783 783 783 registers
   model: 340 faults, 281 detected by the random loads, 59 left
   model: 33 targeted loads for 57 faults, 2 untestable, 24 skipped, 0 model checks failed

The 24 skipped faults are those of the 12 SRAM read capture gates, whose
registers capture unknown data in test mode and are left to BIST. The two
untestable faults are stuck-at-1 faults:

.. code-block:: text

   u_core.u_issue.u_shot_gate.u_icg stuck-at-1: untestable, no load detects it (unsatisfiable over 162 load bits)
   u_core.u_mbist.u_run_gate.u_icg stuck-at-1: untestable, no load detects it (unsatisfiable over 741 load bits)

For each, the solver proves that no load gives a low enable together with a
register behind the gate whose next state differs from its load bit. The RTL
shows why. The enable of ``u_shot_gate`` is the OR of every event that
changes a register behind it (issue), and that of ``u_run_gate`` the OR of
every event of the BIST sequencer (mbist), so with the enable low each of
those registers keeps its value by its own logic as well. An enable stuck at
1 then changes no captured value. The gates only save power, and the fault
costs power, not function.

A second run of the script gave the same file and report bit for bit. The
scan bench checks after each load's shift that every register holds its
bit, which confirms the map from file bits to shift cycles.

Earlier releases
----------------

The release selection changed in ab646cf for W19's stop. Reading 2.0's
Makefile (23174a4) showed the same stop ahead: ``make signoff RELEASE=2.0``
runs 2.0's own sign-off, which builds 1.0 in a work tree of 0be18ab, and
``RELEASE=2.0`` from the command line would reach that make, which knows only
1.0 and 1.1. 8c16f2a builds 1.0 in 2.0's work tree with ``RELEASE=1.0`` first,
so that 2.0's sign-off finds it. The stop was found by reading, and no run
was spent on it.

W21 to W23 then ran ``make signoff RELEASE=2.0``, ``1.1`` and ``1.0`` at 4
threads each, side by side, in fresh clones of 8c16f2a:

.. list-table:: Earlier releases signed off again
   :header-rows: 1

   * - run
     - release
     - verdict
     - setup, hold (ns)
     - power (mW)
     - time
   * - W21
     - 2.0
     - ``SIGNOFF PASS ocala_fpr-v2_0: 30 passed``, own scripts pass
     - +1.195, +0.118
     - 102.10
     - 110 min
   * - W22
     - 1.1
     - ``SIGNOFF PASS ocala_fpr-v1_1: 30 passed``, own scripts pass
     - +0.627, +0.041
     - 102.51
     - 87 min
   * - W23
     - 1.0
     - ``SIGNOFF PASS ocala_fpr: 29 passed``, own scripts pass
     - +0.952, +0.043
     - 102.47
     - 71 min

Each ends with ``signoff summary: PASS``. The lock was not compared
(``there is no ../shared/lock, so nothing was compared``), since sign-off
runs inside the release's work tree in the build folder, and looks for the
locked set beside that tree's parent folder. These runs therefore show that
the releases still build and pass their own configurations from the current
Makefile, not a release verdict. 2.0's figures equal W17's for 2.0.

W24 ran ``make signoff RELEASE=3.0 THREADS=4`` in a fresh clone of fa6613c,
since the Makefile and the scan checks had changed since W20. An earlier
start at e562048 was stopped before sign-off, once the force tasks in the
chain include were found to slow every scan simulation. W24 gave:

.. code-block:: text

   SIGNOFF PASS ocala_fpr-v3_0: 31 passed; not applicable: rebuilt, levels, faults
   capture: 97 loads after the chain test, 614264 register captures unloaded, 62720 took an unknown input
   capture: 0 registers behind a shut clock gate, 0 behind an unknown one
   SCAN PASS
   scan-sim-timed: FAIL
   ir drop: passed
   signoff summary: FAIL

Its figures equal W17's (setup +0.8101 ns, hold +0.11857 ns, 86.814 mW), and
every own script passed but the timed scan simulation. That was stopped by
hand after sign-off, in its first minutes, because it runs the 97 loads at
the two corners one after the other, about 100 minutes each, which did not
fit before the end of the session. It stays open for 3.0. The target now
runs the corners side by side. On 3.0 all 640 SRAM read data registers
capture unknown data in every capture (62,720 bits), since every gate is open
in capture there.

J3, enable faults under the load set
------------------------------------

``make gate-faults`` on E4's netlist with the 97 loads. The fault runs load
each pattern behind the scan multiplexers in one shift cycle, through the
register models of tests/scan/load_flops.v, and read the capture at the
registers. The scan simulation shifts the same loads (K6).

.. code-block:: text

   fault-free: 97 patterns of 784 cycles, 365553 registers behind a shut clock gate, 0 behind an unknown one
   fault runs: 364 in 1487 s, 6 at a time
   gate faults: 338 of 364 detected (stuck-at-0 170 of 182, stuck-at-1 168 of 182), 24 X only, 2 missed
   GATE FAULTS PASS: 8 listed stuck-at-0 faults detected (*u_slice_*.u_update_gate*)

Every enable fault outside the 12 SRAM read capture gates is detected, except
the two stuck-at-1 faults that the load script proves untestable (above). The
simulation agrees: over the 97 loads, no register behind either gate has a
next state different from its value while the gate is shut. The 24 X-only
faults are those of the SRAM read capture gates, left to BIST.

.. list-table:: Enable faults outside the SRAM read capture gates
   :header-rows: 1

   * - run
     - loads
     - detected
     - missed
   * - J1 (release 3.1)
     - 16 random
     - 243 of 340
     - 97
   * - J3
     - 64 random and 33 targeted
     - 338 of 340
     - 2, both proven untestable

The first form of the fault runs (J3a) loaded the kit's register models by
forcing their internal multiplexer output. Its results equal J3's line for
line, and its fault-free unload equals J3's bit for bit, which checks the
load models against the kit's. It took 4,358 s against J3's 1,487 s. The force
statements slow every simulated cycle, even before they act: a chain test
and one load took 5.2 s of processor time without them and 323 s with them
in the bench, and the scan simulation, which included the same file then,
was slowed as well. The load tasks therefore sit in a file of their own
(loads.svh), which only the fault benches include.

The model of the load script predicted the same 338 detections: 281 by the
random loads and 57 by the targeted ones.

J4, the same loads on 3.0
-------------------------

``make gate-faults RELEASE=3.0`` runs the same 97 loads on L14's netlist,
whose chain map (registers, positions and the clock gates above them) equals
E4's line for line. Every gate of 3.0 is open in capture, so no enable fault
can change a capture:

.. code-block:: text

   fault-free: 97 patterns of 784 cycles, 0 registers behind a shut clock gate, 0 behind an unknown one
   fault runs: 364 in 1809 s, 6 at a time
   gate faults: 0 of 364 detected (stuck-at-0 0 of 182, stuck-at-1 0 of 182), 0 X only, 364 missed
   GATE FAULTS FAIL: 8 of 8 listed stuck-at-0 faults missed (*u_slice_*.u_update_gate*)

The check fails on 3.0 as it must, and passes on 3.1 (J3).

K6, the load set through the chains
-----------------------------------

``make scan-sim-timed`` on E4 with W18's parasitics. The zero-delay run
shifts the chain test and then every load of the set through the chains,
checks after each shift that every register holds its load bit, and checks
each unload against the register inputs sampled at the capture:

.. code-block:: text

   chain 0: 784 registers, 849 bits shifted through
   capture: 97 loads after the chain test, 614264 register captures unloaded, 30144 took an unknown input
   capture: 369612 registers behind a shut clock gate, 0 behind an unknown one
   SCAN PASS

With SDF, ``make scan-sim-timed`` splits the loads into 7 slices per corner,
each run after the chain test, and compares every capture with the
zero-delay run's (45 minutes for both corners side by side):

.. code-block:: text

   slice 6, loads 84 to 96:
   SCAN PASS
   timing checks: 0 on synchroniser first stages, 0 others
   scan timed fast_1p32V_m40C: 0 of 651872 unloaded bits differ from the zero-delay run
   scan timed slow_1p08V_125C: 0 of 651872 unloaded bits differ from the zero-delay run

Every slice passed at both corners. The 651,872 bits are 6,268 registers in
the chain test's capture of each of the 7 slices and in the 97 loads. A first
form that ran the loads one after the other at each corner reached capture 42
of the slow corner after 91 minutes and was stopped.

The 30,144 unknown captures all belong to the 640 SRAM read data registers of
the mask in the integration notes, as the zero-delay unload file shows (every
register with an unknown bit in any of the 98 captures is one of them).

O1, sampled stuck-at faults
---------------------------

``make stuck-faults`` draws 1,200 of the 209,670 stuck-at faults on the
input and output pins of the 28,837 logic cells, with seed 1. The 1,680 spare
cells, 2,216 tie cells, 67 pads and 12 memories are counted apart and not
drawn, and the netlist holds no fill, decap or antenna cell. Each fault runs
the chain test and the 97 loads, loaded directly, and ends at its first
known difference:

.. code-block:: text

   fault runs: 1200 in 7696 s, 9 at a time
   stuck faults: 812 of 1200 detected, 67.7 % (95 % interval 65.0 to 70.3 %), 104 X only, 284 missed, 0 broken runs

The figure is an estimate from the sample, with its Wilson interval, and
counts X-only faults as not detected. ``make stuck-fault-causes`` then
classified every fault left, with the capture model of scripts/scan_loads.py
(23 minutes at 8 jobs):

.. list-table:: Faults left by the pattern set
   :header-rows: 1

   * - cause
     - missed
     - X only
   * - random-resistant: the model finds a load that detects it
     - 201
     - 0
   * - redundant logic: no load detects it, even with the memories known,
       the test inputs free and the outputs observed
     - 43
     - 0
   * - memory shadow: it reaches only memory inputs, or only with the
       memories' outputs known
     - 24
     - 10
   * - test-mode logic: detectable only with test_mode, scan_en or rst_n
       free, or on the functional clock side of a clock multiplexer
     - 15
     - 8
   * - pad logic: seen only with the other inputs free or at an output
     - 1
     - 0
   * - clock path from the scan clocks: the clock stops, and the registers
       behind it keep an unknown power-up value
     - 0
     - 86

Most random-resistant faults could be reached by more targeted loads, as for
the enable faults. Most of the X-only faults are stuck clocks, which the
chain test would show on silicon for either power-up value but which the
simulation, starting unknown, cannot count. Neither was pursued here. The
classification is the model's, not a simulation of each fault's test.

O2, stopped clocks at both power-up values
------------------------------------------

A stuck-at fault that stops a scan clock or a gated clock leaves the
registers behind it at their power-up value. The rst_n pulse at the start of
the bench clears only the registers whose reset pin follows it, and the
other 5,373 chain registers start unknown in the simulation. O1 could
therefore not count these faults, although the chain test unloads a stopped
segment as a constant, which differs from the expected unload for either
power-up value.

The register models of the fault benches now take a power-up value, which
the stuck-at bench sets on every chain register at time zero
(``+power_up=0`` or ``+power_up=1``) and which holds until the register's
first clock edge or reset. ``make stuck-faults`` runs every fault left X only
again through the chain test alone, from 0 and from 1, each against a
fault-free run from the same value. A fault is counted as detected only if
both runs show a known difference. The two fault-free runs must differ in the
first unloaded bits, and every bit that is known without a power-up value
must be the same in both.

The run took O1's 104 X-only faults (``STUCK_FAULT_ONLY`` with their numbers,
seed 1, 1,200 drawn) on E4's netlist at commit 2273157, with 7 jobs. It took
63 minutes on a machine shared with other runs:

.. code-block:: text

   power-up check: 5373 of the first 6256 unloaded bits differ between power-up 0 and 1, 5373 unknown without a power-up value, 0 known bits changed, 0 malformed lines
   fault runs: 104 in 1258 s, 7 at a time
   power-up runs: 208 in 2343 s, 7 at a time
   stuck faults: 0 of 104 detected, 0.0 % (95 % interval 0.0 to 3.6 %), 104 X only, 0 missed, 0 broken runs
   stopped clocks: 91 of the 104 X-only faults detected by the chain test from power-up 0 and 1, 13 left X only, 0 without both runs
   with the credited faults: 91 of 104 detected, 87.5 % (95 % interval 79.8 to 92.5 %)

Without a power-up value the models give O1's results. The fault-free chain
and capture files equal O1's bit for bit, the 104 faults are X only again,
line for line as in O1, and the enable fault bench's fault-free files equal
those made with the models before the change. All 86 faults on clock paths were credited,
and so were 5 of the 8 test-mode faults, each a stuck-at-0 on a register's
SCE pin. Such a register shifts its D input into the chain, which is known
once every register starts known.

.. list-table:: The sample with the credited faults
   :header-rows: 1

   * - figure
     - O1
     - O1 with O2's credit
   * - detected
     - 812
     - 903
   * - fraction (95% interval)
     - 67.7% (65.0 to 70.3%)
     - 75.3% (72.7 to 77.6%)
   * - X only
     - 104
     - 13
   * - missed
     - 284
     - 284

.. list-table:: Faults left X only
   :header-rows: 1

   * - fault
     - site
     - stuck-at
     - from 0
     - from 1
     - cause (O1)
   * - 234
     - ``u_core.ring_a0.rdata[28]`` D
     - 0
     - missed
     - missed
     - memory shadow
   * - 236
     - ``u_core.ring_a0.rdata[60]`` SCE
     - 0
     - X only
     - X only
     - test-mode logic
   * - 246
     - ``u_core.ring_a1.rdata[26]`` D
     - 0
     - missed
     - missed
     - memory shadow
   * - 248
     - ``u_core.ring_a1.rdata[34]`` SCE
     - 1
     - missed
     - missed
     - memory shadow
   * - 261
     - ``u_core.ring_a2.rdata[44]`` D
     - 1
     - missed
     - missed
     - memory shadow
   * - 272
     - ``u_core.ring_b0.rdata[28]`` D
     - 0
     - missed
     - missed
     - memory shadow
   * - 273
     - ``u_core.ring_b0.rdata[29]`` D
     - 1
     - missed
     - missed
     - memory shadow
   * - 291
     - ``u_core.ring_b2.rdata[63]`` D
     - 0
     - missed
     - missed
     - memory shadow
   * - 295
     - ``u_core.ring_b3.rdata[1]`` D
     - 0
     - missed
     - missed
     - memory shadow
   * - 301
     - ``u_core.ring_b3.rdata[55]`` D
     - 0
     - missed
     - missed
     - memory shadow
   * - 319
     - ``u_core.state_b_hi.rdata[1]`` SCE
     - 0
     - X only
     - X only
     - test-mode logic
   * - 326
     - ``u_core.state_b_lo.rdata[5]`` D
     - 1
     - missed
     - missed
     - memory shadow
   * - 830
     - ``u_core.u_slice_a1.update_time_q[16]`` SCE
     - 0
     - missed
     - detected
     - test-mode logic

The registers are named without their ``$_DFF_P_`` suffix. The SRAM read
data registers' faults stay X only in their loads, because the memories'
outputs are unknown in the fault benches. Fault 830 is the one case where the
rule decides: from 0 its chain test unloads exactly the fault-free bits, and
from 1 it differs, so it is not counted. The cause of the run from 0 was not
traced.

The check was seen to fail on a bench that does not set the power-up value
(runs/checks.rst). The results are in build/checks/eco/final/stuck_faults
with the make log, the measured times in stuck_fault_cost beside it, and
the failing cases in stuck_faults_no_power_up and stuck_faults_missing_run.

Cost of a larger run
~~~~~~~~~~~~~~~~~~~~

The figures below were taken at the same commit on the shared machine, with
a load average of 9 to 30 on 15 cores, so they are high and vary by up to a
third between runs of the same fault. The 300 and 600 load sets repeat the
97 loads, and their rows are X-only faults, which run every load. Each row
figure is the mean of 7 rows of group 0 run 7 at a time, from the start of a
row to its last output.

.. list-table:: Measured times
   :header-rows: 1

   * - run
     - time
   * - build of one group's bench, to a row that stops at its force
     - 2.3 and 4.5 s
   * - fault detected in the chain test, alone
     - 45, 60 and 84 s
   * - fault through all 97 loads, alone
     - 60, 62 and 65 s
   * - fault detected in the chain test, 7 at a time
     - 68.0 s
   * - fault through all 97 loads, 7 at a time
     - 65.4 s
   * - fault through all 300 loads, 7 at a time
     - 86.7 s
   * - fault through all 600 loads, 7 at a time
     - 106.4 s
   * - fault-free run with 97, 300 and 600 loads
     - 58, 76 and 103 s

A row costs about 59.5 s before its first load and 0.080 s for each load
(the line through the three 7-at-a-time figures). The chain test's 1,568
cycles, with every register shifting, are nearly all of it. The 97 loads add
only 388 cycles.

For an estimate of 1,200 faults at 7 jobs, O1's mix is kept: 297 rows end in
the chain test, 515 at a load (load 14.3 on average), and 388 run every load.
The 104 X-only faults add 208 rows of the chain test alone. The fault-free
runs add 2 to 4 minutes.

.. list-table:: Estimated wall time, 1,200 faults at 7 jobs
   :header-rows: 1

   * - loads
     - row time, every load
     - wall time
   * - 97
     - 67 s
     - 3.5 h
   * - 300
     - 84 s
     - 3.8 h
   * - 600
     - 108 s
     - 4.1 h

The estimate takes the 388 rows to run every load, although a larger set
would detect some of them on the way, so it is high for the larger sets.
The group builds (60 of 2 to 5 s) are under 1% of it, so larger fault groups
would save almost nothing, and every force added to a build slows each cycle
of every run made on it. The time goes into the chain test, and two changes
would shorten it:

- Compare the chain test's unload cycle by cycle and end the run at the
  first known difference. A broken chain or a stopped segment shows within
  one chain length, half of the test, so about 480 of the rows (297 plain and
  182 power-up rows) would save about 28 s each, some 30 minutes at 7 jobs.
- Leave the chain test out of the runs of faults outside the fan-in of the
  chain registers' CLK, SCE, SCD and RESET_B pins and of the scan-out
  multiplexers. Their chain test unloads the fault-free bits, and the direct
  loads overwrite every chain register. A row would then cost a few seconds
  plus its loads, which would remove about half of the estimate. This needs
  a cone trace of the netlist that has been checked against simulated runs,
  and was not tried.

The power-up run from 1 is also needed only where the run from 0 detects the
fault, which would have saved 13 of the 208 rows here.

Unchecked and noted:

- The 240 spare registers are outside the chains and get no power-up value.
  No chain passes through them.
- A fault is forced at 40 ns, after the reset. A stuck-at-1 on a clock net
  ahead of a register's own pin therefore gives the registers behind it one
  rising edge there, and each captures its scan input once before the clock
  stops. The segment still unloads a constant from both power-up values. A
  forced CLK pin of the register itself keeps the power-up value, since an
  edge on the model's delayed_CLK alone is not counted.
- ``make stuck-fault-causes`` still classifies the plain X-only list.
