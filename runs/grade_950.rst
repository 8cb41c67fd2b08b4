950 MHz grade
=============

The grade ``sched_950`` is release 1.3's function, pins, outline and macro
places closed at a core clock of 1.052 ns. Its build starts from the patched
RTL (``make GRADE=950``), and only the period and three flow steps differ from
release 1.3's flow (``grade/grade_950.mk``). This record gives the closure by
path group, from the first placement to the routed database.

Path groups
-----------

``scripts/path_groups.tcl`` times the worst path of each group at SS for
setup (or at FF for hold), and ``scripts/path_groups.py`` tabulates it with
the clock's launch and capture arrivals at the registers' clock pins
(derated), the reconvergence credit, and the shared branch that the credit
stands for (the credit over the 10% between the late and early derates).
The groups are each engine's free-mask registers to its entry registers, the
free-mask loop, engine 4 to the write-back station's output registers, the
demand macros to their capture registers, the lane inputs, and the output
registers to the schedule pins.

First placement
---------------

Run ``place_950`` is release 1.3's flow at 1.052 ns to placement (commit
``f643a03``'s scripts without the grade's steps, ideal clocks, placement
wires). Setup is +70.4 ps at SS and hold +9.4 ps at FF, with 8,260 SLVT
cells (14.3%), where synthesis put them across the whole block. The worst
paths of each group:

