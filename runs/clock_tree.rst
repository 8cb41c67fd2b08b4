Clock tree rework
=================

Run ``full_2`` left the clock tree over the 60 ps slew limit and two port
registers outside their skew window. The stage scripts were rebuilt on a new
machine from a clean checkout with ``make signoff THREADS=8`` (run
``full_2r``, stage scripts of commit ``2331733``), and the tree was then
reworked in two steps, each taken from synthesis through sign-off in one
``make signoff`` run: ``full_3`` (commits ``0a4d0fc`` and ``6c93d1d``) and
``full_4`` (commit ``0810d26``). The RTL is that of commit ``9658544`` in
every run.

.. image:: full_4.png
   :width: 600

Cause
-----

The tree builder stops splitting a region once it holds fewer than 15 sinks.
The lowest nets of the gated trees then spanned up to 60 um, and the buffer
driving 16 leaf buffers of ``u_wb_station.data_clk`` gave them 126 ps of slew
at SS on the placement estimate. The builder also characterizes its buffers
up to Liberty's 320 ps limit, so nothing in it aims at 60 ps.

After routing, a second cause showed up in ``full_3``. The builder leaves some
leaf buffers at their branch point. 55 of 1,212 leaf buffers stood more than
10 um from the center of their registers, up to 30 um and across a macro. The
leaf net of ``g_pair[3].u_pair.h2_clk`` was routed on M2 and M3 with a 70 um
detour around the macro and gave four registers 92 ps of slew at TT.

Fixes
-----

- ``cts.tcl`` limits the fanout to 8 while the tree is built, which adds a
  level in the crowded regions, and lifts the limit before timing repair.
- ``cts.tcl`` moves each leaf buffer that stands more than 10 um from its
  registers' center to that center before legalization (52 moved in
  ``full_4``).
- ``cts.tcl`` upsizes, in up to four passes, the buffer or clock gate that
  drives any clock net whose slowest load is over 40 ps at SS on the estimate
  (BUFx8 to BUFx24, ICGx5 to ICGx8DC). 123 drivers were upsized in
  ``full_4``, and 19 nets stayed over 40 ps at the largest size.
- ``eco.tcl`` repairs slew with a 20% margin, before and after the hold
  repair, and repairs hold to 15 ps instead of 10.

The placement-estimate comparison that chose the fanout limit and the 40 ps
target was made on one placed database: pins over 60 ps at SS fell from 155
to 1 and the core tree's skew from 92 to 81 ps. A sink-cluster diameter of
30 um, a characterization limit of 50 ps and a repair of long clock wires
(``repair_clock_nets -max_wire_length``) were also tried there. Each left
more pins over the limit or raised the skew (the wire repair to 110 and
206 ps) and was dropped.

Results
-------

Sign-off figures are from ``signoff run`` in both modes at SS, TT and FF, and
the clock-network figures from the own clock-tree check on extracted wires.

.. list-table::
   :header-rows: 1

   * - figure
     - ``full_2r``
     - ``full_3``
     - ``full_4``
   * - register clock pin slew at TT (limit 60 ps)
     - 94.0 ps, 23 pins over
     - 92.1 ps, 5 pins over
     - 52.0 ps, pass
   * - port registers from the mean at SS (window 58.8 ps)
     - 63.0 ps, 1 over
     - 50.4 ps
     - 47.3 ps, pass
   * - clock network pins over 60 ps at SS
     - 251 of 18,410, worst 141.3 ps
     - 22 of 19,008, worst 95.6 ps
     - 35 of 19,008, worst 86.1 ps
   * - core clock skew at SS
     - 131.6 ps
     - 156.6 ps
     - 148.2 ps
   * - setup at SS
     - +3.8 ps
     - +11.2 ps
     - +16.3 ps
   * - hold at FF
     - +4.2 ps
     - -16.3 ps, 9 endpoints
     - -11.9 ps, 1 endpoint
   * - data pins over 320 ps at SS
     - none
     - 1, 320.8 ps
     - 2, 323.1 ps
   * - clock power at TT
     - 8.21 mW
     - 9.74 mW
     - 9.75 mW
   * - total power at TT
     - 95.13 mW
     - 96.66 mW
     - 96.67 mW
   * - IR drop, VSS
     - 2.84%
     - 2.86%
     - 2.86%
   * - placed cells
     - 61,949
     - 62,021
     - 62,397

In ``full_4`` sign-off's ``clocks`` check passes, and its pending row was
removed. The verdict of that run was SIGNOFF FAIL, since the ``clocks`` row no
longer had a miss under it and the hold miss had no row yet. After the rows
were changed, ``signoff run --only slack,electrical,clocks`` on the same
database found slack and electrical open under their rows and clocks passing.
The full run was not repeated.

What is still open
------------------

- Hold at FF on one scan path, ``u_wb_station.out_data[68]`` to
  ``g_pair[3].u_pair.r_addr[5]/SI``, -11.9 ps. The ECO round repaired hold to
  15 ps and then rerouted every wire, clock nets included, which moved that
  path by at least 27 ps. In ``full_3`` the same effect left nine endpoints at up
  to -16.3 ps. Keeping the clock wires in the ECO reroute, or a second,
  metal-only round for the last endpoints, has not been tried.
- Two data pins at 323.1 ps, 1% over the limit, after the ECO's reroute.
- The own clock-tree check: 35 clock network pins over 60 ps at SS, all at
  buffer inputs. The worst are the ring clock's root buffer (86.1 ps, fed from
  the port) and the leaf buffers of ``g_pair[3].u_pair.h2_clk``, whose input
  net grew when they were moved to their registers (85.1 ps). The placement
  estimate put the ``g_pair[3]`` nets at 40 ps or less, so routing roughly
  doubled their slew.
- Skew at SS rose to 148 ps on extracted wires against 81 ps on the
  placement estimate. Sign-off sets no limit on it, and the port registers
  stay within their window.

Noticed and left alone
----------------------

- The clock-tree stage's hold repair reported 6,380 inserted buffers in
  ``full_3`` and ``full_4`` against 857 in ``full_2r``, for the same area
  growth (4.9% against 4.8%), while the placed cell count grew by only 448.
  This was not looked into.
- ``full_2r`` repeated the stage scripts of ``full_2`` on another machine
  and did not reproduce its figures: clock pin slew rose from 64.1 to 94.0 ps
  at TT, and the data slew misses went away.
- On this machine at 8 threads, synthesis through placement took 8 minutes
  (``full_2r``). In ``full_4`` the clock-tree stage took 10, global routing
  12, detailed routing 23, the ECO round 29, fill, GDS and views 9, and
  sign-off with the own checks about 30.
