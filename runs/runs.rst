Run table
=========

Every run that decided something, newest last. Timing is at SS for setup and
at FF for hold unless a corner is named, in ps, with 5% on-chip variation, 10%
on the register-file macros and the specification's uncertainty. Placement
and clock-tree figures use estimated wires, the routed figures extracted ones.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - ``sizing``
     - ``a11630c``
     - synthesis, 3 to 6 engines
     -
     -
     -
     -
     -
     - 6,133 to 7,897
     - ``sizing.rst``
   * - ``place_e5``
     - ``a720790``
     - placement, ideal clocks
     - +71.7
     - 0
     - +10.1
     -
     -
     - 7,564 (14,537 with macros)
     - ``place_e5.rst``
   * - ``route_e5``
     - ``a720790`` with the stage scripts of ``ae8b975``
     - detailed route, timed without wires (see its record)
     - +97.5
     - 0
     - -37.1 (-28.1 at SS)
     - 0
     - 0
     - 9,879 (15,871 with macros)
     - ``route_e5.rst``

   * - ``power_route_e5``
     - as ``route_e5``
     - power and drop on the routed database
     -
     -
     -
     -
     -
     - 95.0 mW, 0.70% drop
     - ``power_route_e5.rst``
   * - ``eco_e5``
     - as ``route_e5``
     - ECO round, stopped
     -
     -
     -
     -
     -
     - segmentation fault in detailed route
     - this table

   * - ``place_ci``
     - ``78f8abc``
     - placement, ideal clocks, in a clean clone through ``.ci/run``
     - +119.2
     - 0
     - +9.2
     -
     -
     - 7,297 at synthesis, 50,505 cells
     - this table

   * - ``route_check``
     - ``9658544`` with the stage scripts of ``bc0e1f4``
     - detailed route, then a full sign-off run on it
     - -21.4
     - -535
     - -9.2 (scan shift)
     - 0
     - 0
     - 9,657 (15,837 with macros)
     - ``full_1.rst``
   * - ``full_1``
     - ``9658544`` with the stage scripts of ``12db2d3``
     - ECO round, GDS, views, full sign-off (FAIL: routing, drc, lvs)
     - +1.35
     - 0
     - +2.4
     - 0
     - 0 in detailed routing; 31,117 checker markers after the ECO's extraction
     - 9,659 (15,839 with macros)
     - ``full_1.rst``

   * - ``full_2``
     - ``9658544`` with the stage scripts of ``5f5506e``
     - ECO round written before extraction, GDS, views, full sign-off
       (routing, DRC and GDS trace clean; clocks and electrical open)
     - +1.35
     - 0
     - +2.4
     - 0
     - 0
     - 9,659 (15,839 with macros)
     - ``full_1.rst``

   * - ``full_2r``
     - ``9658544`` with the stage scripts of ``2331733``
     - ``make signoff`` from a clean checkout on a new machine, full sign-off
       (clocks and port skew open, data slew clean)
     - +3.8
     - 0
     - +4.2
     - 0
     - 0
     - 9,656
     - ``clock_tree.rst``
   * - ``full_3``
     - ``9658544`` with the stage scripts of ``6c93d1d``
     - clock tree with a fanout limit and upsized drivers, ``make signoff``
       (hold missed at FF after the ECO round)
     - +11.2
     - 0
     - -16.3
     - 0
     - 0
     - 9,753
     - ``clock_tree.rst``
   * - ``full_4``
     - ``9658544`` with the stage scripts of ``0810d26``
     - leaf buffers moved to their registers, ``make signoff`` (clocks pass;
       one hold endpoint and two data pins open)
     - +16.3
     - 0
     - -11.9
     - 0
     - 0
     - 9,792 (15,784 with macros)
     - ``clock_tree.rst``

   * - ``eco_test``
     - ECO round of ``d4c03dd`` on ``full_4``'s routed database, 4 threads
     - ECO round with incremental detailed routing, stopped (DRT-1231, then
       4,103 violations from the fourth pass to the tenth)
     -
     -
     -
     -
     - 4,103
     -
     - ``closure.rst``
   * - ``trial_ndr``
     - ``trial_5a`` with a double-spacing rule on the clock trunks
     - global route, stopped after the first repair round
     - -140.9
     - -8,371
     - -54.2
     - 0
     -
     -
     - ``closure.rst``
   * - ``trial_5a``
     - ``d4c03dd`` without the driver copies; placement at 8 threads, later
       stages at 6
     - detailed route, two ECO rounds (all signal nets rerouted), fill;
       ``signoff run --only slack,clocks,electrical`` (clock pin slew at TT
       open)
     - +15.6
     - 0
     - +11.6
     - 0
     - 0
     - 9,739 (15,731 with macros)
     - ``closure.rst``
   * - ``full_5s``
     - ``171c4cc``, clean clone
     - detailed route with copies of the slow clock drivers, stopped
     - -0.4 (flow)
     - -0.4 (flow)
     - -2.7 (flow)
     - 0
     - 0
     -
     - ``closure.rst``
   * - ``full_5``
     - ``ad2a2aa`` (ECO round ``0224c9a``, pending rows ``6c61076``), clean
       clone, placement kept from ``full_5s``
     - ``make signoff``: SIGNOFF PASS; own clock-tree and view checks open
     - +11.0
     - 0
     - +12.6
     - 0
     - 0
     - 9,731 (15,723 with macros)
     - ``closure.rst``
   * - ``rel1_rebuild``
     - ``253ceba`` (release 1.0), clean clone on another machine of this
       kind, ``make signoff THREADS=8``
     - ``make signoff``: SIGNOFF PASS with 29 checks, figures equal to
       ``full_5``; 241 min in all
     - +11.0
     - 0
     - +12.6
     - 0
     - 0
     - 9,542.6 of cells as sign-off counts them, 59,866 cells
     - this table
   * - ``t1`` to ``t4``
     - ``full_5``'s placement with the clock stage of commits ``2f4ddce``
       to ``10035c9``, 2 to 6 threads
     - clock tree, global route; ``t3`` through detailed route (4 threads)
     - -8.2 (``t3`` routed)
     -
     - +2.7 (``t3`` routed)
     - 0
     - 0
     -
     - ``release_1_1.rst``
   * - ``rel_1_1``
     - ``7b67cfd``, clean clone, empty build, ``make signoff THREADS=8``
     - ``make signoff``: SIGNOFF FAIL (two data pins over the slew limit,
       recorded wire length); own clock-tree and view checks failed on the
       spare flops
     - +11.5
     - 0
     - +14.4
     - 0
     - 0
     - 9,655.8 of cells, 60,824 cells
     - ``release_1_1.rst``
   * - ``rel_1_1b``, ``rel_1_1c``
     - copies of ``rel_1_1``'s build; the slew ECO stage of ``873fc36``,
       then a third ECO round of ``eco.tcl`` by hand
     - stopped: four shorts left by the slew ECO, RSZ-0074 in the third
       round
     -
     -
     -
     -
     - 4
     -
     - ``release_1_1.rst``
   * - ``correlation_rel_1_1``
     - ``scripts/correlation.tcl`` on ``rel_1_1``'s last database
     - global-route estimate against extracted wires: setup up to -25.1,
       slew up to +25.1% of the limit, capacitance +24.4% at p95
     -
     -
     -
     -
     -
     -
     - ``correlation_rel_1_1.rst``
   * - ``eco_incremental_2``, ``eco_incremental_3``
     - ``runs/eco_incremental_round.tcl`` on ``rel_1_1``'s second ECO input
     - stopped: DRT-1231 twice, then 2,030 and 1,323 violations from the
       fifth pass to the 64th
     -
     -
     -
     -
     - 2,030 and 1,323
     -
     - ``eco_incremental.rst``
   * - ``trial_1_2``
     - ``2dab4ff``, clean clone, ``rel_1_1``'s synthesis and global
       placement, ``make signoff THREADS=8``
     - ``signoff run``: every check passed but the two stale rows of
       ``signoff/pending``; own checks, view check and records passed
     - +5.6
     - 0
     - +5.6
     - 0
     - 0
     - 9,540.6 of cells, 59,588 cells
     - ``release_1_2.rst``
   * - ``rel_1_2``
     - ``df8817e``, clean clone, empty build, ``make signoff THREADS=8``
     - ``make signoff``: SIGNOFF PASS, and SIGNOFF PASS with ``--release``;
       own checks, view check and records passed
     - +5.6
     - 0
     - +5.6
     - 0
     - 0
     - 9,540.6 of cells, 59,588 cells
     - ``release_1_2.rst``
   * - ``eco_1_special``
     - ``3aff2ae``, working build, ECO 1 on ``rel_1_2``'s final database,
       other nets held as special wires
     - ``signoff run`` of ``signoff/eco_1.toml``: routing (27 corner
       spacing and end-of-line violations with held wires), DRC (3 of
       M3.S.6), frozen (V1 counted on M1) and record (no rows) failed; the
       rest passed
     - +5.6
     - 0
     - +5.6
     - 0
     - 27
     - 9,540.6 of cells, 47 spares used
     - ``eco_1.rst``
   * - ``eco_1_trial``
     - ``5b77c6e``, working build, ECO 1 on ``rel_1_2``'s final database,
       other nets held as obstructions, ``make eco-1 THREADS=10``
     - ECO stage in 3 routes, 111 nets changed; ``signoff run --record``
       (routing, DRC, frozen, slack, power and the other figure checks
       passed) and the full ``signoff run`` of ``signoff/eco_1.toml``
     - +5.6
     - 0
     - +5.6
     - 0
     - 0
     - 9,540.6 of cells, 47 spares used
     - ``eco_1.rst``
   * - ``trial_1_3``
     - ``bb76c36``, clean clone, empty build, ``make signoff THREADS=8``
     - release 1.2 rebuilt with a final DEF identical to ``rel_1_2``'s;
       SIGNOFF PASS for ``sched`` (29 passed) and for ``eco_1`` (30
       passed); ECO stage in 3 routes, 111 nets; own checks, view checks,
       records and saturation tests passed; stopped during the ECO's last
       timing report
     - +5.6
     - 0
     - +5.6
     - 0
     - 0
     - 9,540.6 of cells, 47 spares used
     - ``eco_1.rst``
   * - ``rel_1_3``
     - ``d4eeed8`` (release 1.3), clean clone, empty build, ``make signoff
       THREADS=8``, then ``signoff run --release`` on both configurations
     - release 1.2 rebuilt with a final DEF identical to ``rel_1_2``'s, and
       the ECO's final DEF identical to ``eco_1_trial``'s; SIGNOFF PASS for
       ``sched`` (29 passed) and ``eco_1`` (30 passed), and with
       ``--release`` SIGNOFF PASS for both; own checks, view checks, records and
       saturation tests passed; 111.7 min
     - +5.6
     - 0
     - +5.6
     - 0
     - 0
     - 9,540.6 of cells, 47 spares used
     - ``release_1_3.rst``
   * - ``place_950``
     - ``f643a03``'s scripts before the grade's steps, ``make GRADE=950
       place``, 8 threads
     - placement of the 950 MHz grade with release 1.3's settings, ideal
       clocks
     - +70.4
     - 0
     - +9.4
     -
     -
     - 8,492
     - ``grade_950.rst``
   * - ``grt_950_1``
     - as ``place_950``
     - clock tree and global route with release 1.3's settings
     - +25.1
     - 0
     - +7.7
     - 0
     -
     - 9,789
     - ``grade_950.rst``
   * - ``route_950_1``
     - as ``place_950``, stage scripts run by hand on ``grt_950_1``'s
       database, 8 threads
     - detailed route, both ECO rounds (nothing to repair) and the routed
       timing check (pass)
     - +24.0
     - 0
     - +5.2
     - 0
     - 0
     -
     - ``grade_950.rst``
   * - ``grt_950_2``
     - ``f643a03``'s scripts with ``GROUP_SKEW_PS=20`` and
       ``HOLD_SIZING_MARGIN_PS=15``, 4 threads from the clock tree
     - global route with the tree targets and the hold buffers sized down
     - +45.1
     - 0
     - -2.5
     - 0
     -
     - 9,561
     - ``grade_950.rst``
   * - ``route_950_2``
     - as ``grt_950_2``, 6 threads
     - detailed route (figures here); the first ECO round's hold repair and
       reroute left -1.3 and +11.8, and the second stopped on RSZ-0074
     - +54.1
     - 0
     - -12.7
     - 0
     -
     -
     - ``grade_950.rst``
   * - ``grt_950_3``
     - ``f643a03`` with the grade's three steps on the command line, 4
       threads
     - flavours by slack after placement, then as ``grt_950_2``
     - +29.8
     - 0
     - +13.4
     - 0
     -
     - 9,552
     - ``grade_950.rst``
   * - ``grade_950``
     - ``a1d0178`` to detailed routing, ``1e5c942`` from the ECO stage on,
       clean clone, empty grade folder, ``make grade GRADE_THREADS=6``
     - the 950 MHz grade to GDS and views; both ECO rounds copied, routed
       timing check passed; ``signoff run --record`` SIGNOFF PASS (28
       passed), then ``signoff run`` SIGNOFF PASS (29 passed, record 16 of
       16) and ``signoff run --release`` SIGNOFF PASS; own checks, view
       check and abstract comparison passed
     - +34.4
     - 0
     - +4.3
     - 0
     - 0
     - 9,364.1 of cells
     - ``grade_950.rst``
   * - ``rebuild_1_4``
     - ``d94580a``, clean clone, empty build, ``make finish`` then ``make
       eco-1``, 8 threads
     - release 1.2 to its final database (59 min) and ECO 1 on it; both final
       DEFs byte-identical to ``rel_1_3``'s; stopped in the ECO's timing
       check, after the comparison
     - +5.6
     - 0
     - +5.6
     - 0
     - 0
     -
     - this table
   * - ``rebuild_eco_2``
     - ``af51013``, clean clone, empty build, ``make eco-1 THREADS=8``
     - release 1.2 and ECO 1 to their final databases on a new machine; ECO
       1's timing check gave ``rel_1_3``'s figures (setup +5.6, hold +5.6 at
       FF, +16.9 at TT, +29.0 at SS); no earlier DEF was left to compare with
     - +5.6
     - 0
     - +5.6
     - 0
     - 0
     - 9,540.6 of cells, 47 spares used
     - this table
   * - ``eco_2_tree``
     - working tree before ``c4798ce``, ``eco/eco_2.sh`` on
       ``rebuild_eco_2``'s ECO 1 database, 8 threads
     - ECO 2 with the lanes' reset from the reset tree's nearest net; 2
       routes, 32 nets touched; WNS from the stage's report on the flow's
       constraints, -228.5 at ``dem_ready[3]`` on the sign-off constraints
     - -301.6
     - -993.4
     - +5.6
     - 0
     - 0
     - 14 spares used
     - ``eco_2.rst``
   * - ``eco_2_buffers``
     - as ``eco_2_tree``, the reset on five spare buffers from the
       synchronizer
     - 2 routes, 40 nets touched; WNS from the stage's report, -16.2 at
       ``dem_ready[3]`` on the sign-off constraints
     - -24.0
     - -56.0
     - +5.6
     - 0
     - 0
     - 19 spares used
     - ``eco_2.rst``
   * - ``eco_2_trial``
     - as ``eco_2_tree``, the reset on eight spare inverters, the first beside
       the synchronizer
     - 3 routes, 47 nets touched and 2 released; changed paths +15.8 at SS
     - +5.6
     - 0
     - +5.6
     - 0
     - 0
     - 22 spares used
     - ``eco_2.rst``
   * - ``eco_2``
     - ``c4798ce``'s scripts, working build, ``make eco-2 eco-2-views
       THREADS=8``, then ``signoff run signoff/eco_2.toml --record`` and
       ``make signoff-eco-2-checks``
     - final DEF byte-identical to ``eco_2_trial``'s; SIGNOFF PASS (29
       passed); own checks, view check, ECO tests and bad cases passed
     - +5.6
     - 0
     - +5.6
     - 0
     - 0
     - 9,540.6 of cells, 22 more spares used
     - ``eco_2.rst``
   * - ``close_eco_2``
     - ``7dfbaa9``, clean clone, empty build, ``make signoff THREADS=8``, then
       ``signoff run signoff/eco_2.toml --release -j 4`` from the checkout
     - release 1.2, ECO 1 and ECO 2 rebuilt, ECO 2's final DEF identical to
       ``eco_2``'s; SIGNOFF PASS for ``sched`` (28 passed), ``eco_1`` and
       ``eco_2`` (29 passed each), ``lock`` not applicable in the clone;
       ``--release`` on ``eco_2``: SIGNOFF PASS; own checks, view checks,
       ECO tests and bad cases passed; 295 min
     - +5.6
     - 0
     - +5.6
     - 0
     - 0
     - 9,540.6 of cells, 22 more spares used
     - ``eco_2.rst``

The ``route_e5`` run's RTL predates commit ``9658544``, which moved the pass
threshold select out of the first engine's cycle. Runs ``route_check``,
``full_1``, ``full_2``, ``full_2r``, ``full_3``, ``full_4`` and every later run
use the frozen RTL of that commit.

Run ``rel1_rebuild`` ran on another machine of the same kind, and its log is
not in the project. Its stages took 15 min to placement, 12 for the clock
trees, 15 for global routing, 43 for detailed routing, 46 and 45 for the two
ECO rounds, 15 for fill and views, 29 for ``signoff run`` and 21 for the own
checks and records. It gave the figures of ``full_5`` to the last digit
(setup +11.045 ps at SS, hold +12.645 ps at FF, 96.856 mW, the first ECO
round's -3.4 ps and +1.0 ps, skew 82.3 ps and the worst tree pin at
102.2 ps at SS, the view check's +26.1 ps), so a build repeats across
machines of this kind at a fixed thread count. The same build shows that pin
at 100.8 ps at FF, so on those nets the wire, not the driver, sets the slew.
