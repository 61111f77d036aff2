.. ===========================================================================
.. c01-clock-trees.rst : three balanced clock trees and post-tree repair
.. ===========================================================================

=========================
c01: Clock Trees
=========================

1. Cause
========

A trial with the tree builder alone, all root nets listed and the SRAM and
clock gate pins left on their nets, reached 3.3 to 3.7 ns of insertion
delay at the slow corner. Three causes were found in the timing paths.

The tree builder moves a root driver to the centre of its tree. The clock
muxes and the root delay cell moved up to 530 um from the dividers, so the
divider output drove 0.11 pF and the root delay cell 0.20 pF.

::

     2    0.12    0.73    0.95    1.20 ^ u_clock_reset.half_divider_q$_DFF_P_/Q
     2    0.17    0.52    0.81    2.01 ^ u_clock_reset.u_half_mux/X
     3    0.20    1.26    1.21    8.53 ^ u_clock_reset.u_core_delay/X

The clock gates were clustered with the flops, so every gated subtree
started a whole tree deep. The SRAM clock pins formed a tree of their own,
three buffers deep, against seven for the flops.

2. Fix
======

``flow/clock_tree.tcl`` takes the gate, SRAM and clock mux test pins off
their nets and holds the root cells in place while the tree builder runs
on the three root nets and the five gated nets (cluster size 8, 60 um
diameter, sg13g2_buf_8 and sg13g2_buf_16 every 300 um). After that, each
root gets an sg13g2_buf_16 beside its driver. Each gate hangs on its root
through an sg13g2_buf_8 placed beside the root buffer. Each SRAM gets an
sg13g2_buf_8 beside its clock pin, driven from the net that drives the
leaf of most of its read registers. The clock mux test inputs stay on the
root delay output.

The latency balancing then measures the mean sink arrival of eight groups
(the ungated part of each domain and each gated subtree) at the slow
corner in func mode. Every group below the latest mean gets a chain of
sg13g2_buf_2 between its root net and its subtree.

The scan chains now end on a flop with an asynchronous reset. The dividers
are followed by the nearest single clk_core flop with a reset, and in
every other chain the last unit whose last flop has a reset moves to the
end. With that, ``scripts/xcheck.sh`` passes on a netlist written from
the clock tree database, with scan_out at 10100000 after reset, and the
floorplan and scan check passes with chains of 823 and 824 (clk_core), 432
(clk_half) and 832 (clk_qtr) flops.

3. Before and after
===================

Group means before and after balancing are shown below, at the slow
corner with placement parasitics in the flow session.

=======================================  ===========  ==========  ==========
Group                                    Mean before  Mean after  Spread
=======================================  ===========  ==========  ==========
clk_core, ungated and SRAMs              2.200        2.471       0.455
clk_half, ungated                        2.114        2.509       0.205
clk_qtr                                  2.141        2.578       0.190
u_fft gated                              2.401        2.420       0.441
u_fir gated                              2.105        2.421       0.154
u_lms gated                              2.382        2.403       0.292
u_regs gated (clk_half)                  2.067        2.464       0.178
u_tone_intake gated                      2.435        2.412       0.200
=======================================  ===========  ==========  ==========

All sinks lie between 2.226 and 2.697 ns, so the largest insertion delay
is 2.70 ns and the spread over all three domains is 0.47 ns. The trial
figures are compared with this run in the table below.

==========================  ==============  ==============
Figure (slow, ns)           Trial           c01
==========================  ==============  ==============
clk_core insertion, max     3.33            2.70
clk_half insertion, max     3.56            2.60
clk_qtr insertion, max      2.83            2.65
Gated insertion, max        3.73            2.67
Spread, all sinks           1.07            0.47
==========================  ==============  ==============

Timing after repair (setup, then hold with a margin of 0.05 ns, both
corners in one session) is listed per capturing clock below.

==========  ======  ==========  ==========  ==========  ==========
Clock       Corner  Setup WNS   Setup TNS   Hold WNS    Hold TNS
==========  ======  ==========  ==========  ==========  ==========
clk_core    slow    −1.200      −7.863      0.096       0.000
clk_core    fast    1.902       0.000       0.045       0.000
clk_half    slow    0.441       0.000       0.353       0.000
clk_half    fast    2.129       0.000       0.033       0.000
clk_qtr     slow    0.235       0.000       0.247       0.000
clk_qtr     fast    1.751       0.000       −0.003      −0.003
==========  ======  ==========  ==========  ==========  ==========

The tree holds 1,290 buffers, and repair added 357 setup buffers and 936
hold buffers. The design has 62,094 cells at 53.7% utilization.

4. Failed and unchecked
=======================

The worst setup path ends at u_fir.partial_high[55]. Setup repair strung
32 rebuffer cells (sg13g2_buf_1) on one branch of it and still missed by
1.20 ns. At placement the same group missed by about 0.5 ns.

``scripts/clock_report.tcl`` with placement parasitics passes, but its
single-corner sessions read about 1.1 ns less insertion (clk_core 1.12 to
1.59 ns) and about 0.7 ns worse hold in clk_core than the flow session.
The port net and the root delay cell carry 0.01 and 0.02 pF there,
against 0.20 and 0.03 pF in the flow. Both sets of figures are estimates
until extracted parasitics exist.

Skew across crossings was measured only by ``scripts/clock_report.tcl``
(0.40 ns worst, clk_half to clk_core, slow). Shift mode balance, clock pin
slew at the typical corner and the port register window were not checked
in this run, and no layout picture of the tree was saved.
