Verification
============

The chip is checked at its pins by one self-checking testbench, ``tb_kleve`` in ``tb/tb_kleve.sv``, against a
bit-accurate reference model, ``kleve_model_pkg`` in ``model/kleve_model_pkg.sv``. Both were written from the
interface specification alone. The testbench drives ``kleve_chip`` as the only design instance and never looks
inside it, so the same runs serve the RTL, the synthesized netlist and the final netlist.

Reference model
---------------

The model keeps a mirror of the three memories and of the registers that shape the data (``ZONES`` and the four
``START_PHASE`` registers). The testbench updates the mirror with every write that the chip is expected to carry out.
For each receive event it is given the samples of all four lines and returns the rows that the event completes.
It follows the specification step by step:

* the quarter-wave table from its formula, with rounding half away from zero (no entry lies within 0.004 of a tie,
  so double precision is exact here),
* one phase accumulator per line, loaded from ``START_PHASE`` at depth 0 and advanced by the increment of the zone in
  force at each later depth,
* the mixer with its 11-bit rounding shift,
* the zone rules, including the rejection of an entry with an invalid code, an entry off the running zone's window
  grid and an entry that does not start after the running zone, with ``ZONES`` 0 taken as 1 and values above 256
  as 256,
* windows that keep the set, phase and gain of the zone in which they open, the 40-bit sums, gain, rounding and
  saturation,
* rows in window order, and only those whose 16 samples arrived before the event ended.

The testbench adds the burst rules: headers, row counts, the first, last and aborted bits, event numbers and row
indices.

Testbench
---------

Input words change 2.5 ns after each ``in_clk`` edge, and SPI frames run at 20 MHz in mode 0. Random data come from
``$urandom`` with a fixed seed per run (the run name, or ``+seed=N``). Each run ends with ``BENCH PASS`` or with
``BENCH FAIL`` after a list of ``MISMATCH`` lines, each with the simulated time, the event, row, line and word, and
the expected and received values. A watchdog ends a run that hangs.

These checks are active in every run:

* every output word against the model, in order, with the header fields and at least one idle word time between
  bursts,
* no last bit on an open event, the aborted bit exactly on events that ended by an abort or an input reset, no burst
  for an event without rows, and a header-only final burst only after rows were sent,
* a short non-final burst only with ``IDLE_FLUSH`` set, no earlier than ``IDLE_FLUSH`` core cycles after its last row
  could have entered, and no later than that plus 600 ns when the port was free,
* ``out_data`` and ``out_valid`` stable from 6.0 ns before to 1.0 ns after each rising ``out_clk`` edge, and
  ``out_clk`` at half the core clock,
* ``spi_miso`` changing only at rising ``spi_sclk`` edges and at 0 outside the data phase of a read frame and while
  ``spi_cs_n`` is high,
* ``out_valid``, ``out_data``, ``out_clk`` and ``spi_miso`` at 0 while ``rst_n`` is low, and known after reset.

Nothing is checked while ``scan_en`` is 1, since the chains of the final netlist then carry their own data. In
capture mode (``test_mode`` 1, ``scan_en`` 0) the functional logic runs from ``clk`` on every netlist alike, and the
``shift`` run checks there that ``out_clk`` changes only at rising ``clk`` edges.

Runs
----

Simulated times are those of the current runs. All seven runs together take 1.7 s of wall time in the sign-off
Verilator build (13 s unoptimized), against the 40 s budget.

