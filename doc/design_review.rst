.. ===========================================================================
.. design_review.rst : plan review findings and their fixes
.. ===========================================================================

=========================
dmt_ec: Design Review
=========================

1. Findings
===========

Findings R1 to R11 come from the review of the plan. Each is a failing
case worked through the plan, with the fix taken into the specification and
the test or run that covers it. Rows R12 onward were found later, while the
specification was written, in a second reading of the plan, or in the
routed runs and their sign-off. R31 to R35 come from a reading of release
1.1 ahead of the power work, R36 to R38 from an independent review of the
clock gates that the power work added (spec 2.6), and R39 and R40 from the
sign-off of r14. R41 to R47 come from an independent review of layout
revision 2 (spec 13) before its first complete ECO run, and R48 to R50
from a reading of release 1.2 ahead of that ECO. R51 to R53 are faults
found in releases 1.2 and 1.3, and R54 to R58 come from an independent
review of their fixes before the layout of release 1.4. R64 and R65 are
gaps in the tests of release 1.6: one-line faults placed in its RTL that
passed every test of CI. Neither needed an RTL change.

The findings are listed below.

====  ===========================================  ========  ================================  ==============================
ID    Failing case                                 Severity  Fix                               Covered by
====  ===========================================  ========  ================================  ==============================
R1    ADAPT set in mid-traffic pairs the errors    serious   Error windows are keyed to the    bench ``test=adapt``
      of symbol n with the tones of n+1, and                 receive symbol that was
      stays one symbol off. RESTART does the                 cancelled, and open at its end
      same.                                                  (spec 7).
R2    A tone port that waits for the LMS cuts the  serious   tone_ready never waits for the    bench ``test=spread``
      12,000-cycle lead, and stops for good when             LMS. Late error tones are
      errors are missing.                                    dropped and counted (spec 7).
R3    A host write between the LMS read and write  serious   A host access to an open          bench ``test=host``
      of the same coefficient is lost although               coefficient waits for the LMS
      AXI answered OKAY.                                     write (spec 7, interface 3.1).
R4    The point (191, 1) sent as a raw byte reads  serious   Each axis carries u = (x − 1)/2,  bench ``test=saturate``
      as −65, so its echo is never cancelled.                and u = −128 means an unloaded
                                                             tone (spec 3.1).
R5    A reader that picks a buffer by parity       serious   Complete flags, cleared at pass   bench ``test=missing``
      plays a stale or half-written buffer after             start and by reset; the reader
      a reset or a late pass.                                plays the newest unplayed buffer
                                                             or zeros.
R6    div_align out of phase after reset           minor     Out of phase is allowed only in   bench ``test=align``
      stretches a clk_half phase with handshakes             reset; afterwards it sets
      in flight.                                             ALIGN_ERROR and restarts the
                                                             datapath.
R7    Tone products and split twiddles need 2.6    minor     One multiplier does every         workload figure
      products per cycle in 600 cycles.                      product; tone phase budgeted at   replica_latency_cycles
                                                             2,052 cycles (spec 5.2).
R8    The unit table misses 34,000 cells at every  serious   FIR on clk_core with FIR_TAPS/4   first synthesis count in runs/
      accepted FIR length.                                   lanes.
R9    The FIR in the middle column overfills it,   serious   FIR in band E2; macros in         placement and global route
      and the channels to the west band are only             pin-facing pairs around bands     records in runs/
      the 20 um halos.                                       with a central spine.
R10   A divider flop clocked at the root feeds a   serious   Dividers feed only the clock      routed timing, clock tree
      reset register on the tree and fails hold              muxes; phase logic uses the       script
      by 1.4 ns.                                             phase counter on the tree.
R11   1,390 macro inputs fail hold by about 0.6    minor     Every macro input comes from a    routed hold at slow and fast
      ns, and clk_half data written straight into            clk_core register in the          corners
      the stores sees the full tree skew.                    wrapper; delay cells budgeted.
R12   The plan clocks the div_align capture        minor     The capture register is a tree    sign-off clocks check
      register from the root. Its port path is               sink; its path back to the
      then clocked 2 ns from the mean arrival,               dividers runs from the tree to
      outside the port skew rule.                            the root, which is safe for hold
                                                             (spec 2.1).
