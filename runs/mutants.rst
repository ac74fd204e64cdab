Surviving mutants
=================

Sign-off's mutants check on the bench of commit 5fd6760 left six of its 50
mutants alive (27 of 30 over all modules, 17 of 20 in control logic), within
its bars of 85% and 70%. Each survivor got a test from the interface document,
or an argument that no port or model shows it. The RTL was not changed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Cause and test
     - Now
   * - ``sae_fpadd.v:113``, a term of the leading-zero count inverted in
       one combine adder
     - The cancellation case of the forwarding run was written for a window
       of 8. At 4, its cancelling pairs fell into two windows, so no adder saw
       a deep cancellation. A sweep now drives every adder of the window sum
       through a cancellation at every shift from 1 to 23, in both operand
       orders, and the exact difference reaches memory in a record.
     - caught (test=forwarding)
   * - ``sae_bist.v:228``, BIST_FAIL not cleared at a start
     - Nothing made BIST fail. The macro models now take a stuck cell
       (``+data_fault``, ``+tag_fault``), and test=bist_fault runs BIST with
       every macro faulty from the test port, then a refused start, then a
       start from CTRL, and reads BIST_FAIL clear about 16 cycles after that
       start and 0xFFF at its end. A first version faulted two macros and
       missed the mutant, which affects only bit 0.
     - caught (test=bist_fault)
   * - ``sae_clock_gate.v:9``, clock inverted at the clock gate of
       descriptor 4
     - The shadow then loads half a cfg_clk cycle early. The registers run
       now starts a read and a write of the same word on one edge, for all
       16 descriptors and the base and size words, and expects the old word,
       as the interface document states.
     - caught (test=registers)
   * - ``sae_window.v:143``, ``~spill`` stuck at 1 in ``idle``
     - ``spill`` is set only by ``close_full``, which sets ``window_valid``
       on the same edge, and reset clears both, so whenever ``spill`` is 1,
       ``window_valid`` is 1 and the term does not change ``idle``.
     - equivalent, proved (``make proofs``, window_spill_in_idle); also
       proved by sign-off's mutants check in the runs of d24bffb and
       e2c7196, undecided in the run of 4eef4f6
   * - ``sae_bank.v:329``, tag chip enable stuck at 1
     - The write enable is unchanged, so only extra reads are added. Tag read
       data is used at H for a granted update and at step 2 of a bank
       operation, and chip enable was already high in both read cycles. A
       read never changes the stored tags.
     - equivalent, proved (``make proofs``, bank_tag_chip_enable)
   * - ``sae_bank.v:288``, ``op_rows`` equal to ``operating``
     - Steps 4 and 5 gain reads of rows 0 and 1 and, for a fill, rewrites of
       those rows with the same fill buffer data, which stays until the
       operation ends. The extra read data comes after the eviction capture
       window, and the next update reads at its own G stage.
     - equivalent, proved under the fill rows held by the memory port,
       which is proved too (``make proofs``, bank_op_rows,
       memport_fill_rows_held, bank_sequence)

.. list-table:: Sign-off runs of the bench
   :header-rows: 1

   * - Check
     - Before
     - After
   * - mutants, all modules
     - 27 of 30
     - 30 of 30
   * - mutants, control logic
     - 17 of 20
     - 17 of 20
   * - coverage, lines and branches
     - 96.7%, 96.4%
     - 96.9%, 96.6%
   * - bench
     - 11 runs pass
     - 12 runs pass
   * - gatesim, synthesized and final netlists
     - not reported
     - 24 of 24

Proofs of the three survivors
-----------------------------

``make proofs`` (``tests/formal``, part of ``make test``) model-checks each
survivor against its unit. A miter holds the unit and its mutant with
shared inputs; the first cycle holds reset, and both copies leave it in one
common state (registers with a reset at their reset values, the others and
the macros at any common value). From then on every output that a consumer
reads is compared, data buses while their valid is high. The bank's three
macros are modelled by one tracked row each, chosen freely, whose words in
the two copies must stay equal; other rows return free values, equal in
both copies when both read the same row on the same edge. Since the tracked
row is any row, this covers the first row whose contents would differ.

