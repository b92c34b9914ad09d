Release 1.2
===========

``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran in a clean clone of commit ``947f3fc``, which is tagged
``v1.2``, from 03:27.
It rebuilt both revisions to GDS from the RTL, ran the sign-off command with the release bars on
``signoff/frydek_bhs.toml`` and ``signoff/frydek_bhs_eco.toml``, wrote the hand-off views with sign-off's SPEF, and
then ran the own checks with their runs on bad inputs.
Commit ``947f3fc`` differs from ``4a66d48``, where the record was written (record ``signoff_1_2``), only in documents,
run records, the layout picture's script and the record's ``runs/signoff.csv``, and both routed DEFs equal the
record's to the bit (SHA-256 ``9c0766ee...`` for the base and ``ad63be05...`` for the ECO revision).
The extra DRC rules (``make drc-extra``) ran on the layouts of the record run at the same time, and the machine had a
swap file of 24 GB for the two, which took up to 11 GB of it, so the release's checks ran slower than the record's.

.. list-table::
   :header-rows: 1

   * - step
     - end
     - result
   * - build of both revisions
     - 03:34
     - the record's layouts
   * - sign-off, base
     - 04:08
     - SIGNOFF PASS, 30 checks, release, record compared 18 of 18
   * - sign-off, ECO revision
     - 04:42
     - SIGNOFF PASS, 31 checks, release, record compared 18 of 18
   * - hand-off views and own checks with their self-tests
     - 04:44
     - SPEF from sign-off for both revisions; every own check passes on both revisions, every self-test fails its bad input, make exit 0

The last lines of each sign-off:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1772 s
   PASS  lvs          12 of 12 items passed, 1825 s
   PASS  mutants      2 of 2 items passed, 2082 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=1.0953e+05 ... cell_area_um2=2.4903e+06 wire_length_um=1.138e+07 power_mw=52.229
     period_ns=7.843 setup_slack_ns=0.49858 hold_slack_ns=0.096033 ...
   SIGNOFF PASS frydek_bhs: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 817 s
   PASS  lvs          12 of 12 items passed, 1864 s
   PASS  drc          3 of 3 items passed, 1894 s
   PASS  mutants      2 of 2 items passed, 1981 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=1.4213e+05 ... cell_area_um2=2.4924e+06 wire_length_um=1.1387e+07 power_mw=52.252
     period_ns=7.843 setup_slack_ns=0.49927 hold_slack_ns=0.070139 ...
   SIGNOFF PASS frydek_bhs_eco: 31 passed; not applicable: rebuilt, levels, faults

The figures are those of the record run: base setup +0.499 ns and hold +0.096 ns, ECO revision setup +0.499 ns and
hold +0.070 ns at 60 ps, 52.23 and 52.25 mW, and the own checks read the same clock figures, ``ring_clk`` at 0.980 to
1.012 ns and ``clk`` at 2.087 to 2.235 ns at the slow corner.
The whole run took 77 minutes, against 64 for the record.

A release counts only the runs of ``design.json``, and by them the base catches 27 of 30 mutants (90%) and 16 of 20
in control logic (80%), and covers 100% of the lines and 93.7% of the branches (448 of 478), as in release 1.1.

The kit's extra DRC rules
-------------------------

``make drc-extra`` ran on the layouts of the record run, whose routed DEFs the release run rebuilt to the bit, from
01:46, each revision with two jobs.
Each run first held the GDS to the database (0 shapes missing, 0 cells differing) and ran the main rules in tiles,
which found no marker in either revision, as in the sign-off runs.
The extra rules then ran as one flat KLayout job on one core per revision, about 10 GB each.
When this record was written they had run for 3 hours on both revisions and had not finished, so no result of the
extra rules stands yet, and ``signoff/pending`` lists them.
An earlier try on the layouts of release 1.1, with four jobs for each revision, split the extra rules into six jobs
of up to 7 GB, and with both revisions at once the machine ran out of memory, which ended that try after 48 minutes.

Targets as the README gave them at release
------------------------------------------

Figures of 1.1 come from its release run (record ``release_1_1``) and those of 1.2 from the record run at ``4a66d48`` (record ``signoff_1_2``), which the release run of the same layouts repeated (record ``release_1_2``), with the own checks reading sign-off's SPEF, unless the row names another.

