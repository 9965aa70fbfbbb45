Hand-off views
==============

``make handoff`` (``scripts/handoff.sh``) writes the views that the chip team gets into
``build/handoff`` and reads each kind back. It reads only the routed databases of both levels
(``final.*``) and the partition's flow views, and rebuilds no stage. What it hands off and how the
chip is to use it are in doc/integration.rst ("Hand-off views"). This record covers how the views
are made and what the read-back checks gave.

The runs below are on the snapshot of ``part_final_7`` and ``top_final_11`` taken on
2026-12-27. The snapshot's top was built on the older partition (the ``part_final_6`` layout,
1,498.56 x 1,028.16 um), so both levels were taken from that older partition and the top. The
older partition came without views and without ``final_pg.v``, so its flow views were written
again first, one corner a session, with ``flow/views.tcl`` and ``constraints/rau_part/func.sdc``,
and its ``final_pg.v`` with ``write_verilog -include_pwr_gnd`` from its ``final.odb``, as
``flow/final.tcl`` writes it. The target is to be run again on the rebuilt layouts.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - What
   * - ``handoff_lvs_1``
     - ``6da2918+``
     - the kit's LVS deck on the partition, by hand, with a CDL written from ``final.odb``
   * - ``top_views_1``
     - ``cba5ecb+``
     - the top's slow view, by hand, until it passed its own checks
   * - ``handoff_1``
     - ``cba5ecb+``
     - ``make handoff``, stopped in the top's fast view (below)
   * - ``handoff_2``
     - ``89932e5``
     - ``make handoff``, 35.5 min; every check passed but LVS, which was stopped when its comparison
       changed (below)
   * - ``handoff_3``
     - ``1721611``
     - ``make handoff``; its 12 Liberty views and every figure of its checks are those of
       ``handoff_2``, and its LVS passed
   * - ``handoff_lvs_2``
     - ``1721611``
     - the LVS step on a netlist with two nets swapped
   * - ``handoff_4``
     - ``572f063``
     - ``make handoff`` on ``part_final_8`` inside ``top_final_12`` (the rebuilt layouts); the
       partition's Liberty read-back failed (below); its LVS was cut off when the machine stopped
   * - ``handoff_5``
     - ``ef03081``
     - ``make handoff`` on ``part_final_9`` inside ``top_final_13``, whose partition has buffers at
       its pins; every read-back passed (below)
   * - ``handoff_6``
     - ``40c8b82``
     - ``make handoff`` on the signed-off ``part_final_11`` inside ``top_final_16``; every
       read-back passed (below)

How the views are made
----------------------

The Liberty views come from ``flow/views.tcl`` with ``VIEWS_HANDOFF`` naming an output folder,
one corner a session, for either level. The top's session reads the partition's flow views, the
SRAM Liberty of the corner and the top's own parasitics. The option does four things that the
flow's partition views did not need:

- Every clock gets its own clock pin and slew shift (the top has ``clk``, ``hclk`` and ``tck``).
  The shift of the register latencies over the clock slew may spread by 10 ps, where the partition
  had needed 6 ps: ``handoff_1`` stopped with ``views: a clock slew of 0.64 ns moves the register
  latencies of tck unevenly (0.006324000000000052 ns apart)`` at the fast corner.
- ``tdo`` and ``tdo_en`` are launched on the falling edge of ``tck``, so their arcs count from that
  edge (1.645 ns at the slow corner, not 6.645 ns, ``top_views_1``). The tool's own table reads
  1.735 ns there, so its tables must now bound the arrivals to 5% or 0.12 ns.
- ``rst_n``, ``hresetn`` and ``trst_n`` are bounded by a maximum delay that ignores the clock
  latency. Their setup check is the data path with the register's margin, without the clock, and
  does not move with the clock slew. The tool's own figure (-3.388 ns for ``hresetn``) counts the
  latency and is not compared.
- The clock-to-output arcs carry the derate, the late arrivals in a late library and the early
  ones in an early library, and their load axis counts the output pin's own capacitance. Without
  that, ``bist_fail[1]`` of the partition (a pin of 5.2 fF) read 24 ps late in the port check.

