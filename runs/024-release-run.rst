Release run of release 2.0
==========================

Commit 45f9465 gives each bench run an initial block of its own (verification plan, section Testbench). The other
commits since run 023's 3c20d44 change documents, records and ``tools/README.rst``, and in the bench one unused
variable, one printed count and a comment. A clean clone of 45f9465 with an
empty home folder built release 1.0's final DEF (six threads on cores 7 to 12) beside release 2.0's views (seven
threads on cores 0 to 6), in 28 minutes, and both DEFs matched their checksums in ``release_defs.sha256``:

::

    build/flow/final/kleve_chip.def: OK
    build/lp/spare/kleve_chip.def: OK

``signoff run signoff/kleve_low_power.toml --release -j 7`` then ran in the working checkout at 45f9465, with an
empty home folder, on that clone's build (linked as ``build``), pinned to cores 7 to 12 and 14. The checkout sits
beside the lock folder, so the lock was compared, and ``runs/signoff.csv`` held the figures that run 023 recorded for
``kleve-low-power``, so the record check compared them. CI of the same commit ran on cores 0 to 6 for the first 21
minutes. The run took 29 minutes. Its lines are in ``excerpts/024-release.txt``.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 693 s
    PASS  bench        14 of 14 items passed, 753 s
    PASS  gatesim      18 of 18 items passed, 1538 s
    PASS  drc          3 of 3 items passed, 1572 s
    PASS  mutants      3 of 3 items passed, 1682 s
    PASS  lvs          25 of 25 items passed, 1737 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kleve-low-power: 31 passed; not applicable: rebuilt, levels, faults

The report marks the run as a release (``"release": true`` in its report.json). As in runs 014, 016, 018 and 020,
one note says what it left out: the kit's extra DRC rules were not run, since the design has over 10,000 cells; the
density rules and the main deck ran and passed. ``rebuilt``, ``levels`` and ``faults`` had nothing to judge: no
rebuilt view, no hardened block and no planted fault are configured. The record check compared 20 figures with run
023's and passed, so the bench's windows, the cell count, the areas, the wire length, power and slack are
unchanged.

Mutants
-------

The draw gave the verdicts of run 023: 26 of 30 caught (86.7%), mutant 2 proved equivalent and replaced, the control
draw 19 of 20, with survivors 0, 5, 17, 19 and control survivor 94.

==================================  ==============  ==============  ==============
Figure                              Run 022         Run 023         Run 024
==================================  ==============  ==============  ==============
mutant check, from the run's start  5,043 s         7,932 s         1,682 s
mutated model, verilation and C++   --              about 46 min    9.5 min
==================================  ==============  ==============  ==============

The C++ of the mutated model compiled in 9 minutes (02:41 to 03:26 in run 023, 09:41 to 09:51 here), since the
bench no longer puts every run into one function. The rest of the check waited for the run's other checks, as
before. Run 024 shared the machine with CI for its first 21 minutes, on other cores.

CI
--

``.ci/run`` in a clean clone of 45f9465 with an empty home folder, pinned to cores 0 to 6 beside this run: "ci: 21
passed, 0 failed" in 1,277 s (7,578 s at 32a758e). Its mutant check of the 2.0 copy (``make lp-function``) passed at
964 s from the check's start, with the same verdicts. At 933b24a, which adds the records of runs 024 and 025 and
changes documents only, CI in a clean clone with an empty home folder, alone on the machine and unpinned: "ci: 21
passed, 0 failed" in 1,100 s.
