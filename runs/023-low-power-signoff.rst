Release 2.0, sign-off with the new bench tests
=============================================

Run 022 left release 2.0 SIGNOFF OPEN on one item, the mutant score of the 2.0 copy's draw: 25 of 30 (83.3%)
against 85%. The bench gained tests (``shift``'s shifts of no cycles, the ``access`` run, and in the revision 2 and 3
benches the held sweep and the rejections with no read between them); the RTL, the power patch, the constraints, the
flow and the layout did not change.

A clean clone of 3c20d44 with an empty home folder ran the targets of ``make signoff`` side by side: ``make views``
(every stage of release 2.0, the GDS and the views) on cores 0 to 6 beside release 1.0's final DEF on cores 8 to
14; then ``make check-release-defs``; then ``make signoff-func`` (with ``--record``) on cores 0 to 6 beside
``make signoff-shift own-checks fill-timing`` on cores 8 to 14; then the IR maps and the power breakdown. The clone
had no lock folder beside it. The views took 28 minutes and the whole sign-off ended 180 minutes after the start,
since CI and ``make releases`` ran on the same machine from its 12th and 120th minute. Excerpts are in
``excerpts/023-signoff.txt`` and ``excerpts/023-own-checks.txt``.

::

    build/flow/final/kleve_chip.def: OK
    build/lp/spare/kleve_chip.def: OK
    PASS  frozen       4 of 4 items passed, 224 s
    PASS  bench        14 of 14 items passed, 6687 s
    PASS  coverage     3 of 3 items passed, 6691 s
    PASS  mutants      3 of 3 items passed, 7932 s
    PASS  drc          3 of 3 items passed, 9077 s
    figures: ... power_mw=73.182 setup_slack_ns=0.62725 hold_slack_ns=0.10038 ...
    SIGNOFF PASS kleve-low-power: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Both DEFs matched their checksums, so the layout is run 022's (release 2.0's DEF f687baa9...). Every layout,
timing, power and IR figure equals run 022's, and so do the shift power (49.94 mW), the own checks and the timing with
the metal fill. The record changed only in the shift window (``bench_shift_start_ns`` 36,979 to 45,945 and
``bench_shift_end_ns`` 81,019 to 89,985), since the ``shift`` run now reads both coefficient memories before test
mode. The workload and its window are unchanged, so ``power_mw`` did not move.

Mutants
-------

==============================  ======================  ======================
Figure                          Run 022 (bench of 1.3)  Run 023
==============================  ======================  ======================
draw of 30                      25 caught (83.3%)       26 caught (86.7%)
proved equivalent, replaced     1 (mutant 2)            1 (mutant 2)
control draw of 20              19 caught (95%)         19 caught (95%)
survivors                       0, 5, 14, 17, 19        0, 5, 17, 19
control survivors               94                      94
bench runs of the 2.0 copy      8                       9 (``access`` added)
bench wall time, one pass       8.5 s                   10.1 s
mutant check, from its start    5,043 s                 7,932 s
==============================  ======================  ======================

Mutant 14, group 1's shift clock input inverted, is caught by ``shift``: with ``scan_en`` pulses while ``clk`` is
stopped low, group 1 takes an edge at each pulse, the coefficient port answers an SPI read frame early, and the
frame differs from the same frame without pulses. The same draw in CI (clean clone of 32a758e) gave the same verdicts.
The four survivors change nothing that a pin can show; the verification plan, section Mutants of release 2.0, gives
the reasons.

The mutant check took 7,932 s from the start of the run against 5,043 s in run 022, more than a quarter above it. It
builds the mutated model in one C++ compile, and here three such compiles (sign-off's bench and mutant models and
CI's mutant model) ran at once beside ``make releases``; the mutant runs themselves took 8 minutes (2 in run 022).
The check was not timed on a quiet machine, so the rise that the new tests cause on their own is not measured beyond
the bench pass (8.5 to 10.1 s).

Release DEFs
------------

``make releases`` in a clean clone of 32a758e (seven threads on cores 8 to 14) rebuilt the DEFs of releases 1.0,
1.1, 1.2, 1.3 and 2.0, and each was equal to its checksum in ``release_defs.sha256``, in 698 s.

CI
--

``.ci/run`` in a clean clone of 32a758e with an empty home folder: "ci: 21 passed, 0 failed", in 7,578 s on cores 8
to 14 beside this run. The longest step is the mutant check of the 2.0 copy (``make lp-function``).

Not done here
-------------

The power-up run from random start values (``make powerup-random``) is a listed miss and was run only in the working
checkout: 8 of 16 seeds fail, for the reasons that the verification plan gives.
