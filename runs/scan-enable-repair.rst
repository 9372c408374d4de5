Scan-enable repair at every stage
=================================

The first whole sign-off run of the slice with the new state-macro straps
(layouts of 1d749ac, see slice-ir-grid) failed one check, electrical:

::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 96 pins over; worst u_walk_control.token[2][0]$_SDFF_PP0_/SE
         0.3685 ns (at most 0.32)

The 96 pins are scan-enable inputs. One of them hangs on a BUFx3 that drives
22 flip-flops spread over 109 um of a row. Both modes hold ``scan_en`` and
``test_mode`` by case analysis, and the design repair leaves constant nets
alone. The slice lifted the case only at placement, so the enable tree was
sized for placement parasitics and never repaired again, and the flow's
final limits report, also under the case, did not show it. The layout of
0683292 passed the same check by a small margin.

Fix
---

The slice now lifts the functional case around the design repair at the
tree and at global route, and around the final limits report. The top had
reached the same nets with a repair option of the router's own. It now does
the same as the slice, with OpenROAD's commands only: a procedure in the
mode setup lifts the case in the functional mode, repairs, and sets it
again. Both levels were rebuilt (commit 5156ac6).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1d749ac layouts
     - 5156ac6 layouts
   * - slice scan-enable slew, sign-off, SS
     - 0.3685 ns on 96 pins (limit 0.32)
     - passes (electrical 13 of 13, ``--only electrical``)
   * - slice cells, buffers (flow)
     - 38,785, 4,455
     - 38,807, 4,477
   * - slice setup SS, hold FF (flow)
     - +52.2 ps, +7.8 ps
     - +53.1 ps, +7.7 ps
   * - top cells, buffers (flow)
     - 34,628, 18,913
     - 33,292, 17,569
   * - top hold FF, both modes (flow)
     - +5.6 ps
     - +13.0 ps
   * - limit violations with the case lifted (flow, both levels)
     - not reported
     - none

The rest of that slice run passed before it was stopped for the rebuild:
lock, placement, size, design, structure, equivalence, LVS, crossings,
grid, parasitics, slack, corners, macros, coverage, exceptions,
constrained, clocks, SDC, routing, RTL, bench and power. Its DRC, mutants,
gatesim and IR had not finished. The whole runs of the 5156ac6 layouts are
in signoff-whole.
