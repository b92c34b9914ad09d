Sign-off of both revisions at one commit
========================================

``make signoff SIGNOFF_ARGS=--record`` built commit ``9556d19`` from a clean clone: the base from the RTL of the
520-cycle commit rule (record ``rtl_swap_rule``) to GDS, then the ECO revision from the base's routed database,
both revisions' hand-off views, the sign-off command on ``signoff/frydek_bhs.toml`` and on
``signoff/frydek_bhs_eco.toml``, and the project's own checks on each revision with their runs on bad inputs.
Commit ``9556d19`` differs from ``85d529c``, the merge of the last RTL and bench change, only in the tools' README.

The first call, ``make signoff SIGNOFF_ARGS="--record --release"``, built both revisions, their GDS and their hand-off
views in about 15 minutes, and the sign-off command then refused both configurations at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``.
Nothing was signed off by that call, and its own checks ran without sign-off's SPEF, so the ECO's target check read
the ``clk`` spread with the stage's own extraction and failed at 0.166 ns (see the ECO record).
The second call, ``make signoff SIGNOFF_ARGS=--record`` in the same clone, found every build result up to date and
ran the sign-off command on both configurations and then the own checks.
The base's sign-off took 63 minutes, while a CI run shared the machine for its first 40, and the ECO revision's
61 minutes, both with 8 cores.
The routed DEFs of both revisions have the same SHA-256 as those of earlier clones of the same content
(``3ce36f80...`` for the base, ``676e2a22...`` for the ECO revision).
The release bars are applied in a run of their own at the release commit, which compares its figures with this record.

Base
----

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    6 of 6 items passed, 156 s
   PASS  bench        16 of 16 items passed, 313 s
   PASS  crossings    7 of 7 items passed, 588 s
   PASS  coverage     3 of 3 items passed, 619 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 93.9% by the design's own bench alone, which is what binds at a release
   PASS  placement    3 of 3 items passed, 747 s
   PASS  parasitics   3 of 3 items passed, 764 s
   PASS  electrical   19 of 19 items passed, 765 s
   PASS  equiv        6 of 6 items passed, 843 s
   PASS  slack        39 of 39 items passed, 870 s
   PASS  grid         7 of 7 items passed, 879 s
   PASS  corners      12 of 12 items passed, 882 s
   PASS  antenna      1 of 1 items passed, 978 s
   PASS  exceptions   3 of 3 items passed, 1637 s
   PASS  gatesim      24 of 24 items passed, 1713 s
   PASS  constrained  19 of 19 items passed, 1781 s
   PASS  clocks       16 of 16 items passed, 1781 s
   PASS  sdc          23 of 23 items passed, 1795 s
   PASS  macros       15 of 15 items passed, 1817 s
   PASS  power        4 of 4 items passed, 2092 s
   PASS  rtl          6 of 6 items passed, 2284 s
   PASS  routing      6 of 6 items passed, 2534 s
   PASS  ir           2 of 2 items passed, 3259 s
   PASS  mutants      2 of 2 items passed, 3495 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  lvs          12 of 12 items passed, 3750 s
   PASS  drc          3 of 3 items passed, 3785 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS frydek_bhs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of the base against the last signed-off base:

.. list-table::
   :header-rows: 1

   * - figure
     - ``8ad1128``
     - ``9556d19``
   * - setup slack, slow corner with OCV (ns)
     - +0.366
     - +0.300
   * - hold slack, fast corner (ns)
     - +0.060
     - +0.053
   * - hold slack at 60 ps, fast corner, target check (ns)
     - +0.045
     - +0.029
   * - static IR drop, VDD / VSS
     - 0.14% / 0.14%
     - 0.11% / 0.14%
   * - power on the workload (mW)
     - 99.3
     - 106.1
   * - cell area (um2)
     - 2,526,231
     - 2,585,039
   * - wire length (um)
     - 10,728,400
     - 11,084,447
   * - synthesized cells, sign-off's count
     - 113,184
     - 113,516
   * - mutants caught, all / control
     - 29 of 30 / 16 of 20
     - 29 of 30 / 16 of 20
   * - coverage, lines / branches
     - 100% / 94.0%
     - 100% / 94.1%
   * - clk trim buffers
     - 133
     - 2,411

