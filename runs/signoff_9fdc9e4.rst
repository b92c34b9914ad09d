First full sign-off
===================

The first whole sign-off run judged the layout that ``make gds`` built from a clean clone at commit ``9fdc9e4``: the split-array floorplan, the tree grown from each clock pin, routing on Metal2 to Metal5 and the merged GDS.
It took 54 minutes with 8 cores.
Every check that applies passed but ``record``, which failed only because ``runs/signoff.csv`` had no row yet, so the verdict was SIGNOFF FAIL.
The DRC ran the kit's main rules; the extra rules were left out, as a release leaves them out above 10,000 cells.

.. code-block:: text

   N/A frozen the configuration freezes nothing
   N/A rebuilt no [[rebuilt]] view is listed
   PASS lock 2 of 2 items passed, 0 s
   PASS design 14 of 14 items passed, 3 s
   PASS size 2 of 2 items passed, 44 s
   PASS bench 16 of 16 items passed, 73 s
   PASS structure 6 of 6 items passed, 187 s
   PASS placement 3 of 3 items passed, 192 s
   PASS coverage 3 of 3 items passed, 200 s
   PASS grid 7 of 7 items passed, 313 s
   PASS antenna 1 of 1 items passed, 351 s
   PASS crossings 7 of 7 items passed, 479 s
   PASS equiv 6 of 6 items passed, 689 s
   PASS macros 15 of 15 items passed, 739 s
   PASS electrical 19 of 19 items passed, 956 s
   PASS parasitics 3 of 3 items passed, 960 s
   PASS slack 39 of 39 items passed, 974 s
   PASS corners 12 of 12 items passed, 974 s
   PASS gatesim 24 of 24 items passed, 1564 s
   PASS exceptions 3 of 3 items passed, 1576 s
   PASS constrained 19 of 19 items passed, 1578 s
   PASS clocks 16 of 16 items passed, 1581 s
   PASS sdc 23 of 23 items passed, 1590 s
   PASS power 4 of 4 items passed, 1987 s
   PASS routing 6 of 6 items passed, 2315 s
   PASS rtl 6 of 6 items passed, 2373 s
   PASS ir 2 of 2 items passed, 2902 s
   PASS mutants 2 of 2 items passed, 3082 s
   PASS lvs 12 of 12 items passed, 3086 s
   PASS drc 3 of 3 items passed, 3236 s
   N/A levels no macro is a hardened block with a gds and no netlist
   PASS goals 3 of 3 items passed, 0 s
   N/A faults no [[fault]] is listed for this run
   ERROR record 0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for frydek_bhs: run once with --record, and commit it
   SIGNOFF FAIL frydek_bhs (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner (func)
     - +0.421 ns
   * - hold slack, fast corner (func and shift)
     - +0.035 ns
   * - hold slack, slow corner
     - +0.235 ns
   * - clock latency, skew, clock-pin slew (typical)
     - 2.16 ns at the slow corner, 0.259 ns, 93.5 ps
   * - port skew
     - 0.097 ns
   * - synthesized cells, placed cells
     - 108,055, 140,322
   * - die
     - 3445.44 x 2162.16 um
   * - router violations, DRC markers
     - 0, 0
   * - power at the workload (typical corner)
     - 89.1 mW
   * - static IR drop, worst rail
     - 0.11% (1.35 mV)
   * - mutants caught (all, control)
     - 29 of 30, 17 of 20
   * - coverage (lines, branches)
     - 100%, 94.5%

What it leaves open
-------------------

* Later commits changed the carrier RTL (``bffb919``, ``bd0f17a``, ``bbdf75b``), so this verdict is for ``9fdc9e4`` only; the block is signed off only once ``make signoff`` passes on the current commit.
* Hold at the fast corner has 35 ps of margin at 40 ps of uncertainty. At the ECO's 60 ps the flow's own extraction left +0.040 ns (record ``route_split``), and 509 pins at the slow corner exceed the ECO's 0.7 ns transition limit.
* The kit's extra DRC rules and the density rules were not run.
