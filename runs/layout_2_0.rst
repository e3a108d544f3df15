Layout of release 2.0
=====================

Release 2.0 is laid out from synthesis on 1.0's floorplan, with the spare
islands as a stage after global placement and the scan stitch (the
specification, Spare cells and metal revisions). Runs L1 to L9 each went from
synthesis or from the first changed stage to the stage named, on 8 threads in
a build folder of their own. Each change below answers the report of the run
before it.

L1: islands from the placed cells alone
---------------------------------------

The first cover served the cells of global placement at a radius of 180 um
(77 islands). The spare distance check on the placed DEF then failed:

.. code-block:: text

   distance largest: 346.92 um
     load_slew13071 sg13g2_buf_2 at (1363.44, 1846.53): 346.92 um, nearest spare_49
   cells over 200 um: 171
   spare distance: FAIL (171 logic cells over 200 um from a complete island)

Every cell over the limit was a repair buffer that placement added after the
island stage, most in the corridor between the state and ring strips, where
no cell stood at global placement. The cover now serves every free 10 um bin
of the rows as well (103 islands at 180 um). Two earlier attempts of the
stage stopped on their own messages: the phase register had no clock root
for the scan stitch (it is found through its clock multiplexer now), and
cells that global placement leaves over an SRAM were out of reach of every
site (they are counted at the nearest free row now).

L2, L3: hold in the shift view
------------------------------

The first shift view of the clock-tree stage kept the functional clocks and
port budgets beside the scan clocks. The repair then saw cross-clock hold
misses down to -1.515 ns, inserted 3,829 buffers and left functional setup
at -3.110 ns (estimate). The view now makes the scan clocks exclusive of the
functional clocks and holds the D pins out. With a margin of 0.2 ns it
inserted 3,640 buffers on scan data inputs, and with 0.12 ns 93.

L3 reached global route with -0.59 ns:

.. code-block:: text

   Startpoint: u_core.u_clk_rst.u_core_rst_sync.stage2_q$_DFF_PN0_
   Endpoint: u_core.ring_b3.bist_en_q$_DFF_PN0_ (recovery check)
   11.74 data arrival time, 11.15 data required time, -0.59 slack (VIOLATED)

The core reset reached the south SRAMs through a chain of about 40 buffers
(8 ns, against 2.6 ns in 1.0's layout), and the phase register at its end
missed its half-cycle recovery by 0.51 ns. Repair had strung the tree to
favour the phase register. The phase register now takes the reset from a
multiplexer of its own beside the synchroniser (0f628a2), and L4 reached
+1.31 ns at global route.

L4 to L6: hold, spacing and the revision pairs
----------------------------------------------

L4 ended with +0.047 ns of functional hold at the fast corner on the flow's
extraction, at the state SRAMs' data pins, as in 1.0. The ECO stage now
repairs hold to 0.12 ns on the extracted wires, and L5 ended with +0.147 ns
and the same setup (+1.367 ns).

L5's spare distance check failed on 14 cells at the top row of the north
slice channel beside the corridor, up to 212.5 um, where legalization had
spread the nearest islands over about 60 x 30 um. L6 used a radius of
170 um (119 islands). Its floorplan check failed on the revision pairs, whose
unused cells legalization had put 4 to 25 um from their partners.

A trial metal fix on L5 (run Y1, runs/metal_eco.rst) ran sign-off's timing
checks on that base and found hold in shift and capture at -0.68 ns (slow)
and -0.35 ns (fast) from the divider into the phase register. The phase
register's inverter and test multiplexer hung on core root 2 above the tree,
while the divider sat behind the delay that the SRAM clock stage puts in
front of the register trees.

L7: the phase cells on the divider's net
----------------------------------------

The clock-tree stage now moves the inverter and test multiplexer onto the
divider's own clock net once that delay is in, and the phase register beside
the divider, as the 1.1 ECO had placed them. A first attempt moved them
before the SRAM clock stage, which then tried to move the dont_touch
inverter behind its delay and stopped (ODB-0370). Sign-off's timing checks on
L7 (run X3):

.. code-block:: text

   setup/func/slow_1p08V_125C   1.2406 ns
   hold/func/fast_1p32V_m40C    0.11511 ns, c3_mean_gap[1] to state_a_hi B_DIN[1]
   hold/shift/fast_1p32V_m40C   0.076283 ns, u_rx_lane0.low_q[5] to u_rx_fifo.g_entry[6].pair_q[5]/D

The group 2 skew of 1.0 and 1.1 was gone (its scan data inputs now at
0.12 ns or more), and the worst shift path was a sensor lane's half-cycle
path, which runs from the falling-edge tree to the rising-edge tree and comes
on one edge in test mode. The shift view had held every D pin out. It now
holds out only the D pins with under 1 ns of functional setup slack, which
in L8 were none (the least was 1.319 ns at the clock-tree stage).

L7's spare distance check failed on 268 cells up to 303 um: two islands sited
in the register file's guide region had been pushed out of it into the
corridor. An island sited there now joins the region's group, and the fence
sorting leaves it there. The revision pairs are put on the nearest row,
abutting, and held FIRM.

L8, L9: the second island pass
------------------------------

L8 missed by 4 cells, up to 207.1 um, again at the top of the north channel.
A second pass of the island stage after the clock tree reads the islands
where legalization left them and covers the cells and free bins that no
complete island serves within 190 um. In L9 it added two islands.

.. list-table:: Layout runs of 2.0 (flow's own timing, slow corner setup, fast corner hold)
   :header-rows: 1

   * - run
     - islands
     - spare distance
     - global route
     - final setup, hold
   * - L1
     - 77
     - FAIL, 171 cells, 346.9 um (placed)
     - not run
     - not run
   * - L3
     - 103
     - not run
     - -0.59 ns
     - not run
   * - L4
     - 103
     - not run
     - +1.31 ns
     - +1.367, +0.047 ns
   * - L5
     - 104
     - FAIL, 14 cells, 212.5 um
     - +1.31 ns
     - +1.367, +0.147 ns
   * - L7
     - 119
     - FAIL, 268 cells, 303.1 um
     - +1.25 ns
     - +1.311, +0.130 ns
   * - L8
     - 119
     - FAIL, 4 cells, 207.1 um
     - not read
     - +1.481, +0.118 ns
   * - L9
     - 121
     - PASS, largest 185.9 um
     - not read
     - +1.471, +0.122 ns

The spare distance check on release 1.1's final DEF, rebuilt in run V1:

.. code-block:: text

   components: 183663
   logic cells: 31307
   spare cells: 0 (0.00 % of logic cells)
   islands: 0
   spare distance: FAIL (no complete spare island)

On L9:

.. code-block:: text

   logic cells: 32327
   spare cells: 1694 (5.24 % of logic cells)
   islands: 121
   complete islands: 121
   distance largest: 185.88 um
   distance 99th percentile: 171.90 um
   distance median: 105.06 um
   cells over 200 um: 0
   spare distance: PASS

The 1,694 spare cells are 1,210 gates and flops and 484 tie cells, so the
gates and flops alone are 3.7% of the 32,327 logic cells, against the 2% that
was asked for. An ideal cover of the 2.7 mm2 outside the SRAMs at 170 um
would take about 47 islands. The count is set by the narrow regions (the
110 um corridor, the 140 um slice channels and the 212 um side margins) and by
the rule that no island serves across an SRAM.
