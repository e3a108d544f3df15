IR drop load, I2
================

The core of ocala_fpr is fed from six VDD and six VSS pads. Its static drop
must stay within 2% of 1.2 V (24 mV) on each rail at 1.25 times the higher of
two loads, the functional peak of the testbench's workload test and the scan
shift. At release 2.0 the project's IR run took 81.28 mW for the core at the
functional peak, where sign-off's power check of the same layout gives
90.56 mW for the core supply (102.10 mW less 11.55 mW of pads). The Q1
breakdown also finds the ring banks' clock energy low by about 5.0 mW. I2
traces the 9.3 mW, changes ``make ir-drop`` so that its functional load is
sign-off's core power with the ring bank correction, and gives 2.0's figures
on that basis.

I2 read the data of W14 (layout in ``build/final``, sign-off run in
``build/signoff/run_final``) and ran from a clone of commit 23174a4, whose
sources equal W14's, into a folder of its own. All runs used four threads.

Where the 9.3 mW go
-------------------

The power step of the IR run (reading the layout, constraints, parasitics and
activity, then report_power) was repeated alone on W14's DEF, where it gave
the IR run's 81.28 mW again. One input at a time was then changed towards
sign-off's, in the order of the table. The figures are the timer's core power
(total less the pad group) at the typical corner.

.. list-table:: From the IR run to sign-off, core power of 2.0
   :header-rows: 1

   * - step
     - core power
     - change
   * - IR run of 2.0: shots 4 to 6 of the simulator's workload dump, the
       flow's extraction, ideal clocks, the kit's memory views
     - 81.28 mW
     -
   * - extraction read by the timer
     - 86.62 mW
     - +5.34 mW
   * - sign-off's window, 10.675 us to 348.703 us, same simulator
     - 91.01 mW
     - +4.39 mW
   * - sign-off's activity file for that window
     - 90.79 mW
     - -0.22 mW
   * - propagated clocks
     - 90.47 mW
     - -0.33 mW
   * - sign-off's views of the two memories
     - 90.57 mW
     - +0.10 mW
   * - sign-off's own power constraints (loads and drivers, no clocks)
     - 90.56 mW
     - -0.01 mW

Parasitics (+5.34 mW). ``extract_parasitics`` leaves its result in the
database, and the timer does not read it from there. The IR run therefore
computed the power with the pin loads alone: clock 7.03 mW against 9.45 mW,
combinational 2.71 mW against 5.03 mW, registers 21.83 mW against 22.44 mW.
Written out and read back, the flow's extraction gives 86.62 mW, the same as
sign-off's typical-corner SPEF, which comes from the same rules file. The
router's own SPEF (build/final/ocala_fpr.spef) holds 458 pF of net
capacitance against sign-off's 373 pF and gives 86.83 mW.

Window (+4.39 mW). The dump of shots 4 to 6 (31.17 us to 61.90 us) comes
early in the test, when the ring banks write less than on average: the write
duty of ring_a0 is 0.136 there and 0.156 over sign-off's window, and ring_a2
and ring_b2 take 3.67 and 3.66 mW where the others take 4.2 to 4.4 mW. Over sign-off's
window every bank takes about 4.6 mW. The memories add 3.50 mW of the
4.39 mW, the combinational logic 0.84 mW.

Activity source (-0.22 mW). The simulator's dump of the same window gives
0.22 mW more than sign-off's activity file, which sign-off counts in its own
simulation of the routed netlist.

Corner and Liberty (+0.10 mW). Both runs are at the typical corner
(1.2 V, 25 C) with the same standard cell and pad views. Sign-off's copies of
the two memory views time the read data from the clock as a combinational arc
where the kit's views have a rising_edge arc (A_DOUT of the ring bank, A_DOUT
and B_DOUT of the state memory), and give the ring bank's A_DOUT maximum
capacitance in farads. The read data slews that follow move the registers by
0.07 mW and the memories by 0.03 mW.

Clocks and constraints (-0.34 mW). The IR run left the clocks ideal, so every
clock pin saw a zero slew. With propagated clocks the tree and the registers
take 0.33 mW less. Sign-off's power check reads no clocks at all, and the
remaining 0.01 mW lie in the sen_clk trees, as Q1 found.

Ring bank correction
--------------------

The timer weighs each ``when`` state of the ring banks' A_CLK energy by the
product of the duties of A_MEN, A_WEN and A_REN. In the ring banks A_REN is
the inverse of A_WEN and a write is always enabled, so the states occur with
weights d(A_WEN) for a write, d(A_MEN) - d(A_WEN) for a read and
1 - d(A_MEN) for an idle cycle. With sign-off's activity the eight banks'
clocks take 35.049 mW by the timer's weighting and 40.062 mW by that
relation, 5.013 mW more. Q1 gave 35.05 and 40.07 mW. The state memories tie
their read and write enables, so the timer's weighting is exact for them.

