=================================================
Write-combining stash bridge: design plan
=================================================

The bridge ``wcb`` sits between the I/O fabric and one die-to-die link of the
I/O die. Device writes (NIC, crypto and storage DMA) arrive on ``clk_fab`` as
pieces of 64-byte lines. We merge them into whole lines per stream and target
core, and stash each line across the link into that core's cache on
``clk_link``. The block is one flat hard macro in ASAP7, placed four times
on the I/O die without change, with about 50,000 placed instances and ten
SRAM macros.

The ports, registers and every rule that the testbench checks are in the
interface specification. This plan covers how the bridge is built, and why.

Data flow
=========

The fabric side owns the open lines and the link side owns the order of what
leaves. Three asynchronous FIFOs join them.

1. A write enters the ingress register (F0), where its target core is
   resolved through the stream-to-core map.
2. The merge stage (F1) compares the write against every open line in the
   open-line table and either merges its byte enables into the hit entry or
   allocates a free entry and a free slot. This is the one-cycle merge
   decision of the requirements.
3. The write data goes to the combining buffer, eight data macros and one
   mask macro, each holding one 8-byte lane of the 64 slots (F2, F3).
4. The flush selector picks one line per cycle to close (P0), forms its
   record (P1) and pushes it into the flush queue (P2). The table entry is
   then free, but the slot stays busy.
5. On the link side the scheduler pops the flush queue when credits allow
   (the flush grant, L0). The slot is read from all nine macros (L1), the
   read data is captured and its invalid bytes zeroed (L2), and the flit
   register drives the north pins (L3, and L4 for the second flit of a
   partial line).
6. The slot goes back through the slot-return FIFO. A fence completion goes
   back through the fence-completion FIFO and leaves on the fabric side.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 71

   * - Unit
     - Clock
     - Job
   * - ``wcb_ingress``
     - fab
     - F0 request register with a two-entry skid, so that ``fab_ready``
       is a flop. Resolves the core
   * - ``wcb_merge``
     - fab
     - F1 open-line table. Match on line, stream and epoch, merge or
       allocate, detach on a core change
   * - ``wcb_buffer_write``
     - fab
     - F2 slot, byte lanes and bit masks. F2.5 falling-edge launch
       registers at the nine macros
   * - ``wcb_flush_select``
     - fab
     - P0 to P2. Candidates, age matrix, marker queue, record forming,
       timeout prescaler
   * - ``wcb_slots``
     - fab
     - 64-slot free list, refilled from the slot-return FIFO
   * - ``wcb_fence``
     - fab
     - Stream epochs, pending and uncompleted fence counts, loss marks,
       fence-completion outputs
   * - ``wcb_regs``
     - fab
     - AHB-Lite slave, control registers, map and event counters
   * - ``wcb_egress_sched``
     - link
     - Credit counter and flush grant (L0)
   * - ``wcb_order``
     - link
     - Order-table read-modify-write on macro 9 with forwarding, zeroing
       sweep after a link reset
   * - ``wcb_buffer_read``
     - link
     - Read address and enable (L0.5 falling-edge launch), read-data
       capture (L2)
   * - ``wcb_egress``
     - link
     - Header, zeroing of invalid bytes, flit register, the two flits of a
       partial line
   * - ``wcb_async_fifo`` x 3
     - both
     - Flush queue (fab to link, 16 x 55 bits), slot return (link to fab,
       32 x 6 bits), fence completion (link to fab, 16 x 38 bits)
   * - wrappers
     -
     - ``wcb_sram_64x64``, ``wcb_clock_gate``, ``wcb_clock_mux``,
       ``wcb_sync``, ``wcb_reset_sync``

The flush record is ``{marker, partial, fence, slot[5:0], line[33:0],
core[5:0], stream[5:0]}``, 55 bits. A marker record has ``fence`` set,
``partial`` clear and no slot. A completion word is ``{stream[5:0],
seq_next[15:0], lines[15:0]}``.

Pipeline
========

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Stage
     - Work
     - Why it is a stage of its own
   * - F0
     - Capture the pins, resolve the core
     - The 560 ps input delay leaves no room for logic in front of a flop,
       and the 625 ps output budget needs ``fab_ready`` from a flop
   * - F1
     - Match, merge or allocate, fence bookkeeping
     - The requirements fix the merge decision at one ``clk_fab`` cycle.
       Nothing else shares the cycle
   * - F2
     - Register slot, 512 data bits and byte enables, expand to bit masks
     - Separates the table's outputs from the 576-bit fan-out across the
       macro row
   * - F2.5
     - Falling-edge launch beside each macro
     - Launching half a cycle early gives the macro's 50 ps hold about
       500 ps of slack, so the write pins need no hold buffers
   * - F3
     - Macro write on the rising edge
     -
   * - P0
     - Pick the oldest candidate, mark it closing
     - The age-matrix reduction over 48 entries fills the cycle
   * - P1
     - Form the record from the entry
     - The entry now includes any write merged in the pick cycle, so the
       partial flag and the fence flag are correct
   * - P2
     - Push into the flush queue, free the entry
     - The push shares its edge with F3 of the line's last write, so the
       link side can never read a slot before its data is in the macro
   * - L0
     - Flush grant, credit and room checks
     -
   * - L0.5
     - Falling-edge launch of the slot address and read enables to the ten
       macros
     - Half a cycle of hold slack at the macro read pins
   * - L1
     - Macros read, order table read
     - The macro's 218 ps clock-to-data (240 ps with the 10% derate)
   * - L2
     - Capture, zero invalid bytes, new order word, slot return push
     -
   * - L3
     - Flit register drives the pins, order table written
     - The 355 ps output budget needs the pins straight from a flop
   * - L4
     - Data flit of a partial line
     -
   * - L3 to L7
     - A fence completion waits, and is written into the FIFO at L8
     - A link reset that falls while the line's last flit is on the pins
       takes effect here within 3 cycles and clears the wait, so no
       completion counts a flit that the adapter lost

