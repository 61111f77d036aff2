.. ===========================================================================
.. r12a-shift-hold.rst : the ECO's shift-mode hold round, constraints after parasitics
.. ===========================================================================

=====================================================
r12a: Shift-mode Hold Round with Parasitics Read First
=====================================================

1. Run
======

After the release run (``runs/r12-release.rst``), a scratch copy of
r12's build folder ran the ECO's shift-mode hold round alone
(``ECO_ROUND=hold_shift FLOW_CORNER=fast``, 8 threads) with the working
tree that became the commit of this record, then ``flow/finish.tcl``,
and sign-off judged the result with ``-D flow=`` and ``--only
slack,electrical,routing,antenna``. It is not a release: the flow up to
the ECO's functional hold round ran at ``9f55bf6``.

2. Cause
========

r12 missed hold in shift mode at fast by 0.039 ns (s_axi_wdata[30] to
host_wdata[30]), while the ECO's shift-mode round read +0.050 ns and
passed the database on. One session on r12's eco.odb at fast alone, with
the shift constraints::

    constraints, then parasitics   worst hold +0.050 ns, input budget from 1.0527 ns
    parasitics, then constraints   worst hold -0.039 ns, input budget from 0.9470 ns

The port budgets count from the clock arrivals present when the
constraints are read; read first, they counted from arrivals without
wires. Sign-off reads the parasitics first. The ECO now does the same in
every round and in its setup check.

3. Result
=========

::

    hold_shift round kept: fast hold -0.039 to 0.050 ns, slow setup 0.039 to 0.039 ns
    eco_cells_hold_shift 10, route markers 0, antenna rounds 4, antenna nets 1

Sign-off on the result: slack passed every item (setup +0.039 ns, hold
met in both modes at every corner; it failed only on the pending rows
of the release commit, under which nothing fails); routing passed;
electrical kept its 3 slew pins; antenna kept its one net.

4. Not run
==========

DRC, LVS, power, IR, clocks, the own scripts and the views were not run
on the trial database. The change is committed for the next build and is
not part of release 1.1.
