Constraints with their reference registers
==========================================

The hand-off SDC of release 1.0 was a copy of the project's constraints,
which source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``. A
chip team without that file could not read it. The project's flat timing
also read those constraints on the flat netlist, where ``at_mean_arrival``
takes the mean over every register of the block, the slices' 71,000
included. The top's own layout and its sign-off count from the mean over
the top level's registers alone, so flat timing judged the port budgets
against a different reference from the top's sign-off.

Run resolved-constraints built the new files and checks on the layouts of
run make-signoff-clean (release 1.0), copied into a build folder of their
own, at commits 5bfc19a to 1ffb334.

Fix
---

``flow/resolve_sdc.tcl`` reads one level's final database and SPEF at one
corner, as that level's sign-off reads it, finds the register that
``at_mean_arrival`` chooses and writes the constraints again with that
register as a plain ``-reference_pin``, in one run a mode and corner. Flat
timing now reads the top's files, and ``make handoff`` copies the top's into
``sdc/`` and the slice's into ``budgets/``. Flat timing also reports the
worst slack of the port paths, the only paths that the reference moves, and
``make handoff-check`` compares those too, in both modes.

The reference of the core budgets at SS, from the PLL's ``CLK`` pin:

.. list-table::
   :header-rows: 1

   * - Registers averaged
     - Mean arrival
     - Reference register
   * - every register of the flat block (flat timing before)
     - 643.3 ps
     - ``u_slice_2/g_lane[3].u_lane.age[3]``
   * - the top level's, in the top's layout (sign-off, and flat timing now)
     - 657.8 ps
     - ``u_loss_merge.g_buffer[4].g_entry[1].report_q[67]``

Flat port-path slack at SS (ps):

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - input, late
     - 21.9
     - 11.8
   * - input, early
     - 46.2
     - 60.7
   * - output, late
     - 61.9
     - 76.4
   * - output, early
     - 76.4
     - 76.4

The reference is 14.5 ps later, so input data arrives later and output data
is captured later. The thinnest port path is now the append input
``app_conn[1]`` into ``u_app_intake.head_ahead[1]`` at +11.8 ps, and it is
also the worst setup path at TT (151.1 ps, was 156.6 on an internal path).
The worst setup and hold of the whole block are unchanged (+1.3 ps SS, +5.9
ps FF).

Checks
------

``make handoff-check`` passed with every figure of func and shift at SS, TT
and FF within 0.05 ps of flat timing. ``make handoff-check-bad`` fails an
SDC whose core budgets count from the PLL pin (the reference register taken
out of its one line), which it must: input early -551.10 ps and output late
-581.28 ps against 60.7 and 76.4 in flat timing. Its other two cases (a
slice copy without SPEF, a pin cut from the abstract) still fail as before.
``make flat-timing`` and ``make flat-timing-bad`` passed.

The slice's resolved files are written by the same script but were not timed
on their own by any check in this run. Run make-signoff-clean-1.1 adds that
check (Integration notes, section Hand-off views).
