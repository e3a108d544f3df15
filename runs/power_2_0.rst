Power by group at the functional peak, Q1
=========================================

Release 2.0 of ocala_fpr, signed off by run W13 at commit 8b58e12, draws
102.10 mW at the functional peak: the workload test of the testbench, in which
every pixel hits on every shot at the full input rate. The figure is
sign-off's power check at the typical corner (1.2 V, 25 C) with the
activity of the workload test (10.675 us to 348.703 us of the simulation)
and the extracted parasitics of the layout. Glitch power is left out, as
sign-off notes. Q1 splits that figure into groups. It reads sign-off's
per-instance power table and changes no figure in it, except that the
registers' internal power is divided between their clock pins and the rest.

Q1 was run with four threads on the sign-off run folder of W13's release copy
(``$W13``, commit 8b58e12), into a folder of its own::

    make -f Makefile -f tools/power_breakdown.mk power-breakdown \
      SIGNOFF_OUT=$W13/build/signoff/run_final POWER_DIR=$Q1/power POWER_RUN_NAME=Q1

and took 2 min 8 s, nearly all of it in openroad.

Method
------

scripts/power_breakdown.py gives every row of sign-off's per-instance table
(``power/instances.tsv``, 184,633 rows) to exactly one group and fails on a
row that fits none, on a file that it cannot read, and on a sum that differs
from the total of sign-off's report (``report.json``) by more than 0.01%.
Cells are grouped by their kind and name:

- SRAMs by macro: the eight 512 x 64 ring banks and the four 512 x 32 state
  memories.
- The clock network as the timer traces it (below).
- Spare cells by their name ``spare_NN_role``, tie cells by type, hold and
  repair buffers by the names that the repair steps give them (``hold<N>``
  and ``scan_branch``, and ``rebuffer``, ``fanout``, ``load_slew``,
  ``max_cap``, ``remap`` and ``split``).
- Pads: the pad cells with the corner, filler and bond pad cells of the ring.
- The rest of the kit's combinational cells as logic, and antenna diodes,
  fill and decap cells apart.

scripts/power_clock_pins.tcl runs in openroad on sign-off's layout
(``layout/final.odb``), its typical-corner SPEF, its activity file and the
Liberty views that its power check read (the typical standard cells and pads
of the kit and sign-off's own views of the two SRAMs), with the functional
constraints (constraints/func.sdc) and propagated clocks. It writes one row
for every register, clock gate and clock network cell:

- A cell with an output on a clock network, as the timer traces it, is a tree
  cell, or a clock gate when it is an ``sg13g2_slgcp``. The buffers between
  the clk_res divider and ``u_res_buf``, where clk_res is defined, are added.
  A register whose output drives a tree cell is a divider (the clk_res
  divider and the res_clk phase register).
- A register is gated when its clock pin, followed back through buffers and
  inverters, reaches a clock gate.
- The register clock pin power is found by setting the activity of every
  other register pin to zero with its duty kept, and reading the register's
  internal power again. What is left is the Liberty input power of CLK at the
  annotated clock rate, the actual slew and the annotated state of the other
  pins. The rest of the register's internal power (output arcs, data, scan
  and reset pins) and the switching power of its output net form the register
  row.

The split adds up by construction, since the timer sums a cell's internal
power over its pins. Its error is that of reproducing sign-off's power for the
registers, which is nil here: all 6,495 registers give sign-off's internal
power to the last digit. The clock network rows and the gate estimate below
use sign-off's figures except where noted. The table of the Tcl script gives
31.6056 mW for its 8,502 cells against 31.5962 mW in sign-off's table. The
0.0094 mW lie in 15 cells of the two sen_clk trees, which take other slews
under constraints/func.sdc than under sign-off's own constraints. The Python
script fails on any register that differs by more than 0.1% and on a clock
table that differs by more than 0.1% in sum.

For 33 registers the clock pin alone exceeds the internal power of the whole
cell, because the data pins' Liberty tables hold negative energies. Their
register row is slightly negative and the total is unchanged.

