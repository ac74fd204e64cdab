First placement
===============

The flow was first taken through detailed placement with the plan's window of
8, on an outline scaled from its netlist (264 x 198 um, which put the L at 55%
at placement). Placed timing at SS with ideal clocks was -129 ps of worst
setup slack and -1,253 ps of total. The worst paths ran from memory port
inputs (``mem_evict_ready``, then ``mem_fill_valid``) through the event
strobes into the 32-bit counters of the register block in the same cycle, which
leaves a carry chain what remains of the 625 ps input budget, and from the
map unit's base addition.

With the window set to 4 (see the trial synthesis record), the outline became
234 x 175.5 um and the L was 52.7% full at global placement and 54.2% after
detailed placement, with a worst setup slack of +35.4 ps and hold +12.0 ps.
The worst ``core_clk`` endpoint was still a counter bit fed from a memory port
input:

::

   u_csr.g_counter[4].count[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1186.51 1151.07   35.44 (MET)
   u_csr.g_counter[4].count[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1180.04 1124.89   55.15 (MET)
   u_csr.g_counter[5].count[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1187.04 1129.47   57.57 (MET)

The fix is in the RTL: the counters now register their events before the
adder, which the interface allows (a counter counts an event within two
cycles). The worst register-to-register paths were in the map unit and the
FP32 adders, at +7.6 ps in the window-8 run.

The SLVT share of the placed cells was 1.5%, against a limit of 35%. The
flow's own netlist was proved equal to the RTL by the equivalence checker
(registers unpaired, ``scan_en`` held at 0), and the placed-design check
passed, with the chains reported as not yet stitched.

Early IR estimate
-----------------

The grid as drafted was analysed on the placed netlist at the typical corner,
fed only at the real bump sites (sixteen bumps, three M9 straps of each net
under every pad). This is an estimate: cell power came from a uniform input
activity of 0.5 per cycle, clocks were ideal so the clock tree's power is
missing, and the macros were taken at the specification's 1.5 mW and 0.4 mW.

.. list-table::
   :header-rows: 1

   * - Net
     - Power (mW)
     - Worst drop
     - At 1.25 times power
     - Limit at 1.25 times
   * - VDD
     - 17.5 cells, 28.5 with macros
     - 6.6 mV (0.94%)
     - 1.18%
     - 3%
   * - VSS
     - same
     - 8.5 mV (1.21%)
     - 1.51%
     - 3%

The worst point in an earlier run on the larger outline sat on the north edge
near the clock entry, as the plan predicted. Sign-off's own figure, on the
routed design with the workload's activity, replaces this estimate.
