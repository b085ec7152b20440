s9: release 1.4 from a clean checkout, with the record of the new level missing
================================================================================

s9 cloned commit 3c36447 into an empty folder, linked ``build/`` to an empty folder, and ran
``make signoff SIGNOFF_ARGS=--release`` at 11:23. The three chains ran side by side, at most two sign-offs at
once on seven threads each, every flow on eight threads and the reset-token ECO on six. The run ended after 95
minutes (real 94m45s) with status 2: five levels were signed off, and the sixth failed one check.

=================  ===========================================  ======  ===================================
Level              Verdict                                      Checks  Not applicable
=================  ===========================================  ======  ===================================
vtu                SIGNOFF PASS vtu, release bars               29      frozen, antenna, rebuilt, levels,
                                                                        faults
vtu_eco            SIGNOFF PASS vtu_eco, release bars           30      antenna, rebuilt, levels, faults
vtu_token_eco      SIGNOFF FAIL vtu_token_eco: 29 passed,       29      antenna, rebuilt, levels, faults
                   failed: record
vtu_miss16         SIGNOFF PASS vtu_miss16, release bars        30      frozen, antenna, rebuilt, levels
vtu_1125           SIGNOFF PASS vtu_1125, release bars          30      frozen, antenna, rebuilt, levels
vtu_1125_compact   SIGNOFF PASS vtu_1125_compact, release bars  30      frozen, antenna, rebuilt, levels
=================  ===========================================  ======  ===================================

What failed
-----------

- ``record`` at ``vtu_token_eco``: ``runs/signoff.csv`` had no row for the level, so the release bars had no
  recorded figures to compare with. Sign-off refuses ``--record`` together with ``--release``; the row is
  written by a run of its own (run s10).
- ``equiv-token``: the rule of the reference RTL removed the whole reference folder before writing, and make,
  which ran under the release run's job server, had made the copy of the reference netlist in that folder
  just before. The proof then found no netlist. Each rule now removes only its own files (commit 9794a64).
  ``make -j4 equiv-token`` on s9's build, from an empty reference folder, then proved the reference netlist
  equal to the patched RTL (16 s) and the ECO's netlist equal to it register by register (4 s).

Every other part passed: all 29 other checks at ``vtu_token_eco``, with the groups that run t2 had not
reached (gate-level simulation, mutants, DRC, clocks, constraints, exceptions, goals).

Byte identity
-------------

The eighteen files of ``runs/s8.sha256`` had s8's sums, so the five released levels rebuilt byte for byte.
``runs/s9.sha256`` is generated: ``sha256sum`` wrote it in s9's ``build/`` over those eighteen files and the
ECO's final DEF and netlist. The working tree stayed clean, and the four layout pictures are the committed ones.

Figures
-------

=====================  ==========  ==========  =============  ==========  ==========  ================
Figure                 vtu         vtu_eco     vtu_token_eco  vtu_miss16  vtu_1125    vtu_1125_compact
=====================  ==========  ==========  =============  ==========  ==========  ================
Setup, SS              +22.5 ps    +16.9 ps    +16.9 ps       +30.4 ps    +31.1 ps    +23.5 ps
Hold                   +7.9 ps     +8.9 ps     +9.5 ps        +10.3 ps    +9.2 ps     +10.2 ps
Power, TT              110.1 mW    110.2 mW    110.3 mW       111.4 mW    118.2 mW    118.4 mW
Static IR drop         2.63%       2.63%       2.63%          1.45%       1.17%       1.95%
Cells after routing    66,504      66,520      66,603         77,435      77,849      77,012
Signal wire, um        751,241     751,254     752,284        836,048     835,455     862,371
Mutants, all; control  29; 20      29; 20      29; 20         29; 20      29; 20      29; 20
=====================  ==========  ==========  =============  ==========  ==========  ================

SRAM paths, SRAM power and the static drop rest on typical views and are estimates. The figures of the five
released levels equal s8's. At ``vtu_token_eco``: ECO share 0.12% by sign-off (83 cells added, none removed,
resized or moved) and 0.14% by the own check (83 added and 12 re-connected of 66,532); lines 100% and
branches 99.7% (608 of 610); the one surviving mutant is bank 1's page size, low bit stuck at 0, as at the
other levels.

Own checks and views
--------------------

Every own check passed but ``equiv-token``: at ``vtu_token_eco`` the banned-cell (0 of 182,115), ECO-share,
SLVT (3.1% of 66,603), scan-shift (16 chains, 14,996 flops), reset-state and reset-token checks (four
notices with known tokens 0, 1, 2 and 0). The views of every level read back; the ECO's models lie within
1.57 ps at SS and 1.28 ps at FF of flat timing.

Run length and memory
---------------------

Six levels in three chains took 95 minutes, against 171 for five in s8. Memory, read every 30 s, peaked at
38.9 GB of 48 GB (11:30, while the three flows ran); the two-slot limit on sign-offs held.

Earlier starts
--------------

Two earlier starts at commits before 7c81948 were stopped by the kernel for want of memory, with three
sign-offs at once beside other work (see run t2). A third, at 7c81948, passed ``vtu`` and ``vtu_1125`` and was
cut off with the session that ran it, before a verdict at the other levels.
