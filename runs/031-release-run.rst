Release 2.2, release run
========================

The release run of release 2.2: ``signoff run signoff/kleve_low_power.toml --release -j 7`` in the working checkout
at e06792e, on cores 8 to 14, after run 030 had recorded its figures. It took 2,204 s. Excerpt in
``excerpts/031-release.txt``.

::

    PASS  lock         1 of 1 items passed, 0 s
    FAIL  mutants      2 of 3 items passed, 2194 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL kleve-low-power (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The lock and the 20 figures that run 030 recorded were compared and passed. The release bars allow nothing open, so
the mutant score (25 of 30, the tool row in ``signoff/pending``) fails here as it did in run 029; every other check
passed. Release 2.2 goes out with that tool row, not signed off with SIGNOFF PASS.
