Release notes
=============

Release 1.5
-----------

Release 1.5 repairs the RTL and constraints of every level and lays out
all six levels again: ``vtu`` and the three 16-entry levels by their flows
on their frozen outlines, ``vtu_eco`` by the kit-update ECO on ``vtu``'s
new database, and ``vtu_token_eco`` by the token ECO on ``vtu_eco``'s.
Outlines, pins, pin order, clocks, modes and timing budgets are those of
release 1.4. The commit of the release is named in the repository's
README.

* A core reset that ended just before a write to ``COMMAND`` could let the
  core take that command after the APB side had dropped it, and the next
  command was then acknowledged without being run. The APB side now leaves
  its release state only once it has seen the core's busy and acknowledge
  levels low, no earlier than the third APB edge after the request falls,
  and ``STATUS`` bit 0 reads 1 until then.
* An APB reset could erase the only record of a core reset. Every APB
  reset now sets ``STATUS`` bit 3. Software must take it as a possible
  loss of the segment table and write the table again.
* At 16 entries a sustained stream with a new page on every element
  settled at 0.857 elements a cycle, because the park write queue wrote
  younger elements ahead of older ones. The queue now releases elements in
  element order, and the stream runs at 0.967 elements a cycle at 941 ps
  and at 888 ps. The testbench measures it over 12,000 elements, from the
  result of element 4,000 to 300 cycles before the last.
* At ``vtu_token_eco`` the wire from ``apb_rst_n`` to its synchronizer on
  ``clk`` is bounded by one core period after its input delay, and
  ``make check-reset-bound LEVEL=vtu_token_eco`` holds the level's
  database to that bound. The integration notes give the least time,
  3.8 ns, from the end of an APB reset alone to the fall of ``rst_n``.

Run s13 signed off every level from a clean checkout, and run s14 rebuilt
the release commit whole, byte for byte, and signed off every level with
the release bars in 120 minutes: setup at SS from
+11.2 ps (``vtu_token_eco``) to +34.3 ps (``vtu_miss16``), hold from +4.4 ps
(``vtu_1125``), power at TT from 110.4 to 118.6 mW and static drop at most
2.63%, the SRAM figures being estimates. The kit-update ECO changes 0.08%
of ``vtu``'s cells and the token ECO 0.12% of ``vtu_eco``'s. Every SRAM now
has a clock lead within the derived band at FF.

Corrections:

* The flow's final report and GDS merge run one after the other. Under the
  sign-off's parallel make the merge had read the final DEF before it was
  written.
* The token ECO's netlist script follows hold buffers and inverter pairs
  from ``apb_rst_n`` to the APB reset synchronizer, as the placement's repair
  may put them there.

Known limitations: those of release 1.4.

Release 1.4
-----------

Release 1.4 adds ``vtu_token_eco``, which removes the agent protocol's one
known weakness. The reset notice now carries an 8-bit token, and the wait
after a core reset ends only on the answer that echoes it, so the chip may
reset the core at any time, also before the agent has answered an earlier
notice. The change is a functional ECO on the routed database of
``vtu_eco``, at 941 ps on the updated kit. It adds 83 cells, 0.12% of the
design, moves none, and keeps every port, pin, clock, timing budget and the
outline. Released levels keep their RTL, scripts, testbench and databases:
``make signoff`` rebuilds them byte for byte, and builds and signs off the
ECO after ``vtu_eco``. The commit of the release is named in the
repository's README.

The release run s9 rebuilt all six levels from a clean checkout in 95
minutes. It signed off the five released levels with the release bars,
byte for byte as in release 1.3. ``vtu_token_eco`` failed only the record
check, since no figures of the level had been recorded. On the same build,
run s10 recorded them and run s11 signed the level off with the release
bars: setup +16.9 ps at SS, hold +9.5 ps at FF, 110.3 mW at TT and a static
drop of 2.63%, the SRAM figures being estimates. Run s12 then rebuilt
the release commit whole from a clean checkout in 107 minutes and signed
off all six levels with the release bars, with every own check and view
readback passing, the five released levels byte for byte as in release
1.3, and the same figures.

The RTL change is a patch in ``eco/`` on a copy of release 1.0's RTL, and
the testbench change a patch on a copy of the testbench. The ECO's netlist
script finds every cell and net by name and adds the delta, which is
placed beside the miss table and routed on the touched nets alone. Its
netlist is proved equal to the patched RTL. CI runs the same script on the
placed database of ``vtu``, so a patch that breaks its queries fails there.

The agent must echo the token, and fewer than 256 core resets may lie
between a notice and the unit taking its answer. The two resets may be
asserted together only when the agent is reset too.
The integration notes give these rules, and the interface document the
token's fields.

Corrections:

* The views' readback gives no input delay to a port under a path
  exception, whose asynchronous path the comparison leaves out anyway. The
  token's APB reset synchronizer on ``clk`` had made it ask for a relation
  between ``clk`` and ``apb_clk``.
* CI runs in chains that wait only for the inputs they read, and the patch
  proof takes ``vtu``'s netlist as its released side.
* The token proof's rules remove only their own files. Under the release
  run's parallel make, one had removed the other's netlist copy.

Known limitations of ``vtu_token_eco``:

* The limitations of ``vtu_eco`` hold, except the core-reset spacing.
* The two synchronizer flops of the APB reset on ``clk`` are outside the scan
  chains, while the design's other synchronizer flops are scan flops.
* An overlap of the two resets clears the token. The unit cannot tell it
  from a chip reset (see the integration notes).

The released levels keep the rule that the chip does not assert ``rst_n``
again until the unit has taken the answer to the previous notice.

Release 1.3
-----------

Release 1.3 adds ``vtu_1125_compact``, the 1.125 GHz grade on a compact
2:1 die of 294.246 x 147.150 um, 13.4% less area than the grade, for chip
floorplans that want the port units smaller. The level places the grade's
synthesized netlist under the grade's constraints, so function, clocks,
ports, pin order, modes and every target but the start utilization are the
grade's. It starts at 60.2% instead of 52%. Released levels keep their RTL,
scripts and databases: ``make signoff`` rebuilds ``vtu``, ``vtu_eco``,
``vtu_miss16`` and ``vtu_1125`` byte for byte, and builds and signs off the
compact outline after the grade. The commit of the release is named in the
repository's README.

The compact outline keeps the grade's arrangement. The miss table is placed
without a region of its own: a region at the east end under its pins, which
the design review had asked for, pulled the table away from the lookup
crossbar and pushed the park logic away from its register files, and made
every trial placement worse (run c1). ``make trial-map`` reports the cell
density, congestion and static drop by region of the north band.

The sign-off now runs three chains side by side, the frozen design and its
ECO, the 16-entry derivative, and the grade followed by its compact outline.
The flows keep eight threads, at which the released levels were built, and
each sign-off runs on five.

``make views LEVEL=vtu_1125_compact`` writes the compact outline's views
into ``build/vtu_1125_compact/views``, with the same files as the grade's.
The integration notes say what differs for the chip.

Corrections:

* The start-utilization and floorplan checks take each level's own target.
* Scan ordering after the clock tree follows a delay cell that repair put on
  a scan input. The released levels' trees are unchanged by it.
* The equivalence proof of a level on another level's outline reads that
  level's RTL copy.

Known limitations of the compact outline:

* The limitations of the grade hold, since its RTL and netlist are the same.
* The miss table has no region of its own (see above).

Release 1.2
-----------

Release 1.2 adds the speed grade ``vtu_1125``, the 16-entry derivative
closed at 1.125 GHz (888 ps) for the chip's grade whose lanes run at
112.5 Gb/s. Released levels keep their RTL, scripts and databases:
``make signoff`` rebuilds ``vtu``, ``vtu_eco`` and ``vtu_miss16`` byte for
byte, and then builds and signs off the grade under its own configuration.
The commit of the release is named in the repository's README.

The grade's RTL is the derivative's patched RTL with no patch of its own,
proved equal to it by ``make equiv-patch1125``. Its trial synthesis and
placement met the period with every path group at +40 ps or more, so no path
was restructured and no cycle was added. Hits still run at four elements a
cycle, now 4.50 G elements/s, with a latency of 8 cycles, and the new-page
stream at 0.857 elements a cycle sustained. The port budgets outside the block keep the
requirements' picoseconds, so each inside budget is 53 ps shorter. The die is
316.116 x 158.220 um, from the grade's own synthesis at 52%.

The functional constraints now take the core period as a variable, 941 ps
unless a level's own file sets it. The crossing and reset limits follow the
period. The released levels' constraints evaluate exactly as before.

``make views LEVEL=vtu_1125`` writes the grade's views into
``build/vtu_1125/views``, with the same files as the derivative's.

Known limitations of the grade:

* The limitations of ``vtu_miss16`` hold for the grade, since its RTL is the
  same.
* Every cycle-counted rule of the chip interface takes less time at 888 ps,
  the five-cycle credit turnaround and the agent's answer time among them
  (see :doc:`integration`).

Release 1.1
-----------

Release 1.1 adds the derivative ``vtu_miss16``, which has 16 miss entries in
place of 8 and is built on the updated kit from synthesis on, and carries the
corrections that followed the review of release 1.0. Release 1.0's RTL,
scripts and databases are unchanged: ``make signoff`` rebuilds ``vtu`` and
``vtu_eco`` byte for byte, and then builds and signs off ``vtu_miss16`` under
its own configuration. The commit of the release is named in the
repository's README.

