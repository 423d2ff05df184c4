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

![Nets of the revision 3 change in release 1.3](doc/images/metal_nets.png)

![Spare cell clusters of release 1.2](doc/images/spare_cells.png)

## Status

**Release 1.3 at commit 5478f49, signed off.** Release 1.3 is release 1.2 with the revision 3
change (`ID` 0x4B4C4D33) made in the metal and via layers alone: `REJECT_ZONE` now keeps the first
rejection since it was last cleared instead of the latest, and a rejection in the cycle of a
clearing write is still recorded. Release 1.2's base layers are reused as they are. Four spare
cells of cluster 10 (`spare_10_04_inv_1`, `spare_10_13_nor3_1`, `spare_10_15_a21oi_1`,
`spare_10_03_inv_1`) gate the load of the ten `REJECT_ZONE` flops, and `ID` bit 0 takes revision
1's read data bit, which is already 1 during a read of `ID`, so it needs no spare. The stage
(`flow/metal.tcl`) runs on release 1.2's final database with every cell locked, routes the 14
touched nets again on Metal1 to Metal4 with every other net held, and runs no placement, fill or
buffering. The picture above shows those nets by layer (Metal2 blue, Metal3 green, Metal4 purple)
with the used spares in red.

The masks that differ from release 1.2 are Metal1 to Metal5 and Via1 to Via4. New wires lie on
Metal1 to Metal4, and Metal5 and Via4 lose the old wires of two rerouted nets (`zone_reject_pulse`
and `reject_cause[1]`). Every base layer, TopMetal1, TopMetal2, TopVia1 and TopVia2 are unchanged,
fill and seal ring included: `make gds-diff` compares the two GDS files layer by layer and found 14
layer and datatype pairs differing, the drawing of Metal1 to Metal5 and Via1 to Via4 and the fill
of Metal1 to Metal5 (run 019).

`make signoff` from a clean clone (run 019, at 5478f49) rebuilt releases 1.0, 1.1 and 1.2 with
DEFs equal to the checksums in `runs/`, made release 1.3 and ended SIGNOFF PASS at the `kleve-metal`
configuration with 29 checks passed, `frozen` against release 1.2 included (base layers,
placement, clock tree, Cont and the top metals kept; 0 cells added, moved, removed or resized; 14
nets rerouted). The shift power variant, the IR maps, the project's own checks on the release 1.3
layout, the GDS layer comparison and the timing with the metal fill all passed. The release run
(run 020, `signoff run --release` on the run 019 build) ended SIGNOFF PASS with 31 checks passed,
the lock and the recorded figures included. The later commits add records, documents and
`scripts/changed_slack.py`, which reads sign-off's timing tables for the record, and change no
design, flow or check.
Nothing is listed in `signoff/pending`. Every figure below is from run 019 unless the table says
otherwise.

What changed since release 1.2:

- `eco/rtl_rev3.patch` and `eco/bench_rev3.patch`, the revision 3 RTL, model and benches, applied
  to a copy on top of revision 2's (`make metal-src`); the specification's revision table,
- `flow/metal.tcl`, the metal-only stage, and `signoff/kleve_metal.toml`, its sign-off with
  `[frozen]` against release 1.2 and the goals of the plan (no cell added, moved, removed or
  resized, at most 14 nets rerouted),
- `make gds-diff`, the layer-by-layer GDS comparison, seen to fail on a copy with one cell moved a
  site (`make gds-diff-bad`),
- the revision 3 bad inputs in CI: the chip bench fails on revision 2's latest-rejection rule with
  the new `ID` (`make metal-bench-bad`), and the unit bench in both simulators on a held rejection
  overwritten in the cycle of a register write (`make metal-unit-bad`),
- `make spare-find` no longer offers a used spare or one with another net's wire on a pin,
- the cause of sign-off's count of 978 added cells for release 1.2: the 42 spare tie-high cells,
  whose only pin is open, are not counted (a probe with one tie-high wired reads 979; plan and
  run 017 record corrected),
- the plan's section on revision 3, the review table's findings M1 to M6, and the verification
  plan and integration notes for release 1.3.

Releases 1.0, 1.1 and 1.2 are rebuilt by the same `make`: their databases are the stages before
the metal stage. `make signoff` compares their DEFs with `runs/release_defs.sha256` instead of
signing them off again; `make views-1.2`, `make signoff-1.2`, `make views-1.1`, `make
signoff-1.1`, `make views-1.0` and `make signoff-1.0` build their views and run their own
sign-off.

