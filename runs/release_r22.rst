.. ============================================================================
.. release_r22.rst
.. Run r22: buffering before global routing, balanced gates, release run
.. ============================================================================

==============================================================
Run r22: buffering before global routing and the release run
==============================================================

Run r22 is one ``make -j2 signoff`` of commit c061312 from a clean clone,
with an empty build folder: synthesis of the frozen RTL (35ad4b0), both
revisions to GDS side by side (revision A with 8 threads, revision B with
7), the whole ``signoff run`` of each with ``--record``, the project's own
scripts on each final netlist, and the views of both revisions. The clone
had no shared lock folder beside it, so the sign-off command's lock check
read N/A in this run. It was run on its own in the project's checkout
(section 5).

1. Changes from r21
===================

The first ECO round of r21 buffered about 1,450 long nets on the routed
database, and the incremental global route sent the rerouted crossing nets
round the middle row's ends (512 detoured nets, -7.33 ns). r22 makes four
changes, all in the clock tree stage and the ECO.

- Length buffering (400 um, ``repair_design -max_wire_length``) runs after
  the clock tree on placement parasitics, so that the global router places
  every repeater's wires in one pass before detailed routing. The ECO keeps
  its length repair for what detailed routing lengthens.
- The tree script's local buffers for distant clock sinks now also split
  branch nets whose register sinks all lie far from the driver. In r21
  ``u_dac_out.dac_valid`` hung on a branch net 1,150 um from its buffer.
- Delay cells ahead of each early unit clock gate bring the mean latency of
  its registers to that of the latest group, after the tree and again on
  the extracted parasitics of each ECO round (specification, section 7).
- The macro clock delay cell of the specification's read budget was never
  inserted by this OpenROAD version, which appends a number to inserted
  cells' names (design review P14). It was dropped, and the stage now fails
  if a macro clock buffer is not inserted. Results are unchanged by this.

2. Flow figures
===============

The flow's own figures at each stage are given below (slow corner, setup
margin 0.05 ns in the repair, figures after extraction at max RC from the
routed stages on).

.. table:: Stage figures of r21 and r22

   ============================================ ============ ============ ============ ============
   Figure                                       A r21        A r22        B r21        B r22
   ============================================ ============ ============ ============ ============
   Long wires buffered before global routing    0            1,480        0            1,540
   Global routing setup WNS                     -1.79 ns     -1.29 ns     -0.93 ns     -1.25 ns
   Global routing setup TNS                     -128.0 ns    -101.9 ns    -65.7 ns     -70.0 ns
   Global routing overflow                      0            0            0            0
   Routed, setup WNS                            -3.560 ns    -2.988 ns    -3.894 ns    -4.767 ns
   First ECO round, long wires found            1,451        124          n/a          154
   First ECO round, new or resized cells        2,773        359          n/a          421
   First ECO round, rerouted, setup WNS         -7.329 ns    -1.109 ns    -8.552 ns    -2.255 ns
   Second ECO round, new or resized cells       737          99           n/a          144
   Second ECO round, rerouted, setup WNS        -1.178 ns    -0.039 ns    -2.594 ns    -1.109 ns
   Second ECO round, rerouted, setup TNS        -113.1 ns    -0.039 ns    -376 ns      -41.9 ns
   Second ECO round, hold WNS                   +0.032 ns    +0.047 ns    n/a          +0.035 ns
   ============================================ ============ ============ ============ ============

``scripts/detours.py`` on revision A's routed databases counts the crossing
nets by passage::

   nets with pins on both sides of the middle row: 649
     crossing nets routed west end: 173
     crossing nets routed between the tables: 413
     crossing nets routed east end: 63
   detoured nets: 273, 195.4 mm beyond half-perimeter

