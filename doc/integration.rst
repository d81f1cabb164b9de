==================================================
Write-combining stash bridge: integration notes
==================================================

``wcb`` is one flat ASAP7 hard macro of 180 x 120 um. The I/O die places it
four times without change, once beside each die-to-die link adapter. The
fabric side (``clk_fab``, 800 MHz) enters on the south edge, the link side
(``clk_link``, 1.125 GHz) leaves on the north edge toward the adapter, and
scan and test pins are on the west edge. Signals use M1 to M7, M8 and M9
carry only the supplies, and a third of the M7 tracks is left free for the
top-level link bundle that passes over the block.

Every figure below names the run that made it. The database of release 1.3
is run eco-slew2's: the whole flow's synthesis and placement of the patched
RTL (DRAIN and the link-reset mends, run freeze-11), the clock tree, routing
and final stage run again (*Release 1.3 run, tree to GDS (run freeze-12)*),
and then the slew ECO, which put one buffer beside the far loads of a net
whose extracted slew was over its limit, routed the whole block again and
ran the final stage on it (*Release 1.3 slew ECO (runs slew-ratio and
eco-slew2)*). Sign-off passes every check on it in both modes at every
corner (run signoff-e2b), and so do the project's checks. Release 1.3 keeps
release 1.1's outline, pin places, floorplan and power grid, so the figures
of those below that name release 1.1's run freeze-8 or earlier runs hold for
it too. The timing views' figures name the run of the views they were read
from; eco-slew2's views were written and read back in run views-e2.
The two generated tables are written from a run's final database with
``python3 scripts/pin_map.py build/flow/results/asap7/wcb/eco/6_final.odb --run NAME``
(the slew ECO's final stage, run eco-slew2).

Outline and placement
=====================

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die (the abstract's size)
     - 180 x 120 um, 21,600 um2, origin at the lower-left corner
   * - Core
     - inset by 1.08 um on every side
   * - Orientation
     - R0, the same for all four copies
   * - Placement grid
     - origin at a multiple of 0.192 um in x and y
   * - Routing layers used inside
     - M1 to M7 for signals, M8 and M9 for the supplies
   * - Supply pins
     - M9, VDD and VSS straps over the whole height

The block is designed in R0, and the lane order of the interface
specification (*Write-combining stash bridge: interface specification*,
section Ports), with lane 0 at the west, holds only in R0. Mirrored about the y
axis, the lanes would run east to west and the M5 pins would sit half a
track off the grid, and a quarter turn would lay the block's vertical layers
across the top level's. The 0.192 um step is the least common multiple of
the 0.048 um pitch of M4 and M5 and the 0.064 um pitch of M6 and M7, so the
pins and the free M7 tracks stay on a top-level grid that starts at the same
offsets from its own origin.

Pins
====

Every signal pin is listed with its centre, direction, clock domain, edge,
layer and lane in the generated table *Pin map of wcb*. In short (run
freeze-8):

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - From
     - To
     - Pins
   * - south
     - M5
     - x 1.260
     - x 66.684
     - ``fab_data`` lanes 0 to 3
   * - south
     - M5
     - x 69.036
     - x 95.340
     - ``fab_valid``, ``fab_be``, ``fab_addr``, ``fab_stream``,
       ``fab_core``, ``fab_fence``, ``fab_ready``, ``clk_fab``,
       ``rst_fab_n`` and the fence completion outputs
   * - south
     - M5
     - x 97.692
     - x 163.116
     - ``fab_data`` lanes 4 to 7
   * - south
     - M5
     - x 165.420
     - x 178.812
     - AHB-Lite slave
   * - north
     - M5
     - x 1.260
     - x 66.684
     - ``link_data`` lanes 0 to 3
   * - north
     - M5
     - x 69.132
     - x 95.244
     - ``link_valid``, ``link_header``, ``clk_link``, ``rst_link_n``,
       ``link_credit``
   * - north
     - M5
     - x 97.692
     - x 163.116
     - ``link_data`` lanes 4 to 7
   * - west
     - M4
     - y 2.316
     - y 56.556
     - ``scan_in`` and ``scan_out`` 0 to 9, interleaved, then
       ``scan_clk``, ``test_mode``, ``scan_en``
   * - west
     - M4
     - y 89.100
     - y 117.516
     - ``scan_in`` and ``scan_out`` 10 to 15, interleaved

The east edge has no pins. Each data lane is 64 bits, byte 8k to 8k + 7 of
the line, and its ``link_data`` pins on the north edge stand at exactly the
x of its ``fab_data`` pins on the south edge, 0.240 um apart, lowest bit at
the west:

.. list-table::
   :header-rows: 1

   * - Lane
     - ``fab_data`` and ``link_data`` bits
     - x (um)
   * - 0
     - 63:0
     - 1.260 to 16.380
   * - 1
     - 127:64
     - 16.620 to 31.740
   * - 2
     - 191:128
     - 36.204 to 51.324
   * - 3
     - 255:192
     - 51.564 to 66.684
   * - 4
     - 319:256
     - 97.692 to 112.812
   * - 5
     - 383:320
     - 113.052 to 128.172
   * - 6
     - 447:384
     - 132.636 to 147.756
   * - 7
     - 511:448
     - 147.996 to 163.116

M7 tracks for the link bundle
=============================

M7 runs north to south on 2,813 tracks at a 0.064 um pitch, the first at
x = 0.016 um. At least a third of them (938) is kept free for the top-level
link bundle, in a band across the middle of the block where signal routing
is blocked. The grid carries pairs of narrow VSS and VDD straps across the
band, 0.288 um wide at a 10.8 um pitch, so the band is wider than a third of
the width. The floorplan's grid script places it at x = 56.864 to 123.136 um
(1,035 tracks), with six narrow strap pairs inside and, at its west end, the
0.544 um VDD strap of the nearest wide pair (run freeze-8).

In eco-slew2's routed database the band holds no signal, clock or pin shape,
and 956 of its 1,035 tracks are free against the 938 needed (the project's
M7 check, which finds the band from the database's M7 routing blockage, and
*Free M7 tracks of wcb*). Of these, 937 lie in runs
between the straps: 144 tracks west of the first narrow pair, 154 between
neighbouring pairs and 23 from the last pair to the east end of the band. The
other 19 lie in groups of 3 or 4 in the gap between the two straps of a pair.
A bundle must keep off the straps, whose positions follow from the pitch.
Each pair's VSS strap is centred at x = 2.08 + 10.8 k um and its VDD strap
follows after a gap of one strap width, so inside the band (k = 6 to 11) the
VSS straps span x = 1.936 + 10.8 k to 2.224 + 10.8 k um and the VDD straps
x = 2.512 + 10.8 k to 2.800 + 10.8 k um (run freeze-8). Free tracks outside
the band are not reserved, and a later run can take them.

The abstract view (``make views``) obstructs M1 to M6, M8 and M9 over the
whole block, and M7 only where the block has M7 metal, so the free tracks of
the band stay open to a top-level router (*Hand-off views of freeze-7 with
early and late timing views (run views-f7)*).

Supplies and current
====================

The supply pins are the M9 straps of the block's mesh: 16 VDD straps and 17
VSS straps, each 1.6 um wide and 117.7 um long (y = 1.071 to 118.809 um), at
a 10.8 um pitch per net. The first VSS strap spans x = 2.280 to 3.880 um and
the first VDD strap x = 5.480 to 7.080 um (run freeze-8, *Pin map of wcb*).
The top-level grid should land on every strap.

Power is computed from the switching activity of the testbench's sustained
workload on the final netlist, with each register-file macro at the
specification's 1.5 mW. Currents are the power divided by the corner's
supply (0.63 V at SS, 0.7 V at TT, 0.77 V at FF). The TT row comes from the
project's drop check in freeze-8's ``make signoff`` (*Release 1.1 run from an
empty build (run freeze-8)*). The SS and FF rows are still release 1.0's,
from the same analysis at those corners on freeze-7's database (*Static drop
at SS and FF on release 1.0 (run ir-corners-f7)*), because that analysis has
not been run on release 1.1.

.. list-table::
   :header-rows: 1

   * - Corner
     - Power
     - Current per rail, one copy
     - Four copies
     - Worst drop, VDD / VSS
     - Run
   * - SS
     - 39.6 mW
     - 62.9 mA
     - 252 mA
     - 2.09% / 2.83%
     - ir-corners-f7
   * - TT
     - 38.9 mW
     - 55.6 mA
     - 222 mA
     - 1.66% / 2.25%
     - freeze-8
   * - FF
     - 51.2 mW
     - 66.5 mA
     - 266 mA
     - 1.41% / 1.96%
     - ir-corners-f7

The top-level grid should be planned for 66.5 mA per copy, the FF figure of
release 1.0. With 55.6 mA spread over the straps at TT, each VDD strap
carries about 3.5 mA and each VSS strap about 3.3 mA. The drop is fed over
the M9 pins, and its limit is 3% per rail for the block alone, since the
chip's own drop adds to it.
Sign-off's ir check, at TT, gives 1.72% and 2.29% (run freeze-8). The
current density was not checked, because the kit gives no limits.

The macros' own Liberty power is higher than the specification's figure,
and it is an estimate from a typical view. With it the same
analysis gives 78.0 mW at TT (111.4 mA per rail), and sign-off's power check
gives 93.8 mW (run freeze-8). On freeze-2's database the 1.5 mW case gave
42.3 mW (run ir-f2).

Clocks
======

Each functional clock enters through a clock mux that selects ``scan_clk``
while ``test_mode`` is high, so in shift mode both trees hang off
``scan_clk`` from the west edge. The figures below are from the project's
clock-tree check on freeze-8's routed database with its extracted
parasitics. Insertion is the latest sink's arrival (the midpoint of its
early and late arrival), the mean is over the registers, and skew includes
the macro clock pins (9 on ``clk_fab``, 11 on ``clk_link``). All are in ps,
and the limits are 350 ps of insertion and 80 ps of skew.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - ``clk_fab`` insertion
     - ``clk_fab`` mean
     - ``clk_fab`` skew
     - ``clk_link`` insertion
     - ``clk_link`` mean
     - ``clk_link`` skew
   * - func
     - SS
     - 296.4
     - 274.7
     - 57.6
     - 245.2
     - 207.6
     - 55.6
   * - func
     - TT
     - 230.2
     - 211.9
     - 47.2
     - 190.7
     - 158.8
     - 46.3
   * - func
     - FF
     - 196.8
     - 179.3
     - 42.9
     - 162.7
     - 133.6
     - 42.0
   * - shift
     - SS
     - 311.5
     - 290.3
     - 57.6
     - 271.7
     - 227.9
     - 62.1
   * - shift
     - TT
     - 244.1
     - 226.4
     - 47.2
     - 211.1
     - 177.1
     - 48.7
   * - shift
     - FF
     - 209.7
     - 192.8
     - 42.9
     - 179.7
     - 150.5
     - 42.3

