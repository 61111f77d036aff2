.. ===========================================================================
.. r21-release.rst : release 1.6, shift-mode clock insertion mended
.. ===========================================================================

=======================
r21: Release 1.6
=======================

1. Cause
========

In release 1.5 (r20) the test clock reached a clk_half register at
3.071 ns in shift mode at the slow corner, over the 3.0 ns insertion
target, while every functional tree stayed at or below 2.912 ns. The clock
muxes took the test clock from the output of the root delay cell
``u_core_delay``, which also drives the clk_core root buffer (sg13g2_buf_16)
and the branch of the sinks at the pin. On r20's database, at slow:

==============================  ===========  ===========
Pin                             func (ns)    shift (ns)
==============================  ===========  ===========
``u_half_mux/A0`` (divider)     0.389
``u_half_mux/A1`` (root delay)               0.533
``u_half_mux/X``                0.630        0.891
``u_qtr_mux/X``                 0.661        0.919
==============================  ===========  ===========

The test input arrived 0.14 ns after the divider output, and its slower
edge added 0.12 ns in the mux, so in shift mode the clk_half and clk_qtr
trees started 0.26 ns later than in func mode. r19 had the same offset
and reached 2.944 ns only because its clk_half tree ended earlier. No
check failed, because ``make signoff`` ran the clock report in func mode
alone and the tree stage's checks held the insertion limit for the
functional clocks only.

2. Change
=========

The tree stage leaves the mux test inputs out of the tree builder, as
before, and then connects them to the port buffer's net through a delay
cell of their own, a sg13g2_dlygate4sd1_1 placed between the two muxes.
It drives only the two test inputs and, like the root delay, stands in for
the divider clock-to-output. On r20's placed database, with placement
parasitics, a one-cell feed of each candidate gave these mux outputs in
shift mode against 0.663/0.686 ns in func mode: none 0.362/0.388,
sg13g2_buf_2 0.486/0.512, sg13g2_dlygate4sd1_1 0.621/0.647, two
sg13g2_buf_4 0.628/0.654, three sg13g2_buf_2 0.684/0.710 and
sg13g2_dlygate4sd2_1 0.704/0.730 ns. The delay cell was taken, since it
is the root delay's own cell and keeps the shift trees a little early. At
the fast corner it gives 0.259/0.268 ns against 0.277/0.285 ns. The tree
stage now reports the mux outputs in both modes.

The clock report that ``make signoff`` runs now measures func and shift
mode at both corners and judges the insertion limit in each mode, and the
skew limit in func mode only (specification, section 2.5). The tree
stage's checks judge the insertion limit in shift mode too. A new bad case
(``tests/cases/clock_report/late_test_clock.v``) has functional trees
within both limits and a test clock taken through seven delay cells, and
the report fails it on shift mode alone::

    clock_report: FAIL: shift slow: clk_test insertion delay 4.049 ns exceeds 3.00 ns

On r20's final database and its views' SPEF the report fails with this
one line (``runs/clock_report_r20.txt``)::

    clock_report: FAIL: shift slow: clk_test insertion delay 3.071 ns exceeds 3.00 ns

3. Runs
=======

The change was first tried on the tree stage alone, in a copy of r20's
build at 8 threads. Its tree stage report equals that of the builds below
byte for byte.

The first build (r21a in ``runs.csv``) ran ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of ``2584547`` with an empty
build folder, at 8 threads. Synthesis, the floorplan and placement gave
files identical to r20's (the same SHA-256 of ``synth.v``,
``floorplan.odb`` and ``place.odb``), so the placement, the scan chains
and the pins are those of release 1.5. The tree stage put the mux outputs
at 0.629/0.655 ns in shift mode and 0.665/0.688 ns in func mode. Routed,
setup was -0.056 ns on two endpoints of the engine's complex multiplier
(``u_fft.u_cmul.low_q[9]`` to ``sum_q[23]`` and ``sum_q[25]``), and every
other endpoint had at least +0.058 ns.

