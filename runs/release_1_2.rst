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
