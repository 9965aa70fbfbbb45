make signoff as one command
===========================

``make signoff`` (``scripts/signoff.sh``) builds both levels from the committed sources, runs the
record run of each level with the partition's and the top's shift-power variants, and runs the
checks of our own. Its steps are planned below from the stage times in the working build's logs.
``make_signoff_9`` (below) ran from an empty build folder on commit ``7ef6954``. It built and
signed off the partition and stopped at the top's first ECO round, on a missing report, after
2 h 08 min. The top's steps were then run by hand in the script's order, with the fix, on the
same build. The sections after it plan the schedule and record the earlier runs.

make_signoff_11 on the kept build (2026-12-29, 4793890)
-------------------------------------------------------

``make signoff`` started at 03:50:39 on the build of ``make_signoff_10`` and ended at 06:22:25
(151 min): ``signoff: 18 passed, 1 failed``. The stamps found every stage before the last ECO
current at both levels; the partition's last ECO ran again since its diode list
(``flow/diode_pins_rau_part.txt``) and ``flow/eco_last.tcl`` had changed at ``38b4e28``, and with
it every later stage of both levels. No file hashed by a stage changed during the run.

=================  ========  =====  ===========================================================
Step               Time (s)  Peak   Result
=================  ========  =====  ===========================================================
part_early         2         0.0    ok: current
part_route         2         --     ok: current
top_early          4         --     ok: current
top_eco            7         0.0    ok: current
part_finish        605       2.7    ok: last ECO with the two ``A_DIN[47]`` diodes (``part_final_11``)
part_signoff       1,768     9.0    SIGNOFF PASS rau_part, 29 checks (``part_signoff_13``)
part_shift_power   286       2.1    10.00 mW
top_layout         2,596     3.5    ok: last ECO with its two diodes (``top_final_16``)
antenna_strict     1,424     2.8    PASS, no marker (``antenna_strict_18``)
top_signoff        5,167     22.8   SIGNOFF PASS rau_top, 30 checks (``top_signoff_15``)
flat_timing        674       2.8    PASS (``flat_timing_13``)
layout_measures    58        0.8    FAIL: utilization 55.78% (``layout_measures_13``)
scan_shift         284       3.4    PASS
bist_gate          340       3.4    PASS
top_shift_power    396       1.4    91.01 mW
=================  ========  =====  ===========================================================

The own peak was 24.7 GB (limit 40). A strict antenna check of the partition's GDS alone
(``antenna_strict_17``, 521 s) ran beside the partition's record run. This run does not show the
time from an empty build; ``make_signoff_10`` below does.

make_signoff_10 from an empty build (2026-12-28, 1ca9a28)
---------------------------------------------------------

``make signoff`` started at 18:38:43 with ``build/`` empty and ended at 00:44:16 (365 min):
``signoff: 17 passed, 2 failed``. The steps read the committed files as they stood when each
began. Commits ``7074ecb``, ``929cfe6`` and ``2bf1ad6`` (strict check at 200, diode placement, the
top's diode list) landed before the top's last ECO started; no file that a partition stage hashes
changed during the run, since the top's make calls the partition's make again before its GDS.

=================  ========  =====  ===========================================================
Step               Time (s)  Peak   Result
=================  ========  =====  ===========================================================
part_early         352       0.5    ok
top_early          5,597     3.7    ok: detailed route 3,083, antenna 1,632
part_route         7,910     2.9    ok: global route 4,179
top_eco            2,399     3.3    ok
part_finish        3,911     3.5    ok: last ECO with no change
part_signoff       2,047     9.1    SIGNOFF PASS rau_part, 29 checks (``part_signoff_12``)
part_shift_power   367       2.3    10.00 mW
top_layout         3,080     3.5    ok: last ECO with its two diodes (``top_final_15``)
antenna_strict     1,638     2.9    FAIL: 203.2 at two partition gates (``antenna_strict_16``)
top_signoff        5,898     23.3   SIGNOFF PASS rau_top, 30 checks (``top_signoff_14``)
flat_timing        721       2.9    PASS (``flat_timing_12``)
layout_measures    60        0.9    FAIL: utilization 55.78% (``layout_measures_12``)
scan_shift         284       3.3    PASS
bist_gate          329       3.5    PASS
top_shift_power    389       1.4    91.01 mW
=================  ========  =====  ===========================================================

The own peak was 25.6 GB (limit 40). Scratch checks and trials ran beside it at nice 10, and the
machine's load went over its 15 cores for about an hour during the partition's ECO.

From ``1ca9a28`` every stamp and view rule hashes each SDC with the files it sources, listed by
``flow/sdc_files.py`` from their source lines. A change to a sourced file, such as a port budget in
``functional_ports.sdc``, now reruns placement and every stage after it (``stamp_sources_1``).

make_signoff_9 from an empty build (2026-12-27, 7ef6954)
---------------------------------------------------------

``make signoff`` started at 18:00:02 in a checkout of ``7ef6954`` whose ``build/`` was an empty
folder. The summary (``build/signoff_logs/summary.txt``) gives each step:

=================  ===========  ========  =====  ===========================================================
Step               Branch       Time (s)  Peak   Result
=================  ===========  ========  =====  ===========================================================
part_early         partition    332       0.4    ok: synthesis to tree and the early abstract
top_early          beside       5,372     3.7    ok: floorplan 43, scan 49, grid 12, place 280, tree 220, test
                                                 clocks 60, macro clocks 59, global route 240, detailed route
                                                 2,758, antenna 1,618
part_route         partition    7,377     2.8    ok: global route 4,084, detailed route 2,569, antenna 523
                                                 (one round), antenna-stage views
top_eco            top          93        0.6    FAILED: ``eco.tcl, 204 couldn't open
                                                 "build/rau_top/reports/port_clocks_left_drc.rpt"``
part_finish        partition    3,563     3.5    ok: ECO 1,926 and 1,313 (two rounds), routing clean-up 2, last
                                                 ECO 32 (no change), final 57, GDS 12, views
part_signoff       sign-off     1,964     9.3    SIGNOFF PASS rau_part, 29 checks (``part_signoff_11``), -j 6
part_shift_power   sign-off     267       2.2    10.00 mW, drop 0.020%
=================  ===========  ========  =====  ===========================================================

The run ended with ``signoff: 8 passed, 10 failed, 225 min``. The ten failures are the top's
steps and the own checks after them, skipped once ``top_eco`` had failed. The memory log read
9.3 GB for the run's own processes and 12.0 GB in use on the machine, both at 21:31, during the
partition's record run.

The top's first ECO round reads the marker and antenna reports of the database it starts from.
At the top that is the port-clock step's, which hands the antenna stage's database on unchanged
and wrote no reports. The working build had held a copy of ``port_clocks_left_drc.rpt`` from an
older version of the step, so no run before this one had met the gap. The step now copies the
antenna stage's newest reports with its database (``a48f811``).

The top's steps were then run by hand in the worktree of the run, with that one file changed:
``make LEVEL=rau_top route_clean`` from 20:21 to 20:58 (36 min 37 s, beside ``part_finish``),
then ``make LEVEL=rau_top gds`` once ``part_finish`` had ended, from 21:08:09 to 21:50:46
(2,557 s: last ECO func session 1,938, test sessions 36 and 425, final 62, GDS 18). The top's
ECO would have ended before ``part_finish`` had it run in the script, so its last stages would
have started at the same moment, and the top's record run at 21:50 in either case, 3 h 50 min
after the start. The top's record run (``top_signoff_12``, with the strict
antenna check beside it) ran from 21:50:46 to 23:08:23 (4,657 s) and ended 5 h 08 min after the
start. It ran at ``-j 4``, where the script gives it three jobs, and had ``make handoff`` and a CI
dry run beside it. The memory log had stopped with the script; ``free`` read 19 to 23 GB in use on
the machine each time it was read during that run. Flat timing and the
layout measures took 526 and 41 s after it, the scan and BIST checks 226 and 297 s beside it, and
the top's shift variant 287 s. Had the command not stopped, its last step on this host would have
ended about 5 h 20 min after the start with these times. That is an estimate from one run with its
top steps by hand and its record run at four jobs, not a run of the command.

