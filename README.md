# Kleve-MLD

Kleve-MLD is a four-line ultrasound quadrature demodulator in IHP SG13G2. It takes four
interleaved lines of 14-bit RF samples at up to 25 MS/s each on a 16-bit DDR port, mixes each
line to baseband with its own NCO, filters and decimates it by 4 to 8 in a 16-tap polyphase
filter whose parameters follow a depth profile of up to 256 zones, and sends 16-bit I/Q pairs
in line-interleaved bursts on a 16-bit output port with a forwarded clock. An SPI port reaches
the registers and the schedule and coefficient memories. The chip is one flat level, `kleve`
(top `kleve_chip`), with a 67-pad ring, seven SRAMs and about 35,000 cells, clocked at
137.5 MHz, with full scan in eight chains on four staggered shift clocks.

![Routed layout of release 2.0](doc/images/kleve_routed_2_0.png)

![Nets of the revision 3 change in release 1.3](doc/images/metal_nets.png)

![Spare cell clusters of release 1.2](doc/images/spare_cells.png)

## Status

**Release 2.0 at commit 8d441d2, SIGNOFF OPEN with one item, the mutant score of the locked bench.** Release 2.0 is a new implementation of
revision 3 (`ID` 0x4B4C4D33) at lower power, in release 1.3's die, pad ring, pin order and ports,
so it drops into the same socket; software can't tell it from release 1.3 by its registers. It is a
new mask set. 72 register clock gates (`sg13g2_slgcp_1`, with their test input on `scan_en`) stop
the clock of 2,805 of the 4,913 flops in the cycles in which they hold their value: the MAC
accumulators, most of the register bank and the framer's control, the zone scheduler's
descriptors, the coefficient registers, the phase accumulators and the input FIFO. Synthesis
inferred no gate on the whole chip, so they are written into the RTL as a power patch on top of
revision 3's (`eco/rtl_power.patch`), and `make power-equiv` proves the result equal to the
revision 3 RTL in functional and capture mode with each gate standing for its enable. The layout
is release 1.0's flow under 2.0's settings: the trees below the gates are built first so that the
group trees balance them, the tree uses buffers up to buf_8 (the second pass still resizes the
gated subtrees to buf_16, review finding P1), and spare cells are placed as in release 1.2 with
the control clusters at the register bank's and the zone scheduler's register centroids.

A clean clone of 8d441d2 with an empty home folder ran the targets of `make signoff` side by side
(run 022, 109 minutes): release 1.0's DEF matched its checksum as the frozen start, and the whole
sign-off of release 2.0 ended SIGNOFF OPEN at `kleve-low-power` with 28 checks passed, `frozen`
(ports, pins, pin order, outline) and the power goal included, and one open: mutants, 83.3% against
85%, listed in `signoff/pending` as a fault of the locked bench. The functional workload takes
73.18 mW against 84.96 mW for release 1.3 (13.9% less) and the goal of 76.4 mW. The shift power
variant, the IR maps, the power breakdown, every own check (the clock gate check among them) and
the timing with the metal fill passed on the same layout. Run 021, the first whole sign-off
(`make signoff` at 71350fe), failed on the input clock's fanout, which the tree stage now splits,
and on the same mutant score. No release run was made, since an item is open. The commits after
8d441d2 add records, documents, the picture targets, release 2.0 as the spare look-up's
default and the power equivalence scripts named in the tools include, and change no design, flow
or check. Every figure
below is from run 022 unless the table says otherwise.

What changed since release 1.3:

- `eco/rtl_power.patch`, the power patch with the `register_clock_gate` wrapper, applied to a copy
  of the revision 3 RTL (`make lp-src`), and `signoff/kleve_low_power.toml`, its sign-off with
  `[frozen]` ports, pins, pin order and outline against release 1.0 and `power_mw` at most 76.4,
- the 2.0 flow (`make lp-synth` to `make lp-spare`, `make lp-gds`), with the tree stage's gated
  pass, its fanout split and its buffer list, the spare stage's anchored clusters, and the
  flow and checks finding flops by their scan data pin and tracing clocks through gates,
- the shift constraints leave out hold into a later group's gate enables, as into its D pins,
- the own check `make clock-gates` (every gate open while `scan_en` is 1, one stagger group per
  gate), seen to fail on a gate with its test input tied low and on a gate moved to another
  group's clock (`make clock-gates-bad`),
- `make power-equiv` and `make power-equiv-bad`, the patch's equivalence with revision 3 and its
  bad case on the MAC array, and `make power-breakdown`, sign-off's power by class, unit and
  stagger group with the flops behind each gate,
- CI runs 2.0's flow through placement in place of 1.0's, with its equivalence, early sign-off,
  the power patch's equivalence and its bench; `make releases` rebuilds 1.0 to 1.3 against their
  checksums,
- the plan's section on release 2.0, the review table's findings P1 to P10, the verification
  plan, the integration notes and the specification's revision table.

