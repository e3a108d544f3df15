DRC with the kit's whole deck, D1 to D4
=======================================

Sign-off's drc check leaves the kit's extra rules out of a release of over
10,000 cells, so every earlier DRC of this die, W6 and the release run W7
included, ran the main rules and density alone. A chip goes to fabrication
only after the whole deck has run once on its final GDS. ``make drc-full``
runs sign-off's drc check with the extra rules on the layout in build/final,
from a copy of signoff/ocala_fpr.toml under build/signoff that differs from
it in ``extra_rules = true`` alone, into its own folder
(build/signoff/drc_full_final).

D1 ran on the W6 layout (RTL 80f50fd, GDS with seal ring and fill), while
W7 ran beside it. D2 ran on the GDS of W9 (RTL db11787, layout F6), while W9's
own sign-off ran. The release run W10 built its layout again from a fresh
copy, and its GDS equals W9's record for record, apart from the dates in the
library and structure headers, so D2 is the whole-deck run of the release
GDS. A first D2 on the W8 layout was stopped when the ECO stage changed.

.. list-table:: Rules run
   :header-rows: 1

   * - part
     - rules
     - time (s), D1 and D2
   * - main deck, front end and back end
     - 541 back-end and 41 front-end rules, as in W7
     - (tiled, in parallel)
   * - wells and density
     - 9 connectivity rules, 7 density rules
     - 1,392 and 1,184 (density)
   * - extra, part 0
     - 179 rules: seal ring (Seal, 40), implants (pSD, nSDB, EXTB, TGO),
       wells and buried layers (NW, PWB, NBL, NBLB), contacts (Cnt, CntB),
       gate and active (Gat, Act, nmosi), fill (AFil, GFil), devices (MIM,
       Rhi, Rppd, Rsil, Sal, Sdiod, npn13G2, npn13G2L, npn13G2V, npnG2), pads
       (Pad, Padc) and LBE
     - 3,778 and 3,344
   * - extra, parts 1 to 4
     - latch-up: LU.a, LU.d, LU.d1, LU.c and LU.c1
     - 588, 690, 652 and 1,566; 486, 598, 574 and 1,354
   * - extra, part 5
     - 88 rules: metal and via rules not in the main deck (M1 to M5 .c, .c1,
       .d; V1 to V4 .b1, .c1), fill rules (M1Fil to M5Fil, TM1Fil, TM2Fil)
       and slots (Slt, 49)
     - 601 and 537

In all, 863 KLayout rules and density ran, against 591 in the main deck.

Results
-------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4338 s
     gds/wires  0 shapes of the database are missing from the GDS
     gds/cells  0 cells differ between the GDS and the database
     deck       ran 863 KLayout rules, density
   not counted: 900 markers inside black boxes, where a bond pad meets its
   I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1,
   Pad.fR_TM2)

.. list-table:: Markers
   :header-rows: 1

   * - deck part
     - D1 (W6 layout)
     - D2 (W8 layout)
   * - main deck (back end)
     - 0 counted, 900 Pad.fR inside the kit's pads, not counted
     - 0 counted, 900 Pad.fR, not counted
   * - front end, wells, density
     - 0
     - 0
   * - extra rules, parts 0 to 5
     - 0
     - 0
   * - run time, wall clock
     - 72 min 22 s (4,338 s in the check), 4.2 GB
     - 63 min 51 s (3,828 s in the check), 4.2 GB

No marker was found, so nothing in the flow was changed for the extra rules.
The 900 Pad.fR markers are the kit's bond pad against its own I/O cell, which
sign-off notes and does not count. The parts run as separate KLayout
processes, six at first; part 0 ran on one core for its last 45 minutes. The
GDS records were compared with a short script that blanks the two date
records and hashes the rest.

Not checked: the inside of the kit's black boxes (SRAMs, pads, pad fillers,
corners, bond pads), which sign-off reads as boxes. The stricter antenna deck
that sign-off's notes describe was not run.

