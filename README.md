# Vector translation unit

The vector translation unit (`vtu`) translates the elements of strided and indexed remote puts and gets of a
network interface chip into 52-bit physical addresses, four elements a cycle, after bound, key and permission
checks against a 128-entry segment table. Translations come from a four-bank translation cache, misses are
merged by page in a miss table and sent to the chip's translation agent, and missed elements wait in a park
buffer until their fill arrives. The block is implemented flat in ASAP7 at 1.0625 GHz (941 ps) with 12 SRAMs,
signed off, and then updated for a late kit change by an ECO on the signed-off database.

![Routed layout of the frozen design, run r18: signal wires on M2 to M7 over the twelve SRAMs](doc/images/layout.png)

The four bank columns stand in the south centre (tags above page entries), the segment SRAMs at the west and
the park register files at the east. The request, result, miss and fill channels enter on the north edge, in
that order. The ECO changed 32 cells in their own sites, so the picture also shows the ECO'd block.

## Status

Release 1.0 is commit 0364f29 (tag `release-1.0`). Run s5 cloned it into an empty folder and ran
`make signoff SIGNOFF_ARGS=--release`, which rebuilt both levels and signed both off with the release bars:

| Level | Sign-off | Run |
|---|---|---|
| Frozen design (`signoff/vtu.toml`) | SIGNOFF PASS, release | s5, commit 0364f29 (first in s3, 5cdef57) |
| Kit-update ECO (`signoff/vtu_eco.toml`) | SIGNOFF PASS, release | s5, commit 0364f29 (first in s4, eadb64f) |

Later commits change documents, run records and the layout picture's time stamps, and share three pieces of
repeated code; a fresh clone of them rebuilt the same frozen and ECO'd databases and passed CI (`runs/s5.rst`).
The frozen database that the ECO starts from is `build/flow/6_final.*`, built by `make final` at any commit from
fc731b9 on (run r18); `make views` keeps a copy of it beside the hand-off views. The RTL is frozen at a879051. Timing through
the SRAMs and the macros' power rest on typical-only views, so those figures are estimates. The runs are
described in `runs/` (`runs.csv`, one record for each run that decided something).

## Targets and results

