Hold repair and hold margin, T1 and T2
======================================

Both runs read the W6 layout (F4) as it stands in build/final, with the
parasitics that W6's sign-off extracted (``parasitics/`` of its run folder,
``run_final``). They time it as sign-off does: one mode and corner a session,
the mode's constraints with ``SIGNOFF_MODE`` set, so that func and bist hold
``scan_en`` at 0, propagated clocks, and removal and clock-gating checks. The
timer is the place-and-route tool's own, run through the flow's ``run``
target. T1 asks what hold repair costs the functional setup, T2 where the
hold margin at the fast corner comes from.

T1: functional setup through the hold buffers
---------------------------------------------

The final database holds 774 hold buffers (``hold<N>``). Nine come from the
setup repair of placement, 692 from hold repair in the clock-tree stage and 73
from the repair after global routing. Each buffer is traced forward over every
timing arc to the endpoints it sits in front of, and is sorted by them:

.. list-table:: Branch types
   :header-rows: 1

   * - branch
     - endpoints behind the buffer
   * - scan-in
     - only scan inputs (SCD)
   * - scan-enable
     - only scan enables (SCE of flops and clock gates)
   * - shared
     - scan inputs and functional pins
   * - functional
     - no scan pin (D pins, SRAM inputs, output pads)

For every buffer the worst setup path in func mode at the slow corner is
taken through it to its functional endpoints. Paths into SCD are timed in func
as well, because the timer does not tie the scan input's check to
``scan_en``, and they are listed apart.

The comparison before and after repair comes from the clock-tree stage run
again in build/h_hold, from a copy of ``3_place.odb`` with flow/config.mk and
the flow's hooks. A run-time copy of cts_repair.tcl writes a database just
before ``repair_timing_helper -hold`` and once after it, so both sides are
timed on the same estimated parasitics. The copy ran on 4 threads, where the
flow ran on 8. Its ``4_1_cts.odb`` is bit for bit the flow's (SHA-1
8e6d66fc...), and its log shows the same 692 hold buffers and the same slacks
(setup +0.582 ns, hold +0.100 ns). Before repair the 692 buffers are absent,
so the same paths are timed through the loads that each buffer now drives.

From ``build/timing/hold_cost.rpt``::

   clock-tree stage: the 692 buffers that hold repair added, estimated parasitics
   routed: every hold buffer of the final database, sign-off SPEF
   worst at the clock-tree stage: hold15335 (sg13g2_dlygate4sd3_1, functional), sen_d0[1] to
     u_core.u_rx_lane0.low_q[1]$_DFF_PN0_/D, 5.341 ns before repair, 3.824 ns after
   worst routed: hold15321 (sg13g2_dlygate4sd3_1, functional), sen_d0[0] to
     u_core.u_rx_lane0.low_q[0]$_DFF_PN0_/D, 2.868 ns
   scan-input paths through hold buffers, as func times them: worst 1.374 before, 0.582 after, 1.130 routed
   design worst setup slack: 1.011 before, 0.582 after, 0.955 routed
   buffers under 0.3 ns of functional setup slack: 0 before, 0 after, 0 routed

   buffer     cell                  from     branch        ends   before    after   routed      scd
   hold14727  sg13g2_dlygate4sd3_1  place    functional      55        -    3.781    3.527        -
   hold15319  sg13g2_dlygate4sd3_1  cts      scan-enable   6373        -        -        -        -
   hold15321  sg13g2_dlygate4sd3_1  cts      functional       8    5.352    4.565    2.868        -
   hold15360  sg13g2_dlygate4sd3_1  cts      shared          10    5.208    4.415    3.708    1.238
   hold15379  sg13g2_dlygate4sd3_1  cts      scan-in          1        -        -        -    7.099
   hold16517  sg13g2_dlygate4sd3_1  route    scan-in          1        -        -        -    6.126

