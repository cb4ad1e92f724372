.. ============================================================================
.. eco_r23.rst
.. Run r23: drive repair and always-on balance in the ECO
.. ============================================================================

==========================================================
Run r23: drive repair and always-on balance in the ECO
==========================================================

Run r23 is one ``make -j2 signoff`` of commit 1ac80c2 in a clean clone. Its
build folder was a copy of r22's, so that synthesis, placement, the clock
trees and routing of both revisions, whose inputs are unchanged since r22's
commit c061312, were taken as built, and every stage from the ECO on was
rebuilt: three ECO rounds, GDS, the whole ``signoff run`` of each revision
with ``--record``, and the project's own scripts. A lock folder stood
beside the clone, so the lock check ran.

1. Causes found in r22
======================

r22's remaining misses were traced on its final databases with the
sign-off's slow-corner parasitics. They share one cause. The ECO's
``repair_design`` and ``repair_timing`` estimate every net that they change
without wires::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

and size every other net by its Steiner tree, while a net between the
channel and the south band is routed round the middle row. The drivers of
such nets stay as placement sized them:

.. table:: Overloaded drivers in r22

   ========================================== ========================== ========== ============
   Pin                                        Driver                     Load       Slew (slow)
   ========================================== ========================== ========== ============
   ``_182737_/Y`` (A, BIST read-back)         ``sg13g2_o21ai_1``         241 fF     3.56 ns
   ``wire35592/X`` (A, ``gain_ram3`` BIST_EN) ``sg13g2_buf_1``           n/a        1.85 ns
   ``gain_ram2`` A_DOUT[23] (A)               macro read data            79 fF      0.25 ns
   ``_204971_/Y`` (B, ``bist_select[3]``)     ``sg13g2_nand3b_1``        303 fF     4.09 ns
   ``wire35282/X`` (B, ``u_lms.phase0``)      ``sg13g2_buf_1``           251 fF     1.29 ns
   ========================================== ========================== ========== ============

Revision B's worst setup miss (-1.110 ns) ran through ``_204971_``, which
took 3.13 ns. Revision B's clock port skew (0.673 ns) came from the
always-on registers: each ECO round's gate balance had moved the gated
groups to 3.23 to 3.42 ns, while the always-on group, which the balance
never delayed, stayed at 2.92 ns. The 39 port registers over were the
output buffer's head and ``dac_valid``, the symbol register and the BIST
enable copies, all always-on.

2. Changes
==========

- ``flow/drive_repair.tcl``, at the start of each ECO round on the
  extracted parasitics: every buffer or inverter whose output slew exceeds
  1.0 ns at slow, or whose net breaks a slew or capacitance limit, is
  raised to drive strength 8, and any other such driver gets an
  ``sg13g2_buf_8`` at its output pin (``sg13g2_buf_4`` at a macro pin).
- ``flow/always_on_balance.tcl``, after each round's gate balance: delay
  cells ahead of the always-on branch bring its registers' mean to the mean
  of the gated groups, and ``clk_axi`` is delayed again to ``clk``'s mean.
- The ECO's design and setup repair may use no buffer or inverter below
  drive strength 4 and no delay cell, and setup repair removes no buffer.
  Hold repair may use all of them.
- A third ECO round.

Three attempts failed before the run that this record reports. They are
kept here because each found a fault of the change:

.. table:: Failed attempts of r23

   ===== ======================================================== ==========================================================
   Try   What happened                                            Fix
   ===== ======================================================== ==========================================================
   1     ``repair_design`` stopped in the first round on a        the drive repair had marked its cells dont_touch, so no
         dont_touch load pin (RSZ-3006)                           buffer could go before them; the mark was dropped
   2     A -0.554 ns and B -2.698 ns after the first round, with  the repair chose ``sg13g2_buf_1`` for length and fan-out
         ``wire35348`` (``sg13g2_buf_1``) at 433 fF and 2.7 ns    buffers, so buffers below strength 4 were kept out
   3     A -0.098 ns after the first round and -1.174 ns after    the repair then took ``sg13g2_dlygate4sd3_1`` as fan-out
         the second, through two ``sg13g2_dlygate4sd3_1`` in      buffers, so the delay cells were kept out as well
         series (2.9 ns)
   ===== ======================================================== ==========================================================

