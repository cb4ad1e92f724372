.. ============================================================================
.. eco_r27.rst
.. Run r27: hold delay cells stepped down, both revisions signed off
.. ============================================================================

==================================================================
Run r27: hold delay cells stepped down, both revisions signed off
==================================================================

Run r27 is one ``make -j2 signoff`` of commit dc13f6f in a clean clone,
with an empty build folder and the lock folder beside it: synthesis of the
frozen RTL (35ad4b0), both revisions to GDS side by side (revision A with
8 threads, revision B with 7), the whole ``signoff run`` of each with
``--record``, the project's own scripts on each final database, and the
views of both revisions. It started at 06:11 and the sign-off verdicts
came at 08:49. Nothing was changed in the clone or in the pending list
during the run. Both revisions gave SIGNOFF PASS.

1. Cause and fix
================

Revision A's sign-off in r26 missed setup by 0.046 ns on two endpoints,
``u_lms.step_i[18]`` through the read-modify-write adder into
``gain_ram1`` and ``gain_ram3`` B_DIN[4] (runs/eco_r26.rst). The path
carried six ``sg13g2_dlygate4sd3_1`` cells named ``hold344xx``, 4.1 ns in
all, which the clock tree stage's hold repair had put on the adder's
shared segments for the memory's data input hold. The ECO's setup repair
removes no buffer, so it left them.

A probe on r26's final database of revision A read the setup and hold
slack through each delay cell on the data part of the paths within
0.1 ns. There were 23 such cells, all from the clock tree stage, with
0.24 to 0.64 ns of hold slack at the fast corner (six of them below)::

   PROBE hold34456  sg13g2_dlygate4sd3_1   setup  -0.046 hold   0.443
   PROBE hold34455  sg13g2_dlygate4sd3_1   setup  -0.046 hold   0.443
   PROBE hold34427  sg13g2_dlygate4sd3_1   setup  -0.046 hold   0.644
   PROBE hold34409  sg13g2_dlygate4sd3_1   setup  -0.046 hold   0.618
   PROBE hold34393  sg13g2_dlygate4sd3_1   setup  -0.046 hold   0.633
   PROBE hold34476  sg13g2_dlygate4sd3_1   setup  -0.046 hold   0.349

The same cells read -0.155 ns of setup slack on the clock tree stage's
own database with placement parasitics, so the hold repair there had
already gone past the setup margin. Hold repair overshoots at these
pins because each delay cell serves several memory data bits at once.

Two fixes were tried in probes on the same database. Removing the delay
cells and repairing hold again with a 0.1 ns setup margin took the two
endpoints to +1.73 and +1.64 ns and inserted 123 new hold buffers. Stepping
each delay cell down in place (``sg13g2_dlygate4sd3_1`` to ``sd2`` to
``sd1``), as long as the hold slack through it stays at 0.1 ns, took them
to +1.90 and +1.50 ns with hold at +0.121 and +0.125 ns, in 43 steps on 23
cells and with no new cell. The second fix went into the ECO (commit
084b80f). After the swaps the timer's worst slack read -3.742 ns with no
path below zero, so the ECO updates timing in full before it repairs.

2. Flow figures
===============

The flow's figures after each ECO round are given below (slow corner
with maximum RC, hold at fast with minimum RC). The stages up to routing
gave the same figures as r24 and r26.

.. table:: ECO rounds of r26 and r27

   ======================================= ============ ============ ============ ============
   Figure                                  A r26        A r27        B r26        B r27
   ======================================= ============ ============ ============ ============
   First round, drivers repaired           358          358          435          435
   First round, delay cells stepped down   n/a          83 (134)     n/a          59 (113)
   First round, setup WNS                  -0.072 ns    -0.075 ns    -0.100 ns    -0.089 ns
   First round, hold WNS                   -0.023 ns    -0.022 ns    -0.064 ns    -0.058 ns
   Second round, delay cells stepped down  n/a          1 (2)        n/a          1 (0)
   Second round, setup WNS                 -0.034 ns    +0.056 ns    +0.026 ns    +0.034 ns
   Second round, setup TNS                 -0.073 ns    0            0            0
   Third round, setup WNS                  -0.046 ns    +0.073 ns    +0.049 ns    +0.049 ns
   Third round, hold WNS                   +0.032 ns    +0.025 ns    +0.034 ns    +0.035 ns
   Third round, pins over a limit          0            0            0            0
   ======================================= ============ ============ ============ ============

