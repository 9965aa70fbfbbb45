Scan chains
===========

Flops are replaced by scan flops before the power grid, by an odb script
(``flow/scan.tcl``): each flop is rebuilt as its scan twin with the same name,
connections and SE on ``scan_en``. Flops whose clock traces back to ``tck``
stay plain, which keeps the TAP and the scan clock ring out of the chains (72
flops at the top). After global placement ``flow/stitch.tcl`` orders the flops
of each shift clock along a serpentine over 40 um bands, cuts the order into
equal runs, one for each pair of free scan ports, and moves a synchronizer's
first stage away from a chain's end. The lists are in ``chains.txt``.

=========  ======  =====  ====================
level      chains  flops  lengths
=========  ======  =====  ====================
rau_part   4       3,948  987 each (HOLES = 9)
rau_top    6       4,236  706 each
=========  ======  =====  ====================

The top's six chains miss the rule that every chain of the block lies within
10% of the longest, which is a partition chain of 987 flops: a top chain would
need 889 to 987 flops. Four chains give 1,059 flops each, and then every chain
of the block lies between 987 and 1,059, within 7% of the longest. Five chains
(847) would be too short. ``TOP_CHAINS`` = 4 meets the rule at HOLES = 9.

At HOLES = 8 (945 flops a partition chain) no top chain count met it: five
chains gave 847, 4 short of the bound, and four gave 1,059.
