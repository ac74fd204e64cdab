// Unit check of the reference model against hand-worked cases
`timescale 1ns/1ps
module sae_model_check;
  import sae_model_pkg::*;

  int failures = 0;

  task automatic expect_add(input logic [31:0] a, input logic [31:0] b, input logic [31:0] sum,
                            input string name);
    logic [31:0] forward;
    logic [31:0] backward;
    forward = fpadd(a, b);
    backward = fpadd(b, a);
    if (forward !== sum || backward !== sum) begin
      failures++;
      $display("FAIL %s: %h + %h gives %h and %h, expected %h", name, a, b, forward, backward, sum);
    end
  endtask

  task automatic expect_value(input logic [63:0] actual, input logic [63:0] wanted, input string name);
    if (actual !== wanted) begin
      failures++;
      $display("FAIL %s: %h, expected %h", name, actual, wanted);
    end
  endtask

  initial begin
    descriptor_t descriptor;
    logic [43:0] line;
    int          result;
    pair_queue_t window;
    pair_queue_t updates;
    sae_memory   memory;
    logic [127:0] record;
    logic [511:0] data;

    // ordinary sums
    expect_add(32'h3F800000, 32'h3F800000, 32'h40000000, "1 + 1");
    expect_add(32'h3FC00000, 32'h40100000, 32'h40700000, "1.5 + 2.25");
    expect_add(32'h40400000, 32'hBF800000, 32'h40000000, "3 - 1");

    // ties and sticky bits
    expect_add(32'h3F800000, 32'h33800000, 32'h3F800000, "1 + 2^-24 ties to even, down");
    expect_add(32'h3F800001, 32'h33800000, 32'h3F800002, "(1 + 2^-23) + 2^-24 ties to even, up");
    expect_add(32'h3F800000, 32'h33800001, 32'h3F800001, "1 + just over half an ulp");
    expect_add(32'h3F800000, 32'h33000000, 32'h3F800000, "1 + quarter ulp");

    // cancellation
    expect_add(32'h3F800000, 32'hBF800000, 32'h00000000, "1 - 1 is +0");
    expect_add(32'h80000000, 32'h80000000, 32'h80000000, "-0 + -0");
    expect_add(32'h00000000, 32'h80000000, 32'h00000000, "+0 + -0");
    expect_add(32'h3F800000, 32'hBF7FFFFF, 32'h33800000, "1 - (1 - 2^-24)");

    // subnormal inputs and results flush to zero
    expect_add(32'h00000001, 32'h00000001, 32'h00000000, "subnormal + subnormal");
    expect_add(32'h80400000, 32'h80000001, 32'h80000000, "negative subnormals");
    expect_add(32'h00400000, 32'h3F800000, 32'h3F800000, "subnormal + 1");
    expect_add(32'h00800000, 32'h80C00000, 32'h80000000, "2^-126 - 1.5 * 2^-126");
    expect_add(32'h00800001, 32'h80800000, 32'h00000000, "difference of 2^-149");
    expect_add(32'h00800000, 32'h00800000, 32'h01000000, "2^-126 + 2^-126");

    // infinity and NaN
    expect_add(32'h7F800000, 32'hFF800000, 32'h7FC00000, "inf - inf");
    expect_add(32'h7F800000, 32'h7F800000, 32'h7F800000, "inf + inf");
    expect_add(32'hFF800000, 32'h3F800000, 32'hFF800000, "-inf + 1");
    expect_add(32'h7F800001, 32'h3F800000, 32'h7FC00000, "signalling NaN");
    expect_add(32'hFFC12345, 32'h7F800000, 32'h7FC00000, "NaN + inf");

    // overflow
    expect_add(32'h7F7FFFFF, 32'h7F7FFFFF, 32'h7F800000, "max + max");
    expect_add(32'h7F7FFFFF, 32'h73000000, 32'h7F800000, "max + half ulp ties up to inf");
    expect_add(32'h7F7FFFFF, 32'h72800000, 32'h7F7FFFFF, "max + quarter ulp");
    expect_add(32'hFF7FFFFF, 32'hFF7FFFFF, 32'hFF800000, "-max - max");

    // hash
    expect_value(hash28(28'h0000001), 28'h0002001, "hash of 1");
    expect_value(hash28(28'h0000200), 28'h0400201, "hash of 0x200");
    expect_value(hash28(28'hFFFFFFF), 28'h007E000, "hash of all ones");

    // dense mapping and bounds
    descriptor = '{base: 44'h123_4567_8900, size: 28'd100, enable: 1'b1, hashed: 1'b0};
    result = map_index(descriptor, 32'h0000_0635, line);
    expect_value(result, MAP_OK, "dense in bounds");
    expect_value(line, 44'h123_4567_8963, "dense line");
    result = map_index(descriptor, 32'h0000_0640, line);
    expect_value(result, MAP_BOUNDS, "dense j = size");
    descriptor = '{base: 44'hFFF_FFFF_FFFE, size: 28'd16, enable: 1'b1, hashed: 1'b0};
    result = map_index(descriptor, 32'h0000_0030, line);
    expect_value(line, 44'h000_0000_0001, "dense wraps at 44 bits");
    descriptor.enable = 0;
    result = map_index(descriptor, 32'h0000_0030, line);
    expect_value(result, MAP_DISABLED, "disabled");

    // hashed mapping: j = 0x201 hashes to 0x201 ^ 0x1 ^ 0x402000 = 0x402200
    descriptor = '{base: 44'h000_0001_0000, size: 28'd1024, enable: 1'b1, hashed: 1'b1};
    result = map_index(descriptor, 32'h0000_2017, line);
    expect_value(result, MAP_OK, "hashed");
    expect_value(line, 44'h000_0001_0200, "hashed line");
    result = map_index(descriptor, 32'hFFFF_FFF0, line);
    expect_value(line, 44'h000_0001_0000, "hashed, no bounds check");

    // window order: three equal indices at places 0, 2 and 5 of the window
    window.delete();
    window.push_back('{index: 32'd7, value: 32'h3F800000});
    window.push_back('{index: 32'd3, value: 32'h40000000});
    window.push_back('{index: 32'd7, value: 32'h4B800000});
    window.push_back('{index: 32'd9, value: 32'h3F800000});
    window.push_back('{index: 32'd3, value: 32'h40400000});
    window.push_back('{index: 32'd7, value: 32'hCB800000});
    updates = combine_window(window);
    expect_value(updates.size(), 3, "three updates");
    expect_value(updates[0].index, 3, "index 3 first");
    expect_value(updates[0].value, 32'h40A00000, "2 + 3");
    // the tree adds 2^24 - 2^24 first and then 1, where left to right would give 0
    expect_value(updates[1].index, 7, "index 7 second");
    expect_value(updates[1].value, 32'h3F800000, "1 + (2^24 - 2^24) in tree order");
    expect_value(updates[2].value, 32'h3F800000, "index 9");

    // four equal indices at places 0 to 3: level 1 gives a+b, b+c, c+d, level 2 (a+b)+(c+d)
    window.delete();
    window.push_back('{index: 32'd5, value: 32'h4B800000});
    window.push_back('{index: 32'd5, value: 32'h3F800000});
    window.push_back('{index: 32'd5, value: 32'h3F800000});
    window.push_back('{index: 32'd5, value: 32'h3F800000});
    updates = combine_window(window);
    expect_value(updates[0].value, 32'h4B800001, "(2^24 + 1) + (1 + 1) in tree order");

    // agent rules
    memory = new();
    error_count = 0;
    memory.lines[44'h10] = '0;
    data = memory.fill_begin(44'h10);
    record = {4'h1, 40'h0, 4'h2, 44'h10, 4'h3, 32'h3F800000};
    memory.take_record(record);
    expect_value(memory.records_held, 1, "record for a held line waits");
    data = '0;
    data[32 * 3 +: 32] = 32'h40000000;
    memory.take_eviction(44'h10, data, 1'b1);
    expect_value(memory.read_line(44'h10) >> 96, 32'h40400000, "held record after dirty eviction");
    data = memory.fill_begin(44'h10);
    memory.take_eviction(44'h10, '0, 1'b0);
    expect_value(memory.read_line(44'h10) >> 96, 32'h40400000, "clean eviction keeps memory");
    data = memory.fill_begin(44'h10);
    memory.take_record(record);
    memory.clear();
    expect_value(memory.read_line(44'h10) >> 96, 32'h40800000, "mem_clear applies held records");
    expect_value(memory.held_count(), 0, "mem_clear returns every line");
    expect_value(error_count, 0, "no rule broken");
    data = memory.fill_begin(44'h20);
    void'(memory.fill_begin(44'h20));
    expect_value(error_count, 1, "rule 1 caught");
    memory.take_eviction(44'h30, '0, 1'b0);
    expect_value(error_count, 2, "eviction of a line not held caught");

    if (failures == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL: %0d cases", failures);
    $finish;
  end
endmodule
