# Portrush-RAU

Portrush-RAU is the IPv4 fragment reassembly unit of a four-port 2.5 Gb/s offload controller,
built in IHP SG13G2 at 117.1875 MHz. Each port feeds its own partition, `rau_part`, which
matches fragments to one of eight contexts, tracks the holes of each datagram in flops and keeps
the payload in four 512x64 SRAMs. The top, `rau_top`, merges the four partitions into one
128-bit AXI4-Stream through an egress buffer and a completion queue, and holds the timeouts,
per-port counters, an AHB-Lite register port, a JTAG TAP, memory BIST for all 19 macros and the
staggered scan clocks. The partition is hardened once and placed four times.

![routed partition](runs/rau_part_final.png)

*The routed partition (`make gds LEVEL=rau_part`, `part_final_5`): logic in the west band and
the east strip, the four window macros in a column with their pin edges on the 60 um channels,
which hold only each macro's own capture flops. TopMetal1 straps cover the picture.*

![routed top](runs/rau_top_final.png)

*The routed top (`make gds LEVEL=rau_top`, `top_final_5`): the four partitions in the west
column, the egress buffer and completion queue in the north strip, the top's logic and the drain
buses in the east strip.*

## Status

Sixth session of the first full pass (issue 3). Both levels were built again from their changed
stages, and `make signoff` ran as one command (`make_signoff_6`, commit `2cd464d`,
runs/make_signoff.rst): `signoff: 12 passed, 2 failed`. The partition's record run is OPEN with
28 checks passing and only its setup open. The top's record run was killed for memory in its DRC
beside the partition's run (`make signoff` now runs it alone, not yet run that way), so the
top's DRC and LVS on this session's layout are not known; its slack, clocks, electrical limits,
drop, routing and antennas come from `top_s6_check`. Figures name their run, a row of
runs/runs.csv, and the commit it ran on.

This session's changes: TopMetal1 straps under the east strip's TopMetal2 straps (the top's drop
from 1.129% to 0.758%, runs/top_grid.rst); a diode beside each partition input before the top's
global route (strict antennas from 244 markers to a pass, runs/antenna_strict.rst); a setup-slack
guard on the routed port-clock moves and a two-pass trial that was not taken
(runs/top_clock_tree.rst); the top's ECO on the routed partition views, with the scan-test hold
after its rounds (every hold miss of the top gone); an ECO setup margin and a macro-input slew
threshold at the partition (its electrical limits met); a routing clean-up stage after the ECO
(runs/eco.rst).

| Target | Goal | Measured | Run (commit) |
|---|---|---|---|
| Dead cycles on `rxP_ready` per fragment | at most 4 | 0 | bench `workload` (`a054c35`) |
| Closing beat to record in the top's first register | at most 8 cycles | 5 | bench `workload`, runs/completion_latency.rst (`a054c35`) |
| Partition size | about 16,000 cells | 15,941 logic cells (HOLES = 9) | runs/holes_sizing.rst |
| Top's own logic | about 12,000 cells | 21,569 logic cells (over the plan) | `make synth LEVEL=rau_top` |
| Partition outline | 1.4:1, 56% | 1,488.96 x 1,020.60 um core (die 1,498.56 x 1,028.16 um), 51.8% after routing | `part_final_5` (`fcff0bd`) |
| Top die | about 1,670 x 4,520 um | 1,733.76 x 4,804.38 um (80 um egress channel), 31.4% of the free core | `top_final_5` (`fcff0bd`) |
| Partition route | no violation | 0 markers, 0 antenna nets after the routing clean-up | `route_clean_2`, `part_signoff_5` (`2cd464d`) |
| Top route | no violation | 0 markers, 0 antenna nets | `top_final_5`, `top_s6_check` (`fcff0bd`) |
| Partition timing, extracted | met in every mode | setup -0.297 ns (117 endpoints, `u_holes.fresh` into `ev_alloc_gen`); hold met at every corner | `part_signoff_5` (`2cd464d`) |
| Partition sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, DRC, LVS, routing, antenna, clocks, electrical, ir and power (19.73 mW) among them; open slack; figures in runs/signoff.csv | `part_signoff_5` (`2cd464d`) |
| Top timing, extracted | met in every mode | setup -0.342 ns (87 endpoints, `cfg_timeout[7]` into the timeouts' age counters); hold met in every mode at every corner | `top_s6_check` on `top_final_5` (`fcff0bd`) |
| Top sign-off | SIGNOFF PASS | not decided this session: the record run was killed for memory in DRC after 15 checks had passed (routing, antenna, grid, power, bench, coverage, equiv among them); DRC and LVS of `top_final_5` not run to the end; runs/signoff.csv keeps the top's rows of `top_signoff_3` | `top_signoff_4` (`2cd464d`) |
| Top port registers on clk | within 0.5 ns of the mean | 0.884 ns at the slow corner (53 of 324), 0.521 ns at the typical (1) | `top_s6_check` |
| Top electrical | no miss | 1 capacitance miss, 67.03 fF at egress buffer 1's `A_DOUT[59]` (limit 64) | `top_s6_check` |
| Hold buffers | under 10% of cell area | partition 1.448%, top 4.396% | `own_checks_6` |
| Static IR drop, functional x 1.25 | 1% per level | partition 0.075% (0.094% judged); top 0.758% on VDD and 0.601% on VSS (0.947% judged) | `part_signoff_5`, `top_s6_check` |
| Static IR drop, shift | 1% per level | partition 0.020% (9.95 mW); top 0.592% (92.59 mW) | `part_shift_power_5`, `top_shift_power_4` |
| Strict antenna check of the top's GDS | ratio at most 220 | PASS: 34 markers, worst 202.5, 8 gates over 200 and none over 220 (244 markers, worst 4,474.5, before the diodes) | `antenna_strict_6` (`2cd464d`) |
| Scan chains within 10% of the longest | 10% | 987 to 1,059 flops (7%); all 20 chains shift on the final netlists | `own_checks_6` (`2cd464d`) |
| BIST of all 19 macros on the final netlists | passes, planted bad read reported | passes; the bad read planted in macro 9 is reported | `own_checks_6` |
| Flat timing, both levels in one session | met in every mode | FAIL: setup -0.342 ns (func, bist; the top's miss); hold -0.065 ns in shift and capture at the fast corner from the port `rx3_key[66]` into `u_part3/key[66]`, which neither level's sign-off times that way | `flat_timing_6` (`2cd464d`) |
| Partition utilization, channels, clock skew | 56%, 50 um | 51.65%, 41.58 um; skew 0.443 ns (partition) and 1.800 ns (top) at the slow corner | `own_checks_6` |
| TopMetal2 spacing | 5 um beside wide lines | 0 violations among the top's 45 wide lines | `own_checks_6` |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | partition 27 / 19; top 26 / 16 | `part_signoff_5`; `top_signoff_3` |
| RTL line and branch coverage | 90% | partition 99.4% / 98.7%; whole design 97.5% / 96.4% | `part_signoff_5`; `top_signoff_3`; also in CI |
| CI | passes | 9 passed, 0 failed, 15.8 min on a clean clone | `.ci/run` (`01d4f60`) |

Closed: specification and interface documents, reference model, RTL of both levels at full size
and frozen, the self-checking bench with its mutants and coverage in CI, constraints for the four
modes at both levels, the flow from synthesis to GDS and views with antenna rounds, a timing ECO
of two rounds and a routing clean-up, a routed GDS of both levels with no route marker, the
partition's sign-off except setup, the top's drop and hold, the strict antenna check at the top,
and the own checks of issue 3 (scan shift through all 20 chains and BIST of all 19 macros with a
planted bad read on the final netlists, flat timing, layout measures, TopMetal2 spacing, strict
antennas), each seen failing on a bad input.

Open (every miss of `signoff` stands in signoff/pending with its figure):

- Setup at both levels: the partition -0.297 ns, the top -0.342 ns. The ECO's own figures
  (+0.210 and -0.171 ns before its route) do not hold, since its pin swaps leave the extracted
  networks of the swapped nets partly unannotated (157 drivers after one repair,
  `eco_annotation_1`); without swaps, sizing alone reaches -0.366 ns at the partition, whose
  worst path runs through a `sg13g2_nand3_1` driving 81 fF that has no stronger cell, and setup
  buffering there stops with RSZ-0074 (runs/eco.rst).
- The top's port registers, 0.884 ns from the mean at the slow corner: the routed port-clock
  step reads arrivals on the placement estimate after its first move, so its setup-slack guard
  let egress buffer 1's read-capture leaf move 1.2 ns ahead of that SRAM's clock
  (runs/top_clock_tree.rst, runs/eco.rst).
- One capacitance miss at an egress macro output (67.03 fF against 64), which the ECO's check,
  made before its route, did not see.
- The top's record run: killed for memory in DRC (a KLayout process of 25 GB beside the
  partition's run and the strict antenna check); `make signoff` now runs it alone, and that order
  has not run yet. The top's DRC and LVS were last run to the end on `top_final_4`
  (`top_signoff_3`), before this session's grid straps and diodes.
- Flat timing's hold miss in shift and capture at the fast corner at a partition input
  (`rx3_key[66]`, -0.065 ns), which the top's sign-off, timing the partition by its views,
  does not see.
- The top's own logic is 21,569 cells against the planned 12,000; the 36 per-port counters and
  the record FIFOs are fixed by the architecture. The top's utilization is about 31%, because
  the die follows the partition column.
- `signoff` does not let the project's `[limits]` tighten the locked `ir_drop_pct` ('already set,
  to another value, by an included file', tried again with 1.6d this session), so the functional
  bar stands as a `[[goal]]`: `ir_drop_pct` times 1.25 at most 1%, and the shift variant
  (`-D power_scale=1.0`) holds the shift drop to 1%.
- `signoff`'s antenna check does not see the partitions' inputs at the top (no
  `ANTENNAGATEAREA` in the abstract); the strict antenna check of our own stands in.
- No clock-path slew check of our own is needed, since no SDC sets `set_max_transition -clock_path`.
- `flow/port_clocks.tcl` and `flow/macro_clocks.tcl` hold two copies of the port-clock
  procedures; merging them changes the top's clock-tree stage and waits for its next rebuild.
- Surviving mutants that no test at the ports can reach: in the top's draw a partition's BIST
  done flag that the other partitions mask, a test-mode clock mux pin, a synchronizer reset
  hidden by running clocks and a BIST read enable on write cycles; in the partition's draw a
  byte mask of bytes past the datagram's end (zeroed at egress), an unused bound of an invalid
  descriptor and the address order of two march elements.
- The scan-enable switching window of the second review's case 6 is not timed.

RTL freeze: the RTL, package and bench inputs are frozen at commit `a054c35`. The layout and
timing of this pass called for no RTL change. The bench's shift run gained a functional reset
after the scan test (commit `aed4442`), since on the final netlists the chains leave every flop
at random.

## Using it

`signoff` (the installed sign-off command) is needed, besides Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` | the landing checks (the test command): `make ci` after installing what it needs |
| `make ci` | lock, bench, coverage and mutants, the X check, the partition's flow through placement, early sign-off of both levels and the floorplan check; ends with `ci: N passed, N failed` (about 16 minutes on 15 cores) |
| `make place LEVEL=rau_part` | synthesis, floorplan, scan, power grid and placement of the partition |
| `make place LEVEL=rau_top` | the same for the top, on the partition's early abstract from its clock-tree database |
| `make gds LEVEL=rau_part` | on through clock tree, global route, detailed route, antenna repair, timing ECO, routing clean-up, fill and extraction to `build/rau_part/final.gds` |
| `make views` | the routed partition's LEF and one Liberty view a corner, each corner in a session of its own |
| `make signoff` | both layouts; the partition's `signoff` run (and its shift power variant) beside the own checks that read the layouts; the top's run alone; then its shift variant, flat timing and the layout measures; ends with `signoff: N passed, N failed` |
| `make holes-sizing` | partition cell counts for HOLES 6, 8, 10 and 12 |
| `make flow-checks` | runs the flow's stage checks on bad inputs (overlapping macro, cell off the rows, unmatched SDC object, unconstrained endpoints), each of which must stop its stage |
| `signoff run signoff/rau_top.toml --only design,bench` | the bench through `signoff` |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | the plan (specification), interface, constraints and design review |
| rtl/ | `rau_pkg.sv`, wrappers in lib/, the partition in part/, the top in top/ |
| model/, tests/cases/ | reference model, case generator and the generated bench inputs |
| tb/ | the top-level testbench and the four-state X check |
| constraints/ | SDC for func, shift, capture and bist at both levels |
| flow/, Makefile | Yosys and OpenROAD scripts, one per stage |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| scripts/ | the project's own checks and the CI steps |
| runs/ | run table, run records and layout pictures |
