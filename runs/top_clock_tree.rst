Top clock tree
==============

The first clock trees of the top were built on the placed partition's views (trial runs on
the views from the placed partition, before the partition was routed). Each is a row of the runs
table.

``top_cts_1``: the tree builder left the net from each partition's clock mux to the partition's
``clk`` pin unbuffered, since it has a single sink. The placer had put the four muxes near the
clock port, so the net to ``u_part3/clk`` ran about 2 mm: 2.8 ns in the mux and 5.5 ns of wire.
The latency balancing then chained 137 delay buffers (``sg13g2_buf_16``) onto every other
branch to match, and the core registers' latency spread from 4.9 to 13.6 ns. Hold repair ran
out of buffers at 2,982 (RSZ-0060) with -2.38 ns left on ``u_part3/tmo_ctx[0]``.

``top_cts_2``: the placement stage now moves each partition's clock mux to its partition's
clock pin before legalization, so the tree carries the distance. Latency fell to 2.5 to 7.9 ns,
setup was met (+0.076 ns) and hold stood at -0.248 ns with 3.4% of the cell area in hold
buffers. The balancing still inserted delay-buffer chains, and their nets were the most
frequent in the global route's overflow over partition 0 (154 overflowed edges on Metal2).

The top's tree is therefore built without delay-buffer chains (``-delay_buffer_derate 0``),
and with ``-repair_clock_nets`` for long single-sink clock nets. The partitions' insertion delay
is then met by the data paths at the partition boundary: hold repair delays the top's
launches into the partitions, and the partition's output budget leaves room for its later
launch.

``top_cts_3``: even with the derate at zero the builder inserted 54 delay buffers, so the
setting does not reach this balancing. The global route of that tree still overflowed: 198 edges in the
router's total, 1,009 vertical entries of its congestion report over partition 0. Its nets were the core clock's branch nets: a level-7
buffer had been legalized into the channel under partition 0, 1,300 um south of its sinks in the
macro strip, so its net could only run straight across the partition. The channels between the
partitions and under the macro strip are now hard placement blockages at the top, and the
egress macros' shared channel is 60 um. With that, ``top_groute_1`` ended without overflow:
+0.159 ns setup, +0.045 ns hold, 6.8% of the cell area in hold buffers, the core registers'
latency about 2.1 ns and the partitions' clock pins at about 1.65 ns.

SRAM clocks
-----------

After the tree, the worst path was the egress buffer's read: its clock came through the macro
tree that the builder shares with the partitions and delays to their insertion delay. On the
60 um channel floorplan that tree had 22 delay buffers, the macro's clock came 1.6 ns after the
clock of the flop that captures its read data, and with the macro's 6.9 ns clock-to-output at
the slow corner the path missed by 0.606 ns; on the 80 um floorplan (``top_cts_6``) by
0.258 ns. ``flow/macro_clocks.tcl`` now
runs after the test clocks: each SRAM's A_CLK and A_BIST_CLK move to the register tree's net,
within 500 um (``MACRO_CLOCK_REACH``) and with room under the fanout limit of 8, whose arrival is
nearest to the earliest arrival at the registers behind its read data. On the 80 um channel
floorplan:

.. code-block:: text

   completion queue  A_CLK 5.311 -> 4.633 ns, read registers from 4.600 ns, 286 um away
   egress buffer 0   A_CLK 5.418 -> 5.295 ns, read registers from 5.045 ns, 483 um away
   egress buffer 1   A_CLK 5.411 -> 5.426 ns, read registers from 4.798 ns, 358 um away

The egress read path went from -0.258 ns to -0.087 ns at the tree stage; the global route's
repair met it (``top_groute_6``, +0.106 ns). The register tree itself still spreads from about
4.6 to 6 ns near the egress buffers, and no net of it within 500 um arrives as early as the
capture flops of buffer 1.

Port registers
--------------

Sign-off's port skew (``top_signoff_2``) found the func and bist port registers on ``clk`` up to
1.083 ns from their mean at the slow corner (71 of 324, limit 0.5 ns). At the placement estimate
of the tree stage the 317 port registers that ``flow/macro_clocks.tcl`` finds (the first register
behind each data input and the last ahead of each output, scan and test ports aside) spread from
4.56 to 5.80 ns, mean 4.96 ns. The late ones lie in the north margin beside the egress buffers:
the builder fed their leaves from level-7 buffers that legalization had put in the east strip,
up to 1.5 mm to the south (``clkbuf_7_87_0_core_clk_regs`` at (1534, 3026) um for the leaf at
(772, 4545) um), through chains of six wire buffers.

