Power of release 1.0
====================

Release 1.0 draws 106.13 mW at the typical corner on the bench's workload run, by sign-off's power check in the
release build (``make signoff SIGNOFF_ARGS=--release`` in a clean clone of ``4326f04``).
Registers take 48.9 mW, and the clock network above them 37.7 mW, so the two together are 82% of the block.
The largest single share, 34.4 mW, goes to ungated registers that are clocked every cycle and change in under 1%
of the cycles.
This record splits the figure by class, unit and register group, and looks at the clock tree, its routing and the
hold buffers, as the basis for the clock-gating change in the RTL and for the next clock-tree and hold work.

Inputs and method
-----------------

Every figure comes from the release build, read where it lies, with the scripts of this commit:

* ``signoff/frydek_bhs/power/instances.tsv`` holds sign-off's own power of each of the 335,151 instances of the
  final layout (internal, switching and leakage, typical corner, sign-off's typical SPEF).
  Its sum is 106.126 mW, exactly the ``power_mw`` of ``report.json``, and every instance of the routed DEF is in it.
  The final DEF and the routed DEF are the same file byte for byte, so classes and connectivity are taken from
  ``route/frydek_bhs.route.def``.
* ``signoff/frydek_bhs/activity/activity.tcl`` is the activity sign-off set on every pin.
  Each entry gives two numbers per pin: transitions per second over the workload window (152,476.6 ns), and the
  fraction of that window in which the pin was high.
  The run has 19,438 cycles of ``clk`` at 7.844 ns, and the ``clk`` port's own density (2.5497e8 per second) gives
  the period used here, 7.8441 ns (25.0 ns for ``ring_clk``).
  The change rate of a register is the transition density of its ``Q`` pin times its clock's period, that is the
  fraction of cycles in which it takes a new value. A register that loads its own value again counts as unchanged.
* Classes are found by cell and instance name, and the clock network by walking the routed DEF from the ``clk`` and
  ``ring_clk`` ports through buffers and through the ``CLK`` to ``GCLK`` pins of the ``sg13g2_slgcp_1`` gates.
* Clock arrival and the hold paths come from ``flow/power_report.tcl``, one session per corner, on the tree database
  ``cts/frydek_bhs.cts.odb`` with ``estimate_parasitics -placement`` (slow corner), and on the routed database
  ``route/frydek_bhs.route.odb`` with sign-off's extracted ``slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``.
  Both read the functional constraints, with OCV derates, and the flow's RC and via settings.

The tables below were made by ``make power-report POWER_BUILD=DIR THREADS=4``, with DIR the build folder of that release run,
which runs the three timing sessions and ``scripts/power_report.py`` (about 40 s in all).

Hold and delay cells
--------------------

We first counted the hold cells of the release record ``signoff_9556d19`` again.
The repairs name their hold cells ``hold<N>``, and all 4,938 of them are counted by that prefix in the
``COMPONENTS`` of the routed DEF, with the cell sizes of the LEF views.
The share is taken of the standard-cell area without fill, decap and macros, 2,585,039 um2, which is sign-off's
``cell_area_um2``.
Both of the record's counts and areas come out again (2,281 um2 of other delay cells here against 2,280 um2
there is rounding, from 2,280.7 um2).

.. list-table:: Hold and delay cells in the routed DEF
   :header-rows: 1

   * - cells
     - count
     - area (um2)
     - of all cell area
     - of standard-cell area
   * - hold buffers of the repairs (hold*)
     - 4,938
     - 66,558
     - 1.25%
     - 2.57%
   * - other delay cells (sg13g2_dlygate*)
     - 142
     - 2,281
     - 0.04%
     - 0.09%
   * - all of them
     - 5,080
     - 68,838
     - 1.29%
     - 2.66%

Source: routed DEF and the LEF cell sizes, fill and decap left out (scripts/power_report.py)

Hold buffers by cell: sg13g2_dlygate4sd3_1 2,705, sg13g2_buf_1 1,380, sg13g2_dlygate4sd2_1 452, sg13g2_dlygate4sd1_1 365, sg13g2_buf_4 34, sg13g2_buf_2 2.

