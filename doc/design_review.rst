===========================
Nailsea-RACK design review
===========================

Each finding below is a failing case worked through the plan against the
requirements, with the change it led to and the test or run that covers it. Bench runs are those of
the Nailsea-RACK specification, section Verification.

Ordinary operation
==================

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OP-1
     - Two short walks of different connections back to back in one slice
       share one sacked-now vector. The second walk's pass 1 overwrites bits
       before the first walk's pass 2 reads them. One connection's records are
       then marked with the other's SACKs.
     - serious
     - Two vectors alternate, and a walk starts only when its vector is
       released.
     - walks run, pipeline model
   * - OP-2
     - Pass 2 can find several separate lost records in one step, and the
       queue takes one report a cycle. Some losses are never reported.
     - serious
     - One report per walk, naming every newly lost slot in a 64-bit mask.
     - walks run (alternating lost and sacked slots)
   * - OP-3
     - An ACK every 2 cycles holds only for round-robin traffic. Connections
       0 to 23 in one slice give 56 Mpps, and uniform traffic with an in-order
       queue of 4 gives 242 to 327 Mpps for 6 to 8 lanes.
     - serious
     - Connection ``c`` goes to slice ``c mod 8``, an 8-entry ACK queue starts
       the oldest ACK whose connection is idle, and ``LANES`` is 8 or 16.
     - workload run (``bench_ack_rate_mpps`` at least 298, and its part with
       consecutive connection numbers)
   * - OP-4
     - With lanes indexed by window position, a head of 3 needs lane 0 to
       read bank 3, which it is not wired to. Seven head values in eight read
       the wrong record, or a crossbar of about 15,000 cells is needed.
     - serious
     - Lane ``l`` serves slots congruent to ``l`` modulo ``LANES``, and the
       start chain enters at ``head mod LANES``.
     - walks run (every head 0 to 63, full windows wrapping into the head's
       group)
   * - OP-5
     - A retransmit rewrite arriving after a SACK of the same slot clears
       ``sacked``, and the record is later declared lost again.
     - serious
     - The rewrite is a read-modify-write in the sequencer that keeps
       ``sacked``.
     - rewrite run
   * - OP-6
     - Appends read ``open`` from a state word that a walk of the same
       connection is writing.
     - minor
     - ``open`` lives in flip-flops.
     - hazards run
   * - OP-7
     - A SACK of the original of a spuriously retransmitted record moves the
       RACK time and declares in-flight records lost.
     - minor
     - The rule for RFC 8985 section 6.2 step 2 is stated in the
       specification.
     - rewrite run

Limits, errors and mode changes
===============================

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LM-1
     - A connection idle for more than 2^28 ticks keeps its old RACK time, new
       send times compare as older, and every ACK declares the whole window
       lost for seconds.
     - serious
     - The RACK time has a valid bit, cleared on open and when the last
       record retires.
     - dsack run
   * - LM-2
     - ``open`` in unreset macros reads unknown after reset, and the unknown
       reaches credit and loss outputs.
     - serious
     - ``open`` in flip-flops cleared by reset, and opening writes the whole
       state word.
     - malformed run, core_reset run, four-state simulation
   * - LM-3
     - With ``loss_ready`` low, reports fill every buffer and a later walk's
       losses, already flagged, are never reported.
     - serious
     - A walk reserves a report entry at its start and declares nothing lost
       without one. It never waits on ``loss_ready``.
     - backpressure run
   * - LM-4
     - A core reset drops an outstanding slice read, which never completes.
       An AXI reset clears the outstanding flag, and the next access gets the
       old request's data.
     - serious
     - The outstanding flag is in the core domain, slice addresses stall in a
       core reset, a cut-off access ends with SLVERR and stale responses are
       dropped.
     - core_reset run, axil_reset run
   * - LM-5
     - A late rewrite of slot 12 after the ring has wrapped overwrites the new
       record in that slot.
     - serious
     - A rewrite applies only if the slot is outstanding and its end sequence
       matches.
     - rewrite run, malformed run
   * - LM-6
     - An append to a full ring is rejected while the ACK that would free it
       is still queued.
     - minor
     - The append waits while an ACK of that connection is queued or walking.
     - workload run, hazards run
   * - LM-7
     - Every DSACK raises the multiplier, not once a round.
     - minor
     - The round rule is stated in the specification.
     - dsack run
   * - LM-8
     - Loss of lock resets only the core domain, and a fast output before
       unlock breaks AXI timing.
     - minor
     - A glitch-free lock gate on the PLL output, and loss of lock also resets
       the AXI domain.
     - pll run

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BU-1
     - The slice outline held about 3,000 um2 of cells. Scan flip-flops, hold
       buffers on the macro inputs and the tree bring it to about 4,300 um2,
       62% in 143 x 102 um.
     - serious
     - 155 x 111 um a slice and about 375 x 515 um for the block, set again
       from the placed area at RTL freeze.
     - slice placement run (core 167.7 x 119.9 um, outline
       169.9 x 122.0 um), top placement run (die 405.5 x 559.3 um),
       floorplan check
   * - BU-2
     - Slice clock pins matched to the top leave about 3,600 spine-to-slice
       bits about 67 ps short of hold at FF, about 7,200 buffers.
     - serious
     - The top's slice-facing registers are balanced to the slices' port
       register arrival taken from the slice Liberty.
     - flat timing at FF (+8.3 ps hold, run own-checks), top routing runs
       top-route-first and top-route-modes (hold-buffer count)
   * - BU-3
     - Routing blockages on M1 to M7 over the whole PLL ring cut off the
       PLL's own clock, reference and supplies.
     - serious
     - The LEF blocks the body. The ring blocks placement and every other net,
       with openings at the PLL pins.
     - top-route-modes (no foreign wire in the ring, PLL nets routed), layout
       check of the ring and flat timing of the PLL load (run own-checks)
   * - BU-4
     - Gating only lanes, queues and banks leaves about 2,100 flip-flops a
       slice clocked, 27% idle power.
     - serious
     - A clock gate at each slice root woken a cycle ahead by ``wake``, and
       valid-gated port and top buffers.
     - idle-power check on the gate-level workload run (2.61% of full load,
       run own-checks)
   * - BU-5
     - The north pair's pins face the PLL keep-out.
     - minor
     - Slice pins on the southern part of the edge.
     - floorplan check
   * - BU-6
     - The IR split leaves out the drop along slice M6 between the top's M7
       straps, about 0.57%.
     - minor
     - The slice's check is fed where the M7 straps cross its M6 straps.
       The top's M7 pitch went from 10.24 to 5.12 um to shorten that run,
       and the state macros got M5 straps of their own.
     - slice IR check of the whole sign-off run of 5156ac6 (run
       signoff-whole): fed at all 736 / 759 crossings, 0.53% / 0.59%
       against 0.8% then, 0.7% since (runs slice-ir-grid). The top's IR
       check is fed at the bump pads (run top-ir-feed)

