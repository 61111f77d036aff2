.. ===========================================================================
.. r12-release.rst : release build from one commit, clock window ECO
.. ===========================================================================

==================================
r12: Release Build and Sign-off
==================================

1. Run
======

A clean clone of commit ``9f55bf6`` ran ``make signoff
SIGNOFF_FLAGS=--record`` at 8 threads with an empty build folder, then
``signoff run signoff/dmt_ec.toml --release`` and ``make views-check`` on
the same build. Against release 1.1 (r10, ``3bbdb32``) the commit holds
the changes of ``runs/r10a-eco-trial.rst`` and ``runs/r11-clock-trials.rst``:

* the tree stage legalizes before each balancing measurement and
  estimates clock wires with the fitted Metal4 values;
* the ECO's setup round brings the routed clock sinks into one window
  (section 3), delays the capture clock of the last setup misses in
  steps, and buffers SRAM inputs whose routed slew is near the limit;
* the ECO adds a fast-corner hold round under the shift-mode
  constraints.

Up to the route stage r12 is the same build as r11 (same inputs), and
its figures there equal r11's.

2. Flow figures
===============

=================  ==========  ==========  ==========  ============
Stage              Setup (ns)  Hold (ns)   Util. (%)   Note
=================  ==========  ==========  ==========  ============
place              -0.451      -0.717      49.7
clock tree         -0.055      +0.062      52.0        stage summary, func at slow
global route       -1.823      -0.140      --          fast hold
GR repair          -0.139      --          --          -0.168 after reroute
route              -0.187      -0.065      52.3        slow
ECO setup round    +0.037      +0.014      --          slow
ECO hold round     +0.039      +0.050      52.3        slow setup; fast hold, fast alone
=================  ==========  ==========  ==========  ============

