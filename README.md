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
two unflagged cases (interface document, section 5.3). It is one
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
too slow for the lead count to see. It moved a sixth time, to commit
b3e735b, for the long spans (design review S1), which flag a DAC that runs
slow against the symbol stream and loses a sample at any rate. Against
release 1.1 the change adds 68 flip-flops (5,529 in all, by the project's
count of the synthesis). It is
made as an ECO on release 1.1's layouts, so the RTL of release 1.1 stays in
the history at commit 336d11c, from which the base layouts are built.

## Targets and measured results

Revision A's figures below come from run r47 (runs/eco_r47.rst), the ECO
of the RTL with the long spans on bases rebuilt from an empty build folder
(commit d88a52f): `make eco-gds`, then the sign-off command and the own
scripts as the targets that `make signoff` calls, run one by one, with
SIGNOFF PASS. Revision B's figures come from run r46 (runs/eco_r43.rst,
commit 39fe1ea), whose RTL lacks the long spans and whose clock report
still timed the fast corner on the nominal SPEF with `scan_en` free;
revision B's ECO of r47 was stopped in its first repair round.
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
| Core clock at slow corner with OCV | 8.695 ns | setup WNS +0.028 ns (func, slow, `dac_ready` to `u_dac_out.head[5]`); recovery met | setup WNS +0.005 ns (`dac_ready` to `u_dac_out.head[2]`); recovery met | A r47, B r46 sign-off |
| Hold at slow and fast | not negative | +0.016 ns | +0.003 ns | A r47, B r46 sign-off |
| Slew and capacitance | Liberty's limits | met at every corner | met at every corner | A r47, B r46 sign-off |
| Clock port skew | 0.5 ns | 0.346 ns | 0.336 ns | A r47, B r46 sign-off |
| Clock-pin slew | 150 ps at typical | 75.3 ps | 70.0 ps | A r47, B r46 sign-off |
| DRC, LVS | clean | clean (main rules of the kit; extra rules left out, as at a release) | clean | A r47, B r46 sign-off |
| Kept-edge pins of B | A's coordinates | | 318 signal pins compared, PINS PASS | B r46, `make signoff-revb` |
| Scan | eight chains at 25 MHz | chains 0, 1, 4, 5 of 765 and chain 6 of 766 `clk` flip-flops, chain 2 of 815, chain 3 of 784, chain 7 of 104 `clk_axi`; flushed at full and at half `clk_axi` rate | chain 2 of 809, the others as in A, flushed | A r47 `make scan-sim`, B r46 `make revb-scan-sim` |
| Outline | 1.5:1 (A), 1.35:1 (B) | 2,228.30 x 1,485.54 um | 2,005.47 x 1,485.54 um | A r47, B r46 sign-off goals |
| Utilization | 48.6% (A), 54% (B) at freeze | 53.7% routed (69,307 cells) | 59.7% routed (69,452 cells); 54.5% placed (floorplan check) | A r47, B r46 sign-off, `make revb-check-floorplan` |
| Static IR drop | within 3% per rail | 0.053% | 0.058% | A r47, B r46 sign-off |
| Standby power | at most 15% of full load | 13.21% (9.07 of 68.65 mW of standard cells, typical) | 12.66% (8.72 of 68.88 mW) | A r47 `make standby-power`, B r46 `make revb-standby-power` |
| Workload power | | 45.46 mW | 45.42 mW | A r47, B r46 sign-off |
| `clk` tree at slow | | insertion 2.93 to 3.68 ns (mean 3.31), skew 0.753 ns; `clk_axi` mean 3.10 ns (sign-off parasitics) | insertion 3.40 to 3.96 ns (mean 3.61), skew 0.557 ns; `clk_axi` mean 3.58 ns (nominal SPEF) | A r47 `make report-clocks`, B r46 `make revb-report-clocks` |
| ECO against release 1.1 | placement, pins, pin order and outline kept | 603 cells added, 76 removed, 2 resized, 0 moved | 569 cells added, 87 removed, 3 resized, 0 moved | A r47, B r46 sign-off, `[frozen]` |
| Reset assertion through clear arcs | timed at slow and fast (specification 8.1) | met, worst 0.643 ns (hold, fast) | met, worst 0.650 ns (setup, slow) | A r47 `make clear-arcs`, B r46 `make revb-clear-arcs` |
| `clk_axi` against `clk` at the pins | edges coincide | met; tolerates 0.336 ns lag and 0.058 ns lead (fast) | tolerates 0.260 ns lag and no lead: the report of r46 times `clk_axi` to `clk` hold at −0.026 ns at the fast corner on the nominal SPEF (see Status) | A r47 `make report-clocks`, B r46 `make revb-report-clocks` |

## Status

The RTL now flags a DAC that runs slow against the symbol stream and loses
a sample (long spans, OUT_LATE), and the clock report times the paths
between `clk` and `clk_axi` as sign-off does and fails on a miss. Revision A
of this RTL is signed off (run r47, commit d88a52f): its `signoff run` gave
SIGNOFF PASS (31 checks passed) with its `[frozen]` table against its
release 1.1 database, equivalence with the synthesis of the new RTL and the
RTL match against the new RTL, and its own scripts passed (views, scan
shift simulation, four-state check, standby ratio, clear-arc timing, clock
report), except the strict antenna check (below). Revision B is not laid
out on this RTL: its ECO of r47 was stopped in the first repair round. Its last
finished layout is release 1.2 of run r46 (39fe1ea), signed off there, which
lacks the long spans, the drive stage, a `[frozen]` list for the new patch
and a clock report timed as sign-off times it. The marked release 1.2
below stays at 39fe1ea until both revisions are laid out again.

