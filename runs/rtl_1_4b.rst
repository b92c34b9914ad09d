Second layout of release 1.4
============================

The first layout of release 1.4 (record ``rtl_1_4``) left two mends short of their cause, and its four-state bench
runs failed, so release 1.4 gets a second synthesis and layout, with the extended-temperature ECO made again on the
new base.
The new bench cases were written from the interface note by another engineer than the RTL changes, and each was run
on the RTL of the first layout (commit ``7212450``) and on the changed RTL.

Later data parts behind dwells without a data part
--------------------------------------------------

The walker took the first two data parts of a superframe from the walk of the armed plan and read the rest one
dwell every 4 or 5 cycles, holding at most three parts.
Dwells with D = 0 cost the walk as much as any other, and a part found while three were held stopped the walk.
The bench cases of the fault fail on the first layout's RTL::

   walk-4: slot 2 of superframe 10 (data part of beam 0 up to slot 3 with sod), word 0: got kind 2 beam 40 sod 0
   walk-5: slot 34 of superframe 5 (data part of beam 4 up to slot 35 with sod), word 0: got kind 2 beam 3 sod 0
   walk-6: slot 2 of superframe 4 (guard of beam 3 or 40 or 41 or 42 with sod), word 0: got kind 2 beam 41 sod 0

The walk of the armed plan now reads all 128 rows of every carrier and shifts a skip flag per row (D = 0, or past
the end of the walk) into a register per carrier, which the swap copies into an active register.
One find-first in the plan store gives each carrier the next row to read in the cycle before its read slot, and the
walker holds one more part, so it walks on past a part found early.
A first version kept the flags per macro row, written with every plan write, with a find-first in each carrier.
Its synthesized area grew by 140,371 um2 and the starting utilization would have reached 0.634 against 0.63, so the
flags moved into the walk, which needs no hold or select multiplexers, and the four find-firsts became one.

.. list-table::
   :header-rows: 1

   * - netlist
     - synthesized area
     - cells
     - registers
     - starting utilization
   * - first layout of 1.4
     - 4,554,968 um2
     - 109,896
     - 20,228
     - 0.615 (estimate from the netlist)
   * - flags at plan writes
     - 4,695,339 um2
     - 118,627
     - 21,753
     - 0.634 (estimate from the netlist)
   * - flags from the walk, one search
     - 4,649,038 um2
     - 114,069
     - 21,679
     - 0.628 (floorplan check)

walk-4 to walk-6 pass on the changed RTL in Verilator and in the four-state simulator.
walk-7 still fails: five 1-slot parts at offset 1023 fill the four held parts early, the walk waits until the first
of them is given out at slot 1024, and then needs about 500 cycles for the 122 dwells with D > 0 that lie inside
them, so the last part, with its sod at slot 1028, is not sent::

   walk-7: slot 1028 of superframe 2 (guard of beam 6 or 6 with sod), word 0: got kind 2 beam 6 sod 0

It stays in as a listed miss (design review W2).
The interface note gives the walk bound c(p) that a part meets.

Core reset at the ring crossing
-------------------------------

The first layout closed the command FIFO's ring side through a flag that the core reset cleared asynchronously on
``ring_clk``, and that flag reached 473 ``ring_clk`` register bits through logic.
The new own check ``check-reset-crossings`` lists them on the first layout's RTL::

   FAIL u_ring_node.ring_out_valid (ring_clk) takes u_ring_node.u_cmd_fifo.g_reader_up.u_wr_reader_up.stage[1] (cleared by rst_n) through logic, 1 pairs: not named by any crossing
   RESET CROSSINGS FAIL: 474 of 499 pairs are not named, 15 failing lines

A core reset no longer clears the crossing FIFOs.
The ring side refuses commands once its synchronized view shows the core down, so commands sampled at the first 3
``ring_clk`` edges after the assertion can be accepted, and they execute after the reset with the commands already
waiting.
The core side's pointers have no core reset, each pointer is one Gray register, and the free entry loads whenever
the writer sees the reader up and the FIFO has room.
On the changed RTL the check passes with 14 pairs, each the first stage of a named synchronizer, and sign-off's
``crossings`` check passed 7 of 7 (``signoff run --only crossings,design``).
The bench's reset runs followed the old rule (refused from the fall) and failed on the changed RTL; they now follow
the interface note's new rule, and two broken copies of the RTL fail them (a ring side that accepts for a fourth
edge, and a command FIFO emptied at a core reset).

Four-state bench runs
---------------------

The plan store's kept second data part had no reset, and the prefetch queue restarts from its row at every swap,
also for a plan with one data part, so the four-state runs on the RTL and both netlists failed where Verilator
passed (record ``four_state_bench``).
The kept parts have a reset value, and all runs but walk-7 pass in the four-state simulator on the RTL.

Layout
------

The layout uses the clock tree of record ``clock_strips``, and the spare-cell step now searches along the diagonals
as well, because a cluster added for reach at the core's east edge found no site along its row and column::

   Error: place.tcl, 144 spare cells: no site for the cluster at 3450,450 um

Its figures are in record ``record_1_4b``.
