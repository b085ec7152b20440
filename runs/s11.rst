s11: vtu_token_eco with the release bars, on release run s9's build
===================================================================

s11 is ``signoff run -j 14 --release signoff/vtu_token_eco.toml`` at commit 6140e19, which holds s10's
recorded row, in the clone of release run s9 and on s9's build, alone on the machine. It ended in 1,161 s with
SIGNOFF PASS vtu_token_eco: 30 checks passed, the record among them; antenna, rebuilt, levels and faults not
applicable. Its figures are s10's: setup +16.9 ps at SS, hold +9.5 ps at FF, 110.3 mW at TT, static drop
2.63%, ECO share 0.12%, mutants 29 of 30 and 20 of 20. SRAM paths, power and drop are estimates.

With s9's five release-bar passes and own checks and the token proof after commit 9794a64, every level of
release 1.4 has passed on one clean build. A single whole run at 6140e19 has not been made.

Excerpt of the run's output, the group lines and the verdict:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 60 s
  PASS  size         2 of 2 items passed, 72 s
  PASS  grid         7 of 7 items passed, 74 s
  PASS  structure    7 of 7 items passed, 91 s
  PASS  design       14 of 14 items passed, 190 s
  PASS  bench        16 of 16 items passed, 255 s
  PASS  equiv        6 of 6 items passed, 255 s
  PASS  parasitics   3 of 3 items passed, 272 s
  PASS  electrical   13 of 13 items passed, 273 s
  PASS  frozen       5 of 5 items passed, 277 s
  PASS  slack        36 of 36 items passed, 283 s
  PASS  crossings    7 of 7 items passed, 286 s
  PASS  corners      14 of 14 items passed, 286 s
  PASS  macros       15 of 15 items passed, 292 s
  PASS  coverage     3 of 3 items passed, 358 s
  PASS  lvs          7 of 7 items passed, 427 s
  PASS  rtl          6 of 6 items passed, 663 s
  PASS  routing      5 of 5 items passed, 670 s
  PASS  gatesim      24 of 24 items passed, 796 s
  PASS  power        4 of 4 items passed, 900 s
  PASS  drc          3 of 3 items passed, 1026 s
  PASS  ir           2 of 2 items passed, 1033 s
  PASS  mutants      2 of 2 items passed, 1073 s
  PASS  clocks       16 of 16 items passed, 1149 s
  PASS  constrained  19 of 19 items passed, 1149 s
  PASS  exceptions   3 of 3 items passed, 1149 s
  PASS  sdc          21 of 21 items passed, 1150 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS vtu_token_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
