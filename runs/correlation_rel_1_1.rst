Global-route estimate against extracted wires on rel_1_1
=========================================================

The repairs of placement and global routing are made on parasitics that
``estimate_parasitics -global_routing`` derives from the global route and the
kit's layer RC (``setRC.tcl``). Sign-off times the extracted wires. This
record measures how far the two stand apart on the final routed database of
run ``rel_1_1`` (``5_3_eco.odb`` with its SPEF ``5_3_eco.spef``), so that the
repair margins of the earlier stages can be set from measured figures.

Method
------

``scripts/correlation.tcl`` reads the database with the stage libraries,
``setRC.tcl``, the dont-use list and the routing layers of the global route
stage. The global router skips every net that already has a wire, so the
script first notes each signal net's routed length by layer and then drops
the wires in its own session. The database file is never written. It then
runs ``global_route -congestion_iterations 50`` with signals on M2 to M7,
clocks on M5 to M7 and a 0.25 adjustment, estimates the parasitics and reads
``flow/sdc/flow.sdc`` with the clock tree built. Clock nets are routed
together with the signal nets, as in the first route of the global route
stage. The later route of the clock nets alone is not repeated, so the
estimated clock tree is the one that the stage's repairs saw.

On the estimate the script picks the 200 worst setup endpoints at the slow
corner and the 200 worst hold endpoints at the fast corner. It then reads the
SPEF at both corners and times the worst path to each of the same endpoints.
Slew is compared on every pin that ``report_check_types -max_slew`` lists at
the slow corner with a slew of at least 0.8 times its limit, in either view.
Every listed pin has the 320 ps limit. The constraints are read once. Their
port budgets count from a reference clock pin, so they follow whichever
parasitics are loaded.

Every difference is extracted minus estimate. A negative slack difference
means the extracted wires are worse, and a positive slew, load, capacitance
or length difference means the extracted or routed figure is higher. The
95th percentile is taken on the adverse side (the 5th percentile for slack),
and "worst" is the adverse extreme. You run the script from the repository
root as below. This run took 4 min 33 s::

  env FLOW_HOME=/opt/orfs/flow BUILD=/var/cache/sched-rel11-build/sched \
    CORRELATION_DIR=/var/cache/sched-exp/s6/corr/rel_1_1 \
    openroad -no_init -no_splash -exit -threads 4 scripts/correlation.tcl

The per-endpoint, per-pin and per-net tables are left in the scratch folder
and are not part of the repository.

Spread
------

On the estimate the slow corner stands at a setup WNS of -52.9 ps and the fast
corner at a hold WNS of -23.8 ps. On the extracted wires these become -0.1 ps
and +14.4 ps. These figures come from this script's timing and not from
sign-off.

.. list-table:: Extracted minus estimate, run ``rel_1_1``
   :header-rows: 1

   * - set
     - count
     - mean
     - median
     - std. dev.
     - p95 (adverse)
     - worst
   * - setup slack at SS (ps)
     - 200
     - +10.17
     - +5.36
     - 26.31
     - -18.45
     - -25.12
   * - hold slack at FF (ps)
     - 200
     - +20.09
     - +17.51
     - 16.80
     - +0.79
     - -0.20
   * - slew at SS, every near pin (ps)
     - 368
     - -76.55
     - -73.04
     - 105.09
     - +165.20
     - +203.55
   * - slew at SS, every near pin (% of limit)
     - 368
     - -23.92
     - -22.82
     - 32.84
     - +51.62
     - +63.61
   * - slew, near on the estimate only (ps)
     - 315
     - -110.36
     - -90.39
     - 64.94
     - -31.11
     - -23.23
   * - slew, near in both views (ps)
     - 7
     - +14.14
     - +13.67
     - 2.43
     - +18.64
     - +18.64
   * - slew, near on the extracted wires only (ps)
     - 46
     - +141.16
     - +156.36
     - 53.92
     - +199.38
     - +203.55
   * - load of the near pins' nets (%)
     - 368
     - -8.25
     - -21.98
     - 63.38
     - +143.89
     - +329.19
   * - wire capacitance, nets of 5 fF or more (%)
     - 4,907
     - -7.15
     - -5.59
     - 25.47
     - +24.42
     - +275.29
   * - routed over guide length, guides of 20 um or more (%)
     - 7,831
     - -12.11
     - -10.18
     - 23.70
     - +1.90
     - +349.30
   * - capacitance per um, same nets (%)
     - 7,831
     - +8.76
     - +9.73
     - 15.96
     - +33.87
     - +68.05

