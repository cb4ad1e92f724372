.. ============================================================================
.. first_full_pass.rst
.. Runs r12 to r14: scan, clock trees, routing and sign-off
.. ============================================================================

==========================================
Runs r12 to r14: first pass to GDS
==========================================

These runs took revision A from the trial netlist (RTL 0c66a75, ``EQ_TAPS`` =
4) through scan stitching, clock trees, routing, the ECO stage and a whole
``signoff run`` on the frozen outline of 2,228.30 by 1,485.54 um. Each run
used 8 threads.

1. Clock tree (r12)
===================

The first tree moved the always-on ``clk`` sinks behind a buffer of their own
so that the eight unit gates would hang on the root alone. The tree builder
then skipped that branch::

   [WARNING CTS-0105] Net "clk_free20062" already has clock buffer clk_free_root20063. Skipping...

so 185 registers hung unbuffered on one buffer, 5.07 ns after the port. A
second try took the gates off ``clk`` during the tree build and gave each
gate its own tree. The branches were not balanced against each other (path
depth 4 below the register-bank gate, 12 below the ``lms`` gate), and the
skew over all ``clk`` registers was 2.19 ns at the slow corner with placement
parasitics. The tree is now built by the stock tree builder with the gates
as sinks of ``clk``. It splits the root into a trunk that drives only the
eight gates and a branch for the always-on registers, and balances the
branches with delay buffers. The skew fell to 0.99 ns. The ``clk_axi`` tree
came out 2.7 ns shorter than ``clk`` and got three or four delay cells at its
root, which brought the two mean insertion delays within 0.3 ns.

2. Detours around the middle gain row (r13)
===========================================

Run r13 routed with no violation and no antenna, and global routing had no
overflow, but the extracted slack at the slow corner was far off what
global routing had predicted.

.. table:: r13 slack at the slow corner

   ====================================== =============== ============
   Stage                                  Setup WNS (ns)  TNS (ns)
   ====================================== =============== ============
   Clock tree, placement parasitics       -0.010          0
   Global route, after repair             -0.30           -2.71
   Routed, extracted (flow report)        -3.13           -145.0
   Routed, sign-off extraction            -4.19           -235.9
   ====================================== =============== ============

The worst path ran from ``u_lms.table_update[1].table_phase0`` south of the
middle gain row to ``u_lms.step_i[21]`` in the channel above it. One net had
loads at y = 744 to 1,003 um around the row at y = 800 to 937 um, and was
driven by an ``sg13g2_buf_1`` into 0.46 pF with a 2.9 ns slew. Metal1 to
Metal4 are blocked over the macros and Metal5 runs east to west, so every
net that crosses the row must pass through the 24 um gap between its two
tables or around its ends. The gap was widened to 160 um for r14, with the
rows moved 50 um west, so that the update buses from the ``lms`` products
to the read-modify-write adders have a passage.

The routed r13 database also showed 742 slew and 327 capacitance misses at
the slow corner, all on such long nets, and hold misses of up to 0.34 ns on
scan paths that repair at global routing could not fix (RSZ-0064). The ECO
stage (``flow/eco.tcl``) was written for both. On r13 it took setup from
-3.13 to -1.30 ns (TNS -130.8 to -11.9 ns) and hold from -0.38 to +0.02 ns.

3. The scan_out ties (r13)
==========================

In r13 every gate-level run of the bench failed from its first cycles
(``sym_ready high while rst_n is asserted``), and equivalence found 4,959
registers whose next state differed from the synthesized netlist. The RTL
ties ``scan_out`` low. The stitching script moved each ``scan_out`` port to
the last flip-flop of its chain but left the tie cell on the old net, which
kept the port's name. In the written netlist both drove ``scan_out[k]``,
and the end of chain 6 is the core reset synchronizer, so the tie held the
core reset off. The script now removes the tie cell and its net. The
structure check named the same fault (8 nets with drivers that can fight).

4. r14
======

Run r14 has the wider passage, the stitching fix and two rounds of the ECO
stage. Its floorplan, placement, tree and routing were built from commit
8b30dcb, the two ECO rounds from f0e4441 and the finish from afac229. The
ECO's first round was run with the script of f6d797c, which differs from
f0e4441 only in the names of its input and output. The slack through the
stages is listed below, as the flow read it (nominal extraction, scan_en
free in the functional SDC) up to the last row.

.. table:: r14 slack at the slow corner

   ====================================== =============== ============ =============
   Stage                                  Setup WNS (ns)  TNS (ns)     Hold WNS (ns)
   ====================================== =============== ============ =============
   Clock tree, placement parasitics       +0.033          0            +0.044
   Routed, before the ECO                 -2.195          -56.2        -0.406
   After ECO round 1                      -0.606          -11.0        -0.055
   After ECO round 2                      -0.181          -0.87        +0.050
   Sign-off, max RC (capacitance x 1.12)  -0.555          -14.4        +0.030
   ====================================== =============== ============ =============

