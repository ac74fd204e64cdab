Sparse accumulate engine: integration notes
===========================================

The engine (``sae``) is a flat hard block, one per 200 Gb/s port of the NIC.
Its outline is an L, a 4:3 box with the northeast quarter removed for the NIC's
descriptor cache. The box is 234 x 175.5 um and the notch is x > 117 um and
y > 87.75 um, fixed at RTL freeze. Everything seen at its ports and registers is
given in *Sparse accumulate engine: interface* (the interface document). These
notes list what the chip must provide around the block.

Clocks
------

The block takes three clocks. core_clk runs at 800 MHz. cfg_clk runs at 400
MHz and comes from the NIC clock unit, divided from core_clk, with each of its
rising edges on a rising edge of core_clk. Paths between the two are timed as
synchronous, not synchronized, so the two clocks must arrive at the block's
ports aligned, and any skew between them at the ports comes straight off those
paths' slack. scan_clk runs at 100 MHz, asynchronous to both. It drives the
test port in all modes, so it must run whenever the test port is used, and
all flip-flops in scan test.

Resets
------

``core_rst_n``, ``cfg_rst_n`` and ``tp_rst_n`` are active low and independent.
Each may be asserted and released at any time, since the block synchronizes
both edges in the reset's domain, but its clock must run while it is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 16 core_clk cycles
   * - ``cfg_rst_n``
     - 8 cfg_clk cycles
   * - ``tp_rst_n``
     - 4 scan_clk cycles

After a core reset the block holds ``mem_clear`` high while it clears its tags,
then reloads its descriptors before ``rx_tready`` rises. What each reset does
alone is in the interface document, section *Clocks and resets*.

Memory agent
------------

The NIC's memory agent must follow the five rules of the interface document,
section *Memory port*. Two of them matter most when the agent is designed. The
agent must take update records and eviction beats without waiting for its own
fills to be taken (rule 2), because a bank takes a fill only once the updates
ahead of it have drained. The agent must also react to ``mem_clear`` (rule 5)
by counting all lines as returned without data, applying its held records,
and dropping a half-sent fill. A flush ends only when the agent has taken all
records and eviction beats, so an agent that stops taking them also stops the
flush.

Port timing
-----------

Each budget below is the share of the cycle left to the chip outside the block,
counted from the mean clock arrival at the block's registers. Minimum delays
are 0. The block is timed with its inputs driven by a ``BUFx4_ASAP7_75t_L`` and
its outputs loading 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input
     - Output
   * - Ingress (``rx_*``)
     - west
     - core_clk
     - 500 ps
     - 500 ps
   * - Memory port (``mem_*``)
     - south
     - core_clk
     - 625 ps
     - 600 ps
   * - AXI4-Lite (``csr_*``)
     - north of the west leg
     - cfg_clk
     - 1,000 ps
     - 1,000 ps
   * - Test port, scan and ``test_mode``
     - north of the west leg
     - scan_clk
     - 3,000 ps
     - 3,000 ps

The clocks and resets enter on the north edge of the west leg near x = 45 um.
No pin lies on the two edges of the notch.

Notch and bumps
---------------

The notch (x > W/2 and y > H/2) belongs to the descriptor cache. The block has
no cell, pin, wire or strap there on any layer. Note that the LEF gives the
bounding box as the block's size, so the chip floorplan must treat the block as
the L and let the descriptor cache occupy the notch.

The block's grid is fed only from the chip's bumps above it, on the 45 um
checkerboard with its origin at the box's lower-left corner. The box holds
twenty sites, and the block uses sixteen of them, eight VDD and eight VSS. The
four sites whose centres lie over the notch, (157.5, 112.5) VSS,
(202.5, 112.5) VDD, (157.5, 157.5) VDD and (202.5, 157.5) VSS, are the
descriptor cache's. The VDD pad at (112.5, 112.5) and the VSS pad at
(112.5, 157.5) reach 3.5 um past the notch edge at x = 117. The block's straps
stop at that edge, so it feeds from those two pads only west of it, and what
lies under the 3.5 um strip is the descriptor cache's. The block's IR limit
counts from the bumps, so the drop in the package and the bumps themselves
comes on top of it.

Test
----

The chip test controller drives ``test_mode`` and ``scan_en`` as static levels,
both low in functional use. ``test_mode`` high clocks all flip-flops from
scan_clk and lets each reset port act directly, and ``scan_en`` high as well
shifts the sixteen chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. The
chain order comes with the netlist. The serial test port (``tp_sel``,
``tp_si``, ``tp_so``) runs on scan_clk in all modes, so the controller can
start BIST and read its result with the block in functional mode.

Hand-off views
--------------

The Makefile builds these views from the final routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Layout of the block, merged with the kit's standard cells
   * - LEF
     - Abstract with pins and obstructions
   * - Liberty
     - Timing of the ports at each sign-off corner
   * - Netlist
     - Final Verilog netlist, with the scan chain order
   * - SPEF
     - Parasitics extracted from the final layout
   * - SDC
     - Constraints for each of the four modes (func, shift, capture, bist)

The SRAM macros are the kit's abstract-only memories. They have no layout of
their own in the GDS, and their timing views are typical only, derated by 10%,
so any figure that rests on them is an estimate.
