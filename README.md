# wcb: write-combining stash bridge

`wcb` is one flat ASAP7 hard macro of the I/O die, placed once per die-to-die link. It takes
partial-line device writes from the I/O fabric on `clk_fab` (800 MHz), merges them into 64-byte
lines per stream and target core in a combining buffer of nine 64x64 register-file macros, and
stashes each line across the link on `clk_link` (1.125 GHz) with per-stream sequence numbers,
credit flow control and ordering fences. A tenth macro holds the per-stream order table. Control
is a 32-bit AHB-Lite slave. The specification is in `doc/` (`plan.rst`, `interface.rst`,
`design_review.rst`).

![Routed design: nine combining macros in a row, the order table north, the M7 band in the middle third free of wires, the M8/M9 mesh](doc/images/routed.png)

Routed design of run freeze-2 at the frozen 180 x 120 um outline (standard cells grey, macros
dark, the reserved M7 band hatched red, M7 straps and signal wires green, only in the outer
thirds, M8/M9 mesh); the placed picture is `doc/images/placed.png`. Drawn by `scripts/layout_picture.py`.

**Status: not signed off.** The RTL is frozen (see below) and the outline fixed at 180 x 120 um.
The frozen design has been placed, given both clock trees and globally routed, with setup and
hold met at SS and FF on estimated parasitics, and routed without a marker (run freeze-2). With
extracted parasitics the flow's own report shows setup 12.8 ps short at SS and hold 3.2 ps short
at FF, which still need an ECO stage. Sign-off's placement, macros, grid and routing checks pass on its final database; GDS was
written, but the whole `signoff run` has not been made. The checks that read the final netlist
cannot run yet, because OpenROAD named an instance like a net, which Yosys rejects. Every open item stands in
`signoff/pending`.

## RTL freeze

The RTL is frozen at commit a63c4fa. The last change that the runs called for was in the AHB
response flops (`wcb_regs`), which now clear `ahb_hresp` from the second reset cycle, because
the four-state simulation found it unknown two cycles after the reset. Synthesis of the frozen
RTL (run freeze-1) gives 46,637 cells, 6,772 um2 of standard cells and 2,293 um2 of macros. With
the scan swap and 3,310 tap cells the floorplan holds 10,092 um2, and 48% starting utilization at
1.5:1, wide along north and south, gives a 180 x 120 um outline (21,600 um2, core 177.84 x 117.84
um, 48.2% full). The floorplan uses that outline from now on. A later RTL change needs a reason
from a report, a review or a failing test.

## Targets against results

Runs are described in `runs/`. freeze-1 and freeze-2 are `make final` on the frozen RTL, stopped
in detailed routing (freeze-1, to free memory for freeze-2) and at the final report before GDS
(freeze-2, at the end of the working session). cts-3 is the clock-tree stage alone on freeze-2's placement with the flow as committed.
Timing is at SS with 5% OCV and the specification's uncertainties, on estimated parasitics. tb6
is `signoff run --only bench` and tb5 `--only lock,design,bench,coverage,mutants` on the frozen
RTL.

