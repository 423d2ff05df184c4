Kleve-MLD interface
===================

Kleve-MLD takes four interleaved lines of 14-bit RF samples on a DDR input port, mixes each line to baseband with its
own NCO, filters and decimates it in a polyphase filter whose parameters follow a depth profile, and sends I/Q pairs in
line-interleaved bursts on a 16-bit output port. An SPI port gives access to the registers and to the three
configuration memories. This page states what can be seen at the ports, exactly enough to check the chip from the
outside. The numbers below are the ones that the reference model and the testbench use.

Ports
-----

==============  ====  ======  ==========================================================================
Port            Dir   Edge    Function
==============  ====  ======  ==========================================================================
clk             in    north   core clock, 137.5 MHz in functional mode, 25 MHz shift clock in test mode
rst_n           in    north   chip reset, active low, asynchronous assertion
test_mode       in    north   1 selects test mode
scan_en         in    north   1 shifts the scan chains (test mode only)
in_clk          in    west    forwarded input clock, 50 MHz, asynchronous to ``clk``
in_data[15:0]   in    west    input words, one on each ``in_clk`` edge; scan-in on bits 7 to 0 in test mode
out_clk         out   east    forwarded output clock, ``clk`` divided by 2
out_data[15:0]  out   east    output words; scan-out on bits 7 to 0 in test mode
out_valid       out   east    1 while a burst word is on ``out_data``
spi_sclk        in    north   SPI clock, 20 MHz at most, runs only while ``spi_cs_n`` is low
spi_cs_n        in    north   SPI chip select, active low
spi_mosi        in    north   SPI data in
spi_miso        out   north   SPI data out; 0 outside the data phase of a read frame
==============  ====  ======  ==========================================================================

In functional mode ``test_mode`` and ``scan_en`` are held at 0. The pin order is given in the integration notes.

Input port
----------

Word format
~~~~~~~~~~~

=======  =======================================================
Bits     Field
=======  =======================================================
15:14    tag: 00 idle, 01 continuation, 10 group start, 11 event start
13:0     sample, two's complement
=======  =======================================================

The source changes ``in_data`` between 1.0 and 4.0 ns after each ``in_clk`` edge. The word that follows a rising edge
is the rising word of that cycle, and the word that follows the next falling edge is its falling word. The chip
captures the rising word on the falling edge and the falling word on the next rising edge.

Groups and events
~~~~~~~~~~~~~~~~~

A group is four words, the samples of lines 0 to 3 at one depth. It takes two ``in_clk`` cycles:

=========  =================  ==================
Cycle      Rising word        Falling word
=========  =================  ==================
first      line 0, tag 10/11  line 1, tag 01
second     line 2, tag 01     line 3, tag 01
=========  =================  ==================

Tag 11 marks the first group of a receive event (depth 0); tag 10 marks every later group. Between groups the source
sends whole idle cycles, with tag 00 on both words. Idle cycles may appear anywhere between groups, inside an event
too. ``in_clk`` may also stop between groups after at least four idle cycles, with idle words on ``in_data`` until it
runs again. There is no end-of-event mark: an event ends when the next event starts, or when it is aborted.

A group is malformed when a word in it does not have the tag that the table gives, when a rising word has tag 01, or
when a falling word carries a non-idle tag after an idle rising word (a group that starts on a falling edge).

Capture and abort
~~~~~~~~~~~~~~~~~

The input FIFO holds 8 word pairs (16 words). Capture admits a group only when the FIFO has room for both of its
pairs at its first cycle; the datapath reads a group only when both pairs are in the FIFO. Half a group therefore
never reaches the datapath.

Capture starts in drop mode after every reset and drops all words until an event-start group arrives. While an event
is running, a malformed group, or a group that finds no room for both pairs, aborts the event: capture drops the group
and every following word until the next event-start group, which may start in the ``in_clk`` cycle after the one that
broke the rule, and passes an abort mark through the FIFO behind the last
admitted group. When the datapath reads the abort mark, it drops the windows of that event that are still open, ends
the event (see Bursts), sets ``STATUS.abort`` and counts the abort in ``ABORT_COUNT``. A malformed or dropped group
while capture is already in drop mode is not counted. The event start that follows an abort is admitted normally.

The datapath accepts up to 103.1 M samples/s, so the port at its full rate (four lines at 25 MS/s, 100 M words/s) never
fills the FIFO in steady state.

Processing
----------

Depth and zones
~~~~~~~~~~~~~~~

