.. ===========================================================================
.. p01-first-place.rst : first placement of the full RTL
.. ===========================================================================

=========================
p01: First Placement
=========================

1. Result
=========

The full RTL went through synthesis, floorplan, power grid, global and
detailed placement. Timing is read at the slow corner with 5% derates and
the setup uncertainty of the specification, with ideal clocks and
parasitics estimated from placement. The figures are below.

=============================  ============
Figure                         Value
=============================  ============
Cells placed                   67,581
Buffers placed                 11,317
Core                           2,210 x 1,580 um
Utilization at placement       53.7%
Setup WNS, placement           −2.197 ns
Setup TNS, placement           −1,095 ns
Setup WNS, global route        −3.20 ns
Global route overflow          0
=============================  ============

2. Failed attempts
==================

Three attempts stopped before the placed database was written.

The power grid check failed on the tie cells::

    [WARNING PSM-0039] Unconnected instance u_fft.transport1\[9\]$_DFFE_PP__3477/VDD at location (10.692um, 15.003um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

repair_tie_fanout ran in the floorplan stage, while every load was still at
the origin, so each new tie cell was placed on the core corner off the
rails. The tie repair moved to the placement stage, after global
placement, where the ties land beside their loads.

Global placement stopped in its timing-driven buffering::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_clock_reset.u_half_mux/S' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_mode

The clock muxes had been marked do-not-touch together with the root delay
cell. Only the root delay cell keeps the mark now, since it is the one cell
that buffer removal would take.

Port buffering after the tie repair stopped with ``EST-0104 inconsistent
parasitics state``. The estimate is now made again after the tie repair.

3. Kit views
============

The SRAM Liberty files of the flow platform give A_DOUT a max_capacitance
of "6.4e-14", a string that the timer reads as 0 pF, and repair_design
stops on it (RSZ-0169). The PDK's own copies give 0.064 pF and are
otherwise identical, so the flow reads those. The sign-off configuration
must name the same files for the macro.

4. Unchecked
============

Clock trees, routing and hold were not run. Hold figures at placement use
ideal clocks and are not a result.
