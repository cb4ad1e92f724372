.. ============================================================================
.. passage_r21.rst
.. Run r21: the widened passage and the ECO's rerouting
.. ============================================================================

=====================================================
Run r21: the widened passage and the ECO's rerouting
=====================================================

Run r21 (RTL 35ad4b0, the flow of commit e6ce409) widens the passage
between the tables of each gain row from 160 to 300 um and moves the cells
of the read-back multiplexer that select among the gain tables' words into
the channel region. Everything else is r20's flow. Revision A used 8
threads and revision B, built beside it on the same netlist, 7.

1. Cause and change
===================

r20's placement had 644 nets with pins on both sides of the middle row,
and its passage of 160 um gave the global router about 400 vertical tracks
(35% of Metal2 and 85% of Metal4). ``scripts/detours.py`` now counts the
crossing nets by the passage that their wires take at the row's middle::

   nets with pins on both sides of the middle row: 644
     crossing nets routed west end: 215
     crossing nets routed between the tables: 290
     crossing nets routed east end: 143
   detoured nets: 154, 116.9 mm beyond half-perimeter

The passage was widened to 300 um (750 routing tracks) with the rows moved
10 um west, so that they end 49.25 um short of revision B's east core edge.
The review of the change is in the design review (P6 to P13).

The placement of r21 has 678 crossing nets (specification, section 12.2),
against 665 in r20 counted the same way. The multiplexer change did not
lower the count. The 128 cells of the gain words' part of the multiplexer
drive three nets a bit to its last stage, so 128 read-back nets cross, as
in r20.

2. Global and detailed routing
==============================

The wider passage took the crossing nets that r20 had routed round the
east end, and the detoured nets fell by 13%. Timing at global routing was
worse, because the channel's multipliers now stand 140 um further apart
and the worst path there, from ``u_pre_eq.z_q`` to the ``dpd`` table
address, starts at a register placed under ``gain_ram3``, 330 um east of
the passage.

.. table:: Routing of r20 and r21 before the ECO (slow corner)

   ============================================ ============ ============
   Figure                                       r20          r21
   ============================================ ============ ============
   Setup WNS at global routing                  -1.61 ns     -1.79 ns
   Setup TNS at global routing                  -87.3 ns     -128.0 ns
   Global routing overflow                      0            0
   Wire length of global routing                5.322 m      5.291 m
   Routed and extracted at max RC, setup WNS    -3.760 ns    -3.560 ns
   Routed and extracted, setup TNS              -646 ns      -444 ns
   Crossing nets through the west end           215          179
   Crossing nets between the tables             290          419
   Crossing nets through the east end           143          58
   Detoured nets                                154          134
   ============================================ ============ ============

3. ECO rounds
=============

The first ECO round repaired 2,773 cells and routed 4,432 nets again. The
rerouted crossing nets left the passage and went round the row's ends::

   [INFO FLW-0953] slack after the repair
   worst slack max -7.329
   worst slack min -0.219
   tns max -11806.190

.. table:: Crossing nets by passage through the ECO rounds of r21

   ================================ ============ ============ ============
   Passage                          Routed       First round  Final
   ================================ ============ ============ ============
   West end                         179          266          230
   Between the tables               419          212          288
   East end                         58           194          154
   Detoured nets                    134          512          431
   ================================ ============ ============ ============

