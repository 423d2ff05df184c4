Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again later by
reading the plan and the requirements against concrete cases. Each row is a fault that a worked case showed, with the
fix that the plan and the specification took and the test or run that covers it. Where a covering run has not been
made yet, the row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A zone with D 4 ends at depth 64 and the next zone has another phase and gain. Windows opened at 52, 56 and 60
       are still open, but read the phase and gain of the new zone, so three outputs per line are wrong at every such
       boundary.
     - Each slot keeps the set, phase, gain and tap count of its window, latched when the window opens.
     - bench run ``zones`` (phase-only, gain-only and set-only boundaries against the model)
   * - R2
     - high
     - An event ends with four windows open and the next event opens a fifth: ten products are due against eight
       slots, and old windows absorb the new event's samples.
     - The event-start mark clears every slot and restarts the rotation; cut-off windows are dropped.
     - bench run ``events`` (events ending at each remainder modulo D, with and without idle time)
   * - R3
     - high
     - One group at depth 1,000 starts on a falling edge and is dropped; depth, NCO and window grid then run one sample
       late for the rest of the event.
     - A framing error, or a group without room for both pairs, aborts the event; an abort mark passes the FIFO.
     - bench run ``errors``
   * - R4
     - high
     - ``rst_n`` is released while ``spi_cs_n`` is high; a synchronizer on ``spi_sclk`` eats the first two edges of the
       first frame, which then writes a wrong address.
     - No synchronizer on ``spi_sclk``; the frame logic is reset while ``spi_cs_n`` is high.
     - bench run ``resets`` (first SPI frame after each reset)
   * - R5
     - medium
     - The datapath soft reset is set at full input rate; the FIFO fills and admits half groups, and after release one
       word in two goes to the wrong line.
     - Either soft reset puts capture in drop mode and flushes both FIFO sides; groups are admitted whole; the
       datapath waits for an event start.
     - bench run ``resets`` (each soft reset in mid-traffic, then the next event)
   * - R6
     - medium
     - In test mode only the synchronizers are bypassed: the SPI frame flops stay in reset with ``spi_cs_n`` high, soft
       reset flops toggle with chain data, and a frame buffer can write a random word on return to func.
     - In test mode every asynchronous reset comes from ``rst_n`` alone, ``rst_n`` is low across ``test_mode`` edges,
       and SRAM enables are low while their domain is in reset.
     - bench run ``shift``; scan shift simulation through every chain of the final netlist with ``spi_cs_n`` and the other functional inputs at random (passed in run 013)
   * - R7
     - medium
     - An SPI read at 20 MHz has 25 ns from its address to its first data bit, against 100 to 150 ns of crossing and
       waiting, so it returns the previous read's data.
     - A read frame carries a dummy byte (400 ns).
     - bench run ``spi`` (reads at 20 MHz with the datapath at full rate)
   * - R8
     - medium
     - With five MAC columns a sample's last product is accumulated at read + 9, over the eight-cycle rule.
     - N_COLUMNS is held to 6 to 8.
     - elaboration check on N_COLUMNS; latency assertion in the RTL, active in every bench run
   * - R9
     - high
     - Eight delay cells a step give 1.87 to 1.92 ns at fast after OCV, under the 2 ns shift-window separation.
     - Eleven cells a step (2.61 ns at fast after OCV).
     - stagger figures of the final layout stage (gaps of 2.16 ns at fast, 5.03 ns at slow in run 004); own stagger check (passed in run 013: 2.15 ns at fast, 5.06 ns at slow)
   * - R10
     - high
     - MISO launched on the falling ``spi_sclk`` edge needs 6.2 ns against the 5.0 ns that a 40% output delay leaves.
     - MISO is launched on the rising edge, one bit ahead.
     - sign-off setup and hold on ``spi_miso``, func, both corners (passed in run 004)
   * - R11
     - medium
     - DDR input hold on the falling ``in_clk`` edge fails by 0.3 to 0.5 ns with a 0.9 ns ``in_clk`` tree, because the
       input pad falls about 0.6 ns slower than it rises.
     - Each ``in_data`` bit passes about 1.2 ns of delay before capture; the SDC states the input transition.
     - sign-off hold on ``in_data``, both corners (passed in run 004)
   * - R12
     - medium
     - Output registers on ``clk`` with ``out_clk`` rising at the next core edge leave 0.59 ns of setup and fail hold
       by 1.7 ns.
     - Output registers on ``clk_half``; ``out_clk`` from a falling-edge register, rising 10.9 ns after each launch.
     - sign-off setup and hold on ``out_data`` and ``out_valid``, both corners (passed in run 004)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - At D 4 the window that closes with sample B-1 shares its slot with the window that opens at B. The output stage
       reads the slot's descriptor after the new window has taken it, and applies the next zone's gain to the last
       output of the old zone on all four lines.
     - The closing window's gain and a last-tap flag travel down the pipeline with its last sample.
     - bench run ``zones`` (gain change at a D 4 boundary)
   * - S2
     - high
     - A host raises ``spi_cs_n`` 25 ns after the last bit of a write; the frame reset clears the request and its data
       before they have crossed into the core.
     - The request toggle and its holding registers are reset by ``rst_n`` alone and stay until the core has taken
       them; ``spi_cs_n`` resets only the bit count and frame state.
     - bench run ``resets`` (``spi_cs_n`` raised 25 ns after a write)
   * - S3
     - medium
     - Capture with ``test_mode`` 1 and ``scan_en`` 0 was undefined: with the group muxes on ``test_mode`` the groups
       capture up to 6.4 ns apart, and short paths between groups take new values.
     - The group muxes select the delay line only while ``scan_en`` is 1, switched with the clock stopped; a capture
       mode is to be timed for hold at both corners.
     - capture-mode constraints; sign-off setup and hold in capture at both corners (passed in run 004)
   * - S4
     - medium
     - A soft reset or a bad second pair cuts a group after lines 0 and 1 were processed; those lines write a pair and
       lines 2 and 3 do not, so every later burst has lines out of step.
     - The datapath reads only whole groups from the FIFO, and a row enters the frame buffers only when line 3 writes
       its pair; incomplete rows are discarded.
     - bench runs ``errors`` and ``resets`` (a group cut by the input soft reset)
   * - S5
     - medium
     - The last rows of an event, fewer than a full burst, had no defined way out: they could wait for the next event
       and be sent with its rows.
     - A short burst with its row count goes out on an idle time, and a final burst with the last bit on an event end or
       abort; bursts never mix events.
     - bench run ``events``
   * - S6
     - high
     - ``rst_n`` pulses low during a long SPI write frame; its release restarts the bit count in mid-frame, so the rest
       of the frame decodes as a new command that can write anything.
     - A frame is accepted only if ``spi_cs_n`` was high after ``rst_n`` last rose.
     - bench run ``resets`` (reset pulse inside a frame)
   * - S7
     - low
     - The plan takes the east edge (20 pads) as the most crowded, but the west edge holds 21 (17 input pads, a core
       pair and an I/O pair), so the ring needs 2,320 um, not 2,240 um.
     - The die side is derived from the west edge.
     - the floorplan script's derivation and the floorplan check