Setup and hold fell back, and the cause is the clock skew trim.
The new netlist's routed tree spread its ``clk`` registers over 0.238 ns instead of 0.187 ns, with the latest
registers on a few ``buf_8`` leaves that drive long wires along the strip channels.
To bring the spread under 0.145 ns the trim put a ``buf_8`` in front of 2,411 leaves instead of 133.
Those buffers delay the registers that launch into the clock gates' enables, whose own clock pin sits higher in the
tree, and the worst setup path below carries 0.159 ns of trim buffer on its launch clock.
The same trim moved the registers' mean arrival, against which the port budgets count, and the worst hold path is
now a carrier request input.
Two attempts at the cause did not help and were not kept (physical design note, clock structure): ``buf_16`` on the
27 leaves of the latest registers made the latest register later (2.035 to 2.098 ns), and a trim window of
0.135 ns took 2,567 leaves and still ended at 0.145 ns.
Both margins stay positive at every corner and in both modes.
By sign-off's power of each instance the 2,411 trim buffers take 9.3 mW of the workload's 106.1 mW, so they account
for the rise of 6.8 mW against ``8ad1128``.

Worst paths
~~~~~~~~~~~

Setup at the slow corner, worst path of each group, from the sign-off reports:

.. list-table::
   :header-rows: 1
   :widths: 8 10 32 32 18

   * - mode
     - slack (ns)
     - start
     - end
     - bound by
   * - func
     - +0.300
     - ``g_carrier[0].u_carrier.u_walker.sel_beam[4]``
     - ``u_queue_state.g_beam[41].u_cache_gate`` (enable)
     - logic depth (the dwell beam's 46-way select into the head cache's gate, 36 cells) and the gate's early clock
   * - func
     - +0.619
     - ``u_bank_array.g_payload[14].u_payload.u_macro``
     - ``u_bank_array.g_payload[14].u_payload.dout_q[17]``
     - macro read, 6.783 ns from ``A_CLK`` to ``A_DOUT``
   * - func
     - +1.354
     - ``u_core_reset_sync.stage2``
     - ``u_free_map.free_bits_q[758]`` (recovery)
     - wire, the reset's fanout across the die
   * - func
     - +5.084
     - ``ring_in_data[62]``
     - ``u_ring_node.ring_out_data[4]``
     - the ring port budget of 11 ns
   * - shift
     - +6.028
     - ``rst_n``
     - ``u_free_map.group_any_q[15]``
     - the reset's bound of half a core period
   * - shift
     - +24.089
     - ``in_tuser[14]``
     - ``u_ingress.port_cells_left_q[7]``
     - the shift period of 40 ns

Hold at the fast corner, worst path of each group:

.. list-table::
   :header-rows: 1
   :widths: 8 10 32 32 18

   * - mode
     - slack (ns)
     - start
     - end
     - note
   * - func and shift
     - +0.053
     - ``car1_req``
     - ``g_carrier[1].u_carrier.req_s1``
     - input at 0 ns from the mean clock arrival
   * - func and shift
     - +0.088
     - ``scan_in[15]``
     - ``u_ring_node.u_ring_reset_sync.stage2``
     - ``ring_clk``
   * - func
     - +0.284
     - ``u_ring_node.u_ring_reset_sync.stage2``
     - ``u_ring_node.ring_out_valid`` (removal)
     - ``ring_clk``

At the slow corner the worst hold is +0.205 ns on ``car3_req``, and the macro inputs keep +0.21 ns
(``u_bank_array.g_payload[0].u_payload.u_macro/A_BM[36]``).

Hold and delay cells
~~~~~~~~~~~~~~~~~~~~

The ECO's hold buffers are held to 2% of the cell area, so the base's own count is the baseline.
Counted in the routed DEF, fill left out, with the LEF's cell sizes:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area (um2)
     - share of the cell area
   * - hold buffers of the repairs (``hold*``), delay cells and buffers
     - 4,938
     - 66,558
     - 2.57%
   * - other delay cells (``sg13g2_dlygate*`` of the setup and slew repairs)
     - 142
     - 2,280
     - 0.09%
   * - all of them
     - 5,080
     - 68,838
     - 2.66%
   * - standard cells in all
     - 147,891
     - 2,585,039
     - 100%

Clock figures of the target check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With sign-off's SPEF of the base:

.. list-table::
   :header-rows: 1

   * - target
     - slow corner
     - fast corner
     - limit
   * - ``clk`` insertion delay
     - 1.886 to 2.028 ns
     - 0.795 to 0.952 ns
     - 2.26 ns
   * - ``clk`` skew
     - 0.141 ns
     - 0.157 ns
     - 0.16 ns
   * - ``ring_clk`` insertion delay
     - 1.032 to 1.071 ns
     - 0.428 to 0.459 ns
     - 1.22 ns
   * - ``ring_clk`` skew
     - 0.039 ns
     - 0.031 ns
     - 0.16 ns
   * - macro clock lead, 1,129 macro outputs
     - 0.230 to 0.735 ns
     - 0.094 to 0.322 ns
     - 0 to 0.75 ns
   * - hold slack at 60 ps, both modes
     - +0.192 ns
     - +0.029 ns
     - 0 or more
   * - pins over 0.7 ns
     - 408, worst 0.91 ns
     - 0
     - reported

