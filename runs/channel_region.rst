.. ============================================================================
.. channel_region.rst
.. Run r16: the channel region floorplan
.. ============================================================================

==========================================
Run r16: channel region floorplan
==========================================

Run r16 tried the floorplan of the Mersing-EXC specification, section 12, on
the RTL with the changed core reset (design review R16 and R17; 54,601 logic
cells, 5,460 flip-flops). It reached global routing, which did not converge,
and was stopped there. It used 8 threads, from the flow in the working tree
that this record lands with.

1. Cause and change
===================

In r14 the worst setup paths ran from ``lms`` registers south of the middle
gain row to the update adders in the channel above it::

   u_lms.table_update[1].table_phase0 -> u_lms.step_i[25]   -0.555 ns (sign-off, slow)

The placer had spread the update engine over both sides of the row, because
its operands come from the capture memories along the south edge. For r16
the channel grew from 400 to 500 um, and every register of ``lms``, ``dpd``
and ``dac_out`` and every combinational cell that feeds only them was held to
a region over the channel during global placement (``flow/regions.tcl``). A
second region holds the capture unit in an 80 um band along the capture row,
because the capture read data has the macro's 6.6 ns access behind it. The
regions are released before legalization (``flow/release_regions.tcl``),
since the legalizer kept every other cell, repair buffers on the units' own
nets too, out of a region::

   [INFO DPL-0034] Detailed placement failed on the following 640 instances:
   [INFO DPL-0035]  place15680

The AXI pins moved beside the south band (floorplan review F5). The
stitching script now buffers every scan input, ``test_mode`` and every scan
output.

2. Results
==========

.. table:: r16 against r14 (slow corner, func, scan enable held low)

   ===================================================== ============ ============
   Stage                                                 r14          r16
   ===================================================== ============ ============
   Placed, ideal clocks, placement parasitics            not recorded +0.121 ns
   Clock tree, after repair, placement parasitics        -0.010 (r13) -1.439 ns
   Global routing                                        no overflow  overflow left after 4 x 30 extra iterations
   ===================================================== ============ ============

The region placed the update engine and the predistorter as planned:
``u_lms`` registers lie at y = 847 to 1,323 um and ``u_dpd`` at 851 to
1,319 um, all inside the channel, and no setup path crossed a macro row at
placement. The worst placed path was the capture read path (ref_ram0 to
``u_capture.walk_ref``, +0.121 ns), which led to the capture band.

After the clock tree the predistorter's multiplier registers and the ``dpd``
gate enable missed by up to 1.84 ns before repair and 1.44 ns after it::

   0* | ... | -1.837 | ... | 2550 | u_clk_rst.u_gate_dpd.u_...
   10* | ... | -1.053 | ... | 2550 | u_dpd.wide\[33\]$_DFF_P...

Global routing then ran 120 extra iterations in over 80 minutes without
removing its overflow and was stopped. The channel holds 540,000 um2 of
cells (51% of the region) between two macro pin edges, and the derated
Metal2 resource is a third of the original (67% reduction), so the channel's
Metal2 and Metal3 are the likely bottleneck. The congestion map was not
read, because the run was stopped before the router wrote it.

3. Left open
============

- The congestion map of a global route with the region, and a channel of
  lower density (taller channel, or the predistorter's multipliers beside
  the north row only), are the next candidates.
- The ``dpd`` paths after the clock tree were not traced to their cause
  (skew between the ``dpd`` gate's branch and the multiplier registers, or
  the multipliers' own depth).
- No sign-off figure exists for this floorplan. The last signed-off figures
  are those of r14 on the previous floorplan.
