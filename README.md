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
macros in a column on the east edge with their pin edges on the channels.*

## Status

The design is at the trial-netlist stage: RTL is complete at full size, the bench passes, and
both levels are placed. Nothing is routed and nothing is signed off. Figures below come from
commit `0612d82` (RTL, bench and flow inputs) unless the row says otherwise.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Dead cycles on `rxP_ready` per fragment | at most 4 | 0 | bench `workload` (`bench_dead_cycles_max`) |
| Closing beat to record in the top's first register | at most 8 cycles | 5 (ports give 17, less a probed 12-cycle top part) | bench `workload`, runs/completion_latency.rst |
| Partition size | about 16,000 cells | 15,941 logic cells (HOLES = 9) | runs/holes_sizing.rst |
| Top's own logic | about 12,000 cells | 21,569 logic cells (over the plan) | `make synth LEVEL=rau_top` |
| Partition utilization | 56% after routing | 54.7% at placement | `part_place_7` in runs/runs.csv |
| Placed WNS, slow corner, partition | -0.43 ns or better | +0.103 ns | `part_place_7` |
| Placed WNS, slow corner, top | -0.43 ns or better | +0.343 ns (partition from an estimated view) | `top_place_6` |
| Scan chains within 10% of the longest | 10% | partition 4 x 987, top 4 x 1,059 | runs/scan_chains.rst |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | top 26 / 16, partition 27 / 19 | `signoff run ... --only mutants`, commit `a054c35` |
| RTL line and branch coverage | 90% | 97.5% of lines, 96.4% of branches (commit `a054c35`) | `signoff run ... --only coverage` |
| Channels between partitions | at most 50 um | 40 to 41.6 um | runs/top_floorplan.rst |

Closed: specification and interface documents, reference model, RTL of both levels at full size,
the self-checking bench with its mutants, constraints for the four modes at both levels, the
flow from synthesis through detailed placement at both levels, and the placed timing target.

Open:

- Clock tree, routing, GDS, views and every layout, timing, power and deck check of `signoff`.
  Hold is not repaired before the clock tree (about -0.5 ns at placement). A first global route
  of the partition by hand left 359 overflowed edges at the west edge of the macro column, where
  the four macros' read data meet the drain mux (runs/part_groute_trial.rst).
- RTL freeze is not declared.
- The top's own logic is 21,569 cells against the planned 12,000; the 36 per-port counters and
  the record FIFOs are fixed by the architecture.
- The top's view of the partition is an estimate made from the placed partition with a trial
  clock tree.
- The top's utilization is 30% at placement, because the die follows the partition column.
- IR drop and the strap width of the top grid are not analysed yet. `signoff` does not let the
  project's `[limits]` tighten the locked `ir_drop_pct`, so the 0.8% functional bar stands as a
  `[[goal]]` on the same figure.
- The scan shift simulation through the chains, the BIST simulation on final netlists, flat
  timing and the own checks of the sign-off stage are not written yet.
- Surviving mutants that no test at the ports can reach: in the top's draw a partition's BIST
  done flag that the other partitions mask, a test-mode clock mux pin, a synchronizer reset
  hidden by running clocks and a BIST read enable on write cycles; in the partition's draw a
  byte mask of bytes past the datagram's end (zeroed at egress), an unused bound of an invalid
  descriptor and the address order of two march elements.

## Using it

`signoff` (the installed sign-off command) is needed, besides Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` | the landing checks (the test command): `make ci` after installing what it needs |
| `make ci` | lock, bench, coverage and mutants, the X check, the partition's flow through placement, early sign-off of both levels and the floorplan check; ends with `ci: N passed, N failed` (about 16 minutes on 15 cores) |
| `make place LEVEL=rau_part` | synthesis, floorplan, scan, power grid and placement of the partition |
| `make place LEVEL=rau_top` | the same for the top, on the partition's abstract |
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
