.. ===========================================================================
.. specification.rst
.. Aberdovey-TDC functional specification
.. ===========================================================================

==========================================
Aberdovey-TDC functional specification
==========================================

1 Design
========

Aberdovey-TDC time-stamps pulses from five external 10-bit ADCs with a digital
constant-fraction discriminator (CFD) and histograms positron times against the
muon that opened each event. Channel 0 carries the muon start counter and
channels 1 to 4 the positron counters. The chip is one flat block, ``aberdovey``,
in IHP SG13G2 with 88 pads, ten 512 x 64 single-port SRAMs and a core clock of
120 MHz. Production test uses eight scan chains, a March C- memory BIST on every
SRAM's BIST port and an IEEE 1149.1 TAP.

Samples are captured beside their pads on the ADC's forwarded clock and cross
into the core clock through one sample FIFO per channel. Each CFD channel turns
its samples into 44-bit timestamps. A merge sorter orders the four positron
streams into one stream, the gate unit assigns positron hits to muon events and
holds them in a pending-hit ring until each event is decided, and the histogram
unit counts accepted hits in 2,048 bins per positron channel. An SPI slave
configures the chip and reads the histograms between runs.

The pins, the SPI protocol, the registers and the TAP are given in the
interface specification. This document gives the function
behind them.

2 Data formats
==============

2.1 Timestamp
-------------

A timestamp is 44 bits wide. Bits 43:8 hold the index of a sample within the
run, and bits 7:0 hold the fraction of a sample in units of 1/256. One unit is
39.0625 ps. The first sample written after a run start has index 0. The index
wraps after 2^36 samples (687 s), so every comparison of two timestamps ``a``
and ``b`` uses the modular difference: ``a`` is earlier than ``b`` when bit 43
of ``(a - b) mod 2^44`` is set. Gate limits and the end of run are compared in
the same way.

2.2 Hit and stream
------------------

The following table lists the fields that pass between units.

====================  =======  ===================================================
field                 bits     meaning
====================  =======  ===================================================
``ts``                44       timestamp of the hit
``ch``                2        positron channel 0 to 3 (chip channels 1 to 4)
``wm``                44       watermark: no hit that the stream delivers in this
                               cycle or later is earlier than ``wm``
``eor``               1        end of run: the stream holds no hit and delivers no
                               more in this run; it counts as later than any hit
====================  =======  ===================================================

A stream offers a hit with ``valid`` and, where it can be held back, moves it
when ``valid`` and ``ready`` are both high in one cycle. While ``valid`` is
high, ``eor`` is low and ``wm`` is not later than ``ts``. Once ``eor`` is set it
stays set until the next run start, and ``wm`` then keeps the last value that
the stream published.

2.3 Ring entry
--------------

A ring entry is 16 bits: bits 10:0 hold the bin, bits 12:11 the positron
channel and bits 15:13 are zero. Four entries share a 64-bit ring word, entry
``k`` of a word in bits ``16k+15:16k``.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The following table lists the clocks.

=========  ===========  =========  ===============================================
clock      source pin   period     use
=========  ===========  =========  ===============================================
clk        clk          8.333 ns   core, SPI oversampling, SRAMs, BIST
adc_clk    adc_clk      10.0 ns    ADC capture registers and FIFO write side
tck        jtag_tck     100 ns     TAP
=========  ===========  =========  ===============================================

The three clocks are asynchronous to one another. The SPI inputs are sampled in
the clk domain through two-flop synchronizers. Every crossing between clocks
uses a ``sync_cell`` (two flip-flops) or a Gray-coded FIFO pointer that passes
through one.

3.2 Resets
----------

``rst_n`` asserts asynchronously in every clk and adc_clk register. It is
released through a two-flop synchronizer in each of the two domains, so each
domain leaves reset on the second rising edge of its own clock after ``rst_n``
rises. ``rst_n`` does not reset the TAP, the SRAM contents or the ADC capture
registers, which hold data only. After ``rst_n`` every register of the
interface specification holds its reset value, no run is active, the histogram
contents are undefined and ``hist_dirty`` is set, so that a clear must precede
the first run.

