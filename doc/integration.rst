Ocala-FPR integration notes
===========================

Ocala-FPR is a 2,824 x 2,866 um die in IHP SG13G2 with 67 pads, a seal ring
and fill. These notes are for the module designer, who places it between the
sensor die and the host, and for the test engineer, who runs scan and BIST on
it. Ports and registers are defined in the Ocala-FPR interface, and the
behaviour behind them in the Ocala-FPR specification. The pad order with bond
pad positions is in the Ocala-FPR pinout. Figures name the run that made them
(runs/runs.rst). Release 1.0 is signed off on the layout of run F6 (sign-off run
W10), release 1.1 on the ECO layout E2 (W11), release 2.0 on the layout of
run L9 (W13, and W14 with the lock compared), release 3.0 on the layout of
run L14 (W17), release 3.1 on its metal-only change E4, and release 4.0 is
laid out as run L19 (W30).

Supplies and pads
-----------------

.. list-table::
   :header-rows: 1

   * - supply
     - nominal
     - corners timed
     - pads
   * - VDD, VSS (core)
     - 1.2 V
     - 1.08 V at 125 C, 1.20 V at 25 C, 1.32 V at -40 C
     - six of each: two on the north edge, two on the south, one on the west
       and one on the east
   * - IOVDD, IOVSS (pad ring)
     - 3.3 V
     - 3.0 V, 3.3 V, 3.6 V at the same temperatures
     - four of each, on the north and south edges

Every input is a ``sg13g2_IOPadIn`` and every output (``res_d``, ``res_valid``,
``res_clk``, ``spi_miso``) a ``sg13g2_IOPadOut30mA``. The timing assumes a
board load of 8 pF on every output and an input edge like that of a
``sg13g2_buf_4`` at each input. The 30 mA pad gives a 2.1 to 2.3 ns output
transition into 8 pF at the slow corner. No kit pad is rated for 8 pF (2.6 pF
at most), so the output pads run outside their Liberty capacitance limit,
inside the range of their delay tables. A lighter board load only makes the
outputs faster.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pad
     - frequency
     - relation
   * - ``clk``
     - 120 MHz (8.333 ns)
     - core clock; the only clock that must run for the core to work
   * - ``sen_clk``
     - 50 MHz at most, duty cycle 40% to 60%, both edges used
     - asynchronous to ``clk``; sent by the sensor with its data
   * - ``spi_sclk``
     - 25 MHz at most, SPI mode 0
     - asynchronous; runs only inside a frame
   * - ``res_clk`` (output)
     - 60 MHz, ``clk`` divided by 2
     - forwarded result clock; in release 1.1 it rises on a falling edge of
       ``clk``, a quarter of its period ahead of the data
   * - ``scan_clk0`` to ``scan_clk3``
     - 25 MHz, rising 10 ns apart
     - test mode only

The host captures ``res_d`` and ``res_valid`` on the rising edge of
``res_clk``. The two releases differ in where the data changes within the
``res_clk`` period, and the ``ID`` register tells them apart (0x0F02 in
release 1.0, 0x0F03 in release 1.1).

Release 1.0 launches ``res_d`` and ``res_valid`` on the rising edge of
``res_clk``, and the host captures them on the next rising edge, 16.667 ns
later.
The chip's output delay budget is 7.5 ns into 8 pF. At the pads,
with 8 pF on ``res_clk`` and on the data, ``res_d`` and ``res_valid`` change
between 0.22 ns (fast corner) and 4.0 ns (slow corner) after the rising edge
of ``res_clk`` that launches them (flat timing of the hand-off read-back,
W10). The host therefore has at least 12.6 ns of setup before its capturing
edge, and its hold time plus the board's skew from ``res_clk`` to the data
must stay under 0.22 ns. Both outputs are driven from the same clock tree and
the same pad type, so the board should route them with matched lengths.

