Own checks: first runs on the routed layouts
=============================================

The project's own checks cover the targets that the sign-off command does
not measure. Each has a make target and a ``-bad`` target that passes only
when the check fails, for the expected reason, on a bad input kept in
tests/cases/. The figures below are from the layouts of commit ba2fde3 (top
rebuilt with the shift mode and the ref_clk buffer, slice finish with the
port-net rename), before the scan chains were turned round at the top.

Flat timing
-----------

``make flat-timing`` links the routed top and slice netlists, reads the top's
SPEF and the slice's SPEF once for each copy by path, and times both modes at
SS, TT and FF, one session each (about a minute each at two threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift FF
     - Limit
   * - setup worst slack (ps)
     - +34.8
     - +159.4
     - +224.8
     - +938.6
     - +1015.2
     - 0
   * - hold worst slack (ps)
     - +37.5
     - +21.1
     - +8.3
     - +37.5
     - +8.3
     - 0
   * - removal worst slack (ps)
     - none timed
     - none timed
     - none timed
     - +140.1
     - +56.5
     - 0
   * - PLL REF transition (ps)
     - 19.9
     - 14.1
     - 10.9
     - 19.9
     - 10.9
     - 30
   * - PLL CLK load (fF)
     - 5.72
     - 5.90
     - 6.19
     -
     -
     - 12
   * - skew across slices (ps)
     - 33.0
     - 28.9
     - 27.5
     -
     -
     - 100

The worst setup path is ``app_conn[1]`` into the append intake, and the worst
hold path lies inside slice 2's ACK queue (+8.3 ps at FF, against +7.6 ps in
the slice's own sign-off). No net is left without parasitics. The first run
found 912 such nets (114 in each slice copy): the renamed inside nets of bus
ports kept their brackets, which the SPEF reader takes for bus bits. The
finish stages now write them with underscores.

The bad cases: a slice SPEF without its clock nets (3,560 nets unannotated),
a weak buffer ahead of slice 0's clock pin (445.3 ps of skew), and five times
the wire capacitance on the PLL's nets (17.35 fF load, 32.6 ps at REF).

Gate-level simulations
----------------------

``make scan-shift`` traces every top chain in the routed DEFs for its length
and polarity, then shifts a marker and a PRBS-31 pattern through all eight
chains of the routed netlists in the four-state simulator (about 75 s). All
eight come back after 9,445 or 9,446 cycles with the traced polarity, and the
chains hold all 75,563 scan flip-flops. The bad case moves one flip-flop off
chain 1, which then returns one cycle early with the other polarity.

``make reset-xcheck`` runs the routed netlists from X through the PLL's
start-up and both resets, and samples the nine control outputs after every
``clk_axil`` edge. All are 0 or 1 in 388 samples from reset release, and
register reads return no X (5 to 10 s). The bad case ties the AXI reset off
ahead of ``axil_bvalid``, which then stays X.

Both simulations run at zero delay with the cells' timing blocks off, so
they say nothing of timing. The reset check covers power-up only. The kit
has Verilog models of its RVT cells alone, and the LVT and SLVT cells are
simulated as renamed copies of them.

Idle power
----------

``make idle-power`` runs the top bench's workload on the routed netlists of
both levels at gate level, records activity in the load window (10,000
cycles) and in the idle window, which starts 1,000 cycles after the last
transfer at the ports, and measures standard-cell power at TT with the
extracted parasitics. Load is 37.24 mW and idle 0.97 mW, 2.61% against the
15% limit; idle is mostly leakage. The bad case places the idle window
inside the load and reads 98.0%. A window run takes about 15 minutes.

Layout
------

``make check-layout`` reads the routed DEFs of both levels (about 40 s).

.. list-table::
   :header-rows: 1

   * - Check
     - Measured
     - Limit
   * - slice outline
     - 169.884 x 122.040 um, 1.392:1, long side east-west
     - 1.4:1, within 0.02
   * - slice utilization (routed)
     - 54.86%
     - 53%, within 2 points after the tree and hold repair
   * - die aspect
     - 405.504 x 559.296 um, 1:1.379
     - about 1:1.4, within 0.05
   * - channels between slices
     - 11.976 um
     - 12 um
   * - PLL ring
     - no instance, no foreign wire, every PLL net in its own opening
     - cell-free, no signal routing
   * - slice pairs and pins
     - four mirrored pairs, 4,392 of 4,392 pins on the spine edge
     - all
   * - port sides
     - ref_clk north, the other 636 south
     - as planned
   * - SLVT share
     - 9.01% (31,039 of 344,530 cells)
     - 25%

On the first top route the PLL's clock net ran 0.24 um inside the ring, in
the opening of the LOCK pin next to its own. The openings of EN, CLK and
LOCK had merged into one 6 um gap, so the floorplan's opening margin went
from 1 um to 0.5 um.

Repeated on the layouts of 804e5ae
----------------------------------

After the top's scan chains were turned round (804e5ae), every own check ran
again on the final layouts from commit 05fd0bf, with the same results:
flat timing passes (setup +36.5 ps at SS, hold +8.3 ps at FF, shift removal
+40.1 ps at FF, skew across slices 42.8 ps, PLL load 5.90 fF at SS and
6.38 fF at FF, REF transition 19.8 ps), all eight chains shift with the
traced lengths, the reset check passes, the layout checks pass (SLVT 8.98%),
and idle power is 2.62% (0.97 mW against 37.21 mW). The scan, reset and
layout checks failed on their bad inputs again.


Repeated on the layouts of 5156ac6
----------------------------------

Every own check and its ``-bad`` twin ran again on the layouts of 5156ac6
(run from the tree of that commit), one after the other beside the whole
sign-off runs.
All pass, and every bad case fails as it should.

.. list-table::
   :header-rows: 1

   * - Figure
     - 804e5ae layouts
     - 5156ac6 layouts
     - Limit
   * - flat setup, func SS
     - +36.5 ps
     - +53.1 ps
     - 0
   * - flat hold, FF (both modes)
     - +8.3 ps
     - +7.7 ps
     - 0
   * - shift removal, FF
     - +40.1 ps
     - +41.6 ps
     - 0
   * - skew across slices, SS
     - 42.8 ps
     - 43.4 ps
     - 100 ps
   * - PLL CLK load, SS / FF
     - 5.90 / 6.38 fF
     - 6.04 / 6.51 fF
     - 12 fF
   * - PLL REF transition, SS
     - 19.8 ps
     - 19.8 ps
     - 30 ps
   * - scan chains
     - 8 of 9,445 or 9,446, 75,563 flip-flops
     - the same
     - every chain shifts
   * - control outputs known after reset
     - 9 of 9
     - 9 of 9
     - all
   * - SLVT share
     - 8.98%
     - 6.94% (23,863 of 343,748 cells)
     - 25%
   * - idle power against load
     - 2.62% (0.97 of 37.21 mW)
     - 2.33% (0.87 of 37.47 mW)
     - 15%

The layout checks read the same outline and channels as before (die
405.504 x 559.296 um, channels 11.976 um, slice 1.392:1 at 54.89%), and the
PLL ring is still free of cells and foreign wires. The worst flat hold path
at FF is the slice's own (+7.7 ps, against +8.2 ps in the slice's sign-off
run), within the few picoseconds that flat timing is expected to lose
inside a block.
