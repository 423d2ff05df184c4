Release run of release 1.3
==========================

``signoff run signoff/kleve_metal.toml --release -j 7`` ran in the working checkout at commit 70c4435, on the build
of run 019 (the clean clone's build folder, linked as ``build``), pinned to cores 0 to 6. The commits between 5478f49
and 70c4435 change ``runs/signoff.csv`` and ``runs/release_defs.sha256`` only. The checkout sits beside the lock
folder, so the lock was compared, and ``runs/signoff.csv`` held the figures that run 019 recorded for
``kleve-metal``, so the record check compared them. The run took 62 minutes, beside the last steps of run 019 for
most of it. Its lines are in ``excerpts/020-release.txt``.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       12 of 12 items passed, 153 s
    PASS  drc          3 of 3 items passed, 2618 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kleve-metal: 31 passed; not applicable: rebuilt, levels, faults

The report marks the run as a release. As in runs 014, 016 and 018, one note says what it left out: the kit's extra
DRC rules were not run, since the design has over 10,000 cells; the density rules and the main deck ran and passed.
``rebuilt``, ``levels`` and ``faults`` had nothing to judge: no rebuilt view, no hardened block and no planted fault
are configured. The mutant draw gave the same four survivors as run 019, within the bars, and the record check
compared 20 figures with run 019's and passed.
