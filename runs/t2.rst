t2: first whole sign-off of vtu_token_eco, stopped for want of memory
=====================================================================

t2 is ``signoff run signoff/vtu_token_eco.toml --release -j 10`` on run t1's layout (commit 1fdbbba), started
at 05:52. It ran beside CI and, from 06:26, beside the first start of release run s9, whose three sign-offs
took the rest of the memory. At 06:43 the machine had 0.6 GB left, and the kernel stopped t2's sign-off and
one of s9's (``vtu_1125``). Both runs were abandoned. No verdict was reached.

These groups had passed before the stop, each with every item:

==================  ========  ==========================================================================
Group               Items     Note
==================  ========  ==========================================================================
lock                2         the locked files are unchanged
placement, size     4, 2      placed cells and utilization
grid, ir            7, 2      static drop within 3%
design, structure   14, 7     one listed constant output and 93 listed unread inputs
frozen              all       no cell of vtu_eco moved or removed; ports, pins, order and outline kept
equiv, rtl          all, 6    against the resynthesized patched RTL, and the RTL with scan_en = 0
parasitics          all       the kit update's rules at SS, TT and FF
electrical, slack   all, 36   setup +16.9 ps, hold +9.5 ps (FF)
corners, crossings  14, 7     the new synchronizer of apb_rst_n on clk is found as a reset synchronizer
lvs                 7         metal and vias traced to the cells' pins
macros, coverage    all, 3    lines and branches as in the bench run of the level
power, bench        4, 16     every run of the level's bench, the nine new ones among them
==================  ========  ==========================================================================

Not reached: gate-level simulation, mutants as part of this run (the level's own run of lock, design, bench,
coverage and mutants had passed with 29 of 30 and 20 of 20), DRC, the clock, constraint and exception checks,
the goals and the record. The release run s9 signs the level off whole.

The same run showed that the views' readback failed on the ECO: the wrapped timing model timed ``apb_rst_n``,
which now reaches a flop on ``clk``, from a zero delay on ``apb_clk`` and without its path exception, and the
timer warned 34 times that ``clk`` and ``apb_clk`` have no common period. The readback gives no delay to a port
that it leaves out of the comparison under a path exception since commit 16eb250, and then passed (SS 1.57 ps,
FF 1.28 ps), as did ``vtu``'s views again (SS 1.60 ps, FF 1.28 ps).

Fix for the release run: the reset-token ECO's sign-off follows ``vtu_eco``'s instead of running beside it
(commit 93d067f), and no more than two sign-offs run at once (commit 7c81948, see run s9).
