.. ============================================================================
.. eco_r26.rst
.. Runs r25 and r26: memory pin limits and setup margin in the ECO
.. ============================================================================

===============================================================
Runs r25 and r26: memory pin limits and setup margin in the ECO
===============================================================

Runs r25 and r26 take the fixes that r24's sign-off called for
(runs/eco_r24.rst) into the ECO. Both ran in one clean clone with an empty
build folder and the lock folder beside it. Synthesis, placement, the clock
trees and routing of both revisions were built by r25 at commit 298b6b2,
whose inputs to those stages equal r24's, and every figure up to routing
equals r24's. The clone was moved to commit 68afae9 before the first ECO
round.

1. Changes
==========

- Memory outputs are held to 90% of their 64 fF capacitance limit, since
  the timer's violator list leaves out misses under about 1 fF.
- Memory inputs are held at slow to the typical corner's slew limit of
  0.476 ns.
- Loads that still miss behind a driver of strength 8 get an
  ``sg13g2_buf_4`` at their centre.
- Setup repair in the ECO uses a margin of 0.1 ns, and hold repair keeps
  the same setup margin.
- r25 also estimated the nets that the repair changes from placement,
  with the SPEF read over the estimate.

2. Run r25
==========

The first ECO round of r25 ran in both revisions, and the far-load
buffers went in (``2 far loads of wire29153/X buffered by drive_268``).
It ended at -0.265 ns (A, TNS -0.861 ns, no pin over a limit) and
-0.338 ns (B, TNS -1.066 ns, one pin), against -0.044 ns and -0.264 ns in
r24. Revision A's worst path started at ``u_dac_out.dac_mark_hs``, whose
flip-flop drove 140 fF at a 0.88 ns slew.

The second round stopped in both revisions in the drive repair::

   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 50 EST-0104

A probe on r25's first-round database of revision A repeated the error
with the placement estimate and ran the drive repair to its end without
it. Commit 8fe4603 therefore drops the estimate and keeps the margin.

3. Run r26
==========

Run r26 continued r25's build at commit 8fe4603. The stages up to routing
were kept, and the three ECO rounds, GDS, the sign-off and the own scripts
of both revisions were run again. The flow's figures after each round are
given below (slow corner with maximum RC, hold at fast with minimum RC).

.. table:: ECO rounds of r24 and r26

   ======================================= ============ ============ ============ ============
   Figure                                  A r24        A r26        B r24        B r26
   ======================================= ============ ============ ============ ============
   First round, drivers repaired           331          358          n/a          435
   First round, setup WNS                  -0.044 ns    -0.072 ns    -0.264 ns    -0.100 ns
   First round, hold WNS                   -0.020 ns    -0.023 ns    -0.071 ns    -0.064 ns
   First round, pins over a limit          1            0            9            5
   Second round, setup WNS                 -0.095 ns    -0.034 ns    -0.191 ns    +0.026 ns
   Second round, setup TNS                 -0.170 ns    -0.073 ns    -0.387 ns    0
   Third round, setup WNS                  -0.052 ns    -0.046 ns    -0.013 ns    +0.049 ns
   Third round, setup TNS                  -0.956 ns    -0.076 ns    -0.013 ns    0
   Third round, hold WNS                   +0.033 ns    +0.032 ns    +0.039 ns    +0.034 ns
   Third round, pins over a limit          0            0            4            0
   ======================================= ============ ============ ============ ============

Revision A's sign-off gave::

   PASS  electrical   19 of 19 items passed, 203 s
   OPEN  slack        35 of 36 items passed, 208 s
           fail setup/func/slow_1p08V_125C: -0.046225 ns (at least 0), u_lms.step_i[18]$_DFFE_PP0P_/Q
                to gain_ram1.u_macro/B_DIN[4]; 2 of 12348 endpoints miss, by 0.07645 ns in all
   SIGNOFF OPEN mersing_exc (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels, record

The capacitance miss of r24 is gone. The remaining path carries six
``sg13g2_dlygate4sd3_1`` cells named ``hold344xx``, 4.1 ns in all. They
were inserted by the clock tree stage's hold repair for the memory's data
input hold, not by the ECO, so the ECO's new setup margin in hold repair
does not reach them, and its setup repair removes no buffer.

Revision B's sign-off was first started with the pending list of commit
ebd7478, which still held B's setup, capacitance and slew rows. Those rows
would no longer match a miss once the third round ended at +0.049 ns with
no pin over a limit, so that sign-off was stopped and run again on its own
after the rows were removed (commit 677d59f).

Revision B's sign-off then gave::

   PASS  electrical   19 of 19 items passed, 186 s
   PASS  slack        36 of 36 items passed, 190 s
   SIGNOFF PASS mersing_exc_revb: 30 passed; not applicable: rebuilt, levels, faults, record

4. Own scripts
==============

The own scripts ran on each revision's final database in the same make
run, and all passed.

.. table:: Own scripts of r26

   ============================= ======================================= =======================================
   Script                        Revision A                              Revision B
   ============================= ======================================= =======================================
   Scan shift simulation         SCAN PASS, full and half ``clk_axi``    SCAN PASS
   Four-state simulation         XCHECK PASS (RTL and netlist)           XCHECK PASS
   Standby ratio                 12.50% (8.486 of 67.866 mW), PASS       11.96% (8.150 of 68.141 mW), PASS
   Clear-arc timing              CLEAR ARCS PASS
   Views                         VIEWS PASS                              VIEWS PASS
   Pin comparison                                                        PINS PASS
   ``clk`` at slow               2.867 to 3.549 ns, skew 0.683 ns        3.396 to 3.876 ns, skew 0.480 ns
   ``clk`` at fast               1.319 to 1.787 ns, skew 0.468 ns        1.563 to 1.933 ns, skew 0.370 ns
   ``clk_axi`` mean at slow      3.050 ns                                3.579 ns
   Utilization                   53.4% (68,740 cells)                    59.4% (68,923 cells)
   ============================= ======================================= =======================================

5. What failed or was not checked
=================================

- Revision A is not signed off (setup -0.046 ns on 2 endpoints). The fix
  has to reach the clock tree stage's hold cells on the read-modify-write
  paths. A probe on r26's final database that meant to remove the delay
  cells of the paths within 0.1 ns called ``remove_buffers`` with them,
  which removed 12,976 buffers of the whole design instead, and was
  stopped. It changed no database of the run.
- r26 is not one uninterrupted ``make signoff``: its stages up to routing
  come from r25 at commit 298b6b2, and revision B's sign-off ran on its own
  in the same build after the first one was stopped (section 3).
- The make run ended with exit status 2, from revision A's open verdict
  and from revision B's stopped first sign-off.
- The pending list was edited during the run, before each revision's
  sign-off, from the flow's figures of the third ECO round.
- The ECO times the slow and fast corners only. The typical corner is
  covered by the memory input slew rule and by sign-off.
