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

*The routed top (`make gds LEVEL=rau_top`, `top_final_11`, with the 22 um TopMetal2 straps over
all): the four partitions in the west column, the egress buffer and completion queue in the north strip, the top's logic and the drain
buses in the east strip.*

## Status

Ninth session. The first full pass (issue 3) is complete: both levels are routed to GDS, `signoff`
has run on both in every mode with each miss in signoff/pending, and the own checks run and pass.
The partition is signed off (SIGNOFF PASS, `part_signoff_8`). The top was taken again from its routing clean-up through the last ECO
(`top_final_11`, commit `08978fc`), and its record run
(`top_signoff_11`) is SIGNOFF OPEN with 28 checks passed, among them DRC (862 rules, 0 markers),
LVS, routing, slack (setup +0.012 ns, hold +0.010 ns in every mode at every corner), the drop
(0.764% on VDD, 0.955% judged) and the mutants. Flat timing across both levels passes for the
first time (`flat_timing_9`).

What changed: the scan-test hold session had headed the port `eg_tready`'s fanout with a 0.59 ns
delay cell for test-mode hold, which func hold did not need, and func setup there was -0.201 ns
(`top_final_9`). The last ECO now gives a delay cell on a failing func path the shortest cell of
its family that keeps func hold, and its scan-test sessions repair hold with the nets under
0.8 ns of func setup slack kept do-not-touch; at the top its stage figure is 0.25 ns. The final
stage covers the five TopVia1 pads that broke TM1.a on `top_final_9` with TopMetal1 patches.
The partition's databases, GDS and views came out byte for byte the same.

Two misses stand in signoff/pending: the port registers at 1.014 ns from the mean (the north
half of the register tree arrives late as a whole; runs/top_clock_tree.rst), and one
capacitance miss, 65.01 fF at egress buffer 1's `A_DOUT[2]` against 64, made by the last ECO,
which sized that pin's one load up and routed its net again (runs/eco.rst). Figures name their
run, a row of runs/runs.csv, and the commit it ran on: the partition's from `2e66a58`, the top's
from `08978fc`, whose flow and sources are those of this commit (later commits change only
records, documents and the pending rows).

| Target | Goal | Measured | Run (commit) |
|---|---|---|---|
| Dead cycles on `rxP_ready` per fragment | at most 4 | 0 | bench `workload` (`a054c35`) |
| Closing beat to record in the top's first register | at most 8 cycles | 5 | bench `workload`, runs/completion_latency.rst (`a054c35`) |
| Partition size | about 16,000 cells | 15,941 logic cells (HOLES = 9) | runs/holes_sizing.rst |
| Top's own logic | about 12,000 cells | 21,569 logic cells (over the plan) | `make synth LEVEL=rau_top` |
| Partition outline | 1.4:1, 56% | 1,488.96 x 1,020.60 um core (die 1,498.56 x 1,028.16 um), 51.9% after routing | `part_final_6` (`5799b52`) |
| Top die | about 1,670 x 4,520 um | 1,733.76 x 4,804.38 um (80 um egress channel), 31.5% of the free core | `top_final_11` (`08978fc`) |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks, among them DRC, LVS, routing, antenna, clocks, electrical, slack (setup +0.076 ns, hold +0.051 ns), ir (0.075%, 0.094% judged), power 19.73 mW, bench, coverage, mutants, gatesim, equiv; figures in runs/signoff.csv | `part_signoff_8` (`2e66a58`), on the GDS without time stamps; `part_signoff_7` (`5799b52`) before it |
| Top timing, extracted | met in every mode | setup +0.012 ns (func and bist slow, egress buffer 1 `A_DOUT[12]` into `mbist_egress1_q[12]`), hold +0.010 ns (func and bist fast, `u_part0/dr_data[32]` into `u_merge`), in every mode at every corner; `eg_tready` +0.290 ns (-0.201 on `top_final_9`) | `top_signoff_11` (`08978fc`) |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN on `top_final_11`: 28 checks pass (DRC, LVS, routing, antenna, grid, parasitics, slack, corners, macros, power 132.62 mW, ir, goals, bench, coverage, mutants, gatesim, equiv, rtl, levels, sdc among them); clocks and electrical open as pending | `top_signoff_11` (`08978fc`, 6,231 s) |
| Top port registers on clk | within 0.5 ns of the mean | 1.014 ns at the slow corner (55 of 324), 0.598 ns at the typical (10), worst `eg_tdata[19]` | `top_signoff_11` |
| Top electrical | no miss | 1 capacitance miss, 65.01 fF at egress buffer 1's `A_DOUT[2]` (limit 64) | `top_signoff_11` |
| Static IR drop, functional x 1.25 | 1% per level | partition 0.075% (0.094% judged); top 0.764% on VDD and 0.702% on VSS with 132.62 mW (0.955% judged, passes) | `part_signoff_8`; `top_signoff_11` |
| Static IR drop, shift | 1% per level | partition 0.020% (9.95 mW); top 0.365% (92.58 mW) | `part_shift_power_7`; `top_shift_power_11` (`08978fc`) |
| Strict antenna check of the top's GDS | ratio at most 220 | PASS: 16 markers, worst 202.5, 4 gates over 200 and none over 220 | `own_checks_11` on `top_final_11` (`08978fc`) |
| Scan chains within 10% of the longest | 10% | 987 to 1,059 flops (7%); all 20 chains shift on the final netlists | `own_checks_11` |
| BIST of all 19 macros on the final netlists | passes, planted bad read reported | passes; the bad read planted in macro 9 is reported | `own_checks_11` |
| Flat timing, both levels in one session | met in every mode | PASS: setup +0.012 ns (func and bist slow, the sign-off path), hold +0.020 ns (shift and capture fast, `rx3_key[54]` into `u_part3`); every net annotated | `flat_timing_9` (`08978fc`) |
| Partition utilization, channels, clock skew | 56%, 50 um | 51.69%, channels 37.80 to 41.58 um; skew 0.482 ns (partition) and 1.794 ns (top) at the slow corner | `layout_measures_9` (`08978fc`) |
| Hold buffers | under 10% of cell area | partition 1.447%, top 4.481% | `layout_measures_9` |
| TopMetal2 spacing | 5 um beside wide lines | 0 violations among the top's 45 wide lines (22 um straps) | `own_checks_11` on `top_final_11` |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | partition 27 / 19; top 26 / 16 | `part_signoff_8`; `top_signoff_11` |
| RTL line and branch coverage | 90% | partition 99.4% / 98.7%; whole design 97.47% / 96.37% | `part_signoff_8`; `top_signoff_11`; also in CI |
| CI | passes | 9 passed, 0 failed on a clean clone | `.ci/run` (`08978fc`, 14.8 min) |

