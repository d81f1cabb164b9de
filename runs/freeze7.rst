Release run from an empty build (run freeze-7)
==============================================

freeze-7 is release 1.0's run: one ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` at commit
597a2d5, in a worktree of that commit whose ``build/`` link pointed at an empty folder, so that
every stage from synthesis to the final stage, the whole sign-off run in both modes and the
project's own checks ran from the committed files alone. The flow's inputs are those of freeze-6
(commit 39c2308, *Closure run with the scan-input hold pass on RVT hold cells (run freeze-6)*),
which had taken freeze-5's synthesis, floorplan and placement instead of building them.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage (12 threads)
     - wall time
     - result
   * - synthesis to placement
     - 22 min
     - 51,598 synthesized cells by sign-off's count
   * - clock tree
     - 15 min
     - worst hold -68.8 ps before repair; 4,262 LVT hold buffers from the resizer, worst +11.7 ps,
       as freeze-6
   * - global route and its repair
     - 14 min
     - no overflow; setup repair 272 s (89 cells resized), hold repair 257 s (455 buffers)
   * - detailed route
     - 80 min
     - 0 violations after the last iteration; 381,227 um of wire, 632,237 vias
   * - final stage with the swap ECO, report and GDS
     - 12 min
     - extracted setup -18.75 ps before the ECO, +4.75 ps after 6 swaps to SLVT; hold 6.57 ps
   * - sign-off on 12 threads
     - 15 min
     - SIGNOFF PASS
   * - the project's own checks
     - 21 min
     - all 8 pass

From the empty folder to the end of ``make signoff``, which ended with status 0, took 2 hours
59 minutes (15:41 to 18:40).

The same database as freeze-6
-----------------------------

The final DEF (``6_final.def``), netlist (``6_final.v``) and SDC (``6_final.sdc``) of freeze-7 are
byte for byte those of freeze-6. The SPEF differs only in its ``*DATE`` line. The GDS has the same
size and differs in 996 bytes, all in the date fields of its library and structure records.
Sign-off's figures, written to ``runs/signoff.csv`` by ``--record``, are those of freeze-6 to the
last digit, and the file is unchanged. Every figure in *Closure run with the scan-input hold pass
on RVT hold cells (run freeze-6)* therefore holds for freeze-7.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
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
     - +6.1

The worst slew is 0.2575 ns, the worst capacitance 17.73 fF, and the static drop 1.72% on VDD and
2.31% on VSS.

Sign-off
--------

``signoff run signoff/wcb.toml --out build/signoff/wcb -j 12 --record``::

    PASS  slack        36 of 36 items passed, 139 s
    PASS  gatesim      24 of 24 items passed, 497 s
    PASS  sdc          22 of 22 items passed, 908 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wcb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check does not apply in a worktree outside the project's folder, where the locked
copies it compares against are not found. Run from the project's folder, ``signoff run
signoff/wcb.toml --only lock`` passes 2 of 2 items.

Own checks
----------

In the same ``make signoff``, on the final database, netlist and SPEF, each with the figures of
freeze-6:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``clock_tree``
     - PASS: insertion 334.5 ps (limit 350), skew 62.2 ps (limit 80), port registers at most
       36.2 ps off their group's mean (``fab``, FF)
   * - ``hold_buffers``
     - PASS: 8,987 cells, 632.8 um2, 6.88% of 9,198.7 um2 (limit 8%)
   * - ``slvt_share``
     - PASS: SLVT 7.8% of 64,732 cells (SLVT 5,057, LVT 55,405, RVT 4,270); utilization 48.9%
       at the floorplan, 55.6% final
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
     - PASS: 1.69% on VDD and 2.31% on VSS at TT, with the macros at 1.5 mW each (42.2 mW);
       81.2 mW in all with the macros at their own Liberty power

Release run
-----------

``signoff run signoff/wcb.toml --release --out build/signoff/release -j 8`` in the same worktree
after ``make signoff`` had ended (run release-f7, 18 minutes)::

    PASS  slack        36 of 36 items passed, 144 s
    PASS  gatesim      24 of 24 items passed, 814 s
    PASS  sdc          22 of 22 items passed, 1056 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS wcb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check does not apply here either, for the reason above.