Releases 1.0 to 1.3 are rebuilt by the same `make`. `make releases` builds their DEFs and compares
them with `runs/release_defs.sha256`: from a clean clone at 00cc2c6 all four were equal.
Release 1.3 stays signed off by runs 019 and 020.

| Target (specification) | Limit | Measured, release 2.0 (release 1.3) | Run |
|---|---|---|---|
| Functional power, workload of the locked bench | 76.4 mW (90% of release 1.3) | 73.18 mW (84.96): clock 9.38, sequential 22.35, combinational 13.11, macro 2.77, pads 25.57 | 022 |
| Core clock, setup at slow with OCV | 137.5 MHz (7.272 ns) | +0.627 ns worst slack, func (+0.514) | 022 |
| Hold at fast, every mode | 0 ns | +0.100 ns func, +0.113 ns shift and capture (+0.131) | 022 |
| Setup and hold with the metal fill (grounded, flow Liberty) | 0 ns | every mode and corner positive; func setup at slow +0.199 ns (+0.200) | 022, own check |
| Clock uncertainty | 0.22 ns setup, 50 ps hold | in the SDC of every mode (sdc check) | 022 |
| Input delay, DDR | 4.0 ns max, 1.0 ns min per edge | both edges timed, slack met | 022 |
| Output delay | 6.0 ns max, held 1.0 ns, 8 pF | timed against `out_clk`, slack met | 022 |
| SPI input and output delay | 40% of the period | inputs from the falling edge, output from the rising edge, slack met | 022 |
| Functional insertion from the pad | 3.5 ns | 3.131 ns slow, 1.540 ns fast (2.703, 1.363) | 022, own check |
| Functional skew, gated flops included | 0.6 ns | 0.248 ns slow, 0.294 ns fast (0.596 and 0.451 ns from the earliest early arrival; 1.3: 0.186 and 0.261) | 022, own check |
| Scan shift at 25 MHz through the clock pad | timed | +1.802 ns setup slow, +0.113 ns hold fast (+2.471, +0.131) | 022 |
| Port skew at port registers, every mode | 3% of the period or 0.5 ns, the larger | met (0.275 ns), chain ends listed as clocked apart by the stagger | 022 |
| Scan chains | 8, balanced within 5% | 613 to 615 flops (0.3%); all eight shift in simulation of the final netlist behind the 72 gates; 72 spare flops held outside | 022, own check |
| Shift-window separation | 2 ns at both corners | 2.19 ns fast, 5.14 ns slow (2.15, 5.06) | 022, own check |
| Hold buffers | under 8% of cell area | 3.32% (1.71%) | 022, own check |
| Static IR drop, functional workload | 2% per rail at 1.25 times the workload power (1.6% at 1.0) | 0.451% VDD, 0.400% VSS at 73.18 mW (0.545%, 0.524%) | 022 |
| Static IR drop, shift workload | 2% per rail at 1.25 times the shift power (1.6% at 1.0) | 0.232% VDD, 0.201% VSS at 49.94 mW (0.210%, 0.198% at 46.89 mW) | 022 |
| Leakage at the typical corner | no limit | 10.3 uW at the functional workload (9.75 uW) | 022 |
| Core supply pads | 5 VDD, 5 VSS, one of each per edge | 5 and 5: north, east, west one pair, south two | 022, own check |
| Die, outline, pad ring, pin order, ports | those of release 1.3 | sign-off's `frozen` against release 1.0's DEF (which 1.1 to 1.3 kept): ports, pins, pin order, outline unchanged | 022 |
| DRC and LVS | clean | DRC clean with density, LVS clean, on the GDS with seal ring and fill | 022 |
| Throughput | 25 MS/s per line | 25.0 (`bench_line_msps`) | 022 |
| Mutants | 85% caught | 25 of 30 (83.3%), one more proved equivalent, control draw 19 of 20, on the 2.0 copy: open, a fault of the locked bench | 022, pending |
| Spare cells | about 2% of cell area | 1,022 cells in 43 clusters (2.0% of the cell area); control clusters about 55 um from the register bank's and the zone scheduler's register centroids (cluster 10 of 1.2: 345 and 233 um) | 022 |
| Cells | about 31,000 (62,000 ceiling) | 28,241 synthesized (34,019 for the revision 3 reference), 38,028 placed with tree, repair and spare cells (43,218) | 022 |

Static drop is linear in current, so the drop at 1.25 times the workload power is 1.25 times
the figure at 1.0, which the limits file bounds at 1.6%.

Margins that became thinner in release 2.0 (run 019 for release 1.3, run 022 for 2.0):

- functional skew taken from the earliest early arrival is 0.596 ns at slow, against 0.6 ns (0.494 ns),
- insertion at slow is 3.131 ns against 3.5 ns (2.703 ns),
- hold at fast is +0.100 ns, on a func path (+0.131 ns),
- scan-out setup in shift at slow is +1.80 ns (+2.47 ns), since the chain tails sit behind the queue gates,
- the shift windows at the fast corner are 2.19 ns apart against 2.0 ns (2.15 ns), and the tree stage's stagger loop
  reached its cap of eight buffers before two groups,
