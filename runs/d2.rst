d2: whole sign-off of the 16-entry derivative
==============================================

d2 ran ``signoff run signoff/vtu_miss16.toml -j 8`` on the layout of d1b (``make final LEVEL=vtu_miss16`` at
commit 5032b48) in 39 minutes. Every check passed but ``record``, which fails until the level has rows in
``runs/signoff.csv``; the planted fault was added to the configuration after the run started, and
``signoff run --only faults`` passed it alone (the 8-entry build fails the bench). The layout was then built
again with the outline written by ``make freeze-outline`` (commit d4d256e), and its DEF and netlists were the
same byte for byte. SRAM paths, SRAM power and the static drop rest on typical views and are estimates.

===================================  ==========================  ==========================================
Figure                               vtu_miss16 (d2)             Check
===================================  ==========================  ==========================================
Setup slack, func, SS                +30.4 ps (estimate)         slack
Hold slack, func, FF                 +10.3 ps (estimate)         slack
Hold slack, func, SS                 +30.1 ps (estimate)         slack
Power, TT, bench workload            111.4 mW (estimate)         power
Static IR drop                       1.45% (10.1 mV, estimate)   ir
Cells after routing                  77,435                      placement, size
Die                                  316.062 x 158.220 um        size
Router and DRC violations            0                           routing, drc
Hit elements a cycle                 4.000 (4.25 G/s)            bench, goals
Hit latency, largest                 8 cycles                    bench, goals
New-page stream at a = 2             0.953 elements a cycle      bench, goals (at least 0.9)
Miss entries in use                  16                          bench
Lines, branches covered              100%, 99.67%                coverage
Mutants                              29 of 30, 20 of 20 control  mutants
Port clock skew                      14.9 ps                     clocks
===================================  ==========================  ==========================================

The own checks of the level passed on the same layout (``make checks check-port-clock check-banned
LEVEL=vtu_miss16``): start utilization 51.9%, SLVT 5.8%, 73,362 placed cells against the plan's 72,000, 16
scan chains with 16,121 flops shifted through, the four-state reset check, the page-size checker in all twelve
bench runs, port flops within 17.8 ps of their mean arrival of 319.2 ps, and no banned cell among 204,727
instances. ``make views check-views LEVEL=vtu_miss16`` wrote the views, and the models agreed with flat timing
within 1.55 ps at SS and 0.77 ps at FF over 22,592 values a corner.

The worst setup path is the offset adder into ``u_req_in.offset``, as in ``vtu``, and the maintenance word
follows within 2 ps in the flow's own timing.

d3 ran the whole sign-off again with ``--record`` at commit bc2568a, on the layout rebuilt with the frozen
outline, in 46 minutes beside CI. It ended with SIGNOFF PASS vtu_miss16 (29 checks, the planted fault among
them), the same figures as d2, and wrote the level's rows into ``runs/signoff.csv``.
