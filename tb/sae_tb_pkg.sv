// State shared between the testbench top and its memory agent
`timescale 1ns/1ps
package sae_tb_pkg;
  import sae_model_pkg::*;

  sae_memory    memory;
  sae_reference reference;

  // agent settings
  bit           agent_active = 0;
  int           upd_ready_percent = 100;
  int           evict_ready_percent = 100;
  int           fill_gap_cycles = 0;
  int           evict_hold_at = -1;
  bit           refill_after_clear = 1;
  logic [43:0]  fill_requests[$];
  int unsigned  fills_taken = 0;
  int unsigned  clears_seen = 0;
  int unsigned  fills_discarded = 0;
  int unsigned  evictions_discarded = 0;

  // the core reset port fell within the last few cycles, so outputs may drop
  bit           core_reset_window = 0;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  keep;
    bit           last;
    bit           header;
  } beat_t;

  beat_t rx_queue[$];

  // Stimulus helpers live in a class, because the simulator inlines module tasks at every call.
  class sae_stimulus;

    static function logic [31:0] random_value();
      logic [31:0] value;
      value[31] = $urandom_range(1);
      value[30:23] = 8'($urandom_range(140, 110));
      value[22:0] = 23'($urandom);
      return value;
    endfunction

    static function logic [31:0] integer_value(input int number);
      logic [31:0] value;
      int          magnitude;
      int          exponent;
      magnitude = number < 0 ? -number : number;
      if (magnitude == 0)
        return 32'h0;
      exponent = 0;
      while ((magnitude >> (exponent + 1)) != 0)
        exponent++;
      value[31] = number < 0;
      value[30:23] = 8'(127 + exponent);
      value[22:0] = 23'((magnitude << (23 - exponent)) & 32'h7FFFFF);
      return value;
    endfunction

    static function logic [511:0] random_line();
      logic [511:0] data;
      for (int e = 0; e < 16; e++)
        data[32 * e +: 32] = random_value();
      return data;
    endfunction

    static function logic [511:0] integer_line(input int first);
      logic [511:0] data;
      for (int e = 0; e < 16; e++)
        data[32 * e +: 32] = integer_value(first + e);
      return data;
    endfunction

    static function void push_header(input int descriptor, input bit last = 0);
      beat_t beat;
      beat.data = '0;
      beat.data[3:0] = descriptor;
      beat.keep = '1;
      beat.last = last;
      beat.header = 1;
      rx_queue.push_back(beat);
    endfunction

    static function void push_data(input pair_t pairs[4], input logic [3:0] valid, input bit last);
      beat_t beat;
      beat.data = '0;
      beat.keep = '0;
      for (int k = 0; k < 4; k++) begin
        beat.data[64 * k +: 32] = pairs[k].index;
        beat.data[64 * k + 32 +: 32] = pairs[k].value;
        beat.keep[8 * k +: 8] = valid[k] ? 8'hFF : 8'h00;
      end
      // a partly set keep byte group must be ignored as well
      if (valid != 4'hF && $urandom_range(1) == 1) begin
        for (int k = 0; k < 4; k++)
          if (!valid[k])
            beat.keep[8 * k +: 8] = 8'h7F;
      end
      beat.last = last;
      beat.header = 0;
      rx_queue.push_back(beat);
    endfunction

    // A packet of full beats, with indices from a line range of a dense descriptor.
    static function void push_packet(input int descriptor, input int beats, input int line_low,
                                        input int line_count, input bit integers);
      pair_t pairs[4];
      push_header(descriptor);
      for (int b = 0; b < beats; b++) begin
        for (int k = 0; k < 4; k++) begin
          pairs[k].index = {4'b0, 24'(line_low + $urandom_range(line_count - 1)), 4'($urandom)};
          pairs[k].value = integers ? integer_value($urandom_range(8) - 4 + 5) : random_value();
        end
        push_data(pairs, 4'hF, b == beats - 1);
      end
    endfunction

    static function void shadow_write(input logic [11:0] address, input logic [31:0] data,
                                         input logic [3:0] strobes);
      int          number;
      logic [31:0] word;
      number = (address - 12'h100) >> 4;
      case (address[3:2])
        2'd0: word = reference.registers[number].base[31:0];
        2'd1: word = {20'b0, reference.registers[number].base[43:32]};
        2'd2: word = {4'b0, reference.registers[number].size};
        default: word = '0;
      endcase
      for (int b = 0; b < 4; b++)
        if (strobes[b])
          word[8 * b +: 8] = data[8 * b +: 8];
      case (address[3:2])
        2'd0: reference.registers[number].base[31:0] = word;
        2'd1: reference.registers[number].base[43:32] = word[11:0];
        2'd2: reference.registers[number].size = word[27:0];
        default: begin
          reference.registers[number].enable = data[0];
          reference.registers[number].hashed = data[1];
        end
      endcase
    endfunction
  endclass
endpackage