The change
----------

``make ir-drop`` reads the workload with sign-off's activity file, its
typical-corner SPEF and its views of the two memories from ``SIGNOFF_OUT``,
and the scan load with the same SPEF and views. The own checks of
``make signoff`` therefore run ir-drop after sign-off, with port-timing and
host-sim. ``IR_BASIS=simulation`` keeps the simulator's dump of shots 4 to 6
for a layout without a sign-off run, and then writes the flow's extraction to
a SPEF and reads it back.

scripts/ir_drop.tcl now

- fails on a missing activity file, SPEF or Liberty view,
- propagates the clocks of a routed layout,
- leaves the pads out by annotating their pins as idle,
- takes each memory clock's ``when`` energies from the Liberty view, applies
  the relation above wherever two or more enables of a port have duties
  between 0 and 1, and fails where the duties fit neither independent
  enables nor A_REN as the inverse of A_WEN,
- raises the annotated rate of each corrected clock pin so that the timer's
  power of the bank is the corrected one, reads the power again and fails
  unless it rose by the computed correction within 0.01 mW,
- writes the load with its parts and a line for every corrected clock pin.

The rate is raised because ``set_pdnsim_inst_power`` does not replace the
timer's power of an instance in the grid solve: its figure is added. At the
old load the worst VDD drop was 4.80 mV with the memories' figures set to
zero or not set at all, 7.30 mV with them set to the timer's own figures, and
9.80 mV at twice those figures. The zero that the IR run set on the pads
therefore left the pads' timer power (12.86 mW at the old load) in the grid.
That share was not measured on its own.

scripts/ir_report.py takes sign-off's report.json, gives the workload its
window from there and fails when the timer's part lies more than 0.1% below
sign-off's core power. The reports gain lines for the activity file, the
parasitics, the parts of the load, sign-off's figure and a table of the
corrected clocks. scripts/ir_summary.py parses them, checks that the parts and
the table add up, and prints the load with its parts::

    load functional peak: 95.6 mW (90.56 mW from the timer, 5.01 mW of memory clock energy), drop VDD 5.48 mV, VSS 3.38 mV
    load functional peak: sign-off's activity of the workload run of the testbench (+test=workload), parasitics .../run_final/parasitics/typ_1p20V_25C.spef
    load scan shift at 25 MHz: 23.8 mW (23.93 mW from the timer, -0.12 mW of memory clock energy), drop VDD 1.43 mV, VSS 1.07 mV
    pass  VDD: 6.84 mV (0.57%) at 1.25 x 95.6 mW of functional peak (119.5 mW), limit 24.0 mV; worst at (1035.360, 650.160) on Metal1, FILLER_76_1403 VDD
    pass  VSS: 4.23 mV (0.35%) at 1.25 x 95.6 mW of functional peak (119.5 mW), limit 24.0 mV; worst at (1461.565, 1742.367) on Metal1, load_slew13012 VSS
    ir drop: passed

In scan shift A_MEN is held low while A_WEN follows the shifted data, so the
relation takes the banks' clocks 0.12 mW below the timer's weighting.

Results
-------

I2 ran as::

    make ir-drop BUILD=$H/build THREADS=4 LAYOUT_DIR=$W14/build/final \
      CHECK_DIR=$H/new SIGNOFF_OUT=$W14/build/signoff/run_final \
      NETLIST_SIM=...

where ``$W14`` is W14's copy and ``$H`` the folder of I2, and took
6 min 51 s. ``NETLIST_SIM`` was the simulator's command of tools/sim.mk
with four simulation and four build threads, to hold the scan simulation to
four threads.

.. list-table:: 2.0 before and after
   :header-rows: 1

   * - figure
     - before (W14)
     - after (I2)
   * - functional load
     - 81.28 mW
     - 95.58 mW: 90.56 mW from the timer, 5.01 mW ring bank correction
   * - scan shift load
     - 20.72 mW
     - 23.81 mW
   * - checked power, 1.25 x the functional load
     - 101.60 mW
     - 119.47 mW
   * - VDD worst drop, before the margin
     - 4.80 mV
     - 5.48 mV
   * - VDD at 1.25 x
     - 6.01 mV (0.50%)
     - 6.84 mV (0.57%)
   * - VSS worst drop, before the margin
     - 2.93 mV
     - 3.38 mV
   * - VSS at 1.25 x
     - 3.66 mV (0.30%)
     - 4.23 mV (0.35%)

