// Memory agent on the update, fill and eviction channels
`timescale 1ns/1ps
module sae_mem_agent (
  input  wire          core_clk,
  input  wire          mem_upd_valid,
  output logic         mem_upd_ready,
  input  wire  [127:0] mem_upd_data,
  output logic         mem_fill_valid,
  input  wire          mem_fill_ready,
  output logic [43:0]  mem_fill_addr,
  output logic [255:0] mem_fill_data,
  output logic         mem_fill_last,
  input  wire          mem_evict_valid,
  output logic         mem_evict_ready,
  input  wire  [43:0]  mem_evict_addr,
  input  wire  [255:0] mem_evict_data,
  input  wire          mem_evict_last,
  input  wire          mem_evict_dirty,
  input  wire          mem_clear
);
  import sae_model_pkg::*;
  import sae_tb_pkg::*;

  real          period_ns = 1.25;
  real          sample_offset;

  // fill state: 0 idle, 1 first beat offered, 2 gap between beats, 3 second beat offered
  int           fill_state = 0;
  int           fill_wait = 0;
  logic [43:0]  fill_line;
  logic [511:0] fill_line_data;

  bit           evict_half = 0;
  logic [43:0]  evict_line;
  logic [255:0] evict_low;
  bit           evict_dirty;

  bit           clear_high = 0;
  bit           upd_pending = 0;
  logic [127:0] upd_last;
  bit           evict_pending = 0;
  logic [300:0] evict_last_beat;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    sample_offset = period_ns / 2.0 - 0.02;
    mem_upd_ready = 0;
    mem_fill_valid = 0;
    mem_fill_addr = '0;
    mem_fill_data = '0;
    mem_fill_last = 0;
    mem_evict_ready = 0;

    forever begin
      @(negedge core_clk);

      // rule 5: the clear is seen as soon as the block raises it
      if (agent_active && mem_clear === 1'b1) begin
        if (!clear_high) begin
          clear_high = 1;
          clears_seen++;
          memory.clear();
          if (fill_state != 0) begin
            fills_discarded++;
            if (refill_after_clear)
              fill_requests.push_front(fill_line);
          end
          if (evict_half)
            evictions_discarded++;
          evict_half = 0;
          fill_state = 0;
        end
      end else if (mem_clear === 1'b0) begin
        clear_high = 0;
      end

      mem_upd_ready = agent_active && ($urandom_range(99) < upd_ready_percent);
      mem_evict_ready = agent_active && ($urandom_range(99) < evict_ready_percent);

      // hold back the second beat of one chosen eviction
      if (evict_half && evict_hold_at >= 0 && memory.evictions_taken == evict_hold_at)
        mem_evict_ready = 0;

      // fills, one at a time, never of a line still held (rule 1)
      if (!agent_active || clear_high) begin
        mem_fill_valid = 0;
      end else if (fill_state == 0) begin
        mem_fill_valid = 0;
        if (fill_requests.size() > 0 && !memory.held.exists(fill_requests[0])) begin
          fill_line = fill_requests.pop_front();
          fill_line_data = memory.fill_begin(fill_line);
          mem_fill_valid = 1;
          mem_fill_addr = fill_line;
          mem_fill_data = fill_line_data[255:0];
          mem_fill_last = 0;
          fill_state = 1;
        end
      end else if (fill_state == 2) begin
        if (fill_wait > 0) begin
          fill_wait--;
          mem_fill_valid = 0;
        end else begin
          mem_fill_valid = 1;
          mem_fill_data = fill_line_data[511:256];
          mem_fill_last = 1;
          fill_state = 3;
        end
      end

      #(sample_offset);

      if (agent_active) begin
        // update records
        if (upd_pending && !core_reset_window && mem_clear !== 1'b1) begin
          if (mem_upd_valid !== 1'b1)
            report_error("mem_upd_valid fell before the record moved");
          else if (mem_upd_data !== upd_last)
            report_error("mem_upd_data changed before the record moved");
        end
        upd_pending = 0;
        if (mem_upd_valid === 1'b1 && mem_upd_ready) begin
          memory.take_record(mem_upd_data);
        end else if (mem_upd_valid === 1'b1) begin
          upd_pending = 1;
          upd_last = mem_upd_data;
        end

        // evictions
        if (mem_clear === 1'b1 && mem_evict_valid === 1'b1)
          report_error("mem_evict_valid high while mem_clear is high");
        if (mem_clear === 1'b1 && mem_fill_ready === 1'b1)
          report_error("mem_fill_ready high while mem_clear is high");
        if (evict_pending && !core_reset_window && mem_clear !== 1'b1) begin
          if (mem_evict_valid !== 1'b1)
            report_error("mem_evict_valid fell before the beat moved");
          else if ({mem_evict_addr, mem_evict_data, mem_evict_last} !== evict_last_beat)
            report_error("eviction beat changed before it moved");
        end
        evict_pending = 0;
        if (mem_evict_valid === 1'b1 && mem_evict_ready) begin
          if (!evict_half) begin
            if (mem_evict_last !== 1'b0)
              report_error("eviction starts with last high");
            evict_half = 1;
            evict_line = mem_evict_addr;
            evict_low = mem_evict_data;
            evict_dirty = mem_evict_dirty;
          end else begin
            if (mem_evict_last !== 1'b1)
              report_error("second eviction beat without last");
            if (mem_evict_addr !== evict_line || mem_evict_dirty !== evict_dirty)
              report_error("eviction address or dirty flag differs between beats");
            evict_half = 0;
            memory.take_eviction(evict_line, {mem_evict_data, evict_low}, evict_dirty);
          end
        end else if (mem_evict_valid === 1'b1) begin
          evict_pending = 1;
          evict_last_beat = {mem_evict_addr, mem_evict_data, mem_evict_last};
        end

        // fill beats
        if (mem_fill_valid && mem_fill_ready === 1'b1) begin
          if (fill_state == 1) begin
            fill_state = 2;
            fill_wait = fill_gap_cycles;
          end else if (fill_state == 3) begin
            fill_state = 0;
            fills_taken++;
          end
        end
      end
    end
  end

endmodule
