Partition route: own cells in the channels, nothing north-south over the macros
===============================================================================

The partition's detailed route did not converge with the east strip alone (``part_droute_6``,
4,143 markers after 10 iterations, runs/part_route_strip.rst). Its report put the markers over
the window macros: shorts between signal wires and the macros' Metal4 supply rails, and Metal5
shorts between signals.

What crossed the macros
-----------------------

A count over the globally routed database of the nets whose pins lie both south and north of a
macro, within the column's width, so that the shortest route runs over it:

.. list-table::
   :header-rows: 1

   * - Run
     - over macro 0
     - over macro 1
     - over macro 2
   * - ``part_groute_13`` (before the fence)
     - 93
     - 179
     - 142
   * - ``part_groute_14`` (channels fenced)
     - 63
     - 86
     - 85

Most were not buses to the macros. The placer had spread shared logic over the channels, the
drain mux above all: each read-data bit's mux took the four macros' capture flops as inputs,
one in each channel at the same x, and stood in the middle channel. Its nets could only run
north-south over the macros, where only TopMetal1 had tracks.

Changes
-------

- Placement (``flow/place.tcl``). Each window macro's own cells are those on a net of at most 12
  pins that reaches that macro's pins and no other macro's: 77 per macro, the 64 capture flops
  of its read data among them. During global placement the channels are hard placement
  blockages, and each own cell is set three rows below the pin it serves and held there (FIRM)
  until the blockages go. Everything else, the shared write-data registers and the drain mux
  among it, is placed in the west band or the east strip. Regions with groups (fences) made the
  placer diverge (GPL-0305) and were dropped.
- Global route (``flow/groute.tcl``, ``MACRO_OBSTRUCTIONS``). Metal4 over each window macro is
  an obstruction for both routers: the gaps between the macro's Metal4 supply rails were counted
  as tracks, and the detailed router shorted wires to the rails there. With Metal4 alone
  obstructed (``part_droute_7``) the route fell faster but stalled again: 15,541, 6,913, 7,239,
  1,736, 1,401, 1,345, 1,326, 1,298, 1,246, 1,201 and 1,071 markers after iterations 0 to 10,
  when it was stopped. TopMetal1 over the macros is obstructed too, so that no net runs
  north-south over a macro; the global route stays without overflow and its TopMetal1 demand
  falls from 10,076 to 1,404 (``part_groute_15``).
- Setup repair (``flow/repair.tcl``). At the clock tree stage of the fenced placement,
  repair_timing strung 36 ``rebuffer`` cells (``sg13g2_buf_1``) in series on
  ``u_holes.fresh`` to ``u_holes.load_last`` and left -0.761 ns (``part_cts_6``). After each
  setup repair, rebuffer cells that drive only another rebuffer cell are removed and the repair
  runs again, at most three times: +0.053 ns with the same placement (``part_cts_7``).
- The partition's pins keep 10 um from the die's corners, and its routing stays within the
  supply grid's extent (y 3.15 to 1,025.01 um), so that the abstract written from the routed
  partition has the same obstructions as the early abstract from its clock-tree database, which
  the top is built with.

Global route figures (slow corner, capacitance scaled by 1.12 as sign-off extracts):

.. list-table::
   :header-rows: 1

   * - Run
     - Obstructed over the macros
     - Overflow
     - Setup WNS / TNS
     - Hold
     - Utilization
   * - ``part_groute_14``
     - Metal4
     - 0
     - -0.473 / -37.8 ns
     - -0.126 ns
     - 51.0%
   * - ``part_groute_15``
     - Metal4, TopMetal1
     - 0
     - -0.539 / -38.9 ns
     - -0.116 ns
     - 51.5%

``part_groute_15`` was run by hand with the stage's script and settings into a folder of its
own while ``part_droute_7`` ran, and its database taken over as the stage's output once the
setting was committed (``12c3431``).

Detailed route
--------------

On part_groute_15 the detailed route converged (part_droute_8, 7 threads, 3,262 s): after
iterations 0 to 12 the router counted 16733, 6592, 6835, 507, 140, 81, 28, 19, 17, 17, 15, 15, 0 markers. The
last 15 markers stood until the router's first stubborn-tiles pass (iteration 12), which cleared
them.

After the route
---------------

- Antenna stage (``part_antenna_1``): three rounds repaired 43 and then 6 nets; 3 nets stay over
  the ratio, and the rounds' routes left 8 markers, all on one net (``net8156``), whose Metal4
  wire at the south edge of macro 1 (x 868.2 um, y 317.5 to 323.1 um) touches the macro's VDD
  rail and the Metal4 obstruction.
- The abstract written from the routed partition does not equal the early one: its obstructions
  cover the whole die (y 0 to 1,028.16 um) instead of 3.15 to 1,025.01 um, since the routing
  obstructions that keep the wires within the grid's extent count as occupied metal themselves.
  The top was built on the early abstract, so sign-off's macros check compares two different
  LEFs. Either the obstructions are removed before the views are written, or the top is built
  again on the routed views.

Routed views and the early abstract
-----------------------------------

``write_abstract_lef -bloat_occupied_layers`` counted the partition's routing obstructions (the
Metal4 and TopMetal1 ones over the window macros and the bands outside the supply grid) as
occupied metal, so the routed LEF's obstructions covered the whole die while the early abstract's,
written before those obstructions exist, end at y 3.15 and 1,025.01 um. ``flow/views.tcl`` now
destroys the obstructions in its session (the database is not written back) before it writes the
LEF: on ``part_final_4`` the routed LEF is byte for byte the early abstract, and the top's
``macros`` check passes (``top_s5_check``).
