.. ============================================================================
.. eco_r39.rst
.. Runs r34 to r39: lead count of the DAC's asks
.. ============================================================================

=================================================
Runs r34 to r39: lead count of the DAC's asks
=================================================

The change sets OUT_EMPTY for a DAC handshake with a lead of one cycle or
more over a period of 3.5605 cycles, counted over every ask (interface
document, section 5.3; design review V12 and L1 to L6). It replaces the
handshake history of release 1.2's first form with an 11-bit count, so the
patch adds 29 flip-flops and 193 gates to release 1.1's layouts, against 18
and 115 in r33. Both revisions are laid out again by the delay-event ECO on
their release 1.1 bases, which this build machine built at commit 370756d
(run r33's record) and which no later commit changed.

Runs r34 to r37 are ``make -j2 eco-gds eco-b-gds`` in a clean full clone on
a copy of r33's build folder, whose stamps found every base stage up to
date. Runs r38 and r39 are ``make -j2 signoff`` in a clean full clone on a
copy of the previous run's build folder, which rebuilt both revisions from
the patch stage on. r39, of commit 9068960, started at 00:59:18 and ended
at 02:50:56 with exit status 2, from revision B's sign-off.

1. Runs r34 to r38
==================

The runs are listed below with what stopped them.

.. table:: ECO runs of the lead count

   ===== ======== ================================== ============================================
   Run   Commit   Result                             Cause
   ===== ======== ================================== ============================================
   r34   1901efd  A: −0.013 ns setup after round 2,  the 12-bit count was selected by the
                  stopped                            handshake, so its next value hung on
                                                     ``dac_ready``'s handshake gate
   r35   d3e73d5  patch stopped on both revisions    a base register missing from the new
                                                     synthesis
   r36   09f59f0  A: −0.281 ns setup after round 1,  the count's cone had no fixed neighbour
                  stopped                            and started 1.1 mm west of ``dac_out``
   r37   1960e5b  A: −0.010 ns, B: −0.035 ns setup   new cells legalized on the worst path from
                  after round 2, finished            ``dac_ready``
   ===== ======== ================================== ============================================

r34. After the patch, revision A's worst path ended at a scan-enable pin of
``u_dac_out.head[11]`` (−0.177 ns); the first round brought it to −0.012 ns
on ``dac_ready`` to ``u_dac_out.head[5]``, and the second left −0.013 ns.
All twelve bits of the count were selected by the handshake, so its next
value was a multiplexer on the base's handshake gate. The count is now
registered one cycle late with the ask and the handshake (specification,
section 3.3), and ``dac_ready`` reaches two flip-flops and the last gate of
``ask_ahead`` (design review L5).

r35. The patch script stopped on both revisions::

   patch: registers of the base missing from the new synthesis: u_lms.table_update[2].partial_low[24]$_DFF_PP0_

Of two equal registers the base synthesis kept ``partial_low[24]`` and the
new one ``[25]``. The script now takes a register that is unchanged on
generic gates and held by only one mapped netlist as such a merge survivor
(specification, section 13.2). The same run showed that bit 0 of the
12-bit count in 1/1,024 cycle reached nothing, and synthesis removed it, so
the count became 11 bits in 1/512 cycle with the same behaviour.

r36. After the first round revision A stood at −0.281 ns, on scan-enable
pins of the host registers::

   u_host_if.u_host_regs.shadow_taps[92]$_DFFE_PP0P_/SCE (sg13g2_sdfrbpq_1)   10.989   11.288   -0.299 (VIOLATED)

The count's flip-flops and gates read only each other and the registered
ask and handshake, so none had a fixed neighbour, and they started at the
mean of all new cells, near x = 1,000 um. Their scan-enable pins then
joined the ``scan_en`` branch of the host registers, whose nets driven by
``sg13g2_buf_1`` grew from 0.026 to 0.087 pF and from 0.030 to 0.104 pF. A
cell of such a cone now starts at the mean of its neighbours that have a
position, spreading out from the fixed cells (u_dac_out.lead_seen at
x = 2,089 um in r37).

r37. Revision A ended at −0.010 ns and revision B at −0.035 ns, on
``dac_ready`` to ``u_dac_out.head[5]`` and ``head[4]``. The count's cells
were legalized at x = 2,089 to 2,106 um, y = 828 to 870 um in revision A,
on the cells of that path (``_119115_`` at 2,083.7, 858.1 um,
``_119133_`` at 2,107.7, 865.6 um), and detailed routing took the path's
net ``_032592_`` another way (26.1 fF in r33, 28.0 fF in r37). The path's
cells are base cells and keep their size. A third round that resized the
base cells of the failing paths in place where the larger cell fitted
(6 buffers) gave −0.012 ns and was not kept. The patch stage now moves every
new cell that has no pin on the nets of the four worst setup paths from a
changed input port, and that lies within 10 um of a line between two of
their cells, just outside that band, and legalizes it again::

   [INFO FLW-0994] pass 0: 70 new cells moved out of 41 bands of the port paths
   [INFO FLW-0994] pass 1: 16 new cells moved out of 41 bands of the port paths
   [INFO FLW-0994] pass 2: 9 new cells moved out of 41 bands of the port paths

r38 (``make -j2 signoff`` of commit 3041fd4, started as the release run)
moved those cells just outside the bands and legalized them again, three
times. Revision A reached +0.030 ns setup and +0.022 ns hold, but
legalization put 36 of B's 62 moved cells back into the bands, and B ended
its second round at −0.054 ns on ``dac_ready`` to ``u_dac_out.head[4]``::

   [INFO FLW-0994] pass 2: 36 new cells moved out of 48 bands of the port paths

B's stages were stopped there. A's sign-off run failed in one group only,
whose copies of the project ran out of disk space on the build machine::

   ERROR faults       9 of 17 items passed, 188 s
           error plain_flop: the project could not be copied: [Errno 28] No space left on device

The bands are now placement blockages during one legalization of those
cells, with every other cell locked, and are removed afterwards::

   [INFO FLW-0994] 70 new cells off the port paths lay in 41 bands around them, 0 after legalization
   [INFO FLW-0994] 62 new cells off the port paths lay in 48 bands around them, 0 after legalization

Older build folders were deleted to free the disk before r39's sign-off.

2. Run r39
==========

Revision A gave SIGNOFF PASS with the ``[frozen]`` table against its
release 1.1 database. Revision B missed setup on the same path family::

   SIGNOFF PASS mersing_exc: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF FAIL mersing_exc_revb (not signed off): 30 passed; failed: slack; not applicable: rebuilt, levels, record
   fail setup/func/slow_1p08V_125C -0.031231 ns (at least 0), dac_ready to u_dac_out.head[4]$_SDFFE_PP0P_/D; 1 of 12406 endpoints miss, by 0.03123 ns in all

Revision A's worst setup path after each stage is listed below with r33's
and r37's, as the ECO rounds report it (revision B's in the second table).

