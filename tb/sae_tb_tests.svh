// Test sequences of sae_tb

function automatic void line_range(input logic [43:0] base, input int first, input int count,
                                  ref logic [43:0] lines[$]);
  for (int l = first; l < first + count; l++)
    lines.push_back(base + 44'(l));
endfunction

function automatic void request_fill(input logic [43:0] line);
  if (memory.held.exists(line))
    return;
  foreach (fill_requests[i])
    if (fill_requests[i] == line)
      return;
  fill_requests.push_back(line);
endfunction

task automatic init_and_fill(input logic [43:0] lines[$], input bit integers);
  foreach (lines[i])
    reference.init_line(lines[i], integers ? integer_line(i % 64 + 1) : random_line());
  fill_lines(lines);
endtask

// one pair in a packet of its own, so it closes a window alone
function automatic void push_single(input int descriptor, input logic [27:0] offset,
                                    input logic [3:0] element, input logic [31:0] value);
  pair_t pairs[4];
  foreach (pairs[k])
    pairs[k] = '{index: 32'h0, value: 32'h0};
  pairs[0] = '{index: {offset, element}, value: value};
  push_header(descriptor);
  push_data(pairs, 4'b0001, 1);
endfunction

function automatic logic [31:0] element_word(input logic [43:0] line, input int element);
  logic [511:0] data;
  data = memory.read_line(line);
  return data[32 * element +: 32];
endfunction

task automatic wait_first_fill_beat(input int unsigned beats_before, input int limit = 2000);
  int count = 0;
  while (fill_first_beats == beats_before && count < limit) begin
    @(negedge core_clk);
    count++;
  end
  if (fill_first_beats == beats_before)
    report_error("first fill beat not taken");
endtask

task automatic wait_fill_taken(input int unsigned fills_before, input int limit = 2000);
  int count = 0;
  while (fills_taken == fills_before && count < limit) begin
    @(negedge core_clk);
    count++;
  end
  if (fills_taken == fills_before)
    report_error("second fill beat not taken");
endtask

task automatic wait_returned(input logic [43:0] line, input int limit = 2000);
  int count = 0;
  while (memory.held.exists(line) && count < limit) begin
    @(negedge core_clk);
    count++;
  end
  if (memory.held.exists(line))
    report_error($sformatf("line %h not evicted", line));
endtask

// the word a descriptor register should read back, from the bench's copy of the register block
function automatic logic [31:0] descriptor_word(input logic [11:0] address);
  descriptor_t registers;
  registers = reference.registers[(address - 12'h100) >> 4];
  case (address[3:2])
    2'd0:    return registers.base[31:0];
    2'd1:    return {20'b0, registers.base[43:32]};
    2'd2:    return {4'b0, registers.size};
    default: return {30'b0, registers.hashed, registers.enable};
  endcase
endfunction

function automatic void push_pattern_beat(input logic [43:0] line_first, input int line_count,
                                          input logic [43:0] base, input int valid_count, input bit last);
  pair_t      pairs[4];
  logic [3:0] valid;
  int         k;
  valid = 4'h0;
  while ($countones(valid) < valid_count) begin
    k = $urandom_range(3);
    valid[k] = 1'b1;
  end
  for (k = 0; k < 4; k++)
    pairs[k] = '{index: {4'b0, 24'(line_first - base + 44'($urandom_range(line_count - 1))), 4'($urandom)},
                 value: integer_value($urandom_range(12) + 1)};
  push_data(pairs, valid, last);
endfunction

// Every descriptor gets a base of its own, so a pair carried under the wrong descriptor lands in
// the wrong line. Windows are closed by a spill, by an empty last beat and by the next header.
task automatic descriptor_sweep();
  logic [11:0] address;
  logic [43:0] bases[16];
  logic [43:0] lines[$];
  bit          hashed;
  int          order[$];
  int          d;

  $display("NOTE descriptor words read back under every strobe pattern");
  for (d = 0; d < 16; d++) begin
    address = 12'h100 + 12'(16 * d);
    for (int w = 0; w < 3; w++) begin
      descriptor_write(address + 12'(4 * w), $urandom);
      descriptor_write(address + 12'(4 * w), $urandom, 4'((d + 5 * w) % 16));
      read_expect(address + 12'(4 * w), descriptor_word(address + 12'(4 * w)));
    end
    descriptor_write(address + 12'hC, 32'($urandom_range(3)), 4'(d));
    read_expect(address + 12'hC, descriptor_word(address + 12'hC));
  end
  for (d = 0; d < 16; d++)
    for (int w = 0; w < 4; w++)
      read_expect(12'h100 + 12'(16 * d + 4 * w), descriptor_word(12'h100 + 12'(16 * d + 4 * w)));

  $display("NOTE traffic on all 16 descriptors");
  // Base 0x20000 + 0x84 d puts line 0 of descriptor d in set d of bank 0.
  for (d = 0; d < 16; d++) begin
    bases[d] = 44'h000_0002_0000 + 44'(132 * d);
    hashed = (d == 3 || d == 9 || d == 14);
    program_descriptor(d, bases[d], 28'd64, 1, hashed);
    for (int l = 0; l < 4; l++)
      lines.push_back(bases[d] + 44'(l));
  end
  init_and_fill(lines, 1);
  rx_valid_percent = 70;
  upd_ready_percent = 60;
  for (int round = 0; round < 2; round++) begin
    order.delete();
    for (d = 0; d < 16; d++)
      order.push_back(d);
    order.shuffle();
    foreach (order[i]) begin
      d = order[i];

      // 3 + 3 + 3 pairs overflow a window of 8 in the last beat
      push_header(d);
      push_pattern_beat(bases[d], 4, bases[d], 3, 0);
      push_pattern_beat(bases[d], 64, bases[d], 3, 0);
      push_pattern_beat(bases[d], 4, bases[d], 3, 1);

      // an empty last beat closes the window
      push_header(d);
      push_pattern_beat(bases[d], 4, bases[d], 3, 0);
      push_pattern_beat(bases[d], 64, bases[d], 0, 1);

      // the next header closes the packet
      push_header(d);
      push_pattern_beat(bases[d], 64, bases[d], 2, 0);
      push_pattern_beat(bases[d], 4, bases[d], 1 + round, 0);
    end
  end
  push_header(0, 1);
  wait_rx_drained();
  rx_valid_percent = 100;
  upd_ready_percent = 100;
  settle_and_check();
endtask

// Four equal indices at the first places of the sorted window, whose values cancel to a few bits
// at the first or the second level of the sum, so each sum reaches memory unrounded.
task automatic cancellation_windows();
  logic [43:0] base = 44'h000_0006_0000;
  logic [43:0] lines[$];
  logic [31:0] values[4];
  logic [31:0] partner;
  logic [31:0] window_index[8];
  logic [31:0] window_value[8];
  pair_t       pairs[4];
  logic [7:0]  chosen;
  int          next_value;
  int          low_bits;

  $display("NOTE windows whose sums cancel to few bits");
  program_descriptor(8, base, 28'd64);
  for (int l = 0; l < 8; l++) begin
    lines.push_back(base + 44'(l));
    reference.init_line(base + 44'(l), '0);
  end
  fill_lines(lines);
  for (int w = 0; w < 64; w++) begin
    values[0] = random_value();
    values[1] = values[0] ^ 32'h8000_0000;
    values[2] = random_value();
    low_bits = 1 + w % 23;
    partner = values[2];
    partner[22:0] = (partner[22:0] & ~((23'd1 << low_bits) - 23'd1)) |
                    (23'($urandom) & ((23'd1 << low_bits) - 23'd1));
    values[3] = partner ^ 32'h8000_0000;

    // Every other window moves the cancellation to the second level, where the partial sums of
    // places 0 and 1 and of places 2 and 3 meet.
    if (w % 2 == 1) begin
      values[0] = values[2];
      values[1] = 32'h0;
      values[2] = values[3];
      values[3] = 32'h0;
    end

    // The four cancelling pairs keep their order in the window, and four pairs of larger indices
    // take the remaining places. A window of four holds the cancelling pairs alone.
    chosen = (WINDOW == 4) ? 8'h0F : 8'h00;
    while ($countones(chosen) < 4)
      chosen[$urandom_range(7)] = 1'b1;
    next_value = 0;
    for (int slot = 0; slot < 8; slot++) begin
      if (chosen[slot]) begin
        window_index[slot] = {4'b0, 24'(w / 16), 4'(w % 16)};
        window_value[slot] = values[next_value];
        next_value++;
      end else begin
        window_index[slot] = {4'b0, 24'(4 + $urandom_range(3)), 4'($urandom)};
        window_value[slot] = integer_value($urandom_range(20) - 10);
      end
    end
    if (w % 16 == 0)
      push_header(8);
    for (int beat = 0; beat < 2; beat++) begin
      for (int k = 0; k < 4; k++)
        pairs[k] = '{index: window_index[4 * beat + k], value: window_value[4 * beat + k]};
      push_data(pairs, 4'hF, w % 16 == 15 && beat == 1);
    end
  end
  wait_rx_drained();
  settle_and_check();
endtask

// Every adder of the window sum, after a cancellation of every length. A run of equal indices
// from place e - d to place e is summed last by the adder of level d at place e. Its first pair
// carries one operand, its last pair the negated other and the pairs between +0, so that adder
// alone forms the difference, which is exact and reaches memory in a record unrounded.
task automatic summation_sweep();
  logic [43:0] base = 44'h000_0008_0000;
  logic [31:0] window_index[WINDOW];
  logic [31:0] window_value[WINDOW];
  logic [31:0] larger;
  logic [31:0] smaller;
  logic [22:0] fraction;
  pair_t       pairs[4];
  pair_t       stream[$];
  int          element = 0;
  int          lines;

  $display("NOTE every adder of the window sum at every shift after a cancellation");
  program_descriptor(10, base, 28'd4096);
  for (int d = 1; d < WINDOW; d = d * 2) begin
    for (int e = d; e < WINDOW; e++) begin
      for (int shift = 0; shift < 23; shift++) begin
        for (int pattern = 0; pattern < 2; pattern++) begin
          // The difference has its leading one at fraction bit 22 - shift, with either no bit or
          // every bit set below it.
          fraction = pattern ? 23'((24'd1 << (23 - shift)) - 24'd1) : 23'(24'd1 << (22 - shift));
          larger = {1'b0, 8'd127, fraction};
          smaller = 32'h3F80_0000;
          for (int place = 0; place < WINDOW; place++) begin
            if (place < e - d)
              window_index[place] = {4'b0, 24'(element / 16), 4'(element % 16)};
            else if (place <= e)
              window_index[place] = {4'b0, 24'((element + 1) / 16), 4'((element + 1) % 16)};
            else
              window_index[place] = {4'b0, 24'((element + 2) / 16), 4'((element + 2) % 16)};
            window_value[place] = (place < e - d || place > e) ? integer_value(place + 1) : 32'h0;
          end

          // Every other case puts the smaller operand first, so the reverse difference is taken.
          if ((shift + pattern) % 2 == 0) begin
            window_value[e - d] = larger;
            window_value[e] = smaller ^ 32'h8000_0000;
          end else begin
            window_value[e - d] = smaller;
            window_value[e] = larger ^ 32'h8000_0000;
          end
          for (int place = 0; place < WINDOW; place++)
            stream.push_back('{index: window_index[place], value: window_value[place]});
          element += 3;
        end
      end
    end
  end

  lines = (element + 15) / 16;
  for (int l = 0; l < lines; l++)
    reference.init_line(base + 44'(l), '0);
  push_header(10);
  for (int beat = 0; beat < stream.size() / 4; beat++) begin
    for (int k = 0; k < 4; k++)
      pairs[k] = stream[4 * beat + k];
    push_data(pairs, 4'hF, beat == stream.size() / 4 - 1);
  end
  wait_rx_drained();
  settle_and_check();
endtask

// A line is hit, evicted dirty, changed in memory and filled again. Its next hit on the same
// element comes within three writes of the first one in the bank, so a write history that
// outlives the eviction would hand the old sum to the adder.
task automatic refill_after_hit();
  logic [43:0] base = 44'h000_0007_0000;
  logic [43:0] line_a;
  logic [43:0] line_b;
  logic [43:0] others[2];
  logic [43:0] lines[$];
  int          earlier_counts[6] = '{0, 1, 2, 0, 1, 0};
  int          later_counts[6] = '{0, 0, 0, 1, 1, 2};
  int          earlier;
  int          later;
  bit          by_flush;
  int unsigned dirty_before;
  int unsigned records_before;

  $display("NOTE refill after a hit, with the element hit again within three writes");
  program_descriptor(9, base, 28'd256);
  line_a = base;
  line_b = base + 44'd128;
  others[0] = base + 44'd4;
  others[1] = base + 44'd8;
  for (int variant = 0; variant < 12; variant++) begin
    by_flush = variant < 6;
    earlier = earlier_counts[variant % 6];
    later = later_counts[variant % 6];

    // first hit on A.0, then other lines of bank 0
    lines = '{line_a, others[0], others[1]};
    init_and_fill(lines, 1);
    records_before = memory.records_taken;
    push_single(9, 28'(line_a - base), 4'd0, integer_value(2));
    for (int i = 0; i < earlier; i++)
      push_single(9, 28'(others[i] - base), 4'd0, integer_value(5));
    wait_rx_drained();
    wait_idle();
    if (memory.records_taken != records_before)
      report_error("updates to held lines left as records");

    // evict A dirty, by a flush or by a fill of B into its set
    dirty_before = memory.dirty_evictions;
    if (by_flush) begin
      flush();
    end else begin
      reference.init_line(line_b, integer_line(40));
      lines = '{line_b};
      fill_lines(lines);
      wait_returned(line_a);
    end
    if (memory.dirty_evictions == dirty_before)
      report_error($sformatf("variant %0d: line A not evicted dirty", variant));
    if (element_word(line_a, 0) !== integer_value(3))
      report_error($sformatf("variant %0d: A.0 evicted as %h, expected %h", variant,
                             element_word(line_a, 0), integer_value(3)));

    // A changes in memory, then takes a record while the block does not hold it
    reference.init_line(line_a, integer_line(20));
    records_before = memory.records_taken;
    push_single(9, 28'(line_a - base), 4'd0, integer_value(4));
    wait_rx_drained();
    wait_idle();
    if (memory.records_taken != records_before + 1)
      report_error($sformatf("variant %0d: %0d records for one update to a returned line", variant,
                             memory.records_taken - records_before));

    // refill, then hit A.0 again
    lines = '{line_a};
    if (by_flush)
      for (int i = 0; i < later; i++)
        lines.push_back(others[i]);
    fill_lines(lines);
    wait_idle();
    records_before = memory.records_taken;
    for (int i = 0; i < later; i++)
      push_single(9, 28'(others[i] - base), 4'd0, integer_value(6));
    push_single(9, 28'(line_a - base), 4'd0, integer_value(8));
    wait_rx_drained();
    wait_idle();
    if (memory.records_taken != records_before)
      report_error($sformatf("variant %0d: hits after the refill left as records", variant));
    flush();
    if (element_word(line_a, 0) !== integer_value(32))
      report_error($sformatf("variant %0d (%s, %0d writes before the eviction, %0d after the refill): A.0 is %h, expected %h",
                             variant, by_flush ? "flush" : "fill", earlier, later,
                             element_word(line_a, 0), integer_value(32)));
    void'(reference.compare(base, base + 44'd255, 3));
  end
  check_counters();
endtask

// sustained workload: every pair hits a held line, spread evenly over the banks
task automatic test_workload();
  logic [43:0]     base = 44'h000_0000_4000;
  logic [43:0]     lines[$];
  longint unsigned end_cycle;
  real             rate;
  int              packets = 24;
  int              pairs;

  program_descriptor(0, base, 28'd128);
  line_range(base, 0, 128, lines);
  init_and_fill(lines, 0);

  measuring = 1;
  beats_accepted = 0;
  data_beats_accepted = 0;
  for (int p = 0; p < packets; p++)
    push_packet(0, 16, 0, 128, 0);
  wait_rx_drained();
  wait_status(IDLE, 1, 3000, end_cycle);
  measuring = 0;

  // The last array write is seen only through IDLE, so the end is the read that returned it.
  pairs = packets * 16 * 4;
  rate = real'(pairs) / real'(end_cycle - first_data_cycle);
  $display("NOTE %0d pairs from cycle %0d (first data beat) to cycle %0d (IDLE read back)", pairs,
           first_data_cycle, end_cycle);
  $display("FIGURE updates_per_cycle %0.3f", rate);
  $display("FIGURE cycles %0d", end_cycle - first_data_cycle);
  if (rate < 2.5)
    report_error($sformatf("updates_per_cycle %0.3f is below 2.5", rate));
  if (memory.records_taken != records_base)
    report_error($sformatf("%0d update records in a run where every line is held",
                           memory.records_taken - records_base));
  settle_and_check();
endtask

// one packet of a header and 16 data beats into an idle block
task automatic test_burst();
  pair_t           pairs[4];
  real             rate;
  longint unsigned span;

  program_descriptor(0, 44'h000_0000_1000, 28'd4096);
  wait_idle();
  measuring = 1;
  beats_accepted = 0;
  push_header(0);
  for (int b = 0; b < 16; b++) begin
    for (int k = 0; k < 4; k++)
      pairs[k] = '{index: $urandom_range(32'hFFFF), value: random_value()};
    push_data(pairs, 4'hF, b == 15);
  end
  wait_rx_drained();
  measuring = 0;

  // The block must take all 17 beats on consecutive cycles.
  span = last_beat_cycle - first_beat_cycle + 1;
  rate = real'(beats_accepted) / real'(span);
  $display("NOTE burst of %0d beats accepted over %0d cycles", beats_accepted, span);
  $display("FIGURE burst_beats_per_cycle %0.3f", rate);
  if (beats_accepted != 17 || span != 17)
    report_error($sformatf("burst took %0d beats in %0d cycles, expected 17 in 17", beats_accepted,
                           span));
  settle_and_check();

  // A hashed descriptor takes any index, so windows of two random 32-bit
  // indices, each twice and in shuffled places, reach every key bit of the
  // sort network, which a dense array's small indices leave at zero above
  // bit 15.
  $display("NOTE windows of repeated random 32-bit indices on a hashed descriptor");
  program_descriptor(1, 44'h000_0000_4000, 28'd64, 1, 1);
  wait_idle();
  push_header(1);
  for (int b = 0; b < 16; b++) begin
    logic [31:0] indices[4];
    indices[0] = $urandom;
    indices[1] = $urandom;
    indices[2] = indices[0];
    indices[3] = indices[1];
    indices.shuffle();
    for (int k = 0; k < 4; k++)
      pairs[k] = '{index: indices[k], value: random_value()};
    push_data(pairs, 4'hF, b == 15);
  end
  wait_rx_drained();
  settle_and_check();
  sort_order_windows();
endtask

// misses, fills, evictions, record backpressure, fills behind hits and flush
task automatic test_memport();
  logic [43:0]     base = 44'h000_0000_8000;
  logic [43:0]     lines[$];
  logic [43:0]     set9[$];
  logic [31:0]     status;
  int unsigned     records_before;
  int              stalled;
  int              headers_before;
  int unsigned     refused_before;
  longint unsigned seen;
  pair_t           pairs[4];

  program_descriptor(1, base, 28'd512);
  program_descriptor(2, 44'h000_0010_0000, 28'd256);

  $display("NOTE misses");
  upd_ready_percent = 70;
  for (int p = 0; p < 6; p++)
    push_packet(1, 8, 0, 512, 0);
  settle_and_check();

  $display("NOTE fills, hits, then conflicting fills that evict dirty lines");
  upd_ready_percent = 100;
  evict_ready_percent = 60;
  line_range(base, 0, 64, lines);
  init_and_fill(lines, 0);
  for (int p = 0; p < 4; p++)
    push_packet(1, 8, 0, 64, 0);
  wait_idle();
  lines.delete();
  line_range(base, 128, 64, lines);
  init_and_fill(lines, 0);
  for (int p = 0; p < 4; p++)
    push_packet(1, 8, 0, 64, 0);
  for (int p = 0; p < 4; p++)
    push_packet(1, 8, 128, 64, 0);
  settle_and_check();

  $display("NOTE mem_upd_ready held low under a miss stream");
  evict_ready_percent = 100;
  upd_ready_percent = 0;
  records_before = memory.records_taken;
  for (int p = 0; p < 12; p++)
    push_packet(1, 8, 256, 256, 0);
  stalled = 0;
  for (int c = 0; c < 600; c++) begin
    @(negedge core_clk);
    if (rx_tready === 1'b0 && rx_tvalid)
      stalled++;
  end
  if (memory.records_taken != records_before)
    report_error("records moved while mem_upd_ready was low");
  if (stalled < 100)
    report_error($sformatf("ingress stalled only %0d cycles with mem_upd_ready low", stalled));
  upd_ready_percent = 100;
  settle_and_check();

  $display("NOTE a fill behind a stream of hits to other sets");
  lines.delete();
  for (int l = 0; l < 128; l++)
    if (l[6:2] != 5'd9)
      lines.push_back(base + 44'(l));
  init_and_fill(lines, 0);
  for (int b = 0; b < 4; b++) begin
    set9.push_back(base + 44'(9 * 4 + b));
    reference.init_line(set9[b], random_line());
  end
  for (int p = 0; p < 8; p++) begin
    push_header(1);
    for (int beat = 0; beat < 16; beat++) begin
      for (int k = 0; k < 4; k++)
        pairs[k] = '{index: {4'b0, 24'(lines[$urandom_range(lines.size() - 1)] - base),
                              4'($urandom)}, value: random_value()};
      push_data(pairs, 4'hF, beat == 15);
    end
  end
  while (data_beats_accepted < 40)
    @(negedge core_clk);
  foreach (set9[i])
    fill_requests.push_back(set9[i]);
  wait_rx_drained();
  for (int p = 0; p < 2; p++)
    push_packet(1, 8, 36, 4, 0);
  settle_and_check();

  $display("NOTE flush with a packet open and the next one queued");
  upd_ready_percent = 60;
  lines.delete();
  line_range(base, 0, 32, lines);
  init_and_fill(lines, 0);
  headers_before = header_cycles.size();
  push_packet(1, 8, 0, 256, 0);
  push_packet(1, 16, 0, 256, 0);
  while (header_cycles.size() < headers_before + 2)
    @(negedge core_clk);
  repeat (3) @(negedge core_clk);
  write_expect(CTRL, 32'h1);
  push_packet(2, 8, 0, 256, 0);
  read_status(status);
  if (status[FLUSH_BUSY] === 1'b1 && header_cycles.size() != headers_before + 2)
    report_error("a header was taken while FLUSH_BUSY was set");
  wait_status(FLUSH_DONE, 1, 4000, seen);
  if (header_cycles.size() > headers_before + 2 && header_cycles[headers_before + 2] < seen - 40)
    $display("NOTE header after the flush taken at cycle %0d, FLUSH_DONE read at %0d",
             header_cycles[headers_before + 2], seen);
  void'(reference.compare(base, base + 44'd511));
  upd_ready_percent = 100;
  settle_and_check();

  $display("NOTE FLUSH_DONE clears at the next FLUSH");
  write_expect(CTRL, 32'h1);
  wait_status(FLUSH_DONE, 1, 4000, seen);
  check_counters();

  $display("NOTE IDLE stays low while a packet is open");
  lines.delete();
  line_range(base, 0, 16, lines);
  init_and_fill(lines, 0);
  push_header(1);
  for (int b = 0; b < 3; b++) begin
    for (int k = 0; k < 4; k++)
      pairs[k] = '{index: {4'b0, 24'($urandom_range(15)), 4'($urandom)}, value: random_value()};
    push_data(pairs, 4'hF, 0);
  end
  wait_rx_drained();
  core_cycles(100);
  read_status(status);
  if (status[IDLE] !== 1'b0)
    report_error($sformatf("IDLE set with a packet open (STATUS %h)", status));

  $display("NOTE a header refused during a flush closes the open packet");
  refused_before = headers_refused;
  write_expect(CTRL, 32'h1);
  push_packet(1, 4, 0, 16, 0);
  wait_status(FLUSH_DONE, 1, 4000, seen);
  $display("NOTE %0d headers refused", headers_refused - refused_before);
  if (headers_refused == refused_before)
    report_error("no header was refused while the flush held the ingress");
  settle_and_check();
  flush_inside_fill();
  fill_behind_stalled_bank();
endtask

// FLUSH written while the agent holds back a fill's second beat. The flush must take that beat,
// install the line and evict it, and take no further first beat before its last eviction.
task automatic flush_inside_fill();
  logic [43:0]     base = 44'h000_0000_8000;
  logic [43:0]     victim;
  logic [43:0]     line;
  logic [43:0]     next_line;
  logic [43:0]     lines[$];
  logic [31:0]     status;
  longint unsigned last_eviction;
  longint unsigned seen;
  int unsigned     first_before;
  int unsigned     fills_before;
  int unsigned     held_before;
  bit              with_victim;

  $display("NOTE FLUSH between the two beats of a fill");
  for (int variant = 0; variant < 4; variant++) begin
    with_victim = variant % 2;
    victim = base + 44'(4 * (10 + variant) + 1);
    line = victim + 44'd128;
    next_line = base + 44'(4 * (20 + variant) + 3);
    if (with_victim) begin
      lines = '{victim};
      init_and_fill(lines, 1);
      push_single(1, 28'(victim - base), 4'd5, integer_value(3));
      wait_rx_drained();
      wait_idle();
    end
    reference.init_line(line, integer_line(10 + variant));
    reference.init_line(next_line, integer_line(30 + variant));
    fill_gap_cycles = variant < 2 ? 60 : 120;
    first_before = fill_first_beats;
    fills_before = fills_taken;
    fill_requests.push_back(line);
    wait_first_fill_beat(first_before);

    // an update to the half filled line misses, and the agent holds its record
    if (with_victim) begin
      held_before = memory.records_held;
      push_single(1, 28'(line - base), 4'd2, integer_value(5));
      wait_rx_drained();
      for (int c = 0; c < 20 && memory.records_held == held_before; c++)
        @(negedge core_clk);
      if (memory.records_held != held_before + 1)
        $display("NOTE the update to the half filled line did not meet its fill");
    end
    fill_requests.push_back(next_line);
    write_expect(CTRL, 32'h1);
    read_status(status);
    if (fills_taken != fills_before)
      report_error("second fill beat taken before the FLUSH write was answered");
    if (status[FLUSH_BUSY] !== 1'b1 || status[LINES_HELD] !== 1'b1)
      report_error($sformatf("STATUS %h after FLUSH with a fill half taken", status));
    fill_gap_cycles = 0;
    wait_status(FLUSH_DONE, 1, 4000, seen);

    // the held-back beat was taken, and the line installed and evicted
    if (fills_taken == fills_before)
      report_error($sformatf("variant %0d: the flush never took the second fill beat", variant));
    if (!evict_last_edge.exists(line) || !fill_done_edge.exists(line) ||
        evict_last_edge[line] <= fill_done_edge[line])
      report_error($sformatf("variant %0d: line %h not evicted by the flush", variant, line));
    if (memory.held.exists(line) || (with_victim && memory.held.exists(victim)))
      report_error($sformatf("variant %0d: a line is still held after FLUSH_DONE", variant));
    last_eviction = evict_last_edge.exists(line) ? evict_last_edge[line] : 0;
    if (with_victim && evict_last_edge.exists(victim) && evict_last_edge[victim] > last_eviction)
      last_eviction = evict_last_edge[victim];
    wait_first_fill_beat(first_before + 1);
    if (fill_first_edge <= last_eviction)
      report_error($sformatf("variant %0d: first fill beat at cycle %0d, before the last eviction at %0d",
                             variant, fill_first_edge, last_eviction));
    wait_fill_taken(fills_before + 1);
    void'(reference.compare(line, line));
    if (with_victim)
      void'(reference.compare(victim, victim));
    settle_and_check();
  end
endtask

// A fill for a bank whose lanes hold queued updates, with mem_upd_ready low so that the bank's
// record slots are full and its grants stall. The fill must still be taken and installed.
task automatic fill_behind_stalled_bank();
  logic [43:0] base = 44'h000_0000_8000;
  logic [43:0] line;
  logic [43:0] victim;
  logic [43:0] lines[$];
  pair_t       pairs[4];
  int unsigned records_before;
  int unsigned fills_before;
  int          stalled;
  int          count;
  bit          with_victim;

  $display("NOTE a fill into a bank whose updates are stalled");
  for (int variant = 0; variant < 2; variant++) begin
    with_victim = variant;
    line = base + 44'(4 * (7 + 8 * variant) + 2);
    victim = line + 44'd128;
    if (with_victim) begin
      lines = '{victim};
      init_and_fill(lines, 1);
    end
    reference.init_line(line, integer_line(50 + variant));

    // a stream of updates to bank 2, the fill's line and its victim among them
    upd_ready_percent = 0;
    records_before = memory.records_taken;
    for (int p = 0; p < 16; p++) begin
      push_header(1);
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < 4; k++)
          pairs[k] = '{index: {4'b0, 24'(4 * $urandom_range(63) + 2), 4'($urandom)},
                       value: integer_value($urandom_range(9) + 1)};
        if (b == 1)
          pairs[0].index = {4'b0, 24'(line - base), 4'd1};
        if (b == 2)
          pairs[1].index = {4'b0, 24'(victim - base), 4'd6};
        push_data(pairs, 4'hF, b == 3);
      end
    end
    stalled = 0;
    for (int c = 0; c < 150; c++) begin
      @(negedge core_clk);
      if (rx_tvalid && rx_tready === 1'b0)
        stalled++;
    end
    if (stalled < 50 || memory.records_taken != records_before)
      report_error($sformatf("bank 2 did not back up: %0d stalled cycles, %0d records", stalled,
                             memory.records_taken - records_before));

    // the fill, with mem_upd_ready still low
    fills_before = fills_taken;
    fill_requests.push_back(line);
    count = 0;
    while ((fills_taken == fills_before || fill_free_pending) && count < 400) begin
      @(negedge core_clk);
      count++;
    end
    if (fills_taken == fills_before || fill_free_pending)
      report_error($sformatf("variant %0d: fill into the stalled bank not installed after 400 cycles",
                             variant));
    else
      $display("NOTE fill into the stalled bank installed after %0d cycles (ingress stalled %0d of 150)",
               count, stalled);
    upd_ready_percent = 100;
    wait_rx_drained();
    settle_and_check();
  end
endtask

// records racing fills of their own lines, with integer values so the order is free
task automatic test_races();
  logic [43:0] base = 44'h000_0002_0000;
  logic [43:0] lines[$];
  logic [43:0] line;
  int unsigned held_before;

  program_descriptor(3, base, 28'd256);
  line_range(base, 0, 256, lines);
  foreach (lines[i])
    reference.init_line(lines[i], integer_line(i % 50 + 1));
  memory.log_order = 1;
  upd_ready_percent = 50;
  evict_ready_percent = 50;
  held_before = memory.records_held;
  for (int round = 0; round < 6; round++) begin
    for (int p = 0; p < 3; p++)
      push_packet(3, 8, 0, 64, 1);
    for (int p = 0; p < 2; p++)
      push_packet(3, 8, 128, 64, 1);
    for (int f = 0; f < 12; f++) begin
      line = base + 44'($urandom_range(63)) + (f % 2 == 1 ? 44'd128 : 44'd0);
      request_fill(line);
    end
    wait_rx_drained();
    if (round == 2)
      flush();
  end
  while (fill_requests.size() > 0)
    @(negedge core_clk);
  memory.log_order = 0;
  $display("NOTE %0d records met a fill of their line and were applied with its eviction",
           memory.records_held - held_before);
  if (memory.records_held == held_before)
    report_error("no record met a fill of its line, so the race was not exercised");
  upd_ready_percent = 100;
  evict_ready_percent = 100;
  settle_and_check();
endtask

// repeated elements at short distances in the update stream of bank 0
task automatic test_forwarding();
  logic [43:0] base = 44'h000_0003_0000;
  logic [43:0] lines[$];
  logic [31:0] pool[$];
  logic [31:0] chosen[$];
  logic [31:0] window[$];
  pair_t       pairs[4];

  program_descriptor(4, base, 28'd64);
  for (int l = 0; l < 6; l++)
    lines.push_back(base + 44'(4 * l));
  init_and_fill(lines, 0);
  for (int l = 0; l < 6; l++)
    for (int e = 0; e < 4; e++)
      pool.push_back({4'b0, 24'(4 * l), 4'(e * 5)});

  // A window leaves its updates in index order, so the largest index of window A comes back at
  // place d - 1 of window B when B holds d - 1 smaller indices.
  push_header(4);
  for (int round = 0; round < 4; round++) begin
    for (int d = 1; d <= 6; d++) begin
      window.delete();
      for (int i = 8; i < 16; i++)
        window.push_back(pool[i]);
      for (int i = 0; i < d - 1; i++)
        window.push_back(pool[i]);
      window.push_back(pool[15]);
      for (int i = 16; i < 16 + 8 - d; i++)
        window.push_back(pool[i]);
      for (int beat = 0; beat < 4; beat++) begin
        for (int k = 0; k < 4; k++)
          pairs[k] = '{index: window[4 * beat + k], value: random_value()};
        push_data(pairs, 4'hF, 0);
      end
    end
  end

  // random windows over the same pool
  for (int w = 0; w < 24; w++) begin
    chosen = pool;
    chosen.shuffle();
    for (int beat = 0; beat < 2; beat++) begin
      for (int k = 0; k < 4; k++)
        pairs[k] = '{index: chosen[4 * beat + k], value: random_value()};
      push_data(pairs, 4'hF, w == 23 && beat == 1);
    end
  end
  wait_rx_drained();
  for (int d = 1; d <= 6; d++) begin
    $display("NOTE bank 0 repeats at distance %0d: %0d", d, reference.distance_seen[d]);
    if (reference.distance_seen[d] == 0)
      report_error($sformatf("no repeat at distance %0d", d));
  end
  settle_and_check();
  cancellation_windows();
  summation_sweep();
  refill_after_hit();
endtask

// Windows in which one index bit alone decides the order of two indices. For bit b, the indices
// L and H agree above b, H has b set, and L is larger below it, so a comparator that misreads
// bit b puts H first. Each window holds L and H in one of the 14 arrangements that use both,
// and the first pair of each index carries 1.0 and later ones 2^-24. A wrong order then splits
// or reorders a run, which changes the sum by one unit in the last place or adds a record.
// Every index is used once, on a dense descriptor, so each element starts at zero.
task automatic sort_order_windows();
  logic [43:0] base = 44'h800_0000_0000;
  logic [31:0] low_index;
  logic [31:0] high_index;
  logic [31:0] index;
  logic [31:0] tag;
  pair_t       pairs[4];
  int          seen_low;
  int          seen_high;

  $display("NOTE windows in which each index bit alone decides the order");
  if (WINDOW != 4)
    report_error($sformatf("sort order windows are written for a window of 4, not %0d", WINDOW));
  program_descriptor(3, base, 28'hFFF_FFFF);
  tag = 0;
  for (int b = 0; b < 32; b++) begin
    push_header(3);
    for (int arrangement = 1; arrangement < 15; arrangement++) begin
      // The tag keeps every index apart. It sits below bit b where there is room, else above it.
      if (b >= 10) begin
        low_index = (tag << 1) | 32'd1;
        high_index = (32'd1 << b) | (tag << 1);
      end else begin
        low_index = ((32'hC00 + tag) << (b + 1)) | ((32'd1 << b) - 32'd1);
        high_index = ((32'hC00 + tag) << (b + 1)) | (32'd1 << b);
      end
      seen_low = 0;
      seen_high = 0;
      for (int k = 0; k < 4; k++) begin
        if (arrangement[k]) begin
          index = high_index;
          seen_high++;
        end else begin
          index = low_index;
          seen_low++;
        end
        pairs[k] = '{index: index,
                     value: ((arrangement[k] ? seen_high : seen_low) == 1) ? 32'h3F80_0000 : 32'h3380_0000};
      end
      push_data(pairs, 4'hF, arrangement == 14);
      tag++;
    end
  end
  wait_rx_drained();
  settle_and_check();
endtask

// every register, decode errors, strobes, counters and descriptor loading
task automatic test_registers();
  logic [31:0]     value;
  logic [31:0]     previous;
  logic [1:0]      response;
  logic [43:0]     lines[$];
  pair_t           pairs[4];
  logic [11:0]     holes[$];
  int              load_cycles;
  longint unsigned start;

  $display("NOTE values after reset");
  read_expect(ID, ID_VALUE);
  read_expect(ID | 12'h003, ID_VALUE);
  read_expect(CTRL, 32'h0);
  read_expect(STATUS, 32'h1);
  read_expect(BIST_FAIL, 32'h0);
  for (logic [11:0] a = CNT_PAIRS; a <= CNT_DROP_FRAMING; a += 4)
    read_expect(a, 32'h0);
  for (int d = 0; d < 16; d++)
    for (int w = 0; w < 4; w++)
      read_expect(12'h100 + 12'(16 * d + 4 * w), 32'h0);

  $display("NOTE decode errors and read-only registers");
  holes = '{12'h034, 12'h038, 12'h0FC, 12'h200, 12'h7F0, 12'hFFC};
  foreach (holes[i])
    read_expect(holes[i], 32'h0, DECERR);
  write_expect(12'h034, 32'hFFFFFFFF, DECERR);
  write_expect(12'h200, 32'hFFFFFFFF, DECERR);
  write_expect(ID, 32'h0);
  write_expect(STATUS, 32'hFF);
  write_expect(BIST_FAIL, 32'hFFF);
  write_expect(CNT_PAIRS, 32'h1234);
  write_expect(CNT_DROP_FRAMING, 32'h1234, OKAY, 4'b0001);
  read_expect(ID, ID_VALUE);
  read_expect(STATUS, 32'h1);
  read_expect(BIST_FAIL, 32'h0);
  read_expect(CNT_PAIRS, 32'h0);
  read_expect(CNT_DROP_FRAMING, 32'h0);
  read_expect(12'h100, 32'h0);

  $display("NOTE byte strobes and unused bits");
  descriptor_write(12'h120, 32'hFFFFFFFF);
  descriptor_write(12'h120, 32'h12345678, 4'b0101);
  read_expect(12'h120, 32'hFF34FF78);
  descriptor_write(12'h124, 32'hFFFFFFFF);
  read_expect(12'h124, 32'h00000FFF);
  descriptor_write(12'h128, 32'hFFFFFFFF);
  read_expect(12'h128, 32'h0FFFFFFF);
  descriptor_write(12'h128, 32'h00000000, 4'b1000);
  read_expect(12'h128, 32'h00FFFFFF);
  descriptor_write(12'h12C, 32'hFFFFFFFF);
  read_expect(12'h12C, 32'h00000003);
  descriptor_write(12'h12C, 32'h00000000, 4'b0000);
  read_expect(12'h12C, 32'h00000000);

  $display("NOTE address and data in either order");
  csr_write(12'h158, 32'h00000123, 4'hF, response, 1);
  shadow_write(12'h158, 32'h00000123, 4'hF);
  read_expect(12'h158, 32'h00000123);
  csr_write(12'h158, 32'h00000456, 4'hF, response, 2);
  shadow_write(12'h158, 32'h00000456, 4'hF);
  read_expect(12'h158, 32'h00000456);

  $display("NOTE counters against the bench's own counts");
  program_descriptor(1, 44'h000_0000_8000, 28'd32);
  program_descriptor(5, 44'h000_0000_9000, 28'd32, 0);
  program_descriptor(6, 44'h000_0004_0000, 28'd64, 1, 1);
  program_descriptor(2, 44'hFFF_FFFF_FFF8, 28'd16);
  lines.delete();
  line_range(44'h000_0000_8000, 0, 8, lines);
  init_and_fill(lines, 1);
  for (int p = 0; p < 3; p++)
    push_packet(1, 6, 0, 48, 1);
  push_packet(5, 4, 0, 32, 1);
  push_packet(6, 6, 0, 4096, 1);
  push_packet(2, 3, 0, 16, 1);
  // data beats with no packet open, an empty packet, and a packet closed by a header
  for (int b = 0; b < 3; b++) begin
    for (int k = 0; k < 4; k++)
      pairs[k] = '{index: 32'(k), value: integer_value(1)};
    push_data(pairs, 4'hF, 0);
  end
  push_header(1, 1);
  push_header(1);
  for (int b = 0; b < 5; b++) begin
    for (int k = 0; k < 4; k++)
      pairs[k] = '{index: $urandom_range(511), value: integer_value($urandom_range(9) + 1)};
    push_data(pairs, 4'($urandom_range(15)), 0);
  end
  push_packet(1, 4, 0, 32, 1);
  previous = 0;
  while (rx_queue.size() > 0) begin
    read_register(CNT_PAIRS, value);
    if (value < previous)
      report_error($sformatf("CNT_PAIRS went back from %0d to %0d", previous, value));
    previous = value;
  end
  settle_and_check();
  $display("NOTE counted pairs %0d packets %0d hits %0d records %0d fills %0d evictions %0d drops %0d %0d %0d",
           reference.pairs, reference.packets, reference.mapped - (memory.records_taken - records_base),
           memory.records_taken - records_base, fills_taken - fills_base,
           memory.evictions_taken - evictions_base, reference.drop_disabled, reference.drop_bounds,
           reference.drop_framing);
  if (reference.drop_disabled == 0 || reference.drop_bounds == 0 || reference.drop_framing == 0)
    report_error("a drop counter was not exercised");
  if (reference.mapped == memory.records_taken - records_base || memory.records_taken == records_base ||
      fills_taken == fills_base || memory.evictions_taken == evictions_base)
    report_error("hits, records, fills or evictions were not exercised before the counter check");
  write_expect(CTRL, 32'h4);
  counters_cleared();
  for (logic [11:0] a = CNT_PAIRS; a <= CNT_DROP_FRAMING; a += 4)
    read_expect(a, 32'h0);
  read_expect(CTRL, 32'h0);

  $display("NOTE descriptor rewritten while pairs of the old packet are stalled");
  program_descriptor(7, 44'h000_0005_0000, 28'd256);
  upd_ready_percent = 0;
  push_packet(7, 3, 0, 256, 0);
  descriptor_write(12'h170, 32'h00060000);
  push_packet(7, 2, 0, 256, 0);
  wait_rx_drained(3000);
  core_cycles(50);
  start = cycle;
  fork
    descriptor_write(12'h17C, 32'h1);
    begin
      core_cycles(100);
      upd_ready_percent = 100;
    end
  join
  load_cycles = int'(cycle - start);
  $display("NOTE DESC_CFG write answered after %0d cycles", load_cycles);
  push_packet(7, 4, 0, 256, 0);
  settle_and_check();
  descriptor_sweep();
  read_with_write();
endtask

// A read whose address is taken on the edge that completes a write to the same word returns the
// word from before the write, and a read after the write response returns the new one.
task automatic read_with_write();
  logic [11:0] address;
  logic [31:0] old_word;
  logic [31:0] written;
  logic [31:0] data;
  logic [1:0]  write_response;
  logic [1:0]  read_response;

  $display("NOTE reads taken with a write to the same descriptor word");
  for (int d = 0; d < 16; d++) begin
    for (int w = 0; w < 3; w++) begin
      address = 12'h100 + 12'(16 * d + 4 * w);
      old_word = descriptor_word(address);
      written = $urandom;
      fork
        csr_write(address, written, 4'hF, write_response);
        csr_read(address, data, read_response);
      join
      if (csr_read_edge != csr_write_edge) begin
        report_error($sformatf("read of %h taken at cycle %0d, write at %0d, not on one edge", address,
                               csr_read_edge, csr_write_edge));
      end else if (write_response !== OKAY || read_response !== OKAY) begin
        report_error($sformatf("read and write of %h: responses %b and %b", address, read_response,
                               write_response));
      end else if (data !== old_word) begin
        report_error($sformatf("read of %h with its write returned %h, expected the old %h", address,
                               data, old_word));
      end
      shadow_write(address, written, 4'hF);
      read_expect(address, descriptor_word(address));
    end
  end
endtask

// BIST from the registers and from the test port
task automatic test_bist();
  logic [31:0]     status;
  logic [15:0]     word;
  logic [43:0]     lines[$];
  longint unsigned start;
  longint unsigned seen;
  bit              busy_seen;

  program_descriptor(0, 44'h000_0000_C000, 28'd1024);

  $display("NOTE BIST from CTRL, with traffic waiting");
  start = cycle;
  write_expect(CTRL, 32'h2);
  read_status(status);
  if (status[BIST_BUSY] !== 1'b1)
    report_error($sformatf("BIST_BUSY not set after BIST_START (STATUS %h)", status));
  for (int p = 0; p < 4; p++)
    push_packet(0, 8, 0, 1024, 0);
  wait_status(BIST_DONE, 1, 3000, seen);
  $display("NOTE BIST done seen %0d cycles after the start", seen - start);
  if (seen - start > 2600 + 40)
    report_error($sformatf("BIST took %0d cycles", seen - start));
  read_expect(BIST_FAIL, 32'h0);
  read_status(status);
  if (status[BIST_BUSY] !== 1'b0 || status[BIST_REFUSED] !== 1'b0)
    report_error($sformatf("STATUS %h after BIST", status));
  settle_and_check();

  $display("NOTE BIST from the test port");
  tp_frame(16'h0000, word);
  if (word[15] !== 1'b0 || word[13] !== 1'b1 || word[12] !== 1'b0 || word[11:0] !== 12'h0)
    report_error($sformatf("test port status %h before the start", word));
  tp_frame(16'h0001, word);
  busy_seen = 0;
  for (int f = 0; f < 60; f++) begin
    tp_frame(16'h0000, word);
    if (word[14] === 1'b1)
      busy_seen = 1;
    if (word[13] === 1'b1 && word[11:0] !== 12'h0)
      report_error($sformatf("test port word %h has BIST_DONE with BIST_FAIL not final", word));
    if (word[14] === 1'b0 && word[13] === 1'b1 && word[15] === 1'b0)
      break;
  end
  if (!busy_seen)
    report_error("BIST_BUSY never seen on the test port");
  if (word[13] !== 1'b1 || word[11:0] !== 12'h0 || word[12] !== 1'b0)
    report_error($sformatf("test port status %h after BIST", word));
  read_status(status);
  if (status[BIST_DONE] !== 1'b1)
    report_error($sformatf("STATUS %h after a test port BIST", status));

  $display("NOTE BIST while a line is held is refused");
  lines.push_back(44'h000_0000_C003);
  init_and_fill(lines, 0);
  write_expect(CTRL, 32'h2);
  core_cycles(20);
  read_status(status);
  if (status[BIST_REFUSED] !== 1'b1 || status[BIST_DONE] !== 1'b1 || status[BIST_BUSY] !== 1'b0 ||
      status[LINES_HELD] !== 1'b1)
    report_error($sformatf("STATUS %h after a refused BIST", status));
  read_expect(BIST_FAIL, 32'h0);
  tp_frame(16'h0001, word);
  repeat (4) tp_frame(16'h0000, word);
  if (word[12] !== 1'b1 || word[14] !== 1'b0 || word[13] !== 1'b1)
    report_error($sformatf("test port status %h after a refused start", word));
  for (int p = 0; p < 2; p++)
    push_packet(0, 4, 0, 8, 0);
  settle_and_check();

  $display("NOTE BIST after the flush, then lines behave as empty");
  write_expect(CTRL, 32'h2);
  wait_status(BIST_DONE, 1, 3000, seen);
  read_status(status);
  if (status[BIST_REFUSED] !== 1'b0)
    report_error($sformatf("BIST_REFUSED still set (STATUS %h)", status));
  lines.delete();
  line_range(44'h000_0000_C000, 0, 16, lines);
  init_and_fill(lines, 0);
  for (int p = 0; p < 3; p++)
    push_packet(0, 8, 0, 32, 0);
  settle_and_check();
  bist_during_fill();
endtask

// BIST over macros with a stuck cell, picked by the data_fault and tag_fault plusargs: the result
// on both ports, a refused start that keeps it, and the next start that clears it. A macro has
// the stuck cell when the plusarg is a part of its wrapper's name, so u_data_b names every data
// macro and u_tag_b1 one tag macro.
function automatic bit name_contains(input string name, input string part);
  for (int i = 0; i + part.len() <= name.len(); i++)
    if (name.substr(i, i + part.len() - 1) == part)
      return 1;
  return 0;
endfunction

task automatic test_bist_fault();
  string           data_part;
  string           tag_part;
  logic [11:0]     expected = '0;
  logic [31:0]     status;
  logic [31:0]     value;
  logic [15:0]     word;
  logic [43:0]     lines[$];
  longint unsigned seen;
  longint unsigned elapsed;
  bit              done_seen;

  if ($value$plusargs("data_fault=%s", data_part) && data_part.len() > 0)
    for (int m = 0; m < 8; m++)
      expected[m] = name_contains($sformatf("u_data_b%0d_m%0d", m / 2, m % 2), data_part);
  if ($value$plusargs("tag_fault=%s", tag_part) && tag_part.len() > 0)
    for (int b = 0; b < 4; b++)
      expected[8 + b] = name_contains($sformatf("u_tag_b%0d", b), tag_part);
  if (expected == 12'h0) begin
    report_error("no macro named by +data_fault or +tag_fault");
    return;
  end
  $display("NOTE stuck cells give BIST_FAIL %h", expected);

  $display("NOTE BIST from the test port");
  tp_frame(16'h0000, word);
  if (word[15] !== 1'b0 || word[13:0] !== 14'h0)
    report_error($sformatf("test port status %h before the start", word));
  tp_frame(16'h0001, word);
  done_seen = 0;
  for (int f = 0; f < 80; f++) begin
    tp_frame(16'h0000, word);
    if (word[13] === 1'b1 && word[11:0] !== expected)
      report_error($sformatf("test port word %h has BIST_DONE with BIST_FAIL %h, expected %h", word,
                             word[11:0], expected));
    if (word[14] === 1'b0 && word[13] === 1'b1 && word[15] === 1'b0) begin
      done_seen = 1;
      break;
    end
  end
  if (!done_seen)
    report_error($sformatf("test port BIST not done (status %h)", word));
  read_expect(BIST_FAIL, {20'h0, expected});
  read_status(status);
  if (status[BIST_DONE] !== 1'b1 || status[BIST_BUSY] !== 1'b0 || status[BIST_REFUSED] !== 1'b0)
    report_error($sformatf("STATUS %h after a failing BIST", status));

  $display("NOTE a refused start keeps the result");
  reference.init_line(44'h000_0000_D000, integer_line(3));
  lines.push_back(44'h000_0000_D000);
  fill_lines(lines);
  write_expect(CTRL, 32'h2);
  read_status(status);
  if (status[BIST_REFUSED] !== 1'b1 || status[BIST_DONE] !== 1'b1 || status[BIST_BUSY] !== 1'b0)
    report_error($sformatf("STATUS %h after a refused BIST", status));
  read_expect(BIST_FAIL, {20'h0, expected});
  repeat (2) tp_frame(16'h0000, word);
  if (word[13] !== 1'b1 || word[12] !== 1'b1 || word[11:0] !== expected)
    report_error($sformatf("test port status %h after a refused start", word));
  flush();

  // The stuck cells sit in the last rows. March C- writes every row before its first read and then
  // reads upward, one operation a port and cycle, so no stuck cell can be read within 90 cycles.
  $display("NOTE the next start clears the result");
  write_expect(CTRL, 32'h2);
  read_register(BIST_FAIL, value);
  elapsed = cycle - csr_write_edge;
  $display("NOTE BIST_FAIL read %0d cycles after BIST_START was taken", elapsed);
  if (elapsed > 90)
    report_error($sformatf("BIST_FAIL read %0d cycles after the start, too late to judge", elapsed));
  else if (value !== 32'h0)
    report_error($sformatf("BIST_FAIL %h just after a start, expected it cleared", value));
  read_status(status);
  if (status[BIST_BUSY] !== 1'b1 || status[BIST_DONE] !== 1'b0 || status[BIST_REFUSED] !== 1'b0)
    report_error($sformatf("STATUS %h just after a start", status));
  wait_status(BIST_DONE, 1, 3000, seen);
  read_expect(BIST_FAIL, {20'h0, expected});
  repeat (2) tp_frame(16'h0000, word);
  if (word[13] !== 1'b1 || word[12] !== 1'b0 || word[11:0] !== expected)
    report_error($sformatf("test port status %h after the second failing BIST", word));
  settle_and_check();

  // A core reset alone clears the BIST controller and its result.
  $display("NOTE core reset after a failing BIST");
  pulse_core_reset(16);
  wait_core_ready();
  read_status(status);
  if (status[BIST_BUSY] !== 1'b0 || status[BIST_DONE] !== 1'b0 || status[BIST_REFUSED] !== 1'b0)
    report_error($sformatf("STATUS %h after a core reset that followed BIST", status));
  read_expect(BIST_FAIL, 32'h0);
  repeat (2) tp_frame(16'h0000, word);
  if (word[14:0] !== 15'h0)
    report_error($sformatf("test port status %h after a core reset that followed BIST", word));
endtask

// BIST_START written in every cycle from a fill's first beat to the line's install, each attempt
// after a BIST that ran, so every refusal seen is the attempt's own. The install is taken as the
// cycle mem_fill_ready returns, since the buffer is freed once the line and its tag are written.
task automatic bist_during_fill();
  logic [43:0]     base = 44'h000_0000_C000;
  logic [43:0]     line;
  logic [31:0]     status;
  int              gaps[2] = '{0, 40};
  bit              swept[longint];
  longint          offset;
  longint          install_max;
  int              window_reads;
  int              attempt = 0;
  int unsigned     first_before;
  int unsigned     fills_before;
  int unsigned     records_before;
  longint unsigned seen;

  $display("NOTE BIST_START over every cycle of a fill");
  for (int g = 0; g < 2; g++) begin
    swept.delete();
    install_max = 0;
    window_reads = 0;
    for (int delay = -4; delay <= 20; delay++) begin
      for (int parity = 0; parity < 2; parity++) begin
        write_expect(CTRL, 32'h2);
        wait_status(BIST_DONE, 1, 3000, seen);
        read_status(status);
        if (status[BIST_REFUSED] !== 1'b0 || status[LINES_HELD] !== 1'b0)
          report_error($sformatf("STATUS %h after a BIST with no line held", status));

        // the fill, with the write placed a chosen number of cycles after its first beat
        line = base + 44'(attempt % 512);
        reference.init_line(line, integer_line(attempt % 40 + 1));
        fill_gap_cycles = gaps[g];
        cfg_drive_point();
        core_cycles(parity);
        first_before = fill_first_beats;
        fills_before = fills_taken;
        // A write takes three cycles to be accepted, so the smallest offsets start it first. Delays
        // -4 to -1 place the first beat from two cycles before the write to one cycle after it.
        if (delay >= 0) begin
          fill_requests.push_back(line);
          wait_first_fill_beat(first_before);
          core_cycles(delay);
          write_expect(CTRL, 32'h2);
        end else begin
          fork
            write_expect(CTRL, 32'h2);
            begin
              core_cycles(4 + delay);
              fill_requests.push_back(line);
              wait_first_fill_beat(first_before);
            end
          join
        end
        read_status(status);
        offset = longint'(csr_write_edge) - longint'(fill_first_edge);

        // A write accepted before the first beat may start BIST, which the fill then waits out.
        if (offset < 0) begin
          if (status[BIST_BUSY] === 1'b1)
            wait_status(BIST_DONE, 1, 3000, seen);
          wait_fill_taken(fills_before);
          fill_gap_cycles = 0;
          wait_idle();
          flush();
          void'(reference.compare(line, line));
          attempt++;
          continue;
        end
        swept[offset] = 1;
        if (status[BIST_REFUSED] !== 1'b1 || status[BIST_BUSY] !== 1'b0 ||
            status[BIST_DONE] !== 1'b1 || status[LINES_HELD] !== 1'b1)
          report_error($sformatf("BIST_START %0d cycles after the first fill beat of %h: STATUS %h",
                                 offset, line, status));
        if (fills_taken == fills_before) begin
          window_reads++;
          if (status[IDLE] !== 1'b0)
            report_error($sformatf("IDLE set with one fill beat taken (STATUS %h)", status));
        end
        read_expect(BIST_FAIL, 32'h0);
        wait_fill_taken(fills_before);
        fill_gap_cycles = 0;
        wait_idle();
        if (fill_free_edge > fill_first_edge && longint'(fill_free_edge - fill_first_edge) > install_max)
          install_max = longint'(fill_free_edge - fill_first_edge);

        // the line is still held, is hit and comes back with the hit
        records_before = memory.records_taken;
        push_single(0, 28'(line - base), 4'(attempt % 16), integer_value(7));
        wait_rx_drained();
        wait_idle();
        if (memory.records_taken != records_before)
          report_error($sformatf("line %h not held after a refused BIST", line));
        flush();
        void'(reference.compare(line, line));
        attempt++;
      end
    end

    // every cycle up to the install must have been written
    $display("NOTE fill gap %0d: install %0d cycles after the first beat, %0d reads with one beat in",
             gaps[g], install_max, window_reads);
    for (longint d = 0; d <= (g == 0 ? install_max : 20); d++)
      if (!swept.exists(d))
        report_error($sformatf("fill gap %0d: no BIST_START written %0d cycles after the first beat",
                               gaps[g], d));
    if (g == 1 && window_reads == 0)
      report_error("LINES_HELD never read between the two beats of a fill");
  end
  settle_and_check();
endtask

// first-cycle accesses on every port after the core reset ends
task automatic accesses_after_core_reset();
  logic [31:0] data;
  logic [1:0]  response;
  logic [15:0] word;
  fork
    begin
      csr_read(CNT_PAIRS, data, response);
      if (response !== SLVERR)
        report_error($sformatf("counter read during the tag walk answered %b", response));
      csr_read(STATUS, data, response);
      if (response !== OKAY || data[31:8] !== 24'h0 || data[6:1] !== 6'h0 ||
          (mem_clear === 1'b1 && data[7] !== 1'b1))
        report_error($sformatf("STATUS read during the tag walk answered %b %h (cycle %0d)",
                               response, data, cycle - core_release_cycle));
    end
    begin
      csr_write(CTRL, 32'h1, 4'hF, response);
      if (response !== SLVERR)
        report_error($sformatf("FLUSH write while the core clears answered %b", response));
    end
    begin
      tp_frame(16'h0001, word);
      if (word[15] !== 1'b1)
        report_error($sformatf("test port not busy while the core clears (status %h)", word));
    end
  join
endtask

task automatic check_nothing_started();
  logic [31:0] status;
  core_cycles(40);
  read_status(status);
  if (status[FLUSH_BUSY] !== 1'b0 || status[FLUSH_DONE] !== 1'b0 || status[BIST_BUSY] !== 1'b0 ||
      status[BIST_DONE] !== 1'b0)
    report_error($sformatf("an access during the tag walk took effect (STATUS %h)", status));
endtask

// Core reset while the agent holds back the second beat of an eviction. The agent drops the half
// eviction, every line returns without data and the held records apply, so memory is exactly the
// values from before the fills plus those records and the evictions that completed.
task automatic reset_inside_eviction();
  logic [43:0] base = 44'h000_0000_4000;
  logic [43:0] lines[$];
  logic [43:0] half_line;
  logic [43:0] late_line;
  int unsigned discarded;
  int unsigned clears;
  int unsigned first_before;
  int unsigned fills_before;
  int unsigned held_before;
  int          skip;
  int          count;

  $display("NOTE core reset between the two beats of an eviction");
  program_descriptor(0, base, 28'd128);
  for (int variant = 0; variant < 8; variant++) begin
    skip = 2 * (variant % 2);
    lines.delete();
    line_range(base, 0, 8, lines);
    init_and_fill(lines, 1);
    for (int p = 0; p < 2; p++)
      push_packet(0, 4, 0, 8, 1);

    // records that the agent holds for a line whose second fill beat it holds back
    late_line = base + 44'(9 + 4 * (variant % 4));
    reference.init_line(late_line, integer_line(30));
    held_before = memory.records_held;
    fill_gap_cycles = 400;
    first_before = fill_first_beats;
    fills_before = fills_taken;
    fill_requests.push_back(late_line);
    wait_first_fill_beat(first_before);
    push_single(0, 28'(late_line - base), 4'd1, integer_value(3));
    push_single(0, 28'(late_line - base), 4'd2, integer_value(4));
    wait_rx_drained();
    count = 0;
    while (memory.records_held < held_before + 2 && count < 300) begin
      @(negedge core_clk);
      count++;
    end
    if (memory.records_held < held_before + 2)
      $display("NOTE %0d records held for the half filled line", memory.records_held - held_before);
    agent.fill_wait = 0;
    fill_gap_cycles = 0;
    wait_fill_taken(fills_before);
    wait_idle();

    // a flush, with the chosen eviction stopped after its first beat
    evict_hold_at = memory.evictions_taken + skip;
    write_expect(CTRL, 32'h1);
    count = 0;
    while (!(agent.evict_half && memory.evictions_taken == evict_hold_at) && count < 2000) begin
      @(negedge core_clk);
      count++;
    end
    if (count >= 2000) begin
      report_error("the flush never sent the eviction to hold");
      evict_hold_at = -1;
      settle_and_check();
      continue;
    end
    half_line = agent.evict_line;
    core_cycles(variant / 2);
    $display("NOTE core reset %0d cycles into the half eviction of %h, %0d lines and %0d records held",
             variant / 2, half_line, memory.held_count(), memory.held_records.size());

    reference.lose_held_lines();
    resync_on_core_reset = 0;
    discarded = evictions_discarded;
    clears = clears_seen;
    pulse_core_reset(16);
    resync_on_core_reset = 1;
    evict_hold_at = -1;
    wait_core_ready();
    if (evictions_discarded != discarded + 1 || clears_seen != clears + 1)
      report_error($sformatf("%0d half evictions discarded over %0d clears", evictions_discarded - discarded,
                             clears_seen - clears));
    if (memory.held_count() != 0 || memory.held_records.size() != 0)
      report_error($sformatf("%0d lines and %0d records still held after mem_clear",
                             memory.held_count(), memory.held_records.size()));
    void'(reference.compare(base, base + 44'd127, 9));
    read_expect(STATUS, 32'h1);

    // evictions start again at a first beat
    init_and_fill(lines, 1);
    push_packet(0, 4, 0, 8, 1);
    settle_and_check();
  end
endtask

// core reset in mid-packet with dirty lines, held records and a half sent fill
task automatic test_reset_core();
  logic [43:0] base = 44'h000_0000_4000;
  logic [43:0] lines[$];
  logic [43:0] refill[$];
  logic [31:0] status;
  int unsigned framing;
  int unsigned clears;
  pair_t       pairs[4];

  program_descriptor(0, base, 28'd128);
  line_range(base, 0, 32, lines);
  init_and_fill(lines, 1);
  for (int l = 0; l < 128; l++)
    if (!memory.lines.exists(base + 44'(l)))
      reference.init_line(base + 44'(l), integer_line(l % 40 + 1));
  upd_ready_percent = 30;
  for (int p = 0; p < 6; p++)
    push_packet(0, 8, 0, 128, 1);
  while (data_beats_accepted < 6)
    @(negedge core_clk);
  fill_gap_cycles = 400;
  fill_requests.push_back(base + 44'd64);
  fill_requests.push_back(base + 44'd40);
  while (agent.fill_state != 2)
    @(negedge core_clk);
  while (data_beats_accepted < 20)
    @(negedge core_clk);
  if (rx_current.header || !rx_tvalid)
    $display("NOTE the beat offered across the reset is not a data beat");

  $display("NOTE core reset in mid-packet, %0d lines held, %0d records held",
           memory.held_count(), memory.held_records.size());
  clears = clears_seen;
  fork
    pulse_core_reset(16);
    begin
      while (core_rst_n !== 1'b0)
        @(negedge core_clk);
      while (core_rst_n !== 1'b1)
        @(negedge core_clk);
      accesses_after_core_reset();
    end
  join
  fill_gap_cycles = 0;
  upd_ready_percent = 100;
  wait_core_ready();
  if (clears_seen != clears + 1 || fills_discarded == 0)
    report_error($sformatf("mem_clear seen %0d times, %0d fills discarded", clears_seen - clears,
                           fills_discarded));
  check_nothing_started();
  wait_rx_drained();
  wait_idle();
  if (reference.drop_framing == 0)
    report_error("the first data beat after the core reset was not dropped");

  $display("NOTE lines return after mem_clear and can be filled again");
  init_and_fill(lines, 1);
  for (int p = 0; p < 4; p++)
    push_packet(0, 8, 0, 128, 1);
  settle_and_check();
  reset_inside_eviction();
endtask

// register reset alone in mid-traffic, then test port reset alone
task automatic test_reset_domains();
  logic [43:0]     base = 44'h000_0000_4000;
  logic [43:0]     lines[$];
  logic [31:0]     status;
  logic [31:0]     data;
  logic [1:0]      response;
  logic [15:0]     word;
  int unsigned     disabled_before;
  longint unsigned seen;

  program_descriptor(0, base, 28'd128);
  program_descriptor(1, 44'h000_0000_8000, 28'd512);
  line_range(base, 0, 64, lines);
  init_and_fill(lines, 0);
  for (int p = 0; p < 4; p++) begin
    push_packet(0, 8, 0, 64, 0);
    push_packet(1, 4, 0, 512, 0);
  end
  wait_rx_drained();

  $display("NOTE register reset with pairs in flight");
  disabled_before = reference.drop_disabled;
  fork
    pulse_cfg_reset(8);
    begin
      // offered once the registers are surely in reset, so it is held across the reset
      core_cycles(10);
      push_packet(0, 4, 0, 64, 0);
    end
    begin
      while (cfg_rst_n !== 1'b0)
        @(negedge core_clk);
      while (cfg_rst_n !== 1'b1)
        @(negedge core_clk);
      fork
        read_expect(ID, ID_VALUE);
        read_expect(12'h10C, 32'h0);
        begin
          tp_frame(16'h0000, word);
          if (word[15] !== 1'b0)
            report_error($sformatf("test port busy after a register reset (status %h)", word));
        end
      join
    end
  join
  wait_rx_drained();
  wait_idle();
  if (reference.drop_disabled == disabled_before)
    report_error("packet after the register reset not counted as disabled");
  read_status(status);
  if (status[LINES_HELD] !== 1'b1)
    report_error($sformatf("lines not kept over a register reset (STATUS %h)", status));
  check_counters();
  program_descriptor(0, base, 28'd128);
  program_descriptor(1, 44'h000_0000_8000, 28'd512);
  for (int p = 0; p < 3; p++)
    push_packet(0, 8, 0, 64, 0);
  settle_and_check();

  $display("NOTE test port reset alone, in a frame and during a BIST");
  tp_frame(16'h0001, word);
  wait_status(BIST_BUSY, 1, 200, seen);
  for (int p = 0; p < 2; p++)
    push_packet(1, 4, 0, 512, 0);
  fork
    tp_frame(16'h0000, word);
    begin
      repeat (8) @(negedge scan_clk);
      pulse_tp_reset(4);
    end
  join
  tp_frame(16'h0000, word);
  if (word[15] !== 1'b0 || (word[14] !== 1'b1 && word[13] !== 1'b1))
    report_error($sformatf("test port status %h after its reset", word));
  wait_status(BIST_DONE, 1, 3000, seen);
  read_expect(BIST_FAIL, 32'h0);

  // A test port reset between frames, with a 1 left in the shift register's
  // top bit by a reserved command bit, must clear tp_so as well.
  tp_frame(16'h8000, word);
  if (tp_so !== 1'b1)
    report_error("tp_so not 1 after a frame that shifted in a command with bit 15 set");
  pulse_tp_reset(8);
  settle_and_check();
endtask

// every reset together at its minimum length, first at a quiescent point, then in mid-traffic
task automatic test_reset_all();
  logic [43:0] base = 44'h000_0000_4000;
  logic [43:0] lines[$];
  logic [1:0]  response;
  logic [31:0] data;
  logic [15:0] word;

  for (int round = 0; round < 2; round++) begin
    program_descriptor(0, base, 28'd128);
    lines.delete();
    line_range(base, 16 * round, 48, lines);
    init_and_fill(lines, 1);
    upd_ready_percent = 50;
    for (int p = 0; p < 5; p++)
      push_packet(0, 8, 0, 128, 1);
    if (round == 0) begin
      wait_rx_drained();
      wait_idle();
      reference.lose_held_lines();
      resync_on_core_reset = 0;
    end else begin
      while (data_beats_accepted % 40 < 20)
        @(negedge core_clk);
    end
    $display("NOTE round %0d: every reset with %0d lines held", round, memory.held_count());
    fork
      pulse_core_reset(16);
      pulse_cfg_reset(8);
      pulse_tp_reset(4);
      begin
        while (core_rst_n !== 1'b0)
          @(negedge core_clk);
        while (core_rst_n !== 1'b1 || cfg_rst_n !== 1'b1)
          @(negedge core_clk);
        fork
          read_expect(ID, ID_VALUE);
          begin
            csr_read(CNT_PAIRS, data, response);
            if (response !== SLVERR)
              report_error($sformatf("counter read while the core clears answered %b", response));
          end
          begin
            tp_frame(16'h0000, word);
            tp_frame(16'h0001, word);
            if (word[15] !== 1'b1)
              $display("NOTE test port status %h in the second frame after the resets", word);
          end
        join
      end
    join
    resync_on_core_reset = 1;
    upd_ready_percent = 100;
    wait_core_ready();

    // A beat held across the resets may open a packet, so an empty packet closes it.
    rx_queue.delete();
    push_header(0, 1);
    wait_rx_drained();
    core_cycles(200);
    wait_idle();
    read_expect(12'h10C, 32'h0);
    check_counters();
    if (memory.held_count() != 0)
      report_error($sformatf("%0d lines still held after mem_clear", memory.held_count()));
    void'(reference.compare(44'h0, 44'hFFF_FFFF_FFFF, 48));

    $display("NOTE traffic after the resets, with no line held");
    program_descriptor(0, base, 28'd128);
    for (int p = 0; p < 2; p++)
      push_packet(0, 8, 0, 128, 1);
    settle_and_check();
  end
  program_descriptor(0, base, 28'd128);
  init_and_fill(lines, 1);
  for (int p = 0; p < 3; p++)
    push_packet(0, 8, 0, 128, 1);
  settle_and_check();
endtask

// each reset swept over the cycles of a register access and of a test port frame
task automatic test_reset_sweep();
  logic [43:0]     lines[$];
  logic [31:0]     data;
  logic [31:0]     status;
  logic [1:0]      response;
  logic [15:0]     word;
  longint unsigned seen;

  $display("NOTE register reset over a write and a read");
  for (int k = 0; k < 8; k++) begin
    fork
      begin
        csr_write(12'h138, 32'h55, 4'hF, response);
        if (response !== ABANDONED && response !== OKAY)
          report_error($sformatf("write cut by reset answered %b", response));
      end
      begin
        repeat (k) @(posedge cfg_clk);
        pulse_cfg_reset(8);
      end
    join
    read_expect(12'h138, 32'h0);
    fork
      begin
        csr_read(ID, data, response);
        if (response !== ABANDONED && (response !== OKAY || data !== ID_VALUE))
          report_error($sformatf("read cut by reset answered %b %h", response, data));
      end
      begin
        repeat (k) @(posedge cfg_clk);
        pulse_cfg_reset(8);
      end
    join
    read_expect(ID, ID_VALUE);
  end

  $display("NOTE core reset over a counter read and a CTRL write, with dirty lines held");
  program_descriptor(0, 44'h000_0000_6000, 28'd256);
  for (int k = 0; k < 8; k++) begin
    lines.delete();
    line_range(44'h000_0000_6000, 8 * k, 4, lines);
    init_and_fill(lines, 1);
    push_packet(0, 2, 8 * k, 8, 1);
    wait_rx_drained();
    wait_idle();
    reference.lose_held_lines();
    resync_on_core_reset = 0;
    fork
      begin
        csr_read(CNT_PACKETS, data, response);
        if (response !== OKAY && response !== SLVERR)
          report_error($sformatf("counter read over a core reset answered %b", response));
      end
      begin
        csr_write(CTRL, 32'h4, 4'hF, response);
        if (response !== OKAY && response !== SLVERR)
          report_error($sformatf("CTRL write over a core reset answered %b", response));
      end
      begin
        repeat (k) @(posedge cfg_clk);
        pulse_core_reset(16);
      end
    join
    resync_on_core_reset = 1;
    wait_core_ready();
    read_expect(CNT_PACKETS, 32'h0);
    void'(reference.compare(44'h0, 44'hFFF_FFFF_FFFF, 4));
    if (memory.held_count() != 0)
      report_error($sformatf("%0d lines still held after mem_clear", memory.held_count()));
  end

  $display("NOTE STATUS read while the core is held in reset");
  fork
    pulse_core_reset(48);
    begin
      core_cycles(8);
      read_expect(STATUS, 32'h80);
      if (core_rst_n !== 1'b0)
        report_error("STATUS read outlasted the core reset");
    end
  join
  wait_core_ready();
  push_packet(0, 4, 0, 64, 1);
  settle_and_check();

  $display("NOTE test port reset over a BIST start frame");
  for (int n = 0; n < 20; n++) begin
    fork
      tp_frame(16'h0001, word);
      begin
        repeat (n + 1) @(posedge scan_clk);
        pulse_tp_reset(4);
      end
    join
    repeat (4) @(negedge scan_clk);
    read_status(status);
    if (status[BIST_BUSY] === 1'b1) begin
      if (n < 16)
        report_error($sformatf("BIST started from a frame cut at edge %0d", n));
      wait_status(BIST_DONE, 1, 3000, seen);
    end
    tp_frame(16'h0000, word);
    if (word[15] !== 1'b0 || word[14] !== 1'b0)
      report_error($sformatf("test port status %h after a reset at edge %0d", word, n));
  end

  $display("NOTE core reset over a test port frame");
  for (int n = 0; n < 18; n += 3) begin
    fork
      tp_frame(16'h0000, word);
      begin
        repeat (n + 1) @(posedge scan_clk);
        pulse_core_reset(16);
      end
    join
    wait_core_ready();
    tp_frame(16'h0000, word);
    if (word[15] !== 1'b0)
      report_error($sformatf("test port still busy after a core reset at edge %0d", n));
  end
  read_expect(STATUS, 32'h1);
endtask

task automatic run_test(input string test);
  $display("NOTE test %s", test);
  case (test)
    "workload":      test_workload();
    "burst":         test_burst();
    "sort_order":    sort_order_windows();
    "memport":       test_memport();
    "races":         test_races();
    "forwarding":    test_forwarding();
    "registers":     test_registers();
    "bist":          test_bist();
    "bist_fault":    test_bist_fault();
    "reset_core":    test_reset_core();
    "reset_domains": test_reset_domains();
    "reset_all":     test_reset_all();
    "reset_sweep":   test_reset_sweep();
    "tport_reset":   test_tport_reset();
    "tport_review":  test_tport_review();
    "tport_review2": test_tport_review2();
    "tport_sync":    test_tport_sync();
    "tport_bist_order": test_tport_bist_order();
    "tport_review3": test_tport_review3();
    "reload_writes": test_reload_writes();
    "status_writes": test_status_writes();
    "reset_events":  test_reset_events();
    default:         report_error($sformatf("unknown test %s", test));
  endcase
endtask
