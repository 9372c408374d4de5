make signoff from a clean checkout for release 1.4
==================================================

Commit 132997a was cloned into a new folder under /work, with ``build``
linked to an empty folder under /var/cache, and one command was run from
start to end, followed by ``make handoff`` in the same checkout:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FULL_JOBS=8 SIGNOFF_FLAGS=--release
   make handoff THREADS=4

Both levels' whole runs take the release bars, under which nothing may be
open; signoff/pending is empty. The run started at 05:54:43 and ended at
07:23:01 on 2026-12-23 (88.3 minutes) and exited with 2 (make reports the top's failed run). The layouts of
both levels, from synthesis to the top's merged GDS, took 413 s. ``make
handoff``, run while the top's whole run was in its DRC, wrote its 29 files
and manifest in 2 s, since the own check handoff-check had built the views
already.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - layouts (both levels to GDS, the slice's views, the top's GDS)
     - passed
     - 413 s
   * - signoff-full-slice (feed points compared, then the whole run)
     - SIGNOFF PASS rack_slice: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults
     - 1,691 s
   * - signoff-full-top (supply sources compared, then the whole run)
     - SIGNOFF FAIL rack_top: 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
     - 3,194 s

Both reports say ``"release": true`` and ``"version": "1.6d"``, and each
record check compares its figures with runs/signoff.csv (24 at the slice,
24 at the top). The slice's goal is the locked die area (20,733 um2,
at most 20,800). The top's goals are the locked ACK rate (323.4 Mpps, at least 298) and die area (226,800 um2, at most 227,500). The levels check reads the slice's report of
this run (PASS).

Own checks
----------

All 13 targets passed, side by side with the whole runs:

::

   PASS bump-sources-bad (1 s)
   PASS flat-timing (53 s)
   PASS flat-timing-bad (44 s)
   PASS handoff-check (76 s)
   PASS handoff-check-bad (16 s)
   PASS scan-shift (42 s)
   PASS scan-shift-bad (45 s)
   PASS reset-xcheck (2 s)
   PASS reset-xcheck-bad (4 s)
   PASS check-layout (13 s)
   PASS check-layout-bad (2 s)
   PASS idle-power (612 s)
   PASS idle-power-bad (422 s)
   13 passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slice
     - Top
   * - setup at SS, hold at FF
     - +40.1 ps, +5.4 ps
     - +52.3 ps, +12.0 ps
   * - shift removal, worst corner
     - none timed
     - +39.4 ps at FF
   * - power at TT on the workload
     - 71.61 mW
     - 582.58 mW, each slice at its own run's 71.61 mW
   * - static IR drop
     - VDD 0.53%, VSS 0.58% (at most 0.7)
     - VDD 0.20%, VSS 0.22%, PLL pair 0.78% (at most 1.3)
   * - cells (synthesized, placed)
     - 33,713, 42,411
     - 15,708, 34,014
   * - DRC (default draw)
     - 0 violations, 45 of 221 windows
     - 0 violations, 460 of 2,296 windows
   * - coverage, lines and branches
     - 100% (717 of 717), 100% (276 of 276)
     - 99.81% (1,038 of 1,040), 99.76% (408 of 409)
   * - mutants, all and control
     - 29 of 30, 18 of 20 (1 more proved equivalent)
     - 25 of 30 (at least 26), 20 of 20
   * - bench, sum of the twelve runs; longest run
     - 34.7 s; ``malformed`` 8.3 s
     - 39.4 s; ``malformed`` 7.8 s

The slice's survivors are those of release 1.3.1: mutant 3 (compare lane 5)
and control mutants 91 and 102, the latter numbered 101 in
runs/bench-mutants.rst. At the top, mutants 9, 13, 21 and 27 are release
1.3.1's survivors 8, 13, 21 and 27, and mutant 5 is new:

::

   survivor 5 (all): rtl/rack_append_unit.sv:125: u_slice_6.u_append_unit.busy stuck at 1

