===========
Constraints
===========

Both levels of Portrush-RAU are timed in four modes, ``func``, ``shift``, ``capture`` and
``bist``, each from its own SDC file under ``constraints/rau_part`` and ``constraints/rau_top``.
The files are arranged by clock and then by interface. The parts that two modes share are sourced
from files beside them: ``functional_ports.sdc`` (func and bist), ``test_ports.sdc`` (shift and
capture), the top's ``scan_clocks.sdc``, and ``constraints/environment.sdc`` with the margins,
drivers and loads of both levels. Port budgets count from the mean clock arrival at the
registers (``at_mean_arrival`` of the sign-off tool's ``sdc.tcl``), so that the clock tree's
latency does not eat into them.

Clocks
======

In ``func`` and ``bist`` the clock muxes pass the functional clocks. In ``shift`` and ``capture``
they pass the scan phases, and the functional clock ports drive nothing that is timed, so
``clk`` and ``hclk`` are not defined there.

.. list-table:: Clocks of the top
   :header-rows: 1

   * - Clock
     - Defined on
     - Period
     - Waveform
     - Modes
   * - ``clk``
     - port ``clk``
     - 8.5333 ns
     - 0, 4.267
     - func, bist
   * - ``hclk``
     - port ``hclk``
     - 10 ns
     - 0, 5
     - func, bist
   * - ``tck``
     - port ``tck``
     - 10 ns
     - 0, 5
     - all
   * - ``scan_clkK`` (K = 0 to 4)
     - output of the ``rau_clkbuf`` after ring flop K, generated from ``tck`` with edges
       2K+1, 2K+3 and 2K+11
     - 50 ns
     - 10K, 10K+10
     - shift, capture
   * - ``scan_clk_outK``
     - port ``scan_clk_out[K]``, generated from ``scan_clkK`` (divide by 1)
     - 50 ns
     - 10K, 10K+10
     - shift, capture

The clock buffer of each phase is found as the one wrapper buffer (``*.u_cell``,
``sg13g2_buf_4``) in the fan-in of ``scan_clk_out[K]``. This query does not depend on the
hierarchy names of the scan ring and still holds after port buffers and tree buffers are added.

.. list-table:: Clocks of the partition
   :header-rows: 1

   * - Clock
     - Defined on
     - Period
     - Waveform
     - Modes
   * - ``clk``
     - port ``clk``
     - 8.5333 ns
     - 0, 4.267
     - func, bist
   * - ``scan_clk``
     - port ``clk``
     - 50 ns
     - 0, 10
     - shift, capture

A partition does not know its phase, so its scan clock starts at 0. Paths to and from the top
are shifted by the phase difference, which the port budgets below take into account.

Every clock has 0.25 ns of setup and 0.05 ns of hold uncertainty. Cells and nets are derated by
5% early and late (``set_timing_derate -early 0.95 -late 1.05``). The SRAM macros have slow, typical
and fast views, so they need no larger derate. Every input, clocks included, is driven by an
``sg13g2_buf_2`` and every output drives 20 fF, at both levels.

Mode settings
=============

.. list-table:: Case analysis
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock muxes pass
   * - func
     - 0
     - 0
     - ``clk``, ``hclk``
   * - shift
     - 1
     - 1
     - scan phases
   * - capture
     - 1
     - timed
     - scan phases
   * - bist
     - 0
     - 0
     - ``clk``, ``hclk``

``test_mode`` is static for a whole test session and is never timed. In ``capture`` ``scan_en``
is left free, so that its switching window is timed (see `Scan timing`_). ``bist`` is timed like
``func``, because the collars and the central controller run the macros at speed on ``clk``
through their BIST ports and the functional paths stay live.

Top port budgets
================

A budget is the share of the clock period that is taken outside the block. The ``-min`` delays
are 0, so every port keeps its hold check against the mean clock arrival.

.. list-table:: Top ports in func and bist
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``rxP_*``
     - ``clk``
     - 40%, 3.413 ns
     - 40%, 3.413 ns
   * - ``eg_*``
     - ``clk``
     - 50%, 4.267 ns
     - 50%, 4.267 ns
   * - ``ahb_*``
     - ``hclk``
     - 55%, 5.5 ns
     - 55%, 5.5 ns
   * - ``tms``, ``tdi``
     - ``tck`` falling edge
     - 2.5 ns
     -
   * - ``tdo``, ``tdo_en``
     - ``tck``
     -
     - 2.5 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 40%, 3.413 ns
     - 40%, 3.413 ns
   * - ``scan_clk_out``
     - ``tck``
     -
     - 4.0 ns

A JTAG probe drives ``tms`` and ``tdi`` on the falling edge of ``tck`` and samples ``tdo`` on the
rising edge. The TAP launches ``tdo`` on the falling edge, so each direction has half a period,
and we give the board 2.5 ns of it and the block the other 2.5 ns. The TAP sits under the JTAG
pins in the north-east corner, so 2.5 ns covers the pin buffer and the short wire.

In ``func`` and ``bist`` nothing outside samples the scan ports. The chain ends are core flops,
so we hold them to the stream budget of ``clk``, and the forwarded phases, which come from the
ring flops on ``tck``, to 4 ns of ``tck``.

.. list-table:: Top ports in shift and capture
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``rxP_*``, ``scan_in[4P+k]``, ``scan_out[4P+k]``
     - ``scan_clk_outP``
     - 40%, 20 ns
     - 40%, 20 ns
   * - ``eg_*``, ``ahb_*``, ``scan_in[16+j]``, ``scan_out[16+j]``
     - ``scan_clk_out4``
     - 40%, 20 ns
     - 40%, 20 ns
   * - ``scan_en``
     - ``scan_clk_out4``
     - 2 ns (min 0)
     -
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - ``tck``
     - as in func
     - as in func

Each port of a scan domain is timed against the forwarded phase of that domain, as a tester sees
it at the boundary, and its data counts from the ``scan_clk_out`` pin.

Partition port budgets
======================

The partition's budgets are derived from the top's. Three rules fix them.

* The stream crosses the top in one buffer. The top's 40% outside budget grows by 10% of the
  period for that buffer and the short wire from the west margin to the partition pin, so the
  partition sees 50% outside and keeps 50% for its input buffer and pin register.
* A partition output flop and a top input flop share one cycle of top wire, and so do a top
  output flop and a partition input flop. The longest such wire is the drain bus of about 4.5 mm,
  which takes about 2.6 ns buffered. The top takes 70% of the period (5.97 ns) for its
  clock-to-output or setup, its wire and its uncertainty, and the partition keeps 30% (2.56 ns)
  between its pin and its flop. The scan ports are held to the same split in func, because they
  run to the north pins just as far.
* The core reset leaves the top's synchronizer on ``clk`` and is timed as recovery and removal
  inside the partition. The top's reset tree to the four partitions takes 50%, and the partition's
  own tree to every flop the other 50%.

.. list-table:: Partition ports in func and bist (``clk``, 8.5333 ns)
   :header-rows: 1

   * - Ports
     - Top's budget
     - Added by the top
     - Partition's budget (max)
     - Kept inside
   * - ``in_*`` in, ``in_ready`` out
     - 40%
     - 10% (one buffer)
     - 50%, 4.267 ns
     - 4.267 ns
   * - ``dr_*``, ``cq_*``, ``ev_*``, ``tmo_*``, ``cfg_*``, ``bist_*``
     - one common cycle
     - 70% (up to 4.5 mm)
     - 70%, 5.973 ns
     - 2.560 ns
   * - ``scan_in``, ``scan_out``
     - 40% at the top pin
     - 30% (north pins)
     - 70%, 5.973 ns
     - 2.560 ns
   * - ``rst_n``
     - synchronizer output
     - 50% (reset tree)
     - 50%, 4.267 ns
     - 4.267 ns

In scan test the partition's clock is phase P of the top's stagger and the top's flops are on
phase 40. A top flop launches 40 ns after partition 0's edge, and partition 0 captures 10 ns
later, so the partition's window on the east ports is the last 10 ns of its own cycle. Partition 3
launches 10 ns before the top captures, which gives the same 10 ns window for its outputs. Of each
window the top keeps 7 ns, as in func, and the partition 3 ns, which gives 47 ns measured from
the partition's own edge.

.. list-table:: Partition ports in shift and capture (``scan_clk``, 50 ns)
   :header-rows: 1

   * - Ports
     - Derivation
     - Partition's budget (max)
   * - ``scan_in``, ``scan_out``
     - 40% for the tester and 20% for the top's wire to the north pins
     - 60%, 30 ns
   * - ``in_*`` in, ``in_ready`` out
     - 40% for the tester and 10% for the top's buffer
     - 50%, 25 ns
   * - ``dr_*``, ``cq_*``, ``ev_*``, ``tmo_*``, ``cfg_*``, ``bist_*``
     - 40 ns of stagger and 7 ns for the top
     - 47 ns
   * - ``scan_en``
     - 40 ns of stagger, the forwarded clock, the tester and the top's tree, less partition 0's
       clock delay (min 10 ns, from partition 3), see `Scan-enable budget`_
     - 45 ns
   * - ``rst_n``
     - asynchronous, see below
     - ``set_max_delay`` 10 ns

These budgets also stand in ``signoff/rau_part.toml`` as ``[[timing.port]]`` entries, so that the
partition's sign-off holds its SDC to them.

Scan timing
===========

The ring counter on ``tck`` holds one bit high for one ``tck`` period in five. Phase K rises on
rising edge K of ``tck`` and falls on the next one, so ``scan_clkK`` rises at 10K ns and falls
at 10K + 10 ns of every 50 ns cycle. Each partition shifts on its own phase (partition P on
phase 10P), and the top's core and AHB flops on phase 40. A path between two scan domains gets
at least 10 ns for setup and is at least 10 ns clear for hold.

``scan_en`` may change only between the phase-40 edge and the next phase-0 edge, so that all five
domains see one value of ``scan_en`` in each 50 ns cycle. The tester changes it within 2 ns after
the forwarded phase 40, so the top's SDC gives it an input delay of 2 ns (min 0) on
``scan_clk_out4``. The ``shift`` mode holds ``scan_en`` at 1, but ``capture`` leaves it free, and
the timer then checks the window at the scan-enable pins of every domain (``SCE`` of the scan
flops and of the clock gates). Counted from a change at 40 ns, the checks are these.

.. list-table:: Window checks in capture
   :header-rows: 1

   * - Domain
     - Setup against
     - Hold against
     - Binds
   * - partition P (P = 0 to 3)
     - its next edge, 50 + 10P ns
     - its earlier edge, 10P ns
     - setup of partition 0, which has 8 ns after the tester
   * - top (phase 40)
     - 90 ns
     - 40 ns, the edge just passed
     - hold, because the forwarded clock and the core tree both start at ring flop 4

The hold check of the top's flops is the start of the window, and the setup check of partition 0
is its end. As an example, a tester that moved the change to just after the phase-0 edge (an
input delay of 10 to 12 ns on ``scan_clk_out4``) would fail the setup check of partition 0 by
10 ns more. Note that the same move written as a delay on ``scan_clk_out0`` is not caught, because
the timer then takes phase 10 as the first edge of the cycle. The reference clock is what sets
the cycle, so the delay must stay on ``scan_clk_out4``.

The partition's capture mode times its own share against the budget of ``test_ports.sdc``
(45 ns, min 10 ns). The top's sign-off sees only its own flops, because the partition's timing
view is written from ``func.sdc`` with ``scan_en`` held at 0 and has no check on that pin. The
paths into the partitions are timed end to end by the flat timing of the top's ``capture.sdc``
(``scripts/flat_timing.sh``). The figures of the first runs, which fail at both ends of the
window, and of the new trees are in ``runs/scan_enable_window.rst``.

Every clock in shift and capture derives from ``tck``. Paths between the TAP and the top's core
flops (the BIST start level and the status) are therefore timed as ordinary paths between
related clocks, with no exception, and need hold buffers for the scan phase's extra latency
through the ring flop, its buffer and the clock mux.

Scan-enable budget
------------------

The split rests on the ``scan_en`` trees of both levels. ``build_scan_enable_tree`` of
``flow/scan_enable.tcl`` replaces the tree that repair builds for fanout and slew with one of its
own, at the end of the clock-tree stage or as an ECO on a routed level. It places a buffer at the
port, a balanced tree by location over the level's scan-enable pins (at most 8 loads a buffer, 4
levels for the partition's 3,974 pins), and a line of ``sg13g2_buf_8`` repeaters every 400 um or
less from the port buffer to each partition's ``scan_en`` pin. Every flow SDC holds ``scan_en``
constant, so no repair sizes these trees for delay afterwards.

The window's end is the setup check of partition 0. We count from partition 0's own phase edge,
at the time it reaches the partition's clock pin, because that is the partition's time zero.
``scan_en`` then reaches the partition's pin at A = 40 + L_f + t + T_top - T_clk. Here L_f is
the delay of the forwarded phase 40 from the ring to ``scan_clk_out[4]``, t the tester's 2 ns,
T_top the top's tree from the ``scan_en`` port to ``u_part0/scan_en``, and T_clk the delay of
phase 0 from the ring to partition 0's clock pin. The partition's SDC counts its
budget from its mean register clock M (``at_mean_arrival``), so the budget must be at least
A - M. The figures below are from the global-route estimates of the top with its new tree
(``se_tree_top_2``) and of the partition with its own (``se_tree_part_2``), at the slow corner,
2026-12-27, commit ``27449a7``.

.. list-table:: Partition 0's budget at the slow corner
   :header-rows: 1

   * - Term
     - ns
   * - stagger from phase 0 to phase 40
     - 40.000
   * - forwarded phase 40 at its port, L_f (late)
     - 5.850
   * - tester, t
     - 2.000
   * - top's tree to ``u_part0/scan_en``, T_top (late)
     - 1.215
   * - phase 0 at partition 0's clock pin, T_clk (early)
     - -2.308
   * - arrival at the pin from partition 0's edge, A
     - 46.757
   * - partition's mean register clock, M (late)
     - -2.284
   * - needed from the top, A - M
     - 44.473
   * - budget
     - 45.000

The top keeps 0.53 ns of the budget for what its routing adds. The top placed again around the new
partition reads 44.34 ns for the same sum at its clock-tree stage (``se_tree_top_4``). The
forwarded clock takes the largest share, since it passes the delay chain that
``flow/test_clocks.tcl`` puts ahead of its port for the shift-mode input hold (5.48 ns in
``window_flat_1``). With the old top tree, 4.79 ns to the same pin in ``se_tree_top_2``, the budget
would have had to be 48.05 ns. Note that M belongs to the partition's layout (2.28 ns on the new
floorplan, 2.09 ns on ``part_final_6`` in ``window_part_1``). A partition whose clock reaches its
registers more than 0.5 ns earlier than that needs the budget taken down by the difference.

