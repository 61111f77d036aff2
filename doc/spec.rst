.. ===========================================================================
.. spec.rst : dmt_ec specification
.. ===========================================================================

=============================================
dmt_ec: DMT Echo Replica Canceller
=============================================

The RTL is frozen at the commit that sliced the FIR products. A later RTL
change needs a reason from a report, a review finding or a failing test,
and is recorded in ``runs/``. The README lists every such change with its
reason, among them the reader's early read (section 8), the phase copies
(section 2.2) and the engine's parallel split-step sums. None of them
changes the schedule or a figure of the testbench.

1. Design
=========

``dmt_ec`` forms the echo replica of each transmitted VDSL2 17a DMT symbol
in the frequency domain, converts it to time samples and subtracts it from
the receive samples. It covers tones 0 to 1,023. One symbol lasts 35,328
clk_core cycles (17,664 clk_half and 8,832 clk_qtr cycles). The block is
implemented flat in IHP SG13G2, with ten RM_IHPSG13_1P_256x64_c2_bm_bist
single-port SRAMs, at 141.312 MHz.

The data path of one symbol is as follows.

1. The tone intake accepts 1,024 transmit tones on clk_half and writes them
   to the tone history, one SRAM per symbol parity, on clk_core.
2. After the last tone of symbol n, the replica engine makes one pass. It
   forms the tone products Y[k] = H[k]·X[k], applies the real-signal split
   step to each pair (k, 1024−k) and writes Z[k] in bit-reversed order to
   the IFFT working store.
3. The engine runs ten radix-2 stages in place and then the output pass,
   which writes 2,048 real samples to replica buffer n mod 2 and sets that
   buffer's complete flag.
4. For each receive symbol the replica reader plays the most recently
   completed buffer that it has not yet played, with a cyclic prefix of 160
   samples, 2,208 samples at 8.832 MS/s.
5. The interpolator raises the rate 4x in two halfband stages. The
   subtractor forms cln = sat16(rx − replica − fir), where fir is the
   correction FIR on the transmit tap.
6. The error tones of receive symbol n update H[k] by LMS.

2. Clocks, Phase, Resets and Modes
==================================

2.1 Clocks
----------

The clocks below are used by name in the constraints and the sign-off
configuration.

=========  ==========================================  ===========  ===================
Clock      Source                                      Period (ns)  Setup uncert. (ns)
=========  ==========================================  ===========  ===================
clk_core   port clk_core                               7.0765       0.2123
clk_half   divide by 2, at the clk_half mux output     14.153       0.4246
clk_qtr    divide by 4, at the clk_qtr mux output      28.306       0.8492
clk_test   port clk_core, shift mode only              40.0         1.2
=========  ==========================================  ===========  ===================

Hold uncertainty is 0.05 ns for every clock.

The clock structure in ``ec_clock_reset`` is fixed as follows.

* The clk_core pin drives one buffer, placed by the flow, which drives the
  two divider registers, the root delay cell ``u_core_delay``
  (sg13g2_dlygate4sd1_1) and the test clock feed. Nothing else is clocked
  ahead of the trees, and no register hangs on the pin itself.
* The clk_core tree starts at the output of ``u_core_delay``. Its delay
  stands in for the divider clock-to-output, so that the three trees start
  at about the same time.
* ``u_half_mux`` and ``u_qtr_mux`` (sg13g2_mux2_2) select the divider
  output when scan_mode is 0 and the test clock feed when scan_mode is 1.
  The clk_half and clk_qtr trees start at their outputs.
* The test clock feed is a second sg13g2_dlygate4sd1_1 that the clock
  tree stage adds beside the muxes, and it drives only their test inputs.
  The RTL connects the test inputs to the ``u_core_delay`` output, which
  is the same clock, but there the clk_core root buffer loads them and the
  test clock reaches the mux outputs about 0.26 ns after the divided
  clocks. From the feed it reaches them within 0.05 ns of the divided
  clocks, so each register has nearly the same insertion delay in both
  modes.

The divider registers run from the clk_core pin at all times and are
never reset by rst_n, so they follow div_align while rst_n is asserted.
They feed only the clock muxes and their own next state. They are clock
generators that scan mode bypasses, so they are left out of the scan
chains. In shift mode rst_n reaches their data input through the phase
counter's reset window (section 2.3), which is harmless there, because the
clock muxes bypass them, and the sign-off configuration lists them as
registers clocked apart from the trees. The div_align
capture register is an ordinary sink of the clk_core tree, because its port
path must be clocked near the mean insertion delay. Its output reaches the
divider registers on the next edge, a path from the tree back to the root
that has a full cycle for setup and the whole insertion delay as hold
margin.

2.2 Phase counter
-----------------

Logic that needs the phase of the divided clocks uses the two-bit phase
counter ``phase`` on the clk_core tree. ``phase`` is 0 in the clk_core
cycle that starts at an aligned edge, an edge at which all three clocks
rise, and counts 1, 2, 3 in the cycles after it. clk_half rises at the
start of phase 0 and phase 2. clk_qtr rises at the start of phase 0. The
phase counter and the dividers apply the same div_align rule, so they
never disagree.

