=====================================================
Write-combining stash bridge: interface specification
=====================================================

The bridge ``wcb`` takes partial-line device writes from the I/O fabric on
``clk_fab`` (800 MHz), merges them into 64-byte lines for each target core,
and stashes every line across the die-to-die link on ``clk_link``
(1.125 GHz). Each write names a byte address, a stream and a core. Writes of
one stream to one line are merged into an open line until the line is full,
times out, is fenced or is evicted. The line then leaves on the link as one
flit, or as two flits when some of its bytes were never written. A fence
write closes every open line of its stream, and the bridge reports on the
fabric side when all of them have left. An AHB-Lite slave holds the enable,
the timeout, the stream-to-core map and a few counters.

This page gives what is seen at the pins and in the registers. The design
plan gives the internals. Where a cycle count below
depends on the internals, it is stated as a bound that every legal
implementation of the plan meets.

Ports
=====

All ports are single-ended CMOS. Inputs go straight into a flop and outputs
come straight from a flop through one buffer, apart from the AHB response
flops described under `AHB-Lite slave`_. Edges refer to the macro outline.

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 16 6 6 10 7 55

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``clk_fab``
     - 1
     - in
     -
     - south
     - Fabric clock, 800 MHz (1250 ps). The rules of this specification
       hold with each clock at its rated frequency or up to 10% below it,
       so ``clk_link`` is always the faster clock
   * - ``rst_fab_n``
     - 1
     - in
     - async
     - south
     - Fabric-side reset, active low, asynchronous to both clocks
   * - ``clk_link``
     - 1
     - in
     -
     - north
     - Link clock from the adapter, 1.125 GHz (888.9 ps), asynchronous to ``clk_fab``
   * - ``rst_link_n``
     - 1
     - in
     - async
     - north
     - Link-side reset, active low, asserted together with the adapter's own reset
   * - ``scan_clk``
     - 1
     - in
     -
     - west
     - Tester clock, 100 MHz, used when ``test_mode`` is high
   * - ``test_mode``
     - 1
     - in
     - static
     - west
     - 1 puts every flop on ``scan_clk``; 0 in functional use
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - west
     - 1 shifts the scan chains and holds every SRAM enable off
   * - ``scan_in``
     - 16
     - in
     - scan_clk
     - west
     - Scan chain inputs, bit k feeds chain k
   * - ``scan_out``
     - 16
     - out
     - scan_clk
     - west
     - Scan chain outputs, bit k ends chain k

.. list-table:: Fabric ingress and fence completion
   :header-rows: 1
   :widths: 18 6 5 9 7 55

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``fab_valid``
     - 1
     - in
     - clk_fab
     - south
     - A write is offered in this cycle
   * - ``fab_ready``
     - 1
     - out
     - clk_fab
     - south
     - The bridge takes the offered write at the next rising edge
   * - ``fab_addr``
     - 40
     - in
     - clk_fab
     - south
     - Byte address. Bits 39:6 name the line, bits 5:0 are ignored
   * - ``fab_data``
     - 512
     - in
     - clk_fab
     - south
     - Line-aligned data. Byte i of the line is ``fab_data[8i+7:8i]``
   * - ``fab_be``
     - 64
     - in
     - clk_fab
     - south
     - Byte enables. Bit i enables byte i of the line
   * - ``fab_stream``
     - 6
     - in
     - clk_fab
     - south
     - Stream ID (0 to 63). Ordering and fences apply per stream
   * - ``fab_core``
     - 6
     - in
     - clk_fab
     - south
     - Target core, unless the stream's map entry overrides it
   * - ``fab_fence``
     - 1
     - in
     - clk_fab
     - south
     - Fence flag. The write fences its stream after its own bytes are merged
   * - ``fab_fence_done``
     - 1
     - out
     - clk_fab
     - south
     - One-cycle pulse per fence completion
   * - ``fab_fence_error``
     - 1
     - out
     - clk_fab
     - south
     - The completing fence's stream may have lost writes to a link reset
   * - ``fab_fence_stream``
     - 6
     - out
     - clk_fab
     - south
     - Stream of the completing fence
   * - ``fab_fence_seq``
     - 16
     - out
     - clk_fab
     - south
     - The stream's next stash sequence number at the fence
   * - ``fab_fence_lines``
     - 16
     - out
     - clk_fab
     - south
     - Lines of the stream stashed since its previous fence completion

