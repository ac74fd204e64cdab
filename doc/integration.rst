Sparse accumulate engine: integration notes
===========================================

The engine (``sae``) is a flat hard block, one per 200 Gb/s port of the NIC.
Its outline is an L, a 234 x 175.5 um box whose northeast quarter (x > 117 um
and y > 87.75 um) is left to the NIC's descriptor cache. Everything seen at
its ports and registers is given in *Sparse accumulate engine: interface*
(the interface document). These notes give what the chip must provide around
the block and what it may rely on.

The figures below come from the layout of release 1.3, unless a run record
or another release is named. They were read with ``make read-views`` on the
build whose final DEF the release run of 1.3 rebuilt as the same file
(run record *Release 1.3*). The
SRAM macros are the kit's abstract-only memories, whose timing views are
typical only and whose power is a placeholder, so every timing figure that
passes through a macro and every power and drop figure is an estimate.

Placement and outline
---------------------

The block is placed unrotated, with the lower-left corner of its box on a
corner of the chip's 45 um bump grid, such that the bump nearest that corner,
at (22.5, 22.5) um, is a VDD bump. The grid and the supply straps are built
for that phase only, so the block must not be mirrored or rotated.

The abstract (``sae.lef``) gives the box as its SIZE and expresses the L by
its obstructions. The kit's technology LEF has no OVERLAP layer, so each
metal layer from M1 to M9 carries one L-shaped obstruction polygon over the
block's own area, and nothing covers the notch. The Pad layer above M9 is
not obstructed. A placer that checks overlaps by bounding box will report
the descriptor cache as overlapping the block. That overlap is intended, and
must be waived on the notch alone.

The notch belongs to the descriptor cache on every layer. The block has no
cell, pin, wire or strap there, and its shapes stop at the two notch edges,
so the cache may place cells, wires and straps up to those edges, keeping
each layer's minimum spacing to them as at any block boundary. No block pin
lies on a notch edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``core_clk``
     - 800 MHz
     - Reference
   * - ``cfg_clk``
     - 400 MHz
     - Divided by two from ``core_clk`` by the NIC clock unit, with a 50%
       duty cycle. Its rising edges coincide with every other rising edge
       of ``core_clk``.
   * - ``scan_clk``
     - 100 MHz
     - Asynchronous to both. Drives the test port in every mode and every
       flip-flop in scan test.

Paths between ``core_clk`` and ``cfg_clk`` are timed as one synchronous pair,
not synchronized, so the chip must deliver the two clocks to the block's pins
in phase. From release 1.3 the block's constraints allow a phase error of
15 ps either way between the two pins at every corner (specification, *Phase
between core_clk and cfg_clk*), and hold repair pads the paths between the
two clocks for it. The final layout accepts more than that, read with the
phase error taken out of the constraints:

.. list-table:: Phase error between the core_clk and cfg_clk pins that release 1.3 accepts
   :header-rows: 1

   * - Corner
     - ``cfg_clk`` late
     - ``cfg_clk`` early
   * - SS
     - 73.0 ps
     - 119.8 ps
   * - TT
     - 50.1 ps
     - 78.1 ps
   * - FF
     - 38.2 ps
     - 51.9 ps

The figures hold in func and in bist. The chip should budget 15 ps, which
``make signoff`` holds every layout to. Parts of releases 1.1 and 1.2 accept
``cfg_clk`` only 12.9 ps late and 49.5 ps early at FF, and parts of release
1.0 21.4 ps and 26.0 ps, so a chip that takes those parts must keep within
their figures.

The chip balances its own tree to the block's registers, so each clock must
reach the block's pin earlier than the chip's flip-flops by the block's
insertion delay. The Liberty views give it as min and max clock tree paths
(``min_clock_tree_path`` and ``max_clock_tree_path``), which a timer adds to
propagated clocks. At a 20 ps input transition and a rising edge they are:

.. list-table:: Insertion delay from the clock pin to the registers, ps
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 399 to 457
     - 299 to 343
     - 241 to 278
   * - ``cfg_clk``
     - 405 to 430
     - 300 to 317
     - 237 to 251
   * - ``scan_clk`` (test port)
     - 438 to 453
     - 323 to 333
     - 256 to 263

