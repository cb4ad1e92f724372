.. ============================================================================
.. middle_passage.rst
.. Runs r19 and r20: ECO rounds, sign-off and the middle row passage
.. ============================================================================

==================================================================
Runs r19 and r20: ECO rounds, sign-off and the middle row passage
==================================================================

Run r19 (RTL 35ad4b0, the flow of commit 8f8b6e9) was taken through both
ECO rounds to GDS and signed off. Its misses led to run r20, which changes
only the floorplan and the placement regions. Both used 8 threads.

1. ECO rounds of r19
====================

The first ECO round buffered every wire over 400 um (2,556 buffers) and
read -1.42 ns before rerouting. Once the 4,929 touched nets were routed and
extracted at max RC, the design read far worse than the estimate::

   [INFO FLW-0953] slack after the repair
   worst slack max -5.153
   worst slack min -0.167
   tns max -2995.992

The second round read -2.07 ns after its repair and -1.420 ns (TNS -80.4 ns,
hold -0.039 ns) once its 1,497 nets were routed again.

.. table:: Setup at the slow corner through r19's ECO rounds

   ============================================ ============ ============ ==========
   Stage                                        Setup WNS    Setup TNS    Hold WNS
   ============================================ ============ ============ ==========
   Routed, extracted at max RC                  -5.915 ns    -1,024 ns    -0.129 ns
   First round, after repair (estimate)         -1.421 ns                 +0.051 ns
   First round, rerouted and extracted          -5.153 ns    -2,996 ns    -0.167 ns
   Second round, after repair (estimate)        -2.070 ns                 +0.050 ns
   Second round, rerouted and extracted         -1.420 ns    -80.4 ns     -0.039 ns
   ============================================ ============ ============ ==========

2. Cause: routes around the middle row
======================================

The worst path after the first round was a BIST read of ``gain_ram2``::

   5.584  9.048 ^ gain_ram2.u_macro/B_DOUT[31]
   0.232  9.279 v _127313_/Y (sg13g2_inv_1)
   4.660 13.940 ^ _205026_/Y (sg13g2_a21oi_1)        0.512 pF
   1.920 15.859 ^ wire33504/X (sg13g2_buf_1)
   -5.153 slack (VIOLATED)

The multiplexer ``_205026_`` stands at (1006, 832) um in the passage
between the middle row's tables, and the buffer that it drives at (1072,
590) um, 310 um away. The routed net is 2,578 um long: it runs north to
y = 1,056 um, east past the row's end at x = 1,926 um, and back west at
y = 551 um. ``scripts/detours.py`` counts the nets whose routed length is
over twice their half-perimeter plus 200 um:

.. table:: Detoured nets of r19

   ================================ =============== =================
   Database                         Detoured nets   Extra wire (mm)
   ================================ =============== =================
   Routed, before the ECO           228             258.6
   Final, after two ECO rounds      465             525.4
   ================================ =============== =================

The passage held 412 cells (8,615 um2, 39% of its area) after r19's
placement and 510 after its ECO rounds, and the global
routing map showed it and the middle row's edges as the most congested
part of the die. The ECO's repeaters for the long nets were placed on their
straight path, much of it in or beside the passage, so every ECO round
added nets that the router then took around the row. The BIST read
registers of the gain tables had also been placed by the south pins, 500 um
from their tables, so each read crossed the row with the macro's 5.6 ns
access already behind it.

3. Sign-off of r19
==================

``signoff run signoff/mersing_exc.toml --record`` on r19 (output in its own
folder) closed three classes that r14 had left open and kept the rest:

.. table:: Sign-off classes, r14 against r19

   ================================== ============================== ==============================
   Item                               r14                            r19
   ================================== ============================== ==============================
   Setup, func, slow                  -0.555 ns, 64 endpoints        -1.420 ns, 142 endpoints
   Recovery, func, slow               met                            -0.518 ns, 116 endpoints
   Hold, fast                         +0.030 ns                      -0.039 ns, 1 endpoint
   Slew, slow                         108 pins                       161 pins, worst 3.86 ns
   Capacitance, slow                  135 pins                       105 pins, worst 460 fF
   Port buffers                       9 ports                        pass
   Clock port skew                    0.510 ns                       pass
   Clock-pin slew, typical            549.5 ps                       pass
   ================================== ============================== ==============================

The setup, slew and capacitance misses lie on the detoured nets. The worst
setup path is the BIST read of section 2. The worst slew is a BIST data
net into ``gain_ram2``. The recovery misses run from the core synchronizer
through the ``rst_core`` buffer tree to ``dpd`` registers, whose chain of
``sg13g2_buf_1`` stages gained five length buffers in the first ECO round.
The hold miss is one BIST byte-mask pin of ``fb_ram0`` at the fast corner.

The clock trees and the own scripts of r19 compare with r14 as follows
(``make report-clocks``, ``make standby-power``, ``make scan-sim``, ``make
xcheck`` and ``make views`` on r19's final database):

.. table:: Clock trees, standby and own scripts, r14 against r19

   ============================================ ================ ================
   Figure                                       r14              r19
   ============================================ ================ ================
   ``clk`` mean insertion at slow               3.05 ns          2.995 ns
   ``clk`` skew at slow, macros included        1.97 ns          0.713 ns
   ``clk`` skew at fast                                          0.555 ns
   Standby ratio (typical, extracted)           10.22%           11.95%
   Scan shift, full and half ``clk_axi`` rate   SCAN PASS        SCAN PASS
   Four-state check, RTL and final netlist      XCHECK PASS      XCHECK PASS
   Clear arcs, final database                   not run          FAIL, -0.062 ns
   Views and read-back                          not run          VIEWS PASS
   ============================================ ================ ================

The standby ratio rose by 1.7 points. The flip-flops that the synchronous
clear moved onto the free clock (the memory enables and the output buffer's
head) are a likely part of it, but the rise has not been traced. The clear
arcs fail in the same slow reset tree stages as the recovery misses.

4. Fix in r20
=============

r20 changes two things, both at the floorplan:

- A placement blockage covers the passage between the middle row's tables
  (``flow/macros.tcl``), so its tracks are left to the crossing nets and
  their repeaters stand at its mouths.
- The BIST read registers join the region of the row that they read: those
  of the gain tables the channel, those of the capture memories the capture
  band (``flow/regions.tcl``). The channel region gained 128 registers and
  320 combinational cells, the capture band 128 and 128.

The passage then held no logic cell after placement, and global routing
had no overflow with 2.6% less wire. With global-routing parasitics and no
repair, the routed-guide timing of the two runs compares as follows:

.. table:: Global routing of r19 and r20 (no repair, slow corner)

   ======================================== ============ ============
   Figure                                   r19          r20
   ======================================== ============ ============
   Setup WNS after the clock tree           -0.110 ns    -0.205 ns
   Setup WNS at global routing              -2.281 ns    -1.607 ns
   Setup TNS at global routing              -174.4 ns    -88.1 ns
   Hold WNS at global routing               -0.749 ns    -0.208 ns
   Wire length of global routing            5.461 m      5.322 m
   Distant clock sinks moved to buffers     53           76
   ======================================== ============ ============

At global routing r20's worst paths are the ``dpd`` table address
registers (-1.61 ns) inside the channel, no longer the BIST reads. Routed
and extracted at max RC before the ECO, r20 read -3.760 ns (TNS -646 ns)
against r19's -5.915 ns (TNS -1,024 ns).

5. First ECO round of r20
=========================

The first ECO round of r20 buffered 1,512 nets (2,497 buffers, 12 reset
tree stages raised to ``sg13g2_buf_4``) and read -0.024 ns before
rerouting. Rerouted and extracted, it read far worse again::

   [INFO FLW-0953] slack after the repair
   worst slack max -5.331
   worst slack min -0.213
   tns max -6902.944

   3.757 ^ fanout29870/X (sg13g2_buf_2)        0.219 pF
   ...
   7.558 ^ max_length32820/X (sg13g2_buf_1)
  10.334 ^ wire32819/X (sg13g2_buf_1)          0.665 pF, 4.19 ns slew
  16.386 v u_dac_out.ring[10]$_DFFE_PP0P_/D   -5.331 slack (VIOLATED)

The length buffer ``wire32819`` stands at (805, 684) um under the middle
row's west table and drives one load at (995, 843) um, just north of the
passage. Its net is 3,488 um long. The incremental global route already
sent it around the row's east end, so the detour is the global router's
choice, not the detailed router's. ``scripts/detours.py`` on this database:

.. table:: Detours after the first ECO round

   ================================ ========= =========
   Figure                           r19       r20
   ================================ ========= =========
   Cells in the passage             495       0
   Nets across the middle row       552       666
   Detoured nets                    524       575
   ================================ ========= =========

An empty passage therefore did not cure the detours. r20's placement has
643 nets with pins on both sides of the row, against about 400 crossing
signals in the specification (section 12.2), and the passage offers about
400 vertical tracks to the global router, because the Metal2 adjustment of
0.65 keeps only 35% of that layer for pin access that the passage does not
need. The other nets go round the row's ends, and the ECO's length buffers,
placed on straight lines through the passage, add more. A trial global route of r20's clock-tree
database with ``set_global_routing_region_adjustment`` of 0.1 on Metal2 over
the passage took 564 resources away rather than adding them, and sent 233
of the 661 crossing nets through the passage against 277 without it, with
276 detoured nets against 267 (routed guides over twice the half-perimeter
plus 200 um), so the setting was not kept. The next steps are
more Metal2 capacity inside the passage by another means, the crossing nets brought
down toward the specification's count, and length buffering in the ECO
that follows the global route rather than a straight line. r20's second ECO round read -0.203 ns after its repair and, once its 1,852
nets were routed again and extracted, -1.037 ns (TNS -161.2 ns, hold
-0.007 ns), against r19's -1.420 ns (TNS -80.4 ns, hold -0.039 ns) after
the same round.

6. Timing sign-off of r20
=========================

``signoff run signoff/mersing_exc.toml --only slack,electrical,clocks`` on
r20's final database (its own output folder, not recorded) gave:

.. table:: Timing checks, r19's whole run against r20

   ================================== ============================== ==============================
   Item                               r19                            r20
   ================================== ============================== ==============================
   Setup, func, slow                  -1.420 ns, 142 endpoints       -1.037 ns, 243 endpoints
   Setup TNS                          -37.3 ns                       -107 ns
   Recovery, func, slow               -0.518 ns, 116 endpoints       pass
   Hold, fast                         -0.039 ns, 1 endpoint          -0.007 ns, 2 endpoints
   Slew, slow                         161 pins, worst 3.86 ns        120 pins, worst 2.46 ns
   Capacitance, slow                  105 pins, worst 460 fF         49 pins, worst 413 fF
   Clocks                             pass                           pass
   ================================== ============================== ==============================

The reset tree sizing of the ECO closed recovery. The worst setup path now
runs from ``u_lms.phase2`` to the output buffer's ring through the length
buffer of section 5, and the slew, capacitance and hold misses lie on BIST
nets into the gain and capture memories. ``make clear-arcs`` on r20's final database
gave CLEAR ARCS PASS, worst +0.960 ns at the slow corner, against -0.062 ns
on r19. The other checks of a whole run were not run on r20.

The placement of r20 is shown below (``make picture``, from its placed
database). The passage between the middle row's tables is empty, and the
cells of the south band lie on both sides of it.

.. image:: placement_r20.png
