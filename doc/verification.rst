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
* the first bit exactly on the burst that starts at row 0 of its event, judged by the rows already delivered, since
  H2 counts modulo 65,536; H2 equal to those rows modulo 65,536,
* a short non-final burst only with ``IDLE_FLUSH`` set, no earlier than ``IDLE_FLUSH`` core cycles after its last row
  could have entered, and no later than that plus 600 ns when the port was free,
* ``out_data`` and ``out_valid`` stable from 6.0 ns before to 1.0 ns after each rising ``out_clk`` edge, and
  ``out_clk`` at half the core clock,
* ``spi_miso`` changing only at rising ``spi_sclk`` edges and at 0 outside the data phase of a read frame and while
  ``spi_cs_n`` is high,
* ``out_valid``, ``out_data``, ``out_clk`` and ``spi_miso`` at 0 while ``rst_n`` is low, and known after reset,
* every input of the seven SRAM macros (enables, address, write data) changing only at a rising ``clk`` edge outside
  test mode. The macros are the bench's own models (``tb/sram_1p_model.sv``, ``tb/sram_2p_model.sv``) around the
  kit's behavioural cores; they take the time of the last rising edge from the bench through ``tb/sram_check_pkg.sv``
  and fail the run with a ``MISMATCH macro`` line. Sign-off takes them as the macros' models, so its bench,
  gate-level, coverage and mutant runs carry the check too.

In test mode the bench checks only what holds with and without chains. On the RTL and the synthesized netlist
the functional logic runs from ``clk`` in shift as in capture, while on the final netlist ``out_clk``, ``out_valid``
and ``out_data[15:8]`` carry chain data in shift. Either way they change only at rising ``clk`` edges, and with
alternating chain data ``out_clk`` changes at every edge once the chains are full. The ``shift`` run checks that:

* ``out_clk``, ``out_valid`` and ``out_data[15:8]`` change only within 2 ns after a rising ``clk`` edge, in shift
  and in capture (the runs have no cell delays, so a change comes at its edge),
* ``out_clk`` changes after each of the last 300 rising edges of the 1,100 shift cycles. The first 800 cycles are
  left for the chains to fill, and the final layout's chains hold 614 to 617 flops,
* ``out_clk`` changes at least 32 times in 64 capture cycles.

The ``shift`` and ``resets`` runs also pass on the synthesized netlist and on the final netlist from which the
views were written, in Verilator with the zero-delay cell models of the scan shift check below. On the final netlist
``out_clk`` changes 660 times in shift, and at every edge from cycle 607 on.

The main initial block reads the plusargs, starts the watchdog and raises a flag; each run waits for it in an
initial block of its own, which ends the run. An unknown run name fails. Verilator inlines every task into the
block that calls it, so when one block held all runs it became a single C++ function of about 186,000 lines, and its
compile took most of every bench, coverage and mutant build that sign-off makes. Built as sign-off builds it (-O1),
on one core, the 2.0 copy's bench compiled in 2,159 s with one block (the bench of e222f78) and in 487 s with a
block for each run (45f9465), with verilation at 18 and 7 s. At the following commit the nine blocks are one macro
with one line a run; Verilator's C++ for the 2.0 copy is the same as at 45f9465 but for the source line numbers of
those blocks. Built unoptimized, every run of the 2.0 copy printed the same
lines as in run 023's sign-off build, and every run of release 1.0's RTL and of the revision 2 and 3 copies passed.

Runs
----

Simulated times are those of the current runs. The seven runs of revision 1 took 1.5 s of wall time in the sign-off
Verilator build before ``access`` was added (11 s unoptimized), against the 40 s budget. The nine runs of the 2.0
copy take 10.1 s in sign-off's build in run 023 and 10.6 s in run 025. The eleven runs of the 2.1 copy take 48.8 s in
run 026, over the 40 s budget, since ``long`` simulates 10.5 ms (about 20 s of it).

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
     - ``rst_n`` at 100 ns in mid-traffic, twice at each of eight offsets across an ``in_clk`` cycle, each followed
       by an SPI frame 50 ns after release. The first time an event start launched after the first ``in_clk``
       edge must be dropped and the next, after the third edge, admitted. The second time the event start comes
       after the second edge, or after the third where the first edge comes within 8 ns of the release.
       ``EVENT_COUNT`` is read after each. ``rst_n`` while ``in_clk`` is stopped in mid-event, with the event
       start after the second edge once it runs again. Each soft reset alone at its shortest in mid-traffic, set
       and cleared by frames 50 ns apart: an event start launched after the first edge that follows the last bit
       of the clearing frame must be dropped, one after the second edge past the write's 400 ns bound admitted,
       and a memory read is the next frame. The input soft reset also set and cleared while ``in_clk`` is
       stopped. ``STATUS`` must stay 0 after the input soft reset alone. The datapath reset cuts a burst, drops
       memory accesses and input while set, and restarts event numbering. Frames cut by ``spi_cs_n`` at 50 ns, a
       short frame, a long frame, ``spi_cs_n`` rising 25 ns after the last bit of a write, ``rst_n`` inside a
       frame whose tail is a whole write frame, ``rst_n`` at eight offsets from 3 to 411 ns after the last bit of
       a memory write, and all resets together with the event start after the second edge that follows
       ``rst_n``. Last, 24 SPI writes to the schedule and both coefficient memories in turn, each with ``rst_n``
       falling at a random point between two ``clk`` edges up to 200 ns after the frame's last bit: the written word
       must read back with its old or its new value, and word 0 of the region, written before, unchanged.
     - R4, R5, S2, S4, S6, release 2.1
     - 1,045 us
   * - ``skew`` (RTL only)
     - ``rst_n`` falls 0.2 ns before each of the first 24 ``clk`` edges after the last bit of an SPI write to word
       255 of the schedule memory and of a coefficient memory, under a model of unequal reset net delays (section
       Release 2.2), in three configurations: 144 trials. After each reset word 255 must read its old or its new
       value and word 0 its own. The run forces nets and registers by their RTL names, so it is compiled only with
       ``RESET_SKEW`` defined (``make bench-skew``, in CI) and is not among sign-off's runs, which also run on
       netlists.
     - release 2.2
     - 1,930 us
   * - ``spi``
     - Reset values of every register and of unmapped addresses, read and write of every RW register with unused
       bits set, ``ZONES`` 300 read back, writes to read-only registers, RW1C of ``STATUS``, clear of
       ``ABORT_COUNT`` by a write, and the first and last word of each memory region. Frames of 208 and 256 bits
       whose bits from the 128th on form a second write command, which must be ignored.
     - R7
     - 342 us
   * - ``access``
     - Distinct words at the same eight addresses of the schedule and both coefficient memories and in the six
       writable registers, read back with the region changing at every frame and a register read between the
       memories. Then each kind of access right after each other kind, with 50 ns between frames. While the
       datapath soft reset is set, memory reads return 0, memory writes are dropped and registers are read and
       written. A malformed second pair followed at once by an event start, which must be admitted, and an event
       start whose second pair is a group start. ``rst_n`` in mid-event with ``clk`` slowed to 400 ns, so that the
       FIFO is full and both pointers are away from zero, held for nine slow cycles and released while ``clk`` is
       still slow, then an event that must pass whole.
     - none
     - 635 us
   * - ``shift``
     - A short event, then ``test_mode`` and ``scan_en`` at 1 with ``clk`` at 40 ns for 1,100 cycles of alternating
       data on ``in_data[7:0]`` and ``spi_cs_n`` high, entered and left with ``rst_n`` low across ``test_mode`` and
       the clock stopped low for ``scan_en``. Then capture: ``scan_en`` at 0, ``rst_n`` pulsed to clear what the
       chains left, and 64 cycles at 40 ns. The test mode checks above apply to both. Then shifts of no cycles:
       SPI read frames clocked by hand in capture (in test mode the SPI port runs on ``clk``, one bit per edge,
       and its frame starts at ``rst_n``), of both coefficient memories, the schedule and ``ID``, each once
       plainly and once with one to four ``scan_en`` pulses in every stopped low phase of ``clk``. Every output
       after every edge must be the same in both. Afterwards every configured memory word is read back and an
       event runs again. Prints ``shift_start_ns`` and ``shift_end_ns`` for the shift power window.
     - R6
     - 263 us
   * - ``rate``
     - The port at its full rate with D = 4 and ``IDLE_FLUSH`` 0: 30 events of one group back to back, an event of
       40 groups, then, with ``ZONES`` 2 (entry 1 at depth 20, a gain change), 60 events of one and two groups in
       turn, another event of 40 groups and an event start. Each 40-group event must send its 7 rows in one final
       burst; ``STATUS`` and ``ABORT_COUNT`` must be 0 and ``EVENT_COUNT`` must count every event.
     - release 2.1
     - 66 us
   * - ``long``
     - One event of 262,172 groups (65,540 rows) at the full port rate with D = 4 and ``IDLE_FLUSH`` 0, ended by an
       event start: 2,049 bursts, H2 wrapping to 0 at row 65,536, and the first bit only on the burst from row 0.
       Its watchdog is 15 ms.
     - release 2.1
     - 10.5 ms
   * - spare
     - One slot remains (the revision 2 and 3 copies add ``schedule``).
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

