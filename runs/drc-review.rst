DRC review on other windows: the PLL straps
===========================================

The sign-off command's DRC check of ASAP7 runs the deck on a sample of the
die's 10 um windows, a fifth of them or 36, whichever is more, and
``--seed`` draws another sample "for a review". The whole runs of every
release used the default draw: 45 of the slice's 221 windows and 460 of the
top's 2,296. With the machine free after release 1.1, the DRC check alone ran
again on the release 1.1 layouts (run make-signoff-clean-1.1, commit 46560ef)
with other seeds, each with its own output folder:

.. code-block:: sh

   signoff run signoff/rack_slice.toml --only drc --seed N --out build/review/drc-slice-sN -j 4
   signoff run signoff/rack_top.toml --only drc --seed N --out build/review/drc-top-sN -j 7

.. list-table::
   :header-rows: 1

   * - Level, seed
     - Windows
     - Result
     - Time
   * - slice, 2
     - 45 of 221
     - PASS (0 violations; 21,488 markers in the 15 stock rules)
     - 139 s (-j 8)
   * - slice, 3 to 6
     - 45 of 221 each
     - PASS, each
     - 232 to 256 s each (-j 4)
   * - top, 2
     - 460 of 2,296
     - FAIL: rule M7.W.2, 2 markers
     - 1,186 s (-j 7)
   * - top, 3
     - 460 of 2,296
     - PASS
     - 1,228 s (-j 7)
   * - top, 4
     - 460 of 2,296
     - FAIL: rule M7.W.2, the same 2 markers
     - 1,214 s (-j 6)

The two markers (``build/review/drc-top-s2/drc/violations.txt``):

::

   fail rule/M7.W.2: 2 of 'Max. horizontal width of M7 : 640nm' at (190.60, 510.71) in rack_top, (214.60, 510.71) in rack_top; stock blocks have none
   M7.W.2 187.604 502.208 193.604 519.208
   M7.W.2 211.604 502.208 217.604 519.208

Cause
-----

They are the two PLL supply straps, ``VDDPLL`` and ``VSSPLL``, each a solid
M7 shape 6 um wide and 17 um long from the PLL's pin to its bump. The kit's
deck allows no M7 shape wider than 0.64 um across its run (M7.W.2), and no
width that is an even multiple of 32 nm (M7.W.3). The straps were widened to
6 um, with the PLL abstract's supply pins, when a 0.544 um strap dropped
9.7% on the PLL pair; the default draw of the whole runs never took a window
over them, so releases 1.0 and 1.1 carry this violation although their DRC
check passed. The PLL pins themselves are written by the project (the PLL's
views come from the figures of the requirements), and a 6 um M7 pin breaks
the same rule in any real macro of this kit.

No other rule fired in these eleven draws. Their union was not counted: the
window files do not name their windows, so the share of the die that the
draws covered together is not known from them.

Fix
---

- The PLL abstract gives each supply pin as eight fingers of 0.608 um
  (19 times 32 nm) across the same 6 um, at about 0.77 um pitch.
- ``flow/top_power.tcl`` reads the fingers from the abstract and continues
  each with its own M7 wire to the bump, and gives the bump pin one shape on
  each finger. An M7 obstruction over each strap's footprint keeps other
  wires out of the gaps between the fingers, as the solid strap did.
- ``scripts/bump_sources.py`` places the PLL bump's points on every finger,
  and ``signoff/rack_top.sources.toml`` is generated again.

A first try with seven fingers of 0.544 um put the PLL pair's static drop at
1.00% (limit 1.3%); eight fingers of 0.608 um, 4.9 um of metal across the
6 um, put it at 0.78%, against 0.44% with the solid straps. Fingers drawn over
the old solid 6 um pin left 24 'Rect Only' violations in the router where
they met it, so the pin had to be split into the same fingers.

On the working tree with the fix (the top's layout rebuilt from its
floorplan; the slice unchanged), ``signoff run --only ir,lvs`` passed
(``drop/VDDPLL`` and ``drop/VSSPLL`` 0.784%, LVS 7 of 7). That tree's rebuilt
top differed from release 1.1 in its PLL straps and pins and in the names of
two hold buffers that the ECO stage swapped; its placement and the rest of
its netlist were the same.

The fix on the committed flow
-----------------------------

