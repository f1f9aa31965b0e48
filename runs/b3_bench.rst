.. ===========================================================================
.. b3_bench.rst
.. Record of the BIST fault, reset and mutant runs
.. ===========================================================================

==============================================
Run B3: BIST faults, reset in BIST, survivors
==============================================

Run R2's bench made only macro 3 faulty, so a swap of two other fail bits
went unseen, and it stopped a BIST with ``rst_n`` only once. The bench now
faults each macro in turn and stops a BIST in every March element, and the
three surviving mutants of record B2 are answered. The RTL is unchanged.

1 Runs
======

The SRAM model takes ``+fault_mems=LIST``, in which digit k names the
macro that holds the stuck cell (word 300, bit 17) during the k-th BIST,
counted by rises of ``A_BIST_EN``. The bench reads the same list and
expects exactly that macro's fail bit after each BIST. The following table
lists the new and changed runs of the bench.

========================================  ================================================
run                                       content
========================================  ================================================
``mbist_fault +fault_mems=0123456789``    ten BISTs through the TAP, macro 0 to 9 faulty
                                          in turn, then ``rst_n`` in an eleventh BIST
``mbist_reset``                           twelve BISTs, each stopped by ``rst_n`` at its
                                          minimum length (20 ns) in the middle of one
                                          March element of one background, then a
                                          refused run start, a clear, the sustained
                                          workload with its histogram, and a whole BIST
========================================  ================================================

In ``mbist_reset`` each reset falls 20 cycles later against its element's
middle than the one before (110 cycles early to 110 late) and 0.7 ns later in
the clk period, so the twelve resets cover both clk phases. A probe of the
BIST controller, used once and not kept, confirmed that each reset fell in
the MARCH phase of the intended element and background.

2 Results
=========