D3 and D4, release 2.0 and its trial metal fix
-----------------------------------------------

Release 2.0 is a new base layer set, so its final GDS saw the whole deck
before fabrication. D3 ran ``make drc-full`` in the copy of the release run
W13 (commit 8b58e12) on its final GDS, whose DEF equals that of layout L9 and
whose stream equals that of W14's GDS with the dates zeroed
(runs/release.rst, V3). D4 ran the same target on the GDS of the trial metal
fix Y2 (``make metal-eco``, runs/metal_eco.rst), placed under build/eco/final
of the same copy (``make drc-full SIGNOFF_STAGE=eco/final``). The two ran side
by side, beside the release run W14 and other work, so their times are longer
than D2's.

.. code-block:: text

   D3  PASS  drc          3 of 3 items passed, 4709 s
         gds/wires  0 shapes of the database are missing from the GDS
         gds/cells  0 cells differ between the GDS and the database
         deck       ran 863 KLayout rules, density
   D4  PASS  drc          3 of 3 items passed, 4862 s
   both: not counted: 900 markers inside black boxes, where a bond pad meets
         its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1,
         Pad.fR_TM2)

.. list-table:: Markers and times of D3 and D4
   :header-rows: 1

   * - deck part
     - D3 (2.0, L9)
     - D4 (trial fix, Y2)
     - time (min), D3 and D4, from the logs' file times
   * - main deck, back end
     - 0 counted; 900 Pad.fR inside the kit's pads (535 Pad.fR_M2, 97
       Pad.fR_TM2, 67 each of M3, M4, M5 and TM1), not counted
     - the same
     - 10.0 and 10.4
   * - front end
     - 0
     - 0
     - 5.8 and 5.9
   * - wells
     - 0
     - 0
     - 5.6 and 5.7
   * - density
     - 0
     - 0
     - 23.4 and 22.9
   * - extra, part 0 (seal ring, implants, wells, devices, pads and more)
     - 0
     - 0
     - 70.3 and 72.9
   * - extra, parts 1 to 4 (latch-up)
     - 0
     - 0
     - 8.9, 11.9, 13.1, 28.0; 9.2, 12.1, 12.8, 27.9
   * - extra, part 5 (metal and via rules beyond the main deck, fill, slots)
     - 0
     - 0
     - 11.3 and 10.6
   * - whole run, wall clock
     - 78 min 33 s, 4.3 GB
     - 81 min 7 s, 4.3 GB
     -

Both layouts pass the whole deck with no counted marker, so release 2.0
needs no layout change for DRC, and the trial metal fix keeps the deck clean.
The 900 Pad.fR markers lie inside the kit's pad cells, where each bond pad
meets its I/O cell, as in D1 and D2.

D5, release 3.0
---------------

D5 ran the whole deck, extra rules included, on the final GDS of layout L14
(sha256 f204d4ec5430dce2...), which the release run W17 and the rebuild V4
made bit for bit, through the same copy of the configuration with
``extra_rules = true`` and ``--only drc``, in the layout's own folder:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4403 s
   note: not counted: 900 markers inside black boxes, where a bond pad meets its I/O cell
         (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

It took 73 minutes beside the release run. Release 3.0 passes the whole deck
with no counted marker, and the 900 Pad.fR markers are those of D1 to D4. A
first D5 on L13's GDS was stopped when the release moved to L14.

D7, release 3.1
---------------

D7 ran ``make drc-full`` on 3.1's final GDS in the scratch build (sha256
9f533d5dda74c173...), the file that the release run W18 made and its
hand-off manifest names, beside W18 and W20:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6188 s
   note: not counted: 900 markers inside black boxes, where a bond pad meets its I/O cell
         (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

It took 103 minutes under the load of the other runs. Release 3.1 passes the
whole deck with no counted marker, as 3.0 did in D5. D6, an earlier start of
the same run, was stopped to give Z2 the cores and is not a result.
