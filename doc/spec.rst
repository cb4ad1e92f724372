.. ============================================================================
.. spec.rst
.. Mersing-EXC specification
.. ============================================================================

=========================
Mersing-EXC specification
=========================

1. Design
=========

Mersing-EXC is the ATSC 8-VSB exciter of a broadcast transmitter modulator. It
takes trellis-coded symbols at 10.762 Msym/s, maps them to levels, adds the
pilot, shapes and interpolates them by three with a fixed complex VSB filter,
corrects the linear channel with a programmable complex pre-equalizer, and
corrects the power amplifier with an adaptive memory-polynomial predistorter.
Complex baseband samples leave over a valid/ready port to the DAC at up to
38.33 MS/s, against the 32.29 MS/s line rate. An LMS engine updates the
predistorter's four gain tables from time-aligned captures of the reference
and of the feedback receiver's samples. A host configures the block over
AXI4-Lite.

The block is one flat level, ``mersing_exc``, built in IHP SG13G2 for 115 MHz
at the slow corner (1.08 V, 125 C). Ports, registers and formats are given in
the Mersing-EXC ports and host interface document. This document gives the
function, the arithmetic, the timing and the physical plan.

2. Clocks and slots
===================

``clk`` runs at 115 MHz (8.695 ns). ``clk_axi`` is ``clk`` divided by two in the
chip, so its rising edges coincide with rising edges of ``clk`` at the block's
pins. Every path between the two clocks is timed, and no data synchronizer
lies between them.

Samples move in slots of three ``clk`` cycles, counted by the slot phase 0, 1
and 2. The slot phase counter is free running from the release of the core
reset. One output sample per slot gives 38.33 MS/s. A symbol gives three
samples and so takes three slots.

3. Datapath
===========

3.1 Units
---------

The datapath units are listed below in data-flow order with their latencies.

.. table:: Datapath units

   ============== ======================================================= =========
   Unit           Function                                                Cycles
   ============== ======================================================= =========
   ``sym_in``     symbol register, valid/ready, level map and pilot       1
   ``vsb_filter`` complex RRC filter at +fs/4, polyphase by three         5
   ``pre_eq``     complex FIR, ``EQ_TAPS`` taps                           6
   ``dpd``        magnitude bin, four table reads, four products, sum     7
   ``dac_out``    four-entry output buffer, valid/ready to the DAC        1
   ============== ======================================================= =========

The latency from a symbol's handshake to ``dac_valid`` with its first sample
is 20 to 22 cycles, set by the slot phase at the handshake. The first symbol
of a stream is held to exactly 24 cycles (the Mersing-EXC ports and host
interface, section 5.1).

3.2 Valid samples and stalls
----------------------------

Every sample carries a valid bit. A slot with no symbol passes through as an
empty slot. The symbol delay line, the ``pre_eq`` delay line and the ``dpd``
memory taps and bins shift only on valid samples, so gaps in the symbol stream
do not change the output values.

The datapath advances every slot unless the output buffer is full. The slot
sequencer decides one slot ahead, from the registered occupancy of the output
buffer and the valid samples in flight, whether the next slot advances. That
registered decision drives the unit clock gates and register enables. The
output buffer holds four samples, which covers every sample that can complete
while a stall decision is in flight. The buffer's read side and occupancy
count are clocked by the ungated ``clk`` whenever the buffer is not empty, so
the DAC drains it during a stall.

3.3 Delay events
----------------

The delay events of the Mersing-EXC ports and host interface (section 5.3)
are detected in the units that hold the signals they need. Each source sends
a one-cycle pulse from a flip-flop to the flags, which sit beside the STATUS
read multiplexer in ``host_regs`` in the south band. The flags run on the
ungated ``clk`` of the host bridge with ``rst_core``, so they see every
event, also the first one after standby. The sources are listed below.

.. table:: Delay-event sources

   ================ ============ ==================================================================
   Pulse            Unit         High in the cycle after a cycle with
   ================ ============ ==================================================================
   ``late_wait``    ``dac_out``  ``dac_valid`` high and ``dac_ready`` low for the fourth cycle in
                                 a row
   ``ask_ahead``    ``dac_out``  ``dac_ready`` high, ``dac_valid`` low and the hold count at zero,
                                 or a DAC handshake with ``lead`` at one cycle or more
   ``stream_start`` ``slot_seq`` a symbol handshake with nothing in flight or buffered, the
                                 condition that loads ``first_hold``
   ``stall``        ``slot_seq`` the stall decision, a phase-2 cycle after which the next slot
                                 does not advance, or a long span
   ``out_empty``    ``slot_seq`` ``ask_ahead`` high, with a sample in flight, buffered or held in
                                 ``sym_in`` and ``first_hold`` at zero in the cycle that
                                 ``ask_ahead`` describes, or a short span
   ================ ============ ==================================================================

``dac_out`` counts the cycles of a wait in ``wait_count``, which stops at 4
and clears when the wait ends, so a wait of any length gives one
``late_wait``. The count L of section 5.3 of the interface document is
kept in 1/512 cycle, one cycle late, in the 11-bit ``lead_seen``, with the
ask and ``dac_valid`` of that cycle in ``ask_seen`` and ``valid_seen``,
whose AND is the handshake ``read_seen``. The combinational ``lead`` brings
it up to date. An ask adds 1,311 (the period
of 1,823, 3.5605 cycles, less the cycle that passes), up to 2,047, unless it
is a handshake with a lead of 512 or more, and every other cycle takes 512
away, down to zero. A handshake with ``lead`` at 512 or more raises
``ask_ahead``. The period lies 384 ppm under the 3.5619 cycles of a
rate-locked DAC, so such a DAC never reaches one cycle of lead at an ask,
while a DAC that gains one sample on its instants does, also when it never
finds the port empty. Because the count is registered, ``dac_ready``
drives only ``ask_seen`` and the last gate of ``ask_ahead`` besides the
head and the buffer, and no flip-flop reads the handshake net that selects
the head's next value. The detection flip-flops run on the free ``clk`` with
``rst_core``, because the ``dac_out`` gate is off while the buffer is empty,
which is exactly when an empty ask happens. The new gates of the wait count
and of ``ask_ahead`` and the ``ask_seen`` flip-flop read ``dac_ready``
through one buffer beside its existing loads (section 13.3).

``slot_seq`` takes ``stall`` from its decision (``next_advance`` low in
phase 2) and not from ``advance``, which is also low after a reset with
nothing in flight. It qualifies ``ask_ahead`` with ``in_stream_seen`` and
``hold_seen``, copies of its own state registered one cycle, so that all
three describe the same cycle. A held symbol is one that ``sym_in`` took in
an earlier cycle and has not released.
``dp_busy`` is not used, because it includes the symbol handshake of the
same cycle and would raise OUT_EMPTY at the handshake that starts a stream.

``slot_seq`` also measures the spans of section 5.3, one cycle late, from
``sym_accept`` (the registered symbol handshake of ``sym_in``), a registered
copy of ``sym_valid`` and ``read_seen``. ``offer_age`` counts the cycles of
the symbol on offer, ``pending`` counts the samples of the symbols taken
that the DAC has not taken (3 per symbol handshake, less 1 per DAC
handshake), and one measurement runs at a time. A symbol handshake with no
measurement running loads ``ahead`` with the pending samples in front of the
symbol's first sample and ``span`` with its age since the offer. Each DAC
handshake counts ``ahead`` down, and the one that finds it at zero takes the
symbol's first sample. ``span_ref`` holds F and ``span_min`` holds G, and
``anchored`` is low from a stream start until the stream's first measured
symbol has left. A short span raises ``out_empty`` and a long one ``stall``.
The span
registers saturate at 63. ``pending`` and ``ahead`` have five bits, more
than the samples that the symbol register, the seven ages and the buffer
can hold. The measurement needs no clock accuracy, because it compares the
DAC with the symbol stream. The 38 flip-flops run on the free ``clk`` with
``rst_core``, and at the line rate every third symbol is measured.