Power by class
--------------

.. list-table:: Power by class (mW, typical corner, workload run)
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - leakage
     - total
     - share
   * - registers
     - 21,209
     - 48.24
     - 0.62
     - 14.52 uW
     - 48.88
     - 46.1%
   * - clock tree buffers (clkbuf*)
     - 3,824
     - 14.28
     - 13.18
     - 3.34 uW
     - 27.46
     - 25.9%
   * - clock tree buffers (clk_macro*)
     - 21
     - 0.20
     - 0.23
     - 0.01 uW
     - 0.43
     - 0.4%
   * - clock tree buffers (clk_leaf*)
     - 0
     - 0.00
     - 0.00
     - 0.00 uW
     - 0.00
     - 0.0%
   * - clock trim buffers (clk_trim*)
     - 2,411
     - 7.75
     - 1.54
     - 1.82 uW
     - 9.29
     - 8.8%
   * - SRAM macros
     - 21
     - 12.22
     - 0.00
     - 7.13 uW
     - 12.24
     - 11.5%
   * - hold buffers of the repairs (hold*)
     - 4,938
     - 2.17
     - 0.49
     - 1.41 uW
     - 2.66
     - 2.5%
   * - clock gates
     - 248
     - 0.48
     - 0.01
     - 0.10 uW
     - 0.48
     - 0.5%
   * - other logic
     - 115,202
     - 0.62
     - 4.05
     - 13.27 uW
     - 4.69
     - 4.4%
   * - fill and antenna cells
     - 187,277
     - -0.00
     - 0.00
     - 0.00 uW
     - 0.00
     - 0.0%
   * - total
     - 335,151
     - 85.94
     - 20.14
     - 41.61 uW
     - 106.13
     - 100%

Source: sign-off's power/instances.tsv, classes by cell and name in the routed DEF (scripts/power_report.py)

Sign-off's split (mW): clock 37.67, sequential 48.88, combinational 7.35, macro 12.24. Here: clock buffers, trim buffers and gates 37.67, registers 48.88, hold buffers and other logic 7.35.

The classes agree with the split of ``report.json``: the registers are its sequential power, the tree, trim and
gate cells its clock power, and hold buffers and other logic its combinational power.
The 21 ``clk_macro`` buffers hang the macros on the tree and are counted apart from the builder's 3,824 ``clkbuf``
cells. The release has no ``clk_leaf`` buffer.
Internal power is 81% of the total, and 48.24 mW of the registers' 48.88 mW is internal power.
The registers behind a gate draw about a hundredth of the ungated ones at the same change rate (below), so that
power follows the clock rather than the data.

Registers
---------

Of the 21,209 registers, 12,501 sit behind one of the 248 clock gates and draw 0.92 mW between them.
The other 8,708 draw 47.96 mW.
The unit is the top-level instance, with each carrier counted apart.

.. list-table:: Registers by unit
   :header-rows: 1

   * - unit
     - registers
     - behind a gate
     - power (mW)
   * - ``u_bank_array``
     - 3,608
     - 0
     - 21.75
   * - ``u_free_map``
     - 1,159
     - 0
     - 6.06
   * - ``g_carrier[0].u_carrier``
     - 1,940
     - 1,169
     - 4.03
   * - ``g_carrier[3].u_carrier``
     - 1,940
     - 1,169
     - 4.02
   * - ``g_carrier[1].u_carrier``
     - 1,940
     - 1,169
     - 4.02
   * - ``g_carrier[2].u_carrier``
     - 1,940
     - 1,169
     - 4.02
   * - ``u_plan_store``
     - 777
     - 428
     - 1.93
   * - ``u_ingress``
     - 1,507
     - 1,424
     - 1.00
   * - ``u_desc_store``
     - 127
     - 0
     - 0.66
   * - ``u_queue_state``
     - 3,627
     - 3,534
     - 0.65
   * - ``u_ring_node``
     - 943
     - 776
     - 0.52
   * - ``u_config``
     - 1,698
     - 1,663
     - 0.21
   * - ``u_core_reset_sync``
     - 2
     - 0
     - 0.01
   * - ``sf_pulse_q$_DFF_PN0_``
     - 1
     - 0
     - 0.01
   * - total
     - 21,209
     - 12,501
     - 48.88

