Revision 3 by metal ECO, whole sign-off of release 1.3
======================================================

``make signoff FLOW_THREADS=7 FLOW_CPUS=7-13`` ran in a clean clone of 5478f49 with an empty home folder. It built
releases 1.0, 1.1 and 1.2 from scratch, and their DEFs matched the checksums in ``runs/release_defs.sha256``. It then
ran the metal stage, the GDS, the views, the whole sign-off of release 1.3 with ``--record``, the shift power and IR
variant, the IR maps, the own checks (the GDS layer comparison with release 1.2 among them) and the timing with the
metal fill. The clone had no lock folder beside it, so ``lock`` had nothing to compare. The whole run took
139 minutes. Excerpts are in ``excerpts/019-*.txt``.

::

    METAL cells added 0, moved 0, removed 0, resized 0
    METAL 14 nets rerouted, 0 with wires outside Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
    PASS  frozen       12 of 12 items passed, 159 s
    PASS  equiv        6 of 6 items passed, 1099 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS kleve-metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    GDSDIFF PASS: 57 layers compared, 14 differ, all allowed
    FILL_TIMING PASS: every slack with fill is positive

The stage
---------

The stage read release 1.2's final database, locked every cell, and checked the revision 2 gates of the register
bank against the plan before cutting anything. The load group's pins are centred at 1,335 by 1,744 um, and cluster
10, 151 um away, had every type free. The metal stage ran in 11 seconds and wrote the same DEF as a trial in the working
checkout with 4 threads (checksum 79a02f1f...).

========  ========================  ==============  =======================================================
Function  Spare cell                Place (um)      Inputs
========  ========================  ==============  =======================================================
pulse_n   ``spare_10_04_inv_1``     1,464 1,729     ``zone_reject_pulse``
first     ``spare_10_13_nor3_1``    1,486 1,718     pulse_n, ``reject_cause[0]``, ``reject_cause[1]``
take_n    ``spare_10_15_a21oi_1``   1,456 1,733     ``zone_reject_pulse``, ``eco_write_0b_out`` (clear), first
take      ``spare_10_03_inv_1``     1,480 1,733     take_n
========  ========================  ==============  =======================================================

``eco_hold_a/A`` and ``eco_hold_b/A`` joined first, ``eco_load/B_N`` joined take, and ``eco_read_data0/B1`` moved
from ``eco_id_bit0_out`` to ``_04184_``; the net ``eco_id_bit0_out`` went. The four spares left tie nets
``spare_10_low_0`` (5 loads kept), ``spare_10_low_2`` (7), ``spare_10_low_3`` (5) and ``spare_10_low_4`` (7). Every
other signal and clock net, 42,870 of them, was held as a special net while the 14 touched nets were routed. The
router and the antenna check found no violation.

