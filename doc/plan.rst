=================
Portrush-RAU plan
=================

Portrush-RAU reassembles fragmented IPv4 datagrams for the four 2.5 Gb/s ports of the offload
controller. Each port feeds its own partition, ``rau_part``, which matches a fragment to one of
eight contexts by its key, tracks the holes of each datagram in flops and writes the payload into
a window buffer of four 512x64 SRAM macros. When a datagram is complete the partition sends a
completion record to the top and, when the top asks for it, drains the datagram as 64-bit words.
The top, ``rau_top``, merges the four partitions into one 128-bit AXI4-Stream through an egress
buffer and a completion queue, and it holds the timeouts, the per-port counters, the AHB-Lite
register port, a JTAG TAP, memory BIST for all 19 macros and the scan clocking. The partition is
hardened once and placed four times. The design is built in IHP SG13G2 with the kit's
single-port SRAMs and runs at 117.1875 MHz, which is 1.5 times a port's 32-bit word rate.

What is seen at the ports and registers is specified in the interface document. This plan gives
the function behind it, the clocking and resets, the floorplan, power, scan and BIST plans, and
the budgets. The derivation of the timing constraints is in the document "Constraints".

Levels, clocks and modes
========================

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - RTL top
     - Instances
     - Logic cells
     - Macros
   * - partition
     - ``rau_part``
     - ``u_part0`` to ``u_part3``
     - 16,000 planned, 15,941 at synthesis
     - 4 x RM_IHPSG13_1P_512x64_c2_bm_bist (window buffer)
   * - top
     - ``rau_top``
     - one
     - 21,569 of its own at synthesis
     - 2 x RM_IHPSG13_1P_512x64_c2_bm_bist (egress buffer),
       1 x RM_IHPSG13_1P_256x32_c2_bm_bist (completion queue)

The partition's 16,000 cells set ``HOLES`` (see Units below), and its synthesis measured 15,941
(``part_synth``). The top was first estimated at 12,000 cells of its own, and its synthesis
measured 21,569 (``top_synth``). Both runs are rows of runs/runs.csv (2026-12-24, aaa6c07+), and
their synthesis inputs are those of commit 0612d82, unchanged since. Both figures are the
logic-cell count of the synthesis report (``reports/synth_cells.txt``), which leaves buffers and
ties out and counts each macro and partition instance as one cell. The top's count breaks down
as follows.

.. list-table:: The top's logic cells at synthesis (``top_synth``)
   :header-rows: 1

   * - Class
     - Cells
   * - flip-flops (``sg13g2_dfrbpq_1``)
     - 4,308
   * - AND-OR and OR-AND gates (``a21oi``, ``a21o``, ``a22oi``, ``a221oi``, ``o21ai``)
     - 5,286
   * - NAND gates (``nand2``, ``nand2b``, ``nand3``, ``nand3b``, ``nand4``)
     - 4,983
   * - NOR gates (``nor2``, ``nor2b``, ``nor3``, ``nor4``)
     - 3,026
   * - inverters
     - 2,304
   * - XOR and XNOR gates
     - 1,355
   * - multiplexers (``mux2``)
     - 216
   * - AND and OR gates
     - 84
   * - SRAM macros
     - 3
   * - partition instances
     - 4
   * - total
     - 21,569

So the top has 21,562 standard logic cells of its own, 17,254 of them combinational. Synthesis
also put in 14 buffers and 2 tie cells, which makes 21,578 standard cells (``synth_cells`` in
runs/signoff.csv). The 36 per-port counters and the record FIFOs are fixed by the architecture.

With these counts the block holds 85,329 logic cells and macros, 19 of them macros: four
partitions of 15,941 and the top's 21,569, less the four partition instances that the top's
count includes. Since the partition is hardened once, 37,506 of them are placed and routed
(15,941 in the partition and 21,565 at the top).

.. list-table:: Clocks
   :header-rows: 1

   * - SDC name
     - Source
     - Period
     - Serves
   * - ``clk``
     - port ``clk``
     - 8.5333 ns
     - core logic of the top and the partitions, all 19 macros
   * - ``hclk``
     - port ``hclk``
     - 10 ns
     - AHB-Lite slave
   * - ``tck``
     - port ``tck``
     - 10 ns
     - JTAG TAP and the scan clock ring
   * - ``scan_clk0`` to ``scan_clk3``
     - ring flops 0 to 3 on ``tck``, rising at 0, 10, 20 and 30 ns
     - 50 ns
     - partition 0 to 3 in shift and capture
   * - ``scan_clk4``
     - ring flop 4, rising at 40 ns
     - 50 ns
     - the top's core and AHB flops in shift and capture

The three functional clocks are asynchronous to each other. Inside ``rau_part`` there is one
clock port, ``clk``, whose SDC clock is called ``clk`` in the func and bist modes and
``scan_clk`` (50 ns) in the shift and capture modes.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks in use
     - Purpose
   * - ``func``
     - 0
     - 0
     - ``clk``, ``hclk``, ``tck``
     - normal operation
   * - ``shift``
     - 1
     - 1
     - ``tck`` and the five scan clocks
     - scan load and unload at 20 MHz
   * - ``capture``
     - 1
     - 0
     - ``tck`` and the five scan clocks
     - one capture cycle between shifts
   * - ``bist``
     - 0
     - 0
     - ``clk`` on the macros' BIST ports, ``tck`` for the TAP
     - memory BIST at speed

In ``func`` the functional clocks run and ``test_mode`` and ``scan_en`` are 0. In ``shift`` and
``capture`` ``test_mode`` is 1, and clock muxes switch every partition clock pin and the top's
core and AHB clock roots to their scan clocks. ``scan_en`` is 1 to shift the chains and 0 for the
capture cycle, which times the functional paths between scan flops on the 50 ns scan clocks. In
``bist`` the pins are as in ``func``, and a BIST run owns the macros and drives them through their
BIST ports at ``clk`` speed. Hold and static IR drop are signed off in ``shift`` too.

