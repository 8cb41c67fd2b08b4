Release 1.3
===========

Release 1.3 hands off ECO 1's database: release 1.2's routed layout with
``OVERRUNS`` and ``SHORT_EPOCHS`` saturating at 0xFFFF and ``ID`` reading
0x5C4E0100 + ``RING_NODE``, built in metal from 47 spare gates already
placed in release 1.2. The change, its stage and its figures are in
``eco_1.rst``. Release 1.2's database (commit ``7829e5b``, run ``rel_1_2``,
``release_1_2.rst``) stays buildable from ``rtl/``, the flow and
``signoff/sched.toml`` as released, and the release commit rebuilds it
before the ECO.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
   * - ``eco_1_trial``
     - ``make eco-1 THREADS=10`` of commit ``5b77c6e`` in the working
       build, on ``rel_1_2``'s final database, and ``signoff run`` of
       ``signoff/eco_1.toml``
     - SIGNOFF PASS for ``eco_1``
   * - ``trial_1_3``
     - ``make signoff THREADS=8`` of commit ``bb76c36`` from an empty build
       in a clean clone
     - SIGNOFF PASS for ``sched`` and ``eco_1``; stopped during the ECO's
       last timing report
   * - ``rel_1_3``
     - ``make signoff THREADS=8`` of the release commit ``d4eeed8`` from an
       empty build in a clean clone, then ``signoff run --release`` on both
       configurations
     - ``make signoff`` exit 0: SIGNOFF PASS for ``sched`` and ``eco_1``;
       SIGNOFF PASS for both with ``--release``

The release commit differs from ``bb76c36`` only in the README and the
run table.

Closing run
-----------

``rel_1_3`` ran for 111.7 min (6,704 s) at 8 threads on this 15-core, 47 GB
machine, with the release's and the ECO's branches as two make jobs once
release 1.2's final database stood:

.. list-table::
   :header-rows: 1

   * - step
     - minutes, from the files' times
   * - synthesis to placement, clock trees
     - 6.5, 5
   * - global routing with its repair rounds
     - 10
   * - detailed routing, both ECO rounds (nothing to repair), routed timing
       check
     - 21
   * - fill, final database, GDS, release 1.2's views
     - 12
   * - ECO stage: spare gates, three routes, rule checks, extraction, timing
       check in both modes
     - 16
   * - ``signoff run`` of ``sched``, beside the ECO stage
     - 17.6
   * - the ECO's views, then ``signoff run`` of ``eco_1`` (22.6) beside the
       own checks, view checks and records of both
     - 36

What it rebuilt:

- Release 1.2's final DEF and netlist are byte-identical to ``rel_1_2``'s.
- The ECO's final DEF is byte-identical to that of ``eco_1_trial`` (10
  threads, on ``rel_1_2``'s own database) and of ``trial_1_3``. The spare
  table, the change table, both timing reports of the ECO check and the
  layout picture are identical too, so the figures of ``eco_1.rst`` are
  those of the closing run.
- The ECO stage converged in three routes (108, 109 and 5 nets), with
  ``net12077``, ``net6349`` and ``net12069`` released for the design rules,
  111 nets in all.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - ``signoff run`` (in ``make signoff``)
     - ``signoff run --release``
   * - ``signoff/sched.toml``, release 1.2's database
     - SIGNOFF PASS, 29 passed, 5 not applicable (frozen, antenna, rebuilt,
       levels, faults)
     - SIGNOFF PASS, 29 passed, 5 not applicable; 19.5 min
   * - ``signoff/eco_1.toml``, ECO 1's database
     - SIGNOFF PASS, 30 passed, 4 not applicable (antenna, rebuilt, levels,
       faults)
     - SIGNOFF PASS, 30 passed, 4 not applicable; 25.8 min

``signoff run --record`` then ran in full on the closing build for each
configuration (19.1 min for ``sched``, 30.6 min for ``eco_1``; each wrote
its 14 figures, so ``record`` reads not applicable there) and rewrote
``signoff.csv`` without a change: the file's rows for both, written from
``trial_1_2`` and ``eco_1_trial``, are the closing run's figures.

ECO 1 against release 1.2
-------------------------

