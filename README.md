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
(run `tp_top_strap_1`, drawn by `make tp_top-layout-image`). The routed
allocator of `tp_alloc_strap_1` is in `doc/images/tp_alloc_routed.png`, and
the slice of an earlier run, not redrawn, in `doc/images/tp_slice_routed.png`.

## Status

The design is **not signed off**. The allocator misses setup by 1.7 ps at one
endpoint at SS, on its pending row, and the top's `levels` check is open with
it. The allocator's static drop, the open item of the closing run (1.0091%
on VDD), is closed: strap pairs added at the open ends of its memory
channels' rows before the global route bring it to 0.44% (run record
Allocator Static Drop).

| Level | Run | Sign-off folder | Verdict | What is open |
|---|---|---|---|---|
| tp_slice | `tp_slice_release_1` | `build/tp_slice/signoff` | **SIGNOFF PASS** | nothing (29 checks pass) |
| tp_alloc | `tp_alloc_strap_1` | `build/tp_alloc/signoff` | SIGNOFF OPEN | `slack`: setup -1.7 ps at SS on one endpoint (28 checks pass) |
| tp_top | `tp_top_strap_1` | `build/tp_top/signoff` | SIGNOFF OPEN | `levels`, since the allocator is open (29 checks pass, `drc`, `lvs` and `ir` among them) |

Every level was built by make in fresh clones whose `build/` began empty. The
slice (at `4d2354f`) and the allocator up to its tree stage (at `3750319`)
were built in one clone. A second clone at the content of `77cd143` took over
their databases and built the allocator from its global route, the slice
again from its global route (to the same databases, bit for bit) and the top,
and make found every earlier stage's inputs unchanged. The later commits
change only documents, the pending list and the makefile's build list, which
now writes the top's own views too. A rebuild of the allocator at
`3750319` (`tp_alloc_release_1`) stopped in its ECO stage on one short at a
memory pin, because the allocator's routed stages do not repeat exactly at
their pinned thread count (run record Allocator Static Drop, section
Repeatability).

`make design-checks` at `0dedfba` on these databases passes 7 of the
project's 8 own checks. flat-timing fails on the allocator's miss, the same
endpoint at -1.7 ps, which stands on its own pending row. `make handoff`
passes 82 of 82 items, and `make flat-report` reads 0 of its 48 items over
their limits. `make ci` from a clean clone of `db571e7`, with an empty home,
passed its 7 targets in 16 minutes.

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
  top's twelve chains on the final netlists of `tp_top_strap_1` and its
  partitions (50 items).
- Flat skew at the flops: 65.5 ps at SS and 55.5 ps at FF, against 100 ps
  (103.3 ps at SS in `tp_top_route_7`, 54.8 ps in the closing run). The
  allocator's ECO round gives a branch buffer whose extracted wire runs round
  a memory a copy for each group of its loads.
- Tap spread 14.4 ps (SS) and 10.4 ps (FF) against 15 ps, insertion 514.5 ps
  at SS, with the H-tree rule at minimum width and twice the spacing (no
  M6.W.3 marker). The closing run read 12.4 and 6.9 ps on the same H-tree
  script.
- Slew and capacitance: every level passes `electrical`. At the top a buffer
  that the ECO puts half-way along a long net now joins the nearest fence,
  which closed the last slew pin.
- Static drop: the allocator's worst rail reads 0.44% against its 1% share,
  with strap pairs at the open ends of its memory channels' rows (1.0091%
  in the closing run). The top reads 1.41% against 2%, and the sum with the
  worst partition, now the slice, is 2.15% (`make ir-sum`).
- Timing: setup slack in sign-off tp_slice +14.7 ps and tp_top +12.7 ps at
  SS (the allocator's miss is under Open), and hold +9.6, +3.3 and +7.4 ps at
  FF for the slice, the allocator and the top. Flat timing of the whole block
  reads +3.3 ps hold at FF, and every partition pair keeps its hold budget
  (Chaudiere-TP Floorplan and Clocking, section Budgets, measured on the
  closing run).
- Hand-off views: the partitions' Liberty views carry the constraints' OCV
  and the data ports' drivers, with the early arcs in a second file that the
  top reads with `read_liberty -min`. Every port's checks and arcs lie within
  10 ps of flat timing of the partition's own netlist at SS and FF (largest
  -6.6 ps at SS and +8.4 ps at FF in the slice, +3.0 ps in the allocator). `make flat-report` writes taps,
  insertion, skew, hold between partitions and the H-tree's routed wires.
