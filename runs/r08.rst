r08 to r10: pin access at the register files
=============================================

r08 ran the whole flow, from synthesis to GDS, on the units as they stood then, with the stacked macros 0.96 um
apart (r07). Setup and hold were met at global route, but detailed routing stopped with 590 markers, all on M4
along the west edge of the two park register files (245 spacing, 147 shorts, 95 end-of-line keep-outs, 50 corner
spacings and a few others, in groups of 16 to 18 along x = 297.68 um). Extraction then refused the 144 shorted
nets, so the final report did not run.

Cause
-----

The register file's signal pins are 24 nm squares at its west edge, 24 nm from the macro's own M4 supply
stripes, which start 48 nm inside the edge. The router lands a via from M5 on the pin and grows an M4 patch for
minimum area eastwards into the stripes, as in this net of r09's routed DEF::

    - _021610_ ( u_park.u_park_high.u_macro wdata_in[0] ) ...
      + ROUTED M4 ( 297468 11772 ) RECT ( 11 -12 61 12 )

In r07 the same pin was reached from a via 106 nm west of the edge, over an M4 wire long enough for its area.
What differed was only where the M5 tracks fall against the macro's edge, which moves with the die width. r09
put each pin column on an M5 track, which helped the SRAMs and made the register files no better (591 markers).
r10 places the register files so that the nearest M5 track lies 10 nm west of their edge, as in r07. The bank and
segment memories keep their pins on a track.

======================================  ==========  ==========  ==========
Figure                                  r08         r09         r10
======================================  ==========  ==========  ==========
Placed cells                            63,620      63,040      62,651
Setup slack, slow (ps)                  +35.1 grt   +12.1 grt   +59.7
Hold slack, fast (ps)                   +10.2 grt   +10.0 grt   +5.7
Hold buffers                            10,993      11,624      12,076
Router markers                          590         591         0
Share of die over 100% (grt)            0.2%        0.2%        0.1%
Stage reached                           route       route       GDS
======================================  ==========  ==========  ==========

Figures marked grt are the flow's estimate at global route, since the final report could not extract r08 and
r09. The others are the final report's, on extracted wires at SS and FF with 5% OCV and typical SRAM views with
a 10% derate (estimates). The RTL changed between each of these runs, so each was synthesized again.

r10 clock tree
--------------

The SRAM clock buffers were moved halfway between tap and macro, and the tap search now widens from the macro
outwards. After routing, at the slow corner, the leads over the launching registers are 46 to 108 ps, and 25 to
53 ps at the fast corner::

    slow: insertion delay 277.9 ps (mean of 14799 registers on clk)
    slow: 917 port registers from -8.6 to +6.2 ps of the mean
    fast: insertion delay 160.5 ps (mean of 14799 registers on clk)
    fast: 917 port registers from -3.1 to +6.6 ps of the mean
    slow: sram u_bank_0.u_entry_ram.u_macro       launch  287.9  clock  242.2  lead  45.7 ps
    slow: sram u_park.u_park_low.u_macro          launch  276.1  clock  167.6  lead 108.5 ps

The buffers are chosen on placement estimates, and the routed clock wires to the edge macros came out faster.

Sign-off on r10
---------------

``signoff run --only slack,clocks,electrical,crossings,sdc,constrained,exceptions,corners,parasitics`` on r10
failed on three items. Hold in the shift mode missed by 51 ps at SS from ``scan_in[0]`` to the first flop of its
chain, and ``scan_in[0]`` and ``scan_in[1]`` had no port buffer::

    fail hold/shift/SS: -0.051038 ns (at least 0), scan_in[0] to u_core_reset_sync.first$_DFF_P_/SI
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1]

The functional SDC cuts the scan ports, so the flow never timed them, and timing repair removed their port
buffers as lying on no timed path. The flow now lifts those two exceptions, as it frees ``scan_en``, and buffers
again every input that meets logic directly. A crossings entry for the shift mode matched nothing, since
sign-off does not search that mode, and was dropped.
