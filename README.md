# wcb: write-combining stash bridge

`wcb` is one flat ASAP7 hard macro of the I/O die, placed once per die-to-die link. It takes
partial-line device writes from the I/O fabric on `clk_fab` (800 MHz), merges them into 64-byte
lines per stream and target core in a combining buffer of nine 64x64 register-file macros, and
stashes each line across the link on `clk_link` (1.125 GHz) with per-stream sequence numbers,
credit flow control and ordering fences. A tenth macro holds the per-stream order table. Control
is a 32-bit AHB-Lite slave. The specification is in `doc/` (`plan.rst`, `interface.rst`,
`design_review.rst`).

![Routed standard cells of run freeze-3 (build/flow/results/asap7/wcb/base/6_final.odb) by clock domain, clk_link north and clk_fab south, with the ten macros, the free M7 tracks and the pins on the die edge](doc/images/layout.png)

Routed standard cells of run freeze-3 coloured by the clock domain of the flops they feed,
the ten macros, the free M7 tracks and the pins by interface. The power grid is drawn apart in
`doc/images/power_grid.png`. Both by `scripts/layout_picture.py`.

**Status: not signed off, and no release yet.** The last whole `make signoff` from a clean
checkout is run freeze-3 (`runs/freeze3.rst`): SIGNOFF OPEN, with 21 checks passing and
gatesim, rtl, power, ir, slack and electrical open, and the project's own drop analysis at 10.8%
against 3%. The flow has changed since at the cause of each miss. Run freeze-4 of the new flow
(`runs/freeze4.rst`) placed the design and stopped at the clock tree, where the hold repair
stalled on capture paths on `scan_clk` that no mode uses; the flow's SDC now cuts hold into
the scan flops' D inputs on `scan_clk`, and the next run starts from synthesis:

- the power grid carries M7 straps across the reserved band, which is widened so that a third of
  the M7 tracks stays free: the drop on the placed design is 1.9% (run ir-grid);
- each flop holds its register's value (the inverter follows QN): sign-off's comparison with the
  RTL, which failed on freeze-3, passes on the new synthesis (run rtl-probe);
- hold is repaired with a 12 ps margin, taken from freeze-3's 10.2 ps step from global-route
  estimates to extraction, and the final ECO can swap cells on a failing hold path to RVT. RVT
  delay cells as hold buffers stalled the repair on freeze-4's tree, so the buffers stay LVT;
- chain steps over 40 um get a buffer of their own, and repair keeps slews 10% under the limit;
- the bench drives the bridge's inputs from clocked processes, which avoids a Verilator 5.046
  fault (reduced in `tests/cases/verilator_dfg`): gatesim passes on freeze-3's netlist with it.

Every open item stands in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen at commit a63c4fa. The last change that the runs called for was in the AHB
response flops (`wcb_regs`), which now clear `ahb_hresp` from the second reset cycle, because
the four-state simulation found it unknown two cycles after the reset. Synthesis of the frozen
RTL (run freeze-1) gives 46,637 cells, 6,772 um2 of standard cells and 2,293 um2 of macros. With
the scan swap and 3,310 tap cells the floorplan holds 10,092 um2, and 48% starting utilization at
1.5:1, wide along north and south, gives a 180 x 120 um outline (21,600 um2, core 177.84 x 117.84
um, 48.2% full). The floorplan uses that outline from now on. A later RTL change needs a reason
from a report, a review or a failing test.

One change has been made since, with its reason from the clock-tree record of the frozen RTL
(`runs/cts-freeze.rst`). The single write gate of `u_buffer_write`, in front of 1,293 flops across
the width, made the deepest branch of the `clk_fab` tree, so each 64-bit lane of write data now
has a gate of its own. The bench, coverage and mutants pass as before (run tb7), synthesis gives
46,444 cells (run freeze-3), and the review of the change is R5-1 to R5-7 in
`doc/design_review.rst`.

## Targets against results

Runs are described in `runs/`, whose table names every run. freeze-3 is the clean `make signoff`.
Its timing figures are sign-off's, with extracted parasitics, 5% OCV and the specification's
uncertainties. tb7 is `signoff run --only lock,design,bench,coverage,mutants` on the current RTL.

