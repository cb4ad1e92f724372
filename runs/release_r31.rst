.. ============================================================================
.. release_r31.rst
.. Run r31: release 1.2 from a clean full clone
.. ============================================================================

============================================
Run r31: release 1.2 from a clean full clone
============================================

Run r31 is one ``make -j2 signoff`` of commit 5550d80 in a clean full clone,
with an empty build folder and the lock folder beside it. It rebuilt
release 1.1's layouts of both revisions from release 1.1's RTL (commit
336d11c, taken into build/base_rtl), applied the delay-event ECO to each,
built the views and ran each revision's whole ``signoff run`` with
``--record`` and the own scripts. The run started at 05:53:55 and ended at
09:04:37 (3 h 11 min) with exit status 0.

.. table:: Stages of r31 (end times)

   ================================= ============ ============
   Stage                             Revision A   Revision B
   ================================= ============ ============
   Base layout, GDS                  07:32:57     07:38:13
   ECO patch (``6_0_patch.odb``)     07:43:00     07:56:05
   ECO, GDS                          08:00:47     08:18:05
   ``signoff run`` report            08:23:02     08:39:10
   ================================= ============ ============

1. Result
=========

Both revisions gave SIGNOFF PASS, with the ``[frozen]`` table of each
against its own rebuilt release 1.1 database::

   SIGNOFF PASS mersing_exc: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS mersing_exc_revb: 31 passed; not applicable: rebuilt, levels, record

Every own script passed in the same make run: VIEWS PASS and XCHECK PASS
on both revisions, SCAN PASS on every chain at full and half ``clk_axi``
rate on both chain tables, STANDBY PASS (12.65% and 12.09%), CLEAR ARCS
PASS (revision A), PINS PASS (318 signal pins) and REVISIONS PASS::

   5477 registers in A, 5477 in B, 5477 chain positions
   REVISIONS PASS

The working tree of the clone stayed clean, so ``--record`` wrote the same
figures to runs/signoff.csv as r30.

2. Rebuilt bases against r29
============================

Each rebuilt base is release 1.1's layout of r29. The final netlist and
DEF of both revisions are byte for byte r29's, and the SDC and SPEF files
differ only in their date lines. The ECO therefore starts from the
databases that release 1.1 signed off, whose figures are given below from
the record of r29.

.. table:: Final files of the rebuilt bases against r29

   ================= ==================== ====================
   File              Revision A           Revision B
   ================= ==================== ====================
   ``6_final.v``     same                 same
   ``6_final.def``   same                 same
   ``6_final.sdc``   date line only       date line only
   ``6_final.spef``  date line only       date line only
   ================= ==================== ====================

The ECO's own files are also r30's: the synthesis of the new RTL, the patch
of both revisions and the scan insertion points (``eco_scan.txt``) are the
same files, and so are the final netlist and DEF of both revisions.

3. Figures against r29 and r30
==============================

Every figure of both sign-off reports equals r30's, except the bench's
simulation time (``rtl_simulation_s``). The moves from release 1.1 are
those that the record of r30 explains: revision A's worst path
(``dac_ready`` to ``u_dac_out.head[5]``) lost 69 ps to the two new loads on
the port's buffer, and the 16 new flip-flops on the free clock raised the
standby ratio by 0.14 (A) and 0.13 (B) points.

.. table:: Sign-off figures of r29 and r31

   ============================= ============ ============ ============ ============
   Figure                        A r29        A r31        B r29        B r31
   ============================= ============ ============ ============ ============
   Setup WNS, func, slow         +0.104 ns    +0.035 ns    +0.049 ns    +0.048 ns
   Hold WNS, fast                +0.025 ns    +0.022 ns    +0.035 ns    +0.037 ns
   Clock port skew, slow         0.334 ns     0.342 ns     0.307 ns     0.307 ns
   Clock-pin slew, typical       75.3 ps      75.3 ps      69.9 ps      70.0 ps
   Logic cells (sign-off count)  54,588       54,654       54,588       54,654
   Placed cells                  68,767       68,861       68,948       69,046
   Utilization                   53.4%        53.4%        59.4%        59.5%
   IR drop                       0.050%       0.048%       0.058%       0.058%
   Standby ratio                 12.51%       12.65%       11.96%       12.09%
   ============================= ============ ============ ============ ============

The ``[frozen]`` figures of the ECO are given below.

.. table:: Cells of the ECO against release 1.1 (sign-off figures)

   ================= ============ ============
   Figure            Revision A   Revision B
   ================= ============ ============
   cells_added       173          183
   cells_removed     81           88
   cells_resized     0            1
   cells_moved       0            0
   nets_rerouted     632          664
   ================= ============ ============

The views of both revisions met their bounds. The models' arcs were set to
flat timing with shifts of up to 0.356 ns (A) and 0.398 ns (B) at the slow
corner, as in r29, and each mode's stand-alone SDC gave the port timings of
the flow's files within 2.0 ps (A) and 0.8 ps (B).

4. Release bars
===============

``signoff run --release`` on the same build, with its own output folder for
each revision, gave::

   SIGNOFF PASS mersing_exc: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS mersing_exc_revb: 32 passed; not applicable: rebuilt, levels

Both exited with status 0, and the clone's working tree stayed clean.

5. Not run or not checked
=========================

- The layout picture was drawn again from revision A's final database of
  r31 (``make picture-routed``) and scaled as before. It is pixel for pixel
  the committed picture of r30, so the file was kept.
- The stages of the bases were compared with r29 through their final files
  only, not stage by stage.
