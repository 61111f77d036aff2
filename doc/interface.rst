.. ===========================================================================
.. interface.rst : dmt_ec ports and registers
.. ===========================================================================

=======================================
dmt_ec: Interface Specification
=======================================

1. Ports
========

Every port is sampled or driven at a rising edge of the clock named for it.
The clocks are defined in the specification (section 2). The ports are
listed below.

=================  ===  =====  ==========  =====================================
Port               Dir  Width  Clock       Function
=================  ===  =====  ==========  =====================================
clk_core           in   1                  Core clock, 141.312 MHz; 25 MHz test
                                           clock in shift mode
rst_n              in   1      async       Reset, active low
div_align          in   1      clk_core    Divider phase strobe
scan_mode          in   1      static      Scan mode (0 in operation)
scan_en            in   1      clk_test    Scan shift enable
scan_in            in   8      clk_test    Scan chain inputs
scan_out           out  8      clk_test    Scan chain outputs
tone_valid         in   1      clk_half    Transmit tone valid
tone_ready         out  1      clk_half    Transmit tone ready
tone_data          in   16     clk_half    Transmit tone {u_I, u_Q}
tone_sos           in   1      clk_half    Tone 0 of a symbol
err_valid          in   1      clk_half    Error tone valid
err_data           in   28     clk_half    Error tone {E_I, E_Q}
rx_data            in   16     clk_qtr     Receive sample
rx_sym             in   1      clk_qtr     First sample of a receive symbol
tap_data           in   16     clk_qtr     Transmit tap sample
cln_data           out  16     clk_qtr     Cleaned sample
cln_sym            out  1      clk_qtr     First cleaned sample of a symbol
s_axi_awvalid      in   1      clk_half    AXI4-Lite write address valid
s_axi_awready      out  1      clk_half    Write address ready
s_axi_awaddr       in   12     clk_half    Write byte address
s_axi_wvalid       in   1      clk_half    Write data valid
s_axi_wready       out  1      clk_half    Write data ready
s_axi_wdata        in   32     clk_half    Write data
s_axi_wstrb        in   4      clk_half    Write byte strobes
s_axi_bvalid       out  1      clk_half    Write response valid
s_axi_bready       in   1      clk_half    Write response ready
s_axi_bresp        out  2      clk_half    Write response
s_axi_arvalid      in   1      clk_half    Read address valid
s_axi_arready      out  1      clk_half    Read address ready
s_axi_araddr       in   12     clk_half    Read byte address
s_axi_rvalid       out  1      clk_half    Read data valid
s_axi_rready       in   1      clk_half    Read data ready
s_axi_rdata        out  32     clk_half    Read data
s_axi_rresp        out  2      clk_half    Read response
=================  ===  =====  ==========  =====================================

clk_half and clk_qtr are not ports. The neighbors derive the same clocks
from the chip reference with dividers that the same div_align phases, so a
clk_half or clk_qtr port is timed against the neighbor's own copy of that
clock. A test environment must generate them from clk_core with the phase
that div_align sets: the edge that samples div_align, plus 4 clk_core
cycles, is an edge at which clk_half and clk_qtr both rise.

2. Port Behavior
================

2.1 Transmit tones
------------------

A tone is transferred at a clk_half edge where tone_valid and tone_ready
are both 1. tone_data and tone_sos must be held while tone_valid is 1 and
tone_ready is 0. tone_ready does not depend on tone_valid in the same
cycle. tone_ready is 0 in datapath reset and while the first tone of a
symbol would enter a history store that the engine has not finished
reading (specification section 6). Tone k of a symbol must not be offered
earlier than 2·(1,023 − k) clk_half cycles before the symbol's last tone.
This holds for every tone offered, those of an abandoned attempt too,
counted back from the last tone of the attempt that completes the symbol.

2.2 Error tones
---------------

An error tone is taken at every clk_half edge where err_valid is 1. The
port has no ready. Two error tones must be at least two clk_half cycles
apart. Error tones are used only inside an error window (specification
section 7).

2.3 Receive, tap and cleaned samples
------------------------------------

rx_data and tap_data are sampled at every clk_qtr edge, one sample per
cycle. rx_sym is 1 with the first sample of each receive symbol, and
receive symbols follow each other every 8,832 clk_qtr cycles. cln_data and
cln_sym are driven from the third clk_qtr edge after the edge that sampled
the corresponding receive sample. In datapath reset cln_data and cln_sym
are 0.

2.4 AXI4-Lite
-------------

The register file is an AXI4-Lite slave on clk_half with one outstanding
write and one outstanding read. The write address and write data may
arrive in either order or together. A write to a register takes effect at
the clk_half edge at which s_axi_bvalid rises, and a read returns the
register's value just before the edge at which s_axi_rvalid rises. When a complete write and a read are both waiting, the
write is served first. Every port is held off (awready, wready and arready
are 0) while rst_n holds the register file in reset.

