.. ============================================================================
.. eco_r42.rst
.. Runs r40 to r42: spans of measured symbols
.. ============================================================================

=============================================
Runs r40 to r42: spans of measured symbols
=============================================

The change sets OUT_EMPTY when a measured symbol's first sample leaves four
cycles or more sooner after its offer than the stream's longest span
(interface document, section 5.3; design review V13 and S1 to S9), and
reads ``read_seen`` from the registered ask and ``dac_valid`` instead of the
handshake net. Against release 1.1 the patch now adds 62 flip-flops and
about 390 gates, against 29 and 193 in r39. Both revisions are laid out
again by the delay-event ECO on their release 1.1 bases, which no later
commit changed (run r33's record).

All three runs used one clean full clone, whose build folder was a copy of
r39's, so every base stage was up to date by its stamps. r40 and r41 were
``make -j2 eco-gds eco-b-gds`` and were stopped when the RTL changed after a
review. r42 was ``make -j2 eco-gds eco-b-gds`` of commit a8754b7 (04:55 to
06:59, exit status 0), then the clock stage of commit b51d21d by ``make
eco-gds`` and ``make eco-b-gds`` on the same build, and the sign-off recipes
``make signoff-reva`` and ``make signoff-revb-all`` of commit d63fc52.
Before the clock stage, the second round's ``6_1_fill`` files were renamed
``6_0_round2``, which is the name that the rounds write from b51d21d on, so
that make did not run the patch and the first two rounds again.

1. Runs r40 and r41
===================

r40 (commit bbd398d) stood at −0.912 ns after revision A's patch, on
``u_slot_seq.span_ref[0]``, whose new gates drove wires of up to 0.12 pF
with cells of size 1 before design repair on extracted parasitics. The
first round took those paths off the top, and the worst paths then ended at
scan-enable pins::

   u_clk_rst.u_gate_cap.u_cell/SCE (sg13g2_slgcp_1)    9.980   10.550   -0.571 (VIOLATED)

Each new flip-flop had joined the nearest leaf of the ``scan_en`` tree, and
38 new loads in ``slot_seq`` slowed its weak leaf buffers. From b5e4225 the
new flip-flops of a unit hang on one ``sg13g2_buf_4`` (specification,
section 13.4). The flow's SDC leaves ``scan_en`` free in the ECO rounds,
while the sign-off of the functional mode holds it at 0, so these paths
count in the rounds' slack and not in the sign-off's. r41 (b5e4225) reached
−0.822 ns after the patch, again on the span registers, and both runs were
stopped when the review changed the RTL (design review S2, S4, S7, S9).

2. Run r42
==========

The slack of the rounds, with ``scan_en`` free, is listed below.

.. table:: Worst slack at the slow and fast corners (ns) through the ECO stages of r42

   =================== ============= ============= ============= =============
   Stage               A setup       A hold        B setup       B hold
   =================== ============= ============= ============= =============
   after the patch     −0.587        −0.412        −0.344        −0.308
   after round 1       −0.103        +0.020        −0.286        +0.014
   after round 2       −0.091        +0.020        not read      not read
   after round 3       −0.095        +0.020        −0.285        −0.048
   =================== ============= ============= ============= =============

The first sign-off of revision A, on the database of round 2, passed slack
and failed two checks::

   FAIL  frozen       3 of 5 items passed, 468 s
           fail placement: 12 changes: _215069_ (removed), _215090_ (removed), _215098_ (removed), _215123_ (removed), _215137_ (removed) and 7 more
   FAIL  clocks       14 of 16 items passed, 501 s
           fail slew/func/typ_1p20V_25C: 333.57 ps (at most 150), u_slot_seq.span_ref[4]$_DFFE_PP0P_/CLK; 4 of 5523 pins over

The new synthesis builds the STATUS read cones from other gates, so the
patch removed 75 gates in both revisions and 5 repair cells in A and 12 in
B. The ``[frozen]`` except lists now hold these cells (commit d63fc52).
Every clock leaf near the 38 new flip-flops of ``slot_seq`` was at the
fanout limit of 8, so ``span_ref[3]`` to ``[5]`` and ``stream_start`` joined
``clknet_leaf_28_clk_regs``, whose buffer lies 316 to 369 um away among the
``lms`` flip-flops. Branches of up to 274 um passed. The clock stage
(specification, section 13.3) gives the new flip-flops beyond 250 um new
leaf buffers::

   [INFO FLW-0996] 6 new flip-flops lie more than 250 um from their clock leaf buffer
   [INFO FLW-0997] eco_clock_leaf_3 (sg13g2_buf_16) on clknet_4_2__leaf_clk_regs at depth 19 for 2 flip-flops of clknet_leaf_28_clk_regs

A first form that took every new flip-flop beyond 60 um found 52 of the 62
and was stopped. Revision A's second sign-off then passed every check.

Revision A: SIGNOFF PASS (31 passed), setup +0.017 ns, hold +0.020 ns,
port skew 0.357 ns, clock-pin slew 81.3 ps, 69,243 cells, 53.6%, IR drop
0.050%, 550 cells added, 80 removed, 1 resized, 0 moved; scan, four-state,
standby (13.18%), clear arcs and clock report passed. Revision B's sign-off
of the r42 layout ended with SIGNOFF FAIL (27 passed; routing, LVS,
parasitics and slack failed). Its reports were not read, so the cause is
open.
