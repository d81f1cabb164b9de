Closure run with hold repaired in its own call (run freeze-5)
=============================================================

freeze-5 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean worktree with an empty
``build/``, on the frozen RTL. It started at commit 4ee91db, whose flow's SDC cut hold into every
scan flop's D pin on ``scan_clk``. Its clock-tree step stalled as freeze-4's had, and was stopped
after 52 minutes. The flow was changed at the cause (commit b1590ce) and the same worktree and
``build/`` were taken to that commit; the changed SDC restarted the run from synthesis, and every
later stage was rebuilt from it.

The stalled tree step at 4ee91db
--------------------------------

The tree step repairs setup and then hold with ORFS's single ``repair_timing`` call, at margins of
10 ps (setup) and 12 ps (hold). It found 5,900 endpoints under the hold margin. Within 20
iterations the worst of them, the path from ``scan_in[12]`` into its chain's first flop
(``u_flush_queue.storage[11][19]/SI``), went from -63.7 to -43.5 ps, and it stayed there: after
2,110 iterations and 3,458 buffers (+2.3% area) TNS was -5.2 ns, falling ever slower. The log
matched run x3's trial of the same step line for line, so the step is deterministic and the
figures repeat.

The tree database was written by the same step with the repair left out, and three analyses
were run on it with the flow's libraries, SDC and layer parasitics, on 3 or 4 threads beside
other work:

.. list-table::
   :header-rows: 1

   * - analysis
     - result
   * - the path to ``u_flush_queue.storage[11][19]/SI`` before repair
     - -63.7 ps at FF, -62.5 ps at SS. The input delay counts from the mean clock arrival of
       ``scan_clk`` (188 ps at FF), while the chain's first flop is clocked at 263 ps, from a
       leaf buffer 69 ps behind its driver
   * - ``repair_timing -hold`` alone, margin 0
     - the endpoint passed zero within its first 20 iterations; worst -8.1 ps and TNS -2.8 ns
       after 1,650 iterations, 1,276 buffers (+1.2%), and still converging when stopped
   * - ``repair_timing -hold`` alone, margin 12, with and without the SDC's cut of hold into
       the scan flops' D pins
     - 5,987 endpoints with the cut and 6,064 without; in the same time, 100 and 200 iterations,
       then 170 and 340, so the cut (one exception naming over 12,000 pins) made each step
       about three times slower
   * - the same without the SDC's cut, to 1,260 iterations
     - 1,303 buffers (+1.2%), TNS -6.4 ns; the worst endpoint stuck at -25.9 ps on
       ``u_fence.fab_fence_seq[3]/D``, a capture path between the two trees on ``scan_clk``
       that freeze-4 also could not mend. The D pin's hold check holds only with SE low, so
       sign-off's shift mode, with ``scan_en`` at 1, does not time it
   * - the same with RVT loaded and not loaded
     - equal iteration rates (180 iterations in 105 s each), so the RVT libraries do not slow
       the repair

The flow now repairs setup and hold in two calls, in the tree step and after global routing
(``flow/scripts/repair_split.tcl``), and the SDC no longer cuts hold into the D pins. The 77
endpoints that the cut removed are capture paths between the trees on ``scan_clk``; the repair
buffers those it can, and leaves those whose setup does not allow it.

The second stop: the hold repair's rate
---------------------------------------

With the two calls (commit b1590ce) the tree step's hold call found 6,012 endpoints under the
margin. It went through the first 1,410 iterations in about 9 minutes, with 3,408 buffers
(+2.3%), then slowed: 1,760 iterations at 17 minutes and 1,860 at 23, 18 iterations a minute,
with TNS at -9.3 ns and the worst endpoint the capture path above at -58.5 ps. The step was
stopped there.

Most of the endpoints are scan inputs fed straight from the previous flop of a chain, or from a
``scan_in`` port, on a leaf that is clocked earlier. A pass of the flow's own
(``flow/scripts/scan_hold.tcl``) now puts a chain of delay cells in front of each SI pin under
the margin before the resizer's hold call. Its first form (commit 5311399) used LVT ``BUFx2``,
as many as the corner that needs most calls for at 10 ps a buffer at FF and 19 ps at SS.

The analyses above, and a first trial of this pass on the same tree database (8 threads beside
the flow), read the libraries without the flow's dont-use list, so their resizer could take the
RVT hold cells and any Vt. The iteration rates compare like with like; the buffer counts of the
resizer in them do not stand for the flow's. The flow's own tree step then gave:

.. list-table::
   :header-rows: 1

   * - step (run freeze-5 at commit 5311399, tree step 11 minutes)
     - result
   * - setup repair
     - 8 buffers, 58 cells resized, 121 s
   * - the pass
     - 4,223 of 12,052 scan inputs under 12 ps, 6,897 ``BUFx2`` (the ``scan_in[12]`` path from
       -60.8 to +21.5 ps at FF with eight of them, 10.3 ps each, in the trial)
   * - the resizer's hold call
     - 1,793 endpoints under the margin, 4,248 buffers in 126 s, worst hold +12.0 ps; most of
       its buffers sit on the input-port paths into ``u_ingress`` (``fab_data`` into
       ``skid_data``), whose registers are clocked up to 62 ps after the mean arrival that the
       port budgets count from
   * - hold buffers at the tree (``scripts/hold_buffers.py`` on ``4_1_cts.odb``)
     - 11,145 ``BUFx2``, 812.5 um2, 8.67% of 9,374.3 um2: over the 8% limit
   * - global route (setup then hold, in two calls)
     - no overflow; setup 171 endpoints, 42 buffers, 351 s; hold 552 endpoints, 561 buffers,
       427 s

The pass now uses the kit's RVT hold cells. In front of the same scan input they add, in ps at
FF and SS: ``HB4xp67`` 49.5 and 104, ``HB3xp67`` 27.3 and 54.4, ``HB2xp67`` 20.3 and 37.8,
``HB1xp67`` 12.1 and 23.5, against 10.0 and 17 for ``BUFx2``; ``HB4xp67`` gives about 3.5 times
the delay of ``BUFx2`` for its area (0.102 against 0.073 um2). The platform bars every ``*xp*``
cell from synthesis and repair, to ease congestion; the pass names them itself.

The run at commit 5311399 went on through global routing, with no overflow, and was stopped as
detailed routing began, once the tree step of the next commit had shown 6.55% of hold cells
(run freeze-6, which took over this run's synthesis, floorplan and placement).
