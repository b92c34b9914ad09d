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
In these runs the commit executes 5 cycles after its sample, so the distances from the execution are 14, 15, 99,
299 and 499.
At 19 cycles the swap waits for the next pulse and at 20 it takes the pulse, because this RTL swaps at a port pulse
15 cycles after the execution, one cycle sooner than the note's rule (finding S2 of the design review).
A probe in a scratch copy of the bench and RTL saw the execution 5 cycles after the ring sample at the commit of
``+dist=20`` on this RTL, and at all 46 commits that ``swap_walk`` and ``commit_sweep`` place against a pulse on
the RTL of the new rule.
The sign-off design check forbids a bench to reach inside the design, so the probe is not kept.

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
At 20 cycles (15 after the execution) the swap takes the pulse, and word 64 (slot 8, the first slot after the last
data part) is a guard word without ``sof`` on every carrier, naming the beam of the dwells without a data part
(40 + k), where a dummy frame with ``sof`` and beam 0 is due.
Words 0 to 63 of that superframe, the frame in slots 5 to 7 included, are right.
The four-state simulator gives the same lines.

Each of the other distances alone (``+dist=104``, ``304``, ``504``) fails at the same word of its swap
superframe, answer cycles 2969, 3169 and 3369, with the same words on every carrier.

The run sits in the ``[[extra_bench]]`` list of ``signoff/frydek_bhs.toml`` beside the ``carrier_open`` cases,
since ``design.json`` already holds the twelve runs that sign-off allows there.

The fixed RTL
-------------

The fix is ``f61ca61`` of branch ``rtl-swap-fix``, picked here as ``29dd01b`` (RTL tree ``766833f``): the swap
takes the first pulse at least 520 cycles after the commit executes, so the walk of 128 entries has always ended.
The bench follows the new rule:

- The model's commit rule is ``SWAP_MARGIN`` = 520. Its window is unchanged: a pulse less than 520 cycles after the
  commit's ring sample never swaps, one at least 520 + 28 cycles after it always swaps, and one in between is decided
  from word 0. ``commit_and_swap``, ``one_slot_swaps`` and the sweep's follow-up pulse derive their pulses from it.
- ``commit_and_swap`` moved a pulse out of that window only once, at the commit, which covered the 30-cycle window
  16 cycles out with the periods of 80 cycles and more that the runs use. With the window 520 cycles out, later
  periodic pulses can land in it: ``pulses`` had 3 such swaps and ``unmap`` 1, which passed only because their
  plans differ at word 0. It now looks at every pulse until the swap, and no run but the two sweeps leaves a swap to
  word 0.
- ``commit_sweep`` swept pulses 2 to 20 and 24 to 52 cycles after the commit's sample. It now sweeps 1, 16, 100,
  300 and 500, every cycle from 506 to 524, every fourth from 528 to 556, and 600. The ring monitor places each
  pulse at the commit's sample, so that a pulse 1 cycle after it is driven too, and the run fails if a pulse is not
  driven where it is due. The refused writes while pending now come at every other distance, since no swap can come
  within 500 cycles of them. Its superframes are now about 650 cycles long, so the source offers a frame word in
  one cycle of ten instead of three, and as before no frame is refused (293 sent). Watchdog 60,000 cycles (30,245
  used).
- ``swap_walk`` adds the pulses 519 to 525 and 548 cycles after the commit's sample, that is 514 to 520 and 543
  after its execution; watchdog 90,000 cycles (57,690 used).
- Each swap now waits some 550 cycles, so the watchdogs of ``workload`` (19,438 cycles used), ``short_frames``
  (11,177) and ``enq_deq`` (68,890) go from 20,000, 12,000 and 70,000 to 24,000, 16,000 and 76,000.

With the model's rule alone changed, only ``commit_sweep`` failed (its watchdog, since its follow-up pulses now come
550 cycles out); every other run passed, and needed no change of its own stimulus beyond the shared
``commit_and_swap`` and the three watchdogs.

Passing run on the fixed RTL
----------------------------