Grant to first flit is 3 ``clk_link`` cycles against the limit of 5. Every
record, line or marker, passes L1 to L3 because its order-table word is a
read-modify-write. A record granted one or two issue cycles after another
record of its stream reads a stale word, so L1 takes the word from the L2
or L3 register instead of the macro when the stream matches. Empty issue
cycles carry no valid bit and never match. No logic relies on a read and a
write of one word in the same cycle.

Merge and close
===============

A table entry holds ``valid``, ``closing``, ``detached``, ``fenced``,
``line[33:0]``, ``stream[5:0]``, ``epoch[1:0]``, ``core[5:0]``,
``slot[5:0]``, ``byte_valid[63:0]`` and ``age[7:0]``, 130 bits. A write
matches an entry that is valid, not closing, not detached, and has the same
line, stream and epoch as the stream's current one. Every open, unfenced
entry of a stream is in the current epoch, so the epoch compare and the
``fenced`` bit say the same thing. At most one entry per line, stream and
epoch is open.

An allocating write writes the mask macro row with a full bit mask and the
byte enables as data, which clears the row's old byte-valid bits. A merging
write writes ones under its byte enables. Data lane k (bytes 8k to 8k + 7)
goes to data macro k only, and only the slot address, enables and the mask
go to all nine.

A fence on stream S marks every open entry of S fenced, steps the epoch
(modulo 4) and counts one more pending fence. If S has no open, non-closing
entry of the old epoch left after the fence's own merge, the fence needs a
marker, and stream S goes into the four-entry marker queue. Otherwise the
fence rides on the last entry of the old epoch to be picked. At P1 an entry
is last when no other valid, non-closing entry has its stream and epoch,
and its record carries the fence flag when it is both last and fenced.

Markers go ahead of line picks, with one exception. A queued marker keeps a
mask of the entries of its stream that were open when its fence arrived and
waits until all of them have been picked, because its fence must complete
after the fences riding on those lines. The waiting entries are fenced
candidates and older than any line of the stream opened later, so
oldest-first selection picks them first, and no younger line passes the
marker. Same-line order across a fence rests on strict oldest-first
selection and the in-order flush queue, not on the older line closing before
the newer one opens, which is false after a fence. A pick is made only if the flush queue has room for it and
for the records in P1 and P2.

Link reset bookkeeping lives in ``wcb_fence``. ``pend[S]`` (0 to 3) counts
fences whose record P1 has not formed yet and stalls F1 on a fourth. Every
entry of the fence's epoch is closing once P1 forms the record, so the epoch
value can be reused from then on, and a stream that fences every write still
runs at one write per cycle. The link reset clears ``pend``. ``uncompleted[S]`` (6 bits)
counts fences taken and not completed, which is what the link reset must
answer with error completions. A stream has at most 47 such fences: 3
pending, 2 in P1 and P2, 16 in the flush queue, 9 from grant to the FIFO,
16 in the FIFO and 1 at the outputs. ``written[S]`` is set by a write with byte
enables and cleared by a fence, and at a link reset it becomes
``loss[S]``, which flags the stream's next normal completion.

Memories
========

All ten macros are the kit's ``fakeregfile_64x64`` (8.36 x 28 um, 64 words
of 64 bits, a write mask per bit, separate write and read clocks, one write
port and one read port, 218 ps clock to data, 50 ps setup and hold). Only a
typical view exists, so we derate it by 10%, and every figure that rests on
it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 38 24 24

   * - Macro
     - Contents
     - Write pins
     - Read pins
   * - 0 to 7
     - Data lane k of the 64 slots
     - ``clk_fab``
     - ``clk_link``
   * - 8
     - Byte-valid masks of the 64 slots
     - ``clk_fab``
     - ``clk_link``
   * - 9
     - Order table, one word per stream, with seq in bits 15:0, count in
       bits 31:16 and the rest zero
     - ``clk_link``
     - ``clk_link``

The kit's own model ORs writes and has the wrong ports, so the testbench
uses the project's model, in which a read and a write of one word at the
same instant return the old word. A slot's read follows its last write by
at least two ``clk_link`` synchronizer cycles, and its next write follows
the read by at least two ``clk_fab`` cycles, both through the FIFOs. The
read and write enables are held off while ``scan_en`` is high.

Every pin is on one 28 um edge on M4. With the macro mirrored (MX), the
pins run from north to south as follows: read data (21.9 to 27.9 um), write data (14.5 to 20.6 um),
write and read address (about 11 to 13.3 um), write mask (3.8 to 9.9 um),
then both clocks and both enables (about 2.3 to 2.6 um). Read and write
pins are interleaved along the edge, so the registers of both domains sit
along the whole channel.

Clocking
========

There are three clocks: ``clk_link`` (888.9 ps, the main clock),
``clk_fab`` (1250 ps, asynchronous to it) and ``scan_clk`` (10 ns). Each
functional clock enters through ``wcb_clock_mux``, which selects
``scan_clk`` while ``test_mode`` is high, so shift mode has one clock. ASAP7
has no 2:1 clock mux cell, so the wrapper is an SLVT AO22 with an inverter
on the select. Clock gates (``wcb_clock_gate``, the kit's ICG with its test
enable on ``scan_en``) gate each table entry, each wide pipeline register
and the AHB registers. The write data of the combining buffer has one gate
for each 64-bit lane (see RTL freeze).

Every crossing between the two functional clocks is a Gray-pointer FIFO or
a two-flop synchronizer behind a wrapper. The constraints bound each one with
``set_max_delay`` and a hold false path, and declare no clock groups. The
flow's own constraints leave ``scan_en`` and ``test_mode`` free, so the
gated registers are timed and shift hold is repaired. The sign-off modes
set them by case analysis.

Tree plan
---------

