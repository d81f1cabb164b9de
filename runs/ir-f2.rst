Static drop on freeze-2's final database (run ir-f2)
===================================================

Sign-off's power and IR checks need the workload run on the final netlist, which Verilator 5.046
miscompiles (see the record of run signoff-f2). The project's own check stands in. The bench's
workload run on freeze-2's final netlist, in Verilator with its DFG pass off, gave the switching
activity as SAIF (``scripts/bench_netlist.py --saif``). ``flow/scripts/power_ir.tcl`` read it at
TT with the extracted parasitics, set each register-file macro to the specification's 1.5 mW,
and ran OpenROAD's power-grid analysis with the supplies fed over the M9 pins::

    Total                  7.13e-02   8.60e-03   1.51e-03   8.14e-02 100.0%   (report_power, macros from Liberty)
    Net              : VDD
    Total power      : 4.23e-02 W          (macros at 1.5 mW)
    Worstcase IR drop: 7.60e-02 V
    Percentage drop  : 10.86 %
    Net              : VSS
    Percentage drop  : 10.94 %

The drop is 3.6 times the limit. The worst node, in 20 um tiles of the 180 x 120 um block, shows
where it comes from (percent of 0.7 V, north at the top):

.. list-table::
   :header-rows: 0

   * - 0.2
     - 0.6
     - 3.9
     - 7.0
     - 5.8
     - 4.1
     - 1.1
     - 0.3
     - 0.2
   * - 0.4
     - 0.6
     - 4.7
     - 6.5
     - 9.1
     - 4.9
     - 1.5
     - 0.5
     - 0.2
   * - 1.4
     - 1.4
     - 5.2
     - 10.9
     - 9.9
     - 8.6
     - 1.9
     - 1.4
     - 0.5
   * - 0.4
     - 0.7
     - 3.8
     - 4.7
     - 7.1
     - 4.0
     - 1.3
     - 0.4
     - 0.4
   * - 0.1
     - 0.3
     - 1.2
     - 1.9
     - 2.0
     - 1.7
     - 0.6
     - 0.4
     - 0.3
   * - 0.1
     - 0.3
     - 1.3
     - 1.6
     - 1.6
     - 1.3
     - 0.5
     - 0.2
     - 0.3

The outer thirds stay under 1.5%. The middle third, where the M7 band is kept free of every
shape for the top-level link bundle, reaches 10.9%, worst at the mask macro
(``u_buffer_mask``, 75 um east, 73 um north). With no M7 strap there, current from the M8 and M9
mesh reaches the cells only along the M6 straps from the edges of the band, 30 um away, and
those straps are 0.288 um wide at a 5.4 um pitch. The flow's own report on the same database,
at SS with default activity and the macros' Liberty power, gave 5.3%.

The fix is in the grid, so it needs a new run from the floorplan: M6 straps in the middle third
several times stronger (wider and at half the pitch, where M6 carries about 12% of the signal
demand at global route), and the macros in that third with straps of their own to M6. M7 stays
free, as the reserved tracks require.

Not checked: the drop at SS and FF, and current density, which ASAP7's LEF does not limit.
