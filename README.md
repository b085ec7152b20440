# Vector translation unit

The vector translation unit (`vtu`) translates the elements of strided and indexed remote puts and gets of a
network interface chip into 52-bit physical addresses, four elements a cycle, after bound, key and permission
checks against a 128-entry segment table. Translations come from a four-bank translation cache, misses are
merged by page in a miss table and sent to the chip's translation agent, and missed elements wait in a park
buffer until their fill arrives. The block is implemented flat in ASAP7 at 1.0625 GHz (941 ps) with 12 SRAMs,
signed off, and then updated for a late kit change by an ECO on the signed-off database. The derivative
`vtu_miss16` has 16 miss entries in place of 8 and is built on the updated kit from synthesis on, and the speed
grade `vtu_1125` is that derivative closed at 1.125 GHz (888 ps).

![Routed layout of the frozen design, run r18: signal wires on M2 to M7 over the twelve SRAMs](doc/images/layout.png)

The four bank columns stand in the south centre (tags above page entries), the segment SRAMs at the west and
the park register files at the east. The request, result, miss and fill channels enter on the north edge, in
that order. The ECO changed 32 cells in their own sites, so the picture also shows the ECO'd block. The
derivative keeps the arrangement on a die of 316.062 x 158.220 um
([picture](doc/images/layout_miss16.png)), and the speed grade on one of 316.116 x 158.220 um
([picture](doc/images/layout_1125.png)).

## Status

Release 1.2 is commit d333511 (tag `release-1.2`). Run s7 cloned it into an empty folder, with `build/` linked
to an empty folder, and ran `make signoff SIGNOFF_ARGS=--release`, which rebuilt the four levels and signed
each off with the release bars (`runs/s7.rst`):

| Level | Sign-off | Run |
|---|---|---|
| Frozen design (`signoff/vtu.toml`) | SIGNOFF PASS, release, 29 checks | s7, commit d333511 (first in s3, 5cdef57) |
| Kit-update ECO (`signoff/vtu_eco.toml`) | SIGNOFF PASS, release, 30 checks | s7, commit d333511 (first in s4, eadb64f) |
| 16-entry derivative (`signoff/vtu_miss16.toml`) | SIGNOFF PASS, release, 30 checks | s7, commit d333511 (first in d3, bc2568a) |
| 1.125 GHz grade (`signoff/vtu_1125.toml`) | SIGNOFF PASS, release, 30 checks | s7, commit d333511 (first in g2, dbd7278) |

Every own check of each level and the views' readback passed in s7. The synthesized, placed and final
databases of `vtu`, `vtu_eco` and `vtu_miss16` were byte for byte those of release 1.1 (commit 18fbc72, tag
`release-1.1`, rebuilt from a clean checkout in run s7r), and the grade's figures equalled those of its
first sign-off, g2. `runs/s7.sha256` holds their SHA-256 sums; `cd build && sha256sum -c ../runs/s7.sha256` checks a build
against them. Release 1.1 was signed off in run s6 and release 1.0 (commit 0364f29, tag `release-1.0`) in
run s5.

Release 1.0's RTL files are unchanged since a879051. The derivative's build copies them into
`build/vtu_miss16/rtl` and applies the patches in `patches/vtu_miss16`, which `make equiv-patch` proves equal
to the released RTL at 8 entries. The grade's build applies the same patches and none of its own, and
`make equiv-patch1125` proves its copy equal to the derivative's. Timing through the SRAMs and the macros' power rest on typical-only views, so those figures
are estimates. The runs are described in `runs/` (`runs.csv`, one record for each run that decided something).

## Targets and results

