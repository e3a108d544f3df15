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

![Routed layout, run F6](runs/layout_routed.png)

**Release 1.0.** The chip is signed off at commit d9c2aa2 (tag v1.0 marks
the commit that adds its records). A whole `make signoff` under the release
bars (`SIGNOFF_FLAGS=--release`) from a fresh copy of that commit, run W10,
gave `SIGNOFF PASS ocala_fpr: 29 passed` in the functional, BIST, scan shift
and scan capture modes at the three corners, with the figures held to
runs/signoff.csv and no pending row, and the project's own scripts all passed.
`make handoff` then built the hand-off views from that run. The integration
notes (doc/integration.rst) describe the chip for module and test engineers,
and doc/pinout.rst lists the pads.

**Release 1.1.** The result port is centred on `res_clk`: `res_clk` now
rises a quarter of its period (4.167 ns) ahead of the result data, from a
phase register on the falling edge of `clk`, so the data changes at least
4.0 ns after the host's capturing edge at every corner instead of 0.22 ns
(doc/spec.rst, Result port clocking; doc/integration.rst, Clocks). The `ID`
register reads 0x0F03 (1.0: 0x0F02). 1.1 is an ECO on the routed database of
1.0, which stays as it is and is still built and signed off by `make`: the RTL
and test changes are patches in eco/, applied to a copy in build/eco/src, and
flow/eco_result_port.tcl adds 11 cells and routes 29 nets again (runs E2,
runs/eco.rst). Its sign-off configuration, signoff/ocala_fpr_eco.toml, holds
the same limits, a `[frozen]` table against 1.0's final DEF and the goal of
0.5 ns of setup slack. Run W11, a whole `make signoff`
under the release bars from a fresh copy of 4d5b451 (with the record rows of
703c54a), gave `SIGNOFF PASS ocala_fpr-v1_1: 30 passed` for 1.1 after `SIGNOFF PASS ocala_fpr: 29
passed` for 1.0, with the project's own scripts passing for both, and `make
handoff` then built and read back the views of both releases (105 of 105 items each; the 1.1 part after a fix of the read-back's hash lookup, aae0a3d, in the same copy). The tag v1.1 marks the commit that adds these records.

RTL freeze: the RTL was frozen at e78f3da and changed after it twice, each
time for a failing case. The second review of the plan brought 80f50fd
(reacquisition after rejected hits, writable shot count, descending row
order, a 32-entry result FIFO). The directed sweep of a `SHOT_COUNT` write
over a shot start (run R3) failed at the start cycle itself and brought
db11787, a one-cycle fix in issue, which is the RTL of the release. At 53%
utilization the core is 2,104.8 x 2,147.0 um and the die 2,825 x 2,866 um
(die_area_um2 8,096,450, under the goal of 8,100,000). The design has one
level, so flat timing is the sign-off timing.

## Targets and results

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

Release 1.1 keeps every figure above within the record's 2% except those
that the ECO moves, and adds its own targets:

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
separately on the release GDS (run D2, runs/drc_full.rst) and found nothing.

Open in release 1.1, none of them a miss of sign-off: the read-back timer
of the hand-off is openroad, since the layout tool's timer read the paths
captured on the falling edge of `clk` 55 to 58 ps apart from sign-off
(runs/handoff.rst, H2); the port check's figures come from the layout tool's
timer, up to 63 ps more pessimistic than sign-off; the 640 SRAM read data
registers capture undefined values in scan and must be masked
(doc/integration.rst, Scan test; runs/scan_capture.rst); the host check at
the pads covers one reset and one sensor phase.

Known limits of the checks:
- Sign-off's rtl check rests 14 of 22,295 compare points (the censor's window
  width) on 20,000 random cycles rather than a proof.
- Two mutants survive, both acting only in test mode (runs/mutants.rst).
- The fast-corner hold margin in shift and capture (+0.043 ns) comes from
  clock skew inside scan group 2, between core root 2 and the result clock
  tree, which the flow's hold repair under the functional constraints does
  not see (runs/hold.rst).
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
| `sh .ci/run` | the test: bench, mutants and coverage of both releases, flow through global placement with its checks, equivalence, early sign-off, floorplan check |
| `make signoff` | both releases in turn: the whole build of 1.0 to GDS, then 1.1's ECO on it, each with its sign-off run and own checks; `RELEASE=1.0` or `RELEASE=1.1` runs one; `SIGNOFF_FLAGS=--release` applies the release bars, `--record` renews runs/signoff.csv |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty models, netlists, SPEF, SDC, IR reports, pinout and BIST logs of each release in build/handoff (1.0) and build/handoff_v1_1 (1.1), read back against sign-off, with a manifest |
| `make eco-gds` | release 1.1: the patched sources, their synthesis and the ECO on 1.0's routed database, to the GDS in build/eco/final |
| `make port-timing` | the result port of 1.1 against its targets at each corner, with sign-off's parasitics |
| `make host-sim` | the host's capture of 1.1's result port at the pads, on the routed netlist with SDF at the slow and fast corners |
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
| `make readme-picture` | the placed and routed layout pictures in runs/ |
| `signoff run signoff/ocala_fpr.toml --only lock,design,bench,mutants` | bench and mutation checks |

Build results go to build/, which is not part of the repository.