The spread includes the block's 5% OCV derate. In the test modes scan_clk
passes through the clock multiplexers to every flip-flop, and its latency at
the registers and macros, midway between early and late arrival, is 427 to
465 ps at SS and 251 to 282 ps at FF (the own clock tree check, shift mode).
The latest pins are the macros' clocks.

Resets
------

``core_rst_n``, ``cfg_rst_n`` and ``tp_rst_n`` are active low and independent.
Each may be asserted and released at any time, since both edges pass through
a two-stage synchronizer in the reset's own domain, but its clock must run
while it is low. In test mode the synchronizers are bypassed and the reset
ports act directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
   * - ``tp_rst_n``
     - 4 ``scan_clk`` cycles

What each reset does alone, and how each port behaves meanwhile, is in the
interface document, section *Clocks and resets*. After a core reset the block
holds ``mem_clear`` high while it clears its tags, then reloads its
descriptors before ``rx_tready`` rises. The order of the resets after
power-up, and when ``scan_clk`` may stop, are given in the same section.

Note that the Liberty views give the reset ports ordinary setup and hold
checks against their clocks, because the timing model leaves out path
exceptions that end inside the block. In the signed-off constraints each
reset reaches only the first stage of its synchronizer, bounded at 1,250 ps
with no hold check. The chip should treat the block's reset pins as
asynchronous in the same way, and the scan pins in functional use as well
(see *Port timing*).

Power
-----

The block's grid is fed only from the chip's bumps above it, on the 45 um
checkerboard with its origin at the box's lower-left corner. The box holds
twenty sites. The four whose centres lie over the notch are the descriptor
cache's, and the block uses the other sixteen, eight VDD and eight VSS. Each
bump lands on a 16 um square pad, which must contact every M9 strap of its
net beneath it along the pad's length. The abstract gives these straps as
the block's VDD and VSS pins on M9 (41 straps of each net, 1.8 um wide).

.. list-table:: Bumps used by the block
   :header-rows: 1

   * - Bump centre (um)
     - Net
     - M9 straps under the pad (centre x, um)
   * - (22.5, 22.5)
     - VDD
     - 15.475, 21.1, 26.725
   * - (112.5, 22.5)
     - VDD
     - 105.475, 111.1, 116.725
   * - (202.5, 22.5)
     - VDD
     - 195.475, 201.1, 206.725
   * - (67.5, 67.5)
     - VDD
     - 60.475, 66.1, 71.725
   * - (157.5, 67.5)
     - VDD
     - 150.475, 156.1, 161.725
   * - (22.5, 112.5)
     - VDD
     - 15.475, 21.1, 26.725
   * - (112.5, 112.5)
     - VDD
     - 105.475, 111.1
   * - (67.5, 157.5)
     - VDD
     - 60.475, 66.1, 71.725
   * - (67.5, 22.5)
     - VSS
     - 63.275, 68.9, 74.525
   * - (157.5, 22.5)
     - VSS
     - 153.275, 158.9, 164.525
   * - (22.5, 67.5)
     - VSS
     - 18.275, 23.9, 29.525
   * - (112.5, 67.5)
     - VSS
     - 108.275, 113.9, 119.525
   * - (202.5, 67.5)
     - VSS
     - 198.275, 203.9, 209.525
   * - (67.5, 112.5)
     - VSS
     - 63.275, 68.9, 74.525
   * - (22.5, 157.5)
     - VSS
     - 18.275, 23.9, 29.525
   * - (112.5, 157.5)
     - VSS
     - 108.275, 113.9

The pads at (112.5, 112.5) and (112.5, 157.5) reach 3.5 um past the notch
edge at x = 117. The block's straps stop at that edge, so these two pads feed
the block over 12.5 of their 16 um, and what lies under the 3.5 um strip on
M1 to M9 is the descriptor cache's.