Source: instances.tsv, clock network of the routed DEF (scripts/power_report.py)

.. list-table:: Carrier registers by sub-unit, four carriers together
   :header-rows: 1

   * - sub-unit
     - registers
     - behind a gate
     - power (mW)
   * - ``g_carrier[*].u_carrier.u_walker``
     - 1,812
     - 116
     - 8.82
   * - ``g_carrier[*].u_carrier.(own registers)``
     - 1,292
     - 0
     - 6.58
   * - ``g_carrier[*].u_carrier.u_plan_fetch``
     - 560
     - 464
     - 0.49
   * - ``g_carrier[*].u_carrier.u_buffers``
     - 4,096
     - 4,096
     - 0.20

Source: instances.tsv, clock network of the routed DEF (scripts/power_report.py)

A register group is the register name without its bit indices, with every generate index folded to ``[*]``.
The change rate of a group is the mean over its registers.

.. list-table:: Top 20 register groups by power
   :header-rows: 1

   * - group
     - registers
     - clock
     - behind a gate
     - power (mW)
     - changes per cycle
   * - ``u_bank_array.g_payload[*].u_payload.bm_q``
     - 1024
     - clk
     - no
     - 7.52
     - 44.15%
   * - ``u_bank_array.g_payload[*].u_payload.dout_q``
     - 1024
     - clk
     - no
     - 5.60
     - 1.01%
   * - ``u_bank_array.g_payload[*].u_payload.din_q``
     - 1024
     - clk
     - no
     - 5.35
     - 0.75%
   * - ``u_free_map.free_bits_q``
     - 1024
     - clk
     - no
     - 5.35
     - 0.01%
   * - ``u_bank_array.g_payload[*].u_payload.addr_q``
     - 144
     - clk
     - no
     - 1.02
     - 30.45%
   * - ``g_carrier[*].u_carrier.car_data``
     - 128
     - clk
     - no
     - 0.69
     - 1.56%
   * - ``u_free_map.group_first_q``
     - 96
     - clk
     - no
     - 0.51
     - 0.22%
   * - ``g_carrier[*].u_carrier.u_walker.start_room``
     - 88
     - clk
     - no
     - 0.48
     - 0.00%
   * - ``g_carrier[*].u_carrier.u_walker.data_end``
     - 84
     - clk
     - no
     - 0.45
     - 0.02%
   * - ``g_carrier[*].u_carrier.u_walker.stop``
     - 84
     - clk
     - no
     - 0.45
     - 0.02%
   * - ``g_carrier[*].u_carrier.u_walker.next_end``
     - 84
     - clk
     - no
     - 0.45
     - 0.01%
   * - ``u_bank_array.chain_head_q``
     - 80
     - clk
     - no
     - 0.44
     - 0.00%
   * - ``g_carrier[*].u_carrier.u_walker.next_shifted``
     - 84
     - clk
     - no
     - 0.44
     - 0.02%
   * - ``g_carrier[*].u_carrier.u_walker.next_sod``
     - 84
     - clk
     - no
     - 0.44
     - 0.01%
   * - ``g_carrier[*].u_carrier.sf_slots_q``
     - 80
     - clk
     - no
     - 0.44
     - 0.00%
   * - ``u_bank_array.chain_cells_q``
     - 80
     - clk
     - no
     - 0.44
     - 0.00%
   * - ``g_carrier[*].u_carrier.u_walker.data_start``
     - 84
     - clk
     - no
     - 0.44
     - 0.02%
   * - ``g_carrier[*].u_carrier.u_walker.next_start``
     - 84
     - clk
     - no
     - 0.44
     - 0.01%
   * - ``g_carrier[*].u_carrier.u_walker.sod_slot``
     - 84
     - clk
     - no
     - 0.44
     - 0.02%
   * - ``g_carrier[*].u_carrier.u_walker.part_end``
     - 84
     - clk
     - no
     - 0.44
     - 0.02%

