# Portrush-RAU

Portrush-RAU is the IPv4 fragment reassembly unit of a four-port 2.5 Gb/s offload controller,
built in IHP SG13G2 at 117.1875 MHz. Each port feeds its own partition, `rau_part`, which
matches fragments to one of eight contexts, tracks the holes of each datagram in flops and keeps
the payload in four 512x64 SRAMs. The top, `rau_top`, merges the four partitions into one
128-bit AXI4-Stream through an egress buffer and a completion queue, and holds the timeouts,
per-port counters, an AHB-Lite register port, a JTAG TAP, memory BIST for all 19 macros and the
staggered scan clocks. The partition is hardened once and placed four times.

![routed partition](runs/rau_part_final.png)

*The routed partition (`make gds LEVEL=rau_part`, `part_final_2`): logic in the west band, the
four window macros in a column with their pin edges on the 60 um channels, and the 60 um strip of
rows east of the column. TopMetal1 straps cover the picture.*

![routed top](runs/rau_top_final.png)

*The routed top (`make gds LEVEL=rau_top`, `top_final_1`): the four partitions in the west
column, the egress buffer and completion queue in the north strip, the top's logic and the drain
buses in the east strip.*

## Status

The first full pass has run at both levels: scan, clock trees, routing, GDS and `signoff` in all
four modes at the slow and fast corners (the top's DRC, LVS and levels did not complete, see
below), with the own checks on the final netlists and layouts.
Both levels have a routed GDS. The partition's is dirty: its detailed route does not converge and
was capped at 10 iterations, so its DRC, LVS and antenna checks fail and stand in signoff/pending
with the top's misses. RTL is frozen at commit `a054c35` (see below). Figures come from the commit
named in each row; runs are rows of runs/runs.csv, and the sign-off runs are described in
runs/first_signoff.rst.

| Target | Goal | Measured | Run (commit) |
|---|---|---|---|
| Dead cycles on `rxP_ready` per fragment | at most 4 | 0 | bench `workload` (`a054c35`) |
| Closing beat to record in the top's first register | at most 8 cycles | 5 | bench `workload`, runs/completion_latency.rst (`a054c35`) |
| Partition size | about 16,000 cells | 15,941 logic cells (HOLES = 9) | runs/holes_sizing.rst |
| Top's own logic | about 12,000 cells | 21,569 logic cells (over the plan) | `make synth LEVEL=rau_top` |
| Partition outline | 1.4:1, 56% | 1,488.96 x 1,020.60 um core (die 1,498.56 x 1,028.16 um), 50.8% after routing | `part_final_2` (`f405ed0`) |
| Top die | about 1,670 x 4,520 um | 1,733.76 x 4,785.48 um, 31.6% of the free core | `top_final_1` (`cab4377`) |
| Partition detailed route | no violation | 4,143 markers, capped at 10 iterations, nearly all over the macros | `part_droute_6`, runs/part_route_strip.rst (`cab4377`) |
| Top detailed route | no violation | 0 markers; 0 antenna nets in the flow, 17 after the timing ECO | `top_droute_2`, `top_final_1` |
| Partition timing, extracted, slow / fast | met in every mode | setup -0.296 ns (66 endpoints), hold -0.011 ns (4 endpoints) | `part_signoff_1` (`cab4377`) |
| Partition sign-off | SIGNOFF PASS | SIGNOFF OPEN: 23 checks pass, every miss in signoff/pending; figures in runs/signoff.csv | `part_signoff_2` (`aed4442`) |
| Top timing, extracted | met in every mode | func setup -0.302 ns (5 endpoints); shift and capture hold -4.17 ns (158 endpoints) | `top_signoff_1` (`cab4377`) |
| Hold buffers | under 10% of cell area | partition 1.07%, top 4.45% | layout_measures on the final layouts |
| Static IR drop, functional x 1.25 | 1% per level | partition 0.156%; top 3.90% VDD and 2.78% VSS before the factor | `part_signoff_1`, `top_signoff_1` |
| Scan chains within 10% of the longest | 10% | 987 to 1,059 flops (7%); all 20 chains shift on the final netlists | scan_shift on `part_final_2` and `top_final_1` |
| BIST of the 19 macros on the final netlists | all pass, planted bad read found | pass; the planted read reported as macro 9's fail bit | bist_gate on the final netlists |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | top 26 / 16, partition 27 / 19 | `signoff run ... --only mutants` (`a054c35`) |
| RTL line and branch coverage | 90% | 97.5% of lines, 96.4% of branches | `signoff run ... --only coverage` in CI (`a054c35`) |
| Channels between partitions | at most 50 um | 41.58 um | layout_measures on `top_final_1` |

Closed: specification and interface documents, reference model, RTL of both levels at full size
and frozen, the self-checking bench with its mutants and coverage in CI, constraints for the four
modes at both levels, the flow from synthesis to GDS and views with an ECO stage, a routed GDS of
both levels, `signoff` at both levels in every mode (the top without DRC, LVS and levels), and the own checks (scan shift through all
20 chains and BIST of all 19 macros with a planted bad read on the final netlists, flat timing,
layout measures, TopMetal2 spacing, strict antennas), each seen failing on a bad input.

Open:

- The partition's detailed route does not converge. Nearly all of its markers lie over the
  window macros: Metal4 wires against the macros' supply rails and Metal5 shorts between signals
  (runs/part_route_strip.rst). Its antenna rounds and timing ECO are off until it converges.
- signoff/pending lists every miss with its figure: the partition's routing, DRC, LVS, antenna,
  slack and electrical; the top's slack, electrical, clocks, antenna (after the ECO), IR drop,
  the partition LEF that the top was built with, and levels.
- The top's full `signoff` run was stopped by the out-of-memory killer during its DRC. Its DRC,
  LVS and levels, run again alone, were still in the DRC deck's well rules after an hour and
  were stopped at the session's end, so the top has no DRC, LVS or levels result on this
  layout and no row in runs/signoff.csv.
- The top's static IR drop is 3.9% on VDD at the slow corner against 1% (runs/first_signoff.rst).
- The strict antenna deck on the top's GDS was started and stopped, for memory, while the sign-off
  runs went on beside it; it has no result on this layout.
- The top's scan-clock balancing leaves phase 4's inputs 0.7 ns short of hold, since the forwarded
  clock's chain is bounded by its functional output budget.
- The top's clock tree builder inserts delay-buffer chains that `-delay_buffer_derate 0` does
  not stop, and the top's clk latency is 5.0 to 7.3 ns at the slow corner.
- The top's own logic is 21,569 cells against the planned 12,000; the 36 per-port counters and
  the record FIFOs are fixed by the architecture.
- The top's utilization is about 32%, because the die follows the partition column.
- `signoff` does not let the project's `[limits]` tighten the locked `ir_drop_pct` (it reports
  the key as already set by an included file), so the functional bar stands as a `[[goal]]`:
  `ir_drop_pct` times 1.25 at most 1%, and the shift variant (`-D power_scale=1.0`) holds the
  shift drop to 1%.
- No clock-path slew check is needed, since no SDC sets `set_max_transition -clock_path`.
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
