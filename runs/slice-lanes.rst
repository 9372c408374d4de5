Slice lane count from the first synthesis
=========================================

The plan leaves ``LANES`` at 8 or 16, whichever comes nearer 27,000 cells a
slice after the first synthesis. We synthesized the complete slice at both
values at 1,111 ps (SS, 35 ps uncertainty, 5% derate, 300 ps port delays, no
layout).

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flip-flops
     - Worst slack (synthesis estimate)
   * - 8
     - 32,494
     - 8,450
     - +16 ps
   * - 16
     - 49,516
     - 11,650
     - +3 ps

Eight lanes is nearer the estimate, so ``LANES`` stays at its default of 8. The
eight-lane slice is still 20% over the 27,000-cell estimate. Most of the excess
is flip-flops that the plan fixes (the 8-deep, 297-bit ACK queue alone holds
2,444) and one inverter per flip-flop, because the ASAP7 flip-flops with a scan
twin have only an inverted output and synthesis keeps every register's
polarity. A first run at 33,971 cells was brought to 32,494 by sharing the
count arithmetic in the ring pointers and between the walk contexts.

The worst synthesized paths were the append decision (queue read pointer to the
32-way count multiplexer and the tail add, +16 ps), the pass-2 age subtract
(+21 ps) and the ACK selection into the operation register's clock gate
(+21 ps). Gate-level simulation, equivalence and layout were not part of this
run.
