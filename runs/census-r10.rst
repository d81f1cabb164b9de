Where release 1.0 spends power, area and hold cells (run census-r10)
====================================================================

Release 1.0 is freeze-7's routed database: 64,732 standard cells of 9,198.7 um2 around ten
register-file macros, with 8,987 hold cells (6.88% of the cell area). Before the power, area and
hold-cell recovery starts, we measured where that database spends each of them.
``scripts/recovery_census.py`` sorts every instance of sign-off's power table into a class, walks
both clock trees from their ports, follows every hold cell to the endpoints it serves and reads
the clock arrival of every register at SS in functional mode. It ran on 3 threads in about
70 seconds (1.7 GB at the peak), with its CSV tables written to a scratch folder::

    python3 scripts/recovery_census.py flow/results/asap7/wcb/base/6_final.odb \
        --spef flow/results/asap7/wcb/base/6_final.spef \
        --instances signoff/wcb/power/instances.tsv \
        --chains flow/results/asap7/wcb/base/scan_chains.json \
        --signoff-report signoff/wcb/report.json --threads 3 --out <scratch folder>

    recovery_census: PASS, 27.918 mW and 9198.7 um2 of standard cells, 81.997 mW in all, 8987 hold cells

Every table below is taken from the script's CSV files.

Files read
----------

The database, chain list and sign-off files are in release 1.0's build folder (the ``build/``
folder of run freeze-7). The constraints are the project's, and the Liberty and LEF files are
the kit's, in ``/opt/orfs/flow/platforms/asap7`` (``lib/NLDM`` and ``lef``).

.. list-table::
   :header-rows: 1

   * - file
     - what was taken from it
   * - ``flow/results/asap7/wcb/base/6_final.odb``
     - connectivity and cell locations
   * - ``flow/results/asap7/wcb/base/6_final.spef``
     - parasitics for the clock arrivals
   * - ``flow/results/asap7/wcb/base/scan_chains.json``
     - order of the 16 scan chains
   * - ``signoff/wcb/power/instances.tsv``
     - sign-off's power of each instance, func mode at TT with the sustained workload's activity
   * - ``signoff/wcb/report.json``
     - sign-off's cell area and power groups, for the cross-check
   * - ``constraints/func.sdc`` with ``wcb_base.sdc`` and ``wcb_func_ports.sdc``
     - functional mode for the arrivals
   * - ``asap7sc7p5t_{AO,OA,SIMPLE}_{LVT,SLVT}_SS_nldm_211120.lib.gz``,
       ``asap7sc7p5t_INVBUF_{LVT,SLVT,RVT}_SS_nldm_220122.lib.gz``,
       ``asap7sc7p5t_SEQ_{LVT,SLVT}_SS_nldm_220123.lib`` and ``fakeregfile_64x64.lib``
     - delays at SS
   * - ``asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef`` and ``fakeregfile_64x64.lef``
     - cell sizes (SIZE of each MACRO)

Power and area by class
-----------------------

