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

The ECO stage was then changed in two places. An early sink whose
launched paths hold under 0.25 ns of setup slack takes no further pad,
since one pad adds up to 0.2 ns. A final round that stops leaves the
database of the rounds before it, with a line in the ECO figures, and the
stage goes on. The changed stage was tried on the routed database of the
first build, and release 1.6 was built from ``b6057e3`` in the same way
as the first build.
