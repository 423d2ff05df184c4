# Kleve-MLD

Kleve-MLD is a four-line ultrasound quadrature demodulator in IHP SG13G2. It takes four
interleaved lines of 14-bit RF samples at up to 25 MS/s each on a 16-bit DDR port, mixes each
line to baseband with its own NCO, filters and decimates it by 4 to 8 in a 16-tap polyphase
filter whose parameters follow a depth profile of up to 256 zones, and sends 16-bit I/Q pairs
in line-interleaved bursts on a 16-bit output port with a forwarded clock. An SPI port reaches
the registers and the schedule and coefficient memories. The chip is one flat level, `kleve`
(top `kleve_chip`), with a 67-pad ring, seven SRAMs and about 35,000 cells, clocked at
137.5 MHz, with full scan in eight chains on four staggered shift clocks.

![Routed layout](doc/images/kleve_routed.png)

## Status

**Release 1.0 at commit 8bf5365, signed off.** `make signoff` from a clean clone of that
commit (run 013) ended SIGNOFF PASS at the `kleve` level with 28 checks passed, and the shift
power variant, the IR maps, the project's own checks and the timing with the metal fill all
passed in the same run. The release run on the same build (run 014, `signoff run --release`,
at commit d027ea7, which adds only records and pictures) ended SIGNOFF PASS with 30 checks passed, the lock
and the recorded figures included. Nothing is listed in `signoff/pending`. The RTL is frozen at
commit 3970bcd (see the plan), and the layout flow, constraints and tests have changed since, as
`runs/` records. Every figure below is from run 013 unless the table says otherwise.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 137.5 MHz (7.272 ns) | +0.516 (recovery into the `out_clk` register; setup +0.595) ns worst slack, func | 013 |
| Hold at fast, every mode | 0 ns | +0.131 ns func, shift and capture | 013 |
| Setup and hold with the metal fill (grounded, flow Liberty) | 0 ns | every mode and corner positive; func setup at slow +0.198 ns (0.205 ns less than without fill) | 013, own check |
| Clock uncertainty | 0.22 ns setup, 50 ps hold | in the SDC of every mode (sdc check) | 013 |
| Input delay, DDR | 4.0 ns max, 1.0 ns min per edge | both edges timed, slack met | 013 |
| Output delay | 6.0 ns max, held 1.0 ns, 8 pF | timed against `out_clk`, slack met | 013 |
| SPI input and output delay | 40% of the period | inputs from the falling edge, output from the rising edge, slack met | 013 |
| Functional insertion from the pad | 3.5 ns | 2.702 ns slow, 1.363 ns fast | 013, own check |
| Functional skew | 0.6 ns | 0.185 ns slow, 0.261 ns fast (0.493 and 0.403 ns from the earliest early arrival) | 013, own check |
| Scan shift at 25 MHz through the clock pad | timed | +2.471 ns setup slow, +0.131 ns hold fast | 013 |
| Port skew at port registers, every mode | 3% of the period or 0.5 ns, the larger | met, chain ends listed as clocked apart by the stagger | 013 |
| Scan chains | 8, balanced within 5% | 611 to 614 flops (0.5%); all eight shift in simulation of the final netlist | 013, own check |
| Shift-window separation | 2 ns at both corners | 2.15 ns fast, 5.06 ns slow | 013, own check |
| Hold buffers | under 8% of cell area | 1.74% | 013, own check |
| Static IR drop, functional workload | 2% per rail at 1.25 times the workload power (1.6% at 1.0) | 0.545% VDD, 0.499% VSS at 84.9 mW (0.68% and 0.62% at 1.25 times) | 013 |
| Static IR drop, shift workload | 2% per rail at 1.25 times the shift power (1.6% at 1.0) | 0.209% VDD, 0.198% VSS at 46.8 mW (0.26% and 0.25% at 1.25 times) | 013 |
| Core supply pads | 5 VDD, 5 VSS, one of each per edge | 5 and 5: north, east, west one pair, south two | 013, own check |
| Die | square, core at 53% | 2,341 um square (5.48 mm2); 52.7% estimated, 50.7% placed | 013 |
| DRC and LVS | clean | DRC clean with density, LVS clean, on the GDS with seal ring and fill | 013 |
| Throughput | 25 MS/s per line | 25.0 (`bench_line_msps`) | 013 |
| Mutants | 85% caught | 26 of 30 (86.7%), control draw 20 of 20 | 013 |
| Cells | about 31,000 (62,000 ceiling) | 34,624 synthesized; six MAC columns, the least that carries 25 MS/s per line (five would give 21.5) | 013 |

Static drop is linear in current, so the drop at 1.25 times the workload power is 1.25 times
the figure at 1.0, which the limits file bounds at 1.6%.

Margins that stay thin in run 013:

- the shift windows at the fast corner are 2.15 ns apart, against 2.0 ns,
- functional skew taken from the earliest early arrival is 0.493 ns at slow, against 0.6 ns,
- hold at fast is +0.131 ns in every mode, on the scan path between two synchronizer stages,
- func setup at slow keeps +0.198 ns with the metal fill taken as grounded shapes.

Flat timing is the sign-off's own,
since the design has one level. The IR maps of both workloads are in `doc/images/`
(`ir_VDD_func.png`, `ir_VSS_func.png`, `ir_VDD_shift.png`, `ir_VSS_shift.png`), and the
integration notes (`doc/integration.rst`) give the pin order, port budgets, reset and test
sequences and the hand-off views.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: synthesis, floorplan and pad ring,
macros, power grid, scan swap, global placement and scan stitching; the floorplan and chain
check, the check that the chain ends match the sign-off's list, and the pin table check;
equivalence of the stitched netlist with the RTL; the early sign-off of the constraints in
every mode; the bench in the four-state simulator; and the sign-off's lock, design, bench,
coverage and mutant checks. `make` builds the hand-off views under `build/views/`: the
netlists, the GDS with seal ring and fill, the LEF, the SDC of each mode, and Liberty and SPEF
for each corner. `make signoff` rebuilds everything that is out of date and runs the whole
sign-off on the final layout (writing its figures to `runs/signoff.csv`), then power and IR of
the shift workload, the IR maps, the project's own checks (scan shift through every chain,
outputs known after reset, clock insertion, skew and stagger, hold buffers, pad ring) and the
timing with the metal fill. `make own-checks-bad` and `make fill-timing-bad` show those checks
failing on bad inputs. From a clean clone `make signoff` took 64 minutes with 12 threads in run 013
(`FLOW_THREADS=12 FLOW_CPUS=0-11`; the default is 4 threads on cores 0 to 3).

The project needs the machine's `signoff` command (version 1.6d), which is the sign-off, and
the synthesis, layout, simulation and equivalence programs that `tools/README.rst` lists with
their versions and steps. Outputs go to `build/`, which may be a link to a cache folder.

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, integration notes and pin order, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench, scan and reset benches |
| `constraints/` | SDC for the func, shift and capture modes |
| `flow/` | layout stages in Tcl, settings by stage, GDS and metal fill scripts |
| `scripts/` | floorplan, chain end, pin table and final layout checks, scan shift run, fill timing, IR maps |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tools/` | tool-specific make includes and scripts |
| `tests/cases/` | bad inputs on which the project's own checks are seen to fail |
| `runs/` | table of runs, a record of each run that decided something, report excerpts |