The power is sign-off's, at TT in func mode with the sustained workload's activity. Taps, fillers
and decaps (79,658 cells) draw nothing and are left out of the areas. The clock tree holds every
cell on the clock nets from the ports to the register and macro clock pins: the port buffers,
the two clock muxes, the tree builder's buffers, the clock gates, the ``clkload`` dummy loads and
the ``clkbuf_macro`` buffers. Repair buffers are the resizer's ``place``, ``fanout``,
``load_slew``, ``rebuffer`` and ``wire`` cells, and port buffers include the scan ports' own.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - of cell area
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
     - of cell power
   * - macros
     - 10
     - 2,340.8
     - \-
     - 52.746
     - 0.043
     - 1.289
     - 54.079
     - \-
   * - sequential
     - 12,052
     - 4,393.0
     - 47.8%
     - 9.447
     - 0.752
     - 0.033
     - 10.233
     - 36.7%
   * - clock tree
     - 2,293
     - 581.6
     - 6.3%
     - 6.041
     - 3.584
     - 0.122
     - 9.746
     - 34.9%
   * - clock tree: buffer
     - 1,439
     - 461.6
     - 5.0%
     - 5.685
     - 3.282
     - 0.111
     - 9.078
     - 32.5%
   * - clock tree: clock gate
     - 165
     - 45.7
     - 0.5%
     - 0.110
     - 0.044
     - 0.006
     - 0.160
     - 0.6%
   * - clock tree: dummy load
     - 664
     - 70.2
     - 0.8%
     - 0.138
     - 0.000
     - 0.005
     - 0.143
     - 0.5%
   * - clock tree: macro clock buffer
     - 20
     - 2.9
     - 0.0%
     - 0.085
     - 0.242
     - 0.000
     - 0.328
     - 1.2%
   * - clock tree: mux
     - 2
     - 0.3
     - 0.0%
     - 0.003
     - 0.008
     - 0.000
     - 0.011
     - 0.0%
   * - clock tree: port buffer
     - 3
     - 1.0
     - 0.0%
     - 0.019
     - 0.008
     - 0.000
     - 0.027
     - 0.1%
   * - resizer hold cells
     - 4,717
     - 343.9
     - 3.7%
     - 0.776
     - 0.473
     - 0.004
     - 1.253
     - 4.5%
   * - scan hold cells
     - 4,270
     - 289.0
     - 3.1%
     - 0.096
     - 0.070
     - 0.000
     - 0.166
     - 0.6%
   * - scan hop buffers
     - 10
     - 1.2
     - 0.0%
     - 0.003
     - 0.009
     - 0.000
     - 0.012
     - 0.0%
   * - combinational
     - 41,390
     - 3,590.1
     - 39.0%
     - 2.394
     - 4.043
     - 0.071
     - 6.508
     - 23.3%
   * - combinational: logic
     - 36,634
     - 3,139.5
     - 34.1%
     - 1.871
     - 1.779
     - 0.062
     - 3.712
     - 13.3%
   * - combinational: port buffers
     - 1,340
     - 97.7
     - 1.1%
     - 0.207
     - 0.426
     - 0.001
     - 0.634
     - 2.3%
   * - combinational: repair buffers
     - 3,416
     - 352.9
     - 3.8%
     - 0.316
     - 1.838
     - 0.008
     - 2.161
     - 7.7%
   * - standard cells
     - 64,732
     - 9,198.7
     - 100%
     - 18.757
     - 8.932
     - 0.230
     - 27.918
     - 100%

The standard cells come to 27.918 mW and 9,198.7 um2, as sign-off's report has them (27.918 mW
over its clock, sequential and combinational groups, 9,198.71 um2 of cell area). Our clock-tree
class draws 9.746 mW, which is sign-off's clock group to the last digit.

Clock trees by level and size
-----------------------------

