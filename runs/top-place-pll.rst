Top placement: PLL clock load and the lock path
===============================================

The first top placement ran against a stand-in slice abstract of the planned
155 x 111 um outline. Core-clock setup passed (+55 ps), but two paths from the
PLL's ``LOCK`` pin to the north slices' ``wake`` pins missed their 1 ns bound by
76.6 ps and 53.6 ps. Synthesis had built the reset synchronizer's test bypass
as a glitch-free multiplexer with a consensus term, so the raw lock signal
reached the core reset and, through it, every slice's wake and reset pins.

We rebuilt the bypass from cells (an inverter and an AO22, as in the clock
multiplexer), which removes the consensus term. No path from ``LOCK`` reaches a
slice pin since.

With the real placement-stage slice views (169.9 x 122.0 um) the placer then
left the PLL's clock loads 75 to 125 um from the PLL, which is far over the
PLL's 12 fF output limit, and the lock path looped down the spine and back (953
ps against the 1 ns bound). The cells on the PLL's clock output, with their
drivers and loads, are now held in an 8 um strip south of the PLL ring.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - PLL clock loads from the PLL
     - 75 to 125 um
     - about 15 um, about 9 fF estimated
   * - LOCK to the lock synchronizer
     - 953 ps
     - 80 ps
   * - Worst LOCK path slack
     - +47 ps
     - +179 ps
   * - Core-clock worst setup slack
     - +55 ps (stand-in slice)
     - +78.7 ps (real views)

The die is 405.5 x 559.3 um, with slices every 134.0 um in height and a 55.3 um
spine. Global routing ends with no overflow. The slice views carry an ideal
clock, so these figures are estimates until the slice has its tree and routing.
