Scan-enable window
==================

``scan_en`` may change only between the phase-40 edge and the next phase-0 edge of the 50 ns
scan cycle. Until commit ``f2598fd`` both test modes held ``scan_en`` by case analysis (1 in
shift, 0 in capture), so the input delay of ``test_ports.sdc`` on ``scan_en`` was never used and
no timing check covered the window. Only the gate-level bench ``shift`` run, which has no delays,
exercised it.

Commit ``f2598fd`` drops the case analysis on ``scan_en`` from ``capture.sdc`` at both levels.
Nothing else changes, and no exception is added. The top's capture mode now times ``scan_en``
from its input delay (2 ns, min 0) on the forwarded phase 40 (``scan_clk_out4``) into the
``SCE`` pins of the scan flops and clock gates of all five domains, and the partition's capture
mode times it against its own budget (46 ns, min 10). The timer's default edges are the window:
partition P must have the new value by 50 + 10P ns, and the top's phase-40 flops must not see it
before their own edge at 40 ns. Every run below is from 2026-12-27 on ``part_final_6`` inside
``top_final_11``, with the SDC of commit ``f2598fd``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
   * - ``window_part_1``
     - ``signoff run signoff/rau_part.toml --only sdc,constrained,exceptions,slack -j 2``
   * - ``window_part_2``, ``window_top_1``
     - the same at both levels, with a scratch copy of the configuration that adds a
       ``[[timing.port]]`` for ``scan_en`` in capture (see below)
   * - ``window_early_1``
     - ``--early`` runs of both levels as CI starts them, with the committed and the scratch
       configuration
   * - ``window_flat_1``
     - flat OpenSTA sessions of the top's ``capture.sdc`` at the slow, typical and fast corner,
       read as ``scripts/flat_timing.tcl`` reads them, with the worst ``scan_en`` slack of each
       domain
   * - ``window_flat_2``
     - ``scripts/flat_timing.sh --modes capture`` at the slow and fast corner
   * - ``window_phase0_1``, ``window_phase0_2``
     - ``window_flat_1`` on scratch copies of the top's constraints with the window moved to
       phase 0 (not committed)

Results
-------

The window fails at both ends. At the slow and typical corner ``scan_en`` reaches partition 0
too late, and at the fast corner it reaches a few of the top's phase-40 flops too early.

.. list-table:: ``scan_en`` slack per domain in ns, flat, top's ``capture.sdc`` (``window_flat_1``)
   :header-rows: 1

   * - Domain
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - partition 0 (``u_part0``)
     - -7.841
     - -1.383
     - +2.298
     - +48.037
     - +44.399
     - +42.595
   * - partition 1
     - +3.806
     - +9.464
     - +12.697
     - +36.623
     - +33.697
     - +32.234
   * - partition 2
     - +14.497
     - +19.873
     - +22.938
     - +25.979
     - +23.318
     - +21.998
   * - partition 3
     - +26.370
     - +30.992
     - +33.621
     - +14.379
     - +12.389
     - +11.412
   * - top, phase 40
     - +40.658
     - +43.599
     - +45.243
     - +0.315
     - +0.013
     - -0.079

Each partition has 3,974 ``scan_en`` endpoints (3,921 ``sg13g2_sdfrbpq_1``, 27
``sg13g2_sdfrbpq_2`` and 26 clock gates) and the top has 4,236. All of partition 0's miss at
the slow corner and 2,181 at the typical corner, and 6 of the top's miss hold at the fast corner.

.. list-table:: Partition's own capture mode against its 46 ns budget (``window_part_1``)
   :header-rows: 1

   * - Corner
     - ``scan_en`` setup (ns)
     - ``scan_en`` hold (ns)
     - Endpoints that miss
   * - slow
     - -5.883
     - +13.456
     - 3,974 of 3,974
   * - typ
     - -1.895
     - +11.809
     - 3,602
   * - fast
     - +0.401
     - +10.990
     - 0

The hold figures of this table come from an OpenSTA session of the partition's final netlist and
sign-off SPEF with the same SDC, whose setup figures match the sign-off's within 1 ps. The
partition's worst path is a chain of eight ``sg13g2_buf_1`` fanout buffers, as
``window_part_1`` reports it::

    46.0000   48.0868 ^ input external delay
     0.2819   48.3687 ^ scan_en (in)
     1.5311   49.8999 ^ fanout14095/X (sg13g2_buf_1)
     1.4230   51.3229 ^ fanout13589/X (sg13g2_buf_1)
    ...
     0.9251   55.9654 ^ fanout13181/X (sg13g2_buf_1)
     0.0428   56.0082 ^ u_holes.g_store[0].u_store_gate.u_cell/SCE (sg13g2_slgcp_1)
    -5.8825   slack (VIOLATED)