``make bench`` (Verilator 5.046, four threads) and ``make sim`` (the four-state simulator) pass all eighteen runs;
``make sim`` takes 17.3 s for all of them.
The seconds are those of each ``make bench-RUN`` alone, with the build done.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - core cycles
     - seconds
   * - ``workload``
     - pass
     - 19,438
     - 1.25
   * - ``reset_core``
     - pass
     - 6,705
     - 0.71
   * - ``reset_ring``
     - pass
     - 9,045
     - 0.75
   * - ``short_frames``
     - pass
     - 11,177
     - 1.06
   * - ``enq_deq``
     - pass
     - 68,890
     - 3.36
   * - ``dwells``
     - pass
     - 58,085
     - 2.48
   * - ``unmap``
     - pass
     - 11,827
     - 0.66
   * - ``commit_sweep``
     - pass
     - 30,245
     - 1.47
   * - ``admission``
     - pass
     - 38,366
     - 1.83
   * - ``pulses``
     - pass
     - 31,861
     - 1.10
   * - ``random`` seed 4
     - pass
     - 19,747
     - 0.97
   * - ``random`` seed 17
     - pass
     - 18,807
     - 0.99
   * - ``carrier_open`` cases 1, 2, 3, 5
     - pass
     - 1,387 to 1,463
     - 0.40 to 0.51
   * - ``carrier_open`` case 4
     - pass
     - 4,865
     - 0.49
   * - ``swap_walk``
     - pass
     - 57,690
     - 1.55

``random`` with seeds 1 to 40 passes as well.
In the four-state simulator ``swap_walk`` takes 2.0 s and ``commit_sweep`` 1.3 s.
The bench of this commit on the old RTL, in a scratch copy, fails 17 of the 18 runs, each at the first swap that
comes sooner than 520 cycles after its commit; ``carrier_open`` case 2 passes, since its swap superframe is all
dummy frames of beam 0 under either plan.

``commit_sweep`` gives the bound at the ports: pulses 506 to 523 cycles after the commit's sample wait for the
follow-up pulse, and pulses from 524 on swap at once.
This RTL swaps at a port pulse 519 cycles after the execution, one sooner than its rule, so this too puts the
execution 5 cycles after the sample.

Sign-off's function checks on the fixed RTL (``signoff run signoff/frydek_bhs.toml --only
design,bench,coverage,mutants -j 4``, 18 min) pass:

.. list-table::
   :header-rows: 1

   * - check
     - fixed RTL, this bench
     - before (``e51b586``)
   * - design, bench
     - pass (the twelve runs of ``design.json``)
     - pass
   * - lines covered
     - 99.7 % (1,238 of 1,242)
     - 100 % (1,242)
   * - branches covered
     - 93.6 % (470 of 502)
     - 94.0 % (472 of 502)
   * - mutants caught, all modules
     - 29 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 14 of 20 (the bar is 14)
     - 16 of 20

