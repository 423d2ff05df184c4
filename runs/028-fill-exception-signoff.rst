Release 2.1, sign-off with the functional scan data exception
==============================================================

Run 026 left release 2.1 with its own timing check with the metal fill failing on one path: the scan data hop from
``out_valid`` (``clk_half``) into the scan data pin of the ``out_clk`` register (falling ``clk`` edge), -0.286 ns at
slow with the fill taken as grounded shapes. In functional mode ``scan_en`` is held at 0 and the register loads D,
but the kit's Liberty gives the setup and hold checks of ``SCD`` no condition on ``SCE``, so the timer timed the hop
as a half-cycle path.

Change
------

* 9efa016: sign-off's functional mode reads ``constraints/func_signoff.sdc`` after ``func.sdc``, with a false path
  into that one pin; the fill timing check reads the same list. The layout flow reads ``func.sdc`` alone, so the
  layout is the one of run 026, held to its checksum.
* ed0c0b0 and ba827d2: ``make equiv-bad`` (in CI) damages the stitched netlist with the register's ``SCE`` tied high
  (``tests/cases/out_clk_takes_scan_data.sed``); the functional equivalence job then fails (NOT-EQUIVALENT, exit 1,
  the difference at ``out_clk`` and that register named, 152 s). ``make equiv`` and sign-off's ``equiv`` are the
  proof of the false path.

Before the run, a probe timed the 2.1 layout's fill extraction in functional mode at slow with both files: the worst
endpoint went from the hop (-0.2859 ns) to ``out_clk``'s reset recovery (+0.0037 ns), then an NCO phase register
(+0.0938 ns). An early sign-off on the stitched DEF passed the exceptions check with 18 exceptions and 2,241 excepted
endpoints, and did not list the new path among those that need the project's proof.

Sign-off
--------

``make signoff`` started at 9efa016 (``FLOW_THREADS=7`` on cores 0 to 6), with the views up to date; a test CI and
then the release run ran beside it on cores 7 to 14. Both DEFs matched their checksums. The signoff/pending row's
reason text was extended during the run (ba827d2). The run took 4,770 s: 58 minutes the whole sign-off, 11 the
shift variant, 10 the IR maps, power breakdown, own checks and the timing with the fill. Excerpts are in
``excerpts/028-signoff.txt`` and ``excerpts/028-own-checks.txt``.

::

    PASS  exceptions   3 of 3 items passed, 1297 s
    OPEN  mutants      2 of 3 items passed, 2916 s
    figures: ... power_mw=73.427 period_ns=7.272 setup_slack_ns=0.34154 hold_slack_ns=0.10327 timed_endpoints=32785 exceptions=18 excepted_endpoints=2241 ...
    SIGNOFF OPEN kleve-low-power (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    FILL_TIMING PASS: every slack with fill is positive

=================================  =====================  =====================
Figure                             Run 026                Run 028
=================================  =====================  =====================
setup, func at slow                +0.109 ns (scan hop)   +0.342 ns (out_clk reset recovery)
worst data path, func slow         +0.448 ns              +0.448 ns
hold, every mode at fast           +0.103 ns              +0.103 ns
exceptions / excepted endpoints    17 / 2,240             18 / 2,241
timed endpoints                    32,786                 32,785
func setup at slow with fill       -0.286 ns              +0.004 ns
same check, without fill           +0.047 ns              +0.239 ns
=================================  =====================  =====================

Power, IR drop, the shift variant and every own check gave run 026's figures, as the layout is the same. The
mutant score, 25 of 30 (83.3%) with the same survivors, stays open as the tool row; a mutant run with
``patience = 4`` at 9efa016 (stopped once mutant 1's proof had ended) ran that proof with the same command and CPU
limit and ended it at the same frame limit.

Open
----

* The mutant score, as a tool row.
* ``out_clk``'s reset recovery keeps +0.004 ns with the fill as grounded shapes, which bound its effect from above
  (+0.342 ns at sign-off, without fill).

After the runs, CI in a clean clone of 06e3073 with an empty home folder, alone on the machine, passed its 24 steps
("ci: 24 passed, 0 failed") in 1,015 s, with ``make equiv-bad`` among them and ``make lp-function`` on eight cores.
A test CI of ba827d2 on cores 7 to 14 beside this run had passed in 1,113 s.

After runs 028 and 029 the first comment of ``constraints/func_signoff.sdc`` lost a claim of area that no run had
measured; its command is unchanged. An early sign-off of the stitched DEF with the edited file passed the exceptions
check with the same 18 exceptions and 2,241 excepted endpoints.
