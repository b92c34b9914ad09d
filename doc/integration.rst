Frydek-BHS integration notes
============================

``frydek_bhs`` is one flat hard block in IHP SG13G2 with 21 SRAM macros.
These notes give what the chip needs to place, power, clock and time it.
Ports, registers and behaviour are in the interface note.

Outline and pins
----------------

The outline is a rectangle of about 1.6:1, wider than tall, set at RTL freeze from the trial placement at 62% starting utilization; it never grows after that.
The physical design note gives the die and core sizes of the current layout.
The locked limits hold the die of the RTL freeze, 3471.84 x 2181.06 um (7,572,300 um2), as a ceiling.

Size
----

The specification plans about 105,000 cells, and synthesis gives 110,604 at 46 beams in release 1.4 (109,530 in release 1.1, 113,516 in release 1.0).
The locked limits give 105,000 cells, the specification's figure, and the sign-off size check accepts up to 1.5 times the locked figure (157,500).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - neighbour
   * - west
     - ``in_*``
     - encapsulator
   * - east
     - ``car{k}_*`` (k = 0 to 3), ``sf_pulse``
     - modulator and timing unit
   * - south
     - ``ring_*``, ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_*``, ``test_mode``
     - register ring, clock and reset, test controller

The payload strips stand along the north and south edges, so the west and east pins lie within the logic band between them, and the south pins lie in the gaps between the southern strips: ``ring_in_*`` in the gap west of the centre line, and ``clk``, the other ring ports, the resets and the test ports in the gap on the centre line.
Signal pins are on Metal2 to Metal5 inside the die edge; the block routes signals on Metal1 to Metal5.

Power
-----

The block's supply pins are its TopMetal1 vertical straps of ``VDD`` and ``VSS``.
TopMetal2 belongs to the chip and the block draws nothing on it.
We assume the chip runs TopMetal2 straps of ``VDD`` and ``VSS`` horizontally over the block, each net every 100 um, joined to our TopMetal1 straps by vias at every crossing.
Our static IR-drop figure is taken with sources at those crossings and stays within 3% per rail.
The drop in the chip's own grid adds to ours, so the chip's budget for its grid is what its own limit leaves after our 3%.

Fill and density
----------------

The block's GDS holds the standard cells, the 21 SRAM macros, the routing and the grid, and every empty site of the core rows is filled with the kit's plain fill cells (``sg13g2_fill_1`` to ``_8``).
It holds no decap cells, because they break the kit's Metal1 rule M1.b beside our rails, and no metal fill on any layer.
Sign-off's DRC ran the kit's main rules without the density rules, so layer density was not checked on the block.
The chip must insert metal fill over the block on every layer from Metal1 to TopMetal2, with the kit's fill generator or its own, and check density on the whole chip.
Sign-off's parasitics and our timing views include no fill, so the chip should time the block again with the fill in place or keep margin for its coupling.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - functional
     - shift
     - notes
   * - ``clk``
     - 127.5 MHz
     - 25 MHz
     - enters on the south edge under the centre band
   * - ``ring_clk``
     - 40 MHz
     - 25 MHz
     - asynchronous to ``clk``; local to the ring node
   * - ``rst_n``
     - asynchronous assert
     -
     - released inside on ``clk``
   * - ``ring_rst_n``
     - asynchronous assert
     -
     - released inside on ``ring_clk``

Either reset may be asserted alone; the other domain keeps running, as the interface note states.
At power-up ``clk`` must run for at least 8 cycles while ``ring_rst_n`` is asserted, because the core side of the ring
crossing has no reset of its own and is cleared on ``clk`` while it sees the ring side in reset.

Timing budgets
--------------

Every port is registered inside the block.
Budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay (functional)
   * - ``in_*``
     - ``clk``
     - 3.1 ns, in and out
   * - ``car{k}_*``
     - ``clk``
     - 3.5 ns, in and out
   * - ``sf_pulse``
     - ``clk``
     - 4.3 ns in
   * - ``ring_*``
     - ``ring_clk``
     - 11 ns, in and out
   * - every port in shift mode
     - both
     - 30% of 40 ns