``host_regs`` sets OUT_LATE from ``late_wait`` or ``stall``. A CMD write
registers its bits 5 to 7 in the decode cycle in every state, and they clear
their flags at the next edge unless the flag's event arrives at that edge.

4. Arithmetic
=============

4.1 Conventions
---------------

All arithmetic is on two's complement integers. The operations below are used
in every unit. For a shift s > 0:

- round(v, s) = floor((v + 2^(s−1)) / 2^s), rounding halves up.
- sat16(v) limits v to −32,768 and 32,767.
- A complex product (a + jb)(c + jd) is exactly (ac − bd) + j(ad + bc),
  however it is computed. Three real products a slot (c(a + b), a(d − c) and
  b(c + d)) give the same result.

4.2 VSB filter
--------------

The filter has 48 complex coefficients h[k], k = 0 to 47, at the output rate of
three samples a symbol. The root-raised-cosine response with roll-off
β = 0.115 is

::

    r(u) = [sin(πu(1−β)) + 4βu·cos(πu(1+β))] / [πu(1 − (4βu)²)],
    r(0) = 1 − β + 4β/π.

With t = (k − 24)/3 in symbol periods,

::

    h[k] = r(t/2) / r(0) · exp(jπt/2).

The response r(t/2) has a Nyquist bandwidth of a quarter of the symbol rate,
and the factor exp(jπt/2) moves it up by a quarter of the symbol rate, which
places the pass band from 0 to half the symbol rate with the pilot at its
lower edge. The coefficients are held as hq[k], the integer nearest to 2048·h[k] in each
of I and Q (halves away from zero).

Output sample 3k + p (phase p = 0, 1, 2 of symbol k) is

::

    acc = Σ_{i=0}^{15} hq[3i + p] · s[k − i],
    y = sat16(round(acc, 3))

in I and Q, where s[k] is the mapped symbol of the Mersing-EXC ports and host
interface, section 3.1, and s[k − i] = 0 for a symbol before the first one
after reset.

4.3 Pre-equalizer
-----------------

With active taps w_t (14 fractional bits) and the filter output y,

::

    z[n] = sat16(round(Σ_{t=0}^{EQ_TAPS−1} w_t · y[n − t], 14))

in I and Q, with y[n − t] = 0 before the first sample after reset.

4.4 Predistorter
----------------

The magnitude bin of a sample x is

::

    a = max(|x_I|, |x_Q|) + floor(min(|x_I|, |x_Q|) / 2),
    bin(x) = min(255, floor(a / 64)).

With DPD_EN set, the output is

::

    v[n] = sat16(round(Σ_{m=0}^{3} x[n − m] · G_m[bin(x[n − m])], 14))

in I and Q, where G_m is gain table m and x[n − m] = 0, with bin 0, before the
first sample after reset. With DPD_EN clear, v[n] = x[n]. The delay line and
the bins shift with every valid sample in both cases. DPD_EN is changed only
while the datapath is idle (STATUS.DP_BUSY clear). A change while samples
flow takes effect at a sample boundary that is not specified, and every sample
that reaches the predistorter after the write response has the new setting.

4.5 Update
----------

An adaptation block walks the reference capture x[n] and the feedback capture
y[n], n = 0 to 1,023, in order. For each n:

::

    u = (y_I·4, y_Q·4),
    q = round(g · u, 14),                      g = (G_I, G_Q) of NORM_GAIN
    e = sat16(x[n] − q)                        in I and Q

and for each m = 0 to 3, with x[n − m] = 0 for n − m < 0 and b = bin(x[n − m]):

::

    p = e · conj(x[n − m]),
    s = 16 + MU_SHIFT,
    d = (r_I · 2^(s−16), r_Q · 2^(s−16)),
    G_m[b] = sat16(G_m[b] + floor((p + d) / 2^s))      in I and Q

where r_I and r_Q are the dither words of section 4.6, taken as unsigned
numbers. The product p and the sum p + d fit in 33 bits. Each update reads the
entry as left by every update before it, including the update of the previous
n in the same bin. The dither makes the expected update p / 2^s, so updates
below one LSB of the gain build up on average. With the dither, the mean of
each gain converges to within a few LSB of its optimum, while each entry
wanders about it by roughly 2^(MU_SHIFT/2) LSB rms. Rounding without dither
would stop once the magnitude of p fell below 2^(s−1).

4.6 Dither
----------

The dither comes from a 32-bit Galois LFSR R, set to 0xACE1_2468 by the core
reset. For every n of a walk, r_I = R[15:0] and r_Q = R[31:16] are taken, and R
then steps once:

::

    R = (R >> 1) XOR (0x8020_0003 if R[0] = 1, else 0).

The same r_I and r_Q serve all four tables at one n. R keeps its state from
one block to the next.

5. Memories and access slots
============================

5.1 Macros
----------

The block holds eight SRAM macros, listed below. Each sits behind a wrapper
that ties ``A_DLY`` and ``B_DLY`` high and carries the BIST pins.

.. table:: Memories

   ================= ================================= ===== =======================================
   Instance          Macro                             Count Use
   ================= ================================= ===== =======================================
   ``gain_ram0..3``  RM_IHPSG13_2P_256x32_c2_bm_bist   4     gain table m, port A ``dpd``, port B
                                                             update and host
   ``ref_ram0..1``   RM_IHPSG13_1P_512x32_c2_bm_bist   2     reference capture, even and odd n
   ``fb_ram0..1``    RM_IHPSG13_1P_512x32_c2_bm_bist   2     feedback capture, even and odd n
   ================= ================================= ===== =======================================

Sample n of a capture is at word n/2 (rounded down) of memory n mod 2.

5.2 Slot schedule
-----------------

Each memory port has fixed uses in each slot phase, so no two requests meet on
one port in one cycle. The phase given is the cycle whose ending clock edge
the macro samples the request at.

.. table:: Port schedule

   =============== ======================= ======================================= ========================
   Port            Phase 0                 Phase 1                                 Phase 2
   =============== ======================= ======================================= ========================
   gain port A     ``dpd`` read            idle                                    idle
   gain port B     update read             host read, or host write while          update write
                                                                                   adaptation is not active
   capture RAM     capture write           update read                             host read
   =============== ======================= ======================================= ========================

An update reads its entry in phase 0, registers the data in phase 1, and
writes the old value plus the update in phase 2, with the adder driving the
macro's write data directly. Address, MEN and WEN come from flip-flops. The
next update's read in the following phase 0 therefore sees the new value,
even when consecutive samples fall in one bin. Port A never reads in the
cycle of a port B write.

The feedback capture places each write in the next phase 0 through one
holding register and a pending flag for the pair of feedback memories. A bank
takes at most one sample every two slots and every phase 0 is free for
capture writes, so one entry is enough. Reference samples need no holding
register, because ``dpd`` presents each one in phase 2 and it is written in
the phase 0 that follows. Because even and odd samples go to
different memories, each capture memory sees at most one write every two
samples.

6. Adaptation control
=====================

A capture is armed by CMD.CAPTURE or CMD.ADAPT, or by continuous adaptation.
The mark is set on the trigger sample at the ``dpd`` input and travels with
that sample through the ``dpd`` pipeline and the output buffer. At that
sample's DAC handshake, the feedback capture starts a cycle count and stores
from the first feedback sample at count T or later (the Mersing-EXC ports and
host interface, section 8.1). The reference capture stores from the marked
sample on. Because the loop delay is counted in cycles from the handshake,
the alignment does not depend on the buffer occupancy, the DAC phase or the
phase of the feedback samples.

