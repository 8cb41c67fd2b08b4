ECO 1: saturating status counts and revision ID
===============================================

ECO 1 changes release 1.2's routed database in metal only. ``OVERRUNS``
and ``SHORT_EPOCHS`` hold at 0xFFFF until a core reset, and ``ID`` reads
0x5C4E0100 + ``RING_NODE``. The RTL change is two enable terms in
``epoch_seq.sv`` and the ``BLOCK_ID`` constant in ``ring_node.sv``, in
``eco/eco_1.patch``. No register is added.

Figures below come from run ``eco_1_trial``: ``make eco-1`` of commit
``5b77c6e`` in the working build, on the final database of ``rel_1_2``,
with 10 threads. The closing run ``rel_1_3`` (release commit ``d4eeed8``,
8 threads, empty build) rebuilt ``rel_1_2``'s final DEF byte for byte and
gave the same ECO: its final DEF, spare table, change table, timing reports
and picture are byte-identical to the trial's, so every figure here is also
the closing run's (``release_1_3.rst``).

Gates
-----

The synthesized counters have no enable net of their own. Each count's
toggle terms start from a carry chain whose first OR4 takes the ``complete``
term of the sequencer (``_68493_``), and bit 0 toggles on an AND3
(``_68540_``) whose output also sets ``start_pending``. The short-epoch
count's terms all start from one OAI21 (``_68448_``), whose output is the
inverted increment. The ECO therefore adds, for each count, an all-ones
detector on the registers' QN outputs (8 NOR2, 4 NAND2, 2 NOR2, 1 NAND2)
and gates the count's own increment with it:

- ``OVERRUNS``: the chain's first OR4 takes ``complete or full`` (NAND2 of
  the inverted ``complete`` and ``room``), and bit 0's XNOR takes the AND3's
  output gated by ``room`` (NAND2 and INV). ``start_pending`` keeps the
  ungated net.
- ``SHORT_EPOCHS``: the four loads of the inverted increment take
  ``inverted increment or full`` (INV and NAND2).
