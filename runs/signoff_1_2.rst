Sign-off record of release 1.2
==============================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran in a clean clone of commit ``4a66d48`` from 00:41 to 01:45.
It rebuilt both revisions to GDS from the RTL, with the spare cells, the ring clock boxes and the late-tail step, ran
the sign-off command on ``signoff/frydek_bhs.toml`` and ``signoff/frydek_bhs_eco.toml``, wrote the hand-off views,
and then ran the own checks with their runs on bad inputs.
make ended with exit 0.
The routed DEFs equal those of the working build from which the extra DRC rules and the pictures were taken (SHA-256
``9c0766ee...`` for the base and ``ad63be05...`` for the ECO revision).

.. list-table::
   :header-rows: 1

   * - step
     - end
     - result
   * - build of both revisions
     - 00:46
     - 95 spare clusters, ring boxes, four late-tail buffers, 1,104 trim buffers; the ECO added 48 hold buffers
   * - sign-off, base
     - 01:15
     - SIGNOFF PASS, 29 checks
   * - sign-off, ECO revision
     - 01:43
     - SIGNOFF PASS, 30 checks
   * - hand-off views of both revisions
     - 01:43
     - each corner's SPEF taken from sign-off's extraction of the same DEF
   * - own checks and their self-tests
     - 01:45
     - every one passes, and every self-test fails its bad input

The last lines of each sign-off:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1374 s
   PASS  drc          3 of 3 items passed, 1387 s
   PASS  mutants      2 of 2 items passed, 1693 s
   figures: ... synth_cells=1.0953e+05 ... cell_area_um2=2.4903e+06 wire_length_um=1.138e+07 power_mw=52.229
     period_ns=7.843 setup_slack_ns=0.49858 hold_slack_ns=0.096033 ...
   SIGNOFF PASS frydek_bhs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  frozen       7 of 7 items passed, 601 s
   PASS  lvs          12 of 12 items passed, 1512 s
   PASS  drc          3 of 3 items passed, 1556 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... synth_cells=1.4213e+05 ... cell_area_um2=2.4924e+06 wire_length_um=1.1387e+07 power_mw=52.252
     period_ns=7.843 setup_slack_ns=0.49927 hold_slack_ns=0.070139 ...
   SIGNOFF PASS frydek_bhs_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ``record`` check wrote ``runs/signoff.csv`` in this run and so had nothing to compare.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO revision
   * - worst setup slack, slow corner with OCV
     - +0.499 ns, the fit loop (walker's beam select to a beam's count)
     - +0.499 ns
   * - worst hold slack, fast corner
     - +0.096 ns at 40 ps, ``scan_in[15]`` to a ring output register's scan input
     - +0.070 ns at 60 ps
   * - worst transition
     - 0.548 ns, a payload macro's data input
     - 0.685 ns against 0.7 ns
   * - power on the workload run
     - 52.23 mW
     - 52.25 mW
   * - static drop, VDD / VSS
     - 0.085% / 0.099%
     - 0.085% / 0.101%
   * - mutants, all / control; lines, branches
     - 28 of 30 / 16 of 20; 100%, 93.9%
     - the same
   * - frozen base
     -
     - no change to ports, clock trees, logic, pins, pin order, outline or TopMetal1; 179 cells added, 135 resized,
       41 moved (goal 4,200), 1,247 nets routed again

The ``rtl`` check proved all but 6 of 64,210 compare points, which rest on 20,000 random cycles, and ``equiv``
proved the routed netlist with the spare cells equal to the synthesized one; the spare flops, held in reset with
their clock tied low, did not need an entry.

Own checks
----------

The target check read sign-off's SPEF of each revision.

.. list-table::
   :header-rows: 1

   * - target
     - base, slow / fast
     - ECO revision, slow / fast
   * - ``clk`` insertion delay (2.26 ns)
     - 2.087 to 2.235 ns / 0.897 to 1.040 ns
     - 2.084 to 2.232 ns / 0.894 to 1.036 ns
   * - ``clk`` skew (0.16 ns)
     - 0.148 / 0.143 ns
     - 0.148 / 0.142 ns
   * - ``ring_clk`` insertion delay (1.22 ns)
     - 0.980 to 1.012 ns / 0.417 to 0.447 ns
     - 0.981 to 1.012 ns / 0.417 to 0.448 ns
   * - ``ring_clk`` skew (0.16 ns)
     - 0.031 / 0.030 ns
     - 0.031 / 0.031 ns
   * - macro clock lead (0 to 0.75 ns)
     - 0.279 to 0.527 ns / 0.100 to 0.239 ns
     - 0.265 to 0.523 ns / 0.092 to 0.238 ns
   * - hold at 60 ps, both modes
     - +0.278 / +0.077 ns
     - +0.280 / +0.070 ns

The floorplan check passed on the placed design and on both routed revisions, with the 1,520 spares where the
placement's list puts them, each input tied in its own cluster and every standard cell within 289.9 um of a cluster.
The scan shift through all 16 chains and the check of control outputs after reset passed on both routed netlists,
the ECO revision was proved equal to the routed base, and its macro, grid and hold-buffer check passed.

The power by class of this build (``make power-report``) gives the registers 13.47 mW, the tree buffers 18.07 mW with
the four late-tail buffers, the trim buffers 2.83 mW and the spare cells 0.34 uW of leakage.

Not checked here
----------------

The kit's extra DRC rules, which the sign-off runs leave out on a die of this size, ran separately with
``make drc-extra`` on these layouts (record ``release_1_2`` gives the result).
Density was not checked.
