Release 1.1
===========

``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran in a clean clone of commit ``2e74cb3``, which is tagged
``v1.1``.
It rebuilt both revisions to GDS, the ECO revision from the base's routed database with the recheck step, and their
hand-off views, ran the sign-off command with the release bars on ``signoff/frydek_bhs.toml`` and
``signoff/frydek_bhs_eco.toml``, and then the own checks with their runs on bad inputs.
A CI run of the same commit shared the machine for its first 27 minutes.
Commit ``2e74cb3`` differs from ``9c12edf``, where the record was written (record ``signoff_9c12edf``), in the ECO
stage (``eco/eco.tcl`` and ``tools/eco.mk``) and in documents and run records, and the release run compared its
figures with that record.
The base's routed DEF is the record's to the bit (SHA-256 ``b41387c5...``); the ECO revision's (``87840629...``)
differs from the record's by the recheck step.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - result
   * - build of both revisions and their hand-off views
     - 21:43
     - 21:50
     - the ECO's recheck step sized 3 drivers up and left no pin over 0.65 ns
   * - sign-off, base
     - 21:50
     - 22:18
     - SIGNOFF PASS, 30 checks, release
   * - sign-off, ECO revision
     - 22:18
     - 22:46
     - SIGNOFF PASS, 31 checks, release
   * - own checks and their self-tests
     - 22:46
     - 22:52
     - every one passes but the target check on both revisions, which fails the ``ring_clk`` insertion delay; every self-test fails its bad input

The last lines of each sign-off:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1665 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=1.0953e+05 ... cell_area_um2=2.4836e+06 wire_length_um=1.126e+07 power_mw=52.012
     period_ns=7.843 setup_slack_ns=0.60228 hold_slack_ns=0.11376 ...
   SIGNOFF PASS frydek_bhs: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  electrical   19 of 19 items passed, 362 s
   PASS  frozen       7 of 7 items passed, 694 s
   PASS  mutants      2 of 2 items passed, 1668 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=1.3994e+05 ... cell_area_um2=2.4871e+06 wire_length_um=1.1287e+07 power_mw=52.033
     period_ns=7.843 setup_slack_ns=0.60112 hold_slack_ns=0.071093 ...
   SIGNOFF PASS frydek_bhs_eco: 31 passed; not applicable: rebuilt, levels, faults

The base gives setup slack +0.602 ns at the slow corner with OCV and hold slack +0.114 ns at the fast corner, and
52.01 mW on the workload run.
The ECO revision gives setup slack +0.601 ns and hold slack +0.071 ns at the fast corner with 60 ps of uncertainty,
no pin over its transition limit, and 52.03 mW; ``cells_moved`` read 49 against its goal of 4,200, and ``frozen``
found no change to the clock trees, pins, pin order, outline, ports or TopMetal1.
Against the base it adds 329 wire buffers and 6 hold buffers (43.5 um2, 0.002% of the standard-cell area), resizes
145 drivers and moves 49 instances (0.03% of 140,007), and removes none.

Mutants at the release
----------------------

A release counts only the runs of ``design.json``.
The base's run reports 27 of 30 mutants over all modules (90%, bar 85%) and 16 of 20 in control logic (80%, bar
70%), and covers 100% of the 1,241 lines and 93.7% of the branches (448 of 478).
The extra survivor against the record is mutant 7, which only ``carrier_open`` case 4 fails, as the verification note
says; the others are 2, 10, 93, 94, 105 and 110.

Own checks
----------

The floorplan check, the scan shift through all 16 chains and the check of control outputs after reset passed on
both revisions, the ECO's netlist was proved equal to the base's routed netlist, and its check of macros, grid and
hold buffers found 0 failures.
The target check failed on both revisions on the ``ring_clk`` insertion delay alone:

.. code-block:: text

   base  FAIL slow/func   ring_clk insertion delay   limit <= 1.22 ns   measured 1.227 to 1.264 ns over 509 registers
   ECO   FAIL slow/func   ring_clk insertion delay   limit <= 1.22 ns   measured 1.229 to 1.263 ns over 509 registers

Everything else it judges passed: ``clk`` from 2.048 to 2.191 ns with a spread of 0.143 / 0.136 ns (base) and
2.051 to 2.193 ns with 0.141 / 0.141 ns (ECO), the macro clock lead between 0.145 and 0.572 ns, and hold at 60 ps
of +0.229 / +0.092 ns (base) and +0.232 / +0.067 ns (ECO), slow / fast.
So make ended with exit 2 after 64 minutes.
The sign-off command passes both revisions, but the project signs a release off only when its own checks pass too,
so release 1.1 ships with that one own target open (``signoff/pending``) and is not signed off by that rule.

What was not checked
--------------------

DRC ran the kit's main rules only; the sign-off command left out the kit's extra rules in a release of over 10,000
cells and did not check density.