Nets rerouted, wire length in um before and after (cuts for the vias; the stage's ``nets_rerouted.txt``):

=====================================  =====  ================================================================
Net                                    Kind   Change
=====================================  =====  ================================================================
``rev3_first``                         new    Metal3 166, Metal4 36, 8 Via3
``rev3_take``                          new    Metal3 134, Metal4 14
``rev3_pulse_n``, ``rev3_take_n``      new    Metal3 22 and 24, Metal4 10 and 0
``reject_cause[0]``                    start  Metal3 57 to 282, Metal4 17 to 63, Via3 2 to 18
``reject_cause[1]``                    start  Metal3 50 to 300, Metal4 31 to 43, Metal5 35 to 0, Via4 2 to 0
``zone_reject_pulse``                  start  Metal3 42 to 35, Metal4 17 to 21, Metal5 109 to 0, Via4 2 to 0
``eco_write_0b_out`` (clear)           start  Metal3 55 to 188, Metal4 0 to 19
``_04184_``                            start  Metal3 26 to 47, Metal4 0 to 9
``eco_id_bit0_out``                    gone   Metal2 2 and Metal3 18 removed
4 tie nets of cluster 10               tie    Metal2 from 23 to 49 down to 3 to 5 each, short Metal4 added
=====================================  =====  ================================================================

The GDS layer comparison (``excerpts/019-gds-diff.txt``) found 14 of 57 layer and datatype pairs differing from
release 1.2: drawing of Metal1 to Metal5 and Via1 to Via4, and the project's fill on Metal1 to Metal5. Every
difference lies in the box 1,193 to 1,495 um by 1,710 to 1,803 um. Metal5 and Via4 differ by the two removed runs
(29 um2 of Metal5, 4 cuts) and the fill that took their place. Every base layer, TopMetal1, TopMetal2, their vias,
the kit's fill and the seal ring are unchanged.

Sign-off's ``frozen`` check kept ports, pins, pin order, outline, placement, clock tree, base layers, Cont and the
four top layers with 0 changes, and counted 0 cells added, moved, removed or resized and 14 nets rerouted, equal to
the stage's list and to the plan's bound. A copy of this configuration that also keeps Metal5 failed on the two
removed Via4 runs, so ``layers`` does hold what it lists.

Count of added cells in release 1.2
-----------------------------------

Run 017 counted 978 added cells for 1,020. On a copy of release 1.2's DEF with one line added to its nets,
``- spare_probe_high ( spare_00_21_tiehi L_HI ) + USE SIGNAL ;``, ``signoff run --only frozen`` of the ``kleve-spare``
configuration read 979 added cells and allowed 979 netlist changes (220 nets rerouted, as before). The 42 cells that
run 017 left out are the spare tie-high cells, whose only pin is open.

Timing of the change
--------------------

Sign-off's timing at the changed flop inputs, func mode (``excerpts/019-new-paths.txt``):

==============================================  ===================  ===================
Worst slack (ns)                                Release 1.2 (017)    Release 1.3 (019)
==============================================  ===================  ===================
``REJECT_ZONE`` flops, setup at slow            3.939                2.641
``REJECT_ZONE`` flops, setup at fast            5.904                5.444
``REJECT_ZONE`` flops, hold at slow / fast      0.870 / 0.310        0.870 / 0.310
``response_data[0]``, setup at slow / fast      1.318 / 4.889        1.280 / 4.891
``response_data[0]``, hold at slow / fast       0.855 / 0.305        0.856 / 0.305
==============================================  ===================  ===================

The worst new path is the clearing write, as the review found: from ``op_address[1]`` through the 0x0B decode,
``eco_write_0b``, take_n and take to ``eco_load`` and on to ``reject_entry[0]``. It lost 1.30 ns at slow, within the
plan's 1.2 to 2 ns. ``response_data[0]`` lost 38 ps, from the added load on ``_04184_``.

Before and after
----------------

Release 1.2 is run 017; release 1.3 is this run. Slack, power and drop are sign-off's figures; insertion, skew,
stagger and hold buffers are the own checks'; the fill figure is ``make fill-timing``.

=======================================  =======================  =======================
Figure                                   Release 1.2 (run 017)    Release 1.3 (run 019)
=======================================  =======================  =======================
verdict                                  SIGNOFF PASS, 29         SIGNOFF PASS, 29
cells added / removed / resized / moved  978 counted / 0 / 0 / 0  0 / 0 / 0 / 0
nets rerouted (sign-off)                 220                      14
worst func slack at slow                 0.514 ns                 0.514 ns
hold slack at fast (every mode)          0.131 ns                 0.131 ns
shift setup at slow, hold at fast        2.471, 0.131 ns          2.471, 0.131 ns
capture setup at slow, hold at fast      6.412, 0.131 ns          6.412, 0.131 ns
func setup at slow with grounded fill    0.200 ns                 0.200 ns
insertion, slow / fast (own)             2.703 / 1.363 ns         2.703 / 1.363 ns
skew, slow / fast (own)                  0.186 / 0.261 ns         0.186 / 0.261 ns
skew from earliest early, slow / fast    0.494 / 0.403 ns         0.494 / 0.403 ns
shift window gaps, slow / fast (own)     5.06 / 2.15 ns           5.06 / 2.15 ns
hold buffers (own)                       1.71%                    1.71%
functional power, leakage                84.958 mW, 9.75 uW       84.959 mW, 9.75 uW
functional drop VDD / VSS                0.545 / 0.524%           0.545 / 0.524%
shift power, leakage                     46.881 mW, 9.92 uW       46.885 mW, 9.92 uW
shift drop VDD / VSS                     0.210 / 0.198%           0.210 / 0.198%
placed cells, cell area                  43,218, 665,533 um2      43,218, 665,533 um2
wire length, vias                        2,157,285 um, 320,335    2,158,156 um, 320,407
mutants caught (control draw)            26 of 30 (20 of 20)      26 of 30 (20 of 20)
=======================================  =======================  =======================

The thin margins of release 1.2 are unchanged: the shift windows stay 2.15 ns apart at fast against 2.0, skew from
the earliest early arrival is 0.494 ns against 0.6, hold stays +0.131 ns, and func setup with grounded fill is
0.200 ns. The drop on VSS at the functional workload stays 0.524% (0.52425% against 0.52417%, at the same MAC
array flop), so release 1.3 does not move it. The change adds 1 uW to the functional power.

Sign-off drew its mutants from the revision 3 copy. It caught 26 of 30, with the same four survivors as before, and
20 of 20 of the control draw. None of the 30 fell on the changed load condition of ``REJECT_ZONE``; the three in the
register bank (an entry bit of the next value stuck at 0, the datapath reset held on, and an acknowledge stuck) were
caught. Coverage of the revision 3 copy: 100% of lines and 98.7% of branches.

Own checks and bad inputs
-------------------------

All own checks passed on the release 1.3 layout (``excerpts/019-own-checks.txt``): the scan shift through all eight
chains (two seeds and four-state), no unknown output after reset, insertion, skew, shift groups (72 held spare flops
left out), stagger, hold buffers, the pad ring, the floorplan and chain check on the final DEF (4,912 of 4,912 scan
flops in the chains), and the GDS layer comparison with release 1.2. The release 1.2 GDS that this run rebuilt for
that comparison equals run 017's on every one of its 57 layers (the same script, run on the two files after the
run).

