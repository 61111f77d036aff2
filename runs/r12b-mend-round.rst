.. ===========================================================================
.. r12b-mend-round.rst : the ECO's mend round on a copy of r12's result
.. ===========================================================================

==========================================
r12b: Mend Round on a Copy of r12's Result
==========================================

1. Run
======

A scratch copy of r12's eco.odb and its slow and fast SPEF files ran the
new mend round of ``flow/eco.tcl`` alone (``ECO_ROUND=mend
FLOW_CORNER=slow``, 8 threads), three times as the round took shape.
The flow up to the ECO ran at ``9f55bf6``; this is a trial, not a
release. Each try took 16 minutes, one detailed route and six
one-corner timing sessions included.

2. Cause
========

The four items that r12 left open all sit on nets that a reroute led
round an SRAM, and no round after that reroute looked at them:

* slew: _086203_ (sg13g2_a22oi_1 _172310_ to _172321_/A1), 1,769 um of
  route for 181 um between its pins after the setup round's reroute,
  3.324 ns against 2.507 ns;
* clock pin slew: u_fir.operand_coef[19]/CLK, 215 um from its
  sg13g2_buf_16 across u_repl1 on a net routed 1,317 um round it;
  0.228 ns at slow, 182 ps at typical;
* antenna: _072790_, about 300 um of Metal2 along the west edge of the
  west SRAM column; twelve diodes on the net left _157261_/B1 at a ratio
  of 214 against 200 after four repair_antennas rounds.

3. Round
========

The mend round reads the routed database at slow alone and repairs, in
this order: each net with a pin over its slew or load limit at the
routed parasitics gets an sg13g2_buf_8 at its driver; repair_design; each
register or SRAM clock pin over 0.18 ns of slew at slow gets an
sg13g2_buf_4 beside it; each net that check_antennas still reports gets
an sg13g2_buf_2 halfway between its driver and its violating gates. The
touched nets are rerouted as in the other rounds. The round is undone if
it leaves as many misses as it found or costs setup at slow; the last
mend round, after the hold rounds, is also undone if it costs hold at
fast in either mode. The ECO now runs setup, mend, hold, hold_shift and
mend_final.

4. Results
==========

::

    try  repair                              misses after (slew and load / clock pins / antenna nets)
    1    repair_design, clock, antenna      17/3/1 -> 10/0/0, undone on 1.5 ps of shift hold
    2    the same, judged on setup only     17/3/1 -> 10/0/0, kept; _172321_/A1 still 3.324 ns
    3    driver buffers first               17/3/1 -> 9/0/0, kept

Try 2 showed that repair_design, which times the nets that it may change
with wire load models in an ECO session (EST-0027), left _086203_
unchanged. Try 3 buffered it at its driver: _172321_/A1 0.067 ns and
_172310_/Y 0.190 ns at slow. The three clock pins read 0.035 to 0.040 ns
behind their buffers, and _072790_ passed the antenna check after the
split (one repair_antennas round). Slack of try 3 at one corner a
session: slow setup 0.0386 to 0.0378 ns, fast hold func 0.0463 to
0.0497 ns, fast hold shift -0.0390 to -0.0357 ns (r12's database still
holds the shift-mode miss that the hold_shift round repairs in a new
build).

The nine misses left after try 3 are against the flow's own limit of
1.0 ns: the worst is net28279, an sg13g2_buf_2 (fanout28293) driving
four gates beside it and two 1,100 um away across u_repl3 at 1.442 ns,
under the Liberty limit of 2.507 ns that sign-off applies. The
mend_final round sees them again.

5. Not run
==========

Sign-off, the hold rounds, finish and the views were not run on the
trial database. The own clock report was run on it (see the commit of
this record).