The estimate is pessimistic on most of the block. Hold slack is better on the
extracted wires at all but one of the 200 endpoints, and 315 of the 368
near-limit pins have a lower slew there. The adverse tails come from two
small groups of nets, which are described below.

Causes
------

Wire length and layers
~~~~~~~~~~~~~~~~~~~~~~

The global route is longer than the routed wires. Summed over every signal
net, the guides hold 603,608 um and the wires 483,633 um, and the median net
of 20 um or more is routed 10% shorter than its guide. Most of the surplus
is on M2, which the detailed router uses far less and replaces partly with
M4.

.. list-table:: Length by layer, all signal nets
   :header-rows: 1

   * - layer
     - global route (um)
     - routed (um)
   * - M2
     - 168,676
     - 95,284
   * - M3
     - 219,887
     - 171,190
   * - M4
     - 95,395
     - 109,064
   * - M5
     - 52,684
     - 44,775
   * - M6
     - 61,489
     - 58,509
   * - M7
     - 5,477
     - 4,812

For nets with at least 90% of their length on one layer, the extracted
capacitance per micron is higher than the kit's layer RC. The median is
0.167 against 0.151 fF/um on M3 (+11%), 0.194 against 0.185 on M4 and
0.176 against 0.170 on M5. The extracted resistance per micron, vias
included, is a few percent lower on M3 to M6. The shorter wires and the
higher capacitance per micron nearly cancel, so the median wire capacitance
of a net is 5.6% lower on the extracted wires.

Detours of the detailed router
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 46 pins that only the extracted wires put near the limit lie on 17 nets.
Thirteen of these nets are routed 2.5 to 4.5 times as long as their global
route, to between 85 and 124 um. The wire capacitance follows the length, and
the estimate puts their slew about 150 ps lower. Over all 7,831 nets with a
guide of 20 um or more, 111 are routed at least 1.5 times as long as the
guide and 52 at least twice as long.

.. list-table:: Nets near the limit on the extracted wires only
   :header-rows: 1

   * - net
     - guide (um)
     - routed (um)
     - wire C (fF)
     - worst pin slew (ps)
   * - ``g_pair[3].u_pair.sum_word[56]``
     - 27.9
     - 87.7
     - 4.61 to 17.72
     - 103.5 to 307.1 (``_45887_/A2``)
   * - ``_06974_``
     - 46.2
     - 117.8
     - 7.78 to 20.55
     - 118.2 to 299.3 (``g_pair[4].u_pair.h1_word[31]$_DFF_P_/SI``)
   * - ``_07551_``
     - 25.1
     - 103.5
     - 4.21 to 18.52
     - 86.6 to 274.5 (``_49097_/A``)
   * - ``_06605_``
     - 19.4
     - 86.9
     - 3.14 to 17.61
     - 66.7 to 258.3 (``_46048_/A``)

Clock estimate at the register files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 200 setup endpoints, 42 lose slack on the extracted wires, and 24 lose
more than 10 ps. Apart from one register, these are all write-data pins of
the register files ``g_pair[4].u_pair.u_ram_a``, ``u_ram_b`` and
``g_pair[5].u_pair.u_ram_b``. Each of the 20 worst paths was followed through
the same pins in both views. On the 19 macro paths the data path after the
first pin is 5 to 13 ps faster on the extracted wires, while launch and
capture clock together lose 24.6 to 31.3 ps::

  setup path to g_pair[4].u_pair.u_ram_b.u_macro/wdata_in[5]: slack -25.1 ps, data path after its first pin -6.0 ps, launch and capture +31.1 ps
  setup path to g_pair[5].u_pair.u_ram_b.u_macro/wdata_in[45]: slack -24.6 ps, data path after its first pin -5.1 ps, launch and capture +29.7 ps
  setup path to u_wb_station.out_data[295]$_DFF_P_/D: slack -11.7 ps, data path after its first pin +5.7 ps, launch and capture +6.0 ps

