Clock trees of the frozen RTL (runs freeze-1 and freeze-2)
==========================================================

Both runs are ``make final`` on the frozen RTL and the 180 x 120 um outline. freeze-1 (commit
a63c4fa) moves each clock mux to the centre of its registers. freeze-2 (commit bc72bcf) adds a
BUFx16f at each clock port and limits leaf clusters to 20 sinks within 30 um. Figures are from
``scripts/clock_tree.py`` on each run's tree database with estimated parasitics (insertion is the
midpoint of early and late arrival), and clock-pin slew at TT from OpenSTA on the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - full-1
     - freeze-1
     - freeze-2
   * - ``clk_fab`` insertion, func, SS (late)
     - 315.0 (341.8) ps
     - 312.3 (339.2) ps
     - 343.9 (372.8) ps
   * - ``clk_fab`` insertion, shift, SS
     - 399.2 ps
     - 398.6 ps
     - 405.5 ps
   * - ``clk_link`` insertion, func, SS
     - 233.3 ps
     - 235.9 ps
     - 261.9 ps
   * - worst skew in a domain (any corner, mode)
     - 54.4 ps
     - 59.9 ps
     - 55.3 ps
   * - worst clock-pin slew at TT
     - 63.7 ps
     - 80.0 ps
     - 31.2 ps
   * - hold buffers at the tree
     - 6,591 (5.5%)
     - 6,365 (5.3%)
     - 7,509 (6.2%)
   * - setup WNS / worst hold after repair
     - -0.74 / +4.57 ps
     - 0 / +3.61 ps
     - -0.93 / +4.43 ps

Moving the muxes changed almost nothing: the tree builder balances every branch to the deepest
one, so insertion is set by the depth of the tree, not by where it starts. freeze-1's worst
slew came from a leaf net of the gated data register in ``u_buffer_write`` that spanned 98 um
(the builder had chosen clusters of up to 50 um), 80 ps against the 60 ps that sign-off allows
at TT. The cluster limits of freeze-2 brought the worst slew down to 31 ps, but added a level to
the deepest branch, about 30 ps.

A shift-mode path at SS on the freeze-2 tree shows where the time goes::

    scan_clk (in)                              5.8
    clkbuf_port_scan_clk/Y          BUFx16f    24.3
    clkbuf_0_scan_clk_buffered/Y    BUFx16f    50.9
    clkbuf_1_0__f_scan_clk_buffered BUFx16f    21.5
    u_fab_clock_mux.u_mux/Y         AO22x2     45.1
    clkbuf_0_fab_clock/Y            BUFx16f    36.5
    delaybuf_36..38, 35_clk_fab     BUFx16f    88.3   (four delay buffers)
    clkbuf_2_1_0_fab_clock/Y        BUFx16f    28.6
    clkbuf_leaf_11_fab_clock/Y      BUFx16f    36.6
    u_merge.entries[9].fields_gate  ICGx2      26.5
    two levels below the gate       BUFx16f    60.6
    sink CLK                                   9.2    total 434 ps (late)

Two causes stand out. The tree builder treats the buffered ``scan_clk`` net, which has only the
two mux inputs as sinks, as a clock net of its own and builds two levels of buffers on it (72
ps), so shift mode is 62 ps later than functional mode. And the delay buffers show that the
branches are balanced to the deepest one, which runs through the ``u_buffer_write`` write gate:
one clock gate for 1,293 flops spread across the whole width. Run cts-3 tried the first fix: the clock-tree stage alone, on freeze-2's
placed database, with the two mux inputs taken off ``scan_clk`` while the trees are built and
joined again afterwards, as is done for the macro clock pins (committed after freeze-2)::

    func   SS clk_fab   insertion 344.0 ps  skew 48.6 ps  late 372.8 ps
    shift  SS clk_fab   insertion 369.1 ps  skew 56.4 ps  late 400.6 ps
    clock_tree: FAIL, insertion 369.1 ps (limit 350), skew 56.4 ps (limit 80), ...

Shift-mode insertion fell by 36 ps, to 19 ps over the limit. The deepest branch is still the
write gate of ``u_buffer_write``. Splitting it by lane is an RTL change with this record as its
reason, and it is not made yet. Three attempts (centred muxes, port buffers and clusters, the
scan clock held off the tree) have not met the insertion limit in shift mode, so it stays on
the pending list with its best figure, 369.1 ps.