Every flow SDC holds ``scan_en`` constant (0 in func, 1 in shift), so no stage has ever timed the
net, and repair built both levels' trees for fanout and slew alone. In the flat path to partition
0 at the slow corner the forwarded phase 40 leaves its port 5.48 ns after the edge (its delay
chain), the tester takes 2 ns, the top's tree 4.73 ns to the partition pin and the partition's
tree 7.57 ns, against 2.94 ns of clock latency at the clock gate. The partition pin sees
``scan_en`` about 2.4 ns later than the 46 ns budget assumes, mostly because of the forwarded
clock's delay chain, so the budget split between the levels has to be derived again as well.

At the start of the window the forwarded clock reaches its port at 2.11 ns at the fast corner, and
``scan_en`` then reaches ``mbist_egress0_q[20]`` 0.75 ns later, while the core tree clocks that
flop at 3.06 ns, so the hold check misses by 0.079 ns. The six misses are in the egress buffers' BIST and input registers
(``mbist_egress0_q[20]`` -0.079 ns, ``mbist_egress0_q[15]`` -0.079, ``mbist_egress1_q[49]``
-0.064, ``u_datapath.u_egress.din_low[30]`` and ``[31]`` -0.037). The top's sign-off
(``window_top_1``) reads the same -0.079 ns through the partition's view.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Before (``part_signoff_8``, ``top_signoff_11``, ``flat_timing_9``, ``08978fc``)
     - After (``f2598fd``)
   * - ``scan_en`` endpoints timed in capture, partition
     - 0
     - 3,974
   * - ``scan_en`` endpoints timed in capture, top's sign-off
     - 0
     - 4,236
   * - timed endpoints, partition and top sign-off
     - 38,514 and 48,266
     - 42,488 and 52,502
   * - exceptions, partition and top
     - 10 and 30
     - 9 and 29
   * - partition capture setup slow, typ, fast (ns)
     - +0.882, +1.653, +2.080
     - -5.883, -1.895, +0.401
   * - top capture hold slow, typ, fast (ns)
     - +0.062, +0.023, +0.023
     - +0.062, +0.013, -0.079
   * - flat capture setup slow, hold fast (ns)
     - +0.729, +0.020
     - -7.841, -0.079

The func, shift and bist figures of both levels are unchanged. The project's flat check
(``window_flat_2``) reads the same two misses::

    flat_timing capture/slow: setup_ns=-7.841 hold_ns=0.062 unannotated=0
      setup scan_en -> u_part0/u_holes.g_store[0].u_store_gate.u_cell/SCE
    flat_timing capture/fast: setup_ns=1.683 hold_ns=-0.079 unannotated=0
      hold  scan_en -> mbist_egress0_q[20]$_DFF_P_/SCE
    flat_timing: FAIL setup_ns=-7.841 setup_at=capture/slow hold_ns=-0.079 hold_at=capture/fast ...

Sign-off checks of the SDC
--------------------------

With the committed configuration ``window_part_1`` passes constrained and exceptions and fails
sdc on one item, and the early runs of both levels fail the same way::

    fail input_delay/capture: scan_en: no [[timing.port]] gives input_ns (the SDC has [10, 46] ns ...)

The port was not timed before, so neither configuration gives it a budget. With these entries in
scratch copies of ``signoff/rau_part.toml`` and ``signoff/rau_top.toml``, sdc, constrained and
exceptions pass at both levels in the whole runs (``window_part_2``, ``window_top_1``) and in the
early runs (``window_early_1``)::

    [[timing.port]]            # rau_part.toml
    name = ["scan_en"]
    modes = ["capture"]
    input_ns = [10, 46]

    [[timing.port]]            # rau_top.toml
    name = ["scan_en"]
    modes = ["capture"]
    input_ns = [0, 2]

The entries are not committed with the SDC. Until they are, the CI steps ``part_early`` and
``top_early`` fail on this item. Slack fails in both whole runs as in the tables above.

Window moved to phase 0
-----------------------

