Hold buffers on critical branches in run rel_1_1
================================================

Hold repair puts its delay cells on the net that reaches the failing
endpoint, and where that net fans out, every other branch carries the delay
too. On the worst setup path of run ``rel_1_1``, ``hold12035``
(``HB4xp67_ASAP7_75t_R``, 178 ps at SS) drives seven gates, and six of them
lead to write-data pins of ``g_pair[4].u_pair.u_ram_a`` and ``u_ram_b``
with 11.5 to 32.1 ps of setup slack. This record counts such buffers on the
closing run's last routed database, measures the macros' write clock
against the registers that launch their write pins, and tries the procedure
``move_hold_off_critical`` that moves critical loads ahead of the buffer.

Every figure below is from run ``rel_1_1``, database ``5_3_eco.odb`` with
``reports/5_3_eco.spef`` read at both corners (slow = SS, fast = FF) and
``flow/sdc/flow.sdc``, as the ECO stage times it. The stage timing matches
sign-off: setup WNS +11.5 ps at SS, hold WNS +14.4 ps at FF.

Running the report
------------------

You run the report from the repository root, with ``BUILD`` naming the
build folder and ``HOLD_STAGE`` the database and SPEF name (``5_3_eco``
unless set)::

  BUILD=/var/cache/sched-rel11-build/sched FLOW_HOME=/opt/orfs/flow \
    openroad -no_init -no_splash -exit -threads 4 scripts/hold_branches_report.tcl

It took 1 min 42 s, 70 s of it reading the database and SPEF. It stops
with a nonzero exit on a missing file, a database without hold buffers or
macros, a macro without launching registers and a path that misses the
chain's pins.

A load is critical when its worst setup path at SS has less than 50 ps of
slack. For each critical load the report takes the worst hold path through
it at FF and at SS and subtracts the delay from the input of the top buffer
of its hold chain to the load. The load needs the chain when that estimate
is below 0, and needs it for margin when it is below 15 ps.

Shared hold buffers
-------------------

The database contains 5,991 hold buffers, of which 647 drive more than one
load. Exactly one of them lies on a path under 50 ps at SS::

  hold buffers 5991, with more than one load 647, on paths under 50 ps at SS 1
  critical loads 6: 6 free to move, 0 needing the chain for the 15 ps margin, 0 needing it for hold

.. list-table::
   :header-rows: 1

   * - buffer
     - master
     - delay at SS (ps)
     - loads
     - critical loads
     - free to move
     - worst setup (ps)
   * - ``hold12035``
     - ``HB4xp67_ASAP7_75t_R``
     - 178.2
     - 7
     - 6
     - 6
     - 11.5

The list of 20 worst therefore has one row. Its critical loads are these
(hold slack now and with the buffer bypassed, in ps):

.. list-table::
   :header-rows: 1

   * - load
     - setup at SS
     - hold at FF
     - hold at SS
     - bypassed at FF
     - bypassed at SS
   * - ``_44875_/A``
     - 11.5
     - 120.1
     - 316.0
     - 55.5
     - 184.8
   * - ``_44868_/A``
     - 19.0
     - 118.2
     - 311.6
     - 53.8
     - 180.6
   * - ``_44862_/A``
     - 22.0
     - 116.8
     - 310.1
     - 53.2
     - 179.7
   * - ``_44856_/A``
     - 20.2
     - 117.0
     - 310.3
     - 53.3
     - 179.9
   * - ``_44850_/A``
     - 23.2
     - 114.3
     - 305.0
     - 51.3
     - 175.2
   * - ``_44844_/B``
     - 32.1
     - 114.0
     - 302.4
     - 51.0
     - 172.7

The seventh load (``_44881_/B``, 56.7 ps at SS) is not critical and keeps
the buffer. None of the six critical loads needs its delay.

The other paths under 50 ps carry hold buffers with a single load, which
can't move to another branch. The report lists 37 of them. At
``g_pair[5].u_pair.u_ram_b`` (``hold12075``, 170.1 ps, pin
``wdata_in[15]``) the estimate leaves 35.7 ps of hold at FF without the
buffer. Only ``hold13493``, in front of the port buffer ``input115``, would
fall below 15 ps at FF (3.5 ps). The other 36 keep at least 15 ps at both
corners once bypassed, so on the extracted wires these buffers give more
delay than hold needs. They were inserted on earlier, estimated wires, and
the procedure does not touch them.

Macro write clock
-----------------

