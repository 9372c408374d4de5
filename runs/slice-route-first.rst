Slice: first pass through clock tree, routing and sign-off groups
=================================================================

The slice of commit 3b3dda4 went through the clock tree, routing and finish
stages, and then through the sign-off command's timing, layout and deck
groups, each run with ``--only``. The stages' content-hash stamps match that
commit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup at SS (worst slack)
     - Hold at FF (worst slack)
     - Skew at SS
     - Insertion at SS
   * - clock tree
     - 38,155
     - 54.53%
     - +43.3 ps
     - +7.2 ps
     - 35.5 ps
     - 307 ps
   * - routed and finished
     - 38,999
     - 54.86%
     - +36.5 ps
     - +4.3 ps
     - 28.7 ps
     - 290 ps

The macros' clock pins were taken off the tree while it was built and hung on
the register tree afterwards, and clock wires were estimated on M5. Routing
ended with no global-route overflow.

Sign-off, on the command's own extraction:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - slack, clocks, electrical, sdc, constrained, parasitics, corners
     - passed. Setup +57.6 ps at SS and hold +7.6 ps at FF in the functional
       mode; skew 26 ps, port skew 11 ps, clock-pin slew 34 ps
   * - placement, macros, grid, routing
     - passed (antenna is not applicable, since the kit has no antenna rules)
   * - lvs
     - passed
   * - drc
     - failed: 44 markers of M4.S.2 (minimum horizontal M4 spacing, 40 nm),
       around (110.3, 91.6) um, a rule that stock blocks do not break

The DRC markers are the open item of this pass. Equivalence, gate-level
simulation, power and IR drop were not run on the routed slice.
