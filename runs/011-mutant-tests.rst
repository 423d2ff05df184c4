Better tests for the surviving mutants
======================================

Run 007 left the mutant check open at 25 of the 30 drawn mutants (83.3%, bar 85%). Three of
the five survivors could in principle show at the pins: the shift delay line's input stuck at
0 (no group clock in shift), the FIFO read side's reset released without its synchronizer, and
the first stage of the write side's read pointer synchronizer without a reset. The design and
the draw stayed as they were, and the bench got new checks from the specification:

* In run ``shift``, ``out_clk``, ``out_valid`` and ``out_data[15:8]`` may change only right
  after rising ``clk`` edges, in shift as in capture, and ``out_clk`` must change after each of
  the last 300 of 1,100 shift edges, once the alternating chain data has filled every chain.
* In run ``resets``, ``rst_n`` and each soft reset at its shortest, in mid-traffic, followed by
  an event start in the first ``in_clk`` cycle that admits it and, at another time, one cycle
  earlier, which must be dropped. A probe showed that the logic admits a start one edge earlier
  than the specification had said, so the specification now states the earliest cycle.

The function checks (``signoff run --only lock,design,bench,coverage,mutants -j 4``) ran on a
clean export of each commit:

=========  ===============  ================  ==============
Commit     Caught           Control draw      Coverage
=========  ===============  ================  ==============
975199b    25 of 30         20 of 20          100% lines
6194f54    26 of 30         20 of 20          100% lines
=========  ===============  ================  ==============

The shift check caught the delay line mutant (``out_clk`` unchanged over all 300 edges). The
two reset mutants still pass every run, also when made by hand on copies of the RTL, and the
verification plan's section Mutants gives the sequence each would need and why the
specification allows its outcome. Each new check was seen to fail: on the mutant, on RTL copies
with a one-stage and a three-stage reset synchronizer and with a short soft reset, and on final
netlist copies with the ``out_valid`` or ``out_clk`` flop on the inverted clock. The pending
row for the mutants was removed.