| target | limit | measured | run | state |
|---|---|---|---|---|
| size: placed instances (estimate) | about 50,000 | 51,195 (47,875 standard cells, 3,310 taps, 10 macros); 60,683 after the clock tree and hold repair | freeze-2 | met |
| synthesized cells (sign-off ceiling 1.5 x 100,000) | 150,000 | 46,637 | freeze-1 | met |
| fabric acceptance, sustained workload | 100% | 100% over 20,480 `clk_fab` cycles | tb6 | met |
| partial-line acceptance (link-bound, a figure only) | none | 70.6% | tb6 | reported |
| coverage, lines and branches | 90% | 99.6%, 98.8% | tb5 | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | tb5 | met |
| starting utilization | 48% | 48.2% (180 x 120 um) | freeze-1, freeze-2 | met |
| setup at placement, SS, `clk_link` / `clk_fab` / crossing bounds | 0 | +37.5 / +18.3 / +8.8 ps | freeze-2 | met |
| setup and hold after the clock tree, SS and FF | 0 | setup -0.93 ps (TNS -2 ps), hold +4.43 ps | freeze-2 | open (-0.93 ps) |
| setup and hold at global route, SS and FF | 0 | setup +0.11 ps, hold +4.88 ps, no overflow | freeze-1 | met (estimate) |
| insertion per domain, SS/TT/FF, both modes | 350 ps | func 344.0 ps, shift 369.1 ps (`clk_fab`, SS, estimated); routed with SPEF 334.8 and 385.2 ps on freeze-2's older tree | cts-3, freeze-2 | open |
| skew per domain, macro clock pins included | 80 ps | 56.4 ps | cts-3 | met (estimate) |
| port registers from the mean arrival | 44 / 62 ps | 20.5 ps | cts-3 | met (estimate) |
| clock-pin slew at TT | 60 ps | 31.2 ps | freeze-2 | met (estimate) |
| Murphi models | pass | 12 of 12 checks | murphi-1 | met |
| setup and hold at SS, TT, FF in both modes, routed and extracted | 0 | not run | | open |
| static IR drop per rail | 3% | not run | | open |
| routing on M1 to M7 with the middle third of M7 kept free | clean | sign-off placement, macros, grid and routing pass; no shape on the 937 M7 tracks of the band | freeze-2 | met |
| setup and hold, extracted, flow SDC (both modes' paths) | 0 | setup -12.8 ps at SS (TNS -71 ps, a clock-gate enable in `u_merge`), hold -3.2 ps at FF (`link_data` output at `scan_clk`) | freeze-2 | open |
| hold buffers, routed | 8% | 6.63% (8,026 buffers, 585 um2 of 8,827 um2) | freeze-2 | met |
| SLVT share, utilization | 32% | 9.0% of 57,894 cells; 48.2% at the floorplan, 53.8% final | freeze-2 | met |
| scan shift and four-state simulations of the final netlist | pass | pass (16 chains, 12,052 flops; no control output unknown) | freeze-2 | met (by hand) |
| DRC, LVS, GDS, whole sign-off | SIGNOFF PASS | not run | | open |

Flat timing across a hierarchy does not apply: the block is flat.

## Running it

Required tools, as installed on the machine: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and rumur for the Murphi models.

| command | what it does |
|---|---|
| `make test` | the CI test command: model and script tests, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its constraint, legality and supply checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make model` | the Murphi models (about six minutes, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages to the final database and GDS; a stage is cleaned first when the content of its hook scripts, settings or constraints changes (ORFS itself follows the RTL and its settings file by date) |
| `make signoff` | rebuilds to GDS, runs the whole `signoff run` in both modes at every corner, then the project's own checks: clock tree (insertion, skew, port-register windows, slew), hold-buffer share, SLVT share and utilization, M7 reservation, scan shift simulation and four-state simulation. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make signoff-scripts` | the project's own checks alone, on the final database; a miss that stands in `signoff/pending` is reported as open |

From a clean checkout, synthesis to global routing took 75 minutes on 8 threads (freeze-2), and
detailed routing ran 135 minutes without finishing, so a whole rebuild takes three hours or
more. `build/` holds every result and is not committed.

## What is closed and what is open

Closed: the full-size RTL at `OPEN_LINES` 32, frozen; the reference model and its directed
cases; the Murphi models with their findings in the plan; the self-checking bench with a named
test for every review row (DR-1 to DR-18, R2-1 to R2-5, R3-1 to R3-7, R4-1 to R4-10 in
`doc/design_review.rst`), an AHB-Lite response check in every run, coverage and mutants in CI;
constraints for the `func` and `shift` modes; the floorplan at the frozen outline, power grid,
scan insertion (16 chains, stitched by location, negative-edge flops first) and placement; both
clock trees with the macro clock pins hung on the register trees; global routing without
overflow; the project's own scripts, each seen to fail on a bad input in `tests/`.

Open, each with its figure in `signoff/pending`:
- detailed routing, the final database, GDS, extraction, IR drop and the whole sign-off run,
  which no committed run has reached yet (freeze-2 routed clean and wrote its final database,
  but GDS and sign-off were not run before the session ended, `runs/route-freeze2.rst`);
- the instance named like a net in the final netlist, which stops gatesim, equiv, rtl,
  structure and crossings;
- the extracted setup (-12.8 ps at SS) and hold (-3.2 ps at FF) misses of freeze-2, for a
  scripted ECO stage on the routed database;
- insertion delay in shift mode, 369.1 ps at SS against 350 ps (cts-3), after three attempts
  (`runs/cts-freeze.rst`). The deepest branch runs through the single write gate of
  `u_buffer_write` (1,293 flops across the width); splitting it by lane is the next step;
- setup after the clock tree is 0.93 ps short at SS (freeze-2); the global-route repair met it
  in freeze-1;
- the one surviving mutant (the order-table read enable stuck at 1) only adds macro reads whose
  data nothing uses, so no test at the pins can catch it.
