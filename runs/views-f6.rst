Hand-off views of freeze-6 (run views-f6)
=========================================

These views were replaced by those of run views-f7 (*Hand-off views of freeze-7 with early and
late timing views (run views-f7)*), which add an early and a late Liberty view per corner.

The views of release 1.0 were built from freeze-6's results by ``make views FLOW_THREADS=2`` in a
second worktree of the same commit, whose build folder held a copy of freeze-6's, so that the GDS
merge that ``final`` repeats on every call did not run under freeze-6's own checks. Make found
every stage up to date, and the target took 16 minutes::

    check_views: PASS, the views agree with wcb.odb (7 read)

What ``scripts/check_views.py`` read, and how:

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - result
   * - ``wcb.lef``
     - OpenROAD, against the database
     - 1,376 pins; M7 obstructed on 339 of the 2,813 tracks over the die, exactly those under the
       block's M7 metal, which is the check's rule. Its band figure is still the middle third
       (x = 60 to 120 um, 937 tracks), of which 58 lie under the narrow straps that the current
       grid runs across the band; the grid script's band (x = 56.864 to 123.136 um) is not
       reported
   * - ``wcb.gds``
     - KLayout
     - top cell ``wcb``, 180 x 120 um, 1,376 labels and 1,407 pin shapes on the ports
   * - ``wcb_ss.lib``, ``wcb_tt.lib``, ``wcb_ff.lib``
     - OpenSTA, one corner a session
     - 1,376 pins, 1,338 with arcs; ``fab_valid`` setup and hold 19.8 / 166.7 ps at SS, -12.8 /
       140.5 ps at TT, -34.2 / 134.3 ps at FF; ``fab_ready`` out 441.2 to 448.4 ps at SS
   * - ``wcb.v``, ``wcb.spef``
     - OpenSTA
     - read with the SS libraries
   * - ``wcb_func.sdc``
     - OpenSTA, on the netlist and SPEF
     - every name matched; SS 4.7 ps setup, 25.2 ps hold, as sign-off
   * - ``wcb_shift.sdc``
     - OpenSTA, on the netlist and SPEF
     - every name matched; SS 747.3 ps setup and 25.2 ps hold, against sign-off's 754.3 ps

Open, as for freeze-3's views (*Hand-off views of freeze-3 (run views-f3)*): the Liberty models
give the latest clock-to-output for the earliest too, so hold at the top on the block's outputs
is optimistic by the spread between them (up to 20.6 ps on freeze-3); the models carry no OCV;
no top-level router has read the LEF. The check's band figure should follow the grid script's
band.
