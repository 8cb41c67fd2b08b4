Run table
=========

Every run that decided something, newest last. Timing is at SS for setup and
at FF for hold unless a corner is named, in ps, with 5% on-chip variation, 10%
on the register-file macros and the specification's uncertainty. Placement
and clock-tree figures use estimated wires, the routed figures extracted ones.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - ``sizing``
     - ``a11630c``
     - synthesis, 3 to 6 engines
     -
     -
     -
     -
     -
     - 6,133 to 7,897
     - ``sizing.rst``
   * - ``place_e5``
     - ``a720790``
     - placement, ideal clocks
     - +71.7
     - 0
     - +10.1
     -
     -
     - 7,564 (14,537 with macros)
     - ``place_e5.rst``
   * - ``route_e5``
     - ``a720790`` with the stage scripts of ``ae8b975``
     - detailed route
     - +97.5
     - 0
     - -37.1 (-28.1 at SS)
     - 0
     - 0
     - 9,879 (15,871 with macros)
     - ``route_e5.rst``

   * - ``power_route_e5``
     - as ``route_e5``
     - power and drop on the routed database
     -
     -
     -
     -
     -
     - 95.0 mW, 0.70% drop
     - ``power_route_e5.rst``
   * - ``eco_e5``
     - as ``route_e5``
     - ECO round, stopped
     -
     -
     -
     -
     -
     - segmentation fault in detailed route
     - this table

   * - ``place_ci``
     - ``78f8abc``
     - placement, ideal clocks, in a clean clone through ``.ci/run``
     - +119.2
     - 0
     - +9.2
     -
     -
     - 7,297 at synthesis, 50,505 cells
     - this table

The ``route_e5`` run's RTL predates commit ``9658544``, which moved the pass
threshold select out of the first engine's cycle. No run of the later RTL has
reached routing yet.