One net of the first round shows the pattern. The length buffer
``wire33116`` at (835, 686) um, just south of ``gain_ram2``, drives
``wire33115`` at (1,143, 841) um in the passage's north mouth, a
half-perimeter of 463 um. The incremental global route took it east along
the south band to x = 2,112 um, north past the row's east end and back
west on Metal5, 3,156 um in all, with the passage 300 um away. The worst
paths after that round are the high-fanout slot phase of the update engine
(``u_lms.phase0`` into the capture unit's walk registers, -7.33 ns) and
``scan_en``, whose fan-out trees the length repair rebuffered across the
row. The ECO's length buffering on the routed database, where the
incremental global route sees the passage filled by the wires that stay,
is therefore the cause of the first round's loss in r20 and r21 alike.

The second round repaired 737 cells, routed 1,315 nets again and ended at
-1.178 ns::

   [INFO FLW-0953] slack after the repair
   worst slack max -1.178
   worst slack min 0.032
   tns max -113.125

.. table:: ECO rounds of r20 and r21 (flow figures at max RC)

   ============================================ ============ ============
   Figure                                       r20          r21
   ============================================ ============ ============
   First round, rerouted, setup WNS             -5.331 ns    -7.329 ns
   First round, rerouted, setup TNS             -6,903 ns    -11,806 ns
   Second round, estimate after repair          -0.203 ns    -0.478 ns
   Second round, rerouted, setup WNS            -1.037 ns    -1.178 ns
   Second round, rerouted, setup TNS            -161.2 ns    -113.1 ns
   Second round, rerouted, hold WNS             -0.007 ns    +0.032 ns
   ============================================ ============ ============

The worst paths of the final database all start at the update engine's
slot phase registers::

   -1.178   12 u_lms.phase2 -> u_lms.blocks[*]
   -1.144   32 u_lms.phase0 -> u_capture.walk_fb[*]
   -1.121    9 u_lms.phase0 -> u_capture.feedback_address[*]
   -1.086   32 u_lms.phase0 -> u_capture.walk_ref[*]
   -0.991    1 u_lms.phase2 -> u_slot_seq.dac_clk_en

4. Sign-off of r21
==================

``signoff run signoff/mersing_exc.toml --record`` on r21's final database
(its own output folder) gave SIGNOFF FAIL with 27 checks passed, slack and
clocks failed and electrical open. The project's own scripts ran on the
same database (``make scan-sim xcheck clear-arcs report-clocks views`` and
``make standby-power``).

.. table:: Sign-off of r19 and r21

   ============================================ ============================ ============================
   Item                                         r19                          r21
   ============================================ ============================ ============================
   Setup, func, slow                            -1.420 ns, 142 endpoints     -1.178 ns, 206 endpoints
   Setup TNS                                    -37.3 ns                     -94.1 ns
   Recovery, func, slow                         -0.518 ns                    met
   Hold, fast                                   -0.039 ns                    +0.032 ns
   Slew, slow                                   161 pins                     175 pins, worst 6.42 ns
   Capacitance, slow                            105 pins                     66 pins, worst 536 fF
   Clock-pin slew, typical                      met                          310.8 ps on 2 pins
   Clock port skew                              0.423 ns                     0.396 ns
   IR drop                                      0.072%                       0.060%
   Workload power                               44.30 mW                     44.37 mW
   Cell area, utilization                       990,918 um2, 52.5%           988,717 um2, 52.4%
   ``clk`` insertion at slow, mean and skew     2.995 ns, 0.713 ns           2.638 ns, 0.681 ns
   ``clk`` insertion at fast, mean and skew     1.522 ns, 0.555 ns           1.259 ns, 0.395 ns
   Standby ratio (typical, extracted)           11.95%                       12.10% (8.16 of 67.39 mW)
   Scan shift, four-state check                 pass                         pass
   Clear arcs                                   -0.062 ns                    pass, worst +0.768 ns
   Views and read-back                          pass                         pass
   ============================================ ============================ ============================

The two clock pins over 150 ps at typical belong to ``u_dac_out.dac_valid``,
placed at (2,029, 852) um on a leaf net whose buffer stands at (876, 958)
um. The tree script gives distant sinks a local buffer at the clock tree
stage, and this register was not among them. The slew and capacitance
misses lie on the detoured nets.

5. Revision B
=============

Revision B of r21 was built beside revision A on A's synthesized netlist
and scan order (``make revb-gds``, 7 threads) and signed off with its own
configuration (its own output folder, not recorded).

.. table:: Revision B of r21

   ============================================ ============================
   Figure                                       Revision B
   ============================================ ============================
   Setup WNS at global routing (flow)           -0.93 ns, TNS -65.7 ns
   Routed, before the ECO                       -3.894 ns, TNS -477 ns
   First ECO round, rerouted                    -8.552 ns, TNS -3,320 ns
   Second ECO round, rerouted                   -2.594 ns, TNS -376 ns
   Crossing nets, west, between, east           285, 359, 47
   Detoured nets, final                         350
   Utilization, placed and routed               55%, 59%
   Setup, func, slow (sign-off)                 -2.594 ns, 402 endpoints
   Hold (sign-off)                              -0.062 ns slow, -0.056 ns fast
   Slew and capacitance, slow                   203 and 81 pins
   Clock port skew, slow                        0.827 ns, 17 port registers
   Clock-pin slew, typical                      1,006 ps on 8 pins
   ``clk`` insertion at slow, min to max        2.578 to 3.928 ns
   Pins against revision A                      PINS PASS
   Scan shift, four-state check, views          pass
   Standby ratio                                11.64% (7.88 of 67.67 mW)
   ============================================ ============================

The pin comparison was seen to fail once: with ``s_axi_wdata[3]`` moved
4.2 um north in a copy of revision B's floorplan database, ``make
compare-pins`` reported the pin and ended with ``PINS FAIL``. Revision B
shows the same loss in the first ECO round as revision A. Its ``clk`` tree
spreads by 1.35 ns in the narrowed outline, which breaks the port skew and
clock-pin slew limits that revision A meets, and has not been traced.

6. Next fix
===========

The wider passage routes the crossing nets when they are routed together,
and the loss comes from the ECO. The next run buffers long and high-fanout
nets at global routing, before detailed routing, so that every repeater is
routed with the rest, and leaves only sizing and hold to the ECO rounds on
the routed database. The registers at either end of a crossing bus are to
be placed at the passage's mouths, since the placer sees the wire over a
macro as straight.
