c1: trial of the compact outline
================================

c1 is the first build of ``vtu_1125_compact`` at commit b74f0f4: the grade's synthesized netlist (67,007 cells)
placed on the updated kit under the grade's functional constraints, with scan flops, clock gates, 5% OCV and the
grade's uncertainty in. The floorplan script gave the outline from 60.2% start utilization and 2:1, and the
grade's arrangement: four bank columns in the south centre, segment SRAMs west, park register files east and the
north band above. ``make trial-report LEVEL=vtu_1125_compact`` wrote the worst end of each path group, with ideal
clocks, and ``make trial-map LEVEL=vtu_1125_compact`` the density, congestion and static drop by region of the
band. The best trial was then taken to GDS (``make final``). SRAM paths rest on
typical views and are estimates.

Outline
-------

=========================  =============================  ===========================
Figure                     ``vtu_1125_compact`` (c1)      ``vtu_1125`` (g1, s7)
=========================  =============================  ===========================
Start utilization          60.2%                          52.0%
Core, um                   290.142 x 142.830 (529 rows)   312.012 x 153.900
Die, um                    294.246 x 147.150              316.116 x 158.220
Die area, um2              43,298.3                       50,015.9
North band                 46.3 um                        57.3 um
Bank columns               48.62 to 245.62 um             59.56 to 256.56 um
North pins                 715 from 2.052 to 292.194      715 from 2.052 to 314.064
=========================  =============================  ===========================

The miss table region
---------------------

The design review (R27) expected the placer to spread the 16-entry miss table and stretch the fill compare, and
asked for a region at the east end of about 4,200 um2 near 70%. ``flow/miss_region.tcl`` builds it after macro
placement: the table's registers and every logic cell whose loads are all the table's registers or the miss and
fill outputs (17,349 cells, 2,571 um2), in the band under the miss and fill pins and then either down the east
strip or further west along the band. Each variant below is a placement at SS with ideal clocks:

=====  ========================================  ==========  ===========  ===========  ============================
Run    Region                                    Seed        Worst (ps)   TNS (ns)     Worst ends
=====  ========================================  ==========  ===========  ===========  ============================
c1a    strip, 4,202 um2 (61%)                    1           -232.2       -113.6       park reprobe key into the
                                                                                       table's ``behind`` flags
c1b    west, 4,200 um2 (61%)                     1           -54.6        -3.37        lookup crossbar lanes into
                                                                                       the table
c1c    west, 4,200 um2, table-fed logic only     1           -410.0       -27.0        the table's counters
c1d    west, 3,820 um2 (70%)                     1           -41.4        -1.09        crossbar lanes, ``req_ready``
c1e    west, 4,005 um2 (70% once routed)         1           -144.9       -1.72        park ``write_address``
c1f    west, 3,820 um2                           2           -87.8        -4.99        maintenance word
c1g    west, 3,820 um2                           3           -41.8        -1.49        ``miss_data``
c1h    strip, 3,829 um2 (70%)                    1           -141.5       -15.0        ``req_ready``, park
c1i    strip, 3,829 um2                          2           -238.0       -24.3        ``req_ready``
c1j    none                                      1           -33.6        -0.03        ``fill_ready`` alone
c1k    none                                      2           +23.8        0.0          none
=====  ========================================  ==========  ===========  ===========  ============================

The worst path of c1a starts at ``u_park.reprobe_key[24]``, whose flop drives 25 fF at 246 ps of slew across the
die into the compare of all 16 entries (-232.2 ps). Of the 172 failing ends of c1b, 170 start at
``u_lookup_xbar.result_lane`` and end in the table (``g_entry``, ``state``, ``decision_target``, ``behind``).
The region pulls the table 40 to 90 um east of the crossbar, whose lanes sit at x = 138 um (median), and the strip
takes the room beside the park register files that the park logic needs. The grade's placer had put the table in
the east half of the band's result end, beside the crossbar, and the park logic under the miss and fill pins and
over its register files. Without a region the compact placement keeps that arrangement (pictures ``c1_placement.png`` and
``c1_region.png`` beside this record, registers by unit over the cell density).

Each variant can be built again with ``make trial-report LEVEL=vtu_1125_compact`` and the level's region
settings on the command line: ``MISS_REGION=south`` or ``west``, with ``MISS_REGION_AREA=4200
MISS_REGION_GROWTH=1.09`` for the 4,200 um2 regions of c1a and c1b, ``MISS_REGION_CELLS=internal`` for c1c and
``MISS_REGION_GROWTH=1.09`` for c1e; the floorplan stamp holds these settings. The seed was given as
``GLOBAL_PLACEMENT_ARGS="-random_seed N"``, which no stamp holds, so the placement stamp was removed first.

