Schedule engine specification
=============================

The schedule engine ``sched`` is the collective-traffic scheduler of a 64-port
scale-up switch. Every epoch of 2,048 core cycles it turns a 64 x 64 matrix of
bulk collective demand (all-to-all and all-reduce traffic) into 64 crossbar
permutations, one for each 32-cycle slot of the following epoch. Slots that
software reserves stay free for latency-sensitive requests.

The block is a flat ASAP7 hard macro with one core clock ``clk`` at 850 MHz,
one register-ring clock ``ring_clk`` at 125 MHz, 16 demand macros
(``fakeregfile_64x64``), 8 schedule-store macros (``fakeregfile_128x64``) and
about 50,000 standard cells. It sits on an L-shaped outline whose lower-right
notch holds the crossbar configuration block.

Port and register behaviour that you need to verify the block is given in the
interface description (*Schedule engine interface*). This document gives the
function, the micro-architecture, clocking, resets, modes and the physical
plan.

Normal operation
----------------

Demand reports arrive on four valid/ready lanes. Each report names a source
``s``, a destination ``d`` and a number of queued slots. The report adds
``min(slots, 255)`` to cell ``(s, d)`` of the accumulating demand matrix,
saturating at 255. A cell counts slots of demand, so a grant of one slot
removes one unit.

Two demand matrices are kept, set A and set B. While one set accumulates
reports, the other is scheduled. The roles swap at the start of each schedule,
which in normal operation is the epoch boundary.

A schedule runs the scheduled matrix through a chain of ``ENGINES`` matching
engines. Engine ``k`` of pass ``p`` builds slot ``t = p * ENGINES + k``. A
pass streams the 64 rows (one per source) through the chain, one row per
cycle, and each engine grants each row at most one output. After the pass the
rows, with their granted cells decremented, are written back. The schedule
needs ``P = ceil(64 / ENGINES)`` passes.

The grants form the permutations of the schedule store. Schedule ``n`` is
built during epoch ``n`` and is output during epoch ``n + 1``, one permutation
at every slot boundary.

Demand that a schedule leaves unserved is not lost. During the last pass the
rows are added into the accumulating set instead of being written back, and
the scheduled set is cleared. Every cell therefore equals its reports minus its
delivered and cut-off grants (see `Overruns and short epochs`_), saturated at
255.

Matching rule
~~~~~~~~~~~~~

For pass ``p`` the threshold is ``thr_p = max(threshold[min(p, 7)], 1)``,
taken from the eight 8-bit pass thresholds of the schedule's configuration.
For slot ``t`` and each row ``s`` in order 0 to 63, the engine of slot ``t``:

1. marks output ``d`` eligible when ``d`` has not been granted to an earlier
   row in slot ``t`` and ``demand[s][d] >= thr_p``,
2. grants the first eligible output in the order ``(s + t) mod 64``,
   ``(s + t + 1) mod 64``, and so on, wrapping around,
3. removes the granted output from the free outputs of slot ``t``,
4. decrements ``demand[s][d]`` of the granted cell and passes the row on.

A row with no eligible output gets no grant in that slot. Engines later in the
chain see the decremented row. Because the threshold is at least 1, an empty
cell is never granted.

A slot is handled in one of three ways.

.. list-table::
   :header-rows: 1

   * - slot
     - grants
     - store write
   * - ``t < 64``, not reserved, enable 1
     - by the matching rule
     - the permutation, then the slot's written bit is set
   * - ``t < 64``, reserved or enable 0
     - none, rows pass unchanged
     - an all-invalid permutation, then the written bit is set
   * - ``t >= 64`` (last pass when ``ENGINES`` does not divide 64)
     - none, rows pass unchanged
     - none

With uniform demand of at least ``P`` in every cell and no reservations, the
result is the rotation ``s -> (s + t) mod 64`` in every slot.

Configuration of a schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A schedule uses one configuration from its start to its end: ``enable``, the
64-bit reservation mask (bit ``t`` reserves slot ``t``) and the eight pass
thresholds. The core keeps the latest copy that has crossed from the ring
domain. At each epoch boundary that copy is sampled, and the schedule that the
boundary starts (at once, or after an overrun drain) uses the sampled copy.
A change that is committed on the ring therefore shapes the first schedule
whose boundary comes after the copy has reached the core, and never part of a
schedule.