The block's static drop is counted from the bump pads. Its limit is 3% of the
0.7 V supply (21 mV) on each rail at 1.25 times the peak workload's power,
and sign-off checks the equivalent 2.4% at the workload's power. The
hand-off figure is the drop report at 1.25 times power (``make ir-report``):
13.5 mV (1.93%) on VDD and 15.0 mV (2.14%) on VSS on the release build.
Sign-off reads lower on the same layout, 1.22% and 1.54% at the workload's
power, or 1.52% and 1.93% scaled by 1.25. Both analyses are given the same
instance powers and feed points. Sign-off's runs in OpenROAD with the kit's
resistances, and the hand-off report runs in the layout tool, whose solver
read 25% higher on VDD and 10% higher on VSS on the same grid, and higher
still with sign-off's M8 and M9 resistances (run record of the hand-off
views). The chip should budget against the hand-off figure. The drop in the package, the bumps and the
chip's own distribution up to the pads comes on top of the block's, so the
chip's share of its total static budget is that total less the block's 3%
limit. At 1.25 times the workload's power the block draws 82.4 mW, 118 mA
from 0.7 V, about 15 mA through each of its eight bumps of a net on average.

Port timing
-----------

Each budget below is the share of the cycle left to the chip outside the
block, counted from the mean clock arrival at the block's registers. Minimum
delays are 0. The block was signed off with its inputs driven by a
``BUFx4_ASAP7_75t_L`` and its outputs loading 10 fF, at SS for setup and at
FF for hold, with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Clock
     - Input
     - Output
   * - Ingress (``rx_*``)
     - west, M4
     - ``core_clk``
     - 500 ps
     - 500 ps
   * - Memory port (``mem_*``)
     - south, M5
     - ``core_clk``
     - 625 ps
     - 600 ps
   * - AXI4-Lite (``csr_*``)
     - north of the west leg, M5
     - ``cfg_clk``
     - 1,000 ps
     - 1,000 ps
   * - Test port (``tp_*``), ``scan_*``, ``test_mode``
     - north of the west leg, M5
     - ``scan_clk``
     - 3,000 ps
     - 3,000 ps

In the shift and capture modes every port is timed on ``scan_clk`` with the
3,000 ps budget. In functional use the scan inputs and outputs cross to
``core_clk`` and ``cfg_clk`` bounded by one ``scan_clk`` period, which the
Liberty views do not carry (they time these pins as ordinary inputs and
outputs of the clock of the first or last flip-flop of each chain). The clocks
and resets enter on the north edge of the west leg between x = 42.6 and
47.4 um.

One path runs straight through the block: ``rx_tready`` depends on
``rx_tuser`` in the same cycle, since a held header is refused at once
(interface document, section *Ingress*). The block meets the ingress budgets
of 500 ps in and 500 ps out on this path together, and the Liberty views
carry it as a combinational arc.

The Liberty views hold the block's port timing in functional mode at SS, TT
and FF, with the chip's drivers left out. Read with a test top whose
flip-flops are balanced to the block's registers, they give setup slacks of
692 ps at ``rx_tvalid`` and 825 ps at ``mem_fill_valid``, and 832 ps at the
chip's flip-flop behind ``mem_upd_valid``, at SS with no uncertainty. With the
chip's flip-flops unbalanced, on the same clock edge as the block's pins,
every input into the block misses hold, by up to 312 ps at SS and 195 ps at
FF (at ``csr_awvalid``), so the balance above is needed (see the run record
of the hand-off views).

Test
----

The chip test controller drives ``test_mode`` and ``scan_en`` as static
levels, both low in functional use. With ``test_mode`` high, the clock
multiplexers at the roots of the ``core_clk`` and ``cfg_clk`` trees pass
``scan_clk`` to every flip-flop, the reset synchronizers are bypassed, and
``core_clk`` and ``cfg_clk`` are not used (they were timed as held low). With
``scan_en`` high as well, the clock gates are held open by their test enable
and the sixteen chains shift from ``scan_in[15:0]`` to ``scan_out[15:0]`` on
rising ``scan_clk``. Capture is ``test_mode`` high with ``scan_en`` low.

