Design review
=============

The plan of the schedule engine was reviewed against its requirements before
design work started, by reading and arithmetic only. A second review of the
plan followed and added cases S1 to S4. Each row gives the failing case, its
severity, the fix now in the specification, and the bench run, assertion,
script or sign-off check that covers it. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With 3, 5 or 6 engines the last pass builds slot 64 or 65, whose
       all-invalid write would land on slot 0 or 1.
     - high
     - A slot of 64 or more makes no grant and no store write.
     - RTL assertion in ``engine_chain``. Unit bench of the chain at 3 to 6
       engines. ``uniform``.
   * - R2
     - A pulse one cycle after the counter wraps, or a pulse two cycles long,
       hands the reader a stale half that is still marked complete.
     - high
     - Written bits per slot, cleared on delivery and when the half is handed
       to a writer. Boundaries on the rising edge. Counter holds at 2,047.
       Free-running only after 2,064 cycles without a pulse.
     - ``pulses`` (2,049-cycle spacing, two-cycle pulse, every permutation
       checked against the model).
   * - R3
     - An early pulse stops a schedule after rows were decremented, and none of
       those slots is output. Later slots are cut off with no trace.
     - high
     - The pass in progress finishes, finished slots are delivered, and status
       counts overruns, short epochs, cut-off slots and cut-off grants.
     - ``pulses`` (pulses at 1,000 and 1,500 cycles and in the last write-back,
       conservation with ``CUT_GRANTS``).
   * - R4
     - A gated register group misses its synchronous reset and drives X.
     - high
     - The clock gate wrapper opens the gate in reset. Valid, ready, state and
       counter flops are not gated.
     - Four-state Icarus run after reset. Sign-off ``gatesim`` from random
       starts and from all ones.
   * - R5
     - A 64-bit mask written as two ring frames crosses half-written.
     - high
     - Staging registers and a ``COMMIT`` register that copies them in one ring
       cycle.
     - ``config`` (mask words written around a boundary, each epoch obeys one
       whole mask).
   * - R6
     - A residue stays in a set that is scheduled only every other epoch.
     - medium
     - The last pass folds the residue into the accumulating set.
     - ``residue`` (200 slots give 64, 64, 64, 8 in consecutive epochs).
   * - R7
     - Drop on the grid is over 3% with one feed point per bump.
     - high
     - Each bump is fed over its 16 um pad on the M9 straps. Strap pitch set
       from the drop map.
     - Sign-off ``ir`` on the placed and on the routed design.
   * - R8
     - SRAM clock pins on a register leaf slow and skew the port registers.
     - medium
     - Own gated drivers for the macro clock pins, balanced to the tree.
     - Sign-off ``clocks``.
   * - R9
     - The far arm cannot hold a stacked bank pair, and the cell estimate has
       no hold buffers.
     - medium
     - Single macros in the far arm. Halos and hold-buffer room in the area
       budget.
     - ``make check-floorplan`` in CI, and the bank distance table of the
       floorplan note.
   * - R10
     - A reset of one domain corrupts bundled data being captured.
     - medium
     - Held data without reset, loaded only at the start of a round. Resets act
       on request, acknowledge and state.
     - RTL assertion in both crossings. ``resets`` (each reset at each cycle of
       a round).
   * - R11
     - After reset the counter runs while the banks are cleared, and random
       memory contents are granted.
     - medium
     - The counter holds and pulses are ignored until the sweep ends.
     - ``resets`` (random memories, no reports, no grant in three epochs).
       Sign-off ``gatesim`` from all ones.
   * - R12
     - The ring misses a short core reset or reports old status as taken.
     - medium
     - Core ready in the status bundle, status reads not taken until it is
       set, ``rst_n`` at least 32 cycles.
     - ``resets`` (status read every ring cycle after the core reset).
   * - R13
     - The ring node leaves reset inside a frame, splits a gapped frame or
       tears a counter read.
     - medium
     - Wait for an idle cycle. A frame is exactly seven bytes. Writes after the
       frame ends. Reads take a snapshot at the address byte.
     - ``ring``.
   * - R14
     - Same-word updates meet in the read-modify-write pipeline, or an update
       lands after its set was read.
     - medium
     - Forwarding by set and address. The set is fixed at the grant. The first
       row read follows the last ingest write.
     - ``ingest`` (distances 1 to 4). ``workload`` (updates across every
       boundary). Macro model assertion.
   * - R15
     - The kit's macro models have wrong ports and OR their writes, and hide
       the read-write hazard.
     - medium
     - Own macro models with the LEF's pins and an assertion on a read and a
       write of one address at one edge.
     - Every bench run. The assertion is seen to fire once on a planted
       conflict in the models' unit test.
   * - R16
     - ``test_mode`` has no function, and after scan the outputs can show a
       transfer.
     - low
     - ``test_mode`` bypasses the reset synchronizers and holds ``sch_valid``,
       ``dem_ready`` and ``ring_out_valid`` low. Exit sequence specified.
     - Scan shift simulation through every chain, ending with the exit
       sequence.
   * - R17
     - The counter phase after reset makes the first pulse a false overrun.
     - low
     - The sequencer waits for the first pulse.
     - ``resets`` (overrun count stays 0).
   * - R18
     - The ``dem_ready`` rule of the plan does not match a two-entry buffer.
     - low
     - The interface description gives the exact rule.
     - ``ingest`` (four lanes on one bank pair, ready checked every cycle).
   * - R19
     - The reader half toggles one cycle early and repeats the old slot 0.
     - medium
     - The half changes at the boundary edge, and the slot address is formed
       from it.
     - ``exact`` (different demand in consecutive epochs, slot 0 checked).
   * - R20
     - The group 7 write of a pass takes the slot of the next pass's row.
     - medium
     - Slot and half are captured with the group.
     - ``exact`` and ``uniform``. RTL assertion on the write address.
   * - R21
     - Counted from the pulse at the port, the output path takes 6 cycles.
     - medium
     - The latency counts from the sampling edge, and the read address of each
       slot is formed one cycle early. 4 cycles.
     - Every bench run measures the latency at the pins.
   * - R22
     - The engine pick misses the cycle with the threshold compare inside it.
     - high
     - Threshold results carried with the row. SLVT in the engines within the
       35% cap.
     - Placed timing at SS. SLVT share script.
   * - R23
     - Free-running macro clocks cost 157 mW and 6% drop.
     - high
     - Each macro clock pin is gated by its own enable.
     - Sign-off ``power`` and ``ir``.
   * - R24
     - The cell estimate is too low for the outline.
     - medium
     - The outline is taken from the synthesized area at RTL freeze.
     - Area figures in the run table.
   * - R25
     - The region table left stacked pairs in the far arm and the sequencer
       unplaced.
     - medium
     - A packing with coordinates in the floorplan script.
     - ``make check-floorplan`` and the placed layout picture.
   * - R26
     - Synthesis maps the two-half find-first to a linear chain.
     - medium
     - The RTL writes the prefix in log-depth form.
     - Placed timing at SS.
   * - S1
     - An overrun boundary applies a new mask and thresholds to a pass that
       is still running, so a freed slot gets bulk grants from the old
       schedule.
     - high
     - Configuration is sampled at the boundary and loaded when the schedule
       starts. Mask, thresholds, enable and half belong to one schedule.
     - ``pulses`` and ``config`` (commit near an overrun boundary).
   * - S2
     - A late pulse after the counter wraps outputs slot 0 twice or swaps the
       reader half twice.
     - high
     - The counter holds at 2,047 without a slot boundary. The half toggles
       only at taken boundaries. Realignment restarts the counter without a
       second slot 0.
     - ``pulses`` (pulses at 2,049 and 2,053, missing pulse and realign).
   * - S3
     - An unwritten slot gives no strobe, so the crossbar keeps an older
       permutation through a reserved slot.
     - medium
     - Every slot boundary strobes ``sch_valid``, with an all-invalid
       permutation for an unwritten slot.
     - ``pulses`` and ``config`` (strobe at every boundary).
   * - S4
     - The enlarged outline leaves out hold buffers and repeaters.
     - medium
     - The outline is sized from the synthesized area plus 1,250 um2 of hold
       buffers and 400 um2 of repeaters, at 52%.
     - Outline derivation in the specification and the run table.