Two scratch copies of the top's ``test_ports.sdc`` moved the window to just after the phase-0
edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Input delay of ``scan_en``
     - Worst ``scan_en`` slack slow, typ, fast (ns)
   * - ``window_flat_1`` (committed)
     - 2 ns (min 0) on ``scan_clk_out4``
     - -7.841 (setup, partition 0), -1.383 (setup, partition 0), -0.079 (hold, top)
   * - ``window_phase0_1``
     - 2 ns (min 0) on ``scan_clk_out0``
     - -5.226 (setup, partition 1), +0.086 (setup, partition 1), +2.222 (hold, partition 0)
   * - ``window_phase0_2``
     - 12 ns (min 10) on ``scan_clk_out4``
     - -17.841 (setup, partition 0), not run, -7.702 (setup, partition 0)

``window_phase0_2`` keeps the cycle of the phase-40 edge and fails setup into partition 0 by
10 ns more than the committed window, at the fast corner too, where the committed window's setup
passes (+2.298 ns). Its hold into the top is clear by 10 ns. ``window_phase0_1`` is not caught
at the typical and fast corner. With the delay on ``scan_clk_out0`` the timer takes phase 10 as
the first edge after the change and checks each partition against its own next edge, so a window
after phase 0 looks as good as one after phase 40, and its slow miss is the slow tree seen by
partition 1. The delay must therefore stay on ``scan_clk_out4``, as ``doc/constraints.rst`` says.

Not checked
-----------

The shift mode still holds ``scan_en`` at 1, so its own window is covered only through capture,
whose input delay applies to both edges of ``scan_en``. The top's sign-off can't see the
partitions' ``scan_en`` pins, because their view is written from ``func.sdc`` with ``scan_en``
held at 0, so domains 0 to 3 rest on the flat sessions and on the partition's budget. The
per-domain figures are from sessions of our own that follow ``scripts/flat_timing.tcl``, and
``window_phase0_2`` was not run at the typical corner. The tester's 2 ns and the board's share of
the forwarded clock are taken as given. No layout was changed, so the window stays open until both
``scan_en`` trees and the top's hold are repaired in a stage that reads the capture constraints.

Scan-enable trees (``se_tree``, 2026-12-27, commit ``27449a7``)
-----------------------------------------------------------------

The window was missed because nothing built the ``scan_en`` trees for delay. Every flow SDC holds
``scan_en`` constant, so the only stages that touched the net were the repairs, which split it for
fanout and slew with ``sg13g2_buf_1`` chains (696 cells in the new partition, 749 at the top).
``build_scan_enable_tree`` of ``flow/scan_enable.tcl`` removes every buffer behind the port and
builds a buffer at the pin, a balanced tree by location over the level's scan-enable pins and, at
the top, a line of ``sg13g2_buf_8`` repeaters to each partition's ``scan_en`` pin. It legalizes
the new cells with every other cell locked and reports the tree's latency at each corner. The
partition's budget comes down from 46 to 45 ns, as ``doc/constraints.rst`` derives from these
runs.

No flow stage calls the proc yet, so the committed layouts keep the old trees. Every run below
works on copies: the new partition's floorplan (its clock-tree and global-route databases of
2026-12-27), the old top (``top_final_11``'s clock-tree and global-route databases, on the routed
partition views of ``part_final_6``), the top placed again around the new partition's abstract
(its ``place.odb`` of 2026-12-27), and ``part_final_6``'s routed database.

