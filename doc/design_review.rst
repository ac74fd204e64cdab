Sparse accumulate engine: design review
=======================================

The plan was reviewed before design work by reading concrete cases through it
step by step. Findings R1 to R13 came from that review, and the plan was
corrected for all but R13 before it became the specification. Cases S1 to S4
came from a second reading of the plan and are settled in the interface
document. The table keeps the result. A later change to the architecture is
reviewed in the same way and adds its rows here.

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
