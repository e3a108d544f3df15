Release 3.1 runs
================

Release 3.1 is the metal-only change on release 3.0's final layout L14 that
puts every clock gate's test enable on ``scan_en`` (the specification,
Release 3.1). The runs below used the scratch build of L14, whose final DEF
and GDS equal those of the release run W17, except W18 to W20.

Plan review
-----------

The plan's review gave H1 to H3 (doc/design_review.rst). H1 and H2 changed
the ECO stage and the scan benches before any run below was taken, except E3.

E3 and E4, the ECO stage
------------------------

E3, an earlier form of the stage that was not committed, moved each OR2's
``test_mode`` pin onto the ``scan_en`` branch at its other input. The stage
routed 8 nets with no violation, but the branches ``net10843`` and
``net8727`` then had 9 loads, over the fanout limit of 8 (finding H1).
Sign-off's electrical check in a first whole run on E3 (Z1) passed its 37
items and did not report the two nets. Z1 was stopped once H1 was known.
The check's help gives IHP's fanout limit as 8, and each of E3's two nets
drove its OR2 on both inputs, so its 9 load pins sat on 8 cells (L14's final
DEF lists the 8 cells of each branch, the OR2 among them). The check passed
the nets at 8, which reads as a count of driven cells. That is inferred from
the help and the netlist, since the help does not say whether pins or cells
are counted, and a net of 9 cells was not tried.

E4 (a78f11b) takes the nearest branch of the same polarity with a free load
where the cell's own branch has 8:

.. code-block:: text

   eco: revision bit 0 on u_core.u_regs.u_metal_rev.g_bit\[0\].u_high
   eco: _2248_ (sg13g2_or2_1) pin B from net6163 to net9712, 125 gates
   eco: u_core.u_gaphist._0937_ (sg13g2_or2_1) pin A from net6172 to net9111, 17 gates
   eco: u_core.u_rx_fifo._0284_ (sg13g2_or2_2) pin A from net6167 to net9064, 8 gates
   eco: u_core.u_tx._1251_ (sg13g2_or2_1) pin A from net6172 to net8845, 32 gates
   eco: test enable of 182 clock gates on scan_en through 4 cells
   eco: 8 nets routed again: u_core.u_regs._044_ net6163 net6167 net6172 net8845 net9064 net9111 net9712
   [INFO DRT-0199]   Number of violations = 0.
   eco: worst setup slack 1.241 ns, worst hold slack 0.120 ns

The netlist change, as the final netlists of L14 and E4 give it:

.. code-block:: text

   sg13g2_or2_1 _2248_ (.A(net9712), .B(net6163), ...      3.0
   sg13g2_or2_1 _2248_ (.A(net9712), .B(net9712), ...      3.1
   u_core.u_gaphist._0937_  .A(net6172)  ->  .A(net9111)
   u_core.u_rx_fifo._0284_  .A(net6167)  ->  .A(net9064)
   u_core.u_tx._1251_       .A(net6172)  ->  .A(net8845)
   u_core.u_regs.u_metal_rev.g_bit[0]: u_low/L_LO  ->  u_high/L_HI

The flow's timing of E4 equals L14's (setup +1.241 ns slow, hold +0.120 ns
fast, flow extraction). Every GDS layer was compared with L14's by ``make
metal-eco-layers``: only Metal2 to Metal5, Via1 to Via4 and the fill of
Metal2 to Metal5 differ (Metal5 fill most, 2,920 shapes), and the run ends
``base layers: PASS (only metal and via layers differ)``. The GDS fill took
630 s.

K3, capture simulation with the gates
-------------------------------------

``make scan-sim`` on E4, with the capture samples that follow the gates and
``scan_en`` changed only in cycles without pulses:

.. code-block:: text

   chain 0: 784 registers, 849 bits shifted through
   capture: 6268 registers unloaded, 64 took an unknown input
   capture: 4059 registers behind a shut clock gate, 0 behind an unknown one
   SCAN PASS

On L14 the same bench gives 640 unknown captures and no shut gate, since
every gate is open in capture there. On a copy of L14's netlist rewired by
hand as E4 is, the old samples (the data input of every register) failed on
1,943 of 6,268 captured bits, which shows that the gated captures are
checked.

J1 and J2, enable fault simulation
----------------------------------

``make gate-faults``: 16 random chain loads (seed 1), a stuck-at-0 and a
stuck-at-1 on the enable pin of each of the 182 gates, one at a time, with
the fault-free machine run with the kit's memory models and with the idle
stand-in, whose unloads were equal.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - detected
     - stuck-at-0
     - stuck-at-1
     - X only
     - missed
     - verdict
   * - J1
     - E4 (3.1)
     - 243 of 364
     - 76 of 182
     - 167 of 182
     - 24
     - 97
     - PASS, the 8 update gates' stuck-at-0 detected
   * - J2
     - L14 (3.0)
     - 0 of 364
     - 0 of 182
     - 0 of 182
     - 0
     - 364
     - FAIL, the 8 update gates' stuck-at-0 missed

J1's 364 fault rows took 1,371 s and J2's 808 s, 6 at a time beside other
runs. J2 fails as it must: with the test pin held high in capture no enable
fault changes the gate's latch. The
faults that J1 misses, with the cause that the fault-free run shows:

.. list-table::
   :header-rows: 1

   * - gates
     - fault
     - count
     - cause
   * - SRAM read capture (12)
     - both
     - 24, X only
     - the registers behind them take the memory output, unknown in test
       mode (finding H3); covered by BIST
   * - row buffer columns
     - stuck-at-0
     - 53 of 64
     - enable 0 in all 16 loads: it decodes a row buffer bank and column
       from many register bits
   * - transmitter FIFO entries
     - stuck-at-0
     - 24 of 32
     - enable 0 in all loads: a write to that entry, decoded from the write
       pointer
   * - gap histogram bins and snapshot
     - stuck-at-0
     - 11 of 17
     - enable 0 in all loads: a gap in that bin, or the shot end
   * - receive FIFO entries
     - stuck-at-0
     - 5 of 8
     - enable 0 in all loads: a write to that entry
   * - censor frame settings
     - stuck-at-0
     - 1
     - enable 0 in all loads: pixel 0 in the rate stage
   * - result pipeline, mbist run
     - stuck-at-1
     - 2
     - enable 1 in all 16 loads (any of several valid bits, or the sequencer
       not idle)
   * - issue shot registers
     - stuck-at-1
     - 1
     - shut in 4 loads, but no register behind it would have changed

No enable comes from a memory output or a register outside the chains. The
stuck-at-0 misses need loads that decode one entry or column each, which
random loads reach rarely, and a pattern generator would target them.

M5, mutant on the test enable's connection
------------------------------------------

``make gate-test-mutant`` ties the test pin of the 8 update gates high in a
copy of E4's netlist, as release 3.0 holds it in capture, and runs the fault
simulation on their 16 faults. Every fault is missed, so the check fails and
the mutant is caught:

.. code-block:: text

   mutant: test enable of 8 clock gates tied high
   fault runs: 16 in 63 s, 4 at a time
   gate faults: 0 of 16 detected (stuck-at-0 0 of 8, stuck-at-1 0 of 8), 0 X only, 16 missed
   GATE FAULTS FAIL: 8 of 8 listed stuck-at-0 faults missed (*u_slice_*.u_update_gate*)
   GATE MUTANT CAUGHT

K4 and K5, scan simulation with SDF
-----------------------------------

Finding H2 asked for the scan simulation with layout delays, since the
zero-delay run cannot see a late ``scan_en``. ``make scan-sim-timed`` writes
the SDF of E4 from Z2's parasitics, one corner a session, and runs the scan
bench with the slow corner's maximum and the fast corner's minimum delays. A
timed run must shift every chain, fire no timing check outside a
synchroniser's first stage, and unload exactly what a zero-delay run of the
same bench unloads. K4 on 3e6044c:

.. code-block:: text

   sdf slow: 768 BIST clock arcs added, 26032 scan input checks kept
   timing checks: 0 on synchroniser first stages, 0 others
   scan timed slow_1p08V_125C: 0 of 6268 unloaded bits differ from the zero-delay run (6268 read)
   sdf fast: 768 BIST clock arcs added, 26032 scan input checks kept
   timing checks: 0 on synchroniser first stages, 0 others
   scan timed fast_1p32V_m40C: 0 of 6268 unloaded bits differ from the zero-delay run (6268 read)

K5 (``make scan-sim-timed-fault``) applies tests/scan/scan_en_late.patch to a
copy of the bench: ``scan_en`` falls 5 ns before group 0's capture pulse and
rises 0.5 ns before the first unload pulse, as 3.0's bench had it. At the
slow corner ``scan_en`` reaches the farthest scan flops about 7.7 ns after
its pad, behind the hold buffers of the shift repair, while group 0's clock
arrives about 3.4 ns after its pad. The check fails as it must:

.. code-block:: text

   timing checks: 0 on synchroniser first stages, 13 others
   scan timed slow_1p08V_125C: 976 of 6268 unloaded bits differ from the zero-delay run (6268 read)
   SCAN EDGE FAULT CAUGHT

The first form of the target wrote the SDF with the capture constraints, as
the BIST run does with its own. Their case analysis holds ``scan_en`` low,
and the layout tool then writes zero delays for every cell on the
``scan_en`` tree. That form passed K5's bench too. A probe of one row buffer
register showed its ``SCE`` pin 0.3 ns after the pad, against 7.7 ns in
static timing. tests/scan/scan_sdf.sdc now holds only ``test_mode`` high, and
the runs above use it. The timed runs take about 8 minutes and are among the
late checks of ``make signoff``.

Z2, sign-off of E4 in the scratch build
---------------------------------------

Z2 ran ``signoff run signoff/ocala_fpr_v3_1.toml`` on E4 and the own checks
as ``make signoff`` runs them, in the scratch build of L14, beside the fault
simulations and CI. It is not a release run: the layout was not rebuilt from
a fresh clone, and the lock of the working checkout was compared.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 599 s
   PASS  equiv        6 of 6 items passed, 324 s
   PASS  rtl          7 of 7 items passed, 1408 s
   PASS  lvs          25 of 25 items passed, 2517 s
   PASS  drc          3 of 3 items passed, 3186 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ocala_fpr-v3_1: run once with --record, and commit it
   figures: ... synth_cells=20306 cell_area_um2=6.6379e+05 power_mw=86.815
            setup_slack_ns=0.81023 hold_slack_ns=0.11857 ...
   SIGNOFF FAIL ocala_fpr-v3_1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check but the record passed, and so did every own check
(``signoff summary: FAIL`` on the record alone). The summary script first
stopped on the three new checks, which it had no report lines for, and was
given them before this summary. The record fails because 3.1 has no rows
in runs/signoff.csv yet, which a whole run with ``--record`` writes. The
figures equal W17's on 3.0 to the digits shown, except synthesis (20,306
cells of the patched RTL against 20,280), as a change of eight nets' wiring
leads one to expect. The own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan simulation
     - chains of 784 and 783, SCAN PASS (K3)
   * - reset simulation
     - RESET PASS, ``ID`` 0x0F31
   * - hold buffers
     - 3,130, 4.49% of the cell area
   * - floorplan check
     - pass: 53.24% placed utilization, 54.60% routed, chains spread 1, 4
       revision pairs with one cell in use, 236 spare flops on their ties
   * - spare distance
     - largest 190.5 um, PASS
   * - GDS layers against L14
     - only metal and via layers differ, PASS
   * - equivalence with L14 (B2, run beside Z2)
     - EQUIVALENT with ``test_mode`` low
   * - port timing
     - PORT PASS; slow setup +2.614 ns, hold +1.478 ns over 2.0 ns; fast
       +3.840 ns, +1.634 ns
   * - host simulation with SDF
     - HOST PASS, 0 setup and 0 hold violations
   * - IR drop
     - 0.49% on VDD (5.84 mV) and 0.29% on VSS (3.54 mV) at 1.25 x 80.3 mW of functional peak; shift 24.1 mW. runs/ir_map_VDD.png and runs/ir_map_VSS.png are drawn from this run
   * - enable fault simulation
     - J1, PASS

The mutant check drew the same two test-mode survivors as 3.0's runs: a row
buffer gate's test pin stuck at 0 and the scan-out multiplexer's select.
Both act only in test mode, where the scan shift simulation covers them.
Sign-off took 53 minutes, longer than W17's, because the fault simulations,
CI and the first minutes of the whole DRC deck D6 ran beside it. D6 was
stopped before its end and is not a result.

Z4, the record rows
-------------------

Z4 ran the whole sign-off of E4 once more with ``--record``, in the scratch
build, to write 3.1's rows into runs/signoff.csv. It took 47 minutes:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 447 s
   PASS  rtl          7 of 7 items passed, 1179 s
   PASS  lvs          25 of 25 items passed, 2156 s
   PASS  drc          3 of 3 items passed, 2827 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ocala_fpr-v3_1: 30 passed; not applicable: rebuilt, levels, faults, record

The record is not applicable in a run that writes it. The figures are Z2's:
setup +0.810229 ns, hold +0.118569 ns, 86.8148 mW, 663,789 um2 and 20,306
cells after synthesis.

W18 to W20, the release run and 3.0's sign-off
----------------------------------------------

W18 is 3.1's release run from a fresh clone of 4c251dc, and W20 signs 3.0
off with ``make signoff RELEASE=3.0`` after W19 stopped in the build of 1.0.
Both are recorded in runs/signoff.rst. W18 built 3.0's GDS file equal to
W17's and 3.1's equal to E4's in the scratch build, so the runs on the
scratch build above apply to the released files.

D7, the kit's whole DRC deck
----------------------------

``make drc-full`` on E4's GDS, the file of W18's hand-off, passed with no
counted marker in 103 minutes (runs/drc_full.rst).

N4, core reset network of E4
----------------------------

``make reset-network`` on E4 with Z2's parasitics:

.. code-block:: text

   corner           mode       pins  earliest    latest  spread        levels check      recovery   removal
   slow_1p08V_125C  func        783     1.642     2.093   0.451         9/9/9 recovery      3.786     1.560
   slow_1p08V_125C  capture     783     3.789     4.240   0.451      21/21/21 max_delay    15.501      none
   fast_1p32V_m40C  func        783     0.658     0.820   0.162         9/9/9 recovery      6.387     0.583
   fast_1p32V_m40C  capture     783     1.536     1.698   0.162      21/21/21 max_delay    18.209      none

The spread is 3.0's (0.451 ns). Recovery at the slow corner reads +3.786 ns
against W17's +3.788 ns, and removal at the fast corner +0.583 ns against
+0.582 ns, within the 2 ps that the two runs' extractions differ by.

