Placement check and the forwarded clock
=======================================

The first placement with the committed functional constraints stopped in the placement
stage's own check:

::

    check_setup: 1 unconstrained endpoint(s), first out_clk.

``out_clk`` is the forwarded clock. It is a generated clock on its own output port, and the
output data are timed against it, so the port is the clock's source and carries no budget of
its own. The early sign-off accepts the port as it is. The placement check now collects the
source pins of all clocks and fails on any other unconstrained endpoint; it still failed when
the ``spi_miso`` output delay was taken out.

At placement, with ideal clocks, the worst setup slack in func at the slow corner was
-0.077 ns (TNS -0.576 ns), all of it on ``out_data`` against ``out_clk``, whose own register
and pad delay are not counted before the tree. No RTL path was longer than the 0.36 ns that the
plan allows at this stage, so no RTL change followed.