R13   The dividers have no reset, so after         minor     div_align must be pulsed in       bench (every run pulses
      power-up they and the phase counter can                reset, and moves both to the      div_align in reset),
      disagree, and a four-state simulation keeps            aligned state directly there      four-state simulation
      them unknown.                                          (spec 2.3, integration notes).
R14   Tones spread over the symbol let tone k of   serious   Tone k may come no earlier than   bench ``test=spread``
      symbol n+2 overwrite X[k] before its error             2·(1,023 − k) clk_half cycles
      arrives, so most coefficients never adapt              before the last tone; the error
      while the published error bound is met.                deadline 19,200 + 4k is derived
                                                             from that (spec 6, 7).
R15   A 35-tap first halfband leaves images of     serious   59-tap first stage and a longer   ``model/halfband_response.py``;
      tones above 800 only about 4 dB below the              reader lead; image rejection      tones above 896 open
      cancelled echo.                                        stated per tone (spec 3.7).
R16   In scan capture the clk_core tree keeps its  serious   The clock muxes take their test   shift-mode timing with scan_en
      root delay while the divided trees bypass              input after the root delay, and   free
      the dividers, and capture paths are never              scan_en is left free in the
      timed.                                                 shift constraints (spec 2.1,
                                                             2.5).
R17   The reader leaves the replica of the         serious   Choosing a buffer marks the       bench ``test=missing``
      uncancelled first receive symbol complete              other buffer played too (spec
      and unplayed, so a later symbol whose tones            8).
      are missing plays that stale replica
      instead of zeros.
R18   The plan hangs the two divider registers on  minor     The pin drives one buffer that    sign-off clocks check
      the clk_core pin. Sign-off rejects a clock             feeds the dividers and the root
      pin that drives registers with no tree                 delay cell (spec 2.1).
      between.
R19   Dividers swapped to scan flops turn scan_en  minor     The dividers stay plain flops     sign-off clocks check in shift
      and scan_in into port paths to registers               outside the chains; scan mode     mode
      clocked 2 ns ahead of the mean arrival in              bypasses them (spec 2.1).
      shift mode.
R20   The reader's store select and the replica    serious   Each word is read a cycle         sign-off slack check; reader
      read data reach played_data over nets that             earlier and the hand-off is a     assertion in every bench run
      route around the replica macros, and the               two-cycle path with hold at the
      single-cycle path missed setup by 0.62 ns              launch edge (spec 8).
      at sign-off.
R21   Flat synthesis recodes the engine's state    minor     Synthesis keeps the RTL state     sign-off rtl check
      machine to one-hot under new names. The RTL            encoding, and tone_phase is a
      comparison cannot pair it, and the engine's            register of its own so that the
      clock gate enable, which decodes the state,            split arithmetic keeps a one-bit
      fails every engine register.                           select.
R22   pdngen reads a macro's halo without its      serious   The halos are lifted while the    sign-off ir check
      orientation, so the rows within 20 um above            grids are built.
      each MX macro's pin edge had no via stack
      to TopMetal1 and drew their current along
      Metal1 from the spine (VSS drop 4.36%).
R23   Synthesis merges equal store input           serious   Each store wrapper keeps its own  synthesis check of shared
      registers across macros. One write-data                input registers through           store registers; sign-off
      register drove A_DIN of all four replica               synthesis (spec 9).               electrical check
      macros (0.55 ns of slew against 0.476 ns).
R24   The placer put the read registers toward     serious   The store registers and their     sign-off slack and electrical
      their loads. A_DOUT comes 5.22 ns after                read and write gates are placed   checks, r05-closure
      A_CLK at the slow corner and then drove                at their macro's pin edge, held
      0.19 pF through a gate (−0.303 ns).                    through global placement.
R25   The dividers, root delay cell and clock      minor     The clock unit is placed at the   clock tree checks and clock
      muxes sat 1,050 um from the clk_core pin.              pin, and its registers get a      report, r05-closure
      Placed at the pin, the clock unit's own                branch of their own from the
      registers were clocked last (0.5 ns after              root buffer, padded to the
      the mean), at the far end of the trunk.                common target.
