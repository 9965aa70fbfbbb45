Partition detailed route
========================

The first detailed route of the partition (``part_droute_1``) started from ``part_groute_7``, the
first global route without overflow, with eight threads and at most 64 iterations. It was
stopped after 15 iterations, at 389 markers, since the count had nearly stopped falling. The
markers after each iteration were:

.. code-block:: text

   iteration   0      1      2     3     4     5     6     7     8     9    10   11   12   13
   markers  22607  11649  10741  3930  2949  2395  1889  1631  1347  1165  836  625  495  402

Iteration 9 left 754 shorts and 101 spacing markers on Metal5, 219 shorts on Metal4 and 33
cut-spacing markers on Via4, against a few dozen on Metal2 and Metal3. The iterations grew from
about 4 to more than 10 minutes each while the count fell by a fifth per iteration.

Metal5 is the only horizontal layer over the window macros, which block Metal1 to Metal4, and
the global route fitted the crossings at the west end of the macro column only when Metal5 kept
no tracks in reserve (runs/part_groute.rst). The detailed router cannot use every track that
the global router counts, so the shorts are that shortfall. A global route that keeps 15% of
Metal5 and takes more of Metal3 in the channels (``part_groute_8``, a trial by hand on the
same tree database) was still in its extra congestion iterations after 70 of 100, and was
stopped.

So that every check runs on a layout, however dirty, the partition is routed
again with the iteration limit at 10 (``make droute LEVEL=rau_part DRT_END_ITERATION=10``,
``part_droute_2``), and its markers go to the pending list with their count.

What follows: take horizontal demand off Metal5 over the macros before routing again. The
candidates are east pins spread over all four channel bands by their source macro, Metal5 straps
over the macros only where the macros' supply pins are (the bottom 39 um of each), and a region
adjustment that keeps Metal5's reserve over the column only.

``part_droute_2`` ended after its 10 iterations with 836 markers, and the antenna stage (no
repair rounds in this run) found 38 nets over the ratio. The final, GDS and view stages
followed from that database.
