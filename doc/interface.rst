Ocala-FPR interface
===================

This is what the host, the sensor and the tester see of Ocala-FPR at its pads
and registers. The behaviour behind it is in the Ocala-FPR specification.

Ports
-----

Every signal port has a kit pad: ``sg13g2_IOPadIn`` for inputs and
``sg13g2_IOPadOut30mA`` for outputs.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - side
     - clock
     - function
   * - clk
     - in
     - north
     - (clk_core)
     - core clock, 120 MHz
   * - rst_n
     - in
     - north
     - async
     - chip reset, active low
   * - sen_clk
     - in
     - west
     - (sen_clk)
     - forwarded sensor clock, 50 MHz at most, duty cycle 40% to 60%
   * - sen_d0[7:0]
     - in
     - west
     - sen_clk, both edges
     - lane 0 (even columns); scan input of chain k on bit k in test mode
   * - sen_d1[7:0]
     - in
     - west
     - sen_clk, both edges
     - lane 1 (odd columns)
   * - res_clk
     - out
     - east
     - (res_clk)
     - forwarded result clock, 60 MHz
   * - res_valid
     - out
     - east
     - res_clk
     - a result beat is on ``res_d``
   * - res_d[15:0]
     - out
     - east
     - res_clk
     - result beats; scan output of chain k on bit k in test mode
   * - spi_cs_n
     - in
     - north
     - async
     - SPI chip select, active low
   * - spi_sclk
     - in
     - north
     - (spi_sclk)
     - SPI clock, 25 MHz at most, mode 0
   * - spi_mosi
     - in
     - north
     - spi_sclk rising
     - SPI data in
   * - spi_miso
     - out
     - north
     - spi_sclk rising
     - SPI data out, driven low outside read data
   * - test_mode
     - in
     - south
     - static
     - 1 selects the scan clocks and holds the SRAMs idle; tied low in
       functional use
   * - scan_en
     - in
     - south
     - scan clocks
     - 1 shifts the chains; held low in functional use
   * - scan_clk0 .. scan_clk3
     - in
     - south
     - (scan clocks)
     - scan clocks of groups 0 to 3; held low in functional use

The core has six VDD and six VSS pads (two of each on the north and south
edges, one on the west and east), and the pad ring four IOVDD and four IOVSS
pads.

Sensor lanes
------------

Each ``sen_clk`` cycle carries one word on each lane: bits 7:0 are sampled on
the rising edge and bits 15:8 on the following falling edge. Both lanes carry
words of the same row, lane 0 column ``2k`` and lane 1 column ``2k + 1``. Input
delay is 0.8 ns at least and 4.0 ns at most after each edge at the pad. The
link has no flow control and no idle code.

Result port
-----------

The host captures ``res_d`` and ``res_valid`` on the rising edge of
``res_clk``. Output delay is 7.5 ns into 8 pF. In release 1.0 the data is
launched on the rising edge of ``res_clk`` and changes up to 4.0 ns after it,
so the host's hold time plus the board's skew must stay under 0.22 ns. In
release 1.1 the data is launched half a core cycle (4.167 ns) after the rising
edge of ``res_clk`` and changes no earlier than 2.0 ns after it, so the host
may need up to 2.0 ns of hold time. In release 1.1 ``res_clk`` rises on a
falling edge of ``clk``, whose duty cycle must lie between 45% and 55%. A
``res_clk`` cycle in which ``rst_n`` falls can be cut short, and the host must
discard the beat taken on it. Each result is two
beats on consecutive ``res_clk`` cycles, with ``res_valid`` high on both.

.. list-table:: Result beats
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 15
     - row_start: 1 on the result of column 0
   * - 0
     - 14
     - range_valid: the survivor count is not 0
   * - 0
     - 13:0
     - range in time bins
   * - 1
     - 15:11
     - confidence: survivor count, 0 to 16
   * - 1
     - 10:0
     - background: mean detection gap, unsigned 7.4 fixed point

Results of a row leave in column order. Shot ``s`` sends row
``31 - (s mod 32)``; a pixel that was not received in that shot gives no
result. The host aligns each row with its own shot counter at a fixed offset
from the row's pixels, which is the same for every row. After a receiver
reset, a BIST run or a short or long shot, the host sets the chip's count with
``SHOT_COUNT``. Between results
``res_valid`` is low and ``res_d`` holds 0.

SPI frame
---------

SPI runs in mode 0: the host drives ``spi_mosi`` and samples ``spi_miso`` on
rising edges of ``spi_sclk``, and the chip changes ``spi_miso`` after rising
edges. Each frame starts with ``spi_cs_n`` falling, at least 20 ns before the
first rising edge, and ends with ``spi_cs_n`` rising, which must stay high for
40 ns. ``spi_cs_n`` may rise as early as the falling edge of ``spi_sclk`` that
follows the last rising edge of the frame. Bits are sent most significant
first.

.. list-table:: Frames
   :header-rows: 1

   * - frame
     - rising edges
     - MOSI
     - MISO
   * - write
     - 24
     - ``0``, address[6:0], data[15:0]
     - 0
   * - read
     - 32
     - ``1``, address[6:0], then 24 bits ignored
     - 0 for edges 1 to 16, then data[15:0]: data bit 15 is launched on edge 16
       and sampled by the host on edge 17

