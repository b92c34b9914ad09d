Frydek-BHS physical design
==========================

``frydek_bhs`` is placed flat in IHP SG13G2, with its 21 SRAM macros and about 109,000 cells.
The sixteen payload strips stand in four columns: pieces 0 to 7 in two rows under the core's top edge, pieces 8 to
15 in two mirrored rows on its foot.
The logic fills the band between them, with the ingress in the west, the queue state in the middle and the carriers
in the east.
The strips' data reaches that band through gaps between the columns that hold wires only.
The scripts in ``flow/`` lay the outline, macros, pins, grid and scan chains, and ``runs/`` holds the records of the
runs named here.
Measured figures come from ``place_split`` unless another run is named.

Outline
-------

The outline was sized from the synthesized area at 62% utilization, macros included, before scan flops and repair
buffers are added, at 1.6:1 wider than tall:

* core area = synthesized area / 0.62
* core width = sqrt(1.6 x core area), rounded to the 0.48 um site
* core height = core width / 1.6, rounded to the 3.78 um row

The netlist at RTL freeze gave 4,616,515 um2 and the core below, which was fixed then and never grows;
``flow/floorplan.tcl`` holds it as numbers.
The die adds 10.08 um (21 sites) on the west and east and 11.34 um (3 rows) on the south and north, which holds the
pins and keeps the rows and tracks on their grids.

.. list-table::
   :header-rows: 1

   * - item
     - fixed outline
   * - core
     - 3451.68 x 2158.38 um (1.599:1, 7,191 sites by 571 rows), lower left corner at (10.08, 11.34)
   * - die
     - 3471.84 x 2181.06 um
   * - utilization at the start
     - 62.0% for the netlist that sized it; the floorplan check holds later netlists within one point

Macros
------

A strip is 784.48 x 191.34 um and takes 51 rows.
Its pins lie along one long edge on Metal2, and a channel of 14 rows (52.92 um) on that side holds its bank-side
registers, so a strip and its channel take 65 rows (245.70 um).
Every macro is found by its master, and a payload strip by the piece index in its instance name.

.. list-table::
   :header-rows: 1

   * - macros
     - master
     - orientation
     - place
   * - payload pieces 0 to 7
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - R0, pins south
     - two rows under the top edge, piece p in row p / 4 and column p % 4
   * - payload pieces 8 to 15
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - MX, pins north
     - two rows on the foot, pieces 12 to 15 at the foot, column p % 4
   * - descriptor macro
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - R0
     - under the west column, beside the ingress
   * - two link macros
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - R0
     - under the two middle columns, either side of the middle gap
   * - two plan macros
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - R0
     - under the two east columns, beside the carriers

The descriptor, link and plan macros stand in one row under the channel of pieces 4 to 7, each within the width of a
strip column, so that no gap is narrowed.

Across the core the columns leave an edge gap of 20 um at the west and east (the 10 um halo and 10 um of wires) and
three inner gaps of (3414.24 - 4 x 784.48 - 2 x 20) / 3 = 78.77 um.
The middle gap lies on the centre line.
Down the core the rows are:

.. list-table::
   :header-rows: 1

   * - rows from the foot
     - height
     - contents
   * - 0 to 129
     - 491.4 um
     - pieces 12 to 15 and their channel, pieces 8 to 11 and their channel
   * - 130 to 383
     - 960.1 um
     - the logic band
   * - 384 to 434
     - 192.8 um
     - descriptor, link and plan macros, logic between them
   * - 435 to 564
     - 491.4 um
     - pieces 4 to 7 and their channel, pieces 0 to 3 and their channel

Every macro has a halo of 10 um on its sides and 2 um at its pin and back edges, and the rows are cut to it.
Row pieces narrower than 80 um are dropped, so the gaps hold no cells and carry only wires across the strips.
The kit has no tap or end-cap cells, so cutting the rows is all that the macros need.

