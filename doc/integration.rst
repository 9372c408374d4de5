=================================
Nailsea-RACK integration notes
=================================

Nailsea-RACK sits between the ACK parser, the transmit engine and the
retransmit scheduler of one 200 GbE port, with its own PLL at the north end of
its spine. It is delivered as one hard block that contains eight copies of
the hardened slice. Its outline is set from the placed cell area at RTL
freeze and is given in the floorplan section of the Nailsea-RACK
specification and in the block's LEF. Its ports, registers and timing are
given in the Nailsea-RACK interface document.

Clocks
======

The block makes its own 900 MHz core clock from ``ref_clk``, which must be a
100 MHz clock with at most 30 ps transition at the PLL's ``REF`` pin. It
enters on the north edge, just above the PLL.

The ACK, append and loss ports are clocked by ``clk_core``, the block's
900 MHz core root brought out on the south edge between the ACK and append
pins. The next section explains how the neighbours are clocked from it.

The AXI4-Lite master must be clocked by ``clk_axil``, the forwarded 450 MHz
register clock, or by a copy in phase with it at the pin. Its ports are timed
against ``clk_axil`` at the pin. ``clk_axil`` keeps running through a core
reset and stops while the PLL is out of lock.

``test_mode`` and ``scan_en`` must be held low in func mode. In shift,
``test_mode`` and ``scan_en`` are high and ``ref_clk`` runs at 100 MHz as the
shift clock, with the PLL bypassed. ``clk_core`` and ``clk_axil`` then both
carry ``ref_clk``. ``scan_out`` must be sampled in shift only. In func mode it
shows a slice register and is not timed.

Clocking the neighbours from clk_core
-------------------------------------

The ACK, append and loss budgets in the interface document count from the
mean arrival of the core clock at the top level's registers, not from a pin.
The port registers' own mean is within 5 ps of it, and the lead below is
measured to them. A neighbour meets the budgets when its own launch and
capture registers are clocked at that same time. ``clk_core`` leaves the core root beside the PLL,
ahead of the block's tree, and runs down the spine on its own buffered route,
so its pin is early. The difference is the lead, and the chip's tree from the
``clk_core`` pin to each neighbour's registers must have that insertion
delay.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``clk_core`` pin
     - Port registers, mean
     - Lead
   * - SS
     - 373.6 ps
     - 652.9 ps
     - 279.3 ps
   * - TT
     - 271.4 ps
     - 470.9 ps
     - 199.5 ps
   * - FF
     - 214.1 ps
     - 367.5 ps
     - 153.5 ps

Times are from the PLL's ``CLK`` pin, from flat timing of both levels with
extracted parasitics and 5 fF on the pin (final layouts, run
make-signoff-clean). The port registers are the 875
registers that take the ACK, append and loss inputs or drive their outputs.
A heavier load makes the pin later and the lead shorter, so the chip should
buffer ``clk_core`` right at the pin.

Take the ACK parser as an example. It abuts the south edge, and its own tree
takes about 100 ps at SS, so the chip adds about 180 ps of delay between the
``clk_core`` pin and the root of the parser's tree. The parser then launches
at our mean register arrival and has the whole 445 ps ACK input delay for its
output path and the wire to our pins.

The transmit engine sits across the die, so its branch from ``clk_core``
includes that crossing. The crossing, its repeaters and the engine's own tree
must fit inside the lead (279.3 ps at SS), and the chip pads the branch up to
it. The data's crossing back to our append pins then comes out of the 610 ps
append input delay. The retransmit scheduler is clocked in the same way as
the parser.

The lead must be matched at every corner, and it shrinks from SS to FF. A
chip tree built from the same kind of buffers and wire tracks our route
closely. A branch with a large share of wire delay, such as the transmit
engine's, should be checked at FF, where the lead is shortest.

``clk_core`` stops while the PLL is out of lock and keeps running through
both resets, like ``clk_axil``.