From ``signoff run`` in ``rel_1_3`` (both configurations) and the ECO's
timing check (``eco/eco_1_check.tcl``) in the same run. Slack in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - ECO 1
   * - setup, ``clk``: SS / TT / FF
     - +5.6 / +173.1 / +252.6
     - +5.6 / +173.1 / +252.6
   * - hold, ``clk``: SS / TT / FF
     - +29.0 / +16.9 / +5.6
     - +29.0 / +16.9 / +5.6
   * - the 33 register inputs that the change loads, setup SS / hold FF
     -
     - +211.9 / +46.2
   * - slew and capacitance violations
     - 0
     - 0
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted (ceiling 119)
     -
     - 111
   * - wire length, vias
     - 486,595 um, 651,330
     - 487,995 um, 652,342
   * - power at TT, workload run
     - 96.87 mW
     - 96.87 mW
   * - IR drop VDD
     - 1.90%
     - 1.90%
   * - placed cells, cell area
     - 59,588, 9,540.6 um2
     - 59,588, 9,540.6 um2
   * - equivalence
     - with ``rtl/``
     - with the resynthesized patched RTL (``make eco-synth``)
   * - clock tree (own check): skew SS / FF, worst pin
     - 68.9 / 40.6 ps, 52.0 ps
     - 68.9 / 40.6 ps, 52.0 ps
   * - views: model against block
     - within 3.1 ps
     - within 3.1 ps
   * - saturation tests
     -
     - ``eco-saturation`` pass in 58 s; ``eco-saturation-release`` fails on
       release 1.2's RTL in 59 s as it must; ``eco-ring-unit`` pass

Every own check passed on both databases, and every bad case failed as it
must.

Report excerpts
---------------

From ``rel_1_3``: the last lines of ``signoff run --release`` for each
configuration, and the ECO's timing check in function mode
(``build/eco_1/reports/eco_1_check_func.rpt``)::

  figures: bench_schedule_cycles=848 synth_cells=50505 die_area_um2=35594
    core_area_um2=35180 cell_area_um2=9540.6 wire_length_um=4.8659e+05
    power_mw=96.871 period_ns=1.176 setup_slack_ns=0.005593
    hold_slack_ns=0.00558 timed_endpoints=55984 exceptions=36
    excepted_endpoints=980 max_delays_ns=19.176
  SIGNOFF PASS sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  figures: bench_schedule_cycles=848 synth_cells=51065 die_area_um2=35594
    core_area_um2=35180 cell_area_um2=9540.6 wire_length_um=4.8799e+05
    power_mw=96.872 period_ns=1.176 setup_slack_ns=0.005593
    hold_slack_ns=0.005582 timed_endpoints=55984 exceptions=36
    excepted_endpoints=980 max_delays_ns=19.176
  SIGNOFF PASS eco_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

  func slow    clk      setup      5.6 ps   hold     29.0 ps
  func slow    ring_clk setup   4560.5 ps   hold     37.3 ps
  func typical clk      setup    173.8 ps   hold     16.9 ps
  func typical ring_clk setup   4630.2 ps   hold     23.0 ps
  func fast    clk      setup    253.0 ps   hold      5.6 ps
  func fast    ring_clk setup   4665.6 ps   hold     14.2 ps
  func slow    changed registers setup    211.9 ps   hold    103.8 ps
  func typical changed registers setup    490.8 ps   hold     69.0 ps
  func fast    changed registers setup    642.0 ps   hold     46.2 ps
  func slew violations 0, capacitance violations 0
  ECO check func: PASS

The ``figures`` lines are folded here. The ECO check's TT and FF setup
figures (173.8 and 253.0 ps) come from its own extraction and differ from
sign-off's (173.1 and 252.6 ps) by under 1 ps.

Open
----

- The bench run list covers neither the ``CUT_SLOTS`` nor the
  ``CUT_GRANTS`` wrap; only ``make eco-saturation`` does (55 to 68 s, over
  the bench's 40 s). The node field of ``ID`` is exercised only by the ring
  unit bench at node 37, since the system bench cannot set ``RING_NODE``.
- Every make that reaches the final database runs release 1.2's two ECO
  rounds again (about 2.5 min, no change to the database).
- The ECO's database is read back from DEF, since the routing session needs
  DEF, so its ``.odb`` is 156 MB against the release's 186 MB; sign-off
  found nothing missing.
- The router's own checker lists 31 to 32 violations with no ECO net in
  them (end of line on M2 along one row edge near y = 24.18 um). Sign-off's
  routing and DRC checks pass on both databases, and the ECO leaves them.
- From release 1.2: incremental routing of a repair round, hold at FF at
  +5.6 ps, oversized ``HB4xp67`` hold cells, correlation not measured again.
