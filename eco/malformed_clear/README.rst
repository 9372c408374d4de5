The metal-only ECO of releases 1.3 and 1.3.1
============================================

This folder keeps the files of the ECO that let the driver clear a slice's
malformed-input count by writing its ``MALFORMED`` register, on the routed
layouts of release 1.2. They are kept outside the build: the Makefile, its
includes, CI and the sign-off configurations of the current release read
none of them, and nothing in the current flow depends on them. The layouts
of the current release are built from the RTL, which carries the
``MALFORMED`` clear.

The ECO runs at commit 152c83f (release 1.3.1), where it was signed off. The
files here are byte for byte as at commit cd87055, a later commit of the
same release line, in which the stage script calls the project's procedures
for the router's own commands in place of those commands. Run again after
that change, the stage gave a database, DEF, netlist, parasitics, reports
and slice views byte for byte those of run make-signoff-clean-1.3.1 at
152c83f, and a top GDS equal apart from its dates (runs/release-1.3.1.rst). Every other file
is as at 152c83f. To run the ECO, check out one of those commits; the paths
inside the files are those of that tree.

.. list-table::
   :header-rows: 1

   * - Kept here
     - Path at commit 152c83f
     - Use
   * - ``rtl.patch``, ``bench.patch``
     - the same
     - the change to the RTL and bench of release 1.2
   * - ``slice.tcl``, ``slice_logic.tcl``
     - the same
     - the ECO stage on the slice's routed database and the spare-cell
       logic it wires
   * - ``mk/eco.mk``
     - ``mk/eco.mk``
     - the ECO's make targets (patched sources, logic cones, stage, views,
       top merge)
   * - ``mk/eco_tests.mk``
     - ``mk/eco_tests.mk``
     - the bench runs of the ECO on the RTL of release 1.2
   * - ``designs/rack_slice.eco.json``, ``designs/rack_top.eco.json``
     - ``designs/``
     - the design descriptions of the ECO's sign-off
   * - ``signoff/rack_slice.eco.toml``, ``signoff/rack_top.eco.toml``
     - ``signoff/``
     - the ECO's sign-off configurations
   * - ``scripts/def_wires.py``, ``scripts/same_files.sh``
     - ``scripts/``
     - the ECO's wire comparison of two DEFs and its byte-for-byte file check
   * - ``tools/eco_malformed_clear/pnr_eco.tcl`` (repository root)
     - ``tools/pnr_eco.tcl`` (from commit c6c9c2a)
     - the router's own commands behind procedures of the project
   * - ``tools/eco_malformed_clear/equiv_diff.py`` (repository root)
     - ``tools/equiv_diff.py``
     - the reader of the equivalence report's failing registers

The two files that name the tools stay in ``tools/``, as every such file of
the project does.
