Release 2.0, whole sign-off
===========================

A clean clone of 8d441d2 (with an empty home folder) ran the targets of ``make signoff`` for release 2.0, the long
ones side by side: ``make views`` (every stage of release 2.0, the GDS and the views) on cores 0 to 6 beside ``make
check-release-defs`` (release 1.0's layout, the frozen start, equal to its checksum) on cores 8 to 14; then the whole
sign-off (``make signoff-func``, with ``--record``) on cores 0 to 6 beside the shift power and IR variant, the own
checks and the timing with the metal fill on cores 8 to 14; then the IR maps and the power breakdown. 8d441d2 is
ced5772, which splits the input clock's root in the tree stage after run 021, with the pending item added. The clone
had no lock folder beside it. The run took 109 minutes. Excerpts are in ``excerpts/022-*``.

::

    PASS  frozen       4 of 4 items passed, 119 s
    PASS  electrical   28 of 28 items passed, 3089 s
    PASS  slack        57 of 57 items passed, 3091 s
    PASS  power        5 of 5 items passed, 3485 s
    OPEN  mutants      2 of 3 items passed, 5043 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=73.182 setup_slack_ns=0.62725 hold_slack_ns=0.100384 ...
    SIGNOFF OPEN kleve-low-power (not signed off): 28 passed; open: mutants
    CLOCK GATES PASS: 72 gates, 2805 flops behind them, in groups 0: 25 gates/857 flops, 1: 16 gates/316 flops,
      2: 16 gates/1280 flops, 3: 15 gates/352 flops
    FILL_TIMING PASS: every slack with fill is positive

The layout is the one that the working checkout built from ced5772 (the same DEF, checksum f687baa9...). The tree
stage moved the eight FIFO entry gates under one buf_8, which left the input clock's root with four loads, and
sign-off's ``electrical`` check passed. The mutant score is run 021's, from the same RTL, and stands in
``signoff/pending``.

Power
-----

Sign-off gives 73.18 mW on the functional workload, 11.78 mW (13.9%) below release 1.3's 84.96 mW and 3.22 mW
under the 76.4 mW goal. By class: clock 9.38 mW (11.38), sequential 22.35 (30.33), combinational 13.11 (14.93), macro
2.77 (2.76) and pads 25.57 (25.55). ``make power-breakdown`` splits it as follows (release 1.3's figures are in the
plan, section Release 2.0):

==================================  =====  ==========  =============  =====  ======  ======  =========
unit                                clock  sequential  combinational  macro     pad   total  share (%)
==================================  =====  ==========  =============  =====  ======  ======  =========
u_core.u_datapath.u_zone_scheduler  0.015       0.930          0.134  0.000   0.000   1.079        1.5
u_core.u_in_capture                 0.000       0.202          0.071  0.000   0.000   0.272        0.4
u_core.u_in_fifo                    0.018       0.435          0.071  0.000   0.000   0.524        0.7
u_core.u_reg_bank                   0.023       0.078          0.056  0.000   0.000   0.157        0.2
u_core.u_spi_port                   0.000       0.083          0.004  0.000   0.000   0.087        0.1
u_core.u_datapath.u_coef_fetch      0.057       1.984          0.278  2.623   0.000   4.942        6.8
u_core.u_datapath.u_nco_mixer       0.019       2.933          2.656  0.000   0.000   5.607        7.7
u_core.u_datapath.u_mac_array       0.073      13.542          9.270  0.000   0.000  22.885       31.3
u_core.u_datapath.u_output_stage    0.000       0.626          0.306  0.000   0.000   0.933        1.3
u_core.u_framer                     0.077       1.355          0.255  0.144   0.000   1.832        2.5
clock tree (top level)              9.100       0.000          0.000  0.000   0.000   9.100       12.4
pads                                0.000       0.000          0.000  0.000  25.565  25.565       34.9
others                              0.000       0.187          0.011  0.000   0.000   0.199        0.3
total                               9.382      22.355         13.112  2.768  25.565  73.182      100.0
==================================  =====  ==========  =============  =====  ======  ======  =========

==============================  =====  ==========  =============  =====  ======  ======  =========
group                           clock  sequential  combinational  macro     pad   total  share (%)
==============================  =====  ==========  =============  =====  ======  ======  =========
group 0                         1.402       1.812          0.336  0.000   0.000   3.550        4.9
group 1                         2.014       4.963          2.934  2.623   0.000  12.535       17.1
group 2                         3.963      13.598          9.270  0.000   0.000  26.830       36.7
group 3                         1.592       1.982          0.561  0.144   0.000   4.279        5.8
trunk ahead of the group muxes  0.411       0.000          0.000  0.000   0.000   0.411        0.6
pads                            0.000       0.000          0.000  0.000  25.565  25.565       34.9
others                          0.000       0.000          0.011  0.000   0.000   0.012        0.0
total                           9.382      22.355         13.112  2.768  25.565  73.182      100.0
==============================  =====  ==========  =============  =====  ======  ======  =========

The register bank fell from 2.09 to 0.16 mW, the framer from 3.67 to 1.83, the zone scheduler from 2.61 to 1.08, the
MAC array from 26.37 to 22.89 and the clock tree from 11.34 to 9.10 mW. The shift workload takes 49.94 mW (46.89 in
release 1.3): in shift every gate is open, so the subtrees below them run at the shift rate beside the rest.

Clock gates
-----------

The 72 gates hold 2,805 of the 4,913 flops (57%). Enable duty is the share of the workload in which a gate's enable
is high (static probability of its GATE pin, from sign-off's activity), by unit:

==================================  =====  ===========  =====  =========  =============  ============  ============  ==============
unit                                gates  gated flops  flops  gated (%)  duty mean (%)  duty min (%)  duty max (%)  GCLK check (%)
==================================  =====  ===========  =====  =========  =============  ============  ============  ==============
u_core.u_datapath.u_zone_scheduler      5          274    399       68.7            3.6           0.0          18.2             3.6
u_core.u_in_capture                     0            0     51        0.0            n/a           n/a           n/a             n/a
u_core.u_in_fifo                        9          248    272       91.2           15.1          12.5          36.3             8.1
u_core.u_reg_bank                      11          335    347       96.5            0.0           0.0           0.1             0.0
u_core.u_spi_port                       0            0    161        0.0            n/a           n/a           n/a             n/a
u_core.u_datapath.u_coef_fetch         12          188    359       52.4           18.5           0.0          72.4            18.5
u_core.u_datapath.u_nco_mixer           4          128    422       30.3           18.1          18.1          18.1            18.2
u_core.u_datapath.u_mac_array          16         1280   2220       57.7           18.0          17.9          18.1            18.0
u_core.u_datapath.u_output_stage        0            0     98        0.0            n/a           n/a           n/a             n/a
u_core.u_framer                        15          352    575       61.2           11.7           0.0         100.0            11.7
others                                  0            0     80        0.0            n/a           n/a           n/a             n/a
==================================  =====  ===========  =====  =========  =============  ============  ============  ==============

The framer's idle timer gate is open all the time and the coefficient SRAM's address gate 72% of the time (review
finding P5); the register bank's gates open in 0.1% of cycles at most.

Clock tree
----------

Counted from the final netlists (cells named by the tree stage, from the pad to each flop):

==============================  ======================  ======================
Figure                          Release 1.3 (019)       Release 2.0 (022)
==============================  ======================  ======================
tree buffers and inverters      916 (65 buf_16,         1,266 (657 buf_16, 190
                                150 buf_8, 341 inv_4)   buf_8, 250 buf_4)
cells from pad to flop, median  17 (at most 19)         18 (at most 20)
insertion, slow / fast (own)    2.703 / 1.363 ns        3.131 / 1.540 ns
skew, slow / fast (own)         0.186 / 0.261 ns        0.248 / 0.294 ns
skew from the earliest early    0.494 / 0.403 ns        0.596 / 0.451 ns
clock power                     11.377 mW               9.382 mW
==============================  ======================  ======================

Before and after
----------------

==============================  ======================  ======================
Figure                          Release 1.3 (019)       Release 2.0 (022)
==============================  ======================  ======================
verdict                         SIGNOFF PASS, 29        SIGNOFF OPEN, 28 passed, mutants open
power, functional workload      84.959 mW               73.182 mW
leakage (typical)               9.75 uW                 10.31 uW
power, shift workload           46.885 mW               49.936 mW
worst func setup at slow        0.514 ns                0.627 ns
worst hold at fast              0.131 ns                0.100 ns (func), 0.113 (shift, capture)
shift setup at slow             2.471 ns                1.802 ns
capture setup at slow           6.412 ns                6.521 ns
func setup with grounded fill   0.200 ns                0.199 ns
shift window gaps, slow / fast  5.06 / 2.15 ns          5.14 / 2.19 ns
hold buffers (own)              1.71%                   3.32%
IR drop VDD / VSS, functional   0.545 / 0.524%          0.451 / 0.400%
IR drop VDD / VSS, shift        0.210 / 0.198%          0.232 / 0.201%
cell area                       665,533 um2             648,973 um2
placed cells                    43,218                  38,028
utilization                     51.3%                   50.6%
cells from synthesis            34,019 (reference)      28,241
mutants (control draw)          26 of 30 (20 of 20)     25 of 30, 1 equivalent (19 of 20)
coverage, lines / branches      100 / 98.7%             100 / 98.7%
==============================  ======================  ======================

The report lines behind these are in ``excerpts/022-signoff.txt``, ``022-shift-power.txt``, ``022-own-checks.txt``
and ``022-fill-timing.txt``. Hold at fast fell from 0.131 to 0.100 ns, on func paths, and the shift setup slack at
slow from 2.47 to 1.80 ns, since the chain tails sit behind the queue gates (review finding P9). The register
comparison of sign-off's ``rtl`` check rests on 20,000 random cycles for 564 of its 16,852 points (the
accumulators among them), as its note says; ``make power-equiv`` proves those against revision 3.

Own checks and fill timing
--------------------------

All own checks passed on the release 2.0 layout (``excerpts/022-own-checks.txt``): the scan shift through all eight
chains (two seeds and four-state, 613 to 615 flops, every bit in place behind the 72 gates), no unknown output after
reset, insertion, skew, shift groups (4,912 of 4,912 scan flops, 72 held spare flops left out), stagger at both
corners, hold buffers, the pad ring, the floorplan and chain check on the final DEF, and the clock gate check (72
gates, 2,805 flops, each gate in one group with its test input on ``scan_en``). In the working checkout, on the same
layout, ``make own-checks-bad`` passed: every own check failed on its bad input, the two clock gate cases included.
The timing with the metal fill passed in every mode and corner (``excerpts/022-fill-timing.txt``): func setup at
slow keeps 0.199 ns with the fill taken as grounded shapes (0.200 ns in release 1.3).

Not run here: ``signoff run --release``, since the mutant item is open.
