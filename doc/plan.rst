Kleve-MLD plan
==============

Kleve-MLD demodulates four beamformed receive lines at once. Each line arrives as 14-bit RF samples at up to 25 MS/s on
a shared DDR port, is mixed to baseband by its own NCO, filtered by a 16-tap polyphase filter and decimated by 4 to 8,
and leaves as 16-bit I/Q pairs in line-interleaved bursts. The filter, the decimation and the NCO follow a depth
profile of up to 256 zones. The chip is one flat level, ``kleve`` (top module ``kleve_chip``), in IHP SG13G2 with a
67-pad ring, seven SRAMs and about 35,000 cells, clocked at 137.5 MHz. What is seen at the ports is specified in the
interface document; this page gives the structure, the floorplan and clocking, and derives the main sizes and margins.

Clocks and modes
----------------

==========  ===========================  =====  ==========  ==============================================
Clock       Source                       Mode   Period      Use
==========  ===========================  =====  ==========  ==============================================
clk         ``clk`` pad, northwest       func   7.272 ns    core
clk_half    framer divider, after its    func   14.545 ns   output data registers
            clock mux
out_clk     ``out_clk`` port             func   14.545 ns   forwarded with the output data
in_clk      ``in_clk`` pad, west         func   20 ns       DDR capture and FIFO write side
spi_sclk    ``spi_sclk`` pad, north      func   50 ns       SPI frame logic
clk         ``clk`` pad                  shift  40 ns       every flop, through the test clock muxes
==========  ===========================  =====  ==========  ==============================================

``in_clk`` and ``spi_sclk`` are asynchronous to ``clk``. Functional mode has ``test_mode`` and ``scan_en`` at 0, shift
mode both at 1, and capture (``test_mode`` 1, ``scan_en`` 0) clocks every flop from the undelayed trunk. Timing is
signed off at the slow corner (1.08 V, 125 C, maximum RC) and the fast corner (1.32 V, -40 C, minimum RC), with 5% OCV
and 0.22 ns setup and 0.05 ns hold uncertainty on every clock.

Units
-----

=================  ==========  ===============================================================================
Unit               Clock       Function
=================  ==========  ===============================================================================
in_capture         in_clk      DDR capture by the west pads, tag decode, group check, drop mode and abort marks
in_fifo            both        8-pair asynchronous FIFO with Gray pointers; the read side offers whole groups only
datapath           clk         groups the units below
zone_scheduler     clk         depth counter, schedule SRAM, candidate check, window grid, slot descriptors
nco_mixer          clk         four 32-bit phase accumulators, quarter-wave table, complex multiply
coef_fetch         clk         two coefficient SRAMs, one read per slot per group, coefficient registers
mac_array          clk         N_COLUMNS multiplier columns and eight accumulation lanes
output_stage       clk         gain, rounding, saturation, row writes
framer             clk,        four frame buffers, burst scheduler, headers, output registers, ``out_clk``
                   clk_half
spi_port           spi_sclk    SPI slave, request and read-data crossing
reg_bank           clk         registers, soft resets, status, SPI memory requests
=================  ==========  ===============================================================================

SRAMs, clock gates, clock muxes, the shift delay line, synchronizers and reset synchronizers each sit behind a wrapper
(``sram_sp_256x64``, ``sram_tp_256x32``, ``clock_gate``, ``clock_mux``, ``shift_delay``, ``sync_2ff``,
``reset_sync``). The SRAM wrappers tie ``A_DLY`` and ``B_DLY`` to 1, the BIST pins to 0, and stop the macro clock in
test mode.

Datapath and throughput
-----------------------

Every input sample needs eight multiply-accumulates: four window slots, I and Q. The array issues eight product slots
per sample whether or not a slot is open, so with N_COLUMNS columns it takes N_COLUMNS / 8 samples per cycle:

===========  ==================  ================  ===============
N_COLUMNS    samples per cycle   aggregate rate    per line
===========  ==================  ================  ===============
6            0.75                103.1 MS/s        25.78 MS/s
7            0.875               120.3 MS/s        30.08 MS/s
8            1                   137.5 MS/s        34.38 MS/s
===========  ==================  ================  ===============

The port carries 100 M words/s (one word on each edge of 50 MHz), which is 25 MS/s per line, so six columns leave 3.1%
of margin. The margin holds for events of any length: the end of an event rides on the first sample of the next
event-start group rather than on a cycle of its own, so an event of one group takes its four samples' issue cycles
and no more (an abort mark or the input soft reset still ends an event in a cycle without a sample). Five columns would give 21.5 MS/s per line, and they would also spread one sample's products over three
issue cycles and break the eight-cycle latency, so the parameter is checked to lie between 6 and 8 at elaboration.

The first estimate of the size was about 31,000 cells. The frozen RTL with six columns, the least that carries the
port's rate, synthesizes to 34,819 cells (33,119 logic cells and 4,903 registers, run 001 and run 007), 12% over the
estimate and well under the ceiling of 62,000. With the SPI inputs timed from the falling edge, release 1.0 synthesizes
to 34,624 cells (run 013). The size follows from the function at that parameter and is neither
padded nor cut to meet the estimate.

The latency from a FIFO read to the products entering the accumulators is eight cycles for every line and zone:

=======  ====================================================================
Cycle    Stage
=======  ====================================================================
0        FIFO read, word registered
1        phase accumulator: 32-bit add of the zone's increment, or the start phase
2        quarter-wave table, sine and cosine
3, 4     mixer multiply 14 x 16, rounded to 18 bits
5, 6     MAC multiply 18 x 16 in the column that the issue schedule assigns
7        realign: products of one sample issued in its first cycle wait one cycle
8        accumulate into lane m (slot, I or Q) for the sample's line
=======  ====================================================================

Each slot carries the descriptor (filter set, phase index, gain) of the window that holds it, latched when the window
opens. The closing window's gain and a last-tap flag travel down the pipeline with its last sample, because at D = 4
the next window opens in the same slot one sample later and would otherwise lend it its own gain.

FIFO depth
~~~~~~~~~~

Capture needs room for two pairs at the start of a group. The write side sees the read pointer two or three ``in_clk``
cycles late (two synchronizer stages and the register ahead of them), so up to three pairs that have been read still
look occupied. The read side sees a pair about three core cycles (22 ns, 1.1 ``in_clk`` cycles) after it is written,
and takes a group only when both pairs are in. At the full rate the FIFO therefore looks about 2 + 3 + 1 = 6 pairs full
to the writer in the worst phase of the two clocks, inside the 8 pairs, and the datapath's 3.1% margin drains what a
short stall leaves.

Output bandwidth
~~~~~~~~~~~~~~~~

At D = 4 each line gives 6.25 M outputs per second, so the four lines give 6.25 M rows, or 50 M words per second. With
three header words for every 32 rows the port carries 50.6 M words/s against its 68.75 M. The frame buffers hold 256
rows, 41 us of output at that rate, and an event's output leaves faster than it arrives, which is why eight waiting
event ends are enough: an event with a row lasts at least 16 samples per line (88 core cycles at the full rate), while
its rows leave in 4 + 16 core cycles each.

Timing budgets
--------------

SRAM read
~~~~~~~~~

The SRAM's clock-to-output at the slow corner is 5.15 to 5.46 ns in its Liberty tables. With 5% OCV (0.27 ns), 0.22 ns
of uncertainty and a register setup of about 0.1 ns, a read leaves about 1.1 to 1.4 ns of a 7.272 ns cycle for the
clock gate's insertion and the wire, so every SRAM output is registered next to its pins with no logic in between.

Input port
~~~~~~~~~~

