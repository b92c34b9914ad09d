Ring clock regions
==================

Release 1.1 missed the own limit of 1.22 ns on the ``ring_clk`` insertion delay (1.227 to 1.264 ns at the slow
corner by sign-off's extraction, record ``signoff_9c12edf``).
Three changes to the ring tree's cells and order had not mended it (record ``clock_layers``).
This record looks at the placement that the tree serves instead.
Every figure below is at the slow corner, from the flow's own estimates after the tree step or from its extraction
of the routed design, on the RTL of release 1.1.

Cause
-----

The 509 ``ring_clk`` registers of release 1.1 lay over 1.2 mm of the die.
The placer put the ring node's own registers and the command FIFO's pointers in the channel above the southern
strips (y 211 to 245 um, x 819 to 1869 um), between the ring's input pins in the gap west of the middle and its
output pins in the middle gap.
It spread each command FIFO entry over 700 um of the band above (x 1167 to 2040 um), because it lays the eight entries
out bit by bit beside the read multiplexer.

.. code-block:: text

   u_ring_node (own registers)         n=  65 x 1187..1869 y 211..245 arr 1.267..1.280 depth 9
   u_ring_node.u_cmd_fifo              n=  25 x  819..1073 y 215..245 arr 1.279..1.306 depth 9
   u_ring_node.u_cmd_fifo.g_entry[3]   n=  49 x 1269..1978 y 457..604 arr 1.273..1.301 depth 7
   u_ring_node.u_rsp_fifo              n=  25 x 1445..1659 y 215..245 arr 1.269..1.284 depth 9

Nine buffers of ``buf_16`` stood between the pin and a register that no gate serves, and an entry's gate fed a
sub-tree of two levels whose leaves were up to 190 um from their registers.

Changes
-------

Each change was judged after the tree step, by the latest ring register's arrival and the path to it.

.. list-table::
   :header-rows: 1

   * - placement and tree
     - ``ring_clk`` registers after the tree step
     - what the path showed
   * - release 1.1
     - 1.222 to 1.306 ns
     - the spread above
   * - every ring register and gate in one box of 361 x 226 um at the head of the middle gap, on top of the southern
       macros
     - 1.253 to 1.463 ns, later
     - the builder stood the root buffer at the box's far edge, 680 um from the pin, which the pin's driver then drove
       alone (0.43 ns); each entry still spread over the whole box
   * - the same with the root buffer moved to the row nearest the pin
     - 1.253 to 1.421 ns
     - the root's wire cost 0.23 ns less, but the entries' sub-trees stayed slow
   * - a box for each ring gate with its 49 registers, in two rows of four over a strip for the 117 registers without
       a gate, and the root at the pin
     - 0.989 to 1.254 ns
     - the builder's buffers join no placement group, so the legalizer pushed them out of the boxes, up to 190 um
       from their loads
   * - the same, with each tree buffer whose loads all lie in one group joined to that group before legalization
     - 1.027 to 1.057 ns, kept
     - seven ``buf_16`` from the pin to a register without a gate, and four buffers and the gate to an entry

``flow/ring_region.tcl`` makes the boxes at the global placement step, and ``flow/cts.tcl`` moves the root and joins
the buffers to the groups.
The boxes are sized for 40% of their area to be ring cells, and at half the placer warned that the target density
could not be met in a box.
The strip at the foot holds 23 fixed output registers of payload pieces 9 and 10 and part of a spare cluster as well,
which brings it to 52%.

Results
-------

Routed with the spare cells of release 1.2, the ring boxes dropped after the tree and the late-tail step, by the
flow's extraction (record ``signoff_1_2`` gives sign-off's figures of the same layout):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 layout
     - release 1.2 layout
   * - ``ring_clk`` insertion, slow
     - 1.231 to 1.272 ns
     - 0.985 to 1.015 ns
   * - ``ring_clk`` insertion, fast
     -
     - 0.419 to 0.448 ns
   * - ``ring_clk`` skew, slow / fast
     - 0.040 ns, slow only
     - 0.029 / 0.029 ns
   * - ``clk`` insertion, slow
     - 2.047 to 2.191 ns
     - 2.091 to 2.236 ns
   * - ``clk`` skew, slow / fast
     - 0.145 ns, slow only
     - 0.145 / 0.142 ns
   * - trim buffers
     - 2,108
     - 1,104
   * - setup, slow, flow's estimate after routing
     - +0.576 ns
     - +0.463 ns

