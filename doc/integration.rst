Kleve-MLD integration
=====================

Kleve-MLD sits in a 67-pad ring on a square die of 2,341 um. It takes four lines of RF samples on a 16-bit DDR input
port with its own clock, sends I/Q bursts on a 16-bit output port with a forwarded clock, and is configured through a
mode 0 SPI port. The core runs at 137.5 MHz from the ``clk`` pad. What the ports do is specified in the interface
specification, and the figures of each run are in the run records.

Timing is checked with the core supply at 1.08 V (slow), 1.2 V (typical) and 1.32 V (fast), and with the pad
libraries at 3.0 V, 3.3 V and 3.6 V on IOVDD at the same corners.

Pad ring
--------

Every signal has its own pad. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The input bus and
its clock are on the west edge, the output bus and ``out_clk`` on the east edge, and the core clock, reset, test and
SPI pins on the north edge. The south edge carries supplies only.

Each edge has 2,341 - 2 x 320 = 1,701 um between its corner cells (70 um of seal ring offset, the 70 um bond pad and
the 180 um pad cell), and the layout spreads the pads of an edge evenly over it. Each bond pad is 70 um square,
centred on its pad cell and 70 to 140 um from the die edge. Positions are rounded down to whole microns, so the pitch
varies by up to 1 um.

=====  ==============  =====  ======  ======  ==========
Edge   Order           Pads   Signal  Supply  Pitch
=====  ==============  =====  ======  ======  ==========
north  west to east    16     8       8       106.3 um
west   south to north  21     17      4       81.0 um
east   south to north  20     18      2       85.1 um
south  west to east    10     0       10      170.1 um
total                  67     43      24
=====  ==============  =====  ======  ======  ==========

Supplies
~~~~~~~~

There are five core pad pairs (VDD and VSS) and seven I/O pairs (IOVDD and IOVSS). Each edge has at least one core
pair, and the power ring joins all of them.

=====  ===  ===  =====  =====
Edge   VDD  VSS  IOVDD  IOVSS
=====  ===  ===  =====  =====
north  1    1    3      3
west   1    1    1      1
east   1    1    0      0
south  2    2    3      3
=====  ===  ===  =====  =====

The east edge holds 18 of the 19 output drivers but no I/O supply pad. The I/O supply reaches them along the pad
ring from the three pairs at the east end of the north edge and the three at the east end of the south edge.

Pin order
~~~~~~~~~

The table is generated from the pad order of the floorplan script and the pad ring's RTL, and
``make check-pin-table`` fails when it no longer matches them. Pads are numbered along each edge in the order that the
layout places them. North and south run from west to east and east and west from south to north, so N1 (``clk``)
is the pad nearest the northwest corner and W1 the one nearest the southwest corner.

In the test mode column, a tester input is driven by the tester, and an output marked for capture is strobed after a
capture pulse but not while shifting, since it carries no chain.

.. include:: pin_order.rst

Clocks and port timing
----------------------

====================  ==============  =========  ==========  ================================================
Port                  Mode            Period     Frequency   Use
====================  ==============  =========  ==========  ================================================
``clk``               functional      7.272 ns   137.5 MHz   core clock
``clk``               shift, capture  40 ns      25 MHz      test clock of every flop
``in_clk``            functional      20 ns      50 MHz      input word on each edge, asynchronous to ``clk``
``spi_sclk``          functional      50 ns      20 MHz max  SPI clock, runs only while ``spi_cs_n`` is low
``out_clk`` (output)  functional      14.545 ns  68.75 MHz   ``clk`` divided by 2, forwarded with the data
====================  ==============  =========  ==========  ================================================

The constraints take every clock at 50% duty cycle. Note that the ``out_clk`` register turns on the falling edge of
``clk``, so the duty cycle of ``clk`` moves ``out_clk`` against its data. Every clock carries 0.22 ns of setup and
0.05 ns of hold uncertainty, with a 5% derate on cell and wire delays.

Budgets
~~~~~~~

