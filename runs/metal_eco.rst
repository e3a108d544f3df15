Trial metal fix on release 2.0
==============================

The trial's patch (eco/metal_fix.patch) and configuration
(signoff/ocala_fpr_metal_eco.toml) gave way to release 3.1, whose patch,
ECO stage and configuration take the same make targets
(runs/release_3_1.rst). The trial is kept in the history of the repository.

The trial takes release 2.0's routed database and makes a fix with spare
cells alone (the specification, Spare cells and metal revisions, Metal-only
fix). It is not a release. Its parts are eco/metal_fix.patch, the ECO stage
flow/metal_eco.tcl, signoff/ocala_fpr_metal_eco.toml and the make targets
``metal-eco``, ``metal-eco-layers`` and ``metal-eco-signoff``.

The patch moves the metal revision to 1 (``ID`` 0x0F21) and holds the
receiver in reset from the cycle after a BIST start is written, one cycle
before the BIST engine reports busy:

.. code-block:: text

   -      rx_hold <= rx_reset_q | bist_busy;
   +      rx_hold <= rx_reset_q | bist_busy | bist_start;

The stage maps the second change onto a NOR2 and an inverter of the island
nearest to ``rx_hold``: the NOR2 takes the old D net and ``bist_start``'s
output, the inverter drives ``rx_hold``'s D. Revision bit 0 moves from the
low cell of its tie pair to the high cell beside it. Every changed net loses
its wires, and global and detailed routing run incrementally. No cell is
added, moved, resized or removed, and the fill cells stay.

Y2, on the final layout of 2.0 (L9)
-----------------------------------

.. code-block:: text

   eco: revision bit 0 on u_core.u_regs.u_metal_rev.g_bit\[0\].u_high
   eco: spare_67_nor2 sg13g2_nor2_1 at 1150.56 1536.57
   eco: spare_67_inv_a sg13g2_inv_1 at 1151.76 1525.23
   eco: 2 spare cells used (spare_67_inv_a spare_67_nor2), 7 nets routed again:
        _1720_ u_core.u_regs._052_ u_core.u_regs._289_ spare_67_tie_a_net
        spare_67_tie_c_net u_core.u_regs.rx_hold_start_n u_core.u_regs.rx_hold_d
   [INFO DRT-0199]   Number of violations = 0.

The base-layer comparison of the two GDS files (``make metal-eco-layers``)
found differences on Metal2 to Metal5 and Via1 to Via4 alone, with their
metal fill, and none on any front-end layer, Metal1 or the top metals:

.. code-block:: text

   layers compared: 57, metal layers changed: 10/0 10/22 19/0 29/0 30/0 30/22
                    49/0 50/0 50/22 66/0 67/0 67/22
   base layers: PASS (only metal and via layers differ)

The fix therefore needs eight new masks (Metal2 to Metal5, Via1 to Via4).
The router rerouted the seven nets on those layers and moved no other net
onto Metal1.

.. list-table:: Slack before and after the fix (the flow's extraction)
   :header-rows: 1

   * - figure
     - 2.0 (L9)
     - fix (Y2)
   * - setup, slow corner
     - +1.471 ns
     - +1.471 ns
   * - hold, fast corner
     - +0.122 ns
     - +0.122 ns

Sign-off's checks of the fix (``make metal-eco-signoff``, here with
``-D build=`` for the trial's build folder) all passed:

.. code-block:: text

   PASS  lock, design, bench (21 of 21 on the patched sources), equiv, rtl
   PASS  frozen       5 of 5 items passed (base_layers, ports, pins,
                      pin_order, outline)
   PASS  routing, antenna, parasitics, electrical, slack, corners, clocks,
         sdc, constrained, exceptions
   PASS  lvs          25 of 25 items passed, 2208 s
   PASS  drc          3 of 3 items passed, 2632 s
   figures: setup_slack_ns=1.1951 hold_slack_ns=0.11755
   SIGNOFF PARTIAL ocala_fpr-v2_0_metal (not signed off): 18 passed

The setup and hold figures equal W12's for 2.0 itself: the fix's paths have
ample slack. The stage itself took 17 s, the flow's final report 9 s, the GDS
with seal ring and fill 9 minutes, the base-layer comparison 7.5 minutes and
sign-off's checks 44 minutes.

Y1, on run L5
-------------

The same stage on run L5 used spare_69's NOR2 and inverter and also routed 7
nets again. Its base-layer comparison passed with the same metal layers
changed. Sign-off's checks with ``--only`` passed frozen (5 of 5), equiv,
rtl, lvs (25 of 25), drc, routing, antenna and the bench, and failed slack:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.68236 ns, u_core.u_clk_rst.res_div_q$_DFF_PN0_/Q
        to u_core.u_clk_rst.res_phase_q$_DFF_PN0_/D

That miss lay in L5 itself, not in the fix, and led to the phase cells'
move in L7 (runs/layout_2_0.rst). The whole ``--only`` run took 51 minutes,
of which DRC was the last.

Y3, on release 3.0 (L13 and L14)
--------------------------------

The trial fix ran again on the routed database of 3.0, layout L13, whose GDS
equals the release run's. The patch of eco/ now moves ``ID`` from 0x0F30 to
0x0F31. The stage took spare_71's NOR2 and inverter, near the register file,
and routed 7 nets again:

.. code-block:: text

   eco: 2 spare cells used (spare_71_inv_a spare_71_nor2), 7 nets routed again: _1706_ u_core.u_regs._044_ u_core.u_regs._293_ spare_71_tie_a_net spare_71_tie_c_net u_core.u_regs.rx_hold_start_n u_core.u_regs.rx_hold_d
   eco: worst setup slack 1.214 ns, worst hold slack 0.116 ns
   base layers: PASS (only metal and via layers differ)

The base-layer comparison found Metal1 to Metal5 and Via1 to Via4 changed
(layers 10 to 67), with every other of the 57 layers equal. Unlike Y2, the
router used Metal1 at two pins, which is still a metal change. Sign-off's
checks of the fix (``ocala_fpr-v3_0_metal``, with ``-D build`` on the layout's
folder) passed all 18 that ran: lock, design, bench, frozen (5 of 5), equiv,
rtl, lvs (25 of 25), drc, routing, antenna and the timing group, with setup
+0.917 ns and hold +0.114 ns, as for the release's own layout. The run
took 50 minutes, the base-layer comparison 7.3 minutes. The release's spare
cells are therefore usable in 3.0 as in 2.0. The fix was then repeated on L14,
the release's layout (W17's GDS): the same two spare cells and 7 nets, the
base-layer comparison passed, and the same 18 checks passed again.
