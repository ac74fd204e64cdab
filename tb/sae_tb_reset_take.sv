// Test port reset synchronizer taking a change of tp_rst_n one edge late
`timescale 1ns/1ps
module sae_tb_reset_take (
  input  logic scan_clk,
  input  logic test_mode,
  input  logic late_fall,
  input  logic late_rise,
  input  logic request_n,
  output logic port_n
);

  // random late takes, from the seed of +tp_late_seed=N
  bit          random_takes = 0;
  int unsigned state = 32'h1;
  int unsigned late_takes = 0;

  initial begin
    int unsigned seed;
    if ($value$plusargs("tp_late_seed=%d", seed)) begin
      random_takes = 1;
      state = seed ^ 32'h2545F491;
      if (state == 0)
        state = 32'h1;
      $display("NOTE test port reset synchronizer: random late takes from seed %0d", seed);
    end
  end

  // xorshift, so that both simulators draw the same sequence
  function automatic bit draw();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[16];
  endfunction

  function automatic bit take_late(input logic value);
    if (test_mode !== 1'b0 || $isunknown(port_n) || $isunknown(value))
      return 0;
    if (value ? late_rise : late_fall)
      return 1;
    return random_takes && draw();
  endfunction

  // A late take holds the first stage of the block's synchronizer at its old
  // value for one more edge. We hold the change back at the port instead, until
  // the falling edge after the next rising one: in functional mode tp_rst_n
  // feeds nothing but that stage, so the block sees the same, and the bench
  // needs no path into the design, which the netlist runs could not follow.
  // With test_mode high the synchronizer is bypassed and a change passes at once.
  initial begin
    port_n = request_n;
    forever begin
      wait (port_n !== request_n);
      if (take_late(request_n)) begin
        late_takes++;
        $display("NOTE tp_rst_n %s at %0t taken one scan_clk edge late", request_n ? "rise" : "fall", $time);
        @(posedge scan_clk);
        @(negedge scan_clk);
      end
      port_n = request_n;
    end
  end

endmodule
