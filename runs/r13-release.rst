.. ===========================================================================
.. r13-release.rst : release build from one commit, mend rounds, SIGNOFF PASS
.. ===========================================================================

=====================================
r13: Release Build and Sign-off Pass
=====================================

1. Run
======

A clean clone of commit ``4c98834`` ran ``make signoff
SIGNOFF_FLAGS=--record`` at 8 threads with an empty build folder, then
``signoff run signoff/dmt_ec.toml --release`` and ``make views-check`` on
the same build. Against r12 (``9f55bf6``) the commit holds two changes to
the ECO stage, both first run on copies of r12's result:

* every ECO session reads the parasitics before the constraints, so that
  port budgets count from the routed clock arrivals, as sign-off reads
  them (``runs/r12a-shift-hold.rst``);
* two mend rounds, after the setup round and after the hold rounds,
  repair what the reroutes leave on nets led round an SRAM: nets over a
  slew or load limit get a buffer at their driver, clock pins over
  0.18 ns of slew at slow a buffer beside the pin, and antenna nets that
  diodes do not mend a buffer halfway (``runs/r12b-mend-round.rst``).

The synthesis, floorplan, placement, tree and route stages have the same
inputs as in r12, and their figures equal r12's to the picosecond
(stage summaries compared).

2. Flow figures
===============

=================  ==========  ==========  ==========  ============
Stage              Setup (ns)  Hold (ns)   Util. (%)   Note
=================  ==========  ==========  ==========  ============
place              -0.451      -0.717      49.7
clock tree         -0.055      +0.062      52.0        func at slow
global route       -1.823      -0.140      --          before the stage's repair; fast hold
GR repair          -0.139      --          --          -0.168 after reroute
route              -0.187      -0.065      52.3        slow
ECO setup round    +0.037      +0.014      --          slow
ECO mend round     +0.037      -0.004      --          slow setup; fast hold func, one corner a session
ECO hold round     +0.038      +0.049      --          slow setup; fast hold func
ECO hold_shift     +0.038      +0.051      --          fast hold shift
ECO mend_final     +0.038      +0.051      52.3        slow setup; fast hold, both modes
=================  ==========  ==========  ==========  ============

ECO round lines (``build/flow/reports/eco_figures.txt``)::

    setup round kept: setup -0.187 to 0.037 ns
    mend round kept: misses (slew and load, clock pins, antenna nets) 17/3/1 to 9/0/0;
        slow setup, fast hold func and shift 0.0374/-0.0043/-0.0389 to 0.0366/-0.0043/-0.0351 ns
    hold round kept: fast hold -0.004 to 0.049 ns, slow setup 0.037 to 0.038 ns
    hold_shift round kept: fast hold -0.036 to 0.051 ns, slow setup 0.038 to 0.038 ns
    mend_final round kept: misses 9/0/0 to 0/0/0;
        slow setup, fast hold func and shift 0.0378/0.0508/0.0508 to 0.0378/0.0508/0.0508 ns

The mend round buffered four nets at their driver (_086203_, r12's
3.32 ns net, among them), three clock pins (u_fir.operand_coef[19],
miss_event, u_lms.window_event) and split _072790_; the mend_final round
buffered one net, a fanout buffer whose loads sit on both sides of
u_repl3 (9 pins over the flow's 1.0 ns limit, under the Liberty limit).
The misses counted here are against the flow's own limit of 1.0 ns and
the 0.18 ns clock pin bar at slow, both tighter than sign-off's.

The final stage's session with both corners loaded reads -0.202 ns of
fast hold: the divided clocks take the slow corner's latency there (see
the ECO's notes); sign-off, one corner at a time, reads +0.051 ns.

3. Clock report
===============

``scripts/clock_report.tcl`` on the final database with the view
parasitics::

    Corner slow        sinks  min (ns)  max (ns) mean (ns) skew (ns)
      clk_core          5684     2.138     2.725     2.267     0.588
      clk_half           430     2.136     2.701     2.234     0.564
      clk_qtr            832     2.170     2.257     2.208     0.087
    crossings at slow: 0.117 to 0.527 ns (clk_half to clk_core)
    Corner fast: skew 0.287, 0.321 and 0.081 ns; crossings 0.076 to 0.277 ns
    clock_report: PASS

clk_core's skew is 0.588 ns against 0.6 ns, 0.001 ns more than in r12.

4. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` printed::

    SIGNOFF PASS dmt_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================  ===============================  ===============================
Item                   r12                              r13
=====================  ===============================  ===============================
Setup, slow            +0.039 ns                        +0.038 ns
Hold                   -0.039 ns (fast, shift, 3)       +0.051 ns (fast, func and shift)
Electrical             3 pins of one net, 3.324 ns      met; worst u_coef1.u_ram/A_DIN[12] 0.588 ns against 0.595 ns
Clock pin slew, typ    182.16 ps on 1 pin               98.5 ps (u_lms.factor_tone_q[4])
Antenna                1 net, ratio 214 against 200     0 nets
Port skew              met                              met; clk_half 0.467 ns against 0.5 ns
Clock report, slow     0.587 / 0.569 / 0.087 ns         0.588 / 0.564 / 0.087 ns (pass)
Utilization, routed    52.3%                            52.3%
Power, workload        60.9 mW                          60.88 mW
IR drop                pass                             0.14% VDD, 0.12% VSS
Mutants                3 survivors                      the same 3 survivors
Routing, LVS, DRC      pass                             pass
=====================  ===============================  ===============================

The own scripts passed: the four-state check of the netlist, the scan
shift of all 8 chains, the clock report, the floorplan figures and
check_floorplan (52.3%).

``signoff run signoff/dmt_ec.toml --release`` on the same build then
printed ``SIGNOFF PASS dmt_ec: 30 passed; not applicable: frozen,
rebuilt, levels, faults`` with its record check at 21 of 21 (11 min).

5. Wire model at global route
=============================

Global-route setup reads -1.823 ns right after the global route, before
the stage's repair_design; the worst paths there run through weak cells
on nets that the global router led round SRAMs. After repair_design the
worst reg-to-reg path reads -0.707 ns, after repair_timing -0.139 ns and
after the reroute -0.168 ns (worst endpoints u_fft.u_cmul.sum_i[25],
lms_wr_data[9] at -0.160 ns, u_fft.u_cmul.sum_q[24]). Routed and
extracted, the same netlist reads -0.187 ns, worst lms_wr_data[9] and
lms_wr_data[7]. On the netlist that goes to detailed routing the
estimate is within 0.019 ns of extraction and shares the worst endpoint
lms_wr_data[9]; the figure before the stage's repair is 1.64 ns from it.

6. Stage wall times
===================

From the stage logs: synthesis to power grid 1 min, placement 9 min,
clock tree 9 min, route 39 min, ECO 59 min (setup round 26, mend 12,
hold 7, hold_shift 7, mend_final 7), finish 2 min, views 4 min,
sign-off 37 min (DRC 32 of them): 2 h 40 min from the start of the run
to the end of ``make signoff``. The CI run of commit ``4c98834`` ran
beside the ECO at low priority.

7. Not run or open
==================

``make views-check`` then passed on the same build: the models agreed
with flat timing within 0.002 ns at a single port, at slow and fast, in
func and shift, and the abstract check passed. Design review R15 stays
open. clk_core's skew
(0.588 ns) and the worst SRAM input slew (0.588 ns against 0.595 ns)
pass with little to spare.
