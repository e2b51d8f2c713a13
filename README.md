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
(run `tp_top_route_7`, drawn by `make tp_top-layout-image`). Pictures of
the routed partitions from earlier runs, not redrawn for this pass, are in
`doc/images/tp_slice_routed.png` and `doc/images/tp_alloc_routed.png`.

## Status

The design is **not signed off** as a whole. Each level has been taken from
the frozen RTL to a routed database, a GDS and its hand-off views, and has had
a whole `signoff run` in both modes at every corner:

| Level | Run | Verdict | What fails |
|---|---|---|---|
| tp_slice | `build/tp_slice/signoff`, `tp_slice_tree_3` | **SIGNOFF PASS** | nothing |
| tp_alloc | `build/tp_alloc/signoff`, `tp_alloc_route_11` | **SIGNOFF PASS** | nothing |
| tp_top | `build/tp_top/signoff`, `tp_top_route_7` | SIGNOFF OPEN | 28 checks pass; `electrical` open on its pending row, one pin at 398.3 ps against 320 ps |

In this pass both partitions were built again by make from synthesis with
one clock insertion target, and the top on their new views with its
registers balanced group by group, the H-tree rule at minimum width and the
ECO's split of nets over the slew limit (`runs/clock_closure.rst`). The
M6.W.3 markers of the H-tree are gone. Flat skew at the flops fell from
145.1 ps to 103.3 ps at SS, against 100 ps, and is now set by the
allocator's own tree.

**RTL freeze is declared** (Chaudiere-TP Specification, section RTL Freeze):
later RTL changes need a reason from a report, a review finding or a failing
test.

The partitions were built by make with the scripts of `50518fc`, while
their constraints modelled the `clk` pin's driver by a `BUFx16f`. Sign-off
takes no port driver above drive 8, so the committed constraints use a
`BUFx8` (`20f855a`), and both partitions were signed off under those. The
ECO script gained the split's right-angled placement later (`e84d8f2`). Both
changes alter the partitions' stage inputs, so `make tp_slice-final` and
`make tp_alloc-final` build them again from synthesis. The top was built by
make from the scripts of `e84d8f2` on the partitions' views as they stood
(`TOP_PARTITION_DEPS=`), and `make` builds it again only after the
partitions. A clean `make signoff` from an empty `build/` has not been run
end to end. `make ci` from a clean clone of `755ffa9`, with an empty home,
passed its 7 targets in 15 minutes.

Closed:

- Specification, interfaces, floorplan plan and review tables in `doc/`
  (findings R1 to R19, faults V1 and V2, P1 to P9 from the review of the
  closure plan and P10 to P14 from the review of the clock changes).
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
  top's twelve chains on the final netlists (15,702 scan flops, the
  partitions' two chains each).
- The slice's clock slew: the tree stage moves a leaf buffer that stands
  across a macro from its flops, and the flops across a macro from their
  leaf (`runs/tp_slice_tree.rst`). Worst clock slew 43.8 ps in
  `tp_slice_tree_2` (was 88.8 ps at TT), and sign-off's clocks check passes
  in `tp_slice_tree_3`.
- One clock insertion target for both partitions (275.2 ps at SS, 160.4 ps
  at FF), the top's registers balanced by leaf and clock-gate group and
  brought to the same target, so that the medians of every partition and
  top region lie within 27 ps of one another in the flat reading
  (`runs/clock_closure.rst`).
- The H-tree rule at minimum width and twice the spacing: no M6.W.3 marker
  in `tp_top_route_6` and `tp_top_route_7`, and taps 12.0 ps (SS) and
  6.8 ps (FF) apart in the flat reading of `tp_top_route_7`.
- Slew: the ECO splits every net that extraction reads over the limit, and
  repair keeps 15% below it; the slice's scan-enable net (57 pins) and the
  allocator's two nets were split, and both partitions pass `electrical`.
- The top's power grid: straps of each rail every 5.4 um on M8 and M9, three
  M5 pairs in each central channel, stack arrays of at most eight rows, and
  no stack within 1.2 um of a partition's edge. The cause of the 4.82% drop
  and of both DRC classes is analysed in `runs/tp_top_grid.rst`.
- The top's reset tree on planned repeaters along the channels
  (`runs/tp_top_reset2.rst`); worst reset-net slew 73 ps at SS at global
  route.
- The ECO stage: a round strips the wires of every net that the earlier
  route cut on its own pin, which caused the DRT-1231 stops
  (`runs/eco_access.rst`). The top runs the shared routing, ECO, final, GDS
  and view scripts, with `flow/tp_top/hooks.tcl` for what it does
  differently.
- Flat timing: port budgets count from the top's registers, as in the
  constraints, and the clk scan multicycle is proven in func on the final
  netlists (`runs/flat_hold.rst`). The slice's outputs to the top take 30 ps
  of hold, from the measured clock arrivals. On the databases of this pass
  flat setup is +10.8 ps at SS and hold +6.8 ps at FF, and every partition
  pair passes (allocator to top +37.4 ps at FF).
