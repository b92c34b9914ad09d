Feasibility of the idle kind on the 1.2 netlist
===============================================

Before the metal-only fix was scripted we read release 1.2's routed netlist (record ``release_1_2``, DEF SHA-256
``9c0766ee...``, rebuilt bit for bit by ``make route``) for the four carriers.
The question was whether the idle condition survives synthesis as a net, how the kind registers' next state is
mapped, where a new term can join, how much slack those registers have, and which spare cells are in reach.

The idle kind needs only bit 1 of ``slot_kind`` and ``word_kind`` to change.
In the patched RTL an opened slot takes ``dummy_slot ? IDLE : (decide_slot ? DUMMY : GUARD)``, and ``word_kind``
the same behind ``take``.
Bit 0 is unchanged.
``dummy_slot`` and ``decide_slot`` can never both hold as functions of the registers: outside slot 0 one needs
``part_valid`` and the other its complement, and in slot 0 ``first_data`` (offset 0, guard 0, dwell not 0) implies
that the superframe has a data part, which ``first_dummy`` excludes.
512 random register states on the routed netlist agreed, and the equivalence proof of the fixed layout below rests on
it.
So the new bit 1 of an opened slot is exactly ``not decide_slot``, and ``take``, which implies ``decide_slot``, drops
out.
The fix therefore needs the decide term and ``plan_on`` only, never the idle term itself, and never joins the fit
loop's ``take``.

Nets of the slot classes
------------------------

``make metal-feasibility`` brings the nets of ``eco/idle_nets.tsv`` out of the routed netlist as ports and proves
them equal to the same signals brought out of a copy of the 1.2 RTL (``eco/probe_rtl.patch``) by the equivalence tool.
The decide term is ``decide_slot`` without its ``plan_on`` factor (``quick ? first_data : part_valid & inside_part``).

.. list-table::
   :header-rows: 1

   * - carrier
     - ``dummy_slot``
     - decide term
     - ``open_slot``
     - ``plan_on``
   * - 0
     - ``_080616_`` inverted
     - ``net60638`` inverted
     - ``net16102``
     - ``net59117`` inverted
   * - 1
     - ``_080326_`` inverted
     - ``net81952``
     - ``net85392`` inverted
     - ``net31959`` inverted
   * - 2
     - ``_082218_`` inverted
     - ``net44752`` inverted
     - ``net80750``
     - ``_004711_`` inverted
   * - 3
     - ``_080160_`` inverted
     - ``net82002``
     - ``net34348`` inverted
     - ``net48811`` inverted

::

    eqcheck probe: .../metal/probe/frydek_bhs.probe.v against the RTL
    Verdict: EQUIVALENT (exit 0): ... registers free (not paired one to one), assuming inputs held at
    constants: scan_en=0

The 16 probe bits are compared as outputs (290 compared outputs against the base's 274).
``make metal-feasibility-selftest`` runs the same proof with the polarity of carrier 3's ``dummy_slot`` net flipped
(``tests/cases/idle_nets_bad.tsv``) and must fail. It gave ``Verdict: NOT-EQUIVALENT (exit 1)``.

So every carrier has a net that carries the idle condition (review item M1). The decide terms are made in the centre
band next to the offset select, 650 to 1,300 um west of the carrier, and reach it over Metal5.

Next-state cones as mapped
--------------------------

Synthesis kept both bits of both kind registers as flops of their own, with the same polarity.
In every carrier one node carries the old guard term into both bit-1 registers, and bit 0 takes the guard term through
gates of its own.

.. list-table::
   :header-rows: 1

   * - carrier
     - node shared by both bit-1 registers
     - where the new term joins
   * - 0
     - ``_170021_`` (nand2) = not (guard and ``open_slot``), guard = ``_170019_`` (and2 of the inverted decide term and
       the inverted ``dummy_slot``)
     - the two loads of ``_170021_``
   * - 1
     - ``_169745_`` (o21ai), its ``A1`` the inverted guard from ``_169744_`` (nand2b of the decide term and the inverted
       ``dummy_slot``)
     - pin ``A1`` of ``_169745_``
   * - 2
     - ``_173002_`` (nand4): synthesis merged the guard and the ``open_slot`` terms into one gate of the inverted decide
       term, ``open_slot``, ``plan_on`` and the walker term of ``dummy_slot``
     - the two loads of ``_173002_``
   * - 3
     - ``_172135_`` (o21ai), its ``A2`` the inverted guard from ``_172134_`` (nand2b), whose net runs on Metal5
     - the two loads of ``_172135_``, since the guard net can't lose a pin without a change on Metal5

Slack at the kind registers
---------------------------

``make metal-report`` times the D pins of the eight kind registers (and bit 0 for comparison) one corner a session on
the flow's extraction of the base's DEF (``build/metal/kind_base.tsv``).
Setup is at the slow corner with OCV, hold at both corners with 40 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - carrier
     - register
     - setup slow (ns)
     - hold slow (ns)
     - hold fast (ns)
   * - 0
     - ``slot_kind[1]``, ``word_kind[1]``
     - 0.963, 0.864
     - 0.836, 0.849
     - 0.306, 0.304
   * - 1
     - ``slot_kind[1]``, ``word_kind[1]``
     - 0.816, 0.995
     - 0.720, 0.777
     - 0.271, 0.287
   * - 2
     - ``slot_kind[1]``, ``word_kind[1]``
     - 1.063, 0.972
     - 0.795, 0.801
     - 0.292, 0.293
   * - 3
     - ``slot_kind[1]``, ``word_kind[1]``
     - 0.827, 0.643
     - 0.719, 0.969
     - 0.271, 0.356

The worst paths into bit 1 come through ``dummy_slot``, which arrives at 7.6 to 8.1 ns (slack 0.54 to 0.73 ns at its
driver), from the beam select through the walker's slot-0 compares.
The decide terms arrive at 6.4 to 7.2 ns (slack 1.1 to 1.6 ns), ``plan_on`` and ``open_slot`` before 4.4 ns.
A first layout that built ``guard or dummy_slot`` from the local guard and idle nets put one or two spare gates in
series with ``dummy_slot`` and lost up to 0.96 ns (carrier 1's ``slot_kind[1]`` went to -0.140 ns), so the fix takes
the decide term instead.

Spares in reach
---------------

``scripts/spare_reach.py`` on the routed DEF gives the nearest spares of each kind to the node where the term joins
(``eco/idle_anchors.tsv``), by Manhattan distance.

.. list-table::
   :header-rows: 1

   * - carrier
     - nearest ``o21ai`` (um)
     - nearest ``mux2`` (um)
     - next cluster (um)
   * - 0
     - cluster 047, 161
     - cluster 047, 154
     - 061, 292
   * - 1
     - cluster 037, 175
     - cluster 037, 168
     - 047, 266
   * - 2
     - cluster 048, 114
     - cluster 048, 121
     - 049, 294
   * - 3
     - cluster 049, 162; 042, 180
     - cluster 042, 165
     - 049, 169

Every carrier has a cluster within 180 um of its joining node, well inside the placement rule's 300 um, so the
spare cells can build the term and the job goes on to the fix (record ``metal_fix``).
