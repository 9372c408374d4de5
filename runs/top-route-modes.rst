Top: shift mode in the repair, and a buffer for the PLL reference
===================================================================

The first routed top (top-route-first) missed four sign-off items: removal
and hold in shift mode on rst_axil_n, 44.2 ps of slew at the PLL's REF pin,
29 scan-enable pins just over their slew limit, and no buffer on ref_clk. The
top was rebuilt from its floorplan with three changes.

Shift in the repair. The tree, route and finish stages now read the shift
constraints as a second mode, with its own scenes at SS and FF beside the
functional ones (flow/top_modes.tcl). The scenes are defined before the shift
constraints are read, so that their port budgets find the mean register
arrival. Hold repair then works on both modes at once, and the old trick of
freeing scan enable during hold repair is gone. Before the change, the shift
input delays counted from the clock root, about 400 ps ahead of the
registers, and nothing repaired the AXI reset synchronizer, which sits about
230 ps behind the core registers.

A buffer for ref_clk. New rows north of the PLL ring, under the ref_clk
port, hold a BUFx12 fixed below the port. It drives REF through the ring's
north opening and the bypass mux round the ring. The core grid now reaches
those rows on M5 and M6, with the M5 tracks in line with REF kept free.

Scan enable. The design repair at the tree and at global route also buffers
the nets of ports under case analysis, with a 5% slew margin, because scan
enable is under case analysis in both modes and was left alone before. (From
commit 5156ac6 on, the flow lifts the functional case around the repair
instead; see scan-enable-repair.)

.. list-table::
   :header-rows: 1

   * - Item (sign-off, own extraction)
     - top-route-first
     - top-route-modes
   * - removal, shift, rst_axil_n
     - -138 ps SS, -92 ps FF
     - passes (flat: +140.1 ps SS, +56.5 ps FF)
   * - hold, shift
     - -14.8 ps FF
     - passes (+8.3 ps FF)
   * - hold, functional
     - +0.3 ps FF
     - passes (flow +12.6 ps FF)
   * - setup, functional
     - +32 ps SS
     - +24.2 ps (sign-off figure setup_slack_ns)
   * - PLL REF slew at SS
     - 44.2 ps
     - 19.9 ps
   * - scan-enable slew
     - 29 pins at 0.330 ns (limit 0.320)
     - none over
   * - port buffers
     - ref_clk without
     - every port
   * - cells, of them buffers
     - 32,928
     - 32,538, 16,828 buffers
   * - PLL CLK load
     - 5.7 fF
     - 5.72 fF

The sign-off slack, electrical, clocks, sdc, constrained and exceptions
groups all pass on the rebuilt top (run with --only, out of the repository's
build folder). The exceptions check notes that the hold exception on the
PLL's LOCK pin lies inside one clock and needs the project's argument. It is
given in the specification, section Timing exceptions.

Port buffering inside the slice had left the old net named like its port on
the inside of each buffer. A netlist written from the DEF then tied the two
together, and a first whole sign-off run of the slice failed structure (118
loops and fighting drivers) and equivalence on every output. The finish
stages now rename such nets with a ``_core`` suffix. A first rename kept the
brackets of bus bits, and flat timing then found 114 nets of each slice copy
without parasitics, because the SPEF reader took ``cfg_rdata[0]_core`` for a
bit of a bus. Brackets now become underscores.

Not covered by this run: the PLL ring's south openings for EN, CLK and LOCK
lie about 2 um apart and merge into one gap of 6 um. The layout check passes
every PLL net in its own opening on this route, but the router could use a
neighbour's opening on another run. Narrowing the opening margin from 1 um to
0.5 um would keep them apart and needs a new floorplan.
