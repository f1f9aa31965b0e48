.. ===========================================================================
.. release.rst
.. Releases of the Aberdovey-TDC chip
.. ===========================================================================

================================
Aberdovey-TDC releases
================================

1 Release 3.3
=============

1.1 Build
---------

Release 3.3 is release 3.2's layout with its Activ and GatPoly fill drawn
again. Run R15 built commit ee25dd0 from a clean clone with an empty build
folder: one ``make signoff`` with ``--record`` and one ``make views``. Its
synthesized netlist, final DEF and final netlist equal release 3.2's byte
for byte (section 2.1), so its RTL, layout and timing are release 3.2's,
and its GDS differs in the Activ and GatPoly fill alone.

1.2 Changes
-----------

The fill step replaces every SRAM, pad, pad filler and corner with a
no-fill box, so that it does not read the SRAM bit cells. In release 3.2
the fill reached each box, closer to the cells' own Activ, GatPoly, Cont
and NWell than the kit's filler rules AFil.c, AFil.c1, AFil.d and GFil.e
allow, along the SRAM edges. The sign-off DRC reads those cells as black
boxes and passed it. Each box now reaches 1.5 um beyond its outline, the
widest of the kit's filler spacings, and the fill holds 4,866 fewer
shapes. The following table lists the tests added with the release, each
with the input on which it fails.

====================================  ==================================================  ========================================
test                                  what it runs                                        fails on
====================================  ==================================================  ========================================
edge DRC (``make edge-drc``)          the kit's main and extra rules 8 um either side     release 3.2's GDS (7,733 markers of
                                      of every SRAM, pad, pad filler and corner, with     AFil.c, AFil.c1, AFil.d and GFil.e);
                                      their own layout                                    fill planted beside an SRAM
fill test (``make fill-test``, CI)    the flow's fill and the edge DRC on a small die     release 3.2's fill step (1,102 markers)
                                      with a kit SRAM, pad and corner
ring bench (``make mends``, CI)       the pending-hit ring over its pointer wrap,         a full flag that compares the wrap bit
                                      empty and full, at the chip's registers             with bit 11 of the fetch pointer
====================================  ==================================================  ========================================

1.3 Figures and open items
--------------------------

The figures of release 3.2 (section 2.3) stand, and run R15 gave the same
sign-off slacks, power and static drop. The sign-off command's verdict and
its open items are release 3.2's (section 2.4). The edge DRC passes with no
marker counted. The release bars were not run.

1.4 Tester rules
----------------

The tester rules of release 3.2 (section 2.5) stand.

2 Release 3.2
=============

2.1 Build
---------

Release 3.2 is a new layout of the 150 MHz grade on release 3.0's die, core,
keep-out and pad ring, built from the RTL of commit e5d506f by ``make
signoff`` with ``signoff/aberdovey_150.toml``. Run R14 built the commit from
a clean clone with an empty build folder: one ``make signoff`` with
``--record`` and one ``make views``. The sign-off command's release bars ran
on a copy of its synthesis, layout and view folders, taken after the
recorded sign-off. The development build N1 made the same files byte for
byte. The following table gives the checksums.

======================  ================================================================
file                    sha256
======================  ================================================================
synthesized netlist     42afe931353897f57ce4e46190d5dac352fc28d802beb66f2f31befe7901ea69
final DEF               4e1a7b644eb9ee1b91f100d2c8c7292636c576be955d213c4942384cc346e576
final netlist           07ae191cc782b471dc59bc2c9e5ea897392a500f19f54afa8625f2e457b26853
======================  ================================================================

Release 3.1 (section 3) stays buildable from its commit a747067, whose patch,
plan and sign-off configurations are kept in ``eco/release_3.1/`` outside
this checkout's build and CI. Release 3.0 is built from commit 3964073 and
release 2.1 from commit 8ae3973.

2.2 Changes
-----------

The following table lists the changes against release 3.1, each with the
bench that fails on release 3.1's RTL and passes on release 3.2's.

===================================  =============================================  ==========================================
change                               reason                                         bench
===================================  =============================================  ==========================================
dropped-muon rule in the RTL         release 3.1's rule (specification, section     dropped-muon bench, 12 mutants; fails on
                                     7.5), now on the scan chains                   release 3.0's RTL
muon FIFO of 5 entries               a muon waits about 5 samples beyond gs for     muon hold bench; release 3.1 loses 23
                                     the positron watermark, so 4 entries lost      muons from gs = +32 samples
                                     muons below the 36 samples of section 16.5
rst_n drops a BIST request in the    a request loaded during rst_n started a        BIST request bench; release 3.1 starts a
TAP                                  whole BIST after the release                   BIST after every release
port select falls at the second      with the SRAM clock lead a macro edge before   port select bench with the lead; release
clk edge of a reset                  the first edge can carry an access             3.1 fails 13 of 41 resets
===================================  =============================================  ==========================================

The layout flow, constraints and settings are release 3.0's. The SRAM read
budget is given once, in the functional specification (section 16.1), and
the flow's scripts name it. Legalization needed 7 spare clusters beyond the
grid's 82, 89 in all (specification, section 13.6); none is in use.

2.3 Figures
-----------

The following table gives the main figures of run R14 beside release 3.1's
of run R13.

=========================================  ===============  ===============
figure                                     R13 (3.1)        R14 (3.2)
=========================================  ===============  ===============
setup, func and mbist, slow                +0.406 ns        +0.425 ns
setup, func and mbist, typical and fast    +1.997, +2.505   +2.165, +2.609
hold, func and mbist, fast                 +0.110 ns        +0.109 ns
setup, scan modes, slow                    +4.828 ns        +4.867 ns
hold, scan modes, fast                     +0.110 ns        +0.109 ns
power at 150 MHz                           77.16 mW         76.55 mW
static IR drop, VDD and VSS                0.61, 0.73 %     0.60, 0.76 %
synthesized cells                          44,865           45,109
placed cells                               56,717           56,227
routed wire                                3,455,413 um     3,407,148 um
vias                                       433,163          432,931
routed utilization (own check)             55.1 %           55.0 %
=========================================  ===============  ===============

2.4 Open items
--------------

The sign-off command's verdict is SIGNOFF OPEN with the items of releases
3.0 and 3.1, each listed in ``tb/pending``:

- the TDO load, 10.25 pF against the 10 pF end of the pad's tables (25 of
  37 electrical items), and no other pin, as ``make pending-scope`` shows;
