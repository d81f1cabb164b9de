Release 1.3 slew ECO (runs slew-ratio and eco-slew2)
====================================================

freeze-12's final database failed sign-off's electrical check on one net, ``net6830``: 15 of its
20 loads read up to 0.372 ns of slew at SS against the Liberty limit of 0.32 ns
(*Release 1.3 run, tree to GDS (run freeze-12)*). The first slew ECO on it (eco-slew1) routed the block again from its own
wires and did not converge. These runs find why the estimates missed that net, and mend it with
the ECO stage that now belongs to the build (``make eco``, ``flow/scripts/eco_slew.tcl``).

Why the estimates missed it (run slew-ratio)
--------------------------------------------

Read on freeze-12's final database, the routed ``net6830`` carries 145 um of wire (10.5 on M2,
36.6 on M3, 56.9 on M4, 28.8 on M5, 12.1 on M6) and 235 vias (21 V1, 78 V2, 75 V3, 44 V4, 17 V5).
Its extracted resistance is 7.1 kohm in all, and 4.9 kohm lies between the driver and the
farthest loads. The estimation layers' values (``flow/scripts/layer_rc.tcl``, fitted on release
1.0's extraction) give the wire about 3.2 kohm, and the vias about 4 kohm at 17 to 18 ohm each:
the per-micron values hold for this net, and its 235 vias make up more than half of its
resistance. Its far loads sit at x = 55 to 68 um, where the detailed router took the net in short
steps between M2 and M6.

The same loads compared over the block: the timer's slew at every load over 120 ps, on
global-route parasitics (freeze-12's global-route database, routed again globally with the
stage's settings) and on freeze-12's extraction, both at the worse of the two corners, 20,452
loads in both lists:

.. list-table::
   :header-rows: 1

   * - loads over 150 ps extracted
     - extracted over global-route slew
   * - median
     - 1.04
   * - 95th percentile
     - 1.26
   * - 99th percentile
     - 1.48
   * - ``net6830``'s 15 far loads
     - 1.78 to 1.84
   * - highest elsewhere (a neighbouring net, same rows)
     - 1.72 (259 ps extracted)

So a margin on the estimates that would have caught ``net6830`` must buffer every net above 176
ps on global-route parasitics. Tried on freeze-12's global-route database (``repair_design
-slew_margin 45`` with global-route parasitics), that inserted 252 buffers on 131 nets and resized
112 cells, 28.7 um2 in all, more than the 26.3 um2 that the area goal leaves. The mend is therefore
made where the extracted figures are known: on the routed database.

The ECO stage (run eco-slew2)
-----------------------------

``flow/scripts/eco_slew.tcl`` reads the final database with its extracted parasitics at both
corners and takes the loads over their slew limit from the timer's own report; with none, the
database goes on unchanged. Each net with such loads gets a ``BUFx4f`` at their centre, which then
drives them, and the new cell is legalized with every other cell held. Then every wire is removed
and the block is routed as the route stage routes it: pin access, global routing with the stage's
settings, filler, and the detailed router from the new guides. The final stage (its swaps for
timing on the new extraction, the reports and the GDS) runs on the result. ``make signoff``, the
project's own checks and ``make views`` read the ECO's results.

eco-slew1 had kept the old wires and let the router take them up: over 1,100 violations at each
pass and a stop on DRT-1231 after 71 minutes. A path report through the new buffer (``report_checks
-through``) ran over eight minutes without ending before the second start; the stage now reads the
worst slack at the buffer's output pin instead.

eco-slew2 ran ``make eco FLOW_THREADS=12`` at 37f1497 on freeze-12's build, from 08:11 to 10:11
(two hours). Its log, in the order of the stage::

    Loads over their slew limit on extracted parasitics: 15
    net6830: buffer eco_slew_buf_012861 at 59.2 44.7 um drives 15 of its loads
    eco_slew_buf_012861 placed at 59.8 44.8 um
    eco_slew_buf_012861: slack through it, setup 399.6 ps, hold 200.3 ps
    Wires removed from 59928 nets

