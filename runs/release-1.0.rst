Release 1.0: the clock-gated block signed off
=============================================

This run signed off the block as it is handed to chip integration: the core
domain clock gated, the tree built for the slow corner with a clock-path
transition limit in every mode, hold repaired at its causes with the chains
stitched again on the built trees, and the sort network held to its region.
It is ``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of commit
b11532d with the build folder empty, which rebuilt the block to GDS, ran the
whole sign-off command with four jobs, the IR report at 1.25 times power and
every own check. A second run on the same build, ``signoff run signoff/sae.toml -j 4
--release``, compared the figures with ``runs/signoff.csv`` as this run wrote
it and applied the release bars. Sign-off refuses ``--record`` and
``--release`` in one run (see the first attempt below), so the two were run
in turn. The release run ended with::

   SIGNOFF PASS sae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

after 4671 s.

A first attempt
---------------

The first clean checkout signed off was commit 234fd88. ``make signoff`` with
``--record --release`` stopped at once, since sign-off takes the two only in
runs of their own::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``signoff run --record`` on that build then failed the crossings check::

   fail reset/core_rst_n: tp_rst_n to u_tp_reset_sync.meta_n: stage 1 of 2 (u_tp_reset_sync.meta_n)
   must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0, u_tp_reset_sync.stable_n

The re-stitch had put the synchronizer's first stage last in its tree, so the
lockup latch into the next tree loaded it. Such a flop now changes places with
the nearest earlier flop of its tree (commit 5d4b56f). The run was stopped
after 17 checks, all passing but crossings (slack, electrical, power, ir,
routing, bench and coverage among them), and its own checks all passed.

