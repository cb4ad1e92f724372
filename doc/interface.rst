.. ============================================================================
.. interface.rst
.. Ports, registers and sample formats of Mersing-EXC
.. ============================================================================

=====================================
Mersing-EXC ports and host interface
=====================================

1. Overview
===========

Mersing-EXC has two clocks, ``clk`` (115 MHz) and ``clk_axi`` (57.5 MHz), and
two active-low resets, ``rst_n`` and ``rst_axi_n``. Every rising edge of
``clk_axi`` coincides with a rising edge of ``clk`` at the block's pins. All
symbol, DAC, feedback and BIST ports are sampled and launched on ``clk``. The
AXI4-Lite port is sampled and launched on ``clk_axi``. Cycle numbers in this
document count ``clk`` cycles unless stated otherwise.

A transfer on a valid/ready port takes place in a cycle in which both valid
and ready are high at the rising edge that ends it. This is called the
handshake cycle.

2. Ports
========

The ports are listed below by interface. Widths are bits.

.. table:: Port list

   ==================== ===== ===== =========== ===========================================
   Port                 Dir   Width Clock       Function
   ==================== ===== ===== =========== ===========================================
   ``clk``              in    1                 core clock, 115 MHz
   ``clk_axi``          in    1                 host clock, ``clk`` divided by two
   ``rst_n``            in    1                 core reset, active low, asynchronous
   ``rst_axi_n``        in    1                 host reset, active low, asynchronous
   ``sym_valid``        in    1     ``clk``     symbol valid
   ``sym_data``         in    4     ``clk``     ``[2:0]`` level code, ``[3]`` segment start
   ``sym_ready``        out   1     ``clk``     symbol register empty
   ``dac_valid``        out   1     ``clk``     DAC sample valid
   ``dac_i``            out   16    ``clk``     in-phase sample, two's complement
   ``dac_q``            out   16    ``clk``     quadrature sample, two's complement
   ``dac_ready``        in    1     ``clk``     DAC takes the sample
   ``fb_valid``         in    1     ``clk``     feedback sample valid
   ``fb_i``             in    14    ``clk``     feedback in-phase, two's complement
   ``fb_q``             in    14    ``clk``     feedback quadrature, two's complement
   ``s_axi_awaddr``     in    16    ``clk_axi`` write address (bytes)
   ``s_axi_awvalid``    in    1     ``clk_axi`` write address valid
   ``s_axi_awready``    out   1     ``clk_axi`` write address ready
   ``s_axi_wdata``      in    32    ``clk_axi`` write data
   ``s_axi_wstrb``      in    4     ``clk_axi`` write byte strobes
   ``s_axi_wvalid``     in    1     ``clk_axi`` write data valid
   ``s_axi_wready``     out   1     ``clk_axi`` write data ready
   ``s_axi_bresp``      out   2     ``clk_axi`` write response
   ``s_axi_bvalid``     out   1     ``clk_axi`` write response valid
   ``s_axi_bready``     in    1     ``clk_axi`` write response ready
   ``s_axi_araddr``     in    16    ``clk_axi`` read address (bytes)
   ``s_axi_arvalid``    in    1     ``clk_axi`` read address valid
   ``s_axi_arready``    out   1     ``clk_axi`` read address ready
   ``s_axi_rdata``      out   32    ``clk_axi`` read data
   ``s_axi_rresp``      out   2     ``clk_axi`` read response
   ``s_axi_rvalid``     out   1     ``clk_axi`` read data valid
   ``s_axi_rready``     in    1     ``clk_axi`` read data ready
   ``scan_en``          in    1     ``clk``     scan shift enable, clock-gate test enable
   ``test_mode``        in    1                 test mode, bypasses the reset synchronizers
   ``scan_in``          in    8     ``clk``     scan chain inputs
   ``scan_out``         out   8     ``clk``     scan chain outputs
   ``bist_en``          in    1     ``clk``     memory BIST enable
   ``bist_select``      in    4     ``clk``     ``[2:0]`` macro, ``[3]`` gain-table port B
   ``bist_men``         in    1     ``clk``     BIST memory enable
   ``bist_wen``         in    1     ``clk``     BIST write enable
   ``bist_ren``         in    1     ``clk``     BIST read enable
   ``bist_addr``        in    9     ``clk``     BIST word address
   ``bist_din``         in    32    ``clk``     BIST write data
   ``bist_bm``          in    32    ``clk``     BIST bit mask
   ``bist_dout``        out   32    ``clk``     BIST read data
   ==================== ===== ===== =========== ===========================================