7. Clock gating and standby
===========================

The ``clk`` tree has one clock gate per unit, directly below the root buffers.
Every gate is an ``sg13g2_slgcp_1`` in a ``clock_gate`` wrapper, with its test
enable on ``scan_en``. Gate enables come from flip-flops one cycle ahead.

The gated groups and their enables are listed below.

.. table:: Clock gates

   =================== ===============================================================================================================
   Gate                Enabled while
   =================== ===============================================================================================================
   ``vsb_filter``      a valid sample is in the level map or the filter, and the slot advances
   ``pre_eq``          a valid sample is in the pre-equalizer, and the slot advances
   ``dpd``             a valid sample is in the predistorter, and the slot advances
   ``dac_out``         the output buffer is not empty or a sample is about to enter it
   ``lms``             a walk runs, or a host gain-table access is pending
   ``capture``         a capture is armed or storing, a walk runs, or a host capture read is
                       pending
   register bank       a host register write is pending, a command or commit is being carried out, or a symbol is accepted (SYM_COUNT)
   ``bist_if``         ``bist_en`` or either of its registered copies is high
   =================== ===============================================================================================================

The tree builder runs with the unit gates as sinks of ``clk``. It gives the
gates a trunk of their own from the root, grows the always-on registers'
tree beside that trunk, and grows a tree below each gate. The branches are
balanced by chains of delay buffers ahead of the shorter ones, and the
always-on branch, which holds few registers, gets the longest chain. Liberty's fanout limit of 8 binds every tree net.
The builder balances each gated tree on its own, from placement estimates,
and routing lengthens some trees more than others. The mean latency of each
gate's registers is therefore measured once the tree is built and again on
the routed and extracted design, and a gate whose registers arrive early is
clocked later by one to three delay cells ahead of its clock pin, chosen to
bring its mean nearest that of the latest group at the slow corner. A later
gate clock also leaves its enable path more time. On the routed design the
always-on registers would then arrive early, and with them the symbol
register, the output buffer's head and the BIST enable copies, which are
port registers. After each routed balance, delay cells ahead of the
always-on branch (the highest clock net below the root that reaches no
gate) bring its registers' mean to the mean of the gated groups. The macro
clock pins are driven by a buffer each (section 11.2). The
``clk_axi`` tree holds about 100 flip-flops and gets delay cells between its
port and its tree, so that its mean insertion delay matches that of ``clk``
at the slow corner and paths between the clocks see little skew. The gap is
closed again after each routed balance. The insertion delays are given in
the integration notes.

The unit gates are not opened for the core reset. Every flip-flop behind them
is cleared through its reset pin without a clock edge, and their enables are
cleared at the same edge (section 8.1), so the unit clocks stay stopped while
the core reset is asserted and no gated clock edge falls near its release.
The gate of ``bist_if`` is in no reset. The always-on part of ``clk`` holds
the slot sequencer, the symbol register and ``sym_ready``, the gate-enable
flip-flops, the memory enables, the output buffer's head and ``dac_valid``,
the delay-event detection of ``dac_out``, and the core side of the host
bridge with the delay-event flags. The memory enables, the head and
``dac_valid`` take their unit's gate enable as a register enable, so they
change exactly when their unit's clock runs.

Standby is the state with no symbols, adaptation halted and the host polling
STATUS. The standard-cell power in standby must be at most 15% of that at full
load with adaptation running.

8. Resets
=========

8.1 Synchronizers
-----------------

Each reset passes through two flip-flops of its own clock, which have no reset
themselves, for both its assertion and its release. The second stage of the
host synchronizer drives ``rst_host``. The core reset passes four more
``clk`` flip-flops without reset, and the last of them drives ``rst_core``.
The second stage of the core synchronizer is the early copy of the core
reset, which only the host front end uses (section 8.2). ``rst_core`` and
``rst_host`` each drive the reset pin of every functional flip-flop of their
domain through a buffered tree, and no other signal is combined with them.
Every reset edge inside the block therefore follows a clock edge of its own
domain, and its arrival at each flip-flop is checked by the recovery and
removal arcs. It never reaches a memory pin or the other domain between clock
edges. Paths from a reset pin through its flip-flop to a memory pin or into
the other domain must be timed with the preset and clear arcs of the
flip-flops enabled, because the timer leaves those arcs out by default. In
mode ``shift``, and with ``test_mode`` high, the ports drive ``rst_core`` and
``rst_host`` directly.

The ``rst_core`` tree reaches about 5,000 reset pins across the die and took
5.2 ns at the slow corner in run r16 (clock-tree database), so a clear arc through it cannot reach a port,
a macro enable or a clock gate within one cycle. The flip-flops that drive
those endpoints are cleared synchronously instead, with their reset pin tied
off. They are the output buffer's head and ``dac_valid`` (``dac_i``,
``dac_q`` and ``dac_valid``), every memory enable (``gain_a_men``, ``gb_men``
and ``cr_men``) and the gate enables of the datapath units, the update
engine and the capture unit. The register bank's gate enable stays on the
tree, because its flip-flop sits beside the gate and the timed clear arc
meets with margin. The synchronous clear is ``core_clear``, a further
flip-flop of the core synchronizer whose D is the OR of the second
and third delay stages. It rises just after assertion edge 5 and falls with
``rst_core`` just after release edge 6. Each of these flip-flops therefore
takes its cleared value at assertion edge 6, together with the flip-flops on
the reset tree, and leaves it at release edge 7, through ordinary timed
paths. With ``test_mode`` high the port drives ``core_clear`` as well.

Edges of ``clk`` are counted from the first edge at which ``rst_n`` is
sampled low (assertion edge 1) and from the first at which it is sampled high
(release edge 1). ``rst_core`` rises just after assertion edge 6 and falls
just after release edge 6, so release edge 7 is the first active edge of the
core. ``rst_host`` rises just after the second ``clk_axi`` edge at which
``rst_axi_n`` is sampled low and falls just after the second at which it is
sampled high. A flip-flop is cleared as its reset rises.

Pipeline, operand and buffer registers, whose reset value does not
matter, are cleared to zero as well, so that the only reset pins tied off are
those of the synchronizers, of the flip-flops with a synchronous clear and of
``bist_if``, which is in no reset (section 9.2). Each is loaded before its
value reaches an output. A clear that belongs to the function,
such as the restart of the reference taps at a new block, stays in the logic
ahead of the flip-flop.

The core reset alone clears the datapath, the registers and the update state
and leaves memory contents as they were. The host reset alone clears the AXI
front end.

8.2 Crossings
-------------

Every signal that crosses between the two domains comes from a flip-flop.
Each domain ignores the crossing while its copy of the other domain's reset is
asserted. The host reset reaches ``clk`` through two ``clk`` flip-flops
(``rst_host_core``). The core reset reaches ``clk_axi`` through one
``clk_axi`` flip-flop that samples the early copy (``rst_core_host``). Both
copies are used as logic conditions only.

Because the early copy leads ``rst_core`` by four ``clk`` cycles, the host
front end sees the core reset before the core is cleared and stops seeing it
before the core is released. It raises ``s_axi_awready``, ``s_axi_wready``
or ``s_axi_arready`` only at a ``clk_axi`` edge at which ``rst_core_host`` is
low, and the handshake then completes at the next ``clk_axi`` edge. In phase A
a ``clk_axi`` edge coincides with edge 1, and in phase B with edge 2. The
edges at the assertion are listed below for both phases.