Verdict
-------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 39 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 58 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 155 s
   PASS  grid         7 of 7 items passed, 197 s
   PASS  crossings    10 of 10 items passed, 211 s
   PASS  lvs          7 of 7 items passed, 256 s
   PASS  rtl          6 of 6 items passed, 1058 s
   PASS  bench        17 of 17 items passed, 1216 s
   PASS  coverage     3 of 3 items passed, 1244 s
   PASS  macros       11 of 11 items passed, 1290 s
   PASS  power        5 of 5 items passed, 1570 s
   PASS  routing      6 of 6 items passed, 1807 s
   PASS  parasitics   3 of 3 items passed, 1858 s
   PASS  electrical   25 of 25 items passed, 1858 s
   PASS  corners      17 of 17 items passed, 1865 s
   PASS  slack        72 of 72 items passed, 1866 s
   PASS  ir           2 of 2 items passed, 2151 s
   PASS  gatesim      24 of 24 items passed, 2795 s
   PASS  drc          3 of 3 items passed, 3366 s
   PASS  mutants      2 of 2 items passed, 3960 s
   PASS  exceptions   3 of 3 items passed, 4580 s
   PASS  clocks       32 of 32 items passed, 4581 s
   PASS  constrained  33 of 33 items passed, 4581 s
   PASS  sdc          40 of 40 items passed, 4583 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS scan shift through all sixteen chains of build/flow/final/sae.v
   PASS control outputs of build/flow/final/sae.v known after reset
   PASS utilization of the core of the L at the start of placement 46.9%, bound <= 56.0%
   PASS clock slew at clock ports of core_clk in mode func at corner slow, worst core_clk 16.1 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of core_clk in mode func at corner slow, worst clock_macro_2/A 56.5 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of core_clk in mode func at corner slow, worst u_front.u_sort.network[1].stage.held[205]$_DFF_P_/CLK 46.4 ps, bound <= 60.0 ps
   PASS clock slew at macro clock pins of core_clk in mode func at corner slow, worst u_data_b1_m0.u_macro/rclk 36.2 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of cfg_clk in mode func at corner slow, worst cfg_clk 16.5 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of cfg_clk in mode func at corner slow, worst clkbuf_leaf_1__021576_/A 44.1 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of cfg_clk in mode func at corner slow, worst u_csr.g_descriptor[4].base_low[8]$_DFFE_PP_/CLK 24.7 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of scan_clk in mode func at corner slow, worst scan_clk 16.3 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of scan_clk in mode func at corner slow, worst clkbuf_0__021642_/A 31.9 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of scan_clk in mode func at corner slow, worst u_tport.u_status_sync.meta[1]$_DFF_P_/CLK 29.6 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of core_clk in mode func at corner fast, worst core_clk 8.9 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of core_clk in mode func at corner fast, worst clock_macro_2/A 33.9 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of core_clk in mode func at corner fast, worst u_front.u_sort.network[1].stage.held[205]$_DFF_P_/CLK 26.2 ps, bound <= 60.0 ps
   PASS clock slew at macro clock pins of core_clk in mode func at corner fast, worst u_data_b1_m0.u_macro/rclk 24.4 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of cfg_clk in mode func at corner fast, worst cfg_clk 9.2 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of cfg_clk in mode func at corner fast, worst clkbuf_leaf_1__021576_/A 27.9 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of cfg_clk in mode func at corner fast, worst u_csr.g_descriptor[13].base_low[15]$_DFFE_PP_/CLK 14.3 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of scan_clk in mode func at corner fast, worst scan_clk 9.1 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of scan_clk in mode func at corner fast, worst clkbuf_12_1__f_scan_clk/A 17.8 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of scan_clk in mode func at corner fast, worst u_tp_reset_sync.meta_n$_DFF_P_/CLK 17.3 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of core_clk in mode func at corner typical, worst core_clk 11.3 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of core_clk in mode func at corner typical, worst clock_macro_2/A 41.1 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of core_clk in mode func at corner typical, worst u_front.u_sort.network[1].stage.held[205]$_DFF_P_/CLK 32.8 ps, bound <= 60.0 ps
   PASS clock slew at macro clock pins of core_clk in mode func at corner typical, worst u_data_b1_m0.u_macro/rclk 28.2 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of cfg_clk in mode func at corner typical, worst cfg_clk 11.6 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of cfg_clk in mode func at corner typical, worst clkbuf_leaf_1__021576_/A 33.1 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of cfg_clk in mode func at corner typical, worst u_csr.g_descriptor[12].size[23]$_DFFE_PP_/CLK 17.5 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of scan_clk in mode func at corner typical, worst scan_clk 11.5 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of scan_clk in mode func at corner typical, worst clkbuf_12_1__f_scan_clk/A 22.3 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of scan_clk in mode func at corner typical, worst u_tp_reset_sync.meta_n$_DFF_P_/CLK 21.2 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of scan_clk in mode shift at corner slow, worst scan_clk 16.3 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of scan_clk in mode shift at corner slow, worst clock_macro_2/A 56.5 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of scan_clk in mode shift at corner slow, worst u_front.u_sort.network[1].stage.held[205]$_DFF_P_/CLK 46.4 ps, bound <= 60.0 ps
   PASS clock slew at macro clock pins of scan_clk in mode shift at corner slow, worst u_data_b1_m0.u_macro/rclk 36.2 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of scan_clk in mode shift at corner fast, worst scan_clk 9.1 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of scan_clk in mode shift at corner fast, worst clock_macro_2/A 33.9 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of scan_clk in mode shift at corner fast, worst u_front.u_sort.network[1].stage.held[205]$_DFF_P_/CLK 26.2 ps, bound <= 60.0 ps
   PASS clock slew at macro clock pins of scan_clk in mode shift at corner fast, worst u_data_b1_m0.u_macro/rclk 24.4 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of scan_clk in mode shift at corner typical, worst scan_clk 11.5 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of scan_clk in mode shift at corner typical, worst clock_macro_2/A 41.1 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of scan_clk in mode shift at corner typical, worst u_front.u_sort.network[1].stage.held[205]$_DFF_P_/CLK 32.8 ps, bound <= 60.0 ps
   PASS clock slew at macro clock pins of scan_clk in mode shift at corner typical, worst u_data_b1_m0.u_macro/rclk 28.2 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of scan_clk in mode capture at corner slow, worst scan_clk 16.3 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of scan_clk in mode capture at corner slow, worst clock_macro_2/A 56.5 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of scan_clk in mode capture at corner slow, worst u_front.u_sort.network[1].stage.held[205]$_DFF_P_/CLK 46.4 ps, bound <= 60.0 ps
   PASS clock slew at macro clock pins of scan_clk in mode capture at corner slow, worst u_data_b1_m0.u_macro/rclk 36.2 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of scan_clk in mode capture at corner fast, worst scan_clk 9.1 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of scan_clk in mode capture at corner fast, worst clock_macro_2/A 33.9 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of scan_clk in mode capture at corner fast, worst u_front.u_sort.network[1].stage.held[205]$_DFF_P_/CLK 26.2 ps, bound <= 60.0 ps
   PASS clock slew at macro clock pins of scan_clk in mode capture at corner fast, worst u_data_b1_m0.u_macro/rclk 24.4 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of scan_clk in mode capture at corner typical, worst scan_clk 11.5 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of scan_clk in mode capture at corner typical, worst clock_macro_2/A 41.1 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of scan_clk in mode capture at corner typical, worst u_front.u_sort.network[1].stage.held[205]$_DFF_P_/CLK 32.8 ps, bound <= 60.0 ps
   PASS clock slew at macro clock pins of scan_clk in mode capture at corner typical, worst u_data_b1_m0.u_macro/rclk 28.2 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of core_clk in mode bist at corner slow, worst core_clk 16.1 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of core_clk in mode bist at corner slow, worst clock_macro_2/A 56.5 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of core_clk in mode bist at corner slow, worst u_front.u_sort.network[1].stage.held[205]$_DFF_P_/CLK 46.4 ps, bound <= 60.0 ps
   PASS clock slew at macro clock pins of core_clk in mode bist at corner slow, worst u_data_b1_m0.u_macro/rclk 36.2 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of cfg_clk in mode bist at corner slow, worst cfg_clk 16.5 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of cfg_clk in mode bist at corner slow, worst clkbuf_leaf_1__021576_/A 44.1 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of cfg_clk in mode bist at corner slow, worst u_csr.g_descriptor[4].base_low[8]$_DFFE_PP_/CLK 24.7 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of scan_clk in mode bist at corner slow, worst scan_clk 16.3 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of scan_clk in mode bist at corner slow, worst clkbuf_0__021642_/A 31.9 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of scan_clk in mode bist at corner slow, worst u_tport.u_status_sync.meta[1]$_DFF_P_/CLK 29.6 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of core_clk in mode bist at corner fast, worst core_clk 8.9 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of core_clk in mode bist at corner fast, worst clock_macro_2/A 33.9 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of core_clk in mode bist at corner fast, worst u_front.u_sort.network[1].stage.held[205]$_DFF_P_/CLK 26.2 ps, bound <= 60.0 ps
   PASS clock slew at macro clock pins of core_clk in mode bist at corner fast, worst u_data_b1_m0.u_macro/rclk 24.4 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of cfg_clk in mode bist at corner fast, worst cfg_clk 9.2 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of cfg_clk in mode bist at corner fast, worst clkbuf_leaf_1__021576_/A 27.9 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of cfg_clk in mode bist at corner fast, worst u_csr.g_descriptor[13].base_low[15]$_DFFE_PP_/CLK 14.3 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of scan_clk in mode bist at corner fast, worst scan_clk 9.1 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of scan_clk in mode bist at corner fast, worst clkbuf_12_1__f_scan_clk/A 17.8 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of scan_clk in mode bist at corner fast, worst u_tp_reset_sync.meta_n$_DFF_P_/CLK 17.3 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of core_clk in mode bist at corner typical, worst core_clk 11.3 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of core_clk in mode bist at corner typical, worst clock_macro_2/A 41.1 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of core_clk in mode bist at corner typical, worst u_front.u_sort.network[1].stage.held[205]$_DFF_P_/CLK 32.8 ps, bound <= 60.0 ps
   PASS clock slew at macro clock pins of core_clk in mode bist at corner typical, worst u_data_b1_m0.u_macro/rclk 28.2 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of cfg_clk in mode bist at corner typical, worst cfg_clk 11.6 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of cfg_clk in mode bist at corner typical, worst clkbuf_leaf_1__021576_/A 33.1 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of cfg_clk in mode bist at corner typical, worst u_csr.g_descriptor[12].size[23]$_DFFE_PP_/CLK 17.5 ps, bound <= 60.0 ps
   PASS clock slew at clock ports of scan_clk in mode bist at corner typical, worst scan_clk 11.5 ps, bound <= 60.0 ps
   PASS clock slew at tree cell pins of scan_clk in mode bist at corner typical, worst clkbuf_12_1__f_scan_clk/A 22.3 ps, bound <= 60.0 ps
   PASS clock slew at register clock pins of scan_clk in mode bist at corner typical, worst u_tp_reset_sync.meta_n$_DFF_P_/CLK 21.2 ps, bound <= 60.0 ps

