Closure run with the scan-input hold pass on RVT hold cells (run freeze-6)
==========================================================================

Release 1.0 was later rebuilt from an empty ``build/`` as run freeze-7, whose final database equals
this one (*Release run from an empty build (run freeze-7)*), and its release run is release-f7.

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

Final stage
-----------

The swap ECO on the extracted database (``6_report.log``)::

    Extracted, before the ECO: setup -18.75 ps, hold 6.57 ps
    Setup round 0: 3 cells made SLVT, setup -1.62 ps
    Setup round 1: 2 cells made SLVT, setup -0.12 ps
    Setup round 2: 1 cells made SLVT, setup 4.75 ps
    Extracted, after the ECO: setup 4.75 ps, hold 6.57 ps, 6 cells swapped

Setup lost 28.9 ps from the last estimate at global route (+10.1 ps) to extraction, and hold
5.5 ps of its 12 ps margin, against 10.2 ps on freeze-3.

Sign-off
--------

``signoff run`` of ``make signoff`` (``--record``) at commit 39c2308::

    SIGNOFF FAIL wcb (not signed off): 21 passed; failed: gatesim, rtl, power, ir, slack, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each of the six failed on its pending row alone, with every item of its own passing::

    FAIL  slack        36 of 37 items passed, 162 s
            fail pending/*: nothing fails under the pending row wcb:slack: remove the row

The rows were removed from ``signoff/pending`` (commit ac8f138, which changes no input of the
flow). The lock check is not applicable in a worktree outside the project's folder, where the
locked copies it compares against are not found. The figures, all from sign-off's report:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func (ps)
     - +4.7
     - +172.1
     - +227.4
   * - hold, func (ps)
     - +25.2
     - +15.3
     - +6.6
   * - setup, shift (ps)
     - +754.3
     - +804.2
     - +833.2
   * - hold, shift (ps)
     - +25.2
     - +15.3
     - +6.1 (output ``link_data[470]``)
   * - worst slew (ns, limit 0.32)
     - 0.2575
     - 0.1793
     - 0.1737
   * - worst capacitance (fF, limit 23.04)
     - 15.55
     - 16.41
     - 17.73

Other figures: port-register skew 32.1 ps on ``clk_fab`` (limit 62.5) and 9.3 ps on
``clk_link`` (limit 44.4) at SS, clock-pin slew 52.2 ps at TT (limit 60), static drop 1.72% on
VDD and 2.31% on VSS (limit 3%) with 1.5 mW for each macro, 97.0 mW of power in all with the
macros at their Liberty power (69.1 mW of it in the ten macros), 64,732 placed cells, 9,198.7 um2 of standard cells, 55.6% utilization,
381,228 um of wire, no DRC marker and LVS clean. gatesim, rtl, equiv, bench, coverage (99.6%
of lines, 98.8% of branches) and mutants (29 of 30, 20 of 20) pass.

Own checks
----------

In the same ``make signoff``, on the final database, netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``clock_tree``
     - PASS: insertion 334.5 ps (``clk_fab``, shift, SS; 328.8 ps in func), skew 62.2 ps, port
       registers at most 36.2 ps off their group's mean (``fab``, FF)
   * - ``hold_buffers``
     - PASS: 8,987 cells, 632.8 um2, 6.88% of 9,198.7 um2
   * - ``slvt_share``
     - PASS: SLVT 7.8% of 64,732 cells (LVT 55,405, RVT 4,270); utilization 48.9% at the
       floorplan, 55.6% final
   * - ``m7_reservation``
     - PASS: 2,416 of 2,813 M7 tracks free, in 55 runs
   * - ``scan_shift``
     - PASS: 16 chains of 690 to 768 flops (12,052), 1,600 shift cycles, every bit out as shifted
       in and every flop in its place
   * - ``xprop``
     - PASS: none of the 5 control outputs unknown from 3 cycles after the reset pins rise
   * - ``bench_netlist``
     - PASS: 48 of 48 runs on the final netlist (12 runs from 4 start states)
   * - ``ir_drop``
     - PASS: 1.69% on VDD and 2.31% on VSS at TT, with the macros at 1.5 mW each

``make signoff`` ended with status 1, from sign-off's verdict alone; every own check passed.

Release run
-----------

``signoff run signoff/wcb.toml --release --out build/signoff/release -j 8`` on freeze-6's database,
in a second worktree at commit ac8f138 whose build folder held a copy of freeze-6's (run
release-1.0, 24 minutes)::

    PASS  slack        36 of 36 items passed, 175 s
    PASS  gatesim      24 of 24 items passed, 927 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS wcb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable outside the project's folder; run from it,
``signoff run signoff/wcb.toml --only lock`` passes 2 of 2 items.

What was not done: the run did not start from an empty ``build/`` (see the top), so no single
``make signoff`` from a clean checkout has shown these figures end to end; freeze-3 is the last
run that did. What the reuse stands on: CI run ci-11 built synthesis to placement from an empty
``build/`` in a clean clone of commit 959aefe, and its placed database equals the one freeze-6
took over, in every instance's name, master, location and orientation and in every net's pins
(56,890 instances and 54,934 nets, the same digest of both lists). Its synthesized netlist
equals freeze-6's but for the source paths that Yosys writes into it.
