Runs
====

One row a run that decided something, with its record. Slack is at SS with a
5% derate and 35 ps setup uncertainty; hold at placement is with ideal clocks
and is not a hold result. Area is standard-cell area without macros. Runs
before commit 43a520e were made on working trees on the way to it. The rows
marked with a commit were made from that commit alone and are the reference
for the figures in the README. Each release is the commit that records it:
release 1.0 is 8395712, release 1.1 is ec21cdd and release 1.2 is 9fb18ce.
Release 1.3 is its code commit, adc666c, on which its release run was made,
and releases 1.3.1, 1.4 and 1.4.1 likewise commits 152c83f, 132997a and
d0777d2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - slice-synth-8
     - slice
     - synthesis, LANES = 8
     - +16 (estimate)
     - 0
     - not judged
     - n/a
     - n/a
     - 32,494
     - not read
     - slice-lanes.rst
   * - slice-synth-16
     - slice
     - synthesis, LANES = 16
     - +3 (estimate)
     - 0
     - not judged
     - n/a
     - n/a
     - 49,516
     - not read
     - slice-lanes.rst
   * - slice-place-free
     - slice
     - detailed placement
     - +45.5
     - 0
     - -7.3 (ideal)
     - none
     - not run
     - 34,867
     - not read
     - slice-place-lanes.rst
   * - slice-place-channels
     - slice
     - detailed placement
     - -8.0
     - -10
     - -7.1 (ideal)
     - none
     - not run
     - 35,473
     - not read
     - slice-place-lanes.rst
   * - slice-place-spill
     - slice
     - detailed placement
     - -17.3
     - -38
     - -7.9 (ideal)
     - not read
     - not run
     - 35,612
     - not read
     - slice-place-lanes.rst
   * - slice-place-pins
     - slice
     - detailed placement
     - +29.9
     - 0
     - -7.0 (ideal)
     - none
     - not run
     - 35,480
     - 5,802
     - slice-place-lanes.rst
   * - top-place-standin
     - top
     - detailed placement, stand-in slice view
     - -76.6 (LOCK bound); +55 core_clk
     - -130.2
     - -6.2 (ideal)
     - none
     - not run
     - 19,623
     - not read
     - top-place-pll.rst
   * - top-place-real-views
     - top
     - detailed placement, slice placement views
     - +78.7
     - 0
     - -6.2 (ideal)
     - none
     - not run
     - 21,648
     - 3,904
     - top-place-pll.rst
   * - slice-place-ci (3b3dda4)
     - slice
     - detailed placement, clean checkout
     - +30.1
     - 0
     - +29.8 (ideal)
     - none
     - not run
     - 36,096
     - 5,836
     - ci-clean-checkout.rst
   * - top-place-committed (3b3dda4)
     - top
     - detailed placement, routed slice views
     - +293.4
     - 0
     - -6.2 (ideal)
     - none
     - not run
     - 21,006
     - 3,842
     - top-place-pll.rst
   * - slice-route-first (3b3dda4, GDS streamed with the register files as black boxes)
     - slice
     - routed, finished, GDS; sign-off timing, layout and deck groups
     - +36.5 (flow), +57.6 (sign-off)
     - 0
     - +4.3 (flow), +7.6 (sign-off) at FF
     - none
     - 0 router markers; drc passed after the stream fix
     - 38,999
     - 6,127
     - slice-route.rst
   * - top-route-first (3339a92)
     - top
     - routed, finished, GDS; sign-off slack and electrical
     - 0 (+32 sign-off)
     - 0
     - -0.5 flow, +0.3 sign-off at FF (functional); shift -14.8
     - none
     - 0 router markers; decks not run
     - 32,928
     - not read
     - top-route-first.rst
   * - top-route-modes (ba2fde3)
     - top
     - routed, finished, GDS; sign-off slack, electrical, clocks, sdc,
       constrained and exceptions
     - 0 (+24.2 sign-off)
     - 0
     - +12.6 flow at FF, both modes; shift removal +56.5 (flat)
     - none
     - 0 router markers
     - 32,538
     - not read
     - top-route-modes.rst
   * - own-checks (ba2fde3)
     - both
     - flat timing, scan shift, reset check, layout checks, idle power
     - +34.8 (flat, SS)
     - 0
     - +8.3 (flat, FF)
     - n/a
     - n/a
     - 344,530 placed in all
     - not read
     - own-checks.rst
   * - signoff-whole, slice (0683292)
     - slice
     - whole sign-off run: SIGNOFF OPEN, 26 passed, IR open
     - +57.6 (sign-off)
     - 0
     - +7.6 (sign-off, FF)
     - none
     - 0 violations
     - 38,999
     - 6,127
     - signoff-whole.rst
   * - signoff-whole, top (0683292)
     - top
     - whole sign-off run, stopped in DRC (238 of 460 windows) for landing:
       every finished check passed, power and IR open
     - passes (45 of 45 slack items)
     - 0
     - passes
     - none
     - not finished
     - 32,656
     - not read
     - signoff-whole.rst
   * - slice-ir-grid (1d749ac)
     - both
     - state-macro M5 straps and top M7 at 5.12 um, both levels rebuilt;
       sign-off power and IR of the slice
     - +52.2 (slice flow); +19.4 (flat)
     - 0
     - +7.8 (slice flow, FF); +5.6 (flat, FF)
     - none
     - 0 router markers
     - slice 38,785; top 34,628
     - 6,131
     - slice-ir-grid.rst
   * - signoff-whole, slice (1d749ac)
     - slice
     - whole sign-off run, stopped after its electrical check failed
       (96 scan-enable pins at 0.3685 ns, limit 0.32)
     - passes (sign-off)
     - 0
     - passes
     - none
     - not finished
     - 38,785
     - 6,131
     - scan-enable-repair.rst
   * - scan-enable-repair (5156ac6)
     - both
     - scan-enable and test-mode nets repaired at every stage, both levels
       rebuilt
     - +53.1 (slice flow, and flat at SS)
     - 0
     - +7.7 (slice flow and flat, FF)
     - none
     - 0 router markers
     - slice 38,807; top 33,292
     - 6,132
     - scan-enable-repair.rst
   * - bench-mutants
     - both
     - two directed bench cases; sign-off lock, design, bench, mutants and
       coverage at both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench-mutants.rst
   * - clean-rebuild (5156ac6)
     - both
     - fresh clone to GDS and views, compared with the signed-off results:
       identical
     - as scan-enable-repair
     - 0
     - as scan-enable-repair
     - none
     - n/a
     - slice 38,807; top 33,292
     - 6,132
     - clean-rebuild.rst
   * - signoff-whole, slice (5156ac6)
     - slice
     - whole sign-off run: SIGNOFF PASS, 27 passed
     - +68.8 (sign-off)
     - 0
     - +8.2 (sign-off, FF)
     - none
     - 0 violations
     - 38,807
     - 6,132
     - signoff-whole.rst
   * - signoff-whole, top (5156ac6)
     - top
     - whole sign-off run: SIGNOFF OPEN, 27 passed, power and IR open on
       pending rows (a first run failed levels only, started before the
       slice's report existed)
     - +64.2 (sign-off)
     - 0
     - +12.1 (sign-off, FF)
     - none
     - 0 violations (460 of 2,296 windows)
     - 33,292
     - 4,938
     - signoff-whole.rst
   * - reset-copies
     - both
     - bench on RTL (the new reset cases fail on the frozen RTL and pass
       with the reset copies), then synthesis, crossings and the reset
       X check on the synthesized netlists
     - -23.9 top, -1,210.3 slice (synthesis estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - top 15,737; slice 32,540 (synthesized)
     - not read
     - reset-copies.rst
   * - top-clk-core
     - top
     - routed, finished, GDS on the 5156ac6 slice views (run 2); flat
       timing; sign-off timing groups
     - 0 (+51.9 sign-off, +53.1 flat)
     - 0
     - +10.3 sign-off at FF, both modes; flat +7.7
     - 3 global-route edges, none after detailed routing
     - 0 router markers
     - 32,892
     - not read
     - top-clk-core.rst
   * - spares-eco
     - both
     - spare cells and the ECO stage, both levels to GDS; slice sign-off
       timing and layout groups
     - +41.6 (slice flow), +52.2 (sign-off); +40.4 (top flow)
     - 0
     - +7.1 (slice flow, FF), +4.5 (slice sign-off, FF), +3.4 (top flow, FF)
     - none
     - 0 router markers
     - slice 38,972 and 400 spares; top 35,057 and 360 spares
     - 6,174 (slice, spares included)
     - spares-eco.rst
   * - stale-send-times
     - slice
     - placement on the frozen outline, working tree on 679b1e2 with the
       stale send-time rule (the same run without it: +12.6 ps, 35,753
       cells)
     - +39.6
     - 0
     - +29.9 (ideal clocks)
     - none
     - n/a
     - 37,347
     - 6,057
     - stale-send-times.rst
   * - top-ir-feed (b5dd927 on the layouts of 5156ac6)
     - top
     - power and IR of the sign-off command, then what-if runs of its IR
       script
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top-ir-feed.rst
   * - closure-layouts (layouts of 1e29147)
     - both
     - both levels to GDS, then make signoff: slice FAIL on record alone;
       top FAIL on crossings, the stale IR pending row, mutants (old
       bench), levels and record; own checks pass after two fixes
     - +57.9 (slice sign-off), +10.2 (top sign-off), +1.3 (flat, SS)
     - 0
     - +6.0 (slice sign-off, FF), +14.4 (top sign-off), +5.9 (flat, FF)
     - none
     - 0 router violations; DRC passes at both levels
     - slice 41,127; top 34,423
     - 6,455 (slice), 5,054 (top)
     - closure-layouts.rst
   * - bench-mutants, closure (c92f4ec with the new cases)
     - both
     - two directed cases; sign-off lock, design, bench and mutants at both
       levels: top 26 of 30, slice 29 of 30
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench-mutants.rst
   * - ci-clean-checkout (47bb261)
     - both
     - ``.ci/run`` in a fresh clone with an empty environment and HOME:
       8 of 8 checks pass in 28.4 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-clean-checkout.rst
   * - make-signoff-clean (6e89f35), release 1.0
     - both
     - ``make signoff`` from a clean checkout with the release bars, in one
       go (161 minutes): SIGNOFF PASS at both levels, 13 of 13 own checks
     - +57.9 (slice sign-off), +10.2 (top sign-off), +1.3 (flat, SS)
     - 0
     - +6.0 (slice sign-off, FF), +14.4 (top sign-off), +5.9 (flat, FF)
     - none
     - 0 at both levels
     - slice 41,127; top 34,423; 363,439 in all
     - 6,455 (slice), 5,054 (top)
     - make-signoff-clean.rst, release-1.0.rst
   * - resolved-constraints (5bfc19a to 1ffb334)
     - both
     - constraints with their reference registers from each level's layout,
       on the layouts of make-signoff-clean; flat timing and hand-off checks
       with their bad cases pass
     - +1.3 (flat, SS); port paths +11.8 (append input)
     - 0
     - +5.9 (flat, FF)
     - n/a
     - n/a
     - unchanged
     - unchanged
     - resolved-constraints.rst
   * - make-signoff-clean-517f879
     - both
     - ``make signoff`` from a clean checkout of the standalone constraints,
       with the release bars, in one go (51.0 minutes): SIGNOFF PASS at both
       levels, 13 of 13 own checks, every report figure as in release 1.0
     - +57.9 (slice sign-off), +10.2 (top sign-off), +1.3 (flat, SS)
     - 0
     - +6.0 (slice sign-off, FF), +14.4 (top sign-off), +5.9 (flat, FF)
     - none
     - 0 at both levels
     - slice 41,127; top 34,423; 363,439 in all
     - 6,455 (slice), 5,054 (top)
     - make-signoff-clean-517f879.rst
   * - make-signoff-clean-1.1 (46560ef), release 1.1
     - both
     - ``make signoff`` from a clean checkout with the release bars, in one
       go (42.3 minutes): SIGNOFF PASS at both levels, 13 of 13 own checks
       with the slice timed against its budget files; layouts byte-identical
       to make-signoff-clean-517f879
     - +57.9 (slice sign-off), +10.2 (top sign-off), +1.3 (flat, SS); port
       paths +11.8
     - 0
     - +6.0 (slice sign-off, FF), +14.4 (top sign-off), +5.9 (flat, FF)
     - none
     - 0 at both levels
     - slice 41,127; top 34,423; 363,439 in all
     - 6,455 (slice), 5,054 (top)
     - make-signoff-clean-1.1.rst, release-1.1.rst
   * - ci-clean-checkout (46560ef), release 1.1
     - both
     - ``.ci/run`` in a fresh clone with an empty environment and HOME:
       8 of 8 checks pass in 9.4 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-clean-checkout.rst
   * - drc-review (46560ef, then afcc00e)
     - both
     - the DRC check alone with other window draws: on release 1.1, the
       slice passes seeds 2 to 6 and the top seed 3, and the top fails
       seeds 2 and 4 on M7.W.2 at the PLL's solid supply straps; on the
       fingered straps of afcc00e the top passes seeds 2 to 9
     - n/a
     - n/a
     - n/a
     - n/a
     - release 1.1: 2 (M7.W.2); afcc00e: 0
     - n/a
     - n/a
     - drc-review.rst
   * - make-signoff-clean-1.2 (afcc00e), release 1.2
     - both
     - ``make signoff`` from a clean checkout with the release bars, in one
       go (57.3 minutes, DRC review runs beside it): SIGNOFF PASS at both
       levels, 13 of 13 own checks; the PLL pair's drop 0.78%; layouts equal
       to those of a first clean clone whose lock check was not applicable
     - +57.9 (slice sign-off), +10.2 (top sign-off), +1.3 (flat, SS); port
       paths +11.8
     - 0
     - +6.0 (slice sign-off, FF), +14.4 (top sign-off), +5.9 (flat, FF)
     - none
     - 0 at both levels (default draw; seeds 2 to 9 in drc-review)
     - slice 41,127; top 34,423; 363,439 in all
     - 6,455 (slice), 5,054 (top)
     - make-signoff-clean-1.2.rst, release-1.2.rst
   * - ci-clean-checkout (afcc00e), release 1.2
     - both
     - ``.ci/run`` in a fresh clone with an empty environment and HOME:
       8 of 8 checks pass in 12.0 minutes (a DRC review run beside it)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-clean-checkout.rst
   * - eco-malformed-clear (release 1.2's layouts, ECO of 231e9b4)
     - both
     - metal-only ECO, a write of MALFORMED clears the count: five spare
       gates, 19 reset pins moved, 15 nets rerouted, no cell changed; the new
       bench run fails on release 1.2; slice SIGNOFF PASS (29), top 28 passed
       with frozen and goals as tool rows
     - +52.6 (stage, SS), +59.4 (slice sign-off)
     - 0
     - +5.9 (stage, FF), +6.0 (slice sign-off)
     - none
     - 0 (slice default draw)
     - slice 41,127 (unchanged)
     - 6,455 (slice, unchanged)
     - eco-malformed-clear.rst
   * - make-signoff-clean-1.3 (adc666c), release 1.3
     - both
     - ``make signoff`` from a clean checkout, the slice's run with the
       release bars (55.2 minutes): rack_slice.eco SIGNOFF PASS (30),
       rack_top.eco SIGNOFF OPEN (29 passed, frozen and goals on tool rows),
       15 of 15 own checks; ECO layouts equal to eco-malformed-clear's;
       slice DRC seeds 2 to 5 pass
     - +59.4 (slice sign-off), +10.2 (top sign-off), +1.3 (flat, SS); port
       paths +11.8
     - 0
     - +6.0 (slice sign-off, FF), +14.4 (top sign-off), +5.9 (flat, FF)
     - none
     - 0 at both levels (default draw; slice seeds 2 to 5)
     - slice 41,127; top 34,423; 363,439 in all
     - 6,455 (slice), 5,054 (top)
     - make-signoff-clean-1.3.rst, release-1.3.rst
   * - ci-clean-checkout (adc666c), release 1.3
     - both
     - ``.ci/run`` in a fresh clone with an empty environment and HOME:
       10 of 10 checks pass in 10.9 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-clean-checkout.rst
   * - make-signoff-clean-1.3.1 (152c83f), release 1.3.1
     - both
     - ``make signoff`` from a clean checkout with the release bars at both
       levels (83.0 minutes): rack_slice.eco SIGNOFF PASS (30), rack_top.eco
       SIGNOFF PASS (30, no [frozen] table), 15 of 15 own checks; mutants
       and coverage with the new bench as in release 1.3; hand-off equal to
       release 1.3's apart from the top GDS's stream date
     - +59.4 (slice sign-off), +10.2 (top sign-off), +1.3 (flat, SS); port
       paths +11.8
     - 0
     - +6.0 (slice sign-off, FF), +14.4 (top sign-off), +5.9 (flat, FF)
     - none
     - 0 at both levels (default draw)
     - slice 41,127; top 34,423; 363,439 in all
     - 6,455 (slice), 5,054 (top)
     - make-signoff-clean-1.3.1.rst, release-1.3.1.rst
   * - ci-clean-checkout (152c83f), release 1.3.1
     - both
     - ``.ci/run`` in a fresh clone with an empty environment and HOME:
       10 of 10 checks pass in 16.8 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-clean-checkout.rst
   * - drc-review, release 1.3.1 (152c83f)
     - top
     - top DRC with the ECO's slices, seeds 2 and 3 beside each other: both
       pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (seeds 2 and 3)
     - n/a
     - n/a
     - drc-review.rst
   * - append-path (21ff9b2 and 4 later commits)
     - both
     - release 1.4's RTL built again to GDS at both levels; the slice's
       whole sign-off run on the first build failed ``port_buffers``
       (``copy_clear_n``), and on the second, with the placement fix,
       SIGNOFF PASS (28 passed)
     - +40.1 (slice sign-off), +27.3 (flat, SS)
     - 0
     - +5.4 (slice sign-off, FF), +6.0 (flat, FF)
     - none
     - 0 (slice, default draw)
     - slice 42,011; top 33,654
     - 6,554 (slice)
     - append-path.rst
   * - make-signoff-clean-1.4 (132997a), release 1.4
     - both
     - ``make signoff`` from a clean checkout with the release bars at both
       levels (88.3 minutes): rack_slice SIGNOFF PASS (29), rack_top SIGNOFF
       FAIL (29 passed, mutants 25 of 30 against 26), 13 of 13 own checks;
       hand-off of 29 files
     - +40.1 (slice sign-off), +52.3 (top sign-off), +27.3 (flat, SS)
     - 0
     - +5.4 (slice sign-off, FF), +12.0 (top sign-off), +6.0 (flat, FF)
     - none
     - 0 at both levels (default draw)
     - slice 42,411; top 34,014; 373,302 in all
     - 6,554 (slice), 5,044 (top)
     - make-signoff-clean-1.4.rst, release-1.4.rst
   * - make-signoff-clean-1.4.1 (d0777d2), release 1.4.1
     - both
     - ``make signoff`` from a clean checkout with the release bars at both
       levels (70.8 minutes): rack_slice SIGNOFF PASS (29), rack_top SIGNOFF
       PASS (30; mutants 26 of 30), 13 of 13 own checks; DEFs equal release
       1.4's; hand-off of 29 files
     - +40.1 (slice sign-off), +52.3 (top sign-off), +27.3 (flat, SS)
     - 0
     - +5.4 (slice sign-off, FF), +12.0 (top sign-off), +6.0 (flat, FF)
     - none
     - 0 at both levels (default draw)
     - slice 42,411; top 34,014; 373,302 in all
     - 6,554 (slice), 5,044 (top)
     - make-signoff-clean-1.4.1.rst
   * - ci-clean-checkout (065a81f), release 1.4
     - both
     - ``.ci/run`` in a fresh clone with an empty environment and HOME:
       9 of 9 checks pass in 20.0 minutes, the top's mutants open under
       their pending row
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-clean-checkout.rst
   * - ci-clean-checkout (d0777d2), release 1.4.1
     - both
     - ``.ci/run`` in a fresh clone with an empty environment and HOME:
       9 of 9 checks pass in 15.1 minutes, the top's mutants included
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-clean-checkout.rst
   * - ci-clean-checkout (a8f42ec), ECO files kept outside the build
     - both
     - ``.ci/run`` in a fresh clone with an empty environment and HOME:
       9 of 9 checks pass in 16.2 minutes; mutants slice 29 of 30 and 18 of
       20, top 26 of 30 and 20 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-clean-checkout.rst
