Ocala-FPR specification
=======================

Ocala-FPR is a first-photon ranging processor for flash lidar modules. It sits
between a 32 x 32 SPAD sensor die and the module host. For every laser shot it
receives one 16-bit word per pixel, censors each pixel's new first-photon time
against a window around a three-way median of the pixel's own estimate and its
up and left neighbours, keeps the last 16 survivors of every pixel in SRAM, and
sends range, confidence and background of one row per shot to the host. The
core runs at 120 MHz from the ``clk`` pad. The chip is built in IHP SG13G2 as
one flat level, ``ocala_fpr``, which holds a 67-pad ring and the core
``ocala_core``.

Ports, registers and the SPI frame are listed in the interface specification
(Ocala-FPR interface, all sections). This document gives the behaviour behind
them.

Pixel words
-----------

The sensor sends the pixels of a shot in raster order, pixel ``p = 32 r + c``
for row ``r`` and column ``c``. Lane 0 (``sen_d0``) carries the even columns
and lane 1 (``sen_d1``) the odd ones, so each ``sen_clk`` cycle carries one
pixel pair, columns ``2k`` and ``2k + 1`` of one row. A lane sends the low byte
of its word on the rising edge of ``sen_clk`` and the high byte on the
following falling edge.

.. list-table:: Pixel word
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 13:0
     - time
     - first-photon time in bins, 0 to 16,383
   * - 14
     - no_hit
     - 1 when the pixel saw no photon; time is then ignored
   * - 15
     - marker
     - 1 on pixel 0 of a shot; read from lane 0 only, ignored on lane 1

The link runs without gaps: every ``sen_clk`` cycle carries a pair.
``sen_clk`` may stop after any pair and start again at any time. At 50 MHz a
shot of 512 pairs takes 10.24 us, or 1,228.8 core cycles.

Shots
-----

Every word pair whose lane 0 word has the marker set starts a new shot at
pixel 0, whatever came before. After ``rst_n`` or a receiver reset, pairs are
dropped until the first marker, so a reset in the middle of a shot never shifts
the pixel numbering of later shots.

A shot normally holds 512 pairs. A marker that arrives before the 512th pair
closes the shot early (short shot): the pixels not received keep their state
from earlier shots and give no result. Pairs that arrive after the 512th and
before the next marker are dropped (long shot). Either case sets a sticky bit in
``STATUS``. A shot cut by a receiver reset or a BIST run is short, and its bit
is set at the next marker. A short or long shot still counts as a shot in the
shot counter and in the closing-row rotation.

A ring bank is written back seven cycles after it is read. After a shot of
fewer than eight pixels, the first pair of the next shot is therefore held
until eight cycles after the last pixel of the short shot issued, so that no
pixel reads its ring before the earlier write-back. These held cycles count in
the new shot's busy count.

The shot counter ``s`` counts shots started since the last ``rst_n``, the
first being shot 0. It is not cleared by a receiver reset. Shot ``s`` closes row
``31 - (s mod 32)`` (see Results), and the host, which counts its own shots,
expects that row. Shots that the chip does not see, during a receiver reset or
a BIST run or through a lost marker, put the two counts out of step. The host
then writes ``SHOT_COUNT`` with the number of the next shot that it will send,
and that shot takes this number when its marker arrives. A write that lands in
the cycle in which a shot starts gives that shot the written number. The host
either writes while the receiver is held in reset or keeps the write at least
1 us away from a marker.

Two-phase issue
---------------

The receiver hands pairs to the ``issue`` unit through an asynchronous FIFO of
eight pairs. Group A is the even columns and group B the odd ones. A free
running phase bit alternates every core cycle. A group A pixel issues only in
phase 0 and a group B pixel only in phase 1, so a pair issues in two
consecutive cycles, even column first. With a backlog in the FIFO one pixel
issues every cycle. In phase 0 group A reads its ring banks and state and group
B writes its own, in phase 1 the reverse.

The ring path behind issue never stalls, and the distance from a bank's read to
its write is a fixed odd number of cycles, so a single-port bank never sees a
read and a write in one cycle.

Throughput
----------

A shot needs 1,024 issue cycles. The busy counter counts, for each shot, the
core cycles in which a pixel of that shot issues, and the cycles in which its
first pair is held after a shot of fewer than eight pixels (Shots). A pixel
that waits for its phase slot because the FIFO had run empty waits for the link
and is not counted. The count of the last completed shot is read in
``SHOT_CYCLES``. It is 1,024 for a complete shot with no stall, and is taken
when the 1,024th pixel issues. A short shot's count is taken when the next shot
starts. The limit is 1,100 cycles, which the core meets at a sensor clock of
50 MHz. At that rate the core is idle for 17% of each shot.

Pixel state
-----------

Each pixel has a 64-bit state word held in its group's two 512 x 32 two-port
SRAMs at address ``16 r + c / 2``. Port A reads it when the pixel issues and
port B writes it back later in the same shot.

.. list-table:: State word
   :header-rows: 1

   * - word
     - bits
     - field
     - meaning
   * - lo
     - 13:0
     - est
     - current range estimate, in time bins
   * - lo
     - 14
     - est_valid
     - the estimate holds a kept time
   * - lo
     - 18:15
     - head
     - ring slot that the next survivor takes, 0 to ``RING_DEPTH - 1``
   * - lo
     - 25:19
     - gap
     - shots without a hit since the last hit, saturating at 126
   * - lo
     - 29:26
     - rejects
     - hits rejected by the window test since the last kept time, saturating
       at 15
   * - lo
     - 31:30
     - (zero)
     - written as 0, not read
   * - hi
     - 10:0
     - mean_gap
     - mean detection gap in shots, unsigned 7.4 fixed point
   * - hi
     - 31:11
     - (zero)
     - written as 0, not read

The empty state word has ``est = 0``, ``est_valid = 0``, ``head = 0``,
``gap = 0``, ``rejects = 0`` and ``mean_gap = 16`` (a gap of 1.0).

Row map
-------

The SRAMs have no reset, and memory BIST leaves its patterns in them. A 32-bit
row map in registers marks the rows whose state and ring have been written
since the last ``rst_n`` or BIST run. Both clear the map. A row's bit is set
when the state of its pixel in column 31 is written. While a row's bit is
clear, every state word read from that row is replaced by the empty state word,
and every ring word read from it is taken as holding no valid entry. The ring
of such a pixel is always written back in full (see Ring update).

Window loop
-----------

For a pixel ``(r, c)`` with a hit at time ``t`` the censor unit uses three
neighbour estimates, each with its valid bit:

- own: the pixel's estimate from its state word;
- up: the new estimate of ``(r - 1, c)`` from this shot, or that of
  ``(r - 2, c)`` where ``(r - 1, c)`` has no valid new estimate, taken from the
  row buffers; invalid for row 0, and the second choice is invalid for row 1;