The ECO stage of that build stopped. Its setup round mended the three
multiplier endpoints with capture clock delays, but padded the engine's
phase copy ``u_phase_fft.phase_q[1]`` from 2.383 to 2.725 ns. That
register lay 0.71 ns below the latest sink, out of reach of the rule of
r20 that leaves such registers unpadded within 0.5 ns of the latest sink,
and the IFFT write data paths that it launches fell to -0.062 ns. The
round was undone, which left the routed clock spread (2.243 to 3.090 ns
with the flow's derates). The later rounds ran on the routed database,
and in the setup_final round ``repair_timing`` stopped with RSZ-0074 (a
net whose global route reached one of its two pins), which stopped the
stage.

The ECO stage was then changed, and each change was tried on the routed
database of the first build, in a copy of its build folder:

=========  ==========================================  ==========================
Commit     Change to the ECO stage                     Setup round, slow setup
=========  ==========================================  ==========================
2584547    none (first build)                          -0.056 to -0.062 ns, undone
b6057e3    an early sink whose launched paths hold     -0.056 to -0.062 ns, undone
           under 0.25 ns takes no further pad; a
           final round that stops leaves the
           database before it
7a8f57b    each pad at the centre of its sinks         -0.056 to -0.068 ns, undone
36f03b9    pads for clusters of sinks within 60 um,    -0.056 to +0.050 ns, kept
           each at its cluster's centre
=========  ==========================================  ==========================

The first change left the result as it was. The phase copy's launched
paths held 0.317 ns before its pad, so it took one pad in both runs (the
commit message of ``b6057e3`` says two, which is wrong), and that pad
moved its clock from 2.383 to 2.729 ns once routed, while the session had
timed it at 2.512 ns. The pad drove the phase copy
and two other early sinks of its leaf net, 250 um apart, first from where
``insert_buffer`` put it (210 um from the register) and then from the
centre of the three (150 um). A pad now serves only sinks within 60 um of
each other. With that, 332 pads went in where 241 had, every later round
passed the database on, and hold at fast was +0.012 ns in both modes.

Release 1.6 was built from ``36f03b9`` in the same way as the first
build, with ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with
an empty build folder, at 8 threads (run r21). A first start of this build
ended with its machine before the sign-off run finished; its routed and
ECO databases were byte-identical to the first build's and to the trial
of ``36f03b9``. The build was then started again from an empty build
folder on a new machine, and that call is r21. It took 115 minutes and
ended with make's exit status 0. Its stage figures equal the first
build's up to routing (``runs.csv``), and the ECO stage printed::

    ECO: clock sinks 6951 from 2.243 to 3.090 ns, window 2.497 to 2.947 ns, 717 early, 48 late
    ECO: clock sinks after 1 drivers resized and 332 pads: 2.497 to 3.090 ns, 0 early, 47 late
    setup round kept: setup -0.056 to 0.050 ns
    hold round passed on: fast hold 0.012 ns
    hold_shift round passed on: fast hold 0.012 ns
    setup_final round passed on: slow setup 0.050 ns

25 early sinks were left unpadded under the 0.5 ns rule, and 6, all in
the engine's complex multiplier, took no further pad under the 0.25 ns
rule. Three capture clock delays went on ``u_fft.u_cmul.sum_q[23]``,
``[24]`` and ``[25]``.

The tree stage's own checks, on placement parasitics before any repair,
printed misses as in every build, among them ``func slow: half insertion
3.035 ns over 3.0 ns`` and ``func slow: skew across domains 0.810 ns over
0.6 ns``. They report and do not stop the stage; the clock report on the
final database judges the limits.

4. Sign-off
===========

The sign-off run of r21 printed::

    SIGNOFF OPEN dmt_ec (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

The one open item is the pending tool row of the RTL comparison's random
runs. It was tried again with the sign-off command installed on the new
machine (version 1.6d), first with ``--only rtl`` on r21's netlist and
then in the full run, and both printed the same 224 differences as r20::

    fail random: 224 differences from the RTL in 64 random runs of 20000 cycles: u_hist0.u_ram/A_BM[17] in cycle 0, ...

Every other check passed: lvs, drc, slack (42 items), clocks (16 items),
power, ir, gatesim (24 runs), mutants (27 of 30 and 19 of 20 caught,
the same survivors as r20), coverage (lines 99.75%, branches 98.78%).
``signoff run --release`` was not run, since it allows nothing open.

The project's own scripts ran in the same make call, and each passed::

    xcheck: PASS (netlist)
    SCAN PASS: 8 chains shift their length exactly
    STORE PASS: RTL and netlist agree at every macro input and every port but scan_out
    clock_report: PASS
    reset_timing: PASS, 0 judged endpoints violate
    floorplan_figures: PASS
    check_floorplan: pass

The clock report before the change, on r20's final database and views
(``runs/clock_report_r20.txt``)::

    Mode shift, corner slow, parasitics build/views/dmt_ec_slow.spef
      clock        sinks  min (ns)  max (ns) mean (ns) skew (ns)
      clk_test      6951     2.440     3.071     2.601     0.631
    clock_report: FAIL: shift slow: clk_test insertion delay 3.071 ns exceeds 3.00 ns

and after it, on r21's, in the make call::

    Mode shift, corner slow, parasitics build/views/dmt_ec_slow.spef
      clock        sinks  min (ns)  max (ns) mean (ns) skew (ns)
      clk_test      6951     2.313     2.937     2.501     0.624
    Mode shift, corner fast, parasitics build/views/dmt_ec_fast.spef
      clock        sinks  min (ns)  max (ns) mean (ns) skew (ns)
      clk_test      6951     0.978     1.306     1.079     0.328
    clock_report: PASS

In func mode at slow the same report gives clk_core 2.378 to 2.937 ns,
clk_half 2.340 to 2.597 ns and clk_qtr 2.384 to 2.618 ns.

On r21's final database with the slow SPEF of its views, the mux outputs
are reached at 0.671 ns (clk_half) and 0.704 ns (clk_qtr) in func mode and
at 0.643 and 0.670 ns in shift mode, with the 5% derate of the
constraints (0.639, 0.670, 0.612 and 0.638 ns without it), so the shift
trees now start a little earlier than the functional ones.

5. Figures against release 1.5
==============================

=======================================  ==============  ==============
Figure                                   r21             r20
=======================================  ==============  ==============
Setup, slow                              +0.050 ns       +0.046 ns
Hold, fast, func and shift               +0.012 ns       +0.039 ns
Insertion, func, slow                    2.937 ns        2.912 ns
Insertion, shift, slow                   2.937 ns        3.071 ns
Skew clk_core / clk_half / clk_qtr       0.559 / 0.256   0.472 / 0.341
                                         / 0.235 ns      / 0.091 ns
Test clock spread, slow                  0.624 ns        0.631 ns
Clock pin slew, typical                  93.4 ps         107.9 ps
Power, workload, typical                 39.55 mW        39.23 mW
Cells in the final database              65,441          65,567
Utilization (sign-off)                   52.1%           52.2%
Views against flat timing, largest       0.014 ns        0.003 ns
=======================================  ==============  ==============

``make views-check`` passed on r21's build. Its largest difference,
0.014 ns, is at the clk_half ports of the west and north interfaces in
the slow model (0.003 ns in r20), within the 0.020 ns tolerance; its cause
was not analysed. ``make power-breakdown`` gave 39.54 mW against the
sign-off check's 39.55 mW. The timing summary, ``runs/layout.png`` and
``runs/clock_tree.png`` were written from r21's final database. The pins
of the abstract were compared with r20's on the first start of this
build, and none of the 227 had moved; r21's synthesis, floorplan and
placement figures equal that start's and the first build's, whose files
had r20's SHA-256. The chain lengths printed by the scan shift check are
r20's (947, 946, 947, 946, 945, 946, 431 and 833).

CI (``.ci/run``) passed on a clean clone of ``36f03b9`` with an empty
HOME in 1,070 s, while the build of r21 ran beside it, and again on a
clean clone of the record commit ``502f738`` in 1,083 s.

6. Not run
==========

``signoff run --release`` (it allows nothing open). The clock tree of the
latest clk_core group (coefficient store 0's gated clock, 2.937 ns) was
not analysed for a cause of the 0.559 ns skew. The ECO scripts of release
1.3 in ``eco/`` run only at ``1197673`` and were not run.
