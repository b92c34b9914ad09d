Floorplan at global route
=========================

The review of the 4 x 4 array showed by count that the gaps between the strips cannot carry the data of the strips
above the lowest row (F1), that a centred row of the small macros closes the inner gaps (F2), and that the earlier
comparison judged routability by the placer's estimate (F3).
We therefore judged the floorplans by the route stage's own global route.

We placed one synthesized netlist (109,220 cells at 46 beams) in four floorplans.
The floorplan, grid, scan and placement scripts were the committed ones, and only the macro and pin placement changed.
Each placed design was globally routed on Metal2 to Metal5 with the route stage's layer adjustments (Metal2 0.65,
Metal3 0.5, Metal4 and Metal5 0.15) on tracks of 0.48 um across and 0.42 um up.
Timing is the slow corner with OCV, with parasitics estimated from the global routes and ideal clocks.
The variant scripts were copies kept outside the repository.

* ``columns``: two columns of eight, as committed.
  Its placement repeats ``place_b46_r2`` exactly (135,959 instances, worst slack -0.58 ns).
* ``array``: four rows of four under the top edge in R0.
  The link, descriptor and plan macros stand in one row under the array, each within the width of a strip column, so
  all five gaps (55.2 um each, 276 um in all) stay open to the logic.
* ``split``: pieces 0 to 7 in two rows under the top edge in R0 with their pins facing south, pieces 8 to 15 in two
  rows on the core's foot in MX with their pins facing north.
  The small macros stand under the northern strips as in ``array``, and the logic fills the middle band (1153 um
  high).
  The southern strips close the south edge except at the gaps, so the ring's inputs sit in the gap west of the
  middle, its outputs in the gap east of it, and the clock, resets and scan ports in the middle gap, on Metal2 and
  Metal4.
  The west and east pins move into the middle band.
* ``split_wide``: as ``split``, with edge gaps of 20 um (the halo and 10 um) and three inner gaps of 78.6 um.
  The ring's outputs move into the middle gap.

In the three array floorplans row pieces under 80 um are dropped, so the gaps hold wires only.

Results
-------

Overflow is the number of tracks short, summed over the gcell edges.
In ``columns``, ``array`` and ``split`` the router ran out of tracks and routed Metal4 at its least pitch, off the
0.48 um tracks, which raised its capacity by about a fifth.
Those wires lie off the tracks that the floorplan makes, so each of these was routed a second time with every wire
held to the tracks (last column).
``split_wide`` stayed on the tracks in its route-stage run.
Both figures of ``columns`` are far from zero, and their order means little on a die this full.

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflow
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - in the gaps
     - in the channels
     - held to the tracks
   * - ``columns``
     - 46,203
     - 6,112
     - 27,984
     - 1,488
     - 10,619
     - 5,972 (bands)
     - 32,329
     - 40,632
   * - ``array``
     - 8,753
     - 5,973
     - 1,235
     - 1,149
     - 396
     - 5,695
     - 1,026
     - 9,193
   * - ``split``
     - 1,792
     - 1,410
     - 132
     - 198
     - 52
     - 1,357
     - 95
     - 3,177
   * - ``split_wide``
     - 626
     - 317
     - 160
     - 81
     - 68
     - 0
     - 56
     - 626

For the column floorplan the channels under the strips are the crowded places, and the bands beside the columns
stand in the gaps' column.
The gap and channel figures add up the congestion report's gcells whose centres lie in those areas.

.. list-table::
   :header-rows: 1

   * - floorplan
     - worst slack, placement (ns)
     - worst slack, global route (ns)
     - TNS, global route (ns)
     - worst path after global route
     - HPWL (m)
     - global route wire (m)
     - instances
   * - ``columns``
     - -0.58
     - -0.52
     - -0.52
     - flush select, ``cache_len_q`` to ``fl_cells_q``
     - 11.11
     - 15.60
     - 135,959
   * - ``array``
     - +0.33
     - +0.23
     - 0
     - flush select, ``map_q`` to ``fl_head_q``
     - 9.27
     - 13.46
     - 132,159
   * - ``split``
     - +0.52
     - +0.52
     - 0
     - payload read into its output register
     - 9.16
     - 12.97
     - 130,390
   * - ``split_wide``
     - +0.46
     - +0.06
     - 0
     - flush select, ``map_q`` to ``fl_head_q``
     - 9.16
     - 13.21
     - 130,503

