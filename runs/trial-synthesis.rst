Trial synthesis and the sort window
===================================

The plan sets ``SORT_WINDOW`` after the first synthesis of the whole block, to
the value from 4 to 8 that lands nearest 50,000 cells. We synthesized the RTL
of commit d3e9c40 at the SS corner with LVT and SLVT cells, registers kept as
written (no merging of equal or constant registers), at both ends of the range.

.. list-table::
   :header-rows: 1

   * - ``SORT_WINDOW``
     - Cells
     - Registers
     - Cell area (um2)
     - Estimated slack at 1,250 ps
   * - 8
     - 109,642
     - 25,327
     - 18,616
     - +15 ps
   * - 4
     - 82,550
     - 20,745
     - 14,518
     - +51 ps

The window is set to 4. Both counts are well above the plan's estimate of
59,000 and 35,000 cells. The registers explain most of it: the plan counted
13,000 flip-flops, and the block has 20,745 at a window of 4. The largest
groups are the combine pipeline, which carries every window through seven
cycles of adders, the queue behind it (16 groups of four updates, 4,224
flip-flops, sized so that a 17-beat burst is never refused), the lanes' queues,
and the descriptor shadows and counters of the register block. Without clock
gating every enabled register also carries a 2:1 multiplexer.

The count stays inside the size check (1.5 times the planned 100,000 cells),
but the outline must be sized from this area, not from the plan's first
estimate. The slack figures are synthesis estimates before placement. The
worst path at a window of 8 was the bank's A1 forwarding select into the FP32
adder's first stage, and at 4 the map unit's base addition.
