Stale send times: the ageing run before and after the fix
=========================================================

Review cases R2-2, CH-2 and CH-4 show that a connection whose path is down
for seconds keeps old send times that later compare wrongly with fresh ones.
We wrote the ageing bench run first and ran it on the RTL of 679b1e2 in the
simulator, then added the newest send time of each connection and its
staleness rule to the model and the RTL (specification, section Stale send
times).

Before the fix
--------------

The run checks stated outcomes from the model's view as well as the ports
against the model. With the model unchanged, the model and the RTL agree with
each other and the stated outcomes fail, 30 errors shown and the run ending in
BENCH FAIL. Connections 161 to 163 had 6, 10 and 17 s outages, 166 to 168 the
same with a fresh record delivered next to a stale one::

  ERROR at 2860.0 ns: conn 162 after the ACK of slot 0: slot 1 outstanding 1 lost 1, expected 1 and 0
  ERROR at 2860.0 ns: conn 161 after the ACK of slot 0: slot 2 outstanding 1 lost 0, expected 1 and 1
  ERROR at 2860.0 ns: conn 167 after the mixed walk: slot 0 outstanding 1 lost 1, expected 1 and 0
  ERROR at 2860.0 ns: conn 167 after the mixed walk: RACK time 7 valid 1, expected 312500005 valid 1
  ERROR at 4213.3 ns: conn 163 after the fresh SACK: RACK time 7 valid 1, expected 531250005 valid 1

The first line is the review's 10 s case: the retransmitted slot 1 is
declared lost again because it compares as 224.4 million ticks older than the
RACK time of tick 7. The last shows that at 17 s even a fresh original never
becomes the RACK time, because it looks 5.6 million ticks older than the old
one. With the model updated and the RTL unchanged, the stated outcomes pass
and the scoreboard finds the RTL wrong, 15 errors::

  ERROR at 2434.5 ns: loss report conn 162: seen head 1 mask 0000000000000002 count 1, expected [head 1 mask 000000000000000c count 2] [rescan pending]
  ERROR at 2435.7 ns: loss report conn 168: seen head 0 mask 0000000000000003 count 2, expected [head 0 mask 0000000000000008 count 1] [rescan pending]
  ERROR at 2860.0 ns: conn 161: loss report missing after the traffic stopped, expected [head 1 mask 000000000000000c count 2] [rescan pending]
  ERROR at 3787.9 ns: loss report conn 161: seen head 1 mask 0000000000000008 count 1, expected [none]
  ERROR at 7852.3 ns: conn 161 register 3 read 80000001, expected 80000002

The 3 and 20 s outages passed on both, as they should. At 3 s nothing is
stale, and after 20 s the new times look 2.8 s later than the old ones.
The dropped append and the two rewrites that were not applied also passed
before the fix, because the old RTL kept no newest send time for them to
move. That case guards the rule.

After the fix
-------------

The ageing run passes, and so does every other run, at both levels
(``signoff run --only lock,design,bench``: 15 of 15 items on ``rack_top``
and on ``rack_slice``). The ageing run takes 1.8 s in Verilator.

Slice synthesis and placement, on the frozen outline of 92e6533, with and
without the change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - synthesized cells
     - 32,355
     - 33,660
   * - registers
     - 8,497
     - 8,777
   * - cell area with scan twins, floorplan
     - 5,512 um2 (52.9% with growth)
     - 5,728 um2 (54.1% with growth)
   * - placed cells
     - 35,753
     - 37,347
   * - placed cell area
     - 5,820.9 um2
     - 6,056.7 um2
   * - utilization
     - 53.34%
     - 54.52%
   * - worst setup slack at placement
     - +12.6 ps
     - +39.6 ps
   * - worst hold slack, ideal clocks
     - +29.0 ps
     - +29.9 ps

The 280 new registers are those counted in the specification. The worst
paths are still the lanes' start chain into ``result_sacked_now`` and
``result_candidate``, and none of the 20 worst passes through a staleness
compare. The gain in slack is placement noise rather than the change.

A first version also kept a flag for each connection, cleared on open and set
by the first append (314 registers, +12.0 ps). Its three mutants survived in
the slice's mutant run, because no port can see the flag: an opened ring is
empty, and the first append writes the newest send time before anything is
judged against it. We removed the flag. The same run left a fourth survivor,
the stage condition of the RACK-time test stuck at 1, which clears the RACK
time against the send time that the walk context's previous walk left
behind. The ageing run now covers it with two walks of one connection behind
a walk of another connection of the same slice whose times are 10 s older.
With that mutant applied by hand, the run reads ``RACK`` 0x00000000 on
connection 186 where 0x80000000 is due.

The slice's coverage and mutant checks pass on the final RTL: 100% of 705
lines and 271 branches, and 28 of 30 mutants with 18 of 20 in control logic,
as before the change. The four survivors (a lane's ``result_before`` valid
term, the reset of ``ack_valid_q``, ``config_commit`` in the read data and
``stored_sacked`` stuck at 0) are in logic that the change does not touch.

The top's mutant run on that RTL caught 25 of 30 (bar 26). Two survivors
were the write decode of one newest send time (stuck at 1 in slice 3,
inverted in slice 5), which the bench's traffic cannot see because all its
send times share their top bits. The ageing run now ends by giving every
connection one old record, then one record 10 s on to local connection 31
of each slice, and walking all of them. Both mutants, applied by hand, fail
that run. The top's mutant run has not been repeated since.

Not run: the gate-level runs, equivalence, and the layout from the clock tree
on. The slice's sign-off figures in the README therefore still describe the
RTL without this change.
