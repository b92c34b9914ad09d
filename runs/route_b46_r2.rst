Global route of the column floorplan
====================================

The global route of ``cts_b46_r2`` stops with overflow, so the flow ends at the global step.
Timing is close: on the global routes, before the global step's own repair, setup misses by 2 ps at the slow
corner and hold by 0.18 ns (slow) and 0.27 ns (fast, 75.7 ns in all), which that repair is there to mend.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - overflow after the last round
     - 494 tracks on 494 gcell edges
   * - share of the die over the capacity that detailed routing fills
     - 9%
   * - tightest place
     - 142% at (2001.6, 1944.0) um, beside the east link macro
   * - channel under strips 11 and 12
     - 542 nets across an edge of 524 tracks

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
Its violations fell from 54,629 to 1,501 in seven iterations (about 55 minutes on 8 threads), 1,227 of them Metal5
spacing over the strips.
The router then started over on more tracks, and the run stopped in the eighth iteration without writing a
database, so nothing of it was timed or checked further.

Next
----

* The channels need room for the bank-side registers and about 3,600 hold buffers.
  The floorplan has since moved to the split array (``place_split``), which routes globally without overflow.
* The route stage holds no capacity back on any layer.
