.. ============================================================================
.. eco_r33.rst
.. Runs r32 and r33: early-ask event and new checks of revision B
.. ============================================================================

==============================================================
Runs r32 and r33: early-ask event and new checks of revision B
==============================================================

The change of commit 4838a6c sets OUT_EMPTY also for a DAC handshake one or
two cycles after the one before, which an extra ask between two instants of
a rate-locked DAC gives (design review V8). ``make signoff`` now also runs
revision B's clear-arc timing and floorplan check, and the clock report
gives the worst slack of the register paths between ``clk`` and
``clk_axi`` with the pin-to-pin skew that they allow (V9 to V11). Both
revisions are laid out again by the delay-event ECO on their release 1.1
bases.

The bases were built once in this build machine's session, by ``make gds
revb-gds`` at commit 370756d in /work/main with an empty build folder
(16:08 to 17:46). No input of the base stages changed after that commit:
flow/ and eco/revb/ equal release 1.1's, which the base synthesis checks,
and the base RTL comes from commit 336d11c. Run r32 is ``make -j2 signoff``
of commit 6dcd531 on that build. Run r33 is ``make -j2 signoff`` of commit
b43449c in a clean full clone with the lock folder beside it, whose build
folder held a copy of r32's base and ECO stages. Its stamps found every base
stage and the new synthesis up to date and rebuilt both revisions from the
patch stage on. r33 started at 18:33:18 and ended at 19:53:09 (1 h 20 min) with exit
status 0. The bases were not compared with r29's files, since the
earlier build folders were lost with the build machine. Their sign-off
figures that do not depend on the ECO, such as the outline, the macro
placement and the clock trees, equal r31's.

1. Result
=========

Both revisions gave SIGNOFF PASS in r33, with the ``[frozen]`` table of
each against its own release 1.1 database::

   SIGNOFF PASS mersing_exc: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS mersing_exc_revb: 31 passed; not applicable: rebuilt, levels, record

Every own script passed in the same make run: VIEWS PASS and XCHECK PASS
on both revisions, SCAN PASS on every chain at full and half ``clk_axi``
rate on both chain tables, STANDBY PASS (12.66% and 12.12%), CLEAR ARCS
PASS on both revisions, the floorplan check of revision B's placed base,
PINS PASS and REVISIONS PASS::

   PASS floorplan_utilization: utilization 54.5% over 55% (0)
   0 failed checks in check_floorplan
   5479 registers in A, 5479 in B, 5479 chain positions
   REVISIONS PASS

r33 wrote its sign-off figures to runs/signoff.csv with ``--record``.
``signoff run --release`` on the same build, with its own output folder for
each revision, gave::

   SIGNOFF PASS mersing_exc: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS mersing_exc_revb: 32 passed; not applicable: rebuilt, levels

Both exited with status 0.

2. Run r32: setup misses on ``dac_ready``
=========================================

r32 gave these misses on both revisions before it was stopped (B had not
reached its own scripts)::

   A: fail setup/func/slow_1p08V_125C: -0.13427 ns (at least 0), dac_ready to u_dac_out.head[5]$_SDFFE_PP0P_/D; 11 of 12384 endpoints miss, by 0.783 ns in all
   A: fail placement: 4 changes: _215022_ (removed), _215036_ (removed), _215161_ (removed), _215176_ (removed)
   A: fail listed: 16 frozen.except names that match no change: _215189_, _215187_, _215172_, _215171_, _215158_ and 11 more
   B: fail setup/func/slow_1p08V_125C: -0.10398 ns (at least 0), dac_ready to u_dac_out.head[4]$_SDFFE_PP0P_/D; 13 of 12384 endpoints miss, by 0.6803 ns in all

The new synthesis maps the wait count and ``ask_ahead`` onto four gates
that read ``dac_ready`` (r30's synthesis had two), and the patch joined all
four to the net of ``input946``, the port's input buffer. That
``sg13g2_buf_1`` then drove five loads (18.0 fF, 0.175 ns). ``read_seen[0]``
reads the handshake from the base's ``_119106_``, but its placement peers put
it at (2119.2, 971.5) um, 130 um from that gate. The first repair round
upsized ``_119106_`` from ``sg13g2_inv_1`` to ``sg13g2_inv_4``, whose input
loads ``_119104_``, the first gate of the worst path::

   5   18.0448    0.1257    0.1751    8.2003 ^ input946/X (sg13g2_buf_1)
   4   46.6968    0.5030    0.4365    8.6368 v _119104_/Y (sg13g2_nand2_1)

The ``[frozen]`` misses came from the new synthesis: the patch replaces the
same five STATUS and ID read cones, but with other gates, so the list of
removed cells in both configurations was that of r30.

3. Fix
======

The patch stage (eco/delay_events/apply.tcl) now drives the new gates that
read an input port on one net through one ``sg13g2_buf_1`` placed among
them, so that ``dac_ready``'s net gains a single pin::

   [INFO FLW-0993] 4 new loads of net945 behind eco_port_buffer_0

A new register whose D pin reads a base signal is placed at the mean of that
signal's existing loads, not at its peers' mean. ``read_seen[0]`` went to
(2067.4, 842.9) um, beside ``_119106_``, which kept its size. The
``[frozen]`` tables list the cells that the new patch removes, taken from
each revision's ``eco_patch_cells.txt`` (67 gates and 2 repair cells in A,
67 gates and 4 repair cells in B).

