Clock tree on the routed wire model
===================================

In release 1.0 the routed ``clk`` tree spread its registers over 0.238 ns before the trim, where the tree builder had
modelled about 0.10 ns, so the trim put a ``buf_8`` in front of 2,411 leaves (record ``signoff_9556d19``).
We looked for what the builder does not see, fixed the wire model, and judged each change at global route before
routing it.
Every run below starts from the placed design of release 1.0 (netlist of ``4f729b8``) and was built with
``make cts route THREADS=4``.

Cause
-----

We extracted the routed clock nets of release 1.0 and fitted their resistance to wire length and cut count.
Each cut adds 20 ohms, as the technology LEF says, and the wire adds 0.44 ohm/um.

.. list-table::
   :header-rows: 1

   * - clock nets of release 1.0
     - nets
     - resistance (ohm/um)
     - cuts per 100 um
     - capacitance (fF/um)
   * - above the leaves
     - 771
     - 1.22
     - 3.9
     - 0.13
   * - leaf nets
     - 2,814
     - 3.01
     - 12.8
     - 0.14

The cuts give nearly two thirds of the resistance above the leaves and most of it in the leaf nets.
The platform's wire values price a cut at 2 ohms, and the estimates, on which the builder balances, took those.
Timed on the global routes of release 1.0, the register arrivals read 1.702 to 1.871 ns (spread 0.170 ns) with 2 ohm
cuts and 1.745 to 1.965 ns (spread 0.220 ns) with 20 ohm cuts, against 1.798 to 2.035 ns (0.238 ns) once routed.

The second cause is in the gated branches.
Many clock gates clock registers that span the die (up to 2,490 um in x plus y), and their leaf nets spanned up to
826 um.
On the global routes of the first run below, the stage from a leaf buffer's input to its registers took 0.114 to
0.221 ns, and it followed the leaf's span (correlation 0.56).

Fix
---

* ``flow/parasitics.tcl`` gives the estimates the LEF's 20 ohms for Via1 to Via4 (``set_layer_rc -via``).
  The builder's own latency rose from 1.64 to 1.74 ns to 1.95 to 2.08 ns, nearer the routed figures, and it built a
  deeper tree.
* ``flow/route.tcl`` keeps the clock nets above the leaves on Metal4 and Metal5, and prints the ``clk`` arrivals at
  global route.
* The builder bounds each leaf cluster to 100 um (``-sink_clustering_max_diameter 100`` in ``CTS_ARGS``).
  The leaf stage then takes 0.107 to 0.188 ns at global route.

.. code-block:: text

   global route: clk registers 1.967 to 2.173 ns, spread 0.206 ns
   clock trim pass 1: clk registers 2.025 to 2.226 ns, spread 0.201 ns, 0 leaves trimmed
   clock trim pass 2: clk registers 2.081 to 2.226 ns, spread 0.145 ns, 246 leaves trimmed
   clock trim: 247 cells, sg13g2_buf_8 247, sg13g2_buf_2 0, sg13g2_buf_4 0, sg13g2_buf_1 0, sg13g2_dlygate4sd1_1 0

Results
-------

The spreads after the trim and the arrivals come from ``make check-targets`` with the flow's own extraction, as there
was no sign-off run.
Setup is the ECO-size report's figure at the slow corner, and hold is the target check's at 60 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - vias and layers
     - with gates moved
     - **vias, layers, leaf bound** (kept)
   * - ``clk`` at global route (ns)
     - 1.702 to 1.871
     - 2.028 to 2.214
     - 1.931 to 2.129
     - 1.967 to 2.173
   * - routed ``clk`` before the trim (ns)
     - 1.798 to 2.035
     - 2.081 to 2.282
     - 1.962 to 2.214
     - 2.025 to 2.226
   * - spread before the trim (ns)
     - 0.238
     - 0.201
     - 0.252
     - 0.201
   * - trim buffers
     - 2,411
     - 400
     - 1,551
     - 247
   * - ``clk`` spread, slow / fast (ns)
     - 0.145 / 0.158
     - 0.145 / 0.134
     - not checked
     - 0.145 / 0.122
   * - latest ``clk`` register, slow (ns)
     - 2.035
     - **2.282**
     - 2.214
     - 2.226
   * - latest ``ring_clk`` register, slow (ns)
     - 1.073
     - 1.069
     - not checked
     - 1.165
   * - macro lead, slow (ns)
     - 0.230 to 0.739
     - 0.164 to 0.566
     - not checked
     - 0.101 to 0.606
   * - setup, slow (ns)
     - +0.273
     - not kept
     - +0.315
     - +0.415
   * - hold at 60 ps, slow / fast (ns)
     - +0.196 / +0.030
     - +0.257 / +0.072
     - not checked
     - +0.263 / +0.070
   * - hold buffers of the post-route repair
     - 506
     - not kept
     - 2,053
     - 959
   * - ``clk`` tree buffers
     - 3,727
     - 3,915
     - 3,789
     - 5,754

