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

![Routed layout of release 2.0, run L9](runs/layout_routed.png)

## Release 2.0

Release 2.0 is the current design, a new base layer set for 1.0's package and
board with spare-cell islands and a metal revision field. It is signed off by
run W14, a whole `make signoff SIGNOFF_FLAGS=--release` from a fresh copy of
commit 6e634b3 beside the working checkout, with the lock compared:
`SIGNOFF PASS ocala_fpr-v2_0: 31 passed`, the project's own scripts passing,
and `make handoff` reading back 105 of 105 items. Its layout is that of run L9
and of the first release run W13 (commit 8b58e12). The figures below come
from W14 unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 8.333 ns at the slow corner, 0.5 ns kept | +1.195 ns (func and bist, slow corner, extracted) | W14 |
| hold, every mode | at least +0.10 ns at both corners | +0.118 ns at the fast corner in func, bist, shift and capture | W14 |
| result port | 7.5 ns output delay into 8 pF; data changes at least 2.0 ns after the capturing `res_clk` edge | setup +2.562 ns, hold +1.206 ns over the 2.0 ns (slow corner); no host violation with SDF | W14 |
| throughput, latency | at most 1,100 cycles a shot, 28 cycles | 1,024, 22 | W14 |
| drop-in for 1.0 and 1.1 | same die, core, pads, pin order | ports, pins, pin order and outline equal 1.0's rebuilt final DEF | W14 |
| spare cells | about 2% of the logic cells, an island within 200 um of every logic cell | 121 islands, 1,210 gates and flops (3.7% of 32,327) and 484 tie cells; largest distance 185.9 um | W14 |
| metal revision | set by metal and vias only | `ID` 0x0F20; the trial fix reads 0x0F21 and changes Metal2 to Metal5 and Via1 to Via4 only | Y2 |
| utilization, aspect | 53%, 1.0 to 1.3 | 53.67% placed with the spares (53.01% without), 1.020 | W14 |
| scan | eight chains within 10 flops | 781 to 782 registers | W14 |
| hold buffers | under 10% of cell area | 2.72% | W14 |
| IR drop | 2% per rail at 1.25 x the higher load | 0.50% VDD, 0.30% VSS at 1.25 x 81.3 mW (functional peak; shift 20.7 mW) | W14 |
| DRC, LVS, density, antennas | clean | pass; the kit's whole deck with its extra rules: 0 markers counted (900 inside the kit's pad cells are not) | W14, D3 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 98.9% of lines, 98.8% of branches; 28 of 30, 20 of 20 | W14 |
| cells, power | about 31,000 (an estimate) | 23,005 after synthesis; 102.1 mW at the workload (typical corner) | W14 |

Closed: the specification, interface, reviews and integration notes; the RTL
with all twelve SRAMs and 67 pads; the reference model and the self-checking
testbench; constraints for the four modes; synthesis, scan, floorplan, power
grid, placement, clock trees, routing, ECO stage, seal ring and fill; the
spare islands and the revision field with a trial metal-only fix; the
hand-off views with their read-back; the whole DRC deck on the release GDS;
GDS files that a rebuild repeats (run V3).

Open:
- The spare cells are 3.7% of the logic cells (5.2% with their tie cells),
  over the 2% asked, since the 200 um rule over the narrow corridor, slice
  channels and side margins sets the count (runs/layout_2_0.rst).
- The core reset's latest pin releases 5.1 ns after its earliest at the slow
  corner, over half a core period, though every recovery check passes by at
  least 1.6 ns. A built reset tree is proposed for the next base layer set
  (runs/reset_2_0.rst, N1).
- Timing repair moves a few slice cells out of their fences, and the flow
  legalized them back, so 2.0's setup estimate after the clock tree read
  -7.0 ns and global routing added 443 buffers on paths that met. The flow's
  `FENCE_FOLLOWS_REPAIR` setting cures it (run L10) and is off in 2.0, whose
  layout it would change (runs/cts_estimate.rst).
- The GDS files of W13, and of 1.0 and 1.1 rebuilt by `make
  release-hashes`, carry the date of writing, so they equal their references
  in content only (runs/release.rst, V2). The hand-off manifests of W10 and
  W11 were not kept.
- Sign-off's rtl check rests 14 of 22,295 compare points (the censor's
  window width) on random cycles. Two mutants survive, both acting only in
  test mode (runs/mutants.rst).
- The 640 SRAM read data registers capture undefined values in scan and must
  be masked. The chain order of 2.0 is new, so the tester's mask comes from
  2.0's `make scan-chains` (doc/integration.rst, Scan test).
- The hand-off's Liberty models read the result port 0.15 to 0.40 ns
  pessimistic and carry no arc into `res_clk`. The hand-off's read-back times
  with openroad, since the layout tool's timer read the paths captured on the
  falling edge of `clk` 55 to 58 ps apart from sign-off. The port check's
  timer reads up to 63 ps more pessimistic than sign-off, and the host check
  at the pads covers one reset and one sensor phase (runs/handoff.rst).
- The project's IR run takes 81.3 mW for the core at the functional peak,
  where sign-off's power check gives 90.6 mW, and the ring SRAMs there read
  about 5 mW low, since the check weighs their read and write enables as
  independent. Scaled to 95.6 mW the drop is about 0.59%, under the 2%
  (runs/power_2_0.rst, Q1). The difference between the two runs was not
  traced.
- Releases 1.0 and 1.1 keep the open items listed with them in
  doc/releases.rst.

## Use

The tools are the sign-off command `signoff`, the four tools described in
tools/README.rst (synthesis, place and route, simulation, equivalence) with
their versions and steps, OpenROAD-flow-scripts, OpenROAD, Verilator and the
IHP SG13G2 PDK under `$PDK_ROOT`. Build results go to build/, which is not
part of the repository.

| command | result |
|---|---|
| `sh .ci/run` | the test: bench, mutants and coverage, the trial fix's bench, flow through global placement with its checks, equivalence, early sign-off, floorplan check |
| `make signoff` | release 2.0 from synthesis to GDS, 1.0's rebuilt layout for the frozen outline, sign-off and the own checks; `SIGNOFF_FLAGS=--release` applies the release bars; `RELEASE=1.0` or `1.1` signs off that release in a work tree of its commit |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty, netlists, SPEF, SDC, IR reports, pinout and BIST logs in build/handoff, read back against sign-off, with a manifest |
| `make drc-full` | sign-off's DRC with the kit's extra rules on the final GDS (over an hour) |
| `make metal-eco`, `make metal-eco-layers`, `make metal-eco-signoff` | the trial metal fix on 2.0's routed database, its GDS layers against 2.0's, and its sign-off checks |
| `make release-build`, `make release-hashes` | 1.0 and 1.1 rebuilt from their commit, and their DEF and GDS compared with runs/release_hashes.csv |
| `make reset-network`, `make power-breakdown` | the core reset's insertion delay and recovery, and power by group, on the final layout |
| `make port-timing`, `make host-sim`, `make bist-sim` | the result port against its targets, the host's capture at the pads, and BIST on the routed netlist |
| `make spare-distance`, `make ir-drop`, `make scan-chains` | spare island distance, IR reports and drop maps, chain lists |
| `make synth`, `make place`, `make check-floorplan`, `make equiv-place` | synthesis, floorplan and placement, the floorplan and scan check, equivalence of the placed netlist |
| `make readme-picture` | the layout pictures in runs/ |

The release procedure is in doc/releases.rst. runs/runs.rst lists every run
with its record.
