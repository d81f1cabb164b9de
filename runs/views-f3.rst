Hand-off views of freeze-3 (run views-f3)
=========================================

The hand-off views are the routed database, the GDS, the LEF abstract, the Liberty models of the
functional mode at SS, TT and FF, the final netlist with its SPEF, and the constraints of both
modes resolved against the final netlist. ``make views`` writes them into ``build/views`` and then
reads each one back with ``scripts/check_views.py``. The target had not been run at full size.
This run built the views from freeze-3's results, in a copy of the tree whose build folder held
those results with their stage checksums, so make found every stage up to date::

    make views FLOW_THREADS=2
    check_views: PASS, the views agree with wcb.odb (7 read)
    real    17m1.228s

Note that ``THREADS`` does not reach the flow, whose thread count is ``FLOW_THREADS``. The 17
minutes include what ``final`` repeats on every call: the three placement checks, which passed
again, and the GDS merge, which ORFS runs each time because its KLayout check is a phony
prerequisite. The merged GDS equals freeze-3's in every record but the library and cell
timestamps.

Abstract
--------

The LEF was written with ``write_abstract_lef -bloat_occupied_layers``, which puts one rectangle
over every layer that carries metal, M7 included. The top-level link bundle could then not pass
over the block at all. Without bloat the tool writes every shape, but it also writes the block's
M7 routing blockage over the band as an obstruction (``RECT 60 0 120 120`` on M7), which closes
the band just as well. ``flow/scripts/final_view_lef.tcl`` now drops the M7 routing blockages from
its session, writes both abstracts, and keeps the covered one with its M7 layer taken from the
exact one. M1 to M6 and the supply layers stay covered as a whole::

    [INFO FLW-0980] 167 M7 obstructions written to build/views/wcb.lef.

A track counts as obstructed when a wire on it would come within the M7 spacing of an
obstruction, and as taken by metal in the same way against the database's wires, vias and straps.

.. list-table::
   :header-rows: 1

   * - LEF
     - band tracks obstructed (of 937)
     - tracks obstructed on the die (of 2,813)
     - tracks taken by metal
   * - covered on every layer (before)
     - 937
     - 2,796
     - 318
   * - exact, blockage kept
     - 939 tracks obstructed with no metal under them
     - \-
     - 318
   * - covered, M7 exact, blockage dropped (now)
     - 0
     - 318
     - 318

The band here is the middle third of the width. In the next run the band takes narrow straps,
and the same script gives obstructions on those straps only, with free runs of tracks between them.

Timing views
------------

Each corner is written in a session of its own, with propagated clocks on the routed database and
its SPEF, from ``constraints/func.sdc`` with ``set_driving_cell`` turned into a no-op for that
session. The driving cell would otherwise be counted into every arc. At SS it added 7.8 to
9.6 ps to the clock insertions, 9.5 ps to the clock-to-output of ``link_data[0]`` and 3.7 ps to
the hold of ``fab_data[0]``:

.. list-table::
   :header-rows: 1

   * - arc at SS
     - with driving cell
     - without (the view)
     - flat timing
   * - ``clk_link`` latest insertion (rise)
     - 276.4 ps
     - 266.9 ps
     - 266.9 ps
   * - ``link_data[0]`` from ``clk_link`` at 1.44 fF (rise)
     - 305.1 ps
     - 295.6 ps
     - \-
   * - ``fab_data[0]`` hold to ``clk_fab`` (rise)
     - 173.0 ps
     - 169.3 ps
     - \-

``write_timing_model`` also lists VDD and VSS as signal inputs and writes the standard-cell area
(``area : 11031.128``) without its semicolon. The view script makes them supply pins with a
voltage map at the corner's voltage (0.63, 0.70 and 0.77 V), and gives the outline, 21,600 um2,
as the area.

The model was held to flat timing at SS in OpenSTA: the final netlist with its SPEF, propagated
clocks, no derate and no driving cell, input delay 0 and 10 fF on the outputs. Setup and hold at
the inputs agree within 0.1 ps. At the outputs the model keeps only the latest path, so its
earliest clock-to-output is up to 20.6 ps later than the netlist's.

.. list-table::
   :header-rows: 1

   * - port (ps from the clock edge)
     - model
     - flat
   * - ``fab_valid`` setup / hold
     - -74.4 / 196.1
     - -74.4 / 196.1
   * - ``ahb_hsel`` setup / hold
     - 69.6 / 133.6
     - 69.6 / 133.6
   * - ``link_credit`` setup / hold
     - -98.3 / 138.5
     - -98.3 / 138.5
   * - ``fab_ready`` earliest / latest
     - 424.5 / 427.1
     - 404.9 / 427.6
   * - ``ahb_hrdata[0]`` earliest / latest
     - 422.5 / 426.2
     - 401.9 / 428.2
   * - ``link_valid`` earliest / latest
     - 350.4 / 353.8
     - 335.9 / 355.6