The partition's global route took 4,084 s here against 1,766 s for the same stage with the same
repairs (4 iterations, then 49 diodes) in ``make_signoff_8`` on a faster host, where placement
took 56 s against 127 s here. The stage times above are this host's.

make_signoff_8 (2026-12-27, 7e02195)
------------------------------------

``make_signoff_8`` started from an empty build folder on a faster host: ``part_early`` 135 s,
``top_early`` 1,963 s (peak 3.7 GB), and the partition's global route 1,766 s. The machine was
stopped during the partition's detailed route, and nothing after it ran.

Planned schedule (2026-12-27, on 098096f)
-----------------------------------------

The top needs the partition as an abstract only up to its antenna stage. Its floorplan, grid,
placement, tree and first routing read the early abstract (``PART_VIEWS``), which
``make abstract`` writes from the partition's clock-tree database. Its ECO stages time it with the
routed partition's views (``ROUTED_VIEWS``). So the top is built up to its antenna stage while the
partition routes, and it continues once the partition's views exist. The partition's record run
and its shift variant need only the partition, so they run beside the top's last stages. The
top's record run goes alone, because one flat rule group of its DRC can take 25 GB in a single
KLayout process, and beside other heavy jobs the kernel killed it (``make_signoff_6``,
``top_signoff_9``). The checks of our own that read the top's layout, or the parasitics of both
record runs, run side by side after it.

Each step's time is the sum of its stages' "took N s" lines in the working build's logs, except
where noted. The partition's first ECO session (``eco_first``) is about 4,350 s from its reports'
times (03:34 to 04:47 on 2026-12-26), since a later session overwrote its log. Its second session
(``eco``) took 1,429 s, so the partition's ECO stage is about 97 minutes, not the 24 of its last
log alone.

=================  ==================  ========  ====================================================  ==========
Step               Branch              Time (s)  Measured in                                           Planned
=================  ==================  ========  ====================================================  ==========
part_early         partition           369       synth to cts of ``part_cts_7`` (2026-12-25,           0:00-0:06
                                                 ``8f331a2``), abstract from its files' times
part_layout        partition           13,659    groute 872 (``part_groute_15``), droute 3,262         0:06-3:53
                                                 (``part_droute_8``), antenna 2,887
                                                 (``part_antenna_1``), all 2026-12-25, ``12c3431``;
                                                 ECO 5,812 (``part_eco_4``, ``81bc248``), route_clean
                                                 249 (``route_clean_2``, ``fcff0bd``), eco_last 464,
                                                 final 50, gds 9, views 54 (``part_final_6``,
                                                 ``5799b52``), all 2026-12-26
top_early          top, beside         4,436     ``top_place_7`` to ``top_antenna_3`` (2026-12-26,     0:06-1:20
                                                 ``81bc248``), floorplan and scan of 2026-12-25