The release column was timed on the release build's routed design with the same scripts.
The global-route figures of the first two runs come from separate sessions on the same trees, timed before the
timing repairs, and those of the kept run from the flow's own line.
Global routing ended without overflow and detailed routing without violations in the kept run.
It was repeated from the commit that holds it (``2c588d9``), with the same figures to the picosecond.

Gates moved to the centre of their registers before the tree cut the latest register by 0.07 ns, but the branches
behind them came early, and 1,551 leaves needed a trim, so the move was dropped.

Not kept or not checked
-----------------------

* The trim still takes 247 buffers, against 150 at most.
  The rest of the spread lies between branches, whose leaf inputs vary by 23 ps (standard deviation) at global route.
  A gated branch along the south channel between x = 1,880 and 2,560 um is the latest, and gated branches in the
  south-west are the earliest.
* The kept tree has 2,027 more buffers than the release tree, and 2,164 fewer trim buffers sit in front of it.
  The clock network's power fell from 43.0 to 36.3 mW and the total from 149 to 142 mW, but these come from the
  timer's default activity at the slow corner, not from sign-off's power check.
* A non-default rule with double spacing and double-cut vias on every clock net gave no narrower spread at global
  route (0.196 against 0.185 ns) and cost setup there (+0.165 against +0.227 ns).
  The LEF also gives a double-cut via 20 ohms in all, as much as a single cut, so it was not routed.
* A skew bound of 0.10 ns built the same tree as 0.15 ns, and 0.08 ns made it later.
  The router's tree repair, run on the placed tree, undid its only round.
* Metal4 and Metal5 for the clock were compared with Metal2 to Metal5 only at global route, where the spread was the
  same (0.185 ns) and setup 11 ps better.
* The signoff command was not run on these layouts, and the fanout of the clock nets was checked only by the tree
  builder's limit of 8.

On the gated netlist of release 1.1
-----------------------------------

The same flow on the netlist of commit ``76b170d`` (RTL of release 1.1, with the scan order of record
``scan_order``), routed with 8 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - with 100 um clusters
     - without the bound (kept)
   * - ``clk`` tree buffers, levels
     - 5,438, 12
     - 3,830, 11
   * - ``clk`` at global route (ns)
     - 1.977 to 2.207 (0.230)
     - 1.904 to 2.116 (0.212)
   * - routed, before trim (ns)
     - 2.038 to 2.280 (0.242)
     - 1.955 to 2.196 (0.241)
   * - trim buffers
     - 2,421
     - 2,284
   * - latest ``clk`` register after trim, slow (ns)
     - 2.280, over the 2.26 ns limit
     - 2.197
   * - setup, slow (ns), from the flow's extraction
     - +0.545
     - +0.510
   * - hold, fast (ns), 40 ps
     - +0.092
     - +0.102

The cluster bound made the tree deeper and the latest register late without narrowing the routed spread, so
``tools/backend.mk`` dropped it again.
On this netlist 2,282 of the 2,876 leaves that drive ``clk`` registers are trimmed: the spread is a late tail of a
few hundred leaves.
The latest registers are a payload wrapper's gated output half beside strip 4 (2.197 ns), behind its gate and two
buffers; with the cluster bound they were the ungated registers of the wrapper beside strip 13, at the end of a
ten-level path that climbs from the clock pin to the middle of the die and back to the south channel.
A trim at the highest buffer whose whole branch is early would delay the same registers with 419 buffers, as counted
on this layout's tree, which is still over the 150 that we aim for; it was not built.
The three changes tried on the clock tree (vias in the model with the clock on Metal4 and Metal5, gates moved to
their registers, and bounded leaf clusters) leave the trim target open, with 2,284 buffers as the best figure on the
netlist of release 1.1.

