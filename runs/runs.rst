.. ===========================================================================
.. runs.rst
.. Table of implementation runs
.. ===========================================================================

===========================
Aberdovey-TDC run table
===========================

Every run that decided something is listed below, failed ones too. Slacks are
at the slow corner (setup) and the fast corner (hold) with the constraints of
the func mode, 5% derates and the required uncertainty. A dash means that the
stage did not produce the figure. Each run with a record has its own file in
this folder.

=====  =====================  ==========  ========  =========  ========  ========  =====  ==============  ==============================
run    stage reached          WNS (ns)    TNS (ns)  hold (ns)  overflow  DRC       depth  cells           record
=====  =====================  ==========  ========  =========  ========  ========  =====  ==============  ==============================
S1     synthesis              +0.11 est.  -         -          -         -         4      44,949          ``s1_first_synthesis.rst``
S2     synthesis              +0.24 est.  -         -          -         -         8      47,947          ``s1_first_synthesis.rst``
S3     synthesis              +0.31 est.  -         -          -         -         16     54,400          ``s1_first_synthesis.rst``
P1     global route           +0.172      0.000     -          4         -         8      52,608          ``p1_first_placement.rst``
R1     GDS, sign-off          +0.121      0.000     +0.101     122       38        4      53,780          ``r1_first_full_pass.rst``
B2     bench, gate level      -           -         -          -         -         4      -               ``b2_bench.rst``
T2     GDS, partial sign-off  +0.329      0.000     +0.108     0         0         4      54,714          ``t2_overflow.rst``
R2     GDS, sign-off          +0.329      0.000     +0.108     0         0         4      54,714          ``r2_frozen_rtl.rst``
W1     power and IR on R2     -           -         -          -         -         4      54,714          ``w1_power_window.rst``
B3     bench, RTL and final   -           -         -          -         -         4      -               ``b3_bench.rst``
T3     global route, trials   -           -         -          3 (+.05)  -         4      54,714          ``t3_route_margin.rst``
E1     routed, timing         +0.115      0.000     +0.113     0         0         4      53,970          ``e1_scan_enable.rst``
G1     GDS, DRC and LVS       +0.329      0.000     +0.108     0         0         4      54,714          ``g1_fill_references.rst``
R3     GDS, sign-off (fail)   +0.097      0.000     +0.116     0         -         4      53,970          ``r4_release.rst``
R4     GDS, sign-off, views   +0.097      0.000     +0.116     0         0         4      53,970          ``r4_release.rst``
F1     patch stage            +0.115      0.000     +0.113     -         0         4      53,971          ``f1_functional_patch.rst``
R5     patch, sign-off fail   +0.097      0.000     +0.116     -         0         4      53,971          ``r6_release.rst``
R6     patch, sign-off        +0.097      0.000     +0.116     -         0         4      53,971          ``r6_release.rst``
T4     global route, trials   -0.406 ct.  -         -          0 (+.05)  -         4      -               ``t4_route_margin.rst``
C1     RTL, lockstep          -           -         -          -         -         4      -               ``w2_clock_gating.rst``
R7     GDS, sign-off, views   +0.611      0.000     +0.109     0         0         4      54,318          ``r7_release.rst``
W2     power on R7            -           -         -          -         -         4      54,318          ``w2_clock_gating.rst``
F2     metal-only patch       +0.591      0.000     +0.109     -         0         4      54,318          ``r8_release.rst``
R8     patch, sign-off        +0.591      0.000     +0.109     -         0         4      54,318          ``r8_release.rst``
R9     repeat of R8           +0.591      0.000     +0.109     -         0         4      54,318          ``r8_release.rst``
T5     GDS, partial sign-off  +0.243 fl.  0.000     +0.115     0         0         4      54,700          ``r10_speed_grade.rst``
T6     global route, trial    -           -         -          1         -         4      -               ``r10_speed_grade.rst``
R10    GDS, sign-off          +0.247      0.000     +0.110     0         0         4      56,380          ``r10_speed_grade.rst``
R11    GDS, sign-off, views   +0.247      0.000     +0.110     0         0         4      56,380          ``r11_release.rst``
T7     global route, trial    -           -         -          2         -         4      -               ``t7_spare_coverage.rst``
T8     GDS, trial             +0.231 fl.  0.000     +0.110     0         -         4      -               ``t7_spare_coverage.rst``
T9     GDS, trial             +0.161 fl.  0.000     +0.109     0         -         4      -               ``t7_spare_coverage.rst``
T10    GDS, trial             +0.182 fl.  0.000     +0.109     0         -         4      -               ``t7_spare_coverage.rst``
R12    GDS, sign-off, views   +0.462      0.000     +0.110     0         0         4      56,717          ``r12_release.rst``
F3     metal-only patch       +0.406      0.000     +0.110     -         0         4      56,717          ``f3_drop_mark.rst``
R13    patch, sign-off        +0.406      0.000     +0.110     -         0         4      56,717          ``r13_release.rst``
N1     GDS, partial sign-off  +0.425      0.000     +0.109     0         0         4      56,227          ``n1_new_layout.rst``
R14    GDS, sign-off, views   +0.425      0.000     +0.109     0         0         4      56,227          ``r14_release.rst``
G2     GDS, edge DRC          -           -         -          -         0         4      56,227          ``g2_fill_keep_out.rst``
R15    GDS, sign-off, views   +0.425      0.000     +0.109     0         0         4      56,227          ``r15_release.rst``
=====  =====================  ==========  ========  =========  ========  ========  =====  ==============  ==============================