- the locked bench's drain run and four BIST runs at 6.666 ns on the RTL
  (12 of 17 items) and on both netlists (14 of 24 items), the four BIST runs
  failing the sustained-rate line alone, as ``make pending-scope`` shows,
  and the mutant and coverage checks that need every run to pass (both pass
  at 8.333 ns);
- the drain goal, whose figure the command does not read.

The own BIST runs at 6.666 ns on the final netlist fail the rate line alone
(2,287 to 2,290 cycles for 1,000 hits), and all seven pass at 8.333 ns. The
routed utilization of 55.0 % and the route margin with 0.05 more reserve
pass, so their rows are gone. The release bars were not run to their end
(record R14, section 5).

2.5 Tester rules
----------------

The tester rules of release 3.0 (section 4.6) stand, with two changes. A
BIST is stopped, and ``SCAN_MODE`` left, with ``rst_n`` low over at least two
clk edges, since the port select falls at the second. A BIST request loaded
while ``rst_n`` is low, or within two tck edges after it rises, is dropped
without a status bit, so MBIST_RUN is loaded again after the reset.

3 Release 3.1
=============

3.1 Build
---------

Release 3.1 is release 3.0 with the dropped-muon rule of the functional
specification (section 7.5), made in metal alone through release 3.0's
spare cells, commit a747067. ``make signoff`` rebuilds release 3.0 from the
committed files, applies ``eco/rtl.patch`` to copies of its RTL, and then
the patch stage follows the plan ``eco/drop_mark.tcl`` on release 3.0's
routed database: 21 spare cells in five clusters round the gate unit take
the two new registers and their logic, nine pins of released cells move to
the new nets, and 109 nets are routed again. No cell is added, removed,
moved or resized. Run R13 built the commit from a clean clone with an empty
build folder: one ``make signoff`` with ``--record``, one ``make views``
and the sign-off command's release bars on the same build. The following
table gives the checksums; the base equals release 3.0's run R12 and the
patched DEF that of the development build (run F3).

========================  ================================================================
file                      sha256
========================  ================================================================
base synthesized netlist  7360db83e567eba7af99c3ed00a759acd22a5635320ff414a0c5fc3008eea8bc
base final DEF            d68bb4e7c312438a3f3e21e0cbb32832a786e97de4dc24388d6027654c3900f3
patched final DEF         64e9dfbe12d4eb254635cc2ca628799a95a520567e32632dcbe0af1d9dc34007
patched final netlist     44457a9f100d2dd0a0f3b6982fe4e2917eeeb4070e3683387fea3fb94312403d
========================  ================================================================

Release 3.0 stays buildable from its own commit 3964073 and release 2.1 from
commit 8ae3973. Both keep the limit of use that release 3.1 closes: a
dropped muon vetoes no event there.

3.2 Patch
---------

The patch changes only the base layers' wiring above Metal1. The mask
comparison of the patched GDS with release 3.0's lists Metal2, Via1, Via2,
Metal3, Via3, Metal4, Via4 and Metal5 as changed, and no layer below
Metal2 or on TopMetal1 and TopMetal2. It was seen to fail on a copy with
one cell moved by a site and on one with a cell added. The metal fill is
done again; the Activ, GatPoly and top-metal fill are release 3.0's.

The following table lists the spares in use, by cluster and kind. Every
other spare input stays on its own tie, and the spare check with the plan
fails on a spare used outside it.

=================  =====  ====  ===  ====  ===  ======  ====
cluster            nand2  nor2  inv  mux2  buf  dfrbpq  ties
=================  =====  ====  ===  ====  ===  ======  ====
spare_1369_1368    2      1     1    1     0    0       10
spare_1609_1368    1      0     0    1     0    0       4
spare_1609_1610    2      2     0    1     0    0       10
spare_1609_1848    0      2     0    1     1    1       9
spare_1755_1704    0      2     0    1     0    1       8
used               5      7     1    5     1    2       41
left               177    175   181  86    90   89      1,415
=================  =====  ====  ===  ====  ===  ======  ====

3.3 Views
---------

``make views`` built the hand-off views of release 3.1 from the patched
database, as for release 2.1 (section 5.3): GDS with seal ring and fill,
LEF, Liberty and SPEF for each corner, the final netlists and each mode's
SDC. The pins, the abstract and the pad list are release 3.0's.

3.4 Figures
-----------

The following table gives the main figures of run R13 beside those of run
R12 (release 3.0).

=======================================  =====================  ================  ================
figure                                   limit                  run R12 (3.0)     run R13 (3.1)
=======================================  =====================  ================  ================
func and mbist setup, slow corner        slack >= 0             +0.462 ns         +0.406 ns
func and mbist hold, fast corner         slack >= 0             +0.110 ns         +0.110 ns
scan modes, setup, slow corner           slack >= 0             +4.828 ns         +4.828 ns
scan modes, hold, fast corner            slack >= 0             +0.110 ns         +0.110 ns
sign-off slack items                     all pass               84 of 84          84 of 84
new paths, setup slow and hold fast      slack >= 0             -                 +0.859 / +0.309
                                                                                  ns (flow)
SRAM clock lead, latest macro, slow      >= 0.8 ns (own check)  1.119 ns          1.119 ns
clock latency, skew (sign-off)           none                   2.490, 1.243 ns   2.491, 1.244 ns
electrical items                         all pass               25 of 37          25 of 37
power, full-rate window, typical corner  <= 95.0 mW             77.13 mW          77.16 mW
static IR drop, VDD and VSS              <= 1.6 %               0.61 / 0.73 %     0.61 / 0.73 %
DRC, with density and extra rules        no marker              3 of 3 items      3 of 3 items
LVS                                      pass                   24 of 24          24 of 24
equivalence to the synthesized patch     pass                   6 of 6            6 of 6
final netlist to the RTL                 pass                   6 of 6            6 of 6
frozen against release 3.0               base layers kept       -                 7 of 7
cells added, removed, moved, resized     0                      -                 0, 0, 0, 0
nets routed again                        <= 109                 -                 109
planted faults                           all caught             4 of 4            6 of 6
cells in the layout                      <= 62,000              56,717            56,717
routed signal wire                       none                   3,451,743 um      3,455,413 um
scan chains                              8, within 1 %          1,238 to 1,239    1,238 to 1,239
spare cells in use                       -                      none              21 of 819, 41 ties
BIST cycles through the TAP              < 50,000               10,816            10,816
=======================================  =====================  ================  ================