The gaps set the floorplan.
The strips block Metal1 to Metal4, so each signal between a strip's channel and the logic band leaves through the
Metal2 and Metal4 tracks of the gaps.
With Metal2 cut by 0.65 and Metal4 by 0.15, as the route stage first ran, a 78.77 um gap offers about 196 tracks
and the gap row beside a strip row about 686.
Each gap row carries the data of the one strip row behind it, about 450 wires at most.
Four rows of four in the north half would have put the data of twelve strips through the lowest gap row, and left
thousands of tracks short there (``floorplan_split_grid``).

Each channel has 12 free rows (45.36 um) after the halos.
A payload wrapper has 204 registers, about 13,000 um2 as scan flops, which is 36% of its channel.
After placement each channel is 49% to 60% full, which leaves at least 14,000 um2 in each for the delay cells that
hold repair puts on the macro inputs.
Each macro output register stands at its ``A_DOUT`` pin, in one of the two rows beyond the halo, alternately, and is
fixed there before global placement.
The macros' clock-to-output takes 6.75 ns of the 7.843 ns period at the slow corner with OCV, so this register has
no time for wire.

Pins
----

Side pins are on Metal3; the south pins on Metal2 and Metal4.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - stretch
   * - west
     - ``in_*``
     - the logic band, from 20 um above the southern strips to 20 um below the macro row
   * - east
     - ``car{k}_*`` (k = 0 to 3), each carrier's ports together, and ``sf_pulse``
     - the logic band, as on the west edge
   * - south
     - ``clk``
     - on the centre line, in the middle gap
   * - south
     - ``ring_in_*``
     - the gap west of the middle
   * - south
     - ``ring_out_*``, ``ring_clk``, ``ring_rst_n``, ``rst_n``, ``scan_*``, ``test_mode``
     - the middle gap

The southern strips close the south edge but for the gaps.
The ring's outputs share the middle gap with the clock and test ports, because the gap east of it carries the most
data to the carriers.
The ring node's ``ring_clk`` registers stand in boxes at the head of the middle gap, above the southern strips, from
x 1561 to 1922 um (Clock structure).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of a VDD and VSS pair
     - use
   * - Metal1
     - horizontal
     - 0.44 um
     - every row
     - rails of the standard cells
   * - Metal5
     - horizontal
     - 1.2 um
     - 52.92 um (14 rows), in the middle of a row
     - straps over the whole core outside the macros
   * - Metal5
     - horizontal
     - 2.0 um
     - 45 um over each macro, from 5 um above its lower edge
     - stripes across the macros' Metal4 supply pins
   * - TopMetal1
     - vertical
     - 2.2 um
     - 75.6 um
     - block supply pins

The rails reach the TopMetal1 straps through stacked vias, and the Metal5 straps join TopMetal1 where they cross.
Metal5 runs parallel to the rails and is never joined to them directly.
A core strap lies in the middle of a row and is at most 1.4 um wide, because a wider one, or one over a rail, blocks
the stacked vias of the rail beside it (``grid_core_metal5``).

Over a macro, one VDD stripe crosses the short ``VDD!`` pins at the pin edge (0 to 38.8 um from it) in R0 and in MX,
and the others cross ``VDDARRAY!``, which is tied to ``VDD``.
``VSS!`` runs the full height and meets every VSS stripe.
Nothing is drawn on TopMetal2, which belongs to the chip.

We take the static drop with sources where the chip's TopMetal2 straps cross ours, as the integration note assumes:
each net every 100 um, VDD at 25 um and VSS at 75 um past each hundred from the die's foot.
The cells draw their power at the slow corner (1.08 V) with the default activity and ideal clocks, 84 mW in all.

.. list-table::
   :header-rows: 1

   * - net
     - worst drop
     - share of 1.08 V
     - limit
   * - VDD
     - 6.2 mV
     - 0.57%
     - 3%
   * - VSS
     - 7.9 mV
     - 0.73%
     - 3%

Both nets pass the grid's connectivity check.

Clock structure
---------------

