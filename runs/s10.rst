s10: the record of vtu_token_eco, on release run s9's build
===========================================================

s10 is ``signoff run -j 14 --record signoff/vtu_token_eco.toml`` at commit 9794a64 in the clone of release run
s9, on s9's build, alone on the machine. Sign-off refuses ``--record`` together with ``--release``, so the row
that the release bars compare with is written by a run without them. It ended in 881 s with SIGNOFF PASS
vtu_token_eco: 29 checks passed; antenna, rebuilt, levels, faults and record not applicable (the record was
written, 24 figures). Commit 6140e19 holds the row.

Its figures equal s9's at the level but for the bench's simulation time: setup +16.9 ps at SS, hold +9.5 ps
at FF, 110.3 mW at TT, static drop 2.63%, 66,603 cells after routing, ECO share 0.12%, mutants 29 of 30 and
20 of 20, lines 100% and branches 99.7%. SRAM paths, power and drop are estimates.

In the same clone, ``make -j4 equiv-token`` from an empty reference folder, with the fix of commit 9794a64,
proved the reference netlist equal to the patched RTL and the ECO's netlist equal to it (20 s).
