Release 1.1 run from an empty build (run freeze-8)
==================================================

freeze-8 is release 1.1's run: one ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` at commit
72f3abd, in a worktree of that commit beside the locked copies, whose ``build/`` link pointed at an
empty folder. Every stage from synthesis to the final stage, the whole sign-off run in both modes
and the project's own checks ran from the committed files alone, and sign-off's lock check ran
with them. The RTL and the testbench are release 1.0's. The flow differs from release 1.0's in the
clock tree (BUFx6f leaves, a buffer every 40 um, no dummy loads), the scan order after the tree,
the fitted wire values, the repair margins (6 ps hold, 25 ps setup, 12 ps on scan inputs), the
power recovery after the tree's setup repair and the synchronizer pairing in the stitch.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage (12 threads)
     - wall time
     - result
   * - synthesis to placement
     - 22 min
     - 51,598 synthesized cells by sign-off's count, as release 1.0
   * - clock tree
     - 11 min
     - 536 scan inputs under 12 ps after the reorder (538 RVT hold cells), 2,209 LVT hold buffers
       from the resizer, 166 cells resized by power recovery
   * - global route and its repair
     - 7 min
     - no overflow; setup +25.05 ps and hold +6.01 ps on estimates, 79 hold buffers
   * - detailed route
     - 97 min
     - 0 violations after the 9th iteration; the last 12, beside the clock roots of two
       ``u_merge`` entry gates at x = 71 to 78 um, took five single-threaded iterations;
       385,332 um of wire, 610,541 vias
   * - final stage with the swap ECO, report and GDS
     - 12 min
     - extracted setup +9.27 ps and hold +0.48 ps with the flow's SDC, so the ECO swapped nothing
   * - sign-off on 12 threads
     - 16 min
     - SIGNOFF PASS
   * - the project's own checks
     - 26 min
     - all 9 pass

From the empty folder to the end of ``make signoff``, which ended with status 0, took 3 hours
18 minutes (01:57 to 05:15).

The tree, global-route and repair figures are those of run recover-1 to the cell, as the two
runs had the same inputs.

Sign-off
--------