.. list-table::
   :header-rows: 1
   :widths: 10 55 15 10

   * - Run
     - What it does and checks
     - Findings
     - Time
   * - ``workload``
     - Four lines at the full port rate, one group every two ``in_clk`` cycles with no idle cycle, D = 4, an event
       of 1,200 groups (297 rows), ended by the next event start. Six memory and register reads at 20 MHz run while
       the data flow. Prints ``FIGURE line_msps`` (groups over the time from the first to the end of the last group,
       printed only when every row arrived), and ``workload_start_ns`` and ``workload_end_ns`` for the power window.
     - R7, R8
     - 108 us
   * - ``zones``
     - Ten zones in one event: a gain-only boundary at D = 4 where the window closing at B-1 and the window opening
       at B share a slot, phase-only and set-only boundaries, D 5 to 8 with an increment change, and an off-grid
       entry that is rejected. Then an invalid code, D 8 back to 4, ``ZONES`` 0, an entry that starts with the
       running zone, and an invalid entry 0. ``STATUS.zone_reject`` and its RW1C clear after each. Then the
       rounding event and the table sweep described below.
     - R1, S1
     - 457 us
   * - ``events``
     - Back-to-back events ending at each remainder modulo 4 and modulo 7, with and without idle cycles inside and
       between events, an event without rows, an event of 42 rows. With ``IDLE_FLUSH`` 0 no short burst is sent;
       with 150 the waiting rows go out as a short burst and the end of the event sends a header-only final burst.
       With ``IDLE_FLUSH`` 65,535 no row leaves within 65,000 idle cycles and all have left after 66,000.
     - R2, S5
     - 612 us
   * - ``errors``
     - A rising word with tag 01, a group that starts on a falling edge, a group cut by an idle cycle, a malformed
       event start during a burst, an aborted event without rows, malformed words in drop mode that must not be
       counted, a FIFO overflow with ``in_clk`` at 10 ns for 60 groups, four overflows with ``clk`` slowed to
       400 ns at the rated input (the FIFO fills two pairs at a time, so from an even level all eight pairs are
       taken and the abort mark waits for room), and an event cut by the input soft reset. Rows of each cut event
       must be an exact prefix of the model's rows, with last and aborted set, and ``ABORT_COUNT``,
       ``EVENT_COUNT`` and ``STATUS`` must agree. Port timing is not checked while ``clk`` is slowed.
     - R3, S4
     - 142 us
   * - ``resets``
     - ``rst_n`` at 100 ns at eight offsets across an ``in_clk`` cycle in mid-traffic, each followed at once by an
       SPI frame 50 ns after release and by an event start launched after the third ``in_clk`` edge. ``rst_n``
       while ``in_clk`` is stopped in mid-event, with the event start after the third edge once it runs again.
       Each soft reset alone in mid-traffic with a memory read and an event start right after it is cleared, and
       the input soft reset also set and cleared while ``in_clk`` is stopped. ``STATUS`` must stay 0 after the
       input soft reset alone. The datapath reset cuts a burst, drops memory accesses and input while set, and
       restarts event numbering. Frames cut by ``spi_cs_n`` at 50 ns, a short frame, a long frame, ``spi_cs_n``
       rising 25 ns after the last bit of a write, ``rst_n`` inside a frame whose tail is a whole write frame,
       ``rst_n`` at eight offsets from 3 to 411 ns after the last bit of a memory write, and all resets together.
     - R4, R5, S2, S4, S6
     - 349 us
   * - ``spi``
     - Reset values of every register and of unmapped addresses, read and write of every RW register with unused
       bits set, ``ZONES`` 300 read back, writes to read-only registers, RW1C of ``STATUS``, clear of
       ``ABORT_COUNT`` by a write, and the first and last word of each memory region. Frames of 208 and 256 bits
       whose bits from the 128th on form a second write command, which must be ignored.
     - R7
     - 342 us
   * - ``shift``
     - A short event, then ``test_mode`` and ``scan_en`` at 1 with ``clk`` at 40 ns for 1,100 cycles of alternating
       data on ``in_data[7:0]`` and ``spi_cs_n`` high, entered and left with ``rst_n`` low across ``test_mode`` and
       the clock stopped low for ``scan_en``. Then capture: ``scan_en`` at 0, ``rst_n`` pulsed to clear what the
       chains left, and 64 cycles at 40 ns in which ``out_clk`` must change at least 32 times and only within 2 ns
       of a rising ``clk`` edge. Afterwards every configured memory word is read back and an event runs again.
       Prints ``shift_start_ns`` and ``shift_end_ns`` for the shift power window.
     - R6
     - 132 us
   * - spare
     - Five slots remain.
     -
     -

The rounding event has 80 rows in five zones with gains 8, 63, 1, 37 and 0. Taps 0, 1 and 3 of its window are
32767, 700 and 1, and the increment is a quarter turn, so at depths 0, 1 and 3 of each window the mixed I of lines 0
and 1 and the mixed Q of lines 2 and 3 take one full-scale table value and two of 101. The testbench picks the
samples by bisection on the model's mixer so that A * g of each of these sums lands on a rounding point of y
(A * g = (2y + 1) * 2^19), one below it or one above it, for levels near 0, across the range and at both
saturation limits. All 256 targets are reached. ``ZONES`` is 300 in this event, and entry 5, which does not start
after zone 4, must be rejected when zone 4 begins.

