# Vector translation unit

The vector translation unit (`vtu`) translates the elements of strided and indexed remote puts and gets of a
network interface chip into 52-bit physical addresses, four elements a cycle, after bound, key and permission
checks against a 128-entry segment table. Translations come from a four-bank translation cache, misses are
merged by page in a miss table and sent to the chip's translation agent, and missed elements wait in a park
buffer until their fill arrives. The block is implemented flat in ASAP7 at 1.0625 GHz (941 ps) with 12 SRAMs.

![Routed layout, run r12](doc/images/layout.png)

The four bank columns stand in the south centre (tags above page entries), the segment SRAMs at the west and
the park register files at the east. The request, result, miss and fill channels enter on the north edge, in
that order.

## Targets and results

Status: **not signed off**. The last whole sign-off run ended in SIGNOFF FAIL; every miss is listed in
`signoff/pending` and below. Figures name the run that made them. Timing that passes through the SRAMs rests on
their typical-only views with a 10% derate, so those figures are estimates.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Clock 941 ps, setup at SS with 5% OCV and 28 ps uncertainty | +31.2 ps worst setup slack (estimate) | sign-off `full`, layout r12 |
| Hold at SS and FF, 8 ps uncertainty | +6.7 ps worst hold slack at FF (estimate) | sign-off `full`, layout r12 |
| Four elements a cycle on hits, 4.25 G/s | 4.00 elements a cycle, 4.25 G/s | bench `workload`, sign-off `full` |
| Hit latency at most 10 cycles | 8 cycles | bench `workload`, sign-off `full` |
| Indexed rate 4n/(n+4) | 3.78 elements a cycle at n = 64 | bench `workload` |
| About 50,000 placed cells, ceiling 100,000 | 62,823 placed before the clock tree, 75,446 after routing (11,648 hold buffers) | layout r12 |
| Starting utilization 52% | 51.9% | layout r12 |
| SLVT at most 25% of cells (plan: 15% at freeze) | 2.3% | layout r12 |
| Static IR drop at most 3% per rail | not measured yet (the power run did not build) | sign-off `full` |
| Port registers within 30 ps of their mean arrival | -10.7 to +9.4 ps at SS, insertion delay 279 ps | layout r12 |
| DRC clean (no class beyond a stock block's) | 105 markers in two rules of the power grid's via stacks | sign-off `full` |
| Lines and branches covered 90% | 99.9% lines, 99.5% branches | sign-off `full` |
| Mutants caught: 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | sign-off `mutants_tb` |

## What is closed and what is open

Closed: the specification and interface description (`doc/`), the two protocol models (`make model`), the
whole RTL at full size, the reference model and the twelve-run testbench (all pass in two-state and four-state
simulation), constraints for the functional and scan-shift modes, the flow to GDS, equivalence of the placed
netlist with the RTL, and the project's own checks.

Open:
- DRC markers from the power grid's via stacks on M6 and M7 (`signoff/pending`).
- Power and IR drop have not been judged: the sign-off run of layout r12 found the testbench mid-edit.
- The design is larger than planned: 62,823 placed cells at `MISS_ENTRIES = 8`, the smallest value the plan
  allows, against about 50,000. Result slots, the park write queue and the miss entries hold most of the flops.
- A stream that misses on every element, each in its own page, runs at 0.50 elements a cycle with 8 miss
  entries, not one a cycle. The rate is bounded by `MISS_ENTRIES` / (15 + agent answer time in cycles).
- Two core resets before the agent answers the first reset notice are not told apart; the integration notes
  require the chip's reset sequencing to avoid that.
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