R26   A padding buffer on a small gated group      minor     The buffer that drives registers  sign-off clocks check
      drove its registers directly and gave                  directly is a strong one.
      165 ps of clock pin slew at typical.
R27   The flow scaled resistance and capacitance   minor     The flow and the hand-off views   sign-off slack check against
      by 1.11 and 0.89, while sign-off scales                extract as sign-off does.         the flow's route figures
      capacitance only, by 1.12 and 0.88, with
      cut resistances from the technology LEF.
R28   In shift mode a path search from scan_mode   minor     scan_mode is left out of the      clock tree checks in shift
      never ends, because it selects the clocks              port search.                      mode
      ahead of the reference pin of the port
      budgets.
R29   One phase counter at the clk_core pin drove  serious   Each reading unit has its own     RTL assertion in the bench
      the stores, the engine and the reader                  copy, loading the counter's next  (align, reset and restart
      across the die, and headed the r06 setup               value on the clk_core tree, kept  runs), synthesis check of
      paths (-1.11 ns). An independent review of             through synthesis. The review     distinct phase registers,
      the change found the copies equal to the               asked that merging be checked     sign-off rtl and equiv
      counter after every edge in reset, on                  (synthesis fails on fewer than
      div_align and on CTRL.RESTART, and in                  15 phase registers) and that the
      scan different only during shift. The                  counters read phase bit 0 only
      assertion is inactive before the reset                 (the only bit ec_counters uses).
      release and in shift.
R30   The flow's wire model came from the          serious   Layer, via and wire values are    scripts/fit_wire_rc.py on the
      platform (vias 2 ohm, Metal5 at half the               fitted to the slow extraction of  r06 database; route against
      capacitance of Metal2 to Metal4), so                   a routed run. Coupling still      global-route figures in the
      global route read -0.74 ns where the                   leaves long nets up to 30% above  run records
      routed design read -2.43 ns.                           their estimate, so the flow
                                                             holds slew to 1.0 ns and repair
                                                             uses no sg13g2_buf_1.
R31   The synthesized netlist holds 100,077        minor     None needed. The size check       sign-off size check; synthesis
      cells, 51,431 of them buffers, and seemed              counts 48,264 cells without       trial in the r16 record
      1.9% under the size ceiling of 102,000.                buffers and ties, and the
                                                             floorplan removes every
                                                             synthesized buffer (they come
                                                             from the ABC script's buffer
                                                             step). A netlist without them
                                                             (48,278 cells) passed gate-level
                                                             simulation but placed at -0.299
                                                             ns against -0.119 ns, so it was
                                                             not taken.
R32   clk_core skew was 0.588 ns against 0.6 ns,   minor     Trees rebuilt with gated groups   clock report, sign-off
      the worst SRAM input slew 0.588 ns against             balanced into a 0.4 ns window     electrical and slack checks,
      0.595 ns, and lms_wr_data met setup only               (r16: 0.426, 0.242 and 0.090 ns   r16
      through a later capture clock.                         at slow, crossings up to 0.353
                                                             ns), and SRAM input pins whose
                                                             net spans the macro buffered
                                                             before routing. The LMS update
                                                             add was left in its stage, since
                                                             r16 met setup at +0.079 ns with
                                                             no capture clock delayed.
R33   The timing summary gives clk_test 0.785 ns   minor     The limit applies to each         sign-off slack check in shift
      of skew in shift mode, which reads as a                functional tree and crossing,     mode, slow and fast
      miss of the 0.6 ns limit.                              and shift paths are covered by
                                                             hold in shift mode at the slow
                                                             and fast corners (spec 2.5).
R34   The flow's wire model was fitted on r06,     minor     Fitted again on r14's routed      scripts/fit_wire_rc.py on the
      before the phase copies and the retimed                database: layer capacitance       r14 database
      ROM.                                                   moved -2.7 to +5.3% (Metal5
                                                             +5.3%), resistance and vias
                                                             under 0.6%, the signal wire
                                                             values 1.0 and 2.1%. The file
                                                             was kept, because only Metal5
                                                             capacitance reached 5% and no
                                                             rerun fitted in this release.