Level 1 is the port buffer, level 2 the clock mux. The scan clock's tree is its port buffer
alone, since both muxes are counted with their functional trees. Fanout counts every load of a
cell's output, dummy loads included. A leaf buffer drives at least one register or macro clock
pin, and the number in brackets is how many of them drive fewer than 5.

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - cells
     - dummy loads
     - fanout
     - clock pins driven
     - leaf buffers (under 5 pins)
     - area (um2)
     - power (mW)
   * - clk_fab
     - 1
     - 1 buffer
     - \-
     - 1 to 1
     - \-
     - \-
     - 0.3
     - 0.011
   * - clk_fab
     - 2
     - 1 mux
     - \-
     - 2 to 2
     - \-
     - \-
     - 0.1
     - 0.006
   * - clk_fab
     - 3
     - 2 buffers
     - \-
     - 1 to 3
     - \-
     - \-
     - 0.6
     - 0.026
   * - clk_fab
     - 4
     - 4 buffers
     - \-
     - 1 to 4
     - \-
     - \-
     - 1.3
     - 0.054
   * - clk_fab
     - 5
     - 8 buffers
     - 2
     - 1 to 4
     - \-
     - \-
     - 3.7
     - 0.093
   * - clk_fab
     - 6
     - 10 buffers, 3 clock gates
     - 1
     - 1 to 5
     - \-
     - \-
     - 4.6
     - 0.135
   * - clk_fab
     - 7
     - 25 buffers, 4 clock gates
     - 1
     - 1 to 8
     - \-
     - \-
     - 9.5
     - 0.293
   * - clk_fab
     - 8
     - 40 buffers, 32 clock gates
     - \-
     - 1 to 16
     - \-
     - \-
     - 21.7
     - 0.434
   * - clk_fab
     - 9
     - 126 buffers, 42 clock gates
     - 1
     - 1 to 21
     - 585
     - 54 (2)
     - 52.4
     - 0.867
   * - clk_fab
     - 10
     - 281 buffers, 34 clock gates
     - 38
     - 1 to 19
     - 2,320
     - 224 (5)
     - 103.5
     - 0.829
   * - clk_fab
     - 11
     - 286 buffers, 27 clock gates
     - 164
     - 1 to 22
     - 1,975
     - 237 (21)
     - 120.5
     - 0.710
   * - clk_fab
     - 12
     - 355 buffers, 9 macro clock buffers
     - 197
     - 1 to 21
     - 4,921
     - 328 (54)
     - 135.6
     - 3.563
   * - clk_fab
     - 13
     - 54 buffers
     - 87
     - 4 to 4
     - 189
     - 54 (54)
     - 24.1
     - 0.016
   * - clk_fab
     - 14
     - \-
     - 27
     - \-
     - \-
     - \-
     - 1.2
     - 0.000
   * - clk_link
     - 1
     - 1 buffer
     - \-
     - 1 to 1
     - \-
     - \-
     - 0.3
     - 0.014
   * - clk_link
     - 2
     - 1 mux
     - \-
     - 2 to 2
     - \-
     - \-
     - 0.1
     - 0.005
   * - clk_link
     - 3
     - 2 buffers
     - \-
     - 1 to 2
     - \-
     - \-
     - 0.6
     - 0.031
   * - clk_link
     - 4
     - 3 buffers
     - \-
     - 1 to 3
     - \-
     - \-
     - 1.0
     - 0.049
   * - clk_link
     - 5
     - 7 buffers
     - \-
     - 1 to 4
     - \-
     - \-
     - 2.2
     - 0.112
   * - clk_link
     - 6
     - 6 buffers, 10 clock gates
     - 1
     - 1 to 4
     - \-
     - \-
     - 4.8
     - 0.116
   * - clk_link
     - 7
     - 11 buffers, 13 clock gates
     - \-
     - 1 to 8
     - \-
     - \-
     - 7.1
     - 0.140
   * - clk_link
     - 8
     - 89 buffers
     - \-
     - 4 to 19
     - 622
     - 73 (3)
     - 28.5
     - 0.716
   * - clk_link
     - 9
     - 130 buffers, 11 macro clock buffers
     - 61
     - 1 to 21
     - 1,460
     - 130 (3)
     - 50.6
     - 1.502
   * - clk_link
     - 10
     - \-
     - 84
     - \-
     - \-
     - \-
     - 6.8
     - 0.021
   * - scan_clk
     - 1
     - 1 buffer
     - \-
     - 2 to 2
     - \-
     - \-
     - 0.3
     - 0.002

Every buffer in both trees is the same cell.

.. list-table::
   :header-rows: 1

   * - cell
     - role
     - cells
     - area (um2)
     - power (mW)
   * - BUFx16f_ASAP7_75t_SL
     - buffer
     - 1,442
     - 462.5
     - 9.105
   * - BUFx6f_ASAP7_75t_SL
     - macro clock buffer
     - 20
     - 2.9
     - 0.328
   * - ICGx2_ASAP7_75t_SL
     - clock gate
     - 165
     - 45.7
     - 0.160
   * - AO22x2_ASAP7_75t_SL
     - mux
     - 2
     - 0.3
     - 0.011
   * - 25 inverter and buffer cells
     - dummy load
     - 664
     - 70.2
     - 0.143

