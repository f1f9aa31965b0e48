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
in IHP SG13G2 with 88 pads and ten 512 x 64 single-port SRAMs. It is made in
two speed grades on one die and pad ring. Releases 3.0 to 3.2 run the core
clock at 150 MHz and release 2.1 at 120 MHz. Production test uses eight scan chains, a
March C- memory BIST on every SRAM's BIST port and a JTAG test access port
(TAP) without boundary scan.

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

Release 2.0 changed the RTL for the register clock gates of section 14.2,
on the die, core and pad ring of release 1.1, and release 2.1 drove their
test enables from the scan enable in metal alone. Release 3.0 keeps release
2.1's die, core, keep-out and pad ring and its function, with release 2.1's
test enables in the RTL. It adds the status hold of section 9.4, the SRAM
clock lead of section 14.1 and the spare cells of section 13.6. Release 3.1
added the dropped-muon rule of section 7.5 to release 3.0 in metal alone,
through its spare cells. Release 3.2 is a new layout of release 3.0's die,
core, keep-out and pad ring, with that rule in the RTL, the 5-entry muon FIFO
of section 16.5, the BIST request dropped during ``rst_n`` (section 8.1) and
the port select of section 8.4. Releases 2.1 and 3.1 stay buildable from
their own release commits. Any further change needs a
reason from a report, a review finding or a failing test, and the outline of
section 13.1 is fixed with it.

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
the stream published. At a run start every stage restarts its watermark at the
value that a CFD channel publishes for sample index 0, 0xFFF_FFFF_FF00, and
the gate unit's muon key stream at that value less 2^31, because a muon key can
lie up to 2^31 units before its muon.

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
clk        clk          6.666 ns   core, SPI oversampling, SRAMs, BIST
adc_clk    adc_clk      10.0 ns    ADC capture registers and FIFO write side
tck        jtag_tck     100 ns     TAP
=========  ===========  =========  ===============================================

The clk period is that of release 3.0 (150 MHz). Release 2.1 runs clk at
8.333 ns (120 MHz), and every figure below that follows the core period is
given for 150 MHz unless it names 120 MHz.

The three clocks are asynchronous to one another. The SPI inputs are sampled in
the clk domain through two-flop synchronizers. Every crossing between clocks
uses a ``sync_cell`` (two flip-flops) or a Gray-coded FIFO pointer that passes
through one, with one exception: ``test_mode`` is a static level from the TAP
that changes only while the core is idle or its clocks are stopped, and it
enters the clk and adc_clk domains without a synchronizer.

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
edge on. A frame is started only by a fall of ``spi_cs_n`` after that edge, so
a frame that was already running while reset was released, or that starts
earlier, is ignored until ``spi_cs_n`` returns high. The board must hold ``jtag_trst_n`` low together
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
scan_capture   as scan_shift                             test_mode = 1, scan_en free
=============  ========================================  ==========================

In ``test_mode`` the reset synchronizers are bypassed so that ``rst_n`` drives
every clk and adc_clk reset directly, ``scan_en`` opens every clock gate
(section 14.3), the ADC and
status pads carry the scan chains (section 8.2), the SRAM BIST enable is held
at 0 and, while ``scan_en`` is high, every SRAM enable is held low.

The bounds that follow the core period are derived from it in every mode.
The crossings between clocks and the asynchronous inputs are bounded to one
core period, and the ``spi_miso`` budget and the ``A_BIST_EN`` bound are
those of section 16.1. In scan_shift and scan_capture these bounds take the
tester's clk period of 40 ns instead, so scan at 25 MHz is timed in the same
way in both grades. In func and mbist the eight ADC pads that carry
``scan_in`` are bounded to 40 ns into the scan data pin of the first
flip-flop of their chains, because the scan enable is held low there and
that pin is never selected.

4 Sample path
=============

4.1 Capture and sample FIFO
---------------------------

Each ``adc_rx`` unit registers its ten data pins on the rising edge of
``adc_clk`` and writes the registered sample into an 8-entry asynchronous FIFO
while the common write enable is high. The FIFO pointers are Gray-coded and
cross through ``sync_cell`` instances. The core reads at 150 MHz (120 MHz in
release 2.1) and the ADC writes at 100 MHz, so the FIFO never fills while its CFD channel runs. The
ADCs may also be run slower than 100 MHz, for example to look at a sample
stream at leisure. Every sample is still taken, because the CFD channel and
the FIFO never wait on one another, and timestamps then count samples of the
slower clock.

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

The first sample of a run, and the last after a stop, is captured on one
adc_clk edge within the first ten after the spi_sclk rise of the command's
last bit; which of them is free.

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

The sorter holds one input FIFO of ``SORT_FIFO_DEPTH`` hits (4 to 16, set to
4) per positron channel, placed beside the channel, and a two-level tree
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
configuration with ``W <= 0`` has no pile-up from the time compare. A dropped
muon still vetoes events (section 7.5) for any ``W``, which with
``W <= 0`` changes only the event counters, because no gate opens.

7.2 Merge and decision
----------------------

The gate unit merges the muon stream (the lower side), keyed at ``tm + gs``,
with the sorted positron stream by the node rule of section 6, so that a hit before its muon is
seen in order when ``gs`` is negative. At equal keys the muon is merged first,
so a hit at exactly ``tm + gs`` belongs to that muon's gate. Muons enter through a 5-entry muon FIFO.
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

The latest muon is forgotten once the merged watermark passes its decision
time, so that no stored time is compared with one more than 2^43 units away
during a long run.

The pending-event queue holds eight events. While it is full the merge waits,
which holds back the sorter; hits are then held in the sorter FIFOs and are
lost only if those fill.

7.3 Pending-hit ring
--------------------

The ring holds 4,096 entries in two 512 x 64 SRAMs (macros 8 and 9), ring word
``w`` in macro ``8 + w[0]`` at word address ``w[9:1]``. Entries are written one
at a time with the SRAM bit mask. Writes take priority over reads. An event
whose next entry finds the ring full is vetoed for ring overflow and writes no
further entries. When the latest event is vetoed, for overflow or pile-up, its
entries are discarded at once by moving the write pointer back to its first
entry, so the next event finds the room free.

7.4 Histogram
-------------

The dispatcher holds up to two hits and issues at most one every two cycles,
on a fixed parity of issue slots, to the tile of its channel. A hit that
arrives in a slot cycle with nothing waiting is issued in that cycle, so a
short gap in the ring reader's output costs no slot. A tile holds two banks; the bank is
``bin[0]``, the word address ``bin[10:2]`` and the 32-bit half ``bin[1]``. A
read is issued in cycle k, the word is registered at the macro at the end of
cycle k+1, incremented in cycle k+2 and written back in cycle k+3. Because
issue slots alternate, a bank never sees a read and a write in the same cycle.
A hit whose word is still being written takes the forwarded word, so two hits
on one word in consecutive slots count two.

Histogram channel ``c`` (0 to 3) is held in macros ``2c`` (bank 0) and ``2c + 1``
(bank 1).

