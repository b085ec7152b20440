r11 and r12: scan ports, port buffers and repair after routing
==============================================================

r11 is the flow after r10 with two changes from the sign-off of r10. The flow now lifts the functional SDC's
exceptions on ``scan_in`` and ``scan_out`` when it frees ``scan_en``, so their hold is repaired, and it buffers
again every input that meets logic directly. Both runs used the units as they stood at 18:48, built in a
separate folder (``FLOW_BUILD``) so that other work on ``build/flow`` could not mix netlists. Timing is the final
report's, on extracted wires at SS and FF with 5% OCV and typical SRAM views with a 10% derate (estimates).

r11
---

``signoff run --only slack,electrical,clocks`` passed every slack item and failed one electrical item::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
    PASS  slack        36 of 36 items passed

The scan stitch hangs each chain's last flop on its output port, and that flop's functional net also feeds
logic. The port step now also puts a buffer right before every output port that shares its net or is driven by
logic.

r12
---

r12 added that step and the repair on extracted wires after detailed routing (``make eco``). Extraction read
+23.3 ps of setup and +6.8 ps of hold, above the repair's margins of 0 and 2 ps, so the round changed nothing, and
the step stands ready for the misses that later RTL brings::

    eco: before
    worst slack max 23.3
    worst slack min 6.8

    u_addr_gen.front_group[267]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1140.7 1117.5   23.1 (MET)
    u_miss_table.fill_message[57]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  182.3  189.3    7.0 (MET)

======================================  ==========  ==========  ==========
Figure                                  r10         r11         r12
======================================  ==========  ==========  ==========
Placed cells                            62,651      62,823      62,823
Cells after routing                     74,822      75,306      75,446
Hold buffers                            12,076      11,592      11,648
Setup slack, slow (ps)                  +59.7       +21.3       +23.1
Hold slack, fast (ps)                   +5.7        +6.2        +7.0
Router markers                          0           0           0
Share of die over 100% (grt)            0.1%        0.2%        0.2%
Sign-off port buffers                   2 missing   2 missing   (below)
Sign-off hold, shift, SS (ps)           -51.0       met         (below)
======================================  ==========  ==========  ==========

Clock tree after routing (R9, R10)
----------------------------------

In r12, at the slow corner, the insertion delay is 278.9 ps and the 966 registers on port paths lie from -10.7 to
+9.4 ps around the mean; at the fast corner 162.3 ps, from -7.1 to +8.5 ps. The bank memories are clocked 47 to
73 ps ahead of the registers that launch their inputs, the segment memories 92 and 109 ps, and the park register
files only 18 and 22 ps (5 and 11 ps at the fast corner). 11,648 hold buffers stand in the routed design, most on
the shift paths into ``SI``, and the worst hold slack at FF is +7.0 ps in the flow's extraction. The global route
leaves 20 gcell edges over the adjusted capacity, all with free tracks, and no overflow.

Open
----

The buffers for the park register files are picked on placement estimates, and those clocks come out later than
aimed at after routing, because the nearest tap early enough lies some 150 um away. Their hold is met by buffers
at the inputs instead.
