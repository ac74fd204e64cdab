// Late takes of the bench's synchronizer models: seed, window and forced takes
`timescale 1ns/1ps
package sae_tb_take_pkg;

  // A change that reaches a first stage at most this long before its sampling
  // edge, or on the edge itself, may be taken one edge late. The bench's clocks
  // are ideal and a change shows at its source edge, while on the part it
  // arrives after the source tree, clock-to-Q and the crossing net, against a
  // destination tree of about the same insertion. 250 ps covers that spread
  // and stays a fifth of a core_clk cycle.
  int unsigned window_ps = 250;

  bit          model_present = 0;
  bit          clocks_joined = 0;
  bit          random_takes = 0;
  int unsigned seed = 0;

  // A case forces the next take of some bits of one instance, named by the end
  // of its path (u_tport.u_status_sync): late, or on the edge that it met.
  // forced_takes counts the forced takes that landed in the window, and
  // forced_bits holds the bits that have landed since the case set them.
  string       forced_instance = "";
  logic [31:0] forced_late = '0;
  logic [31:0] forced_on_time = '0;
  logic [31:0] forced_bits = '0;
  int unsigned forced_takes = 0;

  function automatic void setup();
    if (model_present)
      return;
    model_present = 1;
    void'($value$plusargs("sync_late_window_ps=%d", window_ps));
    if ($value$plusargs("sync_late_seed=%d", seed)) begin
      random_takes = 1;
      $display("NOTE synchronizer model: random late takes from seed %0d, window %0d ps", seed, window_ps);
    end else begin
      $display("NOTE synchronizer model: takes as the RTL unless a case forces them, window %0d ps", window_ps);
    end
  endfunction

  function automatic void force_takes(input string name, input logic [31:0] late, input logic [31:0] on_time);
    forced_instance = name;
    forced_late = late;
    forced_on_time = on_time;
    forced_bits = '0;
  endfunction

  function automatic void release_takes();
    forced_instance = "";
    forced_late = '0;
    forced_on_time = '0;
  endfunction

  // per-instance state of one synchronizer's first stage
  class stage_takes;
    string       path;
    int          width;
    int unsigned state;
    logic [31:0] seen = 'x;
    realtime     changed[32];
    realtime     edge_time = -1.0;
    logic [31:0] decided = '0;

    function new(input string path, input int width);
      int unsigned hash = 32'h811C9DC5;
      this.path = path;
      this.width = width;
      for (int i = 0; i < 32; i++)
        changed[i] = 0;
      for (int i = 0; i < path.len(); i++)
        hash = (hash ^ path[i]) * 32'h01000193;
      state = mix(mix(seed) ^ hash);
      if (state == 0)
        state = 32'h1;
    endfunction

    // Seeds 1, 2 and 3 differ in their low bits only, which a plain xorshift
    // spreads to bit 16 only after several draws, so the start is mixed first.
    function int unsigned mix(input int unsigned value);
      value = value ^ (value >> 16);
      value = value * 32'h7FEB352D;
      value = value ^ (value >> 15);
      value = value * 32'h846CA68B;
      value = value ^ (value >> 16);
      return value;
    endfunction

    // xorshift, so that every simulator draws the same sequence
    function bit draw();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state[16];
    endfunction

    function bit is_forced();
      int n = forced_instance.len();
      if (n == 0 || path.len() < n)
        return 0;
      return path.substr(path.len() - n, path.len() - 1) == forced_instance;
    endfunction

    // every change of the input, with its time
    function void watch(input logic [31:0] value, input realtime now);
      for (int i = 0; i < width; i++)
        if (value[i] !== seen[i])
          changed[i] = now;
      seen = value;
    endfunction

    // Whether bit i takes its change late. A forced bit is released at its next
    // change, in the window or not, and acts only in the window.
    function bit late(input int i, input bit in_window, input bit rtl_late, input realtime now,
                      input logic value);
      bit result = rtl_late;
      bit forced = 0;
      if (clocks_joined)
        return rtl_late;
      if (is_forced() && (forced_late[i] || forced_on_time[i])) begin
        forced = in_window;
        if (in_window)
          result = forced_late[i];
        forced_late[i] = 0;
        forced_on_time[i] = 0;
      end else if (in_window && random_takes) begin
        result = draw();
      end
      if (forced) begin
        forced_takes++;
        forced_bits[i] = 1;
      end
      if (in_window && result && (!rtl_late || forced))
        $display("NOTE synchronizer %s bit %0d %s at the edge of %0.3f ns taken one edge late%s", path, i,
                 value ? "rise" : "fall", now, forced ? ", forced" : "");
      if (in_window && !result && rtl_late)
        $display("NOTE synchronizer %s bit %0d %s at the edge of %0.3f ns taken on the edge it met%s", path, i,
                 value ? "rise" : "fall", now, forced ? ", forced" : "");
      return result;
    endfunction

    // The value that the first stage takes at a sampling edge, from its input
    // and the value it holds. A change on the edge itself that the simulator
    // shows after the edge is left to after_edge.
    function logic [31:0] at_edge(input logic [31:0] value, input logic [31:0] held, input realtime now);
      logic [31:0] taken = value;
      watch(value, now);
      edge_time = now;
      decided = '0;
      for (int i = 0; i < width; i++) begin
        if (value[i] !== held[i] && !$isunknown({value[i], held[i]})) begin
          decided[i] = 1;
          if (late(i, (now - changed[i]) * 1000.0 <= window_ps, 0, now, value[i]))
            taken[i] = held[i];
        end
      end
      return taken;
    endfunction

    // Called a picosecond after the edge. A bit whose input changed in the
    // edge's own time step, after the stage had sampled it, is late by the RTL
    // and may be taken on that edge instead.
    function logic [31:0] after_edge(input logic [31:0] value, input logic [31:0] held);
      logic [31:0] taken = held;
      if (edge_time < 0)
        return held;
      watch(value, $realtime);
      for (int i = 0; i < width; i++) begin
        if (!decided[i] && changed[i] == edge_time && value[i] !== held[i] &&
            !$isunknown({value[i], held[i]})) begin
          if (!late(i, 1, 1, edge_time, value[i]))
            taken[i] = value[i];
        end
      end
      edge_time = -1.0;
      return taken;
    endfunction

    function void in_reset();
      edge_time = -1.0;
      decided = '0;
    endfunction
  endclass

endpackage