Insertion must stay at or below 350 ps to match the neighbouring links,
and LVT buffers alone would take about 300 ps at this size. We therefore
build the tree from SLVT clock buffers and use the same kind in the mux and
the gates. The root and the trunk are BUFx16f, with a buffer every 40 um
along long branches, and the leaves are BUFx6f, since a leaf drives about
11 clock pins and the BUFx16f leaves of release 1.0 drew two thirds of the
tree's 9.8 mW at TT (run census-r10). The tree builder's dummy loads are
left out: they made the tree 22 ps later and drew 0.4 mW more (run
tree-leaf6). Clock wires are estimated with the resistance and capacitance
of the layers that the routed clock nets use (run correlation-r10). Each clock mux
is placed at the centre of the registers that it clocks, so that neither
tree starts at an edge. The router keeps clock nets on M4 to M7: held to M5
and M6, a gated branch of the ``clk_fab`` tree was detoured to 40 fF in a
trial and arrived 70 ps late. A large SLVT buffer stands at each clock
port, because the ports' driving cell is weak and the wires to the muxes
are long. Leaf clusters hold at most 20 sinks within 30 um, since a leaf of
98 um gave 80 ps of clock-pin slew at TT in run freeze-1.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Insertion budget (est.)
     - ps
   * - Clock buffers
     - 260
   * - Clock mux (AO22)
     - 40
   * - One level of clock gate
     - 30
   * - Total, against the limit of 350
     - 330

Skew is at most 80 ps within each domain, at every corner, macro clock pins
included, measured by the project's own script. Sign-off also holds the port
registers within max(5% of the period, 30 ps) of their clock's mean arrival,
which is 44 ps on ``clk_link`` and 62 ps on ``clk_fab``. Clock-pin slew
must stay at or below 60 ps at TT, which sign-off's clock check measures on
the routed layout. The SDC sets no clock-path slew limit of its own. With
BUFx6f leaves the worst clock pin read 37.6 ps at TT on release 1.0's
placement before routing, against 47.4 ps with BUFx16f leaves (run
tree-leaf6). The macros' clock pins hang on the
register trees, each next to the launch or capture registers that it works
with, rather than on a separate macro tree. That puts both trees and both
hold corners on every combining macro, which is the main clocking risk the
requirements name, and the falling-edge launch at F2.5 and L0.5 is our
answer to it.

The tree builder can leave a lone register on a trunk net, whose far end
has the trunk's slow slew: in release 1.3's first build two registers hung
on trunk nets with 130 ps of clock-pin slew at TT (run freeze-11). The tree
stage therefore gives every flop or latch that it finds on a net that also
drives tree buffers a BUFx6f leaf of its own beside the trunk's driver,
before repair and routing, and stops if one is left. Beside the register,
such a leaf took the trunk's far-end slew and made ``clk_link``'s skew
83.8 ps (run eco-clk1).

The port budgets count from a register near each clock's mean arrival,
which the constraints pick once, after the tree, and the flow keeps to the
end. The tree stage picks it on global-route parasitics: picked on
placement's, the ``scan_clk`` register was 11.3 ps before the mean at global
route, which then repaired every shift-mode input against it (run
cts-f12a, 820 hold buffers against 193).

Resets
======

``rst_fab_n`` and ``rst_link_n`` are each synchronized into their own domain
by ``wcb_reset_sync`` (two flops, active-high output, synchronous assertion
and release), and each domain also synchronizes the other's pin to reset its
end of every FIFO. Each FIFO end resets when either its own domain's reset
or the other domain's reset seen in its domain is active. The flops behind
the synchronizers use synchronous resets, because ASAP7 has no scan flop
with an asynchronous reset. Large data registers that are always qualified
by a valid bit have no reset.

What each reset clears, what it keeps and the minimum length of 20 ns are in
the interface specification, section Resets. On a fabric reset alone the
link side's FIFO ends reset, but the scheduler, the order pipeline and the
flit register keep running, so a granted record finishes and credits,
sequence numbers and counts are kept. After a link reset ``wcb_order``
sweeps macro 9 for 64 cycles, writing zero to every word, and the scheduler
grants nothing and ignores ``link_credit`` until the sweep ends.

A fence completion must not reach the fabric side as a normal one when the
link reset cut off its line, because the adapter resets too and loses the
flits that are on the pins after the fall. The last flit of a line is on
the pins at L4 at the latest, and the link side sees the pin within 3
cycles, the last of them when the synchronizer's first flop settles late.
A completion formed at L2 therefore waits in five stages that the link
reset clears and is written into the FIFO at L8, one edge after the latest
that a reset falling during L4 takes effect. A completion that a reset
catches there is dropped, and its fence gets the reset's error completion.
A marker's completion waits the same way. STATUS.LINK_RESET is the fabric
side's hold (``wcb_fence``), which lasts from the synchronized pin until the
last error completion is out.

Test
====

Full scan with 16 chains, stitched by location in the flow. Each chain lies
within one clock domain, so no chain crosses between the two trees and none
needs a lockup latch. The frozen design has 12,052 flops, 9,981 on
``clk_fab`` and 2,071 on ``clk_link`` (run freeze-3), so 13 chains go to the
fabric side and 3 to the link side. Each synchronizer's second stage joins
its first stage's band after the bands are split, so the chains hold 686 to
782 flops (run freeze-8), and one load takes about 7.8 us at 100 MHz.

The chains are assigned after global placement, one band of the die each,
and ordered again once the clock tree is built. A step from QN to the next
SI has only clock-to-Q and a short wire against the hold time, so it holds
only where the capture flop is clocked no later than the launch flop. In
release 1.0, ordered by location alone, 4,223 of the 12,052 scan inputs
fell under the hold margin and took 4,270 hold cells. After the tree, each
edge group of a chain runs through windows 15 um wide along its band, out
and back, and inside a window it visits each leaf cluster once in the tree's
own order, from the latest subtree of each branch to the earliest, so that
a step stays inside a leaf or goes to a cluster that shares most of its
clock path and is clocked earlier. Every chain keeps its flops and length,
and synchronizer pairs stay together.

