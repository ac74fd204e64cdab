Event counters across a core reset
==================================

The fault of this record is the ingress's framing-drop strobe with its reset
value left out (``rtl/sae_ingress.v``, line 116, ``ev_drop_framing <=
1'b0;`` made an empty statement). The twelve runs of commit d5b7a47's
sign-off bench list all pass with it in the four-state simulator (table
below); the other CI tests were not run with it. The RTL is unchanged. This
record gives why only a framing drop in one cycle shows the fault, the test
that takes one, and the runs made with it on commit ff0c886 (design review
G60).

What the fault does
-------------------

The strobe is a register that is 1 in the cycle after the ingress drops a
data beat that came with no packet open. The register block registers it
once more, and the count CNT_DROP_FRAMING adds it. Without its reset value
the strobe keeps its last value while the core is in reset. When a drop is
taken in the last cycle before the reset reaches the core, the strobe holds
1 through the reset, the register block takes it in the first cycle after,
and the counter, which the reset cleared, counts one drop that came before
the reset.

Only a run that takes a framing drop in that cycle and then reads the
counter shows the fault. At power-up it does not show either: the core's
reset synchronizer puts out an unknown value at the first ``core_clk`` edge,
the strobe's process then takes its else branch and loads 0, since no beat
is offered, and only then does the reset reach it. A probe of a four-state
run on the copy with the fault read the strobe as unknown before the first
edge and as 0 just after it, with the synchronizer's output still unknown.

The test
--------

test=reset_events (``tb/sae_tb_events.svh``) has three cases. Each offers a
stream of 48 beats of one kind back to back, starts a 16-cycle core reset
after 16 of them are taken, and keeps only the beat offered across the
reset. The kinds are data beats with no packet open (framing drops), headers
of empty packets, and data beats of one open packet on a descriptor that is
never programmed and so stays disabled, which keeps the memory lines out of
it. Each case first checks its own premise: a beat was taken in the cycle
before ``rx_tready`` fell and another was offered across the reset. Then it
reads all nine counters against the reference model, which counts only
what comes after the reset. Sign-off takes at most twelve bench runs, so the
test runs chained after test=burst.

Runs
----

All on the four-state simulator unless named otherwise, with the bench's
seed 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - the twelve runs of d5b7a47's bench list on a copy with the fault
     - BENCH PASS in all twelve
   * - ``+test=reset_events`` on the RTL
     - BENCH PASS, 3 of 3 cases met; after each reset the reference
       counts one framing drop, one packet and one framing drop (the beat
       offered across the reset)
   * - the same on a copy with the fault
     - BENCH FAIL, first case failed: ``read 030: 00000002, expected
       00000001``; the other two met
   * - the same on copies with ``ev_pairs`` and ``ev_packet`` without their
       reset values (probe runs, not kept)
     - BENCH FAIL in the third case (CNT_PAIRS 4 against 0) and in the
       second case (CNT_PACKETS 2 against 1)
   * - the same on the RTL with the stream offered at 50% valid, a bad input
       of the premise check (the test file edited for the run and restored)
     - BENCH FAIL, all three cases failed their premise
   * - ``make bench-faults``
     - CAUGHT fault 1 at ``rtl/sae_ingress.v:116`` by the framing-drop case
   * - ``make test-bench-faults``
     - all four bad inputs reported as failures
   * - ``make bench-four-state``
     - all 12 runs of sign-off's bench list passed, the burst run with
       test=reset_events chained
   * - ``make gate-mutants`` (the bench in Verilator, 4 threads)
     - 110 of 112 caught, the two listed survivors only; every bench run
       passed with no mutant on
   * - ``signoff run signoff/sae.toml --only bench -j 6``
     - PASS bench, 17 of 17 items, 833 s; figures
       ``bench_reset_events_cases_missed=0``,
       ``bench_updates_per_cycle=2.714``, ``bench_burst_beats_per_cycle=1``
   * - ``signoff run signoff/sae.toml --only coverage,mutants -j 8``
     - PASS coverage, 3 of 3 items, 910 s: 96.85% of lines and 96.70% of
       branches (release 1.5's run: 96.9% and 96.7%). PASS mutants, 2 of 2
       items, 1,112 s: 100% of all mutants (30 of 30) and 85% of control
       mutants (17 of the 20 not found equivalent, 4 of them by a hung run).
       Three control mutants survive, the lane tail enable, the bank's
       tag chip enable and the map gate's reset term; sign-off's own proof
       decided the window's ``spill`` mutant equivalent in this run, which it
       does in some runs and not in others. The run that holds
       test=reset_events is credited with two mutants of the other draw and
       no control mutant, so the rise from release 1.5's 80% is not traced
       to the new test; release 1.5's verdict of each mutant was not kept
   * - CI (``.ci/run``) on a clean clone of 14705de, with an empty HOME
     - passed in 1,192 s, the line of the unit benches, the random-start
       bench and the clock gate mutants the longest; the four-state line
       ran ``make bench-faults`` (fault 1 caught) and ``make
       test-bench-faults`` (4 of 4 bad inputs reported) in its 76 s

Sign-off of head
----------------

A clean clone of 3b9aced built through ``make signoff SIGNOFF_JOBS=12`` to
the DEF of release 1.5 byte for byte (sha256 9b1279f3...). Its sign-off run
passed every check but record, which failed on
``bench_reset_events_cases_missed``, a figure that ``runs/signoff.csv`` did
not hold yet. ``signoff run signoff/sae.toml --only bench,faults,goals
--record -j 8`` then wrote that figure (the other six bench figures kept
their values; goals could not run, with no layout figures in a run of
three checks) and passed the new planted fault in 1,898 s. Commit fcc3254
holds the record, the fault and a goal of 0 missed cases.

``make signoff SIGNOFF_JOBS=12`` on fcc3254, with the build of 3b9aced,
whose flow stages were all up to date::

   PASS  bench        17 of 17 items passed, 2332 s
   PASS  coverage     3 of 3 items passed, 2429 s
   PASS  mutants      2 of 2 items passed, 3143 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 2194 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sae: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every other check passed as in release 1.5's run, lock included, with the
same figures: setup +35.3 ps at SS, hold +3.9 ps at FF, power 65.69 mW,
wire 619,310 um, 59,978 cells from synthesis. Coverage read 96.85% of lines
and 96.70% of branches, the mutants 100% and 85% of control mutants. The
own checks beside it passed, and the drop at 1.25 times power read 1.94% on
VDD and 2.14% on VSS. This is a normal run, not a release run.

CI (``.ci/run``) passed in 1,319 s on a clean clone of ccc8228 with an
empty HOME.