Review of the revision 2 ECO
----------------------------

The plan of the revision 2 ECO (plan, section Revision 2 by ECO) was read before its script was written, against the
specification, the RTL change, the release 1.0 netlist, chain list and layout scripts, and the reference netlist of
the patched RTL. The RTL change itself showed no fault: a bounded proof of the scheduler from reset (40 cycles, free
memory data and FIFO inputs) reached all four causes and failed when the order of ``event_pulse`` and
``group_stepped`` was swapped.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - The gate list decoded address 0x0B and the read of 0x00 with three cells, which cannot hold both decodes. With a
       partial decode a read of ``CONTROL``, ``ZONES`` or ``IDLE_FLUSH`` returns bit 0 cleared and bit 1 set, and
       equivalence fails on response_data bits 0 and 1.
     - A nor4 of op_address[3:0] for 0x00; 64 cells in all, and op_address[3] drives exactly 8 loads.
     - sign-off equivalence of the ECO netlist with the reference (run 015); bench run ``spi`` reads every register
   * - E2
     - high
     - Filling the rows right after legalization leaves no free site for the buffers and diodes of the later repairs,
       and with every start cell locked they either fail to legalize or land far away.
     - The fill comes out once before legalization and goes back after every repair, ahead of the last detailed route.
     - ECO route stage (run 015): check_placement and 0 router violations after the fill
   * - E3
     - medium
     - ``group_stepped`` lies about 450 um from the register bank with 1.3 ns of setup slack on its own paths; the new
       branch would load those paths. Repair was also free to pad hold on any narrow endpoint of the die.
     - A buffer beside the source for far sources with little slack; every start cell and every start net that the
       change does not touch is set dont_touch, so repair can only add cells on the touched nets.
     - ECO stage figures before and after in every mode and corner (run 015)
   * - E4
     - medium
     - The mean of connected cells is undefined for cells joined only to new cells, can fall on an SRAM, and restoring
       "PLACED" after locking would free the 274 fixed pads, macros and I/O fillers.
     - Start places by repeated means, a bounded displacement, and each start cell's own status restored.
     - frozen placement and cells_moved 0 (run 015)
   * - E5
     - medium
     - The shortest chain passes the register bank only by a 540 um link out of a chain head. A cut inside a link
       could split an inverter pair and invert the chain, and a cut after a synchronizer's first stage fails the
       crossing check.
     - The chain is chosen by the nearest group 0 link within the 5% balance; the cut is at the second flop's scan
       input; no cut after a synchronizer's first stage.
     - scan shift through every chain of the ECO netlist (run 015)
   * - E6
     - medium
     - Leaves near the register bank have one free place each; a fixed choice would exceed the fanout limit of 8 or
       pick a leaf of another clock (group 0 also holds the in_clk and spi_sclk flops).
     - Leaves are recounted after each choice and taken only from nets that trace to the register bank's group mux.
     - own clock checks (insertion, skew, stagger) and frozen clock tree (run 015)
   * - E7
     - medium
     - The scheduler's area also holds datapath reset nets, tie nets and inverted scan enable nets, so the nearest net
       by place can carry the wrong reset or polarity.
     - Reset and scan enable nets are taken only where their trace reaches the register bank's source with its polarity.
     - sign-off equivalence (resets) and the scan shift run (run 015)
   * - E8
     - low
     - The nets_rerouted goal has no bound, and nothing bounds removed or resized cells.
     - nets_rerouted is recorded; the ECO's own report counts removed and resized start cells, and the frozen placement
       item fails on any removed cell.
     - ECO route stage report and sign-off goals (run 015)

