The kit's extra DRC rules on the 1.3 layouts
============================================

``make drc-extra THREADS=8`` ran on the two revisions that ship, the fixed base (DEF SHA-256 ``377bd6e2...``) and the
extended-temperature revision after its start was mended (``e365e9eb...``), both built from commit ``29ae4af`` in the
same session and kept under the build folder.
It started at 18:41 with nothing else heavy on the machine (15 cores, 47 GB, no swap), both revisions side by side
with two jobs each, as ``signoff/frydek_bhs_drc.toml`` runs them (``[decks] extra_rules = true``).
A sampler logged the machine's used memory and its largest process every 30 s.

Both runs ended with the sign-off command's ``drc`` check passing: the GDS held to the database, and 862 KLayout
rules, the main and the extra ones, with no marker.

.. code-block:: text

   signoff 1.6d: frydek_bhs_drc-eco (block, ihp-sg13g2)
   PASS  drc          3 of 3 items passed, 12969 s
   signoff 1.6d: frydek_bhs_drc-metal (block, ihp-sg13g2)
   PASS  drc          3 of 3 items passed, 13417 s

   deck: ran 862 KLayout rules                       (both revisions)
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database
   Number of DRC errors for maximum rule set: 0      (both extra-rule jobs)

.. list-table::
   :header-rows: 1

   * - figure
     - fixed base
     - extended-temperature revision
   * - whole ``drc`` check
     - 3 h 44 min (13,417 s)
     - 3 h 36 min (12,969 s)
   * - extra-rule job, flat, one core
     - 3 h 37 min (13,002 s), 13.2 GB at its end
     - 3 h 29 min (12,555 s), 13.3 GB at its end
   * - markers by rule
     - none
     - none

The main rules ran in tiles (front end, back end and wells) and were done by 19:15.
The extra rules ran as the kit's ``sg13g2_maximal.drc``, one flat job on one core per revision, from 18:47 to 22:17
(ECO revision) and 22:24 (fixed base).

The machine's used memory peaked at 37.2 GB at 19:01, while both revisions' main rules and both extra-rule jobs ran
at once. From 19:15 the two extra-rule jobs ran alone with their two sign-off processes of 3.9 GB each; the largest
process reached 15.5 GB and the machine 36.8 GB.
Beside them ran only light work: a mutant and coverage run with two jobs for 34 minutes, and short simulations and testbench builds.
A guard was set to stop the ECO revision's job if less than 3 GB stayed free, so that the fixed base's could end; it
never acted.

So the two shipping layouts are clean under the kit's whole deck, and both revisions fit together on this machine.
Density was not checked, as in every DRC run of the block; the integration note says what the chip must do about
fill.
The base's layout is release 1.2's, whose extra-rule run did not finish (record ``release_1_2``), and it was not run
again here because it does not ship in 1.3.
