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
the two clocks is needed outside it. In scan shift both clocks run at 10 ns.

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
``STATUS`` bit 3 is set by every core reset, the power-on reset included.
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

The hand-off to chip integration consists of these views of the signed-off
block:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - Layout with the macros merged
   * - LEF
     - Abstract: outline, pins, M9 supply straps and routing blockages
   * - Liberty
     - Timing model for each corner (SS, TT, FF)
   * - Netlist
     - Verilog netlist after routing, with the scan chains
   * - SPEF
     - Extracted parasitics
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes

The Makefile builds the GDS and the SPEF at the end of the flow. It does not
yet build the abstract, the timing models or the hand-off netlist and SDC.
The kit update is taken as an ECO on the frozen database, and both the ECO'd
views and the frozen database are handed over.
