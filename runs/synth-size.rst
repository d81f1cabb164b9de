Synthesis size and the table depth
==================================

The first synthesis of the full design (ORFS, LVT first with SLVT allowed, ``DFFHQx4`` and the RVT
cells in the dont-use list, every flop a ``DFFHQNx1`` or ``DFFLQNx1``) came out well above the
architecture's estimate of about 40,000 cells at 48 table entries.

.. list-table::
   :header-rows: 1

   * - run
     - OPEN_LINES
     - ABC
     - cells
     - flops
     - inverters
     - standard-cell area (um2)
   * - synth-48-noabc
     - 48
     - no (``SYNTH_ARGS = -noabc``)
     - 67,598
     - 14,861
     - 13,781
     - 8,823
   * - synth-48
     - 48
     - yes
     - 63,596
     - 14,861
     - 12,203
     - 8,559
   * - synth-32
     - 32
     - yes
     - 52,578
     - 12,051
     - \-
     - 7,011

Two things drive the count. ASAP7's scan flops have only an inverted output, so each flop
that does not feed logic ABC can fold the inversion into keeps an ``INVx1`` (about 12,000 at
48 entries). And each table entry costs about 690 cells: its compare, its 64 byte-valid bits,
its age counter, its row and column of the age matrix and its clock gates. Going from 48 to 32
entries saves 11,000 cells.

We set ``OPEN_LINES`` to 32, the lowest depth the requirements allow, because it comes nearest
the planned 50,000 placed instances. Scan swap keeps the count, and the tree, repair buffers
and taps add to it, so the placed design will still be above 50,000. That is stated against
the target in the README and not corrected by cutting function.

ABC stays on: it saved 4,000 cells against ``-noabc`` at the same depth, and this design has no
wide adders for which the stock adder map would matter.
