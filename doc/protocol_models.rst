============================
Nailsea-RACK protocol models
============================

A slice keeps its rings and connection state consistent only if its message
rules and its pipeline agree: which operation may touch a connection, when a
write lands before the next read, when a sacked-now vector or a report entry
is free again. We check both with two small Murphi models before trusting the
sequencer RTL. The first takes the messages one at a time and checks the
rules of the specification's sections "Walking an ACK", "Special cases" and
"Ordering and hazards". The second runs the slice pipeline cycle by cycle with
its tables and checks reads against writes still to land.

``make model`` (or ``model/run.sh``) builds both with rumur (Debian package
``rumur``, version 2025.02.02 here), compiles the generated checkers with
``cc -O2 -mcx16`` and runs them on 4 threads (``MODEL_THREADS`` changes that).
Logs and the summary go to ``build/model/``. A model that fails, or runs past
300 s, makes the script exit 1. The models run outside CI.

.. list-table::
   :header-rows: 1
   :widths: 26 16 14 44

   * - Model
     - States
     - Time
     - Result
   * - ``model/ring_messages.m``
     - 2,182,950
     - 107 to 125 s
     - no error, no deadlock
   * - ``model/slice_pipeline.m``
     - 4,382,496
     - 101 to 111 s
     - no error, no deadlock

The times were taken on the shared 15-core machine with 4 threads.

Ring and ACK message model
==========================

The model holds the top's ACK and append intake (one entry each, with the
append hold), the slice's ACK queue and append queue (2 entries each, with
credits), the sequencer with one operation per connection, the append unit,
a loss-report queue of 1 entry and the retransmit scheduler, which may leave a
report waiting for as long as it likes. Connection 0 carries a ring of 4
slots. Connection 1 is open from reset with an empty ring and only sends ACKs,
so its walks compete with connection 0's for the queues, the sequencer and the
report entry.

A few abstractions keep the model small. Every record covers one sequence
number and was sent one tick after the record before it, so the record at
window position ``q`` ends at ``snd_una + q + 1`` and has that send time. A
retransmission is newer than every original. Sequence values are kept
relative to ``snd_una``, and a RACK time of 1 or less, which can neither
declare a loss nor beat a new candidate, counts as invalid. Send times in the
model never lie 2^27 ticks apart, so none is ever stale, and the rule of the
specification's section Stale send times is checked by the bench alone. The
receiver may send any ACK at any time, so an ACK message carries only its
connection. Its cumulative ACK (below ``snd_una``, or from ``snd_una`` to one beyond the last
record) and its block (none, a DSACK, or a SACK block over one record) are
chosen when the walk compares. In the same way an append becomes a plain
append or a rewrite of a lost record at the head of its queue.

Every walk is compared with a short specification of RACK that works on sets
of window positions rather than on the two passes, and the model checks:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Meaning
   * - walk against specification
     - records, ``lost`` count, RACK time and rescan request after every walk
       are those of the specification, and no record is both sacked and newly
       lost
   * - ownership
     - a walk starts only on an idle connection, the busy table matches the
       operations in flight, and no record of a walking window is written by
       anyone else
   * - order
     - an ACK never overtakes an older ACK of its connection
   * - report entry
     - at most one walk holds the reservation, and a report is only written
       into the entry its walk reserved
   * - credits
     - credits plus queue entries equal the queue depth
   * - full ring
     - an append dropped at a full ring never has an earlier ACK of its
       connection still waiting at the top
   * - every loss reported
     - once input stops and the slice comes to rest, no outstanding original
       that is neither sacked nor lost meets the loss rule
   * - deadlock
     - once input stops, the slice always reaches rest

The model leaves out the following, mostly to stay under five minutes. With
records on both connections it had not finished after five minutes and 6
million states.

* Records on connection 1, and more than one SACK block, blocks over several
  records, and cumulative ACKs inside a record.
* Send times other than the sending order, detection of lost
  retransmissions, the 2^29 time wrap and the RACK valid bit as a bit of its
  own.
* DSACK's multiplier, persistence and round. A DSACK block marks nothing, and
  the window is widened by a REORDER write instead (base 0 to 1). A REORDER
  write that narrows the window is left out.
* Slot numbers and the report's mask and head, the top's loss receive buffer
  and merge, the slice's ACK port register and the spine.
* Register reads, the ``MALFORMED`` counter value and ``loss_count``.

Slice pipeline model
====================

