Incremental routing in the ECO round
====================================

The ECO round repairs slew, setup and hold on the previous stage's extracted
wires, and legalizes only the new and resized cells. Until this change it then
dropped the wires of every signal net except the clock network and routed
them all again, so that the wires which sign-off timed were not those the
repairs were made on. This record gives a small case that shows what the
installed detailed router does with kept wires, the cause of the earlier
failures of incremental routing, one incremental round on ``full_5``'s
routed database, and two on ``rel_1_1``'s that also drop the wires over the
changed cells. The round still reroutes every signal net, because no
incremental round ended clean.

Small case
----------

The case in ``tests/cases/eco_small`` is a block of four 16-bit mixing lanes,
synthesized by ``synth.tcl`` (Yosys, ASAP7 RVT cells at TT) to 411 cells.
``build.tcl`` floorplans it at 50% utilization, builds M1 and M2 rails with
M5 straps, places it at a density of 0.65 and routes it with the project's
``libraries.tcl`` and ``routing.tcl`` (no violation left). ``probe.tcl``
resizes one ``AND2x2`` to ``AND2x6``, buffers register outputs with
``BUFx4``, legalizes with every unchanged cell locked, drops the wires of the
nets on changed cells and runs ``detailed_route``. It then compares the
routing of every other net in the DEF written before and after. You run it
from the repository with ``ECO_SMALL`` naming a scratch folder::

  ECO_SMALL=/tmp/eco_small yosys -q -c tests/cases/eco_small/synth.tcl
  ECO_SMALL=/tmp/eco_small openroad -exit tests/cases/eco_small/build.tcl
  ECO_SMALL=/tmp/eco_small BUFFERS=24 openroad -exit tests/cases/eco_small/probe.tcl

.. list-table::
   :header-rows: 1

   * - buffers
     - nets dropped
     - violations after the first pass
     - passes
     - violations at the end
     - other nets with changed wires
   * - 1
     - 5
     - 0
     - 1
     - 0
     - 0 of 426
   * - 24
     - 51
     - 20
     - 4
     - 0
     - 2 of 403 (``_128_`` and the clock net ``clk``)

The installed router keeps every existing wire and routes only the nets
without wires, as long as its first pass leaves no violation. That pass
treats the kept wires as fixed. From the second pass on, search and repair
rips up and reroutes any net near a violation, kept nets and clock nets
included. The router cannot be told to leave a kept net alone there, so a
round keeps the wires of every net except those it drops and those near a
first-pass violation.

Cause
-----

Run ``eco_incremental`` repeated the first ECO round of ``full_5`` on its
routed database and SPEF (``5_route``, read through links in a scratch build
folder) with 3 threads, the round's routing replaced by the incremental one
described under `Attempted fix`_. The repairs came out as in ``full_5``: 296
``HB4xp67`` hold buffers and 59 other buffers added, 19 cells resized (three
of them clock drivers), no cell moved, and 702 nets on changed cells.

The first route of the 702 nets left 1,667 violations after its first pass
and 88 after its second, and then stopped in the third::

  [INFO DRT-0199]   Number of violations = 1667.
  [INFO DRT-0199]   Number of violations = 88.
  [ERROR DRT-1231] Pin u_chain.g_engine\[3\].u_engine.row_demand\[84\]$_DFF_P_/SE does not have access point

The pin is on ``net7508``, a kept net, and its scan flop was neither moved
nor resized. The nearest changed cell is a hold buffer 1.9 um away. From its
second pass on, the router rips up every net near a violation, kept nets
included, and rebuilds the ripped net's pins inside the repair window. It
stops with DRT-1231 when none of a pin's access points lies in that window.
The access points are computed afresh in every run, after the new cells are
placed, so a kept wire may reach its pin at a place that is no longer one of
them. That is the likely reason why a pin that the repair did not touch
stops the route, but the router's code was not traced to prove it. Dropping
``net7508`` as well and routing again got past the stop, as the ``asap7``
section of ``signoff help closing`` describes. The earlier stop on
``full_4`` (``g_pair[3].u_pair.h2_word[42]$_DFF_P_/SE``) is of the same
kind.

