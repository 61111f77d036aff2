.. ===========================================================================
.. r14a-tree-trials.rst : clock gate and tree trials ahead of r14
.. ===========================================================================

=============================================
r14a: Clock Gate and Tree Trials Ahead of r14
=============================================

1. Runs
=======

The r13 breakdown (``runs/r13-power-breakdown.rst``) put 39.9 of the
60.9 mW into the clock trees and the register clock pins. Two changes
were judged at the tree stage, in a scratch clone at 8 threads, before
any routing:

* a clock gate in each store wrapper (request registers, macro and read
  data register) and two in the counters (event counts and maxima), whose
  enables are idle for most of the workload (specification, section 2.6);
* smaller tree cells: sg13g2_buf_4 leaves, no dummy loads, and the gates'
  own trunks.

Every trial started from one placement of the gated RTL (``make place``:
60,643 cells, 49.7%, setup -0.119 ns, against 61,118 cells and
-0.451 ns for r13) and changed only ``flow/clock_tree.tcl``. Tree-stage
power is from ``scripts/power_breakdown.tcl`` with placement parasitics and
the workload activity of the trial's own netlist, which the sign-off
power check writes before it stops on the unrouted database.

==========  ===============================================================
Trial       Change to the tree stage
==========  ===============================================================
A           trunks and leaves sg13g2_buf_4 and sg13g2_buf_8, the 16
            clk_core gates on three feeder buffers, leaf pads
            sg13g2_buf_2, groups padded to the clk_core tree's mean
B           A with trunks sg13g2_buf_8 and sg13g2_buf_16, root and feeders
            sg13g2_buf_16
C           B with each group padded as a whole until its earliest
            register reaches the window below the latest register; the
            five largest gates stay on the root net
D           C with sg13g2_buf_4 leaf pads and sg13g2_buf_8 for a leaf that
            drives a far trunk; then also without the obstruction-aware
            tree builder
D2          D with each far leaf group hung on the nearest inner buffer of
            its tree
E           D2 with each group's earliest register aimed at the middle of
            the window (commit ``ad84d62``)
F           E with the tree buffers removed that D2 leaves without loads
            (commit ``6350180``, built as r14)
==========  ===============================================================

2. Results
==========

The tree figures below are those of the project's tree checks at the slow
corner after the tree stage's hold sessions, with placement parasitics.

=====  ==========  =========  ==============  ==========  ===========  ==========
Trial  Leaf pads   core skew  half skew       qtr skew    Port offset  Pin slew
                   (ns)       (ns)            (ns)        (ns)         typ (ps)
=====  ==========  =========  ==============  ==========  ===========  ==========
r13    488         0.527      0.727           0.385       0.307        124.1
A      2,198 (a)   --         --              --          --           --
B      over 1,100  --         --              --          --           --
       (a)
C      97          0.591      0.766           0.443       0.580        157.3
D      97          0.591      0.766           0.431       0.583        94.6
D2     1           0.686      0.695           0.669       0.386        83.5
E      4           0.519      0.522           0.556       0.275        83.5
=====  ==========  =========  ==============  ==========  ===========  ==========

(a) Stopped in the leaf pass.

In A the engine's gated tree ended 1.0 ns after the mean of the clk_core
tree (2.94 against 1.93 ns), because the gates' feeder added a stage and
the smaller trunk cells were slower. Every leaf more than 0.4 ns ahead of
the latest register then got a pad. B brought the engine back to 2.75 ns,
but the ungated clk_core tree had lost its dummy loads and 1,250 of its
registers to the store gates, and its mean fell to 1.78 ns. Padding to
that mean could not work, so C pads each group as a whole, with a chain of
a few buffers at its root, up into the window below the latest register.
That took the leaf pads from 488 in r13 to 97, and the clock tree and
register clock pins from 39.1 to 21.2 mW at the tree stage.

C left two misses of the project's tree checks. A sg13g2_buf_2 leaf pad
drove five AXI registers at 0.239 ns of slew at the slow corner (157 ps at
typical), and sg13g2_buf_4 pads fixed it in D. s_axi_arready came 0.58 ns
after the clk_half mean, over the sign-off rule's 0.5 ns: the tree builder
had put it and three other AXI registers on a leaf 1,050 um away, at
(318, 1016) um, and their far trunk then added three buffers. The same
happened without the obstruction-aware option, so that option was left
out. D2 hangs each far group on the inner buffer of its tree that lies
nearest to it, which brought the offset to 0.386 ns.

An independent review of the gated design (design review, R36 to R38)
found that D2's store groups sat at the bottom of the window and up to
0.2 ns below it, since each padding chain stops one step short of its
deficit: clk_core skew was 0.686 ns. E aims each group's earliest register
at the middle of the window instead. The power breakdown of E's database
stopped on nine tree buffers that drove nothing, leaves whose registers D2
had moved to an inner buffer. F removes such buffers.

3. Power at the tree stage
==========================

The breakdown of trials C and F against r13's tree-stage database is
below, each with placement parasitics and its own workload activity.

========================  ========  ========  ========
Group                     r13 (mW)  C (mW)    F (mW)
========================  ========  ========  ========
Clock tree                21.41     10.49     10.76
  Trunk buffers           7.55      4.97      4.68
  Leaf buffers            8.42      4.77      4.83
  Balancing loads         1.30      0.00      0.00
  Latency padding         4.07      0.66      1.15
Registers                 24.13     16.96     16.97
  Clock pins              17.66     10.68     10.68
  Data                    6.47      6.28      6.28
SRAMs                     3.49      0.43      0.43
Signal buffers            4.08      3.31      3.30
Logic                     6.15      6.20      6.20
Total                     59.26     37.39     37.65
========================  ========  ========  ========

F's padding holds 96 cells against C's 162 (chains at the group roots and
4 leaf pads), but its chains are longer, since each group now reaches the
middle of the window. The breakdown tool reads about 4% low at this stage
against the routed design (``runs/r13-power-breakdown.rst``).

The store gates took the SRAM power from 3.49 to 0.43 mW. Most of the
3.49 mW was the macros' input pins, which toggled with the free-running
input registers in every cycle, and not the accesses themselves.

4. Not checked
==============

Trials A to F were not routed. r14 is the routed run of F.
