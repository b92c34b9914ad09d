Placement on the split array
============================

This run places the current netlist (109,220 cells at 46 beams) with the committed flow: the split array with wide
inner gaps, the grid with Metal5 straps over the core, and room for hold buffers beside the macro input and port
registers.
Timing is the slow corner with scan flops, OCV and setup uncertainty, with ideal clocks.
On the same netlist the column floorplan had missed by 0.58 ns (``place_b46_r2``).

.. code-block:: text

   floorplan: synthesized area 4517523 um2, core 3414.24 x 2135.70 um, utilization 0.620
   place: 3449 registers at macro inputs and ports keep 5 sites free on each side
   wns max 0.00
   tns max 0.00
   Design area 4957060 um^2 68% utilization.
   floorplan check: passed

.. list-table::
   :header-rows: 1

   * - figure
     - ``place_b46_r2`` (columns)
     - ``place_split``
   * - worst slack, placement (ns)
     - -0.58
     - +0.43
   * - TNS (ns)
     - -0.59
     - 0
   * - worst slack after the route stage's global route (ns)
     - -0.52
     - +0.41
   * - tracks short at that global route
     - 46,203
     - 905, 3 of them in the gaps
   * - instances
     - 135,959
     - 130,646
   * - cell area with the macros (um2)
     - 5,015,616
     - 4,957,060
   * - static drop, VDD and VSS
     - not taken
     - 0.57% and 0.73%

The global-route figures of ``place_b46_r2`` are those of ``floorplan_global_route`` (variant ``columns``), with the
old grid.
With nothing held back on any layer, as the route stage now runs, the same placement routes globally with no
overflow and a worst slack of +0.44 ns.

Worst paths by unit
-------------------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ns)
     - endpoints within 1 ns
   * - carrier walker (``sel_beam``)
     - its own carrier's drain and fill registers (``filled_to``, ``dr_cells``)
     - +0.43
     - 140
   * - carrier walker (``sel_beam``)
     - ``u_queue_state`` beam occupancy and count
     - +0.46
     - 789
   * - payload macro ``A_DOUT``
     - its output register
     - +0.52
     - 1024
   * - carrier walker (``offset_q``, ``sel_beam``)
     - the walker's own beam select
     - +0.53
     - 158
   * - ``u_queue_state`` per-beam map
     - the flush select (``fl_cells_q``)
     - +0.56
     - 26
   * - descriptor and plan macros ``A_DOUT``
     - their output registers
     - +0.56
     - 85
   * - ``u_config.sf_slots``
     - carrier walker
     - +0.60
     - 17
   * - ``u_ingress`` admission
     - ``u_ingress`` pending admit
     - +0.65
     - 5

The worst path is the fit loop: 58 cells, 38 of them logic, arriving at 6.82 ns.
The paths through the strips have room: payload output register to a carrier's cell buffer +2.94 ns, ingress to a
payload input register +1.71 ns, bank address +2.63 ns, descriptor read into the queue state +1.89 ns.
The ports keep +0.85 ns (ingress in) to +12.1 ns (ring out).
No slew, load or fanout limit is broken.

Room for hold buffers
---------------------

We measured the local density in a window of 29 x 23 um around each register, on the 4 x 4 array floorplan of
``floorplan_split_grid`` before and after the padding, with one seed and one netlist.

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - median density, without
     - median density, with
     - windows over 70%, without
     - windows over 70%, with
   * - driving macro inputs
     - 2556
     - 64%
     - 53%
     - 786
     - 238
   * - at the data ports
     - 934
     - 55%
     - 46%
     - 64
     - 7

In ``place_split`` the same figures are 52% (202 windows over 70%) and 46% (11), and the worst slack moved by 0.01 ns
with the padding on the array floorplan.
The macro output registers are fixed in the two rows along the pins and stand at 74%, but they need no hold buffers.

Each strip's channel (14 rows across the strip's width) is 49% to 60% full, which leaves 14,300 to 19,200 um2 free
in every one.
The hold repair of ``cts_b46_r2`` put about 3,600 delay cells into the design, some 2,800 um2 for each strip if they
fall alike, so the channels can take them.

Not checked
-----------

* No clock tree, so skew, the macros' useful skew and hold are unknown; the padding is judged by density, not by a
  hold repair.
* The core reset reaches the carriers' output registers through a chain of 29 buffers and keeps 1.02 ns of recovery
  slack; the tree stage may shorten it.
* The drop uses the default activity at the slow corner.
* One seed of this exact flow; ``floorplan_split_grid`` has a second.
