.. ===========================================================================
.. r11-clock-trials.rst : clock wire model, tree trials and the r11 build
.. ===========================================================================

=============================================
r11: Clock Wire Model, Tree Trials, r11 Build
=============================================

1. Runs
=======

All runs used 8 threads. The trees were tried on one placement, the
result of ``make place`` at ``e9800b8`` (setup -0.451 ns, 49.7%, the same
as r10), each trial in a scratch build folder with only
``flow/clock_tree.tcl`` or the wire model changed:

=====  ==============================================================
Trial  Change to the tree stage
=====  ==============================================================
A      legalize before each balancing measurement
B      A, and the clock unit's branches aimed 0.20 ns before the trees
C      A, and clock wires estimated with the fitted Metal4 values
D      C, and far leaf trunks led round the SRAM columns
=====  ==============================================================

A was routed to study the wire model (rows r11-tree-a in runs.csv). C became commit ``a9e28ed``, built
from a clean clone as r11. r11 stopped in the ECO stage (below), and its
routed database served the trials of the ECO's clock round.

2. Causes read in r10
=====================

The clock unit's branch at the pin (16 registers of clk_core, 2 of
clk_half and 1 of clk_qtr) was padded with a chain of buffers that
insert_buffer stacks at one point, and measured there; legalization then
spread the chain, from 2.52 to 2.77 ns. The trees' long trunks were
estimated with the fitted clock value per um (1.56 ohm/um at slow),
which averages all clock nets, most of them short leaf nets whose vias
carry their resistance.

3. Wire model against routing (trial A)
=======================================

On A's routed database, 6,938 register clock pins at slow in func mode,
each arrival from the slow extraction against the placement estimate::

    routed   min 0.117  p5 2.130  mean 2.306  p95 2.462  max 2.886
    fitted   estimate - routed: mean +0.246 ns, sd 0.063 ns
    Metal4   estimate - routed: mean +0.051 ns, sd 0.079 ns, -0.240 to +0.159 ns

The clock unit's registers routed at 2.540 ns against 2.535 ns (fitted)
and 2.533 ns (Metal4) estimated: short nets agree under either model. The
fitted value put the trees about 0.25 ns late, so a branch balanced to
them routed late. The Metal4 values take that offset out. The spread
that remains comes from clock nets that go round the SRAMs: 173 of 9,510
clock connections of tree C cross an SRAM both ways, and on A
clknet_6_42__leaf_core_clock routed 2,218 um for 628 um of pin box. The
latest sink of A, hist0_wdata[0] (2.886 ns, 0.205 ns after its
estimate), sits behind a far leaf trunk whose first net routed 1,145 um
for 583 um between its buffers.

4. Tree trials
==============

Tree stage checks at slow, func mode (the checks script estimates with
the platform's wire values):

=====  ==========  ==========  ==========  ==========  =================
Tree   core (ns)   half (ns)   qtr (ns)    all (ns)    clock unit branch
=====  ==========  ==========  ==========  ==========  =================
r10    0.455       0.554       0.227       0.584       2.77 ns
A      0.458       0.463       0.186       0.471       2.55 ns
B      0.458       0.463       0.414       0.674       2.47 ns
C      0.527       0.727       0.385       0.735       2.34 ns
D      0.587       0.780       0.399       0.809       --
=====  ==========  ==========  ==========  ==========  =================

B was not kept: the leaf pass then padded the core branch back to the
trees (2.47 ns), and only the qtr branch stayed early, 0.318 ns before
its port registers. C's figures above are on the platform's values; on
the Metal4 values, with which it was balanced, its registers span
2.279 ns (5th percentile) to 2.525 ns (95th), mean 2.392 ns, with the
clock unit at 2.34 ns. D made the far groups later (insertion up to
3.23 ns in the checks) and was not kept.

A routed (clock report on route.odb, slow): clk_core 0.748 ns, clk_half
0.586 ns, clk_qtr 0.327 ns. r11 (tree C) routed: clk_core 0.562 ns
(2.110 to 2.672 ns), clk_half 0.613 ns (2.085 to 2.698 ns), clk_qtr
0.087 ns, crossings at most 0.523 ns; at fast 0.28, 0.32 and 0.08 ns.
Against r10 (0.754, 0.740 and 0.659 ns) the tree's own spread is now
close to the limit, and the rest is the routing spread of section 3.

5. r11 build
============

Route stage: global route repair -0.139 ns, after the reroute -0.168 ns;
routed -0.187 ns (lms_wr_data[9]), slow hold -0.065 ns, four antenna
rounds with one net left. The ECO stopped with signal 11 in
delay_late_captures: it held OpenSTA path ends across insert_buffer, and
the second insertion read a freed one. The names are now taken first.

On A's routed database the ECO with the shift-mode hold round ran
through: setup -0.048 to +0.055 ns; the functional and the shift-mode
hold rounds both read +0.015 ns at fast alone and passed the database on
(the two-corner session reads -0.326 ns, the divided clocks' mixed
latency).

6. ECO clock round (on r11's routed database)
==============================================

The setup round now takes the routed arrivals (derated, slow) of every
register and SRAM clock pin, picks a 0.45 ns window, sizes up drivers of
late sinks and pads early leaf nets. On r11::

    ECO: clock sinks 6946 from 2.189 to 2.833 ns, window 2.244 to 2.694 ns, 186 early, 33 late
    ECO: clock sinks after 3 drivers resized and 36 pads: 2.245 to 2.838 ns, 0 early, 27 late

The first version then refused the capture delays of lms_wr_data[7] and
[9] against the window's end, and setup stayed at -0.187 ns. Delays may
now reach the latest sink. On r11's parasitics before any reroute,
lms_wr_data[9] went from -0.095 ns to -0.006 ns with two sg13g2_buf_2,
and to +0.020 ns with the second one as sg13g2_buf_4 (clock at
2.833 ns). These figures are from the routed parasitics with the new
cells unrouted; the release build's record gives the routed result.

7. Not run
==========

Sign-off was not run on A, r11 or the ECO trials. DRC, LVS and power
were not read for any of them.