``enable`` = 0 makes every slot of the schedule behave as reserved. Ingest,
the residue fold and the output of permutations go on as usual, so demand keeps
accumulating and no grant is made.

Epoch sequencer
---------------

An 11-bit slot counter divides the epoch. Its value ``c`` after an edge is the
cycle number within the epoch. The cycle with ``c mod 32 = 0`` is the boundary
of slot ``c / 32``.

Boundaries
~~~~~~~~~~

``epoch_pulse`` is sampled by a port register. A pulse is a rising edge of the
sampled value, so a pulse held for several cycles counts once. In the
following, edge ``P`` is the clock edge that samples the first 1 of a pulse,
and ``B = P + 1`` is the boundary edge, at which the counter becomes 0.

After reset the sequencer does nothing until the clear sweep has ended and
the first pulse arrives. That pulse starts epoch 0. From then on:

* The counter counts from 0 to 2,047 and holds at 2,047. While it holds, no slot
  boundary occurs.
* A pulse while the counter counts or holds is an epoch boundary. A pulse
  whose boundary edge comes less than 2,048 cycles after the previous boundary
  edge ends a short epoch.
* If the counter has held for 16 cycles with no pulse, the sequencer takes a
  free-running boundary (2,064 cycles after the previous boundary or
  realignment) and enters free-running mode. In free-running mode the counter
  wraps from 2,047 to 0, and each wrap is a boundary. A pulse sampled at the
  edge before the free-running boundary is an ordinary boundary, and the
  sequencer stays in pulse mode.
* In free-running mode, a pulse sampled in the 16 cycles that start with a
  free-running boundary edge (``B_f <= P <= B_f + 15``) realigns the counter:
  it becomes 0 at ``P + 1``, no epoch boundary is taken and slot 0 is not
  output again. The sequencer returns to pulse mode.
* In free-running mode, any other pulse is an ordinary boundary and returns the
  sequencer to pulse mode.

Epoch pulses are ignored while the core is in reset or sweeping.

At each boundary the store's reader half toggles, the configuration copy is
sampled, and a schedule start is requested.

Schedule start and timing
~~~~~~~~~~~~~~~~~~~~~~~~~

If no schedule is running at the boundary, the schedule starts at the
boundary edge, so the start edge ``S`` equals ``B``. At ``S``:

* the accumulating set toggles. Ingest updates granted in cycles that end at
  edges up to and including ``S`` go to the old set, later ones to the new
  set,
* the schedule's writer half becomes the half that the reader is not using,
  and that half's written bits are cleared,
* the sampled configuration becomes the schedule's configuration.

Relative to ``S`` the schedule runs as follows. ``E`` is ``ENGINES``.

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - row address register loads row ``s`` of pass ``p``
     - ``a = S + 4 + 64 p + s``
   * - demand macros read the row
     - ``a + 1``
   * - capture registers beside the macros
     - ``a + 2``
   * - transport station, after the set multiplexer
     - ``a + 3``
   * - row register of engine ``k``
     - ``a + 4 + k``
   * - write-back station
     - ``a + 4 + E``
   * - write-back into the scheduled set (passes before the last)
     - ``a + 5 + E``
   * - last pass: fold update enters the read-modify-write pipelines
     - ``a + 5 + E``
   * - last pass: fold write into the accumulating set
     - ``a + 8 + E``

The row address to the first engine takes 4 cycles for all 16 banks. The
limit is 5. The schedule is complete at the fold write of row 63 of the last
pass, ``64 P + 11 + E`` cycles after ``S``. This is the schedule length that
status reports.

.. list-table:: Schedule length
   :header-rows: 1

   * - ``ENGINES``
     - passes
     - cycles
   * - 3
     - 22
     - 1,422
   * - 4
     - 16
     - 1,039
   * - 5
     - 13
     - 848
   * - 6
     - 11
     - 721

The target is at most 1,400 cycles, so ``ENGINES`` must be 4 or more. The
block is built with 5 engines, the count whose first synthesis came nearest to
the planned 50,000 cells (51,077), so a schedule takes 848 cycles.

A row is written back ``E + 5`` cycles after its address is loaded, long before
the next pass reads it 64 cycles after the first read.

Ingest hold-off
~~~~~~~~~~~~~~~