Source: instances.tsv, Q activity of activity.tcl, clock network of the routed DEF (scripts/power_report.py)

.. list-table:: Register groups by mean change rate of their outputs
   :header-rows: 1

   * - changes per cycle
     - groups
     - registers
     - power (mW)
     - registers never gated
     - their power (mW)
   * - under 1%
     - 273
     - 18,184
     - 30.94
     - 5,831
     - 30.23
   * - 1-10%
     - 33
     - 1,681
     - 8.46
     - 1,533
     - 8.25
   * - 10-50%
     - 20
     - 1,329
     - 9.34
     - 1,329
     - 9.34
   * - over 50%
     - 3
     - 15
     - 0.14
     - 15
     - 0.14

Source: instances.tsv, activity.tcl (scripts/power_report.py)

Counted register by register rather than by group:

Registers changing in under 1% of cycles, gated: 12,397, 0.83 mW, 0.067 uW each.

Registers changing in under 1% of cycles, ungated: 6,560, 34.44 mW, 5.251 uW each.

.. list-table:: Ungated register groups that change in under 1% of cycles, top 20 by power
   :header-rows: 1

   * - group
     - registers
     - power (mW)
     - changes per cycle
   * - ``u_bank_array.g_payload[*].u_payload.din_q``
     - 1024
     - 5.35
     - 0.752%
   * - ``u_free_map.free_bits_q``
     - 1024
     - 5.35
     - 0.012%
   * - ``u_free_map.group_first_q``
     - 96
     - 0.51
     - 0.223%
   * - ``g_carrier[*].u_carrier.u_walker.start_room``
     - 88
     - 0.48
     - 0.003%
   * - ``g_carrier[*].u_carrier.u_walker.data_end``
     - 84
     - 0.45
     - 0.019%
   * - ``g_carrier[*].u_carrier.u_walker.stop``
     - 84
     - 0.45
     - 0.019%
   * - ``g_carrier[*].u_carrier.u_walker.next_end``
     - 84
     - 0.45
     - 0.010%
   * - ``u_bank_array.chain_head_q``
     - 80
     - 0.44
     - 0.000%
   * - ``g_carrier[*].u_carrier.u_walker.next_shifted``
     - 84
     - 0.44
     - 0.016%
   * - ``g_carrier[*].u_carrier.u_walker.next_sod``
     - 84
     - 0.44
     - 0.013%
   * - ``g_carrier[*].u_carrier.sf_slots_q``
     - 80
     - 0.44
     - 0.000%
   * - ``u_bank_array.chain_cells_q``
     - 80
     - 0.44
     - 0.000%
   * - ``g_carrier[*].u_carrier.u_walker.data_start``
     - 84
     - 0.44
     - 0.016%
   * - ``g_carrier[*].u_carrier.u_walker.next_start``
     - 84
     - 0.44
     - 0.011%
   * - ``g_carrier[*].u_carrier.u_walker.sod_slot``
     - 84
     - 0.44
     - 0.015%
   * - ``g_carrier[*].u_carrier.u_walker.part_end``
     - 84
     - 0.44
     - 0.018%
   * - ``g_carrier[*].u_carrier.u_walker.part_sod``
     - 84
     - 0.44
     - 0.015%
   * - ``g_carrier[*].u_carrier.u_walker.part_start``
     - 84
     - 0.44
     - 0.015%
   * - ``g_carrier[*].u_carrier.u_walker.limit_room``
     - 88
     - 0.43
     - 0.016%
   * - ``g_carrier[*].u_carrier.u_walker.cand_nominal_end``
     - 80
     - 0.42
     - 0.016%

Source: instances.tsv, activity.tcl (scripts/power_report.py)

Clock network above and below the gates
---------------------------------------

Each buffer on the clock network is placed by where it sits and what its fanout cone holds.
A buffer below a gate switches only when its gate is open.