The worst setup path of release 3.1 runs from ``u_gate.u_merge.out_side``
to ``u_gate.u_events.stage2_flag`` through the inverter branch that the
plan taps for merge_side, 56 ps less than release 3.0's worst path.

3.5 Open items
--------------

The items open at release 3.0 stay open, each listed in ``tb/pending``
with its figure and cause and in record R13 with the reports' lines, and
no new item appeared. The verdict of ``make signoff`` in R13 is SIGNOFF
OPEN, with 25 checks passing.

- Electrical: the TDO pad's load of 10.25 pF against the 10 pF end of the
  tri-state pad's tables (25 of 37 items).
- The locked bench at 6.666 ns: the drain run and four BIST runs fail on the
  patched RTL (12 of 17 items) and on both netlists (gate-level simulation,
  14 of 24 items), for the causes of section 4.5. The mutant and coverage
  checks need every run to pass; on the patched RTL at 8.333 ns, with the
  dropped-muon bench beside the locked bench, they pass (87 % and 95 % of
  mutants caught, 99 % of lines and 97 % of branches).
- The drain goal has no figure in the sign-off command; the drain bench on
  the patched RTL reads 2,000 cycles for 1,000 hits.
- Own checks: five BIST runs at 6.666 ns on the patched final netlist fail
  only the locked bench's rate line, and all seven pass on it at 8.333 ns; routed utilization is 55.1 %; and
  global routing of release 3.0's clock-tree database with 0.05 more
  reserve overflows by 10 tracks. The patch routes only its own nets, and
  on the patched routed database the same reserve leaves no overflow.
