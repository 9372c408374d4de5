make signoff from a clean checkout for release 1.1
==================================================

Commit 46560ef, which adds the slice budget check to the hand-off check,
was cloned into a new folder, with ``build`` linked to an empty folder under
/var/cache, and one command was run from start to end, followed by ``make
handoff`` in the same checkout:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FULL_JOBS=8 SIGNOFF_FLAGS=--release
   make handoff THREADS=8

It started at 18:00:21 and ended at 18:42:39 with exit code 0 (42.3
minutes); ``make handoff`` then took 2 s, since the hand-off check had
already built every view. Nothing else ran on the machine. ``--release``
applies the release bars to both whole runs, so the same run is the release
run of release 1.1 (runs/release-1.1.rst).

Both levels were built to GDS in 229 s. The final DEF, netlist and SPEF of
both levels and the slice's abstract and three Liberty views equal those of
run make-signoff-clean-517f879 byte for byte, and both GDS files equal
theirs record by record with the header dates left out
(``scripts/gds_compare.py``: 8,595,958 records in the slice, 21,253,426 in
the top). Every figure of both reports equals that run's and release 1.0's,
apart from the bench's run time.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - layouts (both levels to GDS, the slice's views)
     - passed
     - 229 s
   * - signoff-full-slice (feed points compared, then the whole run)
     - SIGNOFF PASS rack_slice: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults
     - 845 s
   * - signoff-full-top (supply sources compared, then the whole run)
     - SIGNOFF PASS rack_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults
     - 1,464 s

Both reports say ``"release": true``.

Own checks
----------

All 13 targets passed, side by side with the whole runs:

::

   PASS bump-sources-bad (0 s)
   PASS flat-timing (28 s)
   PASS flat-timing-bad (24 s)
   PASS handoff-check (44 s)
   PASS handoff-check-bad (9 s)
   PASS scan-shift (18 s)
   PASS scan-shift-bad (15 s)
   PASS reset-xcheck (1 s)
   PASS reset-xcheck-bad (1 s)
   PASS check-layout (6 s)
   PASS check-layout-bad (1 s)
   PASS idle-power (239 s)
   PASS idle-power-bad (113 s)
   13 passed, 0 failed

``handoff-check`` now holds 114 results, each passing: the 54 of the block's
flat timing from the hand-off files, the 42 of the slice timed against its
budget files (within 0.005 ps of its own constraints in every mode and
corner), 15 of the trial top and 3 of the GDS. ``handoff-check-bad`` saw
each of its four cases fail for its reason:

::

   FAIL spef_copies func_ss 7 of 8 slice copies read, no SPEF for: u_slice_5
   FAIL annotation func_ss 42142 drivers with loads not annotated
   FAIL lef_pins ss 637 of 638 ports joined, missing: loss_valid
   FAIL input_min_slack_ps func_ss handoff -551.10 flat 60.7 difference -611.80
   FAIL output_max_slack_ps func_ss handoff -581.28 flat 76.4 difference -657.68
   FAIL input_min_slack_ps slice_func_ss budget -243.59 constraints 33.49 difference -277.07
   FAIL output_max_slack_ps slice_func_ss budget -101.54 constraints 190.49 difference -292.03

Figures
-------

The README's table of targets gives this run's figures. From the reports:

Slice (``build/signoff/rack_slice.txt``):

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  placement    4 of 4 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 77 s
   PASS  crossings    3 of 3 items passed, 84 s
   PASS  parasitics   3 of 3 items passed, 89 s
   PASS  electrical   13 of 13 items passed, 90 s
   PASS  slack        39 of 39 items passed, 95 s
   PASS  corners      11 of 11 items passed, 96 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  lvs          7 of 7 items passed, 111 s
   PASS  rtl          6 of 6 items passed, 173 s
   PASS  bench        15 of 15 items passed, 191 s
   PASS  routing      6 of 6 items passed, 304 s
   PASS  coverage     3 of 3 items passed, 349 s
   PASS  constrained  19 of 19 items passed, 405 s
   PASS  clocks       10 of 10 items passed, 405 s
   PASS  exceptions   3 of 3 items passed, 405 s
   PASS  sdc          20 of 20 items passed, 405 s
   PASS  macros       11 of 11 items passed, 545 s
   PASS  drc          3 of 3 items passed, 598 s
   PASS  gatesim      24 of 24 items passed, 755 s
   PASS  power        3 of 3 items passed, 767 s
   PASS  ir           2 of 2 items passed, 823 s
   PASS  mutants      2 of 2 items passed, 837 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rack_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top (``build/signoff/rack_top.txt``):

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  equiv        6 of 6 items passed, 40 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 62 s
   PASS  rtl          6 of 6 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  bench        15 of 15 items passed, 124 s
   PASS  crossings    6 of 6 items passed, 184 s
   PASS  placement    4 of 4 items passed, 201 s
   PASS  gatesim      24 of 24 items passed, 263 s
   PASS  parasitics   3 of 3 items passed, 267 s
   PASS  electrical   13 of 13 items passed, 268 s
   PASS  slack        45 of 45 items passed, 269 s
   PASS  power        3 of 3 items passed, 272 s
   PASS  corners      11 of 11 items passed, 272 s
   PASS  grid         11 of 11 items passed, 305 s
   PASS  lvs          7 of 7 items passed, 344 s
   PASS  clocks       13 of 13 items passed, 434 s
   PASS  constrained  19 of 19 items passed, 434 s
   PASS  exceptions   3 of 3 items passed, 434 s
   PASS  sdc          20 of 20 items passed, 434 s
   PASS  macros       11 of 11 items passed, 442 s
   PASS  routing      6 of 6 items passed, 596 s
   PASS  ir           4 of 4 items passed, 884 s
   PASS  mutants      2 of 2 items passed, 1107 s
   PASS  drc          3 of 3 items passed, 1450 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rack_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Main figures (``report.json``): slice setup +57.9 ps and hold +6.0 ps,
72.65 mW, IR 0.59% (worst rail), mutants 29 of 30 and 18 of 20, coverage
100% / 100%, 41,127 placed cells at 56.50%; top setup +10.2 ps and hold
+14.4 ps on its own registers, 591.08 mW with each slice at its own power,
IR 0.44% (worst rail, the PLL pair), mutants 26 of 30 and 20 of 20,
coverage 99.81% / 99.75%, 34,423 placed cells, DRC 0 at both levels. The
bench took 12.6 s at the slice and 12.9 s at the top.

Flat timing (``build/flat/summary.txt``): setup +1.3 ps at SS, hold +5.9 ps
at FF, port paths +11.8 ps (input, late) at SS, ``clk_core`` lead 279.3 /
199.5 / 153.5 ps at SS / TT / FF, skew across slices 51.0 ps, PLL load
4.12 fF at SS and 4.59 fF at FF, PLL reference transition 19.6 ps.

Not judged by these runs: everything the sign-off command lists as not
judged in its help for each check, and the notes in its reports (for
example DRC on 45 of the slice's 221 windows and 460 of the top's 2,296).