The fold shares the read-modify-write pipelines with ingest. The crossbar
makes no grant in the 64 cycles that end at the edges
``S + 64 P - 55 + E`` to ``S + 64 P + 8 + E``, which are the edges at which
the fold rows enter the pipelines. Lanes keep accepting reports into their
buffers until these are full.

Overruns and short epochs
~~~~~~~~~~~~~~~~~~~~~~~~~

A boundary that comes before the running schedule is complete is an overrun.
A schedule, cut or not, is complete at its last write, so a boundary at that
edge is no overrun and starts the next schedule at once. At an overrun the
overrun count is incremented, and the running schedule is cut:

* The pass in progress, which is the last pass whose row 0 was loaded into the
  row address register at or before the boundary edge, runs to its end, and
  every row in flight is written back. If no row has been loaded yet, no pass
  runs.
* No later pass starts. If the cut pass is not the last pass, no fold takes
  place, and the unserved demand stays in the scheduled set.
* The next schedule starts at the edge after the last write of the cut
  schedule, with the configuration sampled at the last boundary before that
  start. If no row
  had been loaded, it starts at the overrun boundary itself. At that
  start the accumulating set toggles as usual, so the set that still holds the
  unserved demand becomes the accumulating set, and no demand is lost.
* Ingest is not stalled during the drain.

A short epoch is counted at every boundary that comes less than 2,048 cycles
after the previous one.

Pulses can come as often as every second edge. In a run of such pulses, once
a boundary has started a schedule, every later boundary comes before row 0 of
it has loaded, so it is an overrun and a short epoch, and it starts the next
schedule at once. Boundaries that fall in an earlier drain only request the
next start.

The store delivers each written slot at most once, at the boundary of that slot
in the first epoch that reads its half after its schedule started (see
`Schedule store`_). A slot whose last group is written after its boundary has
passed, or whose boundary is never reached because the epoch was short, is cut
off. Its grants were taken from
demand and are never delivered. The number of such slots and of their grants
is added to the cut-off counts when the half is next handed to a writer. This
is the only demand that the block loses, apart from saturation at 255.

Written bits are cleared when a slot is delivered and when the half is handed to
a writer. A boundary that falls while a cut schedule drains, up to and
including its last write, moves the reader to a half that no schedule has
taken since the reader left it, so nothing in that half is delivered in the
epoch that follows. No permutation is therefore ever output twice or from an
older schedule.

The overrun and short-epoch counts are 16 bits wide, and what they do at
0xFFFF depends on the revision of the block, which bits 15:8 of the ``ID``
register give. A core reset clears both counts in every revision.

.. list-table::
   :header-rows: 1

   * - revision
     - overrun and short-epoch counts at 0xFFFF
   * - release 1.2 (revision 0)
     - wrap to 0 at the next count
   * - revision 1 (ECO 1)
     - hold at 0xFFFF (saturate)

The cut-off counts, the epoch count and the last schedule length behave the
same in both revisions. The cut-off counts wrap at 16 bits and the epoch count
at 32 bits.

Schedule store
--------------

Eight ``fakeregfile_128x64`` macros hold the permutations. Macro ``g`` holds
inputs ``8g`` to ``8g + 7`` of every slot, 7 bits each (``{valid,
output[5:0]}``), in bits 55:0 of the word at address ``{half, slot}``. Bits
63:56 are written as zero.

Each engine collects the grants of eight consecutive rows (a group) and writes
them to macro ``g`` when the group is complete. Engine ``k`` completes group
``g`` in pass-relative cycle ``8 g + 7 + k``, so with at most six engines no
two writes fall in the same cycle, and one shared write bus serves all engines.
The slot and half are captured with the group. Group 7 of slot ``t = p E + k``
is written, and the slot's written bit set, at edge ``S + 74 + 64 p + k``, and
the slot is delivered when that edge is at or before its boundary edge.

The reader uses the half that the sequencer selects. At the boundary of slot
``k``, the read address ``{half, k}`` is loaded into the read address register
at the edge at which the counter becomes ``32 k``, that is ``B + 32 k``. The
macros are read at ``B + 32 k + 1``, the data is captured beside the macros at
``B + 32 k + 2`` and the output registers load at ``B + 32 k + 3``. Counted
from the edge ``P + 32 k`` (the epoch pulse's sampling edge and each 32 cycles
after it), the permutation reaches the pins 4 cycles later. The limit is 5.

