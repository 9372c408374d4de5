CI from a clean checkout
========================

We ran ``.ci/run`` in a fresh clone of commit 3b3dda4 with an empty ``HOME``,
as CI does. It took 26 minutes. Six checks passed and two failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - lock, design, bench and mutants, both levels side by side
     - slice passed (mutants 26 of 30 and the control draw); top failed mutants (22 of 30)
     - 978 s
   * - slice through placement
     - passed
     - 82 s
   * - equivalence of the placed slice with the RTL
     - passed
     - 24 s
   * - early sign-off of the placed slice
     - passed (PARTIAL, nothing failed)
     - 271 s
   * - floorplan check, and its bad-input case
     - passed
     - 3 s
   * - top synthesis (with the slice's tree, routing and views)
     - passed
     - 170 s
   * - early sign-off of the top's netlist
     - failed: no typical-corner slice view
     - 5 s

The top's early run needs the slice's views at every corner, while top
synthesis builds only the slow one. The early target now builds all three
first, and passes (lock, sdc, constrained and exceptions; 2.5 minutes).

The top's mutant shortfall is listed in the pending file with its survivors.
The placed slice in this run has 36,096 cells at 53.42% utilization and a
worst setup slack of +30.1 ps, with no global-route overflow. The lock check
reads N/A in a clone without the lock copies beside it; CI has them.

A second clean run, on commit e22c864 with the early target fixed and the
directed mutant checks in, passed all eight checks in 22.5 minutes. The top's
mutants read 25 of 30 there and stand open on their pending row, so the
sign-off command ends that level with SIGNOFF PARTIAL and CI passes.

A third clean run, on commit 0683292 (RTL freeze with the assertion gate, the
bench fixes and coverage in CI), passed all eight checks in about 31 minutes
with an empty HOME. It shared the machine with both levels' whole sign-off
runs (a load of about 22 on 15 cores), which slowed every check.

Two more clean runs followed the state-macro straps, the scan-enable repair
and the new bench cases: on commit 88e9136 all eight checks passed in 28
minutes beside the top's whole sign-off run, and on commit b12db03 (the
records of both whole runs) all eight passed in 21.5 minutes on an otherwise
idle machine, the sign-off levels check (lock, design, bench, mutants and
coverage at both levels) taking 680 s of it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - lock, design, bench, mutants and coverage at both levels
     - passed (top mutants 27 of 30)
     - 1,021 s
   * - slice synthesis, floorplan, scan and placement
     - passed
     - 64 s
   * - equivalence of the placed slice with the RTL
     - passed
     - 24 s
   * - early sign-off of the placed slice
     - passed (PARTIAL, nothing failed)
     - 299 s
   * - floorplan check, and its bad-input case
     - passed
     - 4 s
   * - top synthesis
     - passed
     - 181 s
   * - early sign-off of the top's netlist
     - passed
     - 156 s

Closure commit 47bb261
----------------------

``.ci/run`` ran in a fresh clone of commit 47bb261, started with an empty
environment apart from ``PATH`` and with ``HOME`` an empty folder. It passed
all 8 checks in 28.4 minutes, while the top's whole run of the clean-checkout
sign-off shared the machine. The later commits change only documents and run
records.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - lock, design, bench, mutants and coverage at both levels
     - passed (top mutants 26 of 30, slice 29 of 30)
     - 882 s
   * - slice synthesis, floorplan, scan and placement
     - passed
     - 68 s
   * - equivalence of the placed slice with the RTL
     - passed
     - 23 s
   * - early sign-off of the placed slice
     - passed (PARTIAL, nothing failed)
     - 314 s
   * - floorplan check, and its bad-input case
     - passed
     - 5 s
   * - top synthesis
     - passed
     - 291 s
   * - early sign-off of the top's netlist
     - passed
     - 117 s

Release 1.1 commit 46560ef
--------------------------