| target | limit | measured | run | state |
|---|---|---|---|---|
| size: placed instances (estimate) | about 50,000 | 51,195 placed at freeze-2; 56,313 cells after the trees, repair and routing, taps and macros included (sign-off) | freeze-2, freeze-3 | met |
| synthesized cells (sign-off ceiling 1.5 x 100,000) | 150,000 | 46,444; 51,608 with the inverters after QN | freeze-3, freeze-4 | met |
| fabric acceptance, sustained workload | 100% | 100% over 20,480 `clk_fab` cycles | freeze-3 | met |
| partial-line acceptance (link-bound, a figure only) | none | 70.6% | freeze-3 | reported |
| coverage, lines and branches | 90% | 99.6%, 98.8% | freeze-3 | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | freeze-3 | met |
| starting utilization | 48% | 48.2% (180 x 120 um); 49% with an inverter after each flop, at the same outline | freeze-1, freeze-4 | met at freeze; 1 point over since the flop map |
| setup, SS/TT/FF, func | 0 | +17.7 / +131.6 / +193.4 ps | freeze-3 | met |
| setup, SS/TT/FF, shift | 0 | +797.9 / +836.8 / +858.8 ps | freeze-3 | met |
| hold, SS/TT/FF, both modes | 0 | +8.5 / +5.5 / -5.3 ps (24 scan inputs at FF) | freeze-3 | open |
| slew, capacitance | Liberty | one scan input at 0.3239 ns against 0.32 ns at SS | freeze-3 | open |
| insertion per domain, SS/TT/FF, both modes | 350 ps | `clk_fab` 342.4 ps in shift and 322.1 ps in func at SS, `clk_link` 289.9 and 268.4 ps; routed, with the final SPEF | freeze-3 | met |
| skew per domain, macro clock pins included | 80 ps | 70.0 ps (`clk_link`, SS) | freeze-3 | met |
| port registers from the mean arrival | 44 / 62 ps | 19.9 ps off the mean (own check); sign-off clocks passes | freeze-3 | met |
| clock-pin slew at TT | 60 ps | 48.7 ps (sign-off clocks) | freeze-3 | met |
| routing on M1 to M7 with a third of the M7 tracks free | clean, 938 of 2,813 tracks | sign-off routing, DRC and LVS pass; the middle third free of every shape (937 tracks, the old rule). The new grid leaves 954 tracks free by design (`FLW-0930`) | freeze-3, freeze-4 | met on freeze-3 |
| static IR drop per rail, 1.5 mW per macro | 3% | 10.78% (VDD) and 10.85% (VSS) at TT, 41.1 mW, own analysis from the workload activity; with the new grid 1.90% and 1.71% on freeze-4's placed design | freeze-3, ir-grid | open until routed |
| hold buffers, routed | 8% | 5.36% (6,431 buffers, 469 um2 of 8,739 um2) | freeze-3 | met |
| SLVT share, utilization | 32% | 8.5% of 56,313 cells; 48.1% at the floorplan, 53.4% final | freeze-3 | met |
| scan shift and four-state simulations of the final netlist | pass | pass (16 chains, 12,052 flops; no control output unknown after reset) | freeze-3 | met |
| bench on the final netlist | pass | 48 of 48 runs (12 runs from the all-ones and three random starts), Verilator with its DFG pass off | freeze-3 | met |
| Murphi models | pass | 12 of 12 checks | murphi-1 | met |
| comparison with the RTL (sign-off rtl) | pass | fails on freeze-3 (flops held the inverse); passes on the new synthesis | freeze-3, rtl-probe | open until routed |
| gate-level bench (sign-off gatesim) | pass | fails on freeze-3 for a Verilator fault; 24 of 24 items pass on freeze-3's netlist with the current bench | freeze-3 | open until run |
| whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 21 checks pass, and gatesim, rtl, power, ir, slack and electrical are open | freeze-3 | open |

Flat timing across a hierarchy does not apply: the block is flat.

## The Verilator fault behind gatesim