The responses are listed below.

=============================================  ======  ==========================
Access                                         Resp    Effect
=============================================  ======  ==========================
Write with all four strobes set                OKAY    register written
Write with any strobe clear, at any address    SLVERR  none
Read of a defined register                     OKAY    register value
Read or write of an undefined address          OKAY    reads 0, write ignored
=============================================  ======  ==========================

3. Registers
============

Addresses are byte offsets. Every register is 32 bits wide. The register
map is listed below.

======  ===============  ======  ===========  ====================================
Offset  Name             Access  Reset        Function
======  ===============  ======  ===========  ====================================
0x000   ID               RO      see below    Block identifier
0x004   CTRL             RW      0x0000_0400  [0] ADAPT, [1] RESTART, [12:8] STEP
0x008   STATUS           mixed   0            See below
0x00C   FIR_TAPS         RO      16           Number of correction taps
0x010   MISS_COUNT       RO/WC   0            Buffer choices that found no
                                              replica (specification,
                                              section 8)
0x014   LATE_COUNT       RO/WC   0            Error tones dropped as late
0x018   STRAY_COUNT      RO/WC   0            Error tones outside a window
0x01C   REPLICA_COUNT    RO/WC   0            Replicas completed
0x020   REPLICA_CYCLES   RO/WC   0            Longest interval between two
                                              consecutive replica completions
0x024   REPLICA_LATENCY  RO/WC   0            Longest time from a symbol's last
                                              accepted tone to its replica
0x028   APPLIED_COUNT    RO/WC   0            Error tones applied
0x030   COEF_INDEX       RW      0            [9:0] coefficient index
0x034   COEF_DATA        RW      n/a          H[COEF_INDEX] {H_I, H_Q}
0x100   FIR_COEF[i]      RW      0            [15:0] f[i], at 0x100 + 4i for
                                              i < FIR_TAPS
======  ===============  ======  ===========  ====================================

Bits that the table does not name read 0, and writes to them are ignored.

ID[31:8] is 0x0EC1_7A. ID[7:0] is the revision of the register map and
function, listed below, so that software can tell the two designs apart.
It does not count layouts or fault fixes: releases 1.0 to 1.2 read
revision 1, and releases 1.3 to 1.6 read revision 2.

========  ===========  ==========================================
Revision  ID           Design
========  ===========  ==========================================
1         0x0EC1_7A01  Release 1.2 and earlier, without CLIPPED
2         0x0EC1_7A02  Release 1.3 and later, with CLIPPED
========  ===========  ==========================================

RO/WC registers are cleared by a write of any value. The counters are
32 bits and saturate at 0xFFFF_FFFF. REPLICA_CYCLES and REPLICA_LATENCY
count clk_core cycles. REPLICA_CYCLES starts measuring at the first
completion after it was cleared. The counters are cleared only by rst_n or
by a write, never by the datapath reset.

The STATUS bits are listed below.

=====  =============  ======  =================================================
Bit    Name           Access  Function
=====  =============  ======  =================================================
0      ALIGN_ERROR    W1C     An out-of-phase div_align came after reset
1      CLIPPED        W1C     A cleaned sample was clipped (revision 2;
                              reads 0 in revision 1)
8      ENGINE_BUSY    RO      A pass is running
9      LOCKED         RO      The reader is tracking rx_sym
10     DATAPATH_RST   RO      The datapath is in reset
=====  =============  ======  =================================================

CLIPPED is set by every clk_qtr cycle in which the subtraction clips,
that is, in which rx - w - fir lies outside -32,768 to 32,767 and
cln_data carries 0x7FFF or 0x8000 in place of it. A clipped sample on
cln_data from clk_qtr edge e sets the bit at the first and at the second
clk_half edge after e, and the bit then reads 1 until it is cleared. A
write of 1 to bit 1 clears the bit at the edge at which its s_axi_bvalid
rises, unless a clip sets it at that same edge, in which case it stays
set. A write of 0 to bit 1 has no effect. rst_n clears CLIPPED. The
datapath reset does not clear it: while the datapath is in reset no
sample is clipped, so the bit holds its value through the reset and after
it. A read in the first cycle after rst_n is released returns 0, and a
read in the first cycle after the datapath reset ends returns the value
held.

A counter or STATUS bit shows a port event in every read whose
s_axi_rvalid rises at least the latency below after the edge of the
event, and a read whose s_axi_rvalid rises earlier may or may not show it.
The latencies are listed below in clk_core cycles.

