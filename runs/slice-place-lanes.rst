Slice placement: lanes in their channels
========================================

The first placed slice met timing, but the picture showed the lane channels
between the facing record banks empty. The placer had pulled every compare lane
next to the max tree, up to 50 um from its two banks, which is not the planned
floorplan and leaves the bank read data crossing the slice. We then held each
lane's registers to its channel and tried two ways of letting them spill.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - TNS
     - Hold (ideal clock)
     - Cells
     - Utilization
     - Routing use
   * - placer left free
     - +45.5 ps
     - 0
     - -7.3 ps
     - 34,867
     - 52.9%
     - 18.9%
   * - lanes held to channels
     - -8.0 ps
     - -10 ps
     - -7.1 ps
     - 35,473
     - 53.0%
     - 22.6%
   * - lanes allowed 12 um past the middle
     - -17.3 ps
     - -38 ps
     - -7.9 ps
     - 35,612
     - 53.3%
     - not read
   * - lanes in channels, pins spread evenly on M4 and M6
     - +29.9 ps
     - 0
     - -7.0 ps
     - 35,480
     - 53.25%
     - 22.0%

In the failing runs the worst paths ran from the slice pins, which were packed
at one end of the spine-facing edge, through the port registers to the queues.
Spreading the pins in bus order over the southern part of the edge, alternating
M4 and M6, gave those paths their slack back while the lanes stayed in their
channels.

The remaining worst paths are the start-sequence chain from lane 0's record
register to lane 1's compare result (+29.9 ps), whose channels are 33 um apart,
and the walk token to lane 0's write enable (+46 to +58 ps) through a row of 13
complex gates. Hold is not judged at placement. No clock tree or routing was
run.