The dummy loads by level, with their cells (L and SL are LVT and SLVT):

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - dummy loads
     - area (um2)
     - cells
   * - clk_fab
     - 5
     - 2
     - 1.1
     - CKINVDCx20 L 2
   * - clk_fab
     - 6
     - 1
     - 0.6
     - CKINVDCx20 L 1
   * - clk_fab
     - 7
     - 1
     - 0.3
     - CKINVDCx6p67 L 1
   * - clk_fab
     - 9
     - 1
     - 0.3
     - CKINVDCx8 L 1
   * - clk_fab
     - 10
     - 38
     - 3.9
     - INVx1 L 16, INVx1 SL 3, INVx4 L 3, CKINVDCx5p33 L 2, CKINVDCx5p33 SL 2, INVx2 L 2, INVx4 SL 2, INVx5 L 2, INVx6 L 2, BUFx12f SL 1, CKINVDCx6p67 L 1, INVx3 SL 1, INVx8 SL 1
   * - clk_fab
     - 11
     - 164
     - 21.2
     - INVx5 L 36, INVx1 SL 18, INVx6 L 18, CKINVDCx5p33 SL 17, INVx4 SL 15, INVx3 SL 13, CKINVDCx5p33 L 11, INVx2 L 9, INVx8 SL 8, INVx1 L 7, INVx4 L 5, INVx5 SL 3, INVx8 L 2, CKINVDCx6p67 SL 1, INVx2 SL 1
   * - clk_fab
     - 12
     - 197
     - 20.4
     - INVx3 SL 35, INVx2 L 29, INVx4 SL 25, INVx5 L 24, INVx1 SL 23, INVx1 L 18, INVx6 L 16, CKINVDCx5p33 SL 7, INVx4 L 6, CKINVDCx20 L 3, CKINVDCx5p33 L 3, CKINVDCx9p33 L 2, INVx8 SL 2, BUFx16f SL 1, CKINVDCx16 L 1, CKINVDCx20 SL 1, INVx2 SL 1
   * - clk_fab
     - 13
     - 87
     - 6.8
     - INVx1 L 33, INVx3 SL 13, INVx2 L 10, INVx4 SL 9, INVx1 SL 6, INVx5 L 6, INVx6 L 3, CKINVDCx5p33 SL 2, INVx11 L 2, CKINVDCx5p33 L 1, CKINVDCx6p67 L 1, INVx8 SL 1
   * - clk_fab
     - 14
     - 27
     - 1.2
     - INVx1 L 27
   * - clk_link
     - 6
     - 1
     - 0.1
     - INVx4 L 1
   * - clk_link
     - 9
     - 61
     - 7.3
     - INVx4 SL 11, INVx1 L 8, INVx3 SL 8, INVx5 L 7, INVx2 L 6, CKINVDCx5p33 SL 5, INVx1 SL 5, INVx6 L 5, CKINVDCx5p33 L 3, CKINVDCx16 L 1, CKINVDCx8 L 1, INVx13 SL 1
   * - clk_link
     - 10
     - 84
     - 6.8
     - INVx3 SL 16, INVx2 L 14, INVx1 SL 12, INVx1 L 11, INVx5 L 11, INVx4 SL 10, INVx6 L 6, CKINVDCx5p33 SL 2, CKINVDCx5p33 L 1, INVx11 L 1

Of the 1,100 leaf buffers, 897 are on clk_fab and drive 11.1 clock pins on average, and 203
on clk_link with 10.2. Together they draw 6.45 mW, 4.21 mW of it internal. 142 leaves drive
fewer than 5 pins, and 124 of those are on the gated clocks of the AHB map entries
(``u_regs.g_map``), where one BUFx16f drives 2 to 4 flops.

Hold cells by the endpoints they serve
--------------------------------------

Each hold cell was followed forward through hold cells, buffers and logic to the timing
endpoints it reaches, and back to the start points whose paths pass it. A cell that reaches a D
pin serves a port input when an input port is among its start points, and an internal D pin
otherwise (by the unit of the flop). "Through logic" counts the cells that sit ahead of a gate
rather than on the endpoint's own net. No hold cell serves a macro pin or a reset.

