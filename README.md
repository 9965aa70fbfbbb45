# Portrush-RAU

Portrush-RAU is the IPv4 fragment reassembly unit of a four-port 2.5 Gb/s offload controller,
built in IHP SG13G2 at 117.1875 MHz. Each port feeds its own partition, `rau_part`, which
matches fragments to one of eight contexts, tracks the holes of each datagram in flops and keeps
the payload in four 512x64 SRAMs. The top, `rau_top`, merges the four partitions into one
128-bit AXI4-Stream through an egress buffer and a completion queue, and holds the timeouts,
per-port counters, an AHB-Lite register port, a JTAG TAP, memory BIST for all 19 macros and the
staggered scan clocks. The partition is hardened once and placed four times.

![routed partition](runs/rau_part_final.png)

*The routed partition (`make gds LEVEL=rau_part`, `part_final_3`): logic in the west band and
the east strip, the four window macros in a column with their pin edges on the 60 um channels,
which hold only each macro's own capture flops. TopMetal1 straps cover the picture.*

![routed top](runs/rau_top_final.png)

*The routed top (`make gds LEVEL=rau_top`, `top_final_2`): the four partitions in the west
column, the egress buffer and completion queue in the north strip, the top's logic and the drain
buses in the east strip.*

## Status

Third session of the first full pass (issue 3). Both levels have been taken to GDS again on the
flow of this session: the partition's detailed route now converges, since each window macro's
own cells stand in its channel and nothing runs north-south over a macro (runs/part_route_fence.rst);
the top's supply straps are joined along the east strip (runs/top_grid.rst) and its SRAM clocks
hang on the register tree (runs/top_clock_tree.rst). RTL is frozen at commit `a054c35`. Figures
name their run, a row of runs/runs.csv, and the commit it ran on.

| Target | Goal | Measured | Run (commit) |
|---|---|---|---|
| Dead cycles on `rxP_ready` per fragment | at most 4 | 0 | bench `workload` (`a054c35`) |
| Closing beat to record in the top's first register | at most 8 cycles | 5 | bench `workload`, runs/completion_latency.rst (`a054c35`) |
| Partition size | about 16,000 cells | 15,941 logic cells (HOLES = 9) | runs/holes_sizing.rst |
| Top's own logic | about 12,000 cells | 21,569 logic cells (over the plan) | `make synth LEVEL=rau_top` |
| Partition outline | 1.4:1, 56% | 1,488.96 x 1,020.60 um core (die 1,498.56 x 1,028.16 um), 51.6% after routing | `part_final_3` (`fadd414`) |
| Top die | about 1,670 x 4,520 um | 1,733.76 x 4,804.38 um (80 um egress channel), 30.8% of the free core | `top_final_2` (`fadd414`) |
| Partition detailed route | no violation | 0 markers in 13 iterations; 8 markers (one net) after the antenna rounds | `part_droute_8`, `part_antenna_1`, runs/part_route_fence.rst (`12c3431`) |
| Top detailed route | no violation | 0 markers; 0 antenna nets after the ECO's rounds | `top_droute_3`, `top_final_2` (`fadd414`) |
| Partition timing, extracted, slow / fast | met in every mode | setup -0.443 ns (183 endpoints), hold -0.056 ns (5 endpoints); no ECO | `part_signoff_3` (`4cb6c4f`) |
| Partition sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass, DRC among them; open routing, LVS (one short), antenna, slack, electrical; clocks (clock-pin slew) now in signoff/pending; figures in runs/signoff.csv | `part_signoff_3` (`4cb6c4f`) |
| Top timing, extracted | met in every mode | func setup -0.189 ns (4 endpoints); shift and capture hold -0.382 ns (48 endpoints) | `top_signoff_2` (`4cb6c4f`) |
| Top port registers on clk | within 0.5 ns of the mean | 1.083 ns at the slow corner (71 of 324) | `top_signoff_2` |
| Hold buffers | under 10% of cell area | partition 1.37%, top 3.43% | final summaries of `part_final_3`, `top_final_2` |
| Static IR drop, functional x 1.25 | 1% per level | partition passes; top 0.75% VDD and 0.67% VSS at the worst node before the factor (was 3.90%), passes | `part_signoff_3`, `top_signoff_2` |
| Scan chains within 10% of the longest | 10% | 987 to 1,059 flops (7%) | chains of `part_final_3`, `top_final_2`; scan_shift last run on `part_final_2`, `top_final_1` |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | top 26 / 16, partition 27 / 19 | `signoff run ... --only mutants` (`a054c35`) |
| RTL line and branch coverage | 90% | 97.5% of lines, 96.4% of branches | `signoff run ... --only coverage` in CI (`a054c35`) |
| CI | passes | 9 passed, 0 failed, 15.4 min on a clean clone | `.ci/run` (`fadd414`) |

