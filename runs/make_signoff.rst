make signoff as one command
===========================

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
