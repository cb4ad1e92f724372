.. ============================================================================
.. timing_r09.rst
.. Placed timing of RTL 9b23667 and 1941f31
.. ============================================================================

==============================================
r09, r10: long paths in the RTL at placement
==============================================

Both runs placed the 4-tap RTL with every functional flip-flop on the
reset pin, under the flow of that time: global placement without timing,
then one setup repair over the worst 5% of violating endpoints. Slack was
read by ``make report-placed`` at the slow corner with ideal clocks,
placement parasitics, scan flip-flops, unit clock gates, 5% derates and
0.26 ns uncertainty.

r09 on RTL 9b23667 ended at −1.44 ns with 469 endpoints below zero. Most
worst paths were not long logic but a decode behind a fanout tree of
``sg13g2_buf_1`` cells, followed by a second and a third tree::

    u_bist_if.bist_dout[9]$_DFF_P_/D                          -1.44 (VIOLATED)
    u_dpd.line_sum[52]$_DFFE_PP0P_/D                          -1.41 (VIOLATED)
    u_pre_eq.wide[90]$_DFF_PP0_/D                             -1.40 (VIOLATED)
    u_dac_out.dac_q[5]$_DFFE_PP0P_/D                          -1.36 (VIOLATED)
    u_lms.step_q[35]$_DFFE_PP0P_/D                            -1.29 (VIOLATED)
    u_host_if.u_host_regs.response_data[19]$_DFFE_PP0P_/D     -1.28 (VIOLATED)

    0.452  u_dpd.phase[0]$_DFF_PP0_/Q
    2.942  fanout3129/X (sg13g2_buf_1)       phase decode
    6.520  _115685_/Y (sg13g2_nor2_1)        and x_valid
    8.782  fanout1186/X (sg13g2_buf_1)       line enables
    9.484  u_dpd.line_sum[52]$_DFFE_PP0P_/D

The causes and the RTL changes are listed below, in the order of the
commits.

.. table:: Paths of r09 and their fixes

   =============================== ======== ================================================ =======
   Endpoints                       Slack    Fix                                              Commit
   =============================== ======== ================================================ =======
   ``u_bist_if.bist_dout``         −1.44 ns 1P read (6.67 ns) and the read-back multiplexer  9ffe905
                                            in one cycle; read data registered next to each
                                            macro, BIST read latency c + 4
   ``u_dpd`` line, bins, operands  −1.41 ns one-hot phase, phase-1 shift decided a cycle     184924a
                                            early
   ``u_pre_eq`` operands, line     −1.40 ns one-hot phase                                    4d0d5ee
   ``u_vsb_filter.half_i``         −0.59 ns coefficients registered instead of their choice  b7a3460
   ``u_dac_out`` entries           −1.36 ns ring behind the head, so ``dac_ready`` selects   216faf6
                                            only the head, read position and count
   ``u_capture.cap_rdata``         −0.66 ns host read registered at each memory pair         6c7d871
   ``u_lms.step``, ``tap_bin``     −1.29 ns local MU_SHIFT copy, shift and dither addition   1941f31
                                            in separate cycles, bin a cycle early, one-hot
                                            phase
   ``u_host_regs`` read data, taps −1.28 ns address decode registered with the address,      1941f31
                                            write strobes registered in DECODE
   =============================== ======== ================================================ =======

The copy of MU_SHIFT in the update engine is loaded by the register bank's
own write strobe at the same edge as the register, so a change of MU during
a walk takes effect at exactly the same sample as before. The dither steps
at the end of phase 0 instead of phase 2, which leaves every sample with
the same word. All bench runs stayed bit-exact.

r10 on RTL 1941f31 ended at −0.72 ns. Its worst paths were the update
products, fed by one error operand and one phase count shared by the four
tables::

    u_lms.table_update[3].partial_high[24]$_DFF_PP0_/D        -0.72 (VIOLATED)
    u_lms.table_update[2].partial_high[24]$_DFF_PP0_/D        -0.68 (VIOLATED)
    u_lms.table_update[2].shifted_q[3]$_DFFE_PP0P_/D          -0.65 (VIOLATED)

A trial with a copy of both for each table, not committed in that form,
took TNS to −13.6 ns, but its worst slack fell to −0.90 ns on paths whose
logic had not changed: ``bist_en`` to the memory enables moved from +0.10
to −0.90 ns and the write data of port B from +1.31 to −0.46 ns. With only
5% of the violating endpoints repaired, placement alone moved these paths
by up to 1.8 ns between runs. Placement became timing-driven in the flow
after this (r06), and the same RTL 1941f31 then met setup at +0.005 ns
(r07). The work continues in r11.

The figures of both runs are listed below.

.. table:: Placed timing, placement without timing

   ===== ======= =========== ============ =========== ===== ========== =========== ==========
   Run   RTL     Logic cells Placed cells Flip-flops  Util. Setup WNS  Setup TNS   Hold WNS
   ===== ======= =========== ============ =========== ===== ========== =========== ==========
   r09   9b23667 51,516      57,337       4,766       57.8% −1.44 ns   −230.4 ns   −0.47 ns
   r10   1941f31 53,062      59,364       5,477       59.8% −0.72 ns   −28.9 ns    −0.50 ns
   ===== ======= =========== ============ =========== ===== ========== =========== ==========

The fixes cost 711 flip-flops, most of them the BIST read registers (256)
and the registered shifts of the update engine (272). Not checked: the clock tree, hold
(left to repair after the tree), extracted parasitics and routing.