``clk`` enters on the south edge on the centre line, in the middle gap, and ``ring_clk`` stays local to the ring node.
The plan asked for a hand-built trunk up the middle gap with branches along the strip channels.
We built that trunk first on the plan's two-column placement (16 branch buffers on the centre line, one for each channel and side), but the tree builder balances each listed branch on its own, and skew came out at 371 ps in the tree and 648 ps by the timer.
On the same placement one tree grown from each clock pin gave 160 ps and 419 ps (record ``cts_b46_r2``), so the flow builds that.
On the split strip array it gives 116 ps and 315 ps (record ``route_split``).
The trunk was not tried again on the split array.

* The macros' clock pins are taken off the clock before the tree is built.
  After it, each macro's clock hangs on the tap whose arrival lies nearest 0.55 ns before the earliest register on its outputs, among the nets of its own clock's tree with a free slot within 600 um of its pin and outside every clock gate.
  The taps once came from both trees, and on the netlist of the 520-cycle commit rule payload strip 14, beside the ring node, took a ``ring_clk`` leaf, which sign-off's crossing and equivalence checks failed (record ``rtl_swap_rule``).
  A buffer of its own beside the tap's driver drives the wire to the macro, so the tap's other loads see one short input (record ``route_tap``).
  The macro then leads its output registers by about 0.4 ns at the slow corner and never lags them; the target check gives the routed figures.
* Fanout is at most 8 on every clock net, as the library demands.
* The trees are built from ``sg13g2_buf_16`` alone, because their top levels cross half the die and the gated branches run up to three levels below their gates.
  With ``buf_2`` to ``buf_16`` the builder put ``buf_8`` on the first two levels, each 0.28 ns, and the latest ``clk`` register came 0.24 ns later (record ``clock_cells``).
  Release 1.0 used ``buf_8`` and ``buf_16``; on the gated netlist of 1.1 the builder then put ``buf_8`` on branches of up to 550 um, and the latest register came at 2.196 to 2.316 ns from one netlist to the next, against the limit of 2.26 ns (record ``clock_layers``).
* The builder balances on estimates that price each cut from Via1 to Via4 at the LEF's 20 ohms, where the platform's values give 2 ohms.
  The routed clock nets of release 1.0 had a cut every 26 um above the leaves and every 8 um in the leaf nets, which gave most of their resistance, so a tree balanced without the cuts spread further once routed (record ``clock_layers``).
* The clock nets above the leaves route on Metal4 and Metal5, and the leaf nets on the signal layers.
  The builder prices its nets on the clock's layers, so the tree step sets them as the router takes them.
  Left at the floorplan's Metal2 to Metal5, it built the tree of release 1.4 for slower wire, and the latest ``clk``
  register came 0.2 ns later before the trim (record ``clock_strips``).
* The builder clusters by distance, so some of its nets join loads on either side of a strip, within its column.
  Such a net goes over the strip on Metal5 or round it through a gap, and each crossing left its registers about
  60 ps later once routed.
  After the builder, every such load is hung on a net of the same tree, behind the same gate, whose driver stands on
  its own side, has a free slot and arrives at most 0.12 ns before the old driver (``flow/clock_strips.tcl`` holds
  the test).
  Registers join only nets that drive registers, so that the trim still reaches them.
  On release 1.4 this moved 23 loads and left 59, mostly registers of gated groups that the placer split across a
  strip.
* On the netlist of release 1.0 a bound of 100 um on each leaf cluster narrowed the leaf stage, whose nets behind the clock gates spanned up to 826 um, and cut the trim to 247 buffers.
  On the gated netlist of release 1.1 the same bound built 5,438 buffers over 12 levels, put the latest ``clk`` register at 2.280 ns, over the limit of 2.26 ns, and still took 2,421 trim buffers, so the flow leaves the clusters to the builder.
