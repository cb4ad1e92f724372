.. ============================================================================
.. placed_timing.rst
.. Placed timing of the first RTL at the slow corner
.. ============================================================================

=======================================
r02, r03: placed timing at slow corner
=======================================

Timing was read on the placed design of r01 (RTL 6dc3482, 8 taps) with the
``func`` constraints, scan flip-flops, unit clock gates, 5% derates and
0.26 ns setup uncertainty, ideal clocks and placement parasitics
(``make report-placed``).

After the stock placement, which repairs only slew, capacitance and fanout,
the worst path ran from ``u_slot_seq.slot_phase[0]`` to the ``u_dpd`` delay
line. Its logic is a few gates deep, but each fanout stage was an
``sg13g2_buf_1`` of about 1 ns::

     4    0.267    1.368    1.161    4.034 v fanout11657/X (sg13g2_buf_1)
     4    0.239    1.222    1.338    5.372 v fanout11656/X (sg13g2_buf_1)
     2    0.045    0.774    1.002    6.374 ^ _180229_/Y (sg13g2_nor2_1)
    ...
                                   -17.607   slack (VIOLATED)

That figure says more about the buffering than about the RTL, so
``flow/place.tcl`` now runs one setup repair over the worst 5% of violating
endpoints after detailed placement (r02). The repair strung 39 single-load
``rebuffer`` cells in series on the worst path, which added 4.4 ns. The hook
then removes every rebuffer that another rebuffer drives and that drives one
cell (41 in this run), which gives r03.

The figures before and after are listed below.

.. table:: Placed timing

   ===== ============================== ========== =========== ==========
   Run   Placement                      Setup WNS  Setup TNS   Hold WNS
   ===== ============================== ========== =========== ==========
   r01   stock repair_design only       −17.61 ns  −22,381 ns
   r02   plus setup repair at 5% TNS    −2.59 ns   −1,403 ns   −0.48 ns
   r03   plus rebuffer chains removed   −2.17 ns   −1,402 ns   −0.48 ns
   ===== ============================== ========== =========== ==========

The worst slack of r03 is 25% of the period, against the aim of about 5%
(−0.43 ns). The worst endpoints are in the update engine and in the
pre-equalizer::

    u_lms.step_i[35]$_SDFFE_PP0P_/D                         -2.17 (VIOLATED)
    u_lms.table_update[2].partial_high[24]$_SDFF_PP0_/D     -2.15 (VIOLATED)
    u_lms.table_update[0].multiplier[16]$_SDFF_PP0_/D       -2.11 (VIOLATED)
    u_lms.gb_addr[7]$_SDFF_PP0_/D                           -2.07 (VIOLATED)
    u_pre_eq.line[1][119]$_SDFFCE_PN0P_/D                   -2.05 (VIOLATED)

The path to ``u_lms.step_i`` starts at ``mu_shift`` in the register bank,
passes the step shifter (5.3 ns at its end) and then a rippled carry chain
of eleven ``nor2`` and ``inv`` pairs (4.3 ns) in the same cycle. The kit has no
adder cells, so the shift and the addition need a register between them.
The ``u_pre_eq`` delay line has the same high-fanout enable from the slot
phase as the ``u_dpd`` line of r01, and needs its enable registered per tap
group. The AXI side meets timing with 3.86 ns to spare.

Hold fails by 0.48 ns at the slow corner on the gain tables' port B address
pins, where the macro asks for 0.73 ns of hold. That is left to hold repair
after the clock tree.

Not checked: the clock tree (ideal clocks), extracted parasitics, routing,
and scan paths, which are not stitched yet.

r04 on RTL 2c9e8de
==================

The same flow on RTL 2c9e8de, in a clean clone as CI runs it, halved the
negative slack (TNS −747 ns) and left the worst slack at −2.16 ns. The three
worst paths each have their own cause, and each needs a register in the RTL:

.. table:: Worst paths of r04

   ============================================ ======== =========================================
   Endpoint                                     Slack    Cause
   ============================================ ======== =========================================
   ``u_bist_if.bist_dout[23]``                  −2.16 ns the 1P macro's 6.68 ns read, then the
                                                         BIST read multiplexer across the die
   ``u_lms.step_q[53]``                         −2.16 ns ``mu_shift`` fans out through 4.5 ns of
                                                         buffers ahead of the step shifter
   ``u_host_if.u_host_regs.shadow_taps[174]``   −2.12 ns the host address decode fans out to every
                                                         shadow tap's write enable in one cycle
   ============================================ ======== =========================================

