// Reference model of the sparse accumulate engine
`timescale 1ns/1ps
package sae_model_pkg;

  localparam int WINDOW = 4;

  localparam int MAP_OK       = 0;
  localparam int MAP_DISABLED = 1;
  localparam int MAP_BOUNDS   = 2;

  typedef struct packed {
    logic [31:0] index;
    logic [31:0] value;
  } pair_t;

  typedef pair_t pair_queue_t[$];

  typedef struct packed {
    logic [43:0] base;
    logic [27:0] size;
    logic        enable;
    logic        hashed;
  } descriptor_t;

  typedef struct packed {
    logic [3:0]  descriptor;
    logic [43:0] line;
    logic [3:0]  element;
    logic [31:0] value;
  } update_t;

  // error reporting
  int unsigned error_count = 0;
  int unsigned error_print_limit = 40;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("ERROR at %0t: %s", $time, message);
  endfunction

  // FP32 addition

  function automatic logic [31:0] fpadd(input logic [31:0] a, input logic [31:0] b);
    logic        sign_a;
    logic        sign_b;
    int          exp_a;
    int          exp_b;
    logic [22:0] frac_a;
    logic [22:0] frac_b;
    logic [31:0] swap;
    logic [27:0] mant_a;
    logic [27:0] mant_b;
    logic [27:0] sum;
    logic [23:0] mant;
    int          diff;
    int          exponent;
    logic        sign;
    logic        lost;
    logic        round_up;

    // NaN and infinity
    if ((a[30:23] == 8'hFF && a[22:0] != 0) || (b[30:23] == 8'hFF && b[22:0] != 0))
      return 32'h7FC00000;
    if (a[30:23] == 8'hFF && b[30:23] == 8'hFF)
      return (a[31] == b[31]) ? a : 32'h7FC00000;
    if (a[30:23] == 8'hFF)
      return a;
    if (b[30:23] == 8'hFF)
      return b;

    // subnormal inputs count as zero of the same sign
    if (a[30:23] == 0 && b[30:23] == 0)
      return {a[31] & b[31], 31'b0};
    if (a[30:23] == 0)
      return b;
    if (b[30:23] == 0)
      return a;

    // larger magnitude first
    if (b[30:0] > a[30:0]) begin
      swap = a;
      a = b;
      b = swap;
    end
    sign_a = a[31];
    sign_b = b[31];
    exp_a = a[30:23];
    exp_b = b[30:23];
    frac_a = a[22:0];
    frac_b = b[22:0];

    // align with guard, round and sticky bits
    mant_a = {1'b0, 1'b1, frac_a, 3'b000};
    mant_b = {1'b0, 1'b1, frac_b, 3'b000};
    diff = exp_a - exp_b;
    if (diff >= 27) begin
      mant_b = 28'd1;
    end else if (diff > 0) begin
      lost = (mant_b & ((28'd1 << diff) - 28'd1)) != 0;
      mant_b = (mant_b >> diff) | {27'b0, lost};
    end

    if (sign_a == sign_b)
      sum = mant_a + mant_b;
    else
      sum = mant_a - mant_b;
    sign = sign_a;
    if (sum == 0)
      return 32'h00000000;

    // normalize
    exponent = exp_a;
    if (sum[27]) begin
      sum = (sum >> 1) | {27'b0, sum[0]};
      exponent++;
    end
    while (!sum[26]) begin
      sum = sum << 1;
      exponent--;
    end

    // round to nearest, ties to even
    mant = sum[26:3];
    round_up = sum[2] && (sum[1] || sum[0] || mant[0]);
    if (round_up) begin
      if (mant == 24'hFFFFFF) begin
        mant = 24'h800000;
        exponent++;
      end else begin
        mant = mant + 24'd1;
      end
    end

    if (exponent >= 255)
      return {sign, 8'hFF, 23'b0};
    if (exponent <= 0)
      return {sign, 31'b0};
    return {sign, exponent[7:0], mant[22:0]};
  endfunction

  // mapping

  function automatic logic [27:0] hash28(input logic [27:0] j);
    return j ^ (j >> 9) ^ ((j << 13) & 28'hFFFFFFF);
  endfunction

  function automatic int map_index(input descriptor_t descriptor, input logic [31:0] index,
                                   output logic [43:0] line);
    logic [27:0] j;
    j = index[31:4];
    line = '0;
    if (!descriptor.enable)
      return MAP_DISABLED;
    if (descriptor.hashed) begin
      line = descriptor.base + {16'b0, hash28(j) & (descriptor.size - 28'd1)};
      return MAP_OK;
    end
    if (j >= descriptor.size)
      return MAP_BOUNDS;
    line = descriptor.base + {16'b0, j};
    return MAP_OK;
  endfunction

  // window summation: ordered by {index, position}, then a segmented scan
  function automatic pair_queue_t combine_window(input pair_queue_t window);
    pair_t       sorted[$];
    logic [31:0] values[WINDOW];
    logic [31:0] next[WINDOW];
    pair_queue_t updates;
    int          count;
    int          place;
    pair_t       item;

    sorted = window;
    count = sorted.size();
    for (int i = 1; i < count; i++) begin
      item = sorted[i];
      place = i;
      while (place > 0 && sorted[place - 1].index > item.index) begin
        sorted[place] = sorted[place - 1];
        place--;
      end
      sorted[place] = item;
    end

    for (int i = 0; i < count; i++)
      values[i] = sorted[i].value;
    for (int d = 1; d < WINDOW; d = d * 2) begin
      for (int i = 0; i < count; i++) begin
        if (i >= d && sorted[i - d].index == sorted[i].index)
          next[i] = fpadd(values[i - d], values[i]);
        else
          next[i] = values[i];
      end
      for (int i = 0; i < count; i++)
        values[i] = next[i];
    end

    for (int i = 0; i < count; i++) begin
      if (i == count - 1 || sorted[i + 1].index != sorted[i].index)
        updates.push_back('{index: sorted[i].index, value: values[i]});
    end
    return updates;
  endfunction

  function automatic logic [31:0] line_word(input logic [511:0] data, input int element);
    return data[32 * element +: 32];
  endfunction

  // Memory agent's memory, with the ownership rules of the memory port.
  class sae_memory;
    logic [511:0] lines[logic [43:0]];
    bit           held[logic [43:0]];
    update_t      held_records[$];
    update_t      taken_records[$];
    int unsigned  records_taken;
    int unsigned  records_held;
    int unsigned  fills_started;
    int unsigned  evictions_taken;
    int unsigned  dirty_evictions;
    int unsigned  applied;
    bit           log_order;
    int unsigned  log_limit;
    int unsigned  log_count;

    function new();
      records_taken = 0;
      records_held = 0;
      fills_started = 0;
      evictions_taken = 0;
      dirty_evictions = 0;
      applied = 0;
      log_order = 0;
      log_limit = 60;
      log_count = 0;
    endfunction

    function logic [511:0] read_line(input logic [43:0] line);
      if (lines.exists(line))
        return lines[line];
      return '0;
    endfunction

    function void log(string text);
      if (log_order && log_count < log_limit) begin
        $display("AGENT %0t %s", $time, text);
        log_count++;
      end
    endfunction

    function void apply(input update_t record, input string reason);
      logic [511:0] data;
      data = read_line(record.line);
      data[32 * record.element +: 32] = fpadd(data[32 * record.element +: 32], record.value);
      lines[record.line] = data;
      applied++;
      log($sformatf("apply %s line %h element %0d value %h", reason, record.line, record.element,
                    record.value));
    endfunction

    // rules 1 and 3: a fill reads memory at its first beat, and the line is held from then on
    function logic [511:0] fill_begin(input logic [43:0] line);
      if (held.exists(line))
        report_error($sformatf("rule 1: fill of line %h that the block still holds", line));
      held[line] = 1;
      fills_started++;
      log($sformatf("fill line %h", line));
      return read_line(line);
    endfunction

    // rule 3: records for a held line wait for its eviction
    function void take_record(input logic [127:0] record);
      update_t update;
      if (record[127:124] != 4'h1)
        report_error($sformatf("record opcode %h", record[127:124]));
      if (record[123:84] != 0)
        report_error($sformatf("record bits 123:84 are %h", record[123:84]));
      update.descriptor = record[83:80];
      update.line = record[79:36];
      update.element = record[35:32];
      update.value = record[31:0];
      records_taken++;
      taken_records.push_back(update);
      if (held.exists(update.line)) begin
        held_records.push_back(update);
        records_held++;
        log($sformatf("hold record line %h element %0d value %h", update.line, update.element,
                      update.value));
      end else begin
        apply(update, "record");
      end
    endfunction

    function void release_records(input logic [43:0] line);
      update_t released[$];
      released = held_records.find(record) with (record.line == line);
      held_records = held_records.find(record) with (record.line != line);
      foreach (released[i])
        apply(released[i], "held record");
    endfunction

    // rules 3 and 4
    function void take_eviction(input logic [43:0] line, input logic [511:0] data, input bit dirty);
      if (!held.exists(line))
        report_error($sformatf("eviction of line %h that the block does not hold", line));
      if (dirty) begin
        lines[line] = data;
        dirty_evictions++;
      end
      log($sformatf("evict line %h dirty %0d", line, dirty));
      release_records(line);
      held.delete(line);
      evictions_taken++;
    endfunction

    // rule 5: every line returns without data, and held records are applied
    function void clear();
      log("mem_clear: every line returned");
      foreach (held_records[i])
        apply(held_records[i], "held record at clear");
      held_records.delete();
      held.delete();
    endfunction

    function int held_count();
      return held.num();
    endfunction
  endclass

  // Expected state: descriptors, counters and every element's value folded in window order.
  class sae_reference;
    descriptor_t  registers[16];
    descriptor_t  core[16];
    logic [511:0] expected[logic [43:0]];
    sae_memory    memory;

    bit           packet_open;
    descriptor_t  packet_descriptor;
    logic [3:0]   packet_number;
    pair_t        window[$];

    // event counts since the last counter clear
    int unsigned  pairs;
    int unsigned  packets;
    int unsigned  updates;
    int unsigned  mapped;
    int unsigned  drop_disabled;
    int unsigned  drop_bounds;
    int unsigned  drop_framing;

    // bank 0 update stream, for the forwarding distances
    logic [47:0]  bank0_history[$];
    int unsigned  distance_seen[16];

    function new(sae_memory memory_handle);
      memory = memory_handle;
      foreach (registers[i]) begin
        registers[i] = '0;
        core[i] = '0;
      end
      packet_open = 0;
      clear_counts();
      foreach (distance_seen[i])
        distance_seen[i] = 0;
    endfunction

    function void clear_counts();
      pairs = 0;
      packets = 0;
      updates = 0;
      mapped = 0;
      drop_disabled = 0;
      drop_bounds = 0;
      drop_framing = 0;
    endfunction

    function void init_line(input logic [43:0] line, input logic [511:0] data);
      memory.lines[line] = data;
      expected[line] = data;
    endfunction

    // take the agent's memory as the expected state, after events that lose updates
    function void resync();
      expected.delete();
      foreach (memory.lines[line])
        expected[line] = memory.lines[line];
    endfunction

    // Core reset at a quiescent point: held lines return without data and their held records
    // apply, so every line's value after the reset is known.
    function void lose_held_lines();
      foreach (memory.held[line]) begin
        expected[line] = memory.read_line(line);
        foreach (memory.held_records[i])
          if (memory.held_records[i].line == line)
            expected[line][32 * memory.held_records[i].element +: 32] =
              fpadd(expected[line][32 * memory.held_records[i].element +: 32],
                    memory.held_records[i].value);
      end
    endfunction

    function void core_reset();
      packet_open = 0;
      window.delete();
      foreach (core[i])
        core[i] = registers[i];
      clear_counts();
      bank0_history.delete();
    endfunction

    function void register_reset();
      foreach (registers[i]) begin
        registers[i] = '0;
        core[i] = '0;
      end
    endfunction

    function void descriptor_loaded(input int number);
      core[number] = registers[number];
    endfunction

    function void apply_update(input logic [3:0] descriptor_number, input descriptor_t descriptor,
                               input pair_t update);
      logic [43:0]  line;
      logic [511:0] data;
      logic [47:0]  key;
      int           result;
      updates++;
      result = map_index(descriptor, update.index, line);
      if (result == MAP_DISABLED) begin
        drop_disabled++;
        return;
      end
      if (result == MAP_BOUNDS) begin
        drop_bounds++;
        return;
      end
      mapped++;
      if (!expected.exists(line))
        expected[line] = memory.read_line(line);
      data = expected[line];
      data[32 * update.index[3:0] +: 32] = fpadd(data[32 * update.index[3:0] +: 32], update.value);
      expected[line] = data;

      if (line[1:0] == 2'd0) begin
        key = {line, update.index[3:0]};
        for (int back = bank0_history.size() - 1, d = 1; back >= 0 && d <= 15; back--, d++) begin
          if (bank0_history[back] == key) begin
            distance_seen[d]++;
            break;
          end
        end
        bank0_history.push_back(key);
        if (bank0_history.size() > 16)
          void'(bank0_history.pop_front());
      end
    endfunction

    function void close_window();
      pair_queue_t combined;
      if (window.size() == 0)
        return;
      combined = combine_window(window);
      foreach (combined[i])
        apply_update(packet_number, packet_descriptor, combined[i]);
      window.delete();
    endfunction

    function void close_packet();
      close_window();
      packet_open = 0;
    endfunction

    // one beat accepted on the ingress port
    function void beat(input logic [255:0] data, input logic [31:0] keep, input bit last,
                       input bit header);
      if (header) begin
        if (packet_open)
          close_packet();
        packet_open = 1;
        packet_number = data[3:0];
        packet_descriptor = core[data[3:0]];
        packets++;
        if (last)
          close_packet();
        return;
      end
      if (!packet_open) begin
        drop_framing++;
        return;
      end
      for (int k = 0; k < 4; k++) begin
        if (keep[8 * k +: 8] == 8'hFF) begin
          pairs++;
          window.push_back('{index: data[64 * k +: 32], value: data[64 * k + 32 +: 32]});
          if (window.size() == WINDOW)
            close_window();
        end
      end
      if (last)
        close_packet();
    endfunction

    // Compare results are members, not locals. Verilator 5.046 drops a local's updates made in a
    // class method's loop when a class method is called after them in the same loop body.
    int unsigned  lines_in_range;
    int unsigned  lines_checked;
    int unsigned  element_mismatches;

    function int compare_line(input logic [43:0] line, input logic [511:0] actual);
      int mismatches = 0;
      for (int e = 0; e < 16; e++) begin
        if (actual[32 * e +: 32] !== expected[line][32 * e +: 32]) begin
          mismatches++;
          if (element_mismatches + mismatches <= 8)
            report_error($sformatf("memory line %h element %0d is %h, expected %h", line, e,
                                   actual[32 * e +: 32], expected[line][32 * e +: 32]));
        end
      end
      return mismatches;
    endfunction

    // compare the agent's memory with the expected values over a range of lines
    function int compare(input logic [43:0] low, input logic [43:0] high,
                         input int unsigned minimum_lines = 1);
      logic [43:0] keys[$];
      lines_in_range = 0;
      lines_checked = 0;
      element_mismatches = 0;
      foreach (expected[line]) begin
        if (line >= low && line <= high) begin
          keys.push_back(line);
          lines_in_range++;
        end
      end
      foreach (keys[k]) begin
        element_mismatches += compare_line(keys[k], memory.read_line(keys[k]));
        lines_checked++;
      end

      // a compare that saw fewer lines than it should is a failed check
      if (lines_checked != lines_in_range || lines_checked != keys.size())
        report_error($sformatf("memory compare checked %0d of %0d lines", lines_checked,
                               lines_in_range));
      if (low == 0 && high == 44'hFFF_FFFF_FFFF && lines_checked != expected.num())
        report_error($sformatf("memory compare checked %0d of %0d lines", lines_checked,
                               expected.num()));
      if (lines_checked < minimum_lines)
        report_error($sformatf("memory compare checked %0d lines, at least %0d expected",
                               lines_checked, minimum_lines));
      if (element_mismatches > 8)
        report_error($sformatf("%0d element mismatches in all", element_mismatches));
      $display("NOTE compared %0d of %0d lines, %0d element mismatches", lines_checked,
               expected.num(), element_mismatches);
      return element_mismatches;
    endfunction
  endclass

endpackage
