.. ===========================================================================
.. w1_power_window.rst
.. Record of the power window on the saturated workload
.. ===========================================================================

=========================================
Run W1: power over the saturated workload
=========================================

The IR-drop target applies at the power of the sustained workload, with
every channel at its full pulse rate. Run R2 averaged the activity of the
whole 558 us workload run, most of which is power-up, configuration and SPI
readout, and gave 58.4 mW. The workload run prints the start and end of its
saturated window, in which every positron channel pulses every six samples
and the muon gates tile the time::

   FIGURE saturated_from_ns 108268
   FIGURE saturated_to_ns 158268

The power section of the sign-off configuration now names these two figures
as the window. Run W1 ran the sign-off command's power and IR checks alone,
at 3 threads, on R2's final netlist and layout with that window::

   PASS  power        5 of 5 items passed, 394 s
           note: activity is counted from 108268 to 158268 ns of the run's 558082
   PASS  ir           2 of 2 items passed, 639 s

The following table compares the two windows on the same layout.

=========================  ===============  ================
figure                     R2, whole run    W1, saturated
=========================  ===============  ================
power                      58.40 mW         95.34 mW
clock network              16.53 mW         24.41 mW
sequential cells           39.32 mW         58.59 mW
combinational cells        1.88 mW          7.17 mW
SRAM macros                0.60 mW          5.08 mW
static IR drop, worst net  0.71 %           1.00 %
limit                      1.6 %            1.6 %
=========================  ===============  ================

The activity comes from a simulation without cell delays, so glitch power
is left out in both.