.. list-table:: Functional setup slack through the hold buffers, func mode, slow corner (ns)
   :header-rows: 1

   * - branch
     - added at the tree
     - before, worst
     - before, median
     - after, worst
     - after, median
     - routed, count
     - routed, worst
     - routed, median
   * - functional
     - 681
     - 5.075
     - 7.265
     - 3.824
     - 6.452
     - 743
     - 2.868
     - 6.437
   * - shared
     - 7
     - 3.985
     - 5.208
     - 3.860
     - 4.415
     - 12
     - 3.383
     - 3.730
   * - scan-in
     - 2
     - no path
     - no path
     - no path
     - no path
     - 16
     - no path
     - no path
   * - scan-enable
     - 2
     - no path
     - no path
     - no path
     - no path
     - 3
     - no path
     - no path

Before and after are taken at the clock-tree stage on estimated parasitics,
the routed figures on the final database with sign-off's slow SPEF.

No functional path through a hold buffer comes near 0.3 ns, so no flow change
is proposed. The scan-in buffers pad only the scan branch, as the flow
intends, and the scan-enable buffers lie on the ``scan_en`` tree, which func
ties low. Six of the twelve shared buffers stand on the pad outputs of
``sen_d0[2]``, ``sen_d0[4]`` and ``sen_d0[6]``, which are both sensor-lane
inputs and the scan inputs of chains 2, 4 and 6. There they fix the lanes'
functional hold (0.8 ns minimum input delay) ahead of the split, and the scan
input follows along. The other six stand on register outputs that feed both
functional pins (SRAM mask and BIST data, ``res_d[0]``, the result FIFO
indices) and the next flop's scan input.

The worst functional case is a sensor lane input, the path that the buffers
exist for: ``sen_d0[1]`` to ``u_rx_lane0.low_q[1]`` lost 1.5 ns at the tree
(5.341 to 3.824 ns), and on the routed design ``sen_d0[0]`` to
``u_rx_lane0.low_q[0]`` has 2.868 ns, after global routing's repair added two
more delay cells on that lane (hold16527, hold16566). The design's worst setup
at the tree fell from 1.011 to 0.582 ns, and that path is not functional. It
is the scan input of chain 6, ``sen_d0[6]`` to
``u_regs.shot_count_value[4]/SCD``, through the shared hold15360 and
hold15361, which func times by the 8.333 ns bound from ``sen_clk`` to
``clk_core``. It reads 1.238 ns on the routed design, and the routed worst
setup (0.955 ns) is sign-off's functional path from slice a2 to ring_sum_a.

T2: hold at the fast corner
---------------------------

The ten worst hold endpoints of each mode were timed on the final database
with sign-off's fast SPEF, one mode a session. Latencies count from the
clock's edge at its port, skew is the capture latency less the launch latency,
and the data path runs from the launch clock pin to the endpoint. The
report.json figures and sign-off's own slack at each endpoint are read from
W6's run folder. Names below drop the ``u_core.`` prefix and the flop suffix.

