Completion latency at the partitions' pins
==========================================

The locked goal ``bench_completion_latency_max`` (at most 8) counts cycles from a closing
fragment's last accepted beat to the record held in the top's first record register, the one
that takes ``cq_*`` from the partition. We now measure it at the partition's own pins in every
bench run, on the RTL and on the gate-level netlists.

Measurement
-----------

``tb/rau_tb_completion.sv`` is bound into every ``rau_part`` instance and samples its pins a
quarter period after the falling edge of its clock. Cycle 0 is the cycle in which the closing
fragment's last beat is on the partition's pins with ``in_valid`` and ``in_ready`` high, as in the
plan's completion schedule. When ``cq_valid`` is high on the pins in cycle n, the top's first
record register holds the record in cycle n + 1, and n + 1 is the figure of that record. The
partition's schedule gives 5 (record on the pins in cycle 4).

Each record is matched to the closing beat that caused it, by port and by context, not by order:

* ``ev_alloc`` names the context that a fragment allocated, two cycles after that fragment's first
  beat, so the monitor knows the key of every live context. ``ev_free`` ends it.
* The monitor adds each fragment's units to the context of its key. The closing beat is the last
  beat of the fragment after which the MF-clear fragment has been seen and every unit up to it
  is covered. Only datagrams in the model's egress list for that port and segment can close, so a
  fragment that covers the last hole but fails its length check is not taken for a closing one.
* A record on ``cq_*`` is matched to the waiting closing beat of the same context, and its length
  and checksum must equal the model's.

A run fails on a record with no waiting closing beat, on a closing beat without its record by
figure 8, on a record that comes later than that, on an ``ev_alloc`` with no first beat two
cycles earlier, and, at the end, on closing beats still waiting or on fewer records than packets
that left the egress port. The run prints ``FIGURE completion_records``,
``completion_latency_direct_min`` and ``completion_latency_direct_max``.

The sign-off bench may not look inside the design. With a ``dut.u_part0.cq_valid`` reference, or
with the bind, in the bench's files, sign-off's design check fails at both levels:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/rau_tb.sv:1275 bind rau_part

So the monitor is not in design.json. ``scripts/gatesim/bench.sh rtl`` and
``scripts/gatesim/bench.sh gate PART_NETLIST TOP_NETLIST`` build the bench with it, on the RTL or on
the two netlists with the kit's SRAM models and the Liberty cell models, and run every run of
design.json from random initial values (``+verilator+seed+1``). A run passes with ``BENCH PASS``,
no ``BENCH FAIL`` and the completion lines.

The bench that sign-off builds still prints ``completion_latency_max`` as the key beat's cycle on
``eg_tvalid`` less ``RECORD_TO_EGRESS`` (12), from the ``workload`` run's latency probes. The part
is no longer taken on trust: where the monitor is bound, the ``workload`` run fails when this
port figure comes out below the direct one.

Results
-------

All runs on 2026-12-27, sources of commit ``54c151f``. The netlists are
``build/rau_part/final.v`` of ``part_final_6`` and ``build/rau_top/final.v`` of
``top_final_11``, copied from the main build.

.. list-table:: Direct figure per bench run (records matched, figure min and max)
   :header-rows: 1

   * - Run
     - ``completion_rtl_1`` (RTL)
     - ``completion_gate_1`` (final netlists)
   * - ``test=workload``
     - 776, 5 to 5
     - 776, 5 to 5
   * - ``test=shift``
     - 0 (no traffic)
     - 0 (no traffic)
   * - ``test=bist``
     - 60, 5 to 5
     - 60, 5 to 5
   * - ``test=resets``
     - 122, 5 to 5
     - 122, 5 to 5
   * - ``test=errors``
     - 132, 5 to 5
     - 132, 5 to 5
   * - ``test=dr1``
     - 111, 5 to 5
     - 111, 5 to 5
   * - ``test=dr2``
     - 48, 5 to 5
     - 48, 5 to 5
   * - ``test=dr13``
     - 388, 5 to 5
     - 388, 5 to 5
   * - ``test=random1``
     - 76, 5 to 5
     - 76, 5 to 5
   * - ``test=random2``
     - 80, 5 to 5
     - 80, 5 to 5

Every record in every run has the figure 5, so idle probes and sustained traffic alike take the
schedule's cycles. The gate-level model took 540 s to build and its ten runs 28 minutes, most of
it ``bist`` (1,170 s). In both ``workload`` runs the port figure is also 5 (``completion_to_egress_max``
17), equal to the direct one.

Sign-off's own bench and gatesim checks (``top_bench_1``, ``signoff run signoff/rau_top.toml
--only design,bench,gatesim -j 2``, 548 s for gatesim) pass on the same commit and netlists, with
the port figure:

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 315 s
   PASS  gatesim      20 of 20 items passed, 548 s
   figures: ... bench_completion_to_egress_max=17 bench_completion_latency_max=5 ...
   SIGNOFF PARTIAL rau_top (not signed off): 3 passed; ...

Its eight ``workload`` runs on the synthesized and final netlists (three random starts and all
ones each) print ``completion_latency_max 5``. ``signoff run signoff/rau_part.toml --only
design,bench`` passes too.

Bad inputs
----------

Each fault below was put into a scratch copy of ``rtl/part/rau_part.sv`` (or of the bench) and run
with ``test=workload`` on the RTL. None is in the repository.

.. list-table::
   :header-rows: 1

   * - Fault
     - First line of the run
     - Result
   * - ``cq_valid`` four cycles late, fields not delayed
     - ``completion port 0: record for context 0 came with figure 9, over 8``
     - fail
   * - third ``cq_valid`` pulse of every partition dropped
     - ``completion port 3: closing beat in cycle 528 (context 0) has no record within 8 cycles``
     - fail
   * - ``cq_ctx`` names the neighbouring context
     - ``completion port 0: record for context 1 (length 12, checksum ef30) with no closing beat``
     - fail
   * - ``RECORD_TO_EGRESS`` set to 13 in the bench
     - ``completion latency 4 from the ports is below 5 at the partitions' pins``
     - fail
   * - the whole record one register later
     - ``completion_latency_direct_max 6``, port figure 6
     - pass, figure 6

In the dropped and late cases the monitor fails before the egress checker sees a wrong packet.

Not checked
-----------

* Sign-off's bench and gatesim runs cannot carry the monitor, so the goal is still judged on the
  port figure. The monitor guards that figure only in the project's own runs, which CI does not
  run yet.
* The gate-level runs used one random start and only the final netlists, not the synthesized ones.
* ``tb/gate/rau_gate_tb.sv`` (scan shift and BIST on the netlists) sends no fragments, so it has
  nothing to measure.