``jtag_trst_n`` asserts asynchronously in every tck register and is released
through a two-flop synchronizer on tck. It returns the TAP to Test-Logic-Reset
with IDCODE selected and ``test_mode`` low. It does not disturb a run, a clear
or a BIST in progress. A BIST request that has not yet been taken by the core
is withdrawn.

The minimum low time of each reset follows from what it must clear. Both
resets assert asynchronously, so every register is cleared within the reset
tree's delay, which is below 2 ns at the slow corner, and no clock needs to run
while the reset is low. The minimum lengths below add margin for the pad and
tree and keep one full period of the faster clock of each domain inside the
pulse, so that no register samples a half-cleared state.

============  ===================  ===========================================
reset         minimum low time     reason
============  ===================  ===========================================
rst_n         20 ns                two adc_clk periods, covering both domains
jtag_trst_n   100 ns               one tck period
============  ===================  ===========================================

After ``rst_n`` rises, the clk domain accepts SPI traffic from the third clk
edge on. A frame is started only by a fall of ``spi_cs_n`` seen after reset,
so a frame that was already running while reset was released is ignored until
``spi_cs_n`` returns high. The board must hold ``jtag_trst_n`` low together
with ``rst_n`` at power-up and whenever the TAP is unused, because the pads
have no pull resistors and the instruction register powers up at random.

3.3 Modes
---------

The following table lists the modes, each with its own constraints.

=============  ========================================  ==========================
mode           clocks                                    case analysis
=============  ========================================  ==========================
func           clk, adc_clk, tck as in 3.1               test_mode = 0
mbist          as func                                   test_mode = 0, BIST active
scan_shift     clk and adc_clk at 40 ns, tck at 100 ns   test_mode = 1, scan_en = 1
scan_capture   as scan_shift                             test_mode = 1, scan_en = 0
=============  ========================================  ==========================

In ``test_mode`` the reset synchronizers are bypassed so that ``rst_n`` drives
every clk and adc_clk reset directly, clock gates are held open, the ADC and
status pads carry the scan chains (section 8.2), the SRAM BIST enable is held
at 0 and, while ``scan_en`` is high, every SRAM enable is held low.

4 Sample path
=============

4.1 Capture and sample FIFO
---------------------------

Each ``adc_rx`` unit registers its ten data pins on the rising edge of
``adc_clk`` and writes the registered sample into an 8-entry asynchronous FIFO
while the common write enable is high. The FIFO pointers are Gray-coded and
cross through ``sync_cell`` instances. The core reads at 120 MHz and the ADC
writes at 100 MHz, so the FIFO never fills while its CFD channel runs.

4.2 Run enable
--------------

One register in the adc_clk domain, ``run_wr_en``, drives the write enables of
all five FIFOs. It follows ``run_req`` from the register file through one
two-flop synchronizer, so every channel starts and stops on the same adc_clk
edge and every channel's sample index refers to the same instant. ``run_wr_en``
is synchronized back into the clk domain as ``run_wr_ack``. A channel has seen
its last sample once ``run_wr_ack``, after it has been high in this run, has
been low for two clk cycles and its FIFO is empty. Both the Gray write pointer and ``run_wr_ack`` pass through
two-flop synchronizers from registers that changed no later than the adc_clk
edge that ended the run, and the extra cycle covers a write pointer that settles
one cycle after the acknowledge.

5 CFD channel
=============

5.1 Algorithm
-------------

Each channel processes its samples ``s[n]``, ``n = 0, 1, 2, ...``, in order, with
the configuration of the interface specification: ``baseline`` and
``threshold`` (10 bits, per channel), ``delay`` D (4 bits) and ``atten`` A
(4 bits, the fraction A/16), common to all channels. All arithmetic is exact
integer arithmetic.

