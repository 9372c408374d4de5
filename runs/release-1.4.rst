Release 1.4
===========

Release 1.4 is commit 132997a. It builds both levels again from an RTL
that carries the MALFORMED clear of release 1.3 and the two fixes of the
slice's append path (run append-path), with the constraints, floorplan and
flow of release 1.3.1 and one placement fix. The commits after 132997a add
the pending row of the top's mutants and change documents and run records
only.

What changed since release 1.3.1
--------------------------------

- RTL: a write of ``MALFORMED`` clears the slice's count (release 1.3's ECO
  patch, now in ``rack_config_unit``). A rewrite sets the newest send time
  only while no append of its connection was written since the sequencer
  took it (``rack_newest_time``, 32 flags a slice). An append leaves the
  queue when the append unit decides and waits in its holding register
  (``rack_append_unit``, 64 flip-flops), so its credit returns as early as an
  ACK's.
- Bench: the MALFORMED clear cases join the malformed run, the append rate
  cases end the backpressure run and the append order cases end the ageing
  run. ``make release-tests`` runs the new cases on release 1.3.1's RTL and
  requires their failures.
- Flow: ``flow/place.tcl`` keeps a buffer that the timing-driven placement
  put alone on a port's net, which the first build lost on ``copy_clear_n``.
  ``make signoff`` runs ``signoff/rack_slice.toml`` and
  ``signoff/rack_top.toml`` whole on the layouts it builds. The ECO's
  patches, stage, configurations and the own check ``top-eco-frozen`` are
  taken out.
- Documents: the interface defines the newest send time in the order
  accepted at the append port and has a row for an append and a rewrite of
  one connection. The specification describes the holding register, the
  rewrite flags and the changes after layout, and the design review has a
  section on release 1.4 (CH-5 to CH-7).
- runs/signoff.csv holds the figures of this release's layouts, written by
  the sign-off command's ``--record`` runs (the slice whole, the slice's bench
  and power, the top's size, placement, routing, constraints, exceptions,
  power, slack and bench), and no rows of the removed ECO configurations.

Result
------

Run make-signoff-clean-1.4 built both levels from a clean checkout of
132997a and ran each level whole with the release bars. The slice ends in
SIGNOFF PASS (29 passed), the top in SIGNOFF FAIL (29 passed, mutants
failed at 25 of 30 against 26), and all 13 own checks pass. Release 1.4 is
therefore signed off at the slice level only. The top's new survivor keeps
slice 6's root clock gate open and changes no output
(runs/make-signoff-clean-1.4.rst). It stands in signoff/pending from commit
065a81f on.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3.1
     - Release 1.4
   * - ACK rate, workload
     - 314.9 Mpps
     - 323.4 Mpps
   * - appends to one connection, north pair
     - one every 3.25 cycles
     - one every 3.00 cycles
   * - slice sign-off setup at SS, hold at FF
     - +59.4 ps, +6.0 ps
     - +40.1 ps, +5.4 ps
   * - top sign-off setup at SS, hold at FF
     - +10.2 ps, +14.4 ps
     - +52.3 ps, +12.0 ps
   * - flat timing, setup at SS and hold at FF
     - +1.3 ps, +5.9 ps
     - +27.3 ps, +6.0 ps
   * - power, slice and top
     - 72.65 mW, 591.08 mW
     - 71.61 mW, 582.58 mW
   * - static IR drop, slice (VSS) and PLL pair
     - 0.59%, 0.78%
     - 0.58%, 0.78%
   * - placed cells in all
     - 363,439
     - 373,302
   * - top mutants, all and control
     - 26 of 30, 20 of 20
     - 25 of 30, 20 of 20
   * - slice mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