tm2_spacing_part   partition sign-off  2         ``make_signoff_6`` (2026-12-26, ``2cd464d``)          3:53
part_signoff       partition sign-off  1,828     ``part_signoff_7`` (2026-12-26, ``5799b52``), -j 6    3:53-4:24
part_shift_power   partition sign-off  214       ``make_signoff_6``, -j 4                              4:24-4:27
top_layout         top                 6,690     ECO 4,656 (``top_eco_8``, ``1084eb4``), route_clean   3:53-5:45
                                                 3, eco_last 1,943 (``top_eco_last_7``, ``08978fc``),
                                                 final 66, gds 22 (``top_final_11``, ``08978fc``),
                                                 all 2026-12-26
top_signoff        top, alone          6,231     ``top_signoff_11`` (2026-12-27, ``08978fc``), -j 2    5:45-7:29
antenna_strict     own checks          1,565     ``make_signoff_6``                                    7:29-7:55
flat_timing        own checks          490       ``make_signoff_6``, two sessions at a time            7:29-7:37
layout_measures    own checks          39        ``make_signoff_6``                                    7:37
tm2_spacing_top    own checks          4         ``make_signoff_6``                                    7:29
scan_shift         own checks          298       ``make_signoff_6``                                    7:29-7:34
bist_gate          own checks          314       ``make_signoff_6``                                    7:34-7:39
top_shift_power    own checks          250       ``make_signoff_6`` (-j 3 there, -j 2 now)             7:29-7:33
=================  ==================  ========  ====================================================  ==========

The longest path is the partition (3 h 47 min from its tree), the top's ECO to its GDS (1 h 52
min), the top's record run (1 h 44 min) and the strict antenna check (26 min).

Threads and memory
------------------

Every stage runs with the thread counts of flow/config.mk, ``THREADS`` 4 and ``ROUTE_THREADS``
8, at both levels, and ``make signoff`` refuses a variable on its command line, since one would
reach every stage. The steps on the longest path run at ``nice -n 5`` and the branches beside it
at ``nice -n 10``, so that a branch beside the path takes only the cores that the path leaves.
The memory below is each phase's planned peak. The routing figures are the detailed router's
own peaks in the stage logs, the KLayout figures are KLayout's own lines in the DRC logs, and the
own checks' figures are in their records.

==========  ============================================  ===============  ==========  ===========================================
Time        Running                                       Threads or jobs  Memory      From
==========  ============================================  ===============  ==========  ===========================================
0:00-0:06   partition to its tree and abstract            4                2 GB        estimate
0:06-1:20   partition's routing, top to its antenna       up to 8 and 8    7 GB        routing peaks 3.7 GB (partition droute)
            stage                                                                      and 3.2 GB (top antenna)
1:20-3:53   partition's routing and ECO                   8                4 GB        3.7 GB (droute)
3:53-4:27   top's ECO, partition's record run and shift   8 and 6 jobs     20 GB       4.9 GB (top test_hold_fast); the
            variant                                                                    partition's DRC groups at most 1.6 GB
                                                                                       each (``part_signoff_8``), the rest of
                                                                                       that run not measured
4:27-5:45   top's ECO and last stages                     8                5 GB        4.9 GB
5:45-7:29   top's record run alone                        2 jobs           30 GB       one flat DRC group up to 25 GB
                                                                                       (``make_signoff_6``); 4.3 GB at most in
                                                                                       KLayout's lines of ``top_signoff_11``
7:29-7:55   strict antenna check; flat timing then        4, 2, 4 and 2    25 GB       3.0 GB (``own_checks_7``), 5.5 GB a
            layout measures; scan shift then BIST;                                     session of flat timing
            top's shift variant                                                        (runs/flat_timing.rst), Verilator's
                                                                                       builds and the shift variant estimated
==========  ============================================  ===============  ==========  ===========================================

The planned peak is 30 GB, during the top's record run, under the limit of 40 GB.

``scripts/memlog.sh`` samples the memory of the whole ``make signoff`` process tree every 10 s,
and of each running step's own subtree, into ``build/signoff_logs/memory.txt``, with the memory
in use on the whole machine beside it (other users' runs included). Each step's line in
``build/signoff_logs/summary.txt`` gives its peak, and the run ends with a ``memory`` line that
fails above 40 GB, or when no sample was taken. The figure sums resident memory over a subtree, so
shared pages count more than once and it errs high. A peak shorter than the 10 s between samples
can be missed.

Why each change
---------------

- The top's stages up to its antenna stage (4,436 s) run beside the partition's routing and are
  off the longest path. That saves 1 h 14 min.
- The partition's record run, its shift variant and its TopMetal2 check (2,044 s) run beside the
  top's ECO. That saves 34 min.
- The own checks that read the top's layout (scan shift, BIST, TopMetal2 spacing and the strict
  antenna check) ran beside the partition's record run, ahead of the top's. The top's layout is
  now the last one finished, so they follow the top's record run, side by side with flat timing,
  the layout measures and the top's shift variant, in four chains. The BIST check reuses the
  simulation model that the scan check builds, so those two share a chain. Side by side they save
  23 min against one after the other, and the top's record run keeps the machine to itself.
- The partition's views are all targets of the rule that writes them, fast and typical ones
  included. Before,
  ``make -n LEVEL=rau_top gds`` on an empty build stopped with "No rule to make target
  'build/rau_part/views/rau_part_fast.lib', needed by 'build/rau_top/eco.stamp'", so a clean
  ``make LEVEL=rau_top gds`` could not have reached the ECO; ``make signoff`` only escaped that by
  its step order. The early abstract's fast view is a target in the same way.
