.. ============================================================================
.. design_review.rst
.. Review findings on the Mersing-EXC plan and their cover
.. ============================================================================

=============================
Mersing-EXC design review
=============================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second reading of the plan found six more cases
(R10 to R15). Each finding below gives the failing case, its severity, the fix
now in the specification, and the test or run of this project that covers it.
Test names are testbench runs (``+test=NAME``), checks of the sign-off command, or make targets.

The findings and their cover are given in the following table.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Symbols at the line rate starved accept slots and froze the whole pipeline, giving 25 to 29 cycles of latency
     - The datapath advances every slot unless the output buffer is full; samples carry a valid bit and delay lines shift only on valid samples
     - ``+test=linerate``, ``+test=workload``
   * - R2
     - serious
     - Capture alignment moved with the output buffer's occupancy
     - The mark travels with the sample to its DAC handshake, where the feedback count starts
     - ``+test=randready``
   * - R3
     - serious
     - A stall closed the output buffer's own clock, so the sequencer never resumed
     - Buffer read side, occupancy and feedback capture clocked apart from the slot decision
     - ``+test=randready``, ``+test=fbrate``
   * - R4
     - serious
     - Asynchronous reset edges reached SRAM pins and the other clock domain
     - Resets synchronized on both edges (R12), crossings from flip-flops, each domain ignores the other's crossing during its reset
     - ``+test=resets``, sign-off crossings, and for reset assertion through the flip-flops to the memory pins and into the other domain the synchronous clear and ``make clear-arcs`` of R18
   * - R5
     - serious
     - A chain mixing clk_axi and clk flip-flops drops every second bit when clk_axi is divided in test mode
     - clk_axi flip-flops on a chain of their own, under half the others' length
     - ``make scan-sim`` (every chain flushed at full and at half ``clk_axi`` rate), the scan chain check in CI
   * - R6
     - minor
     - bist_en rising next to a functional access
     - bist_en registered twice, functional MEN held low while any copy is high
     - ``+test=bist``
   * - R7
     - minor
     - 16-bit gains lose LMS updates below half an LSB
     - Dithered rounding from a 32-bit LFSR
     - ``model --selftest``, ``+test=lms``
   * - R8
     - minor
     - Cell estimates assumed adder cells that the kit lacks
     - Estimates raised; EQ_TAPS set from the first synthesis
     - runs/ synthesis record
   * - R9
     - minor
     - The stated outline did not give revision B 54% utilization
     - Outline derived from 54% for revision B
     - floorplan check in CI
   * - R10
     - serious
     - The LMS read-modify-write took four cycles when write data came from a register, so an update in one bin was lost
     - The adder drives the macro's write data in phase 2; address, MEN and WEN from flip-flops
     - ``+test=lms``
   * - R11
     - serious
     - Counting a skip in feedback samples slipped by one sample when the feedback phase lay between DAC strobes
     - Loop delay programmed in clk cycles from the marked handshake; the first sample at T or later is stored
     - ``+test=randready``
   * - R12
     - serious
     - A reset asserted asynchronously but released synchronously changed WEN and address flip-flops inside their setup window
     - Both edges of each reset pass two flip-flops; the synchronizer output drives the reset pins of its domain, so every reset edge follows a clock edge and is timed
     - ``+test=resets``, sign-off crossings, sign-off slack (recovery, removal)
   * - R13
     - serious
     - A symbol accepted while the shared gate of sym_in was closed was never stored
     - Symbol register and sym_ready on the ungated clock
     - ``+test=gates``, ``+test=linerate``, ``+test=standby``
   * - R14
     - serious
     - At the line rate the DAC found the buffer empty and the delay grew by one sample
     - Two pipeline cycles removed (20 to 22 cycles), which leaves every later sample ahead of its strobe by at least one cycle after the rounding of both rates, with the DAC locked to three times the symbol rate; a stream's first sample is held to 24 cycles
     - ``+test=linerate``
   * - R15
     - serious
     - bist_if was held in the core reset, so BIST under rst_n never reached a macro
     - bist_if, its gate and the BIST clocks are in no reset
     - ``+test=bist``
   * - R16
     - serious
     - The host front end saw the core reset through two clk_axi flip-flops, so a read raised after clk edge 4 of an rst_n pulse was accepted at edge 8, six cycles after the core was cleared
     - The host copy is one clk_axi flip-flop from the synchronizer's second stage, and the core reset pins are driven four clk flip-flops later; the ready outputs fall before the core is cleared and rise after it is released (specification, section 8)
     - ``+test=resets`` (AXI requests in every cycle around both reset edges, no handshake while the core is in reset)
   * - R17
     - serious
     - AW taken, W held back across an 8-cycle rst_n pulse, then W arrived: the write landed on the freshly reset register bank with OKAY
     - A write that meets the core reset between its first handshake and its response is answered SLVERR and has no effect; neither half is taken while the core is in reset
     - ``+test=resets`` (AW and W split around a core reset at each offset, outcome checked on a gain table word)
   * - R18
     - serious
     - rst_core rising at the edge that sets the host response and gb_wen: the clear paths through the flip-flops' reset arcs to the macro pins, the crossing and the lms gate enable were not timed
     - The flip-flops behind the DAC ports, every memory enable and the datapath, update and capture gate enables are cleared synchronously by core_clear, which rises one edge ahead of rst_core and falls with it, so their clear is an ordinary timed path (specification, section 8.1). The remaining clear arcs are timed at the slow and fast corners with four written exceptions (constraints, section 7)
     - ``make clear-arcs`` (on the r16 clock-tree database, before the change, it failed on output ports, four MEN pins and the lms gate enable, because the reset tree took 5.2 ns); ``+test=resets`` for the unchanged reset behaviour
   * - R19
     - minor
     - The delay cell on each macro clock makes the macro's input hold harder, since data launched early must stay 0.9 ns longer
     - Hold repair meets the macro input hold; the specification (section 11.2) gives the fast corner's figures. The delay cell itself was never inserted (see P14), so no macro clock is late
     - Fast corner on r28's final databases, paths from registers: functional macro inputs +0.052 ns (A) and +0.053 ns (B), BIST inputs +0.064 ns (A) and +0.057 ns (B) (specification, section 11.2); hold of the whole sign-off run +0.025 ns (A) and +0.035 ns (B)