* The tree of ``clk`` on the netlist of release 1.1 has 3,693 buffers over up to 12 levels, and that of ``ring_clk`` 133.
* The ``ring_clk`` registers and their clock gates are placed in boxes at the head of the middle gap, on top of the
  southern macros, where ``ring_clk`` comes up from the pin (``flow/ring_region.tcl``, record ``ring_region``).
  Each gate of the command FIFO has a box of its own with its 49 registers, in two rows of four over a strip for the
  117 registers that no gate serves, and each box is sized for 40% of its area to be ring cells.
  The tree step moves the ring tree's root buffer to the row nearest the pin, joins every tree buffer whose loads lie
  in one box to that box's group before legalizing, and drops the boxes once the tree is legal.
  Release 1.1 left the ring registers spread over 1.2 mm of the channel and the band, nine buffers from the pin, and
  they arrived at up to 1.264 ns.
  In the boxes the 117 registers without a gate are seven ``buf_16`` from the pin, and the 392 behind the gates four
  buffers and the gate.
* The global-route step prints the ``clk`` register arrivals, so that a tree can be judged before detailed routing.
  In the kept run they read a spread of 0.206 ns against 0.201 ns once routed, but a tree with its clock gates moved read 0.198 ns there and 0.252 ns once routed.
* After the first detailed route the ``clk`` leaves are trimmed on the extracted routes (``flow/clock_trim.tcl``).
  Each leaf buffer whose registers arrive more than 0.145 ns before the latest ``clk`` register, at the slow or the fast corner, gets one buffer in front of it, which is legalized and routed alone.
  On the frozen netlist 133 ``buf_8`` brought the spread back to 0.146 ns at the slow corner (record ``clock_trim``).
  On the netlist of the 520-cycle rule the tree of release 1.0 spread 0.238 ns once routed and took 2,411 trim buffers, which delayed the registers that launch into the clock gates' enables, and setup fell from +0.366 to +0.300 ns (record ``signoff_9556d19``).
  On the netlist of release 1.0 the via-aware tree with 100 um clusters spread 0.201 ns once routed and took 247 trim buffers.
  On the gated netlist of release 1.1 the tree of ``buf_16`` spreads 0.246 ns once routed, most leaves lie more than 0.145 ns before the latest register, and 2,108 trim buffers bring it to 0.145 ns.
  The late tail is a few branches whose routes the builder's model does not foresee, and the 150 trim buffers that we aim for are not reached (record ``clock_layers``).
  On release 1.4 the flow of that release took 2,702 trim cells and ended at 0.157 ns, and with the clock's layers,
  the branches kept off the strips and two tail rounds it takes 379 and ends at 0.145 ns, with the latest register at
  2.007 ns (record ``clock_strips``).
  Upsizing the 27 leaves of the latest registers to ``buf_16`` made the latest register later (2.035 to 2.098 ns), because their parents slowed, and a tighter window of 0.135 ns took 2,567 leaves and still ended at 0.145 ns, so neither was kept.
  The two corners order the leaves differently, because wire delay falls less than cell delay at the fast corner.
  On the third layout of 1.4 a trim judged at the slow corner alone took 1,304 cells and left 0.165 ns at the fast
  corner; judged at both, it takes 1,336 and ends at 0.145 ns at both (record ``rtl_1_4c``).
  A leaf that also feeds a macro's clock buffer is never trimmed, so the macros keep their lead.
* Before the trim, each clock gate with a leaf within 50 ps of the latest ``clk`` register gets a ``buf_16`` of its own
  (``clk_tail*``), fed from a net of the ungated tree within 600 um, on the gate's side of every strip, whose
  registers come at least 30 ps before the latest, so that the gate's clock comes about 70 ps earlier.
  The step runs twice, the second time against the latest register that the first left.
  A tap feeds one such buffer at most and never a macro's clock buffer.
  In release 1.4 a tap in the band fed payload 10's access gate over strip 10, and its registers came 0.11 ns later,
  the latest of that release.
  On the layout of release 1.2 it gave four of the five late gates a tap, took the latest register from 2.254 to
  2.236 ns and the trim from 1,779 to 1,104 buffers, and cost 20 ps of setup (record ``ring_region``).
  A moved gate that clocks a macro's output registers shortens that macro's lead by its gain, and the target check
  reads the leads after it.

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

