Record run of release 1.3 from a clean clone
============================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran in a fresh clone of commit ``7899008``, with ``build/`` a link to
an empty folder, from 23:53 to 01:46 (113 minutes).
It rebuilt the three revisions from the committed files, signed each off with ``--record``, wrote the hand-off views
with sign-off's SPEF and ran every own check and its self-test.
make ended with exit 0.

The routed DEFs equal those of the working build to the bit: the base ``9c0766ee...`` (release 1.2's, record
``release_1_2``), the fixed base ``377bd6e2...`` and the extended-temperature revision ``e365e9eb...``.

.. list-table::
   :header-rows: 1

   * - step
     - end
     - result
   * - build of the three revisions to GDS
     - 00:01
     - routed DEFs as above
   * - sign-off, base
     - 00:30
     - SIGNOFF PASS, 28 checks
   * - sign-off, fixed base
     - 01:02
     - SIGNOFF PASS, 29 checks, ``frozen`` 9 of 9, ``nets_rerouted`` 26 of 26 allowed
   * - sign-off, extended-temperature revision
     - 01:34
     - SIGNOFF PASS, 29 checks, ``frozen`` 7 of 7, 41 cells moved
   * - hand-off views, own checks and self-tests
     - 01:46
     - every own check passes on each revision, every self-test fails its bad input

.. code-block:: text

   SIGNOFF PASS frydek_bhs: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS frydek_bhs_metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS frydek_bhs_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The ``lock`` check was not applicable in this run, because the clone stood in a folder without the locked limits
beside it.
``signoff run CONFIG --only lock`` in a second clone of ``7899008`` beside them passed for all three configurations
(2, 1 and 1 items), and the release run compares the lock in the same run.
``record`` is not applicable in a ``--record`` run, which writes ``runs/signoff.csv`` instead of comparing it.
That file changed only in the ECO revision's row, which until now held the figures of the run before the ECO's start
was mended (record ``signoff_1_3``).

Slack by mode and corner
------------------------

Each figure is the worst register check (``setup`` or ``hold`` in sign-off's ``slack`` check), with the revision's own
hold uncertainty (40 ps for the two bases, 60 ps for the ECO revision).
Port and reset checks are listed after it.

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - base
     - fixed base
     - extended-temperature revision
   * - setup, ``func``, slow / typical / fast
     - +0.499 / +2.166 / +2.863
     - +0.499 / +2.166 / +2.863
     - +0.497 / +2.170 / +2.863
   * - setup, ``shift``, slow / typical / fast
     - +6.996 / +8.993 / +10.098
     - +6.996 / +8.993 / +10.098
     - +6.996 / +8.993 / +10.098
   * - hold, ``func``, slow / typical / fast
     - +0.297 / +0.177 / +0.096
     - +0.297 / +0.177 / +0.096
     - +0.284 / +0.175 / +0.047
   * - hold, ``shift``, slow / typical / fast
     - +0.298 / +0.177 / +0.096
     - +0.298 / +0.177 / +0.096
     - +0.284 / +0.175 / +0.047
   * - output setup, ``func``, slow / fast
     - +1.313 / +2.817
     - +1.313 / +2.817
     - +1.305 / +2.816
   * - output hold, ``func``, slow / fast
     - +0.429 / +0.160
     - +0.429 / +0.160
     - +0.460 / +0.158
   * - recovery, ``shift``, slow
     - +6.598
     - +6.598
     - +6.612

The fixed base's register slack equals the base's at every corner: the five spares sit on paths with more slack than
the worst, as the fix's record gave (record ``metal_fix``).
The ECO revision's column in the integration note had taken the worst of the register, output and recovery checks
(fast ``func`` +2.816, ``shift`` +6.612 / +8.756 / +9.953); it now gives the register checks as the other columns do.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - fixed base
     - extended-temperature revision
   * - power on the workload run
     - 52.229 mW
     - 52.222 mW
     - 52.246 mW
   * - cell area
     - 2.4903e+06 um2
     - 2.4903e+06 um2
     - 2.4924e+06 um2
   * - mutants, all / control
     - 28 of 30 / 16 of 20
     - 28 of 30 / 16 of 20
     - 28 of 30 / 16 of 20
   * - survivors
     - 2, 10, 93, 94, 105, 110
     - the same
     - the same
   * - coverage by the design file's runs, lines / branches
     - 100% / 93.7%
     - 100% / 93.8%
     - 100% / 93.8%
   * - ``clk`` insertion and skew, slow (own check)
     - 2.087 to 2.235 ns, 0.148 ns
     - 2.087 to 2.235 ns, 0.148 ns
     - 2.084 to 2.240 ns, 0.157 ns
   * - ``ring_clk`` insertion, macro lead, slow (own check)
     - 0.980 to 1.012 ns, 0.279 to 0.527 ns
     - 0.980 to 1.012 ns, 0.279 to 0.527 ns
     - 0.981 to 1.012 ns, 0.266 to 0.527 ns

The own checks read sign-off's SPEF for each revision in this run, so the fixed base's clock figures now come from
sign-off's extraction and no longer from our own.
Among them, the patched bench's 27 runs pass on the patched RTL, on the fixed base's netlist and on the ECO
revision's netlist, the idle cases 1, 2 and 4 to 8 fail on the base RTL and case 3 passes there, and idle cases 1
and 6 fail on the base's netlist.
The equivalence tool gave EQUIVALENT for the base's routed netlist with the idle nets probed against the RTL with the
same probes (feasibility), for the fixed netlist against the patched synthesis, for the patched synthesis against the
patched RTL, and for the ECO revision's netlist against the fixed base's.

Not run here: the kit's extra DRC rules, which ended clean on these same two layouts (record ``drc_extra_1_3``), and CI.