The second route (703 nets) reached 76 violations in its fourth pass and
stayed there to its 64th, each pass from the fifth on taking under a second::

  [INFO DRT-0199]   Number of violations = 1772.
  [INFO DRT-0199]   Number of violations = 162.
  [INFO DRT-0199]   Number of violations = 142.
  [INFO DRT-0199]   Number of violations = 76.
  ...
  [INFO DRT-0195] Start 60th stubborn tiles iteration.
  [INFO DRT-0199]   Number of violations = 76.

This is the stall that the 2,097-net attempt on ``full_4`` met at 4,103
violations. Every one of the 76 involves a rerouted net, and they sit where
the new cells are:

.. list-table::
   :header-rows: 1

   * - distance to the nearest new or resized cell
     - violations
   * - on the cell
     - 35
   * - within 1 um
     - 15
   * - 1 to 5 um
     - 16
   * - farther
     - 10

.. list-table::
   :header-rows: 1

   * - other party
     - violations
   * - a kept signal net
     - 46
   * - none (the rerouted net alone, mostly V5 cut spacing)
     - 13
   * - a kept clock net
     - 9
   * - a ``VDD`` or ``VSS`` rail or via stack
     - 8

Of the 50 on or within 1 um of a changed cell, 29 are at ``HB4xp67`` hold
buffers. A third route, with the 59 signal nets that the report names
dropped as well, went from 376 to 104, 93 and again 76 violations, the same
places, and stalled there too. The suspicion that hold buffers land under
kept M1 and M2 wires fits these places, but the reason why the router's late
passes do no work on them was not found.

Attempted fix
-------------

The incremental round, tried outside ``flow/scripts/eco.tcl``, notes every
kept net's wire shape by shape, drops only the wires of the nets on changed cells, and routes. On DRT-1231 it
drops the named net and routes again. On a clean end with violations it
drops every net that the violation report names and routes again. It stops
with an error after six routes or when nothing is left to drop, and it counts
the kept nets whose wires the router changed.

Each route of the 60,000-cell block costs 9 to 10 minutes of pin access and
6 to 10 minutes for each of its first two passes at 3 threads, however few
nets are without wires. Three routes took 84 minutes and each ended at the
same 76 violations, so the round was stopped in its fourth route. The
installed router does not finish an ECO of this size on kept wires, and
``flow/scripts/eco.tcl`` is left as it was: it still drops every signal wire
except the clock network's and reroutes them.

Results
-------

Figures of the current round come from ``full_5``'s first ECO round
(``5_3_eco.log``, 8 threads), and those of the incremental round from the
log of ``eco_incremental`` (3 threads).

.. list-table::
   :header-rows: 1

   * - 
     - current round (``full_5``)
     - incremental round (``eco_incremental``)
   * - threads
     - 8
     - 3
   * - nets routed
     - 57,313
     - 702, 703 and 762 in three routes
   * - kept wires
     - 2,597 clock nets
     - 59,987 nets
   * - detailed routing
     - 16 min 25 s, one route
     - 84 min for three routes, stopped in the fourth
   * - whole round
     - 24 min
     - not finished
   * - violations at the end
     - 0
     - 76 after each of the second and third routes
   * - setup WNS at SS after extraction
     - -3.4 ps
     - not reached
   * - hold WNS at FF after extraction
     - +1.0 ps
     - not reached

Not checked
-----------

- No incremental round ended clean on the routed block, so its setup and
  hold after extraction were not measured, and the count of kept wires the
  router moved there was not taken.
- The fourth route of ``eco_incremental`` (of six allowed) was
  stopped by hand for lack of time.
- The way of holding wires through special nets in a session read from DEF
  was not tried, on the small case or on the block.
- The router's code was not traced, so the condition behind DRT-1231 on kept
  nets and the stall of its late passes is inferred from its log.
- The small case ran once for each buffer count. Its timing was not looked at.

Wires dropped over the changed cells
------------------------------------

Runs ``eco_incremental_2`` and ``eco_incremental_3`` repeated the second ECO
round of ``rel_1_1`` on its input (``5_2_eco`` and its SPEF, read through
links in a scratch build folder) with ``runs/eco_incremental_round.tcl`` at
4 threads. The script makes the repairs of ``flow/scripts/eco.tcl`` as it
stood for ``rel_1_1`` (commit ``546347a``), and they came out as there: 77
``HB4xp67`` hold buffers and 5 slew buffers added, three hold buffers of the
first round resized to ``BUFx4``, and three cells swapped to SLVT in place.
A Vt swap keeps every metal shape of the cell, so the nets of those three
keep their wires. That leaves 85 changed cells with 163 nets on them, where
``rel_1_1`` counted 170 nets on 88 cells.

