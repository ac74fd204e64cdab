First pass through routing
==========================

Four runs took the placed block through scan stitching, the clock trees,
global and detailed routing and an ECO stage. Every run used the outline of
234 x 175.5 um, a window of 4, eight layout threads, and shift and capture as
hold scenes at FF after the clock tree. The netlist had 82,291 cells after
synthesis, stitched into sixteen chains of 1,296 or 1,297 flip-flops (19,386
on ``core_clk``, 1,300 on ``cfg_clk``, 59 on ``scan_clk``) with two lockup
latches, where chain 0 passes from ``scan_clk`` to ``cfg_clk`` and chain 1
from ``cfg_clk`` to ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - Hold (ps)
     - Overflow
     - Router violations
   * - 1
     - first pass
     - +16.5 after the tree
     - +10.0
     - 0
     - stopped at once (DRT-0073)
   * - 2
     - macros on the M4 tracks
     - -61.3 at global route
     - +9.0
     - 0
     - 694
   * - 3
     - macros raised to 12.96 um
     - +58.3 at global route
     - +10.0
     - 0
     - 99
   * - 4
     - a clock buffer for each macro
     - +65.7 extracted
     - +8.3 extracted
     - 0
     - 0

Run 1 stopped at the start of detailed routing, because 400 pins of the four
tag macros were off the M4 tracks: the macros had been snapped to the row grid
only. The floorplan now places them with ``place_macro``, which puts their pins
on the tracks.

In run 2 the router left 694 violations, 90% of them within x = 100 to 130 um
and y = 0 to 40 um, over banks 1 and 2 and in the middle of the memory port's
pin row (235 shorts, 195 of them on M6). The macros sat 6.48 um above the south
edge, and the twelve rows under them could not hold the memory port's
registers and port buffers, so nets from about 740 south pins crossed the
macros on M5 and M6 between the straps. Raising the macros to 12.96 um (48
rows under them) cut the violations to 99 in run 3.

The 99 that remained were M6 shorts and end-of-line faults on nets driven by
hold buffers in front of macro inputs. Timing at FF showed the cause: a macro's
clock pin, hung on a register leaf net, was clocked 74 ps after the launching
flops (``u_data_b1_m0`` wclk at 287.9 ps against 193.6 ps), so each macro input
needed about 95 ps of hold padding, and those buffers crowded the macro's pin
edge. In run 4 each macro has a clock buffer of its own beside its clock pins,
fed from the net that drives the leaf buffer of the nearest flop. Hold repair
then added 355 buffers after the tree and 6,666 over the three modes (7,973 and
198 in run 3), the router left 30 violations at macro pin edges, and the ECO
stage's second router call cleared them.

.. list-table:: Run 4
   :header-rows: 1

   * - Item
     - Value
   * - ``core_clk`` insertion delay
     - 325.5 to 332.2 ps, skew 6.8 ps
   * - ``cfg_clk`` insertion delay
     - 236.1 to 240.4 ps
   * - ``scan_clk`` (direct tree)
     - 38.5 to 343.2 ps
   * - Largest register clock slew, SS
     - 43.3 ps
   * - Global route
     - overflow 0, tightest gcell 123% at (47.9, 29.6), 3.7% of the die above 100%
   * - Router violations after the ECO stage
     - 0
   * - Antenna faults
     - 0
   * - Setup at SS, extracted parasitics
     - +65.7 ps, TNS 0
   * - Hold, all modes and corners, extracted
     - +8.3 ps

Two faults of the flow itself were found on the way. The ECO stage's timing
after extraction was still on placement estimates in runs 1 to 3, because the
timer takes the extraction only through a written and read SPEF; run 4 reads
it. Lockup latch and macro clock nets had the same names as instances, which
sign-off's netlist reader refused, and are renamed. The SPEF is written with
one extraction rule set, so the slow and fast parasitics are the same file.
