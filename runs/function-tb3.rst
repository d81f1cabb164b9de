Function checks on the RTL (run tb3)
====================================

``signoff run signoff/wcb.toml --only lock,design,bench,coverage,mutants``
on the RTL with ``OPEN_LINES`` 32, after the bench gained its tests for the
mutants that had survived the previous run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design
     - pass
   * - bench
     - 12 of 12 runs pass, 12.35 s of simulation in all
   * - coverage
     - lines 99.6%, branches 98.8%
   * - mutants
     - 29 of 30 caught, 20 of 20 in control logic
   * - figures
     - ``bench_fab_accept_pct`` 100 (20,480 ``clk_fab`` cycles),
       ``bench_partial_accept_pct`` 70.6, ``bench_evict_accept_pct`` 99.8,
       ``bench_two_writes_accept_pct`` 100

The run before it (mutants-2) caught 26 of 30 and 18 of 20. Its survivors and
what answered them:

.. list-table::
   :header-rows: 1

   * - survivor
     - answer
   * - age counter bit 2 stuck at 0 (timeouts of 4 ticks or more never fire
       in one table entry)
     - partial/timeout_entries opens the probe line behind up to 27 others
       at TICKS 4 and 16
   * - link reset stuck at 0 in the error-sweep start (error completions
       only while the reset lasts)
     - reset_link/error_burst leaves 44 fences to complete after a 20 ns
       link reset
   * - reset inverted in the count of fence records in flight on the link
       side
     - fences/completion_burst_slow runs the R2-1 case with ``clk_fab`` at
       5 ns, so the completion FIFO fills and the room rule decides
   * - order-table read enable stuck at 1
     - none possible: the extra reads change only the output of an idle
       macro, which nothing uses. The mutant stays a survivor and is listed
       as a weakness of the mutant draw, not of the bench

Before those runs the first bench run (bench-1) failed reset_fab, evict,
reset_link and reset_both. Two were design faults, fixed in the RTL: the AHB
slave held ``hreadyout`` low in every reset cycle, so a transfer presented
during a fabric reset ran after it; and the eviction flag used the previous
cycle's count, so a burst ended with one eviction too many (27 open lines
left where the table reserve allows 28). The link-reset failures came from
the specification, which dropped requests still in the ingress while the RTL
held them. The specification now holds them (review row R3-2) and the bench
follows it.
