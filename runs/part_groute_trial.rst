Partition global route trial
============================

A first global route of the placed partition (``part_place_7``, HOLES = 9), run by hand
outside the flow to judge the placement before the clock tree stage is written. Signal layers
Metal2 to TopMetal1 with the adjustments 0.65 (Metal2), 0.5 (Metal3) and 0.15 above, four
threads.

.. code-block:: text

   Metal2     Vertical       193769         64595          66.66%
   Metal3     Horizontal     251355        120241          52.16%
   ...
   Total           669999        242637           36.21%             6 /  4 / 359

The route ends with 359 overflowed edges (at most 6 horizontal and 4 vertical on one edge).
335 of them lie in the congestion report. By x position, 180 are between 600 and 700 um and
64 between 700 and 800 um, which is the west edge of the macro column and the mouths of the
channels under the macros. By y position they gather at 400 to 600 um, around the middle
channel. The nets named there are the macros' read data (``u_window.g_macro[*].macro_out``),
the read-data mux into ``dr_data`` and the capture registers: 4 x 64 bits of read data meet in
one 64-bit drain word next to the column.

What follows for the next run: spread the read-data capture registers along each macro's pin
edge in its own channel, keep the 4:1 drain mux out of the channel mouths (soft blockages at
the mouths, as the flow already has inside the channels), and route again before the clock
tree is built. Detailed routing was not started. The overflow is not acceptable for it.
