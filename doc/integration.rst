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
have the same netlist and scan chains, the same west, north and south pin
coordinates, and the same east pin order and heights. Each revision comes
with GDS, an abstract LEF, Liberty timing models of mode ``func`` at the
slow and fast corners, the final netlist, SPEF at each sign-off corner, the
SDC of both modes and a pin table (section 11). The two outlines are listed
below.

.. table:: Outlines of the two revisions

   ================ ======================== ========================
   Item             Revision A               Revision B
   ================ ======================== ========================
   Die (um)         2,228.30 x 1,485.54      2,005.47 x 1,485.54
   Core (um)        10.08, 11.34 to          10.08, 11.34 to
                    2,218.08, 1,474.20       1,995.36, 1,474.20
   Die area         3.310 mm2                2.979 mm2
   Width to height  1.50                     1.35
   ================ ======================== ========================

2. Clocks
=========

The chip must derive ``clk_axi`` from ``clk`` by a synchronous divide by two, so
that every rising edge of ``clk_axi`` coincides with a rising edge of ``clk``
at the block's pins. Every path between the two clocks is timed inside the
block and no synchronizer lies between them. The chip must balance its two
clock feeds to the insertion delays of the block's trees, given as the mean
arrival at the registers' clock pins from the port. They are read on each
revision's final database with extracted parasitics by ``make
report-clocks`` and ``make revb-report-clocks``. The figures below come
from the final databases of run r27 (release 1.0) of both revisions.

.. table:: Clock insertion delay from the port to the register and macro clock pins (ns)

   =========== ======== ====================== ====================== ====================== ======================
   Clock       Corner   Revision A, mean       Revision A, min to max Revision B, mean       Revision B, min to max
   =========== ======== ====================== ====================== ====================== ======================
   ``clk``     slow     3.230                  2.869 to 3.551         3.603                  3.403 to 3.882
   ``clk``     fast     1.505                  1.320 to 1.787         1.686                  1.561 to 1.941
   ``clk_axi`` slow     3.051                  3.004 to 3.209         3.581                  3.544 to 3.746
   ``clk_axi`` fast     1.324                  1.303 to 1.409         1.542                  1.522 to 1.628
   =========== ======== ====================== ====================== ====================== ======================

The ``clk`` tree spreads by 0.68 ns at the slow corner in revision A and by
0.48 ns in revision B. The clock port skew at the port registers is
0.334 ns in revision A and 0.307 ns in revision B, against 0.5 ns.

Each macro clock pin is driven by a buffer of its own after the tree, and
the macros' input hold is met by hold repair (the specification, section
11.2).

The ``clk_axi`` tree carries delay cells at its root, so that both means
agree within 0.2 ns at the slow corner when the tree is built (0.18 ns in
revision A's final database and 0.02 ns in revision B's). The spread of ``clk`` is the skew
between its gated branches, which the block's own timing covers.

In test mode the chip drives its test clock on both clock ports at 25 MHz.

3. Port timing
==============

The block's port budgets are those of the specification. The trellis coder
sits next to the west edge and has 3.5 ns of each ``clk`` cycle outside the
block. The DAC interface runs across the die to the east edge with 4.7 ns
outside. The feedback receiver is east of the block with 3.9 ns outside.
The host port is an AXI4-Lite slave on ``clk_axi`` with 7.0 ns outside, in
and out. Each budget counts from the mean clock arrival at the block's
registers, so the chip sees its share of the cycle at the block's pins once
its clock feed is balanced to section 2. The timing models give the same
budgets as arcs (section 11.3).

4. DAC rate
===========

The output stream leaves one sample every three ``clk`` cycles at most
(38.33 MS/s), and the DAC paces it with ``dac_ready``. The DAC must be
clocked at exactly three times the symbol rate, locked to the trellis
coder's symbol clock. A DAC that runs free at 32.29 MS/s is 124 ppm fast
against the symbol stream and drains the block's output buffer, which holds
four samples. ``fb_valid`` must be high at most once in any three cycles.

5. Resets
=========

Both resets are asynchronous at the pins and are synchronized inside the
block, so both clocks must run while a reset is asserted. ``rst_axi_n``
passes two ``clk_axi`` flip-flops. ``rst_n`` passes six ``clk`` flip-flops, so
the core is cleared just after the sixth ``clk`` edge at which ``rst_n`` is
sampled low and released just after the sixth at which it is sampled high.
The host port stops taking transfers before the core is cleared and starts
again only after the core is released. The minimum low times are listed
below.

.. table:: Minimum reset length

   ============= ============================
   Reset         Minimum low time
   ============= ============================
   ``rst_n``     8 cycles of ``clk``
   ``rst_axi_n`` 6 cycles of ``clk_axi``
   ============= ============================

