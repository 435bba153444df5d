Design review
=============

The plan was reviewed before design work by three independent reads that had
only the requirements and the plan: one for ordinary operation, one for limits
and mode changes, and one for budgets. Each finding below was shown with a
failing case, and each is covered by a bench run or a flow run, whose result
at the frozen RTL is given with it. A second review of the plan, by reading
alone, gave DR-9 to DR-11 after the RTL was frozen. Their runs are on the RTL
of commit 43b071a, which carries the fix for DR-11. The area recovery of
release 1.1 changed the structure of the matcher, the read scheduler and the
clusterer. One reader who had only the requirements and the changed sections
of the specification worked cases through them before their RTL was written
and gave DR-12 to DR-15. DR-16 was found while the new matcher was checked.
Further sharing in the clusterer, the occlusion unit, the assigner, the SAD
trees and the luma writers followed, and a second reader with the same
brief, given the sections as they then stood, gave DR-17 to DR-24. That
review came after the RTL of those changes had been written and checked
against release 1.0, and each of its findings was a fault of the text, not
of the RTL. Their runs are on the RTL of release 1.1.

Release 1.2 gates the clocks of most register groups (specification,
section Power). One reader who had only the requirements and the five new
subsections, and no RTL, worked six cases through each of them before any
of their RTL was written: east ready low in mid-block, a gap in the vector
stream with a luma stream that runs ahead, a seam between strips, the first
block after a reset of either domain, a register write in mid-strip, and
scan shift through a stopped gate, with the depth-order loop, the cycle
timing and an idle stream. That review gave DR-25 to DR-40: five faults of
the text, eleven questions that the text left open, and no proven fault of
the function. Each question was answered from the RTL as it was then
written, and the text now states the answer. The routed trials of runs 044
to 049 each carry one unit's change on the RTL of release 1.1, and the
bench, the four-state check and the workload on the RTL and the final
netlist passed in each.

A review of release 1.2 gave DR-41, which release 1.3 fixes before it adds
the spare cells.

Release 1.3.1 adds ``LAYER_MODE`` by a metal-only change. One reader who had
only the requirements, the specification and the interface, with the change
as commit c50f288 added it, and no RTL, testbench or model, worked cases of
mode changes, resets and strip boundaries through the text before any of its
RTL was written, and gave DR-42 to DR-57: one serious item (DR-42), nine
minor faults of the text and six questions. DR-42 was a fault of the text
alone: the release 1.3 netlist has the read data register's bits 13:12, with
their input tied low, so the change gives them their select. The text was
corrected for every item before the RTL, and each item names the test or run
that covers it. Every bench run, check and sign-off item named below passed
in the whole sign-off of 1.3.1 (run 081) and its release run (run 082), and
the own checks named passed in both. DR-54's copy window was first made by
``copy_window_tb`` in release 1.4, after those runs.

Release 1.4 lays the 1.3.1 RTL out anew behind release 1.3's chip-facing
abstract, with a new spare mix, drivers at the output pins and a new leaf
slew aim for the clock tree. One reader who had only the requirements, the
changed sections of the specification, the integration notes, the plan
files and the clock tree trials of run 088, and no RTL, testbench or
script, worked cases through the changed plan before the first full run
and gave DR-58 to DR-75: two serious items, eleven minor items and five
questions. The serious items were DR-58, the chip-facing timing that no
check compared with 1.3's, and DR-74, a metal-only change on 1.4 that no
sign-off configuration held to its placement. Each item was answered
before the first full run (run 093, which failed its DRC on a fault of the
port drivers), and each names the check or run that covers it; run 098, the
whole sign-off of release 1.4, passed every one of them.

Release 1.5 adds a 144 MHz grade on the same layout. One reader who had the
requirements, the changed plan of commit 95a2cc2 (specification, section
Speed grades), its constraints, scripts and sign-off configurations, and the
trial's logs, and who ran nothing, read the plan before the first whole run
and gave DR-76 to DR-84: two serious items, five moderate and two minor.
The serious items were DR-76, that nothing ran the 144 MHz sign-off, and
DR-77, that the SRAM clock lead as the tree builder built it inflated the
whole tree. Each item names the change and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Block 4 of strip 1 has its left neighbour in block 27 of strip 0,
       processed about a strip earlier. The eight-entry left register has been
       overwritten, so a pixel whose tie only the left state decides (SADs 100
       and 95, hysteresis 16, foreground chosen on its left) picks the
       background and differs from the model. Nine seams a frame.
     - serious
     - Block 27's column-7 states of each block row are stored in the
       depth-order map (entries 32 to 166) and read when the next strip
       reaches that block row. The first strip of a frame, and the first after
       a core reset, start from the default.
     - Bench run ``+test=seam``: two strips whose seam blocks are edge-band,
       with a tie that only the seam state decides, bit-exact against the
       model, and ``+test=depth_map``, where the seam state decides 429 of
       11,776 records. Both pass.
   * - DR-2
     - Line slots freed by a line number that restarts at each strip: during
       block row 133 the fetch writes the next strip's line 3 into slot 3,
       which still holds line 1059, so rows 133 and 134 read the wrong strip.
     - serious
     - A running line counter that continues across strips and frames gives
       the slot (counter mod 24) and the freeing rule. Each strip keeps its
       own first line for the clamp.
     - Bench run ``+test=short_strips``: consecutive strips of 1, 2, 4 and 5
       block rows at full input rate, with vertical vectors of ±8 and ±7 in
       the last block rows, against the model. Passes.
   * - DR-3
     - A toggle handshake is left out of step by a reset of one domain alone:
       after an odd number of strips both toggles are 1, a core reset clears
       the request only, and every later strip copies stale registers.
     - serious
     - A four-phase request and acknowledge that return to zero, a holding
       register that changes only while the acknowledge is low, and a
       receiver that waits for a settle period and a low acknowledge after
       its reset (specification, Clock-domain crossing).
     - Bench runs ``+test=reset_core`` and ``+test=reset_cfg``: each reset
       alone in mid-handshake and mid-traffic, register writes before and
       after, and a check of the values that the next strip uses. Both pass.
       ``make copy-reset``: resets of either side of both handshakes against
       the request and the acknowledge, at 6.944 and 8.333 ns, passes;
       ``make fault-check`` shows it failing at 6.944 ns with the copy
       receiver's settle period of release 1.5 (run 126).
   * - DR-4
     - Block (r, 10) is edge-band and block (r-1, 10) is not. Entry 10 of the
       depth-order map holds an older row's state, or an unknown value after
       power-up, so ``out_layer`` differs from the model or is unknown.
     - serious
     - An entry is read only where the block that writes it was edge-band,
       which the block's descriptor carries from the clusterer. The first
       block row of a strip and the first strip of a frame take the default
       without reading. The plan's fix (every block writes, blocks that are
       not edge-band write the default) was replaced by this one, which needs
       no extra map writes.
     - Bench run ``+test=diagonal``, and the four-state check after reset
       (``make xcheck``) with no unknown on any control output or on
       ``out_layer``. Both pass.
   * - DR-5
     - Sizing the core from the W = 5 netlist and then raising W toward
       31,000 cells gives (712,700 + 577,296) / 2,253,800 = 57% starting
       utilization, against 53%.
     - serious
     - W is chosen first, and the core is sized from the scan netlist at that
       W.
     - The outline's derivation, which holds 53% +-0.5 points at a re-fix
       (``scripts/outline.py``; 53.09% at the freeze of release 1.1). Since
       DR-41 the CI floorplan check only reports the starting utilization in
       the fixed outline.
   * - DR-6
     - The line-buffer controller starts strip k+1 while the assigner still
       emits rows of strip k, so one register copy gives some unit the wrong
       strip origin or block-row count.
     - minor
     - The copy is taken when a strip enters the line-buffer controller and
       travels with the strip through a two-entry queue.
     - Bench run ``+test=strip_registers``: strip origin, block rows,
       hysteresis and penalty changed between strips of one and two block
       rows. Passes.
   * - DR-7
     - The last block of a row with vector (-58, -8), followed by block 0 of
       the next row with (+58, +8), leaves about 10 cycles of margin, and a
       row that starts at block 16 stalls unless the fetch sends a full-rate
       burst.
     - minor
     - A word is freed once every window that needs it has been loaded into
       its array, which for the two shared lines is one block earlier.
     - Bench run ``+test=row_transition`` with gaps on the luma inputs, which
       must show no stall cycles. It shows none over 11,520 records.
   * - DR-8
     - The west group of the south row is 1013 um and the east group 653 um,
       so the pin gap and the clock pin lie about 180 um east of the core's
       centre.
     - minor
     - The plan states the real position, and the clock runs from the pin to
       a root buffer at the centre of the logic band.
     - The clock tree run, which reports insertion delay and skew at the
       flip-flops and at the SRAMs' clock pins. At the slow corner the tree
       reaches the flip-flops at 1.315 to 1.626 ns and the SRAM clock pins at
       1.293 to 1.499 ns from a root buffer at the centre of the band.

   * - DR-9
     - Block rows r-1 and r each have only block 10 edge-band. After an east
       stall the line buffer is full, so the two blocks run back to back, and
       the second reads entry 10 of the depth-order map before the first has
       written it. It takes row r-2's states, or unwritten contents, and picks
       wrong layers. Dense workloads never show it.
     - serious
     - No change, since the RTL already does this. A block's entries are read
       only after every older block but the one before it has written its own.
       A block right below the one before it takes the front above from the
       loop's last eight results, and block 4 right after the previous strip's
       block 27 of the same row takes the seam state from the column-7
       register. Blocks that are not edge-band write nothing.
     - Bench run ``+test=sparse_edge`` with a sink that opens only once the
       inputs have stopped: 9 blocks ran right after the block above and 3
       block-4 blocks right after block 27, and the front above and the seam
       state decide 392 and 160 of its records. Passes. With either register
       path removed from a copy of the RTL the run fails (run 008).
   * - DR-10
     - A core reset cuts strip 3 in block row 60, and the strip is sent again
       with the same origin. Its seam entries for rows 0 to 59 hold its own
       block 27 states. A first strip with a non-zero origin after power-up,
       and rows 2 and 3 of a four-row strip after a two-row strip, would read
       unwritten entries.
     - serious
     - No change, since the RTL already does this. The seam state is the
       default for the first strip since the core left reset, for ``STRIP_X``
       = 0 and for block rows whose index is not below the previous strip's
       row count. The
       clusterer clears the previous strip's row count and block-27 flags with
       the core reset.
     - Bench runs ``+test=seam_restart`` (a first strip at origin 576 after
       power-up, then a four-row strip after a two-row strip) and
       ``+test=reset_core +case=seam +reset_strip=3
       +second_case=seam_restart`` (reset in strip 3, block row 1), and the
       four-state check with a first strip at origin 1472. All pass. Copies
       of the RTL that keep the seam state across a core reset or drop the
       row-count rule fail them (run 008).
   * - DR-11
     - A reset of the sending side drops the acknowledge, but the receiver
       can still capture on an acknowledge it synchronized before the reset.
       After a core reset the status holding register reloaded one ``clk``
       edge after the reset's release, before the configuration side's
       capture, so ``STATUS`` took the reloaded value or, in silicon, a mix
       of bits. The copy held, since its sender runs on the slower clock.
     - serious
     - The holding registers have no reset, and after a reset a sender keeps
       its register for longer than three cycles of the receiving clock and
       answers no request before it has loaded once.
     - Run 007, ``make handshake-check``: short resets of either domain
       swept around each acknowledge. On the frozen RTL the status direction
       failed in 41 of 1,751 captures and the copy passed. With the fix both
       pass.
   * - DR-12
     - Release 1.1 text, Window reads: the values after an issued line were
       computed from the issued window and written back to that window
       alone, but one issue serves both frames of a layer. With a layer-0
       vector of (+2, +4) at W = 5 the next-frame window would read line
       f + 8 again, row 3 of its array would hold f + 8 for f + 9, every SAD
       from pixel row 2 on would be wrong, and its stale line would hold the
       writers' release point, so the next preload would never complete.
     - serious
     - The text was corrected before the RTL: one unit for each frame, and
       both windows of the issue are written back.
     - All bench runs pass with figures equal to release 1.0's, and a proof
       of the new read scheduler against the 1.0 module at W = 3 (every
       output equal in every cycle, from any input) holds (run 033).
   * - DR-13
     - Release 1.1 text, Window reads: a slot was to be filled only while the
       other held the block in the band. After a core reset both slots are
       empty, so no block would ever be filled and the west port would stay
       stalled.
     - serious
     - The fill rule of release 1.0 is kept (a slot is filled when it is
       empty or being cleared). That preparations never overlap follows
       from the fill spacing, and an immediate assertion checks it.
     - Bench runs ``+test=reset_core`` (two runs) and the first block of every
       run pass, and the proof of run 033 covers resets at any cycle.
   * - DR-14
     - Release 1.1 text, Edge flags: the reads of the 1.0 map were counted as
       five, where the text named six places and the seam flag was a seventh.
     - minor
     - The text counts the reads by kind, and the new structure (row shift
       registers, one look-ahead read that also serves the flag above, the
       seam flags in a shift register) is described.
     - ``make unit-counts``: clusterer 6,611 to 5,120 cells (run 033). Bench
       runs pass with the figures of release 1.0.
   * - DR-15
     - Release 1.1 text, Cycle budgets: with one matcher stage less, the
       pixel position and the layer vectors that go with each SAD pair
       would have to be shortened too, and the depth-order map's schedule
       would have to be timed from the unit's own input.
     - minor (not shown to fail)
     - The text states that the assigner and the occlusion unit take each
       pair by its valid bit and carry position, vectors and map accesses
       from there, so neither needed a change for the shorter pipeline.
     - Every bench run, the four-state check and the alternating-layer run
       are bit-exact against the model (run 033).
   * - DR-16
     - Found in the new matcher: none of the locked bench runs makes a late
       band move (one in a cycle after the column-7 tap, when a staging line
       was late), since the read scheduler issues staging reads first. The
       rule that rows then stand at turn 7 was therefore untested.
     - moderate
     - A unit testbench of the matcher, written from the specification, holds
       back one staging line in three and checks every SAD pair against its
       own model of the arithmetic.
     - ``make matcher-check``: 716 late moves in 300 blocks at W = 3, and
       about as many at W = 5 and 7, all pairs equal. It fails on copies of
       the RTL that turn a moved row by W, drop the late move, or turn while
       waiting (run 033).
   * - DR-17
     - Release 1.1 text, Shared arithmetic: "the missing one enters the next
       adder as a carry" gives a tree of N taps only N - 1 carries. With
       next = prev + 1 on all 15 taps at W = 5 the SAD would read 14 for 15,
       and with SAD1 = 14 the reference switches layer and the design would
       not.
     - serious (text)
     - The RTL already counts every tap's one: the first tap's of a pair is
       the pair adder's carry, the second's is registered with the pair and
       added in its group. The text now says so.
     - Random side-by-side runs of the SAD tree against release 1.0's at
       W = 3 and 5 (5 million cycles each, 0 mismatches; a copy that drops
       one borrow fails), and every bench run bit-exact (run 033).
   * - DR-18
     - Release 1.1 text, assigner: comparing the ones' complement of the
       difference with the bound by ">" is off by one (state (1, 1), penalty
       and hysteresis 0, SAD0 = 0, SAD1 = 1 must switch).
     - moderate (text)
     - The RTL compares the complement with ">=". The text now gives all four
       tests.
     - Random side-by-side run of the assigner against release 1.0's (5
       million cycles, 0 mismatches; a copy with one ">=" made ">" fails),
       and every bench run (run 033).
   * - DR-19
     - Release 1.1 text, Edge flags: at block 27 of row r the look-ahead reads
       block 4 of row r + 1 while that row may still be filling, so a shifted
       flag would be read, and the emitter could wait for a block that is
       never clustered.
     - moderate (text)
     - The look-ahead is read again in every cycle and a flag is used only
       once the engine has passed its block, when its row is complete, as
       the text now states. An assertion compares the flag used with the
       flag's true value.
     - Every bench run and the four-state check with that assertion, and
       100 million cycles of the clusterer against release 1.0's with
       resets in mid-traffic, 0 mismatches (run 033).
   * - DR-20
     - Release 1.1 text, Edge flags: the register of the previous block's flag
       would hold block 26's flag at the row end, so the seam table would
       take it for block 27's.
     - moderate (text)
     - The register is loaded as the emitter leaves each block, block 27
       included, before the row end. An assertion checks it against block
       27's flag at every row end. The text now says so.
     - As DR-19.
   * - DR-21
     - Release 1.1 text: the left flag of block 4 is always 0 after the
       register is cleared at the row end, which would differ from a read of
       block 3.
     - minor (text)
     - Release 1.0 also gives 0 at block 4, whose left neighbour lies in the
       previous strip and is served by the seam state. The text now says so.
     - As DR-19.
   * - DR-22
     - Release 1.1 text, Window reads: the text let a descriptor be held in the
       cycle after a fill, so two fills one cycle apart would need the one
       preparation datapath together.
     - moderate (text)
     - The holding register is empty in the cycle after a fill and reloads at
       its end, so fills are two cycles apart at the earliest. An immediate
       assertion checks that one slot at most is in preparation.
     - Bench runs and the unbounded proof of run 033; a copy that reloads in
       the fill cycle fires the assertion.
   * - DR-23
     - Release 1.1 text, Cycle budgets: it said both that every output is
       unchanged and that records leave a cycle earlier, and it did not
       re-derive the depth-order map's time from fetch to use.
     - minor
     - The text now states the units' behaviour relative to their inputs, and
       that map reads are started by the descriptor, one cycle closer to
       the first pair, with at least 54 cycles left and an assertion on it.
     - Every bench run, ``+test=depth_map`` among them, with the assertion
       (run 033).
   * - DR-24
     - Release 1.1 text: the reset values of the new registers were not
       stated.
     - minor
     - The text now states that a core reset clears them and a configuration
       reset does not reach them, and what the first strip after a reset
       reads.
     - Bench runs ``+test=reset_core`` (two) and ``+test=reset_cfg``, and the
       four-state check (run 033).

   * - DR-25
     - Read scheduler. The table's flip-flop column mixed totals with counts
       per slot and per window, and added up to 469 against the 798 registers
       of the unit.
     - text
     - Separate columns for the flip-flops behind one gate and in all, which
       add up to 798.
     - Text only.
   * - DR-26
     - Read scheduler. The enables of the control, line and address groups
       did not name the strip queue's pop, ``started`` or
       ``band_block_seen``, nor which registers keep a hold select. At a
       seam, block 4 of strip k+1 could have taken the geometry of strip k if
       the control gate stayed shut in the pop cycle.
     - question
     - No fault. A row end taken is a ``held_take`` and every pop is a row
       end taken, so the control gate is open in the pop cycle, and
       ``offset`` loaded on every grant in release 1.1 already. A table now
       gives each register's load condition and what it does otherwise.
     - Bench runs ``+test=seam``, ``+test=seam_restart`` and the chained
       short strips, and the workload, bit-exact on the RTL and the final
       netlist (run 046).
   * - DR-27
     - Read scheduler and line buffer. The tail write of a window's address
       and base may land in a slot that is filled in the same cycle. If the
       release logic read them, the release point would move early and a
       writer could overwrite a line still in use.
     - question
     - No fault. Address and base are read only through a grant, which needs
       the slot's second preparation cycle, and the first preparation cycle
       rewrites both before it. The release and slot logic never reads them.
       The text names their readers.
     - All twelve bench runs and the workload, bit-exact (run 046);
       ``+test=last_line`` of the survivor testbench, which requires each
       block to wait for its last line.
   * - DR-28
     - Read scheduler. No slack was given for the 45-bit compares of the
       change gates or for the grant into the gates' enables.
     - question
     - The routed trial measured the paths into all 29 gate enables.
     - Run 046: at least +1.258 ns of setup at the slow corner (the slot
       change gate) and +0.268 ns of hold at the fast corner.
   * - DR-29
     - Clusterer. Several enables include the cycles in which a value is used
       next, while the hold selects are removed, so the arrival distance,
       member, class, emitter scan and descriptor row groups load in cycles
       in which release 1.1 held. This was argued only for the issue counter.
     - question
     - No fault. A group that release 1.1 held through a select is clocked
       exactly with that select. A group that release 1.1 loaded in every
       cycle is read only under a valid bit set in the cycle after its gate
       was open, and an assertion checks that no neighbour arrives while a
       member is held. The text gives release 1.1's load condition beside
       each enable.
     - Bench, four-state check and workload, bit-exact with 10,097 cycles
       (run 044).
   * - DR-30
     - Clusterer. The flip-flop counts did not add up: 506 gated, 3 free and
       16 removed make 525 against 516.
     - text
     - Counted again: 484 behind new gates, 13 behind the seam table's gate,
       3 free and 16 removed.
     - Text only.
   * - DR-31
     - Clusterer. The last-row test ``row + 1 == rows`` equals ``row == rows
       - 1`` only in 8-bit arithmetic, and differs for ``rows`` = 0, whose
       range was not stated.
     - question
     - The increment is formed in 8 bits, so the test equals release 1.1's
       for every count, 0 included, and the strip queue keeps the count
       between 1 and 135 (0 only after a core reset, before a strip is
       taken). Both facts are now stated.
     - Bench runs with strips of 3 to 12 block rows, the chained short strips
       and ``+test=seam_restart`` (run 044).
   * - DR-32
     - Line buffer. The table gave counts per SRAM, but one row was the total
       over the six SRAMs.
     - text
     - Columns for the flip-flops of one copy and the number of copies.
     - Text only.
   * - DR-33
     - Line buffer. The late write grant now ends at gate enables, with no
       slack figure and no fallback.
     - question
     - The routed trial measured all 27 gates at both corners, and the
       structure of release 1.1 stays the fallback.
     - Run 049: at least +1.771 ns of setup (a buffer entry's gate through
       the write grant) and +0.349 ns of hold (a capture gate from
       ``ref_next_valid``).
   * - DR-34
     - Line buffer. The claim that each buffer entry holds the same value in
       every cycle as in release 1.1 left out entries 2 and 3 beyond the
       count of words held.
     - text
     - Release 1.1 held both entries in the same cycles, and the text now
       says so.
     - Text only.
   * - DR-35
     - Matcher. Each layer has its own sample gate, but the pair, group and
       SAD stages are shared. If the layers could tap in different cycles,
       the second layer's SAD would be formed from a stale sample.
     - question
     - No fault. Both layers tap with the same ``tap_now``, take the same
       load, move and turn, and move their bands only when both staging rows
       are written. The text states it.
     - ``make matcher-check`` (716 late band moves a run) and the bench (run
       047).
   * - DR-36
     - Matcher. The events of the control gate were not defined (which
       loader, whether a turn counts), so the union could not be checked, and
       a seam could hang the block start or tap the wrong band row.
     - question
     - A table gives each control register's loads. One loader per frame
       serves both layers and both loaders share their valid and tail, so one
       frame's line write marks every line write, and a turn changes none of
       these registers.
     - Bench runs ``+test=seam`` and ``+test=seam_restart``, ``make matcher-
       check`` and the workload (run 047).
   * - DR-37
     - Assigner. ``out_ready`` now also reaches three ring slot gates and the
       write pointer of the east queue, against 0.904 ns of slack into the
       head's gate in run 035, with no estimate and no fallback.
     - question
     - A bar of 0.3 ns of setup slack after routing, with release 1.1's ring
       write as the fallback, is now stated.
     - Run 045: 0.793 ns into the gate of slot 2, 0.90 ns into the write
       pointer, 1.045 ns into the head's gate.
   * - DR-38
     - Occlusion unit. The gate of ``context_ready`` opens only with a
       descriptor push or the fetch's last state, and the flag's clear was
       not stated. If it cleared on another event, it would stay high into
       the next block.
     - question
     - No fault. The flag is set in the fetch's last state and cleared only
       when a new descriptor is written into its context, which is a push.
       The text says so.
     - Bench runs ``+test=depth_map`` and ``+test=sparse_edge`` (run 045).
   * - DR-39
     - Occlusion unit. The clear of ``wait_count`` moved to leaving the
       fetch's last state, which equals release 1.1 only if the idle state is
       entered from there or from reset.
     - question
     - The counter is cleared on every way into the idle state (from the last
       state, from reset and from the unused state codes), and the text gives
       the fetch's transitions.
     - Bench runs ``+test=depth_map``, ``+test=reset_core`` and the workload
       (run 045).
   * - DR-40
     - Register port. The reason given for leaving the status sender's
       holding register ungated contradicted the design.
     - text
     - The strip count changes with each strip's end in the core, which the
       register port does not see, so the register keeps loading. The text
       says so.
     - Text only.
   * - DR-41
     - Floorplan. The floorplan check held every build's starting
       utilization to 53% +-0.5 points although the outline is fixed, and
       release 1.2 kept hold selects that its clock gates had made
       redundant partly to stay inside that window. Logic kept for a
       utilization figure is padding.
     - moderate
     - The window applies only where ``scripts/outline.py`` derives an
       outline at a re-fix. In the fixed outline the check holds the die and
       core to ``flow/outline.mk`` and reports the starting utilization. The
       hold selects were judged on power alone: without them a routed trial
       draws 0.17 mW more on the workload and 0.16 mW more idle, under the
       0.4 mW that a trial resolves, so the smaller netlist (593 cells less)
       is kept.
     - The check fails on a die one site wider in a copy of
       ``flow/outline.mk``, and ``scripts/outline.py`` fails on a
       measurement that gives 55.45%. Run 065: 46.79 mW on the workload and
       3.83 mW idle against 46.62 and 3.67 mW (run 053), 31,220 cells,
       52.38%.

   * - DR-42
     - The parts list of the change named no register for the read-back of
       ``HYSTERESIS`` bits 13:12. If release 1.3 had no flip-flop for
       ``cfg_rdata`` bits 13:12, a build that followed the list would read
       0x0010 after a write of 0x3010.
     - serious
     - The release 1.3 netlist has ``cfg_rdata[12]`` and ``cfg_rdata[13]``
       behind the read gate with their input on a tie-low cell. The text now
       names them; the patch joins their inputs to ``(cfg_addr == 0x1) &
       layer_mode`` from spares (a mux2 and a nand2 with an xor2 as
       inverter), and the read register's own tie cell keeps a load.
     - Bench ``+test=regport`` (HYSTERESIS reads back bits 13:0 as written
       and 0 in bits 15:14) on the RTL and, in the sign-off's netlist
       simulation, on the final netlist; the equivalence check of the final
       netlist against the resynthesised RTL.
   * - DR-43
     - The text did not show that the change fits the spares near its logic:
       twelve new flip-flops, ten of them near the register port and the
       strip queue, where the two nearest clusters hold six.
     - question
     - The patch (``flow/eco/layer_mode.eco``, written by
       ``scripts/eco_layer_mode.py``) lists each spare by role and cluster;
       it uses 31 spares in seven clusters, the flip-flops in five. The
       150 um reach of section Places holds for the base's registers; the
       new bits' wires are longer, and the release record gives them.
     - ``make spare-check SPARE_PATCH=flow/eco/layer_mode.eco``: used and
       left spares by type and cluster, and the farthest pin that each used
       spare joins.
   * - DR-44
     - "Behind the gate of its register" relied on gates that the tables did
       not list. A new bit on a free clock would reload in every cycle, and
       a later copy would change the mode of a strip still in the assigner.
     - question
     - The text names each gate (``u_file_gate``, ``u_hold_gate``,
       ``u_data_gate``, ``u_entry_gate``, ``u_line_3_gate``). The patch
       puts each new flip-flop on a leaf of its group's gated clock.
     - Bench run ``+test=seam`` with the chained cases ``mode_switch`` and
       ``mode_switch_back`` of ``tests/mode_cases``: strips in modes 0, 1,
       0, 3 and 3, 0, 2, 0 back to back, each copy taken while the strip
       before is in the assigner, bit-exact against the model on the RTL and
       the final netlist.
   * - DR-45
     - ``address_strip`` was not defined in a cycle without a take, and the
       bound "at the latest with the pair of pixel 58" was not argued across
       gaps of the pairs.
     - minor
     - ``address_strip`` is the strip entry of the block at ``take_entry`` in
       every cycle; the text restates the proof, and an assertion in the
       assigner checks at each load of ``layer_mode_3`` that ``entry_2`` is
       ``take_entry``.
     - The assertion in every bench run on the RTL, including the runs with
       input gaps and east stalls; the mode cases bit-exact.
   * - DR-46
     - Where ``E`` is taken was ambiguous: taken before the column-0
       selection, a pixel in column 0 would carry the state of the row's
       last pixel instead of its left or seam state.
     - minor
     - ``E`` is formed from ``loop_result``, after the column-0 selection,
       from the nets that drive ``loop_register``'s input.
     - Bench runs ``+test=seam`` (chained ``mode_switch`` cases) and
       ``+test=depth_map`` (chained depth map cases in modes 1 to 3),
       bit-exact against the model.
   * - DR-47
     - The setup slack of the new paths had no figure, and ``L'`` and
       ``F'`` gain a load inside the loop.
     - question
     - The text states the added loads; the loads are taken beside the
       nets that drive ``loop_register``, so the loop's own nets keep theirs.
     - Sign-off timing of the ECO (slack at every corner in both modes),
       ``make loop-report`` on it, and the new paths' slack in the release
       record.
   * - DR-48
     - Hold, skew and slew of the new nets and of the new scan links were not
       covered; the wires from the strip entries to ``layer_mode_3`` run
       several hundred um from drive-1 cells.
     - question
     - Each new flip-flop takes a leaf of its group's gated clock and a scan
       link whose next flip-flop is on that leaf; E's far loads get two
       repeaters.
     - Sign-off slack (hold at the fast corner in ``func`` and ``shift``)
       and electrical check on the ECO; ``make scan-shift
       SCAN_PATCH=flow/eco/layer_mode.eco`` on the final netlist.
   * - DR-49
     - ``cfg_wdata[13:12]`` have no load in release 1.3; a new route to a
       gate may break the antenna rule, and no diode can be added.
     - question
     - The text says what the base holds (no buffer, no load); the patch
       buffers each with a spare buf_1, and the ECO stage repairs antennas
       by metal alone and fails on any violation left.
     - The ECO stage's antenna count, the sign-off's antenna check and the
       kit's DRC deck on the ECO's GDS.
   * - DR-50
     - The spare and scan checks required every spare flip-flop tied and on
       no chain, and the text said a chain grows by one.
     - minor
     - ``scripts/check_spares.py`` and ``scripts/scan_chains.py`` take the
       patch: used spares are held to the patch's nets and may be on a
       chain, unused ones to the old rules. The text says "by one for each
       new flip-flop".
     - Both checks on the ECO, each seen to fail once on a used spare left
       on its tie and without the patch; scan shift at the new chain lengths.
   * - DR-51
     - A spare clock gate keeps its test enable tied low, so a flip-flop
       behind it would not shift.
     - minor
     - The text says that a used spare gate takes the chain's scan enable;
       release 1.3.1 uses none.
     - ``make spare-check SPARE_PATCH=...``: no slgcp_1 used.
   * - DR-52
     - "A net of the reset of its domain" also allowed the raw reset pins,
       and the resets of ``layer_mode_3`` and the received bits were not
       stated.
     - minor
     - The text names the synchronized reset net of each group, and the
       resets of every new bit; the holding register keeps none.
     - Bench run ``+test=seam`` with the chained core reset
       (``+then_reset_core=reset_mode_first,reset_mode_second``: a core
       reset in a mode-1 strip, mode 3 written during the reset), the
       four-state check, and the equivalence check (each register's reset).
   * - DR-53
     - Constraints and checks that find registers by name would miss the
       new crossing bits, which are spare instances in the ECO.
     - minor
     - The crossing constraints are by clock, not by register; the
       sign-off configuration of 1.3.1 lists the two spare holding bits
       under the copy's qualified crossing; the equivalence check matches
       registers, renamed ones included.
     - The sign-off's crossings, constrained and equiv checks on the ECO.
   * - DR-54
     - "A register written in mid-strip affects the next strip only" is
       wrong at the east port: a write during the last block row of strip k
       can reach strip k + 2, and software cannot see when a copy is taken.
     - question
     - The text of section Registers and of the interface says which strip
       a write reaches and when software must write.
     - Bench ``+test=strip_registers`` and ``+test=regport`` (decoy writes
       in mid-strip, which the release 1.3.1 bench also makes on the mode
       bits); ``copy_window_tb`` (an extra bench of the sign-off, and
       ``make copy-window`` on the RTL and a netlist) writes the mode before
       the copy window, early, in the middle and late in it, and after it,
       and holds every strip's records to one mode, the new one for a write
       before the window and the old one for a write after it (run 092; the
       rule for a write before the window seen failing on a bad input in
       run 104).
   * - DR-55
     - Two rules for freeing a strip entry (last record emitted, last record
       transferred).
     - minor
     - One rule: after the last record is transferred at the east port, or
       for a strip without records after its last block row.
     - Text only; the existing runs ``+test=sparse_edge`` and
       ``+test=short_strips`` have strips without records.
   * - DR-56
     - The port table still gave "vector of the chosen layer".
     - minor
     - "Vector of the layer in ``out_layer``", the layer that the mode
       selects.
     - Text only.
   * - DR-57
     - Software of release 1.3 that wrote ones into bits 15:12 gets mode 3.
     - minor
     - The interface, section Registers and the integration notes say that
       bits 13:12 must be written as zero by such software.
     - Bench ``+test=regport`` (0xFFFF reads back 0x3FFF).
   * - DR-58
     - The chip-facing timing moves with the new layout: the clock latency at
       the port registers, the clock-to-output and setup arcs of the Liberty
       views and the pin capacitances, and nothing compares them with 1.3's.
       The sign-off counts port budgets from the mean clock arrival, the
       frozen check holds no timing, and the views read-back compares 1.4's
       views with 1.4's own timing only.
     - serious
     - The chip takes 1.4's Liberty, SPEF and netlist and must time the
       block again and balance its tree against 1.4's latencies. ``make
       views-compare`` builds the 1.3 base's views and lists, pin by pin,
       every arc and capacitance of both releases and their differences.
       The integration notes give the changes by interface and say that the
       chip re-times against 1.4.
     - ``make views-compare`` in ``make signoff`` (run 098), seen failing on a
       LEF with one pin moved and on a missing view (run 095); integration
       notes, section Release 1.4.
   * - DR-59
     - The frozen check compares DEFs, while the chip reads the LEF: antenna
       areas change at the outputs with new drivers and at the inputs,
       obstructions may change, and the views read-back reads only the LEF's
       size and each pin's name, direction, edge and layer.
     - minor
     - The same comparison lists each pin's antenna values and the
       obstructions by layer of both LEFs, and fails when a pin's shape or
       layer differs. The integration notes say that the chip reruns its
       antenna, DRC and LVS checks with 1.4's LEF and GDS.
     - ``make views-compare`` (runs 095 and 098).
   * - DR-60
     - TopVia1 was left out of the frozen layers, although the grid script,
       macro placement and outline are those of 1.3. The block keeps the
       specification's 3% drop bar while the integration notes leave 2.97%
       to the chip.
     - minor
     - TopVia1 is held with TopMetal1 to TopMetal2. A tighter drop bar for
       the block cannot be set in the project's configuration: the sign-off
       command refuses a second value of a limit that the locked limits
       file sets, and a tighter bar is the specification's to give. The
       integration notes give the block's measured drop beside the chip's
       share.
     - Sign-off frozen (8 of 8 items on the layout of run 090, and run 098)
       and ir (run 098).
   * - DR-61
     - The specification said that the tree keeps skew within 0.15 ns. The
       sign-off reads 0.184 ns on trial t0 of run 088, and 166.5 ps on
       release 1.3.
     - minor
     - The text says that 0.15 ns bounds the skew that the tree builder
       builds, gives the sign-off's figure, and names what binds: the window
       for the port registers and the slack at every corner.
     - Sign-off clocks, figure ``clock_skew_ns`` (run 098).
   * - DR-62
     - The 0.15 ns aim gives no corner. If at the slow corner, slower clock
       edges at the SRAMs raise their input hold by about 86 ps.
     - question
     - The aim is at the slow corner for both trees, as the tree builder
       times it. The sign-off times hold at the SRAM inputs at every corner,
       and the record gives the hold buffers and the clock slew.
     - Sign-off slack and clocks, hold buffers of the flow (run 098).
   * - DR-63
     - The aim also applies to ``cfg_clk``; clock gate enables and hold in
       scan shift were timed by the sign-off on one trial only.
     - question
     - The sign-off times both modes at every corner, clock gating checks
       included, and the first full run records ``cfg_clk``'s tree.
     - Sign-off slack in ``func`` and ``shift``, ``make scan-shift``, ``make
       loop-report`` (run 098).
   * - DR-64
     - Run 088 placed each configuration once, so its cause rested on three
       different configurations, and the recovery was measured only with
       release 1.3's spare mix and no port drivers.
     - minor
     - Run 091 repeats one configuration at densities 0.621 and 0.619: 7.00,
       8.24 and 7.29 mW, with 505 to 949 ``buf_8``, and 1.3's own netlist
       with the 0.15 ns aim draws 5.90 mW. Run 090 measures the 1.4 mix with
       the port drivers (5.86 and 6.26 mW).
     - Runs 090, 091 and the power of run 098.
   * - DR-65
     - Run references and figures: run 089's row named a commit without the
       later changes and said nothing of the two layouts' trees; the spare
       figures of the first 1.4 rehearsal named no run; Size and Amount gave
       0.77% and 0.81%.
     - minor
     - Run 089's record names the commit and configuration of both layouts
       and their different trees. The spare text gives 0.81% for 1.4, and
       its layout figures come from run 098.
     - Runs 089 and 098.
   * - DR-66
     - "Placed at its pin" had no number, so the port report could not fail
       on a far driver; three scan drivers were sized ``buf_8`` from an
       input slew before the repairs; one scan output's driver is a repair
       buffer taken over.
     - minor
     - ``make port-report`` also fails when a driver stands more than 75 um
       from its pin (centres, x plus y). The sizing from an early input slew
       and the taken-over buffer, whose only load is the port, are listed
       as weaknesses.
     - ``make port-report`` (runs 090 and 098), seen failing with the bar at
       50 um (run 090's layout).
   * - DR-67
     - The south drivers' input nets cross the blocked rows, where no
       antenna diode can stand; why the test inputs lost 1.47 ns with the gap
       open was not traced.
     - question
     - The router's antenna repair takes layer hops there, and the sign-off's
       antenna and DRC checks judge the result. The untraced loss stays
       listed.
     - Sign-off antenna and drc (run 098).
   * - DR-68
     - The strip queue was not held to the spares' reach, although the new
       flip-flops are there for it.
     - minor
     - ``u_strips`` is in the plan's units.
     - ``make spare-check`` (run 098).
   * - DR-69
     - The clusters with extra flip-flops are named in a layout that is
       placed anew in every build.
     - minor
     - The plan names the units that they serve, and the spare check fails
       when they are not the nearest clusters of most of those units'
       registers.
     - ``make spare-check`` (run 098), seen failing with the extra cells moved
       to c0_r4 (run 096).
   * - DR-70
     - A register in the open part of the pin gap can be 161 um from the
       nearest cluster centre.
     - minor
     - The spare check prints the farthest control register in the gap and
       fails any register beyond 150 um. The remedy is a placement blockage
       over that area, which the text gives.
     - ``make spare-check`` (run 098), seen failing on a register moved into
       that area (run 096).
   * - DR-71
     - A spare flip-flop must join a leaf of its group's clock, and a leaf
       with 8 sinks has no room; other limits of the mix were not stated.
     - question
     - The spare check writes a table of clock leaves with a free sink by
       cluster and group, and fails when c5_r0 or c6_r0 reaches no free leaf
       of the units they serve. The text lists one ``inv_1`` per cluster,
       the renumbered spares and the gain of the drive-4 cells.
     - ``make spare-check`` (run 098), seen failing with the free leaves
       filled (run 096); ``make eco-drive`` measured the ``inv_4`` against
       the ``inv_1`` on a 600 um net (run 105).
   * - DR-72
     - The worst path moved to ``out_ready`` into ``record_sent`` through a
       ``nor2b_1`` with 1.34 ns of transition, and it moves by 0.6 ns between
       layouts.
     - question
     - The repairs aim at 0.6 ns of setup slack (run 090: +0.064 ns without
       the margin, +0.771 ns with it), and the routed ECO repairs setup to
       that margin with the extracted wires (run 097: +0.356 to +0.705 ns).
     - Runs 090, 097 and 098 (sign-off slack).
   * - DR-73
     - The spare text gave a tie-low 12 pins, named one drive-4 cell per
       place where clusters hold two, and left "as many of each" ambiguous.
     - minor
     - Corrected; the spare check holds every tie net to 8 pins.
     - ``make spare-check`` (run 098).
   * - DR-74
     - No sign-off configuration held a metal-only change on 1.4 to its
       placement and base layers.
     - serious
     - ``signoff/lva-eco.toml`` signs a metal-only change on the 1.4 layout
       off against it, with ports, pins, pin order, outline, placement, base
       layers and logic kept, and TopVia1 to TopMetal2 held. The integration
       notes name it. The project does not test the sign-off's own frozen
       check on a bad input.
     - ``signoff run signoff/lva-eco.toml --only frozen`` on the rehearsal
       (run 094); the whole sign-off with it on the rehearsal, SIGNOFF PASS
       (run 107).
   * - DR-75
     - The integration notes still gave 1.3 and 1.3.1 figures and told no
       chip that 1.4 changes every mask below TopMetal1 and the scan chains.
     - minor
     - Section Release 1.4 of the integration notes, with the figures of the
       record and release runs.
     - Runs 098 and 099.

   * - DR-76
     - Nothing ran the 144 MHz sign-off: ``make signoff`` ran only
       ``signoff/lva.toml``, ``make views`` copied a constraints file that
       the grades' split had removed, and ``design.json`` still named
       ``constraints/func.sdc``.
     - serious
     - ``make signoff`` runs the configuration of each grade in
       ``SIGNOFF_GRADES`` (both by default) side by side, one after the
       other with ``--record``; the views write the functional constraints
       of both grades (``lva_120.sdc``, ``lva_144.sdc``); ``design.json``
       names ``constraints/func-144.sdc``; CI runs the early sign-off of both
       configurations.
     - ``make -n signoff``; the whole runs of both configurations (runs 115
       and 116).
   * - DR-77
     - The SRAM clock lead, built as skew by the tree builder, made the
       registers' clock late rather than the SRAMs' early: more buffers,
       more wire, a wider spread and more hold buffers, with the tree's
       7.2 mW at risk.
     - serious
     - Run 112 measured it: 9.11 mW in the tree at 144 MHz. The tree is now
       built balanced and the six clock pins are taken from a tap higher up
       it (``flow/sram_clock_tap.tcl``), with the leaf slew aim at 0.2 ns.
     - Runs 112 and 113; the sign-off's ``clock_power_mw`` goal of 7.2 mW in
       ``signoff/lva-144.toml``; its clocks check at both grades.
   * - DR-78
     - Several targets of the release were judged by nothing: setup of
       +0.55 ns and 46.8 mW at 120 MHz, 7.2 mW in the tree at 144 MHz, and
       30 fF at the clock pins.
     - moderate
     - Goals in the project's configurations: ``setup_slack_ns`` at least
       0.55 and ``power_mw`` at most 46.8 in ``signoff/lva.toml``,
       ``clock_power_mw`` at most 7.2 in ``signoff/lva-144.toml``. The views
       check fails a clock pin above 30 fF in either timing view; release
       1.4's views fail it (82.1 fF at ``clk``).
     - ``make views-check``; the goals of the whole runs (runs 115 and
       116).
   * - DR-79
     - The 144 MHz power was measured at the bench's default period of
       8.333 ns, with 17% too little switching.
     - moderate
     - The 144 MHz configurations name the workload run with
       ``+period_ns=6.944``; the bench takes the first ``+period_ns`` it is
       given. The idle bench is locked at 8.333 ns, so the own idle figure
       at 144 MHz scales its dynamic power by 144/120 and says so.
     - The power check's bench log at 144 MHz prints a period of 6.944 ns
       (run 112); ``make idle-power``.
   * - DR-80
     - The chip-facing timing changes again (clock pin buffers, the lead,
       the insertion delay), the hand-off had constraints for one grade, and
       the integration notes were unchanged.
     - moderate
     - ``make views-compare`` against the 1.3 base, both grades' constraints
       in the hand-off, and the integration notes' section on release 1.5
       with the new insertion delay and clock pin capacitance. The
       ``cfg_clk`` pin's 40 fF broke the release's 30 fF bar too, so it has
       a buffer.
     - ``make views-compare`` (run 115); the integration notes.
   * - DR-81
     - The trial's tree runs were unrecorded, and the plan said "the tree
       alone" of runs that included the tree's repair.
     - moderate
     - Run 111 records the trial and the tree runs with their settings; the
       plan's text says what was run.
     - Run 111.
   * - DR-82
     - The SRAM inputs' hold gains the lead only at the slow corner; at the
       fast corner the tree is about half as slow.
     - minor
     - The plan says so; the SRAM inputs' hold is timed at every corner by
       the sign-off's slack check.
     - The slack check of the whole runs (runs 115 and 116).
   * - DR-83
     - The maximum transition's repairs, the upsizing and synthesis at
       144 MHz were not costed against the power margin.
     - minor
     - Synthesis at 144 MHz gave 31,285 cells; run 112 split the power by
       class at both grades, run 113 again with the taps.
     - Runs 112 and 113.
   * - DR-84
     - The scan output drivers' assigned input transition was set without a
       scene in a session with two.
     - minor
     - It is set in each scene; all eight scan output drivers are
       ``sg13g2_buf_2``.
     - ``make port-report`` (run 113).

Limits of these runs: the sign-off bench reads unwritten SRAM contents as 0,
which is the default state, so only the four-state check can show a read of
an unwritten entry. The back-to-back counts of ``sparse_edge`` depend on the
line buffer's pacing, and the run fails rather than passes if a later change
stops blocks from running back to back. The clusterer's ``strip_seen`` term
of the seam rule is implied by its row-count term (the count is 0 until the
first strip ends), so no run can fail when it is removed. The handshake
testbench has zero delay, so the copy direction's margin of at least 15 ns is
reasoned from the RTL rather than simulated.

The review also corrected two figures of the plan: the SRAM read path keeps
about 0.9 ns after the capture flip-flop's setup (the plan said 1.2), and an
SRAM is busy in at most 46 of 64 cycles at W = 7 (the plan said 44). The SRAM
inputs need about 0.9 ns of hold at the slow corner.

Found sound: the east queue with a registered stall loses and repeats no
record, and ``out_ready`` reaches only its control. The horizontal and
vertical extremes fit the aprons and the 24-line window at W = 7. The word
interleave spreads window rows and written lines over the three SRAMs. The
precomputed loop is a two-bit selection. The north, west and east port
budgets hold with capture and launch at the edge. The pin counts fit their
edges, the macro rows fit the width, and no bus needs to cross a macro.
