Integration notes
=================

The unit is hardened as one flat block and placed at each of the two ports
of the network interface chip. Its north edge abuts the port's transaction
pipeline and faces the routes to the chip's translation agent. Its south edge
takes the clocks, resets, APB and scan. This document gives what you need to
connect it. The ports and the protocol are specified in :doc:`interface`.

Clocks
------

``clk`` is the 106.25 Gb/s lane rate divided by 100, which is 1.0625 GHz
(941 ps). The port's MAC uses the same clock, and so must the transaction
pipeline and the agent's side of the miss and fill channels, because every
north-edge port is synchronous to ``clk``. A neighbour on another clock must
cross to ``clk`` outside the block. Connect ``clk`` at the middle of the
south edge. The block's clock tree starts there, and its insertion delay is
given in the timing model. The port budgets of the specification count from
the mean arrival of the clock at the port registers, so the chip's own clock
skew between the block and its neighbours must be covered by the neighbours'
budgets.

``apb_clk`` is 100 MHz and asynchronous to ``clk``. Its only crossing into
the core is the command handshake inside the block, so no constraint between
the two clocks is needed outside it. ``apb_clk`` may stop while no command is
in progress, since traffic and core resets do not depend on it. In scan shift
both clocks run at 10 ns.

Resets
------

``rst_n`` is the port's core reset. The transaction pipeline must take the
same reset, so the request and result channels start empty on both sides.
After the reset the unit holds 8 result credits, and the pipeline's receive
buffer must be empty and 8 beats deep. A neighbour that keeps beats across a
reset of the unit would return credits that the unit no longer counts.

``rst_n`` and ``apb_rst_n`` may be asserted and released at any time with
respect to their clocks. Each must stay low for at least three cycles of its
domain's clock. The unit sees a reset two to three cycles after the pin. Each
reset can be applied alone, with the outcome given in :doc:`specification`.
``STATUS`` bit 3 is set by every core reset and every APB reset, the
power-on reset included. An APB reset sets it because it clears the record of
a core reset that software may not yet have seen.
After it is seen, software must write the segment table again, and it should
repeat any command it issued around the reset, because a command in progress
at a core reset is abandoned. Two core resets less than about three APB
cycles apart look like one to the APB side.

Agent protocol after a core reset
---------------------------------

The agent keeps state for the unit's outstanding misses and invalidates, and
it must implement this sequence:

1. While the core is in reset, the unit takes nothing on the fill channel and
   sends nothing on the miss channel.
2. After the reset the first message on the miss channel is the reset notice
   (kind 2). When the agent takes it, it drops every miss request of this
   unit that it has not answered. It takes every page or segment invalidate
   that the unit has not acknowledged as done, including one still on its
   way to the unit.
3. The agent sends its remaining fills for misses from before the reset, if
   it has any in flight, and then the notice answer, a fill fault whose
   permission bits are 2'b11. It sends no invalidate between the notice and
   the answer, because the unit drops it and would never acknowledge it.
4. Until the unit takes the answer, it takes and drops every fill-channel
   message, and ``req_ready`` stays low. After the answer the unit starts
   taking requests and sends new miss requests.

An ordinary fill fault must never carry permission bits 2'b11. The notice
carries no token, so the unit cannot tell the answer to an earlier notice
from the answer to the latest one. The chip must therefore not assert
``rst_n`` again until the unit has taken the agent's answer to the previous
notice. This is a known weakness of the protocol.

North-edge pin order
--------------------

The north edge carries the request, result, miss and fill channels from west
to east, 715 pins in all. Within each channel the handshake pins come first
and the data bits follow from bit 0 upward. This is the order of the
transaction pipeline's own interface, so its pins line up with the unit's
when the two blocks abut, and no wires cross between them. The request and
result channels, which connect to the transaction pipeline, take the west
part of the edge. The miss and fill channels take the east part, nearest the
routes to the agent. Each channel gets a share of the edge in proportion to
its pin count, and pins alternate between M5 and M7. The exact pin locations
are in the abstract.

Power
-----

The block's supply pins are its vertical M9 straps, VDD and VSS, at 0.7 V,
1.6 um wide every 21.6 um. Signals inside the block use M2 to M7, and M8 and
M9 carry its grid. The specification's limit of 3% static IR drop per rail
(21 mV) applies inside the block, from the M9 straps to the cells and
macros, at TT. The drop in the chip's grid up to the straps adds to it and
must be budgeted by the chip. The plan estimates that the block draws about
100 mW, of which 60 mW is in the 12 macros.

Hand-off views
--------------

The block is handed over as it stands after the kit update, which is taken
as an ECO on the frozen database. ``make views`` builds the views into
``build/views/`` from the ECO's database (``VIEWS_SOURCE``, by default
``build/eco``), and it copies the frozen database that the ECO started from
(``FROZEN_DIR``, by default ``build/flow``) into ``build/views/frozen/``.
Set ``VIEWS_DIR`` to build them in another folder.