Partition
=========

Units
-----

A fragment enters as 32-bit beats with byte enables. Its first beat also carries the 88-bit key,
the offset in 8-byte units, the payload length in bytes and the more-fragments flag (MF). The
partition is built from these units, in the order a fragment meets them.

Ingress
   Takes every stream signal into a pin register. It computes the fragment's bounds in 8-byte
   units, checks the header (malformed, oversize), counts the bytes of the fragment for the
   length check and adds the payload into the fragment's ones'-complement sum, one beat at a
   time. It drives ``in_ready``, which is low for at most four cycles per fragment.

Key match and reject table
   Compares the key with the eight contexts in one cycle, beside the bounds computation. A miss
   allocates the lowest free context in the same cycle, so that the next fragment of the same
   datagram already matches it. The two-entry reject table holds keys retired as oversize and is
   checked in the same cycle.

Hole table
   Holds ``HOLES`` descriptors per context, each with first, last and valid (17 bits). ``HOLES``
   is 9, the value nearest 16,000 cells per partition in trial synthesis (run record "HOLES
   sizing"). The selected context's descriptors are loaded one cycle early into a working register, and the hole update
   runs on that register in one cycle, because the next fragment reads what it writes. The result
   is written back the next cycle, with a bypass when the next fragment hits the same context.
   Descriptor and key registers of each context sit behind their own clock gate, whose enable is
   known one cycle ahead.

Delay line and realigner
   Only the macro write waits for the hole decision, in a short delay line, so a dropped or
   retired fragment writes nothing. The realigner pairs the 32-bit beats into 64-bit words at the
   fragment's offset and writes the last partial word with a byte mask.

Window buffer
   Four RM_IHPSG13_1P_512x64_c2_bm_bist macros behind ``rau_sram_512x64``. Read data goes
   straight into a capture flop at the macro pins.

Completion
   Adds the fragment sum into the context's sum in the commit adder, moves the context to the
   complete state and loads the record into the ``cq_*`` output flops.

Drain
   On ``dr_start`` sends the oldest complete datagram as two key words and its payload words,
   reading the window buffer at up to one word per cycle, and frees the context after the last
   word.

Events
   Raises ``ev_alloc``, ``ev_free`` and one ``ev_count`` pulse per counted event. A second event
   of one kind in the same cycle is held and sent a cycle later, never lost.

BIST collar
   Runs March C- on the four window macros one at a time when the top starts it (see
   `BIST plan`_).

Completion schedule
-------------------

The record of a completed datagram must reach the ``cq_*`` output flop within 7 cycles of the
closing fragment's last accepted beat, so that the top's first register holds it within 8. The
partition does it in 4. Cycle 0 is the cycle in which the closing fragment's last beat is on the
pins with ``in_valid`` and ``in_ready`` high, and each row names the registers loaded at the end
of its cycle.

.. list-table:: Schedule of a one-beat closing fragment
   :header-rows: 1

   * - Cycle
     - Work in the cycle
     - Registers loaded at its end
   * - 0
     - beat accepted at the pins
     - pin registers
   * - 1
     - bounds, header checks, key compare with the eight contexts, the key copy and the two
       reject entries, lowest-free allocation, length check of the beat, sum of its two
       big-endian words, the realigner forms the word
     - hole-stage fragment registers, working register and fresh flag, verdict registers, beat
       sum, realigner staging register
   * - 2
     - hole update on the working register, verdict from the hole result and the registered
       length check, fragment sum, staging register meets the hole decision
     - context state, commit registers, write-back register, fragment sum, write register
   * - 3
     - commit adder (context sum plus fragment sum) and datagram length, macro write
     - ``cq_*`` output flops, context sum, completion-order FIFO entry
   * - 4
     - record on the ``cq_*`` pins
     - the top's first record register

A closing fragment of several beats has its hole update two cycles after its first beat and keeps
the result in a fragment result register. Its last beat then takes the same rows from cycle 1,
where the length check completes (beat count against ``ceil(length/4)``, the last keep against
``length`` modulo 4, and full keeps on every earlier beat). So the record is on the pins in cycle
4 in both cases, and the top's first register holds it in cycle 5.

When the verdict of the older fragment, a timeout and the key match of the newer fragment meet in
one cycle, they take effect in that order. A context completed by the older fragment makes the
newer one a duplicate and ignores the timeout. A context retired by the older fragment or by the
timeout no longer matches, and it counts as free for the newer fragment's allocation. When
``ev_free`` and ``ev_alloc`` name the same context in one cycle, it was freed first and allocated
again.

.. list-table:: Other partition latencies
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - beat accepted at the pins
     - its word written in the window macro
     - 3
   * - first beat accepted
     - ``ev_alloc`` on the pins
     - 2
   * - ``tmo_valid`` at the pins
     - ``ev_free`` and ``ev_count`` on the pins
     - 2
   * - ``dr_start`` at the pins
     - first key word on ``dr_data``
     - 3 with ``dr_ready`` high
   * - ``dr_ready`` low at the pins
     - last word sent
     - 1 (one word after the low cycle)
   * - ``cfg_enable`` low at the pins
     - ``in_ready`` low between fragments
     - 2

Context states
--------------

Every context is in one of four states.

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - Left when
   * - free
     - reset, a retire, or the last drain word
     - a key miss allocates it (generation bit toggles, ``ev_alloc``)
   * - active
     - allocation
     - completion, or a retire
   * - complete
     - the closing fragment passes its length check with no hole left
     - ``dr_start`` selects it as the oldest complete datagram
   * - draining
     - ``dr_start``
     - the word with ``dr_last`` has been sent (``ev_free``)

A complete context ignores timeouts, and a fragment that matches its key is a duplicate. Only its
drain frees it. Completion wins over a timeout or a retire of the same context in the same cycle.

A retire frees the context at once with ``ev_free``, suppresses the fragment's pending writes and
raises the counter event. No record is sent. These are the causes:

.. list-table:: Retire causes
   :header-rows: 1

   * - Cause
     - Case
     - Counter
   * - overlap
     - a fragment touches no hole, spans received data, or breaks the MF-clear rules below
     - ``overlap``
   * - descriptor overflow
     - a split with no free descriptor in the context
     - ``desc_overflow``
   * - oversize
     - a fragment of an active context ends beyond unit 255
     - ``oversize``
   * - malformed
     - a malformed header on an active context's key, or a failed length check
     - ``malformed``
   * - timeout
     - ``tmo_valid`` for an active context whose generation equals ``tmo_gen``
     - ``timeout``

Fragment classification
-----------------------

The key, offset, length and MF are sampled on a fragment's first beat, which is the first beat
after reset or the beat after one with ``in_last``. The bounds in 8-byte units are
``first = offset`` and ``last = offset + ceil(length/8) - 1``. A fragment is classified at its
first beat by the first rule that applies:

1. Unit disabled (``cfg_enable`` = 0). The partition finishes the fragment in progress and then
   holds ``in_ready`` low, so no fragment is accepted while it is disabled. Contexts still drain
   and time out.
2. Malformed header. The length is 0, or MF is set and the length is not a multiple of 8. The
   fragment is dropped and counted ``malformed``. If its key matches an active context, that
   context is retired. A miss allocates nothing.
3. Oversize. ``last`` is beyond 255. The fragment is counted ``oversize`` and its key is entered
   in the reject table, replacing the older entry when both are in use. A matching active context
   is retired and a miss allocates nothing. A later fragment whose key matches a reject entry is
   dropped and counted ``oversize``, and it does not restart the entry's age. An oversize fragment
   whose key is already in the table leaves that entry and its age unchanged. An entry ages on
   ``cfg_tick`` and is freed when its age reaches ``cfg_timeout`` ticks. With ``cfg_timeout`` = 0
   entries never age out.
4. The key matches a complete or draining context. The fragment is dropped and counted
   ``duplicate``.
5. The key matches an active context. The hole update below decides.
6. The key misses. The lowest free context is allocated and the hole update runs on the fresh
   list {[0, 255]}. With no free context the fragment is dropped and counted ``no_context``.

Hole update
~~~~~~~~~~~

For a fragment with MF clear, the hole that contains ``first`` must also end at unit 255, or the
fragment is an overlap. The upper bound of that hole is then cut to the fragment's ``last``, so
the tail of the datagram's space is dropped without a descriptor. A second MF-clear fragment on a
context is an overlap.

Then the fragment must lie inside exactly one hole. If it equals the hole, the hole closes. If it
touches one end, the hole shrinks. If it lies strictly inside, the hole splits into two and takes
the lowest free descriptor, and with none free the context is retired as a descriptor overflow.
A fragment that touches no hole or spans received data is an overlap. A fragment that passes the
hole update is counted ``accepted`` and its payload is written.

For example, a datagram of 24 bytes sent in reverse order as [2, 2] with MF clear, then [1, 1]
and [0, 0], cuts [0, 255] to [0, 2], shrinks it to [0, 1] and [0, 0] and then closes it, using
one descriptor throughout. With all nine descriptors in use, an MF-clear fragment [20, 20] inside
the tail hole [16, 255] first cuts it to [16, 20] and then shrinks it to [16, 19], so it needs no
tenth descriptor. After [0, 3] and [10, 20] with MF set, the holes are [4, 9] and [21, 255], and an
MF-clear fragment [4, 5] is an overlap because the hole that holds it ends at unit 9.

Length check and completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the fragment's last beat the bytes received (the sum of ``in_keep`` over all beats) must
equal its length, ``in_keep`` must be 4'b1111 on every beat but the last, and the last beat's
``in_keep`` must be 4'b0001, 4'b0011, 4'b0111 or 4'b1111. A fragment that fails retires its
context as ``malformed``, and no record is sent even when it was the closing fragment. A fragment
that fails while it was already dropped is counted only once, as what it was dropped for. An
accepted fragment that then fails its length check is counted both ``accepted`` and
``malformed``. When its context times out before its last beat, the rest of the fragment is
dropped and its length check is not counted.

The datagram is complete when its MF-clear fragment has been seen, no hole is left, and the
closing fragment's last beat has passed the length check. The datagram length in bytes is
``8 * first + length`` of the MF-clear fragment, from 1 to 2,048.

Window buffer layout
--------------------

Context ``c`` owns words ``(c % 2) * 256 + unit`` of window macro ``c / 2``. Beat ``2i`` of a
fragment fills lanes 0 to 3 and beat ``2i + 1`` lanes 4 to 7 of the word at unit ``first + i``.
A write never leaves the context's own 256 words. Writes have priority over drain reads on one
macro, so the drain of context 0 waits a cycle whenever context 1 writes.

Drain
-----

The top sends ``dr_start`` only for a partition whose record is at the head of its drain order,
and never a second one before ``dr_last``. The partition then sends word 0, word 1 and the
payload words of its oldest complete datagram, one word in every cycle with ``dr_valid``.
``dr_ready`` is a stall only. It is taken into the pin register, and no word is sent in a cycle
whose registered ``dr_ready`` is 0, so at most four words follow the first cycle in which
``dr_ready`` is low at the pin. The merge absorbs them in the egress buffer, which it keeps
from filling (see Merge below).

Top
===

Completion collector
   One 8-entry record FIFO per partition takes the ``cq_*`` records. A partition can't have more
   than eight completions outstanding, so the FIFO never fills. The partition number of every
   record is written into a 32-entry drain order FIFO in the cycle the record arrives, several in
   one cycle in port order, and the writer moves records into the completion queue macro in that
   same order. Output order is then exactly completion order, which a round-robin writer would not
   keep under backlog. The arrival of a record stops that context's age counter.

Merge
   Takes the partition at the head of the drain order, sends it ``dr_start``, packs the two key
   words alone into one 128-bit word and pairs the payload words after them, and writes the egress
   buffer. The next drain starts in the cycle in which the last word of the current one arrives,
   and its first key word reaches the packer five cycles later (the ``dr_start`` flop, three
   cycles in the partition and the drain pin register), so four idle cycles separate two drains. It starts no drain while the completion queue holds 224 or more records, which leaves
   room for the 32 contexts that can complete meanwhile. The packer never stalls. Instead of a
   separate skid FIFO, ``dr_ready`` falls when the egress buffer holds 504 of its 512 entries,
   and the remaining room takes the at most seven words still on their way (four from the
   partition plus the flops at both ends of the bus).

Egress buffer and output slice
   The two egress macros side by side form one 512 x 128 FIFO. Each single-port macro splits its
   cycles between a write and a read, so the buffer sustains 64 bits per cycle in and out. A
   register slice drives the AXI4-Stream outputs and puts the record from the completion queue on
   ``eg_tuser`` at ``eg_tlast``.

Timeouts
   A tick counter makes one ``cfg_tick`` pulse every TICK core cycles. Each of the 32 contexts has
   an age counter, restarted by its ``ev_alloc`` and stopped by its record or its ``ev_free``.
   When the age reaches TIMEOUT ticks, ``tmo_valid`` goes to the partition with the context and
   its generation bit, so a late expiry of a freed and reused context is ignored there.

Counters
   Nine 32-bit wrapping counters per port, in ``ev_count`` order, cleared only by the core reset.

Register file and AHB slave
   The register file is in the core domain, so an AHB reset alone leaves the datapath running.
   The AHB slave in the ``hclk`` domain reaches it through a four-phase request and acknowledge
   handshake over two-flop synchronizers and holds ``ahb_hreadyout`` low meanwhile.

JTAG TAP
   IEEE 1149.1 TAP with IDCODE, BYPASS and the two BIST registers. The BIST start is a level in
   the BIST_CTRL register.

BIST controller
   Checks that the block is idle, runs the top's three macros one at a time and starts a collar
   in each partition (see `BIST plan`_).

Scan clock ring, clock muxes and reset synchronizers
   See `Clocking and reset`_ and `Scan plan`_.

Data formats
============

Lane 0 (bits [7:0]) carries the earliest byte on every bus, so in 32-bit beats, 64-bit drain words
and 128-bit egress beats alike. The 88-bit key is laid out as follows.

.. list-table:: Key
   :header-rows: 1

   * - Bits
     - Field
   * - [87:56]
     - source address
   * - [55:24]
     - destination address
   * - [23:16]
     - protocol
   * - [15:0]
     - identification

The checksum is the 16-bit ones'-complement sum, not complemented, of the datagram's payload taken
as big-endian 16-bit words (``byte[2i] << 8 | byte[2i+1]``), with an odd last byte padded by a
zero byte. It is computed by folding, ``s = s + w`` and then ``s = (s & 0xffff) + (s >> 16)`` for
each word, starting from 0. It is 0x0000 only when every payload word is zero. Fragment sums add
into the context's sum with the same end-around add, and because every fragment starts at an
8-byte boundary no byte swap is needed. For example, the payload 01 02 03 gives
0x0102 + 0x0300 = 0x0402, and the payload FF FF 00 01 gives 0xFFFF + 0x0001 = 0x10000, which
folds to 0x0001.

.. list-table:: Completion record (completion queue and ``eg_tuser``)
   :header-rows: 1

   * - Bits
     - Field
   * - [31:30]
     - port
   * - [29:28]
     - zero
   * - [27:16]
     - datagram payload length in bytes, 1 to 2,048
   * - [15:0]
     - checksum

.. list-table:: Drain words (``dr_data``)
   :header-rows: 1

   * - Word
     - Content
     - ``dr_keep``
   * - 0
     - [63:32] source address (key[87:56]), [31:0] destination address (key[55:24])
     - all ones
   * - 1
     - [63:56] zero, [55:48] protocol, [47:32] identification, [31:16] zero, [15:0] datagram
       payload length
     - all ones
   * - 2 onwards
     - payload word ``k`` holds payload bytes ``8k`` to ``8k + 7``, byte ``b`` in lane ``b % 8``
     - all ones, except on the ``dr_last`` word, where it marks the valid lanes from lane 0

The egress packet built from these words is given in the interface document.

Registers
=========

The register file holds the identification word, the enable, the status, the timeout tick and
timeout, the BIST result and the 36 counters. Their addresses, fields, reset values and AHB
behaviour are in the interface document.

Clocking and reset
==================

Clock domains and crossings
---------------------------

Every core flop of both levels and all 19 macros run on ``clk``. The AHB slave runs on ``hclk``,
the TAP and the scan clock ring on ``tck``. Three places cross between them, each through
``rau_sync2`` synchronizers:

* the AHB request and acknowledge between ``hclk`` and ``clk``, with address and data held
  stable in flops while the request is up,
* the synchronized core reset into ``hclk``, so the slave can answer ERROR while the core is in
  reset,
* the BIST start level from ``tck`` into ``clk``, and the BIST status back, qualified by a
  synchronized done flag.

In test mode a clock mux (``rau_clkmux``, select ``test_mode``) switches partition ``P`` to
``scan_clkP``, and the top's core and AHB clock roots to ``scan_clk4``.

Resets
------

The resets ``rst_n``, ``hresetn`` and ``trst_n`` are asynchronous and active low. Each is
synchronized in its own domain at the top by ``rau_reset_sync``, which asserts at once and
releases through two flops. The core reset reaches the partitions already synchronized. In test
mode the ``rst_n`` and ``hresetn`` synchronizers are bypassed and the pin controls the reset. The
``trst_n`` synchronizer stays in use in test mode, because the TAP and the ring counter are not
scanned. Every clock runs during a reset.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps running
     - Minimum length
   * - ``rst_n``
     - partitions, datapath, register file, counters, BIST controller, a BIST run in progress
     - AHB slave (answers ERROR), TAP, scan clock ring
     - 16 ``clk`` cycles
   * - ``hresetn``
     - AHB slave
     - core, partitions, datapath, register file, TAP
     - 8 ``hclk`` cycles
   * - ``trst_n``
     - TAP (instruction IDCODE, BIST start level 0), scan clock ring (phase 0)
     - core, AHB slave, a BIST run in progress
     - 8 ``tck`` cycles

A core reset alone makes the AHB slave answer ERROR to every transfer until it has seen the reset
end. A transfer that is in wait states when the core reset begins ends with ERROR, or with OKAY if
the core had already acknowledged it. The 16 cycles (136.5 ns) cover the release through the
core's two-flop synchronizer, the ``hclk`` side seeing the reset (up to three ``hclk`` cycles)
and one full handshake of a transfer that was in flight (up to three ``clk`` and three ``hclk``
cycles), about 86 ns in all, so no half-finished handshake survives the reset.

An AHB reset alone leaves a request that the core has already seen to finish whole. The
request's address and data flops have no reset and hold their value until the acknowledge is
seen low, and the slave's acknowledge synchronizer resets to 1, so after the reset the slave
takes no new transfer (it inserts wait states) until the core's acknowledge is low. The 8 cycles
(80 ns) cover the two-flop release and one trip of the acknowledge through its synchronizers.

A TAP reset alone returns the BIST start level to 0 and reloads the ring with phase 0. The core
starts a run only on a rising edge of its synchronized copy of the start level, with the edge
register reset to 1, so no reset of either side starts a run. A run already started goes on to
its end. The 8 cycles cover the two-flop release (20 ns) and the time for the core's copy of the
start level to follow it to 0 (three ``clk`` cycles).

No port accepts a transfer while the logic behind it is in reset. During a core reset
``rxP_ready`` and ``eg_tvalid`` are low and AHB transfers get ERROR. During an AHB reset
``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, as AHB-Lite asks. The slave's own
reset ends two ``hclk`` edges after ``hresetn`` rises, so the bus master must place the first
address phase on the third edge or later. In the same way the TAP leaves reset two ``tck`` edges
after ``trst_n`` rises, and the first TMS step that counts is on the third edge. During a TAP reset the
TAP is in Test-Logic-Reset and ``tdo_en`` is low. The resets may be applied together and in any
order.

Floorplan
=========

Partition
---------

The partition is a 1.4:1 rectangle whose standard cells fill 56% of the core area outside the
four window macros once it is routed. The floorplan stage derives the outline from the
synthesized netlist. It adds the growth of each flop that scan will replace, then 31% for the
clock tree, repair and hold buffers, which is what the routed layouts measured: ``part_final_6``
on the earlier column grew 32.6% over its synthesized and scan area, and ``part_final_7`` on the
paired floorplan below 31.6%. Sized with 32%, ``part_final_7`` came to 55.84% of its free core
(1,433.76 x 1,024.38 um die), under the 56% that the layout measure asks, so the outline is sized
with 31%. Routed at that size, ``part_final_8`` (2026-12-27, ``make_signoff_7``) grew 31.2% and
came to 56.1%.

.. list-table:: Partition outline (HOLES = 9, commit a054c35 RTL)
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - synthesized cells
     - synthesis report
     - 302,343 um²
   * - scan flops add
     - the scan twin less the plain flop, for each flop that scan replaces
     - 57,306 um²
   * - cells after tree and repair
     - 1.31 x (302,343 + 57,306) um²
     - 471,140 um²
   * - free core at 56%
     - 471,140 / 0.56
     - 841,321 um²
   * - core
     - free core + 4 x 150,102.4 um² of window macros
     - 1,441,730 um²
   * - core outline
     - 268 rows of 3.78 um at 1.4:1, width in 0.48 um sites
     - 1,422.72 x 1,013.04 um
   * - die
     - core + 4.8 um each side in x, 3.78 um each side in y
     - 1,432.32 x 1,020.60 um, 1,461,826 um², 1.4034:1

The outline goal of the sign-off limits, at most 1,470,000 um² of die, comes from the same
figures. ``part_final_6`` had about 475,100 um² of standard cells, 51.69% of its core less the
four window macros. At 56% those cells need a core of about 1,448,900 um², and the same margins
between core and die bring the die to about 1,469,000 um². The top's goal of 8,000,000 um² is
the partition column at that outline with the top's present strips and margins: a die of about
1,668 x 4,774 um, against 1,733.76 x 4,804.38 um with the earlier partition.

The four window macros (784.48 x 191.34 um each) stand against the east edge in two pairs, one
against the core's south edge and one against its north edge. In each pair the lower macro is
mirrored (MX), so both pin edges face one shared channel, as the top's egress macros do. The
write data, byte mask, BIST data and BIST address are common to all four macros, and in a
shared channel one wire of such a bus meets both macros' pins at the same x. The buses therefore
enter two channel mouths instead of four, and the channel height that a second set of channels
would take becomes a corridor between the pairs.

.. list-table:: Partition floorplan
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - west band
     - core width less the macro column, from the west core edge
     - 637.92 um
   * - shared channels
     - 98 um, rounded up to 26 rows, with each pair's upper macro on the next row boundary
     - 99.72 um each
   * - corridor
     - core height less 4 x 191.34 um and the two channels
     - 46.80 um
   * - macro halo
     - no rows within 2.4 um of a macro edge
     - 2.4 um
   * - west band density
     - the cells less the channels' own cells, on 639.36 x 1,016.82 um
     - about 67% (65.7% in ``part_final_6``)
   * - east pins
     - 165 pins in the two channel mouths and the corridor, 236 um of edge, Metal3
     - 1.4 um pitch
   * - west pins
     - 157 stream pins on 1,016 um, Metal3
     - 6.5 um pitch

The ingress, key match, hole table and context registers sit in the west band next to the
stream pins, which keeps the hole loop compact. Each macro's read data goes into a capture flop
at its pin, and the other cells on a net that reaches one macro only (its address and enables)
stand in its channel too. Everything that reaches more than one macro is placed in the west
band, the write-data registers and the drain mux among them. The channels and the corridor are
kept clear of them during global placement, and afterwards only repair and hold buffers can
join the channels' own cells there. A net into the macros of both pairs (85 of them: the write
data, the byte-mask and BIST buses, the BIST address and enables) gets a buffer at the west
mouth of each pair's channel before placement. Its trunk then turns north or south in the west
band, and each branch runs east in its own channel to the two pins at the same x. Without these
buffers the repair's Steiner trees joined the two channels straight over the inner macros
(``trial_pairs3``, 1,356 overflowed global-route edges there).

