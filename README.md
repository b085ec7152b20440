# Vector translation unit

The vector translation unit (`vtu`) translates the elements of strided and indexed remote puts and gets of a
network interface chip into 52-bit physical addresses, four elements a cycle, after bound, key and permission
checks against a 128-entry segment table. Translations come from a four-bank translation cache, misses are
merged by page in a miss table and sent to the chip's translation agent, and missed elements wait in a park
buffer until their fill arrives. The block is flat in ASAP7 with 12 SRAMs. Six levels are built:

| Level | What it is |
|---|---|
| `vtu` | Release 1.0 at 1.0625 GHz (941 ps), signed off, then updated for a late kit change |
| `vtu_eco` | The kit-update ECO on the signed-off database of `vtu` |
| `vtu_token_eco` | The reset-token functional ECO on the routed database of `vtu_eco` |
| `vtu_miss16` | 16 miss entries in place of 8, on the updated kit from synthesis on |
| `vtu_1125` | `vtu_miss16` closed at 1.125 GHz (888 ps) |
| `vtu_1125_compact` | `vtu_1125`'s netlist on a 2:1 die 13.4% smaller |

![Routed layout of the frozen design, run r18: signal wires on M2 to M7 over the twelve SRAMs](doc/images/layout.png)

The bank columns stand in the south centre, the segment SRAMs at the west, the park register files at the
east, and the channels enter on the north edge. Every level keeps this arrangement
([vtu_miss16](doc/images/layout_miss16.png), [vtu_1125](doc/images/layout_1125.png),
[vtu_1125_compact](doc/images/layout_1125_compact.png)).

## Status

Release 1.4 is commit 6140e19 (tag `release-1.4`). Run s12 cloned it into an empty folder and ran
`make signoff SIGNOFF_ARGS=--release`, which rebuilt all six levels in 107 minutes, printed SIGNOFF PASS with the
release bars for each, passed every own check and view readback, and rebuilt the five released levels byte for
byte against `runs/s8.sha256`. The earlier run s9 at 3c36447 (95 minutes on another machine) had failed only
`vtu_token_eco`'s record check, for want of recorded figures, and the token proof, to a make race fixed in
9794a64; s10 recorded the figures and s11 signed the level off on s9's build. Release 1.3 is commit 328723f (run s8).

## Targets and results

SRAM paths, power and drop rest on typical-only SRAM views, so those figures are estimates. Runs: s12 at
commit 6140e19, whose figures equal s9's (at 3c36447) and s11's; g1 at c5598d3 and c1 at b74f0f4.
`vtu_token_eco` is abbreviated `token`; 'as vtu' means unchanged from `vtu`.