Release 1.1 launches the data half a core cycle (4.167 ns) after the rising
edge of ``res_clk``, so the host's capturing edge falls near the middle of
each beat. With 8 pF on every output, the data changes at the pads within
these windows after the ``res_clk`` rising edge that captures the previous
beat (``make port-timing`` with sign-off's parasitics, run X1, in the layout
tool's timer, which reads these paths up to 63 ps more pessimistic than
sign-off):

.. list-table:: Result port of release 1.1 at the pads
   :header-rows: 1

   * - corner
     - earliest change (ns)
     - latest change (ns)
     - setup slack over 7.5 ns (ns)
     - hold slack over 2.0 ns (ns)
   * - slow (1.08 V, 125 C)
     - 4.73
     - 7.82
     - +1.34
     - +2.73
   * - typical (1.2 V, 25 C)
     - 4.32
     - 6.25
     - +2.66
     - +2.27
   * - fast (1.32 V, -40 C)
     - 4.08
     - 5.82
     - +3.34
     - +2.08

The host therefore has at least 8.8 ns of setup before its capturing edge,
and 4.0 ns for its hold time plus the board's skew from ``res_clk`` to the
data. ``res_clk`` rises on a falling edge of ``clk``, so the duty cycle of
``clk`` enters these figures: it must lie between 45% and 55%, and at either
end the slow corner's setup slack is +0.93 ns and the fast corner's hold
slack +1.66 ns. A ``res_clk`` period in which ``rst_n`` falls can be cut
short, and the beat taken on it must be discarded.

Sensor words are sampled on both edges of ``sen_clk`` with an input delay of
0.8 ns to 4.0 ns after each edge at the pad. On the 40 ns ``spi_sclk`` period the SPI
inputs may arrive up to 20 ns after the rising edge that launches them, and
``spi_miso`` leaves the host 18 ns of setup before the next rising edge.

Reset
-----

``rst_n`` is asynchronous and active low. Hold it low for at least 100 ns.
No clock needs to run while it is low, and its release is synchronised inside
the chip, so ``clk`` should run for at least four cycles after the release
before the first SPI frame ends. ``spi_cs_n`` is high when ``rst_n`` rises, so
a frame that a reset cuts has no effect. While ``rst_n`` is low, ``res_valid`` and
``spi_miso`` are low and every input is ignored. A reset clears every register
and the row map, so every pixel starts without an estimate. The SRAM contents
stay but are never read before they are written.

The receiver alone is reset by writing 1 and then 0 to ``CONTROL.rx_reset``,
which takes two SPI frames and so always exceeds its minimum of three
``sen_clk`` periods and four core cycles. Results already queued still leave.
``spi_cs_n`` high resets the SPI shifter and must stay high for at least
40 ns between frames.

Programming
-----------

A write frame has 24 rising edges of ``spi_sclk`` (``0``, address[6:0],
data[15:0], most significant bit first) and a read frame 32 (``1``,
address[6:0], 8 turnaround edges, data[15:0] on ``spi_miso``). ``spi_cs_n``
falls at least 20 ns before the first rising edge. A write lands within six
core cycles after its last edge.

After reset:

1. Read ``ID`` (0x00) and expect 0x0F40.
2. Write the window registers if the defaults do not suit the scene:
   ``WINDOW_MIN`` (0x03, default 32 bins), ``WINDOW_MAX`` (0x04, default 1,024
   bins) and ``WINDOW_STEP`` (0x05, default 8 bins a shot of mean gap).
3. Write ``REJECT_LIMIT`` (0x09, default 4). After that many consecutive
   rejected hits a pixel keeps its next hit, so an estimate follows a scene
   change. 0 keeps every hit.
4. Write ``SHOT_COUNT`` (0x07) with the number of the next shot that the
   host will send. Shot ``s`` returns row ``31 - (s mod 32)``.
5. Start the sensor. The first shot marker, in the third ``sen_clk`` cycle or
   later, starts pixel 0 of shot ``SHOT_COUNT``.