Later review
============

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - R2-1
     - The ACK, append and loss ports have no core-rate clock at the
       boundary. The only clock output is ``clk_axil``, and an outside register
       cannot be clocked in phase with the core.
     - serious
     - Fixed. The output ``clk_core`` carries the core root from beside the
       PLL, after the lock gate and the bypass mux, to the south edge among
       the ACK, append and loss pins. The budgets stay against the mean
       register arrival (see CH-1).
     - bench (every core-clock port driven and sampled on ``clk_core``, pll
       run), flat timing (``clk_core_lead_ps``, run top-clk-core)
   * - R2-2
     - After a path outage of more than 2^28 ticks (8.6 s) with records
       outstanding, a stale RACK time makes fresh retransmissions look older
       and in-flight records are declared lost.
     - serious
     - Fixed. Each connection keeps the send time of its last applied append
       or rewrite, and a send time more than 2^27 ticks older than it, or
       newer, is stale. A stale RACK time counts as invalid and unsacked
       stale records are declared lost. What stays uncovered is listed in the
       specification.
     - ageing run (outages of 3, 6, 10, 17 and 20 s), dsack run
   * - R2-3
     - An append overtakes an accepted ACK of its connection that waits in
       the top's ACK intake for slice credit, finds the ring full and is
       dropped.
     - serious
     - Fixed. The top's append intake holds an append while an
       earlier-accepted ACK of its connection is still in the ACK intake, and
       ACKs and appends take equal spine stages.
     - hazards run
   * - R2-4
     - RFC 8985 section 6.2 step 2 needs the ACK's time or an echoed timestamp
       to judge a delivered retransmission, and the block has neither.
     - minor
     - Settled in the specification, where a delivered retransmission never
       advances the RACK time. Losses shown only by retransmissions are found
       later, by the next original's delivery or the retransmit timer, and
       this is listed.
     - rewrite run
   * - R2-5
     - A loss found while the report queue is full is never reported if no
       later ACK of that connection comes.
     - serious
     - Fixed by the per-connection rescan-pending bit and the rescan
       operation.
     - backpressure run
   * - R2-6
     - The reset synchronizers assert asynchronously, and every other
       flip-flop takes the reset at its data input. An assertion close to a
       clock edge reaches some flip-flops on that edge and others on the next,
       and can leave a request half cleared.
     - serious
     - Fixed. Each synchronizer output feeds a reset copy, flip-flops of its
       own domain from which the logic takes its reset, so the reset asserts
       and releases on the clock. Every ready and valid output falls with the
       synchronizer and rises only after the copy (specification, section
       Reset copies).
     - core_reset and axil_reset runs (resets at six phases of the clock in
       the middle of transfers at every port), and the reset guard in every
       run

Review of the changes
=====================