- ``make -n signoff`` lists the steps, their branches and the stages of each make step with its
  thread count, and runs nothing (the recipe line is marked ``+``).
- The partition's make and the top's make check the partition's stages up to its tree at the
  same moment. Those are current by then, so both only read them (seen in the real run below).

How it was checked
------------------

``make -n signoff`` in a copy of 098096f with this change and an empty ``build/`` lists the steps
below (the stages of the make steps are shortened here). A stage that an earlier step builds is
left out of the later steps' lists, and the top's calls of make for the partition show that they
find nothing to do.

.. code-block:: text

   part_early: nice -n 5 make LEVEL=rau_part abstract
     [rau_part] synth (threads 1) ... cts (threads 4), abstract fast slow (threads 4)
   branch partition_route, beside the next ones
     part_layout: nice -n 5 make LEVEL=rau_part gds views
       [rau_part] groute (threads 4), droute (threads 8), antenna (threads 8), extract (threads 4),
       eco_first (threads 8), extract_second (threads 4), eco (threads 8), route_clean (threads 8),
       extract_clean (threads 4), eco_last_func (threads 8), final (threads 4), gds (threads 1),
       view fast typ slow (threads 4)
   branch top_early, beside the next ones
     top_early: nice -n 10 make LEVEL=rau_top antenna
       [rau_top] synth, (make cts LEVEL=rau_part: stages listed above), floorplan ... antenna
   wait for part_layout
   branch partition_signoff, beside the next ones
     tm2_spacing_part, part_signoff (-j 6), part_shift_power (-j 4), all at nice 10
   wait for top_early
     top_layout: nice -n 5 make LEVEL=rau_top gds
       (make gds LEVEL=rau_part: stages listed above), [rau_top] extract ... final, gds
   wait for partition_signoff
     top_signoff: nice -n 5 signoff run signoff/rau_top.toml --record -j 2
   branches antenna_check, flat_checks, gate_checks and top_shift, then wait for all four

The branches were run with stand-ins for make, signoff and the own checks, which hold a share of
their step's planned memory (20 MB for each planned GB) for their planned time (1 s for each
planned minute). ``signoff_standin_2``
(2026-12-27, 098096f with this change) passed its 16 steps in 8 min 3 s, the plan's 7 h 55 min at
that scale plus the stand-ins' start-up. The top's record run had the tree to itself from
03:07:25 to 03:09:12, and the memory log read the run's peak there, 629 MB (about 31 GB at the
plan's scale). Beside the top's ECO, the partition's record run and the ECO read 385 MB together.
``signoff_standin_3`` made the top's early branch fail: the partition's branch and its sign-off
went on, every step after them was recorded as not run, and the run ended ``signoff: 6 passed,
10 failed`` with exit 1. The first stand-in run showed that nice cannot start a shell function,
so the sign-off steps now call ``signoff run`` directly. ``make signoff ROUTE_THREADS=7`` stops
at once with exit 2.

The first branch also ran for real, in an empty build of this change on 2026-12-27, with the
machine's load at about 30 on its 15 cores. ``make LEVEL=rau_part abstract`` took 47 s for
synthesis, 342 s for placement, 410 s for the tree and 41 s for both abstract corners, two to
three times the logged times. Then ``make LEVEL=rau_part groute`` ran beside
``make LEVEL=rau_top floorplan``. The top's call of make for the partition ran no stage and left
the partition's stamps as they were, and the top's floorplan (150 s) read the abstract while the
partition's global route ran. The global route was stopped after that. The plan's times assume
a machine about as loaded as when the logs were written.

The memory check was seen to fail on bad inputs. ``scripts/memlog.sh --peak LOG alloc --limit
0.2`` on the samples of a 300 MB process printed ``memory: FAIL alloc peak=0.3GB`` and exited 1,
as it did on an empty log and on a step without samples. A stand-in run with the limit set to
0.1 GB in a copy of the script ended with ``FAILED: memory (FAIL own peak=0.6GB ...)`` and
``signoff: 15 passed, 1 failed``.

Toward six hours
----------------

About two hours must come off the longest path. None of the following is in this change, and
each needs a run to show what it gives. Together they might save 1.5 to 2 hours.