3. Sample formats
=================

3.1 Symbols
-----------

``sym_data[2:0]`` is the 8-VSB level code c and ``sym_data[3]`` flags the
first symbol of a data segment. The level is 2c − 7. The pilot adds 1.25 to
every level. The mapper output is held with two fractional bits, so the value
that enters the VSB filter is s = 8c − 23.

The level map is given in the following table.

.. table:: Level map

   ==== ===== ============= ====
   c    Level Level + pilot s
   ==== ===== ============= ====
   0    −7    −5.75         −23
   1    −5    −3.75         −15
   2    −3    −1.75         −7
   3    −1    0.25          1
   4    +1    2.25          9
   5    +3    4.25          17
   6    +5    6.25          25
   7    +7    8.25          33
   ==== ===== ============= ====

3.2 Complex samples
-------------------

Inside the datapath and at the DAC port, a sample is a pair of 16-bit two's
complement words (I, Q). One level step of the mapper (level 1.0) at the VSB
filter output is 1,024 LSB. Feedback samples are 14-bit two's complement and
are scaled by 4 (shifted left by two bits) wherever they meet a 16-bit sample.

3.3 Words in memory
-------------------

Every 32-bit word that holds a complex value carries I in bits ``[15:0]`` and
Q in bits ``[31:16]``. Feedback capture words carry the 14-bit values sign
extended to 16 bits. Gain entries and pre-equalizer taps are in a format with
14 fractional bits, so 1.0 is 16,384 (0x4000) and the range is −2.0 to
+1.99994.

4. Symbol input
===============

``sym_ready`` is high while the symbol register is free. A symbol is stored
in the handshake cycle, and the register is freed at the end of the slot in
which the symbol's second sample enters the datapath, also when the next slot
stalls. A source that holds ``sym_valid`` high therefore hands over each
later symbol in the cycle after the register is freed, and that symbol's
latency (section 5.1) is 22 cycles, while a source at the line rate sees 20
to 22 cycles. The output timing is the same in both cases, because the
symbol waits in the register for the same slot boundary. The symbol register and ``sym_ready`` are clocked by
the ungated part of ``clk``, so every symbol that completes a handshake is
kept and produces exactly three output samples. ``sym_ready`` is low from just after
assertion edge 6 of a core reset (section 9.1) up to and including the cycle
that ends at release edge 7, so the first symbol handshake is at release edge
8 at the earliest.

The input accepts at most one symbol per three slots on average (12.78
Msym/s), against the 10.762 Msym/s line rate. Because the register is freed
at the end of the held symbol's second slot, two handshakes can lie as close
as 7 cycles. ``sym_valid`` may be held high, and the symbol is then taken as
soon as the register is free.

5. DAC output
=============

Each symbol gives three output samples. An output sample leaves in the
handshake cycle of ``dac_valid`` and ``dac_ready``. ``dac_i``, ``dac_q`` are
stable while ``dac_valid`` is high and ``dac_ready`` is low. ``dac_valid``
never falls without a handshake.

5.1 Latency
-----------

The latency of a symbol is the number of cycles from its handshake cycle to
the first cycle in which ``dac_valid`` is high with the first sample that the
symbol produces (latency 0 would be the same cycle). With ``dac_ready`` held
high:

- The first symbol of a stream has a latency of exactly 24 cycles. A stream
  starts with a symbol accepted while no sample is in the datapath or in the
  output buffer.
- Every later symbol of the stream has a latency of 20 to 22 cycles. The value
  depends only on the slot phase at the handshake.

The hold on a stream's first sample gives the output buffer one sample of
reserve. The DAC must take samples at exactly three times the symbol rate,
locked to the trellis coder's symbol clock (3 x 10.762 = 32.29 MS/s, one
sample every 3.56 cycles on average, at any phase). It then never finds the
buffer empty while symbols arrive at the line rate. A DAC clock that runs
freely against the symbol clock drains any buffer in the end, because the
two rates then differ.

5.2 Throughput and backpressure
-------------------------------

The datapath produces at most one sample every three cycles (one sample per
slot, 38.33 MS/s). With ``dac_ready`` held high and symbols offered without
gaps, the steady-state output is one sample every three cycles. While
``dac_ready`` is low the output buffer fills and the datapath then stops. No
sample is lost or repeated under any ``dac_ready`` pattern.

5.3 Delay events
----------------

