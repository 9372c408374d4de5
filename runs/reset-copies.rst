Reset copies
============

The reset cases of review findings R2-6 and CH-3 were written into the
``core_reset``, ``axil_reset`` and ``pll`` runs first and run on the frozen
RTL, then the reset copies and port enables went in and the whole bench ran
again. A reset guard in every run fails a ready or valid that is high while
the logic behind it is in reset, counted as the interface document's section
on resets gives it.

Before the change
-----------------

All three runs failed, in four ways:

* ``axil_wready`` stayed high after ``rst_axil_n`` fell, until the next
  ``clk_axil`` edge, and stayed high through a whole loss of lock, because
  it is a register and the clock had stopped. A read answer or write
  response held by the master stayed offered through the outage too.
* After relock the bench saw a response with no access outstanding, the
  answer from before the outage (the CH-3 case).
* ``ack_ready`` and ``app_ready`` rose one core edge before the end of the
  5-edge window after ``rst_n`` rose, and ``axil_wready`` one ``clk_axil``
  edge before the end of its 4-edge window. There was no copy yet, so the
  logic left reset two edges earlier than the new rule allows.

Some lines of the ``pll`` run::

  ERROR at 5265.0 ns: AXI port open while its logic is in reset (lock lost, 0 edges to release): awready 0 wready 1 bvalid 0 arready 0 rvalid 0
  ERROR at 16415.0 ns: AXI port open while its logic is in reset (lock lost, 0 edges to release): awready 0 wready 1 bvalid 0 arready 0 rvalid 1
  ERROR at 16700.1 ns: AXI response with no access outstanding
  ERROR at 16701.1 ns: core port open while its logic is in reset (releasing, 1 edges to release): ack_ready 1 app_ready 1 loss_valid 0

and of the ``axil_reset`` run::

  ERROR at 5045.7 ns: AXI port open while its logic is in reset (rst_axil_n low, 0 edges to release): awready 0 wready 1 bvalid 0 arready 0 rvalid 0

The change
----------

Each synchronizer output now feeds a two-flop reset copy of its domain, and
the slice's ``rst_n`` port register became its one-flop copy. The copies
have an asynchronous clear from ``LOCK``. Every handshake output of the top is
ANDed with its domain's port enable, and the register port keeps its
registered ready and valid flags apart from the gated outputs, so that its
takes never depend on the asynchronous enable.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (frozen RTL)
     - After
   * - ``core_reset``
     - BENCH FAIL, 49 errors
     - BENCH PASS
   * - ``axil_reset``
     - BENCH FAIL, 15 errors
     - BENCH PASS
   * - ``pll``
     - BENCH FAIL, 19 errors
     - BENCH PASS
   * - whole bench (sign-off ``lock,design,bench``)
     - not run on the frozen RTL with these cases
     - 14 of 14 items passed

The added cases put a loss report at the port in all six core resets and all
three losses of lock, and the bench fails if one does not.

Synthesized netlists
--------------------

Both levels were synthesized from this RTL with the slice's timing views of
the last layout. The copies map to ``DFFASRHQNx1_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Flip-flops with clear
     - Cells
     - Slack estimate (ps)
   * - top, before
     - 7,596
     - 9
     - 15,715
     - -67.0
   * - top, after
     - 7,600
     - 13
     - 15,737
     - -23.9
   * - slice, before
     - 8,497
     - 0
     - 32,355
     - -1,210.2
   * - slice, after
     - 8,497
     - 1
     - 32,540
     - -1,210.3

The slack estimates are the synthesis tool's, before any repair, and the
worst paths are the same as before the change. The sign-off crossings check
passed on these netlists at both levels (7 of 7 items at the top, where the
reset entry now takes 18 crossings, four of them ``LOCK`` into the copies, and
4 of 4 at the slice, where ``rst_n`` is timed and so no crossing). The
four-state reset check passed on them, and failed only on ``axil_bvalid``,
8 ns after the release, once the flip-flop behind that port lost its reset.
That bad case needed ``tests/cases/gate_reset_cut.py`` to step through the
new port-enable gate to the flip-flop.

Not checked
-----------

Layout and sign-off timing have not been run on this change, so the slice's
``rst_n`` input, which now runs through the copy's clear into the slice's
reset tree within the slice's 426 ps, is not yet timed with real wires. The
four-state and crossings checks above ran on synthesized netlists without
scan, not on routed ones, and the scan-shift simulation did not run. On a
loaded machine the bench runs took from under 40 s to 43 s in all under the
sign-off command, which notes anything over 40 s. Run one after another on
their own they took 35.2 s of CPU time against 31.9 s before the change.

The slice's copy, as first written, was cleared by its own ``rst_n`` pin. A
report from the routed slice (``report_checks -from rst_n -through`` the
copy's output) found no timed path: the timer does not follow a clear arc,
so every core reset reached the slice's data inputs on an untimed path, the
hazard the change set out to remove. The clear now comes from a pin of its
own, ``copy_clear_n``, which is the clear of the top's copies and falls only
on loss of lock, and ``rst_n`` reaches only the copy's data input.

The sign-off crossing check then held the slice's one-flop copy to the
structure of a reset synchronizer, whose first stage may feed nothing but
its second: the copy's release of ``copy_clear_n`` is asynchronous too. The
slice's copy is now two flip-flops deep, so the slice enters and leaves
reset two edges after the top, one edge before the first ACK, append or
configuration request can reach a slice port register.