The chains hold 20,772 scan flip-flops, 1,298 or 1,299 each, and two lockup
latches join the parts of chains 0 and 1 that lie on different clock trees.
The scan flip-flops have only an inverting output, so each passes its bit on
inverted. The chain order comes with the netlist in two forms: a scan DEF
(``sae_scan.def``) with a SCANCHAINS section, one ORDERED chain from each
``scan_in`` pin to its ``scan_out`` pin with the flip-flops on SI and QN and
the latches on D and Q, and the stitching report (``sae_scan_chains.txt``).
The chains are stitched inside the block and are not meant to be reordered.
A full load takes about 13 us at 100 MHz.

The serial test port (``tp_sel``, ``tp_si``, ``tp_so``) runs on ``scan_clk``
in all modes. A frame is 17 rising edges with ``tp_sel`` high: at the first
the port loads its 16-bit status word, at the next sixteen it shifts out the
status on ``tp_so`` and takes a command from ``tp_si``. A command with bit 0
set starts BIST. The frame, the status word and the refusal rules are in the
interface document, sections *Test port* and *BIST*. BIST runs March C- on
all twelve macros at ``core_clk`` in at most 2,600 cycles, so ``core_clk``
must run while it does.

A test program should keep clear of the edges that the port's synchronizers
leave open by one edge: a first frame after a test port reset should start
on the sixth rising edge after ``tp_rst_n`` rose or later, a status word
read within five edges of a start's acting edge may still show BUSY, and a
reset that falls after edge 14 or 15 of a start frame may or may not let
BIST start (interface document, *Test port reset*). Parts of release 1.3,
and of 1.2, handle ``tp_sel`` held high through a test port reset as the
document says. On 1.0 and 1.1 parts the controller should drop ``tp_sel``
with ``tp_rst_n``.

Spare cells
-----------

The block holds spare cells for a later fix in the metal layers alone: 91
clusters in release 1.3 (89 in 1.1 and 1.2) spread over the logic, each with small NAND, NOR, AND, OR, AOI21,
OAI21, AO22 and XOR gates, inverters, buffers, two scan flip-flops and two
tie cells, and every other one with a clock gate (specification, section
*Spare cells*). They are in the netlist and the layout as built, every one is free in
release 1.3, and every placed logic cell lies within 16.6 um of a cluster. Their inputs are tied low,
their clock pins included, and their outputs are open, so they take no part
in timing, and the spare flip-flops are on no scan chain and not in the scan
DEF. The flow's spare library (``eco/spares.tcl``) finds the nearest free spare
of a type by name, as ``spare_<cluster>_<type>_<n>`` (for example ``spare_*_nand2_*`` with its
inputs still on a ``spare_*_low_*`` net), and connects it by new wiring and
vias alone. The chip must keep them in its netlist and must not let its own
tools remove, size or buffer them.

Metal-only change 1 (release 1.2)
---------------------------------

Release 1.2 is release 1.1's base layers with new metal. Metal-only change 1
puts 18 spare gates of the clusters near the test port and the register
block to use, and a part made with it differs from a release 1.1 part in
three ways that the chip can see.

- The ID register reads 0x5AE00101, with 1 in its METAL_REVISION field
  (interface document, *Identification*). Parts of releases 1.0 and 1.1 read
  0x5AE00100, so software tells them apart by that field.
- The test port meets the interface document's *Test port reset* when the
  test controller keeps ``tp_sel`` high through a reset of the port: the
  rest of a frame cut by the reset is not taken as a frame, and ``tp_so``
  stays 0 until the next frame. On 1.0 and 1.1 parts a controller should
  drop ``tp_sel`` with ``tp_rst_n``, which they handle as specified
  (design review, G24).
- The masks of M1, V1, M2, V2, M3, V3 and M4 change. The base layers (the
  same cells in the same places, decaps and fillers included) and every
  layer from V4 up are those of release 1.1, as a layer-by-layer comparison
  of the two GDS files shows (``make compare-layers``). The new nets run on M2
  and M3, and nets that gained a load lose their M4 segments when they are
  routed anew.

The pins, the outline and the LEF abstract are unchanged, and the abstract
written from the changed layout is the same file as release 1.1's. The
Liberty views, the SPEF files and the SDC of each mode are written again
from the changed layout (``make eco-handoff`` at the release's commit,
into ``build/eco/build/flow/final``). Read back with the test top, they give the
same port timing as release 1.1's, and clock insertion delays that differ by
0.06 ps at most, from the coupling of the new wires. The three clocks must
be delivered as for release 1.1 (section *Clocks*).

