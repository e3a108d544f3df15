Ocala-FPR design review
=======================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Each finding below shows
a failing case. The plan was fixed as stated, and each fix is covered by the
named testbench run (``+test=NAME``) or flow step.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After ``rst_n`` the SRAMs hold power-up data. Pixel (0, 0) reads a valid
       estimate of 11,200 with a window of 40, rejects its real time of 3,000
       and keeps the wrong estimate, and random ring valid bits enter the sums
       for 16 shots. BIST leaves its patterns the same way.
     - serious
     - A 32-bit row map in registers, cleared by ``rst_n`` and at the end of a
       BIST run. An unwritten row reads the empty state word and its ring
       slices write fresh words. With no valid input the time is kept.
     - ``memstart``, ``bist``; gate-level runs from random memory; four-state
       reset run with result data
   * - R2
     - Row 31 closes in the last 320 ns of shot s and row 0 in the first 320 ns
       of shot s + 1: 64 results in 640 ns against 19 sent, so 46 wait against
       32 places, and the port has no back-pressure.
     - serious
     - A 48-entry result FIFO at first. Replaced by the descending row order
       of S4, which removes the wrap, and a 64-entry FIFO for closing rows
       that still meet.
     - ``workload`` (33 back-to-back shots, no result lost), ``edges`` (rows 1
       and 0 after a short shot, sent whole)
   * - R3
     - Pairs arrive 2.4 cycles apart and an even pixel issues only on even
       cycles, so a counter of all cycles from first to last issue reads 1,126
       to 1,127 a shot against 1,100.
     - serious
     - The busy counter leaves out a phase wait that follows an empty receive
       FIFO. A stress run with a faster sensor clock shows the core's own rate.
     - ``workload`` (``shot_cycles``), ``stress``
   * - R4
     - ``rst_n`` released at pixel 440: the next pair issues as (0, 0) and
       (0, 1), the next marker arrives at pixel 580, and every later shot stays
       580 pixels out of step. The receiver reset and a stopped sensor clock do
       the same.
     - serious
     - After any reset rx_merge drops pairs until a marker, and every marker
       starts pixel 0. A short or long shot sets a sticky status bit.
     - ``reset_rst``, ``reset_rx``, ``edges``
   * - R5
     - Full scan puts the receiver reset bit and the reset synchronisers into
       chains. A 1 shifted into the reset bit clears the receiver's registers
       in mid-shift and the chains unload zeros.
     - serious
     - In test mode every asynchronous reset pin is driven from ``rst_n``
       through a multiplexer, and the receiver and ``spi_cs_n`` resets are
       gated off.
     - scan shift simulation through every chain with random data
   * - R6
     - ``clk_res`` comes from a divider behind a group multiplexer, so in shift
       the result registers see every second scan pulse and chains through them
       drop bits.
     - serious
     - A test multiplexer after the divider selects the group's scan clock.
       ``clk_res`` exists only in the functional and BIST modes.
     - scan shift simulation, with chains through the result port registers
   * - R7
     - ``spi_sclk`` runs only inside frames, so a synchronised release of
       ``rst_n`` eats the first two edges of the first frame, and the first
       write lands two bits off, possibly in the BIST or receiver reset bit.
     - serious
     - The shifter is reset asynchronously while ``rst_n`` is low or
       ``spi_cs_n`` is high, and leaves reset when ``spi_cs_n`` falls. The lead
       time is timed as a recovery check.
     - ``spi`` (write in the first frame after ``rst_n``, read back)
   * - R8
     - The SRAMs allow no access in the cycle before and after ``BIST_EN``
       changes. BIST enabled mid-shot meets eight bank accesses in those
       cycles.
     - moderate
     - A BIST run holds the receiver in reset, drains the ring path and keeps
       every memory enable low around each change. In test mode ``BIST_EN`` and
       every memory enable are held low.
     - ``bist`` (entered during traffic), with an assertion in each SRAM
       wrapper
   * - R9
     - With t = 150 and w = 400, t - w wraps to 16,134 in 14 bits and the time
       is rejected even when the left estimate equals t. The same happens at
       the top end.
     - moderate
     - The bounds are clamped to 0 and 16,383 ahead of the loop.
     - ``edges`` (t near 0 and 16,383 with wide windows)
   * - R10
     - The stages add to 27 cycles, but column 0's phase wait (8.3 ns), the
       input pad (1.4 ns) and the output pad into 8 pF (3.9 ns) add 1.6 cycles,
       28.6 in all.
     - moderate
     - The receive FIFO is written on the edge that captures the last beat,
       which leaves 26 cycles of stages. The specification gives the walk in
       nanoseconds.
     - ``workload`` (``latency_cycles`` over varied ``sen_clk`` phases)
   * - R11
     - The flow's aspect ratio is height over width, so a 2,300 x 2,000 um
       core reads 0.87.
     - moderate
     - A core of about 2,170 um square, aspect 1.0 to 1.3 as height over
       width.
     - floorplan check in CI
   * - R12
     - ``IOPadOut16mA`` into 8 pF gives a 3.08 ns rising transition at the
       slow corner against a 2.5 ns limit, while a kit pad meets it.
     - moderate
     - ``IOPadOut30mA`` for every output. The pads' outside pins are listed for
       the 8 pF load, which no kit pad is rated for.
     - sign-off electrical check
   * - R13
     - With MISO launched on the rising edge, the first read data bit leaves
       on the edge that samples the last address bit, before a register in
       ``clk_core`` can be fetched.
     - moderate
     - A read frame has eight turnaround bits, given in the interface
       specification.
     - ``spi`` (reads every readable register)

