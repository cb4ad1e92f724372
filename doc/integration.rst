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
at the block's pins, within the skew given below. Every path between the two
clocks is timed inside the block and no synchronizer lies between them. The
chip must balance its two clock feeds to the insertion delays of the block's
trees, given as the mean arrival at the registers' clock pins from the port.
They are read on each revision's final database by ``make report-clocks``
and ``make revb-report-clocks``, which time the functional mode as sign-off
does, with both of its constraint files and each corner's SPEF of the views
(section 11.2). The figures of revision A come from run r47 and those of
revision B from run r46, whose clock report still read the nominal SPEF and
recorded only the figures given below.

.. table:: Clock insertion delay from the port to the register and macro clock pins (ns)

   =========== ======== ====================== ====================== ====================== ======================
   Clock       Corner   Revision A, mean       Revision A, min to max Revision B, mean       Revision B, min to max
   =========== ======== ====================== ====================== ====================== ======================
   ``clk``     slow     3.312                  2.925 to 3.678         3.61                   3.40 to 3.96
   ``clk``     fast     1.469                  1.294 to 1.733         not recorded           not recorded
   ``clk_axi`` slow     3.103                  3.054 to 3.271         3.58                   not recorded
   ``clk_axi`` fast     1.303                  1.283 to 1.381         not recorded           not recorded
   =========== ======== ====================== ====================== ====================== ======================

The ``clk`` tree spreads by 0.75 ns at the slow corner in revision A and by
0.56 ns in revision B. The clock port skew at the port registers is
0.346 ns in revision A and 0.336 ns in revision B, against 0.5 ns.

The timing models hold only the block's boundary arcs, so the chip's timing
does not see the register paths between the two clocks. Their worst setup
and hold slack, read by the same reports, sets the skew between the two
clock pins that each revision tolerates. A ``clk_axi`` edge that reaches its
pin later than the ``clk`` edge takes the lag from the hold slack of the
paths from ``clk`` to ``clk_axi`` and from the setup slack of those from
``clk_axi`` to ``clk``. An earlier edge takes the lead from the other two.
The reports fail when any of the four is missed with the edges coinciding.
The tolerated skew is listed below.

.. table:: Skew of ``clk_axi`` against ``clk`` at the block's pins tolerated by the register paths between them (ns)

   ========== ============ ========== ============ ==========
   Revision   Lag, slow    Lag, fast  Lead, slow   Lead, fast
   ========== ============ ========== ============ ==========
   A          0.773        0.336      0.492        0.058
   B          not recorded 0.260      not recorded none
   ========== ============ ========== ============ ==========

In revision A both limits are set at the fast corner by hold slack, the lag
at ``u_clk_rst.rst_core_host``, the host domain's copy of the core reset,
and the lead at ``u_host_if.u_host_regs.gain_wdata[15]``. Revision B's
report of run r46 timed the hold of ``clk_axi`` to ``clk`` at −0.026 ns at
the fast corner, at ``u_host_if.u_host_regs.address[9]``, on the nominal
SPEF, while its sign-off passed hold at +0.003 ns on the fast corner's
parasitics.

At every corner the ``clk_axi`` edge at the pin must therefore follow the
``clk`` edge by at most 0.336 ns (A) or 0.260 ns (B). It may precede it by
at most 0.058 ns in revision A and must not precede it in revision B.
These figures already include the specification's setup and hold
uncertainty.

Each macro clock pin is driven by a buffer of its own after the tree, and
the macros' input hold is met by hold repair (the specification, section
11.2).

The ``clk_axi`` tree carries delay cells at its root, so that both means
agree within 0.2 ns at the slow corner when the tree is built. In the
final databases they differ by 0.21 ns in revision A and by 0.03 ns in
revision B. The spread of ``clk`` is the skew between its gated branches,
which the block's own timing covers.

In test mode the chip drives its test clock on both clock ports at 25 MHz.

3. Port timing
==============

The block's port budgets are those of the specification. The trellis coder
sits next to the west edge and has 3.5 ns of each ``clk`` cycle outside the
block. The DAC interface runs across the die to the east edge with 4.7 ns
outside. The feedback receiver is east of the block with 3.9 ns outside.
The host port is an AXI4-Lite slave on ``clk_axi`` with 7.0 ns outside, in
and out. Each budget counts from the clock arrival at a register near the
mean arrival at the block's registers (section 11.4 names it), so the chip
sees its share of the cycle at the block's pins once its clock feed is
balanced to section 2. The timing models give the same budgets as arcs
(section 11.3).

