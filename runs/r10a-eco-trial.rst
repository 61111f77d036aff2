.. ===========================================================================
.. r10a-eco-trial.rst : capture clock delay and SRAM input buffers, trial
.. ===========================================================================

===============================================
r10a: Capture Clock Delay and SRAM Input Buffers
===============================================

1. Run
======

Two trials ran the ECO stage on a copy of r10's routed database and its
extracted parasitics, at 6 threads in a scratch build folder, after the
release run (``runs/r10-release.rst``). The second was filled and
streamed, and sign-off's parasitics, slack, electrical, clocks and
routing checks judged it with ``-D flow=``. Neither is a release: the
flow up to the route stage ran at ``3bbdb32`` and the ECO with the
working tree that became the commit of this record.

2. Causes
=========

r10's last setup miss was lms_wr_data[9] at −0.011 ns, at the end of an
LMS carry chain of sg13g2_nand2_1 and sg13g2_o21ai_1 cells. IHP has no
larger o21ai, and repair_timing found no move even with a 0.05 ns setup
margin (0 cells resized or inserted). The endpoint is captured 0.30 ns
earlier than it is launched::

    clkbuf_leaf_42_u_lms.pipe_clock/X   2.596   launch, u_lms.d_q_q[1]
    clkbuf_leaf_22_u_lms.pipe_clock/X   9.374   capture, lms_wr_data[9] (7.076 later)

Five SRAM inputs missed the slew limit at slow after repair_design, worst
u_coef1.u_ram/A_DIN[20] at 0.841 ns. Its driver sits at x = 598 um and
the pin at x = 259 um, across band W1, and repair judged the net at its
driver.

3. Fixes
========

* The setup round puts a sg13g2_buf_2 ahead of the clock pin of each
  register that still misses setup by sizing, or is within 20 ps of it,
  when the paths that the register launches have 0.3 ns to give. The
  hold round repairs what the later capture costs.
* The setup round puts a sg13g2_buf_4 beside every SRAM input whose
  slew is above 90% of the macro's 0.5952 ns limit.

4. Results
==========

The first trial delayed only lms_wr_data[9], and setup came to +0.005 ns,
set by lms_wr_data[7]. With the 20 ps window and the SRAM buffers the
second trial read::

    ECO: 34 macro inputs buffered
    ECO: 2 capture clocks delayed
    setup round kept: setup -0.012 to 0.122 ns
    hold round kept: fast hold -0.040 to 0.043 ns, slow setup 0.122 to 0.122 ns

=====================  =====================  =====================
Sign-off item          r10                    r10a, second trial
=====================  =====================  =====================
Setup, slow            −0.011 ns              +0.122 ns
Hold, worst            −0.0005 ns (shift)     +0.003 ns (shift, fast)
Slew misses            5 pins at slow         none
Routing                pass                   pass
Port skew, clk_core    0.536 ns               0.536 ns
=====================  =====================  =====================

Hold in func read +0.106, +0.090 and +0.043 ns at slow, typical and fast.
The port skew is set by the clock tree, which the ECO leaves alone.

5. Not run
==========

DRC, LVS, antenna, power, IR and the own scripts were not run on the
trial database. The steps are committed for the next build and are not
part of release 1.1.
