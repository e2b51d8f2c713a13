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
(run `tp_top_clean_1`, drawn by `make tp_top-layout-image`). The routed
allocator and slice of the same build are in `doc/images/tp_alloc_routed.png`
and `doc/images/tp_slice_routed.png`.

## Status

**Release 1.0 is signed off, from an empty `build/`.** In a fresh clone of
`972910d` with `build/` linked to an empty folder, one `make signoff` built
every level to GDS with its ECO stage, gave SIGNOFF PASS at `tp_slice`,
`tp_alloc` and `tp_top`, and passed all 8 of the project's own checks
(`make design-checks`). `signoff run --release` then gave SIGNOFF PASS at
each level, each with its own folder (run record Clean Release Run). A
checkout of `dc4b7a2` rebuilds release 1.0, as the release notes say.

| Level | Run | Sign-off folder | Verdict | Release run |
|---|---|---|---|---|
| tp_slice | `tp_slice_clean_1` | `build/tp_slice/signoff` | **SIGNOFF PASS** (29 checks) | SIGNOFF PASS, `build/tp_slice/release` |
| tp_alloc | `tp_alloc_clean_1` | `build/tp_alloc/signoff` | **SIGNOFF PASS** (29 checks) | SIGNOFF PASS, `build/tp_alloc/release` |
| tp_top | `tp_top_clean_1` | `build/tp_top/signoff` | **SIGNOFF PASS** (30 checks) | SIGNOFF PASS, `build/tp_top/release` |

**Release 1.1, power on the sustained workload, is under way on `main` and
is not signed off.** Its slice is built and signed off alone; its allocator
is routed but not signed off, and the top has not been built with them, so
no block figure of 1.1 exists yet. The power record (run record Power
Record) gives where the power of 1.0 goes and what changed. The state at
this commit:

- `WAYS` is set once, in the package `tp_pkg`, which the top, every slice,
  the allocator and each partition's synthesis read (run record WAYS at
  Every Level). Before, the top used its own `WAYS` only for INFO and the
  partitions kept 16, so a 12-way build ran 16 ways. `make bench-ways` runs
  the top-level testbench on a 12-way build with cases from the reference
  model at 12 ways: 13 of 13 pass, where the RTL before the change failed
  12. With `WAYS` = 16 the partitions' synthesis databases are unchanged
  byte for byte, so the layouts below carry the change.
- The slice's forwarding copies (`loop_set`, `previous_set`, 1,024 flops)
  load only at the edge that selects them, and the payload waits from S3 to
  S5 in three slots written in turn. Rebuilt from an empty `build/` with the
  package (`tp_slice_power_7`, flow of `925e220`) the slice reads SIGNOFF
  PASS (28 checks), with the figures of `tp_slice_power_6`: 18.67 mW on the
  workload, 7.87 mW outside the memories against 10.90 mW in 1.0 (27.8%
  less), setup +22.0 ps at SS, hold +10.0 ps at FF and 2.0% more cell area
  (1,730.7 um2).
- The allocator's idle registers (lost-event and status counts, curve
  memory port, curve points, engine winner, page products and hull) are
  behind clock gates with their loads' own enables and `scan_en`. Its bench,
  mutants and coverage pass with them.
- The tree stage balances the branches of every clock root: a branch far
  from the flops' mean moves to another net of its own root, waits behind a
  delay buffer, or takes another leaf buffer size (`flow/README.rst`,
  section Clock Tree). The allocator's tree went from 101.4 to 57.6 ps of
  skew at SS against 70 ps, and the slice's from 53.5 to 34.5 ps against 50.
- The allocator's global route first ended at -153.0 ps of setup at SS
  (`tp_alloc_power_1`), on configuration inputs from the top whose hold
  buffers lay up to 35 um off their path (run record Allocator of Release
  1.1: Tree and Global Route). Its global route stage now moves each hold
  buffer between its driver and loads before legalization (-61.2 ps), and
  then swaps the cells of the paths that still miss, hold buffers among
  them, to SLVT as the ECO stage does: 425 cells, -3.0 ps at SS and -0.1 ps
  of hold at FF on the stage's own estimate, SLVT share 15.0%
  (`tp_alloc_power_2`). A new session's estimate on the saved database reads
  -30.3 ps on an internal path into a counter memory, for a reason not yet
  found. The detailed route from that database came down to 5 markers
  after 36 passes, its last markers in a window of about 15 x 15 um of the
  strip between the south edge and the memory row, which holds 182 of the
  configuration inputs' hold buffers. Its ECO stage and sign-off had not
  run at this commit, so the allocator of 1.1 is not signed off.
