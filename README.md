# Vector translation unit

The vector translation unit (`vtu`) translates the elements of strided and indexed remote puts and gets of a
network interface chip into 52-bit physical addresses, four elements a cycle, after bound, key and permission
checks against a 128-entry segment table. Translations come from a four-bank translation cache, misses are
merged by page in a miss table and sent to the chip's translation agent, and missed elements wait in a park
buffer until their fill arrives. The block is implemented flat in ASAP7 with 12 SRAMs. Five levels are built:

| Level | What it is |
|---|---|
| `vtu` | Release 1.0 at 1.0625 GHz (941 ps), signed off, then updated for a late kit change |
| `vtu_eco` | The kit-update ECO on the signed-off database of `vtu` |
| `vtu_miss16` | 16 miss entries in place of 8, built on the updated kit from synthesis on |
| `vtu_1125` | `vtu_miss16` closed at 1.125 GHz (888 ps) |
| `vtu_1125_compact` | `vtu_1125`'s netlist on a 2:1 die 13.4% smaller, at 60.2% start utilization |

![Routed layout of the frozen design, run r18: signal wires on M2 to M7 over the twelve SRAMs](doc/images/layout.png)

The four bank columns stand in the south centre (tags above page entries), the segment SRAMs at the west and
the park register files at the east. The request, result, miss and fill channels enter on the north edge, in
that order. Every level keeps this arrangement ([vtu_miss16](doc/images/layout_miss16.png),
[vtu_1125](doc/images/layout_1125.png), [vtu_1125_compact](doc/images/layout_1125_compact.png)).

## Status

Release 1.3 is commit 328723f (tag `release-1.3`). Run s8 cloned it into an empty folder and ran `make signoff
SIGNOFF_ARGS=--release`, which rebuilt all five levels in 171 minutes and signed each off with the release bars:
SIGNOFF PASS at `vtu` (29 checks), `vtu_eco`, `vtu_miss16`, `vtu_1125` and `vtu_1125_compact` (30 each). Every
own check and the views' readback passed, and the four released levels rebuilt byte for byte (`runs/s8.sha256`
holds the sums of all five). Release 1.2 is commit d333511 (tag `release-1.2`, run s7). The release note in
`doc/` has the detail of each release.

## Targets and results

SRAM paths and power rest on typical-only views, so those figures are estimates. s8 is commit 328723f, g1
c5598d3 and c1 b74f0f4. Every s8 figure equals that of the level's earlier sign-off (s7 at d333511, c2 at
c59f543).