.. list-table:: Clock network power above and below the gates
   :header-rows: 1

   * - position
     - buffers
     - cells
     - power (mW)
   * - above gates, cone holds gated registers only
     - tree
     - 31
     - 0.77
   * - below a clock gate
     - tree
     - 2,429
     - 0.60
   * - below a clock gate
     - trim
     - 1,582
     - 0.15
   * - cone holds both
     - tree
     - 44
     - 1.90
   * - cone holds ungated registers and macros only
     - tree
     - 1,341
     - 24.62
   * - cone holds ungated registers and macros only
     - trim
     - 829
     - 9.14
   * - clock gates themselves
     - gate
     - 248
     - 0.48

Source: instances.tsv, clock network of the routed DEF (scripts/power_report.py)

The buffers that feed ungated registers and macros draw 33.8 mW, against 0.75 mW for all buffers below the gates.
Note that 1,582 of the 2,411 trim buffers sit below gates and draw 0.15 mW, while the 829 in front of ungated leaves
draw 9.14 mW.

Clock routing by layer
----------------------

Every net of the clock network was measured from the wiring of the routed DEF (path segments only, vias and patches
left out).
The total of all nets equals sign-off's ``wire_length_um`` exactly, and no net has a path segment on Metal1.

.. list-table:: Routed wire by layer, 6,506 clock nets against 142,681 other nets
   :header-rows: 1

   * - layer
     - clock (um)
     - clock share
     - other nets (um)
     - other share
   * - Metal2
     - 112,305
     - 11.6%
     - 1,907,800
     - 18.9%
   * - Metal3
     - 127,982
     - 13.2%
     - 3,372,813
     - 33.3%
   * - Metal4
     - 308,228
     - 31.9%
     - 2,165,492
     - 21.4%
   * - Metal5
     - 418,561
     - 43.3%
     - 2,671,268
     - 26.4%
   * - total
     - 967,076
     - 100%
     - 10,117,372
     - 100%
   * - all nets, this count / sign-off's figure
     - 
     - 
     - 11,084,447 / 11,084,447
     -

Source: wiring of the routed DEF, path segments only, vias and patches left out (scripts/power_report.py)

Clock wire is 8.7% of the routed wire. Three quarters of it lies on Metal4 and Metal5, against under half of the
other nets' wire.

Leaf arrival after the builder and after routing
------------------------------------------------

A leaf is a buffer of the tree database that drives ``clk`` registers (2,914 leaves for 20,700 registers, while
the other 509 registers are on ``ring_clk``).
For each leaf we took the mean late rising arrival at its registers' clock pins at the slow corner, once on the tree
database with the placement estimate and once on the routed database with sign-off's slow SPEF.
The routed arrival includes the trim buffer that the detailed-route step put in front of 2,411 leaves.

.. list-table:: Clock arrival at each leaf's registers, slow corner, late rising edge
   :header-rows: 1

   * - figure
     - value
   * - leaves (clk, drivers of registers in the tree database)
     - 2,914 (2,914 buffers, 0 clock gates)
   * - mean arrival after the builder (ns)
     - 1.876
   * - mean arrival after routing (ns)
     - 1.950
   * - spread of leaf arrival after the builder, max - min (ns)
     - 0.363
   * - spread of leaf arrival after routing, max - min (ns)
     - 0.140
   * - difference routed - builder, mean (ns)
     - 0.074
   * - difference, standard deviation (ns)
     - 0.056
   * - difference, 5% / 50% / 95% (ns)
     - -0.042 / 0.082 / 0.148
   * - difference, min / max (ns)
     - -0.120 / 0.180
   * - correlation of leaf arrivals, builder against routed
     - -0.011
   * - correlation of the difference with the builder arrival
     - -0.887
   * - correlation of the difference with the routed length of the leaf's net
     - 0.076

Source: flow/power_report.tcl on the tree and routed databases, scripts/power_report.py

.. list-table:: Leaves with and without a trim buffer
   :header-rows: 1

   * - leaves
     - count
     - registers
     - builder (ns)
     - routed (ns)
     - difference (ns)
   * - trimmed
     - 2,411
     - 17,168
     - 1.864
     - 1.957
     - +0.093
   * - not trimmed
     - 503
     - 3,532
     - 1.934
     - 1.917
     - -0.017

