Layout measures
===============

``scripts/layout_measures.sh`` measures four plan figures on the final databases of both levels,
``build/rau_part/final.odb`` and ``build/rau_top/final.odb``, in OpenROAD sessions of
``scripts/layout_measures.tcl``. It prints one line per figure and a closing line
``layout_measures: PASS`` or ``FAIL`` with the figures, and it exits with 1 on a miss or when a
session can't run, an input is missing or a figure is missing from a session's output.

.. list-table::
   :header-rows: 1

   * - Figure
     - Level
     - What is counted
     - Limit
   * - utilization
     - partition
     - area of the standard cells over the core area less the macros' area
     - 56% planned, FAIL below 50% or above 60%
   * - channel width
     - top
     - the gaps between neighbouring partitions in the column, and the gap from the top partition
       up to the lowest top macro over the column
     - at most 50 um, FAIL on an overlap
   * - hold-buffer area
     - each
     - cells named ``hold*`` (the names that ``repair_timing -hold`` gives its buffers) and every
       ``sg13g2_dlygate*`` cell, over the standard-cell area of the level
     - at most 10%
   * - clock skew and insertion delay
     - each, slow and fast corner
     - latest rising arrival of ``clk`` at every register clock pin of the level, macros and
       partitions left out, with the func SDC and propagated clocks
     - reported, not judged

The standard-cell area counts every cell that is not a macro or partition, so logic, buffers, ties,
clock-tree and hold cells are in. Fill and decap cells (class CORE SPACER in the kit), antenna
diodes, tap and end cells are left out, and their number is printed as ``left_out``. The macro area
is the size of the macros without their halo. At the top the partitions count as macros, so the
top's figures cover its own cells and registers. The skew figure is the latest arrival less the
earliest one among the registers, which bounds the skew between any two of them, whether a path
joins them or not. All arrivals carry the SDC's 5% late derate.

The clock figures use the sign-off run's extracted parasitics
(``build/signoff/LEVEL/parasitics/CORNER.spef``) when that file is newer than the database, and
estimated placement parasitics otherwise. Each clock line states which with
``parasitics=extracted`` or ``parasitics=estimated``. The top reads the partition's Liberty view of
the corner, ``build/rau_part/views/rau_part_slow.lib`` and ``rau_part_fast.lib`` by default.

Runs before the final databases
-------------------------------

The final databases did not exist yet, so the script was run on the databases of earlier stages.
Only the slow view of the partition existed, so it stood in at both corners::

    scripts/layout_measures.sh --part-odb build/rau_part/cts.odb \
      --top-odb build/rau_top/place.odb \
      --part-lib-slow build/rau_part/abstract/rau_part_slow.lib \
      --part-lib-fast build/rau_part/abstract/rau_part_slow.lib \
      --out build/checks/sta/layout_measures_cts

The partition was measured on its clock-tree database (``cts.odb``, 00:52) and on the placed
databases before and after its outline grew (``place.odb`` of 23:02 and of 00:50). The top was
measured on its placed database of 23:30. Each run took about 20 s.

=========================================  ============  ============  =========  ===========
figure                                     partition     partition     top        limit
                                           place, 00:50  cts, 00:52    place
=========================================  ============  ============  =========  ===========
utilization                                48.61%        54.11%                   50 to 60%
channel u_part3 to u_part2                                             41.58 um   50 um
channel u_part2 to u_part1                                             41.58 um   50 um
channel u_part1 to u_part0                                             37.80 um   50 um
channel u_part0 to the lower egress macro                              41.58 um   50 um
hold-buffer area                           0%            1.45%         0%         10%
clk skew, slow                             19.43 ns      0.363 ns      53.70 ns
clk insertion delay, slow                  34.71 ns      2.795 ns      121.45 ns
clk skew, fast                             14.89 ns      0.242 ns      55.11 ns
clk insertion delay, fast                  18.98 ns      1.450 ns      77.25 ns
=========================================  ============  ============  =========  ===========

The insertion delay is that of the latest register. On the clock-tree database the arrivals at
the partition's 3,948 registers run from 2.432 to 2.795 ns at the slow corner and from 1.208 to
1.450 ns at the fast one, with estimated parasitics. Its 409 hold cells are 385
``sg13g2_dlygate4sd3_1`` and 24 buffers, all named ``hold*``, 6,730 um² together.

The placed databases have no clock tree, so there each clock net is one estimated wire to
thousands of pins, and the clock figures only show that the measure runs. The placed partition of
00:50 failed the band at 48.61%, since its new outline is sized for 55.3% after the tree and
repair, and the clock-tree database is back inside it. The placed partition of 23:02 gave 54.71%.
The completion queue macro stands 275.9 um above partition 0, east of the lower egress macro, so
the channel to the macro strip is taken to the lowest macro over the column, which is the lower
egress macro.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - scratch copy of the placed top with ``u_part1`` moved 20 um north
       (``build/checks/sta/bad/rau_top_moved.odb``)
     - ``channel_um=61.58 between=u_part2-u_part1 limit=50 FAIL``, exit 1
   * - ``--util-band 55 60`` on the placed partition of 23:02
     - ``utilization_pct=54.71 ... band=55..60 ... FAIL``, exit 1
   * - scratch copy of the placed partition with its 2,972 ``sg13g2_buf_1`` cells renamed
       ``hold1`` and so on (``build/checks/sta/bad/rau_part_hold.odb``, from the 23:02 placement)
     - ``hold_buffer_pct=5.170 count=2972 ... limit=10 PASS``, and with ``--hold-max 5``
       ``FAIL``, exit 1
   * - default inputs, before the final databases exist
     - ``layout_measures: FAIL reason="missing input build/rau_part/final.odb"``, exit 1

The moved partition printed::

    layout_measures rau_top channel_um=61.58 between=u_part2-u_part1 limit=50 FAIL
    layout_measures rau_top channel_um=17.80 between=u_part1-u_part0 limit=50 PASS
    layout_measures: FAIL utilization_pct=54.71 channel_max_um=61.58 ... misses=1 reason="channel u_part2-u_part1 61.58 um"

The measures have not been run on the final databases, and the extracted-parasitics path of the
clock figures has not been run, since no sign-off parasitics existed.

The utilization band at 56%
---------------------------

The plan's figure is 56% of the free core, so the band's lower end is now 56% (it was 50%, which
let any layout from 50 to 60% pass). Run on the present final layouts
(``layout_measures_util56``, 2026-12-27, commit ``39be37a``, ``part_final_6`` inside
``top_final_11``), the check fails on the partition alone::

    layout_measures: FAIL utilization_pct=51.69 channel_max_um=41.58 hold_part_pct=1.447 ... misses=1 reason="utilization 51.69%"

Every other figure of that run equals ``layout_measures_9``.