7.5 Dropped muons
-----------------

A muon that is dropped at the full muon FIFO (section 11.2) takes part in
the pile-up rule through the events around it. The gate unit cannot compare
the time of a dropped muon with the others, so the rule below vetoes the
events next to it instead, and some more.

The gate unit keeps two flags, ``drop_flag`` and ``drop_armed``. Reset and
run_start clear both. In each cycle:

- a muon offered to the muon FIFO and dropped sets both flags;
- otherwise a muon offered and taken into the FIFO clears ``drop_armed``;
- in a cycle without a drop, ``drop_flag`` is cleared when ``drop_armed`` is
  clear and no muon is held in the muon FIFO, in the merge's muon head
  buffer, in the merge's output register or in the classification stage that
  follows the merge (the classification register of the merge-to-ring path,
  section 11.1), also when a muon is taken in that cycle.

Every muon that enters the pending-event queue while ``drop_flag`` is set is
marked for pile-up, as a muon closer than ``W`` to the one before it is. An
event is vetoed for pile-up when its own mark or the mark of the next event
in the queue is set, so a marked event is vetoed, and so is the event before
it if that event is still pending. A marked event writes no entries to the
ring. Unlike a mark from the time compare, a drop mark does not move the
write pointer back over the entries of the event before it, because that
event may already be decided and accepted; if it is still pending, the
entries are skipped when it is decided as vetoed. The mark is held off while
test_mode is set.

Which events are vetoed. When a muon is dropped the FIFO is full, so the five
muons taken just before it are still in the FIFO, and these, together with
any muon between the FIFO and the queue at that time, enter the queue while
``drop_flag`` is set. The first muon taken after the last of a run of drops
keeps ``drop_flag`` set until it has passed the classification stage, so it
is marked too, as is any muon that is taken behind it before the muon path
from the FIFO to the queue has emptied. The events on both sides of every
dropped muon are therefore vetoed. A muon further away on either side and
closer than ``W`` to the dropped muon is closer than ``W`` to the muon next
to the dropped one on its side, so the time compare vetoes it. No accepted
event then has its muon closer than ``W`` to a dropped muon, for either sign
of ``gs``. The cost is that events are vetoed that lie more than ``W`` from
any dropped muon. Before a drop these are the events of up to nine muons
between the FIFO and the queue (five in the FIFO, two in the merge's head
buffer, one in its output register and one in the classification stage),
and the pending event before the first of them, ten in all. A muon in the
bin register at the drop is pushed unmarked. After a drop
the first muon taken is vetoed however late it comes, and so is every muon
taken before the path from the FIFO to the queue next empties, which has no
fixed bound while the queue is full.

Every event vetoed by a drop mark is counted once, in ``EVENTS_PILEUP``, with
the priority of section 7.1. ``LOST[0]`` counts each dropped muon as before.
Each event is still decided exactly once, so ``EVENTS_ACCEPTED``,
``EVENTS_PILEUP``, ``EVENTS_EOR`` and ``EVENTS_OVERFLOW`` add up to the number
of muons taken into the FIFO. In a run in which no muon is dropped,
``drop_flag`` never rises and no event is marked by it.

8 Test
======

8.1 TAP
-------

The TAP uses the TAP controller, instruction-register capture, BYPASS and
IDCODE rules of IEEE 1149.1 with a 4-bit instruction register. It has no
boundary scan, so it does not conform to the standard. Its instructions and
data registers are listed in the interface specification.
``SCAN_MODE`` sets ``test_mode`` from Update-IR until another instruction is
loaded or the TAP is reset. ``MBIST_RUN`` raises a request at Update-IR, which
crosses into the clk domain by a four-phase handshake. ``rst_n`` reaches the
TAP through a reset synchronizer on tck (low at once, high two tck edges
after ``rst_n`` rises), and while it is low the TAP drops a request, pending
or raised, and raises none. The TAP's own registers are not on the scan
chains.

8.2 Scan
--------

Every clk and adc_clk flip-flop of the RTL is replaced by ``sg13g2_sdfrbpq_1``
after the floorplan and stitched by placement into eight chains whose lengths differ by
at most 1%. A lockup latch ``sg13g2_dllrq_1`` follows the last flip-flop of
each domain where a chain passes from one clock domain to the other. The
spare flip-flops of section 13.6 are added after the chains are stitched and
stay off them. In ``test_mode`` the pads carry the chains as the following table shows.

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
operation a cycle. The solid background runs first, so after a BIST every bin
reads 0x55555555. The write data and the expected data are formed from two
nets each, one for the even and one for the odd bits, and the bit masks are held
at all ones. Each wrapper compares its registered output
word with the expected word in the cycle after the output register is loaded,
and sets its sticky fail bit on a mismatch. The fail bits are cleared when a
BIST starts. The whole BIST takes 10,240 operation cycles plus at most 32
cycles of sequencing.

A BIST is accepted only when section 9.3 refuses no MBIST_RUN. While it
runs, run start, clear, readout and another BIST are refused. After a BIST the
macros hold a March background, so ``hist_dirty`` is set and a run start is
refused until a clear has completed.

The port select ``A_BIST_EN`` changes only in the middle of four guard cycles
of the controller, in which no port of any macro is enabled. Every change
therefore has two clk edges without an access before it and two after it,
where the macro asks for one on each side (section 8.4). The macro model of
the chip bench checks at every change of ``A_BIST_EN`` that both enables are
low at the edges on either side.

The kit's Liberty has no timing arc on ``A_BIST_EN``, so its nets are bounded
to half a core period (3.333 ns), counted from the clock pin of the select
register. The select has then settled 3.333 ns after that clock pin. Each
macro is clocked 1.0 ns ahead of its output registers (section 14.1), whose
clock arrives about when that of the select register does, so the next edge
at the macro comes about 5.7 ns after the select register's edge. The select
is then stable more than 2 ns before that idle edge and more than one period
before the first access. The clock latency is left out of the bound because the macro
takes its own clock from the same tree, and counting it would charge the
select path with the whole insertion delay.

8.4 Stopping a BIST
-------------------

The macro allows no access in the clk cycle before and the clk cycle after a
change of ``A_BIST_EN`` (datasheet, Operation Tables). The normal sequence of
section 8.3 keeps this rule, and so does every way in which a BIST can end
early. The following table gives, for each, when ``A_BIST_EN`` falls.

=============================  ===========================================================
event                          behaviour
=============================  ===========================================================
``rst_n`` low, in any cycle    The sequencer and both memory enables are cleared at once.
                               The port select has no asynchronous reset and falls at the
                               second clk edge of the reset. The macro edge just before the
                               first edge may still carry an access, because the macros
                               are clocked ahead of the core registers (section 14.1), and
                               the macro edges on both sides of the second edge carry none.
``jtag_trst_n`` low, or        The BIST is not stopped. Only the TAP's own registers are
Test-Logic-Reset               reset, the BIST request among them. The BIST runs to its
                               end, and ``A_BIST_EN`` falls in the normal sequence.
