Sparse accumulate engine: interface
===================================

The engine (``sae``) adds FP32 values into accumulator lines. Index and value
pairs arrive on an AXI4-Stream port, equal indices within a window are summed,
and every resulting update is applied either to a line that one of the four
banks holds or, when the line is not held, sent to the NIC's memory agent as an
update record. The agent installs lines (fills) and takes them back
(evictions). Software programs descriptors and starts flush and BIST over
AXI4-Lite, and the chip test controller can start BIST and read its result over
a serial test port.

This document gives everything that can be seen at the ports and registers. A
testbench written from it alone must be able to predict every output.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 800 MHz (1.25 ns). Ingress, memory port, lanes, banks, BIST.
   * - ``cfg_clk``
     - in
     - 400 MHz (2.5 ns), divided from ``core_clk`` outside the block. Every
       rising edge of ``cfg_clk`` coincides with a rising edge of ``core_clk``.
       AXI4-Lite registers.
   * - ``scan_clk``
     - in
     - 100 MHz (10 ns), asynchronous to the other two. Test port in every
       mode, and every flip-flop in scan shift.
   * - ``core_rst_n``
     - in
     - Core reset, active low.
   * - ``cfg_rst_n``
     - in
     - Register reset, active low.
   * - ``tp_rst_n``
     - in
     - Test port reset, active low.

Each reset may be asserted and released at any time, independently of the
others and of its clock. Both edges pass through a two-stage synchronizer in
the reset's own domain, so a domain enters reset two or three of its clock
cycles after its reset port falls, and leaves reset two or three cycles after
the port rises. Every register of a domain therefore clears on the same edge.
The clock of a domain must run while its reset is low.
After power-up every reset must be asserted for its minimum length with its
clock running, and ``core_rst_n`` must rise after ``tp_rst_n`` has been low for
its minimum length. ``scan_clk`` may stop after that.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must cover
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - the synchronizer, and two ``scan_clk`` edges for the test port's busy
       flag after the tag walk has started
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - the synchronizer and the in-reset flag into ``core_clk``
   * - ``tp_rst_n``
     - 4 ``scan_clk`` cycles
     - the synchronizer and the in-reset flag into ``core_clk``

What a reset of one domain does:

* **Core reset.** Everything in ``core_clk`` clears: the ingress framing, every
  pair in the sort, combine, map, lane and bank pipelines, the fill buffer,
  queued update records, the BIST controller and result, and the event
  counters. Pairs that were accepted but not yet applied are lost. ``mem_clear``
  is high from the cycle the core enters reset until the banks have walked all
  32 sets and cleared every tag (35 cycles after the core leaves reset), and
  every line is then treated as returned without data (rule 5 below).
  ``rx_tready`` is low during the reset and the walk. The register block then
  reloads all 16 descriptors into the core (see *Descriptors*), and only then
  does ``rx_tready`` rise. The first beat accepted after a core reset is
  dropped unless it is a header.
* **Register reset.** The AXI4-Lite interface and the descriptor and control
  registers clear, so every descriptor reads as disabled, and an access in
  progress is abandoned with no response. ``rx_tready`` is low during the
  reset. Pairs already accepted carry on with the descriptors that the core
  held. Once the reset ends, the cleared descriptors are loaded into the core
  at the next packet boundary, so packets that start after that see every
  descriptor disabled. Counters, STATUS, BIST_FAIL, lines and the bank contents
  are kept, and a running flush or BIST goes on.
* **Test port reset.** The test port's shift register clears and ``tp_so`` is
  0. A BIST start that the test port had not yet handed to the core is
  dropped. A BIST already running carries on. A reset inside a frame is
  described under *Test port*.

The in-reset flag of each domain reaches the other two, so that no port
accepts a transfer while the logic behind it is in reset:

* ``rx_tready`` is low while the core or the registers are in reset, during the
  tag walk, and while descriptors are being loaded after a reset.
* ``mem_fill_ready`` and ``mem_evict_valid`` are low while the core is in reset
  and while ``mem_clear`` is high.
* An AXI4-Lite access that needs the core (marked *core* in the register map)
  completes with SLVERR while the core is in reset or walking its tags, and has
  no effect. A descriptor write to the CFG word is accepted and reloaded into
  the core once it leaves reset.
* The test port reports busy while the core is in reset or walking its tags,
  a few ``scan_clk`` edges late (*Test port*, table *Status word after a
  change*), and a BIST start sent while it reports busy is ignored.