The budgets below hold at the chip's pins, so the source's own clock-to-data spread and the board's trace skew must
both fit inside them. The slack is the worst that run 013 found on those ports at the slow and the fast corner (release 1.0). The
worst port slacks of release 1.1 (run 015) differ from these by under 1 ps, those of release 1.2 (run 017) from
release 1.1's by at most 2 ps, and those of release 1.3 (run 019) from release 1.2's by at most 11 ps (the setup of
``spi_miso``, which keeps 23.1 ns).

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 30 18

   * - Ports
     - Reference
     - Constraint
     - At the pins
     - Slack, run 013 (slow / fast)
   * - ``in_data[15:0]``
     - both edges of ``in_clk``
     - input delay 1.0 ns min and 4.0 ns max on each edge
     - changes 1.0 to 4.0 ns after every edge, so it is stable from 6.0 ns before to 1.0 ns after each capturing edge
     - setup 3.74 / 4.90 ns, hold 0.52 / 0.74 ns
   * - ``out_data[15:0]``, ``out_valid``
     - rising ``out_clk`` at its pin
     - output delay 6.0 ns max and -1.0 ns min
     - valid at least 6.0 ns before and held at least 1.0 ns after each rising ``out_clk`` edge
     - setup 2.61 / 4.07 ns, hold 2.44 / 2.09 ns
   * - ``spi_mosi``, ``spi_cs_n``
     - falling ``spi_sclk``
     - input delay 0 min and 20 ns max (40% of 50 ns)
     - changed by the host after a falling edge and settled within 20 ns, so stable from 5 ns before each rising
       edge at 20 MHz
     - setup 4.17 / 4.33 ns, recovery 3.60 / 4.09 ns, removal 25.4 / 25.3 ns
   * - ``spi_miso``
     - rising ``spi_sclk``
     - output delay 0 min and 20 ns max (40% of 50 ns)
     - changes after a rising edge and is valid 20 ns before the next one
     - setup 23.2 / 27.0 ns, hold 5.39 / 2.01 ns
   * - ``rst_n``
     - none
     - 7.272 ns max from the pad, no hold check
     - asynchronous, released through a synchronizer in each clock domain
     -

For ``spi_cs_n`` the recovery and removal figures are those of the frame logic's reset.

In shift and capture, every input other than ``test_mode`` and ``scan_en`` may change up to 8 ns after the falling
edge of ``clk`` (input delay 0 min, 8 ns max), and outputs are valid 8 ns before each rising edge (output delay
0 min, 8 ns max). In shift only ``out_data[7:0]`` is timed, since the other outputs carry no chain and are not
strobed. ``rst_n`` is timed in this way in capture only, since it stays high through shift.

Board loads
~~~~~~~~~~~

Every output is loaded with 8 pF in every mode, and every input is driven with a transition of 0.5 ns. The 8 pF lies
above the capacitance limit in the output pad's own library but inside its delay tables, and sign-off holds the
outside pins of the output pads to the range of those tables.

Resets
------

The reset rules are those of the interface specification, section Resets. Their minimum lengths are:

==========================  ==========  ==========================================================
Reset                       Minimum     Made by
==========================  ==========  ==========================================================
``rst_n`` low               100 ns      the board or host
``CONTROL.input_reset``     100 ns      an SPI write, so it lasts at least one frame
``CONTROL.datapath_reset``  100 ns      an SPI write, so it lasts at least one frame
``spi_cs_n`` high           50 ns       the host, between frames
==========================  ==========  ==========================================================

At power-up the host does this:

1. Hold ``test_mode`` and ``scan_en`` at 0. They stay at 0 in functional mode.
2. Hold ``rst_n`` low for at least 100 ns with ``clk`` running. ``out_data``, ``out_valid``, ``out_clk`` and
   ``spi_miso`` go to 0 asynchronously and stay there while it is low; the datapath and the register access sequence
   take the reset at clock edges (interface specification, Resets).
3. Release ``rst_n`` with ``clk`` running; ``in_clk`` may be stopped, and its edges are then counted from the first one
   after the release (interface specification, Resets).
4. Raise ``spi_cs_n`` (or keep it high) after ``rst_n`` has risen, and start the first frame no earlier than 50 ns after
   the release. A frame whose ``spi_cs_n`` was low across the release is ignored.
5. Write the registers and memories. A schedule, ``ZONES`` or ``START_PHASE`` write applies to a whole event when it
   completes at least 2 µs before the rising ``in_clk`` edge that starts the event-start group.
6. Launch the first event-start group after the third rising ``in_clk`` edge that follows the release.

