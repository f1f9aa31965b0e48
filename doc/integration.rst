.. ===========================================================================
.. integration.rst
.. Integration notes for boards and firmware
.. ===========================================================================

================================
Aberdovey-TDC integration notes
================================

1 Design
========

Aberdovey-TDC takes samples from five external 10-bit ADCs at 100 MS/s, finds
the time of every pulse with a digital constant-fraction discriminator, and
histograms positron times against the muon that opened each event in 2,048
bins of 32 bits for each of four positron channels. A host configures the chip
and reads the histograms over SPI between runs. A tester reaches the memory
BIST and the scan chains through a JTAG test access port (TAP), which has no
boundary scan and does not conform to IEEE 1149.1.

The function is given in the Aberdovey-TDC functional specification and the
pins, registers and TAP in the Aberdovey-TDC interface specification. These
notes give what a board and its firmware must do to use the chip.

The chip comes in two speed grades. Releases 3.0 to 3.2 run the core clock
at 150 MHz and release 2.1 at 120 MHz. All have the same die, pad ring and
pad list, equal line for line, and the same registers, commands and status
pins, so a board takes any of them. A board drives clk at the rate of the
grade and meets the output timing of section 2.6, and its firmware runs the
sequences of sections 4 and 5 unchanged, because it waits on status levels
rather than counting cycles. The releases differ in the limits of section 6
and in the handling of a BIST request during ``rst_n`` (section 4). Release
2.1 changed only the test enables of the clock gates, in metal, so a board
built for release 2.0 or 1.1 takes it unchanged, and only the tester sees the
change (Aberdovey-TDC test description, section 4).

Release 3.2 is a new layout on release 3.0's die, core, keep-out and pad
ring, built from the RTL by ``make signoff``, and its release run R14 built
commit e5d506f from a clean clone. Release 3.1 is release 3.0 patched in
metal, commit a747067 (run R13), and its patch, plan and sign-off
configurations are kept in ``eco/release_3.1``, where they run at that
commit. Release 3.0 is commit 3964073 (run R12) and release 2.1 commit
8ae3973 (run R8), and each release is rebuilt from its own commit (the
README, section 3). Figures of release 3.2 come from run R14 and those of
release 2.1 from run R8. A figure from another run names that run. None of
the releases is signed off (section 9).

2 Supplies and pads
===================

2.1 Supplies
------------

The core supply VDD is 1.2 V and the I/O supply IOVDD 3.3 V nominal. The chip
is timed at three corners of the kit's views, as the following table shows.

==========  =========  ======  ===========  =========================
corner      VDD        IOVDD   temperature  use
==========  =========  ======  ===========  =========================
slow        1.08 V     3.0 V   125 C        timing
typical     1.20 V     3.3 V   25 C         timing, power, clock slew
fast        1.32 V     3.6 V   -40 C        timing
==========  =========  ======  ===========  =========================

Every supply pad must be connected. The core grid is fed only from the five
VDD and five VSS pads, and the four IOVDD and four IOVSS pads power the pad
ring. The timing corners apply the corner voltage at every cell, so the
static drop of section 2.3 comes on top of the supply tolerance.

2.2 Power
---------

The power check of run R14 gave the total of the following table at 150 MHz
at the typical corner in the func mode, over the full-rate window of the
bench's workload run, and that of run R8 64.55 mW at 120 MHz. The window is
50 us long. In it every
positron channel pulses at the full rate of one pulse every 6 samples, and a
muon every 203 samples opens a gate of 200 samples, so the gates tile the
time and the histogram bins every accepted hit (one every two cycles at 120
MHz, where it saturates). Configuration, clearing, readout over SPI and the
drains lie outside the window. The static drop of section 2.3 is judged at
this power. The following table breaks the figures down.

