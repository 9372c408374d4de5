======================
Nailsea-RACK interface
======================

This document gives what is seen at the ports and registers of ``rack_top``
and at the ports of ``rack_slice``. The walk rules behind the outcomes are in
the Nailsea-RACK specification.

Ports of rack_top
=================

Every port is on the south edge except ``ref_clk``, which is on the north
edge. The supplies ``VDD``, ``VSS``, ``VDDPLL`` and ``VSSPLL`` are physical
only and are not RTL ports.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 13 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ref_clk``
     - in
     - 1
     -
     - 100 MHz PLL reference, and the shift clock in ``test_mode``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_axil_n``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``ack_valid``
     - in
     - 1
     - core
     - an ACK descriptor is offered
   * - ``ack_ready``
     - out
     - 1
     - core
     - the ACK intake takes it
   * - ``ack_desc``
     - in
     - 320
     - core
     - ACK descriptor
   * - ``app_valid``
     - in
     - 1
     - core
     - an append or rewrite is offered
   * - ``app_ready``
     - out
     - 1
     - core
     - the append intake takes it
   * - ``app_conn``
     - in
     - 8
     - core
     - connection
   * - ``app_kind``
     - in
     - 1
     - core
     - 0 appends at the tail, 1 rewrites ``app_slot`` after a retransmission
   * - ``app_slot``
     - in
     - 6
     - core
     - slot to rewrite, not read for an append
   * - ``app_record``
     - in
     - 64
     - core
     - record
   * - ``loss_valid``
     - out
     - 1
     - core
     - a loss report is offered
   * - ``loss_ready``
     - in
     - 1
     - core
     - the retransmit scheduler takes it
   * - ``loss_report``
     - out
     - 96
     - core
     - loss report
   * - ``clk_core``
     - out
     - 1
     -
     - forwarded core clock, 900 MHz, the source of the neighbours' trees for
       every ``ack_*``, ``app_*`` and ``loss_*`` port
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[15:0]``
     - in, out, in
     -
     - AXI
     - write address channel
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``,
       ``axil_wstrb[3:0]``
     - in, out, in, in
     -
     - AXI
     - write data channel
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``
     - out, in, out
     -
     - AXI
     - write response channel
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr[15:0]``
     - in, out, in
     -
     - AXI
     - read address channel
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``,
       ``axil_rresp[1:0]``
     - out, in, out, out
     -
     - AXI
     - read data channel
   * - ``clk_axil``
     - out
     - 1
     -
     - forwarded AXI clock, 450 MHz, the clock of every ``axil_*`` port
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 bypasses the PLL, the divider and the reset synchronizers, and
       forces every clock gate on
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``ref_clk``
     - scan chains, one a slice. ``scan_out`` is defined in shift only

``clk_core`` is the core root, taken off before the core tree. A testbench
drives and samples the ``ack_*``, ``app_*`` and ``loss_*`` ports on its rising
edges. It stops while the PLL is out of lock and carries ``ref_clk`` in
``test_mode``. ``clk_axil`` toggles on rising edges of ``clk_core`` in func
mode, so a rising ``clk_axil`` edge always falls on a rising ``clk_core``
edge.

Port timing
-----------

These budgets are stated against the mean arrival of the core clock at the
block's own registers (those of the top level, without the slices'), and for
the AXI4-Lite port against ``clk_axil`` at its pin. The constraints count
every core budget from the register whose arrival is nearest that mean. At SS
that mean is 657.8 ps after the PLL's ``CLK`` pin, and the mean at the 875
port registers is 652.9 ps, so the two differ by less than 5 ps (final
layouts, run make-signoff-clean-1.1). Minimum delays are 0 ns. The
``clk_core`` pin leads the mean arrival at the port registers by at least 100
ps at SS. The lead at each corner is given in the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - Ports
     - Reference
     - Input delay
     - Output delay
   * - ``ack_*``
     - core clock
     - 0.445 ns
     - 0.445 ns
   * - ``app_*``
     - core clock
     - 0.610 ns
     - 0.610 ns
   * - ``loss_*``
     - core clock
     - 0.500 ns
     - 0.500 ns
   * - ``axil_*``
     - ``clk_axil``
     - 1.000 ns
     - 1.000 ns

Handshakes
==========

