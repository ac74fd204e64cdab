Sparse accumulate engine: specification
=======================================

The sparse accumulate engine (``sae``) takes index and value pairs from the
NIC's receive pipeline and adds each value into an FP32 accumulator line. Four
banks hold 32 lines each. An update whose line is not held leaves the block as
an update record, and the NIC's memory agent applies it to memory. The agent
also decides which lines the banks hold, by filling lines into them and taking
evictions back. The block is one flat level in ASAP7 at 800 MHz, of about
50,000 cells and 12 SRAM macros.

Everything that can be seen at the ports and registers, including the reset
behaviour, the summation order, the mapping and the memory agent's rules, is
given in *Sparse accumulate engine: interface* (the interface document). This
specification explains how the block is built to meet it.

Data flow
---------

Pairs flow from the west edge toward the banks on the south edge::

   rx_* -> ingress -> window -> sort -> combine -> queue -> map
                                                            |
                                 lanes x4 -> arbiter and crossbar -> banks x4
                                                                      |
                                                  memory port <-> mem_*

A header beat selects one of 16 descriptors. The window unit groups the
packet's pairs into windows of ``SORT_WINDOW`` pairs, and the sort network
brings equal indices next to each other. The combine unit sums each run of
equal indices and compacts the survivors, so no two updates of one window
share an index. The map unit turns each update into a line address, a bank
and a set. Four merge lanes then offer up to four updates a cycle to the
banks, and each bank reads, adds and writes back one update a cycle.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Cycles
     - Work
   * - Ingress
     - ``sae_ingress``
     - core_clk
     - 1
     - AXI4-Stream slave and packet framing. After any reset, beats are
       dropped until the next header.
   * - Window
     - ``sae_window``
     - core_clk
     - 1
     - Collects ``SORT_WINDOW`` pairs of one packet and pads a short last
       window with invalid entries.
   * - Sort
     - ``sae_sort``
     - core_clk
     - 3
     - Batcher odd-even merge network on the key {invalid, index, position},
       two or three compare-exchange levels a cycle.
   * - Combine
     - ``sae_combine``
     - core_clk
     - 6 to 7
     - Segmented sum over log2 ``SORT_WINDOW`` levels of two-stage FP32
       adders, then compaction of the survivors to the front.
   * - Map
     - ``sae_map``
     - core_clk
     - 2
     - Holds the core's copy of the descriptors. Dense or hashed mapping,
       bounds check, bank and set.
   * - Lanes
     - ``sae_lane`` x4
     - core_clk
     - 1
     - Take one group of up to four updates a cycle in lockstep. Each lane
       keeps a 2-entry queue per bank, so a lane blocked on one bank still
       offers its updates for the others.
   * - Arbiter and crossbar
     - ``sae_arbiter``
     - core_clk
     - 1
     - Each bank grants its oldest queued update, one a cycle.
   * - Bank pipeline
     - ``sae_bank`` x4
     - core_clk
     - 6
     - Tag check, read, FP32 add with forwarding, write back.
   * - Memory port
     - ``sae_memport``
     - core_clk
     -
     - Update records, fill buffer, evictions and the flush sequencer.
   * - Registers
     - ``sae_csr``
     - cfg_clk and core_clk
     -
     - AXI4-Lite slave, descriptor shadows, control and status. The event
       counters and the descriptor load controller are on core_clk.
   * - BIST
     - ``sae_bist``
     - core_clk
     -
     - March C- over all twelve macros at once.
   * - Test port
     - ``sae_tport``
     - scan_clk
     -
     - Serial port to the chip test controller.

Adding up the table, a pair reaches its array write about 22 cycles after its
beat is accepted at a window of 8, when nothing waits in a queue. Two of these
latencies are fixed limits that cannot be pipelined away. Arbitration and
crossbar take one cycle from the registered lane queues, and grant to array
write may take at most 7 cycles, which the bank meets with exactly 6.

The front end from ingress to combine never stalls. Instead, ``rx_tready`` is
computed from the free space in the queue behind the combine unit, counting
each window already in flight as taken (a credit scheme). A group of up to
four updates leaves the map unit each cycle, and the four lanes take a whole
group or none of it. Groups keep window order, and each bank grants in arrival
order, which a small per-bank queue of lane numbers keeps. Each bank therefore
applies its updates in window order whatever the stalls, which is the order
that the interface document, section *Pair processing*, promises.

FP32 addition is done by one adder module (``sae_fpadd``, two register
stages), which serves both the combine unit and the banks. Its rounding and
special cases are those of the interface document.

Bank pipeline
~~~~~~~~~~~~~

.. list-table:: Bank stages
   :header-rows: 1

   * - Stage
     - Work
   * - G
     - Grant register. The tag and data read addresses go to the macros.
   * - T
     - Tag and data words come out of the macros.
   * - H
     - Tag compare and forwarding match. A miss leaves for the record queue.
   * - A1
     - First adder stage. The forwarded operand is chosen at its input.
   * - A2
     - Second adder stage, whose result register feeds forwarding.
   * - W
     - Array write.

Once granted, an update does not stall. Any hold is a grant withheld at the
arbiter, for one of these reasons:

* an update to the same element was granted in the previous cycle
  (distance 1, below),
* a hit on a clean line needs a tag write to set dirty, and the single-port
  tag macro needs a free cycle for it,
* the bank has no miss credit,
* BIST is running,
* a fill, eviction or flush is about to start or is in progress.

A bank has four miss credits. One is taken at grant and returned at H when the
update hits. A miss holds its credit until its record leaves the bank. This is
what lets a granted update go on without stalling when ``mem_upd_ready`` is
low.

The data macro takes its read address at the end of G and its write at the end
of W, and a read on the same edge as a write returns the old word. Take an
update U2 to the same element as an earlier update U1, granted *d* cycles after
it. U2 finds U1's sum as follows.

.. list-table:: Forwarding by distance
   :header-rows: 1

   * - Distance *d*
     - Source of U2's operand
   * - 1
     - Not ready, so the bank withholds U2's grant for one cycle
   * - 2
     - A2 result register
   * - 3, 4, 5
     - History of the last three array writes (address and data)
   * - 6 or more
     - The array

For example, with U1 granted in cycle 0, U1 is written at the end of cycle 5.
At *d* = 5, U2 reads the array at the end of cycle 5, on the same edge, and
gets the old word, so U1's sum must come from the write history. The match is
computed in H and applied at the A1 input, so the timing loop is A1, A2 and one
multiplexer. A pending tag write is seen by a later update to the same set
through a bypass in the same way.

A bank operation (fill, eviction or flush step) starts only when the pipeline
from G to W is empty and no tag write is pending, which is at most six cycles
after the last grant.

Memories
~~~~~~~~

.. list-table:: Macros
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Organization
   * - Data
     - ``fakeregfile_128x64`` (1R1W)
     - 8, two per bank
     - 8.36 x 33.6
     - Row = {set, element[3:2]}, macro = element[1], half word =
       element[0]. 32 lines of 64 bytes per bank.
   * - Tag
     - ``fakeram_32x46`` (single port)
     - 4, one per bank
     - 6.08 x 11.2
     - One entry per set holding the 44-bit line address, valid and dirty.

A line of 16 elements therefore spans four rows in each of its bank's two data
macros, and one fill beat of eight elements writes two rows in each. The tag
keeps the whole line address, so an eviction takes its address straight from
the tag.

Each macro sits behind a wrapper (``sae_ram_data``, ``sae_ram_tag``) that holds
the BIST input multiplexers. The kit provides typical timing views only for
these macros, so sign-off derates them by 10% and any figure that rests on them
is an estimate. The kit's behavioural models are not usable, so we keep models
of our own, which return the old word on a read that meets a write to the same
row.

After a core reset each bank walks all 32 sets and clears their tags. The walk
ends 35 cycles after the core leaves reset, and ``mem_clear`` stays high until
then. BIST ends with a
read of zeros, which leaves all tags invalid as well.

Memory port
~~~~~~~~~~~

The memory port carries three valid/ready channels to the agent. An update
that misses leaves as one 128-bit record. A fill brings a line into the block
in two 256-bit beats. The block takes the whole line into its one-line fill
buffer first, then the bank reads the set's tag, evicts a valid victim (two
beats, with its dirty flag), writes the new line and finally its tag. A flush
from the registers stops ingress at a packet boundary, drains the pipeline,
stops fills, evicts the valid lines, and reports done only after the agent
has taken all records and eviction beats.

The agent owns each line that the block does not hold, and it must follow five
rules, which the interface document gives in section *Memory port*. In short,
the agent does not fill a line that the block still holds, does not make
records or evictions wait for its fills, applies records for a held line
together with that line's eviction, and treats all lines as returned without
data while ``mem_clear`` is high. The testbench's agent follows the same rules
and checks them.

BIST is refused while any line is held, so software flushes first.

This protocol and the bank pipeline are model-checked before their RTL is
written. The two models, what they check, what they leave out and what their
writing decided are described in the protocol model document.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Drives
     - Relation
   * - core_clk
     - 1.25 ns
     - 35 ps
     - Ingress to banks, memory port, BIST, counters
     - Reference
   * - cfg_clk
     - 2.5 ns
     - 75 ps
     - AXI4-Lite and the register file
     - Divided from core_clk outside the block, rising with every other
       core_clk edge. Paths between the two are timed, not synchronized.
   * - scan_clk
     - 10 ns
     - 75 ps
     - Test port in all modes, all flip-flops in shift and capture
     - Asynchronous to both

Setup is timed at SS 0.63 V 100 C and hold at FF, with 5% OCV and a hold
uncertainty of 8 ps on all clocks. The specification gives no setup
uncertainty for scan_clk, so cfg_clk's is used.

A test-mode clock multiplexer (``sae_clock_mux``, one kit AO22 cell driven by
``test_mode`` and its inverse) sits at the root of the core_clk tree and
another at the root of the cfg_clk tree. With ``test_mode`` high both trees
are driven from scan_clk. ``test_mode`` is a static pin, so the multiplexer
needs no glitch protection. Clock gates (``sae_clock_gate``, the kit's
``ICGx1_ASAP7_75t_L``) sit at unit level, one for each register group that
loads under an enable (173 in all, see *Clock gating* below), with their test
enable on ``scan_en``, so all gates are open during shift.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Constraints
     - Case analysis
     - Clocks
   * - func
     - ``constraints/func.sdc``
     - ``test_mode`` = 0, ``scan_en`` = 0, macro inputs from the banks
     - core_clk, cfg_clk, scan_clk
   * - shift
     - ``constraints/shift.sdc``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - scan_clk
   * - capture
     - ``constraints/capture.sdc``
     - ``test_mode`` = 1, ``scan_en`` = 0
     - scan_clk
   * - bist
     - ``constraints/bist.sdc``
     - ``test_mode`` = 0, ``scan_en`` = 0, macro inputs from BIST
     - core_clk, cfg_clk, scan_clk