Second review
-------------

A second review worked further cases through the plan after the first layout.
Each case below held for the plan as written. Two of them the design already
met, and the table says how. The others changed the specification and the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Every pixel holds 4,000 and hits on every shot, with w = 300. The
       target in a region moves to 6,000. Inside the region the own, up and
       left estimates all stay at 4,000, so the median stays there, every new
       time is rejected, and nothing changes the gap, the rate or w. The
       region reports 4,000 until ``rst_n`` or BIST. In this design the edge
       pixels, which replace a missing input by the new time, pass a jump of
       the whole array at once, but a region clear of row 0 and column 0
       locked.
     - serious
     - The state word counts the hits rejected since the last kept time
       (``rejects``). Once it reaches ``REJECT_LIMIT`` (4 after reset) the
       next hit is kept whatever the window test gives, and the ring
       re-censors around it.
     - ``review`` (region and whole-array jumps, limit 0), ``random``
   * - S2
     - A write's last bit flips the request toggle. The host may raise
       ``spi_cs_n`` 20 ns later, while the toggle is still in the two
       synchronising stages, and a shifter cleared by ``spi_cs_n`` would hand
       the register file zeros or mixed bits.
     - serious
     - None needed. The write flag, address and data are loaded into holding
       registers on the edge that flips the toggle, and only ``rst_n`` resets
       them. The specification now states it.
     - ``spi`` (``spi_cs_n`` raised at the earliest edge, swept over 16 clock
       phases, every value read back)
   * - S3
     - The host resets the receiver during shot 10 and releases it during
       shot 13. The chip counts the host's shot 14 as its shot 11 and sends
       the wrong row, and every later row stays three off. A BIST run or a
       lost marker does the same, and nothing short of ``rst_n`` realigns
       them.
     - serious
     - ``SHOT_COUNT`` can be written. The next shot takes the written number,
       and the host writes it after a receiver reset, a BIST run or a shot
       error. A write taken in the cycle a shot starts numbers that shot,
       which the first version missed by one cycle (run R3).
     - ``review`` (receiver reset and BIST, rows told apart by their ranges),
       ``spi,shot_count`` (the write swept from 6 cycles before to 6 after a
       shot start)
   * - S4
     - With ascending rows, row 31 closes at the end of one shot and row 0 at
       the start of the next. Row 0 then leaves about 90 core cycles after its
       usual offset, behind row 31's queue, and a host that takes each row at
       a fixed offset reads row 31's beats.
     - moderate
     - Shot s closes row 31 - (s mod 32). Whole shots numbered in sequence
       then keep two closing rows at least 31 row times apart, so no row
       queues behind another. A short shot or a ``SHOT_COUNT`` write can still
       bring two closing rows together (rows 1 and 0: 64 results in 0.65 us),
       so the result FIFO holds 64 results, two rows. The later row queues
       and leaves late by up to 280 core cycles, and no result is lost.
     - ``workload`` (column 0 latency of every row), ``stress``, ``edges``
       (rows 1 and 0 sent whole); repair bench ``rows_meet`` (rows 1 and 0, 31
       and 0, and 3 to 0, no result lost)
   * - S5
     - The plan defines the window centre for three valid estimates and for
       none. Row 0 and column 0 never have more than two. At a depth edge
       with own 4,000, up 6,000 and w = 300, the outcome for a time of 4,000,
       5,000 or 6,000 depends on which reading of a median of two is taken.
     - moderate
     - None needed. An input that is not valid is replaced by the new time,
       so with two valid inputs a time is kept when it lies within w of the
       interval between them. The specification now says so.
     - ``review`` (pixel (5, 0), times 3,600 to 6,400)

