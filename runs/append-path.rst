Append path: newest send time order and append rate
====================================================

Two faults of the slice's append path were found at the ports of
``rack_top`` on release 1.3.1 (the RTL of release 1.2 with the MALFORMED
clear). Both need new registers, which the spares cannot give, so release
1.4 carries the fixes and the clear in its RTL and builds both levels again
with the constraints, floorplan and flow of release 1.3.1. This record covers
the faults, the fixes, the tests and the first layouts (commits 623249e to
21ff9b2, layouts built with ``make layouts THREADS=8``).

Newest send time after a rewrite
--------------------------------

A rewrite leaves the append queue when the sequencer takes it, but writes its
record only in pass 2 (stage S7 of the walk pipeline), while an append queued
behind it is decided and written within two cycles. The rewrite's write then
landed after the append's and set the newest send time back to its own. With
the rewrite 40 ticks before a 2^21-tick boundary and the append just after
it, the appended record's top 8 bits lay one unit ahead of the newest send
time (d = 255), so it counted as stale and a duplicate ACK declared it lost.

Each connection now has a flag that is cleared when the sequencer takes a
rewrite of it and set when an append of it is written. A rewrite writes the
newest send time only while the flag is clear. A rewrite that is not applied
and a dropped append still leave the newest send time alone.

Append rate at the north pair
-----------------------------

The append queue returned a credit when it popped an entry, and the append
unit popped a plain append only in its write cycle, one cycle after the
decision. The append credit loop was therefore 2r + 7 cycles for slice row r,
13 at the north pair, against the 12 that four credits cover at one append
every 3 cycles. The entry now leaves the queue when the unit decides, and the
record (64 flip-flops) waits in the unit's holding register until it is
written. The unit decides nothing and offers no rewrite while it holds an
append, and the held append keeps the root clock gate open.

Tests
-----

The bench keeps its 12 runs, so the new cases end existing ones. The
backpressure run ends with 60 appends to one connection of each slice with
``app_valid`` held high, and the ageing run with the order cases
(specification, section Verification). The appends first ended the workload
run, whose activity the power checks read: the slice's sign-off power fell
from 71.8 to 62.3 mW with the quiet appends in the window, so they moved to
the backpressure run. ``make release-tests`` runs both on
release 1.3.1's RTL, where they must fail:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Release 1.3.1
     - Release 1.4
   * - rewrite then append, gaps 1 to 10, slices 0, 1, 6 and 7, and every
       local connection of slice 3
     - 88 trials report a loss, all at gaps 1 to 7
     - no loss in any trial
   * - rewrite not applied, append dropped (full ring, closed connection),
       append then rewrite of an older slot or of the appended record
     - pass
     - pass
   * - append held behind another connection's rewrite, then a rewrite of
       an older slot or of the held slot (32 trials)
     - pass
     - pass
   * - cycles an append, slices 0 and 1 / 2 and 3 / 4 and 5 / 6 and 7
     - 2.00 / 2.25 / 2.75 / 3.25 (6 and 7 fail)
     - 2.00 / 2.00 / 2.50 / 3.00

The held case passes on release 1.3.1 too, because there the append stayed
at the queue head until written. It fails on a copy of release 1.4's RTL
whose append unit offers a rewrite while it holds an append (two trials, with
the report of the wrong records). The workload's ACK rate rose from 314.9 to
323.4 Mpps with the earlier append credit.

The first whole sign-off run of the slice's new layout on its old bench
caught a surviving mutant in the new flags (a connection's flag set by an
append of another), which the sweep over every local connection of slice 3
was added for.

Layouts
-------

The first build failed the slice's sign-off on ``port_buffers``:
``copy_clear_n`` met its two reset-copy flip-flops with no buffer. The
timing-driven placement had put a buffer alone on that port's net, the
placement script skipped a port whose net already had one, and a later repair
removed it. The script now keeps such a buffer from the repairs like its own
port buffers (``place: 546 ports given a buffer, 1 kept from placement``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3.1
     - Release 1.4
   * - slice cells routed (spares apart), utilization routed
     - 41,127, 56.50%
     - 42,011, 56.99%
   * - top cells routed (spares apart)
     - 34,423
     - 33,654
   * - slice sign-off, setup at SS and hold at FF
     - +59.4 ps, +6.0 ps
     - +40.1 ps, +5.4 ps
   * - top sign-off, setup at SS and hold at FF
     - +10.2 ps, +14.4 ps
     - +52.3 ps, +12.0 ps
   * - flat timing, setup at SS and hold at FF
     - +1.3 ps, +5.9 ps
     - +27.3 ps, +6.0 ps

The slice's flow reports give +27.3 ps of setup at SS and +6.0 ps of hold
at FF, the top's +42.3 ps and +11.4 ps. A build with four threads gave the
same slack and cell counts as the one with eight.

Sign-off before the release run
-------------------------------

On the second build, the slice's whole sign-off run passed (28 checks,
setup +40.1 ps at SS, hold +5.4 ps at FF, DRC 0 in the default draw). The
flag survivor of the first run was caught, and the survivors are those of
release 1.3.1: slice mutant 3 and control mutants 91 and 102 (101 in
runs/bench-mutants.rst, numbered one on since the RTL grew), which no port
can see. The figures of
record were then written with ``--record``: the slice's whole run, the
slice's bench and power again after the append rate cases moved out of the
workload run (71.61 mW), and the top's size, placement, routing,
constraints, exceptions, slack and bench (setup +52.3 ps, hold +12.0 ps).
The top's power reads each slice's power from the slice's whole run, so a
top run made while the slice's report came from a run with ``--only`` gave
9.69 mW, the top's own cells alone. It was recorded again once a whole run
of the slice stood (582.58 mW). A last whole run of the slice then passed
with its record check (29 checks).
