Partition route with the east strip
===================================

The first detailed route of the partition stalled with Metal4 and Metal5 shorts over the window
macros (runs/part_droute.rst). Reading its guides showed where the demand over the macros came
from. Of the nets with Metal5 or TopMetal1 guides over a macro, most were not crossings from the
west band to the east pins but buses that reach all four macros: the write data and byte mask
(``A_DIN``, ``A_BM``) fanned out from one register near macro 0's pins, the BIST address and
controls, and the read data gathered into the drain mux. Each such net runs north-south across
the column, and over a macro only TopMetal1 runs that way, since Metal1 to Metal3 are blocked
and Metal4 holds the macro's supply pins (about 200 full-height rails per macro) with a strap
via at every crossing of the Metal5 window straps. The global router counted the gaps between
those rails as Metal4 tracks, and the detailed router shorted wires to the rails there.

Two changes followed:

- The column stands 60 um in from the east edge, on a strip of rows of its own, inside the same
  outline (``PART_EAST_STRIP``). The strip carries the north-south buses on Metal2 and Metal4
  and holds the east pins over the whole edge.
- Global routing counts only 10% of Metal4 and 70% of Metal5 over a macro
  (``GRT_MACRO_ADJUSTMENTS``), leaving the pin edge open.

Global route, same netlist and tree:

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Adjustments (Metal2, Metal3, above)
     - First global route
   * - ``part_groute_8``
     - column against the edge
     - 0.4, 0.2, 0; macros reserved
     - still in extra iterations at 46 of 100, stopped
   * - ``part_groute_9`` (trial strip60)
     - 60 um strip
     - 0.4, 0.2, 0; macros reserved
     - 0 overflow after 4 extra iterations, 16 s
   * - ``part_groute_9b``
     - 60 um strip
     - 0.65, 0.5, 0.15
     - still in extra iterations at 68 of 100, stopped
   * - ``part_groute_10``
     - 60 um strip
     - 0.4, 0.2, 0.15
     - 92 overflowed edges, all at the column's west end (x 583 to 600 um)
   * - ``part_groute_11``
     - 60 um strip
     - 0.4, 0.2, 0; macros reserved
     - 0 overflow; setup -0.077 ns, hold -0.042 ns, 55.1%

The west end of the column, where the channels open into the west band, is now the tightest
place, and it takes no reserve above Metal3. The guides of ``part_groute_9`` still put about
70 mm of Metal5 and 91 mm of TopMetal1 over the macros (75 mm and 75 mm before), against
7.6 mm of Metal4 (36.8 mm before): the buses moved from Metal4 to TopMetal1, but most of them
still cross the macros rather than the strip.

The timing of these runs is judged with wire capacitance scaled by 1.12 at the slow corner, as
sign-off's extraction scales its rules, so setup reads about 0.3 ns worse than in
``part_groute_7`` for the same netlist; the repair at global route met it again.

The detailed route of ``part_groute_11`` (``part_droute_3``) fell more slowly than the first one
and was stopped after iteration 8:

.. code-block:: text

   iteration        0      1      2      3      4      5      6      7      8
   part_droute_1  22607  11649  10741   3930   2949   2395   1889   1631   1347
   part_droute_3  17043   8249   8773   2869   2402   2256   2077   1993   1938

The guides showed why. Taking the strip out of the west band made that band 60 um narrower for
the same logic, about 75% dense instead of 67%, and the crowded bins of its guides were now
Metal2 and Metal3 in the west band (448 and 212 bins of 30 um over 70% of their tracks, against
27 Metal5 bins over the column). The strip therefore goes on top of the width that the area
gives: the outline becomes 1,488.96 x 1,020.60 um, with the expected utilization after routing
at 51.6%, and the top's die grows by the same 60 um. The iteration limit of the detailed route
is set to 30, so that a route that does not converge ends with its markers on record rather
than running for hours.

With the strip added to the width and only Metal5 reserved over the macros (``part_groute_13``),
the route still does not converge. Capped at 10 iterations (``part_droute_6``) it ends with 4,143
markers, and the report puts nearly all of them over the window macros: 1,542 Metal4 wires
against the macros' supply rails and 1,409 Metal5 shorts between signals, against 11 in the
channels and none in the west band or the strip. The Metal4 wires are jogs of the Metal5 and
TopMetal1 routes over the macros, which the guides did not ask for. A trial with a hard Metal4
obstruction over each macro (``part_droute_m4obs``, hand-run from the same tree database) fell
about 10% faster and stalled the same way (4,430 markers after iteration 7, against 4,456), so
the Metal5 demand over the macros has to come down as well. Candidates for the next route are
the drain mux and its registers in the strip beside the east pins, so that the read data
gathers there rather than over the macros, and the write and BIST buses fanned out in the west
band and run east in the channels.