============================  =============  =============
part                          R14, 150 MHz   R8, 120 MHz
============================  =============  =============
clock network                 24.70 mW       19.94 mW
sequential cells              40.61 mW       34.06 mW
combinational cells           6.38 mW        5.38 mW
SRAM macros                   4.77 mW        5.08 mW
pad cells                     0.09 mW        0.09 mW
total                         76.55 mW       64.54 mW
of which leakage              0.02 mW        0.02 mW
============================  =============  =============

The activity comes from a simulation without cell delays, so glitch power is
left out. Release 1.1 drew 94.99 mW in the same window. The register clock
gates of release 2.0 (functional specification, section 14.2) open only
where their registers may load, so a run with fewer hits draws less, and the
figure above is the one for every channel at its full rate.

2.3 Static IR drop
------------------

The static drop is limited to 2% of the supply at 1.25 times the workload
power, which is 1.6% at the workload power because the drop is linear in
current. The following table gives the worst drop of runs R14 and R8 at the
power of the window of section 2.2, with ideal supplies at the five feed
straps of each rail.

=====  ====  ===================
rail   run   worst drop
=====  ====  ===================
VDD    R14   7.20 mV, 0.60%
VSS    R14   9.15 mV, 0.76%
VDD    R8    6.41 mV, 0.53%
VSS    R8    7.63 mV, 0.64%
=====  ====  ===================

For the same reason the 1.6% limit holds for a sustained power of up to
about 2.1 times release 3.2's figure of section 2.2. The current of the pads
themselves is left out, and IOVDD and IOVSS were not analysed because they
feed no core cell. The drop in the package and the board adds to these
figures.

2.4 Pad ring
------------

The die is 2,993.76 um square with 88 pads, 70 signal pads and 18 supply pads.
Releases 2.0 to 3.2 keep release 1.1's pad ring, and every pad has the
same instance, cell, edge, order and centre, so a board built for release
1.1 takes each of them unchanged. ``make pads-check`` compares the pad list
of a build with the released one line for line.
The following table lists each edge from its south or west end. The pad list
among the hand-off views gives the position and instance of each pad.

=====  =====  ========================================================================
edge   pads   order
=====  =====  ========================================================================
west   15     IOVSS, adc0_data[0:4], VSS, adc_clk, VDD, adc0_data[5:9], IOVDD
north  24     adc1_data[0:9], adc2_data[0:9], then above the keep-out IOVSS, VDD,
              VSS, IOVDD
south  24     adc3_data[0:9], IOVSS, VSS, VDD, IOVDD, adc4_data[0:9]
east   25     status[0], VSS, status[1:3], IOVSS, status[4:7], VDD, rst_n, clk, VSS,
              spi_sclk, spi_cs_n, spi_mosi, spi_miso, IOVDD, jtag_tck, jtag_tms,
              jtag_tdi, jtag_tdo, VDD, jtag_trst_n
=====  =====  ========================================================================

2.5 Pad cells and board loads
-----------------------------

The following table lists the pad cells and what the board must provide.

===========================  ======================  ===================================================
pins                         pad cell                board
===========================  ======================  ===================================================
every input                  sg13g2_IOPadIn          driven at all times, edges of about 1 ns
spi_miso, status[7:0]        sg13g2_IOPadOut16mA     load up to 10 pF
jtag_tdo                     sg13g2_IOPadTriOut16mA  load up to 9.7 pF, high impedance outside Shift-IR
                                                     and Shift-DR
===========================  ======================  ===================================================

The pads have no pull resistors, so no input may float. The data pads of an
ADC that is not fitted must be tied. A board that samples ``jtag_tdo`` outside
the shift states needs its own pull resistor.

