Release 1.3 run (run freeze-11)
===============================

freeze-11 is release 1.3's run: the whole flow from synthesis to GDS on the patched design
(DRAIN and the link-reset mends, ``eco/drain.patch``), in a worktree beside the locked copies whose
``build/`` link pointed at an empty folder, on 12 threads. Synthesis to placement ran at commit
913ed56 and the clock tree to the final stage at 60553bb, which adds the reorder's handling of
repair buffers. No flow input changed in the later commits, so ``make signoff`` at the release
commit rebuilds the same database. Release 1.3 is that final stage's database. Two clock-leaf
ECOs on it (eco-clk1 at ba86f81 and 9c25548, eco-clk2 at dc3c4b6) were tried and are not part of
it.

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

All ten of the project's checks passed. The three causes:

- At 16 words the Gray read pointer's top bit equals the binary pointer's, and synthesis kept one
  flop for both, named ``rd_pointer[4]``. It is listed as a synchroniser source of its own.
- Routing and the deck are clean, and the pending rows of release 1.2's ECO corners failed because
  nothing fails under them. They are gone.
- The tree left two registers on trunk nets, ``u_egress.data_pending`` 60 um from the
  ``BUFx16f`` that drives ``clknet_1_0__leaf_link_clock_regs`` and ``u_ingress.req_line[22]`` on
  ``clknet_4_4__leaf_fab_clock_regs``. The trunk's far end has 98 to 130 ps of slew at TT, which
  only these two clock pins see. The tree builder connected them to those nets directly.

Clock-leaf ECOs
---------------

``eco/eco_clock_leaf.tcl`` gives each register on a trunk net a ``BUFx6f`` leaf buffer of its own
on the routed database, and ``eco/eco_route.py`` (release 1.2's held-net routing) routes the
changed nets and the nets over the new cells with every other net held. Both ran as a flow stage
after the final stage (``make eco`` at dc3c4b6).

.. list-table::
   :header-rows: 1

   * - run
     - leaf buffer placed
     - result
   * - eco-clk1
     - beside the register
     - 8 nets routed in 144 s with no router violation. The register's clock now took the
       trunk's far-end slew at the buffer's input, and the project's clock-tree check failed:
       ``skew 83.8 ps in clk_link func SS`` against 80
   * - eco-clk2
     - beside the trunk's driver
     - 10 nets routed in 158 s with no router violation; ``clk_link`` skew 55.9 ps at SS and every
       own check that ran passed. Sign-off's routing check found 12 corners under the corner
       spacing between the new wires and held ones, as in release 1.2's ECO::

           fail rules/Corner_Spacing/M2: 7 ... _32922_ and net6656 at 47.835 100.035 um, ...
           fail rules/Corner_Spacing/M3: 3 ...
           fail rules/Corner_Spacing/M4: 2 ... clknet_1_0__leaf_link_clock_regs and net7394 ...
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm'
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm'

A database with corner-spacing faults cannot be taped out, while the slew miss is on two clock
pins of a clean one, so release 1.3 stays at the final stage's database with the slew open
(``signoff/pending``). The leaf buffers belong in the tree stage, before routing: the next run
of the flow should give each lone register on a trunk net its own leaf there (about two hours
from the tree on).

Sign-off of release 1.3
-----------------------

``signoff run signoff/wcb_drain.toml --out build/signoff/wcb_drain -j 8 --record`` at 6216ff4, on
the final stage's database with the clock slew in ``signoff/pending``::

    PASS  crossings    7 of 7 items passed, 124 s
    PASS  slack        36 of 36 items passed, 323 s
    PASS  routing      6 of 6 items passed, 720 s
    PASS  drc          3 of 3 items passed, 799 s
    OPEN  clocks       11 of 13 items passed, 1394 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 107 s
    SIGNOFF OPEN wcb_drain (not signed off): 28 passed; open: clocks; not applicable: frozen,
        antenna, rebuilt, levels, record

``signoff run signoff/wcb_drain.toml --release --out build/signoff/release -j 6`` beside it (run
release-f11)::

    FAIL  clocks       11 of 13 items passed, 1309 s
    SIGNOFF FAIL wcb_drain (not signed off): 29 passed; failed: clocks; not applicable: frozen,
        antenna, rebuilt, levels

The project's ten checks ran in the first ``make signoff`` on the same database, and all passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (freeze-8)
     - release 1.3 (freeze-11)
   * - standard-cell power (``power_mw`` less ``macro_power_mw``)
     - 24.71 mW
     - 24.45 mW (goal 25.1)
   * - clock, sequential, combinational power
     - 7.07, 10.30, 7.34 mW
     - 7.15, 9.95, 7.35 mW
   * - standard-cell area
     - 8,594.1 um2
     - 8,829.6 um2 (goal 8,830)
   * - placed cells, hold cells
     - 57,786, 2,826
     - 58,600, 3,453
   * - setup SS / TT / FF, func
     - +9.7 / +179.0 / +227.6 ps
     - +5.3 / +182.2 / +239.1 ps
   * - setup SS / TT / FF, shift
     - +812.1 / +851.4 / +873.0 ps
     - +764.5 / +807.0 / +833.8 ps
   * - hold SS / TT / FF, func
     - +23.5 / +14.3 / +1.5 ps
     - +19.4 / +10.6 / +0.3 ps
   * - hold SS / TT / FF, shift
     - +23.5 / +13.6 / +1.1 ps
     - +19.5 / +10.7 / +0.3 ps
   * - insertion, skew (own check, SS)
     - 311.5 ps, 62.1 ps
     - 331.7 ps, 73.7 ps
   * - static IR drop, worst rail (sign-off)
     - 2.29%
     - 2.28%
   * - wire length
     - 385,332 um
     - 401,355 um

The views of this database were built on a copy of the build and read back (run views-f11:
``make views`` with 3 threads, ``check_views`` PASS with 7 views read).
