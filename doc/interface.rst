======================
Portrush-RAU interface
======================

The block takes four fragment streams on its west edge, one per port, and gives one packet stream
of reassembled datagrams on its east edge, one packet per datagram. It is configured and observed
over AHB-Lite, and tested over JTAG and scan. The streams, the egress and the partition pins are
in the ``clk`` domain, the AHB-Lite port in ``hclk`` and the TAP in ``tck``. Clock periods,
resets, the modes and the scan pin map are in the plan, and so are the fragment rules behind the
outcomes given here.

Top ports
=========

``P`` is the port number, 0 to 3. ``SCAN_CHAINS`` is 16 plus the top's own chain count.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - east
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - east
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - north
     - AHB clock
   * - ``hresetn``
     - in
     - 1
     - async
     - north
     - AHB reset, active low
   * - ``tck``, ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - north
     - JTAG
   * - ``trst_n``
     - in
     - 1
     - async
     - north
     - TAP reset, active low
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - ``tck`` falling
     - north
     - JTAG data out and its enable
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk4``
     - north
     - 1 in shift
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - chain's scan clock
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - chain's scan clock
     - north
     - chain outputs (low in RTL)
   * - ``scan_clk_out``
     - out
     - 5
     -
     - north
     - forwarded scan clocks
   * - ``rxP_valid``, ``rxP_last``, ``rxP_mf``
     - in
     - 1
     - ``clk``
     - west
     - stream valid, last beat of a fragment, more-fragments flag
   * - ``rxP_ready``
     - out
     - 1
     - ``clk``
     - west
     - stream ready
   * - ``rxP_data``
     - in
     - 32
     - ``clk``
     - west
     - payload beat
   * - ``rxP_keep``
     - in
     - 4
     - ``clk``
     - west
     - byte enables
   * - ``rxP_key``
     - in
     - 88
     - ``clk``
     - west
     - datagram key (first beat)
   * - ``rxP_offset``
     - in
     - 13
     - ``clk``
     - west
     - offset in 8-byte units (first beat)
   * - ``rxP_length``
     - in
     - 16
     - ``clk``
     - west
     - payload bytes of the fragment (first beat)
   * - ``eg_tvalid``, ``eg_tlast``
     - out
     - 1
     - ``clk``
     - east
     - AXI4-Stream valid and last
   * - ``eg_tready``
     - in
     - 1
     - ``clk``
     - east
     - AXI4-Stream ready
   * - ``eg_tdata``
     - out
     - 128
     - ``clk``
     - east
     - packet data
   * - ``eg_tkeep``
     - out
     - 16
     - ``clk``
     - east
     - byte enables
   * - ``eg_tuser``
     - out
     - 32
     - ``clk``
     - east
     - completion record on the last beat
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - north
     - AHB-Lite
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - north
     - AHB-Lite
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - north
     - AHB-Lite
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3
     - ``hclk``
     - north
     - AHB-Lite
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - north
     - AHB-Lite (ignored)
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - north
     - AHB-Lite
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - north
     - AHB-Lite
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - north
     - AHB-Lite

Each ``rxP_*`` signal goes through one buffer to the matching ``in_*`` pin of partition ``P``,
which registers it, so the stream's latency and rules are the partition's.

Partition ports
===============