- left: the new estimate of ``(r, c - 1)`` from this shot; invalid for column 0.

An input that is not valid is replaced by ``t``. The window centre ``m`` is the
median of the three inputs. The window half-width is

.. code-block:: text

   w = min(WINDOW_MAX, WINDOW_MIN + ((mean_gap * WINDOW_STEP) >> 4))

with ``mean_gap`` as read from the state word. The bounds are
``lo = max(t - w, 0)`` and ``hi = min(t + w, 16383)``, computed without
wrapping. The time is kept when ``lo <= m <= hi``. A kept time becomes the new
estimate (``est = t``, ``est_valid = 1``) and the pixel's survivor; otherwise the
estimate is unchanged. A pixel without a hit keeps its estimate and has no
survivor.

With one valid input or none the time is always kept. With two, ``m`` is ``t``
when ``t`` lies between them and otherwise the nearer of the two, so the time
is kept when it lies within ``w`` of the interval that the two estimates span.
Pixels in row 0 and column 0 have at most two valid inputs in every shot, and
pixel (0, 0) at most one.

Reacquisition. When the scene moves, a pixel and its neighbours can all hold
the old range, so the median stays there and every new time is rejected while
hits keep arriving. The ``rejects`` field counts the hits rejected since the
last kept time. A hit is kept whatever the window test gives when ``rejects``
is at least ``REJECT_LIMIT`` (4 after reset), and ``rejects`` then restarts at
0. A rejected hit adds one to ``rejects``, saturating at 15, and a shot without
a hit leaves it unchanged. The ring update of a time kept this way still uses
``[lo, hi]`` around the new time, so the survivors of the old range leave the
ring at once. With ``REJECT_LIMIT = 0`` every hit is kept.

The window registers and ``REJECT_LIMIT`` are copied into a working set when
pixel 0 of a shot enters the censor unit, two cycles after it issues, so every
pixel of a shot uses the same values.

Only the left input is produced in the cycle before it is needed. The stages
ahead of the loop compute ``w``, ``lo`` and ``hi``, the order of own and up
after replacement, whether each of them lies inside ``[lo, hi]`` and whether
``rejects`` has reached the limit. The loop stage then compares the left
estimate against own, up, ``lo`` and ``hi``, selects which of the three is the
median and takes that input's inside bit, or keeps the time when the limit was
reached.

Gap and rate
------------

On a hit the detection gap ``g = gap + 1`` is folded into the mean, and
``gap`` restarts at 0:

.. code-block:: text

   mean_gap = mean_gap + (((g << 4) - mean_gap) >>> 3)

The difference is signed and the shift rounds toward minus infinity, so the
mean stays within 0 to 2,032. On a shot without a hit, ``gap`` increments and
saturates at 126, and ``mean_gap`` is unchanged. A rarely hit pixel sees little
background light, so its window grows with the mean gap.

A hit is any pixel word with ``no_hit`` clear, whether its time is kept or
not. Each hit also adds one to bin ``min(g - 1, 15)`` of the array-wide gap
histogram. The 16 bins count the hits of one shot. When pixel 0 of the next
shot reaches the censor unit, the counts are copied to the snapshot that SPI
reads, unless ``CONTROL.hist_hold`` is set, and cleared. ``rst_n`` clears both.

Ring
----

Each pixel keeps its last ``RING_DEPTH`` survivors (16; the design also builds
with 12). An entry is 16 bits: the time in bits 13:0, a valid bit in bit 14 and
0 in bit 15. Entry ``j`` lies in bank ``j mod 4``, lane ``j div 4`` (bits
``16 * lane + 15`` down to ``16 * lane``) of the pixel's group, at the pixel's
address ``16 r + c / 2``. Each group has four single-port 512 x 64 banks, and
each bank has its own ring slice beside it.

Ring update
-----------

Every pixel reads its four bank words when it issues. The update then depends
on the censor result:

- Time kept: entry ``head`` becomes ``{valid, t}``. Every other valid entry
  whose time lies outside ``[lo, hi]`` is cleared. ``head`` advances by one,
  modulo ``RING_DEPTH``. Every changed entry is written back under the bank's
  bit mask.
- Otherwise: the entries are not changed and nothing is written, except in a
  row whose row-map bit is clear. There every bank word is written in full, with
  only the new survivor, if any, valid.

The pixel's survivor sum is the sum of the times of the valid entries after the
update, and its count the number of them (0 to 16). Each slice forms the sum
and count of its four entries; ``ring_sum`` adds the four of a group.

Results
-------

Shot ``s`` closes row ``31 - (s mod 32)``, so the rows close in descending
order. Each pixel of the closing row gives one result when it passes the
pipeline, in column order:

- range ``= floor(sum / count)``, or 0 when the count is 0;
- confidence, the survivor count;
- background, the pixel's ``mean_gap`` after this shot's update.

A result leaves as two beats on ``res_d`` at 60 MHz with ``res_valid`` high
(see the interface specification, Result port). A row's 32 results arrive in
320 ns at 50 MHz and leave in 1.07 us, so up to 22 wait in the result FIFO,
which holds 64. Between whole shots numbered in sequence the descending order
puts at least 31 row times (9.9 us at 50 MHz) between the starts of two closing
rows, so no row queues behind the one before it, and every row leaves at the
same offset from its own pixels.

A short shot or a ``SHOT_COUNT`` write can bring two closing rows closer. A
shot cut right after its closing row ``k`` is followed by row ``k - 1`` of the
next shot ``k - 1`` row times later, so rows 1 and 0 can follow each other
directly. A write can make the shot after one that closed row 31 close row 0,
1 or 2. A closing row whose first pixel arrives less than 1.07 us after that of
the previous closing row queues behind the previous row's results, and its
results leave later than the fixed offset by the time the port needs for the
results ahead of them. Two rows that follow each other directly leave up to 45
results waiting, and column 0 of the later row leaves 112 core cycles after its
pixel's last beat. A run of short shots that close rows 3, 2, 1 and 0, each cut
right after its row, leaves up to 60 waiting, and column 0 of row 0 leaves
after 173 core cycles. These are the closest closing rows that short shots can
give, and a single ``SHOT_COUNT`` write among them brings no more results
together, so no result is lost. A result never waits behind more than 63
others, so column 0 of a queued row leaves within 280 core cycles (the latency
limit and 63 results of four core cycles). Only several ``SHOT_COUNT`` writes
within a few shots can fill the FIFO. A result that then finds it full is
dropped and sets ``STATUS.tx_overflow``.

Latency
-------

