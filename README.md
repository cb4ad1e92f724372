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
tables from aligned captures of the reference and the feedback receiver. It
is one flat block in IHP SG13G2 at 115 MHz with eight SRAM macros.

![Routed revision A (r27)](runs/layout.png)

The picture shows the cells of the routed revision A of run r27: the two
rows of gain tables to the north and in the middle, with a 300 um passage
between the tables of each row, the capture memories along the south edge,
the predistorter and update engine in the channel between the gain rows,
and the front end, host port and capture control in the south band.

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

## Targets and measured results

The figures below come from run r29 (runs/release_r29.rst), one `make -j2
signoff` of commit 336d11c from a clean clone with an empty build folder.
Both revisions are signed off in it (SIGNOFF PASS), every own script
passed, both revisions' views were built and read back, and `signoff run
--release` on the same build also gave SIGNOFF PASS for both. Runs r27 and
r28 gave the same figure in every row. Releases are marked at the commits
below.

| Release | Commit | Run | Content |
|---|---|---|---|
| 1.0 | dc13f6f | r27, repeated in r28 | both revisions signed off, views built and read back |
| 1.1 | 336d11c | r29 | same layout and figures as 1.0; timing models with the block's derates, stand-alone SDC of each mode, scan chain tables |

| Target | Specification | Revision A | Revision B | Source |
|---|---|---|---|---|
| Output rate | 38.3 MS/s (3 cycles a sample) | 3.000 cycles a sample, 38.34 MS/s | same netlist | `+test=workload` |
| Latency, symbol to first sample | at most 24 cycles, fixed in samples | 24 at a stream start, 20 to 22 later | same netlist | `+test=workload`, `+test=linerate` |
| Core clock at slow corner with OCV | 8.695 ns | setup WNS +0.104 ns (func, slow); recovery met | setup WNS +0.049 ns | r29 sign-off |
| Hold at slow and fast | not negative | +0.025 ns | +0.035 ns | r29 sign-off |
| Slew and capacitance | Liberty's limits | met at every corner | met at every corner | r29 sign-off |
| Clock port skew | 0.5 ns | 0.334 ns | 0.307 ns | r29 sign-off |
| Clock-pin slew | 150 ps at typical | 75.3 ps | 69.9 ps | r29 sign-off |
| DRC, LVS | clean | clean (main rules of the kit; extra rules left out, as at a release) | clean | r29 sign-off |
| Kept-edge pins of B | A's coordinates | | 318 signal pins compared, PINS PASS | r29, `make signoff-revb` |
| Scan | eight chains at 25 MHz | 7 chains of 765 or 766 `clk` flip-flops, 1 of 104 `clk_axi`; flushed at full and at half `clk_axi` rate | same chains, flushed | r29, `make scan-sim`, `make revb-scan-sim` |
| Outline | 1.5:1 (A), 1.35:1 (B) | 2,228.30 x 1,485.54 um | 2,005.47 x 1,485.54 um | r29 sign-off goals |
| Utilization | 48.6% (A), 54% (B) at freeze | 53.4% routed (68,767 cells) | 59.4% routed (68,948 cells) | r29 sign-off |
| Static IR drop | within 3% per rail | 0.050% | 0.058% | r29 sign-off |
| Standby power | at most 15% of full load | 12.51% (8.49 of 67.88 mW of standard cells, typical) | 11.96% (8.15 of 68.15 mW) | r29, `make standby-power`, `make revb-standby-power` |
| Workload power | | 44.80 mW | 44.78 mW | r29 sign-off |
| `clk` tree at slow | | insertion 2.87 to 3.55 ns (mean 3.23), skew 0.681 ns; `clk_axi` mean 3.05 ns | insertion 3.40 to 3.88 ns (mean 3.60), skew 0.479 ns; `clk_axi` mean 3.58 ns | r29, `make report-clocks` |

## Status

Both revisions are signed off. In run r29 each revision's whole `signoff
run` gave SIGNOFF PASS with 30 checks passed, and their own scripts passed:
the scan shift simulation, the four-state check, the standby ratio, the
clear-arc timing (revision A), the clock report, the views and the pin
comparison (revision B). signoff/pending holds no open item.

- Closed: specification and interface (doc/), bit-exact reference model and
  cases, RTL of every unit at full size, the self-checking bench with its 12
  runs and a second bench with enable probes bound to the macro and clock
  gate cells (bench and coverage pass, the mutation bars pass, also at
  `--release`, where the second bench does not count). On r29, in both
  revisions: setup, scan stitching with buffered scan ports, clock trees with
  clock port skew and clock-pin slew met, routing, antennas, fill, GDS,
  DRC, LVS, IR drop, slew and capacitance, gate-level simulation,
  equivalence, RTL match, crossings, netlist structure, recovery, hold, the
  scan shift simulation, the four-state check and the standby ratio; in
  revision B also the frozen logic and pin order against revision A and the
  pin comparison.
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

The design is one flat level, so flat timing across a hierarchy does not
apply. The SDC sets no clock-path slew limit (`set_max_transition
-clock_path`), so no own clock-pin slew check is needed; the sign-off
command's own clock slew limit applies.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog 13, KLayout, Python 3 with NumPy,
and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command is `make ci`. It runs `signoff run signoff/mersing_exc.toml
--only lock,design,bench,mutants,coverage`, synthesis, floorplan and
placement, the project's placed-design and floorplan checks (including the
scan chains), and `signoff run --early` on the placed database. Other
targets:

| Target | Does |
|---|---|
| `make synth floorplan place cts route eco gds` | the flow stages, each rebuilt only when its inputs' content changes |
| `make -j2 signoff` | every stage of both revisions to GDS, side by side, the whole `signoff run` of each (recorded in runs/signoff.csv), the own scripts below on each, and the views |
| `make revb-gds` | revision B's stages, on revision A's netlist and scan order, in build/revb |
| `make signoff-revb` | revision B's `signoff run` and the comparison of its pins with revision A's |
| `make views`, `make revb-views` | GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC of both modes, pin table and scan chain table of a revision, each read back |
| `make views-compare`, `make views-readback` | the models against flat timing, and the SDC read back on the views alone, on views already written |
| `make clear-arcs` | reset assertion through the flip-flops' clear arcs at the slow and fast corners |
| `make scan-sim` | scan shift simulation of every chain of the views' chain table on the final netlist, `clk_axi` at full and at half rate |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset, RTL and final netlist |
| `make standby-power` | standard-cell power of the standby and workload runs on the final netlist with extracted parasitics |
| `make report-clocks` | insertion delay, skew and utilization at the slow and fast corners |
| `make checks` | the placed-design and floorplan checks |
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
| mk/ | make rules of revision B and of the hand-off views |
| eco/ | revision B's scan-order scripts, applied on revision A's netlist |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, constraints, integration notes, review table, model |
| runs/ | table and records of flow runs, layout picture |
