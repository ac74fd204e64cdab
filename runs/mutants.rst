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
     - equivalent, by argument; proved equivalent by sign-off's mutants
       check in the run of commit d24bffb, undecided in the run of 4eef4f6
   * - ``sae_bank.v:329``, tag chip enable stuck at 1
     - The write enable is unchanged, so only extra reads are added. Tag read
       data is used at H for a granted update and at step 2 of a bank
       operation, and chip enable was already high in both read cycles. A
       read never changes the stored tags.
     - equivalent, by argument
   * - ``sae_bank.v:288``, ``op_rows`` equal to ``operating``
     - Steps 4 and 5 gain reads of rows 0 and 1 and, for a fill, rewrites of
       those rows with the same fill buffer data, which stays until the
       operation ends. The extra read data comes after the eviction capture
       window, and the next update reads at its own G stage.
     - equivalent, by argument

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

The three equivalence arguments are reasoning only. In the second sign-off
run (commit d24bffb) the mutants check itself proved the first of them, the
``spill`` term of ``idle``, and caught 18 of the other 20 control mutants. In
the run of commit 4eef4f6, on the same RTL and bench, the same mutant
survived with no proof, so that proof is not counted on. For the two of
``sae_bank.v`` no proof has been run. Because every macro is faulty in test=bist_fault, that run does
not show which BIST_FAIL bit belongs to which macro. The unit bench of the
control units checks that mapping one macro at a time.