power-up                       ``rst_n`` is low from power-up. The port select powers up at
                               an unknown level and is cleared at the second clk edge of the
                               reset, while the memory enables are already low.
``SCAN_MODE`` loaded           Not allowed, as described below.
=============================  ===========================================================

``rst_n`` must be low for at least 20 ns, so at least two clk edges fall
within it. If clk does not run while ``rst_n`` is low, the port select keeps
its level until clk starts. No access can take place without a clk edge, and
the release synchronizer holds the core in reset for two more edges after
``rst_n`` rises, so the second edge clears the select with the memory enables
low on both sides. The SRAM contents are undefined after ``rst_n``, and
``hist_dirty`` requires a clear before the next run.

``SCAN_MODE`` must not be loaded while ``bist_active`` is set. ``test_mode``
comes from the TAP on ``jtag_tck``, asynchronous to clk, and gates
``A_BIST_EN`` in every wrapper directly so that scan data never reaches the port
select. Ordering it against the BIST accesses would need a clk-domain
handshake in the path of ``test_mode``, on which scan capture would then
depend. The tester reads ``bist_active`` low through ``MBIST_STATUS``, or
stops the BIST with ``rst_n`` and at least two clk edges, before it loads
``SCAN_MODE``. In ``test_mode`` the port select holds scan data, so
``SCAN_MODE`` is also left with ``rst_n`` low, and ``rst_n`` is released only
after at least two clk edges have cleared the select.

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

A clear writes zero to all eight histogram banks in parallel and zeroes the
event and hit counters. ``clear_busy`` is high for 514 clk cycles, and
``hist_dirty`` is cleared when it ends. A readout reads one 32-bit bin through
the tile's port.

9.3 Refusals
------------

The following table lists when a request is refused. A refused request has no
effect other than setting its bit in the ``REFUSED`` register.

===================  ==================================================================
request              refused while
===================  ==================================================================
configuration write  ``run_busy``
run start            ``run_busy``, ``clear_busy``, ``bist_active`` or ``hist_dirty``
clear                ``run_busy``, ``clear_busy`` or ``bist_active``
histogram readout    ``run_busy``, ``clear_busy`` or ``bist_active``
MBIST_RUN            ``run_busy``, ``clear_busy`` or ``bist_active``, or while a readout waits
                     for its word, up to 8 clk cycles after it is issued
several commands     always, when one CONTROL write sets more than one command bit
===================  ==================================================================

A write frame lasts at least 5.6 us and a clear 3.4 us (4.3 us at 120 MHz),
so through the SPI slave a run start or a second clear cannot arrive while a
clear is still writing. Their refusal during a clear is kept so that the rule
holds whatever the frame rate.

9.4 Status pins
---------------

The status pins carry eight clk-domain levels from one status register, with
the meanings given in the interface specification. The register takes the
new levels at every clk edge, except that a bit that has just changed keeps
its new value for one more cycle. Every pin therefore holds each value for
at least two clk cycles, which lets the pins be timed over two core cycles
(section 16.1). Only REFUSED (status[6]) can otherwise change on two edges in
a row, when a write clears it and a refused request sets it again in the
next cycle. Its second change then reaches the pin one cycle later, and a
level that lasts a single cycle inside the chip shows on the pin for two. An
assertion in the register file checks the two-cycle hold of every bit in
every bench run.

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

11 Latencies and buffer depths
==============================

11.1 Latencies
--------------

Every stage carries its watermark through the same registers as its hits, so a
watermark has the latency of a hit. The following table lists the latencies of
the data path with every buffer empty and every output ready. A latency counts
from the cycle in which a value is presented at the start of the path to the
cycle in which it is presented at its end.

=========================================  ===============  ====================================================
path                                       latency          registers
=========================================  ===============  ====================================================
ADC pad to sample FIFO output              2 adc_clk        capture register, FIFO word with its write pointer
                                           and 2 to 3 clk   two-flop pointer synchronizer, empty flag
CFD channel, FIFO read to hit              15 clk           sample 1, shaper 4, crossing 1, divide 8, output 1
sorter, CFD hit to sorter output           5 clk            input FIFO 1, leaf node 2, root node 2
muon, CFD hit to merge output              4 clk            input register 1, muon FIFO 1, merge node 2
positron, sorter output to merge output    2 clk            merge node 2
merge output to ring write at the macro    3 clk            classification 1, bin 1, memory control 1
event decision                             1 clk            decision register
ring fetch to histogram input              4 clk            memory control 1, macro 1, output register 1,
                                                            word buffer 1
histogram input to read at the macro       2 to 3 clk       held request 1, issue slot 0 or 1, macro inputs 1
histogram read to write-back               3 clk            cycles k to k + 3 of section 7.4
=========================================  ===============  ====================================================

The four shaper stages form the level above baseline, select the delayed level,
form the attenuated level and form the difference. The divider resolves one
quotient bit a stage. Every compare-and-select node, the gate unit's merge
included, spends one cycle in its head buffer and one in its output register.

11.2 Buffer depths
------------------

The following table lists the buffers of the data path and what happens when
each is full.

===================  ====================  ==================  ==============================================
buffer               depth                 place               when full
===================  ====================  ==================  ==============================================
sample FIFO          8 samples             each adc_rx         never while its CFD channel runs
sorter input FIFO    SORT_FIFO_DEPTH hits  its channel's band  the hit is dropped and counted in LOST of its channel
head buffer          2 entries             each node input     the FIFO or node behind it is held
muon FIFO            5 hits                gate unit           the muon is dropped and counted in LOST[0]
pending-event queue  8 events              gate unit           the merge waits (section 7.2)
pending-hit ring     4,096 entries         macros 8 and 9      the event is vetoed for ring overflow
ring word buffer     2 words               gate unit           the ring fetch waits
===================  ====================  ==================  ==============================================

SORT_FIFO_DEPTH may be 4 to 16 and is set to 4, the depth that brings the
synthesized cell count nearest the planned size (section 16). The depth of the sorter input FIFO
and of the muon FIFO includes their output register. The sample FIFO cannot
fill because the CFD channel reads a sample in every clk cycle in which one is
waiting, and clk is faster than adc_clk.

12 Memories
===========

The ten macros are numbered as the following table shows. The index names the
wrapper instance ``u_mem<index>`` and the fail bit ``fail[index]`` of
MBIST_STATUS, which is bit 3 + index of that register.

=====  ============  =========  ========================================================  ===========
index  instance      tile       content                                                   orientation
=====  ============  =========  ========================================================  ===========
0      ``u_mem0``    tile 1     histogram of positron channel 0 (chip channel 1), bank 0  R0
1      ``u_mem1``    tile 1     histogram of positron channel 0 (chip channel 1), bank 1  MX
2      ``u_mem2``    tile 2     histogram of positron channel 1 (chip channel 2), bank 0  R0
3      ``u_mem3``    tile 2     histogram of positron channel 1 (chip channel 2), bank 1  MX
4      ``u_mem4``    tile 3     histogram of positron channel 2 (chip channel 3), bank 0  R0
5      ``u_mem5``    tile 3     histogram of positron channel 2 (chip channel 3), bank 1  MX
6      ``u_mem6``    tile 4     histogram of positron channel 3 (chip channel 4), bank 0  R0
7      ``u_mem7``    tile 4     histogram of positron channel 3 (chip channel 4), bank 1  MX
8      ``u_mem8``    ring tile  pending-hit ring, words with ``w[0] = 0``                 R0
9      ``u_mem9``    ring tile  pending-hit ring, words with ``w[0] = 1``                 MX
=====  ============  =========  ========================================================  ===========