``.ci/run`` ran in a fresh clone of commit 46560ef (the code of release 1.1),
started with ``env -i`` and only ``PATH`` set, with ``HOME`` an empty
folder. It passed all 8 checks in 9.4 minutes (18:42:55 to 18:52:16) on an
otherwise idle machine, the faster build machine of run
make-signoff-clean-1.1. The later commits change only documents and run
records.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - lock, design, bench, mutants and coverage at both levels
     - passed (SIGNOFF PARTIAL at both levels, nothing failed)
     - 395 s
   * - slice synthesis, floorplan, scan and placement
     - passed
     - 12 s
   * - equivalence of the placed slice with the RTL
     - passed
     - 5 s
   * - early sign-off of the placed slice
     - passed (PARTIAL, nothing failed)
     - 63 s
   * - floorplan check, and its bad-input case
     - passed
     - 1 s
   * - top synthesis
     - passed
     - 53 s
   * - early sign-off of the top's netlist
     - passed (PARTIAL, nothing failed)
     - 30 s

Release 1.2 commit afcc00e
--------------------------

``.ci/run`` ran in a fresh clone of commit afcc00e (the code of release 1.2),
started with ``env -i`` and only ``PATH`` set, with ``HOME`` an empty
folder. It passed all 8 checks in 12.0 minutes (22:01:21 to 22:13:19), with
a DRC review run of the top (``-j 6``) beside it. The later commits change
only documents and run records.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - lock, design, bench, mutants and coverage at both levels
     - passed (SIGNOFF PARTIAL at both levels, nothing failed)
     - 516 s
   * - slice synthesis, floorplan, scan and placement
     - passed
     - 13 s
   * - equivalence of the placed slice with the RTL
     - passed
     - 6 s
   * - early sign-off of the placed slice
     - passed (PARTIAL, nothing failed)
     - 80 s
   * - floorplan check, and its bad-input case
     - passed
     - 1 s
   * - top synthesis
     - passed
     - 62 s
   * - early sign-off of the top's netlist
     - passed (PARTIAL, nothing failed)
     - 37 s

Release 1.3
-----------

``.ci/run`` ran in a fresh clone of commit adc666c, with ``env -i``, the
system's ``PATH`` and an empty ``HOME``, from 05:15:39 to 05:26:32 (10.9
minutes), on a machine that ran nothing else. All 10 checks passed, two more
than for release 1.2: lock, design and bench of the ECO's configurations
(``signoff-eco-bench``), and the ECO's new bench run on the RTL of release
1.2, which must fail there (``eco-tests-release``). The same clone run on
commit 231e9b4, whose code differs only in the ECO's sign-off flags per
level, also passed 10 of 10 in 11.6 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - lock, design, bench, mutants and coverage at both levels
     - passed (SIGNOFF PARTIAL at both levels, nothing failed)
     - 417 s
   * - lock, design and bench of the ECO's configurations
     - passed (PARTIAL, nothing failed)
     - 50 s
   * - the ECO's new bench run on release 1.2's RTL
     - passed (the run fails there for the expected reasons only)
     - 24 s
   * - slice synthesis, floorplan, scan and placement
     - passed
     - 12 s
   * - equivalence of the placed slice with the RTL
     - passed
     - 5 s
   * - early sign-off of the placed slice
     - passed (PARTIAL, nothing failed)
     - 61 s
   * - floorplan check, and its bad-input cases
     - passed
     - 1 s
   * - top synthesis
     - passed
     - 47 s
   * - early sign-off of the top's netlist
     - passed (PARTIAL, nothing failed)
     - 34 s

Release 1.3.1
-------------

