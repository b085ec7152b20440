d1: trial placements of the 16-entry derivative
================================================

d1 is the first build of ``vtu_miss16`` at commit 5032b48's flow, on the updated kit from synthesis on: the 105
banned cells barred in synthesis and layout, and the derived layer RC in every estimate. Two trials were placed
with the floorplan script's own outline at 52% and 2:1, with scan flops swapped and stitched, the RTL's clock
gates, the functional constraints' OCV derates (5% on cells and nets, 10% on the SRAM arcs) and the 28 ps setup
uncertainty. Clocks are ideal at placement. ``make trial-report`` wrote the worst ends and the watched ends.

d1a has the released RTL at 16 entries and d1b the derivative's patched RTL. Each was then taken to GDS by
``make final``, and d1a's layout through sign-off's slack and electrical checks. SRAM paths rest on typical
views and are estimates.

=====================================  ===================  ===================
Figure                                 d1a, released RTL    d1b, patched RTL
=====================================  ===================  ===================
Cells after synthesis                  67,425               67,287
Die (floorplan script), um             316.224 x 158.220    316.062 x 158.220
Placed cells                           73,233               73,362
SLVT share at placement                8.8%                 7.5%
Worst setup end, placed, SS            +32.9 (maint[1])     +61.1 (count[78])
Worst ``maint`` end, placed, SS        +32.9                +70.1
Maint clock-gate enable, placed, SS    +297.0               +250.6
Worst ``behind`` end, placed, SS       +88.7                +85.1
``maint_valid``, placed, SS            +187.8               +241.6
Setup, routed, flow's view, SS         +25.3                +21.2
Hold, routed, flow's view              +9.2                 +9.3
Cells after routing                    77,016               77,435
Hold buffers                           3,252                3,080
Sign-off setup / hold (slack check)    +32.4 / +7.5         run d2
=====================================  ===================  ===================

Diagnosis
---------

Without the patch the worst placed end is the maintenance word, as the design review expected, but at +32.9 ps
rather than -26 ps: placement repair spent SLVT cells (8.8% at placement) on the entry select. Its path runs
from ``u_lookup_xbar.issue[43]`` through the fill compare and ``fill_take`` into the 54-bit key select and
``maint[1]``.

With the patch the bypassed word takes its key from the fill register, and the select over the entries carries
only the page size. The word's worst end rose to +70.1 ps and the design's worst placed end to +61.1 ps, within
5% of the period, with 1.3 points less SLVT. The word's worst path now runs from an entry key through the
compare into ``maint_bypass``, which selects 98 bits; the routed worst end is the offset adder
(``u_req_in.offset[61]``, +21.2 ps in the flow's view), as in ``vtu``.

The outline of d1b is the derivative's frozen outline (see the specification's "Outline" section).
