.. ===========================================================================
.. interface.rst
.. Aberdovey-TDC pins, SPI registers and TAP
.. ===========================================================================

=====================================
Aberdovey-TDC interface specification
=====================================

1 Pins
======

The chip has 88 pads: 70 signal pads, five VDD and five VSS core supply pads,
and four IOVDD and four IOVSS I/O supply pads. The following table lists the
signal pins. Inputs use ``sg13g2_IOPadIn``.

=================  =====  ======  ======================  ===============================
pin                dir    edge    pad cell                function
=================  =====  ======  ======================  ===============================
adc0_data[9:0]     in     west    sg13g2_IOPadIn          muon ADC sample
adc_clk            in     west    sg13g2_IOPadIn          forwarded ADC clock, 100 MHz
adc1_data[9:0]     in     north   sg13g2_IOPadIn          positron ADC 1
adc2_data[9:0]     in     north   sg13g2_IOPadIn          positron ADC 2
adc3_data[9:0]     in     south   sg13g2_IOPadIn          positron ADC 3
adc4_data[9:0]     in     south   sg13g2_IOPadIn          positron ADC 4
clk                in     east    sg13g2_IOPadIn          core clock, 150 MHz (120 MHz in
                                                          release 2.1)
rst_n              in     east    sg13g2_IOPadIn          chip reset, active low
spi_sclk           in     east    sg13g2_IOPadIn          SPI clock, up to 10 MHz
spi_cs_n           in     east    sg13g2_IOPadIn          SPI select, active low
spi_mosi           in     east    sg13g2_IOPadIn          SPI data in
spi_miso           out    east    sg13g2_IOPadOut16mA     SPI data out
jtag_tck           in     east    sg13g2_IOPadIn          TAP clock, up to 10 MHz
jtag_tms           in     east    sg13g2_IOPadIn          TAP mode select
jtag_tdi           in     east    sg13g2_IOPadIn          TAP data in
jtag_tdo           out    east    sg13g2_IOPadTriOut16mA  TAP data out, driven in Shift-IR and Shift-DR
jtag_trst_n        in     east    sg13g2_IOPadIn          TAP reset, active low
status[7:0]        out    east    sg13g2_IOPadOut16mA     status, or scan_out in test_mode
=================  =====  ======  ======================  ===============================

The following table lists the status pins in functional mode. Each is a
clk-domain register.

=========  =====================================================================
pin        meaning
=========  =====================================================================
status[0]  run_active
status[1]  run_busy
status[2]  clear_busy
status[3]  bist_active
status[4]  bist_done
status[5]  bist_fail, the OR of the ten fail bits
status[6]  refused, the OR of the REFUSED register
status[7]  lost, set when a hit is lost or an event overflows the ring, cleared by a clear
=========  =====================================================================

A status pin settles within two clk periods of the clk edge at its pad at
which it changes, 13.3 ns at 150 MHz and 16.7 ns at 120 MHz, and then holds
its value for at least two clk periods. A change of status[6] in the cycle
after its previous change reaches the pin one cycle later. Release 2.1 has
no such hold, and its status[6] can show a value for one clk period only. The
status pin that an accepted command sets changes within six clk periods of the
spi_sclk rise of its last bit. rst_n clears the status pins at once, whatever
their hold. The pins are levels to be read through synchronizers, and they are
not timed for sampling on clk.

The following table gives every pad of the chip with its signal, pad cell and
centre. The order along an edge counts from the south end on the west and
east edges and from the west end on the north and south edges. Centres are
in um from the die origin. The table is generated from the final DEF by
``make pads``, which also writes it as ``doc/pads.csv``.

.. include:: pads.rst

2 SPI
=====

2.1 Frames
----------

The SPI slave uses mode 0: ``spi_sclk`` idles low, both sides sample on the
rising edge and change on the falling edge, most significant bit first. A frame
starts at a fall of ``spi_cs_n`` and ends when it rises. The slave oversamples
its three inputs in the clk domain through two-flop synchronizers. Each
``spi_sclk`` level must last at least 50 ns, and the first rise of ``spi_sclk``
must follow the fall of ``spi_cs_n`` by at least 20 ns. ``spi_cs_n`` stays
high for at least 50 ns between frames, and rises at least 50 ns after the
last fall of ``spi_sclk``. ``spi_miso`` changes
at most 37 ns after a fall of ``spi_sclk`` at the slow corner, so it is valid
at the next rise. ``spi_miso`` is low outside the read data.

===========  ======  =====================================================
frame        bits    content
===========  ======  =====================================================
write        56      command 0x02, address[15:0], data[31:0]
read         64      command 0x03, address[15:0], 8 turnaround bits, data[31:0] on spi_miso
===========  ======  =====================================================

A write takes effect when its last data bit is sampled. A read is issued when
the last address bit is sampled, and its data is the value at that moment. A
frame with another command, or one that ends before the last address bit of a
read or the last data bit of a write, has no effect. Bits after the end of a
frame are ignored until ``spi_cs_n`` rises.

2.2 Registers
-------------

Registers are 32 bits wide at word addresses. Unlisted addresses read as 0 and
ignore writes. Configuration registers (CFG) are refused while ``run_busy`` is
set. Counters saturate at 2^32 - 1 and are zeroed by a clear.