.. table:: Core reset assertion at the host front end

   ================================================ ========== ==========
   Event                                            Phase A    Phase B
   ================================================ ========== ==========
   early copy rises                                 after 2    after 2
   ``rst_core_host`` rises                          after 3    after 4
   last ready raised                                at 3       at 4
   last address or data handshake                   at 5       at 6
   ``rst_core`` rises                               after 6    after 6
   request given up (``core_reset_applied``)        at 7       at 8
   ================================================ ========== ==========

The release can fall in either phase whatever the phase of the assertion. Its
edges are listed below.

.. table:: Core reset release at the host front end

   ================================================ ========== ==========
   Event                                            Phase A    Phase B
   ================================================ ========== ==========
   early copy falls                                 after 2    after 2
   ``rst_core_host`` falls                          after 3    after 4
   first ready raised                               at 5       at 6
   first address or data handshake                  at 7       at 8
   ``rst_core`` falls                               after 6    after 6
   ================================================ ========== ==========

No AW, W or AR handshake therefore completes at an edge at which the core is
in reset, that is from assertion edge 7 up to and including release edge 6.
Phase B leaves no spare edge at the assertion and phase A none at the release.

A write that sees ``rst_core_host`` before its request has crossed to the
core side is answered with SLVERR once both halves are in, and never reaches
the core side. A half still missing is taken only after ``rst_core_host``
has fallen. A request that has crossed to the core side is given up only on
``core_reset_applied``, a second ``clk_axi`` copy inside ``host_axi``, which
is first seen after ``rst_core`` has cleared the core side. A response that
the core side holds at a ``clk_axi`` edge up to assertion edge 6 is taken
there, and ``rst_core`` clears any other. A gain table write sets its write
controls and its response at one ``clk`` edge just before a ``clk_axi``
edge, and the macro writes on the ``clk_axi`` edge that takes the response.
``rst_core`` therefore clears both or neither, and a table write is answered
OKAY exactly when the macro has written it. The outcomes at the port are
given in the Mersing-EXC ports and host interface document, section 9.

8.3 Flip-flops without reset
----------------------------

The flip-flops that are in neither reset are listed below.

.. table:: Flip-flops without reset

   ==================================== ===========================================================
   Flip-flops                           Reason
   ==================================== ===========================================================
   reset synchronizer and delay stages  they produce the reset
   copies of the other domain's reset   a reset from their own domain would hide the other domain's
                                        reset for one or two cycles after its own
   ``bist_if``                          BIST runs while ``rst_n`` is held low
   ==================================== ===========================================================

9. Test
=======

9.1 Scan
--------

Scan is inserted after synthesis with eight chains, shifted at 25 MHz in mode
``shift``. In test mode the chip drives its test clock on both clock ports.
The ``clk_axi`` flip-flops form a chain of their own, under half the length of
the seven ``clk`` chains, so it still shifts every bit if the chip leaves its
divider running. No chain ends on a synchronizer's first stage, and each
first stage of the reset synchronizers and of the host reset's copy on ``clk``
is followed on its chain by its own second stage.

Every flip-flop is swapped for ``sg13g2_sdfrbpq_1`` before the power grid.
After the first global placement the ``clk`` flip-flops are ordered along
horizontal bands 40 um tall, west to east and east to west in turn, and the
order is cut into seven chains of equal length, so that each chain covers a
few adjacent bands. Release 1.2 inserts its 18 new flip-flops into chains 2
and 3 (section 13.4). In release 1.1 every ``clk`` chain held 765 or 766
flip-flops. The chains of release 1.2 are listed below.

.. table:: Scan chains

   ============== ==================== ============ ===========
   Chain          Ports                Clock        Flip-flops
   ============== ==================== ============ ===========
   0, 1, 4, 5, 6  ``scan_in[k]``,      ``clk``      765 or 766
                  ``scan_out[k]``
   2              ``scan_in[2]``,      ``clk``      776
                  ``scan_out[2]``
   3              ``scan_in[3]``,      ``clk``      773
                  ``scan_out[3]``
   7              ``scan_in[7]``,      ``clk_axi``  104
                  ``scan_out[7]``
   ============== ==================== ============ ===========

The chains are flushed in the project's scan shift simulation on the final
netlist, once with both clocks at 25 MHz and once with ``clk_axi`` at half
that rate.

9.2 Memory BIST
---------------

The memories are tested by the chip's BIST controller over the ``bist_`` bus
on the south edge, which drives the macros' own BIST inputs. ``bist_if``
registers ``bist_en`` twice and holds every functional MEN low while the port
or either copy is high, because the macro forbids any access in the cycle
before and after its BIST enable changes. ``bist_if``, its clock gate and the
BIST clocks of the macros are outside the core reset, so the chip can hold
``rst_n`` low during BIST.

10. Unit interfaces
===================

The signals between units are listed below. All are registered at their
source unless marked as combinational, and all are on ``clk``.

.. table:: Inter-unit signals

   ========================= ============== ================ ==========================================================================
   Signal                    From           To               Meaning
   ========================= ============== ================ ==========================================================================
   ``slot_phase[1:0]``       ``slot_seq``   all              slot phase 0, 1, 2
   ``ref_valid``             ``dpd``        ``capture``      a new sample enters the predistorter (one pulse, in phase 2)
   ``ref_data[31:0]``        ``dpd``        ``capture``      that sample, Q in ``[31:16]``, I in ``[15:0]``
   ``ref_seg``               ``dpd``        ``capture``      that sample is the first of a segment-start symbol
   ``ref_mark``              ``capture``    ``dpd``          combinational: mark that sample
   ``dac_mark_hs``           ``dac_out``    ``capture``      the DAC handshake of a marked sample (one pulse)
   ``dp_busy``               ``slot_seq``   ``host_if``      a symbol is held in ``sym_in``, or a sample is in the datapath or the output buffer
   ``sym_accept``            ``sym_in``     ``host_if``      a symbol handshake (one pulse)
   ``late_wait``             ``dac_out``    ``host_if``      a sample has waited at the port for four cycles in a row (one pulse)
   ``ask_ahead``             ``dac_out``    ``slot_seq``     ``dac_ready`` high with no sample at the port, outside the hold count, or a handshake ahead of the DAC's rate (one pulse)
   ``stream_start``          ``slot_seq``   ``host_if``      a symbol handshake starts a stream (one pulse)
   ``stall``                 ``slot_seq``   ``host_if``      the next slot is held (one pulse)
   ``out_empty``             ``slot_seq``   ``host_if``      ``ask_ahead`` during a stream, outside the first-sample hold (one pulse)
   ``dpd_en``                ``host_if``    ``dpd``          CTRL.DPD_EN
   ``mu_load``               ``host_if``    ``lms``          MU written: the update engine's own copy of MU_SHIFT loads at the same edge
   ``mu_value``              ``host_if``    ``lms``          the value written to MU_SHIFT
   ``taps[32*EQ_TAPS-1:0]``  ``host_if``    ``pre_eq``       active taps, tap t in bits ``[32t+31:32t]``
   ``gain_a_*``              ``dpd``        ``gain_ram``     port A read, phase 0
   ``gain_b_*``              ``lms``        ``gain_ram``     port B, update and host, phases 0 to 2
   ``cap_*``                 ``capture``    ``capture_ram``  capture memory ports
   ``bist_block``            ``bist_if``    wrappers         hold every functional MEN low
   ``*_clk_en``              units          ``clk_rst``      registered gate enables
   ``rst_core``              ``clk_rst``    ``clk`` units    synchronized core reset to the reset pins, active high
   ``rst_host``              ``clk_rst``    ``host_axi``     synchronized host reset to the reset pins, active high
   ``rst_host_core``         ``clk_rst``    ``host_if``      host reset seen on ``clk``
   ``rst_core_host``         ``clk_rst``    ``host_if``      early copy of the core reset on ``clk_axi``
   ========================= ============== ================ ==========================================================================

``host_if`` passes the four delay-event pulses to the flags in ``host_regs``
without registering them again.

11. Sizes and margins
=====================

11.1 Latency
------------

A symbol accepted in a given cycle starts its first slot at the next slot
boundary, which is 1, 2 or 3 cycles later. From that slot the pipeline
(level map, filter, pre-equalizer, predistorter and output register) takes 19
cycles to ``dac_valid``. The latency is therefore 20 to 22 cycles, within one
slot, and the datapath holds no queue that can fill without backpressure.
The predistorter reads its gain tables in phase 0 only, so a cycle saved
ahead of the read would not shorten the latency.

The first symbol of a stream is held to 24 cycles, and the stream's DAC
strobes follow from its first sample. Every later sample then reaches the
buffer at least two cycles before a delay of 24 cycles would bring it. A DAC
at the line rate strobes every 3.56 cycles while symbols arrive every 10.69
cycles, and rounding both to whole cycles moves a sample and its strobe by up
to one cycle each. The two cycles of reserve cover both, so no strobe finds
the buffer empty.

11.2 Memory read budgets
------------------------

Read data is registered near the macro, with no logic ahead of the register
except the select between the even and odd capture memories and, for the
update engine's port B read, the select among the four tables. Each macro
clock pin is driven by a buffer of its own after the tree. The budget of the
read register at the slow corner is given below (access at the macro's
smallest load and fastest clock slew, 5% late derate on it, 0.26 ns
uncertainty and 0.35 ns setup, with macro and register clocked alike).

.. table:: Read budgets at the slow corner

   ==================================== ============ =========== ============
   Macro                                Access (ns)  Derate (ns) Left (ns)
   ==================================== ============ =========== ============
   RM_IHPSG13_2P_256x32_c2_bm_bist      5.25 to 5.39 0.27        2.43
   RM_IHPSG13_1P_512x32_c2_bm_bist      6.38 to 6.52 0.33        1.23
   ==================================== ============ =========== ============

What is left covers the wire from the macro's pin to the register, the
select, and the skew between the macro's clock pin and the register's. The
read registers must sit near the macro's pin edge. The worst read path of
each macro type in the final databases of run r28, timed at the slow
corner with the sign-off's derates and extracted parasitics, is given below.

.. table:: Worst read paths of r28 at the slow corner (mode func, ns)

   ===== ============================================ ======= ====== ====== ======= ========
   Rev.  Path                                         Access  Skew   Wire   Select  Slack
   ===== ============================================ ======= ====== ====== ======= ========
   A     ``gain_ram2`` to ``u_lms.gain_rdata[5]``     5.57    0.25   0.55   1.39    +0.347
   A     ``ref_ram0`` to ``u_capture.walk_ref[10]``   6.82    0.22   0.55   0.38    +0.120
   B     ``gain_ram1`` to ``u_lms.gain_rdata[30]``    5.62    0.25   0.74   1.19    +0.309
   B     ``ref_ram0`` to ``u_capture.host_reference`` 6.76    0.31   0.67   0.28    +0.062
   ===== ============================================ ======= ====== ====== ======= ========

The skew column is the macro's clock arrival less the register's,
after the common path's pessimism is removed. The update engine's read
register takes the words of all four tables, so it cannot stand at any one
table's pins, and its select is the largest part of the path after the
access. In revision A its wire from ``gain_ram2`` is driven by two
``sg13g2_buf_4`` length buffers (0.55 ns). In run r21 two ``sg13g2_buf_1``
drove it, the wire took 1.58 ns and the path missed by 0.051 ns.

The macros ask for up to 1.0 ns of hold on their inputs at the slow corner,
against about 0.4 ns from a flip-flop's clock to its output. A later macro
clock would cover that hold on every input at once, but would take the same
time from the read paths above, so the hold is met by hold repair on the
macro inputs. After hold repair, the final databases of run r28 gave the
hold slack below at the fast corner on the paths from registers, worst pin
of each group. The paths from the BIST ports are timed with the port
budgets in the sign-off, whose hold slack over the whole design was
+0.025 ns (A) and +0.035 ns (B).

.. table:: Macro input hold at the fast corner (r28, mode func)

   ===== ====================================== ============ ==========================================
   Rev.  Input group                            Hold slack   Worst pin
   ===== ====================================== ============ ==========================================
   A     Functional data, address and enables   +0.052 ns    ``gain_ram0.u_macro/B_DIN[15]``
   A     BIST data, mask, address and enables   +0.064 ns    ``fb_ram1.u_macro/A_BIST_MEN``
   B     Functional data, address and enables   +0.053 ns    ``ref_ram0.u_macro/A_ADDR[6]``
   B     BIST data, mask, address and enables   +0.057 ns    ``fb_ram0.u_macro/A_BIST_BM[12]``
   ===== ====================================== ============ ==========================================

11.3 Reset length
-----------------

Every synchronizer and delay stage passes a reset pulse on at its own length,
so the minimum follows from what must see the pulse and not from the number
of stages. The early copy of the core reset must be high at one ``clk_axi``
edge, so that the host front end sees it, since a write that meets the core
reset is answered with SLVERR only from that copy. No clock edge is needed to
clear a flip-flop, so no unit gate has to open. The host reset must be seen
by the core side before its release, so that a crossing is ignored for its
whole length.

.. table:: Minimum reset length

   ============= =============================================================== ==============
   Reset         Edges needed                                                    Minimum
   ============= =============================================================== ==============
   ``rst_n``     1 ``clk`` (asynchronous edge), 2 ``clk`` (one ``clk_axi`` edge  8 ``clk``
                 in the early copy)
   ``rst_axi_n`` 2 ``clk_axi`` (synchronizer), 1 ``clk_axi`` (two ``clk`` edges  6 ``clk_axi``
                 for the core copy)
   ============= =============================================================== ==============

Each minimum holds one or more spare cycles beyond the edges listed.

11.4 Size
---------

The first synthesis at ``EQ_TAPS`` = 8 gave 63,806 logic cells and 75,686
placed cells. A tap costs about 2,600 cells against the 1,300 planned, because
the kit has no adder cells and every multiplier is a Booth array of about
1,000 to 1,700 cells. The update engine alone holds five complex products.
``EQ_TAPS`` is therefore set to 4, the value nearest 31,000 placed cells in the
accepted range, and the design is still about twice its planned size there
(54,543 logic cells and 60,936 placed cells).

11.5 Frozen outline
-------------------

