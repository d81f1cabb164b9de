DRAIN as an ECO on release 1.1's routed database (runs eco-1 to eco-3)
======================================================================

Release 1.2 adds CTRL.DRAIN by an ECO on release 1.1's final database (run freeze-8). These
runs built the ECO stage on a copy of freeze-8's build. The release run that rebuilt it from the
committed files is freeze-9 (``runs/freeze9.rst``).

The patch
---------

``eco/drain.patch`` changes three RTL files (the DRAIN flop and its read-back in ``wcb_regs``, its
term in the candidates and the eviction flag in ``wcb_flush_select``, the wiring in ``wcb``), the
bench's tests, the Murphi message model and the reference model. On the patched copy, sign-off's
bench passes 17 of 17 runs, coverage 99.6% of lines and 98.8% of branches, and mutants 29 of 30
over all modules and 20 of 20 in control logic (the survivor is release 1.1's, the order-table
read enable). The draw put no mutant into the new logic, so seven faults planted there stand in
for it (``tests/cases/drain_faults``), and sign-off's ``faults`` check sees the patched bench catch
all seven. ``make model-drain`` passes 13 of 13 Murphi checks, the new ``messages_drain`` among
them, and ``make model-test-drain`` 32 reference-model tests.

The edits
---------

``flow/scripts/eco_drain.tcl`` finds its objects by query around ``u_regs.enable``,
``u_flush_select.evict_mode`` and ``u_flush_select.count_evict`` and adds ten cells: the DRAIN
flop (``SDFHx1`` on ENABLE's leaf net and scan-enable net, after ENABLE in chain 1), three gates
for its write, an inverter and two gates for its read-back into ``ahb_hrdata[1]``, one AND in
front of the candidate logic and an inverter and an AND on the eviction flag. The legalizer moved
only the new cells (10.2 um in all, 2.8 um at most), and 23 nets changed::

    Added 10 cells, 2 candidate loads moved, DRAIN on chain 1 after u_regs.enable$_SDFFE_PP1P_
    Estimated at u_regs.drain$_SDFFE_PP0P_/D: setup 392.3 ps, hold 6.1 ps (margin 6)
    Estimated at u_regs.drain$_SDFFE_PP0P_/SI: setup 1102.0 ps, hold 21.9 ps (margin 12)
    Estimated at u_regs.g_map\[39\].map_entry\[2\]$_DFF_P_/SI: setup 1013.6 ps, hold 31.4 ps (margin 12)
    Estimated at u_regs.ahb_hrdata\[1\]$_SDFFE_PP0P_/D: setup 598.9 ps, hold 49.0 ps (margin 6)
    Estimated at u_flush_select.count_evict$_SDFF_PP0_/D: setup 418.4 ps, hold 67.3 ps (margin 6)
    Estimated through the candidate term: setup 310.6 ps

The candidate term has 310.6 ps of setup slack on estimates, so the new AND is not on a critical
path (R8-2). ``evict_mode``'s output had 160.0 ps on release 1.1's extracted database, since the
age matrix waits for ``entry_active`` rather than for ``evict_mode``. Every touched endpoint meets
the flow's hold margins, so no hold cell was needed. DRAIN's own next-state path has the least
hold slack of them, 6.1 ps, as has ENABLE's, which has the same gates.

Detailed routing of the changed nets (eco-1)
--------------------------------------------

The first version destroyed the changed nets' wires, routed them globally in incremental mode and
ran the detailed router on the block. The router routed every net again, since every net had
guides::

    [INFO DRT-0199]   Number of violations = 1339.
    [INFO DRT-0267] cpu time = 02:37:53, elapsed time = 00:20:50, memory = 22754.74 (MB), peak = 24568.76 (MB)
    Total wire length = 385499 um.

That is the first of the base flow's detailed-routing passes again (385,332 um after 97
minutes in freeze-8), and it would have changed the wires of the whole block, so the run was
stopped there.

Held nets (eco-2)
-----------------

``flow/scripts/eco_route.py`` now holds every net that the ECO does not touch: each becomes a
special net for the run, with its shapes as special wires and without its guides, so the router
treats it as fixed metal. Three faults had to be cleared on the way:

- With their guides kept, the held nets stopped the router (``DRT-0218 Guide is not connected to
  design``). Their guides are cleared.
- With only the 23 changed nets free, two M2 shorts at new pins stayed through 20 iterations.
  Signal nets with M1 or M2 metal over a new cell are now routed too (22 nets). Clock nets are
  never released.
- The router crashed while writing its access points over release 1.1's
  (``dbITerm::setAccessPoint`` in ``io::Writer::updateDbAccessPoints``), and once that was
  cleared it wrote every held net back without its wire. The old access points are now cleared
  first, as a database read from DEF would have none, and each held net's own wire is detached
  for the run and attached again afterwards.

The router then routed 45 nets in four iterations::

    Held 59034 nets, routing 23 changed nets and 22 near the new cells
    [INFO DRT-0199]   Number of violations = 108.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 0.
    ECO routing done in 225 s, 45 nets routed

