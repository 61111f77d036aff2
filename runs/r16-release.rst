.. ===========================================================================
.. r16-release.rst : release 1.2, gated stores and counters, trees for power
.. ===========================================================================

=============================
r16: Release 1.2 and Sign-off
=============================

1. Run
======

A clean clone of commit ``d660671`` ran ``make signoff
SIGNOFF_FLAGS=--record`` at 8 threads with an empty build folder, then
``signoff run signoff/dmt_ec.toml --release`` and ``make views-check`` on
the same build. Against release 1.1 (r13, ``4c98834``) the commit holds:

* a clock gate in each store wrapper and two in the counters, with the
  gate table of the specification (section 2.6);
* a tree stage for power: sg13g2_buf_4 leaves, no dummy loads, gates on
  feeder buffers, groups balanced as wholes into a 0.4 ns window, far leaf
  groups on the nearest inner buffer, tree nets over a fanout of 8 split
  (``runs/r14a-tree-trials.rst``, ``runs/r14-gated-build.rst``);
* a buffer beside each SRAM input pin of a net whose macro pins lie over
  100 um apart, placed before global routing;
* in the ECO, SRAM input buffers in the mend rounds too, and setup repair
  after the setup round's clock pads.

2. Flow figures
===============

The stage figures are compared below with release 1.1.

=================  ===============  ===============  =====================
Stage              r13 setup (ns)   r16 setup (ns)   r16 note
=================  ===============  ===============  =====================
place              -0.451           -0.119           49.7%, 60,643 cells
clock tree         -0.055           -0.021           51.6%, 50 split
                                                     buffers
global route       -1.823           -0.918           before repair
GR repair          -0.168           -0.131           after reroute
route              -0.187           +0.079           51.9%
ECO, final         +0.038           +0.079           fast hold +0.010
=================  ===============  ===============  =====================

The ECO rounds ran as follows::

    setup round kept: setup 0.079 to 0.079 ns
        (93 clock pads for 372 early sinks, 4 SRAM inputs buffered)
    mend round undone: misses 11/3/0 to 0/0/0; slow setup 0.0790 to -0.0367 ns
    hold round passed on: fast hold 0.012 ns
    hold_shift round passed on: fast hold 0.010 ns
    mend_final round undone: misses 11/3/0 to 0/0/0; slow setup 0.0790 to -0.0367 ns

Both mend rounds cleared every miss and were undone for 0.116 ns of
setup. The misses that stand are 11 signal pins over the flow's 1.0 ns
slew limit (at most 1.438 ns, under the Liberty limit of 2.507 ns) and
three LMS clock pins (lms_rd_req, u_lms.accumulate_q and
u_lms.gradient_load_q) at 0.246 ns of slew at the slow corner, over the
flow's 0.18 ns bar. Sign-off, which judges clock pin slew at the typical
corner against 150 ps, passed them. 216 SRAM input pins were buffered in
the route stage.

3. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` printed::

    SIGNOFF PASS dmt_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own scripts passed: the four-state check of the netlist, the
scan shift of all 8 chains, the clock report, the floorplan figures and
check_floorplan (51.9%). ``signoff run signoff/dmt_ec.toml --release`` on
the same build then printed ``SIGNOFF PASS dmt_ec: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` with its record check at 21
of 21, and ``make views-check`` passed (largest difference at one port
0.003 ns, abstract check pass).

=====================  ===============================  ===============================
Item                   r13 (release 1.1)                r16 (release 1.2)
=====================  ===============================  ===============================
Power, workload        60.88 mW                         38.56 mW
Setup, slow            +0.038 ns                        +0.079 ns
Hold                   +0.051 ns                        +0.010 ns
Clock pin slew, typ    98.5 ps                          146.5 ps
Port skew              0.467 ns                         0.295 ns
IR drop                0.14% VDD, 0.12% VSS             0.12% VDD, 0.10% VSS
Utilization, routed    52.3%                            51.9%
Mutants                29 of 30, 18 of 20               28 of 30, 18 of 20
Routing, LVS, DRC      pass                             pass
=====================  ===============================  ===============================

The new surviving mutant inverts the clock of the counters' event gate,
so the counts change half a cycle earlier, which no register read can
show.

4. Clock report
===============

``scripts/clock_report.tcl`` on the final database with the view
parasitics::

    Corner slow        sinks  min (ns)  max (ns) mean (ns) skew (ns)
      clk_core          5684     2.466     2.892     2.577     0.426
      clk_half           430     2.467     2.710     2.562     0.242
      clk_qtr            832     2.529     2.619     2.592     0.090
    crossings at slow: 0.078 to 0.353 ns (clk_half to clk_core)
    Corner fast: skew 0.233, 0.151 and 0.110 ns; crossings 0.059 to 0.166 ns
    shift mode, clk_test over all registers: 0.453 ns slow, 0.236 ns fast
    clock_report: PASS

Every skew is under the 0.5 ns aim, and the insertion at most 2.89 ns at
slow.

5. Power
========

The sign-off power check read 38.56 mW. ``scripts/power_breakdown.tcl``
on the same database, SPEF and activity reads 38.55 mW.

==========================  ========  ========
Group                       r13 (mW)  r16 (mW)
==========================  ========  ========
Clock tree                  22.29     11.36
  Trunk buffers             8.28      4.69
  Leaf buffers              8.38      4.85
  Balancing loads           1.30      0.00
  Latency padding           4.26      1.73
Registers                   24.12     16.98
  Clock pins                17.64     10.68
  Data                      6.48      6.29
SRAMs                       3.49      0.43
Signal buffers              4.76      3.53
Logic                       6.21      6.25
Total                       60.87     38.55
==========================  ========  ========