Data changes between 1.0 and 4.0 ns after each ``in_clk`` edge, and each edge's word is captured by the opposite edge
10 ns later. Setup has about 10 - 4.0 - 0.7 (pad) - 1.2 (delay element) + 0.7 (clock pad) + 0.6 (tree) - 0.22 = 5.2 ns
of slack at the slow corner. Hold against the word launched by the capturing edge is the tight side: the input pad's
falling edge is about 0.6 ns slower than its rising edge, so without extra delay the ``in_clk`` path after its pad
would have to stay under 0.4 to 0.6 ns, which the test mux and the inverter already use. Each ``in_data`` bit therefore
passes about 1.2 ns of delay at slow (0.5 ns at fast) before its capture register. Hold repair in the layout
flow inserts it; in run 007 each bit has two delay cells, about 1.5 ns at slow.

Output port
~~~~~~~~~~~

The output registers launch on ``clk_half``. The ``out_clk`` register toggles on the falling core edge and rises 10.9 ns
(three half core cycles) after each launch; data and ``out_clk`` leave through equal 16 mA pads into 8 pF from
registers that sit together at the east edge. With 5% OCV on both paths (about 0.46 ns) and 0.22 ns of uncertainty,
setup keeps 10.9 - 6.0 - 0.46 - 0.22 = 4.2 ns, and hold keeps 14.545 - 10.9 - 1.0 - 0.46 - 0.05 = 2.1 ns, with no
timing exception.

SPI
~~~

MOSI is sampled and MISO launched on the rising ``spi_sclk`` edge, so MISO has a whole period less the 40% output
delay, 30 ns, for the pad, test mux, clock-to-output and the output pad into 8 pF (about 6 ns). A read has 400 ns of
dummy byte for its request to cross into ``clk`` (two or three cycles), wait for a free SRAM cycle (at most eight),
read and register (two), and for the acknowledge to cross back (two ``spi_sclk`` edges before the last edge of the
dummy byte).

Core clock
~~~~~~~~~~

The ``clk`` pad sits at the northwest corner, while most sinks lie in the center and the east. A trunk of large
buffers on the upper routing layers runs from the pad to a distribution point near the center of the sinks, where the
four group muxes and the delay line sit, and the tree builder makes the four group subtrees from there. The functional
budget is 3.5 ns of insertion from the pad and 0.6 ns of skew, against an estimate of 0.4 ns for the pad, 1.0 ns for
the trunk, 0.2 ns for the mux and 1.0 ns for four subtree levels at slow (2.6 ns).

Shift clock stagger
~~~~~~~~~~~~~~~~~~~

In shift, group g is clocked through g steps of a delay line of ``sg13g2_dlygate4sd3_1`` cells. One cell is about
0.58 ns at slow and 0.25 ns at fast. Eight cells a step would give 1.87 to 1.92 ns at fast after 5% OCV, under the 2 ns
separation even with no spread inside a group, so each step has eleven cells: 2.75 ns at fast, 2.61 ns early after
OCV, which leaves about 0.5 ns for the width of each group's arrival window. At slow a step is about 6.4 ns, well under the 20 ns
half period, and group 3 arrives near 19.2 + 2.6 = 22 ns after the edge at the pad. Chains run from group 0 (scan-in, earliest) to group 3 (scan-out) with a lockup
latch at each group change, and group 3's scan-out reaches its pad near 29 ns, before the strobe at 32 ns.

While shifting, every scan flop loads its scan input, so the shift constraints leave out the paths from the functional
data inputs into D pins, and the tester strobes only the scan-out pads, so the other outputs are not timed in shift.
Between groups only the setup of functional paths stays timed, since a later group's edge comes one to three steps
after the launch.

Test structure
--------------

Every flop is a scan flop. Eight chains run from ``in_data[k]`` to ``out_data[k]``, each with one eighth of every
group. The flops are split into four groups by unit: group 0 holds capture, the FIFO, the SPI port, the register bank
and the zone scheduler; group 1 the NCO and mixer and the coefficient fetch; group 2 the MAC array; group 3 the output
stage and the framer, at the east edge next to the scan-out pads. In test mode the ``in_clk`` and ``spi_sclk`` domains
take group 0's clock through their own muxes, the inversions ahead of falling-edge registers are bypassed, the SRAM
clocks are stopped and every asynchronous reset comes from ``rst_n`` alone. The group muxes select the delay line only
while ``scan_en`` is 1, so capture clocks all flops from the trunk.

Each chain starts on a named register bank flop (``start_phase_value``) and ends on a named framer flop
(``queue_number[k][0]``). The scan-in and scan-out flops are then clocked three delay steps apart in shift, and the
sign-off lists them as clocked apart, which takes them out of the port skew check in every mode. For that reason they
are chosen in the core clock domain and off every functional port path, so the functional port skew check keeps every
register it covers. The stitch verifies both, and also ends each group's part of a chain on a core clock flop, since the
lockup latch after it takes the core clock in func.

Resets
------