4. DAC rate
===========

The output stream leaves one sample every three ``clk`` cycles at most
(38.33 MS/s), and the DAC paces it with ``dac_ready``. The DAC must be
clocked at exactly three times the symbol rate, locked to the trellis
coder's symbol clock. A DAC that runs free at 32.29 MS/s is 124 ppm fast
against the symbol stream and drains the block's output buffer, which holds
four samples. The block measures the DAC's asks against a period of
3.5605 ``clk`` cycles (interface document, section 5.3), 362 ppm under the
3.56184 cycles of a DAC locked to the ATSC symbol rate of 10.762238 Msym/s.
``clk`` must therefore not run more than 350 ppm slow against the symbol
clock, or a locked DAC sets OUT_EMPTY. The
DAC's ``dac_ready`` must rise exactly at its sample instants, since one
cycle of uncertainty, as from a synchronizer, also sets OUT_EMPTY. A DAC
that gains a sample on the symbol stream more slowly than the lead count
sees, as a free-running one does, or loses one at any rate, is found by the
spans of section 5.3, which compare the DAC with the symbol stream and need
no clock accuracy.
``fb_valid`` must be high at most once in any three cycles.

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
has eight scan chains, shifted at 25 MHz with ``scan_en`` high. Chains 0 to
6 hold the ``clk`` flip-flops, 765 or 766 each except chain 2 with 776 and
chain 3 with 773 (section 12). Chain 7 holds the 104 ``clk_axi``
flip-flops, so it still shifts every bit if the chip keeps dividing
``clk_axi`` in test mode. The chip must hold ``rst_n`` and ``rst_axi_n`` high
while it shifts. Both revisions have the same chains in the same order, so
one set of scan patterns serves both. The unit clock gates pass the clock
while ``scan_en`` is high.

The views of each revision hold the chains as a table
(``mersing_exc_scan_chains.csv``, section 11), traced from the final database.
It has one row for each scan flip-flop in shift order, with the columns
below. Position 1 is the flip-flop next to ``scan_in`` and the last position,
equal to the length, drives ``scan_out``. No chain holds an inverter, so every
bit arrives at ``scan_out`` as it was shifted in. The scan shift simulation
(``make scan-sim``) shifts the chains as the table gives them and fails on any
difference between the table and the scan connections of the final netlist.
OpenROAD writes a scan DEF only for chains that its own scan insertion
recorded, and the installed version cannot record these, so no scan DEF is
delivered.

.. table:: Chain table columns

   ============ =============================================================
   Column       Content
   ============ =============================================================
   ``chain``    chain number, 0 to 7, in the order of the ``scan_in`` ports
   ``scan_in``  scan input port of the chain
   ``scan_out`` scan output port of the chain
   ``clock``    clock port that reaches the chain's clock pins
   ``edge``     active edge, ``rising`` for every chain
   ``length``   number of flip-flops in the chain
   ``position`` place of the flip-flop in the chain
   ``instance`` instance name as in the views' netlist, without the escape
   ============ =============================================================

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
is halted (CTRL.ADAPT_EN low, the last block ended and no capture armed) and
the host only polls the STATUS register. STATUS bits 0 to 2 and 4 then read
zero. The delay-event flags keep their state, so STREAM_START stays set
after a stream until the host clears it. The unit clock gates close behind
the last sample, and only the slot sequencer, the symbol register, the core
side of the host bridge and the 18 delay-event flip-flops stay clocked. These
are the detection flip-flops of ``dac_out`` and ``slot_seq`` and the flags
and their clear pulses in the register bank, all on the free ``clk``. No
register write is needed to enter or leave standby: the first symbol offered
wakes the datapath, and a host command wakes the capture and update
engines. The standard-cell power in
standby, against full load with adaptation running, is measured on each
revision's final netlist with its extracted parasitics by ``make
standby-power`` and ``make revb-standby-power``, which write the netlist
from the final database. On the final databases of run r47 (revision A)
and run r46 (revision B), with their extracted parasitics at the typical
corner, the standard cells drew the power listed below.

.. table:: Standby ratio

   ========== ============== ============== ==========
   Revision   Standby (mW)   Full load (mW) Ratio
   ========== ============== ============== ==========
   A          9.07           68.65          13.21%
   B          8.72           68.88          12.66%
   ========== ============== ============== ==========


The requirement is at most 15%.

10. Revision B
==============