The partition then has 50 ns plus its register clock latency, less setup and uncertainty, for M +
45 ns and its own tree. Its tree takes 1.64 to 2.16 ns from the pin at the slow corner
(``se_tree_part_2``), and the
worst ``SCE`` pin, a clock gate near the root of the clock tree, keeps +1.397 ns. The two shares
add up to the window. Flat timing of both global-route estimates reads +2.199 ns at partition 0
(``se_tree_flat_1``). That is the top's 0.53 ns and the partition's 1.40 ns together, and 0.27 ns
that the partition alone can't credit (clock reconvergence and the drivers that its SDC puts on
its pins).

The minimum of 10 ns comes from partition 3, whose earlier edge is 10 ns before the phase-40 edge.
At the fast corner (``se_tree_top_2``, ``se_tree_part_2``) the change reaches partition 3's pin
10.866 ns after partition 3's mean register clock (the forwarded clock's early 2.239 ns and the
top's tree 1.321 ns, less 1.786 ns to partition 3's clock pin and 0.908 ns to its mean register),
so 10 ns is a safe lower bound.

The window's start is the hold check of the top's own phase-40 flops. Their latest hold
requirement is 0.910 ns after the ``scan_en`` port at the fast corner (``se_tree_top_2``), and the
balanced tree's earliest arrival at them is 1.071 ns, against 0.659 ns with the old tree. The
proc takes ``-own_min_latency`` for this and puts ``sg13g2_dlygate4sd1_1`` cells (about 0.12 ns
each at the fast corner) between the port buffer and the top's own tree until its earliest
arrival is that late. The lines to the partitions are never delayed. We give the top 1.0 ns, the
requirement and the 0.05 ns hold margin of the flow, which the new tree meets without delay
cells.

