# Chaudiere-TP Tier Partitioner

Chaudiere-TP is the sampled-reuse tier partitioner of a four-port CXL memory
expander. It annotates every line-access record with a 5-bit reuse class,
builds a miss curve per logical device from sampled shadow tags, and at each
epoch gives the shared fast DRAM tier to the steepest segments of the curves'
lower convex hulls. It is built in ASAP7 at 1.0 GHz as four tag slice
partitions (`tp_slice`) and one allocator partition (`tp_alloc`) under a top
level (`tp_top`), with 41 SRAM macros.

![Top level after placement](doc/images/tp_top_placed.png)

The picture shows the top level after detailed placement, with the partitions
as abstracts of their placed databases (run `tp_top_place_4`, drawn by
`make tp_top-image`).

## Status

The partition figures below come from commit `584d76c`, built from a clean
export (runs `tp_slice_place_6` and `tp_alloc_place_8`, recorded in
`runs/head_placement.rst`). The top's figures come from `tp_top_place_4`,
which placed the top of commit `1cf1d88` with abstracts of the partitions
placed at that time, and have not been rerun since.
The design is **not signed off**. Every level is synthesized at full size and
placed on its floorplan.
No level has a clock tree, routing or GDS yet, so the sign-off checks after
placement (timing with extracted parasitics, clocks, routing, power, drop,
DRC and LVS) have not been run, and the figures below rest on ideal clocks and
estimated wires.

Closed:

- Specification, interfaces, floorplan plan and review table in `doc/`.
- Reference model with 60 tests, and the top-level testbench with twelve runs,
  passing at every level (`signoff run --only lock,design,bench`).
- Mutants at every level (CI rehearsal of commit b77edf9): tp_top 29 of 30
  and 19 of 20 in control logic, tp_alloc 27 of 30 and 19 of 20, tp_slice
  30 of 30 and 19 of 20. The survivors need a count above 2^19 or 2^31, a
  credit count above four, or change no output (a hull mask bit that no pop
  follows, a wait counter that still reaches 32 on time, a search flag that
  every later search clears).
- Four-state reset simulation of the top (Icarus), nine cases.
- Early sign-off of every level's constraints (SIGNOFF PARTIAL, the best an
  early run gives).

Open:

- Clock trees (H-tree at the top), routing, ECO, GDS, hand-off views and a
  whole `signoff run` at every level.
- The project's own checks after routing. The scripts exist (`make
  design-checks`: scan shift through every chain, flat timing, SLVT share,
  hold-buffer area, insertion, skew and tap spread, and the summed static
  drop), but most of their items wait for clock trees, routing and sign-off
  reports, and they report those as not run (`runs/design_checks.rst`).
- The allocator band overflows in global routing (49,875 in `tp_alloc_place_7`,
  most of it over the macros, which leave only M5 free), and the slice
  overflows by 1,725 (`tp_slice_place_5`). The allocator floorplan needs
  rework before detailed routing.
- Coverage is not yet in CI (it joins at RTL freeze), and RTL freeze is not
  declared.
- Saturation of the 32-bit counts is reached only in the reference model's
  tests, never in a bench run, since it takes about 4 x 10^9 events.
- The design is smaller than the estimate: 72,100 cells at synthesis against
  about 110,000, with `WAYS` already at its maximum of 16. No logic was added
  to reach the estimate.

## Targets and results

Each target of the specification is compared with its measured figure in the
next table.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, func, SS | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | placed setup slack worst slack tp_slice +53.1 ps, tp_alloc +3.4 ps, tp_top -24.1 ps (ideal clock) | tp_slice_place_6, tp_alloc_place_8, tp_top_place_4 |
| Throughput | at least 8 lookups per cycle | 8.000 | bench run workload |
| Latency, west to east register | at most 12 cycles | 9 cycles | specification, bench runs |
| SLVT share | at most 25% of cells | tp_slice 16.8%, tp_alloc 12.1%, tp_top 2.5% | same placement runs |
| Starting utilization | 52% slice, 54% allocator | 51.85%, 53.78% | floorplan stage of the same runs |
| Outline aspect | height to width 1:1 to 1.25:1 | 1.104 (244.5 x 270.0 um) | tp_top_place_4 |
| Plain channels | at most 12 um | 10.79 um centre, 8.66 um beside the allocator | tp_top_place_4 |
| Cells | about 110,000, 41 macros | 72,100 at synthesis (tp_slice 8,781 x 4, tp_alloc 29,146, tp_top 7,830), 41 macros | runs/runs.csv (synthesis of commit 584d76c: tp_slice 8,781 as in tp_slice_synthesis, tp_alloc_synth_2, tp_top_synth_2) |
| Hold, inter-partition, SS and FF | met | not measured (no clock tree) | open |
| Tap spread, insertion, skew | 15 ps, 600 ps, 100 ps | not measured (no clock tree) | open |
| Hold buffers | under 10% of cell area | not measured | open |
| Static IR drop | 3% (2% top, 1% each partition) | not measured | open |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model tests,
the reset simulation, sign-off's design, bench and mutant checks at every level,
the slice from RTL through global placement with the floorplan and flow checks,
and sign-off's early checks on every level. It takes about 15 minutes on 15
cores.

Other targets:

| Target | Result |
|---|---|
| `make model-test` | reference model tests (pytest) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench`, `make mutants` | sign-off function checks at every level |
| `make LEVEL-STAGE` | one stage of a level, e.g. `make tp_slice-dpl` |
| `make flow` | every level through detailed placement |
| `make reset-sim-netlist` | the reset simulation on the synthesized netlists |
| `make design-checks` | the project's own checks beyond sign-off |

Required tools, all as installed on the build machine: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.
`build/` holds every generated file and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the two memories |
| `model/` | Python reference model |
| `tb/` | testbench and the reset simulation bench |
| `tests/` | model tests, case generator and generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the implementation stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interfaces, floorplan, integration notes, review |
| `runs/` | run table and records of decisive runs |
