// Unit testbench of the residual store, fed by the input stage.
`timescale 1ns / 1ps

module cbe_store_tb;

  // CLOCK
  logic clk = 1'b0;

  always #0.4444 clk = ~clk;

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
  logic         in_slice_inter = 1'b1;
  logic         bist_busy = 1'b0;
  logic [4:0]   error_set;
  logic         mb_open;

  logic         beat_valid;
  logic [255:0] beat_coeff;
  logic [4:0]   beat_blk;
  logic [1:0]   beat_mnc;
  logic [3:0]   beat_lane;
  logic [7:0]   beat_pos;
  logic         beat_parity;
  logic         beat_store;
  logic [2:0]   beat_cand;
  logic [1:0]   beat_kind;
  logic         beat_cand_first;
  logic         beat_cand_last;
  logic         beat_mb_first;
  logic         beat_mb_last;
  logic         beat_bad;

  logic         win_valid = 1'b0;
  logic [2:0]   win_cand = '0;
  logic         win_parity = 1'b0;
  logic         decision_taken = 1'b0;
  logic         decision_parity = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [63:0]  out_data;
  logic [4:0]   out_blk;
  logic         out_last;
  logic [1:0]   half_busy;
  logic         busy;

  logic         bist_select = 1'b0;
  logic         bist_ce = 1'b0;
  logic         bist_we = 1'b0;
  logic [7:0]   bist_addr = '0;
  logic [63:0]  bist_wdata = '0;
  logic         bist_check = 1'b0;
  logic [63:0]  bist_expect = '0;
  logic         bist_clear = 1'b0;
  logic [7:0]   bist_fail;

  cbe_input #(.LANES(4)) u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .in_valid         (in_valid),
    .in_ready_q       (in_ready),
    .in_coeff         (in_coeff),
    .in_blk           (in_blk),
    .in_mb_last       (in_mb_last),
    .in_cand          (in_cand),
    .in_kind          (in_kind),
    .in_qp            (in_qp),
    .in_hdr_bits      (12'd0),
    .in_dist          (32'd0),
    .in_mb_x          (9'd0),
    .in_left_avail    (1'b0),
    .in_top_avail     (1'b0),
    .in_slice_first   (1'b0),
    .in_slice_qp      (6'd0),
    .in_slice_inter   (in_slice_inter),
    .half_busy        (half_busy),
    .in_enable        (1'b1),
    .bist_busy        (bist_busy),
    .error_set        (error_set),
    .mb_open          (mb_open),
    .beat_valid       (beat_valid),
    .beat_coeff       (beat_coeff),
    .beat_blk         (beat_blk),
    .beat_mnc         (beat_mnc),
    .beat_lane        (beat_lane),
    .beat_pos         (beat_pos),
    .beat_parity      (beat_parity),
    .beat_store       (beat_store),
    .beat_cand        (beat_cand),
    .beat_kind        (beat_kind),
    .beat_cand_first  (beat_cand_first),
    .beat_cand_last   (beat_cand_last),
    .beat_mb_first    (beat_mb_first),
    .beat_mb_last     (beat_mb_last),
    .beat_bad         (beat_bad),
    .beat_qp          (),
    .beat_hdr_bits    (),
    .beat_dist        (),
    .beat_mb_x        (),
    .beat_left_avail  (),
    .beat_top_avail   (),
    .beat_slice_first (),
    .beat_slice_qp    (),
    .beat_slice_inter ()
  );

  cbe_store dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .beat_valid      (beat_valid),
    .beat_coeff      (beat_coeff),
    .beat_pos        (beat_pos),
    .beat_parity     (beat_parity),
    .beat_store      (beat_store),
    .beat_cand       (beat_cand),
    .beat_kind       (beat_kind),
    .beat_cand_first (beat_cand_first),
    .beat_mb_first   (beat_mb_first),
    .win_valid       (win_valid),
    .win_cand        (win_cand),
    .win_parity      (win_parity),
    .decision_taken  (decision_taken),
    .decision_parity (decision_parity),
    .out_valid_q     (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_blk         (out_blk),
    .out_last        (out_last),
    .half_busy       (half_busy),
    .busy            (busy),
    .bist_select     (bist_select),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail)
  );

  int errors = 0;
  int cycle = 0;
  string test_name = "backtoback";

  function automatic void fail(string message);
    $error("cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic logic [255:0] random_coeff();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32 * i +: 32] = $urandom();
    end
    return value;
  endfunction

  // STIMULUS
  typedef struct {
    logic [255:0] coeff;
    logic [4:0]   blk;
    logic         mb_last;
    logic [2:0]   cand;
    logic [1:0]   kind;
  } pin_beat_t;

  pin_beat_t stimulus[$];
  pin_beat_t building[$];

  function automatic void add_candidate(int cand, int kind, int blocks[$]);
    pin_beat_t beat;
    for (int i = 0; i < blocks.size(); i++) begin
      beat.coeff = random_coeff();
      beat.blk = 5'(blocks[i]);
      beat.mb_last = 1'b0;
      beat.cand = (i == 0) ? 3'(cand) : 3'($urandom());
      beat.kind = (i == 0) ? 2'(kind) : 2'($urandom());
      building.push_back(beat);
    end
  endfunction

  function automatic void add_normal(int cand, int kind);
    int blocks[$];
    for (int b = (kind == 1) ? 0 : 1; b <= 26; b++) begin
      blocks.push_back(b);
    end
    add_candidate(cand, kind, blocks);
  endfunction

  function automatic void close_mb();
    building[building.size() - 1].mb_last = 1'b1;
    foreach (building[i]) stimulus.push_back(building[i]);
    building.delete();
  endfunction

  function automatic void add_mb(int n_i16, int n_other);
    int ids[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    ids.shuffle();
    for (int i = 0; i < n_i16 + n_other; i++) begin
      add_normal(ids[i], (i < n_i16) ? 1 : (($urandom_range(0, 3) == 0) ? 2 : 0));
    end
    close_mb();
  endfunction

  // MACROBLOCKS AS THE STORE SEES THEM
  // Candidates are recorded from the beat bus in arrival order. The stream
  // of an ID is that of its first candidate.
  typedef struct {
    int           cand;
    logic         intra16;
    logic [255:0] beats[$];
  } cand_rec_t;

  typedef struct {
    cand_rec_t cands[$];
    logic      parity;
    int        index;
  } mb_rec_t;

  mb_rec_t      filling;
  logic [255:0] beat_41;
  mb_rec_t closed[$];
  int      mb_count = 0;

  typedef struct {
    logic [63:0] data;
    logic [4:0]  blk;
    logic        last;
    int          mb;
  } word_t;

  word_t stream_words[$];
  int    stream_done[int];     // cycle of each macroblock's last word
  int    decision_done[int];   // cycle that each decision was taken

  function automatic void record_bus();
    cand_rec_t rec;
    if (!beat_valid) begin
      return;
    end
    if (beat_mb_first) begin
      filling.cands.delete();
      filling.parity = beat_parity;
      filling.index = mb_count;
      mb_count++;
    end
    if (beat_cand_first) begin
      rec.cand = beat_cand;
      rec.intra16 = beat_kind == 2'd1;
      rec.beats.delete();
      filling.cands.push_back(rec);
    end
    if (beat_store) begin
      filling.cands[filling.cands.size() - 1].beats.push_back(beat_coeff);
      if ((filling.index == 0) && (beat_pos == 8'd41)) beat_41 = beat_coeff;
    end
    if (beat_mb_last) begin
      closed.push_back(filling);
    end
  endfunction

  // Expected words of the winner of one macroblock.
  function automatic void expect_stream(mb_rec_t mb, int winner);
    word_t word;
    int found = -1;
    foreach (mb.cands[i]) begin
      if (found < 0 && mb.cands[i].cand == winner) found = i;
    end
    if (found < 0) begin
      fail("winner not among the candidates");
      return;
    end
    foreach (mb.cands[found].beats[k]) begin
      for (int g = 0; g < 4; g++) begin
        word.data = mb.cands[found].beats[k][64 * g +: 64];
        word.blk = 5'(k + (mb.cands[found].intra16 ? 0 : 1));
        word.last = (k == mb.cands[found].beats.size() - 1) && (g == 3);
        word.mb = mb.index;
        stream_words.push_back(word);
      end
    end
    if (mb.cands[found].beats.size() == 0) begin
      stream_done[mb.index] = cycle;
    end
  endfunction

  // DECISIONS
  // A decision is formed a fixed time after the macroblock's last beat and
  // offered until dec_ready takes it. At most two may be held.
  localparam int DECIDE_LATENCY = 12;

  typedef struct {
    int   due;
    int   mb;
    logic parity;
  } decision_t;

  decision_t forming[$];
  decision_t held[$];
  mb_rec_t   awaiting[$];
  int        winner_choice[int];
  int        dec_ready_percent = 100;
  logic      longest_winner = 1'b0;   // an Intra16x16 candidate wins where there is one
  int        out_ready_percent = 100;
  logic      dec_ready = 1'b1;
  logic      dec_hold = 1'b0;
  logic      out_hold = 1'b0;
  int        max_held = 0;

  function automatic void decide();
    decision_t d;
    mb_rec_t mb;
    int pick;
    win_valid <= 1'b0;
    decision_taken <= 1'b0;

    // decision accepted
    if (held.size() != 0 && dec_ready) begin
      d = held.pop_front();
      decision_taken <= 1'b1;
      decision_parity <= d.parity;
      decision_done[d.mb] = cycle;
    end

    // decision formed
    if (forming.size() != 0 && forming[0].due == cycle) begin
      d = forming.pop_front();
      mb = awaiting.pop_front();
      if (winner_choice.exists(mb.index)) begin
        pick = winner_choice[mb.index];
      end else begin
        pick = mb.cands[$urandom_range(0, mb.cands.size() - 1)].cand;
      end
      if (longest_winner) begin
        foreach (mb.cands[i]) if (mb.cands[i].intra16) pick = mb.cands[i].cand;
      end
      if (held.size() == 2) fail("a third decision while two are held");
      held.push_back(d);
      if (held.size() > max_held) max_held = held.size();
      if (stream_words.size() == 0) stream_start_cycle = cycle + 2;
      win_valid <= 1'b1;
      win_cand <= 3'(pick);
      win_parity <= d.parity;
      expect_stream(mb, pick);
    end

    if (beat_valid && beat_mb_last) begin
      d.due = cycle + DECIDE_LATENCY;
      d.mb = mb_count - 1;
      d.parity = beat_parity;
      forming.push_back(d);
      awaiting.push_back(closed.pop_back());
    end
  endfunction

  // With late decisions each one is taken only well after its stream ended.
  logic late_decisions = 1'b0;

  function automatic logic decision_due();
    if (held.size() == 0 || !stream_done.exists(held[0].mb)) begin
      return 1'b0;
    end
    return cycle > stream_done[held[0].mb] + 30;
  endfunction

  // STREAM CHECKS
  logic in_stream = 1'b0;
  int   words_out = 0;
  int   words_of[int];

  function automatic void check_stream();
    word_t want;
    if (in_stream && !out_valid) fail("out_valid fell inside a stream");
    if (out_valid && stream_words.size() == 0) fail("word offered with no stream expected");
    if (out_valid && out_ready && stream_words.size() != 0) begin
      want = stream_words.pop_front();
      words_out++;
      words_of[want.mb] = words_of.exists(want.mb) ? words_of[want.mb] + 1 : 1;
      if (out_data !== want.data) fail($sformatf("out_data %h, expected %h (macroblock %0d)", out_data, want.data, want.mb));
      if (out_blk !== want.blk) fail($sformatf("out_blk %0d, expected %0d", out_blk, want.blk));
      if (out_last !== want.last) fail($sformatf("out_last %b, expected %b", out_last, want.last));
      in_stream = !want.last;
      if (want.last) stream_done[want.mb] = cycle;
    end else if (out_valid) begin
      in_stream = 1'b1;
    end
  endfunction

  // PORT CHECKS
  // The next-but-one macroblock waits at its first beat until the stream
  // and the decision of the one two before have both been taken.
  logic port_open = 1'b0;
  int   port_mb = 0;
  int   ready_low_inside = 0;
  int   ready_low_cycles = 0;

  function automatic void check_port(logic accepted);
    if (rst_n && !in_ready && port_open && !bist_busy) ready_low_inside++;
    if (rst_n && !in_ready && (port_mb > 0)) ready_low_cycles++;
    if (!accepted) begin
      return;
    end
    if (!port_open) begin
      if (port_mb >= 2) begin
        if (!stream_done.exists(port_mb - 2) || !decision_done.exists(port_mb - 2)) begin
          fail($sformatf("macroblock %0d started before macroblock %0d was streamed and decided", port_mb, port_mb - 2));
        end
      end
      port_mb++;
    end
    port_open = !in_mb_last;
  endfunction

  // DRIVER
  int        gap_percent = 0;
  pin_beat_t presented;

  function automatic void drive();
    if (stimulus.size() != 0 && ($urandom_range(0, 99) >= gap_percent)) begin
      presented = stimulus.pop_front();
      in_valid <= 1'b1;
      in_coeff <= presented.coeff;
      in_blk <= presented.blk;
      in_mb_last <= presented.mb_last;
      in_cand <= presented.cand;
      in_kind <= presented.kind;
    end else begin
      in_valid <= 1'b0;
    end
  endfunction

  // CLOCK GATES
  // Each gated clock is sampled in the high phase of clk. The store is idle once no beat has come for five cycles,
  // every winner's stream has been taken and no decision is forming or held. In an idle cycle no gate of the
  // store may give an edge, the SRAM gates included unless BIST is accessing them. A gate must give an edge
  // whenever the bench knows that a register behind it loads.
  localparam int GATES = 34;
  localparam int GATE_BUFFER = 6;
  localparam int GATE_ENTRY = 10;
  localparam int GATE_SRAM = 26;

  string            gate_name [GATES];
  logic [GATES-1:0] gate_clock;
  bit   [GATES-1:0] gate_idle = '0;
  bit   [GATES-1:0] gate_load = '0;
  int               gate_idle_checks [GATES] = '{default: 0};
  int               gate_load_checks [GATES] = '{default: 0};
  int               gate_misses = 0;

  assign gate_clock[0] = dut.u_gate_table.gclk;
  assign gate_clock[1] = dut.u_gate_written.gclk;
  assign gate_clock[2] = dut.u_gate_read.gclk;
  assign gate_clock[3] = dut.u_gate_access.gclk;
  assign gate_clock[4] = dut.u_gate_word.gclk;
  assign gate_clock[5] = dut.u_gate_queue.gclk;

  for (genvar b = 0; b < 4; b++) begin : gen_bank_gate
    assign gate_clock[GATE_BUFFER + b] = dut.gen_write[b].u_gate_buffer.gclk;
    assign gate_clock[GATE_SRAM + 2 * b] = dut.gen_bank[b].u_sram_even.u_gate.gclk;
    assign gate_clock[GATE_SRAM + 2 * b + 1] = dut.gen_bank[b].u_sram_odd.u_gate.gclk;
  end

  for (genvar q = 0; q < 2; q++) begin : gen_half_gate
    for (genvar c = 0; c < 8; c++) begin : gen_cand_gate
      assign gate_clock[GATE_ENTRY + 8 * q + c] = dut.gen_half[q].gen_cand[c].u_gate_entry.gclk;
    end
  end

  initial begin
    gate_name[0] = "u_gate_table";
    gate_name[1] = "u_gate_written";
    gate_name[2] = "u_gate_read";
    gate_name[3] = "u_gate_access";
    gate_name[4] = "u_gate_word";
    gate_name[5] = "u_gate_queue";
    for (int b = 0; b < 4; b++) begin
      gate_name[GATE_BUFFER + b] = $sformatf("gen_write[%0d].u_gate_buffer", b);
      gate_name[GATE_SRAM + 2 * b] = $sformatf("gen_bank[%0d].u_sram_even.u_gate", b);
      gate_name[GATE_SRAM + 2 * b + 1] = $sformatf("gen_bank[%0d].u_sram_odd.u_gate", b);
    end
    for (int q = 0; q < 2; q++) begin
      for (int c = 0; c < 8; c++) begin
        gate_name[GATE_ENTRY + 8 * q + c] = $sformatf("gen_half[%0d].gen_cand[%0d].u_gate_entry", q, c);
      end
    end
  end

  // Beat bus one cycle back
  logic       previous_valid = 1'b0;
  logic       previous_first = 1'b0;
  logic       previous_new_id = 1'b0;
  logic       previous_parity = 1'b0;
  logic [2:0] previous_cand = '0;
  logic [7:0] ids_seen = '0;
  int         last_beat_cycle = -100;
  int         last_win_cycle = -100;
  int         stream_start_cycle = -100;

  function automatic void expect_gates();
    logic new_id;
    logic idle;
    gate_idle = '0;
    gate_load = '0;
    if (!rst_n) begin
      previous_valid = 1'b0;
      ids_seen = '0;
      return;
    end
    if (beat_valid) last_beat_cycle = cycle;
    if (win_valid) last_win_cycle = cycle;
    idle = (cycle - last_beat_cycle >= 5) && (cycle - last_win_cycle >= 2) && (stream_words.size() == 0)
        && (forming.size() == 0) && (held.size() == 0);
    for (int g = 0; g < GATE_SRAM; g++) begin
      gate_idle[g] = idle;
    end
    for (int g = GATE_SRAM; g < GATES; g++) begin
      gate_idle[g] = idle && !(bist_select && bist_ce);
    end

    // Loads
    gate_load[0] = beat_valid;
    gate_load[1] = previous_valid && previous_first;
    gate_load[2] = cycle == stream_start_cycle;
    gate_load[5] = out_valid && out_ready;
    for (int b = 0; b < 4; b++) begin
      gate_load[GATE_BUFFER + b] = beat_valid && beat_store && (beat_pos[1:0] == 2'(b));
    end
    if (previous_valid && previous_first && previous_new_id) begin
      gate_load[GATE_ENTRY + 8 * previous_parity + previous_cand] = 1'b1;
    end

    // Only the first candidate with an ID opens its entry
    if (beat_valid && beat_mb_first) ids_seen = '0;
    new_id = !ids_seen[beat_cand];
    if (beat_valid && beat_cand_first) ids_seen[beat_cand] = 1'b1;
    previous_valid = beat_valid;
    previous_first = beat_cand_first;
    previous_new_id = new_id;
    previous_parity = beat_parity;
    previous_cand = beat_cand;
  endfunction

  function automatic void gate_miss(string message);
    gate_misses++;
    if (gate_misses <= 10) begin
      fail(message);
    end else begin
      errors++;
    end
  endfunction

  always @(posedge clk) begin
    #0.2;
    for (int g = 0; g < GATES; g++) begin
      if (gate_idle[g]) begin
        gate_idle_checks[g]++;
        if (gate_clock[g] !== 1'b0) gate_miss($sformatf("%s gave a clock edge in an idle cycle", gate_name[g]));
      end
      if (gate_load[g]) begin
        gate_load_checks[g]++;
        if (gate_clock[g] !== 1'b1) gate_miss($sformatf("%s gave no clock edge for a load", gate_name[g]));
      end
    end
  end

  // The access and word gates and the SRAM gates have no load check of their own, and a run need not use every
  // candidate entry
  function automatic void check_gate_coverage();
    int idle_fewest = -1;
    int entry_loads = 0;
    int loads = 0;
    for (int g = 0; g < GATES; g++) begin
      if (gate_idle_checks[g] == 0) fail($sformatf("%s never checked in an idle cycle", gate_name[g]));
      if ((idle_fewest < 0) || (gate_idle_checks[g] < idle_fewest)) idle_fewest = gate_idle_checks[g];
      loads += gate_load_checks[g];
    end
    for (int g = 0; g < GATE_ENTRY + 16; g++) begin
      if (g >= GATE_ENTRY) begin
        entry_loads += gate_load_checks[g];
      end else if ((g != 3) && (g != 4) && (gate_load_checks[g] == 0)) begin
        fail($sformatf("%s never checked for a load", gate_name[g]));
      end
    end
    if (entry_loads == 0) fail("no candidate entry checked for a load");
    $display("clock gates: %0d gates, at least %0d idle cycles checked on each, %0d loads checked", GATES,
             idle_fewest, loads);
  endfunction

  // MAIN LOOP
  always @(posedge clk) begin
    logic accepted;
    cycle++;
    accepted = rst_n && in_valid && in_ready;
    expect_gates();
    if (rst_n) begin
      if ((error_set != 5'd0) && (test_name != "errors")) fail($sformatf("error_set %b on legal traffic", error_set));
      check_port(accepted);
      check_stream();
      record_bus();
      decide();
      if (accepted || !in_valid) drive();
      dec_ready <= !dec_hold && ($urandom_range(0, 99) < dec_ready_percent) && (!late_decisions || decision_due());
      out_ready <= !out_hold && ($urandom_range(0, 99) < out_ready_percent);
    end
  end

  // SCENARIOS
  task automatic run_until_drained(int limit);
    int start = cycle;
    while ((stimulus.size() != 0 || in_valid || stream_words.size() != 0 || forming.size() != 0
            || held.size() != 0 || busy) && (cycle - start < limit)) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (stimulus.size() != 0 || stream_words.size() != 0 || held.size() != 0) begin
      fail($sformatf("not drained: %0d beats, %0d words, %0d decisions", stimulus.size(), stream_words.size(), held.size()));
    end
    if (busy !== 1'b0 || half_busy !== 2'b00) fail("store still busy when drained");
  endtask

  // BIST access through the shared buses, one operation a cycle.
  task automatic bist_write(logic [7:0] address, logic [63:0] data);
    @(negedge clk);
    bist_ce = 1'b1;
    bist_we = 1'b1;
    bist_addr = address;
    bist_wdata = data;
    @(negedge clk);
    bist_ce = 1'b0;
    bist_we = 1'b0;
  endtask

  task automatic bist_read_check(logic [7:0] address, logic [63:0] data);
    @(negedge clk);
    bist_ce = 1'b1;
    bist_we = 1'b0;
    bist_addr = address;
    @(negedge clk);
    bist_ce = 1'b0;
    bist_check = 1'b1;
    bist_expect = data;
    @(negedge clk);
    bist_check = 1'b0;
    bist_expect = ~data;
  endtask

  task automatic bist_test();
    logic [63:0] pattern;
    add_mb(2, 4);
    add_mb(0, 6);
    run_until_drained(4000);

    @(negedge clk);
    bist_busy = 1'b1;
    bist_select = 1'b1;
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;

    // Solid word everywhere at one address, read back good then bad.
    pattern = {$urandom(), $urandom()};
    bist_write(8'd7, pattern);
    bist_read_check(8'd7, pattern);
    @(negedge clk);
    if (bist_fail !== 8'h00) fail($sformatf("bist_fail %b after a good read", bist_fail));
    for (int i = 0; i < 64; i++) begin
      bist_read_check(8'd7, pattern ^ (64'h1 << i));
      @(negedge clk);
      if (bist_fail !== 8'hff) fail($sformatf("bist_fail %b after a read with bit %0d wrong", bist_fail, i));
      bist_read_check(8'd7, pattern);
      @(negedge clk);
      if (bist_fail !== 8'hff) fail("bist_fail not sticky");
      bist_clear = 1'b1;
      @(negedge clk);
      bist_clear = 1'b0;
    end
    bist_read_check(8'd7, ~pattern);

    // Clear, then a check with no read stays clear.
    @(negedge clk);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    if (bist_fail !== 8'h00) fail("bist_fail not cleared");
    @(negedge clk);
    bist_check = 1'b1;
    bist_expect = ~pattern;
    @(negedge clk);
    bist_check = 1'b0;
    if (bist_fail !== 8'hff) fail($sformatf("bist_fail %b after a held bad word", bist_fail));
    @(negedge clk);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;

    // Position 41 of the first macroblock is word 0 of bank 1 at address 40
    // in the even half, and each other SRAM holds another beat there.
    bist_read_check(8'd40, beat_41[63:0]);
    @(negedge clk);
    if (bist_fail !== 8'b1111_1011) fail($sformatf("bist_fail %b, expected only bank 1 even to pass", bist_fail));

    // Reset clears the fail bits.
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    if (bist_fail !== 8'h00) fail("bist_fail survived reset");
    bist_select = 1'b0;
    bist_busy = 1'b0;
  endtask

  // WATCHDOG
  initial begin
    #400000;
    $error("watchdog");
    $finish;
  end

  initial begin
    int seed;
    int blocks[$];
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("test=%s", test_name));
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    case (test_name)
      // Macroblocks of 209, 210, 211 and 26 beats without a gap, twice.
      "backtoback": begin
        for (int r = 0; r < 2; r++) begin
          add_mb(1, 7);
          add_mb(2, 6);
          add_mb(3, 5);
          add_mb(0, 1);
        end
        run_until_drained(8000);
        if (mb_count != 8) fail($sformatf("%0d macroblocks", mb_count));
      end

      // Five candidates a macroblock with both readies high: the input
      // never waits, even with one Intra16x16 candidate winning 108 words.
      "rate": begin
        longest_winner = 1'b1;
        for (int m = 0; m < 16; m++) begin
          automatic int n_i16 = (m < 8) ? 1 : $urandom_range(0, 5);
          add_mb(n_i16, 5 - n_i16);
        end
        run_until_drained(8000);
        if (ready_low_cycles != 0) fail($sformatf("in_ready low for %0d cycles", ready_low_cycles));
      end

      // Stream and decision stalls, one long enough to hold two decisions.
      "stalls": begin
        gap_percent = 10;
        out_ready_percent = 70;
        dec_ready_percent = 60;
        for (int m = 0; m < 16; m++) add_mb($urandom_range(0, 3), $urandom_range(1, 5));
        fork
          begin
            repeat (600) @(posedge clk);
            dec_hold = 1'b1;
            repeat (1200) @(posedge clk);
            dec_hold = 1'b0;
            repeat (500) @(posedge clk);
            out_hold = 1'b1;
            repeat (900) @(posedge clk);
            out_hold = 1'b0;
          end
        join_none
        run_until_drained(60000);
        if (max_held != 2) fail($sformatf("at most %0d decisions held", max_held));

        // Each decision taken after its stream: a half waits for both.
        late_decisions = 1'b1;
        for (int m = 0; m < 6; m++) add_mb($urandom_range(0, 3), $urandom_range(1, 5));
        run_until_drained(20000);
      end

      // Winners that a protocol error cut short or left out of the store,
      // and a winner whose ID came twice.
      "errors": begin
        gap_percent = 5;
        out_ready_percent = 80;
        for (int c = 0; c < 7; c++) add_normal(c, 1);
        blocks = {};
        for (int b = 0; b <= 20; b++) blocks.push_back(b);
        for (int r = 0; r < 10; r++) blocks.push_back(20);
        for (int b = 21; b <= 26; b++) blocks.push_back(b);
        add_candidate(7, 1, blocks);
        close_mb();
        winner_choice[0] = 7;

        for (int c = 0; c < 6; c++) add_normal(c, 1);
        blocks = {};
        for (int b = 0; b <= 26; b++) blocks.push_back(b);
        for (int r = 0; r < 27; r++) blocks.insert(3, 2);
        add_candidate(6, 1, blocks);
        add_normal(7, 0);
        close_mb();
        winner_choice[1] = 7;

        add_normal(3, 0);
        add_normal(5, 1);
        add_normal(3, 1);
        close_mb();
        winner_choice[2] = 3;

        add_mb(1, 2);
        run_until_drained(8000);
        if (words_of[0] != 108) fail($sformatf("%0d words for the cut winner, expected 108", words_of[0]));
        if (words_of.exists(1)) fail("words for the winner that was never stored");
        if (words_of[2] != 104) fail($sformatf("%0d words for the repeated ID, expected 104", words_of[2]));
      end

      "bist": begin
        bist_test();
      end

      default: fail({"unknown test ", test_name});
    endcase

    repeat (20) @(posedge clk);
    check_gate_coverage();

    if (ready_low_inside != 0) fail($sformatf("in_ready low inside a macroblock for %0d cycles", ready_low_inside));
    if (errors == 0 && (words_out > 0 || test_name == "bist")) begin
      $display("%0d macroblocks, %0d words, at most %0d decisions held", mb_count, words_out, max_held);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
