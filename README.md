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

![Spare cell clusters of release 1.2](doc/images/spare_cells.png)

## Status

**Release 1.2 at commit ff47787, signed off.** Release 1.2 is release 1.1 with 1,020 spare
cells in its base layers, so that a later fix can be made in the metal and via layers alone. Its
function is still revision 2 (`ID` 0x4B4C4D32). The spare cells sit in 42 clusters: 30 over the
register bank, the SPI port, the zone scheduler and the framer's control, and 12 over the
datapath. Each holds scan flops with reset, inverters, a buffer, NAND, NOR, AOI, OAI, mux, XOR and
tie-high cells, and the control clusters also a delay cell. Every input is tied low by the
cluster's own tie cells and every output is open, so a spare flop is clocked low and held in
reset. The stage (`flow/spare.tcl`) runs on release 1.1's final database with every start cell
locked: no start cell moved, removed or resized, and while the tie nets were routed every start
net was held, except 81 on the pins of nine spare cells that found no free place. The router moved
4 of those, none of them a clock net. `doc/images/spare_cells.png` shows the clusters, and
`make spare-find` lists the free spares near a register.

`make signoff` from a clean clone (run 017, at ff47787; the later commits change documents and
records only) rebuilt releases 1.0 and 1.1 bit for bit against the DEF checksums in `runs/` and
ended SIGNOFF PASS at the `kleve-spare` configuration with 29 checks passed, `frozen` against
release 1.1 included. The shift power variant, the IR maps, the project's own checks on the
release 1.2 layout and the timing with the metal fill all passed. The release run (run 018,
`signoff run --release` on the run 017 build) ended SIGNOFF PASS with 31 checks passed, the lock and the recorded figures included. Nothing is listed in
`signoff/pending`. Every figure below is from run 017 unless the table says otherwise.

What changed since release 1.1:

- `flow/spare.tcl`, the spare cell stage, and `signoff/kleve_spare.toml`, its sign-off with
  `[frozen]` against release 1.1 and the goals of the plan (1,020 cells at most, no start cell
  moved, removed or resized, at most 226 nets rerouted),
- the own checks leave held spare flops out of the chain count (`scripts/spare_cells.tcl`), and
  the floorplan and chain check also runs on the final DEF; both are seen to fail on a
  functional flop taken out of its chain and on a spare flop whose clock is wired in,
- `eco/bench.patch` adds a unit bench of the revision 2 register bank, which checks `STATUS` and
  `REJECT_ZONE` each against the specification's same-cycle rule and fails on a design in which
  both let the clearing write win (`make eco-unit`, `make eco-unit-bad`, both in CI),
- CI runs its steps four at a time,
- the plan's section on the spare cells, the review table's findings P1 to P11, and the
  verification plan and integration notes for release 1.2.

Releases 1.0 and 1.1 are rebuilt by the same `make`: their databases are the stages before
the spare cells. `make signoff` compares their DEFs with `runs/release_defs.sha256` instead of
signing them off again; `make views-1.1`, `make signoff-1.1`, `make views-1.0` and `make
signoff-1.0` build their views and run their own sign-off.

| Target (specification) | Limit | Measured, release 1.2 (release 1.1) | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 137.5 MHz (7.272 ns) | +0.514 ns worst slack, func (+0.515) | 017 |
| Hold at fast, every mode | 0 ns | +0.131 ns func, shift and capture (+0.131) | 017 |
| Setup and hold with the metal fill (grounded, flow Liberty) | 0 ns | every mode and corner positive; func setup at slow +0.200 ns (+0.198) | 017, own check |
| Clock uncertainty | 0.22 ns setup, 50 ps hold | in the SDC of every mode (sdc check) | 017 |
| Input delay, DDR | 4.0 ns max, 1.0 ns min per edge | both edges timed, slack met | 017 |
| Output delay | 6.0 ns max, held 1.0 ns, 8 pF | timed against `out_clk`, slack met | 017 |
| SPI input and output delay | 40% of the period | inputs from the falling edge, output from the rising edge, slack met | 017 |
| Functional insertion from the pad | 3.5 ns | 2.703 ns slow, 1.363 ns fast (2.702, 1.363) | 017, own check |
| Functional skew | 0.6 ns | 0.186 ns slow, 0.261 ns fast (0.494 and 0.403 ns from the earliest early arrival; 0.493 and 0.403 before) | 017, own check |
| Scan shift at 25 MHz through the clock pad | timed | +2.471 ns setup slow, +0.131 ns hold fast (same) | 017 |
| Port skew at port registers, every mode | 3% of the period or 0.5 ns, the larger | met, chain ends listed as clocked apart by the stagger | 017 |
| Scan chains | 8, balanced within 5% | 611 to 622 flops (1.8%); all eight shift in simulation of the final netlist; 72 spare flops held outside | 017, own check |
| Shift-window separation | 2 ns at both corners | 2.15 ns fast, 5.06 ns slow (same) | 017, own check |
| Hold buffers | under 8% of cell area | 1.71% (1.74%; the spare cells add area, no hold buffer) | 017, own check |
| Static IR drop, functional workload | 2% per rail at 1.25 times the workload power (1.6% at 1.0) | 0.545% VDD, 0.524% VSS at 84.96 mW (0.68% and 0.66% at 1.25 times) (0.545% and 0.499%) | 017 |
| Static IR drop, shift workload | 2% per rail at 1.25 times the shift power (1.6% at 1.0) | 0.210% VDD, 0.198% VSS at 46.9 mW (same) | 017 |
| Leakage at the typical corner | no limit | 9.75 uW at the functional workload (9.60 uW) | 017 |
| Core supply pads | 5 VDD, 5 VSS, one of each per edge | 5 and 5: north, east, west one pair, south two | 017, own check |
| Die | square, core at 53% | 2,341 um square (5.48 mm2); 51.3% placed | 017 |
| DRC and LVS | clean | DRC clean with density, LVS clean, on the GDS with seal ring and fill | 017 |
| Throughput | 25 MS/s per line | 25.0 (`bench_line_msps`) | 017 |
| Mutants | 85% caught | 26 of 30 (86.7%), control draw 20 of 20, on the revision 2 copy (same) | 017 |
| Cells | about 31,000 (62,000 ceiling) | 34,624 synthesized for release 1.0, 66 added by the ECO of 1.1 and 1,020 spare cells in 1.2; the revision 2 reference synthesizes to 34,825 | 017 |
| Spare cells (goals of `kleve_spare.toml`) | 1,020 at most; no start cell moved, removed or resized; 226 nets rerouted at most | 1,020 added (sign-off counts 978; all 1,020 are in its netlist, and which 42 its count leaves out was not found), 0 moved, removed or resized, 220 nets rerouted (216 tie nets and 4 start nets) | 017 |