R35   The mend rounds repair nets that placement   minor     Open. The obstruction-aware tree  r14a trials; r16 record
      and the trees led round an SRAM, after                 builder was tried and left out
      routing.                                               (r14a trial D). SRAM input nets
                                                             that span a macro get pin
                                                             buffers before routing. In r16
                                                             both mend rounds cleared their
                                                             14 misses and were undone for
                                                             0.116 ns of setup; sign-off
                                                             passed the 11 slews and 3 clock
                                                             pins that stand.
R36   An independent review of the store and       serious   Each group's earliest register    tree checks, clock report, r14
      counter gates found the store groups padded            is aimed at the middle of the
      to the bottom of the balancing window and              window (r14a trial E: 0.519 ns).
      up to 0.2 ns under it, so clk_core skew
      read 0.686 ns at the tree stage.
R37   The same review found that a store's input   minor     None. Loading them only on a      power breakdown of r14
      registers take every open edge of its gate,            request needs an enable from req
      so A_DIN and A_BM still toggle in cycles               on about 1,360 registers, or a
      without an access, about 0.06 mW per                   second gate per store, for about
      coefficient macro.                                     0.1 mW in all.
R38   The same review found an unfilled figure, a  minor     Corrected in spec 2.5, 2.6 and    this review
      wrong count of macro clock edges, an                   12.2.
      imprecise enable rule and a table note that
      named wrapper registers in the gate text.
R39   In r14 the tree builder gave each small      serious   The tree stage splits every tree  sign-off electrical check, r16
      gated tree one root buffer for all its                 net over 8 loads by position,
      leaves, 17 to 33, over the Liberty fanout              into parts of at most 7 behind a
      of 8. The project's tree checks count no               buffer each.
      fanout, so sign-off found it.
R40   In r14 four coefficient A_DIN pins routed    serious   The route stage buffers every     sign-off electrical check, r16
      at 0.597 to 0.604 ns against 0.595 ns.                 SRAM input pin of a net whose
      Their write-data registers each drive two              macro pins lie over 100 um
      pins half a macro apart, and the ECO's SRAM            apart, before global routing.
      input buffers were undone with the rounds
      that placed them.
R41   The revision 2 bench patch was empty, so     serious   The patched bench checks ID       patched bench, all 15 runs
      the patched bench expected ID 0x0EC1_7A01              0x0EC1_7A02 and judges every      (``signoff/dmt_ec_rev2.toml``)
      and no run made a sample clip.                         STATUS read against CLIPPED,
                                                             with clips in the saturate run
                                                             and driven ones in the reset,
                                                             restart and align runs.
R42   The frozen placement check failed on the 60  moderate  The removed gates are excepted    sign-off frozen check of
      gates removed from the old read data cones,            by name, with the reason, in      revision 2
      which the frozen table did not list.                   ``signoff/dmt_ec_rev2.toml``.
R43   Copied cone nets took every load that a      moderate  The stage splits each new net     sign-off electrical check of
      synthesis buffer had shared out: one net               over 8 loads into groups of at    revision 2 (the first trial
      drove 10 pins and three drove 9, over the              most 7 behind a buffer (8         failed it on these 4 nets)
      Liberty fanout of 8.                                   buffers).
R44   The interface specification did not say at   moderate  A register write takes effect at  patched bench (same-edge
      which edge a write takes effect or a read              the edge at which bvalid rises,   writes in the saturate run)
      samples, so a bench could not place a clear            a read samples just before the
      against the edges at which a clip sets                 edge at which rvalid rises, and
      CLIPPED, nor knew that a datapath reset                the second set edge is dropped
      between them drops the second one.                     by a datapath reset in between
                                                             (interface 2 and 3).
R45   The stage's report of the new paths missed   minor     Instance names are turned into    rev2 stage reports
      the read data registers, whose escaped                 patterns for the timer.
      names the timer did not match.