Every macro is an RM_IHPSG13_1P_512x64_c2_bm_bist inside the ``sram_512x64``
wrapper. The wrapper registers ``A_DOUT`` in flip-flops with no logic in
between, ties ``A_DLY`` to 1 and drives ``A_CLK`` and ``A_BIST_CLK`` from the
same clk net. The bit mask of the BIST port is tied to all ones. The kit's
Liberty has no timing arc on ``A_BIST_EN``, which is bounded as section 8.3
describes.

13 Floorplan
============

13.1 Die and core
-----------------

The core is square. Its side follows from the scan-inserted standard-cell area
``A_cells`` at the floorplan and the SRAM area ``A_sram`` = 10 x 150,102 um^2,
taken from the macro's LEF size of 784.48 x 191.34 um::

   S = sqrt((A_cells + A_sram) / 0.52 + 350^2)

The 350^2 term is the keep-out, so the utilization of 52% is counted over the
core less the keep-out, macros included. The side is rounded to the nearest
30.24 um, the least common multiple of the 0.48 um site, the 3.78 um row and the
0.42 um track pitch, so that rows, tracks and cell pins stay in step. This
rounding moves the utilization by up to 0.75 percentage points either way. The
core starts 393.12 um inside the die edge (70 um to the seal ring, 70 um of bond
pad, the 180 um pad and a 70 um gap that holds the core ring, rounded up to the
same step), so the die side is S + 786.24 um. ``A_cells`` is measured after the
scan swap and fixed with the outline at RTL freeze. The measured side stands in
the README's table of targets.

The following table gives the outline at the planning estimate of
``A_cells`` = 0.75 mm^2 and the outline fixed at RTL freeze, where
``A_cells`` is the area that the scan swap measured in run R2.

==========================================  ======================  ======================
quantity                                    estimate                frozen, run R2
==========================================  ======================  ======================
``A_cells``                                 750,000 um^2            948,946 um^2
side from the formula                       2,109.83 um             2,198.63 um
core side S                                 2,116.80 um             2,207.52 um
die side                                    2,903.04 um             2,993.76 um
utilization over the core less keep-out     51.7%                   51.6%
pad row on each edge                        2,263.04 um, 28 pads    2,353.76 um, 29 pads
==========================================  ======================  ======================

13.2 SRAM tiles and hub
-----------------------

The ten macros form five tiles of two. In every tile the even macro sits on
top in R0 with its pins on its lower edge, and the odd macro sits below it in
MX, so that both pin edges face a 100 um channel that holds the tile's
pipeline. A tile is therefore 784.48 x 482.68 um. Three rows of tiles with
40 um between them form a stack 1,528.04 um high, centred vertically in the
core on a row boundary. Every macro has a halo of 40 um on its outer edges and
of 10 um on its pin edge, which leaves 80 um of rows in each channel.

The tiles stand in two columns on either side of a vertical hub, and every tile
channel opens onto the hub. The hub is 200 um wide between the halos (280 um
between the macro edges). Each column stands one band width B in from its core
edge, with B = (S - 2 x 784.48 - 2 x 40 - 200) / 2 rounded to the site. The
following table lists the slots, with rows counted from the south.

======  ===  =============  ======
column  row  content        macros
======  ===  =============  ======
west    3    tile 1         0, 1
west    2    ring tile      8, 9
west    1    tile 3         4, 5
east    3    control block  none
east    2    tile 2         2, 3
east    1    tile 4         6, 7
======  ===  =============  ======

The following table gives the main boxes at the planning estimate
(S = 2,116.80 um) in core coordinates. It is an estimate like the outline.

=============  ===========================  ==============================================
box            x (um)                       y (um)
=============  ===========================  ==============================================
west column    133.92 to 918.40             294.84 to 1,822.88
hub            918.40 to 1,198.56           294.84 to 1,822.88
east column    1,198.56 to 1,983.04         294.84 to 1,300.20
control block  1,198.56 to 2,116.80         1,300.20 to 1,765.26
keep-out       1,766.40 to 2,116.80         1,765.26 to 2,116.80
tile rows      each column                  294.84 to 777.52, 817.52 to 1,300.20,
                                            1,340.20 to 1,822.88
=============  ===========================  ==============================================

13.3 Bands and regions
----------------------

Samples enter on the west, north and south edges, become hits in bands beside
their pads and meet in the hub. Units are held to regions by instance name, as
the following table shows.

=============  =====================================  ==================================================
region         extent                                 units
=============  =====================================  ==================================================
west band      west of the west column, stack height  adc_rx 0, CFD channel 0
north band     above the stack, west of the keep-out  adc_rx 1 and 2, CFD channels 1 and 2, sorter input
                                                      FIFOs of positron channels 0 and 1
south band     below the stack, full core width       adc_rx 3 and 4, CFD channels 3 and 4, sorter input
                                                      FIFOs of positron channels 2 and 3
hub            between the columns, stack height      sorter nodes with their head buffers, gate unit,
                                                      histogram dispatcher (in its box), BIST controller
tile channels  784.48 x 100 um each                   each histogram tile's pipeline with its two SRAM
                                                      wrappers, and the two ring wrappers
control block  east column row 3, under the keep-out  SPI slave, register file, TAP
=============  =====================================  ==================================================

From release 2.0 the west band is 150 um wide in the layout, 40 um narrower
than B, and the west column and the hub's west edge move west with it, so
that the hub, the only way north and south for Metal2 and Metal4 between the
columns, is 40 um wider. The histogram dispatcher and its readout, the
AND-OR of the four tile counts and its result register, are held in a box of
160 x 200 um in the middle of the hub, level with the middle row of tile
channels, so that the counts meet once and only the result travels to the
control block. The die, the core and the pad ring are those of release 1.1.

The strip east of the east column carries no region. The sorter input FIFOs
stay in the bands with their channels, so the hub holds the same logic at every
FIFO depth. The hub has 200 x 1,528 um (0.31 mm^2) of rows. Routes between the
bands and the hub run through the 40 um gaps between tile rows and through the
bands, because Metal5 over the macros carries their supply stripes.

13.4 Keep-out
-------------

A block of 350.40 x 351.54 um (350 um rounded up to whole sites and rows) in the
north-east corner of the core holds no cells, no rows and no wires on Metal1 to
Metal5. It is kept for the process monitor and temperature diode of the next
revision. The grid straps on TopMetal1 and TopMetal2 cross it.