The following table gives each BIST run on the RTL (sign-off bench check)
and on the final netlist of run R2 (``make mbist-check-final``, four-state
from an unknown start, with the kit's cell models). BIST cycles are counted
from the start of the ``MBIST_RUN`` scan to the end of the ``MBIST_STATUS``
scan that reads done.

===================  ============  ============  ====================================
run                  RTL           final         BIST cycles through the TAP
===================  ============  ============  ====================================
``mbist``            pass          pass, 18 s    10,596 on both, limit 50,000
``mbist_fault``      pass          pass, 36 s    10,620 for the first, 10,596 for the
                                                 others
``mbist_reset``      pass          pass, 60 s    10,596 for the closing BIST
===================  ============  ============  ====================================

Each of the ten BISTs of ``mbist_fault`` named its macro alone on both
views, from ``MBIST_STATUS`` 0x000d (macro 0, with the refused bit of the
second ``MBIST_RUN``) through 0x0011, 0x0021 and on to 0x1001 (macro 9). The
first BIST takes 24 cycles more because it also reads the status while
running and refuses a second ``MBIST_RUN``. In ``mbist_reset`` the workload
after the twelve stopped BISTs lost no hit and matched the model in every
counter and in 17 filled and 4 empty bins, at 2,000 cycles per 1,000 hits,
and the closing BIST read 0x0001.

The new checks were seen to fail. An RTL copy whose TAP swaps fail bits 0
and 1 passes the old run (``+fault_mem=3``) and fails the new one::

   89467.0 ns  CHECK FAILED  MBIST_STATUS fail bits, macro 0 faulty: 0x2, expected 0x1
   196967.0 ns  CHECK FAILED  MBIST_STATUS fail bits, macro 1 faulty: 0x1, expected 0x2

A reset placed after the end of the last element failed ``BIST still
active``, a rate limit of 1,999 cycles failed the workload's rate check,
and the gate-level recipe failed on a missing netlist and on the swapped
copy.

3 Reset during a BIST
=====================

Every reset in a BIST makes the SRAM model warn once for each of the ten
macros (120 warnings in ``mbist_reset``, on the RTL and the final netlist)::

   [3279.0 ns] %Warning: sram_macro_model.sv:213: aberdovey_tb.dut.u_hist.g_tile[0].u_tile.g_bank[0].g_mem.u_mem0.u_macro: ... memory enabled next to a change of A_BIST_EN

``rst_n`` clears ``bist_en`` and ``bist_men`` of the BIST controller
together and asynchronously, so the macro's last BIST access is at the last
clk edge before the reset, ``A_BIST_EN`` falls within the reset tree's delay
(below 2 ns) after the reset, and every later edge has both memory enables
low. A probe of macro 0 at the first reset, which falls on a clk edge,
showed the pins at each edge and at the change::

   EDGE      3254.0 ns A_BIST_EN 1 A_BIST_MEN 1 A_BIST_WEN 1 A_MEN 0 rst_n 1
   EDGE      3262.4 ns A_BIST_EN 1 A_BIST_MEN 1 A_BIST_WEN 1 A_MEN 0 rst_n 0
   CHANGE    3262.4 ns A_BIST_EN 0 A_BIST_MEN 0
   EDGE      3270.7 ns A_BIST_EN 0 A_BIST_MEN 0 A_BIST_WEN 0 A_MEN 0 rst_n 0

The macro's datasheet (RM_IHPSG13_1P_512x64_c2_bm_bist, Operation Tables)
allows no read, write or write-through in the cycle before and the cycle
after a change of ``A_BIST_EN``, and lists ``A_BIST_EN`` as sampled on the
positive clock edge (Macro Interface Signal List). The kit's Liberty views
of the macro at the slow (1.08 V, 125 C) and fast (1.32 V, -55 C) corners
give ``A_BIST_EN`` a capacitance and a maximum transition only, with no
setup, hold or other timing check. The model checks the datasheet rule at
the clock edges on either side of a change and the edge after it.

The warning is therefore a real breach of the datasheet's operating rule,
but not of any timing check that the kit characterizes, and it is harmless
to the function. The rule guards the access beside the port switch, and
the kit's behavioral view selects the clock, address, data and enables of
the macro with ``A_BIST_EN``. ``A_CLK`` and ``A_BIST_CLK`` are one net here,
so the clock select sees equal inputs, and the functional port is idle
with ``A_MEN`` low. At worst the word of the last BIST access is corrupted,
and the specification already leaves the SRAM contents undefined after
``rst_n`` and sets ``hist_dirty`` so that a clear must precede the next run.
The compare registers are reset, so no fail bit can come from that word.
``mbist_reset`` shows the clear, the exact workload and a passing BIST
after twelve such resets. The following text is proposed for the
specification, section 8.3::

   rst_n stops a BIST at once. Because it clears the BIST enable and the
   BIST memory enable together and asynchronously, A_BIST_EN falls in the
   cycle after the last BIST access, which breaks the macro datasheet's rule
   of one idle cycle on either side of a change of A_BIST_EN. The kit's
   Liberty views hold no timing check on A_BIST_EN, A_CLK and A_BIST_CLK are
   one net, and only the word of that last access is at risk. The SRAM
   contents are undefined after rst_n in any case, and hist_dirty requires a
   clear before the next run, so the breach has no effect on the function.
   The SRAM model of the bench reports it as a warning.

4 Mutants
=========

The following table gives the outcome for the three survivors of record
B2. The sign-off mutant check passes with the same draw as before (28 of 30
over all modules, 19 of 20 in control logic, one more of each proved
equivalent by the command), and it still counts all three as survivors,
because it sees neither the proof nor the netlist run::

   PASS  mutants      2 of 2 items passed, 581 s
           note: survivor 7 (all): rtl/gate_events.sv:308: u_gate.u_events.merge_ready is never reset
           note: survivor 21 (all): rtl/clock_gate.sv:13: u_tap.test_mode_q stuck at 0 at pin SCE of g_cfd[2].u_cfd.u_clock_gate.u_cell
           note: survivor 92 (control): rtl/cfd_channel.sv:222: '~divider_occupied' stuck at 1, in the logic of g_cfd[2].u_cfd.drained

====  ======================================  ==========================================
no.   mutant                                  outcome
====  ======================================  ==========================================
7     ``gate_events`` ``merge_ready``         equivalent, proved (``make formal``)
      without reset
21    ``clock_gate`` SCE stuck at 0 on        caught by the scan shift check on the
      CFD channel 2                           final netlist, no effect on RTL outputs
92    ``cfd_channel`` drain ignoring the      survives, no test found
      divider on channel 2
====  ======================================  ==========================================

Mutant 7 drops the reset of a register that is read only as ``merge_valid &
merge_ready`` in ``gate_events`` and as ``out_valid & !out_ready`` in the
merge node, where ``merge_valid`` is the node's ``out_valid``. The proof
holds the merge node with both versions of the register, fed by a free
next value, and shows by k-induction from a power-up reset that the two
agree whenever ``out_valid`` is set. Both readers therefore see the same
value in every cycle, and every register and output of the two designs
agree. With the guard removed the same proof fails at once.

Mutant 21 keeps channel 2's clock closed in ``test_mode`` while no run is
busy. On RTL this changes only the shaper's configuration copies, which the
clock of the run start cycle reloads, data registers that are read only
behind a valid bit, and ``ack_low_q``, which settles within two cycles of a
run start, before ``ack_seen_q`` can be set. No RTL output can differ. On
run R2's final netlist with that SCE pin tied low, the project's scan shift
check fails on two of the eight chains, while it passes on the netlist as
built::

   SCAN CHECK FAIL: chain 3 shows no one within 1253 cycles
   SCAN CHECK FAIL: chain 4 shows no one within 1253 cycles

Mutant 92 raises channel 2's end of run while its last samples are still in
the divider. All five channels take their samples from one run enable and
run in lockstep on RTL, so a late hit of channel 2 reaches its sorter node
in the same cycle as any hit of the other channels with the same sample
index. The only change found is that hits of the partner channel can leave
the node a sample earlier in the last cycles of the drain, which moves
timing but neither the order of hits nor any count, and no run of the bench
sees it. No proof at the scale of the sorter and four channels was
attempted, so it stays a survivor.

5 Bench time
============

The following table gives the sign-off bench and mutant checks on RTL
before and after, at 2 threads, each at its last commit on a shared and
loaded machine. The mutant figures before are those of record B2.

=================================  ===============  ===============
figure                             R2 bench         B3 bench
=================================  ===============  ===============
runs                               11               12
bench check, build and runs        73 s             84 s
simulation time of all runs        8.0 s            9.1 s
bench check result                 16 of 16 items   17 of 17 items
mutants caught, all                28 of 30         28 of 30
mutants caught, control            19 of 20         19 of 20
mutant check time                  -                581 s
=================================  ===============  ===============

6 Not checked
=============

The sign-off gate-level check was not run with the new runs. It repeats
every run from four starts on two netlists, and at the rate of run R2's
``mbist`` runs (about 12 us of simulated time a second) the two longer runs
add an estimated 20 minutes of simulation, about 5 minutes of wall time at 4
threads. The final netlist runs above are four-state from an unknown start
and were not repeated from random starts. The macro's behavior when its rule
is broken is not characterized by the kit, so the finding of section 3 rests
on the datasheet, the Liberty views and the bench's model. Mutant 92 has no
killing test and no proof.

7 Mutant 92 against the specification
=====================================

A test for mutant 92 was sought from the specification alone, and none
exists. The mutant can move the cycle in which a hit of channel 1 leaves its
leaf node, but no count, bin, status pin or refusal that the specification
defines can differ.

Section 4.2 of the specification makes every channel take the same samples
on the same adc_clk edges, the CFD channel never stalls and its latency is
fixed at 15 clk cycles (section 11.1). Baseline and threshold change which
samples cross, not when a sample moves, and delay and attenuation are common
to all channels. Channel 1, the partner of channel 2 at the leaf node,
therefore holds the same sample indices in the same cycles as channel 2
whatever the pulses or the configuration of either.

The mutant raises ``eor`` on channel 2 up to eight cycles early (the depth of
the divide), while its last samples are still in the divide. A hit that
crosses in those samples still leaves the channel and enters the sorter input
FIFO. Meanwhile the leaf node takes channel 2 as finished and forwards the
key of channel 1 as its watermark. That key is never later than a hit that
channel 2 has yet to deliver, because a later hit of channel 1 comes from the
same sample or a later one and reaches the node in the same cycle or later.
The order of hits and every watermark bound are kept. A hit of channel 1 may
leave the leaf node one cycle early, and the root node then waits for the
other leaf's watermark, which follows the same samples, so by this argument
the sorter output is the same. Only a check of internal cycle timing could
see the mutant, which the specification does not define and the bench cannot
reach.

The fault itself is reached by the fifth run of ``drain``. An RTL copy with
the mutant on channel 2 alone, used once and not kept, was built as the
sign-off bench check builds the bench, with assertions left in. The channel's
own stream assertion (no hit beside ``eor``) failed at the hit of channel 2 at
timestamp 0x2bb92 (sample 699), which leaves the channel after its early
``eor``::

   [461044.0 ns] %Error: cfd_channel.sv:244: Assertion failed in aberdovey_tb.dut.g_cfd[2].u_cfd: 'assert' failed.

The sign-off mutant check removes assertions, and the same run then passes
on the mutant. The following table gives both checks at commit 7fdd0fb with
the bench unchanged.

==============================  ====================================
check                           result
==============================  ====================================
bench, 2 threads                17 of 17 items, 73 s, drain passes
mutants, 3 threads              28 of 30 all, 19 of 20 control, 453 s
survivor 92                     survives, drain passes on it
==============================  ====================================

The bench is left as it is, because a further drain case with channel 2
alone in the divide checks nothing that the fifth run does not already
reach. Mutant 92 remains a survivor within the bars. A proof that the
outputs agree would need the sorter with four lockstep channels and was not
attempted. The comparison of the sorter output of the mutant copy with its
assertion removed was not run.
