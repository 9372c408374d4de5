Release 1.0
===========

Release 1.0 is commit 8395712, the commit that adds this record. Its
design, constraints, flow, bench and sign-off configuration are those of
commit 6e89f35, and the commits in between change only documents and run
records (``git diff --stat 6e89f35 8395712`` lists them).

Sign-off
--------

The release run is the run make-signoff-clean: a clean checkout of 6e89f35
and one ``make signoff THREADS=8 SIGNOFF_FULL_JOBS=8 SIGNOFF_FLAGS=--release``
from start to end, which builds both levels to GDS, runs the sign-off
command whole on each with the release bars, and runs the project's own
checks.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (``signoff run --release``)
   * - ``rack_slice``
     - SIGNOFF PASS, 29 checks passed, 5 not applicable (frozen, antenna,
       rebuilt, levels, faults)
   * - ``rack_top``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable (frozen, antenna,
       rebuilt, faults)

The project's own checks all passed on the same layouts: 13 of 13 targets,
the six checks (flat timing, hand-off views, scan shift, four-state reset,
layout and idle power) with their bad-input cases, and the bad-input case of
the supply-source generator.

Hand-off
--------

``make handoff`` ran in the same checkout after the sign-off run and wrote
21 files into ``build/handoff/`` (587 MB): the GDS with the eight slices
merged and the PLL as an empty ``rack_pll``, the block's abstract and the
PLL's LEF, the block's Liberty at SS, TT and FF and the PLL's three views, the
flat netlist, SPEF per corner for the top and the slice with each copy's
instance path, the func and shift SDC, the slice's SDC as its budgets, and
``MANIFEST.txt`` (sha256 3341a372...) with the commit, the state of the tree
(clean) and every file's checksum. ``make handoff-check`` had passed in the
sign-off run, with the flat timing of the hand-off files within 0.04 ps of
the project's flat timing at every corner.

Open at release
---------------

Nothing is on the pending list, and no check was skipped or waived. These
weaknesses stand, each with its reason in the README and the records:

- the top's flat setup margin of +1.3 ps at SS on core-to-AXI paths, which
  carry the hold buffers that the AXI tree's later arrival needs at FF
  (closure-layouts.rst);
- hold margins of about +6 ps at FF;
- the block's Liberty without timing arcs, and a hand-off SDC that sources
  the sign-off command's sdc.tcl;
- four top mutants that no port can see, with the top exactly at the bar of
  26 of 30 (bench-mutants.rst);
- the bench at about 30 s idle and up to 51 s under load, over the 40 s that
  the sign-off command notes;
- scan chains that cross domains without lockup latches, and gate-level
  checks at zero delay;
- the slice at 56.5% in an outline frozen for 53%, and the design at 363,439
  cells against the plan's 230,000.

Later finding
-------------

The layouts of this release break rule M7.W.2 of the kit's deck (M7 no wider
than 640 nm) at the PLL's two solid 6 um M7 supply straps and pins. The
release run's DRC check passed because its default draw of windows took none
over the straps; on the layouts of release 1.1, whose PLL straps and pins
are drawn as in this release, the draws of seeds 2 and 4 took them and
failed (run drc-review). Release 1.2 mends it (runs/release-1.2.rst).
