Rebuilds of releases 1.0 and 1.1
================================

From release 2.0 the main sources hold 2.0, and 1.0 and 1.1 are built from
the commit that released 1.1 (0be18ab), in a git work tree under
build/releases/tree. Its own make includes build 1.0 from synthesis and 1.1
as its ECO on 1.0's routed database. The hand-off manifests of W10 and W11
were not kept (their build folder was on an earlier machine), so the
reference hashes in runs/release_hashes.csv come from run V1, the first
rebuild in such a work tree, on 4 threads.

V1 also matched a build of 0be18ab in the main checkout on 8 threads: the DEF
files of both releases were equal. The GDS files were not, because the
layout writer stamps the time of writing into the GDS library and structure
headers. scripts/release_hashes.py therefore hashes each GDS twice, as a
file and as a stream with those dates zeroed, and lists a file that differs
only in its dates as a miss rather than a pass.

V2 is the rebuild in the release run's copy (W13), on 8 threads:

.. code-block:: text

   release  file           hash of  result
   1.0      ocala_fpr.def  file     equal 779e4e28ed39170e
   1.0      ocala_fpr.gds  file     differs 4c3536488d66dad5
   1.0      ocala_fpr.gds  content  equal 5a05ff0baf8b105b
   1.1      ocala_fpr.def  file     equal 38cae259dc814006
   1.1      ocala_fpr.gds  file     differs d605d7bda0cac9bb
   1.1      ocala_fpr.gds  content  equal e9a97238c8e9a18c
   release hashes: FAIL (0 content differences, 2 GDS files with other dates)

Both DEF files and both GDS streams are equal to V1's, and the two GDS files
differ in their header dates alone. The target fails on that, as it should,
and the miss stays listed.

2.0 itself rebuilt the same way: the final DEF of W13's copy equals that of
layout L9 (sha256 026c4ca364d3033a...), which run W12 signed off with
``--record``, so W12's record rows hold for W13.

Rebuild of 2.0 with fixed dates, V3
-----------------------------------

From 649a9ae the GDS with seal ring and fill is written with zero dates in
its library and structure headers. The release run W14 built 2.0 at
6e634b3 in a fresh copy beside the working checkout, on 8 threads, and V3
built it again from synthesis in another fresh copy of the same commit, on 4
threads (``make gds``):

.. code-block:: text

   file                 W14 (8 threads)    V3 (4 threads)     W13
   ocala_fpr.def        026c4ca364d3033a   026c4ca364d3033a   026c4ca364d3033a
   ocala_fpr.gds file   32f77790bafebfe5   32f77790bafebfe5   a9e1b874e3768f0a
   ocala_fpr.gds dates  zero               zero               time of writing
   GDS content          32f77790bafebfe5   32f77790bafebfe5   32f77790bafebfe5

V3's GDS file equals W14's, and equals the hash that W14's hand-off manifest
gives for gds/ocala_fpr.gds (32f77790bafebfe5...). W13's GDS holds the same stream
with the dates of its writing, so its file hash (a9e1b874e3768f0a) can not be
made again. That miss stays listed, as do those of 1.0 and 1.1, whose
commit writes the dates.

V4, release 3.0
---------------

V4 rebuilt 3.0 from synthesis in a fresh clone of the release commit 7447de4
on 4 threads (``make gds``, 12 minutes), where the release run W17 used 8:

.. code-block:: text

   file                 W17 (8 threads)    V4 (4 threads)     working checkout (L14, 8 threads)
   ocala_fpr.def        4565a9892b7e1280   4565a9892b7e1280   4565a9892b7e1280
   ocala_fpr.gds file   f204d4ec5430dce2   f204d4ec5430dce2   f204d4ec5430dce2

W17's hand-off manifest gives f204d4ec5430dce2... for gds/ocala_fpr.gds, the
same as V4's file, so the release GDS is repeated from committed files.

V5, release 3.1
---------------

V5 rebuilt 3.0 from synthesis and 3.1 as its ECO in a fresh clone of the
release commit 4c251dc on 4 threads (``make gds eco-gds``, 26 minutes beside
other runs), where the release run W18 used 8. Two earlier clones of
07c70fd, whose build differs from 4c251dc's only in a picture target of the
Makefile, gave the same files on 8 and 4 threads:

.. code-block:: text

   file                      W18 (8 threads)    V5 (4 threads)     scratch build (E4)
   final/ocala_fpr.gds       f204d4ec5430dce2   f204d4ec5430dce2   f204d4ec5430dce2
   eco/final/ocala_fpr.gds   9f533d5dda74c173   9f533d5dda74c173   9f533d5dda74c173
   eco/final/ocala_fpr.def   0ec86e6b1ddc5c57   0ec86e6b1ddc5c57   0ec86e6b1ddc5c57

W18's hand-off manifest gives 9f533d5dda74c173... for gds/ocala_fpr.gds, the
same as V5's file, so 3.1's release GDS is repeated from committed files.
3.0's GDS is W17's.

V6, release 4.0
---------------

V6 rebuilt 4.0 from synthesis in a fresh clone of 1720af5 on 4 threads
(``make gds``), where the release run W27 used 8 and the working build L16
was made from the same sources by stages:

.. code-block:: text

   file                  W27 (8 threads)    V6 (4 threads)     working build (L16)
   final/ocala_fpr.gds   331d54b4aafeb63b   331d54b4aafeb63b   331d54b4aafeb63b
   final/ocala_fpr.def   ba846631f8e42659   ba846631f8e42659   ba846631f8e42659

W27's hand-off manifest gives 331d54b4aafeb63b... for gds/ocala_fpr.gds, the
same as V6's file, so 4.0's GDS is repeated from committed files.

V7, release 4.0 on L19
----------------------

V7 rebuilt 4.0 from synthesis in a fresh clone of f39f55f on 4 threads
(``make gds``), where the release run W30 used 8 and the working build L19
was made from the same sources by stages:

.. code-block:: text

   file                  W30 (8 threads)    V7 (4 threads)     working build (L19)
   final/ocala_fpr.gds   bf6e4a94712e5b49   bf6e4a94712e5b49   bf6e4a94712e5b49
   final/ocala_fpr.def   8ca8de51960337ae   8ca8de51960337ae   8ca8de51960337ae

W30's hand-off manifest gives bf6e4a94712e5b49... for gds/ocala_fpr.gds, the
same as V7's file, so 4.0's GDS is repeated from committed files. The GDS of
L16 (331d54b4aafeb63b), which V6 repeated, broke the kit's rule TM2.bR and
is no longer 4.0's.