.. list-table::
   :header-rows: 1

   * - endpoint class
     - resizer cells
     - scan cells
     - cells
     - area (um2)
     - power (mW)
     - through logic
     - also other endpoints
   * - scan inputs
     - 306
     - 4,270
     - 4,576
     - 311.3
     - 0.190
     - 0
     - 0
   * - scan inputs: other leaf (capture later)
     - 154
     - 2,634
     - 2,788
     - 201.2
     - 0.115
     - 0
     - 0
   * - scan inputs: other leaf (capture earlier)
     - 152
     - 1,632
     - 1,784
     - 109.7
     - 0.074
     - 0
     - 0
   * - scan inputs: scan_in port
     - 0
     - 4
     - 4
     - 0.4
     - 0.000
     - 0
     - 0
   * - port inputs
     - 3,416
     - 0
     - 3,416
     - 249.0
     - 1.147
     - 3,350
     - 0
   * - port inputs: fabric
     - 3,275
     - 0
     - 3,275
     - 238.7
     - 1.145
     - 3,242
     - 0
   * - port inputs: ahb
     - 138
     - 0
     - 138
     - 10.1
     - 0.000
     - 105
     - 0
   * - port inputs: link
     - 3
     - 0
     - 3
     - 0.2
     - 0.002
     - 3
     - 0
   * - internal D pins
     - 760
     - 0
     - 760
     - 55.4
     - 0.044
     - 559
     - 35
   * - internal D pins: u_fence
     - 430
     - 0
     - 430
     - 31.3
     - 0.003
     - 287
     - 1
   * - internal D pins: u_flush_queue
     - 139
     - 0
     - 139
     - 10.1
     - 0.019
     - 112
     - 9
   * - internal D pins: u_egress
     - 71
     - 0
     - 71
     - 5.2
     - 0.011
     - 71
     - 19
   * - internal D pins: u_slot_return
     - 52
     - 0
     - 52
     - 3.8
     - 0.003
     - 34
     - 3
   * - internal D pins: u_fence_completion
     - 34
     - 0
     - 34
     - 2.5
     - 0.000
     - 24
     - 0
   * - internal D pins: several units
     - 29
     - 0
     - 29
     - 2.1
     - 0.007
     - 29
     - 3
   * - internal D pins: u_buffer_write
     - 3
     - 0
     - 3
     - 0.2
     - 0.001
     - 0
     - 0
   * - internal D pins: u_buffer_read
     - 1
     - 0
     - 1
     - 0.1
     - 0.000
     - 1
     - 0
   * - internal D pins: u_order
     - 1
     - 0
     - 1
     - 0.1
     - 0.000
     - 1
     - 0
   * - macro input pins
     - 0
     - 0
     - 0
     - 0.0
     - 0.000
     - 0
     - 0
   * - others
     - 235
     - 0
     - 235
     - 17.1
     - 0.039
     - 214
     - 0
   * - others: output ports link_data
     - 230
     - 0
     - 230
     - 16.8
     - 0.038
     - 211
     - 0
   * - others: output ports scan_out
     - 2
     - 0
     - 2
     - 0.1
     - 0.001
     - 0
     - 0
   * - others: output ports link_header
     - 2
     - 0
     - 2
     - 0.1
     - 0.000
     - 2
     - 0
   * - others: output ports link_data scan_out
     - 1
     - 0
     - 1
     - 0.1
     - 0.000
     - 1
     - 0

Every scan input was checked against the chain list, which it matches. By the kind of hop into
it (the arrival difference is the SS functional one):

.. list-table::
   :header-rows: 1

   * - hop
     - links
     - links with hold cells
     - hold cells
     - area (um2)
     - capture minus launch arrival (ps, SS)
   * - scan_in port
     - 16
     - 2
     - 4
     - 0.4
     - \-
   * - same leaf
     - 4,479
     - 0
     - 0
     - 0.0
     - \-
   * - other leaf (capture later)
     - 3,745
     - 2,709
     - 2,798
     - 201.9
     - +0.0 to +54.0
   * - other leaf (capture earlier)
     - 3,796
     - 1,779
     - 1,787
     - 109.9
     - -52.1 to +0.0
   * - synchronizer pair
     - 6
     - 0
     - 0
     - 0.0
     - \-
   * - scan hop buffer
     - 10
     - 0
     - 0
     - 0.0
     - \-

13 of the cells on scan hops also reach a D pin and are counted there in the table above. For
the hops between leaves, by the tree level of the last cell that the two flops share:

.. list-table::
   :header-rows: 1

   * - clock
     - level of the common cell
     - links
     - with hold cells
     - share
     - hold cells
     - area (um2)
   * - clk_fab
     - 2
     - 764
     - 603
     - 78.9%
     - 682
     - 56.6
   * - clk_fab
     - 3
     - 1,002
     - 932
     - 93.0%
     - 942
     - 67.8
   * - clk_fab
     - 4
     - 213
     - 146
     - 68.5%
     - 146
     - 10.5
   * - clk_fab
     - 5
     - 207
     - 182
     - 87.9%
     - 182
     - 13.3
   * - clk_fab
     - 6
     - 665
     - 538
     - 80.9%
     - 542
     - 34.3
   * - clk_fab
     - 7
     - 341
     - 206
     - 60.4%
     - 206
     - 13.5
   * - clk_fab
     - 8
     - 553
     - 391
     - 70.7%
     - 391
     - 23.7
   * - clk_fab
     - 9
     - 565
     - 309
     - 54.7%
     - 309
     - 19.1
   * - clk_fab
     - 10
     - 570
     - 177
     - 31.1%
     - 177
     - 10.7
   * - clk_fab
     - 11
     - 1,408
     - 507
     - 36.0%
     - 507
     - 31.0
   * - clk_link
     - 2
     - 211
     - 179
     - 84.8%
     - 183
     - 11.4
   * - clk_link
     - 3
     - 118
     - 90
     - 76.3%
     - 90
     - 6.1
   * - clk_link
     - 4
     - 61
     - 28
     - 45.9%
     - 28
     - 1.7
   * - clk_link
     - 5
     - 73
     - 53
     - 72.6%
     - 53
     - 3.1
   * - clk_link
     - 6
     - 77
     - 54
     - 70.1%
     - 54
     - 3.1
   * - clk_link
     - 7
     - 262
     - 63
     - 24.0%
     - 63
     - 3.9
   * - clk_link
     - 8
     - 451
     - 30
     - 6.7%
     - 30
     - 1.9

Fabric port register arrivals
-----------------------------

1,249 flops take D from the fabric input ports. At SS in func mode, with the final SPEF, their
clock arrives 302.2 ps after the source edge on average, against 296.3 ps for all 9,981 clk_fab
registers, and spreads over 56.0 ps (266.6 to 322.6 ps). 168 of them arrive more than 10 ps
after the group's mean, on 11 leaves. Every such leaf is a level-12 leaf of the ungated
register tree, and its registers sit within 10.1 um of the leaf buffer.

.. list-table::
   :header-rows: 1

   * - leaf net
     - level
     - clock pins
     - late fab registers
     - latest (ps from the mean)
     - registers from the leaf buffer (um)
     - leaf buffer driven by
     - leaf buffer from its driver (um)
   * - clknet_leaf_11_fab_clock_regs
     - 12
     - 20
     - 20
     - +20.3
     - 0.8 to 5.5
     - clkbuf_4_5__f_fab_clock_regs
     - 43.2
   * - clknet_leaf_10_fab_clock_regs
     - 12
     - 20
     - 20
     - +19.7
     - 0.7 to 5.6
     - clkbuf_4_5__f_fab_clock_regs
     - 37.9
   * - clknet_leaf_12_fab_clock_regs
     - 12
     - 11
     - 11
     - +18.7
     - 0.8 to 3.3
     - clkbuf_4_5__f_fab_clock_regs
     - 47.6
   * - clknet_leaf_9_fab_clock_regs
     - 12
     - 20
     - 20
     - +18.5
     - 1.4 to 8.8
     - clkbuf_4_5__f_fab_clock_regs
     - 31.0
   * - clknet_leaf_176_fab_clock_regs
     - 12
     - 20
     - 6
     - +17.6
     - 6.5 to 8.0
     - clkbuf_4_4__f_fab_clock_regs
     - 52.3
   * - clknet_leaf_8_fab_clock_regs
     - 12
     - 20
     - 20
     - +15.0
     - 0.5 to 5.6
     - clkbuf_4_5__f_fab_clock_regs
     - 35.0
   * - clknet_leaf_7_fab_clock_regs
     - 12
     - 20
     - 20
     - +13.8
     - 0.7 to 6.7
     - clkbuf_4_5__f_fab_clock_regs
     - 30.6
   * - clknet_leaf_218_fab_clock_regs
     - 12
     - 18
     - 18
     - +13.7
     - 0.6 to 7.8
     - clkbuf_4_5__f_fab_clock_regs
     - 36.6
   * - clknet_leaf_0_fab_clock_regs
     - 12
     - 20
     - 11
     - +11.3
     - 0.7 to 5.5
     - clkbuf_4_5__f_fab_clock_regs
     - 29.3
   * - clknet_leaf_178_fab_clock_regs
     - 12
     - 20
     - 13
     - +11.2
     - 0.4 to 10.1
     - clkbuf_4_4__f_fab_clock_regs
     - 26.6
   * - clknet_leaf_6_fab_clock_regs
     - 12
     - 20
     - 9
     - +10.9
     - 2.2 to 4.2
     - clkbuf_4_5__f_fab_clock_regs
     - 25.0