Without the option the flow's views are byte for byte the same as before: all three corners of the
older partition's views, their LEF and their reports were written with the script of ``6da2918``
and with this one and compared with ``cmp``.

The SPEF of each corner is the nominal extraction (``final_typ.spef``) with the corner's scale in
its ``C_UNIT`` line, which is what the views were written from. The flow's ``final_fast.spef`` holds
0.79 of the nominal capacitance (0.000517 against 0.000658 pF on the hundredth net of the top).

Each mode's SDC is written by ``write_sdc`` after the mode's files are read on the routed database
with the three corners loaded and the clocks propagated. The func file of the top has 2,914 lines,
with every port delay counting from one register's clock pin (``-reference_pin``).

Read-back
---------

.. list-table:: Checks of ``handoff_3``
   :header-rows: 1

   * - Check
     - Result
   * - GDS of the top holds every cell's layout
     - PASS: 304 cells, none empty but the SRAMs' placeholder cells; 4 ``rau_part``, 18
       ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and 1 ``RM_IHPSG13_1P_256x32_c2_bm_bist`` placements;
       the partition inside has as many shapes of its own on every layer, and as many placements
       of every cell, as ``rau_part.gds``
   * - LEF against GDS, partition
     - PASS: 324 pins, 365 pin shapes each on a pin shape of its name and layer, outline
       1,498.56 x 1,028.16 um equal to the die area drawn in the GDS, ``VDD`` and ``VSS``, 6 layers
       obstructed
   * - LEF against GDS, top
     - PASS: 959 pins, 1,073 shapes, outline 1,733.76 x 4,804.38 um, 7 layers obstructed
   * - antenna areas of the top's abstract
     - PASS: 696 inputs with a gate area, 243 outputs with a diffusion area
   * - Liberty against the full netlist
     - PASS at both levels and both corners (below)
   * - LVS of the partition
     - PASS with the SRAMs as black boxes; the deck alone finds no match (below)

The Liberty check times every port both ways and subtracts. The full side reads the level's
``final.odb`` in openroad with the hand-off SPEF of the corner, the func SDC as sign-off reads it
and, at the top, the partition's flow views. The view side places the hand-off view once in a
wrapper in sta, reads the late and the early view as the maximum and minimum library and times it
with a ports-only form of the same constraints. That form is written by the full session:
``write_sdc`` of its constraints, with each ``-reference_pin`` dropped and the pin's clock arrival
at the corner added to an input delay or taken from an output delay (the late arrival for
``-max``, the early one for ``-min``, as the timer takes a reference pin), and every command on an
inner pin, cell or net left out. The view's own cell
derates are set to 1.0, as doc/integration.rst asks of the chip, while the drivers at its pins keep
the SDC's. The clocks' own ports are not compared.

.. list-table:: View less full netlist, port slack (ps)
   :header-rows: 1

   * - Level
     - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - partition
     - slow
     - +0.3 to +2.1
     - -2.2 to -0.7
     - -2.1 to +0.5
     - -0.4 to +1.9
   * - partition
     - fast
     - +0.3 to +0.9
     - -1.0 to -0.4
     - -1.1 to +0.1
     - 0.0 to +1.1
   * - top
     - slow
     - -1.2 to +10.9
     - -12.1 to +0.3
     - -11.9 to -2.4
     - +2.5 to +10.9
   * - top
     - fast
     - -1.0 to +8.0
     - -8.8 to +0.4
     - -9.3 to -1.6
     - +1.4 to +8.5

The partition has 180 inputs and 139 outputs, the top 691 inputs (688 with a hold check, the
three resets having none) and 243 outputs. We put the top's offsets of about 10 ps at the slow
corner down to its clock pin: the ``sg13g2_buf_2`` of the SDC drives 91.7 fF of port net there, which
the view takes as the pin's capacitance, so the wrapper's driver sees a lumped load where the full
netlist sees the wire.

Three things were found by this check, by hand on the views of ``top_views_1`` and of the
partition. Before the views' load axis counted the pin capacitance, the partition's outputs read
up to 24 ps apart. Before the view session kept the drivers' derates, the top's inputs read 21 ps
apart for setup. And ``rst_n`` read 47 ps apart until a bounded reset's check stopped moving with
the clock slew.