The order in which the core and I/O supplies come up is not specified.

Test mode
---------

With ``test_mode`` at 1 every flop is on one of eight scan chains. Chain k runs from ``in_data[k]`` to
``out_data[k]``, and ``clk`` at up to 25 MHz is the only clock. In test mode every asynchronous reset comes from
``rst_n`` directly, without a synchronizer. The SRAMs have no test access, since their clocks stop in test mode and
their BIST pins are tied to 0. The order of the control pins follows the interface specification, section Test mode:

1. With ``rst_n`` low, set ``test_mode`` to 1. ``rst_n`` must be low whenever ``test_mode`` changes.
2. Stop ``clk`` low and set ``scan_en`` to 1. ``scan_en`` changes only while ``clk`` is low and stopped.
3. Release ``rst_n`` and keep it high while shifting, since it would clear every flop.
4. Shift. Scan-in data change within 8 ns after each falling ``clk`` edge, and ``out_data[7:0]`` is strobed 8 ns
   before each rising edge. A bit that enters at ``in_data[k]`` leaves at ``out_data[k]`` after as many cycles as
   chain k has flops, since the lockup latches add no cycle.
5. Capture. Stop ``clk`` low, set ``scan_en`` to 0, give one ``clk`` pulse of the 40 ns waveform (20 ns high), stop
   ``clk`` low again and set ``scan_en`` back to 1. With ``scan_en`` at 0 every flop loads its functional input on the
   rising edge, from the undelayed clock trunk. ``rst_n`` is timed as a tester input in capture, so a pattern can
   pulse it there.
6. To leave test mode, stop ``clk`` low, set ``scan_en`` to 0, pull ``rst_n`` low, set ``test_mode`` to 0 and
   release ``rst_n`` as at power-up.

In shift the four flop groups take the clock through successive steps of a delay line, so group 0 (at the scan-in
end) clocks first and group 3 (at the scan-out end) last. In runs 013, 015, 017 and 019 (releases 1.0 to 1.3) group 0 was
clocked 2.22 to 2.82 ns and group 3 21.39 to 24.10 ns after the edge at the pad, at slow. Scan-out therefore changes
late in the cycle, and all three runs left 2.47 ns of setup slack at slow against the strobe 8 ns before the next rising
edge. A faster shift clock or an earlier
strobe is not covered. ``out_clk``, ``out_valid`` and ``out_data[15:8]`` come from scan flops of group 3, so they
change during shift as the chain data passes, but they have no valid window in shift.

The chains of releases 1.1 to 1.3 are below: those that the stitching stage built for release 1.0, with the ten
flops of ``REJECT_ZONE`` in chain 5 between ``status[2]`` and ``status[1]``. The ECO writes the chain list with its
layout, and the spare cell and metal stages copy it; the 72 spare flops belong to no chain.
Chain k starts on the register bank flop ``start_phase_value[k / 2][k mod 2]`` and ends on the framer flop
``queue_number[k][0]``, which the layout settings name, in all three releases.

=====  ================  =================  ======  ==============
Chain  Scan-in           Scan-out           Flops   Lockup latches
=====  ================  =================  ======  ==============
0      ``in_data[0]``    ``out_data[0]``    614     3
1      ``in_data[1]``    ``out_data[1]``    611     3
2      ``in_data[2]``    ``out_data[2]``    614     3
3      ``in_data[3]``    ``out_data[3]``    613     3
4      ``in_data[4]``    ``out_data[4]``    613     3
5      ``in_data[5]``    ``out_data[5]``    622     3
6      ``in_data[6]``    ``out_data[6]``    613     3
7      ``in_data[7]``    ``out_data[7]``    612     3
total                                       4,912   24
=====  ================  =================  ======  ==============

Chain 5 held 612 flops in release 1.0. Runs 013 and 015 shifted patterns through all eight chains of each release's
final netlist and saw every bit leave after the chain's own length, in two-state simulation from two random starts
and in four-state simulation.

Power and IR drop
-----------------

Power is taken at the typical corner (1.2 V, 25 C). The functional workload is four lines at the full port rate with
a decimation of 4, and the shift workload is 20,000 shift cycles at 25 MHz with alternating data in every chain. The
static drop limit of 2% per rail at 1.25 times the workload power is 1.6% at the workload power.

