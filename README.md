# wcb: write-combining stash bridge

`wcb` is one flat ASAP7 hard macro of the I/O die, placed once per die-to-die link. It takes
partial-line device writes from the I/O fabric on `clk_fab` (800 MHz), merges them into 64-byte
lines per stream and target core in a combining buffer of nine 64x64 register-file macros, and
stashes each line across the link on `clk_link` (1.125 GHz) with per-stream sequence numbers,
credit flow control and ordering fences. A tenth macro holds the per-stream order table. Control
is a 32-bit AHB-Lite slave. The specification is in `doc/` (`plan.rst`, `interface.rst`,
`design_review.rst`).

![Routed standard cells of release 1.3 (run eco-slew2) by clock domain, clk_link north and clk_fab south, with the ten macros, the free M7 tracks and the pins on the die edge](doc/images/layout.png)

Routed standard cells of release 1.3 coloured by the clock domain of the flops they feed, the ten
macros, the free M7 tracks and the pins by interface, drawn from run eco-slew2's final database.
The power grid, unchanged since release 1.0, is drawn apart in `doc/images/power_grid.png` (run
freeze-6). Both by `scripts/layout_picture.py`.

## Release 1.3

Release 1.3 carries release 1.2's DRAIN bit and mends two faults of the link reset, and is built by
the whole flow from synthesis to GDS. A fence whose line a link reset cut off could complete
without `fab_fence_error`, because its completion crossed to the fabric side before either side
saw the reset. The completion now waits five `clk_link` cycles in stages that the link reset
clears, and the fence-completion FIFO has 16 clock-gated words to keep a stream that fences every
line at one write per cycle. STATUS.LINK_RESET read 0 while the reset's error completions were
still being given, and it now reads the fabric side's hold until the last of them. The design plan
(sections Resets, Queues and Release 1.3) and `runs/link-reset.rst` give the change and its
tests, and the review of the changed plan is R9-1 to R9-8 in `doc/design_review.rst`. The M7
check now fails on any signal, clock or pin shape inside the reserved band, which it finds from the
database's M7 routing blockage, and on fewer than 938 free tracks there.

Release 1.1's RTL, testbench and models stay as they are, and `eco/drain.patch` carries DRAIN, the
mends and their tests, which `make` applies to a copy in `build/drain`. The flow builds that copy,
and `signoff/wcb_drain.toml` signs it off with release 1.1's limits and goals and the seven faults
in the DRAIN logic that the patched bench must catch.

Release 1.3 is the database of run eco-slew2 (`runs/eco-slew2.rst`), the slew ECO on the final
database of run freeze-12 (`runs/freeze12.rst`), the second build of the same RTL and patch.
The first, run freeze-11 (`runs/freeze11.rst`), was clean except for two registers that the tree
builder had left straight on trunk nets of the clock tree, with 130.3 ps of clock-pin slew at TT
against 60 ps. freeze-12 keeps freeze-11's synthesis and placement (commit 913ed56; no input of
those stages has changed since) and runs the flow again from the clock tree on, on 12 threads, at
commit 357127f, with three changes to the tree stage:

- every flop or latch that the tree builder leaves on a net that also drives tree buffers gets a
  `BUFx6f` leaf of its own beside the trunk's driver, before repair and routing, and the stage
  stops if one is left (here `u_egress.data_pending` and `u_ingress.req_line[22]`);
- the port budgets' reference registers are chosen on global-route parasitics, since the
  `scan_clk` register chosen on placement parasitics was 11.3 ps before the mean at global route,
  whose repair then added 820 hold buffers (run cts-f12a) where it now adds 193;
- power recovery takes 20% of the paths in place of 10%, which gave back 29.1 um2 in the same run
  time, room that the area goal needed (freeze-11 left 0.4 um2 of it).

