Timing ECO on the routed levels
===============================

The stage ``eco`` (``flow/extract.tcl``, then ``flow/eco.tcl``) repairs timing and the
electrical limits on the routed database after the antenna rounds, at the slow and fast corners,
from parasitics extracted in a session of their own. It runs two rounds: the first from the
antenna stage's database, the second from the first round's, on the parasitics extracted from
it. At the top a session of its own (``flow/test_hold.tcl``) first repairs the hold of the scan
test modes.

A round
-------

1. Nets that the antenna stage's last route left with markers, and its nets over the antenna
   ratio, lose their wires and are routed again. Where a marker touches a macro's routing
   obstruction, Metal5 is obstructed over the first 25 um of that macro beside it
   (``ECO_SHORT_REACH``).
2. A macro input over its slew limit gets a ``sg13g2_buf_4`` beside its pin, outside the macro,
   that drives it alone.
3. The driver of each pin over its slew or capacitance limit, and the tree buffer of each register
   clock pin slower than ``ECO_CLOCK_PIN_SLEW`` (0.19 ns at the slow corner), takes the next
   stronger cell of its function, up to three steps.
4. An output over its capacitance limit whose cell has no stronger twin (a macro's output, a delay
   cell) gets a ``sg13g2_buf_4`` beside it that takes over the net.
5. A register clock pin still slower than the bar moves to a leaf net within 200 um that has room
   under the fanout limit, a fast driver and an arrival within 0.25 ns of the pin's.
6. Hold repair with ``scan_en`` free, then setup repair; no buffer is removed, and at the
   partition setup repair sizes and swaps only (``ECO_SETUP_ARGS``).
7. Legalization moves only new and resized cells: every other cell is locked meanwhile.
8. Every net on a new, moved or resized cell loses its wires; with the nets of steps 1 and 5 it
   is routed again incrementally, and the antenna rounds of the antenna stage follow.

What the earlier ECO taught
---------------------------

A ``repair_design`` on the extracted wires was tried for the slew and capacitance misses of the
first sign-off. On the top (``top_eco_3``) it split fanout nets with ``sg13g2_buf_1`` cells that
then drove up to 392 fF with a 2.5 ns slew; the setup repair after it could not undo them
(RSZ-0062, buffers are kept in this stage), and the final slow-corner setup fell from -0.259 ns
to -3.790 ns. Steps 2 to 5 take its place.

The partition's first ECO (``part_eco_1``, 2026-12-25, ``fadd414``) kept 4 markers through 20 further
iterations: the short of net8156 (window macro 0's and 1's ``A_DIN[20]``) on Metal4 at the
south edge of macro 1. The database showed the cause: the net leaves macro 1's pin north, and
with Metal4 and TopMetal1 obstructed over the macro the router took Metal5, which stays open
there, and dropped to Metal4 inside the macro onto its VDD rail. Routing the net again alone
(``part_eco_2``, a trial at ``cc48539``) made the same short; with Metal5 held off the first
25 um of the macro beside it the route ended with 0 markers. Its antenna rounds, which had run
30 iterations each against that short, then took one round with 0 nets left.

After ``part_eco_2`` (one round) sign-off still found setup -0.163 ns, where the ECO's own
estimate had been +0.052 ns: the rerouted nets and the antenna diodes moved the path. Sign-off
also found 11 slew misses at macro inputs (0.807 ns at macro 1's ``A_DIN[32]``: its driver lies
south of macro 0 and the net runs round it, 484 fF of wire), one clock pin at 202 ps at the
typical corner (``u_realign.write_data[33]``, 750 um from its level-6 tree buffer in the west
channel) and one hold cell driving 313 fF. Steps 2, 4 and 5 and the second round were added
for them.

Partition, part_eco_3 and part_final_4 (2026-12-25, 6fdaed4+)
-------------------------------------------------------------

``part_eco_3`` is the make run of the two rounds on the partition's antenna-stage database
(``part_antenna_1``), ``part_final_4`` its final database.

- First round: the four nets of the antenna stage's markers and antenna misses routed again with
  Metal5 held off macro 1 beside the old short; 18 macro inputs buffered; 12 drivers made
  stronger (among them five clock tree buffers, ``sg13g2_buf_8`` to ``sg13g2_buf_16``); one hold
  cell's load buffered; ``u_realign.write_data[33]``'s clock pin moved to a leaf 125 um away;
  16 hold cells; setup repair by sizing -0.443 -> +0.052 ns on the antenna stage's parasitics;
  35 cells added, 234 nets routed again. The route ended with 0 markers, but its three antenna
  rounds moved net8156 and net13805 along macro 1's south edge into new shorts of the same kind
  (x 812 and 777 um): 8, 12 and 18 markers after the rounds, and 3 nets over the ratio.
- Second round, on the first round's extracted parasitics: those five nets routed again with
  Metal5 held off macro 1 beside each marker; 1 macro input buffered; 5 hold cells; setup repair
  +0.055 ns on its parasitics; 6 cells added, 40 nets routed again. Route 0 markers; one antenna
  round, 0 nets left.
