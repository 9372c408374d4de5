make signoff from a clean checkout for release 1.2
==================================================

Commit afcc00e, which gives the PLL supply pins and straps as fingers
(runs/drc-review.rst), was cloned into a new folder, with ``build`` linked to
an empty folder under /var/cache, and one command was run from start to end,
followed by ``make handoff`` in the same checkout:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FULL_JOBS=8 SIGNOFF_FLAGS=--release
   make handoff THREADS=8

It started at 21:02:23 and ended at 21:59:40 with exit code 0 (57.3
minutes); ``make handoff`` then took seconds, since the hand-off check had
already built every view. From 21:07 on, the DRC check of the top ran beside
it on an identical layout with other seeds (``-j 6``, run drc-review), so
this run is slower than make-signoff-clean-1.1 (42.3 minutes on an idle
machine). ``--release`` applies the release bars to both whole runs, so the
same run is the release run of release 1.2 (runs/release-1.2.rst).

A first clean clone of the same commit, made an hour earlier in a folder
where the locked limits are not at the path that the sign-off command
compares, also passed at both levels with 13 of 13 own checks (62 minutes),
but its ``lock`` check was not applicable there. It is not the release run;
its layouts served the DRC review, and they equal this run's: the final DEF,
netlist and SPEF of both levels and the slice's abstract and three Liberty
views byte for byte, and both GDS files record by record with the header
dates left out (``scripts/gds_compare.py``: 21,253,748 records in the top,
8,595,958 in the slice).

Both levels were built to GDS in 272 s. The slice's layout and views are
those of release 1.1 (its GDS has the same record count, its SPEF in the
hand-off folder the same checksum, and every figure of
its report is the same). The top differs from release 1.1 in the PLL straps
and pins: 21,253,748 GDS records against 21,253,426.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - layouts (both levels to GDS, the slice's views)
     - passed
     - 272 s
   * - signoff-full-slice (feed points compared, then the whole run)
     - SIGNOFF PASS rack_slice: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults
     - 1,141 s
   * - signoff-full-top (supply sources compared, then the whole run)
     - SIGNOFF PASS rack_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults
     - 2,024 s

Both reports say ``"release": true``.

Own checks
----------

All 13 targets passed, side by side with the whole runs:

::

   PASS bump-sources-bad (0 s)
   PASS flat-timing (29 s)
   PASS flat-timing-bad (31 s)
   PASS handoff-check (52 s)
   PASS handoff-check-bad (11 s)
   PASS scan-shift (20 s)
   PASS scan-shift-bad (22 s)
   PASS reset-xcheck (2 s)
   PASS reset-xcheck-bad (1 s)
   PASS check-layout (11 s)
   PASS check-layout-bad (2 s)
   PASS idle-power (310 s)
   PASS idle-power-bad (199 s)
   13 passed, 0 failed

``handoff-check`` holds 114 results, each passing, as in release 1.1.

Figures
-------

The README's table of targets gives this run's figures. From the top's
report (``build/signoff/rack_top.txt``):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  design       14 of 14 items passed, 37 s
   PASS  crossings    6 of 6 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  rtl          6 of 6 items passed, 133 s
   PASS  bench        15 of 15 items passed, 138 s
   PASS  placement    4 of 4 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 263 s
   PASS  grid         11 of 11 items passed, 317 s
   PASS  parasitics   3 of 3 items passed, 366 s
   PASS  electrical   13 of 13 items passed, 366 s
   PASS  slack        45 of 45 items passed, 368 s
   PASS  corners      11 of 11 items passed, 369 s
   PASS  macros       11 of 11 items passed, 369 s
   PASS  gatesim      24 of 24 items passed, 392 s
   PASS  lvs          7 of 7 items passed, 447 s
   PASS  power        3 of 3 items passed, 452 s
   PASS  exceptions   3 of 3 items passed, 583 s
   PASS  constrained  19 of 19 items passed, 584 s
   PASS  clocks       13 of 13 items passed, 584 s
   PASS  sdc          20 of 20 items passed, 584 s
   PASS  routing      6 of 6 items passed, 885 s
   PASS  mutants      2 of 2 items passed, 1286 s
   PASS  ir           4 of 4 items passed, 1342 s
   PASS  drc          3 of 3 items passed, 2007 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rack_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's static drop (``ir`` items):

::

   drop/VDD     0.20357 % (at most 1.3), 1.43 mV at u_slice_6 (91.345, 493.569)
   drop/VDDPLL  0.78429 % (at most 1.3), 5.49 mV at u_clocking.u_pll (190.604, 518.708)
   drop/VSS     0.21986 % (at most 1.3), 1.54 mV at u_slice_6 (91.344, 493.185)
   drop/VSSPLL  0.78429 % (at most 1.3), 5.49 mV at u_clocking.u_pll (214.604, 518.708)

Main figures (``report.json``): slice setup +57.9 ps and hold +6.0 ps,
72.65 mW, IR 0.59% (worst rail), mutants 29 of 30 and 18 of 20, coverage
100% / 100%, 41,127 placed cells at 56.50%; top setup +10.2 ps and hold
+14.4 ps on its own registers, 591.07 mW with each slice at its own power,
IR 0.78% on the PLL pair (0.44% in release 1.1 with solid straps), 0.20% VDD
and 0.22% VSS, mutants 26 of 30 and 20 of 20, coverage 99.81% / 99.75%,
34,423 placed cells, DRC 0 at both levels. The bench took 16.1 s at each
level, on the loaded machine.

Flat timing (``build/flat/summary.txt``): setup +1.3 ps at SS, hold +5.9 ps
at FF, port paths +11.8 ps (input, late) at SS, shift removal +114.9 ps at
FF, ``clk_core`` lead 279.4 / 199.5 / 153.5 ps at SS / TT / FF (279.3 ps at SS
in release 1.1), skew across slices 51.0 ps at SS, PLL load 4.12 fF at SS
and 4.59 fF at FF, PLL reference transition 19.6 ps at SS. Idle power 2.69%
(1.006 mW against 37.43 mW).

Not judged by these runs: everything the sign-off command lists as not
judged in its help for each check, and the notes in its reports (for
example DRC on 45 of the slice's 221 windows and 460 of the top's 2,296).