The script now moves, after the SRAM clocks, each leaf whose port registers lie further than
``PORT_CLOCK_BAND`` (0.25 ns) from the mean: the leaf, or a buffer of the chain that drives it
alone, goes over to the register tree's net within ``PORT_CLOCK_REACH`` (600 um), with room under
the fanout limit of 8, that brings the leaf nearest the mean. Only nets of the register tree
below ``core_clk_regs`` are candidates, and the script stops if the tree's sink count changes: a
first version also took the AHB clock's tree nets, moved an egress register to ``hclk``, and the
global route then read -1.51 ns on a bus crossing (``top_groute_7``, stopped at detailed route). On
the tree of ``top_cts_8`` four passes moved 66 leaves and left the port registers within
0.220 ns of their mean (5.134 ns) at the placement estimate.

On the routed database
----------------------

Sign-off's port registers are held to the mean clock arrival at all of the clock's registers
(``signoff help timing``: 'registers on port paths within ... of the mean'), not to their own
mean. On ``top_final_3`` the tree-stage balancing had left them at 5.5 to 5.8 ns against that
mean of 4.953 ns: 0.675 ns at the slow corner, 188 of 324 over (``top_s5_check``).

``flow/port_clocks.tcl`` runs on the routed top before the scan-test hold sessions: with the
extracted parasitics at the slow corner it aims each port register's leaf at
``mean_clock_arrival clk`` less ``PORT_CLOCK_LEAD`` (0.1 ns), moves it as the tree stage does, in
one pass, and routes the nets it changed. A moved leaf's new wire is not in the parasitics: in a
trial on ``top_final_3`` the arrival read after a move was up to 0.6 ns earlier than predicted,
and three further passes moved 105 more leaves on such readings. ``top_port_clocks_1``: 84 leaves
moved, 8 buffers removed, 48 nets routed, 0 markers.

Sign-off on ``top_final_4`` (``top_s5_check2``): 1.078 ns at the slow corner, 35 of 324 over,
worst ``eg_tdata[19]`` at 6.013 ns; 0.648 ns at the typical corner, 7 over. Fewer registers miss,
but the worst is no better: the new wires were longer than 0.3 ns a mm predicted. The moves also
put the BIST capture flops of egress buffer 1 on a leaf at 4.33 ns while that SRAM's clock stays
at 6.33 ns, and its read into them misses setup by 0.935 ns. Next: keep the leaves that capture
an SRAM's read data where they are, or move the SRAM's clock with them, and measure the moved
leaves after routing before a second pass.

Setup-slack guard and a two-pass trial, top_port_clocks_trial_6 (2026-12-26, 81bc248+)
--------------------------------------------------------------------------------------

A move now keeps every register and macro on the moved leaf at ``SETUP_MARGIN`` of setup slack
or more on the side that it costs: moving a leaf earlier takes from the paths that its registers
capture, later from those that they launch. On ``top_final_4``'s antenna database
(``top_port_clocks_trial_6``) the leaf of egress buffer 1's read capture
(``clkbuf_leaf_20_core_clk_regs``, with ``mbist_egress1_q[17]``, ``[47]`` and ``[61]`` and egress
registers) now stays: its captured paths had 0.450 ns, against a move of 0.8 ns.

A two-pass version was tried on the same database: each pass read the arrivals on the extraction
of the database before it, a net took one moved leaf a pass, and the port registers of leaves
that stayed moved one by one. Measured the same way (port registers of ``core_clk_regs`` against
``mean_clock_arrival clk`` at the slow corner, on each pass's extraction):

==========================================  ===========  ====================  ==
The clock path of a moved leaf on the first pass's extraction (``clkbuf_leaf_50_core_clk_regs``,
moved onto ``clknet_7_66_0_core_clk_regs``) showed why: the moves hang long wires on the upper
nets of one branch (``clkbuf_3_4_0`` to ``clkbuf_7_66_0``), each of which then drives 0.13 to
0.19 pF and takes 0.16 to 0.21 ns, so the whole branch, and every leaf below it, moves later. A prediction that counts only the moved
leaf's own wire cannot see that; the one-pass version, which reads arrivals on the placement
estimate after each move, came out better and stays.

Where the late port registers are, top_final_8 (2026-12-26, 23ec81e)
--------------------------------------------------------------------

