First routed design
===================

The placed split array (``place_split``, 130,646 instances) went through the whole back end: clock tree, global
route with repair, detailed route, fill, final views and GDS, on 8 threads.
Detailed routing finished with no violation and no antenna violation.
Timing and electrical limits were judged by the sign-off command's slack and electrical checks after each run, and
four runs were needed before both passed.

.. list-table::
   :header-rows: 1

   * - run on ``place_split``
     - flow's setup slack, slow (ns)
     - sign-off setup slack (ns)
     - sign-off hold slack (ns)
     - pins over 1.0 ns, slow
     - ports without a buffer
   * - first chain
     - +0.376
     - -0.019
     - +0.020
     - 223
     - 71
   * - tie nets cleared, ports buffered, kit's extraction rules
     - +0.244
     - +0.287
     - +0.046
     - 173
     - 0
   * - scan enable free in the repairs
     - +0.321
     - +0.393
     - +0.057
     - 1
     - 0
   * - one repair round on the extracted routes
     - +0.371
     - +0.391
     - +0.048
     - 0
     - 0

Tie nets
--------

Of the 223 pins over the slew limit, 66 sat behind chains of buffers and inverters on tie nets, such as a tie cell,
two inverters and one ``sg13g2_inv_1`` that drove 0.23 pF, and 154 behind the same kind of chain into the scan
enable's tree.
The timer treats a constant net as having no edge, so repair never saw them, while sign-off prices their slew.
The tree stage now takes such chains off every tie net (2,530 cells) and gives their loads tie cells of their own.

Scan enable
-----------

The functional mode holds the scan enable at 0, so the repairs after the tree did not see its tree either, and 173
pins on it stayed over 1.0 ns, up to 1.75 ns at a clock gate's ``SCE``.
The tree and global steps now free the scan enable before they repair, as placement does.

Ports
-----

71 ports met logic directly, output registers and first gates of the inputs.
The tree stage puts a buffer on every switching port (131 inputs, 290 outputs), and the repairs keep them.

Long wires
----------

The last miss was a single 1.4 mm wire from an ``sg13g2_inv_4`` to an ``sg13g2_inv_1``, which read 0.54 ns of slew
on the global routes and 1.16 ns at sign-off.
Repeaters on every wire over 800 um, tried in the repairs before routing, made it worse (six pins, up to 1.09 ns)
and were dropped.
One round of repair on the extracted routes after detailed routing mended it with one buffer and one resized cell,
added 815 hold buffers, and routed the change clean.

Estimates against sign-off
--------------------------

Sign-off extracts with the kit's rules, 20 ohms for each cut from Via1 to Via4, and the capacitance scaled by 1.12
at the slow corner and 0.88 at the fast one.
The flow's extraction had taken the platform's 2 ohms a cut and read +0.376 ns where sign-off read -0.019 ns.
Extracted as sign-off does, the same layout read -0.046 ns, and the estimates on the global routes, made from the
same rules, read -0.053 ns.
Both the repairs and the ECO-size report now use these values.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - clock
     - tree buffers
     - latency, slow (ns)
     - skew in the tree (ps)
     - registers apart, by the timer (ps)
     - wire (mm)
   * - clk
     - 3,574
     - 1.89 to 2.01
     - 116
     - 315
     - 650
   * - ring_clk
     - 119
     - 1.00 to 1.02
     - 16
     - not reported
     - 21

Every macro hangs three levels above its output registers' leaves.
The tree stage added 3,479 hold buffers, the global step 394 and the repair on the extracted routes 815, about
4,700 in all.

ECO size
--------

From the last run, extracted as sign-off does.
Hold is met at the ECO's 0.060 ns uncertainty at both corners, so the ECO's work lies in the transitions, where
509 pins exceed 0.7 ns at the slow corner and none at the fast one.

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ns)
     - hold WNS (ns)
     - hold WNS at 0.060 ns (ns)
     - hold WNS at macro inputs, at 0.060 ns (ns)
     - pins over 1.0 ns
     - pins over 0.7 ns
   * - slow
     - +0.371
     - +0.276
     - +0.256
     - +0.256
     - 0
     - 509
   * - fast
     - +2.687
     - +0.060
     - +0.040
     - +0.096
     - 0
     - 0

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - tree and repair
     - 1 to 1.5 min
   * - global route and repair
     - 37 s
   * - detailed route and repair on the extracted routes
     - 48 s
   * - fill and final views
     - 6 s
   * - ECO-size report
     - 20 s
   * - GDS merge
     - 25 s

Not checked
-----------

The sign-off command was run with its slack and electrical checks only.
Routing, antennas, DRC and LVS of the GDS, power and static drop, and the clock checks were not run here.