On freeze-3, sign-off's gate-level simulation failed on both netlists, and power and IR with it,
because they take their activity from the workload run on the final netlist. Verilator 5.046
computes logic that reads only variables written by the bench's driver classes through the
virtual interface once, at time zero, when the clock's delay is set at run time. On the wcb
netlist its DFG pass gathers six `fab_stream` decodes into such logic, and the ingress picks the
wrong core. `tests/cases/verilator_dfg` holds an 18-cell netlist and bench that fail with the
installed Verilator and pass with `-fno-dfg`, and `run.sh` shows both. The bench now loads the
bridge's inputs in clocked processes at the falling edge, with the same stimulus at the same
edges and the same checks, and gatesim passes all 24 items on freeze-3's netlist with default
flags (bench 17 of 17, coverage 99.6% and 98.8%, mutants 29 of 30 and 20 of 20, as before). The
project's own stand-ins remain in `make signoff` until a whole run shows sign-off's power and IR:
`scripts/bench_netlist.py` (the bench on the final netlist, DFG pass off) and
`flow/scripts/power_ir.tcl` with `scripts/ir_report.py` (power and static drop at TT from that
workload's activity, 1.5 mW for each macro, fed over the M9 pins).

## Running it

Required tools, as installed on the machine: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and rumur for the Murphi models.

| command | what it does |
|---|---|
| `make test` | the CI test command: model and script tests, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its constraint, legality and supply checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make model` | the Murphi models (about six minutes, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages to the final database and GDS; a stage is cleaned first when the content of its hook scripts, settings or constraints changes (ORFS itself follows the RTL and its settings file by date) |
| `make signoff` | rebuilds to GDS, runs the whole `signoff run` in both modes at every corner, then the project's own checks: clock tree (insertion, skew, port-register windows, slew), hold-buffer share, SLVT share and utilization, M7 reservation, scan shift simulation, four-state simulation, the bench on the final netlist, and power with static drop. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make signoff-scripts` | the project's own checks alone, on the final database; a miss that stands in `signoff/pending` is reported as open |
| `make ir-place` | the static drop on the database after the clock tree, with placement parasitics and the activity of an earlier final netlist's workload (`IR_SAIF`), to judge the grid before routing |
| `make views` | the hand-off views in `build/views`: database, GDS, LEF abstract with the free M7 tracks open, Liberty at SS, TT and FF (func), netlist, SPEF and both modes' SDC, then `scripts/check_views.py` reads them back against the database (`runs/views-f3.rst`) |

From a clean checkout on 12 threads (run freeze-3), synthesis to global routing takes 45
minutes, detailed routing 103 minutes, the final stage 7 minutes, sign-off about 25 minutes and
the project's own checks about 20. On freeze-4's new netlist the clock-tree step's hold repair
ran for over an hour without converging (`runs/freeze4.rst`). CI (`.ci/run`) runs the bench checks and the flow through placement side by
side, 22 minutes on a clean clone (run ci-7). Detailed routing needs about 28 GB. `build/` holds every
result and is not committed.

## What is closed and what is open

Closed: the full-size RTL at `OPEN_LINES` 32, frozen; the reference model and its directed
cases; the Murphi models with their findings in the plan; the self-checking bench with a named
test for every review row (DR-1 to DR-18, R2-1 to R2-5, R3-1 to R3-7, R4-1 to R4-10 and R5-1 to
R5-7 in `doc/design_review.rst`), an AHB-Lite response check in every run, coverage and mutants
in CI; constraints for the `func` and `shift` modes, with the crossings listed by scheme;
the floorplan at the frozen outline, power grid, scan insertion (16 chains, stitched by
location, negative-edge flops first) and placement; both clock trees with the macro clock pins
hung on the register trees; routing to a final database and GDS that pass sign-off's placement,
routing, DRC and LVS; the swap ECO in the final stage; the project's own scripts, each seen to
fail on a bad input in `tests/`.

Also closed: the integration notes (`doc/integration.rst`) with a generated pin map and list of
free M7 tracks (`scripts/pin_map.py`), the hold-buffer area report per run
(`runs/hold_buffers.rst`), and the hand-off views with their read-back (`make views`, run
views-f3 on freeze-3's database).

Open, each with its figure in `signoff/pending`:
- freeze-4, the first run of the changed flow, stopped at the clock tree, so the whole sign-off
  of the current flow is still to come; until then the hold, slew, IR, rtl, gatesim, power and ir
  rows give freeze-3's figures with the fix that the flow now carries;
- the tree's hold repair on the new netlist: with the capture paths cut it started four times
  faster, but whether it converges within the 8% budget has not been seen;
- release 1.0 needs one `make signoff` from a clean checkout of the release commit, which this
  flow has not had;
- the Liberty views keep only the latest output arcs, so the earliest clock-to-output is up to
  20.6 ps later than in flat timing (`runs/views-f3.rst`); the top level must keep that margin on
  hold from the block's outputs or time them flat;
- the one surviving mutant (the order-table read enable stuck at 1) only adds macro reads whose
  data nothing uses, so no test at the pins can catch it.
