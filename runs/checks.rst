Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input, and failed.

Floorplan check
---------------

scripts/check_floorplan.tcl was run (``make check-floorplan``) on a copy of the
P6 DEF in which state_a_lo's orientation was changed from N to FS::

    FAIL  orientations: 11 of 12 as planned state_a_lo
    floorplan check: 1 failed

On the unchanged DEF the same check passes with 12 of 12.

Pad ring and IR feed points
---------------------------

The floorplan check also holds the pads of the layout, in ring order, against
doc/pinout.rst, and the IR feed points of the twelve supply pads against the
``[power]`` sources of signoff/ocala_fpr.toml. The points are found by the
code that ``make power-sources`` runs (scripts/pad_points.tcl). The pad straps
are made at the floorplan, and the placed and the final DEF of W6 give the
same 14 points, those of the committed configuration, so both layouts are
checked. ``PINOUT_DOC`` and ``SIGNOFF_CONFIG`` name other copies of the two
files.

In these runs make got ``-o build/place/ocala_fpr.def``, because the rule of
the placed DEF hangs on the flow's force target and would write the placed
DEF again. The final DEF was checked through the flow's run target with
``LAYOUT_STAGE=final`` and ``LAYOUT_DEF=build/final/ocala_fpr.def``, as
``make floorplan-check`` runs it.

A copy of the configuration in which the first VDD point was moved 10 um
north, from y = 1533.995 to 1543.995 um::

    SIGNOFF_CONFIG=build/h_floor/bad/moved_point.toml make check-floorplan -o build/place/ocala_fpr.def

    FAIL  feed points: 14 found on the supply pads, not as in build/h_floor/bad/moved_point.toml
          VDD u_pad_vdd_e: configured TopMetal2 (2536.000, 1543.995), found TopMetal2 (2536.000, 1533.995)
    floorplan check: 1 failed

A copy of doc/pinout.rst in which pads 24 and 25 (scan_clk0 and scan_clk1)
were swapped::

    PINOUT_DOC=build/h_floor/bad/pinout_swapped.rst make check-floorplan -o build/place/ocala_fpr.def

    FAIL  pinout: 67 pads in ring order, not as in build/h_floor/bad/pinout_swapped.rst
          pad 24: pinout 24 u_pad_scan_clk1 scan_clk1 in sg13g2_IOPadIn south (1178.000, 105.000), layout 24 u_pad_scan_clk0 scan_clk0 in sg13g2_IOPadIn south (1022.000, 105.000)
          pad 25: pinout 25 u_pad_scan_clk0 scan_clk0 in sg13g2_IOPadIn south (1022.000, 105.000), layout 25 u_pad_scan_clk1 scan_clk1 in sg13g2_IOPadIn south (1178.000, 105.000)
    floorplan check: 1 failed

make exits with status 2 in both. The final DEF failed on the same two copies
with the same lines. On the committed files ``make check-floorplan`` and
``make floorplan-check SIGNOFF_STAGE=final`` pass on both layouts::

    pass  pinout: 67 pads in ring order, as in doc/pinout.rst
    pass  feed points: 14 found on the supply pads, as in signoff/ocala_fpr.toml
    floorplan check: passed

The check was also seen to fail on a configuration with two VSS points left
out (each named as missing from the configuration), on one that does not
parse as TOML, on a point with two values and on a missing file, and on a
pinout with an unreadable table line, without its table, without its last pad
and on a missing file.

Placement checks
----------------

flow/place_checks.tcl (``make ci-place``) was run with a copy of the functional
constraints that adds a false path to a pin that does not exist::

    FAIL 1 constraints match nothing
    placement checks: 1 failed

make then exits with status 2. Broken constraint copies were also seen to
fail the unconstrained-endpoint check while the flow was brought up; that run
was not kept.

Sign-off scripts
----------------

Each of the scripts behind ``make signoff`` was run once on a damaged copy:

- scan shift simulation: the scan inputs of two registers swapped in a copy of
  the placed netlist; chains 0 and 7 failed (444 of 906 and 472 of 907 bits
  differ) and so did their capture, while the other six chains passed;
- four-state reset run: the reset pin of ``u_spi.out_q[15]`` tied high; the run
  failed with an unknown ``spi_miso``;
- hold-buffer area: every buffer, inverter and delay cell of a post-tree layout
  counted as a hold buffer; it failed at 14.98%;
- IR drop: the TopMetal2 straps removed from the placed layout; VSS failed at
  27.00 mV (2.25%);
- floorplan check on the routed layout: state_a_lo turned from N to FS; it
  failed with 11 of 12 orientations as planned.

Not yet tried on a bad input: the macro legality and supply-pin parts of the
placement checks.

Fill without a seal ring
------------------------

scripts/seal_fill.py ended with ``raise SystemExit`` when it found no seal
ring, and KLayout took that as exit status 0 without writing the output, so a
missing seal ring would not have stopped the gds step. It now raises a
``RuntimeError``. Run on a GDS that holds one Activ box and no seal ring::

    ERROR: RuntimeError: no seal ring in empty.gds
    exit status 1

Result port checks of release 1.1
---------------------------------