The synthesis slacks are the synthesis tool's layout estimate (est.). The WNS
of P1 is after detailed placement; global route read +0.707 ns. Cells count
every instance but fill and taps, pads and macros included. The DRC column
of R1 and T2 gives the router's own markers; the deck's count is in the
record. R2 rebuilt T2's layout from a clean checkout, and its synthesized
netlist and final DEF are byte-identical to T2's. W1, T3 and G1 ran on R2's
routed or clock-tree database, and the overflow of T3 is the global route
with 0.05 more held back on every layer than the flow uses (0 at the flow's
own reserves). ``tdo_pad_load.rst`` compares the TDO pad's load with every
tri-state and bidirectional pad of the kit.

R3 and R4 give the sign-off command's slacks, and R4 is release 1.0. F1
gives the patch stage's own report after extraction, and R5 and R6 the
sign-off command's slacks on the patched layout, which routes only the two
nets of the patch (no global route of its own, hence no overflow figure).
R6 is release 1.1. T4 gives the overflow of its kept flow at +0.05 on the
first placement seed and the tree's setup WNS (ct.); the second seed gave 1
track, and the release netlist 3 (record T4). C1 is the RTL runs of the
clock gating change: the bench, the lockstep check, the reset check and the
proofs. R7 gives the sign-off command's slacks and is release 2.0, and W2
compares its power with R6's. F2 is the development of release 2.1's
metal-only patch on R7's layout, with the sign-off command's slacks on the
development build, and R8 gives the sign-off command's slacks on the patched
layout and is release 2.1. R9 repeated R8's ``make signoff`` at a later
commit on a replaced machine, with the same checksums and figures (record
R8, section 9). T5, T6 and R10 developed release 3.0, the 150 MHz grade,
whose slacks are at the slow corner with the 6.666 ns core period: T5's
setup is the flow's own (fl.) after the ECO stage, since its sign-off run
timed only the slack and its neighbours, T6 reached global routing only, and
R10's sign-off slacks come from the timing checks on its layout with the
constraints of commit 0cb4643 (record R10). R11 was the first release run
of 3.0, whose synthesized netlist and final DEF equal R10's byte for byte.
T7 to T10 tried ways to keep the spare clusters within one pitch after
legalization, with the flow's own slacks after the ECO stage (fl.); T9's
flow was kept. R12 is release 3.0, whose final DEF equals T9's byte for
byte. F3 developed release 3.1's metal-only patch through spare cells on
R12's layout, with the sign-off command's slacks on the development build
of the kept plan, and R13 is release 3.1, whose base layout equals R12's
and whose patched DEF equals F3's byte for byte; the patch stage routes
only its own nets (no global route of its own, hence no overflow figure).
N1 is the development build of release 3.2, a new layout from the RTL. Its
sign-off run was stopped after the slack check, and its layout equals
R14's byte for byte, so the table gives the same slacks for both. Its route
margin trial (record N1) overflowed nowhere with 0.05 more reserve. R14 is
release 3.2. G2 drew the fill of R14's layout again with a keep-out around
the kit's SRAMs and pads and ran the edge DRC on both GDS files (its DRC
column is the edge DRC's count). R15 is release 3.3, R14's layout with that
fill, whose synthesized netlist, final DEF and final netlist equal R14's
byte for byte.
``signoff.csv`` holds the sign-off figures of run R8 under ``aberdovey``
and those of run R15 under ``aberdovey_150``. It is written by the sign-off command's ``--record`` option and is
not edited by hand.