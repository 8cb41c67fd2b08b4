Schedule engine test plan
=========================

The schedule engine is verified at its pins by one self-checking testbench,
``sched_tb``. The reference model runs beside the design and predicts every
output at every edge of both clocks: ``dem_ready``, ``sch_valid``,
``sch_slot`` and ``sch_perm`` on ``clk``, ``ring_out_valid`` and
``ring_out_data`` on ``ring_clk``. Where the specification allows more than
one outcome (the depth of a reset synchronizer, a commit that crosses near a
boundary, the age of a status value), the model keeps every allowed state and
drops those that the pins contradict. The register-file models beside the
design stop the run when a macro sees a read and a write of one address at one
edge. The RTL assertions stay armed once both resets have acted.

Every run also checks, without the model's predicted outputs, that no output
appears twice in a permutation and that ``sch_perm`` and ``sch_slot`` hold
between strobes. It also measures each strobe from the edge at which the
model reads its slot, kept in a queue per slot, and requires 4 cycles. This
latency check does not use the model's strobe queue, so it stands apart from
the model's own check of ``sch_valid``.

You run the bench with ``signoff run signoff/sched.toml --only bench``. Each
run is one ``+test`` argument of the bench in the design description and
passes when its last line is ``BENCH PASS``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - what it checks
   * - ``workload``
     - Four lanes at full rate with random reports for six epochs and pulses
       every 2,048 cycles. ``SCHEDULE_CYCLES`` reads 848. After the demand
       drains, every cell that did not saturate delivered what was reported.
   * - ``uniform``
     - Sixteen slots in every cell before the first pulse give the rotation
       ``s -> (s + t) mod 64`` in all 64 slots of three epochs.
   * - ``exact``
     - Dense, sparse, hot-row and hot-column demand reported in quiet windows,
       with every permutation compared with the model.
   * - ``config``
     - Register values after reset, two writes to one staged register,
       reservation masks, thresholds over the whole 8-bit range, ``enable``
       = 0, and commits from 300 ns before to 20 ns after a boundary.
   * - ``ingest``
     - Four lanes on one bank pair, updates of one word at distances 1 to 4,
       saturation at 255, and traffic through the fold hold-off, followed by a
       conservation check.
   * - ``residue``
     - One report of 200 slots gives 64, 64, 64 and 8 grants in consecutive
       epochs.
   * - ``resets`` (two seeds, one from random register values)
     - Both resets at their minimum length, each reset alone and both together
       in mid-traffic, release at successive cycles of a configuration round,
       and ``rst_n`` whose first synchronized edge falls on the read of row 0
       of a schedule, in set A and in set B, at three phases each.
   * - ``pulses``
     - Pulses early, late and two cycles long, overruns in pass 0, a middle
       pass and the last pass, free-running boundaries, realignment, a commit
       that lands during a drain, and ``CUT_GRANTS`` against the cut-off
       cells.
   * - ``ring``
     - Reads of every address, writes to read-only and unknown addresses,
       ``op`` 2 and 3, frames for other nodes, runs of the wrong length, ring
       reset released at each byte of a frame, status reads while the core is
       in reset, counter reads across a carry, and ``test_mode`` with the exit
       sequence.
   * - ``crossing``
     - 48 core resets at stepped phases under a stream of status reads, and 12
       commits whose boundary comes two ``clk`` edges after the next ring
       edge.
   * - ``saturation`` (revision 1 bench only)
     - Three short epochs 948 cycles apart with no overrun, then a storm of
       pulses every second edge that takes ``SHORT_EPOCHS`` to 0xFFFE and
       ``OVERRUNS`` to 65,531. One more overrun takes ``SHORT_EPOCHS`` to
       0xFFFF, and the next is counted by ``OVERRUNS`` alone. Both counts are
       read at each step. 2,000 more boundaries follow,
       with reads while both hold at 0xFFFF, and a 64-cycle core reset in
       mid-storm. After the reset, both counts are read back to back from the
       first ring cycle of the ready core. The first taken read of each must
       be 0, and the first taken read must come within two handshake rounds.
       A 500-pulse storm then counts
       from 0 again. ``ID`` is read at the start and the end.
   * - ``drain`` (ECO 2 bench only)
     - Boundaries inside one overrun drain. In the first part a schedule is
       cut at the start of pass 1, two more boundaries follow in its drain,
       and the last comes after its slot 0 is written. In the second part a
       schedule is cut late in a pass, so that its predecessor's last slots
       are never reached, and one more boundary falls in the drain. Every
       strobe of the epochs that follow must be all-invalid, and
       ``CUT_SLOTS`` and ``CUT_GRANTS`` must take in the undelivered slots
       when their half is next handed to a writer. The third part puts
       boundaries on the last edge of a drain and on the edge after it.
   * - ``ready_reset`` (ECO 2 bench only)
     - Core resets while all four lanes offer a report in every cycle, with
       ``rst_n`` falling at four phases of a cycle. ``dem_ready`` must be 0 in
       the cycle that ends at the second edge after the fall.