| Target (the specification's) | vtu | vtu_eco | token | vtu_miss16 | vtu_1125 | compact | Run |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Sign-off, release bars | PASS | PASS | PASS | PASS | PASS | PASS | s12 |
| Setup at SS, 941 ps (grades 888), 5% OCV | +22.5 ps | +16.9 ps | +16.9 ps | +30.4 ps | +31.1 ps | +23.5 ps | s12 |
| Hold at SS and FF | +7.9 ps | +8.9 ps | +9.5 ps | +10.3 ps | +9.2 ps | +10.2 ps | s12 |
| Port budgets at 888 ps |  |  |  |  | met | met | s12 |
| Four elements a cycle, 4.25 G/s (grades 4.5) | 4.25 G/s | as vtu | as vtu | 4.25 G/s | 4.50 G/s | 4.50 G/s | s12 |
| Hit latency at most 10 cycles | 8 | 8 | 8 | 8 | 8 | 8 | s12 |
| New-page stream at a = 2, 0.9 at 16 entries | 0.500 | 0.500 | 0.500 | 0.953 | 0.953 | 0.953 | s12 |
| Static IR drop at most 3% | 2.63% | 2.63% | 2.63% | 1.45% | 1.17% | 1.95% | s12 |
| Power at TT, bench workload | 110.1 mW | 110.2 mW | 110.3 mW | 111.4 mW | 118.2 mW | 118.4 mW | s12 |
| SLVT at most 25% of cells (grades aim 15%) | 3.1% | 3.1% | 3.1% | 5.8% | 5.7% | 4.3% | s12 |
| Die area (compact at most 43,600 um2) | 47,470 um2 | as vtu | as vtu | 50,007 um2 | 50,016 um2 | 43,298 um2 | s12 |
| Placed cells (plan 63,000; 72,000; 76,000; 73,300) | 62,822 | 66,520 routed | 66,603 routed | 73,362 | 73,344 | 73,332 | s12 |
| No banned cell on the updated kit | 16 before | 0 | 0 | 0 | 0 | 0 | s12 |
| ECO share under 15% of instances |  | 0.05% | 0.12% |  |  |  | s12 |
| Two core resets before the agent's answer | open | open | closed | open | open | open | s12 |
| DRC, LVS, routing | clean | clean | clean | clean | clean | clean | s12 |
| Lines and branches covered 90% | 100%, 99.7% | as vtu | 100%, 99.7% | 100%, 99.7% | as miss16 | as miss16 | s12 |
| Mutants: 85% of 30, 70% of 20 in control | 29, 20 | as vtu | 29, 20 | 29, 20 | 29, 20 | 29, 20 | s12 |
| Scan shift through all 16 chains, flops | 14,987 | as vtu | 14,996 | 16,121 | 16,121 | 16,121 | s12 |
| Views read back, models within 5 ps | | 1.60 ps | 1.57 ps | 1.55 ps | 1.75 ps | 1.67 ps | s12 |
| Placed timing within 5% at RTL freeze |  |  |  |  | +40.1 ps | -33.6 ps, one end | g1; c1 |

## What is closed and what is open

Closed: the specification, interface, integration notes, design review and release note (`doc/`), the
protocol models, the RTL at full size, the reference model and the testbench, constraints for the functional
and scan-shift modes, the flow to GDS, equivalence, the own checks and hand-off views of every level, and
release 1.4 (run s12). The reset weakness, a second core reset before the agent's answer to the first notice,
is closed at `vtu_token_eco` and stays a stated restriction at the other levels.

Open:
- The design review's region for the miss table at the east end (R27): every trial placement with one was
  worse (run c1), so the compact outline has none.
- `signoff/pending` lists the first estimate of about 50,000 placed cells (the plan was corrected to 63,000),
  one surviving mutant at every level (bank 1's page size, low bit stuck at 0; `make check-tag-page-size`
  checks its invariant in every bench run), bank 3's SRAM clock lead of 13 ps at FF in `vtu`, and the
  maintenance-word clock gate's enable in `vtu_miss16` and the grades. None fails a sign-off check.
- The release note's limitations, and at `vtu_token_eco` a GDS that is not byte-reproducible (its DEF and
  netlist are).

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts with the
ASAP7 platform, ImageMagick's `convert` for the pictures, `rumur` for `make model`, and the tools that the
readme in `tools/` lists with the step that each one runs.

`make test` is the test command, and `.ci/run` installs what it needs and calls it. It runs eleven chains side
by side (`make -j test-vtu`, or `test-vtu_miss16`, `test-vtu_1125`, `test-vtu_1125_compact`,
`test-vtu_token_eco`, runs one level's), each stopping at its first failure and waiting only for the shared
inputs it reads, each made once: the kit update, `vtu`'s netlist and placement, and the grade's netlist. Per
level: sign-off's lock, design, bench, coverage and mutants; the flow to placement, equivalence, early sign-off
and the own checks, each seen to fail on a bad input; the derivatives' patch proofs; at `vtu_token_eco`, the
bench failing on release 1.0's RTL, the reset-state and token checks, and the ECO's netlist script on `vtu`'s
placement, proved equal to the patched RTL, with early sign-off, and failing on a renamed register.

CI passed from a clean clone with an empty HOME, alone on a machine of 15 cores and 48 GB, in 8.6 minutes at
commit 14a791c (the machine of run s12), and in 7.9 at 6140e19 and 9.7 at 96370cf on the machine of run s9,
within its aim of 20. The 21.4 minutes at release 1.3 came from a slower machine of the same size, which took
171 minutes for the release run where these took 95 and 107, so those figures are not comparable.

| Command | What it does |
|---|---|
| `make place`, `make final` | The flow to placement or GDS; `LEVEL=` picks a level |
| `make eco-all`, `make token-eco-all` | The kit-update ECO into `build/eco`; the token ECO on it |
| `make model` | The protocol models, with the token and without it |
| `make views`, `make check-views` | A level's hand-off views, and their readback |
| `make signoff` | Every level from a clean checkout, sign-offs, own checks and views; `SIGNOFF_ARGS=--release` |

`runs/` holds the table of runs and a record of each run that decided something, and `tools/` everything that
names a particular tool.