=========================  ==========  ===============  ===============  ====
Workload                   Power       Drop on VDD      Drop on VSS      Run
=========================  ==========  ===============  ===============  ====
functional, release 2.1    73.4 mW     0.478% (5.7 mV)  0.448%           026
shift, release 2.1         49.9 mW     0.229% (2.8 mV)  0.233%           026
functional, release 2.0    73.2 mW     0.451% (5.4 mV)  0.400%           022
shift, release 2.0         49.9 mW     0.232% (2.8 mV)  0.201%           022
functional, release 1.3    85.0 mW     0.545% (6.5 mV)  0.524%           019
shift, release 1.3         46.9 mW     0.210% (2.5 mV)  0.198%           019
functional, release 1.2    85.0 mW     0.545% (6.5 mV)  0.524%           017
shift, release 1.2         46.9 mW     0.210% (2.5 mV)  0.198%           017
functional, release 1.1    84.9 mW     0.545% (6.5 mV)  0.499%           015
shift, release 1.1         46.9 mW     0.210% (2.5 mV)  0.198%           015
functional, release 1.0    84.9 mW     0.545% (6.5 mV)  0.499%           013
shift, release 1.0         46.8 mW     0.209% (2.5 mV)  0.198%           013
=========================  ==========  ===============  ===============  ====

Of these figures, runs 013, 015, 017 and 019 count 25.6 mW (functional) and 22.6 mW (shift) in the pad cells, and run 022 25.6 and 23.8 mW, run 026 25.6 mW (functional). It gives no split
between the core and the I/O supplies.

.. figure:: images/ir_VDD_func.png
   :width: 48%

   Static drop on VDD, functional workload, release 2.1, run 026.

.. figure:: images/ir_VSS_func.png
   :width: 48%

   Static drop on VSS, functional workload, release 2.1, run 026.

.. figure:: images/ir_VDD_shift.png
   :width: 48%

   Static drop on VDD, shift workload, release 2.1, run 026.

.. figure:: images/ir_VSS_shift.png
   :width: 48%

   Static drop on VSS, shift workload, release 2.1, run 026.

``make ir-maps`` draws these maps again from the results of ``make signoff``.

Spare cells
-----------

Release 1.2 carries 1,020 spare cells in 42 clusters for a later change in the metal and via layers alone: 30
control clusters over the register bank, the SPI port, the zone scheduler and the framer's control, and 12 datapath
clusters over the rest. The plan (section Spare cells) gives the mix of each kind and how the sites were chosen.

.. figure:: images/spare_cells.png
   :width: 70%

   Spare clusters of release 1.2 (control in red, datapath in orange) over the placed cells, with the control
   registers in green and the SRAMs in blue (``make spare-picture``).

Every input of a spare cell is tied low by a tielo cell of its own cluster (at most 8 inputs to a tie net) and every
output is open, so a spare flop is clocked low and held in reset. A change that uses spares works as follows:

* It starts from release 1.2's final database, runs no placement and no fill insertion, and clears the dont_touch
  mark on the spare cells and tie nets that it uses (from a DEF, the marks are set again by the ``spare_`` prefix).
* ``make spare-find SPARE_TYPE=<cell> SPARE_NEAR=<register or "x y">`` lists the free spares of a type nearest a
  register or a point, with their distance. A spare is free while all its inputs are on its cluster's tie nets and
  its output drives nothing.
* A spare input is moved from its tie net to the new driver; an unused input of a used spare stays tied. The tie-high
  cell of each cluster gives a constant 1.
* A spare flop takes a clock leaf of its own shift group with fewer than 8 loads, a reset net traced to its domain's
  source and a scan enable net, and joins a chain of its group, as the revision 2 ECO did. The spare stage writes the
  nearest such nets for each cluster (``spare_access.txt`` beside the database).
* Its sign-off keeps ``base_layers`` frozen against release 1.2's DEF. A used spare gate needs no exception; a
  used spare flop changes the clock tree and needs one.

Release 1.3 used four of them, all in cluster 10 over the register bank: ``spare_10_04_inv_1``,
``spare_10_13_nor3_1``, ``spare_10_15_a21oi_1`` and ``spare_10_03_inv_1``. They are no longer free, and ``make
spare-find`` on release 1.3's DEF leaves them out, as it does the six spare flops and two mux2 that have
another net's wire on a pin. The other 1,016 spare cells stay held.