- The release bars (``signoff run --release``) on R13's build ended SIGNOFF
  FAIL with 26 checks passing, the frozen, faults and record checks (21 of
  21 against R13's recorded figures) among them: a release may leave
  nothing open, so every listed item fails there (bench, coverage,
  mutants, gate-level simulation, electrical, goals).

3.6 Tester rules
----------------

The tester rules of release 3.0 (section 4.6) stand. The two new registers
lie outside the scan chains and their mark is held off in test mode, so
scan patterns for release 3.0 serve release 3.1 unchanged and do not test
the new logic.

4 Release 3.0
=============

4.1 Build
---------

Release 3.0 is the 150 MHz speed grade, commit 3964073. It is a full-layer
revision on release 2.1's die, core, keep-out and pad ring: the RTL of
release 2.1 with its patch folded in, new synthesis, placement, clock tree
and routing at a 6.666 ns core period, with the changes of section 4.2. Its
views were built by run R12 from a clean checkout of that commit with an
empty build folder: one ``make signoff`` with ``--record``, then one ``make
views``, and the sign-off command's release bars on the same build, started
once ``make signoff`` had recorded its figures. The synthesized netlist and
the final DEF have the following checksums; the final DEF equals that of the
development build T9.

======================  ================================================================
file                    sha256
======================  ================================================================
synthesized netlist     7360db83e567eba7af99c3ed00a759acd22a5635320ff414a0c5fc3008eea8bc
final DEF               d68bb4e7c312438a3f3e21e0cbb32832a786e97de4dc24388d6027654c3900f3
======================  ================================================================

An earlier build of the grade, run R11 at commit a624907, had the same
synthesized netlist and a layout whose spare clusters left one row point
241.2 um from the nearest cluster, and its faults check ended in an error on
the configuration (record R11). Commit 5726020 mended the faults check and
commit 6845706 the spare clusters (Runs T7 to T10: spare cluster coverage
after legalization). Later commits change documents and run records only. Release 2.1 stays the 120 MHz
product and is built from commit 8ae3973 (section 5).

4.2 Changes
-----------

The following table lists the changes from release 2.1, each with the report
that called for it.

=====================================  ====================================================
change                                 reason
=====================================  ====================================================
core period 6.666 ns, 0.2 ns setup     the grade; every bound that follows the core period
uncertainty, in ``grade.sdc``          is derived from it, and the scan modes take the
                                       tester's 40 ns
SRAM macros clocked 1.0 ns ahead of    A_DOUT comes 6.4 to 6.6 ns after A_CLK at the slow
their output registers                 corner; the first tree missed the read by 0.524 ns
                                       (record R10)
status pins over two core cycles, and  the 16 mA pad into 10 pF leaves no room in one
a status bit held one more cycle       cycle; REFUSED could change on two edges in a row
after it changes (RTL)                 (specification, section 9.4)
``A_BIST_EN`` bound of half a period   the latency counted in 3.333 ns missed by 0.782 ns;
from the select register's clock pin   holds by the specification, section 8.3
scan-in pads bounded by 40 ns into     one core period after 4.5 ns of input delay missed
the chains' first scan data pins       by 0.791 ns on paths that func never selects
status registers on the ordinary tree  their early tap broke the port skew bar (0.709 ns)
91 spare clusters of 25 cells, nine    a full-layer revision; metal-only fixes later
of them added after legalization       (specification, section 13.6); legalization moved
                                       the planned clusters by up to 3.7 um (record T7
                                       to T10)
=====================================  ====================================================

4.3 Views
---------

``make views`` built the hand-off views of release 3.0 in the build's views
folder, as for release 2.1 (section 5.3): GDS with seal ring and fill, LEF,
Liberty and SPEF for each corner, the final netlists and each mode's SDC.

4.4 Figures
-----------

The following table gives the main figures of run R12 beside those of run
R8 (release 2.1). Record R12 also gives R11's.

=======================================  =====================  ==============  ================
figure                                   limit (3.0)            run R8 (2.1)    run R12 (3.0)
=======================================  =====================  ==============  ================
core period                              6.666 ns               8.333 ns        6.666 ns
func and mbist setup, slow corner        slack >= 0             +0.591 ns       +0.462 ns
func and mbist hold, fast corner         slack >= 0             +0.109 ns       +0.110 ns
scan modes, setup, slow corner           slack >= 0             +1.595 ns       +4.828 ns
scan modes, hold, fast corner            slack >= 0             +0.109 ns       +0.110 ns
status outputs, setup, slow corner       slack >= 0             +0.627 ns       +3.572 ns
sign-off slack items                     all pass               84 of 84        84 of 84
SRAM clock lead, latest macro, slow      >= 0.8 ns (own check)  0.641 ns        1.119 ns
clock latency, skew (sign-off)           none                   -               2.490, 1.243 ns
electrical items                         all pass               25 of 37        25 of 37
power, full-rate window, typical corner  <= 95.0 mW             64.55 mW        77.13 mW
clock network power                      none                   -               25.07 mW
static IR drop, VDD and VSS              <= 1.6 %               0.53 / 0.64 %   0.61 / 0.73 %
DRC, with density and extra rules        no marker              3 of 3 items    3 of 3 items
LVS                                      pass                   24 of 24        24 of 24
equivalence, final netlist to RTL        pass                   6 of 6          6 of 6
planted faults                           all caught             3 of 3          4 of 4
cells in the layout                      <= 62,000              54,318          56,717
utilization, placed / routed             52 % within 3 points   52.5 / 54.7 %   53.0 / 55.1 %
routed signal wire                       none                   -               3,451,743 um
scan chains                              8, within 1 %          1,237 to 1,238  1,238 to 1,239
routed stitch wire                       < 10 %                 4.74 %          4.67 %
spare clusters                           -                      none            91 (2,275 cells)
spare coverage, farthest row point       <= 240 um              -               239.8 um
pad list                                 equal to 2.1's         -               88 of 88
BIST cycles through the TAP              < 50,000               10,596          10,816
drain rate (own bench)                   <= 2,000 cycles/khit   -               2,000
=======================================  =====================  ==============  ================

R8's routed check asked only that each macro be clocked ahead of its output
registers. At 6.666 ns the read path needs about 0.75 ns, which release
2.1's tree rule does not give (record R10, section 1).

4.5 Open items
--------------

The following items are open at this release, each listed in
``tb/pending`` with its figure and cause and in record R12 with the
reports' lines. The verdict of ``make signoff`` in R12 is SIGNOFF OPEN.

- Electrical: the TDO pad's load of 10.25 pF against the 10 pF end of the
  tri-state pad's tables (25 of 37 items), as in release 2.1.
- The locked bench at 6.666 ns: the drain run and four BIST runs, which read
  the offered rate because the histogram no longer saturates, fail there on
  the RTL (12 of 17 items) and on both netlists (gate-level simulation, 14 of
  24 items). The mutant and coverage checks need every run to pass and
  report an error; on the same RTL at 8.333 ns they pass (87 % and 95 % of
  mutants caught, 99 % of lines and 97 % of branches).
- The drain goal has no figure, because the sign-off command takes FIGURE
  lines from the design's own bench alone; the drain bench reads 2,000
  cycles for 1,000 hits.
- Own checks: five BIST runs at 6.666 ns fail only the locked bench's rate
  line; routed utilization is 55.1 %; and global routing with 0.05 more
  reserve overflows by 10 tracks (record T7 to T10).
- The release bars (``signoff run --release``) on R12's build ended SIGNOFF
  FAIL with 25 checks passing, the record check (21 of 21 against R12's
  recorded figures) and the faults check among them: a release may leave
  nothing open, so every listed item fails there (bench, coverage, mutants,
  gate-level simulation, electrical, goals).

4.6 Tester rules
----------------

The tester rules of release 2.1 (section 5.6) stand. Scan runs at 25 MHz in
both grades, and the BIST runs at the grade's clk, 10,816 cycles at
150 MHz.

5 Release 2.1
=============

5.1 Build
---------

Release 2.1 is commit 8ae3973. It drives the test enable of every clock gate
from the scan enable instead of ``test_mode`` (functional specification,
section 14.3), as a patch in metal alone on release 2.0's routed layout. Its
views were built by run R8 from a clean checkout of that commit with an empty
build folder: one ``make signoff`` with ``--record``, then one ``make
views``, and the sign-off command's release bars on the same build, started
once the sign-off command of ``make signoff`` had recorded its figures.
Later commits change documents and run records, and the build's stage
check, which two parallel CI steps could race on (record R8, section 8), and
no input of the layout. Run R9 repeated ``make signoff`` from a clean
checkout of commit 374bfcd on a replaced machine and printed the same
checksums and figures (record R8, section 9). The sign-off command's verdict
in R8 is SIGNOFF OPEN, so the chip is not signed off. The release bars ended
SIGNOFF FAIL on that item alone, with 31 checks passing, the frozen, faults
and record checks among them (section 5.5).

5.2 Patch
---------

The patch lies in ``eco/`` and is applied by ``make signoff`` to release
2.0, which the build first makes again byte for byte: the synthesized
netlist and the final DEF of R8's base have the checksums that run R7
recorded. The following table lists its parts.

==========================  =====================================================
part                        change
==========================  =====================================================
RTL (``eco/rtl.patch``)     the ``clock_gate`` wrapper's test enable is a
                            ``scan_en`` input, which every unit connects to the
                            chip's scan enable; ``test_mode`` keeps the reset
                            bypass, the scan-out selects and the BIST enable
                            holds
layout                      five pins reconnected on six nets by
(``eco/test_enable.tcl``)   ``flow/rewire.tcl``: two buffers of the
                            ``test_mode`` tree that fed 93 test enables become
                            scan enable buffers on the nearest scan enable nets
                            with room for a load, and three pins move so that
                            every other load keeps its source
GDS                         release 2.0's Activ, GatPoly and top metal fill kept,
                            Metal1 to Metal5 filled again
checks                      scan capture on the final netlist, mask comparison
                            against release 2.0's GDS, RTL scan enable check,
                            three planted faults in the sign-off configuration
==========================  =====================================================

No cell was added, removed, moved or resized, and the sign-off command's
frozen check found the ports, pins, pin order, outline, placement, clock
tree and base layers unchanged against release 2.0's final DEF. The
following masks change against release 2.0, by the mask comparison of the
two GDS files in run R8: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and
Metal5. Metal1, Activ, GatPoly, the implants, Cont, TopVia1, TopMetal1,
TopMetal2 and every other layer are unchanged.

5.3 Views
---------

``make views`` wrote the following files into ``build/eco/flow/views`` from
the patched routed database of run R8. The integration notes (section 8)
give what each view contains, which tool wrote it and what of it no run has
checked.

The following table lists the views with their sizes in run R8.

==============================  ===========  ========================================
file                            bytes        content
==============================  ===========  ========================================
``aberdovey.gds``               130,714,194  layout with pad ring, seal ring and fill
``aberdovey.lef``               5,430,620    abstract: outline, pins and obstructions
``aberdovey.v``                 8,757,679    logic netlist, without fill or supplies
``aberdovey_physical.v``        18,563,996   every instance, with supply pins
``aberdovey_slow.lib``          200,683      timing model, slow_1p08V_125C
``aberdovey_typ.lib``           198,629      timing model, typ_1p20V_25C
``aberdovey_fast.lib``          199,011      timing model, fast_1p32V_m40C
``aberdovey_slow.spef``         80,398,219   parasitics, maximum RC
``aberdovey_typ.spef``          80,398,216   parasitics, nominal RC
``aberdovey_fast.spef``         80,398,219   parasitics, minimum RC
``aberdovey_func.sdc``          7,078        constraints of the func mode
``aberdovey_mbist.sdc``         7,256        constraints of the mbist mode
``aberdovey_scan_shift.sdc``    5,303        constraints of the scan_shift mode
``aberdovey_scan_capture.sdc``  5,442        constraints of the scan_capture mode
==============================  ===========  ========================================

5.4 Figures
-----------

The following table gives the main figures of run R8 beside those of run R7
(release 2.0).

=========================================  ======================  ==============  ==============
figure                                     limit                   run R7 (2.0)    run R8 (2.1)
=========================================  ======================  ==============  ==============
func and mbist setup, slow corner          slack >= 0              +0.611 ns       +0.591 ns
func and mbist hold, fast corner           slack >= 0              +0.109 ns       +0.109 ns
scan modes, setup, slow corner             slack >= 0              +1.595 ns       +1.595 ns
scan modes, hold, fast corner              slack >= 0              +0.109 ns       +0.109 ns
test enables in scan_capture (flow)        slack >= 0              untimed         +22.383 /
                                                                                   +1.333 ns
gate enables, every mode (flow)            slack >= 0              +2.202 /        +2.199 /
                                                                   +0.254 ns       +0.254 ns
sign-off slack items                       all pass                84 of 84        84 of 84
electrical items                           all pass                25 of 37        25 of 37
power, saturated workload, typical corner  <= 76.0 mW              64.54 mW        64.55 mW
static IR drop, VDD and VSS                <= 1.6 %                0.53 / 0.64 %   0.53 / 0.64 %
DRC, with density and extra rules          no marker               3 of 3 items    3 of 3 items
LVS                                        pass                    24 of 24        24 of 24
equivalence, final netlist to RTL          pass                    6 of 6          6 of 6
frozen layout against release 2.0          unchanged               -               7 of 7 items
cells added, removed, moved, resized       0                       -               0
nets rerouted                              <= 6                    -               6
gate-level runs                            all pass                24 of 24        24 of 24
BIST runs on the final netlist, own check  all pass                7 of 7          7 of 7
lockstep runs against release 1.1          all pass                13 of 13        13 of 13
scan capture check, final netlist          passes                  fails           passes
cells in the layout                        <= 62,000               54,318          54,318
scan chains                                8, within 1 %           1,237 to 1,238  1,237 to 1,238
mutants caught (all, control)              85 %, 70 %              90 %, 95 %      87 %, 95 %
=========================================  ======================  ==============  ==============

The capture check fails on release 2.0's netlist, because ``test_mode``
opens every gate in capture (record R8, section 5). The mutant figures are
drawn afresh from the patched RTL, so their numbers differ from R7's.

5.5 Open items
--------------

The following items are open at this release, each with its figure and
cause.

- Electrical: the TDO pad's load is 10.25 pF at the slow corner, the 10 pF
  board load plus the pad's own pin, against the 10 pF end of the
  tri-state pad's tables (25 of 37 items). No tri-state or bidirectional
  pad of the kit has tables past 10 pF, so the board must keep the TDO load
  at or below 9.7 pF (integration notes, section 2.5).
- Global-route margin: release 2.0's placement and global routes are kept,
  with their overflow of 3 tracks when 0.05 more is held back on every layer
  (record T4).
- Mutants 5, 9, 21, 26 and 93 survive the sign-off command's mutant check,
  within its bars. Mutants 5 and 9 are proved equivalent (``make formal``),
  mutant 21 is caught by the RTL scan enable check, mutant 26 by the lockstep
  check, and mutant 93 has the argument of record B3 (section 7).
- The release bars: ``signoff run --release`` on R8's build ended SIGNOFF
  FAIL with 31 checks passing, on the electrical check above, which a
  release may not leave open. The record check passed 21 of 21 against R8's
  own recorded figures.

5.6 Tester rules
----------------

The tester rules of release 2.0 (section 6.7) stand, with one change. Scan
enable now opens the clock gates in shift and lets them follow their enables
in capture, so it must meet the tester budget of 1 ns to 10 ns after the
adc_clk edge before both the capture edge and the first unload edge, and the
patterns must take a gated group's hold in capture into account. The test
description (section 4.4) gives the procedure.

6 Release 2.0
=============

6.1 Build
---------

Release 2.0 is commit 482593a. It adds register clock gating to release 1.1's
function (functional specification, section 14.2) and is laid out again on
release 1.1's die, core and pad ring. Its views were built by run R7 from a
clean checkout of that commit with an empty build folder: one ``make signoff``
with ``--record``, then one ``make views``, and the sign-off command's release
bars on the same build, started once the sign-off command of ``make signoff``
had recorded its figures. Later commits add the proof of mutant 10 and change
documents and run records, and no input of the layout. The sign-off command's
verdict in R7 is SIGNOFF OPEN: 28 checks pass and the electrical check is open
on the TDO load alone, so the chip is not signed off. The release bars ended
SIGNOFF FAIL on the TDO load alone (section 6.5).

6.2 Changes
-----------

Release 1.1's RTL and bench patches are folded into ``rtl/`` and ``tb/``, and
``eco/`` holds no patch. The following table lists the changes of release
2.0.

==========================  =====================================================
part                        change
==========================  =====================================================
RTL                         89 register clock gates in ten groups, each enable
                            its group's load condition, apart from the CFD
                            fraction operands and divider stages, which load with
                            a hit alone; ``test_mode`` on every unit that holds a
                            gate; each SRAM scan shift hold one NOR2B gate
layout                      west band 150 um (190 before), histogram dispatcher in
                            a box in the middle of the hub, synthesis buffers
                            taken out before global placement, status registers on
                            an early clock tap, SRAM clock taps from above any gate
checks                      lockstep of the gated RTL against release 1.1's,
                            register activity and gate duties, power report by unit
                            and class, gating slack in the flow, the floorplan check
                            against the released pad list
==========================  =====================================================

The die, the core, the pad ring and the pad list are those of release 1.1.
The floorplan check of run R7 compared every pad of the placed design with
``doc/pads.csv`` in instance, cell, centre and order, and found 88 of 88
equal.

6.3 Views
---------

``make views`` wrote the following files into ``build/flow/views`` from the
final routed database of run R7. The integration notes (section 8) give what
each view contains, which tool wrote it and what of it no run has checked.

The following table lists the views with their sizes in run R7.

==============================  ===========  ========================================
file                            bytes        content
==============================  ===========  ========================================
``aberdovey.gds``               130,702,976  layout with pad ring, seal ring and fill
``aberdovey.lef``               5,430,107    abstract: outline, pins and obstructions
``aberdovey.v``                 8,757,641    logic netlist, without fill or supplies
``aberdovey_physical.v``        18,563,958   every instance, with supply pins
``aberdovey_slow.lib``          200,751      timing model, slow_1p08V_125C
``aberdovey_typ.lib``           198,627      timing model, typ_1p20V_25C
``aberdovey_fast.lib``          198,963      timing model, fast_1p32V_m40C
``aberdovey_slow.spef``         80,403,380   parasitics, maximum RC
``aberdovey_typ.spef``          80,403,377   parasitics, nominal RC
``aberdovey_fast.spef``         80,403,380   parasitics, minimum RC
``aberdovey_func.sdc``          7,078        constraints of the func mode
``aberdovey_mbist.sdc``         7,256        constraints of the mbist mode
``aberdovey_scan_shift.sdc``    5,303        constraints of the scan_shift mode
``aberdovey_scan_capture.sdc``  5,442        constraints of the scan_capture mode
==============================  ===========  ========================================

6.4 Figures
-----------

The following table gives the main figures of run R7 beside those of run R6
(release 1.1).

=========================================  ======================  ==============  ==============
figure                                     limit                   run R6 (1.1)    run R7 (2.0)
=========================================  ======================  ==============  ==============
func and mbist setup, slow corner          slack >= 0              +0.097 ns       +0.611 ns
func and mbist hold, fast corner           slack >= 0              +0.116 ns       +0.109 ns
scan modes, setup, slow corner             slack >= 0              +1.787 ns       +1.595 ns
scan modes, hold, fast corner              slack >= 0              +0.116 ns       +0.109 ns
sign-off slack items                       all pass                84 of 84        84 of 84
power, saturated workload, typical corner  <= 76.0 mW (2.0)        94.99 mW        64.54 mW
static IR drop, VDD and VSS                <= 1.6 %                0.94 / 1.05 %   0.53 / 0.64 %
DRC, with density and extra rules          no marker               3 of 3 items    3 of 3 items
LVS                                        pass                    24 of 24        24 of 24
equivalence, final netlist to RTL          pass                    6 of 6          6 of 6
gate-level runs                            all pass                24 of 24        24 of 24
BIST runs on the final netlist, own check  all pass                7 of 7          7 of 7
lockstep runs against release 1.1          all pass                -               13 of 13
clock gates                                reported                5               94
cells in the layout                        <= 62,000               53,971          54,318
utilization, placed and routed             52 % within 3 points    52.6 / 54.0 %   52.5 / 54.7 %
die and core side                          2,993.76 / 2,207.52 um  met             met
pads against release 1.1                   equal                   -               88 of 88
scan chains                                8, within 1 %           1,236 to 1,237  1,237 to 1,238
scan stitch wire, routed                   < 10 % of signal wire   4.53 %          4.74 %
mutants caught (all, control)              85 %, 70 %              93 %, 95 %      90 %, 95 %
global-route overflow, +0.05 reserve       none                    2 tracks        3 tracks
=========================================  ======================  ==============  ==============

The power goal belongs to release 2.0's locked limits; release 1.1 was
signed off without it. Its 94.99 mW is given for comparison (record W2).

The synthesized netlist of R7 has the sha256 ``52a125089d37c70fee6c669a4f6852f6da54b1838559a5956f0ec74a51d188d8`` and its final DEF
``e1dae5fdcca8ec04717b72c7436387840a50056ff4da71f8c896575130d92ce4``, so that a later patch can show its base rebuilt byte for byte.
The development build of the same commit gave the same checksums.

6.5 Open items
--------------

The following items are open at this release, each with its figure and
cause.

- Electrical: the TDO pad's load is 10.25 pF at the slow corner, the 10 pF
  board load plus the pad's own pin, against the 10 pF end of the
  tri-state pad's tables (25 of 37 items). No tri-state or bidirectional
  pad of the kit has tables past 10 pF, so the board must keep the TDO load
  at or below 9.7 pF (integration notes, section 2.5).
- Global-route margin: with 0.05 more held back on every layer than the
  flow uses, global routing overflows by 3 tracks, two in the ring tile's
  channel and one beside tile 2 (record T4). The flow's own global route has
  no overflow.
- Scan capture does not exercise the clock gates' enables (design review
  DR-22).