First event start after a reset
-------------------------------

The interface specification used to admit an event start only after the third rising ``in_clk`` edge that follows a
reset. A run of the RTL outside the bench launched the event start after the first, second and third edge that
follow the release of ``rst_n``, at the eight release points of the ``resets`` run and with ``in_clk`` stopped
through the reset. At every point the start after the first edge was dropped and those after the second and third
were admitted. The
specification now gives the second edge, and one edge more where the first edge comes within 8 ns of the release,
since ``rst_n`` may reach a synchronizer up to one core period (7.27 ns) after the pin. The bench checks both sides.

A soft reset ends when the clearing write completes, and the pins only bound that time (within 400 ns of the last
bit). In the same runs an event start after the first edge that followed the end of the clearing frame, 50 ns after
its last bit, was already admitted, so the write completes well inside its bound. The bench puts the admitted start
after the bound, and the dropped one after the first edge that follows the last bit, which the completion cannot
precede.

Not covered
-----------

* ``STATUS.frame_overflow`` and ``STATUS.close_overflow`` cannot be reached from the pins: the datapath accepts at most
  103 MS/s, and the output port drains rows and final bursts faster than the datapath can make them.
* ``ABORT_COUNT`` saturation and the wrap of event numbers at 65,536 take too long to reach. The ``long`` run wraps
  the row index, and depth with it, but in a single zone, so no zone boundary lies beyond the wrap. An event that
  walks through all 256 schedule entries needs 256 SPI writes (1 ms) and is not run.
* The SRAM models' pin check sees a macro input that moves between clock edges, not the corruption, which
  zero-delay simulation can't show. A reset that falls inside a flop's setup window is covered by the ``skew`` run's
  model of the reset nets' skew (section Release 2.2) for the write path to the schedule and coefficient memories
  only, with one skew of 0.4 ns; the other resets that assert asynchronously (the core, FIFO and input resets) and
  the frame buffers' contents are not checked against it.
* On the RTL the scan chains are not stitched, so the ``shift`` run checks no scan data; the scan shift simulation
  on the final netlist does.

Mutants
~~~~~~~

Of the 30 mutants of the sign-off draw, 26 are caught (86.7%, against a bar of 85%), and all 20 of the control
draw. The function checks of sign-off (lock, design, bench, coverage and mutants) were run at commit 975199b, before
the test mode and reset checks above, and at 6194f54, which adds them. They caught 25 and 26 of the 30. The new
checks catch one mutant of the draw:

* ``kleve_core``, input of the shift delay line stuck at 0. No group clock runs in shift, and the ``shift`` run
  fails with ``out_clk`` unchanged over all of the last 300 edges.

The earliest event start after each reset was also seen to fail on copies of the RTL with a one-stage and a
three-stage ``in_clk`` reset synchronizer. With one stage, the start after the first edge was admitted at all eight
release points. With three, the start after the second edge was dropped. A copy in which the input soft reset holds
capture for only 128 core cycles failed on the start after the first edge that follows the clearing frame. The
check that the outputs follow rising edges in shift failed on two copies of the final netlist, one with the
``out_valid`` flop and one with the ``out_clk`` flop clocked from the inverted clock, with changes 20 ns after the
rising edges. The bench's own guards failed as intended on a run with 500 shift cycles and on edges counted from a
time that an edge had already passed.

Four mutants change nothing that a run can see. The two reset mutants were also made by hand, each on a copy of the
RTL, and all seven runs pass on both, the new checks included.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Place
     - Change
     - Reason
   * - ``reset_mux``, select of the FIFO read-side reset synchronizer
     - stuck at 1
     - The read side then leaves reset as soon as its reset source rises instead of two ``clk`` edges (14.5 ns)
       later. Both sides are reset from the same source. The write side leaves reset at the second ``in_clk``
       edge, and the first pair that it can take is written at the fourth edge, at least 60 ns after the source
       rose. At the rated clocks the read side is out of reset long before, in both cases. A difference needs a
       ``clk`` period above 30 ns across the end of an input reset, and then the read side only sees the first
       pairs two ``clk`` periods sooner. If the FIFO fills in that time, the mutant can admit a group that the
       design aborts. The specification leaves the datapath's read latency free, so either outcome meets it. In
       test mode the select is 1 anyway.
   * - ``output_stage``, product of the Q path
     - bit 7 inverted
     - Exactly equivalent. The rounding constant 2^19 has no bit below bit 19, so no carry from bit 7 can reach
       bit 20, and the shift drops bits 19 to 0.
   * - ``in_capture``, data of the abort mark
     - one bit of the constant inverted
     - The datapath reads no data from an abort mark, and a FIFO entry is read as a sample only after a pair has
       overwritten it.
   * - ``sync_2ff``, first stage of the read pointer synchronizer on the write side
     - never reset
     - The stage takes the read pointer at every ``in_clk`` edge, in reset or not. After a reset the second stage
       is held through the second edge, so it first takes the first stage at the third edge. The first stage then
       holds the read pointer of the second edge, which is 0, because nothing can have been written or read
       before it. In test mode ``rst_n`` bypasses the synchronizer, and if ``clk`` was stopped through the reset,
       the second stage takes a read pointer from before the reset at the first edge. The FIFO level is then
       wrong until the second edge. A write at the second edge would come from the pair taken at the first edge,
       whose rising word is still the capture register's reset value (idle), so nothing is written and no output
       changes.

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

Revision 2
----------

Release 1.1 is checked by the model and testbench of revision 2, which ``eco/bench.patch`` makes from the ones above
in the patched copy under ``build/eco/src`` (``make eco-src``). They were written from the specification by someone
who did not write the RTL change. The runs of revision 1 stay as they are; the patch adds the ``REJECT_ZONE`` checks
below, a new ``ID`` and one run, so the bench has eight. The bench still reaches nothing inside the design.