Source: as above (scripts/power_report.py)

Leaves without a trim buffer by unit: u_bank_array 217, u_queue_state 146, u_ingress 70, u_plan_store 22, g_carrier[0].u_carrier 14, u_config 11, g_carrier[2].u_carrier 10, u_desc_store 4, g_carrier[3].u_carrier 4, g_carrier[1].u_carrier 2, u_free_map 2, u_ring_node 1.

Leaves without a trim buffer by region: north-centre 96, south-west 87, north-east 85, middle-centre 69, middle-west 69, south-east 28, middle-east 28, north-west 22, south-centre 19.

.. list-table:: Leaves that moved most, eight each way
   :header-rows: 1

   * - leaf
     - registers
     - builder (ns)
     - routed (ns)
     - difference (ns)
     - region
     - unit
     - routed leaf net (um)
     - trimmed
   * - ``clkbuf_leaf_477_clk``
     - 8
     - 2.015
     - 1.895
     - -0.120
     - middle-centre
     - ``u_config``
     - 161
     - no
   * - ``clkbuf_leaf_475_clk``
     - 8
     - 2.007
     - 1.890
     - -0.118
     - middle-centre
     - ``g_carrier[2].u_carrier``
     - 92
     - no
   * - ``clkbuf_leaf_481_clk``
     - 8
     - 2.015
     - 1.898
     - -0.117
     - middle-centre
     - ``u_config``
     - 130
     - no
   * - ``clkbuf_leaf_476_clk``
     - 8
     - 2.006
     - 1.889
     - -0.117
     - middle-centre
     - ``g_carrier[2].u_carrier``
     - 82
     - no
   * - ``clkbuf_leaf_480_clk``
     - 8
     - 2.007
     - 1.892
     - -0.116
     - middle-centre
     - ``g_carrier[2].u_carrier``
     - 64
     - no
   * - ``clkbuf_leaf_478_clk``
     - 8
     - 2.008
     - 1.892
     - -0.115
     - middle-centre
     - ``g_carrier[2].u_carrier``
     - 67
     - no
   * - ``clkbuf_leaf_479_clk``
     - 8
     - 2.008
     - 1.893
     - -0.115
     - middle-centre
     - ``g_carrier[2].u_carrier``
     - 78
     - no
   * - ``clkbuf_leaf_217_clk``
     - 3
     - 2.084
     - 1.972
     - -0.112
     - north-west
     - ``u_bank_array``
     - 1,027
     - no
   * - ``clkbuf_leaf_180_clk``
     - 8
     - 1.840
     - 2.005
     - +0.165
     - middle-centre
     - ``g_carrier[3].u_carrier``
     - 266
     - yes
   * - ``clkbuf_leaf_6__002258_``
     - 4
     - 1.815
     - 1.980
     - +0.165
     - south-west
     - ``u_queue_state``
     - 52
     - yes
   * - ``clkbuf_leaf_1__002273_``
     - 8
     - 1.814
     - 1.981
     - +0.166
     - middle-west
     - ``u_queue_state``
     - 88
     - yes
   * - ``clkbuf_leaf_2__002273_``
     - 8
     - 1.813
     - 1.979
     - +0.166
     - middle-west
     - ``u_queue_state``
     - 131
     - yes
   * - ``clkbuf_leaf_7__002258_``
     - 5
     - 1.816
     - 1.982
     - +0.167
     - south-west
     - ``u_queue_state``
     - 42
     - yes
   * - ``clkbuf_leaf_2__002274_``
     - 8
     - 1.820
     - 1.988
     - +0.168
     - middle-west
     - ``u_queue_state``
     - 153
     - yes
   * - ``clkbuf_leaf_3__002284_``
     - 7
     - 1.829
     - 1.998
     - +0.169
     - middle-west
     - ``u_queue_state``
     - 192
     - yes
   * - ``clkbuf_leaf_179_clk``
     - 8
     - 1.820
     - 2.001
     - +0.180
     - middle-west
     - ``g_carrier[0].u_carrier``
     - 391
     - yes

Source: as above (scripts/power_report.py)

