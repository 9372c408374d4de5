Slice mutants: two more caught
==============================

The slice's whole sign-off run of 0683292 caught 26 of the 30 drawn mutants,
exactly the bar, and 18 of the 20 in control logic. Four of the drawn ones
and one control mutant survived. Each was read against the RTL, and a
directed case was written from the specification where a port can see it.

New cases
---------

Both go into existing runs, so the list of bench runs is unchanged.

- rewrite run: on one connection of each slice, an ACK retires the first
  four of 64 records and a rewrite of the fourth slot follows 2, 4, 7, 11 or
  16 cycles later. The specification leaves the order free when the two
  meet, so the scoreboard keeps both outcomes. Walk first, the rewrite finds
  its slot gone and counts one MALFORMED, and the original send time makes a
  60-record loss report. Rewrite first, the slot is a retransmission and
  nothing is reported. The case then checks each connection's registers and
  every slice's MALFORMED count.
- walks run: SACK edges exactly 2^31 away from a record's edges. Serial
  arithmetic counts that difference as negative, so the block covers the
  record. Over 64 connections the covered record sits in every lane and is
  covered by every block, in both the right-edge and the left-edge form. It
  carries the oldest send time, so a missed edge shows as an extra lost slot.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - 9, sequencer: the busy term of the rewrite gate stuck at 0
     - survived
     - caught in the rewrite run (MALFORMED 0 where 1 is due, at every delay)
   * - 12, the lane's block subtraction: one bit stuck at 1
     - survived
     - caught in the walks run (connection 8 reports mask 0x3ff, 0x1ff due)
   * - 3, compare lane: the valid term of ``result_before`` stuck at 1
     - survived
     - survives, no port can see it
   * - 19, slice ports: the reset of ``ack_valid_q`` lost
     - survived
     - survives, no top-level input can show it
   * - control 91, walk control: ``config_commit`` inverted in the read data
     - survived
     - survives, no port can see it

Why the three stay:

- 3: ``result_before`` is read only through ``beyond_now``, which takes the
  last-position lane at the last pass-1 step, and only with a count above 0.
  At that step the lane's mask bit is always set, so ``compare_valid`` is
  already 1 whenever the value is used.
- 19: inside a slice the port registers' reset is the core reset delayed by
  one cycle, and the ``ack_valid`` pin comes from a spine register cleared by
  the same reset. Whenever the delayed reset is low at an edge, the pin was
  already cleared at the edge before, so the register loads 0 either way. A
  slice bench that drives ``ack_valid`` during reset would see it; the top
  never does.
- 91: the mutant lets the read data follow every cycle but the commit cycle,
  so a read returns the value of one cycle earlier. Nothing can change the
  connection's ring state in that cycle: walks, appends and other
  configuration accesses are all held off, and an append that starts as the
  access is chosen lands at least eight cycles before the commit.

Runs
----

Sign-off runs with ``--only`` on the new benches, from a working tree equal
to commit 00977e7:

.. list-table::
   :header-rows: 1

   * - Level
     - Checks
     - Result
     - Time
   * - slice
     - lock, design, bench, mutants, coverage
     - all pass; mutants 28 of 30, control 18 of 20; lines and branches
       100% / 100%
     - 10.5 min
   * - top
     - lock, design, bench, mutants; then lock, design, coverage
     - all pass; mutants 27 of 30 (same survivors), control 20 of 20;
       lines and branches 99.80% / 99.75%
     - 19.8 min and 2 min

The rewrite and walks runs grow from 15 to 18 us and from 39 to 45 us of
simulated time, under a second of wall time between them.

Weaknesses found on the way: the design always took the walk first at all
five delays, so the rewrite-first branch of the new case is accepted but
never seen. Mutant 99 (already caught) is now recorded as hung in the
hazards run rather than caught in walks, because under it the hazards run's
scoreboard grows past its history limit and runs into the command's CPU
limit. It still counts as caught.