The fix is commit 31f4c4d, with the documents in afcc00e. Two clean clones
of afcc00e each ran ``make signoff THREADS=8 SIGNOFF_FULL_JOBS=8
SIGNOFF_FLAGS=--release`` and gave SIGNOFF PASS at both levels with the same
layouts, byte for byte (run make-signoff-clean-1.2; the second is the release
run). On the first clone's layouts, the DRC check alone ran again with the
seeds that had found the markers, and with seeds 3 and 5 to 9. Those draws did
take the straps: the window files of seed 2 hold M7 shapes of both straps
(windows 212 and 224), and those of seed 4 too (202, 434 and 436), as read
from the GDS files in each run's ``drc`` folder with klayout's Python module.
Each of seeds 3 and 5 to 9 took M7 shapes of one strap or both (seed 3: the
``VSSPLL`` strap in window 423; 5: ``VDDPLL`` in 313; 6: ``VDDPLL`` in 458;
7: both, in 223 and 253; 8: both, in 198, 338 and 443; 9: ``VDDPLL`` in 243).


.. list-table::
   :header-rows: 1

   * - Level, seed
     - Windows
     - Result
     - Time
   * - top, default (whole run)
     - 460 of 2,296
     - PASS (0 violations; 297,501 markers in the 16 stock rules)
     - 2,007 s in the release run (-j 8, beside the own checks and the
       seed runs)
   * - top, 2
     - 460 of 2,296
     - PASS (0 violations; 303,811 markers in the 16 stock rules)
     - 2,044 s (-j 6, beside a whole run)
   * - top, 4
     - 460 of 2,296
     - PASS (0 violations; 299,835 markers in the 16 stock rules)
     - 1,822 s (-j 6, beside a whole run, then CI)
   * - top, 3
     - 460 of 2,296
     - PASS (0 violations; 307,265 markers in the 16 stock rules)
     - 1,627 s (-j 7, beside seed 5)
   * - top, 5
     - 460 of 2,296
     - PASS (0 violations; 303,564 markers in the 16 stock rules)
     - 1,616 s (-j 7, beside seed 3)
   * - top, 6
     - 460 of 2,296
     - PASS (0 violations; 308,369 markers in the 16 stock rules)
     - 1,705 s (-j 7, beside seed 7)
   * - top, 7
     - 460 of 2,296
     - PASS (0 violations; 299,567 markers in the 16 stock rules)
     - 1,665 s (-j 7, beside seed 6)
   * - top, 8
     - 460 of 2,296
     - PASS (0 violations; 300,097 markers in the 16 stock rules)
     - 1,712 s (-j 7, beside seed 9)
   * - top, 9
     - 460 of 2,296
     - PASS (0 violations; 302,834 markers in the 16 stock rules)
     - 1,744 s (-j 7, beside seed 8)

Every draw passes, and the eight seeded draws each took strap windows, so
M7.W.2 no longer fires at the PLL straps. What is not known: the rest of the die outside the windows
that these draws took, at either level, since the check samples windows and
no draw covers the whole die.

Release 1.3.1: the top with the ECO's slices
--------------------------------------------

The draws above ran on release 1.2's top, whose GDS holds the slices
before the ECO. On the layouts of run make-signoff-clean-1.3.1 (commit
152c83f), the top's GDS merged again with the ECO's slice, seeds 2 and 3 ran
side by side after the release run, beside the end of a CI run:

.. code-block:: sh

   signoff run signoff/rack_top.eco.toml --only drc --seed 2 --out build/drc-top-seed2 -j 7
   signoff run signoff/rack_top.eco.toml --only drc --seed 3 --out build/drc-top-seed3 -j 7

.. list-table::
   :header-rows: 1

   * - Level, seed
     - Windows
     - Result
     - Time
   * - top (ECO), default (whole run)
     - 460 of 2,296
     - PASS (0 violations)
     - 3,118 s into the whole run
   * - top (ECO), 2
     - 460 of 2,296
     - PASS (0 violations; 303,812 markers in the 16 stock rules)
     - 2,220 s (-j 7, beside seed 3)
   * - top (ECO), 3
     - 460 of 2,296
     - PASS (0 violations; 307,265 markers in the 16 stock rules)
     - 2,300 s (-j 7, beside seed 2)

Which windows these draws took, and whether they held the ECO's changed
wires in each of the eight slices, was not settled: an attempt to place each
window in the check's 10 um grid from the shapes of its clip left some
sparse windows (over channels and edges) ambiguous, and was not kept.
