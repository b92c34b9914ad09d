Third layout of release 1.4
===========================

The second layout of release 1.4 (record ``rtl_1_4b``) still left walk-7 failing in every bench, and the interface
note bounded the plans for which the timeline held by the walker's rate (design review W2).
The walker now reads one row for each data part, so release 1.4 gets a third synthesis and layout, with the
extended-temperature ECO made again on the new base.

Records in the armed plan
-------------------------

The walker of the second layout read every dwell with D > 0, one every 4 or 5 cycles, and held four parts.
Behind a run of dwells that lie inside earlier parts it found the next part too late.
The new bench cases were written from the interface note, with slot lists derived from the formulas, and fail on the
RTL of ``d291ede``::

   walk-7:  slot 1028 of superframe 2, word 0: got kind 2 beam 6 sod 0 (guard in place of the part, no sod)
   walk-8:  slot 89, guard without sod in place of a 1-slot part
   walk-9:  slot 2041, guard in place of the part after a gap of 0 slots
   walk-10, walk-11, walk-12: guard in place of a part at slots 959, 482 and 1182

walk-13 and walk-14 pass on that RTL and stay in as checks of random plans and of the superframe cut.

The plan store's walk of the armed plan now writes, for each data part from the third on that follows a dwell with
D > 0 and no data part or a part read from a record, a record into the row before it: a short record (the gap and
the part's length against the previous DE) or a far record (the start slot, with the part's own row after it).
Rows that hold neither a record nor a part are skipped by flag.
The walker then reads one row, or two for a far record, per part, and every part meets the timeline.
The walk of a 128-row plan on four carriers takes at most 2 x 4 x 128 + 6 = 1030 cycles, so the commit rule goes from
520 to 1040 cycles (11-bit counter).
The rewritten rows stay in the macro that becomes the shadow at the next swap, which the interface note states.

All 46 runs of ``make bench`` pass in Verilator on the new RTL (commit ``ea60e06``), and all 46 pass in the
four-state simulator (``make sim SIM_THREADS=2`` at ``5ba7c1b``).

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - synthesized area
     - spare clusters
     - starting utilization
   * - second layout (``06d1a4c``)
     - 114,048
     - 21,679
     - 4,649,038 um2
     - 116
     - 0.628
   * - records, 56 spare centres
     - 115,069
     - 21,724
     - 4,662,568 um2
     - 116 (31,781 um2)
     - 0.6302, over the check's 0.63
   * - records, 50 spare centres
     - 115,069
     - 21,724
     - 4,662,568 um2
     - 105 (28,767 um2)
     - 0.630

The records add 13,530 um2 of logic, so the spare step starts from 50 k-means centres in place of 56, and the reach
step adds its own clusters as before.
The spare figures in the physical and integration notes follow.

Clock trim at both corners
--------------------------

The first layout of the new netlist met the ``clk`` skew at the slow corner and missed it at the fast one, in the
base and in the ECO revision (``make check-targets`` with the flow's extraction)::

   FAIL fast/func   clk skew   limit <= 0.16 ns   measured 0.165 ns
   PASS fast/func   clk insertion delay ... measured 0.852 to 1.017 ns, latest u_plan_store.g_macro[0].u_sram.men_q$_DFF_P_

The trim judged each leaf by its slow-corner arrivals alone.
A dump of every register's arrival at both corners showed that the corners order the leaves differently: the 14
earliest registers at the fast corner (``u_queue_state.g_beam[43]``, 0.852 ns) sat on the slow window's floor
(1.975 ns), and the latest at the fast corner (the plan macro 0's input registers and carrier output registers,
1.017 ns) were 30 ps below the slow corner's latest.
Wire delay falls less than cell delay at the fast corner, so the long branches to the east band lose less.

The trim now reads each register's late arrival at both corners (the fast one through ``report_arrival``, since the
pin property gives the slow corner's) and treats a leaf as early or late against each corner's own window.

.. list-table::
   :header-rows: 1

   * - trim
     - cells
     - ``clk`` slow, spread
     - ``clk`` fast, spread
     - ECO slow / fast spread
   * - slow corner only
     - 1,304
     - 1.974 to 2.120 ns, 0.145 ns
     - 0.852 to 1.017 ns, 0.165 ns (miss)
     - 0.145 / 0.165 ns (miss)
   * - both corners
     - 1,336
     - 1.974 to 2.120 ns, 0.145 ns
     - 0.872 to 1.017 ns, 0.145 ns
     - 0.145 / 0.145 ns

Flow report of the base at 40 ps and the ECO at 60 ps of hold uncertainty (``make gds eco THREADS=8`` at ``91e6833``):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup WNS, slow corner
     - +0.591 ns
     - +0.591 ns
   * - hold WNS, slow / fast corner
     - +0.243 / +0.118 ns
     - +0.223 / +0.098 ns
   * - pins over the transition limit
     - 0 (1.0 ns)
     - 0 (0.7 ns), after 72 drivers sized and 29 wires buffered
   * - instances moved by the ECO
     -
     - 34 (0.02%), 2 hold buffers

The ``ring_clk`` insertion is 1.219 ns against 1.22 ns at the slow corner, 1 ps of margin with the flow's extraction.
The trim cells stay far above the 150 that release 1.1 aimed for (``signoff/pending``).
The sign-off figures are in record ``record_1_4d``.
