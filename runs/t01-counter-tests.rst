.. ===========================================================================
.. t01-counter-tests.rst : tests for two counter faults of release 1.6
.. ===========================================================================

=====================================
t01: Counter Tests After Release 1.6
=====================================

1. Faults
=========

Two one-line faults of ``rtl/ec_counters.sv`` in release 1.6 (build
commit ``36f03b9``) passed every test of CI at ``7b12801``. Both are seen
at the ports. Neither is in the RTL; each was placed in a copy of it.

==========  ================================================  ================================
Fault       Change                                            Seen at the ports
==========  ================================================  ================================
flag reset  ``event_high_full_q <= '0;`` removed from the     From a power-up state with a
            reset branch of the event counters                flag at 1, a count stops at
                                                              0xFFFF once its low half is full
latency     ``pass_done && armed_q[pass_tag]`` taken as       REPLICA_LATENCY takes the
            ``pass_done || armed_q[pass_tag]`` in the         running count of a pass before
            latency sample                                    its completion
==========  ================================================  ================================

Why no test saw them:

* The bench is two-state and starts every register at zero, where a flag
  left out of reset equals its reset value. From zeros the flag is set
  only when its count reaches 0xFFFF_FFFF, which no run can reach. No run
  of the bench can therefore show the first fault; it needs a test that
  starts from an unknown state. On the copy with the first fault, the
  bench at ``870f86a`` passes every run (section 3).
* No run read REPLICA_LATENCY while a pass ran. At the completion the
  running count is the largest value that the pass reaches, so every read
  after a completion agrees with the design.

2. Tests
========

Both tests are at ``870f86a``, which changes tests and documents only.

* ``tests/count_wrap_tb.sv``, run by ``scripts/xcheck.sh --bench
  count_wrap`` and by ``make xcheck``: Icarus, four-state, every register
  unknown at the start. After rst_n, 65,537 error tones outside any
  window, one every two clk_half cycles; STRAY_COUNT must read 0xFFFF
  after 65,535 and 0x0001_0001 after 65,537, the other counters 0
  (interface specification, section 3). About 262,000 clk_core cycles.
* Bench ``test=axi``: REPLICA_LATENCY must read 0 2,000 cycles after the
  last tone of the first pass after reset, with ENGINE_BUSY 1 and
  REPLICA_COUNT 0, and 3,000 cycles into a pass after a write has cleared
  it; after that pass it must read above 0 and at most 11,600.

3. Results
==========

On the RTL of release 1.6 (unchanged), on this machine:

::

    scripts/xcheck.sh --bench count_wrap
    COUNT_WRAP STRAY_COUNT after 65,535 error tones reads 0x0000ffff at cycle 262270
    COUNT_WRAP STRAY_COUNT after 65,537 error tones reads 0x00010001 at cycle 262302
    COUNT_WRAP PASS: 65537 error tones counted from an unknown power-up state
    xcheck: PASS (count_wrap, rtl)                     (1 min 56 s)

    make bench                                          (6 min 37 s, 8 jobs)
    PASS  bench        15 of 15 items passed, 192 s
    PASS  coverage     3 of 3 items passed, 258 s      lines 99.75 %, branches 98.78 %
    PASS  mutants      2 of 2 items passed, 395 s      27 of 30, 19 of 20 caught
    SIGNOFF PARTIAL dmt_ec (not signed off): 5 passed

The mutants that survive are the four of r21 (README, known weaknesses).
The sign-off coverage counts the bench alone, which never steps an event
counter's high half: the lines of that step (``rtl/ec_counters.sv``,
lines 132 to 134) stay uncovered, as in r21. The four-state test steps it
but is not counted there.

On the faulted copies, with the tests of ``870f86a``:

::

    flag reset, tests/cases/xcheck/lost_flag_reset.py, then
    scripts/xcheck.sh --bench count_wrap --design <copy>/design.json
    COUNT_WRAP FAIL: STRAY_COUNT after 65,537 error tones reads 0x0000ffff, expected 0x00010001
    xcheck: FAIL: count_wrap failed in the rtl

    tests/check_scripts.sh
    count_wrap_lost_flag_reset: failed as expected
    check_scripts: 13 passed, 0 failed

    latency, signoff run --only design,bench on a copy of the tree
    ERROR [cycle 21673] REPLICA_LATENCY in the first pass, before its completion: expected 0x00000000, got 0x000007ff
    ERROR [cycle 122201] REPLICA_LATENCY in a pass after a clear: expected 0x00000000, got 0x00000fff
    fail run/test=axi: BENCH FAIL axi: 2 errors

    latency, the same with the bench of 7b12801
    PASS  bench        15 of 15 items passed

    flag reset, signoff run --only design,bench on a copy of the tree
    PASS  bench        15 of 15 items passed               (the bench cannot show it)

4. CI
=====

``.ci/run`` on a clean clone with an empty HOME:

============  =========  =====================================================
Commit        Time       Notes
============  =========  =====================================================
``870f86a``   1,497 s    passed; the four-state checks after the own checks'
                         bad cases, one after the other; another bench ran
                         beside it for its first 4 minutes
``256c03e``   1,334 s    passed; ``make own-checks`` runs the two side by
                         side (count_wrap 95.5 s), on an otherwise idle machine
============  =========  =====================================================

CI took 1,070 s and 1,083 s at ``36f03b9`` and ``502f738``, before the
counter wrap bench.