The changes after the first full pass (core clock at the boundary, stale send
times, reset copies) were reviewed against the requirements in the same way.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CH-1
     - Timing the ACK, append and loss ports against a ``clk_core`` pin
       balanced to the port registers leaves out the neighbours' own trees.
       The parser launches about 100 ps after the pin at SS, so its 445 ps
       becomes 345 ps. The transmit engine spends about 430 of its 610 ps on
       the clock's crossing, its tree and the data's crossing.
     - serious
     - Fixed. The budgets stay against the mean register arrival.
       ``clk_core`` leaves the root on a route of its own and leads that
       arrival by at least 100 ps at SS. The integration notes give the lead
       at SS, TT and FF as the insertion delay that the chip's tree to each
       neighbour must match.
     - flat timing (``clk_core_lead_ps`` at SS, TT and FF, at least 100 ps
       at SS, and its bad case ``lead``), port budgets in the slack check
       at SS and FF (run top-clk-core)
   * - CH-2
     - After a 10 s outage slots 0 and 1 are rewritten and the ACK also
       covers an original sent before the outage. With the RACK time cleared,
       that original's send time becomes it, and the fresh slot 1 compares as
       224.4 million ticks older and is declared lost. The same happens when
       a stale and a fresh record are delivered in one walk, and at 17 s with
       5.6 million ticks.
     - serious
     - Fixed. A stale record is never a RACK candidate, and an unsacked
       stale record is declared lost.
     - ageing run (stale originals delivered alone and in one walk with
       fresh records, at 3, 6, 10, 17 and 20 s)
   * - CH-3
     - A synchronous reset copy cannot act while the lock gate stops the
       clock. A slice register read waits, its answer has reached the AXI
       side, and ``LOCK`` falls before the next ``axil_clk`` edge. The copy
       sees no edge, and on the first edge after relock the register port
       still runs on its old state and offers the old answer on
       ``axil_rvalid`` while its domain is in reset.
     - serious
     - Loss of lock clears the copies at once (flip-flops with asynchronous
       clear, out of the scan chains), and every ready and valid output is
       gated by the asynchronous assertion as well. Only loss of lock reaches
       a data input asynchronously, and the specification says why that is
       safe.
     - pll run: three losses of lock with ACKs and loss reports in flight and
       a slice read in the slices, a read answer held or a write response
       held. Before the fix it failed with ``axil_rvalid`` and ``axil_bvalid``
       high during the outage and a response with no access outstanding
       after relock
   * - CH-4
     - After a 6 s outage an append to a full ring carries a fresh send time.
       If it moved the newest send time before being dropped as malformed,
       the records would turn stale and the next walk would declare them
       lost.
     - minor
     - Fixed. Only an append that is written and a rewrite that is applied
       set the newest send time, from the shared record write path.
     - ageing run (a dropped append, a rewrite with a different ``end_seq``
       and one of a slot not outstanding, each 6 s on, then a walk)

Review of release 1.4
=====================

Release 1.4 frees an append's queue entry when the append unit decides and
keeps the record in a holding register until it is written. It also stops a
rewrite from setting the newest send time once an append of its connection
has been written after the rewrite was taken. Both changes were reviewed
against the requirements, the specification and the interface in the same
way.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CH-5
     - A rewrite of connection 16 holds the shared write path, so an append
       of connection 8 (send time 2^27 - 1) waits in the holding register
       while a rewrite of connection 8 (send time 2^27) reaches the queue
       head. The plan let the sequencer take that rewrite, whose flag clear
       then came before the append's write. The newest send time stayed at
       the append's, and slots sent before it that the rewrite's time makes
       stale were kept. A rewrite of the held slot itself would find it not
       outstanding and be dropped as malformed.
     - major
     - The specification now states that the append unit decides nothing
       and offers no rewrite while it holds an append, as the unit already
       did, so the rewrite is taken only after the append's record and
       count are written.
     - ageing run (an append held behind another connection's rewrite,
       then a rewrite of an older slot and one of the held slot, at 16
       gaps); it fails on a copy of the RTL whose append unit offers a
       rewrite while it holds an append
   * - CH-6
     - "The last applied append or rewrite" could be read in the order the
       slice writes them. A rewrite accepted before an append is written
       after it, and the two readings then disagree on whether a record is
       stale. The interface had no row for an append and a rewrite of one
       connection.
     - medium
     - The interface defines the newest send time in the order accepted at
       the append port, and the requests that meet gain a row for an append
       and a rewrite of one connection.
     - ageing run (a rewrite followed by an append 1 to 10 cycles later,
       40 ticks before a 2^21-tick boundary); make release-tests
   * - CH-7
     - The specification gave the holding register as 64 bits and the
       flip-flop table still counted the append unit and the newest send
       times of release 1.3.
     - low
     - Sizes corrected from the synthesized netlist (81 and 288
       flip-flops).
     - synthesis of release 1.4
