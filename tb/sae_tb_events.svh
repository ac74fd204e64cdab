// Events taken up to a core reset, for sae_tb
//
// The core reset clears every event counter, so a counter read after the reset counts only the
// events taken after it. The ingress registers its event strobes before the counters take them.
// A stream of beats of one kind is offered back to back, and the core reset comes in its middle,
// so that the ingress takes a beat in the last cycle before rx_tready falls and that beat's event
// is in its strobe when the core enters reset. After the reset, only the beat offered across it
// is taken, and every counter must then read what the reference model counted after the reset.

localparam int EVENT_STREAM_BEATS = 48;

// beats of the stream taken before the core reset starts
localparam int EVENT_STREAM_TAKEN = 16;

// A descriptor that no part of this test programs, so that it stays disabled after the register
// reset of start_block and restart_block, and the pairs of its packets reach no memory line.
localparam int EVENT_DESCRIPTOR = 15;

typedef enum int {
  EVENT_DROP_FRAMING,  // data beats with no packet open, counted in CNT_DROP_FRAMING
  EVENT_PACKETS,       // headers of empty packets, counted in CNT_PACKETS
  EVENT_PAIRS          // data beats of one open packet, counted in CNT_PAIRS
} event_stream_t;

task automatic reset_on_event_stream(input string name, input event_stream_t kind, inout int faults);
  pair_t           pairs[4];
  int unsigned     taken_start;
  int              errors_start;
  longint unsigned fall_cycle = 0;
  longint unsigned last_taken = 0;
  bit              offered_across = 0;

  errors_start = error_count;
  if (kind == EVENT_PAIRS)
    push_header(EVENT_DESCRIPTOR);
  for (int b = 0; b < EVENT_STREAM_BEATS; b++) begin
    if (kind == EVENT_PACKETS) begin
      push_header(EVENT_DESCRIPTOR, 1);
    end else begin
      for (int k = 0; k < 4; k++)
        pairs[k] = '{index: {4'b0, 24'($urandom_range(63)), 4'($urandom)},
                     value: integer_value($urandom_range(9) + 1)};
      push_data(pairs, 4'hF, 0);
    end
  end
  taken_start = beats_accepted;
  while (beats_accepted < taken_start + EVENT_STREAM_TAKEN)
    @(negedge core_clk);

  fork
    pulse_core_reset(16);
    begin
      // The driver samples rx_tready at the same point of each cycle.
      do begin
        @(negedge core_clk);
        #(sample_offset);
      end while (rx_tready === 1'b1);
      fall_cycle = cycle;
      last_taken = last_beat_cycle;
      offered_across = rx_tvalid;
      // nothing more of the stream after the beat offered across the reset
      rx_queue.delete();
    end
  join
  wait_core_ready();
  wait_rx_drained();
  wait_idle();

  // The case rests on a beat of the stream taken in the cycle before rx_tready fell.
  if (last_taken + 1 != fall_cycle || !offered_across) begin
    report_error($sformatf("%s: the last beat before the reset was taken in cycle %0d, rx_tready fell in cycle %0d, %0s beat offered across it",
                           name, last_taken, fall_cycle, offered_across ? "a" : "no"));
  end
  $display("NOTE %s: counted after the reset %0d pairs, %0d packets, %0d framing drops", name,
           reference.pairs, reference.packets, reference.drop_framing);
  check_counters();
  if (error_count != errors_start) begin
    $display("NOTE %s: failed", name);
    faults++;
  end else begin
    $display("NOTE %s: met", name);
  end
endtask

// Every event counter after a core reset that comes in a stream of beats of each kind.
task automatic test_reset_events();
  int faults = 0;

  reset_on_event_stream("framing drop in the last cycle before a core reset", EVENT_DROP_FRAMING, faults);
  reset_on_event_stream("empty packet in the last cycle before a core reset", EVENT_PACKETS, faults);
  reset_on_event_stream("packet data beat in the last cycle before a core reset", EVENT_PAIRS, faults);
  $display("FIGURE reset_events_cases_missed %0d", faults);

  $display("NOTE traffic after the resets");
  program_descriptor(0, 44'h000_0000_2000, 28'd128);
  for (int p = 0; p < 3; p++)
    push_packet(0, 4, 0, 128, 1);
  settle_and_check();
endtask
