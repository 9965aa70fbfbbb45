Status of the layouts
=====================

On 2026-12-28 both levels were built from an empty build folder by ``make signoff``
(``make_signoff_10``, commit ``1ca9a28``, runs/make_signoff.rst) in 6 h 05 min. On 2026-12-29
``make signoff`` ran again on that build at ``4793890`` (``make_signoff_11``, 151 min): the stamps
kept every stage before the last ECO, and the partition's last ECO and everything after it at both
levels ran again with the partition's two antenna diodes. It ended with 18 steps passed and 1
failed (the layout measures).

The partition's layout is ``part_final_11``, ``part_final_9``'s with two diodes on ``net133``
beside the ``A_DIN[47]`` pins of window macros 2 and 3: 1,432.32 x 1,020.60 um (1,461,826 um²,
1.4034:1), 470,434 um² of cells, 55.9% of its free core, setup +0.113 ns and hold +0.053 ns over
all modes and corners. Its record run ``part_signoff_13`` is SIGNOFF PASS rau_part with 29 checks
(power 19.22 mW, drop 0.097% judged).

The top's layout is ``top_final_16`` on that partition: 1,667.52 x 4,774.14 um (7,960,974 um²),
33,164 cells, 560,376 um² of cells, with the last ECO's diodes at egress buffer 1's
``A_BIST_ADDR[4]`` and ``hold14541/A``. Its record run ``top_signoff_15`` (``-j 3``, 5,167 s) is
SIGNOFF PASS rau_top with 30 checks: slack in all four modes (setup +0.203 ns, hold +0.050 ns),
clocks 38 of 38, electrical 37 of 37, DRC, LVS, ir (0.911% judged), power 130.05 mW, goals with
the die area, bench, coverage, mutants and gatesim among them. The strict antenna check at the
deck's limit of 200 passes with no marker (``antenna_strict_18``). Flat timing passes
(``flat_timing_13``: setup +0.113 ns, hold +0.050 ns), and so do scan shift, BIST and TopMetal2
spacing (``gate_checks_5``); the shift power is 91.01 mW.

Layout pictures
---------------

runs/rau_part_layout.png shows ``part_final_11`` and runs/rau_top_layout.png ``top_final_16``.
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
   * - ``layout_measures``
     - the partition's utilization, 55.78% by the measure's count against 56%
       (``layout_measures_13``)

Neither level has a pending row of ``signoff``'s own checks: both record runs pass.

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

The top is signed off on ``top_final_16`` (``top_signoff_15``). The setup miss of
``top_final_13`` (-0.687 ns into ``u_egress.beats_held[1]``, made by the last ECO's scan-test hold
repair) is closed by the func guard after the scan-test sessions, and its pending row is out.
Flat timing over both levels passes on it. The strict antenna check judges every gate at the
deck's limit of 200 and passes on the top's GDS with the partition's merged: the last ECO puts a
diode on the free site nearest to each pin of its level's list, and the route joins it below
Metal4 (runs/antenna_strict.rst). The drop check's supply points are now written from
the final layout's taps, as a step of ``make signoff``.

Open
----

- The partition's utilization: 55.9% after routing (55.78% by the layout measure), against the
  specification's 56%. A trial outline for 56.4% (runs/partition_56.rst, branch ``p56``) routed
  globally with no overflow but left the hole-update loop at -0.554 ns, where ``part_final_9``'s
  global route stage had met it, and was not routed further: on the narrower core the placer put
  the hole tracker and the context table at opposite ends of the west band. Its two flow fixes (port cells held
  on free sites through legalization; timing repair ahead of the antenna repair at global route,
  which avoids an OpenROAD crash when the repair leaves rebuffer chains) are on that branch only.
- ``make signoff`` within six hours as one command: ``make_signoff_10`` took 6 h 05 min.
- Release 1.0: it needs ``make signoff`` passing every step on the final commit and both levels
  under ``--release`` with nothing pending; neither is met.
- The partition's views against flat timing, on ``part_final_11`` inside ``top_final_16``
  (``view_agreement_4``, the same figures as ``view_agreement_3`` on ``top_final_14``):
  inputs within 11.5 ps, but outputs up to 145 ps apart in setup at ``u_part1/bist_fail[0]`` (the
  views pessimistic) and 34 ps in hold at ``u_part2/cq_ctx[0]`` at the slow corner (the views
  optimistic, the direction that can hide a miss), against the 20 ps target (20 ps of the flow's
  repair margin of 0.05 ns or more, scripts/view_agreement.sh). Flat timing, which
  passes, is the reference for the signed-off top; the views' output arcs were not looked into.
- doc/integration.rst now takes its figures from ``top_final_14`` and ``top_signoff_13`` (the
  generated tables written again by ``scripts/pin_map.sh``: only their source lines changed). Its
  port budget tables were compared with ``constraints/rau_top/functional_ports.sdc`` and
  ``test_ports.sdc`` and agree; its design-review items were not read again against this layout.
- The hand-off views were built and read back on ``part_final_11`` inside ``top_final_16``
  (``handoff_6``, PASS); the top's LVS read-back in the hand-off target is not run by default
  (over 1.5 hours) and has not run.
- ``signoff run --release`` passes at the partition on ``part_final_9`` (``part_release_1``,
  30 checks); it has not run at the top.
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