The model has one rule for the clock edge. Between two edges an ACK, an
append or a configuration request may arrive and the scheduler may take a
report. Each cycle the sequencer picks at most one operation in the
specification's order (configuration access, rewrite, rescan, queued ACK), the
operations in flight do their reads, compares and writes, the append unit
writes the tail slot when its bank is free, and operations that commit
release their tables. With ``P`` steps a pass and age 0 the issue cycle, an
operation's events fall at these ages:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Age
     - Event
   * - ``k``
     - pass 1 bank read of step ``k``, and the state read at age 0
   * - ``k+1``
     - pass 1 compare of step ``k`` writes its sacked-now bits
   * - ``P+j``
     - pass 2 bank read of step ``j``
   * - ``P+j+1+DEPTH``
     - pass 2 compare of step ``j`` reads the bits, record write
   * - ``2P+DEPTH``
     - commit: state write, ``head`` and ``count``, report, release of the
       interlock and the vector
   * - 0 and ``1+DEPTH``
     - read and write of a rewrite or configuration access

The register stage S1 and the stages between the last record write and the
commit are folded away, since they delay every event of an operation alike.
``DEPTH`` is 2, the distance between the pass 1 and pass 2 compares of a
2-lane slice (one tree level and the accumulate stage). The model has 2 lanes,
4 banks (slot ``s`` in bank ``s mod 4``), a ring of 4 slots, 2 connections, 2
sacked-now vectors, one report entry and one-entry ACK, append and
configuration queues. Its tables are the busy bits, the vector owners and the
next vector, the reservation count, ``open``, ``head``, ``count`` and the
rescan request of each connection.

Data is not modelled. Pass 2 is taken to write every record it visits, and
the walk's retirement, discard and loss are chosen at its commit. Each read
is checked against the writes of other operations still to land:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Meaning
   * - stale state word
     - no state read while an earlier operation of the connection still has
       its state write to land, this cycle included
   * - stale record
     - the same for every record a walk or rewrite uses
   * - sacked-now vector
     - no pass 1 compare writes a bit that another walk's pass 2 compare on
       the same vector still has to read
   * - write ports
     - one write a bank and one state write a cycle, and an append never
       shares a bank with a sequencer write
   * - appended slots
     - exactly the outstanding slots have been written by an append, so a
       count never rises before its record lands
   * - tables
     - busy bits, vector owners and the report entry match the operations in
       flight
   * - deadlock
     - once input stops, the clock never runs idle short of rest

Connection 0 takes appends, rewrites and configuration accesses. Connection 1
is open from reset with a full ring and only sends ACKs, whose walks retire
nothing. With appends on both connections the model had not finished after
five minutes and 19 million states. The model also leaves out the operation register's hold until the last pass 1
compare and the single-operation context of rewrites and configuration
accesses, which can only remove overlaps, the two cycles of the append unit,
and the loss receive buffer at the top.

What the models found
=====================

**Deferred loss and a wider window.** The first version of the message model
required every record that met the loss rule in any walk to be reported. It
failed after 2.0 million states. Connection 1's walk took the only report
entry. Connection 0's walk, running beside it, SACKed record 1, found record 0
lost with no entry and set its rescan request, and connection 1's walk then
released the entry with nothing to report. A REORDER write widened connection
0's window, and the rescan found record 0 inside it and declared nothing, so
record 0 was never reported. We made this the rule: a record that meets the
loss rule in a walk without a report entry is not lost yet. The rescan judges
it again with the RACK time and window in force when it runs, so a REORDER
write, or a DSACK walk that raises the multiplier, in between can withdraw it.
A record that meets the rule in a walk with an entry is reported exactly once.

**Close during a walk.** With the ``RING`` close applied as soon as it
arrives, since it touches only flip-flops, the model fails after a few hundred
states: the close clears ``count`` under a walk of the same connection, whose
commit then retires records from an empty, closed ring. Every configuration
access to a connection, the close included, is therefore a sequencer
operation that waits for the connection's operation in flight.

**Why two sacked-now vectors.** With one vector and ``DEPTH`` 1 the pipeline
model passes (2.52 million states). With ``DEPTH`` 2 it fails: connection 0's
one-record walk issues, connection 1's full-window walk issues right after its
pass 2 read, and connection 1's first pass 1 compare writes the bits of slots
0 and 1 one cycle before connection 0's pass 2 compare reads slot 0. One
vector is safe only while a walk's last pass 2 compare comes no later than the
first pass 1 compare of the walk issued right behind it, that is while
``DEPTH`` is at most 1. At 8 lanes the pass 2 decision (S7) trails the pass 1
compare (S2) by five cycles, so the second vector is needed. With two vectors and 2 connections no walk ever waits for its
vector, which we also checked by assertion. At full size a third walk can
issue before the first one's commit releases its vector, so the wait must
stay in the RTL.