Review of the spare cells
-------------------------

The plan of the spare cells (plan, section Spare cells) was read before its stage was accepted, against the
release 1.1 layout, a trial release 1.2 layout and the sign-off command's help. The holding scheme itself broke no
check that was run: frozen, goals, constrained, electrical, structure and crossings passed on the trial layout with
spare flops clocked low and held in reset. The findings and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - dont_touch does not hold a net's wires in the detailed router. The trial's first pass left 253 violations and
       the router cleared them by rerouting 173 start nets, 14 of them clock leaf nets.
     - Every start net is special while the tie nets are routed. Spare cells with a start wire on a pin are placed
       again, and only the nets on the pins of the few that find no other place are left to the router. The stage
       reports the rerouted start nets, and sign-off bounds nets_rerouted at the tie nets plus ten.
     - spare stage report and sign-off goals: 4 start nets rerouted, no clock net (run 017)
   * - P2
     - high
     - No cluster has a constant 1 for a later change, and the flow's own rule ties an unused reset high.
     - One tie-high cell in every cluster, as a spare with its output open.
     - ``make spare-find SPARE_TYPE=tiehi`` lists 42 (run 017)
   * - P3
     - high
     - Revision 2's gates were mostly non-inverting. Mapped onto the spare types, one such change needs about 47
       inverters and 20 a21oi, which the ten clusters in the register bank did not hold, and no cluster had a delay
       cell for hold.
     - Five inverters, two a21oi, two mux2 and a delay cell in each control cluster; the capacity claim is cut to one
       change of that size and a smaller one.
     - plan figures from the stage's cluster table (run 017)
   * - P4
     - medium
     - Every tile with any control register got a cluster, one of them for a single scheduler data flop; the
       scheduler's data words counted as control, so the datapath clusters missed the NCO and the FIFO.
     - The scheduler's data words are left out like the framer's, a control tile needs 8 registers, a tile with more
       than 60 gets two clusters, and the stage prints each cluster's registers by unit and each unit's farthest
       register.
     - spare stage report (run 017)
   * - P5
     - medium
     - Nothing says how a used spare flop gets its clock, reset, scan enable and chain link; many leaf nets already
       drive 8 loads.
     - The stage writes each cluster's nearest clock leaf of each group, reset net and scan enable net with room, and
       the plan states the rule and the worst distances.
     - ``spare_access.txt`` of the spare stage (run 017)
   * - P6
     - medium
     - The spares were written as PLACED, the dont_touch marks live only in the database, and no frozen table is
       stated for the next metal-only change.
     - Spare and tie cells are fixed; the plan states that the next change runs no placement or fill and keeps
       ``base_layers`` frozen against release 1.2.
     - spare and tie cells written FIXED in the DEF of run 017
   * - P7
     - medium
     - ``make signoff`` read a checksum file that did not exist, and changes to the Makefile and the own check scripts,
       which releases 1.0 and 1.1 use, started no new sign-off of them.
     - The checksums of both DEFs are committed, and the changed own check (the layout figures) was run again on the
       layouts of 1.0 and 1.1; the floorplan check's change runs in CI on release 1.0's stitched layout.
     - ``make check-release-defs`` and ``make layout-figures`` for 1.0 and 1.1 (run 017); CI
   * - P8
     - low
     - ``make spare-find`` took neither a register's RTL name nor a name with brackets.
     - The cell type after the dollar sign is dropped and brackets are taken literally.
     - ``make spare-find`` with ``u_core.u_framer.half`` and ``start_phase_value[0][0]*``; an unknown name still fails
   * - P9
     - low
     - The floorplan check widened the share balance of every group by the number of flops added after the stitch.
     - Flops added after the stitch are taken out of their own group's and chain's share only.
     - floorplan check on the 1.2 layout (run 017) and on the 1.1 DEF in the working checkout
   * - P10
     - low
     - Wrong area of the datapath cluster, a wrong example name, an undefined register bank area, and comments that
       did not match the code.
     - Corrected in the plan and the stage.
     - plan and stage text
   * - P11
     - medium
     - Found by the floorplan check on release 1.1's final DEF: its seven macros are placed, not fixed, because the
       revision 2 route stage gave every LOCKED start cell back as PLACED (finding E4 had covered only the edit
       stage).
     - The spare stage locks the macros again where they stand; release 1.1 is left as it was signed off.
     - floorplan check on the 1.2 layout (run 017)

