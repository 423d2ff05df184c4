# Kleve-MLD

Kleve-MLD is a four-line ultrasound quadrature demodulator in IHP SG13G2. It takes four
interleaved lines of 14-bit RF samples at up to 25 MS/s each on a 16-bit DDR port, mixes each
line to baseband with its own NCO, filters and decimates it by 4 to 8 in a 16-tap polyphase
filter whose parameters follow a depth profile of up to 256 zones, and sends 16-bit I/Q pairs
in line-interleaved bursts on a 16-bit output port with a forwarded clock. An SPI port reaches
the registers and the schedule and coefficient memories. The chip is one flat level, `kleve`
(top `kleve_chip`), with a 67-pad ring, seven SRAMs and about 35,000 cells, clocked at
137.5 MHz, with full scan in eight chains on four staggered shift clocks.

![Routed layout of release 2.2](doc/images/kleve_routed_2_2.png)

![Nets of the revision 3 change in release 1.3](doc/images/metal_nets.png)

![Spare cell clusters of release 1.2](doc/images/spare_cells.png)

The pictures of releases 1.3 and 1.2 were drawn at commit 5fa878c, where their layouts are built (below).

## Status

**Release 2.2 is laid out; one item stays open, the mutant score, as a tool row. `make signoff` (run 030, started at c76b371) ended SIGNOFF OPEN with 29
checks passed and only the mutant score open, and the shift variant, the own checks and the timing with the metal
fill passed on the same layout; the release run (run 031, at e06792e) ended SIGNOFF FAIL on the same mutant score alone, with 30 checks passed and the lock and the
20 recorded figures compared.**
Release 2.0 stays signed off by runs 024 and 025 at 45f9465; release 2.1 was laid out and signed off with the same
tool row by runs 026 to 029, and is built at 3c900f3.

Release 2.2 is release 2.1 with one more fault of the RTL mended, in `rtl/` and in the power patch (interface
specification, sections Resets and Revisions; plan, sections Resets and Release 2.2). An `rst_n` that fell at the
clock edge that registers an SPI memory write could still write another word: the registers in front of the macros
were cleared at clock edges, but by resets that asserted asynchronously, as was the state that decides them, so with
reset nets of unequal delay each register could take the reset or the write on its own. The datapath and the
register bank's access sequence now take the reset at clock edges alone, from synchronizers that assert as well as
release at a `clk` edge, and the SPI port's request holding registers have no reset. The bench's `skew` run models
the reset nets' skew: it fails on release 2.1's RTL and on a copy of 2.2's with the resets asserting asynchronously
again (`make bench-bad`), and passes on 2.2's (`make bench-skew`, both in CI). `ID` stays 0x4B4C4D33 (revision 3).

