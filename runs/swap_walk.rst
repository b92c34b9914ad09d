Run record swap_walk: a swap before the walk of the armed plan has ended
=========================================================================

The bench case ``swap_walk`` (``make bench-swap_walk``, ``+test=swap_walk``) shows at the ports the fault that
``signoff/pending`` lists as ``carrier-swap-walk``.
The plan store walks the armed plan from the commit and hands each carrier the index of the plan's last dwell with a
data part at the swap.
That walk ends 4n + 6 cycles after the commit pulse for plans of n entries, 518 for 128 entries.
The interface note lets the swap come at the first pulse 16 cycles after the commit executes.
When it comes before the walk has ended, the swap superframe's slots after the last data part go out as guard words,
where the note wants one-slot dummy frames of beam 0.

The case
--------

Beams 2k+1 and 2k+2 are mapped to carrier k with a longest frame of 8 slots and offset 0; ``SF_SLOTS`` is 0.
A short plan (two 2-slot data parts a carrier) is swapped in first by ``commit_and_swap``.
Then, for each distance, every carrier gets a plan of all 128 entries:

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - entries
     - D, G
     - slots of the superframe
   * - 0
     - 2, 0
     - 0 and 1, data part of beam 2k+1 (plan A) or 2k+2 (plan B)
   * - 1
     - 6, 3
     - guard 2 to 4 with ``sod`` at slot 2, data part 5 to 7 of the other beam, which carries a 3-slot frame
   * - 2 to 127
     - 1 + e mod 3, at least D
     - no data part, so every slot from 8 to the next pulse is a dummy frame of beam 0

Plans A and B alternate, so every swap shows at word 0.
The 126 dwells without a data part take the walker about 500 cycles to pass, so it cannot learn by itself before
slot 8 that no data part follows.
The plan goes out as one burst of 512 ring writes and pulses come every 800 cycles.
Before each commit the periodic pulses stop at a pulse; the ring monitor places the commit's pulse d cycles after the
core cycle in which the ring samples the commit, and the periodic pulses go on from it.
The distances d are 19, 20, 104, 304 and 504; ``+dist=N`` runs one distance alone.

The bench sees the commit only at its ring sample, and the model allows its execution anywhere in the 28 cycles
after it (``CROSSING_BOUND``), so a pulse 16 to 43 cycles after the sample may or may not swap, and word 0 tells
which.
Every word of every superframe is then judged against the plan that runs, as in every other run.
In these runs the commit executes 4 cycles after its sample: at 19 cycles the swap waits for the next pulse and at
20 it takes the pulse, which under the note's rule puts the execution at the sample plus 4.
So the distances from the execution are 15, 16, 100, 300 and 500.
(A scratch copy of the bench that read the registered commit pulse inside the design saw the same 4 cycles at
every commit; the sign-off design check forbids a bench to reach inside the design, so none of that is kept.)

Failing run on the RTL as it stands
-----------------------------------

RTL: ``HEAD`` at ``e51b586``, RTL tree ``7933cac`` (``git rev-parse --short HEAD:rtl``), last RTL change
``eb52271``; Verilator 5.046, ``+period_ns=7.843``, 0.7 s.

::

   swap_walk: pulse 19 cycles after the ring sample of the commit; swap at the pulse 819 cycles after it
   swap_walk: pulse 20 cycles after the ring sample of the commit; swap at the pulse 20 cycles after it
   [54176000] check failed: carrier 0: word 64 of superframe 10 (answer cycle 6907): got data 00000000 sosf 0 sod 0 sof 0 kind 2 beam 40 modcod 0, want data 00000000 sosf 0 sod 0 sof 1 kind 1 beam 0 modcod 0
   [54176000] check failed: carrier 1: word 64 of superframe 10 (answer cycle 6907): got data 00000000 sosf 0 sod 0 sof 0 kind 2 beam 41 modcod 0, want data 00000000 sosf 0 sod 0 sof 1 kind 1 beam 0 modcod 0
   [54176000] check failed: carrier 2: word 64 of superframe 10 (answer cycle 6907): got data 00000000 sosf 0 sod 0 sof 0 kind 2 beam 42 modcod 0, want data 00000000 sosf 0 sod 0 sof 1 kind 1 beam 0 modcod 0
   [54176000] check failed: carrier 3: word 64 of superframe 10 (answer cycle 6907): got data 00000000 sosf 0 sod 0 sof 0 kind 2 beam 43 modcod 0, want data 00000000 sosf 0 sod 0 sof 1 kind 1 beam 0 modcod 0
   BENCH FAIL

At 19 cycles the swap waits for the next pulse, and that superframe is right.
At 20 cycles (16 after the execution) the swap takes the pulse, and word 64 (slot 8, the first slot after the last
data part) is a guard word without ``sof`` on every carrier, naming the beam of the dwells without a data part
(40 + k), where a dummy frame with ``sof`` and beam 0 is due.
Words 0 to 63 of that superframe, the frame in slots 5 to 7 included, are right.
The four-state simulator gives the same lines.

Each of the other distances alone (``+dist=104``, ``304``, ``504``) fails at the same word of its swap
superframe, answer cycles 2969, 3169 and 3369, with the same words on every carrier.

The run sits in the ``[[extra_bench]]`` list of ``signoff/frydek_bhs.toml`` beside the ``carrier_open`` cases,
since ``design.json`` already holds the twelve runs that sign-off allows there.