13.5 Pads
---------

The pads are spread evenly along each edge in the order of the pad list. On
the north edge the ADC pads are spread west of the keep-out and the four supply
pads above it. Every supply pad keeps a gap to its neighbours that an I/O
filler fills, because the kit's supply pads break its rules where they abut
another pad. The following table lists each edge from its south or west end.

=====  ======  ======  =====  ==========================================================================
edge   signal  supply  total  order
=====  ======  ======  =====  ==========================================================================
west   11      4       15     IOVSS, adc0_data[0:4], VSS, adc_clk, VDD, adc0_data[5:9], IOVDD
north  20      4       24     adc1_data[0:9], adc2_data[0:9], then above the keep-out IOVSS, VDD,
                              VSS, IOVDD
south  20      4       24     adc3_data[0:9], IOVSS, VSS, VDD, IOVDD, adc4_data[0:9]
east   19      6       25     status[0], VSS, status[1:3], IOVSS, status[4:7], VDD, rst_n, clk, VSS,
                              spi_sclk, spi_cs_n, spi_mosi, spi_miso, IOVDD, jtag_tck, jtag_tms,
                              jtag_tdi, jtag_tdo, VDD, jtag_trst_n
=====  ======  ======  =====  ==========================================================================

13.6 Spare cells
----------------

Clusters of spare cells are spread over the standard-cell area, so that a
later metal-only revision can add or change logic without new base layers.
The clusters start from a square grid of 240 um pitch whose squares cover
the core, and no point of a square is more than one pitch of Manhattan wire
from its middle. A fix then runs up to 240 um of wire to a spare cell and
240 um back, about 41 fF a leg on Metal2 and Metal3, which a _1 cell drives
in about 0.3 ns at the slow corner, under a twentieth of the core period.

A cluster stands where the middle of its cells is. A grid point on an SRAM,
its halo or the keep-out is moved to the nearest free rows that hold a whole
cluster, up to half a pitch away, which brings the clusters beside the SRAM
columns into the tile channels and the bands. A moved cluster is dropped
again where the others still reach every row point, and a cluster is added
wherever a row point is still more than one pitch away. Legalization then
moves the spare cells a few micrometres with the other cells, so the flow
measures the legalized clusters again, and wherever a row point is beyond
one pitch it adds a cluster, fixed, on the nearest free rows and legalizes
the other cells around it. On the 2,207.52 um core the 10 x 10 grid gives
82 clusters, 62 on their grid points and 20 moved, and the legalized layout
of release 3.2 needed 7 more, 89 in all. Every row point outside the halos and the keep-out,
sampled every 5 um along the middle of each row, is then within 240 um of a
cluster.

The following table lists the cells of one cluster. The NAND, NOR and
inverter cells form any small function, the multiplexer adds a select or a
bypass, the buffer repairs a slow or long net, and the flip-flop adds a
pipeline stage or a missing register.

=================  ===========  ==========================================
cell               per cluster  use
=================  ===========  ==========================================
sg13g2_nand2_1     2            logic
sg13g2_nor2_1      2            logic
sg13g2_inv_1       2            logic, polarity
sg13g2_mux2_1      1            select, bypass
sg13g2_buf_1       1            repeater, delay
sg13g2_dfrbpq_1    1            register on clk
sg13g2_tielo       15           one for each data input
sg13g2_tiehi       1            the flip-flop's RESET_B
=================  ===========  ==========================================

Every input is held by a tie cell of its own, so that an input is freed by
cutting one short net, and the outputs are left open. The 89 clusters add
2,225 cells. The flip-flop is a plain cell, not a scan cell, and lies on no
scan chain. Its clock pin is joined to clk before the clock tree is built, so
that it receives a leaf of the clk tree like any register. Every cell is named
with the prefix ``spare_`` and the x and y position of its cluster in
micrometres (for example ``spare_2089_650_nand2_1`` in the south band and the
tie of its first input, ``spare_2089_650_nand2_1_A_tie``). The clusters are
placed with the other cells and then fixed (FIRM), so that later legalization
moves other cells around them; a cluster added after legalization is fixed
from the start. The logic cells, the ties and the tie nets are
dont_touch to keep repair away from them. The flip-flop is not, because the
clock tree builder refuses a dont_touch sink. ``make spares-check`` checks on
the final layout that every spare input is alone on its own tie, no output
drives a load, no spare is on a chain, each flip-flop clock is on the clk
tree, and every row point lies within one pitch of a cluster. Given the plan
of a metal-only revision, it takes the spares that the plan names as used,
each planned pin on its planned net, and fails on any other spare that has
left its ties or drives a load.

A metal-only fix takes the nearest cluster, clears dont_touch on the cells and
tie nets that it rewires, disconnects each input that it uses from its tie and
connects the new nets. A tie whose input is used stays in place, its net left
without a load. Only the changed nets are routed again, and with them the
nets whose wires cover a spare output that the fix opens, since that output
had no access when the layout was routed. A new register that needs a reset
moves its RESET_B from the tie to the reset of its clock domain, and it stays
outside the scan chains.

14 Clocks and clock trees
=========================

14.1 Clock trees
----------------

The following table lists the clock trees.

=======  ===================  ===================================  ========================================
clock    entry                sinks                                rule
=======  ===================  ===================================  ========================================
clk      clk pad, east edge   core registers, SRAM ``A_CLK`` and   SRAM clock pins ahead of their output
                              ``A_BIST_CLK``, 94 clock gates,      registers by the lead of section 16.1
                              89 spare flip-flops
adc_clk  adc_clk pad, middle  50 capture registers, FIFO write     balanced trunk to the west, north and
         of the west edge     sides, run enable, reset release     south bands, capture registers within
                                                                   300 ps of their mean
tck      jtag_tck pad, east   TAP registers on both edges          local to the control block
         edge
=======  ===================  ===================================  ========================================

The macro's clock to ``A_DOUT`` takes nearly a whole period, so the SRAM read
does not fit in one cycle when the macro and its output registers are
clocked together. Each macro is therefore clocked ahead of the registers that
take its read data, by the lead that section 16.1 derives. The clock tree
is built first without the macros. The
macro's ``A_CLK`` and ``A_BIST_CLK`` then take a tap buffer (sg13g2_buf_16)
of their own, driven from the first net of the ungated tree, walking up from
the leaf of the macro's earliest output register, that has that register's
polarity and arrives ahead of it by at least the lead and the tap's own
delay (section 16.1). The walk passes the output
registers' clock gate to its clock input, so a macro is never fed from a gated
net (section 14.2), and the tap stands beside the driver of its net, which
keeps the long wire to the macro off the registers' branch.

The routed layout must show every macro clock pin ahead of its earliest
output register by at least the routed lead of section 16.1 in the late
arrivals of the slow corner, where the read path binds, and not later than it
in every other arrival.

One window against the adc_clk pin serves all 50 capture registers only if
their clock latencies agree, so the tree holds them within 300 ps of their mean
and the data delay of each pad is matched to that latency (section 16.2). The
adc_clk pad is the 51st pad of the group. It sits in the middle of the west
edge, which is the middle of the ADC pads that run along the north, west and
south edges.

