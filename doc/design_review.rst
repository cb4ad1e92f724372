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

.. table:: Review findings

   ===== ======== =========================================== ================================================ ===============================================
   ID    Severity Failing case                                Fix                                              Covered by
   ===== ======== =========================================== ================================================ ===============================================
   R1    serious  Symbols at the line rate starved accept     The datapath advances every slot unless the      ``+test=linerate``,
                  slots and froze the whole pipeline, giving  output buffer is full; samples carry a valid     ``+test=workload``
                                                              25 to 29 cycles of latency                       bit and delay lines shift only on valid samples
   R2    serious  Capture alignment moved with the output     The mark travels with the sample to its DAC      ``+test=randready``
                                                              buffer's occupancy                               handshake, where the feedback count starts
   R3    serious  A stall closed the output buffer's own      Buffer read side, occupancy and feedback         ``+test=randready``,
                  clock, so the sequencer never resumed       capture clocked apart from the slot decision     ``+test=fbrate``
   R4    serious  Asynchronous reset edges reached SRAM pins  Resets synchronized on both edges (R12),         ``+test=resets``,
                  and the other clock domain                  crossings from flip-flops, each domain ignores   sign-off crossings
                                                              the other's crossing during its reset
   R5    serious  A chain mixing clk_axi and clk flip-flops   clk_axi flip-flops on a chain of their own,      scan shift simulation
                  drops every second bit when clk_axi is      under half the others' length                    (next stage)
                                                                                                               divided in test mode
   R6    minor    bist_en rising next to a functional access  bist_en registered twice, functional MEN held    ``+test=bist``
                                                                                                               low while any copy is high
   R7    minor    16-bit gains lose LMS updates below half    Dithered rounding from a 32-bit LFSR             ``model --selftest``,
                                                              an LSB                                           ``+test=lms``
   R8    minor    Cell estimates assumed adder cells that     Estimates raised; EQ_TAPS set from the first     runs/ synthesis record
                                                              the kit lacks                                    synthesis
   R9    minor    The stated outline did not give revision    Outline derived from 54% for revision B          floorplan check in CI
                                                                                                               B 54% utilization
   R10   serious  The LMS read-modify-write took four cycles  The adder drives the macro's write data in       ``+test=lms``
                                                              when write data came from a register, so         phase 2; address, MEN and WEN from flip-flops
                                                                                                               an update in one bin was lost
   R11   serious  Counting a skip in feedback samples slipped Loop delay programmed in clk cycles from the     ``+test=randready``
                                                              by one sample when the feedback phase lay        marked handshake; the first sample at T or
                                                              between DAC strobes                              later is stored
   R12   serious  A reset asserted asynchronously but         Both edges of each reset pass two flip-flops;    sign-off crossings,
                  released synchronously changed WEN and      the synchronizer output drives the reset pins    ``+test=resets``,
                  address flip-flops inside their setup       of its domain, so every reset edge follows a     sign-off slack (recovery, removal)
                  window                                      clock edge and is timed by recovery and removal
   R13   serious  A symbol accepted while the shared gate of  Symbol register and sym_ready on the ungated     ``+test=linerate``,
                  sym_in was closed was never stored          clock                                            ``+test=standby``
   R14   serious  At the line rate the DAC found the buffer   One pipeline cycle removed (21 to 23 cycles);    ``+test=linerate``
                                                              empty and the delay grew by one sample           a stream's first sample is held to 24 cycles
   R15   serious  bist_if was held in the core reset, so      bist_if, its gate and the BIST clocks are in     ``+test=bist``
                                                              BIST under rst_n never reached a macro           no reset
   ===== ======== =========================================== ================================================ ===============================================
