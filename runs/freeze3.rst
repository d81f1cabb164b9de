First whole sign-off from a clean checkout (run freeze-3)
=========================================================

freeze-3 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean worktree with an empty
``build/``, on the RTL with per-lane write gates. It ran from synthesis to GDS, then the whole
``signoff run`` in both modes at every corner, then the project's own checks. The flow settings
are those of freeze-2 with three changes: the scan swap names flops that synthesis left
unnamed with synthesis's own suffix, repair aims 10 ps beyond zero setup slack, and the final
stage runs the swap ECO on the extracted database. Detailed routing ran on 12 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 1 min
     - 46,444 cells (sign-off's count)
   * - floorplan, placement
     - 8 min
     - 47.7% effective utilization; setup at placement +21.9 ps ``clk_link``, -2.1 ps ``clk_fab`` (5 endpoints)
   * - clock trees
     - 23 min
     - setup 0 and hold +4.90 ps after repair
   * - global routing
     - 12 min
     - no overflow, 24.3% of the resources used (43.9% on M2, 40.3% on M3)
   * - detailed routing
     - 103 min
     - 19,795 markers after the first pass, 2,952, 2,112, 163, 33, then 1 for three passes, then 0
   * - final stage
     - 7 min
     - extracted setup -1.33 ps, one cell made SLVT, +20.54 ps; hold -5.31 ps left

The estimated clock trees, from ``scripts/clock_tree.py`` on the tree database, against run cts-3
on freeze-2's placement:

.. list-table::
   :header-rows: 1

   * - at SS
     - cts-3
     - freeze-3
   * - ``clk_fab`` insertion, func
     - 344.0 ps
     - 332.2 ps
   * - ``clk_fab`` insertion, shift
     - 369.1 ps
     - 357.2 ps
   * - ``clk_link`` insertion, func
     - \-
     - 277.1 ps
   * - worst skew in a domain
     - 56.4 ps
     - 69.4 ps
   * - port registers off the mean
     - 20.5 ps
     - 17.5 ps

The per-lane gates took 12 ps off the deepest branch, not enough for the 350 ps limit in shift
mode, and the ``wr_valid`` gate, still in front of the byte enables, address and mask registers
across the row, is now the deepest branch (review row R5-1).

First sign-off, and what it showed
----------------------------------

The first sign-off of this run failed routing, drc and lvs on thousands of markers that the
router had not reported (14,925 minimum-area markers on M2, 13,430 via enclosures, 11 wires
missing from the GDS). Sign-off's own note named the cause::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The swap ECO had extracted parasitics in the final stage's own session, ahead of the point
where that stage writes the final database, and so removed the router's patch wires. The ECO
now extracts in a separate OpenROAD session on the same database and reads the SPEF back. On
this run's database the final DEF then kept its 97,892 patch shapes (3 before), with the same
timing. The same sign-off also found the shift-mode bound on the resets too tight
(-416 ps at SS): ``set_max_delay`` counts from the pin's input delay, which is 40% of the scan
period, so the bound is now one scan period. Both were mended and only the final stage and
sign-off were run again.

Sign-off
--------

::

    SIGNOFF OPEN wcb (not signed off): 21 passed; open: gatesim, rtl, power, ir, slack, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - SS
     - TT
     - FF
   * - setup, func
     - +17.7 ps
     - +131.6 ps
     - +193.4 ps
   * - setup, shift
     - +797.9 ps
     - +836.8 ps
     - +858.8 ps
   * - hold, func
     - +8.5 ps
     - +5.5 ps
     - -5.3 ps
   * - hold, shift
     - +8.5 ps
     - +5.6 ps
     - -5.3 ps
   * - mean clock arrival, ``clk_fab`` func / ``clk_link`` func / ``scan_clk`` shift
     - 293 / 218 / 295 ps
     - 228 / 168 / 232 ps
     - 194 / 142 / 198 ps

Placement, size, structure, grid, design, crossings, parasitics, macros, corners, LVS, coverage,
bench, equivalence, DRC (no marker outside the rules that stock blocks break too), routing (no
marker), mutants, clocks (clock-pin slew 48.7 ps), constraints and SDC pass. What is open:

- ``slack``: hold at FF, -5.3 ps from ``u_flush_select.fq_record[48]`` into the scan input of
  ``u_slots.free[10]``, 24 endpoints, 58 ps in all, in both modes. The flow repaired hold with 5 ps
  of margin on global-route estimates, and the swap ECO has no slower cell to offer, since the
  hold buffers are LVT already and RVT has no layout in the database.
- ``electrical``: the scan input of ``u_buffer_read.g_capture[0].word[4]`` sees 0.3239 ns of slew
  at SS against 0.32 ns, a long chain wire.
- ``gatesim``, ``power`` and ``ir``: every run fails on both netlists for the Verilator fault
  described in the record of run signoff-f2. The project's bench on the final netlist and its own
  power and drop analysis stand in (below).
- ``rtl``: 10,807 of 11,461 registers and 651 of 652 outputs differ from the RTL, although the
  netlist comes from the RTL in the tree, equivalence with the synthesized netlist passes and the
  bench passes on the final netlist. Not diagnosed. The flops keep the inverse of each register
  (QN-only flops, inverter on D), which the comparison may not match.

Own checks
----------

``make signoff`` then ran the project's own checks on the final database and netlist::

    clock_tree: PASS, insertion 342.4 ps (limit 350), skew 70.0 ps (limit 80), port registers 19.9 ps off the mean, no clock-path slew limit in the SDC, SPEF
    hold_buffers: PASS, 6431 hold buffers of 468.8 um2, 5.36% of 8738.7 um2 of standard cells (limit 8%)
    vt_share: PASS, SLVT 8.5% of 56313 cells (limit 32%)
    check_m7: PASS, 937 of 2813 M7 tracks in x 60.00 to 120.00 um, 0 shapes on them (detailed routes)
    scan_shift_sim: PASS, 16 chains of 690 to 768 flops (12052 in all), 1600 shift cycles, every bit out as shifted in and every flop in its place
    xprop_sim: PASS, none of 5 control outputs watched for 300 ns after a 20 ns reset, from 3 cycles after the pins rise was unknown
    bench_netlist: 48 of 48 runs pass on .../6_final.v (12 runs from 4 start states)
    ir_report: FAIL, worst 10.85% (limit 3.0%)   (open in signoff/pending)

Routed and extracted, the clock trees meet the insertion limit that the estimates had missed:
``clk_fab`` reaches 342.4 ps in shift mode and 322.1 ps in func at SS, 15 ps under freeze-3's
own estimate at the tree. Utilization went from 48.1% at the floorplan to 53.4%. Power at TT
from the workload's activity is 80.2 mW with the macros' Liberty power and 41.1 mW with the
specification's 1.5 mW a macro, and the static drop is 10.8% on each rail, as on freeze-2
(run ir-f2), so the grid, not the design's activity, sets it.

Not checked in this run: current density (ASAP7's LEF sets no limit), IR drop at SS and FF, and
the looped-back ``ahb_hready`` case of R4-8.