For matching the neighbouring links, the registers behind the link ports
(578 of them) see ``clk_link`` between 189.6 and 218.6 ps at SS, 144.3 and
168.6 ps at TT and 120.7 and 143.0 ps at FF in functional mode (run
freeze-8). Clock-pin slew is at most 44.8 ps at TT against 60 ps (sign-off
of run freeze-8).

Port budgets
============

Budgets are at SS (0.63 V, 100 C) and count from the mean clock arrival at
the block's own port registers, so the clock latency above is already inside
the block's part. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs see
10 fF. The slacks are sign-off's, with extracted parasitics, 5% OCV and the
specification's uncertainties, as the worst endpoint of each group in run
freeze-8. For inputs, the worst endpoint whose critical path starts at a
port of the group is taken.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, clock
     - Budget outside (max / min)
     - Setup slack, func SS
     - Hold slack, func FF
   * - Fabric inputs
     - south, ``clk_fab``
     - 560 / 0 ps
     - +41.1 ps (``fab_stream[0]``)
     - +12.4 ps (``fab_data[73]``)
   * - Fabric outputs and fence completion
     - south, ``clk_fab``
     - 625 / 0 ps
     - +324.4 ps
     - +48.3 ps
   * - AHB inputs
     - south, ``clk_fab``
     - 625 / 0 ps
     - +207.0 ps
     - +17.6 ps
   * - AHB outputs
     - south, ``clk_fab``
     - 625 / 0 ps
     - +423.9 ps
     - +51.4 ps
   * - ``link_valid``, ``link_header``, ``link_data``
     - north, ``clk_link``
     - 355 / 0 ps
     - +328.8 ps
     - +35.9 ps
   * - ``link_credit``
     - north, ``clk_link``
     - 355 / 0 ps
     - +335.4 ps
     - +12.0 ps
   * - Every port in shift mode
     - ``scan_clk``
     - 4,000 / 0 ps (40% of 10 ns)
     - +812.1 ps (``scan_in[13]``)
     - +2.0 ps (``link_header[63]``)

