Clock gating in the core domain
===============================

The requirements ask for full scan with clock gating (Clocks and modes), but
the core_clk domain had no gates and every load-enabled register carried a
recirculating multiplexer, so the cell count, the clock tree and the power
were not those of the block as it will be built. The RTL now gates every
load-enabled group of the core domain through ``sae_clock_gate``, with the
load enable on the gate and ``scan_en`` on its test enable, as the
specification's section *Clock gating* lists them. The change was made after
the RTL freeze for that reason. The one-cycle arbitration and the
grant-to-write bound are unchanged, and so is every port latency: the bench
gives 2.788 updates per cycle and 1.000 beats per cycle, as before.

The zero-delay race
-------------------

Commit d3e9c40 took the counters off their gates because a zero-delay
simulation of a gated flop could take the value that its data source gets on
the same edge. We put a gate back on the counters and ran every simulator
that the project uses. None showed the race with the kit's gate: sign-off's
bench on the parent of d3e9c40 (counter enables straight from the event
strobes) and on 8e41df7 with the counters gated (registered events),
sign-off's coverage on the parent, the register block's unit bench there in
the four-state simulator and in Verilator, and the top-level smoke bench.
With a gate model that ANDs the enable into the clock without the latch, 31
of the unit bench's counter checks fail on the parent of d3e9c40: the event register changes after the
edge, the AND passes that change through while the clock is high, and the
gated counter gets a second pulse in the same time step and adds the next
cycle's events. So the cause is a gate model that is not a latch, and the
fix is that every simulation uses the latch. Sign-off takes its model from
the Liberty state table, the netlist simulations generate theirs from the
same table, and the unit benches use a latch model. ``tb_clock_gate`` (in
``tests/units/ctrl/run.sh``) drives a gate from a register that changes at
every edge and compares a gated counter with an ungated one. It passes with
both latch models, in the four-state simulator and in Verilator, and fails
with the latch-less model in ``tests/cases/clock_gate`` (689 and 704
errors). The counters have their gates again, and the descriptor shadows
keep reading only held data: re-testing their select inside the gated block
would be a recirculating multiplexer that hides the gate's enable.

Enables at the gates
--------------------

The worst setup path before gating ran from ``mem_fill_valid`` and
``mem_fill_last`` through the ready decode into the load enables of the 556
fill registers. A gate is clocked earlier than its registers, by its subtree
and its own delay, so the fill gates take only ``mem_fill_valid`` and the
registered fill state, one AND after the port; ``mem_fill_ready``, which
still takes the full decode, is unchanged. The grant register of each bank is
gated by the arbiter's registered offer while the bank does not withhold,
not by the grant, so the arbitration path into G is the same as before. The
lane queues' gates take the pop, which is the grant of the same cycle, and
are the longest register-driven enables. Their slack and the fill gates'
come from the release layout (run record of release 1.0).

Synthesis before and after
--------------------------

Both runs are ``make synth BUILD=... TOOL_THREADS=4``: before on a clean
export of 8e41df7 in a scratch build folder, after on 33ad326, whose RTL the
later commits of this change keep. Gates and
flip-flops are counted in the netlist by instance name: a flip-flop is
behind a gate when its clock pin is on a gate's output net.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (8e41df7)
     - After (33ad326)
   * - Clock gates
     - 16 (descriptor shadows, cfg_clk)
     - 173 (156 core_clk, 16 cfg_clk, 1 scan_clk)
   * - Flip-flops behind a gate
     - 1,184 of 20,772 (5.7%)
     - 19,324 of 20,772 (93.0%)
   * - Cells after synthesis (synthesis summary)
     - 82,331
     - 59,561
   * - Flip-flops (synthesis summary)
     - 20,772
     - 20,772
   * - Cell area after synthesis (synthesis summary)
     - 14,485.7 um2
     - 12,419.1 um2
   * - Estimated slack at 1,250 ps (synthesis summary)
     - +10 ps
     - +7 ps
   * - Start utilization, flow through global placement
     - 52.6% of the L (README, 4eef4f6)
     - 45.9% of the L (11,608 um2 of cells, 2,520 um2 of macros)
   * - Logic cells after layout
     - 94,064 (4eef4f6)
     - 70,004 (b11532d, release 1.0)
   * - Workload power and its clock part (sign-off power)
     - 88.5 mW, 8.38 mW of it in the clock network (4eef4f6)
     - 65.9 mW, 2.79 mW of it in the clock network (b11532d)
   * - Worst setup and hold slack at the gates (sign-off gating items)
     - descriptor shadow gates only, not recorded here
     - setup +158.6 ps at SS (fill buffer's upper half), hold +29.4 ps at
       FF (test port's shift register), b11532d

The 22,770 fewer cells are the recirculating multiplexers and their select
buffers. The outline stays as fixed at the freeze, so the start utilization
falls from 52.6% to 45.9%, which the placed-design check now reports as its
one fault (below).

.. list-table:: Flip-flops and gates by unit (instance-name prefix)
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Behind a gate, before
     - Behind a gate, after
     - Gates, after
   * - Queue behind combine
     - 4,237
     - 0
     - 4,224
     - 16
   * - Banks (four)
     - 4,148
     - 0
     - 3,528
     - 40
   * - Lanes (four)
     - 2,720
     - 0
     - 2,688
     - 32
   * - Memory port
     - 2,597
     - 0
     - 2,541
     - 24
   * - Map
     - 1,840
     - 0
     - 1,824
     - 18
   * - Combine
     - 1,710
     - 0
     - 1,334
     - 5
   * - Register block
     - 1,708
     - 1,184
     - 1,550
     - 26
   * - Sort
     - 807
     - 0
     - 804
     - 3
   * - Window
     - 530
     - 0
     - 520
     - 5
   * - Ingress
     - 286
     - 0
     - 260
     - 1
   * - Arbiter
     - 80
     - 0
     - 0
     - 0
   * - Test port
     - 57
     - 0
     - 17
     - 1
   * - BIST
     - 39
     - 0
     - 34
     - 2
   * - Top (reset synchronizers, in-reset flags)
     - 13
     - 0
     - 0
     - 0

The 1,448 flip-flops left on an ungated clock are the valid bits, counts and
state registers, the FP32 adders' stages (657, of which 365 in combine and
292 in the banks), the banks' held and known-dirty bits, the arbiter's lane
order and the AXI4-Lite registers.

Clocks running, no traffic
--------------------------

``tb/sae_idle_tb.sv`` resets all three domains for 16 core cycles, waits 200
cycles for the tag walk, and with ``+dump=FILE`` dumps the next 800 core
cycles, with all three clocks running and every input quiet. We ran it in
the four-state simulator on each synthesized netlist above, as the netlist
simulations of ``tests/netlist/netlist.mk`` run (cell models from
``tests/netlist/cell_models.py``, the macro models, 1ns/1ps), and counted
the rising edges at every flip-flop's clock pin in the dump. The count is converted to power with
1.05 fJ a clock pulse, the flip-flops' internal energy at TT that
OpenSTA's ``report_power`` gives for the ungated netlist with every flip-flop
clocked (16.8 mW for 1.61 x 10^13 pulses a second). That OpenSTA run reads
the TT Liberty files of the LVT and SLVT cells and the macros, the netlist
and ``constraints/func.sdc``, sets every activity to 0 with
``set_power_activity -global`` and ``-input``, so that only the clocks
toggle, and runs ``report_power``.

.. list-table::
   :header-rows: 1

   * - Figure, idle
     - Before (8e41df7)
     - After (33ad326)
   * - Flip-flop clock pulses per core cycle
     - 19,478
     - 1,353
   * - Gates that pulse
     - 0 of 16
     - 0 of 173
   * - Flip-flop clock power at TT, 800 MHz (estimate)
     - 16.3 mW
     - 1.1 mW

The figure leaves out the clock tree's buffers and wires, the gates' own
internal power, leakage and the macros, and it rests on a netlist before
placement, so it is an estimate of the flip-flops' share only. The layout's
idle figure will need the tree. OpenSTA's own activity did not serve: read
from the dump it put 2.4 x 10^8 transitions a second on the 800 MHz core
clock net behind the multiplexer, and without a dump it propagates the full
clock through a gate whose enable is constant 0.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check (commit)
     - Result
   * - ``signoff run signoff/sae.toml --only lock,design,bench,coverage -j 2``
       (33ad326)
     - pass: 17 of 17 bench items, 2.788 updates per cycle, 1.000 beats per
       cycle, lines 96.6% and branches 96.0% (96.9% and 96.6% before)
   * - ``signoff run ... --only mutants -j 2`` (95a2c65, and again on
       33ad326)
     - pass: 29 of 30 over all modules (96.7%), 17 of 20 in control logic
       (85%), the same four survivors both times (below)
   * - ``signoff run ... --only mutants -j 2`` (01f16cb, the bench with the
       random 32-bit index windows, and again on ec97454)
     - pass: 29 of 30 (96.7%), 16 of 20 in control logic (80%); the four
       survivors again, and the window's ``~spill`` in ``idle``, which
       ``make proofs`` proves equivalent (window_spill_in_idle) and which
       sign-off left undecided this time
   * - ``make gate-mutants BUILD=build TOOL_THREADS=4`` (7fb8ebc, three
       kinds)
     - 105 of 105 caught (35 gate sites): 85 by a bench run, 20 by the idle
       run alone; with no mutant every bench run passes and no gate pulses
       in idle
   * - ``make gate-mutants BUILD=build TOOL_THREADS=4`` (7f8fdbb, with the
       fourth kind, the reset term left out, on the 7 enables that have one)
     - 110 of 112 caught; the two reset-term mutants left are those of the
       map's descriptor gates and the closed window's gate, which no port
       shows (below)
   * - ``make TOOL_THREADS=8 gate-mutants`` (25f1f5a)
     - 5 minutes of wall time; its count was not recorded
   * - ``python3 tests/formal/prove.py --jobs 4`` (``make proofs`` at four
       jobs, 6c07522)
     - 11 of 11 as expected: the three equivalence proofs and the two
       properties pass, and the six bad inputs give counterexamples or no
       proof
   * - ``make ci-flow TOOL_THREADS=4`` (33ad326)
     - the netlist after global placement is equivalent to the RTL
       (EQUIVALENT, exit 0), the constraint checks pass with no constraint
       fault; the placed-design check fails on utilization alone (45.9%
       against 53% +/- 3)
   * - Netlist simulations on the synthesized netlist (33ad326), own cell
       models: ``netlist_tb`` +test=reset and +test=bist
     - pass: control outputs known after reset; BIST on all twelve macros
       from the test port and from CTRL
   * - Scan shift through all sixteen chains (the project's scan shift check
       on the netlist written from ``6_scan_chains.odb`` of 33ad326, with a
       buffer on each scan output, which the chain tracer needs)
     - pass: 16 chains of 1,298 or 1,299 flip-flops and 2 lockup latches
       traced as the stitching report lists them, and shifted through the
       gated groups
   * - ``tests/units/ctrl/run.sh`` (four-state simulator, seeds 1 and 2, at
       6c07522)
     - pass, 33 of 33: the gate bench and its bad input, the register block
       (also from a random start), test port, BIST, top smoke and the
       broken copies. tb_csr had failed already on 8e41df7 (17 errors),
       because its counter model predated the registered events and it
       expected SLVERR from STATUS in core reset; both follow the interface
       document now

The 20 mutants that only the idle run catches are the stuck-at-1 enables
of the banks' G, T, macro word, H, A1, A2, W, write history and pending tag
write gates, of combine's two stages and output, the sort stages, the
ingress beat, the closed window, the counters, BIST's fail bits and the test
port's shift register, and the descriptor load data's gate stuck at 1 and
inverted: each loads registers whose contents a valid bit, a state or an
unchanged source already makes right.

A core reset clears BIST's sequencer and fail bits, and a test port reset
the port's shift register, only through the reset term of their gates'
enables. Two runs now look at that: the BIST fault run ends with a core
reset alone and reads STATUS, BIST_FAIL and the test port's word clear
(it fails on a copy whose sequencer gate lacks the reset term, with
BIST_DONE still set), and reset_domains resets the test port between frames
with a 1 left in the top bit of the shift register, where the bench's
monitor requires ``tp_so`` to be 0. The reset terms of the map's descriptor
gates and of the closed window's gate change nothing at the ports: the
reload of all sixteen descriptors after a core reset, and ``window_valid``,
which reset clears on the ungated clock, make them redundant.

The sign-off mutant survivors of the run on 95a2c65 are a comparator bit of
the sort network (``sae_sort.v:134``, stuck at 0), the lane tail enable's
``count == 2'd2`` stuck at 0 (the tail then does not reload when a full queue
pops, which no input shows, since no push can meet a full queue), the bank's
tag chip enable stuck at 1 (proved equivalent before, ``make proofs``), and
the reset term of a map descriptor gate stuck at 0 (the descriptor's enable
and hashed bits then clear only at a load). The last two are control
mutants. By argument, neither new one is visible at the ports. No push can
meet a full lane queue, so the tail that a pop from a full queue leaves is
never read before the next push writes it. After every core reset the
register block reloads all sixteen descriptors while ``rx_tready`` is low,
which overwrites the enable and hashed bits before any pair is mapped.
Neither argument has a proof yet. The burst run now also sends windows of
repeated random 32-bit indices on a hashed descriptor, so that every key bit
of the sort network is compared, but the sort survivor still lives: that
comparator bit must also decide an order that changes a result, and the new
windows do not make it do so. It stays a survivor with no test.

The proofs follow the RTL through one change: the model checker runs in one
clock, so ``tests/formal/ungate.py`` writes each gated process as a process
on the gate's input clock that loads when the gate's enable is high, as the
latch-based gate does in a cycle model. The bank miter assumes that a grant
comes only with an offer and a start only with a request, as the arbiter and
the memory port guarantee; one invariant now holds for a valid update at A1
only, since A1 loads only behind one. The bad input of the fill property, a
ready high while the buffer is full, no longer breaks it, because the full
buffer's gates stay shut whatever the ready; its place is taken by the lower
half's gate held open.

Not run or open
---------------

- Sign-off gatesim needs the final layout's DEF (``files.def``) as well as
  the synthesized netlist, so it could not run before layout. On the
  release build (b11532d) it passed, 24 of 24 items. The layout figures
  (slack at the gates in every mode, the ten worst setup endpoints at SS,
  clock slew, hold at FF) are in the run record of release 1.0.
- Capture with gated groups is not simulated by any check. The scan-output
  crossing entry in ``signoff/scan_crossings.toml`` is regenerated by ``make
  scan-crossings`` after stitching and committed with the chains of the
  release build.
- The placed-design check held the start utilization to 53% +/- 3, which
  the fixed outline can no longer give (45.9%). It now holds the outline to
  the frozen box and the utilization under 56% (commit 25f1f5a).
- ``scan_en`` is not timed in any mode. The specification states that the
  test program changes it only with scan_clk held low.
- The top-level bench does not run from a random start state in any make
  target, and ``tests/units/ctrl/run.sh`` is run by no make target.
- The equivalence of the map's and the window's reset terms, and of the
  lane tail and map sign-off survivors, rests on argument, not proof.