The worst setup slack of each group, at SS in ps, from the first placement
to the routed grade (``grt_950_3`` and ``grade_950`` are the grade's flow):

.. list-table::
   :header-rows: 1

   * - group
     - ``place_950``
     - ``grt_950_1``
     - ``route_950_1``
     - ``grt_950_3``
     - ``grade_950``
   * - engine 0 free mask to entry
     - +167.2
     - +86.8
     - +67.4
     - +156.1
     - +138.3
   * - engine 0 free-mask loop
     - +260.8
     - +244.1
     - +230.0
     - +313.2
     - +303.2
   * - engine 0 free mask to any register
     - +167.2
     - +34.6
     - +24.0
     - +93.3
     - +86.8
   * - engine 1 free mask to entry
     - +186.3
     - +106.1
     - +82.3
     - +146.3
     - +126.2
   * - engine 1 free-mask loop
     - +308.7
     - +261.2
     - +243.0
     - +304.2
     - +291.3
   * - engine 1 free mask to any register
     - +186.3
     - +106.1
     - +82.3
     - +111.6
     - +93.5
   * - engine 2 free mask to entry
     - +209.6
     - +129.6
     - +105.4
     - +175.8
     - +152.9
   * - engine 2 free-mask loop
     - +315.7
     - +276.2
     - +273.6
     - +324.1
     - +323.2
   * - engine 2 free mask to any register
     - +205.5
     - +105.4
     - +93.7
     - +166.4
     - +149.7
   * - engine 3 free mask to entry
     - +183.0
     - +106.1
     - +87.5
     - +179.8
     - +160.9
   * - engine 3 free-mask loop
     - +279.5
     - +227.1
     - +216.0
     - +309.8
     - +294.0
   * - engine 3 free mask to any register
     - +183.0
     - +106.1
     - +87.5
     - +121.2
     - +117.7
   * - engine 4 free mask to entry
     - +193.9
     - +112.4
     - +93.9
     - +173.4
     - +163.7
   * - engine 4 free-mask loop
     - +286.0
     - +243.5
     - +240.2
     - +301.7
     - +289.2
   * - engine 4 free mask to any register
     - +189.9
     - +90.1
     - +86.2
     - +109.5
     - +99.1
   * - write-back station
     - +159.7
     - +90.1
     - +86.2
     - +109.5
     - +99.1
   * - row read
     - +745.3
     - +693.2
     - +692.4
     - +693.2
     - +691.0
   * - lane inputs
     - +70.4
     - +25.1
     - +34.4
     - +29.8
     - +36.8
   * - schedule outputs
     - +338.8
     - +304.8
     - +314.6
     - +296.4
     - +308.2
   * - any
     - +70.4
     - +25.1
     - +24.0
     - +29.8
     - +36.8

With ideal clocks the engines keep 160 to 210 ps. On release 1.3's tree at
global route (run ``grt_950_1``) the launching free-mask registers arrive at
490 to 493 ps and the entry registers at 397 to 420 ps (derated), and the
shared branch ends at 110 ps, at the root, so the tree takes about 82 ps
from each engine's paths. The lane inputs, whose budget is absolute, lose
least to the tree but carry hold buffers, and they set the period from
global route on.

Attempts
--------

Each attempt was judged at global route before it was routed.

.. list-table::
   :header-rows: 1

   * - run
     - change from the one before
     - setup at SS, global route
     - hold at FF, global route
     - routed setup and hold
     - SLVT cells
   * - ``grt_950_1``, ``route_950_1``
     - release 1.3's flow at 1.052 ns
     - +25.1
     - +7.7
     - +24.0 and +5.2 (route check pass)
     - 8,459
   * - ``grt_950_2``, ``route_950_2``
     - entry and station trees within 20 ps of their launching registers,
       hold buffers sized down to 15 ps of hold
     - +45.1
     - -2.5
     - +54.1 and -12.7 after detailed routing
     - 8,447 at global route
   * - ``grt_950_3``
     - cell flavours by slack after placement (250 ps window)
     - +29.8
     - +13.4
     - see ``grade_950``
     - 1,513 after placement, 1,688 at global route

The first attempt closes: release 1.3's flow meets 1.052 ns with 24 ps to
spare, because synthesis already maps a fifth of the logic to SLVT and the
setup repair swaps more. Its SLVT cells are spread over the block, and its
hold buffers are almost all ``HB4xp67`` (5,564 of 5,596 at global route).

The second attempt sizes those buffers down. 5,513 of 5,594 took a smaller
cell, and setup rose by 41 ps at global route, all of it on the lane inputs,
whose paths carry the buffers. Its hold repair had already left -2.5 ps at FF
before the sizing (the global-route rounds stop after three), and detailed
routing took hold to -12.7 ps, which its first ECO round must repair with a
full reroute. Of the tree targets, only engine 0's eighth entry gate was more
than 20 ps early (26.9 ps), so one buffer was added. The other entry gates
and the station stand within 19 ps of their launching registers' mean
already, since the tree builder balances each gate against the core mean.

The third attempt moves the SLVT cells to where the period needs them. After
the first placement repair, 905 cells in the engines' pick and free-mask
cones went to SLVT and 9,880 cells to LVT, which left 1,513 SLVT cells
(2.6%). The engines' groups rose by 40 to 70 ps at global route against the
first attempt, and hold stayed at +13.4 ps at FF. The grade's flow is this
one.

Routed grade
------------

Run ``grade_950`` is ``make grade GRADE_THREADS=6`` in a clean clone:
commit ``a1d0178`` from synthesis to detailed routing (78 min), then commit
``1e5c942`` from the ECO stage on (12 min), since that commit changes the ECO
rounds' trigger and nothing before them. Detailed routing left +35.0 ps of
setup at SS and +4.3 ps of hold at FF with no slew or capacitance violation,
so both ECO rounds copied their input, and the routed timing check passed.
Sign-off (``signoff run --record``) gave SIGNOFF PASS with setup +34.4 ps
at SS (+134.6 ps at TT) and hold +4.3 ps at FF, +7.7 ps at TT and +11.0 ps at
SS, power 107.91 mW at TT and a static drop of 2.13% on VDD. A plain
``signoff run`` against the recorded figures then gave SIGNOFF PASS too
(29 passed, record 16 of 16), and so did ``signoff run --release``.

The engines' free-mask registers launch at 475.5 to 478.5 ps and their entry
registers capture at 392.7 to 402.5 ps (derated, at SS), and reconvergence
gives back 11.0 ps, so the shared branch ends at the root. The clock group
step found every entry gate within 20 ps of its engine's free-mask mean but
engine 0's eighth (26.9 ps early), which got one delay buffer, and the
write-back station's registers 0.7 ps from engine 4's row registers. The
engines now keep 126 to 164 ps on the pick path and 289 to 323 ps on the
free-mask loop, so the lane inputs set the period (``dem_valid[3]`` to
``g_lane[3].u_lane.spill[14]``).

The write-back group's worst setup path runs from engine 4's ``free[0]`` to
``u_wb_station.out_data[431]``, 816.7 ps in 15 stages with +99.1 ps, and its
worst hold path keeps +11.6 ps at FF. Neither has a hold cell on it, and no
hold cell drives a data pin of ``u_wb_station.out_data``. Of the 5,424 hold
buffers, 4,773 are ``HB1xp67``, 307 ``HB2xp67``, 271 ``HB3xp67`` and 73
``HB4xp67``.

Hold at FF, in ps, from the same tool on the routed wires:

.. list-table::
   :header-rows: 1

   * - group
     - ``grade_950``
     - ``route_950_1``
   * - engine 0 free mask to entry
     - +49.9
     - +48.4
   * - engine 0 free-mask loop
     - +15.2
     - +14.6
   * - engine 0 free mask to any register
     - +15.2
     - +14.6
   * - engine 1 free mask to entry
     - +53.5
     - +47.3
   * - engine 1 free-mask loop
     - +17.1
     - +16.7
   * - engine 1 free mask to any register
     - +15.4
     - +16.0
   * - engine 2 free mask to entry
     - +52.9
     - +51.6
   * - engine 2 free-mask loop
     - +15.8
     - +16.3
   * - engine 2 free mask to any register
     - +15.8
     - +16.3
   * - engine 3 free mask to entry
     - +55.2
     - +46.6
   * - engine 3 free-mask loop
     - +17.3
     - +16.5
   * - engine 3 free mask to any register
     - +16.6
     - +15.5
   * - engine 4 free mask to entry
     - +49.1
     - +44.0
   * - engine 4 free-mask loop
     - +16.1
     - +16.8
   * - engine 4 free mask to any register
     - +16.1
     - +15.3
   * - write-back station
     - +11.6
     - +13.6
   * - row read
     - +147.7
     - +149.4
   * - lane inputs
     - +9.5
     - +8.8
   * - schedule outputs
     - +36.0
     - +34.7
   * - any
     - +3.9
     - +5.2

The SLVT share is 2.8% of the cells (own SLVT check), most of them in the
engine cluster, as the picture below shows.

Picture
-------

.. image:: grade_950.png

The routed grade, as drawn by ``flow/scripts/picture.tcl``.

.. image:: grade_950_slvt.png

The same layout with the SLVT cells in red (``PICTURE_MARK=SLVT``).

Not done
--------

The shared branch of the engines' free-mask and entry registers stays at the
root of the tree (110 ps). Each entry gate is balanced under itself, and a
deeper common branch would need an engine root placed before the tree is
built, which was not tried, since the engines keep more than 100 ps at SS.
The second attempt's first ECO round repaired hold and rerouted every
signal net, which left setup at -1.3 ps and hold at +11.8 ps at FF. Its
second round read -0.9 ps of setup and stopped in its first repair, on the
resizer's error RSZ-0074 (no global route found to one of the two pins of
net ``_32179_``). That attempt was left there, and the ECO round was
changed to start only on a miss. The grade's own first build (commit
``a1d0178``) was stopped in its first ECO round, which had started on the
+4.3 ps of hold.
