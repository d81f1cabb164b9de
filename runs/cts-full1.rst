Clock tree on the frozen outline, clock muxes at the west edge (run full-1)
===========================================================================

``make final`` on commit 1e24270: the RTL before freeze, the 180 x 120 um outline and the
committed clock-tree stage (macro clock pins held off the tree and hung on the register trees
afterwards, SDC read again, setup and hold repair at SS and FF with 5 ps of hold margin). The run
reached the clock tree in 29 minutes. It was then stopped, because the flow settings changed
under it and ORFS, which follows its configuration file by date, began again from synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
   * - SS setup WNS, ``clk_link`` / ``clk_fab``
     - +0.5 / +18.3 ps
     - -0.74 ps (TNS -1.25 ps) after repair, -34.2 ps before
   * - crossing bounds (``set_max_delay``)
     - -15.2 ps, 2 paths
     - inside the WNS above (the tool reports one figure over all groups)
   * - worst hold slack (SS and FF)
     - \-
     - +4.57 ps after repair, -95.2 ps before
   * - hold buffers
     - \-
     - 6,591 (BUFx2, 480.5 um2, 5.5% of 8,733 um2)
   * - SLVT share, utilization
     - \-
     - 8.1% of 56,435 cells, 48.1% at the floorplan, 53.4% at the tree

The tool's lines::

    [INFO RSZ-0046] Found 2892 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6591 hold buffers.
    Took 1280 seconds: repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 100 -verbose
    tns max -1.25
    wns max -0.74
    worst slack min 4.57

Clock tree
----------

``scripts/clock_tree.py`` on the tree database with estimated parasitics (the midpoint of early
and late arrival, the late one beside it)::

    func   SS clk_fab   sinks 9989 (macro pins  9)  insertion 315.0 ps  skew 50.4 ps  late 341.8 ps
    func   SS clk_link  sinks 2082 (macro pins 11)  insertion 233.3 ps  skew 50.0 ps  late 255.6 ps
    shift  SS clk_fab   sinks 9989 (macro pins  9)  insertion 399.2 ps  skew 54.4 ps  late 432.4 ps
    shift  SS clk_link  sinks 2082 (macro pins 11)  insertion 322.9 ps  skew 53.9 ps  late 351.8 ps
    clock_tree: FAIL, insertion 399.2 ps (limit 350), skew 54.4 ps (limit 80), ...

Skew and the port-register windows (at most 25 ps off the mean arrival) were well inside their
limits, but insertion in shift mode was 49 ps over. The placer had put both clock muxes at the
west edge (x = 9 um), next to ``scan_clk``, ``test_mode`` and ``scan_en``, while ``clk_fab``
enters at the middle of the south edge and ``clk_link`` at the middle of the north edge. Each tree
therefore started at the west edge and had to reach sinks 170 um away, and ``clk_fab`` first
crossed 80 um of unbuffered wire to the mux.

Fix: after global placement each mux, with its select inverter, is moved to the centre of the
bounding box of the registers and macro clock pins that it clocks (``flow/scripts/clock_mux.tcl``),
at 89.4, 57.8 um for ``clk_fab`` and 81.6, 89.8 um for ``clk_link``. Run freeze-1 carries it.

Of the hold buffers, about 1,200 end at scan inputs (shift paths, which the flow SDC keeps timed
by leaving ``scan_en`` free), 660 at functional data pins and the rest on buffered and logic
paths into the macros and ports. 2,672 of them drive another hold buffer.
