ECO: a write of MALFORMED clears the slice's count
==================================================

The driver must be able to clear a slice's malformed-input count without a
core reset. In release 1.2 a write of ``MALFORMED`` reaches the slice and is
ignored there, so only the core reset clears the count. The change was asked
for as a metal-only ECO on the layouts of release 1.2. This record covers the
ECO's tests, the ECO stage and the whole sign-off runs of the ECO's
configurations on the build of run make-signoff-clean-1.2 (commit afcc00e),
with the ECO made by make from the files that landed as commits bd28642 to
231e9b4. The release run make-signoff-clean-1.3 rebuilt all of it from a
clean checkout (runs/release-1.3.rst).

The rule
--------

A write of a slice's ``MALFORMED`` register clears that slice's count,
whatever ``axil_wdata`` and ``axil_wstrb`` hold, and answers OKAY. Malformed
inputs found in the cycle in which the write reaches the slice are not
counted, at 0xFFFF as well. The interface document states the outcome where
the clear meets inputs, saturation and a core reset (Nailsea-RACK interface,
section Requests that meet). ``eco/malformed_clear/rtl.patch`` changes
``rack_config_unit`` to that rule. ``bench.patch`` gives the reference model
the clear and adds the tests.

Tests, first on release 1.2
---------------------------

The sign-off command allows at most 12 bench runs, and both levels had 12.
The new run ``malformed_clear`` therefore runs the old malformed-input test
first and the clear's tests after it, in place of ``malformed``. The old test
wrote ``MALFORMED`` of slice 5 and expected the count to stay, and now expects
0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What the run does
   * - clear at 0xFFFF
     - slice 2, saturated by the old test: a write of 0xFFFFFFFF with no byte
       enable reads back 0, one input then reads 1 and two more read 3
   * - one slice cleared
     - one input in every slice for eight rounds, then a clear of one slice
       with random data and strobes, and all eight counts read
   * - other registers
     - writes of ``SND_UNA``, ``REORDER``, ``RACK`` and ``RING`` leave every
       count
   * - same cycle as one, two and three inputs
     - slice 0: a walk below ``snd_una``, an ACK to a closed connection and an
       append to a closed connection, each alone, the ACK and the append, and
       all three. For each source the run first finds the cycle offset at
       which a read issued like the write no longer sees the input, then
       checks a read one cycle early, a read and a write in that cycle and a
       write one cycle late
   * - same cycle at 0xFFFF
     - slice 0 saturated by traffic, then a clear in the cycle of all three
       inputs reads 0
   * - cut off by a core reset
     - a clear of slice 5 with the reset 0 to 15 cycles after it (9 end in
       SLVERR, 7 in OKAY, both required), and one whose address is taken and
       whose data comes during the reset; two inputs in the first cycle after
       the reset must then read 2
   * - first cycle after a core reset
     - a write offered during the reset is taken when it ends, answers OKAY
       and reads 0 after the first-cycle inputs
   * - cut by the AXI reset (added in release 1.3.1)
     - a write of ``MALFORMED`` with ``rst_axil_n`` falling after the 1st,
       2nd, ... rising ``clk_axil`` edge after the master offered it, until
       the edge at which its response was offered (8 edges), with the data
       alongside the address; then again with the data 6 edges behind the
       address, until the edge that took the data (7 edges); each slice's
       count raised first, and the reset held for 3 or 30 edges. The count
       must be cleared exactly where the port had taken both address and
       data (interface, section Requests that meet), and the access gets no
       response. The first access after the reset, a read of an open
       connection's ``SND_UNA`` offered from the release, must be taken
       within 8 ``clk_axil`` cycles and return its own data, and the count
       is read after it
   * - first cycle after an AXI reset (added in release 1.3.1)
     - a write offered from the release of a 30-edge reset, and one offered
       from the release of a 3-edge reset that cut a read of a connection
       busy with 24 walks, so that the write waits for the read's late
       response: each is taken within 8 ``clk_axil`` cycles, answers OKAY
       and clears the count

``make eco-tests-release`` runs ``malformed_clear`` on the RTL of release 1.2
with the new bench and passes only when the run fails for the expected
reasons and no other. It failed there with 82 error lines, among them:

::

   ERROR at 625.7 ns: slice 5 MALFORMED read 2, expected 0
   ERROR at 61941.2 ns: slice 2 MALFORMED read 65535, expected 0
   ERROR at 82517.8 ns: walk in the cycle of a clear: count 65 afterwards, expected 0
   ERROR at 89948.9 ns: walk + dropped ACK + dropped append in the cycle of a clear: count 91 afterwards, expected 0
   ERROR at 90413.3 ns: walk + dropped ACK + dropped append one cycle after a clear: count 94 afterwards, expected 3
   ERROR at 135288.9 ns: clear with three inputs at 65535: count 65535 afterwards, expected 0 from 65535

The AXI-reset cases were added in release 1.3.1 (commit 152c83f). On the
RTL of release 1.2 ``make eco-tests-release`` then saw 126 error lines, and
of the new cases exactly the nine in which the port had taken the write, or
took it after the reset, fail; the eight in which it had not taken the
address or the data pass there too, as they must:

::

   ERROR at 145004.4 ns: MALFORMED write of slice 3 cut by the AXI reset 3 clk_axil edges after it was offered (address taken, data taken): count 1 afterwards, expected 0
   ERROR at 146377.8 ns: MALFORMED write of slice 0 cut by the AXI reset 8 clk_axil edges after it was offered (address taken, data taken, response offered): count 3 afterwards, expected 0
   ERROR at 148175.6 ns: MALFORMED write of slice 2 cut by the AXI reset 7 clk_axil edges after it was offered (address taken, data taken): count 5 afterwards, expected 0
   ERROR at 148451.1 ns: MALFORMED write of slice 7 in the first cycle after a long AXI reset: count 6 afterwards, expected 0 from 6
   ERROR at 148975.6 ns: MALFORMED write of slice 6 in the first cycle after a short AXI reset: count 4 afterwards, expected 0 from 4

(the other four with a taken write are edges 4 to 7 of the first series).
The checks of the untaken cases were seen to fail on a copy of the patched
RTL whose port issues a write once its address is taken, without its data,
with the run's earlier cases left out so that the copy reached them: edges 3
to 6 of the second series failed (``count 0 afterwards, expected 1`` and so
on). The check that the write after a short reset waits for the late
response was seen to fail on a copy whose port issues a slice access while
the core side still waits for a response (``MALFORMED write of slice 6 in the
first cycle after a short AXI reset: count 3 afterwards, expected 0 from
3``). Both copies were scratch copies for that purpose, outside the
repository.

On the patched design the run passes at both levels (``SUMMARY
malformed_clear: 83234 ACKs, 48532 appends, 4 rewrites, 4 loss reports
checked, 129 register reads checked``, 5.7 s), with line and branch coverage
as in release 1.2 (slice 100% and 100%, top 99.81% and 99.75%). An RTL that
counted the same-cycle inputs after the clear failed the five same-cycle
checks and the saturation check.

Which cones change
------------------

The patched RTL was synthesized like the release's (33,509 cells against
33,304). Synthesis restructures the logic across the slice, so a structural
comparison of the two netlists says little. ``make eco-cones`` instead
compares the patched netlist with the RTL of release 1.2 in the equivalence
checker. The comparison ends NOT-EQUIVALENT and names 16 failing registers,
``u_config_unit.malformed_count[0]`` to ``[15]``, and no undecided one. The
change is therefore confined to the count's next state.

The ECO stage
-------------

``eco/malformed_clear/slice.tcl`` runs on ``build/rack_slice/5_final.odb``
and writes ``build/rack_slice_eco``. The count is reset synchronously, and
synthesis brought the reset into each bit's next-state logic through one
gate input (two on an ``AO32``). The stage traced the reset network from
the reset copy's output and found 19 such pins on two nets, ``net2941``
(active low, 15 pins) and ``net2947`` (active high, 4 pins), each proved
from the Liberty functions to force the bit's D to 0. It took spare group 8
at (11.448, 36.990) um, 110.7 um of estimated wire from the three request
registers, the count and the nearest active-low reset pin (on ``net3389``):

