RTL freeze
==========

The RTL is frozen as of the commit that adds this record.
Its last change is ``eb52271`` (the walk of the armed plan), and ``git rev-parse HEAD:rtl`` gives the tree
``7933cac47481e711a613d0a241bd5c496a9b2bbb``.
From here on an RTL change needs a reason from a report, a review or a failing test, the outline never grows, and
CI runs the coverage check beside the lock, bench and mutant checks.

Outline
-------

The outline was sized from the frozen netlist at 62% starting utilization and 1.6:1, and ``flow/floorplan.tcl``
now holds it as numbers.
The routed design of the release candidate has exactly this die and core (target check, ``die size`` and
``core size``).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells, with the macros
     - 113,205 (21,235 registers), synthesis's own count
   * - synthesized area, with the macros
     - 4,616,515 um2
   * - core
     - 3451.68 x 2158.38 um, 1.599:1, 7,191 sites by 571 rows
   * - die
     - 3471.84 x 2181.06 um
   * - starting utilization
     - 62.0%

Last RTL changes
----------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``4579a85``
     - reset synchronizers bypass through a mux cell of their own
     - sign-off's crossing check (record ``signoff_bbdf75b``)
   * - ``eb52271``
     - the plan store walks the armed plan from the commit and hands each carrier entry 1 and its last dwell with a
       data part at the swap
     - the failing bench cases ``carrier_open`` 1 to 3 (``doc/verification.rst``)

Verification at freeze
----------------------

Seventeen bench runs pass in Verilator and in the four-state simulator: the twelve of ``design.json`` and the five
``carrier_open`` cases of the extra bench list.
The mutant check catches 29 of 30 mutants over all modules and 16 of 20 in control logic, with five survivors whose
reasons ``doc/verification.rst`` gives, and coverage is 100% of lines and 94.0% of branches.

Open at freeze
--------------

A swap that comes sooner than 4n + 6 cycles after its commit, for a plan of n entries, still gives guard where dummy
frames are due in the swap superframe (``carrier-swap-walk`` in ``signoff/pending``).
The fix we propose moves the swap to the first pulse at least 520 cycles after the commit.
That changes a rule of the interface note, so it needs a review, the interface note and the testbench first, and it
is not made here.

Changes after freeze
--------------------

The open item above was fixed after review, with the swap at the first pulse at least 520 cycles after the commit
(record ``rtl_swap_rule``, RTL tree ``c87434f``).
The outline stayed as frozen.
