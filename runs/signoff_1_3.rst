Record run of release 1.3
=========================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran in the working build of commit ``6de5ec5``'s parent, with the
three revisions rebuilt from the RTL that session (base routed DEF SHA-256 ``9c0766ee...``, equal to release 1.2's;
fixed base ``377bd6e2...``; ECO revision ``b09e9c23...``).
It was not a clean clone, so it does not stand for the release run.

.. list-table::
   :header-rows: 1

   * - revision
     - verdict
     - setup (ns)
     - hold (ns)
     - power (mW)
   * - base
     - SIGNOFF PASS, 29 checks
     - +0.499
     - +0.096 at 40 ps
     - 52.23
   * - fixed base
     - SIGNOFF PASS, 30 checks, ``frozen`` 9 of 9 with Metal5, TopVia1 and TopMetal1 unchanged
     - +0.499
     - +0.096 at 40 ps
     - 52.22
   * - ECO revision
     - SIGNOFF FAIL, 27 passed, failed ``frozen``, ``grid`` and ``routing``
     - +0.504
     - +0.019 at 60 ps
     - 52.21

.. code-block:: text

   SIGNOFF PASS frydek_bhs_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   FAIL  grid         6 of 7 items passed, 900 s
   FAIL  frozen       6 of 7 items passed, 1230 s
   FAIL  routing      5 of 6 items passed, 2402 s
   SIGNOFF FAIL frydek_bhs_eco (not signed off): 27 passed; failed: frozen, grid, routing

The fixed base passes ``bench`` and ``gatesim`` with the twelve runs of the patched design file, ``equiv`` and ``rtl``
against the patched design, ``drc``, ``lvs``, ``antenna`` and the goal on ``nets_rerouted``.
An earlier version of this record said that ``bench`` ran the idle cases. It does not: the sign-off command runs the
extra bench runs (``carrier_open``, ``swap_walk``, the idle cases and, since then, ``flood``) only in its mutant and
coverage checks, and not at a release. ``make metal-bench-rtl``, ``metal-bench-gate`` and ``eco-bench-gate`` now run
them with the twelve on the patched RTL and on both fixed netlists.

The ECO revision's three failures have one cause.
Its stage now starts from the fixed base's database, which ``eco/metal_views.tcl`` reads from the fixed DEF.
That database has no bound on the signal layers and no supply connections of the cells, which the base's routed
database carried from the flow.
So the ECO's router put 123 nets on TopMetal1 (``routing`` top layer, ``frozen`` TopMetal1), and 382,702 supply pins
of fill and other cells are on no net (``grid`` pins).
The fix is to set the signal layers to Metal1 to Metal5 and run the global connections in the views step or at the
start of the ECO stage, and then to run the ECO revision's sign-off again. That was not done in this session.
Timing, transition, equivalence, DRC and LVS of the ECO revision passed in this run.

After the three runs make wrote the hand-off views and ran every own check of the three revisions, all of which
passed (floorplan checks with the five used spares, targets, scan shift, four-state checks, the change list of the ECO
revision, the fixed netlist against the patched synthesis and that against the patched RTL, and the ECO revision
against the fixed netlist, all EQUIVALENT), and every self-test failed its bad input.
make ended with an error only because of the ECO revision's sign-off.
The whole run took 2 h 48 min, with a largest process of 14.9 GB.

Not run in this session: the kit's extra DRC rules on the 1.3 layouts, CI in a clean clone, and a record run from a
clean clone.
A scratch stimulus that floods beams 20 to 27 with one-word frames under a plan of 2-slot dwells without guard left
41 admitted frames unsent in an earlier try. Its cause is not found. The interface note promises a head frame at the
data start only with a guard of 2 slots or more, which this plan does not give, so it may be outside the note, but no
run has shown that.

The ECO revision's start mended
-------------------------------

``eco/metal_views.tcl`` now adds the supply connection rules of the base's grid stage, connects every cell, and sets
the routing layers as the base's route stage does (signals on Metal2 to Metal5, clock nets above the leaves on Metal4
and Metal5) before it writes the fixed base's database (commit ``29ae4af``).
The fixed DEF does not change (``377bd6e2...``), and the ECO stage rebuilt from it gives DEF ``e365e9eb...``.