Once the clock tree stands and the macros are hung on it, ``flow/scan_order.tcl`` orders every chain again.
A chain keeps its own flops and ports, so the count and balance do not change, and its flops are walked leaf by
leaf, where a leaf is the cell that drives their clock pins.
The leaves follow the serpentine above by their centroids.
A leaf is then moved within six places of the walk where that shortens it, and a hop whose capture clock arrives
more than 20 ps after its launch clock is charged 10 um of walk for each further ps, because hold repair would
otherwise pad it.
Inside a leaf the flop with the latest clock goes first.
The end rule is applied again, and link buffers that are left without a load are removed.
On the routed design of release 1.0 the chains hold 1380 flops each on ``clk`` and 509 on ``ring_clk``, 21,209 in
all (``make scan-shift`` traces and flushes them).
After the ordering 17,295 of the 21,193 hops share a leaf, against 7,341 after the stitch by place.

Repair builds the buffer tree of ``scan_en`` with case analysis lifted from it.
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
     - legal placement, the timing reports and the grid's drop; its results are ``frydek_bhs.place.odb`` and
       ``.def``

Every register that drives a macro input, found back through buffers and inverters, and every register at a data
port keeps five free sites on each side in every step, 3449 registers in all.
Two neighbours then leave room for a delay cell between them, so that hold repair in the base and in the ECO can
place its cells beside them and move few others.
On one floorplan and netlist this took the median local density around the macro input registers from 64% to 53%,
and around the port registers from 55% to 46% (record ``place_split``).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - ``place_split``
   * - WNS, slow corner, OCV, setup uncertainty, ideal clocks
     - -0.39 ns or better
     - 0.00 ns (worst slack +0.43 ns)
   * - TNS
     -
     - 0
   * - worst slack after a global route with Metal2, Metal3 and Metal4-5 cut by 0.65, 0.5 and 0.15
     -
     - +0.41 ns
   * - tracks short at that global route
     -
     - 905, 3 of them in the gaps
   * - tracks short with nothing held back, as the route stage runs
     -
     - 0 (worst slack +0.44 ns)
   * - slew, load and fanout violations
     -
     - 0
   * - cell area with the macros
     -
     - 4,957,060 um2

The tightest paths are the carriers' fit loop: from the walker's beam select into the carrier's drain registers and
the queue state's per-beam occupancy.
The flush select and the macro reads follow within 0.15 ns.
Paths into and out of the strips have room: the crossbar from a payload output register to a carrier's cell buffer
has 2.9 ns and the ingress write into a payload input register 1.7 ns.

.. image:: density.png
   :width: 640

The picture gives the cell area of the signed-off routed layout (record ``signoff_9556d19``) in bins of 25 um,
fillers left out, and ``make picture`` draws it with the README's picture.
The densest bins lie along the strips' pin edges, where the macros' input and output registers stand.

Spare cells
-----------

A fix found after the base is laid out should need new masks for metal and vias only, so the base holds spare
cells.
``flow/spare_cells.tcl`` places them at the end of the global placement step, before the scan chains are stitched,
and the specification lists a cluster's content.

* Mix: a cluster holds what a small fix needs, two scan flops with reset, a 2:1 mux, a ``buf_8`` that drives across
  a channel, two inverters, NAND2, NOR2, NAND3, NOR3, an AOI21 and an OAI21, and four tie-low cells, 16 cells and
  274 um2 in two abutting rows 36 um wide.
* Places: the placed cells' area, in bins of 20 um, gives 50 cluster centres by weighted k-means from a regular
  grid, which pulls the centres to the dense logic, so the band gets clusters closer together than the strip
  channels.
  Wherever a bin still lies farther than 260 um from every centre, a centre is added there, which covers the
  channels.
  Each cluster then takes the nearest two rows where both row pieces run on under it and no fixed cell or other
  cluster stands.
* Reach: every standard cell has a cluster centre within 300 um, Manhattan, at placement and in the routed layouts.
  The 40 um kept in hand covers the moves of the later steps.
