.. ============================================================================
.. eco_r43.rst
.. Runs r43 to r46: clock stage, antenna diodes and the hold stage
.. ============================================================================

====================================================================
Runs r43 to r46: clock stage, antenna diodes and the hold stage
====================================================================

Release 1.2's layouts were rebuilt from a clean checkout of c3fc105 and
read (design review, section 9). Revision B's sign-off failed routing, LVS
and parasitics on two open clock nets of the ECO's clock stage
(``eco_clock_leaf_0_X``, ``eco_clock_leaf_4_X``), and revision A's GDS broke
the antenna ratio on three inputs of ``gain_ram1`` under a copy of the
kit's deck in which a diode or driver counts only from the metal that joins
it (259, 246 and 245 on Metal4, against 200). These runs fix the opens, try
antenna diodes at the SRAM pins, and close revision B's hold.

1. Run r43: clock stage and antenna diodes
==========================================

r43 was ``make -j2 gds revb-gds`` (base layouts, 04:37 to 06:40, exit
status 0) and then ``make -j2 signoff`` of commit d5d6329 (07:46 to 10:08,
exit status 2) in one clean full clone. The clock stage now starts
incremental global routing before it adds a leaf buffer or moves a clock
pin, and ``diodes.tcl`` followed it::

   [INFO FLW-0998] 1856 diodes at SRAM inputs, 537 at gates that SRAM outputs drive, on 1912 nets
   [INFO FLW-0999] diodes legalized: 1149 more than 20 um from their target, the farthest 79.9 um
   [INFO FLW-0986] 2393 new cells, 1912 nets routed again

Revision B's sign-off passed routing, LVS and parasitics: the opens are
gone. The strict antenna check of revision A's GDS flagged no SRAM pin, and
one flip-flop input, ``u_pre_eq.part_lo[56]`` (D), at 200.4 on Metal3 to
TopMetal2. But both revisions failed sign-off::

   mersing_exc       FAIL slack, electrical
     setup/func/slow_1p08V_125C: -0.18627 ns, u_dac_out.dac_mark_hs$_DFF_PP0_/Q to u_capture.feedback_count[9]$_DFFE_PP0P_/D
     slew/func/slow_1p08V_125C: 32 pins over; worst gain_ram3.u_macro/B_BM[23] 0.9144 ns (at most 0.5952)
     capacitance/func/slow_1p08V_125C: 8 pins over; worst gain_ram3.u_macro/A_DOUT[18] 93.35 fF (at most 64)
   mersing_exc_revb  FAIL electrical; open slack
     setup/func/slow_1p08V_125C: -0.12991 ns, bist_en to gain_ram3.u_macro/B_MEN
     hold/func/fast_1p32V_m40C: -0.043637 ns, u_host_if.u_host_regs.gain_wstrb[3]$_DFFE_PP0P_/Q to u_host_if.u_host_regs.response_data[17]$_DFFE_PP0P_/SCD
     slew/func/slow_1p08V_125C: 63 pins over; worst gain_ram2.u_macro/B_BM[1] 0.952 ns (at most 0.5952)
     capacitance/func/slow_1p08V_125C: 11 pins over; worst gain_ram3.u_macro/A_DOUT[13] 84.77 fF (at most 64)

Revision A's setup path was timed on the databases of each stage with the
same script (``scan_en`` held at 0): +0.102 ns after the second round and
after the clock stage, −0.193 ns after the diodes. No net of that path has
a diode; the loads of its nets grew by 5 to 18%, for example
``fanout24738`` from 55 to 65 fF. Its cells lie at y = 268 to 284 um, just
above the keep-out of ``ref_ram1`` (top edge at 242.68 um), where the
diodes of that SRAM's inputs were legalized. The SRAM input diodes lie 36
um from their pins on average, 487 of 1,856 beyond 50 um, since the rows
next to the keep-outs are full and no base cell may move; their stubs and
the 1,912 nets routed again take the tracks of the channels beside the
SRAMs. The slew failures are nets of one weak driver and eight SRAM pins
(``B_BM``), whose eight diodes added stubs of up to 80 um each.

``make standby-power`` of r43 also failed: the flow's Verilog leaves out the
ECO's diodes, which the SPEF names (1,784 unread entries). The targets now
pass the final database, from which the script writes a netlist with every
cell; on r43's revision A database it passed with 13.18%.

2. Run r44: a repair round after the diodes
===========================================

``settle.tcl`` (commit 0eaa28d) was run on r43's diode databases of both
revisions, with 4 threads, in scratch folders: design repair and setup
repair of every violation with twice the flow's setup margin, hold repair
with the flow's margin, each diode moved to the net of its pin after the
repair, and a diode at each new gate that an SRAM output drives.

.. table:: Run r44, ECO view (``scan_en`` free)

   ============================== ================ ================
   Figure                         Revision A       Revision B
   ============================== ================ ================
   setup before / after (ns)      −0.193 / −0.193  −0.297 / −0.175
   hold before / after (ns)       +0.014 / +0.051  −0.174 / +0.045
   base cells resized, reverted   17, 23           20, 21
   slew or capacitance pins left  7                16
   ============================== ================ ================