.. list-table::
   :header-rows: 1

   * - Run
     - What
   * - ``se_tree_part_1``
     - the proc on a copy of the partition's ``cts.odb``, as the end of the clock-tree stage would
       call it, then capture timing of ``scan_en`` at the slow and fast corner, one session each,
       with placement estimates and 5% derates
   * - ``se_tree_part_2``
     - the proc with ``-routed`` on a copy of the partition's ``groute.odb``, inside
       ``global_route -start_incremental`` and ``-end_incremental``, fill again, then timing
       as in ``se_tree_part_1`` with ``estimate_parasitics -global_routing``
   * - ``se_tree_part_3``
     - a copy of ``flow/cts.tcl`` with the call, run from the partition's ``place.odb``
   * - ``se_tree_top_1``, ``se_tree_top_2``
     - as ``se_tree_part_1`` and ``se_tree_part_2`` on the top's databases, with
       ``-branches {u_part*/scan_en}`` and the top's ``capture.sdc``
   * - ``se_tree_top_3``
     - ``se_tree_top_1`` with ``-own_min_latency 1.2``, to see the delay cells work
   * - ``se_tree_top_4``
     - a copy of the top's clock-tree stage as it stands on ``main`` at ``48f4d60``
       (``flow/cts.tcl`` with the call and ``-own_min_latency 1.0``, then ``flow/test_clocks.tcl``
       and ``flow/macro_clocks.tcl``), from the top placed around the new partition, against the
       same stage without the call on the same placement, with ``flow/scan_enable.tcl`` of
       ``1ec7252``
   * - ``se_tree_flat_1``
     - flat capture timing of both levels' global-route estimates (written as SPEF by
       ``estimate_parasitics -spef_file``), read as ``scripts/flat_timing.tcl`` reads them, with the
       old trees and with those of ``se_tree_top_2`` and ``se_tree_part_2``
   * - ``se_tree_eco_1``
     - the proc with ``-routed`` on a copy of ``part_final_6``'s ``route_clean.odb`` with its
       extraction, inside ``global_route -start_incremental``, then ``route_nets`` of
       ``flow/eco_route.tcl`` (detailed route capped at 6 iterations), ``flow/extract.tcl`` and
       capture and func timing at both corners
   * - ``se_tree_eco_2``
     - ``flow/route_clean.tcl`` on ``se_tree_eco_1``'s database and markers, capped at 10 iterations
   * - ``se_tree_early_1``
     - ``signoff run signoff/rau_part.toml --early`` on ``se_tree_part_3``'s database with the 45 ns
       budget
   * - ``se_tree_refuse_1``
     - the proc called on the clock port, on a missing port and with ``-own_min_latency`` in a
       session without the fast corner

The partition's tree has 595 cells on the clock-tree database (481 ``sg13g2_buf_4``, 101
``sg13g2_buf_8`` and 13 ``sg13g2_buf_16``), 101 fewer than the chains it replaces, and four
levels below the port buffer. The top's has 694 (5 levels for its 4,236 own pins). In
``se_tree_part_3`` the clock-tree stage ends at +0.037 ns func setup and +0.047 ns hold, against
+0.040 and +0.045 without the call, with 55.7% utilization against 55.1% and no electrical miss.
The top's stage (``se_tree_top_4``) ends at the same +0.052 and +0.042 ns as without the call,
with 62 cells fewer and 31.4% utilization against 31.1%, and its test-clock delay chains and SRAM
clock moves come out the same.

.. list-table:: ``scan_en`` latency from the port in ns, flow sessions with both corners
   :header-rows: 1

   * - Run, pins
     - Slow before
     - Slow after
     - Fast before
     - Fast after
   * - ``se_tree_part_1``, partition
     - 1.765 to 6.144
     - 1.468 to 2.189
     - 0.680 to 2.227
     - 0.655 to 0.989
   * - ``se_tree_part_2``, partition
     - 1.446 to 5.971
     - 1.458 to 2.163
     - 0.527 to 2.119
     - 0.612 to 0.919
   * - ``se_tree_top_2``, top's own
     - 1.910 to 7.074
     - 2.285 to 3.181
     - 0.659 to 2.423
     - 1.071 to 1.518
   * - ``se_tree_top_2``, ``u_part0/scan_en``
     - 3.781 to 4.789
     - 1.092 to 1.215
     - 1.252 to 1.596
     - 0.534 to 0.594
   * - ``se_tree_top_2``, ``u_part3/scan_en``
     - 1.879 to 2.283
     - 2.734 to 3.031
     - 0.833 to 0.995
     - 1.321 to 1.476

The line to partition 3 is 4.9 mm long and now slower than the old tree's short branch, which it
can afford (+31.711 ns below). ``se_tree_top_1`` reads within 0.11 ns of ``se_tree_top_2``.

.. list-table:: ``scan_en`` slack per domain in ns, flat (``se_tree_flat_1``)
   :header-rows: 1

   * - Domain
     - Setup slow, old trees
     - Setup slow, new trees
     - Hold fast, old trees
     - Hold fast, new trees
   * - partition 0
     - -4.147
     - +2.199
     - +41.960
     - +41.353
   * - partition 1
     - +6.787
     - +12.127
     - +31.708
     - +31.386
   * - partition 2
     - +17.599
     - +21.956
     - +21.505
     - +21.384
   * - partition 3
     - +29.411
     - +31.711
     - +10.933
     - +11.408
   * - top, phase 40
     - +40.599
     - +44.021
     - -0.165
     - +0.316

