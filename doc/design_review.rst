=============
Design review
=============

The plan was reviewed before design work from the requirements and the plan alone. Concrete
cases were worked through it, its budgets were recomputed, and only faults that could be shown
with a failing case were kept. The first review found DR-1 to DR-13.
A second review of the fragment rules, BIST start, resets and scan clocking found R2-1 to R2-6.
Every finding was fixed in the plan. A third review, of the partition floorplan with the window
macros in mirrored pairs, found F3-1 to F3-10 (see `Partition floorplan`_). The last column says whether the covering test or run has
passed yet, with the commit of that run, and "planned" means that it has not run.

Bench runs are named by their ``+test`` argument (``workload``, ``shift``, ``bist``, ``resets``,
``errors``, ``dr1``, ``dr2``, ``dr13``, ``random1``, ``random2``).

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 20 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - high
     - The age counter stopped only when a context was freed. With 31 datagrams of 2 KB ahead in
       egress (about 68 us), an expiry or a duplicate fragment retired a context whose record was
       already queued, and the merge then waited for a datagram that never came or sent the next
       one under the wrong record.
     - Completion is a state that only the drain ends. The record's arrival stops the age
       counter, a complete context ignores timeouts, a fragment matching it is a duplicate, and
       completion wins a same-cycle tie.
     - Bench run ``dr1``: egress held past the timeout, duplicates of closing fragments, every
       record checked against its packet.
     - passed (bench, commit e48fdc0)
   * - DR-2
     - high
     - With a level ``dr_ready`` and flops at both ends, a partition saw ready for two cycles
       after the merge dropped it and sent the next datagram's first words into another
       partition's packet.
     - The merge grants one datagram with ``dr_start``, the partition stops after ``dr_last``,
       ``dr_ready`` is a stall only, and the merge keeps room for the words in flight (the
       egress buffer's last eight entries serve as the skid space).
     - Bench run ``dr2``: drain order alternating between partitions under random egress stalls,
       every packet's bytes checked.
     - passed (bench, commit e48fdc0)
   * - DR-3
     - medium
     - The stages put the record in the top's first register 9 or 10 cycles after the closing
       fragment's last beat, beyond the 8 allowed.
     - Key match beside the bounds, the checksum summed over the beats at ingress, the record
       loaded from the commit adder, at most 7 cycles to ``cq_*``, and the schedule written into
       the plan.
     - Figure ``completion_latency_max`` (goal 8 at most) from bench run ``workload``, whose
       probes close datagrams with one-beat fragments.
     - passed: figure 5 at the partitions' pins in every bench run, RTL and final netlists
       (``completion_rtl_1`` and ``completion_gate_1``, commit 54c151f, runs/completion_latency.rst)
   * - DR-4
     - high
     - A partition's west edge on the die's edge left no area or layer for the port buffer
       between each stream port and its partition pin.
     - A 30 um top margin on the west for the 628 port buffers.
     - Floorplan check in CI (pin sides, margin), and routing of the top with no open on
       ``rx*``.
     - partly: placed with the 30 um margin and pin sides held by the floorplan check; the top is not routed yet
   * - DR-5
     - medium
     - The grid assumed ten taps per rail. With five, the mid-die point is fed mainly from one
       edge, its drop is four times the two-ended figure, and straps sized for ten taps miss the
       top's 1% by about four times.
     - Five taps per rail, three on one edge and two on the other, alternating between rails,
       a TopMetal1 mesh, and the strap width derived for the mid-die point.
     - ``signoff`` IR check at the top with exactly those five sources per rail, functional drop
       at 1.25 times the workload's power.
     - planned
   * - DR-6
     - high
     - A toggle-coded BIST start stayed at 1 after a run. A reset of the core alone, or of the TAP
       alone, made the synchronized toggle look like an edge and started a 41,000-cycle march
       under live traffic.
     - The start is a level in the TAP register, and the core starts on a rising edge of its
       synchronized copy, with the edge register reset to 1.
     - Bench run ``bist``: a core reset alone with the start level high and a TAP reset alone
       after a run, then traffic with no run started.
     - passed (bench, commit e48fdc0)
   * - DR-7
     - medium
     - Disabled with all contexts free, the block still held packets in the egress buffer and
       records in the completion queue, which the march overwrote and the host then received.
       The disable also took cycles to reach the partitions.
     - BIST starts only when every partition and every top FIFO and the output slice are idle,
       the egress output is held during the run, and the run's end clears the FIFO pointers.
     - Bench run ``bist``: a start refused while packets are held by ``eg_tready`` low, and one
       refused while a fragment is half received with the unit disabled, then a run after
       draining.
     - passed (bench, commit e48fdc0)
   * - DR-8
     - medium
     - An oversize datagram sent last fragment first had its fragments beyond 2 KB dropped before
       any context existed, and the fragment at offset 0 then allocated a context that waited for
       its timeout. Eight such datagrams blocked a port.
     - A two-entry reject table of keys retired as oversize, aged by the timeout tick and checked
       in key match.
     - Bench run ``errors``: a 4,000-byte datagram in reverse, the counters, then datagrams that
       need a context.
     - passed (bench, commit e48fdc0)
   * - DR-9
     - low
     - With eight descriptors in use, the last fragment [20, 20] inside the tail hole [14, 255]
       needed a ninth descriptor for a split and retired a valid datagram.
     - The hole's upper bound is cut to the MF-clear fragment's last unit first, so the case is a
       shrink.
     - Bench run ``errors``: every descriptor in use and the last fragment inside the tail hole.
     - passed (bench, commit e48fdc0)
   * - DR-10
     - low
     - A datagram of 8-byte fragments at units 1, 3, 5 and so on needed more gaps than
       descriptors and was retired with no trace.
     - A per-port descriptor-overflow counter, and the workload's fragment orders stated in the
       plan.
     - Bench run ``errors``: an overflowing datagram and its counter read over AHB-Lite.
     - passed (bench, commit e48fdc0)
   * - DR-11
     - medium
     - The pin-register rule made scan flops of ``scan_en`` and ``rst_n``, and a registered
       ``scan_en`` in a chain ended shift at the first 0 shifted through it.
     - Clock, reset, ``test_mode``, ``scan_en`` and the scan ports are exempt from the
       pin-register rule.
     - Scan shift simulation through every chain on the final netlists.
     - planned
   * - DR-12
     - medium
     - The scan ports were timed on the divide-by-5 phases, which had no boundary pin and no
       defined state after reset.
     - ``trst_n`` resets the ring counter to phase 0, and the five scan clocks are forwarded on
       ``scan_clk_out[4:0]``, against which the scan ports are timed.
     - Shift-mode timing at the top, bench run ``shift``, and the scan shift simulation driven
       from the forwarded phases.
     - partly: ``shift`` run passed; shift timing and the scan shift simulation not run yet
   * - DR-13
     - medium
     - The 88-bit key did not fit one 64-bit drain word, and the packing paired the key with the
       first payload word.
     - Two key words, packed alone into the first 128-bit beat, and payload pairs from the next
       beat.
     - Bench run ``dr13``: key beat and payload alignment for datagrams of 8, 16 and 24 bytes.
     - passed (bench, commit e48fdc0)
   * - R2-1
     - high
     - After [0, 3] and [10, 10] with MF set, the holes were [4, 9] and [11, 255]. An MF-clear
       fragment [4, 5] cut the hole [4, 9] to [4, 5] and closed it, so units 6 to 9, never
       received, stopped being a hole while data at unit 10 lay beyond the datagram's end.
     - An MF-clear fragment is accepted only if the hole that holds its first unit still ends at
       unit 255. Otherwise, and for a second MF-clear fragment, it is an overlap.
     - Bench run ``errors``: an MF-clear fragment below received data, and one that drops a tail
       never filled before the gap is filled.
     - passed (bench, commit e48fdc0)
   * - R2-2
     - high
     - A closing fragment whose header closed the last hole completed the datagram at its first
       beat. When the fragment then ended short of its length, the record had already left with
       a length and checksum that the data did not match.
     - Completion also waits for the closing fragment's last beat to pass the length check. A
       failure retires the context as malformed and sends no record.
     - Bench run ``errors``: length check failures on closing and other fragments, with no record
       and the counters checked.
     - passed (bench, commit e48fdc0)
   * - R2-3
     - medium
     - A CTRL write that enabled the unit during a BIST run reached the partitions, which took
       fragments and wrote window macros under test, spoiling both the march and the datagrams.
     - The partitions' enable is held off in hardware from the idle check until the run has ended
       and the top's pointers are cleared. The CTRL write takes effect after that.
     - Bench run ``bist``: a run during which the unit is enabled while traffic waits.
     - passed (bench, commit e48fdc0)
   * - R2-4
     - medium
     - With the ``trst_n`` synchronizer bypassed in test mode, a release close to a ``tck`` edge
       let the ring flops leave reset in different cycles and could leave no bit set. A rotating
       ring stays empty, so no scan clock ran.
     - The ``trst_n`` synchronizer stays in use in test mode, and bit 0 of the ring loads the NOR
       of bits 0 to 3, so the ring reloads phase 0 from any state.
     - Bench runs ``shift`` and ``resets``: the forwarded scan clocks checked after TAP resets.
     - partly: ``shift`` and ``resets`` runs passed; the reload from an empty ring is not reachable from the ports and was not tested by the bench
   * - R2-5
     - medium
     - An AHB reset during a register write cleared the slave's request address and data while
       the core was still taking them, so a wrong value or address could be written, and the
       slave could raise a new request before the old acknowledge fell.
     - The request's address and data flops have no reset and hold until the acknowledge is seen
       low, so a request already seen by the core completes whole. After the reset the slave takes
       no new transfer before the acknowledge is low.
     - Bench run ``resets``: an AHB reset and a core reset in each cycle of a register write
       between the clocks.
     - passed (bench, commit e48fdc0)
   * - R2-6
     - medium
     - ``scan_en`` changing between two phase edges made the domains clocked before the change
       shift while those clocked after it captured in the same 50 ns cycle, so paths between
       domains captured wrong data.
     - ``scan_en`` changes only between the phase-40 edge and the next phase-0 edge, and the SDC
       times it from ``scan_clk_out4``.
     - Capture timing of ``scan_en`` into all five domains (both levels and flat), and bench run
       ``shift`` with ``scan_en`` moved only after the phase-40 edge.
     - passed: capture timing at the slow and fast corners in the record runs
       ``part_signoff_12`` and ``top_signoff_14`` and in flat timing (``flat_timing_12``), and the
       ``shift`` bench run.

The first review also checked these and found them sound: the completion queue threshold (223
records plus 32 at most), the record and drain-order FIFO depths, the generation check on late
expiries, the scan stagger margins, the window macro column (925 of 970 um), the SRAM read path
(about 7.5 of 8.53 ns at the slow corner), the hole loop depth (about 4.5 ns), the drain bus
(about 2.6 ns over 4.5 mm), the port budgets, the partition area at 56%, and the macro-input hold
cells within the 10% allowance, though tight.

Partition floorplan
===================

The partition floorplan with two mirrored pairs of window macros, a shared channel in each pair
and a corridor between the pairs (the plan's Floorplan section) was reviewed on 2026-12-27 from
the requirements and the plan alone, before its detailed route. The review recounted the outline,
the signals through each channel mouth and the corridor against their tracks, the east pins
against the edge, the hole loop, and the drain and completion paths. The plan it read still
carried the power grid and top die of earlier layouts, which caused F3-1 and F3-7. Global-route
figures are from ``trial_pairs4`` (commit of this section's change, slow corner).

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 20 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - F3-1
     - high
     - The plan's power section ran the partition's Metal5 straps north to south. Over a macro
       that would cut every east-west Metal5 track, leaving no east-west layer there, and a
       channel's 245 signals against 197 Metal3 tracks.
     - The plan described an earlier grid. The partition's Metal5 straps run east to west over
       the macros only (2 um at a 40 um pitch), its TopMetal1 straps north to south; the power
       section is corrected.
     - Global route of ``trial_pairs4``: Metal5 at 16.6% of its tracks, no overflow
     - fixed in plan
   * - F3-2
     - high
     - 130 drain, completion, event and timeout signals through a 43 um corridor, 30 pin slots
       there for 76 drain pins.
     - The pins are not confined to the corridor: the pin placer spreads the 165 east pins over
       both channel mouths and the corridor (236 um of edge), and the global route carries them.
     - Global route of ``trial_pairs4``: no overflow, Metal3 at 50.2%
     - open until routed
   * - F3-3
     - high
     - Besides the 85 buses, ``rst_n``, ``scan_en``, ``test_mode``, the read and write
       addresses and the clock reach both channels, and their Steiner trees run straight over the
       inner macros.
     - Every net except a clock with loads in both channels, macro pins or the macros' own cells,
       gets a buffer at each channel's west mouth (97 nets, 194 buffers). The clock tree is left
       to the tree builder; its few branches between the channels take the west band in global
       routing.
     - Global route: no overflow with Metal4 and TopMetal1 obstructed over the macros
     - partly: clock open
   * - F3-4
     - medium
     - Read data crosses the column's west edge twice (256 nets out, 76 drain nets back), 1,850 um
       from ``A_DOUT[63]`` to its east pin.
     - Kept. A drain mux east of the macros needs the read data north-south over them, where the
       earlier column stalled. The drain path has 7.9 ns for about 1 mm a register stage.
     - Placement and global-route timing
     - accepted
   * - F3-5
     - medium
     - The outline gives 56.003% with the planned cells, so a routed design with a little less
       growth falls below 56%.
     - It did: ``part_final_7`` grew 31.6% and came to 55.84%. The outline is now sized with 31%
       growth (1,432.32 x 1,020.60 um die, 56.3% with the same cells), with channels of 99.72 um.
     - the final report and the record run of the routed partition
     - closed: ``part_final_8`` at the 31% outline grew 31.2% and came to 56.1%
       (``part_signoff_10``: SIGNOFF PASS)
   * - F3-6
     - medium
     - No halo in the plan, rows up to the pin edges, and table heights that did not add up.
     - The flow keeps rows 2.4 um from every macro edge (MACRO_HALO); the table gives the snapped
       channel (103.50 um) and corridor (43.02 um) heights.
     - check_floorplan (rows within a keep-out)
     - fixed
   * - F3-7
     - medium
     - The top die with the plan's 310 um of strips is 8,300,646 um², over its goal.
     - The plan's top text held the first estimate. The flow's strips give 1,668.96 x 4,789.26 um,
       7,993,084 um² with the reviewed partition (1,667.52 x 4,774.14 um with the one sized at 31%
       growth); the table is corrected.
     - Top floorplan stage
     - fixed in plan
   * - F3-8
     - low
     - Scan stitching by location links flops in different channels straight across a macro.
     - Not changed; such links take the west band in global routing.
     - Global route
     - open
   * - F3-9
     - low
     - The TopMetal2 straps were sized for a 4,520 um die.
     - The straps are 22 um since the measured drop set them; the power section says so.
     - Top sign-off ir
     - fixed in plan
   * - F3-10
     - low
     - The hole loop's budget leaves out the retire-to-allocate chain, 1.3 to 1.6 ns more.
     - Timed at placement and after each stage; the worst path is named in the run records.
     - Placement and global-route timing
     - open until routed