Revision B is laid out from revision A's synthesized netlist. The
delay-event change of release 1.2 is patched into each revision from one
synthesis of the new RTL, and the final netlists of both revisions are
proved equivalent to it. Revision B's scan chains hold the same flip-flops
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

   ===================================== ==================================================
   File                                  Content
   ===================================== ==================================================
   ``mersing_exc.gds``                   layout with the SRAM layouts merged
   ``mersing_exc.v``                     final netlist with antenna diodes, without fill
   ``mersing_exc.lef``                   abstract with pins, obstructions, supply pins
   ``mersing_exc_pins.csv``              pin table
   ``mersing_exc_scan_chains.csv``       scan chain table (section 6)
   ``mersing_exc_slow_1p08V_125C.lib``   timing model of mode ``func``, slow corner
   ``mersing_exc_fast_1p32V_m40C.lib``   timing model of mode ``func``, fast corner
   ``mersing_exc_slow_1p08V_125C.spef``  parasitics, slow corner
   ``mersing_exc_typ_1p20V_25C.spef``    parasitics, typical corner
   ``mersing_exc_fast_1p32V_m40C.spef``  parasitics, fast corner
   ``mersing_exc_func.sdc``              constraints of mode ``func`` as signed off
   ``mersing_exc_shift.sdc``             constraints of mode ``shift`` as signed off
   ===================================== ==================================================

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

A model contains setup and hold checks from each input to its clock, one
clock-to-output arc for each output as a table against load, and the
earliest and latest insertion delay of each clock. It carries the block's
5% derates, and its timing at every port equals the block's flat timing
under the signed-off constraints of mode ``func``.

Each model is first written by OpenSTA's ``write_timing_model`` in an
OpenROAD session that loads only its own corner, because with several
corners loaded the fast model takes the slow corner's delays. The session
reads the final database, the corner's SPEF and the constraints of mode
``func`` without their ``set_driving_cell`` commands, since the tool would
otherwise add the clock port's driver to every arc and the chip adds its own
driver again. The tool sets aside port delays, loads and derates while it
writes, so this first model carries no derate.

``scripts/views/derate_model.py`` then sets every arc to the block's flat
timing at the same corner, with the final netlist, the corner's SPEF and the
constraints of mode ``func`` with their derates. The first model, placed in
a wrapper netlist with the block's ports, and the flat netlist are both
timed under these constraints with the port delays counted from the clock
ports, for each port, each transition at the port and each clock of the
register at the far end. A setup or hold value moves the model's slack one
for one, so it is moved by the model's slack less the flat slack. A
clock-to-output table is shifted as a whole, by the amount that makes its
latest arrival equal to the flat one once the chip has derated it by 1.05.
The derates are carried as follows.

.. table:: Derates in the model's arcs

   ================ ============================== ============================== ==============================
   Arc              Data path in the block         Clock path in the block        Reason
   ================ ============================== ============================== ==============================
   Input setup      1.05, in the check value       0.95, in the check value       the chip's cell and net derates
                                                                                  do not reach check arcs
   Input hold       0.95, in the check value       1.05, in the check value       as for setup
   Clock to output  applied by the chip, 1.05 for  applied by the chip, 1.05 for  the chip's cell delay derate
                    latest, 0.95 for earliest      latest, 0.95 for earliest      scales the arc as it scales
                                                                                  the block's own cells
   ================ ============================== ============================== ==============================

The models therefore expect the chip to time with the same derates of 0.95
and 1.05 on cell and net delays, as the specification requires. A check is
one value for any input slew, and it is set for the slew of the constraints'
input driver (``sg13g2_buf_4``).

``make views`` times each delivered model in the wrapper against flat timing
and fails where the model's slack exceeds the flat slack by more than
0.010 ns at any timed port, transition and clock, or falls short of it by
more than 0.100 ns. The table below gives the largest difference of the
first model, as release 1.0 delivered it, and of the delivered model, as the
model's slack less the flat slack, so a positive figure means that the model
is optimistic.

.. table:: Model against flat timing, run r29, largest difference (ns)

   ======== ====== ======================== ======================== ======================== ========================
   Revision Corner Input setup              Input hold               Output latest            Output earliest
                   (first, delivered)       (first, delivered)       (first, delivered)       (first, delivered)
   ======== ====== ======================== ======================== ======================== ========================
   A        slow   +0.357, 0.000            +0.299, 0.000            +0.036, 0.000            -0.032, 0.000
   A        fast   +0.145, 0.000            +0.124, 0.000            +0.006, 0.000            -0.006, 0.000
   B        slow   +0.398, 0.000            +0.270, 0.000            +0.033, 0.000            -0.030, 0.000
   B        fast   +0.158, 0.000            +0.113, 0.000            +0.006, 0.000            -0.006, 0.000
   ======== ====== ======================== ======================== ======================== ========================