- Sign-off on ``part_final_4`` (``part_s5_check2``, ``--only slack,clocks,electrical,routing,antenna``):
  routing, antenna and clocks pass (clock-pin slew was 234 ps); setup -0.274 ns (120
  endpoints) from ``u_holes.fresh`` into ``ev_alloc_gen``, where the ECO's own figure had been
  +0.055 ns (a ``sg13g2_nand3_1`` in ``u_context`` drives 79 fF with a 1.09 ns slew on the
  extracted wires); hold met; 2 slew misses at macro inputs (0.602 ns against 0.595 ns) and one
  flop at 316 fF (limit 300 fF).

Open: the ECO's setup figure does not hold after its own route at the partition (+0.055 ->
-0.274 ns); the partition's setup repair sizes only (buffering there stopped with RSZ-0074 in
``part_eco_1`` and was not tried again). The shorts at macro 1's pin edge move with each
antenna round; obstructing Metal5 over a whole pin-edge band of each window macro, rather than
beside each marker, is the next step and has not been tried.

Top, top_final_3 and top_eco_4 (2026-12-25, 6fdaed4)
----------------------------------------------------

At the top the routed database first goes through ``flow/port_clocks.tcl`` (the port registers'
leaves, runs/top_clock_tree.rst) and the two scan-test hold sessions: 63 cells at the slow corner
(-0.405 -> +0.051 ns) and 125 at the fast (-0.089 -> +0.051 ns). A first version of those
sessions loaded both corners and read -3.414 ns (the scan phases are generated clocks, whose
latencies mix across corners); it was stopped. A second version left the cells it added for the
ECO to legalize and route, and 31 of their nets stayed open on ``top_final_3``, since nets that
arrive unrouted at the incremental global route get no guide there; the sessions now place and
route their own cells.

Partition, part_eco_4 to part_final_5 (2026-12-26, 81bc248 to fcff0bd)
----------------------------------------------------------------------

