Release 1.0
===========

``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran in a clean clone of commit ``4326f04``, which is tagged
``v1.0``, with nothing else on the machine.
It rebuilt both revisions to GDS, the ECO revision from the base's routed database, and their hand-off views,
ran the sign-off command with the release bars on ``signoff/frydek_bhs.toml`` and on
``signoff/frydek_bhs_eco.toml``, and then the own checks with their runs on bad inputs.
Make exited with 0 after 72.7 minutes.
Commit ``4326f04`` differs from ``9556d19``, where the record was written (record ``signoff_9556d19``), only in
documents and run records, and the release run compared its figures with that record.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - result
   * - build of both revisions and their hand-off views
     - 14:31
     - 14:38
     - routed DEFs with the SHA-256 of the record (``3ce36f80...`` base, ``676e2a22...`` ECO)
   * - sign-off, base
     - 14:38
     - 15:11
     - SIGNOFF PASS, 30 checks, release
   * - sign-off, ECO revision
     - 15:11
     - 15:42
     - SIGNOFF PASS, 31 checks, release
   * - own checks and their self-tests
     - 15:42
     - 15:44
     - every one passes, and every self-test fails its bad input

The last lines of each sign-off:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=1.1352e+05 die_area_um2=7.5723e+06 core_area_um2=6.0931e+06 cell_area_um2=2.585e+06
     wire_length_um=1.1084e+07 power_mw=106.13 period_ns=7.843 setup_slack_ns=0.30025 hold_slack_ns=0.052653 ...
   SIGNOFF PASS frydek_bhs: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=1.4785e+05 die_area_um2=7.5723e+06 core_area_um2=6.0931e+06 cell_area_um2=2.5875e+06
     wire_length_um=1.1102e+07 power_mw=106.18 period_ns=7.843 setup_slack_ns=0.30291 hold_slack_ns=0.067291 ...
   SIGNOFF PASS frydek_bhs_eco: 31 passed; not applicable: rebuilt, levels, faults

The figures are those of the record: setup +0.300 ns and hold +0.053 ns for the base, setup +0.303 ns and hold
+0.067 ns at 60 ps for the ECO revision.
The target checks read the same clock figures as in the record, a ``clk`` spread of 0.141 / 0.157 ns (slow / fast)
for the base and 0.157 / 0.153 ns for the ECO revision, and hold at 60 ps of +0.192 / +0.029 ns and +0.189 /
+0.067 ns.
The ECO's equivalence with the base's routed netlist was proved again, and its check of macros, grid and hold buffers
found 0 failures.

Mutants at the release
----------------------

A release counts only the runs of ``design.json`` for the mutant figures, where the record also counts the
configuration's extra runs.
The release run therefore reports 28 of 30 over all modules (93.3%, bar 85%) and 16 of 20 in control logic (80%,
bar 70%), where the record reports 29 of 30.
The extra survivor is mutant 6, ``plan_req`` stuck at 1 in carrier 3's ``stale``, which only ``carrier_open``
case 4 fails, as the verification note says.
The other five survivors are 1, 92, 93, 94 and 110, the same as in the record.

What was not checked
--------------------

DRC ran the kit's main rules only.
The sign-off command left out the kit's extra rules in a release of over 10,000 cells and did not check density.