- Mutants 6, 10, 26 and 93 survive the sign-off command's mutant check,
  within its bars. Mutants 6 and 10 are proved equivalent (``make formal``),
  mutant 26 is caught by the lockstep check, and mutant 93 has the argument
  of record B3 (section 7).
- The release bars: ``signoff run --release`` on R7's build ended SIGNOFF
  FAIL with 29 checks passing, on the electrical check above, which a
  release may not leave open. The record check passed 21 of 21 against R7's
  own recorded figures.

6.6 Rebuilding release 1.1
--------------------------

Release 1.1 is rebuilt from commit 050b43b by that commit's
own ``make signoff``, which rebuilds release 1.0 and applies the patches of
its ``eco/``. Its figures are those of section 7. Against today's locked
limits the rebuild would not meet the power goal (94.99 mW against at most
76.0 mW over the saturated window), and the lock check would fail too,
because that commit's limits file lacks the goal and its ``tb/`` holds
release 1.0's bench, which its build patches in a copy.

6.7 Tester rules
----------------

Release 2.0 adds no pin, register or TAP instruction, and the tester rules
of release 1.1 (section 7.6) stand. Test mode opens every clock gate.

7 Release 1.1
=============

7.1 Build
---------

Release 1.1 is commit 050b43b. It is release 1.0's routed layout with one
functional patch: the register that drives the SRAMs' BIST port select
(``A_BIST_EN``) has no asynchronous reset, so that ``rst_n`` stopping a BIST
no longer changes the port select next to a memory access (functional
specification, section 8.4). Its views were built by run R6 from a clean
checkout of that commit with an empty build folder: one ``make signoff``
with ``--record``, one ``make views`` and, beside them, the sign-off
command's release bars. Later commits change only documents and run records.
The sign-off command's verdict in R6 is SIGNOFF OPEN: 29 checks pass and
the electrical check is open on the TDO load alone, so the chip is not
signed off. The release bars ended SIGNOFF FAIL (section 7.5).

