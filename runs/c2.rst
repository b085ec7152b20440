c2: whole sign-off of the compact outline
=========================================

c2 ran ``signoff run signoff/vtu_1125_compact.toml -j 8 --record`` at commit c59f543 on the layout of trial
c1j, rebuilt on the pinned outline (the synthesized netlist, placed DEF, final DEF and final netlist were the
same byte for byte). It ended with SIGNOFF PASS vtu_1125_compact in 61 minutes: 29 checks passed, the planted
fault ``eight_entries`` among them, and frozen, antenna, rebuilt, levels and record had nothing to judge. It
wrote the level's rows into ``runs/signoff.csv``. No violation needed burning down: every class passed on the
first routed layout. SRAM paths, SRAM power and the static drop rest on typical views and are estimates.

=====================================  ==========================  ==========================  ===============
Figure                                 compact (c2)                grade (s7)                  Check
=====================================  ==========================  ==========================  ===============
Setup slack, func, SS                  +23.5 ps (estimate)         +31.1 ps (estimate)         slack
Hold slack, func and shift, FF         +10.2 ps (estimate)         +9.2 ps (estimate)          slack
Power, TT, bench workload              118.4 mW (estimate)         118.2 mW (estimate)         power
Static IR drop                         1.95% (13.6 mV, estimate)   1.17% (8.2 mV, estimate)    ir
Die                                    294.246 x 147.150 um        316.116 x 158.220 um        size, goals
Die area                               43,298.3 um2 (goal 43,600)  50,015.9 um2                goals
Cells after routing                    77,012                      77,849                      placement
Hold buffers                           3,348 (4.3%)                3,724 (4.8%)                own count
Wire length, vias                      862,371 um, 958,559         835,455 um, 920,654         routing
Router and DRC violations              0                           0                           routing, drc
Clock skew, insertion delay at SS      48.3 ps, 281 ps             47.9 ps, 283 ps             clocks
Port clock skew                        13.3 ps                     18.8 ps                     clocks
Hit elements a cycle                   4.000 (4.50 G/s)            4.000 (4.50 G/s)            bench, goals
Hit latency, largest                   8 cycles                    8 cycles                    bench, goals
New-page stream at a = 2               0.953 elements a cycle      0.953                       bench, goals
Miss entries in use                    16                          16                          bench
Lines, branches covered                100%, 99.67%                100%, 99.67%                coverage
Mutants                                29 of 30, 20 of 20 control  29 of 30, 20 of 20          mutants
=====================================  ==========================  ==========================  ===============

The hold buffers are those of the flow's final report (cells named for hold repair or of the HB kind). The
compact layout needs 376 fewer, since its registers stand closer together. Setup is 7.6 ps worse than the
grade's and the routed wires 3.2% longer, as the trial's loss of slack in every group foretold. The worst setup
paths at SS are port paths, as at the grade, from the run's ``timing/func/SS/setup.rpt``::

  Startpoint: req_data[96] (input port clocked by clk)
  Endpoint: u_req_in.active$_SDFFE_PP0P_
                                          0.0235   slack (MET)
  Startpoint: miss_ready (input port clocked by clk)
  Endpoint: u_miss_table.send_pointer[0]$_SDFFE_PP0P_
                                          0.0254   slack (MET)
  Startpoint: req_data[156] (input port clocked by clk)
  Endpoint: u_seg_table.u_low.u_macro
                                          0.0276   slack (MET)
  Startpoint: u_park.replay_valid$_SDFF_PP0_
  Endpoint: u_miss_table.count[63]$_SDFF_PP0_
                                          0.0298   slack (MET)

The static drop rose from 1.17% to 1.95%, more than the trial's estimate of about 1.4%, which scaled the grade's
sign-off figure by the trial's own ratio of worst drops. The same power flows through a 13% smaller die over
fewer M9 straps. It stays within the 3% limit, so no strap was added.

The own checks passed on the same layout (``make checks check-port-clock check-banned equiv
LEVEL=vtu_1125_compact``): start utilization 60.20% against the floor of 60%, SLVT 4.3%, 73,332 placed cells
against the plan's 73,300 (1.00), 16 scan chains with 16,121 flops shifted through, the four-state reset check,
the page-size checker in all twelve bench runs at 888 ps, port flops within 10.3 ps of their mean arrival of
310.3 ps, no banned cell among 181,444 instances, and the placed netlist equal to the grade's RTL. ``make views
check-views LEVEL=vtu_1125_compact`` wrote the views, and the models agreed with flat timing within 1.67 ps at
SS and 0.79 ps at FF over 22,592 values a corner. ``make sram-clock-report LEVEL=vtu_1125_compact`` gave SRAM
clock leads of 30.0 to 59.2 ps at FF, inside the band of 26 to 161 ps.

The released levels' clock trees were built again with the changed scan ordering (commit b74f0f4), and the trees
of ``vtu``, ``vtu_miss16`` and ``vtu_1125`` were the same byte for byte as in run s7.