The latency of a result is counted from the ``sen_clk`` falling edge that
carries the last beat of the pixel's word to the rising edge of ``clk_res`` that
launches the pixel's first beat, at the pads. In release 1.0 that edge is the
rising edge of ``res_clk``. From release 1.1 it comes half a core cycle after
a rising edge of ``res_clk``. The limit is 28 core cycles (233.3 ns) at the
slow corner. It holds for column 0 of every row whose first pair does not wait
behind other pairs, in the receive FIFO or in the hold after a shot of fewer
than eight pixels, and whose row does not queue behind another row's results
(Results). A held pair adds its held cycles.

.. list-table:: Latency walk, slow corner
   :header-rows: 1

   * - step
     - ns
     - cycles
   * - input pad
     - 1.4
     - 0.17
   * - receive: FIFO write on the capturing edge, two synchronising stages,
       rx_merge
     - up to 25.0
     - up to 3
   * - wait for the phase-0 slot (column 0)
     - up to 8.3
     - up to 1
   * - issue: SRAM read and capture
     - 16.7
     - 2
   * - censor: rate, bounds, window loop
     - 25.0
     - 3
   * - ring update, partial sums, group sum
     - 25.0
     - 3
   * - result: five-stage divider and beat format
     - 41.7
     - 5
   * - result FIFO, crossing into ``clk_res`` and the next ``clk_res`` edge
     - up to 41.7
     - up to 5
   * - output pad into 8 pF
     - 3.9
     - 0.47
   * - total
     - up to 189.0
     - up to 22.7

The receive crossing takes two or three core cycles with the phase of
``sen_clk``, and the result crossing waits for the next rising edge of
``clk_res``, so the latency at the ports varies by up to three cycles. The
testbench measures it at the ports, without pad delays, over varied
``sen_clk`` phases.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - clk_core
     - pad ``clk``
     - 8.333 ns
     - core, SRAMs, BIST
   * - clk_res
     - ``clk_core`` divided by 2, after the divider register
     - 16.667 ns
     - result port registers
   * - res_clk
     - release 1.1: the phase register, on the falling edge of ``clk_core``;
       release 1.0: ``clk_res`` forwarded
     - 16.667 ns
     - host capture of ``res_d`` and ``res_valid``
   * - sen_clk
     - pad ``sen_clk``, both edges
     - 20 ns
     - sensor lanes, asynchronous to ``clk_core``
   * - spi_sclk
     - pad ``spi_sclk``
     - 40 ns
     - SPI mode 0, asynchronous
   * - scan_clk0 to scan_clk3
     - pads
     - 40 ns, rising at 0, 10, 20 and 30 ns
     - scan shift and capture

Every register belongs to one of four clock groups, and each clock root has a
test multiplexer that selects its group's scan clock while ``test_mode`` is
high.

.. list-table:: Clock groups
   :header-rows: 1

   * - group
     - scan clock
     - functional roots
   * - 0
     - scan_clk0
     - ``sen_clk`` (both edges), ``clk_core`` root 0: receive FIFO read side,
       rx_merge, issue, censor, row buffers
   * - 1
     - scan_clk1
     - ``clk_core`` root 1: ring slices, ring_sum, result
   * - 2
     - scan_clk2
     - ``clk_core`` root 2: result FIFO write side, gap histogram, clock
       divider, ``res_clk`` phase register; ``clk_res`` after the divider
   * - 3
     - scan_clk3
     - ``clk_core`` root 3: regs, mbist, reset synchronisers; ``spi_sclk``

The four ``clk_core`` roots are balanced as one clock. The falling-edge
registers of the sensor lanes take the inverted scan clock of their group in
test mode, so every scan register shifts on a rising edge.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n`` low
     - every register; asynchronous assertion, release synchronised in
       ``clk_core``, ``sen_clk`` and ``clk_res``; the SRAM contents stay, but
       the row map is cleared
     - 100 ns; no clock needs to run
   * - receiver reset (``CONTROL.rx_reset``)
     - the ``sen_clk`` domain, the receive FIFO, rx_merge and a half-issued
       pair; nothing else
     - 3 ``sen_clk`` periods and 4 core cycles; two SPI frames are always
       longer
   * - ``spi_cs_n`` high
     - the SPI shifter and its bit counter
     - 40 ns

While ``rst_n`` is low, ``res_valid`` and ``spi_miso`` are low and nothing is
accepted on any port. While the receiver is in reset, sensor words are dropped.
The receiver leaves reset on the second rising edge of ``sen_clk`` after
``rst_n`` rises, ``rx_reset`` is cleared or a BIST run ends, so the sensor
sends its first marker no earlier than the third ``sen_clk`` cycle.
The receiver reset leaves the censor pipeline, ring, result FIFO and registers
alone: pixels already issued complete normally, and results already queued
leave. In test mode every asynchronous reset pin is driven from ``rst_n``
through a multiplexer, and the receiver and ``spi_cs_n`` resets are gated off.

An SPI request crosses into ``clk_core`` as a toggle, which passes two
synchronising stages, so the register file acts on it two to three core cycles
later. By then the host may already have raised ``spi_cs_n`` and cleared the
shifter. The write flag, address and data of a request are therefore held in
registers that only ``rst_n`` resets: the flag and address are loaded on the
8th rising edge, which flips the toggle of a read, and the data of a write on
the 24th, which flips its toggle. They change again no earlier than the 8th
rising edge of the next frame, which comes at least 40 ns of ``spi_cs_n`` high
and 20 ns of lead time later, well after the core has taken the request.

Result port clocking
--------------------

Release 1.0 forwards ``clk_res`` on ``res_clk``, so ``res_d`` and
``res_valid`` change shortly after the ``res_clk`` edge that launches them and
the host's hold time plus the board's skew must stay under 0.22 ns. Release
1.1 keeps the result registers on ``clk_res`` and moves ``res_clk`` a quarter
of its period (half a core cycle, 4.167 ns) ahead of ``clk_res``. The host's
capture edge then falls near the middle of each beat.

.. list-table:: Result port cells of release 1.1, in clk_rst
   :header-rows: 1

   * - cell
     - function
   * - ``u_res_phase_inv``
     - inverts the group 2 core clock at the divider's leaf
   * - ``u_res_phase_mux``
     - clocks the phase register from the inverted core clock, or from the
       group 2 clock in test mode
   * - ``res_phase_q``
     - phase register: takes the inverse of the divider on every falling edge
       of ``clk_core``, reset to 0 by the core reset
   * - ``u_res_phase_rst_mux``
     - from release 2.0, the phase register's own copy of the core reset
       multiplexer, beside the reset synchroniser
   * - ``u_res_fwd_mux``
     - drives the ``res_clk`` pad from ``res_phase_q``, or from the result
       clock (``scan_clk2``) in test mode

The divider rises on a rising edge of ``clk_core``, which is also the rising
edge of ``clk_res``. The phase register takes it on the next falling edge and
again one core cycle later, so ``res_clk`` rises 12.5 ns after ``clk_res``
rises, which is 4.167 ns before the next one, and keeps a 50% duty cycle. In
the timing constraints ``res_clk`` is a clock generated from ``clk`` on the
falling edges 4, 6 and 8. The path from the divider into the phase register
has half a core cycle, and both registers hang on the same clock tree leaf, so
it has about 3.5 ns of slack at the slow corner. Its hold check is against the
previous falling edge and has more than 4 ns.

Beat ``n`` leaves the result registers on the rising edge of ``clk_res`` at
time ``t``. ``res_clk`` rose 4.167 ns before ``t`` and rises again at
``t + 12.5`` ns, and the host takes beat ``n`` on that edge. Beat ``n + 1``
leaves at ``t + 16.667`` ns, 4.167 ns after the host's edge. The data and the
clock share the core clock tree down to the group 2 leaf of the divider and
then take different paths: the divider, ``clk_res`` tree and result registers
on the data side, and the inverter, two multiplexers, the phase register and
an 800 um run to the pad on the clock side. The offset between them is
therefore taken from the layout, not from release 1.0. The targets of release
1.1 are 0.5 ns of setup slack over the 7.5 ns output delay at the slow corner,
and no change of the data within 2.0 ns after the host's edge at any corner
(an output hold budget of -2.0 ns).

The lead of ``res_clk`` over ``clk_res`` is the low time of ``clk``, so the
duty cycle of ``clk`` enters the port timing, which it did not in release 1.0.
``clk`` must have a duty cycle of 45% to 55%. Each 5% moves ``res_clk`` by
0.417 ns, which costs setup slack when the high time is short and hold slack
when it is long. The constraints time ``clk`` at 50%, and the port timing
check reports both ends of the range as well.

While the core reset is asserted the phase register and the divider are 0, so
``res_clk`` is low. The first falling edge of ``clk`` after the release sets
the phase register, so ``res_clk`` first rises half a core cycle before the
divider's first rising edge, with a full 8.333 ns high time. Results are still
sent only once the result domain's own reset has been released through its
synchroniser, so the first beat is always preceded by at least one full
``res_clk`` period. The release of the core reset reaches the phase register
half a core cycle after the rising edge that releases it, so its recovery
check has half a core cycle. In release 2.0, laid out from synthesis, that
check failed by 0.51 ns at global route with the phase register at the end of
the core reset's buffer tree, so the register takes the reset from a
multiplexer of its own. When ``rst_n`` falls while ``res_clk`` is high,
the phase register clears at once and that ``res_clk`` high time is cut
short, as the divider did in release 1.0. The host must discard the beat
taken on that edge.

In test mode the phase register is a scan register of group 2, clocked on the
rising edge of the group 2 clock at the divider's leaf and stitched next to the
divider in the same chain. ``res_clk`` then carries ``scan_clk2`` through the
result clock multiplexer, as in release 1.0.

Release 1.1 is built as an ECO on the routed database of release 1.0. The
``ID`` register reads 0x0F02 in release 1.0 and 0x0F03 in release 1.1.
Release 2.0 keeps this result port clocking in its RTL and is laid out from
synthesis.

Spare cells and metal revisions
-------------------------------

Release 2.0 is a new base layer set built from the RTL of release 1.1. It
carries spare-cell islands and a revision field that the metal layers set, so
that a small logic fix after tape-out needs new metal and via masks only. The
die, core, pads and pin order are those of release 1.0.

Islands
~~~~~~~

