Whole sign-off on freeze-2's final database (run signoff-f2)
============================================================

freeze-2's final netlist could not be read by Yosys, because eight flops that synthesis left
unnamed had taken the name of the net they drive (``u_flush_select.age[120]`` and seven more).
For this run those eight instances were renamed by hand in a copy of the final database with
the suffix that synthesis gives its other flops, and the netlist was written again. The scan
swap now names them so in the flow. The RTL in the tree was already the one with per-lane write
gates (run tb7), so the RTL-side checks judged newer RTL than the layout.

``signoff run signoff/wcb.toml -j 7`` took 25 minutes::

    SIGNOFF FAIL wcb (not signed off): 14 passed; failed: equiv, antenna, drc, lvs, corners,
    parasitics, clocks, electrical; open: gatesim, rtl, structure, crossings, power, ir, slack, record

Eight of the failures were only stale pending rows (``nothing fails under the pending row``):
equiv, antenna, drc, lvs, corners, parasitics, clocks and electrical passed on the final
database, and their rows were removed. The rest were real and are taken in turn below.

Structure and crossings
-----------------------

Structure listed 31 unread inputs: ``ahb_htrans[0]``, ``ahb_hwdata[31:8]`` and
``fab_addr[5:0]``. Each is unread by design, so each now has an ``[[allow]]`` entry with its
reason. Crossings found 38,578 crossings with no entry. They fall under four schemes, which
now stand in ``signoff/wcb.toml``: the six Gray pointers into their synchronizers, the two resets,
the words of the three asynchronous FIFOs (qualified by the synchronized pointers), and the scan
chain tails into ``scan_out`` (other). The first try put the tails after the FIFO words, and a
tail that is a FIFO word was then taken as an unqualified FIFO read::

    fail qualified/u_fence_completion.storage: scan_out[11] takes u_flush_queue.storage with no
    select, enable or clock gate that follows from a listed synchroniser out of clk_fab

With the tails first, ``--only structure,crossings`` on the same netlist passes both.

Slack
-----

::

    fail setup/func/SS: -0.012828 ns, u_ingress.req_stream[0]$_SDFFE_PP0P_/QN to
         u_merge.entries[27].bytes_gate.u_icg/ENA; 16 of 25585 endpoints miss
    fail hold/func/FF: -0.001098 ns, u_flush_select.fq_record[44]$_SDFF_PP0_/QN to
         u_merge.entries[15].entry_core[1]$_DFF_P_/SI; 3 of 25565 endpoints miss
    fail hold/shift/SS: -0.060471 ns, rst_link_n to u_fab_link_reset_sync.first_stage$_DFF_P_/D

The shift-mode miss came from ``shift.sdc`` giving the resets a clocked input delay with a hold
check, while the flow's SDC treats them as asynchronous, as ``func.sdc`` does. In shift mode
``scan_en`` is held at 1, so a synchronizer's first stage loads SI and never D, and the hold
check on the reset's path to D guards no capture. ``shift.sdc`` now has a hold false path from
the two resets, with that reason beside it.

The setup miss was left by the step from global-route estimates to extracted wires. A first ECO
in the final stage repaired it with new buffers and routed the touched nets again (1,975 nets).
The router's first pass then reported 699,417 violations at 30% of the die and used 24 GB, so
the attempt was stopped. The ECO now swaps cells between LVT and SLVT only, whose layouts are
the same, so no wire changes. On freeze-2's database it made seven cells SLVT in six rounds:

.. list-table::
   :header-rows: 1

   * - extracted, flow SDC, both corners
     - before the swap ECO
     - after
   * - worst setup
     - -12.83 ps
     - +0.26 ps
   * - worst hold
     - -3.18 ps
     - -3.18 ps

The hold misses run from a flop straight through a hold buffer into a scan input. The buffer is
LVT already and the flop is the launching register, so no swap can slow that path. The flow's
hold margin at the tree and at global route is the place to mend it.

Gate-level simulation, power and IR
-----------------------------------

gatesim failed on the synthesized netlist as well as on the final one, from some random start
states only, while the bench passes on the RTL from every start tried (seeds 1 to 8 and all
ones)::

    fail synth/test=workload: fails from seed3: BENCH FAIL workload: stream 5 line 0bd610101
         seq 0: core 0, expected 26

Probes bound into the flattened netlist showed the map registers right (only entry 62 written,
with 0x6d) and the fabric input right (stream 5, core 26), yet the ingress request register took
core 0. The cells' functions in the flattened netlist all match their Liberty functions, and the
request register's next-state logic matches the RTL on 2,000 random states. The fault is in
Verilator 5.046. Its DFG pass hoists six terms that depend only on the bench's ``fab_stream``
into start-up code, where they keep their time-zero value. The same build with ``-fno-dfg``
passes all fifteen runs that had failed. The power and IR checks take their activity from the
workload run on the final netlist, which fails the same way.

These checks stay open with reasons that begin with ``tool:``. ``scripts/bench_netlist.py``
stands in. It runs the bench on a netlist in Verilator with the DFG pass off, with the kit's
Verilog for logic cells and models of the flops, scan flops and clock gates written from the
kit's cell functions. On freeze-2's final netlist all 24 runs pass (12 runs from a random and
the all-ones start). It fails on a toggle netlist with one wrong gate
(``tests/test_gate_scripts.py``).

What was not checked
--------------------

The comparison with the RTL (``rtl``) ran against newer RTL than the layout, so its result
says nothing about freeze-2 and was not studied further. No power or IR figure was produced.
