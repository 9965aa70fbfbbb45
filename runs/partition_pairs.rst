Partition floorplan with mirrored macro pairs
=============================================

Runs of 2026-12-27 on commits ``02211f4`` to ``39be37a`` and after, same netlist (HOLES = 9,
``a054c35`` RTL). The outline is the plan's derivation at 56% and 1.4:1: die 1,433.76 x
1,024.38 um (1,468,712 um², 1.3996:1), core 1,424.16 x 1,016.82 um, against 1,498.56 x
1,028.16 um and 51.69% for ``part_final_6``.

Two earlier outlines near 56% had stalled in detailed routing, the column against the east edge
(``part_droute_1``) and the strip taken from the west band (about 1,900 markers,
runs/part_route_strip.rst). Both stalled on buses that reach all four macros and on the
north-south crossings that they forced over the macros. The window macros now stand in two pairs,
the lower macro of each pair mirrored, so that each pair's pin edges face one shared channel. A
bus bit meets both macros' pins at the same x, and the shared buses enter two channel mouths
instead of four. The channels left over from four become a corridor between the pairs.

Trials at global route
----------------------

Each trial built its own floorplan to clock tree from the same synthesized netlist
(``make groute TRIAL=...``) or ran the global route alone on a trial's tree database with 30
rounds, to read the congestion report sooner.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Over the macros
     - Global route
   * - ``trial_pairs1``
     - channels 92.16 um, corridor 65.70 um, corridor open to placement
     - Metal4, TopMetal1 obstructed
     - Metal5 resources read 4,866,359 of 384,657 (GRT-0053, -1165%); stopped
   * - ``trial_pairs1``, regions clipped
     - same
     - same
     - 7,382 overflow after 30 rounds, 6,111 of it Metal4 over the two inner macros
   * - ``trial_pairs1``, TopMetal1 open
     - same
     - Metal4 obstructed
     - 170 overflow after 55 rounds, Metal5 at the corridor's west mouth; TopMetal1 demand 10,786
   * - ``trial_pairs2``
     - channels 83.16 um, corridor 85.14 um
     - Metal4 obstructed
     - GRT-0116 after 100 rounds
   * - ``trial_pairs3``
     - channels 103.50 um, corridor 43.02 um kept clear in global placement
     - Metal4, TopMetal1 obstructed
     - 1,356 overflow after 5 rounds, all north-south over the inner macros; stopped at 63
   * - ``trial_pairs4``
     - as ``trial_pairs3``, with 170 buffers at the channel mouths on 85 nets
     - Metal4, TopMetal1 obstructed
     - no overflow after 7 rounds, 2,453 mm of wire
   * - ``trial_pairs4``, TopMetal1 open
     - same
     - Metal4 obstructed
     - no overflow after 2 rounds, 2,423 mm, 113 nets cross the macros

The region anomaly came from the global router's region adjustments: a region that reaches the
die's outer gcells made it count twelve times the layer's tracks. The macros of the pairs stand
against the core's south and north edges, so their regions now keep 15 um off the die edge
(``flow/groute.tcl``).

In ``trial_pairs1`` the placer put the realigner, whose write data feeds all four macros, in the
corridor, and its buses then ran north-south over the inner macros. With the corridor kept clear
(``trial_pairs3``) the overflow moved to the repair's buffer trees: a Steiner tree for the write
data of both pairs runs straight from one channel to the other over a macro, where the repair
then placed its buffers. Nets with loads in both channels now get a buffer at each channel's
west mouth before placement (``flow/place.tcl``), so each branch runs east in its own channel and
the trunk turns in the west band.