Either reset can be asserted alone, and in either order. A core reset keeps
the contents of the gain tables and captures. After power-up both resets
must be asserted for their minimum length with both clocks running.

6. Scan and test mode
=====================

``test_mode`` must be held low outside test. With it high the reset ports
drive the internal resets directly, bypassing the synchronizers. The block
has eight scan chains, shifted at 25 MHz with ``scan_en`` high. Seven chains
hold 765 or 766 ``clk`` flip-flops and chain 7 holds the 104 ``clk_axi``
flip-flops, so chain 7 still shifts every bit if the chip keeps dividing
``clk_axi`` in test mode. The chip must hold ``rst_n`` and ``rst_axi_n`` high
while it shifts. Both revisions have the same chains in the same order, so
one set of scan patterns serves both. The unit clock gates pass the clock
while ``scan_en`` is high.

7. Memory BIST
==============

The chip's BIST controller connects to the ``bist_`` bus on the south edge and
runs on ``clk`` in mode ``func``. The chip should hold ``rst_n`` low during
BIST, so the functional logic issues no access. ``bist_en`` must stay high
for the whole test and must not change within four cycles of a BIST access.
Read data appears on ``bist_dout`` four cycles after the request.

8. Power
========

The block's supply pins ``VDD`` and ``VSS`` are its TopMetal1 straps, 3.2 um
wide, one strap of each net every 75.6 um across the full height of the
core. TopMetal2 is free for the chip over the whole block, and the block
uses nothing above TopMetal1. The requirements allow 3% of static drop on
each rail from the chip's supply to the cells. With ideal supplies on every
TopMetal1 strap the block's own drop was 0.050% in the sign-off of run r27
(revision A, 0.058% in revision B) at 44.8 mW of workload power, so the
chip's grid can take nearly all of the 3%.

9. Standby
==========

Standby is the state in which the trellis coder sends no symbols, adaptation
is halted (CTRL.ADAPT_EN low, the last block ended and no capture armed, so
STATUS reads zero) and the host only polls the STATUS register. The unit clock gates then close behind the last
sample, and only the slot sequencer, the symbol register and the core side
of the host bridge stay clocked. No register write is needed to enter or
leave standby: the first symbol offered wakes the datapath, and a host
command wakes the capture and update engines. The standard-cell power in
standby, against full load with adaptation running, is measured on each
revision's final netlist with its extracted parasitics by ``make
standby-power`` and ``make revb-standby-power``. On the final netlists
of run r27 (release 1.0), with their extracted parasitics at the typical
corner, the standard cells drew the power listed below. The antenna diodes
of each SPEF are not in the flow's netlist, so their pin loads are left out.

.. table:: Standby ratio of run r27

   ========== ============== ============== ==========
   Revision   Standby (mW)   Full load (mW) Ratio
   ========== ============== ============== ==========
   A          8.49           67.88          12.51%
   B          8.15           68.15          11.96%
   ========== ============== ============== ==========


The requirement is at most 15%.

10. Revision B
==============

Revision B holds revision A's synthesized netlist, the netlist that is
proved equivalent to the RTL, and its scan chains hold the same flip-flops
in the same order as revision A's. Placement, clock tree, repair and routing
are done again in the narrowed outline, and the macros lie at the same
coordinates in both revisions. Its clock trees are its own, so its
insertion delays are those of its own column in section 2.

10.1 Pins
---------

Every signal pin of revision B has the name, layer and shape of revision
A's pin.
Pins on the west, north and south edges lie at revision A's coordinates, so
none lies in the strip. East pins move 222.83 um west with the edge and keep
their heights and order. The pins of each edge are listed below.

.. table:: Revision B pins against revision A

   ====== ====== ======= ==============================================
   Edge   Pins   Layer   Revision B
   ====== ====== ======= ==============================================
   West   120    Metal3  same coordinates
   North  22     Metal4  same coordinates
   South  113    Metal4  same coordinates
   East   63     Metal3  x less 222.83 um, same y, shape and order
   ====== ====== ======= ==============================================

The supply pins are the TopMetal1 straps of each revision's own grid.

11. Hand-off views
==================

Each revision is handed off as one folder of views, written from the
revision's final database by ``make views``. The target takes the results
folder of the revision in ``RESULTS`` and its name in ``REV_NAME`` (default
``revA``), and writes ``build/views/REV_NAME``. Revision B is built by the
same target with its own results folder and ``REV_NAME=revB``. The folder
contains the files below.

