# Portrush-RAU

Portrush-RAU is the IPv4 fragment reassembly unit of a four-port 2.5 Gb/s offload controller,
built in IHP SG13G2 at 117.1875 MHz. Each port feeds its own partition, `rau_part`, which
matches fragments to one of eight contexts, tracks the holes of each datagram in flops and keeps
the payload in four 512x64 SRAMs. The top, `rau_top`, merges the four partitions into one
128-bit AXI4-Stream through an egress buffer and a completion queue, and holds the timeouts,
per-port counters, an AHB-Lite register port, a JTAG TAP, memory BIST for all 19 macros and the
staggered scan clocks. The partition is hardened once and placed four times.

![placed partition](runs/rau_part_place.png)

*The placed partition (`make place LEVEL=rau_part`): logic in the west band, the four window
macros in a column on the east edge with their pin edges on the channels (60 um).*

![routed top](runs/rau_top_routed.png)

*The detail-routed top on the placed partition's views (`top_antenna_1`, a trial build): the
four partitions in the west column, the egress buffer and completion queue in the north strip,
the top's logic and the drain buses in the east strip.*

## Status

The first full pass (scan, clock tree, routing, GDS and sign-off at both levels) is under way.
Both levels run through the clock tree and global routing, the top is detail-routed on the
placed partition's views, and the partition's detailed route has not converged yet, so there
is no partition GDS, no partition view from the routed database and no `signoff` run on a
layout. RTL is frozen at commit `a054c35` (see below). Figures come from the commit named in
each row; runs are rows of runs/runs.csv.

| Target | Goal | Measured | Run (commit) |
|---|---|---|---|
| Dead cycles on `rxP_ready` per fragment | at most 4 | 0 | bench `workload` (`a054c35`) |
| Closing beat to record in the top's first register | at most 8 cycles | 5 | bench `workload`, runs/completion_latency.rst (`a054c35`) |
| Partition size | about 16,000 cells | 15,941 logic cells (HOLES = 9) | runs/holes_sizing.rst |
| Top's own logic | about 12,000 cells | 21,569 logic cells (over the plan) | `make synth LEVEL=rau_top` |
| Partition utilization | 56% after routing | 55.0% after global routing (48.6% placed) | `part_groute_7` (`335dce9`) |
| Partition global route | no overflow | 0 overflowed edges | `part_groute_7`, runs/part_groute.rst |
| Partition timing at global route, slow corner | met | setup -0.258 ns (TNS -0.83 ns), hold -0.113 ns | `part_groute_7` |
| Partition final timing, extracted, slow corner | met | setup -1.716 ns (TNS -18.0 ns), hold -0.182 ns on the dirty route | `part_final_1` |
| Partition detailed route | no violation | not converged: 389 markers after 15 iterations; 836 in the rerun capped at 10 | runs/part_droute.rst (`f16b369`) |
| Top global route | no overflow | 0 overflowed edges, setup +0.159 ns, hold +0.045 ns | `top_groute_1` (placed partition's views) |
| Top detailed route | no violation | 0 markers, no antenna after three repair rounds | `top_droute_1`, `top_antenna_1` (placed partition's views) |
| Top timing on extracted parasitics | met in every mode | func setup -0.657 ns; shift and capture hold -3.65 ns (1,077 endpoints) | runs/top_signoff_trial.rst (placed partition's views, estimate) |
| Hold buffers | under 10% of cell area | partition 2.7%, top 6.8% | `part_groute_7`, `top_groute_1` |
| Scan chains within 10% of the longest | 10% | 987 to 1,059 flops (7%) on placed and tree netlists | runs/scan_shift.rst |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | top 26 / 16, partition 27 / 19 | `signoff run ... --only mutants` (`a054c35`) |
| RTL line and branch coverage | 90% | 97.5% of lines, 96.4% of branches | `signoff run ... --only coverage` in CI (`a054c35`) |
| Channels between partitions | at most 50 um | 41.58 um | runs/layout_measures.rst |

Closed: specification and interface documents, reference model, RTL of both levels at full
size and frozen, the self-checking bench with its mutants and coverage in CI, constraints for
the four modes at both levels, the flow from synthesis through detailed routing, antenna
repair, fill and extraction (the GDS and view stages are written but have not run, since they
need the routed partition), the partition's global route without overflow, the
top's route on the placed partition's views, and the own checks of the sign-off stage (scan
shift through all 20 chains, BIST of all 19 macros with a planted bad read, flat timing,
layout measures, TopMetal2 spacing, strict antennas), each seen failing on a bad input.

Open:

- The partition's detailed route leaves Metal5 shorts over the west end of the macro column,
  where every horizontal wire that crosses a macro must use Metal5; the global route fits there
  only with no track reserve (runs/part_droute.rst). A rerun capped at 10 iterations gave a first,
  dirty partition GDS and its three views (`part_final_1`, runs/rau_part_final.png); no full
  `signoff` run of either level, no IR analysis and no `make signoff` record exist yet, and
  the top has not been rebuilt on the routed views.
- signoff/pending lists the misses known so far: the partition's routing, DRC and LVS, and the
  top's slack, electrical and levels from a trial run on the placed partition's views
  (runs/top_signoff_trial.rst). The flow repairs hold with the functional constraints only, so
  the test modes' hold (-3.65 ns at the top) is not repaired yet.
- The `[[crossing]]` entries of the top named RTL hierarchy; they now name the flat netlist's
  registers, which the trial found, and have not been run again.
- The top's layout rests on the views of the placed partition, not the routed one; it must be
  built again once the partition's views exist.
- The top's clock tree builder inserts delay-buffer chains that `-delay_buffer_derate 0` does
  not stop (54 buffers, runs/top_clock_tree.rst).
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
timing of this pass called for no RTL change. Later RTL changes need a reason from a report, a
review or a failing test.

## Using it

`signoff` (the installed sign-off command) is needed, besides Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` | the landing checks (the test command): `make ci` after installing what it needs |
| `make ci` | lock, bench, coverage and mutants, the X check, the partition's flow through placement, early sign-off of both levels and the floorplan check; ends with `ci: N passed, N failed` (about 16 minutes on 15 cores) |
| `make place LEVEL=rau_part` | synthesis, floorplan, scan, power grid and placement of the partition |
| `make place LEVEL=rau_top` | the same for the top, on the partition's views |
| `make gds LEVEL=rau_part` | on through clock tree, global route, detailed route, antenna repair, fill and extraction to `build/rau_part/final.gds` |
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
