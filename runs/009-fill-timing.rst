Timing with the metal fill
==========================

Sign-off extracts the routed DEF, which holds no fill. This run measures what the fill of the
final GDS does to setup and hold, on the layout of runs 007 and 008 (RTL of commit 3970bcd, the
flow of main, the GDS with the project's Metal1 to Metal5 fill of run 008). The constraints were
those of commit 88648c7, unchanged since 3970bcd, given to the run as copies::

    make fill-timing FLOW_CPUS=8-11 FUNC_SDC=... SHIFT_SDC=... CAPTURE_SDC=...

A repeat with the constraints of commit 12f61e6, which move the SPI inputs to the falling
edge in func and add false paths in shift, gave the same figures except the shift setup slack
at fast (11.165 ns without fill and 11.187 ns with it).

Method
------

``scripts/fill_timing.py`` reads every fill box on datatype 22 of the final GDS and writes it
in DEF units. ``scripts/fill_timing.tcl`` reads the DEF in OpenROAD, adds the boxes as
shapes of a new special net of type GROUND, and extracts with the kit's OpenRCX rules and the
same cut resistances as sign-off. It extracts once without and once with the fill.

* We took 1,199,373 boxes: the project's 1,159,184 squares on Metal1 to Metal5 and the kit's
  40,189 on TopMetal1 and TopMetal2, since both are in the GDS that goes out.
* Real fill floats. Tied to ground it takes the full capacitance of every wire beside, above
  and below it, so the figures bound the effect from above.
* The SPEF without fill is identical to the typical SPEF of run 007 apart from its header.
  The corners scale capacitance by 1.12 (slow) and 0.88 (fast), as sign-off does.
* Timing uses the Liberty of the flow (the kit's cell, I/O and SRAM views at slow and fast),
  one mode, corner and SPEF per session. With the three modes as scenes of one OpenROAD
  session, the shift setup slack came out at 4.249 ns against 2.623 ns when timed alone. With
  two scenes of one mode, a clk to clk_half hold path also lost its 0.3 ns of reconvergence
  credit.

A second run took the project's Metal1 to Metal5 fill alone (``FILL_TIMING_LAYERS`` with
those five layers) to separate it from the kit's top-metal fill.

Slack
-----

Worst slack in ns of ``make fill-timing``. The last column is the run with Metal1 to Metal5
fill only.

========  ======  =====  =======  =========  ======  ===============
Mode      Corner  Check  No fill  With fill  Delta   Metal1-5 only
========  ======  =====  =======  =========  ======  ===============
func      slow    setup  0.409    0.139      -0.270  0.241
func      slow    hold   0.282    0.304      +0.022  0.304
func      fast    setup  2.160    2.119      -0.042  2.127
func      fast    hold   0.098    0.111      +0.013  0.109
shift     slow    setup  2.623    2.223      -0.400  2.266
shift     slow    hold   0.388    0.393      +0.006  0.394
shift     fast    setup  11.084   11.115     +0.031  11.107
shift     fast    hold   0.115    0.116      +0.001  0.119
capture   slow    setup  5.922    5.732      -0.190  5.766
capture   slow    hold   0.388    0.393      +0.006  0.394
capture   fast    setup  9.533    9.487      -0.046  9.494
capture   fast    hold   0.115    0.111      -0.004  0.117
========  ======  =====  =======  =========  ======  ===============

Every slack stays positive with the fill. The loss is in setup at the slow corner. In func the
worst path moves to ``u_core.u_in_fifo.read_ptr[1]`` into
``u_core.u_datapath.u_zone_scheduler.opening_phase[3]``, at 0.139 ns. In shift the worst path
is still ``u_core.u_framer.out_data[15]`` to the ``out_data[7]`` pad. Its launch clock,
through the shift delay line and the clock tree, arrives 0.23 ns later, and the route through
``rebuffer7171`` and the scan-out mux takes 0.17 ns more. Hold changes by at most 0.022 ns,
mostly for the better, because the data paths slow as much as the capture clocks do.

The baseline differs from run 007 because sign-off reads the flow platform's copy of the cell
Liberty, an older revision than the kit's. We timed the slow corner once more by hand with that
copy, outside the target. It gave run 007's figures exactly (0.583 ns func and 2.677 ns shift
setup), and 0.308 ns and 2.277 ns with fill, the same losses as above to within 0.01 ns.

Added capacitance
-----------------

Capacitance is from the nominal extraction, before corner scaling.

