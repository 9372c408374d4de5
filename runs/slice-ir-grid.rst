Slice IR drop: state-macro straps and a finer top M7 pitch
==========================================================

The slice's whole sign-off run of 0683292 left one check open, its IR drop:
1.08% on VDD and 1.49% on VSS against the slice's 0.8% share, at the supply
pins of the three state macros on the spine edge. The banks stayed at or
below 0.76%.

Cause
-----

The current files from the command's IR step (``ir/VSS.current.csv``) show
where the drop builds up. Each state macro is 6.08 um wide, and the core M5
straps stand 5.4 um apart, so one or two straps of each net crossed it. Its
whole current (about 4.4 mA a net) went through those straps and the few
M4-to-M5 cuts under them. The VSS current came in at the nearest crossing of
a top M7 strap with the slice's M6 straps, 4 um east of the macro's centre,
and ran there along four 0.288 um M6 straps at about 1.4 mA each. At
0.38 ohm a square that length of M6 alone gives about 6 mV of the 10.4 mV.
The VDD strap of the top happened to lie over the macros, which is why VDD
was better.

What-if runs
------------

Before changing the flow, the command's own IR script was run again on the
signed-off slice database of 0683292 with the grid or the feed points edited
in a scratch session (straps added by the grid generator, feed points moved
as the top would place them). Power and everything else were unchanged.
These are estimates to choose the fix, not sign-off results.

.. list-table::
   :header-rows: 1

   * - Variant
     - VDD drop
     - VSS drop
   * - as signed off (M5 at 5.4 um, top M7 at 10.24 um)
     - 1.08%
     - 1.49%
   * - M5 straps every 1.08 um over all register files
     - 0.49%
     - 1.05%
   * - the same, plus M6 straps every 1.296 um over them
     - 0.49%
     - 0.93%
   * - top M7 at 5.12 um alone
     - 0.99%
     - 1.10%
   * - M5 straps every 1.08 um and top M7 at 5.12 um
     - 0.48%
     - 0.50%

Neither change is enough alone. The M5 straps take the current off the
macro's rails, and the finer M7 pitch halves the M6 run to the nearest feed.
With the top at 5.12 um alone, the banks came to 0.58% and 0.55%, so only
the state macros get the extra straps, which leaves M5 over the banks free
for routing.

Fix
---

- The state macros have a grid of their own with M5 straps every 1.08 um.
  The straps stay 0.6 um off the pin edge. The grid's halo is kept only east
  and west: with the full halo, the core straps stopped short of the row
  below the lowest macro and its rails had no via (the grid generator warned
  of this on the first try, and the halo was narrowed).
- The top's M7 straps run at 5.12 um instead of 10.24 um. The slice's feed
  points are regenerated from the routed DEFs: 736 on VDD and 759 on VSS
  (391 and 368 before).

Results
-------

Both levels were rebuilt from the floorplan with these settings (commit
1d749ac). The flows closed as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0683292 layouts
     - 1d749ac layouts
   * - slice setup, flow, SS
     - +36.5 ps
     - +52.2 ps
   * - slice hold, flow, FF
     - +4.3 ps
     - +7.8 ps
   * - slice cells, utilization
     - 38,999, 54.86%
     - 38,785, 54.88%
   * - top cells (buffers)
     - 32,656 (16,946)
     - 34,628 (18,913)
   * - top hold, flow, FF
     - +9.8 ps
     - +5.6 ps
   * - slice IR drop, sign-off, VDD / VSS
     - 1.08% / 1.49%
     - 0.53% / 0.59%
   * - slice power, sign-off
     - 72.25 mW
     - 72.26 mW

The IR figures come from ``signoff run signoff/rack_slice.toml --only
power,ir`` on the rebuilt slice, which then reported that nothing failed
under the pending IR row, so the row was removed. The top took about 2,000
more buffers, most of them hold buffers of the shift mode at global route
(4,449 against 4,051).

The project's own checks were repeated on the new layouts and all pass (flat
timing, scan shift, reset check, layout checks): flat setup +19.4 ps at SS
(it was +36.5 ps), hold +5.6 ps at FF (+8.3 ps), shift removal +129.1 ps at
FF, skew across slices 46.1 ps, PLL clock load 6.02 fF at SS and 6.49 fF at
FF, reference transition 19.9 ps. The flat setup margin is smaller than
before, and the whole sign-off runs of this layout are recorded in
signoff-whole.