Ingress
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``rx_tvalid``
     - in
     - 1
     - Beat valid
   * - ``rx_tready``
     - out
     - 1
     - Beat accepted on a rising ``core_clk`` edge with both high
   * - ``rx_tdata``
     - in
     - 256
     - Beat data
   * - ``rx_tkeep``
     - in
     - 32
     - Byte enables
   * - ``rx_tlast``
     - in
     - 1
     - Last beat of a packet
   * - ``rx_tuser``
     - in
     - 1
     - Header beat

A packet is one header beat followed by any number of data beats, the last of
which has ``rx_tlast`` high. A header with ``rx_tlast`` high is a packet with no
pairs. In a header beat, ``rx_tdata[3:0]`` names the descriptor, and the other
data and keep bits are ignored. A data beat holds four pairs. Pair *k* (0 to 3)
is valid when ``rx_tkeep[8k+7:8k]`` is all ones, and then carries its index in
``rx_tdata[64k+31:64k]`` and its FP32 value in ``rx_tdata[64k+63:64k+32]``. A
pair whose keep bits are not all ones is ignored. Pairs may be valid in any
pattern.

A header beat that arrives while a packet is open (no ``rx_tlast`` seen yet)
closes that packet and opens a new one. A data beat that arrives while no
packet is open is dropped and counted in CNT_DROP_FRAMING. After a core reset no
packet is open. A register reset leaves an open packet open.

``rx_tready`` is high whenever the block can take a beat. Into an idle block it
stays high for at least 17 consecutive beats (a header and 16 data beats),
whatever the banks and the memory port do, and for as long as the banks keep
up after that. It falls when the queue behind the combine unit cannot take all
the windows already in flight, and at a packet boundary while a flush or a
descriptor load needs the pipeline empty. While the ingress is held for one of
these, a header that is offered is refused, and it closes the open
packet at once. ``rx_tready`` then depends on ``rx_tuser`` in the same cycle. It
never depends on ``rx_tvalid``, and may fall and rise in any cycle.

Pair processing
---------------

Valid pairs of one packet are grouped into windows of ``SORT_WINDOW`` pairs in
arrival order (beat order, then pair 0 to 3). A pair that is not valid takes no
place in a window. A window never holds pairs of two packets.
When a packet ends, its last window is closed with the pairs it has. Within a
window, pairs with equal indices are summed into one update before any of them
reaches a bank.

**Summation order in a window.** The window's pairs are ordered by the key
{index, position}, where position is the pair's place in the window (0 to
``SORT_WINDOW``-1, in arrival order). Write *s[i]* for the value at place *i* of
that order and *k[i]* for its index. For each level *d* = 1, 2, 4, ... below
``SORT_WINDOW``, every *i* with *i* >= *d* and *k[i-d]* = *k[i]* takes
*s[i]* := fpadd(*s[i-d]*, *s[i]*), all places at once, using the values from
before the level. The last place of each run of equal indices then holds the
run's sum, which becomes the update. The reference model follows the same
steps.

**FP32 addition.** fpadd is IEEE 754 binary32 addition with round to nearest,
ties to even, with these exceptions: a subnormal input is taken as zero of the
same sign, a result whose magnitude is below 2^-126 after rounding is returned
as zero with the sign that rounding gave (+0 for an exact zero result of
operands of opposite sign), and every NaN result is 0x7FC00000. Overflow gives
infinity. Infinity plus infinity of the opposite sign gives 0x7FC00000. The
addition is commutative bit for bit.

**Mapping.** Each update's descriptor gives a 44-bit base line address, a size in
lines and a kind (dense or hashed). With *j* = index[31:4] and element =
index[3:0]:

* dense: line = base + *j*, dropped and counted in CNT_DROP_BOUNDS when *j* >=
  size;
* hashed: line = base + (hash(*j*) AND (size - 1)), where hash(*j*) = *j* XOR
  (*j* >> 9) XOR ((*j* << 13) AND 0xFFFFFFF), on 28 bits. Size must be a power of
  two (a size that is not a power of two is masked by the same formula). No
  bounds check is made.

An update for a disabled descriptor is dropped and counted in
CNT_DROP_DISABLED. The line address wraps at 44 bits. A line holds 16 FP32
elements (64 bytes), and it belongs to bank line[1:0], set line[6:2].

**Order.** Each bank applies the updates for its lines in the order in which
their windows arrived. For a line that stays held by its bank, the final value of
each element is therefore the fill value folded with fpadd over that element's
updates in window order, bit for bit, however the block stalls.

**Hits and misses.** An update whose line is held by its bank is added into
that line, and the line becomes dirty. Any other update leaves as an update
record on the memory port, in the order in which its bank applies updates.

