Repeat of the sign-off run
==========================

``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of commit
e2c7196, which changed only documents and records after commit 4eef4f6,
built with the same fixed thread counts. It shows that the whole flow and
sign-off repeat on this machine.

Result
------

Sign-off's verdict line::

    SIGNOFF PASS sae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures line::

    figures: bench_updates_per_cycle=2.788 bench_cycles=551 bench_burst_beats_per_cycle=1
    synth_cells=82319 die_area_um2=41067 core_area_um2=40184 cell_area_um2=14677
    wire_length_um=7.2202e+05 power_mw=88.491 period_ns=1.25 setup_slack_ns=0.064405
    hold_slack_ns=0.007481 timed_endpoints=1.7295e+05 exceptions=20
    excepted_endpoints=212 max_delays_ns=11.25

``runs/signoff.csv`` written by this run is identical, line for line, to
the one of the run of commit 4eef4f6, and every own check passed again
(scan shift through 16 chains, reset, BIST on the final netlist, SLVT
share, utilization, clock slew, and the bad inputs of each).

One figure changed: the mutants check. In this run it proved the ``spill``
mutant of the window equivalent and read 90% (18 of 20) on control logic;
in the run of 4eef4f6 the same proof was undecided and it read 85% (17 of
20). That proof is the check's own and depends on its time budget. The
project's proofs of all three survivors are in ``runs/mutants.rst``.
