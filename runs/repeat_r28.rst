.. ============================================================================
.. repeat_r28.rst
.. Run r28: release build repeated on a new build machine
.. ============================================================================

======================================================
Run r28: release build repeated on a new build machine
======================================================

The build machine of r27 was replaced, and its build folder was lost with
it. Run r28 is one ``make -j2 signoff`` of commit 915a5ce in a clean
clone, with an empty build folder and the lock folder beside it, on the
new machine. Since the release commit dc13f6f only the README, the
documents and the run records have changed, so r28 rebuilds release 1.0.
It started at 09:58, the sign-off verdicts came at 12:10 (A) and 12:14
(B), and the make run ended at 12:45 with exit status 0. Nothing was
changed in the clone or in the pending list during the run.

1. Result
=========

Both revisions gave SIGNOFF PASS, with the same summary lines as r27::

   SIGNOFF PASS mersing_exc: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS mersing_exc_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Every figure that was compared came out as in r27. The first ECO round of
revision A stepped down the same 83 delay cells in 134 steps, and
``--record`` wrote runs/signoff.csv of the clone with the same values, so
the file was unchanged. The stages before the ECO were not compared one by
one. The table below compares the main figures.

.. table:: Sign-off figures of r27 and r28

   ============================= ============ ============ ============ ============
   Figure                        A r27        A r28        B r27        B r28
   ============================= ============ ============ ============ ============
   Setup WNS, func, slow         +0.104 ns    +0.104 ns    +0.049 ns    +0.049 ns
   Hold WNS, fast                +0.025 ns    +0.025 ns    +0.035 ns    +0.035 ns
   Clock port skew, slow         0.334 ns     0.334 ns     0.307 ns     0.307 ns
   Clock-pin slew, typical       75.3 ps      75.3 ps      69.9 ps      69.9 ps
   Static IR drop                0.050%       0.050%       0.058%       0.058%
   Placed cells                  68,767       68,767       68,948       68,948
   Workload power                44.80 mW     44.80 mW     44.78 mW     44.78 mW
   Standby ratio                 12.51%       12.51%       11.96%       11.96%
   ``clk`` skew, own report      0.681 ns     0.681 ns     0.479 ns     0.479 ns
   ============================= ============ ============ ============ ============

The own scripts passed on both revisions in the same make run: SCAN PASS
at full and half ``clk_axi`` rate, XCHECK PASS, STANDBY PASS, CLEAR ARCS
PASS (A), PINS PASS (B) and VIEWS PASS. ``signoff run --release`` on the
same build, with its own output folder for each revision, gave
SIGNOFF PASS for both, as in r27::

   SIGNOFF PASS mersing_exc: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS mersing_exc_revb: 31 passed; not applicable: rebuilt, levels, faults

2. Probes on the views
======================

Three probes read the views of r28 (netlist, SPEF and constraints of
mode ``func``) in OpenSTA, with the sign-off's derates. They changed no
database.

The timing models' optimism at the inputs was traced to the derates,
which ``write_timing_model`` leaves out. The views' comparison of model
and flat timing was run again with the four ``set_timing_derate`` lines
removed from the constraints of both sessions. The largest differences
were then 0.057 ns at the slow corner and 0.017 ns at the fast corner, in
both revisions, against 0.357 and 0.40 ns with the derates::

   VIEW   bist_   clk      input setup       +0.037  bist_select[3]   (A, slow)
   VIEW   bist_   clk      input setup       +0.057  bist_select[0]   (B, slow)
   VIEW   bist_   clk      input setup       +0.017  bist_select[0]   (B, fast)

The worst read path of each macro type at the slow corner, from the
macro's clock pin through its read data to the first register, is given
below. The skew is the macro's clock arrival less the register's, after
the common path's pessimism is removed.

.. table:: Worst read paths of r28 at the slow corner (mode func)

   ===== ============================================ ======= ====== ====== ======= ========
   Rev.  Path                                         Access  Skew   Wire   Select  Slack
   ===== ============================================ ======= ====== ====== ======= ========
   A     ``gain_ram2`` to ``u_lms.gain_rdata[5]``     5.57    0.25   0.55   1.39    +0.347
   A     ``ref_ram0`` to ``u_capture.walk_ref[10]``   6.82    0.22   0.55   0.38    +0.120
   B     ``gain_ram1`` to ``u_lms.gain_rdata[30]``    5.62    0.25   0.74   1.19    +0.309
   B     ``ref_ram0`` to ``u_capture.host_reference`` 6.76    0.31   0.67   0.28    +0.062
   ===== ============================================ ======= ====== ====== ======= ========

The hold slack at the macros' inputs at the fast corner, on paths from
registers, is given below. The paths from the BIST ports are timed by
the sign-off with the port budgets and are not in this table.

.. table:: Macro input hold of r28 at the fast corner (mode func)

   ===== ======================================= ========== =====================================
   Rev.  Input group                             Hold slack Worst pin
   ===== ======================================= ========== =====================================
   A     Functional data, address and enables    +0.052 ns  ``gain_ram0.u_macro/B_DIN[15]``
   A     BIST data, mask, address and enables    +0.064 ns  ``fb_ram1.u_macro/A_BIST_MEN``
   B     Functional data, address and enables    +0.053 ns  ``ref_ram0.u_macro/A_ADDR[6]``
   B     BIST data, mask, address and enables    +0.057 ns  ``fb_ram0.u_macro/A_BIST_BM[12]``
   ===== ======================================= ========== =====================================

3. What was not checked
=======================

- The probes read the views' SPEF, which the views stage extracts with
  the sign-off's scaling (capacitance x 1.12 at slow), not the sign-off's
  own parasitics. Their slacks are therefore close to, not identical with,
  the sign-off's.
- The distance of each read register from its macro's pins was not
  measured again. The read paths meet their budget in both revisions.
- The no-derate comparison was run by hand on the views of r28 and is
  not part of ``make views``.
