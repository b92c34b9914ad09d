Clock tree across the strips
============================

The record run of release 1.4 missed both ``clk`` targets: insertion 2.230 to 2.390 ns against 2.26 ns, and skew
0.160 ns at the slow corner and 0.167 ns at the fast one against 0.16 ns, with 0.172 and 0.175 ns in the ECO revision
(record ``record_1_4``).
The trim took 2,702 cells and ended at 0.157 ns, outside its window of 0.145 ns.
Every run below starts from the placed design of the release 1.4 RTL (commit ``7212450``), which the flow rebuilds to
the same tree, and was built with ``THREADS=8``.
Figures are the flow's own extraction unless a line says otherwise.

Cause
-----

We timed every ``clk`` register with the path up its tree, after the tree step, at global route, and on a scratch
detailed route of the global-route database before the late-tail step.

.. code-block:: text

   after the tree step, placement estimate      2.105 to 2.553 ns
   global route                                 1.976 to 2.171 ns, spread 0.195 ns
   detailed route, before the late-tail step    2.027 to 2.277 ns, spread 0.250 ns
   trim pass 1, after the late-tail step        2.025 to 2.387 ns, spread 0.363 ns

Three causes showed.

* The builder prices its nets on the clock's routing layers, which the floorplan sets to Metal2 to Metal5, while the
  router takes Metal4 and Metal5 above the leaves, whose resistance is a quarter of Metal2's.
  The tree was therefore built for slower wire than it gets, with more levels than it needs (path depth 10 to 12).
* The builder clusters by distance alone, so some of its nets join loads on either side of a strip, within the
  strip's column.
  Such a net goes over the strip on Metal5 or round it through a gap, and the builder prices it as a straight wire.
  On the routed tree of the layer change below, 999 registers lay behind one crossing and arrived 58 ps later on
  average than the 18,372 behind none, 309 behind two arrived 121 ps later and 37 behind three 161 ps later, and 660 of
  the 981 latest registers (above the 95th percentile) lay behind a crossing.
  The latest branch of release 1.4 climbs from the middle of the die to the channel of piece 14, crosses strip 10 to
  its address registers, and so on:

  .. code-block:: text

     clkbuf_5_17__f_clk (2335, 554) 1.269    u_access_gate (2147, 251) 1.818
     clkbuf_6_6__f_clk  (2154, 244) 1.505    clkbuf_0__002412_ (2137, 251) 2.000
     clkbuf_leaf_77_clk (2157, 251) 1.608    clkbuf_leaf_1__002412_ (2179, 471) 2.277, addr_q[3]

* The late-tail step of the trim gave payload 10's access gate a ``buf_16`` beside a tap in the band at (2141, 843),
  which drove 594 um of wire over strip 10 to the gate at (2143, 249).
  The gate's registers came 0.11 ns later instead of 70 ps earlier and set the latest register of release 1.4.

The rest of the spread lies between gated branches (with the layer change, the branch means spread with a standard
deviation of 27 ps after the tree step and 39 ps once routed), and the builder's skew bound does not reach it: ``-max_skew 0.09`` built the same tree as
0.15, with the builder's note that its 138 ps of skew passes.
Trees of ``buf_16`` to ``buf_2`` came 0.1 ns later with the same spread (0.267 ns by the estimate), so neither was
kept.

Fix
---

* ``flow/cts.tcl`` sets the clock's layers to Metal4 and Metal5 before the builder runs, as the router takes them.
* ``flow/cts.tcl`` then hangs every load of a tree net whose driver stands across a strip, within its column, on a
  net of the same tree and behind the same gate on the load's own side.
  The new net must have a free slot, lie within 500 um and arrive no later than the old driver and at most 0.12 ns
  earlier.
  A register only joins a net that drives registers alone, and a buffer or gate only a net that drives none.
  The first version let registers join nets of buffers, where the trim, which works on leaves, could not reach them,
  and the trim stopped at 0.314 ns.
  ``flow/clock_strips.tcl`` holds the macro outlines and the test for a crossing.
