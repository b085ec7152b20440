s13: every level laid out again on the repaired RTL and constraints
====================================================================

s13 cloned commit a7638f7 into an empty folder, linked ``build/`` to an empty folder and ran
``make signoff SIGNOFF_ARGS=--record`` at 04:00 UTC, alone on the machine. The commit holds the four repairs: the
APB side's release state that waits for the core to be seen idle, STATUS bit 3 set by every APB reset, the park
write queue in element order, and the core-period bound on ``apb_rst_n`` into the token's synchronizer. Every
level was laid out by a new run: ``vtu`` by its flow, ``vtu_eco`` by the kit-update ECO on ``vtu``'s new
database, ``vtu_token_eco`` by the token ECO on ``vtu_eco``'s, and the three 16-entry levels by their flows on
their frozen outlines. ``--record`` wrote each level's figures into ``runs/signoff.csv``, so the record check
was not compared; the release bars were not applied.

The run ended after 98.6 minutes with status 2. Five levels printed SIGNOFF PASS. At ``vtu_1125_compact`` the
flow's GDS merge started before the final report had written ``6_final.def`` and stopped on the missing file::

  ERROR: RuntimeError: Unable to open file: .../vtu_1125_compact/flow/orfs/results/asap7/vtu/base//6_final.def
  make[4]: *** [Makefile:681: do-gds-merged] Error 1

The flow's final stage had asked for ``do-finish`` and ``do-gds`` in one call, and the two targets have no
order between them under a parallel make. Commit c6d1221 makes them two calls in order. In the same clone,
with that file, the level's final stage, sign-off (``--record``), own checks and views were run again at
05:26; they passed in 41 minutes. The other levels' results are unchanged by the fix.

=================  ========================================  ======  ==========================================
Level              Verdict                                   Checks  Not applicable
=================  ========================================  ======  ==========================================
vtu                SIGNOFF PASS vtu                          28      frozen, antenna, rebuilt, levels, faults,
                                                                     record
vtu_eco            SIGNOFF PASS vtu_eco                      29      antenna, rebuilt, levels, faults, record
vtu_token_eco      SIGNOFF PASS vtu_token_eco                29      antenna, rebuilt, levels, faults, record
vtu_miss16         SIGNOFF PASS vtu_miss16                   29      frozen, antenna, rebuilt, levels, record
vtu_1125           SIGNOFF PASS vtu_1125                     29      frozen, antenna, rebuilt, levels, record
vtu_1125_compact   SIGNOFF PASS vtu_1125_compact             29      frozen, antenna, rebuilt, levels, record
=================  ========================================  ======  ==========================================

Every own check and view readback passed: constraints, placement, start utilization, SLVT share, placed cells,
scan shift, the four-state reset check, port clock skew, cached page sizes, banned cells, ECO shares, the token
proof (reference netlist equal to the patched RTL, final database equal to both) and the reset-token check.

Figures
-------

SRAM paths, SRAM power and the static drop rest on typical views and are estimates. Setup is at SS in the
functional mode with 5% OCV, hold the worst of the functional mode's corners.

=========================  ==========  ==========  ==========  ==========  ==========  ==========
Figure (s12, then s13)     vtu         vtu_eco     token       vtu_miss16  vtu_1125    compact
=========================  ==========  ==========  ==========  ==========  ==========  ==========
Setup at SS (ps)           +22.5       +16.9       +16.9       +30.4       +31.1       +23.5
                           +17.1       +12.5       +11.2       +34.3       +31.2       +16.1
Hold (ps)                  +7.9        +8.9        +9.5        +10.3       +9.2        +10.2
                           +9.7        +10.0       +10.0       +7.6        +4.4        +9.9
Power at TT (mW)           110.1       110.2       110.3       111.4       118.2       118.4
                           110.4       110.5       110.5       111.7       118.6       118.4
Static drop (%)            2.63        2.63        2.63        1.45        1.17        1.95
                           2.63        2.63        2.63        1.10        1.39        1.23
New-page stream            0.500       0.500       0.500       0.953       0.953       0.953
                           0.500       0.500       0.500       0.967       0.967       0.967
Placed cells               62,822      66,520      66,603      73,362      73,344      73,332
                           63,624      67,659      67,743      73,144      74,175      74,194
SLVT share (%)             3.1         3.1         3.1         5.8         5.7         4.3
                           2.3         2.3         2.3         5.3         3.7         4.1
Views, worst SS (ps)                   1.60        1.57        1.55        1.75        1.67
                                       2.61        2.61        2.06        2.70        1.85
=========================  ==========  ==========  ==========  ==========  ==========  ==========

The new-page stream of s12 is the start-up figure of 512 elements; s13's is the full run's sustained figure
over 12,000 elements. Placed cells are counted before the clock tree at the flow levels and after routing at
the ECO levels. The kit-update ECO swapped 28 banned instances (16 in s12) and changed 0.08% of the design; the
token ECO added 84 cells and changed 0.12% (0.14% by the own count). Scan shift passed through 16 chains of
15,090 flops at ``vtu``, 15,099 at ``vtu_token_eco`` and 16,224 at the 16-entry levels. Lines were 100% covered
and branches 99.7% (99.2% at ``vtu_token_eco``). Mutants: 29 of 30 at every level, and 20 of 20 in control
logic but 19 at ``vtu_token_eco``, where ``u_park.link_write_b[88]`` stuck at 0 survived. The miss_ready run had
caught it only by chance in the other simulator. The bench's new test ``park_link_high`` in that run
(commits 5c1e645 and 415d553) fills the park buffer past entry 88 behind held misses and makes re-probes
rewrite every link up to entry 127; the mutant now fails in both simulators at each of three seeds tried.
Routing ended with no violation at every level.

SRAM clock lead
---------------

``make sram-clock-report`` on s13's ``vtu`` layout gives every SRAM a clock lead within the derived band of 26
to 161 ps at both corners: at FF the least is 32.1 ps (bank 0's tag SRAM) and bank 3's entry SRAM has 41.4 ps,
where s3 had 13 ps. The pending row for that lead is removed.

Run length and memory
---------------------

Memory, read every 30 s, peaked at 38.6 GB of 48 GB six minutes in, while the three flows ran.

Excerpt
-------

::

  SIGNOFF PASS vtu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vtu_miss16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS vtu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vtu_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS vtu_token_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vtu_1125_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  PASS ECO share: (added 84 + changed 12 + removed 0) / 67671 frozen instances = 0.14% (the specification's limit is under 15%)
  PASS reset token: 4 notices carry known tokens 0, 1, 2 and 0