Changes: the ECO's setup repair aims at ``ECO_SETUP_MARGIN`` (0.35 ns at the partition, for the
0.33 ns that the route after it had cost); a macro input is buffered from 0.55 ns of slew
(``ECO_MACRO_INPUT_SLEW``, under the SRAM views' 0.595 ns), unless an earlier round's buffer
drives it already; and a routing clean-up stage (``flow/route_clean.tcl``) follows the ECO.

``part_eco_4`` (make run of the two rounds on the antenna database of ``part_antenna_1``):

- First round: 44 macro inputs buffered, 12 drivers made stronger, one load buffered, one clock
  pin moved, 16 hold cells; setup repair on 377 endpoints (136 cells sized up, pins swapped on
  113) to +0.176 ns on its parasitics; 61 cells added, 497 nets routed again; 0 markers, and
  2 nets over the antenna ratio after three antenna rounds. (Its log was overwritten by a restart
  that was stopped; these lines are from the run's output.)
- Second round: the two antenna nets and the shorts of the first round routed again with Metal5
  held off macro 1 beside each marker (x 722 and 834 um); 3 macro inputs buffered, 7 hold cells;
  setup repair on 240 endpoints (22 sized up, pins swapped on 80) to +0.210 ns; 10 cells added,
  80 nets routed again. The route kept 14 markers through its 30 iterations, each between an
  obstruction that this round had just added (x 697 to 747 um, at macro 1's south edge) and the
  Metal5 wire of one of five nets that the round had not touched.
- Routing clean-up (``route_clean_2``): routing those five nets again (``route_clean_1``) ended
  with 12 markers after 30 iterations, net7484 now dropping from Metal5 onto the macro's VSS rail
  on Metal4 as net8156 had; the stage now removes the ECO obstructions under such markers
  instead (two, once net8156 has been routed again round them): 0 markers, 0 antenna nets.
- ``part_final_5``: 25,921 cells, 476,456 um2, 51.8% of the core; the final report reads setup
  -0.297 ns (TNS -10.01 ns), hold +0.215 ns.
- Sign-off (``part_s6_check``, ``--only slack,electrical,clocks,routing,antenna,ir,goals``):
  electrical, clocks, routing, antenna, ir (0.094% judged) and goals pass; setup -0.297 ns from
  ``u_holes.fresh`` into ``ev_alloc_gen`` (117 endpoints, 10.01 ns in all).

Why the ECO's setup figure does not hold: in a session on ``eco_first.odb`` with its extracted
parasitics (``eco_annotation_1``), ``report_parasitic_annotation`` found 0 partially
unannotated drivers before the ECO's setup repair and 157 after it. The repair swapped pins on 83
instances, and each swap leaves the extracted networks of the nets on those pins only partly
annotated, so their wires count for less: the repair read -0.40 -> +0.145 ns. With
``-skip_pin_swap`` the annotation stayed whole and sizing alone reached -0.366 ns, since the
path's ``sg13g2_nand3_1`` in ``u_context`` (81 fF of wire) has no stronger cell in the library.
With buffering allowed, repair stopped at once with RSZ-0074 (no tree from the global routes for
a net in ``u_holes``), as in ``part_eco_1``. Not yet done: an ECO without pin swaps whose
setup buffering does not depend on the global routes, such as a buffer inserted at the driver of
such a net as ``buffer_heavy_loads`` does for capacitance.

Top, top_eco_5 to top_s6_check (2026-12-26, fcff0bd)
----------------------------------------------------

The top's ECO now reads the routed partition's views (``build/rau_part/views``) in every session,
since the early abstract's clock-to-output hid the hold miss at the partitions' drain
(``u_part0/dr_data`` into ``u_merge.in_data``, -0.121 ns on ``top_final_4``). Its first round reads
the extraction of the port-clock database. The scan-test hold sessions follow the two rounds,
since the rounds' resizing had left shift and capture hold misses of -0.176 ns from
``eg_tready``, and, as the level's last route, they run the antenna rounds.

- ``top_port_clocks_2``: 82 leaves moved, two kept by the new setup-slack guard.
- ``top_eco_5`` round 1: 122 hold cells; setup -0.605 -> -0.339 ns, worst at egress buffer 1's
  read capture again: that SRAM's clock arrives at 6.04 ns and ``mbist_egress1_q[7]``'s leaf
  (``clkbuf_leaf_34``) at 4.81 ns. The port-clock step had moved that leaf with a predicted shift
  of +0.01 ns, read on the placement estimate that it takes after its first move, so the guard,
  which compares that prediction with the setup slack, let it through. Round 2: setup -0.591 ->
  -0.171 ns. Both routes 0 markers, 0 antenna nets.
- ``top_test_hold_2``: 36 cells at the slow corner, 84 at the fast; 0 markers, 0 antenna nets.
- ``top_final_5``: setup -0.342 ns, hold +0.065 ns in the final report; 32,986 cells, 31.4%.
- Sign-off (``top_s6_check``): hold met in every mode at every corner; setup -0.342 ns from
  ``cfg_timeout[7]`` into ``u_timeouts.age[4]`` (87 endpoints); the egress read captures no longer
  lead the list. The gap from the round's -0.171 ns is the partition's story again: pin swaps
  leave the extracted networks partly unannotated.

Open at the top: setup (the timeouts' age counters and the egress read captures), the port-clock
guard's reading (it has to predict from the extracted arrivals it starts with, or move an SRAM's
read capture with the SRAM's clock), and one capacitance miss at an egress macro output (67.03 fF
against 64) that the ECO's check, made before its route, did not see.

Last ECO, part_eco_last_1 to top_s8_check (2026-12-26, 5799b52 to 23ec81e)
--------------------------------------------------------------------------

Both levels' misses after the routing clean-up came from a few cells, read on the extraction of
``route_clean.odb`` (our extraction with the session's SDC gave the partition -0.297 ns, as sign-off
had):

- the partition's worst path ran through ``u_context._5738_``, a ``sg13g2_nand3_1`` driving
  77.5 fF of wire to one load (0.89 ns of the stage), which no stronger twin serves;
- the top's through ``hold16303``, a ``sg13g2_dlygate4sd3_1`` of 0.65 ns that the fast scan-test
  hold session had put on ``cfg_timeout[7]`` for the scan input of the next flop in its chain
  (``u_control.request_wdata[7]/SCD``), ahead of the fanout tree of the age counters' compare,
  whose buffers were ``sg13g2_buf_1`` to ``_4`` at 0.43 to 0.91 ns a stage; then through egress
  buffer 1's read captures (``mbist_egress1_q``), clocked up to 1.47 ns ahead of that SRAM since
  the routed port-clock step moved their leaves.

The stage ``eco_last`` (``flow/eco_last.tcl``, with the placement and routing steps in
``flow/eco_route.tcl``) changes only cells on the paths under 0.1 ns of setup, in ways that keep
the extracted wires of the nets that stay (no pin swap), a round at a time on the same
extraction: outputs over their capacitance limit first; then a stage over 0.3 ns takes its next
stronger twin, or without one a ``sg13g2_buf_8`` beside it; a delay cell moves to the scan-data
pins below it; a register that captures from a macro moves its clock pin to a leaf within 400 um
that arrives later by what the path needs (up to 0.6 ns more), or to the macro's own clock net;
hold is repaired after with ``scan_en`` free. At the top two scan-test sessions follow with the
shift constraints, one corner each: a partition input under 0.15 ns of hold slack gets a
``sg13g2_dlygate4sd1_1`` beside it, since the partition's views carry no on-chip derate of its
clock tree and flat timing read 0.118 ns less slack there (-0.065 against +0.053 ns at
``u_part3/in_key[66]``), then hold repair. The last session routes the nets of all three.

- ``part_eco_last_1``: four rounds, 21 changes (12 buffers, 9 sizings); estimate -0.042 ns;
  45 nets routed, 0 markers, 0 antenna nets. ``part_final_6``: setup +0.076 ns, hold +0.215 ns
  (slow) and +0.055 ns (fast), no slew or capacitance miss; 25,933 cells.
- ``top_eco_last_1`` (capture reach 200 um): func 51 changes, among them the delay cell moved
  to its one scan pin and the tree's buffers one step stronger, and 20 read captures on later
  leaves; scan test: 25 delay cells at partition inputs (22, then 3) at the fast corner, none at
  the slow; 183 nets routed, 0 markers, 0 antenna nets after one antenna round (1,067 s).
  ``top_final_6``: setup -0.026 ns (1 endpoint, ``mbist_egress1_q[24]``, which found no later
  leaf within 200 um), hold +0.074 ns; 33,028 cells.
- ``top_eco_last_2`` (capture reach 400 um, ``ECO_LAST_CAPTURE_REACH``): func 51 cell changes and
  19 read captures moved (3 of them to their SRAM's own clock net), estimate +0.099 ns; three
  captures (``mbist_egress1_q[6]``, ``[41]``, ``[62]``) found no later leaf but were over the
  target's zero; scan test as before (25 delay cells at the fast corner); 192 nets routed,
  0 markers, 0 antenna nets. The partition's stage ran again first, since its script changed,
  and gave the same database (its final DEF, netlist and parasitics byte for byte).
  ``top_final_7``: setup +0.045 ns, hold +0.075 ns (final report, slow corner); 33,030 cells,
  31.4%.
- Sign-off (``top_s7_check``, on ``top_final_7``): setup and hold met in every mode at every
  corner (the rows ``rau_top:slack`` and ``rau_top:levels`` no longer fail and are removed);
  port registers 0.915 ns from the mean (53 of 324; 0.884 before, since the moved captures load
  the leaves near them); one capacitance miss, 64.76 fF at egress buffer 1 ``A_DOUT[16]``: the
  stage buffered ``A_DOUT[59]`` on the extraction of its start, where ``A_DOUT[16]`` was under
  the limit, and its route moved the neighbours.

- ``top_signoff_8`` on ``top_final_7``: 17 nets open (routing, LVS and parasitics failed), all
  made by the func session. That version left the route to the stage's last session to save the
  func session's half hour, and those nets, created without wires in a session before, reached
  the last session's incremental global route with no guide, as the scan-test hold cells had in
  ``top_final_3``. The final report and the ECO's own markers did not show them.
- ``top_eco_last_3``: each session routes its own changes again, and ``route_nets`` stops the
  stage if a net it touched has no wires. Func as before, 141 nets routed, 0 markers, 0 antenna
  nets after 3 antenna rounds (1,624 s); scan test slow no change; fast 25 delay cells and 3 hold
  cells, 53 nets routed (365 s). The partition's stage ran again and gave the same database.
  ``top_final_8``: setup +0.040 ns, hold +0.084 ns; 33,043 cells. ``top_s8_check``: slack
  passes in every mode at every corner; the capacitance miss at ``A_DOUT[16]`` (64.76 fF) stays.

``flow/eco.tcl``, ``flow/test_hold.tcl`` and ``flow/route_clean.tcl`` keep their own copies of the
placement and routing steps that ``flow/eco_route.tcl`` holds, and ``flow/eco.tcl`` its own
``stronger_cell`` (``duplicates`` D1, D2), since editing them restarts both levels' ECO stages;
they move to the shared file at the next rebuild of those stages.

Partition inputs in func, top_eco_last_4 and top_eco_last_5 (2026-12-26, 1084eb4 and 7fab017)
---------------------------------------------------------------------------------------------

Flat timing on ``top_final_8`` (``flat_timing_7``) read -0.022 ns of hold in func and bist at
the fast corner from ``rx0_data[27]`` into ``u_part0/beat_data[27]``, a partition input that the
top's sign-off, timed with the partition's views, read with more than 0.1 ns: the views carry no
on-chip derate of the partition's own clock tree. The last ECO held partition inputs to
``ECO_LAST_PART_HOLD`` (0.15 ns) only in its scan-test sessions. Its func session now does the
same after its setup rounds, with both corners loaded, for each input with at least
``ECO_LAST_PART_SETUP`` (1.0 ns) of setup slack, since the delay cell takes up to about 0.6 ns at
the slow corner. On ``top_final_8`` with its final parasitics the selection (run without its
insertions) found 43 inputs under 0.15 ns, none of them short of the setup floor. The procedure
(``delay_partition_inputs``) is shared by both modes; the partition has no such inputs, and its
stage ran again and gave the same layout (``part_eco_last_8``).

The first run of that version on the rebuilt top (``top_eco_last_4``, stopped) put 93 delay
cells on partition inputs, two of them on ``u_part0/clk``: the session times a partition's clock
pin too (0.057 ns of hold in func), and a delay cell there would move that partition's whole
clock. The procedure now leaves out every pin that a clock reaches, and the stage ran again
(``top_eco_last_5``, commit 7fab017). The scan-test sessions had never chosen a clock pin. Both runs' func
sessions ended their setup rounds at -0.348 ns on the estimate, on paths from the port
``eg_tready`` into the egress output registers (``eg_tdata``, ``skid_data``): the routed
port-clock step had moved those registers' leaves to 4.105 ns, 1.15 ns ahead of the register
that the port's input delay refers to, and the port's fanout starts with a 0.62 ns hold delay
cell (``hold16244``) that serves no scan-data pin, so that the stage's rounds had nothing to
size or move that would mend it.

Delay cells of the scan-test hold sessions, top_eco_last_6 and top_eco_last_7 (2026-12-26, 79312d6+ and 08978fc)
----------------------------------------------------------------------------------------------------------------

On ``top_final_9`` the scan-test hold session of the ECO stage (``flow/test_hold.tcl``, shift
constraints only) had headed the whole fanout of the port ``eg_tready`` with ``hold16244``, a
``sg13g2_dlygate4sd3_1`` of 0.59 ns at the slow corner, for the test-mode hold of the egress
output registers (the worst, ``u_slice.skid_valid``, then read +0.424 ns slow and +0.173 ns fast
with the cell). Func hold from that port needed none of it (+0.956 ns slow, +0.364 ns fast with
the cell), and func setup into ``u_slice.skid_data[20]`` fell to -0.201 ns. A trial on the ECO
stage's database (shift constraints, slow corner, the nets of the port's first three levels
marked do-not-touch) showed that OpenROAD's hold repair keeps off marked nets: its cell for
those endpoints went on the fourth level.

The last ECO (``flow/eco_last.tcl``) now:

- in its func session, gives a delay cell on a path under the setup target (0.1 ns) that serves
  no scan-data pin the shortest cell of its family (``dlygate4sd1``, ``sd2``, ``sd3``) that keeps
  func hold at its output at ``HOLD_MARGIN`` or more;
- lists, after its hold repair, the nets with a load pin under ``ECO_LAST_TEST_SETUP_FLOOR``
  (0.8 ns: the target plus the longest delay cell at the slow corner) of func setup slack;
- in its scan-test sessions, marks those nets do-not-touch for the hold repair and clears the
  marks before writing the database. A session without the list stops (seen with the list
  removed: ``eco last: no list of the func session's critical nets``).

At the top the stage figure is now 0.25 ns (``ECO_LAST_STAGE_DELAY_rau_top``; the partition keeps
0.3 ns, so its stage settings and databases stay as they were).

- ``top_eco_last_6`` (stage figure 0.3 ns): func 160 changes, among them 4 delay cells shortened
  to ``dlygate4sd1`` (``hold16244`` at ``eg_tready``, ``hold15955``, ``hold15272``,
  ``hold15303``) and ``hold16327`` moved to its scan pin; 2,612 nets listed; scan test slow no
  change, fast 19 partition-input delay cells and 2 hold cells. ``top_final_10``: final report
  setup -0.002 ns at ``mbist_egress1_q[35]`` from egress buffer 1 (through ``wire13883``, a
  ``sg13g2_buf_4`` of 0.287 ns that the 0.3 ns figure passed over; the capture found no later
  leaf), hold +0.058 ns.
- ``top_eco_last_7`` (figure 0.25 ns, commit ``08978fc``): func 223 changes (200 sizings, 17
  buffers, the same 4 delay cells shortened, 1 moved, 1 partition-input delay cell), estimate
  +0.085 ns, 484 nets routed, 0 markers and 0 antenna nets after 2 antenna rounds (1,547 s);
  2,586 nets listed; scan test slow found no hold miss, fast 19 partition-input delay cells and 2
  hold cells at scan-data pins (``record_store[3][2]``, ``skid_data[123]``), 37 nets routed,
  0 markers. The partition's stage ran first, since its script changed, and gave the same
  database, GDS and views byte for byte. ``top_final_11``: final report setup +0.012 ns, hold
  +0.062 ns; 33,027 cells, 553,185 um2, 31.5%; hold buffers 4.33% of cell area.
- Sign-off's quick run on it (``top_s10_check``): setup +0.012 ns (func and bist slow at
  ``mbist_egress1_q[12]`` from egress buffer 1), hold +0.010 ns (func and bist fast at
  ``u_merge.in_data[0][32]`` from the partition output ``u_part0/dr_data[32]``); ``eg_tready``
  into ``skid_data[20]`` +0.290 ns. One capacitance miss came back: egress buffer 1's
  ``A_DOUT[2]`` at 65.01 fF (limit 64), after the stage's own route, as at ``A_DOUT[16]`` on
  ``top_final_8``.

The worst slack that the func session's round lines print (``sta::worst_slack_cmd``) read
-12.042 ns after the first round of both runs, which the session's own reports of the same state
do not show (estimate summaries +0.044 and +0.085 ns). A session that only shortened
``hold16244`` on the routing clean-up's database read -0.573 ns before and -0.551 ns after, the
same with ``report_worst_slack``. The cause was not found; the rounds choose their cells from
``report_checks``, not from that figure.

The capacitance miss at ``A_DOUT[2]`` (65.01 fF against 64 on ``top_final_11``): its one load,
``wire13891``, was sized by the func session from ``sg13g2_buf_4`` to ``_8`` (a stage of
0.284 ns under the 0.25 ns figure), and the net was routed again with the cell. Two trials of
the func session on the routing clean-up's database, outside the flow, read the session's state
after each round: neither the Liberty limit nor a margin of 60 fF for the SRAMs' outputs flagged
``A_DOUT[2]`` on the estimate (which keeps the net's extracted wire from before), only
``A_DOUT[52]``, ``[12]`` and ``[30]`` of egress buffers 0 and 1, over 60 fF from the start. The
added fF come with the net's new route, which only the extraction after the session sees. A fix
has to act after that route: a capacitance step in the scan-test sessions, which read that
extraction (taking the sizing back, or a buffer at the pin), or a func session that keeps the
extracted wire of a net whose driver has no stronger twin.

A trial outside the flow (``capfix_1``) ran the func session's first step (an output over its
capacitance limit gets its next stronger twin, or without one a ``sg13g2_buf_4`` beside the pin)
at the start of the slow scan-test session, on ``top_final_11``'s func database and the
extraction after its route: it buffered ``A_DOUT[2]``, routed 2 nets with 0 markers, and on the
new extraction at the slow corner in func no pin was over its limit, the path into
``mbist_egress1_q[2]`` read +0.032 ns and the worst setup stayed +0.012 ns. It is not in the flow
yet. Taking it in runs the stage again (about 40 minutes) and the top's record run after it
(about 105).

Capacitance step in each session (2026-12-27, commit 7e0502a)
--------------------------------------------------------------

The last ECO's capacitance step is now a procedure (``fix_capacitance`` in ``flow/eco_last.tcl``)
that the func session runs first, as before, and each scan-test session runs again first, on the
extraction after the route of the session before it. An extraction of the slow test session's
database (``extract_hold``) now feeds the fast one. Any output over its limit gets its next stronger
twin or a ``sg13g2_buf_4`` beside the pin, and a macro output gets the buffer once it comes within
``ECO_LAST_MACRO_CAP_MARGIN`` (8 fF) of its limit. The margin is the coupling that a later route
adds: the func route of ``top_eco_last_7`` added 8.0 fF to egress buffer 1's ``A_DOUT[23]``
(39.3 to 47.3 fF of wire) without moving its wire, which has the same resistances in both
extractions. The fast test session judges only the fast corner, where wires carry 0.79 times the
slow corner's capacitance, so at the slow corner the routes of both test sessions rest on the
margin.

The run ``capfix_2`` took the stage on copies of ``top_final_11``'s ``route_clean.odb`` and the
routed partition's views, at 4 threads:

- func: 6 egress macro outputs over 56 fF buffered at the start (buffer 1 ``A_DOUT[52]`` 64.0,
  ``[12]`` 63.6, ``[45]`` 58.6, ``[16]`` 57.6 fF; buffer 0 ``[30]`` 62.8, ``[18]`` 56.4 fF),
  229 changes, estimate +0.103 ns; 498 nets routed, 0 markers and 0 antenna nets (2,284 s).
- scan test, slow: ``A_DOUT[2]`` read 59.7 fF on the extraction after the func route and was
  buffered; no hold miss; 2 nets routed, 0 markers (979 s).
- scan test, fast: no capacitance step change; 19 partition-input delay cells and 5 hold cells;
  43 nets routed, 0 markers (989 s).

``report_check_types -max_capacitance -violators`` with both corners loaded finds no pin on the
extraction after each of the three sessions. The least slack at the end is 9.4 fF (buffer 1
``A_DOUT[5]``, 54.6 fF). The same check on ``top_final_11``'s own final extraction reads
``A_DOUT[2]`` at 65.0 fF, as sign-off did, and ``A_DOUT[12]`` and ``[52]`` of buffer 1 at 63.8 and
63.7 fF, just under the limit. The final stage's timing on the result (its script at 02211f4, slow
corner, as in the final report):

=============================  =========================  =========================
Figure                         ``top_final_11``           ``capfix_2``
=============================  =========================  =========================
Worst setup                    +0.012 ns                  +0.011 ns
Worst setup endpoint           ``mbist_egress1_q[12]``    ``mbist_egress1_q[2]``
Worst hold (slow corner)       +0.062 ns                  +0.054 ns
Macro outputs over 60 fF       3 (65.0, 63.8, 63.7 fF)    none (worst 54.6 fF)
Cells                          33,027                     33,039
=============================  =========================  =========================

The worst hold is now ``mbist_egress1_q[52]`` from the BIST engine, a capture that the func
session moved to a later leaf. Sign-off was not run on the result, and the partition's stage was
not run again: its macro outputs carry at most 5.05 fF of wire on ``part_final_6``, far under the
margin, so its step should find nothing. The slow test session's route is a full detailed-route
pass: with a buffer to route it took 979 s at 4 threads, where on ``top_eco_last_7`` it had
nothing to route.

The -12.042 ns worst slack (2026-12-27, commit 856f3a8)
--------------------------------------------------------

The func session's round lines read a worst slack of -12.042 ns from round 1 on. We reproduced it
(``worst_slack_probe``) with the session's script at 02211f4 on a copy of ``top_final_11``'s
``route_clean.odb``, stopped after round 1. In that state:

=========================================================  =========================================
Query                                                      Result
=========================================================  =========================================
``sta::worst_slack_cmd max``, ``report_worst_slack``       -12.042 ns (TNS -2,733 ns)
``sta::worst_slack_scene``, slow and fast                  -12.042 and -7.292 ns
``sta::worst_slack_vertex max``                            ``eg_tdata[81]$_DFFE_PN0P_/D``
``arrival_max_rise`` at that pin                           12.042 ns
``slack_max`` at that pin, ``report_checks -to`` it        +1.081 ns (from ``eg_tready``, group clk)
``report_checks``, ``find_timing_paths`` over all groups   -0.147 ns at ``mbist_egress1_q[63]``
after ``sta::arrivals_invalid``                            -0.147 ns (TNS -0.278 ns)
=========================================================  =========================================

The figure is the arrival time at ``eg_tdata[81]/D`` taken against a required time of zero. It is
no path: the endpoint is constrained, its one path meets timing by 1.081 ns, and no path group or
unconstrained report holds anything below -0.147 ns. It comes from OpenSTA's incremental
worst-slack cache, which ``worst_slack_cmd``, ``report_worst_slack`` and the TNS figure read, while
path reports and pin properties compute their slacks afresh. The round's batch of about 250 edits
leaves the cache with that stale entry. Asked for the worst slack after every edit, the same round
ends at -0.147 ns, and a single sizing on the endpoint's path, the delay-cell move or a clock-pin
move alone does not reproduce it. The entry stays through rounds 2 and 3 and is rebuilt when the
session changes the case analysis on ``scan_en`` for its hold repair, which is why the estimate
summary after it reads right.

It did not reach the database: the rounds choose their cells from ``report_checks``, and the
partition-input selection and the list of critical nets read pin slacks. The round line now takes
its figure from ``find_timing_paths``. With that change the func session of ``capfix_2``
(``fixcheck``, stopped before its route) printed -0.074, +0.103 and +0.103 ns, and made the same
229 changes, the same critical-net list and the same estimate summary as before. Two things were
not examined: the other stages' summaries, which read the same cache through
``write_stage_report``, and a 7 ps difference between the incremental delays and a full
recalculation (``sta::delays_invalid`` read -0.154 ns in the state above).

Shared placement and routing steps
----------------------------------

The ECO rounds (``flow/eco.tcl``), the top's scan-test hold sessions (``flow/test_hold.tcl``) and
the routing clean-up (``flow/route_clean.tcl``) now take their legalization, route and antenna
rounds from ``flow/eco_route.tcl``, where the last ECO's ``route_nets`` is split into
``legalize_around``, ``route_again``, ``antenna_rounds`` and ``report_count``. Each script keeps
its own choice of the nets to route again and its own report names. The scan-test hold sessions
still lock every cell that was there before the hold repair, resized or not, and route only the
new cells' nets. The ECO rounds still leave the antenna cell on the dont-use list, as they did
before (their diodes went in all the same, 25, 9 and 1 in the partition's first round). The ECO
and clean-up stamps now cover ``flow/eco_route.tcl``.

The stages ran again at commit ``6c2ba53`` from copies of the routed databases, extractions and
antenna reports of the main build, at the pinned 4 and 8 threads, and each database was compared
with the main build's (written as DEF and Verilog, and as the database file itself):

=========================  ==========================  =========================================
Run                        Stages                      Result against the main build
=========================  ==========================  =========================================
``part_eco_steps_1``       partition eco, routing      ``eco_first``, ``eco``, ``route_clean``
                           clean-up and last ECO       and ``eco_last`` databases the same byte
                                                       for byte; reports and extractions the
                                                       same (the SPEF date aside)
``top_test_hold_steps_1``  top scan-test hold, slow    ``test_hold`` and ``eco`` databases the
                           and fast, from              same byte for byte; every hold-session
                           ``top_eco_8``'s second      report the same
                           round
=========================  ==========================  =========================================

The logs differ only in the ECO's count line, which now reads the nets of the new and moved cells
first (78 on the partition's second round) and then all that were routed again (80). The top's
port-clock step, its two ECO rounds and its last ECO were not run again, since they did not
change.

Last ECO of the rebuilt top (top_final_13, 2026-12-27)
------------------------------------------------------

The top on ``part_final_9`` (``make_signoff_9``, its top steps run by hand after the port-clock
fix of ``a48f811``) went through its two ECO rounds with no marker (setup +0.011 ns and hold
+0.051 ns on the extraction before the second round). Its last ECO then met func setup in its
func session, and its fast scan-test session broke it again. The final report reads:

.. code-block:: text

   Startpoint: u_datapath.u_merge.active_port[0]$_DFFE_PN0P_
   Endpoint: u_datapath.u_egress.beats_held[1]$_DFFE_PN0P_
        2    0.009    0.087    0.754   11.888 v hold16612/X (sg13g2_dlygate4sd3_1)
        2    0.009    0.090    0.651   12.647 ^ hold16613/X (sg13g2_dlygate4sd3_1)
        1    0.005    0.068    0.636   13.530 ^ hold16614/X (sg13g2_dlygate4sd3_1)
                                       -0.687   slack (VIOLATED)

=====================================  ====================  =========
Session of the last ECO                Func setup, slow      Cells
=====================================  ====================  =========
before the func session                -0.417 ns             32,786
after the func session (estimate)      +0.205 ns             32,955
final report, after the test sessions  -0.687 ns             33,170
=====================================  ====================  =========

The fast scan-test session, with the shift constraints, found 7 endpoints under its hold target,
the worst ``beats_held[1]/D`` at -0.003 ns, and OpenROAD's hold repair put 8 delay cells in,
three of them dlygate4sd3 in series on that one path (2.04 ns at the slow corner) to gain 53 ps.
The func session had listed 1,736 nets under 0.8 ns of func setup slack for the test sessions to
leave alone. This path had about 1.35 ns, so none of its nets was on the list. The list's rule
assumes one delay cell of at most 0.7 ns on a path, and the repair placed three.

The fix belongs in the test sessions' hold repair, and it has not been made or run: each path's
func setup slack must bound the delay that the test session adds on it, not only each net's.
Two ways that keep to the flow's tools are a func setup check after the last test session that
takes the shortest cell of the family for each test-session delay cell on a failing path (and
checks test hold again), or a list of each net's func setup slack that the test session reads to
keep the longest delay cells off paths with less slack than three of them. The top's record run
on this layout (``top_signoff_12``) carries the miss.

The func guard after the scan-test sessions (top_final_14, 2026-12-28)
---------------------------------------------------------------------

``flow/eco_last.tcl`` now has two more kinds of session at the top, run by ``make gds`` after the
two scan-test sessions, each on the extraction of the session before:

* ``guard``, with the func constraints at the slow and fast corners. The test sessions write the
  names of the cells they add (``eco_last_hold_added.txt``, ``eco_last_test_added.txt``). On each
  path under the ECO's setup target (0.1 ns) the guard takes those of its delay cells, longest
  first, one step down the family at a time (dlygate4sd3, sd2, sd1, then out, with the loads
  back on the input net) until the path's endpoint reaches the target. It then repairs func hold
  as the func session does and writes each data pin's func setup slack
  (``eco_last_guard_budget.txt``).
* ``retest``, with the shift constraints, one corner a session (slow, then fast). A register or
  macro data pin under the hold margin, or a partition input under 0.15 ns, gets one
  dlygate4sd1 beside it only where the guard's list leaves it 0.8 ns of func setup slack (the
  test sessions' floor); the entry then loses those 0.8 ns. A hold miss that stays, or one at an
  output port, stops the session with an error.

On copies of ``top_final_13``'s databases (the scan-test session's result read again), the guard
took ``beats_held[1]/D`` from -0.687 to +0.215 ns with 4 changes, and the fast retest put one
delay cell on ``beats_held[2]/D`` (hold 0.028 ns). The same sessions then ran in ``make LEVEL=rau_top
gds`` on the routed top (``top_gds_14``, commit ``bf7264a``), beside a partition trial at 56%
(runs/status.rst), which slowed the func session:

=========================  ========  ==============================================================
Session                    Time      Result
=========================  ========  ==============================================================
func (slow, fast)          4,073 s   3 diodes, 10 macro outputs held 8 fF under their limit, setup
                                     rounds of 143 and 2 changes to +0.205 ns (estimate), 145 delay
                                     cells at partition inputs; 0 markers after 3 antenna rounds
test, slow                 35 s      no change
test, fast                 826 s     194 delay cells at partition inputs and the hold repair's
                                     cells, 203 cells added
guard (slow, fast)         440 s     ``beats_held[1]/D`` from -0.633 to +0.228 ns: hold16612 sd3 to
                                     sd2 to sd1 and out, hold16613 sd3 to sd2; func hold met
retest, slow               40 s      no hold miss
retest, fast               422 s     one dlygate4sd1 on ``beats_held[2]/D`` (0.021 ns of hold)
final                      67 s      setup +0.201 ns, hold +0.223 ns (final report), 33,180 cells
=========================  ========  ==============================================================

The fast scan-test session put the same three dlygate4sd3 cells on the path again, since its
inputs were the same; the guard is what takes them back, so the test sessions' hold repair still
spends cells that the guard then removes. Letting the test sessions read the budget directly
(a do-not-touch list by path rather than by net) would save that, and is not done.