.. table:: Views of one revision

   ===================================== ==============================================
   File                                  Content
   ===================================== ==============================================
   ``mersing_exc.gds``                   layout with the SRAM layouts merged
   ``mersing_exc.v``                     final netlist with antenna diodes, without fill
   ``mersing_exc.lef``                   abstract with pins, obstructions, supply pins
   ``mersing_exc_pins.csv``              pin table
   ``mersing_exc_slow_1p08V_125C.lib``   timing model of mode ``func``, slow corner
   ``mersing_exc_fast_1p32V_m40C.lib``   timing model of mode ``func``, fast corner
   ``mersing_exc_slow_1p08V_125C.spef``  parasitics, slow corner
   ``mersing_exc_typ_1p20V_25C.spef``    parasitics, typical corner
   ``mersing_exc_fast_1p32V_m40C.spef``  parasitics, fast corner
   ``mersing_exc_func.sdc``              constraints of mode ``func`` as signed off
   ``mersing_exc_shift.sdc``             constraints of mode ``shift`` as signed off
   ===================================== ==============================================

The block's timing is signed off at the slow and fast corners, so no timing
model is written at the typical corner.

11.1 Abstract and pins
----------------------

The abstract is written by OpenROAD (``write_abstract_lef``). Each layer that
the block uses, Metal1 to TopMetal1, carries one obstruction over the whole
outline, so the chip can route over the block on TopMetal2 only. The supply
pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps, 3.2 um wide, one
strap of each net every 75.6 um across the full height of the core.

The pin table has one row for each of the 318 signal pins, with the columns
below. It is read from the database, so it gives the pins as placed.

.. table:: Pin table columns

   ============= ==========================================================
   Column        Content
   ============= ==========================================================
   ``name``      port name, with the bit index of a bus
   ``direction`` ``input`` or ``output``
   ``edge``      ``west``, ``east``, ``north`` or ``south``
   ``layer``     Metal3 on the west and east edges, Metal4 on the others
   ``x_um``      x of the centre of the pin shape
   ``y_um``      y of the centre of the pin shape
   ============= ==========================================================

The west edge holds 120 pins, the east edge 63, the north edge 22 and the
south edge 113.

11.2 Parasitics
---------------

The parasitics are extracted by OpenRCX from the final database with the
kit's rules, in the same way as the flow's own final extraction. These rules
are nominal, so the extraction is the typical corner as it stands. Sign-off
times the slow corner with maximum and the fast corner with minimum
capacitance (sign-off command help, section timing, item corners and
parasitics), at 1.12 and 0.88 times the nominal capacitance with resistance
at nominal. The slow and fast SPEF files scale ground and coupling
capacitance by these factors (``adjust_rc``) and keep the nominal resistance.
Every file uses a capacitance unit of 1 pF. Note that ``adjust_rc`` scales
the extracted values and not the last scaled ones, so each corner is given
its own factor.

11.3 Timing models
------------------

Each model is written by OpenSTA's ``write_timing_model`` in an OpenROAD
session that loads only its own corner, because with several corners loaded
the fast model takes the slow corner's delays. The session reads the final
database, the constraints of mode ``func``, and the corner's SPEF, and
propagates the clocks. The ``set_driving_cell`` commands are left out of the
constraints, because the tool would otherwise add the driver of the clock
port to every arc, and the chip adds its own driver again.

A model contains setup and hold arcs from each input to its clock, one
clock-to-output arc for each output as a table against load, and the
earliest and latest insertion delay of each clock. The tool sets aside port
delays, loads and derates while it writes, so the model contains no on-chip
variation.

Each model was compared with flat timing of the final netlist at the same
corner, with that corner's SPEF and the constraints of mode ``func``. The
model was placed in a wrapper netlist with the block's ports, under the same
constraints. In both sessions the port delays count from the clock ports,
because the model's arcs are referred to them. The difference between a
port's worst slack in the two sessions is therefore the error of the model
at that port. The table below gives the largest difference in each port
group, as the model's slack less the flat slack, so a positive figure means
that the model is optimistic.

.. table:: Largest difference of revision A's model against flat timing, run r27 (ns)

   ========== =========== ======== ======== ======== ========
   Group      Clock       Input    Input    Output   Output
                          setup    hold     latest   earliest
   ========== =========== ======== ======== ======== ========
   slow corner
   ----------------------------------------------------------
   ``sym_``   ``clk``     +0.288   +0.299   +0.032   -0.028
   ``s_axi_`` ``clk_axi`` +0.272   +0.195   +0.016   -0.014
   ``dac_``   ``clk``     +0.275   +0.189   +0.036   -0.032
   ``fb_``    ``clk``     +0.210   +0.212
   ``bist_``  ``clk``     +0.357   +0.233   +0.032   -0.028
   ``scan_``  ``clk``     +0.240   +0.247   +0.031   -0.028
   ``rst_``               +3.095
   fast corner
   ----------------------------------------------------------
   ``sym_``   ``clk``     +0.134   +0.123   +0.002   -0.002
   ``s_axi_`` ``clk_axi`` +0.107   +0.081   +0.006   -0.005
   ``dac_``   ``clk``     +0.120   +0.075   +0.006   -0.005
   ``fb_``    ``clk``     +0.095   +0.082
   ``bist_``  ``clk``     +0.145   +0.092   +0.003   -0.003
   ``scan_``  ``clk``     +0.111   +0.097   +0.004   -0.004
   ``rst_``               +1.310
   ========== =========== ======== ======== ======== ========

