Partition at 56%: a trial outline
=================================

``part_final_9`` reads 55.78% by the layout measure's count (469,046 um² of cells in a free core
of 840,863 um², ``layout_measures_10``), under the specification's 56%. It was sized with 31% of
growth from the synthesized and scan area (359,649 um²) and grew 30.4% on that count; 56% on the
same cells needs a free core of at most 837,582 um². This trial, on the branch ``p56`` (commits
``485727d`` and ``f1a5e7e``, with main's last-ECO changes merged), built the partition to its
global route in a build folder of its own (2026-12-28). It was not routed further, and main keeps
``part_final_9``'s outline.

Outline
-------

``GROWTH`` 0.295 sizes the free core for 56.4% on ``part_final_9``'s count, with room for a
routing that adds fewer repair cells. The floorplan's row count now rounds to the nearest row:
rounding down would have cost a row and 3.78 um of the corridor between the macro pairs.

====================  ===========================  ===========================
                      part_final_9                 trial
====================  ===========================  ===========================
core                  1,422.72 x 1,013.04 um       1,413.60 x 1,013.04 um
core aspect           1.4044:1                     1.3954:1 (0.33% under 1.40)
die                   1,432.32 x 1,020.60 um       1,423.20 x 1,020.60 um
die area              1,461,826 um²                1,452,518 um²
free core             840,863 um²                  831,623 um²
corridor              51.12 um                     51.12 um
====================  ===========================  ===========================

The top's die follows the partition's width, so a top on this partition is 9.12 um narrower.

Placement and tree
------------------

At the tree stage's last legalization three ``in_key`` input buffers stood 51.2 to 55.0 um from
their pins (limit 50 um, ``PORT_CELL_REACH``), where ``part_final_9`` had at most 39.5 um: the
9.12 um come out of the west band, which holds nearly all the logic. The port
cells were put back beside their pins before each legalization, and the legalizer then moved
them on. ``seat_port_cells`` (``flow/common.tcl`` on the branch) now puts each port cell on the
free legal site nearest to its pin, among fixed cells, hard blockages and the port cells seated
before it, and holds it FIRM through the legalization, after which ``release_port_cells`` frees
it: all 320 data ports then had their cells within 50 um after placement and after the tree.

The tree stage ended as ``part_final_9``'s did: setup +0.066 ns (+0.081 there), hold +0.050 ns,
25,294 cells, and the same path from ``u_holes.fresh`` to ``ev_alloc_gen`` at 7.73 ns of data
path (7.72 there).

Global route
------------

The route had no overflow in any of the three tries below (Metal2 49.6% and Metal3 51.9% of
their tracks, against 51.7% and 51.4% for ``part_final_9``). Setup repair at this stage read
-0.836 ns before it started (-0.823 ns for ``part_final_9``), but it went another way:

1. The stage as it stood: the first setup repair ended at -0.577 ns with 24 chained rebuffer
   cells, and ``remove_buffers`` on them crashed OpenROAD (signal 11 inside
   ``GlobalRouter::removeNet``, called from ``dbNet::destroy`` through ``mergeNet``).
   ``part_final_9``'s repair here had reached +0.003 ns and left no chain, so the removal had
   never run at this stage.
2. Taking the chained cells out by hand (loads back on the input net, instance destroyed, the
   empty net kept) crashed the next ``repair_timing`` inside ``Sta::vertexWorstSlackPath``:
   the resizer keeps its own list of the buffers it inserted. Keeping the chains instead left
   the stage at -0.742 ns. Neither change was kept.
3. With the timing repairs moved ahead of the stage's first antenna repair (which is dropped; the
   single antenna pass after the full route stays), ``remove_buffers`` took the chains out
   without a crash (18, 6 and 8 cells in three passes), but setup stayed at -0.33 ns during the
   repairs and the stage ended at -0.554 ns (TNS -36.8 ns), hold -0.096 ns, 6 nets over the
   antenna ratio, 477,646 um² of cells, in 2,825 s (``part_groute_p56_3``).

Every failing path starts at ``u_holes.fresh``, the hole-update loop, and ends at
``ev_alloc_gen``, ``ev_alloc`` or ``u_context.context_sum``. The trial was stopped there, since
the flow's rule is to start detailed routing only with timing nearly met.

The cause is where global placement put the units, read from both tree-stage databases (the
middle 80% of each unit's cells; partition coordinates in um):

=============  ==============================  ==============================
Unit           ``part_final_9``                trial
=============  ==============================  ==============================
``u_holes``    x 47 to 365, y 389 to 881       x 85 to 535, y 68 to 382
``u_context``  x 325 to 508, y 624 to 885      x 192 to 375, y 786 to 953
``u_match``    x 70 to 495, y 91 to 367        x 50 to 522, y 439 to 673
``u_drain``    x 396 to 598, y 325 to 983      x 165 to 559, y 507 to 960
=============  ==============================  ==============================

On the narrower core the placer laid the units out in another order: the hole tracker went to
the south edge and the context table to the north, with the matcher between them, where
``part_final_9`` has the hole tracker and the context table side by side. ``u_holes.fresh`` and
``ev_alloc_gen`` stand about 650 um apart along the axes (216, 329 and 349, 850) against about
250 um (301, 662 and 480, 733). At the tree stage the placement estimate still met the loop
(+0.066 ns); the global route's wires on those long nets did not. The loop's slack depends on
the two units being neighbours, which nothing in the flow asks for.

What the next attempt needs
---------------------------

- A placement that keeps the hole tracker and the context table together, whatever the core's
  width: for example a soft region or a guide for ``u_context`` beside ``u_holes`` (fences made
  the placer diverge before, runs/part_route_fence.rst), or net weights on the loop's nets, judged
  at the tree stage by the two units' spread and at global route by the loop's slack.
- The fix of step 3 (repairs before the antenna repair) runs on the branch only; on main the
  crash of step 1 would happen again wherever the repair leaves chains at this stage.
- A top on this partition: its early stages ran on the trial's abstract up to detailed routing
  and were stopped with the trial; nothing of it is recorded.