.. list-table:: Leaf arrival difference by region of the die
   :header-rows: 1

   * - region
     - leaves
     - mean (ns)
     - min (ns)
     - max (ns)
   * - middle-centre
     - 561
     - +0.086
     - -0.120
     - +0.165
   * - middle-east
     - 570
     - +0.077
     - -0.073
     - +0.118
   * - middle-west
     - 424
     - +0.098
     - -0.039
     - +0.180
   * - north-centre
     - 172
     - +0.000
     - -0.110
     - +0.134
   * - north-east
     - 182
     - +0.019
     - -0.084
     - +0.091
   * - north-west
     - 178
     - +0.058
     - -0.112
     - +0.148
   * - south-centre
     - 250
     - +0.093
     - -0.034
     - +0.147
   * - south-east
     - 269
     - +0.061
     - -0.099
     - +0.132
   * - south-west
     - 308
     - +0.089
     - -0.045
     - +0.167

Source: as above (scripts/power_report.py)

The routed leaf arrival does not follow the builder's (correlation -0.011), and the difference is set by the
builder's arrival itself (correlation -0.887).
The trim pass delays the leaves that come early and leaves the latest alone, so the routed arrivals sit in its
0.145 ns window whatever the builder gave.
The flow's log of the detailed-route step shows the spread before and after trim:

.. code-block:: text

   clock trim pass 1: clk registers 1.798 to 2.035 ns, spread 0.238 ns, 0 leaves trimmed
   clock trim pass 4: clk registers 1.890 to 2.035 ns, spread 0.145 ns, 2411 leaves trimmed
   clock trim: 2411 cells, sg13g2_buf_8 2411, sg13g2_buf_2 0, sg13g2_buf_4 0, sg13g2_buf_1 0, sg13g2_dlygate4sd1_1 0

The leaves that lost most arrival are a cluster of late, untrimmed leaves (``clkbuf_leaf_475_clk`` to
``clkbuf_leaf_481_clk``) in the middle of the centre column, which came 0.11 to 0.12 ns earlier once routed.
Those that gained most are early leaves of ``u_queue_state`` behind its gates in the west and two carrier leaves,
which were trimmed.
The routed length of the leaf's net explains little of the difference (correlation 0.076).
The 503 untrimmed leaves are mostly in ``u_bank_array`` and ``u_queue_state``. Note that the trim leaves every leaf
that also feeds a macro's clock buffer alone, so that the macros keep their lead.

Hold buffers by the path they fix
---------------------------------

For each hold buffer we asked the fast corner, on the routed database with sign-off's fast SPEF, for the worst hold
path through its output to each of up to eight endpoints.
Every buffer gave exactly one endpoint, except ``hold97757``, which gave two. This agrees with the routed DEF,
where each hold buffer drives one load and ``hold97757`` drives two.
The class follows the worst path: a different launch and capture clock, then an input port as startpoint, then a
macro pin, a scan-data pin (``SCD``) or a register's ``D`` pin as endpoint.
The skew is the capture clock pin's arrival less the launch register's, both taken as the late rising arrival at
the fast corner.

.. list-table:: Hold buffers by the worst hold path through each, fast corner
   :header-rows: 1

   * - class
     - buffers
     - endpoints
     - area (um2)
     - power (mW)
     - skew 5% / 50% / 95% (ns)
   * - macro input pins
     - 4,474
     - 2,367
     - 63,183
     - 2.65
     - -0.266 / -0.207 / -0.122
   * - scan hop (SCD)
     - 406
     - 370
     - 2,954
     - 0.01
     - +0.007 / +0.042 / +0.069
   * - port output
     - 48
     - 33
     - 348
     - 0.00
     - -
   * - port input
     - 9
     - 7
     - 65
     - 0.00
     - -
   * - register to register (D)
     - 1
     - 1
     - 7
     - 0.00
     - -

Source: flow/power_report.tcl on the routed database with sign-off's fast SPEF, scripts/power_report.py

Hold buffers at macro inputs by pin: A_BM 2,242, A_DIN 1,876, A_ADDR 290, A_WEN 25, A_MEN 21, A_REN 20.