.. code-block:: text

   metal views: routing layers Metal2 to Metal5
   eco hold repair: 47 cells added, 5 resized, 103 nets routed again
   eco check: 0 failures

``make eco-equivalence`` proved the ECO netlist equal to the fixed netlist.
``signoff run signoff/frydek_bhs_eco.toml --only frozen,routing,grid,slack,electrical -j 8`` on that layout passed
all five checks (record ``signoff_1_3_eco_start``).

.. list-table::
   :header-rows: 1

   * - figure
     - ECO from the fixed base, first run
     - after the mend
   * - ``frozen``, ``routing``, ``grid``
     - FAIL
     - PASS
   * - signal wiring on TopMetal1 (um)
     - 123 nets
     - 0
   * - setup slack, slow corner (ns)
     - +0.504
     - +0.497
   * - hold slack, fast corner at 60 ps (ns)
     - +0.019
     - +0.047
   * - cells added, resized, moved
     - 201, 134, 41
     - 180, 133, 41
   * - nets routed again
     - 1,608
     - 1,357

The whole sign-off of the mended revision follows below, and the pending row ``eco_from_fixed_base`` is gone.

Whole sign-off of the mended ECO revision
-----------------------------------------

``signoff run signoff/frydek_bhs_eco.toml -j 8`` on the same layout (DEF ``e365e9eb...``) in the working build,
started at commit ``3bd67dd`` (whose configuration and sources ``af44f85`` keeps), gave SIGNOFF PASS with all 31 checks, comparing its figures with the record of this release
(``record`` 18 of 18), in 32 min 26 s with a largest process of 15.1 GB (record ``signoff_1_3_eco_mended``).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 658 s
   PASS  routing      6 of 6 items passed, 1241 s
   PASS  gatesim      24 of 24 items passed, 1271 s
   PASS  lvs          12 of 12 items passed, 1508 s
   PASS  drc          3 of 3 items passed, 1556 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS frydek_bhs_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``func``, slow / typical / fast
     - ``shift``, slow / typical / fast
   * - setup slack (ns)
     - +0.497 / +2.170 / +2.816
     - +6.612 / +8.756 / +9.953
   * - hold slack at 60 ps (ns)
     - +0.284 / +0.175 / +0.047
     - +0.284 / +0.175 / +0.047

Power on the workload run is 52.25 mW, the worst transition 0.685 ns against 0.7 ns, no signal wiring lies on
TopMetal1, and the router, DRC main rules, LVS and antennas are clean.
Mutants: 28 of 30 and 16 of 20 caught, lines 100 % and branches 94.0 %.
Against the fixed base, 180 cells were added, 133 resized and 41 moved (goal at most 4,200), and 1,357 nets routed
again.

The own checks of the ECO revision then passed on this layout: its change list (hold buffers 0.066 % of the cell
area), equivalence with the fixed netlist, the floorplan check, scan shift, the four-state reset check, all 27 runs
of the patched bench on its netlist, and the target check with sign-off's SPEF (``clk`` 2.084 to 2.240 ns and skew
0.157 ns at the slow corner, ``ring_clk`` 0.981 to 1.012 ns, macro lead 0.266 to 0.527 ns, hold at 60 ps +0.285 and
+0.047 ns).
The ``clk`` skew of 0.157 ns is 9 ps over release 1.2's ECO revision and 3 ps under the 0.16 ns limit.
The fixed base's target check, read here with the flow's own extraction since its sign-off SPEF is not in this build,
gave ``clk`` 2.091 to 2.236 ns and skew 0.145 ns, ``ring_clk`` 0.985 to 1.015 ns and macro lead 0.271 to 0.521 ns.

After that run, ``make -k own-checks THREADS=4`` in the same build ran every own check of the three revisions and
every self-test, the new ``idle-selftest`` and ``metal-bench-selftest`` among them, and ended with exit 0 in 12.5
minutes: all 27 runs of the patched bench passed on the patched RTL and on both fixed netlists, idle cases 1, 2 and 4
to 8 failed on the base RTL with case 3 passing, and idle cases 1 and 6 failed on the base's netlist.
The fixed base's own checks read the flow's extraction here, since its sign-off was not rerun in this build.
A record run of all three revisions at one commit from a clean clone has not been made yet.
