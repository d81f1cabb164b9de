Closure run with the scan-input hold pass on RVT hold cells (run freeze-6)
==========================================================================

freeze-6 is the flow of commit 39c2308 in its own worktree. Its ``build/`` took freeze-5's
synthesis, floorplan and placement (files and stage checksums, from commit 5311399, whose inputs
to those stages are the same), and ``make cts`` then rebuilt the clock tree, since its inputs had
changed. ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` went on from there: global route,
detailed route, the final stage with its swap ECO, the whole sign-off run in both modes and the
project's own checks.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - step (tree step 12 minutes, 12 threads)
     - result
   * - before repair (estimated)
     - setup -36.6 ps, TNS -0.30 ns; hold -68.8 ps
   * - setup repair
     - 8 buffers, 121 s
   * - scan-input hold pass
     - 4,223 of 12,052 scan inputs under 12 ps; 4,270 RVT hold cells: 2,732 ``HB1xp67``, 755
       ``HB2xp67``, 364 ``HB3xp67``, 419 ``HB4xp67``
   * - the resizer's hold call
     - 1,809 endpoints under the margin, 4,262 LVT ``BUFx2`` in 128 s; worst hold +11.7 ps
       after the last legalisation
   * - hold buffers (``scripts/hold_buffers.py`` on ``4_cts.odb``)
     - 8,532 cells, 599.7 um2, 6.55% of 9,161.5 um2 (limit 8%), against 8.67% with LVT
       buffers in the pass (freeze-5)

Global route
------------

No overflow (25.6% of the resources used, M2 45%, M3 43%, M7 1.8%). The repair after it, in two
calls, on global-route parasitics: setup 133 endpoints under the 10 ps margin, 42 buffers and 89
cells resized in 311 s, worst +10.1 ps; hold 509 endpoints, 455 LVT buffers in 301 s, worst
+12.0 ps. Hold buffers on ``5_1_grt.odb``: 8,987 cells, 632.8 um2, 6.88% of 9,198.7 um2.
Detailed routing started at 12:22 on 12 threads.

Detailed route
--------------

85 minutes on 12 threads, 28.8 GB at the peak: 0 violations after the last iteration (12,489
after the first, 2,180, 1,727, then 73), no antenna violation, 381,227 um of wire and 632,237
vias.