Falling-edge flops (F2.5 and L0.5) come first in their chains. Placed after
a rising-edge flop, a falling-edge flop would take the value shifted in half
a cycle earlier and the chain would drop a bit. Where a band's falling-edge
flops sit together at one end, the step to its first rising-edge flop can
cross the die, so any step longer than 40 um gets a buffer beside the flop
that drives it. In the RTL ``scan_in`` is
unread and ``scan_out`` tied low, and the sign-off configuration lists both
as inserted. ``scan_en`` opens every clock gate through its test enable and
holds the macro enables off.

Floorplan
=========

The outline is 180 x 120 um, 1.5:1 and wide along north and south. It was
fixed at RTL freeze for 48% starting utilization with the macros and taps
included (see RTL freeze below), and it never grows.

::

      north: link_data lanes 0-3    header, valid, credit, clk_link    link_data lanes 4-7
    +----------------------------------------------------------------------------------+
    |  flit register and egress along the north edge                                  |
    |  scheduler, order pipeline, read capture        [macro 9]                       |
    |                                                                                  |
    |  [D0]> ch <[D1][D2]> ch <[D3]   [MASK]> ch    [D4]> ch <[D5][D6]> ch <[D7]       |
    |                                                                                  |
    |  launch registers in the channels                                                |
    |  open-line table, flush selector, slots, fences                                  |
    |  ingress registers                                               AHB registers   |
    +----------------------------------------------------------------------------------+
      south: fab_data lanes 0-3   addr, be, control, completion, clk_fab   lanes 4-7   AHB
      west: scan_clk, test_mode, scan_en, scan_in, scan_out

The nine combining macros form one row across the die. Each pair faces a
shared channel of about 14 um. The west macro is turned R180 so that its
pins face east, and the east macro is mirrored MX so that its pins face
west, which puts the read data of both at the north end. The mask macro
stands alone in the middle of the row with its own channel, because its
enables and mask bits feed every lane. The row sits a little north of
centre, because the fabric side holds most of the logic. Macro 9 sits in
the north band next to the header pins, close to the order pipeline.

Pins follow the lanes. Lane k of ``fab_data`` enters the south edge below
macro k, its write path runs straight north into the channel, and the read
data leaves the same channel northward to lane k of ``link_data``. The
address, byte enables and control pins sit at the centre of the south edge
under the mask macro, and the AHB pins at its east end. North and south
pins are on M5, west pins on M4. The floorplan script finds the macros and
pins by query and checks the row against the outline.

Routing uses M1 to M7, and M8 and M9 carry only power, with the supply pins
on M9. A third of the M7 tracks is kept free for the top-level link bundle
that passes overhead. These tracks lie in a band across the middle of the
width, between the narrow power straps that cross the band. Signal routing
is blocked over the band. The integration notes list the free tracks with
their coordinates.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layer
     - Use
   * - M1, M2
     - Followpins along the rows
   * - M5, M6
     - Straps over the whole die at a 5.4 um pitch (M5 0.12 um, M6
       0.288 um), which also cross the macros' M4 power stripes. Over each
       macro, extra M5 straps at half the pitch
   * - M7
     - Pairs of straps at a 10.8 um pitch across the whole width, since
       M6 and M8 both run horizontally and M7 joins them. They are
       0.544 um wide outside the band and 0.288 um inside it
   * - M8, M9
     - Mesh of 1.6 um straps at a 10.8 um pitch, supply pins on M9

The band is sized by the floorplan's grid script. It starts at a third of
the width, centred, and grows one track at a time until the tracks that
its straps leave free number a third of all M7 tracks plus 16. On the
180 um outline that gives a band from x = 56.9 um to 123.1 um, six narrow
strap pairs inside it, and 954 of 2,813 tracks free, in runs of about 150
tracks between the pairs.

A first grid kept M7 out of the middle third altogether and fed it
sideways along M6. The static drop then reached 10.8% per rail on freeze-3,
worst at the four macros in that third, because they had no path from M8
down to their straps. The straps across the band took the drop on the same
placed design to 1.7% on VDD and 2.3% on VSS (run ir-grid).

Static IR drop must stay within 3% per rail, with 1.5 mW per macro.

Sizes and margins
=================

Flops
-----

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Unit
     - Count
     - Flops (est.)
   * - ``wcb_ingress``
     - 2 x 623 bits (request and skid)
     - 1.25k
   * - ``wcb_merge``
     - 48 entries x 130 bits
     - 6.24k
   * - ``wcb_buffer_write``
     - F2 584 bits, F2.5 640 bits with per-macro address copies
     - 1.22k
   * - ``wcb_flush_select``
     - age matrix 48 x 47 / 2, P1 and P2 records, marker queue
     - 1.26k
   * - ``wcb_slots``
     - free list
     - 0.07k
   * - ``wcb_fence``
     - epochs, pend, uncompleted, written, loss, outputs
     - 0.81k
   * - ``wcb_regs``
     - map 64 x 7, counters 4 x 32, control, AHB
     - 0.65k
   * - link side
     - scheduler, order pipeline, read capture 576, flit register 577
     - 1.72k
   * - FIFOs
     - 16 x 55, 32 x 6, 8 x 38, pointers and synchronizers
     - 1.49k
   * - link-reset mends (release 1.3)
     - completion wait 5 x 39, fence-completion FIFO from 8 to 16 words
     - 0.50k
   * - Total
     -
     - 15.2k

This is a little above the earlier figure of about 14k, because the loss
and completion counts of the fence unit came in after it. The cell and size
estimates below were made at 14.7k, before the link-reset mends, and the
mends' 0.5k fit in the outline's margin (run synth-lr).

