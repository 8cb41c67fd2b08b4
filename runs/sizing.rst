Engine count at first synthesis
===============================

The number of matching engines was set from the cell count of the first full
synthesis. Each value was synthesized with the same flow settings
(``flow/config.mk``, slow corner, LVT, RVT and SLVT allowed, ``-noabc`` with
an empty adder map), passing ``ENGINES`` as a top-level parameter. The counts
are standard cells without the 24 macros, read from Yosys's ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - ``ENGINES``
     - cells
     - flops
     - cell area (um2)
     - SLVT share
     - schedule cycles
   * - 3
     - 42,769
     - 10,487
     - 6,133
     - 12.7%
     - 1,422 (over the 1,400 target)
   * - 4
     - 47,379
     - 11,331
     - 6,838
     - 11.5%
     - 1,039
   * - 5
     - 51,077
     - 12,207
     - 7,337
     - 9.8%
     - 848
   * - 6
     - 54,472
     - 13,055
     - 7,897
     - 10.4%
     - 721

Five engines come nearest to the planned 50,000 cells (1,077 over), so
``ENGINES`` is 5. Each engine adds about 3,500 cells, of which about 860 are
the flops of its row register. The schedule times are the specification's
formula ``64 P + 11 + E``.

These figures come from the RTL as first integrated, before any timing fix.
The four-engine synthesis ran in the project flow (``make synth``), the other
three in scratch folders with ``VERILOG_TOP_PARAMS``.