Every island holds the same cells, chosen from the kinds of fix that this
design is expected to need: a changed decode or enable in the register file or
the issue logic (NAND2, NOR2, AND-OR-invert), an inverted or swapped select
(inverters, MUX2), a parity or compare term (XOR2), a long net that needs a
strong driver (buffer), and a missing pipeline or flag register (scan flops
with reset, the design's own register cell).

.. list-table:: Island contents
   :header-rows: 1

   * - role
     - cell
     - inputs tied by
   * - ``flop_a``, ``flop_b``
     - sg13g2_sdfrbpq_1
     - ``tie_a`` and ``tie_b``
   * - ``buf8``
     - sg13g2_buf_8
     - ``tie_a``
   * - ``mux2``
     - sg13g2_mux2_1
     - ``tie_b``
   * - ``xor2``
     - sg13g2_xor2_1
     - ``tie_d``
   * - ``a22oi``
     - sg13g2_a22oi_1
     - ``tie_c``
   * - ``nand2``, ``nor2``
     - sg13g2_nand2_1, sg13g2_nor2_1
     - ``tie_c``
   * - ``inv_a``, ``inv_b``
     - sg13g2_inv_1, sg13g2_inv_2
     - ``tie_a``
   * - ``tie_a`` to ``tie_d``
     - sg13g2_tielo
     -

An island is ten spare cells and four tie cells, about 250 um2 in three rows.
Its cells are named ``spare_NN_role``, with ``NN`` the island's number. Every
input of a spare cell is tied low through one of the island's own tie cells,
each of which drives at most eight inputs (the kit's fanout limit). Outputs are
left open. A spare flop has its data, scan data, scan enable, reset and clock
inputs tied low, so it is held in reset, has no clock and is on no clock tree.
The spare gates and the tie cells are marked dont_touch, so that no repair step
resizes or removes them. The flops are not, because the tree builder stops on
a dont_touch register, and no step removes a register.

Placement rule
~~~~~~~~~~~~~~

The islands are placed by a scripted stage after global placement and the
scan stitch, and before legalization. It covers the placed logic cells and
every free 10 um bin of the rows greedily, from candidate sites on a 20 um
grid that keep 25 um clear of every SRAM. The free bins count because the
clock tree, hold and repair buffers come later and may stand anywhere in the
rows. A site serves a bin if the bin lies within 170 um (Manhattan) of it and
the rectangle between them does not overlap an SRAM, so a fix never has to
cross an SRAM strip, where Metal1 to Metal4 are blocked. The island is centred
on its site in three rows about 23 um wide, which leaves the other 30 um of
the 200 um rule for its half-extent and for legalization. An island that falls
in a slice channel joins that channel's fence, since the placement repair's
fence sorting adds every cell that is not the RTL's to the fence it stands in,
and one sited in the register file's guide region joins that region's group.
Legalization can still spread an island where the rows are full, so a second
pass after the clock tree reads the islands where they stand and adds islands
for any cell or free bin that no complete island serves within 190 um. The
count follows from the rule (121 islands in run L9) and is not chosen.

The spare distance check reads the final DEF. For every logic cell of the
core it takes, over the complete islands whose rectangle to the cell overlaps
no SRAM, the smallest of the largest centre-to-centre distances to the
island's cells. Every logic cell must have one within 200 um. Fill, antenna,
pad and SRAM cells are not logic cells.

Revision field
~~~~~~~~~~~~~~

The low four bits of ``ID`` are the metal revision. Each bit is a pair of
tie cells (sg13g2_tiehi and sg13g2_tielo) placed side by side in the register
file, and the bit's net is joined to one of them. The other cell of the pair
has its output open. Tie repair, which gives every load its own tie cell,
leaves both cells of each pair in place. The upper twelve bits are the base
identifier 0x0F2, set by the RTL, so release 2.0 reads 0x0F20. The
placement puts each pair on one row, abutting, and holds it there. A metal
revision moves the net of each changed bit from one cell of its pair to the
other, which changes Metal1 to Metal3 and their vias within a few micrometres.

Hold in test mode
~~~~~~~~~~~~~~~~~

In releases 1.0 and 1.1 the fast-corner hold margin in shift and capture was
+0.041 to +0.043 ns. Its cause is skew inside scan group 2. In test mode
``scan_clk2`` drives both core root 2 and the result clock tree, which share
only the pad, and sign-off derates the two trees apart by about 0.1 ns. The
flow's hold repair timed the functional constraints only, where the two trees
are clocked from one source and never see this skew. Release 2.0 repairs hold
a second time after the clock tree, with the four scan clocks and
``scan_en`` high, to a margin of 0.12 ns. In that view the scan clocks are
exclusive of the functional clocks, and every D pin with under 1 ns of
functional setup slack is a hold false path, so that no buffer lands on a
path that is short of time in functional use. The other D pins are repaired
with the scan data inputs, since a path from the sensor lanes' falling-edge
tree to their rising-edge tree has half a cycle in functional use but comes
on one edge in test mode. The functional hold margin of 1.0 (+0.068 ns, at the
state SRAMs' data pins) is raised as well: the ECO stage on the routed
database repairs hold to 0.14 ns on the extracted wires in every mode. The
target is +0.10 ns in every mode at both corners, and the 40 ps above it
cover sign-off's spread of wire capacitance between launch and capture,
which costs up to 30 ps at the SRAM data pins (runs L18 and L19).

Metal-only fix
~~~~~~~~~~~~~~

A fix after tape-out follows these steps, which the trial fix of release 2.0
runs as a scripted stage on its routed database.

1. The RTL change is written as a patch and applied to a copy, and the copy is
   synthesized, so that equivalence has a netlist to compare with.
2. The changed logic is mapped by hand onto spare cells of the nearest island.
   Each input of a used spare cell is taken off its tie net and joined to the
   logic net, and its output replaces the old driver on the loads that the fix
   changes. No cell is added, moved, resized or removed, and fill cells stay.
3. A spare flop that the fix uses gets its clock from a leaf of the clock
   that the new RTL gives the register (in scan group 2, core root 2 or the
   ``clk_res`` tree), its reset from the reset net of that domain, and its
   scan enable from the scan enable net, each at a leaf or branch with seven
   loads or fewer, so that the fanout limit of 8 holds. It joins the chain
   between two registers on the same clock leaf: its scan input is taken from
   the first one's output, or from the output of a hold buffer already on
   that link, and it drives the second one's scan input. The chain grows by
   one register and the eight chains stay within 10 of each other.
4. The wires of every net whose pins changed are removed, and global and
   detailed routing run incrementally. The router may move neighbouring wires
   on Metal1 to Metal5, which is a metal change as well. No antenna diode can
   be added, so a long run to a spare input is kept on the upper layers.
5. Fill, seal ring and GDS are made again. The fill's Activ and GatPoly
   tiles follow the cell outlines alone, so they come out as before. The base
   layers of the database (every cell and its place, fill cells too) are
   compared with the base by sign-off's frozen check, and every layer of the
   GDS with the base GDS by the base-layer comparison, which names the metal
   and via layers that changed and fails on any other. Sign-off's frozen,
   equivalence, RTL, LVS, DRC, routing, antenna and timing checks run on the
   result, with the bench on the patched sources.

Release 3.0
-----------

Release 3.0 is a new base layer set built from the RTL of release 2.0. Its
function, ports, pins, pin order, die, core and pad ring are those of release
2.0, and so is every target of 2.0. It lowers the power at the functional
peak by gating the clock of registers that load seldom and by writing the
high half of a state word only when it changes, lays the design out without
repair buffers that no limit asks for, and gives the core reset a built tree.
The base identifier becomes 0x0F3, so release 3.0 reads ``ID`` 0x0F30.

The figures below come from sign-off's power check of release 2.0 (run W13,
typical corner, workload test) and its breakdown Q1. The duty of an enable is
the share of ``clk_core`` cycles in which it is high in the workload test,
measured on the RTL over shots 4 to 33 (run A1).

Clock gating
~~~~~~~~~~~~

In release 2.0, 2,584 of the 6,253 functional registers are behind a clock
gate, and the 3,667 others draw 15.68 mW at their clock pins, 4.28 uW each.
Release 3.0 gates the groups below, each through the project's clock gate
cell (``clock_gate``, sg13g2_slgcp_1) at an enable that the RTL already has.

.. list-table:: Gated groups
   :header-rows: 1

   * - unit
     - registers
     - count
     - gate enable
     - duty
   * - each ring slice (8)
     - read capture (``word_time_q``, ``word_valid_q``)
     - 60
     - ``stage_q[4]``
     - 0.417
   * - each ring slice
     - window bounds (``window_lo_q``, ``window_hi_q``)
     - 28
     - ``stage_q[5]``
     - 0.417
   * - each ring slice
     - update (``update_*_q``)
     - 73
     - ``stage_q[6]``
     - 0.417
   * - each ring slice
     - partial sum and count
     - 19
     - ``stage_q[7]``
     - 0.417
   * - each SRAM wrapper (12)
     - read capture (``rdata``), 64 or 32
     - 640 in all
     - a read presented at the previous edge
     - 0.417
   * - each SRAM wrapper
     - BIST bus (write, address, data and expected value)
     - 12, 144 in all
     - ``bist_en``
     - 0
   * - censor
     - frame settings (``window_*_q``, ``reject_limit_q``, ``clamp_*_q``,
       ``fresh_width_q``)
     - 73
     - pixel 0 in the rate stage
     - 0.0008
   * - issue
     - row map, shot count, busy count of the last shot, hold count
     - 63
     - a row done or a row map clear, a shot start, a ``SHOT_COUNT`` load, the
       last pixel or a held pair
     - 0.027
   * - regs
     - window, reject limit, ``SHOT_COUNT`` value, read data, acknowledge
       toggle, receiver reset and histogram hold bits
     - 74
     - an SPI request
     - 0.0005
   * - result
     - side data, divider stages, output word
     - 215
     - a result in any stage, or entering the first
     - 0.036
   * - mbist
     - sequencer (state, element, address, wait count), busy bit and fail map
     - 35
     - sequencer not idle, or a start
     - 0

A gate's enable must be high in every cycle in which any register of its group
loads in release 2.0. Each register keeps its own load condition as a data
multiplexer where that condition is narrower than the gate's enable, so no
register loads in a cycle in which it did not load before. Strobes that are
cleared by hardware in the next cycle, such as the BIST start, the ``STATUS``
events and ``bist_done``, stay ungated. The valid bits of every gated pipeline
stay on the free clock. The gates of groups with an asynchronous reset (issue,
regs and mbist) also open while the reset is asserted, so that a reset held
low from power-up, with no falling edge, clears them at the first clock.

The SRAM wrapper's read capture used to load every cycle, since the macro
holds its output between reads. A register of one bit per wrapper now holds
the read of the edge before: the macro enable with its read enable, at the
macro's pins after the test-mode block, for functional and BIST reads on
either port. It is cleared by the reset. The partial sum of a slice is a
function of its update registers alone, which change only after
``stage_q[6]``, so loading it after ``stage_q[7]`` alone gives the same value
in every cycle.

About 2,700 more registers are gated, some 85% of the functional registers,
through 61 new gates. Removing the enable multiplexers in front of about 1,600
registers also saves cell area.

Groups left ungated, with their reason:

- The censor pipeline (about 370 registers) and the issued-pixel registers
  load with a valid pixel, duty 0.833. Gating them would save about 0.25 mW,
  less than the gates and their hold cost are worth.
- The slice's bank address (duty 0.58), the row buffers' read registers and
  the ring sum, which load every cycle or nearly so.
- Registers whose outputs seldom change but whose enable is busy, such as the
  gap and rate fields in the censor pipeline, which stay constant in the
  workload while their stage loads every pixel.
- Groups under 8 registers, which do not pay for a gate.

State memories
~~~~~~~~~~~~~~

Every pixel writes its state word back, both 32-bit halves, each a macro of
its own. In the workload test no write leaves the low half unchanged, since a
kept hit moves the ring head and a rejected one counts, and every write leaves
the high half unchanged, since it holds only the mean gap, which stays at its
start value while every pixel hits on every shot (run A1). A high half is
therefore written only when the new mean gap differs from the one read at
issue, or when the row is unwritten, whose read was replaced by the empty word
and whose memory word is unknown. The low half is written as before. The
write enable of the high macros comes from one more compare in the censor's
second stage.

Power estimate
~~~~~~~~~~~~~~

Each group saves its clock pin power times one less its duty, 1,801 register
equivalents or 7.7 mW. The tree branches behind the new gates switch at their
gate's duty as well: the tree's 6.4 mW of switching is spread over the 3,667
free registers, and 2,700 of them at a mean duty of 0.35 give about 2 mW. The
two high state macros spend 2.1 mW each on writes. The new gates, registers
and compare add about 0.2 mW. The estimate for 3.0 is therefore
102.1 - 7.7 - 2.0 - 4.2 + 0.2 = 88.4 mW, against a target of 92.0 mW. The
output pads stay sg13g2_IOPadOut30mA: the 16 mA pad gives a 3.08 ns
transition into the board's 8 pF at the slow corner, over the 2.5 ns that the
plan's review set for these pads.

Gates in test mode
~~~~~~~~~~~~~~~~~~

Every new gate takes the same test enable as the gates of release 2.0,
``scan_en`` or ``test_mode``. In scan shift and scan capture every gate is
therefore open, every gated register shifts and captures on every pulse of
its group's scan clock, and the chains, the shift simulation and the capture
simulation see the registers as if they were ungated. A gate sits on its
unit's clock root, so its registers stay in that unit's scan group. Note that
scan therefore does not test a gate's enable input: a fault that holds an
enable low is found by the functional tests and BIST only.

Timing of the gates
~~~~~~~~~~~~~~~~~~~

Each enable comes from registers of ``clk_core``, mostly of the gate's own
unit, and sign-off times it against the rising clock edge at the gate in every
mode at both corners, with the setup and hold targets of every other path. In
the functional and BIST modes the four ``clk_core`` roots are one balanced
clock, and in test mode the gates are held open. The tree builder balances
each gated branch with the free registers of its root. The shift-mode hold
repair of release 2.0 runs as before and covers the gated registers, and hold
buffers stay under 10% of the cell area.

Tests of the gating
~~~~~~~~~~~~~~~~~~~

The testbench's runs check the outputs against the model in every cycle, and
equivalence proves the netlist against the gated RTL. A mutant that holds an
enable low changes outputs and is caught by the testbench. One that holds it
high changes no output, and sign-off's mutant check proves it equivalent and
draws another. A register that must load while its gate is shut is a
functional fault that the testbench sees. The workload's gate duties are
measured on the RTL by a monitor beside the testbench (run A1), which also
checks the state memories against a shadow copy.

Core reset tree
~~~~~~~~~~~~~~~

The core reset leaves its synchroniser and test multiplexer in ``clk_rst`` and
reaches about 780 asynchronous reset pins. In release 2.0 timing repair
buffered it into 31 levels and a spread of 5.14 ns. Release 3.0 builds a
balanced buffer tree from the multiplexer output at the clock-tree stage, with
at most 7 loads a leaf buffer, so that a spare flop can join any leaf without
breaking the fanout limit of 8, and keeps timing repair off it. The latest pin
must come less than half a core period (4.167 ns) after the earliest at the
slow corner, with at least 1 ns of recovery slack at the slow corner and
positive removal slack at the fast corner, in the functional and BIST modes.
In scan capture the tree carries ``rst_n`` through the test multiplexer. The
tester moves ``rst_n`` only while the scan clocks are stopped, so its path is
bounded by the 20 ns delay of the capture constraints, and must keep 1 ns of
slack against it. The reset specification (Clocks and resets) is unchanged.
If the tree misses the spread, a second synchroniser for the south SRAM field
is the fallback. It would release one core cycle after the first at most,
which is harmless, because no access reaches the south field within three
cycles of the release.

Repair
~~~~~~

Timing repair moves a cell of a slice out of its fence when that shortens a
path, and the cell then stays outside, as the repair's own cells do. The
repair steps are set to this design's limits, each for a cause found in the
layout of release 2.0, so that repair adds no buffer that no limit asks for.

Release 3.1
-----------

Release 3.1 is a metal-only change on the routed database of release 3.0.
Every clock gate takes ``scan_en`` alone as its test enable, so that scan
capture tests the gates' enables, and the metal revision becomes 1, so that
release 3.1 reads ``ID`` 0x0F31. Function, ports, pins, pin order, outline,
cells and their places, fill cells, and every target of release 3.0 stay as
they are.

Test enable by mode
~~~~~~~~~~~~~~~~~~~

.. list-table:: Test enable of every clock gate
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - 3.0 (``scan_en`` or ``test_mode``)
     - 3.1 (``scan_en``)
   * - func
     - 0
     - 0
     - 0, gate follows its enable
     - 0, gate follows its enable
   * - bist
     - 0
     - 0
     - 0, gate follows its enable
     - 0, gate follows its enable
   * - shift
     - 1
     - 1
     - 1, gate open
     - 1, gate open
   * - capture
     - 1
     - 0
     - 1, gate open
     - 0, gate follows its enable

With ``test_mode`` low both releases compute the same test enable for every
value of ``scan_en``, so the functional and BIST modes are unchanged. In shift
every gate is open, as before, so the chains, their order and the shift
simulation are those of release 3.0. In capture a gate passes its group's
capture pulse only if its enable, computed from the loaded chains, is high.
A stuck enable then shows in the unloaded response, like a fault in any other
logic. In release 3.0 the 5,269 gated registers captured on every pulse, and
a stuck-at-0 on the enable of ``stage_q[6]``, which freezes the 73 update
registers of a ring slice, escaped scan.

Netlist change
~~~~~~~~~~~~~~

Synthesis built the test enable of release 3.0 as four OR2 cells, one for
each module that forms ``scan_en | test_mode`` in its RTL, each driving a
buffer tree to the test pins (SCE) of its gates.

.. list-table:: Test enable cells of release 3.0
   :header-rows: 1

   * - module
     - cell
     - gates
   * - ``ocala_core``
     - ``_2248_`` (sg13g2_or2_1)
     - 125
   * - ``gaphist``
     - ``u_core.u_gaphist._0937_`` (sg13g2_or2_1)
     - 17
   * - ``rx_fifo``
     - ``u_core.u_rx_fifo._0284_`` (sg13g2_or2_2)
     - 8
   * - ``tx``
     - ``u_core.u_tx._1251_`` (sg13g2_or2_1)
     - 32

The ECO moves the ``test_mode`` input of each of the four cells onto a
``scan_en`` branch: the one that already drives its other input while that
branch has fewer than 8 loads, else the nearest branch of the same polarity
that has, so that the fanout limit of 8 holds. The branches of the gap
histogram's and the transmitter's cells already have 8 loads, so those two
pins go to neighbouring branches. Each cell then computes ``scan_en`` on both
inputs and drives its tree as before, so no cell is added, moved or resized,
no spare is used and the trees keep their timing. Bit 0 of
the metal revision moves from the low tie cell of its pair to the high one
(Revision field). The ECO changes the pins of eight nets: the four
``scan_en`` branches that gain a pin, the three ``test_mode`` branches that
lose one (the gap histogram's and the transmitter's cells share one), and
the revision bit. Their wires are removed and routed again, and all other wiring is held.
The RTL change is a patch that sets the test enable of every gate to ``scan_en``
and the metal revision to 1, applied to a copy of the sources.

Timing in capture
~~~~~~~~~~~~~~~~~

The capture constraints are unchanged: ``test_mode`` is 1 and ``scan_en`` 0
by case analysis. The timer times the enable pin of every gate against the
rising edge of the gate's own scan clock in release 3.0 as well, where the
constant 1 on the test pin kept the enable from the gate's output, with the
setup and hold targets of every other path. No exception applies to these
paths. An enable launched in one scan group and gated in another has
the same 10 ns window as any crossing between groups. A gate latches its
enable while its clock is low and holds it while the clock is high, so an
enable that changes during the other groups' capture pulses reaches the gate
only at its own next pulse.

Every enable is computed from scan flops and the ``test_mode`` and
``rst_n`` pads, none from a memory output. The read capture gates of the
twelve SRAM wrappers load only the 640 ``rdata`` registers, whose data, the
memory output, is unknown in test mode. Those whose read enable was loaded
low keep their loaded value, the others capture an unknown. Neither stuck
value of these twelve enables can therefore show on an unmasked bit, and they
stay covered by BIST alone. The tester keeps masking all 640 on every
unload.

Tester changes
~~~~~~~~~~~~~~

``scan_en`` is untimed in every mode, since each mode holds it constant, and
it reaches the scan flops' and the gates' test pins through a buffer tree
with hold cells. At the slow corner it arrives at the scan flops up to
7.77 ns and at the gates up to 7.01 ns after the pad, with the capture
derates (release 3.0's layout). The tester therefore changes
``scan_en`` only in a cycle without scan clock pulses, 4 ns after that
cycle starts, like the other inputs, which leaves 36 ns before the next
pulse. Each capture is one tester cycle with one pulse on each scan clock,
framed by such a cycle on each side: shift, a cycle in which ``scan_en``
falls, capture, a cycle in which ``scan_en`` rises, then the unload. This
holds for release 3.0 as well, whose scan simulation changed ``scan_en`` 5 ns
before the capture pulse and 0.5 ns before the first unload pulse, which
fails with the layout's delays.

The capture response of release 3.1 differs from that of release 3.0 for the
same loads, because gated registers whose enable is low keep their loaded
value. Patterns are therefore made for each revision, and the tester chooses
them by the ``ID`` read over SPI before test mode is entered. The chain
order and the capture mask of release 3.0 still apply.

Tests
~~~~~

- The capture simulation on the routed netlist takes each gated register's
  expected capture from its gate: the data input where the gate's enable or
  test pin is high at the capture pulse, the loaded value otherwise.
- The enable fault simulation loads a fixed set of random chain loads,
  captures, and unloads, once fault-free and then with a stuck-at-0 and a
  stuck-at-1 on the enable pin of every clock gate, one at a time. A fault is
  detected when an unloaded bit takes the opposite known value. The
  stuck-at-0 on the enable of each ring slice's update gate must be detected
  on release 3.1, and is missed on release 3.0.
- A mutant that puts the slices' gates back on a test enable held high in
  capture must make the fault simulation fail.
- Equivalence: the final netlist against the synthesized patched RTL and
  against the patched RTL (sign-off), and against release 3.0's final
  netlist with ``test_mode`` low and the revision bit moved.

Release 4.0
-----------

Release 4.0 is a new base layer set in the die, core, pads and pin order of
release 1.0. Its RTL carries the clock gate test enable of release 3.1, and
its base identifier becomes 0x0F4, so it reads ``ID`` 0x0F40. It differs from
release 3.1 at the ports in three points:

- The result FIFO holds 64 results instead of 32, so closing rows that a short
  shot or a ``SHOT_COUNT`` write brings together queue without loss
  (Results).
- The write side of the receive FIFO samples the read pointer on the rising
  edge of ``sen_clk`` and reads it on the falling edge that writes the pair,
  so a pair that arrives after ``sen_clk`` has stopped finds the pointer of
  that moment and is dropped only if the FIFO is full.
- A shot whose odd pixel a receiver reset or a BIST run drops is short, also
  when that pixel is its last.

The larger FIFO adds 1,024 registers, and the scan chains hold 911 and 912
registers.

Memory BIST
-----------

Writing 1 to ``CONTROL.bist_start`` runs a March C- test on all twelve SRAMs
at once through their BIST ports:

.. code-block:: text

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

Data is all zeros or all ones. A two-port SRAM is written through port B and
read through port A. Each SRAM compares its read data at its own capture
register and keeps one sticky fail bit.

A run holds the receiver in reset, waits 64 core cycles for the ring path to
drain, keeps every memory enable low for the cycle before and after each change
of the BIST enable, runs the test (10 x 512 accesses), clears the row map and
releases the receiver. It takes 5,195 core cycles. At the end
``STATUS.bist_done`` is set, ``BIST_FAIL`` holds the twelve fail bits and
``STATUS.bist_fail`` is their OR. Sensor words that arrive during a run are
dropped, and the next shot starts at the next marker. A start written while a
run is in progress is ignored. In test mode the BIST enable and every memory
enable are held low.

Scan
----

Every functional register is scanned, in eight chains whose lengths differ by
at most 10 registers. The spare flops of release 2.0 stay out of the chains
until a metal fix uses one, since the chains are stitched before the islands
are placed. Chain ``k`` is scanned in on ``sen_d0[k]`` and out on ``res_d[k]``.
Scan flops replace the plain ones after floorplanning, and the chains are
stitched by location after global placement. A chain crosses clock groups only
from a later group to an earlier one (3 to 2 to 1 to 0). Scan clocks rise 10 ns
apart, so every crossing keeps at least 10 ns of setup and hold window. No chain
ends on the first stage of a synchroniser.

Floorplan
---------

The core is sized from the built design, not from the plan's estimate. With
RING_DEPTH at 16, the top of its accepted range of 12 to 16, synthesis gives
22,952 cells, counted as sign-off counts them (22,905 standard cells and the 47
signal pads, without the supply pads and SRAMs). The planning figure of about 31,000 cells was an estimate, and
nothing is added to reach it.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - run
   * - standard cells after synthesis
     - 22,952 cells, 0.464 mm2
     - W10
   * - standard cells after placement (scan, taps, repair)
     - 0.593 mm2
     - F6
   * - standard cells after routing (tree, hold buffers, ECO)
     - 0.633 mm2
     - W10
   * - SRAMs, eight 512 x 64 (784.5 x 191.3 um) and four 512 x 32 (685.5 x 219.8 um)
     - 1.803 mm2
     - W10
   * - core, 2,104.80 x 2,147.04 um
     - 4.519 mm2
     - F6
   * - utilization, placed and routed
     - 53.02% and 53.91%
     - F6, W10
   * - die, 2,825 x 2,866 um
     - 8.096 mm2
     - F6

Utilization counts cells and macros over the core area, so the 2.396 mm2 of
both after placement asks for 4.52 mm2 of core at 53%. The floorplan draws it at an aspect of
1.020 (height over width, which must lie in 1.0 to 1.3). The pad ring and its
corner cells add about 360 um on each side, which gives the die. The outline is
frozen at a die of at most 8,100,000 um2.

Release 3.0 keeps this outline for the drop-in. Its synthesis gives 20,280
cells (20,233 standard cells, 0.442 mm2, and the 47 signal pads), so it fills
the core less: the placed utilization reads 53.25% with the spare islands and
52.60% without them (layout L11), and 54.63% after routing (W15), where clock
gates, their branches and the hold buffers of the shift view add what the
gated registers' multiplexers saved.

The SRAM field is two mirrored halves around a horizontal spine. From the north
core edge: the outer strip (ring_a0, ring_a1, pins facing down), a slice channel
of about 150 um with group A's four ring slices, the middle strip (ring_a2,
ring_a3, pins facing up into the same channel), then back to back with it the
inner strip (state_a_lo, state_a_hi, pins facing down onto the spine). The
south half mirrors this for group B. A gap of 100 to 120 um at the centre line
of every strip forms a vertical corridor for the slice buses and the clock
trunk. Its width, and a sideways shift of the field of up to 10 um, are chosen
so that every TopMetal1 strap clears the SRAMs' side edges by at least 3 um,
since a strap that overlaps a macro edge draws the macro's Metal5 straps out
into the rows.
The spine holds the receiver at its west end beside the sensor pads, issue,
censor and the row buffers at the centre, ring_sum and result, and the result
FIFO at its east end beside the result pads. SPI and the registers sit near the
north SPI pads. The slice channels are placement regions for their slices
alone.

Power
-----

The grid has Metal1 followpins, TopMetal1 vertical and TopMetal2 horizontal
straps over the core, a core ring on TopMetal1 and TopMetal2 joined to the
twelve core supply pads, and Metal5 straps over each SRAM that cross its Metal4
supply stripes. Signals route on Metal2 to Metal5.

Both loads are taken on the routed netlist and compared, because scan shift
toggles every register and could draw more than the functional peak. The
functional peak is sign-off's core power at the workload, with the ring
SRAMs' clock energy that its power check undercounts added back (the Ocala-FPR
integration notes, Power).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - run
   * - functional peak, core (every pixel hits on every shot)
     - 80.3 mW (75.3 mW from sign-off's power check, 5.0 mW correction)
     - I3 on W15
   * - scan shift at 25 MHz (scan shift run)
     - 24.2 mW
     - I3
   * - design load, 1.25 times the higher (functional peak)
     - 100.4 mW
     - I3
   * - core current at 1.2 V
     - 83.6 mA, 13.9 mA a VDD pad if six share it evenly
     - I3
   * - drop limit, 2% per rail
     - 24 mV
     -
   * - static drop at the design load, VDD and VSS
     - 5.91 mV (0.49%) and 3.55 mV (0.30%)
     - I3

The SRAMs draw most of the functional peak (49.1 mW in sign-off's power
check, W15). Sign-off's own drop check gives 0.39% on VDD (W15). The top
straps are 8 um wide at an 80 um pitch and the core ring 12 um, not the
platform's 2.2 um, so that the drop stays well inside the limit with the west
and east pads fed only through the pad ring's supply bar. The VDD and VSS
rings are 5 um apart, the kit's least space beside a TopMetal2 line wider
than 5 um over a run of more than 50 um (rule TM2.bR).