The hardened ``rau_part`` has these pins. Every functional output leaves a flop and every
functional input goes into a flop first. ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and the
scan pins are exempt, because a scan flop on ``scan_en`` or ``rst_n`` would load chain data in
shift. The stream pins are on the west edge and all others on the east edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, or ``scan_clkP`` in test mode
   * - ``rst_n``
     - in
     - 1
     - core reset, already synchronized at the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains (unused and low in RTL)
   * - ``in_valid``, ``in_last``, ``in_mf``
     - in
     - 1
     - stream
   * - ``in_ready``
     - out
     - 1
     - stream
   * - ``in_data``, ``in_keep``
     - in
     - 32, 4
     - stream
   * - ``in_key``, ``in_offset``, ``in_length``
     - in
     - 88, 13, 16
     - stream header fields
   * - ``dr_start``
     - in
     - 1
     - one-cycle pulse, send the oldest complete datagram
   * - ``dr_ready``
     - in
     - 1
     - drain stall
   * - ``dr_valid``
     - out
     - 1
     - a word is transferred in every cycle with ``dr_valid`` high
   * - ``dr_data``, ``dr_keep``, ``dr_last``
     - out
     - 64, 8, 1
     - drain word, its valid lanes, last word of the datagram
   * - ``cq_valid``
     - out
     - 1
     - one-cycle pulse per completed datagram
   * - ``cq_ctx``, ``cq_len``, ``cq_csum``
     - out
     - 3, 12, 16
     - context, payload bytes (1 to 2,048), checksum
   * - ``ev_alloc``
     - out
     - 1
     - pulse, a context was allocated
   * - ``ev_alloc_ctx``, ``ev_alloc_gen``
     - out
     - 3, 1
     - that context and its new generation bit
   * - ``ev_free``
     - out
     - 8
     - one pulse per context freed (drain end or retire)
   * - ``ev_count``
     - out
     - 9
     - one pulse per counted event, bit K as in the counter table
   * - ``tmo_valid``, ``tmo_ctx``, ``tmo_gen``
     - in
     - 1, 3, 1
     - expiry of a context with the generation of its allocation
   * - ``cfg_enable``
     - in
     - 1
     - unit enable
   * - ``cfg_tick``
     - in
     - 1
     - one-cycle pulse per timeout tick
   * - ``cfg_timeout``
     - in
     - 8
     - timeout in ticks, for the reject table
   * - ``bist_mode``
     - in
     - 1
     - level, BIST owns the window macros
   * - ``bist_start``
     - in
     - 1
     - pulse, start the collar
   * - ``bist_idle``
     - out
     - 1
     - ingress, delay line and all contexts free, no drain in progress
   * - ``bist_done``
     - out
     - 1
     - level, set at the end of a collar run, cleared by ``bist_start``
   * - ``bist_fail``
     - out
     - 4
     - sticky fail bit per window macro, cleared by ``bist_start``

At most one ``ev_count`` pulse of a kind is raised per cycle. A second event of the same kind is
delayed, never lost. ``cq_valid`` follows the closing fragment's last accepted beat within the
bound of the plan's completion schedule.

Drain protocol
--------------

A ``dr_start`` pulse makes the partition send its oldest complete datagram as word 0, word 1 and
the payload words, with ``dr_last`` on the final word. The word format is in the plan. The
partition sends no word in a cycle whose registered ``dr_ready`` is 0, so it may still send up to
four words after the first cycle in which ``dr_ready`` is low at its pin. The context is freed
after the last word (``ev_free``). The top must send ``dr_start`` only when that partition's
record is at the head of its drain order, so never without a complete datagram waiting, and never
again before ``dr_last`` of the current datagram.

Port streams
============

A beat is transferred when ``rxP_valid`` and ``rxP_ready`` are both high at a rising edge of
``clk``. A fragment is the beats up to and including the one with ``rxP_last``. The key, offset,
length and MF are read on its first beat only. ``rxP_keep`` must be 4'b1111 on every beat but the
last, and 4'b0001, 4'b0011, 4'b0111 or 4'b1111 on the last. The source may hold ``rxP_valid`` low
between beats. While ``rxP_ready`` is low the source may lower ``rxP_valid`` or change the beat,
since only the values at a transfer count.

In traffic that needs no drop and no back-pressure from a full partition, ``rxP_ready`` is low for
at most four cycles per fragment, and 8-byte fragments (two beats) back to back, in any order, are
taken at that rate. While the unit is disabled ``rxP_ready`` is low once the fragment in progress
has been taken.

Every fragment has one of the outcomes below, decided by the rules in the plan. The counters are
those of the fragment's port.

