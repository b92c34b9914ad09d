Record run of release 1.4
=========================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran in the working build at commit ``25b5a41`` from 19:55 to 21:12,
on the layout that the same commit builds (``make gds eco``, record ``rtl_1_4``).
It signed off both revisions with ``--record``, wrote the hand-off views with sign-off's SPEF and ran every own
check and its self-test. make ended with exit 1, because two own checks missed.
The run was made in the project folder, so ``lock`` was compared in it.

.. code-block:: text

   SIGNOFF PASS frydek_bhs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS frydek_bhs_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``runs/signoff.csv`` was renewed for both configurations.

.. list-table::
   :header-rows: 1

   * - figure (ns unless named)
     - base
     - extended-temperature revision
   * - setup, ``func``, slow / typical / fast
     - +0.415 / +2.012 / +2.679
     - +0.430 / +2.214 / +2.718
   * - setup, ``shift``, slow / typical / fast
     - +5.955 / +8.377 / +9.715
     - +5.952 / +8.376 / +9.714
   * - hold, both modes, slow / typical / fast (40 ps and 60 ps)
     - +0.332 / +0.198 / +0.122
     - +0.314 / +0.168 / +0.065
   * - power on the workload run
     - 50.53 mW
     - 50.55 mW
   * - mutants, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - coverage, lines / branches
     - 99.7 % / 94.2 % by the twelve runs, 99.8 % / 94.4 % with the extra runs
     - as the base
   * - cells moved, ``frozen``
     - none
     - 39, 7 of 7

Own checks
----------

Passed: the floorplan check on the placed and routed base and on the ECO revision, the scan shift and the reset
check on both routed netlists and the RTL, the ECO check of macros, grid and hold buffers, the ECO's equivalence
with the base (EQUIVALENT), and every self-test, each failing its bad input.

Missed, now in ``signoff/pending``:

.. code-block:: text

   FAIL slow/func   clk insertion delay   limit <= 2.26 ns   measured 2.230 to 2.390 ns over 19717 registers, latest u_bank_array.g_payload[10].u_payload.addr_q[3]
   FAIL slow/func   clk skew              limit <= 0.16 ns   measured 0.160 ns
   FAIL fast/func   clk skew              limit <= 0.16 ns   measured 0.167 ns

The ECO revision's ``clk`` skew is 0.172 ns slow and 0.175 ns fast.

The four-state runs of ``make bench`` (``bench-rtl``, ``bench-gate``, ``eco-bench-gate``), new in this release,
pass 32 of 35 runs on the RTL and 27 of 35 on each routed netlist, while Verilator passes all 35:

.. code-block:: text

   sim/walk-2.log   check failed: carrier 0: word 104 of superframe 9: got ... sod 0 sof 0 kind 2 beam 2 ..., want ... sod 1 sof 1 kind 1 beam 0
   sim/dwells.log   check failed: carrier 1: word 472 of superframe 5: got ... kind 2 beam 1 ..., want ... kind 2 beam 2
   bench_gate/walk-1.log   check failed: carrier 0: unknown bits on an answered word

On the RTL, ``dwells``, ``admission`` and ``walk-2`` fail on guard and sod words after runs of dwells without a data
part, and ``walk-2`` fails as the walker of release 1.3 did. On both netlists ``dwells``, ``unmap``, ``admission``,
``pulses``, ``walk-1``, ``walk-2``, ``handover-1`` and ``handover-2`` see unknown bits on an answered word.
Sign-off's own netlist simulation of the twelve runs passed (``gatesim``, 24 items).
We did not find the cause in this session. That the two simulators disagree on the RTL points at the new walk or
hand-over logic, a register without a reset value or an ordering that two-state simulation hides, and it is the next
work together with the release run.
