s1 and s2: whole sign-off from a clean checkout, and RTL freeze
================================================================

Both runs started from a fresh clone with an empty build folder and ran ``make final layout-picture`` and then the
whole sign-off and the own checks. s1 used commit 913b9cc (``make signoff``), s2 commit 132c424 with
``signoff run signoff/vtu.toml -j 12 --record`` in place of the plain run. The flow took about eight minutes to
GDS on seven to twelve threads, the sign-off about forty. Timing through the SRAMs and the power and drop of the
macros rest on their typical-only views, so those figures are estimates.

s1
--

s1 ended in SIGNOFF FAIL with 26 checks passed. The grid of s1 still had two M5 straps over each park register
file, and the drop reached 11.4% at one of them::

    FAIL  ir           0 of 2 items passed, 1859 s
            fail drop/VDD: 11.384 % (at most 3), 79.7 mV at u_park.u_park_low.u_macro (301.658, 53.664)
            fail drop/VSS: 8.3583 % (at most 3), 58.5 mV at u_park.u_park_low.u_macro (301.658, 53.28)

The denser M8 straps and the grid of the edge memories (r14) went into s2.

s2
--

s2 passed 27 checks. The only failure was ``record``, whose pending row no longer covered a failure, since the
run itself wrote ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 586 s
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row vtu:record: remove the row
    SIGNOFF FAIL vtu (not signed off): 27 passed; failed: record

The row has been removed and the recorded figures committed. No whole run has printed SIGNOFF PASS yet; the next
one confirms it.

=======================================  ==============  ==============
Figure                                   s1              s2
=======================================  ==============  ==============
Setup slack, SS (ps)                     +30.5           +47.2
Hold slack, FF (ps)                      +6.2            +7.0
Power at TT (mW)                         passed          110.1
Static drop, worst rail                  11.4%           2.63%
DRC markers beyond a stock block's       0               0
Placed cells, before the tree            62,822          62,822
Cells after routing                      75,204          74,590
Port registers, spread around the mean   16.2 ps         24.1 ps
SLVT share of cells                      2.7%            2.3%
=======================================  ==============  ==============

RTL freeze
----------

The RTL is frozen at commit a879051, the last commit that changed ``rtl/``. Synthesis keeps registers by name
(``set_register_policy keep``). Later RTL changes need a reason from a report, a review or a failing test. The
outline of s2:

=====================  ==========  ==========  ============
Outline                Width (um)  Height (um)  Area (um2)
=====================  ==========  ==========  ============
Die                    307.908     154.170     47,470.2
Core                   303.804     149.850     45,525.0
=====================  ==========  ==========  ============

Coverage in s2 is 100% of lines and 99.7% of branches with the twelve bench runs.

ECO groundwork
--------------

The kit update will ban the 0.33-drive cells and the AOI/OAI cells of five or more inputs and add 10% of wire
capacitance on M1 to M7. In s2:

- 0.33-drive cells: none, since synthesis and repair leave every fractional drive out except the HB delay cells.
- AOI/OAI cells of five or more inputs: 9 instances, all ``AOI221x1`` (3 LVT, 4 RVT, 2 SLVT).
- Worst setup slack at SS is +47.2 ps over the whole design, so every north-band and crossbar route keeps at least
  the 47 ps that the plan holds back for the ECO.
- SLVT is 2.3% of cells, well under the plan's 15% at freeze and the specification's 25%.