| Target (the specification's) | Frozen design | ECO | vtu_miss16 | vtu_1125 | Run (s7 is commit d333511, g1 is c5598d3) |
| --- | --- | --- | --- | --- | --- |
| Clock 941 ps (vtu_1125: 888 ps), setup at SS with 5% OCV and 28 ps uncertainty | +22.5 ps (estimate) | +16.9 ps (estimate) | +30.4 ps (estimate) | +31.1 ps (estimate) | s7 |
| Hold at SS and FF, 8 ps uncertainty | +7.9 ps at FF, shift mode (estimate) | +8.9 ps at FF, shift mode (estimate) | +10.3 ps at FF (estimate) | +9.2 ps at FF (estimate) | s7 |
| Port budgets at 888 ps: outside 376, 424 and 471 ps, inside 484, 436 and 389 ps |  |  |  | met, worst port path +40.1 ps | s7, `sdc`, `slack` |
| Four elements a cycle on hits, 4.25 G/s (vtu_1125: 4.5 G/s) | 4.00 elements a cycle, 4.25 G/s | the same | the same | 4.00 elements a cycle, 4.50 G/s | s7, bench `workload` |
| Hit latency at most 10 cycles | 8 cycles | the same | 8 cycles | 8 cycles | s7, bench `workload` |
| New page on every element at a = 2: bound `MISS_ENTRIES` / (14 + 2); at least 0.9 at 16 entries | 0.500 elements a cycle | the same | 0.953 | 0.953 | s7, bench `full` |
| Park writes one element a cycle | 0.991 | the same | 1.000 | 1.000 | s7, bench `full` |
| Static IR drop at most 3% per rail | 2.63% at 110.1 mW (estimate) | 2.63% at 110.2 mW (estimate) | 1.45% at 111.4 mW (estimate) | 1.17% at 118.2 mW (estimate) | s7 |
| SLVT at most 25% of cells (vtu_1125: aim 15% at freeze) | 3.1% | 3.1% | 5.8% | 5.7% (8.7% at placement in g1) | s7, g1, own check |
| Starting utilization 52% | 51.9% | outline unchanged | 51.9% | 52.0% | s7, own check |
| Placed cells: plan 63,000 (first estimate 50,000), ceiling 100,000; vtu_miss16 plan 72,000, ceiling 144,000; vtu_1125 plan 76,000, ceiling 152,000 | 62,822 before the tree, 66,504 after routing | 66,520 | 73,362 before the tree, 77,435 after routing | 73,344 before the tree, 77,849 after routing | s7, own check |
| Port registers within 30 ps of their mean arrival | 24.6 ps, insertion delay 297 ps |  | 17.8 ps, insertion delay 319 ps | 20.1 ps, insertion delay 314 ps | s7, own check |
| No banned cell on the updated kit | 16 `AOI221x1` (before the kit update) | 0 | 0 | 0 | s7, own check |
| Under 15% of instances added or changed |  | 0.05% (own check), 0.048% (goal) |  |  | s7 |
| Outline, macros and pins unchanged |  | unchanged, no frozen cell moved |  |  | s7, `frozen` |
| DRC, LVS, routing | no marker beyond a stock block's, LVS clean, 0 router markers | the same | the same | the same | s7 |
| Lines and branches covered 90% | 100% lines, 99.7% branches | the same | 100%, 99.7% | 100%, 99.7% | s7 |
| Mutants: 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | the same | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | s7 |
| Scan shift through all 16 chains | 14,987 flops shifted through | the same | 16,121 flops | 16,121 flops | s7, own check |
| Hand-off views read back, models within 5 ps of flat timing over the tables' edges and loads |  | 1.60 ps at SS, 1.28 ps at FF | 1.55 ps at SS, 0.77 ps at FF | 1.75 ps at SS, 0.68 ps at FF | s7, own check |

The hold buffers on the shift paths were caused by chains that ignored the clock tree: run r18 orders them
along the tree and takes cells after routing from 74,590 to 66,504 (`runs/r18.rst`). The SRAM clock leads and
their safe band are derived in the specification's section on the SRAM clock lead.

## What is closed and what is open

Closed: the specification, interface, integration notes and release note (`doc/`), the two protocol models
(`make model`), the whole RTL at full size, the reference model and the twelve-run testbench (all pass in
two-state and four-state simulation at 8 and 16 entries), constraints for the functional and scan-shift modes,
the flow to GDS, equivalence with the RTL, the own checks, the frozen design's sign-off, the kit-update ECO and
its sign-off, the hand-off views with their readback, the derivative `vtu_miss16` with its sign-off, own
checks and views, the speed grade `vtu_1125` with its trial, RTL freeze, sign-off, own checks and views (runs
g1 and g2), and release 1.2, all four levels rebuilt from a clean checkout and signed off with the release bars
(run s7).

Open (`signoff/pending` lists the first four with their figures; none of them fails a sign-off check):
- The first estimate of about 50,000 placed cells was not met; the plan was corrected to 63,000 after trial
  synthesis at `MISS_ENTRIES = 8`, the smallest value the plan allows. Result slots, the park write queue and
  the miss entries hold most of the flops.
- One mutant survives at both sizes: bank 1's stored page size with its low bit stuck at 0. The invariant that
  makes it harmless, every valid way's page size equal to its segment's, holds in every bench run
  (`make check-tag-page-size`), which fails when the bit is forced. The mutant changes no output, and no proof
  of its equivalence was found.
- The entry SRAM of bank 3 leads its registers by 13 ps at FF, below the band of 26 to 161 ps that the other
  SRAMs need. Its shortest input path is long enough that it meets hold with 34 ps.
- The derivative's maintenance-word clock gate keeps its enable on the load signal, where the plan asks for
  the held fill: with that enable the patch could not be proved equal to release 1.0. The path keeps +250 ps.
  The speed grade has the same RTL and the same deviation.
- Two core resets before the agent answers the first reset notice are not told apart; the integration notes
  require the chip's reset sequencing to avoid that.
- 2,317 hold buffers remain on functional paths of `vtu`, most between registers whose clocks part high in the
  tree.
- The input hold margins at FF count on the drivers that the constraints give the inputs (see the release
  note).
- The new-page stream runs at 0.953 elements a cycle at 16 entries, below its bound of 1.0, because freed
  entries wait in the allocation pool for the second probe; at 888 ps the grade keeps the same cycles.
- At 888 ps every cycle-counted rule of the chip interface takes less time: the transaction pipeline must
  return a credit within 5 cycles (4.44 ns), and the agent's answer time counts in cycles (see the integration
  notes).

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform, ImageMagick's `convert` for the layout picture, and the tools listed in `tools/README.rst`, which
also says which tool runs each step.

