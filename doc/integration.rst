Integration notes
=================

``sched`` is delivered as a flat ASAP7 hard macro with an L-shaped outline.
The lower-right notch belongs to the crossbar configuration block, which must
abut the notch's two inner edges, where the schedule pins are placed. This page
lists what you need to place, connect and time the block at the chip level.
Port behaviour is in the interface description (*Schedule engine interface*).

Views
-----

``make views`` builds the hand-off views from the routed database into
``build/views``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``sched.gds``
     - the 24 register-file macros have no layout in the kit and stand as
       empty cells
   * - abstract
     - ``sched.lef``
     - L-shaped outline, pins, obstructions on M1 to M7, power pins on M9
   * - timing model
     - ``sched_slow.lib``, ``sched_fast.lib``
     - one corner per session, written from an SDC without a driving cell on
       the clocks
   * - netlist
     - ``sched.v``
     - final netlist with scan chains
   * - parasitics
     - ``sched_slow.spef``, ``sched_fast.spef``
     - extracted from the routed database
   * - constraints
     - ``sched_func.sdc``, ``sched_shift.sdc``
     - the block's own constraints by mode

Parameters
----------

Set ``RING_NODE`` (0 to 63) to the block's node number on the register ring
before synthesis. ``ENGINES`` stays at 5, which the outline and the schedule
time are sized for.

Clocks and resets
-----------------

``clk`` (850 MHz) and ``ring_clk`` (125 MHz) enter on the left edge and are
asynchronous to each other. The block's timing assumes propagated clocks from
its own pins, with 35 ps of setup and 8 ps of hold uncertainty. In scan shift
both clocks run at 10 ns.

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and synchronized
inside. Hold ``rst_n`` low for at least 32 ``clk`` cycles and ``ring_rst_n``
for at least 8 ``ring_clk`` cycles, with the clocks running. Either can be
reset alone.

Port budgets
------------

The block's constraints leave the following time outside the block, counted
from the mean clock arrival at the block's port registers. The neighbour's
paths must fit in them.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - outside budget
   * - ``dem_valid``, ``dem_data``, ``dem_ready``
     - top
     - 640 ps in and out
   * - ``sch_perm``, ``sch_slot``, ``sch_valid``
     - notch, inner edges
     - 470 ps out
   * - ``epoch_pulse``
     - left
     - 590 ps in
   * - ``ring_in_*``, ``ring_out_*``
     - left
     - 3.2 ns in and out on ``ring_clk``

Every port was timed with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.

Power
-----

Supply pins are on the M9 straps of the block's mesh. The power analysis feeds
each rail at a 50 um flip-chip bump pitch, and the static drop inside the block
is held within 3% of the supply on each rail. The drop of the chip's own grid
adds to it, so the chip must budget its share of the rail drop with the block's
figure in mind.

Test
----

``scan_en``, ``test_mode``, ``scan_in[8:0]`` and ``scan_out[8:0]`` are on the
left edge. Chains 0 to 7 hold the core domain and chain 8 the ring domain.
Tie ``scan_en`` and ``test_mode`` low in function. The exit sequence from test
is in the specification, *Modes and scan*.
