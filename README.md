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

![Routed revision A (r42)](runs/layout.png)

The picture shows the cells of the routed revision A of run r42 (release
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

The figures of revision A below come from run r42 (runs/eco_r42.rst):
`make -j2 eco-gds eco-b-gds` of commit a8754b7, the clock stage of commit
b51d21d by `make eco-gds` and `make eco-b-gds`, and `make signoff-reva` of
commit d63fc52, in one clean full clone whose base layouts were up to date
by their stamps. Revision A gave SIGNOFF PASS and every own script of
revision A passed. Revision B's layout of r42 was finished, but its
`make signoff-revb-all` was still running at this commit, so the column of
revision B gives r39's figures of the earlier form of the change, and
release 1.2 is not signed off in revision B (see Status). The commits after
d63fc52 change documents, run records and the picture only.
Releases are marked at the commits below.

| Release | Commit | Run | Content |
|---|---|---|---|
| 1.0 | dc13f6f | r27, repeated in r28 | both revisions signed off, views built and read back |
| 1.1 | 336d11c | r29 | same layout and figures as 1.0; timing models with the block's derates, stand-alone SDC of each mode, scan chain tables |
| 1.2 | d63fc52 | r42 | delay-event flags in STATUS, with the lead count of the DAC's asks and the spans of measured symbols, as a functional ECO on release 1.1's layouts; revision A signed off, revision B's sign-off not finished (earlier forms marked at b43449c with r33 and at 9068960 with r39) |

| Target | Specification | Revision A | Revision B | Source |
|---|---|---|---|---|
| Output rate | 38.3 MS/s (3 cycles a sample) | 3.000 cycles a sample, 38.34 MS/s | same netlist | `+test=workload` |
| Latency, symbol to first sample | at most 24 cycles, fixed in samples | 24 at a stream start, 20 to 22 later | same netlist | `+test=workload`, `+test=linerate` |
| Core clock at slow corner with OCV | 8.695 ns | setup WNS +0.017 ns (func, slow); recovery met | r39: setup WNS −0.031 ns (1 endpoint, `dac_ready` to `u_dac_out.head[4]`); r42 not read | A: r42 sign-off; B: r39 |
| Hold at slow and fast | not negative | +0.020 ns | r39: +0.037 ns | A: r42 sign-off; B: r39 |
| Slew and capacitance | Liberty's limits | met at every corner | r39: met at every corner | A: r42 sign-off; B: r39 |
| Clock port skew | 0.5 ns | 0.357 ns | r39: 0.315 ns | A: r42 sign-off; B: r39 |
| Clock-pin slew | 150 ps at typical | 81.3 ps | r39: 69.9 ps | A: r42 sign-off; B: r39 |
| DRC, LVS | clean | clean (main rules of the kit; extra rules left out, as at a release) | r39: clean | A: r42 sign-off; B: r39 |
| Kept-edge pins of B | A's coordinates | | 318 signal pins compared, PINS PASS | r39, `make signoff-revb` |
| Scan | eight chains at 25 MHz | chains 0, 1, 4, 5 of 765 and chain 6 of 766 `clk` flip-flops, chain 2 of 809, chain 3 of 784, chain 7 of 104 `clk_axi`; flushed at full and at half `clk_axi` rate | r39: chains 1 to 3 of 771, 770 and 784, flushed | A: r42, `make scan-sim`; B: r39 |
| Outline | 1.5:1 (A), 1.35:1 (B) | 2,228.30 x 1,485.54 um | 2,005.47 x 1,485.54 um | r39 sign-off goals |
| Utilization | 48.6% (A), 54% (B) at freeze | 53.6% routed (69,243 cells) | r39: 54.5% placed (floorplan check), 59.6% routed (69,140 cells) | A: r42 sign-off; B: r39 |
| Static IR drop | within 3% per rail | 0.050% | r39: 0.058% | A: r42 sign-off; B: r39 |
| Standby power | at most 15% of full load | 13.18% (9.05 of 68.64 mW of standard cells, typical) | r39: 12.23% (8.37 of 68.41 mW) | A: r42, `make standby-power`; B: r39 |
| Workload power | | 45.44 mW | r39: 45.02 mW | A: r42 sign-off; B: r39 |
| `clk` tree at slow | | insertion 2.87 to 3.58 ns (mean 3.23), skew 0.708 ns; `clk_axi` mean 3.05 ns | r39: insertion 3.40 to 3.89 ns (mean 3.60), skew 0.489 ns; `clk_axi` mean 3.58 ns | A: r42, `make report-clocks`; B: r39 |
| ECO against release 1.1 | placement, pins, pin order and outline kept | 550 cells added, 80 removed, 1 resized, 0 moved | r39: 267 cells added, 79 removed, 0 resized, 0 moved | A: r42 sign-off, `[frozen]`; B: r39 |
| Reset assertion through clear arcs | timed at slow and fast (specification 8.1) | met (CLEAR ARCS PASS) | r39: met, worst 0.643 ns (setup, slow) | A: r42, `make clear-arcs`; B: r39 |
| `clk_axi` against `clk` at the pins | edges coincide | tolerates 0.356 ns lag, 0.038 ns lead | r39: tolerates 0.234 ns lag, 0.092 ns lead | A: r42, `make report-clocks`; B: r39 |

## Status

Release 1.2 is signed off in revision A and open in revision B (run r42).
Revision A's whole `signoff run` gave SIGNOFF PASS (31 checks passed),
with its `[frozen]` table against its release 1.1 database, equivalence
with the synthesis of the new RTL and the RTL match against the new RTL,
and every own script of revision A passed: the views, the scan shift
simulation, the four-state check, the standby ratio (13.18%), the
clear-arc timing and the clock report. Revision B's layout was finished by
the same ECO stages (its third repair round reported −0.285 ns setup and
−0.048 ns hold in the ECO's own view, which leaves `scan_en` free), but its
sign-off had not finished at this commit, so nothing of revision B's r42
layout is signed off here. It then ended with SIGNOFF FAIL (27 checks
passed; routing, LVS, parasitics and slack failed), whose reports were not
yet read.

- Closed: specification and interface (doc/), bit-exact reference model and
  cases, RTL of every unit at full size, the self-checking bench with its 12
  runs (the delay events run after the standby run, since the sign-off
  command takes at most 12) and a second bench with enable probes bound to
  the macro and clock gate cells (bench and coverage pass, the mutation bars
  pass). On r42, in revision A: setup, hold, recovery, clock port skew and
  clock-pin slew, routing, antennas, fill, GDS, DRC, LVS, IR drop, slew and
  capacitance, gate-level simulation, equivalence, RTL match, crossings,
  netlist structure, the frozen placement, pins, pin order and outline, the
  scan shift simulation, the four-state check, the standby ratio and reset
  assertion through the clear arcs.
- Open: revision B. Its r39 layout missed setup by 0.031 ns on
  `dac_ready` to `u_dac_out.head[4]`. The r42 layout reads `read_seen`
  from registered signals, which left +0.002 ns on that path after the
  patch by an own timing run with `scan_en` held. Its r42 sign-off failed
  routing, LVS, parasitics and slack after the clock stage (signoff/pending).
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
  folder: r39 took its bases from the build of commit 370756d, whose base
  inputs are the release's, and they were not compared file by file with
  r29's, whose build folder was lost with the build machine.
- `signoff run --release` was not run on r39's build.
- Mutant 94 of the sign-off's draw (`u_capture.cap_ack` stuck at 0 in the
  phase-0 branch) survives. It is equivalent, since `cap_ack` is cleared in
  every phase 2 and the capture clock stays on while it is high, so no test
  can kill it (runs/eco_r33.rst).
  It survives in r39's draw of both revisions as well.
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
twice on extracted parasitics. No base cell moves (`cells_moved` 0); the
record gives the cells added, removed and resized and the nets routed
again. Every ECO script of the tree is used by the build; none became
unneeded with the lead count.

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
