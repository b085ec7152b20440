r05 and r06: margin for layout in synthesis
===========================================

r03 placed the design with 14.2 ps of setup slack, and two more ends had under 40 ps. The plan keeps 47 ps (5%
of the period) on these routes at freeze, for the ECO. Timing is at SS with scan flops, 5% OCV, 28 ps of
uncertainty and ideal clocks, on typical SRAM views with a 10% derate, so the figures are estimates.

Cause
-----

Synthesis had met its own estimate with 1 ps to spare and built the wide sums as ripple chains of majority
cells, which were then a few wires too slow once placed. The three worst ends of r03 all end in such chains::

    u_req_in.offset[63]          +14.2   running offset: offset + 4 x stride, 64 bits, behind the load select
    u_addr_gen.front_group[70]   +37.6   segment base + offset, then the page split
    u_result.slot_allow          +37.6   slot and credit counts from u_result.wait_pointer

    _094921_/Y (MAJx2_ASAP7_75t_SL)   387.4
    _094928_/Y (MAJx2_ASAP7_75t_SL)   539.0  ...  nine MAJx2 on the way ...
    _099031_/Y (MAJx2_ASAP7_75t_SL)   753.5
    u_req_in.offset[63]$_DFFE_PP_/D   874.5   14.2 (MET)

Fix
---

The synthesis script now derates cell delays by 10% late, 5% over layout and sign-off, so that synthesis builds
these sums for the time that placement leaves them. Nothing changed in the constraints that layout and sign-off
read. r05 is r03's RTL with that one change.

=============================  ==========  ==========  ==========
Figure                         r03         r05         r06
=============================  ==========  ==========  ==========
Cells after synthesis          61,123      61,668      61,483
Placed cells                   67,574      68,258      68,208
SLVT share of cells            4.9%        5.5%        4.2%
Worst setup slack (ps)         +14.2       +42.6       +26.5
u_req_in.offset[63] (ps)       +14.2       +81.3       +26.5
u_addr_gen.front_group (ps)    +37.6       +80.7       +29.3
u_result.slot_allow (ps)       +37.6       +86.1       +116.0
Tightest gcell (routing)       104%        106%        104%
=============================  ==========  ==========  ==========

The derate cost 545 cells (0.9%) and 0.3% of area. In r05 the worst end moved to the miss table's probe, a
lane's page from ``u_lookup_xbar.result_lane`` compared with every entry to decide merge or allocate
(``u_miss_table.state[12]``, +42.6 ps, 21 cells).

r06 is the same flow on the units as they stood some minutes later. The front end now passes the next offset
from ``u_addr_gen`` (``issue_next_offset``) into a gated register in ``u_req_in``, and the running offset is the
worst path again at +26.5 ps, through 16 majority and full-adder cells. The miss table's probe and its
maintenance word have 67.8 and 47.8 ps.

RTL to change
-------------

In r06, 21 ends have less than the 47 ps that the plan keeps for the ECO, in three places of the RTL. No
setting of the flow was swept for them:

- ``u_req_in.offset`` (+26.5 ps, 5 ends): the running offset of a strided descriptor. Adding ``4 x stride`` to a
  register that already holds the next offset, one cycle ahead, takes the load select out of the 64-bit carry.
- ``u_park.write_element`` (+28.4 ps, 13 ends): ``queue_read`` chooses the popping lane, and that choice then
  fans out through four buffers to the whole element word. Registering the one-hot choice of the lane to pop
  leaves only the word's multiplexer in the cycle.
- ``u_addr_gen.front_group`` and ``stage1_offset`` (+29.3 ps, 3 ends): segment base plus offset, then the page
  split by page size, in one cycle.

Unchecked
---------

The clock tree, hold repair and routing were not run, so the port-register skew, the clock gates' own timing
and the DRC count are open. Hold at ideal clocks is -15.2 ps at the SRAM inputs, as expected before the tree.
