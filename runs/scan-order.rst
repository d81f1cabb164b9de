Scan chains ordered after the clock tree (run scan-order)
=========================================================

The 16 scan chains of ``wcb`` are stitched by location after global placement, before any clock
tree exists. Each QN-to-SI hop has only clock-to-Q and a short wire, so a hop whose capture flop is
clocked later than its launch flop misses hold. On release 1.0, 4,223 of the 12,052 scan inputs
were under the 12 ps margin after the tree and took 4,270 RVT hold cells. We now order each chain
again in the tree step, from the clock arrival of each flop's leaf, with
``flow/scripts/scan_order.tcl`` (``::wcb_scan_reorder``), called in ``cts_post.tcl`` right after
the parasitics are first estimated.

All figures below are from the tree-only database of the flow's current tree settings (the tree
as the flow builds it, macro and scan clock pins joined again, the flow's SDC, propagated clocks,
placement parasitics, no repair), at the ``fast`` and ``slow`` corners, with the 12 ps margin.

Cause
-----

The placement order crosses leaves on 7,542 of its 12,026 flop-to-flop hops. No hop inside one
leaf was under the margin (12.3 ps at worst, 18.7 ps on average at ``fast``), and every scan input
under the margin at ``slow`` was also under it at ``fast``. Hops between leaves failed even when
the capture leaf came first: of the hops to a leaf 0 to 4 ps earlier, 40% were under 12 ps at
``fast``, and it took about 20 ps of lead before none was. The 5% derate on the part of the two
clock paths that the leaves do not share makes the difference, since STA credits back only the
shared part. Taking the hold skew of a hop as late capture less early launch less the
early-to-late spread of the shared path, the scan-input slack at ``fast`` is 15.7 ps or more
(1st percentile) plus the negative of that skew, so that skew predicts which hops fail to within a
few picoseconds.

The placement list also leaves 28 of the 34 synchronizer first stages without their own second stage behind
them. ``scan_stitch.tcl`` matches first stages with a pattern that has no escapes before bus
brackets, and the database's names have them, so only the four reset synchronizers were paired (two bus second stages follow their first stage by chance),
and ``u_flush_queue.u_wr_gray_sync.q[1]`` sat in chain 14 while its first stage was in chain 15.
Release 1.0's list has the same 28. The stitch now matches the names without the escapes and
pairs all 34, and the reorder keeps the pairs.

Fix
---

The procedure traces each chain from ``scan_in[k]`` through SI, QN and the hop buffers to
``scan_out[k]`` and checks it against the placement's ``scan_chains.json`` (length, clock and
members). It takes the early and late clock latency of every scan flop at both corners from STA
and groups the flops by the net on their clock pin and their clock edge. Each synchronizer first
stage and its second stage become one unit, and a second stage found in another chain of its
domain changes places with the nearest flop of its first stage's chain, so every chain keeps its
length.

Each edge group (falling first) is split into windows of 15 um along its band, visited out on the
even windows and back on the odd ones, so that it ends near its pins. Inside a window every leaf
cluster is visited once, in the clock tree's order from the root, with each branch's latest
subtree first. Inside a cluster the nearest flop comes next. The old hop buffers go, every hop over
40 um gets a new ``BUFx4f_ASAP7_75t_L`` (``scan_hop_cts_<n>``) beside its driving flop, and the
list goes to ``4_scan_chains.json``. The report counts hops whose hold skew exceeds what the hops
inside a leaf leave over the margin (the 5th percentile, 15.4 ps at ``fast`` and 39.7 ps at
``slow``, so 3.4 ps and 27.7 ps of skew allowed) and the scan inputs under the margin::

  [INFO FLW-0978] Chain 10 on clk_fab: 768 flops in 148 leaf clusters, 101 hops to a later leaf, 66 scan inputs under the margin, scan wire 2914 um, hop buffers 3.
  [INFO FLW-0979] Scan chains reordered: 1151 hops to a later leaf, 561 scan inputs under the margin, scan wire 38829 um, 49 hop buffers in place of 10, 0 other nets removed.

The later-leaf count is conservative: it flags 455 of the 458 failing hops among about 1,040 on the
30 um variant.

Variants
--------

Each variant was applied to the same database and measured with STA. Hold cells are what
``::wcb_scan_hold_buffers 12 4`` would insert; the area includes the hop buffers. Wire is the
Manhattan length of every hop, port hops included.

.. list-table:: Variants on the flow's tree (12 ps margin)
   :header-rows: 1

   * - order
     - SI under 12 ps, fast / slow
     - SI under 6 ps, fast / slow
     - hold cells
     - hold cells and hop buffers
     - scan wire
     - hops over 40 um
   * - placement (before)
     - 4,224 / 918
     - 2,361 / 574
     - 4,271
     - 290.2 um2
     - 26,405 um
     - 12
   * - arrival sort over the whole band
     - 446 / 17
     - 137 / 4
     - 447
     - 96.7 um2
     - 85,037 um
     - 597
   * - arrival sort, 30 um windows
     - 686 / 31
     - 238 / 7
     - 688
     - 53.6 um2
     - 43,027 um
     - 99
   * - arrival sort, 15 um windows
     - 755 / 48
     - 307 / 17
     - 759
     - 53.2 um2
     - 39,325 um
     - 47
   * - nearest cluster that meets the skew, 30 um windows
     - 521 / 95
     - 262 / 56
     - 534
     - 46.9 um2
     - 41,648 um
     - 94
   * - tree order, 10 um windows
     - 655 / 88
     - 313 / 51
     - 659
     - 47.8 um2
     - 37,240 um
     - 39
   * - **tree order, 15 um windows (chosen)**
     - **561 / 57**
     - **242 / 31**
     - **565**
     - **42.2 um2**
     - **38,829 um**
     - **49**
   * - tree order, 20 um windows
     - 526 / 48
     - 219 / 28
     - 530
     - 43.6 um2
     - 39,530 um
     - 84
   * - tree order, 30 um windows
     - 460 / 36
     - 164 / 19
     - 462
     - 39.9 um2
     - 41,639 um
     - 94
   * - tree order, 45 um windows
     - 384 / 23
     - 128 / 16
     - 386
     - 35.2 um2
     - 44,224 um
     - 95
   * - tree order, 60 um windows
     - 375 / 18
     - 122 / 12
     - 377
     - 37.2 um2
     - 45,603 um
     - 119
   * - tree order, 30 um, earliest flop first and latest last in a cluster
     - 339 / 26
     - 120 / 11
     - 341
     - 34.7 um2
     - 49,884 um
     - 113

