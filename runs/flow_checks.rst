Flow checks
===========

The stages stop on four faults. Each check is a procedure in
``flow/checks.tcl`` that the stage scripts call, and ``make flow-checks`` feeds
each one a bad input through the real stage script, in a scratch folder under
the level's build folder. A check that passes its bad input fails the target.

=========================  =========  ==================================================  ===================================
check                      stage      bad input                                           how the stage stopped
=========================  =========  ==================================================  ===================================
macro placement            floorplan  channel of -150 um, so the window macros overlap     ``illegal macro placement: 10 found``
                                      and leave the core
supply connections         pdn        a buffer placed at (1, 1) um, off the rows           ``PSM-0039 Unconnected instance
                                                                                           stray_buffer/VDD``, then ``PSM-0069``
SDC objects                place      ``set_false_path -to [get_ports no_such_port]``      ``STA-0366 port 'no_such_port' not
                                                                                           found``, then ``SDC objects that
                                                                                           match nothing``
constrained endpoints      place      clocks and environment only, no port delays          ``There are 318 unconstrained
                                                                                           endpoints``, then ``unconstrained
                                                                                           timing``
=========================  =========  ==================================================  ===================================

The run on the partition (``make flow-checks LEVEL=rau_part``) printed::

    ok   macro_overlap: Error: floorplan.tcl, 213 illegal macro placement: 10 found
    ok   stray_cell: [WARNING PSM-0039] Unconnected instance stray_buffer/VDD at location (1.930um, 4.612um).
    ok   unmatched_sdc: Error: place.tcl, 9 SDC objects that match nothing in build/rau_part/flow_checks/unmatched.sdc: 1 found
    ok   unconstrained_sdc: Error: place.tcl, 23 unconstrained timing: 11 found
    every flow check stopped its stage on a bad input

The macro check also covers the manufacturing grid and the site and row grid,
and the supply check also runs at the end of placement, on the placed cells.
Neither of those two parts was shown failing. The top was not run through
``make flow-checks``.
