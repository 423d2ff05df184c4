Whole sign-off of release 1.0
=============================

``make signoff FLOW_THREADS=12 FLOW_CPUS=0-11`` ran from a clean clone of commit 8bf5365 with an
empty home folder, as a team member would run it after cloning: synthesis, the layout to the
GDS with seal ring and fill, the hand-off views, the whole sign-off with ``--record``, power and
IR of the shift workload, the IR maps, the own checks and the timing with the metal fill. It took
64 minutes and ended without an error. ``make pictures`` drew the layout pictures from the same
build. The clone had no lock folder beside it, so ``lock`` had nothing to compare there; the
release run (run 014) compared it. Excerpts are in ``excerpts/013-*.txt``.

::

    PASS  slack        57 of 57 items passed, 461 s
    PASS  clocks       21 of 21 items passed, 937 s
    PASS  drc          3 of 3 items passed, 1844 s
    SIGNOFF PASS kleve: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    FILL_TIMING PASS: every slack with fill is positive
    CHECK pass: 0 failed

=======================================  ===================  ===================
Figure                                   Run 007              Run 013
=======================================  ===================  ===================
verdict                                  SIGNOFF FAIL         SIGNOFF PASS
worst func slack at slow                 0.583 ns             0.516 ns (recovery)
func setup slack at slow                 0.583 ns             0.595 ns
hold slack at fast (func)                0.113 ns             0.131 ns
shift setup at slow, hold at fast        2.677, 0.128 ns      2.471, 0.131 ns
capture setup at slow, hold at fast      5.984, 0.128 ns      6.410, 0.131 ns
func setup at slow with grounded fill    0.139 ns (run 009)   0.198 ns
insertion, slow / fast (own)             2.568 / 1.187 ns     2.702 / 1.363 ns
skew, slow / fast (own)                  0.311 / 0.139 ns     0.185 / 0.261 ns
skew from earliest early, slow / fast    0.566 / 0.274 ns     0.493 / 0.403 ns
shift window gaps, slow / fast (own)     5.01 / 2.15 ns       5.06 / 2.15 ns
hold buffers (own)                       1.60%                1.74%
functional power, drop VDD / VSS         85.1 mW, 0.55/0.50%  84.9 mW, 0.545/0.499%
shift power, drop VDD / VSS              47.0 mW, 0.21/0.19%  46.8 mW, 0.209/0.198%
chains                                   611 to 614 flops     611 to 614 flops
synthesized cells                        34,819               34,624
placed cells, cell area                  41,911, 653,919 um2  42,132, 651,449 um2
mutants caught                           25 of 30             26 of 30
port skew, shift                         fail (9.5 ns)        pass
=======================================  ===================  ===================

Setup at slow and the DDR input window moved with the SPI budget's move to the falling edge,
which changed synthesis. The DDR inputs kept 3.74 ns of setup and 0.52 ns of hold at slow
(4.90 and 0.74 ns at fast), the output bus 2.61 ns and 2.44 ns (4.07 and 2.09 ns at fast), the SPI
inputs 4.17 ns of setup and 3.60 ns of recovery at slow, and ``spi_miso`` 23.2 ns of setup at
slow and 2.01 ns of hold at fast. Static drop scales with current, so at 1.25 times the
workload power the drop is 0.68% on VDD (limit 2%).

The metal fill, taken as grounded shapes and timed with the flow's Liberty, cost 0.205 ns of
func setup at slow (0.403 to 0.198 ns) and 0.288 ns of shift setup, and moved hold by at most
0.007 ns; every slack stayed positive.

After the run, ``make own-checks-bad`` on the same build showed that the scan shift check no
longer failed on its bad input: the flop whose scan enable it ties low (``event_start``) now
follows the register that drives its D input in its chain, so it loaded the same bit either way.
The bad input now ties the scan enable of ``rise_word[12]``, whose D input comes from a pad, and
chain 2 then showed 711 and 694 mismatches. Every own check failed on its bad input after that.

Not checked in this run: the lock (no lock folder beside the clone), crosstalk, the typical
corner with the fill, and anything that needs silicon or a package model.
