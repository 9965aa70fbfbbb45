Top floorplan
=============

The top's die follows from its blocks, not from its cells. The four partitions
(1375.2 x 982.8 um each, from the placed partition's abstract) stand in a column
30.24 um from the west edge (the 30 um margin for the stream port buffers,
rounded up to the site grid), partition 0 at the north, with channels of 40 to
41.6 um. The two egress macros stand above partition 0, the upper one R0 and the
lower one MX, so that both pin edges face the shared 41.6 um channel between
them, and the completion queue stands to their east with its pins on the same
channel. A strip east of the column holds the top's logic.

==========================  =================  ================
run                         die (um)           placed utilization
==========================  =================  ================
``top_place_3``, strip 250  1660.3 x 4585.1    26.7%
``top_place_4``, strip 200  1610.4 x 4585.1    30.7%
``top_place_5``, HOLES = 9  1626.2 x 4630.5    30.2%
==========================  =================  ================

The plan gives a strip of about 200 um and a die of about 1,670 x 4,520 um. The
die is 110 um taller than that, because the partition at HOLES = 9 is 986.6 um
tall against the plan's first outline of 970 um. With a 200 um strip the top met
setup at placement by 0.189 ns on the HOLES = 8 partition view and by 0.155 ns on
the HOLES = 9 view.

The top's free core is mostly channels, the west margin and the strip, so its
utilization stays near 30%, below the 45% to 60% band that the floorplan check
uses for a partition. A strip of about 90 um would reach 45% at placement, but
most of the top's 480,000 um2 of cells sit in the strip and would then have
little room beside the four drain buses. Pin sides, macro orientations, the margin and the channels pass
the floorplan check.