R46   Spec 13.2 had a new register take clock and  minor     Spec 13.2 states how the stage    this review
      reset from one neighbor, which would put a             chooses clock leaf and reset net
      ninth load on a full reset net, and left               each on its own and buffers full
      out the buffers on full source nets.                   source nets.
R47   "ID[7:0] is the layout revision" is untrue   minor     ID[7:0] is named the revision of  this review
      of releases 1.0 to 1.2, three layouts that             the register map and function
      all read revision 1.                                   (interface 3).
R48   The timing summary of release 1.2 read       minor     The clock report reads the SPEF   clock report against sign-off:
      -0.048 ns (west) and -0.025 ns (north) of              before and after the              70 port figures within 0.5 ps
      input hold in shift mode at fast, while                constraints. The regenerated
      sign-off passed at +0.010 ns. The report               summary reads +0.010 and +0.034
      read the constraints before the parasitics,            ns, and every port figure of
      so port budgets counted from trees without             both modes and corners agrees
      wire delay.                                            with sign-off.
R49   The mutant that inverts the clock of the     moderate  The bench times the change edge   sign-off mutants check; hand
      counters' event gate survived: the counts              of STRAY_COUNT against LOCKED in  mutants of both
      change half a clk_core cycle early, inside             scan capture, where the register
      a clk_half cycle, so no functional read                file samples every clk_core edge
      shows it.                                              (spec 2.2). It also catches the
                                                             inverted sample phase.
R50   Hold at fast (+0.010 ns) and clock pin slew  minor     The ECO adds no clock buffer.     sign-off slack and clocks
      at typical (146.5 ps) are thin, and an ECO             The new flops take clock leaves   checks of both designs, r18
      could break them.                                      with room, and each enters its
                                                             scan chain beside a register of
                                                             its own domain. Both figures are
                                                             reported before and after in the
                                                             r18 record.
R51   CTRL.RESTART or an out-of-phase div_align    serious   Each domain's reset register      bench edge watch in every run;
      asserted the datapath reset through a                  asserts at an edge of its own     ``test=restart`` (bvalid at
      clk_core register and the asynchronous set             clock: clk_half and clk_qtr at    phase 0), ``test=adapt``
      of the clk_half and clk_qtr reset                      the aligned edge, clk_core at     (phase 2), ``test=align``;
      registers, so cln_data changed half a                  the start of phase 1 (spec 2.4).  ``scripts/reset_timing.tcl``
      clk_qtr cycle after its edge and clk_core              Every assertion path is timed
      registers read by the other domains                    by the reset timing check.
      changed at any phase. No timing check saw
      the clear arcs.
R52   rst_n cleared the request registers of the   serious   rst_n is synchronized on          ``scripts/reset_timing.tcl``
      coefficient stores asynchronously, so A_MEN            clk_core for assertion too, and   (store input group);
      and A_WEN could change inside the SRAM's               the store wrappers clear their    ``test=reset``
      setup and hold window and a coefficient                request flags at a clock edge
      could be lost.                                         (spec 2.4 and 12.2).
R53   A missing rx_sym cleared the interpolator,   moderate  Only an unexpected rx_sym         ``test=missing`` on the case
      so the tail of the last symbol and the                 clears it. The samples p[0] to    ``lost``, sample by sample;
      samples of the chosen buffer already                   p[18] stay in the stream (spec    model self-test
      handed over were replaced by zeros.                    8).
R54   An out-of-phase div_align in the cycle       moderate  The phase counter's reset         ``test=align``
      between the rise of the release flags and              window ends when the release
      the release edge shortened a clk_qtr cycle             flags rise, so such a pulse
      and split the release over three edges.                stretches the phase, sets
      The fault was older than R51.                          ALIGN_ERROR and restarts the
                                                             datapath (spec 2.3).
R55   With the synchronized assertion, a           minor     div_align must not come in the    integration notes, sections 3
      div_align 1 to 3 cycles after rst_n falls              first 8 clk_core cycles after     and 4; the bench keeps the
      could shorten a clk_qtr cycle before the               rst_n falls (spec 2.3).           rule
      domains were in reset.
