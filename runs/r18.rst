r18: scan chains ordered along the clock tree
==============================================

The routed design of s2 held 11,686 hold buffers, 15.7% of its 74,590 cells. This run finds where they stood and
why, and removes the cause. Timing through the SRAMs rests on their typical views with a 10% derate, so those
slacks are estimates.

Diagnosis
---------

Of the 11,076 buffers that hold repair named in s2, 9,181 drove nothing but ``SI`` pins, so they stood on the
shift paths from one flop's ``QN`` to the next flop's ``SI``. The shift paths of s2 were sorted by how the clocks
of their two flops part in the tree:

=============================  ==========  ===============  ==========
Clocks of the two flops        Shift hops  With hold buffer  Share
=============================  ==========  ===============  ==========
Same leaf buffer               3,520       0                0%
Leaves of one parent           1,983       159              8%
Leaves further apart           9,410       7,447            79%
=============================  ==========  ===============  ==========

The chains were cut by location after global placement, before the tree was built, so about two hops in three
joined flops on different branches. The launching clock then takes the early derate (0.95) and the capturing
clock the late one (1.05) over every stage below the common point, and the two branches differ by up to the
tree's skew. A shift path has only the flop's clock-to-output delay, 30 ps at FF, against 8 ps of uncertainty, a
library hold time of about 6 ps, that derate and that skew. The neighbouring flops of a leaf part only at their
clock pins, and none of those hops needed a buffer. The ``SI`` hold requirement and the flow's 10 ps margin are
the same for every hop and do not explain the split.

Fix
---

The clock-tree step now stitches the chains again once the tree is built (``flow/scan_order.tcl``). It walks
each clock's tree depth first, takes the flops of each leaf in a nearest-neighbour walk, and cuts the sequence
into chains of equal length, so that neighbours share a leaf or hang on leaves of one parent. A synchronizer's
second stage still follows its first stage. The chains keep their scan pins, and the buffers that drove only the
old shift wires are removed. The shift hops that cross from one leaf to another fell from 11,393 of 14,913 to
1,164, 205 of them between leaves of different parents. No lock-up element is needed, since no chain crosses
between the two clocks. The flow's hold margins are unchanged: the repair after routing keeps 5 ps and the sign-off read the worst end at FF within
3 ps of the flow's figure in s2 and r18.

Result
------

r18 is the frozen RTL with the outline of RTL freeze pinned in the flow settings and the new chain order; every
other input equals s2. Sign-off of r18 ran ``--only slack,electrical,power`` and passed all three.
``check-scan`` shifted a pattern through all 16 chains (14,987 flops) in the routed netlist.

======================================  ==============  ==============
Figure                                  s2              r18
======================================  ==============  ==============
Hold buffers on shift paths             9,181           51
Hold buffers, all                       11,686          3,074
Cells after routing                     74,590          66,504
Cell area (um2)                         25,131          24,667
Setup slack, func, SS (ps)              +47.2           +22.5
Hold slack, func, SS (ps)               +16.2           +26.1
Hold slack, func, FF (ps)               +7.0            +9.4
Hold slack, shift, SS (ps)              +16.2           +26.1
Hold slack, shift, FF (ps)              +7.0            +7.9
Power of the standard cells, TT (mW)    8.35            8.38
Power with the macros, TT (mW)          110.1           110.1 (s3)
SLVT share of cells                     2.3%            3.1%
======================================  ==============  ==============

The shift paths carried almost no functional power: ``QN`` toggles with the function, but the hold buffers drove
one ``SI`` pin each, so the 8,600 buffers fewer changed the cells' power by less than 0.1 mW. The gain is in
area, routing and the instance count that the kit-update ECO is measured against.

The worst setup path of r18 runs from ``u_req_in.index_select[0]`` to ``u_addr_gen.stage1_offset[113]``
through the offset adder, at +22.5 ps. It met +40.7 ps in the flow's extraction of s2 and +15.5 ps in r18's;
the repair after the tree took other choices once the shift hold work was gone, and no path in the adder came
closer than 22 ps at sign-off. The worst hold end in shift mode is the scan input ``scan_in[6]`` into its first
flop, at +7.9 ps.

Open: 2,317 hold buffers remain on functional paths, 2,040 of them between registers and 221 behind input
ports, where the port budgets count from the mean clock arrival.
