.. ===========================================================================
.. r02-route-eco.rst : first routing of the balanced trees, ECO round
.. ===========================================================================

=========================
r02: Route and ECO
=========================

1. Run
======

The balanced trees of c01 were routed with ``make route``. The ECO round,
finish and the views then ran on that routed database by their scripts
alone, because the placement and the trees were rebuilt upstream while the
route ran, and make would have started over from the new trees. The
sign-off groups layout, decks and timing were run on the result.

2. Global route
===============

Global routing passed with no overflow at 22.2% usage. Its slack was short
of the floor at which the stage repairs, as shown below.

====================  ===========  ===========
Figure (ns)           Routed       Repaired
====================  ===========  ===========
Setup WNS, slow       −1.826       −0.889
Setup TNS, slow       −100.1       −22.0
Hold WNS, slow        −0.484       +0.072
Hold WNS, fast        −0.381       +0.015
====================  ===========  ===========

Repair inserted 50 buffers for slew and load, then 391 buffers, 419
upsized cells and 128 hold buffers, and removed 83 buffers. The worst
setup path stayed in the correction FIR (u_fir.partial_low[70]).

3. Detailed route
=================

Detailed routing ended with no marker. check_antennas then found 12 nets,
and one round of repair (19 diodes) cleared them. The wire length is
3.19 m with 400,233 vias. The stage took 20 min 16 s: about 5 min of repair
at global route, 9.5 min of detailed routing, 4.5 min for the antenna round
and 1 min of extraction.

The extracted slack was worse than at global route::

    route          slow   setup  wns   -2.064  tns     -9.792
    route          slow   hold   wns   -0.055  tns     -0.069
    route          fast   hold   wns   -0.080  tns     -0.289

The worst setup path (u_replica_reader.source_store[0] to played_data[8])
passes a sg13g2_buf_1 with 1.11 ns and a sg13g2_a22oi_1 with 3.64 ns of
delay. Both drive nets that the router took around the macros, which the
placement and global-route estimates made much shorter.

4. ECO round
============

The ECO round read the route's own SPEF, found 63 slew and load misses and
repaired design rules, setup and hold. It rerouted 107 nets, needed one
antenna round (14 diodes) and took 9 min 38 s.

=========================  ===========  ===========
Figure                     Routed       After ECO
=========================  ===========  ===========
Setup WNS, slow (ns)       −2.064       −0.365
Setup TNS, slow (ns)       −9.792       −5.739
Hold WNS, slow (ns)        −0.055       +0.093
Hold WNS, fast (ns)        −0.080       −0.079
Cells (no fill)            62,732       62,781
Utilization                54.0%        54.0%
Route markers              0            0
Antenna nets               0            0
=========================  ===========  ===========

repair_design buffered almost nothing. With the SPEF loaded, every buffer
it tried was refused::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _151027_/X

With placement estimates in its place, a probe found only 2 of the 33 slew
misses, because the estimate does not see the detours. The electrical
misses therefore reached sign-off (section 5). The one fast hold miss is
the scan input of u_tone_intake.port_data_q[13], which hold repair
reported as unrepairable (RSZ-0064).

5. Sign-off
===========

``signoff run --only layout,decks,timing`` gave the verdicts below.

=============  =======  ==================================================
Check          Verdict  Figure or first failing item
=============  =======  ==================================================
placement      PASS     3 of 3
macros         PASS     7 of 7
grid           PASS     7 of 7
antenna        PASS     1 of 1
routing        PASS     6 of 6, no marker, open or short
power          PASS     3 of 3
ir             PASS     2 of 2
lvs            PASS     10 of 10
corners        PASS     12 of 12
parasitics     PASS     3 of 3
sdc            PASS     20 of 20
constrained    PASS     19 of 19
exceptions     PASS     3 of 3
slack          FAIL     setup −0.575 ns at slow in func (105 endpoints,
                        u_fft.u_cmul operands), hold met everywhere
electrical     FAIL     slew 4.33 ns on _164019_/A1 (limit 2.507), load
                        424.5 fF on repl1_rdata[36] (limit 300)
clocks         FAIL     two divider registers on the clk_core pin, clock
                        slew 358 ps at repl1_rdata[60] (typical), shift
                        port skew 1.97 ns
drc            PASS     3 of 3, main and extra rules (31 min)
=============  =======  ==================================================

The run ended with ``SIGNOFF FAIL``: 14 checks passed, and slack, clocks
and electrical failed. Sign-off reads setup 0.21 ns worse than the flow. It times the slow corner
with the kit's nominal capacitance times 1.12, where the flow uses the
nominal value.

6. Own checks
=============

xcheck.sh passed on the final netlist (11 outputs known for 401 cycles).
scan_shift.sh shifted all 8 chains when the lengths were traced from the
netlist, and failed against the flow's chain report, which by then came
from the rebuilt placement. floorplan_figures.tcl passed (outline aspect
1.392). clock_report.tcl, on the views' SPEF, failed on one target::

    clock_report: FAIL: slow: clk_core skew 0.636 ns exceeds 0.60 ns

The largest insertion delay is 2.280 ns (clk_core, slow), and the largest
skew between the trees of a crossing is 0.406 ns (clk_core to clk_half).

7. Unchecked
============

The function and logic groups of sign-off were not run. The timing models hold arcs for the
clk_core ports only (div_align, rst_n, scan_in[5:0], scan_out[5:0]). The
ports on clk_half and clk_qtr have no arcs, since the model generator
does not carry the divided clocks to the ports.
