.. ===========================================================================
.. design_review.rst
.. Findings of the plan reviews and their coverage
.. ===========================================================================

===========================
Aberdovey-TDC design review
===========================

1 Scope
=======

The implementation plan was reviewed against the requirements before design
work, by reviewers who had no part in it and worked concrete cases through it.
A second reading of the plan added four cases on the gate unit, the drain and
the clear. The clock gating change, release 2.1, the 150 MHz grade and
release 3.1's patch were each reviewed in the same way. Every finding below changed the specification, and each is covered by
a testbench run (named by its ``+test`` plusarg), a timing check or a layout
run. The status column says whether that coverage has been run on the current
design and passed.

2 Findings
==========

The following table lists the findings of the first review.

=====  ========  ====================================================  ========================================================  =====================================  ===========
id     severity  failing case                                          fix                                                       covered by                             status
=====  ========  ====================================================  ========================================================  =====================================  ===========
DR-1   high      a run stopped with a gate open leaves its event       the stop is a drain with an end-of-run flag, open events  bench ``drain``                        passes, B1
                 undecided and the next run bins against the old muon  are vetoed and counted, run_busy holds until every stage
                                                                       is empty, requests are refused meanwhile
DR-2   high      a negative gate_start drops every hit before its      muons are merged at tm + gs, and two gates that overlap   bench ``gates``                        passes, B1
                 muon, and a positive one lets one hit belong to two   veto both events
                 events
DR-3   high      the SRAM tiles did not fit their slots and faced the  floorplan redrawn from the LEF size with 40 um halos,     floorplan check script, global route   passes, R2
                 hub with pinless edges                                two columns either side of a hub
DR-4   medium    five run-enable synchronizers start channels on       one adc_clk run-enable register drives all five FIFO      bench ``basic``, crossings list        passes, B1
                 different edges                                       write enables
DR-5   medium    watermarks overtake hits still in the sorter FIFOs    each stage passes the lesser of its oldest hit and its    bench ``drain``, RTL assertion in the  passes, B1
                                                                       delayed incoming watermark                                gate unit
DR-6   medium    bins of 2,048 and above wrap into low bins            such hits are dropped and counted                         bench ``basic``                        passes, B1
DR-7   medium    the TAP can power up in SCAN_MODE                     the board holds jtag_trst_n low with rst_n                bench ``reset_core``, four-state       passes, R1
                                                                                                                                 reset simulation
DR-8   medium    a BIST during a run corrupts the histogram and the    BIST only while idle, runs and clears refused during      bench ``mbist`` and the BIST stop      passes, B1;
                 macro idle rule                                       BIST, A_BIST_EN sequenced and bounded, clear required     runs, with the macro model's error     stop runs R6
                                                                       after BIST; from release 1.1 the port select falls one
                                                                       clk edge into a reset
DR-9   medium    the hub overfills at larger FIFO depths               sorter input FIFOs sit in the bands with their CFD        placement run, hub density from the    passes, R1
                                                                       channels                                                  floorplan check script
DR-10  medium    MISO and TDO miss their budgets with 4 mA pads        16 mA output pads on spi_miso and jtag_tdo                sign-off timing at the slow corner     passes, R1
=====  ========  ====================================================  ========================================================  =====================================  ===========

The following table lists the cases of the second reading. Each held for the
plan as it stood.