=========  ===================  ===========  ============  ===================================
address    name                 access       reset         content
=========  ===================  ===========  ============  ===================================
0x0000     ID                   RO           0xAB0D0001    chip identifier
0x0001     CONTROL              WO, reads 0  -             bit 0 RUN_START, bit 1 RUN_STOP, bit 2 CLEAR
0x0002     STATUS               RO           0x00000040    bit 0 run_active, 1 run_busy, 2 clear_busy, 3 bist_active, 4 bist_done, 5 bist_fail, 6 hist_dirty, 7 lost
0x0003     REFUSED              RW1C         0             bit 0 config, 1 run start, 2 clear, 3 readout, 4 MBIST_RUN, 5 several commands
0x0004     GATE_START           CFG          0x00000000    gs, signed, timestamp units
0x0005     GATE_END             CFG          0x00040000    ge, signed, timestamp units (1,024 samples)
0x0006     BIN_SHIFT            CFG          0x00000008    bits 4:0, bin width 2^bin_shift units
0x0007     CFD_SHAPE            CFG          0x00000082    bits 3:0 delay D, bits 7:4 atten A (fraction A/16)
0x0008+c   THRESHOLD[c]         CFG          0x000003FF    bits 9:0, channel c = 0 to 4
0x0010+c   BASELINE[c]          CFG          0x00000000    bits 9:0, channel c = 0 to 4
0x0020+c   HITS[c]              RO           0             hits found by CFD channel c
0x0028+c   LOST[c]              RO           0             hits of channel c dropped at a full FIFO
0x0030     EVENTS_ACCEPTED      RO           0             accepted events
0x0031     EVENTS_PILEUP        RO           0             events vetoed for pile-up, beside a dropped muon too
0x0032     EVENTS_EOR           RO           0             events vetoed at the end of run
0x0033     EVENTS_OVERFLOW      RO           0             events vetoed for ring overflow
0x0034     BIN_OVERFLOW         RO           0             hits dropped with a bin of 2,048 or more
0x0035     HITS_BINNED          RO           0             hits added to the histogram
0x8000+    HIST                 RO           undefined     count of bin ``a[10:0]`` of positron channel ``a[12:11]`` (chip channel a[12:11] + 1), addresses 0x8000 to 0x9FFF
=========  ===================  ===========  ============  ===================================

Bits outside a field are ignored by writes and read as 0. A CONTROL write
with exactly one of bits 2:0 set issues that command. A CONTROL write with
none of bits 2:0 set has no effect. A run is held for at least 64 clk cycles
after its start, so a stop that comes earlier takes effect at the 64th cycle.
A refused histogram readout returns 0.

3 TAP
=====

The TAP uses the TAP controller, instruction-register capture, BYPASS and
IDCODE rules of IEEE 1149.1. It has no boundary-scan register and no EXTEST or
SAMPLE/PRELOAD instruction, so it does not conform to the standard. Its
instruction register is 4 bits wide, captures 0b0101 and selects IDCODE at
reset. Every unlisted code, 0x0 included, selects BYPASS. TDO changes on the
falling edge of TCK and is enabled only in Shift-IR and Shift-DR.

============  ======  =========  =====================================================
instruction   code    register   action
============  ======  =========  =====================================================
IDCODE        0x1     32 bits    0x1AB0D001: version 1, part 0xAB0D, manufacturer field zero
SCAN_MODE     0x2     BYPASS     test_mode is high while this instruction is current
MBIST_RUN     0x3     BYPASS     Update-IR requests a BIST
MBIST_STATUS  0x4     13 bits    captured at Capture-DR, bit 0 shifted out first
BYPASS        0xF     1 bit      none
============  ======  =========  =====================================================

The following table lists the MBIST_STATUS bits.

=========  ==================================================================
bits       content
=========  ==================================================================
0          done: the last accepted BIST has finished
1          active: a BIST is running
2          refused: the last request was refused, cleared by an accepted
           MBIST_RUN and by rst_n, not by a TAP reset
12:3       fail[9:0]: macro ``i`` failed in the last BIST
=========  ==================================================================

4 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

=========================================================  ==================================================================
case                                                       outcome
=========================================================  ==================================================================
two hits on one histogram word in flight                   the second takes the forwarded word, both are counted
readout, clear or configuration write in a run             refused and flagged, also during the drain
run start during a clear or a BIST                         refused and flagged
MBIST_RUN during a run, its drain or a clear               refused, flagged in REFUSED and MBIST_STATUS
MBIST_RUN during a BIST                                    refused, the running BIST continues
SPI frame during rst_n                                     ignored; a frame whose spi_cs_n fell before the release is ignored
TAP reset during a BIST                                    the BIST continues; its status is read again after the TAP reset
rst_n during a BIST                                        the BIST stops; done and fail are cleared
MBIST_RUN pending or raised during rst_n                   dropped, also when loaded within two tck edges after rst_n rises
MBIST_RUN while a readout is issued or waits for its word  the readout is served and MBIST_RUN is refused
run start or clear accepted, and MBIST_RUN, in one cycle   the command is taken and MBIST_RUN is refused
two muons within the pile-up window                        both events vetoed
full sorter FIFO or muon FIFO                              the hit is dropped and counted in LOST; a dropped muon vetoes the
                                                           events around it, counted in EVENTS_PILEUP
full pending-event queue                                   the merge waits; no hit is dropped unless a FIFO fills
full ring                                                  the event is vetoed for ring overflow
stop and start in one CONTROL write                        refused as several commands
counter read during a run                                  the value when the read is issued
=========================================================  ==================================================================