Results
-------

.. list-table:: Power by group, W13 at the functional peak
   :header-rows: 1

   * - group
     - cells
     - power (mW)
     - share
   * - ring SRAMs
     - 8
     - 36.839
     - 36.1%
   * - state SRAMs
     - 4
     - 16.341
     - 16.0%
   * - clock tree buffers and inverters
     - 1,876
     - 9.098
     - 8.9%
   * - clock muxes and dividers
     - 12
     - 0.067
     - 0.07%
   * - clock gates
     - 121
     - 0.228
     - 0.22%
   * - register clock pins
     - 6,251
     - 15.829
     - 15.5%
   * - registers, other than the clock pin
     - 6,251
     - 6.374
     - 6.2%
   * - combinational logic
     - 21,865
     - 5.778
     - 5.7%
   * - of which hold buffers
     - 1,926
     - 0.281
     - 0.28%
   * - of which repair buffers
     - 5,514
     - 3.580
     - 3.5%
   * - spare cells
     - 1,694
     - 0.0004
     - 0.00%
   * - tie cells
     - 2,202
     - 0.0001
     - 0.00%
   * - pads, corners and pad fillers
     - 407
     - 11.547
     - 11.3%
   * - antenna diodes, fill and decap
     - 150,193
     - 0.000
     - 0.00%
   * - total
     - 184,633
     - 102.102
     - 100%

The clock network (tree, muxes and dividers, gates and register clock pins)
takes 25.22 mW, 24.7% of the total. The clock muxes are the ten
``sg13g2_mux2_2`` cells that select the clk_core roots and the result and
sensor clocks. The 6,251 registers leave out the two dividers and the 242 spare
flops. The spare cells and tie cells draw leakage only. The split by kind is
82.777 mW internal, 19.312 mW switching and 0.0127 mW leakage, as in
sign-off's report.

Sign-off's own groups agree: its sequential group (22.22 mW) is the two
register rows with the dividers, its clock group (9.35 mW) is close to the
tree, muxes and gates (9.39 mW), and its combinational group (5.80 mW) is
close to the logic row with the hold and repair buffers (5.78 mW).

Clock gating
------------

2,584 of the 6,253 functional registers (41.3%) are clocked through one of
the 121 clock gates: 1,024 in the result FIFO (u_tx), 960 in the row buffers,
352 in the gap histogram and 248 in the receive FIFO. Their clock pins draw
0.146 mW, and the gates with the 705 repeaters behind them 0.306 mW.

With the gates removed, the gated clock pins, the repeaters behind the gates
and the gates' output nets would run at the rate of the clock at the gate
inputs. The Tcl script computes that case on the same layout: 10.868 mW in the
clock pins and 4.956 mW in the subtrees and the wires left in place of the
gates. The gates therefore save 15.37 mW, 13% of what the chip would draw
without them. The estimate leaves out the hold multiplexers that would then
feed back every gated register.

Supplies
--------

The pads draw almost all of their 11.55 mW from the 3.3 V pad supply: the 19
output pads take 4.28 mW of internal power and 7.20 mW charging the 8 pF board
load on each output at 3.3 V. The input pads take 0.07 mW. The core supply
(1.2 V) carries the other 90.56 mW, 75.5 mA.

The ring SRAM figure is low by about 5.0 mW. The power engine weighs each
Liberty ``when`` condition of the banks' clock power by the product of the
duties of A_MEN, A_WEN and A_REN, as if they were independent. In the ring
banks A_REN is the inverse of A_WEN and a write is always enabled, so the
"write and read" energy (91.4 pJ) that the product charges in 8% of cycles
never occurs, and the reads and writes are undercounted. Taking the duties of
the activity file with that relation gives 40.07 mW of clock power for the
eight banks where the engine's weighting gives 35.05 mW. The state memories
tie their read and write enables and are not affected. For sizing, the core
supply is better taken as 95.6 mW (79.6 mA) at this workload.