.. list-table:: AHB-Lite slave
   :header-rows: 1
   :widths: 18 6 5 9 7 55

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``ahb_hsel``
     - 1
     - in
     - clk_fab
     - south
     - Slave select
   * - ``ahb_haddr``
     - 12
     - in
     - clk_fab
     - south
     - Byte address within the bridge's 4 KB window
   * - ``ahb_htrans``
     - 2
     - in
     - clk_fab
     - south
     - IDLE, BUSY, NONSEQ or SEQ
   * - ``ahb_hwrite``
     - 1
     - in
     - clk_fab
     - south
     - 1 for a write
   * - ``ahb_hsize``
     - 3
     - in
     - clk_fab
     - south
     - Transfer size. Only word (``3'b010``) is supported
   * - ``ahb_hwdata``
     - 32
     - in
     - clk_fab
     - south
     - Write data, in the data phase
   * - ``ahb_hready``
     - 1
     - in
     - clk_fab
     - south
     - Bus ready, the previous transfer has ended
   * - ``ahb_hreadyout``
     - 1
     - out
     - clk_fab
     - south
     - The bridge's own ready
   * - ``ahb_hresp``
     - 1
     - out
     - clk_fab
     - south
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - 32
     - out
     - clk_fab
     - south
     - Read data, valid in the cycle that ends a read's data phase

.. list-table:: Link egress
   :header-rows: 1
   :widths: 18 6 5 9 7 55

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``link_valid``
     - 1
     - out
     - clk_link
     - north
     - A flit is on ``link_header`` and ``link_data`` in this cycle
   * - ``link_header``
     - 64
     - out
     - clk_link
     - north
     - Flit header, see `Link egress`_
   * - ``link_data``
     - 512
     - out
     - clk_link
     - north
     - Flit payload
   * - ``link_credit``
     - 1
     - in
     - clk_link
     - north
     - Returns one credit in every cycle in which it is high

The data pins are placed by lane. Lane k (bytes 8k to 8k+7) of ``fab_data``
is on the south edge directly below lane k of ``link_data`` on the north
edge, lanes 0 to 7 from west to east. The address, byte enables and control
pins are at the centre of the south edge, the AHB pins at its east end, and
the header, valid and credit pins at the centre of the north edge.

Outputs that carry data (``link_header``, ``link_data``,
``fab_fence_stream``, ``fab_fence_seq``, ``fab_fence_lines``,
``fab_fence_error`` and ``ahb_hrdata``) mean something only when their valid
signal is high. The control outputs (``fab_ready``, ``fab_fence_done``,
``link_valid``, ``ahb_hreadyout`` and ``ahb_hresp``) are never unknown after
their domain's reset has ended.

Fabric ingress
==============

A write is taken at a rising edge of ``clk_fab`` where ``fab_valid`` and
``fab_ready`` are both high. ``fab_ready`` is a flop and does not depend on
``fab_valid`` in the same cycle. The bridge does not need a write to be held
until it is taken, so the fabric may change or withdraw a write that has not
been taken. While nothing stalls, ``fab_ready`` stays high and one write is
taken in every cycle.

A write touches exactly one line. The line address is ``fab_addr[39:6]``,
and ``fab_data`` is laid out as the line itself, so byte i of the line is
``fab_data[8i+7:8i]`` whatever the low address bits are. Bytes whose enable
is low are ignored.

The line's target core is resolved when the write is taken:

* If ``MAP[fab_stream].OVERRIDE`` is 1, the core is ``MAP[fab_stream].CORE``.
* Otherwise the core is ``fab_core``.

The map is read in the cycle in which the write is taken. A write taken in
the cycle that ends an AHB write to its map entry may see the old or the new
entry. Every later write sees the new one.

What a write does
-----------------

The bridge keeps up to ``OPEN_LINES`` (32) open lines. An open line belongs
to one line address, one stream and one core, and holds a byte-valid mask
and the bytes written so far. Within a stream, a fence starts a new epoch,
and an open line of an older epoch can no longer be merged into.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Write
     - Effect
   * - Byte enables not all zero, no open line of this line address,
       stream and epoch
     - A new open line is allocated with the write's bytes. Its other
       bytes are invalid.
   * - Byte enables not all zero, open line found, same resolved core
     - The bytes are merged into the open line. A byte written again
       takes the newer value.
   * - Byte enables not all zero, open line found, different resolved core
     - The open line is closed with the bytes it has, and a new open line
       is allocated for the write. The old line is stashed first.
   * - ``fab_be`` all zero, ``fab_fence`` low
     - Taken and dropped. It has no effect and is not counted.
   * - ``fab_be`` all zero, ``fab_fence`` high
     - A pure fence. It never allocates a line.
   * - Byte enables not all zero, ``fab_fence`` high
     - Merged or allocated as above, in the current epoch, and then
       fences the stream.

A fence on stream S closes every open line of S, including the one that
its own bytes went to, and starts a new epoch of S. Writes of S taken after
the fence open new lines even if their line address is still open in the old
epoch. The fence completes once every line of S from before it has been sent
on the link. A fence orders its own stream only.

``fab_ready`` is low in these cases:

* while the fabric-side reset is in effect,
* from the time a link reset is seen on the fabric side until every error
  completion that it causes has been given (see `Resets`_),
* while ``CTRL.ENABLE`` is 0,
* when the merge stage stalls and the two-entry input buffer is full.

The merge stage stalls on a write that needs a new line when no table entry
or no free slot is left, on a fence when its stream already has three fences
that have not yet been passed to the link side (pushed into the flush
queue), and on a pure fence that
needs a marker while the four-entry marker queue is full. A stall holds every
stream, because writes are decided in order. Up to two writes can be taken
after the stall begins. They wait in the input buffer, and nothing is lost.

When lines close
----------------

An open line is closed for one of these reasons:

* **Full.** All 64 bytes are valid.
* **Timeout.** The line's age has reached ``TIMEOUT.TICKS``.
* **Fence.** A fence of its stream was taken after the line was opened.
* **Core change.** A write to the same line and stream named a different
  core.
* **Eviction.** More than ``OPEN_LINES`` - 4 lines are open (the table
  reserve), or more than 52 (64 less the slot reserve of 12). A line already
  picked for closing no longer counts as open. While either holds, every
  open line is a close candidate. At ``OPEN_LINES`` = 32 only the table
  reserve can act.
* **Drain.** ``CTRL.DRAIN`` is 1. While it is, every open line is a close
  candidate, as under a reserve.

The bridge closes at most one line per ``clk_fab`` cycle, always the oldest
candidate by the time it was opened. Fence markers (see `Fences`_) go ahead
of line closings, with one exception that keeps each stream's fences in
order: a marker waits while its stream still has an older fenced line open,
and while it waits no younger line of that stream is closed. A line that is a candidate but not yet picked still takes
merges, which happens for example while link credits are short.

The age counts ticks of a free-running prescaler that ticks once every 16
``clk_fab`` cycles. Age is counted from the cycle in which the line was
allocated, not from its last write, and it saturates at 255. A line is timed
out once its age is at least ``TICKS``, so it becomes a close candidate
between 16 x ``TICKS`` - 15 and 16 x ``TICKS`` ``clk_fab`` cycles after its
allocation. ``TICKS`` = 0 disables the timeout. A new ``TICKS`` applies at
once to every open line, so lowering it can close many lines together.

As seen at the pins, a line that closes only by its timeout is never
stashed earlier than 16 x (``TICKS`` - 1) ``clk_fab`` cycles after the
write that opened it was taken. On an otherwise idle bridge with credits
in hand, its first flit appears no later than 16 x ``TICKS`` + 8 ``clk_fab`` cycles plus 10
``clk_link`` cycles after that write.

Emptying the bridge
-------------------

``CTRL.DRAIN`` closes every open line without waiting for a reason. While
it is 1, every open line is a close candidate, so lines close one per
``clk_fab`` cycle, oldest first, as fast as the flush queue takes them. The
usual rules still hold: a marker goes ahead of younger lines and waits for
the older fenced lines of its stream, lines of one address and stream leave
in the order they were opened, and every fence completes after its lines.
Lines that closed for their own reason before DRAIN was set may have left
ahead of older lines of their stream, as they would without DRAIN. A line
closed this way counts in LINES. It counts in EVICTIONS only if a reserve
held in the cycle in which it was picked, as it would have without DRAIN.

DRAIN acts from the first pick after the edge that ends the CTRL write's
data phase. While credits and room in the flush queue allow, N open lines
are then picked in N cycles, plus one cycle for each marker that becomes
ready meanwhile. On an
otherwise idle bridge with credits in hand, the first flit of a line that
DRAIN closes appears no later than 8 ``clk_fab`` cycles plus 10
``clk_link`` cycles after that edge. A line that opens while DRAIN is 1 is
stashed on such a bridge no later than 9 ``clk_fab`` cycles plus 10
``clk_link`` cycles after the write that opened it was taken. Clearing DRAIN
acts from the same point as setting it, and a line picked before then stays
picked.

Software empties the bridge by writing CTRL with ENABLE 0 and DRAIN 1, then
reading STATUS until IDLE is 1. ``fab_ready`` is a flop, so a write can
still be taken at the first edge after the one that ends the CTRL write's
data phase. It reaches the table one cycle later, and IDLE shows it one
cycle after that. The first STATUS read must therefore have its address
phase at least 4 ``clk_fab`` cycles after the edge that ends the CTRL
write's data phase, or an IDLE of 1 may be from before that write. IDLE
needs link credits to rise, since the last slots come back only after their
flits have left. IDLE says nothing about flits that the link adapter still
holds, so before a link reset software must also wait until the adapter has
sent them on. IDLE is read with LINK_RESET at 0: while a link reset holds the
fabric side, the table and the free list are reset and IDLE can read 1 with
writes still waiting in the ingress. The integration notes give the whole
sequence around a link reset.

With ENABLE and DRAIN both 1, writes are still taken at one per cycle and
merged as usual. A line is a close candidate from the cycle after it is
allocated, and a write merges into it up to and including the cycle in which
it is picked. A run of writes to one line then leaves as several partial
lines. How the writes split between those lines depends on credits and on
the other streams, and is free. Every write's bytes are in exactly one
line, the lines of one address and stream leave in write order, and
fences complete as without DRAIN.

STATUS reads as usual while DRAIN is 1. OPEN_ENTRIES falls as lines close,
and IDLE is 1 once no line is open, every slot is back and no fence is
waiting. DRAIN stays 1 until software clears it. It has no effect on
``fab_ready``, TIMEOUT or the map.

Link egress
===========

Every flit is one cycle with ``link_valid`` high. A full line is one flit.
A partial line, one with at least one invalid byte, is two flits in
consecutive ``clk_link`` cycles, a mask flit and then a data flit. The two
are never separated by another flit. A partial line needs two flits because
512 data bits, a 64-bit mask and the routing fields do not fit in one
576-bit flit.

.. list-table:: Flit kinds
   :header-rows: 1
   :widths: 10 22 68

   * - kind
     - Flit
     - ``link_data``
   * - 0
     - Full line
     - Byte i of the line in bits 8i+7:8i
   * - 1
     - Partial line, mask flit
     - Bits 63:0 hold the byte-valid mask (bit i for byte i). Bits 511:64
       are zero
   * - 2
     - Partial line, data flit
     - Byte i in bits 8i+7:8i where valid. Every invalid byte is zero
   * - 3
     - not used
     -

.. list-table:: ``link_header``
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - kind
     - Flit kind, as above
   * - 61:56
     - core
     - Resolved target core of the line
   * - 55:50
     - stream
     - Stream of the line
   * - 49:34
     - seq
     - Stash sequence number of the line within its stream
   * - 33:0
     - line
     - Line address, ``fab_addr[39:6]`` of the writes

Both flits of a partial line carry the same core, stream, seq and line.
Invalid bytes are always sent as zero, never as a slot's old contents.

Credits
-------

The adapter has a 16-flit buffer. The bridge holds 16 credits after a link
reset, spends one on a full line and two on a partial line, and gets one
back in every ``clk_link`` cycle in which ``link_credit`` is high. A line is
granted to the link only when all of its credits are in hand, so a partial
line waits for two. A fence marker takes no credit and sends no flit. A
credit returned in cycle c can be used by a grant no later than cycle c + 2.
The count never goes above 16. The adapter must never return more credits
than flits it has received, and the bridge clips any excess at 16 without
reporting it. ``link_credit`` is ignored during a link reset and its zeroing
sweep.

Sequence numbers
----------------

Each stream has a 16-bit stash sequence number. It is 0 after a link reset.
Every line of the stream, full or partial, is stamped with the current number
in its header, and the number then goes up by 1, wrapping from 0xFFFF to 0.
Markers take no number. The lines of one stream leave in the order in which
they were closed, so consecutive lines of a stream carry consecutive numbers.
A fabric-side reset alone does not restart the numbers and does not leave a
gap, because lines dropped by that reset were never granted.

Fences
------

A fence goes out with its stream's last line from before the fence. That
line is the youngest one of the old epoch to be closed, and its record
carries the fence flag. When the stream has no such line left open, which
is always the case for a pure fence on a stream with no open line, the
bridge queues a fence marker instead. A marker takes no slot, credit, flit
or sequence number, but it does take one ``clk_link`` issue cycle. Either
way a fence costs at most one closing, so fences do not slow the ingress.

Up to three fences per stream can wait for their lines to close. A fourth
stalls the merge stage until the line or marker carrying the oldest has been
picked and its record formed, which takes two ``clk_fab`` cycles once it is
the oldest candidate.

Fence completion
----------------

Every fence that is taken gets exactly one completion, unless a
fabric-side reset comes first. A completion is one cycle of
``fab_fence_done`` with these fields:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning
   * - ``fab_fence_stream``
     - The fence's stream
   * - ``fab_fence_seq``
     - The stream's next sequence number at the fence. Every line of the
       stream stamped with a smaller number (counting back to the previous
       completion, modulo 2^16) left the bridge before the completion, and
       every later line carries this number or a larger one
   * - ``fab_fence_lines``
     - Lines of the stream sent since its previous fence completion, or
       since the link reset, including the line that carried the fence.
       Saturates at 0xFFFF
   * - ``fab_fence_error``
     - 1 when writes of the stream taken before the fence may have been
       lost to a link reset. ``fab_fence_seq`` and ``fab_fence_lines`` are
       then 0 for a completion given by the reset itself

Completions of one stream come in fence order. The output has no
back-pressure, so the fabric must take one completion in any cycle. A fence
that rides on a line has ``fab_fence_seq`` one above that line's number. A
marker reports the number as it stands and the lines counted since the
previous completion, which can be 0. A completion means that the flits have
left the bridge. It says nothing about the remote cache.

Throughput and latency
======================

The ingress takes one write per ``clk_fab`` cycle, 800 M writes/s. The link
carries one flit per ``clk_link`` cycle, that is one full line or half a
partial line, so it moves 1.125 G full lines/s (72 GB/s of line data) but
only 562.5 M partial lines/s.

The ingress keeps its full rate as long as writes merge into full lines. For
example, 64-byte writes that each fill a line need 800 M flits/s, and four
16-byte writes per line need 200 M flits/s. Traffic in which most lines stay
partial is link-bound. If every write opens its own partial line, the link
would need 1.6 G flits/s against 1.125 G, so about 70% of the cycles can take
a write. The sustained workload in the testbench merges into full lines, and
its figure ``fab_accept_pct`` must be 100. A partial-heavy run reports its
link-bound rate as a figure, not as a goal.

The full link rate needs credits to come back in time. The bridge's own
part of the credit loop is 5 ``clk_link`` cycles (3 from grant to flit and 2
from ``link_credit`` to the next grant), so the adapter must return a credit
within 11 cycles of taking a flit of a full line, and within 10 cycles of
taking a flit of a partial line, to keep one flit per cycle. A partial line
is granted only with both of its credits in hand.

From flush grant to the first flit is 3 ``clk_link`` cycles, within the
specification's limit of 5. The data flit of a partial line follows one
cycle later. On an idle bridge with credits in hand, the flit of a line
leaves no later than 9 ``clk_fab`` cycles plus 10 ``clk_link`` cycles after
the write that fills it, most of it in the clock-domain crossing.

AHB-Lite slave
==============

The slave supports 32-bit word transfers only. Bursts are taken as a run of
single transfers.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Transfer
     - Response
   * - ``ahb_hsel`` low, or IDLE or BUSY
     - Zero-wait OKAY
   * - NONSEQ or SEQ to a mapped register
     - One wait state, then OKAY with ``ahb_hrdata`` for a read
   * - NONSEQ or SEQ to an unmapped address, with ``ahb_hsize`` other than
       word, or with ``ahb_haddr[1:0]`` not zero
     - One wait state, then the two-cycle ERROR. A write has no effect

A transfer is started in an address phase where ``ahb_hsel``, ``ahb_hready``
and ``ahb_htrans[1]`` are high. For a transfer whose address phase is in
cycle n, the data phase looks like this:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Cycle
     - n + 1
     - n + 2
     - n + 3
     - next address phase
   * - OKAY
     - hreadyout 0, hresp 0
     - hreadyout 1, hresp 0
     -
     - n + 2
   * - ERROR
     - hreadyout 0, hresp 0
     - hreadyout 0, hresp 1
     - hreadyout 1, hresp 1
     - n + 3

Back-to-back transfers therefore take two cycles each. ``ahb_hwdata`` is
taken in the wait cycle, and the register holds the new value at the latest
from the edge that ends the data phase. The ``hreadyout`` and ``hresp`` flops
load from ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` through one gate,
which is what lets an IDLE transfer get its zero-wait OKAY.

Registers
---------

Offsets are from the bridge's AHB window. Bits not listed read as 0 and
ignore writes. A write to STATUS or ID is ignored and answered OKAY. The
event counters wrap at 2^32, and a write of any value clears the counter.
When an event and a clearing write meet in one cycle, the event is counted
after the clear, so the counter reads 1.

.. list-table::
   :header-rows: 1
   :widths: 11 12 10 14 53

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0001
     - 0 ENABLE. 0 holds ``fab_ready`` low. Lines already open still close
       and are stashed as usual. 1 DRAIN (release 1.2 on). 1 makes every
       open line a close candidate (see `Emptying the bridge`_)
   * - 0x004
     - TIMEOUT
     - RW
     - 0x0000_0010
     - 7:0 TICKS, timeout in 16-cycle ticks. 0 disables the timeout
   * - 0x008
     - STATUS
     - RO
     - 0x0002_4000
     - 6:0 OPEN_ENTRIES, table entries in use. 14:8 FREE_SLOTS, slots in
       the free list. 16 LINK_RESET, 1 while a link reset holds the fabric
       side (until its error completions are out). 17 IDLE, 1 when no line
       is open, all 64 slots are free and no fence is waiting for its
       completion
   * - 0x00C
     - ID
     - RO
     - 0x5743_0020
     - 31:16 0x5743. 7:0 ``OPEN_LINES`` (0x20 for 32)
   * - 0x010
     - WRITES
     - RO, W clears
     - 0
     - Writes taken with at least one byte enable, counted when the merge
       stage takes them from the ingress. Through a stall, up to two writes
       taken before a clearing write are counted after it, and a read does
       not yet see them
   * - 0x014
     - LINES
     - RO, W clears
     - 0
     - Line records passed to the link side (markers not counted)
   * - 0x018
     - FENCES
     - RO, W clears
     - 0
     - Fences taken, pure or with bytes, counted when the merge stage takes
       them from the ingress, as for WRITES
   * - 0x01C
     - EVICTIONS
     - RO, W clears
     - 0
     - Lines picked while a reserve held that were not full, timed out,
       fenced or of a changed core. A line that only DRAIN made a candidate
       is not counted
   * - 0x100 + 4n
     - MAP[n], n = 0 to 63
     - RW
     - 0
     - 5:0 CORE, core for stream n. 6 OVERRIDE, 1 to use CORE instead of
       ``fab_core``

Every other address in the window (0x020 to 0x0FC and 0x200 to 0xFFC) is
unmapped and answers ERROR. A line is counted in LINES when its record is
passed to the link side, so LINES can be read before the line's flit has
appeared. IDLE becomes 1 only after the slots of the last lines have come
back from the link side, which is after their flits have left. STATUS reads
0x0002_4000 on an idle bridge with ``OPEN_LINES`` of 32.

Resets
======

``rst_fab_n`` and ``rst_link_n`` are active low and asynchronous to both
clocks. Each one is synchronized into its own domain and into the other one
by two-flop synchronizers, and the flops behind them reset synchronously.
The reset therefore takes effect in a domain within 3 cycles of that domain's
clock after the pin falls, and ends there within 3 cycles after the pin
rises.

Minimum length
--------------

Each reset must be held low for at least 20 ns, which is 16 ``clk_fab``
cycles or 22.5 ``clk_link`` cycles, with both clocks running. Because the
reset is sampled rather than acting asynchronously, a shorter pulse can be
missed by one domain. The length covers two steps. The later of the two
domains sees the pin within 3 cycles of the slower clock (3.75 ns). Both
ends of every clock-crossing FIFO must then be in reset together for at
least 3 cycles of the slower clock (3.75 ns), so that the pointers and their
synchronizers are cleared on both sides before either end runs again. The
two steps take 7.5 ns. The specification sets 20 ns, which holds with
margin whatever the phase of the two clocks and gives a whole number of
``clk_fab`` cycles for the testbench. Every pipeline stage is cleared in the
first cycle of reset in its domain, so the pipelines need no extra time.

What each reset does
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Fabric side
     - Link side
   * - ``rst_fab_n`` alone
     - Everything is reset, the AHB registers included (ENABLE to 1 and
       DRAIN to 0). Open lines, queued records, pending fences and
       completions are dropped, and no completion is given for them
     - Only its ends of the three FIFOs are reset. Records not yet granted
       and completions and slot returns in flight are dropped. A granted
       record finishes, so the two flits of a partial line stay together.
       Credits, sequence numbers and fence counts are kept
   * - ``rst_link_n`` alone (the adapter resets with it)
     - Its ends of the FIFOs, the open-line table, the free list, the
       marker queue and the queued records are dropped. Every fence taken
       and not completed gets an error completion. The AHB registers (CTRL
       with ENABLE and DRAIN included), the map and the counters are kept
     - Everything is reset. The credit count is 16, and the order table is
       zeroed by a 64-cycle sweep, so every sequence number and count
       starts at 0
   * - Both together
     - As for ``rst_fab_n`` alone
     - As for ``rst_link_n`` alone. No completion of any kind is given
       while ``rst_fab_n`` is in effect

Ports during and after a reset
------------------------------

No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - During the reset
     - After the reset
   * - ``fab_ready``
     - Low from at most 3 ``clk_fab`` cycles after either pin falls
     - High again within 8 ``clk_fab`` cycles after ``rst_fab_n`` rises,
       unless a link reset is in effect. After a link reset, high again within 80 ``clk_fab`` cycles after
       ``rst_link_n`` rises plus one cycle per error completion. The first
       write taken is handled normally
   * - ``fab_fence_done``
     - Low during a fabric reset. During a link reset it gives the error
       completions
     - Normal completions resume
   * - AHB
     - During a fabric reset, IDLE gets a zero-wait OKAY. A transfer whose
       data phase falls in the reset is held with ``ahb_hreadyout`` low,
       however long the reset lasts, and no transfer completes or starts an
       ERROR while the reset is seen. An ERROR response whose first cycle is
       on the pins when the reset is first seen shows its second cycle in
       the next cycle, and ``ahb_hresp`` is low from then on. At power-up
       the response flops start unknown and the held-transfer rule keeps
       them, so ``ahb_hreadyout`` can be low through the whole power-up
       reset. A link reset does not affect the slave
     - The held transfer ends with OKAY, read data 0 and no write done.
       ``ahb_hreadyout`` is 1 by the first cycle after the reset. A
       transfer started in the first cycle after the reset gets the usual
       wait state and sees the reset values
   * - ``link_valid``
     - Low from at most 3 ``clk_link`` cycles after ``rst_link_n`` falls.
       During a fabric reset alone, only granted records are sent
     - Low until the sweep ends, 64 to 70 ``clk_link`` cycles after
       ``rst_link_n`` rises. Records queued in the meantime are then sent
       at once
   * - ``link_credit``
     - Ignored during a link reset
     - Ignored until the sweep ends. The count is 16

Writes lost to a reset
----------------------

A fabric reset drops every write whose line has not been granted to the link
side, including writes taken in the up to 3 cycles before the reset takes
effect. A flit that still leaves after a fabric reset is a complete, correct
line. The fabric resets with the bridge, so no loss is reported.

A link reset drops every write that has reached the open-line table and whose
line has not left the bridge before the reset is seen on the fabric side.
Lines that were already granted may still be cut off, since the adapter
resets too. Writes and fences taken in the last cycles before the reset is
seen, and still waiting in the ingress, are not dropped: the
merge stage stalls through the reset and its error completions and then
handles them like any later request, so their lines are stashed with the
new sequence numbers and such a fence completes normally. The loss is
reported through the fence completions by this rule:

* Every fence taken and not yet completed gets an error completion
  (``fab_fence_error`` 1, seq 0, lines 0). These are given one per cycle,
  streams in ascending order, while ``fab_ready`` is low.
* A stream that had a write with byte enables reach the open-line table
  after its last fence is marked. A write still waiting in the ingress does
  not mark its stream. Its next normal completion has ``fab_fence_error`` 1, and the mark
  is then cleared.

The error is conservative. A completion without the error flag means that no
write of the stream before the fence was lost, but a flagged one does not
prove that a write was lost.

Test mode
=========

In functional use ``test_mode`` and ``scan_en`` are 0. With ``test_mode`` at
1, every flop in both domains is clocked from ``scan_clk`` through the clock
muxes, and ``scan_en`` at 1 shifts the 16 chains from ``scan_in[k]`` to
``scan_out[k]``. Each chain lies within one clock domain, and falling-edge
flops come first in their chains. While ``scan_en`` is high the clock gates
are open and every SRAM read and write enable is held off, so shifting does
not change the memories. The resets should be held high during shift. The
chain order and length come from the flow and are listed with the hand-off
views.

Where requests meet
===================

The table gives the outcome wherever two requests meet on one line, stream,
slot or resource. "Order free" means that the testbench must accept either
order.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Same line written by two streams
     - Each stream has its own open line, slot, sequence number and flits.
       The order of the two stashes is free
   * - Same line, same stream, no fence between
     - Merged into one open line while it is open. After it closes, the
       next write opens a new line, which is stashed after it
   * - Same line, same stream, across a fence
     - In order. The line from before the fence is stashed first and has
       the smaller sequence number
   * - A write hits a line in the cycle in which the line is picked for
       closing
     - Merged. The record is formed after the write, so the stash holds
       its bytes and its partial flag is correct
   * - A write hits a line one cycle after it is picked
     - It opens a new line for the same address, which is stashed after
       the closing one
   * - Same line and stream, different resolved core
     - The old line closes with its own bytes and goes to its own core. A
       new line opens for the write and is stashed after it
   * - MAP[n] rewritten while a line of stream n is open
     - Handled as a core change when the next write resolves to another
       core. The open line keeps the core it was opened with
   * - A write that misses while the table is full
     - The merge stage waits and ``fab_ready`` falls, with no loss. The
       table reserve (eviction below 4 free entries) keeps this rare
   * - More than 52 lines open
     - The oldest open lines are evicted, one per cycle, until 52 remain.
       Their writes are not lost. Slots held by queued records can still
       run out, and the merge stage then waits, with no loss
   * - Credits at zero, or one credit for a partial line
     - The grant waits. Records wait in the 16-entry flush queue, and
       when it is full open lines stay open and keep merging
   * - Fence completion FIFO full
     - The grant of a record with the fence flag (line or marker) waits
       until the FIFO has room for it and for every fence record already
       granted. Other streams behind it wait too, since the queue is in
       order
   * - A fourth fence on a stream whose three earlier fences are still
       waiting to be passed on
     - The merge stage stalls and ``fab_ready`` falls until the oldest of
       the three has been passed to the link side
   * - Pure fence, stream has open lines
     - The fence rides on the last of them to close. No extra flit. One
       completion, counting those lines
   * - Pure fence, stream has no open line
     - A marker is queued. No flit, credit or sequence number. One
       completion, with the lines sent since the previous completion
       (often 0)
   * - Fence while the stream's closed lines are still queued
     - The marker goes behind them. The completion follows their flits and
       counts them
   * - Two fences on a stream back to back
     - Two completions in order. A second pure fence finds no open line in
       the new epoch and becomes a marker with ``fab_fence_lines`` 0 and
       the same ``fab_fence_seq`` as the first
   * - ``fab_be`` all zero, ``fab_fence`` low
     - Taken, no effect, not counted in WRITES
   * - ``fab_be`` all zero, ``fab_fence`` high
     - A pure fence, as above. It never allocates a line or a slot
   * - ``rst_fab_n`` alone in mid-traffic
     - Unstashed lines dropped. Granted records finish. Credits and
       sequence numbers continue on the link side. See `Resets`_
   * - ``rst_link_n`` alone in mid-traffic
     - Unstashed lines dropped. Error completions for every waiting fence,
       and the loss mark for streams with unfenced writes
   * - Both resets together
     - Everything restarts as from power-up. No completion is given
   * - AHB transfer during a fabric reset
     - Held with ``ahb_hreadyout`` low, then OKAY with read data 0 and no
       write done
   * - AHB transfer in the first cycle after a fabric reset
     - Normal, one wait state, reset values read
   * - AHB transfer during a link reset
     - Normal. STATUS.LINK_RESET reads 1
   * - ``link_credit`` high during a link reset or its sweep
     - Ignored. The count is 16 when the sweep ends
   * - ``link_credit`` high in the cycle of a grant
     - Both count. The credit is added and the grant's credits are taken
   * - Counter event in the cycle of a clearing write
     - The event is counted after the clear (the counter reads 1)
