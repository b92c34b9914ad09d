Global route of the column floorplan
====================================

The global route of ``cts_b46_r2`` stops with overflow, so the flow ends at the global step.
Timing is close: on the global routes, before the global step's own repair, setup misses by 2 ps at the slow
corner and hold by 0.18 ns (slow) and 0.27 ns (fast, 75.7 ns in all), which that repair is there to mend.

.. code-block:: text

   [INFO GRT-9038] Overflow: 494 tracks on 494 gcell edges, 494 edges short of tracks.
   [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 142% near (2001.6, 1944.0) um.
     With 9667 tracks over 115% and 361 gcell edges short of free tracks (0.8 tracks a crowded gcell), it is
     unlikely to close
   [WARNING GRT-1285] 542 nets must cross the edge of the area from (2030.4, 1065.6) to (2800.8, 1130.4) um, but at
     these settings the router counts 524 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

Cause
-----

Of the 361 crowded gcell edges in the congestion report, 347 lie in the strip channels (234 in the west column, 113
in the east one), almost all short of vertical tracks.
A channel is 14 rows (52.9 um) high and holds the strip's bank-side registers, the hold buffers of its macro inputs
and the wires that enter the pins on the strip's foot.
The worst channels are those under strips 1, 4, 6 and 7 in the west column and under strip 12 in the east column,
and the tightest spot is the 50 um gap between the east link macro and strip 15.
Most of the overflow is already in the placed design, and the tree and hold repair double it:

.. list-table::
   :header-rows: 1

   * - design routed (``place_b46``)
     - capacity held back on Metal2, Metal3, Metal4 and 5
     - overflow (tracks)
   * - placed, before the tree
     - none
     - 221
   * - placed, before the tree
     - 0.65, 0.5, 0.15
     - 30,131
   * - after the tree, without hold repair
     - none
     - 434
   * - after the tree and repair
     - none
     - 495
   * - after the tree and repair
     - 0.3, 0.15, 0.1
     - 6,259

The layer adjustments that shorten detailed routing on other IHP designs cannot be afforded here, so the route
stage holds no capacity back.

Repair on the crowded routes
----------------------------

With the overflow allowed, outside the flow, the global step's repair closed setup to +0.19 ns and then needed
4,406 hold buffers at 958 endpoints.
The worst hold miss was a scan hop between two output registers of strip 7, whose clocks arrived 1.14 and 1.64 ns
after the edge at the fast corner, against a spread of 0.41 ns over the whole tree after the tree stage.
The clock leaves in the crowded channels are routed round the congestion.
Once the hold buffers were in, the incremental route left setup at -1.06 ns (31.5 ns in all).

Detailed routing of the overflow
--------------------------------

To see whether the router can absorb the overflow, we routed ``place_b46`` with the overflow allowed, outside the
flow.
Its violations fell from 54,629 to 3,280 in seven iterations (about 30 minutes on 8 threads) and were still
falling slowly.

Next
----

* The channels need room for the bank-side registers and about 3,600 hold buffers: taller channels, or the
  array floorplan, whose placement showed 2% of the die over 100% against 6 to 9% for the columns.
* The route stage is judged again on the next placement. It is run with nothing held back on any layer.