Most setup fixes were larger base cells that do not fit between their
locked neighbours and were given their base cell again, and the SRAM
outputs' capacitance stayed over 64 fF. With no closure in sight within the
session, the diodes were taken out of the build and both diode stages stay
in the tree.

3. Run r45: the ECO without diodes
==================================

r45 was ``make -j2 signoff`` on a copy of r43's build, of d5d6329 with the
diode stage taken out of ``mk/eco.mk`` (clock stage, then the third round),
in a separate work tree. Revision A gave SIGNOFF PASS (31 passed), setup
+0.0145 ns, hold +0.0199 ns. Revision B gave SIGNOFF OPEN with one open
item: hold −0.0486 ns on the same two scan inputs as in r43 (2 of 12,468
endpoints); setup +0.0054 ns and every other check passed, routing, LVS and
parasitics among them. The strict antenna check of revision A flagged the
same 52 markers as on release 1.1's base GDS (section 4): the ECO changed
none of these nets.

4. Run r46: the hold stage
==========================

``hold.tcl`` frees the nets of the worst hold path of each endpoint with
negative hold slack and inserts hold buffers there with the flow's margin.
The third round's outputs of r45 were renamed ``6_0_round3``, the name
under which ``mk/eco.mk`` of 0eaa28d expects them, and r46 was ``make -j2
signoff`` of commit 0eaa28d on that build (16:53 to 18:39, exit status 2,
from revision B's stale pending row and the strict antenna checks)::

   revision A  [INFO FLW-0995] 0 endpoints miss hold, 0 nets free
   revision B  [INFO FLW-0995] 2 endpoints miss hold, 47 nets free
               [INFO RSZ-0032] Inserted 2 hold buffers.
               [INFO FLW-0986] 2 new cells, 4 nets routed again
               worst slack min 0.003 (after the stage, ECO view)

Revision A gave SIGNOFF PASS (31 passed): setup +0.0145 ns on
``dac_ready`` to ``u_dac_out.head[5]``, hold +0.0199 ns, 69,243 cells,
53.6%, 550 cells added, 80 removed, 1 resized, 0 moved. Revision B's
sign-off in the make run gave SIGNOFF FAIL on one item only: the pending
row of its slack, which no longer failed (``nothing fails under the pending
row mersing_exc_revb:slack: remove the row``). With the row removed,
``signoff run signoff/mersing_exc_revb.toml`` on the same build gave
SIGNOFF PASS (32 passed): setup +0.0054 ns on ``dac_ready`` to
``u_dac_out.head[2]``, hold +0.0026 ns, 69,452 cells, 59.7%, 569 cells
added, 87 removed, 3 resized, 0 moved, routing with 0 opens of 69,574
signal nets, LVS clean.

The own scripts of both revisions passed: views, scan shift simulation of
all eight chains at full and half ``clk_axi`` rate, four-state check,
standby ratio (A 13.18%, B 12.66%), clear-arc timing (worst A 0.642 ns,
B 0.650 ns), clock report, revision B's floorplan and pins, and the
comparison of the revisions. Revision B's clock report times the hold of
``clk_axi`` to ``clk`` at −0.026 ns at the fast corner
(``u_host_if.u_host_regs.address[9]``), as in r45, while its sign-off
passes hold at +0.003 ns; the cause was not read. The strict antenna check
failed in both revisions, in the make run and in a run of its own on each
final GDS, with the same markers::

   antenna_strict: 31 rules, 52 markers    (revision A)
   antenna_strict: 31 rules, 44 markers    (revision B)

Revision B's six gates are all SRAM inputs: ``gain_ram3`` 231.0,
``ref_ram0`` 224.0 and 204.0, ``gain_ram1`` 203.5 and ``gain_ram2``
201.9.

Strict antenna check of revision A's final GDS, which is release 1.1's on
these nets (ratio against 200; the fault report lets a ratio up to 220
stand):

.. table:: Strict antenna markers, revision A, r45 and r46

   ============================================ =========== =====================
   Gate (location, um)                          Ratio       Layers
   ============================================ =========== =====================
   ``gain_ram1.u_macro`` (1591.57, 1384.52)     257.8       Metal4 to TopMetal2
   ``gain_ram1.u_macro`` (1608.91, 1367.72)     244.3       Metal4 to TopMetal2
   ``gain_ram1.u_macro`` (1596.16, 1384.52)     243.6       Metal4 to TopMetal2
   ``gain_ram3.u_macro`` (1578.82, 795.76)      217.1       Metal4 to TopMetal2
   ``gain_ram0.u_macro`` (573.58, 1350.92)      207.1       Metal4 to TopMetal2
   ``u_pre_eq.part_lo[56]`` D (1590.19, 518.45) 200.4       Metal3 to TopMetal2
   ============================================ =========== =====================
