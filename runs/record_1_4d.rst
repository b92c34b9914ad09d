Record run of the third layout of release 1.4
=============================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran in a clean clone of commit ``39ff273`` (flow inputs as at
``91e6833``), 6,738 s, make exit 0.
The clone's flow had rebuilt both revisions from the committed files first, and their routed DEFs equal those of the
working build and of a second clean clone at ``ce981b2`` (base ``38fb733f...``, ECO revision ``62c5c97a...``).
``runs/signoff.csv`` takes this run's figures.

::

   SIGNOFF PASS frydek_bhs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS frydek_bhs_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO revision
   * - setup slack, slow corner, both modes
     - +0.675 ns
     - +0.675 ns
   * - hold slack, fast corner
     - +0.117 ns at 40 ps
     - +0.097 ns at 60 ps
   * - power on the workload run
     - 52.55 mW
     - 52.56 mW
   * - ECO changes (``frozen`` 7 of 7)
     -
     - 31 cells added, 72 resized, 34 moved, 227 nets routed again
   * - mutants, all / control
     - 28 of 30 / 17 of 20 (93.3% / 85.0%)
     - 28 of 30 / 17 of 20
   * - coverage, lines / branches
     - 99.6% / 94.4%
     -
   * - ``clk`` insertion, skew slow / fast (own check, sign-off's SPEF)
     - 1.967 to 2.120 ns, 0.152 / 0.148 ns
     - 1.967 to 2.120 ns, 0.152 / 0.148 ns
   * - ``ring_clk`` insertion, slow corner
     - 1.160 to 1.212 ns
     - 1.160 to 1.212 ns

Every own check passed on both revisions, with all 46 bench runs in the four-state simulator on the RTL and both
netlists, and every self-test failed its bad input.

The mutant survivors are 2 (refill order of beam 28) and 10 (an inverted gate clock), as in earlier releases, 94
(``direct_load`` of beam 33, the change that earlier numbering called 92), 107 (carrier 3's ``free_valid`` without
reset, called 106 in record ``record_1_4b``) and a new one, 95: the ``W_START`` case match of carrier 0's walker
inverted in the logic of ``first_open``.
Mutant 95 has neither a test that catches it nor an argument yet.

Not run: the release run with the release bars, and the kit's extra DRC rules on these layouts.
