# Ocala-FPR

Ocala-FPR is a first-photon ranging processor for SPAD flash lidar, built in
IHP SG13G2 for 120 MHz. It receives one 16-bit word per pixel and laser shot
from a 32 x 32 sensor on two DDR lanes, censors each pixel's first-photon time
against a window around the median of its own, upper and left estimates,
keeps the last 16 survivors of every pixel in eight single-port SRAMs, holds
the pixel state in four two-port SRAMs, and sends range, confidence and
background of one row per shot on a 16-bit result port. It is laid out flat as
one level, `ocala_fpr`, with a 67-pad ring. The design is described in
doc/spec.rst (Ocala-FPR specification), its ports and registers in
doc/interface.rst (Ocala-FPR interface), and the plan's two reviews in
doc/design_review.rst.

Release 2.0 is the current design: a new base layer set for the same package
and board, with spare-cell islands and a metal revision field, so that a
small logic fix after tape-out needs new metal and via masks only.

![Routed layout of release 2.0, run L9](runs/layout_routed.png)

The spare islands of the same layout, every other cell and wire left out
(run L9):

![Spare islands of release 2.0, run L9](runs/layout_spares.png)

**Release 2.0.** The RTL, constraints and testbench of 1.1 are carried into
the main sources, with a revision field of four tie pairs in the low bits of
`ID`, which reads 0x0F20 (doc/interface.rst, Registers). The layout is made
from synthesis on 1.0's floorplan, with the same die, core, pads, pin order
and pad positions (sign-off's frozen check against 1.0's final DEF). 121
spare islands of ten gates and flops and four tie cells stand within 200 um
of every logic cell of the core, none across an SRAM (doc/spec.rst, Spare
cells and metal revisions). A trial metal-only fix on the routed database
moves the revision to 1 and changes one register's logic with two spare
gates, and changes only Metal2 to Metal5 and their vias (runs/metal_eco.rst).
Release 2.0 is signed off by run W13 in a fresh copy of the repository, at
the release commit 8b58e12: `make signoff SIGNOFF_FLAGS=--release` gave
`SIGNOFF PASS ocala_fpr-v2_0: 30 passed` (record 21 of 21) with the
project's own scripts passing, and `make handoff` followed. The copy's layout
was built there by make while the last commits before 8b58e12 came in (the
stages from global placement were made again after 6544b32), and its final
DEF equals that of layout L9. The record rows come from run W12, the same
layout signed off with `--record`. The records of the release run are in the
commits that follow it.