freeze-12's final database passed the clock-pin slew and every other check but one: 15 loads of
`net6830` read up to 0.372 ns of slew against the Liberty limit of 0.32 ns on extracted
parasitics, where global-route parasitics gave 0.204 ns. The detailed router had taken that net
through 235 vias, more than half of its 7.1 kohm. Over the block, extracted slew was within 26%
of the global-route figure at 95% of the loads over 150 ps, and a margin on the estimates wide
enough to catch `net6830` buffered 131 nets for 28.7 um2, more than the area goal leaves (run
slew-ratio). So the slew is mended where the extracted figures are known, on the routed
database, by the slew ECO (`make eco`, `flow/scripts/eco_slew.tcl`): each net with a load over its
limit on the final extraction gets a `BUFx4f` beside those loads, legalized with every other cell
held; then every wire is removed, the block is routed again as the route stage routes it, and the
final stage runs on the result. The ECO's final stage (`flow/scripts/eco_final_pre.tcl`) runs the
final stage's flavour swaps and then slows the launching flop of any hold miss that no logic cell
can mend. In eco-slew2 (12 threads; routing at commit 37f1497, final stage at 284e167) one buffer
went in on `net6830`, the detailed router ended clean after 1 h 44 min, the swaps made 9 cells
SLVT and 2 RVT, and the flop `u_ingress.skid_data[459]` became RVT: without it, its QN wired
straight to the next scan input missed hold at FF by 0.05 ps (run signoff-e2a).

**Release 1.3 is signed off.** `make signoff THREADS=8 SIGNOFF_ARGS=--record` at commit 284e167,
with `signoff/pending` empty, gave **SIGNOFF PASS wcb_drain: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, record** (run signoff-e2b), and `signoff run --release` gave
**SIGNOFF PASS wcb_drain: 30 passed; not applicable: frozen, antenna,
rebuilt, levels** (run release-e2). Every one of the project's ten checks passed on the same
database, the M7 check included (956 of the band's 1,035 tracks free, no signal, clock or pin
shape in it). Release 1.1's power and area goals are met (24.46 mW against 25.1 and 8,803.8 um2
against 8,830). The hand-off views of this database were built and read back (run views-e2:
`make views` with 3 threads, `check_views` PASS with 7 views read). No input of the flow or the
ECO has changed in the later commits, so `make signoff` at the release commit rebuilds the same
database.

To rebuild release 1.3, check out its commit beside the locked copies, point `build/` at an empty
folder and run `make signoff` (about five hours on 12 threads: 2 h 20 min to the final stage,
2 h for the slew ECO, then sign-off).

## Release 1.2

Release 1.2 added CTRL bit 1, DRAIN, which closes every open line on demand, so that software can
empty the bridge before it resets or stops a link (interface specification, section Emptying the
bridge; integration notes, section Emptying the bridge before a link reset). It was an ECO of ten
cells on release 1.1's routed database, made by `eco/eco_drain.tcl` and `eco/eco_route.py`, which
`make eco` ran from `flow/scripts` at commit 975f3e6. The ECO's run freeze-10 (`runs/freeze10.rst`,
`runs/eco-drain.rst`) gave **SIGNOFF OPEN wcb_drain (not signed off): 28 passed; open: routing,
drc**, and `--release` failed on the same two checks (run release-f10): the router kept no 20 nm
corner spacing between its new wires and the metal it held, and sign-off's routing check found 37
such corners and the deck 2. Release 1.2 was therefore never signed off, and release 1.3 replaces
it with the same function built by the whole flow. To rebuild release 1.2, check out commit
975f3e6 beside the locked copies and run `make signoff`.

## Release 1.1

Release 1.1 is the routed database of run freeze-8 (`runs/freeze8.rst`). It was built by one
`make signoff THREADS=12 SIGNOFF_ARGS=--record` from an empty `build/` at commit 72f3abd, in a
checkout beside the locked copies, so every check ran, the lock check included. Sign-off gave
**SIGNOFF PASS wcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record**,
with the recovery targets among its goals.
`signoff run signoff/wcb.toml --release` on the same database gave
**SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults** (run
release-f8).
The hand-off views were built from it and read back (run views-f8: `make views` on a copy of the build, `check_views` PASS with 7 views read, 14 minutes on 3 threads).
To rebuild release 1.1, check out commit 72f3abd beside the locked copies and run `make signoff`
(about three and a half hours). Later commits build the patched design.