The table sweep has one tap of 32767 at gain 8, which passes the first sample of each window almost unscaled, and
an increment of 17 phase indices. Line l starts at index l, and its 256 windows step by 68 indices, so each line
visits every index of its class modulo 4 and the four lines together every index of both quarter-wave tables in
all four quadrants. The window samples are near full scale, where a table entry that is one off moves the mixed value by about 4 and
the row by about 1.

The other findings are timing and layout cases (R9 to R12) and are covered by sign-off. The bench checks the logical
side of R10 and R12: ``spi_miso`` moves on rising edges only, and output data change 1.5 core cycles ahead of each
rising ``out_clk`` edge.

Not covered
-----------

* ``STATUS.frame_overflow`` and ``STATUS.close_overflow`` cannot be reached from the pins: the datapath accepts at most
  103 MS/s, and the output port drains rows and final bursts faster than the datapath can make them.
* ``ABORT_COUNT`` saturation, and the wrap of depth, event numbers and row indices at 65,536, take too long to reach.
  So does an event that walks through all 256 schedule entries, which needs 256 SPI writes (1 ms).
* On the RTL the scan chains are not stitched, so the ``shift`` run checks no scan data; the scan shift simulation
  on the final netlist does.

Mutants
~~~~~~~

Of the 30 mutants of the last sign-off draw, 25 were caught and five change nothing that a run can see. The two reset mutants were
also made by hand on a copy of the RTL, and all seven runs pass on it.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Place
     - Change
     - Reason
   * - ``reset_mux``, select of the FIFO read-side reset synchronizer
     - stuck at 1
     - The read side then leaves reset as soon as its reset source rises instead of two ``clk`` edges later. Both
       sides of the FIFO are reset from the same source, and the write side leaves reset two ``in_clk`` edges after
       it and writes no earlier than two edges later still. At the rated clocks the read side sees an empty FIFO
       in both cases. In test mode the select is 1 anyway.
   * - ``output_stage``, product of the Q path
     - bit 7 inverted
     - Exactly equivalent. The rounding constant 2^19 has no bit below bit 19, so no carry from bit 7 can reach
       bit 20, and the shift drops bits 19 to 0.
   * - ``kleve_core``, input of the shift delay line
     - stuck at 0
     - The delay line clocks flop groups 1 to 3 in shift mode only, where nothing can be checked on the RTL, and
       ``rst_n`` clears every flop before capture or functional mode. The scan shift simulation of the final netlist
       covers it. The line itself is kept out of the draw, since its delays are its function; in an earlier draw its
       last tap, stuck at 0, survived for the same reason.
   * - ``in_capture``, data of the abort mark
     - one bit of the constant inverted
     - The datapath reads no data from an abort mark, and a FIFO entry is read as a sample only after a pair has
       overwritten it.
   * - ``sync_2ff``, first stage of the read pointer synchronizer on the write side
     - never reset
     - The stage takes the read pointer at the first ``in_clk`` edge after the reset source rises, while the write
       side is still held in reset by its synchronizer, and the read pointer is then 0 because the read side is
       reset from the same source. In test mode ``rst_n`` bypasses the synchronizer, so a stale value reaches the
       FIFO level for one cycle, but capture cannot write before its second edge.

Coverage
~~~~~~~~

