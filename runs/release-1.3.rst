Release 1.3
===========

Release 1.3 is commit adc666c. It adds the MALFORMED clear ECO to release 1.2
(commit 9fb18ce, code of commit afcc00e): a write of a slice's ``MALFORMED``
register clears its count, made as a metal-only change on the slice's routed
layout of release 1.2 (run eco-malformed-clear). The commits after adc666c
change only documents and run records (``git diff --stat adc666c`` on a later
commit lists them).

What changed since release 1.2
------------------------------

- ``eco/malformed_clear``: the RTL patch of ``rack_config_unit``, the bench
  patch (reference model and the run ``malformed_clear``) and the ECO stage
  on the slice's final database; make applies the patches to a copy in
  ``build/eco/source``. The RTL, bench, constraints and flow scripts of
  release 1.2 are unchanged, and make still builds its layouts.
- The slice's ECO: five gates of spare group 8, 19 reset pins moved, 15
  nets rerouted, no cell added, removed, resized or moved; the slice's views
  are written again from the ECO's database, and the top's GDS is merged
  again with them. The top's DEF, netlist, SPEF and database are release
  1.2's.
- Sign-off configurations of the ECO at both levels, with the same locked
  limits, the patched RTL and bench, a [frozen] table and goals of no cell
  change. ``make signoff`` runs them whole and runs the own checks and
  ``make handoff`` on the ECO's layouts; ``make signoff-frozen`` runs the
  configurations of release 1.2. CI adds lock, design and bench on the ECO's
  configurations and the failing run on release 1.2.
- The utilization target is held by the floorplanned netlist's cells and
  macros over the core (49.03%), with no ceiling or tolerance, in the
  floorplan and layout checks; placed and routed utilization are reported
  beside it.
- Documents name releases by commit.

Sign-off
--------

The release run is run make-signoff-clean-1.3: a clean checkout of adc666c
and one ``make signoff THREADS=8 SIGNOFF_FULL_JOBS=8
SIGNOFF_SLICE_FLAGS=--release`` from start to end (55.2 minutes).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - ``rack_slice.eco``
     - SIGNOFF PASS with the release bars, 30 checks passed, 4 not applicable
       (antenna, rebuilt, levels, faults)
   * - ``rack_top.eco``
     - SIGNOFF OPEN, 29 checks passed, frozen and goals open on their tool
       rows in signoff/pending, 3 not applicable (antenna, rebuilt, faults)

The top is therefore not signed off in this release, and ``make signoff``
exits with an error on its verdict. Its frozen check refuses a start equal to
the final layout byte for byte, which the top's DEF is, since the ECO keeps
the top's layout whole; the goals on cell changes read that check's figures.
The own check ``top-eco-frozen`` holds the top's database, DEF, netlist and
SPEF to release 1.2's byte for byte and passed, with its bad case. All 15
own-check targets passed. Release 1.2 stays signed off at both levels.

CI (``.ci/run``) passed 10 of 10 checks from a fresh clone of adc666c with
an empty environment and ``HOME`` in 10.9 minutes (run ci-clean-checkout).

Hand-off
--------

``make handoff`` in the same checkout wrote 29 files and ``MANIFEST.txt``
into ``build/handoff/`` (587 MB). The manifest names commit adc666c and a
clean tree, and its sha256 begins b1f92ebd. Against release 1.2 the top's
GDS, the hand-off netlist (which holds the slice) and the slice's SPEF
changed; the abstracts, the Liberty views, the SDCs and the budget files have
the checksums of release 1.2. Its checksum lines:

