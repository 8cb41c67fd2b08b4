ECO 2: stale permutations after a drain, and dem_ready at reset entry
=====================================================================

ECO 2 changes ECO 1's routed database (release 1.3) in metal only, and mends
two defects of its RTL:

- After two or more boundaries in one overrun drain, the store's reader went
  back to a half that no schedule had taken since the reader left it, and
  output what was still written there: a late group of the cut schedule, or
  an undelivered slot of the schedule before it, with its grants, in an epoch
  in which no schedule was built. Those slots were also missing from
  ``CUT_SLOTS`` and ``CUT_GRANTS``.
- ``dem_ready`` came from a flop that only the synchronized reset cleared, one
  edge after that reset asserted, so it was still 1 in the cycle that ends at
  the edge at which the lanes are reset, and the reports that transferred
  then were lost.

Figures below come from run ``eco_2``: ``make eco-2 eco-2-views`` of commit
``c4798ce``'s scripts in the working build, on the final database of run
``rebuild_eco_2`` (release 1.2 and ECO 1 rebuilt from an empty build of a clean
clone of ``af51013``, 8 threads), then ``signoff run signoff/eco_2.toml
--record`` and ``make signoff-eco-2-checks``.

RTL, model and tests
--------------------

``eco/eco_2.patch`` applies to ECO 1's patched copy. In ``epoch_seq`` a flag
loads ``cut`` at every boundary. ``cut`` is 1 at a boundary exactly when no
schedule has started since the previous boundary, and so when the half that
the reader moves to was not handed to a writer since the reader left it. The
flag has no reset, because it is loaded at every boundary before any slot is
read. ``sched_store`` gates its hit with the flag, so the strobe still comes
at every slot boundary, all-invalid, and the written bits stay set until the
half is next handed to a writer, which counts them as cut. In ``lane_skid``,
``in_ready`` is ``ready_q & rst_n & ~test_mode``.

The model keeps its own rule for the store: a flag for each half, set when
the half is handed to a writer and cleared when the reader leaves it. It also
holds ``dem_ready`` to 0 from the edge after the first low sample of
``rst_n``, counts an overrun at a boundary in a drain, and takes a boundary on
the last edge of a drain, or on the edge after it, as one with no schedule
running. The bench adds ``drain`` and ``ready_reset``. Sign-off allows the bench
twelve runs, so the same parts also run at the end of ``pulses`` and
``resets``, and the twelve runs are ECO 1's.

``make eco-2-tests`` and ``make eco-2-tests-before`` build the bench at 5 and
at 4 engines, from copies of the RTL whose ``ENGINES`` default is set to the
count, since the bench may not set the design's parameters. On ECO 1's RTL,
with the new bench and model (commit ``c4798ce``):

.. code-block:: text

   eco-2-tests: before_5 drain: fail in 0 s
   BENCH FAIL at 3871.392 ns (clk edge 3292, ring edge 484): slot 0 permutation differs: 64 entries (observed/expected) in0 0/- in1 1/- in2 2/- in3 3/-
   BENCH FAIL at 3871.392 ns (clk edge 3292, ring edge 484): case A, epochs from the first overrun: slot 0 strobed from edge 3292 with 64 grants, expected sch_perm = 0
   eco-2-tests: before_5 ready_reset: fail in 0 s
   BENCH FAIL at 1433.544 ns (clk edge 1219, ring edge 179): dem_ready 1111 during reset entry, expected 0000 or 0
   BENCH FAIL at 1433.544 ns (clk edge 1219, ring edge 179): dem_ready 1111 in the cycle that ends at edge 1220, two edges after the first low sample of rst_n, expected 0000
   eco-2-tests: before_4 drain: fail in 0 s
   eco-2-tests: before_4 ready_reset: fail in 0 s
   eco-2-tests-before: PASS: ECO 1's RTL fails every test, as it must

Edge 3292 is S + 83 of case A, and edge 1220 is f + 2 of case C. The second
part of ``drain`` alone (``+drain_case=b``) fails on ECO 1's RTL with slot 23
strobed from S + 740 + 32 x 23 + 3 with 64 grants. On the patched RTL every
test passes at 5 and at 4 engines. With the new model ECO 1's RTL also fails
``resets``, ``ring``, ``crossing`` and ``saturation``, on ``dem_ready``.

