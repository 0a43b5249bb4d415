Design review
=============

The plan was reviewed against the statement of work before design work started, by working concrete cases
through it: area and pad counts against the floorplan, timing budgets across boundaries and corners, the
clock, reset and power plans, and the design's own hazards. A second review of the plan added cases S1 to S3,
and a review of the ranking by 17 maxima that fixes S2 added cases S2.1 to S2.10. A review of the balanced
scan groups of the section Scan, which moved the column maxima control from group 2 to group 0, added cases G1
to G7. It worked from the statement of work and the specification alone, before the RTL changed. A review of
the whole-step register of the section ECO 1, made from the statement of work and the specification before the
patch was written, added cases E1 to E16.
Each row gives the failing case, its severity, the fix, and the test or run that covers it. Bench runs are
named by their ``+test`` argument. The state of every covering test is in the README's results table.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Bits 10 and 11 of codeword 2 fail in rows 0 to 1,023. Every row gets a multi-fail count of 1, the row
       list overflows, and a plan that treats a full list as a verdict calls the region unrepairable. At a
       list threshold of 2, seventeen isolated two-fail codewords never become candidates.
     - high
     - Must-repair lines rank first and are listed first. Lists are built at a multi-fail count of 1. A full
       list keeps its best lines, is rebuilt when it runs out of candidates, and is never a verdict. Under the
       ECC rule one column spare leaves each codeword with one failing bit, so the expected outcome is
       repairable with one spare column, not two.
     - ``full_list`` (case ``r1``), ``review`` (case ``r1b``)
   * - R2
     - Bits 8 to 11 of codeword 3 fail in 16 rows, with 15 isolated two-fail codewords. Columns (3,8) and (3,9)
       look best, are committed, fix nothing, and the region is called unrepairable.
     - high
     - An entry with a count of four or more is row-only: it counts on its row alone and marks the row
       must-repair.
     - ``review`` (case ``r2``)
   * - R3
     - The macros power up random. Table words read as valid, sets read as full, and a good die is reported
       as overflow. A soft reset or a second region starts from leftovers.
     - high
     - A clear pass of 1,024 cycles over all ten macros after every reset, BIST run and verdict, with
       ``fr_ready`` low.
     - gate simulation of every bench run from three random starts and from all ones; ``review`` (two regions
       with a soft reset between them)
   * - R4
     - Bits 8, 9 and 10 of codeword 3 fail in rows 0 to 16 and are reported twice. The repeat of bit 10 raises
       the count to 4, and the region is called unrepairable, though two columns repair it.
     - high
     - A third stored position filters repeats.
     - ``review`` (case ``r4``, every fail sent twice)
   * - R5
     - After a must-repair column is committed, every line in the ranking window drops to 0 while the best line
       is outside it. A pick from the window wastes a spare.
     - medium
     - The window keeps an upper bound on the lines outside it, and a pick is taken only when the window's
       best beats the bound. Otherwise one more pass over the lists is made, as a refill step.
     - ``review`` (case ``r5``); the model checks every pick against the best candidate of both lists
   * - R6
     - When ``scan_en`` changes, a group root that swaps inverted ``scan_clk_a`` for ``scan_clk_a`` changes level,
       so chains 2 and 3 get a stray edge at every hand-over.
     - high
     - In capture, groups 2 and 3 take the falling edge of ``scan_clk_a``, and both scan clocks rest low while
       ``scan_en`` changes.
     - scripts/scan_flush.py on the netlist, with shift, capture and shift again; its bad case
       ``group2_plain_clock`` clocks group 2 from ``scan_clk_a`` itself and fails
   * - R7
     - ``spi_cs_n`` carries chain 1's input in shift and also resets the SPI frame logic, and reset
       synchronizers are scan flip-flops, so shifted data resets flip-flops and a flush fails.
     - high
     - In test mode every asynchronous reset comes from ``rst_n`` through a multiplexer after its
       synchronizer, with the soft-reset and ``spi_cs_n`` terms gated off.
     - scripts/scan_flush.py on the netlist, with patterns that toggle the shared pins
   * - R8
     - A reset synchronizer on ``spi_sclk`` releases the SPI frame logic two bits into the first frame, since that
       clock runs only inside frames.
     - high
     - The frame logic is reset by ``rst_n`` low or ``spi_cs_n`` high and released when ``spi_cs_n`` falls.
     - ``reset_chip``, ``reset_soft``, ``reset_spi``: an SPI access in the first frame after each reset
   * - R9
     - A column count saturated at 255 is decremented by 300 when another column is spared, reads 0 with 300
       multi-fail codewords left, and loses must-repair.
     - medium
     - Column counts are 12 bits, five to a word, and a saturated count is sticky until its line is spared.
     - ``review`` (case ``r9``)
   * - R10
     - Two macro rows of bank, row counter and bank need 2,146 um, so utilization can never reach 52%.
     - medium
     - The row counters join the column counters in the central band.
     - floorplan check in CI; utilization of the first routed run
   * - R11
     - Two records three cycles apart: the second reads at the edge where the first writes.
     - medium
     - ``fr_ready`` is high in alternate cycles, so every transfer falls in a fixed two-cycle slot.
     - ``records`` (three-cycle and random spacing, off-slot offers)
   * - R12
     - A full table of two-position entries sends about 7,950 updates to the column multi-fail macro, so the
       count sweep takes about 16,000 cycles and the queue drain about 34.
     - low
     - Figures corrected in the plan.
     - ``workload`` cycle counts
   * - S1
     - The last bit of an SPI write is sampled, and the master raises ``spi_cs_n`` half a bit later. That resets
       the SPI logic before the core has taken the write, and a toggle request returning to 0 looks like a
       second request.
     - high
     - ``spi_cs_n`` resets only the bit counter and the shift register. The request toggle, its address and
       data, and the core-side detector are reset by ``rst_n`` alone, so a soft reset replays nothing.
     - ``reset_spi`` (``spi_cs_n`` raised right after the 24th bit of a write)
   * - S2
     - A 256-line list whose window lines are all lowered late in the recount sweep, after the last list pass
       read them, makes the pick wait for another pass. The plan called that step contended and left it out of
       the 1,100-cycle limit, and sent the contention flag at commit, before the recount that decides it.
     - medium
     - Only a full update queue makes a step contended, and the flags are sent in a step-end word after the
       drain. The window and its refill pass are replaced by 17 exact maxima (the best listed row and the best
       listed column of each codeword), which every step leaves current for the next pick, so no pick waits
       for a pass over the lists.
     - ``steps``, ``review`` (cases ``late_window_drop`` and ``refill_full_lists``); the model checks every pick
       against the best candidate of both lists
   * - S3
     - A row and a column with the same address and equal counts tie, and no rule decides the pick, so the RTL
       and the model may differ.
     - medium
     - A row is ranked before a column when all else is equal.
     - ``review`` (case ``tie``)
   * - S2.1
     - Rows 5 and 100 to 119 are listed (21 rows), so no slot 31 or above exists. Boundaries left at 0 put
       every row in block 8: the write of row 112 goes to slot 5, slots 13 to 20 are never updated, and step 2
       spares row 112 where the verdict is repairable after one column.
     - high
     - Each boundary has a valid bit, set only when the list holds its slot and cleared by a build. A row's
       block counts only valid boundaries.
     - model tests ``test_short_list_has_no_valid_boundary`` and ``test_every_list_write_finds_its_row``; the
       model checks the slot of every list write of every case
   * - S2.2
     - Only rows 0 and 512 are listed. A pass that paces slot 1 by the group of the last slot it has read
       takes row 512 at about cycle 54, long before its list write at cycle 557, and step 2 spares row 512.
     - high
     - The pass reads ahead into entries that take every list write to their slot until they are used, and
       uses an entry only when its own row's group is released. An RTL assertion fires when a list write hits
       a slot whose word the pass has used in a column step with no hold.
     - the assertion in every bench run; ``steps`` (case ``two_listed_rows``)
   * - S2.3
     - Queue banks served at fixed priority leave one bank's entry behind 200 others in an uncontended column
       step, so its list write lands at cycle 433 and the row pass reads a stale word.
     - high
     - Counter updates states the service order (the four banks of a pair form one queue, served oldest
       first), the bank depth of 10 and the hold at a third entry, and the drain and lag are derived from
       them.
     - ``steps`` (case ``queue_bank_wait``, an uncontended column step that keeps up to eight entries queued
       in each counter pair)
   * - S2.4
     - Rows 0 to 7 fill the column list and rows 8 to 16 hold columns beyond it. Step 17 finds row 16 with no
       spare row left, rebuilds both lists and spares column (15,102). The rebuild is outside the step, which
       the statement of work does not allow.
     - medium
     - A rebuild is part of its step, and Step time derives such a step (at most about 7,800 cycles, 6,292 to
       6,760 in the bench) as an open miss of the 1,100-cycle limit. Rebuilds happen only with an incomplete list, because with complete lists a pick
       whose kind is used up is always must-repair.
     - model tests ``test_rebuild_of_an_incomplete_list_finds_a_must_repair_column`` and
       ``test_used_up_kind_with_complete_lists_needs_no_rebuild``, and the model's assertion at every pick;
       ``full_list`` (a step with a rebuild)
   * - S2.5
     - A column step spares the single-fail bit of a listed row. A queue per counter macro updates only the
       single-fail word and has neither the mark nor the multi-fail count for the row's list word.
     - medium
     - Each counter pair has one queue of four banks, and both macros of a pair are read and written in the
       same cycles, as the RTL has it.
     - every bench run with column steps (``steps``, ``review``, ``workload``)
   * - S2.6
     - The table unit's ports give neither the start group nor the read order of a row step or a column step,
       so its sweep cannot be verified from them.
     - low
     - ``sweep_start_group`` is a port, and a table gives the read order of each sweep kind.
     - every bench run with steps, since a wrong order gives wrong picks
   * - S2.7
     - The row and column passes rank one list entry a cycle, a width of 1 where the statement of work plans
       16 to 48.
     - medium
     - None. Sizing gives the width in the statement of work's terms and lists the departure as open: the
       passes run under the 1,024-cycle sweep, so a wider ranking would add cells without shortening a step.
     - none; open item
   * - S2.8
     - Rows 4a and 4a + 1 are updated by back-to-back read-modify-writes of one counter word. Without a
       bypass the second write restores the first's old lane, and the list word is built from stale counts.
     - medium
     - Counter updates states the forwarding register, and the list word is formed from the forwarded lane.
     - ``review`` (case ``r9``), ``workload``
   * - S2.9
     - The fallback that keeps the column maxima in counter words 448 to 511 writes the new maximum five cycles
       after the next step's first reads.
     - low
     - The fallback is dropped. The maxima are registers.
     - synthesis of the new ranking
   * - S2.10
     - Rows 0 to 9 give start group 255, where no listed row lies, and a kind with no listed row has no last
       address, so the second pass's start slot and thresholds are undefined.
     - low
     - The start slot wraps to slot 0, and each kind has an empty flag in place of its last address.
     - model tests ``test_row_pass_start_wraps_to_slot_zero`` and ``test_thresholds_with_an_empty_kind``;
       ``steps`` (case ``start_slot_wrap``)
   * - G1
     - Capture transfers between groups 0 and 1 and groups 2 and 3, in both directions, with the new crossings
       from ``u_columns`` to the sequencer, the candidate registers and the counter words. No fault: each
       direction has 20 ns for setup against 10 ns in the functional mode, and 20 ns of hold margin. The paths
       from ``u_columns`` to the maxima of codewords 1, 5, 9 and 13 on group 1 become same-edge paths with the
       trees of the functional mode, and macro read data is zero in test mode.
     - none
     - None needed.
     - sign-off slack in capture at the slow and fast corners (run 30)
   * - G2
     - Hold between groups in shift at both corners, register and clock-gate enable paths. No fault: the group
       edges are 10 ns apart, against well under 1 ns of skew between group trees. The counter words on group
       3 now reach ``u_columns`` on group 0 in 10 ns where they had 30 ns, which costs nothing at 25 MHz.
     - none
     - None needed.
     - sign-off slack in shift at the slow and fast corners, the netlist scan flush through all four chains
       (run 30)
   * - G3
     - A clock gate whose registers span two groups. One gate on group 0 for all 16 column maxima would move 384
       flip-flops and leave groups 0, 1 and 3 at 30.0%, 22.7% and 23.2%. The plan has no such gate, because a
       clock gate has one clock, but it did not say so.
     - low
     - The section Scan states that each clock gate drives registers of one group, and that the maxima of each
       codeword have a gate of their own on that codeword's group.
     - the floorplan and scan check, which traces each flip-flop's group from its clock root (run 30)
   * - G4
     - The forwarded clocks, ``fr_rclk`` from the group 0 root and ``res_clk`` from the group 1 root, and the
       3.2 ns left to ``fr_ready`` inside the die. No fault: group 0's arrival is set by its farthest sinks,
       bank 0 and the north and west pad registers, which do not move, and ``res_clk`` is unchanged.
     - none
     - None needed.
     - sign-off port budgets and skew at the port registers; the port-skew check (run 30)
   * - G5
     - Insertion delay with about 330 more sinks on group 0, against 3.5 ns. No fault: group 0's area is
       unchanged, and its sinks (2,068 in run 29) are fewer than the 2,388 that group 2's tree carried in run 28.
     - none
     - None needed.
     - the clock-tree figures of run 29 and the insertion-delay check of run 30
   * - G6
     - Share margins. At 24% to 26% of 8,042 flip-flops a group holds 1,931 to 2,090. The estimate from run
       28's netlist left group 1 (1,954) 23 flip-flops above the floor and group 2 (2,059) 31 below the
       ceiling. Run 29 placed 2,068 on group 0, 22 below the ceiling.
     - low
     - None now. The chains are measured on every placed netlist, and a later change that moves more than about
       20 flip-flops must rebalance groups 1 and 2.
     - the floorplan and scan check's chain shares, in CI and in run 30
   * - G7
     - The specification did not give the roots of the forwarded clocks or the expected chain lengths, so
       cases G4 to G6 could not be checked from it.
     - low
     - The section Scan gives both, with the measured lengths.
     - none; document
   * - E1
     - Step boundaries without a rebuild. A column step from its pick in cycle 2 to its step-end state in cycle 1,089 and its word in cycle 1,090 counts 1,087 cycles in ``whole_count``, and 1,087 + 2 = 1,089 equals the cycle field. A row step gives 363 the same way. No fault.
     - none
     - None needed.
     - WHOLE_STEP checks of the bench runs ``steps`` and ``workload``
   * - E2
     - Step boundaries with a rebuild. A rebuild and a column step of 1,089 cycles count the cycle field plus the rebuild. No fault. The case's figure of 6,434 cycles for the shortest rebuild does not hold for every rebuild: the bench measures 6,178 cycles for a rebuild that ends in the verdict. Bit 12 is set either way.
     - none
     - None needed.
     - WHOLE_STEP checks of ``full_list`` and ``review``
   * - E3
     - First step of a region. The pick-state term counts the first pick cycle P, so the step from P to the word after its step-end state E counts E - P + 2. No fault.
     - none
     - None needed.
     - WHOLE_STEP checks of every run with steps
   * - E4
     - The plan described a first step with a rebuild, which cannot occur. At the first pick every spare is left and an incomplete list holds 256 lines with a multi-fail count of 1 or more, so the pick finds a candidate.
     - low
     - The section ECO 1 says so, and gives the register as the only place where a step with a rebuild is seen whole.
     - none; document
   * - E5
     - A rebuild that ends in the verdict. 300 rows each with one codeword-0 entry at bits 5 and 6: column (0,5) is committed, the next pick finds nothing, and a rebuild of over 6,000 cycles runs before a repairable verdict. No step-end word follows it, so the plan's register read about 1,089.
     - medium
     - In the verdict state the maximum also loads when ``whole_open`` and ``rebuilt`` are set, and the span from the last step-end word to the verdict word counts as a step.
     - WHOLE_STEP check of ``full_list`` (case ``r1_shorted_pair``, the same pattern on 1,024 rows) and ``review`` (case ``r9_shared_columns``); a model test runs the 300-row region
   * - E6
     - Chip reset in mid-step, then a read of 0x0F. The register is reset asynchronously, and the earliest read lands in the clear pass about 32 core cycles later. No fault.
     - none
     - None needed.
     - ``reset_chip``
   * - E7
     - Soft reset in mid-step, then a read. The register is held in reset for four cycles and reads zero at the earliest later read. No fault.
     - none
     - None needed.
     - ``reset_soft``
   * - E8
     - Region start while the register holds 1,089. The record is decoded one edge after the transfer, so the clear lands two or three edges after the pins, and a read in between returns the old value. The plan said zero from the cycle after the start.
     - low
     - The register is cleared by ``ev_start`` at the same edge as the region counters, and the interface row says that an earlier read returns the old value.
     - WHOLE_STEP read after a region start in the bench
   * - E9
     - A read in the cycle in which a step ends gets the old or the new value, never a mix, because the holding register loads 16 bits at one edge. No fault.
     - none
     - None needed.
     - none; the order is free
   * - E10
     - Width. A column over 4,096 codewords with two failing bits each gives a contended step of about 8,500 cycles, so 8,191 is reachable, and the plan contradicted itself on the width.
     - low
     - Kept at 13 bits, saturating at 8,191, where every bit and the saturation are reachable. A wider count would leave its top bit and its saturation unreachable. The section ECO 1 says how the test head reads 8,191.
     - ``full_list`` (case ``full_codeword_index``, 4,096 rows, reads 8,191)
   * - E11
     - Timing. The plan formed the step length as ``whole_count + 2`` ahead of the compare, about 20 to 25 levels with the saturation.
     - low
     - ``whole_count`` restarts at 2, so it holds the length itself and the adder is gone.
     - slack of the ECO's sign-off run
   * - E12
     - Hold in shift on the new links, which join flip-flops of group 2 on one scan clock edge. No fault.
     - none
     - None needed.
     - hold in shift at both corners in the ECO's sign-off run
   * - E13
     - Chain shares with 8,069 flip-flops: limits 1,937 to 2,097, chains of 2,068, 1,954, 2,050 and 1,997. No fault.
     - none
     - None needed.
     - the chain check on the ECO database
   * - E14
     - The cell estimate left out the adder, and the section did not name the new output of ``wp_analysis``.
     - low
     - The adder is gone (E11), and the section names ``stat_whole_step[12:0]``.
     - none; document
   * - E15
     - Table-overflow region, a first pick that finds nothing, BIST and clear passes leave the register as the section states. No fault.
     - none
     - None needed.
     - ``records``, ``bist_pass``
   * - E16
     - The kept items left out the power grid and the scan chain order, so a change to either would pass the frozen check.
     - low
     - The frozen table keeps the wires and vias of the TopMetal layers. No item of the command holds chain order, so the netlist scan flush and the chain check of the ECO database stand for it.
     - the ECO's sign-off run, the scan flush and chain check of its database
