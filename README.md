# Chaudiere-TP Tier Partitioner

Chaudiere-TP is the sampled-reuse tier partitioner of a four-port CXL memory
expander. It annotates every line-access record with a 5-bit reuse class,
builds a miss curve per logical device from sampled shadow tags, and at each
epoch gives the shared fast DRAM tier to the steepest segments of the curves'
lower convex hulls. It is built in ASAP7 at 1.0 GHz as four tag slice
partitions (`tp_slice`) and one allocator partition (`tp_alloc`) under a top
level (`tp_top`), with 41 SRAM macros.

![Top level after routing](doc/images/tp_top_layout.png)

The picture shows the routed top level with the partitions as their abstracts
(run `tp_top_close_1`, drawn by `make tp_top-layout-image`). Pictures of
the routed partitions from earlier runs, not redrawn for this pass, are in
`doc/images/tp_slice_routed.png` and `doc/images/tp_alloc_routed.png`.

## Status

The design is **not signed off** as a whole: the allocator's static drop is
0.0091 points over its 1% share, and the top's `levels` check is open with it.
Every level was built by `make signoff` from an empty `build/` in a fresh
clone (runs `tp_slice_close_1`, `tp_alloc_close_1`, `tp_top_close_1`), the
stages up to the detailed route at `76554ee` and the rest at `e264f2f`, and
each had a whole `signoff run` in both modes at every corner, as the run
record Closing Run gives in full.

| Level | Sign-off folder | Verdict | What is open |
|---|---|---|---|
| tp_slice | `build/tp_slice/signoff_lock` | **SIGNOFF PASS** | nothing (29 checks pass) |
| tp_alloc | `build/tp_alloc/signoff` | SIGNOFF OPEN | `ir`: VDD drop 1.0091% against 1%, on its pending row (28 checks pass) |
| tp_top | `build/tp_top/signoff` | SIGNOFF OPEN | `levels`, since the allocator is open (29 checks pass, `drc`, `lvs` and `ir` among them) |

`make design-checks` at `abe461d` on these databases passes all 8 of the
project's own checks (clock-slew has nothing to judge, since no constraint
sets a clock-path slew limit), and `make handoff` passes 82 of 82 items.
`make ci` from a clean clone of `ce3d063`, with an empty home, passed its 7
targets in 15 minutes.

**RTL freeze is declared** (Chaudiere-TP Specification, section RTL Freeze):
later RTL changes need a reason from a report, a review finding or a failing
test.

Closed:

- Specification, interfaces, floorplan plan and review tables in `doc/`
  (findings R1 to R19, faults V1 and V2, P1 to P14).
- Reference model with 60 tests, and the top-level testbench with twelve runs,
  passing at every level, also from all-ones and random gate-level starts of
  the synthesized netlists (gatesim).
- Mutants at every level (whole sign-off runs): tp_top 29 of 30 and 19 of
  20 in control logic, tp_alloc 27 of 30 and 19 of 20, tp_slice 30 of 30 and
  19 of 20.
- Line and branch coverage at every level, in CI (tp_top 99.0% and 97.2%,
  tp_alloc 98.5% and 97.1%, tp_slice 99.4% and 98.4%). The points left are
  listed under Open.
- Four-state reset simulation of the top (Icarus), nine cases on the RTL and
  on the routed slice's netlist with the RTL of the other levels.
- Scan chains stitched by location at every level and flushed through the
  top's twelve chains on the final netlists of the closing run (50 items).
- Flat skew at the flops: 54.8 ps at SS and 45.8 ps at FF, against 100 ps
  (103.3 ps at SS in `tp_top_route_7`). The allocator's ECO round gives a
  branch buffer whose extracted wire runs round a memory a copy for each
  group of its loads, which brought its latest flops 45 ps earlier.
- Tap spread 12.4 ps (SS) and 6.9 ps (FF), insertion 503.5 ps at SS, with
  the H-tree rule at minimum width and twice the spacing (no M6.W.3 marker).
- Slew and capacitance: every level passes `electrical`. At the top a buffer
  that the ECO puts half-way along a long net now joins the nearest fence,
  which closed the last slew pin.
- The top's power grid: 1.49% at the top, and 2.50% with the allocator
  (`make ir-sum`), against 2% and 3%.
- Timing: setup slack in sign-off tp_slice +14.7 ps, tp_alloc +9.3 ps,
  tp_top +17.2 ps at SS, and hold +9.6, +5.0 and +6.4 ps at FF. Flat timing
  of the whole block reads +9.3 ps setup at SS and +6.4 ps hold at FF, and
  every partition pair keeps its hold budget (Chaudiere-TP Floorplan and
  Clocking, section Budgets).
- Hand-off views: the partitions' Liberty views carry the constraints' OCV
  and the data ports' drivers, with the early arcs in a second file that the
  top reads with `read_liberty -min`. Every port's checks and arcs lie within
  10 ps of flat timing of the partition's own netlist at SS and FF (largest
  -6.6 ps slice, +3.0 ps allocator). `make flat-report` writes taps,
  insertion, skew, hold between partitions and the H-tree's routed wires.