A single-frequency network aligns its transmitters on the delay of each
exciter, so the host must learn of anything that moves the block's delay.
With symbols at the line rate and a DAC locked to them, the delay is set by
the first sample of a stream (section 5.1) and does not move. It can move in
three ways. A DAC that misses one sample instant leaves every later sample
one DAC period late, while the output buffer takes up the slip, and so does
a DAC that runs slow against the symbol stream and loses one sample on its
instants. A DAC that
asks for samples faster than they come finds none, or it takes the sample
that the first-sample hold keeps in reserve, and every later sample leaves
one DAC period early. A gap in the symbols long enough to empty the datapath
ends the stream, and the next symbol starts a new one, whose first sample is
anchored again at 24 cycles. Each of these events sets a sticky flag in
STATUS (section 7.5), apart from the two cases given at the end of this
section.

The events are defined with the counts below, which start at the release of
the last core reset. A handshake is before cycle t if it completed at a clock
edge before cycle t.

- S(t) is the number of symbol handshakes before cycle t.
- D(t) is the number of DAC handshakes before cycle t.
- P(t) = 3·S(t) − D(t) is the number of pending samples.
- R(t) is the number of samples that reached the output buffer before cycle
  t, and R(t) − D(t) the number that it holds in cycle t.
- L(t) is the lead of the DAC's asks over its rate, in units of 1/512
  cycle. L is 0 at the release of the core reset. A cycle t in which
  ``dac_ready`` is high gives L(t + 1) = min(L(t) + 1,311, 2,047), unless
  it holds a DAC handshake with L(t) ≥ 512. That cycle, and every cycle in
  which ``dac_ready`` is low, gives L(t + 1) = max(L(t) − 512, 0).
- The first sample of symbol k (k = 0 for the first symbol taken after the
  core reset) is taken by DAC handshake 3k, counting from 0. The offer of a
  symbol is the first cycle of the run of cycles with ``sym_valid`` high
  that ends in its handshake and lies after the handshake of the symbol
  before it. ``sym_valid`` counts as low before the release of the core
  reset. The span of a symbol is the number of cycles from its offer to the
  DAC handshake that takes its first sample, or 63 if that is more.
- A symbol is measured if ``sym_valid`` was low in the cycle before its
  offer, and its handshake is in or after the cycle of the DAC handshake
  that takes the first sample of the measured symbol before it. A measured
  symbol's span is short if it is F − 4 or less, and long if it is G + 4 or
  more, where F is the longest and G the shortest span among the measured
  symbols of the same stream whose first samples were taken before it and
  not before the last short or long span of the stream. A measured symbol
  with no such symbol before it is neither short nor long.

A symbol handshake in a cycle t0 with P(t0) = 0 starts a stream. The
first-sample hold of that stream is the cycles from t0 + 1 up to the cycle
before ``dac_valid`` is next high.

The output buffer holds up to four samples that have left the datapath and
have not been taken. A sample reaches the buffer in the cycle before the first
cycle in which ``dac_valid`` could be high with it, and that is always a
phase-0 cycle of the slot grid. Phase 0 is the cycle that ends at release
edge 7 of the last core reset (section 9.1), and every third cycle after it.

A symbol's first sample is due in the first phase-0 cycle that lies at least
19 cycles after the symbol's handshake and at least 3 cycles after the due
cycle of the previous sample. This holds for the first symbol of a stream as
well. Its second and third samples are due 3 and 6 cycles after the first. A
sample reaches the buffer in its due cycle unless the datapath stalls. The
datapath stalls when a sample is due in cycle d while R(d − 1) − D(d − 1) = 4.
Every sample of a symbol already taken that has not reached the buffer is
then due 3 cycles later than before. This stall decision is an event in
cycle d − 1, and it sets OUT_LATE because it delays every later sample.

The events are listed below with the first cycle in which the flag reads 1.

.. table:: Delay events

   ============== ================================================================ =========
   Flag           Event in cycle t                                                 Flag set
   ============== ================================================================ =========
   STREAM_START   a symbol handshake that starts a stream                          t + 2
   OUT_LATE       ``dac_valid`` high and ``dac_ready`` low in each of the cycles   t + 2
                  t − 3 to t, and not both in cycle t − 4
   OUT_LATE       a stall decision                                                 t + 2
   OUT_LATE       a DAC handshake that takes the first sample of a measured symbol t + 3
                  with a long span
   OUT_EMPTY      ``dac_ready`` high and ``dac_valid`` low, with P(t) > 0 and t    t + 3
                  outside the first-sample hold
   OUT_EMPTY      a DAC handshake with L(t) ≥ 512                                  t + 3
   OUT_EMPTY      a DAC handshake that takes the first sample of a measured symbol t + 3
                  with a short span
   ============== ================================================================ =========

