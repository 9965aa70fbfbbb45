Flat timing
===========

The sign-off run of the top times the partitions through their Liberty view, so paths inside a
partition and their share of a path across its pins are left to the view. ``scripts/flat_timing.sh``
times the whole block flat instead. It runs one OpenSTA session of ``scripts/flat_timing.tcl`` for
each mode (func, shift, capture, bist) at each corner (slow and fast), with one corner loaded per
session.

Each session reads the Liberty of its corner, the partition's final netlist and the top's final
netlist, and links ``rau_top`` with ``rau_part`` as a module, so that no partition copy is a black
box. It reads the top's SPEF and then the partition's SPEF once for each copy, with
``read_spef -path u_partN``. It sources ``constraints/rau_top/MODE.sdc`` with the clock tree taken
as built, so the port delays refer to the register at the mean clock arrival, propagates every
clock and sets derates of 0.95 early and 1.05 late on cells and nets, as the SDC and the place
stage do. The SPEF files are read again after the SDC, because OpenSTA times the SDC's output loads
wrongly until then.

.. list-table:: Views of each corner
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM macros
     - SPEF
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``*_slow_1p08V_125C``
     - ``parasitics/slow_1p08V_125C.spef``
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``*_fast_1p32V_m55C``
     - ``parasitics/fast_1p32V_m40C.spef``

The kit has no SRAM view at -40 C, so the fast corner takes the macros' -55 C view, as the sign-off
runs do. By default the netlists are ``build/signoff/rau_part/layout/final.v`` and
``build/signoff/rau_top/layout/final.v`` and the SPEF files lie beside them under ``parasitics/``.
``--part-dir``, ``--top-dir``, ``--part-netlist`` and ``--top-netlist`` name others.

The script prints the worst setup and hold slack of every mode and corner with the start and end of
each worst path, and a closing line ``flat_timing: PASS`` or ``FAIL`` with the worst of all. Setup
includes recovery and hold includes removal. The full path reports are written to
``build/checks/sta/flat_timing/MODE_CORNER.rpt``. It fails on any negative slack and on any session that
can't run, which covers a missing file, a module or cell that does not link, an instance without a
timing view, a partition count other than four, an SDC error, a time-out of 40 minutes and a result
line that does not parse. It also fails when more than 10 loaded drivers carry no parasitics. A
driver with no load, such as an unused input, is counted apart. ``--no-spef`` skips the parasitics
for development, and then the run always fails as not signed.

A session of the whole block took 7 to 10 minutes and 5.5 GB on the development netlists, so the
sessions run one at a time unless ``--jobs`` allows up to four. The eight sessions take about an
hour.

Development runs
----------------

No final netlist or extracted SPEF existed yet. Netlists and estimated parasitics were written from
the placed databases of both levels (partition 23:02, top 23:30) into ``build/checks/sta/dev/`` with
``write_verilog`` and ``estimate_parasitics -placement -spef_file``, and the check ran on them::

    scripts/flat_timing.sh --part-dir build/checks/sta/dev/rau_part --top-dir build/checks/sta/dev/rau_top \
      --out build/checks/sta/flat_dev

The session of func at the slow corner was cut short by an edit of the script during the run,
and it was run again on its own with ``--modes func --corners slow``. Each session linked 121,223
cells with four partition copies, and every loaded driver was
annotated. The 18 drivers without parasitics are AHB inputs with no load.

=======  ======  ===========  ===========  ==================================================
mode     corner  setup (ns)   hold (ns)    result
=======  ======  ===========  ===========  ==================================================
func     slow    -87.960      -205.255     timed
func     fast    -66.554      -165.416     timed
bist     slow    -87.960      -205.255     timed
bist     fast    -66.554      -165.416     timed
shift    both                              did not run, SDC error
capture  both                              did not run, SDC error
=======  ======  ===========  ===========  ==================================================

The run ended with ``flat_timing: FAIL setup_ns=-87.960 setup_at=bist/slow hold_ns=-205.255``.
The placed databases have no clock tree, so every clock net is one estimated wire to thousands of
pins, and these slacks only show that the check runs and fails. The worst setup path is the
recovery path from the core reset synchronizer to ``u_part0/cq_csum[6]``, and the worst hold path
ends on a window macro's ``A_WEN`` inside ``u_part3``.

Shift and capture stopped in ``scan_clocks.sdc`` with ``scan_clk_out[0] has 0 clock wrapper
buffers in its fan-in``. The five scan clock buffers
``u_control.u_scan_ring.g_buffer[K].u_buffer.u_cell`` are in the top's ``pdn.odb`` but not in its
``place.odb``, so the placement stage removes them, and the scan clocks can't be defined on the
placed top. On a netlist of the top's ``pdn.odb``, without parasitics, both modes were read and
timed (slow setup -53.393 ns, hold -84.647 ns; fast setup -17.549 ns, hold -34.440 ns).

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the partition netlist with one ``sg13g2_nand2_1`` turned into ``sg13g2_nand2_7``, func at
       the slow corner (``build/checks/sta/bad/rau_part_unlinked.v``)
     - ``flat_timing func/slow: did not run: rau_top does not link, a module or cell is missing``,
       exit 1
   * - a partition folder without ``parasitics/`` (``--part-dir build/checks/sta/bad``)
     - ``flat_timing: FAIL reason="missing input build/checks/sta/bad/parasitics/slow_1p08V_125C.spef"``,
       exit 1
   * - ``--no-spef`` on the development netlists
     - every mode and corner timed or failed as above, then ``flat_timing: FAIL ... parasitics=none
       ... no parasitics read, so the figures are not signed``, exit 1

In OpenSTA the SDC's mean clock arrival also counts the SRAM clock pins, which an OpenROAD session
leaves out, so a port delay may refer to a slightly different register than in the sign-off run.

Final runs
----------

On the final layouts the check runs on the final netlists and the parasitics that the two
sign-off runs write (``build/signoff/rau_part`` and ``build/signoff/rau_top``), eight sessions two
at a time, every net annotated; its rows are ``flat_timing_N`` in runs/runs.csv. ``flat_timing_9``
(commit ``08978fc``, ``part_final_6`` inside ``top_final_11``) is the first that passes: setup
+0.012 ns in func and bist at the slow corner, on the path and with the figure that sign-off reads
(egress buffer 1 ``A_DOUT[12]`` into ``mbist_egress1_q[12]``), and hold +0.020 ns in shift and
capture at the fast corner, from ``rx3_key[54]`` into ``u_part3/key[54]``, where sign-off, timing
the partition through its view, reads more.