Release 1.1 keeps release 1.0's RTL and testbench (the lock holds the testbench as release 1.0
has it) and changes the flow only, to take back the area and power that the first closure spent,
at their causes. The census of release 1.0 (`runs/census-r10.rst`) decided the order of work.

| change | why | record |
|---|---|---|
| clock tree with BUFx6f leaves, a buffer every 40 um and no dummy loads | the BUFx16f leaves drew two thirds of the tree's 9.8 mW, and the dummy loads made the tree 22 ps later | `runs/tree-leaf6.rst` |
| scan chains ordered again after the tree, in the tree's order within 15 um windows | 4,223 of 12,052 scan inputs missed the hold margin when ordered by location alone | `runs/scan-order.rst` |
| layer resistance and capacitance fitted to release 1.0's extraction, hold margin 6 ps, setup margin 25 ps, scan inputs 12 ps | margins taken from the measured step between the global-route estimate and extraction | `runs/correlation-r10.rst` |
| power recovery on 10% of the paths with slack after the tree's setup repair | downsizing where the setup margin allows | `flow/scripts/cts_post.tcl` |
| every synchronizer paired in the scan stitch | the bus synchronizers' first stages fed unrelated scan inputs | `runs/scan-order.rst` |

The fabric port registers could not be clocked earlier by the tree in three attempts
(`runs/port-clock.rst`). The smaller hold margin acts on them instead.

| recovery target | bound | release 1.0 (freeze-7) | release 1.1 (freeze-8) | state |
|---|---|---|---|---|
| hold cells, all corners and modes (own check) | at most 4,500 and 4.0% | 8,987, 6.88% | 2,826, 2.34% | met |
| standard-cell power, func at TT, sustained workload (sign-off `power_mw` less `macro_power_mw`) | at most 25.1 mW | 27.92 mW | 24.71 mW | met |
| standard-cell area (sign-off `cell_area_um2`) | at most 8,830 um2 | 9,198.7 um2 | 8,594.1 um2 | met |
| setup and hold no closer to zero than release 1.0 | as release 1.0 | see the targets table | hold nearer zero at every corner: SS +23.5 ps against +25.2, TT +14.3 / +13.6 ps against +15.3, FF +1.5 / +1.1 ps against +6.6 / +6.1 (func / shift) | recorded reason: the hold repair now aims at the measured 6 ps step in place of 12 ps (`runs/freeze8.rst`); every setup slack is further from zero |
| clock-tree insertion on estimates and routed, both modes, every corner | at most 350 ps | 356.4 ps on estimates, 334.5 ps routed | 319.3 ps on estimates, 311.5 ps routed | met |
| SLVT share, reported | 32% | 7.8% | 8.3% of 57,786 cells | reported |

## Release 1.0

Release 1.0 is the routed database of run freeze-7 (`runs/freeze7.rst`). It was built by one
`make signoff THREADS=12 SIGNOFF_ARGS=--record` from an empty `build/` at commit 597a2d5, which
ran every flow stage from the committed files and then the whole sign-off in both modes at every
corner and the project's checks. Sign-off gave **SIGNOFF PASS wcb: 27 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record**, and every one of the project's checks
passed. `signoff run signoff/wcb.toml --release` on the same database gave **SIGNOFF PASS wcb: 28
passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults** (run release-f7, 18
minutes on 8 threads). The block is signed off at release 1.0.