The first round's worst path in revision A was a BIST read path
(``u_bist_if.select_out[2]`` to ``u_bist_if.bist_dout[18]``, -0.075 ns),
which the second round repaired.

3. Sign-off
===========

Revision A's sign-off gave::

   PASS  electrical   19 of 19 items passed, 147 s
   PASS  slack        36 of 36 items passed, 151 s
   PASS  drc          3 of 3 items passed, 795 s
   PASS  lvs          11 of 11 items passed, 803 s
   SIGNOFF PASS mersing_exc: 30 passed; not applicable: frozen, rebuilt, levels, record

Revision B's sign-off gave::

   PASS  electrical   19 of 19 items passed, 148 s
   PASS  slack        36 of 36 items passed, 153 s
   PASS  drc          3 of 3 items passed, 805 s
   PASS  lvs          11 of 11 items passed, 817 s
   SIGNOFF PASS mersing_exc_revb: 30 passed; not applicable: rebuilt, levels, faults, record

The sign-off figures of both revisions are given below.

.. table:: Sign-off figures of r27

   ============================= ======================================= =======================================
   Figure                        Revision A                              Revision B
   ============================= ======================================= =======================================
   Setup WNS, func, slow         +0.104 ns, ``dac_ready`` to             +0.049 ns, ``u_dpd.phase2`` to
                                 ``u_dac_out.head[5]``                   ``u_dpd.part_lo[76]``
   Hold WNS, fast                +0.025 ns                               +0.035 ns
   Clock port skew, slow         0.334 ns                                0.307 ns
   Clock-pin slew, typical       75.3 ps                                 69.9 ps
   ``clk`` skew, slow            0.701 ns                                0.520 ns
   Static IR drop                0.050%                                  0.058%
   Placed cells, utilization     68,767, 53.4%                           68,948, 59.4%
   Workload power                44.80 mW                                44.78 mW
   ============================= ======================================= =======================================

4. Own scripts
==============

The own scripts ran on each revision's final database in the same make
run, and all passed. The make run ended with exit status 0.

.. table:: Own scripts of r27

   ============================= ======================================= =======================================
   Script                        Revision A                              Revision B
   ============================= ======================================= =======================================
   Scan shift simulation         SCAN PASS, full and half ``clk_axi``    SCAN PASS, full and half ``clk_axi``
   Four-state simulation         XCHECK PASS (RTL and netlist)           XCHECK PASS
   Standby ratio                 12.51% (8.489 of 67.879 mW), PASS       11.96% (8.153 of 68.148 mW), PASS
   Clear-arc timing              CLEAR ARCS PASS
   Views                         VIEWS PASS, 160 s                       VIEWS PASS, 158 s
   Pin comparison                                                        PINS PASS
   ``clk`` at slow               2.869 to 3.551 ns, skew 0.681 ns        3.403 to 3.882 ns, skew 0.479 ns
   ``clk`` at fast               1.320 to 1.787 ns, skew 0.467 ns        1.561 to 1.941 ns, skew 0.380 ns
   ``clk_axi`` mean at slow      3.051 ns                                3.581 ns
   Utilization                   53.4% (68,767 cells)                    59.4% (68,948 cells)
   ============================= ======================================= =======================================

After the make run, ``signoff run --release`` was run on the same build
for each revision, each with its own output folder. Both gave SIGNOFF
PASS::

   SIGNOFF PASS mersing_exc: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS mersing_exc_revb: 31 passed; not applicable: rebuilt, levels, faults

5. What failed or was not checked
=================================

- Hold is the thinnest margin left: +0.025 ns in revision A at the fast
  corner, into a BIST read register's scan input. The ECO's hold repair
  works to 0.05 ns on its own extraction, and the rerouted nets took the
  rest.
- The step-down reads the hold slack at each delay cell's output with the
  extracted parasitics of the round, while the nets of a swapped cell are
  seen without wires until the next extraction. Sign-off then found no
  hold miss in either revision.
- The ECO times the slow and fast corners only. The typical corner is
  covered by the memory input slew rule and by sign-off.
- The probes of section 1 ran on r26's database and changed no database
  of the run.
