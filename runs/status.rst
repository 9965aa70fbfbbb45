Status of the layouts
=====================

On 2026-12-27 the partition was rebuilt on the paired floorplan (runs/partition_pairs.rst):
``part_final_7`` (commit ``c7275c4``), 1,433.76 x 1,024.38 um, routed clean, and its record run
``part_signoff_9`` is described in the README. It came to 55.84% of its free core, so the outline
is now sized with 31% growth and has not been routed at that size. The top was rebuilt on that
partition's abstract through its antenna stage (``top_droute_10``, ``top_antenna_10``); its
record run is still ``top_signoff_11`` on the earlier partition, described below. The flow gained
the port registers' own subtree, the capacitance step in every session of the last ECO, the
TopMetal1 patches in the grid stage, derated partition views with antenna areas, and the
scan-enable trees (runs/top_clock_tree.rst, runs/eco.rst, runs/top_grid.rst,
runs/partition_view.rst, runs/scan_enable_window.rst). The rest of this page describes the
layouts of 2026-12-26.

Both levels are routed to GDS, ``signoff`` has run on both in every mode with each miss in
signoff/pending, and the project's own checks run and pass on the final layouts. The partition's
layout is ``part_final_6`` (2026-12-26, commit ``5799b52``), and its record run ``part_signoff_8``
(2026-12-26, ``2e66a58``, on the GDS written again without time stamps) is SIGNOFF PASS, as
``part_signoff_7`` (``5799b52``) was before it.

The top was taken again from its routing clean-up through the last ECO (``top_final_11``,
2026-12-26, ``08978fc``). Its record run ``top_signoff_11`` (2026-12-27, ``08978fc``) is SIGNOFF
OPEN with 28 checks passed, among them DRC (862 rules, 0 markers), LVS, routing, slack (setup
+0.012 ns, hold +0.010 ns in every mode at every corner), the drop (0.764% on VDD, 0.955% judged)
and the mutants. Flat timing across both levels passes for the first time (``flat_timing_9``,
2026-12-27, ``08978fc``).

Figures name their run, a row of runs/runs.csv, and the commit it ran on. The partition's come
from ``2e66a58`` and the top's from ``08978fc``. The commits after ``08978fc`` change records,
documents, comments, the layout pictures, the pending rows and the outline goals, and no step of
the stages that made these layouts.

Layout pictures
---------------

runs/rau_part_layout.png shows ``part_final_6`` and runs/rau_top_layout.png ``top_final_11``.
``flow/picture.py`` generates both from the final DEF in the GDS stage, with the macros grey and
outlined, the standard cells green (fillers left out), the signal wires on Metal2 blue, Metal3
orange, Metal4 red and Metal5 purple, and the supply straps faint. In the partition the logic
fills the west band and the east strip, and the four window macros stand in a column with their
pin edges on the 60 um channels, which hold only each macro's own capture flops. At the top the
four partitions, drawn with their own contents, form the west column, the egress buffer and the
completion queue sit in the north strip, and the top's logic and the drain buses fill the east
strip. The place stage draws runs/rau_part_place.png and runs/rau_top_place.png in the same way, the
top's with its partitions as outlines, since it is placed on the partition's abstract.

From top_final_9 to top_final_11
--------------------------------

The scan-test hold step of the ECO stage had headed the port ``eg_tready``'s fanout with a
0.59 ns delay cell for test-mode hold, which func hold did not need, and func setup there was
-0.201 ns on ``top_final_9`` (2026-12-26, ``7fab017``). The last ECO now gives a delay cell on a
failing func path the shortest cell of its family that keeps func hold, and its scan-test
sessions repair hold with the nets under 0.8 ns of func setup slack kept do-not-touch. At the top
its stage figure is 0.25 ns. The final stage covers the five TopVia1 pads that broke TM1.a on
``top_final_9`` with TopMetal1 patches. The partition's databases, GDS and views came out byte
for byte the same (runs/eco.rst).

Four rows stand in signoff/pending:

.. list-table::
   :header-rows: 1

   * - Row
     - Miss
   * - ``rau_top:clocks``
     - the port registers at 1.014 ns from the mean at the slow corner (the north half of the
       register tree arrives late as a whole, runs/top_clock_tree.rst)
   * - ``rau_top:electrical``
     - 65.01 fF at egress buffer 1's ``A_DOUT[2]`` against 64, made by the last ECO, which sized
       that pin's one load up and routed its net again (runs/eco.rst)
   * - ``rau_part:goals``
     - ``die_area_um2`` 1,540,759 on ``part_final_6`` against the outline goal of 1,470,000
   * - ``rau_top:goals``
     - ``die_area_um2`` 8,329,642 on ``top_final_11`` against the outline goal of 8,000,000

The outline goals were locked in ``02211f4`` (2026-12-27), after ``part_signoff_8`` and
``top_signoff_11`` had run.

Closed
------

The specification and interface documents, the reference model, the RTL of both levels at full
size and frozen, and the self-checking bench with its mutants and coverage in CI are done. So are
the constraints for the four modes at both levels and the flow from synthesis to GDS and views,
with antenna rounds, a timing ECO of two rounds, a routing clean-up and a last ECO. The partition
is signed off (SIGNOFF PASS). At the top, DRC, LVS, setup, hold and the static drop in both power
modes pass, and flat timing passes across the hierarchy. The project's own checks (scan shift
through all 20 chains and BIST of all 19 macros with a planted bad read on the final netlists,
flat timing, layout measures, TopMetal2 spacing, strict antennas) pass, and each was seen failing
on a bad input.