Capture is timed as a separate mode because a test port flip-flop on the direct
scan_clk tree can launch into a core flip-flop behind the multiplexer. That
path sees the whole insertion delay of the core tree as skew, and its hold
must close at FF.

Clock trees
~~~~~~~~~~~

The tree builder makes one tree behind each clock multiplexer and a small
direct tree of scan_clk for the test port. It uses BUFx4 to BUFx12f buffers,
a BUFx12f at each root, clusters of at most 24 sinks, at most 40 um of wire
between two of its cells, and a slew target at the sinks of 45 ps at SS,
15 ps under the clock-path slew limit, which leaves room for the route.
Clock wires are estimated with M5's resistance and capacitance, since the
platform's default estimate is about three times M5's resistance.

The constraints of every mode limit the slew on clock paths to 60 ps
(``set_max_transition -clock_path`` on every clock, in
``constraints/clocks.sdc``), at every corner, and the trees are built to meet
it at SS. Sign-off's own bar for the kit is 60 ps at the register clock pins
at TT. That bar protects the flip-flops' clock-to-output delay and their setup
and hold times, which all move with the clock edge, the pulse width that
flip-flops, clock gates and macros need, and the clock gates' enable setup.
Each of these costs more at SS for the same edge, and setup is closed there,
so we state the limit at SS as the edge that costs a cell the same share of
its delay as 60 ps does at TT. The kit's tables give:

.. list-table:: Cost of a 60 ps clock edge over a 5 ps one
   :header-rows: 1

   * - Cell and arc, load
     - TT
     - SS
     - SS edge with the TT share
   * - SDFHx1 CLK to QN rise, 2.88 fF
     - 48.3 to 57.3 ps (+19%)
     - 68.7 to 80.5 ps (+17%)
     - 66.6 ps
   * - SDFHx1 to SDFHx4 CLK to QN, rise and fall, 1.44 to 11.5 fF
     - +10% to +24%
     - +9% to +22%
     - 63.8 to 71.4 ps
   * - ICGx1 CLK to GCLK rise, 2.88 fF
     - 18.0 to 22.3 ps (+24%)
     - 26.0 to 32.4 ps (+25%)
     - 56.5 ps
   * - ICGx1 CLK to GCLK rise, 11.5 fF
     - 46.4 to 51.0 ps (+10%)
     - 69.9 to 76.7 ps (+10%)
     - 62.0 ps

The flip-flops would allow about 64 ps at SS, and the clock gates 56 to 62 ps
depending on their load. We take 60 ps, which is sign-off's figure at TT as
well, so that one limit holds at every corner. At 2.88 fF, 60 ps costs a
gate 0.2 ps more than the TT share, which is accepted. At both corners 60 ps
lies between the 40 and 80 ps points of the flip-flops' setup and hold
tables, so the timer interpolates there. At SS a 60 ps edge raises the
enable setup of an ICGx1 from 44 ps to 54 ps (sign-off times it with the
gating checks), and the flip-flops' minimum pulse width follows the edge at
about 60 ps, a tenth of core_clk's 625 ps phases. The macros' views are typical only and flat from 9 to 227 ps of clock edge,
so they give no figure of their own, and their clock pins are held to the
same 60 ps.

Three kinds of clock driver lie outside the builder's own buffers, and each
is set up for the limit at SS:

- Each clock multiplexer (an AO22x2) and each clock gate drives a single
  BUFx12f beside its output, which drives the loads that the builder hung on
  it. The builder usually gives them one root buffer of its own, and the flow
  adds a buffer only where it did not. On the placement of commit 8e41df7,
  the cfg_clk multiplexer drove two tree buffers and a clock gate directly,
  and its loads saw 66 ps at SS (run record *Clock slew at the slow
  corner*). A gate's clock pin is a sink of the tree above it and gets the
  builder's 45 ps target, which it missed there only because it hung on the
  multiplexer.
- A clock gate whose output is still above the builder's 45 ps at SS by the
  placement estimate is sized up through ICGx2, ICGx3 and ICGx4, which have
  the same clock pin (2.13 fF). The flow finds every kit ICG in the netlist,
  so a gate of a core_clk register group gets the same buffer and sizing as
  the sixteen descriptor gates of cfg_clk, and the builder builds each
  gated subtree below the gate's buffer.
- The twelve macros are taken off the tree before it is built, since the
  builder would give them a tree of their own clocked well ahead of the
  registers. Each one then gets a BUFx24 beside its clock pins, fed from the
  net above the leaf buffer of the nearest flip-flop that shared its clock.
  A data macro's two clock pins (25 fF each) and their wire come to over
  50 fF, beyond the 46 fF end of a BUFx12f's tables, and a BUFx12f gave
  63 ps at SS in the same run. The BUFx24 has the same input capacitance, so the net that
  feeds it is unchanged.

The own clock tree check reads the limit back from each mode's constraints
and fails a mode whose clocks have none. It judges the slew at every pin of
the trees (ports, buffers, gates, multiplexers, register and macro clock
pins) at SS, TT and FF in every mode, on the extracted parasitics.

cfg_clk's tree is much smaller than core_clk's, so its registers would be
clocked about 140 ps early, and every path between the two clocks would need
hold cells. BUFx4 balance buffers are put between cfg_clk's root buffer and
its multiplexer, which delays the functional clock only, until cfg_clk is
within half a buffer of 10 ps ahead of core_clk at the placement estimate.
The 10 ps allow for the route, which adds about 16 ps at SS on the balance
buffers' side.

Hold is repaired at FF with the kit's HB delay cells, which are barred
everywhere else, in two steps. The tree stage repairs on placement estimates
and keeps a 3 ps margin for the change to extracted wires. Global routing
does not repair hold. The ECO stage then repairs, on the extracted wires,
every endpoint that ends under 2 ps, which leaves room for the wires of its
own cells and for sign-off's extraction. Both margins come on top of the 8 ps
hold uncertainty.

The 3 ps margin was measured on one routed netlist, timed once on placement
estimates and once on its extracted wires, endpoint by endpoint
(``make hold-margin`` at commit 8205b2c, whose flow is that of the third
route). The table gives the change (estimated less extracted slack) over the
endpoints whose extracted hold slack is within 50 ps, in each mode at FF.

.. list-table:: Hold slack lost to extraction at FF (ps)
   :header-rows: 1

   * - Mode
     - Endpoints
     - Mean
     - Sigma
     - 90%
     - 99%
     - 99.9%
     - Worst
   * - func
     - 40,193
     - -0.3
     - 1.7
     - 0.8
     - 2.8
     - 6.3
     - 30.3
   * - shift
     - 40,197
     - -0.4
     - 1.9
     - 0.8
     - 2.9
     - 6.9
     - 34.0
   * - capture
     - 40,325
     - -0.3
     - 1.8
     - 0.8
     - 2.9
     - 7.7
     - 31.4

The margin covers 99% of these endpoints. A margin for the worst one
(34 ps) would put cells on thousands of endpoints that never need them, so
the few beyond 3 ps that end near zero are left to the ECO stage, which sees
their real wires.

Most of the hold cells sit on port paths in shift and capture. There every
input port counts from the register nearest the mean scan_clk arrival, so
these port paths get no credit for a shared clock path. On the layout of the
third route the mean arrivals of core_clk and cfg_clk at their registers lay
within 5 ps of each other at every corner (see the run record of the third
route). On release 1.1 cfg_clk's mean arrival is 20 ps later at SS and 13 ps
later at FF (run record *Release 1.1 review*).

Phase between core_clk and cfg_clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip divides cfg_clk from core_clk, and each rising edge of cfg_clk is
meant to reach the block's pin together with a rising edge of core_clk. The
block is designed to accept a phase error of 15 ps either way at its pins, at
every corner: a cfg_clk edge may arrive up to 15 ps before or after its
core_clk edge.

A phase error moves every cfg_clk register against every core_clk register by
the same time. With cfg_clk late by 10 ps, the paths from core_clk to cfg_clk
lose 10 ps of hold slack and gain 10 ps of setup slack, and the paths from
cfg_clk to core_clk do the opposite. Early cfg_clk swaps the roles. So the
error allowed in each direction is the smaller of two slacks, which on the
final layouts of the two releases are (run record *Release 1.1 review*):

.. list-table:: Worst slack between core_clk and cfg_clk in func mode (ps)
   :header-rows: 1

   * - Check
     - Bounds cfg_clk
     - 1.0 SS
     - 1.0 FF
     - 1.1 SS
     - 1.1 FF
   * - Hold, core_clk to cfg_clk
     - late
     - 43.4
     - 21.4
     - 43.4
     - 12.9
   * - Setup, cfg_clk to core_clk
     - late
     - 346.8
     - 733.9
     - 326.7
     - 716.7
   * - Hold, cfg_clk to core_clk
     - early
     - 76.6
     - 26.0
     - 104.5
     - 49.5
   * - Setup, core_clk to cfg_clk
     - early
     - 664.6
     - 904.3
     - 680.6
     - 907.4

The slacks already contain the 8 ps hold uncertainty and the setup
uncertainties of 35 and 75 ps, and the phase error comes on top of them.
Setup leaves over 300 ps in both directions, so hold at FF sets the limit.
The two hold slacks at FF add up to the window that the shortest crossing
paths leave for the error: 47.4 ps on release 1.0 and 62.4 ps on release 1.1.
Their data paths take 60 to 85 ps at FF (for example ``core_down`` to
``core_down_cfg``). Where the window sits is decided by the balance buffers
of cfg_clk, which stop within half a BUFx4 of their target, and half a BUFx4
is 7.4 ps at FF. With the trees balanced as intended, the narrower window
leaves 47.4 / 2 - 7.4 = 16.3 ps either way, and we take 15 ps.

On the final layout, every path between the two clocks must therefore keep
at least 15 ps of slack, setup and hold, at every corner in both directions.
Release 1.0 does (21.4 and 26.0 ps). Release 1.1 and its metal-only change 1,
which keeps the base layers' clock trees, accept cfg_clk at most 12.9 ps late
and 49.5 ps early, so they miss the late side by 2.1 ps at FF. For them the
chip must keep to the integration notes' limits.

From release 1.3 the constraints carry the phase error. The clock
definitions add 15 ps to the uncertainty of every path between core_clk and
cfg_clk, in both directions, for hold and for setup, in func and bist, the
two modes where both clocks run. Those paths are timed with 23 ps of hold
uncertainty, and with 50 ps of setup uncertainty into core_clk and 90 ps
into cfg_clk, while every other path keeps 8 ps, 35 ps and 75 ps. Hold
repair then pads the shortest crossing paths by the phase error, wherever
the tree stage's balance buffers leave the two trees.

The own check ``make check-phase`` reads the final layout with the phase
error set to 0, takes the smaller of the two slacks that bound each side,
and confirms it by shifting cfg_clk at its pin by that amount, where the
worst slack must come out at zero. ``make signoff`` fails when either side
is under 15 ps in any mode and corner. Release 1.3 accepts:

.. list-table:: Phase error accepted by release 1.3, in ps (check-phase on the release build)
   :header-rows: 1

   * - Mode
     - Corner
     - cfg_clk late
     - cfg_clk early
   * - func
     - SS
     - 73.0
     - 119.8
   * - func
     - TT
     - 50.1
     - 78.1
   * - func
     - FF
     - 38.2
     - 51.9
   * - bist
     - SS
     - 73.0
     - 119.8
   * - bist
     - TT
     - 50.1
     - 78.1
   * - bist
     - FF
     - 38.2
     - 51.9

Hold at FF still binds both sides. Late cfg_clk is bounded by the hold of
``u_csr.acknowledge`` into ``u_csr.write_response[1]`` and early cfg_clk by
a descriptor's size or base bit into the core's load register. Setup leaves
over 350 ps either way. The two modes give the same figures, because bist
mode differs from func only at the macros' ports, which no crossing path
reaches.

Clock gating
~~~~~~~~~~~~

Every register group that loads under an enable takes its clock through a
clock gate (``sae_clock_gate``), and the gate's enable is the group's load
enable. The registers behind a gate have no recirculating multiplexer, so each
pulse of the gated clock writes them. A group with a synchronous reset has its
domain's synchronized reset in the enable (``enable || !rst_n``), so that a
reset clears the group whatever its functional enable. Registers that load at
every edge (valid bits, counts, state registers, the adders' own stages) stay
on the ungated clock, as do groups of fewer than eight flip-flops, where the
gate would cost more than the multiplexers that it replaces. The arbiter's
queues of lane numbers stay ungated as well, because their enable is the grant
and the one-cycle arbitration stays as it is.

.. list-table:: Gated register groups
   :header-rows: 1

   * - Unit
     - Group
     - Gates
     - Enable
   * - Ingress
     - Beat data and its descriptor
     - 1
     - Data beat accepted (``data_open``)
   * - Window
     - Buffer, one gate a place
     - 4
     - A pair is placed there (``placed_valid``)
   * - Window
     - Closed window (pairs, valid bits, descriptor)
     - 1
     - A window closes or spills, or reset
   * - Sort
     - Each registered stage
     - 3
     - The stage's input valid
   * - Combine
     - The two stages of each level, and the output window
     - 5
     - The stage's input valid
   * - Queue behind combine
     - Each of the 16 entries
     - 16
     - A group is written to the entry
   * - Map
     - Core's descriptor copy, one gate a descriptor
     - 16
     - A load of that descriptor, or reset
   * - Map
     - First stage and group output
     - 2
     - ``take``, and ``output_free & pass``
   * - Lanes
     - Head and tail of each bank queue of each lane
     - 32
     - Head: a pop, or a push into an empty queue. Tail: a push behind a
       held head, or a pop from a full queue
   * - Bank (each)
     - G: grant register
     - 1
     - The arbiter holds an update for the bank (``grant_offer``) and the
       bank does not withhold
   * - Bank (each)
     - T: update
     - 1
     - ``g_valid``
   * - Bank (each)
     - T: macro outputs
     - 1
     - ``t_valid`` or a bank operation
   * - Bank (each)
     - H: update
     - 1
     - ``t_valid``
   * - Bank (each)
     - A1: key, addend, stored word, operand select
     - 1
     - ``h_valid``
   * - Bank (each)
     - A2 key, W key
     - 2
     - ``a1_valid``, ``a2_valid``
   * - Bank (each)
     - Write history (keys and sums)
     - 1
     - ``w_valid`` or any history entry valid
   * - Bank (each)
     - Pending tag writes
     - 1
     - A clean hit, or a pending write issued
   * - Bank (each)
     - Operation set, line and kind
     - 1
     - Operation requested for the bank while it is not operating
   * - Memory port
     - Record slots, one gate a slot
     - 16
     - A record written to the slot
   * - Memory port
     - Output record
     - 1
     - A slot taken (``any_slot & (!out_valid | mem_upd_ready)``)
   * - Memory port
     - Fill buffer, lower half
     - 1
     - ``mem_fill_valid`` while the buffer is empty
   * - Memory port
     - Fill buffer, upper half and line address
     - 1
     - ``mem_fill_valid`` while the buffer is not full
   * - Memory port
     - Eviction line and dirty flag; eviction rows, one gate a row
     - 5
     - Victim read; victim row returned
   * - Register block (core_clk)
     - Descriptor load data; event counters, one gate a counter
     - 10
     - Load settling; a nonzero increment, a clear or reset
   * - BIST
     - Sequencer; fail bits
     - 2
     - Start, not idle, or reset; a compare, a start or reset
   * - Test port (scan_clk)
     - Shift register and busy flag
     - 1
     - ``tp_sel``, or reset
   * - Register block (cfg_clk)
     - Descriptor shadows, one gate a descriptor
     - 16
     - A write to that descriptor, or reset

That is 156 gates in core_clk (40 of them in the four banks), one in the
test port and the 16 descriptor shadow gates in cfg_clk, 173 in all, and
synthesis keeps every one. Each gate is instantiated in the module of the
registers that it clocks, and its output drives only them. The write history
shifts at every edge while any of its entries is valid, because A1 finds a
forwarded sum one place further on than H matched it.

A few gated groups still hold some of their bits at a pulse, because one
pulse writes only part of the group: the pending tag writes (an insert
writes one of four slots), the descriptor shadows (one word of four, under
byte strobes) and the fields of the BIST sequencer. Some load-enabled
registers stay on the ungated clock with their multiplexer: the banks' held
and known-dirty bits (one bit a write), the arbiter's queues of lane numbers,
the AXI4-Lite channel registers in cfg_clk, and groups under eight
flip-flops. The stages of the nine FP32 adders (657 flip-flops) load at every
edge, but their inputs come from gated registers, so in an idle block they
take the same values again.

Position in the tree
^^^^^^^^^^^^^^^^^^^^

The gates sit between the tree behind the clock multiplexer and their
registers. The tree builder takes each gate's clock pin as a sink of the
core_clk tree and builds a subtree below the gate's output with the same
buffers, cluster size and slew target as the rest. It balances through the
gate, so a gated register is clocked within the tree's skew of its ungated
neighbours, and the gate itself is reached earlier by the insertion delay of
its subtree and by its own delay. With the kit's BUFx4 at SS (64 ps into a
cluster of 23 fF at a 40 ps input slew), a gate of up to 24 registers has
one level below it, about 60 ps, and a gate of up to 576 registers (the queue
entries, the fill buffer halves) two levels, about 110 ps. The gate's own
delay (``CLK`` to ``GCLK``) at SS is 29 to 46 ps into 3 to 6 fF at a 20 to
40 ps input slew. No gate is cloned or merged by synthesis, and the scan
chains are stitched through gated and ungated registers alike.

Every gate is the kit's ICGx1, and the flow may not size it. Its output slew
at SS is 70 ps into 5.8 fF at a 40 ps input slew, so each gate must drive
only the root buffer of its subtree, placed beside it, to keep the gate's
output within the clock-path transition limit.

Enable timing at the gate
^^^^^^^^^^^^^^^^^^^^^^^^^

The gate's latch closes at the rising edge on its clock pin, and its setup
(``ENA`` to ``CLK``) at SS is 41 to 54 ps for slews of 10 to 40 ps. At
800 MHz and SS an enable launched by a register therefore has

  1,250 ps - 35 ps (uncertainty) - 50 ps (setup) - 110 ps (subtree) - 45 ps (gate) = 1,010 ps

from its register's clock, less the OCV on the two clock paths. Most
register-driven enables are a decode of a few registers. The longest are the
lane queues' (the pop is the arbiter's grant of the same cycle, after the
lane number queue, the 4:1 multiplexer of lane heads, the key compare with G
and the bank's withhold) and the record slots' (a miss after the 44-bit tag
compare in H, then across to the memory port).

An enable that contains a port has far less. Memory port inputs arrive
625 ps after the edge, and in the test modes' hold repair the port may get a
delay cell (about 43 ps at SS), which leaves
1,250 - 625 - 35 - 50 - 110 - 45 - 43 = about 340 ps for the input buffer,
the wire and the logic up to the gate. Before gating, the
block's worst setup path ran from ``mem_fill_valid`` and ``mem_fill_last``
through the ready decode into the load enables of the 556 fill registers. The
fill enables are therefore built from ``mem_fill_valid`` and the registered
fill state only, one AND gate after the port. ``mem_fill_last`` and the ready
decode are left out of them. A beat that is offered but not taken writes only
a half that holds no line yet (the lower half while the buffer is empty, the
upper half before the last beat), and the fill state, which still takes
``mem_fill_last`` and the ready decode, moves on only with a taken beat. So
``mem_fill_ready`` and every latency at the memory port stay as they were.
The output record's enable takes ``mem_upd_ready`` through one OR and one
AND, and the ingress beat register's enable is the accepted data beat, from
``rx_tvalid`` and ``rx_tuser`` with registered state (500 ps input delay,
about 555 ps left).

The lane queues' enables contain the pop, which is the arbiter's grant of the
same cycle, so they lie on the one-cycle arbitration path. The arbitration is
not changed for them. The grant register (G) of each bank is gated by the
arbiter's registered ``offer`` (an update waits for the bank), not by the
grant, so the path from the lane heads through the arbiter into G is the same
as before, and the grant still sets ``g_valid``. G then also loads an offered
update that loses the key compare, which ``g_valid`` marks as empty. Its
gate stays shut while the bank withholds (no credit, a pending tag write, a
bank operation, the tag walk or BIST), and ``withhold`` comes from the bank's
registers and the memory port's request. The grant-to-write
bound is not touched, since every bank stage keeps its valid chain on the
ungated clock.

Hold at a gate is easy, because the gate is clocked earlier than the
registers that launch its enable, by its subtree's insertion delay. Paths out
of a gated register start from a clock that the tree has balanced with the
others and need no more hold repair than before. ``scan_en`` reaches every
gate's test enable and every scan flip-flop. It is held by case analysis in
each mode, so its changes between shift and capture are not timed. The test
program changes it only with scan_clk held low for a whole scan_clk period
(10 ns), so that it settles at every gate latch, which is open while the
clock is low, and at every scan flip-flop before the next edge.

Sign-off times each gate's enable as a setup and hold check on its ``ENA``
pin in every mode. On the release layout the worst setup at a gate is
+158.6 ps at SS, at the fill buffer's upper half from ``mem_fill_valid``, and
the worst hold +29.4 ps at FF, at the test port's shift register from
``tp_sel`` (run record of release 1.0).

Shift, capture and BIST
^^^^^^^^^^^^^^^^^^^^^^^

In shift (``test_mode`` and ``scan_en`` high) the test enable opens every
gate, so every flip-flop of every chain shifts on every scan_clk edge,
whatever the functional enables. In capture (``scan_en`` low) each gate
follows its functional enable, which is computed from the scanned-in state, so
a gated group captures only where its enable is high, as in functional use.
The gate's latch is not on a chain, and its enable is observed through the
registers it clocks. A gate's test enable is tied to ``scan_en`` alone, never
to ``test_mode``, so capture tests the enables.