``rst_n`` is released through a synchronizer in the ``clk`` and ``in_clk`` domains. It asserts asynchronously in the
input path, the FIFO, the SPI port, the configuration and status registers and the framer's output side, so the
outputs go to 0 at once. The datapath (every unit from the zone scheduler to the framer's buffers and bursts) and
the register bank's access sequence with ``CONTROL`` take it at clock edges instead. Their synchronizers
(``reset_sync_clocked``) sample the core reset with two flops and assert as well as release at a rising ``clk`` edge,
so every register on each of these two resets takes it at the same edge, and the timer checks the paths from them like
any other. These are the registers that reach an SRAM macro's inputs and the state that decides them. A write that
the access sequence has handed to a memory when ``rst_n`` falls is made whole at the next edge, or not at all, and no
other word changes. The datapath soft reset is a register bit and asserts at once, as before; it is also sampled by
the datapath's synchronizer, so the datapath is released two edges after it clears.

The SPI frame logic is reset while ``spi_cs_n`` is high and enabled only once ``spi_cs_n`` has been high after
``rst_n`` rose. Its request toggle is reset by ``rst_n`` alone; the request itself (write, region, address and data)
has no reset, since the core may be taking it at any point of the clock period when ``rst_n`` falls. The registers in
front of the macros have no asynchronous reset: the enables and addresses in the zone scheduler, the coefficient fetch
and the framer are cleared at ``clk`` edges while the datapath is in reset, and from then on the enables stay low. The
register bank's operation address and data, which drive every macro's data input and the SPI address, are cleared at
``clk`` edges while the access sequence is in reset, an edge after the access reset has cleared ``mem_req``, so no new
write starts and the last one keeps its data. The input and datapath soft resets each put capture in drop mode and
flush both FIFO sides, and the datapath soft reset also clears the datapath and the framer.

Pads
----

=====  =====  ==============================================================================
Edge   Pads   Contents
=====  =====  ==============================================================================
north  16     ``clk`` (first from the northwest corner), ``rst_n``, ``test_mode``, ``scan_en``,
              ``spi_cs_n``, ``spi_sclk``, VDD, VSS, ``spi_mosi``, ``spi_miso``, three IOVDD and
              three IOVSS at the east end
west   21     ``in_data[15:8]``, ``in_clk``, ``in_data[7:0]``, VDD, VSS, IOVDD, IOVSS
east   20     ``out_data[15:8]``, ``out_clk``, ``out_valid``, ``out_data[7:0]``, VDD, VSS
south  10     two VDD, two VSS, three IOVDD and three IOVSS at the east end
=====  =====  ==============================================================================

That is 43 signal pads and 24 supply pads. The exact order is the pin-order table of the floorplan script. The input
bus is on the west edge and the output bus on the east edge, and the SPI and test pins on the north edge.

Die and core
------------

The pad cells are 80 um wide and 180 um deep, the corner cells 180 um square, and the bond pads with the seal-ring
offset add 140 um outside the ring. The most crowded edge is the west with 21 pads, which sets the ring's side to at
least 2 x (140 + 180) + 21 x 80 = 2,320 um, not the east edge's 2,240 um.

The core holds the seven SRAMs (3 x 784.5 x 118.8 um and 4 x 702.8 x 137.0 um, 0.665 mm2) and the cells. The plan's
estimate of about 4,000 scan flops at 64 um2 and 27,000 other cells at 11 um2 is 0.55 mm2, and the clock tree, repair
and hold buffers add 15 to 20%, so at 53% utilization the core is about 2.4 to 2.6 mm2, a side of 1,550 to 1,610 um.
With the ring depth of 320 um and a 40 um power ring channel on each side the core-limited die is about 2,270 to 2,330
um. The larger of the two fixes the square die at RTL freeze.

Floorplan
---------

The data flows west to east, and the floorplan follows it. Capture and the FIFO sit at the middle of the west edge.
The schedule SRAM lies along the north edge with its pins facing south, above the zone scheduler and the register bank,
with the SPI logic near the SPI pads. The NCO and mixer lie center-west, the two coefficient SRAMs and the MAC array fill
the center, and the accumulation lanes and output stage lie center-east. The four frame buffers stand in two facing
pairs on the east side, each pair with a channel between the pin edges for the frame buffer registers and the framer,
and a strip of rows stays free along the east core edge for the output registers. Every macro faces its pins toward the
logic that uses them, keeps channels of at least 40 um, and has soft blockages in the channels.

Power
-----

A core ring on TopMetal1 and TopMetal2 joins the ten core supply pads. Metal1 rails are strapped by TopMetal1 and
TopMetal2 across the core; over each SRAM, Metal5 straps cross its Metal4 supply pins and join the top metals. Signals
route on Metal1 to Metal5. TopMetal2 lines wider than 5 um keep 5 um to any line they run beside for more than 50 um,
rings included. The static drop limit of 2% per rail at 1.25 times the workload power is 1.6% at the workload power,
since static drop is linear in current, and it is met both for the functional workload and for shift with alternating
chain data.

RTL freeze
----------

The RTL is frozen at the commit that adds this section, after the first complete layout
passed slack in every mode and corner, equivalence, the register comparison with the RTL and
the gate-level bench (run 006). A later RTL change needs a reason from a report, a review or a
failing test.

The outline follows from the synthesized netlist of that RTL (run 001 and later):

=====================================================  ==============
Figure                                                 Value
=====================================================  ==============
standard-cell area after synthesis                     518,082 um2
growth of the scan flops                               71,154 um2
clock tree, repair and hold buffers (20%)              117,847 um2
SRAMs                                                  664,608 um2
placed area, estimated                                 1,371,691 um2
core side at 53% utilization                           1,608.8 um
ring depth (seal ring 70, bond pad 70, pad 180,        365.0 um
supply rings and pad straps 45)
die side from the core                                 2,338.8 um
die side from the pads: 2 x 320 + 21 x (80 + 1)        2,341.0 um
die side, square                                       2,341 um
die area                                               5,480,281 um2
core box                                               1,610.88 x 1,610.28 um
=====================================================  ==============

The 21 pads of the west edge each keep a 1 um I/O filler beside them, so that no supply pad
abuts another pad; they set the die by 2.2 um over the core. The floorplan script derives both
figures from the netlist and stops if the netlist no longer fits the frozen die.

Revision 2 by ECO
-----------------

Release 1.1 adds the register ``REJECT_ZONE`` and the new ``ID`` (revision 2 in the interface specification) as a
functional ECO on the routed database of release 1.0. Synthesis, placement, the clock tree and routing of release 1.0
stay as they are, and ``make`` rebuilds that database first. The RTL, model and testbench of revision 2 are a patch in
``eco/`` that the build applies to a copy. The patched RTL is synthesized on its own as the reference for equivalence,
and the netlist change is written gate by gate from the release 1.0 netlist and that reference.

Logic
~~~~~

The register is loaded in the cycle after the rejection, when ``zone_reject_pulse`` sets ``STATUS.zone_reject``. In
that cycle the scheduler's own registers still tell the rejection's kind, so the new logic reads only register
outputs and has a whole cycle:

==================  ==================================================================================
Register (Q)        Use
==================  ==================================================================================
zone_reject_pulse   load (P)
event_pulse         entry 0 rejected at an event start (E): entry 0, cause 1
group_stepped       candidate rejected at its start depth (G): cause 3
fetch_index         the candidate's entry number
candidate_code      the candidate's code when it was rejected on arrival: cause 1 if above 4, else 2
control[1]          datapath soft reset (R)
access_state,       register access decode: execute state (01), region 0, read or write, address 0x0B
op_region,          or 0x00
op_write,
op_address
==================  ==================================================================================

The gates, with the cell used for each (Y inverting, X not):

.. list-table::
   :header-rows: 1
   :widths: 60 28 12

   * - Function
     - Cells
     - Count
   * - bad code: C2 and (C1 or C0), inverted
     - o21ai
     - 1
   * - not E
     - inv
     - 1
   * - cause 0 = E or G or bad code
     - nor2b, nand2
     - 2
   * - cause 1 = not E and (G or not bad code)
     - nor2, nor2b
     - 2
   * - execute state and region 0
     - inv, nor4
     - 2
   * - address bits 7:4 zero; 0x0B; 0x00
     - nor4, nand3, nor2, nor4
     - 4
   * - access to 0x0B; read of 0x0B (two copies for fanout); write of 0x0B
     - and3, nor2b, and2
     - 4
   * - read of 0x00 (ID)
     - and3, nor2b
     - 2
   * - load L = P and not R; entry load L and not E
     - nor2b, and2
     - 2
   * - hold H = not P, not R, no write of 0x0B (two copies for fanout)
     - nor3
     - 2
   * - next state of each bit: L and value, or H and Q (8 entry, 2 cause bits)
     - and2, a21o
     - 20
   * - read data bits 9:0: old D or (read of 0x0B and Q), at each response_data D pin
     - a21o
     - 10
   * - ID bit 0: old D and not (read of 0x00)
     - nor2b
     - 1
   * - ID bit 1: old D or read of 0x00
     - or2
     - 1
   * - new flops, scan flops with reset
     - sdfrbpq_1
     - 10

That is 64 cells. ``group_stepped`` lies about 450 um south of the register bank and its own paths have 1.3 ns of
setup slack, so it gets a buffer beside it for the new loads; any other source net whose driver is that far does the
same. With these, a few hold buffers on the new scan and functional connections and any buffering that the reset or
scan enable loads need, the estimate for the ECO is 70 cells. Every new net keeps within the library's fanout limit
of 8; ``event_pulse`` already drives six loads, so it feeds one inverter, and ``op_address[3]`` reaches exactly 8.
The response_data D paths that gain a gate (two for bits 0 and 1) have 1.9 ns of setup slack at slow in release 1.0.

Placement, clock, scan and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Each new cell starts at the mean of the cells it connects to, found by query (register names match between the
  netlists, gate names do not), repeated so that cells joined only to new cells follow them. The fill cells are taken
  out once, every start cell is set LOCKED, detailed placement legalizes only the new cells within a bounded
  displacement, and each start cell gets its own status back (pads, macros and I/O fillers stay FIXED). The rows are
  filled again only after every repair.
* The register bank and the scheduler are both in shift group 0. Each new flop's clock pin joins the nearest leaf
  net of group 0's tree that drives fewer than 8 flops. In release 1.0 most leaf nets in the register bank's area
  drive 6 or 7 flops, so no clock buffer is added or moved, and the stagger and skew stay within their targets.
* The new flops join a chain at the group-0 link nearest to them, in nearest order, cut at the scan input of the
  link's second flop, so that hold buffers and inverter pairs on the link stay whole. No link out of a chain head's
  place or out of a synchronizer's first stage is cut. The chain list gets the new flops at that place. The chains of
  release 1.0 hold 611 to 614 flops, so the longest becomes at most 624 and they stay within 5%.
* Reset and scan enable pins take nets that already drive register bank flops, the nearest that drive fewer than 8
  loads, and only those whose trace through buffers and inverters reaches the same source with the same polarity as
  the register bank's own (the scheduler's area also holds datapath reset and tie nets).

