Release 1.2
===========

Release 1.2 is commit 9fb18ce, the last of the commits that record it (this
record, the run records and the README's release text). Its design,
constraints, flow, bench and sign-off configuration are those of commit
afcc00e, and the commits in between change only documents and run records
(``git diff --stat afcc00e 9fb18ce`` lists them).

What changed since release 1.1
------------------------------

The PLL's supply pins and the top's PLL straps (run drc-review):

- releases 1.0 and 1.1 carry two violations of rule M7.W.2 (M7 no wider
  than 640 nm across its run): the solid 6 um M7 straps of ``VDDPLL`` and
  ``VSSPLL`` from the PLL to its bumps, and the PLL abstract's 6 um pins.
  The whole runs' DRC check samples the die's windows, and its default draw
  took none over the straps; seeds 2 and 4 did;
- the PLL abstract now gives each supply pin as eight M7 fingers of
  0.608 um across the same 6 um, the top continues each finger with its own
  wire to the bump under an M7 obstruction, the bump pin has a shape on each
  finger, and the generated supply-source list puts the bump's points on
  every finger;
- the PLL pair's static drop rose from 0.44% to 0.78% (limit 1.3%); the
  ``clk_core`` lead at SS from 279.3 to 279.4 ps, from the routing next to
  the straps. Every other figure of both reports and of flat timing is that
  of release 1.1.

The RTL, the slice's layout and views, the constraints and the sign-off
configuration did not change.

Sign-off
--------

The release run is the run make-signoff-clean-1.2: a clean checkout of
afcc00e and one ``make signoff THREADS=8 SIGNOFF_FULL_JOBS=8
SIGNOFF_FLAGS=--release`` from start to end (57.3 minutes, with DRC review
runs beside it), which builds both levels to GDS, runs the sign-off command
whole on each with the release bars, and runs the project's own checks.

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
the supply-source generator. The top's DRC check passed again with seeds 2
to 9 on the same layouts (run drc-review), among them the draws that found
the violations in release 1.1.

Hand-off
--------

``make handoff`` ran in the same checkout after the sign-off run and wrote
29 files and ``MANIFEST.txt`` into ``build/handoff/`` (587 MB), the same set
of views as release 1.1. The manifest names commit afcc00e and a clean tree;
its sha256 is 5028a13e... Against release 1.1, the top's GDS, abstract,
netlist and SPEF, the PLL's LEF and the func SDC at SS changed (that SDC
gives the mean register arrival at SS as 657.7 ps, where release 1.1's record
gives 657.8 ps; its other lines were not compared); the block's three Liberty views, the slice's SPEF and budget files and
the other SDCs have the checksums of release 1.1. Its checksum lines, as
``scripts/handoff_manifest.py`` wrote them in that run:

::

   sha256 (sha256sum -c reads these lines from the folder)
   d33b9b2451f2710f0f44ecb93f5e6b5c509005c78c5cb82781e388cbecdde606  budgets/rack_slice.func.ff.sdc
   6633156622c2d49033ef9819c3b6a9567fd78b96fa7ea824cbb783e26f288a9e  budgets/rack_slice.func.ss.sdc
   a49fb789d14d23622da4a8a43eadcbb32a8c7fee49ffccc08410c74ee0c5ed36  budgets/rack_slice.func.tt.sdc
   10d5a39a8bf71046aeb362ae4c4f77b9e4cba5cf46d8d7b1681b8e70feceba1e  budgets/rack_slice.shift.ff.sdc
   cdf7e810f3853d9df208b900f4e4bb413ebb9ebbc18a34abfb4164e13ac2f5a4  budgets/rack_slice.shift.ss.sdc
   8b6d13f657bb54e5a55970937def5e25e7527715cc92d42e2d5a9c267a8d13ed  budgets/rack_slice.shift.tt.sdc
   98105bd9ba99d7a2cefa210e1bf875024796e356e8a4cfe2901955c7d7a7d503  gds/rack_top.gds
   b483b765b07e4b4e49d421eec710505ec32072e2f197c86d8165efffc83c9456  lef/rack_pll.lef
   2adda772161c64154cb50c337524b067c8bebbd06ca77ddc90e64d721fbb5975  lef/rack_top.lef
   94c4f241fe185d625986a308b9c434a2010b184a5e57b3a330f460cdbccc55d0  lib/rack_pll_ff.lib
   d0e2c86bc87407c60bbb7b0b5e9b08b8159925b2cb3d012c095e77db5621d747  lib/rack_pll_ss.lib
   18fefa76ff8a6eb3e8b71b779e0d6d30c8792d3165c5f693bc87a17bde657daa  lib/rack_pll_tt.lib
   51a4dce50f12eed2b834aa952b5e39d1d3973ccb55d897f0deea3b22521446c3  lib/rack_top_ff.lib
   9a4c022e14a8a4becba03d4fdbb93865808b80ff6a8b4617a900cf3e38f4716c  lib/rack_top_ss.lib
   d8a807384b46ee36a3e6b7d52d462c11e4456f5a279f946639802324e0b70fde  lib/rack_top_tt.lib
   ae74ada2894711ef9639118a7ed7d51f615e0098323e797897ee631ef13186be  netlist/rack_top.v
   4cc3d14e981134b119172c40ae5b65130d89c8cc9a4b56a78bf8d915c9805af5  sdc/rack_top.func.ff.sdc
   f34a5712851f4a38dbfb969d3353252222c529ae7c65ee2c523438795c5b75a8  sdc/rack_top.func.ss.sdc
   81e9fa624c8147aa93357cf00941cb254f6d58d2aaed7c07ede1c75d25d62fbf  sdc/rack_top.func.tt.sdc
   0240b0bacf2cbed39cf209b4c24c276798e7774fda0e47571611a3d94086cd73  sdc/rack_top.shift.ff.sdc
   17824022c1a047fc3c0313bcfedc539cd20c66bfbe8dc1dd96b3df147aaead78  sdc/rack_top.shift.ss.sdc
   3ba72842c25d4873431e343ba7a3f4b18598dd97cca0554bf99a48b9a09793b7  sdc/rack_top.shift.tt.sdc
   98412a6e6ef9fa5538aaaf09e7795655f8683cc390d01ca1effed3767fbf91d9  spef/rack_slice_ff.spef
   98412a6e6ef9fa5538aaaf09e7795655f8683cc390d01ca1effed3767fbf91d9  spef/rack_slice_ss.spef
   98412a6e6ef9fa5538aaaf09e7795655f8683cc390d01ca1effed3767fbf91d9  spef/rack_slice_tt.spef
   250b7e816d7b977420a96fc1fcf5f9af3898d7ed7f16f4c9f076bde291e4c45d  spef/rack_top_ff.spef
   250b7e816d7b977420a96fc1fcf5f9af3898d7ed7f16f4c9f076bde291e4c45d  spef/rack_top_ss.spef
   250b7e816d7b977420a96fc1fcf5f9af3898d7ed7f16f4c9f076bde291e4c45d  spef/rack_top_tt.spef
   5339fdf7a4f358974683beb7b3a3b5a28966a21fd7236b3fe5122df8c7c9f238  spef/spef_paths.txt

Open at release
---------------

Nothing is on the pending list, and no check was skipped or waived. These
weaknesses stand, each with its reason in the README and the records:

- the DRC check samples a fifth of the die's windows in each draw; nine
  draws of the top and six of the slice passed on the layouts of this
  release or of release 1.1 with the same slice, and the union of the
  windows they covered is not known;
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
