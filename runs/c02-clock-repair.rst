.. ===========================================================================
.. c02-clock-repair.rst : rebuffer chains, clock slew and one-corner hold
.. ===========================================================================

=================================
c02: Clock Tree Repair and Checks
=================================

1. Cause
========

After c01 the worst setup path ended at u_fir.partial_high[55] with
-1.200 ns. Setup repair had strung sg13g2_buf_1 rebuffer cells in series
on the side branches of the FIR sums, so the path carried 32 of them after
the last adder gate.

::

     2    0.009    0.188    0.217    5.484 ^ _112799_/Y (sg13g2_o21ai_1)
     1    0.008    0.067    0.189    5.673 ^ rebuffer23752/X (sg13g2_buf_1)
     1    0.009    0.071    0.144    5.817 ^ rebuffer23751/X (sg13g2_buf_1)
     ...
     1    0.006    0.054    0.117    9.721 ^ rebuffer23719/X (sg13g2_buf_1)
                                    -1.200   slack (VIOLATED)

The c01 database held 357 rebuffer cells, and 297 of them formed 25
chains of 2 to 34 cells.

The checks that c01 left out were run on its database in sessions with
one corner each, as sign-off reads the design. They found three more
faults.

- Clock pin slew at the typical corner reached 534 ps at
  u_tone_intake.u_write_gate.u_gate/CLK, because one sg13g2_buf_8 beside
  the root buffer drove up to 900 um of wire to each clock gate.
- Hold at the fast corner missed by 0.049 ns on the AXI inputs
  (s_axi_wdata[28] to host_wdata[28]). The two-corner flow session read
  +0.033 ns on the same path, because a divided clock's latency mixes the
  corners there.
- In shift mode, hold missed by 0.107 ns (slow) and 0.144 ns (fast) on the
  east and west inputs (rx_data[0] to u_subtract.rx_q[0]). The flow
  session times shift paths with the functional clocks only, so these
  paths were never repaired.

With the FIR sliced into 16x4 partial products in the RTL, the first run
of the new stage also showed 476 ps of clock pin slew at
host_wdata[20]/CLK. The clk_half tree has 432 sinks spread over the AXI
and west ports, and leaf buffer clkbuf_5_12__f_half_clock drove five
registers up to 1,053 um away.

2. Fix
======

``flow/clock_tree.tcl`` now repairs setup once, finds every rebuffer cell
that drives or is driven by another rebuffer, removes them by name, and
repairs setup again with buffering skipped. The name list is checked for
emptiness first, since remove_buffers without names strips the clock
trees too. Hold is repaired after that, so that no hold buffer is placed
around a chain that is then removed.

Each clock gate now gets its trunk buffers spaced evenly between the root
buffer and the gate, about one per 450 um. Every tree sink more than
300 um from its leaf buffer is grouped with the far sinks of the same leaf
within 120 um, and each group gets a trunk of its own on the same
spacing. The latency balancing runs after both, so the added stages are
absorbed into the common target.

After the flow session writes the database, the stage runs four more
sessions with one corner and one mode each (func fast, shift fast, shift
slow, func slow), and each repairs hold with the same 0.05 ns margin. The
last one writes the stage summary. ``flow/setup.tcl`` loads only the
corner named in FLOW_CORNER when it is set, and names the typical Liberty
files for the slew check.

``scripts/clock_tree_checks.tcl`` then measures the written database in
five single-corner sessions: insertion delay per domain, slack per clock,
registers on port paths against the mean arrival, and clock pin slew at
the typical corner. The stage reports a missed limit and goes on, and it
fails when a session can't run.

3. Before and after
===================

The table below compares c01 with the chains removed and repaired again
on the same placed database (one trial session, slow corner, two-corner
flow view).

======================================  ==========  ==========  ==========
Step                                    Setup WNS   Setup TNS   Hold WNS
======================================  ==========  ==========  ==========
c01 as written                          −1.200      −7.863      −0.003
297 chained rebuffers removed           −0.270      −1.713      −0.087
Setup repaired without buffering        −0.199      −0.907
======================================  ==========  ==========  ==========

The stage was then run by ``make cts`` on the new RTL, which was
synthesized and placed again (58,793 cells at placement, setup
−0.318 ns). Figures from single-corner sessions with placement parasitics
are listed below, for c01 and for the final run of this stage.

==============================  ==============  ==============
Figure                          c01             c02
==============================  ==============  ==============
clk_core insertion, slow (ns)   2.134 to 2.558  2.092 to 2.557
clk_half insertion, slow (ns)   2.203 to 2.480  2.175 to 2.777
clk_qtr insertion, slow (ns)    2.336 to 2.515  2.389 to 2.554
Spread, all sinks, slow (ns)    0.424           0.685
Spread, all sinks, fast (ns)    0.362           0.402
Shift spread, slow (ns)         0.424           0.711
Clock pin slew, typical (ps)    534             107
Setup WNS, func slow (ns)       −1.200          −0.021
Setup TNS, func slow (ns)       −7.863          −0.065
Hold WNS, func slow (ns)        0.096           0.084
Hold WNS, func fast (ns)        −0.049          0.052
Hold WNS, shift slow (ns)       −0.107          0.084
Hold WNS, shift fast (ns)       −0.144          0.052
Port register offset (ns)       0.131           0.167
Cells                           62,094          61,901
==============================  ==============  ==============

The one-corner sessions added 51 hold buffers (func fast) and 21 (shift
fast) to the 1,090 of the flow session. In the new run, setup repair left
104 rebuffer cells in series. They were removed by name, and the tool
counted 124 buffers removed. The second repair closed its last two
endpoints, and no chain remained after it.

::

    rebuffer cells in series: 104
    [INFO RSZ-0026] Removed 124 buffers.
        final |  0 |  0 | 126 |  0 |  5 | +0.0% |  0.004 | -41.7 |  0.0 |  0 | u_lms.product_q\[22\]$_DFFE_PP_/D
    rebuffer cells in series after repair: 0

4. Clock layers
===============

Moving clock trunks to Metal4 and Metal5 was considered and not taken.
The clock wire estimate (2.49 ohm and 0.145 fF per um) is about four times
the resistance of Metal4 or Metal5, but the insertion delay is mostly six
or seven buffer stages, and the longest trunks already have repeaters.
Metal1 to Metal4 are blocked over the macros and Metal5 runs only
horizontally there, next to the macro power straps, so a clock layer
range of Metal4 to Metal5 would crowd the only layers that cross the
macro columns. The routing settings are shared with the routing stage,
whose runs are in progress.

5. Failed and unchecked
=======================

The following still fail in ``build/flow/reports/clock_tree_checks.txt``.

- Setup at the slow corner misses by 0.021 ns (TNS −0.065 ns) on
  clk_core.
- The clk_half sinks spread over 0.602 ns at the slow corner, against
  0.6 ns. The far sinks behind the new leaf trunks end at 2.777 ns. The
  run before the leaf trunks had a spread of 0.433 ns but 476 ps of clock
  pin slew.
- Over all sinks of the three domains, arrivals spread over 0.685 ns
  (func) and 0.711 ns (shift) at the slow corner. This bounds the skew of
  every crossing from above, and the skew of each crossing pair was not
  measured on this database.

All figures use placement parasitics. The port register window is judged
at 3% of the period or 0.5 ns, whichever is larger, because the block
contains macros. The divider registers are clocked from the clk_core pin
ahead of every tree, and scan_en reaches them in shift mode. In c01 they
were clocked 2.09 ns before the mean arrival at the slow corner. They are left out of the
window as clock generators, and whether sign-off counts them was not
checked. Sign-off itself was not run on this stage.
