.. ===========================================================================
.. r13-power-breakdown.rst : workload power of r13 by group and unit
.. ===========================================================================

=====================================
r13: Workload Power by Group and Unit
=====================================

1. Run
======

``scripts/power_breakdown.tcl`` was run on the release 1.1 database of r13
(commit ``4c98834``, ``build/flow/final.odb``) at the typical corner, with
the typical SPEF and the workload activity that the r13 sign-off run wrote.
The target's defaults name these files, and the run pointed them at
r13's build folder::

    make power-breakdown BREAKDOWN_ODB=build/flow/final.odb \
        BREAKDOWN_SPEF=build/signoff/dmt_ec/parasitics/typ_1p20V_25C.spef \
        BREAKDOWN_ACTIVITY=build/signoff/dmt_ec/activity/activity.tcl

The script reads the typical standard-cell and SRAM Liberty files that
``flow/setup.tcl`` names, the SPEF, and ``constraints/dmt_ec_func.sdc``
with propagated clocks. It then sources the activity file and takes
``sta::instance_power`` per instance. The activity covered 209,054
of the 209,056 connected pins. The run took 45 s at 4 threads.

2. Breakdown of final.odb
=========================

Each instance is counted in one group below. The register clock share is
the register power recomputed with all pins but CLK at zero density and
the same duty.

==================================  ========  ========  =========  =======  ======
Group                               Cells     Internal  Switching  Leakage  Total
                                              (mW)      (mW)       (mW)     (mW)
==================================  ========  ========  =========  =======  ======
Clock tree                          2,608     13.048    9.240      0.002    22.290
  Trunk buffers                     359       3.868     4.410      0.000    8.278
  Leaf buffers                      1,128     5.908     2.474      0.001    8.383
  Balancing loads (clkload)         541       1.304     0.000      0.000    1.304
  Latency padding                   570       1.927     2.335      0.000    4.263
  Clock gates                       5         0.012     0.004      0.000    0.016
  Clock-unit cells                  5         0.030     0.017      0.000    0.047
Registers                           6,936     22.917    1.201      0.005    24.123
  Clock pins                                  17.638    0.000      0.005    17.643
  Data                                        5.279     1.201      0.000    6.480
SRAMs                               10        3.491     0.000      0.002    3.493
Signal buffers                      8,941     1.385     3.370      0.002    4.757
  Hold repair                       1,648     0.303     0.079      0.001    0.383
  Placement and repair_design       7,046     1.038     3.261      0.002    4.300
  Port buffers                      215       0.007     0.011      0.000    0.018
  ECO rounds                        32        0.037     0.019      0.000    0.056
Logic                               41,698    2.458     3.746      0.005    6.209
Physical                            144,143   0.000     0.000      0.000    0.000
Total                               204,336   43.299    17.557     0.017    60.873
==================================  ========  ========  =========  =======  ======

The clock tree and the register clock pins take 39.93 mW, 66% of the
block. A buffer is a leaf buffer when it reaches a register or SRAM clock
pin directly or through padding only, so the 488 leaf_pad buffers count
as padding and the tree builder's leaf buffers above them stay leaves. 41
leaf buffers also drive tree buffers. The clock-unit cells are the root
delay cell, the two clock muxes and the two divider registers.

The clock gates are listed below with the density of their clock pins,
the registers behind them and the power of the tree buffers behind them.

==================================  ========  ========  =======  =========  ======
Gate                                CLK       GCLK      Enabled  Registers  Tree
                                    (M/s)     (M/s)                         (mW)
==================================  ========  ========  =======  =========  ======
u_fft.u_clock_gate.u_gate           282.63    47.62     0.168    2,071      1.801
u_fir.u_clock_gate.u_gate           282.63    214.82    0.760    1,177      3.682
u_lms.u_pipe_gate.u_gate            282.63    20.83     0.074    406        0.205
u_regs.u_config_gate.u_gate         141.32    2.40      0.017    273        0.011
u_tone_intake.u_write_gate.u_gate   282.63    12.48     0.044    72         0.059
==================================  ========  ========  =======  =========  ======

Synthesized cells (named ``_N_``) and the cells that the flow inserts
carry no unit name, so the unit table puts all logic, signal buffers and
tree cells at the top level, and the units show their registers and SRAMs
only. The largest are u_fir (8.24 mW of registers), u_fft (2.62 mW),
u_coef0 and u_coef1 (1.88 and 1.87 mW with their SRAMs), u_counters
(1.50 mW) and u_interp (1.14 mW). Registers named at the top level take
5.63 mW.

