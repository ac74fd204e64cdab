Second route: grid over the south strip, balanced trees
======================================================

The first whole sign-off run (commit 7cef404) failed static drop, 3.43% on VDD
and 4.11% on VSS against 2.4%, at the macros of the south strip. Its power
report shows why the strip matters: of the 88.4 mW of the workload, 62 mW is
drawn between y = 22.5 and 45 um, by the twelve macros and the bank pipelines
between them. The report checks of ``make signoff`` then found the clock trees'
upper nets with edges of up to 110 ps at SS, and the macro clock buffers at
82 ps at TT, against 60 ps. All runs below used the RTL of commit 5fd6760,
eight layout threads and the outline of 234 x 175.5 um.

Drop
----

The grid was judged first with the flow's own drop estimate on the routed
database, with the grid taken off and built again in each variant, and
sign-off's instance powers. That estimate read 3.85% and 4.84% on the grid of
commit 7cef404, against sign-off's 3.43% and 4.11%, so it is a comparison and
not a figure to sign off on.

The voltage map showed two parts. Cells around the macros sat about 15 mV down
on VSS, and the macros another 10 mV below them. A data macro's supply pins
are M4 stripes across its 8.36 um width, and one 0.12 um M5 strap of each net
crossed it, so the whole macro current went through that strap and its few
vias to M6.

.. list-table:: Drop estimate on the routed database of 7cef404 (VDD, VSS)
   :header-rows: 1

   * - Grid
     - Estimate
     - Note
   * - Grid of 7cef404
     - 3.85%, 4.84%
     - one feed point a strap under each pad
   * - Feed points every 2.4 um along each strap under the pad
     - 3.46%, 4.37%
     - kept: the pad lands on the whole strap beneath it
   * - M8 pairs every 5.625 um, macro M5 straps every 2.7 um, M6 at half
       pitch across the strip
     - 1.35%, 2.03%
     - routed with 160 faults, see below
   * - Same without the M6 band
     - 2.25%, 2.63%
     -
   * - Macro M5 straps every 2.7 um and macro M7 straps every 5.4 um to M8
     - 1.83%, 2.14%
     - kept

The variant with the M6 band across the whole strip routed with 160 faults
left after the detailed router's last round (83 shorts on M6, the rest cut
spacing on V5 and V6), all over the data macros of banks 1 to 3, where the
bank's nets cross the macros on M5 and M6. The router's own diagnosis named the
straps over ``u_data_b2_m0``. With the band dropped and each macro given M7
straps of its own up to the M8 mesh, the route closed with no violation.

Sign-off's power and ir checks on that build (the grid of the last row, M8
and M9 straps 1.6 um wide) read:

::

   PASS  power        5 of 5 items passed, 667 s
   FAIL  ir           1 of 3 items passed, 1048 s
           fail drop/VSS: 2.4189 % (at most 2.4), 16.9 mV at u_data_b3_m1.u_macro (227.794, 29.52)
   figures: power_mw=88.394

VDD read 1.47%. The VSS map had the whole south-east of the strip at 13 to
15 mV, with a step of 12 mV between the rows just below y = 49 um and those
above, which the upper grid feeds directly. The south-east corner is the
farthest point from a VSS bump (74 um), and most of the current is drawn there
and in the other banks, so the remedy is the resistance of the M8 and M9
mesh. Straps 1.8 um wide, in pairs 1.0 um apart (the least spacing for wires
over 1 um wide, and 1.025 um between pairs), brought the estimate on VSS from
2.19% to 1.99% on the new database. A strap band on M5 across the strip
changed nothing (1.97%), and M7 straps over the macros at 2.7 um gained
0.07 points, not enough to take more tracks over the macros.

Clock trees
-----------

cfg_clk reached its registers 90 ps before core_clk in the first route, and
the paths between the two clocks took hold buffers. Clock buffers are now put
between the cfg_clk root buffer and its test multiplexer, one at a time, until
the mean arrivals differ by less than 10 ps, so that only the functional clock
is delayed. Two buffers did it on the first tree and six on the last one.
Hold repair after the tree then added 36 buffers in func mode, against 350
before. The 6,700 hold buffers of the test modes are unchanged: they sit on
the scan paths between neighbouring flip-flops.

The report check of the clock trees (``make check-clock-tree``) failed at TT
on 762 pins over 60 ps. The worst were the macro clock buffers, BUFx4 cells
driving two 25 fF clock pins (108 ps at their outputs), and the inputs of the
leaf buffers. The tree builder aims its slew at the register pins only. Its
upper nets carried up to 180 um of wire under 37 leaf buffers, and the
estimate at the tree stage already read 110 ps at SS at their far ends. The
macro clock buffers are now BUFx12f, and the tree keeps at most 40 um between
two of its cells (``-distance_between_buffers``). Every tree pin is then under
46 ps at TT, and the insertion delay of core_clk grew from about 297 ps to
384 ps at SS.

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - First route (7cef404)
     - This route (23aa9d4)
   * - Drop, VDD and VSS, sign-off
     - 3.43%, 4.11%
     - 1.30%, 1.67% (second sign-off, commit d24bffb)
   * - core_clk less cfg_clk mean arrival, SS
     - about 90 ps
     - -7.4 ps at the tree stage
   * - Worst clock tree pin slew, TT
     - 108 ps
     - 45.3 ps
   * - core_clk insertion at the registers, SS
     - 325 to 332 ps (late arrival, flow's report)
     - 377 to 393 ps (midway between early and late, report check)
   * - Hold buffers after the tree, func
     - 355
     - 36
   * - Router violations after the ECO stage
     - 0
     - 0
   * - Setup and hold, extracted, flow's timing
     - +65.7 ps, +8.3 ps
     - +45.0 ps, +8.3 ps

Not checked here: the clock figures of the table come from the report check
on a build of the working tree just before commit 23aa9d4, which differs from
it only in the width of the M8 and M9 straps. The same check on the build of
the second sign-off (commit d24bffb) reads a worst tree pin of 47.7 ps at TT
and a core_clk insertion at the registers of 333 to 347 ps at SS, and that
build is the one that the README's figures come from.
