// Merge lane with a two-entry queue for each bank
module sae_lane (
  input  wire          clk,
  input  wire          rst_n,

  input  wire          push_valid,
  input  wire [83:0]   push_update,
  output wire [3:0]    bank_space,

  output wire [3:0]    head_valid,
  output wire [335:0]  head_update,
  input  wire [3:0]    pop,

  output wire          empty
);

  wire [1:0] push_bank = push_update[37:36];

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : queue
      reg [1:0]  count;
      reg [83:0] head;
      reg [83:0] tail;

      wire push = push_valid & (push_bank == bank);
      wire take = pop[bank];

      // occupancy
      always @(posedge clk) begin
        if (!rst_n)
          count <= 2'd0;
        else
          count <= count + {1'b0, push} - {1'b0, take};
      end

      // entries
      always @(posedge clk) begin
        if (take) begin
          head <= (count == 2'd1) ? push_update : tail;
          if (count == 2'd2)
            tail <= push_update;
        end else if (push) begin
          if (count == 2'd0)
            head <= push_update;
          else
            tail <= push_update;
        end
      end

      assign bank_space[bank] = (count != 2'd2);
      assign head_valid[bank] = (count != 2'd0);
      assign head_update[84 * bank +: 84] = head;
    end
  endgenerate

  assign empty = ~|head_valid;

endmodule