- Partition pins stay 72 nm clear of the M5 straps, M5 is closed to signals
  over the allocator's memories after its global route, and its channel
  strap pairs end at the memory row (run record Allocator Detailed Route
  Convergence).
- Outside the memories the block of 1.0 draws 67.29 mW (`tp_top_rebuild_1`,
  with `tp_alloc_rebuild_1`). The slice's sign-off figure, the allocator's
  estimate at global route (7.65 mW) and the top of 1.0 give 53.25 mW, 20.9%
  less: a projection, not a sign-off figure.
- The release build of 1.1 from an empty `build/` has not been run.

**RTL freeze is declared** (Chaudiere-TP Specification, section RTL Freeze):
later RTL changes need a reason from a report, a review finding or a failing
test. The slice's changes for release 1.1 take theirs from the power record.

Closed, for release 1.0 unless the 1.1 work is named:

- Specification, interfaces, floorplan plan and review tables in `doc/`
  (findings R1 to R19, faults V1 and V2, P1 to P14).
- Reference model with 60 tests, and the top-level testbench with twelve runs,
  passing at every level, also from all-ones and random gate-level starts of
  the synthesized netlists (gatesim). A thirteenth run, clear_read, past the
  twelve that sign-off's bench takes, is an extra bench of `tp_top` and
  `tp_alloc` and runs in CI by `make bench-extra` (on the RTL, not at gate
  level).
- Mutants at every level (whole sign-off runs): tp_top 29 of 30 and 19 of
  20 in control logic, tp_alloc 28 of 30 and 18 of 20 on the RTL with its
  clock gates (27 of 30 and 19 of 20 on that of 1.0), tp_slice 29 of 30 and
  20 of 20 with the tag slice testbench (29 of 30 and 19 of 20 by the
  top-level testbench alone, which binds at a release), at this commit. At
  release 1.0 the slice read 30 of 30 here; a slower machine left two
  survivors there, one of which the tag slice testbench now catches. The
  proof that redraws an equivalent mutant gives up after about a minute, so
  these counts can vary from one machine to another. Every survivor is
  answered in the design review, section Mutants Left by the Benches.
- Faults given from outside the draw are answered in the design review,
  section Faults Outside the Draw. F1, the register read's wait counted
  during the clear sweep (`tp_alloc.sv` line 423, `&&` made `||`), fails run
  clear_read (a count of 114 against at least 142), and sign-off's faults
  check of `tp_top` and `tp_alloc` plants it (`make faults`, in CI). The
  specification's section Port priority leaves the wait for the clear out of
  the 32 cycles (run record Counter Read through the Clear Sweep). The
  mutant and coverage figures above are the same with the extra run.
- Line and branch coverage at every level, in CI (tp_top 99.0% and 97.2%,
  tp_alloc 98.5% and 97.1%, tp_slice 99.4% and 98.4%). The points left are
  listed under Open.
- Four-state reset simulation of the top (Icarus), nine cases on the RTL and
  on the routed slice's netlist with the RTL of the other levels.
- Scan chains stitched by location at every level and flushed through the
  top's twelve chains on the final netlists of `tp_top_clean_1` and its
  partitions (50 items).
- Flat skew at the flops: 79.3 ps at SS and 58.2 ps at FF, against 100 ps.
- Tap spread 13.4 ps (SS) and 9.6 ps (FF) against 15 ps, insertion 513.5 ps
  at SS, with the H-tree rule at minimum width and twice the spacing.
- Slew and capacitance: every level passes `electrical`.
- Static drop: the allocator's worst rail reads 0.44% against its 1% share,
  with strap pairs at the open ends of its memory channels' rows. The top
  reads 1.39% against 2%, and the sum with the worst partition, the slice,
  is 2.13% (`make ir-sum`).
- Timing: setup slack in sign-off +14.7 ps (tp_slice), +14.4 ps (tp_alloc)
  and +5.7 ps (tp_top) at SS, and hold +9.6, +10.0 and +6.7 ps at FF. Flat
  timing of the whole block reads +5.7 ps setup at SS and +6.7 ps hold at FF,
  and every partition pair keeps its hold budget, `u_alloc` to the top
  +37.9 ps at FF.
- The ECO stage runs up to two rounds, each in its own session, and a level's
  edits that make new nets run once the incremental route has started.
