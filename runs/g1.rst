g1: trial of the 1.125 GHz grade
================================

g1 is the first build of ``vtu_1125`` at commit c5598d3: the 16-entry derivative's patched RTL with no patch of
its own, synthesized and laid out on the updated kit under the grade's functional constraints. Those are the
888 ps core clock with 28 ps of setup and 8 ps of hold uncertainty, the requirements' outside delays of 376,
424 and 471 ps at the ports, the crossing and reset limits at one core period, 5% OCV on cells and nets and 10%
on the SRAM arcs. Scan flops were swapped and stitched and the RTL's clock gates were in. The outline came from
the floorplan script at 52% and 2:1. Clocks are ideal at placement. ``make trial-report LEVEL=vtu_1125`` wrote
the worst end of each path group, and ``make final LEVEL=vtu_1125`` then took the same build to GDS. SRAM paths
rest on typical views and are estimates.

Before the trial, the address, enable and write-data slack of bank 3 was read from ``vtu_miss16``'s routed run
(``make sram-clock-report LEVEL=vtu_miss16``, flow's extraction, 941 ps).

Figures
-------

=======================================  =========================  ==========================
Figure                                   ``vtu_1125`` (g1, 888 ps)  ``vtu_miss16`` (d1b, 941 ps)
=======================================  =========================  ==========================
Cells after synthesis                    67,019                     67,287
Synthesis estimate of the clock          met by 14 ps               met
Die (floorplan script), um               316.116 x 158.220          316.062 x 158.220
Placed cells                             73,344                     73,362
SLVT share at placement                  8.7%                       7.5%
Worst setup end, placed, SS              +40.1 (``maint[32]``)      +61.1 (``count[78]``)
Worst hold, placed, before the tree      -14.9                      not recorded
Setup, routed, flow's view, SS           +25.0                      +21.2
Hold, routed, flow's view                +10.0                      +9.3
Cells after routing                      77,849                     77,435
Hold buffers                             3,724                      3,080
SLVT share after routing                 5.7%                       5.8%
=======================================  =========================  ==========================

Worst placed end of each group at SS (``build/vtu_1125/flow/3_trial.rpt``):

==========================  ==========  =============================================
Group                       Slack (ps)  End
==========================  ==========  =============================================
Maintenance word            +40.1       ``u_miss_table.maint[32]``
Output ports                +71.5       ``miss_valid``
Request offset              +74.5       ``u_req_in.offset[60]``
Offset adder                +82.7       ``u_addr_gen.stage1_offset[191]``
Input ports                 +85.7       ``u_miss_table.send_pointer[0]``
Tag SRAM reads              +92.5       ``u_bank_0.result_permissions[1]``
SRAM inputs                 +93.1       ``u_seg_table.u_high.u_macro/addr_in[5]``
Park SRAM reads             +135.4      ``u_park.replay_lane[18]``
Entry SRAM reads            +392.0      ``u_bank_2.result_permissions[1]``
Segment SRAM reads          +477.3      ``u_ctrl.result_data[31]``
==========================  ==========  =============================================

The worst placed path, from the fill register through the fill compare into the maintenance word::

  Startpoint: u_miss_table.fill_message[45]$_DFF_P_
  Endpoint: u_miss_table.maint[32]$_DFF_P_
   Fanout    Cap   Slew  Delay   Time   Description
       21   20.0  109.1   55.4  118.1 ^ _071642_/Y (INVx2_ASAP7_75t_SL)
       14   14.1   30.9   34.7  546.1 v _118177_/Y (OR2x6_ASAP7_75t_SL)
       20   16.2   62.3   29.8  608.1 ^ _118193_/Y (INVx3_ASAP7_75t_SL)
       23   19.2   76.7   52.5  660.6 ^ rebuffer4613/Y (BUFx3_ASAP7_75t_SL)
        1    1.0   22.4   87.9  748.5 ^ _118270_/Y (OA222x2_ASAP7_75t_R)
                               797.1   data arrival time
                               837.1   data required time
                                40.1   slack (MET)

Bank 3 before the trial (R25)
-----------------------------

In ``vtu_miss16``'s routed layout at 941 ps and SS, the input side of bank 3's tag SRAM (address, enable and
write data) has S = 135.2 ps, and the path from its read data into the entry SRAM has 108.1 ps. The joint
slack at 888 ps, S - 69 ps, is therefore +66 ps, so the SRAM clock lead alone can close the bank and the
compare needs no change in the RTL. The tag read figure of 37 ps in the design review is that of ``vtu`` in
run s3; the derivative's layout placed bank 3 with more room.

Diagnosis
---------

No group fails. The plan's estimate of about -22 ps scaled ``vtu_miss16``'s sign-off slack at 941 ps to the new
period with the same netlist, but synthesis and every repair ran again for 888 ps and spent more of the
timing-driven sizing on the paths that bind. The placed SLVT share rose from 7.5% to 8.7% and fell to 5.7% once
the final repair recovered it. The worst placed end is still the maintenance word, 40 ps inside the period,
and the routed worst end in the flow's view is +25.0 ps, 3.8 ps better than ``vtu_miss16``'s at 941 ps.

Placed timing at SS is within 5% of the period (44 ps) with positive slack, so no RTL fix was made and no cycle
was added or moved: the grade's RTL is ``vtu_miss16``'s patched RTL, and its pipeline, reservations and miss
round trip are those of the derivative. ``make equiv-patch1125`` proves the two equal (three proofs, 55 s in
all). The bench ran on this RTL at 888 ps before freeze (``signoff run signoff/vtu_1125.toml --only
lock,design,bench``): 4.000 hit elements a cycle, hit latency 8 cycles, 0.953 elements a cycle on the new-page
stream with 16 entries in use, and one park write a cycle.

RTL freeze
----------

``make freeze-outline LEVEL=vtu_1125`` (commit dbd7278) pinned the outline that the floorplan script gave on
this synthesis: cells of 11,207.8 um\ :sup:`2` with scan flops and macros of 13,732.9 um\ :sup:`2` at 52%, core
312.012 x 153.900 um, die 316.116 x 158.220 um (50,015.9 um\ :sup:`2`), north band 57.3 um. The rebuild on the
pinned outline gave the same DEF and netlist byte for byte, also after synthesis was run again from the joined
constraints file.