``make port-timing`` (scripts/port_timing.tcl) holds the result port to the
targets of release 1.1. Run on release 1.0's layout F6 with W10's parasitics
and 1.0's constraints, it failed at both corners, as 1.0's data changes
within 0.22 ns of the ``res_clk`` edge::

    PORT FAIL slow_1p08V_125C: hold slack -0.657 ns on res_d[13] under 0 at the -2.0 ns budget
    PORT FAIL fast_1p32V_m40C: hold slack -1.776 ns on res_d[13] under 0 at the -2.0 ns budget

It also failed on a missing SPEF, on a SPEF of another layout, on constraints
that leave the port unconstrained, and on a ``res_clk`` with no traced
latency. On E2 with the parasitics of X1 it passed at the slow, typical and
fast corners.

``make host-sim`` samples ``res_d`` and ``res_valid`` on ``res_clk`` at the
pads of the routed netlist with SDF, and judges every transition against a
7.5 ns setup and a 2.0 ns hold window. Run on F6 with W10's parasitics (and
``+expect_id=0F02``), it failed at both corners while the testbench itself
passed::

    HOST violations: 0 setup, 53 hold
    host-sim slow_1p08V_125C: FAIL
    HOST worst margins: setup 8.125 ns, hold -1.517 ns
    HOST violations: 0 setup, 1462 hold
    host-sim fast_1p32V_m40C: FAIL

On E2 with X1's parasitics it passed with no violation: the data moved 5.51 to
6.28 ns after the edge at the slow corner and 4.45 to 5.01 ns at the fast one.
The simulation writes its SDF without derates or clock uncertainty, so its
margins are wider than the static ones.

The 1.1 testbench, run on the 1.0 RTL, failed every one of its runs on the
data's phase check (``result port changed ... 0.000 ns after the res_clk
rising edge, expected 4.167``), and the ``host`` and ``spi,shot_count`` runs
also on the ID.

Release 2.0 checks
------------------

``make spare-distance`` (scripts/spare_distance.py) on 1.1's final DEF,
rebuilt in V1, which has no spare cells::

    logic cells: 31307
    islands: 0
    spare distance: FAIL (no complete spare island)

On copies of that DEF with cells renamed into fake islands it failed on an
island missing two roles, on a COMPONENTS section cut short or miscounted, on
a missing LEF master and on a missing or garbled DEF, and passed once the limit was
raised over the largest distance. On the 2.0 layouts it failed in L1, L5, L7
and L8 (runs/layout_2_0.rst) and passed in L9.

The floorplan check's revision pair item failed in L6 and L7, where
legalization had put the open cell of each pair 4 to 25 um from its partner;
its spare flop item passed on every 2.0 layout. The scan chain items of
scripts/scan_chains.tcl and scripts/check_floorplan.tcl failed on L9 in W12
(``chain 0 register 27 has no clock root``), which found the phase register's
group missing behind the tree buffers of its own clock multiplexer. Both
passed once the group was traced through the multiplexer's test input.

``make metal-eco-layers`` (scripts/base_layers.py) compared 1.0's rebuilt GDS
with 1.1's, which adds 11 cells, and failed::

    1/0 base: 119 shapes differ, 113.82 um2
    5/0 base: 109 shapes differ, 119.92 um2
    6/0 base: 321 shapes differ, 8.22 um2
    base layers: FAIL (5 base layers differ: 1/0 5/0 6/0 14/0 31/0)

It passed on the trial fix against 2.0 in Y1 and Y2.

``make release-hashes`` (scripts/release_hashes.py) fails on every rebuild so
far, since each GDS file carries the dates of its writing (runs/release.rst).

``make reset-network`` (scripts/reset_network.tcl) ended with ``RESET FAIL``
and a failing target on a session given a SPEF path that did not exist
(``cannot read the parasitics``) and on the mode ``shift``, which it does not
measure (``mode shift is neither func nor capture``). It ran to ``RESET DONE``
in all four sessions on W13's layout (run N1).

scripts/power_breakdown.py failed on a copy of W13's power table with one
cell of an unknown type appended::

   FAIL  power breakdown: 1 rows in no group:
     u_core.u_regs.extra_cell (sg13g2_foo_1)

It also failed on a copy with a known 1 mW cell appended (``rows sum to
103.102 mW, report.json gives 102.102 mW``) and on a missing input file, and
passed on W13's table (run Q1).

The scan bench's check that every register holds its load bit after the
shift failed on a copy of the bench whose map from shift cycle to chain
position was one position off, with two loads of the delivered set::

   ERROR 96800.0 ns: load 0: 3112 registers do not hold their load bit after the shift
   ERROR 128280.0 ns: load 1: 3193 registers do not hold their load bit after the shift

It passed with the bench as committed on all 97 loads (run K6). ``make
scan-loads`` stopped with ``tests/cases/scan_loads_targeted.mem was not made
for 32 random loads of seed 1`` when asked for 32 random loads. ``make
stuck-faults`` failed with ``STUCK FAULTS FAIL: 1 of 18 fault runs did not
finish`` on a sample given a lane for a fault that was not drawn, reported a
chain hold buffer's stuck-at-0 as detected by the chain test, and reported a
stuck-at-1 on a hold buffer that feeds only a memory data input as missed. ``make
gate-faults`` fails on 3.0 (run J4).

