Sparse accumulate engine: design review
=======================================

The plan was reviewed before design work by reading concrete cases through it
step by step. Findings R1 to R13 came from that review, and the plan was
corrected for all but R13 before it became the specification. Cases S1 to S4
came from a second reading of the plan and are settled in the interface
document. The table keeps the result. A later change to the architecture is
reviewed in the same way and adds its rows here.

Rows G25 to G32 come from a reading of metal-only change 1 against the
interface document. Release 1.3 takes the change's fix of the test port into
the base RTL, and the cases of these rows run in the base testbench as
test=tport_review, in sign-off's bench list and with ``make
bench-tport-review``. That target fails on a failing case that
``tests/cases/tport_review_misses.txt`` does not list and on a listed case
that passes, and the list names none. Rows G30 to G32 still give their result
on the patched copy of release 1.2 and on the RTL of release 1.1.

Rows G33 to G40 come from a second reading of release 1.3's test port and ID
against the interface document. Their cases run as test=tport_review2, in
sign-off's bench list behind test=reset_core and with ``make
bench-tport-review2``, which checks them against
``tests/cases/tport_review2_misses.txt`` in the same way and in CI. G33 to G37
and G39 are settled by a revision of the interface document that holds for
every part of release 1.3, whose RTL is unchanged, and the list names no case.

Rows G41 to G43 come from runs with the testbench's models of ``sae_sync``
and ``sae_reset_sync``, which take the RTL's place in the bench's compile
only. Each bit of a model's first stage takes a change of its input one edge
late, or on the edge it met where the simulator shows the change after the
edge, when the change lands on the sampling edge or up to 250 ps before it.
The clocks of the bench are ideal, while on the part a change reaches the
first stage after the source tree, clock-to-Q and the crossing net, against a
destination tree of about the same insertion (integration notes, *Clocks*).
The register-to-register data paths measured on release 1.1's layouts took
112 to 161 ps at SS (run record *Release 1.1 review*, section *The phase
of cfg_clk*), so 250 ps covers that spread and stays a fifth of a
``core_clk`` cycle, and a change is never more than one edge late. With ``test_mode`` high every flop
runs on ``scan_clk`` and the models take every change as the RTL does. The
takes are drawn from the seed of ``+sync_late_seed=N``, which the run prints,
or forced by a case, and without either the models take every change as the
RTL. ``make bench-sync-late`` runs the three test port tests and the four
reset tests once without a seed and once for each of seeds 1 to 3, and
test=tport_sync once. A run passes when exactly the cases of the test's own
misses list and those that ``tests/cases/sync_late_misses.txt`` gives for its
seed fail, and the run without a seed must print what the RTL's own run
prints. At the commit that released 1.4 (c150e5d), ``make bench-sync-eco``
applied metal-only change 2 to a copy, with its bench patch, and ran that
target, the test port tests, the unit benches and sign-off's bench list in the
four-state simulator on it. From release 1.5 the base RTL has the change.

Rows G50 to G55 come from a reading of metal-only change 2 and of the
interface document as revised for release 1.4, against the RTL of release 1.3
and of the change. Their cases run as test=tport_review3 with the
synchronizer models and the stuck cells of test=tport_sync, with ``make
bench-tport-review3`` in CI (and, at c150e5d, ``make eco-bench-tport-review3``
on the copy with the change). The list
``tests/cases/tport_review3_misses.txt`` gives each failing case after the
ID that the bench reads, and a run passes when exactly the cases listed for
its part fail. G50 to G53 are settled by a revision of the interface
document that holds for release 1.3 and for release 1.4, and the list names
no case. The gate-level change was read in its record of spares and nets
only, and was not simulated.

Rows G56 to G59 come from a reading of release 1.4's register port,
crossing constraints and flow against the interface document. Release 1.5,
base-layer revision 2, mends all four. test=reload_writes and
test=status_writes run chained in sign-off's bench list, and ``make
bench-window8`` runs them again with ``SORT_WINDOW`` 8 on copies of the top
and the reference model.

Row G60 is a gap in the tests, not in the design: the RTL is unchanged,
and ``make bench-faults`` runs the fault in CI.

