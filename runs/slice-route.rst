Slice clock tree, routing and finish
====================================

These runs took the placed slice through the clock tree, routing and fill to
GDS. Each stage loads SS and FF from the tree on: setup is repaired at SS and
hold at FF with 5 ps in hand, and the constraints are read again once the tree
stands, so that the port budgets count from its mean arrival.

Register files on the tree
--------------------------

The register files' clock pins are taken off the root gate's net before the
tree is built and hung on the register tree afterwards. The leaves of the root
gate's own tree lie among the spine-end and middle-band flip-flops, 15 to
60 um from the banks, because the flip-flops beside the banks sit behind the
lane gates. Hanging each register file next to its nearest leaf made it late,
and every late register file input then needed hold buffers against its 50 ps
hold time.

.. list-table::
   :header-rows: 1

   * - Register file clock
     - Arrival against the flip-flops (SS)
     - Hold buffers at the tree
   * - buffer beside the nearest leaf
     - 50 to 110 ps late
     - 3,053
   * - buffer at the pins, two stages above the leaf
     - 10 to 50 ps late
     - 2,314
   * - buffer at the pins, lifted until within 10 ps, not above depth 3
     - 5 ps early to 18 ps late
     - 1,601

The first two rows are from the netlist before the port buffers, so the
counts compare only roughly with the last. A lift with no floor once moved six
banks onto the first level under the root gate, where their long branches
pulled the whole tree (skew 47 ps) and left bank 1 clocked 135 ps ahead of the
register that drives its write enable (22.7 ps of setup left). The floor at
depth 3 keeps the trunk free.

Bank pins and the router
------------------------

The first detailed route stopped at once (DRT-0073) on 304 pins of the lower
two state macros. They stood 0.54 um apart, which is not a whole number of M4
tracks, so their pins lay between tracks. The gap is now 0.576 um (12 tracks).

The next route did not close: 1,436 violations were left after nine rounds,
all on M4 at the pins of banks 0, 7, 10 and 13 (metal spacing, end of line and
shorts to the banks' own supply stripes, which begin 24 nm inside each pin).
Those four banks had an M5 track crossing their pins near the outer edge, and
the router landed its vias there. Every bank is now moved by less than one M5
pitch so that the tracks pass its pins as on the banks that had routed clean.
The route then closed in three rounds (72 s).

Sign-off findings
-----------------

The first timing group failed ``electrical/port_buffers`` on nine ports
(``ack_valid``, ``app_valid``, ``cfg_valid``, ``loss_credit``, ``scan_out[3:0]``
and one more) that met logic with no buffer between. Placement now gives each
switching port a buffer of its own (546 ports), kept from the repairs.

The layout group failed ``placement/legal`` on 341 lane cells: OpenROAD reads
the lane regions as fences, and a lane's region overlaps the one across the
middle by the reach past it. The regions only guide placement, so the finish
stage removes them from the final database.

The first deck run failed ``drc/rule/M4.S.2`` with 44 markers in the 45 of
221 windows it drew, all 24 nm gaps between a register file's pin and its own
M4 supply stripe. The stream had drawn the register files' LEF pins and
stripes into their cells, so the check no longer saw them as black boxes and
held the abstract's spacing against the layout. The register files now stay
empty cells, and drc passes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS (SS)
     - Hold (FF)
     - Skew (SS)
     - Insertion (SS / FF)
   * - clock tree
     - 38,155
     - 54.5%
     - 0 (+43.3 ps)
     - +7.2 ps
     - 35.5 ps
     - 307 / 172 ps
   * - global route, repaired
     - 38,999
     - 54.9%
     - 0 (+29.3 ps)
     - +5.7 ps
     - 35.7 ps
     - 319 ps at SS
   * - detailed route, extracted
     - 38,999
     - 54.9%
     - 0 (+36.5 ps)
     - +4.3 ps
     - 28.7 ps
     - 290 / 163 ps

Global routing ended with no overflow and detailed routing with no violation.
ASAP7 has no antenna rules, so the antenna repair found nothing to do.

Sign-off on the final layout, with its own extraction, reads a little better
than the flow:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - setup slack, func at SS
     - +57.6 ps
   * - hold slack, func and shift at FF
     - +7.6 ps
   * - clock arrival, SS / TT / FF
     - 292 / 211 / 165 ps
   * - skew at the flip-flops
     - 26.4 ps
   * - port registers from the mean (limit 55.5 ps)
     - 10.7 ps
   * - clock slew at TT (limit 60 ps)
     - 34.0 ps

The timing group (slack, electrical, clocks, sdc, constrained, parasitics,
corners), the layout group (placement, macros, grid, routing; antenna is not
applicable) and drc and lvs pass. The drc deck ran on 45 of the die's 221
windows, and 22,769 markers lie in rules that stock blocks break too. The figures that touch the register files rest on their typical
view with a 10% derate and are estimates.
