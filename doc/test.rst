.. ===========================================================================
.. test.rst
.. TAP, BIST, scan, reset, rate and muon tests
.. ===========================================================================

==================================
Aberdovey-TDC test description
==================================

1 Design for test
=================

Aberdovey-TDC is tested through a JTAG test access port (TAP), which uses the
TAP controller, instruction-register capture, BYPASS and IDCODE rules of IEEE
1149.1. It has no boundary scan, so it does not conform to the standard. The TAP
starts a March C- memory BIST on all ten SRAMs and reads its result, and its
SCAN_MODE instruction puts the chip into test mode, in which eight scan chains
load through ADC data pads and unload through the status pads. Every clk and
adc_clk flip-flop of the logic is on a chain. The 81 tck flip-flops of the TAP
and of its two reset synchronizers (``jtag_trst_n``, and ``rst_n`` on tck) are
not, and they are tested through the TAP pins with IDCODE, BYPASS, the
register lengths and a BIST. The 89 spare flip-flops are plain cells outside
every chain, and no spare cell is in use (section 8).

Release 3.2 runs the core clock at 6.666 ns (150 MHz). It is a layout of its
own on release 3.0's die, core, keep-out and pad ring, built from the RTL by
``make signoff``, and its release run R14 built it from a clean clone of
commit e5d506f. Release 3.1 (commit a747067, run R13) and release 3.0 (commit
3964073, run R12) run at the same period, and release 2.1 (commit 8ae3973,
run R8) at 8.333 ns (120 MHz). A figure that follows the core period is given
for both where they differ. The procedures of this document serve all four
releases. Scan patterns belong to one layout: release 3.2 has chains of its
own (section 4.2), and release 3.1 keeps those of release 3.0.

The figures in this document come from run N1, the development build of
release 3.2, whose synthesized netlist, final DEF and final netlist are
byte-identical to those of run R14 (Run N1: development build of release
3.2), unless they name another run. A table that names run R10, the
development build of release 3.0, gives that release's result of a check
that release 3.2 runs unchanged, and the sentence before it gives the result
of run R14. Figures at 8.333 ns come from the same netlist or RTL run at
release 2.1's core period.

2 Test access port
==================

2.1 Pins and timing
-------------------

The TAP runs from ``jtag_tck`` at up to 10 MHz. TDI and TMS are sampled on the
rising edge and must be valid 40 ns after the previous rising edge at the
latest. TDO changes on the falling edge, is valid 35 ns before the next rising
edge, and is driven only in Shift-IR and Shift-DR. ``jtag_trst_n`` resets the
TAP asynchronously and is released through a two-flop synchronizer on tck, so
the TAP leaves reset on the second rising edge of ``jtag_tck`` after
``jtag_trst_n`` rises. It must be low for at least 100 ns, and high while the
TAP is used.

``rst_n`` reaches the TAP through a two-flop synchronizer on tck as well.
While ``rst_n`` is low, and until the second rising edge of ``jtag_tck``
after it rises, the TAP drops a BIST request, pending or raised, and takes
none (functional specification, section 8.1). ``rst_n`` resets no other TAP
register.

2.2 Instructions
----------------

The instruction register is 4 bits wide. It captures 0b0101 in Capture-IR,
selects IDCODE in Test-Logic-Reset, and takes a new instruction at Update-IR.
Every code that the following table does not list selects BYPASS, as 0xF does.

============  ======  ==============  ======  ===============================================
instruction   opcode  data register   length  action
============  ======  ==============  ======  ===============================================
IDCODE        0x1     IDCODE          32      captures 0x1AB0D001
SCAN_MODE     0x2     BYPASS          1       ``test_mode`` is high while it is current
MBIST_RUN     0x3     BYPASS          1       Update-IR requests a BIST
MBIST_STATUS  0x4     MBIST_STATUS    13      captures the BIST status at Capture-DR
BYPASS        0xF     BYPASS          1       none
============  ======  ==============  ======  ===============================================

``test_mode`` rises at the Update-IR that loads SCAN_MODE and falls at the next
Update-IR or in Test-Logic-Reset. BYPASS captures 0. Every data register
shifts its bit 0 out first, and TDI enters at its most significant bit.

2.3 Data registers
------------------

The following table gives the fields of IDCODE.

=======  =============  =======
bits     field          value
=======  =============  =======
31:28    version        0x1
27:12    part number    0xAB0D
11:1     manufacturer   0x000
0        fixed          1
=======  =============  =======

The manufacturer field is zero, so the code names no JEDEC manufacturer. The
following table gives the bits of MBIST_STATUS. Each bit passes through a
two-flop synchronizer on tck, so the captured state can be up to two tck
periods old.

=======  ==========  =====================================================
bits     name        content
=======  ==========  =====================================================
0        done        the last accepted BIST has finished
1        active      a BIST is running
2        refused     the last MBIST_RUN was refused, cleared by an accepted
                     MBIST_RUN and by rst_n, not by a TAP reset
12:3     fail[9:0]   bit 3 + i is set when macro i failed in the last BIST
=======  ==========  =====================================================

2.4 Operation lengths
---------------------

The following table gives the length of each TAP operation in ``jtag_tck``
periods, starting and ending in Run-Test/Idle.

===================================  ======  ===========================================================
operation                            tck     TMS
===================================  ======  ===========================================================
reset and move to Run-Test/Idle      6       five periods high, then one low
instruction scan of 4 bits           10      1, 1, 0, 0, then 0, 0, 0, 1 while shifting, then 1, 0
data scan of n bits                  n + 5   1, 0, 0, then n - 1 periods low and one high while
                                             shifting, then 1, 0
===================================  ======  ===========================================================

3 Memory BIST
=============

3.1 Procedure
-------------

The BIST runs March C- with a solid and a checkerboard background on all ten
macros in parallel, as the functional specification describes in section 8.3.
It needs clk running at the core clock of the grade (6.666 ns or 8.333 ns),
``rst_n`` high from at least two rising edges of ``jtag_tck`` before the
Update-IR of MBIST_RUN, and no run, drain, clear or other BIST in progress. A
request loaded earlier is dropped (section 2.1), starts no BIST and sets no
status bit, so MBIST_RUN must then be loaded again. The procedure is as
follows.

