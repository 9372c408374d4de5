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

Mutants after the closure changes
=================================

The slice's reset copy is now two flip-flops deep (commit 1e29147). The last
mutant runs before that change left the top at 25 of 30 drawn, below the bar
of 26, and the slice at 27 of 30, with 18 of 20 control mutants at both
levels. Two cases were added to existing runs, so the bench still has twelve
runs. Both come from the interface document and check a promised outcome
against the model.

New cases
---------

- walks run: every slice gets sixteen ACKs back to back over 32 records of
  16 bytes on connections 64 to 127, enough to keep its ACK queue full, so
  every entry is written and offered. The first eight repeat ``snd_una``.
  Each of the second eight has four SACK blocks, and block 2 covers one
  record at a different odd position, so the record after it is still
  unsacked and older than the RACK time and must be reported lost.
- pll run: in ``test_mode``, where each domain follows its reset pin, four
  ``rst_n`` pulses one edge long with the AXI reset released. Each comes 0
  to 3 edges after an ACK to a closed connection of slice 0 was taken, so
  the pulses meet it at different stages in the slice, from its port
  registers on. After every pulse ``MALFORMED`` must read 0 in all slices,
  and after the first ``SND_UNA`` of the connections opened before it must
  read 0, as for a closed connection. The reset guard takes no release
  delay in ``test_mode``, because the synchronizers and copies are bypassed
  there.

Verdicts
--------

Before is the last run on the RTL ahead of commit 1e29147, after is the run
on the current RTL with the new cases.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - top 16, ACK queue entry 5 of slice 5: bit 204 (``right_2`` bit 4)
       stuck at 1 in the offer mux
     - survived
     - caught in the walks run (connection 117 reports mask 0x3fe7ffdb,
       0x3ff7ffdb due)
   * - top 8, slice 7: ``config_request`` stuck at 1 in the root clock
       enable
     - survived
     - survives, no port can see it
   * - top 14, ACK intake: ``head_valid && head_slice == 3`` stuck at 0 in
       ``holds_slice``
     - survived
     - survives, no port can see it
   * - top 21, slice 0's ``wake``: the ``!core_rst_n`` term stuck at 0
     - survived
     - survives, no port can see it
   * - top 27, clock divider: ``rst_n && !divided`` stuck at 1 in
       ``rise_next``
     - survived
     - survives, no port can see it
   * - slice 18, reset copy: pin A of the test-mode inverter stuck at 0
     - survived
     - caught in the pll run (``MALFORMED`` reads 1 and ``SND_UNA`` keeps
       its value after a pulse)
   * - slice 21, slice ports: the reset of ``ack_valid_q`` lost
     - survived
     - caught in the pll run (slice 0 ``MALFORMED`` reads 1, 0 due)
   * - slice 3, compare lane 5: the valid term of ``result_before`` stuck
       at 1
     - survived
     - survives, as explained above
   * - slice control 91, walk control: ``config_commit`` inverted in the
       read data
     - survived
     - survives, as explained above
   * - slice control 101, compare lane 3: ``stored_sacked`` stuck at 0
     - survived
     - survives, no port can see it

Why the new survivors stay:

- Top 8: the root clock of slice 7 never stops. The gate only saves power.
  Its enable is high whenever a port register, queue, walk or configuration
  access holds work, and with no work every register behind it reloads the
  value it holds.
- Top 14: ``holds_slice[3]`` of the ACK intake feeds nothing. Slices 2 to 7
  take their wake from the spine, so only bits 0 and 1 are read.
- Top 21: the term raises slice 0's ``wake`` while the top is in reset. The
  slice enters reset two edges after the top, and from then on its root gate
  is held open by its own reset. The term can only open the gate for the
  one edge in between, and there a slice with work keeps it open anyway,
  while an idle slice loads what it holds.
- Top 27: the core side of the register port takes a request on the first
  core edge after the AXI domain raises it, one core cycle before the next
  rising ``clk_axil`` edge. The request and its data are stable over both
  edges and the outstanding flag blocks a second take, so a slice access
  only leaves one core cycle earlier. The interface gives these accesses no
  fixed latency and leaves their order against ACKs free. While the divider
  is in reset, so is the core domain, and ``core_up`` holds every take off.
- Slice 101: the lane enables a write-back for every record that was
  already sacked and writes the flags that it read (sacked set, lost as
  stored), so the record does not change. Appends and rewrites are kept off
  the banks by the walk's token mask, not by the lane's write enable, so no
  other write is delayed or displaced.

Runs
----

Sign-off runs with ``--only`` on the working tree of commit c92f4ec with the
new cases, one at a time with ``-j 4`` on a machine shared with layout runs:

.. code-block:: sh

   signoff run signoff/rack_top.toml --only lock,design,bench --out build/bench-top -j 4
   signoff run signoff/rack_top.toml --only lock,design,bench,mutants --out build/mut-top -j 4
   signoff run signoff/rack_slice.toml --only lock,design,bench --out build/bench-slice -j 4
   signoff run signoff/rack_slice.toml --only lock,design,bench,mutants --out build/mut-slice -j 4

.. list-table::
   :header-rows: 1

   * - Level
     - Checks
     - Result
     - Time
   * - top
     - lock, design, bench
     - all pass, every run ends in BENCH PASS
     - 87 s
   * - top
     - lock, design, bench, mutants
     - all pass; mutants 26 of 30, control 20 of 20
     - 23.2 min
   * - slice
     - lock, design, bench
     - all pass, every run ends in BENCH PASS
     - 69 s
   * - slice
     - lock, design, bench, mutants
     - all pass; mutants 29 of 30, control 18 of 20 (one more proved
       equivalent and replaced)
     - 11.7 min

An earlier pair of mutant runs on the same cases gave the same verdicts in
19.0 and 12.7 minutes. Mutant 4 of the slice is recorded as hung in one and
caught in the other, which counts the same.

The walks run grows from 45 to 52 us of simulated time and the pll run from
21 to 31 us. The twelve runs took 29.9 s together on a lightly loaded
machine. With the machine fully loaded they took 44 to 51 s, and the sign-off
command noted that they were over 40 s. Run back to back under that load, the
bench of c92f4ec took 37.3 s and the new one 43.8 s.

Not run: coverage, and the bench on the synthesized and routed netlists, so
the one-edge resets in ``test_mode`` have not been seen on a netlist. The
bench of c92f4ec was not run against the current RTL, so the Before column
comes from the runs on the RTL ahead of commit 1e29147. Each newly caught
mutant fails inside the new case (at 51.4 us in the walks run, and after
the first pulse in the pll run).

Release 1.4
-----------

Release 1.4's RTL moved two draws. At the slice, a mutant in the new rewrite
flags survived the first whole run on the new layout: the flag of one
connection set by an append of another (``rtl/rack_newest_time.sv:36``, bit
2 of the connection compare inverted). The order cases then ran in every
local connection of slice 3, and the next runs caught it. The slice's
survivors are again mutant 3 and control mutants 91 and 102 (101 above).

At the top, mutant 5 is new: ``u_slice_6.u_append_unit.busy`` stuck at 1.
Release 1.4 made ``busy`` cover the append held in the unit as well as the
queue head, and its only load is the slice's root clock enable. Stuck at 1 it
keeps slice 6's root gate open, where every register of an idle slice
reloads what it holds, as for top survivor 8 (9 in release 1.4's draw), so
no port can see it and no test was written for it. The sign-off command did
not prove it equivalent, and the top catches 25 of 30, one under the bar
(run make-signoff-clean-1.4, signoff/pending).

Register response times
-----------------------

Top survivor 27 of release 1.4's draw holds the divider's ``rise_next`` at 1
(``rtl/rack_clock_div.sv:30``). The core side of the register port then takes
a request on the first core edge after the AXI domain raises it, one core
cycle before the next rising ``clk_axil`` edge, and a connection access is
answered one ``clk_axil`` edge sooner. The interface gave slice accesses no
fixed latency, so no case looked at the time. The interface now gives the
response times with the core idle, and the ``axil_reset`` run ends by
checking them for a global register, an address answered with DECERR, and
the ``MALFORMED`` register and a connection read and write of every slice.

.. list-table::
   :header-rows: 1

   * - Access, slice ``s``
     - RTL
     - Mutant 27
   * - global register, DECERR
     - 1
     - 1
   * - ``MALFORMED``
     - 5 + floor(``s``/2)
     - 5 + floor(``s``/2)
   * - connection register
     - 12 + floor(``s``/2)
     - 11 + floor(``s``/2)

The counts are rising ``clk_axil`` edges from the one that takes the access
to the one after which the response is valid. A copy of the RTL with the
mutant written in by hand fails the case at every connection access
(``read of 1000 answered 11 clk_axil edges after it was taken, expected
12``), and the clean RTL passes it.

``signoff run signoff/rack_top.toml --only lock,design,bench,mutants --out
build/mut-top -j 8`` on the working tree with the new case (610 s for the
mutants) caught 26 of 30, with the survivors 5, 9, 13 and 21 described above,
and no longer found anything under the pending row of the top's mutants, so
the row is removed. Coverage, the gate-level runs and the slice's mutants
were not run on the new case here.