The lock check does not apply in those runs, because their worktree stood outside the project's
folder where the locked copies are found. Run from the project's folder, `signoff run
signoff/wcb.toml --only lock` passes 2 of 2 items.

freeze-7's final DEF, netlist and SDC are byte for byte those of run freeze-6 (commit 39c2308),
and sign-off recorded the same figures. The records and notes that name freeze-6 therefore hold
for release 1.0.

To rebuild release 1.0, check out commit 597a2d5 in a folder beside the locked copies (the
project's own folder or another worktree there), point `build/` at an empty folder and run
`make signoff THREADS=12`. Its RTL and testbench are those of release 1.1, so the lock check
passes there too, and the run takes about three hours.

The hand-off views were built from freeze-7's database with the `views` target as of commit
ff97559, which adds an early and a late Liberty view per corner and changes no input of the
flow, and read back (run views-f7, `runs/views-f7.rst`). The integration notes are
`doc/integration.rst`.

## Targets against results

Runs are described in `runs/`, whose table names every run. The timing figures are sign-off's, on
freeze-7 for release 1.0, on freeze-8 for release 1.1 and on eco-slew2 for release 1.3, with
extracted parasitics, 5% OCV and the specification's uncertainties. The project's own checks ran in
a `make signoff` on the same database as each. Release 1.2 (run freeze-10, the ECO) was never
signed off, and its figures are in `runs/freeze10.rst`.

| target | limit | release 1.0 (freeze-7) | release 1.1 (freeze-8) | release 1.3 (eco-slew2) | state |
|---|---|---|---|---|---|
| size: placed instances (estimate) | about 50,000 | 64,732 placed cells after the trees, repair and routing (8,987 hold cells, taps and macros included); 48,757 logic cells by sign-off's count | 57,786 placed cells (2,826 hold cells); 48,757 logic cells by sign-off's count | 58,646 placed cells (3,495 hold cells); 49,035 logic cells by sign-off's count | 16% (release 1.1) and 17% (release 1.3) over the estimate at `OPEN_LINES` 32, the lowest allowed; sign-off size passes |
| synthesized cells (sign-off ceiling 1.5 x 100,000) | 150,000 | 51,598 by sign-off's count (51,608 by Yosys) | 51,598 by sign-off's count | 51,895 by sign-off's count (51,905 by Yosys) | met |
| fabric acceptance, sustained workload | 100% | 100% over 20,480 `clk_fab` cycles | 100% over 20,480 `clk_fab` cycles | 100% over 20,480 `clk_fab` cycles | met |
| partial-line acceptance (link-bound, a figure only) | none | 70.6% | 70.6% | 70.6% | reported |
| coverage, lines and branches | 90% | 99.6%, 98.8% | 99.6%, 98.8% | 99.6%, 98.8% (patched bench) | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 (patched bench) | met |
| starting utilization | 48% | 48.9% at the floorplan, 55.6% final (180 x 120 um) | 48.9% at the floorplan, 52.7% final (180 x 120 um) | 49.6% at the floorplan, 53.7% final (180 x 120 um) | 1.6 points over at the floorplan in release 1.3, whose mends add 0.5k flops; the outline is unchanged |
| setup, SS/TT/FF, func | 0 | +4.7 / +172.1 / +227.4 ps | +9.7 / +179.0 / +227.6 ps | +2.1 / +171.0 / +216.1 ps | met |
| setup, SS/TT/FF, shift | 0 | +754.3 / +804.2 / +833.2 ps | +812.1 / +851.4 / +873.0 ps | +760.5 / +804.0 / +830.6 ps | met |
| hold, SS/TT/FF, func | 0 | +25.2 / +15.3 / +6.6 ps | +23.5 / +14.3 / +1.5 ps | +22.5 / +10.6 / +0.6 ps | met; nearer zero at FF by the chosen 6 ps margin, and in release 1.3 after a second routing of the whole block |
| hold, SS/TT/FF, shift | 0 | +25.2 / +15.3 / +6.1 ps | +23.5 / +13.6 / +1.1 ps | +22.5 / +10.6 / +0.6 ps | met; nearer zero at FF by the chosen 6 ps margin, and in release 1.3 after a second routing of the whole block |
| slew, capacitance | Liberty | 0.2575 ns against 0.32 ns, 17.7 fF against 23.0 fF | 0.2655 ns against 0.32 ns, 17.5 fF against 23.0 fF | 0.3047 ns against 0.32 ns, 17.1 fF against 23.0 fF (freeze-12 read 0.372 ns on 15 loads of `net6830`, which the slew ECO mended) | met |
| insertion per domain, SS/TT/FF, both modes | 350 ps | `clk_fab` 334.5 ps in shift and 328.8 ps in func at SS, `clk_link` 257.7 and 243.1 ps; routed, with the final SPEF | `clk_fab` 311.5 ps in shift and 296.4 ps in func at SS, `clk_link` 271.7 and 245.2 ps; routed, with the final SPEF | 331.3 ps at the latest (`clk_fab`, shift, SS; own check with the final SPEF) | met |
| skew per domain, macro clock pins included | 80 ps | 62.2 ps (`clk_fab`, SS) | 62.1 ps (`clk_link`, shift, SS) | 65.4 ps (`clk_fab`, SS) | met |
| port registers from the mean arrival | 44 / 62 ps | 36.2 ps off their group's mean (own check); sign-off clocks 32.1 ps on `clk_fab`, 9.3 ps on `clk_link` | 35.9 ps off their group's mean (own check, `ahb` at SS); the `fab` group spreads over 30.7 ps at SS against 61.8 ps; sign-off clocks 35.9 ps on `clk_fab`, 18.0 ps on `clk_link` | 29.5 ps off their group's mean (own check); sign-off clocks 27.9 ps on `clk_fab`, 25.4 ps on `clk_link` (SS) | met |
| clock-pin slew at TT | 60 ps | 52.2 ps (sign-off clocks) | 44.8 ps (sign-off clocks) | 51.8 ps (sign-off clocks; 130.3 ps in freeze-11, whose tree left 2 registers on trunk nets) | met |
| routing on M1 to M7 with a third of the M7 tracks free | clean, 938 of 2,813 tracks | sign-off routing, DRC and LVS pass; 2,416 M7 tracks free, and the band x = 56.864 to 123.136 um keeps 956 of its 1,035 tracks free (pin map of freeze-6, the same database) | sign-off routing, DRC and LVS pass; 2,371 M7 tracks free (own check), and the band keeps 956 of its 1,035 tracks free (pin map of freeze-8) | sign-off routing, DRC and LVS pass; 2,321 M7 tracks free, and the band keeps 956 of its 1,035 tracks free with no signal, clock or pin shape in it (own check) | met |
| static IR drop per rail, 1.5 mW per macro | 3% | 1.72% (VDD) and 2.31% (VSS), sign-off's; the own analysis gives 1.69% and 2.31% | 1.72% (VDD) and 2.29% (VSS), sign-off's; the own analysis gives 1.66% and 2.25% | 1.72% (VDD) and 2.28% (VSS), sign-off's; the own analysis gives 1.67% and 2.24% | met |
| hold buffers, routed | 8% | 6.88% (8,987 cells, 632.8 um2 of 9,198.7 um2) | 2.34% (2,826 cells, 200.8 um2 of 8,594.1 um2) | 2.84% (3,495 cells, 249.7 um2 of 8,803.8 um2) | met |
| SLVT share | 32% | 7.8% of 64,732 cells | 8.3% of 57,786 cells | 8.5% of 58,646 cells | met |
| scan shift and four-state simulations of the final netlist | pass | pass (16 chains, 12,052 flops, every bit out as shifted in; no control output unknown 3 cycles after reset) | pass (16 chains of 686 to 782 flops, 12,052 in all, every bit out as shifted in; no control output unknown 3 cycles after reset) | pass (16 chains of 640 to 838 flops, 12,566 in all, every bit out as shifted in; no control output unknown 3 cycles after reset) | met |
| bench on the final netlist | pass | 48 of 48 runs (12 runs from the all-ones and three random starts), Verilator with its DFG pass off | 48 of 48 runs (12 runs from the all-ones and three random starts), Verilator with its DFG pass off | 48 of 48 runs (patched bench), Verilator with its DFG pass off | met |
| gate-level bench (sign-off gatesim) | pass | 24 of 24 items | 24 of 24 items | 24 of 24 items | met |
| comparison with the RTL (sign-off rtl) | pass | 6 of 6 items | 6 of 6 items | 6 of 6 items | met |
| Murphi models | pass | 12 of 12 checks (murphi-1) | 12 of 12 checks (run murphi-1, RTL unchanged) | not run: rumur is not installed on this machine; the models are release 1.2's, which passed 13 of 13 checks | met for releases 1.0 to 1.2; not run for release 1.3 |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS in `make signoff` from an empty `build/` (27 checks pass) and SIGNOFF PASS (28 checks pass) with `--release` (freeze-7, release-f7) | SIGNOFF PASS in `make signoff` from an empty `build/` beside the locked copies (28 checks pass, lock included) and SIGNOFF PASS (29 checks pass) with `--release` | SIGNOFF PASS (29 checks pass) in `make signoff` with `signoff/pending` empty (signoff-e2b), and SIGNOFF PASS (30 checks pass) with `--release` (release-e2) | met for releases 1.0, 1.1 and 1.3 |

Flat timing across a hierarchy does not apply: the block is flat.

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

Releases 1.2 and 1.3 change the RTL through `eco/drain.patch` only, for DRAIN (reviewed as R8-1 to
R8-10) and for the link-reset mends (R9-1 to R9-8), so release 1.1's RTL stays as frozen.
Synthesis of the patched RTL gives 51,905 cells against release 1.1's 51,608 (Yosys counts, runs synth-lr and freeze-11).

## The Verilator fault behind gatesim

On freeze-3, sign-off's gate-level simulation failed on both netlists, and power and IR with it,
because Verilator 5.046 computes logic that reads only variables written by the bench's driver
classes through the virtual interface once, at time zero. `tests/cases/verilator_dfg` holds an
18-cell netlist and bench that fail with the installed Verilator and pass with `-fno-dfg`, and
`run.sh` shows both. The bench now loads the bridge's inputs in clocked processes at the falling
edge, with the same stimulus at the same edges and the same checks, and sign-off's gatesim, power
and ir pass on freeze-6. The project's own stand-ins still run in `make signoff`:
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
| `make eco` | the slew ECO on the final database: a buffer beside the loads of each net over its slew limit on the extracted parasitics, the whole block routed again, and the final stage with its swaps for timing, in `build/flow/results/asap7/wcb/eco`, the release's database; each half is redone when the content of its scripts or input database changes |
| `make signoff` | builds the patched design to GDS and through the slew ECO, then runs the whole `signoff run` in both modes at every corner (`signoff/wcb_drain.toml`) and, beside it, the project's own checks: clock tree routed and on the tree's estimates (insertion, skew, port-register windows, slew), hold cells against the 8% limit and release 1.1's target, SLVT share and utilization, the M7 band (no signal, clock or pin shape in it, and a third of all M7 tracks free there), the floorplan and scan check on the final database, scan shift simulation, four-state simulation, the bench on the final netlist, and power with static drop. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make signoff-scripts` | the project's own checks alone, on the slew ECO's database; a miss that stands in `signoff/pending` is reported as open |
| `make ir-place` | the static drop on the database after the clock tree, with placement parasitics and the activity of an earlier final netlist's workload (`IR_SAIF`), to judge the grid before routing |
| `make ir-corners` | the own static-drop analysis at SS and FF on the final database, with the workload's activity from `make signoff-scripts` (`runs/ir-corners-f7.rst`, release 1.0) |
| `make drain-copy` | `eco/drain.patch` applied to a copy of the RTL, bench and models in `build/drain`, which the flow builds; files whose text is unchanged keep their dates |
| `make bench`, `make bench-drain`, `make model-test-drain`, `make model-drain` | sign-off's lock, design, bench, coverage and mutant checks on release 1.1's RTL and on the patched design, the patched reference model's tests, and its Murphi checks |
| `make views` | the hand-off views in `build/views`: database, GDS, LEF abstract with the free M7 tracks open, a late and an early Liberty view at SS, TT and FF (func) with the block's on-chip variation, netlist, SPEF and both modes' SDC, then `scripts/check_views.py` reads them back against the database (`runs/views-f7.rst` for release 1.0; run views-f8 in `runs/freeze8.rst` for release 1.1) |