- The partition's antenna rounds take 48 minutes in its antenna stage (three rounds of 43, 6 and
  5 nets, with 3 left for the ECO) and about 43 minutes in the ECO's first session (three rounds
  of 11, 7 and 1 nets, with 2 left). Its global route stage leaves no antenna net
  (``groute_antenna.rpt`` of ``part_groute_15`` is empty), yet its detailed route has 43. A fresh
  global route of the partition's ``groute.odb`` in the working build, without the stage's
  repair, has 134 nets over the ratio (``groute_ratio_1``, 2026-12-27). Of the detailed route's 43 nets, 17 are among them (global
  ratios 207 to 553), 4 more lie between 160 and 190, and 22 have global ratios of only 3.5 to 73,
  which the detailed router's detours made. The global route stage repairs with jumpers first,
  and those live only in the global route (71 to 90 jumpers in the first repair of the
  partition's global route trials of 2026-12-25). At the top the same stage made 332 jumpers for
  294 nets (``top_groute_9``), and its detailed route then had 205 nets over the ratio
  (``top_antenna_3``). Diodes in place of jumpers where the global ratio is over the limit
  (``repair_antennas -diode_only``) would take out about half of the partition's first-round
  nets, though a first round would stay.
- Five of the partition's six second-round nets were the first round's own, whose new route beat
  their new diodes (``read_data[209]`` from a ratio of 354 to 468), so a wider ratio margin than
  10% in the rounds after detailed routing would likely save a round in each of the two stages.
  Both changes are in flow files of other owners (flow/groute.tcl, flow/antenna.tcl and the
  rounds of flow/eco.tcl), and together they might save 30 to 50 minutes.
- The top's record run with three jobs. KLayout's own lines in ``top_signoff_11`` read at most
  4.3 GB for any DRC group, against 16.6 GB and more in the runs that were killed
  (``make_signoff_6`` read a layout with 14,964 TV2.b markers). The memory log of the first full
  run shows whether a third job fits under 40 GB. It could save about half an hour.
- The strict antenna check beside the top's record run (3.0 GB, four threads) would take 17
  minutes off the end. It stays after the record run for now, since it is a KLayout job of the
  whole top.
- More routing threads for the partition while it runs alone (1:20 to 3:53), when 7 of the 15
  cores are idle. Its detailed route kept 4.9 of its 7 threads busy on average (cpu 4:09:55 in
  51:20, ``part_droute_8``). In ``route_threads_1`` (2026-12-27, on the ``eco.odb`` of
  ``part_eco_4``) the wires of every tenth signal net (2,446 nets) were removed and routed again
  in 8 iterations, once with 4 threads and once with 8. Both gave the same violation count in
  every iteration (4,992 down to 23) and byte-identical DEF files, in 1,975 s and 1,218 s. So the
  router's result does not seem to depend on its thread count, and 12 routing threads for the
  partition's routing and ECO stages could save 20 to 30 minutes. The ECO sessions also repair
  timing with those threads, which was not tried. The setting is flow/config.mk's
  ``ROUTE_THREADS``, for both levels today.

Not checked yet
---------------

- The full run, and with it every planned time and peak above as one run.
- The memory of the partition's record run, of the top's shift variant and of Verilator's builds
  beside the other checks.
- The partition's stored route was made with 7 routing threads (the logs of ``part_droute_8`` and
  ``part_antenna_1`` read "Using 7 thread(s)"), while ``ROUTE_THREADS`` is 8, which
  ``route_threads_1`` suggests does not matter. Its ``groute.odb`` and ``route.guide`` are dated
  2026-12-26 03:34, after its ``droute.odb`` (2026-12-25 16:19), so the stored route may not come
  from them, and a clean run may route the partition differently from the signed-off layout.

Where the longest path spends its time (2026-12-27, d05b22a)
-------------------------------------------------------------

The longest path of ``make_signoff_7`` is the partition's routing and ECO, then the top's ECO
stages and its record run. We read where the time went from the stages' "took" lines and, inside
each detailed route, from the router's elapsed time per iteration (its DRT-0267 lines). The trials
below ran on copies of that run's partition databases with the scripts of ``d05b22a`` and the
change named, at 4 threads and ``nice -n 10``, beside one other trial and a top build.

Global route
~~~~~~~~~~~~

``groute_speed_1`` ran the global route stage on the partition's ``cts.odb`` with one iteration
in the second antenna repair (``-iterations 1``), the rest of ``flow/groute.tcl`` unchanged. Up
to that repair its log matches ``part_groute_19`` line for line (145 then 41 nets in the first
repair, 7,416 nets rerouted, 134 nets in the second). The one iteration inserted 124 jumpers and
64 diodes in 47 s and left 9 nets over the ratio, where ``part_groute_19`` went on to its second
iteration, inserted 2 diodes and spent about 45 minutes in the reroute after them.

====================================  ==================  ==================
Global route stage                    ``part_groute_19``  ``groute_speed_1``
====================================  ==================  ==================
Time                                  3,946 s             1,284 s
First global route                    449 s               471 s
First antenna repair (4 iterations)   --                  175 s
Timing repair on the estimate         --                  267 s
Second global route                   --                  296 s
Second antenna repair                 about 45 min        47 s (1 iteration)
Overflow                              0                   0
Nets over the antenna ratio at end    0                   9 (12 pins)
Cells                                 25,227              25,225
Setup on the estimate (slow)          -0.278 ns           -0.275 ns
Hold on the estimate (fast)           -0.031 ns           -0.055 ns
====================================  ==================  ==================

The log of ``part_groute_19`` times only its first global route. Both hold misses are at window
macro 2's inputs, which the ECO repairs on extracted parasitics
(it read -0.031 ns there before its first round in ``part_eco_6``). The 9 nets go to the detailed
route, whose antenna stage found 36 nets after ``part_groute_19`` with none left in the global
route. The top runs the same script: its second repair of ``top_groute_11`` needed a second
iteration for 2 nets, which are now left to its antenna stage, and it never stalled (228 s). The
change therefore saves about 44 minutes on the longest path and reruns both levels from their
global route.

The detailed route of the partition on ``groute_speed_1`` (``droute_speed_1``) was stopped in its
first iteration to free a slot, so its antenna count after the change is not known.

Router iterations in the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's "stubborn tiles" iterations take most of the ECO's routing time at both levels. In
these logs each one follows a guide-tile iteration that left the marker count unchanged, and few
of its threads are busy (one in ``eco_speed_1``, 4.2 of 8 on average in the partition's first
round of ``make_signoff_7``).
The seconds below are the router's own elapsed times in ``make_signoff_7``.

