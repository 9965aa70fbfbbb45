Partition view for the top
==========================

Until the partition is routed, the top reads an abstract written from the
partition's placed database: ``write_abstract_lef`` for the LEF and
``write_timing_model`` at the slow corner for the Liberty view
(``make abstract``). Both are estimates.

The first timing model put 14.4 ns of clock tree delay on the partition's clock
pin, the delay of the bare clock net to 3,778 flops through the clock gates,
which ``write_timing_model`` counts into every arc even with ideal clocks. The
top then failed by 9.3 ns at the partitions' pins (``top_place_1``)::

    8.28 ^ u_part3/clk (rau_part)
  -10.68   -2.40   macro clock tree delay
   -1.64   -4.04   library setup time

The view is now written after a quick tree built in the same session (clusters
of 8, root buffer ``sg13g2_buf_16``), which gives 2.3 to 2.7 ns. The placed
database is not changed. The top then met setup at placement by 0.105 ns
(``top_place_2``). The views were written with the functional SDC, which sets a
driving cell on every input, so each arc also holds the clock port's driver.

part_views_1: derated views and antenna areas
---------------------------------------------

2026-12-27, commit ``7874756``, on the routed partition of ``part_final_6`` and the top of
``top_final_11``.

The top's sign-off times each partition copy through ``build/rau_part/views``, and flat timing
times the same paths through the partition's own cells. Up to this run the two disagreed at the
partition pins by up to 0.5 ns, and by 84 ps of hold at ``u_part3/in_key[66]`` at the fast corner
(``view_agreement_1``, below). The views differed from flat timing in five ways:

- The 5% derate of the SDC was missing. ``write_timing_model`` takes the SDC's derates out while it
  writes a model, so a model written with them and one written without are byte for byte the same.
  Inside the partition the derate is worth 0.10 to 0.22 ns on an input check at the slow corner
  (the clock tree alone is 2.4 ns).
- The slew at the data pin was fixed. The tool writes each check as one number, for the slew of the
  SDC's driver (``sg13g2_buf_2``), and counts that driver's delay into the check, where the top
  adds its own driver again. The top's partition pins see 0.05 to 1.7 ns of slew at the slow
  corner, and a slew of 1.8 ns in place of 0.06 ns adds up to 0.57 ns to an input's setup check
  there (``in_key[14]``).
- The slew at the clock pin was 0, from the bare clock pin that the views are written from, while
  the top's clock muxes give 0.14 to 0.16 ns at the slow corner and about 0.07 ns at the fast
  corner. That moves every latency inside by about 75 ps at the slow corner.
- The partition's wire on each output was lumped. The tool's clock-to-output tables lump it onto
  the driving ``sg13g2_buf_1``, which reads 61 to 102 ps later at the slow corner than the timer's
  own arrival.
- The fast corner's capacitance was low. ``flow/final.tcl`` (and ``flow/extract.tcl``) write the
  fast SPEF with ``adjust_rc`` by 0.88/1.12 after 1.12, but ``adjust_rc`` scales the extraction,
  not the previous call's result, so ``final_fast.spef`` holds 0.79 of the nominal capacitance
  where sign-off takes 0.88. Those two scripts are unchanged here.

How the views are made now
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/views.tcl`` still writes each corner in a session of its own (``make views``), from
``final_typ.spef`` with the corner's scale in its ``C_UNIT`` line, as sign-off scales its own
extraction (slow 1.12, fast 0.88). Every input, the clock included, is driven by a bare slew with
no driving cell. ``write_timing_model`` then gives the view's pins, capacitances and arcs, and its
numbers are replaced as below.

.. list-table:: What the view holds
   :header-rows: 1

   * - Arc
     - Table
     - From
   * - setup and hold at each input (recovery and removal at ``rst_n``)
     - clock pin slew (0.02 to 0.64 ns) by data pin slew (0.02 to 1.8 ns)
     - the 20 worst paths from the pin with the SDC's derates in force, data late against the clock
       early for setup and the reverse for hold: data delay less clock latency plus the register's
       margin, the largest, at each data slew
   * - clock to each output
     - clock pin slew by load (1 to 300 fF)
     - the arrival at the output port with the load at the port, without derates, since the top
       derates the partition's arcs as cell delays (it derates no check)
   * - output transition
     - load
     - the slew at the output port
   * - clock tree insertion, early and late
     - clock pin slew
     - the tool's figure

The clock pin's slew changes only the first buffer of the tree, so every register latency moves by
the same amount (within 2 ps, checked) and the checks and arcs are shifted by it. At the slow
corner the latency moves by -73 ps at 0.02 ns and +142 ps at 0.64 ns against 0.16 ns.

The session stops when its own figures disagree: without derates the checks from the paths must
equal the tool's (they do to 0.01 ps at every corner), with derates each must be larger, and the
tool's output tables must bound the arrivals to 5%. Run on a copy of the SDC without
``set_timing_derate`` (fast corner), it stopped with ``views: the fast model and the paths disagree:
718 found``, the first line ``bist_mode hold rise: derated 0.5307534919906843 ns, not above
0.5307534919906843``.