What the neighbours provide
===========================

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Neighbour
     - Must provide
   * - ACK parser
     - ACK descriptors within the ACK input delay, from logic that abuts the
       south edge, on a tree from ``clk_core`` that matches the lead
   * - transmit engine
     - appends and rewrites within the append input delay, on a branch from
       ``clk_core`` across the die that matches the lead, records appended
       in sequence order, and a rewrite only for a slot that it appended
   * - retransmit scheduler
     - ``loss_ready`` and the capture of ``loss_report`` within the loss
       port budgets, on a tree from ``clk_core`` that matches the lead. It must ignore reports for connections that it has closed,
       because reports already queued are still sent
   * - register master
     - AXI4-Lite on ``clk_axil`` within the register port budgets. Software
       stops a
       connection's traffic before closing or reopening it, and reopens every
       connection after a core reset. The master must be reset by
       ``rst_axil_n`` too and hold its valids low while it is asserted, as
       AXI4-Lite requires
   * - reset controller
     - ``rst_n`` and ``rst_axil_n``, asserted at any time and released at any
       time, since both are synchronized inside. The ready and valid outputs
       of each domain fall straight from its reset pin, between clock edges,
       and a neighbour must not expect them a cycle later. These paths are
       bounded to 1 ns with no hold check, like the reset pins themselves

Supplies and bumps
==================

``VDD`` and ``VSS`` come from bumps over the block, each on a 40 um pitch,
landing on the block's M7 straps. Each bump's pad (16 um) must join every M7
strap of its net under it, three at the block's 5.12 um strap pitch, which is
how the block's IR check is fed. ``VDDPLL`` and ``VSSPLL`` come from two
dedicated bumps just south of the PLL at core voltage. The PLL draws 4 mA
from them, and the chip must keep them apart from the core grid up to the
bumps. The
block's 2% static drop limit is measured from the bumps, and the block uses
all of it (0.7% inside a slice and 1.3% at the top level). The chip must
therefore deliver the nominal voltage at the bumps.

PLL keep-out
============

The PLL is a 40 x 30 um black box with a 6 um ring around it at the north end
of the spine. No cell may be placed in the ring and no signal other than the
PLL's own may be routed over the PLL or the ring, on any layer. That also holds
for chip-level routing on the layers above M7. The PLL's pins leave through
openings in the ring, the reference to the north and the clock and supplies to
the south.

PLL views
=========

We write the PLL's views ourselves from the figures in the requirements.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - LEF
     - 40 x 30 um body with M1 to M7 blocked except at the pins. ``CLK``,
       ``LOCK`` and ``EN`` are on M5 at the south edge, ``REF`` on M5 at the
       north edge, and ``VDDPLL`` and ``VSSPLL`` on M7 at the south edge,
       each spanning 6 um as eight fingers of 0.608 um, since the kit allows
       no M7 shape wider than 0.64 um
   * - Liberty
     - slow, typical and fast corners, at most 12 fF on ``CLK``
       (``max_capacitance``) and 30 ps on ``REF`` (``max_transition``). No
       input pin capacitance is given, because the requirements give no
       figure. The 4 mA draw appears as leakage, 4 mA times the corner's
       voltage
   * - simulation model
     - ``CLK`` at nine times ``REF``. ``LOCK`` rises after 8 ``REF`` periods
       that match, and falls when the period changes by more than 1%, when
       ``EN`` is low, or when the testbench asks for it

Pins
====

``ref_clk`` is on the north edge. Every other port is on the south edge,
toward the packet engines. The pins are on M5 and M7, at the positions given
in the block's LEF. The block routes up to M7.

Hand-off views
==============