The delay tables of ``sg13g2_IOPadTriOut16mA`` end at 10 pF, as do those of
every tri-state and bidirectional pad of the kit, and its own pad pin adds
0.25 pF at the slow corner. The total external load on ``jtag_tdo`` (trace,
connectors, the receiver's input and any pull resistor) must therefore stay
at or below 9.7 pF, which keeps the pad within its tables at every corner.
For example, a receiver of 5 pF leaves 4.7 pF for the trace and connectors.
The run record on the TDO pad load against the kit's I/O library lists the
pads and corners behind this rule.

2.6 Output timing
-----------------

The outputs are timed against the clock that launches them. The following
table gives the budget of each output in both grades and its worst slack at
the slow corner in run R8 of release 2.1, with the 10 pF board load on every
output. The ``spi_miso`` figure is run R7's, since R8's report names only the
worst output of each mode, and the patch moved no wire of that path. The
status figure is R8's slack against one clk period, the budget of release
2.1's sign-off, which the two-period budget of both grades contains.

===========  ======================================================  =============
output       budget                                                  slack, R8
===========  ======================================================  =============
spi_miso     valid 12 ns after the clk edge at its pad, over two      +4.224 ns
             clk cycles
status[7:0]  settled within two clk periods of the clk edge at its    +0.627 ns
             pad, held for at least two clk periods
jtag_tdo     changes on the falling edge of ``jtag_tck``, valid       +4.850 ns
             35 ns before the next rising edge at 10 MHz
===========  ======================================================  =============

``spi_miso`` leaves 2 x 6.666 - 12 = 1.332 ns of its two clk periods outside
the chip at 150 MHz and 4.666 ns at 120 MHz. The board samples it on
``spi_sclk``, and the interface specification gives the resulting timing
against ``spi_sclk``, which holds in both grades.

The board reads the status pins as levels through its own synchronizers. It
may assume that each pin has settled two clk periods after the clk edge at
the pad at which it changes (13.3 ns at 150 MHz, 16.7 ns at 120 MHz), and
that a pin holds each value for at least two clk periods. rst_n clears the
status pins at once, whatever their hold. Release 2.1 has no status hold, and
its status[6] can show a value for one clk period only. A board must not
sample the status pins on clk.

``jtag_tdo`` was timed with the 10 pF board load, which puts its pad 0.25 pF
beyond the end of its tables. A load within the 9.7 pF of section 2.5 only
shortens the pad delay.

3 Clocks
========

The following table lists the clock pins.

===========  ========================  ============  ========================================================
pin          place                     frequency     requirement
===========  ========================  ============  ========================================================
clk          east edge                 150 MHz or    runs whenever the chip is used, and faster than adc_clk
                                       120 MHz       (150 MHz for releases 3.0 to 3.2, 120 MHz for release 2.1)
adc_clk      middle of the west edge   100 MHz       forwarded with the ADC data, runs through every run and
                                                     its drain
jtag_tck     east edge                 up to 10 MHz  runs while the TAP is out of reset
spi_sclk     east edge                 up to 10 MHz  each level at least 50 ns, first rise at least 20 ns
                                                     after the fall of spi_cs_n. spi_cs_n stays high for at
                                                     least 50 ns between frames, and rises at least 50 ns
                                                     after the last fall of spi_sclk.
===========  ========================  ============  ========================================================

The three clocks are asynchronous to one another. All five ADCs use the one
forwarded clock. Each must change its data at the chip's pads no earlier than
1.0 ns and no later than 4.5 ns after the rising edge of ``adc_clk`` at the
chip's pin, and the chip captures it on the next rising edge. The board must
therefore match the ADC clocks and the data traces of all 50 data pins to that
window.

4 Power-up and reset
====================

The chip has two resets. ``rst_n`` resets the clk and adc_clk logic, and
``jtag_trst_n`` resets the TAP alone. Neither resets the other's logic, so a
TAP reset during a run, a clear or a BIST leaves it running, and ``rst_n``
touches only the TAP's BIST request (below). Both assert asynchronously, and
the following table gives the minimum low time of each, which the functional
specification derives in section 3.2.

============  ================
reset         minimum low time
============  ================
rst_n         20 ns
jtag_trst_n   100 ns
============  ================

The following table gives the sequence at power-up.

====  ============================================================================================
step  action
====  ============================================================================================
1     Hold ``rst_n`` and ``jtag_trst_n`` low while the supplies ramp and until clk and adc_clk run.
2     Keep both low for at least their minimum low times.
3     Release ``rst_n``. The clk side leaves reset on the second rising clk edge and the ADC side
      on the second rising adc_clk edge.
4     Start the first SPI frame with a fall of ``spi_cs_n`` after the third rising clk edge. A
      frame that was already running when ``rst_n`` rose is ignored until ``spi_cs_n`` rises.
5     Clear the histogram before the first run (section 5). STATUS reads 0x00000040 after reset,
      and a run start is refused while ``hist_dirty`` is set.
====  ============================================================================================

``jtag_trst_n`` must stay low whenever the TAP is unused. The pads have no
pull resistors, and a TAP left out of reset can come up in SCAN_MODE, which
hands the status pins to the scan chains and bypasses the reset
synchronizers. To use the TAP, run ``jtag_tck`` and release ``jtag_trst_n``.
The TAP leaves reset on the second rising edge of ``jtag_tck`` and takes its
first TMS value on the third.

A later ``rst_n`` stops a run, a clear or a BIST at once. The histogram is then
undefined and ``hist_dirty`` is set again. The SRAMs' BIST port select falls
at the second clk edge of the reset, so to stop a BIST ``rst_n`` must be low
over at least two clk edges, which its minimum low time gives while clk
runs. With clk stopped, the select falls at the second clk edge after clk
starts, while the core is still held in reset (functional specification,
section 8.4).

In release 3.2 ``rst_n`` also drops a BIST request in the TAP. An MBIST_RUN
loaded while ``rst_n`` is low, or within two rising edges of ``jtag_tck``
after it rises, starts no BIST and must be loaded again (interface
specification, section 4). Earlier releases keep such a request and start a
whole BIST after the release.

5 Run sequence
==============

A measurement is a sequence of SPI accesses, as the following table shows.
CONTROL is at address 0x0001, and each command is one CONTROL write with one
bit set.

==========  ====================================================  ==============================================
step        SPI access                                            wait for
==========  ====================================================  ==============================================
clear       CONTROL = 0x4                                         ``clear_busy`` low on status[2], after 514
                                                                  clk cycles
configure   GATE_START, GATE_END, BIN_SHIFT, CFD_SHAPE,           none
            THRESHOLD[0:4], BASELINE[0:4]
start       CONTROL = 0x1                                         ``run_active`` high on status[0]
stop        CONTROL = 0x2                                         ``run_busy`` low on status[1]
read back   counters at 0x0020 to 0x0035, bins at                 none
            0x8000 + 2,048 x c + bin for positron channel c
check       REFUSED at 0x0003 reads 0, and ones written back      none
            clear it
==========  ====================================================  ==============================================

Configuration writes are refused while ``run_busy`` is set, which includes the
drain after a stop. A run start clears the CFD channels, the sorter, the gate
unit and the sample indices but neither the counters nor the histogram, so
runs without a clear between them add up.

The drain after a stop ends when every stage is empty. It is short unless the
ring holds a backlog, which the histogram works off at one hit every two
cycles, so a full ring of 4,096 entries takes about 55 us at 150 MHz and 68 us
at 120 MHz. Each bin is read by one 64-bit SPI frame, so a readout of all
8,192 bins at 10 MHz takes at least 52 ms.

A refused request sets its bit in REFUSED and has no other effect, and
status[6] shows whether any bit is set. Firmware should therefore check
REFUSED after each sequence. The requests that can meet and their outcomes are
listed in the interface specification, section 4.

6 Limits of use
===============

The full pulse rate is one pulse every 6 samples on every channel. The
following table lists what happens when a limit is exceeded and where it is
counted. Each counter is one of the registers of the interface specification,
and status[7] shows that a hit or an event was lost.

=============================================  ============================================  ===================
condition                                      outcome                                       counted in
=============================================  ============================================  ===================
adc_clk stops in a run or its drain            the drain cannot end and ``run_busy`` stays   none
                                               set until ``rst_n``
adc_clk faster than clk                        the sample FIFOs overflow and samples are     none
                                               lost without notice
gate_start below -(SORT_FIFO_DEPTH + 2) x 6    positron hits are dropped at the sorter       LOST[1:4]
samples at the full pulse rate                 input, and the hits that pass stay in order
gate_start above +36 samples at the            muons are dropped at the muon FIFO, and the   LOST[0]; the vetoed
full pulse rate on channel 0                   events around each dropped muon are vetoed    events in
                                               (below)                                       EVENTS_PILEUP
more than eight events pending at once         the merge waits, and hits are lost only if    LOST[1:4]
                                               the sorter input FIFOs fill
accepted hits above 75 million per second      the backlog fills the ring, and the event     EVENTS_OVERFLOW
(60 million at 120 MHz) for longer than the    that finds it full is vetoed
ring holds
two muons closer than the pile-up window       both events are vetoed                        EVENTS_PILEUP
gate still open at the stop                    the event is vetoed                           EVENTS_EOR
bin of 2,048 or more                           the hit is dropped                            BIN_OVERFLOW
a bin reaches 2^32 - 1                         the bin saturates                             HITS_BINNED counts on
=============================================  ============================================  ===================

Four positron channels at the full pulse rate, with gates that tile the time,
offer about 66 million accepted hits per second. At 150 MHz the histogram
takes them all, and a long run at that rate builds no backlog. At 120 MHz it
takes 60 million, so the backlog in the ring grows through a long run at the
full rate until events are vetoed for ring overflow. The following table gives
the endurance bench of the functional specification (section 16.3), 1.3 ms at
the full pulse rate on every channel with gates of 10 us.

=======  ======  ========  =======================
grade    events  accepted  vetoed for overflow
=======  ======  ========  =======================
150 MHz  129     129       0
120 MHz  129     121       8
=======  ======  ========  =======================

At the chosen SORT_FIFO_DEPTH of 4 the lower gate_start limit is -36 samples
(-360 ns). The 5-entry muon FIFO sets the upper limit at +36 samples
(+360 ns), up to which no muon is dropped at the full pulse rate (functional
specification, section 16.5). At lower pulse rates the limits scale with the
pulse interval. Releases 3.0 and 3.1 have a 4-entry muon FIFO and hold
fewer muons: the muon hold bench loses 23 of 164 muons from +32 samples on
release 3.1's RTL (Aberdovey-TDC test description, section 9.1).

A muon that is dropped at the muon FIFO opens no event, and the events
around it are vetoed (functional specification, section 7.5). A board may
assume that no accepted event has its muon closer than W to a dropped muon,
for either sign of gate_start, and that every event is still counted once.
The rule is conservative: the muons waiting in the FIFO when a muon is
dropped and the first muon taken after it are vetoed however far they lie
from it, and counted in EVENTS_PILEUP. A drop therefore costs up to ten
events before it and the events of the muons that follow it until the muon
path is empty again, even when they lie more than W away. The dropped-muon
bench measures this cost (Aberdovey-TDC test description, section 9.2): of
the two events that release 3.0 accepted beside its drops, one lies more
than W from every dropped muon and is vetoed only by the conservative rule.
A beam that drops muons often loses events at that rate in addition to its
pile-up, so gate_start should stay within the limit of the table above.

Releases 2.1 and 3.0 have no such rule. There a dropped muon takes no part
in the pile-up rule, so a run with LOST[0] above zero may contain accepted
events that the dropped muon would have vetoed, and firmware must discard
such a run or treat its histogram as suspect.

7 Test access
=============

The TAP gives a board three functions besides IDCODE and BYPASS: SCAN_MODE,
MBIST_RUN and MBIST_STATUS. Their procedures and timing are in the
Aberdovey-TDC test description. A board can run the memory BIST with the TAP
pins alone while clk runs, ``rst_n`` is high and the chip is idle, and a
request loaded during ``rst_n`` is dropped (section 4). It takes about
10,800 clk cycles (functional specification, section 16.4), which is 72 us
at 150 MHz and 90 us at 120 MHz, and its result also shows on status[4]
(done) and status[5] (fail). The BIST leaves March backgrounds in the memories, so a
clear must follow it before the next run. Scan needs a tester on the ADC and
status pads and is not used on a board.

8 Hand-off views
================

``make views`` writes the hand-off views into ``build/flow/views`` from
the final routed database, and fails unless every view below is written and not
empty. Each Liberty view is written in its own session with only that
corner's libraries loaded, and the target also fails when a Liberty view does
not hold its own corner's supply voltage. Views for a release are taken from
one ``make signoff`` run, so that they agree with the GDS and its sign-off
report.

The following table lists the views.

==================================  ===============================================================
file                                content
==================================  ===============================================================
``aberdovey.gds``                   layout with pad ring, seal ring and fill
``aberdovey.lef``                   abstract: outline, pins and obstructions on every routing layer
``aberdovey_slow.lib``              timing model at slow_1p08V_125C, func mode
``aberdovey_typ.lib``               timing model at typ_1p20V_25C, func mode
``aberdovey_fast.lib``              timing model at fast_1p32V_m40C, func mode
``aberdovey.v``                     logic netlist: pads, macros, cells, scan chains and lockup
                                    latches, without fill cells, pad fillers, corners or supplies
``aberdovey_physical.v``            physical netlist: every instance, fill cells, pad fillers and
                                    corners included, with the supply pins of every cell connected
``aberdovey_slow.spef``             parasitics, maximum RC (nominal capacitance times 1.12)
``aberdovey_typ.spef``              parasitics, nominal RC
``aberdovey_fast.spef``             parasitics, minimum RC (nominal capacitance times 0.88)
``aberdovey_func.sdc``              constraints of the func mode, and likewise ``mbist``,
                                    ``scan_shift`` and ``scan_capture``
``doc/pads.csv``                    pad list: edge, order, signal, pad cell, instance and centre
==================================  ===============================================================

The supply pins are in ``aberdovey_physical.v`` alone. The kit's standard
cells carry their own well taps, so the chip has no tap cells, and the logic
netlist differs from the physical one only by fill, pad fillers, corners and
supplies. The pad list is written by ``make pads`` from the final DEF and is
also given in the interface specification.

The metal fill of Metal1 to Metal5 is placed in the GDS as arrays of a 1 um
square cell, and the kit's Activ, GatPoly and top metal fill as the kit's
fill cells, all in the top cell. The Activ and GatPoly fill is drawn on a
copy of the chip in which each SRAM, pad, pad filler and corner is a no-fill
box, so that the fill step does not read the SRAM bit cells. Each box
reaches 1.5 um beyond its cell's outline, the widest filler spacing of the
kit's rules (AFil.i), because the fill keeps its spacings only from shapes
that it reads. Every fill cell name starts with
``aberdovey_``. Read flat, the fill equals the flat fill of earlier runs shape
for shape. The GDS of run R8 is 131 MB with the fill as references. R2's
layout gave 854 MB with its fill written flat and 131 MB as references (run
G1).

8.1 Checks of the views
-----------------------

The following table gives what has checked each view, and what of it no run
has checked. The receiver should treat the last column as open.

==============  ==========================================  ==========================================
view            checked by                                  not checked by any run
==============  ==========================================  ==========================================
GDS             sign-off DRC with the density and extra     hierarchy as read by tools other than
                rules, and LVS (runs G1, R4, R6, R7, R8)        KLayout and Magic
LEF             cell name and outline; read into OpenROAD   pin shapes and obstructions against the
                with 74 pins (run G1)                       GDS; use in a floorplan above the chip
Liberty         cell name and corner supply                 arcs against the chip's own timing at
                                                            any corner, the typ corner most of all,
                                                            which sign-off does not time
logic netlist   the flow's final netlist, on which the      sign-off simulates and proves its own
                project's reset, scan and BIST checks ran   netlist, written from the same DEF
                (run R8)
physical        written and not empty                       LVS against the GDS; simulation with
netlist                                                     supplies
SPEF            slow and fast read by the flow's own        the typical SPEF in any timing run but
                timing and the Liberty sessions             its Liberty session; sign-off extracts
                                                            its own parasitics
SDC             the same files as sign-off reads, with      the expanded copies themselves in any
                their pieces in place of the source lines   timing run
pad list        88 pads, each reaching its chip pin,        the positions against the GDS
                equal to the floorplan's pad table
==============  ==========================================  ==========================================

The timing models leave out every path exception given with ``-through`` or
``-to``, the two-cycle ``spi_miso`` path among them, so the receiver applies
that exception in its own constraints. The output pins keep the pad cells'
own capacitance limit of about 2.1 pF, below the 10 pF board load that the
pads' delay tables still cover. Each model maps the I/O supply IOVDD to the
core voltage of its corner, which a tool that checks supply levels must
override. In the physical netlist IOVDD and IOVSS are ports, while the core
supplies VDD and VSS are internal nets fed by their supply pads, although
the LEF abstract gives them pins. The typical SPEF is the nominal extraction from which the slow and
fast ones are scaled, rather than an extraction of its own.

9 Not checked
=============

The chip is not signed off. Run R14 (release 3.2) ended SIGNOFF OPEN, with the
electrical check on the TDO load and the listed items of the 150 MHz grade
(the README) open. Run R8 (release 2.1) ended SIGNOFF OPEN with the
electrical check open on the TDO load. The following items are open or were
not checked.

- The load on ``jtag_tdo`` exceeds the end of the pad's tables by 0.25 pF at
  the 10 pF board load of the requirements (section 2.5). The sign-off runs
  of both grades find 10.25 pF on the pad pin at the slow corner against the
  10 pF limit, which leaves the electrical check open in every mode and
  corner. ``make pending-scope`` fails when any other pin exceeds its
  capacitance limit.
- The slew at the pad pins that face the board is not judged, and the pad
  delays beyond 10 pF are not given by the kit.
- The inputs of the output pads were not checked for antenna rules, because
  the kit's LEF gives no gate area for them.
- DRC and LVS treat the SRAM macros, the pad cells and the pad fillers as the
  kit's black boxes and do not check inside them. The edge DRC (``make
  edge-drc``) runs the kit's main and extra rules on every SRAM, pad, pad
  filler and corner with its own layout, in a band 8 um either side of its
  outline, and fails on any marker there that is not wholly inside the
  cell. The inside of those cells and LVS inside them are not checked.
