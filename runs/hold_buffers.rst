Hold-buffer area by run
=======================

The flow repairs hold after the clock tree at the slow and fast corners, with the flow's SDC
timing functional and shift paths together, so one repair covers both modes. Every buffer that
the resizer inserts for hold is named ``hold<N>``, and ``scripts/hold_buffers.py`` counts those
instances on a database and gives their area as a share of the standard-cell area (taps, fillers
and macros excluded). The specification's limit is 8%. The table has one row for every run that
reached the clock tree or went further. Hold slacks are in ps, and the sign-off columns are with
extracted parasitics, 5% OCV and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - hold buffers
     - area (um2)
     - share (limit 8%)
     - cell types
     - flow's worst hold after repair
     - SS func
     - TT func
     - FF func
     - SS shift
     - TT shift
     - FF shift
   * - full-1
     - clock tree, then stopped
     - 6,591
     - 480.5
     - 5.5% of 8,733 um2
     - BUFx2
     - +4.57 (SS and FF)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - freeze-1
     - detailed routing, stopped
     - 6,365 at the tree
     - \-
     - 5.3% at the tree
     - \-
     - +3.61 at the tree, +4.88 at global route
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - freeze-2
     - final database
     - 8,026 (7,509 at the tree)
     - 585.1
     - 6.63% of 8,827.3 um2 (6.2% at the tree)
     - \-
     - +4.43 at the tree, -3.18 extracted (FF)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - cts-3
     - clock tree only, on freeze-2's placement
     - \-
     - \-
     - \-
     - \-
     - +4.43
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - signoff-f2
     - sign-off of freeze-2's final database
     - as freeze-2
     - as freeze-2
     - as freeze-2
     - \-
     - -3.18 extracted (FF), before and after the swap ECO
     - \-
     - \-
     - -1.10
     - -60.5 (reset input)
     - \-
     - \-
   * - freeze-3
     - final database, GDS and whole sign-off
     - 6,431
     - 468.8
     - 5.36% of 8,738.7 um2
     - BUFx2_ASAP7_75t_L (6,431)
     - +4.90 at the tree, -5.31 extracted (FF)
     - +8.5
     - +5.5
     - -5.3
     - +8.5
     - +5.6
     - -5.3
   * - freeze-4
     - clock tree, stopped in hold repair
     - 2,740 HB (first step), 6,215 LVT (third step)
     - \-
     - +2.5% and +4.1% of cell area at the tree
     - HB1xp67 to HB4xp67 RVT; BUFx2_ASAP7_75t_L
     - -25.9 (HB) and -58.5 (LVT), both stalled
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - freeze-5
     - clock tree (LVT scan pass), then global route; stopped at detailed route
     - 11,145 at the tree; 561 more at global route
     - 812.5 at the tree
     - 8.67% of 9,374.3 um2 at the tree: over the limit
     - BUFx2 (LVT)
     - +12.0 (SS and FF, estimated, after global route)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - freeze-6
     - sign-off
     - 8,987 (4,270 of them from the scan-input pass)
     - 632.8
     - 6.88% of 9,198.7 um2
     - BUFx2 LVT 4,717; HB1xp67 2,732, HB2xp67 755, HB3xp67 364, HB4xp67 419 (RVT)
     - +12.0 (estimated, after global route); +6.57 extracted
     - +25.2
     - +15.3
     - +6.6
     - +25.2
     - +15.3
     - +6.1
   * - freeze-7
     - sign-off
     - 8,987 (4,270 of them from the scan-input pass)
     - 632.8
     - 6.88% of 9,198.7 um2
     - BUFx2 LVT 4,717; HB1xp67 2,732, HB2xp67 755, HB3xp67 364, HB4xp67 419 (RVT)
     - +12.0 (estimated, after global route); +6.57 extracted
     - +25.2
     - +15.3
     - +6.6
     - +25.2
     - +15.3
     - +6.1
   * - recover-1
     - global route, then stopped
     - 2,747 at the tree (538 from the scan-input pass), 79 more at global route
     - 195.1 at the tree
     - 2.27% of 8,583.1 um2 at the tree
     - BUFx2 LVT 2,209 at the tree; HB1xp67 406, HB2xp67 90, HB3xp67 34, HB4xp67 8 (RVT)
     - +6.01 (estimated, after global route, 6 ps margin)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - freeze-8
     - sign-off
     - 2,826 (538 of them from the scan-input pass)
     - 200.8
     - 2.34% of 8,594.1 um2
     - BUFx2 LVT 2,288; HB1xp67 406, HB2xp67 90, HB3xp67 34, HB4xp67 8 (RVT)
     - +6.01 (estimated, after global route); +0.48 extracted with the flow's SDC
     - +23.5
     - +14.3
     - +1.5
     - +23.5
     - +13.6
     - +1.1
   * - freeze-10
     - sign-off (ECO)
     - 2,826 (538 of them from the scan-input pass)
     - 200.8
     - 2.34% of 8,595.2 um2
     - BUFx2 LVT 2,288; HB1xp67 406, HB2xp67 90, HB3xp67 34, HB4xp67 8 (RVT)
     - +0.48 extracted with the flow's SDC
     - +23.5
     - +14.3
     - +1.5
     - +23.5
     - +13.6
     - +1.1
   * - freeze-11
     - sign-off
     - 3,453 (527 of them from the scan-input pass)
     - 246.6
     - 2.79% of 8,829.6 um2
     - 2,926 from the resizer (2,733 at the tree, 193 at global route); HB1xp67 417, HB2xp67 64,
       HB3xp67 25, HB4xp67 21 (RVT)
     - +6.01 (estimated, after global route); +0.22 extracted with the flow's SDC
     - +19.4
     - +10.6
     - +0.3
     - +19.5
     - +10.7
     - +0.3
   * - freeze-12
     - sign-off
     - 3,495 (528 of them from the scan-input pass)
     - 249.7
     - 2.84% of 8,803.7 um2
     - 2,967 from the resizer (2,774 at the tree, 193 at global route); HB1xp67 418, HB2xp67 65,
       HB3xp67 24, HB4xp67 21 (RVT)
     - +6.01 (estimated, after global route); +1.61 extracted with the flow's SDC
     - +23.4
     - +12.0
     - +1.8
     - +23.4
     - +12.0
     - +1.8

   * - eco-slew2
     - sign-off
     - 3,495 (528 of them from the scan-input pass)
     - 249.7
     - 2.84% of 8,803.8 um2
     - freeze-12's: the ECO added one buffer for slew and no hold cell
     - -1.31 extracted with the flow's SDC after the second routing; -0.15 after the final stage's
       swaps, +0.34 after one flop was made RVT
     - +22.5
     - +10.6
     - +0.6
     - +22.5
     - +10.6
     - +0.6