.. list-table:: Run of ``make proofs`` at commit 04a2988, 8 threads, 9 minutes
   :header-rows: 1

   * - Row
     - Expected
     - Method
     - Outcome
   * - window_spill_in_idle (``sae_window.v:143``)
     - equivalent
     - property-directed reachability
     - proved, 13 s
   * - bank_tag_chip_enable (``sae_bank.v:329``)
     - equivalent
     - k-induction, depth 4, with the invariants of
       ``invariants/bank_tag_chip_enable.inv``
     - proved, 36 s
   * - bank_op_rows (``sae_bank.v:288``)
     - equivalent, with the fill rows held
     - k-induction, depth 4, ``invariants/bank_op_rows.inv``
     - proved, 60 s
   * - memport_fill_rows_held
     - holds: a fill's rows stay fixed while the bank runs it
     - property-directed reachability, banks replaced by their sequence
     - proved, 539 s
   * - bank_sequence
     - holds: six busy cycles after a start, rows 0, 1, 2, 3, 0, 1, never
       ready while busy
     - property-directed reachability
     - proved, 1 s
   * - window_descriptor_bit, bank_tag_write_now (mutants that the bench
       catches)
     - counterexample
     - property-directed reachability
     - counterexamples at steps 3 and 7
   * - bank_op_rows_rows_free (the fill rows left free)
     - counterexample
     - property-directed reachability
     - counterexample at step 7
   * - bank_op_rows_short_invariants (the tag mutant's invariants only)
     - no proof
     - k-induction
     - induction step fails (undecided)
   * - memport_fill_ready_when_full, bank_sequence_short (a fill beat taken
       while the buffer is full; a sequence of five steps)
     - counterexample
     - property-directed reachability
     - counterexamples at steps 43 and 7

The invariants are asserted, so a wrong one fails the proof; the row with
too few of them shows that they don't make a proof pass by themselves. The
first attempt, with registers starting from independent states and the tag
walk modelled by its 35-cycle count, ran past 3,000 s on bank_op_rows with
no answer; property-directed reachability proved bank_tag_chip_enable in
1,354 s once both copies shared their start state.

What the proofs assume, and what stands behind each assumption:

- The bank's interface rules: no grant while it withholds, and an
  operation starts only when it is ready. The bank's own assertions check
  both in every bench run; they are not proved of the arbiter and the
  memory port.
- The tag walk comes only while the bank is idle, with no grant, operation
  or BIST start, and BIST takes the macros over only after seven cycles of
  ``bist_active`` (the controller waits eight), with no operation starting
  meanwhile. These are read from the memory port's and the BIST
  controller's RTL, and not proved.
- A fill's rows stay fixed while the bank runs the fill: proved of the
  memory port (memport_fill_rows_held), with the banks replaced by the
  sequence that bank_sequence proves of the bank.
- Behaviour in the first reset cycle, from a power-up state, is not
  compared: both copies are taken to leave it in one common state.

With these proofs the three survivors are equivalent mutants, and sign-off's
control figure of 85% (17 of 20) counts them as missed. In the whole
sign-off run of commit e2c7196 the check proved the ``spill`` mutant itself
and read 90% (18 of 20).

Because every macro is faulty in test=bist_fault, that run does
not show which BIST_FAIL bit belongs to which macro. The unit bench of the
control units checks that mapping one macro at a time.

Survivors of release 1.0
------------------------

The release run of sign-off (``--release``, on the build of commit b11532d)
left five of its 50 mutants alive, 29 of 30 over all modules and 16 of 20 in
control logic. Two of them, the window's ``spill`` term (102) and a bank's
tag chip enable (103), are the survivors proved above. The other three got a
test or a proof, and the RTL was not changed.

**Mutant 20**, ``sae_sort.v:134``, reads bit 19 of the key at place 3 as 0
in the first level of the network, where places 2 and 3 are compared. Key
bit 19 is index bit 17. The order changes only when the two indices agree
above bit 17, the one at place 3 has bit 17 set, and the one at place 2 is
larger below it. The burst run's windows hold two random 32-bit indices,
which agree above bit 17 in one window of 16,384, so no run reached the bit.

The new run, test=sort_order, takes each index bit b in turn. Two indices L
and H agree above b, H has b set, and L is larger below b, so a comparator
that misreads b puts H first. They fill the 14 arrangements of a window of
four that hold both, and the first pair of each index carries 1.0 and every
later one 2^-24. For b = 17 the window (L, L, L, H) then leaves the network
as (L, L, H, L) under the mutant. The run of L is split, so L gets two
updates, 1.0 and 2^-24, and its element ends at 1.0 instead of the model's
1 + 2^-23. Every index is used once, on a dense descriptor whose lines are
not held, so each element starts from 0 and takes its records alone, and a
split shows in the hit and record counters as well. test=burst runs the same
windows after its packets, because the bench already has the twelve runs
that sign-off's bench check allows, and sign-off's mutants check takes its
runs from that list.

The mutant was applied to a copy of the RTL (``high_entry`` key bit 19
forced to 0 at ``network[0].element[2]``), and both runs were built with
the bench's files on commit 35ee5dc:

.. list-table:: Direct runs of mutant 20
   :header-rows: 1

   * - Run
     - Simulator
     - RTL
     - Mutant 20
   * - test=sort_order
     - Verilator, sign-off's options
     - BENCH PASS
     - BENCH FAIL: 4 elements read ``3f800000`` for ``3f800001``, and
       CNT_HITS reads 0 for ``fffffff8``
   * - test=sort_order
     - four-state simulator
     - BENCH PASS
     - BENCH FAIL, the same errors
   * - test=burst
     - Verilator, sign-off's options
     - BENCH PASS
     - BENCH FAIL
   * - test=burst
     - four-state simulator
     - BENCH PASS
     - BENCH FAIL

**Mutant 99**, ``sae_lane.v:42``, takes ``count == 2'd2`` as 0 in the tail
enable of queue 2. The tail then does not load when a full queue pops. The
tail's value matters after that only if a push meets the full queue in the
same cycle, and the back end never pushes a lane for a bank where it shows
no space, so the mutant is equivalent. ``make proofs`` now proves it
(lane_tail_load) with a miter of the lane under two rules of its
neighbours. A lane is pushed only where ``bank_space`` is high, which is
combinational in ``sae_back`` (``lane_fits`` and ``grp_ready`` gate every
push) and is not proved. A queue is popped only while it holds an update,
which the arbiter asserts on its head lane, and the four-state simulator
checks that assertion in the bench runs of ``make bench-random``. Without
the first rule the same mutant gives a counterexample
(lane_tail_load_any_push).

**Mutant 104**, ``sae_map.v:60``, leaves the reset term out of the gate of
descriptor 8, so that descriptor's enable and hashed bits keep their old
values through a core reset. After every core reset the register block
reloads all sixteen descriptors while ``rx_tready`` is low, so the old
values are never used. ``make proofs`` proves the map unit and the mutant
equal (map_descriptor_reset) while each descriptor is loaded after a reset
before any group names it, and the same for the clock gate mutant that
drops the term from all sixteen gates (map_gate_reset_dropped). Both are
k-inductions whose invariants say that a descriptor's entry is equal in the
two copies once it has been loaded. The line address is a 44-bit sum, so
these two run on z3 and not on Yices. Without the reload rule the mutant
gives a counterexample (map_descriptor_reset_any_use). The reload rule is
read from the register block and the specification, and is not proved.

The closed window's gate in ``sae_window`` had the same kind of survivor in
``make gate-mutants``. It is proved with the window's miter, which now
compares the pair valid bits and the descriptor only while
``window_valid`` is high, since the sort network loads them only then
(window_gate_reset_dropped). The miter that compares them in every cycle
gives a counterexample (window_gate_reset_compared_always).
``tests/gate_survivors.csv`` names the two proofs.