Each port is budgeted against a ``sg13g2_buf_4`` driver and a 20 fF load.

Test
----

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz.
Chains 0 to 14 run on ``clk`` and chain 15 on ``ring_clk``, from ``scan_in[i]`` to ``scan_out[i]``.
In test mode both reset synchronizers pass their reset port straight through.
Each bypass is a mux cell of its own (``u_bypass`` in each synchronizer), which the chip's test logic may rely on.

Revisions
---------

Release 1.4
~~~~~~~~~~~

Release 1.4 ships two revisions again: the base (``frydek_bhs``), a new synthesis and layout of the RTL with the idle
kind and four mends, and the extended-temperature revision (``frydek_bhs_eco``), made from it by ``make eco``.
At the ports it differs from release 1.3 as follows; the interface note states each rule:

* a core reset keeps the ring crossing FIFOs: a command for this node that the ring samples at the first 3
  ``ring_clk`` edges after ``rst_n`` asserts can be accepted and executes after the reset, later ones leave refused
  until the node has seen the core out of reset, and commands and responses waiting in the FIFOs are kept;
* ``ring_out_data`` holds the last word sent while ``ring_out_valid`` is low, outside a ring reset;
* every data part of every superframe meets the timeline for any plan, because the walk of the armed plan writes a
  record of each later part into the row before it, so the walker reads one row for each part; the commit rule is
  1,040 cycles, and the committed plan's rows can come back changed in the shadow after a later swap;
* a data part that the next dwell overlaps is no longer given up while its beam's head is being refilled.

The idle kind is sent as in release 1.3.

**Slack.** Setup at the slow corner with OCV, hold at each revision's own uncertainty (40 ps for the base, 60 ps for
the extended-temperature revision); each figure is sign-off's worst of that mode and corner.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - extended-temperature revision
   * - setup slack, ``func``, slow / typical / fast (ns)
     - +0.675 / +2.081 / +2.669
     - +0.675 / +2.081 / +2.669
   * - setup slack, ``shift``, slow / typical / fast (ns)
     - +5.973 / +8.270 / +9.617
     - +5.962 / +8.264 / +9.613
   * - hold slack, ``func``, slow / typical / fast (ns)
     - +0.299 / +0.204 / +0.117
     - +0.279 / +0.184 / +0.097
   * - hold slack, ``shift``, slow / typical / fast (ns)
     - +0.299 / +0.204 / +0.117
     - +0.279 / +0.184 / +0.097
   * - power on the workload run
     - 52.55 mW
     - 52.56 mW
   * - instances changed against the base
     - none
     - 2 hold buffers and 29 wire buffers added, 72 drivers resized, 34 instances moved (0.02% of the base's instances), hold buffers 0.001% of the cell area

The figures come from the record run of release 1.4's third layout (record ``record_1_4d``).

Release 1.3
~~~~~~~~~~~

Release 1.3 ships two revisions: the fixed base (``frydek_bhs_metal``), made from release 1.2's routed base by a
change of metal and vias alone, which adds the idle kind, and the extended-temperature revision (``frydek_bhs_eco``),
made from the fixed base by an ECO that adds and resizes cells as in release 1.2.
Both send the idle kind. The base of release 1.2 is rebuilt and signed off with them, but does not send it.

**Idle kind.** On every word of an idle frame (a one-slot dummy frame with beam 0 outside every dwell) the carrier
sends ``car{k}_kind`` 3 where release 1.2 sent 1.
That covers the slots from DE of the plan's last dwell up to the next pulse, the time from reset until the first
pulse, and every superframe that starts with no plan swapped in since reset, the superframes between a commit and its
swap included.
Dummy frames inside a data part keep kind 1, guard words 2 and data words 0, and no other field or port changes.
The modulator should mute the carrier on kind 3, where no beam is lit. The interface note defines the idle frames.

**Metal fix.** Five spare cells of four clusters build the new term from the decide and ``plan_on`` nets of each
carrier (record ``metal_fix``).

.. list-table::
   :header-rows: 1

   * - carrier
     - spares used
     - farthest load (um)
   * - 0
     - ``spare_047_oai21_0`` (``sg13g2_o21ai_1``)
     - 152
   * - 1
     - ``spare_037_mux_0`` (``sg13g2_mux2_1``)
     - 168
   * - 2
     - ``spare_048_oai21_0`` (``sg13g2_o21ai_1``)
     - 131
   * - 3
     - ``spare_042_mux_0`` and ``spare_042_oai21_0``
     - 173

The fix changes 26 nets on Metal1 to Metal4. New masks are needed for Metal1, Via1, Metal2, Via2, Metal3, Via3 and
Metal4; Via4, Metal5, TopVia1, TopMetal1 and everything below Metal1 are release 1.2's.
The used spares are listed with their function in ``eco/metal_spares.tsv`` and in the use column of
``frydek_bhs_metal.spares.tsv``. The other 1,515 spares stay free.

The extended-temperature revision is made by ``make eco`` from the fixed base, with the clock trees, macros, pins and
grid frozen. It has 180 buffers added, 133 drivers resized and 41 instances moved against the fixed base.

**Slack.** Setup is taken at the slow corner with OCV and hold at each revision's own uncertainty (40 ps for the
fixed base, 60 ps for the extended-temperature revision).