The model gives, for each event, the entry and cause of its last rejection as the specification states them. A
candidate is judged when it is read, as the running zone begins: an invalid code gives cause 1 even when the start
depth is not greater either, and a start depth that is not greater gives cause 2. A candidate that passes is judged
again at its start depth, where an off-grid depth gives cause 3. An invalid entry 0 gives entry 0 and cause 1. The
model of revision 1 judged an invalid code only at the candidate's start depth; the pins show the difference only
for an event that ends between the two depths, and the RTL of both revisions rejects when the candidate is read.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - ``REJECT_ZONE`` checks
   * - ``zones``
     - 0 after reset. Each cause against the model and the specification: an off-grid entry 8 (cause 3), entry 8
       with code 5 (cause 1) also in an event that ends before its start depth, entry 2 whose start depth of 24 is
       not greater than the running zone's (cause 2), entry 2 with code 7 and a start that is not greater
       (cause 1), an invalid entry 0 (0x100), and entry 5 of the rounding event (cause 2). Three events with different rejections leave the
       last; a write to ``STATUS`` does not clear it, writes of 0xFFFFFFFF, 0x3FF and 0 do; an event without a
       rejection leaves the old value, or 0 after a clear. Then the same-cycle sweep and the held sweep below.
   * - ``errors``
     - An abort right behind the event-start group with entry 1 rejected for its code (``STATUS`` 0x3,
       ``REJECT_ZONE`` 0x101), and the in-flight sweep below.
   * - ``resets``
     - 0x101 before the datapath soft reset, 0 while it is held, 0x101 again from the events after its release, and
       0 after ``rst_n``.
   * - ``spi``
     - The new ``ID``, reset value 0, a write reads back 0, 0x0C is the first unmapped address, entry 0 reads 0x100
       and survives writes to ``STATUS``, the counters and 0x0C, and a write of 0 clears it.
   * - ``schedule`` (new)
     - All 256 entries in use with entry 255 off the grid, so the register reads 0x3FF. This is the only run that
       sets entry bits 4 to 7.

The clock phases of the bench repeat every 18.18 us (the least common multiple of 7.272 ns and 20 ns), and each
sweep step starts on that grid, so a step lands on the same core cycle in every simulator. The bench fails if a
step starts late or out of phase.

* Same-cycle clear (``zones``): entry 1 is off the grid at depth 18, and twelve steps of 3.5 ns move the last bit
  of a write across that depth's group. One sweep clears ``REJECT_ZONE`` and one writes 1 to
  ``STATUS.zone_reject``, with the same frame timing at each step, so both writes land in the same core cycle at
  each step. Each sweep must keep the rejection at step 0, show it cleared by step 11, change once, and change at
  the same step as the other. The check rests on the rule of ``STATUS``, where an event in the cycle of its bit's
  clearing write leaves the bit set. Both sweeps change at step 8 in Verilator and in the four-state simulator.
* Held rejection against another write (``zones``): before each step a clear and an event with entry 1 at code 6
  load 0x101 (A), and ``STATUS`` is cleared. Entry 1 is then moved off the grid at depth 18 (B, 0x301), and the
  last bit of a write to ``START_PHASE3`` with its own value is swept as above, over the steps from four below the
  same-cycle sweep's first cleared step up to it (steps 4 to 8). ``REJECT_ZONE`` must read 0x301 and ``STATUS`` 2
  at every step. Each step takes two trials, about 36 us.
* Candidate in flight (``errors``): entry 1 has code 5 and is read when zone 0 begins. Twelve steps of 3.5 ns move
  the input soft reset across a lone event-start group. Every event that ``EVENT_COUNT`` counts must leave
  ``STATUS`` 2 and ``REJECT_ZONE`` 0x101, and one that it does not count must leave both at 0; step 0 must not be
  counted and step 11 must be, and the count must not fall back. Steps 3 to 11 are counted in both simulators.

Neither sweep can see a cycle from the pins, so each was placed once with a probe in a copy of the RTL that is not
part of the project. The same-cycle sweep puts the clearing write 3 cycles before to 2 cycles after the rejection,
steps 5 to 7 in its own cycle. In the in-flight sweep, steps 3 to 9 end the event while the read is under way.

Bad inputs for the new checks were made by hand, each on a copy of the revision 2 RTL or model, and every one fails
some run in the four-state simulator (the two sweeps also in Verilator):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change
     - Failing runs
   * - the clearing write wins over a rejection in its cycle
     - ``zones``
   * - a rejection that comes after its event ended is dropped
     - ``errors``
   * - the clear of ``STATUS.zone_reject`` wins in its cycle
     - ``zones``
   * - causes 2 and 3 swapped; an off-grid rejection lost
     - ``zones``, ``schedule``
   * - code 5 taken as valid; an invalid code judged only at the start depth
     - ``zones``, ``errors`` (and ``resets`` for the second)
   * - the depth rule ahead of the code rule; the model's precedence reversed; no overwrite once set
     - ``zones``
   * - entry 0 not forced for an invalid entry 0
     - ``zones``, ``spi``
   * - datapath soft reset does not clear
     - ``resets``
   * - ``rst_n`` does not clear
     - ``zones``, ``resets``, ``spi``
   * - any register write clears; a write of 0 does not clear
     - ``zones``, ``errors``, ``spi`` (and ``resets`` for the first)
   * - entry bit 7 lost
     - ``schedule``
   * - the old ``ID``
     - ``workload``, ``spi``, ``shift``
   * - a sweep moved off its target
     - ``zones`` or ``errors``, by the bench's own guards

Sign-off draws its mutants from the revision 2 copy as well (run 015). It caught 26 of 30, with the same four
survivors as revision 1 (see Mutants), and 20 of 20 of the control draw. Every mutant drawn from the new logic was
caught: an entry bit of the next value stuck at 0 (``zones``), the address compare of the clearing write inverted
and the datapath reset held on (``resets``), and the clearing write's condition stuck at 0 (``errors``).

Known weaknesses of the revision 2 bench:

* A design in which both ``STATUS`` and ``REJECT_ZONE`` let the clearing write win passes every run, since the
  same-cycle check compares the two. No cycle-level reference is visible at the pins. The unit bench of the
  register bank (below) fails on such a design, and the bench patch keeps the sweep as it is.
* The sweeps' ranges were set on this RTL, with about 3 cycles of margin for the clear and 1.5 cycles before the
  event start for the input soft reset. A design whose latency moved the change outside a sweep fails that run
  rather than passing it.
* At the pins only cause 3 is swept for the same-cycle clear (the unit bench takes all three causes at the register
  bank), and only zone 0's candidate for the in-flight case. An abort cannot end an event while its candidate is
  read, so that route is not tested.
* Entry bits 4 to 7 are set only by entry 255, which is all ones.

Register bank alone
~~~~~~~~~~~~~~~~~~~

The specification bounds a write only by 400 ns from its last bit, so a bench at the pins cannot put a write into
a chosen core cycle. We therefore check the same-cycle rules of ``STATUS``, ``ABORT_COUNT`` and ``REJECT_ZONE`` on
the revision 2 register bank alone, with ``tb/unit/tb_reg_bank_clear.sv``, which the bench patch adds. It drives
``reg_bank`` at its own ports: the request and acknowledge toggles of the SPI port, the status event inputs and
the rejection inputs from the scheduler. ``make eco-unit`` runs it in Verilator and in the four-state simulator,
and fails unless both end with ``UNIT PASS``. It simulates 14 us.