.. list-table:: Fragment outcomes
   :header-rows: 1

   * - Outcome
     - Counted
     - Effect on contexts
     - Record
   * - accepted
     - ``accepted``
     - allocates or updates a context
     - one when the datagram completes, counted ``completed``
   * - malformed header
     - ``malformed``
     - an active context with its key is retired
     - none
   * - oversize, or its key is in the reject table
     - ``oversize``
     - an active context with its key is retired, and an oversize key that is not yet in the reject
       table enters it (an entry that the key already has keeps its age)
     - none
   * - duplicate of a complete datagram
     - ``duplicate``
     - none
     - the earlier record stands
   * - no free context
     - ``no_context``
     - none
     - none
   * - overlap
     - ``overlap``
     - the context is retired
     - none
   * - descriptor overflow
     - ``desc_overflow``
     - the context is retired
     - none
   * - failed length check at the last beat
     - ``malformed`` (also ``accepted`` if it had passed the hole update)
     - the context is retired
     - none

A context that expires while active is retired and counted ``timeout``, with no record. When its
context times out before its last beat, the rest of the fragment is dropped and its length check
is not counted.

Egress stream
=============

Each complete datagram leaves as one AXI4-Stream packet of ``1 + ceil(L / 16)`` beats, where
``L`` is its payload length in bytes. Packets are never interleaved. The outputs follow AXI4-Stream
rules, so a beat with ``eg_tvalid`` high holds its data until ``eg_tready`` is high.

.. list-table:: Egress packet
   :header-rows: 1

   * - Beat
     - ``eg_tdata[63:0]``
     - ``eg_tdata[127:64]``
     - ``eg_tkeep``
     - ``eg_tlast``
     - ``eg_tuser``
   * - 0
     - drain word 0 (addresses)
     - drain word 1 (protocol, identification, length)
     - all ones
     - 0
     - 0
   * - k = 1 onwards
     - payload word 2k - 2
     - payload word 2k - 1
     - all ones, except on the last beat
     - 1 on the last beat
     - record on the last beat, else 0

On the last beat ``eg_tkeep`` marks the valid bytes contiguously from lane 0. Payload byte ``b``
is in beat ``1 + b / 16``, lane ``b % 16``. For example, a 24-byte datagram has three beats. Beat
1 carries bytes 0 to 15 with ``eg_tkeep`` = 16'hFFFF, and beat 2 carries bytes 16 to 23 in
``eg_tdata[63:0]`` with ``eg_tkeep`` = 16'h00FF, ``eg_tlast`` high and the record on
``eg_tuser``. An 8-byte datagram has two beats, the second with ``eg_tkeep`` = 16'h00FF, and a
16-byte one two beats, the second with ``eg_tkeep`` = 16'hFFFF.

Packets leave in the order in which their records were written into the completion queue. For
one port this is the order in which its datagrams completed. Between ports it is the order in
which the records reached the top, and records that reached it in the same cycle leave in port
order, lowest port first.

Registers
=========

The registers are 32-bit words at ``ahb_haddr[11:0]``, with ``ahb_haddr[1:0]`` ignored. Bits not
listed read 0 and ignore writes. All registers are in the core domain and are reset by
``rst_n`` only.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5241_0100
     - [31:0] identification
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] enable
   * - 0x008
     - STATUS
     - RO
     -
     - [3:0] partition P idle in bit P, [4] datapath idle, [5] enable in effect, [6] BIST running
   * - 0x00C
     - TICK
     - RW
     - 117,188 (1 ms)
     - [23:0] core cycles per timeout tick, 0 for no ticks
   * - 0x010
     - TIMEOUT
     - RW
     - 30
     - [7:0] ticks until a context times out, 0 for never
   * - 0x014
     - BIST
     - RO
     - 0
     - [18:0] fail bits, [24] done, [25] refused, [26] running
   * - 0x100 + 0x40 P + 4 K
     - COUNT_P_K
     - RO
     - 0
     - [31:0] counter K of port P (table below)

