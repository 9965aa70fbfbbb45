Completion latency probe
========================

The locked goal ``bench_completion_latency_max`` counts cycles from a closing fragment's last
accepted beat to the record in the top's first register (``u_datapath.cq_valid``). The testbench
sees only the key beat on ``eg_tvalid``, so it subtracts a fixed part, ``RECORD_TO_EGRESS``,
from the cycles it measures at the ports.

We read that part once with a scratch copy of the bench that printed the cycle in which the
record register was seen high, beside the bench's own closing-beat cycle, in the ``workload``
run (seed 1, commit f9ba472 RTL). The copy was built from the sign-off bench's build command and
is not part of the project.

.. code-block:: text

   PROBE record 0 73 69      (port, cycle seen in the record register, closing-beat cycle)
   PROBE record 0 120 116
   PROBE record 1 167 163
   ...
   FIGURE completion_to_egress_max 17

On the idle block the record register is seen 4 cycles after the bench's closing-beat cycle and
the key beat is offered 17 cycles after it. The partition's schedule in the plan counts one cycle
more (the record is held in cycle 5 of the plan's numbering), so we take the conservative count
and set ``RECORD_TO_EGRESS`` to 12, which makes the printed figure 5 against the goal of 8.

A top whose record-to-egress part grows only raises the printed figure. A change that shortened
that part would hide latency in the partition, so the probe has to be repeated whenever the
collector, merge or egress pipeline changes.