At every slot boundary the output registers load ``sch_slot = k`` and
``sch_valid`` = 1 for one cycle. If the slot's written bit is set and a
schedule has taken the half since the reader last left it, ``sch_perm``
carries the stored permutation and the bit is cleared. If not, ``sch_perm`` is
all zeros (every entry invalid). Unwritten slots and reserved
slots therefore look the same at the pins, and the crossbar never holds an
older permutation through them.

Ingest and demand banks
-----------------------

Lanes and crossbar
~~~~~~~~~~~~~~~~~~

Each lane has a two-entry buffer with a registered ready, gated by the synchronized core reset. The destination
selects bank pair ``d[5:3]`` and byte ``d[2:0]`` of the word at address ``s``.
The 4 x 8 crossbar grants each bank pair at most one lane per cycle, with a
rotating priority for each bank pair. The exact rules are in the interface
description. Because saturating addition of non-negative amounts commutes, the
order in which lanes are granted changes no demand value.

Bank pairs
~~~~~~~~~~

Bank ``b`` of a set holds destinations ``8b`` to ``8b + 7`` for every source.
A source's 512-bit row is the word at address ``s`` in all eight banks of a
set. ``A_b`` and ``B_b`` form bank pair ``b``, which holds:

* a read-modify-write pipeline on the accumulating macro: address register
  (X), macro read, data register (R) with the byte add, and the write on the
  next edge,
* forwarding of the two most recent writes by set and address, so that an
  update never depends on the macro's result for a read and a write of one
  address at one edge. A read whose address is written at the same edge is
  suppressed and its word taken from the forwarding registers,
* a row capture register beside each macro, loaded from the scheduled macro.

An ingest update writes one byte through the write mask. A fold update adds
all eight bytes, saturating each at 255, and writes the whole word. In the last
pass the scheduled macro's write port writes zeros at the same time.

Clear sweep
~~~~~~~~~~~

After a core reset, all 16 macros are written with zeros at addresses 0 to 63,
one address per cycle, all banks together. Until the sweep ends the lanes are
not ready, the counter holds and epoch pulses are ignored. The sweep takes 64
cycles.

Register ring and configuration
-------------------------------

The ring node runs on ``ring_clk``. Its node number is the top-level
parameter ``RING_NODE``. Frame format, register map and status byte are in the
interface description.

Configuration is written into staging registers in the ring domain, so an
access never waits on the core. A write to ``COMMIT`` copies all staged values
into the committed set in one ring cycle. The committed set crosses to the core
by a four-phase request and acknowledge handshake with bundled data, repeated
continuously. The bundled data registers load only when a round starts and
have no reset. Resets act on the request, the acknowledge and the state
machines, so a reset of either side never delivers a mix of old and reset
values. Status (core ready, counts and the last schedule length) crosses back
the same way.

A round takes about four ring cycles and four core cycles plus the
synchronizer delays, under 100 ns.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - 1.176 ns (850.3 MHz)
     - 10 ns
   * - ring
     - ``ring_clk``
     - 8.0 ns (125 MHz)
     - 10 ns

The two clocks are asynchronous. Every signal between them passes through a
two-stage synchronizer (``sync_cell``), either as a handshake request or
acknowledge, or as a reset. The bundled data is captured only while the request
is stable and is not synchronized. Setup uncertainty is 35 ps and hold
uncertainty 8 ps for every clock in every mode. Setup is signed off at SS,
0.63 V, 100 C, and hold at SS and FF, with 5% on-chip variation.

The core clock's tree must keep the skew among its registers within 80 ps at
SS on extracted wires, and every tree pin's slew within 60 ps at SS. The skew
budget comes from the hold margin. Skew at FF is about two thirds of that at
SS, so 80 ps at SS is about 52 ps at FF, the delay of one ``HB4xp67`` delay
cell there (51.9 ps on the worst hold path of run ``full_4``). A direct scan link between registers of different branches then
needs at most one hold buffer. Setup sign-off times the skew on every path
directly, and the port registers have their own window (5% of the period from
the mean arrival, 58.8 ps).

