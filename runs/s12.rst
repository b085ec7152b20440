s12: release 1.4, one whole run from a clean checkout of 6140e19
================================================================

s12 cloned commit 6140e19 (tag ``release-1.4``) into an empty folder, linked ``build/`` to an empty folder on a
newly set-up machine, and ran ``make signoff SIGNOFF_ARGS=--release`` at 17:32 UTC. The three chains ran side
by side as in s9: at most two sign-offs at once on seven threads each, every flow on eight threads and the
reset-token ECO on six. Nothing else ran beside it. The run ended after 107 minutes (real 106m47s) with
status 0.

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

Every own check and every view readback passed; the log holds no failed line. At ``vtu_token_eco`` that is
the token proof (the reference netlist equal to the patched RTL, and the final database equal to both),
banned cells (0 of 182,115), ECO share (0.14% by the own count), SLVT share (3.1% of 66,603), scan shift
(16 chains, 14,996 flops), the four-state reset check and the reset-token check (four notices with known
tokens 0, 1, 2 and 0).

Byte identity
-------------

In s12's ``build/``, ``sha256sum -c runs/s8.sha256`` found the eighteen files of the five released levels
unchanged, and ``sha256sum -c runs/s9.sha256`` the same twenty files as s9, the token ECO's final DEF and
netlist among them. The working tree stayed clean.

Figures
-------

Every figure equals s9's for the five released levels and s10's for ``vtu_token_eco`` (see run s9's table):
setup at SS +22.5, +16.9, +16.9, +30.4, +31.1 and +23.5 ps and hold +7.9, +8.9, +9.5, +10.3, +9.2 and
+10.2 ps, in the order of the table above. SRAM paths, SRAM power and the static drop rest on typical views and
are estimates. The views' models lie within 1.55 to 1.75 ps of flat timing at SS and 0.68 to 1.28 ps at FF.

Run length and memory
---------------------

Six levels in three chains took 107 minutes, against 95 for s9 on the earlier machine. Memory, read every
30 s, peaked at 37.9 GB of 48 GB (six minutes in, while the three flows ran).

Excerpt
-------

The verdicts and the token level's figures line, as printed:

::

  SIGNOFF PASS vtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vtu_1125: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS vtu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vtu_miss16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  figures: ... synth_cells=57829 die_area_um2=47470 core_area_um2=45525 cell_area_um2=10780
    wire_length_um=7.5228e+05 power_mw=110.25 period_ns=0.941 setup_slack_ns=0.016859
    hold_slack_ns=0.009485 timed_endpoints=66076 exceptions=20 excepted_endpoints=1140
    max_delays_ns=10.941 hit_elements_per_ns=4.2508 eco_changed_pct=0.12477
  SIGNOFF PASS vtu_token_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vtu_1125_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  real    106m46.526s
