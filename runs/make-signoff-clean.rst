make signoff from a clean checkout
==================================

Commit 6e89f35 was cloned into a new folder, with ``build`` linked to an
empty folder under /var/cache, and one command was run from start to end:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FULL_JOBS=8 SIGNOFF_FLAGS=--release

It started at 12:47 and ended at 15:28 with exit code 0 (161.0 minutes).
``--release`` applies the release bars to both whole runs, so the same run is
the release run of release 1.0 (runs/release-1.0.rst). The machine also
carried the end of run closure-layouts for the first 20 minutes and CI (run
ci-clean-checkout) from 13:36 to 14:05.

Both levels were built to GDS in about 12 minutes. The final DEF, netlist
and SPEF of both levels and the slice's abstract and three Liberty views
equal those of run closure-layouts byte for byte, and both GDS files equal
theirs record by record with the header dates left out
(scripts/gds_compare.py).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - layouts (both levels to GDS, the slice's views)
     - passed
     - 741 s
   * - signoff-full-slice (feed points compared, then the whole run)
     - SIGNOFF PASS rack_slice: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults
     - 2,849 s
   * - signoff-full-top (supply sources compared, then the whole run)
     - SIGNOFF PASS rack_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults
     - 6,071 s

Both reports say ``"release": true``. The top's DRC over the merged GDS took
6,025 s of its run.

Own checks
----------

All 13 targets passed, side by side with the whole runs:

::

   PASS bump-sources-bad (0 s)
   PASS flat-timing (97 s)
   PASS flat-timing-bad (93 s)
   PASS handoff-check (95 s)
   PASS handoff-check-bad (32 s)
   PASS scan-shift (77 s)
   PASS scan-shift-bad (73 s)
   PASS reset-xcheck (4 s)
   PASS reset-xcheck-bad (5 s)
   PASS check-layout (27 s)
   PASS check-layout-bad (2 s)
   PASS idle-power (943 s)
   PASS idle-power-bad (630 s)
   13 passed, 0 failed

Figures
-------

The README's table of targets gives this run's figures. From the reports:

Slice (``build/signoff/rack_slice.txt``):

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 72 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  structure    6 of 6 items passed, 90 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  electrical   13 of 13 items passed, 339 s
   PASS  parasitics   3 of 3 items passed, 339 s
   PASS  slack        39 of 39 items passed, 342 s
   PASS  corners      11 of 11 items passed, 342 s
   PASS  crossings    3 of 3 items passed, 351 s
   PASS  lvs          7 of 7 items passed, 362 s
   PASS  grid         7 of 7 items passed, 490 s
   PASS  rtl          6 of 6 items passed, 699 s
   PASS  coverage     3 of 3 items passed, 795 s
   PASS  macros       11 of 11 items passed, 922 s
   PASS  routing      6 of 6 items passed, 1283 s
   PASS  exceptions   3 of 3 items passed, 1745 s
   PASS  clocks       10 of 10 items passed, 1745 s
   PASS  constrained  19 of 19 items passed, 1745 s
   PASS  sdc          20 of 20 items passed, 1746 s
   PASS  bench        15 of 15 items passed, 1808 s
   PASS  drc          3 of 3 items passed, 1998 s
   PASS  gatesim      24 of 24 items passed, 2203 s
   PASS  mutants      2 of 2 items passed, 2556 s
   PASS  power        3 of 3 items passed, 2699 s
   PASS  ir           2 of 2 items passed, 2830 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rack_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top (``build/signoff/rack_top.txt``):

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 122 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          6 of 6 items passed, 212 s
   PASS  bench        15 of 15 items passed, 571 s
   PASS  crossings    6 of 6 items passed, 888 s
   PASS  coverage     3 of 3 items passed, 1045 s
   PASS  parasitics   3 of 3 items passed, 1057 s
   PASS  electrical   13 of 13 items passed, 1058 s
   PASS  slack        45 of 45 items passed, 1064 s
   PASS  placement    4 of 4 items passed, 1066 s
   PASS  corners      11 of 11 items passed, 1068 s
   PASS  gatesim      24 of 24 items passed, 1082 s
   PASS  grid         11 of 11 items passed, 1182 s
   PASS  macros       11 of 11 items passed, 1393 s
   PASS  power        3 of 3 items passed, 1405 s
   PASS  lvs          7 of 7 items passed, 1458 s
   PASS  exceptions   3 of 3 items passed, 1544 s
   PASS  constrained  19 of 19 items passed, 1545 s
   PASS  clocks       13 of 13 items passed, 1545 s
   PASS  sdc          20 of 20 items passed, 1546 s
   PASS  routing      6 of 6 items passed, 2845 s
   PASS  mutants      2 of 2 items passed, 3234 s
   PASS  ir           4 of 4 items passed, 3911 s
   PASS  drc          3 of 3 items passed, 6025 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rack_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Main figures (``report.json``): slice setup +57.9 ps and hold +6.0 ps,
72.65 mW, IR 0.53% VDD and 0.59% VSS, mutants 29 of 30 and 18 of 20,
coverage 100% / 100%; top setup +10.2 ps and hold +14.4 ps on its own
registers, 591.08 mW with each slice at its own power, IR 0.20% VDD, 0.22%
VSS and 0.44% on the PLL pair, mutants 26 of 30 and 20 of 20, coverage
99.81% / 99.75%, DRC 0.

Not judged by these runs: flat timing across both levels, which the
project's flat-timing check covers (+1.3 ps setup at SS, +5.9 ps hold at FF),
and everything the sign-off command lists as not judged in its help for
each check.
