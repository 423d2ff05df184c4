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

**Release 2.0 signed off at commit 45f9465, with the layout of 8d441d2: `make signoff` from a clean clone (run 025) and `signoff run --release` (run 024) both ended SIGNOFF PASS.** Release 2.0 is a new
implementation of revision 3 (`ID` 0x4B4C4D33) at lower power, in release 1.3's die, pad ring, pin order and ports,
so it drops into the same socket; software can't tell it from release 1.3 by its registers. It is a new mask set.
72 register clock gates (`sg13g2_slgcp_1`, with their test input on `scan_en`) stop the clock of 2,805 of the 4,913
flops in the cycles in which they hold their value: the MAC accumulators, most of the register bank and the
framer's control, the zone scheduler's descriptors, the coefficient registers, the phase accumulators and the input
FIFO. Synthesis inferred no gate on the whole chip, so they are written into the RTL as a power patch on top of
revision 3's (`eco/rtl_power.patch`), and `make power-equiv` proves the result equal to the revision 3 RTL in
functional and capture mode with each gate standing for its enable. The layout is release 1.0's flow under 2.0's
settings: the trees below the gates are built first so that the group trees balance them, the tree uses buffers up
to buf_8 (the second pass still resizes the gated subtrees to buf_16, review finding P1), and spare cells are placed
as in release 1.2 with the control clusters at the register bank's and the zone scheduler's register centroids.

Run 022 left one item open, the mutant score (25 of 30, 83.3%, against 85%). The bench then gained tests, and
nothing else changed: not the RTL, the power patch, the constraints, the flow or the layout. Run 023 (a clean clone of
3c20d44) signed off with the mutant score at 26 of 30 (86.7%). Commit 45f9465 then gave each bench run an initial
block of its own, since one block that held all runs became a single C++ function whose compile took most of every
bench, coverage and mutant build; on one core the 2.0 copy's bench now compiles in 487 s instead of 2,159 s, and
every run prints the same lines. A later commit, b62d5c3, writes those blocks as one macro; the C++ that
Verilator makes of the 2.0 bench is then the same but for source line numbers. At 45f9465:

- a clean clone with an empty home folder rebuilt release 1.0's DEF (the frozen start) and release 2.0's views, both
  DEFs equal to their checksums, so the layout is run 022's;
- `signoff run --release` (run 024), in the working checkout beside the lock, on that build: **SIGNOFF PASS**, 31
  checks, the lock and the 20 figures that run 023 recorded compared, in 29 minutes;
- the targets of `make signoff` in the clone (run 025): **SIGNOFF PASS**, the shift power variant, the IR maps, the
  power breakdown, every own check and the timing with the metal fill, with every figure equal to run 023's;
- `make releases` in another clean clone rebuilt the DEFs of releases 1.0, 1.1, 1.2, 1.3 and 2.0, each equal to its
  checksum (615 s);
- CI in a clean clone: "ci: 21 passed, 0 failed" in 1,277 s on seven cores beside run 024 (7,578 s at 32a758e);
  at 933b24a, whose changes are documents and records only, in 1,100 s alone on the machine.

Every figure below is from runs 024 and 025 unless the table says otherwise; the layout figures equal run 022's.

Mutants before and after (the draw of the 2.0 copy, the same in CI and in sign-off):

| Survivor of run 022 | Change | Test or reason | After |
|---|---|---|---|
| 14 | group 1's shift clock input inverted | `shift`: SPI read frames clocked in capture must give the same outputs with `scan_en` pulses while `clk` is stopped (a shift of no cycles) | caught |
| 19 | read data multiplexer, `coef_done` condition stuck at 1 | exactly equivalent: the register bank takes the read data only with `mem_done`, which is `schedule_done` or `coef_done` | survives |
| 0 | FIFO read-side reset select stuck at 1 | the read side leaves reset earlier with nothing to read; `access` resets with the FIFO full and `clk` slow | survives |
| 5 | abort mark's data, one bit | no data is read from an abort mark; `access` writes one with an event start behind it | survives |
| 17 | read pointer synchronizer's first stage never reset | it takes the read pointer, 0 in reset, at each `in_clk` edge; `access` resets with both pointers away from zero | survives |
| 94 (control) | `response_load` against `ACCESS_IDLE` instead of `ACCESS_EXECUTE` | `mem_done` is never high in the execute state; `access` puts each access kind behind each other | survives |

Score: 25 of 30 (83.3%) and 19 of 20 in runs 021 and 022; 26 of 30 (86.7%) and 19 of 20 in runs 023, 024 and 025
and in CI. The
verification plan (section Mutants of release 2.0) gives the reasoning in full.

What changed since run 022:

- the `shift` run's shifts of no cycles, and a new run, `access`: SPI read-back of every region after writes of
  known data with the region changing at every frame, each access kind right after each other kind, memory
  accesses during the datapath soft reset, a write abort followed at once by an event start, and `rst_n` with the
  core clock slow and both FIFO pointers away from zero,
- in the revision 2 and 3 benches, a held rejection against a write to another register swept across the
  rejection's cycle, and revision 3's rejections with no read between them,
