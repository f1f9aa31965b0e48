.. ===========================================================================
.. release.rst
.. Release 1.0 of the Aberdovey-TDC chip
.. ===========================================================================

================================
Aberdovey-TDC release 1.0
================================

1 Release
=========

Release 1.0 is commit f4defce, tagged ``v1.0``. Its views were built by run
R4 from a clean checkout of that commit with an empty build folder: one
``make signoff`` and one ``make views``, and beside them the sign-off
command's release bars (``signoff run signoff/aberdovey.toml --release``).
Later commits change only documents, run records and the wording of the
open-item list. The sign-off command's verdict in R4 is SIGNOFF OPEN: 28
checks pass and the electrical check is open on the TDO load alone, so the
chip is not signed off. The release bars ended SIGNOFF FAIL (section 4).

2 Views
=======

``make views`` wrote the following files into ``build/flow/views`` from the
final routed database of run R4. The integration notes (section 8) give
what each view contains, which tool wrote it and what of it no run has
checked.

The following table lists the views with their sizes in run R4.

==============================  ==============  ==========================================
file                            bytes           content
==============================  ==============  ==========================================
``aberdovey.gds``               131,179,306     layout with pad ring, seal ring and fill
``aberdovey.lef``               5,459,459       abstract: outline, pins and obstructions
``aberdovey.v``                 8,709,775       logic netlist, without fill or supplies
``aberdovey_physical.v``        18,779,726      every instance, with supply pins
``aberdovey_slow.lib``          196,234         timing model, slow_1p08V_125C
``aberdovey_typ.lib``           195,922         timing model, typ_1p20V_25C
``aberdovey_fast.lib``          196,281         timing model, fast_1p32V_m40C
``aberdovey_slow.spef``         81,481,116      parasitics, maximum RC
``aberdovey_typ.spef``          81,481,113      parasitics, nominal RC
``aberdovey_fast.spef``         81,481,116      parasitics, minimum RC
``aberdovey_func.sdc``          7,078           constraints of the func mode
``aberdovey_mbist.sdc``         7,256           constraints of the mbist mode
``aberdovey_scan_shift.sdc``    5,303           constraints of the scan_shift mode
``aberdovey_scan_capture.sdc``  5,442           constraints of the scan_capture mode
==============================  ==============  ==========================================

The GDS holds the pad ring, the seal ring and every fill layer, the metal
fill as arrays of fill cells. The pad list is ``doc/pads.csv``, written by
``make pads`` from the final DEF of run R4.

3 Figures
=========

The following table gives the main figures of run R4.

==============================================  ======================  =========================
figure                                          limit                   run R4
==============================================  ======================  =========================
func setup, slow corner (sign-off)              slack >= 0              +0.097 ns
func hold, fast corner (sign-off)               slack >= 0              +0.116 ns
scan modes, setup and hold (sign-off)           slack >= 0              +1.787 / +0.116 ns
sign-off slack items                            all pass                84 of 84
power, saturated workload, typical corner       reported                95.0 mW
static IR drop, VDD and VSS                     <= 1.6 %                0.94 % and 1.05 %
DRC, with density and extra rules               no marker               3 of 3 items
LVS                                             pass                    24 of 24 items
equivalence, final netlist to RTL               pass                    6 of 6 items
gate-level runs                                 all pass                24 of 24 items
memory BIST through the TAP, final netlist      < 50,000 cycles         10,596
cells in the layout                             <= 62,000               53,970
die and core side                               2,993.76 / 2,207.52 um  2,993.76 / 2,207.52 um
global-route overflow, router violations        none                    0 and 0
scan chains                                     8, within 1 %           1,236 to 1,237
scan stitch wire, routed                        < 10 % of signal wire   4.53 %
==============================================  ======================  =========================

4 Open items
============

The following items are open at this release, each with its figure and
cause.

- Electrical: the TDO pad's load is 10.25 pF at the slow corner, the 10 pF
  board load plus the pad's own pin, against the 10 pF end of the
  tri-state pad's tables (25 of 37 items). No tri-state or bidirectional
  pad of the kit has tables past 10 pF, so the board must keep the TDO load
  at or below 9.7 pF (integration notes, section 2.5).
- Global-route margin: with 0.05 more held back on every layer than the
  flow uses, global routing overflows by 2 tracks below the control block's
  south-west corner, where the hub narrows between the ring and tile 2
  (record T3). The flow's own global route has no overflow.
- Mutant 92 survives (record B3, section 7), within the mutant bars.
- The release bars: ``signoff run --release`` on R4's build ended SIGNOFF
  FAIL, on the electrical check above, which a release may not leave open,
  and on the record check, because R4's power (95.0 mW over the saturated
  window, against 58.4 mW averaged over the whole run), its exception count
  (19 against 20) and its timed endpoints (108,400 against 98,504) moved
  from the figures of run R2 that ``runs/signoff.csv`` held when it started.
  R4's own ``--record`` has since renewed that file. The release bars leave
  out the kit's extra DRC rules at this size; the other 28 checks passed.
