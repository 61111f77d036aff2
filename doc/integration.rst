.. ===========================================================================
.. integration.rst : what chip integration must provide
.. ===========================================================================

=============================
dmt_ec: Integration Notes
=============================

1. Clocks
=========

clk_core is taken from the chip's reference input pad at 141.312 MHz and
enters on the south edge. The block divides it into clk_half and clk_qtr.
Every tree of the block, clk_core, clk_half and clk_qtr, is built to one
insertion delay from the clk_core pin, at most 3.0 ns at every flop and
macro clock pin. The neighbors build their copies of the same clocks to the
same target, so the synchronous ports line up. The measured insertion
delay and skew of each tree are given in the timing summary of the
hand-off.

In scan shift the clk_core pin carries the 25 MHz test clock, and
scan_mode selects it for all three trees.

2. div_align
============

The chip clock controller phases the dividers of this block and of its
neighbors with the div_align strobe. The block has these requirements:

* div_align is a one-cycle clk_core pulse, sampled at the edge E, and the
  edge E + 4 clk_core cycles is the aligned edge at which clk_half and
  clk_qtr rise;
* it must be pulsed at least once while rst_n is asserted, at least 8
  clk_core cycles before rst_n is released, because the dividers have no
  reset;
* after reset it may be repeated only in phase. An out-of-phase pulse after
  reset stretches the divided clocks, sets STATUS.ALIGN_ERROR and restarts
  the datapath.

3. Reset
========

rst_n is asynchronous and active low. The block synchronizes its release
and releases all three domains on one aligned edge. clk_core must run
while rst_n is asserted.

4. West Port Timing
===================

The DMT engine must meet these rules on the west port:

* tone k of a symbol is offered no earlier than 2·(1,023 − k) clk_half
  cycles before the symbol's last tone;
* the last tone of a symbol leads that symbol's first receive sample by
  12,000 clk_core cycles;
* error tone k of receive symbol n arrives at most 19,200 + 4k clk_core
  cycles after the end of receive symbol n, so the first tone within
  19,200 cycles and the following ones at the full error rate.

Error tones that miss the deadline are dropped and counted in LATE_COUNT,
and their coefficients are not updated for that symbol.

5. Power
========

The block pins VDD and VSS are the vertical TopMetal1 straps. The chip
connects them from TopMetal2, which the block leaves free. The block's own
static drop is at most 2.5% of the supply on each rail, and the chip-level
drop adds to it.
