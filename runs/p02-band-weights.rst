.. ===========================================================================
.. p02-band-weights.rst : west band heights from placed density
.. ===========================================================================

=========================
p02: West Band Heights
=========================

1. Cause
========

In p01 the west bands had the heights 1:2:1, as in the floorplan plan.
Band W2, which holds the butterfly, the complex multiplier and the twiddle
ROM, reached a density of 0.59 with bins of 50 um up to 0.96, while W1
and W3 stayed below 0.40. Band W3 holds the small tone intake and the
history pins, and one of its bins was full.

2. Fix
======

The west bands now take the heights 1:2.4:0.8, which gives W2 about
425 um and W3 about 142 um on the p01 core. The east bands are unchanged,
because E1 and E3 carry the pins of four macros each and the congestion
map shows their spine ends as the busiest places of the east column.

3. Before and after
===================

The RTL changed between the two runs (51,665 cells without ABC buffers in
p02), so the timing figures also include that change. Density is placed cell area over row area in
50 um bins.

======================  ==========  ==========
Figure                  p01         p02
======================  ==========  ==========
W2 height               373 um      426 um
W2 density              0.59        0.58
W3 height               187 um      142 um
W3 density              0.29        0.37
Bin maximum             1.00        0.88
Bins above 0.80         12          7
Bins above 0.70         91          89
Setup WNS, placement    −2.197 ns   −2.482 ns
Setup TNS, placement    −1,095 ns   −364 ns
Global route usage      22.5%       22.9%
Global route overflow   0           0
======================  ==========  ==========

4. Worst paths
==============

The worst placed path of each clock, at the slow corner with 5% derates
and setup uncertainty, is listed below. The clk_core misses are in the
RTL: 1,631 endpoints failed in p01, and none of the worst ones can be
closed by sizing alone.

========  ==========  =================================================
Clock     Slack (ns)  Path
========  ==========  =================================================
clk_core  −2.48       phase[1] to u_lms.product_q, a decode of the
                      phase counter ahead of the LMS multiply
clk_core  −2.20       u_fir.product to u_fir.lane_sum (p01), the lane
                      sum of the FIR in one cycle
clk_half  −0.02       scan_en to host_wdata, timed only in the flow
                      constraints, where scan_en is free
clk_qtr   +0.18       fir_data to cln_data, the FIR hand-off into the
                      subtractor
========  ==========  =================================================

5. Unchecked
============

Detailed routing was not run, so the global route figures are the only
measure of congestion.
