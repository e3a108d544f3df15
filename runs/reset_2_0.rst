Core reset network of release 2.0, N1
=====================================

The core reset leaves the synchroniser ``u_core_rst_sync`` on the group 3
clock, passes the test multiplexer ``u_core_rst_mux`` and reaches 769
asynchronous reset pins (``RESET_B``) in the core. Synthesis gives it no tree,
so the buffers on it are those that the flow's repair inserted. Run N1
measures that net in release 2.0's final layout as it stands, and changes
nothing in the design or the layout.

N1 read the release copy of run W13 (release commit 8b58e12): the final
database ``build/final/ocala_fpr.odb``, the parasitics that sign-off extracted
for the slow and fast corners (``parasitics/`` of ``build/signoff/run_final``)
and, for comparison, the timing facts of that sign-off run (``timing/``, modes
func, capture, bist and shift at both corners). The placement of the
synchroniser and the farthest pins was read from ``build/final/ocala_fpr.def``.
The constraints of the working tree equal those of 8b58e12.

Method
------

``make reset-network`` runs scripts/reset_network.tcl once for each corner
and mode, four sessions in all, with the timer of the place-and-route tool on
4 threads. Each session reads the mode's constraints with ``SIGNOFF_MODE`` set,
propagates the clocks and reads the corner's SPEF. It fails if a net of the
reset network has no parasitics. The net is traced from the multiplexer output
through every buffer and inverter to the reset pins, and back from the
selected multiplexer input to its source: the synchroniser's output in func
mode and the ``rst_n`` port in capture mode, where ``test_mode`` is 1 and the
synchroniser is not selected.

Insertion delay is the late rising arrival at a reset pin less that at the
source, since the release is the rising edge. Levels count the buffers and
inverters between the source and the pin, the multiplexer not included. The
worst recovery and removal slack is taken over the 769 pins. The 27 SPI request
registers that the core reset clears are clocked by ``spi_sclk`` and are
checked against the 8.333 ns crossing bound of the constraints rather than by a
recovery check.

Results
-------

The net holds 207 buffers (1,828.9 um2) behind the multiplexer and none
between the synchroniser and the multiplexer. In capture mode ``rst_n`` passes
10 more buffers between its pad and the multiplexer. Every load of the net is a
reset pin. Pins are named below ``u_core`` and are the ``RESET_B`` pins of the
named registers.

.. list-table:: Core reset network of W13's final layout
   :header-rows: 1

   * - corner
     - mode
     - earliest (ns, levels)
     - latest (ns, levels)
     - spread (ns)
     - most levels
     - worst recovery (ns)
     - worst removal (ns)
   * - slow
     - func
     - 0.572, 2, ``u_spi.req_wdata[6]``
     - 5.708, 31, ``u_slice_b3.stage_q[5]``
     - 5.137
     - 31
     - +1.605, ``u_slice_b3.stage_q[6]``
     - +0.762, ``u_gaphist.snapshot_q[3][8]``
   * - slow
     - capture
     - 2.534, 12, ``u_spi.req_wdata[6]``
     - 7.670, 41, ``u_slice_b3.stage_q[5]``
     - 5.137
     - 41
     - +12.076 against the 20 ns bound, ``u_slice_b3.stage_q[5]``
     - not checked
   * - fast
     - func
     - 0.229, 2, ``u_spi.req_wdata[6]``
     - 2.237, 31, ``u_slice_b3.stage_q[5]``
     - 2.008
     - 31
     - +5.588, ``u_slice_b3.stage_q[6]``
     - +0.278, ``u_gaphist.snapshot_q[3][8]``
   * - fast
     - capture
     - 1.035, 12, ``u_spi.req_wdata[6]``
     - 3.043, 41, ``u_slice_b3.stage_q[5]``
     - 2.008
     - 41
     - +16.863 against the 20 ns bound, ``u_slice_b3.stage_q[5]``
     - not checked

In capture mode ``rst_n`` has no clock, so its paths to the reset pins are
checked only against the 20 ns bound of the tester constraints, and their hold
is a false path. The capture figures are counted from the ``rst_n`` port, so
they hold the pad and the 10 buffers before the multiplexer.