7.2 Patch
---------

Release 1.0's RTL, testbench, constraints and flow stay frozen, and make
still rebuilds release 1.0's final database from them. The changes of
release 1.1 are patches in ``eco/``, which make applies to copies in the
build folder. The following table lists them.

==================  ==========================================================
file                change
==================  ==========================================================
``rtl.patch``       the BIST controller's port select register loses its
                    asynchronous reset and falls at the first clk edge of a
                    reset
``tb.patch``        the SRAM model fails a run on an access beside a change of
                    ``A_BIST_EN``, and the bench gains the runs
                    mbist_tap_reset, mbist_power_up and mbist_scan_mode
``design.json``     the patched build's sources and bench runs
==================  ==========================================================

The patched RTL is synthesized on its own, and its register cones are
compared with those of release 1.0's netlist on random words. Only the reset
pin of the port select register differs. The patch stage ties that pin to a
new tie-high cell, placed on a fill cell of its width near the register, and
routes the two nets whose pins changed while every other wire is held. The
following lines are from run R6::

   ECO-CONES: 32789 points compared on 512 random words, 1 changed, 1 cells to add
   PATCH: eco_u_mbist_bist_en_RESET_B_g0 (sg13g2_tiehi) placed at 1774.08 1867.32 R0
   PATCH: worst setup 0.115 ns, worst hold 0.113 ns over all scenes
   PATCH: 0 router violations, 0 antenna violations
   DEF-CHANGES: 1 cells added, 1 removed, 0 resized, 0 moved, 2 nets rerouted, 0 special nets changed