Over a macro almost no signal runs north-south. Metal1 to Metal3 are blocked by the macro, and
the gaps between its Metal4 supply rails are no usable tracks (the detailed router shorted wires
to the rails, ``part_droute_1``), so Metal4 is obstructed over the macros for both routers.
TopMetal1 stays open there, but the global router counts only a fifth of its tracks: with it
wide open many nets crossed the macros, where the detailed route of the earlier column stalled
at 1,071 markers after ten iterations (``part_droute_7``, runs/part_route_fence.rst), and with
it obstructed the macros' clock branch between the two channels went round through the west
band (runs/partition_pairs.rst). A bus that serves both pairs turns north or south in the west
band along the column's west edge, about 265 um from either channel mouth to the middle of the
column. Metal5 over the macros, outside the macro grid's straps, is left for east-west
crossings, with 30% of its tracks held back for the straps' vias.

The read data of each pair leaves its channel at the west mouth for the drain mux and the BIST
comparator in the west band, and the drain words then go east to the pins through the corridor.
The read data therefore crosses the column's west edge twice. The alternative, a drain mux at the
east end of the corridor, needs 256 read-data nets north-south over the inner macros on
TopMetal1, the demand that stalled the earlier route. The completion records, events and timeout
requests leave the west band through the corridor too. Pins use only the west edge (``in_*``)
and the east edge, and on the east edge only the two channel mouths and the corridor.