The ACK, append and loss ports are valid/ready links. A transfer takes place
on a rising core clock edge at which valid and ready are both high. Once a
sender raises valid, it keeps valid high and the payload stable until the
transfer. The block follows this on ``loss_valid`` and ``loss_report``.
``ack_ready`` and ``app_ready`` never depend on
``ack_valid`` or ``app_valid`` in the same cycle. They may fall at any time,
for example when a slice has no credit left or while an append is held behind
an ACK of its connection. The ACK intake is in order, and an ACK waiting for
its slice's credit holds the ACKs behind it.

The register port is an AXI4-Lite slave with these choices:

* ``axil_awready`` and ``axil_arready`` rise two ``clk_axil`` cycles after the
  valid, once the registered address has been decoded. For a slice or
  connection address they stay low while the port sees the core domain in
  reset (`Resets at the ports`_).
* ``axil_wready`` is high while the port holds no write data, so the data may
  come before, with or after the address.
* The port holds at most one write and one read. It takes the next write
  address and data only after the write response has been transferred, and
  the next read address only after the read data has been transferred.
* The held accesses are served one at a time. When a read and a write both
  wait, they alternate: the kind not served last goes first, and after an AXI
  reset the write goes first.
* Address bits [1:0] are ignored.

Formats
=======

Record
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - ``end_seq``
     - sequence number after the last byte of the segment
   * - [60:32]
     - ``send_time``
     - send time in 32 ns ticks, modulo 2^29
   * - [61]
     - ``retx``
     - the segment has been retransmitted
   * - [62]
     - ``lost``
     - declared lost
   * - [63]
     - ``sacked``
     - delivered by a SACK block

An append stores the record as given. A rewrite takes ``end_seq`` for its
match and applies ``send_time``, ``retx`` and ``lost``, and its ``sacked``
bit is not read.

``send_time`` must be the current time of the transmit engine, so that the
send times of one connection never go backwards from one append or rewrite to
the next. The send time of the last applied append or rewrite, in the order
accepted at the append port, is the connection's newest send time, and the
specification's section on stale send times judges every other time against
it. A record that was given a later
send time than one appended or rewritten after it can count as stale, and the
next walk then declares it lost unless it is sacked.

ACK descriptor
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - ``conn``
     - connection 0 to 255, slice ``conn[2:0]``, local connection
       ``conn[7:3]``
   * - [39:8]
     - ``cum_ack``
     - cumulative ACK
   * - [42:40]
     - ``sack_count``
     - blocks with an index below it are used, 5 to 7 use all four
   * - [43+64i +: 32]
     - ``left_i``
     - left edge of SACK block ``i`` (0 to 3)
   * - [75+64i +: 32]
     - ``right_i``
     - right edge of SACK block ``i``
   * - [299]
     - ``dsack``
     - block 0 reports a duplicate
   * - [319:300]
     - reserved
     - zero, not read by the block

A SACK block covers the sequence range [``left_i``, ``right_i``).

Loss report
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - ``conn``
     - connection
   * - [13:8]
     - ``head``
     - head slot after the walk's retirement
   * - [77:14]
     - ``mask``
     - newly lost slots, bit 14+s for slot s
   * - [84:78]
     - ``count``
     - number of newly lost records, the popcount of the mask, 1 to 64
   * - [95:85]
     - reserved
     - driven 0

Reports of one connection leave in the order of its walks. Reports of
different connections may leave in any order.

Registers
=========

The register port decodes a 16-bit byte address with 32-bit data. Global
registers are answered by the top. Slice and connection registers are sent to
their slice, one request at a time for all slices together.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 16 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x5241_434B
     - constant
   * - 0x0004
     - ``STATUS``
     - RO
     -
     - bit 0 PLL lock, synchronized to ``clk_axil``, bit 1 core domain in
       reset, as the register port sees it
   * - 0x0008
     - ``SCRATCH``
     - RW
     - 0
     - 32-bit scratch, cleared by the AXI reset, byte enables apply
   * - 0x0100 + 16*s
     - ``MALFORMED``
     - RW
     - 0
     - bits [15:0] count the malformed inputs of slice ``s`` (0 to 7), up
       to three found in one cycle, saturating at 0xFFFF. Any write clears
       the count, and so does the core reset

Connection ``c`` (0 to 255) has four registers at 0x1000 + 16*c, served by
slice ``c mod 8`` in order with the connection's walks. All of them read 0 at
reset.