A window or ``REJECT_LIMIT`` write during a shot takes effect from the next
shot. A ``SHOT_COUNT`` write numbers the next shot to start, or the starting
shot if it lands in the cycle the shot starts (run R3). Write ``SHOT_COUNT``
again after a receiver reset, a BIST run, or a ``short_shot`` or ``long_shot``
flag in ``STATUS`` (0x02), since each of these can slip the host's count
against the chip's. ``STATUS`` bits are sticky and cleared by writing 1.

Results
-------

Each shot sends the 32 pixels of its closing row in column order, two beats
a pixel with ``res_valid`` high: range (bits 13:0) with ``row_start`` and
``range_valid``, then confidence and background. A row takes 64 ``res_clk``
cycles, 1.07 us, against 10.24 us between shots at the full sensor rate. The
first result beat of column 0 leaves at most 28 core cycles after the last
input beat of that pixel (22 measured at the ports, run B3). The result FIFO
holds 64 results, two rows, and the port has no back-pressure. A row queues
behind the one before it only when a short shot or a ``SHOT_COUNT`` write has
brought their shots' closing rows close, and then leaves up to 280 core cycles
after its pixels (the specification, Results). No result is lost that way
with short shots and a single ``SHOT_COUNT`` write. ``tx_overflow`` is set if
a result is lost, which only several ``SHOT_COUNT`` writes within a few shots
can cause.

Scan test
---------

Scan is entered with ``test_mode`` high, which is static for a whole test.
In test mode every register takes one of the four scan clocks, the SRAMs are
held idle, and every asynchronous reset comes from ``rst_n``, so ``rst_n`` is
held high while the scan clocks run and moved only while they are stopped.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - registers
   * - 0 to 4
     - ``sen_d0[0]`` to ``sen_d0[4]``
     - ``res_d[0]`` to ``res_d[4]``
     - 912 each
   * - 5 to 7
     - ``sen_d0[5]`` to ``sen_d0[7]``
     - ``res_d[5]`` to ``res_d[7]``
     - 911 each

The chain lengths are those of release 4.0 (run L19). In 3.0 and 3.1 they
were 784 and 783, and in 1.0 to 2.0 782 and 781. ``scan_en`` high
shifts and low captures. The four scan clocks run at 25 MHz and rise at 0,
10, 20 and 30 ns of the 40 ns tester cycle. The tester drives every input 2 to
6 ns after ``scan_clk0`` rises at its pad and strobes every output in the
first nanosecond after the next rise of ``scan_clk0``. ``scan_en`` is
static within shift and within capture, where sign-off times each mode with
it held. It reaches the scan flops and clock gates up to 7.77 ns after its pad
at the slow corner, so it changes only in a tester cycle without scan clock
pulses, 4 ns into that cycle. A capture is therefore the sequence: the last
shift cycle, a cycle in which ``scan_en`` falls, one cycle with a pulse on
each scan clock, a cycle in which ``scan_en`` rises, then the unload. The
scan simulation of releases up to 3.0 changed ``scan_en`` 5 ns before the
capture pulse and 0.5 ns before the first unload pulse, which fails with the
layout's delays, so patterns made with that timing must not be used. A chain crosses from a later clock group to an earlier one only,
so one shift cycle moves every chain by exactly one register. Shift through all
eight chains and capture are simulated on the routed netlist, without delays
and, for 3.1, with SDF at the slow and fast corners, whose unload equals the
zero-delay unload bit for bit (runs K3 and K4, and W30 for a stated part of
4.0's loads).

The read data capture registers of the twelve SRAM wrappers take the
memories' outputs directly. In test mode every memory enable is held low, so
no read refreshes those outputs, and these 640 registers capture the data of
the last read before test mode, or an undefined value after power-up. The
tester must mask them on the unload that follows every capture (runs K1 and
K2). No other captured bit is undefined.

.. list-table:: Captured bits to mask
   :header-rows: 1

   * - registers
     - scan group
     - bits
     - chains
   * - ``u_core.ring_a0`` to ``ring_a3``, ``rdata[63:0]``
     - 1
     - 256
     - 4 to 7
   * - ``u_core.ring_b0`` to ``ring_b3``, ``rdata[63:0]``
     - 1
     - 256
     - 0 to 3
   * - ``u_core.state_a_lo`` and ``state_a_hi``, ``rdata[31:0]``
     - 0
     - 64
     - 5, 7
   * - ``u_core.state_b_lo`` and ``state_b_hi``, ``rdata[31:0]``
     - 0
     - 64
     - 0

``make scan-chains`` writes the position of every register in its chain from
the layout, which the tester's mask is made from. In release 1.1 the
``res_clk`` phase register is position 87 of chain 5, ahead of the divider,
so every later position of chain 5 is one higher than in release 1.0. The
masked bits can instead be held at 0 without a change to the design: a BIST
run in functional mode ends by reading 0 from every address, and with ``clk``
then stopped and ``test_mode`` raised and held, the outputs keep 0 (run K2,
which relies on the kit's SRAM model holding its output while the memory is
disabled).

Scan patterns
-------------

Release 4.0 (``ID`` 0x0F40) is tested with a chain test and then 859 loads,
each followed by one capture. The chain test shifts 2 x 912 cycles of the
sequence 0, 0, 1, 1, repeated, into every chain, k cycles later on chain k,
and each chain's output, strobed at the end of a cycle, must repeat its
input one cycle less than the chain's length later (911 cycles on chains 0
to 4, 910 on chains 5 to 7). The loads are, in this order:

- 64 random loads, which scripts/scan_loads.py draws with seed 1;
- the 46 loads of tests/cases/scan_loads_targeted.mem, which set the enables
  of the clock gates that the random loads leave untested;
- the 749 loads of tests/cases/scan_loads_stuck.mem, made by
  scripts/stuck_loads.py for the stuck-at faults that the first 110 leave.

``make scan-loads`` writes the whole set to the scan folder of the checks, as
one line for each load and chain, in which bit j (counted from the right) is
the register at position j + 1 from the scan input. In shift cycle c (0 to
911) of a load, chain k takes the bit of position 912 - c, so the last bit
shifted is position 1. A chain whose first register is in scan group 0 would
take each bit one cycle later, and in 4.0 every chain starts in group 3.

.. list-table:: Test time at 25 MHz
   :header-rows: 1

   * - part
     - tester cycles
     - time
   * - chain test
     - 1,824
     - 73 us
   * - 859 loads, each 912 shift cycles and 3 capture cycles, unloaded during
       the next shift
     - 785,985
     - 31.44 ms
   * - last unload
     - 912
     - 36 us
   * - total
     - 788,721
     - 31.55 ms

The expected unload comes from the zero-delay scan simulation of the
revision's routed netlist (``make scan-sim``), whose unload file gives every
register's bit in every capture. That simulation shifts random data in its
own chain test and captures it once before the first load, so its file holds
860 captures, of which the last 859 are the loads'. A bit shown there as
unknown is masked, and every such bit belongs to the 640 SRAM read data
registers of the mask table above. Those registers are unknown only where
their capture gate was open in that load, since a shut gate keeps the loaded
bit.

Coverage is counted over the stuck-at 0 and 1 faults on every connected pin
of the logic cells (239,000 faults). Spare, tie, pad and memory cells are left
out. A fault is detected when the unload differs from the expected unload in a
known bit. A fault that stops a clock leaves the registers behind it at their
power-up value, and counts as detected only if the chain test's unload
differs from the expected unload both with every register started at 0 and
with every register started at 1. Fault coverage is the detected faults over
all faults. Test coverage is the detected faults over all faults but those
proven untestable, which are the redundant faults and the faults blocked by
the test-mode constraints. Memory-shadow, pad-logic, aborted and X-only faults
stay in its denominator.

