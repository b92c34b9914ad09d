Sign-off of release 1.1 at one commit
=====================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` built commit ``9c12edf`` from a clean clone: the gated RTL of
records ``rtl_gating`` and ``scan_order`` to GDS with the trees of ``buf_16`` (record ``clock_layers``), the ECO
revision from the base's routed database, both revisions' hand-off views, the sign-off command on
``signoff/frydek_bhs.toml`` and ``signoff/frydek_bhs_eco.toml``, and the own checks with their runs on bad inputs.
The build took 8 minutes, the base's sign-off 29 and the ECO revision's 30.
A CI run shared the machine during the first 30 minutes.
The routed DEF is the one of the trial run ``tree_buf16`` to the bit (SHA-256 ``b41387c5...``).

An earlier call at ``6221985`` was stopped after the base's sign-off had failed ``equiv`` and the final netlist's
``gatesim``, because the scan order had moved a register's own loads onto another register (record ``scan_order``).

Base
----

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 22 s
           note: the design has 102191 of the 210000 cells planned
   PASS  bench        16 of 16 items passed, 66 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  crossings    7 of 7 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  macros       15 of 15 items passed, 388 s
   PASS  coverage     3 of 3 items passed, 408 s
   PASS  electrical   19 of 19 items passed, 422 s
   PASS  slack        39 of 39 items passed, 463 s
   PASS  clocks       16 of 16 items passed, 751 s
   PASS  gatesim      24 of 24 items passed, 767 s
   PASS  power        4 of 4 items passed, 797 s
   PASS  rtl          7 of 7 items passed, 1112 s
   PASS  routing      6 of 6 items passed, 1123 s
   PASS  ir           2 of 2 items passed, 1332 s
   PASS  lvs          12 of 12 items passed, 1346 s
   PASS  drc          3 of 3 items passed, 1374 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1685 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=1.0953e+05 ... cell_area_um2=2.4836e+06 wire_length_um=1.126e+07 power_mw=52.012
     period_ns=7.843 setup_slack_ns=0.60228 hold_slack_ns=0.11376 ...
   SIGNOFF PASS frydek_bhs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lines of antenna, grid, placement, parasitics, corners, constrained, exceptions and sdc, all PASS, are left
out above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``9556d19``)
     - release 1.1 (``9c12edf``)
   * - setup slack, slow corner with OCV, ``func`` (ns)
     - +0.300
     - +0.602
   * - hold slack, fast corner, 40 ps (ns)
     - +0.053
     - +0.114
   * - power on the workload run (mW)
     - 106.13
     - 52.01
   * - synthesized cells, registers, clock gates
     - 113,516, 21,209, 248
     - 109,530, 19,598, 395
   * - registers behind a clock gate
     - 12,501
     - 17,351
   * - hold buffers of the repairs, share of the cell area
     - 4,938, 2.57%
     - 1,322, 0.61%
   * - trim buffers after routing
     - 2,411
     - 2,108
   * - static IR drop, VDD / VSS
     - 0.11% / 0.14%
     - 0.077% / 0.070%
   * - mutants caught, all / control; by ``design.json`` alone
     - 29 / 16; 28 / 16
     - 28 / 16; 27 / 16
   * - lines, branches covered
     - 100%, 94.1%
     - 100%, 93.9%

The hold share counts the ``hold*`` cells of the routed DEF over sign-off's ``cell_area_um2``, as record
``signoff_9556d19`` does (``make power-report`` on the build of this run, 15,243 um2 of 2,483,600 um2).
The worst setup path runs from carrier 2's walker (``sel_beam[0]``) to a beam's ring head register in the queue
state; the worst hold at the fast corner is a scan hop between two carriers.

Own checks of the base
----------------------

The target check with sign-off's SPEF:

.. code-block:: text

   PASS slow/func   clk insertion delay                limit <= 2.26 ns     measured 2.048 to 2.191 ns over 19089 registers
   PASS slow/func   clk skew                           limit <= 0.16 ns     measured 0.143 ns
   FAIL slow/func   ring_clk insertion delay           limit <= 1.22 ns     measured 1.227 to 1.264 ns over 509 registers
   PASS slow/func   macro clock lead on its registers  limit 0 to 0.75 ns   measured 0.320 to 0.572 ns over 1129 macro outputs
   PASS slow/func   hold slack at 0.060 ns uncertainty limit >= 0 ns        measured 0.229 ns, TNS 0.000 ns
   PASS fast/func   clk skew                           limit <= 0.16 ns     measured 0.136 ns
   PASS fast/func   macro clock lead on its registers  limit 0 to 0.75 ns   measured 0.145 to 0.271 ns over 1129 macro outputs
   PASS fast/func   hold slack at 0.060 ns uncertainty limit >= 0 ns        measured 0.092 ns, TNS 0.000 ns

The ``ring_clk`` insertion delay is over its own limit by 7 to 44 ps, and the target check fails on both revisions
(``signoff/pending``, record ``clock_layers``).
The floorplan check, the scan shift through all 16 chains and the check of control outputs after reset passed on
the base, and every self-test failed its bad input as it should.

ECO revision
------------

The ECO stage ran its two steps on the routed base (rounds in record ``eco_9c12edf``).

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 340 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_bank_array.g_payload[14].u_payload.dout_high_q[7]$_DFF_P_/SCD
             0.8759 ns (at most 0.7), input77536/X 0.8716 ns (at most 0.7)
   PASS  slack        39 of 39 items passed, 349 s
   PASS  frozen       7 of 7 items passed, 867 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL frydek_bhs_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults,
     record

Every other check passed, among them ``equiv``, ``gatesim``, ``rtl``, ``drc``, ``lvs`` and ``ir``.
Setup slack is +0.601 ns at the slow corner and hold slack +0.071 ns at the fast corner with 60 ps of uncertainty;
``cells_moved`` read 49 against its goal of 4,200.
The four pins over 0.7 ns sit on two scan inputs' wires.
The hold step had sized the port buffer of ``scan_in[9]`` down from ``buf_2`` to ``buf_1``, and moved the one of
``scan_in[5]``, whose wire was routed again longer; the hold step times only the fast corner, where both stayed under
the limit.
The ECO stage now sizes no driver down for hold and runs its transition rounds once more at the slow corner after the
hold step (commit ``9d10ac2``).
On this base the new step found the four pins (worst 0.88 ns) and sized three drivers up, and the stage's report then
read hold at 60 ps of +0.065 ns at the fast corner.

The own checks on the ECO layout: the equivalence with the base's routed netlist (proved), the check of macros, grid
and hold buffers (0 failures), the scan shift and the control outputs after reset passed; the target check failed on
the ``ring_clk`` insertion delay, 1.229 to 1.263 ns, as on the base, and read the ``clk`` spread at 0.141 ns at both
corners.
Make ended with exit 2 after 67 minutes.