The setup check of partition 0 at the fast corner goes from +3.501 to +5.309 ns, and the top's hold
at the slow corner from +0.301 to +0.720 ns. All 20,132 ``scan_en`` endpoints pass at both corners
with the new trees, where 3,974 missed setup at the slow corner and 14 hold at the fast corner with
the old ones. In both sessions 1,373 drivers are unannotated, the same before and after. Every net
of both new trees is in the SPEF. The worst path now crosses the top in 1.26 ns and the partition
in 1.50 ns::

    45.780   clock network delay (propagated)
    47.780 v input external delay
    47.951 v scan_enable_root_693/X (sg13g2_buf_8)
    48.839 v scan_enable_repeater_674/X (sg13g2_buf_8)
    49.058 v u_part0/scan_enable_root_597/X (sg13g2_buf_8)
    50.559 v u_part0/u_holes.g_store[0].u_store_gate.u_cell/SCE (sg13g2_slgcp_1)
    52.758   data required time
     2.199   slack (MET)

.. list-table:: Partition's own capture mode, ``scan_en`` only, in ns
   :header-rows: 1

   * - Run
     - Budget
     - Setup slow
     - Setup fast
     - Hold fast
     - Misses
   * - ``se_tree_part_1``, old tree
     - 46
     - -3.065
     - +1.264
     - +10.641
     - 3,811 at slow
   * - ``se_tree_part_1``
     - 46
     - +0.601
     - +2.391
     - +10.578
     - 0
   * - ``se_tree_part_1``
     - 45
     - +1.601
     - +3.391
     - +10.578
     - 0
   * - ``se_tree_part_2``, old tree
     - 46
     - -2.889
     - +1.381
     - +10.497
     - 3,536 at slow
   * - ``se_tree_part_2``
     - 45
     - +1.397
     - +3.304
     - +10.547
     - 0
   * - ``se_tree_part_3``
     - 45
     - +1.572
     - +3.371
     - +10.506
     - 0

The worst pin is a clock gate (``u_holes.g_store[0].u_store_gate``), whose clock comes off the
tree about 1.3 ns earlier than the flops'. With the 45 ns budget ``se_tree_early_1`` passes sdc,
constrained and exceptions.

.. list-table:: Top's own phase-40 flops, ``scan_en`` only, top's capture mode, in ns
   :header-rows: 1

   * - Run
     - Hold fast, old tree
     - Hold fast, new tree
     - Hold slow, new tree
     - Earliest arrival at the fast corner
   * - ``se_tree_top_1``
     - -0.012 (2 misses)
     - +0.332
     - +1.050
     - 1.001 ns
   * - ``se_tree_top_2``
     - -0.159 (9 misses)
     - +0.324
     - +0.746
     - 1.071 ns
   * - ``se_tree_top_4``
     - -0.111 (7 misses)
     - +0.421
     - +1.328
     - 1.075 ns, one delay cell

The hold fix was expected to be about 0.1 ns of delay on the top's own branch, from the -0.079 ns
of ``window_flat_1``. On the global-route estimate the old tree needed 0.16 ns and more, but the
balanced tree reaches the top's flops 0.41 ns later than the old tree's earliest branch. The latest
hold requirement among them is 0.910 ns after the port at the fast corner, so the new tree meets it
with no delay. We still give the call ``-own_min_latency 1.0`` (the requirement and the flow's 0.05
ns hold margin). In ``se_tree_top_4`` the tree came out under 1.0 ns there, and the proc added one
``sg13g2_dlygate4sd1_1`` after the port buffer. In ``se_tree_top_3`` two cells took the earliest
arrival from 1.001 to 1.245 ns at the fast corner (0.12 ns each, and 0.39 ns each at the slow
corner), while the lines to the partitions got 0.01 to 0.02 ns faster.

``se_tree_refuse_1`` stops with ``clk reaches the clock pin
u_holes.g_store\[2\].u_store_gate.u_cell/CLK``, ``no port scan_enable`` and ``-own_min_latency
needs the fast corner loaded``, and the database keeps its 25,280 instances in each case.

Routed ECO
^^^^^^^^^^

On the old floorplan's routed partition (``se_tree_eco_1``) the proc took out 702 buffers and the
21 diodes on their nets, and built 595 cells in 2 s. Legalization moved no cell more than 78.5 um.
``route_nets`` routed the 596 nets in 967 s and left no antenna net, but 7 shorts on Metal5 at x
655.6 to 658.2 um and y 319.9 to 322.2 um, by the south edge of window macro 1. Three are between
``scan_enable_net_491`` and two nets beside it (one of them ``net7484``), and four between
``net8188`` and ``net14549``. That is next to the spot where ``flow/route_clean.tcl`` already has
to clear ``net7484``. Routing the five nets again (``se_tree_eco_2``) left 8 markers, with
``net7484`` now on the macro's Metal4 rails at x 805 and 903 um, as in ``route_clean_1``. The
timing below is from ``se_tree_eco_1``'s database and its extraction, markers included.