1. Reset the TAP and move it to Run-Test/Idle.
2. Load MBIST_RUN. The request is raised on the next rising edge of
   ``jtag_tck`` and crosses into the clk domain, where the BIST starts about
   three clk cycles later.
3. Load MBIST_STATUS.
4. Read MBIST_STATUS until done is 1 and active is 0, or wait at least
   10,260 clk cycles in Run-Test/Idle and read it once. Done rises one cycle
   before active falls, so a read between the two shows both set.
5. A pass reads 0x0001. A set fail bit names the failing macro (section 3.2).
   A set refused bit (bit 2) shows a request that came while the chip was
   busy, and REFUSED bit 4 of the register file is then set as well.
6. Clear the histogram before the next run, because the macros hold a March
   background and ``hist_dirty`` is set.

The fail bits are cleared when a BIST starts and by ``rst_n``. A TAP reset
during a BIST leaves it running, and MBIST_STATUS is then read again after
the reset. ``rst_n`` stops a BIST in any cycle. The BIST port select then
falls at the second clk edge of the reset, and the macro edges on both sides
of that edge carry no access (functional specification, section 8.4). To
stop a BIST, ``rst_n`` must therefore be low over at least two clk edges,
which its minimum low time of 20 ns gives while clk runs.

3.2 Fail bits
-------------

Each SRAM wrapper compares its registered output word with the expected word
in the cycle after the read and keeps a sticky fail bit. The following table
maps the fail bits of MBIST_STATUS to the macros.

===  ====  ==================================================  =========  ============================
bit  fail  wrapper instance                                    tile       content
===  ====  ==================================================  =========  ============================
3    0     ``u_hist.g_tile[0].u_tile.g_bank[0].g_mem.u_mem0``  tile 1     positron channel 0, bank 0
4    1     ``u_hist.g_tile[0].u_tile.g_bank[1].g_mem.u_mem1``  tile 1     positron channel 0, bank 1
5    2     ``u_hist.g_tile[1].u_tile.g_bank[0].g_mem.u_mem2``  tile 2     positron channel 1, bank 0
6    3     ``u_hist.g_tile[1].u_tile.g_bank[1].g_mem.u_mem3``  tile 2     positron channel 1, bank 1
7    4     ``u_hist.g_tile[2].u_tile.g_bank[0].g_mem.u_mem4``  tile 3     positron channel 2, bank 0
8    5     ``u_hist.g_tile[2].u_tile.g_bank[1].g_mem.u_mem5``  tile 3     positron channel 2, bank 1
9    6     ``u_hist.g_tile[3].u_tile.g_bank[0].g_mem.u_mem6``  tile 4     positron channel 3, bank 0
10   7     ``u_hist.g_tile[3].u_tile.g_bank[1].g_mem.u_mem7``  tile 4     positron channel 3, bank 1
11   8     ``u_gate.u_ring.u_mem8``                            ring tile  pending-hit ring, even words
12   9     ``u_gate.u_ring.u_mem9``                            ring tile  pending-hit ring, odd words
===  ====  ==================================================  =========  ============================

Positron channel c is chip channel c + 1, and the macro inside each wrapper
is ``u_macro``. A finished BIST with macro 3 failing reads 0x0041. In
functional mode status[4] shows done and status[5] the OR of the ten fail
bits. Like every status pin, each holds a new value for at least two clk
cycles (functional specification, section 9.4).

3.3 Duration
------------

The following table gives the time of each step for a single read of
MBIST_STATUS after the BIST, in core cycles at 15 core cycles per
``jtag_tck`` period (150 MHz) and at 12 (120 MHz). The load of MBIST_STATUS
falls inside the BIST and adds nothing.

=================================================  ===  ===========  ===========
step                                               tck  150 MHz      120 MHz
=================================================  ===  ===========  ===========
TAP reset and move to Run-Test/Idle                6    90           72
load MBIST_RUN                                     10   150          120
raise the request                                  1    15           12
request into clk and BIST start                         3            3
March C-, 2 backgrounds x 10 operations x 512           10,240       10,240
BIST sequencing, start and guard cycles to done         8            8
status into tck                                    3    45           36
read MBIST_STATUS                                  18   270          216
total                                              38   10,821       10,707
=================================================  ===  ===========  ===========

The sign-off command's gate-level run mbist measured 10,816 core cycles at
6.666 ns on the synthesized and the final netlist of run N1, from each of its
four start states, from the start of the MBIST_RUN instruction scan to the
end of the MBIST_STATUS read that showed done. It reads MBIST_STATUS
repeatedly and leaves out the TAP reset. The limit is 50,000 cycles.

The gate-level run mbist_fault makes one cell (bit 17 of word 300) stuck at 1
in each of the ten macros in turn, one BIST for each. On both netlists of run
N1, from every start state, every BIST showed the fail bit of its faulty
macro alone, with done set, so that the BIST with macro 3 faulty read 0x0041.
The first BIST also showed the refused bit and read 0x000d, because the run
loads MBIST_RUN a second time while that BIST is active. That BIST took
10,846 cycles and each of the other nine 10,816.

3.4 Bench runs
--------------

The chip testbench runs the BIST in the runs of the following table, on the
RTL and on the final netlist. Every run that stops or disturbs a BIST, or
powers up, then clears the histogram, runs the sustained workload against its
expected histogram and runs a whole BIST, which must read 0x0001.

===============  ==========================================================================
run              BIST case
===============  ==========================================================================
mbist            one BIST, with run start, clear and readout refused while it runs
mbist_fault      a cell stuck at 1 in each macro in turn, then ``rst_n`` in a BIST
mbist_reset      ``rst_n`` for 20 ns once in each March element of both backgrounds
mbist_tap_reset  the reset_tap run, then ``jtag_trst_n`` as the BIST starts and
                 Test-Logic-Reset by TMS in a BIST, each of which it runs through