.. list-table::
   :header-rows: 1
   :widths: 10 12 38 40

   * - Offset
     - Name
     - Read
     - Write
   * - 0x0
     - ``RING``
     - ``open`` [31], ``count`` [22:16], ``head`` [5:0]
     - any value closes the connection (``open``, ``count``, ``head`` and the
       rescan-pending bit cleared)
   * - 0x4
     - ``REORDER``
     - ``reo_persist`` [28:24], ``reo_mult`` [23:20], ``reo_base`` [19:0]
     - ``reo_base`` := wdata[19:0], the rest kept, ignored on a closed
       connection
   * - 0x8
     - ``SND_UNA``
     - ``snd_una``
     - opens the connection (see below)
   * - 0xC
     - ``RACK``
     - ``rack_valid`` [31], ``round_armed`` [30], ``loss_count`` [7:0]
     - ignored

A write of ``SND_UNA`` opens the connection, whether it was open or not. The
state word becomes ``snd_una`` = wdata, ``rack_valid`` 0, ``reo_base`` 0,
``reo_mult`` 1, ``reo_persist`` 0, ``round_armed`` 0, ``loss_count`` 0 and
every other field 0. ``open`` is set, ``head`` and ``count`` become 0 and the
rescan-pending bit is cleared. ``REORDER`` then reads 0x0010_0000.

``RACK`` bit 31 shows ``rack_valid`` as stored. A RACK time that has gone
stale still reads as valid until the next walk of its connection commits.

A write of ``MALFORMED`` clears the count of its slice alone, whatever
``axil_wdata`` and ``axil_wstrb`` hold, in the cycle in which it reaches the
slice. The count then starts again from 0, and a clear at 0xFFFF gives 0 like
any other.

