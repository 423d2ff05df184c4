Release 2.2, resets of the memory write path at clock edges
==========================================================

Release 2.1 cleared the registers in front of the SRAM macros at clock edges, but the datapath and core resets still
asserted asynchronously, and the state that decides those registers was cleared by them directly. A reset that fell
inside the setup window of the edge that registers an SPI memory write could leave the enables loaded and the
address cleared, and the schedule macro then wrote the new word into entry 0.

Change
------

* b606736, 8350d00, 33be3a2: ``reset_sync_clocked`` samples the core reset with two flops and asserts as well as
  releases at a ``clk`` edge. The datapath reset comes from one (with the datapath soft reset ANDed in, so that it
  asserts at once as before), and the register bank's request synchronizer, access sequence and ``CONTROL`` from
  another. The SPI port's request holding registers lost their reset. The power patch carries the same edits.
* Two first tries were taken back. Sampling ``rst_n`` itself left the access synchronizer's first stage untimed,
  and the placement stage's constraint check stopped on it; the synchronizers now sample ``core_rst_n``. With the
  operation address and data left without a reset, the power copy's ``op_clk`` gate loaded them during the access
  reset where revision 3's copy held them, and ``make power-equiv`` found 662 differing points and no answer in
  1,500 s; they are cleared at clock edges by the access reset again, and the proof passed in both modes.
* 5aa2776: the bench's ``skew`` run and ``make bench-skew``; ``tests/cases/datapath_reset_unclocked.sed`` in
  ``make bench-bad``. c76b371: the register bank unit bench ties the new port.

On the 2.2 copy ``skew`` passed (144 trials, no early reset forced); on release 2.1's RTL, in a scratch copy with the
bench's names mapped, and on the bad copy it failed in configuration A at edge 5, word 0 of the schedule and of
coefficient set 1 taking the new word. The eleven bench runs passed on the power copy, and ``make bench-bad`` saw all
seven cases fail.

Layout
------

A new run of release 2.1's flow and settings (``FLOW_THREADS=7`` on cores 0 to 6). The final stage's repair on
extracted wires stopped in its third round with an internal error of the router's buffering (``index out of
bounds`` in the slew and load repair); round 1 had kept setup +0.268 ns and hold +0.117 ns and round 2 was taken
back. The stage now runs two rounds (33be3a2). Flow figures of the final layout:

::

    FINAL router violations 0
    FINAL antenna violations 0
    FINAL func_slow  setup WNS   0.425 TNS     0.000  hold WNS   0.245 TNS    0.000 ns
    FINAL func_fast  setup WNS   2.108 TNS     0.000  hold WNS   0.110 TNS    0.000 ns
    FINAL func_slow  clock insertion 2.987 ns, skew 0.197 ns, 0.536 ns with OCV, over 4451 register pins
    FINAL cell area 634733 um2, hold buffers 2245 of 20472 um2 (3.23%)
    SPARE 42 clusters, 994 cells

``make release-defs`` wrote the final DEF's checksum, and a clean clone of d2b2cd1 with an empty home folder (seven
threads on cores 8 to 14) rebuilt the same DEF.

Sign-off
--------

``make signoff`` started at c76b371, with the views up to date; the release run (run 031) started on cores 8 to 14
in its last few minutes. Both DEFs matched their checksums. It took 4,953 s. Excerpts are in ``excerpts/030-signoff.txt`` and
``excerpts/030-own-checks.txt``.

::

    PASS  crossings    13 of 13 items passed, 292 s
    PASS  slack        57 of 57 items passed, 1306 s
    OPEN  mutants      2 of 3 items passed, 3592 s
    figures: ... power_mw=73.844 period_ns=7.272 setup_slack_ns=0.48476 hold_slack_ns=0.10209 timed_endpoints=32647 exceptions=18 excepted_endpoints=2114 ...
    SIGNOFF OPEN kleve-low-power (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    FILL_TIMING PASS: every slack with fill is positive

=================================  =====================  =====================
Figure                             Release 2.1 (028)      Release 2.2 (030)
=================================  =====================  =====================
power, functional workload         73.427 mW              73.844 mW
setup, func at slow                +0.342 ns              +0.485 ns (MAC array)
hold, every mode at fast           +0.103 ns              +0.102 ns (frame buffer data)
shift power; IR VDD / VSS          49.89 mW; 0.229/0.233%  50.25 mW; 0.228/0.210%
IR func, VDD / VSS                 0.478 / 0.448%         0.486 / 0.462%
insertion, slow / fast (own)       3.273 / 1.536 ns       2.987 / 1.452 ns
skew, slow / fast (own)            0.249 / 0.226 ns       0.175 / 0.247 ns
shift gaps at fast (own)           2.19 ns                2.13 ns
hold buffers (own)                 3.27%                  3.16%
func setup at slow with fill       +0.004 ns              +0.247 ns
cells synthesized                  27,810                 28,443
mutants, draw / control            25 of 30 / 18 of 20    25 of 30 / 18 of 20
=================================  =====================  =====================

The mutant survivors are 2.1's under new numbers (0, 1, 5, 19, 21; 19 and 21 were numbered 17 and 19 in 2.1's draw), since the
draw follows the text. Mutant 1's proof again stopped undecided at its frame limit.

Open
----

* The mutant score, as a tool row.
* ``make powerup-random`` on the 2.2 copy: 9 of 16 seeds fail (1, 6, 9, 10, 11, 13, 14, 15, 16), one more than on
  2.1, on the same latency assertion in the first cycles; a listed miss.
* The ``skew`` run's weaknesses (verification plan, section Release 2.2).
