.. ===========================================================================
.. e1_scan_enable.rst
.. Record of the scan enable tree and its timing
.. ===========================================================================

========================================
Run E1: scan enable tree and its timing
========================================

Run E1 took run R2's synthesized netlist (rebuilt byte-identical from the
frozen RTL) through the flow of commit a7bcfe6 to the routed database at 4
threads, and ran the sign-off command's timing group on it. The same flow at
R2's commit was rebuilt beside it and gave R2's figures again, which are the
"before" column below.

1 Cause
=======

The scan enable was timed in no mode. The func and mbist constraints hold
test_mode at 0, and both scan modes held the scan enable gate's output
(u_scan_en.u_cell/X) by case analysis, so the path from the adc0_data[9] pad
to the 9,892 scan enable pins and to the SRAM enable gates was never timed
and never repaired against a timing goal. Placement repair only met the
fanout limit of 8, and the result was a chain of buffers rather than a tree.
The following lines are from the clock tree stage of R2::

   CTS: scan enable tree, 9899 pins, 1670 buffers, fanout at most 8, 29 levels

Freed for a measurement on R2's final database, the deepest pin sat 31 cells
below the gate and the late insertion delay ran from 0.78 to 10.64 ns at the
slow corner.

2 Design of the tree
====================

The tree is built by its own stage (scan enable) between global placement
with the scan stitch and the repair and legal placement stage, so that
repair and legalization see it as it stands. The stage takes out the pair of
inverters that synthesis put below the gate, hangs every pin on the gate's
net and builds the tree bottom up. Each level splits its points into groups
of at most eight by halving the wider side of their box, and places one
buffer at the centre of each group. The two lower levels are built inside
each of the ten floorplan regions, so that leaf buffers stand among their
flip-flops and only the upper levels cross between regions. A trunk buffer
beside the gate drives the long wire to the top buffer.

The inversion for the SRAM enables stays inside the enable gates. Synthesis
mapped ``men & ~scan_shift`` of each wrapper into one sg13g2_nor2b_1 with the
scan enable on its A pin, and shares one gate for the BIST enables of all ten
macros, so the tree carries the true polarity to all 11 enable gates at the
same depth as the scan flip-flops and no inverter is left on it. The stage
stops if a pin would be reached through an odd number of inverters.

The following table gives the levels of the tree.

=======  =======  ==============  ===========================================
level    buffers  cell            groups
=======  =======  ==============  ===========================================
1        1,242    sg13g2_buf_2    pins, inside each region
2        158      sg13g2_buf_4    level 1 buffers, inside each region
3        20       sg13g2_buf_8    over the whole core
4        3        sg13g2_buf_16   over the whole core
5        1        sg13g2_buf_16   top, at the centre of the pins
6        1        sg13g2_buf_16   trunk, beside the gate
=======  =======  ==============  ===========================================

Every tree buffer and net, and the gate's own net, is dont_touch, so repair,
hold fixing and the routed repair leave the tree alone. The clock tree, ECO
and finish stages walk the tree again and stop the flow if a tree buffer or
net has lost its dont_touch, if a buffer, inverter or delay cell that the
stage did not add stands on it, if the pins are not all at one depth, or if
a scan flip-flop hangs elsewhere. The check was seen to fail on R2's final
database, once on the missing dont_touch and once, with that flag set by
hand, on the repair buffer load_slew31119.

3 Timing
========

scan_capture no longer holds the scan enable, so it switches there from
adc0_data[9] with the tester budget of the ADC pads (1 to 10 ns after the
adc_clk edge at 25 MHz), with test_mode still held at 1 by the TAP register.
scan_shift keeps its case analysis. The flow prints the tree at the end of
each of its last stages, and the finish stage gave these lines::

   FINAL: scan enable tree, 9903 pins (9892 scan flip-flops), 1425 buffers, 6 levels, fanout at most 8
   FINAL: scan enable slow insertion early 1.191 to 1.719 ns, late 1.420 to 2.094 ns, spread 0.529 / 0.674 ns
   FINAL: scan enable fast insertion early 0.510 to 0.699 ns, late 0.611 to 0.846 ns, spread 0.189 / 0.235 ns
   FINAL: scan enable slow sram  setup 24.046 ns at u_hist.g_tile[2].u_tile.g_bank[0].g_mem.u_mem4.u_macro/A_BIST_MEN  hold 0.666 ns at u_hist.g_tile[1].u_tile.g_bank[1].g_mem.u_mem3.u_macro/A_MEN
   FINAL: scan enable fast sram  setup 26.475 ns at u_hist.g_tile[2].u_tile.g_bank[0].g_mem.u_mem4.u_macro/A_BIST_MEN  hold 0.881 ns at u_hist.g_tile[1].u_tile.g_bank[1].g_mem.u_mem3.u_macro/A_MEN