===============================  ===========  ===========  ========
Nets                             No fill      Added        Change
===============================  ===========  ===========  ========
all 42,245 nets                  308.3 pF     +32.8 pF     +10.6%
all nets, Metal1-5 fill only     308.3 pF     +28.0 pF     +9.1%
892 clock nets                   14.07 pF     +2.37 pF     +16.8%
===============================  ===========  ===========  ========

The median net gained 0.17 fF, or 6.3% of its own capacitance, and the 99th percentile
11.3 fF. Seven of the ten largest gains are on the ``in_data`` input nets, which run from their
pads to the capture and scan flops. The largest is ``_00469_`` (``in_data[3]``), from 162.1 to
223.0 fF (+60.9 fF), then the buffer net ``net9919`` from 153.7 to 214.3 fF and ``_00472_``
(``in_data[6]``) from 125.5 to 185.9 fF.

The nets of the 20 worst paths include the launch and capture clock paths, which carry most of
the added capacitance. Paths are taken without fill.

========  ======  =====  ====  ========  ========  =====================================
Mode      Corner  Check  Nets  No fill   Added     Largest added
========  ======  =====  ====  ========  ========  =====================================
func      slow    setup  399   5262 fF   +940 fF   ``clknet_2_0_0__00454_`` +40.5 fF
func      slow    hold   103   1474 fF   +333 fF   ``clknet_1_0_0__00483_`` +35.4 fF
func      fast    setup  141   5505 fF   +1164 fF  ``_00470_`` +46.2 fF
func      fast    hold   101   2541 fF   +505 fF   ``clknet_1_0_0__00483_`` +35.4 fF
shift     slow    setup  126   2980 fF   +832 fF   ``_00469_`` +60.9 fF
shift     slow    hold   141   3450 fF   +675 fF   ``clknet_2_0_0__00454_`` +40.5 fF
shift     fast    setup  99    2290 fF   +764 fF   ``_00469_`` +60.9 fF
shift     fast    hold   176   4016 fF   +841 fF   ``clknet_2_0_0__00454_`` +40.5 fF
capture   slow    setup  66    1234 fF   +277 fF   ``clknet_1_0_0__00483_`` +35.4 fF
capture   slow    hold   119   3405 fF   +672 fF   ``clknet_2_0_0__00454_`` +40.5 fF
capture   fast    setup  66    1234 fF   +277 fF   ``clknet_1_0_0__00483_`` +35.4 fF
capture   fast    hold   138   4117 fF   +897 fF   ``clknet_2_0_0__00454_`` +40.5 fF
========  ======  =====  ====  ========  ========  =====================================

The clock trunk appears in most groups: ``clk_trunk_7_net`` gained 28.7 fF (91.6 to 120.3 fF)
and ``clk_trunk_0_net`` 15.7 fF (18.3 to 34.1 fF). Top-level port nets between pads and bond
pads have no parasitics in either extraction and are left out of the sums.

Run time
--------

Reading the fill boxes took about 6 s. Extraction took 11 s without fill and 112 s with it.
Each of the 12 timing sessions took 11 to 18 s after reading the layout. The whole target took
333 s with 4 threads on CPUs 8 to 11, at 1.1 GB peak. The Metal1 to Metal5 run took 421 s on
a busier machine, with an earlier revision of the timing script that set the same values in
another order.

Checks on bad inputs
--------------------

``make fill-timing-bad`` passed. It checks two of the failures below.

* A layer map with the fill on datatype 21 (``tests/cases/fill_layers_unmatched.txt``) stopped
  the run with "FILL_TIMING FAIL: no fill shapes on Metal1 Metal2 Metal3 Metal4 Metal5".
* The GDS before fill (``kleve_chip_unfilled.gds``) failed in the same way on all seven layers.
* func constraints with a core period of 3.0 ns (``tests/cases/core_period_short.sed``) gave
  -4.791 ns of setup slack with fill and "FILL_TIMING FAIL: negative setup slack with fill in
  func at slow", exit 1.
* The summary step given the SPEF without fill twice failed with "the fill added no
  capacitance".

Not covered
-----------

* Floating fill was not modelled. The grounded fill overstates its capacitance.
* Crosstalk delay and noise were not analysed, with or without fill.
* The typical corner was not timed.
* The kit's Activ and GatPoly fill was not added to the extraction.
* Slew, capacitance and fanout limits were not checked with fill, and sign-off itself was not
  run on the filled parasitics.