BIST runs in functional clocking. The sequencer and the fail bits are gated
by BIST's own enables. While BIST owns the macros the banks withhold every
grant and the memory port takes no fill, so the banks' and the memory port's
gates stay shut, apart from the fill buffer's, which a fill offered during
BIST opens with no effect.

Resets
^^^^^^

The enables of groups with a reset take their domain's synchronized reset:
core_clk groups ``core_sync_rst_n``, the register block's cfg_clk groups
``cfg_sync_rst_n`` and the test port ``tp_sync_rst_n``. A reset of one
domain alone therefore clears that domain's gated groups on the same edge as
its other registers and leaves the other domains' gates alone. Groups without
a reset (data that a valid bit qualifies) are not cleared and need not be.

Simulation
^^^^^^^^^^

A gated register must take the same value as an ungated register on the same
edge. In a zero-delay simulation that holds when these are true, in RTL and
in netlists alike:

- The gate is simulated as the kit's cell: a latch that is open while the
  clock is low, ANDed with the clock. Its enable is taken before the edge, so
  an enable that changes after the edge neither cuts nor adds a pulse. A model
  that ANDs the enable without the latch is not used.
- The clock path from the clock port through the test multiplexer and the
  gate to the registers holds only continuous assignments and combinational
  cell models. The gated edge then arrives in the same time step and the same
  scheduling region as the ungated one, before any register changes.
- Every register, the enable's sources included, is written with
  nonblocking assignments, and no enable is written with a blocking
  assignment in a clocked process.
- Testbenches drive the block's inputs at the falling edge, or with
  nonblocking assignments, and make related clocks (core_clk and cfg_clk)
  in one process with blocking assignments in the same time step.

The sign-off bench and the netlist simulations in Verilator take the gate's
model from the Liberty state table. The project's four-state netlist
simulations take it from the cell models generated from Liberty, and the unit
benches from a model of the same latch. A unit bench of the gate
(``tb_clock_gate``) drives the enable from a register that changes at every
edge and compares a gated counter with an ungated one. It passes with both
latch models and fails with a model that has no latch, which is how a
zero-delay race between a gated register and its data comes about.

Most gates only save power: a register behind them holds data that a valid
bit qualifies, so an enable stuck at 1 changes no output. The enables are
therefore checked in two ways. Every enable stuck at 0, stuck at 1 and
inverted, and every enable with its reset term left out, must fail a bench
run, or make a gate pulse in an idle run, in which the block has left reset
and finished its tag walk and its clocks run with no traffic. In that run no
gate may pulse at all. The reset terms of the map's descriptor gates and of
the closed window's gate are redundant at the ports (the descriptors are
all reloaded after a core reset, and reset clears ``window_valid``), so
their mutants are not caught. ``make proofs`` proves both mutants
equivalent at the unit's outputs, the map's on condition that every
descriptor is loaded after a core reset before a pair names it.

Resets
~~~~~~

Each domain has its own reset port (``core_rst_n``, ``cfg_rst_n``,
``tp_rst_n``) and a reset synchronizer (``sae_reset_sync``). The kit's
scan flip-flops have no asynchronous clear, so all registers reset
synchronously. For that to be safe, both edges of the reset pass through the
synchronizer's two flip-flops. If assertion reached the registers directly, a
reset falling just before a clock edge could clear some registers on one edge
and others on the next, or leave them metastable, while another domain reads
them. With both edges synchronized, every register of a domain clears on the
same edge, two or three cycles after the port falls. In test mode the
synchronizer is bypassed and the port acts directly.

Each domain's in-reset flag is taken from its synchronized reset, not from the
port. The core and register flags go to each other, the core flag goes to the
test port, and the test port flag goes to the core, so no port accepts a
transfer while the logic behind it is in reset. Its crossing delay is part of
what each minimum reset length covers. The minimum lengths, what a reset of
each domain does alone, and how each port behaves meanwhile are given in the
interface document, section *Clocks and resets*.

The core's copy of the descriptors is reset by the core reset only. A register
reset clears the shadows in the register block, and the core's copy is
reloaded from them at the next packet boundary once the reset ends, like any
descriptor load (interface document, section *Descriptors*).

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - Register writes, control strobes, descriptor loads, cfg in-reset flag
     - cfg_clk
     - core_clk
     - Registered, timed path between synchronous clocks
   * - Counters, status, load acknowledgements, core in-reset flag
     - core_clk
     - cfg_clk
     - Registered, timed path between synchronous clocks
   * - Core busy (reset or tag walk)
     - core_clk
     - scan_clk
     - ``sae_sync``
   * - Test port in-reset flag
     - scan_clk
     - core_clk
     - ``sae_sync``
   * - BIST start request and its acknowledgement
     - scan_clk, core_clk
     - core_clk, scan_clk
     - Level request held until the acknowledgement returns, each through
       ``sae_sync``
   * - BIST status (busy, done, refused, fail bits)
     - core_clk
     - scan_clk
     - ``sae_sync``, changed in a fixed order, paths bounded as a group

The BIST status bits cross into scan_clk through separate synchronizers, so
bits that change together can arrive one scan_clk edge apart. The core
therefore changes the bits that a reader pairs one core_clk cycle (1,250 ps)
apart, and the port must take them in that order. At the end of a run the
fail bits settle a cycle before BIST_DONE rises, and BIST_DONE rises a cycle
before BIST_BUSY falls. From release 1.4 a start clears BIST_DONE a cycle
before it clears the fail bits (interface document, *BIST*).

The order holds as long as the later change is never taken on an earlier
scan_clk edge than the earlier one. A first stage may take a change that
lands up to 250 ps before its edge one edge late (design review G54), and
the synchronizer models of the testbench do the same. Take the delay *d* of
a bit's path from the core_clk edge to its first stage, counted against that
stage's scan_clk insertion, so that the insertion at both ends is included.
If the earlier change has delay *d1* and the later one *d2*, the later change
lands 1,250 ps + *d2* - *d1* after the earlier one. A scan_clk edge that can
take the earlier change late comes at most 250 ps after it, so the order
holds while *d1* - *d2* < 1,000 ps.

The constraints give the 15 paths a set_max_delay of 400 ps and a
set_min_delay of -100 ps from core_clk to scan_clk, with clock latency
included. The timer takes the setup time and 75 ps of uncertainty off the
upper bound and adds the hold time and 8 ps to the lower one, so every *d*
lies within a 500 ps window and no two paths differ by 500 ps or more. That
leaves half of the 1,000 ps as margin. The window is placed so that the
layout's paths have about the same slack at both ends, at the slow corner
for the upper bound and at the fast corner for the lower one. The hold
checks of these paths are not cut, because a false path on them would
override the lower bound.

For example, take a start from CTRL after a run that found 0xFFF, and leave
out the setup and hold times, which only narrow the window. BIST_DONE falls
on edge E and reaches its first stage at E + 325 ps at the latest
(400 ps - 75 ps). The fail bits clear on the next edge and land at
E + 1,250 ps - 92 ps = E + 1,158 ps at the earliest (-100 ps + 8 ps). The
two changes are at least 833 ps apart, so a scan_clk edge that takes
BIST_DONE late can no longer take the fail bits on time, and a status word
with BIST_DONE set holds the run's result. Releases up to 1.4 bound each
path alone, to 1,250 ps without clock latency. Under that bound BIST_DONE
could land at E + 1.15 ns and the fail bits at E + 1.30 ns, and a scan_clk
edge at E + 1.32 ns could then take the cleared fail bits and the fall of
BIST_DONE an edge late, a word of 0x2000 that reads as a passing run.

``make check-status-order`` reads each path's insertion at both ends, its
data delay and its arrival at SS, TT and FF in func and bist mode, and fails
when the largest difference between two bits is over the window that the
constraints leave, or when that window is wider than 500 ps.

Floorplan
---------

The outline is the 4:3 box, W wide and H tall, without its northeast quarter
(x > W/2 and y > H/2). That notch belongs to the NIC's descriptor cache and
holds no cell, pin, wire or strap of ours.

The L is sized for 53% utilization of the synthesized cells, scan flip-flops
included, and the macros. The first estimate was 13,000 scan flip-flops
(``SDFHx1``, 0.3645 um2 each) and 37,000 other cells of about 0.1 um2 on
average, which the table adds up.

.. list-table:: First-estimate outline
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 13,000 flip-flops at 0.3645 um2
     - 4,740
   * - 37,000 other cells
     - 3,660
   * - 8 data macros at 8.36 x 33.6 um
     - 2,247
   * - 4 tag macros at 6.08 x 11.2 um
     - 272
   * - Total
     - 10,920
   * - L at 53% (10,920 / 0.53)
     - 20,600
   * - Box (L / 0.75)
     - 27,470

A 4:3 box of 27,470 um2 is 191 x 144 um, which we round to 190 x 145 um
(27,550 um2, with 20,660 um2 in the L).

The trial synthesis came out far larger than this estimate: 82,550 cells with
20,745 flip-flops at a window of 4, and 109,642 cells at 8 (see the run record
of the trial synthesis). The window is therefore 4, and the outline follows
from that netlist by the same arithmetic.

.. list-table:: Outline from the trial synthesis
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Synthesized cells without macros
     - 11,999
   * - Scan swap, 20,707 flip-flops at +0.073 um2 each
     - 1,510
   * - Macros
     - 2,519
   * - Total
     - 16,028
   * - L at 53% (16,028 / 0.53)
     - 30,240
   * - Box (L / 0.75)
     - 40,320

A 4:3 box of 40,320 um2 is 232 x 174 um. We take 234 x 175.5 um (41,067 um2,
with 30,800 um2 in the L), which puts the L at 52.7% once the taps are in. The
west leg is 117 um wide and the notch starts at (117, 87.75).

The units are placed along the data flow, from the ingress pins on the west
edge to the banks in the south strip. Global placement holds the sort network
to its region under the half-pitch straps of section *Power grid*, and the
other units are where the placer puts them. The table gives the regions of
the built block (``doc/images/units.png``, ``make unit-image``), and ``make
unit-area`` gives the share of each unit's cell area inside them.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Units
   * - South strip, full width, up to about 70 um
     - Banks 0 to 3 from west to east, each tile W/4 wide with its two data
       macros side by side and its tag macro, and each bank's pipeline
       between and above its macros. The memory port's registers fill the
       rows between the macros and the south edge beside their pins, and
       the strip above banks 1 to 3.
   * - West leg, west edge (x < 12 um)
     - Ingress and window, beside the west-edge pins
   * - West leg, x 10 to 28 um, y 52 to 136 um
     - Sort network, held there at global placement, under M5 and M6 straps
       at half the pitch (section *Power grid*)
   * - West leg, x 12 to 45 um, and the west part of bank 0's tile
     - Combine
   * - West leg, centre
     - Queue
   * - West leg, east side along the notch
     - Map
   * - Below the notch (y 60 to 88 um), from x = 70 um, just west of the
       inner corner, to x = 220 um
     - Lanes, with the arbiter and crossbar among them, centred about
       25 um east of the inner corner
   * - West leg, northwest (x < 70 um, y > 140 um)
     - Registers and test port, beside the north-edge pins

