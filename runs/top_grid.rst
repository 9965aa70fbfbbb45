Top power grid
==============

The top's TopMetal2 straps run north to south over the whole die, directly over
the partitions' TopMetal1 supply pins, which are upright straps of 4 um at a
pitch of 75.6 um. The top's straps take the same pitch and phase, found from the
partition's LEF pins by query, and are 10 um wide, so VDD and VSS lines stand
27.8 um apart (the stage checks the 5 um rule for TopMetal2 lines wider than
5 um). TopMetal1 straps run east to west in every channel of the west column
and tie the TopMetal2 straps together.

Three attempts failed in ``pdngen`` before this one.

Cell rails straight to TopMetal2. The via stack from a 0.44 um rail cannot hold
TopVia2, so no rail connected, and ``pdngen`` reported every area outside the
blocks as an unconnected channel::

    [WARNING PDN-0178] Remaining channel (4.8000, 3.5600) - (1655.5200, 45.5800) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Metal4 straps under the TopMetal2 straps now carry the rails up. The overlap of
a 2 um Metal4 strap and the 10 um TopMetal2 strap is wide enough for the stack.

The mesh at a fixed pitch. ``pdngen`` lays a strap along its layer's preferred
direction, which is upright for TopMetal1 and level for TopMetal2 in this kit,
so the first grid had TopMetal2 running east to west, and a TopMetal1 mesh at a
fixed pitch crossed no channel. The grid script turns both layers for the grid
and back afterwards, and places one TopMetal1 pair in each channel, found from
the block positions.

The north margin. Without the mesh, the 20 um row strip above the egress macros
was still reported as a channel. With the mesh in place no channel is left.

Each rail has five supply pins on TopMetal2 at the die edges, on the straps
nearest to 1/6, 1/2 and 5/6 (three taps) or 1/4 and 3/4 (two taps) of the
width: VDD three north and two south, VSS two north and three south.
``check_power_grid`` finds every shape of both nets connected, and every
partition, SRAM and cell pin on its net.

The strap width of this first grid was not derived from the mid-die drop.

Joining the straps along their length
-------------------------------------

The first sign-off of the top (``top_signoff_1``) read 3.90% of static drop on VDD and 2.78%
on VSS, all of it in the east strip: 47 mV at (1537, 3773) um, against at most 6.6 mV anywhere
else. The drop rose between the channels and fell at each of them. The database showed why: in
the strip the Metal4 straps lie right under the TopMetal2 straps, both north-south, and pdngen
joins two layers only where their straps cross, so a Metal4 strap met TopMetal2 only at the six
TopMetal1 bars in the channels, about 1,070 um apart (632 rail vias on the strap at x 1,603.7 um,
and six Metal4-to-TopMetal2 stacks). The overlap that the note above counted on is not a
connection.

- East-west Metal5 straps to cross both made pdngen stop: it found each channel between the
  partitions short of Metal5 and could not repair it (PDN-0179).
- The grid script now repeats the stacks that pdngen built at the bars (Metal4 to Metal5, Metal5
  to TopMetal1, TopMetal1 to TopMetal2) along each strap, clear of the bars by 20 um.
  Every 42 um on every strap, their pads overflowed the global route by 54 beside the egress
  macros (``top_groute_3``), so only straps longer than 500 um get them, every 84 um: 104 on VDD
  and 162 on VSS, all in the east strip (``TOP_JOIN_PITCH``, ``TOP_JOIN_MIN_LENGTH``).

The global route then still overflowed in the egress macros' shared channel at the two strap
columns (72 edges, ``top_groute_4``; 28 without the 30% Metal5 reserve over the SRAMs,
``top_groute_5``). The channel carries both buffers' read and write data and their BIST
capture; at 80 um instead of 60 the top routes with no overflow (``top_groute_6``), on a die of
1,733.76 x 4,804.38 um.

The short on TopMetal1
----------------------

``top_signoff_2`` found one VDD-to-VSS short on TopMetal1 at (847.74, 4288.47) um. The grid
database behind that run showed its cause: at x 847.74 um the grid has two kinds of via6 on VDD, the
small ones of the stacks at the bars and the arrays, 4 um wide and up to 1,021 um long, that the
partitions' macro grid draws where a partition's TopMetal1 supply pin runs under a TopMetal2
strap. The script copied the first via of each kind that it met at a strap's x, which there was
such an array, so each "stack" along the Metal4 strap in the north margin carried a 1,021 um
TopMetal1 pad across the VSS bar at y 4,283.47 to 4,293.47 um. The bar check only looked at the
strap's own net.