Gates
-----

``eco/eco_2.tcl`` finds every cell that the change joins by its connections
on ECO 1's database and stops on any mismatch:

- Stale flag: a spare ``SDFHx1`` stores the next flag, ``boundary ? cut :
  stale``, built as an AO22 of ``boundary & ~cut`` and ``~boundary & ~stale``
  and an inverter. ``cut`` is ``start_pending``'s QN, since synthesis merged
  the two equal registers, and the inverted boundary is the XNOR2 input of
  ``reader_half``'s next state. The flop takes the clock leaf and scan enable
  of the nearest chained flop on the free-running clock
  (``tag_slot[2][5]``, 2.5 um away) and goes into its chain in front of it.
- Read strobe: the store's read flop drives an inverter whose output feeds
  the strobe register and the five loads that make up the hit. Those five
  move to a NOR2 of the read flop's QN and the flag.
- Lanes: each lane's ``in_ready`` NOR2 output moves to a NOR2 of its
  inverse and the reset, active high. The port buffer of ``dem_ready[3]``,
  which stood behind a repair buffer, moves onto the new gate too.

The reset comes from the synchronizer's last stage on a chain of eight spare
inverters, the first beside the synchronizer and the others under 35 um
apart up the west side of the L and across to the lanes. The chain was the
third attempt, each judged by the ECO stage's own timing on extracted wires:

.. list-table::
   :header-rows: 1

   * - attempt
     - reset at the lanes
     - worst ``dem_ready`` slack at SS
   * - ``eco_2_tree``
     - the reset tree's nearest net (``place6449``, 1,031.8 ps after the edge)
     - -228.5 ps (``dem_ready[3]``)
   * - ``eco_2_buffers``
     - five spare ``BUFx2`` from the synchronizer's QN, the first 49 um away
       (QN 120.4 ps)
     - -16.2 ps (``dem_ready[3]``, behind its repair buffer)
   * - ``eco_2_trial`` and ``eco_2`` (kept)
     - eight spare ``INVx2``, the first beside the synchronizer (QN 88.7 ps),
       and ``dem_ready[3]``'s port buffer on the new gate
     - +15.8 ps (``dem_ready[1]``)

The kept path, from the ECO's timing check setup at SS:

.. code-block:: text

   477.3  477.3   clock network delay (propagated)
    88.7  566.0 ^ u_core_reset.u_sync.q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    31.5  597.4 v spare_5_inv_1/Y (INVx2_ASAP7_75t_L)
   ... six more spare inverters ...
    39.2  829.4 ^ spare_72_inv_1/Y (INVx2_ASAP7_75t_L)
    59.5  888.9 v spare_73_nor2_0/Y (NOR2x1_ASAP7_75t_L)
    51.1  940.0 v output132/Y (BUFx2_ASAP7_75t_L)
          956.3   data required time (640 ps output delay from the mean clock arrival)
          +15.8   slack (MET)

Spares and nets
---------------

