Release run of release 1.2
==========================

``signoff run signoff/kleve_spare.toml --release -j 7`` ran in the working checkout at commit 5431df4, on the build
of run 017 (the clean clone's build folder, linked as ``build``). The commits between ff47787 and 5431df4 change
documents and ``runs/signoff.csv`` only. The checkout sits beside the lock folder, so the lock was compared, and
``runs/signoff.csv`` held the figures that run 017 recorded for ``kleve-spare``, so the record check compared them.
The run took 58 minutes, beside a CI run for part of it. Its lines are in ``excerpts/018-release.txt``.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 153 s
    PASS  drc          3 of 3 items passed, 2440 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kleve-spare: 31 passed; not applicable: rebuilt, levels, faults

The report marks the run as a release. As in runs 014 and 016, one note says what it left out: the kit's extra DRC
rules were not run, since the design has over 10,000 cells; the density rules and the main deck ran and passed.
``rebuilt``, ``levels`` and ``faults`` had nothing to judge: no rebuilt view, no hardened block and no planted fault
are configured. The mutant draw gave the four survivors of runs 015 and 017, within the bars, and the record check
compared 20 figures with run 017's and passed.
