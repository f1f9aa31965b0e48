.. ===========================================================================
.. tdo_pad_load.rst
.. Record of the TDO pad load against the I/O library
.. ===========================================================================

============================================
TDO pad load against the kit's I/O library
============================================

The electrical check of run R2 is open on one pin in every mode and corner.
``jtag_tdo`` leaves through ``sg13g2_IOPadTriOut16mA``, whose delay tables
end at 10 pF, and the sign-off command holds every pad pin that faces the
board to the range of its tables. The 10 pF board load of the requirements
plus the pad's own pin capacitance lies beyond that range::

   OPEN  electrical   25 of 37 items passed, 1191 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_jtag_tdo/pad 1.025e+04 fF (at most 1e+04)

The 12 failing items are the capacitance items of the four modes at the
three corners, each with this one pin (10.25 pF at the slow corner and
10.24 pF at the typical and fast corners).

1 Pad cells
===========

The TAP must hold TDO at high impedance outside Shift-IR and Shift-DR, so
only the kit's tri-state and bidirectional pad cells can drive it. The
following table lists each of them in every corner library of the kit's I/O
library. It is printed by ``runs/tdo_pad_load.py``, which reads the Liberty
files under ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib``. The pin
capacitance is the largest of the pad pin's capacitance values, the table end
is the last load index of the pad pin's delay and transition tables, and the
largest board load in range is the table end less the pin. The dummy library
of the same folder is left out, because its tables are constant placeholders
and belong to no corner.

======================  ====================  =======  ==========  ==============  ====================  ========================  ================  ======
cell                    corner                pad pin  pin C (pF)  table end (pF)  max_capacitance (pF)  board load in range (pF)  10 pF + pin (pF)  within
======================  ====================  =======  ==========  ==============  ====================  ========================  ================  ======
sg13g2_IOPadInOut16mA   fast_1p32V_3p6V_m40C  inout    0.2782      10.00           6.473                 9.722                     10.278            no
sg13g2_IOPadInOut30mA   fast_1p32V_3p6V_m40C  inout    0.3626      10.00           9.999                 9.637                     10.363            no
sg13g2_IOPadInOut4mA    fast_1p32V_3p6V_m40C  inout    0.2061      10.00           1.651                 9.794                     10.206            no
sg13g2_IOPadTriOut16mA  fast_1p32V_3p6V_m40C  output   0.2369      10.00           6.496                 9.763                     10.237            no
sg13g2_IOPadTriOut30mA  fast_1p32V_3p6V_m40C  output   0.3210      10.00           10.076                9.679                     10.321            no
sg13g2_IOPadTriOut4mA   fast_1p32V_3p6V_m40C  output   0.1644      10.00           1.689                 9.836                     10.164            no
sg13g2_IOPadInOut16mA   fast_1p65V_3p6V_m40C  inout    0.2795      10.00           6.472                 9.720                     10.280            no
sg13g2_IOPadInOut30mA   fast_1p65V_3p6V_m40C  inout    0.3637      10.00           10.002                9.636                     10.364            no
sg13g2_IOPadInOut4mA    fast_1p65V_3p6V_m40C  inout    0.2074      10.00           1.651                 9.793                     10.207            no
sg13g2_IOPadTriOut16mA  fast_1p65V_3p6V_m40C  output   0.2369      10.00           6.493                 9.763                     10.237            no
sg13g2_IOPadTriOut30mA  fast_1p65V_3p6V_m40C  output   0.3210      10.00           10.050                9.679                     10.321            no
sg13g2_IOPadTriOut4mA   fast_1p65V_3p6V_m40C  output   0.1644      10.00           1.689                 9.836                     10.164            no
sg13g2_IOPadInOut16mA   slow_1p08V_3p0V_125C  inout    0.2922      10.00           2.191                 9.708                     10.292            no
sg13g2_IOPadInOut30mA   slow_1p08V_3p0V_125C  inout    0.3881      10.00           0.669                 9.612                     10.388            no
sg13g2_IOPadInOut4mA    slow_1p08V_3p0V_125C  inout    0.2127      10.00           0.600                 9.787                     10.213            no
sg13g2_IOPadTriOut16mA  slow_1p08V_3p0V_125C  output   0.2505      10.00           2.215                 9.749                     10.251            no
sg13g2_IOPadTriOut30mA  slow_1p08V_3p0V_125C  output   0.3466      10.00           0.699                 9.653                     10.347            no
sg13g2_IOPadTriOut4mA   slow_1p08V_3p0V_125C  output   0.1709      10.00           0.661                 9.829                     10.171            no
sg13g2_IOPadInOut16mA   slow_1p35V_3p0V_125C  inout    0.2932      10.00           2.122                 9.707                     10.293            no
sg13g2_IOPadInOut30mA   slow_1p35V_3p0V_125C  inout    0.3873      10.00           0.455                 9.613                     10.387            no
sg13g2_IOPadInOut4mA    slow_1p35V_3p0V_125C  inout    0.2138      10.00           0.635                 9.786                     10.214            no
sg13g2_IOPadTriOut16mA  slow_1p35V_3p0V_125C  output   0.2505      10.00           2.153                 9.749                     10.251            no
sg13g2_IOPadTriOut30mA  slow_1p35V_3p0V_125C  output   0.3466      10.00           0.371                 9.653                     10.347            no
sg13g2_IOPadTriOut4mA   slow_1p35V_3p0V_125C  output   0.1709      10.00           0.661                 9.829                     10.171            no
sg13g2_IOPadInOut16mA   typ_1p2V_3p3V_25C     inout    0.2842      10.00           4.200                 9.716                     10.284            no
sg13g2_IOPadInOut30mA   typ_1p2V_3p3V_25C     inout    0.3740      10.00           4.835                 9.626                     10.374            no
sg13g2_IOPadInOut4mA    typ_1p2V_3p3V_25C     inout    0.2089      10.00           1.076                 9.791                     10.209            no
sg13g2_IOPadTriOut16mA  typ_1p2V_3p3V_25C     output   0.2430      10.00           4.214                 9.757                     10.243            no
sg13g2_IOPadTriOut30mA  typ_1p2V_3p3V_25C     output   0.3324      10.00           4.863                 9.668                     10.332            no
sg13g2_IOPadTriOut4mA   typ_1p2V_3p3V_25C     output   0.1673      10.00           1.112                 9.833                     10.167            no
sg13g2_IOPadInOut16mA   typ_1p5V_3p3V_25C     inout    0.2854      10.00           4.203                 9.715                     10.285            no
sg13g2_IOPadInOut30mA   typ_1p5V_3p3V_25C     inout    0.3735      10.00           4.702                 9.626                     10.374            no
sg13g2_IOPadInOut4mA    typ_1p5V_3p3V_25C     inout    0.2101      10.00           1.076                 9.790                     10.210            no
sg13g2_IOPadTriOut16mA  typ_1p5V_3p3V_25C     output   0.2430      10.00           4.214                 9.757                     10.243            no
sg13g2_IOPadTriOut30mA  typ_1p5V_3p3V_25C     output   0.3324      10.00           4.714                 9.668                     10.332            no
sg13g2_IOPadTriOut4mA   typ_1p5V_3p3V_25C     output   0.1673      10.00           1.112                 9.833                     10.167            no
======================  ====================  =======  ==========  ==============  ====================  ========================  ================  ======

