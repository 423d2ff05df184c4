Release 2.1, release run after the functional scan data exception
=================================================================

The release run of release 2.1: ``signoff run signoff/kleve_low_power.toml --release -j 7`` in the working checkout
beside the lock, at the content of a8f7a80 (run 028's record), on run 028's build, seven threads on cores 8 to 14
beside the last 20 minutes of run 028. It took 2,536 s. Excerpt in ``excerpts/029-release.txt``.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  exceptions   3 of 3 items passed, 1834 s
    PASS  drc          3 of 3 items passed, 2494 s
    FAIL  mutants      2 of 3 items passed, 2527 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL kleve-low-power (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The lock and the 20 figures that run 028 recorded were compared and passed. The release bars allow nothing open, so
the mutant score (25 of 30, 83.3%, the tool row of ``signoff/pending``) fails here, with the same survivors as in
runs 026 to 028.