2. Floorplan review
===================

The floorplan of the specification, section 12, was reviewed by a reviewer
who had only the requirements and the specification with its constraints
document. The reviewer worked the read-modify-write loop, the adder tree,
the crossing buses and their wire delay, the passages, pin access, the east
strip of revision B, the south band's capacity, the power straps and the
BIST path. The findings and their cover are given in the following table.

.. list-table:: Floorplan review findings
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - The constraints document still placed the middle gain row 400 um below the north row while the specification gave a 500 um channel, so the region would have been 378 um tall at 65% (A) and 72% (B)
     - The middle row is at y = 700.26 um in the flow and in both documents; the channel is 500 um
     - ``make check-floorplan`` (macro positions), the region figures of run r16 (specification, section 12.1)
   * - F2
     - serious
     - The constraints document said the update buses cross the middle row to the adders; such a bus would end in the adder that drives the macro's write data, not in a register
     - Every register and fan-in cone of ``lms`` lies in the channel region, so no update bus crosses; the text is corrected
     - region report of the flow (FLW-0952); no setup path crossed a macro row at placement in r16
   * - F3
     - minor
     - The region's utilization was quoted as 51.4% where 539,892 / 1,059,840 um2 is 50.9%
     - The figure is given against the region's free area, less the tap cells, as the placer reports it (51.4%)
     - specification, section 12.1
   * - F4
     - minor
     - The constraints document called the 160 um gap the only passage across the middle row, while both row ends are open
     - Text corrected; the row ends carry no blockage
     - ``make check-floorplan``
   * - F5
     - minor
     - The ``s_axi_*`` pins spanned y = 772 to 1,441 um beside the channel and the north row, while the host interface sits in the south band, so about 75 AXI nets descended the west passage
     - The ``s_axi_*`` pins span 0.20 to 0.44 of the die height, beside the south band, in both revisions
     - ``make check-floorplan`` (pin sides)
   * - F6
     - minor
     - Revision B before the clock tree reaches 54.9% with r16's cell area, 0.13 points under the floorplan check's 55%
     - No change; revision B's placed utilization is measured by its own floorplan check
     - ``make revb-check-floorplan`` in ``make signoff`` (run r33: 54.5% placed, every check passed)

3. Review of the middle row passage
===================================

The placement blockage over the passage between the middle row's tables
and the regions of the BIST read registers (specification, sections 12.1
and 12.3) were reviewed by a reviewer who had only the requirements and
the specification. The reviewer worked the track capacity of each passage
in both revisions, the longest crossing with repeaters outside the
passage, both legs of a BIST read, revision B's narrower east end, pin
access at the passage and hold. Capacity passed in both revisions (5.0
tracks a crossing signal in revision A and 3.8 in revision B), as did the
longest crossing (at most 1.9 ns of 7.8 ns) and both BIST read legs. The
findings are given in the following table.

