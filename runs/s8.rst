s8: release 1.3 from a clean checkout
=====================================

s8 cloned commit 328723f into an empty folder, linked ``build/`` to an empty folder, and ran
``make signoff SIGNOFF_ARGS=--release``. The three chains ran side by side: the frozen design and its ECO with
sign-offs on five threads, the 16-entry derivative on four, and the grade followed by its compact outline on
six, every flow on eight. The run ended with status 0 after 171 minutes (23:39 to 02:30), and the working tree
stayed clean.

=================  ===========================================  ======  ===================================
Level              Verdict                                      Checks  Not applicable
=================  ===========================================  ======  ===================================
vtu                SIGNOFF PASS vtu, release bars               29      frozen, antenna, rebuilt, levels,
                                                                        faults
vtu_eco            SIGNOFF PASS vtu_eco, release bars           30      antenna, rebuilt, levels, faults
vtu_miss16         SIGNOFF PASS vtu_miss16, release bars        30      frozen, antenna, rebuilt, levels
vtu_1125           SIGNOFF PASS vtu_1125, release bars          30      frozen, antenna, rebuilt, levels
vtu_1125_compact   SIGNOFF PASS vtu_1125_compact, release bars  30      frozen, antenna, rebuilt, levels
=================  ===========================================  ======  ===================================

Byte identity
-------------

The fourteen files of the released levels in ``runs/s7.sha256`` (synthesized netlist, placed DEF, final DEF
and final netlist of ``vtu``, ``vtu_miss16`` and ``vtu_1125``, and the ECO's final DEF and netlist) had s7's
sums, so ``vtu``, ``vtu_eco``, ``vtu_miss16`` and ``vtu_1125`` rebuilt byte for byte. The compact outline's
four files had the sums of the build of runs c1 and c2, and its synthesized netlist is the grade's.
``runs/s8.sha256`` is generated: ``sha256sum`` wrote it in s8's ``build/`` over the eighteen files. The four
committed layout pictures came out byte for byte the committed ones.

Figures
-------

=====================  ==========  ==========  ==========  ==========  ================
Figure                 vtu         vtu_eco     vtu_miss16  vtu_1125    vtu_1125_compact
=====================  ==========  ==========  ==========  ==========  ================
Setup, SS              +22.5 ps    +16.9 ps    +30.4 ps    +31.1 ps    +23.5 ps
Hold                   +7.9 ps     +8.9 ps     +10.3 ps    +9.2 ps     +10.2 ps
Power, TT              110.1 mW    110.2 mW    111.4 mW    118.2 mW    118.4 mW
Static IR drop         2.63%       2.63%       1.45%       1.17%       1.95%
Cells after routing    66,504      66,520      77,435      77,849      77,012
Die area, um2          47,470      47,470      50,007      50,016      43,298
=====================  ==========  ==========  ==========  ==========  ================

SRAM paths, SRAM power and the static drop rest on typical views and are estimates. Each level's figures equal
those of its earlier sign-off (s7, or c2 for the compact outline), and the ``record`` check passed at every
level.

Own checks and views
--------------------

Every own check of each chain passed: the placement, start-utilization, SLVT, placed-cell, scan-shift,
reset-state, page-size, port-clock and banned-cell checks of each level, and the ECO share. The views of
``vtu`` (the ECO's database), ``vtu_miss16``, ``vtu_1125`` and ``vtu_1125_compact`` read back, with the models
within 1.60 and 1.28 ps, 1.55 and 0.77 ps, 1.75 and 0.68 ps, and 1.67 and 0.79 ps of flat timing at SS and FF.

Run length and memory
---------------------

Four levels in one chain took 278 minutes in s7 on this machine size; five in three chains took 171. The
compact outline's chain, the grade's sign-off then the compact's, set the length. Three sign-offs at once
used up to 45.7 GB of the 48 GB (00:31, 2.7 GB free, read every 20 s), so the chains cannot take more
threads without a larger machine.