The revision 1 bench has ``RING_NODE`` = 0 and runs only the short form of
``saturation``. The table below lists the targets that cover the rest of
ECO 1. Each one builds from the patched copy that ``make eco-source`` makes.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - what it checks
   * - ``make eco-saturation``
     - ``saturation`` with ``+cuts`` (about 60 s). Every overrun comes after
       row 0 has loaded and cuts pass 0. Random reports of up to 255 slots
       during the first 1,500 overruns put grants into the cut slots, so
       ``CUT_GRANTS`` is read across its wrap at 65,535 (the run fails if it
       never wraps). ``CUT_SLOTS`` wraps three times in the same storm.
   * - ``make eco-saturation-release``
     - The same run on the release 1.2 RTL. It passes only when the run fails
       on ``OVERRUNS`` or ``SHORT_EPOCHS``.
   * - ``make eco-ring-unit``
     - The ring unit bench ``ring_tb`` on the patched RTL, with node 37, so
       that ``ID`` is checked with a nonzero node field. It passes when the
       last line is ``RING TB PASS``.

The ECO 2 bench, from the copy that ``make eco-2-source`` makes, takes
``ENGINES`` as a parameter (5 by default) and adds ``drain`` and
``ready_reset``. With its model, ECO 1's RTL also fails ``resets``, ``ring``,
``crossing`` and ``saturation``, on ``dem_ready`` at reset entry.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - what it checks
   * - ``make eco-2-tests``
     - ``drain`` and ``ready_reset`` on the ECO 2 RTL, with ``ENGINES`` = 5
       and 4. Each must pass.
   * - ``make eco-2-tests-before``
     - The same bench and tests on ECO 1's RTL. Each must fail, on the
       permutation of a strobe or the cut-off counts (``drain``) or on
       ``dem_ready`` (``ready_reset``).

Mutants
-------

The sign-off mutants check draws 30 mutants over all modules and 20 in control
logic, and counts one as caught when a run fails. The rows below are the six
survivors of the default draw before the row 0 phase was added to ``resets``,
numbered as in the check's mutant list.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - number
     - mutant
     - answer
   * - 1
     - Write enable of macro B in bank pair 1 stuck at 1 at the macro pin
     - Caught by the row 0 phase of ``resets``
   * - 9
     - ``access_error`` of the ring node inverted
     - Equivalent at the pins
   * - 10, 97
     - Reset term of the capture clock gates inverted (macro A of bank pair 4,
       macro B of bank pair 2)
     - Equivalent at the pins
   * - 16
     - Read enable of store macro 0 stuck at 1 at the macro pin
     - Equivalent at the pins
   * - 92
     - Bit 1 of the held ``hold_count`` of the sequencer stuck at 0
     - Equivalent at the pins