A sample that waits at the port therefore raises one OUT_LATE event in its
fourth cycle of waiting, however long it waits.

A rate-locked DAC raises ``dac_ready`` at its sample instants, which lie 3 or
4 cycles apart, so no sample waits more than three cycles. L(t) measures its
asks against a period of 1,823/512 = 3.5605 cycles, 384 ppm under the
DAC's period of 3.5619 cycles (115 MHz against 32.286 MS/s) and 362 ppm
under its period at the exact ATSC symbol rate of 10.762238 Msym/s. Up to the
first ask with L(t) ≥ 512, an ask has L(t) ≥ 512 exactly when it lies
fewer than ⌊1,823·k/512⌋ cycles after the ask k before it, for some k.
Asks k apart at the instants of a rate-locked DAC lie at least ⌊3.5619·k⌋
cycles apart, so such a DAC never raises this event. A DAC that takes one
sample more than its instants within 1,000 asks always raises it, also when
every ask finds a sample at the port and no two lie less than three cycles
apart, and also when the DAC runs ahead through the first-sample hold. A
handshake one or two cycles after an ask that added to L raises it as well.
A handshake that raises it adds nothing to L, so one sample taken early
gives only a few events. L counts asks also while no stream is in progress,
so a DAC that holds ``dac_ready`` high while the block is idle, or moves its
instants forward between streams, can set OUT_EMPTY at the next stream's
first handshakes. Four cycles with ``dac_ready`` low before the stream bring
L to zero. The DAC must raise ``dac_ready`` exactly at its
instants, because a request that reaches the port with a cycle of
uncertainty, as through a synchronizer, sets OUT_EMPTY.

The spans measure the DAC against the symbol stream rather than against
``clk``, so they need no margin for the tolerance of ``clk``. With symbols
at the line rate and a rate-locked DAC at any phase, the symbol handshakes
and the DAC's instants each fall in the first cycle after an instant of a
fixed grid, so the spans of a stream differ by at most one cycle, or by
three with a source that is one cycle early or late, and none is short or
long. A DAC that has taken one sample more than its instants takes every
later first sample one DAC period (3.56 cycles) sooner after its symbol's
offer, so the span falls by 3 or 4 cycles. A DAC that has lost one sample
on its instants takes every later first sample one DAC period later, so the
span grows by 3 or 4 cycles. This holds at any rate of gain or loss, also
for a DAC that runs a few ppm fast and never asks faster than 3.5605 cycles
apart, and for one that runs slow and keeps its asks three or four cycles
apart, so that no sample waits four cycles. At the line rate every third
symbol is measured, and the place of the measured symbols on the DAC's grid
moves by 0.057 cycles from one to the next, so that their spans pass
through all their values within 560 cycles. While the source offers its
symbols at the line rate, a DAC that drifts ahead slowly raises the event,
or finds the port empty, before it has gained the whole sample. A DAC that
drifts behind raises the long-span event once a span is four cycles longer
than the shortest before it, or fills the buffer and stalls. A short or long
span becomes the reference, so a move gives one or two events from
the spans and the empty ask, far apart at a slow drift, and up to five with
a source that is one cycle off its place, besides the events of the lead
count. A symbol offered in the cycle after the handshake before it is not
measured, since it may have waited at a source that holds symbols back
while the buffer is full. While a source holds its symbols back, as after
a stall, no symbol is measured and the spans flag no drift, and the stalls
set OUT_LATE. The measurement restarts at each stream start, also after
test mode. A symbol offered two cycles or more after its place at the line
rate, or three cycles or more before it, can raise the events of the
spans. Nominal
operation, with symbols at the line rate and a rate-locked DAC, sets only
STREAM_START, once a stream.

A DAC that takes exactly one sample every fourth cycle, with symbols at the
line rate, fills the buffer and stalls the datapath, although no sample
waits more than three cycles. A DAC that holds ``dac_ready`` high between
its samples asks faster than the line rate and sets OUT_EMPTY during a
stream. So does a DAC that takes buffered samples in consecutive cycles
after a pause.

