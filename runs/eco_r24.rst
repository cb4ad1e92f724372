.. ============================================================================
.. eco_r24.rst
.. Run r24: r23's flow from a clean clone, with sign-off
.. ============================================================================

=====================================================
Run r24: r23's flow from a clean clone, with sign-off
=====================================================

Run r24 is one ``make -j2 signoff`` of commit 6175ecd in a clean clone with
an empty build folder and the lock folder beside it. The commit's flow is
that of r23 (runs/eco_r23.rst), whose sign-off output was lost. The run
took 2 h 46 min on a new build machine, from synthesis to the views of
both revisions. Every flow figure of r24 equals r23's at the same thread
counts (8 for revision A, 7 for revision B). The third ECO round ended at
-0.052 ns (A) and -0.013 ns (B) in the flow's view.

1. Sign-off
===========

Both revisions gave SIGNOFF FAIL with 28 checks passed, electrical failed
and slack open. Clocks, hold, recovery, antennas, DRC, LVS, IR drop and
every other check passed::

   SIGNOFF FAIL mersing_exc (not signed off): 28 passed; failed: electrical; open: slack; ...
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst gain_ram3.u_macro/B_DOUT[12] 64.77 fF (at most 64)
   fail setup/func/slow_1p08V_125C: -0.051482 ns (at least 0), u_lms.step_i[36]$_DFFE_PP0P_/Q
        to gain_ram2.u_macro/B_DIN[1]; 2 of 12348 endpoints miss, by 0.09626 ns in all

   SIGNOFF FAIL mersing_exc_revb (not signed off): 28 passed; failed: electrical; open: slack; ...
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst ref_ram1.u_macro/A_DOUT[11] 64.44 fF (at most 64)
   fail slew/func/slow_1p08V_125C: 4 pins over; worst gain_ram2.u_macro/A_BIST_BM[13] 0.6976 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 4 pins over; worst gain_ram2.u_macro/A_BIST_BM[13] 0.5502 ns (at most 0.476)
   fail slew/func/fast_1p32V_m40C: 4 pins over; worst gain_ram2.u_macro/A_BIST_BM[13] 0.4466 ns (at most 0.38)
   fail setup/func/slow_1p08V_125C: -0.012951 ns (at least 0), ref_ram0.u_macro/A_DOUT[29]
        to u_capture.walk_ref[29]$_DFFE_PP0P_/D; 1 of 12348 endpoints miss

The own scripts all passed:

.. table:: Own scripts of r24

   ============================= ======================================= =======================================
   Script                        Revision A                              Revision B
   ============================= ======================================= =======================================
   Scan shift simulation         SCAN PASS, full and half ``clk_axi``    SCAN PASS
   Four-state simulation         XCHECK PASS (RTL and netlist)           XCHECK PASS
   Standby ratio                 12.57% (8.534 of 67.912 mW), PASS       11.93% (8.130 of 68.126 mW), PASS
   Clear-arc timing              CLEAR ARCS PASS
   Views                         VIEWS PASS                              VIEWS PASS
   Pin comparison                                                        PINS PASS
   ``clk`` at slow               2.871 to 3.561 ns, skew 0.690 ns        3.402 to 3.941 ns, skew 0.540 ns
   ``clk`` at fast               1.321 to 1.793 ns, skew 0.473 ns        1.562 to 1.954 ns, skew 0.393 ns
   ``clk_axi`` mean at slow      3.051 ns                                3.579 ns
   Utilization                   53.4% (68,769 cells)                    59.4% (68,892 cells)
   ============================= ======================================= =======================================

2. Causes
=========

The two capacitance misses are memory read data pins less than 1 fF over
their 64 fF limit. The flow's own count after the third round was zero for
both, because the timer's violator list leaves out a pin that misses by
less than about 1 fF. Its unfiltered report on the same database shows
the pin::

   Pin                                      Limit       Cap     Slack
   gain_ram3.u_macro/B_DOUT[12]            0.0640    0.0648   -0.0008 (VIOLATED)

while ``report_check_types -max_capacitance -violators`` prints nothing.

Revision A's setup miss runs from the update step register through the
read-modify-write adder into ``gain_ram2`` B_DIN[1]. Six
``sg13g2_dlygate4sd3_1`` cells of hold repair lie on it, 4.1 ns of the
path. The memories' data input hold needs them on the short paths into
B_DIN, but the ECO's hold repair ran with no setup margin, so it placed
them on shared segments down to zero setup slack, and the rerouted wires
took the rest.

Revision B's setup miss is the 1P memory's read of ``ref_ram0`` A_DOUT[29],
6.85 ns at a load of 63.5 fF, just under the capacitance limit. Its slew
misses are bits 13 and 14 of the BIST bit mask of ``gain_ram2``, whose
driver is already an ``sg13g2_buf_8`` and whose route round the middle row
is resistive. The pins miss at all three corners, and by the widest ratio
at typical (0.550 against 0.476 ns).

3. Fixes for the next run
=========================

The changes below went into commits 298b6b2 and 68afae9.

- Memory outputs are held to 90% of their 64 fF limit in the drive repair,
  and memory inputs to the typical corner's 0.476 ns slew at slow.
- Loads that still miss behind a driver of strength 8 get an
  ``sg13g2_buf_4`` at their centre.
- Hold repair keeps the ECO's setup margin, which is now 0.1 ns.
- The nets that the ECO's repair changes are estimated from placement
  instead of as wires of no length (EST-0027). A probe on r24's routed
  database read the same slack with the SPEF read over the placement
  estimate (-2.988 ns, TNS -394.865 ns) as with the SPEF alone.

A probe of the new drive repair on r24's final database of revision A
found 61 pins and 34 drivers, buffered two far loads, and left the slack
at -0.052 ns.

4. What failed or was not checked
=================================

- Neither revision is signed off (section 1).
- The view check's flat comparison printed negative hold on the model
  (``VIEW flat worst setup slack -0.911 ns, hold -2.809 ns`` for revision
  A), which the view script does not judge. It was not examined here.