.. list-table:: Passage review findings
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - minor
     - The read budget of section 11.2 derates the macro's access but not the 0.9 ns delay cell on its clock, leaves out the second register on every read data pin and the variation on the unshared clock path; the 1P macro's 0.48 ns shrinks to about 0.44 ns before the unshared path
     - Section 11.2 derives the budget again without the delay cell, which was never built (P14), with 0.35 ns of setup, and gives the worst read path of each macro type with its loaded access, clock skew after pessimism removal, wire and select. In r21 both path kinds used their whole budget (0.000 and -0.051 ns). In r28 they meet it with +0.347 and +0.120 ns (A) and +0.309 and +0.062 ns (B)
     - Sign-off setup of the read registers on each run; the r28 figures in section 11.2
   * - P2
     - minor
     - The channel region is 480 um tall, so a read register of the north row may lie anywhere between its table and the middle row. In r20's placement the gain tables' read registers lie on average 40 to 416 um from their pin edges (at most 591 um), and those of the capture memories 53 to 578 um (at most 834 um), against r19's 113 to 898 um
     - No region or placement script was added. The read registers stay where timing-driven placement puts them, and every read path meets setup at sign-off (r28, worst +0.120 ns in A and +0.062 ns in B, specification, section 11.2)
     - Sign-off setup of the read registers on each run. The registers' distances from their pin edges were not measured after r20
   * - P3
     - minor
     - The crossing table of section 12.2 leaves out the BIST clock, ``rst_core``, ``core_clear``, ``scan_en`` and the clock branches, which now also cross the row
     - The table's last row holds the clocks, ``rst_core``, ``scan_en`` and the chain links, counted at placement (10 nets in r21). The clock branches that the tree builder adds are not counted in it
     - Global routing overflow of each run (none in r20 and r21)
   * - P4
     - minor
     - Section 8.1 names the synchronizers and the synchronously cleared flip-flops as the only ones with tied reset pins, while ``bist_if`` is in no reset either (section 9.2)
     - Section 8.1 names ``bist_if``
     - Text only
   * - P5
     - minor
     - The specification does not give the capture row's extent or its gaps, so the paths of the ``bist_`` bus from the south pins past the capture row cannot be checked from it
     - Section 12.3 states the capture row's extent and its blocked 40 um gap
     - ``make check-floorplan`` (macro positions, pin sides)

The passage was then widened to 300 um and the crossing table given the
nets measured at placement (run r21). The changed floorplan (sections 12.1
to 12.5 and 11.5) was reviewed once more by a reviewer who had only the
requirements and the specification, while run r21 was being built. The
reviewer recomputed the track shares of each passage, the longest crossing
and the wider spacing of the channel's multipliers (about 0.11 ns), revision
B's clearance of 49.25 um and its east end, the north pin window, the read
budgets and the outline, and found these sound. The findings are given in
the following table.

.. list-table:: Findings on the widened passage
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P6
     - serious
     - Section 12 placed only the east pins and gave no row heights. North pins spread evenly along the north edge would put two of them in revision B's strip (x = 2,076 and 2,178 um) and 17 above the north row
     - Section 12.5 gives every edge's pin window and layer, and section 12.1 the rows' coordinates
     - ``make check-floorplan`` (pin sides, strip) on each run
   * - P7
     - minor
     - The crossing table did not build (text in the column margin of the slot control row)
     - Row rewritten; the document builds with warnings treated as errors
     - ``rst2html.py --halt=warning``
   * - P8
     - minor
     - The crossing table left out the enables from the register bank to ``dpd`` and the capture mark, and its clock and scan row (11 nets) lies below what the chains and resets need once the trees are built
     - Both buses named in their rows; the text states that the clocks count one net for each clock and gate before the trees are built
     - The crossing count of each run's placement
   * - P9
     - minor
     - The total of tracks across the row is the core width less two tables, whatever the gap, so it was the same in run r20 and shows nothing. In the passage between the tables 678 nets would fill 90% of its 750 tracks
     - Measured on r21. After detailed routing 419 crossing nets took the passage between the tables (56% of its 750 routing tracks), 179 the west end (575 tracks) and 58 the east end (680 tracks). The ECO rounds moved rerouted nets to the ends (final 288, 230 and 154), so length buffering now comes before global routing
     - ``scripts/detours.py`` on r21's routed and final databases (run record of r21)
   * - P10
     - minor
     - The regions' utilization could not be checked, and the capture band's width in revision B was not stated
     - The utilization row was dropped and section 12.4 states that both regions end at the core's east edge
     - Text only
   * - P11
     - minor
     - Section 12.1 gave the capture macro 6.6 ns of access against 6.38 to 6.52 ns in section 11.2
     - Section 12.1 says about 6.5 ns
     - Text only
   * - P12
     - minor
     - The capture row's gaps did not close over its stated span
     - Section 12.3 gives the measured gaps (10.08 and 9.60 um within the pairs)
     - ``make check-floorplan`` (macro positions)
   * - P13
     - minor
     - Section 11.5 gave an east core margin of 10.08 um, which is 10.22 um in revision A and 10.11 um in revision B
     - Section 11.5 states both
     - Text only
   * - P14
     - serious
     - Section 11.2 relied on a delay cell of about 0.9 ns ahead of each macro clock pin. The clock tree script named the buffer after which it inserted that cell, but OpenROAD appends a number to inserted cells' names, so the cell found no load pin and was never inserted (RSZ-3015 in every clock tree log; r20 and r21 have no such cell). The script still reported 24 delayed pins
     - The delay cell is dropped, since the read paths have no 0.9 ns to give (section 11.2 now gives the measured budgets), and the script fails if a macro clock buffer is not inserted. Hold repair meets the macro input hold
     - r21's and r28's final databases at the slow corner (read paths, section 11.2) and the fast corner (macro input hold)