mbist_power_up   the reset_both run, then ``rst_n`` in a BIST with clk stopped, released
                 before clk starts. With +clk_stopped it instead powers up with clk
                 stopped until ``rst_n`` has risen (four-state simulation only).
mbist_scan_mode  the tap run, then the SCAN_MODE rule of section 4.4 after a BIST
===============  ==========================================================================

The port select powers up unknown in four-state simulation, and at a random
level in Verilator with +verilator+rand+reset+2. The macro model reports an
access (``A_MEN`` or ``A_BIST_MEN`` high) at the clk edge before, at or after
a change of ``A_BIST_EN`` as an error, which fails the run. It judges from the
first edge at which the select is known and both enables are low, so that a
random start state before reset has acted is not taken for an access.

The bench's sustained workload must bin 1,000 hits in at most 2,000 cycles,
the histogram's full rate. At 150 MHz the histogram takes 75 hits a
microsecond, more than the 65.7 that the workload offers (functional
specification, section 16.3), so the workload runs at the offered rate and
reads about 2,290 cycles for 1,000 hits. The five runs that follow a BIST
with the workload therefore fail that line at 6.666 ns, while every BIST
check in them passes. The following table gives the runs on the final
netlist of run N1 at 6.666 ns, mbist and mbist_fault from the sign-off
command's gate-level runs and the others from the own runs (``make
mbist-check-final``).

============================  ==================================
run                           final netlist, 6.666 ns
============================  ==================================
mbist                         pass
mbist_fault                   pass
mbist_reset                   rate line fails, 2,288 cycles
mbist_tap_reset               rate line fails, 2,290 cycles
mbist_power_up                rate line fails, 2,289 cycles
mbist_power_up +clk_stopped   rate line fails, 2,287 cycles
mbist_scan_mode               rate line fails, 2,290 cycles
============================  ==================================

Cycles are those of the workload for 1,000 hits. In every own run the BIST
after the workload read 0x0001 after 10,816 cycles, and the workload lost no
hit and vetoed no event for overflow. These five failures are listed as open
items of the grade, and the scope check of section 3.6 holds each to its
rate line. At 8.333 ns the seven runs on the same netlist (``make
mbist-check-final-120``) all passed in run R14. The drain run of the bench
fails at 6.666 ns as well, for the cause given in section 10.

3.5 BIST request and port select benches
----------------------------------------

Two benches of their own check the BIST against ``rst_n`` on the RTL at
6.666 ns (``make bist-request`` and ``make bist-select``). They drive the
chip's pins alone, with the ADC inputs at zero. Each must pass on the RTL and
fail on release 3.1's RTL (commit a747067 with its patch, taken from git)
with a message of its own, which a failure for any other reason leaves out.
``make mends`` runs both on both RTLs, with the muon hold bench of section
9.1, in CI and in ``make signoff``.

The request bench (``tests/bist/bist_request_tb.sv``) loads MBIST_RUN while
``rst_n`` is low and releases ``rst_n`` 0, 50, 200, 1,000 or 3,000 ns after
its Update-IR. In three more cases a first MBIST_RUN is loaded with ``rst_n``
high, ``rst_n`` falls 150, 250 or 450 ns after its Update-IR, and a second
MBIST_RUN is loaded in the reset, behind the acknowledge that the reset
holds. In each case no BIST may start within 20 us of the release, status[4:3]
and MBIST_STATUS must read 0, and the next MBIST_RUN must run a whole BIST
that reads 0x0001. Release 3.1 starts a BIST 271 to 326 ns after each
release, and the bench fails there with ``BIST started after the release of
rst_n``.

The port select bench (``tests/bist/bist_select_tb.sv``) binds a monitor to
every macro. The RTL clocks the macros on the core edge, so the monitor takes
each macro edge 1.0 ns ahead of it, the lead of the SRAM clock (functional
specification, section 14.1). Every change of ``A_BIST_EN`` must have no
access (``A_MEN`` or ``A_BIST_MEN`` high or unknown) at the macro edges on
both sides of it. After a whole BIST the bench applies ``rst_n`` for 30 ns in
41 BISTs, as the following table shows, and checks after each that the BIST
has stopped with ``A_BIST_EN`` low. A last whole BIST must pass.

=============================  ======  ===============================================
phase                          resets  fall of ``rst_n``
=============================  ======  ===============================================
March element                  20      1.45 ns before to 0.45 ns after a core edge, in
                                       steps of 0.1 ns
entry guard                    13      each cycle from the rise of status[3] to three
                                       cycles after the rise of ``A_BIST_EN``, 0.5 ns
                                       before and 0.3 ns after the core edge
leave guard                    8       three cycles before to two after the normal fall
                                       of ``A_BIST_EN``
=============================  ======  ===============================================

Release 3.1 fails 13 of the 41 resets with ``A_BIST_EN changed at ... next
to the access edge``, because its port select falls at the first clk edge of
the reset, beside a macro edge that still carries an access.

3.6 Scope of the open BIST runs
-------------------------------

The open items of the sign-off configuration waive whole bench runs and
every pin of a capacitance item. ``make pending-scope``
(``scripts/pending_scope.py``) holds them to their miss. It reads the
following logs and report items:

- mbist_reset, mbist_tap_reset, mbist_power_up and mbist_scan_mode in the
  sign-off command's bench on the RTL, and in its gate-level runs on the
  synthesized and the final netlist from each of the four start states;
- the five own gate-level runs of section 3.4 that fail their rate line, on
  the final netlist;
- the capacitance items of the sign-off command's electrical check.

Each BIST run must fail exactly once, on the locked bench's sustained-rate
line at more than 2,000 cycles for 1,000 hits, and its log may hold only
lines of known forms, one verdict and, from the sign-off command, the
simulator's end of run and the grade's clk period. Each failing capacitance
item must name ``u_pad_jtag_tdo/pad`` alone. Another failed check, a
simulator error, an unread line, a missing or cut log, a report item that is
not open, and a run or item that no longer fails each fail the check.

