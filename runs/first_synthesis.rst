.. ============================================================================
.. first_synthesis.rst
.. First synthesis and placement of the RTL
.. ============================================================================

====================================
r01: first synthesis and placement
====================================

The RTL at commit 6dc3482 was synthesized with the default ``EQ_TAPS`` of 8
and taken through floorplan and placement on the trial outline of revision A
(``make place``). Trial syntheses at 4, 6 and 12 taps, passed as a synthesis
parameter, give the cost of a tap. Logic cells are counted without ABC's
buffers, which the floorplan removes, and without the macros.

The synthesized counts are listed below.

.. table:: Synthesis by tap count

   ========= ============ ============
   EQ_TAPS   Logic cells  Flip-flops
   ========= ============ ============
   4         53,197       4,817
   6         58,893       5,360
   8         63,806       5,866
   12        73,987       6,913
   ========= ============ ============

A tap costs about 2,500 logic cells and 260 flip-flops, against the plan's
1,300 cells. At 8 taps the placed design holds 75,686 cells, as counted by
``make report-placed``::

     cells           75686
     buffers          5608
     inverters        7126
     ties             6280
     flip-flops       5866
     clock_gates         8

The tie cells come from the kit's flip-flops, which all have a reset pin.
Every flip-flop without an asynchronous reset gets a tie-high cell of its
own.

Placed cell area is 1,015,237 um2, against the plan's 590,000 um2, so the
trial outline is 66.2% utilized and the floorplan check fails against its
bound of 55%::

    placed cells 75686, cell area 1015237 um2, macro area 703946 um2, core 2596457 um2
    FAIL utilization 66.2% within 55% (1)

The placer's routability estimate overflowed 24% of its tiles (weighted
congestion 1.20), so the design would not route on this outline.

Of the allowed range, 4 taps comes nearest 31,000 placed cells. At 4 taps
the placed count is estimated at about 64,000, from the synthesized counts
above and the same share of ties, buffers and inverters (not run). Even
there the design is twice the planned size. The RTL default was then set to
4 (r05). The cell count and outline still have to be settled before RTL
freeze, either by reducing the logic per tap and in ``lms`` and ``dpd`` or by
deriving a larger outline.

Not checked in this run: scan chains (not stitched yet), the clock tree and
routing. Timing is in the record of r02 and r03.