A write lands in the register file within 6 core cycles after the 24th rising
edge. A read fetches its register within 6 core cycles after the 8th rising
edge; the 8 turnaround edges leave 320 ns for it. A frame with fewer edges than
these has no effect, and edges after them are ignored.

Registers
---------

Registers are 16 bits wide. Bits not listed read 0 and ignore writes. A read of
an address that is not listed returns 0; a write to it is ignored.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - R
     - 0x0F40
     - design identifier: bits 15 to 4 the base identifier, bits 3 to 0 the
       metal revision (see below)
   * - 0x01
     - CONTROL
     - RW
     - 0x0000
     - bit 0 rx_reset: 1 holds the receiver in reset; bit 1 bist_start: write
       1 to start a BIST run, reads 1 while a run is in progress; bit 2
       hist_hold: 1 keeps the histogram snapshot unchanged
   * - 0x02
     - STATUS
     - R, W1C
     - 0x0000
     - sticky: bit 0 short_shot, bit 1 long_shot, bit 2 rx_overflow, bit 3
       tx_overflow, bit 4 bist_done, bit 5 bist_fail; writing 1 clears a bit
   * - 0x03
     - WINDOW_MIN
     - RW
     - 0x0020
     - bits 13:0, smallest window half-width in time bins
   * - 0x04
     - WINDOW_MAX
     - RW
     - 0x0400
     - bits 13:0, largest window half-width in time bins
   * - 0x05
     - WINDOW_STEP
     - RW
     - 0x0008
     - bits 7:0, half-width added per shot of mean gap
   * - 0x06
     - SHOT_CYCLES
     - R
     - 0x0000
     - busy count of the last completed shot
   * - 0x07
     - SHOT_COUNT
     - RW
     - 0x0000
     - number that the next shot takes: shots started since ``rst_n`` or since
       the last write, plus the value written, modulo 65,536; shot ``s``
       closes row ``31 - (s mod 32)``
   * - 0x08
     - BIST_FAIL
     - R
     - 0x0000
     - bits 11:0: fail bit of ring_a0 to ring_a3, ring_b0 to ring_b3,
       state_a_lo, state_a_hi, state_b_lo, state_b_hi
   * - 0x09
     - REJECT_LIMIT
     - RW
     - 0x0004
     - bits 3:0, consecutive rejected hits after which a pixel keeps its next
       hit whatever the window test gives; 0 keeps every hit
   * - 0x10 to 0x1F
     - HIST_0 to HIST_15
     - R
     - 0x0000
     - gap histogram snapshot, bin 0 to 15

``ID`` tells the releases apart. Releases 1.0 and 1.1 have no revision field,
and their whole value is set by logic. From release 2.0 the base identifier
(bits 15 to 4) changes with a new base layer set and the metal revision (bits
3 to 0) with each metal-only fix on that base. A metal revision moves each
changed bit from one tie cell of its pair to the other, so the revision
counts up from 0 without a change to the base layers.

.. list-table:: ID values
   :header-rows: 1

   * - release
     - ID
     - base identifier
     - metal revision
   * - 1.0
     - 0x0F02
     - no field
     - no field
   * - 1.1
     - 0x0F03
     - no field
     - no field
   * - 2.0
     - 0x0F20
     - 0x0F2
     - 0
   * - 3.0
     - 0x0F30
     - 0x0F3
     - 0
   * - 3.1
     - 0x0F31
     - 0x0F3
     - 1
   * - 4.0
     - 0x0F40
     - 0x0F4
     - 0

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - SPI write of a WINDOW register or REJECT_LIMIT while a shot is in
       progress
     - the shot keeps the values copied at its pixel 0; the new value applies
       from the next shot
   * - SPI write of SHOT_COUNT that the register file takes in the cycle a
       shot starts, which is the cycle in which the marker pair is issued as
       pixel 0
     - the starting shot takes the written number, and SHOT_COUNT reads that
       number plus 1; a write taken one cycle later numbers the next shot
   * - STATUS write 1 to clear in the cycle an event sets the same bit
     - the bit stays set
   * - SPI read of a HIST register in the cycle the snapshot is renewed
     - the read returns the new snapshot; set ``hist_hold`` to read all 16
       bins of one shot
   * - SPI read of SHOT_CYCLES or SHOT_COUNT as a shot ends
     - the value before or after the update, whichever is current in the fetch
       cycle
   * - bist_start while a run is in progress
     - ignored
   * - sensor words during a BIST run
     - dropped; the next shot starts at the next marker
   * - results queued when a BIST run starts
     - sent normally
   * - rx_reset set while a pair is half issued
     - the odd pixel of the pair is dropped and the shot is short, also when
       that pixel is its last; issued pixels complete
   * - marker before the 512th pair
     - short shot: a new shot starts, ``short_shot`` is set
   * - pair after the 512th without a marker
     - dropped, ``long_shot`` is set once per shot
   * - receive FIFO full when a pair arrives
     - the pair is dropped and ``rx_overflow`` is set
   * - result FIFO full when a result arrives
     - the result is dropped and ``tx_overflow`` is set
   * - ``rst_n`` low
     - every register returns to its reset value, every port is idle, the
       SRAM contents stay and the row map is cleared