In functional mode the scan ports carry nothing, and their paths are bounded
at one scan period. The resets are asynchronous and only bounded at one
``clk_link`` period from the pin to their synchronizers, so the top level
needs no timing relation between a reset and either clock.

Timing views
============

``make views`` writes two Liberty views of the functional mode at each
corner. Each is written in a session with that corner alone loaded.

.. list-table::
   :header-rows: 1

   * - Files
     - Read at the top as
     - What each arc gives
   * - ``wcb_ss.lib``, ``wcb_tt.lib``, ``wcb_ff.lib`` (late views)
     - ``read_liberty -corner CORNER -max``
     - each output's latest clock-to-output, and setup and hold of each input
   * - ``wcb_ss_min.lib``, ``wcb_tt_min.lib``, ``wcb_ff_min.lib`` (early
       views, libraries ``wcb_ss_min`` and so on)
     - ``read_liberty -corner CORNER -min``
     - each output's earliest clock-to-output, and the same setup and hold

The arcs count from the edge at the block's clock port, so they include the
clock insertion inside the block. They also include the block's on-chip
variation (5% early and late on cells and wires, 10% on the register-file
macros, whose view is typical only), and they carry no clock uncertainty.
At the top level, the block's instances must be taken out of the top's own
cell derates, since their variation is already inside the arcs::

    set_timing_derate -cell_delay -early 1.0 [get_cells u_wcb*]
    set_timing_derate -cell_delay -late 1.0 [get_cells u_wcb*]

