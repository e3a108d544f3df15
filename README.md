# Ocala-FPR

Ocala-FPR is a first-photon ranging processor for SPAD flash lidar in IHP
SG13G2 at 120 MHz. It takes one 16-bit word per pixel and laser shot from a
32 x 32 sensor on two DDR lanes, censors each pixel's first-photon time
against a window around the median of its own, upper and left estimates,
keeps the last 16 survivors of every pixel in eight single-port SRAMs and the
pixel state in four two-port SRAMs, and sends range, confidence and
background of one row per shot on a 16-bit result port. The chip is one flat
level, `ocala_fpr`, in a 67-pad ring with seal ring and fill, 2,825 x 2,866 um.
The design is described in doc/spec.rst (the Ocala-FPR specification), its
ports and registers in doc/interface.rst, its use on a board and a tester in
doc/integration.rst, and its releases in doc/releases.rst.

![Routed layout of release 3.1, run E4 on 3.0's layout L14](runs/layout_routed_3_1.png)

## Release 3.1

Release 3.1 is the current release. It is a metal-only change on 3.0's routed
database (layout L14) that puts every clock gate's test enable on `scan_en`
alone, so that scan capture tests the gates' enables (the Ocala-FPR
specification, Release 3.1). The base layers, function, ports, pins and pin
order are 3.0's, and `ID` reads 0x0F31. Run W26, a whole `make signoff
SIGNOFF_FLAGS=--release` from a fresh clone of commit f87559f beside the
working checkout with the lock compared, gave `SIGNOFF PASS ocala_fpr-v3_1:
31 passed`, and `make handoff` read back 105 of 105 items. Every own script
passed but the stuck-at coverage check, whose 95% test coverage target is
missed (94.43%) and stands as a pending row, so the summary reads OPEN and
3.1 is not signed off on that item. Its layout equals W18's (the same GDS, 9f533d5dda74c173), and the kit's whole DRC deck
passed on that GDS (D7). Release 3.0's statement and targets are in
doc/releases.rst. The figures below come from W26 (commit f87559f) unless
another run is named; W18 (commit 4c251dc) gave the same layout figures. The
pattern runs O1 to O10 read W18's build (runs/test_program.rst and
runs/stuck_patterns.rst).

| target | specification | measured | run |
|---|---|---|---|
| metal only | GDS differs from 3.0's in Metal1 to Metal5 and Via1 to Via4 alone, fill included | base layers, ports, pins, pin order and outline equal 3.0's final layout; only Metal2 to Metal5 and Via1 to Via4 differ | W26 |
| function unchanged | equivalent to 3.0's netlist with `test_mode` low; `ID` 0x0F31 | EQUIVALENT; equivalent to the patched RTL; `ID` 0x0F31 after reset | W26 |
| capture tests the gates | every enable fault outside the 12 SRAM read capture gates detected by the delivered loads, or proven untestable; 3.0 counted | 338 of 340 detected, the other 2 proven untestable (stuck-at-1 on gates whose registers hold their value while shut), under the 779 loads; 3.0: 0 of 364, and the check fails as it must | W26, J4 |
| scan | eight chains within 10 flops; shift and capture simulated, with SDF at both corners | 783 to 784 registers; the 779 delivered loads shifted and captured without delays in 7 slices; a stated part (the chain test and 98 loads) with SDF: unload equal to the zero-delay unload at both corners, no timing-check violation; the whole set with SDF not run | W26 |
| production patterns | a chain test and at most 1,000 loads for a stated test time; 95% test coverage over the whole stuck-at list, with the fault coverage; a netlist sample as a check | a chain test and 779 loads (64 random, 33 enable, 682 stuck-at), 615,425 cycles or 24.62 ms at 25 MHz; test coverage 94.43%, fault coverage 90.52% over 209,670 faults in the capture model, under the target (pending); netlist sample of seed 2: 499 of the first 546 detected, 91.4% (95% interval 88.7 to 93.5%), 49 of them stopped clocks detected from both power-up values; the model gives 497 on the same faults and credits none that the netlist misses | O8, O10, O9 |
| core clock, setup | 8.333 ns at the slow corner, 0.5 ns kept | +0.810 ns (func and bist, slow corner, extracted) | W26 |
| hold, every mode | at least +0.10 ns at both corners | +0.119 ns in func, bist, shift and capture at the fast corner | W26 |
| power at the workload | at most 92.0 mW | 86.8 mW (80.3 mW of core with the ring SRAM correction) | W26 |
| cell area | at most 667,247 um2, spares included | 663,789 um2 | W26 |
| core reset | 3.0's spread, recovery and removal | spread 0.451 ns, recovery +3.786 ns (slow), removal +0.583 ns (fast) | N4 |
| result port | 7.5 ns output delay into 8 pF; data changes at least 2.0 ns after the capturing `res_clk` edge | setup +2.614 ns, hold +1.478 ns over the 2.0 ns (slow corner); no host violation with SDF | W26 |
| throughput, latency | at most 1,100 cycles a shot, 28 cycles | 1,024, 22 | W26 |
| spare cells | an island within 200 um of every logic cell | largest distance 190.5 um | W26 |
| hold buffers | under 10% of cell area | 4.49% | W26 |
| IR drop | 2% per rail at 1.25 x the higher load | 0.49% VDD, 0.29% VSS at 1.25 x 80.3 mW (functional peak; shift 24.1 mW) | W26 |
| DRC, LVS, density, antennas | clean | pass; the kit's whole deck with its extra rules: 0 markers counted (900 inside the kit's pad cells are not) | W26, D7 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.0% of lines, 98.5% of branches; 28 of 30, 20 of 20 | W26 |
| rebuild | the GDS of the hand-off repeated | GDS file equal to the hand-off manifest's (9f533d5dda74c173) | V5 |

Closed: the specification, interface, reviews and integration notes; the RTL
with all twelve SRAMs and 67 pads; the reference model and the self-checking
testbench; constraints for the four modes; synthesis, scan, floorplan, power
grid, placement, clock and reset trees, routing, seal ring and fill; the
spare islands and the revision field; the metal-only ECO stage of 3.1 with
its layer compare, proof against 3.0 and enable fault simulation; the hand-off
views with their read-back; the IR run at sign-off's power; the production
scan patterns with their enable fault figures, the stuck-at loads and the
whole-list fault model (runs/test_program.rst, runs/stuck_patterns.rst); releases 1.0, 1.1 and 2.0 built and signed off again
from the current Makefile, each with `SIGNOFF PASS` and its own scripts
passing (W21 to W23).

Open:
- The 12 SRAM read capture gates stay covered by BIST alone, since their
  registers capture unknown data in test mode (24 enable faults).
- The stuck-at test coverage of the delivered set is 94.43% of 200,988
  faults (fault coverage 90.52% of 209,670), from the capture model over the
  whole list (runs O8 and O10), under the 95% target after three attempts.
  8,466 memory-shadow faults (4.2%) set the limit, since no load can show
  them while the SRAMs are off in test mode; 2,452 faults change the shift in
  ways that the model cannot decide, 171 reach only output pads and 97 were
  aborted by the solver's time limit. The solver's limit is in wall time, so
  ``make scan-loads-stuck`` can give another file on another machine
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
  closes W24's open item. `make signoff RELEASE=3.0` was not run at the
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
  arc into `res_clk`, and the host check at the pads covers one reset and one
  sensor phase (runs/handoff.rst).
- The power check weighs the ring banks' read and write enables as
  independent, so its ring SRAM figure is 5.0 mW low; the IR run adds it
  back, and the integration notes size the core supply for 80.3 mW.
- Releases 1.0 to 3.0 keep the open items listed with them in
  doc/releases.rst.

## Use

The tools are the sign-off command `signoff`, the four tools described in
tools/README.rst (synthesis, place and route, simulation, equivalence) with
their versions and steps, OpenROAD-flow-scripts, OpenROAD, Verilator and the
IHP SG13G2 PDK under `$PDK_ROOT`. Build results go to build/, which is not
part of the repository.

| command | result |
|---|---|
| `sh .ci/run` | the test: bench, mutants and coverage, 3.1's bench on its patched sources, flow through global placement with its checks, equivalence, early sign-off, floorplan check |
| `make signoff` | release 3.0 from synthesis to GDS, then 3.1 as its metal-only ECO, sign-off of 3.1 and its own checks (with the GDS layer compare, the proof against 3.0's netlist, the enable fault simulation and the scan simulation with SDF); `SIGNOFF_FLAGS=--release` applies the release bars; `RELEASE=3.0` signs off 3.0 with 1.0's rebuilt layout for the frozen outline; `RELEASE=2.0`, `1.1` or `1.0` signs off that release in a work tree of its commit |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty, netlists, SPEF, SDC, IR reports, pinout and BIST logs in build/handoff, read back against sign-off, with a manifest |
| `make drc-full` | sign-off's DRC with the kit's extra rules on the final GDS (over an hour) |
| `make metal-eco`, `make metal-eco-layers`, `make eco-equiv-base`, `make gate-faults`, `make gate-test-mutant` | release 3.1 on 3.0's routed database, its GDS layers against 3.0's, its netlist against 3.0's with `test_mode` low, the enable fault simulation under the delivered loads, and its mutant |
| `make scan-loads`, `make scan-loads-targeted`, `make scan-loads-stuck`, `make fault-model`, `make stuck-faults`, `make stuck-fault-compare`, `make stuck-fault-causes` | the delivered scan loads (random and the committed enable and stuck-at ones), the enable and stuck-at loads made again from the routed netlist (about 35 minutes at 12 jobs for the stuck-at ones), the whole stuck-at list in the capture model with its coverage (about 7 minutes at 12 jobs), the sampled netlist fault simulation with the X-only faults again from both power-up values (about 30 hours of processor time for 1,200 faults), the model against that run fault by fault, and the cause of each fault it leaves undetected |
| `make release-build`, `make release-hashes` | 1.0 and 1.1 rebuilt from their commit, and their DEF and GDS compared with runs/release_hashes.csv |
| `make reset-network`, `make power-breakdown`, `make enable-duty` | the core reset's insertion delay and recovery, and power by group, on the final layout; clock gate duties and state writes in the workload on the RTL |
| `make port-timing`, `make host-sim`, `make bist-sim`, `make scan-sim-timed` | the result port against its targets, the host's capture at the pads, BIST and scan on the routed netlist with SDF at both corners |
| `make spare-distance`, `make ir-drop`, `make scan-chains` | spare island distance, IR reports and drop maps (after sign-off, from its power data), chain lists |
| `make synth`, `make place`, `make check-floorplan`, `make equiv-place` | synthesis, floorplan and placement, the floorplan and scan check, equivalence of the placed netlist |
| `make readme-picture` | the layout pictures in runs/ |

The release procedure is in doc/releases.rst. runs/runs.rst lists every run
with its record.
