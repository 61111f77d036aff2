.. ===========================================================================
.. c03-port-buffer.rst : clock port buffer, plain dividers, load repair
.. ===========================================================================

============================================
c03: Clock Port Buffer and Electrical Repair
============================================

1. Cause
========

A sign-off run on a trial routed database failed three items that start in
the placement and clock tree stages.

::

    clocks tree/func, tree/shift: clk_core: drives 2 registers with no tree between
    clocks port_skew/shift: u_clock_reset.half_divider_q/CLK at 0.11 ns, mean 2.08 ns
    u_repl1.u_ram/A_DIN[32]        0.476000    1.105745   -0.629745 (VIOLATED)
    repl1_rdata[36]$_DFFE_PP_/Q  300.000000  424.535950 -124.535934 (VIOLATED)

The clk_core port net drove both divider registers and the root delay cell
directly. The dividers had been swapped to scan flops with the rest, so in
shift mode scan_en and the chain reached registers clocked at the pin, 2 ns
ahead of the mean arrival. Slew, load and fanout were repaired only at
placement, and setup, hold and the clock trees added load after that.

2. Fix
======

``flow/floorplan.tcl`` turns the two scan flops on the port net back into
plain flops (sg13g2_dfrbpq_1) right after scan replacement. Shift mode
bypasses them through the clock muxes, so they need no scan access.
``flow/scan.tcl`` no longer places them at the end of a clk_core chain and
stops on any scan flop left on the port net.

``flow/clock_tree.tcl`` puts one sg13g2_buf_16 beside the clk_core pin
before the trees are built, and moves every load of the port net (both
dividers and ``u_core_delay``) behind it. insert_buffer refuses a
do-not-touch load, so the root delay cell is released for that one
command. The generated clocks keep the port as their source, so the SDC is
unchanged.

repair_design now runs before setup repair, after the last hold repair of
the flow session, and after hold repair in each one-corner session. It
works to 20% below the Liberty slew limits and 25% below the capacitance
limits. The SRAM inputs allow 0.476 ns at typical against 0.595 ns at
slow, and the routed loads in the trial were up to 40% above the placement
estimate. Each one-corner session writes
``clock_tree_electrical_MODE_CORNER.txt`` with the remaining violators.

3. Results
==========

The figures below come from ``scripts/clock_tree_checks.tcl`` on the new
database, one corner a session with placement parasitics, next to c02.

==============================  ==============  ==============
Figure                          c02             c03
==============================  ==============  ==============
clk_core insertion, slow (ns)   2.092 to 2.557  2.193 to 2.816
clk_half insertion, slow (ns)   2.175 to 2.777  2.373 to 2.694
clk_qtr insertion, slow (ns)    2.389 to 2.554  2.377 to 2.543
clk_core skew, slow (ns)        0.465           0.623
clk_half skew, slow (ns)        0.602           0.320
clk_qtr skew, slow (ns)         0.164           0.166
Spread, all sinks, slow (ns)    0.685           0.623
Spread, all sinks, fast (ns)    0.402           0.365
Clock pin slew, typical (ps)    107             115
Setup WNS, func slow (ns)       −0.021          −0.003
Hold WNS, func slow (ns)        0.084           0.074
Setup WNS, func fast (ns)       1.704           1.666
Hold WNS, func fast (ns)        0.052           0.045
Slew and cap violators          not measured    0 and 0
Cells                           61,901          61,587
==============================  ==============  ==============

The slew and capacitance counts were taken in separate sessions on the
written database with the slow, typical and fast Liberty files and the
func constraints. The scan chains are 875 to 877 flops long in clk_core,
with one chain each for clk_half (432) and clk_qtr (832), and
``make check-floorplan`` passes.

4. Failed and unchecked
=======================

- The clk_core sinks spread over 0.623 ns at the slow corner, against
  0.6 ns. Placement was rebuilt for the new chains, and the clk_core group
  already spread over 0.506 ns before balancing.
- Setup at the slow corner misses by 0.003 ns on clk_core.
- The port buffer sits at the pin, and the dividers and ``u_core_delay``
  are placed about 1,030 um away, so the buffer drives that wire. Their
  clock pins see 0.333 ns of slew at typical with placement parasitics.
  The clock pin slew check counts only tree sinks, and whether sign-off
  counts the divider clock pins was not checked.
- The shift mode sessions of the checks had not finished when this record
  was written, so the shift figures and the port register window in shift
  mode are not listed. Sign-off was not run on this database, and all
  figures use placement parasitics.
- The fanout violation count of the timer crashed in a one-corner session,
  so fanout was checked only through ``report_check_types``, which listed
  no violator.
