Scan chain order after the clock tree
=====================================

The chains were stitched by place after the first global placement, before any clock leaf existed, so neighbours on
a chain often sat on different leaves.
We ordered every chain again after the clock tree, by leaf and by clock arrival, to cut the hold cells on the scan
links (``Q`` of one flop to ``SCD`` of the next).
Both builds start from the same placement (``place.slack.txt`` is identical) and ran the tree stage and routing
with ``make route THREADS=4``.

Cause
-----

The release 1.0 base (the build of the release run) holds 4,938 hold cells (``hold*``), 2.57% of the
cell area, counted in the routed DEF as record ``signoff_9556d19`` counts them.
We followed the output of every hold cell, through further hold cells, to the pins it feeds:

.. list-table::
   :header-rows: 1

   * - hold cells ending on
     - count
     - area (um2)
     - share of the cell area
   * - SRAM inputs (``A_BM`` 2,240, ``A_DIN`` 1,861, ``A_ADDR`` 289, controls 66)
     - 4,456
     - 62,965
     - 2.44%
   * - scan links (``SCD``)
     - 410
     - 2,983
     - 0.12%
   * - other pins
     - 72
     - 610
     - 0.02%

The scan links are a small part of the hold cells.
Most of them serve the macro inputs, whose clock leads the registers by about 0.4 ns and which carry 0.07 ns of
extra hold uncertainty in the tree stage.
On the scan links, only 7,341 of the 21,193 hops shared a leaf after the stitch by place, and in 1,848 hops the
capture clock came more than 20 ps after the launch clock at the tree stage.

Fix
---

``flow/scan_order.tcl`` runs in the tree stage right after the macros are hung on the tree, before timing repair.
It traces each chain from ``scan_in[i]`` to ``scan_out[i]``, keeps its flops and its port buffers, and walks its
leaves by place with a charge on clock rises between leaves (``doc/physical.rst``, section Scan).
The link buffers of the old order that are left without a load are removed (87 of them).

.. code-block:: text

   scan order: chain 0, 1380 flops on 241 leaves, walk 20839 to 14844, shared-leaf hops 574 to 1139, rising hops 135 to 28
   scan order: chain 8, 1380 flops on 243 leaves, walk 18390 to 12976, shared-leaf hops 304 to 1137, rising hops 190 to 20
   scan order: chain 15, 509 flops on 75 leaves, walk 5165 to 4444, shared-leaf hops 163 to 434, rising hops 0 to 0
   scan order: 87 buffers of the old links removed

Results
-------

Before is the release build at ``4f729b8``. After is commit ``2f55548`` in build ``b_scan``, and commit
``ac96e38`` gives a tree-stage database identical to it byte for byte, so routing was not run again.
Slack is from ``flow/eco_report.tcl`` on each routed database, one corner per session, at 40 ps of hold
uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold cells (``hold*``)
     - 4,938 (2.57%)
     - 4,590 (2.46%)
   * - hold cells and other delay cells
     - 5,080 (2.66%)
     - 4,750 (2.56%)
   * - hold cells on scan links
     - 410 (0.12%)
     - 76 (0.02%)
   * - hold cells on SRAM inputs
     - 4,456 (2.44%)
     - 4,436 (2.41%)
   * - hold cells added in the tree stage, global route, detailed route
     - 4,369, 51, 506
     - 4,327, 52, 199
   * - setup slack, slow corner (ns)
     - +0.273
     - +0.302
   * - setup slack, fast corner (ns)
     - +2.673
     - +2.643
   * - hold slack, slow corner (ns)
     - +0.216
     - +0.274
   * - hold slack, fast corner (ns)
     - +0.050
     - +0.065
   * - worst fast hold on an ``SCD`` pin, ``clk`` / ``ring_clk`` (ns)
     - +0.09 / +0.09
     - +0.10 / +0.12
   * - router DRC after detailed routing
     - 0
     - 0
   * - flops per chain, ``clk`` / ``ring_clk``
     - 1380 / 509
     - 1380 / 509
   * - standard cells, area (um2)
     - 147,891, 2,585,039
     - 146,884, 2,580,431

``make scan-shift`` on the routed netlist traces 21,209 flops on 16 chains and ends with ``SCAN PASS``, with no
mismatch in any chain.
``make check-floorplan`` passes.
No chain ends on a synchronizer's first stage.
Chain 15 now ends on ``u_ring_node.u_ring_reset_sync.stage2``, the second stage, which the rule allows.

Open points
-----------

* The goal of hold cells under 1.5% of the cell area is missed (2.46%).
  The scan links can give back at most 0.12%, and the rest sits on the SRAM inputs, which this change does not
  touch.
* The worst fast hold moved from ``car1_req`` (+0.050 ns) to ``car2_req`` (+0.065 ns).
  These are input paths that the order does not change, so the gain is routing variation and must not be
  counted on.
* The order uses the tree stage's arrivals, which foretell the routed ones poorly (record ``clock_trim``).
  76 hold cells remain on scan links.
* Setup at the tree stage fell from +0.439 to +0.186 ns on a clock gate path in ``u_queue_state`` and was
  recovered by the repair after global routing.
* ``make check-floorplan`` reads the placed DEF, before the new order, so only the shift simulation checks it.
  The same script on a routed DEF stops at a hold delay cell on a link (chains 1 and 2 here, chain 1 in the
  release), because it follows buffers only.
* Not run: sign-off, equivalence, the ECO revision on this base, power and the run table.

The chain ends on the netlist of release 1.1
--------------------------------------------

The first sign-off of the gated netlist with this order (``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
``6221985``) failed ``equiv`` and the final netlist's ``gatesim``:

.. code-block:: text

   FAIL  equiv        4 of 6 items passed, 1105 s
           fail registers: 9 of 19598 registers' next states differ from the synthesised netlist:
             g_carrier[0].u_carrier.u_buffers.g_buffer[0].content[432], ... and 4 more
           fail macros: 1 of 5196 macro inputs differ from the synthesised netlist:
             u_bank_array.g_payload[13].u_payload.u_macro/A_REN
   FAIL  gatesim      12 of 24 items passed, 958 s

Chain 4 ended on ``ren_q`` of payload wrapper 13, and its link to ``scan_out[4]`` ran through the pair of inverters
that also drove that register's own loads, the macro's ``A_REN`` and ``read_q``.
The order joined the new last flop, ``addr_q[5]`` of the same wrapper, at the input of the first cell of that link,
and so moved the inverter pair, with ``A_REN`` and ``read_q`` behind it, onto ``addr_q[5]``.
The shift simulation passed, since the chain itself was whole, and only the checks of the function saw it.
A new last flop is now joined where the link serves the port alone and leaves no inversion behind it, here at the
input of the port's own buffer, so the register keeps its loads.
The equivalence of the next layout with the RTL and with the synthesized netlist is in the sign-off record of
release 1.1.