The derivative doubles the hit-under-miss depth. A stream with a new page on
every element runs at 0.857 elements a cycle sustained with a two-cycle
answer, against 0.5 with 8 entries. Hits, latency, ports, pin order, clocks, modes and
constraints are those of ``vtu``. Its die is 316.062 x 158.220 um.

``make views LEVEL=vtu_miss16`` writes its views into
``build/vtu_miss16/views``: the files of the table below without
``frozen/``, for the derivative's own database.

Corrections to release 1.0:

* The timing models now follow the input edge. Their setup and hold tables
  are corrected to flat timing over edges from 0 to 320 ps, and the check
  compares 22,592 values a corner over the tables' edges and the outputs'
  loads, within 1.6 ps against the stated 5 ps. No extra margin is needed at
  the top.
* The banned cells are derived by function from the Liberty files: 105 cells,
  35 in each threshold, ``A2O1A1O1Ixp25`` among them. The ECO's netlist
  still holds none.
* The specification's outline table gives the frozen outline of ``vtu`` and
  that of the derivative.
* The invariant behind the surviving mutant, that every valid way's page size
  equals its segment's, is checked in every bench run at both sizes
  (``make check-tag-page-size``). The mutant still survives (see below).

Known limitations of the derivative:

* The maintenance word's clock-gate enable stays on the load signal rather
  than on the held fill, since the equivalence proof of the patch cannot
  accept a word that loads while it is not valid. Its path keeps +250 ps at
  placement.
* The new-page stream settles at 0.857 elements a cycle, below the floor
  of 0.9, after its first 2,500 or so elements, because the park write
  queue writes younger elements ahead of older ones. Release 1.5 mends it.
* The limitations of release 1.0 below hold for the derivative too, except
  the timing models' edge dependence, which is corrected.

Release 1.0
-----------

Release 1.0 is the vector translation unit after the kit update, taken as an
ECO on the frozen, signed-off layout. The frozen design is built by
``make final`` and the ECO by ``make eco-all`` on its database. Both are
signed off under their own configurations, ``vtu`` and ``vtu_eco``, and
``make signoff`` rebuilds and judges both from a clean checkout. The commit
of the release is named in the repository's README.

Views
~~~~~

``make views`` writes the hand-off views of the ECO'd block into
``build/views``. None of them is committed. :doc:`integration` describes how
each was made.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``vtu.gds``
     - Layout, with the SRAMs as empty references
   * - ``vtu.lef``
     - Abstract: outline, pins and blockages
   * - ``vtu_SS.lib``, ``vtu_FF.lib``
     - Timing models at SS and FF, with the updated wire capacitance
   * - ``vtu.v``
     - Netlist of the ECO'd block
   * - ``vtu_SS.spef``, ``vtu_TT.spef``, ``vtu_FF.spef``
     - Parasitics of each corner, extracted with the updated rules
   * - ``vtu_func.sdc``, ``vtu_shift.sdc``
     - Constraints of the functional and scan-shift modes, resolved
       against the built clock tree
   * - ``frozen/``
     - The frozen database that the ECO started from: ``vtu.odb``,
       ``vtu.def``, ``vtu.v`` and ``vtu.gds``

Known limitations
~~~~~~~~~~~~~~~~~

* Two core resets before the agent answers the first reset notice are not
  told apart. The chip's reset sequencing must leave at least one answer
  between them (see :doc:`integration`).
* A stream with a new page on every element runs at the round-trip bound
  ``MISS_ENTRIES`` / (14 + *a*) elements a cycle, where *a* is the agent's
  answer time. With 8 entries and a two-cycle answer this is 0.5 element a
  cycle. Streams that miss on fewer pages run at one element a cycle.
* The SRAM views are typical only. Timing through the SRAMs, their power and
  the static drop are estimates, with a 10% derate on the SRAM arcs.
* The input hold margins at FF count on the ``BUFx2`` drivers that the
  specification's constraints give the inputs. Timed without drivers, three
  ``req_data`` and ``fill_data`` inputs of the s2 layout missed hold at FF
  by up to 3.3 ps.
* The timing models follow slow input edges too weakly: at 80 to 160 ps
  edges, setup on some APB and ``fill_data`` inputs reads up to 6 ps
  optimistic. Keep that margin at the top. Release 1.1 corrects this.
* One mutant of the bench survives: bank 1's stored page size with its low
  bit stuck at 0. No legal input sequence reaches a lookup under a page size
  other than the one its entry was filled with, so no test can see it, but
  that is argued, not proved.
* The design has 66,504 cells after routing, against the first estimate of
  about 50,000 placed cells. The plan was corrected to 63,000 after trial
  synthesis at the smallest miss table that the plan allows.