Review of the revision 3 metal ECO
----------------------------------

The plan of revision 3 (plan, section Revision 3 by metal ECO) was read before its stage was written, against the
release 1.2 netlist and DEF, the fill scripts and release 1.2's sign-off figures. The planned gates were checked by a
truth table of all 128 cases against the revision 3 rule, which fails on a copy without the clear term (6 cases), and
the ``ID`` bit by a SAT proof on the release 1.2 netlist, which fails on the opposite claim. The findings and their
fixes:

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - high
     - ``zone_reject_pulse`` and ``reject_cause[1]`` have Metal5 wires and Via4 cuts in release 1.2. Routed again on
       Metal2 to Metal4, they lose them, so a plan that keeps Metal5 and Via4 fails its own GDS comparison and
       sign-off's ``layers`` item, and the metal fill changes there too.
     - The change may use Metal1 to Metal5 and Via1 to Via4, with new wires on Metal1 to Metal4 only; ``layers`` keeps
       Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2.
     - the stage's wire report (Metal5 to 0 on exactly those two nets), sign-off ``frozen`` and the GDS comparison
   * - M2
     - medium
     - The planned nor2 and inverter for ``ID`` bit 0 add two gates and about 300 um to the read path of bit 0, the
       tightest changed path (1.32 ns at slow in release 1.2), although revision 1's read data bit is already 1
       during a read of ``ID``.
     - ``eco_read_data0`` takes that bit (``_04184_``) directly; no spare is used for ``ID``.
     - sign-off equivalence against the revision 3 reference, and the stage's slack at ``response_data[0]``
   * - M3
     - medium
     - The slack figures were the flow's, not sign-off's, and the worst changed path was taken to be the one through
       ``first``; the clearing write's path through ``take`` gains more.
     - The plan quotes sign-off's figures of release 1.2 and names the clear path; the stage reports the slack at the
       changed flops in every mode at both corners, before and after.
     - metal stage report
   * - M4
     - low
     - The plan said the 42 tie-high cells are missing from sign-off's netlist; they are listed there, but an
       instance with no connected pin is not counted.
     - Reworded; a copy of release 1.2's DEF with one tie-high driving a net reads 979 added cells.
     - sign-off ``frozen`` on that copy
   * - M5
     - low
     - The bound of 18 rerouted nets had no room for a neighbour that the router moves, and a router or antenna
       violation would have let the stage go on.
     - With M2 the bound is 14, equal to the stage's list; the stage stops on any router or antenna violation.
     - sign-off goals; metal stage report
   * - M6
     - low
     - The new branch of ``reject_cause[0]`` (about 300 um) ends on one nor3 input, with no diode allowed.
     - The stage runs the antenna check after routing and stops on a violation.
     - metal stage report (0 antenna violations)

