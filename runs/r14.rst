r14 to r16: edge memory grids and the hold repair after routing
================================================================

r14 strengthens the grid where r13 dropped 80 mV: the M8 straps now repeat every 10.8 um instead of 21.6 um, and
the segment memories and park register files get a grid of their own, with M5 straps every 1.08 um over the
macro itself (the bank memories keep 4.32 um and their 2 um halo). Netlist and all other settings are those of
r13. Timing is on extracted wires at SS and FF with 5% OCV and typical SRAM views with a 10% derate (estimates).

Sign-off of r14 (``--only power,ir,drc,slack,electrical,grid,routing,lvs,clocks``) met the drop limit on both
supplies, and passed grid, LVS, electrical, routing, clocks, power (110.1 mW at TT) and the DRC deck (no marker
outside the rules that stock blocks break, on 100 of 496 windows)::

    PASS  power        4 of 4 items passed, 1079 s
    PASS  ir           2 of 2 items passed, 1538 s
    PASS  drc          3 of 3 items passed, 1845 s
    PASS  clocks       16 of 16 items passed, 2012 s
    VDD: Worstcase IR drop: 1.57e-02 V, Percentage drop: 2.24 %
    VSS: Worstcase IR drop: 1.84e-02 V, Percentage drop: 2.63 %
    FAIL  slack        34 of 36 items passed, 361 s
            fail hold/func/FF: -0.000164 ns (at least 0), req_data[0] to u_req_in.skid_beat[0]$_DFF_P_/D

One end missed hold by 0.16 ps at FF, where the flow's own extraction had read +2.9 ps, above the repair's
margin of 2 ps. r15 raised that margin to 5 ps. The repair found the one end and added 1,851 hold buffers,
since it also pads ends that already meet the margin. r16 asks it for the missed ends only, and it added one
buffer on the path from ``req_data[0]``.

======================================  ==========  ==========  ==========  ==========
Figure                                  r13         r14         r15         r16
======================================  ==========  ==========  ==========  ==========
Cells after routing                     75,204      74,589      76,440      74,590
Hold buffers                            11,957      11,685      13,546      11,686
Setup slack, slow, flow (ps)            +17.2       +40.7       +40.7       +40.7
Hold slack, fast, flow (ps)             +5.7        +2.9        +10.6       +6.2
Router markers                          0           0           0           0
Worst static drop, VDD / VSS,           11.4% /     2.24% /     (r14's      (r14's
sign-off                                8.4%        2.63%       grid)       grid)
Setup, sign-off (ps)                    met         met         not run     +47.2
Hold, sign-off, FF (ps)                 met         -0.16       not run     +7.0
======================================  ==========  ==========  ==========  ==========

Clock tree of r16 (R9, R10)
---------------------------

At the slow corner the insertion delay is 276.3 ps and the 955 registers on port paths lie from -15.9 to +13.1 ps
around the mean; at the fast corner 160.2 ps, from -9.3 to +9.6 ps. The SRAM clocks lead the registers that
launch their inputs by 31 to 122 ps at the slow corner (12 to 64 ps at the fast corner); the leads of the
segment memories and the bank 3 page entries stray furthest from the 60 ps aimed at. The routed design holds
11,686 hold buffers, most on the shift paths into ``SI``, and its worst hold slack at FF is +6.2 ps in the
flow's extraction.

Sign-off of r16 (``--only slack,electrical``) passed both, with +47.2 ps of setup and +7.0 ps of hold::

    PASS  electrical   13 of 13 items passed, 582 s
    PASS  slack        36 of 36 items passed, 584 s
    figures: period_ns=0.941 setup_slack_ns=0.047226 hold_slack_ns=0.006968

Unchecked
---------

r17 rebuilt r16 from synthesis after the tree's options moved into the tool include, and gave the same final
netlist, cell for cell. It is the layout that ``build/flow`` holds and the picture shows.

Whole sign-off of r17
---------------------

``signoff run signoff/vtu.toml -j 8`` on r17 passed 28 checks, with the record of figures the one open item (no
row in ``runs/signoff.csv`` yet)::

    PASS  slack        36 of 36 items passed, 674 s
    PASS  ir           2 of 2 items passed, 1864 s
    PASS  drc          3 of 3 items passed, 2130 s
    OPEN  record       0 of 1 items passed, 0 s
    figures: ... power_mw=110.11 period_ns=0.941 setup_slack_ns=0.047226 hold_slack_ns=0.006968 ...
    SIGNOFF OPEN vtu (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Timing through the SRAMs rests on their typical views with a 10% derate, so those slacks are estimates.