The bench first finds the edge on which a write takes effect. A write to ``CONTROL`` shows on ``input_reset``, and
the acknowledge toggle must flip on that same edge (the fourth rising edge after the request toggle). Every later
access must be acknowledged on that edge. In each trial the events are driven for one cycle, which is the cycle
that ends on that edge, the cycle before it or the cycle after it. A register is read back after every trial:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Trial
     - Event a cycle before the write
     - Event in the write's cycle or a cycle after
   * - rejection, write to ``REJECT_ZONE``
     - ``REJECT_ZONE`` 0, ``STATUS`` 0x2
     - ``REJECT_ZONE`` the rejection, ``STATUS`` 0x2
   * - rejection, 0x2 written to ``STATUS``
     - ``REJECT_ZONE`` the rejection, ``STATUS`` 0
     - ``REJECT_ZONE`` the rejection, ``STATUS`` 0x2
   * - event of ``STATUS`` bit b, 1 written to bit b (b = 0 to 3)
     - ``STATUS`` 0
     - ``STATUS`` bit b alone
   * - abort after three aborts, write to ``ABORT_COUNT``
     - ``ABORT_COUNT`` 0
     - ``ABORT_COUNT`` 1

Eight rejections are used, each against both writes at all three offsets: entry 0 at an event start (twice, once
with a candidate of entry 165 and code 7 standing by), entries 1 and 255 with codes 5 and 7 (cause 1), entries 2
and 255 with codes 4 and 0 (cause 2), and entries 1 and 255 at a group step (cause 3). Before each trial
``REJECT_ZONE`` holds an older rejection of cause 2 with the entry's bits inverted, so a kept value is told from a
stale one.

The bad input ``tests/cases/reject_clear_wins.patch``, applied to the patched copy, lets the clearing write win over
a rejection in its cycle in ``STATUS.zone_reject`` and in ``REJECT_ZONE`` alike. ``make eco-unit-bad`` runs the unit
bench on a copy with it and passes only when both simulators report a mismatch in the write's cycle for each
register. Both give 17 mismatches in 63 trials, all with the event in the write's cycle: 8 on ``REJECT_ZONE`` and 9
on ``STATUS``. The same copy passes every run of the revision 2 bench in sign-off's bench check, where its
same-cycle sweep clears both registers from step 5 instead of step 8.

Weaknesses of the unit bench:

* The events are placed against the edge of the acknowledge and of the ``CONTROL`` update, which no port shows for
  ``STATUS`` or ``REJECT_ZONE``. A bank that took a write to one of them a cycle before the acknowledge and let the
  clearing write win there would pass, because its own cycle would then be the one that the bench takes for the
  cycle before.
* Entry and cause follow the bank's inputs as the plan defines them (Revision 2 by ECO, Logic): ``event_pulse`` for
  entry 0, ``group_step_pulse`` for cause 3, and otherwise the candidate's code. The unit bench does not check that
  the scheduler drives these inputs in the cycle of ``zone_reject_pulse``. The runs at the pins cover that.
* Only the bank's RTL is simulated, and sign-off's coverage and mutants do not count the unit bench.
* Neither the datapath soft reset nor ``rst_n`` is applied during a trial.

Revision 3
----------

Release 1.3 is checked by the model and testbench of revision 3, which ``eco/bench_rev3.patch`` makes on top of
revision 2's in the copy under ``build/metal/src`` (``make metal-src``). They were written from the specification by
someone who did not write the RTL change. The model records a rejection only while the held cause reads 0, and the
bench takes the new ``ID`` from it. The eight runs stay as they are, with these changes:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - Revision 3 checks
   * - ``zones``
     - After the event whose entry 8 has an invalid code, 0x308 from the earlier event is kept. A clearing write
       comes before the invalid entry 0, so 0x100 is still seen, and 0x100 is then kept through the rounding event.
       The sequence of five events reads the register after each: three rejections without a clear read 0x202 each
       time, a clear written with data 0x202 reads 0, and two more rejections read 0x301 twice. ``STATUS`` reads 2
       after each and is cleared each time. The first three events are then repeated after a clear with no read
       between them, and a single read must give 0x202. The held sweep must read 0x101 at every step.
   * - ``spi``, ``workload``, ``shift``
     - The new ``ID``.

The unit bench of the register bank runs every trial of the table under Register bank alone twice, once with
``REJECT_ZONE`` empty and once holding ``{cause 2, ~entry}``. With a write to ``REJECT_ZONE`` a rejection a cycle
before leaves 0 and a rejection in the write's cycle or after leaves the new one, full or empty. With a write to
``STATUS`` or no write, it leaves the held value when full and the new one when empty. Two more kinds of trial are
added: for each of the eight rejections, a second rejection leaves the first, and after a clear the next is recorded
and kept against a later one, with held causes 1, 2 and 3; and the datapath soft reset clears a held rejection, holds
the register at 0 while set, and lets the next rejection in. That makes 120 trials. ``make metal-unit`` runs it in
Verilator and the four-state simulator.

Bad inputs, all in CI:

* ``tests/cases/reject_latest_kept.patch`` goes back to revision 2's rule and keeps the new ``ID``. ``make
  metal-bench-bad`` runs the ``zones`` run on it in Verilator and passes only when it fails on the register after
  rejections 1, 2 and 4 of the sequence: it reports 11 mismatches. The unit bench also fails on it (40 mismatches in
  120 trials in both simulators).
* ``tests/cases/reject_held_overwritten.patch`` lets a rejection overwrite a held one when it comes in the cycle of a
  write to any register. ``make metal-unit-bad`` passes only when both simulators report it for a write to
  ``STATUS``: 8 mismatches in 120 trials. ``make metal-bench-held-bad`` runs ``zones`` on it and passes only when
  the held sweep fails, but not at its step after the rejection's cycle. It fails at steps 5, 6 and 7 alone (3
  mismatches), the steps that the probe placed in the rejection's cycle.
* ``tests/cases/reject_kept_until_read.patch`` lets later rejections replace a held one until ``REJECT_ZONE`` is
  read. ``make metal-bench-unread-bad`` runs ``zones`` on it and passes only when the single read after the
  three rejections with no read between them fails.

Two more bad copies were tried once by hand and are not kept as cases: the clearing write wins over a same-cycle
rejection when one is held (the unit bench fails with 8 mismatches, and so does ``zones``, whose sweep then clears
``REJECT_ZONE`` a step before ``STATUS``), and the clearing write is lost when a rejection arrives while one is held
(the unit bench fails with 8 mismatches; the chip bench was not run on it).

Sign-off's bench, coverage and mutants run on the revision 3 copy (run 019). The bench passed, coverage was 100% of
lines and 98.7% of branches, and the mutants were caught 26 of 30, with the same four survivors as revision 1, and 20
of 20 in the control draw. None of the 30 fell on the changed load condition of ``REJECT_ZONE``; the three in the
register bank were caught.

Known weaknesses of the revision 3 bench:

* The held sweep covers one other register (``START_PHASE3``) and one pair of rejections, and finds the
  rejection's cycle through the same-cycle sweep's step, so it relies on that sweep passing first.
* The clearing sweep of ``zones`` starts with ``REJECT_ZONE`` empty and holds 0x301 at every later step, so it cannot
  tell a rejection recorded in the write's cycle from one simply kept. It does see a clearing write that wins when
  a rejection is held, through its comparison with ``STATUS``.
* One event rejects at most one entry, so the first-rejection rule shows at the pins only across events.
* The bench sets the expected value when an event is queued, not when the rejection comes. That holds because every
  check and clear waits until the input is idle.