Clock gates are ``ICGx1_ASAP7_75t_R`` cells inside the ``clock_gate`` wrapper.
They sit on the engine row registers, the stations, the store capture and
output registers, the ingest pipelines, and on each macro clock pin. The
wrapper opens the gate while the domain is in reset, so synchronous resets
always see an edge, and the cell's test enable is tied to ``scan_en``. Valid,
ready, state and counter flops are not gated.

Each macro clock pin (``rclk`` and ``wclk``) has its own gate, enabled by that
port's read or write enable. The macro Liberty charges 1.345 pJ for each edge
of each clock pin, about 4.7 mW for each macro at 850 MHz if the clocks ran
freely. The macro clock pins (50 fF for each macro) are not on register
leaves, so that they neither slow nor skew the port registers.

The macro write clocks are balanced to the registers that launch their write
pins, not made early on purpose. In run ``rel_1_2`` each ``wclk`` arrives
between 20.0 ps before and 24.0 ps after the mean clock arrival of its
launching registers at SS, and within 14.4 ps of it at FF
(``scripts/hold_branches_report.tcl``). A write path whose launching register
is late in its cone's spread sees its capture clock earlier than that. In
run ``rel_1_1`` the worst such paths started at ``g_pair[4].u_pair.r_forward_2``
(441.3 ps, against a mean of 418.6 ps for the 418 registers of ``g_pair[4]``).
A later macro clock would give those paths setup margin but take hold margin
from the register files' pins, which need hold at every corner, so it is not
used.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous at the pins. Each passes through a two-stage
synchronizer, after which the reset is synchronous, so every other flop is a
plain D flop that scan can replace. In ``shift`` mode ``test_mode`` bypasses
the synchronizers.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 32 ``clk`` cycles (37.6 ns, 4.7 ``ring_clk`` cycles) with ``clk``
       running, which also covers the ring domain's synchronizer
     - Clears the sequencer, the ingest buffers and pipelines, the engines,
       the written bits and the status counts, and restores the default
       configuration copy. All demand is lost. After release the clear sweep
       runs, then the core is ready and waits for the first epoch pulse. The
       ring keeps forwarding frames. Configuration writes are staged and
       taken, status reads are not taken until the core is ready again. The
       next handshake round brings the ring's committed set back to the core.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (64 ns, 54 ``clk`` cycles) with ``ring_clk``
       running
     - Clears the ring node, the staged and committed configuration (to the
       defaults) and the ring's status copy. The node neither parses nor
       forwards until it has seen an idle cycle. The core keeps running with
       its last copy, and receives the default committed set in the next
       round, which applies at the next boundary.

Both resets together do both. A reset shorter than its minimum length is not
supported.

.. list-table:: Register values after reset
   :header-rows: 1

   * - register
     - value
   * - slot counter, sequencer mode
     - 0, waiting for the first pulse
   * - accumulating set, reader half
     - set A, half 0
   * - written bits, both halves
     - 0
   * - demand macros
     - 0 after the sweep
   * - staged, committed and core configuration
     - ``enable`` = 1, mask 0, thresholds 0
   * - overrun, short-epoch, cut-off and epoch counts, last schedule length
     - 0
   * - ring node
     - waiting for an idle cycle
   * - outputs ``dem_ready``, ``sch_valid``, ``ring_out_valid``
     - 0

Datapath registers (rows, demand words, permutations, bundled data) have no
reset. No output depends on them until valid logic has loaded them.

Modes and scan
--------------

``func`` is the functional mode, with ``scan_en`` and ``test_mode`` at 0.
In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns. ``test_mode`` bypasses the reset synchronizers, so that scan controls
the resets, and holds ``sch_valid``, ``dem_ready`` and ``ring_out_valid`` at 0,
so that neighbours see no transfer during test.

Scan is full. Every flop is replaced by an ``SDFH`` scan flop, and the chains
are stitched in placement order, eight chains for the core domain
(``scan_in[7:0]`` to ``scan_out[7:0]``) and one for the ring domain
(``scan_in[8]`` to ``scan_out[8]``). No chain ends on a synchronizer's first
stage.

To leave test, drive ``rst_n`` and ``ring_rst_n`` low, then ``scan_en`` low,
give three edges of each clock, drive ``test_mode`` low, and then release the
resets.

Micro-architecture
------------------