The 94 clock gates (the five CFD channel gates and those of section 14.2)
are latch-based cells in the clk tree, which the scan enable (``test_mode``
AND ``adc0_data[9]``) holds open. The TDO register of the TAP uses the falling edge of
tck. In scan_shift and scan_capture the tester drives clk and adc_clk in phase
at 25 MHz, so every path between the two trees, lockup latches included, is
timed as an ordinary path and their latencies must agree to within the hold
margin of those paths.

Scan enable leaves its AND gate with ``test_mode`` through a buffer tree
that the flow builds after global placement and keeps from later repair.
Each leaf buffer drives at most eight scan flip-flops or SRAM enable gates of
one floorplan region, the next level joins up to eight leaf buffers of the
same region, and the upper levels span the core, so that every pin is six
cells from the gate. The SRAM enables take scan enable on the inverting
input of their gates, with the same polarity and depth as the flip-flops.
The scan_capture mode leaves scan enable free with the tester's budget of
1 ns to 10 ns after the edge at 25 MHz, so its setup and hold are checked at
every scan flip-flop and SRAM enable gate. In run E1 the tree's insertion
delay was 1.42 ns to 2.09 ns at the slow corner, with at least 26 ns of setup
and 0.67 ns of hold slack.


14.2 Register clock gates
-------------------------

Groups of clk registers that hold their value for most cycles take their clock
through a clock gate of their own, which passes a clk edge only where the
group may load. Every gate is the kit's latch-based gate with a test enable
(sg13g2_slgcp_1) inside the ``clock_gate`` wrapper. Its latch follows the
enable while clk is low, so the enable must settle before the rising edge at
the gate. The scan enable drives the gate's test enable (section 14.3).

Each gated register keeps the load conditions of its RTL, and the enable is
the OR of every condition under which any register of the group takes a new
value, clears included. None of the gated registers is cleared by a run
start, and none has a synchronous reset. An asynchronous reset acts with the
gate closed, since it needs no clock edge. Two kinds of group are gated:

* Groups whose RTL has a load condition. The enable is that condition or a
  wider one, so every register holds exactly the value that it holds without
  the gate, in every cycle.
* Pipeline data registers of the CFD that loaded in every cycle although only
  a hit's data is ever read. Their enable is the hit flag at the stage input.
  Between hits they keep the last hit's data, so their contents differ from an
  ungated design while the channel outputs stay the same.

The groups were chosen from a register dump of the sustained workload on the
RTL over its saturated window (6,000 clk cycles), which counts for every
register the cycles in which it takes a new value. Groups that load in most
cycles, and groups of a few bits, whose gate would cost about as much as it
saves, were left ungated. The following table lists the gated groups. The duty
is the share of clk edges in the saturated window at which the enable is high,
measured on the RTL, as a range over the group's gates with the mean.

=====================  =====  =======================================  ==========================================  =====================
group                  gates  registers of each gate                   enable                                      duty
=====================  =====  =======================================  ==========================================  =====================
CFD fraction operands  5      numerator and denominator, 31 bits       a crossing enters the divider, with the     0.4 to 13.9%, 11.2%
                                                                       channel on
CFD divider stages     35     remainder, denominator and quotient of   a valid hit at the stage input, with the    0.4 to 13.9%, 11.2%
                              one of stages 0 to 6, 33 to 39 bits      channel on
Counters               16     one counter, 32 bits                     the clear or the counter's count pulse      0 to 50.0%, 6.7%
Configuration          1      gate_start, gate_end, bin_shift, CFD     a configuration write                       0%
                              shape, thresholds, baselines, 177 bits
Sorter and muon FIFOs  5      array and output timestamp, 176 bits     an array write, or an output load from      0.4 to 13.9%, 11.2%
                                                                       the array or from the input
Head second entries    8      second entry of a head buffer of the     a hit taken in while the head holds one     0 to 22.3%, 5.6%
                              sorter nodes or the merge, 44 to 46
                              bits
Event queue            1      decision and start times of the eight    a push or a pop                             0.8%
                              events, 456 bits
Histogram counts       4      count word and write mask, 34 bits       a clear write, the update of a hit or of a  12.5%
                                                                       lookup
Histogram addresses    4      access, load and update tags and both    a request or a clear write in any stage     50.0%
                              bank addresses, 51 bits                  of the tile pipeline
SRAM output registers  10     ``dout`` of one wrapper, 64 bits         an access on either port of the macro at    7.9 to 33.8%, 16.8%
                                                                       the previous edge
=====================  =====  =======================================  ==========================================  =====================

The five CFD channel gates, which predate this table, pass clk to every
register of a channel while the channel is on (a run is starting or
busy). The CFD operand and stage gates take clk itself, with the channel
gate's enable in their own, so that no gate stands behind another and no branch of
the tree carries two gate delays. The enable of a head's second entry leaves
out the node's pop, which comes late in the cycle from the node's compare, and
the output register's enable is taken from the memory enables of both macro
ports ahead of the scan shift hold of section 3.3, so that BIST reads load it
too.

The following registers are never gated: the ADC capture registers and the
sample FIFOs on adc_clk, whose capture window depends on a tree without
gates (section 16.2), every synchronizer and reset synchronizer stage, the
TAP on tck, the lockup latches and the SRAM clock pins ``A_CLK`` and
``A_BIST_CLK``. The CFD shaper pipeline (83% of cycles carry a sample), the
watermarks, which change with every sample, the head entries, whose exact
enable is high while the head is empty, and control flags are left on their
unit's clock because a gate would save little.

A gated register's clock leaves the tree at its gate and so reaches the
register later than an ungated neighbour's. The tree is built through the
gates, with each gate placed at the middle of its registers, and the enable of
every gate is timed against the gate's own clock pin, in every mode at every
corner. The SRAM clock pins are fed from the ungated tree above the output
registers' gate, never from a gated net, so they stay earlier than the output
registers. Registers behind a gate that drive SRAM inputs launch later, which
adds to the hold margin of the macro's inputs.

At power-up the latch of a gate is unknown until clk is low with a known
enable and a known test enable. The test enable is ``scan_en``, the AND of
``test_mode`` and ``adc0_data[9]``, so it is low once jtag_trst_n has been low
(section 3.2) whatever the ADC drives. Every enable is formed from registers
with an asynchronous reset or from logic that they hold inactive in reset, so
the first low phase of clk in a reset sets every latch.

14.3 Clock gates in scan test
-----------------------------

The test enable of every clock gate, the five CFD channel gates included, is
``scan_en``, the chip's scan enable. The tester drives it on ``adc0_data[9]``,
and it is ANDed with ``test_mode`` (section 8.2), so it is low in functional
mode and in memory BIST, where the gates work as section 14.2 describes. The
following table gives the gate's behaviour in each phase of a scan test.

