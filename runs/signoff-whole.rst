Whole sign-off runs of both levels
==================================

Layouts of 5156ac6
------------------

The sign-off command ran whole on both levels of commit 5156ac6 (the
state-macro straps and finer top M7 pitch of slice-ir-grid, and the
scan-enable repair of scan-enable-repair), side by side: the slice with
``-j 6 --record``, the top with ``-j 9 --record``. The layouts are the ones
that a clean checkout of 5156ac6 rebuilds (clean-rebuild).

Slice
~~~~~

``SIGNOFF PASS rack_slice: 27 passed``, in 53 minutes. Not applicable:
frozen, antenna, rebuilt, levels, goals, faults, record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS / TT / FF (func)
     - +68.8 / +256.0 / +300.7 ps
   * - hold slack, SS / TT / FF (both modes)
     - +31.7 / +18.6 / +8.2 ps
   * - port skew, clock slew (TT)
     - 11.2 ps (limit 55.6), 34.4 ps (limit 60)
   * - worst data slew, SS
     - 0.2455 ns (limit 0.32)
   * - cells synthesized (buffers and ties aside), placed
     - 32,330, 38,807
   * - die, core, cell area
     - 169.884 x 122.040 um, 167.724 x 119.880 um, 6,131.8 um2
   * - power (TT, workload)
     - 72.26 mW
   * - IR drop, VDD / VSS
     - 0.53% / 0.59% (limit 0.8%), fed at 736 / 759 points
   * - coverage, lines / branches
     - 100% (697 of 697) / 100% (267 of 267)
   * - mutants, all / control
     - 28 of 30 (93.3%) / 18 of 20 (90%)
   * - DRC
     - 0 violations on 45 of 221 windows drawn by the command; 23,781
       markers in 11 rules that stock blocks break too, not judged
   * - gate-level simulation
     - 22 of 22

TOP_RESULT_PLACEHOLDER

Earlier runs: layouts of 804e5ae, checked from 0683292
------------------------------------------------------

The sign-off command ran whole on the slice and on the top, side by side,
from commit 0683292 (layouts of 804e5ae, slice finish of ba2fde3), each with
``-j 5 --record``. runs/signoff.csv holds the figures that these runs
recorded, written by the command.

First attempts
~~~~~~~~~~~~~~

The first whole runs of this pass failed on things that only a whole run
shows, and each led to a fix before the runs above:

- Structure and equivalence of the slice: the final netlist tied every
  output port to the inside net of its port buffer (118 loops and fighting
  drivers). Fixed by renaming those inside nets (top-route-modes).
- Equivalence and RTL of the top: the top's scan chains ended on each
  slice's first scan input, which the RTL drives from ``scan_in[k]``. The
  chains now run through the slice first.
- Structure of the top: an allowed constant output that matched nothing,
  because the reserved loss-report bits come from registers.
- Gate-level simulation at both levels, from random starts: the bench's
  output copies and the slices' assertions judged power-up state
  (rtl-freeze, section Change after freeze).
- IR drop of the slice: 10.8% on VDD with 12 feed points on a 40 um grid.
  The top feeds the slice through a via array at every crossing of its M7
  straps with the slice's M6 straps, 391 on VDD and 368 on VSS, so those are
  the feed points now (scripts/feed_points.py writes them from the routed
  DEFs, and make signoff checks them against the layout).

Slice
~~~~~

``SIGNOFF OPEN rack_slice (not signed off): 26 passed; open: ir``, in 67
minutes. Every check passes but the IR drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS / TT / FF (func)
     - +57.6 / +234.6 / +280.4 ps
   * - hold slack, SS / TT / FF (both modes)
     - +36.1 / +20.1 / +7.6 ps
   * - clock skew, port skew, clock slew
     - 26.4 ps, 10.7 ps, 34.0 ps
   * - cells placed, synthesized
     - 38,999, 32,336
   * - die, core, utilization
     - 169.884 x 122.040 um, 167.724 x 119.880 um, 54.86%
   * - power (TT, workload)
     - 72.25 mW, of it 67.42 mW in the register files
   * - IR drop, VDD / VSS
     - 1.08% / 1.49% (limit 0.8%)
   * - coverage, lines / branches
     - 100% / 100%
   * - mutants, all / control
     - 86.7% / 90%
   * - DRC, router markers
     - 0, 0

The drop sits at the supply pins of the state macros at the slice's spine
end. Of the slice's 72.3 mW, 67.4 mW is register-file power: the platform's
Liberty for the register files charges 1.345 pJ on every clock edge, 2.8 mW
each at 900 MHz, and the command adds the specification's 0.8 mW (128x64) or
0.3 mW (32x46) on top. The requirements assume those figures in all. With
them, the same grid and feed points give 0.49% on VDD and 0.50% on VSS, from
a run of the command's own IR script with the register-file powers replaced
and nothing else changed (not a sign-off result). The row in signoff/pending
says so, and the closing note of this pass raises the locked ``macro_mw``.

Top
~~~

At landing the top's run had been going for 95 minutes and had passed every
check it had finished: lock, design, bench, coverage (lines and branches
above 99.7%), mutants (27 of 30, control 20 of 20), gatesim (22 of 22),
size, equivalence, rtl, structure, crossings, placement, macros, grid,
routing, lvs, corners, parasitics, slack (45 of 45 items in both modes at
every corner), clocks, electrical, sdc, constrained and exceptions. Power
and IR stand open on their pending rows: the locked top limits give
``macro_mw`` for the register files, which lie inside the slices and are no
macros of the top's layout, and the command stops on that before it
measures.

DRC was still running when the run was stopped for landing. The merged GDS
holds all eight slices, and the deck runs over it in 460 windows, five at a
time at ``-j 5``. 238 windows had finished after 85 minutes, so the deck
needs about three hours in all at this setting. The top's verdict, and its
levels check, are therefore not known. The next whole run of the top should
be started alone on the machine with a higher ``-j``. The levels check can at best read open, because the
slice's own run is open on its IR drop (pending row rack_top:levels).

Not done in this pass: a ``make signoff`` from a clean checkout. Both runs
were started by hand with the same commands as its targets, on the build
tree that make had brought up to date.
