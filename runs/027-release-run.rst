Release 2.1, release run
========================

The release run of release 2.1: ``signoff run signoff/kleve_low_power.toml --release -j 7`` in the working checkout
beside the lock, at 076c68e (the commit of run 026's record), on run 026's build, seven threads on cores 8 to 14
beside the last 19 minutes of run 026. It took 2,116 s. Excerpt in ``excerpts/027-release.txt``.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 422 s
    PASS  drc          3 of 3 items passed, 1765 s
    FAIL  mutants      2 of 3 items passed, 2107 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL kleve-low-power (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The lock and the 20 figures that run 026 recorded were compared and passed. The release bars allow nothing open, so
the mutant score (25 of 30, 83.3%, the tool row of ``signoff/pending``) fails here, with the same survivors as in
run 026. As in the release runs of 1.3 and 2.0, the kit's extra DRC rules are not run at a release of over 10,000
cells (sign-off's note).

An earlier start of the same run at 5968fbe, before run 026 had written its record, failed the mutant score and the
record (setup slack, wire length and excepted endpoints against release 2.0's figures); a run begun in a clone
without the lock beside it was stopped at once.
