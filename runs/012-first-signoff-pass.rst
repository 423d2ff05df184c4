First whole sign-off that passes
================================

``make signoff`` ran from a clean clone of commit 1ffc68f, with 8 threads: synthesis, the
layout to the filled GDS, the hand-off views, the whole sign-off with ``--record``, power and IR
of the shift workload, the IR maps, the own checks and the timing with the metal fill. It took
90 minutes. The clone had no lock folder beside it, so ``lock`` had nothing to compare; the lock
was compared in the working checkout (``signoff lock``: LOCK PASS).

::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kleve: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

==========================  ============  ============
Figure                      Slow          Fast
==========================  ============  ============
worst slack, func           0.355 ns      2.18 ns
hold slack, func            0.261 ns      0.0995 ns
setup slack, shift          2.449 ns
hold slack, shift                         0.137 ns
setup slack, capture        6.678 ns
hold slack, capture                       0.137 ns
clock insertion (own)       2.704 ns      1.188 ns
clock skew (own)            0.444 ns      0.091 ns
skew from earliest early    0.699 ns      0.231 ns
shift window gaps (own)     5.06 ns       2.16 ns
==========================  ============  ============

Power was 84.8 mW with 0.535% of static drop on VDD and 0.500% on VSS, and 46.8 mW on the shift
workload with 0.209% and 0.198%. The chains were 611 to 614 flops long and shifted correctly in
two-state and four-state simulation of the final netlist. With the fill in the extraction every
slack stayed positive, the least being 0.022 ns of func setup at slow.

The run decided one more change. The skew at slow, taken from the earliest early arrival, was
0.699 ns against the 0.6 ns target (0.566 ns in run 007). The earliest register was the
``out_clk`` register, whose falling-edge branch leaves the trunk at group 3's mux and meets no
subtree, 0.43 ns before the other registers' mean. The clock tree stage now adds balance
buffers between its inverter and its mux until it lies within one buffer of that mean. On a
trial layout (``so_try7``) that took four buffers and gave a skew of 0.185 ns (0.493 ns from the
earliest early arrival) at slow and 0.261 ns (0.403 ns) at fast, and the worst func slack rose
to 0.516 ns, since the recovery path into the ``out_clk`` register was the worst. Run 013 is the
whole run on that layout.
