First full pass
===============

Run ``full_1`` took the frozen RTL (commit ``9658544``) from the placed
database of run ``place_ci`` through the clock trees, global and detailed
routing, the ECO round, fill, GDS and the hand-off views with
``make finish views THREADS=8``, and then ran
``signoff run signoff/sched.toml --record`` in full. The stage scripts are
those of commit ``12db2d3``. A sign-off run on the routed database before the
ECO round (run ``route_check``, same scripts up to detailed routing) decided
what the ECO round had to repair.

.. image:: full_1.png
   :width: 600

Stages
------

Setup is at SS and hold at FF, in ps, with 5% on-chip variation, 10% on the
register-file macros and the specification's uncertainty. The clock-tree and
global-route figures use the tool's wire estimates, the others extracted
wires read back into timing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area with macros (um2)
   * - clock trees, repaired
     - +7.4
     - 0
     - +11.6
     -
     -
     - 15,679
   * - global route
     - -29.1
     - -40.3
     - -25.2 (-31.1 at SS)
     - 0
     -
     -
   * - global route, after two repair rounds
     - +2.5
     - 0
     - +13.8
     - 0
     -
     -
   * - detailed route
     - +6.7
     - 0
     - +3.5
     -
     - 0
     - 15,837
   * - ECO start, constraints read after extraction
     - -22.7
     - -612
     - -8.9
     -
     -
     -
   * - ECO end, rerouted
     - +1.4
     - 0
     - +2.4
     -
     - 0
     - 15,839

The tree builder placed 857 hold buffers at the clock-tree stage and 132 more
in the first global-route round. Global routing needed extra iterations to
clear its overflow. The first repair round's setup repair was undone by the
rerouting of the changed nets (-173 ps), and the second round met both.
Detailed routing reached zero violations in 42 minutes on 8 threads, with
473,789 um of signal wire on M2 to M7 and 651,985 vias.

Clock tree
----------

Each macro's read and write clock gate is placed at the macro's clock pins
before the tree is built, and the tree gets a buffer every 40 um. From the
final report (extracted wires, flow constraints):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion
     - skew
     - port registers from the mean
   * - ``clk``
     - SS
     - 370.4 to 496.5 ps
     - 126.1 ps
     - 61.1 ps (window 58.8 ps)
   * - ``clk``
     - FF
     - 223.0 to 308.8 ps
     - 85.8 ps
     - 45.6 ps
   * - ``ring_clk``
     - SS
     - 153.7 to 165.3 ps
     - 11.6 ps
     - 6.4 ps

The worst clock-pin slew at SS is 68.2 ps, at
``g_pair[3].u_pair.h2_word[39]$_DFF_P_/CLK``, a register clock pin. The macro
clock pins, 76.3 ps in run ``route_e5``, are no longer the worst.

What the check before the ECO found
-----------------------------------

Run ``route_check`` signed off the routed database as it came out of detailed
routing. It passed 25 checks and failed four:

- ``slack``: setup -21.4 ps at SS on 56 lane-input endpoints
  (``dem_valid[2]`` to ``g_lane[2].u_lane.spill[12]``). The flow had computed
  the lane inputs' budget from the mean clock arrival before the routed wires
  were read, 16 ps earlier than sign-off's. Hold -9.2 ps at FF in scan shift
  from ``ring_rst_n`` into its synchronizer, a path that function mode waives
  and the flow did not time.
- ``electrical``: 27 pins over the 320 ps slew limit at SS, worst 351.7 ps.
- ``clocks``: 65.5 ps of clock slew at TT on 10 register clock pins, and two
  port registers 59.5 ps from the mean at SS (window 58.8 ps).
- ``record``: no row in ``runs/signoff.csv`` yet.

The ECO round now reads the constraints after extraction and times both reset
pins' hold, and it reroutes every signal wire after its repairs (routing over
the old wires counted over a million false violations on a test database).
It resized 22 cells, inserted 5 buffers for slew and 16 hold buffers.

Sign-off
--------

