Design review
=============

The implementation plan was reviewed before any design work. The review
worked concrete cases through it and found faults R1 to R12. A second
reading of the plan found R13 to R18, a review of the 16-entry derivative
``vtu_miss16`` found R19 to R21, and a review of its 1.125 GHz grade
``vtu_1125`` found R22 to R26, a review of the grade's compact outline
``vtu_1125_compact`` found R27 to R30, and a review of the reset-token ECO
``vtu_token_eco`` found R31 to R35. The plan and the specification were
corrected for every finding. The last column names the flow run or testbench run
(``+test=NAME``) that covers the row. The testbench runs named here pass in
two-state simulation of the RTL, with seed 1, at the 941 ps clock at the
first two levels and at 888 ps at the grade. A row says "not yet covered" until a run covers it,
and the run meant to cover it is then named in brackets.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 33 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A cold cache with a 4 KiB stride misses on four lanes a cycle, but the
       park buffer takes one element a cycle, so elements are lost.
     - high
     - Park write queue of 28 places (7 per lane), reserved at issue and
       returned by hits. A stream that misses on few pages runs at one
       element a cycle, one with a new page per element at the round-trip
       bound ``MISS_ENTRIES`` / (14 + agent time).
     - ``full``: 0.991 elements a cycle on a cold stream with a new
       page every four elements (at least 0.98 asserted), 0.500 with a
       new page every element (the bound less 0.01 asserted)
   * - R2
     - After a page invalidate, new misses on the page merge into the old
       filled entry and take the stale frame. A fill fault left matchable
       answers every later miss.
     - high
     - Matchable bit per entry, cleared when the fill window closes, by a
       matching invalidate or segment write, and by a fill fault.
     - ``invalidate_replay``
   * - R3
     - A long put keeps its old segment copy after software removes put
       permission, or changes the page size under a waiting miss.
     - high
     - The segment write drains the unit, then writes the entry and
       reloads the copy (see R14). Tags and entries hold the page size.
     - ``segment_write``
   * - R4
     - A core reset alone loses credits, forgets an accepted invalidate and
       the segment table without a sign to software.
     - high
     - ``rst_n`` is shared with the transaction pipeline, credits restart at
       8, reset notice, late fills dropped, sticky status bit, which every
       APB reset sets too.
     - ``core_reset``, ``apb_reset_seen``
   * - R5
     - An APB reset during a segment write lets the next command take the
       old acknowledge.
     - high
     - The core finishes every command, and the APB side waits for busy and
       acknowledge low after its reset and after a command that a core
       reset ended.
     - ``apb_reset``, ``command_around_reset``
   * - R6
     - Lanes of one group in one bank are found at cycle 3, after issue, and
       nothing holds the losers. Fills take ports that lookups were granted.
     - high
     - The arbiter keeps losing lanes and holds issue and stages 1 and 2.
       Maintenance goes through the same arbiter, ahead of lookups.
     - ``conflicts``
   * - R7
     - With ``miss_ready`` registered, a transferred miss request is offered
       again in the next cycle and taken twice.
     - medium
     - ``miss_ready`` enables the miss output register directly, the only
       unregistered port path.
     - ``miss_ready`` (ready toggling every cycle and random ready)
   * - R8
     - A 16-element strided descriptor and an 8-element indexed get miss the
       stated latency and rate as first defined.
     - medium
     - Latency counted per group from the cycle before issue. Indexed rate
       4\ *n*/(*n* + 4) as its own figure.
     - ``workload``: 4.000 elements a cycle, indexed 3.779 (*n* = 64),
       latency 8 cycles
   * - R9
     - Adding the clock insertion delay to the output budgets makes the miss
       and fill outputs 37 ps late.
     - medium
     - None needed, since budgets count from the mean arrival at the port
       registers. The clock pin moved to the middle of the south edge.
     - run s2: insertion delay 298 ps, port registers within 24.1 ps of their mean (own port clock check)
   * - R10
     - 2,546 SRAM input pins need hold repair at FF, and banning every
       fractional drive bars the HB hold cells.
     - medium
     - SRAM clocks about 60 ps ahead of their launching registers. HB cells
       allowed.
     - run r16 and s2: 11,686 hold buffers, most on shift paths, and +7.0 ps hold slack at FF
   * - R11
     - Two 46.8 um macros and the north band fill the core height, and the
       bank channels are too narrow for their logic.
     - medium
     - 16 um channels, an outline from the synthesized area, at least 44 um
       of rows in the north band.
     - r02: floorplan check passes, north band 57.5 um
   * - R12
     - M6 and M8 straps are both horizontal and never cross, so they are
       not joined.
     - note
     - Straps alternate in direction (M5 vertical, M8 horizontal, M9
       vertical) and join where they cross.
     - run s2: sign-off grid check passes and the static drop is 2.63% on the worst rail
   * - R13
     - A fill arrives while the four misses it answers wait in the park
       write queue behind twelve other elements. The entry's list is empty,
       so it frees and is reused for another page before they are written.
     - high
     - Each entry counts its elements from the probe until they replay,
       queue included, and frees only at zero and not matchable. The
       invalidate drain uses the same count.
     - ``full``, ``model_cases``
   * - R14
     - A segment write completes while misses of the segment are pending,
       and their fills, which carry no page size, reach elements checked
       under the new page size.
     - high
     - A segment write stops issue, waits until every issued element has
       left, then writes the entry, invalidates the segment and resumes.
     - ``segment_write``
   * - R15
     - An unaligned element crosses a page boundary and is translated with
       the first page only.
     - high
     - New status ``ALIGNMENT`` (code 6). Aligned elements of at most 8
       bytes never cross a 4 KiB page.
     - ``errors``
   * - R16
     - Holding back a second invalidate with ``fill_ready`` stops the fills
       that the first one's drain waits for, and the channels deadlock.
     - high
     - The agent has at most one unacknowledged invalidate. ``fill_ready``
       never waits for an acknowledgement. An agent invalidate that meets a
       software invalidate waits in a register.
     - ``miss_ready``, ``model_cases``
   * - R17
     - After a core reset, a late fill for an old miss matches a new miss on
       the same page and gives a stale translation.
     - high
     - The agent answers the reset notice after its last old fill. Until the
       answer the unit drops every fill and keeps ``req_ready`` low.
     - ``core_reset``
   * - R18
     - An asynchronous reset assertion reaches the inputs of synchronously
       reset flops inside their setup window.
     - medium
     - Assertion and release both pass a two-flop synchronizer without
       asynchronous clear. Reset pulses last at least three cycles.
     - run s2: the sign-off crossings check (reset scheme) and the four-state reset check
   * - R19
     - At 16 entries the maintenance word formed in a fill's compare cycle
       takes the matching entry's 54-bit key through a select over every
       entry, expected near -26 ps at SS.
     - high
     - The derivative's patch takes kind, segment, vpn, ppn and permissions
       of a bypassed fill from the fill register, which equal the matched
       entry's key, so only the 2-bit page size passes the entry select.
       The word's clock-gate enable stays on the load signal: taken from
       the held fill, it loads words while ``maint_valid`` is low, which
       the equivalence proof of R20 cannot accept, and its path keeps
       +250 ps at placement.
     - run d1: trial placements at 16 entries on the updated kit,
       ``maint`` from +32.9 to +70.1 ps and ``behind`` +85.1 ps, worst end
       +61.1 ps; ``random``, ``conflicts``, ``invalidate_replay`` and
       ``segment_write`` at 16 entries
   * - R20
     - The fix of R19 edits the miss table, so the 8-entry netlist and the
       frozen database would move and the ECO's frozen check would compare
       against a database that was never released.
     - medium
     - Release 1.0's RTL files stay unchanged. The derivative's build
       copies them and applies its patches, and the patched RTL is proved
       equal to the released RTL at 8 entries.
     - ``make equiv-patch`` (three proofs, both ways) and
       ``equiv-patch-case``; run s6: ``vtu`` and ``vtu_eco`` rebuild byte
       for byte
   * - R21
     - The derivative's cell ceiling of 144,000 would pass a build with
       ``MISS_ENTRIES`` = 24 by mistake.
     - low
     - No change to the ceiling. The bench's full run fails unless the
       entries in use with the table full equal the level's count, which a
       level file of the bench gives from outside the design.
     - ``full`` at both levels; the planted fault ``eight_entries`` of the
       derivative's sign-off and ``check-miss-entries-case`` fail the
       bench on an 8-entry build
   * - R22
     - A register slice in the offset adder or the tag compare lengthens
       the seven cycles from issue to the park unit, for which the park
       write queue and the result slots are sized exactly, so a hit stream
       issues seven groups in eight cycles (3.94 G/s).
     - high
     - Combinational fixes first, and one queue place per lane and one
       result slot for each added cycle. The trial met timing with every
       group at +40 ps or more at placement, so no cycle was added and the
       sizes stay 7 and 8.
     - ``workload`` at 888 ps on the trial RTL before freeze (run g1) and
       in the grade's sign-off (run g2): 4.000 elements a cycle, 4.50 G/s
   * - R23
     - The miss round trip of 14 + *a* cycles has no spare cycle at 16
       entries. One added cycle gives 0.94 elements a cycle on the new-page
       stream and two give 0.89, below the 0.9 floor.
     - high
     - The loop's paths are closed without an added cycle. The trial added
       none.
     - ``full`` at 888 ps (run s13): 0.967 elements a cycle sustained with
       16 entries in use, against the goal of at least 0.9
   * - R24
     - A register added between the segment read and stage 2, between the
       bank read and the result, or between the fill register and the entry
       leaves a lookup in a stage that no hazard rule covers.
     - high
     - No cycle is moved. The grade's RTL is the derivative's patched RTL
       with no patch of its own, so the hazard rules and the pipeline model
       stand as they are.
     - ``make equiv-patch1125`` proves the grade's RTL equal to
       ``vtu_miss16``'s; ``make model`` runs the unchanged pipeline model
   * - R25
     - The SRAM clock lead only moves time between a bank's input side and
       its read side, so bank 3 closes by lead alone only if its input side
       has at least 69 ps at 941 ps.
     - medium
     - The input side was read first from ``vtu_miss16``'s routed run:
       135.2 ps at SS, so the compare needs no change. The leads were
       derived again for 888 ps.
     - run g1 (``make sram-clock-report LEVEL=vtu_miss16``); run g2: the
       SRAM clock report of the grade at SS and FF for all twelve SRAMs
   * - R26
     - Outside delays scaled with the period (355, 401 and 445 ps) would be
       kinder than the requirements, whose neighbours keep 376, 424 and
       471 ps.
     - medium
     - The constraints keep the requirements' outside delays, so the inside
       budgets become 484, 436 and 389 ps. The port registers stay in the
       rows under their pins, sized by the flow's repair.
     - run g2: the sign-off's port budgets in the ``func`` mode and
       ``check-port-clock`` (port flops within 30 ps of their mean arrival)
   * - R27
     - The 16-entry miss table, about 18,000 cells, no longer fits in the
       band under its pins on the compact outline, so the placer would
       spread it and stretch the fill compare and the maintenance word.
     - high
     - The band's density is reported by region. A region of 3,820 to
       4,200 um\ :sup:`2` for the table was tried at the east end, down the
       east strip and west along the band, at 61 to 70%. Every placement
       with it was worse than the placer's own, which keeps the table
       beside the lookup crossbar and the park logic over its register
       files, so the level is placed without it. The table is 17,349 cells
       and 2,571 um\ :sup:`2`, and 70% gives 3,820 um\ :sup:`2`, not the
       plan's 4,200.
     - run c1: density by region, the maintenance word and fill compare
       ends of each placement against g1; run c2: the routed ends
   * - R28
     - The compact level starts at 60% while the own start-utilization
       and floorplan checks held every level to 52%.
     - medium
     - Each check takes the level's target; the compact level's is a
       floor of 60% with one point above it, and 52% stays for the others.
     - ``make check-utilization-outline-case check-floorplan-outline-case
       LEVEL=vtu_1125_compact`` in CI: both checks fail on the level's
       floorplan moved onto the grade's 52% outline
   * - R29
     - At 530 rows the 2:1 die is about 43,470 um\ :sup:`2`, and one row
       more or a moved cycle passes 43,500.
     - medium
     - The locked goal is 43,600 um\ :sup:`2`. The floorplan script gives
       529 rows at 60.2%, a die of 294.246 x 147.150 um (43,298.3 um\ :sup:`2`),
       pinned at the level's RTL freeze.
     - run c2: the sign-off's die-area goal
   * - R30
     - The timing argument for the compact outline relied on shorter
       wires, which the smaller die does not give.
     - low
     - The claim is dropped. The trial compares the worst end of each path
       group with the grade's runs g1 and s7 before the outline is pinned.
     - run c1: the table of worst ends by group, compact against grade
   * - R31
     - If the token advances when the core reset ends, the notice loaded in
       the first cycle after release takes the old value while the compare
       waits for the new one. The unit drops its own answer and never
       raises ``req_ready``, also after power-on.
     - high
     - The token advances in the first cycle of each core reset and is
       stable before release. The notice and the compare read the same
       register.
     - every testbench run that resets the core, with the check that each
       notice carries the token that the wait ends on (``core_reset``,
       ``two_resets``, ``three_resets``, ``answer_255``, ``apb_reset_wait``);
       ``make check-reset-token``, the four-state check of the token
   * - R32
     - An APB reset alone that overlaps a core reset clears the token while
       an old answer is in flight, so the next notice carries the old token
       again and the old answer ends the new wait. A second answer that
       arrives while the unit runs could be taken as a fill fault.
     - high
     - The integration notes allow the two resets together only with a
       reset of the agent and its channel. Every fill fault with permission
       bits 2'b11 is an answer, never a fill, whatever its token. The
       protocol model gains the APB reset, the chip reset and the data
       check.
     - the agent protocol model with those events and its counterexamples
       ``apb_reset_token``, ``both_resets_agent`` and ``answer_by_token``;
       ``apb_reset_wait``, ``wrong_token``, ``late_old_answer``
   * - R33
     - Repair limited to paths through new cells misses the nets that the
       ECO loads. The compare taps the fill message's vpn bits 7:0, which
       also feed the one-cycle page compare against every entry.
     - medium
     - Repair and a before-and-after slack report cover every path through
       a new cell or through a net that the ECO loads or routes again. A
       costly tap gets a small buffer beside its driver.
     - run t1: the table of those paths before and after at SS and FF, and
       eight tap buffers; the sign-off's setup and hold
   * - R34
     - CI never built the level's real netlist, which is ``vtu_eco``'s
       final netlist plus the ECO script. A patch that renames a register
       that the script queries would first fail in the release run.
     - medium
     - CI runs the ECO's netlist script on the netlist that ``vtu``'s lane
       places, proves the result equal to the patched RTL and runs the
       early sign-off on it.
     - CI's ``test-vtu_token_eco-layout`` chain (``make token-ci``), and
       ``make token-ci-case``, in which the script stops on a renamed
       ``awaiting_answer``
   * - R35
     - The token repeats after 256 core resets, not 256 notices. A burst of
       short core resets while the agent holds an answer back brings the
       token back to the held answer's value.
     - low
     - The integration notes bound the agent at fewer than 256 core resets
       between a notice and its answer.
     - ``answer_255``
