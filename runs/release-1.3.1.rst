Release 1.3.1
=============

Release 1.3.1 is commit 152c83f. It keeps the layouts of release 1.3
(commit adc666c): release 1.2's layouts with the metal-only MALFORMED clear
ECO on the slice. It changes the top's ECO configuration and adds bench
cases. The commits after 152c83f change documents, run records and a
script that compares GDS files, and move the router's own commands of the
ECO stage into ``tools/pnr_eco.tcl`` (commits c6c9c2a and cd87055). The ECO
stage was run again after that move on a build of this release's layouts:
its database, DEF, netlist, SPEF and reports and the slice's views are byte
for byte those of run make-signoff-clean-1.3.1, and the top's GDS equal
apart from its dates (``scripts/gds_compare.py``). ``git diff --stat
152c83f`` on a later commit lists the changes.

What changed since release 1.3
------------------------------

- ``signoff/rack_top.eco.toml`` has no [frozen] table and no goals on cell
  changes. The ECO edits nothing of the top's own layout, so a frozen
  comparison and cell-change goals had nothing to judge there; the slice's
  ECO configuration keeps both. The own check ``top-eco-frozen`` holds the
  top's database, DEF, netlist and SPEF to release 1.2's byte for byte.
  signoff/pending is empty.
- ``eco/malformed_clear/bench.patch`` adds to the run ``malformed_clear``
  writes of ``MALFORMED`` cut by the AXI reset at every rising ``clk_axil``
  edge from the offer to the response, with the data beside the address and
  six edges behind it, and writes offered in the first cycle after a long
  and a short AXI reset (runs/eco-malformed-clear.rst, section Tests). The
  bench also fails a response of the wrong kind (a write response while a
  read is outstanding, or the reverse).
- The interface states the outcome that the bench checks: with no earlier
  slice access outstanding, a write whose address and data the port had
  taken when the AXI reset asserted is applied, and one whose address or
  data it had not taken is not (Nailsea-RACK interface, section Requests
  that meet).
- On the RTL of release 1.2, ``make eco-tests-release`` sees the nine new
  cases with a taken write fail and the eight without pass, and the run
  fails for no other reason.

Sign-off
--------

The release run is run make-signoff-clean-1.3.1: a clean checkout of 152c83f
and one ``make signoff THREADS=8 SIGNOFF_FULL_JOBS=8 SIGNOFF_FLAGS=--release``
from start to end (83.0 minutes, exit 0).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - ``rack_slice.eco``
     - SIGNOFF PASS with the release bars, 30 checks passed, 4 not applicable
       (antenna, rebuilt, levels, faults)
   * - ``rack_top.eco``
     - SIGNOFF PASS with the release bars, 30 checks passed, 4 not applicable
       (frozen, antenna, rebuilt, faults)

All 15 own-check targets passed, ``top-eco-frozen`` and its bad case among
them. Release 1.3.1 is signed off at both levels. Its figures equal release
1.3's (run make-signoff-clean-1.3.1); mutants and coverage, run again with
the new bench, are unchanged at both levels.

CI (``.ci/run``) from a fresh clone of 152c83f with an empty environment and
``HOME``: 10 of 10 checks passed in 16.8 minutes (run ci-clean-checkout).

Hand-off
--------

``make handoff`` in the same checkout wrote 29 files and ``MANIFEST.txt``
into ``build/handoff/`` (587 MB). The manifest names commit 152c83f and a
clean tree, and its own sha256 begins c5a85f0e. 28 of its 29 checksums equal
release 1.3's. The top's GDS differs only in the date that each stream run
writes into its headers: with its 393 header dates set to release 1.3's
stream time (2026-12-22 04:22:16), its sha256 equals release 1.3's
(``scripts/gds_date_match.py``, run make-signoff-clean-1.3.1). Its checksum
lines:

::

   sha256 (sha256sum -c reads these lines from the folder)
   d33b9b2451f2710f0f44ecb93f5e6b5c509005c78c5cb82781e388cbecdde606  budgets/rack_slice.func.ff.sdc
   6633156622c2d49033ef9819c3b6a9567fd78b96fa7ea824cbb783e26f288a9e  budgets/rack_slice.func.ss.sdc
   a49fb789d14d23622da4a8a43eadcbb32a8c7fee49ffccc08410c74ee0c5ed36  budgets/rack_slice.func.tt.sdc
   10d5a39a8bf71046aeb362ae4c4f77b9e4cba5cf46d8d7b1681b8e70feceba1e  budgets/rack_slice.shift.ff.sdc
   cdf7e810f3853d9df208b900f4e4bb413ebb9ebbc18a34abfb4164e13ac2f5a4  budgets/rack_slice.shift.ss.sdc
   8b6d13f657bb54e5a55970937def5e25e7527715cc92d42e2d5a9c267a8d13ed  budgets/rack_slice.shift.tt.sdc
   1fcf08e526071f6abbb83679df12be30576bb38bf0500e0c8d6ccfda781f3bf9  gds/rack_top.gds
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

- The slice's [frozen] table holds no metal layer: the router trims and
  extends the nets that existed on the layers of their wires, so shapes from
  V1 to M6 changed, and a mask ECO of this layout would change every metal
  and via mask from V1 to M6 (run eco-malformed-clear).
- The AXI-reset cases run with no other slice access outstanding, where the
  interface fixes the outcome; no case cuts a write that waits behind the
  late response of an earlier access, whose outcome the interface leaves
  open.
- The DRC check samples a fifth of the die's windows in each draw. Five
  draws of the slice's ECO (release 1.3) and nine of the top's layout
  (release 1.2), and the default draws of this run, passed, and after it
  seeds 2 and 3 of the top with the ECO's slices passed too (run
  drc-review); the union of the windows covered is not known.
- The same-cycle tests show the clear's cycle by reads issued like the
  write, not by the slice's signals.
- The weaknesses of release 1.2 stand: flat setup +1.3 ps at SS on
  core-to-AXI paths and +11.8 ps on the append input, hold about +6 ps at
  FF, the block's Liberty without timing arcs, the top at exactly 26 of 30
  mutants, scan chains without lockup latches, gate-level checks at zero
  delay, and 363,439 cells against the plan's 230,000.