From ``build/rau_part/reports/views_checks_slow.rpt`` (data slew 0.06 ns, clock slew 0.16 ns)::

    # input check edge: tool, underated paths, derated paths
    in_key[66]           hold  rise   1.18416   1.18416   1.29263
    in_key[66]           setup rise  -1.10916  -1.10916  -1.00069
    rst_n                setup rise   0.98973   0.98973   1.20599
    # output edge: tool, late and early arrival, slew (load 0.02340 pF)
    dr_valid             rise   3.50034   3.40245   3.40244   0.17226

A corner takes about 5 minutes. Early and late arrivals at the outputs are equal without
derates, so the one table that Liberty allows for both serves setup and hold alike.

Agreement at the partition pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/view_agreement.sh`` times a set of partition pins both ways and subtracts. The views
side reads the top's ``final.odb`` in openroad with the views as the partition's Liberty, the
top's sign-off SPEF, the mode's SDC, propagated clocks and the 5% derates, as sign-off's slack
check does. The flat side reads ``final.v`` of both levels in sta with the partition's SPEF on each
copy, as ``scripts/flat_timing.tcl`` does. Both take the port delays' reference register over the
top's own registers, as sign-off does (flat timing's own session also counts the partitions'
registers and the SRAMs, which moves the reference by 0.13 ns at the slow corner and would show at
every port path). The set is the lowest and highest bit of every port of each copy, and
``in_key[66]``: 27 inputs and 26 outputs a copy, scan and test pins aside. For each pin it
takes the worst setup and hold path through it, and prints flat less views. The script fails on
a difference over 20 ps, a pin that one side times and the other does not, a missing input
(``--views /nonexistent``: ``view_agreement: FAIL reason="missing input
/nonexistent/rau_part_slow.lib"``) and a session that does not finish.

``view_agreement_1`` is the views of ``part_final_6``, ``view_agreement_2`` those of
``part_views_1``, both against the same flat sessions (func; bist gives the same figures).

.. list-table:: Flat less views (ns), 108 input and 104 output pins at each corner
   :header-rows: 1

   * - Corner
     - Pins
     - Check
     - ``view_agreement_1`` mean (range)
     - ``view_agreement_2`` mean (range)
   * - slow
     - inputs
     - setup
     - -0.158 (-0.526 to -0.023)
     - -0.003 (-0.014 to +0.001)
   * - slow
     - inputs
     - hold
     - -0.109 (-0.210 to +0.231)
     - +0.003 (-0.000 to +0.016)
   * - slow
     - outputs
     - setup
     - +0.018 (+0.001 to +0.032)
     - +0.009 (+0.002 to +0.028)
   * - slow
     - outputs
     - hold
     - -0.008 (-0.017 to -0.001)
     - -0.008 (-0.021 to -0.002)
   * - fast
     - inputs
     - setup
     - -0.058 (-0.194 to -0.007)
     - -0.001 (-0.007 to -0.000)
   * - fast
     - inputs
     - hold
     - -0.056 (-0.099 to +0.073)
     - +0.001 (+0.000 to +0.007)
   * - fast
     - outputs
     - setup
     - -0.025 (-0.035 to -0.015)
     - +0.003 (+0.001 to +0.008)
   * - fast
     - outputs
     - hold
     - +0.023 (+0.016 to +0.031)
     - -0.003 (-0.007 to -0.001)

The worst difference fell from -0.526 ns (``u_part3/bist_start``, setup at the slow corner, from
``part_bist_start[0]`` behind a 1.6 ns ``sg13g2_buf_2`` stage) to +0.028 ns. At
``u_part3/in_key[66]`` the fast corner's hold read 0.3304 ns with the old views, 0.2459 ns with
the new ones and 0.2461 ns flat.

Six pin checks of the slow corner stay over 20 ps, all at outputs on a ``sg13g2_buf_1`` with a
long wire outside: ``bist_fail[0]`` of three copies (+0.020 to +0.028 ns setup, -0.021 ns hold on
``u_part3``), ``u_part3/bist_fail[3]`` (+0.025 ns) and ``u_part2/dr_keep[7]`` (+0.021 ns). Here flat
timing is the one that differs from the layout: on a net that crosses the partition's edge it
keeps the top's parasitics only, so the output buffer drives 7.9 fF in the flat session, while the
partition's own wire to its pin adds 2.5 fF (2.8 fF at the slow corner) that the view counts. The
view is therefore the closer of the two to the layout, and flat timing reads these paths up to
28 ps better for setup and 21 ps worse for hold. Both
``view_agreement`` runs end with ``view_agreement: FAIL`` against the 20 ps bar, the first with
``worst_ns=-0.5257``, the second with ``worst_ns=+0.0282``.

The top's sign-off with these views (``signoff run signoff/rau_top.toml --only timing`` on the
layout of ``top_final_11``, ``top_signoff_views_1``) passes slack in every mode at every corner
and ends ``SIGNOFF PARTIAL`` with 6 passed, clocks and electrical open on their pending items
(port skew, and 65.01 fF at egress buffer 1 ``A_DOUT[2]``), as in ``top_signoff_11``.
Setup is unchanged (+0.012 ns, func and bist at the slow corner). The worst hold moved from
+0.010 ns (func, fast corner, ``u_part0/dr_data[32]`` into ``u_merge``, in ``top_signoff_11``) to
+0.020 ns (capture and shift, fast corner, ``rx3_key[54]`` into ``u_part3/in_key[54]``), the path
and figure that flat timing read in ``flat_timing_9`` (+0.020 ns into ``u_part3/key[54]``), where
the old views read more. In func at the fast corner the worst hold is now +0.039 ns at
``u_part0/in_keep[1]``.

