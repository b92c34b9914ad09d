Floorplans with the full grid
=============================

``floorplan_global_route`` judged the floorplans with the old grid, which had no Metal5 straps in the core, and with
one placement seed each.
We repeated the judgement with the grid of ``grid_core_metal5`` and the placement that keeps room beside the macro
input and port registers, and placed the arrays with two seeds (the default and 7).
The netlist was the same (109,220 cells at 46 beams).
Each placed design was globally routed on Metal2 to Metal5 with the route stage's layer adjustments (Metal2 0.65,
Metal3 0.5, Metal4 and Metal5 0.15), with ideal clocks.
The variant scripts were copies kept outside the repository.

* ``columns``: two columns of eight, as before the change.
* ``array``: four rows of four under the top edge, five gaps of 55.3 um, the small macros under the strip columns.
* ``array_flush``: as ``array``, with the outer columns on the core's edges and three inner gaps of 92.1 um.
* ``split_band``: pieces 8 to 15 in two mirrored rows over a band of 14 rows on the core's foot, which holds the ring
  node and the south pins, five gaps of 55.3 um.
* ``split_wide``: pieces 8 to 15 in two mirrored rows on the core's foot, edge gaps of 20 um and three inner gaps of
  78.8 um, the south pins in the gaps. This is the committed floorplan.

Results
-------

Overflow is the router's count of tracks short over the gcell edges, and the gap figure the part of it whose gcells
lie in the gaps beside the strips.

.. list-table::
   :header-rows: 1

   * - floorplan
     - seed
     - worst slack, placement (ns)
     - worst slack, global route (ns)
     - overflow
     - in the gaps
     - instances
   * - ``columns``
     - default
     - -1.38
     - -1.24
     - 94,745
     - 19,629
     - 143,803
   * - ``array``
     - default
     - +0.26
     - +0.23
     - 6,739
     - 4,395
     - 132,655
   * - ``array``
     - 7
     - +0.46
     - +0.37
     - 6,096
     - 5,129
     - 131,206
   * - ``array_flush``
     - default
     - +0.48
     - +0.39
     - 2,743
     - 1,869
     - 129,709
   * - ``split_band``
     - default
     - +0.47
     - +0.26
     - 5,263
     - 3,134
     - 130,882
   * - ``split_band``
     - 7
     - +0.31
     - +0.26
     - 6,133
     - 4,087
     - 132,381
   * - ``split_wide``
     - default
     - +0.43
     - +0.41
     - 905
     - 3
     - 130,646
   * - ``split_wide``
     - 7
     - +0.48
     - +0.28
     - 379
     - 0
     - 131,546

The column floorplan did not close: 15% of the die asked for more than detailed routing can fill, up to 203% near
(2332.8, 1281.6) um, most of it east-west in the band between the columns.
Every array passed the route stage's global route without stopping.

Vertical overflow in the gaps beside each strip row, gaps numbered from the west:

.. code-block:: text

   array, default seed          gap 0   gap 1   gap 2   gap 3   gap 4
     beside pieces 8 to 11          0      26      45    1572       0
     beside pieces 12 to 15         0      22     596    2101       0
   array_flush                   edge   gap 1   gap 2   gap 3    edge
     beside pieces 12 to 15         0       0       1    1800      26
   split_wide, default seed      gap 0   gap 1   gap 2   gap 3   gap 4
     every strip row               0 to 3 tracks in all

Judgement
---------

The split array with wide inner gaps is the only floorplan that leaves the gaps clear, with both seeds, and it keeps
the slack of the others.
Moving the edge gaps' width into the inner gaps helped the 4 x 4 array too, but its lowest gap row still carries the
data of twelve strips, and the gap east of the middle stayed 1800 tracks short on the way to the carriers.
The split with five equal gaps over a band for the ring lost most of its gain: the inner gaps beside pieces 8 to 11,
55 um wide, were 2600 tracks short with the default seed. The width of the inner gaps matters as much as the split.

The record agrees with ``floorplan_global_route``, and the flow now takes ``split_wide``.
What is left short lies in the logic band over the queue state's per-beam registers, as it did there.

Not checked
-----------

No clock tree, detailed routing or hold analysis was run. The columns and the array variants were placed with one
set of pins each, and ``array_flush`` with one seed.
