make signoff from a clean checkout for release 1.3.1
====================================================

Commit 152c83f was cloned into a new folder under /work, with ``build``
linked to an empty folder under /var/cache, and one command was run from
start to end, followed by ``make handoff`` in the same checkout:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FULL_JOBS=8 SIGNOFF_FLAGS=--release
   make handoff THREADS=8

Both levels' whole runs take the release bars, under which nothing may be
open; signoff/pending is empty. The run started at 16:10:19 and ended at
17:33:20 on 2026-12-22 (83.0 minutes) and exited with 0. ``make handoff``
then wrote its 29 files and manifest (exit 0). The top's run took 3,139 s,
against 1,875 s in release 1.3, most of it in DRC (3,118 s from the run's
start), with the own checks beside it and, at its start, one run of the
frozen check alone on another build (runs/eco-malformed-clear.rst).

The layouts (release 1.2's, then the ECO and the top's GDS merged again with
its slice) took 431 s.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - layouts (both levels to GDS, the slice's views, the ECO and its views,
       the top's GDS merged again)
     - passed
     - 431 s
   * - signoff-eco-slice (feed points compared, then the whole run)
     - SIGNOFF PASS rack_slice.eco: 30 passed; not applicable: antenna,
       rebuilt, levels, faults
     - 1,411 s
   * - signoff-eco-top (supply sources compared, then the whole run)
     - SIGNOFF PASS rack_top.eco: 30 passed; not applicable: frozen,
       antenna, rebuilt, faults
     - 3,139 s

Both reports say ``"release": true`` and ``"version": "1.6d"``, and each
record check compares 24 figures with runs/signoff.csv. The top's frozen
check is not applicable because its configuration has no [frozen] table
(release 1.3.1); its goals are the locked ACK rate (314.9 Mpps, at least
298) and die area (226,800 um2, at most 227,500). The levels check reads the
slice's report of this run (PASS).

Own checks
----------

All 15 targets passed, side by side with the whole runs:

::

   PASS bump-sources-bad (0 s)
   PASS flat-timing (42 s)
   PASS flat-timing-bad (46 s)
   PASS handoff-check (78 s)
   PASS handoff-check-bad (15 s)
   PASS scan-shift (38 s)
   PASS scan-shift-bad (42 s)
   PASS reset-xcheck (2 s)
   PASS reset-xcheck-bad (3 s)
   PASS check-layout (14 s)
   PASS check-layout-bad (2 s)
   PASS idle-power (460 s)
   PASS idle-power-bad (302 s)
   PASS top-eco-frozen (3 s)
   PASS top-eco-frozen-bad (2 s)
   15 passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slice (rack_slice.eco)
     - Top (rack_top.eco)
   * - setup at SS, hold at FF
     - +59.4 ps, +6.0 ps
     - +10.2 ps, +14.4 ps
   * - power at TT on the workload
     - 72.65 mW
     - 591.08 mW
   * - static IR drop
     - VDD 0.53%, VSS 0.59% (at most 0.7)
     - VDD 0.20%, VSS 0.22%, PLL pair 0.78% (at most 1.3)
   * - cells (synthesized, placed)
     - 33,509, 41,127
     - 15,730, 34,423
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 15
     - no [frozen] table; top-eco-frozen passed
   * - DRC (default draw)
     - 0 violations, 45 of 221 windows
     - 0 violations, 460 of 2,296 windows
   * - coverage, lines and branches
     - 100% (710 of 710), 100% (273 of 273)
     - 99.81% (1,031 of 1,033), 99.75% (405 of 406)
   * - mutants, all and control
     - 29 of 30, 18 of 20 (1 more proved equivalent)
     - 26 of 30, 20 of 20
   * - bench, sum of the twelve runs; longest run
     - 30.9 s; ``malformed_clear`` 7.9 s
     - 29.2 s; ``malformed_clear`` 6.5 s

Mutants and coverage ran again with the bench of release 1.3.1 and gave the
percentages of release 1.3 at both levels. The survivors are the mutations
that runs/bench-mutants.rst explains: at the slice mutant 3 (compare lane 5)
and control mutants 91 and 101; at the top slice 7's configuration request
in the root clock enable (8), ``holds_slice[3]`` of the ACK intake (13 here,
14 there), the reset term of slice 0's ``wake`` (21) and the divider's
``rise_next`` (27). The new AXI-reset cases catch none of them. At the top
the uncovered points are lines 60 and 61 of ``rack_reg_port`` and the
branch at line 60.

The run ``malformed_clear`` at the top printed:

::

   AXI resets cut 15 MALFORMED writes, 7 of them after the port had taken the address and data
   MALFORMED write of slice 7 in the first cycle after a long AXI reset: count 4 before, 0 afterwards, taken 14 and answered 32 core cycles after rst_axil_n rose
   MALFORMED write of slice 6 in the first cycle after a short AXI reset: count 3 before, 0 afterwards, taken 14 and answered 38 core cycles after rst_axil_n rose
   SUMMARY malformed_clear: 83293 ACKs, 48564 appends, 4 rewrites, 4 loss reports checked, 144 register reads checked, most histories 5

The own checks read the same figures as in release 1.3: flat timing +1.3 ps
setup at SS, +11.8 ps on the thinnest input path, hold +5.9 ps at FF in
both modes, a ``clk_core`` lead of 279.4 ps at SS, 51.0 ps of skew
across slices, a PLL load of 4.12 fF and a reference transition of 19.6 ps
at SS; an idle power of 2.69% of full load (1.006 mW against 37.43 mW); 8
scan chains holding all 77,795 scan cells; SLVT 7.77% of 363,439 cells; the
slice at 49.03% utilization by its floorplanned netlist (56.50% routed).

Hand-off
--------

``make handoff`` wrote 29 files and ``MANIFEST.txt`` (587 MB); the manifest
names commit 152c83f and a clean tree, and its own sha256 begins c5a85f0e.
Against release 1.3's manifest (runs/release-1.3.rst), 28 of the 29
checksums are equal. The one that differs is the top's GDS
(``gds/rack_top.gds``, 1fcf08e5... against d46eb769...). Every stream run
writes its date into the GDS's 393 library and structure headers, all of
them the same date here. ``scripts/gds_date_match.py`` sets those dates to
each second of release 1.3's layout stage in turn (2026-12-22, 04:17:28 to
04:22:30) and at 04:22:16 the file's sha256 equals release 1.3's: the top's
GDS is release 1.3's byte for byte apart from the date it was streamed. The
script finds no match on a copy with one coordinate changed by one unit.
