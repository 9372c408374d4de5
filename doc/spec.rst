==========================
Nailsea-RACK specification
==========================

Design
======

Nailsea-RACK keeps the SACK scoreboard of 256 TCP connections and runs RACK
loss detection (RFC 8985) on every ACK the NIC receives. The transmit engine
appends a 64-bit record for each segment it sends to that connection's ring of
64 records. The parser hands us an ACK descriptor, which walks the
connection's outstanding records twice. The first pass marks what the ACK
delivered and finds the newest delivered send time. The second pass declares
lost every unsacked record sent more than a reordering window before that time.
The newly lost records of a walk leave as one 96-bit loss report toward the
retransmit scheduler.

The block is built in ASAP7 for a 900 MHz core clock from its own PLL, in two
levels. The slice is hardened once and placed eight times.

.. list-table::
   :header-rows: 1
   :widths: 14 26 18 42

   * - Level
     - Instances
     - Macros
     - Contents
   * - ``rack_slice``
     - ``u_slice_0`` to ``u_slice_7``
     - 16 record banks, 3 state macros
     - 32 connections, their rings, state, walk sequencer, compare lanes and
       loss-report queue
   * - ``rack_top``
     - one
     - the PLL and the eight slices
     - ACK and append intake, spine, loss merge, register port, clocking and
       resets

Connection ``c`` lives in slice ``c mod 8`` as local connection ``c div 8``.
In bits, ``conn[2:0]`` selects the slice and ``conn[7:3]`` the local
connection, so consecutive connection numbers land in different slices.

The port formats (record, ACK descriptor, append and loss report) and the
register map are given in the Nailsea-RACK interface document. This document
refers to their fields by name.

Records and rings
=================

Sequence numbers are 32 bits and send times are 29-bit counts of 32 ns ticks.
Both are compared in serial-number arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Function
     - Definition
   * - ``seq_lt(a, b)``
     - ``(a - b) mod 2^32``, read as a signed 32-bit number, is below zero
   * - ``seq_leq(a, b)``
     - the same number is at most zero
   * - ``ts_diff(a, b)``
     - ``(a - b) mod 2^29``, read as a signed 29-bit number

Every connection has a ring of 64 slots. Three fields kept in flip-flops
describe it: ``head`` (6 bits, the oldest outstanding slot), ``count`` (7 bits,
0 to 64 outstanding records) and ``open``. Reset clears all three. Slot ``s``
is outstanding when ``(s - head) mod 64 < count``, and the next append goes to
the tail slot ``(head + count) mod 64``. A record covers the sequence range
from its start to its own ``end_seq``, where the start of the head record is
``snd_una`` and the start of every other record is the end of the record in
the slot before it.

Slot ``r`` of local connection ``c`` is stored in record bank ``r mod 16`` at
address ``4*c + r div 16``. The sixteen banks are ``fakeregfile_128x64``
two-port macros behind the ``rack_record_bank`` wrapper.

The rest of a connection's state is a 138-bit word in three
``fakeregfile_32x46`` macros (``rack_state_ram``), addressed by the local
connection. Macro ``k`` holds bits ``[46k+45:46k]``. The macros have no reset,
so opening a connection writes the whole word.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - ``snd_una``
     - oldest unacknowledged sequence number
   * - [60:32]
     - ``rack_ts``
     - send time of the newest delivered record (RACK time)
   * - [61]
     - ``rack_valid``
     - ``rack_ts`` and ``rack_end`` hold a delivered record
   * - [93:62]
     - ``rack_end``
     - end sequence of that record
   * - [113:94]
     - ``reo_base``
     - reordering window base in ticks, set over the register port
   * - [117:114]
     - ``reo_mult``
     - window multiplier, 1 to 15
   * - [122:118]
     - ``reo_persist``
     - reports left before the multiplier falls back to 1, 0 to 16
   * - [128:123]
     - ``round_slot``
     - slot that ends the current DSACK round
   * - [129]
     - ``round_armed``
     - a DSACK round is running
   * - [137:130]
     - ``loss_count``
     - records declared lost, modulo 256

Each connection also has a rescan-pending bit in flip-flops, cleared by reset
and by opening or closing the connection. Its use is described under
`Report reservation and rescan`_. The newest send time of each connection is
kept in flip-flops as well, as described under `Stale send times`_.

Walking an ACK
==============

The slice's sequencer runs one operation at a time for each connection (an ACK
walk, a rewrite, a rescan or a configuration access), while operations of
different connections overlap in its pipeline. A walk reads the connection's
head, count and state word, then reads the outstanding records twice.

The compare lanes do the work. ``LANES`` (``L`` below) is a parameter of
``rack_slice``, 8 by default. Lane ``l`` serves every slot congruent to ``l``
modulo ``L``. At 8 lanes it reads only banks ``l`` and ``l+8`` and is wired
to those two alone. A pass visits the aligned groups of ``L`` slots in ring
order, one group a cycle, starting with the group that holds ``head``. We call
one group a step. With ``hm = head mod L``, in step ``k`` lane ``l`` handles
window position ``q = k*L + l - hm`` (slot ``(head - hm + k*L + l) mod 64``)
when ``0 <= q < count``. A lane whose position lies outside the window does
not read its bank in that step. An append may write the tail slot in the same
cycle, and such a read would meet that write at the same address.

Each record needs its start, which is the previous record's end. The start
chain therefore enters at lane ``hm`` with ``snd_una`` and runs up the lanes.
From the top lane it wraps to lane 0 of the next step. When the window
reaches back into the head's group (``hm + n > 64``, as for a full window that
does not start on a group boundary), that group is visited again in the last
step. There the lanes below ``hm`` compare the records just before the head,
and lane 0 takes as its start the end of the record in slot 63, carried from
the previous step.

Pass 1 compares each record against the cumulative ACK and the SACK blocks,
sets a 64-bit sacked-now vector indexed by slot and feeds the delivered
records into a max tree, which finds the newest of them in RACK order. Between
the passes the connection's RACK time, ``snd_una`` and reordering window are
brought up to date. Pass 2 reads the records again, merges the sacked-now
vector, applies the final RACK time and reordering window, and writes each
record whose flags changed, once. Retired records are not written. They leave
the ring when ``head`` moves.

Example
-------

Connection 9 lives in slice 1 as local connection 1. Its ``snd_una`` is 1000,
``head`` is 5 and ``count`` is 10, which makes slots 5 to 14 outstanding. Every
record holds 100 bytes and was sent one tick after the one before. No record
is sacked, lost or retransmitted yet, ``rack_valid`` is 0, ``reo_base`` is 5
ticks and ``reo_mult`` is 1. The ACK carries ``cum_ack`` = 1200, ``dsack`` = 0
and two SACK blocks, [1400, 1600) and [1700, 1900).

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 10 30 32

   * - Slot
     - Start
     - End
     - Sent
     - Pass 1
     - Pass 2
   * - 5
     - 1000
     - 1100
     - 100
     - cumulatively acknowledged
     - retired
   * - 6
     - 1100
     - 1200
     - 101
     - cumulatively acknowledged
     - retired
   * - 7
     - 1200
     - 1300
     - 102
     - not delivered
     - ``ts_diff`` 6 > 5, lost
   * - 8
     - 1300
     - 1400
     - 103
     - not delivered
     - ``ts_diff`` 5, kept
   * - 9
     - 1400
     - 1500
     - 104
     - block 0, sacked now
     - written sacked
   * - 10
     - 1500
     - 1600
     - 105
     - block 0, sacked now
     - written sacked
   * - 11
     - 1600
     - 1700
     - 106
     - not delivered
     - ``ts_diff`` 2, kept
   * - 12
     - 1700
     - 1800
     - 107
     - block 1, sacked now
     - written sacked
   * - 13
     - 1800
     - 1900
     - 108
     - block 1, sacked now, newest delivered
     - written sacked
   * - 14
     - 1900
     - 2000
     - 109
     - not delivered
     - ``ts_diff`` -1, kept

Between the passes the RACK time becomes (108, 1900) and ``rack_valid`` is
set. Two records retire, ``head`` becomes 7, ``count`` 8 and ``snd_una``
1200. The reordering window is 5 ticks. Pass 2 declares slot 7 lost and
writes five records (slots 7, 9, 10, 12 and 13). The loss report names
connection 9, head 7, mask ``0x80`` and count 1, which on the top's port is
``loss_report = 96'h0000_4000_0000_0000_0020_0709``. The connection's
``loss_count`` goes up by one.

At 8 lanes, ``hm`` is 5 and each pass takes two steps. In step 0, lanes 5 to 7
take slots 5 to 7 and the chain starts at lane 5 with 1000. In step 1, lanes 0
to 6 take slots 8 to 14, lane 0 starting from slot 7's end (1300), and lane 7
(slot 15, the tail) stays idle. The walk therefore reads the banks for four
cycles.

