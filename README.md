# Portrush-RAU

Portrush-RAU is the IPv4 fragment reassembly unit of a four-port 2.5 Gb/s offload controller,
built in IHP SG13G2 at 117.1875 MHz. Each port feeds its own partition, `rau_part`, which
matches fragments to one of eight contexts, tracks the holes of each datagram in flops and keeps
the payload in four 512x64 SRAMs. The top, `rau_top`, merges the four partitions into one
128-bit AXI4-Stream through an egress buffer and a completion queue, and holds the timeouts,
per-port counters, an AHB-Lite register port, a JTAG TAP, memory BIST for all 19 macros and the
staggered scan clocks. The partition is hardened once and placed four times.

![routed partition](runs/rau_part_final.png)

*The routed partition (`make gds LEVEL=rau_part`, `part_final_6`): logic in the west band and
the east strip, the four window macros in a column with their pin edges on the 60 um channels,
which hold only each macro's own capture flops. TopMetal1 straps cover the picture.*

![routed top](runs/rau_top_final.png)

*The routed top (`make gds LEVEL=rau_top`, `top_final_9`, with the 22 um TopMetal2 straps over
all): the four partitions in the west column, the egress buffer and completion queue in the north strip, the top's logic and the drain
buses in the east strip.*

## Status

Eighth session of the first full pass (issue 3). Every check of `signoff` has now run to the end
at both levels. The partition is signed off (SIGNOFF PASS, `part_signoff_8`). The top's record
run on `top_final_8` finished for the first time (`top_signoff_10`, two jobs beside other work):
SIGNOFF OPEN with 26 checks passed, DRC (862 rules) and LVS among them, and four misses open,
each in signoff/pending: the static drop (1.090% on VDD, 1.36% judged), the port registers
(0.917 ns from the mean), one capacitance miss at an egress macro output and the goal that
judges the drop. The top's sign-off had earlier taken each partition's power as 0 and would have
failed `levels`, since the partition's GDS, streamed again, differed in its time stamps from the
one signed off; GDS is now written without them (`part_gds_8`).

The top was rebuilt from its grid stage (`top_final_9`, commit `7fab017`): TopMetal2 straps of
22 um instead of 10, TopMetal1 bars of 12 um, taps leaning toward the east strip, and no stack
via6 under the strip's via6 arrays. Sign-off's quick run on it (`top_s9_check`) reads the drop at
0.76% on VDD and 0.70% on VSS with the workload's 132.64 mW (0.955% judged, under the limit) and
no capacitance miss, and flat timing now meets hold in every mode, since the last ECO holds the
partitions' inputs in func too (`flat_timing_8`). Two misses remain on it: setup -0.201 ns from
the port `eg_tready` into the egress output registers, whose leaves the routed port-clock step
moved 1.15 ns ahead of the input's reference, and the port registers at 1.016 ns from the mean;
both stand in signoff/pending. The north half of the top's register tree is late as a whole, and
two versions of the routed port-clock step tried this session did no better
(runs/top_clock_tree.rst). A quick run of DRC, LVS and routing on it (`top_s9_drc`)
passes LVS and routing and finds 7 TopMetal1 width markers where the grid's copied stacks leave a
TopVia1 pad outside the TopMetal1 under it (its longest rule group had not finished when the
session landed); the full record run on it has not run. Figures name their run, a row of runs/runs.csv, and the commit it ran on: the partition's from `2e66a58`, the record run of `top_final_8` from `11d7bf1`, and the rebuilt top's from `7fab017`, whose flow and sources are those of this commit (later commits change only records, documents and the pending rows).

