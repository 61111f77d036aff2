.. ===========================================================================
.. r18-release.rst : releases 1.2 and 1.3 from one commit
.. ===========================================================================

=========================================
r18: Release 1.3 (Revision 2) and 1.2
=========================================

1. Run
======

A clean clone of commit ``1197673`` ran ``make signoff
SIGNOFF_FLAGS=--record`` at 8 threads with an empty build folder. The one
make call built release 1.2 in ``build/flow`` with its views, the patched
copy with its synthesis and cones, the rev2 stage on the release 1.2 final
database and the revision 2 views. It then ran both sign-off
configurations side by side and the project's own scripts on both
designs. ``signoff run --release`` ran next on each configuration on the
same build, and then ``make views-check`` and ``make rev2-views-check``.
The verdicts were as follows::

    SIGNOFF PASS dmt_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dmt_ec_rev2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dmt_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dmt_ec_rev2: 31 passed; not applicable: rebuilt, levels, faults

The first two lines are the recording run, the last two ``--release``,
whose record check passed 21 of 21 items on each.

The wall times, from the files' times, are listed below. The machine ran
the CI check (1,067 s) beside the flow from 02:47 to 03:05.

==========================================  ==========
Step                                        Wall time
==========================================  ==========
Synthesis to routed database (release 1.2)  46 min
Timing ECO stage and finish                 37 min
Release 1.2 views                           9 min
Patched copy, synthesis and cones           1 min
rev2 stage, to GDS and parasitics           14 min
Revision 2 views                            8 min
Both sign-off runs, side by side            39 min
Own scripts on both designs                 5 min
``--release`` on both, side by side         21 min
==========================================  ==========

2. Release 1.2
==============

The release 1.2 build equals r16. Its ``final.def`` and ``final.v`` are
byte for byte r16's and r17's (a clean build of ``d5d5566``), and the GDS
differs only in its time stamp. The timing ECO stage printed the same
rounds as in r16: the setup round kept at +0.079 ns, both mend rounds
undone, and hold at fast +0.012 and +0.010 ns after the hold rounds.

3. Revision 2 Stage
===================

The stage printed the following::

    rev2: u_regs.aw_addr_q\[1\] is full, rev2_split_1 takes rev2_cell_131 A and _149904_
    rev2: u_regs.op_q\[0\] is full, rev2_split_2 takes rev2_cell_140 A and _152038_
    rev2: cln_clipped enters the scan chain ahead of cln_data\[8\]$_DFF_PN0_
    rev2: u_regs.clipped_q enters the scan chain ahead of u_regs.align_error_q$_DFFE_PN0P_
    rev2: rev2_net_146 had 10 loads, now 2 buffers
    rev2: cln_clipped drives 1 far loads over 1860 um through 4 repeaters
    rev2: 60 dead gates removed
    rev2: 272 cells new, 60 removed, 468 nets touched, 196 wires removed

The 272 new cells are 252 cone gates, 2 scan flops, 4 repeaters on the
crossing net, 6 buffers on full source nets and 8 that split copied nets
over a fanout of 8. The detailed route ended with no marker, four nets
broke the antenna rule, and one round of diodes and routing cleared them.
The stage's DEF is the same as that of trial 3 in
``runs/r17a-rev2-trials.rst``.

Its own figures read both corners in one session, which gives the
divided clocks the slow latency up to their dividers at fast, so its fast
hold is not the sign-off figure::

    before         slow   setup  wns    0.079    final          slow   setup  wns    0.079
    before         slow   hold   wns    0.041    final          slow   hold   wns    0.036
    before         fast   hold   wns   -0.189    final          fast   hold   wns   -0.399

4. Sign-off Figures
===================

The main figures of both designs from the recording run are listed
below.

=============================  ===============  ===============
Figure                         Release 1.2      Release 1.3
=============================  ===============  ===============
Setup slack (ns)               +0.079           +0.079
Hold slack, shift, fast (ns)   +0.0105          +0.0107
Hold slack, func, fast (ns)    +0.0125          +0.0125
Clock pin slew, typical (ps)   146.5            146.5
Port register skew (ns)        0.295            0.294
Workload power (mW)            38.558           38.604
Clock tree power (mW)          11.333           11.343
IR drop, worst rail (%)        0.121            0.121
Utilization (%)                51.94            51.99
Cells in the final database    64,768           64,985
cells_added                    not applicable   272
cells_removed                  not applicable   60
cells_moved, cells_resized     not applicable   0, 0
nets_rerouted                  not applicable   615
Mutants caught                 29/30, 19/20     29/30, 19/20
=============================  ===============  ===============

Power rose by 0.046 mW (0.12%), within the 1% that the change was
allowed. The two thin margins of release 1.2 held: hold at fast moved
from +0.0105 to +0.0107 ns, and the clock pin slew at typical stayed at
146.5 ps. The new registers sit on clock leaves that had room, and no
clock buffer was added. The own clock report of revision 2 gives skew of
0.426, 0.240 and 0.091 ns at slow and 0.233, 0.151 and 0.112 ns at fast,
insertion at most 2.892 ns at slow and 1.273 ns at fast, and 0.135 ns
(slow) and 0.039 ns (fast) on the new clk_qtr to clk_half path, whose
slack is 11.140 ns for setup and 1.596 ns for hold at slow
(``doc/timing_summary_rev2.txt``).

5. Own Scripts and Views
========================

``make views-check`` and ``make rev2-views-check`` passed after the
release runs, each with a largest difference of 0.003 ns at a single port
between the models and flat timing, and the abstract check passed on
both. The revision 2 abstract is byte for byte release 1.2's.

The project's own scripts passed on both designs in the same make call,
release 1.2 first::

    XCHECK PASS: 11 outputs known in 401 cycles from 16 cycles after reset release
    SCAN PASS: 8 chains shift their length exactly
    clock_report: PASS
    floorplan_figures: PASS
    check_floorplan: pass

Revision 2 printed the same lines, with scan chains 6 and 7 at 431 and
833 flops against 430 and 832 in release 1.2.

6. Not Run or Open
==================

* Revision 2's scan shift traces its chain lengths from the netlist only
  (``--report none``), since the flow's chain report is release 1.2's.
* The revision 2 timing summary was generated from this run's database
  and views by ``scripts/clock_report.tcl`` in a session of its own, after
  the release 1.2 own scripts had read the same files.
* Design review R15, R34 and R35 stay open; the frozen flow did not
  change in this release.