.. list-table::
   :header-rows: 1

   * - module
     - role
   * - ``sched``
     - top, pins and unit wiring
   * - ``lane_skid``
     - two-entry buffer for one lane
   * - ``ingest_xbar``
     - 4 x 8 arbitration and routing of reports to bank pairs
   * - ``bank_pair``
     - two demand macros, read-modify-write with forwarding, role
       multiplexers, row capture
   * - ``demand_ram``
     - wrapper for ``fakeregfile_64x64`` with its clock gates
   * - ``row_station``
     - one registered transport stage of any width
   * - ``match_engine``
     - one engine: row register, free mask, pick, decrement, group buffer
   * - ``engine_chain``
     - ``ENGINES`` engines in series, threshold flags, shared store write bus
   * - ``sched_store``
     - eight store macros, written bits, read side, output registers, cut-off
       counts
   * - ``store_ram``
     - wrapper for ``fakeregfile_128x64`` with its clock gates
   * - ``epoch_seq``
     - counter, boundaries, schedule control, pass and row sequencing, set and
       half selection, clear sweep, status counts
   * - ``ring_node``
     - frame handling and the ring-domain registers
   * - ``cfg_cdc``, ``status_cdc``
     - the two handshake crossings
   * - ``sync_cell``
     - two-stage synchronizer
   * - ``reset_sync``
     - reset synchronizer with the test bypass
   * - ``clock_gate``
     - wrapper for ``ICGx1_ASAP7_75t_R``

Engine pick path
~~~~~~~~~~~~~~~~

The pick and the free-mask update must complete in one cycle, since the next
row sees the updated mask. To keep that loop short, everything that does not
depend on the free mask is computed one stage earlier and registered with the
row:

* the threshold results of every cell, at least the threshold (``ge``) and
  above it (``gt``), so that after a grant the decremented cell's ``ge`` is the
  old ``gt``,
* the start mask of outputs at or above ``(s + t) mod 64``,
* the slot's reserved flag.

The pick is a find-first over two halves (eligible outputs at or above the
start, then all eligible outputs), written as a log-depth prefix, because
synthesis maps a plain priority loop to a linear chain. Each engine computes
``demand >= thr_p + 2`` for every cell in parallel with the pick, to give the
next engine its ``gt`` for the granted cell.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - demand macro ``fakeregfile_64x64``
     - 8.36 x 28.0 um, 234.1 um2, 16 of them
   * - store macro ``fakeregfile_128x64``
     - 8.36 x 33.6 um, 280.9 um2, 8 of them
   * - macro area
     - 5,992 um2
   * - macro read, clock to data
     - 218 ps (typical-only model, derated 10%)
   * - engine row register
     - 512 demand bits, 128 flag bits, 64 start-mask bits, row tags

The outline is derived below and fixed at `RTL freeze`_.

Derived sizes and margins
-------------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - standard-cell area
     - synthesis of the current RTL with 5 engines, 50,505 cells
     - 7,297 um2
   * - area to place
     - cells + 1,250 um2 of macro hold buffers + 400 um2 of repeaters +
       5,992 um2 of macros
     - 14,939 um2
   * - L-shaped core
     - area to place / 0.52
     - 28,729 um2
   * - bounding box
     - L / 0.82, since the notch takes 0.40 x 0.45 of it, at 3:2
     - 229.392 x 153.360 um core, on the 0.432 um column and 2.16 um row
       grids
   * - die
     - core + 0.54 um on each side, for the edge rails' vias
     - 230.472 x 154.440 um
   * - notch
     - 40% of the width by 45% of the height, snapped to the same grids
     - 92.124 x 69.660 um
   * - row read latency
     - address register, macro, capture, station, engine 0
     - 4 cycles (limit 5)
   * - output latency
     - from the pulse's sampling edge: counter, read address, macro,
       capture, output register
     - 4 cycles (limit 5)
   * - schedule time
     - ``64 P + 11 + E`` with ``P = 13``, ``E = 5``
     - 848 cycles (limit 1,400)
   * - input time inside the block, ``dem_*``
     - 1,176 - 640 ps budget - 35 ps uncertainty
     - 501 ps to the first register
   * - output time inside the block, ``sch_*``
     - 1,176 - 470 ps budget - 35 ps uncertainty
     - 671 ps from the clock pin
   * - macro power added for the drop analysis
     - 16 x 1.5 mW + 8 x 2.5 mW
     - 44 mW
   * - drop limit
     - 3% of 0.70 V at the typical corner of the power analysis
     - 21 mV on each rail
   * - setup margin of the global-route repair
     - worst loss from the global-route estimate to the extracted wires over
       the 200 worst endpoints of run ``rel_1_1``
     - 25 ps
   * - slew and capacitance margin of the placement and global-route repair
     - worst slew rise (25.1% of the limit, a net moved from M5 to M3) and
       95th percentile of the wire capacitance rise (24.4%) on ``rel_1_1``
     - 25% at global route, 20% at placement
   * - hold margin of every repair
     - hold on the extracted wires came out better than estimated on
       ``rel_1_1``; the margin covers the ECO round's reroute
     - 15 ps
   * - setup and slew margin of the ECO round
     - covers the full reroute after the repair
     - 10 ps, 20%, and each driver of a pin within 20% of the slew limit
       one size up