| Target | Goal | Measured | Run (commit) |
|---|---|---|---|
| Dead cycles on `rxP_ready` per fragment | at most 4 | 0 | bench `workload` (`a054c35`) |
| Closing beat to record in the top's first register | at most 8 cycles | 5 | bench `workload`, runs/completion_latency.rst (`a054c35`) |
| Partition size | about 16,000 cells | 15,941 logic cells (HOLES = 9) | runs/holes_sizing.rst |
| Top's own logic | about 12,000 cells | 21,569 logic cells (over the plan) | `make synth LEVEL=rau_top` |
| Partition outline | 1.4:1, 56% | 1,488.96 x 1,020.60 um core (die 1,498.56 x 1,028.16 um), 51.9% after routing | `part_final_6` (`5799b52`) |
| Top die | about 1,670 x 4,520 um | 1,733.76 x 4,804.38 um (80 um egress channel), 31.5% of the free core | `top_final_9` (`7fab017`) |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks, among them DRC, LVS, routing, antenna, clocks, electrical, slack (setup +0.076 ns, hold +0.051 ns), ir (0.075%, 0.094% judged), power 19.73 mW, bench, coverage, mutants, gatesim, equiv; figures in runs/signoff.csv | `part_signoff_8` (`2e66a58`), on the GDS without time stamps; `part_signoff_7` (`5799b52`) before it |
| Top timing, extracted | met in every mode | `top_final_8`: setup +0.040 ns, hold +0.013 ns in every mode at every corner. `top_final_9` (rebuilt grid): setup -0.201 ns in func and bist at the slow corner from `eg_tready` into the egress output registers (11 endpoints), hold +0.005 ns | `top_signoff_10` (`11d7bf1`); `top_s9_check` (`7fab017`) |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN on `top_final_8`: 26 checks pass (DRC, LVS, routing, antenna, grid, parasitics, slack, corners, macros, power 132.65 mW, bench, coverage, mutants, gatesim, equiv, rtl, levels, sdc among them); ir, clocks, electrical and goals open as pending | `top_signoff_10` (`11d7bf1`, 6,818 s) |
| Top port registers on clk | within 0.5 ns of the mean | `top_final_8`: 0.917 ns at the slow corner (53 of 324), 0.540 ns at the typical (1); `top_final_9`: 1.016 ns (56 of 324), 0.599 ns (10) | `top_signoff_10`; `top_s9_check` |
| Top electrical | no miss | `top_final_8`: 1 capacitance miss, 64.76 fF at egress buffer 1's `A_DOUT[16]` (limit 64); `top_final_9`: no miss | `top_signoff_10`; `top_s9_check` |
| Static IR drop, functional x 1.25 | 1% per level | partition 0.075% (0.094% judged); top on the rebuilt grid 0.76% on VDD and 0.70% on VSS with 132.64 mW (0.955% judged, passes); on the old grid 1.090% and 0.933% (1.363% judged) | `part_signoff_8`; `top_s9_check` on `top_final_9` (`7fab017`); `top_signoff_10` on `top_final_8` |
| Static IR drop, shift | 1% per level | partition 0.020% (9.95 mW); top 0.592% (92.59 mW, `top_final_5`) | `part_shift_power_7`; `top_shift_power_4` |
| Strict antenna check of the top's GDS | ratio at most 220 | PASS: 34 markers, worst 202.5, 8 gates over 200 and none over 220 | `own_checks_7` on `top_final_7` (`5799b52`) |
| Scan chains within 10% of the longest | 10% | 987 to 1,059 flops (7%); all 20 chains shift on the final netlists | `own_checks_7` |
| BIST of all 19 macros on the final netlists | passes, planted bad read reported | passes; the bad read planted in macro 9 is reported | `own_checks_7` |
| Flat timing, both levels in one session | met in every mode | FAIL on `top_final_9`: hold met in every mode (+0.020 ns; the partition inputs now hold in func, where `top_final_8` read -0.022 ns); setup -0.055 ns in func and bist at the slow corner at `eg_tready` into `u_egress.u_slice.skid_data[20]` | `flat_timing_8` (`7fab017`); `flat_timing_7` (`23ec81e`) |
| Partition utilization, channels, clock skew | 56%, 50 um | 51.69%, 41.58 um; skew 0.482 ns (partition) and 1.803 ns (top) at the slow corner | `layout_measures_7` (`23ec81e`) |
| Hold buffers | under 10% of cell area | partition 1.447%, top 4.484% | `layout_measures_7` |
| TopMetal2 spacing | 5 um beside wide lines | 0 violations among the top's 45 wide lines (22 um straps) | `tm2_spacing_9` on `top_final_9` |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | partition 27 / 19; top 26 / 16 | `part_signoff_8`; `top_signoff_10` |
| RTL line and branch coverage | 90% | partition 99.4% / 98.7%; whole design 97.47% / 96.37% | `part_signoff_8`; `top_signoff_10`; also in CI |
| CI | passes | 9 passed, 0 failed on a clean clone | `.ci/run` (`06513a9`, 15.1 min; `4b0a10f`, 17.8 min) |

Closed: specification and interface documents, reference model, RTL of both levels at full size
and frozen, the self-checking bench with its mutants and coverage in CI, constraints for the four
modes at both levels, the flow from synthesis to GDS and views with antenna rounds, a timing ECO
of two rounds, a routing clean-up and a last ECO, the partition's sign-off (SIGNOFF PASS), the
top's setup and hold, the strict antenna check at the top, and the own checks of issue 3 (scan
shift through all 20 chains and BIST of all 19 macros with a planted bad read on the final
netlists, flat timing, layout measures, TopMetal2 spacing, strict antennas), each seen failing on
a bad input.

Open (every miss of `signoff` stands in signoff/pending with its figure):

- The top's static drop: 1.090% on VDD on `top_final_8` (its record run); on the rebuilt grid
  0.76% on VDD and 0.70% on VSS, 0.955% judged, in sign-off's quick run (`top_s9_check`), under
  the limit with little room, beside the clock root's delay buffers on the east strip's west
  edge (runs/top_grid.rst). The record run on the rebuilt top has not run.
