.. ===========================================================================
.. g1_fill_references.rst
.. Record of the fill written as cell references
.. ===========================================================================

==========================================
Run G1: fill as cell references in the GDS
==========================================

Run R2's GDS held its metal fill as some 11 million flat squares, which made
the file 854 MB. Run G1 rebuilt the GDS stage from R2's routed database with
the fill kept as cell references, and ran the sign-off DRC and LVS on it. The
routed DEF came out byte-identical to R2's.

1 Cause and fix
===============

The metal fill of each layer is made by the fill tool as arrays of one 1 um
square cell, one array for each free rectangle of a tile 250 pitches wide. The fill
script flattened those arrays into squares, and the merge then copied every
fill shape flat into the top cell, the kit's Activ, GatPoly and top metal
fill cells included. The merge now copies each fill run's own cells into the
chip GDS and places them with the run's own instances and arrays, in the top
cell, with the design's name as a prefix on each fill cell.

The following lines are from the GDS stage's log::

   FILL: 180470 shapes in 202 references from build/flow/fill/front_fill.gds
   FILL: 72645 shapes in 443 references from build/flow/fill/top_metal_fill.gds
   FILL: 1725927 shapes in 20690 references from build/flow/fill/Metal1.gds
   FILL: 2651142 shapes in 62541 references from build/flow/fill/Metal2.gds
   FILL: 11493716 fill shapes in 170957 references

2 Results
=========

The following table compares the GDS of R2's layout with the fill written
flat (R2's scripts, rerun on the same merged layout) and as references.

==================================  ==============  ===============
figure                              flat (R2)       references (G1)
==================================  ==============  ===============
GDS size                            853,966,582 B   130,915,370 B
fill shapes, all nine layers        11,493,716      11,493,716
fill records in the GDS             11,493,716      170,957
GDS stage, wall time                17 min          12 min
==================================  ==============  ===============

Each fill layer of the new GDS, read flat, was compared with the flat fill
of R2's scripts by an exclusive OR in KLayout. All nine layers (Activ,
GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2) gave no difference, with
equal shape counts. The kit's Activ, GatPoly and top metal fill were already
written as arrays of the kit's fill cells and only lost them in the merge,
so they are kept as references too.

The LEF abstract of the same run reads into OpenROAD with its 74 pins (70
signals, VDD, VSS, IOVDD and IOVSS) and the die outline.

3 Sign-off
==========

The sign-off command's DRC, with the kit's density and extra rules, and its
LVS ran on the new GDS, each in a run of its own, and both passed as in R2.
The command reads the GDS flat, and its hold of the GDS to the database
found no missing shape and no differing cell::

   PASS  drc          3 of 3 items passed, 5280 s
   PASS  lvs          24 of 24 items passed, 2203 s

The DRC ran 863 rules and the density table with no marker. The density
table read 41.72% Activ, 19.37% GatPoly, 40.83% to 52.35% on Metal1 to
Metal5, 45.08% on TopMetal1 and 38.16% on TopMetal2. No other check of the
sign-off command was run on this GDS.
