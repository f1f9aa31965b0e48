.. ===========================================================================
.. g2_fill_keep_out.rst
.. Record of the fill keep-out around the kit's cells
.. ===========================================================================

=====================================================
Run G2: fill keep-out around the kit's SRAMs and pads
=====================================================

The GDS of release 3.2 (run R14) breaks the kit's filler rules AFil.c,
AFil.c1, AFil.d and GFil.e along the edges of the SRAM macros, while the
sign-off DRC passes it. Run G2 rebuilt the GDS stage in the development
folder from a final DEF equal to R14's (sha256 4e1a7b64…), wrote a check
that sees the fault, and drew the fill again with a keep-out. It also covers the pending-hit ring bench, which was written in
the same run.

1 Cause and fix
===============

The kit's Activ and GatPoly fill runs on a cut-down copy of the chip, in
which every SRAM, pad, pad filler and corner is replaced by a no-fill box
over its outline, because the bit cells made the fill take 30 GB and more
than half an hour. The fill keeps its rule spacings only from the shapes
that it reads, so it was drawn up to each box, next to the cells' own
Activ, GatPoly, Cont and NWell. The sign-off DRC reads those cells as the
kit's black boxes, so it had no shape of theirs to measure against.

Each no-fill box now reaches 1.5 um beyond its cell's outline, the widest
of the kit's filler spacings (AFil.c, AFil.c1, AFil.d, AFil.e, AFil.i,
GFil.d, GFil.e and GFil.f, read from the kit's rule values at run time).
A cell's own shapes lie inside its outline, so no fill comes closer to any
of them than these rules allow. The following lines are from the GDS
stage's log::

   FILL: 411 macros and pads kept out of the front-end fill, with 1.50 um beyond their outlines
   FILL: 175604 shapes in 200 references from build/flow/fill/front_fill.gds
   FILL: 11469685 fill shapes in 171808 references

Release 3.2's fill step drew 180,470 front-end fill shapes in 202
references, and 11,474,551 fill shapes in all. The layout itself is
unchanged.

2 Edge DRC
==========

``scripts/edge_drc.py`` (``make edge-drc``) cuts a band 8 um either side of
the outline of every SRAM, pad, pad filler and corner out of the GDS, with
the cells' own layout. The band is cut into 146 tiles of up to 400 um, each
taken with 6 um of its surroundings and placed apart from the others in one
of several files, so that no shape is split between tiles. The kit's runner
runs the main and the extra rules on each file without density, one thread
a file. A marker wholly inside a kit cell is not counted, nor one within
3 um of its own tile's cut, and every other marker fails the check. The
following table gives the two chip runs, at four files each.

=========================================  ===============  ===============
item                                       release 3.2      G2
=========================================  ===============  ===============
AFil.c markers counted                     6,200            0
AFil.c1 markers counted                    537              0
AFil.d markers counted                     838              0
GFil.e markers counted                     158              0
markers wholly inside kit cells            44,254           44,254
markers on a tile's cut                    11,629           11,542
verdict                                    EDGE DRC FAIL    EDGE DRC PASS
time                                       2,830 s          2,835 s
=========================================  ===============  ===============

The counted markers lie along the SRAM edges, at y = 1,778.695 um and
1,256.070 um and at x = 1,815.420 um among others, and none at a pad. The
planted run (``make edge-drc-planted``) adds an Activ and a GatPoly fill
shape 0.3 um left of one SRAM, at (1,815.840, 1,642.897) um, and the check
counted AFil.c (13), AFil.d (1), GFil.c (1), GFil.d (10), GFil.e (1) and the
off-grid markers of the planted shapes (8), and failed. It took 12 minutes
on one thread.

A first version cut the band into tiles that touched one another, and the
extra rules then marked fill shapes split at a tile line (AFil.a1, GFil.j
and NW.a), which is why each tile now stands apart with its own margin.
The kit's extra rules stopped once with a segmentation fault in a worker
thread when the runner gave them 15 threads, on a one-SRAM band that passed
with 4 threads, so each file runs on one thread. On the planted one-SRAM
band the extra rules took 618 s in the runner's deep mode and 139 s in
flat mode with the same input, and the check keeps the deep mode.

3 Fill test
===========

CI builds no GDS, so ``make fill-test`` draws the flow's Activ and GatPoly
fill on a die of 1.2 x 1.2 mm with one kit SRAM, an input pad and a corner
inside the kit's seal ring, merges it as the GDS stage does and runs the
edge DRC there on two files. The following table gives it with the fill
step of this run and with release 3.2's.

=========================================  ===============  ===============
item                                       release 3.2      G2
=========================================  ===============  ===============
AFil.d markers counted                     40               0
GFil.d markers counted                     980              0
GFil.e markers counted                     82               0
verdict                                    EDGE DRC FAIL    EDGE DRC PASS
time                                       319 s            319 s
=========================================  ===============  ===============

The test's SRAM stands with its left edge at x = 180 um, where every
counted marker lies.

4 Pending-hit ring bench
========================

The full flag of the pending-hit ring compares the write pointer's wrap bit
with the fetch pointer's. A flag that compared it with bit 11 of the fetch
pointer instead passed every CI step, so the same flag was run through the
rate benches by hand. The following table gives the result.

=====================================  ===========================================
bench with that flag                   result
=====================================  ===========================================
endurance at 6.666 ns                  passes, 0 events vetoed for overflow
endurance at 8.333 ns                  fails, LOST 3,990 and 2 events vetoed
drain at 6.666 ns and 8.333 ns         passes, 2,000 cycles for 1,000 hits
=====================================  ===========================================

The endurance run at 6.666 ns never finds the ring empty with its pointers
past 2,048 entries, and the rate benches are not in CI. The ring bench of
the test description (section 7.1) passes on the RTL in 46 to 54 s and
fails on that flag, first with::

   579339.1 ns  CHECK FAILED  wrap: event 4 of 756 hits from ring entry 2292 of the run (pointer 2292) vetoed for overflow with the ring empty

Its first run wrote 12,472 entries in 18 events, all accepted, and its
second vetoed 4 events of 8 for overflow, as planned. On the faulty flag
the first run accepted 3 events and vetoed 15.

5 Not checked
=============

The edge DRC does not check inside the kit's cells, and it reads no marker
that lies wholly inside one. It runs in ``make signoff`` on the final GDS,
not in CI, which runs the fill test instead. The kit's runner exits 1 on
markers and on a crash alike, so the check requires the end lines of both
rule sets and the runner's total in each file's log. No LVS was run on the
bands.
