ECO revision on the gated base
==============================

``make eco`` ran the ECO stage on the routed base of commit ``9c12edf`` inside ``make signoff`` from a clean clone
(record ``signoff_9c12edf``).
The stage is the one of release 1.0; it found its nets and cells by query on the new base.

Rounds
------

.. code-block:: text

   eco round 0 slow: pins over 0.70 ns 751 (worst 0.95 ns), over 0.65 ns 1310, setup 0.576 ns, hold 0.241 ns
   eco round 1: 473 nets over the target, 141 drivers sized, 327 wires buffered, 945 nets routed again
   eco round 1 slow: pins over 0.70 ns 0 (worst 0.00 ns), over 0.65 ns 12, setup 0.581 ns, hold 0.244 ns
   eco round 2: 6 nets over the target, 4 drivers sized, 2 wires buffered, 12 nets routed again
   eco round 2 slow: pins over 0.70 ns 0 (worst 0.00 ns), over 0.65 ns 0, setup 0.581 ns, hold 0.244 ns
   eco before hold repair fast: pins over 0.70 ns 0 (worst 0.00 ns), over 0.65 ns 0, setup 2.740 ns, hold 0.045 ns
   eco hold repair: 6 cells added, 3 resized, 16 nets routed again
   eco after hold repair fast: pins over 0.70 ns 0 (worst 0.00 ns), over 0.65 ns 0, setup 2.740 ns, hold 0.077 ns

The base had 751 pins over 0.7 ns at the slow corner, against 414 on the base of release 1.0, and two rounds cleared
them by the stage's own extraction.

Changes
-------

From ``build/eco/changes.txt`` and ``changes.tsv``:

.. list-table::
   :header-rows: 1

   * - kind
     - count
     - cells
   * - wire buffers added
     - 329
     - 325 ``buf_2``, 4 ``buf_8``
   * - hold buffers added
     - 6
     - ``buf_1``, 43.5 um2, 0.002% of the standard-cell area
   * - drivers resized
     - 144
     - 41 ``buf_1`` to ``buf_2``, 39 ``inv_1`` to ``inv_2``, 29 ``inv_2`` to ``inv_4``, 18 ``buf_2`` to ``buf_4``, and 17 more
   * - moved
     - 49
     - 0.03% of the base's 140,007 instances (against 3%)
   * - base cells removed
     - 0
     -

The slow corner after the hold step
-----------------------------------

Sign-off failed the revision's ``electrical`` check on four pins of two scan inputs' wires, worst 0.876 ns against
0.7 ns, where the transition rounds had left none over 0.65 ns.
The hold step, which times only the fast corner, had sized the port buffer of ``scan_in[9]`` down from ``buf_2`` to
``buf_1`` and moved the one of ``scan_in[5]``, whose wire was routed again longer.
The hold repair now sizes no driver down, and a recheck step runs the transition rounds once more at the slow corner
on the hold step's result.
Run by hand on the same base in a scratch copy, the new steps gave:

.. code-block:: text

   eco hold repair: 6 cells added, 3 resized, 16 nets routed again
   eco round 0 slow: pins over 0.70 ns 4 (worst 0.88 ns), over 0.65 ns 6, setup 0.581 ns, hold 0.244 ns
   eco round 1: 3 nets over the target, 3 drivers sized, 0 wires buffered, 6 nets routed again
   eco round 1 slow: pins over 0.70 ns 0 (worst 0.00 ns), over 0.65 ns 0, setup 0.581 ns, hold 0.244 ns

The hold step still resized three cells, which we did not trace, and after the recheck both port buffers are
``buf_2``.
The stage's report on that layout read hold at 60 ps of +0.065 ns at the fast corner.
The release run signs the mended revision off (record ``release_1_1``).