The shift-mode hold round read +0.050 ns at fast and passed the database
on. The session with both corners loaded reads -0.202 ns of fast hold
on the final database: the divided clocks take the slow corner's latency
there (see the ECO's notes), and the fast-alone figure is the one that
sign-off's method matches.

3. Clock window round
=====================

::

    ECO: clock sinks 6946 from 2.189 to 2.833 ns, window 2.244 to 2.694 ns, 186 early, 33 late
    ECO: clock driver leaf_trunk_8_025504 from sg13g2_buf_8 to sg13g2_buf_16
    ECO: clock driver leaf_trunk_17_025523 from sg13g2_buf_8 to sg13g2_buf_16
    ECO: clock driver leaf_trunk_9_025507 from sg13g2_buf_8 to sg13g2_buf_16
    ECO: clock sinks after 3 drivers resized and 36 pads: 2.245 to 2.838 ns, 0 early, 27 late
    ECO: lms_wr_data[9]$_DFFE_PP_ clock delayed by eco_capture_delay_3 to 2.804 ns, capture slack -0.006 ns
    ECO: eco_capture_delay_328259 as sg13g2_buf_4: clock 2.833 ns, capture slack 0.020 ns
    setup round kept: setup -0.187 to 0.037 ns

Arrivals in the round are the slow corner's late (derated) arrivals. The
27 sinks that stayed late are behind clock nets that go round the SRAMs;
sizing their drivers up moved them by less than it moved their
neighbours.

Clock report (``scripts/clock_report.tcl``) on the final database with
the view parasitics::

    Corner slow        sinks  min (ns)  max (ns) mean (ns) skew (ns)
      clk_core          5684     2.138     2.725     2.267     0.587
      clk_half           430     2.136     2.705     2.234     0.569
      clk_qtr            832     2.170     2.257     2.208     0.087
    crossings at slow: 0.090 to 0.532 ns (clk_half to clk_core)
    Corner fast: skew 0.287, 0.323 and 0.081 ns; crossings 0.076 to 0.279 ns
    clock_report: PASS

Against r10 (0.754, 0.740 and 0.659 ns at slow) every domain and
crossing is within 0.6 ns, with 0.013 ns to spare on clk_core.

4. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` printed::

    SIGNOFF FAIL dmt_ec (not signed off): 25 passed; failed: antenna, slack, clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

=====================  ===============================  ===============================
Item                   r10                              r12
=====================  ===============================  ===============================
Setup, slow            -0.011 ns on 1 endpoint          +0.039 ns (met)
Hold                   -0.0005 ns (fast, shift, 1)      -0.039 ns (fast, shift, 3)
Electrical             5 SRAM inputs, up to 0.841 ns    3 pins of one net, 3.324 ns
Port skew, clk_core    0.536 ns against 0.5 ns          met
Clock pin slew, typ    met                              182.16 ps on 1 pin
Antenna                pass                             1 net, ratio 214 against 200
Clock report, slow     0.754 / 0.740 / 0.659 ns         0.587 / 0.569 / 0.087 ns (pass)
Utilization, routed    52.4%                            52.3%
Power, workload        61.1 mW                          60.9 mW
Routing, LVS, DRC      pass                             pass
=====================  ===============================  ===============================

Lock, design, size, structure, crossings, equiv, placement, grid, bench,
macros, parasitics, corners, coverage, constrained, exceptions, sdc,
routing, LVS, power, IR, gatesim, mutants (three survivors, the same as
in r10), rtl, DRC and goals passed. ``slack`` and ``clocks`` also failed
on the release commit's pending rows for setup and for clk_core's port
skew, under which nothing fails any more; the recording commit removes
them. The own scripts all passed: the four-state check, the scan shift of
all 8 chains, the clock report, the floorplan figures and check_floorplan
(52.3%).

Causes of what is open:

* Hold, shift mode at fast: s_axi_wdata[30] to host_wdata[30], -0.039 ns,
  and two more endpoints (0.064 ns in all). The capture register hangs on
  leaf_trunk_16, a far leaf trunk of clk_half, at 1.380 ns, while the
  input budget counts from 0.947 ns. The ECO's shift-mode hold round
  read +0.050 ns at fast on the same database and passed it on. After
  the run, one session on r12's eco.odb at fast alone read the shift
  constraints before the parasitics (as the ECO does) and found +0.050 ns
  with the input budget at 1.053 ns; with the parasitics first, as
  sign-off reads them, it found -0.039 ns with the budget at 0.947 ns.
  The port budgets count from the clock arrivals present when the
  constraints are read.
* Electrical: _172310_/Y (sg13g2_a22oi_1 at x = 2,235 um, y = 280 um)
  drives _172321_/A1 181 um above it through 1,769 um of wire that goes
  round u_repl2; 3.324 ns against 2.507 ns. The ECO's hold round started
  with two slew and load misses and does not repair them.
* Clock pin slew: u_fir.operand_coef[19]/CLK, 182.16 ps at typical. Its
  leaf net clknet_5_30__leaf_u_fir.fir_clock, driven by a sg13g2_buf_16,
  routed 1,317 um round u_repl1.
* Antenna: _072790_ on Metal2 at _157261_/B1 (o21ai_1 at the west edge),
  ratio 214 against 200, left after four repair rounds in the route
  stage and again in each ECO round.

All four sit on nets that go round an SRAM, which neither the placement
estimates nor the tree builder see.

5. Stage wall times
===================

Synthesis to power grid 1 min, placement 9 min, clock tree 8 min, route
34 min, ECO 50 min (setup round 25, functional hold round 24 with four
antenna rounds, shift-mode round a check only), finish 3 min, views
6 min and sign-off 39 min (DRC 35 of them): 2 h 30 min in all from the
start of the run to the end of ``make signoff``.

6. Not run or open
==================

``signoff run signoff/dmt_ec.toml --release`` on the same build then
printed ``SIGNOFF FAIL dmt_ec (not signed off): 26 passed; failed:
antenna, slack, clocks, electrical`` (15 min), with its record check at
21 of 21. ``make views-check`` then
passed: the models agreed with flat timing within 0.002 ns at a single
port, at slow and fast, in func and shift, and the abstract check
passed.

Not run: a clock round in an ECO session of its own at the slow corner
alone (the round reads the late, derated arrivals of a two-corner session,
so its 0.45 ns window is about 0.43 ns without derates); repair of the
nets that go round the SRAMs.
