<!-- ========================================================================
     README.md
     Mersing-EXC block overview and status
     ======================================================================== -->

# Mersing-EXC

Mersing-EXC is the ATSC 8-VSB exciter of a broadcast transmitter modulator.
It maps trellis-coded symbols to levels, adds the pilot, shapes and
interpolates them by three with a complex root-raised-cosine VSB filter,
corrects the channel with a programmable complex pre-equalizer and the power
amplifier with an adaptive memory-polynomial predistorter, and hands complex
baseband to the DAC. An LMS engine updates the predistorter's four gain
tables from aligned captures of the reference and the feedback receiver.
Three sticky flags in STATUS report the events that can move the block's
delay, which transmitters of a single-frequency network align on, apart from
three unflagged cases (interface document, section 5.3). It is one
flat block in IHP SG13G2 at 115 MHz with eight SRAM macros.

![Routed revision A (r46)](runs/layout.png)

The picture shows the cells of the routed revision A of run r46 (release
1.2, release 1.1's layout with the delay-event ECO): the two rows of gain
tables to the north and in the middle, with a 300 um passage between the
tables of each row, the capture memories along the south edge, the
predistorter and update engine in the channel between the gain rows, and
the front end, host port and capture control in the south band.

## RTL freeze

The RTL was frozen at commit 0c66a75 with `EQ_TAPS` = 4 (54,543 logic cells,
65,644 routed cells in r14). The freeze moved twice since, for findings of
the reset review. The first move (design review R16 and R17) made the host
front end take its copy of the core reset four `clk` cycles ahead of the
core's and answer SLVERR, with no effect, to a write that meets a core
reset. The second move, at commit 35ad4b0 (design review R18), clears the flip-flops behind the DAC ports, every
memory enable and most unit gate enables synchronously, one edge after a
new clear register of the core synchronizer, so that their clear at reset
is an ordinary timed path rather than a clear arc through the 5 ns reset
tree. The reset behaviour at the ports is unchanged. Synthesis of this RTL
gives 54,588 logic cells by the sign-off command's count (`logic_cells`,
run r28) and 5,461 flip-flops. Runs r18 to r20 gave 54,593 for the same
netlist, which was the project's own count from the synthesis statistics
(`scripts/count_cells.sh`, logic cells without buffers and macros, 54,593
in r28 as well). The two counts differ by five cells, as many as the three
delay cells and two tie cells that the project's count takes in. From r21
on, the runs table gives the sign-off command's figure. The design is about twice its
planned 31,000 cells at the smallest accepted `EQ_TAPS`, which the
specification (section 11.4) explains.

