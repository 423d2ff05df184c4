Release run
===========

``signoff run signoff/kleve.toml --release -j 12`` ran in the working checkout at commit d027ea7,
on the build of run 013 (commit 8bf5365; the commits between them change documents and run
records only). The checkout sits beside the lock folder, so the lock was compared, and
``runs/signoff.csv`` held the figures that run 013 recorded, so the record check compared them.
The run took 19 minutes. Its lines are in ``excerpts/014-release.txt``.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 819 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kleve: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release. One note says what it left out: the kit's extra DRC
rules were not run, since the design has over 10,000 cells; the density rules and the main
deck ran and passed. ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge:
no frozen table, no rebuilt view, no hardened block and no planted fault are configured.
