First power and drop figures
============================

Run ``power_route_e5``: ``signoff run signoff/sched.toml -D
odb=build/sched/5_route.odb --only power,ir`` on the routed database of run
``route_e5``, before its ECO round. The same command on the placed database
stopped with "extraction found no routed net", so the routed database is the
earliest that these checks can read.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - total power, workload run at TT
     - 95.0 mW
   * - macros (Liberty at the workload's activity plus 44 mW)
     - 79.1 mW
   * - internal, switching, leakage
     - 43.0, 4.8, 3.2 mW
   * - clock
     - 8.0 mW
   * - annotated pins
     - 100% of 218,215
   * - drop on VDD
     - 0.70% (4.88 mV) at bank pair 3, set B
   * - drop on VSS
     - 0.67% (4.66 mV) at bank pair 4, set B

The sign-off tool fed each rail over the block's 33 pin shapes on M9, as it
does when no feed points are given, so the figure is the drop inside the block
from ideal M9 straps. The specification's bump model (one 16 um pad every 50 um
on each rail) was not applied in this run, and it will read higher. Since the
macros rest on their Liberty and the specification's added figure, both numbers
are estimates.

The worst drop sits on the stacked demand macros of the west columns, as the
design review expected, and the gated macro clocks keep the macro power at
79 mW against the 157 mW that free-running clocks would draw.
