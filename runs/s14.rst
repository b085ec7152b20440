s14: release 1.5, one whole run from a clean checkout with the release bars
===========================================================================

s14 cloned commit 49a9466 into an empty folder, linked ``build/`` to an empty folder and ran
``make signoff SIGNOFF_ARGS=--release`` at 06:30 UTC, alone on the machine but for short own checks of
commit ebee6f2 run by hand on s13's build. The three chains ran as in s13: every flow on eight threads, the
reset-token ECO on six, and at most two sign-offs at once on seven threads each. The commit is s13's with the
flow's final stage in order (c6d1221), the bench's new tests (077fc0b, 5c1e645, 415d553) and s13's recorded
figures in ``runs/signoff.csv``. The run ended after 120 minutes with status 0.

=================  ===========================================  ======  ===================================
Level              Verdict                                      Checks  Not applicable
=================  ===========================================  ======  ===================================
vtu                SIGNOFF PASS vtu, release bars               29      frozen, antenna, rebuilt, levels,
                                                                        faults
vtu_eco            SIGNOFF PASS vtu_eco, release bars           30      antenna, rebuilt, levels, faults
vtu_token_eco      SIGNOFF PASS vtu_token_eco, release bars     30      antenna, rebuilt, levels, faults
vtu_miss16         SIGNOFF PASS vtu_miss16, release bars        30      frozen, antenna, rebuilt, levels
vtu_1125           SIGNOFF PASS vtu_1125, release bars          30      frozen, antenna, rebuilt, levels
vtu_1125_compact   SIGNOFF PASS vtu_1125_compact, release bars  30      frozen, antenna, rebuilt, levels
=================  ===========================================  ======  ===================================

Every own check and view readback passed. ``runs/s13.sha256`` is ``sha256sum`` of twenty files of s13's
build: the synthesized netlists, placed DEFs and final DEFs and netlists of every level. In s14's ``build/``,
``sha256sum -c runs/s13.sha256`` found all twenty unchanged, so s13's layouts rebuild byte for byte from a
clean checkout, and the record check compared every level's figures with s13's.

The release bars add the record and faults checks to s13's. The figures equal s13's, but for the bench's and
the mutants' at ``vtu_token_eco``: with ``park_link_high`` in the ``miss_ready`` run, its control draw caught
20 of 20 mutants, where s13's caught 19.

Memory, read every 30 s, peaked at 39.1 GB of 48 GB.

Excerpt
-------

::

  SIGNOFF PASS vtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vtu_miss16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS vtu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vtu_1125: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS vtu_token_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vtu_1125_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