Each unit that reads the phase has its own copy of the counter, a
register on the clk_core tree that loads the counter's next value in the
same cycle as the counter. The copies therefore equal the counter in
every cycle, and no phase net crosses the die. A simulation assertion
checks every copy against the counter in every cycle after the reset
release.

Crossings between the three clocks are timed as single clk_core cycles,
and no multicycle path crosses between them. The logic keeps to these
rules so that each transfer is seen exactly once:

* a clk_core register read by a clk_half register changes only at the
  start of phase 1 or phase 3;
* a clk_core register read by a clk_qtr register changes only at the start
  of phase 1, 2 or 3;
* a clk_core register samples clk_half data only at the end of phase 0 or
  phase 2, and clk_qtr data only at the end of phase 0.

One path runs from clk_qtr to clk_half, listed below. Its launch and
capture edges are aligned, so it is timed in one clk_half period like any
path of one clock. No multicycle path or waiver covers it.

==================================  =========  =========  =====================================
Path                                From       To         Rule
==================================  =========  =========  =====================================
u_subtract.cln_clipped to           clk_qtr    clk_half   Seen at two clk_half edges, which
u_regs.clipped_q                                          only sets a sticky bit twice
==================================  =========  =========  =====================================

2.3 div_align
-------------

div_align is a one-cycle clk_core strobe. It is sampled at a clk_core edge
E. The dividers are in phase when E is an aligned edge. In either case the
next aligned edge after div_align falls exactly 4 clk_core cycles after E.

* From the second edge that samples rst_n low until the release flags of
  section 2.4 rise, an out-of-phase div_align moves the dividers and the
  phase counter to the aligned state directly. A
  clock phase may be shortened, which is harmless once every domain is in
  reset.
* At any other time an out-of-phase div_align holds the divider count for
  1 to 3 cycles, so a divided clock phase is stretched and never
  shortened. After reset it sets STATUS.ALIGN_ERROR and restarts the
  datapath as CTRL.RESTART does.
* An in-phase div_align has no effect at any time.

div_align must be pulsed at least once while rst_n is asserted, at least
8 clk_core cycles before rst_n is released, because the dividers have no
reset of their own. It must not be pulsed in the first 8 clk_core cycles
after rst_n falls, because the domains enter reset only at the edges of
section 2.4.

2.4 Resets
----------

rst_n is the only reset port. It is asynchronous, and ``ec_sync``
synchronizes it on the clk_core tree for assertion as well as release, so
that every reset asserts and releases at an edge of its own domain's
clock. clk_core must run while rst_n is asserted, and rst_n must stay
asserted for at least 8 clk_core cycles, so that every domain is in reset
before it rises. The block has two reset levels in each domain.

* System reset (rst_n only) clears the register file, the coefficient
  window and the counters.
* Datapath reset (rst_n, CTRL.RESTART or an out-of-phase div_align after
  reset) clears every datapath unit: tone intake, LMS, replica engine,
  replica reader, interpolator, FIR delay line and subtractor.

While the datapath is in reset, tone_ready is 0, error tones are discarded
and not counted, rx_data and tap_data are ignored, and cln_data and cln_sym
are 0. An error tone taken less than 14 clk_core cycles before the aligned
edge at which the clk_half and clk_qtr datapath resets assert is still
counted, but its coefficient update is not made. After an out-of-phase
div_align, an error tone taken in the 3 clk_core cycles before it may be
lost without a count, and one taken less than 16 cycles before the aligned
edge at which the resets assert may lose its update. The SRAM contents are
kept, but both replica complete flags and both history symbol tags are
cleared. The coefficients are kept. The FIR coefficients are registers of
the register file and are kept.