The sort network lands beside the window without guidance, in a strip next to
the ingress pins, and not in the centre of the north half where the plan had
put it. Its region and its straps were moved there, and the region keeps it
there when the netlist changes. Holding the lanes, arbiter and crossbar
around the inner corner as well was tried (see the run record of placement
held to the plan). The core clock tree's latency then rose by about 100 ps,
and setup at global route fell from +34.8 to +21.0 ps, so they are left where
they land. That is still beside the corner, and midway between the banks.

The macros stand 12.96 um (48 rows) above the south edge. The rows under
them hold the memory port's registers and port buffers beside their 738 pins.
With only 6.48 um there, the memory port's nets crossed the macros on M5 and M6
and the router could not finish (see the run record of the first route).

All macro pins lie on one edge (west in R0, on M4), and each macro is oriented
so that this edge faces its bank's pipeline. Macro and pin placement,
keep-outs and the notch are set by script from object queries, and a check in
CI holds the placed design to this plan (utilization, empty notch, pin sides,
macro orientation, routing layers, chains).

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Length
     - Interfaces
     - Pins
   * - West
     - 175.5 um
     - Ingress
     - 292
   * - South
     - 234 um
     - Memory port (records, fill, eviction, ``mem_clear``)
     - 738
   * - North of the west leg
     - 117 um
     - AXI4-Lite, test port, scan, clocks and resets
     - 149

The densest edge, the south, has one pin per 0.32 um, against vertical tracks
every 0.036 um on M3. No pin is placed on the two edges of the notch. The
clocks and resets enter near x = 45 um, in the middle of the west leg's north
edge, to keep them away from the corner that is farthest from a VDD bump.

Power grid
----------

The chip's bumps sit at the centres of its 45 um squares, at (22.5 + 45 i,
22.5 + 45 j) from the box's lower-left corner. A bump is VDD where i + j is
even and VSS where it is odd. A bump whose centre lies over the notch is the
neighbour's. On the 234 x 175.5 um outline there are twenty sites, and the
four in the two northeast columns of the top two rows lie over the notch.

.. list-table:: Bump sites on the 234 x 175.5 um outline
   :header-rows: 1

   * - j (y)
     - i = 0 (x = 22.5)
     - i = 1 (x = 67.5)
     - i = 2 (x = 112.5)
     - i = 3 (x = 157.5)
     - i = 4 (x = 202.5)
   * - 3 (y = 157.5)
     - VSS
     - VDD
     - VSS
     - VDD, over the notch
     - VSS, over the notch
   * - 2 (y = 112.5)
     - VDD
     - VSS
     - VDD
     - VSS, over the notch
     - VDD, over the notch
   * - 1 (y = 67.5)
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 0 (y = 22.5)
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

We use sixteen bumps, eight of each net. Each lands on a 16 um square pad,
which contacts every M9 strap of its net beneath it along the pad's length. The
sign-off IR analysis therefore feeds each such strap at points 2.4 um apart
along the pad, from 0.8 um inside one edge to 0.8 um inside the other (the
generated power sources in signoff/, written by ``scripts/bump_sources.tcl``
from the grid itself). The bumps at x = 112.5 lie
4.5 um inside the west leg, so their pads reach 3.5 um past the inner edge at
x = 117 in the top two rows. Our straps stop at that edge, so those two pads
feed us over 12.5 of their 16 um.

.. list-table:: Layers
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - vertical, horizontal
     - Signals. M1 and M2 also carry the follow-pin rails.
   * - M3, M4
     - vertical, horizontal
     - Signals
   * - M5, M6
     - vertical, horizontal
     - Signals, and straps at a 5.4 um pitch (2.7 um over the sort network,
       and M5 at 2.7 um over each macro)
   * - M7
     - vertical
     - Signals, and straps 0.544 um wide at a 10.8 um pitch (5.4 um over each
       macro)
   * - M8
     - horizontal
     - Power only, VDD and VSS straps 1.8 um wide in pairs every 5.625 um
   * - M9
     - vertical
     - Power only, VDD and VSS straps 1.8 um wide in pairs every 5.625 um, at
       least two of each net under every bump pad

The sort network shuffles eight 64-bit pairs at each level and switches more
than any other unit, so it needs both signal tracks and strap density on M5 and
M6. Its straps there are at half the pitch used elsewhere. Three M5 straps
(x = 9.5 to 20.3 um) and fifteen M6 straps (y = 52.9 to 128.5 um) stand
midway between the core's, so the pitch is 2.7 um from x = 6.8 to 23 um and
from y = 50.2 to 131.2 um. That covers the sort network's placement region
(x 10 to 28 um, y 52 to 136 um) except its east 5 um and top 5 um, and holds
74% of its cell area.

The macros' supply pins are M4 stripes across their full width. With the core
grid alone, one thin M5 strap of each net crossed a data macro, and the first
sign-off of the routed block found the macros of the south strip 10 mV below
the cells around them. Each macro therefore has a grid of its own: M5 straps
0.216 um wide every 2.7 um on its pins, the core's M6 straps across them, and
M7 straps every 5.4 um up to the M8 mesh. A strap band across the whole strip
on M6 gave a little less drop, but left the router 160 faults over the data
macros, where the bank's nets cross on M5 and M6.

The limit is 3% static drop per rail at 1.25 times the peak-workload power. The
peak workload is the testbench's sustained run (test=workload), with 1.5 mW
added for each data macro and 0.4 mW for each tag macro, since the abstracts
carry no power. Static drop is linear in current, so the limit at the
workload's power is 3% / 1.25 = 2.4%, and that is the figure that sign-off
checks. At the typical corner's 0.7 V, 2.4% is 16.8 mV, which we plan as
follows.

.. list-table:: IR budget at the workload's power
   :header-rows: 1

   * - Path
     - Drop (mV)
   * - Bumps through M9 and M8
     - 8.0
   * - M7 down to M5 and M6
     - 4.0
   * - Follow-pin rails
     - 4.8
   * - Total
     - 16.8

The hub at the inner corner is well fed, 21 um from a VSS bump and 25 um from a
VDD bump. The drop is worst where a point is farthest from any bump of its
net. On the 234 x 175.5 um outline those points are the following.

.. list-table:: Farthest points from a bump
   :header-rows: 1

   * - Net
     - Point
     - Nearest bump of the net
     - Distance
   * - VDD
     - (234, 87.75), east end of the notch's south edge
     - (202.5, 22.5)
     - 72 um
   * - VDD
     - (0, 175.5), northwest corner
     - (22.5, 112.5)
     - 67 um
   * - VSS
     - (234, 0), southeast corner
     - (202.5, 67.5)
     - 74 um
   * - VSS
     - (0, 0), southwest corner
     - (22.5, 67.5)
     - 71 um

The budget must hold at these points. An early IR run on the placed trial
netlist read 0.94% on VDD and 1.21% on VSS (see the run record of the early IR
estimate), but it took a uniform activity and 28.5 mW. The same estimate
(``make ir``) on release 1.5's placed design reads 0.86% on VDD and 1.08% on
VSS at 35.8 mW (run record *Release 1.5*). The workload's power on
the routed block is 88 mW, and 62 mW of it is drawn in the south strip, by the
macros and the bank pipelines between them. On the first grid sign-off read
3.43% and 4.11%, with the macros 10 mV below their neighbours. The macros' own
straps, the M8 pairs at the M9 pitch and the wider M8 and M9 straps described
above are the result (see the run record of the second route). On the final
grid, sign-off reads 1.30% on VDD and 1.67% on VSS at the workload's power,
with the worst points at the tag macros of banks 2 and 3 (see the run record
of the second sign-off). Bank 3's corner of the strip, 74 um from a VSS bump,
stays the weakest region on VSS.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

The logic draws most of a cycle's charge just after the clock edge, faster
than the bumps can deliver it, so that charge comes from the capacitance
between VDD and VSS near the cells. Two parts of the block provide it: the
decap cells that the finishing stage places in the free sites, and the logic
that does not switch in that cycle.

The charge per cycle is Q = P / (V f) at f = 800 MHz, with the workload's
power from the power check of the release 1.0 sign-off run. We give it at
the nominal 0.7 V and at the slow corner's 0.63 V, where the same power
draws more charge. We size for the logic and the clock tree. The macros are
given separately, because their power rests on the placeholder tables of
their Liberty views and the estimates of 1.5 mW and 0.4 mW that sign-off
adds, and because their own decoupling lies inside them, where the
abstracts say nothing about it.

.. list-table:: Charge per cycle at the workload's power
   :header-rows: 1

   * - Load
     - Power (mW)
     - Q at 0.7 V (pC)
     - Q at 0.63 V (pC)
   * - Logic and clock tree (2.79 clock, 3.16 sequential, 1.74
       combinational)
     - 7.69
     - 13.7
     - 15.2
   * - Macros (44.65 from their Liberty views, 13.6 added)
     - 58.25
     - 104.0
     - 115.6

The droop budget is 5% of the supply, 35 mV at 0.7 V and 31.5 mV at
0.63 V, for the charge of one cycle. The slow corner times the cells at
0.63 V, 10% under nominal, so every loss between the chip's supply and the
cells must fit in that 10%. On the release build the static drop at the
workload's power is 1.22% on VDD and 1.55% on VSS, 2.8% together. The 5%
for the cycle's droop leaves 2.2% for the chip's regulation and package,
which the chip must confirm. The capacitance that the budget asks for is
C = Q / dV, taking the whole charge of a cycle from local capacitance. That
is a bound, because the bumps deliver part of the charge within the cycle,
but we have no package model to say how much.

.. list-table:: Capacitance for a 5% droop
   :header-rows: 1

   * - Load
     - At 0.7 V
     - At 0.63 V
   * - Logic and clock tree
     - 392 pF
     - 484 pF
   * - Macros
     - 2.97 nF
     - 3.67 nF

The kit's Liberty has no entry for its decap cells. We searched every NLDM
file of the platform (each group, threshold flavour and corner) and found
no DECAP, FILLER or TAPCELL cell, so no timing or power view gives a decap
a capacitance or a leakage, and sign-off's power check counts none. The
kit's transistor netlists and BSIM-CMG models do allow a derivation. ``make
decap-cells`` runs ``spice/decap_cells.tcl``, which takes the cells from
the kit's netlists and puts each one on a supply of its own in the deck
``spice/decap_cells.sp``. The imaginary part of the supply current at
800 MHz gives the capacitance, and the operating point gives the leakage.
The figures below are from ``spice/decap_cells.txt``, which that run wrote.
A decap cell is a cross-coupled NMOS and PMOS pair whose gates hold the
charge. DECAPx2b, whose two extra devices are diode-connected, is not
used. Note that ngspice ignores four parameters of the model cards that the
compiled model does not know (version, coremod, capmod and nseg). The cards
set capmod to 0, which is the model's default.