**Release 1.1.** The result port is centred on `res_clk`: `res_clk`
rises a quarter of its period (4.167 ns) ahead of the result data, from a
phase register on the falling edge of `clk`, so the data changes at least
4.0 ns after the host's capturing edge at every corner instead of 0.22 ns
(doc/spec.rst, Result port clocking; doc/integration.rst, Clocks). The `ID`
register reads 0x0F03. 1.1 is an ECO on the routed database of 1.0: the RTL
and test changes were patches applied to a copy, and an ECO stage added 11
cells and routed 29 nets again (run E2, runs/eco.rst). It was released by run
W11, a whole `make signoff` under the release bars from a fresh copy of the
release commit 4d5b451 (with the record rows of 703c54a), which gave `SIGNOFF
PASS ocala_fpr-v1_1: 30 passed` after `SIGNOFF PASS ocala_fpr: 29 passed`
for 1.0, with the project's own scripts passing for both. `make handoff` then
read back the views of both releases (105 of 105 items each; the 1.1 part
after a fix of the read-back's hash lookup, aae0a3d). The records of 1.1 are
in commit 0be18ab.

**Release 1.0.** The chip was signed off at the release commit d9c2aa2 by
run W10, a whole `make signoff` under the release bars
(`SIGNOFF_FLAGS=--release`) from a fresh copy, which gave `SIGNOFF PASS
ocala_fpr: 29 passed` in the functional, BIST, scan shift and scan capture
modes at the three corners, with the own scripts passing. Its records are in
commits f1b2915 and d06ec90.

1.0 and 1.1 are still built from the repository: `make signoff RELEASE=1.0`
(or `1.1`) and `make handoff RELEASE=...` run in a git work tree of commit
0be18ab, whose own make includes build 1.0 from synthesis and 1.1 as its ECO,
and `make release-hashes` compares their rebuilt DEF and GDS with
runs/release_hashes.csv. The integration notes (doc/integration.rst)
describe the chip for module and test engineers, and doc/pinout.rst lists the
pads.

RTL freeze: the RTL was frozen at e78f3da and changed after it twice, each
time for a failing case. The second review of the plan brought 80f50fd
(reacquisition after rejected hits, writable shot count, descending row
order, a 32-entry result FIFO). The directed sweep of a `SHOT_COUNT` write
over a shot start (run R3) failed at the start cycle itself and brought
db11787, a one-cycle fix in issue, which is the RTL of 1.0. Release 1.1's
patch and 2.0's revision field came as planned changes with their own
reviews, and 2.0's layout brought one more change, 0f628a2: the res_clk phase
register takes the core reset from a multiplexer of its own, after its
half-cycle recovery failed at global route (runs/layout_2_0.rst, L3). At 53%
utilization the core is 2,104.8 x 2,147.0 um and the die 2,825 x 2,866 um
(die_area_um2 8,096,450, under the goal of 8,100,000). The design has one
level, so flat timing is the sign-off timing.

## Targets and results

Release 2.0, run W13 (sign-off) and L9 (layout):

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 8.333 ns at the slow corner, 0.5 ns kept for the result port | +1.195 ns (func and bist, slow corner, extracted) | W13 |
| hold, every mode | at least +0.10 ns at both corners | func and bist +0.118 ns, shift and capture +0.118 ns at the fast corner; +0.254 and +0.361 ns slow | W13 |
| result port setup | 7.5 ns output delay into 8 pF, 0.5 ns of slack at the slow corner | +2.562 ns (+2.146 ns with a 45% `clk` high time) | W13 |
| host hold | data changes at least 2.0 ns after the capturing `res_clk` edge | +1.206 ns over 2.0 ns at the slow corner, +1.536 ns fast; the data changes 3.21 to 6.60 ns after the edge | W13 |
| host capture at the pads | no violation with SDF | none at the slow and fast corners | W13 |
| throughput, latency | at most 1,100 cycles a shot, 28 cycles | 1,024, 22 | W13 |
| drop-in for 1.0 and 1.1 | same die, core, pads, pin order | frozen against 1.0's rebuilt final DEF: ports, pins, pin order, outline unchanged | W13 |
| spare cells | about 2% of the logic cells, a complete island within 200 um of every logic cell | 121 islands: 1,210 gates and flops (3.7% of 32,327 logic cells) and 484 tie cells; largest distance 185.9 um; the count is over the 2% (runs/layout_2_0.rst) | L9, W13 |
| utilization | 53% +-1 after placement | 53.67% with the spares, 53.01% without; 54.67% routed | W13 |
| metal revision | set by metal and vias only | `ID` 0x0F20; the trial fix reads 0x0F21 with only Metal2 to Metal5 and Via1 to Via4 changed | Y2 |
| cells | | 23,005 after synthesis (`synth_cells`) | W13 |
| scan | eight chains within 10 flops | 781 to 782 registers, spread 1; 242 spare flops outside the chains | W13 |
| hold buffers | under 10% of cell area | 2.72% (1,924 buffers, 18,124 um2) | W13 |
| IR drop | 2% per rail at 1.25 x the higher load | functional peak 81.3 mW against 20.7 mW in shift; 6.01 mV (0.50%) VDD, 3.66 mV (0.30%) VSS | W13 |
| DRC, LVS, density, antennas | clean | pass | W13 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 98.9% of lines, 98.8% of branches; 28 of 30, 20 of 20 | W13 |

Release 1.0, run W10 (release 1.1 kept these within the record's 2% except
where its ECO moved them):

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 8.333 ns at the slow corner | +0.952 ns (func and bist, slow corner, extracted) | W10 |
| hold, functional | clean at both corners | +0.068 ns (fast corner), +0.226 ns (slow) | W10 |
| hold, shift and capture | clean at both corners | +0.043 ns (fast corner), +0.221 ns (slow) | W10 |
| throughput | at most 1,100 core cycles a shot | 1,024 (`bench_shot_cycles`) | W10 |
| latency | at most 28 core cycles | 22 at the ports, without pad delays, for column 0 of every row (`bench_latency_cycles`) | W10 |
| cells | about 31,000, a planning estimate | 22,952 after synthesis (sign-off's `synth_cells`: 22,905 standard cells and 47 signal pads) at RING_DEPTH 16, the top of the accepted 12 to 16; nothing is added to reach the estimate | W10 |
| utilization | 53% | 53.02% after placement, 53.91% routed | F6 |
| aspect (height over width) | 1.0 to 1.3 | 1.020 | F6 |
| scan | eight chains within 10 flops | 781 to 782 registers, spread 1; shift simulation passes on the routed netlist | W10 |
| hold buffers | under 10% of cell area | 1.46% (822 buffers, 9,244 um2) | W10 |
| IR drop | 2% per rail at 1.25 x the higher load | functional peak 81.0 mW against 20.7 mW in shift; 6.26 mV (0.52%) on VDD and 3.69 mV (0.31%) on VSS at 1.25 x 81.0 mW | W10 |
| routing | clean | 0 router violations, antennas clean | W10 |
| DRC, LVS, density | clean | pass; the kit's whole deck with its extra rules passes too | W10, D2 |
| BIST on the routed netlist | twelve memories | all pass at the slow and fast corners with SDF; one planted fault flags its memory alone | W10 hand-off |
| coverage | 90% of lines and branches | 98.9% of lines, 98.8% of branches | W10 |
| mutants | 26 of 30 general, 14 of 20 control | 28 of 30, 20 of 20 | M4, W10 |

Release 1.1 added its own targets:

| target of 1.1 | specification | measured | run |
|---|---|---|---|
| result port setup | 7.5 ns output delay into 8 pF, at least 0.5 ns of slack at the slow corner | +1.342 ns (+0.926 ns with a 45% `clk` high time) | W11 |
| host hold | data changes no earlier than 2.0 ns after the capturing `res_clk` edge, every corner | +2.078 ns over 2.0 ns at the fast corner, +2.732 ns slow (+2.266 ns typical in X1); the data changes 4.08 to 7.82 ns after the edge | W11 |
| host capture at the pads | no setup or hold violation with SDF | none at the slow and fast corners; 1.0's netlist fails with 1,462 hold violations at the fast corner (runs/checks.rst) | W11 |
| design setup and hold | every mode at both corners | +0.627 ns setup (the reset's recovery into the phase register), +0.041 ns hold (shift, fast) | W11 |
| latency, throughput | at most 28 cycles, 1,100 cycles a shot | 22, 1,024 | W11 |
| frozen | ports, pins, pin order, outline, placement of 1.0 | 11 cells added, none removed, resized or moved, 35 nets routed again | W11 |
| cells | | 22,980 after synthesis (`synth_cells`) | W11 |
| scan | eight chains within 10 flops | 781 to 782 registers, shift simulation passes | W11 |
| hold buffers, IR drop | as 1.0 | 1.46%; VDD 6.26 mV (0.52%), VSS 3.70 mV at 1.25 x 81.1 mW | W11 |
| ID | tells 1.1 from 1.0 | 0x0F03 | W11 |

Figures come from the runs listed in runs/runs.rst, whose records say how
each was made. The latency is measured by the testbench at the chip's ports
with no pad delay; the specification's walk adds about 0.64 cycles for the
pads. The IR-drop figures are the project's own script on the routed grid fed
at the bond pads of the twelve supply pads; sign-off's own IR check, fed at
the pad wires, gave 0.479% on VDD and 0.274% on VSS at its workload power of
102.5 mW, which counts 11.6 mW of the pad cells.

## Status

Closed: the specification, interface, review tables and integration notes;
the full RTL with all twelve SRAMs and 67 pads; the reference model and the
self-checking testbench (twelve runs, passing from random start states too),
with the second review's five cases and the `SHOT_COUNT` sweep; constraints
for the four modes; synthesis; the floorplan with pad ring, SRAM strips,
slice fences and power grid; scan insertion and stitching; placement, clock
trees with the SRAM clocks about 0.9 ns early and the test-mode trees
balanced to the core, routing, an ECO stage for slew and timing, seal ring
and fill; equivalence of the placed netlist with the RTL; the mutation and
coverage bars; the scan shift, four-state reset and BIST simulations on the
routed netlist; IR reports of both loads; the hand-off views with their
read-back against sign-off; the release run.

Open: nothing is pending in sign-off. The kit's extra DRC rules are not part
of sign-off's release verdict for a design of over 10,000 cells; they ran
separately on 1.0's release GDS (run D2, runs/drc_full.rst) and found
nothing, and were not run on 2.0's.

Open in release 1.1, none of them a miss of sign-off: the read-back timer
of the hand-off is openroad, since the layout tool's timer read the paths
captured on the falling edge of `clk` 55 to 58 ps apart from sign-off
(runs/handoff.rst, H2); the port check's figures come from the layout tool's
timer, up to 63 ps more pessimistic than sign-off; the 640 SRAM read data
registers capture undefined values in scan and must be masked
(doc/integration.rst, Scan test; runs/scan_capture.rst); the host check at
the pads covers one reset and one sensor phase.

Open in release 2.0: the spare cells are 3.7% of the logic cells (5.2%
with their tie cells), over the 2% asked, since the 200 um rule over the
narrow corridor, slice channels and side margins sets the count
(runs/layout_2_0.rst). The GDS files of 1.0 and 1.1 rebuilt by `make
release-hashes` differ from run V1's in their header dates alone, which the
layout writer stamps, while their DEF files and their GDS streams with the
dates zeroed are equal (runs/release.rst). The hand-off manifests of W10 and
W11 were not kept, so the rebuilds are compared with V1, a rebuild of the
same commit. The scan chain positions of 2.0 differ from 1.1's, and the
tester's mask must be made from 2.0's `make scan-chains`.

Known limits of the checks:
- Sign-off's rtl check rests 14 of 22,295 compare points (the censor's window
  width) on 20,000 random cycles rather than a proof.
- Two mutants survive, both acting only in test mode (runs/mutants.rst).
- In 1.0 and 1.1 the fast-corner hold margin in shift and capture (+0.041 to
  +0.043 ns) came from clock skew inside scan group 2, between core root 2
  and the result clock tree, which the flow's hold repair under the
  functional constraints did not see (runs/hold.rst). 2.0 repairs hold in a
  shift view as well and has +0.118 ns.
- The Liberty models of the hand-off read the result port 0.15 to 0.40 ns
  pessimistic and carry no arc into `res_clk`, which a file beside each model
  gives (runs/handoff.rst).
- The IR feed points in signoff/ocala_fpr.toml and the pad table in
  doc/pinout.rst are generated from the final layout (`make power-sources`,
  `make pinout`), and the floorplan check fails while either differs from the
  layout.

## Use

The tools the project needs are the sign-off command `signoff`, the four tools
described in tools/README.rst (synthesis, place and route, simulation,
equivalence), OpenROAD-flow-scripts, OpenROAD, Verilator and the IHP SG13G2 PDK
under `$PDK_ROOT`. tools/README.rst lists their versions and which tool runs
each step.

| command | result |
|---|---|
| `sh .ci/run` | the test: bench, mutants and coverage, the trial fix's bench, flow through global placement with its checks, equivalence, early sign-off, floorplan check |
| `make signoff` | release 2.0: the whole build to GDS, 1.0's rebuilt layout for the frozen outline, sign-off and own checks; `RELEASE=1.0` or `RELEASE=1.1` signs off that release in the work tree of its commit; `SIGNOFF_FLAGS=--release` applies the release bars, `--record` renews runs/signoff.csv |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty models, netlists, SPEF, SDC, IR reports, pinout and BIST logs in build/handoff, read back against sign-off, with a manifest; `RELEASE=1.0` or `1.1` as for sign-off |
| `make release-build`, `make release-hashes` | 1.0 and 1.1 rebuilt from commit 0be18ab in build/releases/tree, and their DEF and GDS compared with runs/release_hashes.csv |
| `make metal-eco`, `make metal-eco-layers`, `make metal-eco-signoff` | the trial metal fix on 2.0's routed database (eco/metal_fix.patch), its GDS layers against 2.0's, and sign-off's checks of it |
| `make spare-distance` | the distance from every logic cell to a complete spare island, on the final DEF |
| `make port-timing` | the result port against its targets at each corner, with sign-off's parasitics |
| `make host-sim` | the host's capture of the result port at the pads, on the routed netlist with SDF at the slow and fast corners |
| `make drc-full` | sign-off's DRC with the kit's extra rules on the final GDS (over an hour) |
| `make bist-sim` | BIST through SPI on the routed netlist with SDF at the slow and fast corners |
| `make ir-drop` | IR reports and drop maps of the functional peak and scan shift |
| `make pinout LAYOUT_RUN=...` | the pad table of the final layout, for doc/pinout.rst |
| `make hold-cost`, `make hold-endpoints` | hold-repair cost to functional setup, and the worst hold endpoints per mode |
| `make synth` | synthesized netlist in build/synth |
| `make place` | floorplan and placement in build/pnr, placed DEF and timing in build/place |
| `make check-floorplan` | utilization, aspect, keep-outs, pad order against doc/pinout.rst, IR feed points against signoff/ocala_fpr.toml, macro orientation, layers and scan chains of the placed design |
| `make power-sources` | the IR feed points of the twelve supply pads, read from the final layout, for signoff/ocala_fpr.toml |
| `make equiv-place` | equivalence of the placed netlist with the RTL |
| `make readme-picture` | the placed and routed layout pictures and the picture of the spare islands in runs/ |
| `signoff run signoff/ocala_fpr.toml --only lock,design,bench,mutants` | bench and mutation checks |

Build results go to build/, which is not part of the repository.