The removed cell is the fill cell under the tie cell. The router found the
tie cell's pin shut in by the held wires at the three nearest fill places,
and routed it at the fourth (Run F1: functional patch stage on release 1.0).

The sign-off command's frozen check compared the patched layout with
release 1.0's final DEF and found no change in ports, pins, pin order,
outline, placement or clock tree.

7.3 Views
---------

``make views`` wrote the following files into ``build/eco/flow/views`` from
the patched database of run R6. The integration notes (section 8) give what
each view contains, which tool wrote it and what of it no run has checked.

The following table lists the views with their sizes in run R6.

==============================  ==============  ==========================================
file                            bytes           content
==============================  ==============  ==========================================
``aberdovey.gds``               131,181,772     layout with pad ring, seal ring and fill
``aberdovey.lef``               5,459,459       abstract: outline, pins and obstructions
``aberdovey.v``                 8,709,921       logic netlist, without fill or supplies
``aberdovey_physical.v``        18,779,843      every instance, with supply pins
``aberdovey_slow.lib``          196,228         timing model, slow_1p08V_125C
``aberdovey_typ.lib``           195,928         timing model, typ_1p20V_25C
``aberdovey_fast.lib``          196,275         timing model, fast_1p32V_m40C
``aberdovey_slow.spef``         81,484,153      parasitics, maximum RC
``aberdovey_typ.spef``          81,484,150      parasitics, nominal RC
``aberdovey_fast.spef``         81,484,153      parasitics, minimum RC
``aberdovey_func.sdc``          7,078           constraints of the func mode
``aberdovey_mbist.sdc``         7,256           constraints of the mbist mode
``aberdovey_scan_shift.sdc``    5,303           constraints of the scan_shift mode
``aberdovey_scan_capture.sdc``  5,442           constraints of the scan_capture mode
==============================  ==============  ==========================================

The GDS holds the pad ring, the seal ring and every fill layer, the metal
fill as arrays of fill cells. The pad list ``doc/pads.csv`` is unchanged
from release 1.0, because the patch moves no pad.

7.4 Figures
-----------

The following table gives the main figures of run R6 beside those of run R4
(release 1.0).

==============================================  ======================  ==============  ==============
figure                                          limit                   run R4 (1.0)    run R6 (1.1)
==============================================  ======================  ==============  ==============
func and mbist setup, slow corner               slack >= 0              +0.097 ns       +0.097 ns
func and mbist hold, fast corner                slack >= 0              +0.116 ns       +0.116 ns
scan modes, setup, slow corner                  slack >= 0              +1.787 ns       +1.787 ns
scan modes, hold, fast corner                   slack >= 0              +0.116 ns       +0.116 ns
sign-off slack items                            all pass                84 of 84        84 of 84
power, saturated workload, typical corner       reported                95.0 mW         95.0 mW
static IR drop, VDD and VSS                     <= 1.6 %                0.94 / 1.05 %   0.94 / 1.05 %
DRC, with density and extra rules               no marker               3 of 3 items    3 of 3 items
LVS                                             pass                    24 of 24        24 of 24
equivalence, final netlist to RTL               pass                    6 of 6          6 of 6
gate-level runs                                 all pass                24 of 24        24 of 24
BIST runs on the final netlist, own check       all pass                3 of 3          7 of 7        
memory BIST through the TAP, final netlist      < 50,000 cycles         10,596          10,596
cells in the layout                             <= 62,000               53,970          53,971
cells added, nets rerouted by the patch         at most 1 and 2         -               1 and 2
frozen layout items                             unchanged               -               6 of 6
excepted timing endpoints                       reported                12,882          12,878
die and core side                               2,993.76 / 2,207.52 um  met             met
scan chains                                     8, within 1 %           1,236 to 1,237  1,236 to 1,237
==============================================  ======================  ==============  ==============

The setup and hold slacks of every mode and corner are those of release
1.0's build, timed by the sign-off command on run F1's identical rebuild, to
the last picosecond. The patched register lost its reset pin, which was one
of the endpoints under the asynchronous-input exceptions, so 4 fewer
endpoints are excepted. R4's gate-level runs are those of release 1.0's
bench list, R6's those of the patched list.

