Metal-only fix of the idle kind
===============================

``make metal`` takes release 1.2's routed DEF (SHA-256 ``9c0766ee...``, rebuilt bit for bit in this build), connects
five spare cells as ``eco/metal_fix.tsv`` lists, routes only the fix's nets in a scratch session, and splices their
wiring into a copy of the base's DEF.
The fixed DEF of this build has SHA-256 ``377bd6e2...``.
The logic follows the feasibility record (record ``metal_feasibility``): bit 1 of an opened slot's kind becomes
``not decide_slot``, built from the decide term and ``plan_on``, so no spare stands in series with ``dummy_slot`` or
the fit loop's ``take``.

Spares used
-----------

``eco/metal_spares.tsv`` is the stage's input and is read by the floorplan check and the hand-off's spare view.
Distances are Manhattan, from the spare to the farthest load it drives.

.. list-table::
   :header-rows: 1

   * - carrier
     - spare (cluster)
     - cell
     - drives
     - distance (um)
   * - 0
     - ``spare_047_oai21_0`` (047)
     - ``sg13g2_o21ai_1``
     - ``_170022_.A1``, ``_170024_.B1`` in place of ``_170021_``
     - 152
   * - 1
     - ``spare_037_mux_0`` (037)
     - ``sg13g2_mux2_1``
     - ``_169745_.A1`` in place of the guard from ``_169744_``
     - 168
   * - 2
     - ``spare_048_oai21_0`` (048)
     - ``sg13g2_o21ai_1``
     - ``_173003_.A1``, ``_173005_.B1`` in place of ``_173002_``
     - 131
   * - 3
     - ``spare_042_mux_0``, ``spare_042_oai21_0`` (042)
     - ``sg13g2_mux2_1``, ``sg13g2_o21ai_1``
     - ``_172138_.B1`` and ``rebuffer52681.A`` in place of ``_172135_``
     - 173

Three o21ai and two mux2 of four clusters, all drive 1, so every new net is short enough for a drive-1 gate and no
``buf_8`` was needed (see the slews below).
The gates ``_170021_``, ``_173002_`` and ``_172135_`` now drive nothing. They stay placed and powered, because a
metal-only change cannot remove them, and their outputs carry no wiring.

Nets touched
------------

``scripts/net_wiring.py`` gives each net's wiring by layer in the fixed DEF and its total in the base's DEF
(``build/metal/fix.nets.txt`` names the 26 nets).

.. code-block:: text

   net              Metal1  Metal2  Metal3  Metal4  Metal5   total  base_total  vias
   idle_kind_0         0.5     1.5   107.4    65.9     0.0   175.2       0.0    10
   idle_kind_1         0.0     1.3    83.9    84.4     0.0   169.6       0.0     6
   idle_kind_2         0.3     1.7    72.5    58.0     0.0   132.4       0.0     9
   idle_kind_3         0.0     0.0   159.6    18.5     0.0   178.2       0.0     8
   idle_decide_3       0.3     3.4     7.2     0.0     0.0    10.8       0.0     4
   net44752            1.0    20.7   491.6   154.1   791.4  1458.8    1343.0    53
   net60638            0.5    25.7   526.3   185.3    91.2   829.0     669.0    26
   net81952            1.0     2.5   148.5   106.7   564.4   823.1     665.6    18
   net82002            0.5     8.0   503.1    96.7   395.5  1003.8     709.2    28
   net16102            0.0     3.4   157.8    66.8     0.0   228.0      97.7    22
   net31959            3.8     0.4    19.2    79.4     0.0   102.8       4.3     6
   net34348            1.0     3.5   222.2    46.6     0.0   273.3      94.2    24
   net48811            0.0     4.0   274.8    74.9     0.0   353.7      57.1    24
   net59117            1.0     2.1    85.7   109.6     0.0   198.4       1.8     8
   net80750            0.0     1.9    91.9   130.7     0.0   224.6     120.3    19
   _004711_            0.0     0.5    53.5    92.0     0.0   146.1      22.8    11
   _017088_            0.0     3.0   160.8    30.7     0.0   194.5      17.0    12
   _080348_            0.8     0.4     1.4     3.4     0.0     6.0      10.8     6
   _080625_, _082675_, _083487_ (outputs of the three gates above): no wiring left, 23.7, 5.4 and 19.4 um before
   spare_*_low_* (five tie nets that lost a spare input): 10.0 to 35.7 um, against 10.0 to 36.5 um before

