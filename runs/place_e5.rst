Trial placement with five engines
=================================

Run ``place_e5``: ``make place THREADS=8`` at commit ``a720790``, the first
placement of the full design with ``ENGINES`` = 5 on the L-shaped floorplan.
Scan flops are swapped and stitched, clock gates are in place, and timing is
read at SS and FF with ideal clocks, 5% on-chip variation (10% on the macros,
which have a typical view only) and the specification's uncertainty.

.. image:: place_e5.png
   :width: 600

The outline came from the synthesized cell area of 7,418 um2, plus 1,250 um2
of macro hold buffers and 400 um2 of repeaters, with the 5,992 um2 of macros at
52% of the L. The core is 230.256 x 153.360 um, with a notch of 92.556 x
69.660 um. Placement reported 48.6% utilization of the free area.

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - SS
     - +71.7 ps
     - 0
     - +34.0 ps
     - 0
   * - FF
     - +315.7 ps
     - 0
     - +10.1 ps
     - 0

The worst setup path runs from the pass tag of the transport station to the
threshold flags of the first engine's row register. The pass number selects
the pass threshold through a buffered fan-out of 24 and 16 loads, and the
8-bit compare of every cell follows in the same cycle::

  tag_pass[0][13]/QN (SDFHx1_ASAP7_75t_L)          122.3  122.3 ^
  place5851/Y (BUFx3_ASAP7_75t_L)                   93.3  769.9 ^
  u_chain.g_engine[0].u_engine.row_gt[6]/D                1046.8 v
  slack (MET)                                                71.7

That path meets timing with ideal clocks but leaves little for the clock tree.
Selecting the pass threshold one stage earlier, in the sequencer, and carrying
it with the row would take the select out of the cycle.

SLVT was 8.3% of the standard cells (``scripts/slvt_share.tcl``), against the
35% limit. The clock tree, routing and sign-off were not part of this run.

Fix and result
--------------

Commit ``9658544`` selects the pass threshold, the first engine's slot, start
and reserved flag when the row address is loaded, and carries them with the
row. The same flow in a clean clone (run ``place_ci``, commit ``78f8abc``, the
placement step of ``.ci/run``) then gave:

.. list-table::
   :header-rows: 1

   * - figure
     - ``place_e5``
     - ``place_ci``
   * - setup WNS at SS
     - +71.7 ps
     - +119.2 ps
   * - hold WNS at FF
     - +10.1 ps
     - +9.2 ps
   * - cells at synthesis
     - 51,284
     - 50,505
   * - SLVT share
     - 8.3%
     - 5.2%
   * - utilization of the L
     - 50.2%
     - 50.0%