Constraints
-----------

Each mode's constraints are resolved with both flow corners loaded, so that the registers named by
``-reference_pin`` sit near the mean clock arrival at SS and at FF. With SS alone the functional
SDC gave the same worst slacks as sign-off (17.7 ps setup, 8.5 ps hold). With both corners it
names another register for each clock and reads 18.3 ps of setup at SS.

Read back
---------

.. list-table::
   :header-rows: 1

   * - view
     - size
     - read in
     - result
   * - ``wcb.odb``
     - 107 MB
     - OpenROAD (odb)
     - the reference for the LEF and GDS
   * - ``wcb.lef``
     - 218 kB
     - OpenROAD ``read_lef`` on the kit's technology LEF
     - size 180 x 120 um, 1,376 pins equal to the ports in direction, use, layer and rectangle,
       VDD and VSS on M9 alone, every layer's metal obstructed, M7 obstructed on the 318 tracks
       that its metal takes and on no other, none of the 937 band tracks
   * - ``wcb.gds``
     - 81 MB
     - KLayout
     - one top cell ``wcb``, 180 x 120 um, 1,376 labels each on its port's pin, 1,407 pin shapes
       equal to the ports' rectangles
   * - ``wcb_ss.lib``, ``wcb_tt.lib``, ``wcb_ff.lib``
     - 1.1 MB each
     - OpenSTA, alone and as the only cell of a top-level netlist
     - 1,376 pins with VDD and VSS as supply pins, 1,338 with arcs; the 36 signal ports without
       an arc are the three clocks, ``test_mode`` and ``scan_en`` (held by case analysis) and the
       31 inputs that nothing reads (``ahb_htrans[0]``, ``ahb_hwdata[31:8]``, ``fab_addr[5:0]``)
   * - ``wcb.v`` and ``wcb.spef``
     - 8.2 MB, 93 MB
     - OpenSTA, on the SS libraries
     - 1,374 ports, the SPEF read without a warning
   * - ``wcb_func.sdc``
     - 614 kB
     - OpenSTA, on the netlist and SPEF
     - no warning, nothing from ``check_timing``; SS 18.3 ps setup, 8.5 ps hold
   * - ``wcb_shift.sdc``
     - 595 kB
     - OpenSTA, on the netlist and SPEF
     - no warning, nothing from ``check_timing`` but the registers behind clock gates, which
       OpenSTA leaves untimed with ``scan_en`` held; SS 790.8 ps setup, 8.5 ps hold

The port timings through each model, from the check's output:

.. list-table::
   :header-rows: 1

   * - port (ps)
     - SS
     - TT
     - FF
   * - ``fab_valid`` setup / hold
     - -74.4 / 196.1
     - -77.1 / 160.8
     - -81.0 / 146.8
   * - ``link_credit`` setup / hold
     - -98.3 / 138.5
     - -86.5 / 113.1
     - -79.7 / 103.7
   * - ``link_valid`` earliest / latest
     - 350.4 / 353.8
     - 261.5 / 263.8
     - 213.6 / 215.0

The check was seen to fail on the covered abstract (``937 under an obstruction``), on a LEF with
``clk_fab`` moved by 64 nm, on an SDC with a reference register renamed and on one with an
unknown port. ``tests/test_layout_scripts.py`` keeps the case of M7 covered as a whole.

What was not read, and what stays open
--------------------------------------

- No top-level router has read the LEF, so routing over the band is shown by track counts only.
- The models carry no OCV and no dependence on the clock's slew, since they are written without
  derates and with an ideal edge at the clock pins. The top applies its own derates.
- The latest clock-to-output stands for the earliest too, which makes hold at the top up to
  20.6 ps optimistic on the block's outputs at SS. Until the models carry both, the top must keep
  that margin or time those paths flat.
- Only the SS model was held to flat timing. TT and FF were read and reported only.
- The shift SDC reads 790.8 ps of setup at SS against sign-off's 797.9 ps. The worst path is a
  half-cycle path into a falling-edge flop (``u_buffer_write.buf_wdata[394]``), and the gap was
  not diagnosed.
- ``report_lib_cell`` crashes OpenSTA on these models once it lists their arcs, so the check
  lists pins and arcs through OpenSTA's own objects.
- The GDS merge reads the cell LEFs through paths relative to the results folder. In a build
  folder moved after the flow ran, it wrote 134 ``creating dummy macro`` warnings until ORFS's
  ``do-klayout`` target renewed the technology file. A moved build needs that target before
  ``make views``.