* The unit bench does not apply ``rst_n`` to a held rejection, holds only cause 2 in the same-cycle trials, and
  relies on the pulse encoding of revision 2's scheduler inputs.
* ``make metal-bench-bad`` builds the chip bench without C++ optimization (about 2 minutes against 15), unlike
  sign-off's build.

Release 2.0
-----------

Release 2.0 implements revision 3, so its function is checked by the locked model and bench of revision 3, run on
the 2.0 copy under ``build/lp/src`` (the revision 3 copy with ``eco/rtl_power.patch`` on top). CI runs the bench,
coverage and mutants on it (``make lp-function``), as does the whole sign-off. The gates change no value at the pins,
so the first sign-off of 2.0 ran the bench of revision 3 unchanged. Its mutant score fell short (see Mutants of
release 2.0), and the bench then gained the ``access`` run and the shifts of no cycles in ``shift``.

The patch is held to revision 3 by equivalence rather than by the bench alone:

* ``make power-equiv`` (in CI) proves the revision 3 RTL equal to the netlist that synthesis makes from the patched
  RTL in functional mode (``scan_en`` and ``test_mode`` at 0) and in capture (``test_mode`` at 1, ``scan_en`` at 0), each
  clock gate standing for the enable of its flops.
  Registers are free, and a clock edge at the instant a reset ends is taken not to load (the resets are synchronized
  and their recovery and removal are timed). The layout's own equivalence with the patched RTL is ``make equiv``.
* ``make power-equiv-bad`` (in CI) makes the same proof on the MAC array alone, registers paired, and passes only when
  it fails on a copy whose accumulator gate enable has lost its slot term (``tests/cases/accumulator_enable_short.sed``).
  On the whole chip, a netlist with one gate's enable tied high ran out of the checker's budget after 1,074 s with no
  answer, which fails but proves nothing either way, so the chip-wide bad case is not kept.
* While the patch was written, each unit was proved against its revision 3 file on its own, registers paired: the MAC
  array, zone scheduler, coefficient fetch, mixer and input FIFO in strict mode, and the register bank and framer
  with registers free (their reset term, below, makes a paired proof fail at a reset that ends on a clock edge).
  Bad copies of the coefficient fetch (a tap gate without its continuing term), the register bank (the abort count
  gate without its clear) and the framer (the burst gate without its strobe) each failed (exit 1). A zone gate
  without its zone change term ended with no answer (exit 2), and the bench's ``zones`` and ``schedule`` checks failed
  on it in the four-state simulator.

The register bank's and framer's gates are open while their reset is asserted. The bench runs in Verilator, which
applies an asynchronous reset only where its signal changes, and the synchronized resets start low without a change:
without the term, ``spi`` read 0 for ``ZONES`` and ``IDLE_FLUSH`` after reset, where revision 3 reads 1 and 0x800. In
the four-state simulator the bench passed with and without the term.

The own check ``make clock-gates`` reads the final netlist and the chain list. It fails unless every
``sg13g2_slgcp_1`` has its ``SCE`` on the ``scan_en`` pad's net through buffers or inverter pairs, its clock from
exactly one group mux, and only flops of that group behind it. ``make clock-gates-bad`` passes only when it fails on a
copy with one gate's ``SCE`` tied low and on a copy with one gate's clock moved to the next group's mux.

Known weaknesses of the release 2.0 checks:

* The bench's mutants are drawn from the RTL at large; none is aimed at a gate enable, so a wrong enable that the
  bench misses would be left to the equivalence proofs.
* The unit proofs of the mixer and zone scheduler pair registers only with every register kept (some bits of the
  mixer reach no output) and, for the zone scheduler, with either polarity allowed, so a real fault there ends with
  no answer rather than a difference.
* The proofs cover functional and capture mode. In shift every gate is open by ``SCE``, which the own check and the
  scan shift run cover; capture with gates is not simulated.

Mutants of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

The draw follows the RTL, so the 2.0 copy draws other mutants than revision 3. With the bench of revision 3, runs
021 and 022 caught 25 of 30 (83.3%, against 85%), with one more replaced as proved equivalent, and 19 of 20 of the
control draw. The survivors, and what became of each:

.. list-table::
   :header-rows: 1
   :widths: 6 26 48 20

   * - Mutant
     - Place and change
     - Reason or test
     - Result
   * - 14
     - ``u_group_mux1``, shift clock input inverted
     - Only the shift clock of group 1 changes. On the RTL there are no chains, and in shift the functional logic
       runs as in capture, so no earlier run saw it. The specification clocks every flop on rising ``clk`` edges in
       test mode and lets ``scan_en`` change only while ``clk`` is low and stopped, so a ``scan_en`` pulse there
       must change no flop. The ``shift`` run now compares SPI read frames clocked in capture with and without such
       pulses. With the mutant, group 1 takes an edge at each pulse, the coefficient port answers early, and the
       frames differ.
     - caught by ``shift`` (sign-off's own mutated model, and ``make bench-bad``)
   * - 19
     - ``datapath``, read data multiplexer, condition ``coef_done`` stuck at 1
     - Exactly equivalent. The register bank takes ``mem_rdata`` only when ``mem_done`` is high, and ``mem_done`` is
       ``schedule_done`` or ``coef_done``. With ``schedule_done`` the schedule's word is taken first either way,
       and otherwise ``coef_done`` is high, so both choose the coefficient word. The ``access`` run reads every
       region after every other, which a fault in the region decode does not pass (``make bench-bad``).
     - survives; sign-off's proof ends undecided at its frame limit
   * - 0
     - ``reset_mux``, select of the FIFO read-side reset synchronizer stuck at 1
     - See Mutants above. The ``access`` run now releases ``rst_n`` with ``clk`` at 400 ns and the FIFO full, and
       passes with the mutant, since the input queue is empty then.
     - survives
   * - 5
     - ``in_capture``, one bit of the abort mark's data inverted
     - See Mutants above. The ``access`` run writes an abort mark in place of a second pair with an event start
       right behind it and passes with the mutant: the read side drops the orphan first pair and reads no data from
       the mark.
     - survives
   * - 17
     - ``sync_2ff``, first stage of the read pointer synchronizer never reset
     - See Mutants above. The ``access`` run resets with both FIFO pointers away from zero and passes with the
       mutant, since the stage takes the read pointer (0 in reset) at each ``in_clk`` edge.
     - survives
   * - 94 (control)
     - ``reg_bank``, ``ACCESS_EXECUTE`` in the ``response_load`` condition, bit 0 inverted (compared with
       ``ACCESS_IDLE``)
     - The response then also loads in the execute state when ``mem_done`` is high, with 0 for a memory region. A
       memory request is raised only on leaving the execute state and ends with its answer, so ``mem_done`` is
       never high there. The ``access`` run puts each kind of access behind each other kind and passes with it.
     - survives; the control draw passes with 19 of 20

The survivor of release 1.3's draw, bit 7 of the Q product in ``output_stage``, is drawn on the 2.0 copy too and
proved equivalent by sign-off. Each new check was seen failing on a 2.0 copy with the fault it aims at, and ``make
bench-bad`` (in CI) repeats that: the ``access`` run fails when the abort mark is put off by a pair
(``tests/cases/abort_write_deferred.sed``) and when the coefficient memories also answer schedule accesses
(``tests/cases/coefficient_port_takes_schedule.sed``), and the ``shift`` run fails with group 1's shift clock inverted
(``tests/cases/group1_shift_clock_inverted.sed``). ``errors`` passes on the first copy, and ``spi``, ``zones`` and
``workload`` pass on the second; the other runs were not tried on them. A copy whose register bank serves memory
accesses while the datapath soft reset is set fails ``access`` and ``resets`` alike.

Weaknesses of the new checks:

* The shifts of no cycles see a wrong shift clock only where an extra edge changes an SPI read frame in capture. That
  holds for group 1, whose coefficient port answers the frame, and was seen for it alone; the same fault on groups 0,
  2 and 3 was not tried.
* The ``access`` run's region read-back cannot see mutant 19 or any other change that only acts when no memory
  answers.
* Mutants 0, 5, 17 and 94 are left to the reasoning above; no proof of our own backs it.

The scan pattern through every chain, each bit checked at the cycle the stagger gives it, is not a bench run: the
RTL has no chains. The scan shift simulation of the final netlist (``make scan-shift``, below) makes that check.

Power-up from random values
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``powerup`` run takes ``rst_n`` low from the start, checks the outputs at its end and every register's reset
value, and runs an event. ``make powerup-random`` runs it on the 2.0 copy from random start values for every flop,
memory word and bench variable, once for each of 16 seeds. It is a listed miss and is not in the bench list or CI:
8 of the 16 seeds fail, all for reasons of the simulator rather than the design.

* Seeds 6, 10 and 13: an assertion of the datapath's latency or of the coefficient reads fails at the first
  ``clk`` edge, 5 ns in. The assertions take the random values of the cycle before the reset has acted.
* Seeds 11, 14 and 15: ``out_valid`` and ``out_data`` are not 0 at the end of the 150 ns reset. The simulator takes
  an asynchronous reset only where its signal falls. The framer's reset is synchronized from ``rst_n``, and when
  it starts low it never falls.
* Seeds 1 and 16 (2.0 copy alone; release 1.0's RTL passes them): ``STATUS.abort`` and ``ABORT_COUNT`` are set after
  reset, or an event loses its rows. The likely cause, not traced further, is the FIFO read pointer. It sits behind a
  clock gate whose enable holds no reset term, so when its synchronized reset starts low, the pointer keeps its
  random value and the FIFO appears to hold entries.

A trial at 45f9465 in the four-state simulator, with its random two-state start on every ``kleve_core`` instance
(seed 1), failed too: ``spi_miso`` was 1 at the end of the reset. The likely cause is the same edge-only reset; it was
not traced, and the trial is not a make target.

In silicon these resets are levels and clear every flop. An earlier form of the run, with ``rst_n`` high at the
start for 2 us of random input and then the shortest ``rst_n``, also failed on some seeds, with the same assertions
and the SPI frame logic's random start values. The SPI frame logic needs an empty frame after
reset for the same reason, so the run sends one, where silicon needs none. Gate-level runs from three random starts
and from all ones are sign-off's ``gatesim`` check, on the synthesized and the final netlist.

Release 2.1
-----------

Release 2.1 mends three faults of the RTL (plan, section Release 2.1), each with a check that failed on the RTL
before the mend and passes after it. All three checks run on every copy: release 1.0's repaired RTL, the revision 2
and 3 copies and the 2.1 copy.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Fault
     - Check
     - On the RTL of 5fa878c (1.0 and 2.0), Verilator
   * - first bit on the burst from row 65,536
     - ``long``, and the output checker's rule for the first bit, taken from the rows delivered
     - ``long`` fails: "first bit 1 on a burst from row 65536 (H2 0)"
   * - one-group events at the full port rate
     - ``rate``
     - ``rate`` fails after an abort in the one-group series: the 40-group event's burst carries an earlier event's
       number ("event 28: final burst ends at row 7, the event has 0 rows")
   * - a macro input moved by a reset between clock edges
     - the SRAM models' pin check, and the memory writes with ``rst_n`` at the end of ``resets``
     - ``access``, ``resets`` and ``shift`` fail in the pin check (the schedule memory's pins change 398.688, 7.264
       and 3.636 ns after a rising ``clk`` edge, at an ``rst_n`` fall)

The other runs pass there. ``make bench-bad`` (in CI) repeats each failure on a copy of the 2.1 RTL with the fault
put back: ``long`` with the first bit taken from the row index (``tests/cases/first_bit_from_row_index.sed``),
``rate`` with the end before each event start in a cycle of its own (``tests/cases/end_token_before_start.sed``), and
``resets`` with the schedule memory's address register cleared by the reset itself
(``tests/cases/schedule_address_reset_async.sed``).

Mutants of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

The 2.1 copy draws mostly the mutants of 2.0, since the draw follows each expression's own text. Sign-off's check
of the 2.1 copy (its ``--only mutants`` run at 2d80c67 and runs 026 to 029) caught 25 of 30
(83.3%, against 85%) and 18 of 20 of the control draw. The survivors:

.. list-table::
   :header-rows: 1
   :widths: 6 26 48 20

   * - Mutant
     - Place and change
     - Reason
     - Result
   * - 0, 5, 17, 19
     - those of release 2.0
     - See Mutants of release 2.0.
     - survive
   * - 1
     - ``output_stage``, bit 7 of the Q product inverted ahead of the rounding
     - Exactly equivalent: the rounding adds 2^19, whose bits below 19 are 0, so the inverted bit makes no carry,
       and the shift by 20 drops it. Sign-off proved it and drew another in its place in runs 021 to 025; on the
       2.1 copy its proof stops at the frame limit ("No output failed in 7 frames"), undecided. ``make
       mutant-equiv`` proves the unit with this change equal to the 2.1 copy's (exit 0), and ``make
       mutant-equiv-bad`` sees the same proof fail with bit 20 inverted (exit 1); both run in CI. A mutant run
       with ``patience = 4`` gave its proof the same command and CPU limit and the same undecided end.
     - survives at sign-off; open as a tool row in ``signoff/pending``
   * - 94 (control)
     - ``reg_bank``, ``ACCESS_EXECUTE`` in the ``response_load`` condition
     - See Mutants of release 2.0.
     - survives
   * - 108 (control)
     - ``zone_scheduler``, ``event_running`` set instead of cleared by a token
     - After an abort or the input soft reset ``event_running`` stays set. The scheduler then gives an end token
       in every cycle of an input soft reset and another on the next event start; but no group of that event
       comes after its end (capture drops until the next event
       start), and the extra ends reach the framer with no rows behind them, which queue nothing. They would
       queue rows only while eight ended events wait, which the port can't reach (Not covered above).
     - survives; the control draw passes with 18 of 20

Known weaknesses of the release 2.1 checks:

* ``long`` simulates 10.5 ms, which takes the runs of the 2.1 copy past the 40 s budget (48.8 s in sign-off's build in run 026, 48 s in run 028);
  sign-off notes that this makes its gate-level and mutant runs slower.
* On the RTL of 5fa878c and on ``tests/cases/schedule_address_reset_async.sed`` the pin check fails at the first
  ``rst_n`` of ``resets`` in mid-traffic (36.6 us), before the memory writes at the end of the run. The memory writes
  alone were measured with a scratch copy of the bench that starts ``resets`` at them (not committed; the committed
  bench always runs the whole sequence). On the RTL of 5fa878c the pin check fails at the first trial, where
  ``rst_n`` clears the schedule memory's held address (0xAD) while the macro is idle. On the 2.1 RTL all 24 trials
  pass; the delays of trials 3 and 4 put ``rst_n`` 0.29 ns before the schedule memory's write edge (the word keeps
  its old value) and 5.4 ns after coefficient memory 0's (the new value), and the others fall before the write's
  edge (trials 0 to 2, old value) or after it (5 to 23, new value).
* The pin check sees a change away from a rising edge in zero-delay simulation. It does not see a change that a
  reset makes at a clock edge in the same cycle as a write, nor a reset that falls inside a flop's setup window;
  release 2.2's ``skew`` run models the second.
* ``rate`` runs its back-to-back one-group series with one zone; only its series of one- and two-group events runs
  with two zones, where every event start also fetches a candidate zone.

Release 2.2
-----------

Release 2.2 mends one more fault (plan, section Release 2.2): an ``rst_n`` that falls at the clock edge that
registers an SPI memory write could still write another word, since the registers in front of the macros and the
state that decides them took an asynchronously asserted reset each at its own time. Zero-delay simulation shows the
fault only with the skew of the reset nets modelled, which the ``skew`` run does.

The model applies to the two resets of the write path, the datapath's (``datapath_rst_n``) and the register bank
access sequence's (``access_rst_n``). Each net is forced to a copy of its driver, computed from the synchronizer's
last flop, whose falls come 0.4 ns late. A register on an early branch is forced to its reset value at an edge where
its driver was already low before the edge but its net was still high, as if the reset had reached it 0.4 ns sooner;
the force takes effect after the macros have sampled, as a clock edge's would, and is released at the first edge
after its net falls. The three configurations are:

* A, the address registers early: both nets late, the schedule and coefficient memories' address registers early,
* B, the other way round: both nets late, the enables of both units early and the addresses late,
* C, the access sequence early: only the datapath's net late, so the register bank's registers take the reset
  before the datapath's.

In each, ``rst_n`` falls 0.2 ns before the k-th rising ``clk`` edge after the last bit of a write frame, for k = 1 to
24, on word 255 of the schedule memory and of one coefficient set (set 0 or 1 by k and the configuration), and is
low for 100 ns. Word 255 must then read its old or its new value and word 0, written before, its own. Where a
driver falls only at clock edges, as in release 2.2, the late copy is back low long before the next edge and no
register is forced.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - RTL
     - ``skew`` in Verilator
   * - 2.2 copy (``make bench-skew``)
     - passes: 0 mismatches in each configuration, no early reset forced, 1,930 us simulated
   * - release 2.1 (3c900f3), with the bench's names of the access net mapped onto the core reset (2.1 has no
       access reset) and the operation data and address registers added as early registers in C; a scratch copy,
       not committed
     - fails in A at edge 5: "memory region 1 word 0x00, address registers early, rst_n 0.2 ns before edge 5:
       expected 5bc383a8ad803c17, got 9d8b02eafa06a81a", and the same for coefficient set 1; B and C pass
   * - 2.2 copy with both synchronizers asserting asynchronously again
       (``tests/cases/datapath_reset_unclocked.sed``, in ``make bench-bad``)
     - fails with the same two lines

In A the schedule macro writes entry 255's new word into entry 0: the enables take the write at the edge while the
address register, on the early branch, takes the reset. The run also passed in the four-state simulator on the 2.2
copy and on release 1.0's repaired RTL, and failed there on the two bad copies at the same edges.

Sign-off's mutant check of the 2.2 copy (run 030) caught 25 of 30 and 18 of 20 of the control draw. The survivors are
those of release 2.1 under the draw's new numbers: 0, 1, 5, 19 and 21 (17 and 19 in 2.1's draw), and control 94 and
108; mutant 1's proof again stopped undecided at its frame limit (section Mutants of release 2.1).