7.5 Open items
--------------

The following items are open at this release, each with its figure and
cause.

- Electrical: the TDO pad's load is 10.25 pF at the slow corner, the 10 pF
  board load plus the pad's own pin, against the 10 pF end of the
  tri-state pad's tables (25 of 37 items). No tri-state or bidirectional
  pad of the kit has tables past 10 pF, so the board must keep the TDO load
  at or below 9.7 pF (integration notes, section 2.5).
- Global-route margin: with 0.05 more held back on every layer than the
  flow uses, release 1.0's global routing overflows by 2 tracks below the
  control block's south-west corner (record T3). The patch routed two nets
  and left the rest as it was.
- Mutant 92 survives (record B3, section 7), within the mutant bars.
- The release bars: ``signoff run --release`` on R6's build ended SIGNOFF
  FAIL with 29 checks passing, on the electrical check above, which a
  release may not leave open, and on the record check, whose only miss is
  the excepted endpoint count (12,878 against R4's 12,882, which must match
  exactly), changed by the patch itself. R6's own ``--record`` has since
  renewed ``runs/signoff.csv``.

7.6 Tester rules
----------------

Release 1.1 adds no pin, register or TAP instruction. A tester must not load
``SCAN_MODE`` while a BIST runs, and must leave ``SCAN_MODE`` with ``rst_n``
low across at least one clk edge (functional specification, section 8.4).
The test description (section 4.4) gives the procedure.

8 Release 1.0
=============

8.1 Build
---------

Release 1.0 is commit f4defce. Its views were built by run
R4 from a clean checkout of that commit with an empty build folder: one
``make signoff`` and one ``make views``, and beside them the sign-off
command's release bars (``signoff run signoff/aberdovey.toml --release``).
Later commits change only documents, run records and the wording of the
open-item list. The sign-off command's verdict in R4 is SIGNOFF OPEN: 28
checks pass and the electrical check is open on the TDO load alone, so the
chip is not signed off. The release bars ended SIGNOFF FAIL (section 8.4).

8.2 Views
---------

``make views`` wrote the following files into ``build/flow/views`` from the
final routed database of run R4. The integration notes (section 8) give
what each view contains, which tool wrote it and what of it no run has
checked.

The following table lists the views with their sizes in run R4.

==============================  ==============  ==========================================
file                            bytes           content
==============================  ==============  ==========================================
``aberdovey.gds``               131,179,306     layout with pad ring, seal ring and fill
``aberdovey.lef``               5,459,459       abstract: outline, pins and obstructions
``aberdovey.v``                 8,709,775       logic netlist, without fill or supplies
``aberdovey_physical.v``        18,779,726      every instance, with supply pins
``aberdovey_slow.lib``          196,234         timing model, slow_1p08V_125C
``aberdovey_typ.lib``           195,922         timing model, typ_1p20V_25C
``aberdovey_fast.lib``          196,281         timing model, fast_1p32V_m40C
``aberdovey_slow.spef``         81,481,116      parasitics, maximum RC
``aberdovey_typ.spef``          81,481,113      parasitics, nominal RC
``aberdovey_fast.spef``         81,481,116      parasitics, minimum RC
``aberdovey_func.sdc``          7,078           constraints of the func mode
``aberdovey_mbist.sdc``         7,256           constraints of the mbist mode
``aberdovey_scan_shift.sdc``    5,303           constraints of the scan_shift mode
``aberdovey_scan_capture.sdc``  5,442           constraints of the scan_capture mode
==============================  ==============  ==========================================

The GDS holds the pad ring, the seal ring and every fill layer, the metal
fill as arrays of fill cells. The pad list is ``doc/pads.csv``, written by
``make pads`` from the final DEF of run R4.

8.3 Figures
-----------

The following table gives the main figures of run R4.

==============================================  ======================  =========================
figure                                          limit                   run R4
==============================================  ======================  =========================
func setup, slow corner (sign-off)              slack >= 0              +0.097 ns
func hold, fast corner (sign-off)               slack >= 0              +0.116 ns
scan modes, setup and hold (sign-off)           slack >= 0              +1.787 / +0.116 ns
sign-off slack items                            all pass                84 of 84
power, saturated workload, typical corner       reported                95.0 mW
static IR drop, VDD and VSS                     <= 1.6 %                0.94 % and 1.05 %
DRC, with density and extra rules               no marker               3 of 3 items
LVS                                             pass                    24 of 24 items
equivalence, final netlist to RTL               pass                    6 of 6 items
gate-level runs                                 all pass                24 of 24 items
memory BIST through the TAP, final netlist      < 50,000 cycles         10,596
cells in the layout                             <= 62,000               53,970
die and core side                               2,993.76 / 2,207.52 um  2,993.76 / 2,207.52 um
global-route overflow, router violations        none                    0 and 0
scan chains                                     8, within 1 %           1,236 to 1,237
scan stitch wire, routed                        < 10 % of signal wire   4.53 %
==============================================  ======================  =========================

8.4 Open items
--------------

The following items are open at this release, each with its figure and
cause.

- Electrical: the TDO pad's load is 10.25 pF at the slow corner, the 10 pF
  board load plus the pad's own pin, against the 10 pF end of the
  tri-state pad's tables (25 of 37 items). No tri-state or bidirectional
  pad of the kit has tables past 10 pF, so the board must keep the TDO load
  at or below 9.7 pF (integration notes, section 2.5).
- Global-route margin: with 0.05 more held back on every layer than the
  flow uses, global routing overflows by 2 tracks below the control block's
  south-west corner, where the hub narrows between the ring and tile 2
  (record T3). The flow's own global route has no overflow.
- Mutant 92 survives (record B3, section 7), within the mutant bars.
- The release bars: ``signoff run --release`` on R4's build ended SIGNOFF
  FAIL, on the electrical check above, which a release may not leave open,
  and on the record check, because R4's power (95.0 mW over the saturated
  window, against 58.4 mW averaged over the whole run), its exception count
  (19 against 20) and its timed endpoints (108,400 against 98,504) moved
  from the figures of run R2 that ``runs/signoff.csv`` held when it started.
  R4's own ``--record`` has since renewed that file. The release bars leave
  out the kit's extra DRC rules at this size; the other 28 checks passed.
