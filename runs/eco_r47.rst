.. ============================================================================
.. eco_r47.rst
.. Run r47: long spans, clock report and the drive stage
.. ============================================================================

=========================================================
Run r47: long spans, clock report and the drive stage
=========================================================

Run r47 lays out the long-span rule of the spans (commit b3e735b, design
review S1) as the delay-event ECO on rebuilt release 1.1 bases, with the
clock report that times the functional mode as sign-off does (c5831d7).
Revision A was laid out and signed off. Revision B's ECO did not finish.

1. Build
========

The build folder started empty. ``make -j2 gds revb-gds`` rebuilt both
bases from release 1.1's RTL (00:52 to 03:24, exit status 0), and ``make
eco-synth`` synthesized the new RTL (5,529 flip-flops, 6 more than before).
Revision A's ECO then ran as ``make eco-gds`` and revision B's as ``make
eco-b-gds``, side by side. The sign-off command and the own scripts of
revision A ran as separate targets, the same ones that ``make signoff``
calls, so that revision A's sign-off did not wait for revision B.

The patch copies 68 registers and 430 gates. Its removed base cells are no
longer those of the earlier patch (76 cells, 11 of the earlier list kept
and 7 new), because the new synthesis builds the STATUS read cones
differently, so revision A's ``[frozen]`` list was written again from the
final netlists.

2. Revision A
=============

.. table:: Worst slack in the ECO's own view (flow SDC, ``scan_en`` free; ns)

   ================== ======== ========
   Stage              Setup    Hold
   ================== ======== ========
   after the patch    −0.759   −0.407
   after round 1      −0.267   +0.015
   after round 2      −0.264   +0.015
   after round 3      −0.268   −0.039
   after hold stage   −0.268   +0.016
   ================== ======== ========

The ECO view leaves ``scan_en`` free. Timed in the sign-off mode, with the
SPEF of round 1, the worst setup slack was +0.020 ns, on ``dac_ready`` to
``u_dac_out.head[5]``, so the negative figures are scan paths.

The first sign-off of the final database failed one check::

   FAIL  electrical   15 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_lms.gain_rdata[7]$_DFFE_PP0P_/Q 357.9 fF (at most 300)
   SIGNOFF FAIL mersing_exc (not signed off): 30 passed; failed: electrical

The new STATUS read cone takes ``gain_rdata[7]`` through ``wire36107``
(``sg13g2_buf_8``), which the patch stage put 350 um from the flip-flop,
and the rounds repair design rules on wire-load estimates, which missed the
routed load. A drive stage (``eco/delay_events/drive.tcl``) now follows
the hold stage. It reads the capacitance violators on the extracted
parasitics, puts a buffer beside each driver, moves the loads farther than
50 um onto it and routes the two nets again::

   [INFO FLW-0994] 1 driver pins over their capacitance limit
   [INFO FLW-0992] eco_drive_0 beside u_lms.gain_rdata\[7\]$_DFFE_PP0P_ drives 1 loads more than 50 um away
   [INFO FLW-0986] 1 new cells, 2 nets routed again

The hold stage's outputs were renamed ``6_0_hold``, the name under which
``mk/eco.mk`` now expects them, and ``make eco-gds`` ran the drive stage,
the report and the GDS.

The second sign-off gave SIGNOFF PASS::

   setup/func/slow_1p08V_125C 0.027778 ns (at least 0), dac_ready to u_dac_out.head[5]$_SDFFE_PP0P_/D
   SIGNOFF PASS mersing_exc: 31 passed; not applicable: rebuilt, levels, record

.. table:: Revision A, runs r46 and r47

   ========================== ============ ============
   Figure                     r46          r47
   ========================== ============ ============
   setup slack                +0.014 ns    +0.028 ns
   hold slack                 +0.020 ns    +0.016 ns
   placed cells               69,243       69,307
   utilization                53.6%        53.7%
   cells added, removed       550, 80      603, 76
   cells resized, moved       1, 0         2, 0
   clock port skew            0.357 ns     0.346 ns
   clock-pin slew             81.5 ps      75.3 ps
   IR drop                    0.050%       0.053%
   standby ratio              13.18%       13.21%
   clear arcs, worst          0.642 ns     0.643 ns
   ========================== ============ ============

The own scripts passed on the final database: views, scan shift simulation
of all eight chains at full and half ``clk_axi`` rate (chain 2 now 815
flip-flops), four-state check, standby ratio, clear-arc timing and the clock
report (slow: lag 0.773 ns, lead 0.492 ns; fast: lag 0.336 ns, lead
0.058 ns). The strict antenna check failed as in r46, with 52 markers on the
same six gates (ratios 200.4 to 257.8).

3. Clock report
===============

The paths between ``clk`` and ``clk_axi`` of revision A's final database
(before the drive stage) were timed at the fast corner three ways.

.. table:: Paths between the clocks, revision A, fast corner (ns)

   ========================================== ========= ========= ========================================
   Constraints and parasitics                 Lag       Lead      Lead limited at
   ========================================== ========= ========= ========================================
   flow SDC, ``scan_en`` free, nominal SPEF   0.357     0.044     ``u_host_if.u_host_regs.armed``
   with ``scan_en`` held at 0, nominal SPEF   0.357     0.044     ``u_host_if.u_host_regs.armed``
   with ``scan_en`` held at 0, views' SPEF    0.336     0.058     ``u_host_if.u_host_regs.gain_wdata[15]``
   ========================================== ========= ========= ========================================

Holding ``scan_en`` changes none of the four slacks, so the paths between
the clocks are functional paths. The difference between the old report
and sign-off comes from the parasitics: the old report timed the fast
corner on the nominal SPEF, which is no sign-off corner, and sign-off
times it at 0.88 times the nominal capacitance. Revision B's −0.026 ns of
run r46 (nominal SPEF) against its sign-off's +0.003 ns fits this, but
r46's database was not at hand, so the path was not read in revision B.
The report now reads both functional constraint files and the views' SPEF
of each corner and fails when any of the four slacks is negative. The
sign-off's planted fault ``clk_axi_late`` (0.5 ns source latency on
``clk_axi``) made it fail, and the faults check passed 18 of 18.

4. Revision B
=============

Revision B's patch stage took 28 passes of detailed routing to clear its
violations, and the run was stopped in the first repair round::

   Start 0th optimization iteration ... Completing 100% with 7680 violations.
   Start 9th optimization iteration ... Completing 100% with 327 violations.
   Completing 100% with 0 violations.
   [INFO FLW-0988] slack after the patch
   worst slack max -0.272
   worst slack min -0.309

Revision A's patch stage went from 3,763 violations to none in 11 passes.
Revision B keeps the layout of run r46, without the long-span rule, and its
``[frozen]`` list is r46's, which the new patch will change.