- func setup at slow keeps +0.199 ns with the metal fill taken as grounded shapes (+0.200 ns).

Open and not covered:

- Mutants: 83.3% against 85% (run 021), listed in `signoff/pending`. The draw follows the RTL, so
  the patched copy drew other mutants than revision 3; the locked bench lets two new ones survive
  (the SPI read data mux stuck on the coefficient memory's data, and group 1's shift clock input
  inverted). The bench is locked for this release.
- Review findings P1 (gated subtrees resized to buf_16, about 1 mW), P5 (five gates open most of
  the time, 0.15 to 0.2 mW), P6 (the MAC gates 314 to 374 um from their flops) and P7 (chain order
  across gated subtrees, which doubles the hold buffers to 3.3%) are not acted on in 2.0.
- The power patch's bad case on the whole chip ends with no answer from the checker (1,074 s), so
  the kept bad case runs on the MAC array alone; the unit proofs of the other units were made
  while the patch was written and are not repeated by make.
- The bench is not run from random power-up values on the 2.0 copy (review finding P8).
- The chip-level bench passes a design in which a held rejection is overwritten in the cycle of a
  write to another register; only the unit bench fails on it (revision 3, unchanged).
- Crosstalk, the fill's effect at the typical corner, simultaneous switching of the output pads,
  the package and the board, and anything that needs silicon.

## Building and testing

The test command is `make ci`, which `.ci/run` calls with six jobs side by side: release 2.0's
synthesis, floorplan and pad ring, macros, power grid, scan swap, global placement and scan
stitching (`make lp-stitch`); the floorplan and chain check, the check that the chain ends match
the sign-off's list, and the pin table check; equivalence of the stitched netlist with the 2.0 RTL;
the early sign-off of the constraints in every mode at `kleve-low-power`; the power patch's
equivalence with revision 3 in functional and capture mode and its bad case (`make power-equiv`,
`make power-equiv-bad`); the bench in the four-state simulator; the sign-off's lock, design, bench,
coverage and mutant checks of release 1.0's RTL; the lock, design and bench checks of the revision
2, revision 3 and 2.0 copies (`make eco-function`, `make metal-function`, `make lp-function`); the
unit bench of the revision 2 and revision 3 register banks, also on their bad inputs; and the chip
bench on the revision 3 bad input. From a clean clone with an empty home folder it took 16.6
minutes at 19cc3b7 (18 steps passed, beside a sign-off run on other cores).

`make` builds the hand-off views of release 2.0 under `build/views/`: the netlists, the GDS with
seal ring and fill, the LEF, the SDC of each mode, and Liberty and SPEF for each corner. `make
signoff` rebuilds everything that is out of date, compares release 1.0's DEF (the frozen start)
with its checksum, and runs the whole sign-off of release 2.0 (writing its figures to
`runs/signoff.csv`), then power and IR of the shift workload, the IR maps, the power breakdown
(`make power-breakdown`), the project's own checks (scan shift through every chain, outputs known
after reset, clock insertion, skew and stagger, hold buffers, pad ring, the floorplan and chain
check on the final DEF, and the clock gate check) and the timing with the metal fill. `make
releases` takes 650 s with two threads; `make views-1.3`, `make signoff-1.3` and the same for 1.2,
1.1 and 1.0 build the earlier releases' views and run their own sign-off. `make own-checks-bad` and `make
fill-timing-bad` show those checks failing on bad inputs, `make lp-pictures` draws the 2.0 layout,
and `make spare-find` lists the free spares of a type near a register or a point in release 2.0
(`SPARE_DEF` for another release). From a clean clone `make signoff` took 108 minutes in run 021
(`FLOW_THREADS=7` on cores 8 to 14; the default is 4 threads on cores 0 to 3), up to the failing
sign-off; run 022 ran the same targets side by side in 109 minutes.

The project needs the machine's `signoff` command (version 1.6d), which is the sign-off, and
the synthesis, layout, simulation and equivalence programs that `tools/README.rst` lists with
their versions and steps. Outputs go to `build/`, which may be a link to a cache folder.

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, integration notes and pin order, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench, scan and reset benches |
| `constraints/` | SDC for the func, shift and capture modes |
| `flow/` | layout stages in Tcl, settings by stage (with those of release 2.0), the two ECO stages, the spare cell stage, the metal stage, GDS and metal fill scripts |
| `eco/` | the revision 2 and revision 3 changes of RTL, model and bench, and release 2.0's power patch, as patches |
| `scripts/` | floorplan, chain end, pin table, final layout and clock gate checks, scan shift run, fill timing, GDS layer comparison, IR maps, power breakdown, ECO, spare and metal pictures, spare look-up, slack at the changed flops |
| `signoff/` | sign-off configurations of the five releases and their common part, locked limits, pending items |
| `tools/` | tool-specific make includes and scripts |
| `tests/cases/` | bad inputs on which the project's own checks and the benches are seen to fail |
| `runs/` | table of runs, a record of each run that decided something, report excerpts, DEF checksums of the releases |
