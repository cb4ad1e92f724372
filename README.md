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

![Routed revision A (r21)](runs/layout.png)

The picture shows the cells of the routed revision A of run r21: the two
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
gives 54,593 logic cells and 5,461 flip-flops. The design is about twice its
planned 31,000 cells at the smallest accepted `EQ_TAPS`, which the
specification (section 11.4) explains.

## Targets and measured results

The figures below come from the bench on the RTL of this commit and from
the whole `signoff run` of revision A's run r21 (runs/passage_r21.rst),
built on the RTL of 35ad4b0 with the flow of commit e6ce409, and from the
project's own scripts on r21's final database.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Output rate | 38.3 MS/s (3 cycles a sample) | 3.000 cycles a sample, 38.34 MS/s | `+test=workload` |
| Latency, symbol to first sample | at most 24 cycles, fixed in samples | 24 at a stream start, 20 to 22 later | `+test=workload`, `+test=linerate` |
| Core clock at slow corner with OCV | 8.695 ns | setup WNS −1.178 ns, 206 endpoints, TNS −94.1 ns (func, slow); recovery met | r21 sign-off |
| Hold at slow and fast | not negative | +0.032 ns at fast, both modes | r21 sign-off |
| Slew and capacitance | Liberty's limits | 175 slew and 66 capacitance misses at slow, on nets routed around the middle row | r21 sign-off |
| Clock port skew, clock-pin slew | 0.5 ns, 150 ps | port skew 0.396 ns; 310.8 ps on 2 clock pins at typical | r21 sign-off |
| DRC, LVS | clean | clean (main rules of the kit; extra rules left out, as at a release) | r21 sign-off |
| Scan | eight chains at 25 MHz | 7 chains of 765 or 766 `clk` flip-flops, 1 of 104 `clk_axi`; flushed at full and at half `clk_axi` rate | r21, `make scan-sim` |
| Utilization, revision A | 48.6% at freeze | 49.0% placed, 52.4% routed | r21 |
| Static IR drop | within 3% per rail | 0.060% (0.72 mV), fed over every TopMetal1 strap | r21 sign-off |
| Standby power | at most 15% of full load | revision A 12.10% (8.16 of 67.39 mW of standard cells, typical), revision B 11.64% (7.88 of 67.67 mW) | r21, `make standby-power`, `make revb-standby-power` |
| Workload power | | 44.37 mW | r21 sign-off |
| `clk` tree at slow | | insertion 2.37 to 3.05 ns, skew 0.681 ns with the macros' delay cells (r14: 1.97 ns) | r21, `make report-clocks` |

## Status

The design is not signed off. The last whole `signoff run` of revision A
(r21) gave SIGNOFF FAIL with 27 checks passed, slack and clocks failed and
electrical open. Every open item stands in signoff/pending with its figure.

- Closed: specification and interface (doc/), bit-exact reference model and
  cases, RTL of every unit at full size, the self-checking bench with its 12
  runs and a second bench with enable probes bound to the macro and clock
  gate cells (bench and coverage pass on this RTL, 99.73% of lines and
  99.08% of branches; the mutation bars pass with one survivor, which is
  equivalent: `cap_ack` is already low at every phase-0 edge). On r21:
  scan stitching with buffered scan ports, clock trees, routing, antennas,
  fill, GDS, DRC, LVS, IR drop, gate-level simulation, equivalence, RTL
  match, crossings, netlist structure, recovery, hold, clock port skew, the
  scan shift simulation, the four-state check, the clear arcs and the
  views.
- Open: setup (−1.178 ns), slew and capacitance on r21. r21 widened the
  passage between the middle row's tables from 160 to 300 um, and after
  detailed routing 419 crossing nets used it against r20's 290. The first
  ECO round buffered long nets on the routed database, and the incremental
  global route sent the rerouted crossing nets round the row's ends again
  (512 detoured nets, −7.33 ns). The second round ended at −1.178 ns. The
  worst paths start at the update engine's slot phase registers, whose
  fan-out crosses the row. The next run moves length and fan-out buffering
  to global routing, ahead of detailed routing.
- Open: two clock pins of `u_dac_out.dac_valid` reach 310.8 ps at typical
  against 150 ps, because that register hangs on a leaf net whose buffer
  stands 1,150 um away.
- Reset clear arcs: `make clear-arcs` passes on r21's final database (worst
  +0.768 ns); the row stays in signoff/pending until a whole `make signoff`
  from a clean checkout passes it.
- Revision B (r21, built beside A on A's netlist and scan order, 7
  threads): its whole `signoff run` gave SIGNOFF FAIL, with setup −2.594 ns
  (402 endpoints), hold −0.062 ns, 203 slew and 81 capacitance misses,
  clock port skew 0.827 ns and 1,006 ps of clock-pin slew failing, and
  equivalence, the frozen logic and pin order, DRC, LVS, IR drop and the
  rest passing. That run was not recorded, so its record check failed too
  (runs/signoff.csv has no row of revision B). Its `clk` tree spreads 2.58 to 3.93 ns at slow in the
  narrowed outline (skew 1.35 ns). `make compare-pins` passes (PINS PASS;
  it was seen to fail on a west pin moved by 4.2 um), as do its scan shift
  simulation, four-state check, standby ratio (11.64%) and views.
- Views: both revisions' views were built on r21 and read back (VIEWS
  PASS). Revision A's Liberty models are up to 0.36 ns optimistic at the
  inputs at the slow corner, since they carry no derate
  (doc/integration.rst, section 11.3).
- Release 1.0 is not marked: neither revision is signed off.
- The flow of this commit differs from r21's (commit e6ce409) only in a
  comment of flow/regions.tcl.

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
| `make signoff` | every stage of both revisions to GDS, the whole `signoff run` of each, the own scripts below on each, and the views |
| `make revb-gds` | revision B's stages, on revision A's netlist and scan order, in build/revb |
| `make signoff-revb` | revision B's `signoff run` and the comparison of its pins with revision A's |
| `make views`, `make revb-views` | GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC and pin table of a revision, each read back |
| `make clear-arcs` | reset assertion through the flip-flops' clear arcs at the slow and fast corners |
| `make scan-sim` | scan shift simulation of every chain on the final netlist, `clk_axi` at full and at half rate |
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
