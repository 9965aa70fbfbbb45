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

==========================================  ===========  ====================  =========
Database                                    Mean (ns)    Port registers (ns)   Over 0.5
==========================================  ===========  ====================  =========
antenna stage, before any move              4.953        5.503 to 5.910        317
one pass, as in ``top_final_4``             4.950        4.761 to 6.341        124
two-pass version, after pass 1 (62 leaves)  5.025        4.387 to 6.461        228
two-pass version, after pass 2              5.008        4.520 to 6.363        181
==========================================  ===========  ====================  =========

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