``make pending-scope-planted`` passes clean copies of each kind and then
plants one more failure of each kind in a copy (``tests/faults/plant_scope.py``),
which the check must refuse: a failed status pin check in the RTL bench's
mbist_reset log, one in the mbist_scan_mode log of the synthesized netlist
from all ones, a failed MBIST_STATUS check in the own mbist_tap_reset log,
and a second pin over its limit in the first failing capacitance item. Both
targets run in ``make signoff`` after the gate-level BIST runs, and in run
R14 the sign-off report and the own gate-level logs passed the check in 65
of 65 items, and each of the four planted failures was refused.

4 Scan
======

4.1 Test mode
-------------

SCAN_MODE sets ``test_mode``. In test mode scan enable drives the test enable
of every clock gate (the five CFD channel gates and the 89 register clock
gates of the functional specification, sections 14.2 and 14.3), so every
gate is open in shift and passes the capture edge only with its own enable,
``rst_n`` drives every clk and adc_clk reset directly instead of through the
reset synchronizers, the SRAM BIST enable is held at 0, and every SRAM enable
is held low while scan enable is high. Scan enable enters on ``adc0_data[9]``,
the scan inputs on other ADC data pads, and the scan outputs replace the
functional values on status[7:0]. The other ADC data pads keep feeding their
capture registers, so the tester drives them as the patterns give.

Every clk and adc_clk flip-flop of the logic is a scan flip-flop
(``sg13g2_sdfrbpq_1`` or ``_2``), 9,958 in run N1, ``drop_flag`` and
``drop_armed`` of the dropped-muon rule among them. A lockup latch (``sg13g2_dllrq_1``) follows the last flip-flop of a
clock domain wherever a chain passes to the other domain. It is transparent
while the clock of that flip-flop is low, so it adds no shift cycle.

4.2 Chains
----------

The chains are stitched by placement in horizontal stripes from south to
north, which go to the scan-in pads in the same order. The following table
lists the chains of run N1 from the stitch report. Lengths count flip-flops
and equal the number of shift cycles from scan-in to scan-out.

=====  ============  ============  ======
chain  scan-in pad   scan-out pad  length
=====  ============  ============  ======
0      adc0_data[0]  status[0]     1,245
1      adc0_data[1]  status[1]     1,244
2      adc1_data[0]  status[2]     1,245
3      adc1_data[1]  status[3]     1,245
4      adc1_data[2]  status[4]     1,245
5      adc3_data[0]  status[5]     1,244
6      adc3_data[1]  status[6]     1,245
7      adc3_data[2]  status[7]     1,245
=====  ============  ============  ======

The chains hold 9,958 flip-flops and 73 lockup latches, one for each passage
between clk and adc_clk. The flow counts 6,771 clock pins behind the 94 clock
gates, which scan enable opens, so every flip-flop shifts on every edge. The
lengths differ by 0.08%, and the stitch wire is 4.71% of the routed signal
wire.

4.3 Tester timing
-----------------

The tester drives clk and adc_clk in phase from one 25 MHz clock, so the
paths between the two domains, lockup latches included, are timed as
ordinary paths. ``jtag_tck`` keeps its 100 ns period and holds SCAN_MODE. The
following table gives the tester budgets of the scan_shift and scan_capture
modes, which are the same in both grades.

================================  ============================================
item                              budget
================================  ============================================
clk and adc_clk                   40 ns period, in phase, edges of 1 ns
setup uncertainty                 1.2 ns on clk and adc_clk, 3.0 ns on tck
hold uncertainty                  0.05 ns
scan inputs and scan enable       change 1 ns to 10 ns after the rising edge
                                  of adc_clk at its pin
scan outputs (status[7:0])        valid 10 ns before the next rising edge of
                                  clk, held until that edge
load on each output               10 pF
================================  ============================================

The bounds that the functional modes derive from the core period take the
tester's 40 ns in both scan modes. In the functional modes the eight scan-in
pads are bounded to 40 ns into the scan data pins of the chains' first
flip-flops, because scan enable is held low there.

In run R14 the sign-off timing of both scan modes gave a worst setup slack
of +4.867 ns at the slow corner and a worst hold slack of +0.109 ns at the
fast corner. In the scan_capture mode the flow's final report of run N1 gives the
worst paths through scan enable +25.795 ns of setup at the slow corner and
+1.302 ns of hold at the fast corner, and those into the SRAM enables
+25.340 ns and +1.098 ns.

4.4 Procedure
-------------

The procedure is as follows.

1. Power up with ``rst_n`` and ``jtag_trst_n`` low, then release
   ``jtag_trst_n`` with ``jtag_tck`` running at 10 MHz.
2. Make sure that no BIST runs. Either read active (bit 1) of MBIST_STATUS
   as 0, or stop the BIST with ``rst_n`` low across at least two clk edges.
   SCAN_MODE must never be loaded during a BIST, because ``test_mode`` is
   asynchronous to clk and can cut the port select next to an access.
3. Load SCAN_MODE. Keep TMS low afterwards so that the TAP stays in
   Run-Test/Idle, and keep ``jtag_trst_n`` high.
4. Hold ``rst_n`` high while shifting, because a low ``rst_n`` clears every
   scan flip-flop at once in test mode.
5. Shift with scan enable high, driving the eight scan-in pads and pulsing
   clk and adc_clk together. A chain of L flip-flops is loaded in L cycles,
   and 1,245 cycles load every chain of release 3.2.
6. Capture with scan enable low and one pulse of clk and adc_clk together.
   Scan enable must change within the budget of section 4.3 before the
   capture edge and before the first unload edge, because it opens and
   closes the clock gates too. A gated group loads in capture only where its
   enable is high, and the SRAM output registers then take the macro's
   output, which the patterns must treat as unknown.
7. Unload each pattern while the next one is loaded.
8. Pull ``rst_n`` low, leave test mode by resetting the TAP or loading
   another instruction, and release ``rst_n`` only after at least two clk
   edges. The port select holds scan data, which reaches ``A_BIST_EN`` when
   ``test_mode`` falls, and the second of those edges clears it while every
   memory enable is held low. The SRAMs may have been written in capture cycles, so a clear
   must precede the next run.

4.5 Shift check
---------------

