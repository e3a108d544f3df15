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

![Routed layout of release 4.0, run L19](runs/layout_routed.png)

## Release 4.0

Release 4.0 is the current release, a new base layer set in the die, core,
pads and pin order of release 1.0. It carries 3.1's clock gate test enable in
its RTL and mends three faults that 3.1 shows at its ports (the Ocala-FPR
specification, Release 4.0). The result FIFO holds two rows, so closing rows
that a short shot or a `SHOT_COUNT` write brings together queue instead of
losing results. The receive FIFO's write side samples the read pointer on the
rising `sen_clk` edge before each write, so a stopped sensor clock leaves no
stale full flag. A shot whose last pixel a receiver reset or a BIST run drops
is flagged short. `ID` reads 0x0F40, and the sensor lanes are timed at 50 MHz
with a duty cycle of 40% to 60%.

Release 4.0 is not signed off as a whole. Run W30, a whole `make signoff
SIGNOFF_FLAGS=--release` from a fresh clone of commit f39f55f with the lock
compared and every check run by make, gave `SIGNOFF PASS ocala_fpr-v4_0: 32
passed` under the release bars. Sign-off's drc check includes the project's
own deck for the kit's recommended rule TM2.bR (TopMetal2 space beside a line
wider than 5 um), which the kit's deck does not report on this layout
(signoff/decks/topmetal2_wide.drc). Two of the own scripts miss their targets
and stand on the pending list, so the summary reads OPEN: the stuck-at test
coverage (94.85% against 95%) and the placed utilization (54.98%, over the
54% that the floorplan check allows in 1.0's outline). `make handoff` read
back 105 of 105 items, with BIST passing and its planted fault found. The
figures below come from W30 unless another run is named. Release 3.1's
statement and targets are in doc/releases.rst, and the sources and scripts of
commit 30b34ff build and sign it off (`make signoff RELEASE=3.1`).

| target | specification | measured | run |
|---|---|---|---|
| closing rows that meet | no result lost; the documents give each row's offset | none lost with rows 1 and 0, 31 and 0, and 3 to 0 after short shots and a write; column 0 of a queued row at 112 and 173 core cycles, within the 280 stated; 3.1 lost 14 and 30 | R5, R4 |
| reset in mid-shot | every register at its reset value after `rst_n` | the 16 HIST registers read 0 in the first frames after a reset halfway through a shot; with the snapshot's reset taken out they read the old counts | R6, R7 |
| stopped `sen_clk` | a pair dropped only if the receive FIFO is full | 9 of 9 restarts after 8 to 60 one-pair shots and 1 to 6 us stops received whole; 3.1 failed 6 | R5, R4 |
| cut at the last pixel | `short_shot` set | set after a receiver reset and after BIST at `SHOT_CYCLES` 1,023; 3.1 left it clear | R5, R4 |
| sensor lanes | 50 MHz, 40% to 60% high, func and bist, both corners, 0.5 ns setup kept (slow), hold at least +0.10 ns | setup +1.455 ns at 40% and +1.187 ns at 60% (slow), hold +0.165 ns (fast); the half-cycle paths keep the margins from 35.2% to 63.4% high at the slow corner | W30 |
| core clock, setup | 8.333 ns at the slow corner, 0.5 ns kept | +1.297 ns (func and bist, slow corner, extracted) | W30 |
| hold, every mode | at least +0.10 ns at both corners | +0.112 ns in func and bist, +0.109 ns in shift and capture, at the fast corner | W30 |
| power at the workload | at most 92.0 mW | 86.8 mW (80.2 mW of core with the ring SRAM correction) | W30 |
| core reset | 3.0's spread, recovery and removal | spread 0.437 ns, recovery +3.832 ns (slow), removal +0.693 ns (fast) | N6 |
| result port | 7.5 ns output delay into 8 pF; data changes at least 2.0 ns after the capturing `res_clk` edge | setup +2.409 ns, hold +1.549 ns over the 2.0 ns (slow corner; +1.992 ns and +1.133 ns with `clk` at 45% and 55% high); no host violation with SDF | W30 |
| throughput, latency | at most 1,100 cycles a shot, 28 cycles | 1,024, 22 | W30 |
| drop-in | die, core, pads and pin order of 1.0 | ports, pins, pin order and outline equal 1.0's rebuilt final DEF | W30 |
| utilization, aspect | 53%, 1.0 to 1.3, in 1.0's outline | 54.98% placed with the spares (54.30% without), open; 1.020 | W30 |
| scan | eight chains within 10 flops; shift and capture simulated, with SDF at both corners | 911 to 912 registers; the 859 delivered loads shifted and captured without delays in 7 slices; a stated part (the chain test and 108 loads) with SDF: unload equal to the zero-delay unload at both corners (0 of 838,695 bits differ), no timing-check violation; the whole set with SDF not run | W30 |
| capture tests the gates | every enable fault outside the 12 SRAM read capture gates detected or proven untestable | 402 of 428 detected under the 859 loads; the 24 of the SRAM read capture gates X only; 2 missed, stuck-at-1 on `u_shot_gate` and `u_run_gate`, the two that a proof on 3.1 showed untestable (not proven again on 4.0) | W30 |
| production patterns | a chain test and at most 1,000 loads; 95% test coverage over the whole stuck-at list | a chain test and 859 loads (64 random, 46 enable, 749 stuck-at), 788,721 cycles or 31.55 ms at 25 MHz; test coverage 94.85%, fault coverage 90.94% over 239,000 faults in the capture model, under the target (pending); no netlist sample on 4.0 | O12, O13, W30 |
| spare cells | an island within 200 um of every logic cell | 126 islands, largest distance 181.1 um | W30 |
| hold buffers | under 10% of cell area | 5.72% (4,897 hold buffers) | W30 |
| IR drop | 2% per rail at 1.25 x the higher load | 0.48% VDD, 0.31% VSS at 1.25 x 80.2 mW (functional peak; shift 26.3 mW); sign-off's own drop check 0.38% | W30 |
| DRC, LVS, density, antennas | clean | pass, with the own TopMetal2 deck (TM2.bR, 0 markers); the kit's whole deck with its extra rules: 0 markers counted (900 inside the kit's pad cells are not) | W30, D11 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 98.99% of lines, 98.54% of branches, 27 of 30 and 20 of 20 mutants by the locked bench alone; survivors 16 and 21 act in test mode only, and 22 is caught by the repair bench | W30 |
| rebuild | the GDS of the hand-off repeated | GDS file equal to the hand-off manifest's (bf6e4a94712e5b49), rebuilt from synthesis on 4 threads and on 8 | V7, W30 |