The spread comes from the south half of the SRAM field. The group B ring
slices and ring SRAM wrappers (48 pins) are reached after 4.1 to 5.7 ns at the
slow corner, with 25 to 31 levels to the deepest pin of each unit. Every other
unit lies within 0.6 to 3.9 ns. The synchroniser is placed at (1402.6, 1538.5) um,
the latest pin at (1859.5, 661.5) um, about 1.3 mm away. From
``reset_slow_1p08V_125C_func.txt``::

   source       u_core.u_clk_rst.u_core_rst_sync.stage2_q$_DFF_PN0_/Q, 0 buffers before A0 of the multiplexer
   endpoints    769 reset pins (RESET_B), 0 other loads
   tree         207 buffers and inverters behind the multiplexer, 1828.9 um2
   u_core.u_slice_b0            8     5.123     5.356     27
   u_core.u_slice_b3            8     5.007     5.708     31
   recovery      742     1.605  clk_core   u_core.u_slice_b3.stage_q[6]$_DFF_PN0_/RESET_B
   removal       742     0.762  clk_core   u_core.u_gaphist.snapshot_q[3][8]$_DFF_PN0_/RESET_B

The worst recovery path runs from the synchroniser's output at 3.893 ns
through the multiplexer (4.107 ns) and 31 buffers named ``rebuffer``,
``fanout`` and ``load_slew`` to the pin at 9.601 ns, against a required time
of 11.206 ns. Of these, 14 drive a single load and none drives more than 7,
so the south field hangs on a chain rather than a tree. Run L3 found about 40 buffers (8 ns) on this net.
W13 has 31 from the synchroniser and 41 from ``rst_n``. The recovery miss of L3 at ``ring_b3.bist_en_q`` is gone: sign-off gives that
pin +2.936 ns at the slow corner.

Sign-off's own timing of the same layout agrees within 16 ps: recovery
+1.589 ns and removal +0.750 ns at the slow corner, +5.583 ns and +0.272 ns at
the fast corner, and +12.073 ns and +16.863 ns against the capture bound, on
the same pins. Its bist view gives the func figures. The phase register, which
takes its reset from its own multiplexer, is not part of this net. Sign-off
gives its recovery as +1.916 ns (slow) and +3.098 ns (fast).

The release at the latest pin comes 5.137 ns after that at the earliest at the
slow corner, more than half a core period (4.167 ns). Recovery slack is above
1 ns at every corner. The reset therefore needs a distribution of its own in
the next base layer set. It meets its checks in release 2.0, whose layout N1
leaves as it is.

Reset distribution for the next base layer set
-----------------------------------------------

This is a proposal only and has not been laid out. Both changes touch the
front-end layers and Metal1, so they can only go into a new base layer set.

A built tree on the core reset net is the proposed change. The flow builds a
balanced buffer tree from the multiplexer output at the clock-tree stage,
with the clock tree's fanout limit of 8 and a buffer every 160 um on the trunk,
and the timing repair leaves it untouched. For 769 pins that is about 97
leaf buffers, 16 buffers above them and 8 to 10 trunk buffers for the 1.3 mm
to the south field, about 125 cells and 2,000 um2. The repair's 207 buffers
(1,829 um2) go away. From the stage delays of the present path (0.15 ns per
trunk buffer, 0.2 ns per fanout level and 0.21 ns for the multiplexer) the
latest pin is estimated at about 2.5 ns from the synchroniser at the slow
corner. The release keeps its two
synchroniser cycles and adds none, and the reset specification (Clocks and
resets, Resets) is unchanged. The earliest pins move later, which raises the
removal slack at the fast corner (+0.278 ns now).

Synchronisers by region are the alternative. A second ``sync_cell`` and test
multiplexer would sit in the south SRAM field and reset its 56 pins, and the
present synchroniser the other 713. The cost is two scan flops and a
multiplexer (147 um2), a local tree of about ten buffers, and a buffered run of
``rst_n`` into the south field under the 8.333 ns bound of the functional
constraints. The release keeps its two cycles in each region, but the two
regions can leave reset one core cycle apart. The specification would then
state that the release is synchronised per region, with up to one core cycle
between the regions, and the RTL, the reset testbench, the scan chains and the
equivalence reference all change. A balanced tree avoids all of this, so the
regional synchronisers are only the fallback if the tree misses the bar.

Either change is accepted on the same figures as N1: spread under 4.167 ns
and recovery slack of at least 1 ns at the slow corner, and positive removal
slack at the fast corner.

What was run and what was not
-----------------------------

.. code-block:: text

   make -f Makefile -f tools/reset_network.mk reset-network \
     LAYOUT_DIR=<W13 copy>/build/final SIGNOFF_OUT=<W13 copy>/build/signoff/run_final \
     RESET_DIR=<output folder>

The four sessions took about 2 s each, 9 s in all. Every session logged the
expected 47 nets without parasitics (pads and ports), and none of them is on
the reset network. N1 did not time the shift and bist modes or the typical
corner. Sign-off's facts stand in for bist and shift and give the same figures
as func and capture. The proposal's cell counts and delays are estimates from
this layout. No layout, simulation or sign-off was run for them.

``make reset-network`` in the copy of the release run W14 (commit 34ff137 on
W14's layout, which equals W13's) gave the same table.