Release 1.4 made ``busy`` cover the holding register as well as the queue
head, so that a held append keeps the root clock gate open, and the draw,
which comes from each expression's text, put a mutant there. Its only load
is the root gate's enable, and with the gate open every register of an idle
slice reloads what it holds, so the mutant changes no output. The command
proved it neither way: its proof log for the mutant is empty, under a 20 s
CPU limit. The miss stands in signoff/pending as ``rack_top:mutants:all``,
added after this run, so a later whole run without the release bars ends in
SIGNOFF OPEN. The draw was not changed, and no test was written for it,
since none at the ports can see a clock gate. At the top the uncovered
points are lines 60 and 61 of ``rack_reg_port`` and the branch at line 60,
as before.

The own checks read: flat timing +27.3 ps setup at SS (inside the slices,
from the ACK queue to the malformed count), +50.1 ps on the thinnest input
path, hold +6.0 ps at FF in both modes (a shift path of the append queue),
shift removal +40.9 ps at FF, a ``clk_core`` lead of 282.2 ps at SS, 40.0 ps
of skew across slices, a PLL load of 6.05 fF and a reference transition of
19.4 ps at SS; an idle power of 2.53% of full load (0.945 mW against 37.42
mW); 8 scan chains holding all 78,563 scan cells; SLVT 6.85% of 373,302
cells; the slice at 49.26% utilization by its floorplanned netlist (56.99%
routed).

Another mutant draw
-------------------

For a review, ``signoff run signoff/rack_top.toml --only mutants --seed 2``
ran on the same commit's RTL and bench (757 s). It caught 27 of 30 and 16 of
20 control mutants. Its survivors:

::

   survivor 11 (all): rtl/rack_clock_gate.sv:9: g_row[0].u_spine.g_loss[0].g_served.u_gate.test_enable stuck at 0 at pin SE of u_slice_2.u_loss_queue.g_entry[2].u_gate.u_icg
   survivor 18 (all): rtl/rack_config_unit.sv:43: the value after 'if (request_valid && !request_slice_reg) begin' inverted in 'waiting <= 1'b0;', in the logic of u_slice_1.u_config_unit.waiting
   survivor 27 (all): rtl/rack_clock_div.sv:31: u_slice_0.g_lane[0].u_lane.test_mode stuck at 0 in 'test_mode || !rst_n', in the logic of u_clocking.u_axil_div.fall_next
   survivor 91 (control): rtl/rack_sequencer.sv:78: 'append_holding && (append_conn == config_conn)' stuck at 0 in '!(append_holding && (append_conn == config_conn))', in the logic of u_slice_0.u_sequencer.con...
   survivor 93 (control): rtl/rack_reg_port.sv:309: the value after 'b_valid <= 1'b0;' stuck at 0, in the logic of u_reg_port.b_valid
   survivor 98 (control): rtl/rack_walk_control.sv:904: bit 34 of 'token[s]' stuck at 1 in 'busy || token[s].valid', in the logic of u_slice_6.u_walk_control.busy
   survivor 106 (control): rtl/rack_walk_control.sv:323: u_slice_0.u_walk_control.read_base[3] stuck at 1 in 'bank_read_enable[b] && (read_base[3] == b[3])', in the logic of u_slice_0.u_walk_control.bank_read_

The draw does not change the verdict, which is the default draw's. Control
survivor 91 lets a configuration access of a connection be taken while an
append of it waits in the holding register. The access commits some nine
cycles after it is taken, and a held append is written within one or two
unless walks hold its bank, so the outcome differs only where the held write
waits past the commit, which no case of the bench arranges. This is a gap of
the bench, listed in the README. The other survivors were not examined.

Another DRC draw
----------------

``signoff run signoff/rack_top.toml --only drc --seed 2`` ran on the
development build of the same commit's layouts, whose slice and top DEFs
are byte for byte the release run's and whose top GDS equals it apart from
its stream dates (``scripts/gds_compare.py``). It passed with 0 violations in
460 of the 2,296 windows (2,542 s, beside the release run).

Hand-off
--------

``make handoff`` wrote 29 files and ``MANIFEST.txt`` (587 MB); the manifest
names commit 132997a and a clean tree, and its own sha256 begins 48f7951a.
Both levels were built again, so the files were not compared with release
1.3.1's.