Repair, routing and views
~~~~~~~~~~~~~~~~~~~~~~~~~

* Global routing is incremental: the new nets and every net whose pins changed lose their wires and get new guides.
* The start cells are set dont_touch, so repair can only add cells. Repair of slew, capacitance and fanout, then of
  setup and hold, runs on the extracted database after the touched nets are routed. A rerouted net or a clock leaf
  with a new sink can also move paths that do not pass the new logic, so the worst slack of every mode and corner is
  reported before and after.
* The touched nets are routed in detail, with the antenna check and repair repeated if needed, the rows are filled
  once at the end, and the GDS is made with seal ring and fill as for release 1.0.
* Sign-off of the ECO has its own configuration with the same limits, the patched RTL as its design, the reference
  netlist for equivalence, and ``[frozen]`` against the release 1.0 database: ports, pins, pin order, outline,
  placement and clock tree. The new flops are listed as exceptions. Its goals are no moved start cell, at most twice
  the estimate in added cells, and the count of rerouted nets.

Result
~~~~~~

The ECO of run 015 added 66 cells, the 64 of the gate table, the buffer beside ``group_stepped`` and one repair
buffer on ``control[1]``, which gained three loads, and moved, removed or resized no start cell. The ten flops hang on
nine leaf nets of group 0 and sit in chain 5, which grew to 622 flops. Timing, clock insertion, skew, stagger and
hold buffers stayed within a few picoseconds of release 1.0 (run record 015).

Spare cells (release 1.2)
-------------------------

Release 1.1 has no spare cells, so even a one-gate fix would need new base layers. Release 1.2 adds spare cells to
release 1.1's final layout, so that a later fix can be made in the metal and via layers alone. The function stays
revision 2 (``ID`` 0x4B4C4D32); the spare cells drive nothing. The figures below come from the spare stage of run 017.

Mix and count
~~~~~~~~~~~~~

We size the spares from revision 2, the one change made so far: 66 cells around the register bank, of which ten
were scan flops with reset. Most of its gates were non-inverting (a21o, and2, and3, nor2b, nor4, or2). Mapped onto
the inverting cells kept here, that change needs about 47 inverters, 20 a21oi, 16 nand2, 16 nor2, a few nand3 and
nor3, and ten flops. Hold repair in this layout used 381 delay cells, so a fix that lengthens a short path needs one
too, and a fix that needs a constant 1 needs a tie-high cell. Later changes are most likely in the register bank,
the zone scheduler, the SPI port and the framer's control, and least likely in the MAC columns, the NCO and the
input FIFO, whose function is fixed by the arithmetic. We therefore use two kinds of cluster, built from cells that
the flow already uses.

==========  ==========================================================================  =====  =====  =========
Cluster     Spare cells                                                                 Cells  Ties   Area
==========  ==========================================================================  =====  =====  =========
control     2 sdfrbpq_1, 5 inv_1, 1 buf_2, 2 nand2_1, 2 nor2_1, 1 nand3_1, 1 nor3_1,    22     6      355.6 um2
            2 a21oi_1, 1 o21ai_1, 2 mux2_1, 1 xor2_1, 1 dlygate4sd3_1, 1 tiehi
datapath    1 sdfrbpq_1, 3 inv_1, 1 buf_2, 1 nand2_1, 1 nor2_1, 1 a21oi_1, 1 o21ai_1,   12     3      183.3 um2
            1 mux2_1, 1 xor2_1, 1 tiehi
==========  ==========================================================================  =====  =====  =========

The ties are tielo cells, one for every eight inputs (48 inputs in a control cluster, 24 in a datapath cluster).
The tie-high cell is a spare of its own, with its output open.

The clusters come from two grids over the core, on the placed registers:

* Every 150 um control tile that holds at least 8 registers of the register bank, the SPI port, the zone scheduler
  or the framer gets a control cluster at their centroid. The data words of the scheduler (``read_data``,
  ``sample_value``) and of the framer (``read_data``, ``ram_write_data``, ``out_data``, ``word_next``) do not count
  as control. A tile with more than 60 such registers is split at their median along its wider spread and gets two
  clusters. In release 1.1 that gives 24 tiles, six of them split, so 30 control clusters.
* Every 300 um datapath tile that holds at least 20 registers, none of whose four control tiles has a cluster, gets a
  datapath cluster at their centroid: 12 clusters, over the MAC columns, the NCO, the input capture and FIFO, the
  output stage and the framer's data path.

That gives 30 x 28 + 12 x 15 = 1,020 cells: 72 scan flops, 42 tie-high cells, 690 other gates and 216 tielo cells,
with 12,868 um2 of area, or 1.97% of release 1.1's 652,632 um2 of cells. The planned count is 1,020, and it is the
bound on added cells in sign-off. Of the control clusters, 9 lie inside the box that holds the middle 96% of the
register bank's registers (879 to 1,572 um by 1,476 to 1,809 um) and 18 within 100 um of it. A change of revision
2's size needs the inverters and a21oi of about ten control clusters, so one such change can be made there, and a
second, smaller one.

Where
~~~~~

* The units' areas are found by query from the placed instances: each scan flop belongs to a unit by its name.
* Macro halos (10 um), the two placement blockages (the channel between the first two frame buffers and the thinned
  area west of the coefficient memories) and the rows beside the pads take no spare cell. We take the rows beside
  the pads as 60 um along each core edge. That is the width of the output register strip on the east edge, and on
  the other edges it keeps spares off the rows next to the power ring and the pad pins, where the input and control
  registers of the ports sit.
* Fill cells mark the free sites, and abutting fill cells make a free run. A site moves to the nearest point, on a
  10 um grid inside its tile (or, failing that, inside the tile grown by half its width), that is 15 um clear of the
  keep-outs and has 1.5 times the cluster's area in runs at least as wide as a scan flop within 50 um. This keeps a
  cluster's cells together where the logic is dense.
* Every start cell is set LOCKED, and the keep-outs and edge strips are hard blockages while the spare cells are
  legalized; both are undone afterwards.
* A spare cell whose input (or a tie cell whose output) lies under a start net's wire on Metal1, Via1 or Metal2,
  within 0.1 um, would force the router to move that wire. Such a cell is fenced off where it stands and placed again
  from its cluster's site, with every other cell locked, for up to 12 rounds; a cell that finds no such place within
  60 um of its site goes back and stays.
* In release 1.2 (run 017) every spare cell lies within 57 um of its cluster's site, and 9 spare cells (7 flops and 2
  mux2) keep a start wire on a pin. The farthest control register,
  ``u_core.u_datapath.u_zone_scheduler.issue_select[0]``, is 275 um (Manhattan) from the centroid of its nearest
  control cluster. By unit, the farthest register from any cluster is
  232 um in the register bank, 193 um in the SPI port, 234 um in the zone scheduler and 556 um in the framer, where
  the output registers sit in the east strip. Registers in tiles with fewer than 8 control registers are the ones
  left far.

How they are held
~~~~~~~~~~~~~~~~~

* Every input of a spare cell, clock and reset included, is tied low by a tie cell of its own cluster, and every
  output is left open. A spare flop therefore has its clock held low and its reset held active, so its output is 0
  from power-up. A tie net drives at most 8 inputs, the library's default fanout limit. The inputs of a cluster are
  shared out among its tie cells in order of position, so each tie net stays inside the cluster.
* Spare cells, tie cells and tie nets are marked dont_touch in the database, and the spare and tie cells are fixed
  (LOCKED, written as FIXED in the DEF). The DEF carries neither mark, so a later change that starts from the DEF
  marks them again by the ``spare_`` prefix.