Every own check passed: the scan shift through all sixteen chains of the
final netlist, the four-state reset run, BIST on every macro from the test
port and from the registers, the SLVT share, the start and final
utilization, the clock trees at SS, TT and FF in every mode, and the bad
inputs of each (6 netlist cases and 11 report cases rejected as they must be).

Before and after
----------------

The "before" column is the signed-off block of commit 4eef4f6, whose figures
commit e2c7196 repeated exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4eef4f6 (no core gates)
     - b11532d (release 1.0)
   * - Clock gates
     - 16
     - 173
   * - Flip-flops behind a gate
     - 1,184 of 20,772 (5.7%)
     - 19,324 of 20,772 (93.0%)
   * - Cells after synthesis
     - 82,319
     - 59,549
   * - Cell area after synthesis (um2)
     - 14,485.7
     - 12,419.1
   * - Logic cells after layout (sign-off)
     - 82,082 synthesized, 94,064 placed
     - 70,004 placed
   * - Cell area after layout, macros out (um2)
     - 14,677
     - 12,591
   * - Start of placement, share of the L
     - 52.6%
     - 45.9%
   * - Workload power (sign-off power, TT)
     - 88.5 mW
     - 65.9 mW
   * - Its clock part
     - 8.38 mW
     - 2.79 mW
   * - Its sequential part
     - 19.66 mW
     - 3.16 mW
   * - Its macro part (placeholder views and the specification's estimates)
     - 58.27 mW
     - 58.3 mW
   * - Setup at SS, func and bist
     - +64.4 ps
     - +57.3 ps
   * - Hold at FF, every mode
     - +7.5 ps
     - +3.2 ps
   * - Worst setup at a gate's enable, SS
     - descriptor shadow gates only
     - +158.6 ps (fill buffer's upper half, from ``mem_fill_valid``)
   * - Worst hold at a gate's enable, FF
     - descriptor shadow gates only
     - +29.4 ps (test port's shift register, from ``tp_sel``)
   * - Worst clock-tree pin, SS (own check)
     - 66.3 ps
     - 56.5 ps
   * - Clock skew at the port registers (sign-off clocks)
     - 5.4 ps at SS
     - 14.4 ps at SS
   * - Hold cells (class script)
     - 6,554 (7.0% of logic cells), 439.4 um2
     - 4,921 (7.0%), 373.3 um2
   * - Static drop at the workload's power, VDD / VSS
     - 1.30% / 1.67%
     - 1.22% / 1.55%
   * - Coverage, lines / branches
     - 96.9% / 96.6%
     - 96.6%, 96.0%
   * - Mutants, all / control
     - 100% / 85%
     - 96.7% (29 of 30) / 80% (16 of 20)

The workload's power falls by 22.6 mW (26%), nearly all of it in the
flip-flops' clock pins. With the clocks running and no traffic, a netlist
simulation of the synthesized block counts 19,478 flip-flop clock pulses a
core cycle before gating and 1,353 after, about 16.3 and 1.1 mW at TT with
OpenSTA's energy per pulse and no clock tree (an estimate; the measurement
and its limits are in the run record of clock gating).

Hold cells by class
-------------------

``make hold-classes`` on the release build, with the ECO stage's
extraction:

::

   hold cells of 11_eco: 4921 of 69982 logic cells, 373.3 of 12590.2 um2
   class                    cells  area um2
   scan hops                 1211      79.8
   port paths                1586     143.7
   macro inputs               861      67.2
   register to register      1263      82.6

.. list-table::
   :header-rows: 1

   * - Class
     - 4eef4f6 layout (8e41df7)
     - Release
   * - Scan hops
     - 3,994
     - 1,211
   * - Port paths
     - 1,372
     - 1,586
   * - Macro inputs
     - 346
     - 861
   * - Register to register
     - 842
     - 1,263
   * - All, and share of logic cells
     - 6,554, 7.0%
     - 4,921, 7.0%

Stitching the chains on the built trees took the scan hops from 3,994 to
1,211, although the gated tree has about 1,700 leaf nets where the ungated
one had a few hundred. The share of hold cells in the logic stays at 7%,
because the gates took 22,770 multiplexers out of the logic as well. The
port paths are now the largest class. In the test modes every input port
counts from the register nearest the mean scan_clk arrival, which shares
only its root with the core tree, and that constraint is kept. Register to
register and macro inputs rose, because gated groups that feed each other
with no logic between them, and the macros fed from gated registers, sit on
branches behind different gates. The tree stage repairs to the 3 ps margin
derived in the run record of hold repair, and the ECO stage to 5 ps on its
own extraction (run C of the first gated layouts).

Ten worst setup endpoints at SS
-------------------------------

From sign-off's func mode at SS (``timing/func/SS/sta.tsv`` of the run):

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Endpoint (under ``u_back`` or ``u_front``)
     - Unit
     - What limits it
   * - +57.3
     - banks[3] adder stage_magnitude[25]
     - Bank 3
     - alignment stage of the FP32 adder, from the A1 operand select (a1_select[4])
   * - +58.6
     - banks[1] adder stage_magnitude[25]
     - Bank 1
     - the same
   * - +59.8
     - banks[1] adder stage_magnitude[24]
     - Bank 1
     - the same
   * - +61.1
     - banks[1] adder sum[30]
     - Bank 1
     - normalization stage, from the aligned magnitude to the rounded sum
   * - +61.7
     - banks[3] adder stage_magnitude[1]
     - Bank 3
     - alignment stage, from a1_select[4]
   * - +62.6
     - banks[0] adder stage_magnitude[23]
     - Bank 0
     - alignment stage, from a1_select[2]
   * - +64.2
     - banks[1] adder sum[29]
     - Bank 1
     - normalization stage
   * - +64.5
     - map ev_drop_bounds[0]
     - Map
     - queue read pointer through the head entry's read multiplexer into the bounds check
   * - +66.1
     - banks[1] adder stage_magnitude[1]
     - Bank 1
     - alignment stage, from a1_select[4]
   * - +67.0
     - banks[0] adder stage_magnitude[25]
     - Bank 0
     - alignment stage, from a1_select[2]

Nine of the ten are the banks' FP32 adders: the alignment stage, from the
A1 stage's operand select (the forwarded or stored word) through the
exponent compare and the mantissa shift, and the normalization stage into
the sum. The tenth is the map's drop check, fed from the queue's read
pointer through the head entry's read multiplexer. Before gating, the worst path ran from
``mem_fill_valid`` and ``mem_fill_last`` into the fill registers' load
enables. The fill gates now take ``mem_fill_valid`` and the registered fill
state only, and keep +158.6 ps at SS.

Sort network region
-------------------

Static drop at the workload's power, from sign-off's IR data of this run
(``scripts/region_drop.py``, region x 10 to 28 um and y 52 to 136 um, rest
of the west leg x < 117 um and y > 48.6 um):

::

   Net  Part        Cells  Mean (mV) Worst (mV)
   VDD  region       2368       0.88       2.46
   VDD  rest        35097       0.73       4.06
   VSS  region       2362       0.73       3.11
   VSS  rest        35152       0.77       6.69

The sort network's region, under its half-pitch M5 and M6 straps, drops
0.15 mV more on VDD on average than the rest of the west leg and 0.04 mV less
on VSS, and its worst cells drop less than the worst of the rest. Clock gating lowered the drop everywhere, from
1.54 and 1.38 mV mean in the region on the ungated layout of the placement
record.

Not run or open
---------------

- The workload's power and both drop figures rest on the SRAMs'
  placeholder power and the specification's estimates, and every path into
  or out of a macro on their typical-only views: estimates.
- Five mutants survive sign-off's check (known limitations, section
  *Surviving mutants*); the sort network's comparator bit has no test.
- ``scan_en`` is held by case analysis in every mode, so its change between
  shift and capture is not timed. Capture with gated groups is not
  simulated.
- ``tp_so`` after a test port reset in the middle of a frame is not checked
  (design review, G22).
- The hub of lanes, arbiter and crossbar is not held at the inner corner
  (run record of placement held to the plan).