- Hand-off views: the partitions' Liberty views carry the constraints' OCV
  and the data ports' drivers, with the early arcs in a second file that the
  top reads with `read_liberty -min`. Every port's checks and arcs lie within
  10 ps of flat timing of the partition's own netlist at SS and FF (`make
  handoff`, 82 of 82). `make flat-report` writes taps, insertion, skew, hold
  between partitions and the H-tree's routed wires.
- The reset tree, the scripts merged for the top, and the constraints'
  exceptions with their reasons, as in the earlier passes.
- Power record of release 1.0 by group and unit for the slice and the
  allocator, with their largest consumers and causes (run record Power
  Record). `make LEVEL-power-estimate` gives a partition's
  workload power from a stage database; on the slice's final database it
  equals sign-off's figures to 0.01 mW, and at global route it reads 1.2%
  high.

Open:

- The reference model holds a tick raised at A+2 while another is held for
  an epoch of its own, where the RTL and the specification (section Epoch
  timer) merge it with the held tick. A model run with ticks every 600
  cycles and the 16th quota word accepted at A = 2062 started a third epoch
  at edge 2404 that the RTL does not start. No case of the testbench puts a
  tick at A+2 with one held, so the benches do not see the difference.
- The flow now moves partition pins 72 nm clear of the M5 straps, closes M5
  over the allocator's memories to signals after its global route and cuts
  its channel strap pairs to the memory row (run record Allocator Detailed
  Route Convergence). These change the power grid stage of both partitions
  and the allocator's global route stage. On the allocator's tree database
  of 1.0 the detailed route then reached no marker in 12 passes in place of
  51, with a 12 GB peak in place of 25 GB, though not in less time, and the
  gap of about 40 ps between the global route's setup estimate and
  extraction stayed as it was. The slice of 1.1 signed off with them
  (`tp_slice_power_6`); the allocator has not.
- The allocator of 1.1 is routed but has not reached its ECO stage or
  sign-off (see Status). Its configuration inputs from the top need about
  35 ps of hold delay at FF against the reference register of the port
  budgets, so about a thousand hold buffers crowd the strip between the
  south edge and the memory row, where the detailed route spends its last
  passes. A tree that keeps those registers and the reference register
  together at both corners would need fewer; padding the hold buffers at
  legalization made timing far worse (run record Allocator of Release 1.1:
  Tree and Global Route).
- The top has not been built with the partitions of 1.1. A trial of its
  stages to global route with the slice's views of `tp_slice_power_7` and
  abstracts of the allocator's global route read +0.1 ps of setup at SS and
  +9.3 ps of hold at FF, and a tap spread of 11.6 ps at SS and 5.9 ps at FF
  after its tree; it is not a sign-off figure.
- Repeatability. Release 1.0 was built three times from the same flow
  inputs: the clean release run on an earlier machine, a rebuild on another
  machine of the same kind, and a rebuild on this one, whose slice was
  routed a second time from its tree database. Every slice placement and
  tree database is equal in all of them. The global routes differ in their
  bytes in every run, though here two of them wrote equal DEF and route
  guides, and the two detailed routes from them wrote equal databases,
  netlists and views, the SPEF differing in its date line alone. The slice's
  final database here equals that of the rebuild elsewhere, and the clean
  run's differs from both for a reason not found. The allocator is equal
  byte for byte in all three builds. The top's synthesis, placement and
  stitched databases are equal in all three, and its tree and global route
  here equal those of the rebuild elsewhere, so the clean run's top parted
  with its slice views (run record Rebuild Record).
- The H-tree's branches are not drawn by script, and the taps are not
  balanced again on extracted parasitics. The tap spread meets its limit
  without them (13.4 ps at SS, 9.6 ps at FF); holding pre-routed H-tree
  wires through routing failed in an earlier pass (run record Top H-tree Tap
  Spread after Routing).
- At a release run sign-off counts only the twelve runs of the bench, not
  the extra benches, so run clear_read does not bind there and the twelve
  runs alone would not catch the fault of the clear sweep above if sign-off
  drew it.
- Coverage points not reached: the 32-bit count saturation (about 4 x 10^9
  events), the `fill_write` lines used only when `WAYS` is below 16, default
  arms of complete case statements, and an APB acknowledge that is still high
  when a new access starts, which the clock ratio rules out.
- The design is smaller than the estimate: 73,300 cells at synthesis against
  about 110,000, with `WAYS` already at its maximum of 16. No logic was added
  to reach the estimate.

## Targets and results

Each target of the specification is compared with its measured figure in the
next table. The figures come from the runs `tp_slice_clean_1`,
`tp_alloc_clean_1` and `tp_top_clean_1`, built from an empty `build/` at
`972910d`, their sign-off runs and `make design-checks` in that `make
signoff`, and `make handoff` at `3ad8932` on them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, func, SS | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup slack tp_slice +14.7 ps, tp_alloc +14.4 ps, tp_top +5.7 ps in sign-off; flat +5.7 ps | sign-off runs above, make design-checks |
| Hold, FF | met | tp_slice +9.6 ps, tp_alloc +10.0 ps, tp_top +6.7 ps in sign-off; flat +6.7 ps, `u_alloc` to top +37.9 ps | sign-off runs above, make design-checks |
| Throughput | at least 8 lookups per cycle | 8.000 | bench run workload |
| Latency, west to east register | at most 12 cycles | 9 cycles | specification, bench runs |
| Tap spread | 15 ps at SS and FF | flat 13.4 ps SS, 9.6 ps FF | make design-checks |
| Insertion, skew at flops | 600 ps, 100 ps | flat insertion 513.5 ps SS; skew 79.3 ps SS, 58.2 ps FF | make design-checks |
| SLVT share | at most 25% of cells | tp_slice 13.4%, tp_alloc 16.0%, tp_top 6.8%, whole 13.3% | make design-checks |
| Hold buffers | under 10% of cell area | tp_slice 5.51%, tp_alloc 2.34%, tp_top 8.82%, whole 5.09% | make design-checks |
| Static IR drop | 3% (2% top, 1% each partition) | tp_slice 0.74%, tp_alloc 0.44%, tp_top 1.39% (worst rails); summed 2.13% | sign-off runs above, make ir-sum |
| Starting utilization | 52% slice, 54% allocator | 51.92%, 53.82% | make design-checks |
| Outline aspect | height to width 1:1 to 1.25:1 | 1.250 (240.19 x 300.24 um) | floorplan |
| Plain channels | at most 12 um | 8.62 to 10.79 um | make design-checks |
| Cells | about 110,000, 41 macros | 73,300 at synthesis (tp_slice 9,082 x 4, tp_alloc 29,137, tp_top 7,825), 41 macros | sign-off runs above |
| Power on the workload (TT) | release 1.1: block outside the memories at least 15% below 1.0 | 1.0: block 122.84 mW (`tp_top_clean_1`), slice 21.71 mW, 10.90 mW outside its memories; 1.1 so far: slice 18.67 mW, 7.87 mW outside its memories (`tp_slice_power_6`, repeated by `tp_slice_power_7`); allocator and block not yet signed off | sign-off runs above, run record Power Record |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model tests,
the reset simulation, sign-off's design and bench checks at every level, the
top-level testbench's runs past sign-off's twelve (`make bench-extra`), the
top-level testbench on a 12-way build (`make bench-ways`), sign-off's planted
faults of `tp_top` and `tp_alloc` (`make faults`), sign-off's mutant and
coverage checks at every level, the slice from RTL through global placement
with the floorplan and flow checks, and sign-off's early checks on every
level. It passed its 10 targets in 22 minutes on 15 cores from a clean clone
of `b49ca8a` with an empty home (later commits: documents, which `make ci`
does not read).

Other targets:

| Target | Result |
|---|---|
| `make model-test` | reference model tests (pytest) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench`, `make mutants`, `make coverage` | sign-off function checks at every level |
| `make bench-extra` | the top-level testbench's runs past sign-off's twelve, those of the extra benches of `tp_top` and `tp_alloc`, on the RTL |
| `make bench-ways` | the top-level testbench on the block built with `WAYS` = 12, over the cases of `tests/cases/ways12` |
| `make faults` | sign-off's faults check of `tp_top` and `tp_alloc`: each planted RTL fault must fail its test |
| `make LEVEL-STAGE` | one stage of a level, e.g. `make tp_slice-drt` |
| `make LEVEL-gds`, `make LEVEL-views` | a level's GDS, and a partition's LEF and Liberty at each corner |
| `make signoff` | every level to GDS, a whole `signoff run` of each, then the own checks |
| `make design-checks` | the project's own checks beyond sign-off |
| `make design-check-faults` | each own check fed a bad input, expecting its failure |
| `make handoff`, `make handoff-fault` | every level's hand-off views with a manifest, read back and compared, and each comparison fed a bad input |
| `make flat-report` | flat taps, insertion, skew, hold between partitions and the H-tree's wires |
| `make reset-sim-netlist` | the reset simulation on each level's final netlist, or its synthesized one |
| `make LEVEL-power-estimate STAGE=10_grt` | a partition's workload power from a stage database, an estimate and not sign-off |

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
| `tb/` | top-level testbench, tag slice testbench and the reset simulation bench |
| `tests/` | model tests, case generator and generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the implementation stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interfaces, floorplan, integration notes, review |
| `runs/` | run table and records of decisive runs |
