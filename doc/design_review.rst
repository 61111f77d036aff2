.. ===========================================================================
.. design_review.rst : plan review findings and their fixes
.. ===========================================================================

=========================
dmt_ec: Design Review
=========================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
statement of work and the plan. Each finding below is a failing case worked
through the plan, with the fix taken into the specification and the test or
run that covers it. Rows R12 onward were found later, while the
specification was written or in a second reading of the plan.

The findings are listed below.

====  ===========================================  ========  ==============================  ===========================
ID    Failing case                                 Severity  Fix                             Covered by
====  ===========================================  ========  ==============================  ===========================
R1    ADAPT set in mid-traffic pairs the errors    serious   Error windows are keyed to the  bench ``test=adapt``
      of symbol n with the tones of n+1, and              receive symbol that was
      stays one symbol off. RESTART does the              cancelled, and open at its
      same.                                               end (spec 7).
R2    A tone port that waits for the LMS cuts     serious   tone_ready never waits for the  bench ``test=spread``
      the 12,000-cycle lead, and stops for good           LMS. Late error tones are
      when errors are missing.                            dropped and counted (spec 7).
R3    A host write between the LMS read and       serious   A host access to an open        bench ``test=host``
      write of the same coefficient is lost               coefficient waits for the LMS
      although AXI answered OKAY.                         write (spec 7, interface 3.1).
R4    The point (191, 1) sent as a raw byte       serious   Each axis carries               bench ``test=saturate``
      reads as −65, so its echo is never                  u = (x − 1)/2, and u = −128
      cancelled.                                          means an unloaded tone
                                                          (spec 3.1).
R5    A reader that picks a buffer by parity      serious   Complete flags, cleared at      bench ``test=missing``
      plays a stale or half-written buffer                pass start and by reset; the
      after a reset or a late pass.                       reader plays the newest
                                                          unplayed buffer or zeros.
R6    div_align out of phase after reset          minor     Out of phase is allowed only    bench ``test=align``
      stretches a clk_half phase with                     in reset; afterwards it sets
      handshakes in flight.                               ALIGN_ERROR and restarts the
                                                          datapath.
R7    Tone products and split twiddles need       minor     One multiplier does every       workload figure
      2.6 products per cycle in 600 cycles.               product; tone phase budgeted    replica_latency_cycles
                                                          at 2,052 cycles (spec 5.2).
R8    The unit table misses 34,000 cells at       serious   FIR on clk_core with            first synthesis count in
      every accepted FIR length.                          FIR_TAPS/4 lanes.               runs/
R9    The FIR in the middle column overfills      serious   FIR in band E2; macros in       placement and global
      it, and the channels to the west band are           pin-facing pairs around bands   route records in runs/
      only the 20 um halos.                               with a central spine.
R10   A divider flop clocked at the root feeds    serious   Dividers feed only the clock    routed timing, clock
      a reset register on the tree and fails              muxes; phase logic uses the     tree script
      hold by 1.4 ns.                                     phase counter on the tree.
R11   1,390 macro inputs fail hold by about       minor     Every macro input comes from    routed hold at slow and
      0.6 ns, and clk_half data written                   a clk_core register in the      fast corners
      straight into the stores sees the full              wrapper; delay cells budgeted.
      tree skew.
R12   The plan clocks the div_align capture       minor     The capture register is a       sign-off clocks check
      register from the root. Its port path               tree sink; its path back to
      is then clocked 2 ns from the mean                  the dividers runs from the
      arrival, outside the port skew rule.                tree to the root, which is
                                                          safe for hold (spec 2.1).
R13   The dividers have no reset, so after        minor     div_align must be pulsed in     bench (every run pulses
      power-up they and the phase counter can             reset, and moves both to the    div_align in reset),
      disagree, and a four-state simulation               aligned state directly there    four-state simulation
      keeps them unknown.                                 (spec 2.3, integration notes).
R14   Tones spread over the symbol let tone k     serious   Tone k may come no earlier      bench ``test=spread``
      of symbol n+2 overwrite X[k] before its             than 2·(1,023 − k) clk_half
      error arrives, so most coefficients never           cycles before the last tone;
      adapt while the published error bound is            the error deadline
      met.                                                19,200 + 4k is derived from
                                                          that (spec 6, 7).
R15   A 35-tap first halfband leaves images of    serious   59-tap first stage and a        ``model/halfband_response.py``;
      tones above 800 only about 4 dB below the           longer reader lead; image       tones above 896 open
      cancelled echo.                                     rejection stated per tone
                                                          (spec 3.7).
R16   In scan capture the clk_core tree keeps     serious   The clock muxes take their      shift-mode timing with
      its root delay while the divided trees              test input after the root       scan_en free
      bypass the dividers, and capture paths are          delay, and scan_en is left
      never timed.                                        free in the shift constraints
                                                          (spec 2.1, 2.5).
R17   The reader leaves the replica of the     serious   Choosing a buffer marks the     bench ``test=missing``
      uncancelled first receive symbol complete           other buffer played too
      and unplayed, so a later symbol whose               (spec 8).
      tones are missing plays that stale
      replica instead of zeros.
R18   The plan hangs the two divider registers  minor     The pin drives one buffer that  sign-off clocks check
      on the clk_core pin. Sign-off rejects a             feeds the dividers and the
      clock pin that drives registers with no             root delay cell (spec 2.1).
      tree between.
R19   Dividers swapped to scan flops turn         minor     The dividers stay plain flops   sign-off clocks check
      scan_en and scan_in into port paths to              outside the chains; scan mode   in shift mode
      registers clocked 2 ns ahead of the                 bypasses them (spec 2.1).
      mean arrival in shift mode.
====  ===========================================  ========  ==============================  ===========================

2. Open Items
============

R15 leaves the images of tones 897 to 1,023 on receive tones 1,025 to
1,151. No filter at 8.832 MS/s can remove them, because each tone and its
image are symmetric about 4.416 MHz. It is open with the owner of the
requirements.
