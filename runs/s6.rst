s6: release 1.1 from a clean checkout
=====================================

s6 cloned commit 18fbc72 into an empty folder, linked ``build/`` to an empty folder, and ran
``make signoff SIGNOFF_ARGS=--release`` with the default eight threads. It ended with status 0 after 124 minutes,
and the working tree stayed clean.

=============  ============================================================  =====================
Level          Verdict                                                       Checks
=============  ============================================================  =====================
vtu            SIGNOFF PASS vtu, release bars                                29
vtu_eco        SIGNOFF PASS vtu_eco, release bars (lock, frozen, record)     30
vtu_miss16     SIGNOFF PASS vtu_miss16, release bars (lock, faults, record)  30
=============  ============================================================  =====================

``vtu`` and ``vtu_eco`` rebuilt byte for byte: the synthesized netlist, the placed DEF, and the final DEF and
netlist of the frozen design and of the ECO had the SHA-256 sums of the release 1.0 build (run s5). The ECO ran
again because its stamp holds the banned list, which gained ``A2O1A1O1Ixp25``. It swapped the same 16
``AOI221x1``. The derivative's final DEF and netlists equalled those signed off in d3, and its layout picture
was the committed one.

Every own check passed. For ``vtu``: start utilization 51.9%, SLVT 3.1%, 62,822 placed cells, scan shift
through 16 chains (14,987 flops), the reset check, the page-size checker in all twelve runs, and port flops
within 24.6 ps. For the ECO: 0 banned of 182,060 instances, 0.05% changed, SLVT 3.1%, and the scan shift. For
``vtu_miss16``: 51.9%, SLVT 5.8%, 73,362 placed cells against 72,000, 16,121 flops shifted through, the
reset check, the page-size checker, port flops within 17.8 ps, and 0 banned of 204,727. The views of ``vtu``
agreed with flat timing within 1.60 ps at SS and 1.28 ps at FF, and those of ``vtu_miss16`` within 1.55 and
0.77 ps, over 22,592 values a corner. SRAM figures are estimates.

============================  ===============  ===============  ===============
Figure                        vtu              vtu_eco          vtu_miss16
============================  ===============  ===============  ===============
Setup slack, SS               +22.5 ps         +16.9 ps         +30.4 ps
Hold slack, FF                +7.9 ps          +8.9 ps          +10.3 ps
Power, TT                     110.1 mW         110.2 mW         111.4 mW
Static IR drop                2.63%            2.63%            1.45%
Cells after routing           66,504           66,520           77,435
New-page stream, a = 2        0.500            0.500            0.953
============================  ===============  ===============  ===============