The setup tail is therefore an error of the estimated clock network at the
macro clock pins, not of the data wires. The largest stage growth on these
paths is 7.2 ps, on ``g_pair[5].u_pair.u_ram_b.write_data[45]``, whose 26.8 um
guide on M3 to M5 was routed as 24.8 um mostly on M3 (683.7 to 982.5 ohm).

Net of place6855
~~~~~~~~~~~~~~~~

``place6855`` (``BUFx2``) drives ``net6855`` across the west side to
``_50057_/A1`` and ``_49656_/A``. It is the one net over the slew limit in the
closing run.

.. list-table:: ``net6855`` in both views
   :header-rows: 1

   * - figure
     - estimate
     - extracted
   * - slew at ``_50057_/A1`` (ps)
     - 242.54
     - 322.71
   * - slew at ``_49656_/A`` (ps)
     - 242.71
     - 321.09
   * - slew at ``place6855/Y`` (ps)
     - 195.19
     - 223.09
   * - length (um)
     - 174.4 (global route)
     - 158.7 (routed)
   * - layers (um)
     - M3 25.6, M4 20.5, M5 70.1, M6 34.8, M7 23.4
     - M2 7.9, M3 75.0, M4 12.3, M5 10.3, M6 30.8, M7 22.3
   * - wire capacitance (fF)
     - 27.65
     - 31.52
   * - wire resistance (ohm)
     - 3,725
     - 4,799

This net is not a detour, because the routed wire is 9% shorter than its
guide. The global route carries the long west run on M5, and the detailed
router put 75 um of it on M3 instead. In the kit's layer RC, M3 has 1.9 times
the resistance per micron of M5, so the resistance rises 29% and the capacitance per micron
rises from 0.159 to 0.199 fF/um. The far-end slew is 80 ps higher than the
estimate, which is 25% of the limit. On the estimate the net sits at 76% of
the limit, below the 80% window of this comparison.

Proposed margins
----------------

These margins are for the repairs at placement and global routing, which work
on the estimate. Each one is taken from the spread above.

.. list-table::
   :header-rows: 1

   * - margin
     - value
     - derived from
   * - setup
     - 25 ps
     - worst setup difference of -25.1 ps (p95 -18.5 ps), from the clock at the macro pins
   * - hold
     - 1 ps
     - worst hold difference of -0.2 ps (p95 +0.8 ps)
   * - slew
     - 25%
     - ``net6855`` rose by 25.1% of the limit. Pins near in both views rose by at most 18.6 ps (5.8%)
   * - capacitance
     - 25%
     - p95 of the wire capacitance difference, +24.4%
   * - wire length limit
     - none
     - detoured nets have guides of 19 to 46 um

A setup margin of 25 ps covers every measured endpoint. Because the loss is
in the clock estimate at the register files, the margin is needed only until
the estimated clock tree is corrected there. The measured hold spread needs
only 1 ps, and the estimate is pessimistic at 199 of the 200 endpoints, so the
15 ps hold margin that the stages use now is not set by the wires.

A slew margin of 25% lets the repair stop at 240 ps. That would have caught
``net6855`` at 242.5 ps on the estimate, and it covers every pin that is near
the limit in both views. No slew margin can cover the detoured nets, whose
slew rose by up to 63.6% of the limit, because the estimate cannot see a
detour that the detailed router makes later. Those nets must be repaired on
the extracted wires, as the ECO stage does.

A capacitance margin of 25% follows from the p95 of the wire capacitance
spread. The near-limit loads have a p95 of +144%, but that tail again comes
from the detours.

A maximum wire length does not help. The detoured nets have guides of only 19
to 46 um, so a limit would not reach them. Many nets with guides over 150 um
are routed about 45% shorter and stay well under the slew limit. For example,
``net7091`` (265.6 um of guide) reaches 353 ps on the estimate and 94 ps on the
extracted wires, and ``net6110`` (256.5 um) reaches 376 and 196 ps. A limit would buffer those nets
without need, and ``net6855`` is already caught by the slew margin.

Not checked
-----------

The clock route of the global route stage on its own, the clock guides step,
is not repeated, so the clock part of the setup spread assumes the clock
wires of the combined route. The spread is measured on the final netlist
after every repair, not on the netlist that the earlier stages repaired. The
margins were not tried in a flow run, so their effect on area and on the
routed result is unknown.
