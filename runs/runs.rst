Runs
====

Every layout run uses 8 threads and the slow corner (1.08 V, 125 C) for setup,
with 5% derates, 0.25 ns setup and 0.05 ns hold uncertainty and ideal clocks
before the clock tree. Area is the standard-cell area of the synthesized
netlist; cells count the standard cells and macros of the synthesized netlist.
Hold is the worst hold slack over both corners as placement reports it. A dash
is a figure that the run did not produce.

.. list-table:: Layout runs
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - P1
     - before 09ed6f3
     - detailed placement
     - -3.0
     - \-
     - \-
     - \-
     - \-
     - 24,854
     - \-
   * - P2
     - before 09ed6f3
     - detailed placement
     - +0.574
     - 0
     - \-
     - 4 edges (trial global route)
     - \-
     - 24,854
     - \-
   * - P3
     - 1a7b51d
     - detailed placement
     - +0.556
     - 0
     - \-
     - \-
     - \-
     - 24,976
     - \-
   * - P4
     - add07b0
     - detailed placement
     - -0.242
     - -0.606
     - \-
     - \-
     - \-
     - 23,438
     - \-
   * - P5
     - add07b0 with the slice window register
     - detailed placement
     - -0.276
     - -1.377
     - \-
     - \-
     - \-
     - \-
     - \-
   * - P6
     - e78f3da
     - detailed placement
     - +0.402
     - 0
     - -0.712
     - \-
     - \-
     - 23,887
     - 491,169
   * - F1
     - RTL e78f3da, flow of 38fe1e0
     - routed, GDS with seal ring and fill
     - +0.382 (func, extracted)
     - 0
     - +0.091 func; -0.998 shift and capture
     - 0
     - 0 router; deck fails on fill grid
     - 32,487 placed
     - 667,217 (routed)
   * - F2
     - RTL e78f3da, flow of 878bc61 (W2)
     - routed, GDS with seal ring and fill
     - +0.662 (every mode, extracted)
     - 0
     - +0.024 shift and capture (fast)
     - 0
     - 0
     - \-
     - 667,180 (routed)
   * - F3
     - RTL 80f50fd, flow of edb2e43 (W3)
     - routed, GDS with seal ring and fill
     - +1.123 (extracted)
     - 0
     - +0.057
     - 2 edges at first, 0 with the ties fenced
     - deck: TV1.a 57, TV1.b 228, M5.b 2
     - 22,857
     - 632,485 (routed)
   * - F4
     - RTL 80f50fd, flow of 9087eb8 (W5, W6)
     - routed, GDS with seal ring and fill
     - +0.628 placed; +0.958 (every mode, extracted)
     - 0
     - +0.026 shift and capture (fast); +0.067 func (fast)
     - 0
     - 0
     - 22,857
     - 629,602 (routed)
   * - F5
     - RTL db11787, flow of 2bcc3a2 (W8)
     - routed, GDS with seal ring and fill
     - +0.627 placed; +0.954 (every mode, extracted)
     - 0
     - +0.043 shift and capture (fast); +0.068 func (fast)
     - 0
     - 0; one SRAM pin 4 ps over its slew limit
     - 22,952
     - 632,415 (routed)
   * - F6
     - RTL db11787, flow of d9c2aa2 (W9, W10), slew repair in the ECO stage
     - routed, GDS with seal ring and fill
     - +0.627 placed; +0.952 (every mode, extracted)
     - 0
     - +0.043 shift and capture (fast); +0.068 func (fast)
     - 0
     - 0
     - 22,952
     - 632,736 (routed)
   * - E2
     - release 1.1 patch on F6, ECO stage of 9fe89db (X1)
     - ECO routed, GDS with seal ring and fill
     - +0.627 (every mode, extracted; the reset's recovery into the phase
       register)
     - 0
     - +0.041 shift and capture (fast); +0.068 func (fast)
     - 0
     - 0 router violations; sign-off's DRC not run in X1
     - 22,980
     - 632,736 and 11 cells

.. list-table:: Synthesis runs
   :header-rows: 1

   * - run
     - commit
     - RING_DEPTH
     - cells
     - registers
   * - S1
     - before 09ed6f3, first full synthesis
     - 16
     - 24,545
     - 6,273
   * - S2
     - e78f3da
     - 16
     - 23,887
     - 6,725
   * - S3
     - e78f3da, depth changed in a copy
     - 12
     - 23,806
     - 6,725
   * - S4
     - 80f50fd
     - 16
     - 22,889
     - 6,252
   * - S5
     - db11787
     - 16
     - 22,984
     - 6,252
   * - S6
     - 9fe89db, release 1.1 patch
     - 16
     - 23,012
     - 6,253

The ring entries live in the SRAMs, so the depth moves only the slot logic:
12 saves 81 cells. RING_DEPTH stays at 16, the value nearest the planned
31,000 cells.

