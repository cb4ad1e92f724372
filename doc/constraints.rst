.. ============================================================================
.. constraints.rst
.. Timing constraints and floorplan of Mersing-EXC
.. ============================================================================

======================================
Mersing-EXC constraints and floorplan
======================================

1. Design
=========

Mersing-EXC is timed in two modes. Mode ``func`` is the normal operation of
the block at 115 MHz, with ``clk_axi`` at half that rate. Mode ``shift``
loads and unloads the eight scan chains at 25 MHz. Each mode has its own
SDC file (``flow/mersing_exc_func.sdc`` and ``flow/mersing_exc_shift.sdc``),
and the flow builds the layout with the ``func`` constraints alone. The
budgets of the specification's ports are locked in the sign-off limits, and
the project sets the rest.

2. Clocks
=========

Both clocks are created on their own ports. In ``func`` the chip divides
``clk`` by two synchronously to make ``clk_axi``, so both clocks have a
rising edge at time zero and every path between them is timed. In ``shift``
the chip drives its test clock on both ports.

The clocks of both modes are listed below.

.. table:: Clocks

   ======= ========= =========== ============ ============== ===============
   Mode    Clock     Period (ns) Waveform     Setup          Hold
                                              uncertainty    uncertainty
   ======= ========= =========== ============ ============== ===============
   func    clk       8.695       0, 4.3475    0.26 ns        0.05 ns
   func    clk_axi   17.39       0, 8.695     0.26 ns        0.05 ns
   shift   clk       40.0        0, 20.0      0.26 ns        0.05 ns
   shift   clk_axi   40.0        0, 20.0      0.26 ns        0.05 ns
   ======= ========= =========== ============ ============== ===============

Every cell and net delay carries a derate of 0.95 early and 1.05 late for
on-chip variation, in both modes.

3. Port budgets in func
=======================

3.1 Budgets
-----------

A port budget is the time taken outside the block, counted from the mean
clock arrival at the block's registers. The budgets of the symbol, feedback,
DAC and AXI4-Lite ports are the specification's. The BIST and scan ports are
driven and sampled by neighbours on the same die, registered at both ends,
as the trellis coder is. They get the same 40% of the ``clk`` period as the
symbol input (3.5 ns of 8.695 ns).

The budgets in ``func`` are listed below. Every minimum delay is 0 ns.

.. table:: Port budgets in func

   ===================================================== ========= ========= ==========
   Ports                                                 Clock     Input     Output
   ===================================================== ========= ========= ==========
   ``sym_valid``, ``sym_data``, ``sym_ready``            clk       3.5 ns    3.5 ns
   ``fb_valid``, ``fb_i``, ``fb_q``                      clk       3.9 ns
   ``dac_ready``, ``dac_valid``, ``dac_i``, ``dac_q``    clk       4.7 ns    4.7 ns
   ``s_axi_*``                                           clk_axi   7.0 ns    7.0 ns
   ``bist_*``                                            clk       3.5 ns    3.5 ns
   ``scan_en``, ``scan_in``, ``scan_out``                clk       3.5 ns    3.5 ns
   ===================================================== ========= ========= ==========

``scan_en`` is left free in the flow's ``func`` constraints rather than held
at 0. It also drives the test enable of every unit clock gate, and the flow
then repairs hold on the shift paths with the ``func`` constraints alone.
Sign-off of ``func`` reads ``flow/mersing_exc_func_static.sdc`` after them,
which holds ``scan_en`` at 0 as the chip does outside test.

3.2 Static and asynchronous inputs
----------------------------------

``test_mode`` is held at 0 by case analysis. The chip keeps it low outside
test, and at 0 it selects the synchronized resets.

``rst_n`` and ``rst_axi_n`` are asynchronous. Each enters the two-stage
synchronizer of its own clock and reaches nothing else while ``test_mode``
is low. Each is bounded by ``set_max_delay -ignore_clock_latency`` to one
period of its clock (8.695 ns and 17.39 ns), so the shortest reset of the
specification loses at most one cycle on the wire. Hold is not checked on
them, because the synchronizer resolves an edge at any time.

4. Drivers and loads
====================

Every input is driven by a kit buffer, and every output drives the pin
capacitance of the next block's first gate plus its wire. The wire is
charged at 0.173 fF/um, the platform's estimate for signal wires, and the
receiving gate is an ``sg13g2_buf_4`` of 3.46 fF (slow corner). The clock
ports are driven by the strongest buffer allowed, ``sg13g2_buf_8``, which
stands for the last stage of the chip's clock tree.

The drivers and loads are derived below from the distance to the
neighbour's first gate. Loads are rounded up to 5 fF.

.. table:: Drivers and loads

   ============================================== ============== ========= ============= =========
   Ports                                          Driver         Distance  Derived load  Load
   ============================================== ============== ========= ============= =========
   ``clk``, ``clk_axi``                           sg13g2_buf_8
   ``sym_*``, ``fb_*``, ``bist_*``, ``scan_*``,   sg13g2_buf_4   100 um    20.8 fF       25 fF
   ``test_mode``, ``rst_n``, ``rst_axi_n``
   ``s_axi_*``                                    sg13g2_buf_4   200 um    38.1 fF       40 fF
   ``dac_*``                                      sg13g2_buf_4   300 um    55.4 fF       60 fF
   ============================================== ============== ========= ============= =========