::

   sha256 (sha256sum -c reads these lines from the folder)
   d33b9b2451f2710f0f44ecb93f5e6b5c509005c78c5cb82781e388cbecdde606  budgets/rack_slice.func.ff.sdc
   6633156622c2d49033ef9819c3b6a9567fd78b96fa7ea824cbb783e26f288a9e  budgets/rack_slice.func.ss.sdc
   a49fb789d14d23622da4a8a43eadcbb32a8c7fee49ffccc08410c74ee0c5ed36  budgets/rack_slice.func.tt.sdc
   10d5a39a8bf71046aeb362ae4c4f77b9e4cba5cf46d8d7b1681b8e70feceba1e  budgets/rack_slice.shift.ff.sdc
   cdf7e810f3853d9df208b900f4e4bb413ebb9ebbc18a34abfb4164e13ac2f5a4  budgets/rack_slice.shift.ss.sdc
   8b6d13f657bb54e5a55970937def5e25e7527715cc92d42e2d5a9c267a8d13ed  budgets/rack_slice.shift.tt.sdc
   d46eb7697e503b3af2127353977d36c50375e4b0531e1d90b6af1a886a715ea9  gds/rack_top.gds
   b483b765b07e4b4e49d421eec710505ec32072e2f197c86d8165efffc83c9456  lef/rack_pll.lef
   2adda772161c64154cb50c337524b067c8bebbd06ca77ddc90e64d721fbb5975  lef/rack_top.lef
   94c4f241fe185d625986a308b9c434a2010b184a5e57b3a330f460cdbccc55d0  lib/rack_pll_ff.lib
   d0e2c86bc87407c60bbb7b0b5e9b08b8159925b2cb3d012c095e77db5621d747  lib/rack_pll_ss.lib
   18fefa76ff8a6eb3e8b71b779e0d6d30c8792d3165c5f693bc87a17bde657daa  lib/rack_pll_tt.lib
   51a4dce50f12eed2b834aa952b5e39d1d3973ccb55d897f0deea3b22521446c3  lib/rack_top_ff.lib
   9a4c022e14a8a4becba03d4fdbb93865808b80ff6a8b4617a900cf3e38f4716c  lib/rack_top_ss.lib
   d8a807384b46ee36a3e6b7d52d462c11e4456f5a279f946639802324e0b70fde  lib/rack_top_tt.lib
   e556f3307aca1f811eb2c9287a91636124e7c9ffacb8afd3cea07de598a0c7f4  netlist/rack_top.v
   4cc3d14e981134b119172c40ae5b65130d89c8cc9a4b56a78bf8d915c9805af5  sdc/rack_top.func.ff.sdc
   f34a5712851f4a38dbfb969d3353252222c529ae7c65ee2c523438795c5b75a8  sdc/rack_top.func.ss.sdc
   81e9fa624c8147aa93357cf00941cb254f6d58d2aaed7c07ede1c75d25d62fbf  sdc/rack_top.func.tt.sdc
   0240b0bacf2cbed39cf209b4c24c276798e7774fda0e47571611a3d94086cd73  sdc/rack_top.shift.ff.sdc
   17824022c1a047fc3c0313bcfedc539cd20c66bfbe8dc1dd96b3df147aaead78  sdc/rack_top.shift.ss.sdc
   3ba72842c25d4873431e343ba7a3f4b18598dd97cca0554bf99a48b9a09793b7  sdc/rack_top.shift.tt.sdc
   392710b5852bc6ae207de334826e848dbca6e6808eed949a423d535933bff914  spef/rack_slice_ff.spef
   392710b5852bc6ae207de334826e848dbca6e6808eed949a423d535933bff914  spef/rack_slice_ss.spef
   392710b5852bc6ae207de334826e848dbca6e6808eed949a423d535933bff914  spef/rack_slice_tt.spef
   250b7e816d7b977420a96fc1fcf5f9af3898d7ed7f16f4c9f076bde291e4c45d  spef/rack_top_ff.spef
   250b7e816d7b977420a96fc1fcf5f9af3898d7ed7f16f4c9f076bde291e4c45d  spef/rack_top_ss.spef
   250b7e816d7b977420a96fc1fcf5f9af3898d7ed7f16f4c9f076bde291e4c45d  spef/rack_top_tt.spef
   5339fdf7a4f358974683beb7b3a3b5a28966a21fd7236b3fe5122df8c7c9f238  spef/spef_paths.txt

Open at release
---------------

- The top's frozen check and its goals on cell changes, open on tool rows
  (see above).
- The slice's [frozen] table holds no metal layer: the router trims and
  extends the nets that existed on the layers of their wires, so shapes from
  V1 to M6 changed, and a mask ECO of this layout would change every metal
  and via mask from V1 to M6 (run eco-malformed-clear).
- The DRC check samples a fifth of the die's windows in each draw. Five
  draws of the slice's ECO (the default and seeds 2 to 5) and, on the
  unchanged top layout, nine of the top in release 1.2 passed; the union of
  the windows covered is not known.
- The same-cycle tests show the clear's cycle by reads issued like the
  write, not by the slice's signals, and an AXI reset cutting a write of
  ``MALFORMED`` has no test of its own.
- The weaknesses of release 1.2 stand: flat setup +1.3 ps at SS on
  core-to-AXI paths and +11.8 ps on the append input, hold about +6 ps at
  FF, the block's Liberty without timing arcs, the top at exactly 26 of 30
  mutants, scan chains without lockup latches, gate-level checks at zero
  delay, and 363,439 cells against the plan's 230,000.
