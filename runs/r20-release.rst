.. ===========================================================================
.. r20-release.rst : release 1.5, a complete layout with the clk_core
.. datapath registers read across the reset cleared synchronously
.. ===========================================================================

=======================
r20: Release 1.5
=======================

1. Cause
========

Release 1.4 (r19) cleared the clk_core registers of the tone intake, the
LMS, the replica engine and the replica reader through their clear pins,
from ``u_clock_reset.dp_core_held_q``, while the counters, the register
file and the coefficient port, which a datapath reset does not hold, kept
sampling them. Through the clear tree 75 of those paths missed one
clk_core cycle at the slow corner, and ``scripts/reset_timing.tcl``
listed them as open and passed (design review R59).

The change: those registers are cleared through their data inputs by a
new clk_core register, ``u_clock_reset.dp_core_clear_q``, which follows
the release flag at the aligned edge, so they take their reset values at
the start of phase 1 and leave them after the release edge, the edges of
release 1.4. The engine's clock gate is open in reset. The FIR's clk_core
registers, which only the datapath reads, keep the clear pin. The reset
timing check lost its list of open endpoints: every judged violation
fails it and is printed as a VIOLATION line. Its store multicycle is
taken from the system reset register alone.

2. Runs
=======

The flow ran in a clean clone with an empty build folder at 8 threads.
Each stage ran at the commit whose inputs it hashes, and make reran only
the stages whose inputs changed:

* ``3abd522``: synthesis and floorplan. The place stage stopped: "scan
  chain 0 holds no flop with a reset", since the region of chain 0 now
  holds only registers cleared through their data pins.
* ``6f551db``: place, clock tree and route, with the stitcher taking the
  nearest unit that ends on a clear-pin flop from another clk_core chain
  (chain 0 took ``u_counters.event_held_q[4]`` from chain 4, 872 um from
  its last flop). Routed: setup -0.104 ns, hold -0.271 ns at slow and
  -0.458 ns at fast. The tone intake's gated subtree came 1.3 ns after
  the rest of clk_core: the tree builder put its root buffer 314 um from
  the gate, past a history store, and the gate's routed output took
  1.215 ns with 1.540 ns of slew. The ECO stage was stopped.
* ``e1473a8``: clock tree and route again, with the root buffer of a gated
  subtree moved beside its gate (142 um for the tone intake, the only
  gate past the 50 um reach). Routed: setup -0.006 ns, hold +0.027 ns at
  slow, -0.361 ns at fast, no marker.
* ``e1473a8``: the ECO stage. Its setup round padded 217 early clock
  sinks, among them the engine's phase copy (0.38 ns), took the IFFT
  write data paths to -0.18 ns and was undone, so the routed database
  stood with setup -0.006 ns and, by the project's clock report on that
  database, clk_core skew 0.639 ns and clk_half to clk_core 0.654 ns at
  slow, both over 0.6 ns. The finish stage completed on it; that result
  is not the release.
* ``59e9296``: the ECO stage again, with early sinks that launch paths
  with under 0.5 ns of setup slack and lie within 0.5 ns of the latest
  sink left unpadded (88 such registers, the phase copy among them, at
  2.556 ns), and a setup_final round. The finish stage followed.

``make signoff SIGNOFF_FLAGS=--record`` ran on that build at ``59e9296``,
which rebuilt the views. No clean rebuild of ``59e9296`` from an empty
build folder was made, so that this build equals one is inferred from
the stage hashes, not shown.

3. Flow Figures
===============

=====================  ======================  ======================
Stage figure           r20                     r19
=====================  ======================  ======================
Cells, placed          61,156                  60,719
Setup at placement     -0.517 ns               -0.239 ns
Setup after the tree   -0.164 ns               -0.054 ns
Global route           -0.757 ns               -0.615 ns
Repaired               -0.379 ns               -0.334 ns
Routed                 -0.006 ns               -0.038 ns
After the ECO stage    +0.046 ns               +0.030 ns
Utilization, routed    52.2%                   52.0%
Cells, final           65,567                  64,789
=====================  ======================  ======================

The worst path at placement is the engine's complex multiplier sum
(``u_fft.u_cmul.sum_q[25]``), as in r19; the ECO's setup round gave its
two worst captures a clock delay buffer each. The ECO rounds::

    setup round kept: setup -0.006 to 0.046 ns
    mend round kept: misses (slew and load, clock pins, antenna nets) 0/16/0 to 0/0/0
    hold round kept: fast hold -0.020 to 0.039 ns, slow setup 0.045 to 0.045 ns
    hold_shift round kept: fast hold -0.077 to 0.039 ns, slow setup 0.045 to 0.045 ns
    mend_final round passed on: no slew, load, clock pin slew or antenna miss
    setup_final round passed on: slow setup 0.046 ns

4. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` at ``59e9296`` printed::

    SIGNOFF OPEN dmt_ec (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but ``rtl``, whose formal items passed and whose
random runs printed::

    fail random: 224 differences from the RTL in 64 random runs of 20000 cycles:
      u_hist0.u_ram/A_BM[17] in cycle 0, u_hist0.u_ram/A_BM[18] in cycle 0, ... and 219 more

That item matched the tool row of ``signoff/pending`` and was printed as
open. r19 printed 188 differences at ``u_coef1.u_ram/A_BM`` in the same
way. The final netlist holds four mask registers for ``u_hist0``
(``u_hist0.wmask_q[0]``, ``[16]``, ``[32]`` and ``[48]``, each driving 16
A_BM pins) where the RTL holds 64, whose inputs are equal by
construction; the random runs start from random register states, so the
RTL's bits 17 to 21 start apart from bit 16 while the netlist drives
A_BM[17] to [21] from one register. The row's text was brought up to
these facts after the run. ``signoff run --release`` was not run, since
it allows nothing open.

=============================  ===============  ===============
Figure                         Release 1.5      Release 1.4 (r19)
=============================  ===============  ===============
Setup slack (ns)               +0.0455          +0.030
Hold slack, shift, fast (ns)   +0.0395          +0.0031
Hold slack, func, fast (ns)    +0.0395          +0.0031
Clock pin slew, typical (ps)   107.9            109.2
Port register skew, func (ns)  0.256            0.318
Workload power (mW)            39.231           38.113
Clock tree power (mW)          11.676           10.822
IR drop, worst rail (%)        0.133            0.120
Utilization (%)                52.19            51.97
Cells in the final database    65,567           64,789
Mutants caught                 27/30, 19/20     28/30, 18/20
Lines, branches covered (%)    99.75, 98.78     99.75, 98.77
=============================  ===============  ===============

The mutant survivors are listed in the README's known weaknesses. A first
draw on the new RTL (``signoff run --only coverage,mutants`` on the RTL
of ``3abd522``) left rst_n inverted in the FIR's scan-mode reset bypass
alive; the bench's scan capture FIR check added at ``7a48962`` kills it,
and it failed the bench on a copy of the RTL with that mutant (axi run,
"cln_data stayed 0 in capture with a FIR coefficient and a tap
sample").

5. Reset Timing
===============

The check without its list of open endpoints, run by hand on r19's build
(``runs/reset_timing_r19.txt``), printed::

    reset_timing: FAIL: slow: stores setup slack -0.618 ns at u_coef0.write_q$_DFF_P_/D from u_clock_reset.dp_core_held_q$_SDFFE_PP1P_/Q, 6 endpoints violate
    reset_timing: FAIL: slow: system setup slack -2.779 ns at replica_latency[12]$_DFFE_PN0P_/D from u_clock_reset.dp_core_held_q$_SDFFE_PP1P_/Q, 75 endpoints violate
    reset_timing: FAIL, 81 judged endpoints violate

with a VIOLATION line for each of the 81 endpoints, among them (slow,
setup)::

    VIOLATION: slow   system   setup    -2.779  replica_latency[12]$_DFFE_PN0P_/D <- u_clock_reset.dp_core_held_q$_SDFFE_PP1P_/Q
    VIOLATION: slow   system   setup    -0.288  s_axi_rdata[9]$_DFFE_PN0P_/D <- u_clock_reset.dp_core_held_q$_SDFFE_PP1P_/Q
    VIOLATION: slow   system   setup    -0.063  s_axi_rdata[8]$_DFFE_PN0P_/D <- u_clock_reset.dp_core_held_q$_SDFFE_PP1P_/Q
    VIOLATION: slow   stores   setup    -0.618  u_coef0.write_q$_DFF_P_/D <- u_clock_reset.dp_core_held_q$_SDFFE_PP1P_/Q

The 6 store endpoints fail there because the store multicycle now starts
only at the system reset register. On r20 the same script, in
``make signoff``, printed (``runs/reset_timing_r20.txt``)::

    reset_timing: PASS, 0 judged endpoints violate

============================  =======================  =======================
Judged row, slow (ns)         r19                      r20
============================  =======================  =======================
Ports, setup                  +2.742                   +3.144
Ports, hold                   +1.676                   +1.794
Store inputs, setup           -0.618, 6 violate        +8.249, two cycles
Store inputs, hold            +3.324                   +3.735
System, setup                 -2.779, 75 violate       +0.864
System, hold                  +1.613                   +1.517
============================  =======================  =======================

In r20 the worst path into those endpoints (replica_latency[6], -1.026 ns)
starts at the system reset register, which holds them in reset from the
same edge (exempt, reported), and no judged system endpoint violates. No
clear or set pin of r20 is driven by the new clear
register; ``u_clock_reset.dp_core_held_q`` still clears the FIR's
clk_core registers, whose violating paths the report marks as held by
the same assertion (813 of 813 at slow).

6. Own Scripts
==============

The own scripts passed in the same make call::

    XCHECK PASS: 11 outputs known in 401 cycles from 16 cycles after reset release
    scan_shift: PASS
    STORE PASS: RTL and netlist agree at every macro input and every port but scan_out
    clock_report: PASS
    reset_timing: PASS, 0 judged endpoints violate
    floorplan_figures: PASS
    check_floorplan: pass

``make views-check`` passed on the same build, with a largest difference
of 0.003 ns at a single port. CI (``.ci/run``) passed at ``59e9296`` on a
clean clone with an empty HOME in 836 s. The clock report at slow:
clk_core 0.472, clk_half 0.341 and clk_qtr 0.091 ns of skew, crossings
0.031 to 0.375 ns, insertion at most 2.912 ns; in shift mode the clk_test
tree reaches 3.071 ns (timing summary).

7. Not Checked
==============

No clean rebuild of the build commit was made (section 2). The reset
timing check's datapath group is reported and not judged, as in r19.
