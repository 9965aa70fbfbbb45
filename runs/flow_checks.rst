Flow checks
===========

The stages stop on five faults. Each check is a procedure in
``flow/checks.tcl`` that the stage scripts call, and ``make flow-checks`` feeds
each one a bad input through the real stage script, in a scratch folder under
the level's build folder. A check that passes its bad input fails the target.

=========================  =========  ==================================================  ===================================
check                      stage      bad input                                           how the stage stopped
=========================  =========  ==================================================  ===================================
macro placement            floorplan  pair channel of -150 um (``PART_PAIR_CHANNEL``; the   ``illegal macro placement: 2 found``
                                      top: ``TOP_SHARED_CHANNEL``), so a pair of window
                                      macros overlap
supply connections         pdn        a buffer placed at (1, 1) um, off the rows           ``PSM-0039 Unconnected instance
                                                                                           stray_buffer/VDD``, then ``PSM-0069``
SDC objects                place      ``set_false_path -to [get_ports no_such_port]``      ``STA-0366 port 'no_such_port' not
                                                                                           found``, then ``SDC objects that
                                                                                           match nothing``
constrained endpoints      place      clocks and environment only, no port delays          ``There are 318 unconstrained
                                                                                           endpoints``, then ``unconstrained
                                                                                           timing``
port cells (partition)     place      ``PORT_CELL_REACH=5``: the legalized port buffers    ``port cells away from their pins:
                                      stand further than 5 um from their pins              320 found``
=========================  =========  ==================================================  ===================================

The macro check's bad input was a setting that the paired floorplan no longer reads
(``MACRO_CHANNEL``), so from the pairs' floorplan on the check passed its bad input unseen, until
``flow_checks_2`` (2026-12-27, commit ``7e02195`` with the fix to flow/flow_checks.sh, a build
folder of its own) printed ``FAIL macro_overlap: the floorplan stage passed``. The check now draws
the pair channel to -150 um. That run printed::

    ok   macro_overlap: Error: floorplan.tcl, 253 illegal macro placement: 2 found
    ok   stray_cell: [WARNING PSM-0039] Unconnected instance stray_buffer/VDD at location (1.930um, 4.612um).
    ok   unmatched_sdc: Error: place.tcl, 10 SDC objects that match nothing in build/rau_part/flow_checks/unmatched.sdc: 1 found
    ok   unconstrained_sdc: Error: place.tcl, 184 unconstrained timing: 11 found
    ok   port_cells: Error: place.tcl, 275 port cells away from their pins: 320 found

The earlier run on the partition, on the floorplan before the pairs (``make flow-checks LEVEL=rau_part``) printed::

    ok   macro_overlap: Error: floorplan.tcl, 213 illegal macro placement: 10 found
    ok   stray_cell: [WARNING PSM-0039] Unconnected instance stray_buffer/VDD at location (1.930um, 4.612um).
    ok   unmatched_sdc: Error: place.tcl, 9 SDC objects that match nothing in build/rau_part/flow_checks/unmatched.sdc: 1 found
    ok   unconstrained_sdc: Error: place.tcl, 23 unconstrained timing: 11 found
    every flow check stopped its stage on a bad input

The macro check also covers the manufacturing grid and the site and row grid,
and the supply check also runs at the end of placement, on the placed cells.
Neither of those two parts was shown failing. The top was not run through
``make flow-checks``.
