First full placement
====================

The first placement of the whole design ran at ``NUM_BEAMS`` = 64 on the column floorplan, with scan flops and the
scan enable's buffer tree, at the slow corner with OCV and setup uncertainty and ideal clocks.
The core came to 3466.56 x 2165.94 um at 62% of the synthesized 4,655,974 um2.

.. code-block:: text

   wns max -3.95
   tns max -3206.63
   Design area 5259963 um^2 70% utilization.
   [WARNING GRT-9042] The design will not route. ... 18% of the die asks for over 100%

Timing-driven global placement added 15% of cell area in buffers and sizing, repair another 3,730 buffers, and the
placed design held 157,161 instances.
576 registers missed setup.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst slack (ns)
     - registers
   * - ``u_queue_state`` per-beam state
     - ``u_queue_state`` refill request (``rf_row_q``, ``rf_beam_q``, ``after_grant_q``)
     - -3.95
     - 5
   * - ``u_queue_state`` per-beam state
     - ``u_queue_state`` per-beam state
     - -3.65
     - 365
   * - carrier walker (``sel_beam``)
     - ``u_queue_state`` head cache of a beam
     - -2.34
     - 139
   * - carrier walker
     - carrier
     - -1.61
     - 43
   * - ``u_config``
     - ``u_config``
     - -1.60
     - 1
   * - ``u_ingress``
     - ``u_ingress``
     - -1.14
     - 8
   * - payload macro ``A_DOUT``
     - its own output register ``dout_q``
     - -1.07
     - 16

Cause
-----

The worst path runs from a beam's frame count to the refill request through 22 gates (4.0 ns of logic) and 31
buffers (4.4 ns) over 4186 um of wire, between registers 1964 um apart.
The per-beam registers of the queue state spread over the centre band and into both columns' channels, and the
carriers' cell buffers spread over the whole width, each bit near the bank that fills it.
The output registers of one payload strip were pulled about 1000 um towards the carriers, away from the macro's pins.

Next
----

* Place each macro's output registers under its pins before global placement.
* Hold each unit in the band that the plan gives it, with cells named by their unit.
* The refill request's 4.0 ns of logic is for the queue state's owner to shorten.
