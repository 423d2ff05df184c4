Release 2.1, the three repairs laid out and signed off
======================================================

Release 2.1 is release 2.0 with three faults of the RTL mended (plan, section Release 2.1): H0's first bit on the
burst from row 65,536, one-group events at the full port rate, and the macro inputs that a reset moved between clock
edges. This run is the layout of the repaired RTL with release 2.0's flow and settings, and ``make signoff`` on it.

Layout
------

The first build of the views ran in the working checkout at the content of 2d80c67 (``FLOW_THREADS=7`` on cores 0
to 6). The clock tree stage stopped: the new placement left the input clock's root with eight tree buffers besides
the inversion and the falling-edge mux (10 loads, none a clock pin), and the stage's split of over-full roots moved
clock pins only. With the stage also moving a root's tree buffers one level down (a2f95fd), the root kept three
loads and the flow ran through. Stage reports (flow timing):

::

    CTS _00499_: 0 clock pins and 8 tree buffers moved under 1 sg13g2_buf_8, 2 other loads kept
    FINAL func_slow  setup WNS   0.200 TNS     0.000  hold WNS   0.280 TNS    0.000 ns
    FINAL func_fast  setup WNS   2.042 TNS     0.000  hold WNS   0.119 TNS    0.000 ns
    FINAL func_slow  clock insertion 3.273 ns, skew 0.249 ns, 0.616 ns with OCV, over 4449 register pins
    FINAL cell area 634779 um2, hold buffers 2222 of 21145 um2 (3.33%)
    SPARE 41 clusters, 992 cells

A clean clone of 2d80c67 with an empty home folder (seven threads on cores 8 to 14) rebuilt the views, and its final
DEF was byte for byte the first build's; its checksum went into ``release_defs.sha256`` (b84caa7). Release 1.0's
DEF, rebuilt in a copy of 5fa878c for the frozen check, matched that commit's checksum with four threads and with
seven.

Sign-off
--------

``make signoff`` at 5968fbe (``FLOW_THREADS=7`` on cores 0 to 6; CI ran beside it for its first 22 minutes and the
release run from its 95th). Make redid synthesis and every stage, since the bench patch regenerated at 929865e is a
prerequisite of synthesis by date; the final DEF came out equal to its checksum again. The run took 113 minutes: 37
for the views, 57 for the whole sign-off, 19 for the rest. Excerpts are in ``excerpts/026-signoff.txt`` and
``excerpts/026-own-checks.txt``.

::

    PASS  frozen       4 of 4 items passed, 421 s
    PASS  slack        57 of 57 items passed, 640 s
    PASS  bench        16 of 16 items passed, 768 s
    OPEN  mutants      2 of 3 items passed, 2685 s
    PASS  drc          3 of 3 items passed, 3424 s
    figures: ... power_mw=73.427 setup_slack_ns=0.10905 hold_slack_ns=0.10327 ...
    SIGNOFF OPEN kleve-low-power (not signed off): 29 passed; open: mutants; ...
    FILL_TIMING FAIL: negative setup slack with fill in func at slow

=================================  =====================  =====================
Figure                             Release 2.0 (025)      Release 2.1 (026)
=================================  =====================  =====================
power, functional workload         73.182 mW              73.427 mW
setup, func at slow                +0.627 ns              +0.109 ns
worst functional path, func slow   +0.627 ns              +0.448 ns
hold, every mode at fast           +0.100 ns              +0.103 ns
shift setup at slow                +1.802 ns              +1.122 ns
insertion, slow / fast (own)       3.131 / 1.540 ns       3.273 / 1.536 ns
skew, slow / fast (own)            0.248 / 0.294 ns       0.249 / 0.226 ns
shift gaps at fast (own)           2.19 ns                2.19 ns
hold buffers (own)                 3.32%                  3.27%
IR func, VDD / VSS                 0.451 / 0.400%         0.478 / 0.448%
shift power; IR VDD / VSS          49.94 mW               49.89 mW; 0.229 / 0.233%
cells synthesized / placed         28,241 / 38,028        27,810 / 38,104
mutants, draw / control            26 of 30 / 19 of 20    25 of 30 / 18 of 20
func setup at slow with fill       +0.199 ns              -0.286 ns
=================================  =====================  =====================

The worst setup path is not functional: it is the scan data hop from ``out_valid`` (``clk_half``) to the scan data
pin of ``out_clk`` (taken on the falling ``clk`` edge), a half-cycle path in functional mode, where ``scan_en`` is 0
and the pin is not selected. The worst functional path is +0.448 ns, from the mixer's parity register into the MAC
columns. The stitch orders the chains by location, and the new placement put this hop on the half-cycle.

Open
----

* The mutant score, 25 of 30 (83.3%), is open as a tool row (``signoff/pending``). Mutant 1, bit 7 of the Q product
  inverted ahead of the rounding in ``output_stage``, changes no output; sign-off's proof stops undecided at its
  frame limit ("No output failed in 7 frames"), where the same change was proved equivalent on the 2.0 copy. ``make
  mutant-equiv`` proves the changed unit equal (EQUIVALENT, exit 0), and ``make mutant-equiv-bad`` sees the proof fail
  with bit 20 inverted (NOT-EQUIVALENT, exit 1). The other survivors are release 2.0's. Sign-off's own ``--only
  mutants`` run at 2d80c67 gave the same verdicts.
* The timing with the metal fill fails on the same scan data hop: -0.286 ns with the fill as grounded shapes, +0.047 ns
  without, in the check's own extraction. Timed again with the fill and the scan data pins left out, the worst
  endpoints are ``out_clk``'s reset pin (recovery +0.004 ns), an NCO phase register (+0.094 ns) and a MAC column
  (+0.132 ns). Every other mode and corner is positive.
* ``make powerup-random`` on the 2.1 copy: 8 of 16 seeds fail (1, 6, 10, 11, 13, 14, 15, 16), as on 2.0, a listed miss.

After the run, ``make releases`` at e6126bd (seven threads, release 1.0's DEF already built) rebuilt the DEFs of releases
1.0 to 2.0 in the copy of 5fa878c, each equal to that commit's checksum, in 544 s.