The freeze moved a third time, to commit 4838a6c, for the delay-event flags
of release 1.2 (interface document, sections 5.3 and 7.5; design review,
sections 5 and 6), which a single-frequency network needs and which release
1.1 lacked. It moved a fourth time, to commit 09f59f0, for the lead count of
the DAC's asks (design review V12 and section 7), which flags a DAC that
runs ahead of its rate for a stretch and takes the first-sample reserve
without finding the port empty. It moved a fifth time, to commit a8754b7,
for the spans of measured symbols (design review V13 and section 8), which
flag a DAC that gains a sample on the symbol stream at any rate, also one
too slow for the lead count to see. Against release 1.1 the change adds 62
flip-flops (5,523 in all, by the project's count of the synthesis). It is
made as an ECO on release 1.1's layouts, so the RTL of release 1.1 stays in
the history at commit 336d11c, from which the base layouts are built.

## Targets and measured results

The figures below come from run r46 (runs/eco_r43.rst): `make -j2 signoff`
of commit 0eaa28d (exit status 2, from the two causes below) on a build whose base layouts came from run r43 (`make -j2
gds revb-gds` in a clean full clone, up to date by their stamps) and whose
ECO stages up to the third round came from run r45 (the same stages without
the antenna diodes), renamed to the names that 0eaa28d expects. Revision A
gave SIGNOFF PASS and every own script of revision A passed except the
strict antenna check (see Status). Revision B's make run failed only on the
pending row of its slack, which no longer failed; with the row removed,
`signoff run signoff/mersing_exc_revb.toml` on the same build, as at
39fe1ea, gave SIGNOFF PASS. The commits after 0eaa28d change
signoff/pending, documents, run records and the picture only.
Releases are marked at the commits below.

| Release | Commit | Run | Content |
|---|---|---|---|
| 1.0 | dc13f6f | r27, repeated in r28 | both revisions signed off, views built and read back |
| 1.1 | 336d11c | r29 | same layout and figures as 1.0; timing models with the block's derates, stand-alone SDC of each mode, scan chain tables |
| 1.2 | 39fe1ea | r46 | delay-event flags in STATUS, with the lead count of the DAC's asks and the spans of measured symbols, as a functional ECO on release 1.1's layouts; both revisions signed off, with revision B's clock opens of d63fc52 removed and its hold closed (earlier forms marked at d63fc52 with r42, revision A only, at b43449c with r33 and at 9068960 with r39) |

| Target | Specification | Revision A | Revision B | Source |
|---|---|---|---|---|
| Output rate | 38.3 MS/s (3 cycles a sample) | 3.000 cycles a sample, 38.34 MS/s | same netlist | `+test=workload` |
| Latency, symbol to first sample | at most 24 cycles, fixed in samples | 24 at a stream start, 20 to 22 later | same netlist | `+test=workload`, `+test=linerate` |
| Core clock at slow corner with OCV | 8.695 ns | setup WNS +0.014 ns (func, slow, `dac_ready` to `u_dac_out.head[5]`); recovery met | setup WNS +0.005 ns (`dac_ready` to `u_dac_out.head[2]`); recovery met | r46 sign-off |
| Hold at slow and fast | not negative | +0.020 ns | +0.003 ns | r46 sign-off |
| Slew and capacitance | Liberty's limits | met at every corner | met at every corner | r46 sign-off |
| Clock port skew | 0.5 ns | 0.357 ns | 0.336 ns | r46 sign-off |
| Clock-pin slew | 150 ps at typical | 81.5 ps | 70.0 ps | r46 sign-off |
| DRC, LVS | clean | clean (main rules of the kit; extra rules left out, as at a release) | clean | r46 sign-off |
| Kept-edge pins of B | A's coordinates | | 318 signal pins compared, PINS PASS | r46, `make signoff-revb` |
| Scan | eight chains at 25 MHz | chains 0, 1, 4, 5 of 765 and chain 6 of 766 `clk` flip-flops, chain 2 of 809, chain 3 of 784, chain 7 of 104 `clk_axi`; flushed at full and at half `clk_axi` rate | the same chain lengths, flushed | r46, `make scan-sim`, `make revb-scan-sim` |
| Outline | 1.5:1 (A), 1.35:1 (B) | 2,228.30 x 1,485.54 um | 2,005.47 x 1,485.54 um | r46 sign-off goals |
| Utilization | 48.6% (A), 54% (B) at freeze | 53.6% routed (69,243 cells) | 59.7% routed (69,452 cells); 54.5% placed (floorplan check) | r46 sign-off, `make revb-check-floorplan` |
| Static IR drop | within 3% per rail | 0.050% | 0.058% | r46 sign-off |
| Standby power | at most 15% of full load | 13.18% (9.05 of 68.65 mW of standard cells, typical) | 12.66% (8.72 of 68.88 mW) | r46, `make standby-power`, `make revb-standby-power` |
| Workload power | | 45.45 mW | 45.42 mW | r46 sign-off |
| `clk` tree at slow | | insertion 2.87 to 3.58 ns (mean 3.23), skew 0.708 ns; `clk_axi` mean 3.05 ns | insertion 3.40 to 3.96 ns (mean 3.61), skew 0.557 ns; `clk_axi` mean 3.58 ns | r46, `make report-clocks`, `make revb-report-clocks` |
| ECO against release 1.1 | placement, pins, pin order and outline kept | 550 cells added, 80 removed, 1 resized, 0 moved | 569 cells added, 87 removed, 3 resized, 0 moved | r46 sign-off, `[frozen]` |
| Reset assertion through clear arcs | timed at slow and fast (specification 8.1) | met, worst 0.642 ns (hold, fast) | met, worst 0.650 ns (setup, slow) | r46, `make clear-arcs`, `make revb-clear-arcs` |
| `clk_axi` against `clk` at the pins | edges coincide | tolerates 0.356 ns lag, 0.038 ns lead | tolerates 0.260 ns lag and no lead: the clock report times `clk_axi` to `clk` hold at −0.026 ns at the fast corner (see Status) | r46, `make report-clocks`, `make revb-report-clocks` |

## Status

Release 1.2 is signed off in both revisions (run r46). Revision A's whole
`signoff run` gave SIGNOFF PASS (31 checks passed) and revision B's SIGNOFF
PASS (32 checks passed), each with its `[frozen]` table against its release
1.1 database, equivalence with the synthesis of the new RTL and the RTL
match against the new RTL. Revision B's two open clock nets of release 1.2's
first layout are gone (the clock stage now starts incremental global
routing before its changes), and its last hold miss (−0.049 ns on two scan
inputs of new flip-flops, run r45) is closed by the hold stage. The own
scripts passed in both revisions (views, scan shift simulation, four-state
check, standby ratio, clear-arc timing, clock report, floorplan and pins of
B, comparison of the revisions), except the strict antenna check, which
fails in both (below).

- Closed: specification and interface (doc/), bit-exact reference model and
  cases, RTL of every unit at full size, the self-checking bench with its 12
  runs (the delay events run after the standby run, since the sign-off
  command takes at most 12) and a second bench with enable probes bound to
  the macro and clock gate cells (bench and coverage pass, the mutation bars
  pass). On r46, in both revisions: setup, hold, recovery, clock port skew
  and clock-pin slew, routing, the router's antenna check, fill, GDS, DRC,
  LVS, IR drop, slew and capacitance, gate-level simulation, equivalence,
  RTL match, crossings, netlist structure, the frozen placement, pins, pin
  order and outline, the scan shift simulation, the four-state check, the
  standby ratio and reset assertion through the clear arcs.
- Open: antenna ratios with the SRAMs' own metal. `make antenna-strict` and
  `make revb-antenna-strict` check the final GDS with a copy of the kit's
  antenna deck in which a diode or driver counts only from the metal that
  joins it, with the metal and gates inside the SRAMs, against the
  technology's limit of 200. Both fail on r46 (a ratio up to 220 was named
  acceptable in the fault report on release 1.2's first layout; the check
  keeps the limit of 200):
  - Revision A, 52 markers on 6 gates, the same as on release 1.1's base
    GDS: `gain_ram1.u_macro` three inputs at 257.8, 244.3 and 243.6
    (Metal4 to TopMetal2), `gain_ram3.u_macro` one input at 217.1,
    `gain_ram0.u_macro` one input at 207.1, and the D input of
    `u_pre_eq.part_lo[56]` at 200.4 (Metal3 to TopMetal2).
  - Revision B, 44 markers on 6 gates, all SRAM inputs: `gain_ram3.u_macro`
    one input at 231.0 (Metal3 to TopMetal2), `ref_ram0.u_macro` one input
    at 224.0 (212.1 on Metal3) and one at 204.0, `gain_ram1.u_macro` one at
    203.5 and `gain_ram2.u_macro` one at 201.9 (Metal4 to TopMetal2).
  An antenna diode beside every SRAM input and every gate that an SRAM
  output drives (diodes.tcl) cleared every SRAM pin in run r43, but broke
  both revisions' setup (A −0.186 ns, B −0.130 ns), slew (32 and 63 SRAM
  pins) and capacitance (8 and 11 SRAM outputs), since the rows next to the
  SRAM keep-outs are full and the diodes landed 36 um from their pins on
  average; a repair round after it (settle.tcl, r44) left setup at −0.193
  and −0.175 ns. It is not part of the build.