Memory port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``mem_upd_valid``
     - out
     - 1
     - Update record valid
   * - ``mem_upd_ready``
     - in
     - 1
     - Record taken
   * - ``mem_upd_data``
     - out
     - 128
     - Update record
   * - ``mem_fill_valid``
     - in
     - 1
     - Fill beat valid
   * - ``mem_fill_ready``
     - out
     - 1
     - Fill beat taken
   * - ``mem_fill_addr``
     - in
     - 44
     - Line address, equal on both beats
   * - ``mem_fill_data``
     - in
     - 256
     - Eight elements
   * - ``mem_fill_last``
     - in
     - 1
     - Second beat
   * - ``mem_evict_valid``
     - out
     - 1
     - Eviction beat valid
   * - ``mem_evict_ready``
     - in
     - 1
     - Eviction beat taken
   * - ``mem_evict_addr``
     - out
     - 44
     - Line address, equal on both beats
   * - ``mem_evict_data``
     - out
     - 256
     - Eight elements
   * - ``mem_evict_last``
     - out
     - 1
     - Second beat
   * - ``mem_evict_dirty``
     - out
     - 1
     - The line was written while held, equal on both beats
   * - ``mem_clear``
     - out
     - 1
     - Every line counts as returned without data

Every channel is valid/ready: a beat moves on a rising ``core_clk`` edge with
both high, and a valid beat holds its content until it moves. A fill or an
eviction is two beats: elements 0 to 7 first, then elements 8 to 15 with
``last`` high. Element *e* of a beat lies in ``data[32e'+31:32e']`` with *e'* =
*e* mod 8.

.. list-table:: Update record
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - opcode, 4'h1 (add FP32)
   * - 123:84
     - zero
   * - 83:80
     - descriptor
   * - 79:36
     - line address
   * - 35:32
     - element
   * - 31:0
     - FP32 value

The agent applies a record as memory[line][element] := fpadd(memory[line][element],
value).

The agent decides which lines the block holds. When the block takes a fill of
line L into bank b, set s, and the set already holds a valid line V, V's
eviction (two beats, with its dirty flag) is offered before L is installed, and
its beats may be taken after L's fill has completed. A fill of a line that the
block holds already is not allowed (rule 1).

The agent must obey these rules:

1. It never fills a line that it has filled and not yet received back.
2. It takes eviction beats and update records without waiting for its own fills
   to be taken.
3. A line is held by the block from the first valid beat of its fill until the
   agent takes the last beat of its eviction. A record for that line that the
   agent takes in that interval is applied together with the eviction's write
   (after it, when the eviction is dirty), before the line can be filled again.
   Any other record is applied at once, and a fill reads memory only after every
   record taken before the fill's first beat has been applied.
4. An evicted line replaces memory when its dirty flag is set. A clean eviction
   leaves memory as it is.
5. ``mem_clear`` rises when the core enters reset and falls when its tag walk
   ends. When it rises, every line counts as returned without data, and records
   held under rule 3 are applied to memory. While it is high, the agent keeps
   ``mem_fill_valid`` low and discards a fill of which it had sent only the
   first beat, and the block keeps ``mem_evict_valid`` low and discards a half
   sent eviction. Both sides start again at a first beat. Records taken before
   ``mem_clear`` rose stay valid.

Where a record for line L meets L's fill (the record reaches the agent after the
fill's first beat was offered), the record is applied after the line's later
updates in the block, so the order of those additions is free. A testbench
that checks such a case either uses values whose sums do not depend on the order
or follows the order that its agent logs.

A bank takes a fill only when its pipeline is empty and no tag write is
pending, so a fill waits behind updates that were granted before it. A fill is
taken into a one-line fill buffer (two beats) before the bank starts on it, and
``mem_fill_ready`` stays low until the line and its tag are written. A fill
never waits for update records to leave, so it completes while
``mem_upd_ready`` is held low.

Registers
---------

.. list-table:: AXI4-Lite ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``csr_awvalid``, ``csr_awready``
     - in, out
     - 1
   * - ``csr_awaddr``
     - in
     - 12
   * - ``csr_wvalid``, ``csr_wready``
     - in, out
     - 1
   * - ``csr_wdata``
     - in
     - 32
   * - ``csr_wstrb``
     - in
     - 4
   * - ``csr_bvalid``, ``csr_bready``
     - out, in
     - 1
   * - ``csr_bresp``
     - out
     - 2
   * - ``csr_arvalid``, ``csr_arready``
     - in, out
     - 1
   * - ``csr_araddr``
     - in
     - 12
   * - ``csr_rvalid``, ``csr_rready``
     - out, in
     - 1
   * - ``csr_rdata``
     - out
     - 32
   * - ``csr_rresp``
     - out
     - 2

