Columns against a 4 x 4 array
=============================

The plan puts the sixteen payload strips in two columns of eight in the middle of the core, and asks for a judgement
against a 4 x 4 array of strips in the north half, by the congestion map and the worst paths at placement.
We placed the same 46-beam netlist (one synthesis, 109,220 cells) both ways, each with two placement seeds, with the
rest of the flow unchanged.

The array variant stands the strips in four rows of four under the core's top edge, in R0 with their pins facing the
channel below each row, 55 um apart across.
The link, descriptor and plan macros stand in a row under the array, pins down, with the logic south of them.
Its script was a copy of the macro placement kept outside the repository.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - worst slack (ns)
     - TNS (ns)
     - die over 100% of routing
     - first-route violations
     - HPWL (m)
     - fit loop (ns)
     - crossbar (ns)
   * - ``fp_columns_s1``
     - -0.58
     - -0.59
     - 6%
     - 2831
     - 11.2
     - 0.34
     - 3.53
   * - ``fp_columns_s7``
     - -0.72
     - -91.3
     - 8%
     - 6178
     - 11.7
     - -0.43
     - 3.28
   * - ``fp_array_s1``
     - +0.52
     - 0
     - 2%
     - 1230
     - 9.3
     - 0.56
     - 2.93
   * - ``fp_array_s7``
     - +0.39
     - 0
     - 2%
     - 987
     - 9.3
     - 0.41
     - 3.02

The fit loop column is the worst path from a carrier's ``sel_beam`` into the queue state, and the crossbar column the
worst path from a payload output register into a carrier's cell buffer.

The congestion maps bin the crowded places that a global route of a copy reports, weighted by their violations, over
an 8 x 5 grid of the die with north at the top.

.. code-block:: text

   columns, seed 0 (2831)                        array, seed 0 (1230)
      1   302   272   509   139     4     3     0      0     1     9     1     1    14     8     1
     13   273   102   140    60     8    41     2      5     1   114   228    99   318    31    58
      6     3     7    10   137   103   180     0      0     0    12    50    19   154    17     7
      0    39     7    83    42     6    20     4      3     0    10    34     5     1     0     0
      1   145    61    37    15    20    34     2      1     0     7    12     5     2     0     2

Judgement
---------

The array did better on every measure and with both seeds.
It saves about a fifth of the wire, and its congestion sits in one band under the array, where the column floorplan
crowds the west column's channels and the top of the centre band.
With the columns, every signal between the ingress, the queue state and the carriers crosses a column through its
channels or over it on Metal5, while the array leaves the south half as one open field.

The column floorplan still met timing on the current netlist (``place_b46``, worst slack +0.13 ns), so it is not
blocked.
The array changes the plan's floorplan and its clock structure (the trunk and channel branches), so it needs a review
of the plan before the flow takes it.
Until then the flow keeps the columns.

Not checked
-----------

Neither variant was routed, and both had ideal clocks.
Two seeds each is a small sample, although the gap between the two floorplans is larger than the spread of either.