LVS
---

The CDL is written by OpenROAD's ``write_cdl`` from the hand-off's ``rau_part_pg.v`` with the kit's
cell and SRAM CDL as masters, and the kit's KLayout deck (``run_lvs.py``, deep mode) compares it
with ``rau_part.gds``. In ``handoff_lvs_1`` the deck took 1:27:35 and 1.58 GB, of which 57 minutes
went to its RF MOS model mapping after extraction, and reported::

    ERROR : Netlists don't match

The mismatch is inside the kit's SRAM macro. Two of its leaf cells do not match their CDL under
the deck (``RSC_IHPSG13_CDLYX1_DUMMY``, whose CDL resistor ``lvsres`` is extracted as
``res_metal1``, and ``RSC_IHPSG13_WLDRVX8``, whose extracted cell holds its two PMOS devices but
not its NMOS),
so the deck skips the macro and every circuit above it, ``rau_part`` included. The LVS step
therefore reads the deck's database again and compares its layout and schematic netlists once
more with KLayout's netlist comparer, the SRAM macros blanked to black boxes and the deck's
resistor and capacitor limits kept. On ``handoff_lvs_1`` that comparison matches (48 circuits,
1 min 50 s).

In ``handoff_3`` the step ran beside the views, on the CDL written from the hand-off's own
``rau_part_pg.v``. The deck again reported no match after 1:33:33 at 1.5 GB, and the comparison
with the black boxes matched::

    handoff_lvs: PASS rau_part elapsed=1:33:33 peak_gb=1.5 deck="no match"

It is the longest step of ``make handoff``, which took 1:36:02 in all.

The top was not run. Its GDS holds the four partitions as one cell, which deep mode extracts once,
but on the partition alone the deck took 1:27 to 1:36, 57 minutes of it in the model mapping, so
the top will not finish in 45 minutes. Its memory would stay well under 20 GB, going by the
partition's 1.6 GB.

Bad inputs
----------

Each check was run once on a planted fault, the first four on the files of ``handoff_2`` and the
LVS step on the snapshot's partition GDS, which ``rau_part.gds`` copies.

.. list-table:: Planted faults
   :header-rows: 1

   * - Check
     - Planted
     - Printed
   * - LEF against GDS
     - ``in_key[66]`` of the partition's LEF moved up by 5.04 um, six tracks
     - ``in_key[66]: Metal3 (0,575.72;0.72,575.92) lies on no Metal3 pin shape of that name in the
       GDS``, ``handoff_lef: FAIL ... problems=1``
   * - merged GDS
     - the top's GDS against the present partition's GDS (``part_final_7``)
     - ``rau_part in rau_top differs from .../rau_part/final.gds in placements of VIA_TopVia1EWNS
       (243 against 233), ...``, ``handoff_merged: FAIL ... problems=2``
   * - Liberty, top
     - the fast views against the slow netlist
     - ``handoff_ports: FAIL worst_ns=+4.9701 at="scan_out[8] setup" limit_ns=0.02 problems=1865``
   * - Liberty, partition
     - the fast views against the slow netlist
     - ``handoff_ports: FAIL worst_ns=+2.3345 at="cq_len[2] setup" limit_ns=0.02 problems=638``
   * - LVS
     - the ``A`` nets of two ``sg13g2_nand2_1`` (``_11228_`` on ``net7587`` and ``_2200_``) swapped in
       ``rau_part_pg.v``
     - ``circuit rau_part: NoMatch``, ``handoff_lvs: FAIL rau_part elapsed=1:36:16 peak_gb=1.5
       deck="no match" reason="netlists do not match with the SRAMs as black boxes ..."``

The rebuilt layouts (``handoff_4``)
-----------------------------------