All channels are on ``cfg_clk``. The block takes one write and one read at a
time: the address and data of a write may arrive in either order or together,
and the next write is taken only after its response has moved. Address bits
[1:0] are ignored. A write applies only the bytes whose strobe is set; the CFG
words of the descriptors and CTRL take the whole written value and act on any
write, whatever the strobes. An address that is not in the map answers DECERR
(2'b11), reads as 0 and has no effect. Responses are OKAY (2'b00) unless stated.

A read and a write to the same register may meet. A read whose address is
taken on the edge that completes the write's address and data returns the old
value, and a read whose address is taken after the write response returns the
new one. Between those edges either value may be returned. A STATUS read whose
address is taken after the response of a CTRL write no longer shows a
FLUSH_DONE or BIST_DONE that the write cleared.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - bits 31:16 BLOCK (0x5AE0), bits 15:8 MAP_VERSION (0x01), bits 7:4
       BASE_REVISION, bits 3:0 METAL_REVISION; see *Identification*
   * - 0x004
     - CTRL
     - WO, core
     - bit 0 FLUSH, bit 1 BIST_START, bit 2 CLEAR_COUNTERS. Writing 1 starts
       the action; reads 0.
   * - 0x008
     - STATUS
     - RO
     - bit 0 IDLE, bit 1 FLUSH_BUSY, bit 2 FLUSH_DONE, bit 3 BIST_BUSY, bit 4
       BIST_DONE, bit 5 BIST_REFUSED, bit 6 LINES_HELD (a valid tag or a fill in progress), bit 7 CLEARING
       (``mem_clear`` high)
   * - 0x00C
     - BIST_FAIL
     - RO, core
     - bits 7:0 data macros (bit 2b+m: bank b, macro m), bits 11:8 tag macros
       (bit 8+b: bank b)
   * - 0x010
     - CNT_PAIRS
     - RO, core
     - valid pairs accepted in data beats of open packets
   * - 0x014
     - CNT_PACKETS
     - RO, core
     - header beats accepted
   * - 0x018
     - CNT_HITS
     - RO, core
     - updates added into a held line
   * - 0x01C
     - CNT_RECORDS
     - RO, core
     - update records sent
   * - 0x020
     - CNT_FILLS
     - RO, core
     - fills taken (second beat)
   * - 0x024
     - CNT_EVICTIONS
     - RO, core
     - evictions sent (second beat)
   * - 0x028
     - CNT_DROP_DISABLED
     - RO, core
     - updates dropped for a disabled descriptor
   * - 0x02C
     - CNT_DROP_BOUNDS
     - RO, core
     - updates dropped out of bounds
   * - 0x030
     - CNT_DROP_FRAMING
     - RO, core
     - data beats dropped with no packet open
   * - 0x100 + 16d
     - DESC_BASE_LO(d)
     - RW
     - base line address [31:0]
   * - 0x104 + 16d
     - DESC_BASE_HI(d)
     - RW
     - bits 11:0 base line address [43:32]
   * - 0x108 + 16d
     - DESC_SIZE(d)
     - RW
     - bits 27:0 size in lines
   * - 0x10C + 16d
     - DESC_CFG(d)
     - RW, loads
     - bit 0 ENABLE, bit 1 HASHED

Unused bits read 0. Counters are 32 bits, wrap, and clear on a core reset and on
CLEAR_COUNTERS. A counter counts each event within two ``core_clk`` cycles of
the transfer that causes it, and a read returns the counter's value at the
``core_clk`` edge that coincides with the ``cfg_clk`` edge on which rvalid
rises, with no event lost or counted twice. A read taken while the block is idle is exact. Updates count after combining, so CNT_HITS + CNT_RECORDS +
CNT_DROP_DISABLED + CNT_DROP_BOUNDS equals the number of updates.

IDLE is set when no packet is open, no pair is in flight, no record waits, no
bank operation, flush or BIST runs and the fill buffer is empty. STATUS can be
read at any time. While the core is in reset it reads 0x80 (CLEARING alone).
A write to a read-only register has no effect and answers OKAY, or SLVERR if
the register is marked core and the core is in reset or walking its tags.

Identification
~~~~~~~~~~~~~~

ID tells software which block it talks to, which register map it has, and
which revision of the base layers and of the metal the part was made with.