* Size: 105 clusters on the netlist of release 1.4's third layout, 55 of them added for the reach, 1,680 cells and 28,767 um2.
  Release 1.4's second layout had 56 centres from the k-means and 95 clusters; on the larger netlist of the walker's records 56
  centres gave 116 clusters and a starting utilization of 0.6302 against the floorplan check's 0.63, and 50 give
  0.630 (0.6298).
* Connection: the cluster's four tie cells drive eight inputs each, and every output is open.
  Every spare is fixed, and all but the flops are marked don't-touch, so no repair sizes, buffers or moves them and
  the tie clean-up of the clock-tree step leaves their tie nets alone.
  The flops stay touchable because the tree builder stops on a don't-touch flop, but their clock is tied low, so no
  tree reaches them and no repair sees a path through them.
  They stand on no chain, and the scan checks count them apart.
* In the ECO revision the spares keep their places and ties, since the ECO moves and sizes only placed cells.

The placement step writes the list of every spare (cluster, instance, master, place, orientation) to
``build/place/frydek_bhs.spares.tsv``, and ``make handoff`` writes the same list from each routed revision beside the
hand-off views.
The floorplan check holds a layout to that list.

Metal-only fix
--------------

Release 1.3 made the idle kind on release 1.2's routed DEF with ``eco/metal_fix.tcl``, which changes only metal and
vias (record ``metal_fix``).
Since release 1.4 the idle kind is in the RTL, so the fix, its patches in ``eco/``, ``tools/metal.mk`` and
``signoff/frydek_bhs_metal.toml`` stay in the tree outside the build and CI; they run at commit ``71017bc``.

* Logic: five spares of clusters 037, 042, 047 and 048 take over the kind registers' bit-1 term from the decide and
  ``plan_on`` nets, as ``eco/metal_fix.tsv`` lists pin by pin. The spares' inputs leave their tie nets, and the three
  gates whose loads move to the spares keep their place with an open output.
* Routing: a scratch session reads the DEF, makes every net that the fix does not touch special wiring, and routes
  the fix's nets on Metal1 to Metal4 only.
  The router would route a net that gains a pin again as a whole, so each decide-term net keeps its wiring, Metal5
  included, and the fix routes a branch from the pin nearest the spare that is spliced into the parent net.
  Only the fix's 26 nets are copied from the scratch DEF into the base's, so no other net moves.
* Views: a DEF holds no don't-touch marks, no supply connection rules and no routing-layer bound, so
  ``eco/metal_views.tcl`` sets all three again before the fixed base's database is written, as the ECO revision
  starts from it. Without them the ECO stage put signal wires on TopMetal1 and left its new cells' supply pins open.
* Check: the floorplan check reads the used spares from ``eco/metal_spares.tsv`` and holds every other spare to its
  cluster and ties.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads the placed DEF and the synthesized netlist and holds them to the floorplan and
scan targets; CI runs it through ``make check-floorplan``.
It checks the aspect within 3% and the starting utilization within one point of 62%, with the core taken from the
rows and macros, and:

* every macro in R0 in the upper half or MX in the lower half, fixed, with a halo, no row in the halo and 40 um of
  rows beside its pins that no other macro closes
* the payload pieces in four columns, 0 to 7 in the upper half and 8 to 15 in the lower, and every gap between the
  columns free of macros
* the pins on their edges on Metal5 or below, and ``clk`` within 30 um of the centre line
* 16 chains that hold every scan flop from ``scan_in[i]`` to ``scan_out[i]`` on the right clock, none ending on a
  synchronizer's first stage
* signals routed on Metal2 to Metal5, a grid on Metal1, Metal5 and TopMetal1 alone, Metal5 straps of each supply
  across the core, and supply pins on TopMetal1

* the spare cells: each cluster's 16 cells by type, fixed in their two rows in order, each at the place, master and
  orientation that the placement's spare list gives, every input tied low by a tie cell of its own cluster with 8
  loads at most, no spare net or output on logic, and every other standard cell within 300 um of a cluster's centre