The power-up check of ``make stuck-faults`` failed on a copy of the stuck-at
bench that does not call ``set_power_up``, named by ``SOURCE_DIR``, with one
fault::

   power-up check: 0 of the first 6256 unloaded bits differ between power-up 0 and 1, 5373 unknown without a power-up value, 0 known bits changed, 0 malformed lines
   STUCK FAULTS FAIL: the power-up value did not take effect in the fault-free runs

The target stopped there, before the fault runs. With the committed bench
5,373 bits differ and the check passes (run O2). On a copy of O2's results
with the output of one power-up run removed, the steps after the runs gave
(paths shortened)::

   broken power-up run 5, +define+STUCK_GROUP_0 +fault=7 +power_up=1 +reference=.../stuck_faults/fault_free_power_up_1: .../power_up_runs/rows/5
   STUCK FAULTS FAIL: 1 power-up runs did not finish, 1 X-only faults lack a run

and the summary left fault 7 X only.

The fault model of scripts/fault_sim.py failed on a chain map in which two
neighbouring registers of chain 0 had changed places, before judging any
fault (exit status 1)::

   model: u_core.u_mbist.addr_q[7]$_DFFE_PN0P_: shifts 1557 bits wrong, 0 unknown
   model: u_core.u_mbist.addr_q[0]$_DFFE_PN0P_: shifts 779 bits wrong, 0 unknown
   model: u_core.u_mbist.bist_addr[5]$_DFF_PN0_: shifts 778 bits wrong, 0 unknown
   FAULT MODEL FAIL: 3 registers or outputs do not shift in the fault-free chain test

It failed on a proofs file that calls a fault redundant which the chain test
detects (``clkbuf_0_u_core_u_gaphist__0001_`` A stuck-at-1, O1's fault 0)::

   proof contradicted: clkbuf_0_u_core_u_gaphist__0001_ A stuck-at-1 shows a difference
   FAULT MODEL FAIL: 1 faults proven untestable show a difference

With the committed chain map and proofs it passes these checks (runs O3 and
O8). ``make fault-model`` fails on the delivered set itself, since its test
coverage of 94.43% is under the 95% target (run O8). The comparison with a
netlist run failed on a copy of O1's verdicts in which fault 0 read missed::

   differs: 0 clkbuf_0_u_core_u_gaphist__0001_ A stuck-at-1: netlist missed , model detected the chain test
   FAULT MODEL FAIL: the model detects 1 faults that the netlist does not

and on O1's verdicts set against the 779 loads instead of O1's 97, where it
named 204 such faults. The sliced zero-delay scan simulation
joined two slices of 4 loads into an unload equal to the unsliced run's, bit
for bit; a slice whose chain-test capture differs from the others' fails the
join, which was not tried on a bad input.

Floorplan check items on the pending list
-----------------------------------------

The floorplan check reads rows ``floorplan-check/ITEM`` from signoff/pending.
On L15's placed layout, with the utilization row listed and a second row
added for the aspect, which passes, the check failed on the listed item that
passes::

   OPEN  utilization: 55.03% (at most 53 +1 in the outline of 1.0), pending: ...
   FAIL  aspect: 1.020 (1.0 to 1.3), but the pending list holds it as open
   floorplan check: 1 failed

With the utilization row taken out it failed on that item::

   FAIL  utilization: 55.03% (at most 53 +1 in the outline of 1.0)
   floorplan check: 1 failed

Sensor lane timing
------------------

scripts/sensor_timing.tcl was run on copies of itself with one defect each,
on a placed database: the uncertainty lost when the clock is rebuilt, a
waveform other than the one asked for, the falling-edge input delays dropped
and a false path added. Each made it fail. It also fails without a SPEF file
or a layout, and fails on hold when the placed database has no clock tree.

Repair bench
------------

Each defect of release 3.1 planted back into the RTL (tests/faults, sign-off's
faults check) fails its own run of ``make repair-bench``, and the sources of
3.1 fail all three runs (R4, runs/release_4_0.rst). The ``reset_snapshot``
run failed on all 16 bins on a copy of the RTL without the histogram
snapshot's reset, the fault that tests/faults/snapshot_reset_lost.patch plants
(R7)::

    reset_snapshot, first frames after the reset HIST_0: register 0x10 reads 14, expected 0
    reset_snapshot: BENCH FAIL: 16 errors

TopMetal2 deck
--------------

signoff/decks/topmetal2_wide.drc was run with KLayout, as sign-off's drc
check runs its own decks, on the GDS that tests/cases/topmetal2_wide_cases.py
writes. It marked the three cases that break TM2.bR (a wide pair 4 um apart
over 100 um, a wide and a narrow line 4 um apart over 60 um, a 4 um notch
beside a wide arm) and none of the other six. On release 4.0's layout L16
(GDS 331d54b4aafeb63b) it gave two markers, the TopMetal2 core rings along
the north and south sides (run D9, runs/release_4_0.rst).