Dashes mark figures that the runs did not record (the area and cell types of the hold buffers
before freeze-3, except the area of full-1 and freeze-2, the count of cts-3, and every hold
slack per corner and mode before freeze-3 apart from the two failures that signoff-f2 lists),
and they cannot be measured now because the databases of those runs are gone.

Sources
-------

- full-1: the record *Clock tree on the frozen outline, clock muxes at the west edge (run
  full-1)*, with the resizer's own lines.
- freeze-1 and freeze-2 at the tree, and cts-3: the record *Clock trees of the frozen RTL (runs
  freeze-1 and freeze-2)* and the runs table. freeze-1's global-route figure is from the runs
  table.
- freeze-2, final: the record *Detailed routing of the frozen design (run freeze-2)*, with
  ``scripts/hold_buffers.py`` on the final database and the flow's extracted report at both
  corners.
- signoff-f2: the record *Whole sign-off on freeze-2's final database (run signoff-f2)*. The
  shift-mode miss at SS runs from ``rst_link_n`` into a synchronizer's D pin, which shift never
  captures, and ``shift.sdc`` has had a hold false path from the resets since then. No hold
  buffer is involved.
- freeze-3: the count, the area, the share and the cell types are from
  ``python3 scripts/hold_buffers.py`` on the run's ``6_final.odb``, whose per-master lines give
  the types (every hold buffer is the LVT ``BUFx2``). The sign-off columns are the hold items of
  sign-off's report for that database (``hold/func/SS`` and so on). The flow's figures are from
  the record *First whole sign-off from a clean checkout (run freeze-3)*.