| Target (the specification's) | Frozen design | ECO | Run (s5 is commit 0364f29) |
|---|---|---|---|
| Clock 941 ps, setup at SS with 5% OCV and 28 ps uncertainty | +22.5 ps (estimate) | +16.9 ps (estimate) | s5 |
| Hold at SS and FF, 8 ps uncertainty | +7.9 ps at FF, shift mode (estimate) | +8.9 ps at FF, shift mode (estimate) | s5 |
| Four elements a cycle on hits, 4.25 G/s | 4.00 elements a cycle, 4.25 G/s | the same | s5, bench `workload` |
| Hit latency at most 10 cycles | 8 cycles | the same | s5, bench `workload` |
| New page on every element: round-trip bound 8 / (14 + 2) | 0.500 elements a cycle | the same | s5, bench `full` |
| Park writes one element a cycle | 0.991 | the same | s5, bench `full` |
| Static IR drop at most 3% per rail | 2.63% at 110.1 mW (estimate) | 2.63% at 110.2 mW (estimate) | s5 |
| SLVT at most 25% of cells | 3.1% | 3.1% | s5, own check |
| Starting utilization 52% | 51.9% | outline unchanged | s5, own check |
| Placed cells, plan 63,000 (first estimate 50,000), ceiling 100,000 | 62,822 before the tree, 66,504 after routing | 66,520 | s5, own check |
| Port registers within 30 ps of their mean arrival | 24.6 ps, insertion delay 297 ps | | s5, own check |
| No banned cell after the ECO | 16 `AOI221x1` | 0 | s5, own check |
| Under 15% of instances added or changed | | 0.05% (own check), 0.048% (goal) | s5 |
| Outline, macros and pins unchanged | | unchanged, no frozen cell moved | s5, `frozen` |
| DRC, LVS, routing | no marker beyond a stock block's, LVS clean, 0 router markers | the same | s5 |
| Lines and branches covered 90% | 100% lines, 99.7% branches | the same | s5 |
| Mutants: 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | the same | s5 |
| Scan shift through all 16 chains | 14,987 flops shifted through | the same | s5, own check |
| Hand-off views read back, models within 5 ps of flat timing | | 3.97 ps worst at SS and FF | s5, own check |

The hold buffers on the shift paths were caused by chains that ignored the clock tree: run r18 orders them
along the tree and takes cells after routing from 74,590 to 66,504 (`runs/r18.rst`). The SRAM clock leads and
their safe band are derived in the specification's section on the SRAM clock lead.

## What is closed and what is open

Closed: the specification, interface, integration notes and release note (`doc/`), the two protocol models
(`make model`), the whole RTL at full size, the reference model and the twelve-run testbench (all pass in
two-state and four-state simulation), constraints for the functional and scan-shift modes, the flow to GDS,
equivalence with the RTL, the own checks, the frozen design's sign-off, the kit-update ECO and its sign-off,
and the hand-off views with their readback.

Open (`signoff/pending` lists the first three with their figures; none of them fails a sign-off check):
- The first estimate of about 50,000 placed cells was not met; the plan was corrected to 63,000 after trial
  synthesis at `MISS_ENTRIES = 8`, the smallest value the plan allows. Result slots, the park write queue and
  the miss entries hold most of the flops.
- One mutant survives: bank 1's stored page size with its low bit stuck at 0. No legal input sequence looks up
  an entry under another page size than the one it was filled with, since a segment write drains the unit and
  invalidates the segment first, so no test can see it. That is argued from the RTL; no proof of equivalence
  was found, because a proof needs an invariant between every cached tag and the segment table.
- The entry SRAM of bank 3 leads its registers by 13 ps at FF, below the band of 26 to 161 ps that the other
  SRAMs need. Its shortest input path is long enough that it meets hold with 34 ps.
- Two core resets before the agent answers the first reset notice are not told apart; the integration notes
  require the chip's reset sequencing to avoid that.
- 2,317 hold buffers remain on functional paths, most between registers whose clocks part high in the tree.
- The input hold margins at FF count on the drivers that the constraints give the inputs, and the timing models
  read up to 6 ps optimistic at slow input edges (see the release note).
- The banned-cell query bans AOI and OAI cells by name. `A2O1A1O1Ixp25` has five inputs under another name; the
  flow bars every 0.25-drive cell, so the design holds none.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform, ImageMagick's `convert` for the layout picture, and the tools listed in `tools/README.rst`, which
also says which tool runs each step.

| Command | What it does |
|---|---|
| `make test` | What CI runs: the sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, equivalence of the placed netlist, the early sign-off, the own checks and the kit-update derivation with its checks |
| `make model` | The protocol models (outside CI) |
| `make place`, `make final` | The flow to placement, or to GDS (the frozen design) |
| `make eco-all` | The kit-update ECO of `build/flow` into `build/eco`, with its timing before and after |
| `make views`, `make check-views` | The hand-off views into `build/views`, and their readback |
| `make signoff` | Both levels from a clean checkout to GDS, both whole sign-offs, the own checks of both and the views; `SIGNOFF_ARGS=--release` applies the release bars |

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file |
| `tb/` | Testbench, reference model and macro models |
| `model/` | Protocol models |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | Floorplan, macros, pins, power grid, scan, clock tree and routing scripts |
| `eco/` | The kit-update derivation and the ECO stage |
| `handoff/` | The hand-off views and their readback |
| `checks/` | The project's own checks |
| `signoff/` | Sign-off configurations of both levels and the locked limits |
| `runs/` | The table of runs and a record of each run that decided something |
| `doc/` | Specification, interface, integration notes, design review, protocol models, release note |
| `tools/` | Everything that names a particular tool |
