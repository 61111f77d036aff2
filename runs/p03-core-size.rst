.. ===========================================================================
.. p03-core-size.rst : core sized for 52% at placement
.. ===========================================================================

=========================
p03: Core Size
=========================

1. Cause
========

The floorplan sizes the core from the cell area of the netlist after ABC
buffer removal and scan replacement, plus an allowance for what placement
adds. With an allowance of 8% the netlist filled 50.1% of the core and the
placed design 53.7%, which is outside the target of 52%. Placement added
15.5% of cell area: 4,713 tie cells (one per tied pin, most of them on the
SRAM BIST inputs and on the reset pins of flops without a reset), port
buffers and repair buffers.

The p02 report also showed scan_en as the worst path of clk_half
(−0.44 ns) and clk_qtr (−0.65 ns) in the flow constraints. scan_en drives
every scan flop, and the flow timed it in one clk_core cycle, although it
switches only in shift mode with a 40 ns clock.

2. Fix
======

The allowance is now 15%. The flow constraints give paths from scan_en
three clk_core cycles for setup (21.2 ns, against 22.8 ns in shift mode),
with hold at the launch edge. The sign-off modes are unchanged.

3. Before and after
===================

The RTL changed between the runs, down to 45,824 cells without ABC
buffers in the last one. The middle column has the new allowance only.

==========================  ===========  ===========  ===========
Figure                      p02          allowance    p03
==========================  ===========  ===========  ===========
Cells without ABC buffers   51,665       51,129       45,824
Cells placed                67,667       66,999       60,543
Core (um)                   2,211x1,580  2,245x1,603  2,192x1,565
Utilization at netlist      50.1%        48.6%        48.8%
Utilization at placement    53.7%        52.1%        52.2%
Setup WNS clk_core          −2.48 ns     −1.76 ns     −2.11 ns
Setup WNS clk_half          −0.02 ns     −0.44 ns     +1.66 ns
Setup WNS clk_qtr           +0.18 ns     −0.65 ns     +0.64 ns
Setup TNS                   −364 ns      −438 ns      −453 ns
Setup WNS, global route     −2.88 ns     −3.43 ns     −2.79 ns
Global route usage          22.9%        n/a          21.6%
Global route overflow       0            0            0
==========================  ===========  ===========  ===========

4. Worst paths
==============

In p03, 661 endpoints miss setup at placement, all on clk_core. The worst
groups are below. The first five are logic depth in the RTL, which sizing
after the tree will not recover.

=============================  =========  ==========
Endpoints                      Count      Worst (ns)
=============================  =========  ==========
u_fft.u_cmul operands          94         −2.11
lms_wr_data                    32         −1.94
u_fir.lane_sum                 9          −1.60
u_lms.product_q                9          −1.59
u_lms.gradient_i_q             8          −1.53
ifft0/ifft1 write data         128        −1.42
ifft0/ifft1 address            16         −1.35
host_rdata                     32         −1.26
=============================  =========  ==========

The worst path starts at the phase counter: phase[1] fans out through
three buffers to the operand select of the complex multiplier.

5. Unchecked
============

Regional density rose again in bands W1 and W3, with single 50 um bins at
1.0, because the new RTL moved logic toward the coefficient and history
pins. Band E1 holds almost no logic in p03. Neither was changed in this
run.