A DAC that misses an instant leaves its sample at the port until its next
instant, and every later sample leaves one DAC period late. The sample then
waits four cycles or more and sets OUT_LATE, except in one case. If the
missed instant falls in the first cycle in which the sample is valid at the
port and the next instant follows three cycles later, the sample waits only
three cycles, as in nominal operation. A nominal stream at another DAC
phase shows the same waits and buffer occupancy at the ports, so no rule on
either can flag this case without also flagging nominal operation. With
symbols at the line rate the case arises only at the first sample of a
stream, because the hold of section 5.1 keeps every later sample at the port
ahead of its instant, and no flag is set, since no span was measured before
the move. Later in a stream it needs a symbol that came two cycles late or
more. A missed instant in a cycle in which no sample is at the port is no
event either, because the DAC did not ask, so a symbol that comes late
enough to bring its sample one cycle after such an instant also moves the
delay by one DAC period. In both cases in mid-stream the spans of the later
measured symbols grow by 3 or 4 cycles, and the first long one sets
OUT_LATE. A stream that ends before a span is long sets no flag for the
move. That can happen when the spans before the move never took their
shorter value and those after it never take their longer one, or when the
stream is short.

6. Feedback input
=================

``fb_valid`` has no ready. A sample is taken in every cycle in which
``fb_valid`` is high. Two ``fb_valid`` cycles must lie at least three cycles
apart (the highest feedback rate is 38.33 MS/s). Feedback samples are stored
only during a capture (section 8.3).

7. Host interface
=================

7.1 AXI4-Lite
-------------

The host port is an AXI4-Lite slave with a 16-bit byte address and 32-bit
data. Address bits ``[1:0]`` are ignored. One transfer is served at a time. A
write needs both its address and its data, which may arrive in either order or
together. ``s_axi_awready`` and ``s_axi_wready`` are high for one cycle with
the handshake of each. ``s_axi_bvalid`` and ``s_axi_rvalid`` stay high until
their handshake. Byte strobes apply to every writable location.

The port is idle from the ``clk_axi`` edge after a response handshake. At
each edge at which it is idle, it chooses a write if either half of one is
offered, else a read if one is offered. It then serves that transfer alone
until its response handshake. It chooses nothing at the ``clk_axi`` edges
from assertion edge 5 or 6 of a core reset up to release edge 3 or 4
(section 9.1), and at its next edge it chooses by the rule above. The order
is given in the following table.

.. table:: Write and read at an idle port

   ============================================ ========= ======================================================
   Offered at the edge                          Served    Other transfer
   ============================================ ========= ======================================================
   either half of a write, and any read address the write read address taken after the write response
                                                          handshake
   a read address and no half of a write        the read  neither half of a write taken before the read data
                                                          handshake
   ============================================ ========= ======================================================

Write data offered without its address is taken without waiting for the
address, and an address offered alone is taken in the same way, so the
port also serves a master that offers one half only after the other's
handshake. A read that waits behind a write returns the written value. A master must not
hold back the missing half of a write until a read is answered, because the
read then waits for the write and both transfers stall.

The responses are listed in the following table.

.. table:: AXI responses

   ========== ===== ===============================================================
   Response   Code  Given for
   ========== ===== ===============================================================
   OKAY       0b00  every access that takes effect
   SLVERR     0b10  an unmapped address, a write to a read-only location, a gain
                    table write while adaptation is active, and a transfer that
                    meets a core reset without taking effect (section 9.2)
   ========== ===== ===============================================================

A write answered with OKAY has taken effect, and one answered with SLVERR has
had none. A read answered with SLVERR returns zero.

7.2 Address map
---------------

The address map is given below. Offsets are byte addresses.

.. table:: Address map

   =============== ======= =========== ==========================================
   Range           Words   Access      Content
   =============== ======= =========== ==========================================
   0x0000–0x001F   8       see 7.3     register page
   0x0100–0x012F   12      read/write  shadow pre-equalizer taps 0 to 11
   0x0200–0x022F   12      read only   active pre-equalizer taps 0 to 11
   0x1000–0x13FF   256     read/write  gain table 0 (memory tap m = 0)
   0x1400–0x17FF   256     read/write  gain table 1
   0x1800–0x1BFF   256     read/write  gain table 2
   0x1C00–0x1FFF   256     read/write  gain table 3
   0x2000–0x2FFF   1,024   read only   reference capture, sample n at 0x2000 + 4n
   0x3000–0x3FFF   1,024   read only   feedback capture, sample n at 0x3000 + 4n
   =============== ======= =========== ==========================================

Tap t exists for t < ``EQ_TAPS``. An access to a tap address at or above
``EQ_TAPS``, or to any address not in the table, is unmapped. A gain table
word at offset 4b holds the entry for magnitude bin b.

7.3 Registers
-------------

The register page holds the following registers.

