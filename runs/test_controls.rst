Test control nets
=================

The functional SDC holds ``scan_en`` and ``test_mode`` at 0. ``repair_design``
leaves nets under case analysis alone, so after scan replacement the
``scan_en`` net drove the SE pin of all 3,778 scan flops and the partition's
clock gates from the port buffer alone (``part_place_4``)::

    Pin                                    Limit    Slew   Slack
    u_holes.g_store[6].copy_first[29]$_DFF_P_/SCE    2.51   99.51  -97.00 (VIOLATED)
    scan_en                                 2.51   73.96  -71.45 (VIOLATED)

At the top the same happened to ``test_mode`` on the reset bypass and clock
mux selects (3.5 ns against 2.51 ns).

A first fix freed ``scan_en`` for the whole stage, with an input delay on the
core clock (``part_place_5``). That also changed what the placed report times:
the shift paths into SCD then counted as functional paths at 8.53 ns, while
only shift mode times them, at 50 ns.

The stage now frees both controls only around ``repair_design``, before and
after setup repair, and holds them at 0 again for timing. The partition and the
top then have no slew, capacitance or fanout violation at placement
(``part_place_6``, ``top_place_3``).
