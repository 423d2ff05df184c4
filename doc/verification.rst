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
  grid and an entry that does not start after the running zone,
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

Runs
----

Simulated times are those of the current runs. All seven runs together take about one second of wall time in
Verilator after the build, against the 40 s budget.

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
     - 104 us
   * - ``zones``
     - Ten zones in one event: a gain-only boundary at D = 4 where the window closing at B-1 and the window opening
       at B share a slot, phase-only and set-only boundaries, D 5 to 8 with an increment change, and an off-grid
       entry that is rejected. Then an invalid code, D 8 back to 4, ``ZONES`` 0, an entry that starts with the
       running zone, and an invalid entry 0. ``STATUS.zone_reject`` and its RW1C clear after each.
     - R1, S1
     - 260 us
   * - ``events``
     - Back-to-back events ending at each remainder modulo 4 and modulo 7, with and without idle cycles inside and
       between events, an event without rows, an event of 42 rows. With ``IDLE_FLUSH`` 0 no short burst is sent;
       with 150 the waiting rows go out as a short burst and the end of the event sends a header-only final burst.
     - R2, S5
     - 122 us
   * - ``errors``
     - A rising word with tag 01, a group that starts on a falling edge, a group cut by an idle cycle, a malformed
       event start during a burst, an aborted event without rows, malformed words in drop mode that must not be
       counted, a FIFO overflow with ``in_clk`` at 10 ns for 60 groups, and an event cut by the input soft reset.
       Rows of each cut event must be an exact prefix of the model's rows, with last and aborted set, and
       ``ABORT_COUNT``, ``EVENT_COUNT`` and ``STATUS`` must agree.
     - R3, S4
     - 124 us
   * - ``resets``
     - ``rst_n`` at 100 ns at eight offsets across an ``in_clk`` cycle in mid-traffic, each followed at once by an
       SPI frame 50 ns after release and by an event start launched after the third ``in_clk`` edge. Each soft
       reset alone in mid-traffic with a memory read and an event start right after it is cleared; the datapath
       reset cuts a burst, drops memory accesses and input while set, and restarts event numbering. Frames cut by
       ``spi_cs_n`` at 50 ns, a short frame, a long frame, ``spi_cs_n`` rising 25 ns after the last bit of a write,
       ``rst_n`` inside a frame whose tail is a whole write frame, ``rst_n`` at eight offsets from 3 to 411 ns
       after the last bit of a memory write, and all resets together.
     - R4, R5, S2, S4, S6
     - 317 us
   * - ``spi``
     - Reset values of every register and of unmapped addresses, read and write of every RW register with unused
       bits set, writes to read-only registers, RW1C of ``STATUS``, clear of ``ABORT_COUNT`` by a write, and the
       first and last word of each memory region.
     - R7
     - 293 us
   * - ``shift``
     - A short event, then ``test_mode`` and ``scan_en`` at 1 with ``clk`` at 40 ns for 1,100 cycles of alternating
       data on ``in_data[7:0]`` and ``spi_cs_n`` high, entered and left with ``rst_n`` low across ``test_mode`` and
       the clock stopped low for ``scan_en``. Afterwards every configured memory word is read back and an event
       runs again. Prints ``shift_start_ns`` and ``shift_end_ns`` for the shift power window.
     - R6
     - 131 us
   * - spare
     - Five slots remain for runs that answer surviving mutants.
     -
     -

The other findings are timing and layout cases (R9 to R12) and are covered by sign-off. The bench checks the logical
side of R10 and R12: ``spi_miso`` moves on rising edges only, and output data change 1.5 core cycles ahead of each
rising ``out_clk`` edge.

Not covered
-----------

* ``STATUS.frame_overflow`` and ``STATUS.close_overflow`` cannot be reached from the pins: the datapath accepts at most
  103 MS/s, and the output port drains rows and final bursts faster than the datapath can make them.
* ``ABORT_COUNT`` saturation, and the wrap of depth, event numbers and row indices at 65,536, take too long to reach.
* On the RTL the scan chains are not stitched, so the ``shift`` run checks no scan data; the scan shift simulation
  on the final netlist does.
* ``STATUS.abort`` after an input soft reset alone is not checked, since the specification does not say whether that
  reset sets it.