.. list-table:: ID fields
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:16
     - BLOCK
     - 0x5AE0
   * - 15:8
     - MAP_VERSION
     - 0x01, the register map of this document
   * - 7:4
     - BASE_REVISION
     - revision of the base layers' logic: 0 up to release 1.2, 1 in
       releases 1.3 and 1.4, 2 from release 1.5
   * - 3:0
     - METAL_REVISION
     - metal-only changes made on those base layers, counted from 0 for
       each base revision: 0 for a part whose metal is that of its base
       layers' release, 1 after the first metal-only change on them, and so
       on

Release 1.1 added spare and decap cells to the base layers of release 1.0 but
kept its logic, so the two read the same ID. Release 1.2 is metal-only change
1 on release 1.1's base layers. Release 1.3 is a base-layer revision that
changes the test port's reset (*Test port reset*), with no metal-only change
on it. Release 1.4 is metal-only change 2, the first on release 1.3's base
layers, which orders the BIST status bits (*BIST*), so its METAL_REVISION
is 1. Release 1.5 is base-layer revision 2. It keeps that order, and its
register block answers every write but a CFG write while the descriptors are
reloaded after a reset (*Descriptors*), and answers a STATUS write OKAY while
the core is in reset or walking its tags. On earlier parts every write waits
for that reload, and such a STATUS write answers SLVERR.

.. list-table:: ID by release
   :header-rows: 1

   * - Release
     - Layout
     - BASE_REVISION
     - METAL_REVISION
     - ID
   * - 1.0
     - base layers and metal as released
     - 0
     - 0
     - 0x5AE00100
   * - 1.1
     - release 1.0's logic with spare and decap cells, base layers and metal
       as released
     - 0
     - 0
     - 0x5AE00100
   * - 1.2
     - release 1.1's base layers with metal-only change 1
     - 0
     - 1
     - 0x5AE00101
   * - 1.3
     - base layers and metal as released
     - 1
     - 0
     - 0x5AE00110
   * - 1.4
     - release 1.3's base layers with metal-only change 2
     - 1
     - 1
     - 0x5AE00111
   * - 1.5
     - base layers and metal as released
     - 2
     - 0
     - 0x5AE00120

Descriptors
~~~~~~~~~~~

A descriptor's BASE_LO, BASE_HI and SIZE words are held in the register block
until its CFG word is written. That write loads all four words into the core's
copy as one change. The core applies it at a packet boundary: ``rx_tready`` is
held low at the next header, the core waits until no accepted pair is still
ahead of the map unit, applies the change, and lets traffic go on. Only then is
the write response sent. A header accepted between the edge that completes the
write's address and data and its response may use either copy. A packet
therefore uses the descriptor as it was when its header was accepted, for all its pairs, and never a mixture. Software that
writes BASE_LO, BASE_HI and SIZE while a packet for that descriptor is in flight
changes nothing until the CFG write. While the core is in reset the CFG write
is answered OKAY at once, and the core loads the descriptor once it leaves
reset. After a core reset or a register reset, all 16 descriptors are loaded
again from the register block in this way. Only a CFG write waits for this
reload. Every other write is answered at once, and a descriptor whose BASE_LO,
BASE_HI or SIZE is written before it is reloaded is loaded with the new word.

Flush
~~~~~

Writing FLUSH starts a flush and sets FLUSH_BUSY (a FLUSH write while one is
running has no further effect). The block finishes the packet that is open,
takes no header after it, lets every accepted pair through the banks, stops
taking fills at the next first beat (a fill whose first beat was taken is
completed and installed), evicts every valid line and waits until the agent has taken every
update record and eviction beat. It then clears FLUSH_BUSY, sets FLUSH_DONE
(cleared by the next FLUSH write) and takes packets and fills again. After
FLUSH_DONE every update accepted before the flush started is in memory or in a
record that the agent has taken. A core reset abandons the flush.

BIST
~~~~

BIST_START (from CTRL or the test port) runs March C- on all twelve macros at
once: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0).
It is refused, setting BIST_REFUSED and leaving BIST_DONE and BIST_FAIL as they
were, while any line is held (a valid tag, or a fill whose first beat has been
taken and whose line is not yet installed; a start taken on the edge of
that first beat counts as during the fill), a flush runs or BIST is running.
Otherwise it clears BIST_REFUSED and BIST_DONE and sets BIST_BUSY, and
BIST_FAIL clears one ``core_clk`` cycle later, in the first cycle of the run
(from release 1.4; releases 1.0 to 1.3 clear BIST_FAIL with BIST_DONE). BIST_FAIL
is the result of a run only while BIST_DONE is set. STATUS is registered a
``core_clk`` cycle behind the BIST controller, so it shows the new run's
BIST_BUSY from the edge on which BIST_FAIL clears from release 1.4, and a cycle
after it in earlier releases. A BIST_FAIL read that follows a STATUS read with
BIST_BUSY set therefore never returns the previous run's bits. The test port's
status word can show them for one word (*Test port*). No start reaches the
BIST controller while the core is in reset or walking its tags. A BIST_START
write then answers SLVERR with no effect, as for every core register, and a
start from the test port is ignored because the port reports BUSY. Neither sets
BIST_REFUSED. Starts from CTRL and the test port that reach the BIST controller on one
``core_clk`` edge start one run. A CTRL write with FLUSH and BIST_START set
starts both, and its own flush does not refuse the start.

