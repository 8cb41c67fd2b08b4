First routed block
==================

Run ``route_e5``: ``make route THREADS=8`` on the five-engine design of commit
``a720790`` (RTL and placement), with the clock-tree, routing and ECO stage
scripts as committed in ``ae8b975``.

.. image:: route_e5.png
   :width: 600

Clock tree
----------

The tree was built at SS with an M5 wire model and BUFx12 and BUFx8 buffers.
Every macro clock pin hangs on its own clock gate. With the ICGx1 cells of the
RTL those pins had up to 324 ps of slew, also over the gate's own 320 ps limit,
so the flow upsizes every gate to ICGx5 before the tree is built.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion
     - skew
     - port registers from the mean
   * - ``clk``
     - SS
     - 373.7 to 491.4 ps
     - 117.7 ps
     - 55.4 ps (window 58.8 ps)
   * - ``clk``
     - FF
     - 223.0 to 292.0 ps
     - 69.0 ps
     - 32.9 ps
   * - ``ring_clk``
     - SS
     - 154.4 to 162.7 ps
     - 8.3 ps
     - 4.3 ps

The worst clock-pin slew at SS was 76.3 ps, at a macro ``rclk``. The 60 ps
limit applies at the typical corner, which was not measured. The skew comes
from the tree builder balancing gated branches in steps of 15 to 25 ps. One
worst hold path at FF had six such delay buffers on its capture side.

Routing
-------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (SS)
     - setup TNS
     - hold WNS (FF)
     - hold TNS (FF)
     - overflow
     - DRC
   * - after the tree and repair
     - -0.2
     - -0.2
     - +4.6
     - 0
     -
     -
   * - global route
     - -217.6
     - -2,600
     - -43.5
     - -3,952
     - 0
     -
   * - global route, repaired
     - -81.0
     - -552
     - -34.6
     - -1,041
     - 0
     -
   * - detailed route, extracted (see the correction below)
     - +97.5
     - 0
     - -37.1
     - -3,713
     -
     - 0

Global routing needed 12 extra iterations to reach zero overflow, at 23.8%
usage. The worst setup paths at global route ran into macro ``wdata_in`` pins
through two HB4xp67 hold cells of about 140 ps each. Detailed routing went from
18,028 violations in the first iteration to 0 in about 55 minutes on 8 threads,
with 499,368 um of signal wire on M2 to M7 and none on M1, M8 or M9.

Correction: the detailed-route figures above are not extracted timing. The
stage extracted the wires into the database but never read them into timing,
so these slacks were computed with no wire at all. The stage scripts now write
the extraction to a SPEF and read it back at both corners (commit ``bc0e1f4``).
Read with the extracted wires later, the same database had 136.6 ps of clock
skew at SS, port registers 72.1 ps from the mean (window 58.8 ps), and 218.6 ps
of slew at ``g_pair[3].u_pair.u_ram_b.u_macro/rclk``, whose clock gate stood
24 um from the pin and was routed over 92 um of wire. The global-route figures
stand, since they were timed on the router's wires.

The ECO round on the routed database stopped (see the run table). Its result,
the finished GDS and the sign-off run are not part of this record.
