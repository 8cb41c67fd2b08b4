# sched: collective-traffic schedule engine

`sched` is the scheduler of a 64-port scale-up switch. Every 2,048-cycle epoch
it turns a 64 x 64 matrix of bulk collective demand into 64 crossbar
permutations, one for each 32-cycle slot of the next epoch, and leaves slots
that software reserves free for latency-sensitive traffic. It is a flat ASAP7
block at 850 MHz with five chained matching engines, 16 demand macros and 8
schedule-store macros on an L-shaped outline, whose notch holds the crossbar
configuration block.

![routed layout](runs/route_e5.png)

Routed layout of run `route_e5`: demand macros in the west columns and the far arm, store macros along the notch.

The design is **not signed off**. The RTL, testbench and flow through
placement are in place and checked, and a first run reached a routed block with
no router violations. Hold closure, GDS, the hand-off views and the full
sign-off run are open (see below).

## Targets and results

| target | limit | result | from |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C, 5% OCV | 1.176 ns | +119.2 ps setup after placement with ideal clocks (current RTL); +97.5 ps after detailed routing of the earlier RTL | runs `place_ci` (commit `78f8abc`) and `route_e5` (RTL of `a720790`) |
| hold at FF and SS | >= 0 | -37.1 ps (FF) and -28.1 ps (SS) after detailed routing, before the ECO round | run `route_e5` |
| standard cells | about 50,000 | 50,505 at synthesis with 5 engines | run `place_ci` |
| matching engines | 3 to 6 | 5 | `runs/sizing.rst` |
| schedule time | 1,400 cycles | 848 cycles (`bench_schedule_cycles`) | bench `workload`, commit `9658544` |
| row address to first engine | 5 cycles, equal for all banks | 4 cycles (RTL assertion in every bench run) | bench, commit `9658544` |
| slot boundary to output pins | 5 cycles | 4 cycles, measured at the pins in every bench run | bench, commit `9658544` |
| engine pick and free-mask update | one cycle | one cycle by construction | RTL |
| utilization of the L at the start | 52% | 50.0% after placement (outline sized at 52% from synthesis, hold buffers and repeaters) | run `place_ci` |
| SLVT share | 35% of cells | 5.2% after placement | run `place_ci` |
| signal layers | M1 to M7 | M2 to M7 used, nothing on M8 or M9 | run `route_e5` |
| routing | no overflow, no violation | 0 overflow, 0 router violations | run `route_e5` |
| static IR drop | 3% per rail | 0.70% (VDD), 0.67% (VSS), fed over the M9 pin shapes, not yet over the bump pads; 95.0 mW | run `power_route_e5` |
| sign-off (`signoff run`) | SIGNOFF PASS | not run in full | |

Figures marked as placement timing come from ideal clocks and estimated
wires, and the macro timing rests on the kit's typical-only register-file
model (derated 10%), so they are estimates.

## What you need

The flow runs on the installed OpenROAD, OpenROAD-flow-scripts (for
synthesis), Yosys, Verilator, Icarus Verilog and KLayout, with the ASAP7 kit
in `$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff` command,
which the project needs and configures in `signoff/sched.toml`. Only its
SIGNOFF PASS counts as signed off.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the landing checks: `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check with its bad case. `.ci/run` calls it. |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/sched` |
| `make early` | sign-off's early check of constraints and taps on the placed database |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make own-checks` | scan shift simulation, four-state simulation, SLVT share and floorplan note |
| `make route`, `make finish`, `make views` | clock tree, routing, ECO, GDS and the hand-off views |
| `make signoff` | rebuilds everything to GDS and runs the full sign-off and the own checks |

`build/` is meant to be a link to a folder under `/var/cache`. Every stage
reruns when the content of its inputs changes.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model, used by the testbench as its scoreboard |
| `tb/` | top-level testbench and the register-file macro models |
| `tests/` | unit benches, check benches and bad inputs for the checks |
| `flow/` | synthesis settings, constraints by mode and the OpenROAD stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes, floorplan note |
| `runs/` | run table and records |

## Closed and open

Closed: the specification and interface description, the reference model,
the full RTL with its assertions, the self-checking testbench (all eleven runs
pass, coverage passes, 26 of 30 mutants and 18 of 20 control mutants are
caught, both at the bar), the engine count, constraints for both modes, and the
flow through placement with scan, which meets setup and hold with ideal clocks.

Open:

- Hold after routing (-37.1 ps at FF before the ECO round), the ECO result,
  fill, GDS and the hand-off views. The stage scripts exist and have not yet
  finished on a routed database.
- The full sign-off run. Power and drop were read once on the routed database
  (0.70% on VDD), fed over the M9 pins, not yet over the specification's bump
  pads.
- The ECO round stopped with a segmentation fault in detailed routing after
  the router reported a connectivity break on net `dem_data[34]`, so
  `make finish` has produced no final database yet.
- The routed run predates the RTL change that moved the pass threshold select
  out of the first engine's cycle (commit `9658544`).
- Clock tree quality: 117.7 ps of skew at SS on `clk`, and 76.3 ps of clock
  slew at a macro clock pin at SS. The 60 ps limit is judged at the typical
  corner, which was not measured.
- The own checks pass on the placed database of run `place_ci` (scan shift
  through all nine chains, 12,250 flops). They have not run on a final
  netlist, since there is none yet.
- The design is flat, so flat timing across a hierarchy does not apply.
