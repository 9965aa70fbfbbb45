Buffers at the partition's ports
================================

Cause
-----

The hand-off check ``handoff_4`` (``make handoff`` on ``part_final_8`` inside ``top_final_12``,
commit ``572f063``) compares the partition's hand-off Liberty, loaded at the top with the func
constraints, with the full netlist and its parasitics. The top's views agreed; the partition's
did not, at four inputs (limit 20 ps):

=============  ================================  ==========================================
Port           Difference                        What the routed partition has at the pin
=============  ================================  ==========================================
scan_in[2]     hold +104 ps slow, setup -77 ps   no cell at the pin; 1.33 mm of wire to the
               fast                              first load (``wire5884``, buf_8, x = 103.7 um
                                                 against the pin at x = 1,431.6 um); 0.3266 pF
                                                 on the view's pin
scan_in[0..1]  up to about 30 ps                 about 830 um of wire to the first loads
                                                 (0.154 and 0.162 pF)
rst_n          25 to 30 ps                       about 800 um of wire to the first loads
=============  ================================  ==========================================

``scan_in[3]`` keeps its buffer at the pin (5.6 fF on the view's pin) and agrees. A timing view
can only lump a long wire behind the pin onto the pin capacitance, that is onto the top's driver,
so the wire's own delay to the first load is lost from the view, and hold at the top reads up to
64 ps optimistic at the fast corner (the figures were read from the hand-off check's slack
tables and the partition's routed database; the log of ``handoff_4`` did not survive the
machine's replacement).

Why the buffers were missing: ``buffer_ports`` in the placement stage leaves an input whose net
already ends in buffers, and the timing-driven global placement had put its own repair buffers
on these nets, away from the pin. Later legalizations also moved port cells away from their pins
as the cells around them grew (the clock tree stage took the ``in_key`` buffers from 25 to 57 um
off their pins in ``part_final_8``).

Fix (flow/place.tcl, flow/cts.tcl, flow/common.tcl, flow/checks.tcl)
---------------------------------------------------------------------

- After ``buffer_ports``, every data port of the partition (clock ports aside) that is not driven
  by, or does not drive, exactly one buffer within ``PORT_CELL_REACH`` (50 um) of its pin gets a
  ``PORT_BUFFER`` (sg13g2_buf_1) at the pin.
- Before every legalization in the placement and clock tree stages, the cells at the data ports
  are set back at their pins (``seat_port_cells``), so the legalizer places them beside the pin.
- At the end of both stages ``check_port_cells`` stops the stage if any cell at a data port is
  more than ``PORT_CELL_REACH`` from its pin. ``make port-cells LEVEL=rau_part PORT_ODB=...`` runs
  the same check on any other database of the level, such as the routed one. The flow check
  ``port_cells`` (flow/flow_checks.sh) runs the placement with a reach of 5 um and expects the
  stage to stop.
- The top is left as ``buffer_ports`` places it: its ports are timed by the chip on the top's own
  netlist and parasitics, and the top's hand-off views agreed with its full netlist in
  ``handoff_4``.

Trial ``port_buffers_1`` (commit of this record's parent with the change applied, a build folder
of its own, placement and clock tree of the partition only): the placement stage put buffers at
``rst_n``, ``scan_en`` (3,712 loads on the net before its tree), ``scan_in[0]``, ``scan_in[1]`` and
``scan_in[2]``; ``check_port_cells`` passed at the tree stage with 320 data ports. Clock tree stage
summary: setup +0.075 ns, hold +0.047 ns, 24,911 cells, 55.3% (``part_cts_8`` on the same
floorplan: +0.040 ns, +0.045 ns, 55.1%).

Not checked here: whether the routed stages keep the buffers at the pins (the placement and tree
checks do not run after global routing; ``make port-cells`` on the final database answers it), and
the hand-off Liberty read-back on a partition built with the change. Both belong to the next full
build and are recorded in runs/handoff.rst and runs/runs.csv when run.
