Clock tree with buffers every 40 um (run tree-bd40)
===================================================

freeze-6's tree misses the 350 ps insertion limit in shift mode at SS on estimated parasitics
(356.4 ps on ``clk_fab``, ``scripts/clock_tree.py`` on the tree database). Its slowest branches
hang on a leaf buffer far from its driver: ``clkbuf_leaf_16_fab_clock_regs`` stands 70.6 um from
``clkbuf_4_7__f_fab_clock_regs``, which drives 14 leaves spread over 53 um in y, and the leaf
adds 69 ps at FF against 12 to 20 ps for the others. The same holds for
``clkbuf_leaf_9_fab_clock_regs``, 31 um from its driver and 58 ps at FF. That leaf clocks the
``fab_data`` port registers of ``u_ingress`` 62 ps after the mean arrival that the port budgets
count from, and most of the resizer's hold buffers at the tree sit on those input paths
(*Closure run with hold repaired in its own call (run freeze-5)*).

The trial rebuilt the tree from freeze-6's placement with ``CTS_BUF_DISTANCE = 40`` (the tree
builder's ``-distance_between_buffers``), everything else as in the flow, and stopped before
repair; ``scripts/clock_tree.py`` then measured it the same way (estimated parasitics, both
modes, three corners).

.. list-table::
   :header-rows: 1

   * - figure, shift mode at SS unless named
     - freeze-6 tree
     - buffers every 40 um
   * - ``clk_fab`` insertion
     - 356.4 ps
     - 334.6 ps
   * - ``clk_fab`` skew
     - 70.6 ps
     - 65.8 ps
   * - ``clk_link`` insertion
     - 274.7 ps
     - 274.5 ps
   * - ``clk_fab`` insertion, func
     - 339.0 ps
     - 315.2 ps
   * - port registers off their group's mean (fab, func SS)
     - 33.5 ps
     - 37.2 ps
   * - worst hold before repair (flow SDC, estimated)
     - -68.8 ps
     - -61.8 ps
   * - own check
     - FAIL (insertion)
     - PASS

The setting lives in ``flow/config.mk``, which the floorplan follows, so it takes a run from the
floorplan on. It was not put into freeze-6, whose figures are the release's.