.. list-table::
   :header-rows: 1
   :widths: 16 24 42 18

   * - View
     - File
     - How it is made
     - Corners and modes
   * - GDS
     - ``vtu.gds``
     - The ECO's layout, with the macros merged
     - All
   * - Abstract
     - ``vtu.lef``
     - Written from the ECO's database. It holds the outline, the pins and
       the M9 supply straps, and every layer that the block uses is blocked
       over its whole area.
     - All
   * - Timing model
     - ``vtu_SS.lib``, ``vtu_FF.lib``
     - Written from the ECO's database and the corner's parasitics, one
       corner in each session, with the functional constraints less their
       driving cells. The setup and hold constraints are then made to
       follow the input edge as flat timing does.
     - SS and FF, ``func``
   * - Netlist
     - ``vtu.v``
     - The ECO's routed netlist, with the scan chains
     - All
   * - Parasitics
     - ``vtu_SS.spef``, ``vtu_TT.spef``, ``vtu_FF.spef``
     - Extracted with the kit update's rules. The rules describe one
       corner, so the three files hold the same wires.
     - SS, TT and FF
   * - Constraints
     - ``vtu_func.sdc``, ``vtu_shift.sdc``
     - The mode's constraints, read against the built clock tree at SS and
       FF and written out. Each port budget names its reference register,
       so the files source no script.
     - ``func`` and ``shift``
   * - Frozen database
     - ``frozen/vtu.odb``, ``.def``, ``.v`` and ``.gds``
     - Copied from the flow's final stage. The ``.odb`` opens only in the
       flow's layout tool, and other tools read the DEF.
     - All

Load each timing model at its own corner, because both contain a cell named
``vtu``. The arcs include the clock tree's insertion delay. The models carry
no clock uncertainty, so you add your own. Their delays are nominal and take
the derates of your constraints, while their setup and hold constraints
already hold the block's own derates of 5% on cells and wires and 10% on the
SRAMs. The block's driving cells are left out of the models, so your own
drivers are not counted twice. The models ignore the block's path exceptions
that name an end point, so they time the scan outputs, which the functional
mode cuts.

The layout tool's model writer keeps the delay of each input's port net as
it is for a sharp edge. In flat timing the late delay of a long port net
grows with the edge. On some APB and fill inputs it grows by 4 ps at 40 ps
and by up to 8.4 ps at 160 ps and more, and the written setup constraints
were short by that much. The session that writes a model therefore also
times every input at edges from 0 to 320 ps, and each setup and hold table
is moved along its data edge so that it steps as flat timing does. The clock
edge needs no such change. With this, you need no margin beyond your own for
slow drivers.

``make check-views`` reads every view back. It loads the abstract over the
kit's technology and compares its outline with the DEF's die and its pins
with the block's ports. It loads each model and compares its ports, and it
reads both modes' constraints at every corner with the netlist and the
corner's parasitics, which must annotate every net that has a load. It then
times each model in a wrapper and the netlist flat, with the same
constraints, under the conditions below. For each input the model's setup
and hold constraints are compared with the flat required times at its first
register, and for each output the late and early clock-to-output delays
with the flat arrivals. Ports under a path exception or case analysis (the
resets, ``scan_en`` and the scan ports) are left out. Every value must agree
within 5 ps, which is half a percent of the period.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Edge at every input
     - Load on every output
     - Covers
   * - 0 ps
     - None
     - A corner of the models' tables
   * - 0 ps
     - Each output's limit
     - A corner of the models' tables
   * - 250 ps
     - None
     - A corner of the models' tables
   * - 250 ps
     - Each output's limit
     - A corner of the models' tables
   * - 120 ps
     - 10 fF
     - A mid point
   * - 40 ps
     - 20 fF
     - A point within
   * - 80 ps
     - 5 fF
     - A point within
   * - 160 ps
     - Each output's limit
     - A point within

An output's limit is its ``max_capacitance`` less the pin capacitance that
the model counts itself, from 17.8 fF up. The edges end below the smallest
``max_transition`` of the inputs, 258 ps. On the release views the check
compares 22,592 values at each corner, and the largest difference is 1.6 ps
at SS and 1.3 ps at FF, both on APB write data at 120 ps, between two edges
of the tables. The check prints the worst value of each kind at each
condition. ``make check-views-case`` runs it on two bad slow models, one
with a setup arc 50 ps late and one as the writer left it, and passes only
when the check fails on both.

The 16-entry derivative has views of its own. ``make views check-views
LEVEL=vtu_miss16`` builds them from its flow build, ``build/vtu_miss16/flow``,
whose parasitics are extracted with the kit update's rules, into
``build/vtu_miss16/views/``. The derivative is built on the updated kit
without an ECO, so its views have the same files except ``frozen/``, and the
same check reads them back.

