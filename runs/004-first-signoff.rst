First sign-off of the routed layout
===================================

The flow ran from synthesis to the final repair stage at commit c1a1d57 (run ``run1``), and
the sign-off then ran its logic, timing and layout groups on that layout (``signoff run
signoff/kleve.toml --only logic,timing,layout``). Slack passed in every mode and corner:

=======  ===================  ==========  =========
Mode     Corner               Setup (ns)  Hold (ns)
=======  ===================  ==========  =========
func     slow_1p08V_125C      0.642       0.333
func     fast_1p32V_m40C      2.184       0.117
shift    slow_1p08V_125C      2.828       0.408
shift    fast_1p32V_m40C      10.699      0.132
capture  slow_1p08V_125C      6.613       0.408
capture  fast_1p32V_m40C      9.835       0.132
=======  ===================  ==========  =========

Power on the workload window was 85.1 mW and the static drop 0.55% (6.6 mV), against the
specification's 1.6% at the workload power. Placement, grid, macros, antenna, equiv, corners,
parasitics, constrained and exceptions passed. Seven checks failed:

* ``electrical``: the 19 output pads' outside pins carry the board's 8 pF, above their own
  Liberty limits (at most 2,095 fF and 1.2 ns at slow). The specification sets the load, so the
  pins are now listed as macro pins, held to the range of the pads' tables.
* ``clocks``: the DDR capture registers of ``in_clk`` spread 1.33 ns at slow, over the 0.6 ns
  for port registers. The inversion ahead of the falling-edge capture mux hung on a leaf of the
  input clock's tree, so the falling-edge registers came about 0.9 ns late, and hold repair put
  five delay cells (3.3 ns) on each ``in_data`` bit. The clock tree stage now moves the
  inverter's input to the root of that tree.
* ``sdc``: in shift, the port delays read 1.2 ns short at the inputs and 21 ns late at the
  outputs "against the pin edge", because the shift constraints named a generated clock at each
  group mux and the ports' registers are clocked by those. The groups are now found by unit, the
  generated clocks are gone, and the ports keep the shift clock as reference.
* ``rtl``: 9 of 4,911 registers (the framer's queued abort flags and the abort bit of its
  header) were not paired with the RTL, while the equivalence check proves the stitched netlist
  equal to the RTL. They are listed as registers that synthesis joins.
* ``routing``: 43 signal nets reach TopMetal2, each only at its bond pad, where the port pin
  lies on the kit's TopMetal2 pad metal; no routed wire is above Metal5.
* ``structure`` and ``crossings`` passed their items and failed only on pending rows that no
  longer matched anything; the rows are gone.