============================  ========================  =================
Route                         Stubborn-tile iterations  Other iterations
============================  ========================  =================
Partition, detailed route     54                        2,652
Partition, antenna stage      83                        447
Partition, first ECO round    1,524                     1,112
Partition, second ECO round   0                         327
Top, detailed route           9                         2,677
Top, antenna stage            351                       1,027
Top, first ECO round          2,236                     468
Top, second ECO round         0                         340
============================  ========================  =================

``eco_speed_1`` ran the partition's first ECO round again from its ``antenna.odb``. In
``make_signoff_7`` that round had read ``antenna_drc_3.rpt`` and ``antenna_3.rpt``, left in the
build folder by an earlier antenna stage of three rounds (that run's had two), so it routed
net8156 again and obstructed Metal5 over window macro 1 for a short that was no longer there. The
antenna stage now deletes its old round reports first. Without them the round made the same
repair (49 cells, 392 nets) and stalled all the same: 19 markers after its sixth iteration, all
Metal5 shorts between signal nets in a band from y 721 to 726 um and x 655 to 930 um, along the
pin edge of window macro 2 (its top at y 724.3 um), among them ``read_data[142]``,
``read_data[156]`` and the partition input buffers' net11966 and net11967. Three stubborn-tile
iterations then took 45 of the route's 61 minutes on one busy thread.

Two ways of leaving the stall to the second ECO round were tried from the same repair, each
followed by the extraction and the second round with the committed settings:

- ``eco_speed_2``: the first round without its antenna round (its route is ``eco_speed_1``'s).
  The second round routed the 19 nets over the ratio again with its own 56, in 6 iterations and
  13 minutes with no stubborn-tile iteration, and then found 15 nets over the ratio.
- ``eco_speed_3``: the first round stopped its route after iteration 6 (``-droute_end_iter 6``),
  with the 19 markers left, and ran no antenna round: 1,216 s for the round instead of more than
  4,200 s in ``eco_speed_1``. The second round routed the 26 nets of those markers and antenna
  misses again with its own 58. Its route met the same band, and two stubborn-tile iterations of
  12 minutes in all cleared it (25 minutes for the route), after which its antenna rounds found
  14 nets, then 6.

The antenna nets left to the second round did not come out in one round. ``eco_speed_3``'s
second round needed two (38 minutes) and took 3,897 s in all, so its two rounds took 5,125 s.
``eco_speed_1``'s first round had run 4,224 s when it was stopped at the start of its antenna
round, and that antenna round and the second round took 411 and 701 s at 8 threads in
``make_signoff_7``, so the same pair at 4 threads would take roughly 6,000 s. The extraction
after ``eco_speed_3``'s second round read setup +0.010 ns and hold +0.027 ns, where
``make_signoff_7``'s partition read -0.061 and +0.051 ns before its last ECO. ``eco_speed_2``'s
second round found 15, 8 and 9 nets over the ratio in its checks and left 2 after its three
antenna rounds (3,805 s in all, setup -0.013 ns and hold +0.025 ns on the extraction after it).
In the flow those 2 nets would have stopped the routing clean-up.

Neither change is in the flow. ``eco_speed_3`` suggests that routing the band's nets again from
scratch clears it faster than patching their wires, though the extra antenna round took back
much of the gain. It is one run at one level, and the top's first round, whose first route
stalled at its sixth iteration, was not tried. The band itself is the better target: the global
route stage leaves the 10 um pin edge of each macro out of its Metal5 reduction, and
``flow/eco.tcl`` sets none of that stage's layer adjustments before its incremental global route.

What the path gains, and what is left
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the global route change (commit ``679bfd5``) the longest path drops from about 7 h 40 min
to about 6 h 56 min. The other hour is not yet found in a trial. The stubborn-tile iterations of the two first ECO
rounds alone hold about 63 minutes of it at 8 threads (25 at the partition, 37 at the top), and
the top's first round spends another 27 minutes in its antenna round's route for 2 nets. More
routing threads would not help those iterations, which keep few threads busy.

Not run: the detailed route, antenna stage and ECO of either level after the global route change,
any stage of the top, and a sign-off of a layout built with it. Every trial ran at 4 threads
beside other work, so its times are not those of the flow's 8 routing threads.

make_signoff_7 (2026-12-27, 6da2918)
------------------------------------

``make_signoff_7`` is the first run of ``make signoff`` that builds both layouts. It started at
08:06 on 2026-12-27 in the working checkout on commit ``6da2918``. Synthesis of both levels was
current in ``build/``, and so were the partition's floorplan and scan stages, which an earlier
``make`` had run on the same inputs (the 31% outline). Every later stage ran. The run was
stopped at 13:31 in the top's last ECO, so the top's record run, the strict antenna check, flat timing, the layout measures, the scan and BIST
checks and the top's shift variant did not run. The summary is ``build/signoff_logs/summary.txt``
of that run. The stages' own times are in runs/runs.csv (``part_groute_19`` to ``part_final_8``,
``top_place_8`` to ``top_antenna_11``).

================  ===========  ========  =====================================================
Step              Branch       Time (s)  Result
================  ===========  ========  =====================================================
part_early        partition    237       ok: pdn 2, place 96, tree 113, both abstract corners
top_early         beside       5,717     ok: floorplan 36, scan 45, pdn 12, place 226, tree 181,
                                         test clocks 45, macro clocks 29, global route 228,
                                         detailed route 2,878, antenna 2,032 (2 rounds)
part_layout       partition    12,681    ok: global route 3,946, detailed route 2,867, antenna
                                         897 (2 rounds), ECO 3,843 with its extractions,
                                         routing clean-up and last ECO 381, final 67, GDS 13,
                                         three views 390
tm2_spacing_part  sign-off     2         ok
part_signoff      sign-off     984       FAILED on purpose: stopped, since its slack check
                                         failed only on the stale pending row ``rau_part:slack``
                                         (all 78 timing items passed); the row was removed
                                         and the record run ``part_signoff_10`` was started by
                                         hand with the same arguments: SIGNOFF PASS rau_part, 29
                                         checks, DRC the longest at 1,958 s
part_shift_power  sign-off     365       ok: PARTIAL (``--only power,ir``), 10.0 mW
top_layout        top          --        stopped at 13:31 in the last ECO's func session, after
                                         extraction and port clocks 76, ECO 4,205 with its
                                         extractions (two sessions, 0 markers), scan-test hold
                                         744 (two corners), routing clean-up 17
================  ===========  ========  =====================================================

The partition's branch took 3 h 35 min from the start, against the 3 h 53 min planned, although
its global route took 66 minutes instead of 15. About 45 minutes of that went into one step: the
second pass's antenna repair inserted 2 diodes and then routed the touched nets again, and
FastRoute's maze routing ran for the rest of that time inside ``repairAntennas`` (a backtrace of
the running process showed ``updateDirtyRoutes`` calling ``mazeRouteMSMD``). The trial
``groute_diode_1`` (diodes only, no jumpers) stalled at the same step, after 18 diodes. The
detailed route (48 minutes, 8 iterations), the antenna stage (two rounds, 15 minutes) and the ECO
(64 minutes with one antenna round a session) were all shorter than planned, because the router
met fewer violations on the 31% outline. The three views took 6.5 minutes. The top's
early branch ended at 1 h 39 min, well before the partition's.

