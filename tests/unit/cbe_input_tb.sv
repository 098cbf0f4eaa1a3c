// Unit testbench of the input stage: beat bus, protocol checks, rotation and ready.
`timescale 1ns / 1ps

module cbe_input_tb;

  parameter int LANES = 4;

  // CLOCK
  logic clk = 1'b0;

  always #0.4444 clk = ~clk;

  // DEVICE
  logic              rst_n = 1'b0;
  logic              in_valid = 1'b0;
  logic              in_ready;
  logic [255:0]      in_coeff = '0;
  logic [4:0]        in_blk = '0;
  logic              in_mb_last = 1'b0;
  logic [2:0]        in_cand = '0;
  logic [1:0]        in_kind = '0;
  logic [5:0]        in_qp = '0;
  logic [11:0]       in_hdr_bits = '0;
  logic [31:0]       in_dist = '0;
  logic [8:0]        in_mb_x = '0;
  logic              in_left_avail = 1'b0;
  logic              in_top_avail = 1'b0;
  logic              in_slice_first = 1'b0;
  logic [5:0]        in_slice_qp = '0;
  logic              in_slice_inter = 1'b0;
  logic [1:0]        half_busy = 2'b00;
  logic              in_enable = 1'b1;
  logic              bist_busy = 1'b0;
  logic [4:0]        error_set;
  logic              mb_open;
  logic              beat_valid;
  logic [255:0]      beat_coeff;
  logic [4:0]        beat_blk;
  logic [1:0]        beat_mnc;
  logic [LANES-1:0]  beat_lane;
  logic [7:0]        beat_pos;
  logic              beat_parity;
  logic              beat_store;
  logic [2:0]        beat_cand;
  logic [1:0]        beat_kind;
  logic              beat_cand_first;
  logic              beat_cand_last;
  logic              beat_mb_first;
  logic              beat_mb_last;
  logic              beat_bad;
  logic [5:0]        beat_qp;
  logic [11:0]       beat_hdr_bits;
  logic [31:0]       beat_dist;
  logic [8:0]        beat_mb_x;
  logic              beat_left_avail;
  logic              beat_top_avail;
  logic              beat_slice_first;
  logic [5:0]        beat_slice_qp;
  logic              beat_slice_inter;

  cbe_input #(.LANES(LANES)) dut (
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
    .in_hdr_bits      (in_hdr_bits),
    .in_dist          (in_dist),
    .in_mb_x          (in_mb_x),
    .in_left_avail    (in_left_avail),
    .in_top_avail     (in_top_avail),
    .in_slice_first   (in_slice_first),
    .in_slice_qp      (in_slice_qp),
    .in_slice_inter   (in_slice_inter),
    .half_busy        (half_busy),
    .in_enable        (in_enable),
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
    .beat_qp          (beat_qp),
    .beat_hdr_bits    (beat_hdr_bits),
    .beat_dist        (beat_dist),
    .beat_mb_x        (beat_mb_x),
    .beat_left_avail  (beat_left_avail),
    .beat_top_avail   (beat_top_avail),
    .beat_slice_first (beat_slice_first),
    .beat_slice_qp    (beat_slice_qp),
    .beat_slice_inter (beat_slice_inter)
  );

  // BEATS
  typedef struct {
    logic [255:0] coeff;
    logic [4:0]   blk;
    logic         mb_last;
    logic [2:0]   cand;
    logic [1:0]   kind;
    logic [5:0]   qp;
    logic [11:0]  hdr_bits;
    logic [31:0]  distortion;
    logic [8:0]   mb_x;
    logic         left_avail;
    logic         top_avail;
    logic         slice_first;
    logic [5:0]   slice_qp;
    logic         slice_inter;
  } pin_beat_t;

  typedef struct {
    logic [255:0] coeff;
    logic [4:0]   blk;
    logic [1:0]   mnc;
    int           lane;
    logic [7:0]   pos;
    logic         parity;
    logic         store;
    logic [2:0]   cand;
    logic [1:0]   kind;
    logic         cand_first;
    logic         cand_last;
    logic         mb_first;
    logic         mb_last;
    logic         bad;
    logic [5:0]   qp;
    logic [11:0]  hdr_bits;
    logic [31:0]  distortion;
    logic [8:0]   mb_x;
    logic         left_avail;
    logic         top_avail;
    logic         slice_first;
    logic [5:0]   slice_qp;
    logic         slice_inter;
  } bus_beat_t;

  pin_beat_t stimulus[$];
  pin_beat_t building[$];
  bus_beat_t expected[$];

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

  // MACROBLOCK BUILDER
  // Fields are only meaningful on the beats that the interface samples them
  // on, so every other beat carries random values.
  logic [8:0] mb_x_next = '0;
  logic       slice_inter_now = 1'b1;

  // A QP from 0 to 63 is sent as given, and a negative one is drawn from 0 to 51.
  function automatic void add_candidate(int cand, int kind, int blocks[$], int qp = -1);
    pin_beat_t beat;
    for (int i = 0; i < blocks.size(); i++) begin
      beat.coeff = random_coeff();
      beat.blk = 5'(blocks[i]);
      beat.mb_last = 1'b0;
      beat.cand = (i == 0) ? 3'(cand) : 3'($urandom());
      beat.kind = (i == 0) ? 2'(kind) : 2'($urandom());
      beat.qp = (i != 0) ? 6'($urandom()) : (qp < 0) ? 6'($urandom_range(0, 51)) : 6'(qp);
      beat.hdr_bits = 12'($urandom());
      beat.distortion = $urandom();
      beat.mb_x = 9'($urandom());
      beat.left_avail = 1'($urandom());
      beat.top_avail = 1'($urandom());
      beat.slice_first = 1'($urandom());
      beat.slice_qp = 6'($urandom());
      beat.slice_inter = 1'($urandom());
      building.push_back(beat);
    end
  endfunction

  function automatic void add_normal(int cand, int kind, int qp = -1);
    int blocks[$];
    for (int b = (kind == 1) ? 0 : 1; b <= 26; b++) begin
      blocks.push_back(b);
    end
    add_candidate(cand, kind, blocks, qp);
  endfunction

  // Closes the macroblock at beat `last` of those built (all when negative).
  function automatic void close_mb(int last = -1);
    int stop = (last < 0) ? building.size() - 1 : last;
    building[0].mb_x = mb_x_next;
    building[0].left_avail = mb_x_next != 0;
    building[0].top_avail = 1'($urandom());
    building[0].slice_first = mb_x_next == 0;
    building[0].slice_qp = 6'($urandom_range(0, 51));
    building[0].slice_inter = slice_inter_now;
    for (int i = 0; i <= stop; i++) begin
      building[i].mb_last = (i == stop);
      stimulus.push_back(building[i]);
    end
    building.delete();
    mb_x_next = (mb_x_next == 9'd479) ? 9'd0 : mb_x_next + 9'd1;
  endfunction

  // A macroblock of n_i16 Intra16x16 and n_other coded or skip candidates.
  function automatic void add_mb(int n_i16, int n_other);
    int ids[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    ids.shuffle();
    for (int i = 0; i < n_i16 + n_other; i++) begin
      if (i < n_i16) begin
        add_normal(ids[i], 1);
      end else begin
        add_normal(ids[i], (slice_inter_now && ($urandom_range(0, 3) == 0)) ? 2 : 0);
      end
    end
    close_mb();
  endfunction

  // REFERENCE
  // Written from the protocol rules of the interface note, beat by beat.
  logic       ref_open;
  logic       ref_cand_open;
  logic [4:0] ref_last_blk;
  logic [7:0] ref_seen;
  logic       ref_bad;
  int         ref_index;
  int         ref_rotation;
  int         ref_lane;
  logic       ref_parity;
  logic [7:0] ref_pos;
  bus_beat_t  ref_held;
  logic [4:0] ref_error_next;
  int         ref_first_pending [2];

  function automatic void reference_reset();
    ref_open = 1'b0;
    ref_cand_open = 1'b0;
    ref_last_blk = '0;
    ref_seen = '0;
    ref_bad = 1'b0;
    ref_index = 0;
    ref_rotation = 0;
    ref_lane = 0;
    ref_parity = 1'b1;
    ref_pos = '0;
    ref_error_next = '0;
    ref_first_pending[0] = 0;
    ref_first_pending[1] = 0;
  endfunction

  function automatic void reference_accept(pin_beat_t pin);
    bus_beat_t beat;
    logic [4:0] error_bits;
    logic [4:0] want_blk;
    logic kind_bad;

    error_bits = '0;
    beat.coeff = pin.coeff;
    beat.blk = pin.blk;
    beat.mb_first = !ref_open;
    beat.cand_first = !ref_open || !ref_cand_open;
    beat.mb_last = pin.mb_last;
    beat.cand_last = pin.mb_last || (pin.blk == 5'd26);

    if (beat.mb_first) begin
      ref_parity = !ref_parity;
      ref_index = 0;
      ref_seen = '0;
      ref_pos = 8'(ref_rotation);
      ref_held.mb_x = pin.mb_x;
      ref_held.left_avail = pin.left_avail;
      ref_held.top_avail = pin.top_avail;
      ref_held.slice_first = pin.slice_first;
      ref_held.slice_qp = pin.slice_qp;
      ref_held.slice_inter = pin.slice_inter;
      ref_first_pending[ref_parity]++;
    end else begin
      ref_index++;
      ref_pos = ref_pos + 8'd1;
    end

    if (beat.cand_first) begin
      kind_bad = (pin.kind == 2'd3) || ((pin.kind == 2'd2) && !ref_held.slice_inter) || (pin.qp > 6'd51);
      error_bits[3] = kind_bad;
      error_bits[1] = ref_seen[pin.cand];
      ref_seen[pin.cand] = 1'b1;
      ref_held.cand = pin.cand;
      ref_held.kind = kind_bad ? 2'd0 : pin.kind;
      ref_held.qp = pin.qp;
      ref_bad = 1'b0;
      want_blk = (ref_held.kind == 2'd1) ? 5'd0 : 5'd1;
    end else begin
      want_blk = ref_last_blk + 5'd1;
    end

    error_bits[0] = pin.blk != want_blk;
    error_bits[2] = pin.mb_last && (pin.blk != 5'd26);
    error_bits[4] = ref_index >= 216;
    ref_bad = ref_bad || (error_bits != 0);

    beat.pos = ref_pos;
    beat.parity = ref_parity;
    beat.store = ref_index < 216;
    beat.lane = ref_lane;
    beat.cand = ref_held.cand;
    beat.kind = ref_held.kind;
    beat.qp = ref_held.qp;
    beat.bad = ref_bad;
    beat.hdr_bits = pin.hdr_bits;
    beat.distortion = pin.distortion;
    beat.mb_x = ref_held.mb_x;
    beat.left_avail = ref_held.left_avail;
    beat.top_avail = ref_held.top_avail;
    beat.slice_first = ref_held.slice_first;
    beat.slice_qp = ref_held.slice_qp;
    beat.slice_inter = ref_held.slice_inter;

    case (pin.blk) inside
      5'd0: beat.mnc = 2'd0;
      [5'd1 : 5'd16]: beat.mnc = (ref_held.kind == 2'd1) ? 2'd1 : 2'd0;
      [5'd17 : 5'd18]: beat.mnc = 2'd2;
      [5'd19 : 5'd26]: beat.mnc = 2'd1;
      default: beat.mnc = 2'd0;
    endcase

    ref_rotation = (ref_rotation + 1) % 4;
    ref_lane = (ref_lane + 1) % LANES;
    ref_last_blk = pin.blk;
    ref_cand_open = !beat.cand_last;
    ref_open = !pin.mb_last;
    ref_error_next = error_bits;
    expected.push_back(beat);
  endfunction

  // STORE HALVES
  // Each half is released a while after its macroblock's last beat, which
  // stands for the winner stream and the decision.
  int release_at [2] = '{-1, -1};
  int release_min = 20;
  int release_max = 20;

  // CHECKS ON THE BEAT BUS
  int   last_load [LANES];
  int   bank_next = 0;
  int   error_count [5] = '{0, 0, 0, 0, 0};
  int   bad_candidates = 0;
  int   beats_out = 0;
  int   ready_low_cycles = 0;
  logic allow_low = 1'b1;
  int   reset_age = 0;

  function automatic void check_bus();
    bus_beat_t want;
    if (!beat_valid) begin
      return;
    end
    beats_out++;
    if (expected.size() == 0) begin
      fail("beat on the bus that was never accepted");
      return;
    end
    want = expected.pop_front();

    if (beat_coeff !== want.coeff) fail("beat_coeff");
    if (beat_blk !== want.blk) fail($sformatf("beat_blk %0d, expected %0d", beat_blk, want.blk));
    if (beat_mnc !== want.mnc) fail($sformatf("beat_mnc %0d, expected %0d (blk %0d)", beat_mnc, want.mnc, want.blk));
    if (beat_lane !== LANES'(1 << want.lane)) fail($sformatf("beat_lane %b, expected lane %0d", beat_lane, want.lane));
    if (beat_pos !== want.pos) fail($sformatf("beat_pos %0d, expected %0d", beat_pos, want.pos));
    if (beat_parity !== want.parity) fail("beat_parity");
    if (beat_store !== want.store) fail("beat_store");
    if (beat_cand !== want.cand) fail($sformatf("beat_cand %0d, expected %0d", beat_cand, want.cand));
    if (beat_kind !== want.kind) fail($sformatf("beat_kind %0d, expected %0d", beat_kind, want.kind));
    if (beat_cand_first !== want.cand_first) fail("beat_cand_first");
    if (beat_cand_last !== want.cand_last) fail("beat_cand_last");
    if (beat_mb_first !== want.mb_first) fail("beat_mb_first");
    if (beat_mb_last !== want.mb_last) fail("beat_mb_last");
    if (beat_bad !== want.bad) fail($sformatf("beat_bad %b, expected %b (blk %0d)", beat_bad, want.bad, want.blk));
    if (beat_qp !== want.qp) fail("beat_qp");
    if (beat_mb_x !== want.mb_x) fail("beat_mb_x");
    if (beat_left_avail !== want.left_avail) fail("beat_left_avail");
    if (beat_top_avail !== want.top_avail) fail("beat_top_avail");
    if (beat_slice_first !== want.slice_first) fail("beat_slice_first");
    if (beat_slice_qp !== want.slice_qp) fail("beat_slice_qp");
    if (beat_slice_inter !== want.slice_inter) fail("beat_slice_inter");
    if (want.cand_last && (beat_hdr_bits !== want.hdr_bits)) fail("beat_hdr_bits on the last beat");
    if (want.cand_last && (beat_dist !== want.distortion)) fail("beat_dist on the last beat");
    if (want.cand_last && want.bad) bad_candidates++;

    // Bank rotation runs on across macroblocks, one bank a beat.
    if (beat_pos[1:0] !== 2'(bank_next)) fail($sformatf("bank %0d, expected %0d", beat_pos[1:0], bank_next));
    bank_next = (bank_next + 1) % 4;

    // A lane takes four cycles a block.
    for (int l = 0; l < LANES; l++) begin
      if (beat_lane[l]) begin
        if (cycle - last_load[l] < 4) fail($sformatf("lane %0d loaded again after %0d cycles", l, cycle - last_load[l]));
        last_load[l] = cycle;
      end
    end

    if (beat_mb_first) begin
      if (half_busy[beat_parity]) fail($sformatf("macroblock opened in busy half %0d", beat_parity));
      ref_first_pending[beat_parity]--;
    end
  endfunction

  function automatic void check_errors();
    if (error_set !== ref_error_next) begin
      fail($sformatf("error_set %b, expected %b", error_set, ref_error_next));
    end
    for (int i = 0; i < 5; i++) begin
      error_count[i] += int'(error_set[i]);
    end
    ref_error_next = '0;
  endfunction

  // Ready may only be low for the reasons that the interface lists. With
  // three lanes the skid entry also takes ready down now and then.
  logic      enabled_before = 1'b1;
  pin_beat_t stimulus_head;

  function automatic void check_ready(logic accepted);
    logic next_first;
    logic next_parity;
    if (rst_n && (reset_age > 2) && !in_ready) begin
      ready_low_cycles++;
      if ((LANES == 4) && !allow_low) fail("in_ready low inside a macroblock");
    end
    if (rst_n && (reset_age > 2) && in_ready && !enabled_before) fail("in_ready high while disabled or in BIST");
    next_first = accepted ? stimulus_head.mb_last : !ref_open;
    next_parity = (accepted && !ref_open) ? ref_parity : !ref_parity;
    enabled_before = in_enable && !bist_busy;
    allow_low = !in_enable || bist_busy
             || (next_first && (half_busy[next_parity] || (ref_first_pending[next_parity] > 0)));
  endfunction

  // SKID BUFFER CHECKS
  // These read the ports and the input and skid registers alone, whose names
  // stay when the registers move behind clock gates.
  logic port_held;
  int   skid_loads = 0;
  int   skid_held = 0;
  int   skid_drains = 0;

  assign port_held = dut.port_valid_q && !beat_valid;

  // A beat that meets a held input register while ready is high waits in
  // the skid entry, and ready falls.
  skid_load: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_ready && port_held |=> (dut.skid_valid_q == $past(in_valid))
      && (!$past(in_valid) || (!in_ready
        && (dut.skid_q.coeff == $past(in_coeff)) && (dut.skid_q.blk == $past(in_blk))
        && (dut.skid_q.hdr_bits == $past(in_hdr_bits)) && (dut.skid_q.distortion == $past(in_dist)))))
    else fail("skid entry did not take the beat at the pins");

  skid_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    dut.skid_valid_q && port_held |=> dut.skid_valid_q && $stable(dut.skid_q) && !in_ready)
    else fail("skid entry lost or changed its beat while the input register was held");

  skid_drain: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    dut.skid_valid_q && !port_held |=> dut.port_valid_q && !dut.skid_valid_q && (dut.port_q == $past(dut.skid_q)))
    else fail("input register did not take the beat from the skid entry");

  skid_not_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) dut.skid_valid_q |-> !in_ready)
    else fail("in_ready high with the skid entry full");

  function automatic void count_skid();
    if (in_ready && port_held && in_valid) skid_loads++;
    if (dut.skid_valid_q && port_held) skid_held++;
    if (dut.skid_valid_q && !port_held) skid_drains++;
  endfunction

  // DRIVER
  int   gap_percent = 0;
  logic toggling = 1'b1;
  int beats_in = 0;

  function automatic void drive();
    if (stimulus.size() != 0 && ($urandom_range(0, 99) >= gap_percent)) begin
      stimulus_head = stimulus.pop_front();
      in_valid <= 1'b1;
      in_coeff <= stimulus_head.coeff;
      in_blk <= stimulus_head.blk;
      in_mb_last <= stimulus_head.mb_last;
      in_cand <= stimulus_head.cand;
      in_kind <= stimulus_head.kind;
      in_qp <= stimulus_head.qp;
      in_hdr_bits <= stimulus_head.hdr_bits;
      in_dist <= stimulus_head.distortion;
      in_mb_x <= stimulus_head.mb_x;
      in_left_avail <= stimulus_head.left_avail;
      in_top_avail <= stimulus_head.top_avail;
      in_slice_first <= stimulus_head.slice_first;
      in_slice_qp <= stimulus_head.slice_qp;
      in_slice_inter <= stimulus_head.slice_inter;
    end else begin
      in_valid <= 1'b0;
      in_coeff <= random_coeff();
      in_blk <= 5'($urandom());
      in_mb_last <= 1'($urandom());
    end
  endfunction

  // CLOCK GATES
  // Each gated clock is sampled in the high phase of clk. In an idle cycle, with no beat offered and none held in
  // the input register or the skid entry, no gate may give an edge. The input register's gate is the exception
  // while in_ready is high, because that register loads the pins whenever ready is high.
  localparam int GATES = 3;

  string            gate_name [GATES] = '{"u_gate_tracking", "u_gate_port", "u_gate_skid"};
  logic [GATES-1:0] gate_clock;
  bit   [GATES-1:0] gate_idle = '0;
  bit   [GATES-1:0] gate_load = '0;
  int               gate_idle_checks [GATES] = '{default: 0};
  int               gate_load_checks [GATES] = '{default: 0};
  int               gate_misses = 0;

  assign gate_clock[0] = dut.u_gate_tracking.gclk;
  assign gate_clock[1] = dut.u_gate_port.gclk;
  assign gate_clock[2] = dut.u_gate_skid.gclk;

  // An accepted beat goes to the input register when that is empty or handing its beat on, else to the skid entry
  function automatic void expect_gates(logic accepted);
    logic held;
    logic idle;
    gate_idle = '0;
    gate_load = '0;
    if (!rst_n) begin
      return;
    end
    held = expected.size() != 0;
    idle = !in_valid && !held;
    gate_idle[0] = idle;
    gate_idle[1] = idle && !in_ready;
    gate_idle[2] = idle;
    gate_load[0] = accepted;
    gate_load[1] = accepted && (!held || beat_valid);
    gate_load[2] = accepted && held && !beat_valid;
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

  // The skid entry loads only when BIST or the lane spacing holds a beat, so its load count may be zero
  function automatic void check_gate_coverage();
    for (int g = 0; g < GATES; g++) begin
      if (gate_idle_checks[g] == 0) fail($sformatf("%s never checked in an idle cycle", gate_name[g]));
      if ((g != 2) && (gate_load_checks[g] == 0)) fail($sformatf("%s never checked for a load", gate_name[g]));
    end
    $display("clock gates: idle cycles checked %0d %0d %0d, loads checked %0d %0d %0d (tracking, port, skid)",
             gate_idle_checks[0], gate_idle_checks[1], gate_idle_checks[2],
             gate_load_checks[0], gate_load_checks[1], gate_load_checks[2]);
  endfunction

  // MAIN LOOP
  logic rst_before = 1'b0;
  int   first_out = -1;
  int   last_out = -1;

  always @(posedge clk) begin
    logic accepted;
    cycle++;
    reset_age = rst_n ? reset_age + 1 : 0;
    accepted = rst_n && in_valid && in_ready;

    check_ready(accepted);
    expect_gates(accepted);
    if (rst_n) begin
      if (beat_valid) begin
        if (first_out < 0) first_out = cycle;
        last_out = cycle;
      end
      check_bus();
      check_errors();
      count_skid();
    end else if (!rst_before && (beat_valid || in_ready)) begin
      fail("beat bus or in_ready active in reset");
    end
    rst_before = rst_n;

    if (accepted) begin
      beats_in++;
      reference_accept(stimulus_head);
    end

    // store halves
    if (rst_n) begin
      for (int q = 0; q < 2; q++) begin
        if (beat_valid && beat_mb_first && (beat_parity == q)) begin
          half_busy[q] <= 1'b1;
        end
        if (release_at[q] == cycle) begin
          half_busy[q] <= 1'b0;
          release_at[q] = -1;
        end
      end
      if (beat_valid && beat_mb_last) begin
        release_at[beat_parity] = cycle + $urandom_range(release_min, release_max);
      end
    end

    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (accepted || !in_valid) begin
      drive();
    end
  end

  // SCENARIOS
  task automatic directed_errors();
    int blocks[$];

    // P slice: a missing block, a repeated block, a repeated ID, kind 3,
    // Intra16x16 starting at 1, a legal skip, and in_mb_last on block 9.
    slice_inter_now = 1'b1;
    add_normal(0, 0);
    blocks = {};
    for (int b = 1; b <= 26; b++) if (b != 11) blocks.push_back(b);
    add_candidate(1, 0, blocks);
    blocks = {};
    for (int b = 0; b <= 26; b++) begin
      blocks.push_back(b);
      if (b == 5) blocks.push_back(b);
    end
    add_candidate(2, 1, blocks);
    add_normal(1, 0);
    add_normal(3, 3);
    blocks = {};
    for (int b = 1; b <= 26; b++) blocks.push_back(b);
    add_candidate(4, 1, blocks);
    add_normal(5, 2);
    blocks = {};
    for (int b = 1; b <= 9; b++) blocks.push_back(b);
    add_candidate(6, 0, blocks);
    close_mb();

    // I slice: skip, then a candidate that is a lone block 26.
    slice_inter_now = 1'b0;
    add_normal(0, 2);
    blocks = '{26};
    add_candidate(1, 0, blocks);
    add_normal(2, 0);
    close_mb();

    // A candidate that runs over beat 216 by ten repeated blocks.
    slice_inter_now = 1'b1;
    for (int c = 0; c < 7; c++) add_normal(c, 1);
    blocks = {};
    for (int b = 0; b <= 20; b++) blocks.push_back(b);
    for (int r = 0; r < 10; r++) blocks.push_back(20);
    for (int b = 21; b <= 26; b++) blocks.push_back(b);
    add_candidate(7, 1, blocks);
    close_mb();

    // Nine candidates: the ninth repeats ID 3 and lies wholly past beat 216.
    for (int c = 0; c < 8; c++) add_normal(c, 1);
    add_normal(3, 0);
    close_mb();

    add_mb(2, 3);
  endtask

  // QP 52 to 63 on coded, Intra16x16 and skip candidates, beside legal ones at QP 51 and 0. Each is counted as
  // coded, so an Intra16x16 candidate that starts at block 0 is also out of order and one that starts at 1 is not.
  task automatic qp_errors();
    int blocks[$];
    for (int b = 1; b <= 26; b++) blocks.push_back(b);

    slice_inter_now = 1'b0;
    add_normal(0, 0, 51);
    add_normal(1, 0, 52);
    add_normal(2, 1, 53);
    add_normal(3, 0, 54);
    add_normal(4, 1, 55);
    add_normal(5, 1, 51);
    add_candidate(6, 1, blocks, 56);
    add_normal(7, 0, 57);
    close_mb();

    slice_inter_now = 1'b1;
    add_normal(0, 1, 58);
    add_normal(1, 0, 59);
    add_normal(2, 2, 60);
    add_normal(3, 1, 61);
    add_normal(4, 0, 62);
    add_normal(5, 1, 63);
    add_normal(6, 2, 51);
    add_normal(7, 0, 0);
    close_mb();

    add_mb(2, 3);
  endtask

  task automatic random_traffic(int count, int error_percent);
    for (int m = 0; m < count; m++) begin
      int n = $urandom_range(1, 8);
      int ids[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
      if ($urandom_range(0, 9) == 0) slice_inter_now = !slice_inter_now;
      ids.shuffle();
      for (int i = 0; i < n; i++) begin
        int kind = $urandom_range(0, 2);
        int blocks[$];
        int id = ids[i];
        if (!slice_inter_now && kind == 2) kind = 0;
        for (int b = (kind == 1) ? 0 : 1; b <= 26; b++) blocks.push_back(b);
        if ($urandom_range(0, 99) < error_percent) begin
          case ($urandom_range(0, 4))
            0: blocks.delete($urandom_range(0, blocks.size() - 2));
            1: blocks.insert($urandom_range(0, blocks.size() - 2), $urandom_range(0, 31));
            2: kind = 3;
            3: id = ids[0];
            default: blocks[$urandom_range(0, blocks.size() - 1)] = $urandom_range(0, 31);
          endcase
        end
        add_candidate(id, kind, blocks);
      end
      if ($urandom_range(0, 99) < error_percent) begin
        close_mb($urandom_range(0, building.size() - 1));
      end else begin
        close_mb();
      end
    end
  endtask

  // Macroblocks of one to three beats, each cut short by in_mb_last.
  task automatic short_traffic(int count);
    int blocks[$];
    for (int m = 0; m < count; m++) begin
      blocks = '{1, 2, 3};
      add_candidate($urandom_range(0, 7), 0, blocks);
      close_mb($urandom_range(0, 2));
    end
  endtask

  // BIST holds the input register for one to eight cycles at a time, each
  // time while ready is high and the register holds a beat, so that the next
  // beat lands in the skid entry.
  logic pulsing = 1'b0;

  task automatic busy_pulses();
    int length = 1;
    while (pulsing) begin
      repeat ($urandom_range(12, 40)) @(posedge clk);
      while (pulsing && !(in_ready && dut.port_valid_q)) @(posedge clk);
      if (!pulsing) break;
      @(negedge clk);
      bist_busy = 1'b1;
      repeat (length) @(negedge clk);
      bist_busy = 1'b0;
      length = (length % 8) + 1;
    end
  endtask

  task automatic run_until_drained(int limit);
    int start = cycle;
    while ((stimulus.size() != 0 || in_valid || expected.size() != 0) && (cycle - start < limit)) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
    if (stimulus.size() != 0 || expected.size() != 0) begin
      fail($sformatf("not drained: %0d beats to send, %0d expected", stimulus.size(), expected.size()));
    end
  endtask

  // Signals driven from here change at the falling edge, clear of the
  // sampling edge.
  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    expected.delete();
    reference_reset();
    half_busy = 2'b00;
    release_at[0] = -1;
    release_at[1] = -1;
    bank_next = 0;
    rst_n = 1'b1;
  endtask

  // WATCHDOG
  initial begin
    #500000;
    $error("watchdog");
    $finish;
  end

  initial begin
    int seed;
    int start;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("test=%s", test_name));
    for (int l = 0; l < LANES; l++) last_load[l] = -100;
    reference_reset();
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    case (test_name)
      // Macroblocks of 209, 210, 211 and 26 beats without a gap, twice.
      "backtoback": begin
        for (int r = 0; r < 2; r++) begin
          add_mb(1, 7);
          add_mb(2, 6);
          add_mb(3, 5);
          add_mb(0, 1);
        end
        ready_low_cycles = 0;
        run_until_drained(5000);
        start = first_out;
        if (beats_out != 2 * (209 + 210 + 211 + 26)) fail($sformatf("%0d beats out", beats_out));
        if (LANES == 4 && ready_low_cycles != 0) fail($sformatf("in_ready low for %0d cycles", ready_low_cycles));
        if (LANES == 3 && (beats_out * 4 < 3 * (last_out - start))) fail($sformatf("%0d beats in %0d cycles", beats_out, last_out - start + 1));
        $display("backtoback: %0d beats in %0d cycles, ready low %0d", beats_out, last_out - start + 1, ready_low_cycles);

        // One-beat macroblocks into two free halves: the third must wait
        // for the first, which is still in the input register.
        wait (half_busy == 2'b00);
        for (int m = 0; m < 6; m++) begin
          add_candidate(m, 0, '{1});
          close_mb();
        end
        run_until_drained(5000);
      end

      // Every protocol error, with hand-counted totals.
      "errors": begin
        gap_percent = 20;
        directed_errors();
        run_until_drained(5000);
        if (error_count[0] != 14) fail($sformatf("ERR_ORDER pulses %0d, expected 14", error_count[0]));
        if (error_count[1] != 2) fail($sformatf("ERR_CAND pulses %0d, expected 2", error_count[1]));
        if (error_count[2] != 1) fail($sformatf("ERR_LAST pulses %0d, expected 1", error_count[2]));
        if (error_count[3] != 2) fail($sformatf("ERR_KIND pulses %0d, expected 2", error_count[3]));
        if (error_count[4] != 36) fail($sformatf("ERR_SIZE pulses %0d, expected 36", error_count[4]));
        if (bad_candidates != 10) fail($sformatf("%0d candidates disqualified, expected 10", bad_candidates));
      end

      // QP above 51, with hand-counted totals.
      "qp": begin
        gap_percent = 20;
        qp_errors();
        run_until_drained(5000);
        if (error_count[0] != 5) fail($sformatf("ERR_ORDER pulses %0d, expected 5", error_count[0]));
        if (error_count[1] != 0) fail($sformatf("ERR_CAND pulses %0d, expected 0", error_count[1]));
        if (error_count[2] != 0) fail($sformatf("ERR_LAST pulses %0d, expected 0", error_count[2]));
        if (error_count[3] != 12) fail($sformatf("ERR_KIND pulses %0d, expected 12", error_count[3]));
        if (error_count[4] != 0) fail($sformatf("ERR_SIZE pulses %0d, expected 0", error_count[4]));
        if (bad_candidates != 12) fail($sformatf("%0d candidates disqualified, expected 12", bad_candidates));
      end

      // Source gaps, slow store halves, enable and BIST drops, errors, and a
      // reset in mid-traffic.
      "stalls": begin
        gap_percent = 15;
        release_min = 20;
        release_max = 700;
        short_traffic(16);
        random_traffic(12, 15);
        fork
          begin
            while (toggling) begin
              repeat ($urandom_range(50, 300)) @(posedge clk);
              if (!toggling) break;
              @(negedge clk);
              if ($urandom_range(0, 1) == 0) begin
                in_enable = 1'b0;
                repeat ($urandom_range(1, 30)) @(negedge clk);
                in_enable = 1'b1;
              end else begin
                bist_busy = 1'b1;
                repeat ($urandom_range(1, 30)) @(negedge clk);
                bist_busy = 1'b0;
              end
            end
          end
        join_none
        run_until_drained(60000);
        if (mb_open !== 1'b0) fail("mb_open after the last macroblock");
        toggling = 1'b0;
        wait (in_enable && !bist_busy);

        // Reset with a macroblock half sent, then traffic again.
        random_traffic(2, 0);
        start = beats_in;
        while (!(ref_open && (beats_in > start + 10))) @(posedge clk);
        @(posedge clk);
        if (mb_open !== 1'b1) fail("mb_open low inside a macroblock");
        while (stimulus.size() != 0 && !stimulus[0].mb_last) void'(stimulus.pop_front());
        void'(stimulus.pop_front());
        apply_reset();
        repeat (2) @(posedge clk);
        if (in_ready !== 1'b1) fail("in_ready low two cycles out of reset");
        random_traffic(4, 0);
        run_until_drained(60000);
      end

      // The skid entry fills, holds and drains, with the source sending back
      // to back and then with gaps, and every beat must leave in order.
      "skid": begin
        for (int pass = 0; pass < 2; pass++) begin
          gap_percent = 30 * pass;
          for (int m = 0; m < 3; m++) begin
            add_mb(1, 7);
            add_mb(0, 4);
          end
          pulsing = 1'b1;
          fork
            busy_pulses();
            begin
              run_until_drained(20000);
              pulsing = 1'b0;
            end
          join
        end
        $display("skid: %0d beats caught, %0d cycles held, %0d handed on", skid_loads, skid_held, skid_drains);
        if (skid_loads < 20) fail($sformatf("only %0d beats caught in the skid entry", skid_loads));
        if (skid_held < 20) fail($sformatf("the skid entry was held for only %0d cycles", skid_held));
        if (skid_drains != skid_loads) fail($sformatf("%0d beats caught but %0d handed on", skid_loads, skid_drains));
      end

      default: fail({"unknown test ", test_name});
    endcase

    // Idle, first with ready high and then with the input disabled
    repeat (10) @(posedge clk);
    @(negedge clk);
    in_enable = 1'b0;
    repeat (20) @(posedge clk);
    check_gate_coverage();

    if (errors == 0 && beats_out > 0) begin
      $display("%0d beats in, %0d out", beats_in, beats_out);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
