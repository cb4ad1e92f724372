.. ============================================================================
.. release_r29.rst
.. Run r29: release 1.1 with hand-off views for chip integration
.. ============================================================================

=============================================================
Run r29: release 1.1 with hand-off views for chip integration
=============================================================

Run r29 is one ``make -j2 signoff`` of commit 336d11c in a clean clone,
with an empty build folder and the lock folder beside it. Since release 1.0
(commit dc13f6f) the RTL, the constraints of the flow and every flow stage
are unchanged. The changes are in the views, in the scan shift simulation,
which now reads the views' chain table, in the bench (30 directed host
cases in ``+test=collisions``) and in the documents. The views of each
revision are now built before its sign-off run, because the planted faults
and the scan shift simulation read them. The run started at 18:14, the
sign-off verdicts came at 20:24 (A) and 20:33 (B), and the make run ended at
20:53. Its exit status was not recorded, and its log holds no error.

1. Result
=========

Both revisions gave SIGNOFF PASS::

   SIGNOFF PASS mersing_exc: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS mersing_exc_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Every figure of both reports equals r28's except the bench's simulation
time (``rtl_simulation_s``), and ``--record`` left runs/signoff.csv
unchanged. The first two ECO rounds of revision A wrote the same logs as
in r28, apart from times and paths. The main figures are compared below.

.. table:: Sign-off figures of r28 and r29

   ============================= ============ ============ ============ ============
   Figure                        A r28        A r29        B r28        B r29
   ============================= ============ ============ ============ ============
   Setup WNS, func, slow         +0.104 ns    +0.104 ns    +0.049 ns    +0.049 ns
   Hold WNS, fast                +0.025 ns    +0.025 ns    +0.035 ns    +0.035 ns
   Clock port skew, slow         0.334 ns     0.334 ns     0.307 ns     0.307 ns
   Clock-pin slew, typical       75.3 ps      75.3 ps      69.9 ps      69.9 ps
   Logic cells (sign-off count)  54,588       54,588       54,588       54,588
   Standby ratio                 12.51%       12.51%       11.96%       11.96%
   ``clk`` skew, own report      0.681 ns     0.681 ns     0.479 ns     0.479 ns
   ============================= ============ ============ ============ ============

The own scripts passed on both revisions in the same make run: VIEWS PASS,
SCAN PASS at full and half ``clk_axi`` rate on the chain tables, XCHECK
PASS, STANDBY PASS, CLEAR ARCS PASS (A) and PINS PASS (B). The fault check
of revision A passed all 17 planted faults, among them the three new ones
of the views::

   model_no_derate   the command exited with 2 and printed 'differences beyond the bounds'
   sdc_sourced       the command exited with 2 and printed 'sources a file'
   scan_table_swap   the command exited with 2 and printed 'chain 2: position 10 is'

2. Views
========

The abstract, netlist and pin table of both revisions are byte for byte
r28's. The SPEF files differ from r28's only in their ``*DATE`` line, and
the GDS files only in the time stamps of their library and cell records
(compared record by record with those stamps cleared).

The first models, as ``write_timing_model`` writes them and release 1.0
delivered them, were optimistic at the inputs as before. The delivered
models were set to the derated flat timing by ``derate_model.py``. The
largest differences, as the model's slack less the flat slack over every
port, transition and clock, are given below.

.. table:: Models against flat timing, largest difference (ns)

   ======== ====== ============ ============ ============ ============
   Revision Corner First model, First model, First model, Delivered
                   input setup  input hold   output       model, any
   ======== ====== ============ ============ ============ ============
   A        slow   +0.357       +0.299       +0.036       +0.0001
   A        fast   +0.145       +0.124       +0.006       0.0000
   B        slow   +0.398       +0.270       +0.033       +0.0001
   B        fast   +0.158       +0.113       +0.006       0.0000
   ======== ====== ============ ============ ============ ============

The delivered constraints gave the port slacks of the flow's files within
2.0 ps (A) and 0.4 ps (B) on the views alone. The reference registers lie
within 1.9 ps (A) and 0.3 ps (B) of those that the sign-off helper picks at
each corner. The ``clk_axi`` reference of revision A is 11 to 20 ps below
the tree's mean arrival, because none of its 104 registers lies nearer.
The helper's own choice at the slow corner lies 18 ps below it. The views took 355 s for
revision A and 390 s for revision B.

3. Bench
========

The bench had stopped compiling under Icarus 13 (``rst_n`` was used before
its declaration, and ``vvp`` crashed on the size of a queue declared inside
a task). Both were corrected with the new host cases. All 12 runs passed
under Icarus 13 by hand, and under Verilator in the sign-off run. The
sign-off command runs the bench under Verilator only, so the miss had not
shown.

4. Not checked
==============

The stages before the ECO were not compared file by file with r28's, only
through the ECO logs and the final figures.

5. Release bars
===============

``signoff run --release`` on the same build, with its own output folder for
each revision, gave SIGNOFF PASS for both::

   SIGNOFF PASS mersing_exc: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS mersing_exc_revb: 31 passed; not applicable: rebuilt, levels, faults

CI (``.ci/run`` in a clean clone of commit 9f3e163, with
an empty home folder) passed with 7 steps in 18 minutes, while the release
runs shared the machine.
