Schedule engine interface
=========================

This page gives everything that is seen at the ports and registers of
``sched``, to the cycle where it matters. The function behind it is described
in the specification (*Schedule engine specification*).

Edges are counted on the clock of the port. A transfer or a sample "at edge
``e``" means the rising edge ``e`` of that clock.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - default
     - meaning
   * - ``ENGINES``
     - 5
     - number of matching engines (4 to 6 meet the schedule-time target)
   * - ``RING_NODE``
     - 0
     - node number of the ring node, 0 to 63, set by chip integration

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge of the outline
     - description
   * - ``clk``
     - in
     - 1
     -
     - left
     - core clock, 850 MHz, or 950 MHz in the faster grade
   * - ``rst_n``
     - in
     - 1
     - async
     - left
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - left
     - ring clock, 125 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - left
     - ring reset, active low
   * - ``dem_valid``
     - in
     - 4
     - ``clk``
     - top
     - lane ``i`` offers a report
   * - ``dem_data``
     - in
     - 128
     - ``clk``
     - top
     - report of lane ``i`` in ``dem_data[32*i +: 32]``
   * - ``dem_ready``
     - out
     - 4
     - ``clk``
     - top
     - lane ``i`` accepts a report
   * - ``sch_perm``
     - out
     - 448
     - ``clk``
     - notch, inner edges
     - permutation, entry ``i`` in ``sch_perm[7*i +: 7]``
   * - ``sch_slot``
     - out
     - 6
     - ``clk``
     - notch, inner edges
     - slot number of the permutation
   * - ``sch_valid``
     - out
     - 1
     - ``clk``
     - notch, inner edges
     - one-cycle strobe at each slot boundary
   * - ``epoch_pulse``
     - in
     - 1
     - ``clk``
     - left
     - epoch boundary from the switch timebase
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - left
     - ring byte in
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - left
     - ring byte in is valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - left
     - ring byte out
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - left
     - ring byte out is valid
   * - ``scan_en``
     - in
     - 1
     -
     - left
     - scan shift enable, 0 in function
   * - ``test_mode``
     - in
     - 1
     -
     - left
     - test mode, 0 in function
   * - ``scan_in``
     - in
     - 9
     -
     - left
     - chain inputs: 7 to 0 core, 8 ring
   * - ``scan_out``
     - out
     - 9
     -
     - left
     - chain outputs: 7 to 0 core, 8 ring

Timing budgets at the ports, against the mean clock arrival at the port
registers:

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``dem_*``
     - 640 ps input and output delay
   * - ``sch_*``
     - 470 ps output delay
   * - ``epoch_pulse``
     - 590 ps input delay
   * - ``ring_in_*``, ``ring_out_*``
     - 3.2 ns input and output delay on ``ring_clk``

Every input port drives one register or synchronizer, except the ignored bits
of each demand report (bits 23:22 and 31:30 of every lane), which are left
unconnected. Every output comes from
a register, gated only by ``test_mode`` for ``dem_ready``, ``sch_valid`` and
``ring_out_valid``. ``scan_out`` comes from the last flop of its chain.

Demand lanes
------------

Report format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:30
     - ignored
   * - 29:24
     - source ``s``
   * - 23:22
     - ignored
   * - 21:16
     - destination ``d``
   * - 15:0
     - queued slots, added to cell ``(s, d)`` as ``min(slots, 255)``

A report of 0 slots is accepted and changes nothing.

Handshake
~~~~~~~~~

A report transfers on lane ``i`` at an edge where ``dem_valid[i]`` and
``dem_ready[i]`` are both 1. ``dem_valid`` may rise and fall freely, and
``dem_data`` is sampled only with a transfer.

Each lane has a two-entry buffer. ``dem_ready[i]`` comes from a flop, gated by
the synchronized core reset, and is 1 in a cycle exactly when all of these
hold at the start of the cycle:

* lane ``i``'s buffer holds fewer than two reports,
* the core is ready, that is, out of reset with the clear sweep done,
* ``test_mode`` is 0.

Occupancy counts reports after the edge's transfer and grant, so a lane whose
buffer holds one report and that both receives and loses one at an edge stays
ready.

After ``rst_n`` falls, ``dem_ready`` is 0 from the second edge of ``clk``, at
which the synchronized reset asserts, so no report transfers at an edge that
resets the lanes. If ``rst_n`` falls within the setup and hold window of the
first edge, the synchronizer can take one edge more.

Crossbar grants
~~~~~~~~~~~~~~~

In every cycle each non-empty buffer requests the bank pair of its oldest
report, ``d[5:3]``. A report that transferred at edge ``e`` can be granted at
the earliest in the cycle that ends at edge ``e + 1``. For each bank pair
``b`` the crossbar grants the first requesting lane in the order ``ptr_b``,
``ptr_b + 1``, ... (modulo 4), removes that report from its buffer at the end
of the cycle, and sets ``ptr_b`` to the granted lane plus 1, modulo 4. Every
``ptr_b`` is 0 after reset. Lanes that request different bank pairs are all
granted in the same cycle.

The crossbar grants nothing while the core is not ready, and in the 64 cycles
of the fold hold-off of each schedule (specification, *Ingest hold-off*).

