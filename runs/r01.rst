r01 and r02: miss table size
============================

The first placement of the whole design was made with ``MISS_ENTRIES`` at its default of 16. It placed
77,453 cells, half again the plan's 50,000, and missed setup by 5.6 ps before the clock tree. Both runs used
the same RTL and scripts, and timing is at SS with scan flops, 5% OCV, 28 ps of uncertainty and ideal clocks.
Timing through the SRAMs rests on their typical views with a 10% derate, so every figure here is an estimate.

Cause
-----

Synthesis gave 69,186 cells and 18,450 flops. The result slots (5,105 flops), the park buffer's queue and links
(4,799) and the miss table (2,551 at 16 entries) hold most of them, so the cell count follows the flops rather
than the logic. The miss table also set the worst path: an entry's key, compared with the fill, selects the
fill into the maintenance word in the same cycle, about 25 gates deep::

    u_miss_table.maint[40]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  888.7  894.3   -5.6 (VIOLATED)
    u_miss_table.maint[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  888.7  892.2   -3.5 (VIOLATED)
      u_miss_table.g_entry[2].key_stored[41]$_DFF_P_/QN  ->  load_slew13416/Y (24 loads, 96 ps)  ->  maint[40]

Fix
---

``MISS_ENTRIES`` was set to 8, the lowest value that the plan allows and the one nearest the plan's cell
count. At 24 entries synthesis gives 96,000 cells, which would place above the specification's ceiling of
100,000. The RTL's default is still 16, so the top's default and the Makefile must follow before the bench and
the equivalence check see the same design.

===========================  ==========  ==========
Figure                       r01 (16)    r02 (8)
===========================  ==========  ==========
Cells after synthesis        69,186      61,302
Placed cells                 77,453      68,306
Scan flops                   18,450      17,316
SLVT share of cells          8.7%        7.5%
Die (um)                     321.9 x     314.5 x
                             161.2       157.4
North band (um)              61.3        57.5
Start utilization            51.9%       51.9%
Worst setup slack (ps)       -5.6        +49.5
Total negative slack (ps)    -14.5       0
Hold, ideal clocks (ps)      -14.0       -15.5
Tightest gcell (routing)     108%        103%
===========================  ==========  ==========

At 8 entries the worst ends are the miss table's ``behind`` flags at +49.5 ps, and the maintenance word has
68.6 ps to spare. The floorplan check and the early sign-off run (constraints, exceptions, taps) pass on
r02.

Open
----

The hold figure is taken before the clock tree, with the SRAM inputs still unpadded; it is repaired after the
tree. The design was not routed, so no DRC count exists. In r02 the flops of bank 0 stay in its channel, but 67
to 79% of those of banks 1 to 3 sit in the north band, west of their columns (bank 1's at x = 64 um, its column
at 124 um). Their SRAM read data therefore climb to the band over the macros; these read paths are the ones to
watch after the clock tree.