* A later metal-only change starts from release 1.2's final database, runs no placement and no fill insertion, and
  is signed off with ``[frozen]`` against release 1.2's DEF keeping ``base_layers`` with the rest, the cells that it
  uses listed as exceptions. Its scan and clock work follows the revision 2 ECO: a spare flop takes a clock leaf net
  of its own shift group with fewer than 8 loads, a reset net that traces to its domain's source, and a chain link
  of its group. The stage writes, for each cluster, the nearest clock leaf of each group, reset net and scan enable
  net that has room. In release 1.2 the nearest leaf with room is at most 81 um from a cluster, a reset net 113 um and
  a scan enable net 105 um; the leaf of a given group can be much farther (up to 1,020 um for group 3), so a spare
  flop serves the group of the logic around it.

Names and look-up
~~~~~~~~~~~~~~~~~

* A spare cell is ``spare_<cluster>_<index>_<cell>`` (``spare_07_08_nand2_1``), a tie cell ``spare_<cluster>_tie_<n>``
  and a tie net ``spare_<cluster>_low_<n>``. The control clusters come first, then the datapath clusters. The stage
  writes a table of the clusters with their kind and centroid, and the access table above.
* A spare is free while it is held: its name has the prefix, every input is on a tie net of its own cluster and its
  output drives nothing. The own checks use the same test to leave held spare flops out of the chain count, so that
  a functional flop left out of a chain still fails them, and so does a spare flop that is wired in but not stitched.
* ``make spare-find SPARE_TYPE=nand2 SPARE_NEAR=<register or "x y">`` lists the free spares of a type nearest a
  register (by its RTL name, ``*`` allowed, brackets taken literally) or a point in microns, with their distance.

How the stage runs
~~~~~~~~~~~~~~~~~~

* The stage reads release 1.1's final database. Fill comes out once and goes back once after the spare cells are
  legalized, and the decap cells keep their places. No start cell is moved, removed or resized.
* The tie nets get incremental global routes. The detailed router rips up neighbours to clear its first pass, whatever
  their dont_touch mark or wire type, but leaves special nets alone and routes around their wires. So every start
  net is made special while the tie nets are routed, except those with a wire within 1 um of a pin of the spare cells
  that kept a start wire on a pin, which the router may move. The stage compares those nets' wires before and after
  and reports the rerouted ones. In release 1.2 (run 017) 4 of the 42,707 start nets were rerouted, none of them a
  clock net.
* Release 1.1's route stage gave every LOCKED start cell back as PLACED, the macros included, so release 1.1's DEF
  lists its seven macros as placed. The stage locks them again where they stand, as in release 1.0.
* The stage writes the database, the DEF and both netlists, and counts the added cells by type. The GDS is made with
  seal ring and fill as for the earlier releases.
* Sign-off of release 1.2 has its own configuration with the same limits, revision 2's design and reference netlist,
  and ``[frozen]`` against release 1.1's final DEF: ports, pins, pin order, outline, placement, clock tree and
  netlist, with the spare cells, tie cells and tie nets as the only exceptions. Its goals are no moved, removed or
  resized start cell, at most 1,020 added cells, and at most 226 rerouted nets: the 216 tie nets and ten start nets.
* The tie nets add no load to a functional net, so timing can move only through coupling. We keep the thin margins of
  release 1.1 passing and report them before and after: shift windows 2.15 ns apart at fast against 2.0, skew from
  the earliest early arrival 0.493 ns against 0.6, hold +0.131 ns, and func setup with grounded fill +0.198 ns.
* Releases 1.0 and 1.1 stay buildable with their own scripts. ``make signoff`` builds all three databases from a clean
  checkout, compares the DEFs of 1.0 and 1.1 with the checksums recorded at their release, and signs off release 1.2.
  If a script that builds or signs off 1.0 or 1.1 changes, they are signed off again; if one of their own checks
  changes, that check is run again on their layouts.

Revision 3 by metal ECO (release 1.3)
-------------------------------------

Release 1.3 changes ``REJECT_ZONE`` so that it keeps the first rejection since it was last cleared, and reads
``ID`` 0x4B4C4D33 (revision 3 in the interface specification). The change is wired from the spare cells of release
1.2 in the metal and via layers alone, on release 1.2's final database, so release 1.2's base layers are reused as
they are. The RTL, model and testbench of revision 3 are a second pair of patches in ``eco/`` on top of revision 2's.
The patched RTL is synthesized on its own as the reference for equivalence. The figures below come from the metal
stage as ``make`` builds it, which wrote the same DEF in the working checkout and in the clean clone of run 019.

Logic
~~~~~

The revision 2 ECO built the load of the ten ``REJECT_ZONE`` flops from gates of its own. The stage finds them in the
release 1.2 netlist from the register and net names, and stops if any connection differs from this list:

* each flop's next state is ``eco_next<k>`` (a21o): the flop's own output while ``hold`` is 1, or-ed with
  ``value<k>``, the new entry or cause gated by ``load``;
* ``hold`` is ``eco_hold_a`` and ``eco_hold_b`` (nor3 of ``zone_reject_pulse``, the datapath soft reset and
  ``clear``), where ``clear`` is ``eco_write_0b`` (a register write to 0x0B);
* ``load`` is ``eco_load`` (nor2b), ``zone_reject_pulse`` with the datapath soft reset low;
* read data bit 0 is ``eco_read_data0`` (a21o), the entry's bit 0 during a read of 0x0B, or-ed with
  ``eco_id_bit0``, which is the read data bit of revision 1 (``_04184_``) forced to 0 during a read of 0x00.

Revision 3 loads only when the cause bits read 0 (``empty``) or a clearing write comes in the same cycle, and holds
otherwise:

* ``first = zone_reject_pulse & empty`` replaces ``zone_reject_pulse`` at the A inputs of both hold gates, so that a
  rejection that finds one held leaves the flops holding;
* ``take = zone_reject_pulse & (empty | clear)`` replaces ``zone_reject_pulse`` at the enable input of ``eco_load``.

Mapped onto the spare types, that is four cells:

==========  ============  ====================================================
Function    Spare type    Inputs
==========  ============  ====================================================
pulse_n     inv_1         ``zone_reject_pulse``
first       nor3_1        pulse_n, ``reject_cause[0]``, ``reject_cause[1]``
take_n      a21oi_1       A1 ``zone_reject_pulse``, A2 ``clear``, B1 first
take        inv_1         take_n
==========  ============  ====================================================

``take_n`` is ``~((pulse & clear) | (pulse & empty))``, which is ``~take``. Against the revision 3 rule, the gates give
the right next state in all 128 cases of pulse, soft reset, clear, both cause bits, the flop's value and the new
value. ``first`` tests exactly that the cause reads 0, so equivalence does not rest on which states are reachable.

``ID`` bit 0 needs no spare. During a read of 0x00 the revision 1 read data bit ``_04184_`` is already 1, as
revision 1 read it, and a SAT proof over the 90 cells of its cone with every flop output free shows that it is 1
whenever ``eco_read_id`` is 1. So ``eco_id_bit0 | eco_read_id`` equals ``_04184_``, and ``eco_read_data0`` takes
``_04184_`` in place of ``eco_id_bit0``. The read path loses a gate instead of gaining three. ``eco_id_bit0`` keeps
its inputs and loses its output net, so it stays in the netlist as an unused gate.

No flop is added, so the scan chains, the clock tree and the reset nets stay as they are. Start nets cut and joined:

* ``zone_reject_pulse`` leaves ``eco_hold_a/A``, ``eco_hold_b/A`` and ``eco_load/B_N``, and joins pulse_n and
  take_n. Its other loads (the ``STATUS`` logic and a hold buffer) stay.