**Interlock release.** Releasing a connection's busy bit one cycle early, so
that the next operation issues in the cycle of the commit, fails: an open
writes the state word at its commit and a register read of the same
connection issues in that cycle, a read and write of one state address in one
cycle. The interlock is released on the commit edge and the next operation's
first read comes in a later cycle.

Runs with a rule broken
=======================

Each model was run once with a rule removed, in scratch copies under
``build/model/broken/``, to see that the checks catch it.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Model
     - Rule removed
     - Failure
   * - messages
     - a walk without an entry sets no rescan request
     - "rescan not requested" against the specification, and with that
       assertion also removed "every loss reported" (16,066 states)
   * - messages
     - the top's append hold
     - "full-ring append dropped while an earlier ACK waits at the top"
       (24,281 states)
   * - messages
     - the busy check at walk start
     - "second operation on a busy connection" (519 states)
   * - messages
     - configuration waits for the connection
     - "closed connections hold nothing" (215 states)
   * - pipeline
     - one sacked-now vector, no wait
     - "sacked-now bit overwritten before its last pass 2 compare" (76,065
       states)
   * - pipeline
     - busy released one cycle early
     - "state word read before the previous write landed" (1,864 states)
   * - pipeline
     - plain appends do not yield
     - "append and sequencer write one bank in a cycle" (9,882 states)

The state counts of failing runs vary a little from run to run, because the
checker stops at the first error that any of its threads finds.

Decisions
=========

The models rest on these rules. All but the second are in the specification.
The second corrects the closing sentence of its section "Report reservation
and rescan", which promises a report for every record that met the loss rule.

* Configuration accesses, the close included, are sequencer operations under
  the connection interlock.
* A deferred loss is judged again by the rescan, as above.
* Every sequencer write lands at a fixed distance from its read, and reads
  issue one step a cycle, so sequencer writes never meet on a bank or on the
  state macros. Only plain appends yield the bank write port.
* A plain append raises ``count`` on the edge where its record lands.
* The top's append hold ends when the ACK leaves the ACK intake, since the
  spine keeps the order from there.
* A discarded walk keeps its place in the pipeline and writes nothing.

Bench cases
===========

Each counterexample above, and each run with a rule broken, is a case for the
testbench at full size.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Case
     - Stimulus
     - Expected outcome
   * - deferred loss withdrawn
     - Hold ``loss_ready`` low until slice 0 has no free report entry. Open
       connection A (REORDER base 0), append records 0 to 3 sent one tick
       apart, send an ACK on A with ``cum_ack = snd_una`` and a SACK block
       over record 3, then write REORDER base 10 on A. Raise ``loss_ready``
       and send no further ACK.
     - No loss report for A, ``loss_count`` of A unchanged, no ``MALFORMED``
       count. Without the REORDER write, one report for A naming slots 0 to 2
   * - rescan under backpressure
     - As above without the REORDER write, records 0 to 5 on A and a SACK
       block over record 5
     - Exactly one report for A naming slots 0 to 4 after ``loss_ready``
       rises, with no further ACK
   * - close during a walk
     - A full-window ACK on connection c, and a ``RING`` write to c that
       reaches the slice while the walk is in flight
     - The walk commits first, with its report if any. Then ``RING`` reads
       open 0, count 0, head 0, and the next ACK and append to c count as
       malformed
   * - append behind an ACK at the top
     - Fill c's ring (64 records). Keep the slice out of ACK credits so that
       an ACK of c retiring 2 records waits in the top's ACK intake, then
       offer an append for c
     - The append waits at the top, lands after the walk retires 2 records,
       ``count`` ends at 63 and ``MALFORMED`` is unchanged
   * - short walk then full window
     - Connection A with one record at slot 0 gets an ACK with no block, and
       in the next issue cycle connection B of the same slice (head 0, 64
       records) gets an ACK with a SACK block over records 0 to 7
     - A's record 0 stays unsacked, B's records 0 to 7 are sacked, reports
       as the reference model
   * - back to back on one connection
     - A ``SND_UNA`` write opening c with an ACK of c already queued, and two
       ACKs of c in consecutive cycles (the first retires 3 records, the
       second 5)
     - The first ACK walks against the new ``snd_una``, ``head`` ends 5 on,
       no ``MALFORMED`` count and no unknown value at any output
   * - appends during write-back
     - Appends to connection A every cycle while full-window walks of
       connection B in the same slice change the flags of every record
     - Every append lands (A's ``RING`` count rises by the number of
       appends), B's records and reports as the reference model