.. table:: Register page

   ====== ============ ====== ============================================================
   Offset Name         Access Reset
   ====== ============ ====== ============================================================
   0x00   ID           RO     0x4D58_02nn, nn = ``EQ_TAPS`` in hexadecimal
   0x04   CTRL         RW     0x0000_0000
   0x08   CMD          WO     reads as zero
   0x0C   STATUS       RO     0x0000_0000
   0x10   MU           RW     0x0000_0008
   0x14   NORM_GAIN    RW     0x0000_4000
   0x18   LOOP_DELAY   RW     0x0000_0000
   0x1C   SYM_COUNT    RO     0x0000_0000
   ====== ============ ====== ============================================================

The fields are listed below. Bits not listed read as zero and ignore writes.

.. table:: Register fields

   ============ ======== ============= =========================================================
   Register     Bits     Name          Function
   ============ ======== ============= =========================================================
   CTRL         0        DPD_EN        1: predistorter active; 0: bypass, output equals input
   CTRL         1        ADAPT_EN      1: continuous adaptation; 0: halt after the current block
   CTRL         2        TRIG_SEG      capture trigger: 0 the command, 1 the next segment start
   CMD          0        COMMIT        copy the shadow taps to the active taps
   CMD          1        CAPTURE       arm one capture, with no update
   CMD          2        ADAPT         run one adaptation block (capture and update)
   CMD          5        STREAM_START  1: clear STATUS.STREAM_START; 0: no effect
   CMD          6        OUT_LATE      1: clear STATUS.OUT_LATE; 0: no effect
   CMD          7        OUT_EMPTY     1: clear STATUS.OUT_EMPTY; 0: no effect
   STATUS       0        CAPTURE_BUSY  a capture is armed or storing
   STATUS       1        LMS_BUSY      the update engine walks a capture
   STATUS       2        ADAPT_ACTIVE  ADAPT_EN is set or a block is in progress
   STATUS       3        CAPTURE_DONE  a complete capture is in the capture memories
   STATUS       4        DP_BUSY       a symbol is held in the symbol register, or a sample is
                                       in the datapath or the output buffer
   STATUS       5        STREAM_START  a stream has started (sticky, section 7.5)
   STATUS       6        OUT_LATE      a sample was late at the DAC port (sticky, section 7.5)
   STATUS       7        OUT_EMPTY     the DAC asked faster than samples came (sticky,
                                       section 7.5)
   STATUS       31:16    BLOCKS        adaptation blocks completed, modulo 65,536
   MU           3:0      MU_SHIFT      step size μ = 2^−MU_SHIFT
   NORM_GAIN    15:0     G_I           normalization gain g, real part (14 fractional bits)
   NORM_GAIN    31:16    G_Q           normalization gain g, imaginary part
   LOOP_DELAY   11:0     DELAY         feedback loop delay T in ``clk`` cycles
   SYM_COUNT    31:0     COUNT         symbols accepted, modulo 2^32
   ============ ======== ============= =========================================================

CAPTURE_DONE is cleared when a capture is armed and set when both captures of
it are complete. ID bits ``[15:8]`` read 0x02 from release 1.2 on (0x01
before), so that software can tell that STATUS holds the delay-event flags of
section 7.5.

7.4 Pre-equalizer taps
----------------------

A tap word holds w_t with I in bits ``[15:0]`` and Q in bits ``[31:16]``. The
shadow and active taps reset to w_0 = 1.0 (0x0000_4000) and w_t = 0 for t > 0,
so the pre-equalizer passes samples unchanged after reset. CMD.COMMIT copies
all shadow taps to the active set at the next slot boundary, between two
samples. The write response to the command is returned after the copy, so a
tap write issued after that response always goes to the next commit.

7.5 Delay-event flags
---------------------

STATUS bits 5 to 7 hold the flags of the delay events of section 5.3. A flag
is set by its event and stays set until the host clears it or the core is
reset. Writing 1 to a CMD bit 5 to 7 clears the matching flag, and writing 0
leaves it. These bits act in every state of the block, also while a capture
or an adaptation block is in progress, when CMD.CAPTURE and CMD.ADAPT are
ignored (section 8.3). A CMD write clears its flags at one ``clk`` edge, the
clearing edge, after the ``clk_axi`` edge of its last address or data
handshake and before the ``clk_axi`` edge at which ``s_axi_bvalid`` rises. A
read of STATUS returns the flags as they stand in one cycle after the
``clk_axi`` edge of its read address handshake and before ``s_axi_rvalid``
rises, and it never clears them. STATUS bits 0 to 4, BLOCKS and SYM_COUNT are
read in the same cycle and show the state of up to two cycles before it.

The outcome wherever a flag meets another request, a reset or a change of
mode is given below.