The latency padding is higher than at the tree stage (1.15 mW) by the
setup round's 93 clock pads. What limits the figure now is the FIR, whose
gate is open 76% of the workload (8.26 mW in its registers), and the
ungated registers' clock pins.

6. Wire model fitted again
==========================

``scripts/fit_wire_rc.py`` was run on r14's routed database
(``route.odb`` and its slow and fast SPEF; r16's route stage differs from
it by the SRAM input buffers only). The values at the slow corner, r06's
fit in use against r14's fit, are listed below.

==========  ==============  ==============  ==============  ==============
Layer       R r06 (ohm/um)  R r14 (ohm/um)  C r06 (fF/um)   C r14 (fF/um)
==========  ==============  ==============  ==============  ==============
Metal2      0.4402          0.4380          0.1457          0.1474 (+1.1%)
Metal3      0.4418          0.4414          0.1769          0.1805 (+2.0%)
Metal4      0.4360          0.4367          0.1744          0.1696 (-2.7%)
Metal5      0.4404          0.4401          0.1893          0.1993 (+5.3%)
signal      1.4554          1.4244 (-2.1%)  0.1768          0.1785 (+1.0%)
clock       1.5588          1.6410 (+5.3%)  0.1781          0.1757 (-1.4%)
==========  ==============  ==============  ==============  ==============

The vias moved by 0.1% or less. The fit held a per-net median residual of
12.9% on capacitance (24,545 signal nets of 20 um or more) and 0.1% on
resistance. Metal5 capacitance and the clock wire resistance per um moved
5.3%; the flow estimates clock wires with the Metal4 values, which moved
0.2% and -2.7%. ``flow/wire_rc.tcl`` was not regenerated, because a
rerun with it did not fit in this release (design review R34).

7. Signal buffers
=================

The signal buffers of r14's routed design and their power are listed
below by the stage that placed them (``runs/r14-gated-build.rst``).

=================================  =======  ==========  ==================
Kind                               Cells    Power (mW)  Stage
=================================  =======  ==========  ==================
Repair of slew, fanout and load    6,880    3.41        placement, tree,
                                                        global route
Hold repair                        1,587    0.11        tree stage, ECO
Port buffers                       215      0.02        placement
ECO rounds                         0        0.00        undone in r14
=================================  =======  ==========  ==================

Placement's repair_design inserted 6,178 of them, in 1,055 nets: 716 slew
and 630 fanout misses. The fanout misses follow from the Liberty limit of
8, which sign-off holds. The slew misses follow from the flow's limit of
1.0 ns, which leaves the margin that coupling takes once routed (design
review R30). Of the 3.41 mW, 2.60 mW is the switching of the nets that
they drive, which their drivers would carry without them, and 0.81 mW
their own internal power. The hold buffers stay for the 0.05 ns hold
margin at the fast corner, and the port buffers are a sign-off rule. None
was removed.

8. SRAM accesses
================

The accesses of each store in one steady symbol of the workload were
counted in an RTL simulation, with a counter module bound into the design
for the count only. Every read is used.

=================  ========  ========  =====================  =====================
Store              Reads     Writes    Specified reads        Specified writes
=================  ========  ========  =====================  =====================
u_coef0, u_coef1   769, 770  513, 514  256 pass + 512 LMS     512 LMS
u_hist (in use)    1,280     1,024     256 pass + 1,024 LMS   1,024 intake
u_ifft0, u_ifft1   2,816     3,072     2,560 IFFT + 256 out   512 tone + 2,560 IFFT
u_repl pair        552       512       552                    512
=================  ========  ========  =====================  =====================

The one or two extra coefficient accesses are the testbench's host
traffic. Two kinds of coefficient access serve no output: the LMS reads
and writes back H[k] of an unloaded tone unchanged (19 to 39 of each per
store and symbol), and it reads each word twice, once for each half. A
change that skips the first kind passed all twelve bench runs in that
simulation, and its estimated gain is 12 uW per store. It was not taken,
because it changes the open-coefficient rules of the interface, and the
second kind joins two error tones. Most of release 1.1's 2.93 mW in the
coefficient stores was the macros' A_DIN and A_BM pins, which toggled with
their free-running input registers; the store gates took it to 0.18 mW.

9. Synthesized buffers
======================

ABC's buffer step, not insbuf, made the 51,303 buffers of the
synthesized netlist (insbuf adds 11, for tie-driven outputs), and the
floorplan removes every one of them. The sign-off size check counts
48,264 cells without buffers and ties against its ceiling of 102,000. A
netlist with the buffers mapped back to wires (48,278 cells) passed
synthesis, its store register check, the size check and gate-level
simulation of all twelve bench runs. Placed, it read -0.299 ns against
-0.119 ns, since new instance names change the placement. It was not
taken (design review R31).

10. Stage wall times
====================

From the stage logs: synthesis to power grid 1 min, placement 14 min,
clock tree 8 min, route 32 min, ECO and finish 36 min, views and
sign-off 51 min: 2 h 21 min from the start of the run to the end of ``make
signoff``. The release run took 15 min and ``make views-check`` 4 min.
r14 and r15 ran beside it for part of that time.

11. Not run or open
===================

Design review R15 stays open. The wire model was not regenerated (section
6). The timing summary's own view reads -0.048 ns of hold at the west
inputs in shift mode at the fast corner, where the sign-off slack check
passed. No second build of ``d660671`` was run.

The summary's reading was later traced to the clock report, which read
the constraints before the parasitics. With the SPEF read first, the same
database gives +0.010 ns at the west inputs, as sign-off does (design
review R48), and ``doc/timing_summary.txt`` was regenerated from it.