The bank pipeline model and the memory port model are the two Murphi models
that ``make model`` runs. Testbench runs are named by their ``test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - U1 is granted in cycle 0 and written at the end of cycle 5. U2, to
       the same element and granted in cycle 4, reads the array before that
       write, and by cycle 6 no stage still holds U1's sum. At distance 5 the
       read meets the write on one edge and returns the old word. U1 is lost,
       about 0.2 to 0.4% of evenly spread updates.
     - high
     - Forward from the A2 result register at distance 2 and from a history
       of the last three array writes at 3 to 5, and withhold the grant at
       distance 1. The macro model returns the old word on a same-edge read.
     - Bank pipeline model. test=forwarding (repeated elements at distances
       1 to 6 in one bank).
   * - R2
     - A fill of set 9 starts one cycle after an update to set 5 is granted.
       The fill's tag read and write and its row writes collide with the
       update's tag read, dirty write and data write on the single-port tag
       macro and the one write port.
     - high
     - A fill, eviction or flush starts only when the bank's pipeline from G
       to W is empty and no tag write is pending.
     - Bank pipeline model. test=memport (a fill behind a stream of hits to
       other sets).
   * - R3
     - One record slot is free, ``mem_upd_ready`` is low, and four misses are
       granted in cycles 0 to 3. Three of them reach H with nowhere to put
       their record, and a granted update cannot stall.
     - high
     - Four miss credits per bank. A credit is taken at grant and returned at
       H on a hit.
     - test=memport (``mem_upd_ready`` held low under a stream of misses).
   * - R4
     - A record for line X is held while X is evicted dirty. X is filled
       again at once, the record is applied to memory after the refill has
       read it, and the next dirty eviction overwrites it.
     - medium
     - Rule 3 defines the held interval, from the first fill beat to the last
       eviction beat, and applies held records with the eviction's write,
       before any refill.
     - Memory port model. The assertions of the testbench's agent, in every
       run.
   * - R5
     - Memory holds 2^24. A +1.0 update misses and its record is delayed, the
       line is filled, and a -1.0 update hits. The sum depends on whether the
       record reached the agent before the fill, so the plan's claim of exact
       sums failed.
     - medium
     - The order is free where a record meets its line's fill. The reference
       model follows the agent's log there, and exact sums are claimed only
       for resident lines.
     - test=races (records racing fills of their own lines, checked against
       the agent's log).
   * - R6
     - A dirty line is wiped by BIST's final zeros or by the tag walk after a
       core reset. The agent waits for an eviction that never comes and
       holds all later records. During the March, granted updates read March
       words as tags.
     - high
     - BIST is refused while any line is held, and banks withhold grants and
       fills while it runs. After a core reset ``mem_clear`` tells the agent
       that all lines have returned without data (rule 5).
     - test=bist (BIST while a line is held). test=reset_core (core reset
       with dirty lines and held records). Memory port model.
   * - R7
     - The receive pipeline is not reset with the core and keeps a data beat
       valid after a core reset. The beat is taken as a header, and the pairs
       that follow are added into the wrong array.
     - high
     - ``rx_tuser`` marks header beats, and after any reset beats are dropped
       until the next header.
     - test=reset_core (core reset in mid-packet, then the first data beat
       after it).
   * - R8
     - With ``cfg_rst_n`` alone asserted, ``rx_tready`` stays high and all
       pairs are dropped. With ``core_rst_n`` alone asserted, a flush or BIST
       start over AXI4-Lite or the test port completes and is lost.
     - high
     - In-reset flags cross to the other domains. ``rx_tready`` is low while
       the core or the registers are in reset, core-side register accesses
       get SLVERR, and the test port answers busy.
     - test=reset_core and test=reset_domains (each reset alone in
       mid-traffic, with accesses on each port).
   * - R9
     - A counter in cfg_clk never sees a one-cycle strobe on an odd core_clk
       cycle, and the update counter can need up to 8 counts in one cfg_clk
       cycle.
     - medium
     - Counters count in core_clk, and the registers read their stable value
       over the timed path.
     - test=registers (each counter compared with the counts that the
       testbench keeps).
   * - R10
     - With ``test_mode`` = 1 and ``scan_en`` = 0, a test port flip-flop on
       the direct scan_clk tree launches into a core flip-flop behind the
       clock multiplexer and its tree. No mode times that hold path.
     - medium
     - A capture mode (scan_clk only) is signed off with the other three, and
       its hold closes at FF.
     - Sign-off timing in mode capture at the fast corner.
   * - R11
     - Four bank tiles over the south half fill the southwest quadrant, whose
       north half also held combine and map. At a window of 8 the combine
       unit needs about 10,800 um2 at 53% against a 3,444 um2 region.
     - high
     - Banks and the memory port take a south strip about 45 um tall with the
       macros side by side. Regions are sized from trial synthesis areas at
       53% before the outline is fixed.
     - Placement run with the floorplan check (utilization by region), and the
       layout picture.
   * - R12
     - The densest mesh was planned at the hub, 18 and 28 um from bumps of the
       two nets, while (W/2, H) is 79 um from a VDD bump and (0, H) 75 um from
       a VSS bump, with 2.6 and 3.3 times the hub's drop. Extrapolation puts
       M8 and M9 alone near 2%.
     - medium
     - The drop is budgeted at the farthest points and M8 and M9 are made
       densest there. The clock entry moves to about x = 45 um, and IR is run
       early on the real bump sources.
     - Early IR run before the outline is fixed, then the sign-off IR check at
       2.4%.
   * - R13
     - The cell limit is 100,000, so the size check admits up to 150,000
       cells, far more than the L holds.
     - medium
     - None. The ceiling is twice the estimate on purpose, because synthesis
       settings alone move the count by half. Size is held by
       ``SORT_WINDOW``, set at the first synthesis to the value nearest
       50,000 cells, and by the floorplan check at 53%.
     - Cell count of the first synthesis in the run records.
   * - S1
     - ``cfg_rst_n`` alone falls just before a cfg_clk edge. If its assertion
       reached the synchronously reset registers directly, descriptor bits
       could clear on different edges or go metastable while the core side
       reads them.
     - high
     - Both reset edges pass through the domain's synchronizer, the in-reset
       flags are taken from the synchronized reset, and the synchronizer's
       delay is counted in each minimum reset length.
     - test=reset_all (all resets together at their minimum length) and
       test=reset_sweep (each reset over each cycle of a register access and
       of a test port frame). Sign-off crossings check.
   * - S2
     - ``mem_upd_ready`` is low, so pairs stall ahead of the map unit while
       software rewrites descriptor 3. Without a rule, those pairs land in
       the new array, or between the two words of a 44-bit base.
     - high
     - The core's copy is loaded as a whole on the CFG write, at a packet
       boundary once no accepted pair is ahead of the map unit, and the write
       response waits until then. A register reset does not clear the core's
       copy, which is reloaded after the reset.
     - test=registers (a descriptor rewritten while pairs of the old packet
       are stalled by ``mem_upd_ready``). test=reset_domains (register reset
       with pairs in flight).
   * - S3
     - FLUSH_DONE is reported while accepted updates are still in the
       pipeline or in records that the agent has not taken, so software reads
       stale memory.
     - high
     - A flush stops ingress at a packet boundary, drains the pipeline, stops
       fills, evicts the valid lines, and reports done only after the agent
       has taken all records and eviction beats.
     - Memory port model. test=memport (flush with a packet open and records
       held back, memory compared at FLUSH_DONE).
   * - S4
     - The plan did not say what becomes of a fill or eviction in progress
       when ``mem_clear`` rises, so a half-sent line could be installed or
       written to memory.
     - medium
     - Rule 5 is extended. While ``mem_clear`` is high the agent offers no
       fill and drops a half-sent one, and the block offers no eviction and
       the agent drops a half-sent one. Both restart at a first beat.
     - Memory port model. test=reset_core (core reset with a half-sent
       fill, and a core reset between the two beats of an eviction).
   * - G1
     - Clock gating. ``mem_fill_valid`` arrives 625 ps after the edge and,
       ANDed with the registered fill state, enables the fill buffer's
       lower-half gate (256 flip-flops) and upper-half gate (300). The
       specification's 430 ps leaves out the gate's own clock-to-output
       delay, which also puts its clock pin that much earlier than its
       flip-flops (ICGx1 at SS, 29 to 46 ps into 2.9 to 5.8 fF), and the
       hold cells that test-mode hold repair puts on the port. The ingress
       beat gate (``rx_tvalid``, ``rx_tuser``) and the output record gate
       (``mem_upd_ready``) have the same shape.
     - medium
     - None in the RTL, whose fill enables are one AND after the port. The
       specification's budget at the gate now subtracts the gate's delay
       and a port's hold cell (commit a5d5e19). At the clock-tree stage of
       commit 95a2c65 (``make clock_tree``, read at SS with the project's
       constraints) the upper-half gate is clocked 192 ps before the mean
       register arrival, where the specification now estimates 155 ps, and
       its path from ``mem_fill_valid`` keeps +138 ps, the lowest of all
       gates. The lower half keeps +168 ps, the output record +189 ps and
       the ingress beat gate +281 ps.
     - Sign-off's setup at the gates' enables at SS on the release layout:
       the upper-half gate keeps +158.6 ps, the worst of all gates (run
       record of release 1.0).
   * - G2
     - The lane queue gates take the arbiter's pop of the same cycle, so
       their enable is the whole arbitration: lane order, the 4:1 choice of
       lane heads, the compare with G's key, the bank's withhold (with the
       memory port's operation request) and the grant. It is not the decode
       of a few registers that the specification describes. The record slot
       enables (a 44-bit tag compare in the bank) come next.
     - low
     - None in the RTL. The specification now names these two paths among
       the register-driven enables (commit a5d5e19). At the clock-tree stage
       of commit 95a2c65 the worst lane gate keeps +233 ps at SS.
     - Sign-off's setup at the gates' enables at SS on the release layout,
       where no lane gate is among the worst and the worst gate keeps
       +158.6 ps (run record of release 1.0).
   * - G3
     - A lane holds an update for bank 2 when BIST starts. The bank
       withholds the grant for the whole March, and ``u_g_gate``, enabled
       by ``offer``, opens on every cycle and reloads the same 84 bits with
       ``g_valid`` low. The same happens while the bank has no miss credit.
       The specification says the banks' gates stay shut during BIST.
     - low
     - Harmless, since the distance-1 compare, the macro read enables and
       the T gate all take ``g_valid``. Since commit 33ad326 G's gate opens
       on ``grant_offer && !withhold``, and ``withhold`` comes from the
       bank's registers and the memory port's request. The specification
       follows (commit a5d5e19).
     - test=bist (BIST from CTRL with traffic waiting) and the twelve bench
       runs pass at commit a5d5e19. The gate's activity during BIST is not
       measured.
   * - G4
     - The specification gives the write history's enable as ``w_valid``
       or the newer entry valid. U1 is granted in cycle 0 and U2, to the
       same element, in cycle 5, with nothing granted between. U1's sum
       enters the history at the end of cycle 5, shifts at the end of cycle
       6 and must shift again at the end of cycle 7, when only the older
       entry is valid. With that enable it stays, and U2 adds to the wrong
       word.
     - high
     - The RTL is right: ``u_recent_gate`` in ``sae_bank`` opens on
       ``w_valid || (recent_valid != 2'd0)``. The specification's table is
       corrected in commit a5d5e19.
     - test=forwarding. A copy of the RTL with the enable of the
       specification fails it with 18 element mismatches, and one with
       ``w_valid`` alone with 2 (commit 95a2c65).
   * - G5
     - The specification's bank row "T: update and macro outputs, one gate,
       ``g_valid`` or a bank operation" would take the macro words a cycle
       early, since they arrive in T and are registered for H.
     - low
     - The RTL is right, with two gates: ``u_t_gate`` on ``g_valid`` for
       the update and ``u_word_gate`` on ``t_valid || operating`` for the
       macro words. The table and totals are corrected in commit a5d5e19:
       40 gates in the banks, 156 in core_clk and 173 in all, which is what
       synthesis of commit 95a2c65 (``make synth``) keeps.
     - Gate count in the run record of clock gating.
   * - G6
     - The specification says the registers behind a gate have no
       recirculating multiplexer. Synthesis of commit 95a2c65 still has
       2,522 flip-flops with an enable: the pending tag writes (784, behind
       their gate, because an insert writes one slot of four while the
       others hold), the cfg_clk descriptor shadows (1,184, one word
       written at a time), BIST's sequencer registers, and ungated groups
       (the held and known-dirty bits, 256, the arbiter's lane order, 64,
       and the cfg_clk write and read data registers).
     - medium
     - One gate a slot for the pending tag writes (slot k opens on a
       pending write sent to the tag macro or an insert into k), or the
       specification lists the groups that keep a multiplexer and why,
       which it does since commit a5d5e19. In that synthesis 19,324 of the
       20,769 flip-flops (93.0%) take their clock from a gate.
     - The run record of clock gating gives the share behind a gate (93.0%)
       and the groups that keep a multiplexer.
   * - G7
     - The specification says ``scan_en`` is timed on scan_clk with the
       scan ports' 3,000 ps, but every mode sets case analysis on it (func
       and capture 0, shift 1, and bist takes func's), so no mode times it.
       After the last shift edge it must reach 173 gate SE pins, their
       latches (open while scan_clk is low) and every scan flip-flop before
       the capture edge.
     - medium
     - The transition is timed (the arrival of ``scan_en`` at the SE pins
       against the scan_clk period), or the specification states that
       ``scan_en``, like ``test_mode``, changes only with scan_clk stopped
       and lists the path as not timed. Since commit a5d5e19 it does the
       latter: the test program changes ``scan_en`` only with scan_clk held
       low for a whole period.
     - Not timed, by a written rule of the specification. No check of the
       project covers the rule.
   * - G8
     - Every gate is ICGx1, and the flow's don't-use list bars all ICG
       cells, so no gate can be sized. At SS with a 40 ps input slew its
       output edge is 70 ps into 5.76 fF and 136 ps into 11.5 fF, and the
       gates of the fill halves and queue entries (256 to 300 flip-flops)
       drive the roots of their subtrees. Under a clock-path transition
       limit at SS these outputs could be the worst tree pins.
     - low
     - None yet. The tree builder keeps the gates' loads small: at the
       clock-tree stage of commit 95a2c65 the worst gate output edge at SS
       is 54 ps (a descriptor gate of the map unit) and the median 35 ps.
       The specification requires since commit a5d5e19 that each gate
       drive only the root buffer of its subtree, placed beside it. If
       routing pushes a gate over the limit, the wide groups use a larger
       gate cell.
     - The own clock slew check at SS, TT and FF in every mode on the
       release layout, gate pins included: worst tree pin 56.5 ps at SS
       against 60 ps (run record of release 1.0).
   * - G9
     - The worst hold path of the signed-off block runs from ``w_key[3]``
       to a data macro's write address (+7.5 ps at FF). ``w_key`` now sits
       behind ``u_w_gate`` (nine flip-flops), while the macro is clocked
       from a buffer hung on an ungated leaf net. The tree is balanced at
       SS, and any difference between the gate's branch and the buffer's
       at FF comes off that margin. Paths without logic between groups
       behind different gates (``t_update`` to ``h_update``, ``a2_key`` to
       ``w_key`` to ``recent_key``, a lane's tail to its head) and the port
       registers now behind gates (ingress beat, fill halves, output
       record) are exposed in the same way.
     - medium
     - None in the RTL. The tree builder balances branches behind gates by
       default and copies no gate unless asked. At the clock-tree stage of
       commit 95a2c65 the 18,123 core_clk flip-flops behind gates are
       clocked at SS at a mean of 436.1 ps (429.6 to 449.9) and the 1,290
       ungated ones at 438.0 ps (424.7 to 470.8), and the worst path from a
       ``w_key`` to a macro's write address keeps +24.6 ps at FF, with one
       hold cell. At FF (earliest arrivals) the means are 224.5 ps behind
       gates and 227.8 ps ungated.
     - Sign-off hold at FF in every mode on the release layout (+3.2 ps) and
       its clock skew at the port registers (14.4 ps at SS). The run record of
       release 1.0 splits the hold cells by class.
   * - G10
     - Hold at a gate's enable latch at FF.
     - none
     - No problem. A register-driven enable starts from a balanced clock
       pin, and the gate is clocked earlier by its own delay and its
       subtree, so the hold check gains that much. Port enables count from
       the mean register arrival with a 0 ps minimum and gain the same. In
       shift and capture a port-to-gate path is no worse than the
       port-to-register paths that hold repair already fixes. At the
       clock-tree stage of commit 95a2c65 the worst hold at a core_clk gate
       in func at FF is +65 ps (a bank's A2 gate) and at a port-driven gate
       +95 ps (the ingress beat gate).
     - Sign-off's gating hold items at FF in every mode.
   * - G11
     - Lane 2's queue for bank 3 is full, ``mem_upd_ready`` is low and the
       bank has no credit for 40 cycles, then a record leaves.
     - none
     - No problem. While the grant is withheld both ``head_load`` and
       ``tail_load`` in ``sae_lane`` are low (no push, since the bank has
       no space and the group waits). On release the pop of a full queue
       loads the head from the tail and the tail from the push input, a
       don't-care as the count drops to 1. G reloads the waiting head with
       ``g_valid`` low.
     - test=memport (``mem_upd_ready`` held low under a stream of misses).
       The arbiter's assertions ``oldest_granted`` and
       ``grant_in_one_cycle`` in every run.
   * - G12
     - A fill of line A evicts dirty line B. B's beats wait on
       ``mem_evict_ready`` low while the agent already offers the first
       beat of fill C.
     - none
     - No problem. The fill buffer stays full until the operation is done,
       so both fill gates are shut and C waits. An operation starts only
       when the eviction buffer is empty, so the victim row gates, open only
       during an operation, cannot overwrite B. A beat offered and not taken
       while the buffer is empty (flush, BIST, tag walk) writes halves and a
       line address that hold no line.
     - test=memport and test=races. A copy of the RTL whose upper-half
       enable is ``mem_fill_valid`` alone fails them with 40 and 19 errors
       (commit 95a2c65).
   * - G13
     - BIST runs while the banks' stage registers are gated.
     - none
     - No problem. The operation request is masked by ``bist_active``, the
       grants are withheld, and the stage gates shut once the drain has
       emptied the pipeline. BIST reads the macro outputs directly. The
       sequencer's gate opens at a start, in every state but idle and in
       reset, and its idle branch leaves the start qualifier to the gate.
       G's gate is the exception (G3).
     - test=bist and test=bist_fault. BIST on the final netlist (own check
       and sign-off gatesim).
   * - G14
     - Each reset alone, from a random start state. For example
       ``cfg_rst_n`` alone during a descriptor load.
     - medium
     - No problem in the RTL. Every gated group with a synchronous reset
       has its own domain's synchronized reset in its enable (window, map
       descriptors, counters, BIST sequencer and fail bits, test port
       shift register, cfg_clk shadows), and the other gated groups are
       qualified by valid bits. The register reset clears the shadows and
       drops the request, and the core's copy keeps its value. The
       top-level bench started from a random state (the simulator's
       two-state random start over ``sae``, seeds 1 and 2) passes
       test=reset_all, test=reset_core, test=reset_domains and
       test=workload at commit 95a2c65, but no target runs it, and the unit
       benches that start from a random state are not run either (G16).
     - test=reset_core, test=reset_domains, test=reset_all and
       test=reset_sweep, and ``make bench-random`` in CI (workload and the
       reset runs from a random start state, two seeds).
   * - G15
     - Scan shift and capture through gated groups.
     - low
     - Shift is no problem: every gate's test enable is ``scan_en``, so all
       gates are open. In capture a gated flip-flop loads only when its
       functional enable, computed from the scanned-in state, is high, which
       is the usual behaviour that pattern generation models. Capture was
       first listed as not checked. It is now simulated on the final netlist
       against the synthesized netlist, with loads that open and close every
       gate. The committed list of scan output crossings still names
       registers from before gating, until ``make scan-crossings``
       regenerates it.
     - Own checks: scan shift through all sixteen chains of the final
       netlist, with gate models made from the Liberty state table, and
       ``make check-capture`` (specification, section *Capture
       simulation*), which rejects a cut functional enable and a cut test
       enable.
   * - G16
     - The unit benches of BIST and the test port list neither
       ``sae_clock_gate`` nor a gate model, so at commit 95a2c65 both fail
       to elaborate, and their broken-copy runs, which list their files
       separately, fail for that reason alone instead of on their fault.
       The register block's unit bench already fails on the commit before
       gating (17 errors: counts and the SLVERR read in core reset), and no
       make target or CI job runs these benches, which the specification
       names as users of the gate model.
     - medium
     - The gate files join every file list, broken copies included, which
       commit 2fcb3c5 does. With them the BIST and test port benches pass,
       also from a random start state, and the broken copies fail on their
       faults. The register block's bench, which had not followed the
       counters' registered increments (commit 5fd6760), follows them since
       commit 6c07522. With the simulator behind its two commands, the
       script passes every run at seeds 1 and 2, random starts included.
       The benches are run by a target, or the specification drops them.
     - ``make unit-benches`` in CI.
   * - G17
     - A gated register's data source changes on the same edge in a
       zero-delay simulation, as a counter's registered increment does on
       every edge.
     - none
     - No problem with the latch model of the gate. A ten-line bench (not in
       the repository), with a gated flip-flop whose data and enable
       registers change on its edge and a gated core_clk flip-flop taking a
       cfg_clk register, shows no wrong load in any of the three simulators
       on the machine, and 27 wrong loads in each with a model that ANDs the
       enable without the latch. The bench and the memory agent drive
       inputs at the falling edge. The synthesized netlist of commit
       95a2c65, with gate models made from the Liberty state table, passes
       test=workload, burst, memport, races, forwarding, registers and the
       four reset runs in the four-state simulator. test=bist fails there
       with two errors at a BIST start during a fill, as it does on the RTL
       before gating in the same simulator, so that sub-test depends on the
       simulator and not on the gates.
     - test=registers (every counter compared with the bench's counts).
       The unit bench ``tb_clock_gate`` (commit 2fcb3c5) passes with the
       latch model and with the model made from Liberty, and fails with the
       latch-less model of the bad-input cases (689 errors). No target runs
       it yet (G16).
   * - G18
     - A copy of the RTL with the counter gate's enable stuck at 1 passes
       test=registers, and one with G's enable stuck at 1 passes
       test=workload (commit 95a2c65). A stuck or widened enable of the T,
       H, A1, A2, W, history, descriptor load or operation registers
       likewise changes only power, so no functional test kills it.
     - medium
     - The bench asserts that no core_clk gate output pulses while the
       block is idle with its clocks running, after the tag walk. That
       kills every stuck-at-1 mutant of the gates. Survivors are listed
       with their reason. Commit 1f68d86 adds that idle run and the gate
       mutants (stuck at 1, stuck at 0, inverted).
     - ``make gate-mutants`` at commit 1f68d86: 105 of 105 caught, 20 of
       them by the idle run only.
   * - G19
     - The FP32 adders' two register stages stay ungated because they load
       at every edge, but their inputs come from gated registers and hold
       in an idle or stalled block. That is 657 flip-flops (nine adders,
       3.2%) clocked on every edge for nothing (synthesis of commit
       95a2c65).
     - low
     - Gate them by the stage valids (``a1_valid`` and ``a2_valid`` in a
       bank), or give their share of the idle clock power in the run
       record. The specification states the choice since commit a5d5e19.
     - The idle measurement in the run record of clock gating: 19,478
       flip-flop clock pulses a cycle before gating, 1,353 after, with the
       adders' stages still ungated.
   * - G20
     - A counter clear meets an event in the same cycle.
     - none
     - No problem. The counter gate opens on a nonzero registered
       increment, a clear or the core reset, and an event of the clear's
       own cycle is counted after the clear, as before.
     - test=registers.
   * - G21
     - A descriptor is loaded into the core's copy at a packet boundary
       while its gates are shut otherwise.
     - none
     - No problem. The load registers in the register block take the
       shadows in every settle cycle (``u_load_gate``), ``desc_load_valid``
       rises on the edge that ends the settle, and the map's gate for that
       descriptor opens in the load cycle while the load registers hold.
       Before gating the load registers also took the shadows in every
       settle cycle, so what a load carries is unchanged, and the write that
       asks for it is answered only after the acknowledgement.
     - test=registers (a descriptor rewritten while pairs of the old
       packet are stalled by ``mem_upd_ready``). test=reset_domains.
   * - G22
     - A core reset alone arrives after a BIST run has finished with a fail
       bit set, while the sequencer is idle. The interface document
       (*Clocks and resets*) has the core reset clear the BIST controller
       and its result, which now happens only through the ``!rst_n`` term
       of the sequencer's and the fail bits' gate enables. A copy of the RTL
       without that term in the sequencer's enable passes test=reset_core,
       reset_domains, reset_all and registers, from X and from a random
       start state, and one without it in the fail bits' enable is caught
       only by the unknown fail bits of the four-state run (commit
       1f68d86). Without the term in the test port's enable, only the
       four-state test=reset_all sees ``tp_so`` unknown in reset.
     - medium
     - None in the RTL, whose enables carry the term. The bench reads
       STATUS and BIST_FAIL after a core reset that follows a BIST run with
       a failure, and ``tp_so`` after a test port reset in mid-frame with a
       1 in the top bit, and the gate mutants gain a fourth kind that drops
       each reset term. The same copy for the map's descriptor gates and the
       window gate passes every run, since the reload after a core reset and
       ``window_valid`` make those resets redundant. Those two are listed
       as equivalent with that reason. Commit ec97454 ends test=bist_fault
       with a core reset alone and reads STATUS, BIST_FAIL and the test
       port's word, and adds the fourth kind of gate mutant.
     - test=bist_fault: the copies without the reset term of the sequencer
       or of the fail bits fail it, from X and from a random start, with
       the bench of commit ec97454. Open: ``tp_so`` after a test port reset
       in mid-frame (that copy still passes test=bist_fault), and the two
       equivalent copies listed.
       The copy without the term in the test port's enable fails
       test=tport_reset (G24) in the case with the reset after edge 2 and
       ``tp_sel`` dropped, so ``make bench-tport-reset`` rejects it.
   * - G23
     - test=bist in the four-state simulator. The bench's register channel
       polled its request queue at the falling edge on which the test
       queued BIST_START, and the simulator sometimes woke the channel
       first, so the write began one cycle later than in sign-off's
       simulator. The sweep of BIST_START over a fill then never wrote on
       the first fill beat's own edge: two errors, ``no BIST_START written
       0 cycles after the first beat``, at fill gaps 0 and 40. The callers'
       wait for completion and the test port channel polled in the same
       way. The cause is in the bench, and the RTL is not involved.
     - medium
     - A channel wakes on an event when a request is queued, and its
       caller when the access is done, so the handshake no longer depends
       on process order. The test port channel keeps its idle ``scan_clk``
       cycle before each frame. The sweep gains one step, so offsets -1 to 2
       each come from more than one attempt (commits 506c973 and 6a6b070).
       Sign-off's workload run moved with the bench's cycles, and the
       README gives its new figure. The ingress driver and the memory agent
       take requests in the old way and are listed there.
     - test=bist in ``make bench-four-state``, which runs every entry of
       sign-off's bench list in the four-state simulator and fails test=bist
       on the release's bench, and in sign-off's bench.
   * - G24
     - A start frame is cut by ``tp_rst_n`` falling after edge 0, 1, 2 or
       7, and the test controller goes on clocking the frame with ``tp_sel``
       high. The port leaves reset with ``tp_sel`` still high and takes the
       next edge as edge 0 of a new frame. It loads the status word with
       BUSY set, because the core-down synchronizer restarts at 1, so
       ``tp_so`` reads 1 for one edge before the next frame. The interface
       document (*Test port reset*) requires 0 until the next frame. The
       rest of the cut frame has fewer than 17 edges, so it starts nothing,
       and the next frame is decoded as usual.
     - low
     - Fixed in the base RTL of release 1.3, as metal-only change 1 fixed it
       in the metal of release 1.2. In reset the frame counter follows
       ``tp_sel`` (``edge_count <= tp_sel ? 5'd31 : 5'd0`` in
       ``sae_tport``), so after a reset edge with ``tp_sel`` high the port
       leaves reset with the counter saturated and waits for an edge with
       ``tp_sel`` low before it takes edge 0. Parts of releases 1.0 and 1.1
       keep the fault, so their controller should drop ``tp_sel`` with
       ``tp_rst_n``.
     - test=tport_reset, in sign-off's bench list after test=reset_domains
       and with ``make bench-tport-reset``, where all 17 cases pass and
       ``tests/cases/tport_reset_misses.txt`` lists none, also with the
       port's synchronizer taking changes of ``tp_rst_n`` late from seeds 1
       to 3. With the counter's old reset put back, the target fails on the
       four cases above and test=tport_review on 25 of its cases.
   * - G25
     - The cut of G24 at the other edges of a start frame, for longer
       resets and in test mode. With ``tp_sel`` held, a cut after edge 3,
       4, 5, 6, 8 or 9 at the minimum reset, or after edge 0 with
       ``tp_rst_n`` low for 5, 6 or 8 edges, leaves edges of the frame after
       the port leaves reset. So does a cut after edge 2 or 9 with
       ``test_mode`` high, where the port's reset acts directly. The RTL of
       releases 1.0 and 1.1 fails all eleven: ``tp_so`` reads 1 for one
       edge, and after the cut at edge 9 also on the edge before the next
       frame. A cut after edge 10 or later, or a reset that covers the rest
       of the frame, leaves no edge and passes on both.
     - low
     - Fixed with G24 in the base RTL.
     - test=tport_review, cases ``reset after edge N, tp_sel held, 4 edges
       low`` for N = 0 to 15 and ``tp_sel dropped`` for N = 0 to 18,
       ``reset after edge 0`` and ``9, tp_sel held`` with 5, 6, 8 and 30
       edges low, ``reset after edge 15, tp_sel held, 12 edges low``,
       ``reset after edge 16, tp_sel dropped, 12 edges low``, and ``reset
       after edge N in test mode`` for edge 2 with ``tp_sel`` held and
       dropped and edge 9 held. The cases that test=tport_reset does not
       hold are in test=tport_review, and all pass.
   * - G26
     - ``tp_rst_n`` falls between frames, and a start frame's edge 0 comes
       before the port enters reset, while it is in reset, or on the first
       or second edge after ``tp_rst_n`` rises. Such a frame overlaps the
       port's reset whichever edge the synchronizer takes, so it is a cut
       frame, starts nothing, and ``tp_so`` stays 0 to its end. The RTL of
       releases 1.0 and 1.1 fails 12 of these cases (reset 4 or 12 edges
       long, and after ``tp_sel`` toggling at every edge of the reset): it
       takes the first edge with ``tp_sel`` high after the reset as edge 0
       and shows BUSY. With ``tp_sel`` unknown over the reset, the fixed
       counter leaves reset unknown and clears on the first edge with
       ``tp_sel`` low, where the old counter clears in reset.
     - low
     - Fixed with G24 in the base RTL. A frame from the fourth edge after
       the rise reads BUSY and starts nothing, and one from the sixth edge
       is decoded as usual (G27 gives the third and the fifth).
     - test=tport_review, cases ``reset after a frame, next frame from edge
       N after tp_rst_n fell`` and ``rose``, with 4 and 12 edges low, with
       ``tp_sel toggling`` (frames from the second and sixth edge after the
       rise) and with ``tp_sel unknown``, all passing.
   * - G27
     - ``tp_rst_n`` is low for 4 or 12 edges between frames, and a start
       frame's edge 0 comes on the fifth edge after it rose. The port left
       reset on the second edge and its synchronizers refilled on the third
       and fourth, so the status word is current and BIST starts. The
       interface document (*Test port reset*) said that a frame that starts
       before the sixth edge may report BUSY and BIST bits of 0, so its
       start command is ignored, and a testbench that reads it so predicts
       no BIST. Had the port left reset on the third edge, the same frame
       would report BUSY and start nothing. The RTL of releases 1.0 to 1.2
       behaves the same.
     - low
     - Fixed in the document. The edge on which the port leaves reset is set
       by ``tp_rst_n`` through a two-stage synchronizer, so a change of the
       RTL would only move the edge whose outcome is uncertain by one, and a
       test program can rely only on a document that gives the one-edge
       spread and keeps clear of it. The interface document's table *First
       frame after a test port reset* gives each edge: up to the second the
       frame is cut, on the third it reads 0x8000, or 0 and is cut when the
       port leaves reset on the third edge, on the fourth it reads 0x8000,
       on the fifth 0x8000 or the current word, and from the sixth it is
       decoded as usual. Frames that read 0x8000 start nothing. On the
       third edge a frame cut by a late take reads 0, not BUSY, so the
       table gives both words there.
     - test=tport_review, cases ``reset after a frame, next frame from edge
       5 after tp_rst_n rose``, 4 and 12 edges low, now judged by the table,
       which pass and start BIST (current word 2000), and cases ``...
       rise taken late`` from the second to the sixth edge, where the
       testbench's model of the synchronizer takes the rise one edge late:
       the third edge reads 0000, the fourth and fifth read 8000 and start
       nothing, and the sixth is decoded as usual. Every case checks that
       the word and the outcome agree, and with late takes drawn from seeds
       1 to 3 both outcomes of the fifth edge occur and pass.
   * - G28
     - A start frame is followed at once by a status frame whose edge 0
       comes three edges after the acting edge. The word reads C000:
       BIST_BUSY is set, so the core has taken the start, and BUSY is set
       as well, because ``busy`` in ``sae_tport`` also holds while the
       start handshake returns to zero. In simulation a word loaded up to
       the fifth edge after the acting edge has BUSY set. The interface
       document (*Test port*, status word) gave BUSY for a core in reset or
       clearing its tags and for a start not yet taken by the core, so a
       second start in that window is ignored where the document did not
       say so. The RTL of releases 1.0 to 1.2 behaves the same.
     - low
     - Fixed in the document, for the reason given for G27. The status
       word's BUSY row now includes the return of the handshake: a word
       loaded on any of the first five edges after a start's acting edge
       reads BUSY, with ``core_clk`` at 800 MHz and ``scan_clk`` at 10 ns or
       slower. From the RTL: the request crosses into ``core_clk`` through
       a two-stage synchronizer, the BIST controller takes it on the next
       edge and acknowledges on the one after, so the acknowledge rises
       3.75 to 5 ns after the acting edge, or up to 6.25 ns when the
       synchronizer takes the request one edge late. The port's
       synchronizer sees it after the second edge, the request falls on the
       third, the acknowledge falls 2.5 to 5 ns later, and the port sees
       that after the fifth. Every answer of the core comes at least 3.75
       ns before the next ``scan_clk`` edge, so the count of five does not
       depend on the phase between the clocks.
     - test=tport_review: ``status frame at once after a start frame`` now
       expects C000 and passes, status frames from the first to the seventh
       edge after the acting edge read BUSY up to the fifth, and the fifth
       and sixth hold with the scan edges moved so that the first
       ``core_clk`` edge after the acting edge comes 208 to 1,158 ps after
       it. A start frame from the fifth edge is ignored, and one from the
       sixth reaches the core, which refuses it while BIST runs and sets
       BIST_REFUSED. The unit bench of the test port (``make unit-benches``) models
       the core's side as in the RTL, and repeats the fifth and sixth edge
       with that first edge 50 to 1,220 ps after the acting edge, with the
       core's synchronizer taking the request on time and one edge late.
       There the acknowledge rose at most 6,220 ps after the acting edge
       (the bench prints it), and BUSY held for exactly five edges in every
       case. A threshold of four or six edges in either bench fails.
   * - G29
     - ``tp_rst_n`` falls after edge 14 of a start frame with ``tp_sel``
       held, so close to edge 15 that the synchronizer takes it on its
       third edge. At the port this is a fall after edge 15 taken on the
       second edge: the port's reset falls on the acting edge 17, as the
       start request rises, and both cross into core_clk through their own
       two-stage synchronizers. BIST takes the start only if the request
       arrives before the in-reset flag (``tp_in_reset`` in ``sae_bist``).
       The interface document's table said that a fall after edge 0 to 14
       does not start BIST, but this one may, as the row for edge 15
       allows.
     - low
     - Fixed in the document, for the reason given for G27. The table
       *Start frame cut by a test port reset* gives a fall after edge 14
       with ``tp_sel`` high at edges 15 and 16 as "may start or not", and
       the other rows are unchanged.
     - test=tport_review, cases ``reset after edge N, tp_sel held, 4 edges
       low, fall taken late`` for N = 13, 14 and 15, and ``tp_sel
       dropped`` for 14 and 16, where the testbench's model of the port's
       reset synchronizer takes the fall one edge late. Each is judged by
       the table. The status word after the case and STATUS must agree on
       whether BIST started, and ``tp_so`` must be 0 from the fourth edge
       after the fall. The fall after edge 14 taken late did not start BIST
       and the fall after edge 15 taken late did, both allowed. A table
       that gives "does not start" for the fall after edge 15, or "starts"
       for the fall after edge 14, fails the case. Not covered: a start
       from the fall after edge 14 also needs the core's two synchronizers
       to take the request and the in-reset flag on different edges, which
       no zero-delay simulation shows, so it rests on reasoning.
   * - G30
     - A core reset alone falls after edge 2 of a start frame, for 16
       cycles, so the core has left reset and walked its tags before the
       acting edge, or for 200 cycles over the acting edge. A core reset
       between frames is followed at once by a start frame loaded during
       the tag walk. A register reset alone of 8 cycles falls after edge 2
       of a start frame, or just before one.
     - none
     - No problem, and change 1 does not touch these paths. After the short
       core reset the frame is decoded with the status word loaded before
       it, and BIST starts. Over the long one the port drops the start, the
       core reset clears BIST_DONE, and the next frames read 0000 and start
       BIST. The frame during the walk reads BUSY and starts nothing. The
       port does not see the register reset.
     - test=tport_review, cases ``core reset after edge 2 of a start frame``
       with 16 and 200 cycles low, ``core reset between frames, start frame
       during the tag walk``, ``register reset after edge 2 of a start
       frame, 8 cycles low`` and ``register reset between frames, start
       frame at once, 8 cycles low``, passing on the patched copy and on the
       frozen RTL. Copies of the patched RTL made for the
       review and not kept fail them: one whose port keeps its request in a
       core reset, one that clears the frame on a core reset, one without
       the core in BUSY, and one with the register reset in the port's
       reset.
   * - G31
     - Change 1 makes the ID read 0x5AE00101, with the metal revision 1 in
       bits 3:0. The interface document's register map still gives
       0x5AE00100 and no fields, so a testbench written from it fails at
       0x000 and at the aliases 0x001 to 0x003. The benches hold the map's
       value too: on the patched copy sign-off's bench fails test=registers,
       reset_domains, reset_all and reset_sweep on it, and ``make
       eco-unit-benches`` fails the seven runs of ``tb_csr`` and
       ``tb_top_smoke``.
     - medium
     - Fixed in the document. The register map gives the ID's fields
       (interface document, *Identification*): block code 0x5AE0 in bits
       31:16, register map version 1 in bits 15:8, zeros in bits 7:4 and
       the metal revision in bits 3:0, 0 in the base layers and 1 after
       metal-only change 1. The change's bench patch (``eco/bench.patch``
       at release 1.2's commit) made the benches expect 0x5AE00101, and
       they passed on the patched copy. From release 1.3 bits 7:4 are the
       base-layer revision, and the benches expect 0x5AE00110.
     - test=tport_review, case ``ID at 0x000 to 0x003 against the register
       map``, which expects the map's value for change 1 and passes on the
       patched copy. The cases ``ID aliases at 0x000 to 0x003
       and one bit above``, ``ID read offered during a register reset, 12
       cycles low`` and ``ID read from the first cycle after a register
       reset, 12 cycles low`` pass on both: the aliases read alike, 0x040,
       0x080, 0x200, 0x400 and 0x800 answer DECERR, and a read offered in
       or just after the reset waits for its end and reads as before it.
       Copies of the RTL whose read decode ignores address bit 11, or whose
       ``csr_arready`` ignores the register reset, fail them.
   * - G32
     - Scan shift and capture through the changed counter. In shift the
       scan flip-flops of ``edge_count`` take their chain input, so the
       change is not in the shift path. In capture ``test_mode`` bypasses
       the port's reset synchronizer, and while ``tp_rst_n`` is low the five
       flip-flops now capture ``tp_sel`` instead of 0.
     - none
     - No problem. The capture check of change 1 takes the synthesis of
       the patched RTL as its reference, not release 1.1's netlist.
     - The RTL has no chains, so the review read it only. On change 1's
       final netlist the scan shift simulation through all sixteen chains
       and the capture check against the synthesis of the patched RTL pass
       (``make eco-own-checks`` at release 1.2's commit, ``runs/eco1.rst``); the capture check
       compares the five counter flops with the spare gates that feed them.
       The cut frame in test mode is G25.
   * - G33
     - A core reset alone, with the port idle. A word loaded on the first
       or second rising ``scan_clk`` edge after ``mem_clear`` rises reads
       2000: not BUSY, and BIST_DONE still set, which the core reset has
       already cleared. A start frame whose edge 0 comes on the first or
       second edge after ``mem_clear`` falls at the end of the tag walk
       reads 8000, and its start is ignored. With the reset moved over a
       ``scan_clk`` period, the third edge after either change also shows
       the old state in one of eight places, and the fourth never does.
       The interface document (*Clocks and resets*, and the status word's
       BUSY row) had the port report BUSY while the core is in reset or
       walking its tags, and gave no lag. The word follows the core's flag
       (``core_down`` in ``sae``, a register one ``core_clk`` cycle behind
       ``mem_clear``) and the BIST bits through the port's two-stage
       synchronizers.
     - low
     - Settled in the interface document, *Test port*, table *Status word
       after a change*, since no RTL change can remove a synchronizer's lag.
       With ``test_mode`` low, a word loaded on edges 1 to 3 after
       ``mem_clear`` rises or falls shows in each bit its value from before
       the change or from after it, and from edge 4 the state after it. A
       test program starts its first frame after a core reset on the fourth
       edge after ``mem_clear`` falls or later. The rule is given per bit,
       not per word as first proposed, because BUSY and the BIST bits pass
       through separate synchronizers that can take one change on different
       edges (the cause of G38). Three is the bound by reasoning: the flag
       changes a ``core_clk`` cycle after ``mem_clear``, so it lands either
       before the first scan edge, where a late take moves it to the second,
       or between the first and second edge, at least 8.75 ns before the
       second, where it is taken on time. Either way the third edge can load
       the old word and the fourth cannot. A start that the lag lets through
       at the entry acts 17 edges later and is dropped if the core is still
       down (G30).
     - test=tport_review2, cases ``status frame from edge`` 1 to 4 ``after
       mem_clear rose, core_rst_n low for 200 cycles`` (each bit of 2000 or
       8000 on edges 1 to 3, 8000 on edge 4), ``start frame from edge`` 1 to
       4 ``after mem_clear fell`` (8000 and ignored, or 0000 and started, on
       edges 1 to 3, and 0000 and started on edge 4), and the four cases with
       the core reset moved over a ``scan_clk`` period. Edge 4 must show the
       new BUSY in all eight places. Edge 3 is held only to a known BUSY,
       and showed the old one in 1 of 8 places at the rise and at the fall.
       A copy of the RTL with three-stage synchronizers fails the moved
       cases at edge 4, and one without the core in ``busy`` fails the
       status frame from edge 4 after ``mem_clear`` rose and its moved case.
   * - G34
     - BIST_START is written while the core walks its tags after a core
       reset of 16 cycles. The write answers SLVERR, BIST does not run, and
       STATUS reads 0x01 after the walk, without BIST_REFUSED. The
       interface document gave two outcomes for this write. The register
       map answers SLVERR with no effect for a core register while the core
       walks its tags, and the BIST section refused a start while the core
       is clearing its tags, which sets BIST_REFUSED. From the test port, a
       start whose acting edge comes in the walk is ignored, as the port
       reports BUSY. Reading the RTL, neither source reaches the BIST
       controller during the walk, so the ``tag_walk`` term of ``refuse``
       in ``sae_bist`` never decides the outcome.
     - low
     - Settled in the interface document, *BIST*: a start is refused while
       a line is held, a flush runs or BIST is running. No start reaches the
       BIST controller while the core is in reset or walking its tags. A
       BIST_START write then answers SLVERR with no effect, a start from the
       test port is ignored because the port reports BUSY, and neither sets
       BIST_REFUSED. The ``tag_walk`` term of ``refuse`` stays in the frozen
       RTL and no input reaches it.
     - test=tport_review2, case ``BIST_START written during the tag walk``:
       SLVERR, and STATUS 0x01 after the walk. A copy of the RTL whose BIST
       controller takes a start in every cycle of the walk, and so sets
       BIST_REFUSED, fails it and the start frames after ``mem_clear`` fell.
       The test port's side is G30's case with the core reset over the
       acting edge.
   * - G35
     - Frames of three edges every fourth ``scan_clk`` edge read BUSY,
       BIST_BUSY and BIST_DONE over the end of a BIST run started from CTRL.
       With the start four ``core_clk`` cycles after the first frame, one
       word has BIST_BUSY and BIST_DONE both set. BIST_DONE rises a cycle
       before BIST_BUSY falls (``STATE_SETTLE`` and ``STATE_FINISH`` in
       ``sae_bist``), so a scan edge between the two takes both. The BIST
       section said that BIST_BUSY clears and BIST_DONE sets as the run
       ends, and a testbench that reads this as one change predicts no such
       word.
     - low
     - Settled in the interface document, *BIST*: at the end of a run
       BIST_FAIL is final, BIST_DONE sets and BIST_BUSY clears, each a
       ``core_clk`` cycle after the one before, so a STATUS read or a test
       port status word can show BIST_BUSY and BIST_DONE both set. The order
       is needed, so that BIST_FAIL is final whenever BIST_DONE is set. Not
       shown: a STATUS read with both, which depends on the cycle's parity
       against ``cfg_clk``.
     - test=tport_review2, case ``status words over the end of BIST,
       BIST_DONE set before BIST_BUSY clears``, which moves the start over a
       ``scan_clk`` period in steps of a ``cfg_clk`` cycle, at two scan
       phases a ``core_clk`` cycle apart, until a word shows both. It fails
       when no word shows both or when a word after BIST_BUSY shows neither.
       A copy of the RTL whose BIST_BUSY clears on the edge that sets
       BIST_DONE fails it.
   * - G36
     - A test port reset of 4 edges with ``test_mode`` high, and a start
       frame whose edge 0 comes on edge 3 or 4 after ``tp_rst_n`` rises.
       The frame reads the current word 2000 and starts BIST. The interface
       document's table *First frame after a test port reset* gave 8000 and
       an ignored start on those edges, and did not limit itself to
       functional mode. With ``test_mode`` high the reset acts directly, so
       the port leaves reset on the first edge after the rise, and its
       synchronizers refill on edges 1 and 2.
     - low
     - Settled in the interface document, *Test port reset*: the tables
       *First frame after a test port reset* and *Start frame cut by a test
       port reset* hold for ``test_mode`` low. With ``test_mode`` high the
       port is in reset exactly on the edges at which ``tp_rst_n`` is low,
       and a first frame from edge 1 or 2 after the rise reads 0x8000 and
       starts nothing, and one from edge 3 on reads the current word and is
       decoded as usual. Left open: the document does not give a start frame
       cut by a test port reset in test mode, and no case runs one.
     - test=tport_review2, cases ``start frame from edge`` 1 to 6 ``after
       tp_rst_n rose in test mode``, which require 8000 and no start on
       edges 1 and 2, and 2000 and a start from edge 3. A copy of the RTL
       with three-stage synchronizers fails edge 3, and one without the core
       in ``busy`` fails edges 1 and 2.
   * - G37
     - A start frame with ``test_mode`` high, then a status frame whose
       edge 0 comes on edge 6 or 12 after the start's acting edge. Both read
       BUSY, and BUSY clears from edge 13. The core then runs on
       ``scan_clk``, so the handshake takes two synchronizer edges on each
       side per change on one clock. The status word's BUSY row gave five
       edges with ``core_clk`` at 800 MHz and nothing for test mode, where
       the test port also works.
     - low
     - Settled in the interface document, *Test port*, table *Status word
       after a change*: with ``test_mode`` high a word loaded on edges 1 to
       12 after a start's acting edge reads BUSY, and from edge 13 BUSY shows
       the core alone. The five edges stay the rule for ``test_mode`` low.
     - test=tport_review2, cases ``status frame from edge`` 5, 6, 12 and 13
       ``after the acting edge of a start frame in test mode``, judged by the
       test mode row. A copy of the RTL with three-stage synchronizers fails
       edge 13, as does one whose port keeps its request until the core
       goes down, and one with only the core in ``busy`` fails edges 5, 6
       and 12.
   * - G38
     - A BIST start from CTRL after a run that found a fault. The start
       clears BIST_DONE and BIST_FAIL and sets BIST_BUSY on one ``core_clk``
       edge. When a ``scan_clk`` edge meets that edge, each bit of the
       port's 15-bit synchronizer can take its change on that edge or one
       edge late, so a word can show BIST_DONE still set with BIST_FAIL
       already cleared, and with BIST_BUSY clear it looks like a run that
       passed. The status word's table says that BIST_FAIL is final whenever
       BIST_DONE is set in the same word. A start from the test port cannot
       meet a scan edge (G28), so only starts from CTRL are exposed.
     - low
     - Fixed by metal-only change 2, which clears BIST_FAIL on the first
       drain cycle, a ``core_clk`` cycle after BIST_DONE falls. The
       interface document's status word now says that parts without the
       change can show that word once, and that a test program for them
       takes BIST_FAIL from two successive words that agree.
     - test=tport_sync (``make bench-sync-late``), case ``BIST start from
       CTRL on a scan_clk edge after a failing run, BIST_DONE taken late and
       BIST_FAIL on time``, with ``+data_fault=u_data_b
       +tag_fault=u_tag_b``. The start moves over a ``scan_clk`` period at
       two scan phases that put the scan edges on ``core_clk`` edges, and a
       status frame loads the word on the second edge after each forced take.
       On release 1.3 it is a listed miss (word 0x2000 where the run found
       0xFFF, in ``tests/cases/tport_sync_misses.txt``), and it passes on the
       copy with change 2 and its bench patch, where the word reads 0x2FFF.
       Copies of the RTL made for the review and not kept fail it: one that
       clears BIST_FAIL on the start's edge and again on the first drain
       cycle (0x2000), and one that leaves BIST_DONE set at the start and
       clears it with BIST_FAIL on the first drain cycle (0x6000). The cases
       with every status bit taken on time and every bit taken late pass on
       all of them.
   * - G39
     - tp_so outside edges 0 to 15 of a frame. After edge 16 it shows the
       command bit taken at edge 1 and keeps it until the next frame's edge
       0. In a frame longer than 17 edges it shows the ``tp_si`` bit taken
       15 edges before the last, and after a short frame it keeps a status
       bit. The interface document gave ``tp_so`` only after edges 0 to 15
       and from a reset to the next frame, while a testbench written from it
       must predict every output. The same holds for the first frame after a
       test port reset whose edge 0 comes on the second edge after
       ``tp_rst_n`` rose (the third with a late take): it shifts a command
       in, and after it ``tp_so`` shows command bit 15 until the next frame,
       where *Test port reset* said 0. The defined commands have bit 15 at 0.
     - low
     - Settled in the interface document. *Test port*: the shift register
       changes only on edges with ``tp_sel`` high and in reset, and the
       table ``tp_so`` *after a frame* gives the value that it keeps until
       the next frame's edge 0: command bit 15 after 17 edges, status bit
       15-*n* after a short frame whose last edge is *n*, and the ``tp_si``
       bit taken at edge *n*-15 after a long one. *Test port reset*: after
       the reset, ``tp_so`` is 0 until edge 0 of the next frame or the 16th
       edge with ``tp_sel`` high that is not edge 0 of a frame, and then
       shows the first bit taken, with the frame from the second edge after
       the rise as the example. The one sentence first proposed did not
       cover the reset, whose section had to change as well.
     - test=tport_review2, cases ``tp_so after a start frame of 17 edges``
       (command 0x8001), ``a status frame of 17 edges`` (0x7FFE), ``a short
       frame of`` 3 and 4 ``edges``, ``a long frame of`` 20 and 33 ``edges``,
       and ``tp_so after the first frame from edge`` 1 to 4 ``after tp_rst_n
       rose, command 8001``, on time and with the rise taken late. Each holds
       ``tp_so`` for 20 edges with ``tp_sel`` low while ``tp_si`` toggles. A
       copy of the RTL whose ``tp_so`` is 0 after every edge with ``tp_sel``
       low fails 8 of these 14 cases, all those that expect 1.
   * - G40
     - Frames of 18, 19, 33 and 49 edges with ``tp_si`` 1 on every edge, so
       that the last 16 bits are a start command and a counter that wrapped
       would read 17 after 49. A start frame with ``tp_sel`` low for one
       edge after edge 0, 8 or 15. ID read during a core reset of 200
       cycles, in the tag walk and in a test port reset of 12 edges, and
       written during the core reset and after it. BUSY on the fourth edge
       after ``mem_clear`` rises or falls, in eight places.
     - none
     - No problem. Every frame is ignored and the next status word reads
       2000. ID answers OKAY with 0x5AE00110 and is not changed by a write.
     - test=tport_review2, all passing. Copies of the RTL whose counter
       wraps, whose start needs 16 edges or more, whose ID read counts as a
       core register, whose port keeps its request until the core goes
       down, or whose synchronizers have three stages fail these cases.
   * - G41
     - The three test port tests and the four reset tests with the
       synchronizer models, without a seed and at seeds 1 to 3, in the
       RTL simulation. The seeds take changes late in ``u_tp_start_sync``,
       ``u_tport.u_core_down_sync`` and ``u_tport.u_status_sync``, 10 to 17
       takes a seed. No change of ``u_ack_sync``, ``u_tp_reset_flag_sync``
       or the reset synchronizers lands in the window at the bench's
       phases: the resets move at falling edges, a ``scan_clk`` edge comes
       1,158 ps before the next ``core_clk`` edge, and the acknowledgement
       never changed on the ``core_clk`` edge 92 ps before a ``scan_clk``
       edge.
     - none
     - No problem. Every case passes but the twelve listed misses of
       test=tport_review2 (G33 to G37), which fail at every seed as without
       the models. Not covered: a late take in the synchronizers that no
       change reached, and the reset ports near their sampling edges. The
       check that the models without a seed behave as the RTL compares the
       printed output only. A copy whose models take every change in the
       window late fails it on test=tport_review2, but passes it on
       test=reset_core and test=tport_review.
     - ``make bench-sync-late``, 29 runs, all passing or failing only as
       listed; ``tests/cases/sync_late_misses.txt`` lists none. A line added
       for a case that passes fails the target.
   * - G42
     - Metal-only change 2 with test=tport_sync, every status bit taken on
       time. The start sets BIST_BUSY a ``core_clk`` cycle before BIST_FAIL
       clears, so a word loaded in that cycle reads 0x4FFF: BIST_BUSY set
       beside the previous run's fail bits. The BIST section says that a
       start clears BIST_FAIL and that while BIST runs each bit reads 0
       until its macro returns a wrong word.
     - low
     - Settled in the interface document, *BIST*: a start clears BIST_DONE
       and sets BIST_BUSY, BIST_FAIL clears a ``core_clk`` cycle later in
       release 1.4, and BIST_FAIL is a run's result only while BIST_DONE is
       set, so a test port word with BIST_BUSY set can show the previous
       run's bits for that cycle. The register port never does, since
       STATUS lags the controller a cycle (G50).
     - Shown by test=tport_sync on the copy with change 2 (``make
       bench-sync-eco``), where no case checks the fail bits while
       BIST_DONE is clear. Not checked on the register port.
   * - G43
     - The ID of metal-only change 2. Its RTL patch and bench patch give
       0x5AE00111, metal revision 1 as the first metal-only change on
       release 1.3's base layers. The interface document (*Identification*)
       gives the metal revision as the change's own number, which is 2.
     - low
     - Settled in the interface document, *Identification*: METAL_REVISION
       counts the metal-only changes made on the part's base revision, from
       0, and the table of IDs gives release 1.4, 0x5AE00111.
     - ``make bench-sync-eco``: test=registers and the ID cases of
       test=tport_review and tport_review2 expect 0x5AE00111 on the copy and
       pass, and so do ``tb_csr`` and ``tb_top_smoke``.
   * - G50
     - Metal-only change 2, a BIST start from CTRL after a run that found a
       fault, with every synchronizer bit taken on the edge. A status word
       whose synchronizer took the bits in the first drain cycle reads
       0x4FFF, BIST_BUSY beside the previous run's fail bits, without BUSY.
       With ``test_mode`` high, a start frame and then a status frame from
       edge 6 after its acting edge read 0xCFFF on every run. The interface
       document (*BIST*) says that a start clears BIST_FAIL with BIST_DONE,
       and that while BIST runs each fail bit reads 0 until its macro
       returns a wrong word. G42 proposed to give the order in the document,
       but the revision did not take it in, and *Identification* refers to
       *BIST* for an order that the section does not give. Release 1.3
       reads 0x4000 and 0xC000 in these places.
     - low
     - Settled in the interface document for every part, since one take of
       all 15 bits needs the held word of G54 in new base layers. *Test
       port*, table *Status word after a change*: a word loaded on edges 1 to 3 after the ``core_clk``
       edge on which a start sets BIST_BUSY shows each BIST bit from before the
       start or after it, and from edge 4 the bits after it. The acting edge of
       a start frame gives the exact words. With ``test_mode`` low the start
       sets BIST_BUSY within 5 ns, so edges 1 and 2 show the bits from before
       and edge 3 on the bits after. With ``test_mode`` high edges 1 to 5 show
       the bits from before, edge 7 on the bits after, and edge 6 the run's
       BIST_BUSY, BIST_DONE and BIST_REFUSED, with the previous fail bits on
       parts with change 2. The BIST_FAIL row gives a result only beside
       BIST_DONE. *BIST* now gives the register port, read in ``sae_csr`` and
       ``sae_bist``: STATUS is registered a ``core_clk`` cycle behind the BIST
       controller, so its BIST_BUSY rises on the edge that clears BIST_FAIL
       with change 2 and a cycle after it without, and a BIST_FAIL read after a
       STATUS read with BIST_BUSY returns only the new run's bits. This
       corrects G42's sentence, which had a STATUS read show the mix. The rule
       is given per bit, not for the one word first proposed, so that it also
       covers G51's late take.
     - test=tport_review3, case ``status words after a BIST start from CTRL
       after a failing run, every bit on time``, which now requires each BIST
       bit from before the start (2fff) or after it (4000), and with change 2
       the run's fail bits beside BIST_DONE. It passes on both parts (one word
       4fff on the copy). Cases ``status frame from edge`` 3 to 9 ``after a
       start frame in test mode after a failing run`` now expect the table's
       exact word: afff on edges 3 to 5, cfff on the copy and c000 on release
       1.3 on edge 6, and c000 from edge 7. They pass on both parts. Copies
       made for this check and not kept fail them: release 1.3 with only the ID
       0x5AE00111 fails edge 6 (c000), and change 2 clearing BIST_FAIL on the
       second drain cycle fails edge 7 (cfff). Cases ``status frame from
       edge`` 1 to 4 ``after a start frame after a failing run``, added for
       the rows with ``test_mode`` low at the four scan phases, expect afff on
       edges 1 and 2 and c000 from edge 3, and pass on both parts. A copy whose
       core takes the port's request eight ``core_clk`` cycles late fails edge
       3 (afff) and the test mode edges 6 to 9. Not checked: the bound of the
       window for a start from CTRL, because the bench does not see the edge on
       which BIST_BUSY sets, so the second copy passes the CTRL cases. The
       register port was read and not simulated.
   * - G51
     - The same start from CTRL on both parts, with scan edges on
       ``core_clk`` edges, and the status synchronizer forced to take the
       fail bits one edge late and BIST_BUSY and BIST_DONE on the edge. The
       word loaded two edges later reads 0x4FFF on release 1.3 and on the
       copy with change 2. The table *Status word after a change* has no row
       for a BIST start, and the rule for parts without change 2 covers
       only the word with BIST_DONE.
     - low
     - Settled with G50's rows, which hold for every part. The late take falls
       within edges 1 to 3 after the start, so a test program takes BIST_FAIL
       only beside BIST_DONE (G52). The lag of each bit stays the
       synchronizer's (G54).
     - test=tport_review3, case ``status word after a BIST start from CTRL
       after a failing run, BIST_FAIL taken late``, now judged as G50's case.
       It passes on both parts, with two words 4fff on release 1.3 and four on
       the copy.
   * - G52
     - Release 1.3, G38's start with BIST_DONE taken late and BIST_FAIL on
       the edge, and the next status frame after the one that shows it.
       The two words read 0x2000 and 0x4000. The interface document (*Test
       port*) tells a test program for parts without change 2 to take
       BIST_FAIL from two successive words that agree. Read as words whose
       BIST_FAIL fields agree, the pair gives 0x000 after a run that found
       0xFFF. The rule does not say which bits must agree, nor that both
       words need BIST_DONE.
     - low
     - Settled in the interface document, *Test port*: a test program takes
       BIST_FAIL from two successive words that both have BIST_DONE set and
       agree in BIST_FAIL. The rule now holds for every part, since G53 shows
       the mixed word on parts with change 2 as well. A mixed word is followed,
       18 edges or more later, by one that shows the change in full, and a run
       lasts far longer, so a pair that meets the rule always holds a run's
       result. The pair above is rejected, and the result comes from the words
       at the end of the next run.
     - test=tport_review3, case ``two successive words with BIST_DONE that
       agree in BIST_FAIL, after a BIST start from CTRL``, the rule as settled,
       passes on both parts. Case ``two successive words that agree in
       BIST_FAIL, after a BIST start from CTRL`` applied the rule as first
       written, and now requires the pair that the document gives: a first word
       within three edges of the start (2000 on release 1.3, and 2fff on the
       copy, where the run's bits must stand beside BIST_DONE) and a second
       with the run's BIST_BUSY and BIST_DONE clear (4000), which the rule
       rejects. It passes on both parts. The copy of release 1.3 with only the
       ID 0x5AE00111 fails it (2000). The copy whose BIST_DONE falls for one
       cycle at a start, made for the reading, was not run against the revised
       case.
   * - G53
     - Metal-only change 2, a core reset alone after a run that found a
       fault, with scan edges on ``core_clk`` edges and the status
       synchronizer forced to take BIST_DONE one edge late and BIST_FAIL on
       the edge. The word loaded two edges later reads 0x2000: BIST_DONE
       with the fail bits cleared and without BUSY, which reads as a run
       that passed. The reset clears both bits on one edge, which the change
       does not order. The status word's BIST_FAIL row says that the fail
       bits are final whenever BIST_DONE is set on parts with change 2, and
       the last paragraph of *Test port* that every such word holds the
       result of the run that set it. The row for ``mem_clear`` rising in
       *Status word after a change* allows each bit from before or after
       the reset on edges 1 to 3, so the document contradicts itself for
       these words.
     - low
     - Settled in the interface document, *Test port*: the BIST_FAIL row and
       the paragraph on change 2 hold except in a word loaded on edges 1 to 3
       after ``mem_clear`` rises, where the table gives each bit from before
       the reset or after it on every part, and the two-word rule of G52
       rejects such a word. The RTL cannot order the two bits under a reset
       that clears every register of the domain on one edge (*Clocks and
       resets*). The held word of G54 would remove the case in the next base
       layers.
     - test=tport_review3, case ``status word after a core reset that follows a
       failing run, BIST_DONE taken late``, now judged on both parts: each bit
       of the word from before the reset (2fff) or after it (8000), and a
       second frame from the fourth edge after ``mem_clear`` falls must read
       0000. It passes on both parts (2000, then 0000, at both scan phases). A
       copy of change 2 whose core reset leaves BIST_FAIL, made for this check
       and not kept, fails the second word (0fff).
   * - G54
     - Whether the test port's 15-bit status synchronizer, which takes each
       bit on its own, needs a handshake or a held word in the next base
       layers. Change 2 orders one pair, BIST_DONE before BIST_FAIL, a
       ``core_clk`` cycle (1,250 ps) apart. A first stage takes a change one
       edge late only within 250 ps of its edge, so the later bit is never
       taken before the earlier one, and with ``test_mode`` high every take
       is exact. The other pairs are not ordered. At a start BIST_BUSY
       rises and BIST_DONE and BIST_REFUSED fall on one edge, so a word can
       show both BIST_BUSY and BIST_DONE (as at the end of a run) or
       neither, or an earlier BIST_REFUSED beside the new run's BIST_BUSY.
       A core reset clears every bit on one edge (G53). The order also moves
       the mixed word rather than removing it (G50), and each further order
       would add a cycle and another word. BUSY against BIST_BUSY is sound
       with margin: the acknowledgement that holds BUSY rises a
       ``core_clk`` cycle after BIST_BUSY, and both pass through two-stage
       synchronizers on ``scan_clk``, so BIST_BUSY is in the word before
       BUSY can clear, in both modes.
     - low
     - Yes, a held word in the next base-layer revision. The core copies
       the 15 BIST bits into a holding register and passes a toggle through
       one synchronizer, and the port loads the copy once it sees the
       toggle and acknowledges it, so that every word is the core's state on
       one edge. BUSY keeps its own synchronizers. The cost is 15 flops, two
       synchronizers and about two ``scan_clk`` edges of lag, which the
       table *Status word after a change* must then give. It removes G38
       and G50 to G53 and the per-bit rule for the BIST bits at
       ``mem_clear``. Until then the parts are held to the document rules of
       G50 to G53, since every mixed word lasts one take and a test program
       can wait for two agreeing words with BIST_DONE.
     - By reasoning from the cases of G38 and G50 to G53 and the RTL of
       ``sae_tport`` and ``sae_bist``. No held word was built or run.
   * - G55
     - A start frame after a run that found a fault, and a BIST_START write
       from the low phase after its acting edge, which reaches the BIST
       controller in the drain, where change 2 clears the fail bits. STATUS
       reads 0x31 at the end, BIST_FAIL 0xFFF and the status word 0x3FFF on
       both parts.
     - none
     - No problem. The write is refused and sets BIST_REFUSED, and the run
       goes on with its own result, as *BIST* gives it.
     - test=tport_review3, case ``BIST_START written in the drain of a run
       started from the test port after a failing run``, passing on both
       parts. A copy of the RTL made for this reading and not kept, whose
       drain state does not set BIST_REFUSED, fails it (STATUS 0x11), which
       shows that the write lands in the drain.
   * - G56
     - A packet for descriptor 0 is left open (a header and two data beats,
       ``rx_tlast`` low, the source then idle). ``cfg_rst_n`` is pulsed for
       12 ``cfg_clk`` cycles, and 20 ``core_clk`` cycles later BASE_LO(3) is
       written. No response comes until the source ends the packet, and
       then 111 cycles later. Writes to ID and CTRL wait in the same way.
     - high
     - Fixed in release 1.5. Every write waited for the reload of the 16
       descriptors, which waits for a packet boundary, and a CTRL action
       shared the reload's request and acknowledge. A CTRL action now has a
       handshake of its own, and during the reload only a CFG write waits.
     - test=reload_writes (9 cases, with a packet left open after a register
       reset and in the reload after a core reset, and a CFG write that must
       still wait). Seven cases fail on release 1.4's RTL, and all pass on
       release 1.5. A copy of the mended RTL that answers the CFG write at
       once fails the waiting case.
   * - G57
     - ``core_rst_n`` low, and 10 ``core_clk`` cycles later a write of 0 to
       STATUS. It answers SLVERR, and again in the tag walk, while a STATUS
       read answers OKAY.
     - low
     - Fixed in release 1.5. The write decode took every system word but ID
       as a core register, STATUS included. STATUS is not marked core, so a
       write answers OKAY, as for every read-only register.
     - test=status_writes (STATUS OKAY in core reset and in the tag walk,
       BIST_FAIL, CNT_PAIRS and CTRL SLVERR, STATUS read 0x80). Both cases
       fail on release 1.4's RTL and pass on release 1.5.
   * - G58
     - A BIST start from CTRL after a run that found 0xFFF, on a layout
       where BIST_DONE's path to the status synchronizer takes 1.1 ns and a
       fail bit's 0.1 ns. A ``scan_clk`` edge can then take the fall of
       BIST_DONE late and the cleared fail bits on time, a word of 0x2000.
     - medium
     - Fixed in release 1.5's constraints. Each status path was bounded
       alone to 1,250 ps without clock latency, so the order that the core
       makes one ``core_clk`` cycle apart was not held on the layout. The 15
       paths are now held between -100 and 400 ps with clock latency
       included, a window of 500 ps against the 1,000 ps that the order
       allows (specification, *Crossings*).
     - ``make check-status-order`` in the own checks. It fails on release
       1.4's constraints (no bound with latency) and on six bad inputs, and
       reads a largest difference of 153.1 ps at SS on release 1.5.
   * - G59
     - ``make ir`` on a clean build.
     - low
     - Fixed in release 1.5. The early drop estimate read
       ``6_detail_place.odb``, which detailed placement no longer writes
       since scan stitching became a stage of its own.
     - ``make ir`` on release 1.5's build.
   * - G60
     - The ingress's framing-drop strobe without its reset value. A data
       beat with no packet open, taken in the last cycle before
       ``core_rst_n`` reaches the core, then counts in CNT_DROP_FRAMING
       after the reset, which clears every other count.
     - low
     - No RTL change: the RTL resets the strobe. The fault shows at the
       ports only when a framing drop is taken in that cycle. At power-up
       the strobe loads 0 while the reset synchronizer's output is still
       unknown, so a run from power-up does not show it.
     - test=reset_events (3 cases: a framing drop, an empty packet and a
       packet data beat in the last cycle before a core reset, then every
       counter), chained after test=burst in sign-off's bench list. Its
       first case fails on the fault (CNT_DROP_FRAMING reads 2 where 1 is
       counted after the reset). ``make bench-faults`` in CI runs the fault
       and needs that case to fail, and sign-off plants it as a fault of
       its own that the run must fail.
