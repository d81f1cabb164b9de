Recovery flow judged at global route (run recover-1)
====================================================

Before the release run of 1.1, the changed flow ran from synthesis to global route at commit
cd6f4e4 with the scan order of commit 72f3abd and the 12 ps scan margin, on 8 threads: the
fitted wire values, the stitch that pairs every synchronizer, the tree with BUFx6f leaves, buffers
every 40 um and no dummy loads, the scan chains ordered again after the tree, the power recovery
after setup repair, and repair margins of 6 ps for hold and 25 ps for setup. Placement was
unchanged in kind, and its checks passed (``check_floorplan``: 49.9% utilization, 12,052 flops in
chains, 0 faults).

The tree step took 653 s. The tree builder itself took 24 s, and the reorder reported::

  [INFO FLW-0977] Hold at fast: 15.3 ps at zero skew (10144 hops inside a leaf), so a hop may carry 3.3 ps of skew with the 12 ps margin.
  [INFO FLW-0979] Scan chains reordered: 1030 hops to a later leaf, 536 scan inputs under the margin, scan wire 39092 um, 48 hop buffers in place of 14, 0 other nets removed.
  [INFO FLW-0962] Scan hold: 536 of 12052 scan inputs under 12 ps, 538 cells (HB1xp67_ASAP7_75t_R 406 HB2xp67_ASAP7_75t_R 90 HB3xp67_ASAP7_75t_R 34 HB4xp67_ASAP7_75t_R 8).
  [INFO RSZ-0046] Found 1282 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2209 hold buffers.

Power recovery resized 166 cells. Global route took 554 s with no overflow (25.9% of the
resources used, 488,938 um of wire). Its setup repair ended at +25.05 ps against the 25 ps margin
and its hold repair added 79 buffers for +6.01 ps.

.. list-table:: After the tree, estimated parasitics (shift mode at SS for insertion)
   :header-rows: 1

   * - figure
     - release 1.0 (freeze-6 tree)
     - recover-1
   * - hold cells
     - 8,430 at the tree, 6.55%
     - 2,747, 2.27% of 8,583.1 um2
   * - ``clk_fab`` / ``clk_link`` insertion
     - 356.4 / 274.7 ps
     - 319.3 / 282.8 ps
   * - skew, ``clk_fab`` / ``clk_link``
     - 70.5 / 47.0 ps
     - 57.3 / 60.7 ps
   * - fabric port registers, func SS
     - spread 61.4 ps
     - spread 33.2 ps, up to 18.6 ps off the mean
   * - power at TT, workload activity: sequential, combinational, clock
     - 9.69, 7.67, 9.88 mW (27.24 mW)
     - 9.74, 7.29, 7.09 mW (24.12 mW)

The power is the ``report_power`` groups of the tree database with placement parasitics and the
activity of release 1.0's workload run. Read the same way, release 1.0's tree database gives
27.24 mW against sign-off's 27.92 mW on the routed one. The same step on recover-1 would give
about 24.8 mW against the 25.1 mW target, so the power target is close and rests on the routed
run. The release run of 1.1 (freeze-8) was
started from this state.
