.. ===========================================================================
.. r01-route-trial.rst : routing, finish and views on a trial tree
.. ===========================================================================

=========================
r01: Route Trial
=========================

1. Purpose
==========

The routing, finish and view scripts were first run on a trial database:
the placed design of p04 with a clock tree from the stock tree builder
(sg13g2_buf_4 and sg13g2_buf_8, clusters of 8, buffers 100 um apart) and no
timing repair. The trial tree is not balanced, so its slack (−7.5 ns setup,
−8.1 ns hold) says nothing about the design. The run measured run time,
congestion, antenna repair and the GDS, and found the faults below before
the balanced tree was available. Global-route repair was disabled for this
run only.

2. Faults and fixes
===================

Detailed routing stopped at once on its layer options::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The router now takes its layers from set_routing_layers (Metal2 to Metal5,
with pin access on Metal1).

After the first detailed route, check_antennas found 14 nets. The first
repair round left one net (net13868, the A inputs of two sg13g2_nand2_1)
with too much Metal3 and Metal4 side area, and the second round left the same
net again. The third round cleared it. Repair after detailed routing also
warned::

    [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.

Each round is now one iteration with a ratio margin of 20. Up to four
rounds run, and a net left after them is reported in the stage figures and
judged by the sign-off antenna check, rather than stopping the stage.

The GDS merge refused the SRAM layout::

    stream_gds: FAIL: no layout for 4 cells, first ['RM_IHPSG13_1P_BITKIT_16x2_EDGE_TB', ...]

These are empty cells inside the kit's SRAM GDS. The empty-cell check now
covers only the masters that the design places.

The finish summary first read slack without parasitics (−1.94 ns setup,
−4.99 ns hold, against −7.46 and −8.08 ns extracted). The finish stage now
extracts the final layout before it reports.

3. Results
==========

The trial gave the figures below.

==================================  ==============
Figure                              Trial
==================================  ==============
Cells (no fill)                     61,823
Utilization                         52.7%
Global route usage                  22.8%
Global route overflow               0
Diodes before detailed route        128
Antenna nets after first route      14
Antenna repair rounds               3
Detailed route markers              0
Wire length                         3.22 m
Vias                                396,332
Global route run time               53 s
First detailed route                10.5 min
Each antenna round                  4 to 5 min
Route stage in all                  25 min
Finish stage (fill, GDS, image)     32 s
Abstract and parasitics             21 s
Timing model, one corner            20 s
==================================  ==============

The GDS holds 444,967 via placements in the top cell and 225 block pins on
Metal2 and Metal3, each with a pin shape on datatype 2 and a label on
datatype 25.

4. Own checks on the trial netlist
==================================

scan_shift.sh passed on the routed netlist (8 chains, 32 s). xcheck.sh
failed, because scan_out is unknown after reset::

    XCHECK FAIL: scan_out is 1x0x000x at cycle 36 (258.2 ns), 16 cycles after reset release

Three of the eight scan outputs (bits 6, 4 and 0) are unknown 16 cycles
after reset release. The cause was not traced in this run. clock_report.tcl ran on the extracted trial layout
and failed every insertion and skew target, as expected of the stock tree.

5. Unchecked
============

signoff was not run on the trial database.