.. list-table:: Decap cells (typical: TT, 0.7 V, 25 C; slow: SS, 0.63 V, 100 C)
   :header-rows: 1

   * - Cell
     - Width (um)
     - LVT, typical (fF)
     - LVT, slow (fF)
     - SLVT, typical (fF)
     - LVT leakage, typical (pA)
     - SLVT leakage, typical (pA)
   * - DECAPx1
     - 0.216
     - 0.402
     - 0.331
     - 0.406
     - 3.3
     - 4.3
   * - DECAPx2
     - 0.324
     - 0.803
     - 0.661
     - 0.813
     - 6.6
     - 8.6
   * - DECAPx4
     - 0.540
     - 1.607
     - 1.322
     - 1.625
     - 12.8
     - 17.2
   * - DECAPx6
     - 0.756
     - 2.410
     - 1.984
     - 2.438
     - 19.2
     - 26.0
   * - DECAPx10
     - 1.188
     - 4.017
     - 3.306
     - 4.063
     - 31.9
     - 43.1

DECAPx10 gives 12.5 fF/um2 and DECAPx1 6.9 fF/um2, so the stage places the
largest cell that fits. We use the LVT flavour. SLVT gives 1% more
capacitance for 35% more leakage, and the flops and the clock tree are LVT
as well. The leakage is small either way. The 62,062 LVT decaps of
release 1.1 leak 1.1 nA at typical, under 1 nW.

The logic that does not switch adds its own capacitance. The same deck
gives 8.1 fF/um2 for an idle INVx2 and 5.4 fF/um2 for an idle NAND2x1 at
the typical corner (6.8 and 4.5 at the slow one). Over the 12,591 um2 of
logic cells that is 68 to 102 pF at typical. The part that switches in a
cycle, P / (V^2 f) = 19.6 pF, must be taken off, which leaves about 50 to
80 pF. This is an estimate. Flip-flops, 60% of the cell area, were not
simulated, because their stored state needs a clocked run.

The stage fills each 5.4 um bin at the weight of its region. A bin's region
is the one that holds the largest share of its cell area: the sort network,
the banks (their pipelines and macros), or the rest. The table gives each
region's logic and clock power per area in the release 1.0 workload
(``make decap-regions`` on the release layout with sign-off's instance
powers), the capacitance per area that a 5% droop asks for at typical, and
what the region holds with every free site filled, counting the logic's
own capacitance at the NAND2x1's 5.4 fF/um2.

.. list-table:: Regions of the release layout
   :header-rows: 1

   * - Region
     - Area (um2)
     - Free sites (um2)
     - Logic and clock (mW)
     - Density (mW/mm2)
     - Needed (fF/um2)
     - Held when full (fF/um2)
     - Weight
   * - Sort network
     - 991
     - 584
     - 0.25
     - 250
     - 12.8
     - 8.8
     - 1.0
   * - Banks
     - 8,882
     - 1,860
     - 2.96
     - 333
     - 17.0
     - 3.8
     - 1.0
   * - Rest
     - 20,734
     - 10,655
     - 4.48
     - 216
     - 11.0
     - 8.1
     - 1.0

The banks' logic is the densest, and their macros add 44.65 mW in the same
bins. The sort network's bins are not denser than the rest in this
workload, although the network switches at every level. Every region asks
for more than it can hold, so every weight is 1.0, and every free site that
a decap fits takes one. The weights stay in the flow's settings, so that a
region can be filled partly once it asks for less.

The decaps go in after routing, in the finishing stage, ahead of the
fillers. Their M1 obstructions lie inside free sites, where the router has
no M1 wire, and the router's check on the final database finds 0
violations with them, as without them (see the run record of the decap
fill). Moving one decap onto a logic cell
gives 8 violations (6 shorts and 2 spacing), so that check does see them.
Placing them before routing would take the sites that hold repair and the
ECO stage place their cells in. Like fillers and taps, decaps have no logic
and stay out of the netlist.

.. list-table:: Decaps of release 1.1 (``make decap-regions`` on the release build)
   :header-rows: 1

   * - Region
     - Decaps
     - Area (um2)
     - Typical (pF)
     - Slow (pF)
   * - Sort network
     - 2,773
     - 571
     - 6.7
     - 5.6
   * - Banks
     - 10,644
     - 1,651
     - 18.5
     - 15.2
   * - Rest
     - 48,645
     - 9,727
     - 114.4
     - 94.2
   * - Total
     - 62,062
     - 11,949
     - 139.6
     - 115.0

With the logic's own 50 to 80 pF, the block holds about 190 to 220 pF at
typical against the 392 pF that the bound asks for, about half. Taken whole
from local capacitance, a cycle's charge would then droop the supply by
about 60 to 70 mV (9 to 10%), so the 5% budget holds only if the chip's
bumps and package deliver about half of the charge within the cycle. That
is not shown, and it is listed as an open item.

Spare cells
-----------

The routed block carries spare cells, so that a late logic fix can be made
in the metal layers alone, without new base layers. They stand in small
clusters spread over the placed logic. Each cluster holds the common ECO
gates in small drive strengths, two scan flip-flops and two tie cells, and
every other cluster also holds a clock gate. All are LVT cells of the kinds
that the design already uses.

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - Type
     - Cell
     - Count
     - Area (um2)
   * - ``nand2``
     - NAND2x1
     - 2
     - 0.175
   * - ``nor2``
     - NOR2x1
     - 2
     - 0.175
   * - ``and2``
     - AND2x2
     - 1
     - 0.087
   * - ``or2``
     - OR2x2
     - 1
     - 0.087
   * - ``aoi21``
     - AOI21x1
     - 1
     - 0.117
   * - ``oai21``
     - OAI21x1
     - 1
     - 0.117
   * - ``ao22``
     - AO22x1
     - 1
     - 0.131
   * - ``xor2``
     - XOR2x2
     - 1
     - 0.160
   * - ``inv``
     - INVx1
     - 2
     - 0.087
   * - ``buf``
     - BUFx2
     - 2
     - 0.146
   * - ``sdfh``
     - SDFHx1
     - 2
     - 0.729
   * - ``tielo``
     - TIELOx1
     - 2
     - 0.087
   * - Every cluster
     -
     - 18
     - 2.100
   * - ``icg``, every other cluster
     - ICGx1
     - 1
     - 0.262

The library has no two-input multiplexer, so the AO22 with a spare inverter
serves as one, as it does in the clock multiplexers. XOR2x2 is the smaller of
the two XOR cells that the design may use, since the xp sizes are barred.
A spare is named ``spare_<cluster>_<type>_<n>`` (for example
``spare_12_nand2_1``), so that an ECO script finds the nearest free spare of
a type by its name.

Reach
~~~~~

A spare is only of use where the detour to it fits in the path that the fix
lands on. We give an ECO gate and its detour 5% of the 1,250 ps cycle at SS,
62.5 ps, about the worst setup slack of the release layout (+57.3 ps in func),
so that a fix on any path with that slack still closes. The gate is a NAND2x1
at 3 fF and a 10 to 20 ps input slew, 25 ps in the kit's SS Liberty. The
driver of the net and the spare are x1 cells, which add 5.1 ps for each fF at
SS, and the wire is the flow's signal estimate, 32.3 ohm and 0.173 fF for
each um. A spare at Manhattan distance d from the logic puts 2d of wire into
the path, d out to the spare and d back.

.. list-table:: ECO detour at SS for a spare at distance d (um)
   :header-rows: 1

   * - Item
     - Delay (ps)
     - At d = 20 um
   * - Spare gate
     - 25
     - 25.0
   * - Driver and spare charging d of wire each, 2 x 5.1 x 0.173 x d
     - 1.77 d
     - 35.4
   * - Wire RC of the two halves, 2 x 0.5 x 32.3 x 0.173 x d\ :sup:`2` / 1000
     - 0.0056 d\ :sup:`2`
     - 2.2
   * - Total
     -
     - 62.6

The reach is therefore 20 um: every placed logic cell must lie within 20 um,
in Manhattan distance, of the centre of a cluster (the mean of its cells'
centres).

Placement of the clusters
~~~~~~~~~~~~~~~~~~~~~~~~~

The clusters stand on a diagonal lattice, the points (i, j) with i + j even of
a grid that divides the core in steps of at most 14.5 um. On our core that is
16 by 12 steps of 14.49 by 14.45 um, which also puts the notch's inner corner
on a grid point. The cells nearer to one site than to any other form a
diamond around it, and no point of the core lies farther than half the sum of
the two steps, 14.47 um, from its site. That leaves 5.5 um of the reach for
the cluster's own width and for legalization. A square grid with the same
reach would need twice the sites, because a Manhattan circle is a diamond.

Every site whose diamond holds placed logic or rows gets a cluster, however
few cells that logic is, because those cells would otherwise lie up to twice
the site spacing from the next cluster. Rows count even where they are empty
at this step, since the clock tree and the repairs of later stages place
their buffers there. The cluster stands at the point whose largest distance
to the diamond's logic and rows is least. In the coordinates x + y and x - y
a Manhattan distance is the larger of the two differences, so that point is
the middle of the logic's bounds in those coordinates, and it is never
farther from any of those cells than the site itself. Where it falls on a
macro, within 3.35 um of one (the halo and half a cluster) or in the notch,
the cluster goes to the diamond's logic cell or row point nearest to it
instead.

The L's core less the macros is 27,620 um2, and a diamond covers 2 x 14.49 x 14.45 = 419 um2, so
the block needs at least 66 clusters, and the sites along the edges add
more. The placed-design check holds the block to that floor, to the full
mix in every cluster, to a clock gate in every other one, and to the reach.

.. list-table:: Spare cells of release 1.1
   :header-rows: 1

   * - Item
     - Value
   * - Clusters
     - 89, 45 of them with a clock gate
   * - Spare cells
     - 1,647
   * - Area
     - 198.7 um2 (89 x 2.100 + 45 x 0.262), 1.7% of the 11,608 um2 of logic
       cells at the start of placement and 1.6% of the 12,528 um2 of logic
       and hold cells in the final layout
   * - Farthest placed logic cell from a cluster
     - 16.1 um, against the reach of 20 um
   * - Utilization of the L's core at the start of placement
     - 46.9% without spares, 47.5% with them

The figures come from the release build (run record of release 1.1). The step
runs in the detailed placement stage, after repair and before legalization,
so that the legalizer places the spares with everything else. They are then
fixed, and marked so that no later repair sizes, buffers or removes them or
their tie nets. Every stage sets the marks again when it loads the design.

Ties, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

Every input of a spare is tied low, and its outputs are left open. The first
tie cell of a cluster holds the 28 inputs of its gates, and the second the
inputs of its flip-flops and clock gate (11 with a clock gate, 8 without).
The clock pins are on that tie net too, not on a clock net, so the clock tree
builder never sees them and the timer finds no clocked path through a spare.
An ECO that puts a spare flip-flop or clock gate to use moves its clock pin
from the tie net to the nearest leaf net of the tree.