=====  ========  ====================================================  ========================================================  =====================================  ===========
id     severity  failing case                                          fix                                                       covered by                             status
=====  ========  ====================================================  ========================================================  =====================================  ===========
DR-11  high      gs = +2 us, ge = +10 us, muons at 0 and 9 us: the     pile-up on raw muon times with the window W = max(ge, ge  bench ``gates``                        passes, B1
                 plan's window ge - gs = 8 us accepts both events and  - gs), and an event is decided only once the merged
                 bins the second muon's hits against the first         watermark passes tm + gs + W
DR-12  high      gs = -200 ns at a stop: the muon stream's final       the end of run is a flag that follows the last hit, and   bench ``drain``                        passes, B1
                 watermark counts as 200 ns early, a late positron is  an empty stream with the flag counts as later than any
                 never emitted and the drain hangs                     hit in every merge
DR-13  medium    at a stop a CFD finds its FIFO empty while two or     the write enable is synchronized back, and a channel      bench ``drain``, second run counts     passes, B1
                 three samples are still crossing, and they shift the  ends only after the acknowledge is low and its FIFO is
                 next run by 10 ns each                                empty; run_busy covers every pipeline
DR-14  medium    a run start sent right after a clear arrives while    clear_busy refuses run start, readout, clear and          bench ``clear_busy``                   passes, B1
                 the clear is still writing the banks                  MBIST_RUN
=====  ========  ====================================================  ========================================================  =====================================  ===========

The following table lists the findings of the review of the clock gating
plan (specification, section 14.2), made from the requirements and the
changed specification alone before the RTL changed. The lockstep check runs
the gated RTL beside release 1.1's ungated RTL in every run of the chip bench
and compares, at every clk edge, every register of a gate of the first kind,
the CFD channel outputs and the chip's outputs.

=====  ========  ====================================================  ========================================================  =====================================  ====================
id     severity  failing case                                          fix                                                       covered by                             status
=====  ========  ====================================================  ========================================================  =====================================  ====================
DR-15  high      a clear's first word is written from a stale count    each enable is its registers' own load condition, so the  lockstep in every bench run, bench     passes, C1
                 and address if the gate opens only with the macro     count and address load at the clear write, one edge       ``basic``
                 write                                                 ahead of the macro write
DR-16  high      a run start or clear is lost behind a closed gate     no gated register is cleared by a run start, the counter  lockstep ``drain`` and                 passes, C1
                                                                       enable holds the clear, and the CFD channel gates open    ``clear_busy``, bench ``drain`` (two
                                                                       with the run start                                        runs)
DR-17  medium    queued events are written without a push or pop       the pile-up and overflow flags stay ungated, and only     lockstep ``gates`` and ``workload``    passes, C1
                 (pile-up mark, overflow veto)                         the decision and start times, written by a push or a pop
                                                                       alone, are gated
DR-18  medium    a register cleared on a clk edge in reset gets no     no gated register has a synchronous reset, and            four-state reset check on RTL,         passes, C1, R7
                 edge behind a gate held closed in reset               asynchronous resets act with the gate closed              synthesized and final netlist,
                                                                                                                                 lockstep ``reset_core``
DR-19  medium    a head's enable through the node's one-cycle compare  the enable is the head's valid flag and the input         sign-off gating slack in every mode    passes, R7
                 loses the gate's lead in the tree                     transfer, both registered, and a popped head ignores it   and corner
DR-20  high      the SRAM clock tap, walked up from the output         the tap walk starts again above any gate that it meets,   sign-off slack at the macro pins,      passes, R7
                 registers, could be taken below their gate            so the macro clock comes from the ungated tree            SRAM clock rule of the routed-design
                                                                                                                                 check
DR-21  medium    gated and ungated registers differ in clock arrival   the trees are built through the gates, and every path is  sign-off setup and hold in every mode  passes, R7
                 with no bound, costing hold on shift paths            timed with the built tree                                 at every corner
DR-22  low       scan capture never exercises a gate's enable, since   release 2.1 drives every test enable from scan enable,    capture check on the final netlist     passes, F2, R8
                 test_mode holds every gate open                       so capture clocks a group only with its enable            with its planted fault
DR-23  medium    a gate's latch is unknown at power-up and its clock   test_mode is known with jtag_trst_n low, and every        four-state reset check on RTL,         passes, C1, R7
                 carries X into the counters                           enable comes from reset registers                         synthesized and final netlist
DR-24  high      a BIST read that does not load the output register    the enable comes from the memory enables of both ports    bench ``mbist`` and ``mbist_fault``    passes, C1, R7
                 lets a faulty macro pass on a stale word              of the macro, registered                                  on RTL and final netlist, lockstep
DR-25  low       the CFD data groups change register contents,         the specification names them a second kind, whose         lockstep of the channel outputs,       passes, C1
                 against the rule that a gate changes nothing          outputs alone match an ungated design                     bench ``workload``
DR-26  low       the longer clk tree could move the adc_clk latency    the adc_clk tree stays ungated and is balanced on its     capture band of the routed-design      passes, R7
                 and the ADC capture window                            own                                                       check
=====  ========  ====================================================  ========================================================  =====================================  ====================

The following table lists the findings of the review of release 2.1
(specification, sections 14.2 and 14.3), made from the requirements and the
changed specification and test description alone, before the patch was
written.

=====  ========  ====================================================  ========================================================  =====================================  ====================
id     severity  failing case                                          fix                                                       covered by                             status
=====  ========  ====================================================  ========================================================  =====================================  ====================
DR-27  high      a test enable left on test_mode, stuck at 1 or on a   the capture check compares every gate's clock pulse at    capture check, its planted faults on   passes, F2, R8
                 wrong net passes capture wherever the register keeps  the capture edge with its enable, and the patch stage     the netlist, patch stage trace,
                 its own load condition                                traces every test enable to the scan enable               sign-off equivalence
DR-28  medium    a tapped net of the inverted polarity closes a gate   only nets with no inverter from the scan enable are       patch stage trace, sign-off            passes, F2, R8
                 in shift; no RTL patch to prove against               used, the RTL patch is proved against the final           equivalence and rtl, lockstep on the
                                                                       netlist, and queries name the gate's master and pin       patched RTL
DR-29  medium    a scan enable that reaches a gate before the clk      the specification states the hold side, the tap is        sign-off hold at every test enable in  passes, F2, R8
                 edge closes its latch loses the last shift edge or    behind the flip-flops' buffer tree, and both edges are    scan_capture at the fast corner
                 passes the capture edge                               timed at every corner
DR-30  medium    a reconnection can split the test_mode net, leave a   the stage checks that every other load keeps its source   patch stage checks, sign-off routing,  passes, F2, R8
                 buffer without a load, break antenna rules or         and no net is left without a load or over eight, routes   antenna, electrical, DRC and LVS,
                 overload the scan enable tree                         only the changed nets and fills metal again               frozen base layers, mask comparison
DR-31  low       the CFD stage enables read without the channel        the table names the channel in each CFD enable, and       capture check on the CFD groups        passes, F2, R8
                 enable predict a load where the netlist holds         the channel gates get their own paragraph
DR-32  low       the SRAM output registers take an unknown macro       the capture check compares the group four-state and       capture check                          passes, F2, R8
                 output, so a closed gate cannot be told from a load   names what it can and cannot show there
DR-33  low       a bench that moves scan enable on the clk edge races  the RTL scan enable check moves the pad 5 ns after the    RTL scan enable check, capture check,  passes, F2, R8
                 the transparent latch                                 adc_clk edge, as the tester does, and the capture check   locked bench SCAN_MODE runs, shift
                                                                       at the falling edge, away from both clock edges           check on the final netlist
DR-34  low       the test description quotes release 2.0's run and     the figures come from the release 2.1 run and the         the release record                     done, R8
                 says capture was not simulated                        section on what was not checked is rewritten
=====  ========  ====================================================  ========================================================  =====================================  ====================

The following table lists the findings of the review of the 150 MHz grade,
release 3.0, made from the requirements, the specification, the constraints
and the RTL of the grade, with a synthesis and a bench run at 6.666 ns. The
last two rows are risks of the spare cells that the review named as
conditions, with no layout to show them, and that the design then closed.

=====  ========  ====================================================  ========================================================  =====================================  ============================
id     severity  failing case                                          fix                                                       covered by                             status
=====  ========  ====================================================  ========================================================  =====================================  ============================
DR-35  high      at 6.666 ns the locked bench's workload offers 65.7   the four runs and the drain run, whose backlog is gone    drain bench at 6.666 and 8.333 ns,     listed
                 accepted hits a microsecond, below the 75 that the    before its CLEAR, are listed as misses of the grade with  locked bench with coverage and
                 histogram takes, so four BIST runs read 2,288 cycles  their figures; the rate is measured by a drain bench of   mutants at 8.333 ns
                 for 1,000 hits against the bar of 2,000               the project's own, and coverage and mutants run on the
                                                                       same RTL at 120 MHz
DR-36  high      the grade's rate goal names a drain figure that the   the drain bench prints the figure as a check of its own   drain bench, its planted fault         listed
                 locked bench never prints, so the sign-off command    and must refuse a dispatcher that skips every third
                 has no figure to check                                slot; the goal stays listed, because the command takes
                                                                       figures from the design's own bench alone
DR-37  high      A_DOUT comes 6.42 to 6.59 ns after A_CLK at the slow  each macro is tapped 1.0 ns ahead of its earliest output  sign-off setup at every SRAM output    passes, R10, R11
                 corner, so the read needs the macro clocked nearly    register from the first ungated tree net of that          register, SRAM clock rule of the
                 0.8 ns early, and a tree with run R7's lead of 0.641  register's polarity, and the routed check requires at     routed-design check
                 ns misses by more than 0.1 ns                         least 0.8 ns at the slow corner
DR-38  medium    the scan modes take the 6.666 ns bound on rst_n and   the bounds that follow the core period take the tester's  sign-off setup in scan_shift and       passes, R10, R11
                 the crossings, which cuts scan setup from +1.595 ns   40 ns clk period in scan_shift and scan_capture, so scan  scan_capture at every corner
                 to about -0.07 ns                                     at 25 MHz is timed as before
DR-39  medium    the two-cycle status path rests on each bit holding   the register file holds a bit that has just changed for   RTL assertion in every bench run,      passes, R11
                 for two cycles, but REFUSED changes on two edges in   one more cycle, so REFUSED's second change waits a        sign-off slack at the status pins
                 a row when a write clears it and a refused MBIST_RUN  cycle, and an RTL assertion checks the hold of every bit
                 sets it in the next cycle
DR-40  medium    the gate-level BIST runs, the activity runs behind    the simulator runs take the grade's period from the       gate-level BIST runs, activity and     passes, R11; activity
                 power and the lockstep check still run at 8.333 ns,   design description; the lockstep check runs at 120 MHz    power report, lockstep in every bench  after commit 7d8d4ea
                 so they check and measure the 120 MHz clock ratios    against release 2.1's RTL, where every run of the bench   run
                                                                       passes on both designs
DR-41  medium    the A_BIST_EN bound of half a period counted with     the bound counts from the select register's clock pin,    sign-off setup at A_BIST_EN, bench     passes, T5, R11; no formal
                 the launching clock's latency misses by about 0.2 ns  and its reason gives the controller's two idle edges on   ``mbist`` and the BIST stop runs with  property over the enables
                 at 6.666 ns, and its safety rests on idle edges that  each side of every change, which the bench's macro model  the macro model's error
                 no check proves                                       checks at every change
DR-42  low       the specification, interface and integration notes    the documents give both grades, the budgets at 6.666 ns,  this review's tables, the release      done, R11
                 give only the 120 MHz period, budgets, rates and      the rates at 150 MHz and the BIST cycles at 15 core       record
                 BIST time                                             cycles per tck period
DR-43  medium    spare flip-flops placed before the scan swap would    the clusters are placed after the chains are stitched,    spare check on the final layout, scan  passes, R11
                 be swapped and stitched into the chains, which the    the flip-flop is a plain dfrbpq cell, and the             shift check through every chain
                 specification's rule for every flip-flop would also   specification keeps spares off the chains
                 ask
DR-44  medium    spare flip-flops joined to clk after the tree is      the flip-flop clock pins join clk before the tree is      spare check on the final layout,       passes, R11
                 built hang long unbuffered wires on its root, which   built, so the builder gives them leaves, and the flip-    sign-off clock slew and skew
                 breaks the clock slew bar and the balance of the      flops are not dont_touch, which the builder refuses
                 tree
=====  ========  ====================================================  ========================================================  =====================================  ============================


The following table lists the findings of the review of release 3.1's
patch, made before its layout from the requirements, the specification with
section 7.5, the RTL patch, the plan of spare cells and the patch stage,
with trial patches of release 3.0's routed database and simulations of the
patched RTL. The review found the specification's claim held in every
patched run and release 3.0's RTL failing it in 530 of 810 random runs.

=====  ========  ====================================================  ========================================================  =====================================  ============================
id     severity  failing case                                          fix                                                       covered by                             status
=====  ========  ====================================================  ========================================================  =====================================  ============================
DR-45  high      a plan took merge_side from net49000, which is        merge_side comes inverted from ``_014930_``, three        sign-off equiv and rtl on the patched  passes, F3, R13
                 merge_side itself behind two inverters, so            inverters from the register, and the flip-flop outputs    layout (the faulty plan failed
                 drop_flag fell while a muon waited in the merge's     carry the RTL's register names                            both), dropped-muon bench on the
                 output register and the first muon after a drop                                                                 final netlist
                 was accepted
DR-46  medium    nothing before the sign-off checks ties the plan      the sign-off equivalence and RTL checks run on every      sign-off equiv and rtl in make         passes, R13; listed
                 to the RTL patch: the patch stage checks the          patched layout in ``make signoff``, and CI runs the       signoff
                 plan's form only, and CI does not build the           dropped-muon bench on the patched RTL; the patched
                 patched layout                                        layout itself is outside CI
DR-47  medium    the merge_side tap loads the adder paths to           the tap is a side branch with 0.40 ns of slack in         sign-off setup at the slow corner      passes, F3, R13
                 stage2_flag, which have the least setup slack         release 3.0, not the register's own net; the worst path
                                                                       now runs through it
DR-48  medium    the drop's own nor3_1 drives the new logic of both    a spare buffer beside it drives the new loads             sign-off electrical slew, flow timing  passes, F3, R13
                 flags at a 2.26 ns slew against the 2.507 ns limit
DR-49  low       section 7.1 says W <= 0 has no pile-up, but a drop    section 7.1 gives the exception; with W <= 0 only the     this review                            done
                 still vetoes events                                   counters change
DR-50  low       the integration notes, the interface, the test        each document gives release 3.1's rule and the spares     this review                            done
                 description and section 8.2 describe release 3.0      in use
DR-51  medium    the two new flip-flops and their logic are outside    none in metal; the test description lists the gap         dropped-muon bench (function only)     listed
                 the chains and held off in test_mode, so a stuck
                 drop flag passes scan and BIST
DR-52  low       the cost statement of section 7.5 is loose            section 7.5 gives up to nine events before a drop and no  dropped-muon bench's figures           done
                                                                       bound after it while the queue is full
DR-53  medium    a plan added a load to a 1 mm copy of run_start       the multiplexer takes ``net54405``, a short copy          global route with 0.05 more reserve    passes, F3
                 that crosses the ring channel, whose reserve
                 already overflows
DR-54  medium    the new wires sit closer to clock wires than their    the router's own spacing rules and sign-off DRC bound     sign-off drc and clocks                passes, R13; listed
                 non-default rule asks at 9 to 12 places, and 28       them; the other nets keep their function and are timed
                 unrelated nets are routed again
DR-55  low       the lockstep check against release 3.0 shows          the dropped-muon bench covers drops; the 13 lockstep      lockstep check, dropped-muon bench     passes, F3, R13
                 nothing about drops and would fail on a run that      runs drop no muon
                 drops a muon
DR-56  low       the patched merge sorter leaves two new outputs       none; the outputs are unused in the sorter                lint of the patched RTL                passes, F3
                 unconnected, four lint warnings
=====  ========  ====================================================  ========================================================  =====================================  ============================

The following table lists the findings on release 3.1 that release 3.2
mends or lists, each with the test that fails on release 3.1.

=====  ========  ====================================================  ========================================================  =====================================  ============================
id     severity  failing case                                          fix                                                       covered by                             status
=====  ========  ====================================================  ========================================================  =====================================  ============================
DR-57  medium    muons every 6 samples on channel 0 with gate_start    the muon FIFO holds 5 entries, which with the head        muon hold bench (``make mends``),      passes, N1, R14
                 +32 to +36 samples lose 23 muons, below the 36        buffer covers a muon's wait of up to about gs + 5         fails on release 3.1's RTL
                 samples of section 16.5, because a muon waits for     samples (sections 11.2, 16.5)
                 the positron watermark about 5 samples beyond gs
DR-58  high      MBIST_RUN loaded while rst_n is low starts a whole    rst_n synchronized into tck drops a request, pending or   BIST request bench (``make mends``),   passes, N1, R14
                 BIST after the release, since the TAP keeps the       raised, while it is low (section 8.1)                     fails on release 3.1's RTL
                 request and takes the reset acknowledge for that of
                 an earlier one
DR-59  high      rst_n within the SRAM clock lead before a register    the port select is registered twice from the state one    port select bench with the lead        passes, N1, R14
                 edge changes A_BIST_EN in a macro cycle that began    cycle ahead and falls at the second edge of a reset       (``make mends``), fails on release
                 with an access                                        (section 8.4)                                             3.1's RTL in 13 of 41 resets
DR-60  medium    the pending rows of four BIST runs and of every       an own check reads those runs and the capacitance items   ``make pending-scope`` and its         passes, R14
                 capacitance item waive every other failure under      and fails on any other failure                            planted failures
                 their keys
DR-61  low       three unit benches had not compiled since the test    the benches tie scan_en low; the gate unit bench expects  ``make unit`` in CI and make signoff,  passes, R14
                 enables moved to the scan enable, and the gate unit   the rule of section 7.5 with the 5-entry FIFO             each seen to fail on a planted fault
                 bench expected a dropped muon to veto nothing
DR-62  low       section 7.5 read as if drop_flag could not clear in   the section says that it clears also when a muon is       gate unit bench, dropped-muon bench    done
                 a cycle in which a muon is taken, as the RTL lets     taken; the muon then lies behind the first muon after
                 it                                                    the drop, and the time compare covers it
=====  ========  ====================================================  ========================================================  =====================================  ============================

The following table lists the findings on release 3.2 that release 3.3
mends or lists, each with the test that fails on release 3.2.

=====  ========  ====================================================  ========================================================  =====================================  ============================
id     severity  failing case                                          fix                                                       covered by                             status
=====  ========  ====================================================  ========================================================  =====================================  ============================
DR-63  high      the Activ and GatPoly fill reaches the outlines of    each no-fill box of the fill step reaches 1.5 um beyond   edge DRC (``make edge-drc``) and the   passes, R15
                 the SRAMs and pads, closer to their own Activ,        its cell's outline, the widest filler spacing of the      fill test (``make fill-test``), each
                 GatPoly, Cont and NWell than AFil.c, AFil.c1,         kit's rules                                               fails on release 3.2's fill
                 AFil.d and GFil.e allow, and sign-off DRC reads
                 those cells as black boxes
DR-64  medium    a full flag that compares the write pointer's wrap    none in the design; a bench moves the pointers over the   ring bench (``make mends``), fails on  passes, R15
                 bit with bit 11 of the fetch pointer passes CI,       wrap with the ring empty and full                         that flag
                 because no bench there moves the ring's pointers
                 past 2,048 entries with the ring empty
DR-65  low       CI builds no GDS, so no CI step draws fill            the fill test draws the flow's fill around a kit SRAM,    ``make fill-test`` in CI               passes, R15
                                                                       pad and corner on a small die
=====  ========  ====================================================  ========================================================  =====================================  ============================


3 Status
========

The status column names the run whose result it gives: B1 is the bench run
of the records in the run table, R1 the first full pass to GDS, R2 the full
pass from the frozen RTL, C1 the RTL runs of the clock gating change and R7
the release run of release 2.0, F2 the development of release 2.1's
patch and R8 the release run of release 2.1. T5 is the trial layout of the
150 MHz grade with the SRAM clock lead, before the spare cells, whose flow
and sign-off slack passed in 84 of 84 items, R10 the development build of
release 3.0 and R11 its first release run, whose layouts are
byte-identical. R12 is the release run of release 3.0, with spare clusters
added after legalization; the tests of the rows that name R10 or R11 gave
the same result on its build (record R12). F3 is the development of release
3.1's patch on release 3.0's layout and R13 the release run of release 3.1.
N1 is the development build of release 3.2 and R14 its release run, whose
layouts are byte-identical. R15 is the release run of release 3.3, R14's layout with
its fill drawn again. A row marked listed names a miss
that stands in the list of misses of the grade with its figure and cause.

DR-3 passes in R2, where global routing ends without overflow, but with no
margin at the mouth of the tile 2 channel. DR-14's run start during a clear
cannot reach the chip through the SPI slave, since a write frame outlasts a
clear; the bench shows the readout and MBIST_RUN refused.

