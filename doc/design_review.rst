=============
Design review
=============

The plan was reviewed before any design work, from the block's requirements
and the plan alone, by working concrete cases through it (ordinary traffic,
limits, errors and mode changes, budgets). A second reading of the plan found
five more faults (R2-1 to R2-5). After those fixes and the choices made for
the specification, the changed plan was reviewed again in the same way, from
the requirements, the plan and the interface specification only, and that
review found seven (R3-1 to R3-7). Every fix below is in the plan, the
interface specification and the RTL. At RTL freeze the changed parts (the
outline, the tree plan and the AHB response in reset) were reviewed once
more in the same way, which gave R4-1 to R4-10. The per-lane write gates
added after the freeze were reviewed in the same way, which gave R5-1 to R5-7. After the first
whole sign-off the power grid, the M7 band, the hold cells, the flop polarity and the scan-step
buffers changed, and the changed plan was reviewed in the same way, from the requirements and
the plan only, which gave R6-1 to R6-5. For release 1.1 the tree's buffers, the scan order after
the tree and the repair margins changed, and the changed plan was reviewed in the same way, from
the requirements and the plan only, which gave R7-1 to R7-12. Their figures are from the runs
named in each row, and the release run of 1.1 (freeze-8) measures the routed design. Release 1.2
adds CTRL.DRAIN by an ECO on release 1.1's routed database. The changed plan and the changed
interface specification were reviewed in the same way, from the requirements and those two
documents only, which gave R8-1 to R8-10. Release 1.3 mends two faults of the link reset in the fence
completion path and STATUS.LINK_RESET, and the changed plan was reviewed in the same way, from the
requirements and the plan only, which gave R9-1 to R9-8. Release 1.3's database then took a slew
ECO with a second routing of the whole block and a final stage that can slow a flop, and the
changed plan was reviewed in the same way, from the requirements and the plan only, which gave
R10-1 to R10-15.

