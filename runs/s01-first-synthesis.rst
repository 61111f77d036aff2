.. ===========================================================================
.. s01-first-synthesis.rst : first synthesis count and the FIR length
.. ===========================================================================

===================================
s01: First Synthesis and FIR_TAPS
===================================

1. Count
========

The first synthesis of the whole design (``flow/synth.tcl``, slow corner
Liberty, FIR_TAPS = 24) gave the counts below. They are from
``build/flow/reports/synth_cells.txt`` and from the placed database of run
p01.

==============================  =========
Figure                          Count
==============================  =========
Mapped cells, ABC buffers out   51,663
Flip-flops                      6,092
Placed cells (p01)              67,581
Placed buffers (p01)            11,317
==============================  =========

The generic counts per unit (Yosys ``synth -flatten``) show where the
cells are. The replica engine holds 14,214 (8,105 of them in the shared
complex multiplier), the FIR 12,875, the interpolator 7,217, and the rest
together about 10,000.

2. Choice
=========

FIR_TAPS is the multiple of 4 from 16 to 32 that brings the placed count
nearest 34,000. Every accepted length leaves the count above it, so the
shortest one is taken: FIR_TAPS = 16. The FIR then has four lanes and
about 8,600 generic cells, which removes about 4,300 generic cells. The
placed count is still well above the estimate of the statement of work.
The estimate is exceeded mainly by the four 16x17 multipliers of the
engine and by the interpolator, whose constant multiplies map to about
7,000 cells at the clk_core delay target.

3. Effect
=========

The vectors were generated again with 16 taps, and the sustained workload
passes on the RTL with REPLICA_LATENCY 7,809 and REPLICA_CYCLES 35,328.