The script now copies, for each kind, the smallest via at the strap's x (the one at a bar), and
keeps each new stack ``TOP_JOIN_SPACING`` (3 um) clear of every shape of the other net on Metal4
to TopMetal2, counting the stacks already added. On the grid of ``top_pdn_5`` it adds
124 stacks on VDD and 171 on VSS; none came near the other net, and a scan of the grid's shapes
on Metal4, Metal5, TopMetal1 and TopMetal2, via pads included, found no VDD shape that overlaps
a VSS shape. That scan was not run on the grid before the change; there a query of the shapes
within 6 um of the marker listed the VSS bar and four VDD via6 arrays of 1,021 um.

The drop without the long arrays: the copied 1,021 um via6 arrays had also joined TopMetal1 to
TopMetal2 along the east strip's straps, and the 0.75% of ``top_signoff_2`` leaned on them. With
only the bars' own stacks copied, the record run on ``top_final_4`` (``top_signoff_3``) reads
1.129% on VDD at ``delaybuf_4_clk`` (1549.2, 2758.89) um in the east strip, over the 1% limit. The
east strip needs joins from its Metal4 straps to TopMetal2 of its own size, not borrowed ones.

TopMetal1 straps in the east strip
----------------------------------

Over the partitions each TopMetal2 strap has a TopMetal1 strap under it, the partition's own
4 um supply pin, joined to it along its whole length by the partition grid's via6 array
(``via6_7_4000_1021040_520_2_1960_1960`` on VDD, 1,021 um). In the east strip the TopMetal2
strap stood alone over the 2 um Metal4 strap, joined to it only by the stacks every 84 um, which
is why the drop peaked there once the borrowed arrays were gone.

The grid script now gives each TopMetal2 strap of the east strip that lies clear of every block
the same via6 array, at each span of the partitions' own arrays between the channels: its
TopMetal1 enclosure is a TopMetal1 strap of 4 um under the TopMetal2 strap, and the stacks along
the strap join the Metal4 strap to it. Each array keeps ``TOP_JOIN_SPACING`` from every block
and every shape of the other net. On the grid of ``top_pdn_6`` that is 8 arrays on VDD
(x 1,603.74 and 1,679.34 um) and 12 on VSS (x 1,565.94, 1,641.54 and 1,717.14 um), each from
y 45.14 to 1,066.18, 1,114.88 to 2,135.92, 2,184.62 to 3,205.66 or 3,250.58 to 4,271.62 um
(VSS 0.41 um longer at each end); the strap at x 1,528.14 um is left out, since its array would
reach into the partitions. The north margin between the channels' bars keeps the stacks alone.

The record run on that grid, top_signoff_7 (2026-12-26, 2b21b6e)
----------------------------------------------------------------

The quick check that read 0.758% on VDD (``top_s6_check``) ran without signoff's ``power`` check,
so the drop used 53.6 mW instead of the workload's activity. The record run ``top_signoff_7`` on
the same layout, with the workload, reads 133 mW and 1.090% on VDD at ``delaybuf_3_clk``
(1537.2, 2758.89) um, over the 1% limit (judged 1.362% at 1.25 times the power). The drop is
broad: the worst node of every 100 x 200 um bin of the east strip from y 2,400 to 3,800 um lies
between 12.4 and 13.1 mV, since the supply reaches the strip's middle only along its TopMetal2
straps from the taps at the north and south edges. More TopMetal1 or TopMetal2 there is a grid
change, and the top rebuilds from its grid stage; it stays open (``rau_top:ir`` and
``rau_top:goals`` in signoff/pending).