While BIST runs, the banks take no fill and grant no update, so accepted pairs
wait and ``rx_tready`` falls once the queues are full. When it ends, BIST_FAIL
has a 1 for each macro that returned a wrong word, BIST_DONE sets and BIST_BUSY
clears, each a ``core_clk`` cycle after the one before. A STATUS read or a test
port status word can therefore show BIST_BUSY and BIST_DONE both set, and
BIST_FAIL is final whenever BIST_DONE is set. While it runs, each BIST_FAIL bit
reads 0 from the edge that clears it until its macro first returns a wrong
word, and then stays 1. Every data word and every tag is then zero, so every
tag is invalid. A run takes 2,600 ``core_clk`` cycles or fewer.

Test port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tp_sel``
     - in
     - Frame select, sampled on rising ``scan_clk``
   * - ``tp_si``
     - in
     - Serial in, sampled on rising ``scan_clk``
   * - ``tp_so``
     - out
     - Serial out, changes after rising ``scan_clk``

A frame is 17 rising ``scan_clk`` edges with ``tp_sel`` high, followed by at
least one edge with ``tp_sel`` low. Number the edges of a frame from 0. At edge
0 the port loads its 16-bit status word into a shift register. On every later
edge with ``tp_sel`` high the register shifts left by one and takes ``tp_si``
into bit 0. The register changes on no other edge, except in reset (*Test port
reset*). ``tp_so`` is always bit 15 of the register, so after edge *n* it shows
status bit 15-*n* (for *n* = 0 to 15). After edge 16 the register holds the
command, with the bit taken at edge 1 as bit 15 and the bit taken at edge 16 as
bit 0. At the first edge with ``tp_sel`` low, a command with bit 0 set starts
BIST, unless the status word loaded at edge 0 had BUSY set. Other command bits
are reserved. A frame with more or fewer than 17 edges is ignored.

Outside a frame ``tp_so`` keeps the value that the last edge with ``tp_sel``
high gave it, until edge 0 of the next frame:

.. list-table:: ``tp_so`` after a frame
   :header-rows: 1

   * - Frame
     - ``tp_so`` from its last edge to the next frame
   * - 17 edges
     - command bit 15, the ``tp_si`` bit taken at edge 1
   * - short, last edge *n* (0 to 15)
     - status bit 15-*n* of the word loaded at its edge 0
   * - long, last edge *n* (17 or more)
     - the ``tp_si`` bit taken at edge *n*-15

For example, after a frame with command 0x8001 ``tp_so`` is 1 until the next
frame's edge 0, and after a frame with command 0x0001 it is 0.

.. list-table:: Test port status word
   :header-rows: 1

   * - Bit
     - Meaning
   * - 15
     - BUSY: the core is in reset or clearing its tags, or a start has been
       sent and its handshake with the core has not yet returned to zero.
       Both are seen through synchronizers, which the next table bounds.
   * - 14
     - BIST_BUSY
   * - 13
     - BIST_DONE
   * - 12
     - BIST_REFUSED
   * - 11:0
     - BIST_FAIL, a run's result only in a word with BIST_DONE set. From release 1.4 such a word holds the result of the run that
       set BIST_DONE, unless it is loaded on edges 1 to 3 after ``mem_clear``
       rises.

The port takes the core's state and the handshake's answers through
two-stage synchronizers on ``scan_clk``, so the word lags the core. The table
gives the lag after each change, counted in rising ``scan_clk`` edges after it.
The rows for ``test_mode`` low hold with ``core_clk`` at 800 MHz and
``scan_clk`` at 10 ns or slower.

