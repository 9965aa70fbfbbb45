First full sign-off of both levels
==================================

Both levels were built by make from commit ``cab4377`` (the partition's route capped at 10
iterations, as committed in ``f405ed0``): ``part_final_2`` and ``top_final_1`` in runs.csv. The
top was placed and routed on the partition's early abstract, written from its clock-tree
database, while the partition routed; ``signoff`` times it with the routed partition's views.
``signoff run`` then ran on each level with all checks and all four modes at the slow, typical
and fast corners (``part_signoff_1``, ``top_signoff_1``), each in its own default folder.

Partition (``SIGNOFF FAIL``): 21 checks passed, among them equiv, crossings, macros, grid,
placement, clocks, constrained, exceptions, sdc, power (19.76 mW) and IR drop (0.125%, judged
0.156% at 1.25 times the power). Failed or open:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Action
   * - gatesim
     - ``final/test=shift`` failed with every seed: the chains of the final netlist leave the
       flops at random, and the egress checker counted the beats of the capture cycles
     - bench changed (``aed4442``): the checker ignores egress in test mode, and the run ends
       with a functional reset and 200 quiet cycles; ``--only bench,gatesim,structure`` then
       passed at both levels
   * - structure
     - ``test_mode`` is an unread input of the partition
     - listed under ``[[allow]]`` with its reason; passed in the same rerun
   * - routing, drc, lvs, antenna
     - the capped route: 4,143 router markers; 119 Metal4 and 2 Metal2 spacing errors among the
       DRC rules; 4 shorts; 25 antenna nets
     - open, runs/part_route_strip.rst
   * - slack
     - setup -0.296 ns (66 endpoints, ``key`` into the hole bounds); hold -0.011 ns at the fast
       corner into a macro's ``A_DIN``
     - open; the partition's ECO waits for a route that converges
   * - electrical
     - slew 1.233 ns at a macro's ``A_DIN`` (limit 0.595 ns), 114 fF on a macro's ``A_DOUT``
       (limit 64 fF)
     - open
   * - record
     - runs/signoff.csv had no row
     - a full run with ``--record`` followed (``part_signoff_2``, after the bench change): SIGNOFF
       OPEN, 23 checks passed, and every failing check stands in signoff/pending; its 20
       figures are the partition's rows of runs/signoff.csv

Top: the run did not end. During its DRC the kernel's out-of-memory killer stopped it: the
flat top's rule groups needed about 20 GB each, and they ran beside the partition's record run,
the shift-power variants and CI. The checks that it had finished are below; DRC, LVS and levels
ran again alone (``--only drc,lvs,levels``, a folder of their own, one job), and the figures of
the top's record row are still missing. That rerun was still in the DRC deck's well rules after
an hour, with the rest of the machine idle, and was stopped, so the top has no DRC, LVS or
levels result on this layout. The full run had passed lock, design, size, structure, placement, grid, bench, crossings (the renamed
``[[crossing]]`` entries match), equiv, parasitics, coverage, corners, routing, constrained,
exceptions, power and sdc. Failed or open:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
   * - slack
     - func setup -0.302 ns, egress macro ``A_DOUT`` to its BIST capture flop (5 endpoints);
       func hold -0.069 ns at the fast corner from ``eg_tready`` (20 endpoints); shift and
       capture hold -4.17 ns, the AHB side's BIST start level into its core synchronizer (158
       endpoints, 1,077 in the trial before the test-clock step)
   * - clocks
     - func port registers on ``clk`` spread 1.394 ns from the mean (limit 0.5 ns); the shift
       and capture port skew of ``scan_clk4`` (2.94 ns in the trial) now passes
   * - electrical
     - 24 slew and 28 capacitance misses, worst 498 fF on an egress BIST capture flop
   * - antenna
     - 17 nets, all rerouted by the timing ECO, which has no antenna round yet
   * - ir
     - 3.90% on VDD and 2.78% on VSS against 1%, worst in the east strip at (1537, 3773) um
   * - macros
     - the partition LEF differs from the early abstract that the top was built with (the
       obstructions on Metal1 to Metal5)
   * - gatesim
     - as at the partition; passed after the bench change

The own checks of ``make signoff`` ran one by one on the same layouts: scan_shift (20 chains, 987
to 1,059 flops, 2,154 shift cycles, PASS), bist_gate (19 macros, the planted bad read reported
as macro 9's fail bit, PASS), layout_measures (partition 50.75%, channels up to 41.58 um, hold
buffers 1.07% and 4.45%, PASS; top clk skew 2.317 ns at the slow corner over 4,145 registers)
and tm2_spacing (45 TopMetal2 lines wider than 5 um at the top, no violation). flat_timing ran on copies of
the sign-off netlists and parasitics (both levels' final.v and SPEFs in one sta session per mode
and corner, nothing unannotated) and reports its misses:

.. code-block:: text

   func/slow:    setup -0.302 ns  hold  0.059 ns
   func/fast:    setup  1.605 ns  hold -0.049 ns
   shift/slow:   setup -0.179 ns  hold -4.172 ns
   shift/fast:   setup  1.605 ns  hold -1.848 ns
   capture:      as shift
   bist:         as func

The shift-power variant of the partition gave 10.09 mW and passed its drop bar. The strict antenna deck was stopped
for memory while the sign-off runs used it, and the shift-power variant of the top was stopped
for the same reason; ``make signoff`` as one command was not run on these layouts.

Top record run on top_final_11 (top_signoff_11, 2026-12-27, 08978fc)
--------------------------------------------------------------------

``signoff run signoff/rau_top.toml --record -j 2`` on ``top_final_11`` (commit ``08978fc``,
6,231 s, ``top_signoff_11``), its last lines (the pending rows' text shortened):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5676 s
   PASS  mutants      2 of 2 items passed, 6231 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   OPEN  electrical   33 of 37 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
         u_datapath.u_egress.u_buffer1.u_macro/A_DOUT[2] 65.01 fF (at most 64) [open: ...]
   OPEN  clocks       34 of 38 items passed
         fail port_skew/func/slow_1p08V_125C/clk: 1.0135 ns (at most 0.5),
         eg_tdata[19]$_DFFE_PN0P_/CLK at 5.821, mean 4.807; 55 of 324 port registers over [open: ...]
   figures: ... power_mw=132.62 period_ns=8.5333 setup_slack_ns=0.011696 hold_slack_ns=0.010453
            ... ir_drop_judged_pct=0.95469
   SIGNOFF OPEN rau_top (not signed off): 28 passed; open: clocks, electrical; not applicable:
            frozen, rebuilt, faults, record

The drop read 0.76375% on VDD and 0.70167% on VSS, both at ``delaybuf_4_clk`` on the east
strip's west edge; DRC ran 862 rules with no marker; coverage 97.474% of lines and 96.374% of
branches; mutants 26 of 30 and 16 of 20 caught.
