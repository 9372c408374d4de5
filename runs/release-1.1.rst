Release 1.1
===========

Release 1.1 is commit ec21cdd, the last of the commits that record it (this
record, the run records and the README's release text). Its design,
constraints, flow, bench and sign-off configuration are those of commit
46560ef, and the commits in between change only documents and run records
(``git diff --stat 46560ef ec21cdd`` lists them).

What changed since release 1.0
------------------------------

Only the constraints handed to chip integration and the checks on them
(runs resolved-constraints and make-signoff-clean-1.1):

- the hand-off SDC and the slice budgets are written from each level's final
  layout, one file a mode and corner, with the reference register of the
  port budgets written out, so they stand alone (release 1.0 handed over
  the project's constraints, which source a helper file of the sign-off
  command);
- the project's flat timing counts the port budgets from the same register
  as the top's sign-off (the mean over the top level's registers, 657.8 ps
  at SS), and reports the worst slack of the port paths in both modes at
  every corner; the thinnest is +11.8 ps, on the append input at SS;
- the hand-off check compares those port-path slacks too, and times the
  slice alone against each budget file and against its own constraints,
  with a bad case for each.

The RTL, the layout flow and the sign-off configuration did not change: the
layouts of release 1.1 give every figure of release 1.0's reports.

Sign-off
--------

The release run is the run make-signoff-clean-1.1: a clean checkout of
46560ef and one ``make signoff THREADS=8 SIGNOFF_FULL_JOBS=8
SIGNOFF_FLAGS=--release`` from start to end (42.3 minutes), which builds both
levels to GDS, runs the sign-off command whole on each with the release
bars, and runs the project's own checks.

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
29 files and ``MANIFEST.txt`` into ``build/handoff/`` (587 MB): the GDS with
the eight slices merged and the PLL as an empty ``rack_pll``, the block's
abstract and the PLL's LEF, the block's Liberty at SS, TT and FF and the
PLL's three views, the flat netlist, SPEF per corner for the top and the
slice with each copy's instance path, the block's SDC and the slice's budget
SDC for func and shift at SS, TT and FF. The manifest names commit 46560ef
and a clean tree; its sha256 is abcf7de0... Its checksum lines, as
``scripts/handoff_manifest.py`` wrote them in that run (the GDS line changes
with the dates in the GDS header; every other file had the same checksum in
run make-signoff-clean-517f879):