* ``eco_hold_a/A`` and ``eco_hold_b/A`` join first, ``eco_load/B_N`` joins take, and ``eco_read_data0/B1`` joins
  ``_04184_``. The net ``eco_id_bit0_out`` goes.
* ``reject_cause[0]``, ``reject_cause[1]`` and ``clear`` gain one load each.

Spare cells
~~~~~~~~~~~

The stage finds its spare cells by query. The group goes to the nearest control cluster, from the centroid of the
start pins that it joins, that has a free spare of every type it needs. A spare is free while it is held (its name has
the ``spare_`` prefix, every input is on a tie net of its own cluster and its output drives nothing) and no other
net's wire lies on its input pins on Metal1, Via1 or Metal2. Within the cluster, the spare of each type nearest that
centroid is taken. On release 1.2 the pins are centred at 1,335 by 1,744 um, and cluster 10 (site 1,475 by 1,727 um,
151 um away) gives:

========  ========================  ==============  ================================
Function  Spare cell                Place (um)      Tie net left, loads kept
========  ========================  ==============  ================================
pulse_n   ``spare_10_04_inv_1``     1,464 1,729     ``spare_10_low_2`` (A), 7
first     ``spare_10_13_nor3_1``    1,486 1,718     ``spare_10_low_0`` (A, B, C), 5
take_n    ``spare_10_15_a21oi_1``   1,456 1,733     ``spare_10_low_3`` (A1, A2, B1), 5
take      ``spare_10_03_inv_1``     1,480 1,733     ``spare_10_low_4`` (A), 7
========  ========================  ==============  ================================

Every tie net keeps loads, so no tie cell is left unconnected, and no tie-high cell is taken. ``make spare-find`` no
longer offers these four, nor a spare with another net's wire on a pin (6 flops and 2 mux2 in release 1.3).

Layers
~~~~~~

New wires go on Metal1 to Metal4 with Via1 to Via3. Metal1 and Via1 are needed because every cell pin is on Metal1,
and the router is given Metal2 to Metal4 for the rest. Every touched net loses its whole old wire and is routed again
there. Two of them, ``zone_reject_pulse`` and ``reject_cause[1]``, have part of their wire on Metal5 in release 1.2
(109 um and 35 um, with two Via4 cuts each), so Metal5 and Via4 change by removal only. The change therefore uses
Metal1 to Metal5 and Via1 to Via4. TopMetal1, TopMetal2, TopVia1 and TopVia2 stay unchanged, with every base layer
(active, poly, contacts, wells and implants), the fill on them and the seal ring. The metal fill is made again from
the routed layout, tile by tile and layer by layer, so its shapes on Metal1 to Metal5 may differ near wires that
came or went. No diode or other cell is added for antennas. The stage stops if the router or the antenna check finds
a violation.

Timing
~~~~~~

All new wires lie over the register bank. The longest are ``reject_cause[0]`` and ``reject_cause[1]`` to cluster 10
(about 280 and 300 um of Metal3), ``clear`` (188 um), first to the hold gates (166 um) and take to ``eco_load``
(134 um). The worst changed path is the clearing write: from ``op_address`` through the 0x0B decode and
``eco_write_0b``, about 190 um to take_n and take, 140 um to ``eco_load``, then ``eco_load_entry`` (fanout 8),
``value<k>`` and ``eco_next<k>``. It gains four gates and about 330 um, some 1.2 to 2 ns at the slow corner. The path
through pulse_n and first gains two gates and the hold gates' long input wire.

Release 1.2's sign-off (run 017) gives the ten flops at least 3.94 ns of setup slack at slow, and
``response_data[0]``, the read data flop of bit 0, 1.32 ns. The stage's own timing after routing, with the flow's
extraction, moves them as follows (worst over the ten flops, func mode):

==========================  ============  ============
Slack (ns)                  Release 1.2   Release 1.3
==========================  ============  ============
REJECT_ZONE setup, slow     4.044         2.798
REJECT_ZONE hold, fast      0.314         0.314
response_data[0] setup      1.517         1.501
response_data[0] hold       0.305         0.305
==========================  ============  ============

Hold does not fall, since every changed path gains gates or keeps its length. The stage reports these figures for
every mode at both corners, and the release's worst slack stays set by paths that the change does not touch. Run
019's sign-off gives 2.641 ns at the ``REJECT_ZONE`` flops (3.939 in release 1.2), on the clear path from
``op_address[1]``, and 1.280 ns at ``response_data[0]`` (1.318), both at slow, with hold unchanged.

How sign-off counts it
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``frozen`` check counted 978 added cells for release 1.2's 1,020. The 42 missing are the spare tie-high
cells, whose only pin is open: the check lists them, but counts an instance with no connected pin neither as added
nor as removed (it also reported that ``except`` allowed 978 netlist changes). A copy of release 1.2's DEF in which
one spare tie-high drives a net of its own reads 979 added cells, which confirms it. So a spare tie-high taken into
use would count as added, and a tie cell left with no connected pin would count as removed. Release 1.3 takes no
tie-high cell and leaves every tie cell connected, so:

* cells_moved, cells_resized, cells_removed and cells_added are all 0;
* nets_rerouted is at most 14: the 4 new nets, the 5 start nets whose pins change (``zone_reject_pulse``, both cause
  bits, ``clear`` and ``_04184_``), ``eco_id_bit0_out``, which goes, and the 4 tie nets that lose loads.

Every touched net's wire is destroyed and routed again, and every other net is held as a special net while the
router runs, as in the spare stage. The stage writes each touched net's wire by layer before and after.

Sign-off
~~~~~~~~

Release 1.3 has its own configuration, ``kleve-metal``, with the same limits, the revision 3 design and the revision
3 reference netlist. Its ``[frozen]`` table is on release 1.2's final DEF and keeps ports, pins, pin order, outline,
placement, clock tree and base layers, and lists in ``layers`` the layers kept unchanged: Cont, TopVia1, TopMetal1,
TopVia2 and TopMetal2. ``netlist`` is not kept, since the change is a netlist change, and no ``except`` is needed: no
flop, clock pin or cell place changes. The goals are the five figures above. An own check compares the GDS of
releases 1.2 and 1.3 layer by layer, fill and seal ring included, and fails if a layer outside Metal1 to Metal5 and
Via1 to Via4 differs.

``make signoff`` builds releases 1.0 to 1.3 from a clean checkout, compares the DEFs of 1.0, 1.1 and 1.2 with the
checksums recorded at their release, and signs off release 1.3 with its own checks. ``make signoff-1.2``,
``signoff-1.1`` and ``signoff-1.0`` sign off the earlier releases, whose views now go to ``build/views-1.2`` and so on.

Release 2.0: revision 3 at lower power
--------------------------------------

Release 2.0 is a new implementation of revision 3 for portable systems. It keeps revision 3's function, every target
of the specification, and release 1.3's die, outline, pad ring, pin order and ports, so it drops into the same
socket. It is a new mask set. Its aim is the functional workload of the locked bench at 76.4 mW or less, 90% of
release 1.3's 84.96 mW (run 019). ``ID`` stays 0x4B4C4D33, since the function is revision 3's.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The figures below are sign-off's power check of release 1.3 (run 019), broken down by ``scripts/power_breakdown.py``
from its per-instance table, activity and final netlist. The script reproduces sign-off's five classes to the
microwatt and fails if any class is more than 1% or 0.05 mW off. Pads and their 8 pF board loads take 25.55 mW that
no change inside the ring can touch, so the 8.5 mW to save is about 14% of the 59.4 mW in the core.