On ``top_final_8`` with its final parasitics at the slow corner (the flow's own STA session,
``top_port_clocks_trial_8``), the mean arrival of ``clk`` at the top's registers is 4.873 ns, as
sign-off read it. The registers' arrivals rise from south to north: 4.80 to 4.85 ns on average
below y 2,500 um, 5.15 at 3,000 to 3,500, 5.30 at 3,500 to 4,500 and 5.52 in the north margin.
The port registers over the limit are all of the egress output: ``eg_tdata`` (55),
``u_egress.u_slice.skid_data`` (52, first registers behind ``eg_tready``), ``eg_tuser``,
``eg_tkeep``, ``eg_tvalid`` and two egress pointers, at x 600 to 1,200 um in the north margin
beside the egress buffers. The clock reaches them up the east strip and then west along the
margin: ``clkbuf_4_9_0`` at (1529, 4464) um at 4.53 ns, three more levels between x 1,491 and
1,258 um at 0.28 to 0.31 ns each, then about 500 um of wire to the leaves at 5.99 to 6.08 ns
(``eg_tdata[19]`` through ``clkbuf_leaf_16``). The routed port-clock step moved most of them
onto nets within 600 um, but in the north margin every such net is as late.

Two versions of the routed step were tried on the antenna database of ``top_final_4`` and
measured after their own route and extraction, as above:

=============================================================  ==========  ===================  ========
Version                                                        Mean (ns)   Port registers (ns)  Over 0.5
=============================================================  ==========  ===================  ========
one pass, as in the flow (earlier measurement, table above)    4.950       4.761 to 6.341       124
A: arrivals and target on the placement estimate throughout    4.854       4.746 to 5.824       133
B: A, then an express buffer (sg13g2_buf_16) beside the        4.845       4.752 to 5.784       110
driver of an earlier net within 1,000 um for each group of up
to six leaves still more than 0.4 ns late
=============================================================  ==========  ===================  ========

Neither brings the egress output within 0.5 ns: the estimate read the clock's mean 0.38 ns
earlier than the extraction (4.502 against 4.883 ns) and not by the same amount everywhere, and
an express buffer driving 800 um of wire put its leaves 0.65 ns after its source net on the
estimate. Neither version went into the flow. The north half of the register tree is late as a
whole, so moving leaves at the routed stage can only trade registers; what is left to try is at
the tree stage: balance the register tree's sinks against each other with delay buffers (the
top's tree chains none, since its sinks included the partitions' clock pins, whose views carry
1.6 to 2.6 ns of insertion at the slow corner), or place the egress output slice by the egress pins on the east edge,
where the strip's leaves arrive at 5.1 to 5.3 ns.

Port registers on a subtree of their own
----------------------------------------

Runs ``top_cts_10`` and ``top_groute_9`` (2026-12-27, commit a8b31a9, from the placement of
``top_final_11``). On ``top_final_11`` sign-off still found the port registers on ``clk`` up to
1.014 ns from the mean at the slow corner (55 of 324 over) and 0.598 ns at the typical one
(``top_s10_check``). Of the 324, 317 are the egress output slice (``eg_tdata``, ``eg_tuser``,
``eg_tkeep``, ``u_slice.skid_data`` and a few egress pointers) at x 715 to 1,475 um and y 4,350 to
4,630 um. The other seven are scan-chain ends in the east strip. In the shared register tree the
slice hung on late leaves of the north half, and neither the leaf moves at the tree stage nor
those on the routed top could bring the whole slice to the mean.

The tree stage now puts those 317 registers on a net of their own, ``port_clk``, behind
``port_clock_root`` at their centre, before the tree is built. The builder gives them a tree of 62
buffers, four to five levels deep, whose leaves serve port registers only. It hangs the root on
its macro tree, though, behind the delay buffers that balance that tree and a wire of 1.7 mm. In
a trial with the root left there (``top_port_tree_1``), we took off the macro tree's delay buffers
one at a time until the slice met the mean at the slow corner. The slice then sat +0.03 ns from
the mean at the slow corner, +0.18 at the typical and +0.22 at the fast one, since the long wire
slows down less than the cells from slow to fast.

So the root is fed by a trunk of its own, up the east strip from the core clock mux and west to
the root, built like the tree's own repeated wires. It starts with an ``sg13g2_buf_8`` every
250 um (``PORT_CLOCK_SPACING``) and gains one buffer at a time on its longest span until the
slice's mean arrival is within 0.05 ns (``PORT_CLOCK_BAND``) of the clock's mean at the slow
corner. On ``top_cts_10`` that took 17 buffers over 2,234 um. The arrivals are read once the
builder's buffers are legalized. Before legalization the clock's mean read 0.66 ns later, and a
trunk tuned on those arrivals came out two buffers longer.

.. code-block:: text

   port clocks: 8 trunk buffers, 317 port registers -0.855 to -0.640 ns from the clock's mean 4.626 ns, on average -0.710
   port clocks: 17 trunk buffers, 317 port registers -0.143 to +0.072 ns from the clock's mean 4.685 ns, on average +0.002
   port clocks: repaired, 317 port registers -0.141 to +0.074 ns from the clock's mean 4.678 ns, on average +0.003