Known weaknesses of the ``skew`` run:

* On release 2.2 the early-register half of the model never acts, so a pass there shows that the write path's
  resets fall only at clock edges and that a skew of 0.4 ns moves no register to another edge, not more.
* Both bad copies fail in configuration A at edge 5 alone; B and C never failed on them. Each coefficient set sees
  only half the edges in a configuration, so set 0 is never reset at edge 5 in A.
* One skew (0.4 ns) and one lead (0.2 ns) only; a reset pulse shorter than the skew would be modelled wrongly.
* The run is not among sign-off's runs, so sign-off's coverage and mutant checks don't count it.

Own checks
----------

Some targets of the specification are not measured by sign-off, so checks of our own cover them on the final layout.
``make own-checks`` runs all of them on the final layout of release 1.3 (``build/metal/final``, with release 1.1's
chain list) as it stands, or of an earlier release with ``RELEASE=1.2`` (``build/spare/final``), ``RELEASE=1.1``
(``build/eco/final``, with the chain list that the ECO wrote) or ``RELEASE=1.0`` (``build/flow/final``, with the
chain list of the stitching stage), and fails if any of them fails or cannot run. For releases 1.2 and 1.3 it also
runs the floorplan check on the final DEF, and for release 1.3 the GDS layer comparison below. ``make
own-checks-bad`` runs each on its bad input from ``tests/cases`` and passes only when each fails in the way listed
below. Both write their logs under ``build/metal/own`` (or ``build/spare/own``, ``build/eco/own``,
``build/flow/own``). A whole run takes a few minutes on four cores, most of it to build the Verilator model and to
compare the GDS.

No constraint file sets ``set_max_transition -clock_path``, so there is no clock-pin slew check. Slew on every pin is
left to sign-off's electrical check against the library limits.

Scan shift
~~~~~~~~~~

``tb/scan/tb_scan_shift.sv`` shifts patterns through every chain of the final netlist. It runs twice:

* ``make scan-shift`` runs ``scripts/scan_shift.sh``, which simulates it in Verilator. The cells are zero-delay
  models that the synthesis program writes from the Liberty functions, and the pads and the clock gate, which have
  no Liberty function, take the bench's models in ``tb/kit_cell_models.v``. The run is made from two random start states, and
  a bit that depends on the start state differs between them.
* ``make scan-shift-fourstate`` runs it in the four-state simulator with the kit's own cell models and without their
  specify blocks, so every register starts unknown and an unknown bit at ``out_data`` is seen as such.

Both take the kit's SRAM models and read the chain lengths from ``chains.txt``. The bench does this:

* ``rst_n`` is low while ``test_mode`` rises, ``scan_en`` rises with ``clk`` stopped low, four clock pulses follow in
  reset, and ``rst_n`` then stays high.
* ``clk`` runs at 40 ns for about 2,000 cycles. Inputs change 4 ns after each falling edge and ``out_data`` is
  strobed 8 ns before each rising edge.
* The inputs outside the chains (``in_data[15:8]``, the SPI pins and ``in_clk``) take random values in every
  cycle. Many of them reach D pins of scan flops, and ``in_data[7:0]`` reach the D pins of the capture registers as
  well as the chain heads, so a flop that loaded its D input while shifting would corrupt its chain.
* Each chain takes 640 cycles of alternating data (in opposite phase on neighbouring chains), a single one in
  zeros at a cycle of its own, and 640 pseudo-random bits from a seed of its own, followed by zeros.
* Each bit must come out at ``out_data[k]`` exactly L cycles after it went in at ``in_data[k]``, where L is the
  number of flops that ``chains.txt`` lists for chain k. Lockup latches add no cycle. One mismatch or one unknown
  bit fails the run.
* It prints the delay that best fits each chain's output beside the chain's length.

The script also fails if a flop or latch of ``chains.txt`` is missing from the netlist.