The spare flip-flops stay off the scan chains, with SI and SE tied low. On a
chain they would add shift cycles that test nothing while they are unused,
and every ECO that used one would change the chain that the tester's
patterns were made for. Off the chains, the sixteen chains keep their 1,298
or 1,299 flip-flops and the scan DEF stays as released. A spare flip-flop
that an ECO puts to use is unscanned unless that ECO also links it into a
chain and the patterns follow.

Test
----

Every flip-flop is a scan flip-flop. They form sixteen chains whose lengths
differ by at most one. At the final netlist each chain holds 1,298 or 1,299
flip-flops, so a full load at 100 MHz takes about 13 us. Lockup latches are
placed wherever a chain passes from one clock tree to another (the direct
scan_clk tree and the two trees behind the clock multiplexers). No chain ends
on the first stage of a synchronizer. The chain order is written to the
hand-off views with the netlist.

The chains are stitched twice. After global placement they are stitched by
location, so that detailed placement and the placed-design check see whole
chains. Once the clock trees are built they are stitched again, tree by tree
and leaf net by leaf net. The leaf nets are taken in bands 10 um high, west to
east and back, and within a leaf net each next flip-flop is the nearest one
left. A hop between two flip-flops of one leaf buffer sees no skew, and its
clock to output delay alone meets hold. In the build of commit 67e0feb,
19,787 of the 20,756 hops join flip-flops of one leaf net (8,176 after the
first stitch), and the mean hop is 1.6 um (3.6 um).

BIST runs March C- at core_clk on all twelve macros at once through the
wrappers' BIST inputs. It is started from the CTRL register or from the test
port, and reports done and one fail bit per macro to both. Its elements,
refusal rules and run length are in the interface document, section *BIST*.
BIST must pass on all twelve macros in a simulation of the final netlist.

The test port is a 17-edge serial frame on scan_clk. It works in all modes,
so the chip test controller can start BIST and read its result in functional
mode as well. Its frame and status word are in the interface document,
section *Test port*.

Capture simulation
~~~~~~~~~~~~~~~~~~

Shift alone says nothing about the gated groups, because the test enable
opens every gate while ``scan_en`` is high. ``make check-capture`` therefore
simulates capture on the final netlist in the four-state simulator. With
``test_mode`` high and core_clk and cfg_clk held low, it loads every chain
through ``scan_in``, drops ``scan_en`` with scan_clk low for a whole period,
gives one scan_clk pulse, raises ``scan_en`` and unloads the chains while the
next pattern loads.

The synthesized netlist is the reference. It has no scan flip-flops, since
they are swapped in after the floorplan, so it is loaded by name: each of its
flip-flops is given the value that the chains put into the flip-flop of the
same name. It sees the same port values and the same capture edge, on a
clock of its own that is held low during shift. The load leaves unknown
words in the final netlist's macros, because it clocks them with whatever the
chains hold, so before each capture the macros of both netlists are given the
same random rows and read data. Every unloaded bit, corrected for the
inverters between its flip-flop and the scan output, must equal the
reference's flip-flop. An unknown bit in the final netlist fails, and an
unknown bit in the reference is counted and not compared.

The patterns are three random loads (flip-flops and data inputs at 1 with
rates of 50%, 90% and 10%), then built loads and a reset load. A built load
sets the flip-flops and inputs in the enable cones of the gates that no
earlier load opened (or closed), with values found by a backtrace through the
reference's cells and kept only where random values elsewhere do not change
the outcome. The reset load holds the three reset ports low at the capture
edge, which opens every gate whose enable has a reset term, since test mode
bypasses the reset synchronizers. Each gate's enable is read at its pin just
before the capture edge in both netlists. The two must agree, and every gate
must be open in one load and closed in another, or the check fails.

The spare cells (``spare_*``) are placed after synthesis and stay off the
chains. The check requires that every one of their inputs is tied low through
a spare tie cell and that no other cell reads their outputs, and it leaves
their flip-flops and clock gates out of the comparison with a count in its
log. Two copies of the final netlist must be rejected: one with the functional
enable of the ingress beat gate tied low, and one with the test enable of
bank 2's word gate tied low (``tests/cases/netlist``).

The simulation is zero-delay, so it checks the logic of capture, not its
timing, which sign-off's capture mode covers. There is one capture edge per
load, so a path through two gated stages is exercised only one stage at a
time. Macro contents come from the testbench rather than from the functional
logic.

Verification and sign-off
-------------------------

This specification, the interface document and a reference model come before
the RTL. The reference model (``model/``, SystemVerilog) computes each
window's sums in the order that the interface document gives, with the FP32
adder written in integer arithmetic, and predicts each held line bit for bit.
Where a record meets its line's fill, the order is free, and the model follows
the order that the testbench's agent logs.

The self-checking testbench (``tb/sae_tb.sv``) is written from the interface
document. Its agent follows the memory agent's rules and asserts that the block
keeps its side of them. The ``test`` plusarg selects the run.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Covers
   * - test=workload
     - Back-to-back full packets with random values and evenly spread hitting
       indices. Prints ``FIGURE updates_per_cycle``, the input pairs applied
       per cycle from the first data beat accepted to the last array write,
       which must be at least 2.5. Its activity is the peak workload for power
       and IR.
   * - test=burst
     - One 16-beat packet into an idle block. Prints ``FIGURE
       burst_beats_per_cycle``, which must reach 1.0. Then windows of
       repeated random 32-bit indices on a hashed descriptor, and the
       windows of test=sort_order.
   * - test=sort_order
     - For each index bit, two indices that agree above it and whose order
       that bit alone decides, in every arrangement of a window that holds
       both, with values whose sum shows a split or reordered run
   * - test=memport
     - Misses, fills, evictions, record backpressure, a fill behind hits to
       other sets, and flush
   * - test=races
     - Records racing fills of their own lines, checked against the agent's
       log
   * - test=forwarding
     - Repeated elements at distances 1 to 6 in one bank, and a sweep that
       drives every adder of the window sum through a cancellation at every
       shift from 1 to 23
   * - test=registers
     - All registers, decode errors, strobes, counters, a descriptor
       rewritten while pairs of the old packet are stalled, and a read that
       meets a write to the same word
   * - test=bist
     - BIST from the registers and from the test port, and BIST refused while
       a line is held
   * - test=bist_fault
     - BIST with a stuck cell in every macro, from the test port and from CTRL,
       with a refused start between them
   * - test=reset_core
     - Core reset in mid-packet with dirty lines, held records and a half-sent
       fill, then accesses on each port in the first cycles after it
   * - test=reset_domains
     - Register reset and test port reset, each alone in mid-traffic
   * - test=reset_all
     - All resets together at their minimum length, in mid-traffic
   * - test=reset_sweep
     - Each reset swept over the cycles of a register access and of a test
       port frame
   * - test=tport_reset
     - Test port reset in each phase of a start frame, with ``tp_sel``
       dropped with the reset or held through it, then a status frame and a
       start frame at the earliest edge allowed, and frames of 1 to 16 edges
       right after a reset
   * - test=tport_review
     - The cases of the design review's test port rows: the rest of the cut
       start frame and longer resets, a start frame from each edge near a
       reset, the cut frame in test mode, core and register resets alone
       during a frame, BUSY in status and start frames after a start with
       the scan edges moved over a core_clk period, the ID register, and cut
       frames and first frames after a reset whose fall or rise the port's
       synchronizer takes late
   * - test=tport_review2
     - The cases of the second review of the test port and ID: the status
       word on the edges after ``mem_clear`` changes, BIST_START in the tag
       walk, the end of BIST, the first frame and BUSY in test mode, long and
       cut frames, ID in resets, and ``tp_so`` outside a frame
   * - test=tport_review3
     - The cases of the reading of metal-only change 2: BIST status words
       after starts from CTRL and from the port and after a core reset that
       follow a failing run, in both modes, with the synchronizer models
   * - test=tport_sync
     - G38's case with the synchronizer models: a start from CTRL on a
       ``scan_clk`` edge after a failing run, BIST_DONE taken late and the
       fail bits on time
   * - test=tport_bist_order
     - G38's case with the RTL's synchronizer, its first stage forced to
       take BIST_DONE late (needs ``SAE_BENCH_FORCE``)
   * - test=reload_writes
     - Writes answered within 16 ``cfg_clk`` cycles during the descriptor
       reload after a register reset that leaves a packet open and after a
       core reset, a CFG write that waits until the packet ends, and a
       BASE_LO write in core reset that the reload takes
   * - test=status_writes
     - A STATUS write answered OKAY in core reset and in the tag walk, where
       BIST_FAIL, counter and CTRL writes answer SLVERR
   * - test=reset_events
     - A core reset in a back-to-back stream of data beats with no packet
       open, of empty packets, and of data beats of an open packet, each
       with a beat taken in the last cycle before ``rx_tready`` falls, then
       every event counter against the reference model

Sign-off takes at most twelve runs, so six of them chain a second test with
``+then=TEST``, which starts after every reset has been pulsed at its minimum
length: test=reset_events follows test=burst, test=tport_reset follows
test=reset_domains, test=tport_review follows test=reset_all,
test=tport_review2 follows test=reset_core, test=reload_writes follows
test=registers, and test=status_writes follows test=reset_sweep.
``make bench-tport-reset``, ``make bench-tport-review``, ``make
bench-tport-review2``, ``make bench-tport-review3`` and ``make
bench-tport-bist-order`` run each alone, and fail on a failing case that
``tests/cases/TEST_misses.txt`` does not list and on a listed case that
passes. No list names a case. The last three tests reach inside the
design, which sign-off's bench may not do, so they run only in the make
targets and CI.

The first stage of the port's reset synchronizer may take a change of
``tp_rst_n`` that comes close to its sampling edge one edge late. The
testbench models that at the port: a case can have the fall or the rise of
``tp_rst_n`` taken late, and ``+tp_late_seed=N`` has the port take changes
late at random, drawn from seed N, which the run prints. Sign-off's run of
test=tport_reset uses seed 1, and the make targets run each test once with
every change taken on time and once for each of seeds 1 to 3.

The bench's models of ``sae_sync`` and ``sae_reset_sync`` replace the RTL's
in the compile of ``make bench-sync-late``. A first stage may take a change
that lands on its edge or up to 250 ps before it one edge late, drawn from
``+sync_late_seed=N`` (printed) or forced by a case, and with ``test_mode``
high every take is the RTL's. The window covers the spread of the
register-to-register delays into the synchronizers on the layout (112 to
161 ps at SS) and stays under a fifth of a ``core_clk`` cycle, so a change
is never more than one edge late. Without a seed or a forced case the models
print what the RTL's run prints. The target runs the three test port tests
and the four reset tests without a seed and at seeds 1 to 3.

Sign-off runs the testbench in a two-state simulator. ``make
bench-four-state`` runs the same list in the project's four-state simulator,
where an unknown value or a race between bench processes shows up
differently, and CI runs it.

The bench cannot set ``SORT_WINDOW``, because sign-off's bench may not
override a parameter of the block. ``make bench-window8`` therefore runs
test=reload_writes and test=status_writes on copies of ``rtl/sae.v`` and the
reference model with the window set to 8, and CI runs it too.