``make handoff`` builds every view from the final layouts into
``build/handoff/``, and ``make handoff-check`` reads them back. The folder's
``MANIFEST.txt`` gives the commit, whether the tree was clean, the sha256 of
every file and the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 12 26 38 24

   * - View
     - Files
     - Contents
     - Checked by
   * - GDS
     - ``gds/rack_top.gds``
     - the block with the slice layout merged at all eight copies. The PLL
       stays an empty cell ``rack_pll`` for the chip to fill with the analog
       team's layout. The register files are empty cells too, because the
       kit has no layout for them
     - read back: one top cell, eight slice copies with shapes, one empty
       ``rack_pll``
   * - LEF
     - ``lef/rack_top.lef``, ``lef/rack_pll.lef``
     - the block's abstract: pins, M1 to M7 blocked over the whole block
       (which covers the PLL and its ring), and M8, M9 and Pad blocked over
       the PLL and its 6 um ring. The PLL's own LEF
     - trial top: every port of the netlist meets a LEF pin, and every
       routing layer is blocked over the PLL and its ring
   * - Liberty
     - ``lib/rack_top_ss.lib``, ``_tt``, ``_ff``, and ``lib/rack_pll_ss.lib``,
       ``_tt``, ``_ff``
     - one model of the block a corner, each written in a run with only that
       corner loaded, from the func SDC without its port drivers. The PLL's
       views for the same corners
     - trial top at each corner: every port meets a Liberty pin, and
       ``report_checks`` runs on the model
   * - netlist
     - ``netlist/rack_top.v``
     - the routed netlists of ``rack_slice`` and ``rack_top`` in one file.
       The register files and the PLL are cells with Liberty views
     - flat timing from the hand-off files: every leaf cell links to a
       Liberty cell
   * - SPEF
     - ``spef/rack_top_ss.spef``, ``_tt``, ``_ff``,
       ``spef/rack_slice_ss.spef``, ``_tt``, ``_ff``, ``spef/spef_paths.txt``
     - parasitics extracted from each level's final database, one run a
       corner. ``spef_paths.txt`` lists the slice copies ``u_slice_0`` to
       ``u_slice_7``, and each reads the slice file with ``read_spef -path``
     - flat timing: every driver with loads annotated
   * - SDC
     - ``sdc/rack_top.func.ss.sdc``, ``.tt``, ``.ff``, and the same three
       for ``shift``
     - the block's constraints for each mode and corner. Each is written
       from the top's final layout at its corner and names the reference
       register of the port budgets (the register nearest the mean clock
       arrival at the top level's registers, as sign-off counts it), so the
       file stands alone. Every exception, case analysis and clock on an
       inner pin has its reason in a comment beside it
     - flat timing of each mode and corner
   * - budgets
     - ``budgets/rack_slice.func.ss.sdc``, ``.tt``, ``.ff``, and the same
       three for ``shift``
     - the slice's own constraints, which the slice port budgets in the
       interface document come from, written in the same way from the
       slice's final layout
     - timing of the slice alone from the hand-off netlist and slice SPEF,
       against the slice's own constraints

The flat timing of ``make handoff-check`` reads the hand-off netlist, the top
SPEF, the slice SPEF once for each copy and the SDC of one mode and corner,
for func and shift at SS, TT and FF. It must give the worst setup and hold
slack and the worst slack of the port paths (late and early, from the data
inputs and to the outputs) of the project's own flat timing (``make
flat-timing``) within 1 ps. On the final layouts (run make-signoff-clean-1.1)
every figure came within 0.05 ps, and it gave the following (ps).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Mode, corner
     - Setup
     - Hold
     - Input, late
     - Input, early
     - Output, late
     - Output, early
   * - func, SS
     - 1.29
     - 29.50
     - 11.83
     - 60.73
     - 76.38
     - 76.38
   * - func, TT
     - 151.10
     - 16.51
     - 151.10
     - 41.47
     - 195.98
     - 44.99
   * - func, FF
     - 222.76
     - 5.91
     - 222.76
     - 28.18
     - 262.99
     - 27.00
   * - shift, SS
     - 833.45
     - 29.50
     - 833.45
     - 65.95
     - 833.45
     - 76.38
   * - shift, TT
     - 987.51
     - 16.51
     - 1,215.07
     - 44.93
     - 1,215.07
     - 44.99
   * - shift, FF
     - 1,014.64
     - 5.91
     - 1,427.99
     - 30.59
     - 1,427.99
     - 27.00

