Shift-mode port skew
====================

In run 007 the port skew of the shift clock failed at every corner (9.5 ns at slow against
1.2 ns): 28 port registers, none within 1.2 ns of the clock's mean arrival. The mean counts
every sink of ``clk`` in shift, 12.0 ns at slow, which lies between flop groups 1 and 2, so no
group of the stagger is near it. The registers were the chain heads in group 0 (scan-in
through SCD), the functional capture and SPI flops of group 0 (their D pins from the same
pads), and the scan-out and output flops of group 3.

The check holds a register to the mean unless ``[[timing.offset]]`` lists it, and a listed
register leaves the port skew check in every mode. The chain ends of run 007 were partly
functional port registers (``u_in_capture.rise_word``, ``u_in_fifo.entry``, the framer's
``out_data``), whose functional port skew must stay checked. We therefore made three changes,
each judged on trial layouts of ``make final`` in a separate build folder with
``signoff run --only`` (about four minutes).

* The shift SDC takes the paths from the functional data inputs into D pins out of timing,
  since every scan flop loads SCD while ``scan_en`` is high, and the outputs outside the chains
  (``out_data[15:8]``, ``out_valid``, ``out_clk``, ``spi_miso``), which the tester does not
  strobe while shifting. The scan shift simulation of the final netlist now drives those inputs
  at random in every shift cycle and still finds every chain bit in place.
* The stitch starts chain k on a named register bank flop (``start_phase_value``) and ends it
  on a named framer flop (``queue_number[k][0]``), all in the core clock domain and off every
  functional port path, which the stitch verifies with the timer's fan-in and fan-out. The flop
  before each lockup latch is also kept in the core clock domain, because a chain that passed
  from an ``in_clk`` FIFO entry into a lockup latch made a crossing that the sign-off failed.
* ``signoff/kleve.toml`` lists the sixteen chain ends as clocked apart by the stagger, and
  ``make check-chain-ends`` (in CI) fails when the stitch and that list differ.

==========================================  ==============================  =============
Trial                                       Result                          Folder
==========================================  ==============================  =============
run 007 layout, ports against the pin       clocks fail, 45 registers       so_pin
run 007 layout, SDC changes and its ends    clocks pass                     so_try2
chain ends chosen by distance               ends change with every netlist  flow_new
named ends                                  crossings fail at two lockups   so_try4
named ends, core clock before lockups       all seven checks pass           so_try5
ends trade places, no duplicate head         all seven checks pass           so_try6
==========================================  ==============================  =============

A CI run on the committed stitch then failed the floorplan check twice. Moving a named end
into its chain's slice had left some chains with up to nine flops fewer of a group than others
(the check allows two), so each end now trades places with the chain's unit nearest to it in
height. And where a named head already lay in its own chain's slice, the stitch listed it twice,
so the head was stitched once from the pad and again later in the chain, and chain 5 had no
scan load at its pad. The trial layout of ``so_try5`` had that fault too, which the sign-off
checks cannot see. With both mended the chains are 611 to 614 flops long (0.5% apart), every
group is shared within one flop, and the scan shift simulation passes on the final netlist of
the trial layout ``flow_new3``.

The first trial declared the shift ports as timed against the clock pin (``against = "pin"``),
which is how the tester times them; the check still held the registers to the mean, so that
setting was dropped. On the last trial layout (``flow_new3``) the checks ``crossings``,
``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``slack`` and ``electrical`` passed::

    PASS  clocks       21 of 21 items passed, 182 s
            note: 32 listed registers are not held to the mean arrival
    PASS  crossings    13 of 13 items passed, 16 s
    figures: period_ns=7.272 setup_slack_ns=0.35526 hold_slack_ns=0.099508

The functional port skew items are unchanged in number (17 ``in_clk``, 6 ``spi_sclk`` and 17
``clk_half`` registers). The pending row for the shift port skew was removed. The same trial
layouts also carried the SPI input budget from the falling ``spi_sclk`` edge, which moved
synthesis and so the whole layout. On ``so_try5`` the worst functional slack at slow went from
0.583 ns (setup, run 007) to 0.272 ns, the recovery of the core reset's release at the
``out_clk`` flop, with setup at 0.529 ns, and on ``so_try6`` it was 0.355 ns. Hold at fast went
from 0.113 to 0.099 ns. The SPI inputs kept 3.45 ns at slow, on the recovery of the frame reset
from ``spi_cs_n``.