The Verilator run was seen to fail on ``tests/cases/scan_flop_without_scan_enable.sed``, which ties ``SCE`` of the
capture register ``rise_word[12]`` to 0, so that the flop loads its D input while shifting. On the layout of run 013
chain 2, which holds it, showed 711 and 694 mismatches from the two start states, and the other chains none. An earlier
version of this input tied ``SCE`` of the output stage's ``event_start`` register instead. With the chain order of
run 013 that flop follows the register that drives its D input, so it loaded the same bit either way and the run
passed. A bad input for this check must load a D input that differs from the scan input.
The four-state run was seen to fail
on ``tests/cases/scan_data_unknown.sed``, which feeds an unknown value to ``SCD`` of the ``out_valid`` register.
All 1,378 bits of chain 4, which holds it, came out unknown.

It does not check:

* timing of the chains, the stagger and the lockup latches, since the run has zero delay (sign-off times shift mode,
  and the layout figures below cover the stagger),
* the first L strobes of each chain, which show what reset left and include flops without a reset,
* capture mode.

Timing exceptions inside one clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift constraints hold three exceptions inside the shift clock. Each rests on the scan flop's function (with
``SCE`` at 1 the flop loads ``SCD``, whatever its D input does) and on the scan shift run above as its assertion.

* Hold is not checked on functional paths from one flop group into the D pins of a later group. The later group's
  edge comes one to three delay steps after the launch, and the D pin is not loaded while shifting.
* The paths from the functional data inputs into D pins are false, for the same reason. The run drives every such
  input at random and finds every chain bit in place.
* The paths to the outputs outside the chains are false, since the tester does not strobe them while shifting (the
  interface specification, section Test mode).
* In release 2.0, hold is not checked on functional paths from one flop group into the enables of a later group's
  register clock gates. With ``SCE`` at 1 the gate passes every edge whatever its enable does; the own check
  ``clock-gates`` shows on the final netlist that every gate's ``SCE`` comes from the ``scan_en`` pad through buffers
  or inverter pairs alone, and the scan shift run finds every chain bit in place behind the 72 gates.

The functional constraints have no multicycle path and one false path inside one clock, in
``constraints/func_signoff.sdc``, which sign-off and the fill timing check read after ``func.sdc``: the scan data pin
of the ``out_clk`` register. The chains enter that register from ``out_valid`` (on ``clk_half``), and it is clocked
by the falling ``clk`` edge, so the hop is a half-cycle path. The kit's Liberty gives the setup and hold checks of
``SCD`` no condition on ``SCE``, so the timer timed the hop in functional mode with ``scan_en`` held at 0, where it
carries nothing.

* The proof is the equivalence of the netlist with the RTL at ``scan_en`` and ``test_mode`` 0, since the RTL has no
  scan path: sign-off's ``equiv`` check on the final netlist, and ``make equiv`` (in CI) on the stitched netlist.
* ``make equiv-bad`` (in CI) ties that register's ``SCE`` high in the stitched netlist, so that it loads ``SCD`` in
  functional mode, and passes only when the functional job fails. It failed with the difference at ``out_clk`` and
  the register named, in 152 s.
* The shift mode times the hop, as it times every chain. The layout flow reads ``func.sdc`` alone, so it still
  repaired that path; release 2.1's layout was built so, and the exception changed no cell of it.

Sign-off's exceptions check does not list this path among those that need the project's proof. The other
functional exceptions are the bounds on the asynchronous reset and on the crossings between clocks.

Chain ends
~~~~~~~~~~

``make check-chain-ends`` (in CI) holds the first and last flop of every chain in ``chains.txt`` to the sign-off's list
of registers clocked apart, so that list never drifts from the stitch. It was seen to fail on a chain list with chain
0's first flop removed (``tests/cases/chain_ends_moved.sed``), with two differences, and it also failed on the chains
of run 007, whose ends were chosen by distance.

GDS layers of a metal-only release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make gds-diff`` (``scripts/gds_layer_diff.py``) compares the GDS of release 1.3 with release 1.2's, layer and
datatype by layer and datatype, fill and seal ring included, with the kit's layer names. It first compares each
cell's own shapes and its placements of other cells, and XORs every layer where anything differs over the whole die;
the XOR decides. It lists each differing layer with its XOR area, polygon and text counts and the box of the
differences, and fails if a layer outside Metal1 to Metal5 and Via1 to Via4 differs, or if a file is missing,
empty or cut short. ``make gds-diff-bad`` moves the logic cell nearest the die centre one site (0.48 um) in a copy
of release 1.2's GDS and passes only when the check fails and names Activ, GatPoly and Cont. On that copy it named
Activ, GatPoly, Cont and pSD. A flat XOR of every layer gave the same layers and figures as the screened one on
three pairs of files.

It compares only merged geometry under the top cell: not GDS properties, cell names or text sizes. Allowing a metal
allows its text and fill datatypes too.

Timing with the metal fill
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts the routed DEF, which holds no fill, while the GDS carries the project's Metal1 to Metal5 fill at
0.5 um from signal metal and the kit's top-metal fill. ``make fill-timing`` (part of ``make signoff``) reads every
fill box of the final GDS, adds the boxes to the DEF as shapes of a grounded net in OpenROAD, and extracts with the
kit's rules once without and once with them. It then times each mode at the slow and fast corners with both, one
mode, corner and SPEF a session, with the flow's Liberty, and fails on any negative slack with the fill. Grounded
fill takes the full capacitance of every wire beside, above and below it, while real fill floats, so the figures
bound the effect from above. It was seen to fail on a layer map that matches no fill
(``tests/cases/fill_layers_unmatched.txt``) and on a core period of 3 ns (``tests/cases/core_period_short.sed``),
which ``make fill-timing-bad`` repeats.

Each mode is read with sign-off's list of constraint files, so functional mode takes ``func_signoff.sdc`` too.

It does not check crosstalk, the typical corner, slew and capacitance limits with the fill, or the kit's Activ and
GatPoly fill, which lies below the metals.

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

Spare cells
~~~~~~~~~~~

Release 1.2's spare flops have no clock and belong to no chain, so the floorplan check and the shift group figure
leave out held spares. A spare is held when its name has the ``spare_`` prefix, every input is on a net driven only
by a tielo cell of its own cluster, and its output drives nothing (``scripts/spare_cells.tcl``, which the look-up
uses too). Every other scan flop counts, so a functional flop left out of a chain, or a spare flop that a change wired
in but did not stitch, still fails. On a final layout the floorplan check also reads the stitch's chain list, and
flops that joined a chain later (release 1.1's ten) are taken out of their own group's share balance.
``make floorplan-final`` runs the check on the final DEF; for release 1.1 it fails, since that DEF lists the macros
as placed (finding P11).

``make own-checks-bad`` on release 1.2 also makes two damaged DEFs (``scripts/damage_def.tcl``):

* ``tests/cases/flop_out_of_chain.tcl`` takes the first MAC array flop by name out of its chain: the next flop's
  scan input takes the previous flop's output, and its own scan input is tied low like a spare's. The floorplan check
  must fail with the chains holding one flop fewer than the scan flops, and the scan shift with mismatches.
* ``tests/cases/spare_flop_clocked.tcl`` wires spare flop ``spare_00_00_sdfrbpq_1``'s clock to a register bank leaf.
  The floorplan check must fail with the chains holding one flop fewer than the scan flops.

It does not check:

* setup and hold, slew and capacitance, which sign-off checks with its own extraction at each corner (the figures
  here rest on the flow's extraction, with one set of RC rules at both corners),
* the arrival of the clocks at the lockup latches, the SPI accept latch and the SRAMs in shift,
* ``in_clk`` and ``spi_sclk`` in func, which have no insertion or skew target,
* cells that a repair inserted under another prefix for hold, beyond counting the delay cells among them.
