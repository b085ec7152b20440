g2: whole sign-off of the 1.125 GHz grade
=========================================

g2 ran ``signoff run signoff/vtu_1125.toml -j 8 --record`` at commit dbd7278 on the layout of g1, rebuilt on the
pinned outline, in 47 minutes. It ended with SIGNOFF PASS vtu_1125 (29 checks, the planted fault
``eight_entries`` among them) and wrote the level's rows into ``runs/signoff.csv``. No violation needed burning
down: every class passed on the first layout. SRAM paths, SRAM power and the static drop rest on typical views
and are estimates.

===================================  ==========================  ==========================================
Figure                               vtu_1125 (g2)               Check
===================================  ==========================  ==========================================
Setup slack, func, SS                +31.1 ps (estimate)         slack
Hold slack, func and shift, FF       +9.2 ps (estimate)          slack
Hold slack, func, SS                 +27.2 ps (estimate)         slack
Power, TT, bench workload            118.2 mW (estimate)         power
Static IR drop                       1.17% (8.2 mV, estimate)    ir
Cells after routing                  77,849                      placement, size
Die                                  316.116 x 158.220 um        size
Router and DRC violations            0                           routing, drc
Hit elements a cycle                 4.000 (4.50 G/s)            bench, goals
Hit latency, largest                 8 cycles                    bench, goals
New-page stream at a = 2             0.953 elements a cycle      bench, goals (at least 0.9)
Miss entries in use                  16                          bench
Lines, branches covered              100%, 99.67%                coverage
Mutants                              29 of 30, 20 of 20 control  mutants
Port clock skew                      18.8 ps                     clocks
Clock skew, insertion delay at SS    47.9 ps, 283 ps             clocks
===================================  ==========================  ==========================================

The worst setup paths at SS, from ``build/signoff/vtu_1125/timing/func/SS/setup.rpt``::

  Startpoint: u_req_in.index_select[2]$_DFF_P_
  Endpoint: u_addr_gen.stage1_offset[179]$_DFF_P_
                                          0.0311   slack (MET)
  Startpoint: u_req_in.stride[1]$_DFF_P_
  Endpoint: u_addr_gen.stage1_offset[79]$_DFF_P_
                                          0.0380   slack (MET)
  Startpoint: req_data[107] (input port clocked by clk)
  Endpoint: u_req_in.active$_SDFFE_PP0P_
                                          0.0401   slack (MET)
  Startpoint: miss_ready (input port clocked by clk)
  Endpoint: u_miss_table.send_pointer[1]$_SDFFE_PP0P_
                                          0.0416   slack (MET)
  Startpoint: req_data[154] (input port clocked by clk)
  Endpoint: u_seg_table.u_high.u_macro
                                          0.0417   slack (MET)

These are the groups that the plan expected to fail at 888 ps: the offset adder from the index select into
``stage1_offset``, the request port into ``u_req_in.active``, ``miss_ready``, which enables the miss output
register directly, and the request port into the segment SRAM. Each keeps at least 31 ps.

The own checks of the level passed on the same layout (``make checks check-port-clock check-banned
LEVEL=vtu_1125``): start utilization 52.0%, SLVT 5.7%, 73,344 placed cells against the plan's 76,000 (0.97),
16 scan chains with 16,121 flops shifted through, the four-state reset check, the page-size checker in all
twelve bench runs at 888 ps, port flops within 20.1 ps of their mean arrival of 314.0 ps, and no banned cell
among 205,175 instances. ``make views check-views LEVEL=vtu_1125`` wrote the views, and the models agreed with
flat timing within 1.75 ps at SS and 0.68 ps at FF over 22,592 values a corner. ``make sram-clock-report
LEVEL=vtu_1125`` gave the SRAM clock leads of the specification's section on the grade, all within their band.

With the functional constraints now taking the core period as a variable, ``vtu``, its ECO and ``vtu_miss16``
were rebuilt in the working build folder (``make final``, ``make eco-all``, ``make final LEVEL=vtu_miss16``),
and their DEF and netlists were the same byte for byte as before.
