Placed timing of both levels
============================

Slow corner (``slow_1p08V_125C``), ideal clocks, 5% derates early and late, 250 ps setup
uncertainty, scan flops and clock gates in, functional SDC of each level. Figures from
``part_place_7`` (partition, HOLES = 9) and ``top_place_6`` (top, four top scan chains), inputs
of commit 0612d82. The top reads the partition through the estimated view of the
"Partition view for the top" record.

=========  ========  ======  ==========  ============  =============
level      WNS (ns)  TNS     hold (ns)   placed cells  utilization
=========  ========  ======  ==========  ============  =============
rau_part   +0.103    0       -0.532      23,144        54.7%
rau_top    +0.343    0       -0.600      28,628        30.2%
=========  ========  ======  ==========  ============  =============

The partition's worst path runs from the hole table's fresh-list flag through the hole update
and verdict into the context sum, 28 logic cells and 15 buffers deep:

.. code-block:: text

   Startpoint: u_holes.fresh$_DFF_PN0_
   Endpoint: u_context.context_sum[88]$_DFFE_PN0P_
                                        7.809   data arrival time
                                        0.103   slack (MET)

The top's worst path runs from the merge's active-port register into the egress buffer's low
word (``u_datapath.u_merge.active_port[1]`` to ``u_datapath.u_egress.low_word[37]``, +0.343 ns).

The partition's path is the one to watch after the clock tree and routing, since the target of -0.43 ns was met
with only 0.1 ns to spare. The reset recovery paths from ``rst_n`` close with 0.86 ns.

Hold is not repaired before the clock tree, so the negative hold figures are expected here and
say nothing yet about the hold-buffer budget.
