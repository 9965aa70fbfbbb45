Strict antenna check
====================

The kit's antenna deck gives a gate the diode limit as soon as any diffusion is on its net with
all metals joined. Where a partition input meets the top, the driver in the top often reaches
the partition's wire only through a higher metal, so the gate is unprotected while the lower
metals are etched, yet the kit's deck judges the whole net at the diode limit of 20,000. Our
check ``scripts/antenna_strict.sh`` runs a stricter copy of the deck on a GDS, by default
``build/rau_top/final.gds``, and prints one line such as
``antenna_strict: FAIL markers=6 worst_ratio=312.7 gates_above_200=1 other_markers=0``.

The strict deck
---------------

The script writes the copy at run time into ``build/checks/gds/antenna/<level>_<name>/strict.drc``
with one ``sed`` call, and it is never kept in the repository. Three edits change the deck.

* The diode flag of every net is 0, so every gate is judged against the limit without a diode
  (Ant.b 200 for metal, Ant.d 20 for vias).
* Each metal and via ratio is computed with the diffusion as a second input, at the point in the
  deck where that layer has just been joined to the net.
* A layer's area counts only while no diffusion of more than 0.16 um2 is on the net through the
  layers up to it. The layers below the one that reaches the driver count in full, and the
  layers from there up count nothing.

A fourth edit points the deck's ``script_dir`` at the kit, so that it finds its rule values. A
kit update could make any edit miss without an error, so the script counts each edited line in
the copy and the changed lines against the kit's deck (four). It fails when any count differs.

The deck runs in deep mode with ``-rd threads=4`` (the deck reads the ``threads`` variable)
under a time limit of 90 minutes, which ``ANTENNA_TIME_LIMIT`` can change. The script then
parses the report. A gate with a cumulative metal ratio over the deck's limit of 200 fails the
check, and so does any marker of another rule (Ant.a, Ant.c, Ant.d, Ant.g to Ant.i). A gate over
the limit appears once for each metal from the one where it crosses up to
TopMetal2, so ``markers`` counts report items and the ``gates_above`` figures count gates, each
at its worst ratio. The check also fails when the report is missing or unreadable, lacks the
deck's last rule Ant.i, or holds a marker without its ratio.

Results
-------

``scripts/antenna_strict.sh --samples`` writes four nets into ``build/checks/gds/`` and checks each
one. Each has a gate of 0.13 um2 with a Metal2 wire and one driver diffusion of 1 um2.

======================  ==============================  ==========  =======================
sample                  net                             kit deck    strict check
======================  ==============================  ==========  =======================
``antenna_m3_driver``   200 um of Metal2, driver        no marker   FAIL, worst ratio 312.7
                        joined through Metal3 only
``antenna_m1_driver``   200 um of Metal2, driver on     no marker   PASS, no marker
                        the gate's Metal1
``antenna_below_limit`` 123 um of Metal2, driver        no marker   PASS, no marker
                        joined through Metal3 only                  (about 194)
``antenna_above_limit`` 130 um of Metal2, driver        no marker   FAIL, worst ratio 205.0
                        joined through Metal3 only
======================  ==============================  ==========  =======================

On the bad sample the script printed::

    312.7 Ant.b_Metal2 antenna_sample polygon: (0.935,0;0.935,1;1.065,1;1.065,0)
    antenna_strict: FAIL markers=6 worst_ratio=312.7 gates_above_200=1 other_markers=0

The kit's deck, run unchanged on the first three files, reported no marker on any of them.

The check also failed as it should on a missing GDS, on an unreadable GDS (KLayout exited with
1), on a missing kit, on a time limit of 2 s, and on a copy of the kit's deck whose diode line
had been changed, where the edit found nothing (``strict deck: 'put('has_diode', 0)' found 0
times``). The report parser failed on a report cut short, on a report without Ant.i and on a
ratio that is not a number.