A report counts toward the set that accumulates when it is granted. Updates to
the same cell, from any lanes and at any distance, all take effect, and because
saturating addition of non-negative amounts commutes, the final value of a cell
does not depend on their order: it is ``min(255, sum of min(slots, 255))`` over
the reports since the cell was last cleared or scheduled.

Schedule output
---------------

Entry ``i`` of the permutation is ``sch_perm[7*i +: 7]`` = ``{valid,
output[5:0]}`` and says which output input ``i`` is connected to in the slot.
An invalid entry connects input ``i`` to nothing. No output appears twice among
the valid entries of one permutation.

``sch_valid`` is 1 for exactly one cycle per slot boundary, with ``sch_slot``
and ``sch_perm`` of that slot. There is no backpressure. Between strobes
``sch_perm`` and ``sch_slot`` hold their values.

The strobe for slot ``k`` of an epoch whose boundary was sampled at edge ``P``
(the edge that samples the first 1 of ``epoch_pulse``) is driven from edge
``P + 32 k + 4`` until edge ``P + 32 k + 5``. The latency from the slot
boundary to the pins is therefore 4 cycles, within the limit of 5. For a
free-running boundary the same holds with ``P`` taken as one edge before the
boundary edge.

In epoch ``n + 1`` the slots carry schedule ``n``. A slot carries an
all-invalid permutation (``sch_perm`` = 0) when it is reserved in schedule
``n``'s configuration, when schedule ``n`` had ``enable`` = 0, or when it was
not written before its boundary (the first epoch after reset, or a schedule cut
by an overrun). A permutation is never output twice.

Epoch pulse
-----------

``epoch_pulse`` is a level sampled at every edge of ``clk``. A pulse is a 0 to
1 change between two samples. Its length does not matter. The rules for
boundaries, holding, free-running, realignment, overruns and short epochs are
in the specification, *Epoch sequencer*. A pulse counts if its boundary edge
is at or after the edge at which ``dem_ready`` rises after the clear sweep.

Register ring
-------------

Bytes and frames
~~~~~~~~~~~~~~~~

``ring_in_data`` and ``ring_in_valid`` are sampled at every edge of
``ring_clk``. A cycle with ``ring_in_valid`` = 0 is idle. A byte sampled at
edge ``r`` is driven on ``ring_out_data`` and ``ring_out_valid`` from edge
``r + 8`` to ``r + 9``, whatever it is. The node never inserts or removes a
byte, except that after a ring reset it drops every byte until it has sampled
an idle cycle, so that it never emits part of a frame.

A frame is a run of exactly seven valid bytes with an idle cycle before and
after it.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - header: ``op[7:6]``, node ``[5:0]``
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first
   * - 6
     - status

``op`` is 0 for a read and 1 for a write. A run of valid bytes of any other
length is not a frame. It passes unchanged and changes nothing here. So does a
frame whose node is not ``RING_NODE``.

For a frame addressed to this node:

* A read takes a snapshot of the register at the edge that samples the address
  byte and replaces data bytes 2 to 5 with it. A read that is not taken
  replaces them with zeros.
* A write takes effect at the edge after the idle that ends the frame, and
  only then. The data bytes pass unchanged.
* The data bytes of a frame with ``op`` 2 or 3 pass unchanged.
* Status bit 0 (taken) and bit 1 (error) are replaced. Bits 7 to 2 pass
  unchanged.

.. list-table:: Status byte set by the addressed node
   :header-rows: 1

   * - case
     - taken
     - error
   * - read or write of a register that allows it
     - 1
     - 0
   * - read of a status register while the core is not ready
     - 0
     - 0
   * - unknown address, write to a read-only register, ``op`` of 2 or 3
     - 0
     - 1

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - read
     - ``0x5C4E0000 + 256 * revision + RING_NODE``, that is
       ``0x5C4E0000 + RING_NODE`` in revision 0 and ``0x5C4E0100 + RING_NODE``
       in revision 1 (see `Revisions`_)
     - block identifier and revision
   * - 0x01
     - ``CTRL``
     - read, write
     - 1
     - bit 0 ``enable`` (staged)
   * - 0x02
     - ``MASK_LO``
     - read, write
     - 0
     - reservation mask, slots 31 to 0 (staged)
   * - 0x03
     - ``MASK_HI``
     - read, write
     - 0
     - reservation mask, slots 63 to 32 (staged)
   * - 0x04
     - ``THRESH_LO``
     - read, write
     - 0
     - thresholds of passes 0 to 3, pass ``p`` in bits ``8p +: 8`` (staged)
   * - 0x05
     - ``THRESH_HI``
     - read, write
     - 0
     - thresholds of passes 4 to 7, pass ``p`` in bits ``8(p-4) +: 8`` (staged)
   * - 0x06
     - ``COMMIT``
     - read, write
     - 0
     - a write copies every staged register into the committed set in one
       ring cycle. A read returns the number of commits since the ring reset,
       modulo 2^32.
   * - 0x10
     - ``STATUS``
     - read, needs core
     - 0
     - bit 0 core ready
   * - 0x11
     - ``OVERRUNS``
     - read, needs core
     - 0
     - boundaries that came before the running schedule was complete
   * - 0x12
     - ``SHORT_EPOCHS``
     - read, needs core
     - 0
     - boundaries less than 2,048 cycles after the previous one
   * - 0x13
     - ``CUT_SLOTS``
     - read, needs core
     - 0
     - written slots that were never delivered
   * - 0x14
     - ``CUT_GRANTS``
     - read, needs core
     - 0
     - grants in those slots
   * - 0x15
     - ``EPOCHS``
     - read, needs core
     - 0
     - epoch boundaries taken since the core reset
   * - 0x16
     - ``SCHEDULE_CYCLES``
     - read, needs core
     - 0
     - length of the last schedule in ``clk`` cycles, from its start to its
       last write, or to the overrun boundary if it was cut before any row
       loaded

