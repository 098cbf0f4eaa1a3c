// Unit testbench of the lane length engine against the vectors of lane_vectors.py.
module cbe_lane_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int MAX_BLOCKS = 16384;
  localparam time HALF_PERIOD = 444ps;
  localparam int LATENCY = 6;

  logic         clk;
  logic         rst_n;
  logic         test_enable;
  logic         load;
  logic [255:0] coeff;
  logic [1:0]   mnc;
  logic         result_valid;
  logic [4:0]   total_coeff;
  logic [19:0]  token_bits;
  logic [9:0]   rest_bits;

  cbe_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .load         (load),
    .coeff        (coeff),
    .mnc          (mnc),
    .result_valid (result_valid),
    .total_coeff  (total_coeff),
    .token_bits   (token_bits),
    .rest_bits    (rest_bits)
  );

  // VECTORS
  // Block record: [271:264] extra idle cycles before the load, [263:256] mnc (0xff ends),
  // [255:0] coefficients. Expected record: TotalCoeff, four token lengths, rest bits.
  logic [271:0] blocks [MAX_BLOCKS];
  logic [35:0]  expected [MAX_BLOCKS];
  int           block_count;

  string folder = "build/unit/lane";

  initial begin
    void'($value$plusargs("vectors=%s", folder));
    $readmemh({folder, "/lane_blocks.hex"}, blocks);
    $readmemh({folder, "/lane_expect.hex"}, expected);
    block_count = 0;
    while (block_count < MAX_BLOCKS && blocks[block_count][263:256] != 8'hff) begin
      block_count++;
    end
  end

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #HALF_PERIOD clk = ~clk;
    end
  end

  // SCOREBOARD
  // A load sampled at edge n is due at edge n + 6; every other edge must show zeros.
  int   edge_count;
  int   due_edge [$];
  int   due_index [$];
  int   load_index;
  int   checked;
  int   failed;
  int   idle_checked;
  logic checking;  // outputs are judged once reset has acted

  initial begin
    checking = 1'b0;
    edge_count = 0;
    checked = 0;
    failed = 0;
    idle_checked = 0;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!rst_n) begin
      due_edge.delete();
      due_index.delete();
    end else if (load) begin
      due_edge.push_back(edge_count + LATENCY);
      due_index.push_back(load_index);
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      if (due_edge.size() != 0 && due_edge[0] == edge_count - 1) begin
        check_result(due_index[0]);
        void'(due_edge.pop_front());
        void'(due_index.pop_front());
      end else if (result_valid !== 1'b0 || total_coeff !== 5'd0 || token_bits !== 20'd0 || rest_bits !== 10'd0) begin
        failed++;
        if (failed <= 20) begin
          $display("lane: output not idle after edge %0d: valid %b coeff %0d token %h rest %0d",
                   edge_count - 1, result_valid, total_coeff, token_bits, rest_bits);
        end
      end else begin
        idle_checked++;
      end
    end
  end

  task automatic check_result(input int index);
    logic [4:0]  want_coeff;
    logic [19:0] want_token;
    logic [9:0]  want_rest;
    want_coeff = expected[index][34:30];
    want_token = expected[index][29:10];
    want_rest = expected[index][9:0];
    checked++;
    if (result_valid !== 1'b1 || total_coeff !== want_coeff || token_bits !== want_token || rest_bits !== want_rest) begin
      failed++;
      if (failed <= 20) begin
        $display("lane: block %0d mnc %0d coeff %h", index, blocks[index][257:256], blocks[index][255:0]);
        $display("lane:   got valid %b coeff %0d token %h rest %0d, want coeff %0d token %h rest %0d",
                 result_valid, total_coeff, token_bits, rest_bits, want_coeff, want_token, want_rest);
      end
    end
  endtask

  // STIMULUS
  // Inputs change on the falling edge. Between loads the coefficient bus carries other
  // lanes' traffic, which the lane must ignore.
  task automatic idle_cycles(input int count);
    for (int k = 0; k < count; k++) begin
      @(negedge clk);
      load = 1'b0;
      coeff = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      mnc = 2'($urandom);
    end
  endtask

  task automatic send_block(input int index);
    @(negedge clk);
    load = 1'b1;
    load_index = index;
    coeff = blocks[index][255:0];
    mnc = blocks[index][257:256];
    idle_cycles(3);
  endtask

  int lost_before;

  initial begin
    rst_n = 1'b0;
    test_enable = 1'b0;
    load = 1'b0;
    coeff = '0;
    mnc = 2'd0;
    load_index = 0;
    idle_cycles(1);
    checking = 1'b1;
    idle_cycles(4);
    rst_n = 1'b1;
    idle_cycles(2);

    // Every block at one load every fourth cycle, with some idle stretches
    for (int index = 0; index < block_count; index++) begin
      idle_cycles(int'(blocks[index][271:264]));
      send_block(index);
    end
    idle_cycles(LATENCY + 2);

    // Reset with blocks in flight: neither block may report, and a load in the
    // first cycle after the reset is handled normally.
    send_block(0);
    @(negedge clk);
    load = 1'b1;
    load_index = 1;
    coeff = blocks[1][255:0];
    mnc = blocks[1][257:256];
    @(negedge clk);
    load = 1'b0;
    rst_n = 1'b0;
    lost_before = checked;
    idle_cycles(3);
    rst_n = 1'b1;
    load = 1'b1;
    load_index = 2;
    coeff = blocks[2][255:0];
    mnc = blocks[2][257:256];
    idle_cycles(LATENCY + 2);
    if (checked != lost_before + 1) begin
      failed++;
      $display("lane: %0d results after the reset, want 1", checked - lost_before);
    end

    // Test enable alone must not disturb an idle lane
    test_enable = 1'b1;
    idle_cycles(4);
    test_enable = 1'b0;
    send_block(3);
    idle_cycles(LATENCY + 2);

    $display("lane: %0d blocks checked, %0d idle cycles checked", checked, idle_checked);
    $display("%0d passed, %0d failed", checked - failed, failed);
    if (failed != 0 || checked != block_count + 2 || block_count == 0) begin
      $display("BENCH FAIL");
      $fatal(1, "lane bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2 * HALF_PERIOD * (8 * MAX_BLOCKS + 1000));
    $display("BENCH FAIL");
    $fatal(1, "lane bench watchdog");
  end

endmodule
