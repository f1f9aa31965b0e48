.. ===========================================================================
.. b1_bench.rst
.. Record of the bench, coverage and mutant runs
.. ===========================================================================

=====================================
Run B1: bench, coverage and mutants
=====================================

The sign-off command ran the chip testbench, coverage and mutants on the RTL
of commit 9ed6daf. All eleven bench runs pass, the benches reach the line and
branch bars, and the mutants are caught above both bars.

==============================  ==============  ==========================
figure                          limit           B1
==============================  ==============  ==========================
bench runs                      all pass        11 of 11 (16 items)
bench_hist_cycles_per_khit      <= 2,000        2,000
bench_mbist_cycles              <= 49,999       10,596
mutants caught, all             85 %            93.3 % (28 of 30)
mutants caught, control         70 %            90 % (18 of 20)
coverage                        90 %            3 of 3 items pass
==============================  ==============  ==========================

Two earlier runs decided the changes that led here. The first bench run
measured 2,003 cycles per 1,000 histogrammed hits: the dispatcher lost an issue
slot whenever a hit arrived in the slot cycle with its hold register empty,
which a bypass and a second hold entry removed (commit 904663b). The first
mutant run caught 23 of 30 and 15 of 20; the bench then gained a case for each
survivor (CFD delays of 4 and 6, threshold bits, one-unit bins, a run start
refused in the drain, the sorter bound at full rate, a full event queue, a
readout in SCAN_MODE and the merge's end of run).

Four survivors remain, none of which a pin shows in RTL simulation:

- ``gate_events`` ``merge_ready`` without reset: the register is set in the
  first cycle after reset in any case, and nothing is offered while reset is
  low.
- ``clock_gate`` SCE stuck at 0 on CFD channel 2: the test enable matters only
  while scan shifting, and RTL has no chains; the scan shift check on the
  stitched netlist covers it.
- ``cfd_channel`` end of run up to 8 cycles early on channel 2: the other
  channels' watermarks hold the sorter until the last hit has passed, and only
  an RTL assertion, which mutant builds leave out, sees it.
- ``cfd_shaper`` occupancy stuck at 0 on channel 0: at 100 MS/s a sample in
  the shaper always has its predecessor behind it, so the end of run waits
  anyway.