``make check-floorplan-routed`` and ``make eco-check-floorplan`` run the same check on the routed base and on the ECO
revision, against the spare list of the placement, so that a spare that the later steps moved, removed or connected
fails there.
The starting utilization counts the spare cells with the synthesized netlist, and the chains leave the spare flops
out.

``tests/cases/bad_floorplan.def`` with ``bad_floorplan.v`` is a small layout that breaks most of these rules: a
square outline, one strip in MX without a halo over the rows, an ingress pin on the east edge, a pin on TopMetal1, a
clock pin off the centre line, one chain of two that ends on a reset synchronizer's first stage, a TopMetal2 strap
with no other grid, and two spare clusters, one missing a cell and with an open input, the other with a tie cell
moved out of its row and an output on a synchronizer's input.
The check rejects it with 37 failures and exit code 1, and the self-test greps each of the four spare failures.

Target check
------------

The sign-off command does not measure the clock trees' insertion delay and skew, the macros' lead on their output
registers, hold at the next stepping's uncertainty, the frozen outline, or full scan and clock gating.
``scripts/check_targets.tcl`` measures them on the routed design and prints one line per target with its limit, the
measured value and PASS or FAIL.
It exits with 1 on any failure, and fails in the same way when an input is missing, a report is empty or a value
can't be read.

``make check-targets`` runs it in four sessions, at the slow and the fast corner in the functional and the shift
mode, because with several corners loaded in one session some values mix corners.
Every session checks hold and counts the pins over 0.7 ns, the functional sessions also measure the clocks, and the
slow functional session checks the outline, scan and clock gates.
The check reads the routed DEF, the synthesized netlist and sign-off's SPEF of each corner from
``build/signoff/frydek_bhs/parasitics/`` once a sign-off run has left it there.
Without that SPEF it extracts the routes as the flow's ECO report does, with the capacitance taken 1.12 times at
the slow corner and 0.88 times at the fast one, and says so on its ``parasitics`` line.
``TARGET_DEF`` and ``TARGET_SPEF_DIR`` name other inputs.
The lines are collected in ``build/targets/targets.txt``, with a log of each session beside it.

Limits
~~~~~~

A clock arrival is the late arrival at a register's clock pin, with the clocks propagated and the 5% derates of the
constraints.
Skew is the spread of these arrivals over every flop of the clock, the macros being held to their lead instead.
``report_clock_skew`` is not used, because it adds the uncertainty and the difference between the early and the late
derate, and reads far more than that spread.
The same limits hold at both corners, although the tree is about twice as fast at the fast one.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - reason
   * - insertion delay of ``clk``, at its latest register
     - 2.26 ns
     - the tree builder's 2.01 ns (``route_split``) is 2.11 ns with the late derate, and the builder's skew bound of
       0.15 ns is left for the extracted routes
   * - insertion delay of ``ring_clk``
     - 1.22 ns
     - 1.02 ns, taken in the same way
   * - skew of either clock
     - 0.16 ns
     - the tree builder's skew bound of 0.15 ns with the late derate
   * - lead of each macro's clock on every register that its outputs feed directly
     - 0 to 0.75 ns
     - a macro never lags its registers, and its clock hangs three buffer levels above their leaves, at up to
       0.25 ns a level at the slow corner
   * - worst hold slack with 0.060 ns of hold uncertainty, both modes
     - 0 ns or more
     - the next stepping's uncertainty; the base's 0.040 ns is checked by sign-off
   * - pins over 0.7 ns transition
     - reported only
     - the ECO's limit, not the base's
   * - die
     - 3471.84 x 2181.06 um
     - the outline fixed at RTL freeze, read from the routed design
   * - core
     - 3451.68 x 2158.38 um (7191 sites by 571 rows)
     - as for the die, with the core taken from the rows and macros as in the floorplan check
   * - flops
     - every one ``sg13g2_sdfrbp_1``, ``_2``, ``sg13g2_sdfrbpq_1`` or ``_2``, and as many as synthesis gave, the
       spare flops with their clock tied off counted apart
     - full scan
   * - clock gates
     - every one ``sg13g2_slgcp_1`` with ``SCE`` driven from ``scan_en`` through buffers or pairs of inverters, and
       as many as synthesis gave
     - clock gating that scan shift opens