.. list-table:: Stuck-at faults under the 859 loads (capture model, whole list, run W30)
   :header-rows: 1

   * - class
     - faults
   * - detected by the chain test or a capture
     - 197,430
   * - detected by the chain test at either power-up value
     - 19,908
   * - redundant (proven untestable)
     - 7,930
   * - blocked by the test-mode constraints (proven untestable)
     - 1,923
   * - memory shadow: shown only with known memory data, or reaching only
       memory inputs
     - 8,740
   * - shift effect unknown: the model cannot decide the chain test's outcome
     - 2,898
   * - pad logic: reaching only output pads
     - 163
   * - aborted by the solver's time limit
     - 8
   * - fault coverage
     - 217,338 of 239,000, 90.94%
   * - test coverage
     - 217,338 of 229,147, 94.85%

The figures come from the capture model of scripts/fault_sim.py, which judges
the chain test and the captures as the netlist fault simulation does but
under-counts some shift effects (run O3). The test coverage misses the 95%
target, chiefly because of the memory-shadow faults, which no load can show
while the SRAMs are off in test mode. On release 3.1's netlist a sample of
1,200 faults drawn with seed 2 was run with its own pattern set and stopped
for time after 546 faults, on which the model credited none that the netlist
run missed (run O9). No netlist sample was run on 4.0.

Releases 3.0 and 3.1 have chains of 783 and 784 registers and a pattern set
of their own, made at 30b34ff (779 loads, test coverage 94.43% in the model,
run O8). Patterns are chosen by the ``ID`` read over SPI before test mode is
entered.

Memory BIST
-----------

BIST runs March C- on all twelve SRAMs at once, in functional mode with
``clk`` running:

1. Write ``CONTROL`` (0x01) = 0x0002 (``bist_start``). The receiver is held in
   reset for the run, and sensor words are dropped.
2. Poll ``STATUS`` (0x02) until bit 4 (``bist_done``) is 1. The engine's
   sequence takes 5,195 core cycles (43.3 us). Polled over SPI at 25 MHz,
   the first read of ``STATUS`` that returned ``bist_done`` had fetched it
   within 5,266 core cycles of the last ``spi_sclk`` edge of the start write
   (run G1).
3. Read ``BIST_FAIL`` (0x08). Bits 0 to 11 are the fail bits of ring_a0 to
   ring_a3, ring_b0 to ring_b3, state_a_lo, state_a_hi, state_b_lo and
   state_b_hi. ``STATUS`` bit 5 (``bist_fail``) is their OR.
4. Clear ``STATUS`` by writing 0x0030, and write ``SHOT_COUNT`` before the
   next shot.

The procedure is simulated on the routed netlist with the kit's SRAM models
(runs G1 and G2).

Power
-----

Release 3.0 draws 86.8 mW at the functional peak in sign-off's power check
(W15, typical corner, 1.2 V and 25 C, with the workload's activity and the
extracted parasitics, glitch power left out), against 102.1 mW for 2.0 (W13).
The table splits both by group (runs Q1 and Q2). The registers' clock pin
power is their Liberty input power on CLK at the annotated clock rate,
separated from the rest of their internal power by a second power run.

.. list-table:: Power by group at the functional peak (mW)
   :header-rows: 1

   * - group
     - 2.0 (Q1 on W13)
     - 3.0 (Q2 on W15)
   * - ring SRAMs (eight 512 x 64)
     - 36.84
     - 36.84
   * - state SRAMs (four 512 x 32)
     - 16.34
     - 12.31
   * - clock tree buffers and inverters
     - 9.10
     - 7.68
   * - clock multiplexers and dividers
     - 0.07
     - 0.07
   * - clock gates
     - 0.23
     - 0.54
   * - register clock pins
     - 15.83
     - 7.77
   * - registers, other than the clock pin
     - 6.37
     - 5.98
   * - combinational logic
     - 5.78
     - 4.09
   * - spare and tie cells
     - 0.0005
     - 0.0005
   * - pads, nearly all from IOVDD
     - 11.55
     - 11.55
   * - total
     - 102.10
     - 86.82
   * - core supply (1.2 V), sign-off's figure
     - 90.56 mW, 75.5 mA
     - 75.27 mW, 62.7 mA
   * - core supply with the ring SRAM correction
     - 95.58 mW, 79.6 mA
     - 80.30 mW, 66.9 mA