A scan shift simulation of the final netlist checks every chain. It loads
SCAN_MODE through the TAP and drives clk and adc_clk from one 25 MHz clock.
Four patterns (zeros, ones, alternating bits and pseudo-random bits that
differ between chains) are each shifted through all eight chains at once for
as many cycles as the longest chain plus 16. The length of a chain is
measured as the delay of the first bit that leaves it, and every later bit
must be the bit sent that many cycles earlier. The measured lengths must
equal the lengths of the stitch report, so a cut chain, two crossed chains or
a wrong length fails. In run R14 every chain measured its described length
with no mismatch.

4.6 Capture check
-----------------

A scan capture simulation of the final netlist checks that the clock gates
follow their enables in capture. The chain order is traced from the netlist,
from each scan-in pad through the scan data pins and lockup latches to the
scan-out pad, and each flip-flop's clock is traced to its gate or clock pad.
The check loads SCAN_MODE, loads every chain through the scan-in pads with
scan enable high, drops scan enable, pulses clk and adc_clk once together,
raises scan enable and unloads every chain through the scan-out pads, for 16
patterns of random bits in which chosen registers are set.

The following table lists the named gates, one of every kind of the
functional specification's table (section 14.2) and a CFD channel gate. For
each, the enable is computed from the loaded registers as the RTL forms it,
never from the gate's own pin, and the loaded registers are chosen so that
the enable is low in some patterns and high in others. Where a term of an
enable is not a register, the patterns hold it inactive.

=========================  ==========================================================
kind                       gate
=========================  ==========================================================
CFD channel                channel 1
CFD fraction operands      channel 1
CFD divider stages         channel 1, stages 0 and 3
counters                   counter 3
configuration              the configuration gate
sorter and muon FIFOs      sorter FIFO 0
head second entries        second entry of heads 1 and 0 of the low sorter node and
                           of head 0 of the root node
event queue                the event queue
histogram counts           tile 1
histogram addresses        tile 0
SRAM output registers      ``u_mem0``
=========================  ==========================================================

The second-entry enables of the two head 0 buffers each need three registers
at once, which random bits set in too few patterns. The patterns therefore
also empty half of the other sorter FIFOs and offer a second entry to half
of the other head buffers. Without these settings 93 of the 94 gates
reached both enable levels.

Before the capture edge the check records the data input and output of
every flip-flop and the enable and test enable of every gate. It fails if a
named group does not hold where its enable was low or load where it was
high, if a named group never shows a load that differs from a hold, if any
gate's clock pulses at the capture edge other than as its enable says, if
any other flip-flop does not capture as its gate or clock says, if a test
enable is not low in capture and high in shift, if an enable is unknown, or
if the unloaded bits differ from the captured ones. Groups that keep their
own load condition hold with the gate open as well, so for them the clock
pulse at the gate shows whether the gate opened. The SRAM output registers
are loaded with a read of the macro in every capture, so from the second
pattern on their data input is a known word.

In run R14 the check passed on the final netlist of release 3.2, with 94
of 94 gates seen both low and high and no wrong bit. The
following table gives its summary in run R10, on release 3.0's final
netlist.

===================================  ===========================================
item                                 result
===================================  ===========================================
load and unload                      9,910 flip-flops x 16 patterns, 0 wrong
ungated flip-flops                   51,392 bits compared, 0 wrong, 0 unknown
other gated flip-flops               81,616 bits against their gate pin, 0 wrong
gate enables                         94 of 94 seen both low and high
test enables                         0 faults of 94 gates x 16 patterns
capture pulses                       0 wrong of 94 gates x 16 patterns
===================================  ===========================================

The following table gives the named groups in the same run, with the number
of patterns in which the enable was low and high and in which a hold and a load were seen.
The registers of a group that keeps its own load condition take their own
value while the enable is low, so no hold is seen there and the clock pulse
at the gate is checked instead. No group was wrong in any pattern.

=========================  ===  ====  ====  ====
group                      low  high  hold  load
=========================  ===  ====  ====  ====
counter 3                  8    8     0     8
sorter FIFO 0              8    8     0     8
histogram address 0        8    8     0     8
SRAM output 0              8    8     8     8
CFD channel 1              6    10    6     10
CFD divider 1 stage 0      11   5     11    5
CFD divider 1 stage 3      10   6     10    6
CFD operands 1             10   6     10    6
configuration              11   5     0     5
low node head 1 second     8    8     0     8
event queue                8    8     0     8
histogram count 1          7    9     0     9
low node head 0 second     10   6     0     6
root node head 0 second    13   3     0     3
=========================  ===  ====  ====  ====

Five planted faults were seen to fail the check on a placed netlist of
9,902 flip-flops, which lacks the status hold: the enable input of counter
3's gate tied low, counter 3's test enable left on the ``test_mode`` net,
the enable of either head 0 second-entry gate tied low, and the enable of
the low node's head 0 second-entry gate tied high. The first two are also
planted faults of the grade's sign-off configuration. On release 2.0's
wiring, where ``test_mode`` opens every gate in capture, the same check
fails on the groups without a load condition of their own, which load with
their enable low, while the counter with its enable tied low passes.

5 Four-state reset check
========================

A short four-state simulation of the chip starts with every register and
memory unknown. It runs clk, adc_clk and ``jtag_tck`` with TMS high, and from
power-up holds ``rst_n`` low for 20 ns and ``jtag_trst_n`` low for 100 ns,
their minimum lengths. It then applies ``rst_n`` alone for 20 ns in the middle
of a clear, so that the status pins are away from their reset values when it
arrives. The following table lists the pins checked and their reset values.

============  =======================================  ========================
pin           checked                                  reset value
============  =======================================  ========================
status[7:0]   known, and at the reset value            0x00
spi_miso      known, and at the reset value            0
jtag_tdo      enable known, pad high impedance while   enable 0
              the enable is low
============  =======================================  ========================

