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

![Routed revision A (r22)](runs/layout.png)

The picture shows the cells of the routed revision A of run r22: the two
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

Release 1.0 is commit c061312. Its figures come from run r22, one
`make -j2 signoff` of that commit from a clean clone with an empty build
folder (runs/release_r22.rst): the whole `signoff run` of each revision and
the project's own scripts on each final database. Later commits change
only documents, run records and the list of open items.

| Target | Specification | Revision A | Revision B | Source |
|---|---|---|---|---|
| Output rate | 38.3 MS/s (3 cycles a sample) | 3.000 cycles a sample, 38.34 MS/s | same netlist | `+test=workload` |
| Latency, symbol to first sample | at most 24 cycles, fixed in samples | 24 at a stream start, 20 to 22 later | same netlist | `+test=workload`, `+test=linerate` |
| Core clock at slow corner with OCV | 8.695 ns | setup WNS −0.039 ns on 1 endpoint (func, slow); recovery met | setup WNS −1.110 ns on 102 endpoints, TNS −41.9 ns | r22 sign-off |
| Hold at slow and fast | not negative | +0.047 ns (fast) | +0.035 ns (fast) | r22 sign-off |
| Slew and capacitance | Liberty's limits | 34 slew and 8 capacitance misses at slow, 2 BIST enable pins of `gain_ram3` at typical | 59 slew and 37 capacitance misses at slow | r22 sign-off |
| Clock port skew | 0.5 ns | 0.367 ns | 0.673 ns on 39 of 223 port registers | r22 sign-off |
| Clock-pin slew | 150 ps at typical | 78.2 ps | 69.3 ps | r22 sign-off |
| DRC, LVS | clean | clean (main rules of the kit; extra rules left out, as at a release) | clean | r22 sign-off |
| Kept-edge pins of B | A's coordinates | | 318 signal pins compared, PINS PASS | r22, `make signoff-revb` |
| Scan | eight chains at 25 MHz | 7 chains of 765 or 766 `clk` flip-flops, 1 of 104 `clk_axi`; flushed at full and at half `clk_axi` rate | same chains, flushed | r22, `make scan-sim`, `make revb-scan-sim` |
| Outline | 1.5:1 (A), 1.35:1 (B) | 2,228.30 x 1,485.54 um | 2,005.47 x 1,485.54 um | r22 sign-off goals |
| Utilization | 48.6% (A), 54% (B) at freeze | 49% placed, 53.0% routed | 58.9% routed | r22 |
| Static IR drop | within 3% per rail | 0.050% | 0.058% | r22 sign-off |
| Standby power | at most 15% of full load | 12.42% (8.40 of 67.63 mW of standard cells, typical) | 11.78% (7.98 of 67.79 mW) | r22, `make standby-power`, `make revb-standby-power` |
| Workload power | | 44.61 mW | 44.50 mW | r22 sign-off |
| `clk` tree at slow | | insertion 2.55 to 3.35 ns (mean 3.12), skew 0.806 ns; `clk_axi` mean 3.05 ns | insertion 2.81 to 3.87 ns (mean 3.54), skew 1.066 ns; `clk_axi` mean 2.97 ns | r22, `make report-clocks` |

## Status

Release 1.0 is marked at commit c061312, and neither revision is signed
off. Revision A's whole `signoff run` in r22 gave SIGNOFF FAIL with 26
checks passed, slack and electrical open, and clocks failed only because
a pending row of r21 (clock-pin slew) no longer matched a miss. Revision
B's gave SIGNOFF FAIL with 26 passed, slack and clocks failed (clock port
skew, and two stale pending rows, hold and clock-pin slew) and electrical
open. Every open item stands in signoff/pending with its figure and cause;
the stale rows were removed after the run. The own scripts all passed in
the release run: scan shift, four-state check, standby ratio, clear arcs,
clock reports, views and the pin comparison.

- Closed: specification and interface (doc/), bit-exact reference model and
  cases, RTL of every unit at full size, the self-checking bench with its 12
  runs and a second bench with enable probes bound to the macro and clock
  gate cells (bench and coverage pass, 99.73% of lines and 99.08% of
  branches; the mutation bars pass). On r22, in both revisions: scan
  stitching with buffered scan ports, clock trees, routing, antennas, fill,
  GDS, DRC, LVS, IR drop, gate-level simulation, equivalence, RTL match,
  crossings, netlist structure, recovery, hold, clock-pin slew, the scan
  shift simulation and the four-state check; in revision A also the clock
  port skew; in revision B the frozen logic and pin order against revision
  A and the pin comparison.
- Open, revision A: setup −0.039 ns on one endpoint (`u_lms.entry_i[33]`
  to `gain_ram2` B_DIN[1], the read-modify-write adder's write data), 34
  slew and 8 capacitance misses at slow. Seven of the capacitance misses
  are read data pins of the middle row's gain tables (up to 79.2 fF against
  the macro's 64 fF), which the ECO left unbuffered; the cause is not
  traced yet.
- Open, revision B: setup −1.110 ns on 102 endpoints (the BIST select
  input to the macro enable registers, and the update engine's slot phase
  into the capture unit's walk registers across the middle row), 59 slew
  and 37 capacitance misses, and clock port skew 0.673 ns on 39 port
  registers, worst `u_bist_if.enable_seen[0]`.
- r22 moved length buffering from the routed ECO to the clock tree stage.
  The first ECO round now changes 359 cells instead of 2,773 and no longer
  sends crossing nets round the middle row (revision A after that round
  −1.109 ns, r21 −7.329 ns). Delay cells ahead of early unit clock gates
  balance the gated trees, and the tree script now splits branch nets
  whose register sinks all lie far from their driver.
- The delay cell ahead of each macro clock pin that the specification's
  read budget assumed was never inserted by this OpenROAD version (design
  review P14). It was dropped, the specification (section 11.2) now gives
  the budgets and the measured read paths without it, and hold repair
  meets the macros' input hold.
- Reset clear arcs: `make clear-arcs` passed in the release run (worst
  +0.616 ns, macro pins at the fast corner; +1.526 ns at slow), so its
  pending row was removed.
- Views: both revisions' views were built and read back in the release run
  (VIEWS PASS). The Liberty models are up to 0.38 ns (A) and 0.43 ns (B)
  optimistic at the inputs at the slow corner, since they carry no derate
  (doc/integration.rst, section 11.3).
- The sign-off command's lock check read N/A in r22, because the clean
  clone had no lock folder beside it. `signoff lock` passes in the
  project's checkout.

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