Like the others, mutant 1 changes no output value. Every clock pin of a macro
is gated by its own port enable, and the wrapper also opens the gate in reset.
A write enable stuck at 1 therefore adds a write only at the first edge of a
reset, since the sweep's write enable is set from the next edge on. That write
puts zeros at address 0, where the sweep starts, and the sweep clears the word
again. The interface description (*Schedule engine interface*, Where requests
meet) rules out a read and a write of one demand macro address at one edge.
The row 0 phase of ``resets`` applies ``rst_n`` so that this first edge is the
read of row 0 of pass 0. The design issues no write there, and the mutant's
stray write meets the read, which the register-file model reports.

To see the phase fail, replace the demand macro wrapper with
``tests/cases/demand_ram_stray_write.sv`` in a copy of the tree and run the
bench. That wrapper ties the write enable of macro B in bank pair 1 to 1 at the
macro pin, and both ``resets`` runs then stop on a read and a write of address
0, while the other runs pass.

Mutants that no test at the pins can catch
------------------------------------------

Ring node error bit (9)
~~~~~~~~~~~~~~~~~~~~~~~

``access_error`` is loaded from the decode at the address byte and held until
the next address byte. Yosys reads the hold as a multiplexer that feeds the
register back, and the mutant inverts the register wherever it is read, in that
feedback and in the status patch. The register therefore toggles at every ring
edge after the address byte, and the patch reads it inverted.

The status byte is patched only at the idle that ends a frame for this node,
when the run counter reads 7. The counter must count from 1 to 7 without a gap,
so the patch always comes exactly six ring cycles after the address byte. By
then the register has toggled five times and holds the inverse of the decoded
bit, and the inverted read returns the decoded bit. Every status byte is the
same as in the design, and nothing else reads ``access_error``.

Capture clock gates in reset (10, 97)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``enable | rst_n`` the gate of a capture register is open in every cycle
out of reset, and in reset only when the register's own enable is set. The
capture registers have no reset and load the macro's read data. That data
changes only at an edge of the macro's read clock, as in the kit's register
file, whose output is a register on that clock, and out of reset the read clock
is gated by the read enable. After any edge out of reset, a capture register
clocked at every edge therefore holds the data of the last read before that
edge. This is the value that the gated register loads at the edge after each
read, so the two registers agree.

In reset the mutant's closed gate keeps an old value where the design loads the
macro's output. Neither is used, because no row reaches the engines and no
update reaches the adder before its own read has reloaded the capture register,
and a suppressed read takes its word from the forwarding registers. The mutant
changes the clock power alone.

Store read enable in reset (16)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read clock of a store macro is gated by its read enable, so a read enable
stuck at 1 matters only at edges where the gate is open and the enable is low.
That happens only in reset, where the wrapper opens every gate. The stray read
loads the word at the read address into the macro's output.

The core reset clears the written bits. The output registers take the capture
beside the macro only for a slot whose written bit was set when it was read,
and load zeros for any other slot. That read reloads the macro's output, and
the capture after it, so every permutation after the reset comes from a read
made after the reset.

The register-file model could see the stray read only if it met a store write
of the same word at the first edge of the reset, while the write bus still
carries a group. Because the reader and the writer use different halves except
while a cut schedule drains, that needs a drain whose group 0 write lands on
the word in the read address register at that edge. The read data is
discarded, and the specification gives no rule for store accesses in reset, so
no test is written for it.

Held value of the hold count (92)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant forces bit 1 of the held value of ``hold_count``, the multiplexer
input that is selected when the slot counter neither restarts nor counts and
the hold count does not increment. ``hold_count`` is cleared at every boundary
and realignment, and it increments only while the counter holds at 2,047 in
pulse mode, up to 16. It can be nonzero only while it increments or once it
has reached 16. The held value is selected before the first pulse and in
free-running mode, where ``hold_count`` is 0, and at 16. Bit 1 is 0 in all of
these cases, so the free-running boundary still comes 2,064 cycles after the
previous boundary.
