.. ============================================================================
.. integration.rst
.. Chip integration notes for Mersing-EXC
.. ============================================================================

==============================
Mersing-EXC integration notes
==============================

1. Block
========

Mersing-EXC is delivered as a hard block in two revisions. Revision A has the
full outline. Revision B is the same block less a strip of 10% of revision A's
width along the east edge, which the feedback receiver takes. Both revisions
have the same netlist, the same west, north and south pin coordinates, and the
same east pin order and heights. Each revision comes with GDS, LEF, Liberty
(slow, typical and fast), the netlist, SPEF and the SDC of both modes.

2. Clocks
=========

The chip must derive ``clk_axi`` from ``clk`` by a synchronous divide by two, so
that every rising edge of ``clk_axi`` coincides with a rising edge of ``clk``
at the block's pins. Every path between the two clocks is timed inside the
block and no synchronizer lies between them. The chip must balance its two
clock feeds to the insertion delays of the block's trees. These are given
below as the mean arrival at the registers' and macros' clock pins from the
port, with the earliest and latest in parentheses, read on run r14 with
extracted parasitics by ``make report-clocks``. The typical corner was not
measured.

.. table:: Clock tree insertion delay

   =========== ========================= =========================
   Clock       Slow (ns)                 Fast (ns)
   =========== ========================= =========================
   ``clk``     3.05 (2.39 to 4.36)       1.52 (1.16 to 2.43)
   ``clk_axi`` 2.58 (2.55 to 2.61)       1.13 (1.10 to 1.16)
   =========== ========================= =========================

The ``clk_axi`` tree carries delay cells at its root, so that both means
agree within 0.5 ns at the slow corner. The spread of ``clk`` is the skew
between its gated branches, which the block's own timing covers.

In test mode the chip drives its test clock on both clock ports at 25 MHz.

3. Resets
=========

Both resets are asynchronous at the pins and are synchronized inside the
block, so both clocks must run while a reset is asserted. ``rst_axi_n``
passes two ``clk_axi`` flip-flops. ``rst_n`` passes six ``clk`` flip-flops, so
the core is cleared just after the sixth ``clk`` edge at which ``rst_n`` is
sampled low and released just after the sixth at which it is sampled high.
The host port stops taking transfers before the core is cleared and starts
again only after the core is released. The minimum low
time is 8 cycles of ``clk`` for ``rst_n`` and 6 cycles of ``clk_axi`` for
``rst_axi_n``. Either reset can be asserted alone. A core reset keeps the
contents of the gain tables and captures.

4. Memory BIST
==============

The chip's BIST controller connects to the ``bist_`` bus on the south edge and
runs on ``clk`` in mode ``func``. The chip should hold ``rst_n`` low during
BIST, so the functional logic issues no access. ``bist_en`` must stay high
for the whole test and must not change within four cycles of a BIST access.
Read data appears on ``bist_dout`` four cycles after the request.

5. Interfaces
=============

The trellis coder sits next to the west edge and has 3.5 ns of each ``clk``
cycle outside the block. The DAC interface runs across the die to the east
edge with 4.7 ns outside. The DAC must be clocked at exactly three times the
symbol rate, locked to the trellis coder's symbol clock. The feedback receiver is east of the block with
3.9 ns outside and must present ``fb_valid`` at most once in any three
cycles. The host port is an AXI4-Lite slave on ``clk_axi`` with 7.0 ns
outside, in and out.

6. Power
========

The block's supply pins are its TopMetal1 straps. TopMetal2 is free for the
chip. The static IR drop inside the block is within 3% of the supply on each
rail, because the block is one flat level and takes the whole budget.