Release 1.1 result port clocking
--------------------------------

The change of the result port's clocking for release 1.1 (the specification,
Result port clocking) was reviewed in the same way, against the requirements
and the changed plan alone. The review material held the clock and reset
unit's change and the functional constraints, but not the core's and the
register file's, which is where findings P1 and P2 come from.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The clock and reset unit gains the output ``res_fwd_clk``, but if
       nothing connects it to the ``res_clk`` pad, the pad keeps ``clk_res``
       and the data changes 0.22 ns after it at the fast corner, 1.78 ns short
       of the 2.0 ns host hold.
     - serious
     - None needed. The patch also drives ``res_clk`` from ``res_fwd_clk`` in
       the core, and the ECO moves the pad's input to the new multiplexer.
     - sign-off's equiv and rtl checks of the ECO netlist; the host check at
       the pads; the port timing check
   * - P2
     - The ``ID`` value 0x0F03 is only in the specification, so a read of
       address 0x00 on release 1.1 returns 0x0F02 and the host cannot tell
       which hold budget applies.
     - moderate
     - None needed. The patch changes the register file's constant, and the
       ECO adds the read of address 0x00 to bit 0 of the read data register.
     - the testbench's ID read; sign-off's equiv check
   * - P3
     - ``res_clk`` rises on the falling edge of ``clk``, so its lead over
       ``clk_res`` is the low time of ``clk``. With a 45/55 clock the setup
       margin shrinks by 0.417 ns, and nothing bounded the duty cycle.
     - moderate
     - The interface specification requires a ``clk`` duty cycle of 45% to
       55%, and the port timing check reports both ends of the range beside
       the 50% figures.
     - the port timing check
   * - P4
     - The plan took the 1.4 ns setup margin from release 1.0's figure, as if
       data and clock had alike paths, but below the divider's leaf they
       differ (divider, ``clk_res`` tree and result registers against
       inverter, two multiplexers, the phase register and 800 um to the pad).
     - minor
     - The margin is taken from the layout. A buffer drives the 800 um run
       from the phase register to the pad's multiplexer.
     - the port timing check; sign-off's slack check with the output hold
       budget of -2.0 ns
   * - P5
     - The plan said the first ``res_clk`` rise after reset comes 12.5 ns
       after the divider's first rise. It comes 4.167 ns before it, on the
       first falling edge of ``clk`` after the release.
     - minor
     - The specification is corrected.
     - the testbench's reset runs, which check the ``res_clk`` period and the
       data's phase against it
   * - P6
     - ``rst_n`` falling 1.0 ns after a ``res_clk`` rise clears the phase
       register at once, so ``res_clk`` is high for about 1 ns while the
       result registers clear. The plan did not say what the host does with
       that beat. Release 1.0 behaves the same.
     - minor
     - The interface specification tells the host to discard the beat taken
       on a ``res_clk`` cycle in which ``rst_n`` falls.
     - none needed beyond the specification
   * - P7
     - A Liberty model of the chip carries ``res_d`` arcs from every rising
       edge of ``clk``. Against ``res_clk`` on falling edges a user's timing
       run pairs the launch at 8.333 ns with the edge at 12.5 ns and reports
       a false setup miss of about 6.9 ns.
     - moderate
     - The ``res_clk`` file beside each model gives the clock's waveform and
       a two-cycle setup path from ``clk``, as in release 1.0's, which also
       launches on every second edge.
     - the hand-off read-back of release 1.1

Cases worked without a fault: the divider into the phase register (+3.4 ns
setup at the slow corner, +4.2 ns hold at the fast corner, by hand), the host
hold at the fast corner (+2.4 ns against the -2.0 ns budget, by hand), scan
shift through the phase register (same group, no new crossing), and the
latency (22.7 cycles to the launch edge). The reset release into the phase
register has half a core cycle and is timed by sign-off's recovery check.