- `make bench-bad`, `make metal-bench-held-bad` and `make metal-bench-unread-bad` (in CI): each new check fails on a
  copy with the fault it aims at,
- `make powerup-random`, the `powerup` run from random start values (a listed miss, below),
- release 2.0's DEF in `runs/release_defs.sha256`, in `make releases` and in `make signoff`'s checksum check,
- CI runs coverage and mutants on the 2.0 copy, the current release, and the lock, design and bench checks alone on
  release 1.0's RTL,
- each bench run in an initial block of its own (45f9465): the mutant check took 1,682 s from the start of run 024
  and 2,030 s in run 025, against run 022's 5,043 s and run 023's 7,932 s.

Release 1.3 stays signed off by runs 019 and 020.

| Target (specification) | Limit | Measured, release 2.0 (release 1.3) | Run |
|---|---|---|---|
| Functional power, workload of the bench | 76.4 mW (90% of release 1.3) | 73.18 mW (84.96): clock 9.38, sequential 22.35, combinational 13.11, macro 2.77, pads 25.57 | 025 |
| Core clock, setup at slow with OCV | 137.5 MHz (7.272 ns) | +0.627 ns worst slack, func (+0.514) | 025 |
| Hold at fast, every mode | 0 ns | +0.100 ns func, +0.113 ns shift and capture (+0.131) | 025 |
| Setup and hold with the metal fill (grounded, flow Liberty) | 0 ns | every mode and corner positive; func setup at slow +0.199 ns (+0.200) | 025, own check |
| Clock uncertainty | 0.22 ns setup, 50 ps hold | in the SDC of every mode (sdc check) | 025 |
| Input delay, DDR | 4.0 ns max, 1.0 ns min per edge | both edges timed, slack met | 025 |
| Output delay | 6.0 ns max, held 1.0 ns, 8 pF | timed against `out_clk`, slack met | 025 |
| SPI input and output delay | 40% of the period | inputs from the falling edge, output from the rising edge, slack met | 025 |
| Functional insertion from the pad | 3.5 ns | 3.131 ns slow, 1.540 ns fast (2.703, 1.363) | 025, own check |
| Functional skew, gated flops included | 0.6 ns | 0.248 ns slow, 0.294 ns fast (0.596 and 0.451 ns from the earliest early arrival; 1.3: 0.186 and 0.261) | 025, own check |
| Scan shift at 25 MHz through the clock pad | timed | +1.802 ns setup slow, +0.113 ns hold fast (+2.471, +0.131) | 025 |
| Port skew at port registers, every mode | 3% of the period or 0.5 ns, the larger | met (0.275 ns), chain ends listed as clocked apart by the stagger | 025 |
| Scan chains | 8, balanced within 5% | 613 to 615 flops (0.3%); all eight shift in simulation of the final netlist behind the 72 gates; 72 spare flops held outside | 025, own check |
| Shift-window separation | 2 ns at both corners | 2.19 ns fast, 5.14 ns slow (2.15, 5.06) | 025, own check |
| Hold buffers | under 8% of cell area | 3.32% (1.71%) | 025, own check |
| Static IR drop, functional workload | 2% per rail at 1.25 times the workload power (1.6% at 1.0) | 0.451% VDD, 0.400% VSS at 73.18 mW (0.545%, 0.524%) | 025 |
| Static IR drop, shift workload | 2% per rail at 1.25 times the shift power (1.6% at 1.0) | 0.232% VDD, 0.201% VSS at 49.94 mW (0.210%, 0.198% at 46.89 mW) | 025 |
| Leakage at the typical corner | no limit | 10.3 uW at the functional workload (9.75 uW) | 025 |
| Core supply pads | 5 VDD, 5 VSS, one of each per edge | 5 and 5: north, east, west one pair, south two | 025, own check |
| Die, outline, pad ring, pin order, ports | those of release 1.3 | sign-off's `frozen` against release 1.0's DEF (which 1.1 to 1.3 kept): ports, pins, pin order, outline unchanged | 025 |
| DRC and LVS | clean | DRC clean with density, LVS clean, on the GDS with seal ring and fill | 025 |
| Throughput | 25 MS/s per line | 25.0 (`bench_line_msps`) | 025 |
| Mutants | 85% caught | 26 of 30 (86.7%), one more proved equivalent, control draw 19 of 20, on the 2.0 copy (run 022: 25 of 30) | 024, 025, CI |
| Spare cells | about 2% of cell area | 1,022 cells in 43 clusters (2.0% of the cell area); control clusters about 55 um from the register bank's and the zone scheduler's register centroids (cluster 10 of 1.2: 345 and 233 um) | 025 |
| Cells | about 31,000 (62,000 ceiling) | 28,241 synthesized (34,019 for the revision 3 reference), 38,028 placed with tree, repair and spare cells (43,218) | 025 |

Static drop is linear in current, so the drop at 1.25 times the workload power is 1.25 times
the figure at 1.0, which the limits file bounds at 1.6%.

Margins that became thinner in release 2.0 (run 019 for release 1.3, runs 022 to 025 for 2.0):

