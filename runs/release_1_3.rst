Release 1.3
===========

``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran in a clean clone of commit ``2473410``, which is tagged
``v1.3``, with ``build/`` a link to an empty folder, from 02:05 to 03:52 (107 minutes), with nothing else heavy on
the machine.
It rebuilt the three revisions to GDS from the committed files, ran the sign-off command with the release bars on
``signoff/frydek_bhs.toml``, ``signoff/frydek_bhs_metal.toml`` and ``signoff/frydek_bhs_eco.toml``, wrote the hand-off
views of the two shipping revisions with sign-off's SPEF, and ran every own check and its self-test.
make ended with exit 0.

Commit ``2473410`` differs from ``7899008``, where the record ran (record ``record_1_3``), only in documents, run
records and the record's ``runs/signoff.csv``.
The routed DEFs equal the record's to the bit: base ``9c0766ee...`` (release 1.2's), fixed base ``377bd6e2...`` and
extended-temperature revision ``e365e9eb...``.

.. list-table::
   :header-rows: 1

   * - step
     - end
     - result
   * - build of the three revisions
     - 02:12
     - the record's layouts
   * - sign-off, base
     - 02:38
     - SIGNOFF PASS, 30 checks, release, lock and record compared (record 18 of 18)
   * - sign-off, fixed base
     - 03:07
     - SIGNOFF PASS, 31 checks, release, ``frozen`` 9 of 9, record 18 of 18
   * - sign-off, extended-temperature revision
     - 03:40
     - SIGNOFF PASS, 31 checks, release, ``frozen`` 7 of 7, record 18 of 18
   * - hand-off views, own checks and self-tests
     - 03:52
     - every own check passes on each revision, every self-test fails its bad input, make exit 0

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS frydek_bhs: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 589 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS frydek_bhs_metal: 31 passed; not applicable: rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 679 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS frydek_bhs_eco: 31 passed; not applicable: rebuilt, levels, faults

Figures
-------

Setup and hold are the worst register checks of each mode and corner, hold at the revision's own uncertainty.
They equal the record run's in every digit that sign-off prints.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - fixed base
     - extended-temperature revision
   * - setup, ``func``, slow / typical / fast (ns)
     - +0.499 / +2.166 / +2.863
     - +0.499 / +2.166 / +2.863
     - +0.497 / +2.170 / +2.863
   * - setup, ``shift``, slow / typical / fast (ns)
     - +6.996 / +8.993 / +10.098
     - +6.996 / +8.993 / +10.098
     - +6.996 / +8.993 / +10.098
   * - hold, ``func``, slow / typical / fast (ns)
     - +0.297 / +0.177 / +0.096 at 40 ps
     - +0.297 / +0.177 / +0.096 at 40 ps
     - +0.284 / +0.175 / +0.047 at 60 ps
   * - hold, ``shift``, slow / typical / fast (ns)
     - +0.298 / +0.177 / +0.096 at 40 ps
     - +0.298 / +0.177 / +0.096 at 40 ps
     - +0.284 / +0.175 / +0.047 at 60 ps
   * - power on the workload run
     - 52.229 mW
     - 52.222 mW
     - 52.246 mW
   * - ``frozen``
     - not applicable
     - base layers, ports, clock tree, pins, pin order, outline, Metal5, TopVia1 and TopMetal1 unchanged against the base
     - ports, clock tree, logic, pins, pin order, outline and TopMetal1 unchanged against the fixed base; 41 moved
   * - nets rerouted
     - none
     - 26 (the fix's own nets, goal at most 26)
     - 1,357 (record ``signoff_1_3_eco_mended``, same layout)
   * - ``clk`` insertion and skew, slow (own check)
     - 2.087 to 2.235 ns, 0.148 ns
     - 2.087 to 2.235 ns, 0.148 ns
     - 2.084 to 2.240 ns, 0.157 ns
   * - ``ring_clk`` insertion, macro lead, slow (own check)
     - 0.980 to 1.012 ns, 0.279 to 0.527 ns
     - 0.980 to 1.012 ns, 0.279 to 0.527 ns
     - 0.981 to 1.012 ns, 0.266 to 0.527 ns

A release counts only the twelve runs of ``design.json``.
By them each revision catches 27 of 30 mutants (90%) and 16 of 20 in control logic (80%), as release 1.2 did; the
seventh survivor at a release, ``plan_req`` of carrier 3 stuck at 1, fails only ``carrier_open`` case 4, an extra run.
The twelve runs cover 100% of the lines (1,241) and 93.7% of the branches (448 of 478) on the base, 93.8% (452 of 482)
on the patched RTL.
The idle cases and ``flood`` run only in the own checks at a release, where all 27 runs of the patched bench passed on
the patched RTL and on both shipping netlists, and the idle cases failed on the base's RTL and netlist as required.

The kit's extra DRC rules did not run here; they ended with no marker on these same two layouts (record
``drc_extra_1_3``), whose routed DEFs this run rebuilt to the bit.