Every path through the enable in scan_capture is met. The tightest is hold at the A_MEN pin of macro 3, 0.666 ns at the slow
corner, where the macro asks 0.643 ns of hold.

The following table compares the figures of R2 and E1. The "before"
insertion and slack figures were measured on R2's final database with the
case analysis lifted, since R2 timed the enable in no mode.

=============================================  ================  ================
figure                                         R2 (before)       E1 (after)
=============================================  ================  ================
scan enable timed in                           no mode           scan_capture
buffers and inverters below the gate           1,712             1,425
cells from the gate to a pin                   3 to 31           6 at every pin
insertion delay, slow, early                   0.63 to 8.39 ns   1.19 to 1.72 ns
insertion delay, slow, late                    0.78 to 10.64 ns  1.42 to 2.09 ns
insertion delay, fast, early                   0.24 to 3.06 ns   0.51 to 0.70 ns
insertion delay, fast, late                    0.31 to 4.01 ns   0.61 to 0.85 ns
enable setup slack, slow                       +19.785 ns        +26.256 ns
enable hold slack, slow                        +1.645 ns         +0.666 ns
enable setup slack, fast                       +24.989 ns        +27.312 ns
enable hold slack, fast                        +1.094 ns         +0.881 ns
func setup WNS, slow (flow)                    +0.329 ns         +0.115 ns
func hold WNS, fast (flow)                     +0.108 ns         +0.113 ns
setup slack, sign-off, all modes               +0.227 ns         +0.097 ns
hold slack, sign-off, all modes                +0.108 ns         +0.116 ns
global-route overflow                          0                 0
router and antenna markers                     0 and 0           0 and 0
cells (fill aside)                             54,714            53,970
=============================================  ================  ================

The sign-off timing group on E1's routed database gave the following lines::

   PASS  slack        84 of 84 items passed, 348 s
   PASS  sdc          40 of 40 items passed, 570 s
   PASS  constrained  33 of 33 items passed, 570 s
   PASS  exceptions   3 of 3 items passed, 569 s
   PASS  clocks       44 of 44 items passed, 570 s
   OPEN  electrical   25 of 37 items passed, 342 s

The constrained check's held item reads "0 resets or [[inserted]] enables
keep one value in every mode", and the only open electrical items are the
TDO pad load that ``signoff/pending`` already lists.

4 Slack and overflow
====================

Functional setup lost 0.214 ns in the flow and 0.130 ns at sign-off. The
worst path is the same in both runs, u_regs.status[2] to the status[2] pad
in one core cycle. The register stands about 21 um from its R2 site, but the
clock tree builder, given the new placement, reached it through a weaker
branch (a buf_1 and a buf_2 in mid-tree), and its clock arrives at 2.366 ns
against 2.169 ns in R2. The data part of the path is 0.017 ns longer. The
loss is therefore the clock tree's response to a changed placement and not a
load of the scan enable on a functional path.

The first tree clustered only the leaf level inside the regions. It left 2
gcell edges over capacity (usage 20 against 19) at the south edge of the
control block above tile 2, with one leaf net of the tree among the 20 nets
on one of them. Building the second level inside the regions as well removed
the region-crossing nets of that level and gave no overflow. That corner had
no margin in R2 either, so a later placement change can bring the overflow
back.

5 Checks and omissions
======================

Two builds from the same netlist gave byte-identical final DEF, netlist and
parasitics, the second through ``make route`` from the top. On the same build
the floorplan check passed all its items (scan stitch wire 7.7% of the
signal nets), the early sign-off check on the placed DEF passed, the
equivalence check of the placed netlist found no difference, and the scan
shift through all eight chains of the final netlist passed, which drives the
enable through the tree.

The GDS, DRC, LVS, gate-level simulation in the sign-off command, the
equivalence check of the routed netlist, power and IR drop were not run on
E1, and neither were the bench and mutants. The capture side of the enable
was not simulated, since the scan check only shifts.