Over all seven runs the RTL reaches 100 % of its lines (1,227) and 98.7 % of its branches (594 of 602). The eight
arms that are never taken are listed here, with the reason why no input at the rated clocks takes them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Arm
     - Reason
   * - ``coef_fetch.sv`` and ``zone_scheduler.sv``: an SPI memory access that completes with ``mem_req`` low, and
       the release state that sees ``mem_req`` still high
     - The register bank holds ``mem_req`` until the completion and drops it in that same cycle, and raises it for
       the next request no earlier than two cycles later.
   * - ``coef_fetch.sv``: the SPI wait count held at 7
     - ``memory_hold`` stops new groups from a count of 4, so only the taps of the group already in flight can keep
       the memory busy after that. The longest wait in any run is 4 cycles, with reads of the filter set in use at
       the full rate. This one rests on that measurement, not on a proof.
   * - ``framer.sv``: an ended event that reaches the head of the queue with more than 32 rows unsent
     - The port sends 32-row bursts at 8.5 rows/us and the datapath makes at most 6.4 rows/us (D = 4 at 103 MS/s),
       so the rows of an event never pile up beyond one burst while earlier events are sent.
   * - ``spi_port.sv``: a read whose data has not returned when the dummy byte ends
     - The core side of a read takes at most about 16 core cycles (116 ns) with 8 cycles of memory wait, and the
       acknowledge crosses back in two SPI clocks, well inside the 400 ns of the dummy byte at the rated clocks.
   * - ``zone_scheduler.sv``: ``ZONES`` 0
     - The register bank already maps 0 to 1.

Own checks
----------

Some targets of the specification are not measured by sign-off, so checks of our own cover them on the final layout.
``make own-checks`` runs all of them on ``build/flow/final`` as it stands, with the chain list of the stitching
stage, and fails if any of them fails or cannot run. ``make own-checks-bad`` runs each on its bad input from
``tests/cases`` and passes only when each fails in the way listed below. Both write their logs under
``build/flow/own``. A whole run takes about a minute and a half on four cores, most of it to build the Verilator
model.

No constraint file sets ``set_max_transition -clock_path``, so there is no clock-pin slew check. Slew on every pin is
left to sign-off's electrical check against the library limits.

Scan shift
~~~~~~~~~~

``tb/scan/tb_scan_shift.sv`` shifts patterns through every chain of the final netlist. It runs twice:

* ``make scan-shift`` runs ``scripts/scan_shift.sh``, which simulates it in Verilator. The cells are zero-delay
  models that Yosys makes from the Liberty functions, and the pads and the clock gate, which have no Liberty
  function, take the bench's models in ``tb/kit_cell_models.v``. The run is made from two random start states, and
  a bit that depends on the start state differs between them.
* ``make scan-shift-fourstate`` runs it in the four-state simulator with the kit's own cell models and without their
  specify blocks, so every register starts unknown and an unknown bit at ``out_data`` is seen as such.

Both take the kit's SRAM models and read the chain lengths from ``chains.txt``. The bench does this:

* ``rst_n`` is low while ``test_mode`` rises, ``scan_en`` rises with ``clk`` stopped low, four clock pulses follow in
  reset, and ``rst_n`` then stays high. ``spi_cs_n`` is high throughout.
* ``clk`` runs at 40 ns for 1,991 cycles. Inputs change 4 ns after each falling edge and ``out_data`` is strobed
  8 ns before each rising edge.
* Each chain takes 640 cycles of alternating data (in opposite phase on neighbouring chains), a single one in
  zeros at a cycle of its own, and 640 pseudo-random bits from a seed of its own, followed by zeros.
* Each bit must come out at ``out_data[k]`` exactly L cycles after it went in at ``in_data[k]``, where L is the
  number of flops that ``chains.txt`` lists for chain k. Lockup latches add no cycle. One mismatch or one unknown
  bit fails the run.
* It prints the delay that best fits each chain's output beside the chain's length.

The script also fails if a flop or latch of ``chains.txt`` is missing from the netlist.

The Verilator run was seen to fail on ``tests/cases/scan_flop_without_scan_enable.sed``, which ties ``SCE`` of the
output stage's ``event_start`` register to 0, so that the flop loads its D input while shifting. Chain 7, which holds
it, showed 328 mismatches from both start states and the other seven chains none. The four-state run was seen to fail
on ``tests/cases/scan_data_unknown.sed``, which feeds an unknown value to ``SCD`` of the ``out_valid`` register.
All 1,378 bits of chain 4, which holds it, came out unknown.

It does not check:

* timing of the chains, the stagger and the lockup latches, since the run has zero delay (sign-off times shift mode,
  and the layout figures below cover the stagger),
* the first L strobes of each chain, which show what reset left and include flops without a reset,
* capture mode.

Outputs known after reset
~~~~~~~~~~~~~~~~~~~~~~~~~