.. list-table:: func and bist (the same paths, bist reads func's constraints), fast corner (ns)
   :header-rows: 1

   * - endpoint
     - startpoint
     - slack
     - sign-off
     - launch
     - capture
     - skew
     - data
   * - state_b_hi SRAM B_BIST_DIN[1]
     - state_b_hi.bist_data_q
     - 0.071
     - 0.067
     - 1.291
     - 1.137
     - -0.154
     - 0.218
   * - state_b_hi SRAM B_BIST_DIN[2]
     - state_b_hi.bist_data_q
     - 0.072
     - 0.068
     - 1.291
     - 1.137
     - -0.154
     - 0.218
   * - state_b_lo SRAM B_DIN[28]
     - u_censor.c3_rejects[2]
     - 0.079
     - 0.075
     - 1.311
     - 1.134
     - -0.178
     - 0.225
   * - state_b_lo SRAM B_DIN[21]
     - u_censor.c3_gap[2]
     - 0.080
     - 0.076
     - 1.314
     - 1.134
     - -0.180
     - 0.226
   * - state_b_lo SRAM B_DIN[26]
     - u_censor.c3_rejects[0]
     - 0.080
     - 0.076
     - 1.311
     - 1.134
     - -0.177
     - 0.227
   * - state_b_lo SRAM B_DIN[27]
     - u_censor.c3_rejects[1]
     - 0.082
     - 0.078
     - 1.311
     - 1.134
     - -0.177
     - 0.226
   * - state_b_lo SRAM B_DIN[22]
     - u_censor.c3_gap[3]
     - 0.084
     - 0.080
     - 1.314
     - 1.134
     - -0.181
     - 0.226
   * - state_b_lo SRAM B_DIN[23]
     - u_censor.c3_gap[4]
     - 0.084
     - 0.080
     - 1.316
     - 1.134
     - -0.183
     - 0.226
   * - state_a_lo SRAM B_DIN[28]
     - u_censor.c3_rejects[2]
     - 0.085
     - 0.081
     - 1.311
     - 1.134
     - -0.177
     - 0.229
   * - state_b_lo SRAM B_DIN[25]
     - u_censor.c3_gap[6]
     - 0.085
     - 0.081
     - 1.316
     - 1.134
     - -0.182
     - 0.225

Every path above is launched and captured by ``clk_core``, with 0.089 ns of
clock reconvergence credit and an SRAM hold time of 0.339 to 0.365 ns.

.. list-table:: shift and capture (the same paths, within 0.1 ps), fast corner (ns)
   :header-rows: 1

   * - endpoint
     - startpoint
     - slack
     - sign-off
     - launch
     - capture
     - skew
     - data
   * - u_tx.wr_index_seen_q[4]/SCD
     - u_tx.rd_index_seen_q[4]
     - 0.032
     - 0.026
     - 0.972
     - 1.165
     - 0.193
     - 0.140
   * - u_tx.second_beat_q/SCD
     - u_tx.g_entry[20].word_q[16]
     - 0.040
     - 0.034
     - 0.984
     - 1.165
     - 0.181
     - 0.137
   * - u_tx.rd_index_q[0]/SCD
     - u_tx.g_entry[18].word_q[10]
     - 0.042
     - 0.037
     - 0.983
     - 1.165
     - 0.182
     - 0.140
   * - u_tx.rd_index_q[1]/SCD
     - u_tx.rd_index_seen_q[1]
     - 0.043
     - 0.038
     - 0.979
     - 1.165
     - 0.186
     - 0.143
   * - u_tx.res_d_q[0]/SCD
     - u_tx.g_entry[19].word_q[30]
     - 0.044
     - 0.039
     - 0.985
     - 1.159
     - 0.174
     - 0.134
   * - u_tx.wr_lap_seen_q/SCD
     - u_tx.g_entry[9].word_q[28]
     - 0.046
     - 0.041
     - 0.987
     - 1.165
     - 0.177
     - 0.140
   * - u_tx.res_d_q[10]/SCD
     - u_tx.g_entry[0].word_q[25]
     - 0.047
     - 0.042
     - 0.988
     - 1.161
     - 0.173
     - 0.136
   * - u_clk_rst.u_res_rst_sync.stage1_q/SCD
     - u_gaphist.snapshot_q[6][10]
     - 0.051
     - 0.046
     - 0.988
     - 1.163
     - 0.175
     - 0.140
   * - u_tx.res_d_q[7]/SCD
     - u_tx.g_entry[16].word_q[30]
     - 0.052
     - 0.047
     - 0.991
     - 1.159
     - 0.167
     - 0.135
   * - u_tx.res_valid_q/SCD
     - u_tx.g_entry[3].word_q[18]
     - 0.052
     - 0.047
     - 0.992
     - 1.160
     - 0.168
     - 0.136

Every path above is launched and captured by ``scan_clk2``, with 0.038 ns of
clock reconvergence credit and a hold time of -0.096 to -0.098 ns.

The functional margin comes from short data paths. All ten func and bist
endpoints are data inputs of the two-port state SRAMs, whose hold time at the
fast corner (0.34 to 0.37 ns) exceeds the 0.22 ns from the launching clock pin.
The early SRAM clock leads the launching registers by 0.15 to 0.18 ns and
works for hold here. Hold repair aimed at 0.1 ns on estimated wires, and
+0.067 ns is left once extracted.

The shift and capture margin comes from tree skew inside scan group 2, not
from the stagger between groups, whose crossings keep a 10 ns window. All ten
paths run from a register on core root 2 (result FIFO entries and the read
index) to a register on the result clock tree behind ``u_res_mux`` (the
result port side of u_tx and the result reset synchroniser). In test mode
``scan_clk2`` drives both trees, which share only its pad. The capture side
lands 0.17 to 0.19 ns after the launch side, and the data path is the bare
clock-to-Q of 0.13 to 0.14 ns, since Q feeds the next flop's SCD directly.

A one-off timing of the worst path with the 5% derates set to 1 gave a skew
of 0.087 ns and a slack of +0.127 ns. Without derates the 32 registers of the
result tree stand 0.048 ns after the mean of root 2's 1,390 registers at the
fast corner (0.072 ns at the slow corner, where test_clocks.tcl had placed
them 0.040 ns after on estimated wires), and the launching registers lie up to
0.04 ns before that mean. The derates then act on two trees with no common
path and add about 0.1 ns. In func the same paths run from ``clk_core`` to
``clk_res``, whose trees are balanced, and ``u_tx.wr_index_seen_q[4]`` reads
+0.096 ns there (sign-off, fast corner). The flow's hold repair times func
only, so it never saw the test-mode skew, and no buffer pads these paths. A
second hold repair in the clock-tree hook under the shift constraints would
raise this margin. It is not needed for sign-off and was not tried.

The worst figures do not match report.json within 3 ps:

.. list-table:: Worst hold slack, fast corner (ns)
   :header-rows: 1

   * - mode
     - this run
     - report.json
     - difference
   * - func, bist
     - +0.0715
     - +0.0675
     - +4.0 ps
   * - shift
     - +0.0315
     - +0.0265
     - +5.1 ps
   * - capture
     - +0.0316
     - +0.0265
     - +5.1 ps

The endpoints and their order are sign-off's, and each of the forty rows
reads 4 to 5 ps more slack than sign-off's own slack at that endpoint. The
two timers differ at the group clock multiplexers, whose select is held by
``test_mode``. Sign-off's timer gives the output the slew of the deselected
input as well (early slew 0.019 ns at ``u_core_mux2.u_mux/X`` in shift against
0.031 ns here), so in sign-off's timing the first buffer after a multiplexer
switches sooner on the launch side and later on the capture side, and hold
reads less. Setup differs by 2.7 ps the other way, with a routed func worst of
0.955 ns here and 0.958 ns in sign-off.

Commands
--------

.. code-block:: text

   make hold-before
   make hold-cost SIGNOFF_RUN=build/signoff/run_final
   make hold-endpoints SIGNOFF_RUN=build/signoff/run_final

``hold-before`` took 43 s on 4 threads, ``hold-cost`` 6 s and
``hold-endpoints`` 9 s. Both report scripts fail when the SPEF cannot be read,
and hold_cost.tcl also fails when a database holds no hold buffers::

   make hold-cost SIGNOFF_RUN=build/signoff/run_missing
   FAIL  hold cost: cannot read the SPEF .../build/signoff/run_missing/parasitics/slow_1p08V_125C.spef

   make hold-endpoints SIGNOFF_RUN=build/signoff/run_missing
   FAIL  hold endpoints: cannot read the SPEF .../build/signoff/run_missing/parasitics/fast_1p32V_m40C.spef

   hold_cost.tcl on 2_floorplan.odb
   FAIL  hold cost: no hold buffers in .../base/2_floorplan.odb

make exits with status 2 in each.

Not checked
-----------

- T1 ran at the slow corner only and T2 at the fast corner only. The typical
  corner was not timed.
- The comparison before and after repair covers the 692 buffers of the
  clock-tree stage. The 9 from placement and the 73 from global routing have
  routed figures only.
- Paths that share a driver with a hold buffer but do not pass it, and that
  its input load slows, are not listed. The design's worst setup at each stage
  is given instead.
- The scan-in buffers were not sorted into crossings between scan groups and
  paths within one group.
- The derate-free timing of the worst shift path and the tree means were
  one-off runs, not part of the targets.
- No ten-worst path starts at an input port or ends at an output, so the
  endpoint script's handling of port paths was not exercised.
- Nothing in flow/ was changed.
