Capture simulation of the final netlist
=======================================

Scan shift had been simulated through every chain since the first sign-off,
but capture had not. Shift cannot show a fault in a gated group, because
``scan_en`` opens every gate through its test enable. In capture each of the
173 gates follows its functional enable, so a cut or wrong enable, or a test
enable wired to the wrong net, shows only there. We added ``make
check-capture`` (specification, section *Capture simulation*) and ran it on
the final netlist of the integrated build.

The build is the flow of commit 1c049b2, with the spare cells in the layout
and the decaps of the finishing stage, built in another checkout and copied
whole into the build folder of this one. Make's stamps matched, so no stage
ran again. The netlists read were ``build/flow/final/sae.v`` (sha256
747b21ba...) and ``build/flow/synth/synth.v`` (sha256 0f7cd236...), with the
stitching report ``build/flow/reports/scan_chains.txt``.

How it runs
-----------

A Python step traces the sixteen chains and each flip-flop's inverter parity
to its scan output, checks them against the stitching report, checks that
every chain flip-flop is a flip-flop of the synthesized netlist under the
same name, and builds the loads. One simulation then runs all of them on
both netlists, and a second Python step compares the unloaded bits with the
synthesized netlist's flip-flops and counts, for every gate, the loads in
which its enable was high and low at the capture edge.

The loads were built from the synthesized netlist's enable cones. By the
search's prediction the three random loads left 106 of the 173 gates shut,
so sixteen built loads opened those and one more closed the last gate that
no load had shut. The reset load came last::

   built pattern open_1: 18 of 106 enables not yet open set open in the search
   ...
   built pattern open_16: 2 of 2 enables not yet open set open in the search
   built pattern closed_1: 1 of 1 enables not yet closed set closed in the search
   21 patterns of 20772 flops, 1299 shift cycles, 173 clock gates, 12 macros

Results
-------

``make check-capture`` on the build above::

   NOTE spare cells left out: 178 spare flops and 45 spare clock gates (of 1647 spare instances), because they are placed after synthesis, are on no chain and have every input tied low
   NOTE gate enables over 21 patterns: 173 of 173 gates opened, 173 closed, 173 both ways, 0 unknown in some pattern
   PASS all 20772 chain flops are flops of the synthesized netlist under the same names
   PASS 436212 captured flop values compared over 21 patterns
   PASS scan capture of build/flow/final/sae.v against the synthesized netlist

.. list-table:: Figures of the run
   :header-rows: 1

   * - Item
     - Value
   * - Loads (patterns)
     - 21: 3 random, 16 built to open gates, 1 built to close one, 1 with
       the resets low
   * - Flip-flops compared in each load
     - 20,772 of 20,772, none unknown in the synthesized netlist
   * - Captured values compared
     - 436,212, no difference
   * - Spare cells left out
     - 178 flip-flops and 45 clock gates, of 1,647 spare instances, all
       found tied low and unread
   * - Clock gates opened and closed
     - 173 of 173 both ways. 45 were open in one load only, and 4 (the
       BIST fail gate and three register block counter gates) were closed
       in one load only.
   * - Gates open at the capture edge, per load
     - 9 (the 90% random load) to 82 (the reset load)
   * - Run time
     - 305 s wall, 878 s of CPU, 7.3 GB at most, with
       ``NETLIST_SIM_THREADS=4`` (four simulator threads), while a sign-off
       run of the other checkout shared the machine

Before the loads were built in a fixed order, the cone inputs were taken
from a Python set, so the loads changed from run to run with the hash seed.
One such run built 20 loads and passed in 273 s. The cone inputs now keep
their order in the cell's function, and two runs with different hash seeds
built the same loads byte for byte.

Bad inputs
----------

``make test-netlist-cases`` runs both copies of the final netlist with the
six earlier cases, and all eight were rejected (17 min 16 s in all). The
capture cases took 5 min 40 s and 9 min 50 s, the second longer because its
unknown values reach most of the block::

   case capture_functional_enable_cut: rejected
       FAIL pattern open_1: u_front.u_ingress.beat_data[0]$_DFF_P_ (chain 9, position 867) captured 1, reference 0
       FAIL pattern open_1: u_front.u_ingress.beat_data[103]$_DFF_P_ (chain 9, position 862) captured 1, reference 0
       FAIL pattern open_1: u_front.u_ingress.beat_data[105]$_DFF_P_ (chain 9, position 861) captured 0, reference 1
   case capture_test_enable_cut: rejected
       FAIL pattern random: core_down$_DFF_P_ (chain 15, position 94) captured x, reference 0
       FAIL pattern random: u_back.banks[0].u_bank.a1_key[0]$_DFF_P_ (chain 3, position 416) captured x, reference 0
       FAIL pattern random: u_back.banks[0].u_bank.a1_key[1]$_DFF_P_ (chain 3, position 417) captured x, reference 0

With the ingress beat gate's functional enable tied low, 126 flip-flops
differ in load open_1, the gate's enable reads 0 against 1 in the
synthesized netlist, and the gate is reported as never opened. With bank 2's
word gate's test enable tied low, that group does not shift, its unknown
start values spread down the chains, and 6,011 flip-flops differ in the first
random load.

Not covered
-----------

- The simulation is zero-delay. Capture timing is sign-off's capture mode.
- One capture edge per load. A path through two gated stages in a row is
  tested one stage at a time, and nothing is launched on one capture edge
  and caught on the next.
- 45 gates were opened by one load only. A fault in an enable that shows
  only in another state of that gate's cone can pass.
- The macros' rows and read data are set by the testbench before each
  capture, the same in both netlists, so the path from the functional logic
  into a macro is not checked through the macro.
- The reference is the synthesized netlist, not the RTL, so a fault that
  synthesis made would be in both. The CI flow's equivalence proof compares
  its placed netlist with the RTL, with ``scan_en`` low.
- Capture runs in test mode only (scan_clk on both trees). Capture on
  core_clk and cfg_clk through the clock multiplexers is not simulated.
