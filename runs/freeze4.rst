Closure run on the new grid, flop map and hold cells (run freeze-4)
===================================================================

freeze-4 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean worktree with an empty
``build/``, on the frozen RTL, with the flow of commit f86ee51: the power grid with M7 straps
across the reserved band (runs ir-grid), flops that keep the RTL's polarity (run rtl-probe),
hold repaired with RVT delay cells at a 12 ps margin, chain steps over 40 um buffered, and a 10%
slew margin in repair. Its first two clock-tree steps, with RVT delay cells as hold buffers,
stalled and were stopped. The run was then started again from the floorplan with LVT hold
buffers (commit 707ec43).

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - freeze-3
     - freeze-4
   * - synthesized cells
     - 46,454
     - 51,608
   * - synthesized area, macros included
     - 9,049 um2
     - 9,199 um2
   * - floorplan area, taps and macros included
     - 10,077 um2 (48%)
     - 10,226 um2 (49%)
   * - setup after the tree, before repair (SS, estimated)
     - -23.1 ps, TNS -0.47 ns
     - -36.6 ps, TNS -0.30 ns
   * - hold after the tree, before repair (estimated)
     - -58.7 ps
     - -68.8 ps
   * - chain steps over 40 um, buffered
     - none
     - 10

The inverters after QN add 5,154 cells and 150 um2, and one point of starting utilization, at
the same outline. The floorplan's grid script placed the band at x = 56.864 to 123.136 um with
954 of 2,813 M7 tracks free (``FLW-0930``), and the placed database drops 1.90% on VDD and 1.71%
on VSS (run ir-grid).

First clock-tree step: RVT delay cells alone
--------------------------------------------

With HB1xp67 to HB4xp67 as the only hold cells, the repair found 6,012 endpoints under the 12 ps
margin and took hold TNS from -4.4 ns to -0.13 ns in 2,570 iterations, with 2,365 cells (+2.2%
area). It then stalled: the worst endpoint stayed at -25.9 ps (``u_fence.fab_fence_seq[3]/D``, fed
from the fence-completion FIFO's read data), TNS stopped falling, and an iteration took 16 s. The
step was stopped after 70 minutes::

    2570 |       0 |    2365 |            0 |    +2.2% | -25.912 | -204.370 | u_fence.fab_fence_seq[3]$_SDFF_PP0_/D
    2980 |       0 |    2740 |            0 |    +2.5% | -25.912 | -132.737 | u_fence.fab_fence_seq[3]$_SDFF_PP0_/D

A second tree step (commit 3c806c8) capped the HB pass at 2,500 iterations with
``-max_iterations``, to let the flow's LVT buffers mend the rest. The cap did not bind the hold
repair: the pass went through the same states and passed iteration 2,700 with the same stuck
endpoint, and was stopped too. Hold is now repaired with LVT buffers, as on freeze-3, at the
12 ps margin, and RVT serves the final ECO's hold swaps (commit 707ec43).

The stuck endpoint is a path that neither sign-off mode times. The flow's SDC leaves
``scan_en`` and ``test_mode`` free, so that shift paths get hold repair, and so it also times
functional D inputs on ``scan_clk``. There ``u_fence_completion.storage[7][19]``, on the link
side of the tree, reaches ``u_fence.fab_fence_seq[3]/D`` on the fabric side through the FIFO's
read mux and misses hold by 58.5 ps at FF. A hold buffer at that D pin would also
delay the fabric-side read path from ``rd_pointer``, so the repair finds no fix. In sign-off's
shift mode ``scan_en`` is 1 and the D input is not selected, and in functional mode ``scan_clk``
does not run, so the path is only a cost to the flow's repair time.

Third clock-tree step: LVT buffers, and the capture paths
---------------------------------------------------------

The tree step with LVT hold buffers at 12 ps ran on freeze-4's placement (on 4 threads, beside
the stopped run). It met the same endpoint as the worst, at -58.5 ps, and the same slowdown:

.. list-table::
   :header-rows: 1

   * - iteration
     - hold buffers
     - area
     - hold TNS
   * - 0
     - 0
     - \-
     - -45.9 ns (6,012 endpoints under 12 ps)
   * - 1,490
     - 3,542
     - +2.3%
     - -12.1 ns
   * - 2,720
     - 4,903
     - +3.2%
     - -6.07 ns
   * - 4,100
     - 6,215
     - +4.1%
     - -5.93 ns

   * - 6,760
     - 9,576
     - +6.3%
     - -0.58 ns, worst -29.8 ps

Between about 2,500 and 4,100 iterations buffers were added with hardly any gain in TNS, and
then TNS fell again. At the session's end, after 6,760 iterations and about two hours, the step
had added 6.3% to the cell area, more than freeze-3's whole 5.4% share, and was still running. A trial at freeze-3's
5 ps margin stalled on the same endpoint (3,663 endpoints, TNS -11.3 ns after 1,580 iterations).

A fourth trial of the tree step cut hold into the scan flops' D inputs on ``scan_clk`` after the
SDC was read. The capture endpoint left the list, 5,900 endpoints remained (TNS -31.6 ns against
-45.9 ns), and the first 740 iterations took 6 minutes instead of 25. The flow's SDC now holds
that cut, with its reason: shift selects SI in every scan flop, and no mode captures on
``scan_clk``. Whether the repair then converges within the buffer budget was not seen before the
session's end. At 3,010 iterations, after about 75 minutes, the trial had 4,279 buffers (+2.8%),
TNS -4.5 ns, and its worst endpoint, a scan input (``u_flush_queue.storage[11][19]/SI``,
-43.5 ps), had not moved.

What was not reached
--------------------

freeze-4 stopped at the clock tree: no global or detailed route, final database, sign-off or
own check ran on it. The next run starts from synthesis, because the flow's SDC changed.
