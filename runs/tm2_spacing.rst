TopMetal2 spacing beside wide lines
===================================

The kit's rule TM2.bR asks for 5 um between TopMetal2 lines where at least one line is wider
than 5 um and the two run side by side for more than 50 um. It is a recommended rule, and the
top's 10 um VDD and VSS straps are exactly such lines, so we measure it ourselves with
``scripts/tm2_spacing.sh``. The script reads TopMetal2 (134/0 in the kit's layer map) of the
named GDS, by default ``build/rau_top/final.gds``, and prints one line such as
``tm2_spacing: FAIL violations=1 wide_lines=2``.

How the rule is read
--------------------

TopMetal2 of the top cell is flattened and merged. The wide parts are what remains after an
opening by 2.5 um, so a line of exactly 5 um is not wide. Each wide part is then checked against
all TopMetal2 with projection metrics. A pair of facing edges closer than 5 um is a violation
when its projection is at least 50.001 um, the kit's own bound for "more than 50 um". The run is
measured along the wide part, so a line that is wide for 30 um of a 70 um run beside a narrow
line passes, as in the kit's deck. Notches inside one merged shape count like spaces. The kit
skips inductor regions, which the design does not have, so we skip nothing. A gap between two
wide lines is found from both sides and counted once.

The check runs without shielding. The outer edges of a wide part lie on edges of TopMetal2
itself, and with shielding that edge hides the neighbour, so two wide lines side by side are
never reported. The kit's deck has this fault (see below).

Results
-------

``scripts/tm2_spacing.sh --samples`` writes three sample files of two 10 um lines into
``build/checks/gds/`` and checks each one.

=================  ==================================  =================================================
sample             lines                               printed
=================  ==================================  =================================================
``tm2_close``      4 um apart, side by side for 60 um  ``tm2_spacing: FAIL violations=1 wide_lines=2``
``tm2_apart``      6 um apart, side by side for 60 um  ``tm2_spacing: PASS violations=0 wide_lines=2``
``tm2_short``      4 um apart, side by side for 40 um  ``tm2_spacing: PASS violations=0 wide_lines=2``
=================  ==================================  =================================================

The bad sample also printed the place of the gap::

    space 4.000 um over 60.00 um at (12.00, 30.00)

A file of 15 small cases agreed with the reading above. Six cases failed: two wide lines, a wide
and a narrow line, a notch between two wide arms, a line wide for only part of a 70 um run
beside a wide line, two lines of 5.1 um, and a run of 50.01 um. Nine cases passed: two wide
lines 6 um apart, a run of 40 um, two narrow lines, two 5 um lines, a run of exactly 50 um,
lines that face each other only across a corner, a wide line with a narrow stub, narrow fingers
off a wide bus, and a line wide for 30 um of a 70 um run beside a narrow line.

The final GDS does not exist yet. We converted the placed top (``build/rau_top/place.def``)
to GDS with KLayout's LEF/DEF reader and the kit's layer map, which carries the grid as
``pdn.tcl`` built it. The check found 42 TopMetal2 shapes, all wider than 5 um, and passed. With
one extra 10 um strap drawn 4 um beside the fourth strap it failed with ``violations=1``, a gap
of 4 um over 4,630.5 um.

The script also fails, with the reason on the line before the summary, on a missing file, an
unreadable file, several top cells without ``--top``, and a top cell without any TopMetal2. The
partition's grid stops at TopMetal1, so a GDS whose top cell is ``rau_part`` may have no
TopMetal2 and then passes with ``wide_lines=0``.

The kit's deck
--------------

TM2.bR is in ``beol/5_25_topmetal2.drc`` of the kit's main deck. It runs only with the
recommended rules on (the default) and not in precheck mode, and the reduced deck
``sg13g2_maximal.drc`` does not have it. The kit's deck takes the wide parts with the same
opening and calls ``sep`` from all TopMetal2 to them with ``projection_limits(50.001 um, nil)``,
with the default shielding. We ran those lines alone on our samples. They reported nothing on
``tm2_close`` and on the placed top with the extra strap, and found two of the six bad cases,
the wide line beside a narrow one and the line that is wide for part of its run. With
``transparent`` added they found all six. The kit's deck therefore does not catch two wide
straps too close, which is the case that matters for the top's grid.

Not done
--------

The check has not run on ``build/rau_top/final.gds`` or ``build/rau_part/final.gds``, which
do not exist yet. Filler on 134/22 is not part of the check, as in the kit's rule.