On 12 threads, release 1.3's flow takes 16 minutes from synthesis to placement (run freeze-11),
12 for the clock tree, 9 for global routing, 92 for detailed routing (27.0 GB at the peak) and 8
for the final stage (run freeze-12); the slew ECO takes two hours, 1 h 44 min of it in detailed
routing (32.6 GB at the peak), and its final stage 8 minutes (run eco-slew2).
Sign-off takes about 25 minutes on 8 threads and the project's own checks about 26 beside it. `make views` takes 14 minutes on 3 threads (run views-f8). CI
(`.ci/run`) runs the bench checks and the flow through placement side by side, in 19 minutes on a
clean clone (run ci-22) and 26 beside a sign-off run (run ci-23). `build/`
holds every result and is not committed.

## What is closed and what is open

Closed: the full-size RTL at `OPEN_LINES` 32, frozen; the reference model and its directed
cases; the Murphi models with their findings in the plan; the self-checking bench with a named
test for every review row (DR-1 to DR-18, R2-1 to R2-5, R3-1 to R3-7, R4-1 to R4-10 and
R5-1 to R5-7 in `doc/design_review.rst`; R6 and R7 are reviews of the changed plan), an AHB-Lite response check in every run, coverage and mutants in CI; constraints for the `func` and
`shift` modes, with the crossings listed by scheme; the floorplan at the frozen outline, the
power grid with M7 straps across the reserved band, scan insertion (16 chains, stitched by
location, negative-edge flops first, long steps buffered, ordered again after the tree) and
placement; both clock trees with the macro clock pins hung on the register trees, BUFx6f leaves,
no dummy loads and no register left on a trunk net; hold repair with a pass of RVT hold cells on the scan inputs ahead of the
resizer, with margins from the measured step between estimate and extraction; routing to a final database and GDS; the swap ECO in the final
stage; the project's own scripts, each seen to fail on a bad input in `tests/`; the hold-buffer
report per run (`runs/hold_buffers.rst`); the hand-off views with early and late timing views and
their read-back (runs views-f7 and views-f8); one `make signoff` from an empty `build/` to
SIGNOFF PASS for each release (runs freeze-7 and freeze-8); the recovery of release 1.1 with its
targets met (hold cells, standard-cell power and area); the integration notes (`doc/integration.rst`) with a generated pin map and list of free M7
tracks (`scripts/pin_map.py`); release 1.2's DRAIN as an ECO on release 1.1's database, with its
patch to the RTL, bench and models, seven faults in the new logic that the patched bench catches
(sign-off `faults`), the Murphi check that DRAIN alone empties the bridge, the review of the
changed plan (R8-1 to R8-10) and its own sign-off configuration; release 1.3's link-reset mends
in the patch, with a bench test for each that fails on release 1.2's RTL (run bench-lr3), a test
that kills the one mutant that survived them (run mut-lr2), the review of the changed plan (R9-1 to
R9-8), and the M7 check that guards the reserved band; release 1.3's slew ECO on the routed
database, with its own final stage, signed off in both modes at every corner (run signoff-e2b).

