Detailed routing of the frozen design (run freeze-2)
====================================================

``make final`` on commit bc72bcf, in one pass from synthesis: 75 minutes to the end of global
routing, then detailed routing on 8 threads. Global routing had no overflow (freeze-1, the same
settings: 44% use of M2, 41% of M3, 26% of M4, 12% of M5 and M6, 1.4% of M7). The router's
markers after each pass::

    [INFO DRT-0199]   Number of violations = 19750.
    [INFO DRT-0199]   Number of violations = 2902.
    [INFO DRT-0199]   Number of violations = 2169.
    [INFO DRT-0199]   Number of violations = 119.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 1.
    Viol/Layer          M3
    Metal Spacing        1

One M3 spacing marker was left after the seventh pass. The router's stubborn-tile passes, about
five minutes each, cleared it after 135 minutes of detailed routing in all::

    [INFO DRT-0199]   Number of violations = 0.

Wire length was 364,863 um after the seventh pass, of it 148,860 on M3, 83,248 on M4 and 2,107
on M7. The flow then filled, extracted and wrote the final database. The project's own checks on
it (run by hand, not yet by ``make signoff``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - hold buffers
     - PASS, 8,026 of 585.1 um2, 6.63% of 8,827.3 um2 (limit 8%)
   * - SLVT share, utilization
     - PASS, 9.0% of 57,894 cells; 48.2% at the floorplan, 53.8% final
   * - M7 reservation
     - PASS, 937 of 2,813 M7 tracks in x 60 to 120 um, 0 shapes on them (detailed routes)
   * - scan shift simulation of the final netlist
     - PASS, 16 chains of 690 to 769 flops (12,052 in all), every bit out as shifted in and every flop in its place
   * - four-state simulation of the final netlist
     - PASS, none of 5 control outputs unknown from 3 cycles after the reset

The flow's extracted report (``6_final_corners.rpt``, the flow SDC with both modes' paths, each
corner's SPEF read on its own)::

    Corner slow  clk_fab  u_merge.entries[27].bytes_gate.u_icg/ENA   -12.83 (VIOLATED)
    Corner slow  clk_link u_order.l2_lines[13]$_DFF_P_/D              16.00 (MET)
    Corner fast  hold clk_fab  u_merge.entries[15].entry_core[1]/SI   -1.10 (VIOLATED)
    Corner fast  hold scan_clk link_data[34] (output)                -3.18 (VIOLATED)
    tns max -71.43
    wns max -12.83

Setup lost 13 ps from global route to extraction on a clock-gate enable, and two hold paths at
FF are 1 to 3 ps short. They are left for a scripted ECO stage on the routed database. GDS, the
clock-tree script with the SPEF and the whole sign-off run were not finished before the working
session ended.

Sign-off on the final database
------------------------------

``signoff run --only placement,macros,grid,routing`` passed every item on the final database; the
only failure was that their pending rows were stale, and the rows are removed. ``--only
size,structure,crossings`` passed size (46,627 synthesized cells) but could not read the final
netlist::

    ERROR: Cannot add cell `\u_flush_select.age[120]' because a signal with the same name was
    already created

OpenROAD gave an instance the name of a net, so every check that reads the final netlist
(gatesim, equiv, rtl, structure, crossings) fails until the flow renames such instances before
it writes the netlist. ``scripts/clock_tree.py`` with the extracted SPEF gave 334.8 ps of
insertion in functional mode and 385.2 ps in shift mode at SS (skew 58.3 ps, port registers
18.9 ps off the mean), on the tree from before the scan clock was held off the tree builder.