The top's ``set_clock_uncertainty`` then covers the paths into and out of
the block as it does for any register. The ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the clock pins are nominal. If a top-level
clock-tree tool reads them as the block's insertion, the insertion in
*Clocks* above should be set instead.

OpenSTA's ``write_timing_model`` ignores ``set_timing_derate`` and gives an
output one clock-to-output for its earliest and latest paths. We therefore
write a nominal model first. A second session at the same corner
(``flow/scripts/final_view_ocv.tcl``) measures the slack at every port arc
with and without the derates, with port delays of 0 from the clock port's
edge. ``scripts/view_ocv.py`` then moves each output table as a whole, so
that at the constraints' output load of 10 fF it gives the measured latest
arrival (late view) or earliest arrival (early view). Each setup and hold
value moves by the change that the derates make to the slack at the port,
and a reset's arcs to the two clocks move separately. The table gives the
moves from the nominal model on freeze-8's database (run freeze-8).

.. list-table::
   :header-rows: 1

   * - Corner
     - Late outputs
     - Early outputs
     - Widest early-to-late spread
     - Setup
     - Hold
   * - SS
     - +15.7 to +42.5 ps
     - -44.6 to -21.5 ps
     - 70.2 ps
     - +1.4 to +38.5 ps
     - +15.6 to +24.2 ps
   * - TT
     - +11.7 to +30.6 ps
     - -32.7 to -15.4 ps
     - 52.0 ps
     - +1.0 to +28.7 ps
     - +11.6 to +18.4 ps
   * - FF
     - +9.5 to +24.8 ps
     - -26.4 to -11.8 ps
     - 42.3 ps
     - +0.8 to +23.5 ps
     - +9.5 to +15.2 ps

Part of the late outputs' move makes up for the model itself, whose
clock-to-output at 10 fF lies 0.6 to 18.4 ps (SS), 0.5 to 12.7 ps (TT) and
0.5 to 10.4 ps (FF) before the nominal arrival at the port. The widest spread
is at ``fab_fence_seq[1]`` at SS and TT and at ``fab_fence_seq[10]`` at FF.
Read back in OpenSTA with each pair as ``-max`` and ``-min`` libraries on a
wrapper of the block (run freeze-8), ``fab_ready`` leaves between 360.1 and
424.8 ps after the clock edge at SS, 271.1 and 315.3 ps at TT, and 221.5 and
255.7 ps at FF. On release 1.0 the early view gave 399.0 ps at SS (run
views-f7) where the nominal model of freeze-6 gave 441.2 ps at the earliest
and 448.4 ps at the latest (run views-f6), so a hold check at the top on the
nominal model alone was up to 42 ps optimistic.

The move is exact at 10 fF. At other loads the tables keep the model's
slope. The derates are the block's flat 5% and 10%, not a statistical
variation. Shift mode has no Liberty view. Its SDC (``wcb_shift.sdc``)
gives the scan ports' budgets at 100 MHz, as in *Port budgets*.