============  ========  ===============================================================
phase         scan_en   gate
============  ========  ===============================================================
shift         1         open, so every scan flip-flop shifts on every clk edge
capture       0         passes the capture edge only where its enable is high, so a
                        gated group holds the loaded values where its enable is low
functional    0         as section 14.2, ``test_mode`` being low
memory BIST   0         as section 14.2
============  ========  ===============================================================

Capture therefore observes every gate's enable logic and latch where they
can change a register. A gate that is stuck closed shows as a group that
holds where it should load. A gate that is stuck open shows only where its
registers load in every cycle without it, which is so for the CFD channel,
operand and divider stage groups. The other groups keep their own load
condition, so they hold with the gate open as well, and such a fault costs
power alone. The SRAM output registers load in capture only where the loaded
``access_q`` is high, and then take the macro's output, which the scan
patterns must treat as unknown because the macros are not on the chains.

The latch of a gate is transparent while clk is low and closes at the rising
edge. The capture edge is therefore passed or blocked by the enable formed
from the loaded state, and the registers that the capture edge changes alter
an enable only after the latch has closed. The enable's hold at the gate is
timed for this in the scan_capture mode. ``scan_en`` must fall before the
capture edge and rise before the first unload edge with the gate's setup
time to spare. It must also reach each gate only after the clk edge of its
own cycle has closed the latch, or a gate whose enable is low would lose the
last shift edge or pass the capture edge. Setup and hold are timed in the
scan_capture mode as paths from ``adc0_data[9]``, which changes 1 ns to
10 ns after the rising edge of adc_clk, to the test enable of each gate, at
every corner. The scan enable reaches the gates through the scan flip-flops'
buffer tree and at least one more buffer, while each gate takes clk ahead
of its registers, which favours hold at the gate. In the scan_shift
mode ``scan_en`` is held at 1, so every gate is open and the shift paths
between gated and ungated flip-flops, lockup latches included, are timed
through the open gates as before.

The test enable takes ``scan_en`` from the buffer tree that drives the scan
flip-flops' scan enables. Release 2.1 made the change on the routed layout
of release 2.0 in metal alone. Each test enable pin, or a buffer of the
``test_mode`` tree that fed only test enables, was reconnected to a nearby
net of the scan enable tree, and no cell was added, removed, moved or
resized.

If ``test_mode`` stays set after the tester has released the pads,
``scan_en`` follows the ADC's bit 9 and the chip alternates between shift and
capture at random. The chip has no function in test mode, and the board must
hold jtag_trst_n low whenever the TAP is unused (section 3.2), which clears
``test_mode``.

15 Power grid
=============

The core grid is fed only from the five VDD and five VSS core pads. The
following table lists its layers.

====================  ===========================================  =======  ========================
layer                 use                                          width    pitch or spacing
====================  ===========================================  =======  ========================
TopMetal1, TopMetal2  core ring, 6 um outside the core edge        10 um    5 um between the rings
TopMetal1             vertical straps over the whole core          4 um     75.6 um, first at 20 um
TopMetal2             horizontal straps over the whole core        4 um     75.6 um, first at 20 um
Metal5                stripes over each macro, across its Metal4   3 um     24 um, first at 6 um
                      VDD!, VDDARRAY! and VSS! pins
Metal1                rails along the cell rows                    0.44 um  one row
====================  ===========================================  =======  ========================

Each core supply pad is joined to its own ring by one strap 20 um wide across
the gap between the pads and the core, with an array of vias at each end. VDD
straps run on TopMetal2. A VSS strap crosses the outer ring on the layer that
the ring does not use on that side. The pad ring carries the core supplies
through every pad cell, so only the supply pin of each core supply pad is shown
to the grid generator. Signals route on Metal2 to Metal5, Metal1 holds the cell
pins and rails, and TopMetal1 and TopMetal2 are left to the grid.

16 Sizes and margins
====================

The full pulse rate is one pulse every 6 samples on every channel, which is
16.7 million pulses per second per channel at 100 MS/s.

16.1 Timing budgets
-------------------

The following table derives the main timing budgets at the 6.666 ns core
period from the uncertainties and the kit's slow-corner views, with the 5%
derate.

====================  ==========================================================================
item                  derivation
====================  ==========================================================================
SRAM read             Clock to ``A_DOUT`` is 6.42 to 6.59 ns at the slow corner, up to 6.92 ns
                      derated. With the 0.33 ns setup of the output register and 0.2 ns of
                      uncertainty the read needs 7.45 ns, 0.78 ns more than the period, so
                      each macro is clocked 1.0 ns ahead of its output registers (section
                      14.1, ``sram_clock_lead``). That leaves about 0.2 ns for the wire and for
                      the two clock branches below their common net, and the routed layout
                      must show a lead of at least 0.8 ns. The tap buffer and its wire to the
                      macro take about 0.45 ns (``sram_tap_delay``), so the tap is driven from
                      a net at least 1.45 ns ahead of the registers. At 8.333 ns the read
                      fits without a lead.
SRAM inputs           The macro inputs need up to 1.1 ns of hold at the slow corner. The lead
                      adds 1.0 ns to their hold margin there and takes 1.0 ns of their setup,
                      of which several ns are spare, because a tile drives the macro from one
                      register through one gate. The BIST write data is formed from two nets
                      and the BIST bit mask is tied, so few nets need delay for hold.
sorter node           One 44-bit modular compare and one 46-bit select run from registered
                      heads and watermarks into the output register within
                      6.666 - 0.2 = 6.47 ns, less clock to output and setup.
histogram increment   The 64-bit bank select, the 32-bit half select, the forwarding select
                      and the 32-bit saturating increment run from the SRAM output register to
                      the count register in cycle k + 2, within the same 6.47 ns.
ADC capture           4.5 ns setup and 1.0 ns hold against the adc_clk pin leave a window
                      for the data delay against the clock latency (section 16.2).
MISO                  12 ns from the clk pad over two cycles is an output delay of
                      2 x 6.666 - 12 = 1.332 ns (4.666 ns at 8.333 ns). With the uncertainty
                      11.8 ns remain, of which the 16 mA pad takes 4.3 ns into 10 pF (4.5 ns
                      derated) and the clk input pad 1.1 ns.
status                The board reads the status bits as levels through synchronizers of its
                      own, and each bit must settle within two core cycles of the clk pad edge,
                      2 x 6.666 - 0.2 = 13.13 ns, with hold at the launching edge. The 16 mA
                      pad alone takes about 4.4 ns into 10 pF, and with the clk input pad, the
                      tree and the register the path misses one cycle by about 1 ns. Two
                      cycles hold because every bit keeps each value for two cycles (section
                      9.4). A board must not sample the status bits on clk.
``A_BIST_EN``         Half a core period, 3.333 ns, from the clock pin of the select register
                      with the clock latency left out, which section 8.3 shows to be safe.
TAP inputs            TDI and TMS arrive 40 ns after the rising edge of tck and are taken at
                      the next one, which leaves 100 - 40 - 3 = 57 ns.
