HOLES sizing
============

The partition was synthesized with each allowed number of hole descriptors per
context. Each trial builds from a copy of ``rtl/rau_pkg.sv`` in its own build
folder (``make holes-sizing``), so the committed package is never edited. The
count is the size check's logic cell count, buffers and ties aside, with the
flow's synthesis script (flat mapping, delay-oriented ABC, slow corner).

========  ===========  =====  ==========================
HOLES     logic cells  flops  cell area (um2, synthesis)
========  ===========  =====  ==========================
6         14,054       3,438  264,438
8         15,319       3,778  289,990
10        16,580       4,118  314,139
12        17,787       4,458  339,579
========  ===========  =====  ==========================

Each pair of descriptors adds about 630 cells and 170 flops per partition.
HOLES = 10 lies nearest the planned 16,000 cells (580 above), and HOLES = 8
is 681 below it, so the rule of the plan picks 10. The margin between the two
is small, and the RTL was still changing while the trials ran: the same
script gave 16,160 cells at HOLES = 8 an hour earlier, when 8 was the nearer
value. The partition outline and the placed figures in ``runs.csv`` are for
HOLES = 8, which is what the package holds now. HOLES = 10 would add about
24,000 um2 of synthesized cells and 340 scan flops, and the outline derivation
would grow the core by about 61,000 um2 (5%) to keep 56%.

Not checked here: timing with HOLES = 10. The hole compare and update loop
widens with every descriptor.
