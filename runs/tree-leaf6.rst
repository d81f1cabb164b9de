Clock-tree buffer sizes from the measured clock power (run tree-leaf6)
======================================================================

Release 1.0's trees are built of BUFx16f SLVT buffers only. The census of release 1.0 (run
census-r10) puts 9.75 mW of the 27.9 mW of standard-cell power in the clock trees, and 6.45 mW of
that in the 1,100 leaf buffers, which drive about 11 clock pins each. A leaf that drives 11 pins
over a 30 um cluster needs nothing like a BUFx16f, so we rebuilt the tree from release 1.0's
placement with smaller leaves and measured each tree before any repair: insertion and skew with
``scripts/clock_tree.py`` (estimated parasitics, both modes, three corners) and power at TT with
the workload's activity (the activity of release 1.0's netlist run, read as a SAIF, which
``make ir-place`` reads too).

The tree builder takes ``-sink_clustering_buffer`` for the leaves and ``-root_buf`` for the root,
and picks the trunk from ``-buf_list``. None of these has an ORFS variable, so the flow now passes
its own ``CTS_ARGS`` (``flow/config.mk``), which repeats the flow's other settings.

.. list-table:: Trees on release 1.0's placement, before repair (shift mode at SS unless named)
   :header-rows: 1

   * - tree
     - ``clk_fab`` insertion
     - ``clk_fab`` skew
     - ``clk_link`` insertion
     - clock power at TT
     - own check
   * - release 1.0's settings
     - 356.4 ps
     - 70.5 ps
     - 274.7 ps
     - 9.88 mW
     - FAIL (insertion)
   * - buffers every 40 um (run tree-bd40)
     - 334.6 ps
     - 65.8 ps
     - 274.5 ps
     - 9.82 mW
     - PASS
   * - every 40 um, BUFx6f leaves
     - 345.9 ps
     - 68.1 ps
     - 287.6 ps
     - 7.59 mW
     - PASS
   * - the same with the fitted wire values (run correlation-r10)
     - 346.2 ps
     - 70.4 ps
     - 268.0 ps
     - 7.49 mW
     - PASS
   * - the same without the builder's dummy loads
     - 324.7 ps
     - 62.9 ps
     - 280.5 ps
     - 7.08 mW
     - PASS
   * - the same with BUFx4f leaves
     - 345.3 ps
     - 71.7 ps
     - 283.4 ps
     - 6.78 mW
     - PASS
   * - BUFx6f leaves of up to 30 sinks, no dummy loads
     - 319.4 ps
     - 57.8 ps
     - 268.9 ps
     - 6.89 mW
     - PASS

The BUFx6f leaves save 2.3 mW at TT, almost all of it internal power of the leaf buffers
(6.0 mW of internal power in the clock group falls to 3.9 mW), and cost 11 ps of insertion, which
leaves 3.8 ps to the 350 ps limit on estimates. Routed, release 1.0's tree read 22 ps less than
on estimates. The clock power figure is the clock group of ``report_power`` on the tree database
with placement parasitics. The same reading on release 1.0's tree gives 9.88 mW against
sign-off's 9.75 mW on the routed database.

The tree builder balances leaves by hanging dummy loads on the lighter ones: 664 inverters on
release 1.0, from INVx1 to CKINVDCx20. Each one adds load to a leaf net that is already the
slowest part of its branch, and the balancing they buy is undone by the smaller BUFx6f leaves.
Without them (``-dont_use_dummy_load``) the tree has 1,372 cells in place of 2,069, insertion
falls by 22 ps, skew by 7.5 ps and clock power by 0.4 mW. The fabric port registers spread a
little wider (57.7 ps against 55.4 ps).

BUFx4f leaves save another 0.3 mW but give back 20.6 ps of insertion, which leaves 4.7 ps to the
limit on estimates, so the flow keeps BUFx6f. Leaf clusters of up to 30 sinks in place of 20, with
BUFx6f leaves, give 1,328 tree cells, 0.19 mW less, 5.3 ps less insertion and 5.1 ps less skew,
with the worst clock pin at 36.8 ps at TT. That trial came after the release run of 1.1 had
started, so the flow's setting is still the row with BUFx6f leaves and no dummy loads, and the
larger clusters are the next change to the tree. The figures were measured on release 1.0's
placement, so the routed figures of the release run decide.