In 3.0, 5,269 of the 6,268 functional registers (84.1%) are clocked through
one of 182 clock gates, against 2,584 of 6,253 (41.3%) through 121 in 2.0. The
high state halves are written only when the mean gap changes, which in this
workload is never after the first shot, so the state SRAMs draw 4.0 mW less.

The power check weighs the ring banks' read and write enables as if they
were independent, while a bank's read enable is the inverse of its write
enable, so its ring SRAM figure is 5.0 mW low in both releases. The module's
core supply should therefore be sized for the corrected figures above. The
pad supply carries the pads' 11.55 mW, of which 7.20 mW charges the 8 pF
board loads.

The IR drop is judged at 1.25 times the higher of two loads: the functional
peak at the corrected core power, and scan shift at 25 MHz. The functional
peak is the higher in both releases.

.. list-table:: Static IR drop at 1.25 times the functional peak
   :header-rows: 1

   * - release
     - functional peak, core
     - scan shift
     - VDD drop
     - VSS drop
     - run
   * - 2.0
     - 95.58 mW
     - 23.81 mW
     - 6.84 mV (0.57%)
     - 4.23 mV (0.35%)
     - I2
   * - 3.0
     - 80.30 mW
     - 24.24 mW
     - 5.91 mV (0.49%)
     - 3.55 mV (0.30%)
     - I3

The limit is 2% (24 mV) per rail. The drop figures are for the chip alone. In
a module the board's and the bond wires' drops add to them. Sign-off's own
drop check, fed at the same points with its own current, gives 0.39% for 3.0
(W15).

Hand-off views
--------------

``make handoff`` builds the views of both releases from the layouts that
sign-off passed, release 1.0's into build/handoff and release 1.1's into
build/handoff_v1_1, each with a manifest that names the commit and run of
each file.

.. list-table::
   :header-rows: 1

   * - view
     - for
   * - gds/ocala_fpr.gds
     - fabrication: the final GDS with seal ring and fill, as sign-off read it
   * - lef/ocala_fpr.lef
     - placement in a package or module flow: outline, the bond pads as pins,
       every layer blocked over the die
   * - lib/ocala_fpr_CORNER.lib and lib/ocala_fpr_CORNER_res_clk.sdc
     - board and module timing in functional mode at the slow, typical and
       fast corners; the SDC file gives ``res_clk``'s waveform and its
       latency from the edge of ``clk`` that starts its high time (rising in
       release 1.0, falling in release 1.1), which the model does not carry,
       and the two-cycle path from ``clk`` that says the data leaves on every
       second rising edge
   * - verilog/ocala_fpr_lvs.v
     - LVS and physical checks: every cell with its supply pins
   * - verilog/ocala_fpr.v
     - gate-level simulation and timing: logic cells only
   * - spef/ocala_fpr_CORNER.spef
     - timing of the netlist with sign-off's parasitics at each corner
   * - sdc/constraints/ and sdc/ocala_fpr_MODE.sdc
     - the committed constraints of the four modes, and the same written from
       the final database with propagated clocks
   * - reports/ir/
     - static IR reports of the functional peak and scan shift, and drop maps
   * - reports/bist/
     - BIST simulation logs of the routed netlist at the slow and fast corners
       and with one faulty memory
   * - doc/pinout.rst
     - the pad table
   * - MANIFEST.rst
     - every file with its purpose, corner or mode, commit and run

