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
