Release 2.0, first whole sign-off
=================================

``make signoff FLOW_THREADS=7 FLOW_CPUS=8-14`` ran in a clean clone of 71350fe with an empty home folder. It built
release 1.0's layout (its DEF matched ``runs/release_defs.sha256``, as the frozen start), synthesized the 2.0 copy,
ran every stage of release 2.0 to the spare stage, the GDS and the views, and then the whole sign-off with
``--record``. The sign-off ended SIGNOFF FAIL after 72 minutes, with 27 checks passed and two failed, so make stopped
there: the shift power variant, the IR maps, the own checks and the timing with the metal fill did not run in this
run. The whole run took 108 minutes. The clone had no lock folder beside it. Excerpt: ``excerpts/021-signoff.txt``.

::

    FAIL  electrical   19 of 28 items passed, 4142 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_core.u_in_clk_mux.u_cell/X 11 (at most 8)
    FAIL  mutants      2 of 3 items passed, 4482 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL kleve-low-power (not signed off): 27 passed; failed: mutants, electrical

Fanout of the input clock
-------------------------

In every mode and corner the input clock's mux drove 11 pins against the library's limit of 8. The tree builder left
the clock pins of the input FIFO's eight entry gates on the root of the input clock's tree, beside the tree's own
root buffer, and the tree stage then moved the falling-edge capture inversion and its test-mode mux onto that root,
as it has since release 1.0. The flow's own limits report of the final stage showed the same violation, and the stage
did not stop on it. The tree stage now moves the clock pins of such a net under buffers of their own once the tree's
moves are done (ced5772): here one buf_8 over the eight gates, which leaves the root with four loads.

Mutants
-------

The mutant draw follows the RTL, so the patched copy drew another 30 than revision 3 did. 25 were caught and one was
proved equivalent, 83.3% against 85%. Three survivors are those of release 1.3's draw (the FIFO read synchronizer's
first stage never reset, a test-mode select stuck at 1 in a reset mux, a constant bit in the capture's abort word).
Two are new: mutant 19 holds ``spi_valid[2]`` of the coefficient fetch at 1, so that the SPI read data mux takes the
coefficient memory's data whatever region is read, and mutant 14 inverts group 1's shift clock input, which no
functional run sees. The control draw caught 19 of 20 (95%). The bench is locked for release 2.0, so no test was
added, and the item stands in ``signoff/pending``.

Figures
-------

Everything else passed, ``frozen`` (ports, pins, pin order and outline against release 1.0) and the power goal
included. These figures are sign-off's:

==============================  ==================  ==================
Figure                          Release 1.3 (019)   Release 2.0 (021)
==============================  ==================  ==================
power, functional workload      84.959 mW           73.224 mW
clock / sequential power        11.377 / 30.334 mW  9.376 / 22.357 mW
combinational / macro / pad     14.929 / 2.765 /    13.160 / 2.767 /
                                25.554 mW           25.564 mW
worst func setup slack at slow  0.514 ns            0.726 ns
worst hold slack at fast        0.131 ns            0.113 ns
IR drop, functional             0.545%              0.452%
cell area                       665,533 um2         649,568 um2
placed cells                    43,218              38,021
utilization                     51.3%               50.7%
cells from synthesis            34,019 (reference)  28,241
mutants caught                  26 of 30            25 of 30
==============================  ==================  ==================