The outline is derived from the placed design at ``EQ_TAPS`` = 4 (run r08 of the
project's run table), so that revision B is at 54% utilization, counting
standard cells and macros over the core. The areas are listed below.

.. table:: Areas for the outline

   ============================== ============
   Item                           Area (um2)
   ============================== ============
   Placed standard cells           861,898
   Macros (4 x 2P, 4 x 1P)         703,946
   Sum                            1,565,844
   Core of revision B at 54%      2,899,711
   ============================== ============

Revision B is 1.35:1 and revision A, the same height, 1.5:1. The core keeps
margins of 10.08 um on the west and 11.34 um on the south and north, so that
its edges fall on the site grid (0.48 by 3.78 um). The core height is
rounded to 387 rows and the core width down to whole sites, which leaves
east margins of 10.22 um in revision A and 10.11 um in revision B. The resulting
outlines are listed below.

.. table:: Frozen outline

   ======== ==================== ====================================== ============= ============
   Revision Die (um)             Core (um)                              Width:height  Utilization
   ======== ==================== ====================================== ============= ============
   A        2,228.30 x 1,485.54  (10.08, 11.34) to (2,218.08, 1,474.20)  1.50          48.5%
   B        2,005.47 x 1,485.54  (10.08, 11.34) to (1,995.36, 1,474.20)  1.35          53.9%
   ======== ==================== ====================================== ============= ============

The die areas are 3.310 mm2 for revision A and 2.979 mm2 for revision B. The
east strip is 222.83 um wide, 10% of revision A's width. Clock tree, repair
and hold buffers add to the placed cell area after this point, so the
utilization of the routed design is higher than these figures.

12. Floorplan
=============

12.1 Macro rows and the channel
-------------------------------

The predistorter reads all four gain tables on port A in phase 0 and sums
the four products in one adder tree. The update engine reads each table on
port B in phase 0, registers the entry in phase 1 and writes entry plus step
in phase 2, with the adder driving the macro's write data directly
(section 5.2). Both loops touch every table in every slot, so the four
tables face one channel and both units lie wholly inside it. The two gain
rows stand 500 um apart, the north row flush with the core's north edge
with its pins facing south and the middle row below it with its pins facing
north. Each row holds two tables 300 um apart, at x = 240.1 to 942.9 um and
1,243.3 to 1,946.1 um. The north row lies at y = 1,337.2 to 1,474.2 um and
the middle row at y = 700.3 to 837.2 um. The capture memories form a
row 40 um above the south core edge with their pins facing north, and the
band between the capture row and the middle gain row holds the rest of the
datapath, the host interface, the capture control and the BIST interface.

The flow places every register of ``dpd``, ``lms`` and ``dac_out`` in a
region that covers the channel over the whole core width. A combinational
cell joins the region when every register and macro pin in its fan-out
belongs to these units, with port A counted to ``dpd`` and port B to
``lms``. No path of the read-modify-write loop or of the adder tree
then leaves the channel, and the output buffer sits at the channel's east
end beside the ``dac_*`` pins. The BIST read registers of the gain tables
join the channel region and those of the capture memories the capture band,
so that each macro's read data is registered beside its row.

The regions' content is listed below from the global placement of run r16.

.. table:: Placement regions

   ======================================= ================ ================
   Item                                    Channel          Capture band
   ======================================= ================ ================
   Region (um)                             2,208.0 x 480.0  2,208.0 x 80.0
   Region area (um2)                       1,059,840        176,640
   Registers                               2,950            346
   Combinational cells                     32,055           1,216
   Cell area (um2)                         539,892          33,611
   ======================================= ================ ================

The cells outside both regions take 315,942 um2. The capture band holds the
capture unit's registers beside the capture row, because the capture read
data has the macro's access of about 6.5 ns behind it (section 11.2). Run r16
placed the floorplan as planned but did not route. The regions now steer
global placement only and are released before legalization, so that repair
and clock buffers of the units' nets are placed freely, and with the
passages of section 12.2 both revisions route and sign off from run r27 on
(the project's run records).

The region lies 10 um inside the rows' pin edges, which keeps the macro
keep-outs free for pin access.

12.2 Buses across the middle row
--------------------------------

Every signal between the channel and the south band crosses the middle gain
row. Metal1 to Metal4 are blocked over the macros and Metal5 runs east to
west, so a crossing net passes between the row's two tables or around one of
its ends. Every bus that crosses is launched and captured by flip-flops, so
its wire has nearly a whole cycle. The crossing buses are listed below with
the nets that cross the row in the placement of run r21, where fanout
buffers and splits add nets to a bus.

.. table:: Crossing buses

   ============================================ ===== ======================= ====================== ========
   Bus                                          Width From                    To                     Nets
   ============================================ ===== ======================= ====================== ========
   Equalized sample (``x_*``)                   34    ``pre_eq`` register     ``dpd`` bin and taps   38
   Reference sample (``ref_*``)                 34    ``dpd`` register        capture write register 34
   Walk samples (``walk_ref``, ``walk_fb``)     64    capture read register   ``lms`` operand regs   66
   Walk control, arm and capture mark           13    ``lms``, capture regs   capture, ``dpd`` regs  25
   Host requests, enables, step size, gain      87    register bank           ``lms``, ``dpd`` regs  130
   Host answers and status (from ``lms``)       51    ``lms`` registers       register bank          64
   BIST bus to the gain tables                  76    ``bist_if`` registers   macro BIST pins        170
   BIST read-back                               32    read registers by rows  ``bist_dout`` register 128
   Slot and stall control                       10    sequencer, buffer regs  unit registers         13
   Clocks, reset, ``scan_en``, chain links      n/a   ports, chains           every unit             10
   ============================================ ===== ======================= ====================== ========

The buses carry about 400 signals, and 678 nets cross the row after
placement. The clocks count one net for each clock and gate there, since
the trees are built later. The BIST bus fans out to all eight macros, so placement buffers
it on both sides of the row, and the read-back multiplexer combines the
four gain words after they cross. The longest crossing runs from a register
just above the capture row to a register near the north row, about 1.1 mm
upward and up to 0.8 mm along the row, 1.9 mm of wire. With an
``sg13g2_buf_4`` every 400 to 500 um, a buffered wire takes 0.65 to 0.7 ns a
millimetre at the slow corner with capacitance 12% above nominal, and the
wire resistance adds about 0.1 ns a millimetre. The longest crossing
therefore takes about 1.5 ns of the 8.695 ns period, which leaves about
6 ns for the flip-flops and the logic at either end.

The delay events of release 1.2 (section 3.3) add exactly two crossing nets,
both from flip-flops of ``dac_out`` at the channel's east end to the south
band. The signals between ``dac_out`` and the south band are listed below.

.. table:: Crossings between ``dac_out`` and the south band

   ================== ===== ====================== ============================== ============
   Signal             Width From                   To                             Release 1.2
   ================== ===== ====================== ============================== ============
   ``buffer_count``   3     ``dac_out`` occupancy  ``slot_seq`` stall decision    kept
   ``first_hold``     2     ``slot_seq``           ``dac_out`` hold count         kept
   ``late_wait``      1     ``dac_out`` flip-flop  ``host_regs`` OUT_LATE         added
   ``ask_ahead``      1     ``dac_out`` flip-flop  ``slot_seq`` OUT_EMPTY         added
   ================== ===== ====================== ============================== ============

Revision B has about two tracks for each crossing net (section 12.3), so no
other signal of the change crosses. The flags and the clear bits stay in the
south band, and the buffer through which the new gates read ``dac_ready``
lies in ``dac_out`` beside its existing loads, so it does not cross.

12.3 Passages
-------------

Metal2 and Metal4 run north to south on a 0.48 um pitch. The global router
keeps 35% of Metal2 and 85% of Metal4 for the crossing nets, so a micrometre of
passage gives it about 2.5 vertical tracks. The passages across the middle
row are listed below with their Metal4 tracks and the tracks that the
global router sees on both layers.

.. table:: Passages across the middle gain row

   ================================ ================= ============ ============== ============== =============
   Passage                          x (um)            Width (um)   Metal4 tracks  Routing tracks Revision
   ================================ ================= ============ ============== ============== =============
   West end                         10.1 to 240.1     230.0        479            575            A and B
   Between the tables               942.9 to 1243.3   300.4        625            750            A and B
   East end                         1946.1 to 2218.1  272.0        566            680            A
   East end                         1946.1 to 1995.4  49.3         102            123            B
   ================================ ================= ============ ============== ============== =============

Revision B offers 1,448 routing tracks across the row, 2.1 for each
crossing net, and the passage between the tables alone 1.1. With tables
160 um apart (run r20) that passage gave 400 routing tracks, and the global
router sent the other crossing nets around the row's east end, up to 2.6 mm
for a 310 um net (the project's run records). The passage carries a
placement blockage, so its tracks serve only the crossing nets, and their
repeaters stand at its mouths and in the rows next to it. Without the
blockage the placer filled the passage with logic.

A crossing net that the router takes round a row's end is several times
longer than the straight line that placement and the repair commands
estimate, so its driver was sized for a fraction of its load (run r22: an
``sg13g2_o21ai_1`` at 241 fF with a 3.56 ns slew, and memory read data pins
at up to 98 fF against their 64 fF limit). The ECO therefore reads the
extracted wires of every net and raises each buffer or inverter whose
output slew exceeds 1.0 ns at the slow corner, or whose net breaks a slew
or capacitance limit, to drive strength 8. Any other such driver gets an
``sg13g2_buf_8`` at its output pin, or an ``sg13g2_buf_4`` at a memory
pin, which takes over all its loads. Where the driver is already an
``sg13g2_buf_8`` or ``sg13g2_inv_8`` and a load still misses its limit, the
route's own resistance is the cause, so the missing loads get an
``sg13g2_buf_4`` of their own at their centre (run r23, revision B:
``gain_ram2`` BIST_BM pins at 0.70 ns against 0.595 ns).

A memory input's slew limit falls from 0.595 ns at slow to 0.476 ns at
typical, while the slew of a long wire falls only with its resistance and
capacitance, so such a pin misses first at typical (run r22: two BIST_EN
pins of ``gain_ram3``). The ECO does not time the typical corner and holds
memory inputs to 0.476 ns at slow instead. The timer lists no pin less than
about 1 fF over its capacitance limit as a violator, while sign-off does
(run r24: ``gain_ram3`` B_DOUT[12] at 64.77 fF against 64 fF), so memory
outputs are held to 90% of their limit.

Nets that the ECO's repair commands change lose their extracted wires and
are taken as wires of no length until they are routed and extracted again.
The repair commands therefore may use no buffer or inverter below drive
strength 4, except for hold, and repair setup with a margin of 0.1 ns,
twice the flow's. Hold repair keeps the same setup margin, because the
memories' data input hold otherwise filled the read-modify-write paths with
delay cells down to zero setup slack (run r24: six ``sg13g2_dlygate4sd3_1``
on the path into ``gain_ram2`` B_DIN[1], -0.051 ns after rerouting).

The delay cells that the clock tree stage's hold repair put on the
read-modify-write adders came with more hold slack than the memories need,
0.24 to 0.64 ns at the fast corner, because each one serves several data
bits (run r26: -0.046 ns into ``gain_ram1`` B_DIN[4]). Before its setup
repair the ECO steps every delay cell on a path within the 0.1 ns margin
down to a shorter one, ``sg13g2_dlygate4sd3_1`` to ``sd2`` to ``sd1``, as
long as the hold slack through it stays at 0.1 ns. In run r27 this
stepped down 83 cells in revision A's first round, and setup closed at
+0.104 ns.

The capture row spans x = 20.1 to 1,746.7 um and y = 51.3 to 242.7 um, with
about 10 um between the memories of each pair (10.08 and 9.60 um) and 40.3 um between the reference
pair and the feedback pair (x = 863.5 to 903.8 um). A placement blockage
keeps that gap free, so that the ``bist_`` bus climbs from the south pins
through it and past the row's east end, where 248.7 um lie clear of
revision B's east core edge.

12.4 Revision B
---------------

The macros lie at the same coordinates in both revisions. The gain rows end
at x = 1,946.11 um, 49.3 um from revision B's east core edge, and the capture
row ends at 1,746.66 um. The channel region and the capture band end at the
core's east edge, so in revision B both are 1,985.3 um wide and the
channel's utilization rises to about 57%. The ``dac_*`` pins take their heights from the channel and the ``fb_*``
pins from the south band, so both keep their heights and order when the east
edge moves.

12.5 Pins
---------

The pins are placed by edge from the macro rows, spread evenly over the
windows listed below, so that every pin outside the east edge keeps its
position in revision B. Positions run south to north on the west and east
edges and west to east on the north and south edges.

.. table:: Pin windows

   ======== ========================================= ======== ==========================
   Edge     Ports                                     Layer    Window (um)
   ======== ========================================= ======== ==========================
   West     ``sym_*``                                 Metal3   y = 683.3 to 727.9
   West     ``s_axi_*``                               Metal3   y = 297.1 to 653.6
   East     ``dac_*``                                 Metal3   y = 877.2 to 1,297.2
   East     ``fb_*``                                  Metal3   y = 302.7 to 640.3
   North    clocks, resets, ``scan_*``, ``test_mode`` Metal4   x = 40.0 to 200.1
   South    ``bist_*``                                Metal4   x = 40.1 to 1,726.7
   ======== ========================================= ======== ==========================

The ``dac_*`` window lies 40 um inside the channel, the ``fb_*`` window 60 um
inside the band above the capture row, and the north window 40 um clear of
the die corner and of the gain rows' west end. Every north and south pin
lies west of x = 1,995.36 um, revision B's east core edge.

13. Delay-event change as an ECO
================================

Release 1.2 adds the delay events of section 3.3 to the signed-off layouts
of both revisions of release 1.1 as a functional ECO. The RTL in ``rtl/`` is
release 1.2 and is the delivered design. ``mk/eco.mk`` synthesizes it once,
computes a patch for each revision with ``eco/delay_events/patch.py``, and
applies and routes that patch on a copy of the revision's final database.
The run record of release 1.2 gives the timing, cell and routing figures of
both revisions.

13.1 Base
---------

The base of each revision is release 1.1's layout of that revision, rebuilt
by the released flow from release 1.1's RTL. The synthesis stage extracts
that RTL and its file list from the release commit (``BASE_COMMIT``, 336d11c)
into ``build/base_rtl``, so the base does not depend on ``rtl/``. The stage
stops with a message when the commit is missing from the checkout's history,
as in a shallow clone, and when ``flow/`` or ``eco/revb/`` differ from the
release. A full clone is therefore needed. The run record compares the main
figures of the rebuilt base with those of run r29.

13.2 Patch
----------

The changed endpoints are found on generic gates, read from both versions of
the RTL after flattening and mapping to generic cells, ahead of any
optimization that reaches across the design. ABC maps the flat design as
one network, so a small change reshapes mapped logic far from it. A trial
with one added flag bit changed 3,220 register inputs in the mapped netlist
against 7 in the generic one.

Each signal is given a structural signature over the same leaves in both
netlists: ports, register and macro outputs, and constants. Buffers are
transparent, and one numbering serves both netlists, so equal numbers mean
equal logic. An endpoint (a register or macro input, or an output port) is
changed when it is new or its signature differs from the base's. The script
stops when a base register is missing from the new RTL, an output port
changes, or a pin other than the data input or enable of a base register
changes, because the patch rewires register data inputs only.

Synthesis merges registers that it proves equal, and which of them survives
can differ between the base and the new synthesis (this change:
``u_lms.table_update[2].partial_low[24]`` in the base and ``[25]`` in the
new synthesis). A register that is unchanged on generic gates and present
in only one mapped netlist is taken as such a survivor. The layout keeps the
base's, the patch record lists both, and the script stops if a changed cone
reads the new survivor.

The changed cones are copied from the new mapped netlist, which is
synthesized with the base's settings. From each changed endpoint back
towards its leaves, a signal whose mapped signature matches a base signal
that the layout still carries is taken from the layout. Such a signal is a
port, a register output, or the output of a gate that kept its name through
the base's layout. Every other gate is copied under a new name
(``eco_N``), and its inputs are resolved in the same way. A constant input
is tied by a new tie cell.

Each revision's patch is computed against its own layout netlist, because
revision B's base holds other repair and hold cells than revision A's. The
patch of this change is listed below.

.. table:: Patch of the delay-event change

   ========================================= =========== ===========
   Item                                      Revision A  Revision B
   ========================================= =========== ===========
   Registers added                           29          29
   Gates copied                              193         193
   Register data inputs rewired              5           5
   Dead cells removed                        72          79
   ========================================= =========== ===========

The rewired inputs are ``u_host_if.u_host_regs.response_data[5]`` to
``[9]``, the read data bits of the three STATUS flags and of the two ID bits
that change. The dead cells are the part of the base's read multiplexer that
served only those five bits, 67 gates in both revisions, with the buffers
and delay cells that repair had put on it (5 in revision A and 12 in
revision B).

13.3 Placement and routing
--------------------------

New cells are placed by the rules below, in free sites beside their drivers
and loads. Every base cell is locked while the new cells are legalized.

.. table:: Placement of new cells

   ================================== =====================================================
   Cell                               Position
   ================================== =====================================================
   Register with placement peers      mean of the peers, the base registers of its own
                                      unit whose data inputs read the most of the same
                                      registers, macros and ports
   Register whose D reads a base      mean of that signal's existing loads
   signal directly
   Cell that reads an input port      beside the load of that port nearest its pin
                                      (``dac_ready``)
   Other cell                         mean of its neighbours, where a base signal stands
                                      at the mean of its existing loads
   Cell of a cone with no fixed       starts at the mean of its neighbours that have a
   neighbour                          position, spreading out from the fixed cells
   Cell that falls on a macro         moved 12 um past the nearest edge of the macro
   Cell within 10 um of the worst     legalized again with that band as a placement
   paths from a changed input port    blockage, unless it has a pin on one of their nets
   ================================== =====================================================

The worst setup path of release 1.1 in revision A runs from ``dac_ready``
to ``u_dac_out.head[5]``. The new gates that read an input port on one net
therefore share one ``sg13g2_buf_1``, placed among them beside the port's
nearest load, so that ``dac_ready``'s net gains a single pin. The four worst
setup paths from such a port keep their cells and wires as in the base, so
new cells that are not connected to them keep 10 um clear of the lines
between their cells, where legalization would take their wires' room and
detailed routing would take their nets another way. The run record gives
that path's slack in both revisions before and after the change.

A base signal may reach its loads through repair and clock buffers. A new
load joins the net of that buffer tree that passes nearest to it. A clock
pin joins only a leaf net that drives flip-flop clock pins and has fewer
than 8 loads. Gates of the base whose outputs no longer reach any load are
then removed, from the rewired pins back towards the registers, with the
antenna diodes on their nets. Registers, latches, clock gates and macros are
never removed.

Design repair then runs on the nets whose pins changed, with the limits of
the base flow's own ECO stage: 10% margins on slew and capacitance, wires of
at most 400 um, and the buffers and inverters of sizes 1 and 2 and the delay
cells left out. Only new cells and base cells on those nets may change. A
base cell that a repair resizes is put back at its own origin and locked
there. Where the larger cell would overlap a macro, a locked cell or another
base cell, it gets its base cell again, and the next round's timing shows
the cost. Only the changed nets lose their wires, and global routing is
incremental. Detailed routing then routes them, with up to three rounds of
antenna repair, and fill is placed again.

Two rounds of setup and hold repair follow on parasitics extracted from the
routed database at the slow and fast corners. Each round may change the
cells added by the patch or an earlier round and the base cells on their
nets, under the same rule for resized base cells, and routes the changed
nets again. Its margins are twice the flow's, because the nets that a round
changes are seen without wires until the next extraction. The flow's SDC
leaves ``scan_en`` free in these rounds, so their slack includes the
scan-enable paths, which the sign-off of the functional mode holds at 0.

Where every clock leaf near a unit is full, a new flip-flop joins a leaf
whose buffer lies far away, and a long branch can exceed the clock-pin
slew limit of 150 ps at the typical corner. After the second round, new
flip-flops more than 250 um from their leaf buffer therefore get a new leaf
buffer of the old leaf's cell, placed among up to 8 of them within 60 um of
each other and driven from a trunk net with room at the old leaf's depth,
so that their clock arrives as through a sibling leaf. Every other cell is
locked while the new buffers are legalized, and only the changed nets are
routed again.

A third round of repair follows. A base path that ends on the scan input of
a new flip-flop can still miss hold after routing, since the rounds repair
hold only on the nets of new cells. A last stage (``hold.tcl``) therefore
takes each endpoint with negative hold slack, frees only the nets of its
worst hold path, inserts hold buffers there with the flow's hold margin of
0.05 ns and routes the changed nets; with no such endpoint it passes the
database through. It writes ``6_1_fill``, from which the base flow's report
and GDS stages take over.

The antenna check of the router sees an SRAM input as the gate area of its
pin alone, while the macro's own wire behind the pin takes up to 41% of the
kit's ratio limit. ``make antenna-strict`` checks each final GDS with a copy
of the kit's antenna deck in which a diode or driver counts only from the
metal that joins it, with the metal and gates inside the SRAMs. The ECO
puts no antenna diodes in: a diode beside every SRAM input and every gate
that an SRAM output drives (``diodes.tcl``, with the repair round
``settle.tcl``) cleared every SRAM pin of this check, but broke the slew,
capacitance and setup limits of both revisions, and is not part of the
build. The nets that break the ratio are open items of the README.

13.4 Scan
---------

The new flip-flops are scan flip-flops of the same function
(``sg13g2_sdfrbpq_1``). The flip-flops of each unit are stitched, in name
order, into the ``clk`` chain just ahead of the nearest base flip-flop of the
same unit on the same clock tree. Their scan enables hang on one new
``sg13g2_buf_4`` per unit, placed among them, which reads the net of the
``scan_en`` tree with the least arrival plus 1 ns a millimetre of distance
(plus 0.3 ns for a net at the fanout limit), so that the tree gains one
load per unit. A reset synchronizer is never taken, so
that no chain runs through one. Revision A writes its insertion points to
``eco_scan.txt``, and revision B inserts at the same points, so both keep
the same names and chain order. The insertion points of this change are
listed below.

.. table:: Scan insertion of the new flip-flops

   ========================= =========== ============================================ ====== ============
   Unit                      Flip-flops  Inserted ahead of                            Chain  Length
   ========================= =========== ============================================ ====== ============
   ``dac_out``               18          ``u_dac_out.head[4]``                        3      766 to 784
   ``host_regs``             6           ``u_host_if.u_host_regs.response_data[21]``  2      765 to 809
   ``slot_seq``              38          ``u_slot_seq.age[2]``                        2      (with ``host_regs``)
   ========================= =========== ============================================ ====== ============

The chain table of the views is traced from the final database, so it and
the scan shift simulation take the new order.

13.5 Sign-off
-------------

Each revision is signed off with its own configuration, which holds the
limits of release 1.1. The checks that concern the change are listed below.

.. table:: Sign-off checks of the change

   ============================= ======================================== ================================================
   Check                         Reference                                Compared
   ============================= ======================================== ================================================
   ``[frozen]``                  release 1.1's final database of the      placement, pins, pin order and outline, with
                                 same revision                            the removed cells listed by name from the patch
                                                                          record and resized base cells in place
   Equivalence                   synthesis of the new RTL                 final netlist, register by register, with
                                                                          ``scan_en`` low
   RTL match                     new RTL                                  final netlist, register by register
   ``compare_revisions.py``      revision A's final netlist and chain     register names, scan and plain flip-flops,
                                 table                                    chain tables row by row, and every scan
                                                                          flip-flop of revision A in a chain
   ``compare_pins.tcl``          revision A's pins                        revision B's pins (section 12.5)
   ============================= ======================================== ================================================
