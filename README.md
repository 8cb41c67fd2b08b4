# sched: collective-traffic schedule engine

`sched` is the scheduler of a 64-port scale-up switch. Every 2,048-cycle epoch
it turns a 64 x 64 matrix of bulk collective demand into 64 crossbar
permutations, one for each 32-cycle slot of the next epoch, and leaves slots
that software reserves free for latency-sensitive traffic. It is a flat ASAP7
block at 850 MHz with five chained matching engines, 16 demand macros and 8
schedule-store macros on an L-shaped outline, whose notch holds the crossbar
configuration block.

Four databases are built from one checkout. Release 1.2's database comes
from `rtl/` and the flow as they were released, and `make` still rebuilds it
exactly. ECO 1 (revision 1, release 1.3) is a metal-only change on that routed
database: `OVERRUNS` and `SHORT_EPOCHS` saturate at 0xFFFF, and `ID` reads
0x5C4E0100 + `RING_NODE`, from 47 spare gates placed in release 1.2. ECO 2
is a second metal-only change, on ECO 1's routed database. It mends two
defects of revision 1's RTL: after two or more boundaries in one overrun
drain a permutation of an older schedule could reach the pins, and
`dem_ready` was still 1 in the cycle that ends at the edge at which the
synchronized core reset clears the lanes. Its logic is 22 spare cells of
release 1.2 (21 gates and one flop). Only the 47 nets that it touches, and
two held nets that the design rules needed, are routed again. **ECO 2's
database is the one to hand off.** It keeps revision 1's `ID`. The interface
description and the specification give each revision's behaviour.

The fourth database is the 950 MHz grade (`make GRADE=950`, configuration
`signoff/sched_950.toml`, build folder `build/sched_950`), built anew from
ECO 1's patched RTL and closed at a core clock of 1.052 ns. Its database
predates ECO 2, so it still has both defects, and its work is deferred (see
its section below).

![ECO 2](runs/eco_2.png)

ECO 2 on ECO 1's layout: its spare cells in red, ECO 1's in dark grey, the
touched nets in blue, the two held nets released for the design rules in
orange, free spares in light grey. The chain of inverters up the west side
carries the core reset from its synchronizer to the lanes at the top edge.