4. Reviews of releases 1.0 and 1.1
==================================

Release 1.0 was read as chip integration reads a hand-off, and the released
RTL was read against the interface document with directed runs of the
project's bench (streams with concurrent host traffic, a tap commit
mid-stream, adaptation and capture commands while busy, feedback loop delays
0 and 1, and about 5,000 mixed AXI transfers with 60 resets of each kind).
No functional fault was found. ``EQ_TAPS`` other than 4, gate-level behaviour
and scan were not covered by that reading. Release 1.1 was read in the same
way against its views scripts, the integration notes (section 11) and its
run record, and one ``make signoff`` of it from a clean clone was compared
with the README. No fault was found in the views. The findings of both
reviews (V1 to V4 for release 1.0, V5 to V7 for release 1.1) are given in
the following table.

.. list-table:: Release review findings
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - serious
     - The chip times a path into ``bist_select[3]`` through revision A's slow model, whose setup slack is 0.357 ns above flat timing of the block, because the model carries no derate (revision B 0.40 ns). The reset pins' arcs differed from the block's bound by 3.1 ns, and the views' comparison printed these differences and passed
     - Every arc of the models is set to the block's derated flat timing, the reset pins carry no arc and their bound is a figure of the integration notes (section 11.3), and the comparison fails beyond 0.010 ns optimistic or 0.100 ns pessimistic
     - ``make views`` (model against flat at slow and fast, both revisions) and the planted fault ``model_no_derate``
   * - V2
     - serious
     - The chip reads the views' SDC of mode ``func``, whose ``source`` of the sign-off installation's helper by an absolute path fails, and with it every port delay
     - Each mode's SDC is written on the final database with a named reference register for each clock, sources no file and names no path
     - ``make views`` (read-back on the views alone, port slacks within 5 ps of the flow's files) and the planted fault ``sdc_sourced``
   * - V3
     - minor
     - The chip's test tools need each chain's ports, clock, length and order, which the views gave only in prose
     - A chain table for each revision, traced from the final database
     - ``make scan-sim`` and ``make revb-scan-sim``, which read the table, and the planted fault ``scan_table_swap``
   * - V4
     - minor
     - A source holding ``sym_valid`` high sees 22 cycles of latency for each later symbol against 20 to 22 at the line rate, where the interface document said the latency was the same. The document did not say what the host port does with write data offered without its address while a read waits
     - The interface document (sections 4 and 7.1) gives the latency of each case with the same output timing, and the host port's order rule
     - ``+test=collisions`` (30 cases of a write half offered around a read)
   * - V5
     - serious
     - A DAC that misses one sample instant leaves every later sample one DAC period late while the output buffer takes up the slip, and a symbol gap that empties the datapath anchors the stream again at 24 cycles. STATUS and SYM_COUNT do not change, so a single-frequency network cannot see its delay move
     - Three sticky event flags in STATUS, cleared per bit through CMD, made as an ECO on both revisions (section 5 of this table)
     - ``+test=events`` and the release 1.2 run r31, which signs off both revisions after the ECO
   * - V6
     - minor
     - The record of release 1.1's run says that make's exit status was not recorded, so it cannot show that every step of the run passed
     - The release run records make's exit status
     - The record of run r31 (exit status 0)
   * - V7
     - minor
     - Each setup and hold check of the timing models is one value, set for the constraints' input driver, so a chip that drives an input with a much slower edge sees the same check
     - None in this release. The integration notes (section 11.3) state it
     - ``make views`` (model against flat timing at the constraints' driver)

5. Review of the delay-event change
===================================

Release 1.2 adds the delay-event flags of the interface document (sections
5.3 and 7.5) to both revisions as an ECO. The change was reviewed twice by
reviewers who had no part in it. Its plan was read with the requirements and
the released design, and cases were worked through it before design work (E1
to E6). The RTL and the documents of the change were then read before the
RTL landed (D1 to D5). For that reading a cycle model of the three flags was
written from the interface text alone and compared with the RTL in every
cycle, over sweeps of DAC and symbol phase, random traffic, clears and each
kind of reset, and ``dac_out`` was synthesized alone with the kit's slow
library. Nominal streams, clears, resets, standby, the clock gating and the
crossings were found sound. Gate-level behaviour, scan and the ECO scripts
were not run. The findings and their cover are given in the following table.

.. list-table:: Delay-event review findings
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - With symbols at the line rate and a rate-locked DAC, one missed instant left every later sample one DAC period late. The buffer peaked at 3 of 4 entries, so the sequencer never stalled and the stall flag of the first plan stayed clear
     - OUT_LATE is also set when a sample waits at the port for four cycles in a row, which a rate-locked DAC never causes. D1 gives the case that this cannot flag
     - ``+test=events`` (run after ``+test=standby``), with a missed instant at DAC phases 0 to 3 and a DAC that starts late. The nominal streams must leave OUT_LATE clear
   * - E2
     - serious
     - With ``rtl/`` at the new RTL the released flow would synthesize the new RTL, so the ECO had no base. A shallow clone holds no release commit at all
     - The base stages take release 1.1's RTL from commit 336d11c into ``build/`` and fail with a message without it. The README asks for a full clone
     - Run r31, one ``make signoff`` of release 1.2 from a clean full clone, whose rebuilt bases have r29's netlist and DEF byte for byte. A shallow clone stops with the message (run record r30)
   * - E3
     - serious
     - A flag flip-flop by the DAC pins, read and cleared from the south band, added nets of 1.5 to 2 mm across the middle row. Setup repair on a routed design only resizes, so such a net would stay unbuffered (0.3 to 0.4 pF against a 0.3 pF limit)
     - The flags sit in the south band beside the STATUS multiplexer, and only ``late_wait`` and ``ask_ahead`` cross. The ECO runs design repair on the new nets before setup and hold repair
     - Sign-off slew, capacitance and setup of both revisions after the ECO
   * - E4
     - minor
     - A stall flag taken from ``advance`` fires after every reset, because ``advance`` is low until the first phase-2 edge
     - The stall source is the sequencer's stall decision
     - ``+test=events`` reset cases, which read STATUS after each reset
   * - E5
     - minor
     - CMD bits acted only while no capture or adaptation was busy, so a clear during continuous adaptation answered OKAY and left the flag set
     - CMD bits 5 to 7 act in every state
     - ``+test=events``, which clears each flag with ADAPT_EN set
   * - E6
     - minor
     - Revision A's patch names repair cells that revision B's base lacks, and with B's ``[frozen]`` table against its own base nothing compared the two revisions' registers or chains
     - Revision B's patch is computed on B's base with A's chain positions for the new flip-flops, and a script compares both revisions' register lists and chain tables
     - ``make compare-revisions`` (``scripts/compare_revisions.py``), seen failing on a chain table with a flip-flop moved (fault ``revision_chain_moved`` of revision B's configuration)
   * - D1
     - serious
     - A DAC misses the instant in the first cycle in which a stream's first sample is valid, and its next instant follows 3 cycles later. Every later sample leaves one DAC period late, but the sample waits 3 cycles and the buffer peaks at 3 samples, as in a nominal stream at another DAC phase, so no flag is set. The documents claimed that one missed instant always sets OUT_LATE
     - The interface document (section 5.3) states the exact OUT_LATE condition and that this case cannot be told from nominal operation and is not flagged. No RTL change can flag it and keep nominal streams clear. A STATUS field for the first sample's wait is not added in this release, because it would change the register map beyond the three flags
     - ``+test=events``, with the reviewer's failing case and a mid-stream variant after a symbol 2 or 3 cycles late, which must leave OUT_LATE clear and move every later sample by one DAC period, as the interface document says. A late symbol whose sample reaches the port one cycle after a missed instant is also unflagged and documented, but has no case of its own
   * - D2
     - minor
     - A bench written from the interface text could not place the due cycle of a sample, and so could not predict a stall, because no document said which cycles are slot phase 0
     - The slot grid and the due-cycle rule are added to the interface document (section 5.3)
     - The bench's flag monitor, which judges every STATUS read in every run. It allows a stall from each sample's earliest due cycle and does not place the slot grid
   * - D3
     - minor
     - ``dac_ready`` gains two gate loads in ``dac_out``, for the wait count and ``empty_ask``, where the documents said one. Its path to ``u_dac_out.head[5]`` is revision A's worst (+0.104 ns in r29)
     - The new gates read ``dac_ready`` through one buffer of their own beside its first gate, so its net gains one pin (specification, sections 3.3, 12.2 and 13.3)
     - The ECO run records, with the slack of ``dac_ready`` to ``u_dac_out.head[5]`` before and after the ECO in both revisions (run r33: +0.026 ns in A, +0.051 ns to ``head[4]`` in B)
   * - D4
     - minor
     - A CMD clear whose request has passed to the core side when ``rst_axi_n`` falls is still carried out, with no write response, while the interface document said the flags are kept under a host reset
     - The ``rst_axi_n`` row of the interface document (section 7.5) is reworded, and software reads STATUS again after a host reset
     - None. The bench allows either outcome of a clear that meets a host reset, so no test pins it down
   * - D5
     - minor
     - The ECO script took any net with a CLK input pin as a clock leaf. A clock gate's CLK pin qualifies, so a new ``dac_ready`` port register could land on the trunk ahead of the always-on delay cells, against a 0.5 ns port skew limit
     - The script takes only nets that drive flip-flop clock pins as clock leaves
     - Sign-off clock port skew of both revisions after the ECO

6. Review of release 1.2
========================

Release 1.2 at commit 5550d80 was read against the interface document, the
specification, the integration notes and its own sign-off configuration,
with directed runs of 28 extra DAC asks at random symbol and DAC phases. The
findings and their cover are given in the following table.

.. list-table:: Release 1.2 review findings
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V8
     - serious
     - Symbols at the line rate, a rate-locked DAC, and one extra one-cycle ask between two instants while a sample waits at the port. The ask takes the sample that the first-sample hold keeps in reserve, so every later sample leaves one DAC period early, and no instant finds the port empty. 10 of 28 such asks moved the delay and set no flag
     - OUT_EMPTY is also set by a DAC handshake one or two cycles after the one before (``ask_ahead`` in ``dac_out``). The lead count of V12 replaced this rule and covers it
     - ``+test=events`` (run after ``+test=standby``), with an extra ask 1, 2 or 3 cycles after an instant at four DAC phases, which must set OUT_EMPTY, and a control stream that must not. The case fails on the RTL of 5550d80. Run r33 signs off both revisions with the change
   * - V9
     - serious
     - ``make signoff`` timed reset assertion through the clear arcs (R18) on revision A only. Revision B has its own clock tree, reset buffering and routing, so none of its clear-arc paths, such as ``rst_core`` clearing the host bridge response into ``clk_axi`` or the gain table port B controls at the macro, was timed
     - ``make signoff`` runs ``make revb-clear-arcs`` on revision B's final database at the slow and fast corners
     - Run r33: CLEAR ARCS PASS on revision B, 1,212 paths timed at each corner, worst 0.670 ns (setup, slow)
   * - V10
     - minor
     - F6 answered revision B's small margin to the floorplan check's 55% with revision B's own floorplan check, but neither ``make signoff`` nor CI ran it
     - ``make signoff`` runs ``make revb-check-floorplan`` on revision B's placed database
     - Run r33: every rule passed, 54.5% placed utilization against 55%
   * - V11
     - minor
     - The integration notes required ``clk_axi`` edges to coincide with ``clk`` edges at the pins with no tolerance. The timing models hold only boundary arcs, so the chip cannot see the margin of the block's register paths between the two clocks (hold +0.022 ns in revision A)
     - ``make report-clocks`` reports the worst setup and hold slack of the register paths in each direction at each corner and the lag and lead of ``clk_axi`` that they allow. The integration notes (section 2) give the tolerated skew of each revision
     - Run r33, report of the clocks at the slow and fast corners of both revisions: ``clk_axi`` may lag ``clk`` by 0.356 ns (A) and 0.235 ns (B) and lead it by 0.039 ns (A) and 0.084 ns (B)
   * - V12
     - serious
     - Symbols at the line rate and a rate-locked DAC that runs fast for one stretch (asks every 3 to 3.5 cycles) and takes one sample more than the instants that it replaces, then keeps its instants again (for example asks in cycles 287 to 308 every 3 cycles in place of 7 instants). It takes the first-sample reserve, so every later sample leaves one DAC period early, while no ask finds the port empty and no two handshakes lie less than three cycles apart, so no flag is set. 8 to 15 of 24 random stretches moved the delay unflagged
     - ``dac_out`` keeps the lead L of the DAC's asks over a period of 3.5605 cycles, 384 ppm under the rate-locked DAC's, and a handshake with a lead of one cycle or more sets OUT_EMPTY (interface document, section 5.3). A cycle model of section 5.3 and the RTL agree on 480 random DAC patterns
     - ``+test=events``, with fast stretches at several periods and DAC phases, each checked for a flag where the delay moved, and control streams without a stretch. The case fails on the RTL of 9884ca8. Run r39 signs off revision A with the change; revision B misses setup by 0.031 ns (signoff/pending)
   * - V13
     - serious
     - Symbols at the line rate and a rate-locked DAC that runs 352.6 ppm fast after instant 84 until it has gained one sample, then keeps its instants (2,836 asks in place of 2,835 instants, none less than three cycles apart and none on an empty port). Every later sample leaves one DAC period early, and STATUS reads 0x0000_0010. The lead count measures the asks against 3.5605 cycles, so a DAC less than 384 ppm fast is never seen. 11 to 17 of 32 drifts at 110 to 370 ppm moved the delay unflagged
     - ``slot_seq`` measures the span from a symbol's offer to the DAC handshake that takes its first sample and sets OUT_EMPTY at a span four cycles or more under the stream's longest (interface document, section 5.3; review of the spans, section 8)
     - ``+test=events`` (``events_drift``): the example at its exact cycles and drifts at 100, 123.9, 200, 300 and 379.9 ppm at six DAC phases, each checked from the port handshakes for a move and then for a flag, with control streams at the same phases and with ``clk`` 380 ppm off in both directions. On the RTL of f931cf9 the run fails, since five drifts move the delay and none of them sets a flag

7. Review of the lead count
===========================

The lead count of V12 was read against the requirements, the plan and the
interface document, and worked through a cycle model of section 5.3 of the
interface document and the RTL, with nominal streams at 384 pairs of symbol
and DAC phases, about 13,000 fast stretches in mid-stream and 300 at a
stream's start, long streams with the DAC's clock off by up to 400 ppm, and
600 random DAC patterns compared cycle by cycle with the RTL. The findings
on the first form of the count (handshakes only, a period of 3.5615 cycles,
the count on ``dac_ready``'s handshake gate) are given in the following
table.

.. list-table:: Lead count review findings
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - serious
     - The DAC runs fast through the first-sample hold and takes the stream's first sample in the first cycle in which it is valid (asks 50 to 75 every 3.23 cycles, then its instants 78, 82 and 85). Every sample leaves one DAC period early, and only STREAM_START is set, because the count saw no handshake before the first sample. 17 of 300 such cases were missed
     - L counts every ask, not only handshakes, so the asks during the hold build the lead that the first handshake then shows
     - The cycle model, 300 of 300 such cases flagged; ``+test=events``
   * - L2
     - serious
     - Six of the twelve bench runs failed on the new RTL. Their flag monitor still predicted the old rule, and the bench's DAC paced at 32.29 MS/s (3.56147 cycles) ran faster than the period of 3.5615 cycles
     - The bench's flag monitor follows L exactly. The period of 3.5605 cycles lies under the 32.29 MS/s DAC's
     - Every bench run of the sign-off configuration
   * - L3
     - serious
     - Symbols and DAC locked together but ``clk`` 115 ppm slow against them: a rate-locked DAC set OUT_EMPTY after 2,334 cycles. At the ATSC symbol rate of 10.762238 Msym/s the margin of the first period was 88 ppm, less than two crystals' tolerance
     - The period is 1,823/512 = 3.5605 cycles, 384 ppm under the DAC's. The integration notes (section 4) require ``clk`` within 350 ppm slow of the symbol clock, which leaves room for the 362 ppm margin at the exact ATSC symbol rate (S3)
     - The cycle model: no event with the ratio 370 ppm low, events from 400 ppm
   * - L4
     - minor
     - One sample taken early kept L above one cycle for about 4,000 cycles, so a flag cleared after the event was set again 3 cycles later and 254 events followed
     - A handshake that raises the event adds nothing to L, so the lead falls back within a few asks (3 events in 19 cycles in every case of the model)
     - The cycle model; ``+test=events`` clears OUT_EMPTY after a stretch and reads it again
   * - L5
     - minor
     - All 12 bits of the count depended on the handshake, so ``dac_ready`` reached 11 more flip-flops through the handshake gate on revision A's worst path (plan section 10.3 allows one load). The first ECO of this form ended revision A at -0.013 ns setup
     - The count is registered one cycle late with the ask and the handshake, so ``dac_ready`` and the handshake drive two flip-flops and the last gate of ``ask_ahead`` (specification, section 3.3)
     - The ECO run records, with the slack of ``dac_ready`` to ``u_dac_out.head[5]`` in both revisions. Run r39: revision A +0.003 ns; revision B −0.031 ns to ``head[4]``, open (signoff/pending)
   * - L6
     - minor
     - A single ask one cycle after its instant, with every gap of three cycles or more, sets OUT_EMPTY although the delay does not move (176 of 184 cases). A DAC request that passes a synchronizer has such a cycle of uncertainty
     - None in the RTL, since a lead threshold of two cycles would miss a handshake two cycles after the one before. The interface document (section 5.3) and the integration notes (section 4) require ``dac_ready`` exactly at the instants
     - Not covered by a test

8. Review of the spans
======================

The span row of OUT_EMPTY was read against the requirements and the
interface document, and worked through a cycle model of section 5.3 and
the RTL twice. The first reading ran 1,200 random schedules (nominal
streams with ``clk`` up to 380 ppm off, slow drifts, fast stretches, extra
and missed asks, pauses, late symbols, a source that holds ``sym_valid``
high, CMD clears and core resets) and about 2,600 directed runs, with no
mismatch between model and RTL. The second reading, after the fixes, ran
2,800 random schedules and 4,872 directed runs, again with no mismatch.
The findings are given in the following table.

.. list-table:: Span review findings
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - A DAC that runs 172.5 ppm slow until it has lost one sample leaves every later sample one DAC period late. Its spans grow from 25 or 26 to 28 or 29 cycles, and only STREAM_START is set. 85 of 100 such cases set no flag, and the rest only through a stall
     - A span G + 4 or more, where G is the shortest span since the stream start or the last short or long span, is long and sets OUT_LATE (interface document, section 5.3). A DAC that drifts behind then raises an event, as one that drifts ahead does
     - ``+test=slowdac``, the example case and five random stretches at 100 to 380 ppm, each with the flag and the later samples checked at the ports, and four nominal streams with only STREAM_START. Over seeds 1 to 60, 360 of 360 stretches set OUT_LATE by a long span. The test fails on the RTL without the rule
   * - S2
     - serious
     - A source offered each symbol one cycle early, on time or one cycle late at random, with the DAC's handshakes unchanged. An early symbol raised F to 28 cycles, and a late one had a span of 25, which was short at F − 3, so OUT_EMPTY was set in 40 of 40 such streams
     - A span is short at F − 4 or less. No short span in 400 such streams of the second reading, and every slow drift ahead still flagged before the DAC had gained the whole sample
     - The cycle model; ``+test=events``
   * - S3
     - serious
     - At the ATSC symbol rate of 10.762238 Msym/s the lead count's margin is 362 ppm, not 384 ppm, and a nominal stream with ``clk`` 364 ppm slow set OUT_EMPTY at cycle 1,981
     - The integration notes (section 4) require ``clk`` within 350 ppm slow of the symbol clock, and the interface document gives both margins
     - The cycle model: no event in 200 runs with ``clk`` 350 ppm slow at that rate, largest lead 510 of 512
   * - S4
     - minor
     - After a pause of the DAC, a source that holds its symbols back offers each one in the cycle after the handshake before it. The spans of those symbols were short against a span of 63, and OUT_EMPTY was set every 171 cycles
     - A symbol is measured only if ``sym_valid`` was low in the cycle before its offer. A drift while the source holds its symbols back is then not seen by the spans, which the interface document states, and the stalls set OUT_LATE
     - The cycle model: no short span in 200 pauses and 200 streams with ``sym_valid`` held high
   * - S5
     - minor
     - One move gave two or three events where the text said one, and up to five with a source one cycle off its place
     - The interface document gives the count by cause
     - The cycle model
   * - S6
     - minor
     - The text's figures for the drift at the first event and between events were off (1.09 to 3.52 cycles against "one to three")
     - The figures are left out. Every drift ahead, at 10 to 380 ppm, raised the event or found the port empty before the DAC had gained the whole sample, at most 3.16 cycles of drift
     - The cycle model, 360 drifts
   * - S7
     - minor
     - A ``pending`` count or a ``measuring`` flag left by scan shifting outlived every later stream and made the spans one sample off or set one false OUT_EMPTY (149 of 300 random scan states)
     - A stream start restarts ``pending``, ``ahead`` and the measurement
     - The cycle model with forced registers, 0 of 300 scan states
   * - S8
     - minor
     - The offer of the first symbol after a core reset was not defined when ``sym_valid`` was high through the reset
     - ``sym_valid`` counts as low before the release of the core reset
     - The cycle model, 498 schedules with ``sym_valid`` high through a reset
   * - S9
     - minor
     - A symbol offered three cycles early raised F, and a later span on time was then short (26 of 200 streams)
     - None in the RTL. The interface document names early symbols as well as late ones
     - The cycle model

9. Review of release 1.2's layouts
==================================

Release 1.2's layouts were rebuilt from a clean checkout of commit c3fc105
by ``make signoff`` on two machines and read against their sign-off
reports. Revision A's GDS was also checked with a copy of the kit's antenna
deck in which a diode or driver counts only from the metal that joins it,
with the metal and gates inside the SRAMs. The findings and their cover are
given in the following table.

.. list-table:: Layout review findings
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - Revision B's layout has two open clock nets, ``eco_clock_leaf_0_X`` and ``eco_clock_leaf_4_X``, whose leaf buffer output lies in a piece of its own, so sign-off fails routing, LVS and parasitics
     - The clock stage of the ECO starts incremental global routing before it adds a cell or changes a pin, as the other ECO stages do, so the global router gives the new and changed nets fresh routes
     - Revision B's sign-off (routing, LVS and parasitics) of runs r43 and r46
   * - G2
     - serious
     - Revision A's GDS breaks the kit's antenna ratio on three SRAM inputs (``gain_ram1.u_macro`` ``B_BIST_ADDR[5]`` 259, ``A_ADDR[0]`` 246 and ``A_ADDR[5]`` 245 on Metal4, against 200). The router's antenna check sees only the gate area of an SRAM pin, while the macro's own wire takes up to 41% of the limit, and the kit's deck counts a driver that only a higher metal joins
     - Open. A diode beside every SRAM input and every gate that an SRAM output drives cleared every SRAM pin in run r43, but broke the slew, capacitance and setup limits of both revisions, and a repair round after it (r44) did not restore them, so the diodes are not part of the build (specification, section 13.3)
     - ``make antenna-strict`` and ``make revb-antenna-strict`` on the final GDS of run r46 fail, with the nets and ratios listed in the README's open items. Revision A's markers are those of release 1.1's base GDS