Bits not listed read 0. ``REORDER``, ``SND_UNA`` and ``RACK`` read 0 while the
connection is closed, because the state macros are not reset and would
otherwise read as unknown after power-up. Connection and slice registers ignore
``axil_wstrb`` and take every write as a full word, even with no strobe set.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Access
     - Response
     - Effect
   * - mapped register
     - OKAY (2'b00)
     - as listed
   * - write to ``ID`` or ``STATUS``
     - OKAY
     - none
   * - write to ``MALFORMED``
     - OKAY
     - clears the slice's count
   * - write to ``RACK``
     - OKAY
     - sent to the slice like any slice access and ignored there
   * - any other address, including offsets 0x4 to 0xC of a slice block
     - DECERR (2'b11)
     - none, read data 0
   * - slice or connection access whose address was taken before a core
       reset and that starts during it
     - SLVERR (2'b10)
     - never reaches a slice, read data 0
   * - slice or connection access cut off by a core reset after it reached
       the slice
     - SLVERR
     - may already have taken effect, read data 0

A global register is answered on the ``clk_axil`` edge after it is taken, or,
when the port is already serving another access, after that access has been
answered. A slice or connection access has no fixed latency, because it
crosses the spine and waits for the connection's operation in flight. With
the core idle it is answered after the number of rising ``clk_axil`` edges
below, counted from the one that takes it (for a write, the later of address
and data) to the one after which ``axil_rvalid`` or ``axil_bvalid`` is high.
Each slice pair further north adds a spine row each way.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Edges
   * - global register, or an address answered with DECERR
     - 1
   * - ``MALFORMED`` of slice ``s``
     - 5 + floor(``s``/2)
   * - connection register of a connection in slice ``s``
     - 12 + floor(``s``/2)

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Event
     - Behaviour
   * - core reset asserted (``rst_n`` low or lock lost)
     - ``ack_ready``, ``app_ready`` and ``loss_valid`` fall at once, between
       clock edges, and stay low until the reset ends as below. Everything in
       flight in the top and the slices is dropped, and a loss report offered
       but not yet taken is lost. The register port sees the reset on the
       second rising ``clk_axil`` edge after ``rst_n`` falls, or on the third
       when ``clk_axil`` is low as it falls. A slice or connection address
       taken in that time ends with SLVERR and never reaches a slice. From
       that edge ``axil_awready`` and ``axil_arready`` stay low for slice and
       connection addresses, global registers still answer, and ``STATUS``
       bit 1, which shows the port's view, reads 1.
   * - core reset ends
     - Connections are all closed and ``MALFORMED`` reads 0. The register
       port sees the end of the reset on the fourth rising ``clk_axil`` edge
       after ``rst_n`` rises with the PLL locked, and ``STATUS`` bit 1 then
       reads 0. ``ack_ready``,
       ``app_ready`` and ``loss_valid`` stay low through the first 5 core edges
       after ``rst_n`` rises with the PLL locked, and ``ack_ready`` and
       ``app_ready`` rise at most 8 core cycles after it. A transfer in the
       first cycle with ready high is taken and handled like any other. An ACK
       or append there finds its connection closed and is malformed.
   * - AXI reset asserted (``rst_axil_n`` low or lock lost)
     - All ``axil_*`` ready and valid outputs fall at once, between clock
       edges, and stay low until the reset ends as below. An access in
       progress is abandoned without a response. Traffic on the other ports
       goes on.
   * - AXI reset ends
     - ``SCRATCH`` reads 0. The ready and valid outputs stay low through the
       first 4 rising ``clk_axil`` edges after ``rst_axil_n`` rises with the
       PLL locked. The port takes an access at most 8 ``clk_axil`` cycles
       after ``rst_axil_n`` rises, and an access in the first cycle it is
       ready is served normally.
   * - lock lost
     - Both resets are asserted, all eight ready and valid outputs fall at
       once, and the core clock, ``clk_core`` and ``clk_axil`` stop until the
       PLL locks again. A response that was waiting at the register port is
       withdrawn and never offered again. The resets then end as above,
       counted from the first core edge after the lock returns.

In ``test_mode`` the reset synchronizers and their copies are bypassed and
each domain follows its reset port directly.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - append and ACK of one connection, accepted in the same cycle, or the
       append first
     - The order is free. The ACK sees the record exactly when the append
       completed before the ACK's state read. If it does not see it and its
       ``cum_ack`` reaches into that record, the ACK is malformed as beyond
       the last record.
   * - append accepted in a later cycle than an ACK of the same connection
     - The append is held in the top until the ACK has left the ACK intake,
       and the appends behind it wait too, so ``app_ready`` may fall. The
       append reaches the slice no earlier than the ACK. An append that finds
       the ring full therefore still sees that ACK and waits for it.
   * - two appends of one connection
     - Applied in the order accepted, into consecutive slots.
   * - append and rewrite of one connection
     - Applied in the order accepted. A rewrite accepted after an append
       sees the appended record, so it can rewrite that slot. The newest send
       time is that of whichever of the two was accepted later and applied,
       even when the slice writes the rewrite's record after the append's.
   * - rewrite and walk of one connection
     - Each is applied whole, one after the other, in sequencer order. Which
       goes first is free when they arrive close together. A rewrite never
       clears ``sacked``.
   * - append or rewrite and walk of one connection, as to send times
     - A walk judges staleness against the newest send time of the appends
       and rewrites applied before its state read, the same appends whose
       records it sees. An append dropped as malformed and a rewrite that is
       not applied leave the newest send time as it was.
   * - two ACKs of one connection back to back
     - Walked in the order accepted. The second starts after the first's
       record and state writes have landed and sees all of them, at the
       earliest as the specification's walk pipeline gives. ACKs of other
       connections may be walked in between.
   * - malformed ACK and later traffic of its connection
     - An ACK to a closed connection is dropped as soon as the slice selects
       it and returns its credit. An ACK below ``snd_una`` or beyond the last
       record still runs every read of its walk and holds its connection as
       long as a normal walk would, then writes nothing.
   * - configuration access and ACK of one connection
     - Each is applied whole and the order is free. A read returns the state
       between two operations of the connection. A master that needs an ACK
       applied first must wait for its effect (for example ``RING``).
   * - opening or closing a connection under traffic
     - Nothing is flushed. Traffic that reaches the slice after a close is
       malformed, and after an open it applies to the newly opened
       connection. Loss reports already queued are still sent. Appends wait
       while the configuration operation is in flight, and the configuration
       operation waits for an append of its connection that the slice has
       already begun.
   * - register access across a core reset
     - A slice or connection access ends with SLVERR if the reset cuts it off
       after it reached the slice, and it may then already have taken effect.
       It also ends with SLVERR, without reaching a slice, if its address is
       taken after ``rst_n`` falls and before the register port sees the
       reset, or if it was taken earlier and starts once the port sees it.
       One presented while the port sees the reset is not taken until the
       port sees its end, and is then served normally. Global registers are
       not affected.
   * - write to ``MALFORMED`` and malformed inputs of its slice
     - Inputs found before the cycle in which the write reaches the slice
       are cleared with the count. Inputs found in that same cycle are not
       counted, at 0xFFFF as well, because the clear takes precedence. Inputs
       found later count from 0. A read in that cycle returns the count
       without the inputs of the cycle. The ports do not show that cycle, so
       the order of a write and an input that come close together is free.
   * - write to ``MALFORMED`` across a core reset
     - The core reset clears every count. A write cut off by the reset ends
       with SLVERR, or with OKAY if its response had already left the slice,
       and nothing of it is left in the top or the slices after the reset. It
       never clears a count once the reset has ended, and inputs found after
       the reset, such as an ACK in its first cycle, stay counted. A write
       whose address was taken before the reset but whose data comes after
       the reset ends is served normally and clears the count then, and so is
       a write offered during the reset.
   * - register access across an AXI reset
     - The access gets no response. A slice write already sent to the slice is
       applied. So is one whose address and data the port had both taken while
       no earlier slice access was outstanding: the port sends it within two
       rising ``clk_axil`` edges of taking both, and runs on for two cycles
       until its reset copy asserts. One taken while the late response of an
       earlier access was still due waits for it, and may or may not be
       applied. A write whose address or data the port had not taken is not
       applied. The late response of a request sent before the reset is
       dropped, and a slice access after the reset waits until it has come
       back. It always receives its own data.
   * - write to ``MALFORMED`` across an AXI reset
     - As any register write above: with no earlier slice access outstanding,
       a write whose address and data the port had taken when ``rst_axil_n``
       fell clears the count, up to the moment its response is offered, and
       one whose address or data it had not taken leaves the count. Neither
       gets a response. A write offered from the first cycle after the reset
       ends is served normally and clears the count, after the late response
       of an access that the reset cut off has come back.
   * - first cycle after each reset
     - See the table above. No port takes a transfer while the logic behind
       it is in reset.
   * - append that finds its ring full
     - It waits at the head of its slice's append queue while an ACK of that
       connection is in the slice's ACK port register, ACK queue or walking.
       Once none is, it is malformed and dropped. Appends behind it wait, so
       ``app_ready`` may fall.
   * - ``loss_ready`` held low
     - ``loss_valid`` stays high with the same report. ACKs and appends go on.
       Once the buffers are full, walks declare nothing lost and mark their
       connections for a rescan. After ``loss_ready`` rises, every lost record
       is reported exactly once.
   * - ACKs, appends or accesses of different connections
     - Independent. Their order is free.

Ports of rack_slice
===================

Every slice input and output is registered at the slice edge. The port
registers of ``wake``, ``loss_credit`` and ``rst_n`` run on the free core
clock, and every other one on the clock behind the slice's root gate. All
pins are on the spine-facing edge, on M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 63

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset from the top's reset copy, into the slice's own copy, so
       the slice enters and leaves reset two edges after the top. ``wake``
       is taken from the third rising ``clk`` edge after ``rst_n`` rises,
       and the other inputs from the fourth, with ``wake`` high on the edge
       before as at any time. A transfer on the third edge is lost
   * - ``copy_clear_n``
     - in
     - 1
     - clears the slice's reset copy without a clock edge. Low only while
       the PLL is out of lock, high in test mode
   * - ``test_mode``
     - in
     - 1
     - forces the clock gates on in shift
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains, outputs tied 0 in the RTL and stitched after synthesis
   * - ``wake``
     - in
     - 1
     - must be high in the cycle before ``ack_valid``, ``app_valid`` or
       ``cfg_valid`` is high at the slice pins, and may be high at other
       times
   * - ``ack_valid``
     - in
     - 1
     - an ACK for this slice
   * - ``ack_desc``
     - in
     - 297
     - ACK descriptor without the slice bits and the reserved bits
   * - ``ack_credit``
     - out
     - 1
     - one pulse for each ACK queue entry freed
   * - ``app_valid``
     - in
     - 1
     - an append or rewrite for this slice
   * - ``app_conn``
     - in
     - 5
     - local connection
   * - ``app_kind``, ``app_slot``, ``app_record``
     - in
     - 1, 6, 64
     - as at the top
   * - ``app_credit``
     - out
     - 1
     - one pulse for each append queue entry freed
   * - ``loss_valid``
     - out
     - 1
     - a loss report, sent only with a loss credit in hand
   * - ``loss_report``
     - out
     - 82
     - loss report without the slice bits
   * - ``loss_credit``
     - in
     - 1
     - one pulse for each top receive-buffer entry freed, which also opens
       the root clock gate
   * - ``cfg_valid``
     - in
     - 1
     - a configuration request, one cycle
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_slice_reg``
     - in
     - 1
     - 1 for the slice register (``MALFORMED``), 0 for a connection register
   * - ``cfg_conn``
     - in
     - 5
     - local connection
   * - ``cfg_reg``
     - in
     - 2
     - register index, the offset divided by 4
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_resp_valid``
     - out
     - 1
     - one pulse for each request, read or write
   * - ``cfg_rdata``
     - out
     - 32
     - read data with the response, 0 for a write

The slice's ``ack_desc`` is packed from bit 0 in this order: local connection
[4:0], ``cum_ack`` [36:5], ``sack_count`` [39:37], ``left_i``
[40+64i +: 32], ``right_i`` [72+64i +: 32] and ``dsack`` [296]. Its
``loss_report`` is packed the same way: local connection [4:0], ``head``
[10:5], ``mask`` [74:11] and ``count`` [81:75]. The top adds the slice number
as ``conn[2:0]`` on the way out.

Slice port budgets
------------------

Each hop between a spine register and a slice port register is one
register-to-register cycle of 1.111 ns. The budgets below split that cycle
between the two levels. They are the slice's constraints (the files
``rack_slice.func.sdc`` and ``rack_slice.shift.sdc``), and the top was built
against them. The hand-off folder carries them for each mode and corner
with the reference register written out, and its check times the slice
against each file and against the slice's own constraints, with the same
slacks from both (Integration notes, section Hand-off views). Input and
output delays count from the mean arrival of the slice clock at the slice's
registers, so a pin's budget does not move with the depth of the slice's
tree.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports (func, ``core_clk`` at 1.111 ns)
     - Input delay, max / min
     - Output delay, max / min
     - Left inside the slice
   * - ``rst_n``, ``wake``, ``ack_valid``, ``ack_desc``, ``app_valid``,
       ``app_conn``, ``app_kind``, ``app_slot``, ``app_record``,
       ``loss_credit``, ``cfg_valid``, ``cfg_write``, ``cfg_slice_reg``,
       ``cfg_conn``, ``cfg_reg``, ``cfg_wdata``, ``scan_in``
     - 0.650 / 0 ns
     -
     - 0.426 ns, pin to port register
   * - ``ack_credit``, ``app_credit``, ``loss_valid``, ``loss_report``,
       ``cfg_resp_valid``, ``cfg_rdata``, ``scan_out``
     -
     - 0.600 / 0 ns
     - 0.476 ns, port register to pin
   * - ``copy_clear_n``
     - at most 1.000 ns from the pin, no hold or removal check
     -
     -
   * - ``test_mode``, ``scan_en``
     - held at 0
     -
     -

Clock uncertainty is 35 ps for setup and 8 ps for hold. The constraints
drive every input, ``clk`` and ``copy_clear_n`` included, with
``BUFx4_ASAP7_75t_R`` and load every output with 4 fF. The slice's timing
views for the top are written without those drivers.

``copy_clear_n`` falls only while the PLL is out of lock, after the lock gate
has stopped the clock, so it is bounded like the top's asynchronous inputs
and has no hold check. ``scan_out`` keeps the functional budget, which holds
each chain's last register near the pins.

In shift the slice clock is ``ref_clk`` at 10 ns. Every input and output
above then has 4.000 ns outside and 0 minimum, which leaves the slice
5.965 ns. ``test_mode``, ``scan_en`` and ``copy_clear_n`` are held at 1.

Northbound, the top's side of a hop needs about 290 ps: the spine register's
clock to output (90 ps), some 30 um of spine wire forking to both slices of
the row (100 ps) and up to 100 ps of skew, which the top carries because its
registers are balanced to the slices' port registers. The slice's side needs
about 100 ps for its setup and any hold buffers in front of the port
register. Southbound the slice needs about 110 ps from its port register to
the pin, and the top about 250 ps for the wire, the merge logic or clock gate
ahead of its row register, and the skew. Sharing the spare time about evenly
in round figures gives the outside the input and output delays above, and the
slice keeps the rest of the period after the 35 ps setup uncertainty. For
hold, both levels take a minimum delay of 0 ns and mend their own side.
