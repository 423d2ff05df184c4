Second sign-off: gate-level bench, the DDR capture clock and the shift ports
===========================================================================

The flow ran again at d435841 (run ``run2``: the falling-edge capture clock taken at the root
of the input clock's tree, signal ports on Metal5, shift groups found by unit), and the
sign-off ran its function, logic, timing and layout groups, then DRC and LVS on the filled GDS.

Everything that the first run failed for its own reasons passed, and so did the checks that the
first run left out: the bench on the synthesized and final netlists from three random starts
and all ones (gatesim 14 of 14), coverage (100% of lines, 98.7% of branches), the register
comparison with the RTL (7 of 7, with 397 of 16,804 points resting on 20,000 random cycles,
all inside the MAC columns' multipliers), electrical with the board load listed, and routing,
whose ports now lie on Metal5. LVS passed 25 of 25 items.

===================  ===========  ===========
Figure               Run 004      Run 006
===================  ===========  ===========
setup slack, func    0.642 ns     0.666 ns
hold slack           0.117 ns     0.108 ns
in_clk port skew     1.33 ns      0.88 ns
power, workload      85.1 mW      85.1 mW
===================  ===========  ===========

Two items still failed, both in ``clocks``:

* ``port_skew/func/*/in_clk``: 0.88 ns at slow. The rest is the pad's own asymmetry: the
  ``in_clk`` pad passes a falling edge 0.83 ns after the pin, a rising one 0.11 to 0.12 ns after, so the
  falling-edge capture registers sit about 0.7 ns from the rising-edge ones whatever the tree
  does. They are now listed as registers clocked apart, with that reason.
* ``port_skew/shift/*/clk``: 10.4 ns at slow over the 61 port registers in shift, since
  scan-in lies in group 0 and scan-out in group 3, three delay steps later by design. Group 3's
  units are listed as registers clocked apart.

The mutant check stayed open at 25 of 30 (see the pending list). The project's own layout
check on this layout found the ``out_clk`` register, which turns on the falling edge, at
3.54 ns from the pad at slow and 1.2 ns from the rising-edge registers; its inversion now takes
the trunk at group 3's mux, which brought insertion to 2.57 ns and skew to 0.31 ns.