.. list-table:: Counters
   :header-rows: 1

   * - K
     - Counter
     - Counts
   * - 0
     - ``accepted``
     - fragments that passed the hole update
   * - 1
     - ``completed``
     - datagrams completed (records sent)
   * - 2
     - ``overlap``
     - contexts retired by an overlap
   * - 3
     - ``desc_overflow``
     - contexts retired by a descriptor overflow
   * - 4
     - ``timeout``
     - contexts retired by a timeout
   * - 5
     - ``no_context``
     - fragments dropped for lack of a free context
   * - 6
     - ``duplicate``
     - fragments dropped as duplicates of a complete datagram
   * - 7
     - ``malformed``
     - malformed headers and failed length checks
   * - 8
     - ``oversize``
     - oversize fragments and fragments matching the reject table

The counters are 32 bits and wrap. The enable in effect (STATUS[5]) is CTRL[0] except during a
BIST run, when it is 0. A fragment whose first beat comes at most (TIMEOUT - 1) x TICK + 5 clk
cycles after the first beat that allocated a context finds it active, and one that comes
TIMEOUT x TICK + 5 cycles or more after finds it timed out. Each lower context of the same port
that expires at the same time delays the expiry by one cycle. A TICK or TIMEOUT write applies at
once, to running age counters too, so a context whose age is at or above the new TIMEOUT expires
at once, and such a reject entry is freed at the next tick. Ages stop at 255 ticks. The BIST fail
bits are in the order given in the plan.