The ``clk`` tree's settings did not change, but its registers moved with the spares and the boxes, and the latest
came 63 ps later than in release 1.1 before the late-tail step (2.254 ns).

The late tail of clk
--------------------

The trim delays every ``clk`` leaf that arrives more than 0.145 ns before the latest register, and nothing made the
latest earlier.
On the layout with the ring boxes, after the first detailed route, the leaves spread from 2.013 to 2.244 ns, and
1,248 were trimmed.
Of the 1,414 leaves that were not, 73 lay within 60 ps of the latest and 188 within 80 ps.
The latest are the leaves of the payload strips' gates (pieces 1, 5 and 7) and of the first ingress word gate, in the
channels under the northern strips, ten or eleven levels from the pin at the south edge.
The latest register's path on the routed layout with the boxes dropped before routing:

.. code-block:: text

   clkbuf_0_clk        (1757,  211) out 0.215      clkbuf_5_1__f_clk   (1005, 1927) out 1.218
   clkbuf_1_0_0_clk    (1853, 1232) out 0.462      clkbuf_leaf_19_clk  (1299, 1927) out 1.421
   clkbuf_2_0_0_clk    (1151, 1262) out 0.671      clkbuf_leaf_67_clk  (1262, 1927) out 1.618
   clkbuf_3_0_0_clk    ( 902, 1493) out 0.843      payload 5 low gate  (1101, 1716) out 1.928
   clkbuf_4_0_0_clk    ( 653, 1632) out 1.003      clkbuf_0__002367_   (1084, 1716) out 2.109
                                                   clkbuf_leaf_3__002367_ (1216, 1716) out 2.251, register 2.254

The leaf buffers are already ``buf_16``, and their stage takes 0.14 ns, no more than the average, so neither a larger
driver nor Metal5 for the leaf nets could gain much.
The builder hung the gate two buffers below the earlier net of ``clkbuf_5_1__f_clk``, and the remedy is a parent on
an earlier branch.
``flow/clock_trim.tcl`` now gives each gate with a leaf within 50 ps of the latest a ``buf_16`` of its own, fed from
an earlier net of the ungated tree within 600 um, before the trim passes.
Four versions were routed, each from the same global route:

.. list-table::
   :header-rows: 1

   * - late-tail step
     - latest ``clk`` register
     - spread after the trim
     - trim buffers
     - setup, flow's estimate
   * - none, ring boxes kept through routing
     - 2.244 ns
     - 0.145 ns
     - 1,248
     - +0.524 ns
   * - gates moved to any earlier net within 250 um, without a buffer (ring boxes kept)
     - 2.245 ns
     - 0.145 ns
     - 1,573
     - not read
   * - none, ring boxes dropped before routing (the baseline for the rest)
     - 2.254 ns
     - 0.145 ns
     - 1,779
     - +0.483 ns
   * - a ``buf_16`` for each of the five gates, at any earlier net within 600 um
     - 2.235 ns
     - 0.153 ns
     - 1,025
     - +0.463 ns
   * - the same, the tap's registers at least 30 ps before the latest, one new buffer a tap
     - 2.236 ns
     - 0.145 ns
     - 1,090
     - +0.463 ns
   * - the same, with the registers below a tap found through each gate's clock pin; kept
     - 2.236 ns
     - 0.145 ns
     - 1,104
     - +0.463 ns

Without a buffer the gates took leaf nets, whose registers then came later, and the first ingress word gate moved
0.43 ns early.
With a buffer and any tap, two gates of payload piece 1 shared the tap that also fed the second ingress word gate,
whose registers became the latest, and the trim did not bring the spread back into its window.
The fourth version found a tap for payload piece 5's low gate alone.
An independent review of the step then showed that its walk from each register up the tree took a clock gate's first
input, the enable, so registers behind gates were counted on unrelated branches, and the tap that it chose fed two
of the other late gates.
The kept version walks through each gate's clock pin.
It gives four of the five late gates a tap (the first ingress word gate finds none), takes the latest ``clk``
register from 2.254 to 2.236 ns and the trim from 1,779 to 1,104 buffers, and costs 20 ps of setup.
A moved gate of payload piece 5 clocks that macro's output registers, so the macro's lead shrinks with it, and the
target check reads 0.271 to 0.521 ns over all macros.
The target of 150 trim buffers stays out of reach, because the next gates of the tail lie within a few ps of each
other.