Global routing: no overflow, 508,447 um (freeze-12's route stage: 508,623 um). The detailed
router, on 12 threads (peak 32.6 GB), took 1 h 44 min against freeze-12's 92 minutes:

.. list-table::
   :header-rows: 1

   * - pass
     - eco-slew2
     - freeze-12
   * - 0
     - 20,161
     - 20,888
   * - 1
     - 3,352
     - 3,105
   * - 2
     - 2,353
     - 2,465
   * - 3
     - 85
     - 79
   * - 4
     - 21
     - 2
   * - 5
     - 21
     - 2
   * - 6 (stubborn tiles)
     - 0
     - 0

The 21 left after the fifth pass were 12 metal spacing, 4 end-of-line keep-out, 3 shorts and 2
end-of-line faults on M2 to M4; the sixth pass cleared them in 14 minutes.

The final stage's swaps for timing, on the new extraction and the flow's SDC::

    Extracted, before the ECO: setup -13.13 ps, hold -1.31 ps
    ... eight setup rounds, a cell made SLVT in each (two in one)
    Hold round 0: 2 cells made RVT, hold -0.15 ps
    Hold round 1: 0 cells made RVT, hold -0.15 ps
    Extracted, after the ECO: setup 1.44 ps, hold -0.15 ps, 11 cells swapped

On freeze-12's own routing the same stage had read +3.21 ps and +1.61 ps and swapped nothing: a
second routing of the whole block moves the worst paths by a few ps either way.

Sign-off of eco-slew2's first database (run signoff-e2a)
--------------------------------------------------------

``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_ARGS=--record`` at 37f1497 with
``signoff/pending`` empty::

    PASS  electrical   13 of 13 items passed, 164 s
    FAIL  slack        34 of 36 items passed, 165 s
        fail hold/func/FF: -5.1e-05 ns (at least 0), u_ingress.skid_data[459]$_DFF_P_/QN to
        u_regs.g_counter[3].counter[18]$_SDFF_PP0_/SI; 1 of 26622 endpoints miss
        fail hold/shift/FF: the same path
    SIGNOFF FAIL wcb_drain (not signed off): 28 passed; failed: slack; not applicable: frozen,
        antenna, rebuilt, levels, record

The slew is mended: electrical passes at every corner in both modes. The one miss is a scan hop
with no cell between the two flops, 0.05 ps short at FF, which the final stage's swaps cannot
reach since they slow logic cells only. All ten of the project's checks passed on this database
(clock tree 331.3 ps of insertion and 65.4 ps of skew on the final SPEF, hold cells 3,495 at
2.84%, SLVT 8.5%, M7 band 956 free, scan shift, xprop, floorplan, bench on the netlist 48 of 48,
static drop 2.24% at the worst). Its views were built and read back as well (``check_views``
PASS, 7 read), and are superseded by the next database's.

The ECO's final stage now has a stamp of its own and a script, ``flow/scripts/eco_final_pre.tcl``,
that runs the final stage's swaps and then, for each hold miss left, gives the launching flop the
next slower flavour of its layout where setup through its outputs has 15 ps to spare; a round that
would take setup below zero is undone. Its first run crashed in the timer (``sta::Path::prevArc``),
since a slack query between path reads made the path objects stale; the startpoints are now read
first.

The final stage again, and sign-off of release 1.3 (run signoff-e2b)
--------------------------------------------------------------------

``make eco FLOW_THREADS=12`` at 284e167 found the routing half's inputs unchanged and ran the
final stage alone (8 minutes)::

    Extracted, after the ECO: setup 1.44 ps, hold -0.15 ps, 11 cells swapped
      u_ingress.skid_data\[459\]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    Flop hold round 0: 1 flops slowed, setup 1.44 ps, hold 0.34 ps
    Extracted, after the flop swaps: setup 1.44 ps, hold 0.34 ps

``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_ARGS=--record`` at 284e167, with
``signoff/pending`` empty, in 26 minutes::

    PASS  electrical   13 of 13 items passed, 167 s
    PASS  slack        36 of 36 items passed, 169 s
    PASS  clocks       13 of 13 items passed, 1440 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 110 s
    SIGNOFF PASS wcb_drain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and every other check passed as well (lock, placement, size, structure, grid, design, crossings,
lvs, parasitics, corners, macros, power, routing, ir, equiv, coverage, bench, gatesim, drc, rtl,
mutants, exceptions, constrained, sdc). Its figures, against freeze-12's:

.. list-table::
   :header-rows: 1

   * - figure
     - freeze-12
     - eco-slew2
   * - setup, func, SS / TT / FF (ps)
     - +3.9 / +192.4 / +239.5
     - +2.1 / +171.0 / +216.1
   * - setup, shift, SS / TT / FF (ps)
     - +763.8 / +808.3 / +834.5
     - +760.5 / +804.0 / +830.6
   * - hold, both modes, SS / TT / FF (ps)
     - +23.4 / +12.0 / +1.8
     - +22.5 / +10.6 / +0.6
   * - worst slew, SS (ns, limit 0.32)
     - 0.372 (``net6830``)
     - 0.3047 (``place7694/A``)
   * - worst capacitance, FF (fF, limit 23.04)
     - 17.2
     - 17.1
   * - clock-pin slew, TT (ps, limit 60)
     - 46.4
     - 51.8
   * - port registers from the mean, SS (ps; ``clk_fab`` / ``clk_link``)
     - 29.6 / 26.1
     - 27.9 / 25.4
   * - insertion and skew (own check, final SPEF, ps)
     - 341.9, 69.3
     - 331.3, 65.4
   * - standard-cell area (um2, goal 8,830) and cell power (mW, goal 25.1)
     - 8,803.7, 24.46
     - 8,803.8, 24.46
   * - static drop, VDD / VSS (sign-off; own analysis)
     - 1.72% / 2.28%; 1.67% / 2.25%
     - 1.72% / 2.28%; 1.67% / 2.24%
   * - M7 tracks free, in the band / in all (own check)
     - 956 / 2,297
     - 956 / 2,321
   * - wire length (um)
     - 401,641
     - 401,502

The setup figures at TT and FF fell by about 20 ps: their worst path is now the read enable of a
data macro (``u_buffer_read.buf_ren`` to ``u_buffer_data_0.u_macro/ren_in``). All ten of the
project's checks passed in the same ``make signoff``: clock tree
(both), hold cells 3,495 at 2.84%, SLVT 8.5% of 58,646 cells, the M7 band, floorplan and scan,
scan shift (16 chains of 640 to 838 flops), xprop, the bench on the final netlist (48 of 48) and
static drop (2.24% at the worst).

Release bars and views
----------------------

``signoff run signoff/wcb_drain.toml --release`` on the same database, 10 threads, 21 minutes
(run release-e2)::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wcb_drain: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make views`` with 3 threads first failed its read-back (run views-e2a), since ``check_views``
read only the LVT and SLVT libraries and took the RVT flop as a black box::

    check_views: FAIL, 3 faults, first: wcb_func.sdc: 1 warnings reading the netlist, first:
        Warning 198: ... module SDFHx1_ASAP7_75t_R not found.

With the RVT libraries read too, the views were built again and read back (run views-e2)::

    wcb_func.sdc on wcb.v and wcb.spef: names all matched, worst slack at SS 1.4 ps setup and 22.5 ps hold
    wcb_shift.sdc on wcb.v and wcb.spef: names all matched, worst slack at SS 750.4 ps setup and 25.5 ps hold
    check_views: PASS, the views agree with wcb.odb (7 read)

Not run: the Murphi models (rumur is not installed on this machine; the models are unchanged).
