// Four-state start: no handshake output may stay unknown once its domain's reset has acted.
`timescale 1ns/1ps
module fourstate_tb;

  localparam real CORE_PERIOD_NS = 0.8888;
  localparam real REG_PERIOD_NS = 5.0;
  localparam int RESET_REG_CYCLES = 4;
  localparam logic [31:0] BLOCK_ID = 32'h4342_4503;

  // PORTS
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  wire          in_ready;
  logic [255:0] in_coeff = '0;
  logic [4:0]   in_blk = '0;
  logic         in_mb_last = 1'b0;
  logic [2:0]   in_cand = '0;
  logic [1:0]   in_kind = '0;
  logic [5:0]   in_qp = '0;
  logic [11:0]  in_hdr_bits = '0;
  logic [31:0]  in_dist = '0;
  logic [8:0]   in_mb_x = '0;
  logic         in_left_avail = 1'b0;
  logic         in_top_avail = 1'b0;
  logic         in_slice_first = 1'b0;
  logic [5:0]   in_slice_qp = '0;
  logic         in_slice_inter = 1'b0;
  wire          out_valid;
  logic         out_ready = 1'b0;
  wire  [63:0]  out_data;
  wire  [4:0]   out_blk;
  wire          out_last;
  wire          dec_valid;
  logic         dec_ready = 1'b0;
  wire  [2:0]   dec_cand;
  wire  [15:0]  dec_bits;
  wire  [33:0]  dec_cost;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [7:0]   test_scan_out;

  always #(CORE_PERIOD_NS / 2) clk = ~clk;
  always #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;

  cbe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_coeff       (in_coeff),
    .in_blk         (in_blk),
    .in_mb_last     (in_mb_last),
    .in_cand        (in_cand),
    .in_kind        (in_kind),
    .in_qp          (in_qp),
    .in_hdr_bits    (in_hdr_bits),
    .in_dist        (in_dist),
    .in_mb_x        (in_mb_x),
    .in_left_avail  (in_left_avail),
    .in_top_avail   (in_top_avail),
    .in_slice_first (in_slice_first),
    .in_slice_qp    (in_slice_qp),
    .in_slice_inter (in_slice_inter),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_blk        (out_blk),
    .out_last       (out_last),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_cand       (dec_cand),
    .dec_bits       (dec_bits),
    .dec_cost       (dec_cost),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .test_scan_en   (1'b0),
    .test_mode      (1'b0),
    .test_scan_in   (8'h00),
    .test_scan_out  (test_scan_out)
  );

  // CHECKS
  // Each domain is judged from its third rising edge on, since a reset takes two edges through its synchronizer.
  // A data output is judged whenever its valid or acknowledge is high.
  int core_edges = 0;
  int reg_edges = 0;
  int failures = 0;
  int unknown_cycles = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  always @(posedge clk) core_edges++;
  always @(posedge reg_clk) reg_edges++;

  always @(negedge clk) begin
    if (core_edges >= 3) begin
      if ($isunknown({in_ready, out_valid, dec_valid})) begin
        unknown_cycles++;
        fail($sformatf("in_ready %b, out_valid %b, dec_valid %b", in_ready, out_valid, dec_valid));
      end
      if (out_valid === 1'b1 && $isunknown({out_data, out_blk, out_last})) begin
        fail("winner stream word unknown while out_valid is high");
      end
      if (dec_valid === 1'b1 && $isunknown({dec_cand, dec_bits, dec_cost})) begin
        fail("decision unknown while dec_valid is high");
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges >= 3) begin
      if ($isunknown(reg_ack)) begin
        unknown_cycles++;
        fail($sformatf("reg_ack %b", reg_ack));
      end
      if (reg_ack === 1'b1 && !reg_we && $isunknown(reg_rdata)) begin
        fail("reg_rdata unknown while reg_ack is high on a read");
      end
    end
  end

  // REGISTER ACCESS
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int guard;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    guard = 0;
    do begin
      @(negedge reg_clk);
      guard++;
    end while (reg_ack !== 1'b1 && guard < 50);
    if (guard >= 50) begin
      fail($sformatf("no acknowledge for address %h", address));
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    guard = 0;
    while (reg_ack !== 1'b0 && guard < 50) begin
      @(negedge reg_clk);
      guard++;
    end
  endtask

  // ONE MACROBLOCK
  // A single coded candidate of zero blocks at the start of a picture, sent at full rate
  task automatic send_macroblock();
    int wait_cycles;
    for (int block = 1; block <= 26; block++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_blk = 5'(block);
      in_mb_last = block == 26;
      in_cand = 3'd0;
      in_kind = 2'd0;
      in_qp = 6'd26;
      in_hdr_bits = 12'd10;
      in_dist = 32'd100;
      in_slice_first = 1'b1;
      in_slice_qp = 6'd26;
      wait_cycles = 0;
      while (in_ready !== 1'b1 && wait_cycles < 100) begin
        @(negedge clk);
        wait_cycles++;
      end
      if (in_ready !== 1'b1) begin
        fail($sformatf("beat %0d not accepted, in_ready %b", block, in_ready));
        break;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  logic [31:0] value;
  int words;
  int guard;

  initial begin
    // RESET FROM AN UNKNOWN STATE
    repeat (RESET_REG_CYCLES) @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    if (in_ready !== 1'b1) begin
      fail($sformatf("in_ready %b after the core left reset", in_ready));
    end

    // REGISTER PORT
    reg_access(1'b0, 16'h0000, 32'h0, value);
    if (value !== BLOCK_ID) begin
      fail($sformatf("ID reads %h", value));
    end
    reg_access(1'b1, 16'h005A, 32'h0000_0005, value);
    reg_access(1'b0, 16'h005A, 32'h0, value);
    if (value !== 32'h0000_0005) begin
      fail($sformatf("LAMBDA[26] reads %h", value));
    end

    // DECISION AND WINNER STREAM
    send_macroblock();
    dec_ready = 1'b1;
    out_ready = 1'b1;
    words = 0;
    guard = 0;
    while ((words < 104 || dec_valid !== 1'b0) && guard < 400) begin
      @(negedge clk);
      if (out_valid === 1'b1) begin
        words++;
      end
      guard++;
    end
    if (words != 104) begin
      fail($sformatf("%0d winner stream words, expected 104", words));
    end
    repeat (20) @(negedge clk);

    if (failures == 0) begin
      $display("FOURSTATE PASS: no unknown handshake output after reset, %0d clk and %0d reg_clk edges", core_edges,
               reg_edges);
    end else begin
      $display("FOURSTATE FAIL: %0d failures, %0d cycles with an unknown handshake output", failures, unknown_cycles);
      $error("four-state run failed");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("FOURSTATE FAIL: watchdog");
    $error("four-state run did not finish");
    $finish;
  end

endmodule