Of the spare cells, 1,451 gates, flip-flops and clock gates stay free, and
every placed logic cell still lies within 16.1 um of a cluster that holds
free cells.

Release 1.3
-----------

Release 1.3 is a new set of base layers, built from the same outline, pins,
macro places and power grid as releases 1.0 to 1.2. A part of release 1.3
differs from a release 1.2 part in these ways that the chip can see.

- The ID register reads 0x5AE00110. Its new BASE_REVISION field (bits 7:4)
  is 1, and METAL_REVISION (bits 3:0) is back at 0 (interface document,
  *Identification*, which gives the value of every release).
- The test port's handling of a reset with ``tp_sel`` held high, which
  release 1.2 had in metal only, is in the RTL and in every part of 1.3.
- The block accepts a phase error of at least 15 ps either way between the
  ``core_clk`` and ``cfg_clk`` pins at every corner (section *Clocks*),
  where 1.1 and 1.2 accept 12.9 ps late at FF.
- Every mask changes. The cells were placed and routed anew, so the GDS,
  the netlist with its scan DEF and chain order, the Liberty views, the
  SPEF files and the SDC of each mode are all new. The LEF abstract is the
  same file as that of releases 1.1 and 1.2, byte for byte.

Every spare cell is free again, and a next metal-only change on release 1.3
starts from its own final database.

Release 1.4 (metal-only change 2)
---------------------------------

Release 1.4 is metal-only change 2 on release 1.3's base layers. It orders
the BIST status bits for the test port (design review G38), and it comes with
a revision of the interface document that holds for every part of releases
1.3 and 1.4. A release 1.4 part differs from a 1.3 part in these ways that
the chip can see.

- The ID register reads 0x5AE00111: BASE_REVISION 1 and METAL_REVISION 1,
  the first metal-only change on base revision 1 (interface document,
  *Identification*).
- A BIST start clears BIST_DONE and sets BIST_BUSY, and BIST_FAIL clears one
  ``core_clk`` cycle later. A test port status word with BIST_DONE set then
  holds the result of the run that set it, except on edges 1 to 3 after
  ``mem_clear`` rises. In exchange one word after a start can show the run's
  BIST_BUSY beside the previous run's fail bits, which a 1.3 part shows only
  when the fail bits are taken late.
- Seven masks change: M1, V1, M2, V2, M3, V3 and M4. The base layers and
  every layer from V4 up are those of release 1.3, and the layer comparison
  of the two GDS files finds the same cells in the same places.
- The GDS, the netlist, the SPEF files, the Liberty views and the SDC of each
  mode are written from the change's database. The clock insertion delays
  in the Liberty views move by less than 1 ps (the most, ``scan_clk``'s
  latest at SS, from 453.4 to 454.3 ps), so a chip balanced to release 1.3
  needs no new balance. The LEF abstract, the scan DEF and the chain order
  are the same files as release 1.3's, byte for byte.

The revised test port rules apply to both releases, and a test program for
either follows them.

- After ``mem_clear`` rises or falls, a status word loaded on edges 1 to 3
  can show each bit as it was before the change; from edge 4 it shows the
  new state (table *Status word after a change*).
- With ``test_mode`` high, a word loaded on edges 1 to 12 after a start's
  acting edge reads BUSY, and a first frame after a test port reset is
  decoded from edge 3 after ``tp_rst_n`` rises.
- A start is refused only while a line is held, a flush runs or BIST runs.
  During a core reset or the tag walk no start reaches BIST, and neither
  source sets BIST_REFUSED.
- At the end of a run BIST_DONE sets a cycle before BIST_BUSY clears, so one
  word or read can show both.
- A word loaded on edges 1 to 3 after a start sets BIST_BUSY can show each
  BIST bit from before the start or after it. A test program takes BIST_FAIL
  from two successive words that both have BIST_DONE set and agree in
  BIST_FAIL (interface document, *Test port*).
- Outside a frame ``tp_so`` holds bit 15 of the shift register as the last
  edge with ``tp_sel`` high left it (table *tp_so after a frame*).