A trim at the branches
----------------------

We also tried a trim that puts its buffer at the highest buffer or clock gate whose whole branch is early, rather
than at each leaf, on the routed database of the kept run (a scratch copy of ``flow/clock_trim.tcl``, run on the
global-route database of the same commit; not committed).
A branch was chosen when its earliest register lay below the window and its latest plus an assumed step stayed
under the latest register less 10 ps; a branch that went past the latest register lost its buffer, and in the
second and third try its sub-branches were chosen again in the next pass.

.. list-table::
   :header-rows: 1

   * - assumed step
     - branches chosen
     - trim buffers at the end
     - ``clk`` spread at the end, slow (ns)
   * - 0.09 ns, no second choice
     - 164
     - 124
     - 0.218
   * - 0.10 ns
     - 192
     - 219
     - 0.162
   * - 0.13 ns
     - 388
     - 371
     - 0.153

A buffer in front of a large branch delays it by more than a leaf's buffer does, and the latest register itself
moved, so the passes did not settle inside the 0.145 ns window.
Only the last try met the 0.16 ns limit, with 371 buffers and 7 ps less margin than the leaf trim, which the ECO
revision needs, so the flow keeps the trim at the leaves.

The tree of buf_16 alone
------------------------

Two later netlists of 1.1 showed how much the tree of ``buf_8`` and ``buf_16`` moves from one netlist to the next.
With the scan order's chain ends mended (record ``scan_order``) the latest register came at 2.196 ns, setup fell to
+0.327 ns on a beam gate's enable, and the trim did not settle (0.154 ns after six passes).
A beam gate opened for every beam with a head (commit ``686cf87``) mended that path, +0.463 ns, but the builder put
``buf_8`` on branches of up to 550 um, and the latest register came at 2.316 ns, over the 2.26 ns limit.
With ``buf_16`` alone the same netlist gave 2.264 ns, still over, and the netlist without the wider enable gave:

.. list-table::
   :header-rows: 1

   * - figure
     - ``buf_8`` and ``buf_16``
     - ``buf_16`` alone (kept)
   * - ``clk`` tree buffers, levels
     - 3,830 (same RTL, before the chain-end fix), 11
     - 3,693, 12
   * - routed, before trim (ns)
     - 1.960 to 2.196 (0.236)
     - 1.945 to 2.191 (0.246)
   * - trim buffers, spread after the trim (ns)
     - 2,187, 0.154
     - 2,108, 0.145
   * - setup, slow (ns), from the flow's extraction
     - +0.327
     - +0.576
   * - hold, fast (ns), 40 ps
     - +0.100
     - +0.108

The flow builds the trees from ``buf_16`` alone, and the beam gate's enable went back to that of ``76b170d``.
The trim stays open with 2,108 buffers on this netlist.

The ring_clk tree of buf_16
---------------------------

The target check of the sign-off record at ``9c12edf`` (record ``signoff_9c12edf``) read the ``ring_clk`` registers
at 1.227 to 1.264 ns at the slow corner, over the own limit of 1.22 ns, where release 1.0 read 1.071 ns.
The latest are command FIFO entries of the ring node, three ``buf_16`` levels below their clock gate and up to 330 um
from it.
Three changes to the ring tree alone were tried, each on the database of that commit's placement:

- Every buffer of the ``ring_clk`` tree, behind its gates too, set to ``buf_8`` after the builder: routed, the
  registers came at 1.252 to 1.357 ns, later still.
- A builder run for each clock with its own cells (``buf_16`` for ``clk``, ``buf_8`` and ``buf_16`` for
  ``ring_clk``): the run for ``clk`` alone built a tree of 712 buffers over 143 levels, which is no tree to route.
- The ``ring_clk`` tree built first with ``buf_8`` and ``buf_16`` and then the whole design: the second run built
  the ring tree again, the same as before (1.181 to 1.204 ns after the builder in both).

The limit stays open for release 1.1 (``signoff/pending``); the trees of ``buf_8`` and ``buf_16`` kept it (1.047 to
1.076 ns on the gated netlist) but put the latest ``clk`` register over its own limit on one netlist and left setup at
+0.327 ns on the next.
