Release run of release 1.1
==========================

``signoff run signoff/kleve_eco.toml --release -j 7`` ran in the working checkout at commit b102264, on the build of
run 015 (the clean clone's build folder, linked as ``build``). The commits between 7002b00 and b102264 change
documents, run records and ``runs/signoff.csv`` only. The checkout sits beside the lock folder, so the lock was
compared, and ``runs/signoff.csv`` held the figures that run 015 recorded for ``kleve-eco``, so the record check
compared them. The run took 62 minutes on a machine shared with other runs. Its lines are in ``excerpts/016-release.txt``.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 184 s
    PASS  drc          3 of 3 items passed, 3562 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kleve-eco: 31 passed; not applicable: rebuilt, levels, faults

The report marks the run as a release. As in run 014, one note says what it left out: the kit's extra DRC rules
were not run, since the design has over 10,000 cells; the density rules and the main deck ran and passed.
``rebuilt``, ``levels`` and ``faults`` had nothing to judge: no rebuilt view, no hardened block and no planted fault
are configured. The release bars of the other checks were met with the figures of run 015, and the four mutant
survivors of run 015 stood within the bars.
