make signoff from a clean checkout for release 1.3
==================================================

Commit adc666c, which holds the MALFORMED clear ECO (run eco-malformed-clear),
was cloned into a new folder under /work, with ``build`` linked to an empty
folder under /var/cache, and one command was run from start to end, followed
by ``make handoff`` in the same checkout:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FULL_JOBS=8 SIGNOFF_SLICE_FLAGS=--release
   make handoff THREADS=8

The slice's whole run takes the release bars. The top's does not, because
two of its items stand in signoff/pending as tool rows, and the release bars
fail any open item. It started at 04:17:28 and ended at 05:12:42 (55.2
minutes). ``make signoff`` exited with an error, because the top's run ends
in SIGNOFF OPEN and the target passes only on SIGNOFF PASS. ``make handoff``
then took seconds and wrote its 29 files and manifest (exit 0). From 04:25
on, four extra DRC draws of the slice's ECO ran beside it (``-j 4``, one
after another).

The layouts (release 1.2's, then the ECO and the top's GDS merged again with
its slice) took 295 s. The ECO's final DEF, netlist, SPEF, abstract and
Liberty of the slice, its stage report and the top's DEF equal byte for byte
those of run eco-malformed-clear, which was made on the build of release 1.2.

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
     - 295 s
   * - signoff-eco-slice (feed points compared, then the whole run)
     - SIGNOFF PASS rack_slice.eco: 30 passed; not applicable: antenna,
       rebuilt, levels, faults
     - 1,142 s
   * - signoff-eco-top (supply sources compared, then the whole run)
     - SIGNOFF OPEN rack_top.eco (not signed off): 29 passed; open: frozen,
       goals; not applicable: antenna, rebuilt, faults
     - 1,875 s (the target fails on OPEN)

The slice's report says ``"release": true``, and its record check compares
24 figures with runs/signoff.csv. The top's two open items:

::

   OPEN  frozen       0 of 1 items passed, 22 s
   OPEN  goals        2 of 6 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ...

Its frozen check stops with ``frozen.start is the final layout itself``,
since the ECO keeps the top's DEF as release 1.2's, and the four goals on
cell changes read figures that only that check measures. The own check
top-eco-frozen stands in for both.

Own checks
----------

All 15 targets passed, side by side with the whole runs:

::

   PASS bump-sources-bad (0 s)
   PASS flat-timing (36 s)
   PASS flat-timing-bad (30 s)
   PASS handoff-check (47 s)
   PASS handoff-check-bad (8 s)
   PASS scan-shift (25 s)
   PASS scan-shift-bad (23 s)
   PASS reset-xcheck (2 s)
   PASS reset-xcheck-bad (1 s)
   PASS check-layout (10 s)
   PASS check-layout-bad (1 s)
   PASS idle-power (349 s)
   PASS idle-power-bad (194 s)
   PASS top-eco-frozen (1 s)
   PASS top-eco-frozen-bad (1 s)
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
   * - cells (synthesized, placed)
     - 33,509, 41,127
     - 15,730, 34,423
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 15
     - not measured (tool row)
   * - coverage, lines and branches
     - 100%, 100%
     - 99.81%, 99.75%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 26 of 30, 20 of 20

The own checks read the same figures as in release 1.2: flat timing +1.3 ps
setup at SS, +5.9 ps hold at FF in both modes, +11.8 ps on the thinnest port
path, +114.9 ps of shift removal at FF, a ``clk_core`` lead of 279.4, 199.5
and 153.5 ps at SS, TT and FF, 51.0 ps of skew across slices, a PLL load of
4.12 fF at SS and 4.59 fF at FF and a reference transition of 19.6 ps; an
idle power of 2.69% of full load; 8 scan chains holding all 77,795 scan
cells; SLVT 7.77% of 363,439 cells; the slice at 49.03% utilization by its
floorplanned netlist (56.50% routed).

DRC draws of the slice's ECO
----------------------------

The sign-off command's DRC check runs the deck on 45 of the slice's 221
windows in each draw. Besides the default draw of the whole run, seeds 2 to 5
ran on the identical layout of run eco-malformed-clear (``signoff run
signoff/rack_slice.eco.toml --only drc --seed N``). All four passed with no
violation (345 to 383 s each). Which windows they took was not read.