Closed: the specification, interface, reviews and integration notes; the RTL
with all twelve SRAMs and 67 pads; the reference model, the self-checking
testbench and the repair bench; constraints for the four modes; synthesis,
scan, floorplan, power grid, placement, clock and reset trees, routing, seal
ring and fill; the spare islands and the revision field; the hand-off views
with their read-back; the IR run at sign-off's power; the production scan
patterns with the enable fault simulation and the whole-list fault model;
releases 1.0 to 3.1 built and signed off from the commits that made them.

Open:
- The placed utilization is 54.98%, over the 54% that the floorplan check
  allows in 1.0's outline, since the result FIFO of 64 results adds 1,024
  registers (about 78,000 um2 of cells). It is a pending row.
- The stuck-at test coverage of the delivered set is 94.85% of 229,147
  faults (fault coverage 90.94% of 239,000), from the capture model over the
  whole list (W30), under the 95% target. 8,740 memory-shadow faults (3.8%)
  set the limit, since no load can show them while the SRAMs are off in test
  mode. No netlist fault sample was run on 4.0; on 3.1 the model credited no
  fault that the netlist missed (O9).
- The 12 SRAM read capture gates stay covered by BIST alone, since their
  registers capture unknown data in test mode (24 enable faults).
- The timed scan simulation in sign-off runs a stated part of the set: the
  chain test, every 8th random load and every 8th later load. The whole set
  with SDF was not run.
- The read pointer sample's bit-0 mutant survives the locked bench, and
  only one of the repair bench's four backlog steps meets the read position
  at which it acts, so a change of the receive timing could move it off.
- The model sets a row's map bit when the row's last pixel is processed,
  the chip a few cycles later when its state is written back, as the
  specification's Row map says. A shot that follows a one-row shot back to
  back then reads one survivor fewer on the chip than in the model for its
  first pixels. The repair bench waits for the link to go idle there, and no
  bench checks that case.