The leaf moves are gone from both stages. ``flow/port_clocks.tcl`` now only lists the routed
arrivals in ``reports/port_clocks.rpt`` and hands the antenna database on to the ECO.

The first version of this change (``top_cts_9`` and ``top_groute_8``, on the same day ahead of
a8b31a9) left the SRAM clocks as they were. Egress buffer 1's clock then went to a register-tree leaf fed through six wire buffers. It
came 0.6 ns after the buffer's read capture at the estimate and 1.5 ns after it at global route,
where the read missed by 1.0 ns at the slow corner with the routed partition views.
``flow/macro_clocks.tcl`` now also offers the nets of the port subtree, and it takes the latest
net that arrives no later than the read capture. Both egress buffers went to port-subtree leaves,
at 5.009 and 5.035 ns against captures from 5.471 and 5.368 ns. The macro tree that fed the SRAMs
and the root before its trunk then carried only the builder's dummy loads, and its 30 buffers are
removed as well. With the lighter load on the mux, the clock's mean at the tree stage went from
4.706 to 4.591 ns.

Port registers against the mean
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each figure is the furthest of the 324 registers from the mean arrival at all of ``clk``'s
registers, with the number over 0.5 ns in brackets. It was read with one corner loaded at a time,
with each register's arrival taken midway between early and late. The tree stage was read on the
placement estimate and global route on its own parasitics, both with the routed partition views.

==============================================  ===============  ===============  ===============
Database                                        Slow (ns)        Typical (ns)     Fast (ns)
==============================================  ===============  ===============  ===============
main build, tree stage                          0.575 (52)       0.578 (39)       0.432 (0)
main build, global route                        0.576 (78)       0.449 (0)        0.350 (0)
``top_final_11``, routed (``top_s10_check``)     1.014 (55)       0.598 (10)       0.363 (0)
``top_cts_10``                                  0.217 (0)        0.140 (0)        0.098 (0)
``top_groute_9``                                0.351 (0)        0.224 (0)        0.150 (0)
==============================================  ===============  ===============  ===============

On ``top_groute_9`` the 317 registers of the subtree lie from -0.175 to +0.039 ns at the slow
corner (-0.130 to +0.016 typical, -0.098 to +0.005 fast). The furthest are now the seven chain
ends on the register tree: ``u_timeouts.age[239]`` at +0.351 ns and ``u_collector`` and
``u_counters`` registers down to -0.308 ns. On ``top_final_11`` they were within 0.32 ns.

Timing and cells
~~~~~~~~~~~~~~~~

The stage summaries cover the slow and fast corners with the early abstract. The main build's tree
stage summary was written before its SRAM and port-leaf moves.

===============================  ==============  ==============  ==============  ==============
Figure                           main, tree      ``top_cts_10``  main, groute    ``top_groute_9``
===============================  ==============  ==============  ==============  ==============
setup WNS, stage summary (ns)    -0.258          -0.009          -0.468          -0.895
hold WNS, stage summary (ns)     +0.045          +0.042          -0.103          -0.209
setup WNS slow, views (ns)       -0.402          +0.041          -0.183          -0.671
hold WNS slow, views (ns)        -0.371          +0.129          -0.091          -0.032
setup WNS typical, views (ns)    +1.278          +1.218          +1.173          +1.174
hold WNS typical, views (ns)     -0.003          +0.019          -0.113          -0.083
setup WNS fast, views (ns)       +1.649          +1.614          +1.587          +1.588
hold WNS fast, views (ns)        -0.063          -0.039          -0.103          -0.161
cells                            31,179          31,340          32,342          32,681
clock tree cells                 1,296           1,391           1,300           1,393
hold buffers                     1,041           1,090           1,174           1,395
===============================  ==============  ==============  ==============  ==============

The slice now takes its clock about 0.4 ns earlier against the rest than before, and that has a
cost. On ``top_groute_9`` the worst setup path is the recovery of the core reset into the
slice's registers (``u_core_reset.stage2`` to ``eg_tdata[61]``/RESET_B). Its 8.4 ns path runs
through ``sg13g2_buf_1`` fanout buffers of the global route's repair, and it misses by 0.895 ns.
Hold repair at global route found 315 endpoints (139 on the main build) and left
``u_merge.in_data[1][46]`` to ``u_egress.din_low[46]`` at -0.209 ns. In shift mode the later core
tree gave the AHB tree a seventh delay cell, and after the test clocks the inputs of phase 4 hold
-0.738 ns at the tree stage (-0.148 on the main build), which is left to the ECO's scan-test hold
repair.

Not run: detailed route, the ECO rounds and sign-off on this tree, so the routed figures are
still those of ``top_final_11``.