.. list-table:: Status word after a change
   :header-rows: 1

   * - Change
     - Word loaded on edges
     - Shows
   * - ``mem_clear`` rises or falls, ``test_mode`` low
     - 1 to 3
     - in each bit, its value from before the change or from after it (BUSY,
       and at the rise the BIST bits, which the core reset clears)
   * -
     - 4 or later
     - the state after the change
   * - acting edge of a start frame, ``test_mode`` low
     - 1 to 5
     - BUSY
   * -
     - 6 or later
     - BUSY for the core alone
   * - acting edge of a start frame, ``test_mode`` high
     - 1 to 12
     - BUSY
   * -
     - 13 or later
     - BUSY for the core alone
   * - ``core_clk`` edge on which a start sets BIST_BUSY, either mode
     - 1 to 3
     - in each BIST bit, its value from before the start or after it
   * -
     - 4 or later
     - the BIST bits after the start
   * - acting edge of a start frame that reaches the BIST controller,
       ``test_mode`` low
     - 1 and 2
     - the BIST bits from before the start
   * -
     - 3 or later
     - the BIST bits after the start
   * - acting edge of a start frame that reaches the BIST controller,
       ``test_mode`` high
     - 1 to 5
     - the BIST bits from before the start
   * -
     - 6
     - BIST_BUSY, BIST_DONE and BIST_REFUSED after the start, and BIST_FAIL
       from before it from release 1.4, or after it on earlier parts
   * -
     - 7 or later
     - the BIST bits after the start

A start frame whose edge 0 comes within five edges of the previous start's
acting edge therefore reads BUSY, and its start is ignored. A test program
sends its first start after a core reset with edge 0 on the fourth edge after
``mem_clear`` falls or later. The flag of the core changes a ``core_clk`` cycle
after ``mem_clear``, and its synchronizer takes the change on the first or
second edge after ``mem_clear`` changed, so the third edge can still load the
old word and the fourth cannot. With ``core_clk`` at 800 MHz the core answers
each change of the handshake's request within 6.25 ns, even when its
synchronizer takes the change one edge late, so the port sees every answer on
the next ``scan_clk`` edge whatever the phase between the clocks. With
``test_mode`` high the core runs on ``scan_clk`` as well, and each change of
the handshake takes two edges on each side.

The port takes each of the 15 BIST bits through its own synchronizer, so a
word loaded within three edges of a start can mix the bits from before the
start with those after it. From release 1.4 BIST_FAIL clears a ``core_clk`` cycle after the other bits change, so a word can show
the run's BIST_BUSY beside the previous run's fail bits, even with every bit
taken on time. With ``test_mode`` low a start from the test port sets
BIST_BUSY within 5 ns of its acting edge, and BIST_FAIL clears a cycle later, so the port takes all the changes on the next edge. With
``test_mode`` high every take is exact. The start sets BIST_BUSY on the third
edge after the acting edge and BIST_FAIL clears on the fourth, so from release 1.4 the word loaded on the sixth edge shows both runs. For
example, after a run that found 0xFFF that word reads 0xCFFF from release 1.4 and 0xC000 on earlier parts.

On parts before release 1.4 a start clears BIST_DONE and BIST_FAIL on one edge,
and a word can show BIST_DONE still set with BIST_FAIL already cleared, which
reads as a run that passed. Release 1.4 orders the two, so that a word with
BIST_DONE set holds the result of the run that set it. A core reset still
clears every BIST bit on one edge, so on every part a word loaded on edges 1
to 3 after ``mem_clear`` rises can show BIST_DONE beside cleared fail bits.
A test program takes BIST_FAIL from two successive words that both have
BIST_DONE set and agree in BIST_FAIL. A mixed word is followed, 18 edges or
more later, by one that shows the change in full, and a run lasts far longer
than that, so a pair that meets the rule always holds a run's result.

Test port reset
~~~~~~~~~~~~~~~

``tp_rst_n`` may fall at any edge of a frame. The port enters reset on the
second or third rising edge after ``tp_rst_n`` falls, and ``tp_so`` is 0 from
the fourth rising edge on. A frame cut by the reset is dropped. It starts
nothing, and the edges that it still has with ``tp_sel`` high after the reset
ends are not a frame of their own. The test controller may go on clocking
the rest of the cut frame or drop ``tp_sel`` with the reset, and the port
behaves the same either way.

The port leaves reset on the second or third rising edge after ``tp_rst_n``
rises. In reset the shift register clears on every edge, so ``tp_so`` is 0.
After the reset the register shifts on every edge with ``tp_sel`` high that is
not edge 0 of a frame, the rest of a cut frame included, so ``tp_so`` stays 0
until edge 0 of the next frame or until the 16th of those edges, whichever
comes first. After the 16th it shows the ``tp_si`` bit taken on the first of
them, and it goes on as in a long frame. Edge 0 of a frame is the first edge
with ``tp_sel`` high that follows an edge with ``tp_sel`` low. For example, a
frame whose edge 0 comes on the second edge after ``tp_rst_n`` rose is cut, as
the port is still in reset, but its edges 1 to 16 shift the command in, and
after it ``tp_so`` shows command bit 15 until the next frame. With a late take
the same holds for edge 0 on the third edge.

