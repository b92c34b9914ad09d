Placement at 46 beams
=====================

This run places the design at ``NUM_BEAMS`` = 46 on the column floorplan, with scan flops, the scan enable's buffer
tree, clock gates, OCV and setup uncertainty, at the slow corner with ideal clocks.
Synthesis gave 108,779 cells and 4,519,207 um2 with the macros, so the core came to 3415.20 x 2135.70 um.
It ends with no failing endpoint, where the first placement at 64 beams (``place_b64``) missed by 3.95 ns.

.. code-block:: text

   floorplan: synthesized area 4519207 um2, core 3415.20 x 2135.70 um, utilization 0.620
   wns max 0.00
   tns max 0.00
   Design area 5034573 um^2 69% utilization.
   [INFO GRT-9041] The design will route. ... 7% of the die asks for over 100%

Cause and fix
-------------

Three things made the difference.

* Every macro output register now stands in the two rows under its ``A_DOUT`` pin, placed before global placement
  and held there. In ``place_b64`` the placer had pulled one strip's output registers 1000 um towards the carriers,
  and that path missed by 1.07 ns. The macro read now keeps 3.5 ns of slack into the carriers' cell buffers.
* Setup is repaired after design repair. Without it the flat netlist missed by 2.06 ns on the fit loop
  (``place_b46_flat``).
* The scan enable stays free during that repair. Held at 0 by case analysis, repair left the fit loop's paths from
  the superframe length 1.95 ns short (``place_b46_held``). We did not find out why.

We also tried to hold each unit in its band with placement regions, with cells named after their unit by synthesis.
That run missed by 8.49 ns and would not route (``place_b46_regions``), since the fit loop then crossed the east
column twice and synthesis left the select trees outside every unit.
The naming alone, without regions, missed by 3.18 ns, so we kept the flat netlist.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - area (um2)
     - routable
   * - ``place_b64``
     - -3.95
     - -3206.6
     - 5,259,963
     - no
   * - ``place_b46_regions``
     - -8.49
     - -22111.7
     - 5,152,940
     - no
   * - ``place_b46_flat``
     - -2.06
     - -1301.7
     - 4,967,912
     - yes
   * - ``place_b46_held``
     - -1.95
     - -2709.9
     - 5,021,839
     - yes
   * - ``place_b46``
     - 0.00 (worst +0.13)
     - 0
     - 5,034,573
     - yes

Tightest paths by unit
----------------------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ns)
     - logic
   * - carrier walker (``sel_beam``)
     - carrier word registers (``word_kind``)
     - 0.13
     - 26 gates, 3.3 ns
   * - ``u_config.sf_slots``
     - ``u_queue_state`` beam occupancy
     - 0.18
     - 37 gates, 4.2 ns
   * - carrier walker (``entry0``)
     - ``u_queue_state`` beam occupancy
     - 0.19
     - 38 gates, 4.6 ns
   * - ``u_queue_state`` beam state
     - ``u_queue_state.fl_cells_q``
     - -0.58 in the same floorplan on an earlier netlist
     - 27 gates, 4.5 ns

These are the fit loop and the flush select.
Each holds 3.3 to 4.6 ns of logic, so their slack moves by half a nanosecond between netlists and placement seeds.
Shorter logic there, by their owners, is what would make the clock tree and routing stages safe.

Not checked
-----------

Clocks are ideal, so skew, the useful skew of the macro clocks and hold are not judged yet.
Routability is the estimate of a global route of a copy, not a routed design.
The runs before ``place_b46`` met an RTL that changed between them, so their figures compare the fixes only roughly.