``EPOCHS`` and ``COMMIT`` are 32 bits wide, and the other counts 16 bits.
``CUT_SLOTS``, ``CUT_GRANTS``, ``EPOCHS`` and ``COMMIT`` wrap. Whether
``OVERRUNS`` and ``SHORT_EPOCHS`` wrap or saturate depends on the revision (see
`Revisions`_). Unused high bits read as 0. Status registers read the ring
domain's copy, which a handshake round refreshes about every 100 ns, so a
value can be up to two rounds old. The first value after a ring reset was
sampled before the reset. The core's reset clears that copy within
four ring cycles of the synchronized core reset asserting, that is within
40 ns of ``rst_n`` falling. Until the core is ready
again, reads of the status registers are not taken.

The committed set reaches the core within two handshake rounds of the commit,
and the core samples it at each epoch boundary. A schedule therefore uses
either the old committed set or the new one, never a mix. A boundary edge that
comes less than one ring period plus two ``clk`` periods after the ring edge
that takes the commit always uses the old set, since the bundled registers load
only when a round starts and the request passes a two-stage synchronizer.

Revisions
~~~~~~~~~

Two revisions of the block exist. Revision 1 (ECO 1) changes release 1.2
(revision 0) in metal only, and differs from it in the rows below alone. ECO 2
is a further metal-only change of revision 1's database, and reads the same
``ID``. In two cases only ECO 2's database behaves as this page describes: the
strobes of the epoch after a boundary that falls while a cut schedule drains
(all-invalid), and ``dem_ready`` at the edge at which the synchronized core
reset asserts (0). Bits 15:8 of ``ID`` hold the revision number, so ``ID``
tells revision 0 from revision 1, but not ECO 1's database from ECO 2's.

.. list-table::
   :header-rows: 1

   * - revision
     - ``ID``
     - ``OVERRUNS`` and ``SHORT_EPOCHS`` at 0xFFFF
   * - release 1.2 (revision 0)
     - ``0x5C4E0000 + RING_NODE``
     - wrap to 0 at the next count
   * - revision 1 (ECO 1)
     - ``0x5C4E0100 + RING_NODE``
     - hold at 0xFFFF (saturate)

In both revisions a core reset clears the two counts. Every other register
behaves the same in both.

Speed grades
~~~~~~~~~~~~

The block comes in two speed grades, with a core clock of 850 MHz or 950 MHz.
Both have revision 1's ports and pin positions and the same outline, and
``ID`` reads ``0x5C4E0100 + RING_NODE`` in either. The 950 MHz grade's
database predates ECO 2, so it behaves as ECO 1's database in the two cases
that ECO 2 mends. The port budgets are the same absolute
delays in both grades. Only the core clock's period differs, and with it the
timing views that come with each grade's database.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two or more lanes with reports for one bank pair
     - one lane is granted per cycle in rotating priority (above). The order
       changes no demand value.
   * - updates to the same word or the same cell at any distance, including
       back to back
     - all take effect, with saturation at 255
   * - an update in flight when the accumulating set changes
     - it goes to the set that accumulated when it was granted, and is written
       before the first row of that set is read
   * - a report while the core is in reset or sweeping
     - not accepted, since ``dem_ready`` is 0
   * - ring frames while the core is in reset
     - forwarded. Configuration writes are staged and taken. Status reads are
       not taken.
   * - ring frames while the ring domain is in reset
     - not forwarded (``ring_out_valid`` is 0)
   * - ``COMMIT`` near an epoch boundary
     - the boundary's schedule uses the old or the new committed set whole,
       depending on whether the copy reached the core before the boundary
       edge
   * - two writes to one staged register before a commit
     - the later one is committed
   * - a read and a write of one demand macro address at one edge
     - never issued. The read is suppressed and its word forwarded.
   * - an epoch pulse during a running schedule
     - an overrun (specification, *Overruns and short epochs*)

Test pins
---------

In ``func`` mode ``scan_en`` and ``test_mode`` must be 0. With ``test_mode``
at 1, ``dem_ready``, ``sch_valid`` and ``ring_out_valid`` are 0 and the resets
act straight from their pins. The ring node keeps forwarding and handling frames
on ``ring_out_data`` behind the gated valid. The exit sequence is in the specification,
*Modes and scan*.
