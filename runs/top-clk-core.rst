Top: the forwarded core clock on its own route
================================================

The RTL now brings the core root out on ``clk_core`` through a kept
``BUFx12f`` (``u_clocking.u_core_fwd_buffer``), after the lock gate and the
bypass mux. Left to the old clock-tree script, that buffer would have been
moved below a row tap with every other sink of the root, and its pin would
have come out behind the port registers instead of ahead of them. The top
was rebuilt from synthesis on the slice views of 5156ac6 with these changes.

Constraints. ``core_fwd_clk`` is a generated clock on ``clk_core``, from the
PLL pin in func and from ``ref_clk`` in shift, as ``axil_fwd_clk`` is on
``clk_axil``. The port budgets did not move.

Floorplan. ``clk_core`` joins the south pin row between the ACK and append
groups and lands on M5 at x = 204.4 um.

Clock tree. The trunk script leaves the forwarding buffer on the root and
moves it beside the core clock mux. Six ``BUFx12`` repeaters
(``clock_core_port_1`` to ``_6``), spaced evenly at 83.9 um, take its output
straight down the spine at x = 204.4 um from y = 504.6 um to the bottom row
and drive the pin. The cells and their nets are dont_touch and are not in the
tree builder's net list. The router put the six long stages on M7 (83 to 84
um each, with 18 um of M6 on the first, which runs 18 um west from the mux)
and the 3.5 um stub into the pin on M2 and M3. At the tree stage the lead
read 252.1 ps at SS and 152.1 ps at FF, so the route was kept.

Port nets. The first build with the chain (run 1 below) passed flat timing,
but the sign-off electrical check failed on one port:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 472 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: app_valid

At the tree stage ``app_valid`` drove one buffer. In the final netlist that
buffer was gone and a ``NAND2x1`` and a new hold buffer sat on the port net,
so the repairs at global route, the only steps there that change cells, had
removed it. The 5156ac6 build did not show this. The tree stage now sets
every port net dont_touch right after the port buffers go in, so later
repairs work behind the port buffers. In run 2 every one of
the 488 input ports drives buffers alone, and the same check passes.

The lead comes from flat timing with extracted parasitics (``make
flat-timing``), run 2:

.. code-block:: text

   port registers 874, mean arrival 684.8 ps
   clk_core pin 355.0 ps, lead 329.8 ps
   PASS clk_core_lead_ps 329.8 >=100 func ss
   PASS clk_core_lead_ps 233.8 >=0 func tt
   PASS clk_core_lead_ps 178.8 >=0 func ff

With the seven buffers swapped for ``HB4xp67`` cells, the bad case reads
``FAIL clk_core_lead_ps -1061.3 >=100 func ss`` (``make flat-timing-bad``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 5156ac6 layouts
     - run 1
     - run 2 (port nets held)
   * - clk_core lead at SS / TT / FF (flat)
     - no port
     - 327.2 / 230.6 / 175.5 ps
     - 329.8 / 233.8 / 178.8 ps
   * - flow setup WNS at SS, both modes
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - flow hold at SS / FF, both modes
     - +47.9 / +13.0 ps
     - +40.7 / +11.5 ps
     - +43.7 / +11.0 ps
   * - flat setup at SS, func
     - +53.1 ps
     - +53.1 ps
     - +53.1 ps
   * - flat hold at FF, func and shift
     - +7.7 ps
     - +7.7 ps
     - +7.7 ps
   * - flat removal at FF, shift
     - +41.6 ps
     - +46.1 ps
     - +32.2 ps
   * - PLL CLK load at SS / FF (flat)
     - 6.04 / 6.51 fF
     - 6.16 / 6.63 fF
     - 6.16 / 6.63 fF
   * - cross-slice skew at SS (flat)
     - 43.4 ps
     - 42.4 ps
     - 43.5 ps
   * - mean core insertion at SS (flow)
     - 625.6 ps
     - 687.8 ps
     - 691.0 ps
   * - top cells, of them buffers
     - 33,292, 17,569
     - 32,648, 16,937
     - 32,892, 17,181
   * - sign-off setup SS / hold FF, func (timing checks only)
     - +64.2 / +12.1 ps
     - +48.2 / +11.3 ps
     - +51.9 / +10.3 ps
   * - router violations, antennas
     - 0, 0
     - 0, 0
     - 0, 0

The mean insertion of the core tree at SS came out about 65 ps later than on
the 5156ac6 layouts, with the trunk on the same layers. The cause was not
traced. Timing at both levels still closes, and it lengthens the lead.

Sign-off ran only its timing groups (corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions) on these layouts. On run 2 all
eight pass, with setup at SS of +51.9 ps in func and +937.8 ps in shift and
hold at FF of +10.3 ps in both modes. Not run here: the
whole sign-off run, the gate-level simulations, idle power, scan shift and
equivalence on the new netlist.