For a full window with ``head`` = 5, each pass takes nine steps. Steps 0 to 7
cover slots 5 to 63 as positions 0 to 58. Step 8 reads slots 0 to 7 again, and
lanes 0 to 4 compare slots 0 to 4 (positions 59 to 63), lane 0 starting from
the end of slot 63's record. Lanes 5 to 7 are idle in that step.

Walk rules
==========

These rules define a walk exactly. The reference model and the RTL follow them
in the order given. ``h`` and ``n`` are the connection's ``head`` and
``count`` as held at the clock edge where the walk leaves the operation
register for its first read, which is also its state read, and ``S`` is the
state word it reads. The head cannot move at that edge, because the interlock
holds back every other operation of the connection. The count may have been
raised by appends. ``stale(t)`` is the test of `Stale send times`_, made
against the newest send time held at that same edge. Position ``q`` (0 to ``n-1``) is slot ``(h+q) mod 64``,
holding record ``rec(q)`` with end ``end(q)``. Its start is
``start(0) = S.snd_una`` and ``start(q) = end(q-1)``.

Start
-----

1. The sequencer selects the oldest queued ACK whose connection has no
   operation in flight.
2. If the connection is closed, the ACK is dropped at selection. It is counted
   as malformed, reads nothing, and its queue entry is freed, so its credit
   returns to the top.