The memory log read a peak of 11.7 GB for the run's process tree (at 11:57, the partition's
record run beside the top's ECO) and 11.9 GB in use on the whole machine, against the limit of
40 GB.

What this gives the plan:

- The longest path to the top's ECO is now 3 h 35 min. The top's ECO up to its routing
  clean-up took 84 minutes here; with its last ECO (about 32 minutes in ``top_final_11``), its
  record run (1 h 44 min at two jobs) and the strict antenna check after it (26 min), the run
  would end after about 7 h 40 min.
- The global route's stall is the largest single loss. The second pass repairs antennas on a
  level that the detailed route's antenna stage repairs anyway, so a single iteration there may
  avoid it. That change has not been run.
- The schedule now runs the strict antenna check beside the top's record run, which takes three
  jobs, and the views' corners side by side (commit ``1e6fb7e``). Neither has run in a full run.

make_signoff_6 (2026-12-26, 2cd464d)
------------------------------------

``make_signoff_6``: ``make signoff`` (``scripts/signoff.sh``) on commit ``2cd464d``, started at
07:31 on 2026-12-26 in the working checkout, whose ``build/`` held the stages of
``part_final_5`` and ``top_final_5``. Each
layout step is make's own check of its stages' inputs by content: all three steps found their
stages current and took 2 to 9 s. The record is ``build/signoff_logs/summary.txt`` of that run,
which ended ``signoff: 12 passed, 2 failed``; its figures are below and in runs/runs.csv.

===================  ========  ========================================================================
Step                 Time (s)  Result
===================  ========  ========================================================================
part_layout          2         current
part_views           3         current
top_layout           9         current
part_signoff         2,091     SIGNOFF OPEN, 28 checks pass (DRC, LVS, routing, antenna, clocks,
                               electrical, ir, power 19.73 mW, bench, coverage, mutants, gatesim,
                               equiv, rtl among them); open: slack (setup -0.297 ns);
                               runs/signoff.csv rewritten for rau_part
part_shift_power     214       PARTIAL (``--only power,ir``): 9.95 mW, drop 0.020% VDD, 0.018% VSS
scan_shift           298       PASS, 20 chains of 987 to 1,059 flops, 2,154 shifts
bist_gate            314       PASS, 19 macros, the bad read planted in macro 9 reported
tm2_spacing_part     2         PASS, no TopMetal2
tm2_spacing_top      4         PASS, 45 wide lines, 0 violations
antenna_strict       1,565     PASS, 34 markers, worst ratio 202.5, 8 gates over 200, none over 220
top_signoff          2,426     FAILED: killed. Its DRC (a KLayout process of 25 GB) ran the
                               machine's 47 GB out beside the partition's run and the strict
                               antenna check; the kernel killed KLayout and then the run. Checks
                               finished before that: lock, design, size, structure, crossings,
                               placement, equiv, grid, antenna, bench, parasitics, power, corners,
                               coverage and routing pass; electrical and slack open with the figures
                               of ``top_s6_check``. Not finished: drc, lvs, ir, clocks, macros,
                               mutants, gatesim, rtl, sdc, constrained, exceptions, levels, goals,
                               record; runs/signoff.csv keeps the top's rows of ``top_signoff_3``
top_shift_power      250       PARTIAL (``--only power,ir``): 92.59 mW, drop 0.592% VDD, 0.520% VSS
flat_timing          490       FAIL: setup -0.342 ns (func and bist, slow: the top's own miss);
                               hold -0.065 ns in shift and capture at the fast corner from the
                               port ``rx3_key[66]`` into ``u_part3/key[66]``, inside the partition,
                               which neither level's sign-off times that way; read on the killed
                               top run's parasitics and netlist, which were complete
layout_measures      39        PASS: partition 51.65%, channels at most 41.58 um, hold cells 1.448%
                               (partition) and 4.396% (top); skew 0.443 ns (partition, slow) and
                               1.800 ns (top, slow)
===================  ========  ========================================================================

What it showed
--------------

- The top's record run cannot share the machine with the partition's run and the strict antenna
  check. ``scripts/signoff.sh`` now runs the partition's sign-off beside the checks that read only
  the layouts, then the top's sign-off alone, then its shift variant beside flat timing and the
  layout measures. That order has not been run yet; the top's DRC and LVS on
  ``top_final_5`` are therefore not known. ``top_s6_check`` covers its slack, clocks,
  electrical, ir, goals, routing and antenna.
- The strict antenna check passes on the top's GDS with the diodes beside the partitions' inputs
  (244 markers and a worst ratio of 4,474.5 before them, ``antenna_strict_5``).
- A clean checkout builds every stage from the committed files, but this run did not start from
  one: the stages were current in the working build. Two stamps of the partition were rewritten
  by hand on 2026-12-26 without rerunning the stage, each after an edit that cannot change that
  stage's result at the partition (a top-only block in ``flow/groute.tcl``, and a top-only setting
  in the ECO's settings list).

The steps one by one, part_signoff_7 to layout_measures_7 (2026-12-26, 5799b52 to 23ec81e)
------------------------------------------------------------------------------------------

The steps of ``make signoff`` then ran one by one in the working build, since the
layouts changed between them (the last ECO stage, ``flow/eco_last.tcl``): the partition's record
run and its shift variant once the partition was final, the top's quick checks to set
signoff/pending, the top's record run alone, and the own checks beside it or after it. Memory
stayed under 27 GB with the top's record run, a scratch ECO session and the partition's quick
checks side by side (a sample every 30 s).

- ``top_signoff_7`` (``top_final_5``, commit ``fcff0bd``): stopped after its DRC, once the
  layout was superseded; the first record run of the top that read its drop with the workload
  (133 mW): 1.090% on VDD, over the limit, and DRC found 14,964 TV2.b markers under the east
  strip's long via6 arrays (runs/top_grid.rst). LVS, routing, antenna, macros, gatesim pass.
- ``part_signoff_7`` (``part_final_6``): SIGNOFF PASS, 29 checks, 1,828 s; shift variant 9.95 mW,
  0.020%.
- ``own_checks_7`` (on ``part_final_6`` and ``top_final_7``): scan_shift PASS (20 chains, 987 to
  1,059 flops, 188 s), bist_gate PASS (19 macros, the bad read planted in macro 9 reported,
  267 s), tm2_spacing PASS at both levels (45 wide lines at the top, 0 violations),
  antenna_strict PASS (34 markers, worst ratio 202.5, none over 220, 1,366 s), beside the top's
  record run.
- ``top_signoff_8`` (``top_final_7``): routing, LVS and parasitics failed on 17 open nets, all
  made by the last ECO's func session, whose route was left to the stage's last session: those
  nets reached its incremental global route without wires or guides. The stage now routes in each
  session and checks that every net it touched has wires; the top was rebuilt from it.
- ``top_signoff_9`` (``top_final_8``, alone on the machine, ``-j 3``): 21 checks passed
  (routing, parasitics, slack, macros, power, grid, antenna, equiv, bench, coverage, sdc among
  them), electrical and clocks open as pending. At 15:18, 101 minutes in, the kernel killed one
  KLayout rule group of the DRC (16.6 GB) with 38 GB in use; the run was stopped at 15:47 with
  DRC, LVS, ir, gatesim, rtl, mutants, levels, goals and the record unfinished, so
  runs/signoff.csv keeps the top's rows of ``top_signoff_3``. ``make signoff`` now gives the
  top's run two jobs.
- ``flat_timing_7`` (after the record run's parasitics were written, one session at a time,
  1,066 s): FAIL, setup met in every mode, hold -0.022 ns in func and bist at the fast corner at
  the partition input ``u_part0/beat_data[27]``; shift and capture +0.014 ns.
- ``layout_measures_7``: PASS (partition 51.69%, channels 41.58 um, hold cells 1.447% and
  4.484%, skew 0.482 ns and 1.803 ns at the slow corner).
- Not run on ``top_final_8``: the top's shift-power variant.

Changes to the schedule after ``make_signoff_9``
------------------------------------------------

- The top's last ECO (``make LEVEL=rau_top gds``) has three more sessions and three extractions
  after its scan-test sessions: the func guard and the slow and fast retests (runs/eco.rst). On
  ``top_final_14`` they took 440, 40 and 422 s, with 20 to 30 s for each extraction, beside a
  partition trial; the whole gds step took 6,017 s there against 2,557 s in ``make_signoff_9``,
  most of it the func session (4,073 s against 1,938 s) on a loaded machine.
- A step ``supply_points`` before the top's record run writes the drop check's supply points of
  ``signoff/rau_top.toml`` from the final DEF's taps (``scripts/layout_map.py sources``, seconds).
  Where the layout's taps moved, it rewrites the block and says so, and the file is committed
  with the layout.
- The top's record run at ``-j 3`` took 5,942 s on ``top_final_14`` (``top_signoff_13``), its
  mutants check the last to end; ``make_signoff_9``'s estimate used the 4,657 s of a ``-j 4`` run.

``make signoff`` has not run as one command since these changes.
