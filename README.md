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

**Release 1.1 at commit 2451d13, signed off.** Release 1.1 is revision 2 of the chip: release 1.0
with the register `REJECT_ZONE` (0x0B), which names the schedule entry rejected last and why,
and `ID` 0x4B4C4D32. Nothing else changes at the ports. It was made as a functional ECO on the
routed database of release 1.0, without a new synthesis or layout: 66 cells added (estimate
70), no start cell moved, removed or resized, ports, pins, outline and the clock tree's cells
unchanged (its leaf nets took the ten new flops). `doc/images/eco_cells.png` shows the added
cells around the register bank.
`make signoff` from a clean clone (run 015, at 7002b00; 2451d13 only stops the ECO stage from
leaving its dont_touch marks in the database, and gives the same DEF) rebuilt release 1.0's database and the ECO and ended
SIGNOFF PASS at the `kleve-eco` configuration with 29 checks passed, `frozen` included; the shift
power variant, the IR maps, the project's own checks on the ECO layout and the timing with the
metal fill all passed. The release run (run 016, `signoff run --release` on the run 015 build) ended SIGNOFF PASS with
31 checks passed, the lock and the recorded figures included. Nothing is listed in
`signoff/pending`. Every figure below is from run 015 unless the table says otherwise.

What changed since release 1.0:

- the interface specification's revision 2 (`REJECT_ZONE`, `ID`, which revision does what),
- `eco/rtl.patch` and `eco/bench.patch`, the revision 2 RTL, model and bench, applied to a copy
  under `build/eco/src` (the RTL, tests, constraints and layout scripts of release 1.0 are
  unchanged),
- `flow/eco_edit.tcl` and `flow/eco_route.tcl`, the ECO stages on release 1.0's final database,
  and `signoff/kleve_eco.toml`, its sign-off with `[frozen]` against release 1.0,
- the plan's section on the ECO, the review table's ECO findings, and the verification plan's
  revision 2 section.

Release 1.0 is rebuilt by the same `make`: its database is the ECO's start, and
`make views-1.0` and `make signoff-1.0` build its views and run its own sign-off
(`signoff/kleve.toml`). Run 015 ran that too: SIGNOFF PASS with 28 checks, every figure equal
to `runs/signoff.csv`.

| Target (specification) | Limit | Measured, release 1.1 (release 1.0) | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 137.5 MHz (7.272 ns) | +0.515 ns worst slack, func (+0.516, recovery into the `out_clk` register) | 015 |
| Hold at fast, every mode | 0 ns | +0.131 ns func, shift and capture (+0.131) | 015 |
| Setup and hold with the metal fill (grounded, flow Liberty) | 0 ns | every mode and corner positive; func setup at slow +0.198 ns (0.204 ns less than without fill) (same) | 015, own check |
| Clock uncertainty | 0.22 ns setup, 50 ps hold | in the SDC of every mode (sdc check) | 015 |
| Input delay, DDR | 4.0 ns max, 1.0 ns min per edge | both edges timed, slack met | 015 |
| Output delay | 6.0 ns max, held 1.0 ns, 8 pF | timed against `out_clk`, slack met | 015 |
| SPI input and output delay | 40% of the period | inputs from the falling edge, output from the rising edge, slack met | 015 |
| Functional insertion from the pad | 3.5 ns | 2.702 ns slow, 1.363 ns fast (same) | 015, own check |
| Functional skew | 0.6 ns | 0.185 ns slow, 0.261 ns fast (0.493 and 0.403 ns from the earliest early arrival) (same) | 015, own check |
| Scan shift at 25 MHz through the clock pad | timed | +2.471 ns setup slow, +0.131 ns hold fast (same) | 015 |
| Port skew at port registers, every mode | 3% of the period or 0.5 ns, the larger | met, chain ends listed as clocked apart by the stagger | 015 |
| Scan chains | 8, balanced within 5% | 611 to 622 flops (1.8%); all eight shift in simulation of the ECO netlist | 015, own check |
| Shift-window separation | 2 ns at both corners | 2.15 ns fast, 5.06 ns slow (same) | 015, own check |
| Hold buffers | under 8% of cell area | 1.74% (same; the ECO added none) | 015, own check |
| Static IR drop, functional workload | 2% per rail at 1.25 times the workload power (1.6% at 1.0) | 0.545% VDD, 0.499% VSS at 84.9 mW (0.68% and 0.62% at 1.25 times) (same) | 015 |
| Static IR drop, shift workload | 2% per rail at 1.25 times the shift power (1.6% at 1.0) | 0.210% VDD, 0.198% VSS at 46.9 mW (0.26% and 0.25% at 1.25 times) (0.209% and 0.198% at 46.8 mW) | 015 |
| Core supply pads | 5 VDD, 5 VSS, one of each per edge | 5 and 5: north, east, west one pair, south two | 015, own check |
| Die | square, core at 53% | 2,341 um square (5.48 mm2); 50.8% placed | 015 |
| DRC and LVS | clean | DRC clean with density, LVS clean, on the GDS with seal ring and fill | 015 |
| Throughput | 25 MS/s per line | 25.0 (`bench_line_msps`) | 015 |
| Mutants | 85% caught | 26 of 30 (86.7%), control draw 20 of 20, on the revision 2 copy; every mutant of the new logic caught (26 of 30 for release 1.0) | 015 |
| Cells | about 31,000 (62,000 ceiling) | 34,624 synthesized for release 1.0, and 66 added by the ECO; the revision 2 reference synthesizes to 34,825 | 015 |
| ECO (goals of `kleve_eco.toml`) | no start cell moved; at most 140 cells added (twice the estimate of 70) | 0 moved, 66 added, 0 removed, 0 resized, 148 nets rerouted | 015 |

