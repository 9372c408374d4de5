RTL freeze
==========

The RTL is frozen as it stands in commit 43a520e, the last commit to touch
rtl/. Nothing in the first full pass called for an RTL change: the bench,
the equivalence and RTL checks, flat timing, the scan shift and the
four-state reset simulation all pass on it, and the mutant survivors that
remain are not visible at the ports (below). From here on an RTL change needs
a reason from a report, a review or a failing test, named in its commit.

Measured outlines at freeze
---------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Measured
     - Target
     - Run
   * - slice outline
     - 169.884 x 122.040 um (core 167.724 x 119.880 um), 1.40:1, long side
       east-west
     - 1.4:1
     - slice-place-ci, own-checks
   * - slice utilization
     - 53.42% placed, 54.86% routed
     - 53%
     - slice-place-ci, own-checks
   * - die
     - 405.504 x 559.296 um, 1:1.38
     - about 1:1.4
     - top-place-committed, own-checks
   * - channels between slice rows
     - 11.976 um
     - at most 12 um
     - own-checks

The outline is not yet part of the locked limits, which the project cannot
change. It is given here and in the README until it joins them.

Coverage and mutants at freeze
------------------------------

Line and branch coverage now run in CI at both levels. The figures are from
the sign-off coverage check on the bench of commit e6d9c78.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants (all, control)
   * - slice
     - 100%
     - 100%
     - 26 of 30, 18 of 20
   * - top
     - 99.80%
     - 99.74%
     - 27 of 30, 20 of 20

Three top mutants survive, and none can be seen at the ports. One flips the
ACK intake's wake-hold bit 3, which feeds only a reduction that drives
nothing (rack_top's ``unused_holds``, kept so that the unused bits are read).
One holds slice 7's root clock gate open, which adds only clock edges to
idle registers and shows in power alone. One moves a slice configuration
request one core cycle earlier through the AXI divider's reset term, a
latency that the interface leaves free. The slice sits exactly at the bar of
26; its four survivors (numbers 3, 9, 12 and 19 of the draw) were not worked
on.

Change after freeze
-------------------

The sign-off command's gate-level simulation failed at both levels, on
netlists that the same command proves equal to the RTL. The cause was the
same in the RTL bench once it started from a random state, as the gate-level
check does:

* The bench copies ``ack_ready``, ``app_ready`` and ``loss_valid`` onto its
  interface 1 ps late, and only on a change, so a copy kept its random start
  value until the output first moved. With ``loss_valid`` at 0 and its copy
  at 1, the bench read a loss report of count 0 on every cycle from 187.9 ns.
  The copies now take the outputs' values once at the start.
* Eight slice modules guard their assertions with the slice's registered
  reset alone, which has no reset of its own and holds its start value until
  the first core edge. The assertions then judged power-up state. A flag set
  by the first reset now gates them (rack_ack_queue, rack_append_queue,
  rack_config_unit, rack_loss_queue, rack_record_array, rack_ring_pointers,
  rack_sequencer, rack_walk_control).

The flag serves the assertions alone. Synthesis drops it, and both levels'
synthesized netlists came out byte for byte as before, so no layout changed.
From three random starts and from all ones, the 44 runs of each netlist
passed outside the sign-off command before the whole runs repeated the
check (runs signoff-whole).

Changes after the first full pass
---------------------------------

Three cases of the later review changed the design after freeze, each with a
review finding as its reason, a directed test that failed on the frozen RTL
and passes on the change, and a record of its own.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Change
     - Reason
     - Record
   * - ``clk_core`` output with ``core_fwd_clk``, from the core root on a
       route of its own (``rack_clock_buffer``, ``rack_clocking``,
       ``rack_top``)
     - R2-1, CH-1: no core-rate clock at the ACK, append and loss boundary
     - top-clk-core.rst
   * - newest applied send time per connection, stale RACK times invalid,
       stale records never RACK candidates and lost when unsacked
       (``rack_newest_time``, ``rack_walk_control``, ``rack_compare_lane``,
       ``rack_slice``, ``rack_pkg``)
     - R2-2, CH-2, CH-4: a stale RACK time or a stale original after a path
       outage
     - stale-send-times.rst
   * - reset copies of every synchronizer output, cleared without an edge on
       loss of lock, handshake outputs gated by the synchronizer and the
       copy, the slice's copy cleared by ``copy_clear_n``
       (``rack_reset_copy``, ``rack_clocking``, ``rack_reg_port``,
       ``rack_top``, ``rack_slice``)
     - R2-6, CH-3: asynchronous assertion into flip-flops with synchronous
       reset, and copies that cannot act while the lock gate stops the clock
     - reset-copies.rst

The frozen outline stays: the slice's floorplan keeps the core of
167.724 x 119.880 um and the top is built around it, so the changes raise the
slice's utilization rather than its size.
