Status of the layouts
=====================

On 2026-12-27 both levels were built again by ``make signoff`` (``make_signoff_7``, commit
``6da2918``, runs/make_signoff.rst) with the partition at the 31% outline and the scan-enable
trees built at the tree stage. The partition's layout is ``part_final_8``: 1,432.32 x 1,020.60 um
(1,461,826 um², 1.4034:1), 56.1% of its free core after routing, setup +0.195 ns and hold
+0.222 ns in the final report. Its record run ``part_signoff_10`` is SIGNOFF PASS rau_part with 29 checks.

The top was built on that partition's early abstract through its antenna stage
(``top_antenna_11``: die 1,667.52 x 4,774.14 um, 7,960,974 um², detailed route clean, antenna
clean after two rounds). Its ECO then ran on the routed partition's views (``top_eco_9``: 0
markers, setup -0.032 ns and hold +0.049 ns before the second session, the port registers
+0.021 to +0.252 ns from the mean on the routed extraction), and the run was stopped in its last
ECO. Its record run is still ``top_signoff_11`` on ``top_final_11`` (2026-12-27,
``08978fc``), built on the earlier partition ``part_final_6``, and the rest of this page
describes that layout where it speaks of the top.

The hand-off target (``make handoff``, runs/handoff.rst) was written and checked on copies of
``part_final_7`` and ``top_final_11`` with ``part_final_6`` (``handoff_3``). It has not run on
the rebuilt layouts.

Layout pictures
---------------

runs/rau_part_layout.png shows ``part_final_8`` and runs/rau_top_layout.png ``top_final_11``.
``flow/picture.py`` generates both from the final DEF in the GDS stage, with the macros grey and
outlined, the standard cells green (fillers left out), the signal wires on Metal2 blue, Metal3
orange, Metal4 red and Metal5 purple, and the supply straps faint. In the partition the four
window macros stand in two mirrored pairs at the east edge, each pair facing one shared channel,
with a corridor between the pairs, and the logic fills the west band. At the top the four
partitions form the west column, the egress buffer and the completion queue sit in the north
strip, and the top's logic and the drain buses fill the east strip. The place stage draws
runs/rau_part_place.png and runs/rau_top_place.png in the same way (``make_signoff_7``), the
top's with its partitions as outlines, since it is placed on the partition's abstract.

Pending rows
------------

.. list-table::
   :header-rows: 1

   * - Row
     - Miss on the top's record run ``top_signoff_11``, and the state of the rebuilt top
   * - ``rau_top:clocks``
     - port registers up to 1.014 ns from the mean at the slow corner; the rebuilt top gives them
       their own subtree, -0.173 to +0.080 ns at the tree stage (``top_cts_11``)
   * - ``rau_top:electrical``
     - 65.01 fF at egress buffer 1's ``A_DOUT[2]`` against 64; the last ECO now takes a
       capacitance step with an 8 fF margin in every session (``capfix_2``)
   * - ``rau_top:goals``
     - die 8,329,642 um² against 8,000,000; the rebuilt top's die is 7,960,974 um²
   * - ``rau_top:slack``
     - capture hold -0.079 ns at the fast corner on ``scan_en``; the rebuilt top builds its
       ``scan_en`` tree at the tree stage

The partition has no pending row.

Closed
------

The specification and interface documents, the reference model, the RTL of both levels at full
size and frozen at ``a054c35``, and the self-checking bench with its mutants and coverage in CI
are done. So are the constraints of the four modes at both levels, the flow from synthesis to
GDS and views, and the hand-off target. The partition meets its outline (1.4:1, 56%, die area
goal) and is signed off on the rebuilt layout. Its capture mode times ``scan_en`` for the
window from phase 40 to the next phase 0 and meets it.

Open
----

- The top on ``part_final_8``: its ECO, last ECO, final stage and record run, and with them the
  four pending rows, flat timing across both levels, the layout measures, the scan and BIST
  simulations on the new netlists and the strict antenna check of the new GDS. The scan-chain and
  BIST tables in doc/integration.rst come from the earlier layouts until then.
- ``make signoff`` from a clean checkout in six hours. ``make_signoff_7`` built the partition in
  3 h 35 min, with 45 minutes lost in one antenna repair step of its global route
  (runs/make_signoff.rst); the whole run has not finished.
- The partition's views against flat timing: inputs within 16 ps, six weak outputs 28 ps at the
  slow corner against the 20 ps target (``view_agreement_2``). The hand-off views count an output
  pin's own capacitance, which the flow's views leave out (runs/handoff.rst).
- The hand-off target on the rebuilt layouts, and the top's LVS read-back, which would take over
  an hour and a half (the partition's took 1 h 33 min).
- The last ECO's func session printed a worst slack of -12.042 ns after its first round on
  ``top_final_11``. It was OpenSTA's worst-slack figure after a batch of edits, which its
  reports of the same state did not show (runs/eco.rst); the round lines now use the paths.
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