Cells, area and outline
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Count (est.)
     - Area, um2 (est.)
   * - Flops, as scan flops (0.36 um2)
     - 14.7k
     - 5,360
   * - Logic, about 0.08 um2 each
     - 24k
     - 1,920
   * - Synthesized cells
     - 39k
     - 7,280
   * - Tap cells
     - 2.5k
     - 110
   * - Clock tree, repair and hold buffers
     - 6k
     - 480
   * - Placed instances
     - 48k
     -
   * - Ten macros, 8.36 x 28 um
     -
     - 2,340

These estimates were made for 48 entries. At 48% starting utilization,
with the synthesized cells, taps and macros, the core needed about 20,300
um2, or 174 x 116 um at 1.5:1 (est.). The frozen design at 32 entries came
out larger than that estimate for 32, because each scan flop needs an
inverter, and its outline is 180 x 120 um (see RTL freeze).

The row is nine macros of 8.36 um (75.2 um) and five channels of 14 um
(70 um), 145 um in all. A channel holds the launch and capture registers of
its two macros, about 300 flops (110 um2, est.), at about half of its
14 x 28 um area.

Slot loop and the slot reserve
------------------------------

A slot is busy from allocation until the link side has read it and the
fabric side has it back in the free list. The time from pick to return
(est.):

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - ns
   * - P0 to P2 push, 2 ``clk_fab`` cycles
     - 2.50
   * - Flush queue crossing, up to 3 ``clk_link`` cycles
     - 2.67
   * - Grant, 1 ``clk_link`` cycle
     - 0.89
   * - Read and capture, slot pushed at L2, 2 ``clk_link`` cycles
     - 1.78
   * - Slot-return crossing, up to 3 ``clk_fab`` cycles
     - 3.75
   * - Free list refill, 1 ``clk_fab`` cycle
     - 1.25
   * - Round trip
     - 12.84

That is about 10.3 ``clk_fab`` cycles. At one line closed per cycle, about
11 slots are always on their way back, and one more covers the registered
free count, so the slot reserve is 12. The reserve counts every slot that is
not held by a line still open, since the others are already on their way
back. It therefore acts only above 52 open lines, never at the chosen depth
of 32, and its job is to keep open lines from ever holding every slot. When
the link is the bottleneck (partial lines) records pile up in the flush queue
and hold their slots, allocation then waits for returns, and the ingress
slows to the link-bound rate without deadlock, timeouts or not.

Table reserve
-------------

An entry picked at P0 is freed at P2 and can be allocated by F1 one cycle
later, three cycles after the pick. To open one new line per cycle without a
stall, three entries must be on their way out while one is taken, so the
table reserve is 4. Entries already picked count as free, so an eviction
starts only when fewer than 4 entries are free or on their way out.

Queues
------

The flush queue is 16 deep. At the full-line rate the link pops faster
than the fabric pushes, and the queue holds what the crossing hides:
about 7.3 ns from push to the free space being seen again, or 6 records at
one per ``clk_fab`` cycle, plus the 3 records in P0 to P2. Sixteen leaves
room to hold a burst of partial lines while credits are short, matches the
adapter's 16 credits, and is a power of two for the Gray pointers.

The fence-completion FIFO is 16 deep. The link side can push a completion in
every issue cycle (a run of markers), while the fabric side drains one per
``clk_fab`` cycle, so the FIFO does fill. A record with the fence flag is
granted only when the FIFO has room for it and for every fence record
granted but not yet written, up to 9 in L0 to L8, since a completion waits
in L3 to L7. The writer sees the free space about 3 ``clk_link`` cycles
late, which makes the check conservative. A completion's room is held from
the grant for 8 cycles to the write, 1 for the Gray pointer, about 4 for
the pointer's synchronizer and the pop on the fabric side (3 ``clk_fab``
cycles), 2 for the read pointer's synchronizer and 1 for the free count,
about 16 ``clk_link`` cycles in all, which at the fabric's drain rate of
0.71 per ``clk_link`` cycle is 12 entries. With 8 entries a stream that fences every full line was taken
at 71% of the write rate (run bench-lr1), and 16 keep it at one write per
cycle. Most cycles write no completion, so each of the 16 words has a
clock gate of its own.

The slot-return FIFO is 32 deep. The grant also waits for room there, so it
cannot overflow, and 32 holds every slot that the flush queue and the
pipeline can have in flight.

Credit loop
-----------

Grant to flit is 3 cycles, and a credit returned on ``link_credit`` is
sampled and usable for a grant within 2 more, so the bridge's part of the
loop is 5 ``clk_link`` cycles. With 16 credits the adapter has the other 11
cycles to return each credit if the link is to carry one flit per cycle. A
partial line is granted only with both of its credits in hand, so when
every credit comes back 11 cycles after its flit, the second credit of each
pair is a cycle late and the link carries 16 flits in 17 cycles. Partial
lines therefore need each credit back within 10 cycles.
The interface specification, section Throughput and latency, states this as
the rule for the adapter.

Setup budgets
-------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Path
     - Budget
   * - ``clk_link`` register to register
     - 888.9 - 27 = 862 ps, 821 ps after 5% OCV
   * - Macro read, L1 to L2
     - 218 ps x 1.1 = 240 ps clock to data (252 ps with OCV), leaving
       610 ps of derated time, about 581 ps of wire across the channel,
       zeroing and setup
   * - Read launch, L0.5 to L1
     - 444 - 27 - 50 (macro setup) = 367 ps, 350 ps after 5% OCV, for
       clock to Q, the inverter after the flop (about 15 ps) and the wire
       to ten macros
   * - ``clk_fab`` register to register
     - 1250 - 38 = 1212 ps, 1154 ps after 5% OCV, all for the merge
       decision at F1
   * - Write launch, F2.5 to F3
     - 625 - 38 - 50 = 537 ps, 511 ps after 5% OCV, for clock to Q, the
       inverter after the flop and the wire in the channel

