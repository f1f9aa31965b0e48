.. ===========================================================================
.. f3_drop_mark.rst
.. Record of the development of release 3.1's spare cell patch
.. ===========================================================================

========================================
Run F3: the dropped-muon patch in spares
========================================

Run F3 developed release 3.1's metal-only patch on the development build of
release 3.0, whose synthesized netlist (7360db83...) and final DEF
(d68bb4e7...) equal run R12's. Each plan in ``eco/drop_mark.tcl`` went
through the patch stage (``make eco-layout``, about three minutes) and the
sign-off command's structure, frozen, equivalence and RTL checks with
``--only`` (about six minutes). The plan that was kept is commit a747067.

1 Function
==========

The RTL patch (functional specification, section 7.5) adds ``drop_armed``
and ``drop_flag`` to the gate unit and changes the pile-up flag that a push
gives the pending-event queue and ``latest_vetoed``. Release 3.0's netlist
keeps ``stage3_flag`` on buffers that also feed the write pointer's rewind
and the start of a pushed event, which must not see a drop mark, so the
plan moves single pins: the five queue slots that take the flag, the three
that take its inverse, and ``latest_vetoed``'s D input.

The sign-off checks found two faults in early plans, which the kept plan
mends:

=============================  ==============================================  ======================================
plan                           sign-off finding                                mend
=============================  ==============================================  ======================================
outputs named ``eco_drop_*``   equiv: drop_flag has no partner, so the nine    the flip-flops' output nets take the
                               registers that it feeds differ                  RTL's register names
merge_side from net49000       equiv and rtl: drop_flag and latest_vetoed      merge_side inverted from ``_014930_``
                               differ; net49000 is merge_side itself (two      (three inverters); latest_vetoed's D
                               inverters), and ``stage3_flag`` also reaches    input takes a spare multiplexer
                               ``latest_vetoed`` through the ring write logic
ties left without a net        goals: 35 cells removed, since a tie with no    each used tie keeps its net, with no
                               net drops out of the netlist                    load
=============================  ==============================================  ======================================

With the kept plan the checks read::

   PASS  structure    7 of 7 items passed, 23 s
   PASS  equiv        6 of 6 items passed, 63 s
   PASS  rtl          6 of 6 items passed, 94 s
   PASS  frozen       7 of 7 items passed, 102 s

and the goals cells_added, cells_removed, cells_moved and cells_resized read
0, with 109 nets rerouted.

2 Timing
========

The patch stage times the patched database in every scene with the flow's
own extraction. The following table gives the plans that decided something.

====================================  =============  ================  ====================================
plan                                  flow setup     new paths, setup  outcome
                                      WNS, func      and hold
                                      slow
====================================  =============  ================  ====================================
release 3.0's layout                  +0.161 ns      none              start
merge_side, register and inverter     +0.079 ns      +0.530 / +0.172   the register's own net feeds the
                                                                       adders to stage2_flag
flag into ring write ``_036765_``     -0.216 ns      -0.216 / +0.312   a false path from drop_flag through
                                                                       the positron write to
                                                                       fetch_pointer; dropped
kept plan (commit a747067)            +0.171 ns      +0.859 / +0.309   kept
====================================  =============  ================  ====================================

On the kept plan the sign-off command's timing checks gave slack 84 of 84,
func setup +0.406 ns at the slow corner (release 3.0: +0.462 ns) and hold
+0.110 ns at the fast corner, scan +4.828 ns, clocks 44 of 44, routing 6 of
6, crossings 15 of 15, antenna 1 of 1, and electrical 25 of 37, open on the
TDO load alone. The worst setup path runs from ``u_gate.u_merge.out_side``
to ``u_gate.u_events.stage2_flag``, through the inverter branch that the
plan taps for merge_side.

A review of the plan found the drop's own ``nor3_1`` driving both flags'
logic at a 2.26 ns slew against the 2.507 ns limit, and a plan that added a
load to a 1 mm copy of run_start across the ring channel. A spare buffer
now drives the drop's new loads, and the multiplexer takes ``net54405``, a
short copy.

3 Routing
=========

The detailed router stopped at first with no access point on five spare
outputs, which had been open when release 3.0 was routed and which other
nets' wires then covered. The patch stage now routes again each net whose
wires on Metal1, Via1 or Metal2 come within 0.3 um of an opened spare
output pin, and stops on a clock net there; none was found. In the kept
plan that is 28 nets besides the plan's 40 and the 41 tie nets that lose
their load. The router reported 0 violations and 0 antenna faults.

4 Other checks
==============

On the development build: the lockstep check of the patched RTL against
release 3.0's RTL passed 13 of 13 runs at 8.333 ns with no mismatch; the
dropped-muon bench passed on the patched RTL and final netlist and failed
on release 3.0's RTL (Aberdovey-TDC test description, section 9); the spare
check with the plan passed, and failed on a spare used off the plan; the
mask comparison of an earlier plan's GDS listed Metal2, Via1, Via2, Metal3,
Via3, Metal4, Via4 and Metal5 as changed and passed. Run R13 repeats every
one of them on the kept plan from a clean clone.

Global routing of the routed databases with 0.05 more reserve on every
layer (``flow/congestion.tcl`` with CONGESTION_STAGE=final on copies of the
final databases) overflowed nowhere on either: release 3.0's had 778 gcells
at 90 % use or more and the patched one 800. The clock-tree database of
release 3.0, on which the same reserve overflows by 10 tracks (Runs T7 to
T10: spare cluster coverage after legalization), is not routed again by the
patch. ``make drop-mutants`` (commit fa9ddd4) ran twelve mutants of the
dropped-muon logic on the patched RTL, and the bench caught each.
