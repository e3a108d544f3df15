Setup estimate after the clock tree, L9 and L10
===============================================

The clock-tree stage of release 2.0's layout (L9) ended with a functional
setup estimate of -7.001 ns and a TNS of -1,017.6 ns, while the routed and
extracted layout met setup by +1.471 ns in the flow and +1.195 ns in sign-off
(W13). The stage's repair acts on that estimate, so its cause was looked for.

Cause
-----

Loading L9's saved database of the stage (4_1_cts.odb with its SDC,
propagated clocks, placement parasitics) gave the same -7.001 ns. The worst
paths run from ``u_censor.survivor_fresh`` to the update registers of the
group B ring slices, through a string of inverters from every slice that
synthesis shares out for the survivor's fan-out:

.. code-block:: text

   0.406  2.476  1.481   6.841 ^ _2259_/Y (sg13g2_inv_1)
   0.479  3.324  3.456  11.218 v u_core.u_slice_a0._1024_/Y (sg13g2_inv_1)
   0.414  3.269  3.464  14.792 ^ u_core.u_slice_a3._1138_/Y (sg13g2_inv_1)
                       18.071   data arrival time
                       11.070   data required time
                       -7.001   slack (VIOLATED)

``u_slice_a0._1024_`` stands in slice a0's fence at the north edge of the
core, but after the stage it drives a buffer 1,625 um away in slice b0's
channel, and it is driven from there. The stage's setup repair had ended at
+0.980 ns. It had rebuilt the inverter cone and moved the cell towards its
new loads in the south. The spare stage then sorted the fences, and that sort
keeps every cell of the RTL in its own fence, so the legalization that
followed put the cell back into slice a0's fence: the stage's log shows a
largest displacement of 1,995.7 um, and the fence sort now counts 7 cells of
the RTL outside their fence after repair. The estimate after that
legalization was right about the placement it saw. What was wrong was the
repair's view, since it timed positions that the flow would not keep.

Global routing then mended the long nets (1 slew and 3 capacitance
violations, 211 buffers and 39 resized cells in its design repair), and its
setup repair, which found no failing endpoint (WNS +1.373 ns), still inserted
443 buffers and resized 466 cells.

Fix
---

The fence sort treats a cell of the RTL that timing repair moved out of its
slice fence like a cell that repair added: it leaves its fence, and joins
another fence only if it stands in one (flow/fences.tcl). The setting
``FENCE_FOLLOWS_REPAIR`` turns this on. It stays off in the flow's settings,
because release 2.0's layout is rebuilt by make from them and this change
would alter it. The next base layer set turns it on.

L10 is the flow from 2.0's global placement to the final routed layout with
the setting on, in a scratch build from commit 3fb74ea with the change that
20ea064 commits (there under another name of the setting). With the setting
off, the same build gave placement and clock-tree databases equal to L9's,
byte for byte. Sign-off's slack group ran on L10's final layout
(``signoff run ... --only slack``).

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - L9 (release 2.0)
     - L10 (fence follows repair)
   * - cells of the RTL outside their fence after placement's repair
     - 7, legalized back
     - 7, released
   * - cells of the RTL outside their fence after the tree's repair
     - 7, legalized back
     - 3, released
   * - largest move in the tree stage's legalization
     - 1,995.7 um
     - 184.8 um
   * - setup at the end of the tree stage's repair
     - +0.980 ns
     - +1.207 ns
   * - setup estimate at the end of the tree stage
     - -7.001 ns, TNS -1,017.6 ns
     - +1.211 ns, TNS 0
   * - global route: design repair
     - 211 buffers, 39 resized; 1 slew and 3 capacitance violations
     - 197 buffers, 32 resized; none
   * - global route: setup repair with no failing endpoint
     - 443 buffers inserted, 466 resized
     - none inserted, 236 resized
   * - flow's extracted setup, slow corner
     - +1.471 ns
     - +1.397 ns
   * - sign-off setup, func, slow corner
     - +1.195 ns (W13)
     - +1.220 ns
   * - sign-off hold, fast corner
     - +0.118 ns (W13)
     - +0.101 ns (func and bist)
   * - components in the final DEF
     - 184,633
     - 184,417

With the setting on, the estimate after the tree agrees with the flow's
final figure within 0.19 ns and with sign-off's within 0.01 ns. In L9, the
443 buffers that global routing's setup repair inserted went onto paths that
did not fail, and the 211 buffers of its design repair included the ones that
mended the nets stretched by the legalization.

Not done: L10 is a trial. Its layout was not taken to GDS nor signed off
beyond the slack group, and release 2.0 keeps L9. The hold
margin of L10 at the fast corner (+0.101 ns) is 17 ps under L9's, at an SRAM
mask pin, which the next base layer set's layout will have to look at.