=================  ======  ==========  =============  =====  ======
Unit (mW)          Clock   Sequential  Combinational  Macro  Total
=================  ======  ==========  =============  =====  ======
mac_array                  15.48       10.89                 26.37
nco_mixer                  3.22        2.64                  5.86
coef_fetch         0.01    2.31        0.30           2.62   5.24
framer             0.03    3.21        0.28           0.14   3.67
zone_scheduler             2.42        0.18                  2.61
reg_bank                   1.99        0.11                  2.09
output_stage               0.63        0.32                  0.95
in_fifo                    0.60        0.11                  0.71
in_capture                 0.20        0.09                  0.29
spi_port                   0.08        0.01                  0.09
clock tree         11.34                                     11.34
pads                                                         25.55
total              11.38   30.33       14.93          2.76   84.96
=================  ======  ==========  =============  =====  ======

By stagger group the core splits into 8.25 mW (group 0), 13.35 (group 1), 30.74 (group 2, the MAC array) and 6.65
(group 3), with 0.40 mW in the trunk ahead of the group muxes. Clock tree cells are charged to the group whose mux
drives them.

Sequential power is 6 uW a flop or so whatever the flop does: an idle register bank flop takes 5.7 uW, all of it in
its clock pin. The load share is the share of core cycles in which a flop's output changes, a lower bound on how
often it loads.

==============  =====  ==========  ===========  =====================================
Unit            Flops  Load share  uW per flop  Flops with an enable in the RTL
==============  =====  ==========  ===========  =====================================
mac_array       2220   0.220       6.97         1280 (the accumulators)
framer          575    0.028       5.59         369
nco_mixer       422    0.252       7.62         128
zone_scheduler  399    0.037       6.07         303
coef_fetch      359    0.106       6.44         194
reg_bank        347    0.000       5.72         341
in_fifo         272    0.032       2.19         256
spi_port        161    0.007       0.52         95
output_stage    98     0.126       6.40         32
in_capture      51     0.186       3.90         2
==============  =====  ==========  ===========  =====================================

Three thousand flops hold their value most of the time behind an enable multiplexer, and each still takes its clock
every cycle. That is where the saving is.

Means
~~~~~

**Clock gates.** Synthesis was asked first to infer gates from the revision 3 RTL as it stands, with the kit's
``sg13g2_slgcp_1`` named as the gate. On the whole chip it inferred none, in every variant tried (tools/ lists them):
it infers them on the datapath alone, but not with the rest of the core around it. So the gates are written into the
RTL as a power patch on top of revision 3's (``eco/rtl_power.patch``), applied to a copy like revision 3's. A new
wrapper, ``register_clock_gate``, holds one ``sg13g2_slgcp_1``: a latch on the enable, open while the clock is low,
and an AND with the clock, with a test input (SCE) or-ed into the enable ahead of the latch. The gate is the kit's
only one with a test input, and needs no buffer ahead of it: one gate with its tree serves 80 flops.

