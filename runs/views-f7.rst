Hand-off views of freeze-7 with early and late timing views (run views-f7)
===========================================================================

We built the views of release 1.0 from freeze-7's final database with the ``views`` target as of
commit ff97559. That target adds an early and a late Liberty view per corner to the target of
release 1.0's commit (597a2d5) and changes no input of the flow. The run used a second worktree
of ff97559 whose build folder held a copy of freeze-7's results, and ``-o final`` kept make from
repeating the final stage's GDS merge on the copy. It took 12 minutes on 3 threads::

    make -o final views FLOW_THREADS=3
    check_views: PASS, the views agree with wcb.odb (7 read)

The figures below are this run's. Two earlier builds of the same target led to it. The first, on
a copy of freeze-6's results, stopped in ``scripts/view_ocv.py`` because at SS the model's
clock-to-output of ``link_header[28]`` lay 15.4 ps before the nominal arrival at the port. That
was over the script's 15 ps bound, which was meant only to catch a measurement of the wrong edge,
and such a measurement would be off by at least half a clock period (444 ps). The bound is now
50 ps. The second, at commit acc86ca on freeze-7, passed, but a review of the script found that
it kept one measurement per port, so both setup arcs of each reset (to ``clk_fab`` and to
``clk_link``) moved by the ``clk_link`` change. The script now keys each measurement by port and
clock, a test covers such a port, and this run rebuilt the views. The summaries did not change,
since the reset arcs were not among the extremes.

Timing views
------------

``write_timing_model`` ignores ``set_timing_derate``. On freeze-6 at FF, models written with the
derates, without them, and with early and late both at 0.95 were the same file. It also gives an
output one clock-to-output for its earliest and latest paths. On freeze-6's database at FF, the
nominal model of ``ahb_hrdata[5]`` gave 261.2 ps at 10 fF, where OpenSTA gives 239.6 ps for the
earliest arrival and 278.7 ps for the latest with the block's derates. For each corner,
``flow/scripts/final_view_ocv.tcl`` measured the slack at all 1,340 port arcs (1,338 ports, and
the two resets once for each clock) with and without the derates. ``scripts/view_ocv.py`` then
wrote the late and early views::

    SS
    view_ocv: PASS, 1338 ports, 1336 output tables, 2648 setup and hold values
      outputs: late minus model +16.8 to +36.7 ps, early minus model -51.8 to -21.9 ps; widest spread 81.3 ps at fab_fence_lines[2] cell_rise
      nominal arrival at the port minus model: +0.5 to +15.4 ps
      setup: derates move the constraint by +2.4 to +41.3 ps
      hold: derates move the constraint by +15.6 to +26.5 ps
    TT
      outputs: late minus model +12.6 to +27.5 ps, early minus model -40.1 to -16.1 ps; widest spread 63.0 ps at fab_fence_lines[2] cell_rise
      nominal arrival at the port minus model: +0.4 to +10.4 ps
      setup: derates move the constraint by +1.7 to +30.9 ps
      hold: derates move the constraint by +11.6 to +20.2 ps
    FF
      outputs: late minus model +10.3 to +23.1 ps, early minus model -34.1 to -13.3 ps; widest spread 53.4 ps at fab_fence_lines[2] cell_rise
      nominal arrival at the port minus model: +0.4 to +7.7 ps
      setup: derates move the constraint by +1.4 to +25.3 ps
      hold: derates move the constraint by +9.6 to +16.9 ps

At SS the setup arcs of ``rst_fab_n`` now move by 3.88 ps against ``clk_fab`` and by 3.45 ps
against ``clk_link``.

What ``scripts/check_views.py`` read, and how:

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - result
   * - ``wcb.lef``
     - OpenROAD, against the database
     - 1,376 pins. M7 is obstructed on 339 of the 2,813 tracks over the die, exactly those under
       the block's M7 metal. The band now comes from the database's M7 routing blockages
       (x = 56.864 to 123.136 um, 1,035 tracks, 79 of them under the straps), where views-f6
       reported the middle third
   * - ``wcb.gds``
     - KLayout
     - top cell ``wcb``, 180 x 120 um, 1,376 labels and 1,407 pin shapes on the ports
   * - ``wcb_ss.lib`` with ``wcb_ss_min.lib``, and so for TT and FF
     - OpenSTA, one corner a session, the late view as the ``-max`` library and the early view
       as the ``-min`` library, on a wrapper of the block
     - 1,376 pins, 1,338 with arcs. ``fab_ready`` is out at 399.0 to 471.7 ps at SS, 302.6 to
       353.2 ps at TT and 249.9 to 289.7 ps at FF (views-f6's nominal model gave 441.2 to
       448.4 ps at SS). ``fab_valid`` setup and hold are 47.3 / 188.4 ps at SS, 7.6 / 156.9 ps at
       TT and -17.6 / 147.9 ps at FF (views-f6: 19.8 / 166.7, -12.8 / 140.5 and -34.2 / 134.3 ps)
   * - ``wcb.v``, ``wcb.spef``
     - OpenSTA
     - read with the SS libraries
   * - ``wcb_func.sdc``
     - OpenSTA, on the netlist and SPEF
     - every name matched, SS 4.7 ps setup and 25.2 ps hold, as sign-off
   * - ``wcb_shift.sdc``
     - OpenSTA, on the netlist and SPEF
     - every name matched, SS 747.3 ps setup and 25.2 ps hold, against sign-off's 754.3 ps

The check's new fault, an output whose earliest arrival lies after its latest, was seen once on
freeze-6's FF views with the two files swapped (the early view read as ``-max`` and the late as
``-min``)::

    swapped_late.lib: fab_ready is out at 289.4 ps at the earliest, after the latest 250.2 ps
    check_views: FAIL, 3 faults, first: swapped_late.lib: fab_ready is out at 289.4 ps at the earliest, after the latest 250.2 ps

``scripts/view_ocv.py`` fails in ``tests/`` on a missing measurement, an earliest arrival after the
latest and an unconstrained port, and the same tests check the two arcs of a port related to two
clocks.

Not done: the views carry the block's flat 5% and 10% derates, not a statistical variation. The
output tables are exact at the 10 fF load only and keep the model's slope elsewhere, and the
clock-tree arcs stay nominal. No top-level router has read the LEF, and no top-level timing run
has read the views beside other blocks.