22 spare cells in 12 clusters (15 ``INVx2``, 5 ``NOR2x1``, one ``AO22x1``
and one ``SDFHx1``), listed by ``build/eco_2/reports/eco_2_spares.rst``. The
change touches 47 nets: 22 new outputs, 13 nets that gain or lose loads and
12 spare tie nets. Two held nets were released for the design rules and
routed again (``_34150_``, a short on M2 with the read strobe, and the clock
leaf ``clknet_5_28__leaf_clk_input_buffered_regs``, corner spacing on M4 with
lane 3's ready), so 49 nets changed, in three routes. No cell was added,
removed, moved or resized, and V7 to M9 are untouched. The final DEF of
``eco_2`` is byte-identical to that of the trial ``eco_2_trial``
(SHA-256 ``339506b7...``).

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1
     - ECO 2
   * - setup, ``clk``, SS and TT
     - +5.6 and +173.8
     - +5.6 and +161.8
   * - hold, ``clk``, FF, TT and SS
     - +5.6, +16.9, +29.0
     - +5.6, +16.9, +29.0
   * - paths through the change, setup at SS and hold at FF
     - +211.9 and +46.2 (ECO 1's registers)
     - +15.8 and +25.7
   * - slew and capacitance violations
     - 0
     - 0

Sign-off
--------

``signoff run signoff/eco_2.toml --record`` on run ``eco_2``: SIGNOFF PASS,
29 passed, not applicable antenna, rebuilt, levels, faults and record (the
14 figures were written to ``runs/signoff.csv``). Lines from its report:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 319 s
   PASS  crossings    8 of 8 items passed, 339 s
   PASS  gatesim      24 of 24 items passed, 1282 s
   PASS  rtl          6 of 6 items passed, 1393 s
   PASS  goals        7 of 7 items passed, 0 s
   output_setup/func/SS  0.016037 ns (at least 0), u_core_reset.u_sync.q$_DFF_P_/QN to dem_ready[1]
   nets_rerouted         49 (at most 52)
   SIGNOFF PASS eco_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 (``rel_1_3``)
     - ECO 2 (``eco_2``)
   * - setup at SS and hold at FF
     - +5.6 and +5.6
     - +5.6 and +5.6
   * - output setup at SS
     -
     - +16.0 (``dem_ready[1]``)
   * - power at TT, workload run
     - 96.87 mW
     - 96.88 mW
   * - static IR drop, VDD and VSS
     - 1.90% and 1.35%
     - 1.90% and 1.35%
   * - wire length
     - 487,995 um
     - 488,410 um
   * - synthesized cells of the patched RTL
     - 51,065
     - 51,231
   * - coverage, lines and branches
     - 99.85% and 99.60%
     - 99.85% and 99.61%
   * - mutants, all and control
     - 90% and 95%
     - 90% (27 of 30) and 90% (18 of 20)

The five survivors are those that *Test plan*, Mutants, shows equivalent at
the pins (9, 10, 16, 92 and 97). The draw follows the RTL's text, so ECO 2's
draw of control mutants holds both 92 and 97.

``make signoff-eco-2-checks`` on the same build: scan shift through the 9
chains (12,251 flops, 78 tied spare flops left out), four-state run, latency
bounds (4 cycles), clock tree (skew 68.9 ps at SS and 40.6 ps at FF, worst
tree pin 52.0 ps at SS), SLVT 4.7%, utilization 53.8%, floorplan note, the
view check (models within 3.1 ps of the block at every corner) and the ECO
tests passed, and every bad case failed as it must.

Closing run
-----------

Run ``close_eco_2``: one ``make signoff THREADS=8`` from an empty build of a
clean clone of commit ``7dfbaa9`` on a new machine, exit 0 after 295 min (its
first 31 min beside a CI dry run). It rebuilt release 1.2, ECO 1 and ECO 2,
and ECO 2's final DEF is byte-identical to run ``eco_2``'s (SHA-256
``339506b7...``). Sign-off on that build:

.. code-block:: text

   SIGNOFF PASS sched: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eco_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS eco_2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``lock`` was not applicable in the clone, which lies outside the project's
own checkout. ``signoff run signoff/eco_2.toml --release -j 4`` on the same
build, started from the checkout, in 87 min on 4 threads, most of it beside
the closing run's own sign-off:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS eco_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

ECO 2's figures on the closing build are run ``eco_2``'s: setup +5.564 ps at
SS and +161.957 ps at TT, hold +5.581 ps at FF, 96.88 mW, mutants 90% and
90%, 49 nets rerouted. The own checks, the view check, the ECO tests, the
saturation tests and the ring unit bench passed on it, and each bad case
failed as it must.

Not checked
-----------

- The grade's database was not rebuilt. It predates ECO 2, so it has both
  defects.
- ``ID`` still reads revision 1, so software cannot tell ECO 1's database from
  ECO 2's by reading it.
- The flag's flop has no reset. Four-state simulation and the bench start it
  unknown or random, and no output depends on it before the first boundary.