``make known-outputs`` runs ``tb/scan/tb_reset_outputs.sv`` on the final netlist in the four-state simulator, with
the kit's cell, pad and SRAM models and without their specify blocks, so that every register and memory starts
unknown.

* ``test_mode`` and ``scan_en`` are 0 and ``spi_cs_n`` is high. ``rst_n`` is low from the start, with ``clk`` and
  ``in_clk`` stopped for the first 200 ns. They then run at 7.272 ns and 20 ns for the rest of a 1 us reset and
  4 us after it.
* From 10 ns on, ``out_data``, ``out_valid``, ``out_clk`` and ``spi_miso`` must never be unknown or floating, at any
  change and at every falling ``clk`` edge. While the clocks are stopped only the asynchronous clears can make them
  known.
* ``out_clk`` must rise at least once per four ``clk`` periods after reset, so that a netlist whose clocks never
  reach the registers cannot pass with its outputs at 0.

It was seen to fail on ``tests/cases/out_clk_without_reset.sed``, which ties ``RESET_B`` of the ``out_clk``
register high. ``out_clk`` was unknown from 10 ns until the first clock edges.

It does not check the output values, which the bench checks, and it sends no SPI frame or input data, so
``spi_miso`` is seen only while ``spi_cs_n`` is high. No run starts from a random two-state state, since the
unknown start is the stricter one.

Clock, hold buffer and pad ring figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make layout-figures`` runs ``scripts/check_final_layout.tcl`` in the layout tool on the final database. It reads
the three modes and six scenes of the flow, extracts the routed wires with the flow's RC rules, and computes its
figures from the layout rather than from the flow's logs.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Figure
     - How it is measured
     - Limit
   * - Functional insertion, at slow and fast
     - Latest late arrival of ``clk`` in func, from the ``clk`` port and counted from the edge that clocks the pin,
       over every edge-triggered flop and SRAM clock pin that ``clk`` reaches, on either edge and through the clock
       gates. Registers on the divided, input and SPI clocks are not counted.
     - 3.5 ns
   * - Functional skew, at slow and fast
     - Latest minus earliest late arrival over the same flops. The spread from the earliest early arrival, and the
       figures of the rising-edge flops alone, are printed beside it.
     - 0.6 ns
   * - Shift groups
     - The flops of each group, found forward from its group mux through buffers, inverters, delay cells, clock
       gates and the A1 side of the other test-mode muxes. Every scan flop must be in exactly one group, behind an
       even number of inverters.
     - all flops
   * - Shift stagger, at slow and fast
     - Each group's window runs from its earliest early to its latest late arrival of ``clk`` in shift. The gap from
       one window to the next is taken without credit for their common path.
     - 2.0 ns
   * - Hold buffers
     - Area of the cells whose names carry the hold repair's prefix (``hold``), against the area of all standard
       cells without fill and decap. Other delay cells outside the shift delay line are counted and printed.
     - under 8%
   * - Pad ring
     - Pad cells and bond pads counted in the database, and the core VDD and VSS pads by the die edge nearest
       to them.
     - 67 pads, 5 VDD and 5 VSS, one of each per edge

It was seen to fail on ``tests/cases/damaged_final_layout.tcl``, which the script sources after reading the
database when ``OWN_DAMAGE`` names it. The damaged layout has twelve delay cells after the ``clk`` pad, four ahead
of the functional input of group 1's mux, one flop clocked from the trunk ahead of the group muxes, group 2's mux
on group 1's tap, a tenth of the cell area renamed with the hold prefix, and no VSS pad on the east edge. Every
figure failed: insertion 12.0 ns at slow and 5.2 ns at fast, skew 4.7 and 2.0 ns, 4,901 of 4,902 flops in the
groups, a gap of -1.83 ns at slow and -0.80 ns at fast between groups 1 and 2, hold buffers at 11.6%, and four
VSS pads with none on the east edge.

It does not check:

* setup and hold, slew and capacitance, which sign-off checks with its own extraction at each corner (the figures
  here rest on the flow's extraction, with one set of RC rules at both corners),
* the arrival of the clocks at the lockup latches, the SPI accept latch and the SRAMs in shift,
* ``in_clk`` and ``spi_sclk`` in func, which have no insertion or skew target,
* cells that a repair inserted under another prefix for hold, beyond counting the delay cells among them.