RTL freeze
----------

The RTL is frozen at the RTL of commit ``9658544``. A later RTL change needs a
reason from a report, a review row or a failing test, and the outline stays as
below unless such a change no longer fits it.

The outline is fixed from the frozen RTL's synthesized area of 7,297 um2 (run
``place_ci``), at a starting utilization of 52% over the L. The floorplan
script holds these numbers and stops if a new synthesis would start above 56%.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die width
     - 230.472 um
   * - die height
     - 154.440 um
   * - bounding-box area (``die_area_um2``)
     - 35,594 um2
   * - core
     - 229.392 x 153.360 um, 0.54 um inside the die
   * - notch
     - 92.124 x 69.660 um, in the lower right corner
   * - L-shaped core area
     - 28,849 um2 (the core less the 91.584 x 69.120 um of notch inside it)

Floorplan
---------

The die is a 3:2 bounding box. The notch in the lower right, 40% of the width
by 45% of the height, is held by the crossbar configuration block. It is a
placement and routing blockage on every layer, with no rows and no power grid.
Only the schedule pins sit on its inner edges: inputs 0 to 31 on the
horizontal edge and inputs 32 to 63 on the vertical edge, each group beside its
store macro.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west part of the L
     - three full-height columns of two stacked bank pairs, pin edges facing
       east to the engine cluster
   * - inner corner
     - the engine chain as one cluster, folded so that the first and last
       engines face the banks
   * - arm above the notch
     - store groups 0 to 3 in a row along the notch's horizontal edge, one bank
       pair stacked at the east end, one pair as two single macros above the
       stores
   * - leg beside the notch
     - store groups 4 to 7 in a row ending at the notch corner, outputs to the
       notch's vertical edge
   * - along the notch edges
     - output registers in strips 3 to 4 um deep
   * - top edge, centre
     - lane pins, lane buffers and the ingest crossbar
   * - left edge
     - epoch input register and sequencer, ring node, configuration registers,
       reset synchronizers, clock entry

Macros are placed R0 or mirrored MY, so that their pin edge (M4, left side in
R0) faces the logic, on the routing grid and with halos. Each macro input
needs room for about five hold buffers. Signals route on M1 to M7. M8 and M9
carry only power.

Power grid
~~~~~~~~~~

The grid has M1 rails, M5 and M6 straps in the core and over the macros to
reach their M4 supply pins, M7, and a mesh of 1.6 um straps on M8 and M9. The
static drop is limited to 3% of the supply on each rail. Power analysis feeds
each rail at a 50 um flip-chip bump pitch, each bump as its 16 um pad
footprint on the M9 straps, and adds 1.5 mW for each demand macro and 2.5 mW
for each store macro on top of the macros' Liberty power at the workload's
activity. The figure is therefore conservative.

Speed grade at 950 MHz
----------------------

The block is also built for a core clock of 1.052 ns (950.6 MHz), as the
configuration ``sched_950`` in ``build/sched_950`` (``make GRADE=950``). The
grade has revision 1's function (the frozen RTL with ECO 1's patch, so ``ID``
reads revision 1), and release 1.3's ports, pin positions, outline and macro
positions, so the chip can take either grade in the same place. Its database
predates ECO 2, so its store and lanes behave as ECO 1's in the two cases that
ECO 2 mends (see `Overruns and short epochs`_ and the interface description,
*Handshake*). Everything else in this specification holds for both grades. The ring clock, scan shift,
uncertainties, on-chip variation, corners, absolute port budgets, cell count,
layers, drop limit and schedule time are the same. The macro powers added for
the drop analysis scale with the clock, to 1.68 mW for each demand macro and
2.80 mW for each store macro.

