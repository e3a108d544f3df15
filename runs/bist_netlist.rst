BIST simulation of the routed netlist
=====================================

The memory BIST was run on the routed netlist of the W6 layout
(build/final/ocala_fpr.v, from 6cf7c7c) at its pads, as a tester runs it.
Run G1 has no fault and was simulated at the slow and fast corners with
back-annotated delays, and once without delays. Run G2 has one stuck-at-1
cell in state_b_lo and was simulated without delays. In both, the engine ran
its March C- test on all twelve SRAMs, and BIST_FAIL reported the expected
memories.

Testbench
---------

tests/bist/bist_tb.sv holds ``rst_n`` low from power-on, starts ``clk`` at
100 ns with a period of 8.334 ns (120 MHz at the 1 ps resolution) and
releases ``rst_n`` on a falling clock edge 20 cycles before the first frame.
From then on it drives only SPI frames in mode 0 at 25 MHz, as the Ocala-FPR
interface gives them under SPI frame. ``test_mode``, ``scan_en``, the scan
clocks and the sensor port stay low.

.. list-table:: Frames
   :header-rows: 1

   * - frame
     - register
     - check
   * - read
     - ID
     - 0x0F02
   * - read
     - STATUS
     - 0x0000 after reset
   * - write
     - CONTROL
     - 0x0002, bist_start
   * - read, repeated
     - STATUS
     - until bist_done, at most 20,000 core cycles after the start
   * - read
     - CONTROL
     - bist_start reads 0
   * - read
     - BIST_FAIL
     - bits 15:12 are 0, bist_fail in STATUS equals the OR of bits 11:0

``spi_miso`` is strobed before every rising edge of every frame, and an
unknown value ends the run. The testbench prints one line for each memory, the
cycles from the start write to bist_done and a verdict, and stops with an
error on a failed memory, a time-out, an unknown ``spi_miso`` or a failed
register check.

Delays
------

scripts/write_sdf.tcl writes the SDF of each corner in a session of its own
from the routed database, the BIST constraints (which read scan_en as 0) and
the SPEF of that corner from W6's sign-off run. Cell and wire delays are
written without the 5% derates. The slow corner is simulated with its maximum
delays and the fast corner with its minimum delays. The typical corner was not
run.

The script makes two changes to the written SDF:

- The SRAM Liberty has no arc from ``A_BIST_CLK`` or ``B_BIST_CLK`` to the read
  data, so the simulation model would keep its own 1.0 ns for BIST reads. Each
  functional clock arc to ``A_DOUT`` and ``B_DOUT`` is copied to the BIST clock
  (768 arcs). A one-off probe of state_b_lo then saw its read data change
  6.47 to 6.61 ns after ``A_BIST_CLK`` at the slow corner and 2.36 to 2.41 ns
  at the fast corner, as the functional arcs give.
- The setup and hold checks of the scan inputs (``SCD``, 25,008 checks) are
  left out. scan_en is low, so no scan flop selects its scan input, but where
  a chain passes from ``spi_sclk`` to ``clk_core`` the SPI shift register was
  reported against ``clk_core`` (seven such violations on ``u_regs.ack_rdata``
  and ``ack_toggle`` in a first run).

The simulator reports timing-check violations and leaves the registers as
they are. The make target therefore fails on any reported violation that is
not on the first stage of a synchroniser. The wires from the ports to the bond
pads (board side) and to the antenna diodes, which the netlist does not hold,
are not annotated.

Commands
--------

.. code-block:: text

   make bist-sim CHECK_DIR=build/h_bist/checks \
     SIGNOFF_RUN=build/signoff/run_final
   make bist-sim-nodelay CHECK_DIR=build/h_bist/checks
   make bist-sim-fault CHECK_DIR=build/h_bist/checks
   make bist-sim-fault CHECK_DIR=build/h_bist/checks_ring_a2 \
     BIST_FAULT=ring_a2 BIST_FAULT_ADDRESS=0 BIST_FAULT_BIT=63

``bist-sim`` runs ``bist-sim-slow_1p08V_125C`` and
``bist-sim-fast_1p32V_m40C``. The fault target takes the stuck cell from
``BIST_FAULT`` (memory), ``BIST_FAULT_ADDRESS`` and ``BIST_FAULT_BIT``, which
default to state_b_lo, 300 and 17. tests/bist/sram_fault.py copies the kit's
two behavioural SRAM cores into the check folder at run time and adds the
cell, which is armed only in the instance under the named wrapper. The target
passes only if the testbench fails, with that memory as the only failing one
and the cell armed in exactly one instance.

Results
-------

.. list-table:: Memories, W6 layout
   :header-rows: 1

   * - memory
     - G1 slow
     - G1 fast
     - G1 no delays
     - G2, state_b_lo stuck
   * - ring_a0
     - pass
     - pass
     - pass
     - pass
   * - ring_a1
     - pass
     - pass
     - pass
     - pass
   * - ring_a2
     - pass
     - pass
     - pass
     - pass
   * - ring_a3
     - pass
     - pass
     - pass
     - pass
   * - ring_b0
     - pass
     - pass
     - pass
     - pass
   * - ring_b1
     - pass
     - pass
     - pass
     - pass
   * - ring_b2
     - pass
     - pass
     - pass
     - pass
   * - ring_b3
     - pass
     - pass
     - pass
     - pass
   * - state_a_lo
     - pass
     - pass
     - pass
     - pass
   * - state_a_hi
     - pass
     - pass
     - pass
     - pass
   * - state_b_lo
     - pass
     - pass
     - pass
     - **fail**
   * - state_b_hi
     - pass
     - pass
     - pass
     - pass
   * - STATUS, BIST_FAIL
     - 0x0010, 0x0000
     - 0x0010, 0x0000
     - 0x0010, 0x0000
     - 0x0030, 0x0400
   * - verdict
     - BIST PASS
     - BIST PASS
     - BIST PASS
     - BIST FAIL: state_b_lo

