.. ===========================================================================
.. b2_bench.rst
.. Record of the bench and gate-level fixes
.. ===========================================================================

=========================================
Run B2: bench fixes for gate-level runs
=========================================

Run R1's gate-level simulation failed 11 of 22 items, on the synthesized and
the final netlist alike, while every RTL run passed. Two faults of the bench
caused them, and the RTL was left unchanged.

1 Causes
========

The status monitors counted edges from time zero. A random start state puts
the flip-flops behind the status pads at any value, and the first evaluation
turns a 1 there into a rising edge before either reset has acted::

   0.0 ns bist_active pin rises (rst_n 1 trst_n 1 status 11111111)
   408194.2 ns  CHECK FAILED  bist_active rises: 0x2, expected 0x1

The monitors now count only from 2 ns after both power-up resets have
fallen, and not while SCAN_MODE hands the pins to the chains.

The SCAN_MODE check of the tap and reset_tap runs expected the status pins
to change from the functional value. In the RTL the scan-out muxes take a
tied input, but in the routed netlist they carry the last flip-flop of each
chain, which can hold the functional value by chance (``01000000``). The
bench now shifts zeros into all eight chains for 1,400 cycles at the scan
period, with clk and adc_clk taken together as a tester does, and reads all
eight pins low over the last 64 strobes. It then leaves SCAN_MODE the
documented way and sees the functional status return. The scan-capture pin
check of clear_busy had the same flaw and was removed, its SRAM reads kept.

2 Results
=========

The following table compares the runs before and after the fix. The
gate-level runs rebuilt R1's synthesized and final netlists and ran all 11
runs from three random starts and from all ones.

==============================  ===============  ===============
figure                          R1 / B1          B2
==============================  ===============  ===============
RTL bench runs                  11 of 11         11 of 11, 11.8 s
gate-level, synthesized         6 of 11 items    44 of 44 runs
gate-level, final               5 of 11 items    44 of 44 runs
mutants caught, all             28 of 30         28 of 30
mutants caught, control         18 of 20         19 of 20
==============================  ===============  ===============

The drain run gained two stops with pulses still inside a CFD channel. One
at 100 MS/s ends the run while hits are in the divider. The other runs the
ADCs at 5 MHz, where a sample can wait in the shaper on its own, and stops
the run 20 ns after a chosen adc_clk edge so that the last sample is known
exactly. The second one catches mutant 109 (shaper occupancy stuck at 0).
Each new check was seen to fail on a bad input: SCAN_MODE replaced by BYPASS,
a bench that stays in SCAN_MODE, a stop one sample late, an RTL copy whose
channels ignore the divider, and mutant 109.

3 Survivors
===========

Three mutants survive, and no short run on RTL reaches them:

- 7, ``gate_events`` ``merge_ready`` without reset: run start sets it in
  both versions before any hit reaches the gate unit.
- 21, ``clock_gate`` SCE stuck at 0 on CFD channel 2: a closed channel holds
  its state, and its resets need no clock. Only the scan shift of a
  stitched netlist shows it, which the project's scan shift check covers.
- 92, ``cfd_channel`` drain ignoring the divider on channel 2: all channels
  run in lockstep, so the other positron channels' watermarks hold the
  sorter below channel 2's late hits, and an early end of run on channel 2
  alone changes no output.

The 1,400-cycle flush assumes that no chain is longer than about 1,336
flip-flops; the routed chains hold 1,236 to 1,237.