The tree's order beats the arrival sort at every window width because consecutive clusters share
most of their clock path. Wider windows save hold cells, but at about 27 um of scan wire for each
cell from 15 to 30 um, and that wire sits on functional QN nets (0.17 fF/um, against 0.34 fF at the
input of an ``HB1xp67``). The area of hold cells and hop buffers changes by only a few um2 between
widths, so we took 15 um, half the tree's cluster diameter. A single pass in each direction, in
place of out and back, changed nothing (41,700 against 41,639 um at 30 um).

Chosen order, before and after
------------------------------

.. list-table:: Scan inputs on the flow's tree, before any repair
   :header-rows: 1

   * - figure
     - placement order
     - reordered
   * - SI under 12 ps, fast / slow
     - 4,224 / 918
     - 561 / 57
   * - SI under 6 ps, fast / slow
     - 2,361 / 574
     - 242 / 31
   * - worst SI hold slack, fast / slow
     - -60.8 / -55.7 ps
     - -56.1 / -61.7 ps
   * - scan hold cells at 12 ps (``FLW-0962``)
     - 4,270 (inserted)
     - 565 (inserted)
   * - scan hold cells at 6 ps (plan)
     - 2,386
     - 244
   * - scan wire
     - 26,405 um
     - 38,829 um
   * - hop buffers (hops over 40 um)
     - 10
     - 49
   * - max slew and capacitance violators
     - 0
     - 0

The two worst scan inputs are the first flops of chains 2 and 12, which have no falling-edge flop
and so start on a rising-edge flop fed from ``scan_in`` (-57.1 and -46.5 ps at ``fast``). The tree's
order puts the latest cluster of the first window first, which is the worst choice for that port
hop.

The rest of the tree step (setup repair, the scan hold pass, detailed placement, hold repair,
detailed placement and ``check_placement``) was run on the same database with and without the
reorder. Both ended at 0 ps of setup slack and +12.00 ps of hold slack, and placement was legal.

.. list-table:: Hold cells after the whole repair of the tree step
   :header-rows: 1

   * - cells
     - placement order
     - reordered
   * - ``hold_scan<N>``
     - 4,270
     - 565
   * - ``hold<N>`` (resizer)
     - 4,160
     - 4,121
   * - hop buffers
     - 10
     - 49
   * - area of all of them
     - 593.4 um2
     - 342.6 um2

On the tree with buffers every 40 um (``CTS_BUF_DISTANCE=40``) the same order took the scan inputs
under 12 ps from 4,374 to 583 (587 hold cells), against 826 for the arrival sort and 479 for 30 um
windows, with 38,796 um of scan wire.

Checks
------

``scan_shift_sim.py`` on a netlist written right after the reorder, with ``4_scan_chains.json``::

  scan_shift_sim: PASS, 16 chains of 690 to 768 flops (12052 in all), 1600 shift cycles, every bit out as shifted in and every flop in its place

With the placement's ``scan_chains.json`` it fails (32 faults), as it must. ``check_floorplan.py``
on the reordered database gives ``12052 flops in chains, 0 faults``, synchronizer and edge order
included, and a check of the list finds every first stage followed by its own second stage. Run
again on its own result, the procedure writes the same list. It stops with ``FLW-0975`` on a list
whose chain 3 is one flop short, with ``FLW-0974`` on a list that gives chain 13 the wrong clock,
and with ``FLW-0973`` on a chain broken in the database or carrying hold cells.

``scripts/check_floorplan.py`` now also follows a chain through hold cells, leaves fillers and
decaps out of the utilization, and fails where a synchronizer's first stage is not followed by its
own second stage, so it judges the tree's and the final database as well as the placed one. On
release 1.0's placed database it fails with 28 faults, one for each unpaired first stage, and on
run recover-1's placed and tree databases it passes (49.9% and 52.6%, 12,052 flops in chains,
0 faults). ``make signoff-scripts`` runs it on the final database.

Open points
-----------

* The scan wire grows by 12,400 um (47%), which adds about 2.1 pF on functional QN nets. From the
  Liberty tables, that is roughly what the 3,706 fewer hold cells saved in switching. The release
  run measures the power of the whole.
* The figures above are on estimated parasitics of release 1.0's placement. In the flow the scan
  inputs keep the 12 ps margin (``WCB_SCAN_HOLD_MARGIN``), because a step straight from QN to SI
  has no cell that the final ECO could swap for hold.