Release 2.1 had mended three faults, which stay mended: H0's first bit on the burst from row 65,536 (the `long`
run), one-group events at the full port rate (the `rate` run), and macro inputs that a reset moved between clock
edges (the SRAM models' pin check).

The repair changes the reset nets of the whole datapath, so release 2.2 is a new run of release 2.1's flow and
settings on the repaired RTL, in the same die, pad ring, pin order and ports (a new mask set). The final stage's
repair on extracted wires now stops after two rounds, since a third stopped with an internal error of the router's
buffering. A clean clone of d2b2cd1 with an empty home folder rebuilt the same final DEF (its checksum is in
`runs/release_defs.sha256`), and run 030 held it to that checksum.

Open:

- **Mutant score** (`signoff/pending`, a tool row): 25 of 30 caught (83.3%) against 85%, control 18 of 20, the same
  mutants as in release 2.1 under the draw's new numbers. Mutant 1, bit 7 of the Q product inverted ahead of the
  rounding in `output_stage`, changes no output (the rounding adds 2^19, which has no bit below 19, and the shift by
  20 drops bit 7); sign-off proved the same change equivalent on the 2.0 copy, and on the 2.1 and 2.2 copies its proof
  stops undecided at its frame limit. `make mutant-equiv` (in CI) proves the unit with that change equal (exit 0) and
  `make mutant-equiv-bad` sees the proof fail with bit 20 inverted. The other four survivors (0, 5, 19, 21; 0, 5, 17
  and 19 in release 2.0's draw) are release 2.0's, which no test at the pins can tell from the design.

Sign-off's functional mode also reads `constraints/func_signoff.sdc`, with one false path, into the `out_clk`
register's scan data pin; its proof and bad case are in the verification plan, section Timing exceptions inside one
clock.

Every figure below is from run 030, which judged the layout of 33be3a2's flow (release 2.1's figures, runs 026 to
028, in parentheses).

| Target (specification) | Limit | Measured, release 2.2 (release 2.1) | Run |
|---|---|---|---|
| Functional power, workload of the bench | 76.4 mW (90% of release 1.3) | 73.84 mW (73.43): clock 9.98, sequential 22.52, combinational 13.03, macro 2.76, pads 25.55 | 030 |
| Core clock, setup at slow with OCV | 137.5 MHz (7.272 ns) | +0.485 ns worst slack, func, a MAC array path (+0.342 on `out_clk`'s reset recovery, worst data path +0.448) | 030 |
| Hold at fast, every mode | 0 ns | +0.102 ns func, +0.119 ns shift and capture (+0.120, +0.103) | 030 |
| Setup and hold with the metal fill (grounded, flow Liberty) | 0 ns | met: +0.247 ns func setup at slow, `out_clk`'s reset recovery (+0.579 ns without fill in the check's extraction; 2.1: +0.004); every other mode and corner positive | 030, own check |
| Clock uncertainty | 0.22 ns setup, 50 ps hold | in the SDC of every mode (sdc check) | 030 |
| Input delay, DDR | 4.0 ns max, 1.0 ns min per edge | both edges timed, slack met | 030 |
| Output delay | 6.0 ns max, held 1.0 ns, 8 pF | timed against `out_clk`, slack met (+2.055 ns setup at slow) | 030 |
| SPI input and output delay | 40% of the period | inputs from the falling edge, output from the rising edge, slack met | 030 |
| Functional insertion from the pad | 3.5 ns | 2.987 ns slow, 1.452 ns fast (3.273, 1.536) | 030, own check |
| Functional skew, gated flops included | 0.6 ns | 0.175 ns slow, 0.247 ns fast (0.518 and 0.402 ns from the earliest early arrival; 2.1: 0.249 and 0.226) | 030, own check |
| Scan shift at 25 MHz through the clock pad | timed | +2.281 ns scan-out setup slow, +0.119 ns hold fast (+1.122, +0.103) | 030 |
| Port skew at port registers, every mode | 3% of the period or 0.5 ns, the larger | met (at most 0.178 ns, in capture), chain ends listed as clocked apart by the stagger | 030 |
| Scan chains | 8, balanced within 5% | 614 to 615 flops (0.2%); all eight shift in simulation of the final netlist behind the 72 gates; 70 spare flops held outside | 030, own check |
| Shift-window separation | 2 ns at both corners | 2.13 ns fast, 5.00 ns slow (2.19, 5.11) | 030, own check |
| Hold buffers | under 8% of cell area | 3.16% (3.27%) | 030, own check |
| Static IR drop, functional workload | 2% per rail at 1.25 times the workload power (1.6% at 1.0) | 0.486% VDD, 0.462% VSS at 73.84 mW (0.478%, 0.448%) | 030 |
| Static IR drop, shift workload | 2% per rail at 1.25 times the shift power (1.6% at 1.0) | 0.228% VDD, 0.210% VSS at 50.25 mW (0.229%, 0.233% at 49.89 mW) | 030 |
| Leakage at the typical corner | no limit | 10.2 uW at the functional workload (10.3 uW) | 030 |
| Core supply pads | 5 VDD, 5 VSS, one of each per edge | 5 and 5: north, east, west one pair, south two | 030, own check |
| Die, outline, pad ring, pin order, ports | those of release 1.3 | sign-off's `frozen` against release 1.0's DEF (rebuilt at 5fa878c, equal to its checksum): ports, pins, pin order, outline unchanged | 030 |
| DRC and LVS | clean | DRC clean with density, LVS clean, on the GDS with seal ring and fill | 030 |
| Throughput | 25 MS/s per line | 25.0 (`bench_line_msps`); one-group events back to back at the full rate without abort (`rate`) | 030 |
| Mutants | 85% caught | **open**: 25 of 30 (83.3%), control 18 of 20; mutant 1 proved equivalent by the own check, not by sign-off | 030, 031, CI |
| Spare cells | about 2% of cell area | 994 cells in 42 clusters (992 in 41) | 030 |
| Cells | about 31,000 (62,000 ceiling) | 28,443 synthesized, 38,085 placed with tree, repair and spare cells (27,810 and 38,104) | 030 |

Static drop is linear in current, so the drop at 1.25 times the workload power is 1.25 times
the figure at 1.0, which the limits file bounds at 1.6%.

Margins that became thinner in release 2.2 (run 030 against runs 026 and 028 for 2.1):

- functional power is 73.84 mW (73.43 mW), 2.56 mW under the goal, and the shift workload 50.25 mW (49.89 mW),
- hold at fast in func is +0.102 ns (+0.120 ns),
- the shift-window gap at fast is 2.13 ns against 2 ns (2.19 ns),
- skew at fast is 0.247 ns (0.226 ns), and the functional IR drop 0.486% and 0.462% (0.478%, 0.448%).

Setup at slow (+0.485 ns), insertion (2.987 ns), skew at slow and the timing with the fill (+0.247 ns) have more
margin than in 2.1.

Also open and not covered:

- Mutants 94 and 108 of the control draw survive (18 of 20 caught): no test at the pins can tell them from the
  design (verification plan, sections Mutants of release 2.0 and 2.1; 2.2's draw holds the same two).
- `make powerup-random` runs the `powerup` run on the 2.2 copy from random start values: 9 of 16 seeds fail (8 on
  2.0 and 2.1; seed 9 is new, on the same latency assertion in the first cycles). The simulator applies an asynchronous reset only where its signal falls, and a synchronized reset that starts
  low never does, and the RTL's latency assertions take the random values of the first cycle. In silicon the resets
  are levels. Listed as a miss (review finding P8); the run is not in the bench list or CI. Sign-off's gate-level
  runs from random starts pass.
- The runs of the 2.2 copy took 51 s in sign-off's build in CI at c76b371 (48 s for 2.1 in run 028), over the 40 s
  budget, since `long` simulates 10.5 ms; sign-off notes that this slows its gate-level and mutant runs. The `skew`
  run (1.93 ms simulated) is not among them.
- On the old RTL the pin check fails at the first `rst_n` of `resets` in mid-traffic, before the memory writes at
  the run's end. A scratch copy of the bench that starts at those writes (not committed) failed the old RTL at its
  first trial, a reset while the macro was idle, and passed the 2.1 RTL with one trial 0.29 ns before a write's
  clock edge (verification plan, section Mutants of release 2.1, its list of weaknesses).
- A reset that falls inside a flop's setup window is covered by the `skew` run for the write path to the schedule and
  coefficient memories, with one modelled skew (0.4 ns) and one lead (0.2 ns): on 2.2 its model never moves a
  register, since those resets fall only at clock edges, and on release 2.1's RTL and the bad copy it fails only at
  edge 5 of configuration A. The core, FIFO and input resets still assert asynchronously and are not checked against
  such skew (verification plan, section Release 2.2).
- The scan pattern through every chain is checked on the final netlist by the own scan shift check, not by a bench
  run, since the RTL has no chains.
- Review findings P1, P5, P6 and P7 (clock gate placement and sizing, chain order across gated subtrees) are not
  acted on in 2.0 to 2.2.
- The power patch's bad case on the whole chip ends with no answer from the checker (1,074 s), so the kept bad case
  runs on the MAC array alone; the unit proofs of the other units were made while the patch was written and are not
  repeated by make.
- Crosstalk, the fill's effect at the typical corner, simultaneous switching of the output pads, the package and the
  board, and anything that needs silicon.

## Building and testing

The test command is `make ci`, which `.ci/run` calls with six jobs side by side: release 2.2's
synthesis, floorplan and pad ring, macros, power grid, scan swap, global placement and scan
stitching (`make lp-stitch`); the floorplan and chain check, the check that the chain ends match
the sign-off's list, and the pin table check; equivalence of the stitched netlist with the 2.2 RTL
and its bad case (`make equiv-bad`, which the functional false path rests on);
the early sign-off of the constraints in every mode at `kleve-low-power`; the power patch's
equivalence with revision 3 in functional and capture mode and its bad case (`make power-equiv`,
`make power-equiv-bad`); the proof that stands in for mutant 1 and its bad case (`make mutant-equiv`,
`make mutant-equiv-bad`); the bench in the four-state simulator; the sign-off's lock, design, bench,
coverage and mutant checks of the 2.2 copy (`make lp-function`, on eight cores, which ends with the mutant
score open, as `signoff/pending` lists it); the lock, design and bench checks of the repaired release 1.0 RTL and of the
revision 2 and revision 3 copies (`make function`, `make eco-function`, `make metal-function`); the unit
bench of the revision 2 and revision 3 register banks, also on their bad inputs; the chip bench on the
revision 3 bad inputs; and the bench checks on their bad copies of the 2.2 RTL (`make bench-bad`, seven
cases); and the `skew` run (`make bench-skew`). From a clean clone with an empty home folder it took 943 s at
4a80471 alone on the machine ("ci: 25 passed, 0 failed"), under the 20 minutes aimed at. The mutant check of the 2.2 copy is the longest step.

`make` builds the hand-off views of release 2.2 under `build/views/`: the netlists, the GDS with
seal ring and fill, the LEF, the SDC of each mode, and Liberty and SPEF for each corner. `make
signoff` rebuilds everything that is out of date, rebuilds release 1.0's DEF (the frozen start) in a
copy of commit 5fa878c and holds it to that commit's checksum, holds release 2.2's final DEF to
`runs/release_defs.sha256`, and runs the whole sign-off of release 2.2 (writing its figures to
`runs/signoff.csv`), then power and IR of the shift workload, the IR maps, the power breakdown
(`make power-breakdown`), the project's own checks (scan shift through every chain, outputs known
after reset, clock insertion, skew and stagger, hold buffers, pad ring, the floorplan and chain
check on the final DEF, and the clock gate check) and the timing with the metal fill. In run 030 it
took 4,953 s with `FLOW_THREADS=7` on cores 0 to 6 (the default is 4 threads on cores 0 to 3), with the views up
to date, and the release run beside its last few minutes on cores 8 to 14. The make rules go by file dates; the bench patches are no longer inputs
of synthesis, since it reads only the RTL. `make own-checks-bad` and `make fill-timing-bad` show those checks failing on bad
inputs, `make lp-pictures` draws the 2.2 layout, and `make spare-find` lists the free spares of a type
near a register or a point.

Release 2.1 is built from its own RTL by `make views` at commit 3c900f3, whose `runs/release_defs.sha256` holds its
DEF checksum. Releases 1.0 to 2.0 were built from the RTL as it was before release 2.1's repairs. Their stages that
the 2.2 layout no longer needs (the ECO stages of release 1.1, `flow/eco_edit.tcl` and
`flow/eco_route.tcl`; the metal stage of release 1.3, `flow/metal.tcl`), the pictures, GDS comparison
and slack scripts that only they use, and the sign-off configuration of release 1.2 stay in the tree,
outside the build and CI. They run at commit 5fa878c: `make releases` copies that commit into
`build/releases-tree` and runs its own `make releases` there, against its checksums (at e6126bd, with seven
threads and release 1.0's DEF already built, the DEFs of 1.0, 1.1, 1.2, 1.3 and 2.0 were each OK in 544 s); that commit's
`make views-1.3`, `make signoff-1.3` and the same for 1.2, 1.1 and 1.0 build and sign off each earlier
release.

The project needs the machine's `signoff` command (version 1.6d), which is the sign-off, and
the synthesis, layout, simulation and equivalence programs that `tools/README.rst` lists with
their versions and steps. Outputs go to `build/`, which may be a link to a cache folder.

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, integration notes and pin order, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model, self-checking testbench and its SRAM macro models, scan and reset benches |
| `constraints/` | SDC for the func, shift and capture modes, and the functional mode's sign-off additions (`func_signoff.sdc`) |
| `flow/` | layout stages in Tcl, settings by stage (with those of release 2.0, which 2.1 and 2.2 use), the spare cell stage, GDS and metal fill scripts; the ECO stages of 1.1 and the metal stage of 1.3, built at 5fa878c |
| `eco/` | the revision 2 and revision 3 changes of RTL, model and bench, and the power patch of releases 2.0 to 2.2, as patches |
| `scripts/` | floorplan, chain end, pin table, final layout and clock gate checks, scan shift run, fill timing, GDS layer comparison, IR maps, power breakdown, ECO, spare and metal pictures, spare look-up, slack at the changed flops |
| `signoff/` | sign-off configurations of the releases and their common part, locked limits, pending items |
| `tools/` | tool-specific make includes and scripts |
| `tests/cases/` | bad inputs on which the project's own checks and the benches are seen to fail |
| `runs/` | table of runs, a record of each run that decided something, report excerpts, release 2.2's DEF checksum |