G2 was repeated with the cell in ring_a2 at address 0, bit 63. ring_a2 alone
failed (BIST_FAIL 0x0004), and the target passed.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - slow
     - fast
     - no delays
   * - bist_done after the start write (core cycles)
     - 5,092 to 5,266
     - 5,092 to 5,266
     - 5,092 to 5,266
   * - latest ``spi_miso`` change after ``spi_sclk`` rises
     - 7.531 ns
     - 3.006 ns
     - 0
   * - timing-check violations
     - 1, on ``u_regs.u_req_sync.stage1_q``
     - 0
     - not checked
   * - wall time of the make target, 2 threads
     - 19.5 s
     - 16.6 s
     - 5.5 s

The run time is bounded by the polling. Both figures count from the last edge
of the start write, the lower one to the 8th edge of the last STATUS read
without bist_done, the upper one to the 8th edge of the first read with it,
plus the 6 cycles in which a read is fetched. The engine's own sequence is
5,195 cycles (1 + 64 + 2 + 5,120 + 4 + 3 + 1), and a one-off probe of its busy
register in the slow run counted 5,194 cycles. The request crossing
and the status register add a few cycles to both, so they lie within the
bounds, somewhat below the 5,300 cycles that the Ocala-FPR specification
gives under Memory BIST.

Of each corner's wall time, the simulation with its compile took 16.8 s (slow)
and 14.6 s (fast) and about 210 MB. The rest writes the SDF. ``make bist-sim``
took 35.8 s for both corners, and G2 took 5.6 s.

Log lines
---------

G1, slow corner:

.. code-block:: text

   sdf slow: 768 BIST clock arcs added, 25008 scan input checks left out, .../ocala_fpr_slow_1p08V_125C.sdf
   memory state_b_hi pass
   bist run: STATUS 0010, BIST_FAIL 0000
   spi_miso: latest change 7.531 ns after spi_sclk rises
   bist cycles: bist_done set 5092 to 5266 core cycles after the start write
   BIST PASS
   timing checks: 1 on synchroniser first stages, 0 others

G2:

.. code-block:: text

   sram fault: bist_tb.dut.u_core.state_b_lo.u_macro.i_SRAM_2P_behavioral_bm_bist, address 300, bit 17 stuck at 1
   memory state_b_lo fail
   bist run: STATUS 0030, BIST_FAIL 0400
   BIST FAIL: state_b_lo
   BIST FAULT FOUND: state_b_lo alone

Checks seen to fail
-------------------

Each check was run once on a bad input and failed. make exited with status 2,
and the testbench copies and the script with status 1.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - fault at address 512, which no 9-bit address reaches
     - BIST PASS, then ``BIST FAULT MISSED: state_b_lo at address 512, bit 17``
   * - ``BIST_FAULT=ring_c0``, a memory that does not exist
     - no cell armed, BIST PASS, ``BIST FAULT MISSED``
   * - the simulator command replaced by ``false``, so the log has no verdict
     - ``bist-sim-nodelay`` fails
   * - ``SIGNOFF_RUN`` without parasitics
     - ``bist-sim-fast_1p32V_m40C`` stops at the SPEF test
   * - slow corner at a core period of 6.2 ns (``BIST_PLUSARGS=+core_period_ns=6.2``)
     - BIST PASS, but the target fails on setup violations at the read
       capture registers of state_a_lo and state_a_hi
   * - slow corner at 6.0 ns
     - state_a_lo, state_a_hi and state_b_lo fail, with the same violations
   * - a copy of the testbench that never asserts ``rst_n``
     - ``spi_miso is x at edge 17 of the read of 0x00``
   * - a copy that writes 0x0000 to CONTROL
     - ``time-out: no bist_done 20043 core cycles after the start``
   * - the fault script given an SRAM wrapper instead of a core
     - ``expected one memory array, found 0``, exit status 1

At 6.3 ns the slow corner still passed, with three synchroniser violations and
no other, so the BIST path has about 2 ns of margin on the core period at that
corner.

Not checked
-----------

- The typical corner, and on-chip variation or crosstalk in the delays.
- The fault run with delays, and faults other than one stuck-at-1 cell, such
  as stuck-at-0, coupling, address or read-path faults.
- The SRAM timing beyond the kit's model. The BIST clock arcs are copied from
  the functional clock. At the slow corner the simulator found no placement of
  its delayed signals that meets every negative setup or hold limit on 12
  instances. It did not name them. The count matches the twelve SRAMs, whose
  BIST address checks have negative setup limits (-0.54 ns against a hold of
  0.52 ns on state_b_lo), but the instances were not identified.
- Metastability. At a violation on a synchroniser's first stage the register
  still takes a clean value.
- BIST with sensor words arriving or results queued, the receiver hold, the
  row map clear after the run, and a second start during a run.
- Other phases of ``spi_sclk`` against ``clk``, and the exact run time at the
  pads, which the polling bounds to about 174 cycles.

Release layout
--------------

The hand-off of the release run W10 ran the same targets on the F6 layout,
with the SDF written from W10's own SPEF. All twelve memories passed at the
slow and fast corners (``STATUS`` 0x0010, ``BIST_FAIL`` 0x0000), ``bist_done``
came 5,092 to 5,266 core cycles after the start write, and the planted fault
in state_b_lo flagged that memory alone (``BIST_FAIL`` 0x0400). The logs are in
build/handoff/reports/bist of that run.
