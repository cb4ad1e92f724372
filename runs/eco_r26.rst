.. ============================================================================
.. eco_r26.rst
.. Runs r25 and r26: memory pin limits and setup margin in the ECO
.. ============================================================================

===============================================================
Runs r25 and r26: memory pin limits and setup margin in the ECO
===============================================================

Runs r25 and r26 take the fixes that r24's sign-off called for
(runs/eco_r24.rst) into the ECO. Both ran in one clean clone with an empty
build folder and the lock folder beside it. Synthesis, placement, the clock
trees and routing of both revisions were built by r25 at commit 298b6b2,
whose inputs to those stages equal r24's, and every figure up to routing
equals r24's. The clone was moved to commit 68afae9 before the first ECO
round.

1. Changes
==========

- Memory outputs are held to 90% of their 64 fF capacitance limit, since
  the timer's violator list leaves out misses under about 1 fF.
- Memory inputs are held at slow to the typical corner's slew limit of
  0.476 ns.
- Loads that still miss behind a driver of strength 8 get an
  ``sg13g2_buf_4`` at their centre.
- Setup repair in the ECO uses a margin of 0.1 ns, and hold repair keeps
  the same setup margin.
- r25 also estimated the nets that the repair changes from placement,
  with the SPEF read over the estimate.

2. Run r25
==========

The first ECO round of r25 ran in both revisions, and the far-load
buffers went in (``2 far loads of wire29153/X buffered by drive_268``).
It ended at -0.265 ns (A, TNS -0.861 ns, no pin over a limit) and
-0.338 ns (B, TNS -1.066 ns, one pin), against -0.044 ns and -0.264 ns in
r24. Revision A's worst path started at ``u_dac_out.dac_mark_hs``, whose
flip-flop drove 140 fF at a 0.88 ns slew.

The second round stopped in both revisions in the drive repair::

   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 50 EST-0104

A probe on r25's first-round database of revision A repeated the error
with the placement estimate and ran the drive repair to its end without
it. Commit 8fe4603 therefore drops the estimate and keeps the margin.
