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

**Not signed off.** The RTL is frozen at commit 3970bcd (see the plan). The figures below come from sign-off run 006 on the layout of commit d435841 (a later commit
moved only the forwarded clock register's clock and the lists of registers clocked apart),
from the project's own checks on the layout of commit 3970bcd, and from the bench. The sign-off
verdict of run 006 was FAIL on the port skew of the DDR capture and shift registers, since
answered, and OPEN on the mutant check; DRC failed on metal density in the windows over the
SRAMs. What is still open stands in `signoff/pending` and in the records under `runs/`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 137.5 MHz (7.272 ns) | +0.666 ns worst slack, func | 006 |
| Hold at fast, all modes | 0 ns | +0.108 ns worst slack | 006 |
| Clock uncertainty | 0.22 ns setup, 50 ps hold | in the SDC of every mode; sdc check passed | 006 |
| Input delay, DDR | 4.0 ns max, 1.0 ns min per edge | timed on both edges, slack met | 006 |
| Output delay | 6.0 ns max, held 1.0 ns, 8 pF | timed against `out_clk`, slack met | 006 |
| SPI input and output delay | 40% of the period | timed, slack met | 006 |
| Functional insertion from the pad | 3.5 ns | 2.568 ns slow, 1.187 ns fast (all flops) | own check, 3970bcd |
| Functional skew | 0.6 ns | 0.311 ns slow, 0.139 ns fast | own check, 3970bcd |
| Scan shift at 25 MHz through the clock pad | timed | +2.497 ns setup slow, +0.129 ns hold fast (flow) | 3970bcd |
| Scan chains | 8, balanced within 5% | 611 to 614 flops (0.5%), all eight shift in simulation | own check |
| Shift-window separation | 2 ns at both corners | 2.16 ns fast, 5.01 ns slow | own check, 3970bcd |
| Hold buffers | under 8% of cell area | 1.60% | own check, 3970bcd |
| Static IR drop, functional workload | 1.6% at the workload power | 0.57% VDD, 0.50% VSS (85.1 mW) | 006 |
| Static IR drop, shift workload | 1.6% at the shift power | 0.21% VDD, 0.19% VSS (47.1 mW) | so-shift3 on the 006 layout |
| Core supply pads | 5 VDD, 5 VSS, one of each per edge | 5 and 5; north, east, west 1, south 2 | own check |
| Die | square, core at 53% | 2,341 um square; 52.9% estimated, 50.9% placed | 3970bcd |
| Throughput | 25 MS/s per line | 25.0 (`bench_line_msps`) | 006 |
| Cells | about 31,000 (62,000 ceiling) | 34,819 synthesized | 006 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls: synthesis, floorplan and pad ring,
macros, power grid, scan swap, global placement and scan stitching; the floorplan and chain
check; equivalence of the stitched netlist with the RTL; the early sign-off of the constraints
in every mode; the bench in the four-state simulator; and the sign-off's lock, design, bench,
coverage and mutant checks. `make final gds pictures` continues through the clock tree,
routing, the final repair stage and the GDS with seal ring and fill, and `make signoff` runs
the whole sign-off on that layout.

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