- functional skew taken from the earliest early arrival is 0.596 ns at slow, against 0.6 ns (0.494 ns),
- insertion at slow is 3.131 ns against 3.5 ns (2.703 ns),
- hold at fast is +0.100 ns, on a func path (+0.131 ns),
- scan-out setup in shift at slow is +1.80 ns (+2.47 ns), since the chain tails sit behind the queue gates,
- the shift windows at the fast corner are 2.19 ns apart against 2.0 ns (2.15 ns), and the tree stage's stagger loop
  reached its cap of eight buffers before two groups,
- func setup at slow keeps +0.199 ns with the metal fill taken as grounded shapes (+0.200 ns).

Open and not covered:

- Mutants 0, 5, 17 and 19 of the draw, and 94 of the control draw, survive: no test at the pins can tell them from
  the design (table above). Sign-off's proofs do not settle them, and no proof of our own backs the reasoning.
- `make powerup-random` runs the `powerup` run on the 2.0 copy from random start values: 8 of 16 seeds fail. The
  simulator applies an asynchronous reset only where its signal falls, and a synchronized reset that starts low
  never does, and the RTL's latency assertions take the random values of the first cycle. In silicon the resets
  are levels. Listed as a miss (review finding P8); the run is not in the bench list or CI. Sign-off's gate-level
  runs from random starts pass.
- The scan pattern through every chain is checked on the final netlist by the own scan shift check, not by a bench
  run, since the RTL has no chains.
- Review findings P1 (gated subtrees resized to buf_16, about 1 mW), P5 (five gates open most of the time, 0.15 to
  0.2 mW), P6 (the MAC gates 314 to 374 um from their flops) and P7 (chain order across gated subtrees, which
  doubles the hold buffers to 3.3%) are not acted on in 2.0.
- The power patch's bad case on the whole chip ends with no answer from the checker (1,074 s), so the kept bad case
  runs on the MAC array alone; the unit proofs of the other units were made while the patch was written and are not
  repeated by make.
- Crosstalk, the fill's effect at the typical corner, simultaneous switching of the output pads, the package and the
  board, and anything that needs silicon.

## Building and testing

The test command is `make ci`, which `.ci/run` calls with six jobs side by side: release 2.0's
synthesis, floorplan and pad ring, macros, power grid, scan swap, global placement and scan
stitching (`make lp-stitch`); the floorplan and chain check, the check that the chain ends match
the sign-off's list, and the pin table check; equivalence of the stitched netlist with the 2.0 RTL;
the early sign-off of the constraints in every mode at `kleve-low-power`; the power patch's
equivalence with revision 3 in functional and capture mode and its bad case (`make power-equiv`,
`make power-equiv-bad`); the bench in the four-state simulator; the sign-off's lock, design, bench,
coverage and mutant checks of the 2.0 copy (`make lp-function`); the lock, design and bench checks
of release 1.0's RTL and of the revision 2 and revision 3 copies (`make function`, `make
eco-function`, `make metal-function`); the unit bench of the revision 2 and revision 3 register
banks, also on their bad inputs; the chip bench on the revision 3 bad inputs; and the new bench
checks on their bad copies of the 2.0 RTL (`make bench-bad`). From a clean clone of 933b24a with an
empty home folder, alone on the machine's 15 cores, it took 1,100 s (21 steps passed; 1,277 s at
45f9465 on seven cores beside a sign-off run); the mutant check of the 2.0 copy is the longest step.

`make` builds the hand-off views of release 2.0 under `build/views/`: the netlists, the GDS with
seal ring and fill, the LEF, the SDC of each mode, and Liberty and SPEF for each corner. `make
signoff` rebuilds everything that is out of date, compares release 1.0's DEF (the frozen start)
and release 2.0's final DEF with their checksums, and runs the whole sign-off of release 2.0 (writing its figures to
`runs/signoff.csv`), then power and IR of the shift workload, the IR maps, the power breakdown
(`make power-breakdown`), the project's own checks (scan shift through every chain, outputs known
after reset, clock insertion, skew and stagger, hold buffers, pad ring, the floorplan and chain
check on the final DEF, and the clock gate check) and the timing with the metal fill. `make
releases` rebuilds the DEFs of 1.0 to 2.0 against their checksums (615 s with seven threads, at 45f9465); `make views-1.3`, `make signoff-1.3` and the same for 1.2,
1.1 and 1.0 build the earlier releases' views and run their own sign-off. `make own-checks-bad` and `make
fill-timing-bad` show those checks failing on bad inputs, `make lp-pictures` draws the 2.0 layout,
and `make spare-find` lists the free spares of a type near a register or a point in release 2.0
(`SPARE_DEF` for another release). From a clean clone `make signoff` took 108 minutes in run 021
(`FLOW_THREADS=7` on cores 8 to 14; the default is 4 threads on cores 0 to 3), up to the failing
sign-off; runs 022 and 023 ran the same targets side by side in 109 and 180 minutes
(run 023 shared the machine with CI and `make releases`), and run 025 in 60 minutes after a
28-minute build of the views.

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