The four lines and two branches no longer reached are ``bhs_carrier_walker.sv`` 409 to 412, where the walker takes
the index of the last dwell with a data part from its own first walk.
That happens only after a swap that came before the walk of the armed plan had ended, which the new rule rules out.
The two control mutants lost are 97 (``map_of[b][MAPPED_BIT-1:0] == 2'(k)`` stuck at 0 in ``mapped_to``) and 109
(``mapped_to[28]`` stuck at 0 in ``sel_mapped``).
Before, only ``random`` caught them (seeds 17 and 4).
Each commit now waits some 550 cycles, so every later random draw of those runs moves and their second plans differ.
The old stimulus with the new rule does not catch them either.
Of seeds 1 to 40, seeds 8, 16, 20, 22, 29, 31, 33 and 38 catch mutant 97 and seeds 9, 13, 20 and 38 mutant 109.

Distance and outcome
~~~~~~~~~~~~~~~~~~~~

Each row is ``swap_walk +dist=N`` alone, with N the distance from the commit's ring sample to its pulse; the
distance from the execution is 4 less.
"This pulse" is the swap at the commit's pulse, "next" the swap at the pulse 800 cycles later.
"Guard" is the failure above: word 64 of the swap superframe, and the slots after it, are guard words where dummy
frames are due, on every carrier.
"Right" means every word of the swap superframe and of the superframes after it is as the model wants.

.. list-table::
   :header-rows: 1

   * - from the sample
     - from the execution
     - old RTL (rule 16)
     - fixed RTL (counter at 519)
     - merged RTL (counter at 520)
   * - 1, 19
     - below 15
     - next, right
     - next, right
     - next, right
   * - 20
     - 15
     - this pulse, guard
     - next, right
     - next, right
   * - 104, 304, 504
     - 99, 299, 499
     - this pulse, guard
     - next, right
     - next, right
   * - 519 to 522
     - 514 to 517
     - this pulse, guard
     - next, right
     - next, right
   * - 523
     - 518
     - this pulse, right
     - next, right
     - next, right
   * - 524
     - 519
     - this pulse, right
     - this pulse, right
     - next, right
   * - 525
     - 520
     - this pulse, right
     - this pulse, right
     - this pulse, right
   * - 548
     - 543
     - this pulse, right
     - this pulse, right
     - this pulse, right

The exact bound
~~~~~~~~~~~~~~~

On the old RTL the swap superframe of the 128-entry plans first comes out right when the pulse comes 518 cycles
after the commit executes (523 after its sample); at 517 it still has guard where dummies are due.
Two scratch copies of the fixed RTL outside the repository, not kept, agree.
With ``AGE_SWAP`` at 517 (first swap at a pulse 517 cycles after the execution) and the model's rule at 518,
``swap_walk +dist=522`` fails at word 64 of its swap superframe as above, and 523 and 524 pass.
With ``AGE_SWAP`` at 518 (first swap at 518) and the model's rule at 519, all eighteen runs pass.
So 518 cycles would suffice for 128-entry plans.
The fix's counter at 519 swaps at 519 and leaves one cycle to spare, and the merged counter at 520 leaves two.
This fits the RTL: the walk ends 518 cycles after the registered commit pulse, which follows the execution by one
cycle, and the configuration unit sees ``sf_pulse`` through a register, so the swap cycle itself comes one cycle
after the pulse.

What the case does not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model knows the commit only from its ring sample, so for pulses 520 to 547 cycles after the sample it takes the
swap at this pulse or the next, whichever word 0 shows, and checks every word of that superframe.
That the merged RTL swaps at 520 cycles after the execution and not at 519 is therefore seen in the logs and in
the table above, through the 5 cycles from sample to execution, but no check fails if the swap came a cycle early or
late within the window; the check that does fail is that of the swap superframe's words.
Run with its rule at 520 on the scratch copies, the bench of this commit fails ``swap_walk`` on the copy that swaps
at 517 (word 64 of the swap superframe at the pulse 522 cycles after the sample), but passes the copy that swaps at
518, since that superframe is right; ``commit_sweep``, with plans of 3 entries, passes on both.

On the merged RTL
~~~~~~~~~~~~~~~~~

The merged RTL (``bf42f30``) ends the swap counter at 520, so the first pulse that swaps comes 520 cycles after the
execution, 525 after the ring sample, and the walk of the largest plan has ended two cycles before the swap.
With the bench unchanged, ``make bench`` and ``make sim`` pass all eighteen runs at commit ``7c6deff``.
``commit_sweep`` now takes 30,376 cycles (294 frames sent), since its pulse 524 cycles after the sample waits for the
follow-up pulse, and ``swap_walk`` 58,487; the other runs take the cycles of the table above.
In ``commit_sweep`` pulses 506 to 524 cycles after the sample wait and pulses from 528 on swap at once.

Sign-off's function checks (``signoff run signoff/frydek_bhs.toml --only lock,design,bench,mutants,coverage -j 4``,
17 min) pass, with nothing for the lock check to compare in that checkout, 29 of 30 mutants over all modules and 14 of 20 in control logic (mutants 97 and 109 survive, as
above), 100 % of the lines (1,230) and 94.1 % of the branches (464 of 493).
The walker lines 409 to 412 that the fixed RTL left unreached are gone with the walker's own walk.