.. table:: Delay-event flags against other requests

   ======================================= ==============================================================
   Case                                    Outcome
   ======================================= ==============================================================
   event at the clearing edge              the flag stays set
   event before or after the clearing edge cleared if the event set it before the clearing edge, and
                                           set if after. For an event between the write's last address
                                           or data handshake and its response the order is free.
   clear of one flag, event of another     the other flag is set, because each CMD bit acts on its own
                                           flag only
   STATUS read while an event arrives      a flag set at or before the ``clk_axi`` edge of the read
                                           address handshake is read as 1, and one set after
                                           ``s_axi_rvalid`` rises shows at the next read. In between the
                                           order is free.
   STATUS read                             no flag changes
   ``rst_n`` alone                         the flags are cleared just after assertion edge 6 (section
                                           9.1) and stay clear until an event after the release. The
                                           counts of section 5.3 restart, so the first stream after the
                                           release sets STREAM_START.
   ``rst_axi_n`` alone                     the flags are kept, and events set them during the reset. A
                                           CMD clear that has already passed to the core side is carried
                                           out without a write response (section 9.1). For a clear whose
                                           handshakes completed just before the host reset either outcome
                                           can occur, so software reads STATUS again after a host reset.
   both resets                             as ``rst_n`` alone
   standby entry and exit                  the flags are kept through standby (no symbols, adaptation
                                           halted). The events are detected and the flags clocked outside
                                           the unit clock gates, so the first event after standby sets
                                           its flag.
   test mode                               scan shift loads the flags like every other flip-flop. After
                                           test mode the host must clear them through CMD or reset the
                                           core before it reads them.
   ======================================= ==============================================================

8. Adaptation
=============

8.1 Capture trigger and alignment
---------------------------------

CMD.CAPTURE or CMD.ADAPT arms a capture before the command's write response
is returned. With TRIG_SEG = 0 the first sample that reaches the predistorter
input after the capture is armed is marked. With
TRIG_SEG = 1 the marked sample is the first sample of a segment-start symbol
that reaches the predistorter input after the capture is armed. The reference
capture stores the marked sample and the next 1,023 samples at the
predistorter input (reference sample n = 0 to 1,023).

The mark travels with the sample to its DAC handshake. The feedback capture
then stores the first feedback sample that arrives at least T cycles after
that handshake cycle (T = LOOP_DELAY.DELAY) and the next 1,023 feedback
samples. A feedback sample that arrives in cycle h + T, where h is the
handshake cycle, is stored. Program T between the arrival of the marked
sample's feedback and that of the sample before it, so the alignment does not
depend on the output-buffer occupancy or on the DAC phase.

A capture is complete only when all its reference and feedback samples have
arrived. Only ``rst_n`` ends a capture or block that waits for them.

8.2 Update
----------

After both captures of an adaptation block are complete, the update engine
walks them, one sample per slot, and updates the four gain tables (section
4.5 of the specification gives the arithmetic). A block ends when the walk
ends. With ADAPT_EN set, blocks repeat, each with a capture armed as by
CMD.ADAPT. Clearing ADAPT_EN stops after the current block.

The first update of a block is written within 30 cycles after both captures
are complete. With ADAPT_EN set, the next capture is armed within three cycles
after the block ends.

8.3 Access during adaptation
----------------------------

The outcome when requests meet on one address or resource is given below.

.. table:: Colliding requests

   ======================================= ====================================================
   Case                                    Outcome
   ======================================= ====================================================
   Host gain-table write while             SLVERR, no effect
   ADAPT_ACTIVE is set
   Host gain-table read of an entry that   returns the entry either before or after that
   an update is changing                   update, never a mix; the order is free
   Host gain-table write and predistorter  the read returns the entry before or after the
   read of the same entry                  write, never a mix. The order is free.
   Host capture read during a capture      returns the word stored at that index at the time
                                           of the read, from the current capture if it has
                                           reached the index, else from the previous one;
                                           the order is free
   Host tap write during a commit          cannot occur: the commit's response follows the copy
   CMD.CAPTURE or CMD.ADAPT while a        ignored (OKAY); the running capture or block
   capture or block is in progress         continues
   ADAPT_EN set while a capture armed by   ADAPT_ACTIVE is set at once, and the block arms
   CMD.CAPTURE is in progress              its own capture when that capture is complete
   MU, LOOP_DELAY or TRIG_SEG write        MU acts between two updates. LOOP_DELAY acts from
   during a capture or block               the next marked DAC handshake. TRIG_SEG acts from
                                           the next arming.
   NORM_GAIN write while LMS_BUSY is set   not allowed, because one update can then take a
                                           mix of the old and new gain
   Predistorter table read and update      the read at a sample sees every update written
   write on the same entry                 before it; an update's read sees the previous
                                           update, even for consecutive samples in one bin
   ======================================= ====================================================

