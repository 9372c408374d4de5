make signoff from a clean checkout of 517f879
=============================================

Commit 517f879 (the standalone constraints of run resolved-constraints, with
their documents) was cloned into a new folder, with ``build`` linked to an
empty folder under /var/cache, and one command was run from start to end,
followed by ``make handoff`` in the same checkout:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FULL_JOBS=8 SIGNOFF_FLAGS=--release
   make handoff THREADS=8

It started at 17:08:29 and ended at 17:59:27 with exit code 0 (51.0
minutes); ``make handoff`` then took 2 s, since the sign-off run's hand-off
check had already built every view. The machine carried nothing else but
trial runs of the new slice budget check in another folder (4 threads,
about a minute in all) while the top's whole run went on. This build machine ran every step about
three times as fast as the one of run make-signoff-clean (161 minutes for the
same work), with the same tool versions and thread counts.

The build folder of release 1.0 no longer existed, so the layouts were not
compared byte for byte with release 1.0's. Every figure that both levels'
reports and the own checks give is the same as in run make-signoff-clean
(setup, hold, power, IR, cells, area, wire length, endpoints, mutants,
coverage, bench rates), and both ``record`` checks pass against the figures
of record.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - layouts (both levels to GDS, the slice's views)
     - passed
     - 253 s
   * - signoff-full-slice
     - SIGNOFF PASS rack_slice: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults
     - 1,158 s
   * - signoff-full-top
     - SIGNOFF PASS rack_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults
     - 1,647 s

Both reports say ``"release": true``. The own checks passed 13 of 13, with
flat timing +1.3 ps setup at SS, +5.9 ps hold at FF and +11.8 ps on the
thinnest port path, and the hand-off check within 0.05 ps of flat timing at
every mode and corner.

This run decided that the constraints of resolved-constraints rebuild and
sign off from a clean checkout. The slice budget files were not yet timed on
their own in it; run make-signoff-clean-1.1 repeats it on the commit that
adds that check.
