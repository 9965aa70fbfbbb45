Scan shift on the gate-level netlists
=====================================

``scripts/scan_shift.sh`` shifts a pattern through all 20 scan chains of the
block and checks that every bit leaves its ``scan_out`` pin after exactly as
many shifts as the chain has flops. It simulates the whole gate-level
``rau_top``, with the partition netlist in ``u_part0`` to ``u_part3``, the 19
macros from the kit's SRAM models and zero-delay models of the standard cells
that ``scripts/gatesim/cell_models.py`` makes from the Liberty functions. The
clock gate ``sg13g2_slgcp_1`` is modelled as a latch open while its clock is
low, with ``GATE`` or ``SCE`` as its enable, and fill, decap and antenna cells
are empty. Verilator compiles the model in about 3.5 minutes with four jobs,
and the model is kept until a netlist or a model changes.

The bench (``tb/gate/rau_gate_tb.sv``) drives the pins the way a tester does.
It runs ``tck`` at 100 MHz, holds ``trst_n``, ``rst_n`` and ``hresetn`` low
for ten ``tck`` cycles with ``test_mode`` high and then releases them, so the
scan clock ring starts at phase 0 and the partitions and the top shift on the
forwarded clocks ``scan_clk0`` to ``scan_clk4``. At the falling ``tck`` edge
inside the ``scan_clk4`` high phase it samples ``scan_out`` and sets
``scan_en`` and the next ``scan_in`` bits, so every domain sees them for one
whole 50 ns ring cycle. Sample ``n`` is taken after ``n`` shifts.

Each chain gets its own 16-bit marker (0xA500 plus its port number), then the
sequence 0011 over a whole chain load, then the inverted marker and a fill
that pushes all of it out. The chain lengths come from ``chains.txt`` of both
levels. Partition chain ``k`` of ``u_partP`` is read on ``scan_out[4P + k]``
and top chain ``j`` on ``scan_out[j]``. For each chain the check requires
that sample ``n`` equals the bit shifted in ``L`` shifts earlier, for every
``n`` from the chain length ``L`` to the end. On a miss it searches for the
delay at which the data does arrive and prints it. It also requires every
chain to be at least 90% of the longest chain of both levels.

The script fails on a missing file, a line of a chain list or of the trace
that it can't read, a chain set other than ports 0 to 19, a build or
simulation error and a simulation that runs over 10 minutes.

Results
-------

============================================  ======  =======  ========  ======  ==========  ======
netlists                                      chains  longest  shortest  shifts  simulation  result
============================================  ======  =======  ========  ======  ==========  ======
both levels from ``place.odb`` (``--place``)  20      1,059    987       2,154   25 s        PASS
partition from ``cts.odb``, top placed        20      1,059    987       2,154   29 s        PASS
partition from ``groute.odb``, top placed     20      1,059    987       2,154   24 s        PASS
partition ``final.v``, top placed             20      1,059    987       2,154   21 s        PASS
============================================  ======  =======  ========  ======  ==========  ======

The partition netlists of the clock tree and global route stages carry the
buffer tree and 380 and 751 hold buffers, and the partition's final netlist
also has 228 antenna diodes. The shift was the same on all of them. The top's
final netlist was not available for these runs. The printed line for the
placed netlists was::

    scan_shift: PASS chains=20 longest=1059 shortest=987 shifts=2154 sim_seconds=25

Every chain is within 7% of the longest (987 against 1,059 flops).

Bad inputs
----------

``--bad netlist`` copies the partition netlist and swaps the scan inputs of
flops 500 and 501 of chain 2 (counted from 0 at the scan input), which takes
flop 500 out of the chain into a loop of its own. ``--bad chains`` lists top
chain 17 with its last flop missing. Both runs failed as they should, and the
swapped netlist failed on the partition's final netlist too (flops
``read_data[176]`` and ``read_data[177]`` of the chain list made after the
clock tree stage).

::

    $ scripts/scan_shift.sh --place --bad netlist
    bad_input: SCD of u_holes.g_store[2].copy_valid[3]$_DFF_P_ and u_holes.g_store[4].copy_last[21]$_DFF_P_ swapped in chain 2
    scan_shift: scan_out[2] (u_part0 chain 2): length 987 expected, data arrives after 986 shifts
    scan_shift: scan_out[6] (u_part1 chain 2): length 987 expected, data arrives after 986 shifts
    scan_shift: scan_out[10] (u_part2 chain 2): length 987 expected, data arrives after 986 shifts
    scan_shift: scan_out[14] (u_part3 chain 2): length 987 expected, data arrives after 986 shifts
    scan_shift: FAIL chains=20 longest=1059 shortest=987 shifts=2154 misses=4 sim_seconds=17

    $ scripts/scan_shift.sh --place --bad chains
    bad_input: chain 17 listed with length 1058 instead of 1059
    scan_shift: scan_out[17] (top chain 17): length 1058 expected, data arrives after 1059 shifts
    scan_shift: FAIL chains=20 longest=1059 shortest=987 shifts=2154 misses=1 sim_seconds=28

A missing final netlist, a missing chain list and a chain list with a stray
line each stopped the script with a FAIL line and exit status 1.

Limits
------

The models have no delays, so the run shows connection, clocking and order of
the scan clock phases, not hold or setup on the chains, which static timing
covers in the shift mode. The check measures each chain's length at the pins
and does not compare the flop names in ``chains.txt`` with the netlist.
