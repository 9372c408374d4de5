Spare cells and the ECO stage
=============================

Both levels gained spare cell groups at placement and an ECO stage between
detailed routing and finish (specification, section Spare cells and ECOs). The
runs were made on the working tree of 679b1e2 with these changes. The
slice's synthesized netlist and floorplan database were byte-identical to
those of the 5156ac6 layouts, so every difference in the slice comes from
placement on.

The top was run from the synthesized top netlist of the 5156ac6 layouts.
The RTL of 679b1e2 adds a ``clk_core`` port that no port group of the top
floorplan holds yet, and that floorplan stops on it.

Where the spares go in
----------------------

The first version made the groups right after the chains were stitched,
each group abutted in one row, and let the repair and the legalization
place the design around them. The design cells then moved, and the routed
slice lost setup slack and grew:

::

   cells 39173
   spare_cells 420
   utilization_pct 55.40
   setup_worst_slack_ss_ps 34.4
   hold_worst_slack_ff_ps 6.5

Sign-off read +41.0 ps of setup at SS and +6.1 ps of hold at FF on that
layout (12 checks of the timing and layout groups passed), and the project's
layout check failed the routed slice's utilization at 55.40%. A variant that
kept the groups out of the lane channels placed only 23 groups and came to
+31.2 ps and +4.7 ps after routing, so the loss was not from crowding the
channels.

The groups now go into the free sites of the legal placement, each cell as
near its group's point as the gaps allow, so no design cell moves. The
placed slice is then the same as without spares: 35,753 cells, +12.6 ps of
setup and the same SLVT share. The clock tree and the repairs after it still
see the spare flip-flops as sinks, and the routed slice differs by 165 cells.

ECO stage
---------

The first ECO run repaired at every step whatever the design's state. The
slice met every check on its extracted parasitics (hold +6.5 ps at FF with
the scan enable free), and still the hold repair padded the 1,582 endpoints
that met hold by less than the 5 ps margin:

::

   cells_added 850
   cells_resized 157
   nets_rerouted 1993
   router_violations 0
   hold_worst_slack_ff_ps   6.5   8.9

The route stage had already judged those endpoints, so the stage now repairs
only a check that misses. That run also showed that the reroute works: the
1,993 nets were routed again with no violation, in a 24 s stage. On the
current layouts every count is zero at both levels.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 5156ac6
     - With spares and ECO
   * - slice spares
     - none
     - 40 groups, 400 cells
   * - slice cells routed (spares apart)
     - 38,807
     - 38,972
   * - slice utilization routed, spares apart
     - 54.89%
     - 54.83% and 0.27% of spares
   * - slice setup at SS, flow / sign-off
     - +53.1 / +68.8 ps
     - +41.6 / +52.2 ps
   * - slice hold at FF, flow / sign-off
     - +7.7 / +8.2 ps
     - +7.1 / +4.5 ps
   * - slice ECO stage
     - none
     - nothing changed, 12 s
   * - top spares
     - none
     - 36 groups, 360 cells
   * - top cells routed (spares apart)
     - 33,292
     - 35,057
   * - top setup at SS, hold at FF (flow)
     - 0 WNS, +13.0 ps
     - +40.4 ps, +3.4 ps
   * - top ECO stage
     - none
     - nothing changed, 43 s

The top took 1,763 more buffers than at 5156ac6 and ended with +3.4 ps of
hold at FF, under the 5 ps that it keeps in hand for flat timing. Its slice
views changed with the slice, so this run does not tell how much of that
comes from the top's own spares.

Sign-off
--------

``signoff run signoff/rack_slice.toml --only timing,layout`` on the slice:
12 checks passed (placement, grid, macros, electrical, parasitics, slack,
corners, routing, exceptions, clocks, constrained, sdc), antenna is not
applicable. Port skew read 18.3 ps, clock skew 31.2 ps and clock slew
38.0 ps. Hold at FF is +4.5 ps, under the 5 ps that the slice keeps for
flat timing, where hold inside the slice reads worse. Power and IR failed
because they could not run: the top's bench does not build at 679b1e2, whose
``rtl/rack_clock_buffer.sv`` instantiates ``BUFx12f_ASAP7_75t_R`` with no
model given to the bench. That is not a result of these changes, and the
slice's IR drop with spares is unchecked.

On the same layouts the scan shift check passed (8 chains of 9,445 or 9,446
flip-flops, 712 spare flip-flops off the chains), as did the reset X check,
the layout check (11 of 11), the floorplan check and the equivalence of the
placed slice with the RTL.

Not run: DRC, LVS, the top's sign-off, flat timing and idle power.
``runs/signoff.csv`` still holds the 5156ac6 figures, so the record check
will need the new ones.
