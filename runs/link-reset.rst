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

The bench's two new tests in the reset_link run were first run on release 1.2's RTL (bench-lr3)
and then on the mended RTL (bench-lr4). ``cut_line_fence`` sweeps the fall of ``rst_link_n``
over 60 points around a fenced partial line's two flits and 30 around a full line's, and
``status_link_reset`` reads STATUS back to back while 52 error completions are given. Before the
mend, 16 of 17 runs pass::

    BENCH FAIL cut_line_fence: partial line, fall 10.046 ns after the write: 0 of 2 flits left
        before rst_link_n fell, yet the fence completed without error (seq 1, lines 1)
    BENCH FAIL cut_line_fence: partial line: 11 of 60 sweep points completed the fence without
        error after its line was cut off
    BENCH FAIL cut_line_fence: full line: 4 of 30 sweep points completed the fence without error
        after its line was cut off
    BENCH FAIL status_link_reset: 18 of 24 STATUS reads ending by the last error completion
        (47.400 ns after rst_link_n rose) read LINK_RESET 0, the first ending 4.900 ns after the rise

After it, 17 of 17 pass::

    partial line: 60 points, 45 with a flit cut off, 15 with every flit out, 0 clean completions after a cut
    full line: 30 points, 23 with a flit cut off, 7 with every flit out, 0 clean completions after a cut
    status_link_reset: 52 error completions from -16.350 to 47.400 ns after rst_link_n rose,
        fab_ready high at 49.900 ns, 24 reads until the last completion (19 after the rise)

The bench's synchronizer settles at once, so no run shows the late settling that the fifth stage
of the wait is for. The reset_link run grows from 19.1 to 28.1 us of simulated time.

mut-lr1 is ``make bench-drain`` with a wait of four cycles and before the two tests: coverage
99.6% of lines and 98.8% of branches, and 30 of 30 mutants of the whole design and 19 of 20 of
the control draw caught. The survivor inverts the reset of the scheduler's count of fence
records in flight, which then stays at zero, so the room check counts only the record being
granted. No test filled the fence-completion FIFO from a backlog of fence records.

The new test fences/completion_fifo_full withholds credits until 16 fenced full lines wait in
the flush queue and 24 more in the table, releases them to a fast adapter, and checks from the
pins that no fenced grant leaves more than the FIFO's 16 words owed (grants 3 cycles ahead of
their flits, against the completions given). On the mutant it fails::

    BENCH FAIL completion_fifo_full: 18 fenced lines granted by 9910.872 ns and not yet
        completed, more than the 16 words of the completion FIFO (at 10298.750 ns)

The unmutated design peaks at 13. With 16 words no completion is lost even under the mutant,
since at most 16 records can be granted in a burst, so the room rule is what the test holds the
design to. mut-lr2 is ``make bench-drain`` on the final patch (five-cycle wait, both reset tests
and this one): coverage 99.6% and 98.8%, 30 of 30 and 20 of 20 mutants caught, the former
survivor by the fences run.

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
   * - final patch, wait of five cycles (freeze-11)
     - 51,905
     - 9,327.6
     - 11,802
     - 186

Plain words are a flop with an enable multiplexer each, clocked in every cycle, and 16 of them
cost 231 um2 over release 1.1, which would have left release 1.1's area goal (8,830 um2 of
standard cells, 8,594.1 on release 1.1) about 10 um2 of room. With a clock gate per word the
multiplexers go, the cost is 141 um2, and the words draw clock power only when written. The
first three rows were synthesized with a wait of four cycles; the fifth stage adds 39 flops, and
the final patch's netlist, synthesized in the flow of freeze-11 on 12 threads, is 129 um2 over
release 1.1. The
flow's run of this RTL is freeze-11 (``runs/freeze11.rst``).
