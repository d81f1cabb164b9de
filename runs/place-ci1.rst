Placement on the trial outline (run ci-1)
=========================================

``.ci/run`` on a clean clone of commit d7ba322: synthesis, floorplan on the trial outline of
172.8 x 115.2 um, power grid, scan swap and stitch, global and detailed placement, the flow's
own checks in each mode, ``signoff run --early`` and the floorplan check. It took 23 minutes.
Run ci-2, the same script on commit 5adb807 (documents and the pending list changed since),
passed in 22 minutes with identical synthesis and placement figures.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells, standard-cell area
     - 46,284 cells, 6,747 um2
   * - placed instances
     - 50,620 (47,499 standard cells, 3,111 taps, 10 macros)
   * - utilization (cells, taps and macros over the core)
     - 53%
   * - flops in scan chains
     - 12,051 in 16 chains
   * - SS setup, ``clk_link`` / ``clk_fab`` / ``scan_clk``
     - +25.4 / +15.6 / +135.1 ps
   * - crossing bounds (``set_max_delay``)
     - -9.3 ps, 3 paths
   * - early sign-off
     - sdc, constrained, exceptions and taps pass (52,482 timed endpoints)

The tool's lines::

    path group         WNS (ps)     TNS (ps)    failing
    clk_link               25.4          0.0          0
    clk_fab                15.6          0.0          0
    scan_clk              135.1          0.0          0
    path delay             -9.3        -16.5          3

The worst ``clk_link`` path runs from the order-table macro's read data through the sequence
increment into the L2 word, as planned: 240 ps of macro clock-to-data and about 590 ps of
logic. The three crossing paths run from the slot-return FIFO's storage flops through the read
mux into the free list's next-slot register. Their bound is one ``clk_fab`` period with clock
latency ignored. Timing repair after the clock tree met every setup bound in a trial tree run
outside the committed flow, but they stay listed as open until a committed run shows it.

Earlier placements on this outline went through several floorplan iterations (macro row
position, keep-outs and pin channels). Those runs were not kept as records because each was
superseded before it decided anything beyond the floorplan script that is now committed.

The floorplan check was also run on a copy of this database with ``u_buffer_data_3`` turned
from MX to R0. It failed as it must, with ``FAIL macro u_buffer_data_3.u_macro is R0, planned
MX`` and the rows that then entered the macro's keep-out (exit code 1).

The end-of-placement check (``flow/scripts/check_place.tcl``) was run on this database with a
copy of ``func.sdc`` that adds a false path from a port that does not exist. It failed as it
must: ``[WARNING FLW-0950] ... gave 2 warnings`` and ``[ERROR FLW-0960] 1 faults at the end of
placement``, and make stopped with exit code 2.