- Hand-off: `make handoff` gathers every level's views with a manifest and
  reads each back, `make flat-report` writes tap arrivals, insertion, skew
  and inter-partition hold per pair, and `doc/integration.rst` holds the
  integration notes.

Open (each miss stands in `signoff/pending` with its figure):

- tp_top (`tp_top_route_7`): one pin over the slew limit, the input of the
  buffer that the ECO put on a 210 um net across the allocator's band, at
  398.3 ps against 320 ps. Legalization moved the buffer from the lower band
  channel to the far load. This is the only open item of the top's sign-off
  run; a repeater that stays in the channel was not tried.
- Flat skew at the flops: 103.3 ps at SS against 100 ps (442.4 to 545.7 ps);
  85.3 ps at FF passes. The late end is the allocator's own tail, 55 flops
  after 530 ps in its lanes (`lost_count`, `op_address`, `wb_address`), and its own skew is
  95.1 ps at SS extracted against 51.2 ps on its tree stage's estimate. The
  early end is the top's south strip, and raising it alone would leave
  100.2 ps.
- The partitions' databases were built before the last change to their
  constraints and ECO script, so make builds them again; a clean
  `make signoff` from an empty `build/` has not been run.
- The H-tree's branch lengths are not drawn by script, and the taps are not
  balanced again on extracted parasitics. The flat check reads 12.0 ps (SS)
  and 6.8 ps (FF) after routing in `tp_top_route_7` and passes, with 3 ps to
  spare at SS; holding pre-routed H-tree wires through routing failed
  (`runs/tp_top_htree.rst`).
- The partitions' Liberty views leave out the 5% derates, because
  `write_timing_model` ignores them, and carry only the late clock-to-output
  arc. `make handoff` reads port checks up to 36.3 ps (allocator) and
  28.9 ps (slice) more optimistic at SS than flat timing, against 10 ps, on
  this pass's views, and the slice's view stamps fail because its views were
  written before the `BUFx8` clock model. The top's repair derates the
  allocator's early arcs further to cover the hold side.
- Coverage points not reached: the 32-bit count saturation (about 4 x 10^9
  events), the `fill_write` lines used only when `WAYS` is below 16, default
  arms of complete case statements, and an APB acknowledge that is still high
  when a new access starts, which the clock ratio rules out.
- The design is smaller than the estimate: 73,300 cells at synthesis against
  about 110,000, with `WAYS` already at its maximum of 16. No logic was added
  to reach the estimate.

## Targets and results

Each target of the specification is compared with its measured figure in the
next table. The figures come from the databases of this pass, built from the
commits named under Status, and from the sign-off runs and `make
design-checks` of `e84d8f2`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, func, SS | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup slack tp_slice +21.9 ps (tp_slice_tree_3), tp_alloc +15.8 ps (tp_alloc_route_11), tp_top +10.8 ps (tp_top_route_7), all in sign-off; flat +10.8 ps | whole runs above, make design-checks |
| Hold, FF | met | tp_slice +9.2 ps, tp_alloc +9.5 ps, tp_top +6.8 ps in sign-off; flat +6.8 ps FF, `u_alloc` to top +37.4 ps FF | whole runs above, make design-checks |
| Throughput | at least 8 lookups per cycle | 8.000 | bench run workload |
| Latency, west to east register | at most 12 cycles | 9 cycles | specification, bench runs |
| Tap spread | 15 ps at SS and FF | flat 12.0 ps SS, 6.8 ps FF (tp_top_route_7) | make design-checks |
| Insertion, skew at flops | 600 ps, 100 ps | flat insertion 545.7 ps SS; skew **103.3 ps SS** (open), 85.3 ps FF (tp_top_route_7) | make design-checks |
| SLVT share | at most 25% of cells | tp_slice 13.6%, tp_alloc 16.1%, tp_top 7.5%, whole 13.5% | make design-checks |
| Hold buffers | under 10% of cell area | tp_slice 5.54%, tp_alloc 2.51%, tp_top 8.68%, whole 5.12% | make design-checks |
| Static IR drop | 3% (2% top, 1% each partition) | tp_slice 0.73%, tp_alloc 0.99%, tp_top 1.32% (worst rails, runs above); summed 2.31% | whole runs above, make ir-sum |
| Starting utilization | 52% slice, 54% allocator | 51.92%, 53.82% | make design-checks |
| Outline aspect | height to width 1:1 to 1.25:1 | 1.250 (240.19 x 300.24 um) | floorplan |
| Plain channels | at most 12 um | 8.62 to 10.79 um | make design-checks |
| Cells | about 110,000, 41 macros | 73,300 at synthesis (tp_slice 9,082 x 4, tp_alloc 29,137, tp_top 7,825), 41 macros | whole runs above |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model tests,
the reset simulation, sign-off's design, bench, mutant and coverage checks at
every level, the slice from RTL through global placement with the floorplan
and flow checks, and sign-off's early checks on every level. It took 15
minutes on 15 cores from a clean clone of `755ffa9`.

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