- Releases 3.0 and 3.1 were built again at 30b34ff only as far as their GDS
  (D10) and not signed off again after 4.0's changes. The spare cells are
  1,764 in 126 islands of 10 cells and 4 tie cells, over the 2% asked, since
  the 200 um rule sets the count (W30). Under the locked bench alone three of
  sign-off's 30 mutants survive (W30): two act only in test mode, and the
  third is the read pointer sample's bit-0 mutant above.
- The ECO stage repairs hold to 0.14 ns on every endpoint, 40 ps over the
  goal, because sign-off's fast corner reads up to 30 ps less at the SRAM
  data pins (L18, L19). The margin is needed only at those pins, and it
  raised the hold buffers from 4.16% of the cell area at 0.12 ns (W29) to
  5.72% (W30).
- Sign-off's rtl check rests 15 of 25,418 compare points (the censor's window
  width) on random cycles. The hand-off's Liberty models read the result port
  pessimistic, and the power check weighs the ring banks' enables as
  independent, so its ring SRAM figure is about 5 mW low (runs/handoff.rst,
  runs/ir_load.rst).
- Releases 1.0 to 3.1 break the kit's recommended rule TM2.bR
  (`drc:rule/TM2.bR`): their TopMetal2 core rings run 4.0 um apart, and
  the own deck marks the north and south runs on the GDS of each (D10).
- Releases 1.0 to 3.1 keep the open items listed with them in
  doc/releases.rst.

## Use

The tools are the sign-off command `signoff`, the four tools described in
tools/README.rst (synthesis, place and route, simulation, equivalence) with
their versions and steps, OpenROAD-flow-scripts, OpenROAD, Verilator and the
IHP SG13G2 PDK under `$PDK_ROOT`. Build results go to build/, which is not
part of the repository.

| command | result |
|---|---|
| `sh .ci/run` | the test: bench, mutants and coverage, the repair bench, flow through global placement with its checks, equivalence, early sign-off, floorplan check |
| `make signoff` | release 4.0 from synthesis to GDS, with 1.0's rebuilt layout for the frozen outline, its sign-off and its own checks (scan simulation with and without SDF, enable fault simulation, fault model, repair bench, result port, sensor lanes, IR drop); `SIGNOFF_FLAGS=--release` applies the release bars; `RELEASE=3.1`, `3.0`, `2.0`, `1.1` or `1.0` signs off that release in a work tree of its commit (30b34ff for 3.1 and 3.0) |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty, netlists, SPEF, SDC, IR reports, pinout and BIST logs in build/handoff, read back against sign-off, with a manifest |
| `make drc-full` | sign-off's DRC with the kit's extra rules on the final GDS (over an hour) |
| `make gate-faults`, `make gate-test-mutant`, `make repair-bench` | the enable fault simulation under the delivered loads and its mutant; the repair bench on the RTL |
| `make scan-loads`, `make scan-loads-targeted`, `make scan-loads-stuck`, `make fault-model`, `make stuck-faults`, `make stuck-fault-compare`, `make stuck-fault-causes` | the delivered scan loads (random and the committed enable and stuck-at ones), the enable and stuck-at loads made again from the routed netlist (about 23 minutes at 8 jobs for the stuck-at ones), the whole stuck-at list in the capture model with its coverage (about 7 minutes at 12 jobs), the sampled netlist fault simulation with the X-only faults again from both power-up values (about 30 hours of processor time for 1,200 faults), the model against that run fault by fault, and the cause of each fault it leaves undetected |
| `make release-build`, `make release-hashes` | 1.0 and 1.1 rebuilt from their commit, and their DEF and GDS compared with runs/release_hashes.csv |
| `make reset-network`, `make power-breakdown`, `make enable-duty` | the core reset's insertion delay and recovery, and power by group, on the final layout; clock gate duties and state writes in the workload on the RTL |
| `make port-timing`, `make sensor-timing`, `make host-sim`, `make bist-sim`, `make scan-sim-timed` | the result port against its targets, the sensor lanes at the ends of the duty range, the host's capture at the pads, BIST and scan on the routed netlist with SDF at both corners |
| `make spare-distance`, `make ir-drop`, `make scan-chains` | spare island distance, IR reports and drop maps (after sign-off, from its power data), chain lists |
| `make synth`, `make place`, `make check-floorplan`, `make equiv-place` | synthesis, floorplan and placement, the floorplan and scan check, equivalence of the placed netlist |
| `make readme-picture` | the layout pictures in runs/ |

The release procedure is in doc/releases.rst. runs/runs.rst lists every run
with its record.