- The ECO stage, the reset tree, the scripts merged for the top, and the
  constraints' exceptions with their reasons, as in the earlier passes.

Open (each sign-off miss stands in `signoff/pending` with its figure):

- tp_alloc setup: -1.7 ps at SS on one endpoint
  (`wake_count[7]` to `g_lane[0].u_lane.lost_count[29]`), through a chain of
  OR cells already at SLVT. The ECO round met its setup aim by estimate and
  lost 21.6 ps of it in the reroute of 187 nets. A second round, run by hand
  on the ECO database (`tp_alloc_eco2_1`), read +14.4 ps setup and +10.0 ps
  hold with no misses, but the flow runs one round, and that database was not
  signed off.
- The top's `levels` check stays open while the allocator is open.
- The allocator's routed stages do not repeat exactly at 6 threads: its global
  route differed between two runs from equal tree databases, and one rebuild
  stopped in the ECO on a short at a memory pin (`tp_alloc_release_1`).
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
- Left from the read-through of scripts, because these files are inputs of
  the partitions' stages: run-history comments in the slice's back-end
  settings and in the common partition SDC (the `clk` driver), the guard on
  `eco_marker_limit` that no level sets, and the fixed database unit and row
  height in the stitch and tree scripts.

## Targets and results

Each target of the specification is compared with its measured figure in the
next table. The figures come from the runs `tp_slice_release_1`,
`tp_alloc_strap_1` and `tp_top_strap_1`, built as given under Status, their
sign-off runs, and `make design-checks`, `make handoff` and `make
flat-report` at `0dedfba` on them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, func, SS | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup slack tp_slice +14.7 ps, tp_alloc **-1.7 ps** (open, one endpoint), tp_top +12.7 ps in sign-off; flat -1.7 ps on the same endpoint | sign-off runs above, make design-checks |
| Hold, FF | met | tp_slice +9.6 ps, tp_alloc +3.3 ps, tp_top +7.4 ps in sign-off; flat +3.3 ps, `u_alloc` to top +36.0 ps | sign-off runs above, make design-checks |
| Throughput | at least 8 lookups per cycle | 8.000 | bench run workload |
| Latency, west to east register | at most 12 cycles | 9 cycles | specification, bench runs |
| Tap spread | 15 ps at SS and FF | flat 14.4 ps SS, 10.4 ps FF | make design-checks |
| Insertion, skew at flops | 600 ps, 100 ps | flat insertion 514.5 ps SS; skew 65.5 ps SS, 55.5 ps FF | make design-checks |
| SLVT share | at most 25% of cells | tp_slice 13.4%, tp_alloc 15.9%, tp_top 7.2%, whole 13.3% | make design-checks |
| Hold buffers | under 10% of cell area | tp_slice 5.51%, tp_alloc 2.28%, tp_top 8.78%, whole 5.06% | make design-checks |
| Static IR drop | 3% (2% top, 1% each partition) | tp_slice 0.74%, tp_alloc 0.44%, tp_top 1.41% (worst rails); summed 2.15% | sign-off runs above, make ir-sum |
| Starting utilization | 52% slice, 54% allocator | 51.92%, 53.82% | make design-checks |
| Outline aspect | height to width 1:1 to 1.25:1 | 1.250 (240.19 x 300.24 um) | floorplan |
| Plain channels | at most 12 um | 8.62 to 10.79 um | make design-checks |
| Cells | about 110,000, 41 macros | 73,300 at synthesis (tp_slice 9,082 x 4, tp_alloc 29,137, tp_top 7,825), 41 macros | sign-off runs above |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model tests,
the reset simulation, sign-off's design, bench, mutant and coverage checks at
every level, the slice from RTL through global placement with the floorplan
and flow checks, and sign-off's early checks on every level. It took 16
minutes on 15 cores from a clean clone of `db571e7`.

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