To size the run time we converted the placed partition (``build/rau_part/place.def``) to GDS
with the kit's cell and SRAM layouts. It has no signal wires, so it only shows the cost. The
check passed with no marker in 111 s with a peak of 0.69 GB.

Not done
--------

The check has not run on ``build/rau_top/final.gds``, which does not exist yet, so its run
time and memory on the routed top are not known. The strict reading may flag nets inside the partition too, wherever a wire reaches its
driver only through a higher metal, and each such marker has to be judged when the first report
exists.

On the routed top
-----------------

``antenna_strict_5`` (``top_final_4``): FAIL, 244 markers, 56 gates over 200 and 48 over 220,
worst ratio 4,474.5 on Metal4 and Metal5, all at x 1,520.3 um: the input gates of the partitions
just inside their east edge, whose gate area the partition's abstract does not carry, so that the
top's flow and ``signoff``'s antenna check see no gate there. 1,535 s, 2.96 GB.

The top's global-route stage now puts an ``sg13g2_antennanp`` beside each partition input pin,
just outside the partition, before the first global route, and legalizes (``flow/groute.tcl``,
as the kit's notes advise): 732 diodes, 183 inputs of each of the four partitions, at most
14.8 um from where they were put. The gates that the partitions drive are the top's own, whose
area the top's antenna repair sees; the strict check found no marker there (other_markers=0), so
they get no diode of this kind.

On the rebuilt top
------------------

``antenna_strict_7`` (``top_final_13``, 2026-12-27, run beside the top's record run): FAIL, 40
markers, 8 gates over 200 and 2 over 220, in 1,554 s with a peak of 2.96 GB. The worst, 241.6 on
Metal4, is one gate inside egress buffer 1 at (426.0, 4,437.7) um, about 40 um below the macro's
address pins (``A_ADDR[2]``, ``A_ADDR[3]``, ``A_BIST_ADDR[2]`` and ``A_BIST_ADDR[3]`` lie within
1 um of that x). The macro's LEF gives its pins a gate area, so the top's repair and ``signoff``'s
antenna check judge those nets and pass them, while this deck's reading adds the Metal4 of the
net that reaches its driver only through a higher metal. Which of the four nets it is was not
traced. The other markers read 203.2 at most (4 inside the partitions at x 1,244.3 um, 2 at the
top on Metal3). A diode at the macro pin of the failing net, by a scripted ECO on the routed top,
is the fix; it was not made.

Diodes at the address pins of egress buffer 1
---------------------------------------------

The last ECO's func session of ``top_final_14`` put an ``sg13g2_antennanp`` beside each of the
three address pins under the worst marker (``A_ADDR[2]``, ``A_ADDR[3]`` and ``A_BIST_ADDR[3]`` of
``u_datapath.u_egress.u_buffer1.u_macro``, listed in ``ECO_LAST_DIODE_PINS``). ``antenna_strict_8``
on that GDS (2026-12-28, beside the top's record run) read exactly what ``antenna_strict_7`` read:
FAIL, 40 markers, 8 gates over 200 and 2 over 220, worst 241.6 at the same gate (Metal2 64.4,
Metal3 136.6, Metal4 39.6 times the gate area of 0.073 um²).

The routed database shows why the diodes changed nothing. The macro's pins are on Metal2 only.
The net of ``A_ADDR[2]`` leaves the pin on Metal2, climbs through Metal3 and 5.9 um of Metal4 to
Metal5, and only on Metal5 reaches its driver (``hold14793``, 5 um away) and the new diode
(placed 14 um east of the pin, where the row had room): both join the pin through Metal5, so the
strict deck counts the pin's Metal2 to Metal4 without a diffusion, as before. The Metal2 and
Metal3 that it counts, about 201.9 times the gate area, lie mostly inside the macro, between the
pin and the gate 39 um below it, so any Metal4 on the pin's side of the join takes the gate over
220. The three diodes stay in the layout and do no harm.

The gate was then traced in the kit's own layout of the macro (``RM_IHPSG13_1P_512x64_c2_bm_bist``,
KLayout's netlist extraction on GatPoly, Cont, Metal1 to Metal4 and their vias, probing the poly
at the marker's centre in the macro's coordinates, 395.81, 39.17 um, after undoing the macro's MX
placement): both gates over 220 (y 4,436.4 and 4,438.4 um) are on the net of ``A_BIST_ADDR[4]``,
whose pin lies 2.45 um east of them at x 428.5 um, with 12.0 um² of Metal2 inside the macro. Its
top net (``net9792``, driven by ``place9792``, an sg13g2_buf_8, and shared with egress buffer 0's
``A_BIST_ADDR[4]``) got no diode: the three listed pins were the wrong ones. The next layout's
last ECO should list ``A_BIST_ADDR[4]`` of egress buffer 1, and its diode must still join on Metal2
or Metal3.

A diode helps only where it joins the pin on Metal2 or Metal3, next to the pin, before the route
climbs. That needs the diode on the row just outside the pin and a route that keeps to Metal3
there, which the ECO cannot ask of the router; it was not tried. The row ``antenna_strict``
stays pending with these figures.

A trial on a copy of the routed top (``antenna_diode_trial_1``, 2026-12-28) put one diode by
``diode_beside`` on egress buffer 1's ``A_BIST_ADDR[4]`` in ``build/rau_top/eco_last.odb`` and routed
it with the ECO's own steps (0 markers, 0 antenna nets, about 17 minutes). The legalizer found a
site 24 um above the pin, and the router joined the diode through a vertical Metal4 wire from
the pin's Metal3 stub: pin on Metal2, Metal3 to x 428.64, Metal4 up to the diode's row, and down
to its Metal1. By the strict deck's counting a layer counts nothing once a diffusion has joined
through the layers up to it, so this gate would keep its Metal2 and Metal3 (201.9 times its area,
over 200 but within the 220 that may stand) and lose the Metal4 (39.6). The deck then confirmed it: the trial database
was taken through the final and GDS stages in a scratch folder (``flow/final.tcl`` and
``flow/gds.sh`` with the flow's settings), and ``antenna_strict_9`` on that GDS passed: 30
markers, 6 gates over 200 and none over 220, worst 203.2 (the two Metal3 readings at x 880.9 um
that were there before), in about 24 minutes. The signed-off layout ``top_final_14`` does not have
this diode; ``ECO_LAST_DIODE_PINS`` now lists ``A_BIST_ADDR[4]`` alone, so the next build of the top
carries it.


At the deck's limit
-------------------

The check let a gate stand up to a ratio of 220 against the deck's 200, with no physical reason
written for it, and ``antenna_strict_9`` passed with 6 gates over 200. It now judges every gate
at 200 (``7074ecb``). The samples were changed with it: 123 um of Metal2 (about 194) passes with
no marker and 130 um fails at 205.0 (``antenna_samples_2``), where the old sample of 135 um (212.7)
had passed under the allowance.

The build of ``make_signoff_10`` was then read at its antenna stage, before the last ECO, with
the scratch GDS files written from the stage databases by ``flow/gds.sh``:

=====================  =========================================  ====================================
Run                    GDS                                        Result at 200
=====================  =========================================  ====================================
``antenna_strict_12``  partition antenna stage alone              PASS, no marker (873 s)
``antenna_strict_11``  top antenna stage, partitions empty        FAIL, 185 gates; the top's loads of
                                                                  partition outputs, whose drivers are
                                                                  missing here, so not a reading of
                                                                  the layout
``antenna_strict_13``  top antenna stage with the partition's     FAIL, 2 gates at 203.1 on Metal3
                       antenna-stage GDS merged
=====================  =========================================  ====================================

``antenna_strict_13`` is the present layout before the repair. Both gates are the input of
``hold14541`` (``sg13g2_dlygate4sd3_1``, net ``net9321``, at 880.9, 4,462.4 um), a hold delay cell
whose net reaches its driver only through Metal4. No gate of egress buffer 1 is over 200 in this
routing. The allowance of 220 would have passed this layout.

The last ECO's diode now goes on the free site nearest to its pin, found from the gaps between
the placed cells of each row within 40 um, where ``diode_beside`` put it at the macro's edge and
left the rest to the legalizer (24 um away in ``antenna_diode_trial_1``). On a copy of the top's
antenna stage (``diode_trial_2``) the diode for egress buffer 1's ``A_BIST_ADDR[4]`` stood 17.5 um
from the pin, and the route joined it below Metal4: Metal2 from the pin, Metal3 to x 441.12, then
Via2 and Via1 down to the diode. The pin list is now a file a level (``flow/diode_pins_rau_top.txt``,
hashed by the last ECO's stamp) and holds that pin and ``hold14541/A``. The last ECO of
``make_signoff_10`` put the two diodes 17.49 and 6.61 um from their pins.

The cleaned routing before the last ECO, with the partition's final GDS merged
(``antenna_strict_14``), read 8 gates over 200: 241.6 at egress buffer 1's ``A_BIST_ADDR[4]`` (the
ECO rounds had rerouted ``net9792`` since the antenna stage), 203.1 at ``hold14541/A`` and 203.2 at
``A_DIN[47]`` of window macros 2 and 3 inside the partition. On ``top_final_15``, whose last ECO
carries the two diodes, the check in ``make_signoff_10`` (``antenna_strict_16``) reads:

    antenna_strict: FAIL markers=20 worst_ratio=203.2 gates_above_200=4 other_markers=0

The four entries are the two polygons of each ``A_DIN[47]`` gate; the top's two gates are under
the limit. The partition's GDS alone fails the same way (``antenna_strict_15``). ``net133`` runs
from ``pair_buffer133`` (x 639 um) along the shared channel to both macros and reaches its driver
only through Metal4. The partition's list (``flow/diode_pins_rau_part.txt``) now names both pins.
A trial on a copy of the partition's cleaned routing (``diode_trial_3``) put the diodes 9.9 and
13.7 um from the pins and joined both on Metal2, with 0 markers. The site search was also kept
inside its window (``38b4e28``); the top's two diodes take the same sites with it.

Built with the partition's diodes (``make_signoff_11``)
-------------------------------------------------------

``make signoff`` on the kept build at ``4793890`` (2026-12-29) reran the partition from its last
ECO, whose stamp the new pin list changed, and the top from its last ECO. The partition's last
ECO put ``eco_last_diode_0`` at (1,243.20, 737.10) um, 13.65 um from ``A_DIN[47]`` of window
macro 2, and ``eco_last_diode_1`` at (1,241.76, 816.48) um, 9.87 um from that of window macro 3,
and routed ``net133`` with 0 markers and no net over the antenna ratio (``part_final_11``). The
top's last ECO put its two diodes on the same sites as in ``top_final_15`` (``top_final_16``).

=====================  =========================================  ====================================
Run                    GDS                                        Result at 200
=====================  =========================================  ====================================
``antenna_strict_17``  ``part_final_11`` alone                    PASS, no marker (521 s)
``antenna_strict_18``  ``top_final_16`` with ``part_final_11``    PASS, no marker (1,424 s)
=====================  =========================================  ====================================

``antenna_strict_18`` ran as a step of ``make_signoff_11`` and printed::

    antenna_strict: PASS markers=0 worst_ratio=0.0 gates_above_200=0 other_markers=0

No gate of either level is over the deck's limit of 200 without the diode credit, and the row
``antenna_strict`` is out of signoff/pending.

The scratch script of ``diode_trial_3`` is kept as ``scripts/trials/diode_trial.tcl``, outside the
build and CI; it reads the diode procedures from ``flow/eco_last.tcl`` and runs at ``38b4e28`` and
later. On a copy of the partition's cleaned routing (``diode_trial_4``, 22 min) it put both
diodes on the sites that ``part_final_11`` has and routed ``net133`` with 0 markers; without
``TRIAL_PINS`` it stops with an error.