- Open: revision B's clock report (`make revb-report-clocks`, r46) times
  the hold of `clk_axi` to `clk` at −0.026 ns at the fast corner, at
  `u_host_if.u_host_regs.address[9]`, so that with coincident clock edges
  at the pins it leaves no lead of `clk_axi` over `clk`, while the
  sign-off's hold of the same database passes at +0.003 ns. The cause of
  the difference was not read. Run r45's layout, before the hold stage,
  gave the same −0.026 ns.
- Open, known and left as they are: the outcome of a CMD clear that meets a
  host reset is not pinned down by a test, since the interface document
  allows either (design review D4). The bench's flag monitor allows a stall
  from each sample's earliest due cycle and does not place the slot grid
  (D2). A late symbol whose sample reaches the port one cycle after a
  missed DAC instant sets no flag, which the interface document states,
  and no bench case runs it. The ECO puts the 62 new flip-flops into chain
  2 (44) and chain 3 (18), which then hold 809 and 784 against 765 or 766
  for the other `clk` chains, so the final chains lie further apart than
  the 8 that the floorplan check allows on the placed design. Release
  1.1's scan patterns no longer fit chains 2 and 3.
- Delay events: a DAC that runs slow against the symbol stream and loses
  one sample moves the delay late with no flag unless the buffer fills and
  the datapath stalls (design review S1, interface section 5.3); the bench
  has no case of it. While a source holds its symbols back, as after a
  stall, no symbol is measured and the spans flag no drift, although the
  stalls set OUT_LATE. A symbol offered two cycles late or three cycles
  early can set OUT_EMPTY. A single ask one cycle late sets OUT_EMPTY
  although the delay does not move, so a DAC request that passes a
  synchronizer sets it (design review L6); no test covers this. The lead
  count also counts asks between streams, so a DAC that holds `dac_ready`
  high while the block is idle can set OUT_EMPTY at the next stream's
  first handshakes.
