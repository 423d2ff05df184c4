Spare cells, whole sign-off of release 1.2
==========================================

``make signoff FLOW_THREADS=7 FLOW_CPUS=0-6`` ran in a clean clone of ff47787 with an empty home folder. It built
release 1.0's layout and the two ECO stages of release 1.1 from scratch, and their DEFs matched the checksums in
``runs/release_defs.sha256``. It then ran the spare cell stage, the GDS, the views, the whole sign-off of release 1.2
with ``--record``, the shift power and IR variant, the IR maps, the own checks and the timing with the metal fill.
The first sign-off attempt was stopped by hand five minutes in, together with a second run in the working checkout;
``make signoff`` was started again in the same clone and redid nothing before the sign-off. The clone had no lock
folder beside it, so ``lock`` had nothing to compare. Excerpts are in ``excerpts/017-*.txt``.

::

    SPARE cells added 1020 (12868 um2), start cells moved 0, removed 0, resized 0
    SPARE start nets rerouted 4, clock nets among them 0: _18324_, _27796_, u_core.u_framer.open_number\[8\], net6931
    PASS  frozen       8 of 8 items passed, 126 s
    PASS  lvs          25 of 25 items passed, 1625 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS kleve-spare: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    FILL_TIMING PASS: every slack with fill is positive

The stage
---------

The stage read release 1.1's final database and made 42 clusters: 30 control clusters from 24 tiles, six of which
held more than 60 control registers and were split, and 12 datapath clusters. The trial runs before the review had
put a cluster on every tile with any control register, and the router had cleared its first pass by rerouting 173
start nets, 14 of them clock leaf nets, although every start net was dont_touch (finding P1).

In this run 256 spare cells first had a start wire on a pin; after twelve rounds of fencing and placing again, 9
kept one (7 flops and 2 mux2, which found no other place within 60 um of their site). Every start net but the 81
with a wire on those cells' pins was special while the 216 tie nets were routed. The router finished with no
violation and moved 4 of the 81, none of them a clock net. The farthest spare cell is 57 um from its cluster's
site. The seven macros were locked again (finding P11).

==================  =====  ==================  =====
Cell                Count  Cell                Count
==================  =====  ==================  =====
sdfrbpq_1           72     nor3_1              30
inv_1               186    a21oi_1             72
buf_2               42     o21ai_1             42
nand2_1             72     mux2_1              72
nor2_1              72     xor2_1              42
nand3_1             30     dlygate4sd3_1       30
tiehi               42     tielo (ties)        216
==================  =====  ==================  =====

That is 1,020 cells and 12,868 um2, as planned. Sign-off counts 978 added cells. All 1,020 stand in the netlist
that it writes from the final layout. At the time of this run we did not find which 42 its count leaves out. They
are the 42 spare tie-high cells, whose only pin is open: sign-off counts an instance with no connected pin neither
as added nor as removed. A copy of this run's DEF with one tie-high driving a net of its own reads 979 (run 019
record). Its ``frozen`` table allowed 978 netlist changes and 72 clock
tree changes (the spare flops), and ``nets_rerouted`` was 220, which matches the 216 tie nets and the 4 start nets
that the stage reports. No start cell was moved, removed or resized.

Before and after
----------------

Release 1.1 is run 015; release 1.2 is this run. Slack, power and drop are sign-off's figures; insertion, skew,
stagger and hold buffers are the own checks'; the fill figure is ``make fill-timing``.

=======================================  =======================  =======================
Figure                                   Release 1.1 (run 015)    Release 1.2 (run 017)
=======================================  =======================  =======================
verdict                                  SIGNOFF PASS, 29         SIGNOFF PASS, 29
cells added / removed / resized / moved  66 / 0 / 0 / 0           1,020 / 0 / 0 / 0
nets rerouted (sign-off)                 148                      220
worst func slack at slow                 0.515 ns                 0.514 ns
hold slack at fast (every mode)          0.131 ns                 0.131 ns
shift setup at slow, hold at fast        2.471, 0.131 ns          2.471, 0.131 ns
capture setup at slow, hold at fast      6.412, 0.131 ns          6.412, 0.131 ns
func setup at slow with grounded fill    0.198 ns                 0.200 ns
insertion, slow / fast (own)             2.702 / 1.363 ns         2.703 / 1.363 ns
skew, slow / fast (own)                  0.185 / 0.261 ns         0.186 / 0.261 ns
skew from earliest early, slow / fast    0.493 / 0.403 ns         0.494 / 0.403 ns
shift window gaps, slow / fast (own)     5.06 / 2.15 ns           5.06 / 2.15 ns
hold buffers (own)                       1.74%                    1.71%
functional power, leakage                84.950 mW, 9.60 uW       84.958 mW, 9.75 uW
functional drop VDD / VSS                0.545 / 0.499%           0.545 / 0.524%
shift power, leakage                     46.876 mW, 9.77 uW       46.881 mW, 9.92 uW
shift drop VDD / VSS                     0.210 / 0.198%           0.210 / 0.198%
placed cells, cell area                  42,198, 652,665 um2      43,218, 665,533 um2
wire length, vias                        2,147,704 um, 317,082    2,157,285 um, 320,335
mutants caught (control draw)            26 of 30 (20 of 20)      26 of 30 (20 of 20)
=======================================  =======================  =======================

The thin margins of release 1.1 all pass: the shift windows stay 2.15 ns apart at fast against 2.0, skew from the
earliest early arrival rose by 1 ps to 0.494 ns against 0.6, hold stays +0.131 ns, and func setup with grounded
fill is +0.200 ns. The spare cells add 0.15 uW of leakage and 8 uW in all at the functional workload. The drop on
VSS at the functional workload rose from 0.499% to 0.524% (6.29 mV) at the same MAC array flop, 44 um from the
centre of datapath cluster 38; the rail currents within 30 um of that flop differ by 1% between the two runs, and
we have not found why the peak moved by 0.3 mV. VDD and both shift figures are unchanged, and the limit is 1.6%.

Own checks and bad inputs
-------------------------

All own checks passed on the release 1.2 layout: the scan shift through all eight chains (two seeds and four-state),
no unknown output after reset, insertion, skew, shift groups (72 held spare flops left out), stagger, hold buffers,
the pad ring, and the floorplan and chain check on the final DEF (4,912 of 4,912 scan flops in the chains, 72 held
spare flops, ten flops added after the stitch). Releases 1.0 and 1.1 rebuilt bit for bit, and their layout figures
were run again after the change to the check script (``make layout-figures RELEASE=1.0`` and ``RELEASE=1.1``): the
same figures as in runs 013 and 015, with 0 held spares.

``make own-checks-bad`` and ``make fill-timing-bad`` ran in the working checkout on a build of the same DEF
(``excerpts/017-bad-inputs.txt``). Every check failed on its bad input: the floorplan check with 4,911 of 4,912 and
4,912 of 4,913 scan flops in the chains for the flop taken out of its chain and the clocked spare flop, the scan
shift with 959 mismatches on chain 5 for the flop taken out and 713 on chain 2 for the scan enable tied low, 1,386
unknown bits in four-state, ``out_clk`` unknown after reset, every layout figure out of its limit, and both fill
timing inputs.

Not checked in this run: the lock (no lock folder beside the clone); crosstalk; the typical corner with the fill;
anything that needs silicon or a package model. CI on a clean clone of ff47787 passed 11 steps in 13.8 minutes,
sharing the machine with this run.