Every pin must be known from 2 ns after ``rst_n`` first falls to the end of the
simulation. Each pin must hold its reset value for 5 us from three clk cycles
after each release. Data registers may stay unknown, because no control
decision reads them before they are written. They are the ADC capture
registers, the FIFO storage, the SRAM output registers, the histogram count
registers and the timestamps held in the pipeline. A clock gate's latch is
unknown until clk is low with a known enable and a known test enable, and the
check starts it unknown. The flip-flops of the status hold reset with the
status register, and the check sees them through the status pins. The
testbench runs clk at 8.333 ns in both grades. In run R14 the check gave
a pass on the RTL, its synthesized netlist and the final netlist.

6 Clock gate checks
===================

A register behind a clock gate keeps its RTL load condition, and the gate's
enable covers it (functional specification, section 14.2). The lockstep check
(``make lockstep``) runs each of the 13 runs of the chip bench with the RTL
beside release 3.0's RTL (commit 3964073, taken from git), and compares, at
every clk edge, every register of a gate whose enable is its load condition,
the CFD channel outputs (the timestamp only with a valid hit, since the CFD
data registers keep the last hit's values) and the chip's outputs. It runs at
8.333 ns, because at 6.666 ns the bench's drain run and its sustained-rate
line do not pass (sections 3.4 and 10). Release 2.1 passed the same check
against release 1.1's ungated RTL, and there a counter enable without its
clear, and the event queue bit that the mutant check's survivor holds at 1,
each failed it in runs where the chip bench passed. The muon FIFO of
release 3.2 holds one entry more than release 3.0's, so its array is laid
out otherwise and is not compared; its output register is. In run R14, at
commit e5d506f, which still compared the array, the workload run failed
with 66,972 mismatches, all in that array. At commit f3c845e all 13 runs
passed with no mismatch (on the development folder).

The RTL scan enable check loads SCAN_MODE through the TAP on the RTL and
checks, at every clk edge, that every gate's test enable is the scan enable,
that every gate passes clk in shift and only with its enable in capture and
while the TAP is in reset, and that every SRAM enable is held low in shift.
It fails on the scan enable held low, the mutant check's survivor, on the pad
alone driving the scan enable, and on release 2.0's RTL. In run R14 it passed
on the RTL. The following table gives its results in run R10, on
release 3.0's RTL.

=================  ================================================================
phase              result
=================  ================================================================
TAP reset          40 clk edges, 3,760 gate edges, every one held
shift              34 clk edges, 3,196 gate pulses, 94 of 94 gates opened with the
                   enable low
capture            23 clk edges, 2,122 gate edges held with the enable low, 40 passed
                   with it high, 94 of 94 gates held
SRAM enables       970 wrapper edges, 170 held in shift against forced enables
=================  ================================================================

The enable duty of every gate over the saturated window of the workload is
measured on the RTL by a register dump (``make activity``). Setup and hold at
every gate enable are timed by the sign-off command in every mode at every
corner, and the flow reports the worst of them at each stage.

7 Histogram rate
================

Two benches on the RTL measure the histogram's rate (``make rate``), each at
6.666 ns and at 8.333 ns. The drain bench fills the pending-hit ring with
about 3,000 hits in one long gate, stops the run and reads HITS_BINNED
through SPI at two clk edges an even number of cycles apart while the ring
empties with nothing arriving. The hits binned between the reads give the
histogram's capacity in cycles for 1,000 hits, which must be at most 2,000,
and every filled bin is then read back against the model. The endurance
bench offers 1.3 ms of beam at the full pulse rate on every channel, with
gates of 1,000 samples that tile the run. It checks the event and hit
counters and the histogram against the model, and at 6.666 ns it requires
that no event is vetoed for ring overflow. At 8.333 ns it requires that some
are, and it then checks that HITS_BINNED falls short of the model by no
more and no less than that many of the model's accepted events can hold.

In run R14 the four benches passed on the RTL: the drain bench read 2,000
cycles for 1,000 hits at both periods, and the endurance bench lost no hit,
with no event vetoed for ring overflow at 6.666 ns and 8 at 8.333 ns. The
following table gives the
results of run R10, on release 3.0's RTL, where both benches passed at both
periods.

=======================================  ============  ============
result                                   6.666 ns      8.333 ns
=======================================  ============  ============
drain, hits binned between the reads     2,250         1,800
drain, cycles between the reads          4,500         3,600
drain, cycles for 1,000 hits             2,000         2,000
endurance, events                        129           129
endurance, events accepted               129           121
endurance, events vetoed for overflow    0             8
endurance, hits offered                  86,620        86,620
endurance, hits binned                   86,002        80,668
endurance, hits counted in LOST          0             0
endurance, cycles to drain after stop    520           6,626
=======================================  ============  ============

The drain bench holds 2,992 hits of the model in its gate and reads all 72
filled bins back. The planted fault histogram_slot_skipped makes the
dispatcher skip every third issue slot, so that every hit is still binned
but at two hits in six cycles. The drain bench then reads 3,000 cycles for
1,000 hits at 6.666 ns and fails. The sign-off command does not take the
drain figure from this bench, because it reads figures from the chip bench
alone.

7.1 Pending-hit ring bench
--------------------------

The ring bench (``tests/ring/ring_wrap_tb.sv``, ``make ring-wrap``) checks at
the chip's registers that the pending-hit ring is found full exactly when it
holds 4,096 entries, wherever its pointers stand. The pointers count entries
from the run start modulo 8,192, so they stand in one of four quarters of
2,048.

Its first run has 18 gates of 1,200 samples, each with a muon and 150 to 198
pulses on each positron channel at the full pulse rate. A muon comes only
after the hits of the previous event have been binned, so every gate opens
on an empty ring. The run writes 12,472 entries, past the pointer wrap, and
opens gates on an empty ring in every quarter (6, 6, 3 and 3 gates).
EVENTS_OVERFLOW and LOST must stay 0, and every counter and one filled bin
in ten must agree with the model. Its second run has gates of 6,400
samples. Four events of 4,240 hits overflow an empty ring, one with the
pointers in each quarter, and two events of exactly 4,096 hits must be
accepted, the second across the wrap. EVENTS_OVERFLOW must read 4,
HITS_BINNED must equal the model's count less the vetoed events' hits, and
one filled bin in twenty must agree with the model once those hits are
taken out of it.

``make ring-wrap-planted`` copies the RTL, makes the full flag compare the
write pointer's wrap bit with bit 11 of the fetch pointer, and passes only
when the bench fails there with ``vetoed for overflow with the ring
empty``. With that flag the first event written from pointer 2,292 is
vetoed on an empty ring. ``make mends`` runs both targets, in CI and in
``make signoff``.

8 Spare cells
=============

The spare clusters of the functional specification (section 13.6) number 89
in release 3.2 and hold 2,225 cells. Their flip-flops are plain
``sg13g2_dfrbpq_1`` cells placed after the chains are stitched, so they lie
outside every chain and take no scan enable. No spare is in use. Every spare
input is tied and every output is open, so the spares cannot disturb shift
or capture, and no test reaches them.

The spare check (``make spares-check``) reads the final DEF and checks the
items of the following table. With the plan of a metal-only revision
(``make eco-spares-check``) it also checks that every pin of the plan is on
its planned net, takes the plan's spares as used and fails on any other
spare that has left its ties or drives a load. It was seen to fail on a
spare input moved off its tie outside the plan, on a spare output joined to
a net outside the plan, on a spare input moved onto a signal net, on a spare
input left open, on a layout with one cluster dropped (farthest row point
297.8 um) and on a layout without spares.

The following table gives the items with the figures of release 3.2's
layout. In run R14 the check passed every item.

======================  ==============================================
item                    release 3.2
======================  ==============================================
clusters                89 clusters of 25 cells each, no scan cell
placement               every cell within a quarter pitch of its cluster
ties                    1,424 inputs, each alone on its own tie
clocks                  89 flip-flop clock pins below clk
outputs                 801 outputs, all open
scan                    no pin on a scan chain or scan enable net
coverage                every row point within 240 um of a cluster
======================  ==============================================

Legalization moves the spare cells a few micrometres after the flow has
planned the clusters, so the flow measures the legalized clusters as this
check does and adds a cluster where a row point is beyond one pitch (Runs T7
to T10: spare cluster coverage after legalization). In run N1 it placed 82
clusters and added 7, and the farthest row point lay 239.7 um from a cluster
at (2218.12, 531.09) um. The routed check counts the 801 open spare outputs
apart from drivers that lack parasitics.

9 Dropped muons
===============

The dropped-muon rule of the functional specification (section 7.5) is part
of the RTL. Its flags ``drop_flag`` and ``drop_armed`` are scan flip-flops on
the chains, so shift and capture reach them like any other register. The
drop mark is held off in ``test_mode``, so a flag loaded high marks no event
in capture, and capture sees the same logic as without the rule. The muon
FIFO holds five entries, so that no muon is dropped at the full pulse rate
up to a gate_start of +36 samples (functional specification, section 16.5).
The unit bench of the gate unit (``tests/unit/gate_tb.sv``) applies the rule
where it does not depend on timing, and its case of a full muon FIFO expects
muons 7 and 8 lost, all eight events piled up and no ring entry released.
``make unit`` runs the seven unit benches in CI and in ``make signoff``.

9.1 Muon hold bench
-------------------

The muon hold bench (``tests/muon/muon_hold_tb.sv``, ``make muon-hold``)
offers 164 muons on channel 0 at the full pulse rate, one every 6 samples,
with gate_end at +60 samples and gate_start at +30 to +36 samples, each once
with a positron on each of channels 1 to 4 one to four samples after every
muon and once with the muons alone. Every muon lies within W of the next, so
every event piles up. In each of the 14 runs HITS[0] and EVENTS_PILEUP must
count every muon, LOST[0] must read 0 with status[7] low, and the counters
must agree with the model. The bench passes on the RTL at 6.666 ns. Release
3.1's RTL loses 23 muons of 164 from +32 samples on, and the bench fails
there with ``muons dropped at or below the limit``. ``make mends`` runs it
with the benches of section 3.5.

9.2 Dropped-muon bench
----------------------

The dropped-muon bench (``tests/drop``) offers muon bursts that fill the
muon FIFO at chosen times and checks the rule of the functional
specification (section 7.5). It takes the dropped muons from its own
stimulus, with the muon path's seven places of sections 11.2 and 16.5 (five
in the FIFO and two in the merge's head buffer), and checks that LOST[0]
counts exactly those. Each event's positron hits fall in bins of their own,
so the histogram shows which events were accepted. The bench puts every
event in one class, to be accepted, to be vetoed for pile-up, to be vetoed
at the end of run, or free to be vetoed by the conservative rule, and checks
each event against its class, that no accepted event has its muon closer
than W to a dropped muon, the histogram and every counter against the
model, and that the event counters add up to HITS[0] less LOST[0].

The following table lists its runs.

=====  ==============================================  =============================================
run    gates                                           cases
=====  ==============================================  =============================================
1      gs 6 us, ge 10 us, W 10 us                      two drops in a row behind seven muons, the
                                                       first muon after them beyond W from the last
                                                       kept muon but within W of a drop (M1), a muon
                                                       1.2 W after a drop (M2), a drop at the stop
                                                       with no muon after it, an event beside a drop
                                                       that the rule may veto
2      as run 1, started with the drop flags set       no drop; the first muon must be accepted, a
                                                       burst of exactly seven loses nothing
3      gs -300 ns, ge 3.7 us, W 4 us                   a burst of twelve muons loses none
4      as run 1                                        a drop, then a muon still open at the stop,
                                                       which the drop mark counts as pile-up
=====  ==============================================  =============================================

The bench passes on the RTL and on the final netlist at 6.666 ns (``make
drop-bench``, ``make drop-bench-final``), and fails on release 3.0's RTL
(commit 3964073, ``make drop-bench-base``, which passes only when the bench
fails there) with::

   CHECK FAILED  first run: accepted event of muon M1 at sample 2391.57 has
   dropped muon D1 at sample 1541.57 within W (850.00 < 1000.00 samples)

It catches each of its 12 mutants of the dropped-muon logic (``make
drop-mutants``), which edit the flag rules, the clear condition and the
mark. The following table gives its figures on the RTL.

===========================================================  ===========  =============
figure                                                       release 3.2  release 3.0
===========================================================  ===========  =============
muons dropped                                                5            5
events accepted by release 3.0, vetoed by the rule (M1, M2)  2            0
of which more than W from every dropped muon (M2)            1            0
events the rule may veto, vetoed                             0 of 2       0 of 2
events open at the stop counted as pile-up (M4)              1            0
===========================================================  ===========  =============

The sign-off command runs the bench beside the chip bench for coverage and
mutants (an extra bench). At 6.666 ns those checks stay open with the chip
bench's drain run (section 10), and at 8.333 ns (``make design-120``) they
run with both benches.

10 Not checked
==============

The following items are not checked, or are checked only in part.

- No ATPG pattern set exists, so no stuck-at or transition fault coverage is
  known. The chains were shifted on the final netlist, and the capture check
  of section 4.6 simulates capture with its own patterns, which are not
  graded for faults.
- The capture check of section 4.6 observes each gate's enable and latch
  in capture, but no pattern set is graded for faults in the enable logic,
  so faults there are covered only as far as the capture check's patterns,
  the functional bench and the lockstep check of section 6 reach them. The
  count of gates seen at both enable levels (94 of 94) is reported but does
  not fail the check when it falls.
- The planted faults of section 4.6 were seen to fail the capture check on a
  placed netlist without the status hold, not on a final netlist.
- Every simulation of a netlist in this document (shift, capture, reset and
  the BIST runs) is a zero-delay simulation, in which the period sets only
  the ratio between the clocks. The capture check shows the gates' logic in
  capture, not their timing at the tester's edges, which rests on the
  sign-off timing of section 4.3. The reset check runs clk at 8.333 ns in
  both grades.
- The benches of sections 3.5 and 9.1 run on the RTL alone. The port select
  bench takes a lead of 1.0 ns at every macro, while the routed leads differ
  by macro and corner (at least 1.074 ns at the slow corner in run N1).
- No formal property covers the memory enables around a change of
  ``A_BIST_EN``. The bound of half a core period on its nets rests on the
  argument of the functional specification (section 8.3) and the sign-off
  timing. The chip bench's macro model checks the enables at the core edges
  and the port select bench at the macro edges, both at zero delay.
- A BIST request loaded within two ``jtag_tck`` edges after ``rst_n`` rises
  is dropped (section 2.1), but no bench loads one there. Production test
  finds the synchronizer of ``rst_n`` on tck stuck low, because no BIST then
  starts, but not stuck high, which lets a request loaded in reset through.
- At 6.666 ns the five BIST runs of section 3.4 fail the chip bench's
  sustained-rate line on the RTL and on both netlists, so the BIST runs on
  the final netlist (``make mbist-check-final``) do not pass at the grade's
  period. Their BIST checks pass, and the scope check of section 3.6 fails
  on any other failure in them.
- The chip bench's drain run fails at 6.666 ns on the RTL and on both
  netlists. It counts on at least 1,350 cycles of histogram backlog after
  its stop, which 150 MHz clears before the bench's CLEAR arrives, so the
  CLEAR is accepted and the histogram checks after it fail. It passes at
  8.333 ns. The coverage and mutant checks need every run of the bench to
  pass, so they run only at 8.333 ns on the same RTL (``make design-120``),
  where in run R14 the bench passed 17 of 17 runs, lines and branches were
  99.4 % and 96.8 % covered and 86.7 % and 95 % of the mutants were
  caught.
- The histogram's drain capacity at 6.666 ns is measured by the drain bench
  of section 7 (2,000 cycles for 1,000 hits), which the sign-off command
  does not read, so its goal for that figure stays open.
- The lockstep check runs at 8.333 ns only. It found no difference on the
  status pins, so none of its runs changed a status bit on two clk edges in
  a row, and the status hold was not compared there. The register file's
  assertion checks the hold in the RTL bench runs, and no netlist run
  checks it.
- ``jtag_tdo`` drives 10.25 pF, the 10 pF board load and the pad's own
  0.25 pF, against the 10 pF end of the tri-state pad's delay tables, and no
  tri-state pad of the kit has tables beyond 10 pF (TDO pad load against the
  kit's I/O library). The scope check of section 3.6 fails on a capacitance
  item of any other pin.
- The dropped-muon bench leaves open when an event before a marked one is
  decided relative to the marked push, so it accepts either outcome for two
  events, and in every run both were accepted. No drop was made with a
  negative gate_start, because the muons then leave the path at once and
  a drop needs a full pending-event queue, which the bench does not build.
- The drop mark is held off in ``test_mode``, so no scan pattern can raise
  it. A mark stuck low, which accepts the events around every dropped muon,
  passes scan and BIST, and only the functional benches test the marking.
- No bench run makes a drop in a test mode, so the test_mode hold-off of
  the drop mark rests on the netlist equivalence with the RTL.
- The muon hold bench shows no drop up to +36 samples at the full pulse rate
  on channel 0. It does not measure how far beyond that the muon path holds.
- The BIST detects the faults of March C- with two data backgrounds. It was
  run on the simulation model of the macro, not on the macro's own circuit.
- In release 1.0, and under the SRAM clock lead in releases 3.0 and 3.1,
  ``A_BIST_EN`` can change next to an access when ``rst_n`` stops a BIST,
  which the macro datasheet does not allow (functional specification,
  section 8.4). The macro's own behaviour in that case is not
  characterized.
- The tap run, which mbist_tap_reset and mbist_scan_mode contain, leaves
  ``SCAN_MODE`` with ``rst_n`` high, against step 8 of section 4.4. The
  chains hold zeros then, so the port select stays low, but the bench does
  not follow the tester rule there.
- The sign-off command's bench runs mbist_power_up from one random start
  (seed 1), which powers the port select up at 0. In release 2.1, starts
  that power it up at 1 in every macro (seeds 3, 4 and 8) passed when run by
  hand, and the gate-level runs start from unknown, all-ones and random
  states.