.. list-table::
   :header-rows: 1

   * - figure
     - fixed base
     - extended-temperature revision
   * - setup slack, ``func``, slow / typical / fast (ns)
     - +0.499 / +2.166 / +2.863
     - +0.497 / +2.170 / +2.863
   * - setup slack, ``shift``, slow / typical / fast (ns)
     - +6.996 / +8.993 / +10.098
     - +6.996 / +8.993 / +10.098
   * - hold slack, ``func``, slow / typical / fast (ns)
     - +0.297 / +0.177 / +0.096
     - +0.284 / +0.175 / +0.047
   * - hold slack, ``shift``, slow / typical / fast (ns)
     - +0.298 / +0.177 / +0.096
     - +0.284 / +0.175 / +0.047
   * - max transition
     - under 1.0 ns; the new nets 0.739 ns at most
     - under 0.7 ns, worst 0.685 ns
   * - power on the workload run
     - 52.22 mW
     - 52.25 mW

The figures come from the record run of release 1.3 in a clean clone (record ``record_1_3``), and the release run at
commit ``2473410`` (tag ``v1.3``) gave the same figures with SIGNOFF PASS and the release bars on all three revisions
(record ``release_1_3``).
As for release 1.2, each setup and hold figure is the worst register check of that mode and corner.
The fixed base's slack equals the base's at every corner, because the five spares sit on paths with more slack.
The transition figures come from the fix's record (``metal_fix``) and the ECO revision's sign-off run
(``signoff_1_3_eco_mended``), whose layout the record run rebuilt to the bit.

Release 1.2
~~~~~~~~~~~

Two revisions ship from one commit, and ``make signoff`` builds and signs off both.
The base meets the specification's targets.
The ECO revision is made from the base's routed database for the extended-temperature stepping, with 60 ps of hold uncertainty and a 0.7 ns transition limit; its clock trees, macros, pins and grid are the base's.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - ECO revision
   * - sign-off of release 1.2
     - SIGNOFF PASS with the release bars, 30 checks, commit ``947f3fc``, tag ``v1.2`` (records ``signoff_1_2`` and ``release_1_2``)
     - SIGNOFF PASS with the release bars, 31 checks, commit ``947f3fc``, tag ``v1.2`` (records ``signoff_1_2`` and ``release_1_2``)
   * - sign-off of release 1.1
     - SIGNOFF PASS with the release bars, 30 checks, commit ``2e74cb3``, tag ``v1.1`` (record ``release_1_1``)
     - SIGNOFF PASS with the release bars, 31 checks, commit ``2e74cb3``, tag ``v1.1`` (record ``release_1_1``)
   * - sign-off of release 1.0
     - SIGNOFF PASS, commit ``4326f04``, tag ``v1.0`` (record ``release_1_0``)
     - SIGNOFF PASS, commit ``4326f04``, tag ``v1.0`` (record ``release_1_0``)
   * - configuration
     - ``signoff/frydek_bhs.toml``
     - ``signoff/frydek_bhs_eco.toml``
   * - hold uncertainty, max transition
     - 40 ps, 1.0 ns
     - 60 ps, 0.7 ns
   * - setup slack, ``func``, slow / typical / fast (ns)
     - +0.499 / +2.166 / +2.863
     - +0.499 / +2.171 / +2.863
   * - setup slack, ``shift``, slow / typical / fast (ns)
     - +6.996 / +8.993 / +10.098
     - +6.999 / +8.994 / +10.099
   * - hold slack, ``func``, slow / typical / fast (ns)
     - +0.297 / +0.177 / +0.096
     - +0.279 / +0.169 / +0.070
   * - hold slack, ``shift``, slow / typical / fast (ns)
     - +0.298 / +0.177 / +0.096
     - +0.279 / +0.168 / +0.070
   * - power on the workload run
     - 52.23 mW
     - 52.25 mW
   * - own targets
     - every one met
     - every one met
   * - instances changed against the base
     - none
     - 131 wire buffers and 48 hold buffers added, 135 drivers resized, 41 instances moved (0.03% of 142,176), none removed, spare cells untouched (record ``signoff_1_2``)