Routing and supplies stay on Metal1 to TopMetal1. Global routing keeps 40% of Metal2 and 20% of
Metal3 free everywhere, since crowding Metal2 slows the detailed route.

Top
---

The partitions form a column on the west with 40 um channels between them. A 30 um margin
between the die's west edge and the column holds the 628 stream port buffers (157 per port) and
their wires to the partition pins, which face the MAC. The top's three macros sit in a strip
along the north edge above partition 0. The two egress macros stand one above the other, the
lower one mirrored (MX), so both pin edges face one common 80 um channel, where the egress write
and read registers sit. The completion queue macro (416.64 x 118.78 um) is to their east. A strip
200 um wide between the partition column and the east edge holds the collector, merge, timeouts
and counters, and the four drain buses run north in it, registered at both ends. The AHB slave,
TAP and BIST controller sit in the north-east corner under their pins. The egress pins are on
the east edge near the egress buffer, the AHB, JTAG and scan pins on the north edge, and
``clk`` and ``rst_n`` on the east edge at mid-height.

The floorplan stage derives the die from the partition's outline and the strips' settings, and
the table gives it for the partition above.

.. list-table:: Top die
   :header-rows: 1

   * - Direction
     - Derivation
     - Value
   * - width
     - 4.8 um core margin + 25.44 um to the column (30 um, on the site grid) + 1,432.32 um
       partition + 200 um east strip, on the site grid, + 4.8 um core margin
     - 1,667.52 um
   * - height
     - 41.58 um to the column (40 um, on the row grid) + 4 x 1,020.60 um partitions +
       4 x 40 um channels + (191.34 + 80 + 191.34) um egress macros, on the row grid +
       20 um north margin + 3.78 um core margin
     - 4,774.14 um
   * - area
     - width x height
     - 7,960,968 um², against the goal of 8,000,000 um²
   * - north strip width
     - 784.48 um egress macros + 40 um + 416.64 um completion queue
     - 1,241.1 of 1,432.32 um above partition 0