| Target (the specification's) | vtu | vtu_eco | vtu_miss16 | vtu_1125 | vtu_1125_compact | Run |
| --- | --- | --- | --- | --- | --- | --- |
| Sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | s8 |
| Setup at SS, 941 ps (grades: 888 ps), 5% OCV, 28 ps uncertainty | +22.5 ps | +16.9 ps | +30.4 ps | +31.1 ps | +23.5 ps | s8 |
| Hold at SS and FF, 8 ps uncertainty | +7.9 ps | +8.9 ps | +10.3 ps | +9.2 ps | +10.2 ps | s8 |
| Port budgets at 888 ps: inside 484, 436 and 389 ps |  |  |  | met | met | s8 |
| Four elements a cycle on hits, 4.25 G/s (grades: 4.5 G/s) | 4.00, 4.25 G/s | the same | 4.00, 4.25 G/s | 4.00, 4.50 G/s | 4.00, 4.50 G/s | s8 |
| Hit latency at most 10 cycles | 8 | 8 | 8 | 8 | 8 | s8 |
| New-page stream at a = 2, at least 0.9 at 16 entries | 0.500 | 0.500 | 0.953 | 0.953 | 0.953 | s8 |
| Static IR drop at most 3% per rail | 2.63% | 2.63% | 1.45% | 1.17% | 1.95% | s8 |
| Power at TT, bench workload | 110.1 mW | 110.2 mW | 111.4 mW | 118.2 mW | 118.4 mW | s8 |
| SLVT at most 25% of cells (grades: aim 15%) | 3.1% | 3.1% | 5.8% | 5.7% | 4.3% | s8 |
| Start utilization 52% (compact: at least 60%) | 51.9% | unchanged | 51.9% | 52.0% | 60.2% | s8 |
| Die area (compact: at most 43,600 um2) | 47,470 um2 | unchanged | 50,007 um2 | 50,016 um2 | 43,298 um2 | s8 |
| Placed cells against the plan (63,000; 72,000; 76,000; 73,300) | 62,822 | 66,520 after routing | 73,362 | 73,344 | 73,332 | s8 |
| Hold buffers after routing |  |  |  | 3,724 | 3,348 | s8 |
| Port registers within 30 ps of their mean arrival | 24.6 ps | | 17.8 ps | 20.1 ps | 10.3 ps | s8 |
| No banned cell on the updated kit | 16 before the update | 0 | 0 | 0 | 0 | s8 |
| Under 15% of instances added or changed by the ECO |  | 0.05% |  |  |  | s8 |
| DRC, LVS, routing | clean | clean | clean | clean | clean | s8 |
| Lines and branches covered 90% | 100%, 99.7% | the same | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | s8 |
| Mutants: 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | the same | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | s8 |
| Scan shift through all 16 chains | 14,987 flops | the same | 16,121 flops | 16,121 flops | 16,121 flops | s8 |
| Views read back, models within 5 ps of flat timing |  | 1.60 ps | 1.55 ps | 1.75 ps | 1.67 ps | s8 |
| Placed timing within 5% of the period at RTL freeze |  |  |  | +40.1 ps | -33.6 ps, one end | g1; c1 |

## What is closed and what is open

Closed: the specification, interface, integration notes, design review and release note (`doc/`), the
protocol models, the RTL at full size, the reference model and the twelve-run testbench, constraints for the
functional and scan-shift modes, the flow to GDS, equivalence, the own checks and hand-off views of every
level, the compact outline's trial, RTL freeze and sign-off (runs c1 and c2), and release 1.3, all five levels
from a clean checkout with the release bars (run s8).

Open:
- CI takes 21.4 minutes on the whole machine, 1.4 minutes over its aim of 20.
- The design review asked for a region that holds the miss table at the east end (R27). Every trial placement
  with one was worse than without (run c1), so the compact outline has none.
- `signoff/pending` lists, with their figures, the first estimate of about 50,000 placed cells (the plan was
  corrected to 63,000), one surviving mutant (bank 1's stored page size, low bit stuck at 0, whose invariant
  `make check-tag-page-size` checks in every bench run), bank 3's entry SRAM clock lead of 13 ps at FF in `vtu`
  (hold met by 34 ps), and the maintenance-word clock gate's enable in `vtu_miss16` and both grades. None of
  them fails a sign-off check.
- Limitations in the release note: the new-page stream at 0.953 elements a cycle against its bound of 1.0, the
  cycle-counted interface rules at 888 ps, two core resets before the agent's answer, and the 2,317 functional
  hold buffers of `vtu`.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts with the
ASAP7 platform, ImageMagick's `convert` for the layout pictures, and the tools that the readme in `tools/`
lists with the step that each one runs.

`make test` is the test command, and `.ci/run` installs what it needs and calls it. After the derivatives' RTL
copies and the cell models, it runs nine chains side by side, each in order and stopping at its first failure.
A chain waits only for the shared inputs that it reads, each made once: the kit update, the netlist and placed
database of `vtu`, and the grade's netlist.

| Chain | What CI runs | Waits for |
|---|---|---|
| `test-vtu-bench` | Sign-off lock, design, bench, coverage and mutants; reset state and cached page sizes with their bad-input cases | |
| `test-vtu-layout` | Placement checks, equivalence, early sign-off, floorplan and own checks of the placed design with their bad-input cases | `vtu` placed |
| `test-vtu-kit` | Kit-update checks, and the banned-cell and ECO-share checks failing on their bad inputs | kit update |
| `test-vtu_miss16-bench` | The function checks of `test-vtu-bench` on the derivative | kit update |
| `test-vtu_miss16-patches` | The derivative's bench failing on the 8-entry RTL, and the proof of its patches against the released RTL, whose netlist is that of `vtu` | `vtu`'s netlist |
| `test-vtu_miss16-layout` | Flow to placement, equivalence, early sign-off and own checks | kit update |
| `test-vtu_1125-bench` | Lock, design and bench at 888 ps, the proof of its RTL against the derivative's, reset state and cached page sizes | kit update |
| `test-vtu_1125-layout` | Flow to placement, equivalence, early sign-off and own checks | grade's netlist |
| `test-vtu_1125_compact-layout` | The same on the compact outline, and the start-utilization and floorplan checks failing on the grade's outline; its bench is the grade's | grade's netlist |

`make -j test-vtu` (or `test-vtu_miss16`, `test-vtu_1125`, `test-vtu_1125_compact`) runs the chains of one level.

CI passed on the whole machine in 21.4 minutes at commit dd774e7 with the four lanes, over its aim of 20
minutes; it took 20.9 minutes with three lanes at a8adcf9. It also passed at c59f543 in 27.4 minutes beside a
sign-off, and at dd774e7 in 27.7 minutes beside release run s8.

| Command | What it does |
|---|---|
| `make place`, `make final` | The flow to placement or to GDS; `LEVEL=vtu_miss16`, `vtu_1125` or `vtu_1125_compact` picks a level |
| `make trial-report`, `make trial-map`, `make freeze-outline` | Placed worst ends by group; density, congestion and static drop by region; the outline pinned at RTL freeze |
| `make eco-all` | The kit-update ECO of `vtu` into `build/eco` |
| `make views`, `make check-views` | A level's hand-off views, and their readback |
| `make signoff` | Every level from a clean checkout to GDS in three chains side by side, the sign-offs, own checks and views; `SIGNOFF_ARGS=--release` applies the release bars |

`runs/` holds the table of runs and a record of each run that decided something, and `tools/` everything that
names a particular tool.
