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
order are 3.0's, and `ID` reads 0x0F31. It is signed off by run W18, a whole
`make signoff SIGNOFF_FLAGS=--release` from a fresh clone of commit 4c251dc
beside the working checkout, with the lock compared: `SIGNOFF PASS
ocala_fpr-v3_1: 31 passed`, the project's own scripts passing, and `make
handoff` reading back 105 of 105 items. The kit's whole DRC deck passed on its
GDS (D7), and a rebuild in another fresh clone of the same commit gave the
manifest's GDS file (V5). Release 3.0's statement and targets are in
doc/releases.rst. The figures below come from W18 (commit 4c251dc) unless
another run is named. The test program's runs J3, J4, K6, O1 and O2 read
W18's build at commits fa6613c to 2273157 (runs/test_program.rst).

| target | specification | measured | run |
|---|---|---|---|
| metal only | GDS differs from 3.0's in Metal1 to Metal5 and Via1 to Via4 alone, fill included | base layers, ports, pins, pin order and outline equal 3.0's final layout; only Metal2 to Metal5 and Via1 to Via4 differ | W18 |
| function unchanged | equivalent to 3.0's netlist with `test_mode` low; `ID` 0x0F31 | EQUIVALENT; equivalent to the patched RTL; `ID` 0x0F31 after reset | W18 |
| capture tests the gates | every enable fault outside the 12 SRAM read capture gates detected by the delivered loads, or proven untestable; 3.0 counted | 338 of 340 detected, the other 2 proven untestable (stuck-at-1 on gates whose registers hold their value while shut); 3.0: 0 of 364, and the check fails as it must | J3, J4 |
| scan | eight chains within 10 flops; shift and capture simulated, with SDF at both corners | 783 to 784 registers; the 97 delivered loads shifted and captured, timed unload equal to the zero-delay unload at both corners | W18, K6 |
| production patterns | a chain test and loads for a stated test time; a sampled stuck-at figure, stated as an estimate | a chain test and 64 random and 33 targeted loads, 78,691 cycles or 3.15 ms at 25 MHz; a sample of 1,200 stuck-at pin faults: 812 detected, 67.7% (95% interval 65.0 to 70.3%), an estimate; of the 104 X only, 91 detected by the chain test from both power-up values, which gives 903, 75.3% (72.7 to 77.6%); 13 X only, listed apart | K6, O1, O2 |
| core clock, setup | 8.333 ns at the slow corner, 0.5 ns kept | +0.810 ns (func and bist, slow corner, extracted) | W18 |
| hold, every mode | at least +0.10 ns at both corners | +0.119 ns in func, bist, shift and capture at the fast corner | W18 |
| power at the workload | at most 92.0 mW | 86.8 mW (80.3 mW of core with the ring SRAM correction) | W18 |
| cell area | at most 667,247 um2, spares included | 663,789 um2 | W18 |
| core reset | 3.0's spread, recovery and removal | spread 0.451 ns, recovery +3.786 ns (slow), removal +0.583 ns (fast) | N4 |
| result port | 7.5 ns output delay into 8 pF; data changes at least 2.0 ns after the capturing `res_clk` edge | setup +2.614 ns, hold +1.478 ns over the 2.0 ns (slow corner); no host violation with SDF | W18 |
| throughput, latency | at most 1,100 cycles a shot, 28 cycles | 1,024, 22 | W18 |
| spare cells | an island within 200 um of every logic cell | largest distance 190.5 um | W18 |
| hold buffers | under 10% of cell area | 4.49% | W18 |
| IR drop | 2% per rail at 1.25 x the higher load | 0.49% VDD, 0.29% VSS at 1.25 x 80.3 mW (functional peak; shift 24.1 mW) | W18 |
| DRC, LVS, density, antennas | clean | pass; the kit's whole deck with its extra rules: 0 markers counted (900 inside the kit's pad cells are not) | W18, D7 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.0% of lines, 98.5% of branches; 28 of 30, 20 of 20 | W18 |
| rebuild | the GDS of the hand-off repeated | GDS file equal to the hand-off manifest's (9f533d5dda74c173) | V5 |

Closed: the specification, interface, reviews and integration notes; the RTL
with all twelve SRAMs and 67 pads; the reference model and the self-checking
testbench; constraints for the four modes; synthesis, scan, floorplan, power
grid, placement, clock and reset trees, routing, seal ring and fill; the
spare islands and the revision field; the metal-only ECO stage of 3.1 with
its layer compare, proof against 3.0 and enable fault simulation; the hand-off
views with their read-back; the IR run at sign-off's power; the production
scan patterns with their enable fault and sampled stuck-at figures
(runs/test_program.rst); releases 1.0, 1.1 and 2.0 built and signed off again
from the current Makefile, each with `SIGNOFF PASS` and its own scripts
passing (W21 to W23).

Open:
- The 12 SRAM read capture gates stay covered by BIST alone, since their
  registers capture unknown data in test mode (24 enable faults).
- The sampled stuck-at coverage of the delivered set is 75.3% (95% interval
  72.7 to 77.6%, runs O1 and O2) with the 91 faults that the chain test
  detects from both power-up values, and 67.7% without them. Of the 284
  missed faults, 201 are random-resistant (a load exists that the set lacks),
  43 redundant, 24 reach only memory inputs, 15 lie in test-mode logic and 1
  in pad logic. 13 more stay X only, 10 of them behind the memories' unknown
  outputs (runs/test_program.rst).
- Capture power was not compared with 3.0, since sign-off's power check runs
  the functional workload only.
- `make signoff RELEASE=3.0` after the Makefile changed (W24) gave `SIGNOFF
  PASS ocala_fpr-v3_0: 31 passed` with the lock compared and every own script
  passing but the timed scan simulation of the 97 loads, which was stopped
  for time (about 100 minutes a corner) and was not run on 3.0.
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
| `make scan-loads`, `make scan-loads-targeted`, `make stuck-faults`, `make stuck-fault-causes` | the delivered scan loads (random and the committed targeted ones), the targeted loads made again from the routed netlist, the sampled stuck-at fault simulation with the X-only faults again from both power-up values (2 to 4 hours at 7 to 9 jobs), and the cause of each fault it leaves undetected |
| `make release-build`, `make release-hashes` | 1.0 and 1.1 rebuilt from their commit, and their DEF and GDS compared with runs/release_hashes.csv |
| `make reset-network`, `make power-breakdown`, `make enable-duty` | the core reset's insertion delay and recovery, and power by group, on the final layout; clock gate duties and state writes in the workload on the RTL |
| `make port-timing`, `make host-sim`, `make bist-sim`, `make scan-sim-timed` | the result port against its targets, the host's capture at the pads, BIST and scan on the routed netlist with SDF at both corners |
| `make spare-distance`, `make ir-drop`, `make scan-chains` | spare island distance, IR reports and drop maps (after sign-off, from its power data), chain lists |
| `make synth`, `make place`, `make check-floorplan`, `make equiv-place` | synthesis, floorplan and placement, the floorplan and scan check, equivalence of the placed netlist |
| `make readme-picture` | the layout pictures in runs/ |

The release procedure is in doc/releases.rst. runs/runs.rst lists every run
with its record.
