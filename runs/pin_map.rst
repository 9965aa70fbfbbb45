Pin map and integration tables
==============================

The scan chain, BIST, pin and supply tap tables of doc/integration.rst are written by
``scripts/pin_map.sh`` from the build's files, so that they can be written again on the rebuilt
layouts. Three generators share one reader of OpenROAD's Verilog (``scripts/netlist.py``).

* ``scripts/scan_map.py`` traces every ``scan_out`` port back through buffers and scan flops (Q
  from SCD) to its ``scan_in`` port, across the partition instances, and every flop's clock back
  through buffers, clock gates and the muxes' scan inputs to a ring buffer of the scan clock
  ring. It compares each chain flop by flop with ``chains.txt`` and fails on any difference.
* ``scripts/bist_map.py`` takes the macro instances and their sizes from both netlists and the
  engine index of each top macro from the BIST wiring of the RTL.
* ``scripts/layout_map.py`` groups the signal pins of the top's ``final.def`` by edge and layer
  and lists the TopMetal2 taps, five per rail.

Each writes its table between two ``.. generated`` comment lines of the document, and the first
two also write ``doc/scan_chains.csv`` and ``doc/bist_map.csv``. ``scripts/scan_shift.sh`` and
``scripts/bist_gate.sh`` read the CSV files and fail when a row or the document's table differs
from the netlists. The scan shift also requires each chain's data to arrive after the table's
length, and the BIST run requires the planted macro to set the table's fail bit.

Every run below is from 2026-12-27 on ``part_final_6`` inside ``top_final_11``, at commit
2e3ae09, with ``nice -n 10`` and at most two threads. The partition's files were read from
``rau_part_old_fp``, the copy of ``part_final_6``'s build kept beside the rebuild, and the models of
the gate-level runs were copies of those built for ``own_checks_11`` (the same sources, so the
same content stamp).

The top's chain list
--------------------

``build/rau_top/chains.txt`` had been written again by the rebuilt top's scan stage (05:08) before
the tables were made, and it no longer belongs to ``top_final_11``. The generator refused it::

    scan_map: FAIL /var/cache/rau-build/rau_top/chains.txt: chain 16 flop 0 is
      u_datapath.u_merge.in_data[3][52]$_DFF_P_ in the list and
      u_datapath.u_collector.g_record[3].u_fifo.push$_DFF_PN0_ in the netlist

The two lists hold the same 4,236 flops in four chains of 1,059, in another order. The top's rows
were therefore traced from ``top_final_11``'s ``final.v`` alone (``scan_map.py list``). The
partition's chain list of ``part_final_6`` agrees with its netlist flop by flop.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``pin_map_1``
     - ``scripts/pin_map.sh`` on the layouts above
     - 20 chains, 19 macros, 9 pin groups and 10 taps written
   * - ``scan_shift_map_1``
     - ``scripts/scan_shift.sh`` with ``doc/scan_chains.csv``
     - PASS, chains=20 longest=1059 shortest=987 shifts=2154
   * - ``bist_gate_map_1``
     - ``scripts/bist_gate.sh`` with ``doc/bist_map.csv``
     - PASS, macros=19, the fault planted in macro 9 reported, 351 us
   * - ``scan_shift_map_bad_1``
     - the same with a copy of the table that gives ``scan_out[6]`` 986 flops
     - FAIL, on the table and on the shift
   * - ``bist_gate_map_bad_1``
     - the same with a copy of the table that swaps fail bits 9 and 10
     - FAIL, on the table and on the planted run
   * - ``pin_map_bad_1``
     - the static checks on copies of the document with one first flop and one tap position
       changed
     - FAIL, both

The failing runs printed::

    scan_map: scan_out[6] flops: table 986, netlist 987
    scan_map: FAIL chains=20 table=/var/cache/h_integ/bad/scan_chains.csv misses=1
    scan_shift: scan_out[6]: /var/cache/h_integ/bad/scan_chains.csv gives 986 flops, the data does
      not arrive after 986 shifts
    scan_shift: FAIL chains=20 longest=1059 shortest=987 shifts=2154 misses=1 sim_seconds=29
    scan_shift: FAIL /var/cache/h_integ/bad/scan_chains.csv does not match the netlists (scan_map)

    bist_map: fail bit 9 instance: table u_part2/u_window.g_macro[2].u_sram.u_macro, netlist and
      RTL u_part2/u_window.g_macro[1].u_sram.u_macro
    ...
    bist_gate: planted run: fault in macro 10, failed macros 9
    bist_gate: FAIL macros=19 planted=missed planted_macro=10 bist_us=351 sim_seconds=100
    bist_gate: FAIL /var/cache/h_integ/bad/bist_map.csv does not match the netlists (bist_map)

    scan_map: /var/cache/h_integ/bad/integration.rst: scan table line 121 reads
      '- ``u_part3/u_holes.writeback_first[23]$_DFF_P_``', the netlist gives
      '- ``u_part3/u_holes.writeback_first[22]$_DFF_P_``'
    layout_map: /var/cache/h_integ/bad/integration_taps.rst: the taps table differs from
      /var/cache/rau-build/rau_top/final.def

Found on the way
----------------

The supply taps of ``top_final_11`` are not at the x positions of the plan's power section. The
grid stage puts them on the straps nearest to 0.18, 0.58 and 0.92 of the die width (VDD north)
and 0.36 and 0.88 (VDD south), and the sign-off configuration lists those positions. The
integration document gives the layout's positions.

Reading ``rau_ctl_bist`` for the interface document showed that a CTRL write that sets the
enable register in the cycle in which the controller acts on a start edge, or in the cycle before,
lets ``cfg_enable`` high for one cycle after the run has started. A scratch simulation of
``rau_ctl_bist`` alone (not committed) showed the one cycle for the write one and two cycles after
the start level, and a refused start for a write at the same time as the level. The partition's
ingress opens ``in_ready`` for a cycle on such a pulse. The interface document states the outcome
and the rule that CTRL is not written while a start request is pending. The RTL is unchanged.

Not checked
-----------

* The fail bit of only the planted macro (9) is confirmed by simulation. The other 18 rows are
  checked by their instance, size and BIST access counts.
* The pin and tap tables are compared with the DEF only by ``layout_map.py check``, which no
  check of the sign-off or of CI runs.
* The tables of the rebuilt layouts are not written yet.
