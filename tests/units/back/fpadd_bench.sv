// sae_fpadd against the integer reference, for the event-driven simulator
module fpadd_bench;
  import "DPI-C" function int unsigned fpadd_model(input int unsigned a, input int unsigned b);

  reg         clk = 1'b0;
  reg  [31:0] in_a = 32'd0;
  reg  [31:0] in_b = 32'd0;
  wire [31:0] sum;
  int         errors = 0;
  int         checked = 0;

  always #1 clk = ~clk;

  sae_fpadd u_adder (.clk (clk), .in_a (in_a), .in_b (in_b), .sum (sum));

  bit [31:0] corners [30] = '{
    32'h00000000, 32'h80000000, 32'h00000001, 32'h807FFFFF, 32'h00800000, 32'h80800000,
    32'h00800001, 32'h00FFFFFF, 32'h3F800000, 32'hBF800000, 32'h3F800001, 32'h33800000,
    32'h33800001, 32'h34000000, 32'h7F7FFFFF, 32'hFF7FFFFF, 32'h7F000000, 32'h73800000,
    32'h7F800000, 32'hFF800000, 32'h7FC00000, 32'hFFC00000, 32'h7F800001, 32'hFFFFFFFF,
    32'h4B000000, 32'h4B7FFFFF, 32'h3EFFFFFF, 32'h01000000, 32'h00FFFFFE, 32'h0B800000};

  // operands two edges back
  bit [31:0] past_a [2];
  bit [31:0] past_b [2];
  bit [1:0]  past_valid = 2'b00;

  task automatic apply(input bit [31:0] a, input bit [31:0] b);
    @(negedge clk);
    in_a <= a;
    in_b <= b;
  endtask

  always @(posedge clk) begin
    if (past_valid[1]) begin
      checked++;
      if (sum !== fpadd_model(past_a[1], past_b[1])) begin
        if (errors < 20)
          $display("ERROR a=%h b=%h sum=%h expected=%h", past_a[1], past_b[1], sum,
                   fpadd_model(past_a[1], past_b[1]));
        errors++;
      end
    end
    past_a[1] <= past_a[0];
    past_b[1] <= past_b[0];
    past_a[0] <= in_a;
    past_b[0] <= in_b;
    past_valid <= {past_valid[0], 1'b1};
  end

  function automatic bit [31:0] near(input bit [31:0] other);
    int exponent;
    exponent = int'(other[30:23]) + $urandom_range(4) - 2;
    if (exponent < 0)
      exponent = 0;
    if (exponent > 255)
      exponent = 255;
    return {1'($urandom_range(1)), 8'(exponent), $urandom_range(1) ? other[22:0] : 23'($urandom) & (23'h7 << $urandom_range(20))};
  endfunction

  initial begin
    foreach (corners[i])
      foreach (corners[j])
        apply(corners[i], corners[j]);
    for (int n = 0; n < 200000; n++) begin
      bit [31:0] a;
      a = $urandom;
      case (n % 3)
        0: apply(a, $urandom);
        1: apply(a, near(a));
        default: apply({a[31], 8'($urandom_range(5)), a[22:0]}, near({a[31], 8'($urandom_range(5)), a[22:0]}));
      endcase
    end
    repeat (3) @(posedge clk);
    $display("fpadd: %0d sums checked, %0d errors", checked, errors);
    if (errors == 0 && checked > 200000)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