.. list-table::
   :header-rows: 1
   :widths: 26 18 14 14 14 14

   * - target
     - limit (target)
     - base 1.1
     - base 1.2
     - ECO 1.1
     - ECO 1.2
   * - sign-off with the lock, release run
     - SIGNOFF PASS
     - PASS, 30 checks
     - PASS, 30 checks
     - PASS, 31 checks
     - PASS, 31 checks
   * - own checks and their self-tests; ``make signoff`` exit code
     - every one passes; 0
     - target check failed; 2
     - all pass; 0
     - target check failed
     - all pass
   * - setup slack, slow corner with OCV, both modes
     - 0 or more (+0.366 ns base)
     - +0.602 ns
     - +0.499 ns
     - +0.601 ns
     - +0.499 ns
   * - hold slack, fast corner, both modes
     - 0 or more at 40 ps (base, +0.060 ns) and 60 ps (ECO)
     - +0.114 ns
     - +0.096 ns
     - +0.071 ns
     - +0.070 ns
   * - power on the workload run (sign-off's ``power_mw``)
     - (85.0 mW)
     - 52.01 mW
     - 52.23 mW
     - 52.03 mW
     - 52.25 mW
   * - max transition, capacitance, fanout (``electrical``)
     - 1.0 ns (base), 0.7 ns (ECO)
     - met
     - met
     - met
     - met, worst 0.685 ns
   * - ``clk`` insertion delay, spread slow / fast (own)
     - 2.26 ns, 0.16 ns
     - 2.191 ns, 0.143 / 0.136 ns
     - 2.235 ns, 0.148 / 0.143 ns
     - 2.193 ns, 0.141 / 0.141 ns
     - 2.232 ns, 0.148 / 0.142 ns
   * - ``ring_clk`` insertion delay, spread slow / fast (own)
     - 1.22 ns, 0.16 ns
     - 1.264 ns, over
     - 1.012 ns, 0.031 / 0.030 ns
     - 1.263 ns, over
     - 1.012 ns, 0.031 / 0.031 ns
   * - ``clk`` trim buffers after routing
     - (150 at most)
     - 2,108
     - 1,104
     - same tree
     - same tree
   * - macro clock lead on its output registers, slow (own)
     - 0 to 0.75 ns
     - 0.145 to 0.572 ns
     - 0.279 to 0.527 ns
     - 0.148 to 0.572 ns
     - 0.265 to 0.523 ns
   * - hold buffers, share of the cell area
     - (under 1.5%); ECO under 2%
     - 0.61% (1,322)
     - 0.56% (1,257), 0.61% with 73 other delay cells
     - 0.002% added (6)
     - 0.014% added (48)
   * - hold at the ECO's 60 ps, slow / fast (own)
     - 0 or more
     - +0.229 / +0.092 ns
     - +0.278 / +0.077 ns
     - +0.232 / +0.067 ns
     - +0.280 / +0.070 ns
   * - spare cells: clusters, cells, area, reach
     - about 1% of the standard-cell area, every cell within 300 um, start at most 62%
     - none
     - 95, 1,520, 26,028 um2 (1.05%), worst 289.9 um, start 61.1%
     - none
     - the base's, unmoved
   * - port budgets, IR drop (3%), DRC main rules, LVS, antennas, router markers
     - met, clean
     - met, 0.077%, clean
     - met, 0.099%, clean
     - met, 0.078%, clean
     - met, 0.101%, clean
   * - DRC extra rules (``make drc-extra``)
     - clean, or each marker listed
     - not run
     - not finished after 3 h
     - not run
     - not finished after 3 h
   * - testbench runs on the RTL and the netlist; words per cycle, frames lost
     - all; 1.0, 1.0, 0
     - 12 and 6 extra; 1.0, 1.0, 0
     - 12 and 6 extra; 1.0, 1.0, 0
     - same RTL
     - same RTL
   * - mutants caught, all / control; lines, branches
     - 85% / 70%; 90%, 90%
     - 28 / 16; 100%, 93.9%
     - 28 / 16; 100%, 93.9%
     - same RTL
     - same RTL
   * - synthesized cells, registers, clock gates, registers behind gates
     - about 105,000 cells
     - 109,530, 19,598, 395, 17,351
     - the same netlist
     - same netlist
     - same netlist
   * - ECO: instances moved, netlist equal to the frozen netlist
     - 3% of the base, proved
     -
     -
     - 49 (0.03%), proved
     - 41 (0.03%), proved
   * - scan: 16 chains, full scan, gates on ``scan_en``; control outputs known after reset
     - met
     - met
     - met
     - met
     - met

The hold share counts the ``hold*`` cells over sign-off's cell area, as record ``signoff_9556d19`` does, and the spare cells' share is of the routed standard-cell area.
The mutants of 1.1 are those of its record run.

Power by class as the README gave it at release
-----------------------------------------------

Sign-off's instance power on the workload run, summed by class with ``make power-report`` on the builds of the record runs (records ``signoff_9c12edf`` and ``signoff_1_2``).

.. list-table::
   :header-rows: 1

   * - class
     - cells 1.1
     - mW 1.1
     - cells 1.2
     - mW 1.2
   * - registers
     - 19,598
     - 13.45
     - 19,598
     - 13.47
   * - ``clk`` and ``ring_clk`` tree buffers, with the late-tail buffers in 1.2
     - 3,826
     - 17.05
     - 3,740
     - 18.07
   * - macro clock buffers
     - 21
     - 0.44
     - 21
     - 0.50
   * - ``clk`` trim buffers
     - 2,108
     - 3.69
     - 1,104
     - 2.83
   * - SRAM macros
     - 21
     - 12.13
     - 21
     - 12.13
   * - hold buffers of the repairs
     - 1,322
     - 0.09
     - 1,257
     - 0.09
   * - clock gates
     - 395
     - 0.82
     - 395
     - 0.82
   * - other logic
     - 112,668
     - 4.34
     - 114,499
     - 4.32
   * - spare cells
     -
     -
     - 1,520
     - 0.0003 (leakage)
   * - total
     -
     - 52.01
     -
     - 52.23
