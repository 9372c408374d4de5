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

The end of its report:

::

   PASS  drc          3 of 3 items passed, 2738 s
           note: the deck ran on 45 of the die's 221 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 2836 s
           note: static, with ideal supplies: VDD at the 736 points of power.sources; VSS at the 759 points of power.sources
   PASS  gatesim      22 of 22 items passed, 3057 s
   PASS  mutants      2 of 2 items passed, 3166 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS rack_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The slice's worst setup path runs from the walk control's token register to
a lane's lost-bit register, and its worst hold path at FF lies in the ACK
queue. Four mutants survive, three of which no port can see
(bench-mutants); the fourth, control mutant 101, only adds a write-back of
bits a record already holds.

Top
~~~

``SIGNOFF OPEN rack_top (not signed off): 27 passed; open: power, ir``, in
64 minutes alone on the machine at ``-j 14``. Not
applicable: frozen, antenna, rebuilt, faults, record. The levels check
passes on the slice's SIGNOFF PASS, and the ACK-rate goal passes.

::

   OPEN  power        0 of 1 items passed, 811 s
           error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero [open: ...]
   PASS  drc          3 of 3 items passed, 3848 s
           note: the deck ran on 460 of the die's 2296 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN rack_top (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS / TT / FF (func)
     - +64.2 / +189.1 / +249.6 ps
   * - hold slack, SS / TT / FF (both modes)
     - +46.2 / +25.0 / +12.1 ps
   * - shift removal, SS / TT / FF
     - +131.2 / +78.8 / +50.5 ps
   * - port skew (core_clk, SS), clock slew (TT)
     - 17.1 ps (limit 55.6), 23.8 ps (limit 60)
   * - PLL REF transition, CLK load (SS)
     - 19.7 ps (limit 30), 6.00 fF (limit 12)
   * - cells synthesized (buffers and ties aside), placed
     - 15,704, 33,292 (slices not counted)
   * - die, core
     - 405.504 x 559.296 um, 403.326 x 557.010 um
   * - wire length, vias
     - 550,200 um (M7 77,350 um), 312,924
   * - coverage, lines / branches
     - 99.80% (1,018 of 1,020) / 99.75% (399 of 400)
   * - mutants, all / control
     - 27 of 30 (90%) / 20 of 20 (100%)
   * - DRC, over the merged GDS
     - 0 violations on 460 of 2,296 windows drawn by the command; 293,569
       markers in 15 rules that stock blocks break too, not judged
   * - LVS
     - 0 opens of 34,796 nets, 0 shorts, every port labelled (slices traced
       to their pins)
   * - gate-level simulation
     - 22 of 22
   * - ACK rate goal
     - 314.9 Mpps (at least 298)

Power and IR stand open on their pending rows. The command stops before it
measures: "power.macro_mw: fakeregfile_128x64 must be a macro of the
layout, with a power above zero". The locked top limits give ``macro_mw``
for the register files, which lie inside the slices and are no macros of the
top's layout, and the slices' own runs measure them.

The first whole run of the top was started a minute after the slice's,
with ``-j 9``, while the slice's folder under build/signoff had been emptied
and held no report yet. It ended in SIGNOFF FAIL on its levels check alone:
"rack_slice: no run of its own has judged this GDS". Every other check of
that run passed, with the figures above. Once the slice's run had finished,
``--only levels`` passed, and the top ran whole again, alone on the machine
with ``-j 14``.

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
