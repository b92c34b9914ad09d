Frydek-BHS physical design
==========================

``frydek_bhs`` is placed flat in IHP SG13G2, with its 21 SRAM macros and about 109,000 cells.
The sixteen payload strips stand in two columns of eight in the middle of the core, and the logic fills three bands
beside and between them: ingress and free map in the west, queue state in the centre, carriers in the east.
The outline follows from the synthesized area, and the grid, pins and scan chains are laid by the scripts in
``flow/``.
Measured figures below come from the run ``place_b46`` unless another run is named; the run records are in
``runs/``.

Outline
-------

The core is sized at 62% utilization of the synthesized area, macros included, before scan flops and repair
buffers are added, at 1.6:1 wider than tall:

* core area = synthesized area / 0.62
* core width = sqrt(1.6 x core area), rounded to the 0.48 um site
* core height = core width / 1.6, rounded to the 3.78 um row

The die adds 10.08 um (21 sites) on the west and east and 11.34 um (3 rows) on the south and north, which holds the
pins and keeps the rows and tracks on their grids.

.. list-table::
   :header-rows: 1

   * - item
     - ``place_b46``
   * - synthesized cells, with the macros
     - 108,779
   * - synthesized area
     - 4,519,207 um2, of which 2,731,417 um2 are macros
   * - core
     - 3415.20 x 2135.70 um (1.599:1)
   * - die
     - 3435.36 x 2158.38 um
   * - utilization at the start
     - 62.0%
   * - utilization after placement
     - 69.0%, with scan flops and repair buffers (136,293 instances)

The plan estimated a core of about 3970 x 2480 um from 6.1 mm2 of placed area.
At 46 beams synthesis gives 4.52 mm2, so the core is smaller, and every band is about 615 um wide instead of 800 um.
The size is still computed from each synthesis and becomes fixed numbers at RTL freeze.

Macros
------

All 21 macros stand in R0, so that their pins, which lie along the foot of each macro on Metal2, face the rows
below them.
Each macro is found by its master, and a payload strip by the piece index in its instance name.

.. list-table::
   :header-rows: 1

   * - macros
     - master
     - place
   * - payload pieces 0 to 7
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - west column, piece 0 at the foot
   * - payload pieces 8 to 15
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - east column, piece 8 at the foot
   * - two link macros
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - top of the centre band, 40 um apart for the clock trunk
   * - descriptor macro
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - north-west corner, above the ingress
   * - two plan macros
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - north-east corner, stacked, above the carriers

A strip is 784.48 x 191.34 um and takes 51 rows.
Below each strip lies a channel of 14 rows (52.92 um), so the strip pitch is 65 rows (245.70 um) and a column of
eight is 1965.6 um tall.
The columns are centred in height, which leaves about 85 um above and below them in ``place_b46``.
The bands share the rest of the width equally, (3415.20 - 2 x 784.48) / 3 = 615.4 um each.

The channel holds the strip's own registers.
One row is lost to the halo under the pins and one to the halo over the strip below, so 12 rows (45.4 um) remain.
A payload wrapper has 204 registers, about 13,000 um2 as scan flops, which is 36% of its channel.

Each macro's output registers stand in the two rows under the halo, one under each ``A_DOUT`` pin, alternately in
the first and the second row, and are fixed there before global placement.
The macros' clock-to-output takes 6.75 ns of the 7.843 ns period at the slow corner with OCV, so this register has
no time for wire.
In ``place_b46`` the macro read has 0.52 ns of slack with ideal clocks.

Every macro has a halo of 10 um on its sides and 2 um at its foot and top, and the rows are cut to it.
The kit has no tap or end-cap cells, so cutting the rows is all that the macros need.

Pins
----

Pins are on Metal3 on the west and east edges and on Metal2 on the south edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - stretch
   * - west
     - ``in_*``
     - from the core's foot to 20 um below the descriptor macro
   * - east
     - ``car{k}_*`` (k = 0 to 3), each carrier's ports together, and ``sf_pulse``
     - from the core's foot to 20 um below the lower plan macro
   * - south
     - ``ring_*``, ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_*``, ``test_mode``
     - under the centre band

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - use
   * - Metal1
     - horizontal
     - 0.44 um
     - every row
     - rails of the standard cells
   * - Metal5
     - horizontal
     - 2.0 um
     - 45 um a pair, over each macro
     - crosses the macros' Metal4 supply pins
   * - TopMetal1
     - vertical
     - 2.2 um
     - 75.6 um a pair
     - block supply pins, joined to the rails by stacked vias

The Metal5 stripes over a macro start 5 um above its foot, so the first VDD stripe crosses the short ``VDD!`` pins
(0 to 38.8 um) and the others cross ``VDDARRAY!`` (45.5 um to the top), which is tied to ``VDD``.
``VSS!`` runs the full height and meets every VSS stripe.
The core has no Metal5 straps outside the macros.
With them the grid generator could not join the rails in the channels between the macros, and the rails reach the
TopMetal1 straps directly.
TopMetal2 is left to the chip, whose horizontal straps feed ours.

Clock structure
---------------