Registers
=========

The AHB-Lite slave answers word transfers in the bridge's 4 KB window. The
interface specification, section Registers, gives every field and its
rules. From release 1.2 CTRL has the DRAIN bit.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0001
     - 0 ENABLE, 1 DRAIN
   * - 0x004
     - TIMEOUT
     - RW
     - 0x0000_0010
     - 7:0 TICKS
   * - 0x008
     - STATUS
     - RO
     - 0x0002_4000
     - 6:0 OPEN_ENTRIES, 14:8 FREE_SLOTS, 16 LINK_RESET, 17 IDLE
   * - 0x00C
     - ID
     - RO
     - 0x5743_0020
     - 31:16 0x5743, 7:0 OPEN_LINES
   * - 0x010 to 0x01C
     - WRITES, LINES, FENCES, EVICTIONS
     - RO, a write clears
     - 0
     - 31:0 count
   * - 0x100 + 4n
     - MAP[n], n = 0 to 63
     - RW
     - 0
     - 5:0 CORE, 6 OVERRIDE

Resets
======

``rst_fab_n`` and ``rst_link_n`` are active low and may be asserted in any
order, alone or together. Each is synchronized into both domains by two
flops, so it takes effect and ends within 3 cycles of each domain's clock,
and both clocks must run while it is low. ``rst_link_n`` should be asserted
together with the adapter's own reset. At power-up both are held low
together. What each reset clears and keeps is in the interface
specification, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Edge
     - Minimum low time
     - After the rising edge
   * - ``rst_fab_n``
     - south
     - 20 ns (16 ``clk_fab`` or 22.5 ``clk_link`` cycles)
     - ``fab_ready`` high within 8 ``clk_fab`` cycles, unless a link reset
       is in effect
   * - ``rst_link_n``
     - north
     - 20 ns (16 ``clk_fab`` or 22.5 ``clk_link`` cycles)
     - ``link_valid`` low until the order-table sweep ends, 64 to 70
       ``clk_link`` cycles later. ``fab_ready`` high within 80 ``clk_fab``
       cycles plus one per error completion

Emptying the bridge before a link reset
---------------------------------------

From release 1.2, CTRL bit 1 (DRAIN) closes every open line on demand, so a
link can be reset or stopped without losing writes held in open lines. The
rules are in the interface specification, section Emptying the bridge.
Software empties the bridge in this order:

#. Write CTRL = 0x2 (ENABLE 0, DRAIN 1). ``fab_ready`` falls, and every open
   line becomes a close candidate.
#. Start the first STATUS read at least 4 ``clk_fab`` cycles after the CTRL
   write's data phase ends, then read STATUS until IDLE (bit 17) is 1 with
   LINK_RESET (bit 16) at 0. The link must keep returning credits meanwhile.
#. Wait until the link adapter has sent on every flit that it holds. IDLE
   covers the bridge only.
#. Assert ``rst_link_n`` with the adapter's reset for at least 20 ns, with
   both clocks running, or stop the link. Once the bridge is empty,
   ``clk_link`` may stop with ``rst_link_n`` high, and the bridge goes on
   when the clock runs again, with or without a link reset.
#. After the link is back, write CTRL = 0x1 (ENABLE 1, DRAIN 0).

A link reset keeps CTRL, so DRAIN is still 1 after it and a line opened
before step 5 closes at once. A fabric reset sets CTRL to 0x1. With 32 lines
open, the lines are picked in 32 ``clk_fab`` cycles while credits and the
flush queue allow, and a partial line takes two flits. A stream that was
written after its last fence still gets a flagged completion after the link
reset, as the interface specification's loss rule gives. Software that wants
clean completions fences every stream before step 1.

Scan
====

In functional use ``test_mode`` and ``scan_en`` must both be held at 0, and
``scan_clk`` should be held low. For shift, ``test_mode`` is set to 1, the
resets are held high, ``scan_en`` is 1 and ``scan_clk`` runs at up to
100 MHz, and the tester's side of every pin may take up to 40% of the
period. ``test_mode`` should change only while all three clocks are
stopped, because it selects the clock through an AO22 gate with no glitch
protection. With ``scan_en`` at 1 the clock gates are open and every SRAM enable
is held off, so shifting leaves the macros unchanged. Sign-off covers the
functional and shift modes only, and capture with ``test_mode`` at 1 and
``scan_en`` at 0 is timed by the flow alone.