The report traces each macro's write pins (``wen_in``, ``waddr_in``,
``wdata_in``, ``wmask_in``) back through logic to registers and compares
the ``wclk`` arrival with the mean clock arrival of those registers. Both
are midway between the early and late arrival, as the clock-tree checks
measure them.

.. list-table::
   :header-rows: 1

   * - macro
     - registers
     - wclk SS
     - mean SS
     - difference SS
     - wclk FF
     - mean FF
     - difference FF
   * - ``g_pair[0].u_pair.u_ram_a.u_macro``
     - 418
     - 424.7
     - 425.0
     - -0.3
     - 262.6
     - 264.6
     - -2.0
   * - ``g_pair[0].u_pair.u_ram_b.u_macro``
     - 418
     - 415.8
     - 425.0
     - -9.1
     - 255.4
     - 264.6
     - -9.2
   * - ``g_pair[1].u_pair.u_ram_a.u_macro``
     - 418
     - 418.9
     - 430.2
     - -11.3
     - 257.9
     - 263.4
     - -5.5
   * - ``g_pair[1].u_pair.u_ram_b.u_macro``
     - 418
     - 437.5
     - 430.2
     - +7.3
     - 264.1
     - 263.4
     - +0.7
   * - ``g_pair[2].u_pair.u_ram_a.u_macro``
     - 418
     - 421.2
     - 427.3
     - -6.1
     - 259.4
     - 265.5
     - -6.1
   * - ``g_pair[2].u_pair.u_ram_b.u_macro``
     - 418
     - 415.1
     - 427.3
     - -12.2
     - 251.7
     - 265.5
     - -13.8
   * - ``g_pair[3].u_pair.u_ram_a.u_macro``
     - 418
     - 444.5
     - 434.1
     - +10.4
     - 268.1
     - 265.6
     - +2.5
   * - ``g_pair[3].u_pair.u_ram_b.u_macro``
     - 418
     - 437.7
     - 434.1
     - +3.6
     - 264.5
     - 265.6
     - -1.0
   * - ``g_pair[4].u_pair.u_ram_a.u_macro``
     - 418
     - 423.4
     - 418.6
     - +4.8
     - 261.5
     - 257.1
     - +4.3
   * - ``g_pair[4].u_pair.u_ram_b.u_macro``
     - 418
     - 416.3
     - 418.6
     - -2.2
     - 253.1
     - 257.1
     - -4.0
   * - ``g_pair[5].u_pair.u_ram_a.u_macro``
     - 418
     - 411.6
     - 433.5
     - -22.0
     - 250.3
     - 265.2
     - -14.9
   * - ``g_pair[5].u_pair.u_ram_b.u_macro``
     - 418
     - 440.9
     - 433.5
     - +7.4
     - 264.7
     - 265.2
     - -0.4
   * - ``g_pair[6].u_pair.u_ram_a.u_macro``
     - 418
     - 397.3
     - 416.7
     - -19.3
     - 241.6
     - 256.1
     - -14.5
   * - ``g_pair[6].u_pair.u_ram_b.u_macro``
     - 418
     - 397.8
     - 416.7
     - -18.8
     - 242.0
     - 256.1
     - -14.0
   * - ``g_pair[7].u_pair.u_ram_a.u_macro``
     - 418
     - 431.7
     - 437.0
     - -5.4
     - 261.1
     - 268.2
     - -7.1
   * - ``g_pair[7].u_pair.u_ram_b.u_macro``
     - 418
     - 425.7
     - 437.0
     - -11.4
     - 257.2
     - 268.2
     - -10.9
   * - ``u_store.g_macro[0].u_ram.u_macro``
     - 67
     - 405.6
     - 414.2
     - -8.6
     - 246.3
     - 254.7
     - -8.3
   * - ``u_store.g_macro[1].u_ram.u_macro``
     - 67
     - 438.8
     - 414.2
     - +24.6
     - 265.4
     - 254.7
     - +10.7
   * - ``u_store.g_macro[2].u_ram.u_macro``
     - 67
     - 420.2
     - 414.2
     - +6.0
     - 254.2
     - 254.7
     - -0.4
   * - ``u_store.g_macro[3].u_ram.u_macro``
     - 67
     - 427.7
     - 414.2
     - +13.5
     - 258.2
     - 254.7
     - +3.5
   * - ``u_store.g_macro[4].u_ram.u_macro``
     - 67
     - 428.9
     - 414.2
     - +14.7
     - 257.7
     - 254.7
     - +3.0
   * - ``u_store.g_macro[5].u_ram.u_macro``
     - 67
     - 429.9
     - 414.2
     - +15.8
     - 258.5
     - 254.7
     - +3.8
   * - ``u_store.g_macro[6].u_ram.u_macro``
     - 67
     - 425.8
     - 414.2
     - +11.6
     - 258.8
     - 254.7
     - +4.1
   * - ``u_store.g_macro[7].u_ram.u_macro``
     - 67
     - 429.7
     - 414.2
     - +15.5
     - 260.8
     - 254.7
     - +6.1