The worst VDD drop moves from ring_b3's side (1888.56, 619.92) to ring_b2's
(1035.36, 650.16), since ring_b2 now draws as much as the other banks. Both
rails keep more than 17 mV of the 24 mV limit. Sign-off's own IR check of
W14 reads 5.41 mV on VDD at 90.6 mW, fed at the ring links.

With ``IR_BASIS=simulation`` the same layout gives a functional load of
89.32 mW (86.28 mW from the timer, 3.04 mW ring bank correction), 6.3 mW
below the sign-off basis because of the window of shots 4 to 6, and 6.38 mV
(0.53%) on VDD and 4.04 mV (0.34%) on VSS at 1.25 times that load. It took
9 min 7 s.

Failing inputs
--------------

Each new check was seen to fail once, with exit status 2 from make or 1 from
the scripts:

- ``SIGNOFF_OUT`` naming a folder without a sign-off run:
  ``ir drop: no .../parasitics/typ_1p20V_25C.spef``.
- ``IR_SPEF`` naming a missing file, with ir-inputs skipped (``make -o``):
  ``[ERROR FLW-0962] missing input .../missing.spef``.
- A copy of the activity file with A_REN of ring_a0 at a duty of 0.5:
  ``[ERROR FLW-0972] u_core.ring_a0.u_macro/A_CLK: A_MEN 0.5775, A_WEN 0.1638, A_REN 0.5000 fit neither independent enables nor A_REN as the inverse of A_WEN``.
- A copy of the ring bank view with one A_CLK state written as
  ``(A_MEN | A_WEN) & A_REN``: ``[ERROR FLW-0967] ... state '(A_MEN | A_WEN) & A_REN' is not a product of enables``.
- The report step without sign-off's report: ``FAIL  ir report: the workload
  load has sign-off's activity, and no sign-off report was given``.
- A copy of the results with the timer's part at 90.000 mW:
  ``FAIL  ir report: the workload's timer power 90.000 mW is below sign-off's
  core power 90.555 mW at the same activity``.
- A copy of the reports with the relation total raised by 1 mW:
  ``FAIL  ir summary: .../ir_workload.rpt: memory clock total is not the sum
  of its banks``, and one without the parts line of the scan report:
  ``FAIL  ir summary: .../ir_scan.rpt: no parts line``.

Not checked
-----------

- The idle-pad check (FLW-0973), the check that the timer's power rose by the
  computed correction (FLW-0974) and the Liberty unit check were not seen to
  fail. FLW-0974 held within 0.002 mW on both bases.
- A window busier than sign-off's average. Sign-off's window includes the
  register reads at the checkpoints and the drain after the last shot. A
  window of late full-rate shots may draw more and was not simulated.
- The ``when`` states of the banks' data and address pins, which the timer
  also weighs as if the enables were independent, and the correction against
  a simulation of the banks.
- The effect of the pads' power on the old run's drop.
- ``make signoff`` with ir-drop among the late checks, and the hand-off's
  copy of the IR reports.
- README.md, the integration notes and Q1 still quote 81.3 mW and the old
  drops.

Release 3.0, I3
---------------

``make ir-drop`` ran on L13 with the sign-off run W15 (commit 66a3406), whose
GDS the release run rebuilt bit for bit.

.. code-block:: text

   load functional peak: 80.3 mW (75.28 mW from the timer, 5.01 mW of memory clock energy), drop VDD 4.73 mV, VSS 2.84 mV
   load scan shift at 25 MHz: 24.2 mW (24.36 mW from the timer, -0.12 mW of memory clock energy), drop VDD 1.46 mV, VSS 1.14 mV
   pass  VDD: 5.91 mV (0.49%) at 1.25 x 80.3 mW of functional peak (100.4 mW), limit 24.0 mV
   pass  VSS: 3.55 mV (0.30%) at 1.25 x 80.3 mW of functional peak (100.4 mW), limit 24.0 mV

The timer's 75.28 mW equals sign-off's core power of W15 (86.82 mW less
11.55 mW of pads). The functional peak stays the higher load. In the shift
load the ring bank correction reads -0.12 mW: the memories are idle in test
mode, and the formula subtracts the weighted clock energy that the timer
charges for idle clocks. It was left as computed, since it lowers a load that
does not set the drop.

A first run of I3 was spoilt by a second run started into the same folder,
which overwrote the shift simulation's log, and the report stopped on it
(``no simulated window``). The second run was stopped and the first one
repeated alone.