Release 2.0 spare cells and metal revisions
-------------------------------------------

The plan of release 2.0 (the specification, Spare cells and metal revisions)
was reviewed against the requirements and the changed plan alone, before the
layout scripts were run. The review saw only the plan, so findings Q1 and Q3
name hazards that the scripts handle as described in the fix column.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The scan flop's D pin has hold and setup checks with no ``when``
       condition, so a hold repair with ``scan_en`` high still pads D paths.
       It sees only the 40 ns scan period and could put a buffer on the
       window loop.
     - serious
     - In the shift view every D pin with under 1 ns of functional setup
       slack is a hold false path, so no buffer lands on a path that is short
       of time in functional use. The view's clocks are exclusive of the
       functional clocks, and both exceptions are removed again before the
       flow writes its constraints.
     - the clock-tree stage's log (78 buffers in run L9); sign-off's setup
       slack in func and bist
   * - Q2
     - A 0.2 ns margin would pad most of the 6,300 scan links, up to
       45,700 um2 of buffers.
     - moderate
     - The margin is 0.12 ns, the 0.10 ns target with 20 ps for extraction.
     - the hold buffer check
   * - Q3
     - Tie repair gives every load a tie cell of its own and deletes the old
       one, so the revision pairs would not survive, and the open cell of a
       pair has no reason to stay beside its partner.
     - serious
     - Synthesis keeps instantiated kit cells. The floorplan script marks both
       cells of each pair dont_touch before tie repair, and the island stage
       places the open cell beside the used one.
     - the floorplan check of the revision pairs; the trial metal fix
   * - Q4
     - Islands chosen from the cells at global placement miss the clock,
       repair and hold buffers that come later. A buffer in the middle of the
       411 um corridor through a strip pair is over 200 um from any island
       outside it.
     - moderate
     - The cover serves every free 10 um bin of the rows as well as the placed
       cells, so later buffers anywhere are covered.
     - the spare distance check on the final layout
   * - Q5
     - New cells join no fence, so a channel island could be legalized out of
       its slice channel.
     - moderate
     - The placement repair's fence sorting adds every cell that is not the
       RTL's to the fence it stands in, islands included.
     - the spare distance check, with no island crossing an SRAM
   * - Q6
     - The allowance for the island's extent and the distance measure were not
       defined, and the nearest island by its nearest cell can be the wrong
       one.
     - minor
     - The site is the island's centre, distances run between cell centres,
       and a cell takes the smallest, over complete islands, of the largest
       distance to the island's 14 cells. The cover radius is 170 um, which
       leaves 30 um for the island's half-extent and legalization, and a
       second pass after the clock tree covers what legalization left over
       190 um.
     - the spare distance check
   * - Q7
     - A fix that joins a spare flop to a clock leaf, reset or scan enable net
       with eight loads breaks the fanout limit of 8, and no buffer may be
       added.
     - moderate
     - The procedure takes a leaf or branch with seven loads or fewer, of
       which the trees have many.
     - sign-off's electrical check on each metal fix
   * - Q8
     - Scan group 2 has two trees (core root 2 and ``clk_res``), so "the
       group's tree" is ambiguous, and a chain link between them is the pair
       that set the +0.041 ns hold of release 1.1.
     - moderate
     - The spare flop takes a leaf of the clock that the new RTL gives the
       register, and joins the chain between two registers on that same leaf,
       taking its scan input from an existing hold buffer's output where
       there is one.
     - sign-off's equiv clock check and hold slack on each metal fix
   * - Q9
     - The Scan section said every register is scanned, and a stitch after
       the island stage would take the spare flops into the chains.
     - moderate
     - The chains are stitched before the island stage, and the scan rule
       covers the functional registers. The floorplan and scan chain checks
       count the spare flops apart and find them outside the chains.
     - the floorplan check; the scan shift simulation
   * - Q10
     - The spare flops have no clock, so a timing check that fails on an
       unclocked register or unconstrained endpoint would fail on them.
     - minor
     - None needed. The tie cells make the flops' pins constant, and sign-off's
       structure and constrained checks pass with the islands in (run X3).
     - sign-off's early run in CI; the structure and constrained checks
   * - Q11
     - The procedure compared only the database's cells, while the GDS is
       made again with its Activ and GatPoly fill.
     - moderate
     - The fill's front-end tiles follow the cell outlines alone, which the fix
       leaves as they are. A base-layer comparison of the two GDS files
       reports every layer that differs and fails on any that is not a metal
       or via layer.
     - the base-layer comparison of the trial metal fix
   * - Q12
     - A metal-only fix cannot add an antenna diode, and a 200 um run to a
       spare input can reach a ratio of 177 against the limit of 200.
     - minor
     - None in the base. A fix routes a long gate-side run on an upper layer,
       and sign-off's antenna check judges each fix.
     - sign-off's antenna check on the trial metal fix
   * - Q13
     - The plan did not state the count and utilization against the asked
       2% and 53% +-1.
     - minor
     - The README gives the count, its share of the logic cells and the
       placed utilization with and without the spares. The band is held at
       placement, as the floorplan check holds it.
     - the floorplan check; the README's targets table

