.. ===========================================================================
.. r10-release.rst : release 1.1, one commit from a clean checkout
.. ===========================================================================

===================================
r10: Release 1.1 Build and Sign-off
===================================

1. Run
======

A clean clone of commit ``3bbdb32`` ran ``make signoff
SIGNOFF_FLAGS=--record`` at 8 threads with an empty build folder, then
``signoff run signoff/dmt_ec.toml --release`` and ``make views-check`` on
the same build. The commit holds the fixes of r09 (parallel split-step
sums, sized clock padding, fixed outline, fast-corner hold round in the
ECO) and the two that r09's trials added: gated clock groups padded ahead
of their gate, and Metal3 at 0.40 in global routing.

Stage wall times: synthesis to floorplan 1 min, placement 9 min, clock
tree 9 min, route 27 min, ECO 21 min, finish 3 min, views 6 min and
sign-off 48 min (DRC 44 of them).

2. Flow figures
===============

Setup is at the slow corner and hold at the worse corner, as the flow
reads them with both corners in one session. The ECO's hold round reads
the fast corner alone.

==============  ==========  ==========  ==========  ========  ===========
Stage           Setup WNS   Setup TNS   Hold WNS    Cells     Utilization
==============  ==========  ==========  ==========  ========  ===========
Placement       −0.451      −2.80       −0.717      61,118    49.7%
Clock tree      −0.066      −0.18       +0.070      65,371    52.0%
Global route    −1.946      −68.5       −0.069      n/a       n/a
GR repair       −0.173      −0.86       +0.052      n/a       n/a
Route           −0.012      −0.01       −0.110      65,963    52.4%
ECO, setup      −0.011      −0.01       −0.110      n/a       n/a
ECO, hold       −0.011      n/a         +0.043      66,013    52.4%
==============  ==========  ==========  ==========  ========  ===========

Global routing ended without overflow (22.7% usage), and detailed routing
with no marker after one antenna round. The extracted route came out
0.16 ns better than the repaired global route. The setup round resized 14
cells and added 10 buffers, and its hold round added 39 cells::

    setup round kept: setup -0.012 to -0.011 ns
    hold round kept: fast hold -0.042 to 0.043 ns, slow setup -0.011 to -0.011 ns

The tree stage read skews of 0.455, 0.554 and 0.227 ns (clk_core,
clk_half, clk_qtr) and an insertion of at most 2.90 ns at slow, with 609
leaf padding buffers.

3. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` printed::

    SIGNOFF FAIL dmt_ec (not signed off): 25 passed; failed: slack, clocks, goals; open: electrical

=====================  ===============================  ===============================
Item                   r08                              r10
=====================  ===============================  ===============================
Setup, slow            −0.223 ns on 38 endpoints        −0.011 ns on 1 endpoint
Hold                   −0.065 ns (fast, func)           −0.0005 ns (fast, shift, 1)
Electrical             2 SRAM inputs, up to 0.608 ns    5 SRAM inputs, up to 0.841 ns
Port skew, clk_core    met                              0.536 ns against 0.5 ns
Die area               3,868,727 um2 (goal 3,865,000)   3,862,326 um2 (met)
Utilization, routed    54.5%                            52.4% (met)
Power, workload        91.3 mW                          61.1 mW
Routing, LVS, DRC      pass                             pass
=====================  ===============================  ===============================

Lock, design, size, structure, placement, equiv, bench, crossings,
antenna, parasitics, corners, coverage, routing, grid, exceptions,
constrained, sdc, macros, LVS, power, gatesim, IR, rtl, mutants (three
survivors) and DRC passed. goals failed only on its pending row for the
die area, which nothing fails any more. The own scripts: the four-state
check, the scan shift of all 8 chains, the floorplan figures and
check_floorplan (52.4%) passed. The clock report failed on skew at slow:

=========  =========  =========  =========  =========
Clock      Min (ns)   Max (ns)   Mean (ns)  Skew (ns)
=========  =========  =========  =========  =========
clk_core   2.053      2.807      2.271      0.754
clk_half   2.014      2.754      2.287      0.740
clk_qtr    2.144      2.803      2.181      0.659
=========  =========  =========  =========  =========

At fast the skews are 0.29, 0.30 and 0.20 ns, and every insertion is
within 3.0 ns at both corners.

4. Causes of what is open
=========================

Setup: one endpoint, lms_wr_data[9], misses by 11 ps. Its path is the LMS
update's carry chain, alternating sg13g2_nand2_1 and sg13g2_o21ai_1, and
IHP has no larger o21ai, so sizing finds no move. It is launched from a
leaf at 2.597 ns and captured at 2.299 ns.

Clock skew and port skew: the latest sinks of each domain are the clock
unit's registers at the clk_core pin (u_clock_reset.align_q at 2.807 ns,
dp_qtr_held_q at 2.803 ns). Their branch is a chain of small padding
buffers stacked at the root. The balancing loop measured the clk_core
branch at 2.52 ns before legalization spread the buffers, the tree checks
after legalization read 2.77 ns, and the route 2.81 ns. The earliest
sinks of the trees routed 0.26 ns earlier than the tree checks estimated
(2.31 to 2.05 ns), which is the clock wire model's pessimism.

Electrical: u_coef1.u_ram/A_DIN[20] is driven from 340 um away, through
band W1, and the flow's repair judged the net at its driver. The ECO's
repair_design left it at 0.841 ns.

Hold: one shift-mode path from an input port, 0.5 ps short at fast. The
hold round works in functional mode only.

5. Not run or open
==================

``signoff run --release`` on the same build printed ``SIGNOFF FAIL``
(26 passed; failed: slack, clocks, electrical, goals), with its record
check at 21 of 21. ``make views-check`` then passed: the models
agreed with flat timing within 0.002 ns at a single port at slow and
fast, in func and shift, and the abstract check passed. The two ECO steps of ``runs/r10a-eco-trial.rst`` came after this run
and are not part of release 1.1.
