t1: reset-token ECO on vtu_eco's routed database
================================================

t1 is ``make token-eco-all`` at commit 1fdbbba, on the hand-off database of ``vtu_eco`` (the same bytes as
release run s8's), with six threads a layout session. The patched RTL is release 1.0's with the reset-token
patch. Its reference synthesis, which only sign-off's equivalence check reads, placed nothing. Timing through
the SRAMs rests on their typical views, so those slacks are estimates.

Delta
-----

The netlist script finds every register, pin and net by name and stops when a query does not give exactly
one. It adds 75 cells: the eight token flops and the reset-edge flop as scan flops, spliced into chain 4 next
to the miss table, the two plain flops of the APB reset synchronizer on ``clk``, the incrementer and its hold
and clear muxes, the eight notice-field gates in front of ``miss_data[18:11]``, the 8-bit compare and the
patch gates in front of ``awaiting_answer``, ``accept_enable`` and ``event_fill_dropped``. Repair added eight
buffers, one on each tapped vpn bit of the fill message.

===========================================  ===================================================
Logic cells added (AND, OR, NOR, NAND, INV)  46
XOR and XNOR cells added (count, compare)    16
Scan flops added (SDFHx1)                    9
Plain flops added (DFFHQNx1)                 2
Tap buffers added by repair (BUFx2)          8
Buffers at the resets' taps (BUFx2)          2
Cells resized, removed, moved                0
Changed share against vtu_eco                0.12% (own check 0.14%, with 12 re-connected flops)
Nets routed again or new                     152
Signal wire                                  751,254.4 to 752,284.3 um
Router markers, antenna violations           0, 0
===========================================  ===================================================

What failed on the way
----------------------

- The first placement pulled the APB synchronizer's inverter 32.4 um from its start place, because the tap
  buffers beside ``u_core_reset_sync.second`` and beside ``apb_rst_n``'s port buffer pulled the free cells.
  Taps no longer take part in the start-place rounds, and the furthest cell now stands 2.7 um from it.
- Timed after routing, setup at SS fell to -78.4 ps. The dropped-event patch gate stood beside
  ``event_fill_dropped`` and read ``fill_local`` from 135 um away, which slowed every path out of
  ``fill_local`` from +134.5 to -78.4 ps. The term is now formed beside ``fill_local``, and only its output
  runs to the event register.
- The eight compare loads cost the one-cycle page compare 10 to 19 ps at SS (R33). Each vpn bit whose page
  compare lost more than 2 ps got a buffer beside its flop for the new loads, which leaves a loss of 2 to 7 ps.
- A proof of the ECO's netlist straight against the patched RTL gave the checker no answer in 25 minutes,
  twice, because the stages of ``vtu``'s synthesis do not lead from the patched RTL. The proof now goes
  through the level's reference netlist: that netlist against the patched RTL (34 s), then the ECO's netlist
  against it register by register (6 s). Both are equivalent, and a swapped compare input is found not
  equivalent in 5 s.
- Patch gates first took their output net's name, which sign-off's structure check refuses. They are named
  after the net with a ``_gate`` suffix.

Timing before and after
-----------------------

The ECO stage's own timing, on OpenROAD's extraction with the kit update's rules. The table lists the whole
design and the paths through a new cell or a net that the ECO loads or routes again, setup and hold in ps at
SS and FF in the functional mode. The summary in the build folder lists all 46 groups in both modes.

=============================================  =============  =============  =============  =============
Figure (ps)                                    setup SS       hold SS        setup FF       hold FF
=============================================  =============  =============  =============  =============
Whole design, worst                            16.8 / 16.8    26.6 / 26.6    227.5 / 227.6  9.5 / 9.5
Page compare from fill_message[15], worst      50.5 / 47.3    81.4 / 82.3    430.8 / 428.8  40.4 / 40.6
Page compare from fill_message[11], most lost  78.2 / 70.9    65.1 / 67.0    443.1 / 439.1  27.7 / 28.7
fill_message[1] to the answer decode           94.6 / 86.1    70.4 / 76.3    449.6 / 444.9  30.9 / 35.0
u_core_reset_sync.second output                36.5 / 32.5    94.6 / 97.9    227.5 / 225.4  39.9 / 42.3
event_fill_dropped input                       66.4 / 35.3    195.1 / 212.8  466.5 / 449.8  98.4 / 114.8
notice_pending output                          292.0 / 232.5  53.5 / 88.3    592.9 / 559.2  22.2 / 44.5
reset_token, capture                           -- / 274.5     -- / 70.0      -- / 584.8     -- / 29.7
=============================================  =============  =============  =============  =============

Each cell is before / after. Worst hold over both modes stayed +9.1 ps (shift, FF). No end missed the flow's
margins (0 ps setup, 5 ps hold) before or after repair, so repair changed nothing but the taps.

Checks
------

``make token-checks`` passed: 0 banned instances, a changed share of 0.14%, 3.1% SLVT, and the scan shift
through all 16 chains with 14,996 flops, chain 4 with the nine new ones. ``make equiv-token`` and
``make equiv-token-case`` passed. Sign-off's ``frozen``, ``equiv`` and ``structure`` groups passed, and its
``slack`` and ``electrical`` groups read setup +16.9 ps and hold +9.5 ps.

The CI variant (``make token-ci``) ran the same script on ``vtu``'s placed database: 75 cells in 9 s, the
proof in 7 s, and the early sign-off passed. ``make token-ci-case`` renamed ``awaiting_answer`` in a copy of
that database, and the script stopped with "0 registers are named u_miss_table.awaiting_answer, the delta
needs exactly one". ``make token-eco-all`` takes about 5.5 minutes.

A probe of R34 at commit 7c81948: a copy of the patched RTL with ``awaiting_answer`` renamed ``answer_wait``
was synthesized, and the CI variant's netlist, which keeps the old name, was proved against it register by
register. The checker paired the register by its logic and answered equivalent in 20 s. A rename inside the
reset-token patch therefore leaves the lane passing, rightly, since the script queries the released netlist,
whose names that patch cannot change. What breaks the script is a register missing from the netlist that it
runs on, and ``make token-ci-case`` shows the lane stopping then.

Not run here: the gate-level bench on the ECO's netlist, which the whole sign-off runs (run t2). A rebuild
gave the same DEF and netlist, but a GDS with other bytes.
