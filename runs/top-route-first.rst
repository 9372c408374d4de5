Top: first pass through clock tree, routing and finish
======================================================

The placed top went through the clock tree, routing and finish stages, and
then through the sign-off command's slack and electrical checks. The slices'
views came from their routed database.

The trunk runs from the core clock multiplexer after the lock gate to a
repeater, down the spine's middle, and north and south with equal-length
levels to one tap a row. Each tap drives its pair's slice clock pins directly,
and a register net and a gate net for that row. The tree builder balances each
net below a tap on its own, so registers behind clock gates came out 80 to
130 ps later than plain ones: 443 ps of skew and about 5,000 hold buffers on
the first try. Every register group (each gate's registers and each row's
plain registers) is now padded until its mean arrival at SS lies within 15 ps
of the slice clock pins plus 300 ps, the slices' port-register insertion
delay from their views. That took 350 buffers. The forwarded clk_axil now
leaves from a leaf of the AXI tree rather than its root, which removed -68 ps
of hold on the AXI inputs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS
     - Hold at FF
     - Slice clock-pin skew
     - Port-register skew
     - Insertion SS / FF
     - PLL CLK load
   * - placed
     - 21,006
     - 0 (+293 ps)
     - not judged
     - none (ideal)
     - none (ideal)
     - ideal
     - not read
   * - tree, repaired
     - 27,297
     - -520 ps (TNS -2.86 ns)
     - +8.1 ps
     - 1.2 ps
     - 26 ps
     - 717 / 419 ps
     - 8.1 fF
   * - routed, extracted
     - 32,928
     - 0 (met)
     - -0.5 ps
     - 10 ps
     - 38 ps
     - 650 / 369 ps
     - 5.7 fF

The -520 ps after the tree was on AXI outputs once the port buffers went in,
and the repair at global route cleared it. Global routing ended with no
overflow and detailed routing to M7 with no marker; no wire other than the
PLL's own lies in the PLL ring. About 12,600 hold buffers went in, most on
ports whose minimum input delay is 0 at the mean register arrival (ACK and
append data, about 40 ps each at FF).

Sign-off, slack and electrical only, on its own extraction:

- Functional mode passes setup (+32 ps at SS, app_valid to the intake's head
  clock gate) and hold at every corner (+0.3 ps at FF). The PLL clock load is
  5.7 fF against 12.
- Shift mode fails removal from rst_axil_n into the AXI reset synchronizer
  (-138 ps at SS, -92 ps at FF) and hold into the register port's lock
  synchronizer (-14.8 ps at FF). The AXI registers sit about 230 ps behind
  the core registers, and the tree and route stages never load the shift
  constraints, so nothing repaired these paths. Clocking the divider from its
  row's tap was tried and spread the core registers by 261 ps, so it was taken
  back.
- The PLL reference pin sees 44.2 ps of slew at SS against its 30 ps limit,
  since ref_clk drives the PLL and 50 um of wire round the ring to the bypass
  multiplexer with no rows north of the ring for a buffer. The ref_clk port is
  also the one port without a buffer. Both need a floorplan change (a pocket
  for one buffer or a separate feed for the test clock).
- 29 scan-enable pins see 0.330 ns against 0.320 since the port buffers went in.

DRC, LVS, power, IR drop and flat timing across both levels were not run.