The routing differs from the earlier attempt in two ways. It also drops the
wires of every kept signal net that has a wire, via or patch on M1 to M3
within 0.3 um of a changed cell's outline (M1 and M2 only in
``eco_incremental_3``), while the clock nets keep theirs. On DRT-1231 it
drops the named pin's net and routes again, and in ``eco_incremental_3`` it
also drops the kept signal nets over that pin's cell. A route that ends with
violations stops the round, after the script has sorted the violations by
place, kind and other party. ``eco_incremental_2`` ran an earlier state of
the script, which dropped only the pin's net on DRT-1231 and printed its
crossing count in other words. You run it from the repository with ``BUILD``
naming a scratch folder that holds the input database and SPEF::

  env BUILD=<scratch> ECO_INPUT=5_2_eco ECO_OUTPUT=5_3_eco_inc2 ECO_HALO=0.3 \
    openroad -no_init -no_splash -exit -threads 4 runs/eco_incremental_round.tcl
  env BUILD=<scratch> ECO_INPUT=5_2_eco ECO_OUTPUT=5_3_eco_inc3 ECO_HALO=0.3 ECO_TOP_LAYER=M2 \
    openroad -no_init -no_splash -exit -threads 4 runs/eco_incremental_round.tcl

In ``eco_incremental_2`` the router stopped twice on the scan enable of a flop
that no repair had touched, and then stalled in its third route::

  ECO: 1289 kept signal nets and 118 clock nets cross a footprint with a 0.3 um halo (15 s)
  ECO: 1452 nets to route, 59555 keep their wires
  [ERROR DRT-1231] Pin g_pair\[6\].u_pair.capture_a\[47\]$_DFF_P_/SE does not have access point
  ECO: route 1 took 730 s, violations by pass:
  [ERROR DRT-1231] Pin u_status_cdc.held_status\[9\]$_DFFE_PP_/SE does not have access point
  ECO: route 2 took 1332 s, violations by pass: 5849 2135
  ECO: route 3 took 1357 s, violations by pass: 5938 2222 2103 2035 2030 2030 2030 ...
  ECO: 32 of 59553 kept nets changed, 0 of them clock nets
  ECO: stalled at 2030 violations for the last 8 passes

The first stop came in the first pass, before any search and repair. Both
flops are ``SDFHx1`` cells 8.4 and 19.6 um from the nearest changed cell, and
their scan-enable nets (``net7633`` with 37 pins, ``net7455`` with 45) neither
touch nor cross a changed cell, so both were kept nets. The full reroute of
the same cells in ``rel_1_1`` met no such stop.

The 2,030 violations left are spread over 1,398 nets. Compared with the 76
of the earlier attempt:

.. list-table::
   :header-rows: 1

   * - distance to the nearest changed cell
     - ``eco_incremental`` (703 nets)
     - ``eco_incremental_2`` (1,454 nets)
   * - on the cell
     - 35
     - 5
   * - within 1 um
     - 15
     - 176
   * - 1 to 5 um
     - 16
     - 955
   * - farther
     - 10
     - 894

.. list-table::
   :header-rows: 1

   * - other party
     - ``eco_incremental_2``
   * - a kept signal net
     - 1,686
   * - none (rerouted nets alone)
     - 207
   * - a ``VDD`` or ``VSS`` rail or via stack
     - 79
   * - a kept clock net
     - 58

By kind, end-of-line keep-out on M2 (579) and shorts on M2 (497) and M3 (280)
lead, followed by end-of-line keep-out on M3 (147) and spacing on M3 (95).
Cut rules on V2 to V6 add 53.

Dropping the nets over the changed cells cleared the cells themselves. The
nets dropped with them include long ones, and rerouted among kept wires
they meet kept signal nets along their paths, far from the cells. From the fifth pass on, each pass took under a
second (``cpu time = 00:00:00``), so the router did no work on any of the
places it had left, and it moved only 32 kept nets. The installed router
thus routes the dropped nets in its first passes and then leaves every place
where a rerouted net meets a kept wire as it is, and more dropped nets only
make more of them.

