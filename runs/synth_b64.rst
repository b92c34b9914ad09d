First full synthesis
====================

The first synthesis of the whole RTL ran at ``NUM_BEAMS`` = 64, with the functional constraints, at the slow corner.
It gave 118,176 cells, 20,963 of them registers, and 4,654,926 um2 of area with the 21 macros (2,731,417 um2).
The standard cells alone take 1,923,509 um2, about 16.3 um2 a cell on average.
Synthesis estimated 0.02 ns of setup slack, with the latest path from a carrier's beam select into a beam's
occupancy counter in the queue state.

.. code-block:: text

   Note: [FLOW-040] 118176 cells, 20963 of them registers, area 4654926.3; the clock of 7.84 ns is met
   with 0.02 ns to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

Sizing
------

The target is about 105,000 cells, so we synthesized the same RTL with other values of ``NUM_BEAMS`` in a copy of the
package outside the repository, to find the value to set once.

.. list-table::
   :header-rows: 1

   * - ``NUM_BEAMS``
     - cells
     - registers
     - area (um2)
   * - 64
     - 118,176
     - 20,963
     - 4,654,926
   * - 56
     - 112,794
     - 20,299
     - 4,577,358
   * - 48
     - 106,492
     - 19,507
     - 4,485,857
   * - 47
     - 105,758
     - 19,408
     - 4,473,701
   * - 46
     - 104,810
     - 19,309
     - 4,463,457

Each beam costs about 790 cells.
At 46 beams the count comes nearest 105,000 (190 under), and at 47 it is 758 over.

The plan estimated 6.1 mm2 of placed area for 105,000 cells, while synthesis gives 4.46 mm2 at 46 beams.
The core at 62% then comes to about 3390 x 2120 um instead of 3970 x 2480 um, so the side bands shrink from about
800 um to about 610 um.
The payload columns still fit in height, since eight strips with their channels need 1966 um.

Not checked
-----------

These are synthesis estimates with ideal clocks.
The four trial values were synthesized from a modified package that is not in the repository.