R56   The first fix still cleared the release      minor     The clk_core system reset         review simulation of
      flags, the alignment error, the counters               register asserts at the start of  ``ec_clock_reset`` for every
      and host_done at any phase on rst_n,                   phase 1, and the flags and the    phase; bench edge watch
      against the crossing rules of spec 2.2.                alignment error clear
                                                             synchronously.
R57   Spec 2.4 gave the RESTART latency as 2       minor     Spec 2.4 lists the assertion and  this review
      clk_half cycles and called rst_n                       release edges of every source,
      asynchronous in assertion, and the                     and the integration notes the
      integration notes asked no timing of rst_n.            minimum rst_n width and the port
                                                             latency.
R58   Spec 5.2 had the reader start playing 400    minor     Spec 5.2 and 8 say that the       ``test=missing``
      cycles (25 samples) ahead, while p[i] is               buffer is chosen 400 cycles
      handed over 288 cycles ahead, so the                   ahead and p[i] handed over 288
      samples kept at a missing rx_sym were not              cycles ahead.
      defined.
R59   The clk_core datapath reset cleared the      serious   Those registers are cleared       ``scripts/reset_timing.tcl``
      event, tag and status registers of the                 through their data inputs by a    (system group), in ``make
      engine, the reader, the LMS and the tone               clk_core clear register that      signoff``
      intake through their clear pins while the              asserts and releases at the
      counters, the register file and the                    aligned edge, on the same edges
      coefficient port ran on, and 75 such paths             as before (spec 2.4). The check
      missed one clk_core cycle by up to 2.78 ns             fails on every judged violation.
      at slow. The reset timing check listed them
      as open and passed.
R60   Spec 2.4 and the integration notes allowed   minor     rst_n must stay asserted for at   this review
      a 2-cycle rst_n pulse, which ends before               least 8 clk_core cycles (spec
      the resets assert, so an AXI request                   2.4, integration notes 4 and 9).
      handshaken at the assertion was lost.
R61   The integration notes said that the ports    minor     Integration notes 4 say so.       this review
      hold their values between rst_n falling and
      the reset; the block works normally until
      then.
R62   Spec 2.4 gave the error tone rule before a   minor     Spec 2.4 states the rule for      this review
      datapath reset for every source, but after             div_align.
      an out-of-phase div_align a tone in the 3
      cycles before it may be lost without a
      count, and one up to 16 cycles before the
      reset may lose its update.
R63   In shift mode the test clock reached         serious   The clock muxes take the test     ``scripts/clock_report.tcl``
      clk_half and clk_qtr 0.26 ns after the                 clock from a delay cell of their  in both modes, and the clock
      divided clocks, since the root delay cell              own beside them (spec 2.1). The   tree checks
      that fed the mux test inputs also drove                insertion limit is judged in
      the clk_core root buffer, and a clk_half               both modes.
      register reached 3.07 ns at slow. The
      clock report judged func mode only.
R64   The event counters' high-half full flags     minor     No RTL change. A four-state       ``scripts/xcheck.sh --bench
      could lose their reset unseen. The                     bench starts every register       count_wrap`` in ``make
      two-state bench starts every register at               unknown, as at power-up, and      xcheck``; its bad case in
      zero, where such a flag equals its reset               takes STRAY_COUNT past 16 bits    ``tests/check_scripts.sh``
      value, and a flag is set only when its                 (interface 3), where a flag that
      count reaches 0xFFFF_FFFF.                             rst_n leaves stops the count at
                                                             0xFFFF.
R65   REPLICA_LATENCY could take the running       minor     No RTL change. The axi run reads  bench ``test=axi``
      count of a pass before its completion                  REPLICA_LATENCY after the last
      unseen: no run read it while a pass ran,               tone of the first pass and in a
      and the value at completion is the largest             pass after a clear, where it
      that the pass reaches.                                 must read 0 (interface 3).
====  ===========================================  ========  ================================  ==============================

2. Open Items
=============

R15 leaves the images of tones 897 to 1,023 on receive tones 1,025 to
1,151. No filter at 8.832 MS/s can remove them, because each tone and its
image are symmetric about 4.416 MHz. It is open with the owner of the
requirements.