The freeze-3 misses at FF (-5.3 ps in both modes) are 24 scan inputs, worst
``u_flush_select.fq_record[48]`` into ``u_slots.free[10]/SI``. The hold buffers on those paths
are LVT already, and the final stage's swap ECO moves cells only between LVT and SLVT, since RVT
has no layout in the database, so it had no slower cell to offer. The buffer share leaves room for more
repair margin: 8% of freeze-3's standard-cell area is 699 um2, against 469 um2 used.

- freeze-4: the counts and the area increase are the resizer's own progress lines in the tree
  step's log, at the point where each step was stopped (*Closure run on the new grid, flop map and
  hold cells (run freeze-4)*). No database was written, so the share of the standard-cell area
  was not measured by the script.


- freeze-5: ``scripts/hold_buffers.py`` on the tree step's ``4_1_cts.odb`` of the run at commit
  5311399, and the resizer's lines at global route (*Closure run with hold repaired in its own
  call (run freeze-5)*). The run was stopped before detailed routing, so there is no sign-off
  figure.
- freeze-6: ``python3 scripts/hold_buffers.py`` on the run's ``6_final.odb`` for the count, area,
  share and cell types; the sign-off columns are the hold items of sign-off's report
  (*Closure run with the scan-input hold pass on RVT hold cells (run freeze-6)*). The share was
  6.55% at the tree and 6.88% after global route; detailed routing and the final stage added no
  hold cell, and the final ECO made no hold swap.
- freeze-7: the same script on the run's ``6_final.odb`` in its ``make signoff`` from an empty
  ``build/`` (*Release run from an empty build (run freeze-7)*); its final database is freeze-6's,
  byte for byte in the DEF, and sign-off's hold items are the same.
- recover-1: ``scripts/hold_buffers.py`` on the tree step's ``4_cts.odb`` and the resizer's line
  at global route (*Recovery flow judged at global route (run recover-1)*). The scan chains were
  ordered after the tree, the scan inputs kept a 12 ps margin and the other endpoints 6 ps.
- freeze-8: the same script on the run's ``6_final.odb`` in release 1.1's ``make signoff`` from an
  empty ``build/`` (*Release 1.1 run from an empty build (run freeze-8)*), with sign-off's hold
  items. Release 1.1's target is 4,500 cells and 4.0% at most.
- freeze-10: the same script on the ECO's ``6_final.odb`` in release 1.2's ``make signoff``
  (*Release 1.2 run with the DRAIN ECO (run freeze-10)*). The ECO added no hold cell, and its
  final stage swapped none, so the figures are freeze-8's.
- freeze-11: the same script on release 1.3's ``6_final.odb`` in its first ``make signoff``
  (*Release 1.3 run (run freeze-11)*), with sign-off's hold items. The patched design has 514
  more flops than release 1.1, and the resizer's hold buffers rose from 2,288 to 2,926.
- freeze-12: the same script on release 1.3's ``6_final.odb`` in its ``make signoff`` (*Release
  1.3 run, tree to GDS (run freeze-12)*), with sign-off's hold items. The tree now picks the
  port budgets' reference registers on global-route parasitics, and with them placed 11 ps early
  global route would have added 820 hold buffers in place of 193 (run cts-f12a).
- eco-slew2: the same script on the slew ECO's ``6_final.odb`` in release 1.3's ``make signoff``
  (run signoff-e2b, *Release 1.3 slew ECO (runs slew-ratio and eco-slew2)*), with sign-off's hold
  items. The ECO routed the whole block again, which moved hold at FF from +1.8 to -0.05 ps on one
  scan hop before its final stage slowed that hop's launching flop.