After the first ECO round the counts stood at 167, 420 and 61, with 274
detoured nets (r21: 266, 212, 194 and 512). The ECO no longer moves the
crossing nets. The detoured nets before the ECO rose from 134 to 273,
because the length buffers stand on the straight line between their pins
and some of them split a crossing net into a short segment that crosses
the row far from a passage (178 length buffers' nets at global routing).

The unit gate groups of revision A came out of the clock tree stage between
2.82 and 3.21 ns (slow, placement parasitics) and were delayed by one or two
``sg13g2_dlygate4sd1_1`` each. On the routed database the group means
stood between 2.75 and 2.91 ns, against the always-on group's 2.85 ns.

3. Sign-off
===========

Revision A's whole run ended::

   SIGNOFF FAIL mersing_exc (not signed off): 26 passed; failed: clocks;
   open: slack, electrical; not applicable: lock, frozen, rebuilt, levels,
   record

Setup misses on one endpoint, and slew and capacitance on macro pins and a
few long nets. The clocks check failed only because the pending row of
r21's clock-pin slew no longer matches a miss: the worst clock pin now
reaches 78.2 ps at the typical corner against 150 ps::

   fail setup/func/slow_1p08V_125C: -0.03876 ns (at least 0),
     u_lms.entry_i[33]$_DFFE_PP0P_/Q to gain_ram2.u_macro/B_DIN[1];
     1 of 12348 endpoints miss, by 0.03876 ns in all
   fail slew/func/slow_1p08V_125C: 34 pins over; worst wire32232/A 3.559 ns
     (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 8 pins over; worst
     gain_ram2.u_macro/A_DOUT[23] 79.2 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 2 pins over; worst
     gain_ram3.u_macro/A_BIST_EN 1.088 ns (at most 1)
   fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row
     mersing_exc:clocks:slew/*/typ_1p20V_25C: remove the row

The setup miss is the update engine's write data into ``gain_ram2``, the
read-modify-write adder of table 2 driving the macro's port B data pins.
Seven of the eight capacitance misses at slow are read data pins of
``gain_ram2`` and ``gain_ram3`` (ports A and B), whose Liberty limit is
64 fF, and one is a fan-out buffer at 306 fF. Of the 34 slew misses at
slow, 14 are inputs of length buffers and 8 are pins of ``gain_ram3``. The ECO's ``repair_design`` reads the
same limits but left these nets unbuffered; the cause is not traced yet.

.. table:: Sign-off of revision A, r21 and r22

   ============================================ ============== ==============
   Figure                                       r21            r22
   ============================================ ============== ==============
   Setup WNS, func, slow                        -1.178 ns      -0.039 ns
   Setup endpoints missing                      206            1
   Hold WNS (fast)                              +0.032 ns      +0.047 ns
   Slew misses at slow                          175            34
   Capacitance misses at slow                   66             8
   Clock-pin slew at typical                    310.8 ps       78.2 ps
   Clock port skew, clk, slow                   0.396 ns       0.367 ns
   ``clk`` skew (sign-off figure)               0.652 ns       0.799 ns
   Placed cells                                 68,986         68,324
   Cell area                                    988,717 um2    1,006,903 um2
   Utilization                                  52.4%          53.0%
   Workload power                               44.37 mW       44.61 mW
   Static IR drop                               0.060%         0.050%
   ============================================ ============== ==============

Revision B's whole run ended::

   SIGNOFF FAIL mersing_exc_revb (not signed off): 26 passed; failed: slack,
   clocks; open: electrical; not applicable: lock, rebuilt, levels, faults,
   record

Hold and clock-pin slew now pass in revision B, so two of its pending rows
no longer match a miss and failed their checks. Setup, the clock port skew
and slew and capacitance remain::

   fail setup/func/slow_1p08V_125C: -1.1103 ns (at least 0), bist_select[3]
     to u_bist_if.men_a[3]$_DFF_P_/D; 102 of 12348 endpoints miss, by
     41.92 ns in all
   fail port_skew/func/slow_1p08V_125C/clk: 0.67311 ns (at most 0.5),
     u_bist_if.enable_seen[0]$_DFF_P_/CLK at 2.772, mean 3.445; 39 of 223
     port registers over
   fail slew/func/slow_1p08V_125C: 59 pins over; worst wire33017/A 4.109 ns
     (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 37 pins over; worst
     ref_ram0.u_macro/A_DOUT[23] 98.03 fF (at most 64)

The worst port register is ``u_bist_if.enable_seen[0]``, a register of
the BIST port whose clock arrives 0.67 ns before the mean of ``clk``. The
check names only the worst of the 39 registers over, and the others were
not traced. The unit gate balance moves each gated group as a whole, so a
spread within one group is left as the tree builder made it. The
compare-pins script passed::

   revision A die 2228.300 x 1485.540 um, revision B 2005.470 x 1485.540 um,
     east shift -222.830 um
   signal pins 318: west 120, east 63, north 22, south 113; supply pins A 2,
     B 2 (not compared)
   PINS PASS

.. table:: Sign-off of revision B, r21 and r22

   ============================================ ============== ==============
   Figure                                       r21            r22
   ============================================ ============== ==============
   Setup WNS, func, slow                        -2.594 ns      -1.110 ns
   Setup endpoints missing                      402            102
   Hold WNS                                     -0.062 ns      +0.035 ns
   Slew misses at slow                          203            59
   Capacitance misses at slow                   81             37
   Clock-pin slew at typical                    1,006 ps       69.3 ps
   Clock port skew, clk, slow                   0.827 ns       0.673 ns
   ``clk`` skew (sign-off figure)               1.361 ns       1.080 ns
   Placed cells                                 69,502         68,453
   Utilization                                  58.5%          58.9%
   Workload power                               44.38 mW       44.50 mW
   Static IR drop                               0.092%         0.058%
   Die area                                     2,979,206 um2  2,979,206 um2
   ============================================ ============== ==============

4. Own scripts
==============

The make run gave the following verdicts of the project's own scripts on
each final netlist, in the order that it ran them::

   SCAN PASS  build/flow/results/ihp-sg13g2/mersing_exc/base/6_final.v
   XCHECK PASS   (RTL, then revision A's netlist)
   SCAN PASS  build/revb/mersing_exc_revb.v
   XCHECK PASS   (revision B's netlist)
   Standby ratio: 12.42% of full load (limit 15%)     (revision A)
   STANDBY PASS
   Standby ratio: 11.78% of full load (limit 15%)     (revision B)
   STANDBY PASS

Both revisions' chains shift at full and at half ``clk_axi`` rate (7 chains
of 765 or 766 ``clk`` flip-flops, one of 104 ``clk_axi`` flip-flops). In
standby the ``clk`` tree's always-on part draws 4.02 mW of revision A's
8.40 mW (47.8%) and 3.59 of revision B's 7.98 mW (45.0%).

The clear arcs, the clock reports and the views came last and gave the
figures below. The same scripts were also run on the same final databases
beside the make run, with their own output folders, so that the figures
were in hand earlier; they gave the same figures.

.. table:: Own scripts on r22's final databases

   ================================= ======================================== ========================================
   Script                            Revision A                               Revision B
   ================================= ======================================== ========================================
   Clear arcs                        CLEAR ARCS PASS, worst +0.616 ns (fast,  not run (revision A's script only)
                                     macro pins), +1.526 ns at slow
   ``clk`` at slow, mean and spread  3.123 ns, 2.545 to 3.351 ns              3.538 ns, 2.807 to 3.873 ns
   ``clk`` at fast, mean and spread  1.468 ns, 1.188 to 1.678 ns              1.647 ns, 1.315 to 1.923 ns
   ``clk_axi`` at slow, mean         3.048 ns                                 2.968 ns
   Views                             VIEWS PASS (219 s), model optimistic     VIEWS PASS (216 s), model optimistic
                                     by up to 0.383 ns at slow                by up to 0.433 ns at slow
   ================================= ======================================== ========================================

The make run ended as its recipe does when a sign-off verdict is not
PASS::

   make: *** [mk/revb.mk:166: signoff-revb] Error 1
   make: *** [Makefile:203: signoff-revb-all] Error 1
   make: *** [Makefile:197: signoff-reva] Error 1

It ran from 13:14 to 17:56 on the build machine (4 h 42 min), with
revision B's flow starting after revision A's placement.

5. What failed or was not checked
=================================

- Neither revision is signed off. Revision A misses setup on one endpoint
  by 0.039 ns and has 34 slew and 8 capacitance misses at slow. Revision B
  misses setup on 102 endpoints (-1.110 ns), clock port skew on 39 port
  registers (0.673 ns) and has 59 slew and 37 capacitance misses.
- Three pending rows (A's clock-pin slew, B's hold and clock-pin slew) no
  longer matched a miss and failed their checks. They were removed after
  the run, with the row of the clear arcs, which passed, and the other rows
  were given r22's figures. A partial run of slack, electrical and clocks
  on r22's databases against the new list then read slack and electrical
  open and clocks passed for revision A, and all three open for revision B.
  ``make checks`` and ``make early`` passed on r22's placed database of
  revision A.
- The read data pins of the gain and capture macros miss their 64 fF
  capacitance limit, which the ECO's ``repair_design`` did not repair. Why
  it left them is not traced.
- Revision B's ``clk_axi`` mean insertion lies 0.57 ns below that of ``clk``
  at slow, because the unit gates' delay cells added on the routed design
  come after the ``clk_axi`` delay cells set at the tree stage. No path
  between the clocks fails in r22.
- The lock check read N/A in both whole runs, because the clean clone had
  no lock folder beside it; ``signoff lock`` in the project's checkout
  gave LOCK PASS.
- A variant that puts a pair of repeaters at a passage of the middle row on
  every crossing net with no passage in its span was tried at global
  routing on r22's placed database of revision A (3 threads, not part of
  the release): 111 detoured nets and 54 mm beyond half-perimeter against
  452 and 332 mm, and -1.43 ns against -1.29 ns, the worst path being the
  update engine's write data in both. It is not in the flow.
