Second review cases, runs R1 and R2
===================================

A second review of the plan gave five cases (S1 to S5 in the design review).
Each got a directed test whose checks state the expected values from the
specification, since a model written from the same plan agrees with a faulty
design. The tests were first run on the design as it stood (run R1: RTL of
878bc61, with a bench that follows the specification of that commit:
ascending rows, a read-only ``SHOT_COUNT``, no ``REJECT_LIMIT``), and then on
the changed RTL (run R2: RTL 80f50fd, bench 3aff65d).

.. list-table::
   :header-rows: 1

   * - case
     - test
     - R1, before
     - R2, after
   * - S1 scene change
     - ``review``: rows 8 to 23, columns 8 to 23 jump from 4,000 to 6,000
       while every pixel hits; then the whole array; then the limit at 0
     - fails: region rows 19 to 21 read 4,000 where 6,000 is due (16 columns
       each), the limit-0 rows 22 and 23 read 4,000 where 5,000 is due; the
       whole-array jump passes
     - passes
   * - S2 early ``spi_cs_n``
     - ``spi``: ``spi_cs_n`` rises on the falling edge after the 24th rising
       edge, over 16 phases against ``clk``, every value read back
     - passes
     - passes
   * - S3 realignment
     - ``review``: receiver reset from host shot 10 to 13, ``SHOT_COUNT``
       written during the reset; then a BIST run; rows told apart by their
       ranges (1,000 + 100 x row)
     - fails: ``SHOT_COUNT`` reads 0x000D where 0x0010 is due, host shots 14
       to 17 get rows 11 to 14; after BIST the rows stay four off
     - passes
   * - S4 row offset
     - ``workload``: column-0 latency of every closing row over 34
       back-to-back shots, at most 28 cycles and within 3 cycles of each
       other; ``stress`` at 60 MHz
     - fails: row 0 of shot 32 is 112 cycles late (926 ns), a spread of 21 to
       112
     - passes: 21 to 22 cycles over all 34 rows; no ``tx_overflow`` and 32
       results in every closing row at 60 MHz
   * - S5 two estimates
     - ``review``: pixel (5, 0) with own 4,000, up 6,000 and a window of 300
     - passes
     - passes: 4,000, 5,000 and 6,000 kept; 3,600 and 6,400 rejected

In S1 the edge pixels already recovered from a jump of the whole array,
because a missing input is replaced by the new time, so pixel (0, 0) keeps
every hit and each neighbour then has a median at the new range. A region
clear of row 0 and column 0 has no such input, and locked. The fix counts the
rejected hits in the state word and keeps the next hit once the count reaches
``REJECT_LIMIT``. The test expects the region's range at 6,000 from the fifth
hit after the jump.

The S2 test was run once on a copy of the SPI slave whose holding registers
were also reset by ``spi_cs_n``. Phases 4 to 12 of the 16 failed, each with
the write lost (phase 4: register 0x07 read 5b5a after a write of 6b0f), and
the run ended with 11 errors. The design's own holding registers pass it.

In S3 the old design had no way to renumber shots. ``SHOT_COUNT`` is now
writable and numbers the next shot that starts. In S4 the ascending order
closed row 31 at the end of one shot and row 0 at the start of the next, so
row 0 queued behind row 31. The descending order leaves at least 31 row times
between two closing rows, and the result FIFO went from 48 to 32 entries.

Not tested: a ``SHOT_COUNT`` write that lands in the cycle in which a shot
starts. The specification gives its outcome, but the bench does not steer an
SPI write to that cycle.

Synthesis of the changed RTL gives 22,889 cells and 6,252 registers (23,887
and 6,725 before), and placement WNS +0.642 ns against +0.645 ns for the RTL
before, both placed the same way. The window loop (``new_est`` back to itself)
has +2.667 ns.
