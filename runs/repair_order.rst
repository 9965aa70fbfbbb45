Setup repair and legalization
=============================

The first placement runs repaired setup on the global placement and legalized
afterwards. On the flat netlist (``part_place_3``) the worst path, from
``u_holes.fragment_last[7]`` to ``u_realign.context_index[1]``, ended at
-0.901 ns, and 2.6 ns of it was a row of 23 ``rebuffer*`` cells that
``repair_timing`` had strung on one net::

    5.649 v count_duplicate_..._nand3_1_C/Y (sg13g2_nand3_1)
    5.844 v rebuffer12589/X (sg13g2_buf_1)
    ...
    8.172 v rebuffer12567/X (sg13g2_buf_1)

Two experiments on the same database did not help. Repair without buffering
(``-skip_buffering``) ended at -1.15 ns, and removing the 24 chained rebuffers
and repairing again without buffering ended at -0.85 ns. Repair alone reached
-0.63 ns before legalization, so legalizing afterwards cost about 0.27 ns.

The stage now legalizes first, repairs setup on legal positions, repairs slew
and capacitance once more, and legalizes what changed. A comparison on the
same inputs (the database and constraints of ``part_place_5``):

=====================================  ========  ========
order                                  WNS (ns)  TNS (ns)
=====================================  ========  ========
repair, then legalize                  -0.068    -0.243
legalize, repair, legalize             +0.081     0.000
=====================================  ========  ========

Most of the step from -0.9 ns to about 0 came from the RTL. Between
``part_place_3`` and ``part_place_4`` the hole loop was restructured; its
deepest cone went from 41 to under 35 levels, and the worst path left the loop.
