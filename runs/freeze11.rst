Release 1.3 run (run freeze-11)
===============================

freeze-11 is release 1.3's run: the whole flow from synthesis to GDS on the patched design
(DRAIN and the link-reset mends, ``eco/drain.patch``), in a worktree beside the locked copies whose
``build/`` link pointed at an empty folder, on 12 threads. Synthesis to placement ran at commit
913ed56, the clock tree to the final stage at 60553bb, which adds the reorder's handling of repair
buffers, and the clock-leaf ECO at 9c25548. No flow input of an earlier stage changed in the later
commits, so ``make signoff`` at the release commit rebuilds the same database. Sign-off and the
project's own checks ran twice, at 118a108 and at 9c25548.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage (12 threads)
     - wall time
     - result
   * - synthesis to placement
     - 16 min
     - 51,905 synthesized cells (Yosys), 51,895 by sign-off's count; 12,566 flops in 16 chains
   * - clock tree, first try
     - 5 min
     - stopped: ``[ERROR FLW-0973] Scan chain 12 passes through wire8182 (BUFx6f_ASAP7_75t_L).``
   * - clock tree
     - 10 min
     - 3 repair buffers of the old tail hop removed by the reorder, 522 scan inputs under 12 ps
       (527 RVT hold cells), 2,733 LVT hold buffers, setup and hold met on estimates
   * - global route and its repair
     - 8 min
     - no overflow; setup +25.66 ps and hold +6.01 ps on estimates, 193 hold buffers
   * - detailed route
     - 102 min
     - 20,478 violations after the first pass, 0 after the 7th iteration; 401,355 um of wire,
       627,925 vias; 26.8 GB at the peak
   * - final stage with the swap ECO, report and GDS
     - 6 min
     - extracted setup +4.54 ps and hold +0.22 ps with the flow's SDC, nothing swapped
   * - clock-leaf ECO, report and GDS
     - 10 min
     - 2 leaf buffers, 8 nets routed in 144 s with 0 violations; extracted setup +4.54 ps and
       hold +0.18 ps, nothing swapped

The first clock tree stopped in the scan reorder's trace. The last flop of chain 12 lies at x = 63
um, y = 20 um and its ``scan_out`` buffer at the west edge, 143 um away, and repair had buffered
that hop three times at placement (``wire8184``, ``wire8183``, ``wire8182``). The reorder accepted
only its own hop buffers there. It now takes repair's ``wire`` buffers on an old hop and removes
every buffer that the new order leaves without a load (``FLW-0989``: 3 removed). The stage was run
again from the placed database.

First sign-off
--------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at 118a108 on the final stage's database::

    FAIL  crossings    5 of 6 items passed, 394 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry: u_fence_completion.rd_pointer[4]
            (clk_fab) to u_fence_completion.u_rd_gray_sync.first_stage[4] (clk_link).
    FAIL  routing      6 of 8 items passed, 448 s
        fail pending/rules/Corner_Spacing/M2: nothing fails under the pending row ...: remove the row
    FAIL  drc          3 of 4 items passed, 786 s
        fail pending/rule/M2.S.6: nothing fails under the pending row ...: remove the row
    FAIL  clocks       11 of 13 items passed, 1166 s
        fail slew/func/TT: 130.28 ps (at most 60), u_egress.data_pending$_SDFF_PP0_/CLK; 2 of 12566 pins over
    SIGNOFF FAIL wcb_drain (not signed off): 25 passed; failed: crossings, routing, drc, clocks

Every one of the project's nine checks passed. The three causes:

- At 16 words the Gray read pointer's top bit equals the binary pointer's, and synthesis kept one
  flop for both, named ``rd_pointer[4]``. It is listed as a synchroniser source of its own.
- Routing and the deck are clean, and the pending rows of release 1.2's ECO corners failed because
  nothing fails under them. They are gone.
- The tree left two registers on trunk nets, ``u_egress.data_pending`` 60 um from the
  ``BUFx16f`` that drives ``clknet_1_0__leaf_link_clock_regs`` and ``u_ingress.req_line[22]`` on
  ``clknet_4_4__leaf_fab_clock_regs``. The trunk's far end has 98 to 130 ps of slew at TT, which
  only these two clock pins see. The clock-leaf ECO (``flow/scripts/eco_clock_leaf.tcl``) gives
  each of them a ``BUFx6f`` leaf buffer beside it on the routed database, and ``eco_route.py``
  routes the four changed nets and four nets over the new cells with every other net held.

The ECO runs as the flow's last stage (``make eco``), and sign-off, the own checks and the views
read its database. Running the tree again with the fix in the flow would have taken about two
hours more.

Second sign-off
---------------

SECOND_SIGNOFF