.. table:: Worst setup slack at the slow corner (ns) through the ECO stages of revision A

   =================== ======== ======== ======== ========
   Stage               r33      r37      r38      r39
   =================== ======== ======== ======== ========
   after the patch     +0.002   −0.009   +0.040   +0.003
   after round 1       +0.026   −0.009   +0.030   +0.005
   after round 2       +0.026   −0.010   +0.030   +0.005
   sign-off            +0.026                     +0.003
   =================== ======== ======== ======== ========

.. table:: Worst setup slack at the slow corner (ns) through the ECO stages of revision B

   =================== ======== ======== ======== ========
   Stage               r33      r37      r38      r39
   =================== ======== ======== ======== ========
   after the patch     −0.071   −0.120   −0.149   −0.148
   after round 1       +0.049   −0.036   −0.052   −0.030
   after round 2       +0.049   −0.035   −0.054   −0.031
   sign-off            +0.049                     −0.031  
   =================== ======== ======== ======== ========

In revision B the band took the new cells off the path (62 cells moved,
none left), yet the slack after the patch stayed at −0.148 ns, against
−0.071 ns with r33's smaller patch. B's worst path runs from ``input946``
through ``_119104_`` (``sg13g2_nand2_2``) and ``_119106_`` to ``_119108_``
and ``_207637_``. The net of ``_119106_`` carries the handshake, and the new
``read_seen`` flip-flop reads it through the hold delay cell
``hold35871``, which the ECO's hold repair added, with ``read_seen`` placed
at (1,858.1, 903.4) um, 50 um from ``_119106_`` (1,889.3, 854.3 um). In
revision A the same flip-flop reads the same net through ``hold36103``,
but there ``_119106_`` is not on the worst path. That load is the likely
cause of B's miss, and it was not measured in this run.