Each setup figure is the worst of the register checks of that mode and corner, and each hold figure is taken at the revision's own hold uncertainty.
The figures of release 1.1 are in record ``release_1_1``.

The ECO revision's change list, one line per instance with its kind, its master before and after and how far it moved, is ``changes.tsv`` in its hand-off folder, written by ``make eco``.

Hand-off views
--------------

``make handoff`` writes the views of the two revisions that ship, the base into ``build/handoff/base`` and the extended-temperature revision into ``build/handoff/eco``.
The ECO revision's files are named ``frydek_bhs_eco`` in place of ``frydek_bhs``, and its folder also holds ``changes.tsv``, the list of every instance that the ECO added, resized or moved against the base.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``frydek_bhs.gds``
     - the merged layout with the kit's cells and SRAM macros
   * - ``frydek_bhs.lef``
     - abstract with every layer from Metal1 to TopMetal1 blocked over the die, signal pins on Metal2 to Metal5 and supply pins on TopMetal1
   * - ``frydek_bhs_slow.lib``, ``frydek_bhs_fast.lib``
     - timing views at 1.08 V and 125 C, and at 1.32 V and -40 C, each written in a session with only its own corner loaded
   * - ``frydek_bhs_slow.spef``, ``frydek_bhs_fast.spef``
     - extracted parasitics, from sign-off's own extraction of the same layout when a sign-off run has read that DEF,
       as ``make signoff`` ensures, and otherwise from the flow's, with the capacitance taken 1.12 and 0.88 times.
       ``frydek_bhs_slow.parasitics.txt`` and ``frydek_bhs_fast.parasitics.txt`` say which
   * - ``frydek_bhs.spares.tsv``
     - every spare cell with its cluster, master, place and orientation, for the next metal-only fix
   * - ``frydek_bhs.v``
     - the routed netlist without fill cells
   * - ``frydek_bhs.sdc``, ``frydek_bhs_shift.sdc``
     - the functional constraints after the clock tree, and the shift mode's; the ECO revision's hold 60 ps of hold uncertainty and a 0.7 ns transition limit

The timing views are written from the functional constraints without the ports' driving cell, so that the chip's own driver is not counted twice.
Each Liberty view is timed with the SPEF beside it.

Spare cells
-----------

Both revisions hold 105 clusters of spare cells over the standard-cell area, 1,680 cells in all, so that a fix found later can be made by changing metal and vias alone.
The specification lists a cluster's cells, and ``frydek_bhs.spares.tsv`` in each hand-off folder lists every spare with its place.
Every input of a spare is tied low through its cluster's own tie cells and every output is open, so the spares draw only leakage.
Every standard cell has a cluster within 300 um.
A spare flop used in a fix must be joined to a tree leaf of its own clock, to that domain's reset and to that clock's scan chain, and a long net must be driven by the cluster's ``buf_8``, as the specification says.
Their arcs include the block's clock insertion delay, about 2 ns at the slow corner.