The 12 SRAMs have typical Liberty views only, which serve at every corner.
Every figure that passes through an SRAM is therefore an estimate, derated
by 10% either way in place of 5%. In the models these are the setup
constraints of ``req_valid`` and ``req_data[158:152]``, whose first register
is the segment table's SRAM. The rest of the port timing starts and ends at
registers. Inside the block, the SRAMs' read and write paths and the hold
margins at their pins rest on the same views, and so does the models'
minimum period wherever such a path limits it.

The 1.125 GHz grade
-------------------

The chip's faster grade runs the port's lanes at 112.5 Gb/s and uses the
unit ``vtu_1125``. It is the 16-entry derivative closed at 888 ps, with the
same ports, pin order, protocol, clocks, modes and floorplan arrangement.
For the chip, these things differ:

* ``clk`` is 1.125 GHz (888 ps). The MAC, the transaction pipeline and the
  agent's side of the miss and fill channels run on it as before.
* The neighbours keep their outside budgets in picoseconds: 376 ps ahead of
  the unit's inputs, 424 ps after ``res_valid`` and ``res_data``, and
  471 ps after the other outputs. Their logic gets no more time than at
  941 ps, and the unit's own share of each cycle shrinks by 53 ps.
* Every rule that counts cycles stays, so each takes less time. The
  transaction pipeline must return a credit within 5 cycles (4.44 ns), and
  the new-page stream reaches 0.967 elements a cycle only when the agent
  answers a miss in 2 cycles (1.78 ns). A slower agent lowers that rate to
  16 / (14 + *a*) elements a cycle, where *a* is its answer time in cycles.
* The die is 316.116 x 158.220 um, 54 nm wider than ``vtu_miss16``'s, and
  the pins are spread along the wider edge. Use the grade's own abstract.
* The macros draw 6.4 mW for each 64x256 and 3.2 mW for each 128x64.

``make views check-views LEVEL=vtu_1125`` builds the grade's views from its
flow build into ``build/vtu_1125/views/`` and reads them back, with the same
files as the derivative's. Their functional constraints are those of the
888 ps clock.

The compact outline
-------------------

Where the chip's floorplan wants the port units smaller, use
``vtu_1125_compact``, the grade on a 2:1 die of 294.246 x 147.150 um
(43,298 um\ :sup:`2`, 13.4% less than the grade). Its netlist, function,
clocks, ports, pin order, edges, modes and every timing budget are the
grade's. For the chip, these things differ:

* The die is 21.870 um narrower and 11.070 um lower. The supply pins are
  still the M9 straps, 1.6 um wide every 21.6 um from 4.0 um, so there are
  fewer of them.
* The 715 north pins are spread over 290.142 um instead of 312.012 um, about
  0.41 um a pin, in the same order and channel shares. The channels run from
  x = 2.052 um (request), 106.747 um (result), 225.644 um (miss) and
  252.426 um (fill) to 292.194 um.
* ``clk`` is at the middle of the south edge, x = 147.123 um. The reset,
  scan and APB pins keep their order and pitch at the south-west and
  south-east corners.
* Use the level's own abstract and timing models. Its port timing differs
  from the grade's by the length of its wires, and the models are read back
  against its own layout.

``make views check-views LEVEL=vtu_1125_compact`` builds its views from its
flow build into ``build/vtu_1125_compact/views/`` and reads them back, with
the same files as the grade's.

The reset-token ECO
-------------------

``vtu_token_eco`` is ``vtu_eco`` with a reset token in the agent protocol,
taken as an ECO on its routed database. Its outline, pins, pin order, clocks,
timing budgets and supply are those of ``vtu_eco``. With it the chip may
reset the core at any time, also while the unit waits for the agent's answer.
The agent and the chip must then do the following:

* The agent echoes the token of each reset notice (``miss_data[18:11]``) in
  its answer (``fill_data[16:9]``). The unit drops an answer with another
  token, so an answer to an earlier notice can no longer end the wait.
* Fewer than 256 core resets lie between a notice and the unit taking its
  answer, the answer's time in the fill channel included. The token is 8
  bits wide and advances at every core reset, so an answer held back longer
  can carry the current token again.
* ``rst_n`` and ``apb_rst_n`` are asserted together only when the agent and
  the fill channel are reset too, as at power-on and at a chip reset. Their
  overlap clears the token, and the unit cannot tell it from a chip reset.
  An APB reset alone, with no core reset inside it, is always allowed. It
  counts as alone when ``rst_n`` falls at least 3.8 ns (four ``clk`` cycles)
  after ``apb_rst_n`` rises at the pins, which covers the wire of one core
  period and the two flops of each synchronizer.

The rule of the released levels, that the chip does not assert ``rst_n``
again until the previous notice has been answered, still holds for
``vtu``, ``vtu_eco``, ``vtu_miss16``, ``vtu_1125`` and ``vtu_1125_compact``.

``make views check-views LEVEL=vtu_token_eco`` builds the level's views from
its ECO build and reads them back, with the same files as ``vtu_eco``'s.
