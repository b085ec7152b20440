r12 whole sign-off and r13: grid vias
=====================================

The whole sign-off ran once on the routed r12 layout (``signoff run signoff/vtu.toml -j 8``, with ``-D flow`` on
the folder that r12 was built in), and ended in SIGNOFF FAIL with 22 checks passed. Setup met by 31.2 ps and hold
by 6.7 ps over both modes and the SS, TT and FF corners, on sign-off's own extraction. Timing through the SRAMs
rests on their typical views with a 10% derate, so those paths are estimates. LVS, routing, equivalence with the
synthesized netlist and with the RTL, crossings, clocks, the SDC checks, placement, macros and the grid passed::

    PASS  equiv        6 of 6 items passed, 193 s
    PASS  lvs          7 of 7 items passed, 361 s
    PASS  slack        36 of 36 items passed, 422 s
    PASS  routing      5 of 5 items passed, 663 s
    PASS  clocks       16 of 16 items passed, 1628 s
    figures: ... setup_slack_ns=0.031195 hold_slack_ns=0.006728 ... die_area_um2=47470 ... hit_elements_per_ns=4.2508
    SIGNOFF FAIL vtu (not signed off): 22 passed; failed: mutants, gatesim, structure, power, ir, drc, record

Misses
------

- ``drc``: 93 markers of M6.W.2 (M6 wider than 0.64 um across its track) and 12 of V7.M7.EN.1 (V7 enclosure by
  M7), none of which stock blocks have. Both sit in the grid's via stacks from M5 to M8: with a cut pitch of
  78 nm, a stack filled the whole 1.6 um M8 strap with 20 rows, so its M6 pad was 1.54 um tall, and its V7 array
  had one row more than the V6 array below, so the end cuts lacked M7 around them::

      - VIA56_20_1_78_78 + RECT M5 ( -60 -768 ) ( 60 768 ) + RECT M6 ( -23 -768 ) ( 23 768 ) ...
      - via7_8_120_1600_21_1_78_78 + VIARULE M8_M7 ... + ENCLOSURE 0 0 11 4  + ROWCOL 21 1  ;

- ``structure``: ``apb_pready`` is tied high and ``req_data[255:163]`` is read by no beat. Both follow the
  interface (no wait states; reserved and ignored bits), and are now listed under ``[[allow]]``.
- ``gatesim``, ``mutants``, ``power`` and ``ir`` did not run: the testbench that sign-off copied at its start
  did not build (``tb/vtu_tb.sv:2302``, a variable named ``before``, which is a keyword). The bench was mended
  minutes later.
- ``record``: ``runs/signoff.csv`` has no row yet.

r13
---

The grid's M5-to-M8 stacks now keep to six rows of cuts (``add_pdn_connect -max_rows 6``), in the core grid and
the SRAM grids. The stacks then have 0.44 um M6 pads and equal V6 and V7 arrays. r13 is the flow on the units as
they stood at 19:34, with that grid, built in its own folder.

======================================  ==========  ==========
Figure                                  r12         r13
======================================  ==========  ==========
Placed cells                            62,823      62,822    
Cells after routing                     75,446      75,204
Hold buffers                            11,648      11,957
Setup slack, slow, flow (ps)            +23.1       +17.2
Hold slack, fast, flow (ps)             +7.0        +5.7
Insertion delay, slow / fast (ps)       279 / 162   283 / 164
Port registers around the mean,         -10.7 to    -17.0 to
slow (ps)                               +9.4        +12.6
Router markers                          0           0
Sign-off setup / hold (ps)              +31.2 /     see below
                                        +6.7
======================================  ==========  ==========

Sign-off of r13 (``--only drc,gatesim,mutants,power,ir,structure,slack,electrical,routing``) passed structure,
electrical, slack, routing, power (110 mW at TT), gatesim and mutants, with the mended bench. The deck ran on 99
of its 100 windows before the run was stopped for r14, and found no marker of either grid rule there, where r12
had 121 of M6.W.2 and 30 of V7.M7.EN.1; it gave no verdict. The static drop failed::

    PASS  gatesim      24 of 24 items passed, 1115 s
    FAIL  ir           0 of 2 items passed, 1166 s
            fail drop/VDD: 11.384 % (at most 3), 79.7 mV at u_park.u_park_low.u_macro (301.658, 53.664)
            fail drop/VSS: 8.3583 % (at most 3), 58.5 mV at u_park.u_park_low.u_macro (301.658, 53.28)
    PASS  mutants      2 of 2 items passed, 1499 s

The logic cells see at most 14 mV; 193,826 of the 193,910 supply nodes drop less than 10 mV. The worst nodes
are the pins of the macros at the core's edges: 80 and 40 mV at the park register files, 24 mV at the segment
memories and 13 mV at the bank 3 page entries. A register file has two M5 straps of the SRAM grid over it, and
one M8 strap of each supply crosses it, so all its current passes two via stacks and up to 17 um of 0.12 um M5::

    (0.01264, 'M8', 295.044, 52.365, 'M8', 298.27, 52.365)      current in A, from the last M9 strap
    (0.006419, 'M5', 302.59, 52.512, 'M6', 302.59, 52.56)
    (0.002562, 'M5', 298.27, 52.512, 'M5', 298.27, 53.28)

In ``runs.csv`` the DRC column holds the router's markers after detailed routing, except for r12, whose figure
is the sign-off deck's (105 markers outside the rules that stock blocks break).