``make own-checks-bad`` and ``make fill-timing-bad`` ran in the working checkout on a build of the same DEF
(``excerpts/019-bad-inputs.txt``). Every check failed on its bad input: the GDS comparison on release 1.2's GDS with
one nor2 moved a site (Activ, GatPoly, Cont and pSD named outside the allowed layers), the floorplan check with
4,911 of 4,912 and 4,912 of 4,913 scan flops in the chains for the flop taken out of its chain and the clocked spare
flop, the scan shift with 959 mismatches on chain 5 and 713 on chain 2, 1,386 unknown bits in four-state, ``out_clk``
unknown after reset, every layout figure out of its limit, and both fill timing inputs. The revision 3 bad inputs
failed as in the verification plan (``make metal-bench-bad``: 11 mismatches in ``zones``; ``make metal-unit-bad``: 8
mismatches in 120 trials in both simulators).

After the run, in the working checkout: ``make check-release-defs`` failed on a checksum file with one digit of
release 1.2's checksum changed and on one without release 1.2's row; the metal stage, run again on its own output,
stopped before any edit (``eco_id_bit0/Y is not connected``); and ``scripts/changed_slack.py`` failed on an empty
table. The stage's own guard on new wires outside Metal1 to Metal4 was not seen failing, since the router is held
below Metal5; sign-off's ``layers`` items and the GDS comparison cover the same ground and were seen failing.

Not checked in this run: the lock (no lock folder beside the clone); crosstalk; the typical corner with the fill;
anything that needs silicon or a package model. CI on a clean clone of 5478f49 passed 15 steps in 17.4 minutes,
sharing the machine with this run.
