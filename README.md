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

![Routed layout of release 3.0, run L14](runs/layout_routed.png)

## Release 3.1, in progress

Release 3.1 is a metal-only change on 3.0's routed database that puts every
clock gate's test enable on `scan_en` alone, so that scan capture tests the
gates' enables (the Ocala-FPR specification, Release 3.1). `make signoff` now
builds 3.0 and this change and signs off 3.1; `RELEASE=3.0` signs off 3.0.
3.1 is not yet released: its sign-off so far is run Z2 on a scratch build of
3.0's layout (runs/release_3_1.rst), not a release run from a fresh clone, and
its hand-off, whole DRC deck and rebuild are still to run. Until then 3.0
below is the released design.

## Release 3.0

Release 3.0 is the released design, a new base layer set for the package and
board of 1.0 to 2.0, with the function, ports and pins of 2.0. It gates the
clock of registers that load seldom (84% of the registers sit behind a clock
gate, against 41%), writes the high half of a pixel's state only when it
changes, lays the design out with fewer repair buffers and gives the core
reset a built tree (the Ocala-FPR specification, Release 3.0). It is signed
off by run W17, a whole `make signoff SIGNOFF_FLAGS=--release` from a fresh
copy of commit 7447de4 beside the working checkout, with the lock compared:
`SIGNOFF PASS ocala_fpr-v3_0: 31 passed`, the project's own scripts passing,
and `make handoff` reading back 105 of 105 items. A rebuild in another fresh
copy gave the same GDS file as the hand-off manifest (run V4). Its layout is that of run L14. The figures
below come from W17 unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| power at the workload | at most 92.0 mW (2.0: 102.1 mW) | 86.8 mW: core 75.3 mW (80.3 mW with the ring SRAM correction), pads 11.5 mW | W17, Q2 |
| cell area | at most 2.0's 667,247 um2, spares included | 663,789 um2 | W17 |
| core reset | latest pin under 4.167 ns after the earliest (slow); recovery 1 ns (slow); removal positive (fast) | 0.411 ns; +3.784 ns; +0.574 ns; capture +15.5 ns against its 20 ns bound | N3 |
| core clock, setup | 8.333 ns at the slow corner, 0.5 ns kept | +0.810 ns (func and bist, slow corner, extracted) | W17 |
| hold, every mode | at least +0.10 ns at both corners | +0.119 ns at the fast corner in func, bist, shift and capture | W17 |
| result port | 7.5 ns output delay into 8 pF; data changes at least 2.0 ns after the capturing `res_clk` edge | setup +2.614 ns, hold +1.478 ns over the 2.0 ns (slow corner); no host violation with SDF | W17 |
| throughput, latency | at most 1,100 cycles a shot, 28 cycles | 1,024, 22 | W17 |
| drop-in for 1.0 to 2.0 | same die, core, pads, pin order | ports, pins, pin order and outline equal 1.0's rebuilt final DEF | W17 |
| spare cells | an island within 200 um of every logic cell | 121 islands, largest distance 190.5 um | W17 |
| metal revision | set by metal and vias only | `ID` 0x0F30; the trial fix reads 0x0F31 and changes only Metal1 to Metal5 and Via1 to Via4 | Y3 |
| utilization, aspect | 53%, 1.0 to 1.3 (the outline is 1.0's) | 53.24% placed with the spares (52.59% without), 1.020 | W17 |
| scan | eight chains within 10 flops | 783 to 784 registers | W17 |
| hold buffers | under 10% of cell area | 4.49% | W17 |
| IR drop | 2% per rail at 1.25 x the higher load | 0.49% VDD, 0.29% VSS at 1.25 x 80.3 mW (functional peak at sign-off's power with the SRAM correction; shift 24.2 mW) | W17 |
| DRC, LVS, density, antennas | clean | pass; the kit's whole deck with its extra rules: 0 markers counted (900 inside the kit's pad cells are not) | W17, D5 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.0% of lines, 98.8% of branches; 28 of 30, 20 of 20 | W17 |
| cells | about 31,000 (an estimate) | 20,280 after synthesis | W17 |

Closed: the specification, interface, reviews and integration notes; the RTL
with all twelve SRAMs and 67 pads; the reference model and the self-checking
testbench; constraints for the four modes; synthesis, scan, floorplan, power
grid, placement, clock and reset trees, routing, ECO stage, seal ring and
fill; the spare islands and the revision field with a trial metal-only fix
on 3.0 (Y3); the hand-off views with their read-back; the whole DRC deck on
the release GDS; GDS files that a rebuild repeats; the IR run at sign-off's
power (I2, I3).

Open:
- The spare cells are 3.7% of the logic cells of 2.0's count, over the 2%
  asked, since the 200 um rule over the corridor, slice channels and side
  margins sets the count (runs/layout_2_0.rst).
- Most repair buffers are real: IHP's fanout limit of 8 alone needs over
  3,300 of them, and 3.0 has 4,725 against 5,515 in 2.0. Global routing's
  repair still adds about 130 buffers with no limit broken before it, for a
  cause not found (runs/repair_buffers.rst).
- Hold buffers rose from 1,924 to 3,130 (4.49% of the cell area), about 600
  of them from the shift view's repair on the routed database, which lifts
  shift and capture hold to the 0.10 ns goal (runs/layout_3_0.rst).
- Scan capture holds the new clock gates open, so a fault that holds a gate's
  enable low is found by the functional test and BIST, not by scan (design
  review G7). The 640 SRAM read registers still capture undefined values in
  scan and are masked; the chain order is new, so the tester's chain map and
  mask come from 3.0's `make scan-chains`.
- The outline is 1.0's for the drop-in, so the placed utilization is what
  3.0's cells give in it (53.25% with the spares, 52.60% without), not a
  chosen 53%.
- Sign-off's rtl check rests 15 of 22,343 compare points (the censor's window
  width) on random cycles. Two mutants survive, both acting only in test
  mode (runs/mutants.rst).