.. list-table:: Routed ECO on ``part_final_6``'s ``route_clean.odb``, budget 45 ns, in ns
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - latency from the port, slow
     - 3.589 to 8.491
     - 1.593 to 2.435
   * - latency from the port, fast
     - 1.054 to 2.682
     - 0.666 to 1.048
   * - ``scan_en`` setup slow (misses)
     - -5.095 (3,974)
     - +1.178 (0)
   * - ``scan_en`` setup fast
     - +1.514
     - +3.249
   * - ``scan_en`` hold fast
     - +11.007
     - +10.691
   * - func setup slow, whole partition
     - -0.30
     - -0.33
   * - func hold fast, whole partition
     - +0.05
     - +0.05

The func setup miss was there before the ECO (``route_clean`` comes ahead of the last ECO in the
flow), and the rerouted nets took 0.03 ns more from it.

Call sites
^^^^^^^^^^

``flow/cts.tcl`` sources ``flow/scan_enable.tcl`` after ``flow/repair.tcl`` and calls the proc after
the last ``repair_setup``, ahead of the final ``detailed_placement``, which is how
``se_tree_part_3`` and ``se_tree_top_4`` ran::

    if { $level eq "rau_top" } {
      build_scan_enable_tree -branches {u_part*/scan_en} -own_min_latency 1.0
    } else {
      build_scan_enable_tree
    }

The stamp of the clock-tree stage in the ``Makefile`` then lists ``flow/scan_enable.tcl`` beside
``flow/cts.tcl``. For a level that is routed already, one ECO round can take the call with
``-routed`` right after its ``global_route -start_incremental``, as ``se_tree_eco_1`` did. In
``flow/eco.tcl`` the new cells are among those that it legalizes and routes again, so the returned
nets need no more handling there.

The proc frees ``scan_en`` from its case analysis for its own timing and sets it back. Later
stages leave the tree alone, since ``scan_en`` is constant for their setup repair and has no input
delay for their hold repair, and ``repair_design`` as ``flow/groute.tcl`` runs it kept every cell of
both trees, by name and master, in a trial on the databases of ``se_tree_part_1`` and
``se_tree_top_1`` with placement estimates.

Not checked
^^^^^^^^^^^

The figures are from placement and global-route estimates and from the routed ECO above, not from a
rebuilt and signed-off layout. The budget's figures are the old top's on its global-route estimate.
The top placed around the new partition reads 1.001 ns to partition 0 at its tree stage
(``se_tree_top_4``), but was not taken to global route. The flat check pairs the old top with the
new partition, which link by their ports alone. Shift mode still holds ``scan_en`` at 1 and was not
timed. The new partition's clock latency enters the budget (2.28 ns), and a partition whose mean
register clock is 0.5 ns earlier would need the budget cut by the difference. The capture mode's
other hold misses at the top's tree stage (-1.24 ns at the slow corner, on the scan chains) are the
same with and without the call, and are left to the later test-hold sessions. The ``pending`` rows
``rau_part:slack`` and ``rau_top:slack`` stay until a rebuild with the call. The routed ECO's 7
markers were not cleared.

On the rebuilt partition
------------------------

``part_final_8`` (``make_signoff_7``, 2026-12-27, commit ``6da2918``) is the first routed
partition with the tree stage's ``scan_en`` tree: 598 cells, depth 4, its 3,974 loads at 1.493 to
2.242 ns at the slow corner and 0.656 to 1.019 ns at the fast corner (the tree stage's report).
Its record run ``part_signoff_10`` passes slack in every mode, capture included. An OpenSTA query
of our own on the flow's final parasitics (``window_part_2``) reads the ``scan_en`` paths of the
partition's ``capture.sdc``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ns)
     - Hold (ns)
   * - slow
     - +1.677 at ``u_match.g_key[4].u_key_gate.u_cell/SCE``
     - +11.320
   * - fast
     - +3.460
     - +10.522

``part_final_7`` missed the same check by 2.246 ns. The row ``rau_part:slack`` is gone from
signoff/pending. The top rebuilt on this partition builds its own tree at the tree stage
(``top_cts_11``: 692 cells, own loads at 2.626 to 3.687 ns slow, ``u_part0/scan_en`` at 0.803 to
0.892 ns), but it has not reached its record run, so ``rau_top:slack`` and flat timing across
both levels in capture stay open.