The same run's DRC found 14,964 TV2.b markers (TopVia2 space 1.06 um), the first at
(1564.47, 3716.81) um: each long array under an east-strip strap overlaps the 5 x 5 via6 of the
Metal4-to-TopMetal2 stacks along the same strap (``via6_7_10000_10000_5_5``), whose cuts sit on
other offsets. The array already joins TopMetal1 to TopMetal2 there and each stack's TopVia1
lands on the array's TopMetal1 strap, so the final stage (``flow/final.tcl``) removes every via6
that overlaps a long via6 array of its net: 243 on ``top_final_7``. ``top_signoff_8`` found the
TV2.b markers gone, but 3 TM1.a markers (TopMetal1 width 1.64 um) at y 1,112.51 um on the VSS
straps at x 1,565.94, 1,641.54 and 1,717.14 um, where a channel bar and an array's end met
without the removed via's TopMetal1. The final stage now keeps each such via's TopMetal1 and
TopMetal2 as plain shapes and removes only its cuts (486 shapes on ``top_final_8``). The grid
stage is to leave those cuts out itself at the top's next rebuild from its grid.

Wider straps and bars, taps toward the east strip, top_pdn_8 (2026-12-26, 0b6fc44)
----------------------------------------------------------------------------------

The record runs since ``top_signoff_7`` read the drop with the workload's power; the east strip's
middle stayed over the 1% limit. To size the grid, a drop estimate of the flow's own
(``ir_estimate_8``, not a sign-off figure) ran OpenROAD's ``analyze_power_grid`` on VDD of the
routed ``top_final_8`` with the kit's sheet and via resistances, each instance at its power from
``top_signoff_9``'s power check, each partition at its own run's 19.73 mW and the five VDD taps
as the only sources. Metal was widened in the database of the estimate only:

==========================================================  ============
Grid (VDD)                                                   Worst drop
==========================================================  ============
as built: straps 10 um, bars 10 um                           1.09%
straps 20 um                                                 0.82%
straps 20 um, bars 15 um                                     0.76%
straps 22 um, bars 12 um                                     0.76%
straps 24 um, bars 12 um                                     0.74%
straps 22 um, bars 12 um, taps moved east (below)            0.68%
==========================================================  ============

The estimate's first line equals sign-off's 1.090% of ``top_signoff_7`` on the same grid. With
wider straps the drop over the partition column falls to 5 to 6 mV, and the east strip stays
about 3.5 mV above it: the strip is fed from the column only through the channels' TopMetal1 bars
(5.7 mA through each of the bars at y 2,168 and 3,236 um, at the estimate's 53.7 mW of the top's
own cells), and a bar pair must fit its 40 um channel with 5 um to spare on each side, so bars
wider than 12 um would leave the channels without any.

The grid stage now lays TopMetal2 straps of 22 um (15.8 um between VDD and VSS, 58% of the die
against TM2.d's 70%) and bars of 12 um (``TOP_STRAP_WIDTH``, ``TOP_MESH_WIDTH``). The taps lean
east: VDD north on the straps nearest 0.18, 0.58 and 0.92 of the width (x 318.54, 998.94 and
1,603.74 um) and south nearest 0.36 and 0.88 (620.94 and 1,528.14 um); VSS the mirror, north
0.36 and 0.88 (658.74 and 1,490.34 um), south 0.18, 0.58 and 0.92 (280.74, 1,036.74 and
1,565.94 um). The VSS estimate was not run. The top's grid moved to ``flow/pdn_top.tcl`` with its
settings stamped only at the top; the partition's grid stage gave the same database, byte for
byte, after the split.

The stacks along the east strip's straps now leave out their via6 where the strap has its
TopMetal1 strap and via6 array (96 of 122 stacks on VDD, 147 of 171 on VSS on the new grid,
``top_pdn_8``); their TopVia1 lands on the array's strap. The final stage still removes the cuts
of any other via6 that overlaps a long array, such as those where a bar crosses an array's end.

On the rebuilt top's routed database (``ir_estimate_8b``, the same estimate with the new taps
for each net) the drop is 0.77% on VDD at (1531.7, 2759.4) um and 0.73% on VSS at
``delaybuf_4_clk`` (1549.2, 2756.0) um, both beside the clock root's delay buffers on the east
strip's west edge, where the strap at x 1,528.14 um lies over the partitions' edge and has no
Metal4 strap under it, so the cells there draw through their rails from the strap 55 to 70 um
east. At 1.25 times the power that is 0.96% judged, under the 1% limit with little room.