Open or weak:
- The flow's estimates can miss the extracted slew of a net that the detailed router takes
  through many vias (`net6830` in freeze-12: 0.204 ns on global-route parasitics, 0.372 ns
  extracted, against 0.32). The slew ECO mends such nets after routing, at the cost of a second
  detailed routing of the whole block (two hours on 12 threads); routing again from the old wires
  did not converge (run eco-slew1), and a margin before routing wide enough to catch that net
  costs more area than the goal leaves (run slew-ratio). After the second routing the worst load
  reads 0.3047 ns at SS, 15 ps under the limit.
- Hold at FF is +0.6 ps in both modes (release 1.1: +1.5 and +1.1 ps). The second routing moved
  the worst paths by a few ps, and the ECO's final stage mended the last miss (0.05 ps) by a flop
  of slower flavour; the margin that the flow keeps for hold is 6 ps at estimate, not at
  extraction.
- The clock-leaf ECO (`eco/eco_clock_leaf.tcl`, `make eco` at commit dc3c4b6) is no longer
  needed, since the tree stage now gives trunk registers their own leaves.
- Release 1.2 was never signed off: its ECO's routing kept 37 corners under the 20 nm corner
  spacing against the metal it held (`runs/eco-drain.rst`). Release 1.3 carries the same function
  from the whole flow.
