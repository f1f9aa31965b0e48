.. ===========================================================================
.. test.rst
.. TAP, memory BIST, scan and reset tests
.. ===========================================================================

==================================
Aberdovey-TDC test description
==================================

1 Design for test
=================

Aberdovey-TDC is tested through an IEEE 1149.1 test access port (TAP). The TAP
starts a March C- memory BIST on all ten SRAMs and reads its result, and its
SCAN_MODE instruction puts the chip into test mode, in which eight scan chains
load through ADC data pads and unload through the status pads. Every clk and
adc_clk flip-flop is on a chain. The 79 tck flip-flops of the TAP and its reset
synchronizer are not, and they are tested through the TAP pins with IDCODE,
BYPASS and the register lengths.

The figures in this document come from run R8, the run of release 2.1 from a
clean checkout. Chain lengths, lockup latches and the BIST duration were
measured on its final netlist (Aberdovey-TDC releases, section 1), which
keeps release 2.0's cells and chains.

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
2        refused     the last MBIST_RUN was refused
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
It needs clk at 120 MHz, ``rst_n`` high, and no run, drain, clear or other BIST
in progress. The procedure is as follows.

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
the reset. ``rst_n`` stops a BIST in any cycle. From release 1.1 the BIST port
select then falls at the first clk edge of the reset, so no access lies next
to its change (functional specification, section 8.4).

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
is ``u_macro``. A finished BIST with macro 3 failing reads 0x0041. Status pin
status[5] shows the OR of the ten fail bits in functional mode.

3.3 Duration
------------

The following table gives the time of each step in core cycles, at 12 core
cycles per ``jtag_tck`` period, for a single read of MBIST_STATUS after the
BIST. The load of MBIST_STATUS falls inside the BIST and adds nothing.

=================================================  ===========  ===========
step                                               tck          core cycles
=================================================  ===========  ===========
TAP reset and move to Run-Test/Idle                6            72
load MBIST_RUN                                     10           120
raise the request                                  1            12
request into clk and BIST start                                 3
March C-, 2 backgrounds x 10 operations x 512                   10,240
BIST sequencing, start and guard cycles to done                 8
status into tck                                    3            36
read MBIST_STATUS                                  18           216
total                                              38           10,707
=================================================  ===========  ===========

The gate-level run mbist of run R8 measured 10,596 core cycles on the final
netlist in a four-state simulation, from the start of the MBIST_RUN
instruction scan to the end of the MBIST_STATUS read that showed done. It
reads MBIST_STATUS repeatedly and leaves out the TAP reset. The limit is
50,000 cycles.

The gate-level run mbist_fault of run R8 made one cell (bit 17 of word 300)
stuck at 1 in each of the ten macros in turn, one BIST for each, on the final
netlist. Every BIST showed the fail bit of its faulty macro alone, with done
set, so that the BIST with macro 3 faulty read 0x0041. The first BIST also
showed the refused bit, because the run loads MBIST_RUN a second time while
that BIST is active.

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

Every clk and adc_clk flip-flop is a scan flip-flop (``sg13g2_sdfrbpq_1`` or
``_2``), 9,902 in run R8. A lockup latch (``sg13g2_dllrq_1``) follows the last
flip-flop of a clock domain wherever a chain passes to the other domain. It is
transparent while the clock of that flip-flop is low, so it adds no shift
cycle.

4.2 Chains
----------

The chains are stitched by placement in horizontal stripes from south to
north, which go to the scan-in pads in the same order. The following table
lists the chains of run R8. Lengths count flip-flops and equal the number of
shift cycles from scan-in to scan-out. The flip-flops per clock and the
lockup latches were counted by tracing each chain through the final DEF, with
each flip-flop's clock traced through the tree and the clock gates to its
pad, and they agree with the stitch report (9,902 flip-flops, 76 lockup
latches).

=====  ============  ============  ======  =========  =============  ==============
chain  scan-in pad   scan-out pad  length  clk flops  adc_clk flops  lockup latches
=====  ============  ============  ======  =========  =============  ==============
0      adc0_data[0]  status[0]     1,238   1,238      0              0
1      adc0_data[1]  status[1]     1,237   1,234      3              4
2      adc1_data[0]  status[2]     1,238   1,235      3              2
3      adc1_data[1]  status[3]     1,238   1,234      4              5
4      adc1_data[2]  status[4]     1,238   1,026      212            32
5      adc3_data[0]  status[5]     1,237   1,025      212            26
6      adc3_data[1]  status[6]     1,238   1,235      3              1
7      adc3_data[2]  status[7]     1,238   1,140      98             6
=====  ============  ============  ======  =========  =============  ==============

Chain 0 holds clk flip-flops only. Every other chain passes between clk and
adc_clk, once for each lockup latch. The clk flip-flops include the 6,729
clock pins behind the 94 clock gates, which scan enable opens, so every
flip-flop shifts on every edge. The lengths differ by 0.08%.

4.3 Tester timing
-----------------

The tester drives clk and adc_clk in phase from one 25 MHz clock, so the
paths between the two domains, lockup latches included, are timed as
ordinary paths. ``jtag_tck`` keeps its 100 ns period and holds SCAN_MODE. The
following table gives the tester budgets of the scan_shift and scan_capture
modes.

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