The change uses 36 spare cells (17 NAND2, 12 NOR2, 4 AND2, 2 OR2 and a
buffer) in 11 clusters. Every cluster still holds free cells, and no logic cell lies
farther than 16.6 um from one.

Release 1.5 (base-layer revision 2)
-----------------------------------

Release 1.5 is a new set of base layers with the same outline, pins, macro
places, power grid and bumps as release 1.3. Every mask changes. A 1.5 part
differs from a 1.4 part in these ways that the chip can see.

- The ID register reads 0x5AE00120: BASE_REVISION 2 and METAL_REVISION 0.
- While the descriptors are reloaded after a core or register reset, every
  register write but a CFG write is answered at once, CTRL actions included.
  On earlier parts every write waits for the reload, which waits for a
  packet boundary, so software that wrote after a register reset with a
  packet left open could wait for the ingress.
- A STATUS write answers OKAY while the core is in reset or walking its
  tags (SLVERR on earlier parts).
- The order of BIST_DONE and BIST_FAIL at the test port is that of release
  1.4, and the constraints now hold the 15 status paths within 500 ps of one
  another with the clock insertion at both ends.

The hand-off views are written anew from release 1.5's layout. The tables
of insertion delay and phase error in *Clocks* give release 1.3's figures.
Release 1.5's Liberty views carry its own insertion delays, which the chip
must balance to, and its layout accepts a phase error of 29.9 ps late and
43.8 ps early at FF (67.0 and 102.9 ps at SS), above the 15 ps that the
constraints hold. The port budgets are unchanged.

Memory agent
------------

The NIC's memory agent must follow the five rules of the interface document,
section *Memory port*. Two of them matter most when the agent is designed.
The agent must take update records and eviction beats without waiting for its
own fills to be taken (rule 2), because a bank takes a fill only once the
updates ahead of it have drained. The agent must also react to ``mem_clear``
(rule 5) by counting all lines as returned without data, applying its held
records, and dropping a half-sent fill. A flush ends only when the agent has
taken all records and eviction beats, so an agent that stops taking them also
stops the flush.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/flow/final``. None of them is committed. The views, the drop report
and the netlist checks of a release are made with::

   make TOOL_THREADS=4 handoff
   signoff run signoff/sae.toml --only power -j 2 --out build/signoff/sae
   make TOOL_THREADS=4 ir-report check-bist-netlist read-views

The layout is the same at any thread count only if that count is kept, and
the release builds ran with the default of 8. The drop report at 1.25 times
power needs the instance powers of sign-off's power check, which the second
line gives and ``make signoff`` gives with the whole run. ``make
check-bist-netlist`` runs BIST on the final netlist, and ``make read-views``
reads the views back with a test top, as the run record of the hand-off
views describes.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``sae.gds``
     - Layout merged with the kit's cell layouts. The SRAM abstracts have no
       layout of their own.
   * - LEF
     - ``sae.lef``
     - Abstract: box, L-shaped obstructions on M1 to M9, signal pins, VDD and
       VSS on their M9 straps
   * - Liberty
     - ``sae_slow.lib``, ``sae_typical.lib``, ``sae_fast.lib``
     - Functional port timing at SS, TT and FF, clock pins with their
       insertion delays, each written in a session with one corner and no
       port drivers
   * - Netlist
     - ``sae.v``
     - Final netlist without fillers and taps
   * - Scan chains
     - ``sae_scan.def``, ``sae_scan_chains.txt``
     - Chain order as stitched
   * - SPEF
     - ``sae_slow.spef``, ``sae_typical.spef``, ``sae_fast.spef``
     - Parasitics of the final layout. The kit has one set of extraction
       rules, so the three files hold the same values.
   * - SDC
     - ``sae_func.sdc``, ``sae_shift.sdc``, ``sae_capture.sdc``,
       ``sae_bist.sdc``
     - Each mode's constraints as signed off, written by the timer from the
       final layout, with each port budget's reference register resolved

The abstract was read back with the test top but never placed and routed in
a chip, and no chip-level DRC ran against it. No scan insertion tool read the
scan DEF, which was checked as text against the stitching report.
