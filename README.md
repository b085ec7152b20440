# Vector translation unit

The vector translation unit (`vtu`) translates the elements of strided and indexed remote puts and gets of a
network interface chip into 52-bit physical addresses, four elements a cycle, after bound, key and permission
checks against a 128-entry segment table. Translations come from a four-bank translation cache, misses are
merged by page in a miss table and sent to the chip's translation agent, and missed elements wait in a park
buffer until their fill arrives. The block is implemented flat in ASAP7 at 1.0625 GHz (941 ps) with 12 SRAMs.

![Routed layout, run s2](doc/images/layout.png)

The four bank columns stand in the south centre (tags above page entries), the segment SRAMs at the west and
the park register files at the east. The request, result, miss and fill channels enter on the north edge, in
that order.

## Targets and results

Status: **not signed off yet**. The whole sign-off run s2, from a clean checkout of commit 132c424 (RTL frozen
at a879051), passed 27 of its 28 checks. The one failure was `record`, whose pending row no longer covered a
failure because s2 itself recorded `runs/signoff.csv`; the row is gone, and the next whole run confirms SIGNOFF
PASS. Timing through the SRAMs and the macros' power rest on typical-only views, so those figures are estimates.
The runs are described in `runs/` (`runs.csv` and `s1_s2.rst`).

| Target (the specification's) | Measured | Run (commit 132c424) |
|---|---|---|
| Clock 941 ps, setup at SS with 5% OCV and 28 ps uncertainty | +47.2 ps worst setup slack (estimate) | s2 |
| Hold at SS and FF, 8 ps uncertainty | +7.0 ps worst hold slack, at FF (estimate) | s2 |
| Four elements a cycle on hits, 4.25 G/s | 4.00 elements a cycle, 4.25 G/s | s2, bench `workload` |
| Hit latency at most 10 cycles | 8 cycles | s2, bench `workload` |
| Indexed rate 4n/(n+4) | 3.78 elements a cycle at n = 64 (4n/(n+4) = 3.76) | s2, bench `workload` |
| Static IR drop at most 3% per rail | 2.63% (worst rail) at 110.1 mW (estimate) | s2 |
| SLVT at most 25% of cells (plan: 15% at freeze) | 2.3% | s2, own check |
| Starting utilization 52% | 51.9% | s2, own check |
| About 50,000 placed cells, ceiling 100,000 | 62,822 before the clock tree, 74,590 after routing | s2 |
| Port registers within 30 ps of their mean arrival | 24.1 ps at most, insertion delay 298 ps | s2, own check |
| DRC, LVS, routing | no marker beyond a stock block's, LVS clean, 0 router markers | s2 |
| Lines and branches covered 90% | 100% lines, 99.7% branches | s2 |
| Mutants: 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | s2 |
| Scan shift through all 16 chains | 14,987 flops shifted through | s2, own check |

## What is closed and what is open

Closed: the specification and interface description (`doc/`), the two protocol models (`make model`), the
whole RTL at full size, the reference model and the twelve-run testbench (all pass in two-state and four-state
simulation), constraints for the functional and scan-shift modes, the flow to GDS, equivalence with the RTL, the
own checks, and RTL freeze with its outline (`runs/s1_s2.rst`).

Open (`signoff/pending` lists the first two with their figures):
- The design is larger than planned: 62,822 placed cells at `MISS_ENTRIES = 8`, the smallest value the plan
  allows, against about 50,000. Result slots, the park write queue and the miss entries hold most of the flops.
- A stream that misses on every element, each in its own page, runs at 0.50 elements a cycle with 8 miss
  entries, not one a cycle as the design review expects. The rate is bounded by `MISS_ENTRIES` / (15 + agent
  answer time in cycles). A stream with a new page on every group runs at 0.99.
- No whole sign-off run has printed SIGNOFF PASS yet (see above).
- Two core resets before the agent answers the first reset notice are not told apart; the integration notes
  require the chip's reset sequencing to avoid that.
- The SRAM clock pins lead their launching registers by 31 to 122 ps at SS, against the 60 ps aimed at; hold
  buffers at the SRAM inputs cover the short leads.
- The kit-update ECO and the hand-off views (LEF, Liberty) are not built yet.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform, and the tools listed in `tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make test` | What CI runs: the sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, equivalence of the placed netlist, the early sign-off and the own checks |
| `make model` | The protocol models (outside CI) |
| `make place`, `make final` | The flow to placement, or to GDS |
| `make signoff` | Everything from a clean checkout to GDS, the whole sign-off and the own checks |

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file |
| `tb/` | Testbench, reference model and macro models |
| `model/` | Protocol models |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | Floorplan, macros, pins, power grid, scan, clock tree and routing scripts |
| `checks/` | The project's own checks |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `runs/` | The table of runs and a record of each run that decided something |
| `doc/` | Specification, interface, integration notes, design review, protocol models |
| `tools/` | Everything that names a particular tool |