``eco_incremental_3`` looked for crossings on M1 and M2 only, to drop fewer
and shorter nets: 873 kept signal nets crossed a changed cell there (and 87
clock nets, which were kept), so 1,036 nets were routed at first. It stopped
on the same two pins in the same passes as ``eco_incremental_2``. Each stop
dropped the pin's net and the kept signal nets over the flop::

  ECO: 873 kept signal nets and 87 clock nets cross a changed cell up to M2 with a 0.3 um halo (9 s)
  ECO: 1036 nets to route, 59971 keep their wires
  [ERROR DRT-1231] Pin g_pair\[6\].u_pair.capture_a\[47\]$_DFF_P_/SE does not have access point
  ECO: route 1 took 724 s, violations by pass:
  ECO: no access to g_pair\[6\].u_pair.capture_a\[47\]$_DFF_P_/SE on net7633, 13 more nets dropped
  [ERROR DRT-1231] Pin u_status_cdc.held_status\[9\]$_DFFE_PP_/SE does not have access point
  ECO: route 2 took 1267 s, violations by pass: 3971 1437
  ECO: no access to u_status_cdc.held_status\[9\]$_DFFE_PP_/SE on net7455, 18 more nets dropped
  ECO: route 3 took 1335 s, violations by pass: 4067 1510 1395 1328 1323 1323 1323 ...
  ECO: 17 of 59940 kept nets changed, 0 of them clock nets
  ECO: stalled at 1323 violations for the last 8 passes

It stalled at 1,323 violations on 898 nets from the fifth pass to the 64th,
with 6 of them on a changed cell, 158 within 1 um, 673 at 1 to 5 um and 486
farther. A kept signal net is the other party of 1,055, and end-of-line
keep-out and shorts on M2 (366 and 342) and shorts on M3 (182) lead again.
Fewer dropped nets gave fewer violations, roughly in proportion to the nets
routed, but of no different kind or place, so a third variant along the same
line was not run.

Results of the second round
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full reroute's figures come from ``rel_1_1``'s second ECO round
(``5_4_eco.log``, 8 threads). Its whole round is taken from the times of its
database and log.

.. list-table::
   :header-rows: 1

   * -
     - full reroute (``rel_1_1``)
     - ``eco_incremental_2``
     - ``eco_incremental_3``
   * - threads
     - 8
     - 4
     - 4
   * - nets routed
     - 58,080
     - 1,452, 1,453 and 1,454 in three routes
     - 1,036, 1,049 and 1,067 in three routes
   * - nets that keep their wires
     - 2,677 clock nets
     - 59,555
     - 59,971 at first
   * - DRT-1231 stops
     - none
     - 2
     - 2
   * - violations by pass
     - 18,951, 1,874, 1,112, 41, 4, 4, 0
     - 5,938, 2,222, 2,103, 2,035, then 2,030 to the 64th
     - 4,067, 1,510, 1,395, 1,328, then 1,323 to the 64th
   * - detailed routing
     - 17 min 32 s, one route
     - 57 min in three routes
     - 56 min in three routes
   * - whole round
     - about 25 min
     - 60 min, stopped
     - 59 min, stopped
   * - setup WNS at SS after extraction
     - +11.5 ps
     - not reached
     - not reached
   * - hold WNS at FF after extraction
     - +14.4 ps
     - not reached
     - not reached
   * - slew pins over the limit
     - 2
     - not reached
     - not reached
   * - kept nets with changed wires
     - every signal net rerouted
     - 32 of 59,553, no clock net (unfinished route)
     - 17 of 59,940, no clock net (unfinished route)

Still open
~~~~~~~~~~

- No kept-wire round ended clean on the block, so setup, hold and slew on
  its extracted wires were not measured, and the count of kept nets that the
  router moved comes from an unfinished route.
- The first round's input (``5_route``, about 750 changed nets) was not run.
- Legalizing new cells only onto sites whose M1 and M2 are free of kept
  wires was not tried, nor the way of holding wires through special nets in
  a session read from DEF.
- The router's code was not traced. Why it stops in its first pass on the
  pin of a kept net far from every change, and why its passes from the fifth
  on do no work, is read from its log only.
- A stall was left to run to the 64th pass rather than stopped, since each
  pass after it took under a second.