AHB-Lite behaviour
==================

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` (NONSEQ or SEQ) are
high in its address phase. IDLE and BUSY transfers get OKAY with no wait state. ``ahb_hburst``
and ``ahb_hprot`` are ignored, so each beat of a burst is served as a single transfer.

.. list-table:: Responses
   :header-rows: 1

   * - Transfer
     - Response
   * - word read or write to a mapped register, core out of reset
     - OKAY after wait states
   * - read of an unmapped address
     - OKAY after wait states, data 0
   * - write to a read-only or unmapped address
     - OKAY after wait states, no effect
   * - ``ahb_hsize`` other than 2 (word)
     - two-cycle ERROR, no effect
   * - any transfer while the core is in reset
     - two-cycle ERROR, no effect

Every word transfer to the slave takes wait states (``ahb_hreadyout`` low) while the request is
carried to the core domain and acknowledged. Their number is not fixed. It depends on the phase
between ``hclk`` and ``clk`` and, for a transfer right after another, on the previous handshake
returning to idle. A write has taken effect in the core domain when its data phase ends. A two-cycle
ERROR drives ``ahb_hresp`` high with ``ahb_hreadyout`` low in the first cycle and high in the
second.

A counter read returns the counter's value in the core domain when the request arrived there.
Counter events reach the counters a few cycles after the stream pins, so a read is exact only
when the traffic of interest has settled.

JTAG
====

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction register. The instruction
register captures 4'b0001 and resets to IDCODE, in Test-Logic-Reset reached by ``trst_n`` or by
five cycles of ``tms`` high. ``tdo`` changes on the falling edge of ``tck``, and ``tdo_en`` is high
in Shift-DR and Shift-IR only.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 4'b0001
     - IDCODE
     - 32 bits, 0x1524_1001
   * - 4'b1111
     - BYPASS
     - 1 bit, captures 0
   * - 4'b0100
     - BIST_CTRL
     - 1 bit, the BIST start level (captures the current level)
   * - 4'b0101
     - BIST_STATUS
     - 22 bits, read only
   * - others
     - act as BYPASS
     - 1 bit

.. list-table:: BIST_STATUS data register
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - running
   * - [1]
     - done
   * - [2]
     - refused
   * - [21:3]
     - fail bits [18:0], 0 unless done reads 1

BIST status
===========

A run is requested by scanning 0 and then 1 into BIST_CTRL. The core sees the start level through
a synchronizer and acts on its rising edge only. A start request clears done. If the block is not
idle the request is refused, refused is set and the fail bits of the last run stay. Otherwise
running is set, the fail bits are cleared and the march runs. At the end running falls, done is set and each fail bit shows whether its macro failed. The same
status is read over AHB-Lite in the BIST register, and STATUS[6] shows running. The fail bits in
BIST_STATUS are sampled only while the synchronized done flag is set, because only then are they
stable.

To be idle, the block must have had CTRL[0] at 0 in effect for at least 16 ``clk`` cycles, every
partition idle and the datapath idle (STATUS[4:0] all ones). During a run ``rxP_ready`` and
``eg_tvalid`` stay low. The start level is 0 in Test-Logic-Reset, reached by ``trst_n`` or by
``tms``, and neither a TAP reset nor a core reset starts a run.

Resets at the ports
===================

During a core reset ``rxP_ready`` and ``eg_tvalid`` are low and every AHB transfer gets ERROR. A
transfer that starts within six ``hclk`` cycles after ``rst_n`` rises may still get ERROR, and a
later one is served. During an AHB reset ``ahb_hreadyout`` is high with OKAY. The slave
leaves reset through its own two-flop synchronizer, so the first address phase may fall on the
third rising ``hclk`` edge after ``hresetn`` rises, and not earlier. A transfer on the first two
edges is not seen by the slave. The first transfer that is allowed is served, with wait states,
once any request taken by the core before the reset has finished.
After ``trst_n`` the instruction is IDCODE, so a first data scan returns 0x1524_1001. The minimum
reset lengths are in the plan.

Reset tests
-----------

The specification asks for each reset alone in mid-traffic, an access in the first cycle after
each reset ends, each reset at its minimum length alone and together, resets from a random start
state, and a reset in each cycle of a transfer between clocks. The table maps each case to the
run of ``tb/rau_tb.sv`` that covers it. The runs ``resets`` and ``bist`` passed in the bench
check of ``top_signoff_11`` (commit 08978fc) and in CI. The runs ``resets_bist`` and
``resets_order`` were added after it. They passed the bench and gate-level checks of sign-off at
both levels on the final netlists of ``part_final_9`` inside ``top_final_13``
(``gatesim_resets_top``, ``gatesim_resets_part``), and the bench and gate-level checks of the
top's record run ``top_signoff_13`` on ``top_final_14``, which ran all twelve runs. A case with no run is listed as a miss. In every run the bench also
checks that ``ahb_hreadyout`` is high with OKAY during an AHB reset and that ``tdo_en`` is low
during a TAP reset.

.. list-table::
   :header-rows: 1

   * - Case
     - Reset
     - Run
     - What the run does and checks
   * - alone in mid-traffic
     - ``rst_n``
     - ``resets``
     - 40 ``clk`` cycles while all ports send and the egress drains. An AHB read inside it must get
       ERROR, and the register script and the counters are checked after it.
   * - alone in mid-traffic
     - ``hresetn``
     - ``resets``
     - 8 ``hclk`` cycles in traffic. ID and CTRL are read back right after it, and the traffic
       ends with the expected packets and counters.
   * - alone in mid-traffic
     - ``trst_n``
     - ``resets``
     - 8 ``tck`` cycles in traffic. IDCODE is read right after it, and the traffic is unaffected.
   * - alone during a BIST run
     - ``rst_n``, ``hresetn``, ``trst_n``
     - ``resets_bist``
     - A core reset 20 us into a run must leave the BIST register, STATUS[6] and BIST_STATUS at 0,
       and with the start level still high no run may start while traffic passes. A second run
       then sees an AHB reset and a TAP reset. It must still be running after each, the start
       level must read 0 after the TAP reset, and the run must end with done and no fail bit.
   * - access in the first cycle after it ends
     - ``rst_n``
     - ``resets``, ``bist``
     - An AHB read starts in the first ``hclk`` cycle after ``rst_n`` rises and is repeated until
       it is served with the ID.
   * - access in the first cycle after it ends
     - ``rst_n``
     - ``resets_order``
     - Every port offers the first beat of a one-fragment datagram in the first ``clk`` cycle
       after ``rst_n`` rises. The unit leaves reset disabled, so ``rxP_ready`` must stay low
       until CTRL is written, and the datagrams must then leave intact and be counted.
   * - access in the first cycle after it ends
     - ``hresetn``
     - ``resets_order``, ``resets_bist``
     - Writes to TICK and TIMEOUT have their address phases on the first two rising ``hclk``
       edges after ``hresetn`` rises. They must get no wait state and change nothing, and a read
       on the third edge must be served with wait states. The first read after every other AHB
       reset alone in these runs is placed on the third edge too.
   * - access in the first cycle after it ends
     - ``trst_n``
     - ``resets_order``
     - TMS is 0 on the first three rising ``tck`` edges after ``trst_n`` rises, and a data scan
       follows that must return IDCODE, so a TAP that left Test-Logic-Reset one edge late would
       not reach Shift-DR. After a second TAP reset TMS is 0 on the second edge and 1 on the
       third, and the IR scan that follows must capture 4'b0001, which a TAP that counted the
       second edge would not.
   * - minimum length, alone
     - ``rst_n``
     - ``resets``, ``bist``
     - 16 cycles in each cycle of a register write, and 16 cycles with the BIST start level high,
       after which no run may start.
   * - minimum length, alone
     - ``hresetn``
     - ``resets``
     - 8 cycles in traffic and in each cycle of a register write.
   * - minimum length, alone
     - ``trst_n``
     - ``resets``, ``bist``
     - 8 cycles in traffic, and 8 cycles after a run, after which no run may start.
   * - minimum length, together
     - all three
     - ``resets``
     - All three are asserted at once at their minimum lengths. ID, IDCODE, the register script,
       the traffic and the counters are checked after them.
   * - together in another order or overlap
     - all three
     - ``resets_order``
     - Three overlaps, each from a random state. In the first the resets are asserted and
       released in the order ``rst_n``, ``trst_n``, ``hresetn``. In the second ``trst_n`` is
       asserted first and ``rst_n`` last, and ``hresetn`` is released first and ``rst_n`` last.
       In the third ``hresetn`` is asserted and released first, and ``rst_n`` lies inside a
       longer ``trst_n``. After each the first data scan must return IDCODE, and the register
       script, the traffic and the counters are checked. The other three release orders are not
       run.
   * - from a random start state
     - all three together
     - ``resets``
     - The unit runs enabled with a random TIMEOUT, traffic with egress stalls, a refused BIST
       start and the TAP in BYPASS for a random 200 to 1,700 cycles. Each run makes one draw,
       from the simulator's fixed seed.
   * - from a random start state
     - each alone
     - ``resets_order``
     - Each reset alone follows the random state of ``resets``. After ``rst_n`` the register
       script must read the reset values and the TAP must still be in BYPASS. After ``hresetn``
       the ID must be read on the third edge, CTRL and the random TIMEOUT must be kept and the
       TAP must still be in BYPASS. After ``trst_n`` the first data scan must return IDCODE, the
       start level must be 0 and the refused start must still show. The traffic of the last two
       must end with every packet and counter expected.
   * - in each cycle of a transfer between clocks
     - ``hresetn``, ``rst_n``
     - ``resets``
     - Each reset alone starts in every ``hclk`` cycle of a TICK write. The register must then
       hold the old or the new value, and the old one after an ERROR.
   * - in each cycle of a transfer between clocks
     - ``hresetn``, ``rst_n``
     - ``resets_order``
     - An AHB reset alone starts in every ``hclk`` cycle of an ID read, and a TICK read on the
       third edge after it must return TICK and not the ID. A core reset alone starts in every
       ``hclk`` cycle of a TICK read. If the read ends with OKAY it must return the value from
       before the reset, and TICK must then read its reset value.
   * - in each cycle of a transfer between clocks
     - ``trst_n``, ``rst_n``
     - ``resets_bist``
     - ``trst_n`` starts in every ``tck`` cycle of the BIST_CTRL scan that raises the start level
       and in the six cycles after it. A reset before the TAP reaches Update-DR must leave no run,
       and one that comes 1.5 ``tck`` cycles or more after the TAP left Update-DR must leave a
       run that goes on, with the level back at 0. ``rst_n`` starts in each of the 21 ``clk``
       cycles from the start of that scan. No run may be left or start afterwards, and a new run
       needs the level to fall and rise again. Each reset also starts in every cycle of a
       BIST_STATUS read. After ``trst_n`` the next read must show done again. A read cut by
       ``rst_n`` may show running and nothing else, and the reads after it must show 0.

Requests that meet
==================

Where two requests can meet on one context, address or resource, the outcome is as follows. For
any other pair of requests the order is free.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - The verdict of a fragment, a timeout and the key match of the next fragment in one cycle
     - They take effect in that order. A context completed by the older fragment ignores the
       timeout and makes the newer fragment a duplicate. A context retired by the older fragment
       or by the timeout no longer matches, and it counts as free for the newer fragment's
       allocation.
   * - A datagram completes in the cycle in which its context expires
     - Completion wins. The record is sent and no timeout is counted.
   * - A fragment retires a context (overlap, descriptor overflow, failed length check) in the
       cycle in which it expires
     - The context is freed once and counted once, for the fragment's cause. No timeout is
       counted.
   * - An expiry for a context whose record is already on its way to the top
     - Ignored, because the context is complete. The record's arrival also stops the age counter.
       The datagram leaves normally.
   * - An expiry for a context that was freed and allocated again
     - Ignored, because the generation differs.
   * - Several contexts of one partition expire in one cycle
     - One ``tmo_valid`` per cycle, lowest context first. The others follow in the next cycles.
   * - ``ev_free`` and ``ev_alloc`` name the same context in one cycle
     - The context was freed first and then allocated again. Its age counter restarts.
   * - A payload write and a drain read on one window macro in one cycle
     - The write goes first and the drain stalls for that cycle.
   * - A fragment with the key of a complete datagram that waits for drain or is draining
     - Dropped and counted ``duplicate``. The complete datagram leaves unchanged.
   * - A fragment with the key of a datagram that has already been drained
     - Treated as the first fragment of a new datagram.
   * - Records of several partitions reach the top in one cycle
     - The record FIFOs absorb them, and they enter the completion queue and leave the egress
       port in port order, lowest port first.
   * - A record write and a record fetch for the egress on the completion queue macro in one cycle
     - They take turns, one access per cycle. Neither is lost.
   * - A write and a read of the egress buffer in one cycle
     - The write goes first and the read waits for the next free cycle.
   * - Two AHB transfers back to back
     - They are served in bus order. The second waits until the core's acknowledge of the first
       has fallen.
   * - An AHB transfer while the core is in reset
     - ERROR.
   * - A core reset while an AHB transfer waits for the core
     - ERROR, or OKAY if the core had already acknowledged it.
   * - An AHB reset while the core carries out a write
     - The write completes whole with the address and data it had.
   * - A counter read while the counter increments
     - Returns the value when the request arrived in the core domain. The increment shows in the
       next read.
   * - A BIST start while the unit is enabled or traffic is in the block
     - Refused.
   * - A BIST start request while a run is in progress
     - Ignored. Done stays 0 and refused is not set.
   * - A CTRL write during a BIST run
     - CTRL takes and reads back the value at once. It takes effect after the run has ended and
       the top's pointers are cleared.
   * - A CTRL write that sets the enable while a BIST start request is on its way to the core
     - If the write sets the core's enable register in the cycle in which the core acts on the
       start edge, or in the cycle before, the run starts and the partitions' enable is still
       high for one cycle after it has started, so a port may take a beat during the run. CTRL
       must not be written between the BIST_CTRL scan and the moment running or refused is read.
   * - A TAP reset during a BIST run
     - The run goes on to its end. The start level returns to 0, and the status reads 0 over the
       TAP until the synchronizers have passed it again (two ``tck`` cycles).
   * - A core reset during a BIST run
     - The run stops, and running, done, refused and the fail bits read 0. A new run needs the
       start level to fall and rise again.
