Link-reset mends
================

Two faults of the link reset were found in release 1.2's RTL. A fence whose line a link reset cut
off could complete without ``fab_fence_error``, because ``wcb_order`` pushed the completion at L2,
one cycle before a partial line's data flit, and the completion crossed to the fabric side before
either side saw the reset. STATUS.LINK_RESET was the synchronized pin, so it read 0 while the
reset's error completions were still being given. Both mends are in ``eco/drain.patch``.

The completion now waits five ``clk_link`` cycles in stages that the link reset clears, and the
scheduler counts each fence record against the FIFO's room until it is written (L0 to L8). A wait
of four cycles, as first written, ends on the edge at which a reset that falls late in L4 takes
effect when the synchronizer's first flop settles late, so the fifth stage gives that case its
edge (finding R9-1 of the review of the changed plan). LINK_RESET reads the hold of ``wcb_fence``.

Runs
----

bench-lr1 is the patched bench (``signoff run signoff/wcb_drain.toml --only lock,design,bench``)
with a wait of four cycles and the fence-completion FIFO left at 8 words. The loop from grant to the fabric
side's pop and back to the scheduler's view of the room is about 14 ``clk_link`` cycles, and 8
words did not hold a stream that fences every full line at one write per ``clk_fab`` cycle::

    FAIL  bench        16 of 17 items passed, 27 s
        fail run/test=fences: BENCH FAIL fence_rate: 1000 writes accepted in 1403 cycles with a
        fence on every write of one stream

bench-lr2 has the FIFO at 16 words and passes 17 of 17 runs, with the same figures as release
1.2 (``bench_fab_accept_pct`` 100, partial lines 70.6%, evictions 99.8%).

synth-lr compares the synthesized netlists (ORFS synthesis with the flow's settings, Yosys counts):

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - area with macros (um2)
     - flops (DFFHQN)
     - clock gates
   * - release 1.1
     - 51,608
     - 9,198.8
     - 11,288
     - 165
   * - mends, FIFO of 16 plain words
     - 53,115
     - 9,430.0
     - 11,762
     - 169
   * - mends, FIFO of 16 gated words
     - 52,060
     - 9,339.5
     - 11,762
     - 185

Plain words are a flop with an enable multiplexer each, clocked in every cycle, and 16 of them
cost 231 um2 over release 1.1, which would have left release 1.1's area goal (8,830 um2 of
standard cells, 8,594.1 on release 1.1) about 10 um2 of room. With a clock gate per word the
multiplexers go, the cost is 141 um2, and the words draw clock power only when written. The
flow's run of this RTL is freeze-11 (``runs/freeze11.rst``).