``make handoff`` ran on ``part_final_8`` inside ``top_final_12`` at ``572f063``. It wrote every
view (GDS, LEF of both levels, late and early Liberty a corner, netlists, SPEF, the SDC of the
eight mode files, ``MANIFEST`` of 36 files). The top's Liberty read-back passed. The partition's
failed: ``scan_in[2]`` read +104 ps in hold at the slow corner and -77 ps in setup at the fast
corner between the view and the full netlist, and ``scan_in[1]`` and ``rst_n`` 25 to 30 ps, against
the limit of 20 ps. The partition's LVS was still running when the machine stopped, and the run's
log did not survive. The cause is in the partition's layout, not in the views: those inputs had no
cell at their pins and drove 0.8 to 1.33 mm of wire straight from the pin, which a timing view can
only lump onto the top's driver. runs/port_buffers.rst gives the figures and the fix in the
placement stage (a buffer at every data pin, checked at placement and tree). ``make handoff`` is to
run again on layouts built with it.

The layouts with port buffers (``handoff_5``)
---------------------------------------------

``make handoff`` ran on ``part_final_9`` inside ``top_final_13`` at ``ef03081``, beside the top's
record run. It wrote the same 36 files, and the read-backs gave the lines below (the four port
checks in the order partition slow and fast, then top slow and fast):

.. code-block:: text

   handoff_merged: PASS cells=303 RM_IHPSG13_1P_256x32_c2_bm_bist=1 RM_IHPSG13_1P_512x64_c2_bm_bist=18 rau_part=4
   handoff_lef: PASS pins=324 supply_pins=2 shapes=360 size=1432.32x1020.6 obstructed=6
   handoff_lef: PASS pins=959 supply_pins=2 shapes=1069 size=1667.52x4774.14 obstructed=7
   handoff_ports: PASS worst_ns=-0.0024 at="in_key[22] hold" limit_ns=0.02
   handoff_ports: PASS worst_ns=-0.0011 at="dr_data[49] setup" limit_ns=0.02
   handoff_ports: PASS worst_ns=-0.0109 at="rx1_key[43] hold" limit_ns=0.02
   handoff_ports: PASS worst_ns=-0.0089 at="eg_tdata[12] setup" limit_ns=0.02
   lef_antenna: PASS pins=959 gate_pins=696 diff_pins=243

The partition's worst port now differs by 2.4 ps between its view and the full netlist, where
``handoff_4`` read 104 ps at ``scan_in[2]``. The partition's LVS gave, as in ``handoff_3``, no match from the
kit's deck and a match with the SRAMs as black boxes, and the target ended with its verdict after
99 minutes::

    handoff_lvs: PASS rau_part elapsed=1:37:05 peak_gb=1.6 deck="no match"
    handoff: PASS checks=9 out=build/handoff

The signed-off layouts (``handoff_6``)
--------------------------------------

``make handoff`` ran on ``part_final_11`` inside ``top_final_16`` (2026-12-29, 06:31 to 07:51,
80 min, beside other work). Every read-back passed: the merged GDS (304 cells, 18
``RM_IHPSG13_1P_512x64_c2_bm_bist``, one ``RM_IHPSG13_1P_256x32_c2_bm_bist``, four ``rau_part``),
the antenna values of the top's LEF (696 gate and 243 diffusion pins), both LEFs against their
GDS, and the Liberty views against the full netlists at the slow and fast corners, worst
2.4 ps at the partition (``in_key[22]`` hold, slow) and 10.9 ps at the top (``rx1_key[23]`` hold,
slow). The partition's LVS gave no match from the kit's deck and a match with the SRAMs as black
boxes::

    handoff_lvs: PASS rau_part elapsed=1:22:11 peak_gb=1.5 deck="no match"
    handoff: PASS checks=9 out=build/handoff

Left open
---------

- The LVS of the top was not run (above). ``HANDOFF_LVS_TOP=1`` runs it.
- The SRAM macros are black boxes in the LVS comparison, so their insides are left to the kit.
- ``handoff_3``'s ``MANIFEST`` listed the manifest's own temporary file (``MANIFEST.tmp``, 0 bytes).
  The script now writes that file under ``work/``, and the manifest in ``build/handoff`` was
  written again with that code: 36 files, 411 MB.
- The SDC of a mode counts its port delays from the register nearest the mean clock arrival over
  the three corners together, where sign-off picks it in a session for each corner. The hand-off
  takes no SDC that sign-off wrote, since the snapshot holds no sign-off record.
- The typical views are written and handed off, but the port check runs at the slow and fast
  corners only.