::

   spare_cell spare_8_4 NOR2x1_ASAP7_75t_R A=_08504_ B=_08505_ Y=u_config_unit.count_clear_request
   spare_cell spare_8_0 INVx2_ASAP7_75t_R A=_08503_ Y=u_config_unit.count_clear_slice_reg
   spare_cell spare_8_2 NAND2x1_ASAP7_75t_R A=u_config_unit.count_clear_request B=u_config_unit.count_clear_slice_reg Y=u_config_unit.count_clear_n
   spare_cell spare_8_3 NAND2x1_ASAP7_75t_R A=net3389 B=u_config_unit.count_clear_n Y=u_config_unit.count_reset
   spare_cell spare_8_1 INVx2_ASAP7_75t_R A=u_config_unit.count_reset Y=u_config_unit.count_reset_n

``_08504_``, ``_08505_`` and ``_08503_`` are the inverted outputs of
``u_ports.cfg_valid_q``, ``cfg_write_q`` and ``cfg_slice_reg_q``. No flip-flop
was needed. The group's ``AO22x1``, its two flip-flops and its second
``NOR2x1`` stay tied.

The router followed the edits (the routing session was opened before them),
so the nets that lost pins were trimmed and the nets that gained one were
extended. The new nets were held to M2 and M3. ``scripts/def_wires.py``
compared the final DEF with release 1.2's (``reports/eco_wires.txt``; +
added and - removed shapes, vias counted on their lower layer as V1 to V5):

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Net
     - Change
     - Shapes
   * - ``count_reset_n``
     - new, 16 pins
     - M2+ 37, M3+ 24, M4+ 1, V1+ 16, V2+ 39, V3+ 2
   * - ``count_reset``
     - new, 6 pins
     - M2+ 13, M3+ 9, V1+ 6, V2+ 17
   * - ``count_clear_n``, ``count_clear_request``, ``count_clear_slice_reg``
     - new, inside the group
     - M2+ 5, M3+ 1, V1+ 6, V2+ 2
   * - ``net2941``, ``net2947``
     - lost the 19 reset pins
     - removed only: M2- 18, M3- 11, M4- 5, M5- 1, V1- 19, V2- 14, V3- 7, V4- 1
   * - ``_08503_``, ``_08504_``, ``_08505_``, ``net3389``
     - gained a spare gate's input
     - branches on M2 to M6 (``_08505_`` joins its tree on M6, ``net3389`` on
       M5)
   * - ``spare_8_low``
     - the tie net, lost five gates' inputs
     - trimmed and partly routed again on M2 to M4
   * - ``_12795_``, ``_12807_``, ``_12825_``
     - moved by the router to make way
     - M2 to M4, pins unchanged

That is 15 nets, and shapes on every layer from V1 to M6 changed. Four other
routing attempts were tried on the same database and not kept:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Attempt
     - Outcome
   * - every changed net held to M2 and M3
     - the nets that existed were routed again whole and lost their M4 to M6
       wires; layers M2 to M6 still changed
   * - wires of the changed nets destroyed and routed again on M2 and M3
     - the same, 14 nets
   * - the design's top layer lowered to M5 for the session
     - 7,864 nets routed again, 19,181 router violations, hold -0.1 ps
   * - global-route capacity of M4 to M6 taken away (1.0 and 0.95)
     - no change from the route kept
   * - spare groups 0, 9 and 16 in place of 8
     - 15 nets each, every one reaching M5 or M6 through a branch

The trim of ``net2941`` and the branches of the request nets follow the
layers of the wires that they join, and the router offers no way to hold the
rest of a net while it adds a branch. A mask ECO of this layout would
therefore change every metal and via mask from V1 to M6, and the slice's
[frozen] table holds no metal layer. The base layers, placement, pins, pin
order, outline and clock tree are held.

Figures before and after
------------------------