3. Figures
==========

The sign-off figures of r33 (release 1.2 before the lead count) and r39 are
listed below.

.. table:: Sign-off figures of r33 (first form of the change) and r39

   ============================ ============ ============ ============ ============
   Figure                       A, r33       A, r39       B, r33       B, r39
   ============================ ============ ============ ============ ============
   setup slack (ns)             +0.026       +0.003       +0.049       −0.031
   hold slack (ns)              +0.019       +0.022       +0.035       +0.037
   clock port skew (ns)         0.346        0.341        0.314        0.315
   clock-pin slew (ps)          75.3         75.3         69.9         69.9
   placed cells                 68,860       68,960       69,041       69,140
   utilization                  53.4%        53.5%        59.5%        59.6%
   static IR drop               0.050%       0.049%       0.058%       0.058%
   logic cells (sign-off)       54,730       54,609       54,730       54,609
   registers                    5,479        5,490        5,479        5,490
   cells added                  158          263          161          267
   cells removed                69           72           71           79
   cells resized                0            0            1            0
   cells moved                  0            0            0            0
   nets routed again            577          716          601          793
   standby ratio                12.66%       12.76%       12.12%       12.23%
   ============================ ============ ============ ============ ============

Revision A's clear-arc timing passed (worst 0.643 ns, hold, fast), and its
clock report gives a tolerated lag of 0.357 ns and lead of 0.043 ns of
``clk_axi`` at the fast corner::

   pins     clk_axi may lag clk by 0.357 ns and lead it by 0.043 ns

The logic cell count falls by 121 from r33, although the patch adds 11
flip-flops and 78 gates more, because ABC maps the flat design as one
network. The patch copies only the changed cones.

4. Bench and checks of the change
=================================

The events run (``+test=standby +next=events``) holds the new fast-stretch
case. On the RTL of 9884ca8 it fails::

   BENCH FAIL: 367797.3 ns, cycle 42295: fast stretch every 3.000 cycles at DAC phase 2 (remainder 400): every sample after the stretch (88) left one DAC period early and STATUS reads 00000000, no delay-event flag set

with 21 of 27 stretches moving the delay and 4 flagged, and on the new RTL
all 12 runs pass. A cycle model of section 5.3 of the interface document
and the RTL, driven by the same 480 random DAC patterns with fast
stretches, extra asks, missed instants and held-high runs, gave the same
handshakes, events, flags and count at every handshake, and the same
comparison against the model of the old rule failed on 30 of 30 patterns.
Six hand mutants of the count (threshold, period, limit, decrement, the
add on an event handshake, asks counted as handshakes) fail the events run.
The CI run of commit f397eb3 (``.ci/run`` with an empty HOME) passed with
the mutation bars at 100% (30 of 30) and 95% (control).

5. Not run or not checked
=========================

- Revision B is not signed off (setup −0.031 ns, signoff/pending). Every
  own script of revision B passed in r39 (standby 12.23%, clear arcs worst
  0.643 ns, REVISIONS PASS with 5,490 registers in each revision).
- ``signoff run --release`` was not run on r39's build.
- The bases were reused from the build of commit 370756d and were not
  compared file by file with r29's.
- The floorplan check's chain rule fails on the final databases, since the
  new flip-flops lengthen chains 1 to 3 to 771, 770 and 784.
- Mutant 94 of the draw (``u_capture.cap_ack`` stuck at 0 in the phase-0
  branch) survives again in both revisions. It is equivalent (run r33's
  record), so it has no test.