- The fifth stage of the completion wait is for a synchronizer that settles a cycle late, which
  no simulation here shows. The bench's reset tests pass with the fall swept through the flits,
  and the fifth stage rests on the timing argument in the plan (R9-1).
- fences/completion_fifo_full holds the design to the FIFO's 16 words, a depth that the plan gives
  and the interface specification does not, and it checks fenced full lines only.
- The bridge shows no link credit count, so IDLE can read 1 while the link adapter still holds
  flits, and the emptying sequence asks software to wait for the adapter too (R8-4). A status bit
  would need a new crossing from `clk_link`, which the link-reset mends do not add.
- There are no spare cells, so a change after tape-out would have nothing to use in a metal-only
  fix.
- The chains are split by domain so that the longest is as short as it can be. In release 1.3
  the `clk_link` domain's 2,580 flops take four chains of 640 to 651 and the twelve `clk_fab`
  chains hold 830 to 838, so one load takes 837 cycles (8.37 us).
- In release 1.1's bench, the one surviving mutant (the order-table read enable stuck at 1) only adds macro reads whose
  data nothing uses, so no test at the pins can catch it. A test that checks the macro's read
  enable inside the design (an assertion that the order table is read only in the cycle a grant
  looks it up) would catch it; the testbench is locked as release 1.0 has it, so it is not added.