::

   sha256 (sha256sum -c reads these lines from the folder)
   d33b9b2451f2710f0f44ecb93f5e6b5c509005c78c5cb82781e388cbecdde606  budgets/rack_slice.func.ff.sdc
   6633156622c2d49033ef9819c3b6a9567fd78b96fa7ea824cbb783e26f288a9e  budgets/rack_slice.func.ss.sdc
   a49fb789d14d23622da4a8a43eadcbb32a8c7fee49ffccc08410c74ee0c5ed36  budgets/rack_slice.func.tt.sdc
   10d5a39a8bf71046aeb362ae4c4f77b9e4cba5cf46d8d7b1681b8e70feceba1e  budgets/rack_slice.shift.ff.sdc
   cdf7e810f3853d9df208b900f4e4bb413ebb9ebbc18a34abfb4164e13ac2f5a4  budgets/rack_slice.shift.ss.sdc
   8b6d13f657bb54e5a55970937def5e25e7527715cc92d42e2d5a9c267a8d13ed  budgets/rack_slice.shift.tt.sdc
   bd26753be9ed80f5283380fa17a2cca29e6b1a2d9bac4b7f22a701327427b91f  gds/rack_top.gds
   fb1d80ea296fcea4327070685652115ce042ad098cd7267050de3386f5af170f  lef/rack_pll.lef
   b03e9c3a6ac83b09cc4d7bfb7df614b655debca53a94d89484a06c260515c7be  lef/rack_top.lef
   94c4f241fe185d625986a308b9c434a2010b184a5e57b3a330f460cdbccc55d0  lib/rack_pll_ff.lib
   d0e2c86bc87407c60bbb7b0b5e9b08b8159925b2cb3d012c095e77db5621d747  lib/rack_pll_ss.lib
   18fefa76ff8a6eb3e8b71b779e0d6d30c8792d3165c5f693bc87a17bde657daa  lib/rack_pll_tt.lib
   51a4dce50f12eed2b834aa952b5e39d1d3973ccb55d897f0deea3b22521446c3  lib/rack_top_ff.lib
   9a4c022e14a8a4becba03d4fdbb93865808b80ff6a8b4617a900cf3e38f4716c  lib/rack_top_ss.lib
   d8a807384b46ee36a3e6b7d52d462c11e4456f5a279f946639802324e0b70fde  lib/rack_top_tt.lib
   24e6932087272bd7b2a45e52ff71790d0791761a80f203126c8f4d7310c69289  netlist/rack_top.v
   4cc3d14e981134b119172c40ae5b65130d89c8cc9a4b56a78bf8d915c9805af5  sdc/rack_top.func.ff.sdc
   0106c79895fd12c4df92e2bf8d648bf2f31c4e3028b63c83e67fa02d063c33aa  sdc/rack_top.func.ss.sdc
   81e9fa624c8147aa93357cf00941cb254f6d58d2aaed7c07ede1c75d25d62fbf  sdc/rack_top.func.tt.sdc
   0240b0bacf2cbed39cf209b4c24c276798e7774fda0e47571611a3d94086cd73  sdc/rack_top.shift.ff.sdc
   17824022c1a047fc3c0313bcfedc539cd20c66bfbe8dc1dd96b3df147aaead78  sdc/rack_top.shift.ss.sdc
   3ba72842c25d4873431e343ba7a3f4b18598dd97cca0554bf99a48b9a09793b7  sdc/rack_top.shift.tt.sdc
   98412a6e6ef9fa5538aaaf09e7795655f8683cc390d01ca1effed3767fbf91d9  spef/rack_slice_ff.spef
   98412a6e6ef9fa5538aaaf09e7795655f8683cc390d01ca1effed3767fbf91d9  spef/rack_slice_ss.spef
   98412a6e6ef9fa5538aaaf09e7795655f8683cc390d01ca1effed3767fbf91d9  spef/rack_slice_tt.spef
   9fd352ab4b4719eb9cbd4f58bab0509ad7c7223b5daa234dc765b5650c0ade15  spef/rack_top_ff.spef
   9fd352ab4b4719eb9cbd4f58bab0509ad7c7223b5daa234dc765b5650c0ade15  spef/rack_top_ss.spef
   9fd352ab4b4719eb9cbd4f58bab0509ad7c7223b5daa234dc765b5650c0ade15  spef/rack_top_tt.spef
   5339fdf7a4f358974683beb7b3a3b5a28966a21fd7236b3fe5122df8c7c9f238  spef/spef_paths.txt
   

Open at release
---------------

Nothing is on the pending list, and no check was skipped or waived. These
weaknesses stand, each with its reason in the README and the records:

- the top's flat setup margin of +1.3 ps at SS on core-to-AXI paths, which
  carry the hold buffers that the AXI tree's later arrival needs at FF
  (closure-layouts.rst), and +11.8 ps on the append input at SS;
- hold margins of about +6 ps at FF;
- the block's Liberty without timing arcs, so chip timing of the ports uses
  the budgets or the netlist with its SPEF and SDC;
- four top mutants that no port can see, with the top exactly at the bar of
  26 of 30 (bench-mutants.rst);
- scan chains that cross domains without lockup latches, and gate-level
  checks at zero delay;
- the slice at 56.5% in an outline frozen for 53%, and the design at 363,439
  cells against the plan's 230,000.

Later finding
-------------

The layouts of this release break rule M7.W.2 of the kit's deck (M7 no wider
than 640 nm) at the PLL's two solid 6 um M7 supply straps and pins. The
release run's DRC check passed because its default draw of windows took none
over the straps; the draws of seeds 2 and 4 did and failed (run drc-review).
Release 1.2 mends it (runs/release-1.2.rst).