Cases worked without a fault: tie fanout and island area (250 um2), open
outputs at LVS, spare flops without dont_touch, the chain group order, the
revision change at equivalence once the pairs survive, and the ID values.

Release 3.0 clock gating and reset tree
---------------------------------------

The plan of release 3.0 (the specification, Release 3.0) was reviewed against
the requirements before its RTL and scripts were final, by working the cases
below through it. The plan was then fixed as stated.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The estimate of the first plan was 102.1 - 8.2 - 2.0 + 0.1 mW, exactly
       the 92.0 mW target with no margin. Recomputed from 4.28 uW a register
       and the duties, the clock pins give 7.7 mW, not 8.2, and the result is
       92.55 mW. The high half of every state word holds only the mean gap,
       which the workload never changes.
     - serious
     - The high state macros are written only when the mean gap changes or
       the row is unwritten, which saves their 4.2 mW of writes in the
       workload. The estimate is 88.4 mW.
     - sign-off's power check and ``make power-breakdown`` on 3.0; the
       testbench's runs with scenes that change the gap (``random``,
       ``review``)
   * - G2
     - A register whose load condition is wider than its gate's enable, such
       as a strobe that hardware clears in the next cycle, would keep its
       value while the gate is shut. The BIST start strobe written through
       SPI is one example: held at 1, it would start a second run.
     - serious
     - The rule is stated both ways: a gate's enable is high in every cycle
       in which a register of its group loads in release 2.0. Strobes cleared
       by hardware (BIST start, ``STATUS`` events, ``bist_done``) stay
       ungated.
     - ``bist``, ``spi,shot_count``, ``stress`` and the other testbench runs
       on the RTL and both netlists
   * - G3
     - The read capture's enable was not defined. Taken from the functional
       read enable alone, a BIST run right after reset would compare an
       unknown capture and pass a faulty memory. Taken from the ring bank's
       read pin, which is the inverse of its write pin, it would be high in
       idle cycles.
     - moderate
     - The enable is the macro enable with its read enable at the macro's
       pins after the test-mode block, for functional and BIST reads on
       either port, registered and cleared by the reset.
     - ``bist``; the netlist BIST runs with a faulty memory
   * - G4
     - The plan's assertions that a gated group holds while its enable is
       low cannot fail in the RTL, since a shut gate gives no edge, and say
       nothing about an enable mutated to stay high.
     - moderate
     - The assertions were dropped. Outputs are checked by the testbench and
       the netlist by equivalence, and sign-off's mutant check proves a
       mutant that only opens a gate more often equivalent. The gate duties
       are measured by the monitor of run A1.
     - sign-off's mutant and equivalence checks; run A1
   * - G5
     - A reset tree with 8 loads a leaf leaves 7 free pins for 780 reset
       pins, so a spare flop of a metal fix finds no leaf with room near its
       island.
     - moderate
     - Leaf buffers of the reset tree take at most 7 loads.
     - the reset network report; the trial metal fix on 3.0
   * - G6
     - In scan capture the tree carries ``rst_n``, and the plan did not say
       how that path is timed.
     - moderate
     - The tester moves ``rst_n`` only while the scan clocks are stopped, as
       the capture constraints state, and the path is bounded by their 20 ns
       delay with 1 ns of slack required.
     - sign-off's capture timing; the reset network report in capture mode
   * - G7
     - The new gates are open in capture, so scan cannot see a stuck enable:
       a stuck-at-0 on the enable branch of ``stage_q[6]`` freezes 73
       registers in a slice and no scan pattern detects it.
     - moderate
     - None in 3.0, which keeps the test enable of release 2.0. Fixed in
       release 3.1: every gate's test enable is ``scan_en`` alone, so in
       capture each gate follows its enable.
     - the enable fault simulation of release 3.1, which detects the
       stuck-at-0 of every slice's update gate and misses it on 3.0
   * - G8
     - Wording: ``bist_en`` comes from the mbist's clock root and gates
       wrappers on two other roots; the result enable must include the valid
       that enters the first stage; the new registers change the chain
       lengths.
     - minor
     - The text says that enables come from registers of ``clk_core``, whose
       four roots are one balanced clock. The result gate's enable includes
       ``side_valid`` and its valid bits stay on the free clock. The chains
       are stitched and counted again by the flow and ``make scan-chains``.
     - first shot after reset in every testbench run; the scan shift
       simulation