Gap rows
--------

We counted the Metal2 and Metal4 global-route wires that cross the middle of each gap, in the gap rows that carry
the most.
At the route stage's adjustments a 55.2 um gap offers 40 Metal2 and 98 Metal4 tracks (138), a 78.6 um gap 196 and a
20 um gap 49.
Gaps are numbered from the west.

.. list-table::
   :header-rows: 1

   * - floorplan and row
     - gap 0
     - gap 1
     - gap 2
     - gap 3
     - gap 4
     - all
   * - ``array``, beside pieces 12 to 15
     - 18
     - 122
     - 191 (138%)
     - 227 (164%)
     - 147 (107%)
     - 705 of 690
   * - ``split``, beside pieces 8 to 11
     - 17
     - 130
     - 99
     - 188 (136%)
     - 33
     - 467 of 690
   * - ``split``, beside pieces 4 to 7
     - 7
     - 93
     - 69
     - 158 (114%)
     - 23
     - 350 of 690
   * - ``split_wide``, beside pieces 8 to 11
     - 20
     - 111
     - 138
     - 154 (79%)
     - 33
     - 456 of 686
   * - ``split_wide``, beside pieces 4 to 7
     - 14
     - 75
     - 60
     - 164 (84%)
     - 21
     - 334 of 686

The congestion report of ``array`` and of ``split_wide``:

.. code-block:: text

   array
   Metal2          417507        176655           42.31%             0 / 10 / 5973
   Metal3          722106        342900           47.49%             8 /  0 / 1235
   Metal4         1200787        387517           32.27%             0 /  3 / 1149
   Metal5         1865313        528242           28.32%             3 /  0 / 396
   Total          4205713       1435314           34.13%            11 / 13 / 8753

   split_wide
   Metal2          416409        188644           45.30%             0 /  3 / 317
   Metal3          722124        339124           46.96%             2 /  0 / 160
   Metal4         1006173        369330           36.71%             0 /  1 / 81
   Metal5         1865076        503549           27.00%             1 /  0 / 68
   Total          4009782       1400647           34.93%             3 /  4 / 626

Judgement
---------

No floorplan reaches zero overflow.
``split_wide`` comes closest, with 626 tracks short and none of them in a gap or a channel.
561 of the 626 lie in one patch of the middle band, from 828 to 1656 um across and 806 to 1116 um up, over the queue
state's per-beam registers and head select (``u_queue_state.g_beam``).
The same patch shows in ``array`` and ``split``, so it follows the logic, not the macros.

* The column floorplan is far from routable.
  Its channels under the strips hold 32,000 of its 46,000 tracks of overflow, and it misses setup by 0.52 ns.
* The array confirms F1.
  Its lowest gap row carries 705 wires against 690 tracks, and the middle gap and the one east of it carry 138% and
  164%, because the carriers pull the data east.
  Two thirds of its overflow lies in the gaps, and the congestion sits between the lower strips, as F3 said.
* The equal split halves the load of each gap row, but the gap east of the middle still carries 136%, the data of
  the lower southern strips on their way to the carriers together with the ring's 65 outputs.
* Taking the edge gaps down to 20 um and giving the room to the inner gaps clears every gap, with 16% of the tracks
  to spare in the busiest one.

All three arrays meet setup with ideal clocks.
The flush select sets the worst slack in two of them and moved between +0.06 ns and more than +0.52 ns among
them, the spread that placement seeds showed before, so slack does not separate the arrays and overflow decides.

We propose ``split_wide`` for the flow.
The queue state's patch must be spread in placement before detailed routing.
The change moves the southern strips to MX, the ring, reset and scan ports into the gaps west of and at the middle,
the side pins into the middle band, and the clock trunk, which must cross the southern strips in the middle gap.
The floorplan check and the plan still describe the columns (F4).

Not checked
-----------

* No clock tree, detailed routing or hold analysis was run, and each floorplan had one placement seed.
* The grid was the committed one, without Metal5 straps in the core.
* The floorplan check was not run on the array floorplans, and it still expects the columns and every macro in R0.
* Pin access to the ring and scan ports in the gaps was not proved by detailed routing.
* The gap counts are our own count of global-route segments. The overflow figures are the router's.