The models are optimistic at the inputs by up to 0.36 ns at the slow corner
and 0.15 ns at the fast corner in revision A, and by up to 0.40 and 0.16 ns
in revision B. This is the 5% derate of the flat timing on
the data path and on the clock tree up to the capturing register, which the
model's setup and hold arcs do not carry. With the derates removed from both
sessions, the model agreed with flat timing within 0.057 ns at every port
of both revisions at the slow corner and within 0.017 ns at the fast corner
(run r28, which repeated r27 with the same figures). The chip must
therefore either time the paths into the block's inputs flat or keep this
margin on them. The outputs agree within 0.04 ns, because each output leaves
a register through one buffer and the chip's derate applies to the
clock-to-output arcs as it does inside the block.

The reset inputs differ by the insertion delay of their clock. The block
bounds the wire from ``rst_n`` and ``rst_axi_n`` to the first synchronizer
stage with ``set_max_delay -ignore_clock_latency``, while the model's arc
counts the clock latency as usual. The bound is therefore checked by the
block's own sign-off only, and the models should not be used for it.

11.4 Constraints
----------------

The file of mode ``func`` is the functional constraints followed by the
static ones, which hold ``scan_en`` low. The file of mode ``shift`` is copied
as it stands. Both files source the SDC helper of the sign-off installation
(``/opt/signoff/sdc.tcl``), which the chip needs in order to read them. The
port delays in these files count from a register clock pin near the mean
insertion delay of each clock, so they apply to the flat block. The chip
times the block through the models with its own constraints.

11.5 Read-back
--------------

Every view is read back by the tool that consumes it, in the same make
target, as listed below. A failed check, a message from a reader, a tool
error or a script that stops before its end fails the target, which ends
with ``VIEWS PASS`` or ``VIEWS FAIL``. ``make views-check`` reads back a
folder that was written before, without writing it again.

.. table:: Read-back of the views

   ===================== ============= ==================================================
   View                  Reader        Check
   ===================== ============= ==================================================
   netlist               OpenSTA       links with the corner's libraries
   SDC of mode ``func``  OpenSTA       is read in the flat and the wrapper sessions
   SPEF, each corner     OpenSTA       read on the final netlist with no message, every
                                       driver that has a load is annotated
   Liberty, each corner  OpenSTA       links in the wrapper, times every port that flat
                                       timing times and no other, in the same direction
   LEF                   OpenROAD      every netlist port has a pin with its direction,
                                       there is no other signal pin, ``VDD`` and ``VSS``
                                       are on TopMetal1 alone, TopMetal2 is not obstructed
   GDS                   KLayout       one top cell ``mersing_exc``, whose bounding box
                                       is the LEF's ``SIZE`` within half a database unit
   ===================== ============= ==================================================

Drivers that reach no other pin, such as the dummy loads of the clock tree,
have no wire to annotate and are counted apart (270 on the database of
section 11.6).

11.6 Run record
---------------

The figures of sections 11.3 and 11.6 were measured on the final database
of revision A's run r27 (release 1.0), which is signed off. Each step runs
with at most four threads, and the whole target took 160 s.

The first build on r19 failed its SPEF read-back with 4,085 messages,
because the flow's netlist leaves out the antenna diodes as physical-only
cells while the SPEF holds them as loads. The views' netlist is now written
from the final database with only the cells that have no signal pin (fill
and taps) left out, and the SPEF then reads back with no message.

.. table:: Run time of ``make views`` on r27

   =============================== ======== ==========
   Step                            Time (s) Result
   =============================== ======== ==========
   Copies of GDS and SDC                  0 pass
   Netlist, abstract and pin table        9 pass
   Extraction and SPEF                   33 pass
   Model, slow corner                    21 pass
   Model, fast corner                    22 pass
   Flat timing, slow corner              30 pass
   Flat timing, fast corner              28 pass
   SPEF read-back, typical corner        10 pass
   Model in wrapper, slow corner          1 pass
   Model in wrapper, fast corner          0 pass
   LEF read-back                          1 pass
   GDS read-back                          5 pass
   =============================== ======== ==========

A LEF cut off after 30,000 bytes was rejected by the reader (``LEFPARS-1643``
and ``ODB-0292``), and ``make views-check`` ended with ``VIEWS FAIL``. A LEF
without the pin ``dac_valid`` and the supply pin ``VDD``, a Liberty file cut
off after 100,000 bytes and a SPEF with one net renamed were each rejected
in the same way.