.. list-table:: Function runs (sign-off's function group)
   :header-rows: 1

   * - run
     - commit
     - checks
     - result
   * - B1
     - before 09ed6f3
     - lock, design, bench
     - pass; shot_cycles 1,024, latency_cycles 22
   * - M1
     - 1a7b51d
     - mutants
     - 23 of 30 caught in the general draw (26 needed), control draw passed
   * - B2
     - e78f3da
     - design, bench
     - pass; shot_cycles 1,024, latency_cycles 22
   * - C1
     - e78f3da
     - coverage
     - pass; 98.9% of lines, 98.4% of branches
   * - M2
     - after e78f3da, bench of the next commit
     - lock, design, bench, mutants
     - pass; 28 of 30 in the general draw, 20 of 20 in the control draw
   * - R1
     - RTL 878bc61, review tests
     - the second review's directed tests
     - fail: region lock, realignment, row 0 offset (112 cycles); pass: SPI
       hold, two estimates
   * - R2
     - RTL 80f50fd, bench 3aff65d
     - the same tests
     - pass
   * - B3
     - RTL 80f50fd, bench 3aff65d
     - design, bench (twelve runs)
     - pass; shot_cycles 1,024, latency_cycles 22
   * - C2
     - 3aff65d
     - coverage
     - pass; 98.9% of lines, 98.8% of branches
   * - M3
     - 3aff65d
     - mutants
     - pass; 27 of 30 in the general draw, 19 of 20 in the control draw
   * - R3
     - RTL 80f50fd, then db11787
     - ``SHOT_COUNT`` write swept over a shot start, 13 offsets
     - fail at offset 0 on 80f50fd; pass on db11787
   * - B4
     - db11787 (W8)
     - design, bench (twelve runs, ``spi,shot_count`` in one)
     - pass; shot_cycles 1,024, latency_cycles 22
   * - C3
     - db11787 (W8)
     - coverage
     - pass; 98.9% of lines, 98.8% of branches
   * - M4
     - db11787 (W8)
     - mutants
     - pass; 28 of 30 in the general draw, 20 of 20 in the control draw

The synthesis table gives the synthesis log's total, which counts every
instance: standard cells, the 67 pads and the 12 SRAMs. Sign-off's
``synth_cells`` leaves out the 20 supply pads and the SRAMs, so it is the
standard cells plus the 47 signal pads, 22,905 + 47 = 22,952 for S5 (22,857
for S4, 22,980 for S6). The README, the specification and the layout table
use sign-off's count. The result FIFO's 16 entries make most of the difference to S2.

Closure runs
------------

.. list-table:: Sign-off, hand-off and report runs
   :header-rows: 1

   * - run
     - commit, layout
     - what
     - result
   * - W7
     - 8d862df, F4
     - ``make signoff`` under the release bars
     - SIGNOFF PASS, 29 passed; the bars rejected nothing
   * - D1
     - 8d862df, F4
     - sign-off's drc with the kit's extra rules
     - pass, 863 rules, 0 markers, 72 minutes
   * - T1
     - 4bd422e, F4
     - functional setup through the hold buffers, before and after repair
     - no path under 0.3 ns; worst 2.868 ns routed
   * - T2
     - 4bd422e, F4
     - ten worst hold endpoints per mode, fast corner
     - func and bist: short data paths into the state SRAMs; shift and
       capture: tree skew inside scan group 2
   * - H1
     - 1432272, F4
     - hand-off views and their read-back
     - 105 read-back items within 50 ps
   * - G1, G2
     - 06d709c, F4
     - BIST through SPI on the routed netlist with SDF; one faulty memory
     - all twelve pass at both corners; state_b_lo alone flagged
   * - I1
     - 34ab5cd, F4
     - IR reports of both loads with pad drops and maps
     - 6.18 mV (0.51%) VDD, 3.69 mV (0.31%) VSS at 1.25 x 81.5 mW
   * - W8
     - db11787, F5
     - ``make signoff`` with ``--record``
     - SIGNOFF FAIL: one SRAM pin's slew; floorplan check: stale pad and
       feed-point tables
   * - W9
     - 43b0159, F6
     - ``make signoff`` under the release bars, from a fresh copy, then
       ``make handoff``
     - SIGNOFF FAIL: grid, fill cells off the rails after the ECO; hand-off
       ran through
   * - D2
     - 43b0159, F6
     - sign-off's drc with the kit's extra rules on W9's GDS, which equals
       W10's
     - pass, 863 rules, 0 markers, 64 minutes
   * - W10
     - d9c2aa2, F6
     - release: ``make signoff`` under the release bars, from a fresh copy,
       then ``make handoff``
     - SIGNOFF PASS, 29 passed, record 21 of 21; own scripts pass; hand-off
       read-back 105 of 105, BIST pass at both corners
   * - E1
     - 9fe89db before the fix, on F6
     - the 1.1 ECO stage
     - stopped on its own check: the divider's scan successor hangs on a
       clock buffer; the phase register goes ahead of the divider
   * - E2, X1
     - 9fe89db, F6
     - the 1.1 ECO stage, then sign-off's checks of the ECO configuration in
       parts with ``--only``
     - frozen 5 of 5 (11 cells added, 0 removed, resized or moved, 35 nets
       routed again); slack, equiv, rtl, lvs, crossings and the layout
       checks pass; bench, coverage and mutants pass on the patched RTL
   * - X2
     - dfc1a40, E2
     - sign-off's checks that give the main figures, with ``--record``, for
       1.1's first rows in runs/signoff.csv
     - 19 figures written; setup +0.627 ns, hold +0.041 ns, 22,980 cells,
       102.5 mW
   * - K1, K2
     - 172ef39, F6
     - the scan simulation with the unknown captures listed, and started
       after a BIST run
     - 640 unknown captures, all SRAM read data registers; none after BIST
   * - H2
     - 4d5b451, E2
     - hand-off read-back of 1.1 in four rounds
     - 103 of 105, the two hashes of a layout that changed after X1; 1.0
       again 105 of 105

The release run of 1.1 follows.

.. list-table:: Release 1.1
   :header-rows: 1

   * - run
     - commit, layout
     - what
     - result
   * - W11
     - 4d5b451 (record rows of 703c54a), F6 and E2
     - release: ``make signoff`` under the release bars for 1.0 and 1.1,
       from a fresh copy, then ``make handoff``, whose 1.1 part was run again
       after the read-back's fix (aae0a3d)
     - SIGNOFF PASS for both (29 and 30 passed, record 21 of 21 each); own
       scripts pass, the port and host checks of 1.1 too; hand-off read-back
       105 of 105 for each; BIST pass at both corners for each

Release 2.0 follows. Its layout runs L1 to L9 are in layout_2_0.rst, with
their spare distance figures.

.. list-table:: Layout runs of release 2.0
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - L1
     - before 42491b1
     - detailed placement
     - -0.672 (ideal clocks)
     - -10.2
     - \-
     - \-
     - \-
     - \-
     - \-
   * - L3
     - before 42491b1
     - global route
     - -0.59
     - \-
     - \-
     - 3 edges
     - \-
     - \-
     - \-
   * - L4
     - 42491b1 before the ECO hold change
     - routed, GDS
     - +1.367 (flow)
     - 0
     - +0.047 (flow, fast)
     - 0
     - 0
     - 23,005
     - \-
   * - L9
     - d05943a
     - routed, GDS with seal ring and fill
     - +1.195 (every mode, extracted, W12)
     - 0
     - +0.118 (every mode, fast, W12)
     - 0
     - 0
     - 23,005
     - 667,247 (routed)
   * - L10
     - 3fb74ea with 20ea064's fence setting on, a trial
     - routed, sign-off's slack group
     - +1.220 (func, slow, extracted, sign-off)
     - 0
     - +0.101 (func and bist, fast, sign-off)
     - 0
     - 0
     - 23,005
     - \-

.. list-table:: Release 2.0 closure runs
   :header-rows: 1

   * - run
     - commit, layout
     - what
     - result
   * - V1
     - 0be18ab in a work tree
     - 1.0 and 1.1 rebuilt on 4 threads, reference hashes
     - DEF equal to a build in the main checkout on 8 threads; GDS equal but
       for its header dates
   * - X3
     - d05943a before the last fixes, L7
     - sign-off's timing, frozen and structure checks with ``--only``
     - pass; setup +1.241 ns, hold +0.076 ns (shift, fast, sensor lanes)
   * - X4
     - L8
     - the same and placement, routing, antenna
     - pass; setup +1.222 ns, hold +0.105 ns (func, fast)
   * - Y1
     - 61ae635, L5
     - trial metal fix, base-layer comparison, sign-off's checks with
       ``--only``
     - layers pass; every check passes but slack, whose miss lies in L5
   * - W12
     - 3f4236b with 6544b32's scan group fix for the own checks, L9
     - ``make signoff`` with ``--record``
     - SIGNOFF PASS, 30 passed, 19 figures written; own scripts pass after
       the scan group fix; the summary script stopped on the new check
   * - Y2
     - 3f4236b, L9
     - trial metal fix, base-layer comparison, sign-off's checks with
       ``--only``
     - every check passes (18); 2 spare cells, 7 nets; only Metal2 to
       Metal5 and Via1 to Via4 differ
   * - V2
     - 29303d7 in W13's copy
     - ``make release-hashes``
     - DEF and GDS streams equal to V1; GDS files differ in their dates
   * - D3
     - 8b58e12, W13's layout (L9)
     - ``make drc-full``: the kit's whole deck
     - PASS, 0 markers counted, 900 Pad.fR inside the kit's pads; 79 min
   * - D4
     - 8b58e12, the trial fix Y2
     - ``make drc-full SIGNOFF_STAGE=eco/final``
     - PASS, 0 markers counted, 900 Pad.fR inside the kit's pads; 81 min
   * - N1
     - working tree at 6e634b3, W13's layout
     - ``make reset-network``: core reset at the slow and fast corners, func
       and capture
     - 769 pins, 207 buffers; spread 5.137 ns (slow), 31 levels; recovery
       +1.605 ns, removal +0.762 ns (slow), +0.278 ns (fast)
   * - Q1
     - working tree at 6e634b3, W13's sign-off
     - ``make power-breakdown``: the workload power by group
     - 102.10 mW; SRAMs 53.18, clock network 25.22, registers 6.37, logic
       5.78, pads 11.55; 41.3% of registers gated
   * - V3
     - 6e634b3 in a fresh copy
     - ``make gds`` from synthesis on 4 threads
     - GDS file equal to W14's and to its manifest (32f77790bafebfe5)

The release run of 2.0 follows.

.. list-table:: Release 2.0
   :header-rows: 1

   * - run
     - commit, layout
     - what
     - result
   * - W13
     - 8b58e12, L9 rebuilt in the copy
     - release: ``make signoff`` under the release bars from a fresh copy,
       then ``make handoff``
     - SIGNOFF PASS, 30 passed, record 21 of 21; own scripts pass; hand-off
       read-back 105 of 105; BIST pass at both corners, fault found
   * - W14
     - 6e634b3, L9 rebuilt in a copy beside the checkout
     - release again with the lock compared, then ``make handoff``
     - SIGNOFF PASS, 31 passed (lock included), record 21 of 21; own scripts
       pass; hand-off read-back 105 of 105; BIST pass at both corners,
       fault found

The runs of release 3.0 follow.

.. list-table:: Release 3.0
   :header-rows: 1

   * - run
     - commit, layout
     - what
     - result
   * - A1
     - 23174a4, RTL of 2.0
     - ``make enable-duty``: enable duties and state writes in the workload
     - stage enables 0.417, frame 0.0008, result 0.036; high state halves unchanged in 100% of writes, low halves in 0%
   * - A2
     - 000a9f1, RTL of 3.0
     - the same with the high half held
     - 30,719 low writes, 0 high writes, every skipped high half equal to the memory
   * - U1
     - 23174a4 on L10, trial
     - no repair kept by global placement, synthesis buffers removed
     - 5,043 repair cells, 1,917 hold buffers, 675,508 um2; not taken
   * - U2
     - 23174a4 on L10, trial
     - synthesis buffers removed with U3's change
     - 5,247 repair cells, 668,038 um2, +0.349 ns after the tree; not taken
   * - U3
     - 23174a4 on L10, trial
     - placement rounds with ``res_clk`` latency and no hold repair
     - at global route 4,975 repair cells (5,192), 1,365 hold buffers (1,584), +1.480 ns; taken
   * - N2
     - 23174a4 on L10, trial
     - core reset tree at the clock-tree stage, 8 loads a buffer
     - 171 buffers, spread 0.494 ns (4.924), recovery +3.872 ns; taken with 7 loads
   * - L11
     - 000a9f1 to ad25c57, b30
     - 3.0 through the flow, before the repair and tree changes
     - routed; power 87.15 mW; flow setup +0.836 ns, hold +0.119 ns
   * - L12
     - 2dbde29 before the last fixes
     - with the tree and U3
     - sign-off slack: setup +0.909 ns, hold +0.093 ns (shift, fast); power check stopped on equal net and cell names
   * - L13
     - 2dbde29
     - names apart, shift hold repaired in the ECO
     - routed, 0 DRC; GDS equal to W16's
   * - W15
     - 66a3406, L13
     - whole sign-off in the working checkout
     - 30 passed, record failed (no rows yet); setup +0.917 ns, hold +0.114 ns, 86.82 mW, 665,219 um2
   * - I2
     - 23174a4 on W14
     - IR run at sign-off's power for 2.0
     - load 95.58 mW (81.28 before); 0.57% VDD, 0.35% VSS
   * - I3
     - 66a3406 on W15
     - ``make ir-drop`` for 3.0
     - load 80.30 mW; 0.49% VDD, 0.30% VSS; shift 24.2 mW
   * - Q2
     - 66a3406 on W15
     - ``make power-breakdown``
     - 86.82 mW; clock network 16.06 (25.22); 84.1% of registers gated
   * - N3
     - 66a3406 on W15
     - ``make reset-network``
     - 783 pins, 201 buffers; spread 0.411 ns, recovery +3.784 ns, removal +0.574 ns (fast)
   * - Y3
     - 66a3406 on L13
     - trial metal fix, base layers, sign-off's checks
     - 18 pass; Metal1 to Metal5 and Via1 to Via4 changed
   * - D5
     - 7447de4, L14 (W17's GDS)
     - the kit's whole deck, as ``make drc-full``
     - PASS, 0 markers counted, 900 Pad.fR inside the kit's pads; 73 min
   * - X5
     - 66a3406, L13
     - whole sign-off with ``--record``
     - SIGNOFF PASS, 30 passed, 19 figures written (3a0402b)
   * - W16
     - 3a0402b, L13 rebuilt in a copy
     - release with the lock compared
     - stopped: own floorplan check failed on 240 spare flops' scan inputs behind buffers
   * - L14
     - 7447de4
     - tied scan inputs left on their tie cells
     - routed, 2 branch buffers, 663,789 um2
   * - W17
     - 7447de4, L14 rebuilt in a copy
     - release with the lock compared, then ``make handoff``
     - SIGNOFF PASS, 31 passed (lock, record 21 of 21); own scripts pass; setup +0.810 ns, hold +0.119 ns, 86.81 mW; hand-off 105 of 105, BIST pass, fault found
   * - V4
     - 7447de4 in a fresh copy
     - ``make gds`` from synthesis on 4 threads
     - GDS file equal to W17's and to its manifest (f204d4ec5430dce2)


.. list-table:: Release 3.1
   :header-rows: 1

   * - run
     - commit, layout
     - what
     - result
   * - E3
     - before a78f11b, on L14
     - ECO stage, test_mode pins onto the neighbouring scan_en branch
     - 8 nets routed, no violation; two branches with 9 loads (finding H1); not taken
   * - Z1
     - before a78f11b, E3
     - whole sign-off
     - stopped once H1 was known
   * - E4
     - a78f11b, on L14
     - ECO stage, branches with a free load
     - 8 nets routed, no violation; flow timing equal to L14's; only metal and via layers differ
   * - K3
     - a78f11b, E4
     - capture simulation with the gates, ``scan_en`` moved in cycles without pulses
     - SCAN PASS; 4,059 registers behind a shut gate, 64 unknown captures
   * - J1
     - a78f11b, E4
     - enable fault simulation, 16 loads
     - 243 of 364 detected (stuck-at-0 76, stuck-at-1 167), 24 X only; update gates detected; PASS
   * - J2
     - a78f11b, L14
     - the same on 3.0
     - 0 of 364 detected; FAIL as it must
   * - M5
     - a78f11b, E4
     - mutant: update gates' test pin tied high
     - 0 of 16 detected; mutant caught
   * - B2
     - db95b72, E4 against L14
     - equivalence with ``test_mode`` low
     - EQUIVALENT; NOT-EQUIVALENT with ``test_mode`` free and the revision bit unmoved
   * - Z2
     - a78f11b, E4
     - whole sign-off and own checks in the scratch build
     - SIGNOFF FAIL on the record alone (no 3.1 rows yet), 30 passed; own checks pass; setup +0.810 ns, hold +0.119 ns, 86.82 mW, 663,789 um2; IR 0.49% VDD
   * - N4
     - a95a951, E4
     - ``make reset-network`` with Z2's parasitics
     - spread 0.451 ns, recovery +3.786 ns (slow), removal +0.583 ns (fast)
   * - D6
     - db95b72, E4
     - the kit's whole DRC deck
     - stopped to give Z2 the cores; not run
   * - Z4
     - 07c70fd, E4
     - whole sign-off with ``--record`` in the scratch build
     - SIGNOFF PASS, 30 passed (record not applicable while recording); the 19 rows of ocala_fpr-v3_1 written to runs/signoff.csv; figures equal Z2's
   * - K4
     - 3e6044c, E4
     - scan simulation with SDF at both corners against the zero-delay run
     - 0 of 6,268 unloaded bits differ at the slow and the fast corner, no timing-check violation; an earlier form with the capture constraints' SDF had no delays on the ``scan_en`` tree and is not a result
   * - K5
     - 3e6044c, E4
     - the same with ``scan_en`` next to the pulses, as 3.0's bench had it
     - 976 of 6,268 bits differ, 13 timing-check violations; fault caught
   * - W18
     - 4c251dc, L14 and E4 rebuilt in a fresh clone
     - release of 3.1 with the lock compared, then ``make handoff`` (at ab646cf)
     - SIGNOFF PASS, 31 passed (lock, record 21 of 21); own scripts pass; setup +0.810 ns, hold +0.119 ns, 86.81 mW; 243 of 364 enable faults; hand-off 105 of 105, BIST pass, fault found; GDS 9f533d5dda74c173
   * - W19
     - 1aac836 in a fresh clone
     - ``make signoff RELEASE=3.0``
     - stopped in ``make release-build``: the work tree's make refused ``RELEASE=3.0``; fixed in ab646cf
   * - W20
     - ab646cf, same clone
     - ``make signoff RELEASE=3.0``
     - SIGNOFF PASS ocala_fpr-v3_0, 31 passed; own scripts pass, the timed scan simulation among them
   * - D7
     - 4c251dc, E4 (W18's GDS)
     - the kit's whole deck, as ``make drc-full``
     - PASS, 0 markers counted, 900 Pad.fR inside the kit's pads; 103 min
   * - V5
     - 4c251dc in a fresh clone
     - ``make gds eco-gds`` from synthesis on 4 threads
     - GDS files equal to W18's and to its manifest (9f533d5dda74c173)
   * - W21
     - 8c16f2a in a fresh clone
     - ``make signoff RELEASE=2.0`` at 4 threads
     - SIGNOFF PASS ocala_fpr-v2_0, 30 passed; own scripts pass; setup +1.195 ns, hold +0.118 ns, 102.10 mW; 110 min
   * - W22
     - 8c16f2a in a fresh clone
     - ``make signoff RELEASE=1.1`` at 4 threads
     - SIGNOFF PASS ocala_fpr-v1_1, 30 passed; own scripts pass; setup +0.627 ns, hold +0.041 ns, 102.51 mW; 87 min
   * - W23
     - 8c16f2a in a fresh clone
     - ``make signoff RELEASE=1.0`` at 4 threads
     - SIGNOFF PASS ocala_fpr, 29 passed; own scripts pass; setup +0.952 ns, hold +0.043 ns, 102.47 mW; 71 min
   * - W24
     - fa6613c in a fresh clone
     - ``make signoff RELEASE=3.0`` at 4 threads, after the Makefile and the scan checks changed
     - SIGNOFF PASS ocala_fpr-v3_0, 31 passed, lock compared; own scripts pass but the timed scan simulation, stopped by hand for time, so the summary reads FAIL; 121 min
   * - J3
     - fa6613c, E4 (W18's build)
     - enable fault simulation under the 97 delivered loads
     - 338 of 364 detected; the 2 missed are proven untestable; 24 X only (SRAM read capture gates); 1,487 s at 6 jobs
   * - J3a
     - e562048, E4
     - the same, loaded by forces on the kit's register models
     - results equal to J3's line for line; 4,358 s at 6 jobs
   * - J4
     - fa6613c, L14
     - the same loads on 3.0
     - 0 of 364 detected, GATE FAULTS FAIL as it must
   * - K6
     - fa6613c, E4
     - scan simulation of the 97 loads, without delays and with SDF at both corners
     - zero-delay: SCAN PASS, every load in place after its shift; slow and fast corners in 7 slices each: 0 of 651,872 unloaded bits differ, no timing-check violation; 45 min
   * - O1
     - 8baa8d7, E4
     - sampled stuck-at faults, 1,200 drawn with seed 1, under the chain test and the 97 loads
     - 812 of 1,200 detected, 67.7% (95% interval 65.0 to 70.3%); 104 X only, 284 missed; 7,696 s at 9 jobs
   * - O2
     - 2273157, E4
     - O1's 104 X-only faults again through the chain test, from power-up values 0 and 1
     - 91 detected from both and credited, 13 left X only; with O1: 903 of 1,200, 75.3% (95% interval 72.7 to 77.6%); 63 min at 7 jobs
   * - O3
     - 991a2e2, E4
     - the capture model (scripts/fault_sim.py) on O1's 1,200 faults and 97 loads, against O1 and O2
     - at 30d7d50: 1,193 verdicts equal; the model detects no fault that the netlist run misses; 2 clock-gate scan enables under-counted, 5 netlist power-up credits off clock paths; 4 s
   * - O4
     - 02009ff (first form), E4
     - the model on all 209,670 faults under the 97 loads
     - 135,440 detected, 17,714 more at either power-up value, 56,516 left for new loads; 56 s at 8 jobs
   * - O5
     - 02009ff (first form), E4
     - stuck-at loads, 24 merges a load
     - stopped at 544 loads, under 10 faults a load
   * - O6
     - 02009ff (first form), E4
     - stuck-at loads, 48 merges a load, direct observers first
     - 745 loads (744 after compaction); test coverage 93.47% under the first model, 94.45% under the final one
   * - O7
     - 02009ff, E4
     - ``make scan-loads-stuck``: the committed stuck-at loads and proofs
     - 682 loads; 6,843 redundant, 1,839 test-mode, 8,466 memory shadow, 171 pad logic, 2,452 shift effect unknown, 97 aborted; 2,125 s at 12 jobs
   * - O8
     - 1625b86, E4
     - ``make fault-model``: the 779 delivered loads on the whole list
     - fault coverage 90.52%, test coverage 94.43% (189,802 of 200,988); under the 95% target, pending; 428 s at 12 jobs
   * - O9
     - 1625b86, E4
     - netlist sample of 1,200 faults drawn with seed 2, in shuffled order, under the chain test and the 779 loads
     - stopped for time after 546 runs: 450 detected, 82.4% (95% interval 79.0 to 85.4%); with the 49 stopped clocks detected from both power-up values 499, 91.4% (88.7 to 93.5%); 12 X only, 30 missed; model against netlist: 539 of 546 equal, none credited wrongly after 30d7d50
   * - O10
     - 30d7d50, E4
     - ``make fault-model`` with the clock pin held high modelled
     - totals equal O8's: fault coverage 90.52%, test coverage 94.43%; 673 s at 8 jobs
   * - W26
     - f87559f in a fresh clone
     - release of 3.1 with the lock compared, the 779 loads; the checks after the enable faults run by hand beside make's loop; ``make handoff``
     - SIGNOFF PASS, 31 passed; own scripts pass but ``fault-model`` (94.43%, pending), summary OPEN; 338 of 364 enable faults; timed part (98 loads) equal at both corners; setup +0.810 ns, hold +0.119 ns, 86.815 mW; GDS 9f533d5dda74c173; hand-off 105 of 105
   * - W25
     - ee868b3 in a fresh clone
     - ``make signoff RELEASE=3.0`` at 4 threads, the timed scan simulation in slices
     - SIGNOFF PASS ocala_fpr-v3_0, 31 passed, lock compared; own scripts pass; timed scan at both corners: 0 of 651,872 bits differ, no timing-check violation; 2 h 55 min on a shared machine
   * - R4
     - 30b34ff with eco/gate_test.patch (3.1's RTL)
     - ``make repair-bench``: rows_meet, rx_restart, cut_last
     - all three fail: 14 of 64 results lost (rows 1 and 0), 30 (rows 3 to 0); 6 of 9 restarts lose the marker or second pair; ``short_shot`` clear at ``SHOT_CYCLES`` 1,023
   * - R5
     - 401c7ee (4.0's RTL)
     - ``make repair-bench``
     - all three pass: no result lost, column 0 of a queued row at 112 and 173 core cycles, 9 of 9 restarts whole, ``short_shot`` set
   * - L15
     - 12e4b87
     - ``make gds`` from synthesis, 8 threads
     - routed, 0 DRC; 22,494 cells; chains of 911 and 912; placed utilization 55.03% (over 54%); setup +1.396 ns, hold +0.119 ns (flow extraction)
   * - Z5
     - 12e4b87 and later scripts, L15
     - whole sign-off with ``--record``, not committed
     - SIGNOFF FAIL: electrical (6 ring_a3 BIST pins at up to 1.3 ns slew), and the locked bench's bench, gatesim, coverage and mutants; every other check passed
   * - T3
     - 0fc2558, L15 with Z5's parasitics
     - ``make sensor-timing``, 40% to 60% high
     - SENSOR PASS in func and bist at both corners: setup +1.313 ns (40%) and +0.917 ns (60%), hold +0.447 ns (slow); hold +0.151 ns (fast)
   * - L16
     - f598e53
     - L15 with the ECO stage again (slew repaired after the hold buffers)
     - routed, 0 DRC; sign-off slack 78 of 78, electrical 37 of 37; setup +1.396 ns, hold +0.119 ns
   * - M6
     - 1e48641
     - ``make function-without-edges``
     - lines 99.0%, branches 98.3% (locked bench alone); 26 of 30 and 20 of 20 mutants; survivors 1, 16, 21, 22
   * - O11
     - f598e53, L16
     - ``make scan-loads-stuck`` at 8 jobs
     - 39 enable loads, 771 stuck-at loads (775 before compaction), 2 aborted; 1,351 s
   * - M7
     - 3d502be
     - ``make function-without-edges`` with the repair bench's two new cases
     - lines 99.2%, branches 98.5% with the repair bench (99.0%, 98.3% by the locked bench alone); 28 of 30 and 20 of 20 mutants; survivors 16 and 21 (test mode only)
   * - W27
     - 1720af5 in a fresh clone
     - ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads, lock compared; the checks after the own checks run by hand beside make's loop
     - SIGNOFF OPEN, 27 passed, open: bench, coverage, mutants, gatesim; layout equal to L16 (DEF and netlist); setup +1.415 ns, hold +0.108 ns, 86.93 mW; own checks: scan, reset, hold buffers 3.61%, spares 191.4 um, enable faults 402 of 428, repair bench, result port, host, timed scan part (110 loads, 0 of 853,281 bits differ), IR 0.50%, sensor lanes pass; floorplan utilization and fault model (94.71%) open; summary OPEN; hand-off 105 of 105, BIST pass, fault found; GDS 331d54b4aafeb63b
   * - Z7
     - 1720af5, W27's build and record rows
     - sign-off with ``--release``, 4 cores
     - SIGNOFF FAIL, 28 passed (record 21 of 21), failed: bench, coverage, mutants, gatesim, the open items of W27
   * - N5
     - 1720af5, W27's build
     - ``make reset-network``
     - spread 0.492 ns, recovery +4.223 ns (slow), removal +0.666 ns (fast)
   * - V6
     - 1720af5 in a fresh clone
     - ``make gds`` from synthesis on 4 threads
     - GDS file equal to W27's and to its manifest (331d54b4aafeb63b)
   * - D8
     - 1720af5, W27's GDS
     - ``make drc-full``, the kit's deck with its extra rules
     - pass, 3 of 3, 0 markers counted (900 inside the kit's pad cells are not); 3,107 s
   * - W28
     - 1f66514 in a fresh clone (the corrected locked bench)
     - ``make signoff SIGNOFF_FLAGS=--release`` at 8 threads, lock compared, every check run by make; 80 minutes
     - SIGNOFF PASS, 32 passed; bench 21 of 21, gatesim 24 of 24, lines 98.99%, branches 98.54%, mutants 27 of 30 and 20 of 20 (locked bench alone); layout, timing, power and own checks equal to W27's (GDS 331d54b4aafeb63b); fault model (94.71%) and utilization (55.03%) open; summary OPEN; hand-off 105 of 105, BIST pass, fault found
   * - D9
     - aa7fe96 rebuilt (L16, GDS 331d54b4aafeb63b) and f864809's deck
     - the own TopMetal2 deck (TM2.bR) with KLayout, and sign-off's drc check with it; the kit's deck, TopMetal2 table, recommended rules on
     - own deck: 2 markers, the core rings at (1412.40, 340.10) and (1412.40, 2525.14); sign-off's drc FAIL on ``own/topmetal2_wide/TM2.bR``; the kit's table: 0 markers in 92 s
   * - D10
     - the GDS of 1.0 and 1.1 (0be18ab), 2.0 (23174a4), 3.0 and 3.1 (30b34ff) built again
     - the own TopMetal2 deck
     - 2 markers in each, at the same places as D9
   * - R6
     - 61d62cf
     - ``make repair-bench`` with ``reset_snapshot``
     - all four runs pass; every HIST register reads 0 after a reset in mid-shot
   * - R7
     - 61d62cf with the snapshot reset removed
     - ``make repair-bench``
     - ``reset_snapshot`` fails on all 16 bins; the other three runs pass
   * - L17
     - b1a10f1
     - ``make gds`` from synthesis, 8 threads, rings 5.0 um apart
     - routed, 0 DRC; new placement; setup +1.224 ns, hold +0.122 ns (flow extraction); own TopMetal2 deck 0 markers; sign-off's drc 4 of 4; GDS 8aa372649d28e1fc
   * - O12
     - b1a10f1, L17
     - ``make scan-loads-stuck`` at 8 jobs
     - 46 enable loads, 773 stuck-at loads (774 before compaction), 9 aborted; 1,707 s
   * - W29
     - 0fc4d51 in a fresh clone (L17, O12's loads)
     - ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads; stopped in the enable fault simulation
     - SIGNOFF FAIL, 30 passed, failed: goals (hold +0.098 ns against 0.10 ns, slice register to ring_a3 ``A_DIN[16]``, fast corner); drc 4 of 4 with the own TopMetal2 deck; record rows not kept
   * - L18
     - L17's routed database, ECO target 0.13 ns
     - ``make gds`` from the ECO stage
     - hold +0.129 ns (flow), +0.099 ns (sign-off ``--only slack,electrical``)
   * - L19
     - 2641989, L17's routed database, ECO target 0.14 ns
     - ``make gds`` from the ECO stage
     - routed, 0 DRC; setup +1.297 ns, hold +0.109 ns (sign-off); own TopMetal2 deck 0 markers; GDS bf6e4a94712e5b49
   * - O13
     - 2641989, L19
     - ``make scan-loads-stuck`` at 8 jobs
     - 46 enable loads (as O12), 749 stuck-at loads, 8 aborted; 1,721 s
   * - Z8
     - 2641989, L19
     - ``signoff run --record --only placement,routing,power,slack,constrained,exceptions``
     - 12 record rows renewed: setup +1.297 ns, hold +0.109 ns, cell area 756,572 um2, 86.78 mW
   * - W30
     - f39f55f in a fresh clone (L19, O13's loads)
     - ``make signoff SIGNOFF_FLAGS=--release`` at 8 threads, lock compared, every check run by make; 111 minutes beside D11; ``make handoff``
     - SIGNOFF PASS, 32 passed, own TopMetal2 deck among the drc items; setup +1.297 ns, hold +0.109 ns, 86.78 mW; bench 21 of 21, gatesim 24 of 24, lines 98.99%, branches 98.54%, mutants 27 of 30 and 20 of 20; fault model (94.85%) and utilization (54.98%) open; summary OPEN; enable faults 402 of 428; timed scan part 0 of 838,695 bits differ; IR 0.48%; hold buffers 5.72%; hand-off 105 of 105, BIST pass, fault found; GDS bf6e4a94712e5b49
   * - N6
     - f39f55f, W30's build
     - ``make reset-network``
     - spread 0.437 ns, recovery +3.832 ns (slow), removal +0.693 ns (fast)
   * - D11
     - 2641989, L19's GDS (bf6e4a94712e5b49)
     - ``make drc-full``, the kit's deck with its extra rules and the own TopMetal2 deck
     - pass, 4 of 4, 863 KLayout rules and density, 0 markers counted (900 inside the kit's pad cells are not); 3,574 s
   * - V7
     - f39f55f in a fresh clone
     - ``make gds`` from synthesis on 4 threads
     - GDS file equal to W30's (bf6e4a94712e5b49)

Records of the runs that decided something: placement.rst (P1 to P6),
route.rst (F1), signoff.rst (W1 to W20 and W27, the whole sign-off runs and the
layouts F2 to F6), review.rst (R1, R2), shot_count.rst (R3), mutants.rst (M1
to M4), drc_full.rst (D1 to D5, D7), hold.rst (T1, T2), handoff.rst (H1, H2),
bist_netlist.rst (G1, G2), ir.rst (I1), eco.rst (E1, E2, X1), scan_capture.rst
(K1, K2), checks.rst (the project's own checks seen to fail),
layout_2_0.rst (L1 to L9, X3, X4), cts_estimate.rst (L10), metal_eco.rst
(Y1 to Y3), release.rst (V1 to V6), reset_2_0.rst (N1), power_2_0.rst
(Q1), enable_duty.rst (A1, A2), repair_buffers.rst (U1 to U3),
reset_tree.rst (N2, N3), layout_3_0.rst (L11 to L14, W15), ir_load.rst (I2,
I3), power_3_0.rst (Q2), release_3_1.rst (E3, E4, K3 to K5, J1, J2, M5,
B2, Z1, Z2, Z4, N4, D6, D7), test_program.rst (W21 to W24, J3, J3a, J4,
K6, O1, O2), stuck_patterns.rst (O3 to O10, W25, W26) and release_4_0.rst
(R4, R5, L15, L16, Z5, T3, M6, M7, O11, W27, Z7, N5, V6, D8, W28, D9, D10,
R6, R7, L17, O12, W29, L18, L19, O13, Z8, W30, D11, V7, N6).
