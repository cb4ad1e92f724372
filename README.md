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

![Routed revision A (r14)](runs/layout.png)

The picture is the routed revision A of run r14: the two rows of gain
tables to the north and in the middle with the 160 um passage between their
halves, the capture memories along the south edge, the Metal5 straps over
the macros, and the standard cells between them.

## RTL freeze

The RTL is frozen at commit 0c66a75 with `EQ_TAPS` = 4. Synthesis gives
54,543 logic cells, and the routed design of r14 holds 65,644 cells
(965,704 um2) with the scan flip-flops, clock trees, repair and hold
buffers. The design is about twice its planned 31,000 cells at the smallest
accepted `EQ_TAPS`, which the specification (section 11.4) explains. Later
RTL changes need a reason from a report, a review or a failing test.

## Targets and measured results

The figures below come from the bench on the RTL and from the flow and
sign-off runs listed in runs/runs.rst. The routed figures are those of run
r14 (runs/first_full_pass.rst), whose layout was built with the flow of
commit f0e4441 and signed off with the configuration of the commit that
carries this README.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Output rate | 38.3 MS/s (3 cycles a sample) | 3.000 cycles a sample, 38.33 MS/s | `+test=workload` |
| Latency, symbol to first sample | at most 24 cycles, fixed in samples | 24 at a stream start, 20 to 22 later | `+test=workload`, `+test=linerate` |
| Core clock at slow corner with OCV | 8.695 ns | setup WNS −0.555 ns, 64 endpoints, TNS −14.4 ns (func, slow) | r14 sign-off |
| Hold at slow and fast | not negative | +0.030 ns, both modes, every corner | r14 sign-off |
| DRC, LVS | clean | clean (main rules of the kit; extra rules left out, as at a release) | r14 sign-off |
| Scan | eight chains at 25 MHz | 7 chains of 764 or 765 `clk` flip-flops, 1 of 103 `clk_axi`; flushed at full and at half `clk_axi` rate | r14, `make scan-sim` |
| Utilization, revision A | 48.6% at freeze | 48.5% placed, 51.7% routed | r14 |
| Static IR drop | within 3% per rail | 0.074% (0.88 mV), fed over every TopMetal1 strap | r14 sign-off |
| Standby power | at most 15% of full load | 10.22% (6.72 of 65.75 mW of standard cells, typical) | r14, `make standby-power` |
| Workload power | | 42.95 mW | r14 sign-off |

## Status

The design is not signed off. Revision A has a routed database and a GDS
built by `make gds` from a clean checkout, and `signoff run` has run in full
on it (r14). The checks that fail are listed in signoff/pending with their
figures.

- Closed: specification and interface (doc/), bit-exact reference model and
  cases, RTL of every unit at full size, the self-checking bench with its 12
  runs (also clean under four-state Icarus), coverage 99.7% of lines and
  99.2% of branches, mutation bars, scan insertion and stitching, clock
  trees, routing, antenna repair, fill, GDS, LVS, gate-level simulation of
  both netlists, equivalence, crossings, netlist structure, the scan shift
  simulation, the four-state check of control outputs and the standby ratio.
- Open: setup at the slow corner on paths that cross the middle gain row
  (−0.555 ns), slew and capacitance on the long nets of those paths, port
  buffers on the scan inputs, the clock port skew of 6 registers (0.510 ns
  against 0.5 ns) and the clock-pin slew of one leaf net. Reset assertion
  through flip-flops to the memory pins and into the other domain is not
  timed yet (design review R4, part of its cover). Revision B is not built.
  Four mutants survive (two BIST-time port A enables, a sign-extension bit
  and a clock enable that only saves power).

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
| `make signoff` | every stage to GDS, the whole `signoff run`, and the own scripts below |
| `make scan-sim` | scan shift simulation of every chain on the final netlist, `clk_axi` at full and at half rate |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset, RTL and final netlist |
| `make standby-power` | standard-cell power of the standby and workload runs on the final netlist with extracted parasitics |
| `make report-clocks` | insertion delay, skew and utilization at the slow and fast corners |
| `make checks` | the placed-design and floorplan checks |
| `make faults` | the planted faults of the project's own checks |
| `make picture-routed` | the layout picture |
| `python3 model/gen_cases.py` | regenerates tests/cases from the model |

## Layout of the repository

| Folder | Holds |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench, the scan shift and four-state benches |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | generated bench inputs and expected data |
| flow/ | ORFS configuration, SDC of both modes, hook and ECO scripts |
| scripts/ | the project's own checks and CI steps |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, constraints, integration notes, review table, model |
| runs/ | table and records of flow runs, layout picture |
