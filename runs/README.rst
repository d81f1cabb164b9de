Runs
====

One row per run that decided something. Stage is the last stage reached. Timing is at SS with
5% OCV and the specification's uncertainties, in ps (WNS, and TNS in ns), for clk_link / clk_fab.
Area is standard-cell area in um2 (macros excluded). Hold is the worst hold slack at SS and FF,
in ps. Hold buffers are their share of the standard-cell area over all corners and modes
(``runs/hold_buffers.rst`` has the counts, cell types and hold per corner). A dash means the
stage did not report it.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - OPEN_LINES
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
     - hold buffers (limit 8%)
     - record
   * - synth-48-noabc
     - synthesis
     - 48
     - 67,598
     - \-
     - \-
     - \-
     - \-
     - \-
     - 8,823
     - \-
     - `synthesis size <synth-size.rst>`_
   * - synth-48
     - synthesis
     - 48
     - 63,596
     - \-
     - \-
     - \-
     - \-
     - \-
     - 8,559
     - \-
     - `synthesis size <synth-size.rst>`_
   * - synth-32
     - synthesis
     - 32
     - 52,578
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,011
     - \-
     - `synthesis size <synth-size.rst>`_
   * - murphi-1
     - ``make model``
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - plan, Verification (twelve checks pass)
   * - tb3
     - bench, coverage, mutants
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `function checks <function-tb3.rst>`_
   * - ci-1
     - placement (CI on a clean clone)
     - 32
     - 46,284 synthesized, 50,620 placed
     - +25.4 / +15.6
     - 0 / 0
     - \-
     - \-
     - \-
     - 6,747 (synthesis)
     - \-
     - `placement of ci-1 <place-ci1.rst>`_
   * - ci-2
     - placement (CI on a clean clone)
     - 32
     - 46,284 synthesized, 50,620 placed
     - +25.4 / +15.6
     - 0 / 0
     - \-
     - \-
     - \-
     - 6,747 (synthesis)
     - \-
     - `placement of ci-1 <place-ci1.rst>`_ (same figures)
   * - tb5
     - bench, coverage, mutants
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - README (frozen RTL: 12 of 12 runs, 99.6% / 98.8% coverage, 29 of 30 and 20 of 20 mutants)
   * - full-1
     - clock tree (stopped)
     - 32
     - 46,284 synthesized, 56,435 standard cells at the tree
     - -0.74 (all groups)
     - -0.001
     - +4.57
     - \-
     - \-
     - 8,733 (tree)
     - 5.5% (tree)
     - `clock tree of full-1 <cts-full1.rst>`_
   * - freeze-1
     - detailed routing (stopped)
     - 32
     - 46,637 synthesized, 59,728 instances at the tree
     - 0 / 0 (tree), +0.11 (global route)
     - 0 / 0
     - +3.61 (tree), +4.88 (global route)
     - 0
     - 2,052 after three router passes
     - 8,734 (tree)
     - 5.3% (tree)
     - `clock trees of the frozen RTL <cts-freeze.rst>`_
   * - freeze-2
     - final database (no GDS)
     - 32
     - 46,637 synthesized
     - -12.83 extracted (-0.93 at the tree)
     - -0.071 extracted
     - -3.18 extracted (+4.43 at the tree)
     - 0
     - 0 router markers
     - 8,827 (final)
     - 6.63%
     - `clock trees <cts-freeze.rst>`_, `detailed routing <route-freeze2.rst>`_
   * - cts-3
     - clock tree only (freeze-2 placement)
     - 32
     - \-
     - -0.84 (all groups)
     - \-
     - +4.43
     - \-
     - \-
     - \-
     - \-
     - `clock trees of the frozen RTL <cts-freeze.rst>`_
   * - ci-3
     - placement (CI on a clean clone of b536115)
     - 32
     - 46,637 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``.ci/run`` passes in 35 minutes: 47 script and model tests, lock, design, bench, coverage, mutants, early sign-off, floorplan check (48.7% placed utilization, 12,052 flops in chains)
   * - tb7
     - bench, coverage, mutants (per-lane write gates)
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 17 of 17 bench items, coverage pass, mutants 2 of 2 items (the order-table read enable survives as before)
   * - signoff-f2
     - whole sign-off on freeze-2's final database
     - 32
     - 46,627 synthesized (sign-off's count)
     - -12.83 (func, SS)
     - -0.071
     - -1.10 (func, FF), -60.5 (shift, SS, reset input)
     - \-
     - drc passes
     - 8,827
     - \-
     - `sign-off on freeze-2 <signoff-f2.rst>`_
   * - ir-f2
     - own power and static-drop analysis on freeze-2's final database
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `static drop on freeze-2 <ir-f2.rst>`_ (10.9% against 3%)
   * - freeze-3
     - ``make signoff`` from a clean checkout: GDS, whole sign-off, own checks
     - 32
     - 46,444 synthesized, 56,313 after routing
     - +17.7 (func, SS, sign-off)
     - 0
     - -5.3 (FF, 24 scan inputs), +8.5 (SS)
     - 0
     - 0 (sign-off drc and routing)
     - 8,739
     - 5.36%
     - `first whole sign-off <freeze3.rst>`_, ``runs/signoff.csv``
   * - ci-6
     - placement (CI on a clean clone of e059a50)
     - 32
     - 46,444 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``.ci/run`` passes in 28 minutes: 52 script and model tests, lock, design, bench, coverage, mutants, early sign-off, floorplan check (48.6% placed utilization, 12,052 flops in chains)
   * - rtl-probe
     - synthesis, sign-off ``rtl`` only
     - 32
     - 46,454 and 51,608 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `register polarity <rtl-probe.rst>`_: rtl fails with the inverter on D, passes with it after QN
   * - ir-grid
     - freeze-3's tree with the new grid, drop at TT
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `M7 across the band <ir-grid.rst>`_: 1.70% VDD, 2.31% VSS, against 3%
   * - views-f3
     - hand-off views of freeze-3, read back
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `views <views-f3.rst>`_: ``check_views`` passes
   * - ci-7
     - placement (CI on a clean clone of e1cd931)
     - 32
     - 51,608 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``.ci/run`` passes in 22 minutes, bench and flow side by side, beside a flow run
   * - freeze-4
     - clock tree, stopped in hold repair (three tree steps)
     - 32
     - 51,608 synthesized
     - -36.6 after the tree, -1.3 after setup repair (estimated)
     - -0.30 before repair
     - -58.5 (a capture path on scan_clk), repair stalled
     - \-
     - \-
     - \-
     - +6.3% of cell area at the end of the session, still in repair
     - `closure run <freeze4.rst>`_: new grid 1.90% / 1.71% at placement; hold repair stalls on capture paths
   * - ci-8
     - placement (CI on a clean clone of ca1913b)
     - 32
     - 51,608 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``.ci/run`` passes in 21 minutes
   * - ci-9
     - placement (CI on a clean clone of the capture-cut commit)
     - 32
     - 51,608 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``.ci/run`` passes in 21 minutes with the flow SDC's capture cut
   * - ci-10
     - placement (CI on a clean clone of de06bcb)
     - 32
     - 51,608 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``.ci/run`` passes, with the shared OpenROAD restart of the database scripts
   * - freeze-5
     - global route; stopped at detailed route for freeze-6 (two tree steps stopped before)
     - 32
     - 51,608 synthesized
     - -36.6 after the tree; +10.1 after repair at global route (estimated)
     - 0 after repair (estimated)
     - +12.0 after repair at global route (estimated)
     - 0
     - \-
     - \-
     - 8.67% at the tree (11,145 LVT buffers), over the limit; 561 more at global route
     - `hold repair in its own call <freeze5.rst>`_: the resizer alone slowed to 18 hold iterations a minute; a scan-input pass takes most of the work
   * - ci-11
     - placement (CI on a clean clone of 959aefe)
     - 32
     - 51,608 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``.ci/run`` passes in 27 minutes beside freeze-6's global route, with the flow SDC without the capture cut and the hold-buffer test for the scan pass's names
   * - tree-bd40
     - clock tree from freeze-6's placement, before repair
     - 32
     - \-
     - -36.6 (estimated)
     - \-
     - -61.8 before repair
     - \-
     - \-
     - \-
     - \-
     - `tree with buffers every 40 um <tree-bd40.rst>`_: shift SS insertion 356.4 -> 334.6 ps, skew 70.6 -> 65.8 ps
   * - freeze-6
     - sign-off (from freeze-5's placement)
     - 32
     - 64,732 placed, 51,598 synthesized
     - +4.7 (sign-off, SS func)
     - 0
     - +25.2 SS, +6.1 FF (sign-off)
     - 0
     - 0 (router and sign-off DRC)
     - 9,199
     - 6.88%
     - `scan-input hold pass <freeze6.rst>`_: SIGNOFF FAIL on six stale pending rows only; every own check passes
   * - views-f6
     - views of freeze-6
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `views of freeze-6 <views-f6.rst>`_: ``check_views`` passes, 7 views read
   * - release-1.0
     - ``signoff run --release`` on freeze-6 at ac8f138
     - 32
     - 64,732 placed
     - +4.7
     - 0
     - +6.1
     - 0
     - 0
     - 9,199
     - 6.88%
     - `release run <freeze6.rst>`_: SIGNOFF PASS, 28 checks (release 1.0 was later rebuilt as freeze-7)
   * - ci-12
     - placement (CI on a clean clone of a7f5c55)
     - 32
     - 51,608 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``.ci/run`` passes in 24 minutes with the pending list empty
   * - ci-13
     - placement (CI on a clean clone of 8329dab)
     - 32
     - 51,608 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``.ci/run`` passes in 25 minutes on three cores beside freeze-7's detailed route, with the view_ocv tests
   * - freeze-7
     - sign-off, from an empty ``build/`` at 597a2d5
     - 32
     - 64,732 placed, 51,598 synthesized
     - +4.7 (sign-off, SS func)
     - 0
     - +25.2 SS, +6.1 FF (sign-off)
     - 0
     - 0 (router and sign-off DRC)
     - 9,199
     - 6.88%
     - `release run from an empty build <freeze7.rst>`_: SIGNOFF PASS, 27 checks, every own check passes; final DEF equal to freeze-6's
   * - views-f7
     - views of freeze-7 at ff97559
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `early and late timing views <views-f7.rst>`_: ``check_views`` passes, 7 views read; outputs' early-to-late spread up to 81.3 ps at SS
   * - release-f7
     - ``signoff run --release`` on freeze-7 at 597a2d5
     - 32
     - 64,732 placed
     - +4.7
     - 0
     - +6.1
     - 0
     - 0
     - 9,199
     - 6.88%
     - `release run <freeze7.rst>`_: SIGNOFF PASS, 28 checks
   * - ir-corners-f7
     - static drop at SS and FF on freeze-7
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `own drop analysis at SS and FF <ir-corners-f7.rst>`_: worst 2.83% (VSS, SS), 1.96% (VSS, FF), against 3%
   * - ci-14
     - placement (CI on a clean clone of 2b7de9d)
     - 32
     - 51,608 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``.ci/run`` passes in 19 minutes on a clean clone, with the view_ocv tests and the ir-corners target
   * - ci-15
     - placement (CI on a clean clone of 3db05b0)
     - 32
     - 51,608 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``.ci/run`` passes in 20 minutes on a clean clone, with the per-clock view_ocv test
   * - census-r10
     - census of release 1.0's routed database
     - 32
     - 64,732
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9,199
     - 6.88%
     - `where release 1.0 spends power, area and hold cells <census-r10.rst>`_: clock tree 9.75 mW of 27.9 mW, 1,100 BUFx16f leaves; scan-input hold cells 4,576, fabric-input 3,275
   * - correlation-r10
     - estimate against extraction on release 1.0
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `layer values fitted to extraction <correlation-r10.rst>`_: step on the 200 worst endpoints unchanged by the fit (global routes 28% longer than routed wires); margins 6 ps hold, 25 ps setup
   * - tree-leaf6
     - clock tree on release 1.0's placement, no repair
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `tree buffer sizes <tree-leaf6.rst>`_: BUFx6f leaves and no dummy loads, 7.08 mW against 9.88 mW at TT, 324.7 ps insertion (shift, SS)
   * - port-clock
     - clock tree on release 1.0's placement, no repair
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `fabric port registers clocked earlier <port-clock.rst>`_: three attempts, none kept (insertion over 350 ps, or no gain)
   * - scan-order
     - clock tree of release 1.0's settings, tree step repaired
     - 32
     - \-
     - \-
     - \-
     - +12.0 (estimated)
     - \-
     - \-
     - \-
     - \-
     - `scan chains ordered after the tree <scan-order.rst>`_: scan inputs under 12 ps 4,224 to 561, scan hold cells 4,270 to 565
   * - recover-1
     - global route at cd6f4e4 with the scan order of 72f3abd
     - 32
     - \-
     - +25.05 (estimated, 25 ps margin)
     - \-
     - +6.01 (estimated)
     - 0
     - \-
     - 8,583 at the tree
     - 2.27% at the tree (2,747 cells)
     - `recovery flow judged at global route <recover1.rst>`_: insertion 319.3 ps, clock 7.09 mW at the tree
   * - ci-16
     - placement (CI on a clean clone of 72f3abd, three cores)
     - 32
     - 51,598 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``.ci/run`` passes in 25 minutes on three cores beside the release run, with the census, fit and hold-target tests
   * - freeze-8
     - sign-off, release 1.1 (``make signoff`` from an empty build at 72f3abd)
     - 32
     - 57,786
     - +9.7 / +179.0 (func, SS / TT)
     - 0
     - +1.1 (FF, shift)
     - 0
     - 0
     - 8,594
     - 2.34% (2,826 cells)
     - `release 1.1 run <freeze8.rst>`_: SIGNOFF PASS, 28 checks with the lock; 24.71 mW of standard-cell power
   * - views-f8
     - hand-off views of freeze-8
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `release 1.1 run <freeze8.rst>`_: ``check_views`` PASS, 7 views read, 14 minutes on 3 threads
   * - release-f8
     - ``signoff run --release`` on freeze-8
     - 32
     - 57,786
     - +9.7 (func, SS)
     - 0
     - +1.1 (FF, shift)
     - 0
     - 0
     - 8,594
     - 2.34%
     - `release 1.1 run <freeze8.rst>`_: SIGNOFF PASS, 29 checks with the lock, 18 minutes on 8 threads
   * - ci-17
     - placement (CI on a clean clone of 8c0fc77, three cores)
     - 32
     - 51,598 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``.ci/run`` passes in 25 minutes on three cores beside the release run's sign-off, with the floorplan and scan check that follows hold cells
   * - ci-18
     - placement (CI on a clean clone of 05d025d)
     - 32
     - 51,598 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``.ci/run`` passes in 22 minutes on a clean clone of the release 1.1 documents
   * - eco-1
     - ECO detailed routing on a copy of freeze-8 (stopped after the first pass)
     - 32
     - 57,796
     - \-
     - \-
     - \-
     - \-
     - 1,339 after the first pass
     - \-
     - \-
     - `DRAIN ECO <eco-drain.rst>`_: the router took up every net again, 21 minutes for its first pass
   * - eco-2
     - ECO to GDS on a copy of freeze-8, untouched nets held as fixed metal
     - 32
     - 57,796
     - +9.75 (func, SS)
     - 0
     - +1.07 (FF)
     - 0
     - 37 corner spacing (sign-off routing), 2 (deck)
     - 8,595
     - 2.34% (2,826 cells)
     - `DRAIN ECO <eco-drain.rst>`_: 45 nets routed, equivalence pairing fixed, routing and DRC fail on corner spacing
   * - eco-3
     - ECO second routing pass over the neighbours (failed)
     - 32
     - 57,796
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `DRAIN ECO <eco-drain.rst>`_: neighbours' guides do not reach their pins, then out of memory
   * - ci-19
     - placement (CI on a clean clone of 0b3a1cf)
     - 32
     - 51,598 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``.ci/run`` passes in 23 minutes beside ECO runs, with the DRAIN patch's bench, coverage and mutants
   * - freeze-9
     - release run at 170072e, stopped in the ECO's detailed routing of the whole block
     - 32
     - 57,796
     - \-
     - \-
     - \-
     - \-
     - 1,061 after the second pass
     - \-
     - \-
     - `DRAIN ECO <eco-drain.rst>`_: release 1.1 signed off again (SIGNOFF PASS, 28 checks, figures unchanged); the ECO stopped on ``DRT-1231`` in the router's third pass
   * - eco-4
     - ECO routing with the held metal drawn 3 nm wider (stopped)
     - 32
     - 57,796
     - \-
     - \-
     - \-
     - \-
     - 449 after the sixth pass
     - \-
     - \-
     - `DRAIN ECO <eco-drain.rst>`_: did not converge
   * - eco-5
     - ECO to GDS with eco-2's faulted nets routed too
     - 32
     - 57,796
     - \-
     - \-
     - \-
     - \-
     - 27 corner spacing (sign-off routing), 4 (deck)
     - \-
     - \-
     - `DRAIN ECO <eco-drain.rst>`_: 82 nets routed, the faults moved one ring out
   * - freeze-10
     - sign-off, release 1.2 (``make signoff`` at 34bb0d1 on a copy of freeze-8's build)
     - 32
     - 57,796
     - +9.8 / +179.0 (func, SS / TT)
     - 0
     - +1.1 (FF, shift)
     - 0
     - 37 corner spacing (sign-off routing), 2 (deck), both pending
     - 8,595
     - 2.34% (2,826 cells)
     - `release 1.2 run <freeze10.rst>`_: wcb SIGNOFF PASS (28 checks, figures unchanged); wcb_drain SIGNOFF OPEN, 28 checks pass, routing and drc open; 10 cells added, 0 moved, 45 nets routed
   * - views-f10
     - hand-off views of freeze-10's ECO database
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `release 1.2 run <freeze10.rst>`_: ``check_views`` PASS, 7 views read, 14 minutes on 3 threads
   * - ci-20
     - CI on a clean clone of 3fbb9ad (failed)
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``.ci/run`` fails: two tests of ``scripts/bench_netlist.py`` broke when it took bench paths from the project root only; fixed in 72f0d67
   * - release-f10
     - ``signoff run --release`` on freeze-10's ECO database
     - 32
     - 57,796
     - +9.8 (func, SS)
     - 0
     - +1.1 (FF, shift)
     - 0
     - 37 corner spacing, 2 (deck)
     - 8,595
     - 2.34%
     - `release 1.2 run <freeze10.rst>`_: SIGNOFF FAIL, 29 checks pass, routing and drc fail
   * - ci-21
     - placement (CI on a clean clone of 72f0d67)
     - 32
     - 51,598 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``.ci/run`` passes in 23 minutes beside the release run of the ECO, with the DRAIN patch's bench, coverage and mutants
   * - bench-lr1
     - bench (patched design, wait of four cycles, completion FIFO of 8 words)
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `link-reset mends <link-reset.rst>`_: fences run fails, 1,000 fenced full lines taken in 1,403 cycles
   * - bench-lr2
     - bench (completion FIFO of 16 words)
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `link-reset mends <link-reset.rst>`_: 17 of 17 runs pass
   * - synth-lr
     - synthesis of release 1.1's RTL, of the mends with 16 plain and 16 gated words, and of the final patch (wait of five cycles)
     - 32
     - 51,608 / 53,115 / 52,060 / 51,905
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9,198.8 / 9,430.0 / 9,339.5 / 9,327.6 with macros
     - \-
     - `link-reset mends <link-reset.rst>`_: gated words cost 141 um2 in place of 231
   * - bench-lr3
     - bench, release 1.2's RTL with the two new reset tests
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `link-reset mends <link-reset.rst>`_: reset_link fails (11 of 60 and 4 of 30 clean completions after a cut, 18 of 24 STATUS reads with LINK_RESET 0)
   * - bench-lr4
     - bench, mended RTL with the two new reset tests
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `link-reset mends <link-reset.rst>`_: 17 of 17 runs pass
   * - mut-lr1
     - bench, coverage and mutants (wait of four cycles)
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `link-reset mends <link-reset.rst>`_: 99.6% / 98.8%, 30 of 30 and 19 of 20, the room count's reset survives
   * - mut-lr2
     - bench, coverage and mutants (final patch)
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `link-reset mends <link-reset.rst>`_: 99.6% / 98.8%, 30 of 30 and 20 of 20
   * - ci-22
     - placement (CI on a clean clone of 43b647a)
     - 32
     - 51,905 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``.ci/run`` passes in 19 minutes, the flow on the patched design
   * - freeze-11
     - final (whole flow, patched design)
     - 32
     - 58,600
     - +5.3 (worst, ``clk_fab``)
     - 0
     - +19.4 / +0.3
     - 0
     - 0
     - 8,829.6
     - 2.79%
     - `release 1.3 run <freeze11.rst>`_: clocks open on 2 clock pins at 130.3 ps of slew, everything else passes
   * - eco-clk1
     - clock-leaf ECO, leaf buffers beside the registers
     - 32
     - 58,602
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - \-
     - `release 1.3 run <freeze11.rst>`_: ``clk_link`` skew 83.8 ps against 80 (own check)
   * - eco-clk2
     - clock-leaf ECO, leaf buffers beside the trunks' drivers
     - 32
     - 58,602
     - \-
     - \-
     - \-
     - 0
     - 12 corner spacing (sign-off routing), 2 (deck)
     - \-
     - \-
     - `release 1.3 run <freeze11.rst>`_: slew mended, routing faults, not used
   * - views-f11
     - hand-off views of freeze-11
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``make views`` on a copy of the build: ``check_views`` PASS, 7 views read
   * - release-f11
     - sign-off with ``--release`` on freeze-11
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `release 1.3 run <freeze11.rst>`_: SIGNOFF FAIL, 29 checks pass, clocks fail (2 clock pins at 130.3 ps)
   * - ci-23
     - placement (CI on a clean clone of dc3c4b6)
     - 32
     - 51,905 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``.ci/run`` passes in 26 minutes beside the release run's clock-leaf ECO and sign-off
   * - ci-24
     - placement (CI on a clean clone of fbd885f)
     - 32
     - 51,905 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``.ci/run`` passes in 23 minutes on release 1.3's commit
   * - cts-f12a
     - tree and global route (trunk registers on leaves)
     - 32
     - \-
     - +25 (estimated)
     - \-
     - +6.0 (estimated)
     - 0
     - \-
     - 8,876.0
     - \-
     - `release 1.3 run, tree to GDS <freeze12.rst>`_: 820 hold buffers at global route, area 46 um2 over the goal
   * - cts-f12b
     - tree and global route (and recovery on 20%)
     - 32
     - \-
     - +25 (estimated)
     - \-
     - +6.0 (estimated)
     - 0
     - \-
     - 8,845.2
     - \-
     - `release 1.3 run, tree to GDS <freeze12.rst>`_: 795 hold buffers at global route, 15 um2 over
   * - cts-f12c
     - tree and global route (and reference registers on global-route parasitics)
     - 32
     - \-
     - +25.2 (estimated)
     - \-
     - +6.01 (estimated)
     - 0
     - \-
     - 8,803.7
     - \-
     - `release 1.3 run, tree to GDS <freeze12.rst>`_: 193 hold buffers at global route, taken for freeze-12
   * - cts-f12d
     - tree and global route (b with recovery on 50%)
     - 32
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - 8,818.6
     - \-
     - `release 1.3 run, tree to GDS <freeze12.rst>`_: 825 hold buffers at global route
   * - freeze-12
     - final (tree to GDS on freeze-11's placement)
     - 32
     - 58,645
     - +3.9 (worst, ``clk_fab``)
     - 0
     - +23.4 / +1.8
     - 0
     - 0
     - 8,803.7
     - 2.84%
     - `release 1.3 run, tree to GDS <freeze12.rst>`_: clocks pass; electrical fails on 15 loads of ``net6830`` at 0.372 ns against 0.32
   * - release-f12
     - sign-off with ``--release`` on freeze-12
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `release 1.3 run, tree to GDS <freeze12.rst>`_: SIGNOFF FAIL, 29 checks pass, electrical fails
   * - eco-slew1
     - slew ECO on freeze-12 (buffer beside the far loads, block routed again)
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,173 router violations after the second pass
     - \-
     - \-
     - `release 1.3 run, tree to GDS <freeze12.rst>`_: router stopped in the third pass on DRT-1231 (an untouched net's pin)
   * - elec-f12
     - sign-off electrical alone on freeze-12, with the pending rows
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `release 1.3 run, tree to GDS <freeze12.rst>`_: OPEN electrical, 7 of 13 items pass (the six slew items open)
   * - ci-26
     - placement (CI on a clean clone of 59a9ece)
     - 32
     - 51,905 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``.ci/run`` passes in 22 minutes on release 1.3's recorded commit, beside the slew ECO and sign-off
   * - views-f12
     - hand-off views of freeze-12
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``make views`` with 3 threads: ``check_views`` PASS, 7 views read (func at SS: setup +3.2 ps, hold +23.4 ps on the views)
   * - slew-ratio
     - probe on freeze-12 (global-route against extracted slew; wider slew margin at global route)
     - 32
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - +28.7 with the margin
     - \-
     - `release 1.3 slew ECO <eco-slew2.rst>`_: extracted slew within 26% of the estimate at 95% of loads, 1.8 times on ``net6830``; a margin that catches it buffers 131 nets
   * - eco-slew2
     - slew ECO on freeze-12 (one buffer, the whole block routed again from new guides, final stage)
     - 32
     - 58,646
     - +1.44 (flow's SDC, after the swaps)
     - 0
     - -0.15 then +0.34 (flow's SDC, FF)
     - 0
     - 0
     - 8,803.8
     - 2.84%
     - `release 1.3 slew ECO <eco-slew2.rst>`_: router clean in 1 h 44 min; 11 cells swapped, then one flop made RVT for hold
   * - signoff-e2a
     - sign-off on eco-slew2's first final stage
     - 32
     - \-
     - +2.1 (worst)
     - 0
     - \- / -0.05
     - \-
     - 0
     - 8,803.8
     - 2.84%
     - `release 1.3 slew ECO <eco-slew2.rst>`_: SIGNOFF FAIL, 28 pass; electrical passes, hold at FF 0.05 ps short on one scan hop
   * - signoff-e2b
     - ``make signoff`` with ``--record`` on eco-slew2 (release 1.3)
     - 32
     - 58,646
     - +2.1 (worst)
     - 0
     - +22.5 / +0.6
     - \-
     - 0
     - 8,803.8
     - 2.84%
     - `release 1.3 slew ECO <eco-slew2.rst>`_: SIGNOFF PASS, 29 checks pass; all ten own checks pass
   * - release-e2
     - sign-off with ``--release`` on eco-slew2
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `release 1.3 slew ECO <eco-slew2.rst>`_: SIGNOFF PASS, 30 checks pass
   * - views-e2a
     - hand-off views of eco-slew2
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `release 1.3 slew ECO <eco-slew2.rst>`_: ``check_views`` FAIL, the RVT flop read as a black box (the check read LVT and SLVT only)
   * - views-e2
     - hand-off views of eco-slew2, RVT read too
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `release 1.3 slew ECO <eco-slew2.rst>`_: ``check_views`` PASS, 7 views read (func at SS: setup +1.4 ps, hold +22.5 ps on the views)
   * - ci-27
     - placement (CI on a clean clone of 3dd9862)
     - 32
     - 51,905 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``.ci/run`` passes in 25 minutes with an empty HOME, beside the views of eco-slew2
