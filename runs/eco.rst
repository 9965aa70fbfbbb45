Timing ECO on the routed levels
===============================

The stage ``eco`` (``flow/extract.tcl``, then ``flow/eco.tcl``) reads the routed database after
the antenna rounds, annotates the parasitics that ``extract.tcl`` wrote at the slow and fast
corners, repairs hold (with ``scan_en`` free) and setup without removing buffers, legalizes,
destroys the wires of every net on a new, moved or resized cell, and routes them again
incrementally. Since this pass it then repeats the antenna rounds of the antenna stage, since a
rerouted net can break the rule again (the top's first ECO left 17 such nets).

A ``repair_design`` on the extracted wires, ahead of the timing repair, was tried for the slew
and capacitance misses of the first sign-off. On the top (``top_eco_3``) it split fanout nets
with ``sg13g2_buf_1`` cells that then drove up to 392 fF with a 2.5 ns slew, on the path from
``cfg_timeout[6]`` into ``u_datapath.u_timeouts.age``; the setup repair after it could not undo
them (RSZ-0062, buffers are kept in this stage), and the final slow-corner setup fell from
-0.259 ns (extracted, before the ECO) to -3.790 ns. The call was taken out again; the slew and
capacitance misses stay listed in signoff/pending.

On the partition, whose ECO ran for the first time in this pass, setup repair stopped with
RSZ-0074 (no buffer tree could be built from the global routes of a net that the antenna rounds
had changed). There the ECO's setup repair sizes and swaps cells only (``ECO_SETUP_ARGS``
``-skip_buffering``); the top's keeps buffering.

The partition's ECO then ran (``part_eco_1``): 17 hold cells, 376 nets routed again, and its route
ended with 4 markers that 20 further iterations did not clear; its antenna rounds were still
routing after 40 minutes when they were stopped. The partition is therefore built with
``ECO_REPAIR`` 0 again: its final database is the antenna stage's, with setup -0.443 ns and hold
-0.059 ns extracted (sign-off figures in runs/runs.csv).