The RTL, package and bench inputs are frozen at commit ``a054c35``. The layout and timing of the
layouts above called for no RTL change. The bench's shift run gained a functional reset after
the scan test (commit ``aed4442``), since on the final netlists the chains leave every flop at
random.

Open
----

Every miss of ``signoff`` stands in signoff/pending with its figure.

- The top's port registers are 1.014 ns from the mean at the slow corner (55 of 324) and
  0.598 ns at the typical (10) on ``top_final_11``. The north half of the register tree arrives
  late as a whole, and the egress output slice sits in the north margin 500 um west of the
  strip's upper tree levels. Moving leaves at the routed stage trades one register for another
  (two versions tried, runs/top_clock_tree.rst). The tree stage has to balance the register
  tree, or the slice has to stand by the egress pins.
- One capacitance miss remains, 65.01 fF at egress buffer 1's ``A_DOUT[2]`` (limit 64). The last
  ECO's func session sized its one load, ``wire13891``, from ``sg13g2_buf_4`` to ``_8``, and
  routed the net again. On the session's estimate the pin stayed under the limit and under a
  60 fF margin (two trials outside the flow), so the added coupling comes with the new route. A
  third trial ran the func session's capacitance step again at the start of the scan-test
  sessions, which read the extraction after that route. It buffered the pin, and the new
  extraction had no pin over its limit with the worst setup unchanged (runs/eco.rst,
  ``capfix_1``). It is not in the flow yet. ``top_final_8`` had the same kind of miss at
  ``A_DOUT[16]``.
- The die areas are over the outline goals, by 4.8% at the partition (1,498.56 x 1,028.16 um,
  51.69% of the core less the macros) and by 4.1% at the top (1,733.76 x 4,804.38 um), whose
  partition column follows the partition's outline (runs/partition_outline.rst).
- The top's setup margin is thin, +0.012 ns at egress buffer 1's read capture
  ``mbist_egress1_q[12]``, whose clock pin found no later leaf. Those captures are clocked up to
  1.2 ns ahead of their SRAM since the routed port-clock step.
- The final stage covers five narrow TopVia1 pads of the grid's copied stacks with TopMetal1
  patches. The grid stage should lay them, which rebuilds the top from its grid.
- The last ECO's func session prints a worst slack of -12.042 ns after its first setup round,
  which its own reports of the same state do not show. The cause was not found (runs/eco.rst).
- ``make signoff`` has not run from a clean checkout. The stages take about 4 hours for the
  partition (detailed route 54 minutes, antenna rounds 48, ECO rounds 96), 3.5 for the top and
  2.5 for the sign-off runs and own checks, about 10 hours in all. Its steps ran one by one in
  the working build (runs/make_signoff.rst). Each time the partition's stages ran again from
  make, they gave the same layout byte for byte.
- The top's own logic is 21,569 cells (``top_synth``) against the 12,000 first planned
  (doc/plan.rst). The 36
  per-port counters and the record FIFOs are fixed by the architecture. The top's utilization is
  about 31%, because the die follows the partition column.
- ``signoff`` does not let the project's ``[limits]`` tighten the locked ``ir_drop_pct`` ('already
  set, to another value, by an included file', tried with 1.6d), so the functional bar stands as
  a ``[[goal]]``: ``ir_drop_pct`` times 1.25 at most 1%. The shift variant
  (``-D power_scale=1.0``) holds the shift drop to 1%.
- ``signoff``'s antenna check does not see the partitions' inputs at the top (no
  ``ANTENNAGATEAREA`` in the abstract), so the strict antenna check of our own stands in.
  ``signoff``'s DRC notes that density was not checked. TopMetal2 covers about 58% of the top.
- The partition's views carry no on-chip derate of its own clock tree, so the top's sign-off
  reads up to 0.118 ns more hold slack at partition inputs than flat timing. The top's last ECO
  keeps 0.15 ns of hold slack there in func and in the scan test.
- No clock-path slew check of our own is needed, since no SDC sets
  ``set_max_transition -clock_path``.
- Repeated code (``duplicates``): ``flow/port_clocks.tcl`` and ``flow/macro_clocks.tcl`` hold two
  copies of the port-clock procedures, and ``flow/eco.tcl``, ``flow/test_hold.tcl`` and
  ``flow/route_clean.tcl`` hold their own copies of the placement and routing steps and of
  ``stronger_cell`` that ``flow/eco_route.tcl`` and ``flow/eco_last.tcl`` now hold. Merging them
  changes those stages' stamps, so it waits for their next rebuild.
- Some surviving mutants can't be reached by any test at the ports. In the top's draw they are a
  partition's BIST done flag that the other partitions mask, a test-mode clock mux pin, a
  synchronizer reset hidden by running clocks and a BIST read enable on write cycles. In the
  partition's draw they are a byte mask of bytes past the datagram's end (zeroed at egress), an
  unused bound of an invalid descriptor and the address order of two march elements.
- The scan-enable switching window of finding R2-6 (doc/design_review.rst) is not timed.
