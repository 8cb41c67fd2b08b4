Release 1.2
===========

Release 1.1 (closing run ``rel_1_1``) closed the clock tree but gave SIGNOFF
FAIL: two loads of ``place6855`` stood 2.7 and 1.1 ps over the 320 ps slew
limit at SS, and the wire length stood 2.0% over ``runs/signoff.csv``. Both
came from the way the flow ended. Each ECO round repaired on one set of wires
and then dropped and rerouted every signal net, so the database that
sign-off read had never been repaired on its own wires. The first round's
reroute had moved setup from -21.6 to -51.6 ps, and the second happened to
land at +11.5 ps with two slews over.

This release changes what the repairs before detailed routing see, sets
their margins from a measured correlation, and makes the flow time its last
route on the extracted wires and stop on any miss. The RTL is that of commit
``9658544``, and the outline, budgets, on-chip variation and uncertainties
are unchanged.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
   * - ``trial_1_2``
     - ``make signoff THREADS=8`` of commit ``2dab4ff`` in a clean clone,
       on a copy of ``rel_1_1``'s build from synthesis to global placement
       (so from placement repair on)
     - ``signoff run``: every check passed except the two rows of
       ``signoff/pending``, under which nothing failed any more; own checks,
       view check and records passed
   * - ``rel_1_2``
     - ``make signoff THREADS=8`` of commit ``df8817e`` from an empty build
       in a clean clone
     - SIGNOFF PASS, and SIGNOFF PASS with ``--release``

Commit ``df8817e`` differs from ``2dab4ff`` only in ``runs/signoff.csv``
(written by ``signoff run --record`` on ``trial_1_2``), the emptied
``signoff/pending`` and the specification. Builds repeat exactly at a fixed thread count, so
``trial_1_2`` foretold the closing run's figures, and it did.

Repair against the built clock tree
-----------------------------------

The global-route stage used to route every net at once and repair on that
route. Routed with the signal nets, the clock nets took detours around
congestion, and the repairs timed a tree with 121 ps of skew at SS. The
detailed router then got the clock nets' own routes (``clock_guides.tcl``,
release 1.1), with 62 ps. Hold was repaired against a tree that was never
built.

The stage now routes the clock nets alone first and keeps their estimated
parasitics. It then routes every net, and each estimate of the repair
rounds takes the clock nets' sections from the first route. Since
``read_spef`` drops every parasitic that it does not read,
``flow/scripts/merge_spef.py`` splices the clock nets' sections into a SPEF
of the whole estimate, and that is read at both corners (about 20 s for an
estimate). On ``rel_1_1``'s tree the first estimate moved as follows:

.. list-table::
   :header-rows: 1

   * - first global-route estimate, ``rel_1_1``'s ``4_cts.odb``
     - clock skew at SS
     - setup WNS (SS)
     - hold WNS (FF)
   * - clock nets routed with the signal nets
     - 120.8 ps
     - -52.0 ps
     - -41.5 ps
   * - clock nets' own routes
     - 61.6 ps
     - +19.6 ps
     - +1.9 ps

Setup and hold through the stages, and hold buffers by the endpoint they
protect (``scripts/cell_breakdown.tcl``), before and after the change:

.. list-table::
   :header-rows: 1

   * - figure
     - ``rel_1_1``
     - ``trial_1_2``
   * - global route, first estimate: setup / hold at FF
     - -52.0 / -41.5 ps
     - -6.6 / +1.9 ps
   * - global route, repaired: setup / hold at FF
     - +0.1 / +15.0 ps
     - +28.0 / +14.7 ps
   * - detailed route, extracted: setup / hold at FF
     - -21.6 / +3.3 ps
     - +5.6 / +5.6 ps
   * - ECO rounds
     - two full reroutes, +11.5 / +14.4 ps
     - nothing to repair, both copied
   * - hold buffers after the clock stage
     - 4,116
     - 4,118
   * - hold buffers added at global route
     - 1,489
     - 364
   * - hold buffers in the final database
     - 5,991
     - 4,482
   * - of them on scan inputs, register data, macro pins, ports, several kinds
     - 2,598, 1,806, 472, 405, 710
     - 2,405, 1,541, 169, 182, 185

Margins from measured correlation
---------------------------------