.. list-table::
   :header-rows: 1

   * - quantity
     - 850 MHz
     - 950 MHz grade
   * - core clock ``clk``
     - 1.176 ns
     - 1.052 ns
   * - input time inside the block, ``dem_*`` (period less 640 ps and 35 ps)
     - 501 ps
     - 377 ps
   * - output time inside the block, ``sch_*`` (period less 470 ps and 35 ps)
     - 671 ps
     - 547 ps
   * - port registers from the mean clock arrival (5% of the period)
     - 58.8 ps
     - 52.6 ps
   * - core clock skew at SS, from the hold margin
     - 80 ps
     - 80 ps
   * - macro power added for the drop analysis
     - 44 mW
     - 49.3 mW

The skew budget is the same in both grades, because it comes from the hold
margin, which a faster clock does not widen. The scan ports keep their 470 ps
budget in function mode, 40% of the 850 MHz period.

Budgets of the grade
~~~~~~~~~~~~~~~~~~~~

The budgets are derived from the grade's first placement (run ``place_950``,
ideal clocks, placement wires, SS) and its first clock tree and global route
(run ``grt_950_1``), both with release 1.3's flow settings at 1.052 ns.

.. list-table::
   :header-rows: 1

   * - path group
     - worst path at first placement
     - clock on the first tree (launch, capture, reconvergence)
     - budget
   * - each engine's free-mask to entry registers
     - +167.2 ps, engine 0, 802 ps of data path in 12 stages
     - 492, 399 and 11 ps, so -82 ps
     - 80 ps for the clock, 20 ps for routing, at least +60 ps left
   * - free-mask loop (free back to free)
     - +260.8 ps, engine 0, 732 ps
     - 492, 422 and 39 ps, so -31 ps
     - cell flavours and sizing alone, since the loop starts and ends on the
       same registers
   * - write-back (engine 4's row registers to the station's output registers)
     - +159.7 ps, 834 ps
     - 490, 397 and 11 ps, so -82 ps
     - as the engines
   * - lane inputs to their first registers
     - +70.4 ps, 270 ps
     - from the mean arrival
     - 377 ps less setup, hold buffers and the capture register's place
       in the tree
   * - schedule outputs from the output registers
     - +338.8 ps, 208 ps
     - from the mean arrival
     - 547 ps
   * - row read (demand macro to capture)
     - +745.3 ps, 244 ps
     -
     - one cycle, with the macro's 10% derate

The engines' groups and the write-back group keep at least 60 ps at SS after
the tree, so neither sets the period. The lane inputs do, because the input
budget is absolute and the hold buffers that the lane registers need at FF
lie on the same paths. The flow therefore sizes each hold buffer down to what
hold needs, with 15 ps of margin over both corners, after the global-route
repair.

The tree targets are a skew of 20 ps (nominal, at SS) between the mean arrival
of each engine's free-mask registers and that of each of its entry gates'
registers, and between engine 4's row registers and the write-back station's
output registers. A gate whose registers arrive earlier than that gets delay
buffers at its output. The shared branch of a free-mask register and an entry
register ends at about 110 ps (11 ps of reconvergence on 10% of derate), at
the root of the tree, because the registers of a gate are balanced under that
gate. Every tree pin keeps its slew within 60 ps at SS.

Cell flavours follow the slack. After the first repair of placement, a cell in
the cone of an engine's free-mask or entry registers with under 250 ps of
slack at SS goes to SLVT, any other cell under 250 ps goes to LVT, and an SLVT
cell with more slack goes to LVT. The window is 150 ps near the period plus
the 100 ps that the tree and routing take from the engines' paths. Setup repair
may then swap further cells. The block stays under 35% SLVT. Hold is repaired
at every stage with 15 ps of margin at SS and FF, and measured again on the
extracted wires at FF. In both grades an ECO round after detailed routing
starts only on a miss. Its repair reroutes every signal net, and hold is
already timed with 8 ps of uncertainty.

Power rises with the clock and the SLVT leakage. The drop was 1.90% on VDD at
850 MHz, about 2.13% scaled with the clock, so the estimate for the grade is
2.1 to 2.3%, inside 3%.