Placed cells were 75,410 and utilization 66.0%, so the floorplan check
still fails on utilization.

r05 at 4 taps
=============

RTL 59a893c sets ``EQ_TAPS`` to 4 from the counts of r01. Synthesis gives
53,236 logic cells and placement 63,339 cells (4,766 flip-flops, 5,180 ties),
close to the 64,000 estimated in r01. Utilization falls to 59.6%, still over
the bound of 55%. Worst slack is −2.12 ns and TNS −533 ns.

The worst endpoints are listed below::

    u_pre_eq.line_sum[0][12]$_SDFFCE_PN0P_/D                  -2.12 (VIOLATED)
    u_dpd.line_i[2][3]$_SDFFCE_PN0P_/D                        -2.09 (VIOLATED)
    u_bist_if.bist_dout[20]$_DFF_P_/D                         -2.08 (VIOLATED)
    u_lms.table_update[3].partial_high[25]$_SDFF_PP0_/D       -2.06 (VIOLATED)

The BIST read path and the update engine are as in r04. The pre-equalizer
and predistorter delay lines now lead the list.

The placer's own estimate overflowed 23% of its tiles, but a trial global
route of this placement with the flow's layer adjustments ended with no
overflow, in 2 min 42 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          166941         81863           49.04%             0 /  0 /  0
    Metal3          302496        159245           52.64%             0 /  0 /  0
    Metal4          412446        104361           25.30%             0 /  0 /  0
    Metal5          524120        187419           35.76%             0 /  0 /  0

So 59.6% routes globally on the trial outline before the clock tree and
hold repair, which the bound of 55% does not yet allow for. Detailed routing
was not run.

r06 with timing-driven placement
================================

Global placement had run without timing (``GPL_TIMING_DRIVEN = 0``), so the
placer spread long register-to-register paths across the die and left the
repair to one pass after placement. With timing-driven global placement on
the same RTL (59a893c), the worst slack came within the aim, and the repair
after placement took 40 s in place of 261 s.

The figures before and after are listed below.

.. table:: Timing-driven placement

   ===== ================= ========== =========== ========== ============= ============
   Run   Global placement  Setup WNS  Setup TNS   Hold WNS   Placed cells  Utilization
   ===== ================= ========== =========== ========== ============= ============
   r05   routability only  −2.12 ns   −533 ns     −0.48 ns   63,339        59.6%
   r06   timing-driven     −0.28 ns   −5.7 ns     −0.53 ns   65,128        60.2%
   ===== ================= ========== =========== ========== ============= ============

Most of what r04 and r05 put down to the RTL was placement, then. The worst
endpoints left are the reads of the capture memories, whose macro takes
6.68 ns from its clock at the slow corner, and the step of the update
engine::

    u_bist_if.bist_dout[26]$_DFF_P_/D                         -0.28 (VIOLATED)
    u_capture.cap_rdata[14]$_SDFFE_PP0P_/D                    -0.27 (VIOLATED)
    u_lms.step_i[35]$_SDFFE_PP0P_/D                           -0.23 (VIOLATED)

Timing-driven placement adds 1,789 buffers. It is now the flow's setting.
The placer's routability estimate is 21% of tiles overflowed, against 23%
in r05.

r07 on RTL 1941f31
==================

RTL 1941f31 registers the capture reads at each memory pair, the host
address decode and the update engine's shift, among other changes. With the
flow of r06 in a clean clone as CI runs it, setup is met at placement
(worst slack +0.005 ns, no negative slack), on 59,441 placed cells at 59.8%
utilization::

    u_lms.table_update[1].update_q[33]$_DFFE_PP0P_/D     8.06    8.05    0.00 (MET)
    u_lms.table_update[1].update_q[32]$_DFFE_PP0P_/D     8.07    8.04    0.03 (MET)

The margin is nil, and the clock tree and extracted parasitics will move it.
Hold still fails by 0.47 ns on the gain tables' port B address pins, and the
floorplan check still fails on utilization. The placement picture
(``placement.png``) is of this run.