The port's synchronizers need the two edges after it leaves reset to refill, so
what the first frame does depends on the rising edge after ``tp_rst_n`` rose on
which its edge 0 comes. With ``test_mode`` low:

.. list-table:: First frame after a test port reset
   :header-rows: 1

   * - Edge 0 on edge
     - Status word
     - Start command
   * - 2 or earlier
     - 0, as the frame overlaps the reset and is cut
     - ignored
   * - 3
     - BUSY with BIST bits of 0 (0x8000), or 0 when the port leaves reset on
       the third edge and the frame is cut
     - ignored
   * - 4
     - 0x8000
     - ignored
   * - 5
     - 0x8000, or the current word when the port left reset on the second
       edge
     - ignored after 0x8000, decoded as usual after the current word
   * - 6 or later
     - current
     - decoded as usual

A start command is carried out if its acting edge comes before the port
enters reset. The request then reaches the core ahead of the reset, and BIST
runs to the end. A BIST already running is not affected by the port's reset.
For a start frame with ``test_mode`` low and ``tp_rst_n`` held low for the
minimum of four edges:

.. list-table:: Start frame cut by a test port reset
   :header-rows: 1

   * - ``tp_rst_n`` falls after edge
     - BIST
     - ``tp_so``
   * - 0 to 13
     - does not start
     - 0 from the fourth edge after the fall until the next frame
   * - 14, with ``tp_sel`` high at edges 15 and 16
     - may start or not, as a fall that the synchronizer takes one edge late
       acts like a fall after edge 15 taken on the second edge
     - as above
   * - 14, with ``tp_sel`` low at edge 15 or 16
     - does not start (the frame is short)
     - as above
   * - 15, with ``tp_sel`` high at edge 16
     - may start or not, as the acting edge 17 can meet the reset
     - as above
   * - 15, with ``tp_sel`` low at edge 16
     - does not start (the frame has 16 edges)
     - as above
   * - 16 or later
     - starts
     - as above

With ``test_mode`` high the synchronizer on ``tp_rst_n`` is bypassed, so the
port is in reset exactly on the edges at which ``tp_rst_n`` is low, and the
first edge after the rise is out of reset. A first frame whose edge 0 comes on
edge 1 or 2 after the rise then reads 0x8000 and starts nothing, and one from
edge 3 on reads the current word and is decoded as usual.

With ``test_mode`` low, the edges on which the port enters and leaves reset are
set by the two-stage synchronizer on ``tp_rst_n``, and each can come one edge later than the
earliest, which gives the rows with two outcomes in both tables. A test
program keeps clear of them. It starts the first frame after a reset on the
sixth edge or later, and in a start frame it lets ``tp_rst_n`` fall after edge
13 or earlier when the start must not be carried out, and after edge 16 or
later when it must.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``test_mode``
     - in
     - 1
     - Clocks ``core_clk`` and ``cfg_clk`` logic from ``scan_clk``, and
       bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 16
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - Chain outputs

In functional use ``test_mode`` and ``scan_en`` are 0. With ``test_mode`` high,
every flip-flop runs on ``scan_clk`` and each reset port acts directly. With
``scan_en`` high as well, chain *c* shifts from ``scan_in[c]`` to
``scan_out[c]`` on rising ``scan_clk``. The sixteen chains differ in length by
at most one. Chain order is set by placement and is written to the hand-off
views with the netlist. The scan flip-flops have only an inverting output, so
each flip-flop of a chain passes its bit on inverted. Two lockup latches join
the parts of chains 0 and 1 that lie on different clock trees. In functional
use the scan ports are bounded by one ``scan_clk`` period.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Minimum
delays are 0. Inputs are driven by a BUFx4_ASAP7_75t_L and outputs load 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``rx_*``
     - ``core_clk``
     - 500 ps
     - 500 ps
   * - ``mem_*``
     - ``core_clk``
     - 625 ps
     - 600 ps
   * - ``csr_*``
     - ``cfg_clk``
     - 1,000 ps
     - 1,000 ps
   * - ``tp_*``, ``scan_*``, ``test_mode``
     - ``scan_clk``
     - 3,000 ps
     - 3,000 ps