Sign-off's quick run on the rebuilt top (``top_s9_check`` on ``top_final_9``, the workload's
132.64 mW) reads 0.76% on VDD and 0.70% on VSS, 0.955% judged at 1.25 times the power: the drop
is under its limit for the first time with the partitions' power counted, and the goal passes.
The estimate of the flow's own had read 0.77% and 0.73% on the routed database before the ECO.
The TopMetal2 spacing check passes on its GDS (45 lines of 22 um, ``tm2_spacing_9``).

TopVia1 pads of the copied stacks, top_s9_drc and top_final_11 (2026-12-26, 7fab017 and 08978fc)
------------------------------------------------------------------------------------------------

``top_s9_drc`` found 7 TM1.a markers (TopMetal1 width 1.64 um) on ``top_final_9``: each stack
that the grid stage copies along a strap is the one at a 12 um bar, whose TopVia1 array is
1.26 x 12 um, and its TopMetal1 pad is narrower than the rule. At a bar the bar covers it; along
a strap the stack's via6 covers it only where that via6 is as tall. Three pads at the ends of the
east strip's via6 arrays (x 1,565.94, 1,641.54 and 1,717.14 um, y 1,109.56 to 1,121.56 um), whose
stacks now leave their via6 out, stood half off the array's TopMetal1 strap, and two at x
847.74 um in the north margin stood under a via6 of 22 x 2 um. The final stage now gives each
supply TopVia1 pad narrower than ``TOP_STACK_PAD_WIDTH`` (2 um) that lies inside no single
TopMetal1 shape of its net a TopMetal1 patch that wide over it, and stops if a patch would come
within 1.64 um of the other supply net (seen stopping with 40 um patches). On ``top_final_11`` it
patched those 5 pads and no other; on the partition it finds none. No signal wire of
``top_final_9`` ran on TopMetal1 within 3 um of the five places. The patch belongs in the grid
stage, which would rebuild the top from its grid; it moves there at the top's next rebuild.

TopVia1 patches in the grid stage (2026-12-27, commit a4f0c42)
---------------------------------------------------------------

The TopMetal1 patches over the copied stacks' narrow TopVia1 pads moved from the final stage to the
grid stage (``flow/pdn_top.tcl``). As each stack is copied along a strap, its TopVia1 pad gets a
patch ``TOP_STACK_PAD_WIDTH`` (2 um) wide if it is narrower than that and no single TopMetal1 shape
of its net covers it, with the same stop if a patch would come within 1.64 um of the other supply
net's TopMetal1. Each patch also counts as a shape of its net when the other net's stacks keep
``TOP_JOIN_SPACING`` from it. The router now sees the patches as obstructions, and the final
stage no longer adds metal that the signal wires were routed without. ``TOP_STACK_PAD_WIDTH`` is
stamped with the top's grid, so the top rebuilds from its grid stage at the next run.

The run ``capfix_3`` took the grid stage on a copy of the top's ``scan.odb``:

- It laid 5 patches, the boxes that ``top_final_11``'s final stage had laid: VDD at x 846.74 to
  848.74 um, y 4,376.74 to 4,388.74 and 4,460.74 to 4,472.74 um (the north margin), and VSS at y
  1,109.56 to 1,121.56 um, x from 1,564.94, 1,640.54 and 1,716.14 um (the ends of the east strip's
  via6 arrays). The stack counts are as before (122 on VDD, 171 on VSS).
- A listing of every supply shape finds the new grid equal to the grid stage's database of the
  main build except for those 5 TopMetal1 boxes (28,687 shapes against 28,682).
- The final stage's pad search, run alone, finds no pad left to patch on the new grid, and the 5
  pads on the old one.
- The kit's ``topmetal1`` and ``topvia1`` tables (klayout, ``run_drc.py --table``) on a GDS of the
  grid database with the SRAMs' and the routed partition's layouts find no marker. The same tables
  on the old grid find 7 TM1.a markers at the 5 pads (each north-margin pad twice, above and
  below its via6).
- With ``TOP_STACK_PAD_WIDTH`` at 40 um the stage stops: ``a TopMetal1 patch of VSS at
  (1545.940, 1095.560) um would come within 1.64 um of VDD``.

No signal wire exists at the grid stage, so the check against signal wires that the final stage
left to sign-off's DRC no longer applies. The full DRC was not run.