Every difference of the delivered models is below 0.5 ps. With revision A's
first slow model put in place of the delivered one, ``make views-compare``
ended with ``VIEWS FAIL`` and 1,002 differences beyond the bounds (planted
fault ``model_no_derate`` of the sign-off configuration).

The models have no arc at ``rst_n`` and ``rst_axi_n``. The block bounds the
path from each reset pin to the first stage of its synchronizer to one period
of its clock with the clock latency ignored (``set_max_delay
-ignore_clock_latency``), and the chip must keep the path from its reset
source to the pin within the part of the period that the block leaves. The
block's part, including the setup time of the first stage, is given below
from flat timing of run r29.

.. table:: Reset pin to first synchronizer stage (ns)

   ============= ====== ========== ========== ==========
   Pin           Bound  Corner     Revision A Revision B
   ============= ====== ========== ========== ==========
   ``rst_n``     8.695  slow       0.622      0.630
   ``rst_n``     8.695  fast       0.235      0.237
   ``rst_axi_n`` 17.39  slow       0.525      0.525
   ``rst_axi_n`` 17.39  fast       0.207      0.207
   ============= ====== ========== ========== ==========

11.4 Constraints
----------------

``scripts/views/sdc.tcl`` writes the file of each mode on the final database.
The flow's files (``mersing_exc_func.sdc`` followed by
``mersing_exc_func_static.sdc`` for mode ``func``, ``mersing_exc_shift.sdc``
for mode ``shift``) take their port delays' reference from the sign-off
installation's SDC helper when they are read. The helper picks, at each
corner, the register whose clock arrival lies nearest the mean arrival of
that clock at the registers, leaving out the macros. The delivered files keep
the text of the flow's files with their comments, and name for each clock one
register in place of the helper. It is the register whose clock arrival lies
nearest the helper's choices at both the slow and the fast corner. The files
also set the clocks propagated, source no file and name no path. They are
timed with on-chip variation and with recovery, removal and clock gating
checks enabled, as the block is signed off.

The port budgets of section 3 count from the clock arrival at these
registers, which is given below. An input delay of 3.5 ns on ``clk``, for
example, means that the data is stable at the pin 3.5 ns after the clock
edge reaches the reference register, which is the insertion delay below
after the edge reaches the block's ``clk`` pin.

.. table:: Reference registers of the port budgets, run r29 (ns)

   ======== =========== ===================================================== ===== ===== ============ ============
   Revision Clock       Register                                              Slow  Fast  Mean at slow Mean at fast
   ======== =========== ===================================================== ===== ===== ============ ============
   A        ``clk``     ``u_host_if.u_host_regs.taps[10]$_DFFE_PP0P_``        3.150 1.395 3.148        1.396
   A        ``clk_axi`` ``u_host_if.u_host_axi.s_axi_rdata[9]$_DFFE_PP0P_``   2.935 1.230 2.955        1.241
   B        ``clk``     ``u_lms.entry_q[36]$_DFFE_PP0P_``                     3.509 1.564 3.509        1.564
   B        ``clk_axi`` ``u_host_if.u_host_axi.request_data[16]$_DFFE_PP0P_`` 3.438 1.443 3.455        1.450
   ======== =========== ===================================================== ===== ===== ============ ============

The mean here leaves out the macro clock pins, which section 2 counts, so it
lies below section 2's mean. The ``clk_axi`` tree has 104 registers and no
register near its mean, so its reference lies 11 to 20 ps below the mean.

In a fresh OpenSTA session that loads only the views' netlist and SPEF and
the kit's Liberty files, each delivered file gives the port slacks that the
flow's files give when read as sign-off reads them, one corner per session
on the final database. The largest difference over every port, transition
and clock of both modes at both corners was 2.0 ps in revision A and 0.4 ps
in revision B, against 5 ps allowed. ``make views`` fails on a ``source``
command, an absolute path or an environment variable in a delivered file.
With release 1.0's file of mode ``func``, which is the flow's two files joined,
it failed at line 37 (``source /opt/signoff/sdc.tcl``), planted fault
``sdc_sourced`` of the sign-off configuration.

11.5 Read-back
--------------