**ECO 2's database is signed off.** The closing run `close_eco_2`, one `make
signoff THREADS=8` from an empty build of a clean clone of commit `7dfbaa9`
(exit 0 after 295 min), rebuilt release 1.2, ECO 1 and ECO 2, with ECO 2's
final DEF byte-identical to run `eco_2`'s, and gave SIGNOFF PASS for all three
configurations: `sched` 28 passed, `eco_1` 29 passed and `eco_2` 29 passed.
Their `lock` check was not applicable in that clone, since it finds the locked
limits only beside the project's own checkout. `signoff run signoff/eco_2.toml
--release` on the same build, started from the checkout: SIGNOFF PASS, 30
passed (`lock` and `record` among them), not applicable antenna, rebuilt,
levels and faults, in 87 min on 4 threads, most of it beside the closing run's
own sign-off. Every own check, the view check, the ECO tests and the
saturation tests passed on that build, and each bad case failed as it must.

Release 1.3 (commit `d4eeed8`, closing run `rel_1_3`) handed off ECO 1's
database, signed off with SIGNOFF PASS and `--release`. Its database
contains both defects that ECO 2 mends. The run `rebuild_eco_2` (release 1.2
and ECO 1 from an empty build of a clean clone of `af51013`, 8 threads) gave
release 1.2's and ECO 1's timing figures to the digit (setup +5.6 ps, hold
+5.6 ps at FF), and ECO 2 was built on it. The record of ECO 2 is `runs/eco_2.rst`, that of ECO 1
`runs/eco_1.rst`, the run table `runs/runs.rst`, and the releases'
records `runs/release_1_3.rst` and `runs/release_1_2.rst`.

The RTL is frozen at commit `9658544`, and the outline is fixed at
230.472 x 154.440 um (35,594 um2 of bounding box, `die_area_um2` in the
specification's locked limits).

## ECO 2 against ECO 1 and release 1.2

Release 1.2's and ECO 1's columns are from the closing run `rel_1_3` (commit
`d4eeed8`), ECO 2's from run `eco_2` (commit `c4798ce`, on the databases of
`rebuild_eco_2`, which gave ECO 1's timing figures to the digit): slack in
ps, with the specification's 5% OCV and uncertainties, from `signoff run`
of each configuration and the ECO's timing check (`eco/eco_2_check.tcl`,
both modes).

| figure | release 1.2 | ECO 1 | ECO 2 |
| --- | --- | --- | --- |
| setup, `clk`, SS | +5.6 | +5.6 | +5.6 |
| hold, `clk`, FF / TT / SS | +5.6 / +16.9 / +29.0 | +5.6 / +16.9 / +29.0 | +5.6 / +16.9 / +29.0 |
| setup and hold, `ring_clk`, SS | +4,560.5 and +37.3 | +4,560.5 and +37.3 | +4,560.5 and +37.3 |
| `dem_ready` output setup, SS | | | +16.0 (`dem_ready[1]`, from the reset synchronizer) |
| slew and capacitance violations | 0 | 0 | 0 |
| cells added, removed, moved or resized | | 0 (sign-off `frozen`) | 0 (sign-off `frozen`) |
| spare cells used | none of the 790 | 47 gates (23 NOR2, 21 NAND2, 3 INV) in 13 clusters | 22 more (15 INV, 5 NOR2, one AO22, one flop) in 12 clusters |
| nets rerouted | | 111 (108 touched, 3 released for the design rules), ceiling 119 | 49 (47 touched, 2 released), ceiling 52 |
| layers changed | | M2 to M7 and V1 to V6 (V1's M1 enclosures); V7, M8, V8, M9 frozen | the same |
| scan | 12,250 flops on 9 chains | the same | 12,251 flops on 9 chains, the stale flag's spare flop among them |
| equivalence | with `rtl/` | with ECO 1's resynthesized patched RTL: pass | with ECO 2's resynthesized patched RTL: pass |
| power at TT, workload run | 96.87 mW | 96.87 mW | 96.88 mW |
| wire length | 486,595 um | 487,995 um | 488,410 um |
| mutants | 90% and 95% | 90% and 95% | 90% (27 of 30) and 90% (18 of 20), the survivors those of *Test plan*, Mutants |
| `signoff run` and `signoff run --release` | SIGNOFF PASS, both (`rel_1_3`, as in `rel_1_2`) | SIGNOFF PASS, both (`rel_1_3`) | SIGNOFF PASS (`eco_2`, `close_eco_2`); `--release`: SIGNOFF PASS (`close_eco_2`) |

## The 950 MHz grade

The grade has the same function, pins, outline and macro places as release
1.3, and closes at 1.052 ns (950.6 MHz). Its database predates ECO 2, so it
has ECO 1's function with both of the defects that ECO 2 mends, and its work
is deferred. Its flow is release 1.3's at the
shorter period, with three steps that only the grade runs
(`grade/grade_950.mk`, derived in the specification's section on the grade):
cell flavours by slack after placement, which puts SLVT on the engines' pick
and free-mask logic, the engines' entry trees and the write-back station's
tree held within 20 ps of their launching registers, and hold buffers sized
down to what hold needs. `runs/grade_950.rst` gives the closure by path group
and the three attempts, with the layout and SLVT pictures.

![950 MHz grade, SLVT cells in red](runs/grade_950_slvt.png)

**Status.** Run `grade_950` built the grade from an empty grade folder
(commit `a1d0178` to detailed routing, the ECO stage onwards at commit
`1e5c942`, 6 threads) and gave SIGNOFF PASS from `signoff run signoff/sched_950.toml --record` (28
passed, 6 not applicable, its 14 figures written to `runs/signoff.csv`), and
SIGNOFF PASS again from a plain `signoff run` against that record (29
passed, 5 not applicable: frozen, antenna, rebuilt, levels, faults), and from
`signoff run --release` on the same build. Every own check, the view check and
the abstract comparison passed on it, and each check's bad case failed.
Release 1.4's closing run, one `make signoff` of a release commit that
builds the grade beside the other databases, was not run, so the grade is
not released. `make signoff` now leaves the grade out, and `make
signoff-grade` builds and checks it alone.

Figures from run `grade_950` beside release 1.3's (run `rel_1_3`), in ps,
with the specification's 5% OCV and uncertainties:

| figure | release 1.3 (850 MHz) | 950 MHz grade |
| --- | --- | --- |
| core clock | 1.176 ns | 1.052 ns |
| setup, `clk`, SS | +5.6 | +34.4 (+134.6 at TT) |
| hold, `clk`, FF | +5.6 | +4.3 (+7.7 at TT, +11.0 at SS) |
| worst path | engine 0's free mask to an entry register | a lane input to its first register (`dem_valid[3]` to `g_lane[3].u_lane.spill[14]`) |
| engines' free mask to entry registers, SS | +5.6 at worst | +126.2 to +163.7 |
| write-back group, setup at SS and hold at FF | | +99.1 and +11.6, no hold cell on either path |
| core clock skew at SS and FF | 68.9 and 40.6 | 61.8 and 41.9 |
| slowest clock tree pin at SS | 52.0 | 53.8 |
| port registers from the mean clock arrival | 28.4 (window 58.8) | 33.7 (window 52.6) |
| SLVT share | 4.7% | 2.8% |
| hold buffers | 4,482, all `HB4xp67` | 5,424 (4,773 `HB1xp67`, 307 `HB2xp67`, 271 `HB3xp67`, 73 `HB4xp67`) |
| utilization of the L after routing | 53.8% | 53.2% |
| power at TT, workload run | 96.87 mW | 107.91 mW, 88.20 mW of it in the macros, 11.03 mW in the clock network |
| static IR drop on VDD | 1.90% | 2.13% (1.50% on VSS) |
| view check, models against the block | within 3.1 | within 2.2 |
| abstract and macro places against release 1.3 | | 636 pins and 24 macros the same |

The path-group figures come from `scripts/path_groups.tcl` on the ECO stage's
own extracted wires, the skew, tree slew, SLVT and utilization from the own
checks, the view check and abstract figures from `make grade-check-views` and
`make check-abstract`, and the rest from `signoff run`.

## Targets and results

These are release 1.2's database, from its closing run `rel_1_2` (commit
`df8817e`), from `signoff run` unless another source is named. The closing
run `rel_1_3` rebuilt that database byte for byte and gave the same
figures. ECO 1's and ECO 2's databases have the same figures except those in
the table above and the synthesized cells of their patched RTL (51,065 and
51,231). ECO 2's own checks, from run `eco_2` (`make
signoff-eco-2-checks`), gave the same clock tree (skew 68.9 ps at SS and
40.6 ps at FF, worst tree pin 52.0 ps), SLVT share (4.7%), utilization
(53.8%), latency bounds and floorplan note, the scan shift through all 9
chains (12,251 flops), the four-state run, and the view check within 3.1 ps at
every corner, each with its bad case failing.

| target | limit | result | from |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C, 5% OCV | 1.176 ns | setup +5.6 ps (SS), +173.1 ps at TT | sign-off `slack` |
| hold at SS, TT and FF, both modes | >= 0 | +5.6 ps at FF, +16.9 ps at TT, +29.0 ps at SS | sign-off `slack` |
| port registers from the mean clock arrival | 5% of the period or 30 ps (58.8 ps) | 28.4 ps at SS in function mode | sign-off `clocks` |
| clock pin slew | 60 ps at TT | 29.6 ps | sign-off `clocks` |
| slew at every clock tree pin | 60 ps at SS | 52.0 ps at SS, 42.4 ps at FF, no pin over | own clock-tree check |
| core clock skew | 80 ps at SS (specification, from the hold margin) | 68.9 ps at SS, 40.6 ps at FF; mean insertion 426.5 and 262.5 ps | own clock-tree check |
| data slew and capacitance | Liberty's 320 ps | no pin over | sign-off `electrical`, routed timing check |
| recorded figures | within 2% of `runs/signoff.csv` | 16 of 16 items; the file was written from run `trial_1_2` and again, unchanged, from `rel_1_2` and (with ECO 1's rows) from `rel_1_3` | sign-off `record` |
| standard cells | about 50,000 | 50,505 at synthesis, 59,588 placed with tree, repair and spare cells | sign-off `size`, `placement` |
| matching engines | 3 to 6 | 5 | `runs/sizing.rst` |
| schedule time | 1,400 cycles | 848 cycles (`bench_schedule_cycles`) | sign-off `bench` |
| row address to first engine | 5 cycles, equal for all banks | 4 cycles on all 16 banks | own latency check |
| slot boundary to output pins | 5 cycles | 4 cycles | own latency check |
| outline | 3:2 box with a 40% x 45% notch | 230.472 x 154.440 um die; 53.8% of the L filled after routing | sign-off `goals`, own utilization check |
| SLVT share | 35% of cells | 4.7% (2,792 of 59,588 cells) | own SLVT check |
| signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 | sign-off `routing` |
| routing and DRC | no violation, no class beyond a stock block's | 0 router violations, no DRC class beyond a stock block's | sign-off `routing`, `drc` |
| GDS against the database | every wire, pin and port | pass, no open or short | sign-off `lvs` |
| static IR drop, fed at the bump pads | 3% per rail | 1.90% on VDD, 1.35% on VSS | sign-off `ir`, `runs/ir_drop.rst` |
| power at TT, workload run | | 96.87 mW, 79.13 mW of it in the macros, 9.96 mW in the clock network | sign-off `power` |
| coverage | 90% of lines and branches | 99.85% and 99.60% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 | 90% (27 of 30) and 95% (19 of 20) | sign-off `mutants`, `doc/test_plan.rst` |
| scan | full scan, chains by placement | 12,250 flops on 9 chains, ordered by clock gate, 79 tied spare flops off the chains; shift and exit sequence pass | own scan shift check |
| spare cells | a spread over the L, 1 to 2% | 790 cells (1.3%) in 79 clusters, inputs tied | `doc/floorplan.rst` |
| hand-off views | GDS, LEF, late and early Liberty at SS, TT and FF, SPEF, netlist, SDC, chain order | built; earliest and latest output arrivals of the models within 3.1 ps of the block at every corner | `make check-views` |
| sign-off (`signoff run`) | SIGNOFF PASS | **SIGNOFF PASS** | runs `rel_1_2` and `rel_1_3` |
| release (`signoff run --release`) | nothing open | **SIGNOFF PASS** | runs `rel_1_2` and `rel_1_3` |

The macro timing rests on the kit's typical-only register-file model, derated
10% at every corner, so macro paths and the macros' power are estimates.

## What you need

The flow runs on the installed OpenROAD, OpenROAD-flow-scripts (for
synthesis), Yosys, Verilator, Icarus Verilog and KLayout, with the ASAP7 kit
in `$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff` command,
which the project needs and configures in `signoff/sched.toml`,
`signoff/eco_1.toml`, `signoff/eco_2.toml` and `signoff/sched_950.toml`. Only
its SIGNOFF PASS counts as signed off.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the landing checks: `signoff run --only lock,design,bench,coverage,mutants` with the release's configuration and both ECOs' (on their patched copies) beside the flow through global placement, then `signoff run --early` and the floorplan check on a legalized copy of that placement, and the own checks that need no routing on the placement itself, each with its bad case. For the 950 MHz grade, its synthesis and `signoff run --early` (with the lock) on the synthesized netlist. Every step prints its time. `.ci/run` calls it. |
| `make place` | synthesis, floorplan, power grid, scan and global placement (`make global-place`), then spare cells and timing repair into `build/sched` |
| `make cts`, `make route`, `make eco` | clock trees; global routing, repaired against the clock nets' own routes, decaps and detailed routing; the two ECO rounds on the extracted wires and the routed timing check, which stops make on a setup, hold, slew or capacitance miss |
| `make finish` | fill, final database and netlist, GDS |
| `make views` | hand-off views in `build/views`: GDS, LEF abstract, netlist, SDC by mode, late and early Liberty and SPEF at SS, TT and FF, scan chain order |
| `make check-views` | the view check: LEF and GDS against each other, the chain view against the netlist, and the port arcs and earliest and latest output arrivals of each model against the routed block |
| `make records` | cells of every stage by kind, the worst sign-off paths, and the table and picture of the non-leaf clock nets, into `build/records` |
| `make eco-source` | the patched copy of `rtl/`, `model/`, `tb/` and `tests/` in `build/eco_1/src`, from `eco/eco_1.patch` |
| `make eco-1` | ECO 1 on release 1.2's final database: spare gates placed by query, the touched nets routed with every other net's wires held, the ECO's database, netlist, GDS and SPEF in `build/eco_1/final`, and its timing check in both modes at SS, TT and FF, which stops make on any miss |
| `make eco-synth`, `make eco-views` | the resynthesized patched RTL for equivalence; the ECO's hand-off views in `build/eco_1/views` |
| `make eco-saturation`, `make eco-saturation-release`, `make eco-ring-unit` | the long saturation test on the patched RTL, the same test failing on release 1.2's RTL, and the ring unit bench at node 37 |
| `make eco-2-source`, `make eco-2` | the copy of ECO 1's patched copy with `eco/eco_2.patch` in `build/eco_2/src`; ECO 2 on ECO 1's final database, by the same stages as ECO 1, into `build/eco_2/final`, with its timing check in both modes at SS, TT and FF |
| `make eco-2-synth`, `make eco-2-views` | ECO 2's resynthesized patched RTL for equivalence; its hand-off views in `build/eco_2/views` |
| `make eco-2-tests`, `make eco-2-tests-before` | `drain` and `ready_reset` at 5 and 4 engines on ECO 2's RTL, which must pass, and on ECO 1's RTL, which must fail on a strobe's permutation or the cut-off counts and on `dem_ready` |
| `make signoff` | rebuilds release 1.2 to GDS and its views, applies ECO 1 and ECO 2 and builds their views, runs `signoff run` with `signoff/sched.toml`, `signoff/eco_1.toml` and `signoff/eco_2.toml`, every own check with its bad case and the view check on all three, the ECO tests, and the records. `make signoff-grade` does the same for the 950 MHz grade |
| `make grade`, `make grade-signoff` | the 950 MHz grade to GDS and its views in `build/sched_950` on `GRADE_THREADS` (6 by default, the count that the grade's runs used); `make GRADE=950 TARGET THREADS=6` builds one stage of it; `signoff run` with `signoff/sched_950.toml` |
| `make grade-own-checks`, `make grade-check-views`, `make check-abstract`, `make grade-records` | the own checks and the view check on the grade, with their bad cases as `-cases` targets; the grade's LEF pins and macro places against release 1.3's; the path-group tables and the layout and SLVT pictures in `build/records_950` |
| `make own-checks`, `make own-routed-checks` | scan shift, four-state simulation, SLVT share, utilization of the L, latency bounds and floorplan note; clock tree on extracted wires |

`build/` is meant to be a link to a folder under `/var/cache`. Every stage
reruns when the content of its inputs changes. Stages run with `THREADS`
threads (8 by default).

`make signoff` of release 1.3 (run `rel_1_3`) took 111.7 min at 8 threads
on this machine: 55 min to release 1.2's final database and views, 16 min
for the ECO stage, and the two sign-off branches beside each other until
the end (`runs/release_1_3.rst`). `signoff run --release` then took 19.5 min
for `sched` and 25.8 min for `eco_1`, side by side. `make signoff` of
commit `7dfbaa9`, with ECO 2 (run `close_eco_2`), took 295 min on a new
machine of this kind, its first 31 min beside a CI dry run.

The closing run `rel_1_2` took 100 min at 8 threads on this 15-core, 47 GB
machine: 8.5 min to placement, 5 min for the clock trees, 11 min for global
routing with its repair rounds and the clock nets' own route, 25 min for
detailed routing, 1 min for each ECO round (both found nothing to repair),
1 min for the routed timing check, 8 min for fill, GDS and views, 17 min
for `signoff run` and 22 min for the own checks, the view check and the
records. A round that repairs takes about 25 min, since it routes every
signal net again. A rebuild of release 1.0 on another machine of this kind
took 241 min (`rel1_rebuild` in `runs/runs.rst`), so start a full build
early.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model, used by the testbench as its scoreboard |
| `tb/` | top-level testbench and the register-file macro models |
| `tests/` | unit benches, check benches and bad inputs for the checks |
| `flow/` | synthesis settings, constraints by mode and the OpenROAD stages |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, locked limits and open items |
| `grade/` | the 950 MHz grade's design description, flow settings and make targets |
| `doc/` | specification, interface, design review, integration notes, floorplan note |
| `runs/` | run table, records and layout pictures |

## Closed and open

Closed by ECO 2 (`runs/eco_2.rst`):

- **The two defects.** `eco/eco_2.patch` mends both in the RTL and the model.
  The bench's new runs `drain` (the two cases of boundaries in one drain, and
  boundaries at a drain's end) and `ready_reset` fail on ECO 1's RTL and pass
  on ECO 2's at 5 and at 4 engines (`make eco-2-tests-before`, `make
  eco-2-tests`). Sign-off allows twelve bench runs, so both also run at the
  end of `pulses` and `resets`, and with the new model every core reset of
  `resets`, `ring`, `crossing` and `saturation` checks `dem_ready` too.
- **The layout change.** 22 spare cells of release 1.2, 47 nets touched and 2
  held nets released, no cell added, removed, moved or resized, V7 to M9
  untouched, equivalence with the resynthesized patched RTL. The stale flag's
  spare flop joins a free-running clock leaf and a scan chain. The lanes take
  the core reset from its synchronizer on a chain of eight spare inverters,
  since the reset tree reaches them too late for `dem_ready`'s 640 ps output
  budget. Setup and hold are ECO 1's (+5.6 ps at SS and at FF).
- **Its sign-off.** `signoff/eco_2.toml` (the locked limits, `[frozen]` on
  ECO 1's final database but for the flag's flop, at most 52 nets rerouted),
  its rows in `runs/signoff.csv` from `signoff run --record` on run `eco_2`,
  and `ci-eco-2` in CI. The closing run `close_eco_2` gave SIGNOFF PASS for
  `sched`, `eco_1` and `eco_2`, and `--release` on `eco_2`: SIGNOFF PASS.

Open after ECO 2:

- **`ID`.** ECO 2 keeps revision 1's `ID`, so software cannot tell its
  database from ECO 1's. The interface description says so.
- **The `dem_ready` path.** Its worst output setup is +16.0 ps at SS
  (`dem_ready[1]`), through eight spare inverters. A later layout should
  place a low-fanout copy of the synchronized reset beside the lanes.
- **Bench.** The first part of `drain` sees the fault only while slot 0 is
  written between its second and third boundaries, and `ready_reset` covers
  resets of a running core only (*Design review*, F4 and F5).
- **The 950 MHz grade** predates ECO 2 and was not rebuilt.

Deferred, the 950 MHz grade and release 1.4 (`runs/grade_950.rst`):

- **Its frame.** `signoff/sched_950.toml` with the locked limits, the
  grade's design description `grade/design.json` on the patched copy, the
  period and the grade's flow steps as variables whose defaults are release
  1.3's (`grade/grade_950.mk`), the specification's section on the grade
  with its budgets from the first placement, and the interface description's
  note on speed grades. `make check-abstract` compares the grade's LEF pins
  and macro places with release 1.3's and fails on a pin moved by one track.
  CI runs the grade's synthesis and `signoff run --early` with the lock.
- **Closure at 1.052 ns.** Three attempts, each judged at global route
  (`grt_950_1` to `grt_950_3`). Release 1.3's flow alone closed with +24.0 ps
  (`route_950_1`). The grade's flow adds the flavour step, the clock group
  targets and hold-buffer sizing, and run `grade_950` closed with +34.4 ps of
  setup and +4.3 ps of hold at FF, 2.8% SLVT concentrated in the engine
  cluster, and no hold cell in front of the write-back station's output
  registers. Design review rows G1 and G2 name the runs that cover them.
- **Sign-off of the grade's database.** See the status above.

Open for release 1.4, deferred:

- **The closing run.** Run `grade_950` built the grade from two commits:
  `a1d0178` to detailed routing and `1e5c942`, which starts an ECO round only
  on a miss, from the ECO stage on, since `1e5c942` changes nothing before
  it. Release 1.4 needs one `make signoff` of its release commit from an
  empty build, with release 1.2's and ECO 1's final DEFs byte-identical to
  `rel_1_3`'s, then `signoff run --release` on all three configurations and
  `runs/release_1_4.rst`. That run takes about two to five hours, and was not
  run. A check run `rebuild_1_4` (commit `d94580a`, clean clone,
  `make finish` then `make eco-1`, 8 threads) already rebuilt release 1.2's
  final DEF (59 min) and ECO 1's final DEF byte-identical to `rel_1_3`'s
  after the grade's flow changes; it was stopped in the ECO's timing
  check, after the DEF comparison.
- **Hold at FF.** The grade's hold is +4.3 ps at FF after routing. It passes
  with the 8 ps of hold uncertainty inside it. The ECO round no longer starts
  under 5 ps of hold, because on `route_950_2` its 15 ps margin cost 55 ps of
  setup.
- **The shared branch.** The engines' free-mask and entry registers share
  the tree only to its root (about 110 ps, from 11 ps of reconvergence). A
  deeper branch needs an engine root built before the tree, which was not
  tried.

Closed in release 1.3 (`runs/release_1_3.rst`, `runs/eco_1.rst`):

- **The change.** `eco/eco_1.patch` with its bench run `saturation` (by
  traffic, about 1.4 s), the long form `make eco-saturation` (55 to 68 s, cut
  overruns and `CUT_SLOTS` and `CUT_GRANTS` wraps), the same test failing
  on release 1.2's RTL (`make eco-saturation-release`) and the ring unit
  bench at node 37 (`make eco-ring-unit`). An independent review found no
  RTL fault, and its bench and document findings E1 to E6 were fixed
  (*Design review*, ECO 1).
- **The ECO stage.** 47 spare gates chosen by query, 111 nets routed with
  every other net held as obstructions, equivalence with the resynthesized
  patched RTL, timing unchanged in both modes at SS, TT and FF, no cell
  added, removed, moved or resized, and V7, M8, V8 and M9 untouched.
- **Its sign-off configuration** `signoff/eco_1.toml`, its rows in
  `runs/signoff.csv`, the own checks and the view check on the ECO
  (`scripts/eco_checks.mk`), and `ci-eco` in CI.
- **Sign-off.** `rel_1_3` gave SIGNOFF PASS for both configurations, and
  SIGNOFF PASS with `--release` for both. `signoff run --record` of each
  on the closing build rewrote `runs/signoff.csv` without a change.

Open in release 1.3:

- The bench run list covers neither the `CUT_SLOTS` nor the `CUT_GRANTS`
  wrap (only `make eco-saturation` does, in 55 to 68 s, over the bench's 40 s),
  and the node field of `ID` only in the ring unit bench, since the system
  bench cannot set `RING_NODE`.
- The ECO's database is read back from DEF, since its routing session
  needs DEF, so its `.odb` is 156 MB against the release's 186 MB; sign-off
  found nothing missing.
- The router's own checker lists 31 to 32 violations with no ECO net in them
  (end of line on M2 along one row edge near y = 24.18 um). Sign-off's
  routing and DRC checks pass on both databases, and the ECO leaves them.

Closed in release 1.2 (`runs/release_1_2.rst`):

- **Sign-off.** Run `rel_1_2` gave SIGNOFF PASS with nothing pending. The two
  slew pins and the wire-length record of release 1.1 are gone.
  `runs/signoff.csv` was written by `signoff run --record` on run
  `trial_1_2`, and written again from `rel_1_2` without a change.
- **Repair against the built clock tree.** Global routing routes the clock
  nets alone first, and every estimate of its repair rounds takes their
  parasitics from that route. The first estimate's skew fell from 120.8 to
  61.6 ps, the hold buffers added at global route from 1,489 to 364, and
  those of the final database from 5,991 to 4,482.
- **Margins from measured correlation.** `scripts/correlation.tcl` measured
  the global-route estimate against the extracted wires of `rel_1_1`
  (`runs/correlation_rel_1_1.rst`). Global routing repairs with 25 ps of
  setup and 25% of slew and capacitance margin, placement with 20% of slew
  and capacitance. Detailed routing left setup +5.6 ps and hold +5.6 ps at
  FF, with no slew or capacitance violation, so both ECO rounds had nothing
  to repair.
- **The last route is checked on its own wires.** The routed timing check
  (`flow/scripts/route_check.tcl`) times the last ECO round's database on
  its SPEF and stops make on any miss of setup, hold, slew or capacitance.
- **Hold delay on shared branches.** The global-route rounds move loads under
  50 ps of setup slack off shared hold buffers that they do not need. The
  closing database has none left (`scripts/hold_branches_report.tcl`).
- **Macro write clocks.** They stand within 20.0 ps before and 24.0 ps after
  their launching registers' mean arrival at SS. The specification's section
  on clocks gives these figures and why the macro clock is not moved.

Open:

- **Incremental ECO routing.** A round that repairs still drops and reroutes
  every signal net but the clock network. Two further attempts that also
  dropped the kept nets over the changed cells stopped twice with DRT-1231
  on untouched pins and stalled at 2,030 and 1,323 violations
  (`runs/eco_incremental.rst`). In `rel_1_2` no round repaired anything, so
  the full reroute did not run, and the routed timing check guards the case
  where it does.
- **Hold at FF.** Hold stands at +5.6 ps at FF after detailed routing. It
  passes, but the ECO round's 15 ps margin is applied only when something
  else fails.
- **Oversized hold cells.** Twelve `HB4xp67` cells in front of
  `u_wb_station.out_data` registers with 15.6 to 49.8 ps of setup slack give
  more delay than hold needs (18.0 to 24.0 ps of hold left at FF without
  them). The hold repair picks its cell, and the branch procedure leaves
  single loads alone.
- **Correlation after the change.** The margins come from `rel_1_1`, whose
  repairs saw the detoured clock. The correlation was not measured again on
  the new flow.

The design is flat, so flat timing across a hierarchy does not apply.

Noticed and left alone: every make that reaches the final database runs the
release's two ECO rounds again (each copies its input, whose date is older
than its stamp, about 2.5 min), which changes nothing in the database; the
kit's Liberty files give STA-1111 warnings on every stage; the register-file macros stream as empty cells; the signal
nets that the detailed router detours 2.5 to 4.5 times their guide rise in
slew far beyond any margin and are left to the ECO round.
