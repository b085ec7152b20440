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

![Routed layout of vtu, run s13: signal wires on M2 to M7 over the twelve SRAMs](doc/images/layout.png)

The bank columns stand in the south centre, the segment SRAMs at the west, the park register files at the
east, and the channels enter on the north edge. Every level keeps this arrangement
([vtu_miss16](doc/images/layout_miss16.png), [vtu_1125](doc/images/layout_1125.png),
[vtu_1125_compact](doc/images/layout_1125_compact.png)).

## Status

Release 1.5 repairs the RTL and constraints of every level: a command that a short core reset could leave
unrun, the core-reset record that an APB reset erased, the sustained new-page stream at 16 entries, and the
bound on `apb_rst_n` into the token's synchronizer. Run s13 cloned commit a7638f7 into an empty folder, laid
out all six levels again and signed off each with SIGNOFF PASS, recording its figures; `vtu_1125_compact` was
run again in that clone after a race in the flow's final stage (fixed in c6d1221). Release 1.5 is commit
49a9466 (tag `release-1.5`): run s14 cloned it into an empty folder and ran `make signoff SIGNOFF_ARGS=--release`,
which rebuilt all six levels in 120 minutes, printed SIGNOFF PASS with the release bars for each, passed every
own check and view readback, and rebuilt s13's layouts byte for byte against `runs/s13.sha256`. Release 1.4 is
commit 6140e19 (run s12).

## Targets and results

SRAM paths, power and drop rest on typical-only SRAM views, so those figures are estimates. Runs: s14 at
commit 49a9466, whose layouts and figures equal s13's (at a7638f7) but for the token level's mutants; g1 at
c5598d3 and c1 at b74f0f4.
`vtu_token_eco` is abbreviated `token`; 'as vtu' means unchanged from `vtu`.

| Target (the specification's) | vtu | vtu_eco | token | vtu_miss16 | vtu_1125 | compact | Run |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Sign-off, release bars | PASS | PASS | PASS | PASS | PASS | PASS | s14 |
| Setup at SS, 941 ps (grades 888), 5% OCV | +17.1 ps | +12.5 ps | +11.2 ps | +34.3 ps | +31.2 ps | +16.1 ps | s14 |
| Hold at SS and FF | +9.7 ps | +10.0 ps | +10.0 ps | +7.6 ps | +4.4 ps | +9.9 ps | s14 |
| Port budgets at 888 ps |  |  |  |  | met | met | s14 |
| Four elements a cycle, 4.25 G/s (grades 4.5) | 4.25 G/s | as vtu | as vtu | 4.25 G/s | 4.50 G/s | 4.50 G/s | s14 |
| Hit latency at most 10 cycles | 8 | 8 | 8 | 8 | 8 | 8 | s14 |
| New-page stream at a = 2, sustained, 0.9 at 16 entries | 0.500 | 0.500 | 0.500 | 0.967 | 0.967 | 0.967 | s14 |
| Static IR drop at most 3% | 2.63% | 2.63% | 2.63% | 1.10% | 1.39% | 1.23% | s14 |
| Power at TT, bench workload | 110.4 mW | 110.5 mW | 110.5 mW | 111.7 mW | 118.6 mW | 118.4 mW | s14 |
| SLVT at most 25% of cells (grades aim 15%) | 2.3% | 2.3% | 2.3% | 5.3% | 3.7% | 4.1% | s14 |
| Die area (compact at most 43,600 um2) | 47,470 um2 | as vtu | as vtu | 50,007 um2 | 50,016 um2 | 43,298 um2 | s14 |
| Placed cells (plan 63,000; 72,000; 76,000; 73,300) | 63,624 | 67,659 routed | 67,743 routed | 73,144 | 74,175 | 74,194 | s14 |
| No banned cell on the updated kit | 28 before | 0 | 0 | 0 | 0 | 0 | s14 |
| ECO share under 15% of instances |  | 0.08% | 0.12% |  |  |  | s14 |
| Two core resets before the agent's answer | open | open | closed | open | open | open | s14 |
| DRC, LVS, routing | clean | clean | clean | clean | clean | clean | s14 |
| Lines and branches covered 90% | 100%, 99.7% | as vtu | 100%, 99.2% | 100%, 99.7% | as miss16 | as miss16 | s14 |
| Mutants: 85% of 30, 70% of 20 in control | 29, 20 | as vtu | 29, 20 | 29, 20 | 29, 20 | 29, 20 | s14 |
| Scan shift through all 16 chains, flops | 15,090 | as vtu | 15,099 | 16,224 | 16,224 | 16,224 | s14 |
| Views read back, models within 5 ps | | 2.61 ps | 2.61 ps | 2.06 ps | 2.70 ps | 1.85 ps | s14 |
| Placed timing within 5% at RTL freeze |  |  |  |  | +40.1 ps | -33.6 ps, one end | g1; c1 |

## What is closed and what is open

Closed: the specification, interface, integration notes, design review and release note (`doc/`), the
protocol models, the RTL at full size, the reference model and the testbench, constraints for the functional
and scan-shift modes, the flow to GDS, equivalence, the own checks and hand-off views of every level, and the
repairs of release 1.5 (runs s13 and s14). The reset weakness, a second core reset before the agent's answer to the
first notice, is closed at `vtu_token_eco` and stays a stated restriction at the other levels.

Open:
- The design review's region for the miss table at the east end (R27): every trial placement with one was
  worse (run c1), so the compact outline has none.
- `signoff/pending` lists the first estimate of about 50,000 placed cells (the plan was corrected to 63,000),
  one surviving mutant at every level (bank 1's page size, low bit stuck at 0; `make check-tag-page-size`
  checks its invariant in every bench run), and the maintenance-word clock gate's enable in `vtu_miss16` and
  the grades. None fails a sign-off check.
- Bench weaknesses: the test `command_around_reset` also passes an APB side that waits one APB edge in its
  release state instead of two, since no input at the ports tells them apart (the second edge is margin), and
  the release state's test of the acknowledge adds nothing to its test of busy, which the core raises wherever
  it raises the acknowledge, so a mutant there would survive. No test checks the order of the park writes
  within a group directly, and a reversed lane order within a group passes the bench. `park_link_high` does
  not reach a re-probe appended to a park write of the same entry in the same cycle.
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
bench failing on `vtu`'s RTL without the token, the reset-state and token checks, the ECO's netlist script on
`vtu`'s placement, proved equal to the patched RTL, with early sign-off, and failing on a renamed register, and
the one-core-period bound on `apb_rst_n` into the token's synchronizer, failing without its exception.

CI passed from a clean clone with an empty HOME, alone on a machine of 15 cores and 48 GB, in 9.7 minutes at
commit dffda5e, within its aim of 20 (12.3 minutes at 415d553, and 8.6 at 14a791c on the same machine).

| Command | What it does |
|---|---|
| `make place`, `make final` | The flow to placement or GDS; `LEVEL=` picks a level |
| `make eco-all`, `make token-eco-all` | The kit-update ECO into `build/eco`; the token ECO on it |
| `make model` | The protocol models, with the token and without it |
| `make views`, `make check-views` | A level's hand-off views, and their readback |
| `make signoff` | Every level from a clean checkout, sign-offs, own checks and views; `SIGNOFF_ARGS=--release` |

`runs/` holds the table of runs and a record of each run that decided something, and `tools/` everything that
names a particular tool.