The timing models read the result port 0.15 to 0.40 ns worse than flat
timing, because they cannot keep the clock tree that the result registers
share with the ``res_clk`` pad (runs H1 and H2). The eight paths from ``sen_d0[k]``
to the first register of each scan chain read optimistic in the models. They
carry nothing while ``scan_en`` is low.

Release 4.0
-----------

Release 4.0 fits the same package and board as 1.0 to 3.1, with the same die,
pads, pad positions, pin order and result port clocking. ``ID`` reads 0x0F40.
For the module designer it differs from 3.1 in what the sensor and the host
see:

- ``sen_clk`` runs at 50 MHz at most with a duty cycle of 40% to 60%, which
  the sensor lanes are timed at (run W30). The core does not keep up at
  60 MHz.
- ``sen_clk`` may stop after any pair. A pair that arrives after a stop is
  dropped only if the receive FIFO is full.
- The result FIFO holds two rows, so a row that closes right after another
  after a short shot or a ``SHOT_COUNT`` write queues and leaves up to 280
  core cycles after its pixels, with no result lost (Results).
- A shot whose last pixel a receiver reset or a BIST run drops sets
  ``short_shot``, so the host writes ``SHOT_COUNT`` again after it as after any
  flagged shot.

The result port at the pads keeps 3.0's clocking. With sign-off's parasitics
(``make port-timing``, run W30) its setup slack over 7.5 ns is +2.41 ns and its
hold slack over 2.0 ns +1.55 ns at the slow corner, +3.77 ns and +1.65 ns at
the fast corner, and +1.99 ns and +1.13 ns at the ends of the 45% to 55% duty
cycle of ``clk``. The core draws 80.2 mW at the functional peak with the ring
SRAM correction (W30).

For the test engineer the chains are new, with 911 and 912 registers, and so
are the chain map, the mask positions and the pattern set (Scan test and Scan
patterns, above). Every clock gate takes ``scan_en`` alone as its test
enable, as in 3.1.

Release 3.0
-----------

Release 3.0 fits the same package and board as 1.0 to 2.0, with the same die,
pads, pad positions, pin order and result port clocking, so the module
designer needs no change. Its core draws 75.3 mW at the functional peak by
sign-off's figure, 80.3 mW with the ring SRAM correction (Power, above). The
result port at the pads, from ``make port-timing`` with sign-off's parasitics
(run W17):

.. list-table:: Result port of release 3.0 at the pads
   :header-rows: 1

   * - corner
     - setup slack over 7.5 ns (ns)
     - hold slack over 2.0 ns (ns)
   * - slow (1.08 V, 125 C)
     - +2.61
     - +1.48
   * - fast (1.32 V, -40 C)
     - +3.84
     - +1.63

At the ends of the 45% to 55% duty cycle of ``clk`` the setup slack is +2.20
ns and the hold slack +1.06 ns at the slow corner. ``ID`` reads 0x0F30, and
its first metal revision would read 0x0F31.

For the test engineer, the chains hold 783 and 784 registers with the same
scan-in and scan-out pads and clock groups, and the 640 SRAM read data
registers are still masked. Every clock gate is held open in shift and
capture, so the gated registers shift and capture on every pulse. The chain
order is new, so the tester's chain map and mask come from 3.0's ``make
scan-chains``. The fast-corner hold margin in shift and capture is +0.119 ns.

Release 3.1
-----------

Release 3.1 is release 3.0 with changed metal and via layers only. The die,
pads, pin order, cells and their places are 3.0's, and so are the function,
the result port and its clocking, so the module designer needs no change.
``ID`` reads 0x0F31.