The 16 chains of release 1.3 (runs freeze-11 and freeze-12) hold 12,566 flops, each chain
within one clock domain, with its falling-edge flops first. The chains are
split so that the longest is as short as it can be, which with release
1.3's 2,580 ``clk_link`` flops gives that domain four chains and
``clk_fab`` twelve. The shift
count is the number of ``scan_clk`` cycles from a bit entering ``scan_in`` to
it leaving ``scan_out``, which is one less than the length when the chain
starts with a falling-edge flop. Every flop holds the value of
its register, and the inverter that restores the polarity sits after QN, off
the chain. Each chain step still runs from QN to the next SI, so the bit is
inverted once per flop, and a chain of odd length gives out the inverse of
what was shifted in. The figures are from the flow's chain list after the
clock tree and the project's scan shift simulation of the final netlist.

.. list-table::
   :header-rows: 1

   * - Chain k (``scan_in[k]``, ``scan_out[k]``)
     - Domain
     - Flops
     - Shift cycles
     - Output inverted
   * - 10
     - ``clk_fab``
     - 838
     - 837
     - no
   * - 2
     - ``clk_fab``
     - 837
     - 836
     - yes
   * - 11
     - ``clk_fab``
     - 835
     - 835
     - yes
   * - 0, 3, 5, 8, 9
     - ``clk_fab``
     - 831
     - 830
     - yes
   * - 6
     - ``clk_fab``
     - 831
     - 831
     - yes
   * - 1, 4
     - ``clk_fab``
     - 830
     - 829
     - no
   * - 7
     - ``clk_fab``
     - 830
     - 830
     - no
   * - 13
     - ``clk_link``
     - 651
     - 650
     - yes
   * - 14
     - ``clk_link``
     - 648
     - 647
     - no
   * - 12
     - ``clk_link``
     - 641
     - 641
     - yes
   * - 15
     - ``clk_link``
     - 640
     - 639
     - no

The longest chain, 10, sets the load time. One full load takes 837 cycles,
8.37 us at 100 MHz.

Link format for partial lines
=============================

The adapter sees one flit in every ``clk_link`` cycle with ``link_valid``
high. A full line is one flit. A partial line, with at least one byte never
written, is two flits in consecutive cycles, the mask flit and then the data
flit, and no other flit comes between them. Both carry the same header apart
from the kind. The interface specification, section Link egress, is the
reference.

.. list-table::
   :header-rows: 1

   * - ``link_header`` bits
     - Field
   * - 63:62
     - kind: 0 full line, 1 mask flit, 2 data flit, 3 not used
   * - 61:56
     - resolved target core
   * - 55:50
     - stream
   * - 49:34
     - stash sequence number of the line within its stream
   * - 33:0
     - line address (``fab_addr[39:6]``)

In the mask flit ``link_data[63:0]`` holds the byte-valid mask (bit i for
byte i) and bits 511:64 are zero. In the data flit byte i of the line is in
bits 8i + 7 to 8i where valid, and every invalid byte is zero. For example, a
line of which only bytes 0 to 7 were written leaves as a mask flit with
``link_data`` = 0xFF, then a data flit with those eight bytes in bits 63:0
and zeros above.

The adapter has a 16-flit buffer, and the bridge holds 16 credits after a
link reset. A full line takes one credit
and a partial line two, and the bridge grants a line only with all of its
credits in hand. Every cycle with ``link_credit`` high returns one credit,
usable by a grant within 2 cycles, so the adapter must return each credit
within 11 cycles of taking a flit of a full line, and within 10 cycles of
taking a flit of a partial line, to keep one flit per cycle. The adapter
must never return more credits than flits it has taken.

Estimates
=========

The register-file macros have a typical view only, which the constraints
derate by 10% each way. These figures rest on it and are estimates:

- Every timing path into or out of a macro, at every corner. Among them are
  the worst setup paths of freeze-8 at TT and FF, from the read address
  registers into the macros. The worst setup path at SS and every port path
  above do not touch a macro.
- The clock skew and insertion figures, as far as the macro clock pins load
  the trees.
- The 78.0 mW power figure, which uses the macros' own Liberty power, and
  the currents derived from it. The 38.9 mW figure and the static drop use
  the specification's 1.5 mW per macro instead.