::

   x[n]  = s[n] - baseline                          11-bit signed
   xd[n] = x[n - D]  if n >= D, else 0
   y[n]  = 16 * xd[n] - A * x[n]                    delayed minus attenuated
   before n = 0: armed = 0, holdoff = 0, y_prev = 0

   for each n:
     if armed and y_prev < 0 and y[n] >= 0:
       q  = min(255, floor(256 * (-y_prev) / (y[n] - y_prev)))
       emit ts = ((n - 1) << 8) + q   (mod 2^44)
       armed = 0, holdoff = 1
     else if not armed and not holdoff and x[n] >= threshold:
       armed = 1
     else if holdoff and x[n] < threshold:
       holdoff = 0
     y_prev = y[n]

A sample that arms the channel is not itself tested for a crossing. The
comparison with ``threshold`` treats ``threshold`` as an unsigned 10-bit value
against the signed ``x[n]``. The quotient is formed by an 8-stage pipelined
restoring divide, one bit a stage.

5.2 Watermark and end of run
----------------------------

A channel's watermark is ``(m - 1) << 8`` for the oldest sample index ``m`` that
it may still turn into a hit. It is kept as a sample index that steps as each
sample leaves the last pipeline stage, so it always covers the samples still
in flight. A channel that has
seen its last sample (section 4.2) and has emptied its pipeline sets ``eor``.
Its final watermark is then ``(N - 1) << 8``, where N is the number of samples
in the run, which is the timestamp of the last sample ``T_last``.

5.3 Output
----------

A CFD channel never stalls. Channel 0 delivers muon hits to the gate unit's
muon FIFO and channels 1 to 4 deliver positron hits to their sorter input FIFOs.
A hit that finds its FIFO full is dropped and counted in the channel's ``LOST``
counter. Every emitted hit, dropped or not, is counted in its ``HITS`` counter.
The clock of each CFD channel is gated off while no run is active or draining.

6 Merge sorter
==============

The sorter holds one input FIFO of ``SORT_FIFO_DEPTH`` hits (4 to 16, 8 by
default) per positron channel, placed beside the channel, and a two-level tree
of compare-and-select nodes in the hub. Each FIFO feeds a two-entry head buffer
at its node, which covers the round trip of a pop.

A node outputs the earlier of its two heads, and of two equal heads the one of
the lower channel. When only one side holds a head, it outputs that head if the
other side is at ``eor``, or else if the head is earlier than the other side's
watermark, or not later than it when the head is on the lower side. A node
forwards as its own watermark the earlier of its held heads and incoming
watermarks (``eor`` counting as later than any value), delayed by its own
latency, and sets ``eor`` once both inputs are at ``eor`` and it holds nothing.
The sorter therefore never waits on an idle channel and never emits out of
order. Its output delivers one hit per cycle while hits are waiting and the gate
unit is ready.

7 Gate unit and histogram
=========================

7.1 Gates and events
--------------------

``gate_start`` (gs) and ``gate_end`` (ge) are signed 32-bit values in timestamp
units, sign-extended to 44 bits. A muon at ``tm`` opens a gate from ``tm + gs``
up to, but not including, ``tm + ge``. A positron hit ``t`` of channel ``c`` lies
in the gate when ``tm + gs <= t < tm + ge`` (modular). Its bin is
``(t - tm - gs) >> bin_shift``. A hit whose bin is 2,048 or more is dropped and
counted in ``BIN_OVERFLOW`` when it is classified, whatever the outcome of its
event.

The pile-up window is ``W = max(ge, ge - gs)``. An event is vetoed for pile-up
when another muon of the same run lies less than ``W`` before or after its muon.
The window covers both a second muon inside the gate and two gates that
overlap, for either sign of ``gs``, so at most one accepted gate is open at any
time and every hit belongs to at most one accepted event. A configuration with
``ge <= gs`` opens no gate.

An event whose gate has not closed by the last sample of the run, that is with
``tm + ge`` later than ``T_last``, is vetoed at the end of run. An event whose
hits cannot all be stored in the ring is vetoed for ring overflow. Each decided
event is counted once, in ``EVENTS_ACCEPTED`` or, in this order of priority, in
``EVENTS_PILEUP``, ``EVENTS_EOR`` or ``EVENTS_OVERFLOW``. Every hit of an accepted
event whose bin is below 2,048 increments ``hist[c][bin]`` by one, saturating at
2^32 - 1, and is counted in ``HITS_BINNED`` even when its bin is saturated. A
configuration with ``W <= 0`` has no pile-up.