Every view is read back by the tool that consumes it, in the same make
target, as listed below. A failed check, a message from a reader, a tool
error or a script that stops before its end fails the target, which ends
with ``VIEWS PASS`` or ``VIEWS FAIL``. ``make views-check`` reads back a
folder that was written before, without writing it again. ``make
views-compare`` and ``make views-readback`` run the model comparison and the
constraint read-back alone.

.. table:: Read-back of the views

   ===================== ============= ==================================================
   View                  Reader        Check
   ===================== ============= ==================================================
   netlist               OpenSTA       links with the corner's libraries
   SDC, each mode        OpenSTA       no ``source``, path or environment variable,
                                       read on the views alone at slow and fast, port
                                       slacks within 5 ps of the flow's files
   SPEF, each corner     OpenSTA       read on the final netlist with no message, every
                                       driver that has a load is annotated
   Liberty, each corner  OpenSTA       links in the wrapper, times every port that flat
                                       timing times in the same direction, model slack
                                       within 0.010 ns above and 0.100 ns below flat
                                       slack, no arc at the reset pins
   scan chain table      scan shift    equals the final netlist's scan connections,
                         simulation    every chain shifts at full and half ``clk_axi``
   LEF                   OpenROAD      every netlist port has a pin with its direction,
                                       there is no other signal pin, ``VDD`` and ``VSS``
                                       are on TopMetal1 alone, TopMetal2 is not obstructed
   GDS                   KLayout       one top cell ``mersing_exc``, whose bounding box
                                       is the LEF's ``SIZE`` within half a database unit
   ===================== ============= ==================================================

Drivers that reach no other pin, such as the dummy loads of the clock tree,
have no wire to annotate and are counted apart (270 on the database of
section 11.6). A chain table with two flip-flops of chain 2 swapped made the
scan shift simulation fail before simulating, naming position 10 of chain 2
(planted fault ``scan_table_swap``).

11.6 Run record
---------------

The figures of sections 11.3 to 11.6 were measured on the final databases of
run r29 (release 1.1). Each step runs with at most four threads, and the
sessions that only read run four at a time. The whole target took 355 s for
revision A and 390 s for revision B.

The first build on r19 failed its SPEF read-back with 4,085 messages,
because the flow's netlist leaves out the antenna diodes as physical-only
cells while the SPEF holds them as loads. The views' netlist is now written
from the final database with only the cells that have no signal pin (fill
and taps) left out, and the SPEF then reads back with no message.

A LEF cut off after 30,000 bytes was rejected by the reader (``LEFPARS-1643``
and ``ODB-0292``), and ``make views-check`` ended with ``VIEWS FAIL``. A LEF
without the pin ``dac_valid`` and the supply pin ``VDD``, a Liberty file cut
off after 100,000 bytes and a SPEF with one net renamed were each rejected
in the same way.

12. Release 1.2
===============

Release 1.2 adds three sticky flags to STATUS, which tell the host that the
block's delay from a symbol to its DAC samples may have moved. It is made as
an ECO on the layouts of release 1.1, so the block's ports, pins, outline,
macros and supply pins are those of release 1.1 in both revisions, and the
views keep their files and formats (section 11). The changes that the chip
sees are listed below.

.. table:: Changes from release 1.1

   ==================== ========================= ==========================================
   Item                 Release 1.1               Release 1.2
   ==================== ========================= ==========================================
   ID                   0x4D58_01nn               0x4D58_02nn
   STATUS bits 5 to 7   read as zero              STREAM_START, OUT_LATE and OUT_EMPTY,
                                                  sticky
   CMD bits 5 to 7      ignored                   1 clears the matching STATUS flag
   Scan chain 2         765 flip-flops            815 flip-flops (A, r47), 809 (B, r46)
   Scan chain 3         766 flip-flops            784 flip-flops
   ==================== ========================= ==========================================

The events that set the flags and the outcome of clears, reads, resets and
standby are defined in the Mersing-EXC ports and host interface, sections
5.3 and 7.5. With symbols at the line rate and a DAC clocked as section 4
requires, only STREAM_START is set, once a stream. A DAC that asks between
its instants, or gains one sample on the symbol stream at any rate, sets
OUT_EMPTY, and one that loses a sample at any rate sets OUT_LATE. Chains 0, 1, 4, 5 and 6 keep 765 or 766 flip-flops and chain 7
its 104 ``clk_axi`` flip-flops, but the scan patterns of release 1.1 do not
fit the longer chains.

The figures of sections 8 and 11 were measured on the databases of releases
1.0 and 1.1, as each section states, and those of sections 2 and 9 on the
databases of run r47 (revision A) and run r46 (revision B).
