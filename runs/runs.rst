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

S4 counts the synthesis script's cells; sign-off counts 22,857 for the same
netlist. The result FIFO's 16 entries make most of the difference to S2.

Records of the runs that decided something: placement.rst (P1 to P6),
route.rst (F1), signoff.rst (W1 to W6, the whole sign-off runs and the
layouts F2 to F4), review.rst (R1, R2), mutants.rst (M1 to M3) and checks.rst
(the project's own checks seen to fail).
