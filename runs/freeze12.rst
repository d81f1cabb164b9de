Release 1.3 run, tree to GDS (run freeze-12)
============================================

freeze-12 builds release 1.3 again from the clock tree on, with the tree stage mended so that no
register is left on a trunk net of the tree. Synthesis to placement are freeze-11's (no input of
those stages has changed since): the build held a copy of freeze-11's ``build/``, dated after the
checkout, and the content stamps of the tree stage cleaned it and every later stage. The tree
stage ran at 357127f, global and detailed routing and the final stage at the same commit, on 12
threads. No flow input changed in the later commits, so ``make signoff`` at the release commit
rebuilds the same database.

The cause
---------

In freeze-11 the tree builder left two registers straight on trunk nets:
``u_egress.data_pending`` 66.2 um from the ``BUFx16f`` that drives
``clknet_1_0__leaf_link_clock_regs`` (13 tree buffers on the net) and ``u_ingress.req_line[22]``
44.0 um from the one that drives ``clknet_4_4__leaf_fab_clock_regs`` (7 tree buffers). A trunk's
far end has 98 to 130 ps of slew at TT, and sign-off's clocks check failed on those two clock pins
at 130.3 ps against 60. No other flop or latch hangs on a net that drives tree buffers. Clock
gates share 22 leaf and delay nets with one buffer each, and their clock pins pass the slew limit;
the stage leaves them where they are.

The tree stage (``flow/scripts/cts_post.tcl``, section Registers on trunk nets) now finds every
flop or latch clocked from a net that also drives a clock buffer or inverter, gives each a
``BUFx6f`` leaf of its own beside the trunk's driver, and stops (``FLW-0991``) if one is left.
This runs after the macro clock pins have found their leaves, so their choice is freeze-11's.
Run on freeze-11's tree database, the same search finds the two registers above; on freeze-12's it
finds none.

Tree variants
-------------

Each variant ran the tree stage and global routing from freeze-11's placed database, 12 threads.
The standard-cell area is the sum of the cells other than taps, decaps and fillers, which equals
sign-off's ``cell_area_um2`` on freeze-11 (8,829.65 um2); global routing's repair is the last to
add cells, so that stage's area is the final one.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - area after the tree
     - hold buffers, tree / global route
     - area after global route
   * - freeze-11
     - \-
     - 8,812.7 um2
     - 2,733 / 193
     - 8,829.65 um2
   * - cts-f12a
     - leaf buffers for trunk registers
     - 8,813.4 um2
     - 2,740 / 820
     - 8,876.0 um2
   * - cts-f12b
     - a, and power recovery on 20% of the paths in place of 10%
     - 8,784.2 um2
     - 2,740 / 795
     - 8,845.2 um2
   * - cts-f12c
     - b, and the port budgets' reference registers chosen on global-route parasitics
     - 8,786.7 um2
     - 2,774 / 193
     - 8,803.7 um2
   * - cts-f12d
     - b with recovery on 50% of the paths
     - 8,755.5 um2
     - 2,740 / 825
     - 8,818.6 um2

The leaf buffers alone put the area 46 um2 over the goal of 8,830 um2. They are two ``BUFx6f``
(0.29 um2); the rest came from global route's hold repair, which found 986 hold misses, nearly all
on the fabric input registers (``u_ingress.skid_data``), against 184 in freeze-11. The port
budgets count from a register nearest each clock's mean arrival, which the SDC picks once, after
the tree, and the written SDC keeps for the rest of the flow. In cts-f12a it picked
``u_buffer_write.data_f2[52]`` for ``scan_clk``, 1.7 ps before the mean on placement parasitics
and 11.3 ps before it on global-route parasitics (287.8 against 299.0 ps at SS), so every
shift-mode input looked 11 ps shorter at global route; freeze-11's choice was 1.1 ps after the
mean there. The tree stage now routes globally before it sources the SDC, so the reference
registers are picked on global-route parasitics, and global route then adds 193 hold buffers as in
freeze-11 (cts-f12c). Means at SS on global-route parasitics: ``clk_fab`` 299.7 ps, ``clk_link``
244.7 ps, ``scan_clk`` 303.7 ps.

Power recovery on 20% of the paths resized 357 cells against 180 and took no longer (the tree's
script 654 s against 651 s), and gave back 29.1 um2. cts-f12d shows that recovery alone (50%)
would have met the goal too, with 632 more hold buffers than needed. freeze-12 is cts-f12c.

At global route, cts-f12c repaired setup to +25.2 ps and hold to +6.01 ps on estimates, against
+25.66 and +6.01 ps in freeze-11, with no overflow. On placement parasitics at SS, the two moved
registers' clock pins read 38.4 and 23.5 ps of slew.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage (12 threads)
     - wall time
     - result
   * - clock tree (cts-f12c)
     - 12 min
     - 2 registers moved off trunk nets, 523 scan inputs under 12 ps (528 RVT hold cells), 2,774
       LVT hold buffers, setup and hold met on estimates
   * - global route and its repair
     - 9 min
     - no overflow; setup +25.2 ps and hold +6.01 ps on estimates, 193 hold buffers
   * - detailed route
     - 92 min
     - 20,888 violations after the first pass, 0 after the last; 401,641 um of wire, 627,389 vias;
       27.0 GB at the peak
   * - final stage with the swap ECO, report and GDS
     - 8 min
     - extracted setup +3.21 ps and hold +1.61 ps with the flow's SDC, nothing swapped