The die, core, scan flops (21,209 of 21,209) and clock gates (248 of 248 on ``scan_en``) pass as well.
The latest ``clk`` register is ``u_bank_array.g_payload[6].u_payload.dout_q[19]`` at both extractions.

ECO revision
------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  bench        16 of 16 items passed, 135 s
   PASS  structure    6 of 6 items passed, 195 s
   PASS  placement    3 of 3 items passed, 196 s
   PASS  antenna      1 of 1 items passed, 366 s
   PASS  grid         7 of 7 items passed, 401 s
   PASS  crossings    7 of 7 items passed, 592 s
   PASS  equiv        6 of 6 items passed, 618 s
   PASS  coverage     3 of 3 items passed, 649 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 93.9% by the design's own bench alone, which is what binds at a release
   PASS  parasitics   3 of 3 items passed, 724 s
   PASS  electrical   19 of 19 items passed, 725 s
   PASS  corners      12 of 12 items passed, 741 s
   PASS  slack        39 of 39 items passed, 743 s
   PASS  macros       15 of 15 items passed, 903 s
   PASS  exceptions   3 of 3 items passed, 1312 s
   PASS  clocks       16 of 16 items passed, 1314 s
   PASS  constrained  19 of 19 items passed, 1314 s
   PASS  sdc          23 of 23 items passed, 1318 s
   PASS  gatesim      24 of 24 items passed, 1536 s
   PASS  power        4 of 4 items passed, 1858 s
   PASS  frozen       7 of 7 items passed, 1880 s
   PASS  routing      6 of 6 items passed, 2662 s
   PASS  rtl          6 of 6 items passed, 2665 s
   PASS  mutants      2 of 2 items passed, 3150 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 3296 s
   PASS  drc          3 of 3 items passed, 3621 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  lvs          12 of 12 items passed, 3681 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS frydek_bhs_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO revision against the base, from the two sign-off reports:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO revision
   * - setup slack, slow corner with OCV (ns)
     - +0.300
     - +0.303
   * - hold slack, fast corner (ns), at 40 ps / 60 ps uncertainty
     - +0.053 at 40 ps
     - +0.067 at 60 ps
   * - worst transition, slow corner (ns)
     - 0.906 (limit 1.0)
     - 0.674 (limit 0.7)
   * - static IR drop, VDD / VSS
     - 0.11% / 0.14%
     - 0.11% / 0.14%
   * - power on the workload (mW)
     - 106.1
     - 106.2
   * - cell area (um2)
     - 2,585,039
     - 2,587,525
   * - wire length (um)
     - 11,084,447
     - 11,101,736
   * - instances moved (goal at most 4,437)
     -
     - 31

The ``frozen`` check found no change in ports, clock tree, logic, pins, pin order, outline or the TopMetal1 grid, and
``equiv`` proved the ECO netlist's 21,209 registers and 290 outputs equal to its synthesized netlist.
At the typical and fast corners the worst setup figure is an output check in both revisions (``scan_out[14]`` in the
base, ``scan_out[0]`` in the ECO revision), and at the slow corner it is the same walker path, 3 ps better in the ECO
revision.
The ECO revision's worst hold at the fast corner is ``scan_in[15]`` into the ring reset synchronizer, +0.067 ns at
60 ps of uncertainty.

Own checks
----------

``make signoff`` then ran every own check on both revisions and each one's self-test, and exited with 0.

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO revision
   * - floorplan and scan targets (``check-floorplan``)
     - passed
     - same placement
   * - clock and hold targets with sign-off's SPEF (``check-targets``)
     - passed, ``clk`` spread 0.141 / 0.157 ns, hold at 60 ps +0.192 / +0.029 ns
     - passed, ``clk`` spread 0.157 / 0.153 ns, hold at 60 ps +0.189 / +0.067 ns
   * - scan shift through all 16 chains
     - passed, 0 mismatches
     - passed, 0 mismatches
   * - control outputs known after reset, RTL and routed netlist
     - passed, 0 unknown
     - passed, 0 unknown
   * - macros, grid and added buffers against the base (``check-eco``)
     -
     - passed, 21 macros and 107,278 grid shapes unchanged, added buffers 0.084% of the cell area
   * - ECO netlist against the routed base's netlist (equivalence tool)
     -
     - equivalent
   * - self-tests on bad inputs
     - each fails as it should
     - each fails as it should

Spreads and hold figures are given slow / fast.
The self-tests' ``FAIL`` lines in the log are their bad inputs failing, as intended.