The DAC interface crosses the die, and the chip is expected to repeat it
every 300 um. The AXI4-Lite interconnect lies within 200 um of the west
edge, and every other neighbour abuts the block.

5. Shift mode
=============

In ``shift``, ``test_mode`` and ``scan_en`` are held at 1. ``test_mode``
hands the internal resets to the reset ports, and ``scan_en`` selects the
scan input of every flip-flop and opens every unit clock gate. The tester
holds ``rst_n`` and ``rst_axi_n`` high while it shifts, so both are held at
1. A free reset port would reach every reset pin through the bypass and
time the whole reset tree against the test clock.

The chip's test controller drives the scan ports from flip-flops on the same
25 MHz clock. It gets the same 40% of the period as the neighbours in
``func``, which is 16 ns of 40 ns, for inputs and outputs. The remaining
24 ns, less uncertainty, leave ample time for a path across the die.

Every other port is held by the tester during shift and gets the same
16 ns, so that no path from it is left untimed. Ports on ``clk_axi`` in
``func`` stay on ``clk_axi``.

6. Floorplan
============

6.1 Outline
-----------

The outline is frozen and derived in the Mersing-EXC specification, section
11.5, from the placed cell area at ``EQ_TAPS`` = 4. Revision B is revision A
less a strip of 10% of A's width along the east edge. The outlines are listed
below.

.. table:: Outline

   ========= ==================== ====================================== ==========
   Revision  Die (um)             Core (um)                              Aspect
   ========= ==================== ====================================== ==========
   A         2,228.30 x 1,485.54  (10.08, 11.34) to (2,218.08, 1,474.20)  1.50
   B         2,005.47 x 1,485.54  (10.08, 11.34) to (1,995.36, 1,474.20)  1.35
   ========= ==================== ====================================== ==========

The core margin leaves room for pin access only, since the block has no
power ring. The placed cells and macros may fill at most 55% of the core of
either revision before the clock tree. Revision A starts at 48.5% and
revision B at 53.9%, and the clock tree and timing repair add about 15% to
the cell area before routing.

6.2 Macros
----------

The macros are placed by ``flow/macros.tcl``, which finds each by its master
and by its wrapper instance. All lie at the same coordinates in both
revisions. Signal pins lie along a macro's lower edge, so R0 faces them
south and MX faces them north.

The macro positions are listed below as placed on the routing tracks.

.. table:: Macro positions

   =========== ================ ====== ===========================
   Instance    Lower left (um)  Orient Row
   =========== ================ ====== ===========================
   gain_ram0   240.08, 1337.23  R0     north, flush with the core
   gain_ram1   1243.28, 1337.23 R0     north, flush with the core
   gain_ram2   240.08, 700.26   MX     500 um below the north row
   gain_ram3   1243.28, 700.26  MX     500 um below the north row
   ref_ram0    20.10, 51.34     MX     capture row
   ref_ram1    446.82, 51.34    MX     capture row
   fb_ram0     903.78, 51.34    MX     capture row
   fb_ram1     1330.02, 51.34   MX     capture row
   =========== ================ ====== ===========================

The two tables of a gain row stand 300.4 um apart. The predistorter, the
update engine and the output buffer are held to a region over the channel
between the rows, derived in the Mersing-EXC specification, section 12, so
only register-to-register buses cross the middle row, through the gap
between its tables or around its ends. In run r13, with a 24 um gap and the
update engine spread on both sides of the row, the router took detours of up
to 1 mm around the row, which cost 3.1 ns of setup. The gain rows
end at x = 1946.11 um, 49.3 um from revision B's east core edge. The
capture row ends at 1746.66 um. The capture row lies 40 um above
the south core edge, with 9.6 to 10.1 um between the two macros of a pair
and 40.3 um between the pairs, where the BIST bus climbs from the south pins.

Rows are cut 10 um around every macro, and no row narrower than 20 um is
kept in a gap. The gap between the capture pairs carries a placement
blockage. Metal1 to Metal4 are blocked for signals over every macro except
a 1 um strip along its pin edge, so only Metal5 crosses a macro.

6.3 Pins
--------

The pins are placed by ``flow/pins.tcl`` from the placed macro rows, evenly
spread over each span. Edge pins lie on Metal3 on the west and east and on
Metal4 on the north and south.

The pin spans are listed below.

.. table:: Pin spans

   ====== ====================================== =====================================
   Edge   Ports                                  Span
   ====== ====================================== =====================================
   West   ``sym_*``                              y = 0.46 to 0.49 of the die height
   West   ``s_axi_*``                            y = 0.20 to 0.44 of the die height
   East   ``dac_*``                              the gain-table channel, 40 um inside it
   East   ``fb_*``                               the middle band, 60 um inside it
   North  ``clk``, ``clk_axi``, resets, scan,    x = 40 um to 40 um short of the gain
          ``test_mode``                          tables
   South  ``bist_*``                             under the capture row, 20 um inside it
   ====== ====================================== =====================================

