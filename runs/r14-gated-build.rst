.. ===========================================================================
.. r14-gated-build.rst : first routed build of the gated design
.. ===========================================================================

====================================
r14: First Routed Build, Gated Trees
====================================

1. Run
======

A clean clone of commit ``6350180`` ran ``make signoff
SIGNOFF_FLAGS=--record`` at 8 threads with an empty build folder. The
commit holds the store and counter clock gates and the tree stage of
trial F (``runs/r14a-tree-trials.rst``). Sign-off failed on its electrical
check alone, so the run is no release.

2. Flow figures
===============

The stage figures are compared below with r13's.

=================  ===============  ===============  ==============
Stage              r13 setup (ns)   r14 setup (ns)   r14 note
=================  ===============  ===============  ==============
place              -0.451           -0.119           49.7%
clock tree         -0.055           -0.021           51.5%
global route       -1.823           -0.842           before repair
GR repair          -0.168           -0.134           after reroute
route              -0.187           +0.072           51.8%
ECO, final         +0.038           +0.072           hold +0.051
=================  ===============  ===============  ==============

Global route now reads 0.91 ns below the routed figure before its repair,
against 1.64 ns in r13, and the repaired estimate is 0.21 ns pessimistic.
The route stage took 17 minutes, against 39 in r13.

The ECO rounds ran as follows::

    setup round undone: setup 0.072 to -0.145 ns; route.odb stands
    mend round undone: misses 9/0/0 to 9/0/0; slow setup 0.0720 to -0.0934 ns
    hold round kept: fast hold -0.003 to 0.051 ns, slow setup 0.072 to 0.072 ns
    hold_shift round passed on: fast hold 0.051 ns
    mend_final round undone: misses 9/0/0 to 9/0/0; slow setup 0.0720 to -0.0903 ns

The setup round's clock pads (225 for 968 sinks ahead of its window) cost
0.22 ns of setup, and the round was undone with the 29 SRAM input buffers
that it also placed. Both mend rounds were undone too: their reroutes and
antenna diodes cost 0.16 ns on u_fft.u_cmul.qi[1][18], and the nine
misses they found were five nets over the flow's 1.0 ns limit, all under
the Liberty limit of 2.51 ns, and four SRAM inputs.

3. Sign-off
===========

Every check but electrical passed, bench, gate-level simulation,
equivalence, slack, clocks, DRC, LVS, power and IR drop among them. The
electrical check failed on two counts::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst u_coef1.u_ram/A_DIN[46]
        0.6042 ns (at most 0.5952), u_coef1.u_ram/A_DIN[14] 0.5997 ns
    fail fanout/func/slow_1p08V_125C: 12 pins over; worst
        clkbuf_0_u_ifft0.store_clock/X 33 (at most 8)

The four A_DIN pins share write-data registers with the pin 32 bits away,
half a macro's width, because both halves of a coefficient word carry the
same coefficient. The twelve clock drivers are the roots of the small
gated trees: the tree builder gave each store gate and counter gate one
root buffer for all its leaves, 17 to 33 of them. The project's own tree
checks do not count fanout, so neither miss showed before sign-off.

4. Power
========

The sign-off power check read 38.08 mW on the workload, against 60.88 mW
for r13. ``scripts/power_breakdown.tcl`` on the same database, SPEF and
activity reads 38.07 mW.

==========================  ========  ========
Group                       r13 (mW)  r14 (mW)
==========================  ========  ========
Clock tree                  22.29     10.87
  Trunk buffers             8.28      4.76
  Leaf buffers              8.38      4.89
  Balancing loads           1.30      0.00
  Latency padding           4.26      1.13
  Clock gates               0.02      0.05
Registers                   24.12     16.98
  Clock pins                17.64     10.68
  Data                      6.48      6.30
SRAMs                       3.49      0.43
Signal buffers              4.76      3.54
Logic                       6.21      6.25
Total                       60.87     38.07
==========================  ========  ========

5. Fixes
========

Commit ``7015f15`` lets the mend rounds place the SRAM input buffers too
and has the setup round repair setup after its pads. A trial of the new
mend round on r14's routed database buffered 76 SRAM inputs and was still
undone, since its reroute cost the same 0.16 ns, so the build of that
commit (r15) was stopped in its route stage. Commit ``d660671`` moves both
repairs ahead of routing: the tree stage splits any tree net over 8 loads
by position (50 buffers in a trial on r14's placement), and the route stage
puts a buffer beside every SRAM input pin of a net whose macro pins lie
more than 100 um apart (218 pins on r14's tree database). It is built as
r16.
