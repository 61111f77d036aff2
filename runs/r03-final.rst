.. ===========================================================================
.. r03-final.rst : full flow on the frozen RTL and the sign-off run
.. ===========================================================================

==============================
r03: Final Flow and Sign-off
==============================

1. Run
======

The frozen RTL (FIR products sliced) was taken through the c03 clock tree
(pin buffer, dividers out of scan, repair_design after the tree), routed,
repaired by the scripted ECO stage and finished. ``signoff run
signoff/dmt_ec.toml -j 12 --record`` then ran every check on the result,
and the project's own scripts ran on the final netlist and database.

2. Flow figures
===============

The flow's own timing at each stage is listed below (ns, extracted
parasitics from the route stage on).

==============  ==============  ==============  ==============
Stage           Setup slow      Hold slow       Hold fast
==============  ==============  ==============  ==============
Global route    −0.815          −0.356          −0.147
GR repair       −1.133          +0.038          −0.057
Route           −1.998          −0.306          −0.112
ECO             −0.431          +0.033          −0.063
==============  ==============  ==============  ==============

Detailed routing ended with no marker and two antenna rounds, and the ECO
round rerouted 166 nets with no marker. The final database holds 62,385
cells (8,053 buffers) at 53.7% utilization on a 3.58 mm2 core.

3. Sign-off
===========

The run gave the verdicts below. The failing items stand in
``signoff/pending`` with their figures.

=================================================  =========================
Checks                                             Verdict
=================================================  =========================
lock, design, bench, coverage, mutants, gatesim    PASS
size, structure, equiv, crossings                  PASS
placement, macros, grid, antenna, routing, power   PASS
corners, parasitics, sdc, constrained, exceptions  PASS
drc, lvs                                           PASS
slack                                              FAIL (setup −0.617 ns)
electrical                                         FAIL (46 slew, 43 load)
clocks                                             FAIL (slew 167 ps, shift
                                                   port skew 1.30 ns)
ir                                                 FAIL (VSS 4.36%, VDD
                                                   2.63%)
rtl                                                FAIL (replica engine)
=================================================  =========================

The worst setup path, from the sign-off report::

    fail setup/func/slow_1p08V_125C: -0.61678 ns (at least 0),
    u_replica_reader.source_store[0]$_DFFE_PN0P_/Q to played_data[9]$_DFFE_PN0P_/D;
    31 of 14185 endpoints miss, by 5.698 ns in all

The run wrote its main figures to ``runs/signoff.csv`` (setup slack
−0.617 ns, hold slack +0.016 ns, power 59.7 mW on the workload, wire
length 3.20 m). The verdict line was::

    SIGNOFF FAIL dmt_ec (not signed off): 24 passed; failed: rtl, ir, slack, clocks, electrical

4. Own checks
=============

``scripts/xcheck.sh`` and ``scripts/scan_shift.sh`` pass on the final
netlist, ``scripts/floorplan_figures.tcl`` gives an aspect ratio of 1.399,
and ``make check-floorplan`` passes. ``scripts/clock_report.tcl`` fails:
clk_core insertion up to 3.31 ns and skew 1.44 ns at the slow corner. Its
hold figures disagree with sign-off's, which finds hold met in both modes
at both corners, and the cause of the difference was not found.

5. Not done
===========

The electrical misses, the remaining setup paths and the IR drop need a
stronger drive on the nets around the east macro column and a denser
TopMetal1 grid at the west edge, which means another run from the power
grid stage. It was not started in this session.