==============================  ==============================  ================  =======
Event                           Counted from                    Register          Latency
==============================  ==============================  ================  =======
Error tone outside a window     its sampling edge               STRAY_COUNT       4
Error tone in a window          its sampling edge               APPLIED_COUNT or  6
                                                                LATE_COUNT
Replica completion              the end of the pass, to which   REPLICA_COUNT,    3
                                REPLICA_LATENCY is measured     REPLICA_CYCLES,
                                                                REPLICA_LATENCY,
                                                                ENGINE_BUSY at 0
Buffer choice that found no     the choice (specification,      MISS_COUNT        4
replica                         section 8)
rx_sym that starts tracking,    the clk_qtr edge that samples   LOCKED            2
or rx_sym 0 where one is        rx_sym
expected
Clipped cleaned sample          the clk_qtr edge that drives    CLIPPED           4
                                it on cln_data
div_align out of phase after    the clk_core edge that          ALIGN_ERROR       8
reset                           samples it
==============================  ==============================  ================  =======

CTRL.STEP resets to 4. A write of CTRL.RESTART = 1 holds the datapath in
reset until CTRL.RESTART is written to 0.

A write to CTRL.ADAPT, CTRL.STEP or FIR_COEF reaches the datapath as
listed below. B is the clk_half edge at which the write's s_axi_bvalid
rises, offsets are in clk_core cycles, and in the last column the order
is free, so either value may be used.

===========  ==============================  ==========  ==========  =============
Field        Applies to                      Old value   New value   Either value
===========  ==============================  ==========  ==========  =============
CTRL.ADAPT   the window opened by an rx_sym  S < B       S ≥ B       none
             sampled at clk_qtr edge S
CTRL.STEP    an error tone sampled at        T ≤ B − 6   T ≥ B − 2   T = B − 4
             clk_half edge T
FIR_COEF[i]  the cleaned sample of the       e < B       e ≥ B + 4   B ≤ e < B + 4
             receive sample captured at
             clk_qtr edge e
===========  ==============================  ==========  ==========  =============

CTRL.STEP is read when the LMS forms the update, so an error tone sampled
up to 2 clk_half cycles before B can take the new step.

3.1 Coefficient window
----------------------

COEF_DATA reads or writes the coefficient H[COEF_INDEX] in the coefficient
store. Each access to COEF_DATA increments COEF_INDEX after it, wrapping
from 1,023 to 0. The response is sent after the store has been read or
written. The window works in datapath reset and during traffic.

The outcome wherever requests meet on the coefficient store is listed
below.

====================================  ========================================
Meeting                               Outcome
====================================  ========================================
Host access and replica pass          The host uses its own slot, so neither
                                      waits. A pass reads each coefficient
                                      once, before or after a host write to
                                      it; the order is free.
Host write and LMS update of the      The LMS write completes first and the
same coefficient                      host write follows, so the host value
                                      stands.
Host read and LMS update of the       The read waits for the LMS write and
same coefficient                      returns the updated value.
Host read after host write            Returns the written value, because the
                                      write response follows the write.
LMS update and replica pass           Each uses its own slots. A pass reads a
                                      coefficient before or after an update
                                      of it; the order is free. With the
                                      error timing of section 7 of the
                                      specification they never overlap.
====================================  ========================================

3.2 Other shared resources
--------------------------

The outcome on the other shared stores and events is listed below.

====================================  ========================================
Meeting                               Outcome
====================================  ========================================
Tone write and LMS read on one        Each has its own slot. Error tone k
history store                         reads X[k] of its symbol if tone k of
                                      the next symbol in that store has not
                                      been written, else it is dropped and
                                      counted as late.
Tone write and pass read on one       Never meet: tone_ready holds off the
history store                         first tone of a symbol until the pass
                                      has finished reading that store.
Engine write and reader read on one   Never meet: a pass does not start on
replica buffer                        a buffer that is being played.
rx_sym while a window is open         The end of the receive symbol closes
                                      the window. Its remaining tones are not
                                      expected, and a new window opens only
                                      for a cancelled symbol with ADAPT 1.
Error tone near the rx_sym that       An error tone sampled at or before the
opens a window                        clk_qtr edge that samples the rx_sym
                                      ending a receive symbol belongs to the
                                      window that this rx_sym closes, or is
                                      stray. The first one sampled after that
                                      edge is E[0] of the new window.
CTRL.RESTART and any transfer         A transfer at or after the edge at
                                      which the datapath reset asserts is
                                      ignored, and tone_ready is 0 from that
                                      edge. An error tone taken shortly
                                      before it is counted, but may lose its
                                      update (specification, section 2.4).
div_align in phase                    No effect.
div_align out of phase after reset    Clock phase stretched, ALIGN_ERROR set,
                                      datapath restarted.
====================================  ========================================