Nine of the eleven hang on ``clkbuf_4_5__f_fab_clock_regs``, whose leaves reach out to the west
edge (x = 4 to 20 um), 25 to 48 um from it. We read the lateness as coming from those long
branch wires rather than from the leaf nets. The hold cells on the D paths of these registers,
counted once for each register they reach:

.. list-table::
   :header-rows: 1

   * - arrival against the group mean
     - registers
     - hold cells on the D path, mean
   * - more than 10 ps early
     - 7
     - 1.7
   * - 0 to 10 ps early
     - 856
     - 5.6
   * - 0 to 10 ps late
     - 218
     - 5.4
   * - more than 10 ps late
     - 168
     - 6.6

Where recovery can come from
----------------------------

The clock trees draw 9.75 mW, 34.9% of the standard-cell power, nearly as much as the 12,052
flops, on 6.3% of the area. Apart from the 20 macro clock buffers, all 1,442 buffers of the trees
are BUFx16f SLVT, since the flow offers the tree builder only BUFx12f and BUFx16f to keep
insertion within 350 ps, and a leaf of that size drives about 11 clock pins. The leaf buffers'
4.21 mW of internal power, and the input pins they load on the level above, are what smaller
leaf buffers would save. The clock pins and the wire
stay. The margins are thin on clk_fab, with 334.5 ps of 350 ps insertion (SS, shift) and 52.2 ps
of 60 ps clock-pin slew at TT, so this needs a rebuilt tree rather than a swap, and clk_link, with
257.7 ps, is the easier place to start. The 664 dummy loads are 70.2 um2 (0.8% of the cell area)
but draw only 0.14 mW. They balance the leaf levels, so they go with a rebuild and are an area
lever more than a power one.

The largest group of hold cells is on scan inputs: 4,576 cells and 311.3 um2, 3.4% of the cell
area, for 0.19 mW. All but 4 are on hops between flops of different leaves, and none of the
4,479 hops within one leaf has one. The share of hops that need them falls the deeper the two
clock paths part, on clk_fab from 79% to 93% at levels 2 and 3 to 31% to 36% at levels 10 and 11.
Nearly half of the hops whose capture clock is the earlier one need them too (1,779 of 3,796,
against 2,709 of 3,745 where it is the later one), so we read this as the 5% derate on the
unshared part of the two clock paths more than as skew. A chain
order that keeps consecutive flops on one leaf, or on leaves that part late, would remove most of
this area. The chains are stitched after global placement, before the tree exists, so that takes
a reorder after the clock tree.

The resizer's hold cells are fewer in area (343.9 um2) but draw 1.25 mW, 7.5 times the scan
hold cells, because 3,275 of them sit on the fabric input paths and toggle with the write data
(1.14 mW). Registers more than 10 ps late carry only a little more of them than the rest (6.6
against 5.4 to 5.6 on the D path), so pulling in the late branch would recover a small part. Most
are needed by every fabric register, whose minimum input delay is 0 ps at the mean clock
arrival. A positive minimum input delay agreed with the top level would be the lever there, and
the same holds for the 230 cells on the link_data outputs. Outside hold, the 3,416 repair
buffers draw 2.16 mW, mostly switching, which makes them worth a look too.

Not checked
-----------

The power is sign-off's TT figure for one workload. We did not time any change, so the
savings above are directions, not figures. The arrivals are at SS only, and the hop sign uses
the functional arrival, which differs from the shift mode's by a common offset within one
domain. Which hold paths actually violated without the cells was not measured, so the port
and internal classes follow the cells' structural start points. The parasitics of the clock nets
were taken as read, without the annotation check that the project's clock-tree check makes.