The project's IR drop run of W13 (scripts/ir_drop.tcl, its own workload
simulation and extraction) gives 81.3 mW for the core against the 90.56 mW
here. By the timer's groups it reads 49.7 mW for the SRAMs (53.2 here),
7.0 mW for the clock (9.35), 2.7 mW for the combinational cells (5.8) and
21.8 mW for the registers (22.2). The activity and the parasitics differ
between the two runs, and the difference was not traced further. The
integration notes scale the IR drop to the higher figure.

Where power could be saved
--------------------------

These are proposals, each with the figure that it rests on. None changes what
is seen at the ports, except as noted.

.. list-table::
   :header-rows: 1

   * - proposal
     - estimate
     - basis
   * - gate the clock of registers that seldom change
     - up to 10 mW
     - 3,667 ungated registers draw 15.68 mW at their clock pins (4.28 uW
       each). 2,313 of them change their output in fewer than 5% of cycles
       (10.40 mW of clock pins), 1,241 in fewer than 1% (5.98 mW). Most sit in
       censor (289), result (146), issue (108), the eight ring slices (about
       100 each) and the registers (87). The enable of a register is at least
       as busy as its output, so the saving is an upper bound, less the gates
       (1.9 uW each today).
   * - write a state word only when it changes
     - up to 8.4 mW
     - Every state read is followed by a write (B_MEN and A_MEN both at a
       duty of 0.414). The four state memories spend 42.3 pJ a write, 8.40 mW
       in all. The saving is that times the share of unchanged words, which
       was not measured and is likely small when every pixel hits.
   * - output pads of 16 mA drive
     - about 3.0 mW (3.3 V supply)
     - At 8 pF an ``sg13g2_IOPadOut30mA`` takes 51.8 pJ a cycle and an
       ``sg13g2_IOPadOut16mA`` 15.4 pJ. The output pads' internal power is
       4.28 mW, 3.10 mW of it in res_clk. The edges at the board change, so
       the port timing must be checked again at the board load.
   * - a lighter clock tree
     - 0.7 mW for each 10%
     - The tree's 9.10 mW is 2.73 mW internal and 6.42 mW switching. About
       1.9 mW of the switching is the ungated registers' clock pins (2.94 fF
       each at 120 MHz), which only gating removes. The other 7.2 mW depends
       on the tree's buffer sizes, levels and wire.
   * - board load on res_clk
     - 0.65 mW a picofarad
     - res_clk toggles at 60 MHz into the board at 3.3 V. This is a module
       matter and changes nothing on the chip.
   * - SRAM clocks gated while disabled
     - under 0.2 mW
     - A disabled ring bank spends 0.35 pJ a clock edge, 0.14 mW for the
       eight, and the SRAM clock branches take 0.60 mW. The SRAM power is
       access energy, which only fewer accesses reduce.
   * - leakage
     - none
     - 0.0127 mW at 25 C, 0.01% of the total.

The repair buffers (3.58 mW, of which ``rebuffer<N>`` cells take 2.72 mW)
draw more than the rest of the combinational logic (1.92 mW). They come from
the timing repair of the flow and were not examined further.

What was read and what was not checked
--------------------------------------

Q1 read W13's run folder (``run_final``): ``power/instances.tsv`` and
``report.json``, and for the clock pin run ``layout/final.odb``,
``parasitics/typ_1p20V_25C.spef``, ``activity/activity.tcl`` and the Liberty
views listed at the top of ``power/power.tcl``. The RTL of the SRAM wrappers
and the ring slice was read for the enables. The flow's own database
(build/final) was not used.

Not checked: the enable rates that gating more registers would need, the
share of unchanged state words, the port timing with 16 mA pads, and the
ring SRAM correction against a simulation of the banks. The other corners and
the scan shift load were not broken down.

``make power-breakdown`` in the copy of the release run W14 (commit 34ff137
on W14's sign-off run, whose power check also gave 102.1 mW) gave the same
table to the last digit.
