# wcb: write-combining stash bridge

`wcb` is one flat ASAP7 hard macro of the I/O die, placed once per die-to-die link. It takes
partial-line device writes from the I/O fabric on `clk_fab` (800 MHz), merges them into 64-byte
lines per stream and target core in a combining buffer of nine 64x64 register-file macros, and
stashes each line across the link on `clk_link` (1.125 GHz) with per-stream sequence numbers,
credit flow control and ordering fences. A tenth macro holds the per-stream order table. Control
is a 32-bit AHB-Lite slave. The specification is in `doc/` (`plan.rst`, `interface.rst`,
`design_review.rst`).

![Placed design: nine combining macros in a row, the order table north, the M7 band in the middle third, the M8/M9 mesh](doc/images/placed.png)

Placed design of run ci-1 (standard cells grey, macros dark, the reserved M7 band hatched red,
M7 straps green in the outer thirds, M8/M9 mesh). Drawn by `scripts/layout_picture.py`.

**Status: not signed off.** The design is placed on its floorplan at the real clocks with
placed timing met at SS. Clock trees, routing, GDS and the whole `signoff run` are not done yet.
Every open item stands in `signoff/pending`.

## Targets against results

ci-1 is a run of `.ci/run` on a clean clone of commit d7ba322 (placement only, SS corner with 5%
OCV and the specification's uncertainties); the commits after it change only documents, the
pending list and the sign-off thread count, and run ci-2 of `.ci/run` on commit 5adb807 gave the
same figures. tb4 is
`signoff run --only lock,design,bench,coverage,mutants` on the same RTL and bench.

| target | limit | measured | run | state |
|---|---|---|---|---|
| size: placed instances (estimate) | about 50,000 | 50,620 (47,499 standard cells, 3,111 taps, 10 macros) at `OPEN_LINES` 32 | ci-1 | met |
| synthesized cells (sign-off ceiling 1.5 x 100,000) | 150,000 | 46,284 | ci-1 | met |
| fabric acceptance, sustained workload | 100% | 100% over 20,480 `clk_fab` cycles | tb4 | met |
| partial-line acceptance (link-bound, a figure only) | none | 70.6% | tb4 | reported |
| `clk_link` setup at placement, SS | WNS no worse than -44 ps | +25.4 ps | ci-1 | met |
| `clk_fab` setup at placement, SS | WNS no worse than -62 ps | +15.6 ps | ci-1 | met |
| crossing bounds (`set_max_delay`) at placement | 0 ps | -9.3 ps (3 paths, slot-return FIFO data into the free list) | ci-1 | open |
| starting utilization at the trial outline (172.8 x 115.2 um) | 48% at RTL freeze | 53% | ci-1 | open (RTL not frozen) |
| coverage, lines and branches | 90% | 99.6%, 98.8% | tb4 | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | tb4 | met |
| early sign-off on the placed database (sdc, constrained, exceptions, taps) | pass | pass | ci-1 | met |
| floorplan and scan plan (utilization, keep-outs, pin sides, orientations, 16 chains, M7 band) | pass | pass, 12,051 flops in chains | ci-1 | met |
| Murphi models | pass | 12 of 12 checks | murphi-1 | met |
| setup and hold at SS, TT, FF in both modes, routed | 0 | not run | | open |
| insertion 350 ps, skew 80 ps per domain | | not measured on a committed run | | open |
| hold buffers under 8% of cell area | 8% | not measured | | open |
| SLVT share | 32% | not measured | | open |
| static IR drop per rail | 3% | not measured | | open |
| routing on M1 to M7 with a third of M7 kept free | | placed check passes; not routed | | open |
| DRC, LVS, GDS | clean | not run | | open |

Flat timing across a hierarchy does not apply: the block is flat.

## Running it

Required tools, as installed on the machine: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, KLayout,
Python 3 with pytest, and rumur for the Murphi models.

| command | what it does |
|---|---|
| `make test` | the CI test command: model tests, sign-off's lock, design, bench and mutant checks, the flow through placement with its constraint, legality and supply checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make model` | the Murphi models (about six minutes, outside CI) |
| `make synth`, `make floorplan`, `make place` | flow stages; a stage is cleaned first when the content of its hook scripts or constraints changes (ORFS itself follows the RTL by date) |
| `make signoff` | the whole `signoff run` (needs the routed database, not built yet) |

`build/` holds every result and is not committed.

## What is closed and what is open

Closed: the full-size RTL at `OPEN_LINES` 32, set from the first synthesis (runs/synth-size.rst);
the reference model and its directed cases; the Murphi models with their findings in the plan;
the self-checking bench with a named test for every review row (DR-1 to DR-18, R2-1 to R2-5,
R3-1 to R3-7 in `doc/design_review.rst`); constraints for the `func` and `shift` modes; the
floorplan, power grid, scan insertion and placement with placed SS timing inside both periods.

Open: clock trees, routing, GDS, hand-off views and the whole sign-off run in both modes; the
RTL freeze and its outline; the three crossing paths 9.3 ps over their bound at placement; the
project's own scripts that need the routed design (clock tree, hold buffers, SLVT share, scan
shift simulation, four-state simulation, routed M7 check). The one surviving mutant (the
order-table read enable stuck at 1) only adds macro reads whose data nothing uses, so no test at
the pins can catch it.