- Closed: specification and interface (doc/), bit-exact reference model and
  cases, RTL of every unit at full size, the self-checking bench with its 12
  runs (the delay events run after the standby run and the slow DAC
  stretches after the gate run, since the sign-off command takes at most
  12) and a second bench with enable probes bound to
  the macro and clock gate cells (bench and coverage pass, the mutation bars
  pass). On r47 in revision A and on r46 in revision B: setup, hold, recovery, clock port skew
  and clock-pin slew, routing, the router's antenna check, fill, GDS, DRC,
  LVS, IR drop, slew and capacitance, gate-level simulation, equivalence,
  RTL match, crossings, netlist structure, the frozen placement, pins, pin
  order and outline, the scan shift simulation, the four-state check, the
  standby ratio and reset assertion through the clear arcs.
- Open: antenna ratios with the SRAMs' own metal. `make antenna-strict` and
  `make revb-antenna-strict` check the final GDS with a copy of the kit's
  antenna deck in which a diode or driver counts only from the metal that
  joins it, with the metal and gates inside the SRAMs, against the
  technology's limit of 200. Both fail, revision A on r47 and revision B on r46 (a ratio up to 220 was named
  acceptable in the fault report on release 1.2's first layout; the check
  keeps the limit of 200):
  - Revision A, 52 markers on 6 gates in r47, the same as in r46 and on
    release 1.1's base GDS: `gain_ram1.u_macro` three inputs at 257.8, 244.3 and 243.6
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
- Open: revision B's clock report of r46 timed the hold of `clk_axi` to
  `clk` at −0.026 ns at the fast corner, at
  `u_host_if.u_host_regs.address[9]`, on the nominal SPEF with `scan_en`
  free, while the sign-off's hold of the same database passed at +0.003 ns.
  In revision A of r47 holding `scan_en` changes none of the four slacks
  between the clocks, and the views' fast SPEF (0.88 times the nominal
  capacitance, as sign-off times it) moves the lead from 0.044 to 0.058 ns,
  so the difference comes from the parasitics. The report now reads the
  sign-off's constraints and parasitics and fails on a miss; it has not run
  on revision B, whose r46 database is not at hand, so B's path was not
  read and B's figures stay those of the old report.
- Open: revision B's ECO of the long spans. Its patch stage's detailed
  routing took 28 passes from 7,680 violations to none (revision A's 11
  from 3,763), and the run was stopped in the first repair round.
- Open, known and left as they are: the outcome of a CMD clear that meets a
  host reset is not pinned down by a test, since the interface document
  allows either (design review D4). The bench's flag monitor allows a stall
  from each sample's earliest due cycle and does not place the slot grid
  (D2). A late symbol whose sample reaches the port one cycle after a
  missed DAC instant moves the delay, and only a later long span flags it,
  so a stream that ends first sets no flag (interface document, section
  5.3). No bench case runs it. A slow DAC that has lost its sample can
  fill the buffer and stall again at some phases (about 12% of the bench's
  stretches), so OUT_LATE is set again after a clear although the delay
  does not move further. A hand mutant of the span logic that does not
  restart G at a short span survives the bench; it is equivalent, since a
  short span always lies under G and reloads it. The ECO puts the 68 new flip-flops into chain
  2 (50) and chain 3 (18) of revision A (r47), which then hold 815 and 784
  against 765 or 766 for the other `clk` chains (revision B, r46: 62 new,
  809 and 784), so the final chains lie further apart than
  the 8 that the floorplan check allows on the placed design. Release
  1.1's scan patterns no longer fit chains 2 and 3.
- Delay events: while a source holds its symbols back, as after a
  stall, no symbol is measured and the spans flag no drift, although the
  stalls set OUT_LATE. A symbol offered two cycles late or three cycles
  early can set OUT_EMPTY or OUT_LATE through the spans. A single ask one cycle late sets OUT_EMPTY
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
- `signoff run --release` was not run on r46's or r47's build. Revision
  A's r47 ran as separate targets, not as one `make signoff`, and its
  hold stage's outputs were renamed to `6_0_hold` when the drive stage was
  added after them.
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
the changed cones of the new synthesis into each revision's own base (68
registers and 430 gates in revision A, run r47). A register that synthesis merged into an equal one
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
follows, hold.tcl puts hold buffers on the worst hold path of each
endpoint that still misses hold, and drive.tcl puts a buffer beside each
driver over its capacitance limit on the extracted parasitics and moves its
loads farther than 50 um onto it. No base cell moves (`cells_moved` 0); the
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
| `make report-clocks`, `make revb-report-clocks` | insertion delay, skew, utilization, and the worst slack of the register paths between `clk` and `clk_axi` with the pin-to-pin skew that they allow, at the slow and fast corners, timed as sign-off times the functional mode (both constraint files, the views' SPEF of each corner); fails when one of those paths misses setup or hold at coinciding edges |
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
