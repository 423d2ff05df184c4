Revision 2 by ECO, whole sign-off of release 1.1
================================================

``make signoff FLOW_THREADS=8 FLOW_CPUS=7-14`` and ``make signoff-1.0 FLOW_THREADS=7 FLOW_CPUS=0-6`` ran side by
side in a clean clone with an empty home folder. The clone was made at commit fd77e45 and built release 1.0's
layout and GDS and the ECO's reference synthesis, two stages and GDS (``make -j 3`` of the two GDS files). It then
took the commits up to 256460a (the port-level revision 2 bench) and 7002b00 (a Makefile fix that keeps the ECO from
being redone); make rebuilt only the patched copy under ``build/eco/src``, since the reference synthesis follows the
RTL patch alone. Both layouts came out bit for bit equal to the ones built in the working checkout, DEF against DEF.
The clone had no lock folder beside it, so ``lock`` had nothing to compare there. Excerpts are in
``excerpts/015-*.txt``.

::

    ECO cells added 66 (estimate 70), start cells removed 0, resized 0
    PASS  frozen       7 of 7 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 1389 s
    PASS  mutants      3 of 3 items passed, 3989 s
    SIGNOFF PASS kleve-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS kleve: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    FILL_TIMING PASS: every slack with fill is positive

The ECO
-------

The edit stage read release 1.0's final database and made the 64 cells of the plan and one source buffer: the ten
``REJECT_ZONE`` flops (scan flops with reset, named as in the reference netlist), their next-state and read logic,
and the ``ID`` change. ``group_stepped`` lay 690 um from the register bank with 1.299 ns of setup slack, so it feeds
the new logic through a buffer beside it; every other source was near or had over 2.5 ns. Legalization with every
start cell locked moved the farthest new cell 72.5 um from its start, since the rows around the register bank are
full. The ten flops hang on nine leaf nets of group 0's tree, each then clocking 7 or 8 flops, chosen among the 108
leaves that trace to group 0's mux. Reset and scan enable come from 70 and 89 candidate nets that trace to the core
reset synchronizer's mux and to the ``scan_en`` pad with true polarity. The flops went into chain 5 between
``status[2]`` and ``status[1]``, 11 um away, which made the chains 611 to 622 flops long (1.8% apart); the chain end
check passes on the new chain list as on the old.

The route stage kept every start cell and every untouched net dont_touch, which left 125 nets open to repair. The
only repair was one buffer on ``control[1]``, the datapath soft reset, which gained three loads and drives the
datapath reset synchronizer. No hold or setup repair was needed, and the router and antenna checker found nothing.
The first attempt used the layout tool's routed repair command, which padded 26 hold buffers on endpoints that
already met hold (the worst hold slack was 0.129 ns, as in release 1.0) and, in a later attempt with the
untouched nets held, stopped on an internal error; the stage now calls
the repair commands one by one. The fill cells were taken out and put back once; the first version also took out
the 215 decap cells of release 1.0, which now keep their places.

Before and after
----------------

Release 1.0 is run 013, whose figures the release 1.0 sign-off of this run repeated exactly; release 1.1 is this
run's ECO layout.

=======================================  =======================  =======================
Figure                                   Release 1.0 (run 013)    Release 1.1 (run 015)
=======================================  =======================  =======================
verdict                                  SIGNOFF PASS, 28         SIGNOFF PASS, 29
cells added / removed / resized / moved  --                       66 / 0 / 0 / 0
nets rerouted                            --                       148
worst func slack at slow                 0.516 ns (recovery)      0.515 ns
hold slack at fast (every mode)          0.131 ns                 0.131 ns
shift setup at slow, hold at fast        2.471, 0.131 ns          2.471, 0.131 ns
capture setup at slow, hold at fast      6.410, 0.131 ns          6.412, 0.131 ns
func setup at slow with grounded fill    0.198 ns                 0.198 ns
insertion, slow / fast (own)             2.702 / 1.363 ns         2.702 / 1.363 ns
skew, slow / fast (own)                  0.185 / 0.261 ns         0.185 / 0.261 ns
skew from earliest early, slow / fast    0.493 / 0.403 ns         0.493 / 0.403 ns
shift window gaps, slow / fast (own)     5.06 / 2.15 ns           5.06 / 2.15 ns
hold buffers (own)                       1.74%                    1.74%
functional power, drop VDD / VSS         84.9 mW, 0.545/0.499%    84.9 mW, 0.545/0.499%
shift power, drop VDD / VSS              46.8 mW, 0.209/0.198%    46.9 mW, 0.210/0.198%
chains                                   611 to 614 flops         611 to 622 flops
placed cells, cell area                  42,132, 651,449 um2      42,198, 652,665 um2
mutants caught (control draw)            26 of 30 (20 of 20)      26 of 30 (20 of 20)
=======================================  =======================  =======================

With the final GDS's metal fill taken as grounded shapes (``make fill-timing``), every mode and corner stays
positive: func setup at slow goes from 0.403 to 0.198 ns and hold at fast from 0.119 to 0.113 ns, as in release 1.0.
The picture ``doc/images/eco_cells.png`` (``make eco-picture``, drawn by ``scripts/eco_picture.py`` from the two
DEF files) shows the 62 added cells that lie within 100 um of their median in red; the other four are the buffer
beside ``group_stepped`` and three gates of the cause logic, which sit between the register bank and the scheduler's
``candidate_code`` and ``group_stepped`` sources.

The layout tool's own figures, from the ECO stages, agree: worst slack in every mode and corner within 3 ps of
release 1.0, hold at fast 0.129 ns before and after, and the same clock insertion and skew. The four mutants that
survive are the four of release 1.0 (see the verification plan); every mutant drawn from the revision 2 logic
(``reject_entry``, ``reject_cause``, the clearing write) was caught.

After the run, ``make own-checks-bad`` on the ECO layout stopped in the layout figures check: its bad input could
not connect a pin to a net that the ECO route stage had left marked dont_touch, so the check failed for the wrong
reason. The stage now gives back the marks it set before it writes the database (commit 2451d13). Run again on the
run 015 edit database, it gave a DEF equal to run 015's, and ``make own-checks-bad`` on that layout then passed, with
every own check failing on its bad input: 713 mismatches on chain 2 for the scan shift, 1386 unknown bits on chain 4
in four-state, ``out_clk`` unknown after reset, and every layout figure (insertion, skew, shift groups, stagger,
hold buffers, pad ring) out of its limit.

Not checked in this run: the lock (no lock folder beside the clone); crosstalk; the typical corner with the fill;
anything that needs silicon or a package model. The CI run on 7002b00 took 31 minutes because it shared the
machine with both sign-off runs.
