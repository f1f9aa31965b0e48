.. ===========================================================================
.. test.rst
.. TAP, memory BIST, scan and reset tests
.. ===========================================================================

==================================
Aberdovey-TDC test description
==================================

1 Design for test
=================

Aberdovey-TDC is tested through its IEEE 1149.1 TAP. The TAP starts a March C-
memory BIST on all ten SRAMs and reads its result, and it puts the chip into
scan mode, in which eight scan chains load and unload through ADC and status
pads. The TAP's own registers are not on the chains and are tested through its
pins with IDCODE and BYPASS. A four-state simulation checks that reset leaves
no control signal unknown.

The TAP runs at up to 10 MHz. TDI and TMS must be valid 40 ns after the rising
edge of ``jtag_tck`` at the latest, and TDO changes on the falling edge and is
valid 35 ns before the next rising edge. ``jtag_trst_n`` must be high for every
test here, and the board or tester holds it low otherwise.

2 Test access port
==================

2.1 Instructions
----------------

The instruction register is 4 bits wide. It captures 0b0101 in Capture-IR and
selects IDCODE at reset, and every code that is not listed selects BYPASS. The
following table lists the instructions as the interface specification defines
them, with the register that each places between TDI and TDO.

============  ======  ==============  ======  ===============================================
instruction   code    data register   length  action
============  ======  ==============  ======  ===============================================
IDCODE        0x1     IDCODE          32      captures 0x1AB0D001
SCAN_MODE     0x2     BYPASS          1       ``test_mode`` is high while it is current
MBIST_RUN     0x3     BYPASS          1       Update-IR requests a BIST
MBIST_STATUS  0x4     MBIST_STATUS    13      captures the BIST status at Capture-DR
BYPASS        0xF     BYPASS          1       none
============  ======  ==============  ======  ===============================================

Every register shifts its bit 0 out first. The following table lists the bits
of MBIST_STATUS.

=======  =================================================================
bits     content
=======  =================================================================
0        done, the last accepted BIST has finished
1        active, a BIST is running
2        refused, the last request was refused
12:3     fail[9:0], bit 3 + i set when macro i failed in the last BIST
=======  =================================================================

2.2 Scans
---------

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
   ``jtag_tck`` in Run-Test/Idle and crosses into the clk domain.
3. Load MBIST_STATUS while the BIST runs.
4. Wait at least 10,260 clk cycles in Run-Test/Idle, or read MBIST_STATUS
   repeatedly, until done is 1 and active is 0. Done rises one cycle before
   active falls, so a read between the two shows both set.
5. Read MBIST_STATUS. A pass reads 0x0001. The refused bit shows a request
   that came while the chip was busy, and REFUSED bit 4 is then set as well.
6. Clear the histogram before the next run, because the macros hold a March
   background and ``hist_dirty`` is set.

3.2 Cycle budget
----------------

The following table gives the time of each step in core cycles, at 12 core
cycles per ``jtag_tck`` period. The load of MBIST_STATUS takes 10 periods
while the BIST runs and adds nothing to the total. The whole test must stay
under 50,000 core cycles, and its measured length stands in the README's table
of targets.

=================================================  ===========  ===========
step                                               tck          core cycles
=================================================  ===========  ===========
TAP reset and move to Run-Test/Idle                6            72
load MBIST_RUN                                     10           120
raise the request                                  1            12
request into clk and BIST start                                 3
March C-, 2 backgrounds x 10 operations x 512                   10,240
BIST sequencing, start and guard cycles to done                 8
load MBIST_STATUS during the BIST                  0            0
status into tck                                    3            36
read MBIST_STATUS                                  18           216
total                                              38           10,707
=================================================  ===========  ===========

3.3 Failing macro
-----------------

Each SRAM wrapper compares its registered output word with the expected word
and keeps a sticky fail bit. The fail bit of macro i is MBIST_STATUS bit 3 + i,
and the macro index is the one of the table in the functional specification,
section 12 (Memories). For example, 0x0009 names macro 0, bank 0 of positron
channel 0 in tile 1, and 0x1001 names macro 9 of the pending-hit ring. Status
pin status[5] shows the OR of the ten fail bits. The fail bits are cleared when
a BIST starts and by ``rst_n``.

4 Scan
======

4.1 Procedure
-------------

Every clk and adc_clk flip-flop is a scan flip-flop on one of eight chains,
whose lengths differ by at most 1%. A lockup latch follows the last flip-flop of
a clock domain wherever a chain passes to the other domain, and adds no shift
cycle. In test mode the clock gates are open, ``rst_n`` drives every clk and
adc_clk reset directly, the SRAM BIST port is off, and every SRAM enable is
held low while scan enable is high. The procedure is as follows.

1. Power up with ``rst_n`` and ``jtag_trst_n`` low, then release
   ``jtag_trst_n`` with ``jtag_tck`` running at 10 MHz.
2. Load SCAN_MODE. ``test_mode`` is high from Update-IR. Keep TMS low so that
   the TAP stays in Run-Test/Idle, and keep ``jtag_trst_n`` high.
3. Hold ``rst_n`` high while shifting. A low ``rst_n`` clears every scan
   flip-flop at once.
4. Shift with scan enable (``adc0_data[9]``) high. Drive the eight scan-in pads
   and pulse clk and adc_clk together at 25 MHz. Chain i appears on status[i],
   and a chain of L flip-flops is loaded in L cycles.
5. Capture with scan enable low and one pulse of clk and adc_clk together.
6. Unload each pattern while the next one is loaded.
7. Leave test mode by resetting the TAP or loading another instruction, and
   then apply ``rst_n``. The SRAMs may have been written in capture cycles, so
   a clear must precede the next run.

The tester drives clk and adc_clk in phase with a period of 40 ns. It changes
the scan inputs and scan enable between 1 ns and 10 ns after a rising edge, and
it strobes the scan outputs 10 ns before the next rising edge.

4.2 Chains
----------

The chains are stitched by placement, in stripes from south to north that go
to their scan-in pads in the same order. The following table lists the chains.
Lengths count flip-flops.

=====  ================  ==============  ========================
chain  scan-in pad       scan-out pad    length
=====  ================  ==============  ========================
0      adc0_data[0]      status[0]       see the README's table
1      adc0_data[1]      status[1]       see the README's table
2      adc1_data[0]      status[2]       see the README's table
3      adc1_data[1]      status[3]       see the README's table
4      adc1_data[2]      status[4]       see the README's table
5      adc3_data[0]      status[5]       see the README's table
6      adc3_data[1]      status[6]       see the README's table
7      adc3_data[2]      status[7]       see the README's table
=====  ================  ==============  ========================

Scan enable enters on ``adc0_data[9]``. The other ADC data pads feed their
capture registers in capture cycles, so the tester drives them as the patterns
give.

4.3 Shift test
--------------

A scan shift simulation of the final netlist checks every chain. It loads
SCAN_MODE through the TAP and drives clk and adc_clk from one 25 MHz clock.
Four patterns (zeros, ones, alternating bits and pseudo-random bits that differ
between chains) are each shifted for as many cycles as the longest chain plus
16, through all eight chains at once. The length of a chain is measured as the
delay of the first one that leaves it, and every later bit must be the bit sent
that many cycles earlier. The measured lengths must equal the lengths of the
stitch report, so a cut chain, two crossed chains or a wrong length fails.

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
registers and the timestamps held in the pipeline.
