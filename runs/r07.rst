r07: clock tree and routing on the r06 placement
===============================================

r07 took the r06 placement through the clock tree, routing, filler cells and the GDS merge, to bring up the
stages after placement. The tree was built with the SRAM clock pins taken off ``clk``, clock wires estimated on
M5 and a skew bound of 40 ps. The SRAMs were then hung on the register tree, the SDC was read again against the
built tree, and setup and hold were repaired at the slow and fast corners. Timing after routing is the flow's own,
on extracted wires at SS and FF with 5% OCV, on typical SRAM views with a 10% derate, so its figures are
estimates.

Result
------

The clock tree has 1,691 buffers and nine levels. The routed design met setup by 15.6 ps and hold by 6.6 ps,
but detailed routing ended with 7 markers on M4 (6 spacing, 1 short), all where a tag memory stands on its
page-entry memory and the upper segment memory on the lower one:

=====================================  ================  ==============================
Place (um)                             Kind              Between
=====================================  ================  ==============================
(74.83, 48.96) to (74.87, 49.03)       spacing           net ``_019133_`` and the bank 0
                                                         page-entry memory
(74.83, 49.01) to (74.87, 49.03)       short             the same net and the bank 0
                                                         tag memory
(18.75, 23.76) to (18.77, 23.81)       spacing           a net and the upper segment
                                                         memory
=====================================  ================  ==============================

The lowest pin of an upper macro (``rd_out[0]``, 48 nm above its edge) cannot be reached without touching the
obstruction of the macro below it.

The SRAM clock buffers were each fed from the tap nearest the wanted arrival, but many taps at that arrival lie
far from the macros, and the long wire into a small buffer slowed it by up to 90 ps. Leads ranged from -30 to
+69 ps against the 60 ps that the plan asks for, and the fill of hold buffers at the SRAM inputs followed.

Hold repair added 13,902 buffers, 9,630 of them on scan inputs (``SDFH/SI``): in the flow the scan enable is
left free, so the shift path from each flop to the next is repaired too, and it is a bare wire between
neighbours.

==================================  ==========  ==========
Figure                              r06         r07
==================================  ==========  ==========
Stage                               place       GDS
Cells                               68,208      82,382
Setup slack, slow (ps)              +26.5       +15.6
Hold slack, fast (ps)               -15.2       +6.6
Hold buffers                        0           13,902
Insertion delay, slow / fast (ps)   (ideal)     288 / 167
Port registers around the mean,     (ideal)     -17.1 to +16.7
slow (ps)
Router markers                      (none)      7
Share of die over 100% (grt)        0.1%        0.1%
==================================  ==========  ==========

Fix
---

Stacked macros now stand 0.96 um apart (20 M4 tracks, so their pins stay on track), and each SRAM clock buffer
stands halfway between its tap and the macro and is a BUFx8. Both went into r08.

Unchecked
---------

The sign-off command was not run on r07, and the RTL had changed since r06, so r07 was not kept.
