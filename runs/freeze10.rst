Release 1.2 run with the DRAIN ECO (run freeze-10)
==================================================

freeze-10 is release 1.2's run: one ``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_ARGS=--record``
at commit 34bb0d1, in a worktree of that commit beside the locked copies. Its ``build/`` held a copy
of release 1.1's build (run freeze-8) whose files were all dated one minute after the checkout, so
that ORFS's date rules, like the flow's content stamps, took release 1.1's stages as current. ORFS
reported nothing to be done from synthesis to routing, and the run went on from there: release
1.1's placement checks, sign-off and own checks, and beside them the ECO, then the ECO's sign-off
and own checks. freeze-9, the first try at release 1.2, stopped in the ECO's routing
(``runs/eco-drain.rst``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage (8 threads, three jobs side by side)
     - time
     - result
   * - release 1.1's stages and placement checks
     - 11:02 to 11:07
     - nothing to be done from synthesis to routing; the final GDS copied again
   * - synthesis of the patched RTL
     - 52 s
     - 51,453 cells by sign-off's count
   * - ECO edits, placement and global routing
     - 1 min 45 s
     - 10 cells added, 23 nets changed, every touched endpoint within the hold margins
   * - ECO detailed routing
     - 4 min 46 s
     - 45 nets routed, every other net held; no violation after the fourth pass
   * - final stage (extraction and swaps) and GDS
     - 6 min 43 s
     - setup +9.33 ps and hold +0.48 ps extracted with the flow's SDC, no cell swapped
   * - release 1.1's sign-off and own checks
     - from 11:07
     - SIGNOFF PASS, 28 checks; all 10 own checks pass
   * - the ECO's sign-off and own checks
     - from 11:23
     - SIGNOFF OPEN, 28 checks pass, routing and the deck open on the pending corners; all 9 own checks pass

From release 1.1's final database to the ECO's GDS took 13 minutes 19 seconds (11:09:32 to
11:22:51), 14 minutes 11 seconds with the patched RTL's synthesis, against 3 hours 18 minutes for
release 1.1's whole run (freeze-8). The whole ``make signoff`` took 43 minutes 50 seconds (11:02:35 to 11:46:25) and ended with
status 0, since sign-off's OPEN verdict exits with 0 and every own check passed.

Release 1.1's database
----------------------

``signoff run signoff/wcb.toml --out build/signoff/wcb -j 8 --record``::

    SIGNOFF PASS wcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote the same 21 figures that ``runs/signoff.csv`` already held for ``wcb``.

The ECO's database
------------------

``signoff run signoff/wcb_drain.toml --out build/signoff/wcb_drain -j 8 --record``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 39 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 126 s
    PASS  crossings    6 of 6 items passed, 148 s
    PASS  macros       7 of 7 items passed, 148 s
    PASS  frozen       10 of 10 items passed, 154 s
    PASS  parasitics   3 of 3 items passed, 167 s
    PASS  electrical   13 of 13 items passed, 169 s
    PASS  slack        36 of 36 items passed, 174 s
    PASS  corners      11 of 11 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 222 s
    PASS  lvs          7 of 7 items passed, 260 s
    PASS  coverage     3 of 3 items passed, 295 s
    PASS  bench        17 of 17 items passed, 299 s
    PASS  power        5 of 5 items passed, 552 s
    PASS  ir           2 of 2 items passed, 726 s
    OPEN  drc          3 of 4 items passed, 943 s
            fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (119.78, 26.05) in wcb, (119.40, 23.32) in wcb; stock blocks have none
    PASS  gatesim      24 of 24 items passed, 1011 s
    PASS  constrained  19 of 19 items passed, 1034 s
    PASS  clocks       13 of 13 items passed, 1034 s
    PASS  exceptions   3 of 3 items passed, 1034 s
    PASS  sdc          22 of 22 items passed, 1035 s
    PASS  rtl          6 of 6 items passed, 1047 s
    OPEN  routing      5 of 7 items passed, 1047 s
            fail rules/Corner_Spacing/M2: 28 in build/signoff/wcb_drain/routing/violations.txt: _07422_ and net8449 at 142.623 11.169 um, _07622_ and net753
            fail rules/Corner_Spacing/M3: 9 in build/signoff/wcb_drain/routing/violations.txt: _06973_ and net6718 at 102.411 26.055 um, _08267_ and net7532
    PASS  mutants      2 of 2 items passed, 1076 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       7 of 7 items passed, 169 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN wcb_drain (not signed off): 28 passed; open: routing, drc; not applicable: antenna, rebuilt, levels, record

Before and after
----------------

Sign-off figures of freeze-8 (release 1.1) and freeze-10 (release 1.2); the cell and net counts
are sign-off's ``frozen`` figures, the hold cells the own check's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (freeze-8)
     - release 1.2 (freeze-10)
   * - cells added, removed, resized, moved
     - \-
     - 10, 0, 0, 0
   * - nets routed again (sign-off ``nets_rerouted``)
     - \-
     - 45 (23 changed, 22 over the new cells)
   * - wire length
     - 385,332 um
     - 385,497 um
   * - setup, SS / TT / FF, func
     - +9.7 / +179.0 / +227.6 ps
     - +9.8 / +179.0 / +227.6 ps
   * - setup, SS / TT / FF, shift
     - +812.1 / +851.4 / +873.0 ps
     - +812.1 / +850.4 / +873.0 ps
   * - hold, SS / TT / FF, func
     - +23.5 / +14.3 / +1.5 ps
     - +23.5 / +14.3 / +1.5 ps
   * - hold, SS / TT / FF, shift
     - +23.5 / +13.6 / +1.1 ps
     - +23.5 / +13.6 / +1.1 ps
   * - hold cells (own check)
     - 2,826, 2.34%
     - 2,826, 2.34%
   * - standard-cell power, func at TT (``power_mw`` less ``macro_power_mw``)
     - 24.71 mW
     - 24.71 mW (93.79 mW in all)
   * - standard-cell area
     - 8,594.1 um2
     - 8,595.2 um2
   * - placed cells, SLVT share
     - 57,786, 8.3%
     - 57,796, 8.3%
   * - clock tree, routed (own check)
     - 311.5 ps insertion, 62.1 ps skew
     - 311.5 ps insertion, 62.1 ps skew
   * - static drop VDD / VSS (sign-off)
     - 1.72% / 2.29%
     - 1.72% / 2.29%
   * - scan chains (own check)
     - 16 chains, 12,052 flops, chain 1 of 768
     - 16 chains, 12,053 flops, chain 1 of 769

Every slack is release 1.1's or further from zero except setup in shift at TT, which is 1.0 ps
nearer, at +850.4 ps, on a rerouted scan path with more than 850 ps to spare.

The views
---------

``make views-drain`` on a copy of freeze-10's build (run views-f10), 14 minutes on 3 threads::

    check_views: PASS, the views agree with wcb.odb (7 read)

What was not run
----------------

The release commit 34bb0d1 had ``scripts/bench_netlist.py`` take every design file's bench paths
from the project's root. That served both of the run's designs, but broke two of the project's
own tests of the script, which take theirs from the design file's folder (run ci-20). Commit
72f0d67 takes them from the design file's folder, and from the root only when they are not
there, which gives both designs of this run the same files.

Run freeze-10 did not rebuild release 1.1 from an empty ``build/``; freeze-8 did that at 72f3abd,
and the base flow has not changed since.

``signoff run signoff/wcb_drain.toml --release`` on the same database (run release-f10, 20 minutes
on 12 threads) fails on the two open checks, since the release bars take no pending row::

    SIGNOFF FAIL wcb_drain (not signed off): 29 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels
