Protocol models
===============

The memory port protocol and the bank pipeline are checked with two small
Murphi models in ``model/murphi``. ``make model`` translates each model to C
with rumur (the Debian package of that name), compiles it and explores every
reachable state. A run passes only when the verifier exits 0 within five
minutes and prints no error. ``make -C model/murphi broken`` runs deliberately
broken copies of the models, and each of them must end with a counterexample.

Both models use a tiny value domain so that data is checked as well as
control. Every update adds 1, every sum is taken modulo 3, and the models keep
a reference sum for each element beside the design's own copy. A lost,
doubled or stale operand shows up as a mismatch with the reference.

Memory port model
-----------------

The memory port model (``memport.m``) has one bank with one set and two lines
that map to it, one element a line and two record slots. The block and the
agent exchange the messages of the interface's *Memory port* section: update
records, two-beat fills, two-beat evictions with their dirty flag, and
``mem_clear`` from a core reset until the tag walk ends. Flush and BIST are
modelled at the level of the interface's *Flush* and *BIST* sections. Each
rule is one message or one step of the block, so every order of messages on
the three channels is explored.

The agent follows rules 1 to 5 and nothing more. It takes records and eviction
beats at any time, offers a fill of any line that it does not consider held,
reads memory for a fill when it offers the first beat, holds records for a
line from the first fill beat to the last eviction beat, and applies them with
the eviction. On ``mem_clear`` it takes every line back without data and
applies its held records. The block takes a fill into its fill buffer and
withholds its grants once the buffer is full. It then moves a valid victim
into the eviction output register and writes the line and its tag. At most one core
reset is explored, so that the states after it show any deadlock that a reset
would otherwise clear.

.. list-table:: Memory port properties
   :header-rows: 1

   * - Property
     - Kind
   * - The agent and the block agree on which lines are held (fill offered,
       fill buffer, tag or eviction register)
     - invariant
   * - A line has one copy in the block, and records are held only for held
       lines
     - invariant
   * - Every line, in whichever place holds it, plus the agent's held records
       equals the reference sum
     - invariant
   * - A fill reads memory only after every earlier record was applied, and a
       dirty eviction plus held records equals the reference
     - assertion
   * - A fill never arrives for a line that the block holds, and an eviction
       only for a line that the agent holds
     - assertion (unexpected message)
   * - After FLUSH_DONE every update is in memory or in a record that the agent
       has taken
     - assertion
   * - From every state the port can drain, and every line can return to the
       agent
     - liveness, and no state without a next step

Bank pipeline model
-------------------

The bank pipeline model (``bank.m``) fires one rule per ``core_clk`` cycle.
Each firing takes the cycle's inputs (the next queue head, ``mem_upd_ready``
and the arrival of a fill or flush) and moves every stage at once: grant,
G, T, H, A1, A2 and W, the tag and data macros, the history of the last three
array writes and the A2 result register. Every macro read is taken from the
words before the cycle's write, so a read on the same edge as a write returns
the old word. The operand sources follow the specification's table.

.. list-table:: Operand sources in the model
   :header-rows: 1

   * - Distance
     - Source at the A1 input
   * - 1
     - none, the grant is withheld for a cycle
   * - 2
     - A2 result register (the update now in W)
   * - 3, 4, 5
     - history entries 0, 1 and 2, newest first
   * - 6 or more
     - the word read in T

The model withholds a grant only for the reasons that the specification gives:
distance 1, a pending dirty tag write, no miss-record credit, and a fill or
flush that is waiting or running. Four credits are taken at grant, returned
at H on a hit and returned when a record leaves. A bank operation starts only
when G to W is empty and no tag write is pending, and it runs in one cycle. A
fill installs a line that the bank does not hold, with any value, and a flush
leaves the set invalid.

.. list-table:: Bank pipeline properties
   :header-rows: 1

   * - Property
     - Kind
   * - Every array write equals the reference sum for its element at grant, so
       no update is lost and the writes of an element come in grant order
     - assertion
   * - An eviction reads words equal to the reference and is dirty when the
       line was written
     - assertion
   * - A miss always finds a record slot, and the credits account for every
       update before H and every record
     - assertion and invariant
   * - No update asks for a tag write while one is pending or after the tag
       is dirty, and a fill's row writes never meet an update's write
     - assertion
   * - From every state the bank can go idle with no operation waiting
     - liveness

Sizes and results
-----------------

The bank model runs in two configurations because two lines with two elements
did not finish: it had explored 35 million states after ten minutes. The
first configuration has two lines in one set with one element, for tags, misses,
fills that evict another line, and every distance on one element. The second
has one line with two elements, for forwarding that must tell elements apart,
with misses after a flush.

.. list-table:: ``make model``, rumur v2025.02.02, four threads
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
     - Result
   * - memport
     - 1 set, 2 lines, 1 element, 2 record slots, 1 core reset
     - 578,403
     - 5 s
     - no error
   * - bank_lines
     - 1 set, 2 lines, 1 element, 4 credits
     - 626,562
     - 94 s
     - no error
   * - bank_elements
     - 1 set, 1 line, 2 elements, 4 credits
     - 729,630
     - 86 s
     - no error

Most of the bank model's time goes into the liveness check, which rumur runs
after the states have been explored.

Broken variants
---------------

Each broken variant changes one rule through the ``VARIANT`` constant, and
``make broken`` requires each to end with the counterexample below.

.. list-table:: ``make broken``
   :header-rows: 1

   * - Variant
     - Change
     - Caught by
   * - memport 1
     - The agent applies a held record at once
     - every line sums to the reference
   * - memport 2
     - BIST is refused on valid tags alone
     - agent and block agree on every held line
   * - memport 3
     - A flush stops taking the second beat of a fill
     - no state without a next step (deadlock)
   * - bank 1
     - No write history, so distances 3 to 5 read the array
     - array write loses an update
   * - bank 2
     - Grant at distance 1
     - array write loses an update
   * - bank 3
     - No dirty-bit bypass
     - second tag write for one set
   * - bank 4
     - The history is kept across a bank operation
     - array write loses an update
   * - bank 5
     - A bank operation starts while W is busy
     - eviction reads a stale word
   * - bank 6
     - A bank operation also waits for the queue head
     - the bank can always go idle (liveness)

Findings
--------

The models found four faults in the plan as written. Each is fixed in the
default models, and the specification must state the fix.

**Stale history after a bank operation.** A history that holds the last three
array writes keeps them for as long as no further write comes, however old
they are. Line A is filled with 0 and one update adds 1 to A.e, which enters
the history. A is then evicted (by a flush, or by a fill of B into the set),
the agent changes A in memory and fills it again. The next update to A.e
matches the old history entry and writes 2 instead of the new value plus 1.
The bank must invalidate the history at every bank operation and at BIST, or
keep only the writes of the last three cycles.

**BIST refusal must count the fill buffer.** The interface refuses BIST while
a line is held, and LINES_HELD is any valid tag. A fill of L into an empty set
is taken (both beats), the bank operation starts, and BIST is accepted because
no tag is valid yet. The operation writes L and its tag, and BIST's final
zeros then clear it, so the agent waits for L's eviction forever (the case of
design review finding R6 again). BIST must also be refused while the fill
buffer holds a line, from the first fill beat until the tag is written.

**A flush must finish a fill that it has started.** If the flush stops taking
fill beats while a fill has had only its first beat taken, the fill buffer
never empties and the flush never ends. The flush must take the second beat of
such a fill, install the line and then evict it. It stops taking fills only at
a first beat.

**A bank operation must not wait for the queue head.** When the fill buffer is
full the bank withholds its grants, so a queued update for the bank stays at
the head. An operation that waits for an empty queue as well as for an empty
G to W never starts. The first version of the memory port model had exactly
this fault, and bank variant 6 shows it cycle by cycle.

The default models also rest on these decisions, which the specification
should state:

* The fill buffer is freed when the line and its tag are written, and
  ``mem_fill_ready`` stays low until then.
* The bank may write the new line once the victim is in the eviction output
  register, before the agent has taken the eviction beats. A bank that waits
  for the agent there has a subset of the model's behaviour, so the invariants
  hold for it too, but its liveness was not checked separately.
* The forwarding match in H is made against the sources as they will stand at
  the A1 input. When W writes at the end of H, the update in W becomes history
  entry 0 and the entries move down by one.
* Forwarding matches on line address and element, and only an update that hit
  is a source. A miss neither writes nor forwards.
* The dirty bypass covers the cycles while the tag write is pending and the
  cycle after it. The pending write is made in the first cycle with G empty,
  which the withheld grant guarantees. The bypass keeps the stall to one
  withheld grant for each clean line that is hit, which is the only stall
  that the specification gives for it.
* A credit is returned at the end of H on a hit. The record queue holds four
  records for each bank, so with four credits a miss never finds it full.

Testbench cases
---------------

Every counterexample above is a case for the top-level testbench, with the sum
checked exactly:

* Two updates to one element granted one cycle apart, and two, three, four,
  five and six cycles apart, on a clean and on a dirty line.
* A line is hit once, flushed, changed in memory by a record and filled again,
  then hit on the same element within three array writes of its first hit.
* A fill of an empty set, with BIST_START written in every cycle from the
  first fill beat to the tag write. BIST must be refused and the line must
  come back on a later flush.
* A fill whose second beat is held back by the agent while FLUSH is written.
  The flush must take it and end with FLUSH_DONE and the line evicted.
* A fill that arrives while a lane holds a queued update for that bank.
* A fill that arrives one cycle after a hit is granted to another line of the
  set. The eviction must carry the hit's sum and the dirty flag.
* A record for L that reaches the agent after L's first fill beat was offered
  (checked by the agent's own assertions, which follow rule 3).

What the models leave out
-------------------------

The memory port model applies an update to its bank in one step, so the
pipeline inside a bank is left to the bank model. It has one bank and one set,
and it leaves out the ingress, descriptors, the register and test port
resets, the contents of a record beyond its line and the order of records on
the channel. It takes the agent's reaction to ``mem_clear`` in the same step as
the reset. The bank model has one bank and one queue head instead of four
lanes and the arbiter, a bank operation of one cycle, and no BIST or core
reset. Neither model has FP32 values. Sums modulo 3 are commutative, so the
models check that every update is applied once and in grant order, not the
rounding of a different order. A stale operand that misses exactly three
updates, or a multiple of three, would not be seen. We know of no way for one
to arise without a shorter loss in another trace, but the models do not prove
that.
