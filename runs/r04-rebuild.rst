.. ===========================================================================
.. r04-rebuild.rst : clean rebuild with the read hand-off and grid fixes
.. ===========================================================================

==================================
r04: Clean Rebuild and Sign-off
==================================

1. Run
======

The build folder started empty, and the r03 database was first rebuilt
unchanged from commit ``43e1475``. It gave the same figures as r03 (global
route −0.815 ns, route −1.998 ns, ECO −0.431 ns), so the flow repeats at 8
threads. The changes below then went in, each for a miss of r03. Because
the synthesis script changed, ``make finish`` reran every stage from
synthesis, and the route and ECO stages ran again after their own fixes.
The stage inputs of the result are those of commit ``aeed459``. ``make
signoff SIGNOFF_FLAGS=--record`` then built the views and ran every
sign-off check with the project's own scripts.

=======================  ===============================================  ==================================
Change                   Cause in r03                                     Commit
=======================  ===============================================  ==================================
Synthesis without FSM    One-hot u_fft.state under new names; the RTL     ``fb24a81``
extraction               comparison failed every engine register
Read slot 24, two-cycle  Store select and read data to played_data over   ``03fbf27``
hand-off                 nets around the replica macros (−0.617 ns)
Macro halos lifted for   No via stacks within 20 um above the MX macros'  ``2d07681``
pdngen                   pin edges (VSS 4.36%)
Extraction scaled to     Flow slack 0.19 ns better than sign-off's        ``bc90753``
sign-off's corners
Incremental global       Repairs ran before the incremental route was     ``7c19ded``
route opened first       opened, so the changed nets kept stale routes
Rebuffer chains cut at   35 rebuffer cells in series on an LMS path       ``7c19ded``
global route             (−1.75 ns after detailed routing)
Second ECO round         −0.46 ns left after one round                    ``c5ab026``, ``aeed459``
=======================  ===============================================  ==================================

The reader's stability assertion was seen to fail on the old read slot:
with slot 25 restored in a copy of the RTL, 11 of the 12 bench runs
failed on it (all but axi, which plays no replica), and with slot 24 the
bench passes.

The pdngen fault was found by listing the supply vias of the power grid
database around the hot spot of r03: the rails at y = 578 to 590 um above
u_ifft1 had no Via1 west of the spine, while every other row had one at
each strap. With the halos lifted the same query lists a stack at each
strap crossing.

2. Flow figures
===============

Synthesis without FSM extraction gives 47,194 cells without buffers (6,520
flops), 252 fewer than r03. The stages gave the figures below (ns, setup
at the slow corner and hold at the worse of the two corners, from the
route stage on with the scaled extraction).

==============  ==========  ==========  ==========  ========  ===========
Stage           Setup WNS   Setup TNS   Hold WNS    Cells     Utilization
==============  ==========  ==========  ==========  ========  ===========
Placement       −0.188      −1.39       −0.704      58,688    51.1%
Clock tree      −0.030      −0.06       +0.067      61,856    53.7%
Global route    −0.820      −112.4      −0.369      n/a       n/a
GR repair       −1.083      −16.2       +0.003      n/a       n/a
Route           −1.499      −13.3       −0.156      62,399    54.0%
ECO round 1     −0.464      −2.17       −0.156      n/a       n/a
ECO round 2     −0.295      −0.52       −0.156      62,449    54.0%
==============  ==========  ==========  ==========  ========  ===========

Global routing ended with no overflow at 23.1% usage, and detailed
routing, both ECO rounds and their antenna rounds ended with no marker.
The global route repair still loses setup between its own view (−0.36 ns)
and the incremental route that follows; the cause was not isolated in
this run. The hold figure of −0.156 ns is the flow's two-corner session at
the fast corner on u_interp.stage2_acc[10]/SCD, a scan path that repair
did not fix.

After the first ECO round the flow's worst setup paths were::

    phase[1]             -> u_clock_reset.half_divider_q/D   -0.46 ns
    u_repl1.u_ram A_DOUT -> repl1_rdata[53]/D                -0.29 ns
    phase[1]             -> u_clock_reset.qtr_divider_q/D    -0.26 ns
    phase[0]             -> applied_count[31]/D              -0.19 ns

The second round, which only resizes, cleared the divider and counter
paths in the flow's view. The read register repl1_rdata[53] was placed
toward the reader, so A_DOUT[53] drives 0.19 pF through a sg13g2_nand2_2.
The replica and history store inputs still share one write-data and one
address register between macros, because synthesis merges the equal
registers, and those nets carry the slew misses at A_DIN and A_ADDR.

3. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran every check on the result and
renewed ``runs/signoff.csv``. Its verdict line was::

    SIGNOFF FAIL dmt_ec (not signed off): 24 passed; failed: rtl, ir, clocks;
    open: slack, electrical

rtl and ir failed only because their rows in ``signoff/pending`` no
longer matched a miss, and clocks also for its shift port skew row. The
rows were removed, and ``--only rtl,ir,clocks,slack,electrical`` was run
again with the new list (section 4). The main figures are compared with
r03 below.

=====================================  ==================  ==================
Figure                                 r03                 r04
=====================================  ==================  ==================
Setup slack, func slow (ns)            −0.617, 31 ends     −0.303, 6 ends
Hold slack, worst corner (ns)          +0.016              +0.007
Static IR drop, worst rail             4.36% (VSS)         0.20% (VDD)
Slew and load misses, slow             46 and 43           23 and 21
Clock pin slew, typical (ps)           167                 165
Port skew, shift (ns)                  1.30                0.40 (met)
RTL comparison                         2,281 registers     pass
Power, workload (mW)                   59.7                61.0
Placed cells                           62,385              62,449
Utilization                            53.7%               54.0%
Wire length (m)                        3.20                3.32
=====================================  ==================  ==================

The sign-off setup misses are repl1_rdata[53] (−0.303 ns) and five
engine registers (u_fft.out1[7] −0.12 ns, u_cmul operand registers
−0.08 to −0.01 ns). The flow's own view at the end of the ECO stage was
−0.295 ns. Sign-off scales only the capacitance of the kit's rules, by
1.12 and 0.88, where the flow scales resistance and capacitance by 1.11
and 0.89.

DRC (2,014 s), LVS, antenna, routing, gate-level simulation (24 of 24),
equivalence, crossings, power and the bench, coverage (99.7% of lines,
98.8% of branches) and mutants (28 of 30 and 18 of 20 caught) passed.

The project's own scripts passed on the final netlist and database:
xcheck, scan shift through the 8 chains (876 flops in each clk_core
chain, 430 in clk_half and 832 in clk_qtr), the floorplan figures (outline
aspect 1.394) and check_floorplan. ``scripts/clock_report.tcl`` gave the
trees below at the slow corner with the view SPEF.

=========  =======  ==========  ==========  =========
Clock      Sinks    Min (ns)    Max (ns)    Skew (ns)
=========  =======  ==========  ==========  =========
clk_core   5,266    1.920       2.500       0.581
clk_half   430      2.019       2.461       0.443
clk_qtr    832      2.070       2.295       0.226
=========  =======  ==========  ==========  =========

The crossing skews were 0.20 to 0.42 ns. The script's per-pair timing
summary first showed hold misses of up to 1.5 ns that sign-off does not
find. It read the constraints without ``clock_tree_built``, so the port
budgets counted from the clock source instead of the mean tree arrival.
With that set, its summary agrees with sign-off (setup −0.295 ns, hold
+0.031 ns at the fast corner), and the disagreement listed since r03 is
resolved.

4. Recheck
==========

With the stale rows removed from ``signoff/pending``, ``signoff run
signoff/dmt_ec.toml --only rtl,ir,clocks,slack,electrical`` ran again on
the same database::

    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    OPEN  clocks       14 of 16 items passed
    OPEN  slack        41 of 42 items passed
    OPEN  electrical   7 of 19 items passed

Every item that still fails is on the pending list, so a full run on this
database would end in SIGNOFF OPEN rather than FAIL. That full run was not
repeated.

5. Trial after the run
======================

A second ECO round that first moved every read register farther than
40 um from its A_DOUT pin back to the pin, with the gates between them,
was run from the same routed database. It moved 1,283 cells and rerouted
3,257 nets with no marker, but setup went from −0.295 to −0.823 ns in the
flow's view, with the worst paths now in the FIR products
(u_fir.slice_product[77]) and the tone intake. The change was not kept,
and the figures of this record are those of the run before it.

6. Not done
===========

- The read registers are not held at their macro pins (an ECO move made
  setup worse, section 5), and the store input registers are still
  merged. A synthesis trial with keep
  attributes on the store input registers kept the two history address
  registers apart but still merged the four replica write-data registers,
  and was not carried further.
- The global route repair's loss between its own view and the following
  incremental route is not explained.
- The flow scales resistance with capacitance, unlike sign-off, and was
  not changed after this run.