.. figure:: images/metal_nets.png
   :width: 100%

   The nets that release 1.3 routed again (Metal2 blue, Metal3 green, Metal4 purple) over the cells around them,
   with the four used spares in red and the other spares in yellow (``make metal-picture``).

Release 2.0
-----------

Release 2.0 implements revision 3 at lower power. It replaces release 1.3 on the same board: the die, pad ring, pin
order, ports, port timing, registers, memories and ``ID`` (0x4B4C4D33) are those of release 1.3, so software can't
tell the two apart by their registers. Sign-off holds the ports, pins, pin order and outline to release 1.0's DEF,
which releases 1.1 to 1.3 kept as well.

Inside, 72 clock gates (``sg13g2_slgcp_1``) stop the clock of 2,805 of the 4,913 flops in the cycles in which they
hold their value: the MAC accumulators, most of the register bank and the framer's control, the zone scheduler's
descriptors, the coefficient registers, the phase accumulators and the input FIFO's entries. Nothing changes at the
pins. The gates are transparent to the tester: the test input of every gate is on ``scan_en``, so in shift every
flop takes every shift edge of its group, and in capture the gates follow their enables, which gives the same
captured values as revision 3's hold multiplexers. Chains, scan-in and scan-out pads, lockup latches and the test
sequence above are unchanged. The stitching stage built the chains of release 2.0 anew:

=====  ================  =================  ======  ==============
Chain  Scan-in           Scan-out           Flops   Lockup latches
=====  ================  =================  ======  ==============
0      ``in_data[0]``    ``out_data[0]``    615     3
1      ``in_data[1]``    ``out_data[1]``    613     3
2      ``in_data[2]``    ``out_data[2]``    614     3
3      ``in_data[3]``    ``out_data[3]``    615     3
4      ``in_data[4]``    ``out_data[4]``    614     3
5      ``in_data[5]``    ``out_data[5]``    614     3
6      ``in_data[6]``    ``out_data[6]``    613     3
7      ``in_data[7]``    ``out_data[7]``    614     3
total                                       4,912   24
=====  ================  =================  ======  ==============

The functional workload takes 73.2 mW in release 2.0 against 85.0 mW in release 1.3 (run 022), 25.6 mW of it in
the pad cells in both, and the shift workload 49.9 mW against 46.9 mW, since in shift every gate is open and the
trees below the gates run as well. The static drop at the functional workload is 0.451% on VDD (5.4 mV) and 0.400%
on VSS, and at the shift workload 0.232% and 0.201%, against 1.6%. The maps above are release 2.0's. In shift the
groups are clocked 2.57 to 3.28 ns (group 0) and 21.91 to 24.55 ns (group 3) after the edge at the pad at slow, and
scan-out keeps 1.80 ns of setup slack against the strobe 8 ns before the next rising edge.

Release 2.0 carries 1,022 spare cells in 43 clusters, about 2% of its cell area, with the same mix, ties and use as
release 1.2's (section Spare cells above). Its control clusters nearest the register bank and the zone scheduler sit
at those units' register centroids, about 55 um from each, so a change in either finds its spares close by. ``make
spare-find`` lists them from release 2.0's DEF (``SPARE_DEF=build/metal/final/kleve_chip.def`` for release 1.3).

Hand-off views
--------------