No pad cell and corner carries the 10 pF board load plus its own pin within
its tables (0 of 36). Every tri-state and bidirectional cell of the kit ends
its tables at 10 pF, and the pin adds 0.16 to 0.39 pF. The push-pull
``sg13g2_IOPadOut16mA`` of ``spi_miso`` and ``status[7:0]`` is characterized
to 15 pF, but it cannot release the line and is therefore no fix for TDO.
The kit's ``max_capacitance`` attribute of these pins lies between 0.37 and
10.08 pF, and at the slow corners it is below 10 pF for every cell. For pins
that face the board the sign-off command holds the load to the table range
instead, as its report notes.

2 Timing of TDO
===============

Run R2 timed ``jtag_tdo`` with the 10 pF board load on the pad pin, so its
delay was read 0.25 pF beyond the end of the tables. The worst path runs
from the TDO enable register, which switches on the falling edge of tck,
through the pad into the 35 ns output delay::

   Fanout       Cap      Slew     Delay      Time   Description
                       0.0188    0.0004   52.0562 ^ u_tap.tdo_en$_DFF_NN0_/CLK (sg13g2_dfrbpq_1)
        1   53.9049    0.3435    0.4951   52.5513 ^ u_tap.tdo_en$_DFF_NN0_/Q (sg13g2_dfrbpq_1)
        1 10250.5000    3.8312    4.7251   57.2764 ^ u_pad_jtag_tdo/pad (sg13g2_IOPadTriOut16mA)
                                           4.7236   slack (MET)

The following table gives the slack of ``jtag_tdo`` in run R2. The figures
are the same in all four modes.

==============================  ===========  ===========  ===========
figure                          slow         typical      fast
==============================  ===========  ===========  ===========
load on the pad pin             10.25 pF     10.24 pF     10.24 pF
output setup slack              +4.724 ns    +7.173 ns    +8.469 ns
output hold slack               +54.231 ns   +52.759 ns   +52.060 ns
==============================  ===========  ===========  ===========

The pad's delay rises by about 0.17 ns per pF near the end of its tables at
the slow corner, so a board load inside the tables can only increase these
slacks.

3 Outcome
=========

The capacitance items stay open, with their figure in ``signoff/pending``.
The limit of 10 pF per output stands, and no cell of the kit meets it on a
tri-state pin. The board must keep the load on ``jtag_tdo`` (trace,
connectors, the receiver's input and any pull resistor) at or below 9.7 pF,
so that the pad with its own 0.25 pF stays within its tables at every
corner. The integration notes state this rule in section 2.5.

Not checked: the pad's delay beyond 10 pF, which the kit does not give,
and the slew at the pad pins that face the board, which the sign-off
command does not judge. No circuit simulation of the pad was run.