What the views still leave out:

- A path that ``set_max_delay -ignore_clock_latency`` bounds (the BIST results into the TAP's
  ``tck`` registers) counts from the partition's clock pin, so it carries the partition's clock
  latency (2.9 ns at the slow corner), which flat timing leaves out. These bounds pass by over 3 ns.
- The views are written in the functional mode, with ``scan_en`` and ``test_mode`` held low, and
  hold no arc at the scan pins, so the shift and capture modes were not compared.
- The early abstract (``flow/abstract.tcl``) still holds the tool's own timing model.

Antenna areas on the abstract's pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's pins had no antenna values, so the top's antenna check took a net that ends at a
partition input for one without a gate, and never judged it. ``flow/views.tcl`` (at the slow
corner) now lists the cell pins on each port's net of the routed partition, and
``scripts/lef_antenna.py`` adds the sum of their gate areas to each input and the diffusion area
of the driver to each output, from the standard-cell and SRAM LEFs. The areas stand on the pin's
own layer, as LEF 5.8 reads them for a block's pin (the cells state theirs on Metal1)::

    PIN in_key[66]
      DIRECTION INPUT ;
      USE SIGNAL ;
      ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal3 ;

.. list-table:: Areas of a few pins (``part_views_1``)
   :header-rows: 1

   * - Pin
     - Cells on its net inside
     - Area (um2)
   * - ``clk``
     - ``clk_pin_buffer13683`` (``sg13g2_buf_16``)
     - gate 1.4508
   * - ``in_key[66]``
     - ``input12671`` (``sg13g2_buf_1``)
     - gate 0.1807
   * - ``scan_en``
     - a ``sg13g2_buf_1`` and two ``sg13g2_antennanp``
     - gate 0.1807
   * - 82 inputs such as ``in_key[44]``
     - a ``sg13g2_dlygate4sd3_1``
     - gate 0.1092
   * - ``dr_valid`` and the other 138 outputs
     - a ``sg13g2_buf_1`` driver
     - diffusion 0.7086

182 inputs have a gate area and 139 outputs a diffusion area; ``test_mode`` reaches no cell and
gets none. A diode on an input net (``scan_en``) is left out, which keeps the top's check on the
strict side. After writing, the script checks the LEF against the cells: each pin must hold exactly
the statement its net calls for, with the value to 0.0001 um2 and on its pin's layer, and no pin may
hold one it should not. It failed on each bad copy of the LEF:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``in_key[66]`` without its line
     - ``in_key[66]: 0 antenna statements, one ANTENNAGATEAREA expected``, ``lef_antenna: FAIL``
   * - ``dr_valid`` with 0.7068 for 0.7086
     - ``dr_valid: ANTENNADIFFAREA 0.7068 where the cells give 0.7086``, ``lef_antenna: FAIL``
   * - ``clk`` on Metal1
     - ``clk: ANTENNAGATEAREA on Metal1, its pin on Metal3``, ``lef_antenna: FAIL``
   * - the abstract as written before
     - 321 problems, ``lef_antenna: FAIL``

``check_antennas`` on the top's ``final.def`` (``top_final_11``) read with the new LEF
(``top_antenna_views_1``) judges 728 partition pins (182 on each copy), none of them in the old
one, and finds no violation either way. The worst is ``u_part1/rst_n`` at a cumulative ratio of
83.2 against 200 on Metal4; most partition inputs have their top buffer beside the pin.

Note that the top's database takes the partition's pins from the LEF that its floorplan reads,
the early abstract, and sign-off's antenna check reads that database, not
``build/rau_part/views/rau_part.lef``. The same script therefore gives the early abstract its areas
too, from the cells on the port nets of ``cts.odb`` (``make abstract``, checked the same way). 29
of its inputs differ from the routed partition: 23 reach a ``sg13g2_buf_1`` there (0.1807 um2),
ahead of which later hold repair put a delay cell (0.1092 um2), five a ``sg13g2_buf_1`` that became
a ``sg13g2_buf_2`` (0.2132 um2), and ``scan_en`` three ``sg13g2_buf_1`` (0.5421 um2), of which
one remains beside two diodes. The
top sees the areas only once it is built again from its floorplan.
