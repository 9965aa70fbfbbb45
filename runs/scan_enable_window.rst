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
