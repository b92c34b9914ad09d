Metal5 straps over the core
===========================

The grid had Metal5 only over the macros, because the grid generator stopped with PDN-0179 when Metal5 straps were
laid over the whole core.
We laid them again on the 4 x 4 array floorplan of ``floorplan_split_grid``, with five gaps of 55 um between the
strips, and read the channels that the generator reported.

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 11.1200) - (3424.3200, 975.4600) on Metal1 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (860.1600, 1221.1600) - (895.2000, 1405.9400) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

Three faults stacked up.

* The rails were joined to the Metal5 straps, and Metal5 runs east-west like the rails. Two parallel layers that run
  side by side get no vias, so no rail in the core reached the grid: the first channel above is the whole logic
  field.
* With the rails joined to TopMetal1 by stacked vias, 38 bands of rails were still cut off. A stack passes Metal5,
  and a 2.0 um strap over or beside a rail blocked every stack of that rail along its full length. With the straps
  centred on rails of their own net the rail under each strap lost its stacks, and a direct Metal1 to Metal5 join
  there became one via array 3414 um long (8327 cuts), which would close Metal2 to Metal4 over the rail.
* The rows in the 35 um gaps beside the strips are narrower than a TopMetal1 pair (75.6 um), so some met a strap of
  one net only. The second channel above is such a gap.

Fix
---

* The rails reach TopMetal1 through their own stacked vias, and the Metal5 straps join TopMetal1 where they cross.
* Each Metal5 strap lies in the middle of a row, so that it clears the stacks on the rails either side. We tried the
  widths below at a pair pitch of 14 rows (52.92 um) and kept 1.2 um.
* The floorplan drops row pieces under 80 um, so the gaps hold wires only. Without that, the grid generator drops
  1038 row slivers itself, with a warning.

.. list-table::
   :header-rows: 1

   * - Metal5 straps
     - channels left
     - result
   * - 2.0 um at 45 um, rails joined to Metal5
     - 38 and the whole field
     - PDN-0179
   * - 2.0 um over rails of their own net, rails joined to TopMetal1
     - 59
     - PDN-0179
   * - 2.0 um over rails, also joined to the rails
     - 0
     - 8327-cut vias along the rails
   * - 1.6 um in the middle of a row
     - 59
     - PDN-0179
   * - 1.4 um in the middle of a row
     - 0
     - built
   * - 1.2 um in the middle of a row
     - 0
     - built, kept
   * - 0.8 um in the middle of a row
     - 0
     - built

Result
------

The same settings build on the split array. In ``place_split`` both nets pass the connectivity check after
placement, and the static drop with sources at the assumed TopMetal2 crossings (100 um per net) is well inside 3%.

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   Total power      : 8.44e-02 W
   Worstcase IR drop: 6.17e-03 V
   Percentage drop  : 0.57 %
   [INFO PSM-0040] All shapes on net VSS are connected.
   Worstcase IR drop: 7.92e-03 V
   Percentage drop  : 0.73 %

Across the placements of the floorplan comparison the drop stayed between 0.27% and 1.21%.
The highest, on VSS in one seed, lay halfway between two TopMetal1 straps on a rail under a cluster of strong
repair buffers.

Not checked
-----------

The power is the slow corner's with the default activity and no clock tree, so the drop is an estimate until
sign-off runs the workload. Current density was not looked at, and no DRC was run on the grid.
