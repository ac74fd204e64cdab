BIST start race in the bench
============================

test=bist failed in the four-state simulator with two errors and passed in
sign-off's bench, on every commit up to release 1.0. The release's bench gives,
with the simulator command of ``make bench-four-state``::

    ERROR at 101515000: fill gap 0: no BIST_START written 0 cycles after the first beat
    ERROR at 195388000: fill gap 40: no BIST_START written 0 cycles after the first beat
    2 errors
    BENCH FAIL

Cause
-----

The sweep in test=bist writes BIST_START at every offset from a fill's first
beat to its install, and must hit offset 0, where the interface document has
the start refused. Its register channel polled the request queue at each
falling edge of ``core_clk``, and the test queued its write on such an edge.
Which of the two processes the edge woke first decided whether the write
began in that cycle or in the next, and the two simulators decided
differently. We printed the queue and pick-up times of each write of test=bist in both.
Sign-off's simulator took 296 of 299 writes on the edge on which they were
queued and 3 an edge later. The four-state simulator took 27 an edge later,
among them the write that the sweep's offset 0 depended on, so that offset
came out as 2. The callers' wait for completion and the test port channel had the
same race. The RTL takes no part in it.

Fix
---

A channel now wakes on an event when a request is queued, and its caller on
an event when the access is done. Each side tests the queue or count before
it waits, so an event of the same time step is not missed. The test port
channel keeps its idle ``scan_clk`` cycle before each frame, since
test=reset_sweep reads the port shortly after BIST_DONE and expects the
port's synchronizers to have caught up. A first version with ``wait``
statements gave the same cycles, but made sign-off's runs three to seven
times slower (test=bist 9.7 s), so events replaced it.

The sweep's small offsets used to come from one attempt each, and offset 0
from only one. One more step now places the first beat from two cycles
before the write to one cycle after it, so offsets -1 to 2 each come from
more than one attempt.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0 bench (8c54677)
     - Bench of 6a6b070
   * - ``make bench-four-state``, test=bist
     - fail, 2 errors
     - pass
   * - ``make bench-four-state``, the other eleven runs
     - pass
     - pass
   * - ``signoff run signoff/sae.toml --only bench -j 3``
     - 17 of 17 items, 45 s
     - 17 of 17 items, 36 s
   * - Workload in sign-off's bench, updates per cycle (cycles)
     - 2.788 (551)
     - 2.714 (566)
   * - Workload in the four-state simulator
     - 2.768 (555)
     - 2.783 (552)
   * - test=bist in sign-off's simulator, wall time
     - 3.0 s
     - 1.7 s
   * - ``make bench-random``, seeds 1 and 2
     - pass
     - pass
   * - Coverage, lines and branches (``--only lock,design,coverage,mutants
       -j 3``)
     - 96.6%, 96.0% (release run)
     - 96.6%, 95.8%
   * - Mutants caught, all and control logic (same run)
     - 29 of 30, 16 of 20 (release run)
     - 29 of 30, 17 of 20

The workload figure moved because the register accesses that the bench makes
around the run now start at other cycles, and the random values drawn after
them change. It stays above the specification's 2.5.

Not changed
-----------

The ingress driver and the memory agent also take requests at the falling
edge on which a test makes them. They were not changed, since no run was seen
to differ because of them, and a change would move every run's cycles again.
Coverage and mutants were run once, on the bench of 6a6b070. The survivors
are the sort comparator bit, the lane tail enable, a bank's tag chip enable
and a map descriptor gate's reset term, all known from release 1.0. Gate-level
simulation, the unit benches and the gate mutants were not run again.
