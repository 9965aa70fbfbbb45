Partition global route
======================

The partition's first global routes after the clock tree overflowed, and the detailed route
waited until one ended clean. Each run below is a row of the runs table. All used Metal2 to
TopMetal1 for signals and four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflowed edges
   * - ``part_groute_1``
     - 40 um channels, Metal5 straps over the macros every 20 um, adjustments 0.65 (Metal2),
       0.5 (Metal3), 0.15 above
     - 389 (Metal5 250, Metal4 81)
   * - ``part_groute_2``
     - 50 um channels, Metal5 straps every 40 um
     - 201
   * - ``part_groute_3``
     - outline resized for 32% growth, 60.48 um channels
     - 259
   * - ``part_groute_4``
     - adjustments 0.5, 0.35 and 0.1 above
     - 151
   * - ``part_groute_5``
     - as ``part_groute_4`` with a placement density of 0.55
     - 219
   * - ``part_groute_6``
     - adjustments 0.45, 0.25 and none above
     - 3
   * - ``part_groute_7``
     - adjustments 0.4, 0.2 and none above, 100 congestion iterations
     - 0

The overflow sat in two places. Horizontally it was at the west edge of the macro column
(x 650 to 700 um), over the macros' first 50 um, where Metal5 is the only horizontal layer that
crosses a macro. Vertically it was over the second macro next to the middle channel. The nets
named there are the macros' read data and capture outputs, the drain mux into ``dr_data`` and
the east pins' port buffers. Most overflowed cells were one track short (capacity 7, usage 8).

Wider channels helped only at first, and spreading the cells with a lower placement density
made it worse. What decided it was the track reserve: the stock adjustments held back half of
Metal3 and 15% of Metal5 and TopMetal1 everywhere, also over the macros, where Metal5 carries
every horizontal wire. With no reserve above Metal4 and 0.2 on Metal3, the global route ends
without overflow, at 27% of the tracks in use. The detailed route is slower with less reserve;
its time is in the runs table.
