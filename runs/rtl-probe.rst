Register polarity and the comparison with the RTL (run rtl-probe)
=================================================================

On freeze-3, sign-off's ``rtl`` check reported 10,807 of 11,461 registers and 651 of 652 outputs
different from the RTL, while ``equiv`` (synthesized against final netlist) and the bench on the
final netlist passed. The kit's flops have only an inverted output, and the flow's flop map put
an inverter on D, so every flop held the inverse of its register. ``equiv`` compares two
netlists with the same inversion and matches them. The comparison with the RTL pairs each flop
with its register by name and finds every next state inverted.

We ran ``signoff run --only rtl`` on two synthesized netlists of the same RTL, each with a copy
of the configuration whose ``odb`` was the synthesis database (``1_synth.odb``):

.. list-table::
   :header-rows: 1

   * - flop map
     - rtl
     - registers reported different
     - outputs reported different
     - time
   * - inverter on D (freeze-3's synthesis)
     - FAIL, 3 of 6 items
     - 10,838 of 11,492
     - 652 of 652
     - 233 s
   * - inverter after QN (committed map)
     - PASS, 6 of 6 items
     - 0
     - 0
     - 83 s

The flop map now puts the inverter after QN, and ABC folds it into the logic that the register
drives where it can. Synthesis grew from 46,454 to 51,608 cells and from 9,049 to 9,199 um2
(inverters from 5,399 to 10,111), because a flop that drives a macro pin, a port or another
flop keeps its inverter. The scan swap is unchanged, as SDFH and SDFL invert from SI as from D.
Timing and area at placement are compared in the record of run freeze-4.