Cases worked without a fault: the gating check in every mode at both corners
(about 6.5 ns for an enable in the functional modes, and none in test mode,
where the gates are held open), every gated register shifting in scan shift,
scan capture with the gates open, hold inside and between the scan groups with
the shift-mode hold repair, equivalence of the gated netlist with the gated
RTL, groups that the workload never opens (their duty 0 is right for power, and
the testbench's BIST runs open them), the reset tree against the test
multiplexers in function and BIST, throughput, latency and the IR load (no
stage is added), and the cell area.

Release 3.1 test enable of the clock gates
------------------------------------------

The plan of release 3.1 (the specification, Release 3.1) was reviewed against
the requirements before its scripts were final, with release 3.0's routed
netlist, SPEF and database as evidence. The plan was then fixed as stated.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - H1
     - Moving each OR2's ``test_mode`` pin onto the ``scan_en`` branch at its
       other input gives the branches of the gap histogram's and the
       transmitter's cells 9 loads, over the fanout limit of 8
       (``rebuffer10843`` and ``rebuffer8727``).
     - moderate
     - The ECO takes the cell's own branch only while it has a free load,
       else the nearest branch of the same polarity with fewer than 8 loads,
       and stops if a branch would exceed 8.
     - the ECO stage's own check; sign-off's electrical check
   * - H2
     - The scan bench lowered ``scan_en`` 5 ns before group 0's capture pulse
       and raised it 0.5 ns before the first unload pulse. ``scan_en`` reaches
       the scan flops up to 7.77 ns and the gates up to 7.01 ns after its pad
       at the slow corner, so with slow-corner delays 800 unloaded bits of
       3.0 and 983 of 3.1 differ from the zero-delay run, almost all in
       group 0. The fault exists in 3.0 and was hidden by the zero-delay
       simulation.
     - moderate
     - ``scan_en`` changes only in a tester cycle without scan clock pulses,
       4 ns into it, before and after every capture. The scan and fault
       benches and the integration notes follow that sequence.
     - the scan simulation with the new sequence; ``make scan-sim-timed``
       with SDF at both corners, whose unload equals the zero-delay run's
       (K4), and fails with the old edges (K5)
   * - H3
     - The 12 SRAM read-capture gates load only the 640 masked ``rdata``
       registers, whose data is unknown in test mode, so neither stuck value
       of their enables shows on an unmasked bit.
     - minor
     - Stated in the specification: these enables are covered by BIST only.
       The fault simulation reports their faults as X only.
     - the enable fault simulation

Cases worked without a fault: the gating check of every enable in capture
(every enable cone was traced; worst setup +5.211 ns at the slow corner and
worst hold +0.276 ns at the fast corner, identical on 3.0, whose timer already
timed the enable pins with the test pin held high), ``scan_en`` against the
stagger under the new sequence (more than 28 ns before the next rise),
enables from sources that scan does not load (every enable cone ends at scan
flops or the ``test_mode`` and ``rst_n`` pads, none at a memory output), the
BIST bus gates (scanned enable, known data), the functional and BIST modes
(the same test enable for every value of ``scan_en``, and the 53 other loads
of ``test_mode`` keep it), the netlist's four OR2 cells and their gate counts,
and fill and antennas with the cells unmoved.

