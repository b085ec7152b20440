s5: release run of both levels from a clean checkout
=====================================================

s5 cloned commit 0364f29 into an empty folder, with ``build/`` a link to an empty folder, and ran
``make signoff SIGNOFF_ARGS=--release THREADS=10``. In 64 minutes it built the frozen design from the RTL to GDS,
ran its whole sign-off with the release bars, its own checks, the kit-update ECO on its database, the ECO's whole
sign-off with the release bars, the ECO's own checks, and the hand-off views with their readback. Everything
passed, and the make command ended with status 0. Timing through the SRAMs and their power rest on the
typical-only views, so those figures are estimates.

The frozen database was byte for byte the DEF of r18, and the ECO's that of e1. Excerpts of the two sign-offs::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 496 s
    PASS  slack        36 of 36 items passed, 502 s
    PASS  ir           2 of 2 items passed, 1449 s
    PASS  drc          3 of 3 items passed, 1658 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  slack        36 of 36 items passed, 281 s
    PASS  frozen       5 of 5 items passed, 285 s
    PASS  drc          3 of 3 items passed, 1439 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS vtu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks of the frozen design::

    PASS start utilization 51.9%, the specification's 52% with 1 point of tolerance
    PASS SLVT share 3.1% of 66504 cells (the specification's limit 25%)
    PASS placed cells 62822, 1.00 times the plan's 63000, the specification's ceiling 100000
    PASS scan shift: 16 chains, 14987 flops, every bit shifted through
    PASS reset state: no control output unknown in 600 core cycles after the resets
    PASS port clock: 984 port flops within 24.6 ps of their mean arrival of 297.4 ps (the specification's limit 30 ps)

and of the ECO and the views::

    PASS banned cells: 0 of 182060 instances in the DEF netlist are banned
    PASS ECO share: (added 16 + changed 16 + removed 0) / 66516 frozen instances = 0.05% (the specification's limit is under 15%)
    PASS SLVT share 3.1% of 66520 cells (the specification's limit 25%)
    PASS scan shift: 16 chains, 14987 flops, every bit shifted through
    PASS check-views: every view reads back, and the models agree with flat timing within 5 ps (worst SS 3.97 ps over 5648 values, FF 3.97 ps over 5648 values)

=======================================  ==============  ==============
Figure                                   vtu             vtu_eco
=======================================  ==============  ==============
Setup slack, SS (ps)                     +22.5           +16.9
Hold slack, FF (ps)                      +7.9            +8.9
Power at TT (mW)                         110.1           110.2
Static drop, worst rail                  2.63%           2.63%
Cells after routing                      66,504          66,520
Mutants caught, all / control            29 of 30,       29 of 30,
                                         20 of 20        20 of 20
Changed share against the frozen cells                   0.048%
=======================================  ==============  ==============

The same commit passed ``.ci/run`` from a fresh clone with an empty home folder in 17 minutes, while s5 ran.

Commits after the release
-------------------------

Three later commits share repeated code: the scan helpers of the two stitches (2401dcf), the ECO scripts'
reading of parasitics (567e604) and the bench's STATUS-busy checks (6a8b74c). A fresh clone of 6a8b74c ran
``make final`` and ``make eco-all``: the frozen and the ECO'd DEF and netlist were byte for byte those of s5, and
both GDS had the same geometry, differing only in the time stamp of their headers. ``.ci/run`` passed on
6a8b74c from a fresh clone with an empty home folder, with 29 of 30 mutants caught and the same coverage. The
sign-off figures of s5 therefore stand for these commits too; no whole sign-off was run on them.