No hold path through a hold buffer crosses between ``clk`` and ``ring_clk``, and only one is an ordinary register
to register path.
Nine in ten hold buffers, with 95% of their area and nearly all of their power, sit in front of macro inputs,
mostly the bit-mask and data pins (``A_BM``, ``A_DIN``).
There the macro's clock arrives a median 0.207 ns before the clock of the register that launches into it.
That is the lead which ``flow/cts.tcl`` gives each macro over the registers on its outputs, so that the read is
shorter, and the repair adds the 0.1 ns hold margin of the macro inputs on top.

Conclusions
-----------

* Clock gating should go first to the ungated groups whose registers change in under 1% of cycles on average,
  5,831 registers drawing 30.2 mW. Counted register by register, 6,560 ungated registers change in under 1% of
  cycles and draw 34.4 mW. The largest are ``u_free_map.free_bits_q`` (1,024 registers, 5.35 mW, 0.012% of cycles) and
  ``u_bank_array.g_payload[*].u_payload.din_q`` (1,024, 5.35 mW, 0.75%), then
  ``u_bank_array.g_payload[*].u_payload.dout_q`` (1,024, 5.60 mW, 1.01%), ``u_free_map.group_first_q``, the
  ``u_walker`` registers of the carriers (about 0.44 mW per group of 84 or 88, near 0.02%), and
  ``u_bank_array.chain_head_q``, ``chain_cells_q`` and ``g_carrier[*].u_carrier.sf_slots_q``.
* ``u_bank_array.g_payload[*].u_payload.bm_q`` (7.52 mW, 44%) and ``addr_q`` (1.02 mW, 30%) change too often to gain
  much from a gate.
* In this release a gated register that changes in under 1% of cycles draws 0.067 uW on average, against 5.25 uW
  for an ungated one. That is only an estimate of what gating saves, because the gate's enable, its own power and
  the tree above it change with the RTL, and it must be measured again by sign-off on the new workload run.
* The trim buffers cost 9.29 mW, 8.8% of the block. They sit in front of the 2,411 leaves that came early after
  routing, which end 0.093 ns later than the builder had them on average. They exist because the routed spread (0.238 ns before trim) exceeds the
  0.16 ns limit, and the builder's own arrivals do not predict the routed ones. A tree that lands inside the window
  after routing would save most of this. New gates could also put many of the 829 costly trim buffers below a
  gate, where the trim costs little.
* The hold buffers cost 2.66 mW and 66,558 um2 (2.57% of the cell area), and 4,474 of them are there because of
  the macros' clock lead. Hold work should start from the lead on the input side of the macros and from the extra
  0.07 ns hold uncertainty of the macro pins, not from the register to register paths, which need one buffer.

Not checked
-----------

* The power is sign-off's single typical-corner run, with activity from a zero-delay simulation, so glitch power is
  left out (sign-off notes this). The SRAM power rests on the kit's macro views and is an estimate.
* The change rate counts output transitions. A register that is loaded with an unchanged value counts as idle, so
  the rate is a lower bound of how often a gate's enable would be asserted.
* The builder arrivals use the placement estimate with this flow's RC settings, not the builder's internal model,
  and all arrivals carry the SDC's 1.05 late derate.
* The hold paths were timed with the functional constraints, which hold the scan enable at 0, while the repairs ran
  with it free. One session by hand with the scan enable freed (the same script with an added
  ``unset_case_analysis``, not part of the make target) gave the same worst path for all 4,938 buffers. The shift
  mode's own constraints were not timed.
* Each hold buffer is classed by one worst path, and a buffer in a chain is counted with its chain's endpoint. The
  skew uses late arrivals on both sides, not the early launch and late capture of the hold check itself.
* The region of a leaf is a three by three division of the die by the leaf buffer's place, not by its registers.
* Only ``clk`` leaves were compared between the builder and routing. The ``ring_clk`` tree was not, and the flow's own
  extraction of the routed design was not used, only sign-off's SPEF.
* No power figure was remade by a simulator or power tool of our own. Every power number is sign-off's.