| Target (specification) | Limit | Measured, release 1.3 (release 1.2) | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 137.5 MHz (7.272 ns) | +0.514 ns worst slack, func (+0.514) | 019 |
| Hold at fast, every mode | 0 ns | +0.131 ns func, shift and capture (+0.131) | 019 |
| Revision 3 paths (sign-off, func) | 0 ns | `REJECT_ZONE` flops +2.641 ns setup at slow (+3.939), +0.310 ns hold at fast (same); `response_data[0]` +1.280 ns setup at slow (+1.318), +0.305 ns hold at fast (same) | 019 |
| Setup and hold with the metal fill (grounded, flow Liberty) | 0 ns | every mode and corner positive; func setup at slow +0.200 ns (+0.200) | 019, own check |
| Clock uncertainty | 0.22 ns setup, 50 ps hold | in the SDC of every mode (sdc check) | 019 |
| Input delay, DDR | 4.0 ns max, 1.0 ns min per edge | both edges timed, slack met | 019 |
| Output delay | 6.0 ns max, held 1.0 ns, 8 pF | timed against `out_clk`, slack met | 019 |
| SPI input and output delay | 40% of the period | inputs from the falling edge, output from the rising edge, slack met | 019 |
| Functional insertion from the pad | 3.5 ns | 2.703 ns slow, 1.363 ns fast (same) | 019, own check |
| Functional skew | 0.6 ns | 0.186 ns slow, 0.261 ns fast (0.494 and 0.403 ns from the earliest early arrival; same) | 019, own check |
| Scan shift at 25 MHz through the clock pad | timed | +2.471 ns setup slow, +0.131 ns hold fast (same) | 019 |
| Port skew at port registers, every mode | 3% of the period or 0.5 ns, the larger | met, chain ends listed as clocked apart by the stagger | 019 |
| Scan chains | 8, balanced within 5% | 611 to 622 flops (1.8%); all eight shift in simulation of the final netlist; 72 spare flops held outside | 019, own check |
| Shift-window separation | 2 ns at both corners | 2.15 ns fast, 5.06 ns slow (same) | 019, own check |
| Hold buffers | under 8% of cell area | 1.71% (same) | 019, own check |
| Static IR drop, functional workload | 2% per rail at 1.25 times the workload power (1.6% at 1.0) | 0.545% VDD, 0.524% VSS at 84.96 mW (0.68% and 0.66% at 1.25 times) (same) | 019 |
| Static IR drop, shift workload | 2% per rail at 1.25 times the shift power (1.6% at 1.0) | 0.210% VDD, 0.198% VSS at 46.9 mW (same) | 019 |
| Leakage at the typical corner | no limit | 9.75 uW at the functional workload (9.75 uW) | 019 |
| Core supply pads | 5 VDD, 5 VSS, one of each per edge | 5 and 5: north, east, west one pair, south two | 019, own check |
| Die | square, core at 53% | 2,341 um square (5.48 mm2); 51.3% placed | 019 |
| DRC and LVS | clean | DRC clean with density, LVS clean, on the GDS with seal ring and fill | 019 |
| Throughput | 25 MS/s per line | 25.0 (`bench_line_msps`) | 019 |
| Mutants | 85% caught | 26 of 30 (86.7%), control draw 20 of 20, on the revision 3 copy (same survivors) | 019 |
| Cells | about 31,000 (62,000 ceiling) | 34,624 synthesized for release 1.0, 66 added by the ECO of 1.1, 1,020 spare cells in 1.2 and none in 1.3, which uses 4 of the spares; the revision 3 reference synthesizes to 34,019 | 019 |
| Metal-only change (goals of `kleve_metal.toml`) | no cell added, moved, removed or resized; 14 nets rerouted at most | 0 added, moved, removed or resized; 14 nets rerouted (4 new, 5 start nets with changed pins, 1 removed, 4 tie nets) | 019 |

Static drop is linear in current, so the drop at 1.25 times the workload power is 1.25 times
the figure at 1.0, which the limits file bounds at 1.6%.

Margins that stay thin, before and after the change (run 017 for release 1.2, run 019 for 1.3):

- the shift windows at the fast corner are 2.15 ns apart, against 2.0 ns (2.15 ns after),
- functional skew taken from the earliest early arrival is 0.494 ns at slow, against 0.6 ns (0.494 ns after),
- hold at fast is +0.131 ns in every mode, on the scan path between two synchronizer stages (+0.131 ns),
- func setup at slow keeps +0.200 ns with the metal fill taken as grounded shapes (+0.200 ns after).

Open and not covered:

- The functional drop on VSS rose from 0.499% to 0.524% in release 1.2 at the same MAC array flop,
  and the cause of the 0.3 mV was not found; release 1.3 leaves it at 0.524%.
- The chip-level bench passes a design in which a held rejection is overwritten in the cycle of a
  write to another register; only the unit bench fails on it. The unit bench places its events by
  the register bank's acknowledge edge, and its same-cycle trials hold only cause 2.
- The chip-level revision 2 bench still passes a design in which both clears win (release 1.1 and
  1.2); only the unit bench fails on it.
- Eight spare cells (six flops and two mux2) keep another net's wire over a pin, and `make
  spare-find` leaves them out.
- Crosstalk, the fill's effect at the typical corner, simultaneous switching of the output pads,
  the package and the board, and anything that needs silicon.

## Building and testing

The test command is `make ci`, which `.ci/run` calls with six jobs side by side: synthesis,
floorplan and pad ring, macros, power grid, scan swap, global placement and scan stitching; the
floorplan and chain check, the check that the chain ends match the sign-off's list, and the pin
table check; equivalence of the stitched netlist with the RTL; the early sign-off of the
constraints in every mode; the bench in the four-state simulator; the sign-off's lock, design,
bench, coverage and mutant checks; the lock, design and bench checks of the revision 2 and
revision 3 copies (`make eco-function`, `make metal-function`); the unit bench of the revision 2
and revision 3 register banks, also on their bad inputs (`make eco-unit`, `make eco-unit-bad`,
`make metal-unit`, `make metal-unit-bad`); and the chip bench on the revision 3 bad input (`make
metal-bench-bad`). From a clean clone with an empty home folder it took 17.4 minutes at 5478f49
(15 steps passed, beside a sign-off run on other cores).

`make` builds the hand-off views of release 1.3 under `build/views/`: the netlists, the GDS
with seal ring and fill, the LEF, the SDC of each mode, and Liberty and SPEF for each corner.
On the way it builds release 1.0's layout, the revision 2 copy and its reference synthesis, the
two ECO stages of release 1.1 (`make eco-edit`, `make eco`), the spare cell stage of release 1.2
(`make spare`), the revision 3 copy and its reference synthesis (`make metal-src`, `make
metal-synth`) and the metal stage (`make metal`). `make signoff` rebuilds everything that is out
of date, compares the DEFs of releases 1.0, 1.1 and 1.2 with the checksums in
`runs/release_defs.sha256` (`make check-release-defs`), and runs the whole sign-off of release
1.3 (writing its figures to `runs/signoff.csv`), then power and IR of the shift workload, the IR
maps, the project's own checks (scan shift through every chain, outputs known after reset, clock
insertion, skew and stagger, hold buffers, pad ring, the floorplan and chain check on the final
DEF, and the GDS layer comparison with release 1.2) and the timing with the metal fill, all on
the release 1.3 layout. `make views-1.2`, `make signoff-1.2`, `make views-1.1`, `make
signoff-1.1`, `make views-1.0` and `make signoff-1.0` do the same for the earlier releases;
they are signed off again only when a script that they use changes. `make own-checks-bad` and
`make fill-timing-bad` show those checks failing on bad inputs, `make metal-picture` draws the
rerouted nets, `make spare-picture` the spare clusters, and `make spare-find` lists the free
spares of a type near a register or a point. The run time depends on the machine: from a clean
clone `make signoff` took 139 minutes in run 019 (`FLOW_THREADS=7` on cores 7 to 13; the
default is 4 threads on cores 0 to 3).

The project needs the machine's `signoff` command (version 1.6d), which is the sign-off, and
the synthesis, layout, simulation and equivalence programs that `tools/README.rst` lists with
their versions and steps. Outputs go to `build/`, which may be a link to a cache folder.

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, integration notes and pin order, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench, scan and reset benches |
| `constraints/` | SDC for the func, shift and capture modes |
| `flow/` | layout stages in Tcl, settings by stage, the two ECO stages, the spare cell stage, the metal stage, GDS and metal fill scripts |
| `eco/` | the revision 2 and revision 3 changes of RTL, model and bench, as patches |
| `scripts/` | floorplan, chain end, pin table and final layout checks, scan shift run, fill timing, GDS layer comparison, IR maps, ECO, spare and metal pictures, spare look-up, slack at the changed flops |
| `signoff/` | sign-off configurations of the four releases and their common part, locked limits, pending items |
| `tools/` | tool-specific make includes and scripts |
| `tests/cases/` | bad inputs on which the project's own checks and the benches are seen to fail |
| `runs/` | table of runs, a record of each run that decided something, report excerpts, DEF checksums of the releases |
