.. ===========================================================================
.. r09-trial.rst : clock padding, outline and split step, stopped at route
.. ===========================================================================

==========================================
r09: Clock Padding, Outline and Split Step
==========================================

1. Run
======

A clean clone of commit ``9f0ebce`` ran ``make signoff
SIGNOFF_FLAGS=--record`` at 8 threads with an empty build folder. Global
routing ended with an overflow and stopped the route stage, so the run
has figures up to the clock tree. Two trials followed on its databases,
each at 4 threads in a scratch build folder: the clock tree stage again
on r09's placement with one more fix, and global routing alone on that
tree. A third trial ran the new ECO on the routed database of r08.

2. Causes read in r08
=====================

The routed cell area of r08 was 1,130,420 um2 against 1,052,664 um2 in
r06. By kind, from the final databases:

==========================  ==============  ==============
Cells                       r06 (um2)       r08 (um2)
==========================  ==============  ==============
Logic                       442,215         445,145
Flops                       430,907         439,988
Clock tree                  88,174          139,137
Placement repair            49,497          67,566
Hold and delay              33,378          26,851
==========================  ==============  ==============

The clock tree held 3,018 leaf padding buffers (sg13g2_buf_8, 71,186 um2)
against 974 in r06. The tree stage's group report shows why. The clk_half
tree was 0.19 ns below the common target of 2.40 ns, and its first
padding buffer, a sg13g2_buf_2 driving the tree's root loads, moved it by
0.75 ns::

    Before balancing   half_clock_tree   2.066   2.487   2.215   0.421
    After balancing    half_clock_tree   2.817   3.238   2.966   0.421
    leaf pass 0: 1072 groups below 2.838 ns padded (latest register 3.238 ns)

The latest register set the leaf floor at 2.838 ns, so nearly every
other leaf was padded, over five passes. The routed skew of clk_half and
clk_qtr (0.774 and 0.894 ns) came from the same padding: the clock
unit's registers at the pin were padded to 3.09 and 3.25 ns, while the
rest of clk_qtr lay between 2.31 and 2.43 ns.

All 38 failing setup endpoints of r08 ran from u_fft.split_mode, the
split step's mode register, through the operand muxes into the four
19-bit sums of the butterfly. The die area missed the outline goal
because the floorplan sized the core from the netlist with the growth
factor of r04.

3. Fixes in r09
===============

* The first padding buffer of a group is a sg13g2_buf_16, and only a
  buffer that drives another padding buffer is small. Leaf padding uses
  sg13g2_buf_4 and the tree's sink clusters sg13g2_buf_8.
* The butterfly and split-step sums are formed in parallel, and the mode
  selects between the saturated results. The bench gave the same figures
  (replica every 35,328 cycles, replica latency 7,835 cycles).
* The core is fixed at 2,296.8 x 1,644.3 um (die 3.862 mm2).
* The ECO repairs setup and slew on both corners and hold in a session
  with the fast corner alone, and undoes a round that costs setup.

4. Results
==========

The tree stage padded 609 leaves instead of 3,018, and its utilization
fell from 54.2% to 52.1%, with setup at −0.014 ns against −0.259 ns.

==================  ==========  ==========  ==========  ===========
Tree stage          Setup WNS   Hold WNS    Cells       Utilization
==================  ==========  ==========  ==========  ===========
r08                 −0.259      +0.104      67,464      54.2%
r09                 −0.014      +0.088      65,502      52.1%
r09 with gate pads  −0.025      +0.088      65,408      52.0%
==================  ==========  ==========  ==========  ===========

The tree checks still failed. The clk_core insertion reached 3.44 ns and
its skew 1.10 ns at the slow corner, all on the hist0_wdata registers.
They hang on the tone intake's gated tree through a far-leaf trunk, and
the group's third padding buffer, placed at the gate in band W3, was
legalized 321 um away::

    u_tone_intake_u_write_gate_gated_clock_delay_2_025615   sg13g2_buf_2   522.7  291.1
    u_tone_intake.u_write_gate.u_gate                       sg13g2_slgcp_1 520.3  612.4

A gated group is now padded ahead of its gate, on the gate's trunk. On
the same placement the tree checks then read, at slow, skews of 0.475,
0.550 and 0.320 ns and an insertion of at most 2.905 ns. The checks still
fail on 0.604 ns across the domains and on hold misses at the fast corner
of up to 0.092 ns, which the ECO's hold round is meant to take.

Global routing overflowed, all of it horizontal, in band W1 around
x = 425 um, where the control pins of u_coef0 and u_coef1 face each
other at the middle of the macros::

    Metal3   452668   175041   38.67%   1 / 0 / 4
    Metal5   767405   123666   16.11%   3 / 0 / 28
    [ERROR GRT-0116] Global routing finished with congestion.

Global routing alone on the tree with gate pads gave an overflow of 15
with Metal3 at 0.5, 9 at 0.45 and none at 0.40, in 1 min 25 s. Metal3 is
now at 0.40.

5. ECO trial on r08
===================

The new ECO ran on the routed database of r08, which has the old split
step. The setup round resized 17 cells and added 3 buffers, and the
reroute of their 63 nets took setup from −0.223 to −0.356 ns, so the
round was undone. The hold round, with the fast corner alone, read hold
at −0.065 ns, which is sign-off's figure for r08, where the session with
both corners had read −0.096 ns. It added 105 hold buffers, and after
the reroute (no marker, one antenna round) it read::

    hold round kept: fast hold -0.065 to 0.049 ns, slow setup -0.223 to -0.223 ns

After fill and streaming, sign-off's parasitics, slack and electrical
checks on that database met hold in both modes at all three corners
(+0.040 ns worst) and every output hold. Setup stood at −0.223 ns, as
the old split step leaves it, and the two SRAM data inputs still missed
slew, because the round that repaired them was undone.

6. Not run
==========

Detailed routing, the ECO, sign-off and the own scripts did not run on
r09. Its figures decided the next run, r10.
