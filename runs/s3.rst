s3: whole sign-off of the frozen design
========================================

s3 ran ``signoff run signoff/vtu.toml -j 10 --record`` in a fresh clone of commit 5cdef57, on the layout of r18
(the flow's outputs of that commit, built from the same committed inputs). It printed SIGNOFF PASS, with 27
checks passed and the rest not applicable: no lock folder beside the clone, nothing frozen, no antenna rules in
the kit, no committed views, no hardened blocks, no planted faults, and no record to compare while recording.
Timing through the SRAMs and their power rest on the typical-only views, so those figures are estimates::

    PASS  bench        16 of 16 items passed, 407 s
    PASS  slack        36 of 36 items passed, 735 s
    PASS  ir           2 of 2 items passed, 1190 s
    PASS  drc          3 of 3 items passed, 1362 s
    PASS  mutants      2 of 2 items passed, 1417 s
    PASS  clocks       16 of 16 items passed, 1880 s
    SIGNOFF PASS vtu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=======================================  ==============  ==============
Figure                                   s2              s3
=======================================  ==============  ==============
Setup slack, func, SS (ps)               +47.2           +22.5
Hold slack, func, FF (ps)                +7.0            +9.4
Hold slack, shift, FF (ps)               +7.0            +7.9
Power at TT (mW)                         110.1           110.1
Static drop, worst rail                  2.63%           2.63%
Cells after routing                      74,590          66,504
Cell area (um2)                          11,232          10,769
Wire length (um)                         705,936         751,241
Mutants caught, all / control            28 of 30,       28 of 30,
                                         20 of 20        20 of 20
=======================================  ==============  ==============

The recorded figures are in ``runs/signoff.csv``. The bench of commit 5cdef57 predates the assertions of the
miss-stream bound and the run that kills mutant 14, which landed afterwards without a change to the layout.
The wire is 6% longer than in s2: the chains now follow the tree from leaf to leaf, and their ends reach the
scan pins on the south edge from wherever their part of the tree lies.