.. table:: Worst setup slack at the slow corner (ns) through the ECO stages of revision A

   =================== ======== ========
   Stage               r32      r33
   =================== ======== ========
   after the patch     −0.268   +0.002
   after round 1       −0.109   +0.026
   after round 2       −0.134   +0.026
   sign-off            −0.134   +0.026
   =================== ======== ========

Revision B after the patch stood at −0.071 ns (TNS −0.300 ns) in r33, and
its first round, which upsized four new cells and resized ``fanout30488``
in place, brought it to +0.049 ns.

4. Figures
==========

.. table:: Sign-off figures of r31 (release 1.2 at 5550d80) and r33

   ============================ ============ ============ ============ ============
   Figure                       A, r31       A, r33       B, r31       B, r33
   ============================ ============ ============ ============ ============
   setup slack (ns)             +0.035       +0.026       +0.048       +0.049
   hold slack (ns)              +0.022       +0.019       +0.037       +0.035
   ``dac_ready`` worst (ns)     +0.035       +0.026       +0.048       +0.051
   clock port skew (ns)         0.342        0.346        0.307        0.314
   clock-pin slew (ps)          75.3         75.3         70.0         69.9
   placed cells                 68,861       68,860       69,046       69,041
   utilization                  53.4%        53.4%        59.5%        59.5%
   static IR drop               0.048%       0.050%       0.058%       0.058%
   logic cells (sign-off)       54,654       54,730       54,654       54,730
   registers                    5,477        5,479        5,477        5,479
   cells added                  173          158          183          161
   cells removed                81           69           88           71
   cells resized                0            0            1            1
   cells moved                  0            0            0            0
   nets routed again            632          577          664          601
   standby ratio                12.65%       12.66%       12.09%       12.12%
   ============================ ============ ============ ============ ============

The logic cell count rises by 76 for two flip-flops and a few gates because
ABC maps the flat design as one network. The patch copies only the changed
cones (18 registers and 115 gates, against 16 and 126 in r30).

5. New checks of revision B and the clock pins
==============================================

Revision B's clear-arc timing (``make revb-clear-arcs``) timed 1,212 paths
through RESET_B pins at each corner, with 20,006 left out by the
exceptions. Its worst figures are listed below with revision A's.

.. table:: Worst clear-arc slack (ns)

   ====== ======= ============= ============== ==============
   Corner Check   Class         Revision A     Revision B
   ====== ======= ============= ============== ==============
   slow   setup   other reset   1.277          0.670
   slow   setup   output ports  2.187          2.386
   slow   hold    macro pins    1.677          2.307
   fast   hold    macro pins    0.642          0.903
   fast   hold    other reset   0.840          0.782
   fast   hold    output ports  0.971          0.839
   ====== ======= ============= ============== ==============

Revision B's worst setup path through a clear arc is the host reset's early
copy to ``u_host_if.u_host_regs.address[10]`` (0.670 ns). ``rst_core``
into the host bridge response, the gain-table port B pins and ``sym_ready``
are among the timed paths, and none misses.

The clock report gives the worst slack of the register paths between the
clocks::

   A slow  pins     clk_axi may lag clk by 0.737 ns and lead it by 0.502 ns
   A fast  pins     clk_axi may lag clk by 0.356 ns and lead it by 0.039 ns
   B slow  pins     clk_axi may lag clk by 0.441 ns and lead it by 0.680 ns
   B fast  pins     clk_axi may lag clk by 0.235 ns and lead it by 0.084 ns

The lead of revision A is set at the fast corner by the hold slack of
``clk_axi`` to ``u_host_if.u_host_regs.armed`` (0.039 ns), and its lag by
the hold slack of ``clk`` to ``u_clk_rst.rst_core_host`` (0.356 ns). The
report was seen to fail (``FAIL no setup path from clk to clk_axi``) with a
false path from ``clk`` to ``clk_axi`` added to the constraints, on
revision A's base clock-tree database with estimated parasitics.

6. Not run or not checked
=========================

- The bases were built at the session's start and reused, not rebuilt in
  the clean clone, and they were not compared file by file with r29's.
- Mutant 94 of the draw (``u_capture.cap_ack`` stuck at 0 in the phase-0
  branch) survives in the bench run of every sign-off. It is equivalent:
  ``cap_ack`` is set in phase 1 and cleared in every phase 2, and the
  capture clock stays on while it is high, so it already holds 0 in every
  phase-0 cycle. No test can tell the two apart, so it has no case.
- The floorplan check runs on revision B's placed base, as the design
  review asks, not on the final databases. Run by hand on revision A's
  final database of r33 (``make check-floorplan PLACED=...``), it fails two
  rules: utilization, which then counts the fill cells (95.0%), and the
  chain lengths, which lie more than 8 apart after the ECO::

     FAIL scan_chains: chain faults, lengths 765 765 776 773 765 765 766 104 (1)