The stage runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``part_place_8``
     - 194 mouth buffers on 97 nets (every non-clock net with loads in both channels)
     - setup +0.044 ns, hold -0.031 ns, 49.8%; check_floorplan passes
   * - ``part_cts_8``
     - tree as before
     - setup +0.040 ns, hold +0.045 ns, 55.1%
   * - ``part_groute_16``
     - Metal4 and TopMetal1 obstructed over the macros
     - GRT-0116 after 100 rounds: 2 overflowed edges, two tie nets at the die's south edge; the
       macros' clock branch ``delaynet_9_clk`` and four read-data nets went round through the
       west band
   * - ``part_groute_17``
     - TopMetal1 open over the macros at a fifth of its tracks
     - GRT-0116 again on the same two tie nets
   * - ``part_groute_18``
     - the die-edge obstructions only on the horizontal layers
     - no overflow after 2 rounds; setup -0.208 ns at the global-route estimate (``rst_n`` into
       the BIST engine), hold +0.041 ns, 55.6%
   * - ``part_droute_9``
     - detailed route, 8 threads, beside other runs (load about 25 on 15 cores)
     - 0 violations after 14 iterations (17,358, 7,571, 7,765, 1,147, 358 ... 10, 0) in 4,811 s
   * - ``part_antenna_2``
     - diodes for 30% under the limit
     - 32 nets over the ratio after the detailed route, 0 after 2 rounds (1,247 s); the earlier
       column needed 3 rounds and kept 3
   * - ``part_eco_5``
     - two ECO rounds on the extraction
     - setup -0.532 ns before the first round, -0.036 ns before the second, 0 markers, 0 antenna
       nets; the first round's script was the one before the shared routing steps, the second
       the one after (the same databases byte for byte, ``part_eco_steps_1``)
   * - ``part_final_7``
     - last ECO (7 changes), fill, extraction
     - setup +0.197 ns and hold +0.220 ns at the slow corner; 25,711 cells, 473,352 um²,
       55.84% of the free core

The two tie nets join a tie cell in the lowest row (output at y 5.9 um) to a flop's reset pin in
the next row. The obstruction that keeps the partition's routing inside the supply grid's extent
(y 0 to 3.15 um) left the router no vertical track out of the lowest gcell row. On the
horizontal layers alone it still keeps wires out of the margin. A three-round global route on the
same tree database had no overflow with that change.

The routed partition grew 31.6% over its synthesized and scan area, against the 32% that sized
its outline, and came to 55.84% of its free core, under the 56% of the plan. The outline is now
sized with 31% (``flow/config.mk``): 1,432.32 x 1,020.60 um, 1,461,826 um², 1.4034:1, with
channels of 99.72 um and a corridor of 46.80 um, which gives 56.3% with the same cells. That
outline has only been through the floorplan stage (``trial_g31``); it is not routed yet.

The stamps of the partition's stages up to the global route were rewritten once without running
them again, after the top's clock-tree procedures went into ``flow/common.tcl``: the partition's
clock-tree stage run again from the same placement with the new scripts gave the same DEF byte
for byte (``part_cts_check_1``), and the stages before it only gained procedures that they do
not call. The ECO stage's stamp was rewritten the same way after the shared routing steps went in
(``part_eco_steps_1`` showed the same databases byte for byte).

What was not checked: the clock skew between the macros' clock pins and their capture flops
after routing, beyond the sign-off run's clocks check.

The 31% outline, routed
-----------------------

``make_signoff_7`` (2026-12-27, commit ``6da2918``) built the partition at the 31% outline,
1,432.32 x 1,020.60 um (1,461,826 um², 1.4034:1), with the scan-enable tree from the tree stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Result
   * - ``part_groute_19``
     - global route
     - 0 overflow; setup -0.278 ns and hold -0.031 ns on the estimate; 55.8%
   * - ``part_droute_10``
     - detailed route
     - 0 violations after 8 iterations (18,829 at the first), 2,867 s on 8 threads
   * - ``part_antenna_3``
     - antenna rounds
     - 36 nets, then 2, then 0
   * - ``part_eco_6``
     - two ECO rounds
     - setup -0.194 ns against the 0.35 ns target before the first round; 49 cells added; one
       antenna round a session; 0 markers
   * - ``part_final_8``
     - last ECO, fill, extraction
     - setup +0.195 ns and hold +0.222 ns at the slow corner; 25,425 cells, 471,748 um², 56.1%
       of the free core
   * - ``part_signoff_10``
     - record run
     - SIGNOFF PASS rau_part, 29 checks; setup +0.195 ns, hold +0.048 ns over all modes and
       corners; die area 1,461,826 um² against the goal of 1,470,000

The routed partition grew 31.2% over its synthesized and scan area (471,748 um² against
359,649 um²), as the outline assumed, and so it meets the plan's 56% and 1.4:1. The scripts'
own layout measure (``scripts/layout_measures.sh``) reads both levels' record runs and was not
run on this layout, since the top's record run on it has not run yet; the 56.1% is the final
stage's report and matches ``part_signoff_10``'s cell area.