The stage times the database with the release's parasitics, then its own
extraction (``reports/eco.txt``). The sign-off figures are the whole runs of
``rack_slice`` in make-signoff-clean-1.2 and of ``rack_slice.eco`` here.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 1.2
     - ECO
   * - worst setup slack at SS, stage extraction (into the count)
     - +53.4 ps
     - +52.6 ps
   * - worst hold slack at FF, stage extraction
     - +5.9 ps
     - +5.9 ps
   * - hold into the count at FF, stage extraction
     - +42.0 ps
     - +42.1 ps
   * - the clear's path, setup at SS and hold at FF
     - none
     - +396.9 ps, +82.5 ps
   * - sign-off setup at SS, hold at FF
     - +57.9 ps, +6.0 ps
     - +59.4 ps, +6.0 ps
   * - power at TT on the workload
     - 72.65 mW
     - 72.65 mW
   * - static IR drop, VDD and VSS
     - 0.53%, 0.59%
     - 0.53%, 0.59%
   * - wire length
     - 391,311 um
     - 391,364 um
   * - cells added, removed, resized, moved (frozen)
     - none
     - 0, 0, 0, 0 (15 nets rerouted)
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The slowest path into the count is its increment from a dropped ACK, which
is the slice's worst path in both, and the ECO's wiring costs it 0.8 ps at
the stage's extraction. Sign-off's worst setup slack rose from +57.9 to
+59.4 ps.

Sign-off of the ECO
-------------------

``signoff run signoff/rack_slice.eco.toml --record`` (through ``make
signoff-eco-slice``) ended in SIGNOFF PASS with 29 checks passed, among them
frozen, equiv (the ECO's netlist against the patched synthesis), rtl (against
the patched RTL) and the goals of no cell change. The top's run
(``rack_top.eco``) passed 28 checks and failed two: its frozen check cannot
run, because it refuses a start equal to the final layout byte for byte
(``frozen.start is the final layout itself``), and the ECO keeps the top's
DEF as release 1.2's; the four goals on cell changes read figures that only
that check measures. The command cannot read the router's database either
(``incompatible database schema revision 0.139 > 0.129``), so no other form
of the start serves. Both items stand in signoff/pending as tool rows, and
the own check ``top-eco-frozen`` holds the top's database, DEF, netlist and
SPEF to release 1.2's byte for byte (its bad case is a DEF with one cell
moved). Every other figure of the top's report is that of release 1.2.

All 13 own checks passed on the layouts of the ECO, and ``make handoff``
wrote its 29 files.

What was not checked
--------------------

- No metal layer of the slice is held by the [frozen] table (see above).
- The DRC check samples 45 of the slice's 221 windows in each draw. The
  default draw and seeds 2 to 5 passed on this layout (run
  make-signoff-clean-1.3), and whether any draw took the windows of the
  change was not read.
- The same-cycle cases show that the inputs landed in the clear's cycle by
  reads issued like the write, not by a look at the slice's signals; two
  orderings (first-cycle inputs after a reset, data long after a reset) rest
  on latency. In release 1.3 an AXI reset cutting a write of ``MALFORMED``
  had no test of its own; release 1.3.1 adds them (above).
- The AXI-reset cases run with no other slice access outstanding, where the
  interface fixes the outcome. A write taken behind the late response of an
  earlier access may or may not be applied, and no case cuts such a write.
- A cut write of ``MALFORMED`` is answered by its slice within a few
  ``clk_axil`` edges, before the first access after the reset can be sent,
  so in the cut cases that access never has to wait for a late response: a
  copy whose port sends a slice access while a response is still due passed
  all of them. The wait is exercised by the write after the short reset,
  whose cut read waits behind walks, and by the run ``axil_reset``; both
  fail on that copy.
- The gate-level runs of the scan shift, reset and idle-power checks are at
  zero delay, as before.

Release 1.3.1: the top's configuration
--------------------------------------

The runs above are kept as they were made. In release 1.3.1 the top's ECO
configuration lost its [frozen] table and its four goals on cell changes,
and both rows left signoff/pending: the ECO edits nothing of the top's own
layout, so a frozen comparison and goals on cell changes have nothing to
judge at that level, and the slice's configuration is the ECO's own, with
both. The own check ``top-eco-frozen`` still holds the top's database, DEF,
netlist and SPEF to release 1.2's. Before the table was taken out, the frozen
check was run once more with the sign-off command of this machine (signoff
1.6d, ``--only frozen`` on the release 1.3 configuration and the ECO's
layouts of this build): it still stops with ``frozen.start is the final
layout itself``. The release run of 1.3.1 is in runs/release-1.3.1.rst.