- The hand-off's Liberty models read the result port pessimistic and carry no
  arc into `res_clk`, and the host check at the pads covers one reset and one
  sensor phase (runs/handoff.rst).
- The power check weighs the ring banks' read and write enables as
  independent, so its ring SRAM figure is 5.0 mW low; the IR run adds it
  back, and the integration notes size the core supply for 80.3 mW.
- Releases 1.0, 1.1 and 2.0 keep the open items listed with them in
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
| `make signoff` | release 3.0 from synthesis to GDS, then 3.1 as its metal-only ECO, sign-off of 3.1 and its own checks (with the GDS layer compare, the proof against 3.0's netlist and the enable fault simulation); `SIGNOFF_FLAGS=--release` applies the release bars; `RELEASE=3.0` signs off 3.0 with 1.0's rebuilt layout for the frozen outline; `RELEASE=2.0`, `1.1` or `1.0` signs off that release in a work tree of its commit |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty, netlists, SPEF, SDC, IR reports, pinout and BIST logs in build/handoff, read back against sign-off, with a manifest |
| `make drc-full` | sign-off's DRC with the kit's extra rules on the final GDS (over an hour) |
| `make metal-eco`, `make metal-eco-layers`, `make eco-equiv-base`, `make gate-faults`, `make gate-test-mutant` | release 3.1 on 3.0's routed database, its GDS layers against 3.0's, its netlist against 3.0's with `test_mode` low, the enable fault simulation, and its mutant |
| `make release-build`, `make release-hashes` | 1.0 and 1.1 rebuilt from their commit, and their DEF and GDS compared with runs/release_hashes.csv |
| `make reset-network`, `make power-breakdown`, `make enable-duty` | the core reset's insertion delay and recovery, and power by group, on the final layout; clock gate duties and state writes in the workload on the RTL |
| `make port-timing`, `make host-sim`, `make bist-sim` | the result port against its targets, the host's capture at the pads, and BIST on the routed netlist |
| `make spare-distance`, `make ir-drop`, `make scan-chains` | spare island distance, IR reports and drop maps (after sign-off, from its power data), chain lists |
| `make synth`, `make place`, `make check-floorplan`, `make equiv-place` | synthesis, floorplan and placement, the floorplan and scan check, equivalence of the placed netlist |
| `make readme-picture` | the layout pictures in runs/ |

The release procedure is in doc/releases.rst. runs/runs.rst lists every run
with its record.