A register group gets a gate when its bits share one enable, hold 8 bits or more and load in a small share of the
cycles. Below 8 bits the gate's own clock pin and latch (about 4.5 uW) eat most of the saving. The enable of each gate
is exactly the condition under which revision 3 loads the group, and the group's hold multiplexer goes. Registers
that load nearly every cycle stay ungated (the MAC columns' pipeline, the realignment registers, the SRAM read data
registers and the mixer's sample pipeline), as do synchronizers, the reset synchronizers and groups under 8 bits.

==============  =====  ============  ====================================================================
Unit            Gates  Flops gated   Gated groups
==============  =====  ============  ====================================================================
mac_array       16     1280 of 2220  accumulators, one gate per line and slot (I and Q lanes, 80 bits)
framer          15     352 of 575    queues, burst state, idle timer, row pointers, next word
reg_bank        11     335 of 347    request, response, configuration, counters, REJECT_ZONE
zone_scheduler  5      274 of 399    slot, zone, candidate and cache descriptors, SRAM address
in_fifo         9      248 of 272    eight entries (write clock), read pointers
coef_fetch      12     188 of 359    coefficient registers, slot phases, tap and SRAM addresses
nco_mixer       4      128 of 422    the four phase accumulators
total           72     2805 of 4913
==============  =====  ============  ====================================================================

Every gate sits in the unit whose clock input it takes, so it is behind that unit's group mux and clocks flops of
one stagger group only (the FIFO's write gates take the input clock, which is group 0's clock in test mode). The
placer leaves each gate where its nets pull it; the MAC gates ended 314 to 374 um from the centroid of their 80
flops (review finding P6).

A gated flop keeps the power of its data pin, which the hold multiplexer used to keep still. The accumulators load
their new sum through the gate in 18% of cycles, but the sum at their D pins changes every cycle, so they fall from
5.2 to about 3.6 uW each, not to 1 uW. A trial layout with the 16 MAC gates alone measured 81.94 mW (sign-off's
power check on a routed trial database), 3.0 mW below release 1.3: 1.9 mW in sequential, 1.2 mW of enable
multiplexers in combinational, and no change in the clock tree. The register bank, framer and scheduler groups have
quiet data, so their gates save nearly all of their flops' clock power. The estimate for all 72 gates was 9 to 12 mW.

**The gates in test.** The test input of every gate is on ``scan_en``. In shift it holds every gate open, so every
flop takes every shift edge of its group and the chains are as long and as balanced as without gates. In capture
``scan_en`` is 0 and the gates follow their enables, as the hold multiplexers did: a flop whose enable is off keeps
its value in the capture cycle, with or without the gate, so the patterns and the fault list stay those of revision
3's logic. The shift constraints leave out the hold check from a group's flops into a later group's gate enables, as
they already do into its D pins, since the enable is not taken while ``scan_en`` is 1. The own check
``clock-gates`` shows on the final netlist that each gate's test input comes from the ``scan_en`` pad through
buffers or inverter pairs alone, which is what makes that exception hold.

The register bank's and the framer's gates are also open while their reset is asserted. The bench runs in
Verilator, which applies an asynchronous reset only where its signal changes, and the synchronized resets start low
with no change, so a register behind a closed gate keeps its power-up value until its first load, where revision 3's
takes its reset value at its first clock edge. Without the term the bench read 0 from ``ZONES`` and ``IDLE_FLUSH``
after reset. The other units' gated registers use the same kind of reset but load before their values reach a pin,
so the bench passes without the term there (review finding P8). In silicon the reset clears the flops without a
clock either way.

**Enable timing.** The gate's clock pin sits a subtree above its flops, so its enable is due earlier than their
data by the delay of that subtree: 0.37 to 1.02 ns at slow (median 0.63 ns) in the trial layout, 0.45 ns at most at
fast. The latch closes at the rising edge at the gate, which the timer checks as a clock gating setup check in every
mode and corner. The deepest enables are the framer's
burst state (20 cells, 2.67 ns of slack at ideal clocks in the unit's own synthesis), the register bank's abort count
(17 cells, 2.93 ns) and the zone descriptors, whose depth compare was rewritten (``depth ^ depth_carry`` for ``depth
+ 1``, proved equal) to take it from 20 cells and 0.06 ns to 15 cells and 1.23 ns. In the trial layout at slow, with
the subtrees built, the zone descriptor gate keeps 0.68 ns, the next output word 1.50 ns, the burst state 1.57 ns and
the idle timer 1.69 ns. The tree builder sees the subtree when it balances the gate against the ungated flops, and
setup repair then treats the enable pins as endpoints.

**The clock tree.** Release 1.3's tree takes 11.38 mW, 19% of the core's power: about 880 buffers and inverters, a
quarter of them buf_8 and buf_16. For 2.0 the tree builder makes the tree below each gate first, and then the group trees,
which take each gate's clock pin with the delay behind it and balance it against the ungated flops. Built the other
way round, with the gated nets listed beside the group nets, the gated flops came 0.9 ns late (skew 1.19 ns at slow
after the tree). The tree builder is given buf_2, buf_4 and buf_8 alone, and the trunk stays on its hand-placed buf_16
cells on Metal4 and Metal5. The gated pass keeps to that list, but the second pass resizes the gated subtrees it
balances: 649 of their 660 buffers end as buf_16 (review finding P1), about 1 mW more than buf_8 would take. The
subtrees run only in the cycles their gates open, so most of the leaf nets and buffers below them are quiet.

**Cell sizing.** Power recovery by sizing on global routes, with all the slack above 0.3 ns offered, took the worst
setup slack from 0.51 to 0.00 ns for 0.8% less cell area. The slack is worth more than that: the grounded fill costs
0.3 ns, and the margin was left alone.

**Other means.** Two SRAM clock gates already stop the schedule SRAM and the second coefficient SRAM in every cycle
of the workload, and the frame buffers run 4% of cycles, so the macros' 2.76 mW is what the workload reads. The SRAM
read data registers (64 bits in the scheduler, 128 in the coefficient fetch, 128 in the framer) load every cycle in
revision 3, and gating them, like isolating the MAC columns in the 27% of cycles without a sample, would make these
registers hold other values than revision 3's; neither is taken, since the gates reach the target without them.

===========================  ======================  =====================================
Means                        Expected saving (mW)    Measured, run 022 (mW)
===========================  ======================  =====================================
clock gates, 72              9 to 12                 9.80: sequential 7.98, enable
                                                     multiplexers 1.82 (combinational)
gated subtrees, buf_8 tree   1 to 2                  1.99 (clock power 11.38 to 9.38)
sizing                       about 0.3               not taken
total against 8.5            10 to 14                11.78 (84.96 to 73.18)
===========================  ======================  =====================================

Sign-off's power check of the release 2.0 layout (run 022) measured 73.18 mW, 3.22 mW under the goal. The shift
workload rose from 46.89 to 49.94 mW, since in shift every gate is open and the gated subtrees run too.

Layout
~~~~~~

The flow is release 1.0's stage scripts under the settings of 2.0, from synthesis of the patched copy to the final
database, then the spare stage of release 1.2. Each stage writes its database. Where a stage script is shared with
releases 1.0 to 1.3, it changes only where a gate is present or 2.0's settings select it; ``make releases``, in a
copy of commit 5fa878c, rebuilds 1.0 to 2.0 equal to their recorded DEF checksums.

Spare cells take about 2% of the cell area in 46 clusters, as in release 1.2. The two control clusters nearest the
register centroids of the register bank and the zone scheduler are moved to those centroids by query, and then to the
nearest free room: both end about 55 um from their centroids, where release 1.2's cluster 10, which revision 3 used,
lay 345 um from the register bank's centroid and 233 um from the scheduler's. Release 1.2 had another control cluster (07) 40 um from the register bank's centroid, but none nearer than
137 um to the scheduler's; release 2.0's nearest are 57 and 54 um (DEF positions of the final layouts).

Sign-off
~~~~~~~~

Release 2.0 has its own configuration, ``kleve-low-power``, with the same limits and both power workloads. Its design
is the 2.0 copy, and its reference netlist is the patched RTL synthesized on its own. ``[frozen]`` is on release
1.0's final DEF (releases 1.1 to 1.3 kept its ring, pins and outline by their own frozen checks) and keeps ports,
pins, pin order and outline. Its goal is ``power_mw`` at most 76.4. The equivalence of the patched RTL with revision
3's is a check of the project's own (``make power-equiv``): the revision 3 RTL against the netlist that synthesis makes
from the patched RTL, with each clock gate standing for the enable of its flops, in functional and capture mode.

Release 2.1: three repairs
--------------------------

Release 2.1 is release 2.0 with three faults of the RTL mended, in the RTL and, where it holds the same logic, in the
power patch. All three were in every earlier release. ``ID`` stays 0x4B4C4D33, since the function is revision 3's.

================================  ==========================================  =======================================
Fault                             Cause                                       Repair
================================  ==========================================  =======================================
H0's first bit set again on the   the framer took first from the 16-bit row   a flag of its own, set by the datapath
burst from row 65,536             index, which wraps                          reset and by an event's final burst,
                                                                              cleared when any other burst starts
one-group events back to back     the end before each event-start group took  the end rides on the group's first
at the full port rate overfill    a cycle without a sample, which also reset  sample; the framer takes an end and a
the input FIFO                    the issue phase: 6 cycles for 4 samples     start in one cycle, the end first
a reset moved the macro inputs    the registers in front of the macros were   those registers are cleared at clock
between clock edges               cleared by the reset itself, between clock  edges while their domain is in reset
                                  edges
================================  ==========================================  =======================================

The bench has a run for each of the first two (``long``: an event of 65,540 rows; ``rate``: 30 one-group events and
60 events of one and two groups in turn with two zones, each series followed by a 40-group event), and for the third the SRAM macro
models fail a run when a macro input changes away from a rising ``clk`` edge, with ``rst_n`` falling at random points
between clock edges during SPI writes at the end of the ``resets`` run. The verification plan lists the runs and
their bad cases.

Release 2.1 is laid out by a new run of release 2.0's flow and settings on the repaired RTL, in release 1.3's die,
pad ring, pin order and ports: a new mask set. The repairs touch the flops in front of all seven macros and the
zone scheduler's issue decision across the datapath, which is more than the spare cells of one cluster hold, so no
ECO on the 2.0 database was tried. The clock tree stage moves a root's own tree buffers one level lower with its clock
pins when the clock pins alone don't bring it within the fanout limit; the new run's input clock root needed that.

Sign-off is release 2.0's configuration, ``kleve-low-power``. Its ``[frozen]`` start is release 1.0's final DEF,
rebuilt in a copy of commit 5fa878c and held to that commit's checksum, since the RTL of the tree is no longer
release 1.0's. The ECO and metal stages of releases 1.1 and 1.3 (``flow/eco_edit.tcl``, ``flow/eco_route.tcl``,
``flow/metal.tcl``), the configurations of releases 1.0 to 1.3 and the bad cases that only they use stay in the tree,
outside the build; ``make releases`` runs them in that copy. The spare stage is release 2.1's as well.

Sign-off's functional mode also reads ``constraints/func_signoff.sdc``, whose one false path (the ``out_clk``
register's scan data pin) the layout flow does not read; the verification plan gives it, with its proof and bad
case, in section Timing exceptions inside one clock.

Release 2.2: resets at clock edges
----------------------------------

Release 2.2 is release 2.1 with one more fault of the RTL mended, in the RTL and in the power patch. ``ID`` stays
0x4B4C4D33.

The fault: an ``rst_n`` that falls at the clock edge that registers an SPI memory write could still write another
word. Release 2.1 cleared the registers in front of the macros at clock edges, but the datapath and core resets
asserted asynchronously, and the state that decides those registers (the access states, ``mem_req``, the operation's
region and kind) was cleared by them directly. With reset nets of unequal delay, a fall inside the setup window left
each register with the reset or the write on its own: with the enables loaded and the address cleared, the schedule
macro wrote the new word into entry 0. The operation data register, cleared at an edge while the scheduler loaded the
write, could also write 0 into the addressed word.

The repair is in section Resets: the datapath and the register bank's access sequence take the reset at clock edges
alone, from ``reset_sync_clocked``, and the SPI port's request holding registers have no reset. The frame buffers'
write path is on the datapath reset as well, although their contents are not kept across a reset.

The bench's ``skew`` run models the reset nets' skew in zero-delay simulation (verification plan, section Release
2.2). It fails on release 2.1's RTL and on a copy of 2.2's with the two synchronizers asserting asynchronously again,
and passes on 2.2's.

Release 2.2 is laid out by a new run of release 2.1's flow and settings on the repaired RTL, in the same die, pad
ring, pin order and ports. The repair touches the reset nets of the whole datapath and of the register bank, so no
ECO on the 2.1 database was tried. Release 2.1's layout is built at commit 3c900f3, whose ``runs/release_defs.sha256``
holds its DEF checksum.