9. Resets
=========

9.1 Reset timing
----------------

Each reset is asserted and released asynchronously at its port and acts just
after an edge of its own clock. Edges of ``clk`` are counted from the first
edge at which ``rst_n`` is sampled low (assertion edge 1) and from the first at
which it is sampled high (release edge 1). In mode ``shift``, and whenever
``test_mode`` is high, the port drives the internal reset directly.

The timing of each reset is given below.

.. table:: Reset timing

   ============= ============================================= ===============================================
   Reset         Logic cleared just after                      First active edge
   ============= ============================================= ===============================================
   ``rst_n``     assertion edge 6                              release edge 7
   ``rst_axi_n`` the second ``clk_axi`` edge that samples it   the third ``clk_axi`` edge that samples it high
                 low
   ============= ============================================= ===============================================

The core is in reset at every ``clk`` edge from assertion edge 7 up to and
including release edge 6.

The effect of each reset is listed below.

.. table:: Reset effects

   ============= =========================================================================
   Reset         Effect
   ============= =========================================================================
   ``rst_n``     clears the datapath, the output buffer, the register page, the taps, the
                 capture and update engines and the core side of the host bridge; memory
                 contents are kept. ``sym_ready`` and ``dac_valid`` are low. No AW, W or
                 AR handshake completes at an edge at which the core is in reset.
   ``rst_axi_n`` clears the AXI front end only: every AXI output is low. An access
                 that the core side has already started is completed there, and its
                 response is discarded.
   both          as both above
   ============= =========================================================================

The minimum length of each reset is given below. A shorter pulse may leave the
block in an undefined state.

.. table:: Minimum reset length

   ============= ============================
   Reset         Minimum low time
   ============= ============================
   ``rst_n``     8 cycles of ``clk``
   ``rst_axi_n`` 6 cycles of ``clk_axi``
   ============= ============================

The first access after a reset ends may be presented in the first cycle after
the port rises. It is then held off by the ready signals until the block is
ready to take it. After a core reset the first AW, W or AR handshake is at
release edge 7 at the earliest.

9.2 Transfers that meet a core reset
------------------------------------

A transfer meets a core reset when its first handshake has completed and its
response is not yet presented (``s_axi_bvalid`` or ``s_axi_rvalid`` low) at
assertion edge 1, or when its first handshake is at one of assertion edges 1
to 6. A response presented before assertion edge 1 stays until its
handshake. A transfer presented while the core is in reset is held off and
served after the release like any other. The outcomes are listed below.

.. table:: Transfers that meet a core reset

   ========================================== ===============================================================
   Transfer                                   Outcome
   ========================================== ===============================================================
   write, both halves taken before assertion  OKAY if the write took effect before the reset, else SLVERR
   edge 1                                     with no effect (either can occur)
   write, a half taken at assertion edge 1    SLVERR with no effect. A half still missing when the core
   or later                                   enters reset is taken only after the release.
   read                                       OKAY with the data as before the reset, or SLVERR with zero
                                              data (either can occur)
   ========================================== ===============================================================

A write is therefore never answered with OKAY without its effect, nor with
SLVERR with it. The core reset clears the register page, the taps and the
capture and update engines, so the effect of a register, tap or command write
does not outlast it. Only a gain table word, which the reset keeps, shows
after the reset whether a write took effect.

10. Memory BIST port
====================

The chip's BIST controller drives the ``bist_`` bus on ``clk``. ``bist_en``
selects the macros' own BIST inputs in every macro. ``bist_select[2:0]``
selects the macro for ``bist_men``: 0 to 3 are gain tables 0 to 3, 4 and 5 are
reference memories 0 and 1, 6 and 7 are feedback memories 0 and 1.
``bist_select[3]`` selects port B of a gain table. Every bus input is
registered once before it reaches a macro. The read data of every macro is
registered next to it, and the word of the selected macro and port is
registered again before ``bist_dout``. A read presented in cycle c returns
its data on ``bist_dout`` in cycle c + 4.

``bist_en`` must stay high for the whole test and must not change within four
cycles of a BIST access. The block holds every functional memory enable low
while BIST is enabled and for two cycles after either edge of ``bist_en``.
``bist_if`` is outside the core reset, so BIST runs while ``rst_n`` is held
low.