Review of release 2.0
---------------------

The plan of release 2.0 (plan, section Release 2.0) was read after the first trial layouts and before the release's
sign-off run, against the power patch, the shift constraints, the clock tree stage, the clock gate check, the trial
layouts' stage reports and a power check of a trial layout with all 72 gates. The reviewer re-ran the two tree passes,
the scan shift and a capture-mode equivalence job, and queried arrivals, gate enables and the shift exception. The
findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - medium
     - The trees below the gates are 649 buf_16 of 660 buffers, where the plan says buf_2 to buf_8: the gated pass
       builds them from buf_8 and smaller, and the second pass, for the group trees, resizes them. They take 2.22 mW
       in the trial, about 1 mW more than buf_8 would.
     - The plan says so. Not changed in release 2.0, which meets its power goal without it; a probe with buf_16
       barred around both passes gave no buf_16, gated flops level with the rest and lower skew. Listed as open.
     - open; the probe's tree figures in the run 021 record
   * - P2
     - medium
     - The trial power figure (72.82 mW) came from a layout with sizing for power, which the release leaves out, and
       the shift workload and IR drop were not run for 2.0.
     - Sign-off's power and IR checks in both workloads run on the release layout, and the plan quotes them.
     - run 021
   * - P3
     - low
     - The stagger loop of the tree stage stopped at its cap of 8 buffers before groups 2 and 3, with gaps of 2.12 and
       2.09 ns at fast against its aim of 2.15, and says nothing of it; the forwarded clock balance used all 8 rounds.
     - The final gaps (2.19 ns and more at fast) pass the 2.0 ns limit, which the own check holds. The cap warning is
       listed as open.
     - own check ``stagger``, run 021
   * - P4
     - low
     - The enable budget was taken at fast (0.34 ns). At slow a gate's clock pin leads its flops by 0.37 to 1.02 ns
       (median 0.63), and the zone descriptor gate's enable keeps 0.68 ns of setup slack in the trial layout, not
       the 1.23 ns of the unit's synthesis.
     - The plan gives the slow figures. Every gating check is timed in every mode and corner by sign-off's slack
       check.
     - sign-off ``slack``, run 021
   * - P5
     - low
     - Some gates are open most of the time: the framer's idle timer 100%, the coefficient SRAM address and tap
       registers 72%, the next output word 50%, the FIFO read pointers 36%. The idle timer's gate costs about
       0.1 mW more than it saves.
     - Listed as open: the five cost 0.15 to 0.2 mW in all, and the release meets its goal with them.
     - open; ``make power-breakdown`` gives each gate's duty
   * - P6
     - low
     - The 16 MAC gates sit 314 to 374 um from the centroid of their 80 flops, which span about 300 by 800 um, so
       the subtrees overlap and take 1.47 mW.
     - Listed as open: moving each gate to its flops' centroid after placement was not tried.
     - open
   * - P7
     - low
     - 1,020 of the 1,280 chain links into the accumulators come from a flop behind another gate, so 798 hold buffers
       sit on accumulator scan inputs, and hold buffers rise from 1.74% to 3.37% of the cell area (limit 8%).
     - Listed as open: the stitch could order each group's segment by gate.
     - own check ``hold buffers``, run 021
   * - P8
     - low
     - The plan gave the reset term to the register bank and the framer as if the datapath units' registers needed
       none, though they use the same kind of synchronized reset.
     - The plan and verification plan now say what was seen: the bench read wrong reset values of ``ZONES`` and
       ``IDLE_FLUSH`` without the term, and the other units' gated registers load before their values reach a pin.
       ``make powerup-random`` runs the bench's ``powerup`` run on the 2.0 copy from random start values; 8 of 16
       seeds fail, where the simulator's edge-only reset or the RTL's assertions meet random values (verification
       plan, section Power-up from random values). Listed as a miss.
     - bench on the 2.0 copy (CI ``lp-function``, run 021); ``make powerup-random``, open
   * - P9
     - low
     - Margins eroded against release 1.3: insertion at slow 3.13 ns (2.70), output port setup at slow 1.55 ns
       (2.60), scan-out setup in shift at slow 1.59 ns (2.26), since the chain tails sit behind the queue gates.
     - The README and the run record list them beside release 1.3's figures.
     - run 021
   * - P10
     - low
     - The power patch's equivalence ran in functional mode only, while the plan claims capture behaves as in
       revision 3.
     - ``make power-equiv`` runs a second job with ``test_mode`` at 1 and ``scan_en`` at 0; both pass. A capture
       job on a netlist with one MAC gate's enable tied high ended with no answer after 1,205 s.
     - CI ``power-equiv``
   * - P11
     - high
     - The mutant score of the 2.0 copy's draw is 83.3% against 85%. Besides the three survivors that earlier draws
       also had (the FIFO read-side reset select, the abort mark's data, the read pointer synchronizer's first
       stage), group 1's shift clock inverted (14) and the read data multiplexer's coefficient condition stuck at 1
       (19) survive, and in the control draw the register bank's response load against the execute state (94).
     - The ``shift`` run clocks SPI read frames in capture with and without ``scan_en`` pulses while ``clk`` is
       stopped, which catches 14. The ``access`` run reads back every region after every other, each access kind
       after each other, a write abort with an event start behind it and ``rst_n`` with both FIFO pointers away
       from zero. 19 is exactly equivalent, and 0, 5, 17 and 94 change nothing that a pin can show (verification
       plan, section Mutants of release 2.0).
     - sign-off ``mutants``, runs 023, 024 and 025; ``make bench-bad``
   * - P12
     - medium
     - The chip bench passes a held rejection that is overwritten in the cycle of a write to another register, and
       revision 3's sequence lost revision 2's case of rejections with no read between them.
     - The ``zones`` run of revisions 2 and 3 sweeps a write to ``START_PHASE3`` across a rejection's cycle while
       another rejection is held, and revision 3 repeats three rejections with no read between them.
     - ``make metal-bench-held-bad``, ``make metal-bench-unread-bad`` (CI)