7.2 Merge and decision
----------------------

The gate unit merges the muon stream (the lower side), keyed at ``tm + gs``,
with the sorted positron stream by the node rule of section 6, so that a hit before its muon is
seen in order when ``gs`` is negative. At equal keys the muon is merged first,
so a hit at exactly ``tm + gs`` belongs to that muon's gate. Muons enter through a 4-entry muon FIFO.
A merged muon opens a new pending event and is compared with the previous muon
for pile-up, which marks both events. A merged positron hit is classified
against the latest muon's gate and, when inside it, written to the ring under
that muon's event.

A pending event of muon ``tm`` is decided once the watermark at the output of
the gate unit's own pipeline is not earlier than ``tm + gs + W``. An event
already marked for pile-up is decided at once, because its outcome can no
longer change, and the hits that arrive for it are not written to the ring.
This also keeps a burst of muons closer than ``W`` from filling the queue with
events that wait on one another. By then every
positron before ``tm + ge`` and every muon before ``tm + W`` has passed, whatever
the sign of ``gs``. At the end of run that watermark counts as later than any
hit. Decided events leave in order of their muons. The hits of an accepted event
are read from the ring and handed to the histogram; the hits of a vetoed event
are skipped.

The pending-event queue holds eight events. While it is full the merge waits,
which holds back the sorter; hits are then held in the sorter FIFOs and are
lost only if those fill.

7.3 Pending-hit ring
--------------------

The ring holds 4,096 entries in two 512 x 64 SRAMs (macros 8 and 9), ring word
``w`` in macro ``8 + w[0]`` at word address ``w[9:1]``. Entries are written one
at a time with the SRAM bit mask. Writes take priority over reads. An event
whose next entry finds the ring full is vetoed for ring overflow and writes no
further entries.

7.4 Histogram
-------------

The dispatcher takes at most one hit every two cycles, on alternate cycles, and
sends it to the tile of its channel. A tile holds two banks; the bank is
``bin[0]``, the word address ``bin[10:2]`` and the 32-bit half ``bin[1]``. A
read is issued in cycle k, the word is registered at the macro at the end of
cycle k+1, incremented in cycle k+2 and written back in cycle k+3. Because
issue slots alternate, a bank never sees a read and a write in the same cycle.
A hit whose word is still being written takes the forwarded word, so two hits
on one word in consecutive slots count two.

Histogram channel ``c`` (0 to 3) is held in macros ``2c`` (bank 0) and ``2c + 1``
(bank 1).

8 Test
======

8.1 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its
instructions and data registers are listed in the interface specification.
``SCAN_MODE`` sets ``test_mode`` from Update-IR until another instruction is
loaded or the TAP is reset. ``MBIST_RUN`` raises a request at Update-IR, which
crosses into the clk domain by a four-phase handshake. The TAP's own registers
are not on the scan chains.

8.2 Scan
--------

Every clk and adc_clk flip-flop is replaced by ``sg13g2_sdfrbpq_1`` after the
floorplan and stitched by placement into eight chains whose lengths differ by
at most 1%. A lockup latch ``sg13g2_dllrq_1`` follows the last flip-flop of
each domain where a chain passes from one clock domain to the other. In
``test_mode`` the pads carry the chains as the following table shows.

================  ====================  =====================================
scan signal       pad                   edge
================  ====================  =====================================
scan_en           adc0_data[9]          west
scan_in[1:0]      adc0_data[1:0]        west
scan_in[4:2]      adc1_data[2:0]        north
scan_in[7:5]      adc3_data[2:0]        south
scan_out[7:0]     status[7:0]           east
================  ====================  =====================================

8.3 Memory BIST
---------------

The BIST controller runs March C- on all ten macros in parallel through their
BIST ports::

   up/down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up/down (r0)