Samples of an event are numbered by depth n = 0, 1, 2, ... from the event-start group; depth is counted modulo 65,536.
The schedule memory holds the depth profile as up to 256 entries:

=======  =====================================================================
Bits     Field
=======  =====================================================================
63:48    start depth of the zone (ignored in entry 0, whose zone starts at 0)
47:16    NCO increment, unsigned, in 2^-32 turn per sample
15:13    decimation code c; the decimation factor is D = 4 + c; codes 5 to 7 are invalid
12:7     polyphase phase index, 0 to 63
6        filter set, 0 or 1
5:0      gain g, unsigned, in steps of 1/8 (8 is unity)
=======  =====================================================================

``ZONES`` sets how many entries are in use (entry 0 to ``ZONES`` - 1); values above 256 act as 256. Zone 0 begins at
depth 0. While zone z runs and z + 1 < ``ZONES``, entry z + 1 is the candidate for the next zone. It is read from the
schedule memory when zone z begins, and rejected at once if its decimation code is invalid or its start depth is not
greater than the start depth of zone z. Otherwise it becomes the running zone at the depth equal to its start depth,
if that is a depth at which a window of zone z opens (the zone's length is a whole number of its output periods), and
is rejected there if not.

A rejected candidate sets ``STATUS.zone_reject``, and zone z runs to the end of the event; no later entry is used in
that event. If entry 0 has an invalid code, no window opens in the event and ``STATUS.zone_reject`` is
set. A candidate whose read is under way when its event ends (by the next event start, an abort or the input soft
reset) is still checked when it arrives, and a rejection then sets ``STATUS.zone_reject`` as well. (An abort mark is taken only after the read is
back.) From revision 2, ``REJECT_ZONE`` also records
which entry was rejected and why (see Registers). The zone change takes effect exactly on the boundary sample, for all four lines.

NCO and mixer
~~~~~~~~~~~~~

Each line l has a 32-bit phase. At depth 0 the phase is ``START_PHASE[l]``; at every later depth the increment of the
zone in force at that depth is added first: p(n) = p(n-1) + inc(n), modulo 2^32. The phase is continuous across zone
boundaries.

The phase index is θ = p[31:22] (10 bits). A quarter-wave table gives

  T(i) = round(32767 * sin(2π (2i + 1) / 2048)),  i = 0 to 255 (rounding half away from zero).

With quadrant q = θ[9:8] and index i = θ[7:0], sin(θ) is T(i), T(255 - i), -T(i) and -T(255 - i) for q = 0 to 3, and
cos(θ) = sin(θ + 256, modulo 1024). A sample x gives the mixed pair, rounded to 18 bits by an arithmetic shift:

  mI(n) = (x * cos(θ) + 1024) >> 11,   mQ(n) = (-(x * sin(θ)) + 1024) >> 11

Windows and filter
~~~~~~~~~~~~~~~~~~

A window of 16 taps opens every D samples of a zone: at depths s, s + D, s + 2D, ... where s is the start depth of the
zone, up to the next accepted boundary. Windows are numbered k = 0, 1, 2, ... from the event start, in the order they
open. Window k takes the filter set, phase index and gain of the zone in which it opens, and keeps them until it
closes, whatever zones it spans. It accumulates, for each line and for I and Q separately,

  A = sum over t = 0 to 15 of h[set][phase][t] * m(o_k + t)

exactly, where o_k is its opening depth. A coefficient memory word at address 4 * phase + j holds taps 4j to 4j + 3,
tap 4j in bits 15:0; coefficients are 16-bit two's complement. The window closes with sample o_k + 15, and the output
is

  y = sat16((A * g + 2^19) >> 20)

with an arithmetic shift and saturation to -32,768 and 32,767. A window that has not received all 16 samples of all four
lines when its event ends or is aborted is dropped. With D of 4 at least, at most four windows are open at a time.

Rows
~~~~

The outputs of window k on lines 0 to 3 form row k of the event. A row enters the frame buffers as a whole: when line 3
writes its pair. An event start, an abort or a reset discards a row that is not complete. Rows are sent in order.

Output port
-----------

``out_data`` and ``out_valid`` change after the rising edge of the internal half-rate clock. ``out_clk`` rises 1.5
core cycles (10.9 ns) after each change, so the receiver samples on the rising edge of ``out_clk``. Data is valid at
least 6.0 ns before that edge and held at least 1.0 ns after it, at 8 pF.

Bursts
~~~~~~

``out_valid`` is 1 for every word of a burst and 0 for at least one word time between bursts. A burst is three header
words followed by its rows; each row is eight words: I then Q of line 0, then lines 1, 2 and 3.

======  ===========================================================================================
Word    Content
======  ===========================================================================================
H0      bits 15:12 = 1010; bit 11 first (holds row 0 of the event); bit 10 last (the event's final burst);
        bit 9 aborted (the event ended by an abort or an input reset; only with last); bits 8:6 = 0;
        bits 5:0 row count, 0 to 32
H1      event number: the value of ``EVENT_COUNT`` before the event started (an event without rows counts too)
H2      index of the burst's first row within the event, modulo 65,536; in a header-only burst, the number of rows
        sent before it
======  ===========================================================================================

Bursts of one event never carry rows of another. The framer starts a burst

* of 32 rows, when 32 rows of the running event are waiting;
* of the rows waiting (1 to 32), when ``IDLE_FLUSH`` core cycles have passed since the last row entered and the
  running event is still open; last is 0;
* when an event ends (the next event start, an abort or an input reset) and the event has produced at least one row:
  bursts of up to 32 rows until its rows are sent, the final one with last set. If no row is left, the final burst
  is a header alone with a row count of 0.

Every burst carries 32 rows except an idle-flush burst and the final burst of an event. Bursts leave in event order,
and a row enters the frame buffers within 0.5 µs of the ``in_clk`` edge that captures the last word of its window.
An event's end reaches the framer within 0.5 µs of the group, the malformed group or the completed ``CONTROL`` write
that ends it, and a burst starts within 40 core cycles once its condition holds and the previous burst has ended. An
event that produces no row sends no burst. The frame buffers hold 256 rows, more than the port ever lets wait at the
rated input; if they do fill, new rows are dropped and ``STATUS.frame_overflow`` is set. Up to eight ended events can
wait to be sent; a ninth sets ``STATUS.close_overflow``, and its rows are then sent with those of the next event.

SPI port
--------

Frames
~~~~~~

The SPI port is a mode 0 slave. ``spi_mosi`` is sampled on the rising edge of ``spi_sclk``, most significant bit first.
``spi_miso`` changes after rising edges and is sampled by the host on the next rising edge. A frame is the bits between
a fall and the following rise of ``spi_cs_n``.

=========  ==========================================================================================
Byte       Content
=========  ==========================================================================================
0          command: bit 7 read (1) or write (0); bits 6:5 region; bits 4:0 ignored
1          address: register number or memory word address
2 to 9     write: data bits 63 to 0
2          read: dummy byte, ignored
3 to 10    read: data bits 63 to 0 on ``spi_miso``; ``spi_mosi`` is ignored after the address byte of a read
=========  ==========================================================================================

Regions are 0 registers, 1 schedule, 2 coefficient set 0 and 3 coefficient set 1. Registers are 32 bits: a write takes
data bits 31:0, a read returns 0 in bits 63:32. A write is carried out only when all 80 bits have arrived; bits after
the last byte are ignored. A read starts after the address byte; the dummy byte gives it 400 ns at 20 MHz to cross into
the core clock domain, wait for a free memory cycle and cross back. ``spi_miso`` gives data bit 63 from the rising edge
that ends the dummy byte and is 0 at all other times.

A write completes in the core within 400 ns of its last bit, whether or not ``spi_cs_n`` rises in the meantime. Frames
follow each other with ``spi_cs_n`` high for at least 50 ns.

Registers
~~~~~~~~~

=======  ============  ======  ==========  =================================================================================
Address  Name          Access  Reset       Content
=======  ============  ======  ==========  =================================================================================
0x00     ID            RO      see below   identification: 0x4B4C4D31, 0x4B4C4D32 or 0x4B4C4D33 in revision 1, 2 or 3
0x01     CONTROL       RW      0           bit 0 input_reset, bit 1 datapath_reset (soft resets, level)
0x02     ZONES         RW      1           bits 8:0 schedule entries in use, 1 to 256; 0 acts as 1
0x03     IDLE_FLUSH    RW      2048        bits 15:0 idle core cycles before waiting rows are sent; 0 never
0x04     START_PHASE0  RW      0           start phase of line 0
0x05     START_PHASE1  RW      0           start phase of line 1
0x06     START_PHASE2  RW      0           start phase of line 2
0x07     START_PHASE3  RW      0           start phase of line 3
0x08     STATUS        RW1C    0           bit 0 abort, bit 1 zone_reject, bit 2 frame_overflow, bit 3 close_overflow
0x09     ABORT_COUNT   RO/W    0           bits 15:0 aborts, saturating at 65,535; any write clears it
0x0A     EVENT_COUNT   RO      0           bits 15:0 events started, modulo 65,536
0x0B     REJECT_ZONE   RO/W    0           from revision 2: bits 7:0 entry, bits 9:8 cause of a rejection; any write clears it
=======  ============  ======  ==========  =================================================================================

Register bits that the table does not name read 0. Reads of other addresses return 0 and writes to them are ignored
(in revision 1 this includes 0x0B). ``STATUS``, ``ABORT_COUNT``, ``EVENT_COUNT`` and ``REJECT_ZONE`` are
cleared by ``rst_n`` and by the datapath soft reset, and stay 0 while it is set; the other registers only by ``rst_n``.
A status event in the same core cycle as the write-one-to-clear of its ``STATUS`` bit leaves the bit set, and an
abort in the same core cycle as a write to ``ABORT_COUNT`` leaves it at 1.

Rejected schedule entries (revisions 2 and 3)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``REJECT_ZONE`` names a schedule entry that was rejected (see Depth and zones) and why. In revision 2 it holds the
latest rejection, and in revision 3 the first one since it was last cleared. In the core cycle in which a rejection
sets ``STATUS.zone_reject``, bits 7:0 take the entry's number and bits 9:8 its cause, if the register records it:

=====  ==========================================================================================================
Cause  Meaning
=====  ==========================================================================================================
0      no rejection since the register was last cleared (bits 7:0 are then 0)
1      invalid decimation code (codes 5 to 7): entry 0 at an event start, or a candidate when it is read; a
       candidate whose code is invalid gives cause 1 even if its start depth is not greater either
2      the candidate's start depth is not greater than the start depth of the running zone (found when it is read)
3      the candidate's start depth is not a depth at which a window of the running zone opens (found at that depth)
=====  ==========================================================================================================

An entry 0 with an invalid code thus reads as entry 0 with cause 1. In revision 2 each rejection overwrites the
register, so after several rejections it holds the last one. In revision 3 a rejection is recorded only while the
cause bits read 0, so the register keeps the first rejection until it is cleared, and later rejections only set
``STATUS.zone_reject``. Any write to ``REJECT_ZONE`` clears it, whatever its data. A rejection in the same core cycle
as the clearing write is recorded in both revisions, whether or not a rejection was held, and the register then holds
that rejection. ``rst_n`` and the datapath soft reset clear it.

Revisions
^^^^^^^^^

========  =======  ==========  ===============================================================================
Revision  Release  ``ID``      Changes
========  =======  ==========  ===============================================================================
1         1.0      0x4B4C4D31  first release
2         1.1      0x4B4C4D32  register ``REJECT_ZONE`` at 0x0B; nothing else changes at the ports or in the
          1.2                  other registers (release 1.2 adds spare cells only)
3         1.3      0x4B4C4D33  ``REJECT_ZONE`` keeps the first rejection since it was last cleared instead of the
          2.0                  latest; nothing else changes (release 2.0 is a new implementation at lower power)
3         2.1      0x4B4C4D33  release 2.0 with three repairs: H0's first bit is set only on the burst that holds
                               row 0, also in events of more than 65,536 rows; events of one group back to back
                               at the port's full rate are taken without an abort; a macro input never changes
                               between clock edges
3         2.2      0x4B4C4D33  release 2.1 with one repair: an ``rst_n`` that falls during an SPI memory write, at
                               any point of the ``clk`` period, changes no other word
========  =======  ==========  ===============================================================================

The host tells the revisions apart by ``ID``. Releases 1.3, 2.0, 2.1 and 2.2 implement the same revision, so no
register tells them apart.

Memories
~~~~~~~~

=========  ======  ============  ===========================================
Region     Words   Word          Use
=========  ======  ============  ===========================================
1          256     64 bits       schedule entries
2          256     64 bits       coefficient set 0: 64 phases of 16 taps
3          256     64 bits       coefficient set 1
=========  ======  ============  ===========================================

The datapath has priority on each memory, and an SPI access takes the next cycle that the datapath leaves free; the
datapath always leaves one within 8 core cycles. Memory contents are not changed by any reset.

Shared resources
~~~~~~~~~~~~~~~~

* Schedule write against a running event: a write to the schedule, ``ZONES`` or a ``START_PHASE`` register completed
  at least 2 µs before the rising ``in_clk`` edge that starts an event-start group applies to that whole event. A
  write completed less than 2 µs before it, or during the event, may apply from any zone of that event on, or only
  from the next event; the order is free, and the host writes the schedule between events.
* Coefficient write against open windows: a tap read after the write completes gets the new value and a tap read
  before it the old one; which taps of open windows are read before is free. The host writes the filter set that the
  running event does not use, or writes between events.
* Frame buffer write against read: a row is read only after it has entered as a whole, and its space is written again
  only after it has been sent.
* Abort during a burst: the burst in progress completes. The rows of the aborted event that had entered are sent, and
  its final burst has last and aborted set.
* SPI access against a reset: see Resets.

Resets
------

======================  ==========  ==============================================================================
Reset                   Minimum     Effect
======================  ==========  ==============================================================================
``rst_n`` low           100 ns      everything: registers to their reset values, capture to drop mode, FIFO
                                    emptied, datapath and framer idle, ``out_valid``, ``out_data``, ``out_clk``
                                    and ``spi_miso`` at 0, SPI frame ignored
CONTROL.input_reset     100 ns      capture to drop mode and held there, FIFO emptied on both sides; the running
                                    event ends as if aborted, but sets no ``STATUS.abort`` and is not counted
CONTROL.datapath_reset  100 ns      as input_reset, and the datapath, frame buffers, framer, event numbering,
                                    ``STATUS`` and the two counters are cleared; a burst in progress is cut off,
                                    ``out_valid`` falls within two word times while ``out_clk`` keeps running;
                                    SPI memory accesses are dropped (a read returns 0) while it is set
``spi_cs_n`` high       50 ns       the SPI frame: bit count and command; not a request already received
======================  ==========  ==============================================================================

``rst_n`` is asserted asynchronously and released through a synchronizer in each clock domain. The outputs go to 0 at
once. The datapath, ``CONTROL`` and the sequence that carries SPI requests to the registers and memories take the
reset within four rising ``clk`` edges after it falls, each all at one edge, so ``clk`` must run while ``rst_n`` is
low. A memory write that the core has taken when ``rst_n`` falls is then made whole or not at all, and no
other word changes. After ``rst_n`` rises, the core accepts an SPI frame whose ``spi_cs_n`` falls at least 50 ns
later. An SPI frame is accepted only if ``spi_cs_n`` was high at some time after ``rst_n`` last rose, so the rest of a
frame that was running across a reset is ignored. A request that the SPI port has received is carried out even if
``spi_cs_n`` rises before it completes. The soft resets are register bits, so each lasts at least one SPI frame, and
each ends when the write that clears it completes. After any reset the datapath waits for an event start. All resets
may overlap.

The input port counts rising ``in_clk`` edges from the end of the last reset that was active: the rise of ``rst_n``
or the completion of the write that clears a soft reset. Capture drops every word launched before the second edge.
It admits an event-start group whose first word is launched after the second edge, provided that the first edge came
at least 8 ns after the end of the reset. A first edge that comes sooner may be missed, and an event start is then
sure to be admitted only after the third edge. An event start that is dropped leaves capture in drop mode, so the rest
of its event is dropped as well. ``in_clk`` need not run during a reset or when it ends. Its edges are then counted
from the first one after the end.

Test mode
---------

With ``test_mode`` at 1 every flop is on a scan chain. Eight chains run from ``in_data[k]`` to ``out_data[k]``
(k = 0 to 7), balanced within 5%. With ``scan_en`` at 1 the chains shift on rising edges of ``clk`` at up to 25 MHz;
inputs are applied up to 8 ns after a falling edge, ``out_data[7:0]`` is valid 8 ns before each rising edge, and
``rst_n`` is held high. With
``scan_en`` at 0 a clock pulse captures. In test mode every flop is clocked on the rising edge of ``clk``, the
``in_clk`` and ``spi_sclk`` domains and the output clock register included, so with ``scan_en`` at 0 the functional
logic runs from ``clk`` alone and ``out_clk`` changes only after rising ``clk`` edges. In test mode every asynchronous reset comes from ``rst_n`` alone, the SRAM
clocks are stopped, and ``rst_n`` must be held low while ``test_mode`` changes. ``scan_en`` changes only while ``clk``
is low and stopped.

``out_clk``, ``out_valid`` and ``out_data[15:8]`` come from flops of the chains. While ``scan_en`` is 1 they change
only after rising ``clk`` edges, but they carry no chain and the tester does not strobe them, so no valid window is
given for them in shift (nor for ``spi_miso``). When every bit of
``in_data[7:0]`` changes at every cycle, ``out_clk`` changes after every rising edge once that data has passed the
longest chain.