``scripts/correlation.tcl`` compares the global-route estimate with the
extracted wires on one routed database. Its record on ``rel_1_1`` is
``runs/correlation_rel_1_1.rst``. Over the worst 200 setup endpoints at SS,
setup lost up to 25.1 ps, most of it in the clock estimate at the macro
clock pins. Over the worst 200 hold endpoints at FF, hold came out better
than estimated (by -0.2 ps at worst). Slew near the limit rose by up to
25.1% of it where the detailed route moved a net from M5 to M3, and by far
more on nets that the router detoured 2.5 to 4.5 times their guide, which
no margin covers. Wire capacitance rose by 24.4% at the 95th percentile.

``place6855`` (``BUFx2``) is that M5-to-M3 net. Its global route is 174.4 um
and its wire 158.7 um, so it was not detoured. The 70 um that the global
route put on M5 went mostly onto M3, and the net's resistance rose 29% and
its capacitance 14%. Its loads saw 242.5 ps on the estimate and 322.7 ps
extracted.

The margins, each with its reason in the stage script and in the
specification's table of derived sizes and margins:

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - slew and capacitance
   * - placement
     - 0 (repaired again at the clock stage and global route)
     - 10 ps
     - 20%
   * - clock stage
     - 0
     - 15 ps
     - 0
   * - global route
     - 25 ps, rounds until 12.5 ps
     - 15 ps
     - 25%
   * - ECO round
     - 10 ps
     - 15 ps
     - 20%, and each driver of a pin within 20% of the limit one size up

No maximum wire length was set. The detoured nets had guides of 19 to 46 um,
and nets with long guides came out far below their estimate (``net7091``,
353 ps estimated, 94 ps extracted), so a length limit would buffer the
wrong nets.

In ``trial_1_2`` detailed routing took setup from +28.0 to +5.6 ps and hold
at FF from +14.7 to +5.6 ps, and left no slew or capacitance violation. The
global-route rounds met setup only once the second round had repaired with
the full margin.

Hold repair on the short branch
-------------------------------

On ``rel_1_1``'s last database, 647 of the 5,991 hold buffers drove more
than one load, and one of them lay on a path with under 50 ps of setup slack
at SS: ``hold12035`` (``HB4xp67``, 178.2 ps), with six critical loads, none of
which needed its delay (51.0 to 55.5 ps of hold left at FF without it). The
count and the procedure are in ``runs/hold_branches_rel_1_1.rst``.

Each global-route round now calls ``move_hold_off_critical 50 15``
(``flow/scripts/hold_branches.tcl``) after hold repair. It drives such loads
from the hold buffer's input net when their hold stays at 15 ps at both
corners, or else from a smaller delay cell of their own. In ``trial_1_2``
it moved three loads in the first round and found none in the second.

On the closing database the report finds 4,482 hold buffers, 471 of them
with more than one load, and none on a path under 50 ps of setup slack at
SS. Fourteen single-load chains lie on such paths, twelve of them one
``HB4xp67`` (104 to 117 ps) in front of a ``u_wb_station.out_data`` register
with 15.6 to 49.8 ps of setup slack. Bypassed, those registers would keep
18.0 to 24.0 ps of hold at FF, so a smaller delay cell would do there. The
repair picks its cell and the procedure leaves single loads alone.

The macro write paths were read again. On ``rel_1_1`` the write clocks
stood between 22.0 ps before and 24.6 ps after the mean clock arrival of
their launching registers at SS, and on the closing database between 20.0 ps
before and 24.0 ps after (within 14.4 ps at FF). The macros are therefore
not early against their write cones as a whole, and the paths that looked
so in ``rel_1_1`` started at registers late in that spread. The macro clock
was left as it is, and the specification's section on clocks now gives
these figures and the reason. No macro write path is among the five worst
setup paths of the closing run.

The ECO round and the routed timing check
-----------------------------------------

The ECO round now estimates every net from placement before it reads the
SPEF, so that the nets its repairs create are timed with wires. Before,
they were timed as bare pins (EST-0027), which is the likely cause of the
first round's fall from -21.6 to -51.6 ps in ``rel_1_1``. After
``repair_design`` it takes every pin within 20% of the slew limit on the
extracted wires and moves the driver one size up, since ``repair_design``
judges those nets on its own estimate. On ``rel_1_1``'s last database it
upsized 18 drivers (``place6855`` to ``BUFx3``) and left two tie cells and an
``OAI21x1``, which have no larger size. The round's setup margin is 10 ps.

