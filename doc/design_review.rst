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
     - ``+test=resets``, sign-off crossings. Open: the timing of reset assertion through flip-flops to the memory pins and into the other domain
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