The views of release 1.3 are built from the final layout of the metal stage under ``build/views/`` and are never
committed. ``make views`` (or ``make`` alone) builds all of them, after release 1.0's layout flow, the ECO of
release 1.1, the spare cell stage and the metal stage if they have not run. Each file can also be made on its own by
naming it, for example ``make build/views/kleve_chip.lef``. ``make views-1.2``, ``make views-1.1`` and ``make
views-1.0`` build the same views of the earlier releases under ``build/views-1.2/``, ``build/views-1.1/`` and
``build/views-1.0/``. Each later release keeps the ports, pins, pin order and outline of release 1.0, so the pin
order table and the abstract's pins hold for all four releases.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - View
     - File in ``build/views/``
     - Made from
     - Checked
   * - netlist
     - ``kleve_chip.v``
     - the final stage's netlist, copied
     - scan shift through every chain and outputs known after reset, runs 013 (1.0), 015 (1.1), 017 (1.2) and 019
       (1.3)
   * - netlist with supplies
     - ``kleve_chip_pg.v``
     - the final stage's netlist with supply pins, copied
     - not checked
   * - layout
     - ``kleve_chip.gds``
     - the routed layout with the kit's cell layouts, the seal ring, the project's Metal1 to Metal5 fill and the
       kit's fill for Activ, GatPoly and the top metals
     - DRC and LVS by sign-off, runs 013 (1.0), 015 (1.1), 017 (1.2) and 019 (1.3); layer by layer against
       release 1.2, run 019
   * - abstract
     - ``kleve_chip.lef``
     - the final database, with every layer that holds shapes blocked
     - not checked
   * - constraints
     - ``kleve_chip_func.sdc``, ``kleve_chip_shift.sdc``, ``kleve_chip_capture.sdc`` (made with the LEF)
     - the three modes' constraints, with propagated clocks
     - not checked as written, sign-off checked the source constraints in runs 013, 015, 017 and 019
   * - timing models
     - ``kleve_chip_slow_1p08V_125C.lib``, ``kleve_chip_typ_1p20V_25C.lib``, ``kleve_chip_fast_1p32V_m40C.lib``
     - the functional constraints and that corner's parasitics, with only that corner's libraries loaded
     - not checked
   * - parasitics
     - ``kleve_chip_slow_1p08V_125C.spef``, ``kleve_chip_typ_1p20V_25C.spef``, ``kleve_chip_fast_1p32V_m40C.spef``
     - extraction of the final database
     - not checked

The netlist checks of runs 013, 015, 017 and 019 ran on the final stage's netlist, which the view copies unchanged. Sign-off's
gate-level bench, equivalence and LVS run on a netlist that it writes itself from the final layout, and its timing
uses its own extraction, so neither reads these views.

Note these limits of the views:

* The kit has one set of extraction rules, so the three SPEF files carry the same wires.
* The timing models cover functional mode only, and are written without driving cells on the inputs.
* The fast corner's model takes the SRAMs' library at -55 C, the only fast one that the kit has.

Sign-off status
---------------

Release 2.1 is laid out, and its sign-off (run 028, ``make signoff`` started at 9efa016, on the layout of run 026)
ended SIGNOFF OPEN: 29 checks passed (``frozen`` against release 1.0 and the power goal of 76.4 mW included), and the
mutant score is open as a tool row, with the project's own proof of the mutant that sign-off left undecided standing
in. The shift power and IR variant, the own checks and the timing with the metal fill passed on the same layout; the
functional mode's sign-off constraints take the ``out_clk`` register's scan data pin as a false path (verification
plan, section Timing exceptions inside one clock). The release run (run 029) applied the release bars to the same layout and failed on the same mutant score alone, with 30 checks passed and
the lock and the 20 recorded figures compared.

Release 2.0 is signed off at commit 45f9465. Its whole sign-off, run 025, ended SIGNOFF PASS with 29 checks passed
(``frozen`` against release 1.0 and the power goal of 76.4 mW included) and nothing pending, on the layout of run
022 (the same DEF by its checksum). The project's own checks, the shift power and IR variant and the timing with the
metal fill passed on the same layout. The release run (run 024) applied the release bars to the same layout and ended
SIGNOFF PASS with 31 checks passed, the lock and the recorded figures included. Releases 1.0 to 2.0 are built at
commit 5fa878c (``make releases``).

Release 1.3 is signed off. The whole sign-off of its layout, run 019, ended SIGNOFF PASS with 29 checks passed
(``frozen`` against release 1.2 included, with the base layers, Cont and the top metals kept) and nothing pending,
and the project's own checks, the GDS layer comparison with release 1.2 and the timing with the metal fill passed on
the same layout in that run. The release run (run 020) applied the release bars to the same layout and ended SIGNOFF
PASS with 31 checks passed, the lock and the recorded figures included.

Releases 1.2, 1.1 and 1.0 stay signed off: runs 017 and 018 for release 1.2, runs 015 and 016 for release 1.1, runs
013 and 014 for release 1.0. Run 019 rebuilt all three from a clean clone with DEFs equal to the checksums recorded
at their release.

Nothing in the project analyses simultaneous switching of the output pads, the package or the board.