Closed: specification and interface documents, reference model, RTL of both levels at full size
and frozen, the self-checking bench with its mutants and coverage in CI, constraints for the four
modes at both levels, the flow from synthesis to GDS and views with antenna rounds, a timing ECO
of two rounds, a routing clean-up and a last ECO, the partition's sign-off (SIGNOFF PASS), the
top's DRC, LVS, setup, hold and static drop in both power modes, flat timing across the
hierarchy, and the own checks of issue 3 (scan shift through all 20 chains and BIST of all 19
macros with a planted bad read on the final netlists, flat timing, layout measures, TopMetal2
spacing, strict antennas), each seen failing on a bad input.

Open (every miss of `signoff` stands in signoff/pending with its figure):

- The top's port registers, 1.014 ns from the mean at the slow corner (55 of 324) and 0.598 ns
  at the typical (10) on `top_final_11`: the north half of the register tree arrives late as a
  whole, and the egress output slice sits in the north margin 500 um west of the strip's upper
  tree levels. Moving leaves at the routed stage trades one register for another (two versions
  tried, runs/top_clock_tree.rst); the tree stage has to balance the register tree, or the slice
  has to stand by the egress pins.
- One capacitance miss, 65.01 fF at egress buffer 1's `A_DOUT[2]` (limit 64). The last ECO's
  func session sized its one load, `wire13891`, from `sg13g2_buf_4` to `_8`, and routed the net
  again; on the session's estimate the pin stayed under the limit and under a 60 fF margin
  (two trials outside the flow), so the added coupling comes with the new route. A third trial
  ran the func session's capacitance step again at the start of the scan-test sessions, which
  read the extraction after that route: it buffered the pin, and the new extraction had no pin
  over its limit with the worst setup unchanged (runs/eco.rst, `capfix_1`). It is not in the
  flow yet. `top_final_8` had the same kind of miss at `A_DOUT[16]`.
- The top's setup margin is thin: +0.012 ns at egress buffer 1's read capture
  `mbist_egress1_q[12]`, whose clock pin found no later leaf; those captures are clocked up to
  1.2 ns ahead of their SRAM since the routed port-clock step.
- The final stage covers five narrow TopVia1 pads of the grid's copied stacks with TopMetal1
  patches; the grid stage should lay them, which rebuilds the top from its grid.
- The last ECO's func session prints a worst slack of -12.042 ns after its first setup round,
  which its own reports of the same state do not show; the cause was not found (runs/eco.rst).
- `make signoff` from a clean checkout has not run: the stages take about 4 hours for the
  partition (detailed route 54 minutes, antenna rounds 48, ECO rounds 96), 3.5 for the top and
  2.5 for the sign-off runs and own checks, more than a session. Its steps ran one by one in the
  working build (runs/make_signoff.rst); each time the partition's stages ran again from make,
  they gave the same layout byte for byte.
- The top's own logic is 21,569 cells against the planned 12,000; the 36 per-port counters and
  the record FIFOs are fixed by the architecture. The top's utilization is about 31%, because
  the die follows the partition column.
- `signoff` does not let the project's `[limits]` tighten the locked `ir_drop_pct` ('already set,
  to another value, by an included file', tried with 1.6d), so the functional bar stands as a
  `[[goal]]`: `ir_drop_pct` times 1.25 at most 1%, and the shift variant
  (`-D power_scale=1.0`) holds the shift drop to 1%.
- `signoff`'s antenna check does not see the partitions' inputs at the top (no
  `ANTENNAGATEAREA` in the abstract); the strict antenna check of our own stands in.
  `signoff`'s DRC notes that density was not checked; TopMetal2 covers about 58% of the top.
- The partition's views carry no on-chip derate of its own clock tree, so the top's sign-off
  reads up to 0.118 ns more hold slack at partition inputs than flat timing; the top's last ECO
  keeps 0.15 ns of hold slack there in func and in the scan test.
- No clock-path slew check of our own is needed, since no SDC sets `set_max_transition -clock_path`.
- Repeated code (`duplicates`): `flow/port_clocks.tcl` and `flow/macro_clocks.tcl` hold two
  copies of the port-clock procedures, and `flow/eco.tcl` and `flow/eco_last.tcl` each hold
  their own `stronger_cell`.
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
