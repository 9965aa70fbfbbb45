Top sign-off trial on the placed partition's views
==================================================

The top was taken through detailed routing, antenna repair, fill and extraction on the views of
the placed partition (``top_droute_1``, ``top_antenna_1``), since the routed partition was not
ready. ``signoff`` then ran on that database with a scratch copy of the top's configuration
whose partition views point at those estimates (the typical view is the slow one), with
``--only timing,placement,grid,routing,antenna,structure,crossings`` and its own output folder.
The figures are estimates for every path that touches a partition, and the run decides nothing
about sign-off. It was made to find the misses that do not depend on the partition.

What passed: placement, grid, routing (no marker, no open or short), antenna, parasitics,
corners, constrained and exceptions. The verdict was SIGNOFF FAIL, with structure, crossings,
slack, clocks, electrical and sdc failing; the sdc failure (the partitions derated by 5% with a
typical view only) comes from the scratch configuration, which gave the slow view as the
typical one.

What failed, and the action taken or open:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Action
   * - structure
     - 18 unread inputs: ``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hburst``, ``ahb_hprot``
       and ``ahb_hwdata[31:24]``
     - listed under ``[[allow]]`` with the reason (word transfers only, no writable bits 31 to
       24)
   * - crossings
     - the ``[[crossing]]`` entries named the RTL's hierarchy (``u_control.u_ahb.request``),
       but the flat netlist names the registers after the nets they drive
       (``u_control.request``), so six entries matched nothing; the partitions' fail bits into
       the TAP were not listed
     - entries renamed to the netlist's names, partition fail bits added to the qualified entry;
       not run again yet
   * - slack
     - func setup -0.657 ns from ``cfg_timeout`` to the age counters (67 endpoints); shift and
       capture hold -3.65 ns over 1,077 endpoints, worst ``u_control.start_level`` into the
       BIST start synchronizer and ``rx3_key`` into ``u_part3``; typical and fast hold misses at
       the partitions' scan ports
     - open: the flow repairs hold with the functional constraints only, so the test modes get
       no hold repair; listed in signoff/pending
   * - electrical
     - slew 0.713 ns at ``u_buffer1``'s ``A_DIN[28]`` (limit 0.595 ns), 20 pins over 300 fF
       (worst 377 fF), ``bist_hold`` fanout 9 of 8
     - open, listed in signoff/pending
   * - clocks
     - shift and capture: port registers on ``scan_clk4`` spread 2.94 ns from their mean
       (limit 1.5 ns, 72 of 396, worst ``ahb_hrdata[27]``); clock slew 171 ps at one register
       at the typical corner (limit 150 ps)
     - open, listed in signoff/pending; the top's scan clock branches are not balanced against
       the core tree