Sign-off of the final stage's database
--------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at eb73cae, with ``signoff/pending`` empty::

    PASS  clocks       13 of 13 items passed, 1324 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  electrical   7 of 13 items passed, 221 s
        fail slew/func/SS: 15 pins over; worst place6830/A 0.3718 ns (at most 0.32), _74650_/B1 0.371 ns
        (at most 0.32)
        ... the same 15 pins in both modes at TT (0.3613 ns) and FF (0.3671 ns)
    SIGNOFF FAIL wcb_drain (not signed off): 28 passed; failed: electrical; not applicable: frozen,
        antenna, rebuilt, levels, record

``--release`` on the same database gave SIGNOFF FAIL on electrical alone (29 passed). All ten of
the project's checks passed: clock tree 341.9 ps of insertion and 69.3 ps of skew on the final
SPEF, hold cells 3,495 (2.84%), SLVT 8.5%, the M7 band 956 of 1,035 tracks free, floorplan and
scan, scan shift, xprop, bench on the netlist 48 of 48, and power with static drop. The clock-pin
slew that freeze-11 failed now passes. Standard-cell area 8,803.7 um2 and power 24.46 mW meet the
goals; setup +3.9 ps at SS and hold +1.8 ps at FF.

The new miss is one net. ``net6830`` is driven by ``place6831`` (``BUFx5``, a buffer that
placement's repair put at x = 120 um) and has 20 loads, 15 of them 55 to 66 um away at x = 55 to
68 um. Its routing came to 145 um (37 um of it on M3) and 29.7 fF, and its far loads read 372 ps
against the Liberty limit of 320 ps, where placement parasitics gave 180 ps and global-route
parasitics 204 ps. In freeze-11 the same buffer stood in the same place, the net's routing came
to 143.5 um with more of it on M6 (23.0 um against 12.1 um) and less on M4, and it passed, since
the worst slew of that block was 304 ps. Nets whose estimates are worse
pass: about 40 pins read 250 to 272 ps on global-route parasitics. No estimate-based margin would
have singled out this net, so the last violation is mended on the routed database.

Slew ECO (eco-slew1)
--------------------

``flow/scripts/eco_slew.tcl`` as it stood at 5872159 (``make eco``) reads the final
database with its extracted parasitics at both corners, takes the loads over their slew limit from
the timer's own report, and gives each such net a ``BUFx4f`` beside those loads, which then drives
them. The new buffer is legalized with every other cell held, its nets are routed globally, the
rows are filled again, and the detailed router routes the block from its own wires and guides::

    Loads over their slew limit on extracted parasitics: 15
    net6830: buffer eco_slew_buf_012861 at 59.2 44.7 um drives 15 of its loads
    eco_slew_buf_012861 placed at 59.8 44.8 um

The first try stopped at the placement check, since ``insert_buffer`` appends a number to the
buffer's name and the script held the new buffer with the others; the script now finds it as the
loads' new driver. On the second, the detailed router rewrote every net, as in release 1.2's first
ECO (``runs/eco-drain.rst``, eco-1), and left 1,221 violations after its first pass and 1,173 after
its second, about 12 minutes each on 12 threads beside CI. At 90% of the third pass (1,164) it
stopped on a net that the ECO had not touched, 71 minutes after the start::

    [ERROR DRT-1231] Pin u_slot_return.storage\[29\]\[1\]$_DFFE_PP_/SI does not have access point

So the ECO was taken out of the build and the slew stood in ``signoff/pending``. The next ECO,
which routes the block again from new guides, is in *Release 1.3 slew ECO (runs slew-ratio and
eco-slew2)*.

What is left to try: the same ECO with the wires of the nets that the router names in DRT-1231
removed as well, or a route of the block from its guides alone, with every signal wire removed
first (the sign-off tool's notes, *closing*, section asap7 at 20,000 cells and more, give about 20
minutes for a 40-buffer ECO so), or buffering far clusters of loads by their geometry before
routing, in the tree stage (62 nets of the final database have 12 loads or more whose centre lies
40 um or more from their driver; ``net6830``'s lies 56 um from it).

Sign-off with the pending rows
------------------------------

With the six electrical rows in ``signoff/pending``, ``signoff run signoff/wcb_drain.toml --only
electrical`` on the same database reads the check as open (run elec-f12)::

    OPEN  electrical   7 of 13 items passed, 423 s
    SIGNOFF PARTIAL wcb_drain (not signed off): 0 passed; open: electrical; not run: ...

Views
-----

``make views`` on freeze-12's final database with 3 threads (run views-f12): ``check_views`` PASS,
the views agree with the database (7 read); on the views' netlist and SPEF, func at SS reads
+3.2 ps of setup and +23.4 ps of hold, and shift +753.7 ps and +23.6 ps.
