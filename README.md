# Portrush-RAU

Portrush-RAU is the IPv4 fragment reassembly unit of a four-port 2.5 Gb/s offload controller,
built in IHP SG13G2 at 117.1875 MHz. Each port feeds its own partition, `rau_part`, which
matches fragments to one of eight contexts, tracks the holes of each datagram in flops and keeps
the payload in four 512x64 SRAMs. The top, `rau_top`, merges the four partitions into one
128-bit AXI4-Stream through an egress buffer and a completion queue, and holds the timeouts,
per-port counters, an AHB-Lite register port, a JTAG TAP, memory BIST for all 19 macros and the
staggered scan clocks. The partition is hardened once and placed four times.

![routed partition](runs/rau_part_final.png)

*The routed partition (`make gds LEVEL=rau_part`, `part_final_4`): logic in the west band and
the east strip, the four window macros in a column with their pin edges on the 60 um channels,
which hold only each macro's own capture flops. TopMetal1 straps cover the picture.*

![routed top](runs/rau_top_final.png)

*The routed top (`make gds LEVEL=rau_top`, `top_final_4`): the four partitions in the west
column, the egress buffer and completion queue in the north strip, the top's logic and the drain
buses in the east strip.*

## Status

Fourth session of the first full pass (issue 3). Both levels were taken to GDS again with a
timing ECO of two rounds on each (runs/eco.rst). The partition's sign-off run with `--record`
(`part_signoff_4`) is OPEN with 27 checks passing, DRC, LVS, routing, antenna and clocks among
them; its setup and two electrical limits stay open. The top's grid short is gone
(runs/top_grid.rst) and its routed partition views now equal the early abstract it is built
with; its ECO fixed the scan-test hold and the egress macros' loads, but the routed port-clock
step (runs/top_clock_tree.rst) cost setup on the egress buffer's BIST read and did not bring the
port registers within 0.5 ns. RTL is frozen at commit `a054c35`. Figures name their run, a row of
runs/runs.csv, and the commit it ran on; `fddf0ec` is the commit of this session's layouts.

| Target | Goal | Measured | Run (commit) |
|---|---|---|---|
| Dead cycles on `rxP_ready` per fragment | at most 4 | 0 | bench `workload` (`a054c35`) |
| Closing beat to record in the top's first register | at most 8 cycles | 5 | bench `workload`, runs/completion_latency.rst (`a054c35`) |
| Partition size | about 16,000 cells | 15,941 logic cells (HOLES = 9) | runs/holes_sizing.rst |
| Top's own logic | about 12,000 cells | 21,569 logic cells (over the plan) | `make synth LEVEL=rau_top` |
| Partition outline | 1.4:1, 56% | 1,488.96 x 1,020.60 um core (die 1,498.56 x 1,028.16 um), 51.7% after routing | `part_final_4` (`6fdaed4`) |
| Top die | about 1,670 x 4,520 um | 1,733.76 x 4,804.38 um (80 um egress channel), 31.3% of the free core | `top_final_4` (`fddf0ec`) |
| Partition route | no violation | 0 markers and 0 antenna nets after the ECO's second round | `part_eco_3` (`6fdaed4`) |
| Top route | no violation | 0 markers, 0 antenna nets, 0 opens, no short | `top_final_4`, `top_s5_check2` (`fddf0ec`) |
| Partition timing, extracted | met in every mode | setup -0.274 ns (120 endpoints); hold met at every corner | `part_signoff_4` (`6fdaed4`) |
| Partition sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; open slack and electrical (2 slew misses of 0.602 ns at macro inputs, limit 0.595; one flop at 316 fF, limit 300); figures in runs/signoff.csv | `part_signoff_4` (`6fdaed4`) |
| Top timing, extracted | met in every mode | setup -0.935 ns (23 endpoints, egress buffer 1's BIST read); func hold -0.121 ns (5 endpoints, partition 0's drain into the merge); shift and capture hold -0.176 ns (3 endpoints) | `top_s5_check2` on `top_final_4` (`fddf0ec`) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass, DRC and LVS among them; open slack, clocks, electrical, levels; failed ir and goals (now in signoff/pending) | `top_signoff_3` (`fddf0ec`) |
| Top port registers on clk | within 0.5 ns of the mean | 1.078 ns at the slow corner (35 of 324), 0.648 ns at the typical (7) | `top_s5_check2` |
| Top electrical | no miss | 1 capacitance miss, 65.75 fF at an egress macro output (limit 64) | `top_s5_check2` |
| Hold buffers | under 10% of cell area | partition 1.44%, top 4.73% | final summaries of `part_final_4`, `top_final_4` |
| Static IR drop, functional x 1.25 | 1% per level | partition 0.094% judged, shift variant 0.020%; top shift variant 0.608% (92.55 mW); top 1.129% on VDD before the factor at `delaybuf_4_clk` (1549.2, 2758.89) um in the east strip, over the limit (0.75% on `top_final_2`, whose bogus 1,021 um via arrays joined TopMetal1 to TopMetal2 along the straps) | `part_signoff_4`, partition shift variant (`6fdaed4`); `top_signoff_3` on `top_final_4` (`fddf0ec`) |
| Strict antenna check of the top's GDS | ratio at most 220 | FAIL: 244 markers, 56 gates over 200, worst 4,474.5 on Metal4 at a partition input on the partitions' east edge (x 1520.3 um), whose gates the top's flow cannot see | `antenna_strict` on `top_final_4` (`16051e2`) |
| Scan chains within 10% of the longest | 10% | 987 to 1,059 flops (7%); all 20 chains shift on the final netlists | `own_checks_5` (`16051e2`) |
| BIST of all 19 macros on the final netlists | passes, planted bad read reported | passes; the bad read planted in macro 9 is reported | `own_checks_5` (`16051e2`) |
| Flat timing, both levels in one session | met in every mode | setup -0.935 ns (func, bist); hold -0.129 ns (func, bist), -0.176 ns (shift, capture): the top's misses above | `flat_timing_5` (`16051e2`) |
| Partition utilization, channels, hold area | 56%, 50 um, 10% | 51.55%, 41.58 um, partition 1.45% and top 4.85% | `own_checks_5` |
| TopMetal2 spacing | 5 um beside wide lines | 0 violations among the top's 45 wide lines | `own_checks_5` |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | top 26 / 16, partition 27 / 19 | `top_signoff_3`, `part_signoff_4` |
| RTL line and branch coverage | 90% | whole design 97.5% of lines, 96.4% of branches; partition 99.4% / 98.7% | `top_signoff_3`, `part_signoff_4`; also in CI |
| CI | passes | 9 passed, 0 failed, 14.2 min on a clean clone | `.ci/run` (`daa561d`) |

