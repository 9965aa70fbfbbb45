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

Not done: the strap width is not yet derived from the mid-die drop, and no IR
analysis was run.