Static drop is linear in current, so the drop at 1.25 times the workload power is 1.25 times
the figure at 1.0, which the limits file bounds at 1.6%.

Margins that stay thin, before and after the spare cells (run 015 for release 1.1, run 017 for 1.2):

- the shift windows at the fast corner are 2.15 ns apart, against 2.0 ns (2.15 ns after),
- functional skew taken from the earliest early arrival is 0.493 ns at slow, against 0.6 ns (0.494 ns after),
- hold at fast is +0.131 ns in every mode, on the scan path between two synchronizer stages (+0.131 ns),
- func setup at slow keeps +0.198 ns with the metal fill taken as grounded shapes (+0.200 ns after).

Open and not covered:

- The functional drop on VSS rose from 0.499% to 0.524% at the same MAC array flop; the cause of the
  0.3 mV was not found (run 017 record).
- Nine spare cells (seven flops and two mux2) keep a start wire over a pin, and the four start nets
  that the router moved to reach them were rerouted, not held.
- The chip-level revision 2 bench still passes a design in which both clears win; only the unit
  bench fails on it, and the unit bench places its events by the register bank's acknowledge edge.
- Crosstalk, the fill's effect at the typical corner, simultaneous switching of the output pads,
  the package and the board, and anything that needs silicon.

## Building and testing

The test command is `make ci`, which `.ci/run` calls with four jobs side by side: synthesis,
floorplan and pad ring, macros, power grid, scan swap, global placement and scan stitching; the
floorplan and chain check, the check that the chain ends match the sign-off's list, and the pin
table check; equivalence of the stitched netlist with the RTL; the early sign-off of the
constraints in every mode; the bench in the four-state simulator; the sign-off's lock, design,
bench, coverage and mutant checks; the lock, design and bench checks of the revision 2 copy
(`make eco-function`); and the unit bench of the revision 2 register bank, also on its bad
input (`make eco-unit`, `make eco-unit-bad`). From a clean clone with an empty home folder it
took 13.8 minutes at ff47787 and 14.3 minutes at 0612ebe (11 steps passed, each time beside a
sign-off run on other cores), against 26.7 minutes for the nine serial steps of release 1.1.

`make` builds the hand-off views of release 1.2 under `build/views/`: the netlists, the GDS
with seal ring and fill, the LEF, the SDC of each mode, and Liberty and SPEF for each corner.
On the way it builds release 1.0's layout, the revision 2 copy and its reference synthesis, the
two ECO stages of release 1.1 (`make eco-edit`, `make eco`) and the spare cell stage
(`make spare`). `make signoff` rebuilds everything that is out of date, compares the DEFs of
releases 1.0 and 1.1 with the checksums in `runs/release_defs.sha256` (`make
check-release-defs`), and runs the whole sign-off of release 1.2 (writing its figures to
`runs/signoff.csv`), then power and IR of the shift workload, the IR maps, the project's own
checks (scan shift through every chain, outputs known after reset, clock insertion, skew and
stagger, hold buffers, pad ring, and the floorplan and chain check on the final DEF) and the
timing with the metal fill, all on the release 1.2 layout. `make views-1.1`, `make signoff-1.1`,
`make views-1.0` and `make signoff-1.0` do the same for the earlier releases; they are signed off
again only when a script that they use changes. `make own-checks-bad` and `make fill-timing-bad`
show those checks failing on bad inputs, `make spare-picture` draws the spare clusters, and
`make spare-find` lists the free spares of a type near a register or a point. The run time
depends on the machine: from a clean clone `make signoff` took about 1 hour 55 minutes in run
017, whose sign-off step was started twice (`FLOW_THREADS=7` on cores 0 to 6; the default is 4
threads on cores 0 to 3).

The project needs the machine's `signoff` command (version 1.6d), which is the sign-off, and
the synthesis, layout, simulation and equivalence programs that `tools/README.rst` lists with
their versions and steps. Outputs go to `build/`, which may be a link to a cache folder.

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, integration notes and pin order, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench, scan and reset benches |
| `constraints/` | SDC for the func, shift and capture modes |
| `flow/` | layout stages in Tcl, settings by stage, the two ECO stages, the spare cell stage, GDS and metal fill scripts |
| `eco/` | the revision 2 change of RTL, model and bench, as patches |
| `scripts/` | floorplan, chain end, pin table and final layout checks, scan shift run, fill timing, IR maps, ECO and spare pictures, spare look-up |
| `signoff/` | sign-off configurations of the three releases and their common part, locked limits, pending items |
| `tools/` | tool-specific make includes and scripts |
| `tests/cases/` | bad inputs on which the project's own checks and the unit bench are seen to fail |
| `runs/` | table of runs, a record of each run that decided something, report excerpts, DEF checksums of the releases |