The floorplan check keeps its own aspect and utilization checks on the placed design, so this check holds only the
routed outline to the frozen figures.

Results
~~~~~~~

The record run of release 1.2 at commit ``4a66d48`` ran the check on the routed base with sign-off's SPEF of that
layout (``slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``), and every target passed (record ``signoff_1_2``).

.. list-table::
   :header-rows: 1

   * - target
     - slow corner
     - fast corner
     - result
   * - ``clk`` insertion delay
     - 2.087 to 2.235 ns
     - 0.897 to 1.040 ns
     - passes
   * - ``clk`` skew
     - 0.148 ns
     - 0.143 ns
     - passes
   * - ``ring_clk`` insertion delay
     - 0.980 to 1.012 ns
     - 0.417 to 0.447 ns
     - passes
   * - ``ring_clk`` skew
     - 0.031 ns
     - 0.030 ns
     - passes
   * - macro clock lead
     - 0.279 to 0.527 ns over 1129 macro outputs
     - 0.100 to 0.239 ns
     - passes
   * - hold slack at 0.060 ns, functional and shift mode
     - +0.278 ns
     - +0.077 ns
     - passes
   * - die and core
     - 3471.84 x 2181.06 um, 3451.68 x 2158.38 um
     -
     - passes
   * - scan flops
     - 19,598 of 19,598, and 190 spare flops with their clock tied off counted apart
     -
     - passes
   * - clock gates on ``scan_en``
     - 395 of 395
     -
     - passes

Release 1.1 read the ``ring_clk`` registers at 1.227 to 1.264 ns, over the limit, and release 1.0 at 1.121 to
1.165 ns (records ``signoff_9c12edf`` and ``signoff_8ad1128``).

Self-test
~~~~~~~~~

``make check-targets-selftest`` shows that the check fails on bad inputs.
It makes three bad layouts from the routed DEF in ``build/targets/selftest/`` with ``scripts/target_faults.tcl`` and
runs two more cases on the good layout, and it passes only when the check fails on each with the expected line.
The router's extraction refuses a net whose metal misses a pin, as a changed net's does, so the changed layouts are
read with the parasitics of the good one.

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - line printed
   * - ``macro_lag``
     - the clock pin of the first macro behind three delay cells
     - ``FAIL slow/func macro clock lead on its registers ... measured -1.383 to 0.745 ns ...,
       u_bank_array.g_link[0].u_link.u_macro to u_bank_array.g_link[0].u_link.dout_q[0]$_DFF_P_ lags by 1.383 ns``
   * - ``die``
     - the die 10.08 um wider
     - ``FAIL slow/func die size limit 3456.00 x 2169.72 um measured 3466.08 x 2169.72 um``
   * - ``plain_flop``
     - one scan flop replaced by ``sg13g2_dfrbpq_1`` on the same nets
     - ``FAIL slow/func scan flops ... measured 20816 flops, 1 not scan flops, 20816 synthesized:
       g_carrier[0].u_carrier.buffer_link[0][0]$_DFFE_PP_ (sg13g2_dfrbpq_1)``
   * - ``hold``
     - a hold uncertainty of 0.5 ns (``CHECK_HOLD_UNCERTAINTY``) at the fast corner
     - ``FAIL fast/func hold slack at 0.5 ns uncertainty limit >= 0 ns measured -0.382 ns, TNS -8976.586 ns``
   * - ``missing_spef``
     - a SPEF that does not exist
     - ``FAIL slow/func inputs CHECK_SPEF names .../absent.spef, which is missing``

Open items
----------

* The static drop is judged by sign-off with the chip's TopMetal2 straps assumed at a 100 um pitch; the integration
  note states that assumption.
