Whole sign-off of the frozen RTL
================================

The flow was rebuilt from synthesis to the filled GDS at commit 3970bcd (RTL freeze), and
``make signoff`` ran the whole sign-off on it, then power and IR of the shift workload, then the
project's own checks. Short excerpts of the reports are in ``excerpts/``. The verdict was
SIGNOFF FAIL: 26 checks passed, ``drc``, ``clocks`` and ``record`` failed and ``mutants`` stayed
open.

==========================  ============  ============
Figure                      Slow          Fast
==========================  ============  ============
setup slack, func           0.583 ns      2.18 ns
hold slack, func            0.299 ns      0.113 ns
setup slack, shift          2.677 ns
hold slack, shift                         0.128 ns
setup slack, capture        5.984 ns
hold slack, capture                       0.128 ns
clock insertion (own)       2.568 ns      1.187 ns
clock skew (own)            0.311 ns      0.139 ns
shift window gaps (own)     5.01 ns       2.15 ns
==========================  ============  ============

Power was 85.1 mW on the functional workload, with 0.55% (6.59 mV) of static drop on VDD and
0.50% on VSS, and 47.0 mW on the shift workload (20,000 shift cycles of alternating chain data),
with 0.21% and 0.19%; the limit is 1.6% at the workload power. Clock-pin slew at the typical
corner was 121 ps. The design has 34,819 synthesized cells (33,119 logic cells, 4,903
registers) and 41,911 placed cells with 653,919 um2 of cell area, 50.8% of the core with the
SRAMs. The scan shift simulation passed on all eight chains of the final netlist, in two-state
from two random starts and in four-state, and no control output was unknown after reset.

What failed:

* ``drc``: only the metal density rules, M1Fil.h to M5Fil.h, in 1 to 5 windows of 800 um per
  layer at 17.5% to 24.5%, over the SRAMs and the densest logic. The kit's metal fill keeps 1.5 to
  2 um from metal. The project's own Metal1 to Metal5 fill, with 2 um squares 0.5 um from metal,
  passed the kit's density check and its metal-filler table on the identical run 006 layout,
  with the lowest window at 29.5% (Metal3). LVS passed.
* ``clocks``: the shift-mode port skew, 9.5 ns at slow, since scan-in lies in flop group 0 and
  scan-out in group 3, three delay steps later by design. Listing group 3 as clocked apart did
  not help, because the mean still counted it; the item is listed as a fault of the check.
* ``record``: ``runs/signoff.csv`` had no row. It was then written by ``signoff run --record``
  with the size and placement figures.