ECO 1
-----

ECO 1 was read, from the requirements, the specification and the patch, by a
reviewer who had no part in the change. No fault was found in the RTL. The
rows below are the weaknesses found in the bench and the documents, and what
was done about each. ``saturation`` is a run of the revision 1 bench, and the
make targets build from the patched copy that ``make eco-source`` makes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Every boundary of the storm is both an overrun and a short epoch, so
       the two counts read the same at every step. A netlist in which each
       count's hold is gated by the other count passes.
     - bench
     - ``saturation`` starts with three short epochs and no overrun, so
       ``SHORT_EPOCHS`` reaches 0xFFFF while ``OVERRUNS`` is 65,532. Both
       are read there and after one more overrun, which only ``OVERRUNS``
       counts.
     - ``saturation``, ``make eco-saturation``
   * - E2
     - The read aimed at the first ring cycle of the ready core after the
       mid-storm reset is never taken, and a read that is not taken returns
       0, so it cannot see a count that survived the reset.
     - bench
     - Both counts are read back to back from that ring cycle. The first
       taken read of each must return 0, and the first taken read must come
       within two handshake rounds (200 ns).
     - ``saturation``
   * - E3
     - The strobe latency was taken from the model's own strobe queue and
       read 4 by construction.
     - bench
     - The bench keeps the edges at which the model reads each slot in a
       queue per slot and measures every strobe from the oldest entry.
     - Every bench run
   * - E4
     - The system bench has ``RING_NODE`` = 0, so the node field of ``ID``
       is never seen. No run makes ``CUT_GRANTS`` wrap, and only the
       ``+cuts`` form makes ``CUT_SLOTS`` wrap.
     - bench
     - ``make eco-ring-unit`` runs the ring unit bench (node 37) on the
       patched RTL. The ``+cuts`` form sends random reports during its first
       1,500 overruns, and fails unless ``CUT_GRANTS`` wraps. Open: the
       ``+cuts`` form takes about 60 s, more than the 40 s of the whole run
       list, so it stays a make target and the run list checks neither wrap.
       No system bench build with a nonzero ``RING_NODE`` was added.
     - ``make eco-ring-unit``, ``make eco-saturation``
   * - E5
     - *Schedule engine test plan*, Runs, has no row for ``saturation``, and
       its sentence on the strobe latency check no longer held.
     - document
     - Rows for ``saturation`` and the three ECO targets, and the latency
       sentence rewritten to match E3.
     - None (document)
   * - E6
     - *Schedule engine interface*, Registers, gives the reset value of
       ``ID`` as a base whose bits 15:8 are 0 plus a revision number.
     - document
     - The row gives ``0x5C4E0000 + 256 * revision + RING_NODE`` and the
       value for each revision.
     - ``saturation`` (node 0), ``make eco-ring-unit`` (node 37)
   * - E7
     - The model now starts the next schedule at an overrun that comes before
       row 0 has loaded, where it stopped the run before.
     - none
     - None needed. The RTL of both revisions starts the next schedule at
       that boundary, and the specification's new sentences describe it.
     - ``saturation`` (every storm boundary after the first)

