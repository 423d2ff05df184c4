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

**Not signed off.** The RTL is frozen at commit 3970bcd (see the plan). The last whole
sign-off, run 007 on the layout rebuilt at that commit, ended SIGNOFF FAIL with 26 checks
passed. Of its failures, metal density is closed: with the project's own metal fill, DRC and
LVS of the final GDS pass (run 008, commit 80efbde). Still open, in `signoff/pending`: the
mutant check at 25 of 30 caught (bar 85%), and the shift-mode port skew, which the check cannot
meet on a shift clock that the specification staggers by flop group. `runs/` holds the record of
every run that decided something; the figures below are from runs 007 and 008.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 137.5 MHz (7.272 ns) | +0.583 ns worst slack, func | 007 |
| Hold at fast, every mode | 0 ns | +0.113 ns func, +0.128 ns shift and capture | 007 |
| Clock uncertainty | 0.22 ns setup, 50 ps hold | in the SDC of every mode (sdc check) | 007 |
| Input delay, DDR | 4.0 ns max, 1.0 ns min per edge | both edges timed, slack met | 007 |
| Output delay | 6.0 ns max, held 1.0 ns, 8 pF | timed against `out_clk`, slack met | 007 |
| SPI input and output delay | 40% of the period | timed, slack met | 007 |
| Functional insertion from the pad | 3.5 ns | 2.568 ns slow, 1.187 ns fast | 007, own check |
| Functional skew | 0.6 ns | 0.311 ns slow, 0.139 ns fast | 007, own check |
| Scan shift at 25 MHz through the clock pad | timed | +2.677 ns setup slow, +0.128 ns hold fast | 007 |
| Scan chains | 8, balanced within 5% | 611 to 614 flops (0.5%); all eight shift in simulation of the final netlist | 007, own check |
| Shift-window separation | 2 ns at both corners | 2.15 ns fast, 5.01 ns slow | 007, own check |
| Hold buffers | under 8% of cell area | 1.60% | 007, own check |
| Static IR drop, functional workload | 1.6% at the workload power | 0.55% VDD, 0.50% VSS (85.1 mW) | 007 |
| Static IR drop, shift workload | 1.6% at the shift power | 0.21% VDD, 0.19% VSS (47.0 mW) | 007 |
| Core supply pads | 5 VDD, 5 VSS, one of each per edge | 5 and 5: north, east, west one pair, south two | 007, own check |
| Die | square, core at 53% | 2,341 um square (5.48 mm2); 52.9% estimated, 50.8% placed | 007 |
| DRC and LVS | clean | DRC and LVS clean, with fill and seal ring | 008 |
| Throughput | 25 MS/s per line | 25.0 (`bench_line_msps`) | 007 |
| Cells | about 31,000 (62,000 ceiling) | 34,819 synthesized, six MAC columns (the least) | 007 |

Flat timing is the sign-off's own, since the design has one level. The IR maps of both workloads
are in `doc/images/` (`ir_VDD_func.png`, `ir_VSS_func.png`, `ir_VDD_shift.png`,
`ir_VSS_shift.png`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls: synthesis, floorplan and pad ring,
macros, power grid, scan swap, global placement and scan stitching; the floorplan and chain
check; equivalence of the stitched netlist with the RTL; the early sign-off of the constraints
in every mode; the bench in the four-state simulator; and the sign-off's lock, design, bench,
coverage and mutant checks. `make` builds the hand-off views under `build/views/`: the
netlists, the GDS with seal ring and fill, the LEF, the SDC of each mode, and Liberty and SPEF
for each corner. `make signoff` runs the whole sign-off on the final layout, then power and IR
of the shift workload, the IR maps and the project's own checks (scan shift through every
chain, outputs known after reset, clock insertion, skew and stagger, hold buffers, pad ring),
which `make own-checks-bad` shows failing on bad inputs.

The project needs the machine's `signoff` command (version 1.6d), which is the sign-off, and
the synthesis, layout, simulation and equivalence programs that `tools/README.rst` lists with
their versions and steps. Outputs go to `build/`, which may be a link to a cache folder.

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the func, shift and capture modes |
| `flow/` | layout stages in Tcl, settings by stage, GDS script |
| `scripts/` | floorplan and chain check, sine table generator |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tools/` | tool-specific make includes and scripts |
| `runs/` | table of runs and a record of each run that decided something |
