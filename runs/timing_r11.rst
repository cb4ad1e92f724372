.. ============================================================================
.. timing_r11.rst
.. Placed timing of RTL a2dd018 and 0c66a75
.. ============================================================================

=======================================
r11: margin at timing-driven placement
=======================================

r11 used the flow's timing-driven global placement and was read as in r09,
at the slow corner with ideal clocks and placement parasitics.

r11 placed RTL a2dd018, which takes the predistorter's first product
straight from the gain read register for the shorter latency. It met setup
with 0.13 ns to spare. The worst paths were the Booth rows of the
predistorter, now fed through the factor multiplexer, and the update
products, whose error operand fans out to all four tables::

    u_dpd.part_lo[76]$_DFF_PP0_/D                             0.13 (MET)
    u_dpd.part_lo[102]$_DFF_PP0_/D                            0.15 (MET)
    u_lms.table_update[2].partial_high[24]$_DFF_PP0_/D        0.18 (MET)

On 1941f31 (r07) the worst had been ``u_lms.table_update[1].update_q`` at
+0.005 ns, the product formed in one adder and subtracted in a second. The
clock tree and routing will take part of this margin, so the paths within
0.2 ns were shortened in two commits:

- ab0be85: each table counts its own slot phase and keeps its own copy of
  the error operand, first minus product goes through one 3:2 compressor
  row into one adder, the dither's carry into the step is formed in the
  shift cycle, the sample's bin takes two cycles, and the write-back sum
  is a carry-select. The step and write-back changes remove paths that
  reached −0.61 and −0.46 ns in the trial of r10.
- 0c66a75: the Booth rows of the predistorter and the pre-equalizer are
  summed through 3:2 compressors into one adder per part, and each
  predistorter total takes its third operand through one more compressor
  row.

The same flow placed the RTL of 0c66a75 in r08 (on b4b40ae, which changes
no RTL). No update path is left within 0.6 ns, and the worst are the
predistorter's Booth rows again, then the walk reads of the capture
memories, whose 1P macro takes 6.8 ns before the bank multiplexer::

    u_dpd.part_lo[25]$_DFF_PP0_/D                             0.32 (MET)
    u_dpd.part_lo[51]$_DFF_PP0_/D                             0.37 (MET)
    u_capture.walk_ref[12]$_DFFE_PP0P_/D                      0.38 (MET)

The figures are listed below.

.. table:: Placed timing, timing-driven placement

   ===== ======= =========== ============ =========== ===== ========== =========== ==========
   Run   RTL     Logic cells Placed cells Flip-flops  Util. Setup WNS  Setup TNS   Hold WNS
   ===== ======= =========== ============ =========== ===== ========== =========== ==========
   r07   1941f31 53,062      59,441       5,477       59.8% +0.005 ns  0           −0.47 ns
   r11   a2dd018 52,645      59,315       5,477       59.9% +0.13 ns   0           −0.52 ns
   r08   0c66a75 54,543      60,936       5,455       60.3% +0.325 ns  0           −0.475 ns
   ===== ======= =========== ============ =========== ===== ========== =========== ==========

The two commits cost 1,898 logic cells, 3.6% of the logic, for 0.19 ns at
placement, and 22 fewer flip-flops. If area becomes tighter than timing,
the compressor rows of 0c66a75 are the first to take back. Hold was not repaired and waits for the clock
tree. Not checked: clock skew, extracted parasitics and routing.
