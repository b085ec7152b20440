r04: bank flops held in their channels
======================================

In r03 the flops of banks 1 to 3 settle in the north band, 45 to 140 um west of their SRAM columns, while the
plan puts each bank's logic in the 16 um channel beside its column. r04 tried the plan's arrangement: a region
over each channel, holding the 422 flops of that bank (way-valid bits, request copies and the result word).
Netlist and all other settings were those of r03, and timing is at SS with scan flops, 5% OCV, 28 ps of
uncertainty and ideal clocks, on typical SRAM views with a 10% derate (estimates).

Result
------

Only the flops carry their module's name in the flat netlist, so only they could be held. Their logic stayed
with the crossbar in the north band, and the wires between the two crossed the channel mouths. The hit
compare now ends in a weak cell that drives a wire down into the channel::

    u_bank_2.u_tag_ram.u_macro/rd_out[139]              239.8
    rebuffer5463/Y (BUFx3_ASAP7_75t_L)      27 loads    548.5
    _098481_/Y (AO32x1_ASAP7_75t_R)     31.1 fF, 490.7 ps slew   792.0
    _098482_/Y (AO221x1_ASAP7_75t_R)    17.2 fF                 1105.8
    u_bank_2.result_ppn[7]$_DFF_P_/D                           1134.2   -282.6 (VIOLATED)

=============================  ==========  ==========
Figure                         r03         r04
=============================  ==========  ==========
Placed cells                   67,574      67,681
Worst setup slack (ps)         +14.2       -282.6
Total negative slack (ps)      0           -5,269
Worst end                      u_req_in.   u_bank_2.
                               offset[63]  result_ppn[7]
Tightest gcell (routing)       104%        115%
Share of gcells over 100%      0%          3%
=============================  ==========  ==========

Decision
--------

The regions were dropped, and the bank flops stay free. The placer's choice in r03 follows the data: a bank's
result and way-valid bits are read by the return crossbar every cycle, and the SRAM read data reach the band
over the macros on M5 to M7 with 120 to 234 ps to spare (``u_bank_*.result_ppn`` in r03). The channels still
hold part of each bank's logic, as the placement picture shows.

Unchecked
---------

The placement was not repaired for timing, so the long wire above was left as placed, and no repair was tried
on this arrangement.
