Memory BIST on the gate-level netlists
======================================

``scripts/bist_gate.sh`` runs the memory BIST of all 19 macros on the
gate-level ``rau_top`` and checks that every macro passes and that a planted
read fault is reported for its own macro alone. It uses the same model as the
scan shift run (``runs/scan_shift.rst``): the top netlist, the partition
netlist in its four instances, the kit's SRAM models and zero-delay cell
models made from the Liberty functions.

The bench (``tb/gate/rau_gate_tb.sv``) starts the run as the RTL bench does.
After the resets it resets the TAP, reads IDCODE and the ID register, waits 40
``clk`` cycles with the unit disabled and scans 1 into BIST_CTRL. It then reads
BIST_STATUS over the TAP every microsecond until done is set, and finally
reads the BIST register over AHB-Lite.

Two runs go side by side. The clean run uses the kit's SRAM models as they
are. The planted run uses a copy of the kit's SRAM core model made by
``scripts/gatesim/plant_sram.py``, in which the read data of one macro flips
one bit at one address (by default partition 2, window macro 1, address 300,
bit 17, which is fail bit 9). The copy also counts the BIST writes and reads
of every macro. The check passes when

* the clean run ends with done set, neither running nor refused, no fail bit
  over the TAP and over AHB (BIST register 0x0100_0000), and IDCODE
  0x1524_1001,
* the planted run ends with exactly the planted macro's fail bit set, the same
  over the TAP and over AHB,
* all 19 macros made 10 BIST writes and 10 BIST reads per word, which is
  March C- with its two backgrounds.

The script fails on a missing netlist, a build or simulation error, a line it
can't read, a run that does not finish within 1,500 us of simulated time and
a simulation that runs over 10 minutes.

Results
-------

============================================  =============  =================  =========  ==========  ======
netlists                                      planted macro  planted result     BIST time  simulation  result
============================================  =============  =================  =========  ==========  ======
both levels from ``place.odb`` (``--place``)  9              fail bits 0x00200  351 us     76 s        PASS
both levels from ``place.odb`` (``--place``)  18 (queue)     fail bits 0x40000  351 us     91 s        PASS
partition from ``cts.odb``, top placed        9              fail bits 0x00200  351 us     100 s       PASS
partition from ``groute.odb``, top placed     9              fail bits 0x00200  351 us     82 s        PASS
partition ``final.v``, top placed             9              fail bits 0x00200  351 us     87 s        PASS
============================================  =============  =================  =========  ==========  ======

The 512x64 macros made 5,120 writes and 5,120 reads each and the completion
queue 2,560 of each. The run takes 351 us from the start request to done, as
the plan's 41,000 partition cycles give. The printed line for the placed
netlists was::

    bist_gate: PASS macros=19 planted=detected planted_macro=9 bist_us=351 sim_seconds=76

The second row planted the fault in the completion queue with
``--plant u_collector.u_queue 200 5``. The top's final netlist was not
available for these runs. Each model takes about 3.5 minutes to build, and
the two runs take 70 to 100 seconds together.

Bad input
---------

``--bad`` plants the fault in the clean run as well, which must then fail.

::

    $ scripts/bist_gate.sh --place --bad
    bist_gate: clean run: macros 9 failed
    bist_gate: clean run has a planted fault
    bist_gate: FAIL macros=19 planted=detected planted_macro=9 bist_us=351 sim_seconds=91

A missing final netlist stopped the script with a FAIL line and exit status 1.

Limits
------

The models have no delays, so the run shows the BIST control, the data paths
to and from the macros and the readout over the TAP and AHB-Lite, not the
timing of the macro pins at ``clk`` speed, which static timing covers in the
bist mode. One planted fault at a time is checked.