This is the structure that the clock tree stage is to build; placement runs with ideal clocks.
``clk`` enters under the centre band on the south edge.
A trunk runs north up the centre band, between the link macros at its top, and branches east and west along the
strip channels and into the side bands.
Each macro's clock pin hangs on the branch end next to its output registers, so that the macro's clock may lead
those registers by a little useful skew and never lags them.
The read has 0.52 ns of slack before the tree, which bounds the lag that the tree may leave.
``ring_clk`` stays local to the ring node at the south edge.

Scan
----

After the floorplan every flop is replaced by its scan twin under its own name, with ``SCE`` on ``scan_en`` and
``SCD`` open.

.. list-table::
   :header-rows: 1

   * - flop
     - scan twin
   * - ``sg13g2_dfrbp_1``, ``_2``
     - ``sg13g2_sdfrbp_1``, ``_2``
   * - ``sg13g2_dfrbpq_1``, ``_2``
     - ``sg13g2_sdfrbpq_1``, ``_2``

After the first global placement the flops are stitched by place.
The ``clk`` flops are cut by x into 15 slices of equal count, chains 0 to 14 from west to east, and chain 15 takes
every ``ring_clk`` flop.
Within a chain the order runs north through the western half of its slice and back south through the eastern half,
in bands of 40 um, so that both ends of a chain lie near the south edge.
No chain ends on the first stage of a synchronizer or on a flop that drives a port; the last flop is swapped with
the nearest one before it that qualifies.
In ``place_b46`` the chains hold 1283 or 1284 flops on ``clk`` and 574 on ``ring_clk``, 19,825 in all.

Repair builds the buffer tree of ``scan_en`` with case analysis lifted from it.
In ``place_b46`` the scan enable reaches the ``SCE`` pins over 3369 nets of at most 8 loads each.
The clock gates keep their test enable on ``scan_en`` from the RTL.

Placement
---------

Each step reads the database of the step before it and writes its own database and DEF under ``build/place/``.

.. list-table::
   :header-rows: 1

   * - step
     - what it does
   * - ``global``
     - timing- and routability-driven global placement at a target density of 0.6
   * - ``stitch``
     - scan chains by place
   * - ``incremental``
     - global placement from the present places, to take up the chains
   * - ``repair``
     - slew, load and fanout repair, then setup repair
   * - ``detail``
     - legal placement and the reports; its results are ``frydek_bhs.place.odb`` and ``.def``

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - ``place_b46``
     - ``place_b46_r2``
   * - synthesized cells
     -
     - 108,779
     - 109,220
   * - WNS, slow corner, OCV, setup uncertainty, ideal clocks
     - -0.39 ns or better
     - 0.00 ns (worst slack +0.13 ns)
     - -0.58 ns
   * - TNS
     -
     - 0
     - -0.59 ns
   * - die over 100% of its routing after a trial global route
     -
     - 7%
     - 6%
   * - cell area with the macros
     -
     - 5,034,573 um2
     - 5,015,616 um2

``place_b46_r2`` is the same flow on the RTL as it stands after a later change to the units.
Its two failing endpoints are the queue state's flush select (``fl_cells_q``), 27 gates and 4.5 ns of logic from the
per-beam state.

The tightest paths are the carriers' fit loop, from the walker's beam select through the queue state's head select
into the carrier's word registers and the beam's state, and the superframe length into the same loop.
They hold 26 to 38 gates (3.3 to 4.6 ns of logic), and their slack moved by half a nanosecond between netlists and
placement seeds.

A 4 x 4 array of the strips in the north half, placed from the same netlist, had less wire, a third of the congestion
and 0.4 to 0.5 ns of slack where the columns missed by 0.6 to 0.7 ns (``runs/floorplan_columns_vs_array.rst``).
It changes the plan's floorplan and clock structure, so the flow keeps the columns until the plan is reviewed.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads the placed DEF and the synthesized netlist and holds them to the floorplan and
scan targets; CI runs it through ``make check-floorplan``.
It checks the aspect within 3%, the starting utilization within one point of 62%, every macro in R0 with a halo, no
row in a halo and 40 um of rows under every macro's pins, the payload pieces in their columns, the pins on their
edges on Metal5 or below, 16 chains that hold every scan flop from ``scan_in[i]`` to ``scan_out[i]`` on the right
clock with no synchronizer's first stage at the end, signals routed on Metal2 to Metal5, and a grid on Metal1, Metal5
and TopMetal1 alone.

``tests/cases/bad_floorplan.def`` with ``bad_floorplan.v`` is a small layout that breaks most of these rules: a square
outline, a macro in MX without a halo over the rows, an ingress pin on the east edge, a pin on TopMetal1, one chain
of 16 and a TopMetal2 strap.
The check rejects it with 26 failures and exit code 1.

Open items
----------

* The clock tree, routing and hold repair are not run yet, so skew, useful skew and hold are unknown.
* Static IR drop is not analysed yet.
* The outline still follows each synthesis and is to be fixed at RTL freeze.
* Setup repair rebuilt 2466 cones of logic in ``place_b46``, which makes the equivalence check longer.
