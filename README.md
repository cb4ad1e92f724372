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

![Routed revision A (r19)](runs/layout.png)

The picture is the routed revision A of run r19: the two rows of gain
tables to the north and in the middle, the capture memories along the
south edge, the predistorter and update engine in the channel between the
gain rows, and the front end, host port and capture control in the south
band. Cells still fill the passage between the middle row's tables, which
run r20 keeps free (runs/placement_r20.png).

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
the whole `signoff run` of revision A's run r19 (runs/middle_passage.rst),
built on the RTL of 35ad4b0 with the flow of commit 8f8b6e9. The flow of
this commit differs from r19's by the middle row passage, the BIST read
registers' regions and the ECO's reset tree sizing, which run r20 builds.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Output rate | 38.3 MS/s (3 cycles a sample) | 3.000 cycles a sample, 38.34 MS/s | `+test=workload` |
| Latency, symbol to first sample | at most 24 cycles, fixed in samples | 24 at a stream start, 20 to 22 later | `+test=workload`, `+test=linerate` |
| Core clock at slow corner with OCV | 8.695 ns | setup WNS −1.420 ns, 142 endpoints, TNS −37.3 ns (func, slow); recovery −0.518 ns, 116 endpoints | r19 sign-off |
| Hold at slow and fast | not negative | −0.039 ns on one BIST pin at fast, both modes; every other endpoint at least +0.005 ns | r19 sign-off |
| Slew and capacitance | Liberty's limits | 161 slew and 105 capacitance misses at slow, on nets routed around the middle row | r19 sign-off |
| Clock port skew, clock-pin slew | 0.5 ns, 150 ps | pass (port skew 0.423 ns) | r19 sign-off |
| DRC, LVS | clean | clean (main rules of the kit; extra rules left out, as at a release) | r19 sign-off |
| Scan | eight chains at 25 MHz | 7 chains of 765 or 766 `clk` flip-flops, 1 of 104 `clk_axi`; flushed at full and at half `clk_axi` rate | r19, `make scan-sim` |
| Utilization, revision A | 48.6% at freeze | 49.0% placed (r20), 52.5% routed (r19) | r19, r20 |
| Static IR drop | within 3% per rail | 0.072% (0.86 mV), fed over every TopMetal1 strap | r19 sign-off |
| Standby power | at most 15% of full load | 11.95% (8.05 of 67.34 mW of standard cells, typical) | r19, `make standby-power` |
| Workload power | | 44.30 mW | r19 sign-off |
| `clk` tree at slow | | insertion 2.61 to 3.32 ns, skew 0.713 ns with the macros' delay cells (r14: 1.97 ns) | r19, `make report-clocks` |

## Status

The design is not signed off. The last whole `signoff run` (r19, revision
A) gave SIGNOFF FAIL with 27 checks passed and slack and electrical
failed. Every open item stands in signoff/pending with its figure.

- Closed: specification and interface (doc/), bit-exact reference model and
  cases, RTL of every unit at full size, the self-checking bench with its 12
  runs and a second bench with enable probes bound to the macro and clock
  gate cells (bench and coverage pass on this RTL, 99.72% of lines and
  99.22% of branches; the mutation bars pass with one survivor, which is
  equivalent: `cap_ack` is already low at every phase-0 edge). On r19:
  scan stitching with buffered scan ports, clock trees, routing, antennas,
  fill, GDS, DRC, LVS, IR drop, gate-level simulation, equivalence, RTL
  match, crossings, netlist structure, clock port skew and clock-pin slew
  (both open since r14), the scan shift simulation and the four-state check.
- Open: setup, recovery, slew and capacitance on r19. The nets between the
  channel and the south band were routed around the middle gain row's east
  end, because the passage between its tables was filled by cells and then
  by ECO repeaters (465 detoured nets in the final database). The BIST read
  registers of the gain tables lay 500 um from their tables. Run r20 keeps
  the passage free by a placement blockage and places each BIST read
  register with its row; at global routing it reads −1.61 ns against r19's
  −2.28 ns (no repair in either), but after its first ECO round −5.33 ns,
  because the global router still sends the crossing nets around the row:
  643 nets cross where the specification counts about 400, and the
  passage's Metal2 keeps only 35% of its tracks. Its second ECO round
  ended at −1.037 ns (TNS −161 ns, hold −0.007 ns, flow figures at max
  RC), against r19's −1.420 ns after the same round. The timing checks of
  the sign-off command on r20 (slack, electrical and clocks only, not a
  whole run) read setup −1.037 ns on 243 endpoints, hold −0.007 ns on two
  BIST pins at the fast corner, 120 slew and 49 capacitance misses, and
  recovery and clocks pass. The recovery misses lie on `sg13g2_buf_1` stages of the
  core reset tree, which the ECO now raises to `sg13g2_buf_4`; recovery
  passes on r20.
- Open: hold at the fast corner misses by 39 ps on one BIST byte-mask pin
  of `fb_ram0`; every functional macro input meets it with at least
  +0.050 ns (design review R19).
- Reset clear arcs: `make clear-arcs` failed by 62 ps at the slow corner on
  r19's final database, through the same slow reset tree stages, and passes
  on r20's (worst +0.960 ns at the slow corner); it stays in
  signoff/pending until a whole `make signoff` passes it.
- Open: revision B of the current netlist has no final database; its
  first ECO round was stopped when the floorplan changed, so its sign-off
  and the pin comparison (`make compare-pins`) have not run. The hand-off views of revision A (`make views`) were
  built on r19's final database and read back (VIEWS PASS); the Liberty
  models are up to 0.42 ns optimistic at the inputs at the slow corner,
  since they carry no derate (doc/integration.rst, section 11.3). Release
  1.0 is not marked.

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