The four decide-term nets keep their Metal5 wiring to the bit and gain a branch on Metal1 to Metal4 from the pin
nearest the spare (``build/metal/fix.branches.txt``).
The nets that only gain a pin (``net16102`` and the others without Metal5) are routed again whole below Metal5.

Masks changed
-------------

``scripts/mask_diff.py`` compares the base's DEF with the fixed DEF.

.. code-block:: text

   components   same
   pins         same
   specialnets  same
   Metal1 Via1 Metal2 Via2 Metal3    changed 26 nets
   Via3 Metal4                       changed 18 nets
   Via4 Metal5 TopVia1 TopMetal1     same
   TopVia2 TopMetal2                 same

So the fix needs new masks for Metal1 to Metal4 and Via1 to Via3 only.
Metal5 holds its shapes, and the fix's Metal5 nets are the four decide terms, whose Metal5 wiring is unchanged.

The router
----------

The scratch session took 2 min 44 s for the 26 nets with every other net held as special wiring.
It left 9 markers, all on Metal1 at the four points where a branch net meets its parent net's pin: 5 shorts between
a decide-term net and its own branch, and 4 minimum-area markers on the same shapes.
Once spliced the branch is part of the parent net, so these are no faults in the fixed DEF, and the sign-off
``routing`` and ``drc`` checks of the fixed base judge the spliced result.
``check_antennas`` in the session found 0 net and 0 pin violations.

Slack and transition
--------------------

``make metal-report`` times the kind registers on the flow's extraction of the base's and the fixed DEF, one corner
a session (``build/metal/kind.txt``). Setup is at the slow corner with OCV, hold at the fast corner with 40 ps
(60 ps in the last column).

.. list-table::
   :header-rows: 1

   * - carrier
     - register
     - setup slow, base (ns)
     - setup slow, fixed (ns)
     - hold fast, base (ns)
     - hold fast, fixed (ns)
     - hold fast at 60 ps, fixed (ns)
   * - 0
     - ``slot_kind[1]``, ``word_kind[1]``
     - 0.963, 0.864
     - 1.204, 1.065
     - 0.306, 0.304
     - 0.307, 0.304
     - 0.287, 0.284
   * - 1
     - ``slot_kind[1]``, ``word_kind[1]``
     - 0.816, 0.995
     - 1.289, 1.469
     - 0.271, 0.287
     - 0.271, 0.287
     - 0.251, 0.267
   * - 2
     - ``slot_kind[1]``, ``word_kind[1]``
     - 1.063, 0.972
     - 1.425, 1.310
     - 0.292, 0.293
     - 0.291, 0.293
     - 0.271, 0.273
   * - 3
     - ``slot_kind[1]``, ``word_kind[1]``
     - 0.827, 0.643
     - 0.780, 0.686
     - 0.271, 0.356
     - 0.271, 0.356
     - 0.251, 0.336

Setup at bit 1 improves in carriers 0 to 2 by 0.24 to 0.47 ns, because the worst path no longer runs through
``dummy_slot``. Carrier 3 keeps its path through the o21ai's hold term, which now runs through two spares, and loses
0.047 ns at ``slot_kind[1]`` and gains 0.043 ns at ``word_kind[1]``.
Bit 0 moves by 0.026 ns at most (carrier 3's ``word_kind[0]``, 0.620 to 0.606 ns).
Hold at the fast corner stays at 0.271 ns or more, so no hold cell was needed.

The worst transition on the fix's nets at the slow corner is 0.739 ns (``net44752``, a decide term with its branch)
and 0.717 ns (``net82002``), under the base's 1.0 ns. The new nets reach 0.646 ns (``idle_kind_0``), 0.591 ns
(``idle_kind_2``) and 0.588 ns (``idle_kind_3``).
The two decide-term nets over 0.7 ns are mended in the extended-temperature revision, whose ECO starts from the
fixed base and brings every net to 0.7 ns.

What was not done here
----------------------

* The slack above comes from the flow's extraction. Sign-off's own timing of the fixed base is in its sign-off
  record.
* The five spares' clusters keep their other cells, ties and places, which the floorplan check holds.