Static drop is linear in current, so the drop at 1.25 times the workload power is 1.25 times
the figure at 1.0, which the limits file bounds at 1.6%.

Margins that stay thin, before and after the ECO (run 013 for release 1.0, run 015 for 1.1):

- the shift windows at the fast corner are 2.15 ns apart, against 2.0 ns (2.15 ns after the ECO),
- functional skew taken from the earliest early arrival is 0.493 ns at slow, against 0.6 ns (0.493 ns after),
- hold at fast is +0.131 ns in every mode, on the scan path between two synchronizer stages (+0.131 ns),
- func setup at slow keeps +0.198 ns with the metal fill taken as grounded shapes (+0.198 ns after).

Not covered: crosstalk, the fill's effect at the typical corner, simultaneous switching of the
output pads, the package and the board, and anything that needs silicon.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: synthesis, floorplan and pad ring,
macros, power grid, scan swap, global placement and scan stitching; the floorplan and chain
check, the check that the chain ends match the sign-off's list, and the pin table check;
equivalence of the stitched netlist with the RTL; the early sign-off of the constraints in
every mode; the bench in the four-state simulator; the sign-off's lock, design, bench,
coverage and mutant checks; and the lock, design and bench checks of the revision 2 copy
(`make eco-function`).

`make` builds the hand-off views of release 1.1 under `build/views/`: the netlists, the GDS
with seal ring and fill, the LEF, the SDC of each mode, and Liberty and SPEF for each corner.
On the way it builds release 1.0's layout, the revision 2 copy and its reference synthesis, and
the two ECO stages (`make eco-edit`, `make eco`). `make signoff` rebuilds everything that is out
of date and runs the whole sign-off of the ECO layout (writing its figures to
`runs/signoff.csv`), then power and IR of the shift workload, the IR maps, the project's own
checks (scan shift through every chain, outputs known after reset, clock insertion, skew and
stagger, hold buffers, pad ring) and the timing with the metal fill, all on the ECO layout.
`make views-1.0` and `make signoff-1.0` do the same for release 1.0. `make own-checks-bad` and
`make fill-timing-bad` show those checks failing on bad inputs, and `make eco-picture` draws the
cells that the ECO added. The run time depends on the machine: from a clean clone `make signoff`
took 64 minutes with 12 threads for release 1.0 in run 013, and 108 minutes on a slower machine
(50 of them in DRC). Run 015 took about three hours of wall time for both releases side by side on 15 cores shared
with other work (`FLOW_THREADS=8`, and 7 for release 1.0; the default is 4 threads on cores 0 to 3).

The project needs the machine's `signoff` command (version 1.6d), which is the sign-off, and
the synthesis, layout, simulation and equivalence programs that `tools/README.rst` lists with
their versions and steps. Outputs go to `build/`, which may be a link to a cache folder.

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, integration notes and pin order, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench, scan and reset benches |
| `constraints/` | SDC for the func, shift and capture modes |
| `flow/` | layout stages in Tcl, settings by stage, the two ECO stages, GDS and metal fill scripts |
| `eco/` | the revision 2 change of RTL, model and bench, as patches |
| `scripts/` | floorplan, chain end, pin table and final layout checks, scan shift run, fill timing, IR maps, ECO picture |
| `signoff/` | sign-off configurations of both releases and their common part, locked limits, pending items |
| `tools/` | tool-specific make includes and scripts |
| `tests/cases/` | bad inputs on which the project's own checks are seen to fail |
| `runs/` | table of runs, a record of each run that decided something, report excerpts |