The region improved the maintenance word in some placements (+61.4 ps in c1b, +23.2 in c1d) but not in others
(-66.9 ps in c1f), and every placement with a region had a worse worst end and total than each one without. The
level is therefore placed without it (``MISS_REGION = off``); ``MISS_REGION=west`` or ``south`` builds it again.
Seed 1, the default, is kept.

Worst ends by group
-------------------

Worst placed end of each group at SS, c1j against the grade. g1 and s7 placed the same netlist on the same
outline and gave the same figures:

==========================  ===========================  ===========================
Group                       ``vtu_1125_compact`` (c1j)   ``vtu_1125`` (g1, s7)
==========================  ===========================  ===========================
Maintenance word            +2.7 (``maint[30]``)         +40.1 (``maint[32]``)
Output ports                -33.6 (``fill_ready``)       +71.5 (``miss_valid``)
Request offset              +46.6                        +74.5
Offset adder                +70.0                        +82.7
Input ports                 +85.5                        +85.7
Tag SRAM reads              +87.9                        +92.5
SRAM inputs                 +85.5                        +93.1
Park SRAM reads             +86.6                        +135.4
Entry SRAM reads            +351.7                       +392.0
Segment SRAM reads          +480.5                       +477.3
Worst, total                -33.6, -0.03 ns              +40.1, 0
==========================  ===========================  ===========================

Every group but the segment reads lost slack, as the review (R30) warned: the die is 22 um narrower and the band
11 um lower, so the crossbar, the table and the park share less room. The only failing end is ``fill_ready``, an
output whose register is sized by the repair after the tree. Placed timing at SS is within 5% of the period
(-33.6 ps against 44 ps), so the outline was pinned (``make freeze-outline LEVEL=vtu_1125_compact``) and the
rebuild on the pinned outline gave the same synthesized netlist, placed DEF, final DEF and final netlist byte for
byte.

Density, congestion and static drop
-----------------------------------

Cell density by region of the north band after placement (cells whose centre lies in the region, over its area
outside the macros and their 2 um halos):

===============================  ==================  ==================
Region                           compact (c1j)       grade (g1)
===============================  ==================  ==================
Band, request end                46.9%               37.5%
Band, result end                 56.5%               54.1%
Band, miss and fill end          49.2%               38.0%
East strip above the park files  39.7%               50.0%
Whole band                       51.4%               44.4%
Whole core                       46.8%               37.0%
===============================  ==================  ==================

The global route of c1j left 305 tracks of overflow on 239 edges, 230 of them in the band's result end, where the
crossbar's lanes turn south into the bank channels (``c1_congestion.png``); the grade left 131 on 109 edges in the
same place. The detailed router cleared both with no violation. Routed wire length is 862,371 um against the
grade's 835,454 um (+3.2%).

Static drop at placement, at SS with the tool's default activity and every M9 strap fed, worst and mean in % of
0.63 V. The method reads the grade at 2.77% where its sign-off read 1.17% at TT with the workload, so the figures
compare outlines, not against the limit:

===============================  ==============================  ==============================
Region                           compact, VDD and VSS            grade, VDD and VSS
===============================  ==============================  ==============================
Band, request end                2.99, 2.84 (mean 0.72, 0.73)    2.33, 2.77 (mean 0.70, 0.70)
Band, result end                 1.85, 2.85 (mean 0.94, 1.01)    2.00, 2.57 (mean 0.89, 0.92)
Band, miss and fill end          2.27, 3.31 (mean 1.14, 1.23)    2.16, 2.30 (mean 0.98, 0.98)
East strip                       1.79, 1.74 (mean 0.95, 0.97)    1.45, 1.61 (mean 0.63, 0.64)
Whole core                       2.99, 3.31 (mean 0.83, 0.85)    2.33, 2.77 (mean 0.76, 0.76)
===============================  ==============================  ==============================

The worst drop rises by about a fifth, less than the third that the plan foresaw, and the mean by a tenth. Scaled
to the grade's sign-off figure this is about 1.4% against the 3% limit, so the grid pitch was kept and no strap
was added; the sign-off of run c2 reads the drop itself.

What was not run
----------------

Placements without a region were drawn at two seeds only, and the region at up to three. The static drop at
placement uses no workload and the slow corner; it is an estimate.
