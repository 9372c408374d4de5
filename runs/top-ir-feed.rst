Top IR drop: bump pads, the slice's supply pins and the PLL straps
==================================================================

Once the locked top limits stopped naming the register files, the top's
power and IR checks could run for the first time. On the layouts of commit
5156ac6 (``signoff run signoff/rack_top.toml --only power,ir``, with the
new limits of b5dd927) power passed at 587.54 mW, each slice counting with
the 72.26 mW of its own run. IR failed on every rail against the top's 1.3%:

.. code-block:: text

   error drop/VDD: power.sources: ['M7', 18.44, 20] lies on no wire of VDD
   fail drop/VDDPLL: 9.7107 % (at most 1.3), 68 mV at u_clocking.u_pll
   fail drop/VSS: 8.318 % (at most 1.3), 58.2 mV at u_slice_7
   fail drop/VSSPLL: 9.7107 % (at most 1.3), 68 mV at u_clocking.u_pll

Causes
------

VDD. The typed list of supply sources still named the M7 straps of the
10.24 um pitch, which the slice IR fix had halved to 5.12 um. Half of the
VDD points no longer lay on a VDD strap. The list is now generated from the
routed DEF and the bump plan (scripts/bump_sources.py), and compared with
the committed file before every whole run.

VSS. The current files show each slice's whole current entering the top's
grid on a single column, at the middle of the slice, where one via array a
slice strap carries about 9 mA. The drop analysis draws a block's current at
the centre of each of its supply pin shapes, and the slice's abstract had
one pin shape a whole-width M6 strap. Where a fed VSS strap ran over that
column (the east slices) the drop stayed small, and where it did not (the
west slices) the current ran 5 um along M6 to the next one. Each bump was
also a single point on one 0.544 um strap, while a bump pad covers every
strap of its net within its width.

PLL pair. The PLL's supply pins were 0.544 um wide, and so were their straps,
13 um long from the bump point to the pin, about 9.6 ohm. The analysis counts
the PLL at 5.6 mW, because it adds the limits' 2.8 mW to the 2.8 mW of the
PLL's Liberty, so 8 mA flows where the requirement gives 4 mA.

What-if runs
------------

The command's own IR script was run again in a scratch session on the same
database with the sources or the slice's abstract edited. Power and all else
were unchanged. These are estimates to choose the fix, not sign-off results.

.. list-table::
   :header-rows: 1

   * - Variant (VSS unless named)
     - Drop
   * - as run: one point a bump, whole-width slice pins
     - 8.32%
   * - every strap under a 16 um bump pad fed, whole-width pins
     - 4.69% (west slices 29 mV, east 3.5 mV)
   * - the same, with M7 straps 1.6 um wide
     - 4.15%
   * - slice pins cut into 5.12 um pieces, one point a bump
     - 1.44%
   * - pieces and 16 um pads
     - 0.16% (VDD 0.26%)
   * - pieces, pads and 1.6 um M7 straps
     - 0.16%

Wider straps change little once the current is spread, so the M7 straps stay
at 0.544 um and leave routing tracks free.

Fixes
-----

- The slice's abstract cuts each M6 supply pin into pieces one top strap
  pitch long, each holding one crossing of its net, so that the current is
  drawn along the straps as the slice draws it. The layout's straps stay
  whole (flow/slice_views.tcl).
- Each bump feeds every M7 strap of its net under its 16 um pad. The sources
  are generated from the routed DEF and the bump plan.
- The PLL's supply pins are 6 um wide, and their straps as wide, with the
  bump pad on the strap's south end.

Results on the rebuilt layouts are in the whole runs of the closure work.