The drain bus from partition 3 to the egress buffer is the longest top wire, about 4.5 mm. The
egress macros' shared channel is 80 um, since at 40 um and 60 um the two macros' data, address
and mask pins overflowed it in global routing. The channels between the partitions and the one
between the column and the macro strip take no cells: the clock tree builder places branch
buffers on the straight line between sinks, and a buffer legalized into such a channel drives a
net that can only cross a partition (runs/top_clock_tree.rst). Each partition's clock mux stands
at the partition's clock pin.

Power plan
==========

Each rail is fed from five taps on TopMetal2, three on one edge and two on the other, alternating
between the rails. VDD has three taps on the north edge and two on the south, VSS two on the
north and three on the south. The taps sit at these x positions, snapped to the nearest strap of
their rail:

.. list-table:: Supply taps (x in um from the west edge)
   :header-rows: 1

   * - Edge
     - VDD
     - VSS
   * - north
     - 278, 835, 1,392
     - 418, 1,252
   * - south
     - 418, 1,252
     - 278, 835, 1,392

The top's TopMetal2 straps run north to south over the whole die. In the top's own area they are
meshed by TopMetal1 bars running east to west in the channels. Over each partition they lie on
the partition's TopMetal1 straps, which also run north to south and are the partition's power
pins, and are joined to them along the overlap by TopVia2 arrays, so every tap feeds every strap.
Inside the partition, the TopMetal1 straps (4 um at a 75.6 um pitch) reach the Metal1 rails
through via stacks, and Metal5 straps (2 um at a 40 um pitch) run east to west over the window
macros, crossing the macros' Metal4 supply pins. ``VDD!`` and ``VDDARRAY!`` of every macro join
VDD.