3. Flow figures
===============

The flow's own figures after each ECO round are given below, read on the
round's extracted parasitics at the slow corner (maximum RC) and, for hold,
at the fast corner (FLW-0953 and FLW-0958 in each round's log).

.. table:: ECO rounds of r22 and r23

   ========================================== ============ ============ ============ ============
   Figure                                     A r22        A r23        B r22        B r23
   ========================================== ============ ============ ============ ============
   First round, setup WNS                     -1.109 ns    -0.044 ns    -2.255 ns    -0.264 ns
   First round, setup TNS                     -12.8 ns     -0.154 ns    n/a          -0.938 ns
   First round, pins over a limit             n/a          1            n/a          9
   Second round, setup WNS                    -0.039 ns    -0.095 ns    -1.109 ns    -0.191 ns
   Second round, setup TNS                    -0.039 ns    -0.170 ns    -41.9 ns     -0.387 ns
   Second round, hold WNS                     +0.047 ns    +0.010 ns    +0.035 ns    +0.034 ns
   Second round, pins over a limit            n/a          0            n/a          4
   Third round, setup WNS                                  -0.052 ns                 -0.013 ns
   Third round, setup TNS                                  -0.956 ns                 -0.013 ns
   Third round, hold WNS                                   +0.033 ns                 +0.039 ns
   Third round, pins over a limit                          0                         4
   ========================================== ============ ============ ============ ============

r22 counted no pins in the flow. Its sign-off read 34 slew and 8
capacitance misses in revision A and 59 and 37 in revision B.

The misses left in revision A after the third round are the scan enable
tree, from ``scan_en`` with its 3.5 ns input budget to the SCE pins of
``u_dpd`` registers (-0.052 ns), and the read-modify-write adders' data
into the B_DIN pins of ``gain_ram1`` and ``gain_ram2`` (-0.051 ns). In
revision B the four pins over a limit are bits 13 and 14 of A_BIST_BM and
B_BIST_BM of ``gain_ram2``, at up to 0.70 ns against the macro's
0.595 ns. Their driver is already an ``sg13g2_buf_8`` and the net is
routed round the middle row. A probe of revision B's first round output
read a spread of the port registers' clock latency of 0.30 ns (r22:
0.63 ns).

4. Sign-off and own scripts
===========================

The project's own scripts were run on revision A's final database and
gave:

.. table:: Own scripts on r23's revision A

   ============================= =================================================
   Script                        Result
   ============================= =================================================
   Scan shift simulation         SCAN PASS
   Four-state simulation         XCHECK PASS (RTL and revision A's netlist)
   Clear-arc timing              CLEAR ARCS PASS
   Clock report, ``clk`` slow    2.871 to 3.561 ns, mean 3.240 ns, skew 0.690 ns
   Clock report, ``clk_axi``     mean 3.051 ns
   Utilization                   53.4% (68,769 cells, 1,019,497 um2)
   ============================= =================================================

The build machine was replaced while revision A's ``signoff run`` was
running and before revision B's had started. The sign-off reports of
both revisions, the standby and view runs, and revision B's own scripts
were lost with its build folder, so r23 has no sign-off figure. Run r24
rebuilds the same flow from a clean clone (runs/eco_r24.rst).

5. What failed or was not checked
=================================

- No sign-off verdict exists for r23 (section 4).
- The stages up to routing were taken from r22's build, not rebuilt.
- The pending list was edited during the run, between the flow and each
  revision's sign-off, so the list that sign-off would have read differs
  from the list at the run's commit 1ac80c2.
- The ECO repairs at the slow and fast corners only. The typical corner
  is not in its view.