``signoff run signoff/wcb.toml --out build/signoff/wcb -j 12 --record``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 173 s
    PASS  power        5 of 5 items passed, 485 s
    PASS  clocks       13 of 13 items passed, 928 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` rewrote ``runs/signoff.csv`` with the new figures and the new ``cell_power_mw``.

``signoff run signoff/wcb.toml --release --out build/signoff/release -j 8`` on the same
database (run release-f8)::

    PASS  lock         3 of 3 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 18 minutes on 8 threads beside the own checks.

Release 1.0 against release 1.1
-------------------------------

Sign-off's figures of freeze-7 and freeze-8, both at the same workload and corner for power
(func, TT).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (freeze-7)
     - release 1.1 (freeze-8)
   * - standard-cell power (``power_mw`` less ``macro_power_mw``)
     - 27.92 mW
     - 24.71 mW (target 25.1)
   * - clock, sequential, combinational power
     - 9.75, 10.23, 7.94 mW
     - 7.07, 10.30, 7.34 mW
   * - standard-cell area
     - 9,198.7 um2
     - 8,594.1 um2 (target 8,830)
   * - placed cells
     - 64,732
     - 57,786
   * - hold cells (own check)
     - 8,987, 6.88%
     - 2,826, 2.34% (target 4,500 and 4.0%)
   * - utilization, final
     - 55.6%
     - 52.7%
   * - setup SS / TT / FF, func
     - +4.7 / +172.1 / +227.4 ps
     - +9.7 / +179.0 / +227.6 ps
   * - setup SS / TT / FF, shift
     - +754.3 / +804.2 / +833.2 ps
     - +812.1 / +851.4 / +873.0 ps
   * - hold SS / TT / FF, func
     - +25.2 / +15.3 / +6.6 ps
     - +23.5 / +14.3 / +1.5 ps
   * - hold SS / TT / FF, shift
     - +25.2 / +15.3 / +6.1 ps
     - +23.5 / +13.6 / +1.1 ps
   * - clock latency, clock-pin slew, port-register skew (sign-off clocks)
     - 296.3 ps, 52.2 ps, 75.5 ps
     - 279.4 ps, 44.8 ps, 69.9 ps
   * - static IR drop, worst rail
     - 2.31%
     - 2.29%
   * - wire length
     - 381,228 um
     - 385,332 um
   * - workload energy
     - 2,502 nJ
     - 2,419 nJ

Hold is nearer zero than release 1.0's at every corner: by 1.7 ps at SS, 1.0 to 1.7 ps at TT,
and 5.1 ps (func) and 5.0 ps (shift) at FF. That is the recorded choice of the hold margin: the
repair now aims 6 ps beyond zero, the step measured from the global-route estimate to extraction,
in place of 12 ps (run correlation-r10), and the extracted result lands within that step, as it
was set to. Every setup slack is further from zero than release 1.0's.

Hold cells by the endpoints they serve
--------------------------------------

``scripts/recovery_census.py`` on freeze-8's final database, against the same census of release 1.0
(run census-r10). The census script learned the new hop buffers' names and a tree with no dummy
loads for this run.

.. list-table::
   :header-rows: 1

   * - endpoints
     - release 1.0
     - release 1.1
   * - scan inputs
     - 4,576
     - 539
   * - fabric port inputs
     - 3,275
     - 2,028
   * - AHB port inputs
     - 138
     - 88
   * - link port inputs
     - 3
     - 3
   * - internal D pins
     - 760
     - 168
   * - output ports
     - 235
     - 0
   * - all
     - 8,987
     - 2,826

The fabric port registers are still the largest class. Their clock arrival is 273.7 ps at SS on
average against 274.7 ps for all ``clk_fab`` registers, spread over 29.8 ps (56.0 ps on release
1.0), with 121 registers more than 10 ps late on 7 leaves, so the cells there now serve the
margin, the 8 ps of hold uncertainty and the short input path, not a late clock
(*Fabric port registers and the clock tree (run port-clock)*).

Own checks
----------

In the same ``make signoff``, on the final database, netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``clock_tree``
     - PASS: insertion 311.5 ps (limit 350, ``clk_fab`` shift SS), skew 62.1 ps (limit 80,
       ``clk_link`` shift SS), port registers at most 35.9 ps off their group's mean (``ahb``, SS);
       the ``fab`` group spreads over 30.7 ps at SS
   * - ``clock_tree_estimate``
     - PASS: insertion 319.3 ps, skew 60.7 ps, port registers 34.5 ps, on the tree database with
       placement parasitics
   * - ``hold_buffers``
     - PASS: 2,826 cells, 200.8 um2, 2.34% of 8,594.1 um2 (limit 8%, target 4,500 and 4.0%)
   * - ``slvt_share``
     - PASS: SLVT 8.3% of 57,786 cells (SLVT 4,771, LVT 52,477, RVT 538); utilization 48.9% at
       the floorplan, 52.7% final
   * - ``m7_reservation``
     - PASS: 2,371 of 2,813 M7 tracks free, in 55 runs
   * - ``scan_shift``
     - PASS: 16 chains of 686 to 782 flops (12,052), 1,626 shift cycles, every bit out as shifted
       in, with the chain list of the tree step
   * - ``xprop``
     - PASS: no control output unknown from 3 cycles after the reset
   * - ``bench_netlist``
     - PASS: 48 of 48 runs on the final netlist
   * - ``ir_drop``
     - PASS: 1.66% (VDD) and 2.25% (VSS) at TT, 78.0 mW in all with the workload's activity

The floorplan and scan check joined the own checks after commit 72f3abd. Run by hand on freeze-8's
final database it passes: 52.7% utilization, 10 macros, 12,052 flops in chains, 0 faults.

The hand-off views were built from a copy of this build with ``make -o final views
FLOW_THREADS=3`` (run views-f8, 14 minutes) and read back: ``check_views: PASS, the views agree
with wcb.odb (7 read)``. The widest early-to-late spread of an output is 70.2 ps at SS.

The stitch now pairs every synchronizer, and a second stage joins its first stage's band after
the bands are split, so the chains hold 686 to 782 flops against 690 to 768 on release 1.0, and a
full load takes 781 cycles (7.81 us at 100 MHz) against 768.

Not run on freeze-8: ``make ir-corners`` (the SS and FF drop of the integration notes stay
release 1.0's).