- The top's port registers, 0.917 ns from the mean at the slow corner on `top_final_8` (53 of
  324) and 1.016 ns on `top_final_9` (56 of 324): the north
  half of the register tree arrives late as a whole, and the egress output slice sits in the
  north margin 500 um west of the strip's upper tree levels. Moving leaves at the routed stage
  trades one register for another (two versions tried, runs/top_clock_tree.rst); the tree stage
  has to balance the register tree, or the slice has to stand by the egress pins.
- DRC on the rebuilt top: 7 TM1.a markers (`top_s9_drc`). The stacks that the grid stage copies
  along the straps carry a TopVia1 array of 1.26 x 12 um (its TopMetal1 pad narrower than the
  1.64 um rule); where it lands off the TopMetal1 of the stack's via6 or of a via6 array (at the
  ends of the east strip's arrays, now that those stacks have no via6, and under the 2 um via6 in
  the north margin) the pad stands alone. The grid stage has to cover each such pad, which
  rebuilds the top from its grid. `top_final_8`'s DRC passed (`top_signoff_10`).
- The capacitance miss at an egress macro output (64.76 fF against 64 on `top_final_8`) is
  gone on `top_final_9`, but the cause stands: the last ECO buffers a pin over the limit on the
  extraction of its start, and its route moves the neighbours. A margin below the limit was
  tried and not taken: OpenSTA ignores `set_max_capacitance` on a pin, and the session cannot
  read Liberty's limit.
- Setup on the rebuilt top (`top_final_9`): -0.201 ns in func and bist at the slow corner, 11
  endpoints, from the port `eg_tready` into the egress output registers, after the port-clock
  step moved their leaves 1.15 ns ahead of the input's reference register, through a 0.59 ns
  hold delay cell at the port that the last ECO cannot size or move (`top_s9_check`; flat
  timing reads -0.055 ns on the same path, `flat_timing_8`). `top_final_8` met setup.
- The last ECO's first func version put two delay cells on `u_part0/clk`, a partition's clock
  pin whose hold the session times; the stage ran again with clock pins left out. The scan-test
  sessions never chose a clock pin.
- Flat timing's hold miss on `top_final_8`, -0.022 ns in func and bist at the fast corner at the
  partition input `u_part0/beat_data[27]` from `rx0_data[27]` (`flat_timing_7`); the last ECO
  now holds partition inputs to 0.15 ns in func too, which `top_final_9` carries.
- The top's shift-power variant has not run since `top_final_5` (92.59 mW, 0.592%).
- `make signoff` from a clean checkout has not run: the stages take about 4 hours for the
  partition (detailed route 54 minutes, antenna rounds 48, ECO rounds 96), 3.5 for the top and
  2.5 for the sign-off runs and own checks, more than a session. This session ran its steps one
  by one in the working build (runs/make_signoff.rst); the partition's stages that the last ECO
  changed ran from make twice more at later commits and gave the same layout.
- The top's own logic is 21,569 cells against the planned 12,000; the 36 per-port counters and
  the record FIFOs are fixed by the architecture. The top's utilization is about 31%, because
  the die follows the partition column.
- `signoff` does not let the project's `[limits]` tighten the locked `ir_drop_pct` ('already set,
  to another value, by an included file', tried again with 1.6d this session), so the functional
  bar stands as a `[[goal]]`: `ir_drop_pct` times 1.25 at most 1%, and the shift variant
  (`-D power_scale=1.0`) holds the shift drop to 1%.
- `signoff`'s antenna check does not see the partitions' inputs at the top (no
  `ANTENNAGATEAREA` in the abstract); the strict antenna check of our own stands in.
- The partition's views carry no on-chip derate of its own clock tree, so the top's sign-off
  reads up to 0.118 ns more hold slack at partition inputs than flat timing; the top's last ECO
  keeps 0.15 ns of hold slack there in the scan test.
- No clock-path slew check of our own is needed, since no SDC sets `set_max_transition -clock_path`.
- Repeated code (`duplicates`): `flow/port_clocks.tcl` and `flow/macro_clocks.tcl` hold two
  copies of the port-clock procedures; `flow/eco.tcl`, `flow/test_hold.tcl` and
  `flow/route_clean.tcl` hold their own copies of the placement and routing steps and of
  `stronger_cell` that `flow/eco_route.tcl` and `flow/eco_last.tcl` now hold. Merging them
  changes those stages and waits for their next rebuild.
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
| `make gds LEVEL=rau_part` | on through clock tree, global route, detailed route, antenna repair, timing ECO, routing clean-up, last ECO, fill and extraction to `build/rau_part/final.gds` |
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