ECO 2
-----

Two faults of release 1.3's RTL were found after its release. The rows below
give each one, what ECO 2 does about it, and the weaknesses found while its
tests were written. ``drain`` and ``ready_reset`` are runs of the ECO 2 bench,
and its make targets build from the copy that ``make eco-2-source`` makes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Two or more boundaries in one overrun drain take the reader back to a
       half that no schedule has taken since the reader left it. A slot still
       written there (a late group of the cut schedule, or an undelivered slot
       of the schedule before it) is output with its grants, in an epoch in
       which no schedule was built, and is not counted as cut.
     - high
     - The sequencer loads a stale flag with ``cut`` at every boundary, and
       the store delivers nothing while the flag is set. The model keeps a
       flag for each half, set when the half is handed to a writer and
       cleared when the reader leaves it.
     - ``drain``, ``make eco-2-tests``, ``make eco-2-tests-before``
   * - F2
     - ``dem_ready`` is still 1 in the cycle that ends at the edge at which
       the synchronized core reset clears the lanes, so the reports that
       transfer at that edge are lost.
     - high
     - ``dem_ready`` is gated by the synchronized reset. The lanes take it
       from the synchronizer's last stage through a chain of spare inverters
       of their own, since the reset tree reaches them too late for the
       640 ps output budget.
     - ``ready_reset``, ``make eco-2-tests``, ``make eco-2-tests-before``
   * - F3
     - A boundary on the last edge of a drain, or on the edge after it, stopped
       the model, or counted one overrun too many and handed over the wrong
       half.
     - bench
     - The model takes both as a boundary with no schedule running, as the
       RTL does.
     - ``drain`` (third part)
   * - F4
     - The first part of ``drain`` sees the fault only while slot 0 of the cut
       schedule is written between the second and third boundaries. A change
       of the engines' latency would leave it passing on either RTL.
     - bench
     - Not changed. The second part does not depend on that edge.
     - ``drain`` (second part)
   * - F5
     - ``ready_reset`` covers resets of a running core only, not one during
       the clear sweep, the fold hold-off or with full lane buffers.
     - bench
     - Not changed. The model holds ``dem_ready`` to 0 from that edge in
       every run, so every core reset of ``resets``, ``ring``, ``crossing``
       and ``saturation`` checks it too, and each of them fails on ECO 1's
       RTL.
     - ``resets``, ``crossing``