``.ci/run`` ran in a fresh clone of commit 152c83f, with ``env -i``, the
system's ``PATH`` and an empty ``HOME``, from 17:36:52 to 17:53:38 on
2026-12-22 (16.8 minutes). ``make handoff`` of run make-signoff-clean-1.3.1
and the GDS date comparison ran beside it for part of that time. All 10
checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - lock, design, bench, mutants and coverage at both levels
     - passed (SIGNOFF PARTIAL at both levels, nothing failed)
     - 657 s
   * - lock, design and bench of the ECO's configurations
     - passed (PARTIAL, nothing failed)
     - 65 s
   * - the ECO's new bench run on release 1.2's RTL
     - passed (the run fails there for the expected reasons only, the new
       AXI-reset cases with a taken write among them)
     - 39 s
   * - slice synthesis, floorplan, scan and placement
     - passed
     - 19 s
   * - equivalence of the placed slice with the RTL
     - passed
     - 8 s
   * - early sign-off of the placed slice
     - passed (PARTIAL, nothing failed)
     - 100 s
   * - floorplan check, and its bad-input cases
     - passed
     - 2 s
   * - top synthesis
     - passed
     - 70 s
   * - early sign-off of the top's netlist
     - passed (PARTIAL, nothing failed)
     - 44 s

The same clone run on commit b10c192, which adds ``tools/pnr_eco.tcl`` and
the ECO stage's calls of it to the code of release 1.3.1, passed 10 of 10
from 18:00:39 to 18:18:29 (17.8 minutes): ``signoff-levels`` 652 s,
``signoff-eco-bench`` 88 s, ``eco-tests-release`` 45 s, ``place-slice``
19 s, ``equiv-slice`` 10 s, ``early-slice`` 111 s, ``check-floorplan`` and its
bad case 2 s, ``synth-top`` 85 s, ``early-top`` 55 s. Two top DRC draws
started during its last four minutes.

Release 1.4
-----------

A fresh clone of commit 065a81f (release 1.4's code, the figures of record
and the pending row of the top's mutants) passed 9 of 9 checks with an empty
environment and ``HOME`` in 20.0 minutes, beside a top DRC draw:
``signoff-levels`` 876 s (the slice's mutants pass, the top's stand open at
25 of 30 under their pending row), ``release-tests`` 33 s, ``place-slice``
22 s, ``equiv-slice`` 9 s, ``early-slice`` 115 s, ``check-floorplan`` and
its bad case 2 s, ``synth-top`` 83 s, ``early-top`` 56 s. The ECO's two CI
checks are gone with the ECO, and ``release-tests`` takes their place.

Release 1.4.1
-------------

A fresh clone of commit d0777d2 (release 1.4.1) ran ``.ci/run`` with
``env -i``, the system's ``PATH`` and an empty ``HOME``, from 11:54:37 to
12:09:43 on 2026-12-23 (15.1 minutes), on a machine that ran nothing else.
All 9 checks passed: ``signoff-levels`` 638 s (the mutants of both levels
pass, the top's at 26 of 30 with no pending row), ``release-tests`` 27 s,
``place-slice`` 18 s, ``equiv-slice`` 6 s, ``early-slice`` 96 s,
``check-floorplan`` 3 s and its bad case 0 s, ``synth-top`` 71 s,
``early-top`` 45 s. The later commits change run records and the README
only.

Kept ECO files and documents (commit a8f42ec)
---------------------------------------------

Commit a8f42ec keeps the files of the metal-only ECO of releases 1.3 and
1.3.1 in ``eco/malformed_clear/`` and ``tools/eco_malformed_clear/``, read
by nothing in the build, and changes documents; RTL, bench, constraints,
flow and sign-off configurations are those of d0777d2. Before the run,
``make -pn signoff test handoff layouts THREADS=8`` printed 6,374 lines of
make's database, none naming those folders or the kept files. A fresh clone
of a8f42ec ran ``.ci/run`` with ``env -i``, the system's ``PATH`` and an
empty ``HOME``, from 14:53:29 to 15:09:39 on 2026-12-23 (16.2 minutes), on
a machine that ran nothing else. All 9 checks passed: ``signoff-levels``
689 s (mutants: slice 29 of 30 and 18 of 20 in its control draw, top 26 of
30 and 20 of 20), ``release-tests`` 27 s, ``place-slice`` 18 s,
``equiv-slice`` 7 s, ``early-slice`` 101 s, ``check-floorplan`` 2 s and its
bad case 0 s, ``synth-top`` 77 s, ``early-top`` 47 s.