``make bench-faults`` runs each one-line fault of
``tests/cases/bench_faults.txt`` on a copy of its RTL file through the
top-level bench in the four-state simulator, and fails unless the run
finishes and prints the case that the list names as failed. The list holds
the ingress's framing-drop strobe without its reset value, which only
test=reset_events shows at the ports: the counter reads one more framing
drop after the reset. ``make test-bench-faults`` runs the target on four bad
inputs (a fault that changes no behaviour, a case that the fault does not
fail, a line text and a line number that do not match the RTL), each of which
it must report as a failure. CI runs both.
Sign-off plants the same fault from
``tests/faults/ingress_drop_framing_reset.patch`` and needs the bench run
that holds test=reset_events to fail on it, and one of its goals holds
``bench_reset_events_cases_missed`` at 0.

The macro models take a stuck cell for the BIST runs: with
``+data_fault=NAME`` or ``+tag_fault=NAME``, every macro whose instance path
contains NAME reads bit 0 of its last row as 1. The match is on part of the
path, so the same names work on the flat netlists.

``make model`` runs the two Murphi models of the protocol model document, the
bank pipeline model and the memory port model, outside CI. Each checks
ownership, data, order and deadlock at the smallest size at which requests
collide, and each counterexample that they find becomes a testbench case.

Sign-off is the installed ``signoff`` command with the configuration
``signoff/sae.toml``, which includes the locked limits in
``signoff/sae.limits.toml``. It checks the testbench on the RTL and the
netlists, coverage and mutants, equivalence, clock-domain crossings, timing in
all four modes at the slow and fast corners with extracted parasitics, port
budgets, electrical limits, placement, routing, the grid, static IR drop, DRC
and LVS. Short project scripts cover the targets that it does not measure.

.. list-table:: Project checks outside the sign-off command
   :header-rows: 1

   * - Check
     - Runs in
   * - Placed design against the floorplan and scan targets (utilization,
       notch, pin sides, macro orientation, routing layers, sixteen balanced
       chains)
     - CI
   * - Scan shift simulation through every chain of the final netlist
     - ``make signoff``
   * - Scan capture simulation of the final netlist against the synthesized
       netlist, with every clock gate opened and closed
     - ``make signoff``
   * - Short four-state simulation in which no control output is unknown
       after reset
     - ``make signoff``
   * - BIST passes on all twelve macros in a simulation of the final netlist
     - ``make signoff``
   * - SLVT cells at most 35% of the logic cells (fillers, taps and other
       physical cells left out)
     - ``make signoff``
   * - Utilization of the L at the start of placement, 53% within 3 points,
       and its figure on the final layout
     - ``make signoff``
   * - Clock slew within the constraints' clock-path limit (60 ps) at every
       pin of the trees (ports, buffers, gates, multiplexers, register and
       macro clock pins), at SS, TT and FF in every mode; insertion delay and
       skew by clock at each corner
     - ``make signoff``
   * - Paths of the 15 BIST status bits into the test port within the
       window that the constraints leave, at most 500 ps, at SS, TT and FF in
       func and bist mode, with each path's insertion, data delay and arrival
     - ``make signoff``

Each of these checks has bad inputs that it must reject (``tests/cases/``),
run by ``make own-checks`` with the checks themselves.

On every landing, CI runs the sign-off checks of the lock, the design
description and the testbench, with mutants once the testbench first passes and
coverage from RTL freeze on. It then runs the flow through global placement,
the early sign-off check on that placement, the floorplan check, and an
equivalence proof of the placed netlist against the RTL. ``make signoff``
rebuilds the whole block from a clean checkout to GDS and runs the full
sign-off with the scripts above.

One flat level
~~~~~~~~~~~~~~

The block is signed off as one flat level named ``sae``. At 82,000 cells after
synthesis and about 94,000 after layout it still fits one router run and one
sign-off run, so a hardened partition would buy nothing. There is then no
hierarchy, so no budget is split between levels, and the IR limit applies whole
to this level. Sign-off times the flat netlist itself with the final
parasitics, so we keep no separate flat-timing script, which is needed only
to time across a hierarchy.

RTL freeze
----------

The block's RTL (``rtl/*.v``) is frozen at commit 5fd6760, with the outline
that its trial synthesis sized. After the freeze, an RTL change needs a reason
from a report, a review or a failing test, and its run record gives it. The
macro models in ``rtl/macros/`` are simulation models of the hard macros and
not part of the frozen RTL.

Release 1.3 is a base-layer revision, and its RTL differs from the frozen RTL
in two places (commit 690ce5e):

.. list-table:: RTL changes of release 1.3
   :header-rows: 1

   * - Module
     - Change
     - Reason
   * - ``sae_tport``
     - In reset, the frame counter takes 31 on an edge with ``tp_sel`` high
       and 0 on one with ``tp_sel`` low.
     - Design review G24, G25 and G26. With ``tp_sel`` high through a test
       port reset, the port took the rest of a cut frame, or a frame that
       the reset overlapped, as a frame of its own, and ``tp_so`` read 1 for
       an edge where the interface document (*Test port reset*) requires 0.
       Metal-only change 1 made the same fix in the metal of release 1.2.
   * - ``sae_csr``
     - ID reads 0x5AE00110.
     - Bits 7:4 of ID now give the base-layer revision, 1 in release 1.3, so
       that software can tell the new base layers from those of releases
       1.0 to 1.2. The metal revision in bits 3:0 is 0 again on new base
       layers (interface document, *Identification*).

Release 1.4 is metal-only change 2 on release 1.3. Its RTL change is the
patch ``eco/rtl.patch``, applied to a copy of the sources by the commit that
released 1.4 (c150e5d).

Release 1.5 is base-layer revision 2. Its RTL differs from release 1.3's in
these places (commits 055d4a6 and later):

.. list-table:: RTL changes of release 1.5
   :header-rows: 1

   * - Module
     - Change
     - Reason
   * - ``sae_bist``
     - BIST_FAIL clears in the drain, whose first cycle comes one
       ``core_clk`` cycle after a start has cleared BIST_DONE, instead of on
       the start's edge, as metal-only change 2 did in release 1.4.
     - Design review G38. The test port's synchronizer takes each status
       bit on its own, so a start from CTRL that met a ``scan_clk`` edge
       could show BIST_DONE set beside cleared fail bits, which reads as a
       run that passed.
   * - ``sae_csr``
     - A CTRL action has a request and acknowledge of its own, apart from
       descriptor loads, and the core takes it in any state of the load
       sequencer. During the reload after a reset only a CFG write waits,
       and every other write executes at once.
     - Design review G56. Every write after a register reset waited for the
       reload of the 16 descriptors, which waits for a packet boundary, so a
       packet left open held the answer to a BASE_LO, ID or CTRL write.
   * - ``sae_csr``
     - A write to STATUS is not a core access.
     - Design review G57. It answered SLVERR in core reset and in the tag
       walk, where the interface document gives OKAY for a register not
       marked core.
   * - ``sae_csr``
     - ID reads 0x5AE00120.
     - BASE_REVISION is 2 and METAL_REVISION 0 (interface document,
       *Identification*).

.. list-table:: Outline fixed at RTL freeze
   :header-rows: 1

   * - Item
     - Value
   * - Box
     - 234 x 175.5 um
   * - Notch (descriptor cache)
     - x > 117 um and y > 87.75 um
   * - Area of the L
     - 30,800 um2 (30,139 um2 inside the 1.08 um core margin)
   * - Utilization at the start of placement (cells, taps and macros,
       16,194 um2)
     - 52.6% of the L, 53.7% of its core

Sizing
------

The one sizing parameter is ``SORT_WINDOW``, the number of pairs per window.
It is 4 or 8, the powers of two in the range of 4 to 8 that the architecture
accepts, which keeps the merge network regular. The combine unit holds 17
FP32 adders at 8 (7, 6 and 4 over its three levels) and 5 at 4.

The plan estimated about 59,000 cells at 8 and 35,000 at 4, from 13,000
flip-flops. The trial synthesis gave 109,642 cells at 8 and 82,550 cells with
20,745 flip-flops at 4 (see the run record of the trial synthesis). The
window is 4, the value nearest the plan's 50,000 cells, and the planned size
of the block is the trial synthesis's 82,550 cells. The outline is sized from
that netlist (section *Floorplan*).

The table below divides the synthesized netlists by unit (``make
unit-cells``): the RTL as frozen (commit 8e41df7, 82,319 cells and 20,772
flip-flops, close to the trial synthesis) and the RTL with clock gates in the
core domain (commit 234fd88, 59,549 cells). The gates replace the recirculating
multiplexers of the load-enabled registers, so the queue, lanes, map and
memory port lose most, and the flip-flops stay as they were. Registers, clock gates and macros
keep their hierarchical names through synthesis, so they are counted by name.
Logic cells lose their names in the flat netlist, and each one is counted to
the unit of the nearest register that it feeds. The crossbar has no
registers of its own, so the cells between the lane queues or the arbiter and
a bank's grant registers are counted to the arbiter and crossbar. The last
row holds the tie cells and the buffers of the constant outputs (bits 127 to
84 of ``mem_upd_data``).

.. list-table:: Cells by unit after synthesis, at the freeze and with clock gates
   :header-rows: 1

   * - Unit
     - Cells at the freeze
     - Flip-flops
     - Cell area at the freeze (um2)
     - Cells, gated
     - Cell area, gated (um2)
   * - Sort network
     - 3,109
     - 807
     - 465
     - 2,146
     - 371
   * - Ingress and window
     - 3,157
     - 816
     - 481
     - 2,234
     - 376
   * - Combine
     - 9,369
     - 1,710
     - 1,286
     - 8,157
     - 1,126
   * - Queue
     - 12,844
     - 4,237
     - 1,933
     - 4,580
     - 1,257
   * - Map
     - 8,809
     - 1,840
     - 1,330
     - 5,926
     - 1,059
   * - Lanes
     - 9,378
     - 2,720
     - 1,400
     - 6,017
     - 1,056
   * - Arbiter and crossbar
     - 1,728
     - 80
     - 199
     - 1,789
     - 198
   * - Banks
     - 16,730
     - 4,148
     - 2,388
     - 15,768
     - 2,320
   * - Memory port
     - 8,782
     - 2,597
     - 1,375
     - 4,732
     - 1,003
   * - Registers
     - 7,294
     - 1,708
     - 1,056
     - 7,102
     - 1,082
   * - BIST, test port, clocks and resets
     - 1,058
     - 109
     - 121
     - 1,038
     - 119
   * - Other
     - 61
     - 0
     - 4
     - 60
     - 4
   * - Total
     - 82,319
     - 20,772
     - 12,037
     - 59,549
     - 9,970

Note that the window changes results bit for bit, not only the size. Values
for one index within a window are summed before the bank adds them, so the
rounding depends on how pairs fall into windows. The reference model therefore
takes the same ``SORT_WINDOW`` as the RTL.