The last row is the sign-off command's, on every corner and mode. The
flow's extraction is nominal, while sign-off reads the slow corner with 12%
more capacitance, so the ECO repaired against an optimistic view. The worst
path still runs from ``u_lms.table_update[1].table_phase0`` to
``u_lms.step_i[25]`` across the middle gain row.

The sign-off run of r14 (``signoff run signoff/mersing_exc.toml``, every
check) gave the verdicts below. The first full run found the ``faults``
copies without the placed database, the reset ports free in mode ``shift``
(removal -0.045 ns at the fast corner on 4 reset pins, and port skew
1.33 ns over the whole tree, since the test-mode bypass makes every
flip-flop a port register), and the crossing entry for that mode. The
faults were given the database they need, the shift SDC now holds both
resets inactive as the tester does, and the verdicts are those of the run
that followed, on the same layout.

.. table:: r14 verdicts

   ============ ====== =====================================================================
   Check        Result Figure
   ============ ====== =====================================================================
   lock, design pass
   bench        pass   12 runs, 3.000 cycles a sample, latency 24 cycles
   coverage     pass   99.7% of lines, 99.2% of branches
   mutants      pass   28 of 30, 18 of 20 in control logic
   gatesim      pass   24 of 24 (synthesized and final netlist, four starts each)
   size         pass   54,537 logic cells
   equiv, rtl   pass
   structure    pass   two constant AXI response bits and four address bits listed
   crossings    pass
   placement    pass   65,644 cells, 965,704 um2, 51.7% of the core
   macros, grid pass
   routing      pass   0 router violations, 3,927,208 um of wire
   antenna      pass
   power, ir    pass   42.95 mW on the workload, static drop 0.074% (0.88 mV)
   drc, lvs     pass   main rules of the kit, extra rules left out
   corners      pass
   parasitics   pass
   slack        fail   setup -0.555 ns in mode func at the slow corner, hold +0.030 ns
   clocks       fail   port skew 0.510 ns against 0.5 ns, clock-pin slew 549.5 ps on 8 pins
   electrical   fail   108 slew and 135 capacitance misses, 9 scan ports without buffers
   sdc          pass
   constrained  pass
   exceptions   pass
   faults       pass   14 of 14
   goals        pass   38.34 MS/s at 8.695 ns
   ============ ====== =====================================================================

The static drop is that of a grid fed over every TopMetal1 strap, which are
the block's supply pins, so it says little about the chip's feed.

The project's own scripts on the r14 netlist and parasitics gave the
results below.

.. table:: Own scripts on r14

   ===================== ==================================================================
   Script                Result
   ===================== ==================================================================
   make scan-sim         SCAN PASS: 8 chains, both clocks at 25 MHz and clk_axi at half rate
   make xcheck           XCHECK PASS on the RTL and on the final netlist
   make standby-power    STANDBY PASS: 6.72 mW standby against 65.75 mW workload, 10.22%
   make report-clocks    clk 3.05 ns mean insertion at slow, skew 1.97 ns; clk_axi 2.58 ns
   ===================== ==================================================================

In standby, 48% of the standard-cell power is the always-on part of the
``clk`` tree, most of it the delay buffers that the tree builder put ahead of
the gates and the always-on registers to balance them.

A ``make gds`` from a clean clone of commit 296075e then rebuilt r14 in
64.6 minutes at 8 threads. Every ECO figure matched the table above, and
the final netlist is identical to r14's (same MD5), so the layout that was
signed off is the one that make builds.

5. A third ECO round (r15, discarded)
=====================================

A third round read the parasitics at each corner (capacitance times 1.12
and 0.88, as sign-off reads them) and added ``repair_clock_nets`` for the
clock-pin slew. Its starting figure agreed with sign-off exactly (-0.555 ns),
but the clock net repair moved the tree, and after routing setup read
-0.811 ns and hold -1.138 ns. The round was dropped and r14 kept. The
corner extraction alone is the next change to try, without the clock net
repair.

6. Open
=======

- Setup on paths across the middle gain row, and the slew and capacitance of
  their long nets. A floorplan that keeps the ``lms`` products and their
  adders on one side of the row, or a wider passage, would remove the
  detours.
- Port buffers on ``scan_in``: the stitching script can insert them when it
  connects the ports.
- Port skew of 6 registers (0.510 ns against 0.5 ns) and the slew of one
  leaf clock net.
- Reset assertion through flip-flops to the memory pins and into the other
  domain is not timed.
- Revision B is not built.
