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

![Routed revision A (r26)](runs/layout.png)

The picture shows the cells of the routed revision A of run r26: the two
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

The figures below come from runs r24 and r26 (runs/eco_r24.rst and
runs/eco_r26.rst). r26 is commit 8fe4603 built from a clean clone: the
stages up to routing were built at commit 298b6b2, whose inputs to them are
the same, and the ECO, GDS, the whole `signoff run` of each revision and
the project's own scripts at 8fe4603. Revision B is signed off in r26
(SIGNOFF PASS). Revision A is not: its setup misses by 0.046 ns on two
endpoints. Release 1.0 is commit c061312, run r22 (runs/release_r22.rst).

| Target | Specification | Revision A | Revision B | Source |
|---|---|---|---|---|
| Output rate | 38.3 MS/s (3 cycles a sample) | 3.000 cycles a sample, 38.34 MS/s | same netlist | `+test=workload` |
| Latency, symbol to first sample | at most 24 cycles, fixed in samples | 24 at a stream start, 20 to 22 later | same netlist | `+test=workload`, `+test=linerate` |
| Core clock at slow corner with OCV | 8.695 ns | setup WNS −0.046 ns on 2 endpoints (func, slow), TNS −0.076 ns; recovery met | setup WNS +0.049 ns | r26 sign-off |
| Hold at slow and fast | not negative | +0.032 ns | +0.034 ns | r26 sign-off |
| Slew and capacitance | Liberty's limits | met at every corner | met at every corner | r26 sign-off |
| Clock port skew | 0.5 ns | 0.339 ns | 0.310 ns | r26 sign-off |
| Clock-pin slew | 150 ps at typical | 75.5 ps | 67.9 ps | r26 sign-off |
| DRC, LVS | clean | clean (main rules of the kit; extra rules left out, as at a release) | clean | r26 sign-off |
| Kept-edge pins of B | A's coordinates | | 318 signal pins compared, PINS PASS | r26, `make signoff-revb` |
| Scan | eight chains at 25 MHz | 7 chains of 765 or 766 `clk` flip-flops, 1 of 104 `clk_axi`; flushed at full and at half `clk_axi` rate | same chains, flushed | r26, `make scan-sim`, `make revb-scan-sim` |
| Outline | 1.5:1 (A), 1.35:1 (B) | 2,228.30 x 1,485.54 um | 2,005.47 x 1,485.54 um | r26 sign-off goals |
| Utilization | 48.6% (A), 54% (B) at freeze | 53.4% routed (68,740 cells) | 59.4% routed (68,923 cells) | r26 sign-off |
| Static IR drop | within 3% per rail | 0.049% | 0.060% | r26 sign-off |
| Standby power | at most 15% of full load | 12.50% (8.49 of 67.87 mW of standard cells, typical) | 11.96% (8.15 of 68.14 mW) | r26, `make standby-power`, `make revb-standby-power` |
| Workload power | | 44.79 mW | 44.78 mW | r26 sign-off |
| `clk` tree at slow | | insertion 2.87 to 3.55 ns (mean 3.22), skew 0.683 ns; `clk_axi` mean 3.05 ns | insertion 3.40 to 3.88 ns (mean 3.60), skew 0.480 ns; `clk_axi` mean 3.58 ns | r26, `make report-clocks` |

## Status

Revision B is signed off: its whole `signoff run` in r26 gave SIGNOFF PASS
with 30 checks passed, and its own scripts passed. Revision A is not signed
off: its `signoff run` in r26 gave SIGNOFF OPEN with 29 checks passed and
slack open, on two endpoints at −0.046 ns, which signoff/pending lists with
its cause. Every other check of revision A passed, among them electrical,
clocks, hold, recovery, DRC, LVS and IR drop, and so did its own scripts.

- Closed: specification and interface (doc/), bit-exact reference model and
  cases, RTL of every unit at full size, the self-checking bench with its 12
  runs and a second bench with enable probes bound to the macro and clock
  gate cells (bench and coverage pass, the mutation bars pass). On r26, in
  both revisions: scan stitching with buffered scan ports, clock trees with
  clock port skew and clock-pin slew met, routing, antennas, fill, GDS,
  DRC, LVS, IR drop, slew and capacitance, gate-level simulation,
  equivalence, RTL match, crossings, netlist structure, recovery, hold, the
  scan shift simulation, the four-state check and the standby ratio; in
  revision B also setup, the frozen logic and pin order against revision A
  and the pin comparison.
- Open, revision A: setup −0.046 ns on 2 endpoints, the read-modify-write
  adder's data into `gain_ram1` and `gain_ram3` B_DIN[4]. Six delay cells
  that the clock tree stage's hold repair put in for the memory's data
  input hold lie on the path (4.1 ns), and the ECO's setup repair, which
  removes no buffer, leaves them there.
- The ECO holds memory outputs to 90% of their capacitance limit, since
  the timer's violator list leaves out misses under about 1 fF, holds
  memory inputs to the typical corner's slew limit, buffers far loads
  behind a strongest driver, and keeps a 0.1 ns setup margin in setup and
  hold repair. These changes cleared every electrical miss of r24 in both
  revisions and revision B's setup.
- The delay cell ahead of each macro clock pin that the specification's
  read budget assumed was never inserted by this OpenROAD version (design
  review P14). It was dropped, the specification (section 11.2) gives the
  budgets and the measured read paths without it, and hold repair meets the
  macros' input hold.
- Views: both revisions' views were built and read back in r26. The
  Liberty models are optimistic at the inputs at the slow corner, since
  they carry no derate (doc/integration.rst, section 11.3).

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