For the test engineer, every clock gate now takes ``scan_en`` alone as its
test enable. In shift every gate is open, as before. In capture each gate
follows its functional enable, which the loaded chains set, so a gated
register whose enable is low keeps its loaded value. The capture response of
3.1 therefore differs from that of 3.0 for the same loads, and patterns are
made for each revision and chosen by the ``ID`` read over SPI before test
mode is entered. The chain map and mask are unchanged from 3.0: the chains,
their order, the scan-in and scan-out pads and the 640 masked SRAM read data
registers are those of 3.0's ``make scan-chains``, and the ECO moves no
register. The chain maps that ``make scan-chains`` writes for 3.0's and
3.1's layouts name the same register at each of the 6,268 positions. The capture sequence with a cycle without pulses on each side of
the capture (Scan test, above) is required.

Sign-off's power check runs the functional workload only, so the capture
power of 3.0 and 3.1 was not compared. A capture in 3.1 clocks fewer
registers than in 3.0, since a shut gate holds its registers (4,059 of
6,268 in one random load of run K3).

Release 2.0
-----------

Release 2.0 fits the same package and board as 1.0 and 1.1: the die, core,
pads, pad positions and pin order are 1.0's, and the result port keeps 1.1's
clocking, with ``res_clk`` a quarter period ahead of the data. The module
designer needs no change. The chip is laid out again from synthesis, so the
port's timing is the new layout's (``make port-timing`` with sign-off's
parasitics, run W13, in the layout tool's timer):

.. list-table:: Result port of release 2.0 at the pads
   :header-rows: 1

   * - corner
     - earliest change (ns)
     - latest change (ns)
     - setup slack over 7.5 ns (ns)
     - hold slack over 2.0 ns (ns)
   * - slow (1.08 V, 125 C)
     - 3.21
     - 6.60
     - +2.56
     - +1.21
   * - fast (1.32 V, -40 C)
     - 3.54
     - 5.31
     - +3.86
     - +1.54

The data changes at least 3.2 ns after the capturing ``res_clk`` edge, so
the host has 1.2 ns more than the 2.0 ns it needs for its hold time and the
board's skew, and at least 10.0 ns of setup. At the ends of the 45% to 55%
duty cycle of ``clk`` the setup slack is +2.15 ns and the hold slack +0.79 ns,
both at the slow corner.

``ID`` reads 0x0F20. Its low four bits are the metal revision, which a
metal-only fix moves on (the Ocala-FPR interface, Registers), so software
should compare only bits 15 to 4 to tell the base. The first metal revision
of 2.0 would read 0x0F21.

For the test engineer, the chains keep their length (781 and 782
registers), scan-in and scan-out pads, clock groups and the mask of the 640
SRAM read data registers. The order of the registers in each chain is new,
so the tester's chain map and mask are made from 2.0's ``make scan-chains``.
The 242 spare flops are outside the chains, held in reset with their clock
tied low, and the spare gates and their tie cells have no effect in any
mode. A metal fix that uses a spare flop puts it into a chain of its own
clock group, which lengthens that chain by one register. The fast-corner hold
margin in shift and capture is +0.118 ns (1.0 and 1.1: +0.041 to +0.043 ns).

Known limits
------------

- No kit pad is rated for the 8 pF board load. The output pads' delays are
  read from the upper part of their tables.
- The result port has no back-pressure. The 64-entry result FIFO loses no
  result at a sensor clock of 50 MHz with every pixel hitting, also when short
  shots or a single ``SHOT_COUNT`` write bring closing rows together. A row
  that queues behind another leaves up to 280 core cycles after its pixels, so
  a host that takes each row at a fixed offset must wait for its beats.
- In releases 1.0 and 1.1 the hold margin at the fast corner is +0.041 to
  +0.043 ns in shift and capture, set by the skew inside scan group 2 between
  core root 2 and the result clock tree (run T2). Release 2.0 has +0.118 ns.
- Two mutants survive, both acting only in test mode (runs/mutants.rst).
- Sign-off's rtl check proves all but the censor's window width, which it
  checks on random cycles.
- In release 1.1 the duty cycle of ``clk`` moves ``res_clk`` against the
  data by 0.083 ns for each 1% away from 50%, so the limits of 45% to 55%
  belong to the port's timing.