Exceptions
==========

Each exception in the SDC has its reason in a comment right above it. No false path lies inside
one clock and there is no multicycle path.

.. list-table:: Exceptions
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis`` on ``test_mode``, and on ``scan_en`` outside capture
     - all
     - Selects the mode, see the table of case analysis.
   * - ``set_max_delay 8.5333`` from ``rst_n``, ``10`` from ``hresetn`` and ``trst_n``, with
       ``set_false_path -hold``
     - func, bist (top)
     - Each reset pin is asynchronous and released through the two-flop synchronizer of its own
       domain. The bound is one period of that domain.
   * - ``set_max_delay 20`` from ``rst_n`` and ``hresetn``, with ``set_false_path -hold``
     - shift, capture (top)
     - In test mode the core and AHB synchronizers are bypassed and the pin reaches every core
       and AHB flop, the partitions' flops too. The tester holds the reset steady around the scan
       edges. 20 ns is 40% of the scan period, of which the partition takes 10 ns.
   * - ``set_max_delay 10`` from ``trst_n``, with ``set_false_path -hold``
     - shift, capture (top)
     - The TAP reset keeps its synchronizer in test mode.
   * - ``set_max_delay 10`` from ``rst_n``, with ``set_false_path -hold``
     - shift, capture (partition)
     - The partition's share of the bypassed reset.
   * - ``set_max_delay 8.5333`` from ``hclk`` to ``clk`` and ``10`` from ``clk`` to ``hclk``,
       with ``set_false_path -hold``
     - func, bist (top)
     - The AHB request and the core's acknowledge cross through two-flop synchronizers, and the
       address, write data and read data that they qualify are held until the other side has
       seen them. The core reset reaches the AHB side through a synchronizer too. Each direction
       is bounded by the receiving period.
   * - ``set_max_delay 8.5333`` from ``tck`` to ``clk`` and ``10`` from ``clk`` to ``tck``,
       with ``set_false_path -hold``
     - func, bist (top)
     - The BIST start level crosses into the core through a synchronizer, and the BIST status
       returns to the TAP qualified by a synchronized done flag. Each direction is bounded by the
       receiving period.

The sign-off configuration lists the same crossings under ``[[crossing]]`` with their scheme, so
that the crossing check verifies the synchronizers behind each bound.

Sign-off configuration
======================

``signoff/rau_part.toml`` and ``signoff/rau_top.toml`` include the locked limits of their level
and list the four modes with ``func`` first. The partition's port budgets above stand there as
``[[timing.port]]`` entries, and the top adds entries for the bist mode, the JTAG ports and the
ports in scan test. Every crossing of the tables above is listed under ``[[crossing]]``. The
reset synchronizers are checked as ``reset`` in func and bist. In shift and capture the bypassed
core and AHB resets are listed as ``other``, because they reach every flop straight from the pin
by design.

Scan is compared with the RTL in functional mode only, with ``scan_en`` and ``test_mode`` held
at 0 (``[[inserted]]``, stage ``layout``). The top's ``[power]`` sources are exactly five taps per
rail on TopMetal2 at the plan's positions. Functional drop is judged at 1.25 times the workload's
power, which is the same as 0.8% at the workload's own power. A configuration can't set the
limit again once the locked file has set it, so the 0.8% stands as a goal on ``ir_drop_pct``.