The write clocks stand between 22.0 ps before and 24.6 ps after the mean of
their launching registers at SS, and within 15 ps at FF. The macros are
therefore not early against their write cones as a whole. The 44 to 54 ps
of the worst paths come from their particular launching registers
(``g_pair[4].u_pair.r_forward_2`` arrives at 441.3 ps at SS, against a
mean of 418.6 ps for the 418 registers of ``g_pair[4]``). Moving the
macros' clock later would help those paths, but it would cost the hold
that the register files need at their pins at every corner.

Trying the procedure
--------------------

The procedure ``move_hold_off_critical`` in ``flow/scripts/hold_branches.tcl``
was run on a copy of the database in memory, from a scratch script that
loads the stage as above and then calls::

  source flow/scripts/hold_branches.tcl
  move_hold_off_critical 50 15

Nothing was written back into the build. The procedure tries the input net
of each buffer of the chain from the top down, keeps the first move after
which hold through the load stays at least 15 ps at both corners and setup
through the load improves, and otherwise tries an ``HB1xp67`` to
``HB3xp67`` split cell at the load. All six loads of ``hold12035`` moved to
its input net ``_17596_`` at the first try::

  hold_branches: 6 loads moved, 0 split, 0 trials undone, 0 loads kept, 0 idle hold buffers removed
  hold_branches: setup WNS at SS 11.5 ps before, 15.3 ps after

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS at SS (ps)
     - +11.5
     - +15.3
   * - setup WNS at FF (ps)
     - +242.0
     - +242.0
   * - hold WNS at SS (ps)
     - +34.2
     - +34.2
   * - hold WNS at FF (ps)
     - +14.4
     - +14.4
   * - critical loads on shared hold buffers
     - 6
     - 0
   * - ``g_pair[4].u_pair.u_ram_a.u_macro/wdata_in[1]`` hold at FF (ps)
     - +59.5
     - +52.3

The new worst setup path ends at ``g_pair[5].u_pair.u_ram_b.u_macro/wdata_in[17]``
(+15.3 ps) behind the unshared buffers ``hold12276`` and ``hold12277``.
The six moved paths now have over 200 ps of setup slack.

These figures are an estimate. A changed net loses its extracted
parasitics, so ``_17596_`` and ``net12035`` are timed with no wire. That
is optimistic for setup and pessimistic for hold on the moved loads. The
changed connections were neither routed nor extracted again. The trial
took 35 s after loading.

A second trial replaced every net's parasitics with
``estimate_parasitics -placement`` before the call. There the stage times
at +10.1 ps setup at SS and -24.6 ps hold at FF, so it does not match the
routed figures. Only ``_44875_/A`` is critical, and it moved without
changing the WNS, whose path lies elsewhere under that estimate. After the
move ``_17596_`` again showed no wire, so the estimator does not update a
net that the procedure reconnects in the database.

Putting it in the flow
----------------------

The call belongs right after ``repair_timing -hold -hold_margin 15`` and
before ``detailed_placement``, while the HB cells are still allowed. In the
global-route repair rounds and the ECO round this reads::

  unset_dont_use {HB*xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin 15
  move_hold_off_critical 50 15
  set_dont_use {HB*xp67_ASAP7_75t_*}

with ``source flow/scripts/hold_branches.tcl`` next to the other sourced
procedures at the top of the stage. The following is still needed:

- Estimate the parasitics again after the call (``estimate_parasitics
  -global_routing`` in the global-route rounds), since the moved nets carry
  no wire until then. The procedure checks hold on the unwired nets, so it
  errs toward keeping a buffer.
- Split cells are placed on their load and rely on the following
  ``detailed_placement``. In the ECO round they are new cells, so the
  legalization and net count that follow treat them as such, but this was
  not run.
- In the ECO round a moved load's net must be rerouted. The round already
  reroutes every signal net, so nothing else is needed there.
- The search takes one path query per hold buffer with more than one load
  and three per critical load. On rel_1_1 that is 647 buffers, which is
  quick, but a stage with many more critical loads was not timed.

Not run or not checked: no routing, extraction or sign-off of the changed
database, no run of the split path (no load needed it), and no run inside
the flow's stages.
