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
rau_part   4       3,778  944, 945, 944, 945
rau_top    6       4,236  706 each
=========  ======  =====  ====================

The top's chains miss the rule that every chain of the block lies within 10% of
the longest, which is a partition chain of 945 flops: its chains would need
851 to 945 flops each. No chain count meets it with 4,236 top flops. Five
chains give 847 or 848 flops, 4 short of the bound, and four chains give 1,059.
Five is the nearest value for ``TOP_CHAINS``. It meets the rule once the top
has 19 more scan flops (851 a chain), or the partition 14 fewer (941 a chain).