- The ECO stage, the reset tree, the scripts merged for the top, and the
  constraints' exceptions with their reasons, as in the earlier passes.

Open (each sign-off miss stands in `signoff/pending` with its figure):

- tp_alloc static drop: 1.0091% on VDD against 1%, at the clock buffers in the
  channel between lane 2's and lane 3's memories. The pass before read
  0.987% at the same kind of spot. The fix is a denser M5 strap pitch (the
  slice's 4.32 um) or a strap pair in each memory channel, which needs the
  allocator built again from its power grid and the top after it. It was not
  run in this pass.
- The top's `levels` check stays open while the allocator is open.
- The H-tree's branches are not drawn by script, and the taps are not
  balanced again on extracted parasitics. The tap spread meets its limit
  without them (12.4 ps at SS, 6.9 ps at FF); holding pre-routed H-tree
  wires through routing failed in an earlier pass (run record Top H-tree Tap
  Spread after Routing).
- Coverage points not reached: the 32-bit count saturation (about 4 x 10^9
  events), the `fill_write` lines used only when `WAYS` is below 16, default
  arms of complete case statements, and an APB acknowledge that is still high
  when a new access starts, which the clock ratio rules out.
- The design is smaller than the estimate: 73,300 cells at synthesis against
  about 110,000, with `WAYS` already at its maximum of 16. No logic was added
  to reach the estimate.
- Release 1.0 was not made, because the block is not signed off.

## Targets and results

Each target of the specification is compared with its measured figure in the
next table. The figures come from the closing run (`tp_slice_close_1`,
`tp_alloc_close_1`, `tp_top_close_1`, built from `76554ee` and `e264f2f`),
its sign-off runs, and `make design-checks`, `make handoff` and `make
flat-report` on it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, func, SS | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup slack tp_slice +14.7 ps, tp_alloc +9.3 ps, tp_top +17.2 ps in sign-off; flat +9.3 ps | sign-off runs above, make design-checks |
| Hold, FF | met | tp_slice +9.6 ps, tp_alloc +5.0 ps, tp_top +6.4 ps in sign-off; flat +6.4 ps, `u_alloc` to top +45.2 ps | sign-off runs above, make design-checks |
| Throughput | at least 8 lookups per cycle | 8.000 | bench run workload |
| Latency, west to east register | at most 12 cycles | 9 cycles | specification, bench runs |
| Tap spread | 15 ps at SS and FF | flat 12.4 ps SS, 6.9 ps FF | make design-checks |
| Insertion, skew at flops | 600 ps, 100 ps | flat insertion 503.5 ps SS; skew 54.8 ps SS, 45.8 ps FF | make design-checks |
| SLVT share | at most 25% of cells | tp_slice 13.4%, tp_alloc 16.1%, tp_top 7.2%, whole 13.4% | make design-checks |
| Hold buffers | under 10% of cell area | tp_slice 5.51%, tp_alloc 2.49%, tp_top 8.97%, whole 5.16% | make design-checks |
| Static IR drop | 3% (2% top, 1% each partition) | tp_slice 0.74%, tp_alloc **1.01%** (open), tp_top 1.49% (worst rails); summed 2.50% | sign-off runs above, make ir-sum |
| Starting utilization | 52% slice, 54% allocator | 51.92%, 53.82% | make design-checks |
| Outline aspect | height to width 1:1 to 1.25:1 | 1.250 (240.19 x 300.24 um) | floorplan |
| Plain channels | at most 12 um | 8.62 to 10.79 um | make design-checks |
| Cells | about 110,000, 41 macros | 73,300 at synthesis (tp_slice 9,082 x 4, tp_alloc 29,137, tp_top 7,825), 41 macros | sign-off runs above |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model tests,
the reset simulation, sign-off's design, bench, mutant and coverage checks at
every level, the slice from RTL through global placement with the floorplan
and flow checks, and sign-off's early checks on every level. It took 15
minutes on 15 cores from a clean clone of `ce3d063`.

Other targets:

| Target | Result |
|---|---|
| `make model-test` | reference model tests (pytest) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench`, `make mutants`, `make coverage` | sign-off function checks at every level |
| `make LEVEL-STAGE` | one stage of a level, e.g. `make tp_slice-drt` |
| `make LEVEL-gds`, `make LEVEL-views` | a level's GDS, and a partition's LEF and Liberty at each corner |
| `make signoff` | every level to GDS, a whole `signoff run` of each, then the own checks |
| `make design-checks` | the project's own checks beyond sign-off |
| `make design-check-faults` | each own check fed a bad input, expecting its failure |
| `make handoff`, `make handoff-fault` | every level's hand-off views with a manifest, read back and compared, and each comparison fed a bad input |
| `make flat-report` | flat taps, insertion, skew, hold between partitions and the H-tree's wires |
| `make reset-sim-netlist` | the reset simulation on each level's final netlist, or its synthesized one |

Required tools, all as installed on the build machine: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, ImageMagick (layout pictures)
and Python 3 with pytest.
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