Closed: specification and interface documents, reference model, RTL of both levels at full size
and frozen, the self-checking bench with its mutants and coverage in CI, constraints for the four
modes at both levels, the flow from synthesis to GDS and views with antenna rounds and a timing
ECO, a routed GDS of both levels with a converged detailed route, and the own checks of issue 3
(scan shift through all 20 chains and BIST of all 19 macros with a planted bad read on the final
netlists, flat timing, layout measures, TopMetal2 spacing, strict antennas), each seen failing on
a bad input.

Open (every miss of `signoff` stands in signoff/pending with its figure):

- The partition: one short (net8156, a window macro's `A_DIN[20]`, against macro 1's Metal4 VDD
  rail at the macro's south edge) left by the antenna rounds' routes, which fails routing and
  LVS (the kit's DRC deck finds nothing on this GDS); 3 nets over the antenna ratio; setup -0.443 ns and hold -0.056 ns extracted with no
  ECO, since the partition's ECO route kept 4 markers and its antenna rounds outran the session
  (runs/eco.rst); slew and capacitance misses into the macros' inputs; clock-pin slew of 234 ps
  on 4 pins at the typical corner.
- The top: one VDD-to-VSS short on TopMetal1 at (847.74, 4288.47) um, where the grid's bar in
  the channel above partition 0 meets a strap stack; its cause is not yet found (the grid
  script's joining stacks keep clear only of their own net's bars, but the short lies on a VDD
  column); func setup -0.189 ns; shift and capture hold -0.382 ns on the AHB inputs timed on
  phase 4; port registers on clk 1.083 ns from their mean; 10 capacitance misses on the egress
  macros' read data.
- The top was built on the partition's early abstract (from its clock-tree database). The
  routed partition's abstract has different obstructions (the whole die, since the routing
  obstructions that keep the partition's wires inside its grid count as occupied metal), so
  sign-off's macros check fails until the views are written without them or the top is built
  again on the routed views.
- The top's DRC and LVS have not completed on any layout (each flat DRC rule group needs about
  20 GB), so the top has no full run with `--record` and no row in runs/signoff.csv; its
  `levels` check waits for the partition to pass. This session's top run (`top_signoff_2`) ran
  every layout and timing check but drc, lvs and levels.
- The own checks of `make signoff` (scan shift, BIST with the planted bad read, flat timing,
  layout measures, TopMetal2 spacing, strict antennas) last ran on the layouts of the session
  before (`part_final_2`, `top_final_1`); they were not run again on this session's layouts.
  `make signoff` has not been run as one command with its record.
- The top's own logic is 21,569 cells against the planned 12,000; the 36 per-port counters and
  the record FIFOs are fixed by the architecture. The top's utilization is about 31%, because
  the die follows the partition column.
- `signoff` does not let the project's `[limits]` tighten the locked `ir_drop_pct`, so the
  functional bar stands as a `[[goal]]`: `ir_drop_pct` times 1.25 at most 1%, and the shift
  variant (`-D power_scale=1.0`) holds the shift drop to 1%. The shift-power variants were not
  run on this session's layouts.
- No clock-path slew check of our own is needed, since no SDC sets `set_max_transition -clock_path`.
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
| `make gds LEVEL=rau_part` | on through clock tree, global route, detailed route, antenna repair, timing ECO, fill and extraction to `build/rau_part/final.gds` |
| `make views` | the routed partition's LEF and one Liberty view a corner, each corner in a session of its own |
| `make signoff` | both layouts, `signoff` on both levels (and the shift power variant), then the own checks; ends with `signoff: N passed, N failed` |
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