It runs twice, with a solid background (0 = all zeros) and a checkerboard
background (0 = 0x5555_5555_5555_5555), 10 x 512 operations each, one
operation a cycle. The write data and the expected data are formed from two
nets each, one for the even and one for the odd bits, and the bit masks are held
at all ones. ``A_BIST_EN`` rises and falls with every memory enable low for one
cycle before and after the change. Each wrapper compares its registered output
word with the expected word in the cycle after the output register is loaded,
and sets its sticky fail bit on a mismatch. The fail bits are cleared when a
BIST starts. The whole BIST takes 10,240 operation cycles plus at most 32
cycles of sequencing.

A BIST is accepted only while ``run_busy`` and ``clear_busy`` are low. While it
runs, run start, clear, readout and another BIST are refused. After a BIST the
macros hold a March background, so ``hist_dirty`` is set and a run start is
refused until a clear has completed.

9 Run control
=============

9.1 Run start and stop
----------------------

A run start is accepted while ``run_busy``, ``clear_busy``, ``bist_active`` and
``hist_dirty`` are all low. It sets ``run_active`` and ``run_busy``, clears the
sorter, the gate unit, the CFD state and the sample indices, and raises
``run_req``.

A run stop is a drain. It clears ``run_active`` and ``run_req``; all channels
then stop writing on one adc_clk edge (section 4.2). Each CFD channel publishes
``eor`` with its final watermark once its last sample has passed, the sorter
and the gate unit pass ``eor`` on behind their last hits, events still open at
the last sample are vetoed, and the ring and the histogram pipeline empty.
``run_busy`` stays set until all of this has happened. A stop while no run is
active is ignored. ``adc_clk`` must run throughout a run and its drain.

9.2 Clear and readout
---------------------

A clear writes zero to all eight histogram banks in parallel over 512 cycles
and zeroes the event and hit counters. ``clear_busy`` is set from the accepted
command until the last write, and ``hist_dirty`` is cleared when it ends. A
readout reads one 32-bit bin through the tile's port.

9.3 Refusals
------------

The following table lists when a request is refused. A refused request has no
effect other than setting its bit in the ``REFUSED`` register.

==================  ==================================================================
request             refused while
==================  ==================================================================
configuration write ``run_busy``
run start           ``run_busy``, ``clear_busy``, ``bist_active`` or ``hist_dirty``
clear               ``run_busy``, ``clear_busy`` or ``bist_active``
histogram readout   ``run_busy``, ``clear_busy`` or ``bist_active``
MBIST_RUN           ``run_busy``, ``clear_busy`` or ``bist_active``
several commands    always, when one CONTROL write sets more than one command bit
==================  ==================================================================

10 Unit interfaces
==================

The following table lists the units, their instances and their clocks. The
ports of each unit are given in its RTL. Wrapped library cells are instantiated
only inside ``sram_512x64``, ``clock_gate``, ``sync_cell`` and the pad cells in
``aberdovey``.

=================  ==================  =========  ===============================
instance           module              clock      content
=================  ==================  =========  ===============================
u_adc_rx[0:4]      adc_rx              both       capture register, sample FIFO
u_run_sync         run_enable_sync     both       run_wr_en and its acknowledge
u_cfd[0:4]         cfd_channel         clk        CFD, divide, watermark
u_sorter           merge_sorter        clk        input FIFOs, head buffers, tree
u_gate             gate_unit           clk        merge, events, ring (macros 8, 9)
u_hist             histogram           clk        dispatcher, tiles (macros 0 to 7)
u_mbist            mbist_ctrl          clk        March C- sequencer
u_spi              spi_slave           clk        SPI frames
u_regs             reg_file            clk        registers, counters, run control
u_tap              jtag_tap            tck        TAP
u_reset            reset_ctrl          all        reset synchronizers
=================  ==================  =========  ===============================

The SRAM wrappers are named ``u_mem<index>`` with the macro index of section
7.3 and 7.4, wherever they sit in the hierarchy, and the macro inside each is
``u_macro``.
