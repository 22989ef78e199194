xc_port: cell counts at both values of ROUNDS
=============================================

The partition was synthesized twice from the RTL of commit f67e941 with the
flow's own settings, once as committed (``ROUNDS`` = 4) and once from a copy of
the RTL with ``ROUNDS`` = 3 in ``xc_pkg``, given to the flow by ``XC_RTL_LIST``.
Counts are from the flow's ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - unit
     - ROUNDS = 4
     - ROUNDS = 3
   * - xc_port
     - 69,660
     - 68,737
   * - egress adaptation (with its FIFO)
     - 51,780
     - 52,028
   * - partition configuration
     - 7,325
     - 7,325
   * - egress write
     - 4,439
     - 3,651
   * - ingress
     - 3,204
     - 2,869
   * - inbound
     - 773
     - 725

Both are about 3.6 times the planned 19,000 cells, so neither is near the plan.
Three rounds would save 923 cells (1.3%) and leave the shim no jitter on its
round marker, so ``ROUNDS`` stays at 4 and the specification's plan is corrected
to the measured size.

Where the adaptation unit's cells go
------------------------------------

The unit was synthesized alone (commit 607926a, same settings, flat) with one
part at a time tied off, to measure its share. These are measurements of the
cost, not designs.

.. list-table::
   :header-rows: 1

   * - variant
     - cells
     - difference
   * - unit as committed
     - 53,038
     -
   * - operand build without its window and tail lookups
     - 44,222
     - 8,816
   * - per-client counters held at zero
     - 48,327
     - 4,711
   * - no state carried from the decision two edges back
     - 50,443
     - 2,595

The operand build resolves four window blocks and four successor places per
lane and cycle through 20-way slot selects, and the forward path does the same
again for the positions the head can move to. That structure, which keeps the
loop to one cycle, is where the size lies; a smaller loop needs a different
arrangement of the client state, not a local change.

Not run: placement of the ``ROUNDS`` = 3 netlist, and the top at 3.
