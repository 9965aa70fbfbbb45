Status of the layouts
=====================

On 2026-12-27 both levels were built from an empty build folder by ``make signoff``
(``make_signoff_9``, commit ``7ef6954``, runs/make_signoff.rst). The run built and signed off the
partition and stopped at the top's first ECO round on a report that no step wrote. After the fix
(``a48f811``, one file of the port-clock step) the top's steps ran by hand on the same build in
the script's order.

The partition's layout is ``part_final_9``: 1,432.32 x 1,020.60 um (1,461,826 um², 1.4034:1),
470,423 um² of cells, 55.9% of its free core (840,863 um²), setup +0.113 ns and hold +0.053 ns
over all modes and corners. Its record run ``part_signoff_11`` is SIGNOFF PASS rau_part with 29
checks. Every one of its 320 data ports has its port cells within 50 um of the pin on the final
database.

The top's layout is ``top_final_13`` on that partition: 1,667.52 x 4,774.14 um (7,960,974 um²),
33,170 cells, 560,412 um² of cells. Its record run
``top_signoff_12`` (``signoff run --record -j 4``, 4,657 s) ended SIGNOFF FAIL rau_top with 27
checks passing, DRC (0 markers), LVS, routing, antenna, clocks and electrical among them, power
130.06 mW, hold +0.050 ns. Three checks failed. Slack misses at one endpoint, -0.687 ns in func
and bist at the slow corner (the pending row below). The ir check stopped because its supply
points in ``signoff/rau_top.toml`` were still those of the earlier, taller die, and goals stopped
with it for want of the drop figure. The points now name the taps of ``top_final_13``, and the
drop was run again alone: ir passes with VDD at 0.729% and VSS at 0.658%
(0.911% judged against 1%, ``top_ir_13``). The goals check of the record run passed its other three
items, the die-area goal among them.

Layout pictures
---------------

runs/rau_part_layout.png shows ``part_final_9`` and runs/rau_top_layout.png ``top_final_13``.
``flow/picture.py`` generates both from the final DEF in the GDS stage, with the macros grey and
outlined, the standard cells green (fillers left out), the signal wires on Metal2 blue, Metal3
orange, Metal4 red and Metal5 purple, and the supply straps faint. In the partition the four
window macros stand in two mirrored pairs at the east edge, each pair facing one shared channel,
with a corridor between the pairs, and the logic fills the west band. At the top the four
partitions form the west column, the egress buffer and the completion queue sit in the north
strip, and the top's logic and the drain buses fill the east strip. The place stage draws
runs/rau_part_place.png and runs/rau_top_place.png in the same way, the top's with its partitions
as outlines, since it is placed on the partition's abstract.

Pending rows
------------

.. list-table::
   :header-rows: 1

   * - Row
     - Miss
   * - ``rau_top:slack``
     - func and bist setup -0.687 ns at the slow corner into ``u_egress.beats_held[1]``, one
       endpoint, behind three delay cells that the last ECO's fast scan-test session put on the
       path for a 3 ps hold miss (runs/eco.rst)
   * - ``antenna_strict``
     - the strict antenna deck reads 241.6 (limit 220) at one gate inside egress buffer 1 below its
       address pins (runs/antenna_strict.rst)

The partition has no pending row.

Closed
------

The specification and interface documents, the reference model, the RTL of both levels at full
size and frozen at ``a054c35``, and the self-checking bench with its mutants and coverage in CI
are done. The reset table of doc/interface.rst has a run for every case, with the two runs
``resets_bist`` and ``resets_order`` passing the bench and the gate-level check at both levels
(``gatesim_resets_top``, ``gatesim_resets_part``). The constraints of the four modes at both
levels, the flow from synthesis to GDS and views, and the hand-off target are done. The partition
meets its aspect ratio and die-area goal and is signed off on the rebuilt layout, with capture
timing ``scan_en`` for the window from phase 40 to the next phase 0.

On ``top_final_13`` the top's port registers on ``clk`` (clocks check), its capacitance and slew
(electrical check) and its die-area goal no longer miss: their pending rows were taken out after
``top_final_12`` and the record run ``top_signoff_12`` passes the first two.

Open
----

- The top's one setup miss (``rau_top:slack``). The fix is in the last ECO's scan-test sessions,
  whose do-not-touch floor bounds the delay of one cell a net and not the sum on a path.
- The strict antenna check of the top's GDS (one gate over 220).
- The partition's utilization: 55.9% after routing, against the specification's 56%. The same
  outline gave 56.1% on ``part_final_8``, whose routing added more repair cells. Reaching 56% on
  this netlist takes a free core about 820 um² smaller (the core two sites narrower) and a new partition
  layout. Logic added to reach a size is out of scope.
- ``make signoff`` within six hours as one command. ``make_signoff_9`` reached the top's record
  run 3 h 50 min after its start on this host, where stages run about 2.3 times slower than on
  the host of ``make_signoff_8``; the time to its end is in runs/make_signoff.rst.
- The partition's views against flat timing: inputs within 16 ps, six weak outputs 28 ps at the
  slow corner against the 20 ps target (``view_agreement_2``, on ``part_final_6``); not run on the
  rebuilt layouts.
- The top's LVS read-back in the hand-off target, which is not run by default (over 1.5 hours).
- Release 1.0: ``signoff run --release`` has not run at either level.
- ``signoff`` does not let the project's ``[limits]`` tighten the locked ``ir_drop_pct``, so the
  functional bar stands as a ``[[goal]]`` (``ir_drop_pct`` times 1.25 at most 1%).
  ``signoff``'s DRC notes that density was not checked.
- Some surviving mutants can't be reached by any test at the ports. In the top's draw they are a
  partition's BIST done flag that the other partitions mask, a test-mode clock mux pin, a
  synchronizer reset hidden by running clocks and a BIST read enable on write cycles. In the
  partition's draw they are a byte mask of bytes past the datagram's end (zeroed at egress), an
  unused bound of an invalid descriptor and the address order of two march elements.
- A CTRL write that sets the enable register in the cycle of a BIST start edge or the one before
  leaves ``cfg_enable`` high for one clock cycle after the run has started. The RTL is frozen, so
  doc/interface.rst states it as a rule for software.