3. Against the sign-off figure
==============================

The sign-off figure is the sum of the sign-off power check's table per
instance. The script's total is compared with it below.

=============================  ===========
Figure                         Total (mW)
=============================  ===========
Sign-off, r13                  60.884
power_breakdown.tcl            60.873
Difference                     -0.011 (-0.018%)
=============================  ===========

The difference is inside the 0.5% bound. A comparison per instance puts
nearly all of it in two places:

* SRAM read data pins, -6.1 uW of switching, and the 397 cells that an
  SRAM read data pin drives, -3.2 uW, nearly all internal power. The
  kit's SRAM Liberty times A_DOUT from A_CLK with a rising_edge arc, and
  OpenSTA's activity propagation does not pass that arc, so the annotated
  activity of these pins is not applied. The sign-off power check reads a
  copy of the Liberty in which that arc is combinational.
* The clock network, -1.7 uW. The script defines the clocks, and OpenSTA
  then gives the ungated clk_core tree the density of the clock itself
  (two transitions per 7.0765 ns) in place of the annotated one, which
  is 0.007% higher.

All other instances together differ by +0.07 uW. No fix was made,
because the script reads the kit's Liberty as installed.

4. Clock tree stage
===================

The same script was run on r13's ``build/flow/clock_tree.odb`` with
placement parasitics (BREAKDOWN_SPEF empty) and the activity file of a
separate sign-off power run on that database. That run's extraction
failed, because the database has no routed net, but the activity file was
written first and covered 207,818 of 207,820 pins. The typical wire RC is
the flow's fitted slow values with their capacitance divided by the
sign-off factor 1.12. To separate the estimate from the netlist changes,
final.odb was also run with placement parasitics. The three runs are
compared below (mW).

==============================  ==============  ==============  ==============
Group                           clock_tree.odb  final.odb       final.odb
                                placement       placement       typical SPEF
==============================  ==============  ==============  ==============
Clock tree                      21.409          21.547          22.290
  Trunk buffers                 7.547           7.634           8.278
  Leaf buffers                  8.423           8.332           8.383
  Latency padding               4.073           4.215           4.263
Registers                       24.126          24.119          24.123
SRAMs                           3.493           3.493           3.493
Signal buffers                  4.082           4.393           4.757
Logic                           6.152           6.166           6.209
Total                           59.263          59.719          60.873
==============================  ==============  ==============  ==============

The clock tree stage reads 1.61 mW (2.6%) below the routed result. Of
that, 1.15 mW is the placement estimate against extraction on the same
netlist, most of it wire switching on the trunk buffers (0.64 mW) and
the signal buffers (0.36 mW). The other 0.46 mW comes from cells added
after the tree stage: 40 padding buffers from the ECO rounds, 109 hold
cells, 336 repair buffers and 32 ECO buffers. Registers, SRAMs and logic agree
within 0.06 mW. A change judged at the clock tree stage therefore reads
about 4% low on the tree and 2.6% low in total. That run took 29 s.

5. Failing inputs
=================

The other inputs of these runs are those of section 1. The script was
given an activity file cut after its first 100,000 entries, with its
closing loop kept, as an interrupted write would leave it::

    make power-breakdown BREAKDOWN_ACTIVITY=activity_truncated.tcl
    power_breakdown: 100000 of 209056 connected pins annotated (47.8%) from 100000 entries
    power_breakdown: FAIL: only 47.8% of the pins have an activity in activity_truncated.tcl, 95% needed
    make: *** [Makefile:279: power-breakdown] Error 1

A missing activity file stops it before the design is read::

    make power-breakdown BREAKDOWN_ACTIVITY=build/signoff/dmt_ec/activity/activity_missing.tcl
    power_breakdown: FAIL: BREAKDOWN_ACTIVITY names a missing or empty file: build/signoff/dmt_ec/activity/activity_missing.tcl
    make: *** [Makefile:279: power-breakdown] Error 1

The activity file of the clock tree database, given with final.odb,
covers 99.4% of the pins and gives the same 60.873 mW, so the 95% bound
does not reject an activity file from another stage of the same build.

6. Not run or open
==================

The failures on an unclassified clock buffer and on an empty group were
not provoked with a bad input. On both r13 databases all buffers on the
clock network were classified, and no logic cell loads a clock net. The
typical wire RC for placement parasitics has no fit of its own. The
0.011 mW against sign-off stays, as described in section 3.