Each level has a release flag on clk_core and a reset register in each
domain. The flags change only when phase 3 is entered or held, so that a
domain reset register takes a change first at an aligned edge. The clk_half
and clk_qtr reset registers assert and release at that aligned edge. The
clk_core reset registers release at the same edge and assert one clk_core
cycle later, at the start of phase 1, so that the clk_core registers read by
clk_half and clk_qtr registers change only at the phases of section 2.2.
The clk_core registers of the tone intake, the LMS, the replica engine and
the replica reader, which the counters, the register file and the
coefficient window read while they run through a datapath reset, are
cleared through their data inputs by a clk_core clear register that asserts
and releases at the aligned edge. They take their reset values at the
start of phase 1 and leave them after the release edge, like the registers
that a clk_core reset register clears, and every path from them is an
ordinary one-cycle path. The other clk_core datapath registers (the FIR's)
are read only by datapath registers held by the same reset. No reset path
changes a register between its clock edges. The store wrappers
clear their request flags synchronously, so that an SRAM access that has
started when a reset asserts is completed, and a coefficient write is made
whole or not at all.

No domain is ever reset alone, since each reset source above acts on all
three domains and releases them on one aligned edge. What each domain holds
in reset is listed below.

=========  ==========================================================
Domain     Logic held in datapath reset
=========  ==========================================================
clk_core   tone history write side, LMS, replica engine, replica
           reader, FIR, phase-dependent hand-off registers
clk_half   tone port registers, error port registers
clk_qtr    receive and tap port registers, interpolator, subtractor
           and the cleaned sample output register
=========  ==========================================================

The register file (clk_half) and the counters (clk_core) are held only by
rst_n. The edges at which each source asserts and releases the resets are
listed below, counted in clk_core edges. E1 is the first edge that samples
rst_n low, R1 the first that samples it high, B the clk_half edge at which
s_axi_bvalid of the CTRL write rises, and D the edge that samples an
out-of-phase div_align. The clk_core resets assert one edge after the
clk_half and clk_qtr resets in every case.

================================  =====================================  ==============================
Source                            clk_half and clk_qtr resets assert     All resets release
================================  =====================================  ==============================
rst_n                             first aligned edge from E4 (E4 to E7)  second aligned edge from R3
                                                                         (R7 to R10)
CTRL.RESTART written to 1, then   B + 4 with B aligned, B + 6 with B     aligned edge within 8 edges of
to 0                              in phase 2                             the write of 0
div_align out of phase after      D + 4, the aligned edge of the         D + 8
reset                             re-phased dividers
================================  =====================================  ==============================

The error, receive and tap ports take data
from the first edge of their clock after the release edge. tone_ready,
s_axi_awready, s_axi_wready and s_axi_arready rise at that edge, so the
first transfer on them is at the second clk_half edge after the release
edge.

2.5 Modes
---------

The two modes are func and shift.

* func: scan_mode and scan_en are 0 by case analysis.
* shift: scan_mode is 1. All three domains are clocked by clk_test through
  the clock muxes, every clock gate is open through its test enable, and
  the domain reset registers are bypassed by rst_n. The clk_core
  datapath clear register is not, since it clears through data inputs. scan_en is left free in the
  shift constraints, so that both shift and capture paths are timed.

The skew limit of 0.6 ns applies to each functional tree, clk_core,
clk_half and clk_qtr, and to the launch and capture trees of each crossing
between them, in func mode, at the slow and fast corners. In shift mode the
test clock drives the same three trees through the clock muxes. The skew
that the timing summary gives for clk_test is the spread over every
register of the block, from the earliest register of one tree to the latest
of another, and it is larger than the skew of any functional tree or
crossing (0.624 ns at the slow corner in release 1.6). It is not held to the 0.6 ns limit, because a shift path has
the 40 ns test period for setup, and what the spread can break is hold.
Hold in shift mode is signed off at the slow and fast corners, with the
same 0.05 ns uncertainty as in func mode.

2.6 Clock gates
---------------

Every clock gate is an ``ec_clock_gate`` (sg13g2_slgcp_1) with its test
enable on scan_en. A gated register takes a rising edge only when its
gate's enable or scan_en is 1 in the cycle that the edge ends. The gates,
their enables, the registers behind them and the enable's duty on the
sustained workload are listed below.

==========================  ========  ==========================================  =========  ========
Gate                        Clock     Enable                                      Registers  Duty
==========================  ========  ==========================================  =========  ========
u_fir.u_clock_gate          clk_core  a tap active, or the quiet count running    1,177      76.0%
u_fft.u_clock_gate          clk_core  pass running, engine busy or pass start     2,071      16.8%
u_ifft0/1.u_clock_gate      clk_core  store request or access in flight (a)       138 each   14.2%
u_lms.u_pipe_gate           clk_core  any LMS pipeline stage valid, or reset      406        7.4%
u_coef0/1.u_clock_gate      clk_core  store request or access in flight (a)       106 each   6.3%
u_hist0.u_clock_gate        clk_core  store request or access in flight (a)       92         5.2%
u_hist1.u_clock_gate        clk_core  store request or access in flight (a)       92         6.3%
u_tone_intake.u_write_gate  clk_core  tone accepted, write stage valid, or reset  72         4.4%
u_counters.u_event_gate     clk_core  an event count steps or clears              170        1.8%
u_regs.u_config_gate        clk_half  host write executing or ending, or reset    273        1.7%
u_repl0 to u_repl3 gates    clk_core  store request or access in flight (a)       136 each   0.8-1.2%
u_counters.u_maxima_gate    clk_core  a clear, or a candidate in a sample cycle   64         <0.01%
==========================  ========  ==========================================  =========  ========

(a) The store's request, or the macro cycle or read data cycle of an
earlier request (section 4). The macro is behind the same gate.

The duty is the share of clock cycles in which the gate passes an edge,
from the activity of the sustained workload on the netlist of run r14
(clock tree stage). Register counts are those of that netlist. The store
gates also clock their macro, whose A_CLK then sees an edge only in the
cycles of a request, so a read gives it three edges and a write two. The
request flags of each store and the event copies of the counters stay on
the free clock, because they must clear or follow their inputs in every
cycle.

3. Word Formats and Arithmetic
==============================

The definitions below are bit-exact. The reference model in ``model/``
implements them, and the RTL must give identical results.

3.1 Formats
-----------

The formats below are fixed for the ports and memories.

===================  =====  ===========================================
Item                 Width  Format
===================  =====  ===========================================
Transmit tone        16     u_I [15:8], u_Q [7:0], two's complement
Error tone           28     E_I [27:14], E_Q [13:0], two's complement
Coefficient H[k]     32     H_I [31:16], H_Q [15:0], Q1.15
IFFT store sample    32     I [31:16], Q [15:0], two's complement
Samples              16     two's complement (replica, rx, tap, cln)
FIR coefficient      16     Q1.15
===================  =====  ===========================================

Each tone axis carries u = (x − 1)/2 of the odd constellation coordinate x,
so x = 2u + 1. The value u = −128 means x = 0 (unloaded tone).

The operators below are used throughout. ``>>`` is an arithmetic shift of a
two's complement integer.

* rnd(v, s) = (v + 2^(s−1)) >> s, rounding half up, for s ≥ 1.
* sat16(v) limits v to the range −32,768 to 32,767.
* half(v) = sat16(rnd(v, 1)), applied to each component.
* W(i) = C(i) + j·S(i), the twiddle of angle 2πi/2048, for i = 0 to 1,023.

3.2 Twiddle table
-----------------

The twiddle table holds T[i] = min(32767, floor(32768·cos(πi/1024) + 0.5))
for i = 0 to 512. ``ec_twiddle_rom`` is generated from this formula by
``scripts/twiddle_rom.py``.

* For 0 ≤ i ≤ 512: C(i) = T[i], S(i) = T[512 − i].
* For 512 < i < 1024: C(i) = −T[1024 − i], S(i) = T[i − 512].

The complex product with a twiddle is
cmul(W, b) = (rnd(C·b_I − S·b_Q, 15), rnd(C·b_Q + S·b_I, 15)), with no
saturation. The results need 17 bits for a 16-bit b and 18 bits for the
17-bit B of the split step.

3.3 Tone products
-----------------

For each tone k with coefficient H[k] and coordinates x_I, x_Q:

* Y_I[k] = sat16(rnd(H_I·x_I − H_Q·x_Q, 8))
* Y_Q[k] = sat16(rnd(H_I·x_Q + H_Q·x_I, 8))

Y[1024] is taken as 0.

3.4 Split step
--------------

For each k from 0 to 512, with P = Y[1024 − k] (P = 0 for k = 0):

* A = Y[k] + conj(P) and B = Y[k] − conj(P), 17-bit, without saturation;
* V = cmul(W(k), B);
* Z[k] = half(A_I − V_Q, A_Q + V_I);
* for 1 ≤ k ≤ 511 also Z[1024 − k] = half(A_I + V_Q, −A_Q + V_I).

The second output uses the same V, so that the pair is computed with one
twiddle product.

3.5 IFFT
--------

The array a[0..1023] is loaded with a[bitrev10(k)] = Z[k]. For stage s from
0 to 9, with h = 2^s, for every group start g (a multiple of 2h) and every
j from 0 to h − 1, with p = g + j and q = p + h:

* t = cmul(W(j·2^(10−s)), a[q]);
* a[p] ← half(a[p] + t) and a[q] ← half(a[p] − t), both from the old a[p].

The result is z[m] = a[m].

3.6 Replica samples
-------------------

The replica of a symbol is r[2m] = z_I[m] and r[2m+1] = z_Q[m], for
m = 0 to 1,023. The reader plays p[i] = r[(i + 1888) mod 2048] for i = 0 to
2,207, which is the cyclic prefix of 160 samples followed by the whole
symbol.

3.7 Interpolator
----------------

The played samples of consecutive receive symbols form one stream u[j] at
8.832 MS/s. Symbols that are not cancelled contribute 2,208 zeros, and so
does every grid point before the first cancelled symbol. Both halfband
stages are zero-phase filters with unit gain.

Stage 1 (to 17.664 MS/s):

* v[2j] = u[j];
* v[2j+1] = sat16(rnd(Σ_{d=0}^{14} c1[d]·(u[j−d] + u[j+1+d]), 15)).

Stage 2 (to 35.328 MS/s):

* w[2n] = v[n];
* w[2n+1] = sat16(rnd(Σ_{d=0}^{4} c2[d]·(v[n−d] + v[n+1+d]), 15)).

The coefficients are listed below. They are 59-tap and 19-tap
Kaiser-windowed halfbands (beta 5), quantized to Q1.15.

====  =======  =======
d     c1[d]    c2[d]
====  =======  =======
0     20805    20292
1     −6789    −5391
2     3902     1984
3     −2612    −600
4     1860     85
5     −1361
6     1003
7     −735
8     532
9     −376
10    258
11    −169
12    103
13    −57
14    26
====  =======  =======

The image of tone k from stage 1 lies at tone 2,048 − k. Its rejection,
computed from the quantized coefficients by ``model/halfband_response.py``,
is listed below. Tones up to 896 are rejected by at least 54.5 dB (the
least is at tone 890). Tones
above 896 leave images between tones 1,025 and 1,151 that no halfband
stage at 8.832 MS/s can remove, since tone k and its image are symmetric
about 4.416 MHz. The receive tones above 1,024 that they fall on are an
open item with the owner of the requirements.

========  ==================
Tone      Image rejection
========  ==================
600       70 dB
800       66 dB
896       56 dB
928       35 dB
960       19 dB
1,000     6.5 dB
========  ==================

3.8 Correction FIR and subtraction
----------------------------------

With tap[t] the transmit tap sample and f[i] the FIR coefficients, for i = 0
to FIR_TAPS − 1:

* fir[t] = sat16(rnd(Σ f[i]·tap[t − i], 15)), with tap samples before the
  datapath reset release taken as 0;
* cln[t] = sat16(rx[t] − w[t] − fir[t]).

clip[t] is 1 when rx[t] − w[t] − fir[t] lies outside
−32,768 to 32,767. The subtractor registers it as ``cln_clipped`` beside
cln_data, and it sets STATUS.CLIPPED (interface specification, section 3).

w[t] is the interpolated replica at the receive sample t. The stream index
is tied to receive time so that w[t_s + 4i] = p_s[i] for the receive symbol
that starts at clk_qtr cycle t_s.

3.9 LMS
-------

For error tone E[k] applied to H[k] with the tone X[k] of the same symbol
and the step S = CTRL.STEP (0 to 31):

* G_I = E_I·x_I + E_Q·x_Q and G_Q = E_Q·x_I − E_I·x_Q;
* D = G for S = 0, else D = rnd(G, S);
* H_I ← sat16(H_I + D_I) and H_Q ← sat16(H_Q + D_Q).

4. Memories
===========

All ten macros run on clk_core. Each sits behind an ``ec_sram`` wrapper
with registered inputs and registered read data. A request presented in
clk_core cycle c is captured at the end of c, the macro is clocked at the
end of c + 1, and the read data register is loaded at the end of c + 2,
so the data is valid in cycle c + 3. The read data register holds its
value until the next read. A_DLY is tied to 1, and the BIST inputs are
tied off. A write has a bit mask (1 writes the bit). The input registers,
the macro and the read data register of each store are behind the store's
clock gate (section 2.6), whose enable is the request or any access in
flight. The request flags stay on the free clock.

The stores and their word layouts are listed below.

===================  ====================================================
Instance             Word w (0 to 255)
===================  ====================================================
u_coef0              {H[2w+1], H[2w]}
u_coef1              {H[512+2w+1], H[512+2w]}
u_hist0, u_hist1     {X[4w+3], X[4w+2], X[4w+1], X[4w]} of the symbols
                     with tag parity 0 and 1
u_ifft0, u_ifft1     {a[m+1], a[m]} for even m, bank = parity of m[9:1],
                     address m[9:2]
u_repl0 to u_repl3   buffer b in u_repl(2b) (samples 0 to 1,023) and
                     u_repl(2b+1) (1,024 to 2,047), word
                     {r[4w+3], r[4w+2], r[4w+1], r[4w]}
===================  ====================================================

The coefficient and history stores are shared by fixed slots of the phase
counter, so no requester ever waits for a grant. The owner of each slot is
listed below.

==============  =============  ===========  ==============  ==========
Store           phase 0        phase 1      phase 2         phase 3
==============  =============  ===========  ==============  ==========
u_coef0/1       LMS read       pass read    LMS write       host
u_hist0/1       intake write   pass read    intake write    LMS read
==============  =============  ===========  ==============  ==========

The engine alone uses u_ifft0 and u_ifft1. A replica buffer is written only
by the engine and read only by the reader, and never by both at once: a
pass does not start on a buffer that the reader is playing.

5. Replica Engine
=================

5.1 Pass
--------

A pass starts when a symbol's last tone has been written, the engine is
idle, and the reader is not playing the target buffer. Its phases are:

1. tone phase: one pair (k, 1024−k) per 4 cycles, k = 0 to 512, using one
   coefficient read per two pairs in each coefficient store and one history
   read per four pairs in each direction, and three products per pair on
   the shared multiplier;
2. IFFT: ten stages of 512 butterflies, alternating a read cycle and a
   write cycle on both banks, two butterflies per cycle pair;
3. output pass: 512 word copies, one per cycle, from the IFFT store to the
   two replica macros of the buffer, with I and Q reordered into sample
   order. IFFT word {a[m+1], a[m]} for m = 2w becomes replica word w.

The butterfly loop has 13 cycles from read request to write request: the
three cycles of the store, a transport register, the six stages of the
complex multiplier (operands, slice products, slice sums, slice pairs,
join, rounding) and the add and scale of the butterfly. The multiplier
cuts the data operand into four slices, so that each partial product is
16x5 bits and meets the slow corner with margin. A stage therefore takes
512 + 12 cycles.

5.2 Cycle budget
----------------

The last tone of symbol n leads the first receive sample of symbol n by
12,000 clk_core cycles. The reader chooses its buffer 400 clk_core cycles
before the receive symbol, so the pass must end within 11,600 cycles of
the last tone. The planned count is below.

=================  ===========================================  =======
Phase              Work                                          Cycles
=================  ===========================================  =======
Tone phase         513 pairs at 4 cycles, plus fill              2,072
IFFT               10 stages x (512 + 12 drain)                  5,240
Output pass        512 words, one per cycle                      520
Start alignment    waiting for phase 0                           0 to 3
Total                                                            7,832 to 7,835
=================  ===========================================  =======

The margin is about 3,765 cycles (32% of 11,600). The workload measures the
longest time from a symbol's last accepted tone to its replica complete
(REPLICA_LATENCY) against 12,000, and the longest interval between two
consecutive completions (REPLICA_CYCLES) against 35,328.

6. Tone Intake
==============

The tone port accepts a tone when tone_valid and tone_ready are both 1 at a
clk_half edge. tone_sos marks tone 0 of a symbol, and the following tones
are tones 1 to 1,023. A symbol is complete when its 1,024th tone has been
accepted. Symbol tags count completed symbols modulo 4, and a symbol with
tag n is stored in u_hist(n mod 2).

* A tone with tone_sos while a symbol is incomplete abandons that symbol
  and restarts at tone 0 in the same history store with the same tag.
* A tone without tone_sos when no symbol is in progress is accepted and
  dropped.
* tone_ready is 0 in datapath reset. It is also 0 while a tone with
  tone_sos would start a symbol in a history store whose previous symbol
  still waits for, or is in, the tone phase of its pass. It never waits
  for the LMS.

Tone k of a symbol must not be offered earlier than 2·(1,023 − k)
clk_half cycles before its last tone. Tones may come at any rate up to one
per clk_half cycle, but never ahead of one every two cycles counted back
from the last tone. This holds for every tone offered, those of an
abandoned attempt too, counted back from the last tone of the attempt that
completes the symbol. This bounds how early tone k of symbol n+2 can
overwrite X[k] of symbol n, and so sets the error deadline of section 7.

7. Error Windows and LMS
========================

The replica reader tags every receive symbol with the tag of the buffer it
played, or marks it uncancelled. When receive symbol n ends (at the next
rx_sym), CTRL.ADAPT is 1 and symbol n was cancelled, the LMS opens the
window of tag n. The next 1,024 error tones are E[0] to E[1023] of that
symbol, and the window then closes. The end of every receive symbol closes
the open window, whether or not it opens a new one, so error tones are
never applied across a receive symbol that was not cancelled.

* Error tone k is applied only while tone k of the next symbol with the
  same history store (symbol n+2) has not been written. Otherwise it is
  dropped and counted in LATE_COUNT.
* Error tones outside a window are dropped and counted in STRAY_COUNT.
* Applied error tones are counted in APPLIED_COUNT.

The error port carries at most one error tone every two clk_half cycles.
With the tone pacing of section 6, tone k of symbol n+2 is accepted no
earlier than 70,656 − 4·(1,023 − k) = 66,564 + 4k clk_core cycles after the
last tone of symbol n, and receive symbol n ends 47,328 cycles after it.
Error tone k can therefore be applied when it arrives within 19,236 + 4k
cycles of the end of receive symbol n. The integration notes state the
bound as 19,200 + 4k clk_core cycles, which leaves 36 cycles for the error
port and the tone port pipelines.

The LMS reads X[k] in its history slot, forms G, reads H[k] in the
coefficient read slot and writes the updated H[k] with a 32-bit mask in the
next write slot. From the read to the write, H[k] is open. A host access
to an open coefficient waits until the LMS write completes, so a host write
stands after the update and a host read returns the updated value.

8. Replica Reader, Interpolator and Subtractor
==============================================

The reader tracks rx_sym with an 8,832-cycle clk_qtr counter. The first
rx_sym after a datapath reset starts the counter, and that receive symbol
is not cancelled. Each later rx_sym must come exactly 8,832 clk_qtr cycles
after the previous one. An rx_sym at any other time restarts the tracking
and clears the interpolator, and the symbol it starts is not cancelled.
The symbol that it cuts short counts as not cancelled. When rx_sym is 0 at
the expected cycle, the reader stops tracking (STATUS.LOCKED is 0) and
plays zeros until the next rx_sym, which starts tracking again as the
first one does, so it ends no receive symbol and opens no window. A
missing rx_sym does not clear the interpolator. The samples p[0] to p[18]
of the chosen buffer, which the reader hands over before the expected
edge, stay in the stream of section 3.7 with the samples before them, and
zeros follow.

Every rx_sym after the first one ends a receive symbol. The reader then
reports the end of that symbol to the LMS, with the symbol's tag when it
was cancelled.

400 clk_core cycles before each expected rx_sym the reader chooses a
buffer: the most recently completed buffer that it has not yet played. It
marks that buffer played and plays it, and marks the other buffer played
as well, so that a replica older than the one chosen is never played
later. When no such buffer exists it plays
zeros and counts a replica miss in MISS_COUNT.

The reader reads one replica word every 64 clk_core cycles and hands its
four samples to the interpolator 4, 20, 36 and 52 cycles after the read.
The interpolator takes p[i] 288 clk_core cycles (18 stream samples) ahead
of receive sample t_s + 4i, since its filters look ahead.
The replica store's read data register and the reader's store select
both settle two cycles ahead of the first hand-off and hold until after
the last one. The path from them to played_data is therefore the one
multicycle path of the block, two clk_core cycles for setup with hold at
the launch edge, because its nets run around the replica macros. An
assertion in the reader checks that both are stable in the cycle before
every load.

The receive latency is exactly 3 clk_qtr cycles: the cleaned sample of the
receive sample captured at clk_qtr edge e is driven on cln_data from edge
e + 3, and cln_sym is rx_sym delayed alike.

9. Registers and Ports
======================

The ports and registers are specified in the interface specification
(``doc/interface.rst``).

10. Floorplan and Power
=======================

10.1 Core size
--------------

The core is sized for 52% utilization, standard cells and macros over the
core area, at an aspect ratio of 1.4. With 34,000 cells of about 21 um2
(0.71 mm2) and ten macros of 784.48 x 118.78 um (0.93 mm2) the core area is
1.64 / 0.52 = 3.16 mm2, which gives about 2,100 x 1,500 um. The outline was
fixed at RTL freeze from the routed r04 design, whose cells covered
994,874 um2 after the trees and repairs. With the macros' 931,805 um2 the
core is 3.705 mm2 at 52%, and the die, with its 10 um margin, 3.79 mm2
within 2% either way, 1.386 to 1.414 times wider than tall.

The flow sets the core to a fixed 2,296.8 x 1,644.3 um (4,785 sites by
435 rows, 3.777 mm2), which gives a die of 3.862 mm2 at an aspect of 1.390,
inside the outline goal. The phase copies, the retimed engine paths and the
flow's slew limit added cell area after the freeze, so the core sits near
the top of the outline's range. At 52% it holds 1.032 mm2 of standard
cells beside the macros, and 1.070 mm2 at 53%.

10.2 Macro placement
--------------------

Every signal pin of the macro lies on one long edge, which faces down in
orientation R0 and up in MX. Metal1 to Metal4 are blocked over the macro,
and Metal5 runs horizontally, so no signal crosses a macro vertically. The
macros are placed in pin-facing pairs around logic bands, and the bands are
joined through a vertical spine in the middle of the core.

The west column holds, from the top, u_coef0 (R0), band W1 (LMS),
u_coef1 (MX), u_ifft0 (R0), band W2 (butterfly, multiplier, twiddle ROM),
u_ifft1 (MX), u_hist1 (R0), band W3 (tone intake) and u_hist0 (MX). The
east column holds u_repl0 (R0), band E1, u_repl1 (MX), band E2 (reader,
interpolator, FIR, subtractor), u_repl2 (R0), band E3 and u_repl3 (MX).
The spine carries the register file, the pass control, the clock and reset
logic and the transport registers. err_* lies on the west edge at W1,
tone_* at W3, the east ports at E2, s_axi_* on the north edge at the spine
and clk_core, rst_n, div_align and scan_* on the south edge at the spine.

10.3 Power
----------

The grid uses Metal1 followpins, vertical TopMetal1 straps over the whole
core and horizontal Metal5 straps over each macro, which cross the macro's
Metal4 VDD!, VDDARRAY! and VSS! pins and join TopMetal1. The block pins VDD
and VSS are the TopMetal1 straps. TopMetal2 is left to the chip. The static
drop limit is 2.5% of the supply on each rail.

11. Test
========

The design has full scan with 8 chains on scan_in[7:0] and scan_out[7:0].
Each chain stays in one clock domain, the chains of a domain are balanced
in length, and no chain ends on a synchronizer's first stage. The clock
gates of section 2.6 are open in shift through their test enable, scan_en.

12. Unit Interfaces
===================

Each unit is one module in ``rtl/``, and the package ``ec_pkg`` holds
FIR_TAPS (16) and the shared constants. The signals that join the units
are fixed below. Every clk_core signal is registered at its source unless
the table says otherwise. Pulses last one clk_core cycle unless they cross
to clk_half, where they follow the rules of section 2.2.

12.1 Clocks and resets
----------------------

``ec_clock_reset`` produces ``core_clock`` (the clk_core tree root),
``half_clock``, ``qtr_clock``, ``phase[1:0]``, the system resets
``sys_core_rst_n`` and ``sys_half_rst_n``, the datapath resets
``dp_core_rst_n``, ``dp_half_rst_n`` and ``dp_qtr_rst_n``, the clk_core
datapath clear ``dp_core_clear_n``, and ``align_error``. Its inputs are
clk_core, rst_n, div_align, scan_mode and ``restart`` (CTRL.RESTART from
the register file). Every reset output is driven by a reset register of
its own domain, asserts and releases at the edges of section 2.4, and
follows rst_n directly when scan_mode is 1. ``dp_core_clear_n`` is driven
by a clk_core register that asserts and releases at the aligned edge; it
is a data input of the tone intake, the LMS, the replica engine and the
replica reader, which clear their clk_core registers with it at the clock
edge, and it does not follow rst_n in shift mode. ``dp_core_rst_n`` clears
the FIR's clk_core registers and the request flags of the history, IFFT
and replica store wrappers.

``phase_load[1:0]`` is the phase counter's next value, left unregistered
on purpose. Each ``ec_phase_copy`` instance registers it on
``core_clock`` and gives its unit the ``phase`` input of section 2.2.

12.2 Store wrapper
------------------

``ec_sram`` has the ports clk, rst_n, scan_en, req, write, addr[7:0],
wdata[63:0], wmask[63:0] and rdata[63:0], with the timing of section 4. Its
reset clears the request flags at a clock edge and leaves the address and
data registers alone. The owner of a store drives its request signals. Every requester takes read
data from the store's rdata directly.

12.3 Unit signals
-----------------

The signals between units are listed below.

=====================================  =========  ==========  ============
Signal                                 From       To          Clock
=====================================  =========  ==========  ============
ctrl_adapt, ctrl_restart,              regs       units       clk_half
ctrl_step[4:0], fir_coef[16·T−1:0]
counter_clear[6:0]                     regs       counters    clk_half
host_req, host_write,                  regs       coef_port   clk_half
host_index[9:0], host_wdata[31:0]
host_done, host_rdata[31:0]            coef_port  regs        clk_core
miss_count ... applied_count (7x32)    counters   regs        clk_core
engine_busy, locked                    fft,       regs        clk_core
                                       reader
sym_pending[1:0], sym_oldest,          intake     fft, lms    clk_core
sym_tag0[1:0], sym_tag1[1:0],
bank_count0[10:0], bank_count1[10:0]
last_tone, last_tone_tag[1:0]          intake     counters    clk_core
sym_valid[1:0]                         intake     lms         clk_core
hist_release[1:0]                      fft        intake      clk_core
pass_hist_req, pass_hist_bank,         fft        intake      clk_core
pass_hist_addr[7:0]
lms_hist_req, lms_hist_bank,           lms        intake      clk_core
lms_hist_addr[7:0]
pass_coef0_req, pass_coef0_addr[7:0],  fft        coef_port   clk_core
pass_coef1_req, pass_coef1_addr[7:0]
lms_rd_req, lms_rd_sel, lms_rd_addr,   lms        coef_port   clk_core
lms_wr_req, lms_wr_sel, lms_wr_addr,
lms_wr_data[63:0], lms_wr_mask[63:0]
lms_open_valid[1:0],                   lms        coef_port   clk_core
lms_open_index0[9:0],
lms_open_index1[9:0]
pass_start, pass_done, pass_buffer,    fft        reader,     clk_core
pass_tag[1:0]                                     counters
datapath_reset                         clock      regs        clk_core
                                       reset
rx_sym_q                               subtract   reader      clk_qtr
played_data[15:0], played_load,        reader     interp      clk_core
interp_clear
replica_data[15:0]                     interp     subtract    clk_qtr
cln_clipped                            subtract   regs        clk_qtr
fir_data[15:0]                         fir        subtract    clk_qtr
playing[1:0]                           reader     fft         clk_core
repl_wr_req[3:0], repl_wr_addr[7:0],   fft        reader      clk_core
repl_wr_data[63:0]
window_event, window_cancelled,        reader     lms         clk_core
window_tag[1:0]
miss_event                             reader     counters    clk_core
late_event, stray_event,               lms        counters    clk_core
applied_event
=====================================  =========  ==========  ============

The request signals of a slot are examined only in the cycle whose phase
owns the slot (section 4). The requester drives them from registers in
that cycle. ``host_req`` and ``host_done`` form a four-phase handshake:
host_req rises, the access is made in a host slot and host_done rises with
host_rdata, host_req falls, host_done falls. ``playing[b]`` is 1 from the
buffer choice until the last sample of buffer b has been read.
``pass_start`` and ``pass_done`` clear and set the complete flag of buffer
``pass_buffer``. ``pass_done`` carries ``pass_tag``, the tag of the symbol.
``window_event`` is raised at each tracked rx_sym that ends a receive
symbol, with ``window_cancelled`` and the symbol's ``window_tag``.

13. Clip Flag
=============

STATUS.CLIPPED (interface specification, section 3) rests on the two
registers below. The net from cln_clipped to clipped_q is the crossing
path of section 2.2.

=============================  =========  ========  ======================================
Register                       Clock      Reset     Function
=============================  =========  ========  ======================================
cln_clipped (u_subtract)       clk_qtr    datapath  the clip of the sample on cln_data
u_regs.clipped_q               clk_half   system    STATUS.CLIPPED, set by cln_clipped and
                                                    cleared by a write of 1
=============================  =========  ========  ======================================
