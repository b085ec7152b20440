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

Sign-off of r13 (``--only drc,gatesim,mutants,power,ir,structure,slack,electrical,routing``) is recorded below
as far as it had run.

In ``runs.csv`` the DRC column holds the router's markers after detailed routing, except for r12, whose figure
is the sign-off deck's (105 markers outside the rules that stock blocks break).