The same check times the slice alone for each mode and corner, from the
slice's module in the hand-off netlist and the slice SPEF: once with the
slice's own constraints, which find the reference register as they are read,
and once with the budget file of that mode and corner, which must give the
same worst setup, hold and port-path slacks within 1 ps. On the final
layouts (run make-signoff-clean-1.1) every figure came within 0.005 ps, and
the budget files gave the following (ps).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Mode, corner
     - Setup
     - Hold
     - Input, late
     - Input, early
     - Output, late
     - Output, early
   * - func, SS
     - 53.44
     - 29.50
     - 60.06
     - 33.49
     - 190.49
     - 86.85
   * - func, TT
     - 173.45
     - 16.51
     - 173.45
     - 20.94
     - 294.44
     - 57.67
   * - func, FF
     - 233.06
     - 5.91
     - 233.06
     - 8.36
     - 343.92
     - 33.06
   * - shift, SS
     - 5,101.27
     - 29.50
     - 5,101.27
     - 33.49
     - 5,679.49
     - 86.85
   * - shift, TT
     - 5,372.19
     - 16.51
     - 5,372.19
     - 20.94
     - 5,783.44
     - 57.67
   * - shift, FF
     - 5,518.73
     - 5.91
     - 5,518.73
     - 8.36
     - 5,832.92
     - 33.06

These are the slice's figures inside its budgets alone; its port paths in
the block, with the top's wiring, are timed by the flat timing above. The
check compares the two constraint files with each other on the hand-off
files, and not with the slice's sign-off run, whose setup of +57.9 ps at SS
comes from the sign-off command's own reading of the layout (this timing
gives +53.44 ps with either file).

``make handoff-check-bad`` saw the flat timing fail on a table without
``u_slice_5`` (42,142 drivers of that copy unannotated), and on an SDC whose
core budgets count from the PLL pin instead of the reference register (input
early slack -551.10 ps, output late -581.28 ps at SS), the slice timing fail
on a budget file whose core budgets count from the slice's clock port
(input early -243.59 ps against 33.49, output late -101.54 ps against 190.49
at SS), and the trial top fail on an abstract without ``loss_valid``.

ASAP7 has one set of extraction rules, so the three SPEF files of a level
carry the same resistance and capacitance, and the corners differ only in
their cell delays. The block's Liberty gives its pins with their capacitance
and limits, but no timing arcs. Every port is timed against a clock made
inside the block (``core_clk`` from the PLL, ``axil_fwd_clk`` at
``clk_axil``), which a timing model of the block cannot hold. Chip-level
timing of the ports must therefore use the budgets in the interface document,
or the netlist with its SPEF and the block's SDC of the same mode and corner.

Known limitations
=================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Limitation
     - Effect
   * - send times after a long outage
     - Each connection judges its send times against the send time of its
       last applied append or rewrite, so the transmit engine must give its
       current time and never go backwards. A connection that sends nothing
       for more than 2^27 ticks (4.3 s) and only receives ACKs leaves its
       oldest records to the retransmit timer. An outage within 2^21 ticks
       (67 ms) below a whole number of send-time wraps (17.18 s) can still
       make a fresh retransmission look lost.
   * - delivered retransmissions
     - They never advance the RACK time, because the block has neither the
       ACK's time nor an echoed timestamp (RFC 8985 section 6.2 step 2).
       Losses that only retransmissions would reveal are found later, by the
       next delivered original or by the retransmit timer.
   * - core reset
     - Every queued ACK, append and loss report is dropped and every
       connection is closed.
   * - loss of lock
     - Both domains are reset, every ready and valid output falls at once, and
       ``clk_core`` and ``clk_axil`` stop until lock returns. An access in
       progress on the register port gets no response.
   * - core to AXI timing
     - The thinnest setup margin of the block is +1.3 ps at SS, in flat
       timing, on the paths from core registers into the AXI domain's read
       data. The AXI registers' clock arrives about 240 ps after the core
       registers' at SS, so these paths carry the hold buffers that FF
       needs.
   * - block timing view
     - The block's Liberty has no timing arcs, because every port is timed
       against a clock made inside the block. Chip timing of the ports uses
       the budgets of the interface document, or the netlist with its SPEF
       and the block's SDC.