- ``ID``: snapshot bit 8 takes its old input or a read op to address 0x00
  at the address byte (the net on the snapshot mux's A2). The decode is 7
  NAND2 and NOR2 gates on the QN outputs of the address and op registers,
  then NAND2, INV and NAND2 at the snapshot.

A first mapping gated bit 0 at the AND3's C input, and the equivalence check
failed on ``u_seq.start_pending``, which shares the AND3's output. The
gating moved to bit 0's XNOR, and equivalence passed.

Spares used
-----------

``eco/eco_1.tcl`` takes the free NAND2, NOR2 and INV spares (output open,
inputs on the cluster's tie net) and places each gate on the one nearest
to the pins it joins, inputs first, then a second pass once its loads are
known. 47 of the 474 free gates were used, in 13 of the 79 clusters, all in
the south-west part of the L beside the sequencer and the ring node. Every
unused input stays on its tie net.

.. list-table::
   :header-rows: 1

   * - function
     - NOR2
     - NAND2
     - INV
     - clusters
   * - ``OVERRUNS`` full and hold
     - 10
     - 7
     - 1
     - 3, 7 to 12
   * - ``SHORT_EPOCHS`` full and hold
     - 10
     - 6
     - 1
     - 2 to 4, 6, 8 to 12
   * - ``ID`` decode and bit 8
     - 3
     - 8
     - 1
     - 1, 5 to 7, 10, 16
   * - total
     - 23
     - 21
     - 3
     - 13

The full table (gate, cell, cluster, region, function) is written to
``build/eco_1/reports/eco_1_spares.rst``.

Routing
-------

The change touches 108 nets: 47 new gate outputs, 42 register outputs that
gain loads, 6 other nets that gain or lose loads, and 13 tie nets. Three
ways of routing only those nets were tried on ``rel_1_2``'s database.

**Plain incremental route.** ``global_route -start_incremental`` and
``-end_incremental`` around the edits, wires destroyed on the touched nets,
and ``detailed_route`` on the whole database did not finish. Its first pass
counted 155 violations by 70% of the die and stopped on an untouched pin::

  [ERROR DRT-1231] Pin g_pair\[6\].u_pair.capture_a\[47\]$_DFF_P_/SE does not have access point

With that pin's scan-enable net (``net7633``) dropped as well, the second
route counted 317 violations by 70% of its first pass, and was stopped. The
same stop came with ``pin_access`` run over the whole block first and
``detailed_route -no_pin_access``. The router rips up any routed net near a
violation, and then needs access points on pins of cells that nothing
changed.

**Held as special wires.** In a session of its own from the connected DEF,
every other net (59,630 nets, 1,177,166 shapes) was made special with its
shapes as special wires, which the router never rips up. The route ended
clean after one held net was released (``net12077``, a short on M2), but
sign-off's routing check then found 27 violations between the new wires
and held ones (21 corner spacing on M2 to M4, and end-of-line and spacing
on M5), and the DRC deck three of them (M3.S.6). The router keeps special
wires clear of shorts and spacing, but not of corner spacing and end of
line. Routing the nets of those violations again left as many new ones, so
that loop did not converge.

**Held as obstructions.** The held nets are made special without wires,
and their shapes become routing obstructions, which the router keeps clear
of by every rule. A held net that a violation involves, in the route or in
the rule check that follows it, is released and listed with the line that
named it, and the route runs again from the last spliced DEF on the nets
of the violations alone. ``eco/eco_1_splice.py`` puts the routed nets into
the DEF and checks that no other net's entry changed, and
``eco/eco_1_finish.tcl`` checks the rules around the routed nets with the
router's checker on sign-off's tile grid before it writes the database.
This is the stage that ``make eco-1`` runs.

.. list-table::
   :header-rows: 1

   * - route
     - nets routed
     - violations by pass
     - released after it
   * - 1
     - 108 touched
     - 311, 11, 1 and 1 to the end
     - ``net12077``: short on M2 with ``eco1_short_epochs_ones2_5``
   * - 2
     - 109
     - 370, 19, 0 (121 s)
     - rule check: ``net6349`` (corner spacing on M2 with ``net12077``),
       ``net12069`` (corner spacing on M4 with
       ``eco1_short_epochs_some4_0``)
   * - 3
     - 5, the nets of those violations
     - 169, 1, 1, 1, 0 (101 s)
     - none: no violation with a routed net

The rule check around the routed nets also lists 32 violations that no
routed net takes part in (end-of-line and spacing on M2 along one row edge
near y = 24.18 um, and a few others). They involve only nets of the
release, and sign-off's routing check of ``rel_1_2`` passed, so they are
left to sign-off's check.

Nets and layers
---------------

111 nets changed, the 108 touched and the 3 released. No other net's entry
in the DEF changed, and no cell was added, removed, moved or resized.
Shapes of the 111 nets, counted from the DEF's routing statements:

.. list-table::
   :header-rows: 1

   * - layer
     - before
     - after
   * - M2
     - 775
     - 1,007
   * - M3
     - 514
     - 974
   * - M4
     - 79
     - 317
   * - M5
     - 14
     - 103
   * - M6
     - 6
     - 23
   * - M7
     - 3
     - 1
   * - V1 (VIA12, with its M1 enclosure)
     - 468
     - 515
   * - V2
     - 785
     - 1,267
   * - V3
     - 114
     - 459
   * - V4
     - 17
     - 122
   * - V5
     - 6
     - 43
   * - V6
     - 6
     - 2

V7, M8, V8 and M9 are unchanged, and the ECO's sign-off configuration
freezes them. Sign-off's frozen check counts each V1 via as an M1 change.

Timing
------

``eco/eco_1_check.tcl`` times the database on its own extracted wires in
function and shift mode at SS, TT and FF, with the specification's 5% OCV
and uncertainties, and stops make on any setup, hold, slew or capacitance
miss. Release 1.2's database timed by the same script:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - domain
     - setup release 1.2
     - setup ECO 1
     - hold release 1.2
     - hold ECO 1
   * - func, SS
     - ``clk``
     - 5.6
     - 5.6
     - 29.0
     - 29.0
   * - func, SS
     - ``ring_clk``
     - 4,560.5
     - 4,560.5
     - 37.3
     - 37.3
   * - func, TT
     - ``clk``
     - 173.8
     - 173.8
     - 16.9
     - 16.9
   * - func, TT
     - ``ring_clk``
     - 4,630.2
     - 4,630.2
     - 23.0
     - 23.0
   * - func, FF
     - ``clk``
     - 253.0
     - 253.0
     - 5.6
     - 5.6
   * - func, FF
     - ``ring_clk``
     - 4,665.6
     - 4,665.6
     - 14.2
     - 14.2
   * - shift, SS
     - ``clk``
     - 4,887.1
     - 4,885.6
     - 36.4
     - 37.9
   * - shift, FF
     - ``clk``
     - 5,365.1
     - 5,364.3
     - 12.4
     - 14.4

Slack in ps. No slew or capacitance violation in either database. The 33
register inputs that the change loads have 211.9 ps of setup slack at SS and
46.2 ps of hold at FF in function mode.

Sign-off and own checks
-----------------------

``signoff run`` of ``signoff/eco_1.toml`` on the trial database gave
**SIGNOFF PASS**: 30 checks passed, 4 not applicable (antenna, rebuilt,
levels, faults). Equivalence compares the ECO's netlist with the
resynthesized patched RTL (``make eco-synth``), register by register. The
frozen check found no cell added, removed, resized or moved and 111 nets
rerouted, under the ceiling of 119, with V7, M8, V8 and M9 unchanged.
Power is 96.87 mW (96.87 mW in ``rel_1_2``) and wire 487,995 um (486,595).
The mutant draw left survivors 9, 10, 16 and 97 of the patched RTL, within
the bars.

.. list-table::
   :header-rows: 1

   * - own check on the ECO
     - result
   * - scan shift
     - pass, 12,250 flops on 9 chains
   * - four-state, latency bounds (patched RTL)
     - pass, row and output latency 4 cycles
   * - clock tree
     - pass, skew 68.9 ps at SS and 40.6 ps at FF, worst pin 52.0 ps
   * - SLVT share, utilization, floorplan note
     - 4.7%, 53.8%, pass
   * - view check
     - pass, earliest and latest output arrivals of the models within
       3.1 ps of the block at every corner
   * - ``make eco-saturation``, ``eco-saturation-release``, ``eco-ring-unit``
     - pass in 68 s; the release RTL fails in 57 s as it must; pass

Every bad case failed as it must.

Closing run
-----------

``rel_1_3`` (``make signoff THREADS=8`` of the release commit ``d4eeed8``
from an empty build) gave SIGNOFF PASS for ``signoff/eco_1.toml`` with the
figures above, and ``signoff run --release`` on both configurations
followed (``release_1_3.rst``). Its saturation tests took 58 s
(``eco-saturation``) and 59 s (``eco-saturation-release``, failing on the
release RTL as it must).
