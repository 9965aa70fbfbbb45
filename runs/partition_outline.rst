Partition outline
=================

The first outline came from the synthesized cell area plus 18% for the clock
tree, repair and scan, at 56% of the core outside the four window macros. It
gave a core of 1312.8 x 937.4 um, but placement alone already filled 64.2% of
that free area (run ``part_place_1``).

The cause is the scan replacement. Flops are 62% of the partition's cell area
(3,772 of them at 49 um2), and each scan flop is 14.5 um2 larger, which adds
about 55,000 um2 or 18% on its own, before any tree or repair cell.

The floorplan now adds the scan growth exactly, flop by flop from the masters
that the scan stage will swap in, and then 18% for tree and repair:

==============================  ==========
synthesized cell area           290,349 um2
scan flops add                   54,838 um2
with 18% for tree and repair    407,322 um2
free core at 56%                727,360 um2
four window macros              600,410 um2
core                          1,327,770 um2
core outline at 1.4:1         1365.6 x 975.2 um
==============================  ==========

The height that the area asks for (973.9 um) is just above what the macro
column needs (935.5 um: four macros and four channels of 41.6 um, rounded up
to 11 rows). The outline lies close to the plan's first one of about 1,360 x 970 um.

=================  ===============  =============  ==============
run                core (um)        placed cells   utilization
=================  ===============  =============  ==============
``part_place_1``   1312.8 x 937.4   404,631 um2    64.2%
``part_place_6``   1365.6 x 975.2   400,422 um2    54.7%
``part_place_7``   1381.4 x 986.6   417,180 um2    54.7%
=================  ===============  =============  ==============

The derivation table above is for HOLES = 8. At HOLES = 9 (``part_place_7``) it
gives 302,343 um2 synthesized, 57,306 um2 for scan and a core of
1381.4 x 986.6 um.

The placed figure includes scan, port buffers, tie cells and repair, but no
clock tree and no hold buffers, which the later stages add. Whether the routed
design lands at 56% is not known yet.
