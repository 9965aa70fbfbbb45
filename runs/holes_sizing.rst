HOLES sizing
============

The partition was synthesized with 6, 8, 10 and 12 hole descriptors per
context, and then with 9. Each trial builds from a copy of ``rtl/rau_pkg.sv``
in its own build folder (``make holes-sizing``, or ``make synth HOLES=9``), so
the committed package is never edited. The count is the size check's logic cell count, buffers and ties aside, with the
flow's synthesis script (flat mapping, delay-oriented ABC, slow corner).

========  ===========  =====  ==========================
HOLES     logic cells  flops  cell area (um2, synthesis)
========  ===========  =====  ==========================
6         14,054       3,438  264,438
8         15,319       3,778  289,990
9         15,941       3,948  302,309
10        16,580       4,118  314,139
12        17,787       4,458  339,579
========  ===========  =====  ==========================

Each descriptor adds about 630 cells and 170 flops per partition.
HOLES = 9, which the allowed range includes, lies nearest the planned 16,000
cells (59 below); of the even values, HOLES = 10 (580 above) is nearer than
HOLES = 8 (681 below). The RTL was still changing while the trials ran: the
same script gave 16,160 cells at HOLES = 8 an hour earlier. The package now
holds HOLES = 9.

At HOLES = 9 the partition's outline grows to 1381.4 x 986.6 um and its placed
slow-corner WNS is +0.103 ns (``part_place_7`` in ``runs.csv``), against
+0.089 ns at HOLES = 8 (``part_place_6``).