Speed grade at 950 MHz
----------------------

The grade's plan was reviewed against its budgets, from the requirements and
the plan, by reading only. Both rows are about the clock tree and the path
groups at 1.052 ns, and are covered by the path-group tables of the grade's
runs (``scripts/path_groups.tcl``, recorded in *950 MHz grade*, the grade's
run record).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan booked 65 ps from balancing the engine cluster's tree,
       counting the whole 85.4 ps of reported skew on the worst engine path
       as tree skew. Without the 5% derate the launch is 454.1 ps and the
       capture 412.0 ps, so 42.1 ps is skew and 43.3 ps is derate, which
       balancing does not remove.
     - medium
     - The tree target is a skew of 20 ps between the mean arrivals of each
       engine's free-mask registers and of each entry gate's registers, with
       the shared branch reported from the reconvergence figure. The clock
       is booked at about 80 ps of derated skew on these paths, and the
       free-mask loop, which starts and ends on the same registers, has a
       budget line of its own (the specification's section on the grade).
     - Placed and routed timing of the grade at SS, each engine's free-mask
       group and free-to-free loop with launch, capture and reconvergence:
       runs ``place_950``, ``grt_950_1`` to ``grt_950_3``, ``route_950_1``
       and ``grade_950``.
   * - G2
     - The write-back group (engine 4's ``row_ge[10]`` to
       ``u_wb_station.out_data[319]``) kept +15.6 ps at 850 MHz, so -108.4 ps
       at 1.052 ns, with a 117 ps ``HB4xp67`` hold buffer and 64.9 ps of
       derated skew outside the engine cluster.
     - low
     - The group has its own budget line and its own tree target (the
       station's output registers within 20 ps of engine 4's row
       registers). The hold buffers are sized down to what hold needs after
       the global-route repair, so no ``HB4xp67`` is kept where a smaller
       cell holds 15 ps, and hold at FF is measured again after the flavour
       assignment.
     - Routed timing of the grade: the write-back group's worst setup path
       at SS and hold at FF, with the hold cells on them: runs
       ``route_950_1`` and ``grade_950``.