The merge decision is the one path that the requirements fix to a cycle. It
is a 42-bit compare against 48 entries, the hit select, a find-first over
free entries and over 64 slots, and the entry update. We expect it to take
about 750 ps at SS (est.), which leaves about 400 ps, and the first
synthesis will show whether the table needs a different structure.

Port budgets
------------

Budgets are counted from the mean clock arrival at the port registers, so
the port-register window comes off the internal part as well.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Ports
     - Period
     - External
     - Uncertainty
     - Window
     - Internal
   * - Fabric inputs
     - 1250
     - 560
     - 38
     - 62
     - 590
   * - Fabric outputs, fence completion
     - 1250
     - 625
     - 38
     - 62
     - 525
   * - AHB inputs and outputs
     - 1250
     - 625
     - 38
     - 62
     - 525
   * - ``link_*`` outputs and ``link_credit``
     - 888.9
     - 355
     - 27
     - 44
     - 463
   * - Every port in shift mode
     - 10000
     - 4000
     - 38
     -
     - 5962
   * - ``scan_in`` into a falling-edge head flop
     - 5000
     - 4000
     - 38
     -
     - 962

All figures are in ps. The internal part holds the buffer, the wire and the
flop's clock to Q or setup, and the AHB response flops also one gate.

Hold and Vt
-----------

Hold uses 8 ps of uncertainty at SS, TT and FF in both modes, and hold
buffers must stay under 8% of the standard-cell area, about 600 um2 (est.),
over all corners and modes. The project's count takes every cell named
``hold<N>`` (the resizer's) or ``hold_scan<N>`` (the scan pass's) against
the area of all standard cells, taps, fillers and macros left out. Release
1.1 aims at 4,500 such cells and 4.0% at most. The falling-edge launch removes the write and
read pins of the nine combining macros from that budget, and the crossings
carry hold false paths, so what remains is mostly shift hold between chain
neighbours on different gate branches. The order table is the exception:
its write port is launched on the rising ``clk_link`` edge, so its 71 write
pins need about 48 ps of hold buffering each at FF (est.). Flops and logic are LVT. SLVT goes to the clock tree and to
repair where it is needed, at most 32% of cells. The resizer's hold
buffers are LVT. The hold repair aims 6 ps beyond zero and the setup repair
25 ps, the step from the global-route estimate to extraction that release
1.0 measured for hold at FF on the endpoints behind hold buffers (95th
percentile) and for setup at SS on the 200 worst endpoints (90th
percentile, run correlation-r10). The scan inputs keep a 12 ps margin, the
worst step measured, because a step straight from QN to SI has no logic
cell that the final ECO could swap (the slew ECO's final stage can slow its
launching flop, described below). RVT is
loaded but kept out of synthesis and repair. The final stage's ECO swaps
cells on a failing hold path, hold buffers among them, from LVT to RVT where
setup allows, which needs no new wiring. The RVT delay cells (HB1xp67 to
HB4xp67) give more delay for their area, but as the resizer's only hold
cells they stalled the repair on freeze-4's tree with hold still 26 ps short.
Most hold misses after the tree are scan inputs fed straight from the
previous flop of a chain on an earlier leaf. A pass of the flow's own puts
a chain of the kit's RVT hold cells (HB1xp67 to HB4xp67) in front of each
such SI pin, enough for the margin at both corners, between the setup and
the hold repair: the resizer alone, one endpoint an iteration, slowed to 18
a minute with thousands of them left on freeze-5's tree, and small LVT
buffers in their place took the hold buffers to 8.67% of the cell area.
HB4xp67 gives about 3.5 times the delay of BUFx2 for its area. The resizer
then mends the rest with LVT buffers. Capture paths between the two trees
on ``scan_clk`` are repaired like any other, since a cut naming every scan
flop's D pin made each repair step three times slower; sign-off does not
time them, because the flop's D hold check holds only with SE low.

Slew is repaired on estimates, 10% inside the Liberty limit (0.32 ns), and
signed off on extraction at every corner. The two agree within 26% at 95%
of the loads over 150 ps, and in freeze-12 only one net was over the limit
once extracted. That net, ``net6830``, went through 235 vias and read 0.204
ns estimated and 0.372 ns extracted (run slew-ratio). A repair margin wide
enough for it, tried at global route, added 252 buffers on 131 nets and 28.7
um2, more than the 26.3 um2 that the area goal (8,830 um2) left.

So a slew ECO follows the final stage as a stage of the flow, with no
sign-off configuration of its own. It reads the final extraction at the slow
and fast corners and takes every load over its Liberty limit from the
timer's report. Each such net gets one ``BUFx4f`` (LVT, named
``eco_slew_buf_<N>``, not a hold cell) at the centre of those loads, which
it then drives, and every other cell is held. The whole block, clock nets
included, is then routed again from new guides with the route stage's
settings, since routing from the old wires did not converge (run
eco-slew1). The M7 band stays blocked, since its blockage is stored in the
database. The ECO makes one pass. A load still over its limit after the
second routing fails sign-off's electrical check and stays open until a
further run.

The ECO's final stage runs the final stage's swaps on the new extraction
(faster flavours on failing setup paths, slower ones on failing hold paths)
and then gives the launching flop of any hold miss left the next slower
flavour, where setup through its outputs has 15 ps to spare. That covers a
step straight from QN to SI, where no logic cell can be swapped (eco-slew2:
0.05 ps short at FF after the second routing). With no load over its limit
the final database goes on unchanged into this final stage, so every build
gets the flop swap. No cell is added for hold after the second routing, so
a miss larger than the swaps can mend stays open. Sign-off's slack, clocks,
electrical and routing checks and the project's clock-tree and M7 checks run
on the ECO's database.

Each flop holds its register's value, as the RTL does. The kit's flops have
only an inverted output, so synthesis puts an inverter after each one and
folds it into the logic it drives where it can.

Size
====