The static drop limit of 2% per rail is divided between the levels, because their drops add.
The top's grid from the taps to the partition pins gets 1% and the partition gets 1%. Functional
drop is judged at 1.25 times the power of the ``workload`` run, which is the same as holding the
drop at the workload's power to 0.8% per level. Shift drop is judged at the shift simulation's
power against 1% per level, so shift sizes the grid only if its power exceeds 1.25 times the
workload's.

The strap width is derived for the mid-die point, which is farthest from the taps. A strap of
length ``L`` and resistance ``R``, with its current ``I`` drawn evenly along it, drops
``I R / 8`` at mid-die when both ends feed it equally. With three taps on one edge and two on the
other, the mid-die point is fed mainly from one edge, and we size for the one-ended bound of
``I R / 2``, four times as much. For all straps of one rail together, with total width ``n w``,
the drop is then ``Rs L I / (2 n w)``. With TopMetal2 at 0.0145 ohm/sq,
``L`` = 4,520 um and 12 mV (1% of 1.2 V), the total width per rail is
``n w >= 2,730 um x I / 1 A``. We plan with a workload power of 100 mW until the ``workload``
run on the final netlist gives its own figure. At 1.25 times that, 104 mA, the rail needs
285 um of TopMetal2, which we place as 29 straps of 10 um per rail, VDD and VSS side by side
5 um apart at a pitch of 57.6 um. The width scales with the measured power and was set again
once it was known: with the workload's 133 mW the straps are 22 um wide, with TopMetal1 bars of
12 um in the channels (runs/top_grid.rst).

TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side for over 50 um (the
kit's TM2.bR), in straps and rings too. Our own check measures this on the final layout.

Scan plan
=========

Scan flops replace every core and AHB flop of both levels. The TAP flops, the ring counter and
the macros are not scanned. Each partition has four chains and the top has ``TOP_CHAINS`` chains
(6 to start with), set after the first synthesis so that every chain of the block is within 10%
of the longest. Chains are stitched by placement, stay inside one scan clock domain and never
end on a synchronizer's first stage. A first stage is followed in its chain by its own second
stage, so its output drives nothing else and keeps its settling time. Clock gates are
scan-enabled (``rau_clkgate``, test enable from ``scan_en``). Scan ports are declared in the RTL
with outputs tied low, and the flow connects them.

The five scan clocks come from a one-hot ring counter of five flops on ``tck``, reset by the
synchronized ``trst_n`` to 5'b00001 (phase 0 in bit 0). Bit ``k`` takes bit ``k - 1`` for ``k``
from 1 to 4, and bit 0 takes the NOR of bits 0 to 3, so the ring reloads phase 0 within five
``tck`` cycles from any state, the empty one included. ``scan_clkK`` is the output of a clock
buffer (``rau_clkbuf``) after ring flop ``K`` and is forwarded on ``scan_clk_out[K]``. Each scan
clock is high for one ``tck`` period of the five, and the phases rise 10 ns apart, which spreads
the shift current over the 50 ns cycle and gives every path between two scan domains at least
10 ns for setup and 10 ns clear for hold.

``scan_en`` may change only between the phase-40 edge (``scan_clk4`` rising) and the next phase-0
edge. All five domains then see the same value of ``scan_en`` in one 50 ns cycle. The SDC times
``scan_en`` from ``scan_clk4``, and the scan ports of each chain are timed against the forwarded
clock of its domain.

.. list-table:: Scan pin map
   :header-rows: 1

   * - Pin
     - Chain
     - Timed against
   * - ``scan_in[4P + k]``, ``scan_out[4P + k]`` (P = 0 to 3, k = 0 to 3)
     - partition P, chain k
     - ``scan_clk_out[P]``
   * - ``scan_in[16 + j]``, ``scan_out[16 + j]`` (j = 0 to ``TOP_CHAINS`` - 1)
     - top chain j
     - ``scan_clk_out[4]``
   * - ``scan_en``
     - all
     - ``scan_clk_out[4]``
   * - ``test_mode``
     - all
     - static in test
   * - ``scan_clk_out[4:0]``
     - forwarded scan clocks
     - generated from ``tck``

The tester launches each domain's port data on the forwarded clock, which leaves the ring ahead
of the clock mux, the partition pin and the partition's tree. So that those inputs keep their hold
time, the layout delays each forwarded clock by a chain of delay cells on the way to its port, and
the AHB tree by a chain at its root until its registers' mean clock arrival meets the core tree's
(both trees take ``scan_clk4`` in test). In functional mode a forwarded clock is a ``tck`` output
with 6 ns of its 10 ns, which bounds its chain to six cells. The chains are sized by the layout at
the slow corner (``flow/test_clocks.tcl``).

A tester runs ``tck`` at 100 MHz, resets the TAP with ``trst_n``, sets ``test_mode`` and then
shifts at 20 MHz. One shift takes as many 50 ns cycles as the longest chain has flops.

BIST plan
=========

Memory BIST tests all 19 macros at speed through their BIST ports, with ``A_BIST_CLK`` on the
macro's own clock. A central controller at the top runs the top's three macros one at a time and
starts a collar in each partition that runs its four macros one at a time, so one macro per
partition and one top macro run together and BIST power stays under functional power.

Every macro gets March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0), first with a
solid background and then with a checkerboard. In the checkerboard, even data bits carry the
background and odd bits its complement, inverted on odd addresses. This is a logical pattern,
because we do not know the macros' internal bit and column order. Every read is checked against
the data that the march wrote there, never against another macro. The master's thesis "Research
on FPGA Test Methods" (《FPGA测试方法研究》, Microelectronics and Solid-State Electronics) notes in
section 2.2.3, on interconnect testing by BIST, that a response analyzer comparing two groups of
wires cannot identify a fault present in both groups. Two macros of one design compared with each
other would hide a common fault in the same way.

