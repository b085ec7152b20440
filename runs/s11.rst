s11: vtu_token_eco with the release bars, on release run s9's build
===================================================================

s11 is ``signoff run -j 14 --release signoff/vtu_token_eco.toml`` at commit 6140e19, which holds s10's
recorded row, in the clone of release run s9 and on s9's build, alone on the machine. It ended in 1,161 s with
SIGNOFF PASS vtu_token_eco: 30 checks passed, the record among them; antenna, rebuilt, levels and faults not
applicable. Its figures are s10's: setup +16.9 ps at SS, hold +9.5 ps at FF, 110.3 mW at TT, static drop
2.63%, ECO share 0.12%, mutants 29 of 30 and 20 of 20. SRAM paths, power and drop are estimates.

With s9's five release-bar passes and own checks and the token proof after commit 9794a64, every level of
release 1.4 has passed on one clean build. A single whole run at 6140e19 has not been made.