3. If ``seq_lt(cum_ack, S.snd_una)``, the ACK is malformed ("below
   snd_una").
4. The walk reserves a loss-report entry if one is free, that is if the
   entries reserved and the entries occupied in the slice's loss-report queue
   number fewer than 4. A walk never waits for an entry.

Pass 1
------

For every position ``q``:

* ``cumacked = seq_leq(end(q), cum_ack)``.
* The used blocks are those with index below ``sack_count`` (values 5 to 7 use
  all four), except block 0 when ``dsack`` is 1. ``sack_hit`` is true when, for
  some used block ``i``, ``seq_leq(left_i, start(q))`` and
  ``seq_leq(end(q), right_i)``.
* ``delivered = cumacked or sack_hit``, and ``newly = delivered and not
  rec(q).sacked``.
* The sacked-now bit of the slot is ``sack_hit and not cumacked``.
* A record with ``newly`` set, ``retx`` clear and a send time that is not
  stale is a RACK candidate.

The newest candidate is found in RACK order. Record (``t1``, ``e1``) is newer
than (``t2``, ``e2``) when ``ts_diff(t1, t2) > 0``, or when ``t1 = t2`` and
``seq_lt(e2, e1)``. A delivered retransmission never advances the RACK time.
This is how we apply RFC 8985 section 6.2 step 2, because the block has
neither the ACK's arrival time nor an echoed timestamp with which to tell a
delivered retransmission from a delivered original.

The ACK is malformed ("beyond the last record") when ``n = 0`` and
``seq_lt(S.snd_una, cum_ack)``, or when ``n > 0`` and
``seq_lt(end(n-1), cum_ack)``.

A walk found malformed below ``snd_una`` or beyond the last record is
discarded. It still issues every read of both passes, so it costs the cycles
of a normal walk of that window and holds its connection as long. The discard
only suppresses its writes: no record or state is written, no rescan-pending
bit is set, ``head`` and ``count`` stay, and the reservation is released.

``retired`` is the number of cumulatively acknowledged records, which form a
prefix of the window when the transmit engine appends records in sequence
order. Appends are not checked for that order. If it is broken the walk still
applies these rules as written, but which records retire is not specified and
the testbench does not rely on it.

Between the passes
------------------

These updates are made in this order, and each sees the ones before it.

1. ``snd_una`` becomes ``cum_ack`` if ``seq_lt(S.snd_una, cum_ack)``, and
   stays otherwise.
2. The new head is ``(h + retired) mod 64``, and ``count`` will be lowered by
   ``retired``. The count is lowered as a difference at the end of the walk,
   because appends may have raised it in the meantime. ``n - retired`` below
   ignores those appends.
3. If ``rack_valid`` is set and ``rack_ts`` is stale, ``rack_valid`` is
   cleared. Then, if there is a candidate, the RACK time becomes the newer of
   the stored one (only if ``rack_valid``) and the newest candidate, and
   ``rack_valid`` is set. If ``n - retired`` is 0, ``rack_valid`` is
   cleared.
4. If ``round_armed`` is set and ``round_slot`` is no longer outstanding
   against the new head and ``n - retired``, ``round_armed`` is cleared.
5. If ``dsack`` is 1, ``sack_count`` is at least 1 and ``round_armed`` is
   clear, then ``reo_mult`` becomes ``min(reo_mult + 1, 15)`` and
   ``reo_persist`` becomes 16. If also ``n - retired > 0``, ``round_armed`` is
   set and ``round_slot`` becomes ``(h + n - 1) mod 64``, the newest record
   the walk saw.
6. The reordering window is ``reo_wnd = reo_base * reo_mult``, a 24-bit count
   of ticks.

Steps 4 and 5 raise the multiplier at most once a round trip, as RFC 8985
section 6.2 step 4 asks. A DSACK block marks nothing.

Pass 2
------

Pass 2 visits the same positions and skips the cumulatively acknowledged
records. For each other record:

* ``sacked_final = rec.sacked or sacked_now[slot]``.
* ``lose = not sacked_final and not rec.lost and ((rack_valid and
  ts_diff(rack_ts, rec.send_time) > reo_wnd) or stale(rec.send_time))``. The
  compare is signed, and a fresh record sent after the RACK time is never
  lost.
* If the walk holds a reservation, a record that meets ``lose`` is written
  with ``lost`` set and its slot is set in the mask. Without a reservation
  nothing is declared lost and no lost bit is written. If the walk holds no
  reservation and a record met ``lose``, the connection's rescan-pending bit
  is set.
* A record whose sacked or lost bit changes is written exactly once. The
  write is masked to bits 63:62 (``sacked`` and ``lost``), so the other fields
  are never written by a walk. A lost bit is cleared only by a rewrite.

After pass 2
------------

If the mask is not empty, one loss report (connection, new head, mask and the
mask's popcount) enters the reserved entry and ``loss_count`` goes up by the
popcount, modulo 256. Then, if ``reo_persist`` is above 0 it goes down by one,
and if that makes it 0, ``reo_mult`` returns to 1 (RFC 8985 section 6.2
step 4). This applies to the value left by step 5 between the passes, so a
DSACK walk that sets ``reo_persist`` to 16 and also declares losses leaves it
at 15. If the mask is empty, the reservation is released. The state word is
written once, and ``head`` and ``count`` are updated, when the walk commits.

Appends, rewrites and configuration
===================================

An append (``app_kind`` = 0) is applied by the slice's append unit, not by the
sequencer. The unit decides at the head of the append queue, from ``open`` and
the ring room held in flip-flops. If the connection is not open, the append is
malformed. If ``count`` is below 64, the entry leaves the queue in that cycle
and the record, tail slot and connection wait in the unit's holding register.
The record is written as given into the tail slot in the next cycle, and
``count`` goes up by one in the same cycle. A walk that reads the new count
therefore also reads the record. While it holds an append, the unit decides
nothing and offers no rewrite to the sequencer, so it applies at most one
append every 2 cycles, and a rewrite queued behind an append is taken only
once the append's record and count are written. Freeing the entry at the
decision returns its credit as early as an ACK's (`Spine, queues and
credits`_). Appends and rewrites write the banks through
one shared, registered write path, and walk write-back comes straight from the
lanes. An append yields: its write waits while a pass 2 step or a rewrite
holds the tail slot's bank, or a rewrite holds the shared path. Full rings are
handled under `Special cases`_.

A rewrite (``app_kind`` = 1) records a retransmission. A rewrite to a closed
connection is dropped by the append unit as malformed. Any other rewrite is
handed to the sequencer and runs in order with the connection's walks. When
it issues, the sequencer checks that ``app_slot`` is outstanding. If it is
not, the rewrite is malformed and reads nothing. Otherwise the slot is read
and its stored ``end_seq`` compared with ``app_record.end_seq``. If they
differ, the rewrite is malformed. If they match, it writes ``send_time``,
``retx`` and ``lost`` from ``app_record``. The write is masked to bits 61:32,
so the stored ``sacked`` and ``end_seq`` are never written. An append that is
written and a rewrite that is applied also set the connection's newest send
time, in the cycle their record is written.

Configuration accesses to connection registers also run through the
sequencer, in order with the connection's walks. A read sees the state
between two operations and never inside a walk. Opening a connection (a write
of ``SND_UNA``) writes the whole state word, as listed for that register in the
interface document, and sets ``open``, ``head`` = 0, ``count`` = 0 and clears
the rescan-pending bit. Closing it (a write of ``RING``) clears ``open``,
``head``, ``count`` and the pending bit, and leaves the state word as it is.

When several operations could start in one cycle, the sequencer selects them
in this priority: the configuration request, then the rewrite at the head of
the append queue, then a rescan, then the oldest queued ACK whose connection is
idle. Every candidate must still pass the connection interlock. Among pending
rescans the lowest local connection goes first. A configuration request is
also not selected while an append of its connection is between its two
cycles.

Cycle counts and throughput
===========================

Walk pipeline
-------------

Every read step of an operation passes down a fixed pipeline, one stage a
cycle, so that each stage knows which walk, lanes and group it serves. The
stages at 8 lanes are:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Work
   * - S0
     - issue: bank read address and enables, and on an operation's first step
       also the state read
   * - S1
     - the macro data is registered in the lanes
   * - S2
     - pass 1 compare, and the staleness of each record and of the stored
       RACK time
   * - S3 to S5
     - max tree, three levels
   * - S6
     - the newest RACK time is accumulated, and pass 2 subtracts the record's
       send time from it and checks it for staleness
   * - S7
     - pass 2 loss decision
   * - S8
     - the record write lands
   * - S9
     - commit: state write, ring pointers, loss report, release of the
       sacked-now vector and of the connection interlock

The state macros are written straight from the commit stage. Pass 2 data
waits in a delay line of three registers in each lane, as deep as the max
tree, so the first pass 2 step, which is read right after the last pass 1
step, meets the final RACK time in S6. At 16 lanes the tree has four levels
and the delay line four registers, and S6 to S9 each move one cycle later. At
8 lanes:

* An ACK issues its first read 3 cycles after it is latched in the slice's
  ACK port register, when nothing holds it back. It spends one cycle in the
  ACK queue and one in the operation register, and the read leaves from S0.
* A walk commits 9 cycles after its last read.
* The next operation of the same connection issues its first read 12 cycles
  after that last read.
* The walk's loss report is on the slice's ``loss_valid`` pin 2 cycles after
  the commit, when the report queue is empty and a loss credit is in hand.

At 16 lanes the commit comes 10 cycles after the last read, and the next
operation of the connection issues 13 cycles after it.

Issue rate
----------

A pass takes ``steps = max(1, ceil((hm + n) / L))`` cycles of bank reads.
Pass 2 reads follow pass 1 reads with no bubble. The table gives the steps of
a pass and the bank-read cycles of a whole walk.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Window
     - ``L`` = 8
     - ``L`` = 16
   * - full, ``head mod L`` = 0
     - 8 steps a pass, 16 cycles
     - 4 steps a pass, 8 cycles
   * - full, ``head mod L`` not 0
     - 9 steps a pass, 18 cycles
     - 5 steps a pass, 10 cycles
   * - ``hm + n <= L``
     - 1 step a pass, 2 cycles
     - 1 step a pass, 2 cycles

The next walk's reads follow with no bubble only when two rules allow it.
The operation register holds a walk until its last pass 1 compare (S2). A
walk of 1 step a pass therefore leaves 2 idle issue cycles behind it, one of
2 steps a pass leaves 1, and a longer walk leaves none. A walk also needs its
sacked-now vector, which is released at the commit of the walk that used it
before, so a third walk waits for the first one's commit. Back to back, walks
of different connections in one slice start at these average intervals, in
cycles:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Walks
     - ``L`` = 8
     - ``L`` = 16
   * - full, ``head mod L`` = 0
     - 16.0
     - 9.5
   * - full, ``head mod L`` not 0
     - 18.0
     - 10.5
   * - ``hm + n <= L``
     - 6.0
     - 6.5

At 8 lanes the vector release costs full windows nothing. Shorter walks pay
for it on every second walk: walks of 1 step a pass start alternately 4 and
8 cycles apart, and walks of 3 and 4 steps a pass average 8 and 9 cycles
against their 6 and 8 cycles of reads. At 16 lanes a full window takes 9.5
cycles with the head aligned, where the requirements ask for 128/``L`` = 8.
A 16-lane build would therefore miss that figure, while the 8-lane build
meets its 16 cycles with the head aligned.

A 200 GbE port carries at most 298 million minimum-size frames a second. At 8
lanes one slice finishes an aligned full-window ACK every 16 cycles, so the
eight slices take one every 2 cycles, 450 million a second at 900 MHz when ACKs
spread evenly over the slices. With every head unaligned the figure is 400
million. Real traffic is not evenly spread at every moment, which the 8-entry
ACK queue with its out-of-order start absorbs. The sustained rate must reach
the line rate. The workload run measures 323.4 million a second under its
uniform traffic and 412.2 million with consecutive connection numbers (run
make-signoff-clean-1.4).

Spine, queues and credits
=========================

The top's intake register sends a transfer north on the spine in cycle 0.
Each slice row has one spine register. Row ``r`` (0 at the south) holds the
transfer in cycle ``r+1`` and the slices of that row latch it in their port
registers in cycle ``r+2``. The north pair latches it in cycle 5. ACKs,
appends and configuration requests all take these stages, and loss reports,
configuration responses and credits come south through the same number.
Each hop is one register-to-register cycle. The ACK bus is broadcast with a
one-hot slice valid, and every spine register feeds both slices of its row
and the next row's register.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Queue
     - Entries
     - Notes
   * - top ACK intake
     - 2
     - skid buffer on the 320-bit port, then one credit counter a slice
   * - top append intake
     - 2
     - skid buffer, one credit counter a slice
   * - slice ACK queue
     - 8
     - the sequencer starts the oldest ACK whose connection is idle
   * - slice append queue
     - 4
     - in order, appends and rewrites
   * - slice loss-report queue
     - 4
     - entries are reserved by walks
   * - top loss receive buffer
     - 4 a slice
     - round-robin merge into a 2-entry output skid buffer
   * - sacked-now vectors
     - 2
     - alternate between walks
   * - configuration requests
     - 1
     - one outstanding to all slices together

Links to the slices are credit-based. The top spends an ACK or append credit
for a slice when it sends, and the slice returns one credit pulse for each
queue entry it frees. The slice spends a loss credit for each report it sends,
and the top returns one for each receive-buffer entry it frees. A credit spent
in cycle 0 comes back to the north pair's counter in cycle 12 at the earliest
(5 stages up, a cycle into the queue, a cycle for the freed entry's credit
register, 5 stages down) and to the south pair's in cycle 6.

At the short-walk rate given above, a 12-cycle credit round trip ties up only
about 3 of a slice's 8 ACK credits. The others let the queue hold ACKs of busy
connections while the sequencer still finds an idle one. Four append credits
over 12 cycles carry one append every 3 cycles to a single slice, 300 million a
second, which is line rate even when every append goes to one connection. A
slice sends at most one loss report a walk, and the merge passes at most one a
cycle for all eight slices, about one every 8 cycles for each under even
spread. Four loss credits carry one report every 3 cycles from a slice, and a
longer burst backs up into the slice's own queue and then into the reservation
rule.

Ordering and hazards
====================

* The interlock of a connection is released on the edge where its
  operation's state write lands (S9), after the record writes (S8). The next
  operation of the connection is selected after that edge, so its first read
  (state or record) comes in a later cycle. Operations of different
  connections overlap.
* A state-macro address is never read and written in the same cycle. The
  macro model returns unknown data if it is.
* Two sacked-now vectors alternate between walks. A walk starts only when its
  vector has been released by the commit (S9) of the walk that used it
  before.
* An ACK sees exactly the records whose append completed before its state
  read. An append whose record and count land on the edge where the ACK
  leaves the operation register, or later, is not seen. The order between an
  append and an ACK that arrive on different ports is free.
* A rewrite reads the slot only to compare ``end_seq`` and writes under a
  mask, so it keeps the ``sacked`` bit. A SACK walked before the rewrite is
  never lost.
* An append waits while a configuration operation of its connection is in
  flight, and a configuration request waits while an append of its connection
  is between its decide and write cycles.
* The top holds an append in its append intake while an ACK of the same
  connection accepted in an earlier cycle is still in the ACK intake, not yet
  sent up the spine. A held append also holds the appends behind it. ACKs and
  appends take the same number of spine stages, and the ACK reaches the slice
  no later than the append. An ACK and an append accepted in the same cycle
  are not ordered.

Special cases
=============

Malformed inputs
----------------

A malformed input is dropped with no effect beyond one count in its slice's
``MALFORMED`` counter. The append unit, the sequencer's selection and the
commit of a walk or rewrite can each count one in the same cycle. A write
of ``MALFORMED`` clears the count, and the interface document gives the
outcome where a clear meets inputs of the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Detected
   * - ACK to a closed connection
     - at selection, before any read
   * - ACK below ``snd_una``
     - after the state read, the walk is discarded
   * - ACK beyond the last record
     - after pass 1, the walk is discarded
   * - append to a closed connection
     - by the append unit
   * - append to a full ring
     - by the append unit, after waiting as below
   * - rewrite to a closed connection
     - by the append unit
   * - rewrite of a slot that is not outstanding
     - by the sequencer when it issues, without a bank read
   * - rewrite whose ``end_seq`` differs
     - by the sequencer, after reading the slot

SACK blocks are not checked. An empty or inverted block simply matches no
record under the pass 1 rule.

Full ring
---------

An append that finds ``count`` = 64 waits at the head of the append queue
while an ACK of that connection is in the slice's ACK port register, in the
ACK queue or walking, because that ACK may free a slot. Once none is, the
append is malformed and dropped. Appends behind it wait too.

Report reservation and rescan
-----------------------------

A walk reserves its loss-report entry when it starts and never waits for
``loss_ready``. Without an entry it still runs but declares nothing lost, and
sets the connection's rescan-pending bit if a record met ``lose``. When a
report entry is free and a pending connection has no operation in flight, the
sequencer runs a rescan before the next queued ACK. A rescan is a walk of the
synthetic ACK ``cum_ack = snd_una``, ``sack_count = 0``, ``dsack = 0``. It
delivers nothing and declares the losses that the earlier walk could not. It
clears the pending bit when it starts.

A deferred loss is judged again by the rescan, against the state at the
rescan. A REORDER write or a DSACK that widens the window in between can
therefore withdraw it, and an ACK can deliver the record first. Every record
that still meets the loss rule at the rescan is reported exactly once,
however long ``loss_ready`` stays low. The message model in the protocol
models document found this case.

Configuration accesses, a close included, are sequencer operations and wait
for the connection's interlock like any other. A close applied at once would
let a walk in flight commit into an empty, closed ring.

Stale send times
----------------

Send times wrap every 2^29 ticks (17.2 s), and ``ts_diff`` is correct for
times less than 2^28 ticks (8.6 s) apart. The RACK time is cleared when its
connection is opened and when the last outstanding record retires, so an idle
connection never compares a new send time with an old RACK time.

A connection whose path goes down with records outstanding is another matter.
Its RACK time and its unacknowledged originals keep their old send times,
while its retransmissions and new records carry the current time. After a
10 s outage (312.5 million ticks) a fresh retransmission compares as 224.4
million ticks older than the old RACK time and is declared lost again. An old
original delivered after the outage can also become the RACK time and make
fresh records look lost.

The block has no time base, but every append and rewrite carries the current
send time of its connection. Each connection therefore keeps the send time of
its last applied append or rewrite as its newest send time. A send time ``t``
is stale when ``ts_diff(newest, t)`` is negative or at least 2^27 ticks
(4.3 s). A stale RACK time counts as invalid, a stale record is never a RACK
candidate, and an unsacked stale record is declared lost, because it has gone
unacknowledged for at least 2^27 ticks. `Walk rules`_ gives each rule in its
place.

We keep only the top 8 bits of the newest send time, in units of 2^21 ticks
(67 ms), and make the test on those bits alone. With ``d = (newest[28:21] -
t[28:21]) mod 256``, ``t`` is stale when ``d`` is 64 or more. This moves the
2^27 boundary by less than 2^21 ticks (1.6% of it). A send time ahead of the
newest one passes as fresh only while it lies in the same 2^21-tick unit: 30
ticks ahead but in the next unit, it gives ``d`` = 255 and is stale. Neither
matters at the scale of an outage, and 8 bits cost 256 flip-flops a slice
where the full time would cost 928. These flip-flops have no reset, and opening a connection
leaves its newest send time alone. A newly opened ring is empty and its RACK
time invalid, so the first applied append writes the newest send time before
anything is judged against it.

Appends dropped as malformed and rewrites that are not applied (slot not
outstanding or ``end_seq`` different) leave the newest send time alone. The
transmit engine must give each connection's send times in order. A record
whose send time is later than that of a record appended or rewritten after it
is stale as soon as its top 8 bits lie ahead of those of the newest send
time, and the next walk then declares it lost unless it is sacked.

Example
~~~~~~~

A connection holds slots 0 to 4, sent at ticks 100 to 104, with a reordering
window of 20 ticks. Slot 4 has been SACKed, so the RACK time is 104. The path
goes down, and 10 s later slots 0 and 1 are retransmitted at ticks
312,500,100 and 312,500,101. The newest send time is now 312,500,101. The
next ACK acknowledges slot 0 cumulatively.

.. list-table::
   :header-rows: 1
   :widths: 22 20 26 32

   * - Time
     - Send time
     - ``ts_diff(newest, t)``
     - Outcome
   * - RACK time
     - 104
     - -224,370,915
     - stale, ``rack_valid`` cleared
   * - slot 1, retransmitted
     - 312,500,101
     - 0
     - kept
   * - slots 2 and 3, originals
     - 102 and 103
     - about -224.4 million
     - stale, declared lost

Without the rule, slot 1 would compare as 224.4 million ticks older than the
RACK time and be declared lost again. Slot 0 is a retransmission, so its
delivery does not set the RACK time, which stays invalid. A later SACK of
slot 2, an original sent before the outage, leaves it invalid too, because a
stale record is no candidate. The first fresh original that is delivered sets
the RACK time again.

Where the compares sit
~~~~~~~~~~~~~~~~~~~~~~

The newest send time is written in the cycle the record is written, from
the shared write path. A rewrite leaves the append queue when the sequencer
takes it but writes its record only in pass 2, so an append queued behind it
can be written first. Each connection therefore has a flag that is cleared
when the sequencer takes a rewrite of it and set when an append of it is
written. A rewrite writes the newest send time only while its connection's
flag is clear. The newest send time then follows the order in which the
transmit engine gave the appends and rewrites. A walk samples it into its context on
the edge where it leaves the operation register, together with ``head`` and
``count``, so it judges staleness against exactly the appends whose records it
sees. The compares are 8 bits wide, and none of them feeds the max tree or
the 32-bit compares of pass 1:

* In S2 the walk control tests the stored RACK time, which the state read put
  in a register in S1, and clears the accumulator's valid bit before the
  first accumulation in S6.
* In S2 each lane tests its record's send time beside the 32-bit compares of
  pass 1. The result adds one input to the last gate of the candidate flag.
* In S6 each lane tests the pass 2 send time from its delay line and
  registers the result beside ``age``. S7 ORs it into the loss decision.

The rule adds 312 flip-flops to a slice: 256 for the newest send times, 32
for the rewrite flags, 16 in the two walk contexts and one a lane.

What the rule leaves uncovered
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A connection that sends nothing for more than 2^27 ticks and then only
  receives ACKs keeps its newest send time, so nothing becomes stale. Its old
  times are compared only with one another, which is correct, but a record
  that has waited that long is not declared lost by its age. The retransmit
  timer outside the block has to recover it. The records become stale with
  the connection's next applied append or rewrite.
* After an outage of a whole number of wraps plus ``x`` ticks, new send times
  look ``x`` ticks later than the old ones. For ``x`` from 2^27 up to about
  2^29 - 2^21 the old times are stale as above. For a smaller ``x`` they just
  look ``x`` ticks old, which is harmless: after 20 s (``x`` = 88.1 million
  ticks) the old records look 2.8 s old and the ordinary rule declares them
  lost once a fresh record is delivered. Within 2^21 ticks below a whole
  number of wraps (17.18 s, 34.36 s and so on), old times can look up to 2^21
  ticks newer than new ones and still pass as fresh. A fresh retransmission
  can then be declared lost against the old RACK time.
* The ``RACK`` register shows the stored ``rack_valid``. A stale RACK time
  still reads as valid until the next walk of its connection commits.

Because a delivered retransmission never advances the RACK time, losses that
only retransmissions would reveal are found later, by the next delivered
original or by the retransmit timer outside the block.

Closing and opening under traffic
---------------------------------

The block does not flush a connection's traffic when it is closed or opened.
An ACK, append or rewrite that reaches the sequencer or append unit after a
close is malformed, and one that arrives after a reopen applies to the new
connection. Loss reports already queued are still delivered. Software should
stop a connection's traffic before it closes or reopens it.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 18 32 14 36

   * - Clock
     - Source
     - Period
     - Use
   * - ``ref_clk``
     - port ``ref_clk``, north edge
     - 10 ns
     - PLL reference, and the shift clock with the PLL bypassed
   * - ``core_clk``
     - PLL output ``u_pll/CLK``
     - 1.111 ns
     - slices, spine and top
   * - ``axil_clk``
     - divide-by-2 of the core root
     - 2.222 ns
     - register port, timed synchronously with ``core_clk``
   * - ``axil_fwd_clk``
     - port ``clk_axil``
     - 2.222 ns
     - forwarded ``axil_clk``, the reference of the AXI4-Lite port timing
   * - ``core_fwd_clk``
     - port ``clk_core``
     - 1.111 ns
     - forwarded core root, the source of the neighbours' clock trees

The PLL (``u_pll``, ``rack_pll``) runs at nine times ``REF`` once ``LOCK`` is
high, with ``EN`` tied high. Its output goes through a glitch-free clock gate
(``rack_clock_gate``) whose enable is ``LOCK`` synchronized by two flip-flops
on the raw PLL clock. The gate opens two PLL cycles after ``LOCK`` rises and
closes as soon as it falls, so no fast or partial pulse reaches the core
before lock. A clock mux (``rack_clock_mux``) selected by ``test_mode`` then
picks ``ref_clk`` or the gated PLL clock as the core root. ``rack_clock_div``
divides the core root by two for ``axil_clk``. It is reset by loss of lock
alone, so ``clk_axil`` keeps running through a core reset, and in
``test_mode`` it passes the core root through.

A kept buffer on the core root (``u_core_fwd_buffer``, a ``BUFx12f``) drives
the ``clk_core`` port, so ``clk_core`` is the core root itself. It runs at
900 MHz in func mode, stops while the PLL is out of lock, keeps running
through both resets, and carries ``ref_clk`` in ``test_mode``. In the layout
it leaves the root beside the PLL on a route of its own down the spine, away
from the core tree, so that its pin leads the mean arrival at the port
registers by the margin that the interface document states. The chip clocks the ACK parser, the
transmit engine and the retransmit scheduler from ``clk_core`` through trees
whose insertion matches that lead, as the integration notes describe. The ACK,
append and loss budgets stay against the mean arrival of ``core_clk`` at the
top level's registers, which the constraints take from the register nearest
that mean. The port registers' own mean lies within a few ps of it. Nothing
is timed against ``core_fwd_clk`` itself.

The divider register marks which core edges coincide with a rising
``axil_clk`` edge. The core side takes what the AXI side sends on those shared
edges, and writes what the AXI side reads on the core edge between two rising
``axil_clk`` edges. No register is therefore sampled on the edge at which it
changes. Both directions are timed as single-cycle core paths, with no
multicycle exception.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocking
   * - func
     - 0
     - 0
     - PLL at 900 MHz, AXI at 450 MHz
   * - shift
     - 1
     - 1
     - ``ref_clk`` at 100 MHz reaches every flip-flop through the bypass mux
       and the divider bypass, and every clock gate is forced on. Both
       ``clk_core`` and ``clk_axil`` carry ``ref_clk``

Capture cycles use the shift clocking with ``scan_en`` low. Their paths are
the functional ones, timed at 1.111 ns in func. They are not a mode of
their own. Note that ``test_mode`` holds every clock gate open, so a register
that only loads on a valid transfer loads on every capture edge. Traffic at
the ports in ``test_mode`` is therefore not functional in general. Register
accesses made one at a time still complete, because every register on their
path then reloads the value it already holds. The bench checks the clocking
in ``test_mode`` with both resets held, and then ``rst_n`` pulses one edge
long with the AXI reset released, reading back afterwards that every slice
was reset.

Resets
------

Both resets are asserted asynchronously and released synchronously by a
``rack_reset_sync`` synchronizer in their own domain. The AXI one has two
stages. The core one has three, so that even the shortest core reset lasts over
a rising ``axil_clk`` edge and the register port sees it. Outside the
synchronizers and the reset copies described below, every flip-flop uses
synchronous reset, because ASAP7 scan flip-flops have no asynchronous reset.
In ``test_mode`` the synchronizers and the copies are bypassed and each domain
takes its raw reset port.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Domain
     - In reset while
     - Effect
   * - core
     - ``rst_n`` is low or ``LOCK`` is low
     - Every ACK, append, rewrite, configuration request and loss report in
       the top and the slices is dropped. Connections close, counters and
       credits return to their reset values, and ``ack_ready``,
       ``app_ready`` and ``loss_valid`` are held low from the moment the reset
       is asserted until its copy has released. The state and record macros
       keep their contents, which are unreachable until a connection is
       opened.
   * - AXI
     - ``rst_axil_n`` is low or ``LOCK`` is low
     - The register port returns to idle and ``SCRATCH`` clears. Its ready
       and valid outputs are held low from the moment the reset is asserted
       until its copy has released. The core domain and its traffic are not
       affected. A request already sent to a slice completes there and its
       response is dropped.

A core reset alone leaves the AXI domain running. Global registers still
answer, ``STATUS`` shows the core in reset, accesses to slice addresses wait,
and an access cut off by the reset ends with SLVERR. An AXI reset alone leaves
the traffic untouched. Loss of lock puts both domains in reset and stops both
clocks at the lock gate until the PLL locks again. The interface document
gives the cycle-level behaviour at the ports.

Reset copies
~~~~~~~~~~~~

A synchronizer output asserts between clock edges. Fed straight to the data
inputs of the logic, an assertion close to an edge would reach some
flip-flops on that edge and others on the next, and could leave a request half
cleared. So no synchronizer output feeds the logic. Each one feeds a reset copy
(``rack_reset_copy``), ordinary flip-flops of the same domain, and the logic
takes its reset from the copy. The copy asserts and releases on a clock edge,
so every flip-flop behind it sees both on the same edge. The first flip-flop
of a copy samples the asynchronous assertion and may go metastable, and the
second settles it.

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 36

   * - Reset
     - Synchronizer, then copy
     - Clock
     - Feeds
   * - core
     - ``u_clocking.u_core_reset`` (3 stages), ``u_clocking.u_core_reset_copy``
       (2)
     - ``core_clk``
     - the top's core logic and the ``rst_n`` pin of every slice
   * - slice
     - the top's core copy, then ``u_reset_copy`` in each slice (2)
     - ``clk``, ahead of the root gate
     - the slice's logic
   * - AXI
     - ``u_clocking.u_axil_reset`` (2), ``u_clocking.u_axil_reset_copy`` (2)
     - ``axil_clk``
     - the register port
   * - divider
     - ``u_clocking.u_divider_reset`` (2), no copy
     - ``core_clk``
     - the divider flip-flop

The slice's copy is its ``rst_n`` port register, which was already there so
that the slice's reset tree starts inside the slice. We keep it there rather
than give each slice a copy in the spine, because a copy in the spine would
still leave this register to be cleared by a clock edge. The top drives
``rst_n`` from its own core copy into the register's data input, and a
separate pin, ``copy_clear_n``, clears it. That pin is the clear of the top's
copies (``LOCK`` high, or test mode) and falls only on loss of lock. A clear
from ``rst_n`` itself would carry every core reset through the register's
clear arc to the slice's data inputs, a path that timing analysis leaves out,
so an assertion near an edge could again reach some flip-flops a cycle before
others. The slice enters and leaves reset two edges after the top.

The divider has no copy because its synchronizer is cleared by loss of lock
alone, which is the one case below where an asynchronous assertion is allowed.

Loss of lock
~~~~~~~~~~~~

When ``LOCK`` falls, the lock gate stops the core clock, and with it
``axil_clk`` and ``clk_core``. A copy built from plain flip-flops would then
keep its old value through the outage, and on the first edge after relock the
logic would still run on its state from before, for example raising
``axil_rvalid`` with a read answer from before the outage. The copies are
therefore built from the kit's non-scan flip-flop with asynchronous clear
(``DFFASRHQNx1_ASAP7_75t_R``), cleared by ``LOCK`` low, so loss of lock empties
them at once. The slices' copies follow through their ``copy_clear_n`` pins.

Only loss of lock reaches a data input asynchronously. The synchronizer
outputs reach only the first flip-flop of their copy and the port enables
below. The copies and the divider's synchronizer assert between edges only
when ``LOCK`` falls. The lock gate can still pass one edge after that, and on
it some flip-flops may take the reset and others not, or go metastable. This
does no harm, because the clock then stops, and after relock the
synchronizers hold the copies in reset for at least four more edges of their
clock while the handshake outputs stay low. Every flip-flop is therefore
reset on a clock edge before any is released.

Port enables
~~~~~~~~~~~~

Every handshake output of the top (``ack_ready``, ``app_ready``,
``loss_valid``, ``axil_awready``, ``axil_wready``, ``axil_bvalid``,
``axil_arready`` and ``axil_rvalid``) is its registered value ANDed with a
port enable, which is the AND of the synchronizer output and the copy. It falls
with the synchronizer output, at the assertion itself, and rises only after
the copy has released. For example, after ``rst_n`` rises with the PLL locked,
the core synchronizer releases after the third core edge, the copy after the
fifth, the top's logic runs from the sixth, and ``ack_ready`` is high after
it at the earliest. The interface document gives the limits that the bench
checks.

The logic behind a port does not read the enable, because the enable falls
between edges. Until the copy asserts, two edges later, the intakes and the
loss merge may still take a transfer that the port no longer shows, and the
reset then drops it with everything else in flight. On the AXI side the
master is in its own reset while ``rst_axil_n`` is low, as AXI4-Lite
requires, and holds its valids low, so the register port takes nothing new.

Timing exceptions
-----------------

Every exception in the constraints carries its reason beside it. Two of them
remove checks inside what the timer counts as one clock, so we give the
argument for each here, because no tool proves it.

The hold and removal checks from the PLL's ``LOCK`` pin are cut
(``set_false_path -hold -from u_clocking.u_pll/LOCK``), and its paths keep a
1 ns bound. ``LOCK`` has no timing arc in the PLL's Liberty and no phase
relation to ``CLK``, so it is asynchronous to every clock of the block. Its
loads are of two kinds, and neither needs a hold check:

* the asynchronous clear of the four reset synchronizers (lock gate, AXI
  divider, core and AXI resets). Assertion acts at once whatever the clock
  does, and release is taken up by the synchronizer's own stages, whose
  internal paths keep every check;
* the asynchronous clear of the core and AXI reset copies. Assertion acts at
  once, and on from there (through the copies to the logic, the port enables
  and the slices' ``rst_n`` pins) it only has to arrive before the clock
  returns, as explained under `Loss of lock`_. The clear is released when
  ``LOCK`` rises, at least two PLL cycles before the lock gate passes the
  first edge, and the copy's input is still held low by its synchronizer
  then, so the release changes nothing on that edge;
* the first stage of the lock synchronizer behind ``STATUS`` in the register
  port. A hold miss there can only make that stage take a new ``LOCK`` value
  one edge earlier than a slow path would, which for an asynchronous input is
  the same as ``LOCK`` changing a little earlier. The second stage settles
  any metastability, and ``STATUS`` already differs from the PLL by up to
  two cycles.

The structure that the argument rests on is checked by the sign-off
crossings check (the two ``LOCK`` crossings are listed in the sign-off
configuration with their schemes), and the pll bench run exercises lock,
loss of lock and relock at the ports.

In func mode every path to ``scan_out`` is cut (``set_false_path -to
[get_ports scan_out]``). With ``test_mode`` and ``scan_en`` held low, each
``scan_out[k]`` shows the last register of chain k, a functional register of
slice k, and nothing inside the block reads the pin. The interface defines
``scan_out`` in shift only, and the integration notes tell the chip to sample
it only then, so in func mode the check would time a value that no register
takes. The cut leaves that register's functional paths inside the block with
every check, and the shift constraints keep the full check from each chain's
last register to ``scan_out`` against ``ref_clk``, with no exception.

Floorplan
=========

Slice
-----

A slice holds 4,801 um2 of macros: sixteen 8.36 x 33.6 um banks and three
6.08 x 16.8 um state macros.

The slice is held to 53% utilization. We measure it on the floorplanned
netlist, which is the synthesized netlist as the floorplan stage leaves it,
before the scan swap, the spare cells and the buffers of placement and
repair. Utilization is the area of its cells and macros divided by the core
area. Taps are not counted, because the floorplan adds them and they are no
part of the netlist. Placement, the clock tree and timing repair add cells
after that, so the placed and routed utilization (every cell but fill, with
taps, spares, buffers and the clock tree, plus the macros, over the core) is
reported beside the target and has no limit of its own. The floorplan check
in CI and the layout check both hold the slice to the target. Each reads the
floorplan stage's DEF, which make writes from that stage's database.

The plan put the cells at about 4,300 um2 once about 6,000 scan flip-flops
at 0.36 um2, hold buffers on the macro inputs and the clock tree were in.
At the target utilization that gave a core of about 17,200 um2, 155 x 111 um
at 1.4:1 with the long side east-west.

The outline is set from the cell area at RTL freeze. The floorplan takes the
synthesized cell area with every flip-flop counted as its scan twin (5,515 um2
for the first netlist), adds 6% for the buffers that placement adds and then
the macros, and divides by the target utilization. At 1.4:1, rounded up to
the site width and to pairs of rows, this gives a core of 167.7 x 119.9 um,
and with a 1.08 um margin on every side an outline of 169.9 x 122.0 um. The
outline grew over the plan because the RTL has about 20% more cells than the
estimate. Most of them are flip-flops that the plan itself fixes (the 8-deep
queue of 297-bit ACK descriptors, the pipeline and the delay lines), and an
inverter for each flip-flop, because the ASAP7 scan flip-flops have only an
inverted output. At placement the cells came to 5,802 um2. The other placed
figures are given under `Cell budgets`_.

The outline has stayed frozen since. The layouts of run
make-signoff-clean-1.2 (commit afcc00e) give these figures in the
167.724 x 119.880 um core (20,106.8 um2):

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Figure
     - Area
     - Utilization
   * - floorplanned netlist (the target)
     - cells 5,056.7 um2, macros 4,800.8 um2, 9,857.5 um2 in all
     - 49.03%
   * - taps, not counted
     - 103.9 um2
     - 0.52%
   * - placed
     - 10,979.4 um2
     - 54.61%
   * - routed
     - 11,359.9 um2 (7,534.7 um2 of fill and decap not counted)
     - 56.50%

Note that the floorplan stage's own sizing estimate for the same netlist is
53.9%, because it counts every flip-flop as its scan twin (5,697 um2 of
cells) and adds the 6% for placement's buffers. That estimate set the
outline at RTL freeze and is not the target.

The slice is drawn as it is placed east of the spine, with every pin on its
west edge. West slices are mirrored about the vertical axis. A 34 um band at
the west end holds the port registers, queues, sequencer and walk control,
with the three state macros stacked in its north corner above the pins, their
pins facing east. East of that band the banks stand in two rows along the
north and south edges, four pairs to a row. Bank ``b`` stands west and bank
``b+8`` east of a 16.7 um channel that holds lane ``b``, both with their pins
facing into it, and neighbouring pairs stand back to back. The north row holds
lanes 0 to 3 from west to east and the south row lanes 4 to 7 from east to
west. The lanes therefore run round the slice in ring order, and each lane
sits next to the one whose end sequence it takes. Each lane's registers are
held to its channel, reaching 5 um past the middle of the slice. The two rows
take 67 um of the core height, and the rest of the logic is placed freely in
the middle and west bands.

The slice edge has 549 signal pins (427 inputs and 122 outputs), on M4 and M6,
the horizontal layers that reach a west edge. They alternate between the two
layers in bus order and are spread evenly from 2% to 50% of the core height,
about 0.21 um apart on each layer, where every fourth M4 track and every third
M6 track would allow 0.192 um. Keeping them in the southern half keeps the
north pair's pins clear of the PLL keep-out. Slice routing uses M1 to M6.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - Item
     - Plan
     - At placement
   * - slice
     - as derived above
     - the outline derived above, placed as its abstract
   * - spine
     - 55 um wide
     - 55.3 um wide, between the west and east slices
   * - rows
     - four, channels of at most 12 um
     - four, row 0 at the south, one every 134.0 um, so the channels are
       11.98 um
   * - PLL with ring
     - 40 x 30 um body and a 6 um ring, 52 x 42 um
     - as planned, at the spine's north end beside row 3, the ring flush with
       the row's north edge
   * - south band
     - about 30 um
     - 30 um below row 0 for the intakes and the merge
   * - margins
     -
     - 5 um at the west, east and north edges
   * - die
     - about 375 x 515 um
     - 405.5 x 559.3 um

The die is built around the slice outline: 2 x 169.9 + 55 + 2 x 5 = 405 um
wide and 30 + 4 x 122.0 + 3 x 12 + 5 = 559 um high, snapped to the track
grids, which is near 1:1.4. The plan's die is the same sum with its own slice
outline.

Slice ``s`` sits in row ``s div 2``, row 0 nearest the intakes, so
``u_slice_6`` and ``u_slice_7`` sit beside the PLL. Even slices are placed on
the west, mirrored, and odd slices on the east. The spine holds the top's
cells and the vertical buses, about 1,200 signals at its south end, on M5 and
M7. The PLL body blocks M1 to M7. Its 6 um ring is a placement blockage and a
routing blockage for every net but the PLL's own, which leave through
openings at its pins (clock and supplies to the south, reference to the
north). The 636 south ports are spread over 62.5 um centred on the spine,
alternating between M5 and M7, and ``ref_clk`` enters on the north edge
straight above the PLL's ``REF`` pin. The top routes to M7.

Clock tree and idle power
=========================

The PLL output drives only the lock gate and the two flip-flops that
synchronize its enable. They are held in a strip 8 um deep along the south
side of the PLL ring, which keeps the load on ``CLK`` to a few fF against the
12 fF it may carry. The core trunk runs down the spine from the bypass mux
with matched taps to each row's pair. All eight slices see the
same insertion delay and cross-slice skew stays within 100 ps. The slice's
Liberty carries its clock insertion delay. The top's slice-facing registers
are balanced to the arrival at the slices' port registers, not at their clock
pins, to avoid thousands of hold buffers on spine paths.

Each slice has a clock gate at its root. It is open while any queue, held
append, walk, rescan-pending bit, loss report, credit to return or
configuration access is pending, and through a core reset. It is woken by ``wake`` a cycle before a
transfer reaches the port registers, and by a loss credit. Every register of
the slice, the macros included, runs on the gated clock, except the port
registers of ``wake``, ``loss_credit`` and ``rst_n``, which run on the free
clock. Clock gates below the root gate cut the lanes, queues and bank inputs.

The top drives ``wake`` from its spine. For slices 2 to 7 it is the row
stage's valid or loss credit for that slice, exactly one cycle ahead. The
south pair's transfers are decided in the cycle before they leave, so their
``wake`` is high whenever the intakes, the merge or the configuration register
hold anything for that slice, which can be early. Every ``wake`` stays high
through a core reset. In the top the intake, skid and merge buffers capture
only on a valid transfer, and the credit counters, the divider and the
synchronizers run free. With this, standard-cell power 1,000 cycles after
traffic stops must be at most 15% of full load.

SLVT cells are held to 25% of all cells.

Scan
----

Chains are stitched after placement, by location. The slice has four chains
(``scan_in[3:0]``, ``scan_out[3:0]``), tied off in its RTL, of 2,124 or 2,125
flip-flops each. Top chain ``k`` enters at ``scan_in[k]``, runs through slice
``k``'s chains 0 to 3 and then through about 948 of the top's flip-flops, and
leaves at ``scan_out[k]``. The slice's first scan input thus keeps the driver
that the RTL gives it, so that only scan outputs differ from the RTL.

In shift every domain is clocked by ``ref_clk`` through the bypasses, so the
chains cross from one domain to another without lockup latches, and we do not
keep each domain on chains of its own. The flip-flops with an asynchronous
clear stay out of the chains: the reset synchronizers of the core domain, the
AXI domain and the divider, the synchronizer of the lock-gate enable, whose
two flip-flops run on the raw PLL clock, and the reset copies, two each for
the core and AXI domains and one in each slice. Test mode bypasses the copies,
so capture cycles see the reset ports directly. The two-flop synchronizer that brings
``LOCK`` to ``STATUS`` is on a chain like any other flip-flop. Hold and
removal in shift are repaired at the top from the clock tree on, with the
shift constraints loaded as a second mode.

Spare cells and ECOs
====================

Spare cells
-----------

Both levels carry groups of spare cells for a later metal-only ECO. A group
has ten cells: a ``TIELOx1``, two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``,
one ``AO22x1`` and two ``SDFHx1``. The library has no mux cell, so the
``AO22x1`` with one of the group's inverters on its select serves as a 2:1
mux. Every input of a group is tied low by the group's own tie cell, and
every output is left open.

The groups are centred on a grid over the standard-cell area. They go in
after the legal placement, each cell into the free sites nearest its
group's point, so that no other cell moves. A cell may stand up to half a
pitch from the point in either direction, and a group that does not fit
there, clear of the keep-outs, is dropped. The figures are those of the
placed layouts.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 10 10 16

   * - Level
     - Pitch (x by y)
     - Area
     - Groups
     - Cells
     - Share of cells
   * - ``rack_slice``
     - 21 by 24 um
     - the whole core, off the macros and their halos (1.62 um east and
       west, 0.54 um north and south)
     - 40
     - 400
     - 1.0% of 40,727
   * - ``rack_top``
     - 18 by 44 um
     - the spine between the slice columns, off the PLL ring, the 8 um
       strip south of it and the rows north of it
     - 36
     - 360
     - 1.1% of 34,063

With the eight slices, the subsystem holds 3,560 spare cells, 712 of them
flip-flops.

The spares are made after the chains are stitched, so no spare is on a
chain, and they are fixed in place. Gates and tie cells are dont_touch, so
no repair resizes or removes them, but the flip-flops are not, because the
tree builder stops on a dont_touch sink. A spare flip-flop must still be clocked, or timing
would see an unclocked register. It takes the clock net with the most clock
pins: in the slice that is the output of the root clock gate, so the spares
stop with the rest of the slice when it idles, and at the top it is the core
clock mux output, whose sinks the trunk hands to the nearest row tap. With D,
SI and SE tied low a spare flip-flop holds 0 in every mode.

The stage summaries report the spares as ``spare_cells``, apart from
``cells``. The floorplan check and the scan chain trace of the scan shift
check also count spare flip-flops apart, and each fails when any other scan
flip-flop is on no chain. The spares are no part of the floorplanned netlist,
so the utilization target leaves them out. They take 0.27% of the slice's
core as a reserve for ECOs and are counted in the placed and routed figures.

ECO stage
---------

At each level an ECO stage follows detailed routing, and the finish stage
starts from its database (``4_eco.odb``). It extracts the routed database and
times it at SS and FF, at the top in both modes. Only a check that misses is
repaired: negative setup slack in any scene, negative hold slack, or a slew,
capacitance or fanout violation with the held ports freed. Each is repaired
as at global route, with the level's margins. New and resized cells are then
legalized with every other cell locked, the nets whose pins changed lose
their wires, and the incremental global route and the router lay them again.
In the slice, hold is read with the scan enable free, as it is repaired.

``reports/4_eco.txt`` records the cells added, removed, resized and moved,
the nets rerouted, the router violations, each slack before and after, and
the run time. Where nothing misses, every count is zero and the stage still
writes its database.

We do not run the repairs on a design that meets its checks. The hold repair
would then pad every endpoint that meets hold by less than the margin, which
in the slice came to 850 buffers and 157 resized cells.

Changes after layout
--------------------

The layouts are built from the RTL, which carries the ``MALFORMED`` clear
(`Malformed inputs`_) and the append-path rules (`Where the compares sit`_,
`Spine, queues and credits`_). The ECO stage above stays in the flow for
later changes on the routed databases, with the spare cells as their
reserve.

Power and IR drop
=================

The core grid is fed from bumps over the subsystem, VDD and VSS each on a
40 um pitch, landing on M7 straps that run north-south. The slice's grid ends
in M6 straps, and the top's M7 straps cross them and feed the slice there. The
PLL's ``VDDPLL`` and ``VSSPLL`` run on M7 straps of their own to two dedicated
bumps just south of it and never join the core grid.

The bump plan is kept with the top's power grid settings in
flow/top_settings.tcl. Each bump's 16 um pad meets the M7 straps of its net
under it, three of them at the 5.12 um pitch, so the top's IR check is fed on
those straps over the pad's length. scripts/bump_sources.py places the plan
on the routed straps and writes the points to signoff/rack_top.sources.toml.
For example, the VDD bump at (300, 20) um feeds the VDD straps at
x = 292.36, 297.48 and 302.60 um from y = 12 to 28 um. No core strap crosses
the PLL ring, so the three bumps that fall on it are left out.
``make signoff-full-top`` regenerates the file and stops when it differs from
the committed one.

The drop analysis draws a hard block's current at the centre of each of its
supply pin shapes. The slice's abstract therefore gives each M6 supply strap
as pieces one M7 pitch long, each holding one crossing of its net, so that
the slice's current is drawn along its straps as in the slice itself. With
whole-width pins the analysis put each slice's 100 mA on the slice's middle
column (run top-ir-feed).

The requirement allows a 2% static drop per rail. Because the levels' drops
add, it is shared out as 0.7% inside a slice and 1.3% at the top. At the
nominal 0.70 V these are 4.9 mV and 9.1 mV. The slice's own check is fed at
the points where the top's M7 straps cross its M6 straps. Its share therefore
includes the drop along slice M6 between them. The top's M7 straps stand
5.12 um apart, so no point of a slice is more than about 2.6 um of M6 from a
feed of either net. Each state macro draws its current through a footprint
only 6 um wide, so the state macros get M5 straps of their own every 1.08 um,
tied to their M4 rails and to the M6 straps above, while the banks use the
core straps. The PLL pair is checked at the top. With 4 mA each of its
rails may have at most 2.3 ohm from bump to pin. The PLL's pins and straps
span 6 um as eight fingers of 0.608 um, 4.9 um of metal, because the kit
allows no M7 shape wider than 0.64 um (rule M7.W.2 of its deck); each strap
finger continues a pin finger. This gives about 0.75 ohm from the bump's pad
to the pin. Solid 6 um pins and straps would break that rule (run
drc-review). Note that the drop analysis adds the limits'
2.8 mW for the PLL to the 2.8 mW of its Liberty, so it checks the pair at
8 mA, where it reads 0.78% (run make-signoff-clean-1.2).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Load
     - Each
     - Subsystem
   * - record bank
     - 0.8 mW
     - 102.4 mW (128)
   * - state macro
     - 0.3 mW
     - 7.2 mW (24)
   * - PLL on ``VDDPLL``
     - 4 mA
     - 2.8 mW

The macro figures are assumptions rather than characterized power. IR
results that rest on them are estimates.

Cell budgets
============

``LANES`` is accepted from 6 to 16, but we build only the values that divide
the sixteen banks, 8 and 16. Any other would need a bank-to-lane crossbar of
several thousand cells that rotates with ``head``, and 6 or 7 lanes would miss
the line rate under uniform traffic. The first synthesis decided between 8
and 16, choosing whichever came nearer the plan's slice estimate. At the
1,111 ps clock the slice came to 32,494 cells at 8 lanes and 49,516 at 16, so
``LANES`` is 8, and the top instantiates the slice with no parameter override.

The plan's estimates (27,000 cells a slice and 14,000 in the top, about
230,000 in all) counted the logic and its flip-flops. The routed design holds
about 373,000 placed cells, because scan, the clock tree, hold and port
buffers and timing repair come on top, and the top's 11,000-odd hold buffers
keep the spine paths to the slices' port registers. The planned size is
therefore corrected to about 42,000 cells a slice and 34,000 in the top, with the
locked ceilings (54,000 and 28,000 synthesized) judged on the synthesized
netlists, where the slice has 33,713 cells and the top 15,708.

The tables count the routed netlists of release 1.4's layouts (run
make-signoff-clean-1.4) by class and the flip-flops by unit, with
scripts/cell_budget.py. Every scan flip-flop carries its own scan mux, so scan
adds no cells of its own beyond the chain wiring. Spare cells are counted apart (section `Spare cells and ECOs`_).

.. list-table::
   :header-rows: 1

   * - Class
     - One slice
     - Top
     - All (8 slices and the top)
   * - flip-flops
     - 8,874
     - 7,600
     - 78,592
   * - clock gates
     - 34
     - 75
     - 347
   * - clock tree
     - 442
     - 977
     - 4,513
   * - logic
     - 23,799
     - 8,032
     - 198,424
   * - timing repair
     - 4,283
     - 2,774
     - 37,038
   * - slew and load repair
     - 199
     - 2,558
     - 4,150
   * - hold buffers
     - 3,797
     - 11,015
     - 41,391
   * - port buffers
     - 546
     - 603
     - 4,971
   * - tie cells
     - 37
     - 20
     - 316
   * - spare cells
     - 400
     - 360
     - 3,560
   * - total
     - 42,411
     - 34,014
     - 373,302

.. list-table::
   :header-rows: 1

   * - Flip-flops by unit
     - Level
     - Count
   * - u_ack_queue
     - slice
     - 2,448
   * - g_lane[*]
     - slice
     - 2,096
   * - u_walk_control
     - slice
     - 1,411
   * - u_ports
     - slice
     - 537
   * - u_ring_pointers
     - slice
     - 480
   * - u_max_tree
     - slice
     - 434
   * - u_loss_queue
     - slice
     - 341
   * - u_sequencer
     - slice
     - 339
   * - u_append_queue
     - slice
     - 311
   * - u_newest_time
     - slice
     - 288
   * - u_records
     - slice
     - 88
   * - u_append_unit
     - slice
     - 81
   * - u_config_unit
     - slice
     - 18
   * - u_reset_copy
     - slice
     - 2
   * - g_row[*]
     - top
     - 3,568
   * - u_loss_merge
     - top
     - 2,896
   * - u_ack_intake
     - top
     - 645
   * - u_app_intake
     - top
     - 199
   * - u_reg_port
     - top
     - 192
   * - u_cfg_channel
     - top
     - 86
   * - u_clocking
     - top
     - 14

Verification
============

The testbench is self-checking against the reference model and tests the
slices where they stand, inside ``rack_top``. Each run is selected with
``+test=NAME``. In every run a reset guard checks that no handshake output is
high, and so no transfer completes, while the logic behind it is in reset,
with the limits of the interface document's section on resets.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Covers
   * - ``workload``
     - every ring kept full, a full-window ACK offered every cycle,
       connections uniform over all 256 with one ACK in four repeating the
       previous connection. It prints ``FIGURE ack_rate_mpps`` (ACKs accepted
       per core cycle times 900) and gives the activity for power. A second
       part with consecutive connection numbers prints
       ``FIGURE consecutive_ack_rate_mpps``
   * - ``walks``
     - walks from every head value 0 to 63, full windows that wrap into the
       head's group, back-to-back short walks of different connections in one
       slice with different SACK patterns, alternating lost and sacked slots
       over a full window, and every slice's ACK queue kept full, with
       four-block ACKs over 32 records
   * - ``rewrite``
     - rewrites after SACK, late rewrites after slot reuse, a SACKed original
       after a rewrite
   * - ``malformed``
     - every malformed input, and ACKs and appends to unopened connections,
       then clears of ``MALFORMED`` at 0xFFFF, in the cycle of one, two and
       three malformed inputs, of one slice among eight, beside writes of
       other registers, cut off by a core reset or the AXI reset and in the
       first cycle after either
   * - ``backpressure``
     - ``loss_ready`` held low for thousands of cycles under losses, each lost
       record reported exactly once after release, rescans. Then 60 appends
       to one connection of each slice with ``app_valid`` held high, of
       which the 10th to the 58th must be taken at one every 3 core cycles
       or faster
   * - ``dsack``
     - several DSACKs within one round, persistence, send times jumping by
       more than 2^28 ticks and across the 2^29 wrap
   * - ``ageing``
     - outages of 3, 6, 10, 17 and 20 s with records outstanding, stale
       originals delivered after the outage alone and in one walk with fresh
       records, a dropped append and two rewrites not applied after an
       outage, and two walks of one connection behind a walk of a connection
       10 s older in the same slice, each checked against stated outcomes as
       well as the model, and every connection walked after one of its slice
       has sent 10 s later. Then a rewrite and an append of one connection
       taken 1 to 10 cycles apart, 40 ticks before a 2^21-tick boundary, in
       either order, with the rewrite not applied, the append dropped or the
       appended record rewritten, then a duplicate ACK that may lose only
       stale records. The rewrite then append case runs in every local
       connection of slice 3, and once more with the append held behind
       another connection's rewrite, followed by a rewrite of an older slot
       or of the held slot
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic with a register read outstanding, then
       traffic and an access in the first cycle after the reset ends. Then
       six resets asserted and released at different phases of the clock,
       each with ACKs, appends, a held loss report and a slice write in
       flight
   * - ``axil_reset``
     - ``rst_axil_n`` alone in mid-traffic with a read outstanding, then an
       access in the first cycle after the reset ends. Then six resets at
       different phases of ``clk_axil``, in the middle of a write handshake,
       with a read or write response held by the master, and with a slice
       write in the slices, each with a read offered across the release.
       Then the response time of global, ``MALFORMED`` and connection
       registers of every slice with the core idle, which must equal the
       interface's figures
   * - ``pll``
     - the PLL model drops ``LOCK`` in mid-traffic and locks again, and
       ``clk_core`` must stay still while it is out of lock. Then three more
       losses of lock, with loss reports and ACKs in flight and a slice read
       in the slices, a read answer held at the port or a write response held
       at the port. Then ``test_mode``, where ``clk_core`` and ``clk_axil``
       must follow ``ref_clk``, and four pulses of ``rst_n`` one edge long,
       each shortly after an ACK to a closed connection of slice 0, must
       close the connections and clear ``MALFORMED`` in every slice
   * - ``hazards``
     - appends and ACKs of one connection in the same cycle, an append behind
       an ACK waiting for credit, configuration accesses and opening and
       closing under traffic
   * - ``mixed``
     - generated traffic with register accesses, reopened connections and
       injected faults

Two Murphi models, run by ``make model``, check the ring and ACK message rules
and the slice pipeline's state read and write-back, cycle by cycle.

Besides the sign-off command, the project's own scripts check what it does not
measure.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Script
     - Checks
   * - flat timing
     - setup and hold across both levels with extracted parasitics, every
       mode, slow and fast corners
   * - scan shift simulation
     - a pattern shifted through every chain of the netlist in shift mode
   * - four-state simulation
     - a short run in which no control output is unknown after reset
   * - skew
     - at most 100 ps between the slices' port registers
   * - SLVT share
     - at most 25% of cells
   * - idle power
     - standard-cell power 1,000 cycles after the workload stops, at most 15%
       of full load
   * - PLL ring and pin load
     - no cell in the ring, no foreign routing over the ring or body, at most
       12 fF on ``CLK`` and 30 ps transition on ``REF``
   * - channels
     - at most 12 um between slice rows
   * - outlines
     - slice 1.4:1 with the long side east-west, subsystem near 1:1.4
   * - floorplan check
     - in CI, utilization, keep-outs, pin sides, macro orientation, chains
       and routing layers of the placed design and the flow's settings

The register files come with a typical timing view only. Timing through them
carries a 10% derate, and the figures that rest on them are estimates.
