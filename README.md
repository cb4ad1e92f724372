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

![Placed revision A (r07)](runs/placement.png)

The picture is the placed design of run r07 (RTL 1941f31): the two rows of
gain tables to the north and in the middle, the capture memories along the
south edge, and the standard cells between them.

## Targets and measured results

The figures below come from the bench on the RTL of the commit named in the
Source column and from the flow runs listed in runs/runs.rst.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Output rate | 38.3 MS/s (3 cycles a sample) | 3.000 cycles a sample, 38.33 MS/s | `+test=workload`, b4b40ae |
| Latency, symbol to first sample | at most 24 cycles, fixed in samples | 24 at a stream start, 20 to 22 later; no empty strobe of a DAC at the line rate | `+test=workload`, `+test=linerate`, b4b40ae |
| Core clock at slow corner with OCV | 8.695 ns | placed setup WNS +0.325 ns, TNS 0, ideal clocks | r08, b4b40ae |
| Hold at slow and fast | not negative | −0.475 ns at placement (SRAM port B hold, left to repair after the clock tree) | r08, b4b40ae |
| Cells | about 31,000 placed | 54,543 logic cells, 60,936 placed at `EQ_TAPS` = 4 | r08, b4b40ae |
| Utilization, revision A | near 46% at start, 48.6% at freeze | 60.3% of the trial outline | r08, b4b40ae |
| Scan | eight chains at 25 MHz | scan flip-flops swapped in; chains not stitched | next stage |
| Clock tree, routing, GDS | built | not run | next stage |
| Static IR drop | within 3% per rail | not run | next stage |
| Standby power | at most 15% of full load | not run | next stage |

## Status

The design is not signed off. The RTL is complete at full size, the bench
passes with its twelve runs, and the flow takes the design through global
placement on the trial floorplan in CI. What is closed and what is open:

- Closed: specification and interface (doc/), bit-exact reference model and
  cases (model/, tests/cases/), RTL of every unit, the self-checking bench
  (lock, design, bench and mutants of the sign-off command pass), constraints
  of both modes, floorplan, pin, power-grid and placement hooks, placed setup
  timing at the slow corner.
- Open: the design is about twice its planned size at `EQ_TAPS` = 4, so the
  trial outline is over its utilization bound (listed in signoff/pending);
  scan stitching, clock trees, routing, GDS and the full sign-off run are not
  done; hold at the SRAM inputs waits for the clock tree; the four-state
  Icarus run of the bench fails in three runs (lms, collisions, resets) and
  is not traced yet; reset assertion through flip-flops to the memory pins
  and into the other clock domain is not timed yet (spec section 8 requires
  it; listed in signoff/pending); mutation testing passes its bars (28 of 30,
  18 of 20 in control logic) with four survivors judged unreachable from the
  ports: two BIST-time port A enables, a sign-extension bit and a clock
  enable that only saves power.

The design is one flat level, so flat timing across a hierarchy does not
apply.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command is `make ci`. It runs `signoff run signoff/mersing_exc.toml
--only lock,design,bench,mutants`, synthesis, floorplan and placement, the
project's placed-design and floorplan checks, and `signoff run --early` on the
placed database. Other targets:

| Target | Does |
|---|---|
| `make synth floorplan place` | the flow stages, each rebuilt only when its inputs' content changes |
| `make checks` | the placed-design and floorplan checks |
| `make report-placed` | cell counts and worst paths of the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make faults` | the planted faults of the project's own checks |
| `python3 model/gen_cases.py` | regenerates tests/cases from the model |

## Layout of the repository

| Folder | Holds |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | generated bench inputs and expected data |
| flow/ | ORFS configuration, SDC of both modes, hook scripts |
| scripts/ | the project's own checks and CI steps |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, constraints, integration notes, review table, model |
| runs/ | table and records of flow runs, placement picture |
