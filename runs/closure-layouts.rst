Closure layouts: first whole runs after the closure changes
============================================================

The layouts of commit 1e29147 were built with ``make layouts THREADS=8`` in a
fresh build folder, and then ``make signoff`` ran on them with
``SIGNOFF_FULL_JOBS=8``. Both levels went to GDS in about 12 minutes. This
was the first whole run of either level since the clock output, the stale
send-time rule, the reset copies, the spare cells and the ECO stage went in.
Its misses were fixed in the commits named below, and none of them changed a
layout input, so the layouts of the later commits are the same files.

Layouts
-------

Figures from the flow's own summaries (``reports/5_final_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - cells (spares)
     - 40,727 (400)
     - 34,063 (360)
   * - setup worst slack, SS
     - +53.4 ps
     - +1.3 ps
   * - hold worst slack, FF
     - +5.9 ps
     - +15.1 ps
   * - utilization
     - 56.50%
     - n/a
   * - ECO changes
     - none
     - 480 hold buffers added, 68 cells resized, 983 nets rerouted,
       0 router violations
   * - ``clk_core`` lead at SS / FF
     - n/a
     - 281.6 / 155.1 ps
   * - PLL clock load
     - n/a
     - 4.12 fF

The top's ECO found two hold misses at FF on extracted parasitics (-10.7 ps,
TNS -13.6 ps) that the route stage had not seen, and mended them:

::

   hold_worst_slack_ff_ps                    -10.7       15.1
   setup_worst_slack_ss_ps                     1.3        1.3
   setup_worst_slack_ff_ps                   232.9      220.9

The top's worst setup path at SS runs from ``u_cfg_channel.core_up`` in the
core domain to ``u_reg_port.axil_rdata[17]`` in the AXI domain, with +1.3 ps.
The AXI registers' clock arrives about 240 ps after the core registers' at
SS, so the core-to-AXI paths carry long chains of hold buffers that the fast
corner needs, and they use up the setup margin at SS. The path meets timing
in the flow, in flat timing (+1.3 ps) and in the sign-off slack check, but it
is the thinnest margin of the design.

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - What failed
     - Cause and fix
   * - slice
     - SIGNOFF FAIL, 28 checks passed
     - record
     - cells, area, wire length, endpoints and exceptions had moved past 2%
       of the figures of record since the closure changes, and
       ``max_delays_ns`` was new. The figures were renewed from these
       layouts with ``--only size,placement,routing,constrained,exceptions
       --record`` (commit e11fa96)
   * - top
     - SIGNOFF FAIL
     - crossings, ir, mutants, levels, record
     - crossings: PLL lock reaches each slice's ``copy_clear_n`` pin, which
       no entry listed; an entry now names it, and the slice's own run
       checks the two-stage copy behind it. ir: the check passed (VDD
       0.20%, VSS 0.22%, VDDPLL and VSSPLL 0.44% against 1.3%), so the
       pending row had to go. mutants: 25 of 30 with the bench before the
       new cases of commit 5c7a9f7. levels: the slice's run did not say
       PASS. record: figures renewed as for the slice

Before the top's run could start, the comparison of the generated supply
sources with the committed list failed on its header line alone, which named
the settings file by an absolute path; the list was regenerated as
``make signoff`` writes it (commit 18b7e69).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Note
   * - bump-sources-bad, scan-shift, scan-shift-bad, reset-xcheck,
       reset-xcheck-bad, check-layout, check-layout-bad, idle-power-bad
     - pass
     - 
   * - idle-power
     - pass
     - idle 2.69% of load (1.006 mW in standard cells)
   * - flat-timing, flat-timing-bad
     - fail at the first try, then pass
     - both makes of ``make signoff`` wrote the same ``.new`` stamp file
       and one lost it (``mv: cannot stat``); stamps now go through a
       temporary file of their own (commit f006714). On the rerun the bad
       case of the PLL's clock load passed the check: five times the wire
       on the final, lighter clock net gave 9.38 fF, under the 12 fF limit,
       so the case now puts ten times the wire (commit fb9ad02)
   * - handoff-check, handoff-check-bad
     - pass
     - run on commit d73602b, where they were added

Flat timing on these layouts, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Cross-slice skew
     - ``clk_core`` lead
   * - SS
     - +1.3
     - +29.5
     - 51.0
     - 279.3
   * - TT
     - +156.6
     - +16.5
     - 42.1
     - 199.5
   * - FF
     - +222.8
     - +5.9
     - 38.2
     - 153.5

The top's DRC over the merged GDS passed (3 of 3 items, 5,397 s into the
run), as did every other check of both levels not named above. A later run
of the top's crossings check alone, on commit 5c7a9f7, passed with the new
entry (6 of 6 items). The renewed figures of record were not compared in a
whole run here: that is left to the run from a clean checkout.
