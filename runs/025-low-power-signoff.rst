Release 2.0, sign-off at the commit of the release run
======================================================

Run 023 signed release 2.0 off at 3c20d44. Commit 45f9465 then gave each bench run an initial block of its own
(verification plan, section Testbench), and run 024, the release run, was made at that commit. This run repeats the
targets of ``make signoff`` at 45f9465, so that the sign-off, the release run and the own checks stand at one commit.

It ran in the clean clone of 45f9465 whose build served run 024 (empty home folder, no lock folder beside it; the
clone's views were built there before run 024, and both DEFs matched their checksums). ``make check-release-defs
signoff-func`` (with ``--record``) ran on cores 0 to 6 beside ``make signoff-shift own-checks fill-timing`` on cores
8 to 14, then ``make ir-maps power-breakdown``. The whole sign-off took 3,044 s, the drawn-out part being the kit's
extra DRC rules on one core. Excerpts are in ``excerpts/025-signoff.txt`` and ``excerpts/025-own-checks.txt``.

::

    build/flow/final/kleve_chip.def: OK
    build/lp/spare/kleve_chip.def: OK
    PASS  frozen       4 of 4 items passed, 704 s
    PASS  bench        14 of 14 items passed, 1069 s
    PASS  mutants      3 of 3 items passed, 2030 s
    PASS  drc          3 of 3 items passed, 3044 s
    figures: ... power_mw=73.182 setup_slack_ns=0.62725 hold_slack_ns=0.10038 ...
    SIGNOFF PASS kleve-low-power: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The record that ``--record`` wrote to ``runs/signoff.csv`` is byte for byte the one committed from run 023, so every
recorded figure (the bench's windows, cells, areas, wire length, power, slack, endpoints and exceptions) is equal.
The shift power variant (49.939 mW), the IR maps (0.451% VDD and 0.400% VSS for the workload, 0.232% and 0.201% in
shift), the power breakdown, every own check and the timing with the metal fill (func setup at slow +0.199 ns with
fill) give run 023's figures; only the extraction and check times differ, and the excerpt holds two lines that run
023's left out (the known-outputs count and the SRAM clock gates).

Mutants
-------

The draw gave the verdicts of runs 023 and 024: 26 of 30 caught (86.7%), mutant 2 proved equivalent and replaced, the
control draw 19 of 20, with survivors 0, 5, 17, 19 and control survivor 94.

==================================  =========  =========  =========  =========
Figure                              Run 022    Run 023    Run 024    Run 025
==================================  =========  =========  =========  =========
mutant check, from the run's start  5,043 s    7,932 s    1,682 s    2,030 s
mutated model, verilation and C++   --         46 min     9.5 min    4 min
bench wall time, one pass           8.5 s      10.1 s     --         10.6 s
==================================  =========  =========  =========  =========

The mutant check ends well inside a quarter above run 022's 5,043 s. Run 025 shared the machine with the shift
variant and the own checks for its first 18 minutes, and with ``make releases`` on other cores from its 25th to its
36th minute.

Release DEFs
------------

``make releases`` in another clean clone of 45f9465 (seven threads on cores 8 to 14) rebuilt the DEFs of releases
1.0, 1.1, 1.2, 1.3 and 2.0, and each was equal to its checksum in ``release_defs.sha256``, in 615 s.

Not done here
-------------

The power-up run from random start values (``make powerup-random``) is a listed miss and was not run again.