Bench tests are named as run/test. The Murphi models are ``wcb_messages``
and ``wcb_order_pipeline``, and flow runs are named by stage. Every bench
test named below passes (runs tb4 and tb7), and so does every Murphi check
(run murphi-1). Run freeze-3 took the design from a clean checkout through
routing, GDS and the whole sign-off. Of the rows covered there, DR-8's drop
analysis and the hold side of R4-6 are still open (see the README and
``signoff/pending``), and sign-off's gate-level runs are replaced by the
project's own bench on the final netlist while Verilator 5.046 miscompiles
them.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - serious
     - The order table is read at L1 and written at L3. A grant one or two
       issue slots behind an older grant of the same stream (S, S or S,
       gap, S or S, T, S, or a partial line followed by another line of S)
       reads the old word, so two lines carry one sequence number and fence
       counts come out short. A marker read at the flit stage also
       collided with later grants on the macro's single read and write
       ports.
     - Every record, line or marker, is one read-modify-write, read at L1
       and written at L3. The new word is forwarded from the last two words
       written, empty issue slots counted. No logic relies on a read and a
       write of one word in the same cycle.
     - ``wcb_order_pipeline``. ordering/seq_patterns (the four patterns,
       checking sequence numbers and fence counts)
   * - DR-2
     - serious
     - A pure fence (``fab_be`` zero) that hit no open line allocated an
       entry and a slot, then stashed an empty partial line with the
       slot's stale bytes. It cost two credits and a sequence number, and
       ``fab_fence_lines`` came out one too high.
     - A write with no byte enables never allocates. A pure fence only
       starts a new epoch and queues its fence.
     - fences/pure_fence_no_line, fences/pure_fence_open_lines,
       fences/pure_fence_table_full (no flit, correct count)
   * - DR-3
     - serious
     - Fence markers shared the one push per ``clk_fab`` cycle with lines.
       Full-line writes with a fence every 24 lines needed 25 pushes in 24
       cycles (96% acceptance), and a fence per 256-byte result gave 80%.
     - The fence rides on the record of its stream's last line from before
       it. A marker of its own is queued only when no such line is left.
       Three fences per stream can wait at once (2-bit epoch).
     - workload (periodic fences in the traffic, ``fab_accept_pct`` 100),
       fences/fence_rate
   * - DR-4
     - serious
     - Above about 54 open lines, 64 slots cannot hold the open lines and
       the closed lines still in the slot loop. At 64 entries, 60 partial
       streams and one full-line stream gave about 40% acceptance until
       timeouts fired.
     - The oldest open line is also evicted while fewer than 12 slots are
       free.
     - evict/many_streams (at the chosen ``OPEN_LINES``, acceptance and no
       deadlock)
   * - DR-5
     - serious
     - A reset of one domain alone cleared state that the other side still
       relied on. ``rst_fab_n`` alone set 16 credits while the adapter held
       16 flits, could split a mask flit from its data flit and restarted
       sequence numbers. ``rst_link_n`` alone left fences that never
       complete.
     - A reset table per domain. The fabric reset keeps credits, sequence
       numbers and counts and lets a flit pair finish. The link reset
       drops unstashed lines and completes each waiting fence with
       ``fab_fence_error``. The minimum length is 20 ns.
     - reset_fab/mid_traffic, reset_fab/keeps_credits,
       reset_fab/flit_pair, reset_fab/first_access, reset_fab/fifo_cycles,
       reset_link/mid_traffic, reset_link/first_access,
       reset_link/fifo_cycles, reset_both/min_length,
       reset_both/random_start, reset_both/fifo_cycles (each cycle of each
       FIFO transfer), with the credit count checked against the adapter
       model
   * - DR-6
     - serious
     - A fully registered AHB slave loads ``hreadyout`` and ``hrdata`` from
       inputs that still hold the previous cycle. It cannot give an IDLE a
       zero-wait OKAY and can never return ERROR.
     - The ``hreadyout`` and ``hresp`` flops take ``hsel``, ``htrans[1]``
       and ``hready`` through one gate. One wait state per transfer,
       two-cycle ERROR for unmapped addresses, and ``hreadyout`` low in a
       data phase during reset.
     - ahb/idle, ahb/back_to_back, ahb/unmapped_error,
       reset_fab/ahb_first_cycle
   * - DR-7
     - serious
     - Nine macros in a row with a 10 um channel each are about 165 um
       wide, wider than the 48% outline when the cells come out small
       (``OPEN_LINES`` of 32, or plain flops at synthesis, about 163 um).
     - Macro pairs face a shared channel (R180 and MX), so nine macros and
       five channels take about 145 um. The floorplan script checks the row
       against the outline.
     - Floorplan stage (row check), placement stage at the frozen outline
   * - DR-8
     - serious
     - The grid had no layer between M6 and M8, which both run
       horizontally, so the lower grid could not reach the M9 pins. M7
       straps in the middle third would take reserved tracks.
     - M7 straps in the outer thirds only, counted in the routing budget.
       The middle third is fed sideways on M6.
     - Power-grid stage with check_power_grid, sign-off grid and IR items,
       the M7 reservation check in CI
   * - DR-9
     - serious
     - LVT clock buffers (about 300 ps at this size) plus the clock mux
       (AO22, 40 to 55 ps) and a gate level (30 to 45 ps) give 375 to
       395 ps of insertion, over the 350 ps limit.
     - SLVT or large clock buffers, with the mux and gates in the same
       kind, and clock wires on M5. Budget 260 + 40 + 30 ps.
     - Clock-tree stage with the project's insertion and skew script at
       every corner
   * - DR-10
     - serious
     - A partial line needs 512 data bits, 64 mask bits and 48 routing
       bits, more than one 576-bit flit. All-partial traffic at one write
       per cycle needs about 1.6 G flits/s against 1.125 G.
     - A stated limit of the link format, which carries one full line or
       half a partial line per ``clk_link`` cycle. The sustained workload merges into full
       lines.
     - workload (``fab_accept_pct`` 100), partial (link-bound rate reported
       as a figure, not a goal)
   * - DR-11
     - minor
     - A partial line's data flit carried the slot's old bytes, possibly
       another stream's or core's data.
     - Invalid bytes are sent as zero.
     - Every run's scoreboard, partial/stale_bytes
   * - DR-12
     - minor
     - A partial flag taken when the line is picked is stale if a write
       fills the line in that cycle.
     - The record is formed after the line's last write, at push time.
     - partial/fill_at_close
   * - DR-13
     - minor
     - The 16-bit outstanding count wraps after 65,536 lines between
       fences.
     - The count saturates at 0xFFFF.
     - Reference model test of the saturation. 65,536 lines do not fit in
       the bench's time budget, so the bench does not run it
   * - DR-14
     - minor
     - Same-line order was argued from "the older line closes before a newer
       one opens", which is false after a fence.
     - Same-line order rests on strict oldest-first selection and the
       in-order flush queue.
     - ``wcb_messages`` (same-line order across a fence),
       ordering/same_line_fence
   * - DR-15
     - minor
     - Sign-off holds port registers within max(5% of the period, 30 ps) of
       the mean arrival, 44 ps on ``clk_link`` and 62 ps on ``clk_fab``,
       which is tighter than the 80 ps skew target.
     - The tree targets include both windows.
     - Sign-off timing (clocks item), the project's skew script at the
       clock-tree and routing stages
   * - DR-16
     - minor
     - Mirrored (MX) macros do not put every read pin north. The read
       address, read enable and read clock are at the middle and south end.
     - Text corrected. Both domains' registers sit along the whole channel.
     - Floorplan stage, layout picture checked
   * - DR-17
     - minor
     - With ``scan_en`` held at 1 in the flow, OpenSTA passes no edge
       through the clock gates, so shift hold on gated registers would not
       be repaired although sign-off times it.
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free. The
       sign-off modes set them by case analysis.
     - Sign-off hold in shift mode at SS, TT and FF
   * - DR-18
     - minor
     - The flop estimate added up to 13.8k, not 13k, with the FIFO storage
       under-counted.
     - Restated as about 14k flops.
     - Synthesis stage, first count
   * - R2-1
     - serious
     - The fence-completion FIFO (8 entries) is written on ``clk_link`` at
       up to one completion per issue cycle and read on ``clk_fab`` at one
       per cycle. Pure fences on ten idle streams give ten markers back to
       back. The grant looked only at the FIFO's free space, which leaves
       out the fence records still in L1 to L3, so completions were written
       into a full FIFO and their fences never completed.
     - A record with the fence flag, line or marker, is granted only when
       the FIFO has room for it and for every fence record granted but not
       yet pushed.
     - ``wcb_messages``, fences/completion_burst
   * - R2-2
     - serious
     - A write taken shortly before a link reset is dropped with its open
       line. A fence of that stream taken after the reset completed without
       error, so the fabric took the write as stashed.
     - A stream with a write taken since its last fence is marked at a link
       reset. Its next normal completion has ``fab_fence_error`` set.
     - reset_link/loss_then_fence
   * - R2-3
     - serious
     - The pending-fence count covers only fences not yet pushed into the
       flush queue. A fence already pushed, or granted with its completion
       still crossing, was dropped by a link reset and never completed.
     - A separate count per stream of fences taken and not completed. The
       link reset gives each one an error completion, streams in ascending
       order, with ``fab_ready`` low until they are out.
     - reset_link/pushed_fences
   * - R2-4
     - serious
     - Two writes of one stream to one line with different resolved cores
       (another ``fab_core``, or a map entry rewritten between them) merged
       into one open line, so the second write's bytes went to the first
       core.
     - A hit with a different core closes the old line at once and opens a
       new one for the write. Oldest-first selection keeps the two in
       order.
     - ordering/core_change, ordering/map_rewrite
   * - R2-5
     - serious
     - Eviction fired only on a miss in a full table. The missing write then
       waited while the oldest entry was picked, formed and pushed, so
       traffic that opens a line per write with timeouts off (many streams
       of partial writes) took about one write in four cycles.
     - Eviction also runs while fewer than 4 table entries are free, which
       covers the three cycles from pick to free entry.
     - evict/table_reserve (acceptance at the link-bound rate, no deadlock)
   * - R3-1
     - serious
     - Fence markers had absolute priority over lines. Stream S has a partial
       line A open when fence F1 arrives (F1 rides on A), then fence F2 finds
       no line of the new epoch and queues a marker. With the flush queue
       full for a while, the marker leaves before A, so F2 completes before
       F1 and claims that A has left when it has not.
     - Each queued marker keeps a mask of the entries of its stream that were
       open when its fence arrived, and leaves only once all of them have
       been picked. Those entries are fenced candidates and older than any
       line of S opened later, so oldest-first selection picks them first and
       no younger line passes the marker.
     - ``wcb_messages``, fences/back_to_back, cases run (pure fence right
       after a riding fence)
   * - R3-2
     - serious
     - Writes and fences taken in the cycles before the fabric side sees a
       link reset sit in the ingress. Dropping them there would lose a
       fence's completion, and a write that never reached the table would
       escape the loss rule.
     - Requests are held, not dropped. The merge stage stalls through the
       link reset and the error completions, and what waits in the ingress
       is processed afterwards like any later request. Fences are counted
       for the error completions only once they pass the merge stage.
     - reset_link/first_access, reset_link/mid_traffic,
       reset_link/fifo_cycles
   * - R3-3
     - serious
     - The count of fences not yet pushed was not cleared by a link reset.
       With three pending on a stream, the first fence after the reset
       stalled the merge stage for good.
     - The link reset clears the pending counts together with the table.
     - reset_link/pushed_fences (three pending fences, then a fence after
       the reset)
   * - R3-4
     - serious
     - A pending fence was released only at the push, three cycles after the
       pick, so a stream that fences every write stalled on its fourth fence
       and ran at 75%.
     - A fence is released when P1 forms its record. Every entry of its
       epoch is closing by then and never matches again, so the epoch value
       can be reused.
     - fences/fence_rate (a fence on every write, acceptance 100%)
   * - R3-5
     - minor
     - The plan gave the clock-pin slew limit at the typical corner, while a
       clock-path slew limit in the SDC is measured at every corner.
     - The SDC sets no clock-path transition limit. Sign-off's clock-pin slew
       rule (60 ps at the typical corner) applies, and the tree is built with
       margin at the slow corner.
     - sign-off clocks item, clock-tree script
   * - R3-6
     - minor
     - Both reserves counted lines already picked as busy, so each shortfall
       evicted several partial lines for every one needed, and the slot
       reserve fired at 41 open lines under full-line traffic.
     - Picked lines count as free in both reserves. The slot reserve then
       acts only above 52 open lines, which still keeps open lines from
       holding every slot.
     - evict/many_streams, evict/table_reserve
   * - R3-7
     - minor
     - The grant decision feeds the falling-edge launch flops of eleven
       macros across the row in half a ``clk_link`` cycle.
     - The grant is registered at L0 and the launch flops load from that
       register, so only a flop-to-flop half cycle remains.
     - placed timing at SS
   * - R4-1
     - serious
     - An ERROR response caught by the fabric reset could lose its second cycle if ``ahb_hresp`` were cleared in the first reset cycle.
     - No fault in the RTL: the first reset cycle still loads the second ERROR cycle, and ``ahb_hresp`` is cleared only from the cycle after. The interface text now states this in pin cycles.
     - reset_fab/error_at_reset (the reset at each of eight cycles of an unmapped read) with the bench's AHB response check in every run; seen to fail with ``ahb_hresp`` cleared in the first reset cycle
   * - R4-2
     - moderate
     - The insertion budget left out the port buffer and the wire from the edge port to a mux inside the core.
     - Measured instead of estimated: the clock-tree script gives insertion from the port at SS, TT and FF in both modes on every run (run records full-1, freeze-1, freeze-2).
     - ``scripts/clock_tree.py`` on the final database
   * - R4-3
     - moderate
     - A tree built for 60 ps of clock-pin slew at TT can miss a limit at SS, and the cluster limits were not in the plan.
     - The SDC sets no clock-path slew limit, so the 60 ps rule at TT is the one that applies. The cluster limits (20 sinks, 30 um) and their reason are now in the flow settings.
     - sign-off ``clocks``
   * - R4-4
     - minor
     - M7 is kept free in the middle third, where both muxes and ports stand, so clocks there can only use M4 to M6.
     - Accepted. Global routing shows 12% use of M5 and M6 with no overflow (run freeze-1).
     - global-route congestion report; clock-tree script after routing
   * - R4-5
     - moderate
     - The tree is balanced on an M5 estimate but routed on M4 to M7, so the balance can move after routing.
     - Checked after routing with extracted parasitics, at every corner.
     - ``scripts/clock_tree.py --spef`` on the final database
   * - R4-6
     - moderate
     - In shift mode the two trees meet on scan_clk, and the crossings become scan_clk paths whose hold the flow repairs.
     - The flow repairs them, as capture with scan_clk needs. Their buffers count in the hold-buffer share, which stays under 8% (5.5% at the tree in run full-1).
     - ``scripts/hold_buffers.py``
   * - R4-7
     - minor
     - It was not stated what happens to an OKAY transfer at the reset edge.
     - A transfer completes only outside the reset (the completion term includes the reset), so one whose data phase meets the reset is held. The interface text now says so.
     - reset_fab/error_at_reset, reset_fab/registers
   * - R4-8
     - moderate
     - The power-up fix covers only ``ahb_hresp``, and a bus that loops ``ahb_hready`` back from ``ahb_hreadyout`` was not considered.
     - The four-state simulation watches every control output and passes on the synthesized netlist of the frozen RTL. The looped-back ``ahb_hready`` case is not simulated (open).
     - ``scripts/xprop_sim.py``
   * - R4-9
     - minor
     - A long fabric reset stalls a shared AHB bus while a transfer is held.
     - Intended: the transfer is held rather than answered by a block in reset. The interface text now says that the hold lasts as long as the reset.
     - interface specification
   * - R4-10
     - minor
     - The sizing text still described 48 entries and gave an outline that disagreed with the frozen one.
     - Updated: the plan gives the frozen outline with the run that measured it, and the tap count of the frozen floorplan (3,310).
     - plan, Size
   * - R5-1
     - serious
     - The lane gates alone do not bring shift-mode insertion of ``clk_fab`` under 350 ps (357.2 ps at SS, estimated, run freeze-3), because the ``wr_valid`` gate still clocks the byte enables, address and mask registers along the whole row.
     - Routed and extracted, freeze-3's tree meets the limit: 342.4 ps in shift mode and 322.1 ps in func at SS, skew 70.0 ps. The ``wr_valid`` gate stays the deepest branch, with 7.6 ps to spare, so cloning it by channel remains the step to take if a later change adds depth.
     - ``scripts/clock_tree.py --spef`` on the final database
   * - R5-2
     - moderate
     - The figure compared two runs and gave one mode only.
     - The clock-tree script gives both modes at SS, TT and FF. freeze-3 at the tree: func 332.2 ps, shift 357.2 ps at SS. The two runs differ in the write gates and in the flow's setup margin, which does not touch the tree.
     - ``scripts/clock_tree.py`` on each run's tree database
   * - R5-3
     - moderate
     - Each lane gate's enable adds an OR of eight byte enables after ``wr_valid``, which must settle before that gate's clock edge.
     - Timed as clock-gating setup on every gate's ENA at every corner.
     - sign-off ``slack``
   * - R5-4
     - moderate
     - Lane data and mask now launch from different gated branches into the same macro pins, so skew between branches and pulse width count.
     - Both branches are balanced by the tree builder and the macro pins' setup and hold are timed. A separate pulse-width check is not made.
     - sign-off ``slack`` and ``clocks``
   * - R5-5
     - moderate
     - Eight new branches add shift hold paths between chain neighbours on different gates, and hold buffers with them.
     - Counted by the hold-buffer script against the 8% limit.
     - ``scripts/hold_buffers.py``
   * - R5-6
     - minor
     - The change is right only if each lane gate uses exactly that lane's byte enables at F2.
     - The bench drives junk into every byte without an enable and checks every byte of every line on the link, so a wrong lane or stage in a gate enable corrupts data that the partial, random and workload runs check.
     - partial/stale_bytes, random runs, workload
   * - R5-7
     - minor
     - The plan's clocking text still described one gate for each wide register.
     - Updated: the RTL freeze section states the per-lane gates and their reason.
     - plan, RTL freeze
   * - R6-1
     - minor
     - The plan said the falling-edge launch took every macro pin out of the hold budget, but the order table's write port is launched on the rising ``clk_link`` edge, so its 71 write pins need about 48 ps of hold each at FF.
     - Stated in the plan's hold section. The buffers count against the 8% limit like any other.
     - ``scripts/hold_buffers.py``, sign-off ``slack`` (hold at FF)
   * - R6-2
     - minor
     - A chain's head can be a falling-edge flop, so ``scan_in`` has half the scan period, 5000 - 4000 - 38 = 962 ps, not 5,962 ps, and the head can lie 150 um from the west pins.
     - Budget row added to the plan. Shift setup is timed at every corner.
     - sign-off ``slack`` (shift)
   * - R6-3
     - minor
     - The half-cycle read and write launch budgets left out 5% OCV and the inverter after each flop (367 ps is 350 ps derated, 537 ps is 511 ps).
     - Budgets restated in the plan. The paths are timed with OCV.
     - sign-off ``slack`` (setup at SS)
   * - R6-4
     - minor
     - The test section still gave the 48-entry flop count (about 900 flops a chain, 9 us a load), while the frozen design has 12,052 flops in chains of 690 to 768.
     - Restated from freeze-3's chains.
     - ``scripts/scan_shift_sim.py``
   * - R6-5
     - minor
     - Macro area was 2,293 um2 in one place and 10 x 8.36 x 28 = 2,341 um2 in another, which gives 48.4% starting utilization rather than 48.2%.
     - The plan says which is which: synthesis counts the Liberty area, the floorplan the layout. The floorplan's 48.2% counts the layout.
     - plan, size
   * - R7-1
     - major
     - The plan gave no insertion figure for the new tree (BUFx6f leaves, a buffer every 40 um, no dummy loads), which moves insertion both ways.
     - Measured: 324.7 ps in shift at SS on release 1.0's placement before repair (run tree-leaf6) and 319.3 ps on the flow's own tree after repair (run recover-1), both domains, both modes, three corners. The tree's database is now checked as well as the routed one.
     - own checks ``clock_tree`` (routed, extracted) and ``clock_tree_estimate`` (tree database), sign-off ``clocks``
   * - R7-2
     - major
     - Skew and the port-register windows rested on no figure once the dummy loads were gone.
     - Measured: skew 57.3 ps (``clk_fab``) and 60.7 ps (``clk_link``), port registers up to 34.5 ps off the mean against 62 ps, on the flow's tree (run recover-1).
     - own check ``clock_tree``, sign-off ``clocks``
   * - R7-3
     - major
     - Clock-pin slew at TT was only a "should", and BUFx6f leaves drive less.
     - The plan now says must, as sign-off's clock check measures it. The SDC sets no clock-path limit, so the requirements' own slew measurement does not apply. The worst clock pin reads 37.6 ps at TT with BUFx6f leaves against 47.4 ps with BUFx16f (run tree-leaf6).
     - sign-off ``clocks``
   * - R7-4
     - major
     - The tree's order is a walk of the tree, not a sort by arrival, so a step can still go to a later leaf, and every window edge and turn can too.
     - Accepted: the order lowers such steps and does not remove them. It beat a sort by arrival by a quarter to a third at every window width, because neighbouring clusters share most of their clock path and STA credits the shared part back (run scan-order). The scan pass puts RVT hold cells in front of what is left: 536 scan inputs on the flow's tree (run recover-1).
     - sign-off ``slack`` (hold in shift at SS and FF), scan pass ``FLW-0962``
   * - R7-5
     - major
     - A hold margin at the 95th percentile of the measured step leaves a tail short after extraction, and the final ECO cannot slow an RVT hold cell or a step from QN to SI.
     - The scan inputs keep a 12 ps margin, the worst step measured, since a QN-to-SI step has no cell to swap. The other endpoints sit behind LVT hold buffers or logic that the final ECO swaps to RVT where 15 ps of setup remains. The step is measured again on release 1.1 by comparing its global-route and extracted timing.
     - sign-off ``slack`` (hold at SS, TT and FF in both modes), final ECO report
   * - R7-6
     - major
     - A setup margin at the 90th percentile leaves some endpoints short after extraction.
     - The final ECO swaps cells on failing setup paths to SLVT, which closed -18.75 ps on release 1.0.
     - sign-off ``slack`` (setup at SS), final ECO report
   * - R7-7
     - minor
     - The plan did not say which cells the hold-buffer count takes, or against what area.
     - Stated in the plan: cells named ``hold<N>`` and ``hold_scan<N>`` against all standard cells, taps, fillers and macros left out, with release 1.1's target of 4,500 cells and 4.0%.
     - own check ``hold_buffers``
   * - R7-8
     - minor
     - The shift-mode port budgets leave out the port-register window (500 ps in shift), and a chain head may move away from the west pins.
     - Not restated in this change. The windows end each chain near its start, and sign-off checks every port budget in shift mode at every corner with the chain heads where they are.
     - sign-off ``slack`` (shift ports)
   * - R7-9
     - minor
     - The reorder's geometry and checks were not stated, and CI, which stops at placement, does not see it.
     - The reorder fails on a chain that cannot be traced, a mixed domain, a wrong length or member, or a broken synchronizer pair (``FLW-0973`` to ``FLW-0976``), each seen to fail on a bad input (run scan-order). It writes the list that the shift simulation reads, and hop buffers over 40 um are placed beside their driving flop.
     - own check ``scan_shift`` on the final netlist, ``scripts/check_floorplan.py`` chain tracing
   * - R7-10
     - minor
     - Synchronizer pairs might be split across leaf clusters or out of order.
     - A pair is one unit, first stage then second, placed by its first stage's cluster. The stitch now pairs all 34 (it missed the 30 bus synchronizers up to release 1.0).
     - ``scripts/check_floorplan.py``, sign-off ``crossings``
   * - R7-11
     - minor
     - The fitted wire values were neither stated nor checked on the new tree.
     - The values are in ``flow/scripts/layer_rc.tcl``, written by ``scripts/fit_layer_rc.py`` (run correlation-r10). Refitting on release 1.1 is open.
     - run correlation-r10
   * - R7-12
     - minor
     - The plan did not say whether release 1.1 is a new flow revision or an ECO on release 1.0's database.
     - Stated: a new run of the whole flow on the frozen RTL and bench, and release 1.0 rebuilds from its own commit.
     - plan, RTL freeze; README
   * - R8-1
     - minor
     - The eviction flag might read the reserve of the cycle after the pick, so EVICTIONS would change by one per burst even with DRAIN at 0.
     - No fault. The flag is loaded at the pick's own edge from ``evict_mode`` as it was in the pick cycle, the state that made the pick. The specification now says so.
     - sign-off ``equiv`` against the patched RTL, evict/drain_reserve (EVICTIONS exactly 2 under the table reserve with DRAIN at 1), the evict run's reserve tests with DRAIN at 0
   * - R8-2
     - major
     - The new AND sits on the P0 path from ``evict_mode`` into the age matrix, which the plan says fills the ``clk_fab`` cycle.
     - Measured instead of moved. ``evict_mode`` reaches the age matrix only through the candidate AND with ``entry_active``, which arrives later, so its QN had 160.0 ps of setup slack on release 1.1's extracted database, and the new gate's output has 310.6 ps on the ECO's global-route estimates (runs eco-2 and freeze-10).
     - sign-off ``slack`` (setup at SS), ECO record
   * - R8-3
     - minor
     - During a link reset the table and free list are reset, so IDLE can read 1 while a write waits in the ingress.
     - The specification now says that IDLE is read with LINK_RESET at 0. The bench does not read IDLE during a link reset.
     - interface specification, Emptying the bridge
   * - R8-4
     - minor
     - IDLE can be 1 while the link adapter still holds flits (credits not back), and a link reset then drops them.
     - The specification and the integration notes tell software to wait for the adapter as well. The bridge shows no credit count, since that needs a new crossing from ``clk_link``, which this ECO does not add. Open.
     - integration notes, Emptying the bridge before a link reset
   * - R8-5
     - minor
     - "Each stream's lines leave in the order they were opened" is false when a line closed for its own reason before DRAIN was set.
     - Restated: lines of one address and stream leave in the order they were opened, and lines that closed for their own reason may have left ahead of older ones.
     - evict/drain_empty, evict/drain_fences (the scoreboard's order per stream)
   * - R8-6
     - minor
     - With ENABLE and DRAIN at 1 the split of a run of writes to one line between records was undecided.
     - The split is free. Every byte is in exactly one line, the lines of one address and stream leave in write order, and a write merges up to and including the pick cycle.
     - evict/drain_enabled
   * - R8-7
     - minor
     - No cycle from which DRAIN acts and no bound on the first flit, so a bench could not fail a bridge that never drains.
     - Stated: DRAIN acts from the first pick after the CTRL write, N lines are picked in N cycles, and the first flit follows within 8 ``clk_fab`` plus 10 ``clk_link`` cycles (9 for a line opened while DRAIN is 1).
     - reset_link/drain_reset (lines opened after the reset leave within the bound), evict/drain_empty
   * - R8-8
     - minor
     - Chain 1 grows to 769 flops, so its output polarity flips, and a chain list from release 1.1 would be wrong.
     - The ECO writes the chain list again with DRAIN after ENABLE, and the integration notes' chain table is rebuilt from it.
     - own check ``scan_shift`` on the ECO's netlist
   * - R8-9
     - minor
     - The plan did not name the ``hwdata[1]`` net or check that the queries found exactly the nets meant.
     - The ECO takes ``hwdata[1]`` at the end of its input and hold buffers, where ENABLE's bit 0 is taken, since AHB write data reaches the registers through logic. Every query must find exactly one object, or the script stops.
     - sign-off ``equiv`` and ``slack`` (AHB ports)
   * - R8-10
     - minor
     - "DRAIN alone empties the bridge" cannot hold while the fabric keeps writing or credits are withheld.
     - The message model's progress property is stated once the fabric stops sending, with the link side returning credits, and that is what the new check shows: with the timeout off it passes (381,056 states), and with DRAIN taken out of the candidates it fails on that property. The pipeline model holds the order table only, not the flush candidates, so DRAIN does not enter it.
     - ``make model-drain`` (check messages_drain), 13 of 13 checks
   * - R9-1
     - major
     - With a wait of four cycles the completion was written at L7. A reset that falls just before
       the end of L4, while a partial line's data flit is on the pins, takes effect at L8 when the
       synchronizer's first flop settles late, so the completion was already written.
     - The wait has five stages and the completion is written at L8, where that reset's FIFO reset
       stops it. The room count covers L0 to L8.
     - reset_link/cut_line_fence for the fall swept through the line's flits, which the bench's
       synchronizer settles at once. The late settling itself is covered by the timing argument
       only
   * - R9-2
     - minor
     - LINK_RESET from the hold might read 0 during a long reset, or never start after a fabric
       reset.
     - No fault. The hold is the synchronized pin's level or pending error completions, so it is 1
       for as long as the pin is low, and after a fabric reset it follows the pin.
     - reset_link/status_link_reset, reset_link and reset_both runs
   * - R9-3
     - minor
     - If the count of fence records in flight fell only on an accepted write, a fabric reset that
       drops a write would leak room for good.
     - No fault. The count is a shift register of the grants of the last nine cycles and does not
       look at the FIFO's writes.
     - fences/fence_rate, reset_fab run (in separate runs; no test runs fence_rate after fabric
       resets)
   * - R9-4
     - minor
     - Flits that the adapter holds when a link reset comes are lost too, and the completion stays
       clean.
     - No fault of the bridge. The specification says that a completion means the flits have left
       the bridge and says nothing about the remote cache, and the emptying sequence tells software
       to wait for the adapter. The missing credit status is R8-4, open.
     - interface specification, Fence completion; integration notes
   * - R9-5
     - minor
     - After DRAIN and IDLE a link reset still flags the next completion of every stream written
       since its last fence, and IDLE might rise before the last completion now that it trails the
       slot return.
     - No fault. The loss mark is specified that way, and the integration notes tell software to
       fence every stream before draining. IDLE includes every fence not yet completed.
     - reset_link/drain_reset, evict/drain_fences
   * - R9-6
     - minor
     - The build text mixed release 1.2's ECO with the whole run, and said that release 1.3 keeps
       release 1.2's function although a register bit's timing changes.
     - Restated: release 1.3 adds no feature and is built by the whole flow from the patched copy,
       and release 1.2 rebuilds at its own commit (README).
     - plan, Build; README
   * - R9-7
     - minor
     - The new flops were not carried into the cell and size estimates, and the link-side chains
       grow.
     - The flop table has a row for the mends, and the plan says the other estimates predate them.
       The chain lengths are given from the run in the integration notes.
     - run synth-lr, run freeze-11
   * - R9-8
     - minor
     - The time a completion holds its room was not derived, and the width of the uncompleted count
       was not checked.
     - Derived in the plan: about 16 ``clk_link`` cycles, 12 entries at the fabric's drain rate,
       and at most 47 fences of a stream between the merge stage and the pins, under the count's
       64.
     - plan, Queues and Merge and close
   * - R10-1
     - major
     - The repair stops 10% inside the slew limit, while estimate and extraction differ by up to 26% at 95% of the loads, so an ordinary share of the loads could end over the limit and the ECO would have no bound.
     - Measured, not a fault of the runs: in freeze-12 one net (15 loads) was over the limit once extracted, and after the ECO none (worst 0.3047 ns against 0.32). The ECO logs how many loads and nets it takes, and each run record gives the count.
     - run slew-ratio, eco-slew2 log; sign-off ``electrical``
   * - R10-2
     - minor
     - A buffer beside the loads keeps the resistive route ahead of its own input, which is a load too and can stay over the limit.
     - The buffer input is a load like any other and sign-off judges it. In eco-slew2 it passed, and the worst load of the block is ``place7694/A`` (0.3047 ns), which is neither the new buffer's input nor on its net.
     - sign-off ``electrical`` (run signoff-e2b)
   * - R10-3
     - major
     - The buffers are chosen on the first routing's extraction and the whole block is routed again, so other nets can end over the limit, and the next step was not stated.
     - Stated in the plan: the ECO makes one pass, and a load still over the limit fails sign-off's electrical check and stays open until a further run. None was over after eco-slew2.
     - sign-off ``electrical`` on the ECO's database
   * - R10-4
     - minor
     - Routing the clock nets again moves insertion, skew, the port registers' window and the clock-pin slew, and the clock layers must hold in the second routing.
     - The second routing uses the route stage's settings, clock nets on M4 to M7 among them, and the tree is judged again on the ECO's database. eco-slew2: insertion 331.3 ps, skew 65.4 ps, port registers 27.9 and 25.4 ps from the mean, clock-pin slew 51.8 ps.
     - own check ``clock_tree``; sign-off ``clocks`` (run signoff-e2b)
   * - R10-5
     - minor
     - Nothing keeps the ECO off a clock net, where a buffer would add a level under part of a leaf.
     - Open. The ECO takes every load over the data slew limit and does not refuse a clock net. A clock pin over 0.32 ns would already fail sign-off's clock-pin limit of 60 ps, and the tree stage's leaves keep clock pins far below it, so the case has not arisen.
     - sign-off ``clocks``; not tested in the ECO
   * - R10-6
     - minor
     - The ECO's final stage seemed to slow cells only, so setup lost to the buffer or the new wires would go unmended.
     - The final stage's swaps make cells faster on failing setup paths too (eco-slew2: 9 cells made SLVT, setup from -13.1 to +1.4 ps with the flow's SDC), and the plan now says so. The worst slack through the new buffer is logged before routing (+399.6 ps).
     - sign-off ``slack`` (run signoff-e2b)
   * - R10-7
     - major
     - The flop swap belonged to the ECO's final stage only, so a build with no load over the limit had no remedy for a step straight from QN to SI, which conflicts with the margin text above it.
     - With no load over the limit the database goes on unchanged into the ECO's final stage, so every build runs the flop swap. The margin text now names it.
     - plan, hold repair; eco-slew2 final stage log
   * - R10-8
     - minor
     - A slower flop also changes hold at its own D and SI pins, its clock pin load and, for a port register, the port budget.
     - Sign-off times every endpoint and the port windows on the database after the swap, and the flow's own hold figure after the swap is global (+0.34 ps with the flow's SDC).
     - sign-off ``slack`` and ``clocks`` (run signoff-e2b)
   * - R10-9
     - minor
     - The second routing must keep the M7 band, the layer range, fill and antenna repair.
     - The band is a routing blockage stored in the database, and the route stage's layer settings are sourced again. Rows are filled again before detailed routing. The kit has no antenna rules, so sign-off's antenna check does not apply.
     - own check ``m7_reservation`` (956 tracks free); sign-off ``routing``, ``drc``, ``lvs``
   * - R10-10
     - minor
     - The corners, the limit and whether loads far apart share one buffer were not stated.
     - Stated: the slow and fast corners, the Liberty limit, and one buffer for each net at the centre of its loads over the limit.
     - plan; ECO log
   * - R10-11
     - minor
     - The claim that a wider margin costs more area than the goal leaves had no figure.
     - Given: 252 buffers on 131 nets and 28.7 um2 at global route, against 26.3 um2 of room under the 8,830 um2 goal.
     - run slew-ratio
   * - R10-12
     - minor
     - It was unclear whether the ECO is a stage of the flow and which releases gain it.
     - Stated: a stage of the flow with no sign-off configuration of its own. Earlier releases rebuild at their own commits.
     - plan; README
   * - R10-13
     - minor
     - Hold after the second routing rests on flavour swaps alone, and one case does not bound the misses.
     - Open. No cell is added for hold after the second routing, so a larger miss fails sign-off. eco-slew2 read -1.31 ps with the flow's SDC before the swaps and +0.6 ps at FF in sign-off after them.
     - sign-off ``slack``; run records give hold before and after the swaps
   * - R10-14
     - minor
     - Scan, equivalence and the hold-cell count could be touched, and the buffer's flavour and name were not given.
     - No fault. The buffer is an LVT ``BUFx4f`` named ``eco_slew_buf_<N>``, which the hold-cell count does not take. Chains are unchanged.
     - sign-off ``equiv``; own checks ``scan_shift``, ``hold_buffers``, ``slvt_share``
   * - R10-15
     - minor
     - The path with no load over the limit, repeatability and run time.
     - No fault. A run record states whether the ECO took any net and the time of both routings (eco-slew2: 92 minutes and 1 h 44 min).
     - run records

Every counterexample that the Murphi models find becomes a test case in
tests/cases and is replayed by the bench's cases run.