No west, north or south pin lies in the east strip. East pins take their
heights from the macro rows, so they keep their heights and order in
revision B.

6.4 Power grid
--------------

The grid has Metal1 rails on the cell rows and vertical TopMetal1 straps of
3.2 um on a 75.6 um pitch, which are the block's supply pins. The SRAM
supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) run upright on Metal4.
Horizontal Metal5 straps of 2 um every 20 um cross each macro, so every
supply pin meets at least one strap of its net, and the TopMetal1 straps
join them. Nothing is drawn on TopMetal2.

7. Reset assertion through clear arcs
=====================================

Each reset is asserted at a clock edge of its own domain, after its
synchronizer (the Mersing-EXC specification, section 8). The synchronized
reset clears every flip-flop of the domain through its ``RESET_B`` pin, and
the cleared outputs then travel on like data launched at that edge: to the
macro pins, into the other clock domain, to the clock gate enables and to
the output ports. The timer leaves the preset and clear arcs of flip-flops
out by default, and the sign-off times only the recovery and removal checks
at the ``RESET_B`` pins. For example, the core reset clears the host
bridge's response flip-flop, the flip-flops behind a gain table's ``MEN``
and the enable of the ``lms`` clock gate from the same edge, and each of
these clear paths must settle before the next edge.

These paths are timed by ``make clear-arcs`` with the clear arcs enabled
(``sta_preset_clear_arcs_enabled``), on the final database and its
extracted parasitics, at the slow and fast corners, with the ``func``
constraints and ``flow/mersing_exc_clear_arcs.sdc``. A reset tree is the
set of ``RESET_B`` pins that one flip-flop drives through combinational
cells, and the check finds every tree by query from its driving flip-flop.
Every path from a tree through a ``RESET_B`` pin is kept, one per endpoint,
and classed as listed below.

.. table:: Endpoint classes of clear paths

   ============== ==================================================================
   Class          Endpoints
   ============== ==================================================================
   macro pins     inputs of the SRAM macros
   other reset    flip-flops outside the tree, or clocked by the other clock
   output ports   output ports
   gate enables   enables of the unit clock gates
   rest           every other endpoint, including flip-flops of the same tree
   ============== ==================================================================

The flip-flops that drive the output ports of the DAC interface, the macro
enables and most gate enables have no clear arc, because they are cleared
synchronously by ``core_clear`` (the specification, section 8.1). Their clear
is an ordinary path, timed by the sign-off. Clear arcs of the core tree that
end at their ``D`` pins are the subject of exception 3.

Only the four exceptions below are made, each for one tree at a time.

.. table:: Exceptions of the clear-arc check

   ========= ================================== ======= ============================================
   Exception Paths from a tree to               Checks  Reason
   ========= ================================== ======= ============================================
   1         ``D``, ``SCD`` and ``SCE`` of      setup,  the flip-flop is cleared from the same
             flip-flops of the same tree        hold    edge and ignores ``D`` while it is held in
                                                        reset, for at least the specification's
                                                        minimum reset length
   2         address, data, mask, ``WEN`` and   setup   ``MEN`` of the same port is driven by a
             ``REN`` pins of a macro port               flip-flop of the same tree, or by one that
                                                        the tree's clear register clears, so it is
                                                        low from the next edge, and the macro
                                                        ignores the other pins while ``MEN`` is low
   3         ``D`` pins held constant by the    setup,  the clear register is high from the edge
             tree's clear register              hold    before the tree rises until it falls, so the
                                                        pin keeps its value at every edge that a
                                                        clear could reach
   4         ``scan_out`` ports                 setup,  in mode ``func`` the chip does not read
                                                hold    them, and in mode ``shift`` both reset ports
                                                        are held inactive
   ========= ================================== ======= ============================================

Hold stays timed on the macro pins, because at the edge that starts the
reset the macro may still be in an access. With ``bist_en`` high the macro
takes every pin from its BIST side, so exception 2 holds in both states of the
BIST enable.

The check does not take the exceptions on trust. The clear register of a
tree whose root takes ``D`` from flip-flop P, and P from flip-flop Q, is the
flip-flop fed by P and Q alone, and its ``D`` must simulate to the OR of the
two for all four values held on them by case analysis. Exception 3 then
applies only to ``D`` pins that simulate to a constant with the clear
register held at 1. For every macro port it
holds the outputs of each flip-flop in the fanin of ``MEN`` at their cleared
values by case analysis, and exception 2 applies to a tree only where ``MEN``
then simulates to 0 and the clear path to ``MEN`` is itself timed at setup
and hold. For a flip-flop with a synchronous clear, the value that the
clear register forces on its ``D`` is held instead, and the path from the
clear register to that ``D`` must be constrained. The paths are also collected once before the exceptions are read,
and a path that the exceptions remove or change without falling under an
exception's rule fails the check. It also fails on negative slack, on a warning while
the parasitics or constraints are read, on an unconstrained endpoint, on a
``RESET_B`` pin reached from a port, and when no path through a ``RESET_B``
pin is found.
