make signoff from a clean checkout for release 1.4.1
====================================================

Release 1.4.1 is release 1.4's RTL and layouts with the register response
time case at the end of the bench's ``axil_reset`` run, and with the
documents corrected. Commit d0777d2 was cloned into a new folder under
/work, with ``build`` linked to an empty folder under /var/cache, and one
command was run from start to end, followed by ``make handoff`` in the same
checkout:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FULL_JOBS=8 SIGNOFF_FLAGS=--release
   make handoff THREADS=4

signoff/pending is empty and the whole runs take the release bars. The run
started at 08:44:05 and ended at 09:54:50 on 2026-12-23 (70.8 minutes) and
exited with 0. The layouts of both levels, from synthesis to the top's
merged GDS, took 321 s.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - layouts (both levels to GDS, the slice's views, the top's GDS)
     - passed
     - 321 s
   * - signoff-full-slice (feed points compared, then the whole run)
     - SIGNOFF PASS rack_slice: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults
     - 1,268 s
   * - signoff-full-top (supply sources compared, then the whole run)
     - SIGNOFF PASS rack_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults
     - 2,656 s

Both reports say ``"release": true`` and ``"version": "1.6d"``. The record
checks compare each level's figures with runs/signoff.csv and pass (24 of 24
at each level), so the figures of record are release 1.4's. The levels check
reads the slice's report of this run (PASS).

Own checks
----------

All 13 targets passed, side by side with the whole runs:

::

   PASS bump-sources-bad (0 s)
   PASS flat-timing (39 s)
   PASS flat-timing-bad (37 s)
   PASS handoff-check (67 s)
   PASS handoff-check-bad (13 s)
   PASS scan-shift (32 s)
   PASS scan-shift-bad (30 s)
   PASS reset-xcheck (2 s)
   PASS reset-xcheck-bad (2 s)
   PASS check-layout (12 s)
   PASS check-layout-bad (1 s)
   PASS idle-power (426 s)
   PASS idle-power-bad (254 s)
   13 passed, 0 failed

Figures
-------

The layouts are built from the same sources as release 1.4's. Both levels'
final DEFs equal those of run make-signoff-clean-1.4 byte for byte, and so do
the flat timing summary and the idle power figures (2.53% of load). The rows
below are those that the new case could move.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Slice
     - Top
     - Release 1.4 (slice, top)
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 26 of 30 (at least 26), 20 of 20
     - 29 / 18, 25 / 20
   * - coverage, lines and branches
     - 100%, 100%
     - 99.81%, 99.76%
     - the same
   * - power at TT on the workload
     - 71.61 mW
     - 582.58 mW
     - the same
   * - ACK rate, workload run
     - 323.4 Mpps
     - 323.4 Mpps
     - the same
   * - bench, sum of the twelve runs
     - 25.8 s
     - 26.5 s
     - 34.7 s, 39.4 s

Setup at SS and hold at FF are +40.1 and +5.4 ps in the slice and +52.3 and
+12.0 ps at the top, IR drop 0.58% in the slice and 0.78% at the top's PLL
pair, DRC 0 in the default draw of 45 and 460 windows. The bench sums are
lower than release 1.4's because the machine ran less beside them.

The top's survivors are 5, 9, 13 and 21 (runs/bench-mutants.rst). Mutant 27,
the divider's ``rise_next`` stuck at 1, is now caught in the ``axil_reset``
run. The slice's survivors are mutant 3 and control mutants 91 and 102, as in
release 1.4.

Hand-off
--------

``make handoff`` wrote 29 files and ``MANIFEST.txt`` (587 MB). The manifest
names commit d0777d2 and a clean tree, and its own sha256 begins 3ddd0f6d.

Another mutant draw
-------------------

``signoff run signoff/rack_top.toml --only mutants --seed 2 --out
build/mut-top-seed2 -j 8`` ran on the development tree after the release
run, with the same RTL and bench (847 s). It caught 27 of 30 and 16 of 20
control mutants, with the same survivors as on release 1.4's bench (11, 18
and 27, control 91, 93, 98 and 106; run make-signoff-clean-1.4). Its mutant
27 is the divider's ``fall_next`` in test mode, not the ``rise_next`` of the
default draw, and the new case does not reach it.

No DRC draw other than the default one was made on this release. The seed-2
DRC draw of release 1.4 ran on the same DEFs.