TDO                   TDO leaves on the falling edge at 50 ns and is due 35 ns before the next
                      rising edge, which leaves 100 - 50 - 35 - 3 = 12 ns for the tck pad, tree,
                      register and the 16 mA tristate pad (4.4 ns, 4.7 ns derated).
static IR drop        2% at 1.25 times the workload power is 1.6% at the workload power,
                      because static drop is linear in current. The chip is one level, so the
                      whole budget is its own.
====================  ==========================================================================

16.2 ADC capture window
-----------------------

The ADCs launch their samples on adc_clk. A sample changes at the pads between
1.0 ns and 4.5 ns after the adc_clk edge at its pin and is captured at the next
edge. A capture register sees its clock after the adc_clk latency ``L`` and its
data after the pad and wire delay ``D``. Setup and hold then require::

   4.5 + D_max + t_setup <= 10.0 + L_min - 0.3
   1.0 + D_min           >= L_max + 0.05 + t_hold

so ``D - L`` must stay between ``t_hold - 0.95 ns`` and ``5.2 ns - t_setup``.
The adc_clk pad and the data pads are the same cell, so ``D - L`` is the data
wire less the clock tree. Where the tree is longer than the data wire by more
than about 0.95 ns, delay is added on the data path for hold. Holding the 50
capture registers within 300 ps of their mean lets one such rule serve all of
them.

16.3 Throughput
---------------

The dispatcher issues one hit every two cycles, 1,000 hits in 2,000 cycles,
so the histogram takes 75 million hits per second at 150 MHz and 60 million
at 120 MHz. Four positron channels at the full pulse rate deliver 4/6 hits
per sample, 66.7 million per second, and with gates that tile the time (200
samples in every 203) 65.7 million of them are accepted. At 150 MHz the
histogram keeps up with that rate, and the ring holds only the hits of events
that are still open. At 120 MHz the excess waits in the ring, and in a long
run at the full rate an event that finds the ring full is vetoed and counted
in EVENTS_OVERFLOW. The sorter and the merge move one hit per cycle and do not
limit the rate. Emptying a full ring takes 4,096 x 2 cycles, about 55 us at
150 MHz and 68 us at 120 MHz.

The rate is measured by two benches on the RTL (``make rate``), whose
results at both periods are given in the following table. The drain bench
times the histogram while it works off a ring of about 3,000 hits with
nothing arriving. The endurance bench offers 1.3 ms of beam at the full
pulse rate on every channel, with gates of 1,000 samples that tile the run
(66.5 accepted hits a microsecond).

======================================  ==========  ==========
result                                  6.666 ns    8.333 ns
======================================  ==========  ==========
drain, cycles for 1,000 hits            2,000       2,000
endurance, events                       129         129
endurance, events accepted              129         121
endurance, events vetoed for overflow   0           8
endurance, hits lost                    0           0
======================================  ==========  ==========

16.4 BIST and scan
------------------

The BIST runs March C- (10 operations per word) over 512 words with two
backgrounds, one operation a cycle, which takes 2 x 10 x 512 = 10,240 cycles.
Its sequencing adds 8 cycles before done rises (the start, the four guard
cycles before the March and three of the four after it), and the request takes
3 more to cross into clk. At 150 MHz one tck period is 15 core cycles.
Resetting the TAP, loading MBIST_RUN and raising the request take 17 tck
periods. MBIST_STATUS is loaded while the BIST runs, and reading it afterwards
takes 21 tck periods with the status synchronizer. The whole test therefore
takes about 38 x 15 + 3 + 10,248 = 10,821 core cycles, far under the limit of
50,000, and the chip bench measured 10,816 through the TAP at 6.666 ns. At
120 MHz, with 12 core cycles per tck period, the estimate is
38 x 12 + 3 + 10,248 = 10,707. The steps are given in the test description.

About 8,000 flip-flops are planned on the chains (every clk and adc_clk
flip-flop). Eight chains then hold about 1,000 each, and one load or unload of
1,000 cycles at 25 MHz takes 40 us. The chains are stitched by placement, which
keeps the stitch wire under 10% of the signal wire. The measured chain lengths
stand in the README's table of targets.

16.5 Most negative gate_start
-----------------------------

With a negative ``gs`` a positron is merged only once the muon stream's keyed
watermark, ``tm + gs``, has passed it, so every positron waits ``|gs|`` in the
sorter. A channel that pulses every ``P`` samples meanwhile delivers
``|gs| / P`` more hits, and its sorter input FIFO with the two-entry head
buffer at its node holds ``SORT_FIFO_DEPTH + 2`` of them. The most negative
usable gate_start is therefore::

   gs_min = -(SORT_FIFO_DEPTH + 2) x P samples

At the full pulse rate (P = 6) and the chosen depth of 4 this is -36 samples,
-360 ns or -9,216 timestamp units (GATE_START = 0xFFFFDC00). At depth 8 it
would be -60 samples and at depth 16 -108 samples. Beyond it the sorter input
FIFO fills, and further hits of that channel are dropped at its input and
counted in the channel's LOST counter. The hits that pass are still emitted in
time order, so none is mis-sorted. The bound leaves out the shared head
buffers of the root node and of the merge, which add a little room.

With a positive ``gs`` the muons wait in the muon FIFO and the merge's head
buffer. A muon key leaves the merge only once the positron watermark has
passed it, and that watermark reaches the merge 5 clk after its CFD channel
(section 11.1), against 2 clk for a muon, and trails its last hit by up to a
sample, so a muon waits up to about ``gs`` + 5 samples. The 5-entry muon FIFO
and the two-entry head buffer hold (5 + 2) x 6 = 42 samples at the full pulse
rate on channel 0, which covers a ``gs`` of 36 samples (360 ns). Beyond that
the muons are dropped and counted in LOST[0].

16.6 Cell count and FIFO depth
------------------------------

The plan estimated 31,000 standard cells. The first synthesis of the full RTL
at the slow corner, with registers kept, gave the counts below, which include
the 88 pads and 10 macros. They come from the synthesis runs S1 to S3 of the
run table.

=====================  ==========  ============  =========  ====================
SORT_FIFO_DEPTH        cells       w/o buffers   registers  standard-cell area
=====================  ==========  ============  =========  ====================
4                      44,949      42,498        9,959      804,276 um^2
8                      47,947      45,175        10,675     860,854 um^2
16                     54,400      50,593        12,095     974,801 um^2
=====================  ==========  ============  =========  ====================

Depth 4 is the nearest to the plan and is used. The design stays about 37%
over the estimate at every accepted depth. The excess lies in the merge sorter
(about 8,300 cells at depth 4 against 4,800 planned, because each node holds
two-entry head buffers of 46-bit hits and 44-bit watermarks on both inputs), the
gate unit (about 9,200 against 2,500, mostly the 8-entry event queue of 59-bit
records, the watermark pipeline and the ring reader) and the register file
(about 4,000 against the 3,000 planned with the SPI slave, because of sixteen
32-bit saturating counters). None of this logic is redundant, so the count is
reported as it is and nothing was removed to meet the estimate.