The first synthesis at 48 entries gave 63,596 cells, well above the estimate,
because each ASAP7 scan flop has only an inverted output (about 12,000
inverters stay) and each table entry costs about 690 cells. At 32 entries it
gave 52,578. We set ``OPEN_LINES`` to 32, the lowest depth allowed, since it
comes nearest 50,000 placed instances (runs/synth-size.rst). With the adder
mapping of the committed flow the synthesis is now 46,284 cells, and the
placed design has 50,620 instances, 3,111 of them taps (run ci-1). The
outline stays the trial one until RTL freeze, when it is fixed for 48%
starting utilization.

RTL freeze
----------

The RTL is frozen at the commit that added the clock-mux placement, after
the last change that the first full pass called for: the AHB response flops
clear ``hresp`` from the second reset cycle, because the four-state
simulation found ``ahb_hresp`` unknown two cycles after the reset on the
clock-tree netlist. Later RTL changes need a reason from a report, a review
or a failing test.

One change has been made since, for the reason recorded in the run record of
the frozen RTL's clock trees. ``u_buffer_write`` had one clock gate, on
``wr_valid``, for its 1,293 data, mask and address flops, and that gate's
subtree was the deepest branch of the ``clk_fab`` tree, so every other branch
was delayed to match it. The data flops of each 64-bit lane now have a gate
of their own, which opens when the write has a byte in that lane. A lane
left out keeps its old data, and its all-zero mask keeps that data out of
the macro, so what the macros hold is unchanged. The bench, coverage and
mutants pass as before (run tb7). On the clock-tree database of run freeze-3
the estimated shift-mode insertion of ``clk_fab`` at SS fell from 369.1 ps
(run cts-3) to 357.2 ps, and the routed tree of that run, with extracted
parasitics, gives 342.4 ps, within the limit of 350 ps.

Release 1.1 keeps the RTL and the testbench of release 1.0 and changes only
the flow: the clock tree's buffers, the scan order after the tree, the
estimate's wire values and the repair margins. It is a new run of the whole
flow, not an ECO on release 1.0's database, and release 1.0 rebuilds from its
own commit.

Run freeze-1 synthesized the frozen RTL to 46,637 cells with 6,772 um2 of
standard cells and 2,293 um2 of macros (9,065 um2 in all). Synthesis counts
each macro's Liberty area (229.3 um2); the floorplan counts its layout,
8.36 x 28 um (234.1 um2), which is the figure behind the 48.2% below. After the scan
swap and with 3,310 tap cells the floorplan holds 10,092 um2. At 48% that needs a
core of about 21,000 um2, which at 1.5:1 and with the 1.08 um margin on each
side gives a 180 x 120 um outline (21,600 um2). Its core of 177.84 x 117.84
um (20,957 um2) is then 48.2% full, the figure that the floorplan reports as
48%.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - Item
     - Plan (est.)
     - 48 entries
     - 32 entries
     - Run
   * - Flops
     - 14.7k
     - 14,861
     - 12,051
     - synth-48, synth-32
   * - Synthesized cells
     - 39k
     - 63,596
     - 46,284
     - synth-48, ci-1
   * - Standard-cell area, um2
     - 7,280
     - 8,559
     - 6,747
     - synth-48, ci-1
   * - Placed instances
     - 48k
     - \-
     - 50,620
     - ci-1
   * - Utilization at the trial outline
     - \-
     - \-
     - 53%
     - ci-1
   * - Outline, um
     - 172 x 115 (trial)
     - \-
     - 180 x 120 (frozen)
     - freeze-1

Verification
============

The interface specification and a Python reference model came before the
RTL. The model is transaction-level. It takes the writes, fences and
register settings and gives each stream's stashes in order, with their
bytes, sequence numbers and completions. It also carries the tests that the
testbench cannot afford, such as the count saturating after 65,535 lines.

Murphi models
-------------

Ordering is the main job of the block, so its protocol is model-checked
before the RTL that implements it, in two small Murphi models that
``make model`` runs outside CI.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - Scope
   * - ``wcb_messages``
     - The messages between the table, the flush queue, the link side and
       the slot and fence returns, with two streams, two entries, three
       slots, two line addresses and two fences. A message that a state
       does not expect is an error. Checks slot ownership, data, per-stream
       and same-line order, fence completion and deadlock
   * - ``wcb_order_pipeline``
     - The order-table pipeline cycle by cycle, with its forwarding, partial
       lines and markers. Checks sequence numbers, counts and completions

``make model`` runs twelve checks: five on the protocol as planned and seven
on a model with a known fault, each of which must fail. The figures are from
one run on two threads with rumur 2025.02.02 (run murphi-1).

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Check
     - Content
     - States
     - Result
   * - messages
     - Base model with the progress check
     - 190,156
     - pass, 16 s
   * - messages_stalls
     - One pending fence per stream, one-entry marker queue
     - 224,432
     - pass, 20 s
   * - messages_writes3
     - Three writes in flight, no progress check
     - 3,591,324
     - pass, 81 s
   * - messages_reset
     - Link reset, one pending fence, one core
     - 2,035,340
     - pass, 141 s
   * - order_pipeline
     - Forwarding from L2 and L3
     - 572,416
     - pass, 6 s
   * - messages_marker_first
     - Markers with absolute priority
     - 18,442
     - fails as it must
   * - messages_return_room
     - Slot-return room without counting granted lines
     - 96,924
     - fails as it must
   * - messages_no_timeout
     - Timeouts off
     - 843
     - fails as it must
   * - messages_reset_keeps_pend
     - Pending counts kept through a link reset
     - 10,358
     - fails as it must
   * - messages_reset_no_loss
     - No loss mark at a link reset
     - 76,279
     - fails as it must
   * - order_pipeline_no_forward
     - No forwarding
     - 3,300
     - fails as it must
   * - order_pipeline_one_forward
     - Forwarding from L2 only
     - 13,745
     - fails as it must

What the models found:

* A fence marker could overtake its stream's older line. With markers ahead
  of every line, stream S writes one byte of line X with a fence (F1 rides on
  the new entry A), a pure fence F2 on S queues a marker, and the marker is
  picked before A, so a completion is formed while A has not left. This is
  review row R3-1, and the model passes with its fix: a queued marker waits
  for the entries of its stream that were open when its fence arrived.
* P1 must follow its pick by exactly one cycle. When P1 could lag, two fenced
  entries of one stream and epoch were both picked before either record was
  formed, and both carried the fence flag. The hardware is safe because P1
  never stalls (the flush-queue room rule) and reads the registered closing
  flags.
* The slot-return room rule must count lines granted and not yet pushed, as
  R2-1 does for fence records. The scheduler does so. At the planned depths
  the slot-return FIFO cannot fill, so this one stays a model-only case.
* Forwarding from both previous issue slots is needed (DR-1). Without it, two
  back-to-back lines share a sequence number. With L2 only, two lines one
  empty slot apart still do, because of the old-word rule.
* With timeouts off, a partial line of a quiet stream stays open until a
  write fills it, a fence closes it or eviction takes it. That is how the
  bridge is meant to behave with ``TIMEOUT.TICKS`` = 0.

What had to be decided: an open entry is valid and not closing; a fence marks
only open entries and needs a marker when none of the old epoch is left;
forwarding into L1 takes the L2 word before the L3 word; a fence is counted
as pending from F1 on, so a request held in the ingress at a link reset is
processed after the error completions. The models treat every event as one
step in any order (except P1 right after its pick), let timeouts pick the
oldest open entry, and take at most one link reset per run. They leave out
sequence values in the message model, the fabric reset alone, FIFO pointers,
the zeroing sweep and exact clock ratios. Sizes, per-check reasons and the
full list are in the models' own notes (*Murphi models of the ordering
protocol*).

Each counterexample is a bench test: the marker case is
fences/marker_behind_line, the double fence flag is fences/two_lines_one_fence,
the sequence-number collisions are ordering/seq_patterns, timeouts off is
partial/timeout_disabled, pending fences at a link reset are
reset_link/pushed_fences, and the write lost to a link reset is
reset_link/loss_then_fence.

Testbench
---------

The self-checking testbench is written from the interface specification by
someone other than the RTL's author. Its adapter model returns credits and
its scoreboard checks every flit against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - Sustained traffic that merges into full lines, with periodic fences.
       Prints ``FIGURE fab_accept_pct``, which must be 100, and gives the
       activity for power
   * - random
     - Random traffic, one run per seed
   * - ordering
     - Sequence-number patterns, same-line order across a fence, core
       change and map rewrite
   * - fences
     - Pure fences with and without open lines and with the table full,
       fence rate, completion bursts
   * - partial
     - Partial-heavy traffic, reporting its link-bound rate, zeroed bytes,
       a fill in the closing cycle
   * - evict
     - Many open streams with one full-rate stream, the table and slot
       reserves
   * - ahb
     - Every register, IDLE, back-to-back transfers, ERROR
   * - reset_fab
     - Fabric reset alone in mid-traffic, at the minimum length, in each
       cycle of a transfer between clocks, and the first access after it
   * - reset_link
     - The same for the link reset, with error completions and the loss
       rule
   * - reset_both
     - Both resets together from a random start state
   * - cases
     - The directed cases and the model counterexamples in tests/cases

Each finding of the design review has its own test or run, listed in the
design review.

Release 1.2: emptying the bridge
================================

Release 1.2 adds CTRL bit 1, DRAIN, so that software can empty the bridge
before it resets or stops a link. Today a link reset drops every open line,
and with TIMEOUT at 0 a partial line can stay open for ever. The interface
specification gives the register, its reset values and the sequence
(sections Registers, When lines close, Emptying the bridge and What each
reset does).

Function
--------

DRAIN is one more flop in ``wcb_regs``, written with ENABLE from
``ahb_hwdata[1]`` and read back in bit 1 of CTRL. Like every AHB register it
is reset by the fabric-side reset only, to 0, and a link reset keeps it.
``wcb_flush_select`` takes it as a third reason to make every open entry a
candidate:

.. code-block:: systemverilog

   assign candidate = entry_active & (due | {OPEN_LINES{evict_mode | drain}});

So DRAIN changes which entries are candidates and nothing else. Oldest-first
selection, the marker rule and the flush-queue room check do not look at why
an entry is a candidate, and with DRAIN the candidate set is exactly the one
that a reserve already gives. The Murphi message model takes DRAIN as a free
input that can rise and fall in any state, and one more check shows that with
the timeout off, DRAIN alone empties the bridge.

EVICTIONS counts lines picked only because of a reserve. The flag that P1
registers for it was "picked and not due", which with DRAIN would count
every line that DRAIN closes. It becomes "picked, not due, and a reserve
holds" (``evict_only & evict_mode``), which is the same as before whenever
DRAIN is 0. LINES counts every line, as before.

Software clears ENABLE and sets DRAIN in one write, waits for IDLE, then
resets or stops the link, and afterwards writes CTRL = 1. The integration
notes give the sequence.

Build
-----

Release 1.1's RTL, testbench and models stay as they are. The change to the
RTL, the testbench and the models is one patch, ``eco/drain.patch``, which
``make`` applies to a copy in ``build/drain``, and the flow builds that copy
from synthesis on. The ECO that put DRAIN into release 1.1's routed database
for release 1.2 is recorded in ``runs/eco-drain.rst``.

Release 1.3: link-reset mends
=============================

Release 1.3 adds no feature to release 1.2 and mends two faults of the link
reset in the same patch. A fence completion waits in L3 to L7, so that a
link reset that cuts off its line also drops it (section Resets), and the
fence-completion FIFO has 16 entries to keep a stream that fences every line
at one write per cycle (section Queues). STATUS.LINK_RESET reads the fabric
side's hold, which lasts until the last error completion is out.
