// Testbench of the whole block, played from the reference model's vectors with every unit's assertions in force.
`timescale 1ns / 1ps

module cbe_top_tb;

  parameter int LANES = 4;

  localparam int MAX_BEATS = 32768;
  localparam int MAX_DECISIONS = 1024;
  localparam int MAX_WORDS = 65536;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_LAMBDA = 16'h0040;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0100;

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.4444 clk = ~clk;

  initial begin
    #1.37;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // DEVICE
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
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
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [63:0]  out_data;
  logic [4:0]   out_blk;
  logic         out_last;
  logic         dec_valid;
  logic         dec_ready = 1'b1;
  logic [2:0]   dec_cand;
  logic [15:0]  dec_bits;
  logic [33:0]  dec_cost;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   test_scan_out;

  cbe #(.LANES(LANES)) dut (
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
    .test_mode      (1'b0),
    .test_scan_en   (1'b0),
    .test_scan_in   (8'h00),
    .test_scan_out  (test_scan_out)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle++;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("FAIL cycle %0d: %s", cycle, message);
  endfunction

  // VECTORS
  // Beats as the model packs them: coefficients in bits 383:128, the fields below, an all-ones low part at the end.
  // Decisions as cand, bits and cost records, and stream words as {out_blk, out_last, out_data}.
  logic [383:0] beats [MAX_BEATS];
  logic [63:0]  decisions [MAX_DECISIONS];
  logic [69:0]  words [MAX_WORDS];
  logic [15:0]  lambdas [52];
  logic [31:0]  status_file [1];
  int           beat_count = -1;
  int           decision_count = -1;
  int           word_count = -1;
  string        case_name = "";

  task automatic load(string folder);
    string base = {folder, "/", case_name};
    $readmemh({base, "_beats.hex"}, beats);
    $readmemh({base, "_decisions.hex"}, decisions);
    $readmemh({base, "_words.hex"}, words);
    $readmemh({base, "_lambda.hex"}, lambdas);
    $readmemh({base, "_status.hex"}, status_file);
    for (int i = 0; i < MAX_BEATS && beat_count < 0; i++) begin
      if (beats[i][47:0] === '1) beat_count = i;
    end
    for (int i = 0; i < MAX_DECISIONS && decision_count < 0; i++) begin
      if (decisions[i] === '1) decision_count = i;
    end
    for (int i = 0; i < MAX_WORDS && word_count < 0; i++) begin
      if (words[i] === '1) word_count = i;
    end
    if (beat_count <= 0 || decision_count <= 0 || word_count <= 0 || $isunknown(status_file[0])) begin
      fail($sformatf("vectors of %s unreadable: %0d beats, %0d decisions, %0d words", base, beat_count,
                     decision_count, word_count));
    end
  endtask

  // INPUT DRIVER
  // Pins change at the falling edge. in_ready comes from a register, so its value there is the one that the
  // next rising edge sees.
  int beats_sent = 0;

  task automatic put_beat(logic [383:0] word);
    in_coeff = word[383:128];
    in_blk = word[127:123];
    in_mb_last = word[122];
    in_cand = word[121:119];
    in_kind = word[118:117];
    in_qp = word[116:111];
    in_hdr_bits = word[110:99];
    in_dist = word[98:67];
    in_mb_x = word[66:58];
    in_left_avail = word[57];
    in_top_avail = word[56];
    in_slice_first = word[55];
    in_slice_qp = word[54:49];
    in_slice_inter = word[48];
  endtask

  task automatic send_beats();
    logic taken;
    @(negedge clk);
    while (beats_sent < beat_count) begin
      put_beat(beats[beats_sent]);
      in_valid = 1'b1;
      taken = in_ready === 1'b1;
      @(negedge clk);
      if (taken) beats_sent++;
    end
    in_valid = 1'b0;
  endtask

  // OUTPUT CHECKS
  // out_ready and dec_ready stay high, so every cycle that offers a word or a decision transfers it.
  int  decisions_seen = 0;
  int  words_seen = 0;
  bit  judging = 1'b0;

  function automatic void check_decision();
    logic [63:0] want;
    if (decisions_seen >= decision_count) begin
      fail($sformatf("decision %0d: cand %0d bits %0d cost %0d, none expected", decisions_seen, dec_cand, dec_bits,
                     dec_cost));
      decisions_seen++;
      return;
    end
    want = decisions[decisions_seen];
    if ((dec_cand !== want[63:61]) || (dec_bits !== want[60:45]) || (dec_cost !== want[44:11])) begin
      fail($sformatf("decision %0d: cand %0d bits %0d cost %0d, expected cand %0d bits %0d cost %0d", decisions_seen,
                     dec_cand, dec_bits, dec_cost, want[63:61], want[60:45], want[44:11]));
    end
    decisions_seen++;
  endfunction

  function automatic void check_word();
    logic [69:0] seen;
    seen = {out_blk, out_last, out_data};
    if (words_seen >= word_count) begin
      fail($sformatf("word %0d: blk %0d last %0d data %h, none expected", words_seen, out_blk, out_last, out_data));
    end else if (seen !== words[words_seen]) begin
      fail($sformatf("word %0d: blk %0d last %0d data %h, expected blk %0d last %0d data %h", words_seen, out_blk,
                     out_last, out_data, words[words_seen][69:65], words[words_seen][64], words[words_seen][63:0]));
    end
    words_seen++;
  endfunction

  always @(negedge clk) begin
    if (judging) begin
      if ($isunknown({in_ready, out_valid, dec_valid})) begin
        fail($sformatf("unknown handshake output: in_ready %b out_valid %b dec_valid %b", in_ready, out_valid,
                       dec_valid));
      end
      if (dec_valid === 1'b1) check_decision();
      if (out_valid === 1'b1) check_word();
    end
  end

  // WINDOW COVERAGE
  // Blocks of a disqualified candidate that reach the resolver while the outside counts still wait, and those
  // among them at a position that keeps no deferred entry. The runs given +window must meet the second kind.
  int bad_waits = 0;
  int bad_waits_unkept = 0;

  always @(posedge clk) begin
    if (dut.u_nc.defer === 1'b1 && dut.u_nc.block.bad === 1'b1) begin
      bad_waits++;
      if (dut.u_nc.defer_slot_q === 3'd7) bad_waits_unkept++;
    end
  end

  // REGISTER PORT
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int guard = 0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge reg_clk);
      guard++;
    end while ((reg_ack !== 1'b1) && (guard < 100));
    if (guard >= 100) fail($sformatf("register access to %h not acknowledged", address));
    read_data = reg_rdata;
    reg_req = 1'b0;
    guard = 0;
    do begin
      @(negedge reg_clk);
      guard++;
    end while ((reg_ack !== 1'b0) && (guard < 100));
    if (guard >= 100) fail($sformatf("reg_ack held after the access to %h", address));
  endtask

  task automatic expect_status(logic [31:0] want, string when);
    logic [31:0] value;
    reg_access(1'b0, ADDR_STATUS, 32'h0, value);
    $display("STATUS %s: %08h", when, value);
    if (value !== want) fail($sformatf("STATUS %s reads %08h, expected %08h", when, value, want));
  endtask

  // WATCHDOG
  int limit = 0;

  always @(posedge clk) begin
    if (limit > 0 && cycle > limit) begin
      fail($sformatf("watchdog: %0d of %0d beats sent, %0d of %0d decisions, %0d of %0d words", beats_sent,
                     beat_count, decisions_seen, decision_count, words_seen, word_count));
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  end

  // RUN
  initial begin
    string folder;
    logic [31:0] unused;
    bit lambda_set;

    folder = ".";
    lambda_set = 1'b0;
    void'($value$plusargs("vectors=%s", folder));
    void'($value$plusargs("case=%s", case_name));
    load(folder);
    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end

    // Both resets, then the registers at their reset values unless the case sets lambdas
    repeat (4) @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    limit = cycle + 2000 + 60 * beat_count;
    judging = 1'b1;
    expect_status(STATUS_RESET, "after reset");
    for (int q = 0; q < 52; q++) begin
      if (lambdas[q] != 16'd0) lambda_set = 1'b1;
    end
    if (lambda_set) begin
      for (int q = 0; q < 52; q++) begin
        reg_access(1'b1, ADDR_LAMBDA + 16'(q), {16'd0, lambdas[q]}, unused);
      end
    end

    // Beats back to back, then the decisions and streams, then STATUS
    send_beats();
    while ((decisions_seen < decision_count) || (words_seen < word_count)) @(posedge clk);
    repeat (40) @(posedge clk);
    expect_status(status_file[0], "at the end");

    if (decisions_seen != decision_count) begin
      fail($sformatf("%0d decisions, expected %0d", decisions_seen, decision_count));
    end
    if (words_seen != word_count) fail($sformatf("%0d words, expected %0d", words_seen, word_count));
    if ($test$plusargs("window") && bad_waits_unkept == 0) fail("no disqualified block waited for the outside counts");
    $display("%s: %0d beats, %0d decisions, %0d words checked, %0d disqualified blocks waited (%0d unkept)", case_name,
             beats_sent, decisions_seen, words_seen, bad_waits, bad_waits_unkept);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
