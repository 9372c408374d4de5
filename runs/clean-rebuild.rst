Rebuild from a clean checkout
=============================

The layouts that the whole sign-off runs of commit 5156ac6 judged were built
by make in a working tree that had been brought up to date stage by stage.
To show that the committed files alone give the same layouts, a fresh clone
of 5156ac6 with an empty build folder ran

::

   make finish-top views-slice THREADS=8

which synthesizes both levels and takes them through every stage to GDS,
with the slice's views. Every result was then compared with the one that
sign-off read:

.. list-table::
   :header-rows: 1

   * - Result
     - Compared by
     - Outcome
   * - slice and top synthesis netlists
     - SHA-256
     - identical
   * - slice and top final DEF, netlist and SPEF
     - SHA-256
     - identical
   * - slice LEF and Liberty at SS, TT and FF
     - SHA-256
     - identical
   * - slice GDS and merged top GDS
     - scripts/gds_compare.py
     - identical apart from the dates in the library and structure headers

The GDS files differ only in the dates that each stream run writes, so
scripts/gds_compare.py compares them record by record with those dates left
out. It was seen to fail on a bad input twice: on the slice GDS of 1d749ac
against that of 5156ac6 (two different layouts, "different: record 41") and
on a GDS cut off after 1,000 bytes ("unreadable record").

The same comparison from a clone of b907f95 against its incrementally built
tree also gave identical results. The clean rebuild took about 50 minutes
on 8 threads at low priority beside the sign-off runs.

What this does not cover: the whole ``make signoff`` target, which also runs
the sign-off command on each level and the project's own checks, was not run
in the clean clone. Those runs were made with the same commands on the
working tree whose layouts are shown above to be the same files
(signoff-whole, own-checks).