- The bench's `+test=linerate` fails at seeds 11 and 12 ("paced stream 2:
  symbol delays of 6 to 8 strobes") on this RTL and on that of f931cf9, and
  passes at the seed of the sign-off configuration. The cause was not
  traced.
- No single `make signoff` of the release commit ran from an empty build
  folder: r46 took its bases from r43's build of d5d6329 (a clean full
  clone, base inputs equal to release 1.1's by the stamps) and its ECO
  stages up to the third round from r45, and the rebuilt bases were not
  compared file by file with r29's, whose build folder was lost with the
  build machine. Revision B's passing sign-off is a `signoff run` on the
  build after the make run, with the stale pending row removed.
- `signoff run --release` was not run on r46's build.
- The mutant `u_capture.cap_ack` stuck at 0 in the phase-0 branch (94 in
  r33's draw, 95 in r46's) survives. It is equivalent, since `cap_ack` is cleared in
  every phase 2 and the capture clock stays on while it is high, so no test
  can kill it (runs/eco_r33.rst).
  It survives in both revisions.
- Delay events: one missed DAC instant whose sample waits exactly three
  cycles cannot be told from nominal operation and sets no flag (design
  review D1, interface section 5.3). It is documented and covered by the
  bench, not flagged.
- The ECO holds memory outputs to 90% of their capacitance limit, since
  the timer's violator list leaves out misses under about 1 fF, holds
  memory inputs to the typical corner's slew limit, buffers far loads
  behind a strongest driver, and keeps a 0.1 ns setup margin in setup and
  hold repair. These changes cleared every electrical miss of r24 in both
  revisions and revision B's setup. Revision A's last setup miss (r26,
  -0.046 ns) lay behind delay cells that the clock tree stage's hold repair
  had put on the read-modify-write adder. The ECO now steps each delay cell
  on a path within the setup margin down to a shorter one while its hold
  slack stays at 0.1 ns.
- The delay cell ahead of each macro clock pin that the specification's
  read budget assumed was never inserted by this OpenROAD version (design
  review P14). It was dropped, the specification (section 11.2) gives the
  budgets and the measured read paths without it, and hold repair meets the
  macros' input hold.
- Views: both revisions' views are built and read back before the
  sign-off run (doc/integration.rst, section 11). The Liberty models carry
  the block's derates and agree with its flat timing within 0.5 ps at
  every port, transition and clock (r29), where release 1.0's models were
  optimistic at the inputs by up to 0.40 ns. Each mode's SDC stands alone,
  with a named reference register for each clock, and gives the port
  slacks of the flow's files within 2 ps on the views alone. A chain table
  gives the eight scan chains, and the scan shift simulation reads it.

## Delay-event ECO