``signoff run signoff/sched.toml --record``, both modes, at SS, TT and FF
with extracted wires: **SIGNOFF FAIL**, 23 checks passed, 3 failed (routing,
drc, lvs), 2 open (clocks, electrical), 5 not applicable (frozen, antenna,
rebuilt, levels, faults; record wrote its first figures). The whole run took
about 30 minutes with 8 jobs.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - slack
     - pass, 36 of 36
     - setup +1.35 ps at SS (``r_set`` into a macro ``wdata_in``), hold +2.4 ps
       at FF, both modes
   * - routing
     - fail
     - 5,486 corner-spacing and 26,626 minimum-area markers on M2 to M7 from
       the router's checker, 5 others on M3
   * - drc
     - fail
     - 17,346 V1 enclosure (V1.M2.EN.2), 217 M2 and 1,376 M3 corner-spacing
       (M2.S.6, M3.S.6), 8 V1.S.3; 14 database wires missing from the GDS
   * - lvs
     - fail
     - the same 14 M2 wires missing from the GDS; ports, shorts and opens pass
   * - clocks (open)
     - fail
     - clock pin slew 64.1 ps at TT on 10 register clock pins (limit 60);
       two port registers 59.1 ps from the mean at SS (window 58.8)
   * - electrical (open)
     - fail
     - 8 pins over the 320 ps slew limit at SS, worst 344.0 ps at
       ``_49550_/A``
   * - ir
     - pass
     - 1.17% on VDD, 2.84% on VSS (limit 3%), fed at the bump pads, worst at
       ``g_pair[0].u_pair.u_ram_a`` in the upper left corner
   * - power
     - pass
     - 95.14 mW at TT on the ``workload`` run, 79.13 mW of it in the macros
       (44 mW added by the specification)
   * - bench, gatesim, coverage, mutants
     - pass
     - every run on RTL, synthesized and final netlists; 99.85% of lines and
       99.60% of branches; 26 of 30 and 18 of 20 mutants caught
   * - equiv, rtl, structure, crossings, size
     - pass
     - 246 crossings, each under a listed scheme
   * - placement, macros, grid, corners, parasitics, sdc, constrained,
       exceptions, goals, design, lock
     - pass
     - die 35,594 um2, cell area 9,659 um2, 61,954 placed cells

The routing and DRC markers were not in run ``route_check``, where both
passed on the database straight from detailed routing. The ECO round wrote its
database after extracting it, and ``extract_parasitics`` drops the router's
patches, which is what the markers show (minimum area, via enclosure, corner
spacing). Commit ``5f5506e`` writes the database first. The 14 missing M2
wires also appeared only after the ECO round and are not explained yet.

The own checks on this run's final database and netlist:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (R16)
     - pass after the clock-gate model fix (commit ``0b0d499``): 12,250 flops
       on 9 chains (1,451, 1,448 x 6, 1,442 and 669), exit sequence as
       specified
   * - four-state simulation (R4)
     - pass, no control output unknown after reset
   * - SLVT share
     - pass, 5.0% of cells (limit 35%)
   * - utilization of the L
     - pass, 54.3% cells and macros, 42.3% cells alone over the L less the
       macros
   * - latency bounds
     - pass, row address to engine 0 in 4 cycles for all 16 banks, slot
       boundary to the pins in 4 cycles
   * - clock tree
     - fail: port registers 61.1 ps from the mean at SS (window 58.8), and
       229 of 18,410 clock network pins over 60 ps of slew at SS, worst
       140.7 ps at ``clkbuf_leaf_2_clk/A``
   * - floorplan note
     - pass, written to ``doc/floorplan.rst`` from this database
   * - bad cases
     - every check failed on its bad input. The floorplan note's case first
       crashed extraction on the routed database, since it removed a macro
       and left the wires to its pins. The case now drops those wires too,
       and the note then fails with ``no demand macro for bank 3, set B``.

Rerun with the ECO fix
----------------------

Run ``full_2`` repeated the ECO round, fill, GDS and views with the scripts of
commit ``5f5506e``, which writes the ECO database before extracting it, and
ran ``signoff run signoff/sched.toml --record`` in full again. The ECO round
made the same repairs and routed to zero violations in the same way, and the
timing, power and drop figures equal those of ``full_1``.

The router's checker, the DRC deck and the GDS trace now find nothing: the
routing, drc and lvs checks failed only on their pending rows, which had
nothing under them any more, and those rows are removed. The 14 missing M2
wires were the same dropped patches. Clock slew, port-register skew and data
slew stay open with the figures above. The verdict was SIGNOFF FAIL because of
the three emptied rows; the run was not repeated after removing them, so the
OPEN verdict that should follow is not yet shown by a run.

The own checks on the ``full_2`` database give the same results as above,
including the clock tree miss, and the floorplan note's table is unchanged.

Not checked
-----------

- The fakeregfile macros have no layout in the kit. They stream as empty
  cells, so DRC and the GDS trace see only their LEF pins and obstructions.
- ASAP7 has no LVS deck and no antenna rules, so LVS is a trace of metal and
  vias to the cells' pins, and antennas are not judged.
- The macro timing is the kit's typical view with a 10% derate at every
  corner.
- The Liberty views were written one corner per session, slow and fast. No
  typical view was written, and none was compared with flat timing, since the
  design is flat.