* ``flow/clock_trim.tcl`` takes no tap across a strip from its gate in the late-tail step, and runs that step twice,
  each round against the latest register left.

.. code-block:: text

   strip crossing: 23 loads hung on their own side, 59 left, 0 buffers removed
   clock tail round 1: 1 gates in the late tail, 1 given a buffer
   clock tail round 2: 27 gates in the late tail, 9 given a buffer
   clock trim: 379 cells, sg13g2_buf_8 352, sg13g2_buf_2 22, sg13g2_buf_4 0, sg13g2_buf_1 5, sg13g2_dlygate4sd1_1 0
   clock trim: clk registers 1.862 to 2.007 ns, spread 0.145 ns

The 59 loads left have no net of their own domain on their side, mostly registers of one gated group that the placer
split across a strip, such as payload 10's address registers, which stay the latest.

Results
-------

The first column is the flow of release 1.4 on the same netlist, the layer column a scratch run through a detailed
route before the trim, and the later columns whole runs of ``make route``, ``make check-targets``, ``make eco`` and
``make eco-check-targets``.
Setup and hold come from the ECO-size report and the target check, and the trim window is 0.145 ns unless named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 flow
     - layers only
     - layers, strips, one tail round
     - **two tail rounds** (kept)
     - the same, window 0.130 ns
   * - builder's latency and skew (ps)
     - 1888 to 2019, 131
     - 1713 to 1851, 138
     - 1713 to 1851, 138
     - 1713 to 1851, 138
     - as kept
   * - ``clk`` after the tree step, placement estimate (ns)
     - 2.105 to 2.553
     - 1.778 to 2.018
     - 1.571 to 2.015
     - 1.571 to 2.015
     - as kept
   * - ``clk`` at global route (ns)
     - 1.976 to 2.171
     - 1.774 to 2.038
     - 1.612 to 2.022
     - 1.612 to 2.022
     - as kept
   * - routed, before the late-tail step (ns)
     - 2.027 to 2.277
     - 1.814 to 2.079
     - 1.666 to 2.074
     - 1.666 to 2.074
     - as kept
   * - trim cells
     - 2,702
     - not run
     - 552
     - 379
     - 942
   * - ``clk`` insertion, slow (ns)
     - 2.224 to 2.381
     - not run
     - 1.862 to 2.007
     - 1.862 to 2.007
     - 1.877 to 2.007
   * - ``clk`` skew, slow / fast (ns)
     - 0.157 / 0.166
     - not run
     - 0.145 / 0.145
     - 0.145 / 0.141
     - 0.130 / 0.140
   * - ``clk`` insertion, fast (ns)
     - 0.954 to 1.119
     - not run
     - 0.817 to 0.962
     - 0.821 to 0.962
     - 0.822 to 0.962
   * - ECO revision ``clk`` skew, slow / fast (ns)
     - 0.172 / 0.175 (sign-off's SPEF)
     - not run
     - 0.147 / 0.146
     - 0.143 / 0.140
     - not run
   * - setup, slow (ns)
     - +0.377
     - +0.611 at global route
     - +0.401
     - +0.406
     - +0.401
   * - hold at 60 ps, slow / fast (ns)
     - +0.292 / +0.101
     - not run
     - +0.268 / +0.077
     - +0.220 / +0.035
     - +0.307 / +0.064
   * - pins over 0.7 ns, slow, worst
     - 261, 0.84 ns
     - not run
     - 466, 0.91 ns
     - 466, 0.91 ns
     - 466, 0.91 ns
   * - macro lead, slow / fast (ns)
     - 0.346 to 0.602 / 0.174 to 0.288
     - not run
     - 0.265 to 0.581 / 0.101 to 0.276
     - 0.190 to 0.581 / 0.100 to 0.276
     - 0.190 to 0.581 / 0.101 to 0.277
   * - ECO revision: setup slow, hold at 60 ps fast (ns)
     - +0.390, +0.053 (sign-off's SPEF)
     - not run
     - not read, +0.071
     - +0.279, +0.053
     - not run

``make check-targets`` and ``make eco-check-targets`` pass every target on the kept layout.
The latest ``clk`` register is 253 ps inside its limit at the slow corner, and the skew keeps 15 ps at the slow corner
and 19 ps at the fast one, 17 and 20 ps in the ECO revision.
The window of 0.130 ns gave the slow corner 30 ps but left the fast corner at 0.140 ns, since the trim times the slow
corner alone, and it took 563 more cells, so the window stays at 0.145 ns.

Sign-off
--------

``signoff run signoff/frydek_bhs.toml --only slack,electrical`` on the kept layout passed ``slack`` (setup +0.396 ns,
hold +0.071 ns) and failed ``electrical`` on one SRAM data input:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_plan_store.g_macro[0].u_sram.u_macro/A_DIN[13] 0.6001 ns (at most 0.5952)

The repair on the extracted design kept 5% of the SRAM pins' own limit in hand, and sign-off's extraction read that
net 6% over the repair's figure.
``tools/post_route.tcl`` now keeps 10%, which changes no clock figure above, and both checks then passed on the new
layout, as did ``clocks`` (16 of 16 items) and ``sdc`` (23 of 23) in a second run.
The target check on sign-off's SPEF of that layout, and the ECO revision built from it:

.. list-table::
   :header-rows: 1

   * - figure
     - base, sign-off's SPEF
     - ECO revision, flow extraction
   * - ``clk`` insertion, slow / fast (ns)
     - 1.861 to 2.007 / 0.825 to 0.962
     - 1.865 to 2.008 / 0.822 to 0.962
   * - ``clk`` skew, slow / fast (ns)
     - 0.146 / 0.138
     - 0.143 / 0.140
   * - ``ring_clk`` insertion and skew, slow (ns)
     - 1.003 to 1.043, 0.040
     - 1.005 to 1.048, 0.043
   * - macro lead, slow / fast (ns)
     - 0.185 to 0.576 / 0.100 to 0.274
     - 0.187 to 0.587 / 0.101 to 0.278
   * - hold at 60 ps, slow / fast (ns)
     - +0.217 / +0.034
     - +0.288 / +0.054
   * - pins over 0.7 ns, slow
     - 481, worst 0.90 ns
     - none, worst 0.55 ns
   * - ECO changes
     -
     - 38 hold buffers, 219 wire buffers, 148 resized, 61 moved (0.04%)

Not met or not checked
----------------------

* By the placement estimate after the tree step, the registers spread 0.444 ns, against 0.240 ns with the layer
  change alone and 0.448 ns in release 1.4.
  The branches hung on their own side come up to 0.23 ns early there, and the trim after routing takes them up.
  The builder's own figure is 138 ps.
* The trim still takes 379 cells against 150.
  Above the 95th percentile the routed tree holds the gated groups split across a strip and a band of walker gates
  of the carriers within 50 ps of the latest.
* Hold at the fast corner fell to +0.035 ns at 60 ps on the base (+0.055 ns at 40 ps), on the input ``car1_req`` into
  ``g_carrier[1].u_carrier.req_s1``, which the repair after routing holds at its margin of 0.05 ns at 40 ps.
  The ECO revision reads +0.053 ns at 60 ps after 37 hold buffers (4 in release 1.4).
* The routed base had 466 pins over the ECO's 0.7 ns at the slow corner, against 261, and the ECO's transition
  round, which buffered 217 wires, took setup from +0.406 to +0.279 ns on carrier 3's fit loop (into the walker's
  ``sel_beam[1]``), where it put a ``buf_2`` after ``remap82649`` for 0.13 ns.
  In release 1.4 the same round left setup at +0.390 ns.
  We did not find why the base has more slow pins, since no clock net is among them.
* Sign-off ran ``slack``, ``electrical``, ``clocks`` and ``sdc`` on the base alone; the ECO revision was not signed
  off, and the full record run was not made.
* The ring tree's figures moved by a few ps only (1.003 to 1.045 ns, skew 0.042 ns).