- The timing views carry the block's flat 5% and 10% derates, not a statistical variation. Their
  output tables are exact at the 10 fF load and keep the nominal model's slope at other loads, and
  the clock-tree arcs stay nominal (runs views-f7 and views-f8). No top-level router or timing run
  has read the views beside other blocks.
- The fabric port registers still carry the most hold cells (2,028 on freeze-8, against 3,275 on
  release 1.0). Three ways of clocking them earlier through the tree failed (`runs/port-clock.rst`):
  a branch of their own made the whole clock 16 ps later, and moving them a stage up gained nothing.
  Their cells now serve the margin, the hold uncertainty and the short input path rather than a
  late clock.
- Hold is nearer zero than in release 1.0 at every corner, most at FF (+0.3 ps in both modes in
  release 1.3, +1.5 and +1.1 ps in release 1.1, against +6.6 and +6.1 ps), because the repair aims
  at the measured 6 ps step in place of 12 ps. Setup at SS is +5.3 ps in release 1.3.
- The fitted layer values (run correlation-r10) did not shrink the step from estimate to
  extraction, whose cause is the global routes' detours; they were fitted on release 1.0 and are
  not refitted on release 1.1.
- Leaf clusters of up to 30 sinks gave a slightly cheaper tree (6.89 mW against 7.08 mW before
  repair, run tree-leaf6) after the release run had started, and are not in the flow.
- The design is 58,600 placed cells in release 1.3 (57,786 in release 1.1), 17% over the 50,000
  estimate at `OPEN_LINES` 32.
- Standard-cell area is 8,829.6 um2 in release 1.3 against release 1.1's goal of 8,830, so the
  goal holds with 0.4 um2 to spare.