In run R8 the sign-off timing of both scan modes met these budgets, with a
worst setup slack of +1.595 ns at the slow corner and a worst hold slack
of +0.109 ns at the fast corner. The scan enable reaches the test enables of
the clock gates with +22.383 ns of setup at the slow corner and +1.333 ns of
hold at the fast corner in the scan_capture mode (the patch stage's report).

4.4 Procedure
-------------

The procedure is as follows.

1. Power up with ``rst_n`` and ``jtag_trst_n`` low, then release
   ``jtag_trst_n`` with ``jtag_tck`` running at 10 MHz.
2. Make sure that no BIST runs. Either read active (bit 1) of MBIST_STATUS
   as 0, or stop the BIST with ``rst_n`` low across at least one clk edge.
   SCAN_MODE must never be loaded during a BIST, because ``test_mode`` is
   asynchronous to clk and can cut the port select next to an access.
3. Load SCAN_MODE. Keep TMS low afterwards so that the TAP stays in
   Run-Test/Idle, and keep ``jtag_trst_n`` high.
4. Hold ``rst_n`` high while shifting, because a low ``rst_n`` clears every
   scan flip-flop at once in test mode.
5. Shift with scan enable high, driving the eight scan-in pads and pulsing
   clk and adc_clk together. A chain of L flip-flops is loaded in L cycles,
   and 1,238 cycles load every chain of run R8.
6. Capture with scan enable low and one pulse of clk and adc_clk together.
   Scan enable must change within the budget of section 4.3 before the
   capture edge and before the first unload edge, because it opens and
   closes the clock gates too. A gated group loads in capture only where its
   enable is high, and the SRAM output registers then take the macro's
   output, which the patterns must treat as unknown.
7. Unload each pattern while the next one is loaded.
8. Pull ``rst_n`` low, leave test mode by resetting the TAP or loading
   another instruction, and release ``rst_n`` only after at least one clk
   edge. The port select holds scan data, which reaches ``A_BIST_EN`` when
   ``test_mode`` falls, and that edge clears it while every memory enable is
   held low. The SRAMs may have been written in capture cycles, so a clear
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
a wrong length fails. In run R8 every chain was measured at its stitched
length with no mismatch.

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
head second entries        second entry of head 1 of the low sorter node
event queue                the event queue
histogram counts           tile 1
histogram addresses        tile 0
SRAM output registers      ``u_mem0``
=========================  ==========================================================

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

Two planted faults are seen to fail the check: the enable input of counter
3's gate tied low, and counter 3's test enable left on the ``test_mode``
net. On release 2.0's wiring, where ``test_mode`` opens every gate in
capture, the same check fails on the groups without a load condition of
their own, which load with their enable low, while the counter with its
enable tied low passes.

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
check starts it unknown. In run R8 the check passed on the patched RTL, its
synthesized netlist and the final netlist.

6 Clock gate checks
===================

A register behind a clock gate keeps its RTL load condition, and the gate's
enable covers it (functional specification, section 14.2). The lockstep check
runs each of the 13 runs of the chip bench with the gated RTL (in release 2.1,
the patched RTL) beside the ungated RTL of release 1.1 and compares, at every clk edge, every register of
a gate whose enable is its load condition, the CFD channel outputs (the
timestamp only with a valid hit, since the CFD data registers keep the last
hit's values) and the chip's outputs. A counter enable without its clear,
and the event queue bit that the mutant check's survivor holds at 1, each
fail it in runs where the chip bench passes. In run R8 all 13 runs passed,
with 3.1 to 11.3 million comparisons each.

The RTL scan enable check loads SCAN_MODE through the TAP on the RTL and
checks, at every clk edge, that every gate's test enable is the scan enable,
that every gate passes clk in shift and only with its enable in capture and
while the TAP is in reset, and that every SRAM enable is held low in shift.
It fails on the scan enable held low, the mutant check's survivor, on the pad
alone driving the scan enable, and on release 2.0's RTL. In run R8 it passed
on the patched RTL.

The enable duty of every gate over the saturated window of the workload is
measured on the RTL by a register dump (``make activity``). Setup and hold at
every gate enable are timed by the sign-off command in every mode at every
corner, and the flow reports the worst of them at each stage.

7 Not checked
=============

The following items were not checked in run R8.

- No ATPG pattern set exists, so no stuck-at or transition fault coverage is
  known. The chains were shifted on the final netlist, and the capture check
  of section 4.6 simulates capture with its own patterns, which are not
  graded for faults.
- The capture check of section 4.6 observes each gate's enable and latch
  in capture, but no pattern set is graded for faults in the enable logic,
  so faults there are covered only as far as the capture check's patterns,
  the functional bench and the lockstep check of section 6 reach them.
- The BIST detects the faults of March C- with two data backgrounds. It was
  run on the simulation model of the macro, not on the macro's own circuit.
- In release 1.0, when ``rst_n`` stops a BIST, ``A_BIST_EN`` falls next to an
  access, which the macro datasheet does not allow (functional
  specification, section 8.4). The bench's runs show that a clear, a
  sustained workload and a second BIST then pass, but the macro's own
  behaviour in that case is not characterized. With the macro model's error,
  mbist_fault, mbist_reset, mbist_power_up and mbist_scan_mode fail on release
  1.0 and pass on the release 1.1 RTL and final netlist (run R6).
- The tap run, which mbist_tap_reset and mbist_scan_mode contain, leaves
  ``SCAN_MODE`` with ``rst_n`` high, against step 8 of section 4.4. The
  chains hold zeros then, so the port select stays low, but the bench does
  not follow the tester rule there.
- The sign-off command's bench runs mbist_power_up from one random start
  (seed 1), which powers the port select up at 0. Starts that power it up at
  1 in every macro (seeds 3, 4 and 8) passed when run by hand, and the
  gate-level runs start from unknown, all-ones and random states.