In the final DEF, 35 nets of release 1.1 have other wires and 10 are new, which are exactly the
45 that were routed. Every other net's wiring is release 1.1's line for line. The final stage's
extraction gave setup +9.33 ps and hold +0.48 ps with the flow's SDC (release 1.1: +9.27 and
+0.48 ps), so its swap ECO changed no cell. From release 1.1's final database to the GDS,
``make eco`` took 11 minutes 43 seconds on 8 threads beside a CI run.

Sign-off of eco-2
-----------------

``signoff run signoff/wcb_drain.toml`` on eco-2 passed 26 checks and failed five::

    FAIL  frozen       8 of 9 items passed, 138 s
            fail clock_tree: 1 changes: u_regs.drain$_SDFFE_PP0P_ (added)
    FAIL  routing      5 of 7 items passed, 722 s
            fail rules/Corner_Spacing/M2: 28 in .../routing/violations.txt: _07422_ and net8449 at 142.623 11.169 um, ...
            fail rules/Corner_Spacing/M3: 9 in .../routing/violations.txt: _06973_ and net6718 at 102.411 26.055 um, ...
    FAIL  drc          3 of 4 items passed, 960 s
            fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (119.78, 26.05) in wcb, (119.40, 23.32) in wcb
    FAIL  equiv        5 of 6 items passed, 1018 s
            fail registers: 56 of 12062 registers' next states differ from the synthesised netlist: _35804_$_DFF_P_, ...
    ERROR record       runs/signoff.csv has no row for wcb_drain

The added flop is the clock tree's one new sink, and ``[frozen]`` now excuses it by name. The
equivalence check pairs registers by name, and the scan swap names a flop that Yosys left unnamed
after its output wire (``_35804_$_DFF_P_``). Yosys numbers those wires afresh in each run, so in
the patched netlist ``_35804_`` is the output of ``u_ingress.req_data[501]``, and twelve such
registers were paired with the wrong partners. The netlist that the check reads now has its
unnamed wires renumbered apart from release 1.1's (``_patched35804_``), and ``--only equiv``
then passed 6 of 6 items in 39 s. The rtl check, against the patched RTL itself, passed in the
same run.

Every corner-spacing fault lies between a net that the ECO routed and a held one. The router
checks none of them against the special wires, and its own rule check on the routed area, with
the held wires back in place, reported only three end-of-line keep-outs and none of these.

Neighbours routed again (eco-3)
-------------------------------

A second pass routed the first pass's nets again together with every signal net that had metal
within 0.2 um of theirs, so that both sides of such a corner would be routed wires. Those
neighbours' guides from release 1.1 no longer reached their pins
(``DRT-0218 Guide is not connected to design``), since repair after global routing had changed
their nets. Guides built over the cells that each neighbour's own wires cross gave the same
error, and with a cell of margin the router ran out of the machine's 48 GB on the several
thousand nets involved::

    Out of memory: Killed process 5996 (openroad.bin) total-vm:50477260kB, anon-rss:48914452kB

Whole block (freeze-9) and wider held metal (eco-4)
--------------------------------------------------

The first release run, freeze-9, routed the whole block in detail from its wires, as eco-1 began
to. Two passes took 40 minutes on 10 threads (1,150 and 1,061 violations), and the third stopped
on a pin that had lost its access point among the old wires, as the tool notes warn for an ECO on
a routed block::

    [ERROR DRT-1231] Pin u_buffer_read.g_capture\[6\].word\[39\]$_DFF_P_/SE does not have access point

A run of the held-net routing with every held shape on M2 and up drawn 3 nm wider, so that the
plain spacing would also keep the corners 21 nm apart, did not converge: 1,234 violations after
the first pass and still 449 after the sixth, since the wider metal took the tracks beside every
held wire (eco-4). It was stopped.

Rerouted nets from sign-off (eco-5)
-----------------------------------

The held-net routing of eco-2 was then run with the 37 held nets that eco-2's sign-off had found
at corner spacing routed too, with their own guides, so that the router would route both sides
of each of those corners. It routed 82 nets with no violation, and sign-off's routing check then
found 27 other corners, between those nets' new wires and the next held ones, and the deck four
M2.S.6 markers::

    FAIL  routing      5 of 7 items passed, 394 s
            fail rules/Corner_Spacing/M2: 13 in .../routing/violations.txt: _06893_ and _24776_ at 120.591 14.175 um, ...
            fail rules/Corner_Spacing/M3: 14 in .../routing/violations.txt: _03440_ and net9292 at 157.671 14.679 um, ...
    FAIL  drc          3 of 4 items passed, 267 s
            fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (172.79, 13.60) in wcb, ...

Each ring of nets routed again moves the faults one ring out, so the list was dropped.

Where it stands
---------------

Release 1.2 keeps eco-2's routing (``flow/scripts/eco_route.py``), which changes the fewest nets.
Its corner-spacing faults stand in ``signoff/pending`` with their counts, so ``wcb_drain`` is not
signed off on routing and the deck. Three ways to clear them failed: a second pass over the
neighbours (eco-3), the whole block routed again (freeze-9), and the held metal drawn wider
(eco-4). A fourth, routing the faulted nets again (eco-5), moved them. What should clear them is
a router pass that checks corner spacing against held metal, or a whole-block reroute that first
takes the wires off the nets whose pins lose their access points, as the tool notes advise. That
reroute takes about as long as the base flow's detailed routing.