A march takes 10 operations per word and background, so a 512x64 macro takes 10,240 cycles and
the 256x32 macro 5,120. The partitions take about 41,000 cycles (350 us) for their four macros,
which sets the run time, and the top finishes its 25,600 cycles before them. ``A_BIST_EN`` rises
and falls only with one cycle of no access on either port before and after.

A run starts on a rising edge of the core's synchronized copy of the TAP start level. The
controller then checks that the block is idle:

* the enable has been off in effect for at least 16 cycles,
* every partition reports ``bist_idle`` (ingress, delay line and contexts free, no drain),
* the datapath reports ``dp_idle`` (record FIFOs, drain order, completion queue, skid FIFO,
  egress buffer and output slice empty, merge idle).

If the block is not idle the start is refused, and the refused flag stays set until the next
start. Otherwise the run starts. The partitions' enable is held off in hardware from the check
until the run has ended and the top's pointers are cleared, and a CTRL write during the run takes
effect only after it. The merge starts no drain, the egress reader stops and ``eg_tvalid`` stays
low. At the end a ``bist_clear`` pulse clears every top FIFO pointer and done is set. A run
leaves the reject tables, the counters and the CTRL, TICK and TIMEOUT registers as they were, and
reject entries go on ageing with the tick. A start
clears done, and a run that starts clears the fail bits, which are then sticky until the next
run.

.. list-table:: BIST fail bits
   :header-rows: 1

   * - Bit
     - Macro
   * - 4P + M (P, M = 0 to 3)
     - partition P, window macro M
   * - 16
     - egress macro 0
   * - 17
     - egress macro 1
   * - 18
     - completion queue

Timing budget
=============

At the slow corner (1.08 V, 125 C) a cycle of 8.5333 ns loses 0.25 ns to setup uncertainty and
about 5% of the path to OCV, so a register-to-register path has about 7.9 ns of cells and wire.
Hold uncertainty is 50 ps, and hold is also checked at the fast corner. A macro read gives its
data 6.4 to 6.7 ns after the clock at the slow corner, so read data goes straight into a capture
flop. The SRAM figures rest on the kit's Liberty models.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Outside the block
     - Inside the block
   * - port streams ``rx*``
     - 40% of 8.5333 ns
     - 5.12 ns
   * - egress ``eg_*``
     - 50% of 8.5333 ns
     - 4.27 ns
   * - AHB-Lite ``ahb_*``
     - 55% of 10 ns
     - 4.5 ns

The partition's port budgets are derived from the top's. A partition output flop and a top input
flop split one cycle of top wire, and the rx stream crosses the top in one buffer. The buffered
drain bus from partition 3 takes about 2.6 ns between a partition output flop and a top input
flop. The hole loop
is about 4.5 ns deep and the SRAM read path about 7.5 ns. Hold buffers must stay under 10% of
cell area, and the macro inputs, with up to about 1 ns of hold time at the slow corner, are the
main risk. The derivation of every constraint is in "Constraints".

Workload
========

The ``workload`` run of the testbench measures throughput and gives the activity for power. It
first sends latency probes on an idle block, one datagram at a time, each closed by a one-beat
fragment. It then sends 8-byte fragments back to back on all four ports while egress drains. On
each port two datagrams of 256 bytes (32 fragments each) are open at a time, their fragments
interleaved at random. Each datagram's fragments are sent in a local shuffle, in which a
fragment may come up to three places early, with never more than ``HOLES`` holes open. The run
reports ``dead_cycles_max`` (goal at most 4) and ``completion_latency_max`` (goal at most 8).

Known limits
============

* The egress takes 6 + ceil(L/8) core cycles per datagram of L bytes (its drain words and four
  cycles between drains), and one cycle more for each word that its partition writes into the
  window macro that holds the datagram while the drain still has words of it to read, since
  writes have priority over drain reads on a macro. So it reaches 64 bits per cycle only near
  2 KB. For example, 16-byte datagrams leave at one per 8 cycles and 64-byte ones at one per 14
  when no such write falls in their drain. Faster traffic fills the contexts, and new datagrams
  are then dropped and counted ``no_context``.
* A context holds at most 2 KB of payload. Larger datagrams are retired as oversize.
* ``HOLES`` bounds the number of gaps that a datagram may have at once. An order that leaves more
  gaps retires the datagram as a descriptor overflow, which is counted. Eight-byte fragments at
  units 1, 3, 5 and so on overflow after ``HOLES`` - 1 of them.
* A datagram whose key is reused while the earlier one waits for drain is dropped as a duplicate.
* A fragment whose first beat comes at most (TIMEOUT - 1) x TICK + 5 clk cycles after the first
  beat that allocated a context finds it active, and one that comes TIMEOUT x TICK + 5 cycles or
  more after finds it timed out. Each lower context of the same port that expires at the same
  time delays the expiry by one cycle.
* The BIST checkerboard is logical, not physical.
* The counters wrap at 2^32 and are cleared only by the core reset.