Closed: specification and interface documents, reference model, RTL of both levels at full size
and frozen, the self-checking bench with its mutants and coverage in CI, constraints for the four
modes at both levels, the flow from synthesis to GDS and views with antenna rounds and a timing
ECO of two rounds, a routed GDS of both levels with no route marker, DRC, LVS, routing and
antenna at both levels, and the partition's clock checks. The own checks of issue 3 (scan shift through all 20
chains and BIST of all 19 macros with a planted bad read on the final netlists, flat timing,
layout measures, TopMetal2 spacing, strict antennas) are each seen failing on a bad input.

Open (every miss of `signoff` stands in signoff/pending with its figure):

- The partition: setup -0.274 ns after the ECO, whose own figure before its route had been
  +0.055 ns; its setup repair sizes only. Two slew misses at macro inputs and one capacitance
  miss. The antenna rounds of the ECO move shorts along macro 1's pin edge, which the second
  round mends marker by marker (runs/eco.rst).
- The top: setup -0.935 ns on egress buffer 1's read into its BIST capture flops, whose leaf the
  routed port-clock step moved 2 ns ahead of the SRAM's clock; a few hold misses; the port
  registers 1.078 ns from the mean; one capacitance miss at an egress macro output. The
  routed port-clock step predicts the new wires at 0.3 ns a mm, and it and the tree stage's
  balancing (which aims at the port registers' own mean) are two copies of the same procedures.
- The top's static drop: 1.129% on VDD (limit 1%, and 0.8% before the factor of 1.25) in the
  east strip. The grid fix of this session copies only the small via6 of each bar stack; the
  earlier figure (0.75%) leaned on the 1,021 um via6 arrays that it had copied by mistake
  (runs/top_grid.rst). The east strip needs TopMetal1 to TopMetal2 joins of its own.
- Antennas at the partitions' inputs: the top's flow sees no gate behind a partition pin, so the
  top's wires into those pins break the rule in the GDS (strict check: 56 gates over 200, worst
  4,474.5). A diode beside each partition input before the global route, as the kit's notes
  advise, is not yet in the flow.
- The top's full sign-off run with `--record` (`top_signoff_3`, three jobs, 92 minutes) is the
  first to finish DRC and LVS at the top: SIGNOFF FAIL with 24 checks passing, DRC (the kit's
  main and extra rules), LVS, routing, antenna, macros, grid, power (132.55 mW with the four
  partitions), bench, coverage, mutants, gatesim, equiv and rtl among them; open slack, clocks,
  electrical and levels (the partition's run is OPEN, not PASS); failed ir and goals (the drop
  above), which now stand in signoff/pending too. Its figures are the top's rows of
  runs/signoff.csv.
- The shift-power variant shares the functional run's pending rows: on the top it reads 0.608%
  and passes, but ends FAIL because the row `rau_top:ir` does not fail there.
- `make signoff` now runs the two levels' sign-off and the own checks in three lanes; it has not
  been run as one command. This session ran its steps one by one: the partition's record run and
  shift variant, the top's record run, and the own checks listed in runs/runs.csv.
- The top's own logic is 21,569 cells against the planned 12,000; the 36 per-port counters and
  the record FIFOs are fixed by the architecture. The top's utilization is about 31%, because
  the die follows the partition column.
- `signoff` does not let the project's `[limits]` tighten the locked `ir_drop_pct` ('already set,
  to another value, by an included file', tried again with 1.6d), so the functional bar stands as
  a `[[goal]]`: `ir_drop_pct` times 1.25 at most 1%, and the shift variant
  (`-D power_scale=1.0`) holds the shift drop to 1%.
- `signoff`'s antenna check does not see the partitions' inputs at the top (no
  `ANTENNAGATEAREA` in the abstract); the strict antenna check of our own stands in.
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
