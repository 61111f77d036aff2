.. ===========================================================================
.. r17a-rev2-trials.rst : trials of the revision 2 ECO stage
.. ===========================================================================

=====================================
r17a: Trials of the Revision 2 Stage
=====================================

1. Runs
=======

The rev2 stage (``eco/rev2.tcl``) was tried three times on a copy of the
release 1.2 final database of r16, at 8 threads, before the release run.
The start database of r17, a clean rebuild of release 1.2 from
``d5d5566``, was byte for byte the same as r16's (``final.def`` and
``final.v``). r17's own sign-off was stopped to free the cores for the
release run, so it adds no sign-off result.

The trials are listed below.

=====  ========================  ============================================
Trial  Script                    Purpose
=====  ========================  ============================================
1      as in ``2b1848a``         First cells and wires, stopped at global
                                 route, then to GDS, and a sign-off run
2      as in ``5227755``         With the review fixes (fanout split)
3      ``make rev2-views``       The make chain on a copy of r16's build,
                                 at ``5227755``, then sign-off at ``1197673``
=====  ========================  ============================================

2. Cells and Wires
==================

The patched netlist gives cones of 252 gates: 130 for cln_clipped, 16 for
clipped_q and 106 for s_axi_rdata[0] and [1], which share some. The
stage printed the following in trial 2::

    rev2: u_regs.ar_addr_q\[3\] is full, rev2_split_6 takes rev2_cell_188 B and rev2_cell_173
    rev2: rev2_net_146 had 10 loads, now 2 buffers
    rev2: cln_clipped drives 1 far loads over 1860 um through 4 repeaters
    rev2: 60 dead gates removed
    rev2: 272 cells new, 60 removed, 468 nets touched, 196 wires removed

Six source nets were full (aw_addr_q[1], op_q[0] and ar_addr_q[0] to
[3]) and got a split buffer each. Legalization moved none of the start
cells (average displacement of the new cells 0.1 um, at most 74.7 um).
The 60 removed gates are the old read data cones: 25 a22oi, 8 hold delay
cells and 27 other gates.

At global route, with estimated parasitics, the crossing path from
cln_clipped to clipped_q had 10.31 ns of setup slack at slow and 0.22 ns
of hold slack at fast, through the four sg13g2_buf_4 repeaters (2.2 ns
from clock to D at slow). The detailed route ended with no marker. Four
nets broke the antenna rule after it, and one round of diodes and routing
cleared them. The stage took 14 min 50 s (trial 1), 17 min 31 s (trial 2)
and about 18 min (trial 3), most of it in the two detailed routes and
the extraction.

3. Timing in the Flow's View
============================

The stage's own figures read both corners in one session, so at fast
they give divided clocks the slow latency up to their dividers, as noted
in the flow's timing ECO stage. Trial 1's figures were therefore read
again one corner a session with sign-off's constraints, as listed below.

=====================  ==========  =============  ==================
View                   r16 start   Trial 1 final  Trial 2 and 3 final
=====================  ==========  =============  ==================
Both corners, fast     -0.189      -0.390         -0.401 / -0.399
hold (flow's view)
Fast alone, func hold  +0.0125     +0.0126        not read
Fast alone, shift hold +0.0107     +0.0107        not read
Slow setup             +0.079      +0.079         +0.079
=====================  ==========  =============  ==================

Trials 2 and 3 ran the same script on the same inputs and differed by
2 to 3 ps in the flow's hold figures, with the same cells, frozen figures
and removed gates. Trial 3 and the release run r18 gave the same DEF, so
trial 2 is the one that differs; its cause was not found.

4. Sign-off of the Trials
=========================

Trial 1 was signed off with the revision 2 configuration while the bench
patch was still empty. Frozen (placement 60 excepted changes, clock tree
2), equivalence, RTL comparison, crossings, slack, routing, antenna, DRC
and LVS passed. It failed electrical on four copied nets over a fanout of
8 (rev2_cell_146 at 10, three at 9), which the stage now splits, and the
bench, gate simulation, power and drop on the revision 1 ID that the
empty bench patch still expected. Its figures: cells_added 264,
cells_removed 60, cells_moved 0, cells_resized 0, nets_rerouted 620,
setup +0.079 ns, hold +0.0107 ns, clock pin slew 146.5 ps.

Trial 3 passed the abstract check and the view check (largest difference
0.003 ns), the scan shift of all 8 chains, the clock report (skew 0.426,
0.240 and 0.091 ns at slow, insertion at most 2.892 ns) and
check_floorplan. Its LEF is byte for byte release 1.2's. Signed off at
``1197673`` with the final bench (``signoff run signoff/dmt_ec_rev2.toml``
without ``--record``), it passed 30 checks and failed only the record
check, which had no rows of the configuration yet::

    SIGNOFF FAIL dmt_ec_rev2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Its figures: cells_added 272, cells_removed 60, cells_moved 0,
cells_resized 0, nets_rerouted 615, setup +0.079 ns, hold +0.0107 ns,
clock pin slew 146.5 ps, workload power 38.60 mW, drop 0.12%, mutants 29
of 30 and 19 of 20 caught.
