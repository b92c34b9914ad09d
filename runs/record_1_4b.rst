Record run of release 1.4's second layout
=========================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran in the working build at commit ``06d1a4c`` from 02:02 to
03:30 (88 minutes), on the layout of record ``rtl_1_4b``.
Both revisions gave SIGNOFF PASS with the lock compared, and ``runs/signoff.csv`` was written from them.
The project's own checks then missed twice, so make exited 2.

Runs before it
--------------

The first record run on this RTL (commit ``9385fd2``) was stopped once the base had reported, because sign-off's
electrical check failed one SRAM data input::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank_array.g_payload[14].u_payload.u_macro/A_DIN[37] 0.6008 ns (at most 0.5952)

The net is a ``buf_2`` driving both halves of payload 14 (``A_DIN[5]`` and ``A_DIN[37]``, 430 um apart along the
macro's edge), 0.116 pF and 432 ohms in sign-off's extraction.
The repair on the extracted design did not act on it with 10% or with 20% of the slew limit in hand.
The design repairs after global routing now give drive 4 to every buffer or inverter of drive 1 or 2 that drives
more than one SRAM pin (236 drivers).

The layout of that run also left the ECO revision with 4 pins over 0.7 ns after five rounds, on one net of an ingress
assembly register (0.76 ns), whose wire buffer found a place only 49 um away.
The design repairs after global routing now aim at 0.65 ns, so the ECO found 48 pins over 0.7 ns instead of 362 and
left none.

.. list-table::
   :header-rows: 1

   * - figure
     - layout of ``9385fd2``
     - layout of ``06d1a4c``
   * - base setup, slow corner (flow report)
     - +0.178 ns
     - +0.404 ns
   * - ECO pins over 0.7 ns after its repair
     - 4 (worst 0.76 ns)
     - 0
   * - ECO hold buffers
     - 129
     - 30
   * - sign-off electrical, base
     - FAIL, 1 pin
     - PASS, 19 of 19

Sign-off
--------

::

   SIGNOFF PASS frydek_bhs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS frydek_bhs_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO revision
   * - setup, func slow / typ / fast
     - +0.484 / +2.018 / +2.705 ns
     - +0.484 / +2.050 / +2.724 ns
   * - setup, shift slow / typ / fast
     - +6.054 / +8.452 / +9.784 ns
     - +6.048 / +8.448 / +9.781 ns
   * - hold, func slow / typ / fast
     - +0.280 / +0.147 / +0.075 ns at 40 ps
     - +0.253 / +0.153 / +0.082 ns at 60 ps
   * - power on the workload run
     - 52.73 mW
     - 52.76 mW
   * - ``frozen``; cells moved, added, resized
     -
     - 7 of 7; 19, 54, 64
   * - synthesized cells, registers
     - 114,048, 21,679
     -
   * - mutants, all / control
     - 93.3% / 80.0% (survivors 2, 10, 93, 94, 106, 112)
     - the same
   * - coverage, lines / branches
     - 99.7% / 94.4%
     - the same

Own checks
----------

Every own check passed on both revisions except two, and every self-test failed its bad input as it should.

* ``bench-rtl``, ``bench-gate`` and ``eco-bench-gate``: every run passes but walk-7, on the RTL and on both
  netlists (listed in ``signoff/pending``, design review W2)::

     check failed: carrier 0: slot 1028 of superframe 2 (guard of beam 6 or 6 with sod), word 0: got kind 2 beam 6 sod 0

* ``eco-check-targets``: the ECO revision's ``clk`` skew is 0.169 ns at both corners against 0.16 ns; the base
  meets its targets::

     PASS slow/func   clk insertion delay   limit <= 2.26 ns   measured 2.038 to 2.186 ns over 21178 registers
     PASS slow/func   clk skew              limit <= 0.16 ns   measured 0.147 ns
     FAIL slow/func   clk skew              limit <= 0.16 ns   measured 0.169 ns        (ECO revision)

``check-reset-crossings`` passed with 14 pairs, the equivalence tool proved the ECO netlist EQUIVALENT to the
base, ``check-eco`` found no failure, and the floorplan checks, scan shift and four-state reset checks passed on
both revisions.
The tree took 2,364 trim cells, spread 0.331 ns before the trim and 0.145 ns after it.
The release run with ``--release`` was not made.