A new stage, ``flow/scripts/route_check.tcl``, times the last ECO round's
database on its own SPEF: setup and hold at both corners, slew,
capacitance and the clock pin transition. It prints them and stops make
with the figures when one misses, so a database whose last repair was made
on other wires can no longer reach sign-off unchecked. On ``rel_1_1``'s
database it stops on the two slew pins (322.7 and 321.1 ps), and with 400 ps
of setup uncertainty (``tests/cases/route_check_uncertainty.sdc``, in
``make records-cases``) on setup.

In ``trial_1_2`` both ECO rounds found nothing to repair and copied the
database, so the database that sign-off read is the detailed route of the
last repair, and the routed timing check passed on it::

  slow  setup WNS      5.6 ps   hold WNS     29.0 ps
  fast  setup WNS    253.0 ps   hold WNS      5.6 ps
  slew        violations 0
  capacitance violations 0
  clock pin slew 39.1 ps at g_pair[4].u_pair.u_ram_a.u_macro/rclk (limit 60 ps)
  route check: PASS

A round that does repair still reroutes every signal net. The attempt at a
round that routes only what it changed is in ``runs/eco_incremental.rst``.

Closing run
-----------

``rel_1_2`` is one ``make signoff THREADS=8`` from an empty build of commit
``df8817e`` in a clean clone. ``make`` ended with exit 0 after 6,026 s.
``signoff run`` gave::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``signoff run --release`` on the same build gave SIGNOFF PASS with the
same 29 checks. ``signoff run --record`` with the checks that give the
recorded figures (bench, size, placement, routing, power, slack, exceptions,
constrained) then wrote ``runs/signoff.csv`` from ``rel_1_2`` again, and the
file came out unchanged. Every own check, the view check and the records passed, and
each bad case failed as it must. The figures equal those of ``trial_1_2`` in
every item of the sign-off report but the mutant draw (control mutants 95%
against 90%) and the simulation time.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rel_1_1``
     - ``rel_1_2``
   * - verdict
     - SIGNOFF FAIL (electrical, record)
     - SIGNOFF PASS, release PASS
   * - setup WNS at SS / TT
     - +11.5 / +165.6 ps
     - +5.6 / +173.1 ps
   * - hold WNS at FF / TT / SS
     - +14.4 / +21.0 / +34.2 ps
     - +5.6 / +16.9 / +29.0 ps
   * - worst data slew at SS
     - 322.7 ps (2 pins over 320)
     - no pin over
   * - port registers from the mean arrival (function mode, SS)
     - 27.3 ps
     - 28.4 ps
   * - skew at SS / FF, worst tree pin (own check)
     - 70.0 / 39.4 ps, 52.0 ps
     - 68.9 / 40.6 ps, 52.0 ps
   * - placed cells, cell area
     - 60,824, 9,655.8 um2
     - 59,588, 9,540.6 um2
   * - hold buffers
     - 5,991
     - 4,482
   * - wire length, vias
     - 483,117 um, 639,727
     - 486,595 um, 651,330
   * - power at TT
     - 96.88 mW
     - 96.87 mW
   * - IR drop VDD / VSS
     - 1.90 / 1.35%
     - 1.90 / 1.35%
   * - views: model against block
     - within 3.0 ps
     - within 3.1 ps

Stage times from the run's logs: 8.5 min to placement, 5.2 for the clock
trees, 11.2 for global routing and the clock nets' own route, 24.7 for
detailed routing, 1.2 and 1.3 for the ECO rounds, 1.3 for the routed timing
check, 8.0 for fill, GDS, views and the chain order, 17.3 for ``signoff
run`` and 22 for the own checks, view check and records.

The layout picture is ``rel_1_2.png``, the non-leaf clock nets
``clock_nets_rel_1_2.png`` and the worst sign-off paths
``rel_1_2_worst_paths.rst``. The worst setup path at SS is inside engine 0
(``free[6]`` to ``g_entry[7].entry[5]``, +5.6 ps), and the worst hold path at
FF runs from ``u_wb_station.out_data[90]`` to ``g_pair[1].u_pair.x_addend[26]``
(+5.6 ps).

Not done
--------

- Incremental ECO routing stays open (``runs/eco_incremental.rst``).
- The correlation was measured on ``rel_1_1``, before the clock nets' own
  routes reached the repair. It was not measured again on ``trial_1_2``.
- Hold at FF stands at +5.6 ps after detailed routing, with the ECO round's
  15 ps margin unused because nothing failed.