`make test` is the test command, and `.ci/run` installs what it needs and calls it. The three built levels run
side by side in three lanes, each through its flow to placement, and the grade's bench runs at 888 ps. CI took
16.5 minutes on the whole machine (commit bd62b42) and 18 minutes on seven cores beside a release run (commit
d333511). On the machine of run s7, which is slower, it took 32 minutes on seven cores beside s7's sign-offs
(commit d333511) and 19.8 minutes on the whole machine (commit bcc9f2f).

| Command | What it does |
|---|---|
| `make test` | What CI runs, for `vtu`, `vtu_miss16` and `vtu_1125` side by side: the sign-off's lock, design and bench checks (with coverage and mutants at the first two, since the grade's RTL is `vtu_miss16`'s), the flow through placement, equivalence of the placed netlist, the early sign-off and the own checks; the kit-update derivation with its checks, and the proofs of the derivative's patches and of the grade's RTL |
| `make model` | The protocol models (outside CI) |
| `make place`, `make final` | The flow to placement, or to GDS (the frozen design); `LEVEL=vtu_miss16` builds the derivative and `LEVEL=vtu_1125` the speed grade |
| `make trial-report`, `make freeze-outline` | The worst placed end of each path group, and the outline pinned at a level's RTL freeze |
| `make sram-clock-report` | The SRAM clock leads and slacks of a level's final layout at SS and FF |
| `make eco-all` | The kit-update ECO of `build/flow` into `build/eco`, with its timing before and after |
| `make views`, `make check-views` | The hand-off views into `build/views` (`build/LEVEL/views` with `LEVEL=vtu_miss16` or `vtu_1125`), and their readback |
| `make equiv-patch`, `make equiv-patch1125` | The proof that the derivative's patched RTL equals the released RTL at 8 entries, and that the grade's RTL equals the derivative's |
| `make signoff` | Every level from a clean checkout to GDS, the four whole sign-offs, the own checks of each and the views; `SIGNOFF_ARGS=--release` applies the release bars |

| Folder | Contents |
|---|---|
| `rtl/` | The RTL of release 1.0, one module per file |
| `patches/` | The derivative's patches to a copy of the RTL |
| `designs/` | The design descriptions of the derivative and the speed grade for the sign-off |
| `tb/` | Testbench, reference model and macro models |
| `model/` | Protocol models |
| `constraints/` | SDC of the functional and shift modes, and the speed grade's functional file |
| `flow/` | Floorplan, macros, pins, power grid, scan, clock tree and routing scripts |
| `eco/` | The kit-update derivation and the ECO stage |
| `handoff/` | The hand-off views and their readback |
| `checks/` | The project's own checks |
| `signoff/` | Sign-off configurations of the four levels and the locked limits |
| `runs/` | The table of runs and a record of each run that decided something |
| `doc/` | Specification, interface, integration notes, design review, protocol models, release note |
| `tools/` | Everything that names a particular tool |
