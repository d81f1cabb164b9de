Static drop with M7 straps across the band (run ir-grid)
========================================================

Run ir-f2 put the drop at 10.9% per rail, worst at the four macros in the middle third, which
had no M7 strap and so no path from M8 down to their straps. The new grid (the plan's power-grid
section) carries M7 pairs across the whole width, 0.288 um wide inside the reserved band and
0.544 um outside it. We judged it on freeze-3's database after the clock tree, before routing:
the supply wires were removed, the committed ``pdn.tcl`` and ``pdn_post.tcl`` built the new grid,
and OpenROAD's power-grid analysis ran at TT with placement parasitics, freeze-3's workload
activity from the final netlist (41.2 mW) and 1.5 mW per macro, fed over the M9 pins::

    [INFO FLW-0930] M7 band 56.864 to 123.136 um, 954 of 2813 tracks free, straps 6 to 11 narrow.
    Net VDD  Percentage drop  : 1.70 %
    Net VSS  Percentage drop  : 2.31 %

The layer resistances were those of the database (ohm per square): M1 1.27, M2 0.83, M5 0.46,
M6 0.38, M7 0.40, M8 0.34, M9 0.36. From M5 up they equal the kit's extraction rules at minimum
width, which sign-off uses. On M1 and M2 the platform's figures are about 2.3 and 1.6 times the
extraction rules', so this estimate is pessimistic there.

Worst node in 20 um tiles, percent of 0.7 V, north at the top:

.. list-table::
   :header-rows: 1

   * - rail
     - worst tiles
     - where
   * - VDD
     - 1.7, 1.6, 1.6
     - mask macro and the row of data macros
   * - VSS
     - 2.3, 2.3, 2.1
     - order table, mask macro, data macro 3

.. code-block:: text

    VSS   0.3  0.3  0.9  2.3  1.2  0.8  0.5  0.3  0.2
          0.3  0.4  0.7  1.8  1.1  1.6  0.6  0.4  0.1
          1.4  1.5  1.6  2.3  1.4  2.1  2.0  1.5  0.3
          0.5  0.6  1.0  2.1  1.0  1.1  0.6  0.4  0.3
          0.2  0.2  0.3  0.5  0.4  0.4  0.4  0.4  0.2
          0.2  0.2  0.3  0.4  0.4  0.5  0.3  0.2  0.2

Both rails are within the 2.5% aimed at before routing. A variant with extra M6 straps in the
macro grids left the macros' supply pins unconnected (PSM-0069) and was dropped. The regridding of
freeze-3's database was a one-off step in a scratch session. On freeze-4, whose floorplan builds
the new grid itself, the committed ``flow/scripts/power_ir.tcl`` ran on the placed database
(``3_place.odb``) with placement parasitics and the same activity file::

    Total power      : 5.42e-02 W
    Net VDD  Percentage drop  : 1.90 %
    Net VSS  Percentage drop  : 1.71 %

Power is higher there because the placed design has no clock tree and its new inverters have no
activity in freeze-3's file, so they take the default. ``make ir-place`` runs the same analysis
on the database after the clock tree.