The base of each revision is release 1.1's layout, built by the released
flow from release 1.1's RTL, which `make` takes from commit 336d11c into
build/base_rtl. A checkout without that commit fails the base stages with a
message, so a full clone is needed. eco/delay_events/patch.py compares the
registers' fan-in cones of both RTL versions on generic gates and copies only
the changed cones of the new synthesis into each revision's own base: 29
registers, 193 gates and 5 rewired register inputs, with 72 (A) and 79 (B)
dead cells swept. A register that synthesis merged into an equal one
differently in the two syntheses keeps the base's survivor. apply.tcl
places the new cells beside the logic that reads the same signals, starts a
cone with no fixed neighbour beside the cells that it connects to, joins
them to the nearest branch of each signal's buffer tree, drives the new
gates on `dac_ready` through one buffer of their own, keeps new cells off
a band of 10 um around the worst paths from `dac_ready`, inserts the new
flip-flops into chains 1, 2 and 3 at the same positions in both revisions,
and repairs and routes only the changed nets. round.tcl then repairs them
twice on extracted parasitics. clock.tcl gives new flip-flops far from
their clock leaf a leaf buffer of their own, a third round of round.tcl
follows, and hold.tcl puts hold buffers on the worst hold path of each
endpoint that still misses hold. No base cell moves (`cells_moved` 0); the
record gives the cells added, removed and resized and the nets routed
again. diodes.tcl (an antenna diode beside every SRAM input and every gate
that an SRAM output drives) and settle.tcl (a repair round after it) are
not part of the build: with them both revisions broke their slew,
capacitance and setup limits in runs r43 and r44 (runs/eco_r43.rst).
diodes.tcl runs in the build of commit d5d6329, with round.tcl as the last
round; settle.tcl ran on r43's diode databases by hand (r44). Neither is
run by the build or CI at later commits.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog 13, KLayout, Python 3 with NumPy,
and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The checkout must be a full clone, because the base layouts are built from
release 1.1's RTL at commit 336d11c. The test command is `make ci`. It runs
`signoff run signoff/mersing_exc.toml --only
lock,design,bench,mutants,coverage` on the RTL in rtl/, synthesis,
floorplan and placement of the base (release 1.1's RTL, as the ECO starts
from it), synthesis of the new RTL (`make eco-synth`), the project's
placed-design and floorplan checks (including the scan chains), and
`signoff run --early` on the placed base. In a checkout without the release
commit the base steps fail with a message. Other targets:

| Target | Does |
|---|---|
| `make synth floorplan place cts route eco gds` | the base flow stages of revision A, each rebuilt only when its inputs' content changes |
| `make eco-synth`, `make eco-patch` | synthesis of the new RTL with the base's settings, and the patch of each revision |
| `make eco-gds`, `make eco-b-gds` | the delay-event ECO on revision A's or B's base database, to GDS; a change of the patch reruns only these |
| `make -j2 signoff` | every base stage and the ECO of both revisions, side by side, the whole `signoff run` of each (recorded in runs/signoff.csv), the own scripts below on each, and the views |
| `make revb-gds` | revision B's base stages, on revision A's netlist and scan order, in build/revb |
| `make signoff-revb` | revision B's `signoff run` and the comparison of its pins with revision A's |
| `make compare-revisions` | both revisions' register lists and scan chain tables |
| `make views`, `make revb-views` | GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC of both modes, pin table and scan chain table of a revision, each read back |
| `make views-compare`, `make views-readback` | the models against flat timing, and the SDC read back on the views alone, on views already written |
| `make clear-arcs`, `make revb-clear-arcs` | reset assertion through the flip-flops' clear arcs at the slow and fast corners, on revision A's or B's final database |
| `make scan-sim` | scan shift simulation of every chain of the views' chain table on the final netlist, `clk_axi` at full and at half rate |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset, RTL and final netlist |
| `make standby-power` | standard-cell power of the standby and workload runs on the final netlist with extracted parasitics |
| `make antenna-strict`, `make revb-antenna-strict` | antenna ratios of revision A's or B's final GDS with the SRAMs' own metal and gates, a diode or driver counting only from the metal that joins it (a copy of the kit's deck, written under build/; over half an hour) |
| `make antenna-strict-test` | the same run on a gate with a bare Metal1 plate, which must fail, and with a diode, which must pass |
| `make report-clocks`, `make revb-report-clocks` | insertion delay, skew, utilization, and the worst slack of the register paths between `clk` and `clk_axi` with the pin-to-pin skew that they allow, at the slow and fast corners |
| `make checks`, `make revb-check-floorplan` | the placed-design and floorplan checks of revision A, and the floorplan check of revision B's placed database |
| `make faults` | the planted faults of the project's own checks |
| `make picture-routed` | the layout picture |
| `python3 model/gen_cases.py` | regenerates tests/cases from the model |
| `DETOURS_ODB=FILE openroad -python -exit scripts/detours.py` | counts the nets of a routed database that are routed around the middle gain row |

## Layout of the repository

| Folder | Holds |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench, the scan shift and four-state benches |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | generated bench inputs and expected data |
| flow/ | ORFS configuration, SDC of both modes, hook and ECO scripts |
| scripts/ | the project's own checks and CI steps |
| mk/ | make rules of revision B, of the delay-event ECO and of the hand-off views |
| eco/ | revision B's scan-order scripts, and the delay-event ECO (patch, placement, repair rounds) |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, constraints, integration notes, review table, model |
| runs/ | table and records of flow runs, layout picture |
