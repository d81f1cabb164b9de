Fabric port registers and the clock tree (run port-clock)
=========================================================

The fabric inputs' budgets count from the mean clock arrival of ``clk_fab``, with a minimum input
delay of 0 ps, so every fabric port register needs its input path to be slower than its own clock
lateness plus the hold time, the 8 ps of hold uncertainty and the repair margin. On release 1.0 the
resizer put 3,275 hold buffers on the fabric inputs (run census-r10). The census also shows where
they come from. The 1,249 fabric port registers sit 5.9 ps after the clock's mean on average,
spread over 56 ps, and the 168 registers that are more than 10 ps late carry 6.6 hold buffers
each against 5.4 to 5.6 for the rest. Most of the need is therefore the margin and the
uncertainty against a short input path (port, input buffer, flop), not the registers' lateness.

We tried three ways of clocking the group earlier, each on release 1.0's placement and measured
before repair.

.. list-table:: Fabric port registers, func mode at SS on estimated parasitics
   :header-rows: 1

   * - attempt
     - port registers
     - ``clk_fab`` insertion, shift SS
     - result
   * - tree with buffers every 40 um (reference)
     - 253.0 to 314.4 ps, spread 61.4 ps, mean 290.2 ps
     - 334.6 ps
     - \-
   * - the group behind a buffer of its own before the tree is built, so that the tree builder
       gives it a branch of its own
     - 287.2 to 313.5 ps, spread 26.3 ps, mean 297.9 ps
     - 350.6 ps
     - over the 350 ps limit
   * - after the tree, the late registers of each leaf moved to a new BUFx6f leaf one stage up
     - latest 360.2 to 358.4 ps (flow SDC, latest of both corners)
     - \-
     - no gain
   * - the same with BUFx16f leaves, groups of four or more
     - latest 360.2 to 389.9 ps
     - \-
     - worse

The branch of its own halves the spread, but the tree builder hangs its root under the clock
gates' tree and balances every other branch up to the new, deepest one, so the whole clock gets
16 ps later. Moving registers up a stage after the tree gains nothing with a BUFx6f, whose delay
with 14 to 20 pins and the wire from the trunk buffer (25 to 35 ps at SS) equals the stage it
skips. With BUFx16f the 78 new inputs load six trunk nets and slow every leaf below them.

None of the three went into the flow. What does go in is the smaller hold margin that run
correlation-r10 measured (6 ps in place of 12), which acts on every port register, and the fabric
port registers' hold buffers are counted per port group in the next release run. Clocking the
group earlier would take a tree built for it, with a root above the clock gates' tree and its own
latency target, which the tree builder does not offer.