- The static drop leaves out the pads' own current. IOVDD and IOVSS, the
  dynamic drop and electromigration were not analysed, and the power drawn
  from IOVDD by the outputs was not given apart.
- The power figure leaves out glitch power and was computed at the typical
  corner only.
- The SRAM's fast view is characterized at -55 C, not at the -40 C of the
  other fast views.
- At 150 MHz the locked chip bench fails its sustained-rate check in four
  BIST runs, because its workload offers 65.7 accepted hits a microsecond
  and no longer saturates the histogram, and its drain run fails, because
  the backlog that it counts on is gone before its CLEAR arrives. These runs
  are listed as open items of the 150 MHz grade together with the coverage
  and mutant checks, which need every run to pass and run on the same RTL at
  120 MHz. ``make pending-scope`` fails when a BIST run fails on anything
  but its sustained-rate check (Aberdovey-TDC test description, section
  3.6).
  The histogram rate is measured instead by the drain bench of the
  functional specification (section 16.3), whose figure the sign-off command
  does not take.
- No formal proof shows that every memory enable is low at the clk edges on
  either side of a change of ``A_BIST_EN``. The macro model of the chip
  bench checks it at the core edges in the runs that the bench makes, and
  the port select bench at the macro edges, 1.0 ns ahead, over 41 resets
  (Aberdovey-TDC test description, section 3.5).
