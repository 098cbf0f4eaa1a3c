// Unit testbench of the nC resolver and the accumulator and compare, driven with synthetic lane results.
`timescale 1ns / 100fs

module cbe_decide_tb;

  localparam int LANES = 4;
  localparam longint LATENCY = 13;
  localparam longint COST_DISQUALIFIED = 64'h3_FFFF_FFFF;
  localparam int ERROR_LIMIT = 20;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #0.4444 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // RANDOM NUMBERS
  // A generator of our own keeps a seed's run the same in every simulator.
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  // Uniform in low to high
  function automatic int pick(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  // STIMULUS RECORDS
  class Candidate;
    int     id;
    int     kind;
    int     qp;
    int     hdr;
    longint distortion;
    bit     bad;
    int     bad_from;
    bit     duplicate;
    int     beats;
    int     blk [27];
    int     tc [27];
    int     token [27][4];
    int     rest [27];
    int     expected_bits;
    longint expected_cost;
    int     expected_sum [7];
    bit     expected_nonzero [7];
    int     expected_block_bits [27];
    bit     qp_coded;
    bit     steady;         // no random pauses between its beats
    int     hold_at;        // beat that follows hold_cycles idle cycles
    int     hold_cycles;
  endclass

  class Macroblock;
    int       index;
    int       x;
    int       width;
    bit       left_avail;
    bit       top_avail;
    bit       slice_first;
    int       slice_qp;
    bit       slice_inter;
    int       gap;
    bit       parity;
    bit       bist_before;
    bit       skip_disable;
    Candidate cands [$];
    int       winner;
    bit       winner_bad;
    int       expected_bits;
    longint   expected_cost;
  endclass

  // One block on the block port, in the order the port gives them
  class BlockRecord;
    int cand;
    int blk;
    int group;
    int bits;
    bit nonzero;
    bit bad;
    bit last;
  endclass

  Macroblock  macroblocks [$];
  Candidate   expected_cands [$];
  Macroblock  expected_decisions [$];
  BlockRecord expected_blocks [$];

  // LAMBDA TABLE
  logic [15:0] lambda_table [52];

  // REFERENCE MODEL STATE
  // Counts of the previous winner and of each column's winner in the row above, the predicted QP and the skip run.
  int left_luma [16];
  int left_cb [4];
  int left_cr [4];
  int above_luma [480][16];
  int above_cb [480][4];
  int above_cr [480][4];
  int model_qp_pred = 0;
  int model_skip_run = 0;

  // COVERAGE
  int cover_avail [27][2][2];
  int cover_class [27][4];
  int cover_ties = 0;
  int cover_bad_winner = 0;
  int cover_skip_winner = 0;
  int cover_long_run = 0;
  int cover_qp_wrap = 0;
  int cover_i16_ac_one_quadrant = 0;
  int cover_deferred [7];
  int cover_two_held = 0;
  int cover_first_beat_near_win = 0;
  int cover_duplicate_win = 0;
  int cover_overtaken = 0;
  int cover_replaced = 0;
  int cover_dropped = 0;
  int cover_skip_off_cheapest = 0;
  int cover_skip_off_winner = 0;
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // MODEL FUNCTIONS
  function automatic int luma_x(int i);
    return (i & 1) | ((i >> 1) & 2);
  endfunction

  function automatic int luma_y(int i);
    return ((i >> 1) & 1) | ((i >> 2) & 2);
  endfunction

  function automatic int luma_index(int x, int y);
    return (x & 1) | ((y & 1) << 1) | ((x & 2) << 1) | ((y & 2) << 2);
  endfunction

  function automatic int nc_of(bit a_avail, int a, bit b_avail, int b);
    if (a_avail && b_avail) begin
      return (a + b + 1) >> 1;
    end
    if (a_avail) begin
      return a;
    end
    if (b_avail) begin
      return b;
    end
    return 0;
  endfunction

  function automatic int class_of(int nc);
    if (nc >= 8) begin
      return 3;
    end
    if (nc >= 4) begin
      return 2;
    end
    if (nc >= 2) begin
      return 1;
    end
    return 0;
  endfunction

  function automatic int group_of(int blk);
    if (blk == 0) begin
      return 0;
    end
    if (blk <= 16) begin
      return 1 + (blk - 1) / 4;
    end
    if (blk <= 18) begin
      return 5;
    end
    return 6;
  endfunction

  function automatic int ue_length(int value);
    int length = 1;
    int plus = value + 1;
    while (plus > 1) begin
      plus = plus >> 1;
      length += 2;
    end
    return length;
  endfunction

  function automatic int se_length(int value);
    return ue_length(value > 0 ? 2 * value - 1 : -2 * value);
  endfunction

  // Expected lengths, costs and the winner of one macroblock, then the model's state after its decision
  function automatic void evaluate(Macroblock mb);
    int     qp_pred = mb.slice_first ? mb.slice_qp : model_qp_pred;
    int     skip_run = mb.slice_first ? 0 : model_skip_run;
    longint best_cost = -1;
    int     best = -1;
    int     ties = 0;
    int     winner_luma [16];
    int     winner_cb [4];
    int     winner_cr [4];
    longint off_cost = -1;

    foreach (mb.cands[k]) begin
      Candidate c = mb.cands[k];
      int own_luma [16];
      int own_cb [4];
      int own_cr [4];
      int bits [27];
      bit sent [24];          // luma 0-15, Cb AC 16-19, Cr AC 20-23 sent so far in the candidate
      bit luma_nonzero [4];
      bit any_luma;
      bit dc_nonzero;
      bit ac_nonzero;
      int chroma_pattern;
      int residual = 0;
      int length;
      bit i16 = c.kind == 1;
      bit skip = (c.kind == 2) && mb.slice_inter;

      for (int i = 0; i < 16; i++) begin
        own_luma[i] = 0;
      end
      for (int j = 0; j < 4; j++) begin
        own_cb[j] = 0;
        own_cr[j] = 0;
      end
      for (int g = 0; g < 7; g++) begin
        c.expected_sum[g] = 0;
        c.expected_nonzero[g] = 0;
      end
      for (int b = 0; b < 27; b++) begin
        bits[b] = 0;
      end
      for (int e = 0; e < 24; e++) begin
        sent[e] = 0;
      end

      // Block lengths in arrival order, with nC from the counts known so far. A disqualified candidate that skips a
      // block leaves its neighbours' lengths open (-1), since the resolver then reads an earlier candidate's count.
      for (int n = 0; n < c.beats; n++) begin
        int  blk = c.blk[n];
        bit  a_avail = 0;
        bit  b_avail = 0;
        int  a = 0;
        int  b = 0;
        int  nc_class;
        int  group;
        bit  open = 0;

        if (blk <= 16) begin
          int i = (blk == 0) ? 0 : blk - 1;
          int x = luma_x(i);
          int y = luma_y(i);
          if (x > 0) begin
            a_avail = 1;
            a = own_luma[luma_index(x - 1, y)];
            open |= !sent[luma_index(x - 1, y)];
          end else begin
            a_avail = mb.left_avail;
            a = left_luma[luma_index(3, y)];
          end
          if (y > 0) begin
            b_avail = 1;
            b = own_luma[luma_index(x, y - 1)];
            open |= !sent[luma_index(x, y - 1)];
          end else begin
            b_avail = mb.top_avail;
            b = above_luma[mb.x][luma_index(x, 3)];
          end
        end else if (blk >= 19) begin
          bit comp = ((blk - 19) / 4) != 0;
          int j = (blk - 19) % 4;
          int x = j & 1;
          int y = j >> 1;
          if (x > 0) begin
            a_avail = 1;
            a = comp ? own_cr[j - 1] : own_cb[j - 1];
            open |= !sent[(comp ? 20 : 16) + j - 1];
          end else begin
            a_avail = mb.left_avail;
            a = comp ? left_cr[1 + 2 * y] : left_cb[1 + 2 * y];
          end
          if (y > 0) begin
            b_avail = 1;
            b = comp ? own_cr[j - 2] : own_cb[j - 2];
            open |= !sent[(comp ? 20 : 16) + j - 2];
          end else begin
            b_avail = mb.top_avail;
            b = comp ? above_cr[mb.x][x + 2] : above_cb[mb.x][x + 2];
          end
        end

        nc_class = class_of(nc_of(a_avail, a, b_avail, b));
        group = group_of(blk);
        bits[blk] = c.token[n][nc_class] + c.rest[n];
        c.expected_block_bits[n] = open ? -1 : bits[blk];
        c.expected_sum[group] += bits[blk];
        c.expected_nonzero[group] |= c.tc[n] != 0;

        if (!c.bad && !skip && (blk != 17) && (blk != 18)) begin
          cover_avail[blk][mb.left_avail][mb.top_avail]++;
          cover_class[blk][nc_class]++;
        end

        if ((blk >= 1) && (blk <= 16)) begin
          own_luma[blk - 1] = c.tc[n];
          sent[blk - 1] = 1;
        end else if ((blk >= 19) && (blk <= 22)) begin
          own_cb[blk - 19] = c.tc[n];
          sent[blk - 3] = 1;
        end else if (blk >= 23) begin
          own_cr[blk - 23] = c.tc[n];
          sent[blk - 3] = 1;
        end
      end

      // Coded block pattern
      for (int q = 0; q < 4; q++) begin
        luma_nonzero[q] = c.expected_nonzero[1 + q];
      end
      any_luma = luma_nonzero[0] || luma_nonzero[1] || luma_nonzero[2] || luma_nonzero[3];
      dc_nonzero = c.expected_nonzero[5];
      ac_nonzero = c.expected_nonzero[6];
      chroma_pattern = ac_nonzero ? 2 : (dc_nonzero ? 1 : 0);

      if (i16) begin
        residual += bits[0];
      end
      for (int q = 0; q < 4; q++) begin
        if (i16 ? any_luma : luma_nonzero[q]) begin
          for (int i = 0; i < 4; i++) begin
            residual += bits[1 + 4 * q + i];
          end
        end
      end
      if (chroma_pattern >= 1) begin
        residual += bits[17] + bits[18];
      end
      if (chroma_pattern == 2) begin
        for (int j = 19; j <= 26; j++) begin
          residual += bits[j];
        end
      end

      c.qp_coded = !skip && (i16 || any_luma || (chroma_pattern != 0));
      if (skip) begin
        length = c.hdr;
      end else begin
        int delta = c.qp - qp_pred;
        if (delta > 25) begin
          delta -= 52;
        end else if (delta < -26) begin
          delta += 52;
        end
        length = c.hdr + residual;
        if (mb.slice_inter) begin
          length += ue_length(skip_run);
        end
        if (c.qp_coded) begin
          length += se_length(delta);
          if (((c.qp - qp_pred) > 25) || ((c.qp - qp_pred) < -26)) begin
            cover_qp_wrap++;
          end
        end
      end

      if (i16 && !c.bad && any_luma) begin
        int quadrants = 0;
        for (int q = 0; q < 4; q++) begin
          quadrants += luma_nonzero[q];
        end
        if (quadrants == 1) begin
          cover_i16_ac_one_quadrant++;
        end
      end

      c.expected_bits = length;
      c.expected_cost = c.bad ? COST_DISQUALIFIED : (longint'(lambda_table[c.qp]) * length + c.distortion);
      // A skip under skip_disable keeps its length and competes at the disqualified cost
      if (!c.bad && skip && mb.skip_disable) begin
        if ((off_cost < 0) || (c.expected_cost < off_cost)) begin
          off_cost = c.expected_cost;
        end
        c.expected_cost = COST_DISQUALIFIED;
      end
      if ((best < 0) || (c.expected_cost < best_cost)
          || ((c.expected_cost == best_cost) && (c.id < mb.cands[best].id))) begin
        best = k;
        best_cost = c.expected_cost;
      end
    end

    foreach (mb.cands[k]) begin
      if ((k != best) && (mb.cands[k].expected_cost == best_cost)) begin
        ties++;
      end
    end
    if (ties != 0) begin
      cover_ties++;
    end

    if ((off_cost >= 0) && (off_cost < best_cost)) begin
      cover_skip_off_cheapest++;
    end
    if (mb.skip_disable && mb.slice_inter && (mb.cands[best].kind == 2) && !mb.cands[best].bad) begin
      cover_skip_off_winner++;
    end

    mb.winner = mb.cands[best].id;
    mb.winner_bad = mb.cands[best].bad;
    mb.expected_bits = mb.cands[best].expected_bits;
    mb.expected_cost = best_cost;
    if (mb.winner_bad) begin
      cover_bad_winner++;
    end

    // State after the decision: a skip or disqualified winner leaves zero counts
    begin
      Candidate w = mb.cands[best];
      bit zero = w.bad || ((w.kind == 2) && mb.slice_inter);
      for (int i = 0; i < 16; i++) begin
        winner_luma[i] = 0;
      end
      for (int j = 0; j < 4; j++) begin
        winner_cb[j] = 0;
        winner_cr[j] = 0;
      end
      if (!zero) begin
        for (int n = 0; n < w.beats; n++) begin
          if ((w.blk[n] >= 1) && (w.blk[n] <= 16)) begin
            winner_luma[w.blk[n] - 1] = w.tc[n];
          end else if ((w.blk[n] >= 19) && (w.blk[n] <= 22)) begin
            winner_cb[w.blk[n] - 19] = w.tc[n];
          end else if (w.blk[n] >= 23) begin
            winner_cr[w.blk[n] - 23] = w.tc[n];
          end
        end
      end
      for (int i = 0; i < 16; i++) begin
        left_luma[i] = winner_luma[i];
        above_luma[mb.x][i] = winner_luma[i];
      end
      for (int j = 0; j < 4; j++) begin
        left_cb[j] = winner_cb[j];
        left_cr[j] = winner_cr[j];
        above_cb[mb.x][j] = winner_cb[j];
        above_cr[mb.x][j] = winner_cr[j];
      end
      model_qp_pred = w.qp_coded ? w.qp : qp_pred;
      if (mb.slice_inter && (w.kind == 2)) begin
        model_skip_run = skip_run + 1;
        cover_skip_winner++;
        if (model_skip_run >= 2) begin
          cover_long_run++;
        end
      end else begin
        model_skip_run = 0;
      end
    end
  endfunction

  // STIMULUS BUILDERS
  function automatic int max_coeff(int kind, int blk);
    if (blk == 0) begin
      return 16;
    end
    if (blk <= 16) begin
      return (kind == 1) ? 15 : 16;
    end
    if (blk <= 18) begin
      return 4;
    end
    return 15;
  endfunction

  function automatic Candidate new_candidate(int id, int kind, int density, int qp);
    Candidate c = new();
    int first = (kind == 1) ? 0 : 1;
    bit heavy = chance(30);
    c.id = id;
    c.kind = kind;
    c.qp = qp;
    c.hdr = chance(80) ? pick(0, 60) : pick(0, 4095);
    c.distortion = chance(50) ? longint'(pick(0, 20000)) : longint'(random32());
    c.bad = 0;
    c.bad_from = 0;
    c.duplicate = 0;
    c.beats = 27 - first;
    for (int n = 0; n < c.beats; n++) begin
      int blk = first + n;
      bit nonzero = (kind == 2) ? chance(3) : chance(density);
      c.blk[n] = blk;
      c.tc[n] = nonzero ? (heavy ? pick(max_coeff(kind, blk) / 2, max_coeff(kind, blk)) : pick(1, max_coeff(kind, blk)))
                        : 0;
      if ((blk == 17) || (blk == 18)) begin
        int length = pick(1, 8);
        for (int k = 0; k < 4; k++) begin
          c.token[n][k] = length;
        end
      end else begin
        for (int k = 0; k < 4; k++) begin
          c.token[n][k] = pick(1, 16);
        end
      end
      c.rest[n] = (c.tc[n] == 0) ? 0 : (chance(90) ? pick(0, 80) : pick(0, 1023));
    end
    return c;
  endfunction

  function automatic Candidate clone_candidate(Candidate from, int id);
    Candidate c = new();
    c.id = id;
    c.kind = from.kind;
    c.qp = from.qp;
    c.hdr = from.hdr;
    c.distortion = from.distortion;
    c.bad = from.bad;
    c.bad_from = from.bad_from;
    c.duplicate = 0;
    c.beats = from.beats;
    for (int n = 0; n < 27; n++) begin
      c.blk[n] = from.blk[n];
      c.tc[n] = from.tc[n];
      c.rest[n] = from.rest[n];
      for (int k = 0; k < 4; k++) begin
        c.token[n][k] = from.token[n][k];
      end
    end
    return c;
  endfunction

  // Slice state of the picture being built
  int build_slice_start;
  int build_slice_qp;
  bit build_slice_inter;
  bit build_skip_disable = 0;

  function automatic Macroblock new_macroblock(int index, int width, int slice_percent, int max_cands);
    Macroblock mb = new();
    int ids [8];
    int count;
    int density = pick(0, 4) * 20 + 5;
    mb.index = index;
    mb.width = width;
    mb.x = index % width;
    if ((index == 0) || chance(slice_percent)) begin
      build_slice_start = index;
      build_slice_qp = pick(0, 51);
      build_slice_inter = chance(60);
      mb.slice_first = 1;
    end else begin
      mb.slice_first = 0;
    end
    mb.slice_qp = build_slice_qp;
    mb.slice_inter = build_slice_inter;
    mb.skip_disable = build_skip_disable;
    mb.left_avail = (mb.x > 0) && (index - 1 >= build_slice_start);
    mb.top_avail = (index - width >= build_slice_start);
    mb.gap = chance(50) ? 0 : (chance(50) ? pick(0, 20) : pick(10, 16));

    for (int i = 0; i < 8; i++) begin
      ids[i] = i;
    end
    for (int i = 7; i > 0; i--) begin
      int j = pick(0, i);
      int t = ids[i];
      ids[i] = ids[j];
      ids[j] = t;
    end
    count = chance(20) ? 8 : pick(1, max_cands);
    for (int k = 0; k < count; k++) begin
      int kind;
      int qp = chance(50) ? build_slice_qp : pick(0, 51);
      Candidate c;
      if (build_slice_inter) begin
        kind = chance(25) ? 2 : (chance(30) ? 1 : 0);
      end else begin
        kind = chance(40) ? 1 : 0;
      end
      if ((k > 0) && chance(12)) begin
        c = clone_candidate(mb.cands[pick(0, k - 1)], ids[k]);
      end else begin
        c = new_candidate(ids[k], kind, density, qp);
        if (kind == 2) begin
          c.hdr = pick(1, 4);
          c.distortion = longint'(pick(0, 3000));
        end
      end
      if (chance(8)) begin
        c.bad = 1;
        c.bad_from = pick(0, c.beats - 1);
      end
      mb.cands.push_back(c);
    end
    if (chance(3)) begin
      foreach (mb.cands[k]) begin
        mb.cands[k].bad = 1;
        mb.cands[k].bad_from = mb.cands[k].beats - 1;
      end
    end
    return mb;
  endfunction

  function automatic void add_macroblock(Macroblock mb);
    mb.parity = macroblocks.size() % 2 != 0;
    evaluate(mb);
    macroblocks.push_back(mb);
    expected_decisions.push_back(mb);
    foreach (mb.cands[k]) begin
      Candidate c = mb.cands[k];
      expected_cands.push_back(c);
      for (int n = 0; n < c.beats; n++) begin
        BlockRecord block = new();
        block.cand = c.id;
        block.blk = c.blk[n];
        block.group = group_of(c.blk[n]);
        block.bits = c.expected_block_bits[n];
        block.nonzero = c.tc[n] != 0;
        block.bad = c.bad;
        block.last = n == c.beats - 1;
        expected_blocks.push_back(block);
      end
    end
  endfunction

  function automatic void add_picture(int width, int count, int slice_percent, int max_cands);
    for (int i = 0; i < count; i++) begin
      add_macroblock(new_macroblock(i, width, slice_percent, max_cands));
    end
  endfunction

  // DIRECTED CASES
  // Intra16x16 with one level in luma block 5 and no neighbours: the DC block and all 16 AC blocks are coded
  int r1_index;

  function automatic void add_i16_one_level();
    Macroblock mb = new();
    Candidate c;
    mb.index = 0;
    mb.width = 1;
    mb.x = 0;
    mb.left_avail = 0;
    mb.top_avail = 0;
    mb.slice_first = 1;
    mb.slice_qp = 28;
    mb.slice_inter = 0;
    build_slice_start = 0;
    build_slice_qp = 28;
    build_slice_inter = 0;
    mb.gap = 3;
    c = new_candidate(4, 1, 0, 28);
    c.hdr = 10;
    c.distortion = 100;
    for (int n = 0; n < c.beats; n++) begin
      c.tc[n] = 0;
      c.rest[n] = 0;
      c.token[n][0] = 1;
      c.token[n][1] = 2;
      c.token[n][2] = 4;
      c.token[n][3] = 6;
    end
    // luma block 5 (in_blk 6) holds a +1 at zig-zag position 1
    c.tc[6] = 1;
    c.token[6][0] = 2;
    c.token[6][1] = 2;
    c.token[6][2] = 4;
    c.token[6][3] = 6;
    c.rest[6] = 2;
    mb.cands.push_back(c);
    r1_index = macroblocks.size();
    add_macroblock(mb);
  endfunction

  // QP 26, 30, 30 in an I slice, with the second winner's pattern zero or not
  int r2_index [2];

  function automatic Candidate flat_candidate(int id, int qp, int chroma_dc_level);
    Candidate c = new_candidate(id, 0, 0, qp);
    c.hdr = 20;
    c.distortion = 50;
    for (int n = 0; n < c.beats; n++) begin
      c.tc[n] = 0;
      c.rest[n] = 0;
      for (int k = 0; k < 4; k++) begin
        c.token[n][k] = 1;
      end
    end
    // Cb DC is the 17th beat of a coded candidate
    if (chroma_dc_level != 0) begin
      c.tc[16] = 1;
      c.rest[16] = 3;
      for (int k = 0; k < 4; k++) begin
        c.token[16][k] = 6;
      end
    end
    return c;
  endfunction

  function automatic void add_qp_sequence(int variant);
    int qps [3] = '{26, 30, 30};
    for (int i = 0; i < 3; i++) begin
      Macroblock mb = new();
      mb.index = i;
      mb.width = 3;
      mb.x = i;
      mb.left_avail = i > 0;
      mb.top_avail = 0;
      mb.slice_first = i == 0;
      mb.slice_qp = 26;
      mb.slice_inter = 0;
      build_slice_start = 0;
      build_slice_qp = 26;
      build_slice_inter = 0;
      mb.gap = 0;
      mb.cands.push_back(flat_candidate(1, qps[i], (i == 1) ? variant : 1));
      if (i == 2) begin
        r2_index[variant] = macroblocks.size();
      end
      add_macroblock(mb);
    end
  endfunction

  // A repeated candidate ID after the winner, then a macroblock whose nC reads the winner's counts
  int duplicate_index;

  function automatic void add_duplicate_case();
    Macroblock mb = new_macroblock(0, 2, 0, 2);
    Candidate first = new_candidate(5, 0, 60, mb.slice_qp);
    Candidate again = new_candidate(5, 0, 60, mb.slice_qp);
    mb.cands.delete();
    first.distortion = 0;
    first.hdr = 1;
    again.bad = 1;
    again.bad_from = 0;
    again.duplicate = 1;
    for (int n = 0; n < again.beats; n++) begin
      again.tc[n] = (first.tc[n] == 0) ? 9 : 0;
    end
    mb.cands.push_back(first);
    mb.cands.push_back(again);
    mb.gap = 2;
    duplicate_index = macroblocks.size();
    add_macroblock(mb);
    add_macroblock(new_macroblock(1, 2, 0, 3));
  endfunction

  // A macroblock cut short by in_mb_last after three beats, sent while the previous decision is pending, so that
  // its luma block 0 waits in the deferred table when its candidate ends disqualified
  function automatic void add_short_macroblock();
    Macroblock mb = new_macroblock(1, 2, 0, 1);
    Candidate c = new_candidate(6, 0, 100, mb.slice_qp);
    mb.left_avail = 1;
    mb.top_avail = 0;
    mb.gap = 0;
    mb.cands.delete();
    c.beats = 3;
    c.bad = 1;
    c.bad_from = 2;
    mb.cands.push_back(c);
    add_macroblock(mb);
  endfunction

  // Three skip winners, then a new P slice whose first winner is a skip: its next coded candidate adds ue(1), not
  // ue(4), because the run restarts with the slice
  function automatic void add_skip_run_slice_case();
    int kinds [5] = '{2, 2, 2, 2, 0};
    for (int i = 0; i < 5; i++) begin
      Macroblock mb = new();
      Candidate c;
      mb.index = i;
      mb.width = 8;
      mb.x = i;
      mb.slice_first = (i == 0) || (i == 3);
      mb.left_avail = (i != 0) && (i != 3);
      mb.top_avail = 0;
      mb.slice_qp = 30;
      mb.slice_inter = 1;
      mb.gap = pick(0, 5);
      build_slice_start = (i < 3) ? 0 : 3;
      build_slice_qp = 30;
      build_slice_inter = 1;
      c = new_candidate(pick(0, 7), kinds[i], 40, 30);
      mb.cands.push_back(c);
      add_macroblock(mb);
    end
  endfunction

  // Under skip_disable: a coded winner beside a cheaper skip, three macroblocks of skips alone, each won by its
  // lowest ID at the disqualified cost, and a coded candidate whose mb_skip_run counts those three
  int skip_off_index;

  function automatic Candidate skip_off_candidate(int id, int hdr, longint distortion);
    Candidate c = new_candidate(id, 2, 0, 30);
    c.hdr = hdr;
    c.distortion = distortion;
    return c;
  endfunction

  function automatic void add_skip_disable_case();
    int ids [3][3] = '{'{6, 2, 4}, '{7, 3, 5}, '{1, 0, -1}};
    int hdrs [3][3] = '{'{7, 5, 9}, '{1, 11, 2}, '{1, 4, 0}};
    build_slice_start = 0;
    build_slice_qp = 30;
    build_slice_inter = 1;
    skip_off_index = macroblocks.size();
    for (int i = 0; i < 5; i++) begin
      Macroblock mb = new();
      mb.index = i;
      mb.width = 8;
      mb.x = i;
      mb.slice_first = i == 0;
      mb.left_avail = i != 0;
      mb.top_avail = 0;
      mb.slice_qp = 30;
      mb.slice_inter = 1;
      mb.skip_disable = 1;
      mb.gap = 0;
      if ((i == 0) || (i == 4)) begin
        mb.cands.push_back(skip_off_candidate(3, 1, 0));
        mb.cands.push_back(flat_candidate(5, 30, 0));
      end else begin
        for (int k = 0; k < 3; k++) begin
          if (ids[i - 1][k] >= 0) begin
            mb.cands.push_back(skip_off_candidate(ids[i - 1][k], hdrs[i - 1][k], 100 * k));
          end
        end
      end
      add_macroblock(mb);
    end
  endfunction

  // A BIST run between pictures clears the left counts, so a left-available macroblock right after it sees zeros
  function automatic void add_after_bist_case();
    Macroblock full = new_macroblock(0, 4, 0, 1);
    Macroblock mb;
    Candidate c = new_candidate(2, 0, 100, full.slice_qp);
    for (int n = 0; n < c.beats; n++) begin
      c.tc[n] = max_coeff(0, c.blk[n]);
    end
    full.cands.delete();
    full.cands.push_back(c);
    add_macroblock(full);
    mb = new_macroblock(1, 4, 0, 8);
    mb.x = 1;
    mb.left_avail = 1;
    mb.top_avail = 0;
    mb.slice_first = 1;
    mb.bist_before = 1;
    build_slice_start = 1;
    for (int i = 0; i < 16; i++) begin
      left_luma[i] = 0;
    end
    for (int j = 0; j < 4; j++) begin
      left_cb[j] = 0;
      left_cr[j] = 0;
    end
    add_macroblock(mb);
  endfunction

  // A disqualified Intra16x16 candidate repeats luma block 2 (in_blk 3, ERR_ORDER) in each macroblock of a row. Its
  // first copy waits for the left count, and the second follows after a hold that grows by a cycle from macroblock
  // to macroblock. After holds of up to four cycles the second copy waits too and takes the entry, and after five to
  // seven it passes without waiting while the first still waits. The copies differ in their nonzero flags, which
  // alternate from macroblock to macroblock, and so in their lengths. A good candidate follows and wins.
  localparam int REPEAT_HOLDS = 16;

  function automatic void add_repeated_position_case();
    build_slice_start = 0;
    build_slice_qp = 24;
    build_slice_inter = 0;
    for (int i = 0; i <= REPEAT_HOLDS; i++) begin
      Macroblock mb = new();
      Candidate  good = new_candidate(6, 0, 40, 24);
      mb.index = i;
      mb.width = REPEAT_HOLDS + 1;
      mb.x = i;
      mb.slice_first = i == 0;
      mb.left_avail = i > 0;
      mb.top_avail = 0;
      mb.slice_qp = 24;
      mb.slice_inter = 0;
      mb.gap = 0;
      if (i > 0) begin
        Candidate twice = new_candidate(2, 1, 60, 24);
        bit       first_nonzero = (i % 2) != 0;
        twice.blk[4] = 3;
        twice.tc[3] = first_nonzero ? pick(1, 15) : 0;
        twice.tc[4] = first_nonzero ? 0 : pick(1, 15);
        twice.rest[3] = (twice.tc[3] == 0) ? 0 : pick(1, 80);
        twice.rest[4] = (twice.tc[4] == 0) ? 0 : pick(1, 80);
        twice.bad = 1;
        twice.bad_from = 4;
        twice.steady = 1;
        twice.hold_at = 4;
        twice.hold_cycles = i - 1;
        mb.cands.push_back(twice);
      end
      mb.cands.push_back(good);
      add_macroblock(mb);
    end
  endfunction

  // Three rows of back-to-back macroblocks, each a coded candidate sent without a pause. Luma 8 (in_blk 9) is then
  // the last block to come before the outside counts, and luma 10 (in_blk 11) reaches the resolver one cycle after
  // they are in, with no deferred entry of its own. The four token lengths of each block differ, so a block resolved
  // with the wrong counts leaves with the wrong length.
  localparam int EDGE_WIDTH = 4;

  function automatic void add_edge_timing_case();
    build_slice_start = 0;
    build_slice_qp = 30;
    build_slice_inter = 0;
    for (int i = 0; i < 3 * EDGE_WIDTH; i++) begin
      Macroblock mb = new();
      Candidate  c = new_candidate(pick(0, 7), 0, 70, 30);
      mb.index = i;
      mb.width = EDGE_WIDTH;
      mb.x = i % EDGE_WIDTH;
      mb.slice_first = i == 0;
      mb.left_avail = mb.x > 0;
      mb.top_avail = i >= EDGE_WIDTH;
      mb.slice_qp = 30;
      mb.slice_inter = 0;
      mb.gap = 0;
      c.steady = 1;
      for (int n = 0; n < c.beats; n++) begin
        if ((c.blk[n] != 17) && (c.blk[n] != 18)) begin
          for (int k = 0; k < 4; k++) begin
            c.token[n][k] = 1 + 4 * k + pick(0, 3);
          end
        end
      end
      mb.cands.push_back(c);
      add_macroblock(mb);
    end
  endfunction

  // DEVICES UNDER TEST
  logic                   beat_valid = 1'b0;
  logic [4:0]             beat_blk = '0;
  logic [2:0]             beat_cand = '0;
  logic [1:0]             beat_kind = '0;
  logic                   beat_cand_first = 1'b0;
  logic                   beat_cand_last = 1'b0;
  logic                   beat_mb_first = 1'b0;
  logic                   beat_mb_last = 1'b0;
  logic                   beat_bad = 1'b0;
  logic [5:0]             beat_qp = '0;
  logic [11:0]            beat_hdr_bits = '0;
  logic [31:0]            beat_dist = '0;
  logic [8:0]             beat_mb_x = '0;
  logic                   beat_left_avail = 1'b0;
  logic                   beat_top_avail = 1'b0;
  logic                   beat_slice_first = 1'b0;
  logic [5:0]             beat_slice_qp = '0;
  logic                   beat_slice_inter = 1'b0;
  logic                   beat_parity = 1'b0;
  logic [4:0]             beat_tc = '0;
  logic [19:0]            beat_token = '0;
  logic [9:0]             beat_rest = '0;

  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][4:0]  total_coeff;
  logic [LANES-1:0][19:0] token_bits;
  logic [LANES-1:0][9:0]  rest_bits;

  logic        win_valid;
  logic [2:0]  win_cand;
  logic        win_parity;
  logic        block_valid;
  logic [2:0]  block_cand;
  logic [2:0]  block_group;
  logic [10:0] block_bits;
  logic        block_nonzero;
  logic        deferred_valid;
  logic [2:0]  deferred_cand;
  logic [2:0]  deferred_group;
  logic [10:0] deferred_bits;
  logic        deferred_nonzero;
  logic        cand_done;
  logic [2:0]  cand_id;
  logic [1:0]  cand_kind;
  logic [5:0]  cand_qp;
  logic [11:0] cand_hdr_bits;
  logic [31:0] cand_dist;
  logic        cand_bad;
  logic        cand_mb_last;
  logic        cand_parity;
  logic        cand_slice_first;
  logic [5:0]  cand_slice_qp;
  logic        cand_slice_inter;
  logic [1:0]  bist_fail;
  logic        bist_select = 1'b0;
  logic        nc_busy;
  logic [5:0]  lambda_qp;
  logic [15:0] lambda_value;
  logic        dec_valid_q;
  logic        dec_ready = 1'b1;
  logic        skip_disable = 1'b0;
  logic [2:0]  dec_cand;
  logic [15:0] dec_bits;
  logic [33:0] dec_cost;
  logic        decision_taken;
  logic        decision_parity;
  logic        busy;

  assign lambda_value = (lambda_qp < 6'd52) ? lambda_table[lambda_qp] : 16'd0;

  cbe_nc #(.LANES(LANES)) u_nc (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .beat_valid       (beat_valid),
    .beat_blk         (beat_blk),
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
    .beat_slice_inter (beat_slice_inter),
    .beat_parity      (beat_parity),
    .result_valid     (result_valid),
    .total_coeff      (total_coeff),
    .token_bits       (token_bits),
    .rest_bits        (rest_bits),
    .win_valid        (win_valid),
    .win_cand         (win_cand),
    .win_parity       (win_parity),
    .block_valid      (block_valid),
    .block_cand       (block_cand),
    .block_group      (block_group),
    .block_bits       (block_bits),
    .block_nonzero    (block_nonzero),
    .deferred_valid   (deferred_valid),
    .deferred_cand    (deferred_cand),
    .deferred_group   (deferred_group),
    .deferred_bits    (deferred_bits),
    .deferred_nonzero (deferred_nonzero),
    .cand_done        (cand_done),
    .cand_id          (cand_id),
    .cand_kind        (cand_kind),
    .cand_qp          (cand_qp),
    .cand_hdr_bits    (cand_hdr_bits),
    .cand_dist        (cand_dist),
    .cand_bad         (cand_bad),
    .cand_mb_last     (cand_mb_last),
    .cand_parity      (cand_parity),
    .cand_slice_first (cand_slice_first),
    .cand_slice_qp    (cand_slice_qp),
    .cand_slice_inter (cand_slice_inter),
    .bist_select      (bist_select),
    .bist_ce          (1'b0),
    .bist_we          (1'b0),
    .bist_addr        (8'd0),
    .bist_wdata       (64'd0),
    .bist_check       (1'b0),
    .bist_expect      (64'd0),
    .bist_clear       (1'b0),
    .bist_fail        (bist_fail),
    .busy             (nc_busy)
  );

  cbe_decide u_decide (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .block_valid      (block_valid),
    .block_cand       (block_cand),
    .block_group      (block_group),
    .block_bits       (block_bits),
    .block_nonzero    (block_nonzero),
    .deferred_valid   (deferred_valid),
    .deferred_cand    (deferred_cand),
    .deferred_group   (deferred_group),
    .deferred_bits    (deferred_bits),
    .deferred_nonzero (deferred_nonzero),
    .cand_done        (cand_done),
    .cand_id          (cand_id),
    .cand_kind        (cand_kind),
    .cand_qp          (cand_qp),
    .cand_hdr_bits    (cand_hdr_bits),
    .cand_dist        (cand_dist),
    .cand_bad         (cand_bad),
    .cand_mb_last     (cand_mb_last),
    .cand_parity      (cand_parity),
    .cand_slice_first (cand_slice_first),
    .cand_slice_qp    (cand_slice_qp),
    .cand_slice_inter (cand_slice_inter),
    .nc_busy          (nc_busy),
    .lambda_qp        (lambda_qp),
    .lambda_value     (lambda_value),
    .dec_valid_q      (dec_valid_q),
    .dec_ready        (dec_ready),
    .skip_disable     (skip_disable),
    .dec_cand         (dec_cand),
    .dec_bits         (dec_bits),
    .dec_cost         (dec_cost),
    .win_valid        (win_valid),
    .win_cand         (win_cand),
    .win_parity       (win_parity),
    .decision_taken   (decision_taken),
    .decision_parity  (decision_parity),
    .busy             (busy)
  );

  // LANE MODEL
  // A beat on the bus in cycle t loads its lane at edge t+1, and the lane reports in cycle t+7.
  typedef struct packed {
    logic        valid;
    logic [1:0]  lane;
    logic [4:0]  tc;
    logic [19:0] token;
    logic [9:0]  rest;
  } lane_result_t;

  lane_result_t lane_pipe [7] = '{default: '0};
  logic [1:0]   lane_next = '0;

  always @(posedge clk) begin
    lane_pipe[0] <= '{valid: beat_valid, lane: lane_next, tc: beat_tc, token: beat_token, rest: beat_rest};
    for (int i = 1; i < 7; i++) begin
      lane_pipe[i] <= lane_pipe[i - 1];
    end
    if (beat_valid) begin
      lane_next <= (lane_next == 2'(LANES - 1)) ? 2'd0 : (lane_next + 2'd1);
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      result_valid[l] = lane_pipe[6].valid && (lane_pipe[6].lane == 2'(l));
      total_coeff[l] = result_valid[l] ? lane_pipe[6].tc : 5'd0;
      token_bits[l] = result_valid[l] ? lane_pipe[6].token : 20'd0;
      rest_bits[l] = result_valid[l] ? lane_pipe[6].rest : 10'd0;
    end
  end

  // SOURCE
  // A store half is released by its decision's acceptance, the earliest the store could release it.
  bit  half_busy [2];
  bit  driver_done = 0;
  longint last_beat_cycles [$];
  longint recent_win_cycle = -100;

  always @(posedge clk) begin
    if (decision_taken) begin
      half_busy[decision_parity] = 0;
    end
  end

  // Stimulus changes on the falling edge, clear of the edge that samples it
  task automatic drive_idle();
    @(negedge clk);
    beat_valid <= 1'b0;
    beat_hdr_bits <= 12'(random32());
    beat_dist <= random32();
    beat_tc <= '0;
    beat_token <= '0;
    beat_rest <= '0;
  endtask

  task automatic drive_macroblock(Macroblock mb);
    while (half_busy[mb.parity]) begin
      drive_idle();
    end
    // skip_disable changes only with nothing in flight
    if (mb.skip_disable != skip_disable) begin
      while (busy || (expected_decisions[0] != mb)) begin
        drive_idle();
      end
      @(negedge clk);
      skip_disable <= mb.skip_disable;
    end
    if (mb.bist_before) begin
      while (busy || (expected_decisions[0] != mb)) begin
        drive_idle();
      end
      @(negedge clk);
      bist_select <= 1'b1;
      repeat (20) begin
        drive_idle();
      end
      bist_select <= 1'b0;
    end
    for (int i = 0; i < mb.gap; i++) begin
      drive_idle();
    end
    half_busy[mb.parity] = 1;
    foreach (mb.cands[k]) begin
      Candidate c = mb.cands[k];
      for (int n = 0; n < c.beats; n++) begin
        bit last = n == c.beats - 1;
        if ((n == c.hold_at) && (c.hold_cycles > 0)) begin
          repeat (c.hold_cycles) begin
            drive_idle();
          end
        end else if (!c.steady && (n != 0) && chance(4)) begin
          repeat (pick(1, 3)) begin
            drive_idle();
          end
        end
        @(negedge clk);
        beat_valid <= 1'b1;
        beat_blk <= 5'(c.blk[n]);
        beat_cand <= 3'(c.id);
        beat_kind <= 2'(c.kind);
        beat_cand_first <= n == 0;
        beat_cand_last <= last;
        beat_mb_first <= (k == 0) && (n == 0);
        beat_mb_last <= (k == mb.cands.size() - 1) && last;
        beat_bad <= c.bad && (n >= c.bad_from);
        beat_qp <= 6'(c.qp);
        beat_hdr_bits <= last ? 12'(c.hdr) : 12'(random32());
        beat_dist <= last ? 32'(c.distortion) : random32();
        beat_mb_x <= 9'(mb.x);
        beat_left_avail <= mb.left_avail;
        beat_top_avail <= mb.top_avail;
        beat_slice_first <= mb.slice_first;
        beat_slice_qp <= 6'(mb.slice_qp);
        beat_slice_inter <= mb.slice_inter;
        beat_parity <= mb.parity;
        beat_tc <= 5'(c.tc[n]);
        beat_token <= {5'(c.token[n][3]), 5'(c.token[n][2]), 5'(c.token[n][1]), 5'(c.token[n][0])};
        beat_rest <= 10'(c.rest[n]);
      end
    end
  endtask

  // The decision port is held off in phases, including stalls long enough to fill the decision buffer
  int ready_mode = 0;
  int stall_cycles = 0;

  always @(posedge clk) begin
    if (stall_cycles > 0) begin
      dec_ready <= 1'b0;
      stall_cycles <= stall_cycles - 1;
    end else begin
      case (ready_mode)
        1: dec_ready <= chance(50);
        2: dec_ready <= chance(3);
        default: dec_ready <= 1'b1;
      endcase
    end
  end

  // MONITORS
  // Group sums and patterns of every candidate at cand_done, and every candidate length
  int  port_sum [7];
  bit  port_nonzero [7];
  Candidate length_cands [$];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int g = 0; g < 7; g++) begin
        if (block_valid && (block_group == 3'(g))) begin
          port_sum[g] += int'(block_bits);
          port_nonzero[g] |= block_nonzero;
        end
        if (deferred_valid && (deferred_group == 3'(g))) begin
          port_sum[g] += int'(deferred_bits);
          port_nonzero[g] |= deferred_nonzero;
        end
      end
      if (u_nc.pick_valid) begin
        cover_deferred[u_nc.pick]++;
      end
      if (cand_done) begin
        if (expected_cands.size() == 0) begin
          fail("cand_done with no candidate expected");
        end else begin
          Candidate c;
          c = expected_cands.pop_front();
          if (cand_id != 3'(c.id)) begin
            fail($sformatf("cand_done for candidate %0d, expected %0d", cand_id, c.id));
          end
          if (cand_bad != c.bad) begin
            fail($sformatf("candidate %0d disqualified %0b, expected %0b", c.id, cand_bad, c.bad));
          end
          for (int g = 0; g < 7; g++) begin
            if (port_nonzero[g] != c.expected_nonzero[g]) begin
              fail($sformatf("candidate %0d group %0d nonzero %0b, expected %0b", c.id, g, port_nonzero[g],
                             c.expected_nonzero[g]));
            end
            if (!c.bad && (port_sum[g] != c.expected_sum[g])) begin
              fail($sformatf("candidate %0d group %0d bits %0d, expected %0d", c.id, g, port_sum[g], c.expected_sum[g]));
            end
          end
          length_cands.push_back(c);
        end
        for (int g = 0; g < 7; g++) begin
          port_sum[g] = 0;
          port_nonzero[g] = 0;
        end
      end
      if (u_decide.length_valid_q) begin
        Candidate c;
        c = length_cands.pop_front();
        if (!c.bad && (u_decide.length_bits_q != 16'(c.expected_bits))) begin
          fail($sformatf("candidate %0d length %0d, expected %0d", c.id, u_decide.length_bits_q, c.expected_bits));
        end
      end
    end
  end

  // DEFERRED PORT
  // Every wait is predicted from the beat times. A macroblock's outside counts serve the blocks that are in the
  // resolver from COUNTS_AFTER_DECISION cycles after the previous decision (LATENCY cycles after the previous
  // macroblock's last beat) or after its own first beat, whichever is later, and a block is in the resolver
  // RESOLVER_DELAY cycles after its beat. A block that needs an available outside count and comes earlier waits: it
  // leaves the block port with zero bits, and its position's entry keeps it in place of an earlier copy of the
  // position (only a disqualified candidate repeats one). Every other block leaves with its length. From the cycle
  // the counts are in, one entry a cycle is read, lowest position first, and its length and flag leave the deferred
  // port two cycles later. A disqualified candidate's last block clears the entries, and an entry read in that
  // block's cycle gives no result. The model steps in resolver cycles, one behind the block port.
  localparam int RESOLVER_DELAY = 7;
  localparam int COUNTS_AFTER_DECISION = 4;

  typedef struct {
    longint counts_in;    // resolver cycle from which the macroblock's outside counts serve
    bit     waits;
  } arrival_t;

  arrival_t   arrivals [$];
  bit         entry_held [7] = '{default: 0};
  BlockRecord entry_block [7];
  longint     entry_overtaken [7];    // resolver cycle when a later copy of the position passed without waiting
  longint     entries_counts_in = 0;
  BlockRecord result_blocks [$];
  longint     result_due [$];
  longint     previous_mb_end = -1000;
  longint     mb_previous_end = -1000;
  longint     mb_first_beat = 0;
  bit [6:0]   defer_gate_due = '0;    // a deferral in the resolver one cycle back, by entry

  // Cycles from the previous macroblock's last beat, for blocks that need an outside count
  int edge_latest_wait [27] = '{default: -1};
  int edge_earliest_pass [27] = '{default: -1};

  function automatic bit needs_outside(logic [4:0] blk, bit left_avail, bit top_avail);
    int x;
    int y;
    if (blk <= 5'd16) begin
      x = luma_x((blk == 5'd0) ? 0 : int'(blk) - 1);
      y = luma_y((blk == 5'd0) ? 0 : int'(blk) - 1);
    end else if (blk >= 5'd19) begin
      x = ((int'(blk) - 19) % 4) & 1;
      y = ((int'(blk) - 19) % 4) >> 1;
    end else begin
      return 0;
    end
    return ((x == 0) && left_avail) || ((y == 0) && top_avail);
  endfunction

  function automatic string block_text(BlockRecord block);
    return $sformatf("candidate %0d in_blk %0d (%0d bits, nonzero %0b)", block.cand, block.blk, block.bits,
                     block.nonzero);
  endfunction

  function automatic string entry_list();
    string list = "";
    for (int e = 0; e < 7; e++) begin
      if (entry_held[e]) begin
        list = {list, " ", block_text(entry_block[e])};
      end
    end
    return (list == "") ? " none" : list;
  endfunction

  // Arrivals
  always @(posedge clk) begin
    if (rst_n && beat_valid) begin
      arrival_t arrival;
      longint   decision;
      bit       needed;
      int       after;
      if (beat_mb_first) begin
        mb_previous_end = previous_mb_end;
        mb_first_beat = cycle;
      end
      decision = mb_previous_end + LATENCY;
      needed = needs_outside(beat_blk, beat_left_avail, beat_top_avail);
      arrival.counts_in = ((decision > mb_first_beat) ? decision : mb_first_beat) + COUNTS_AFTER_DECISION;
      arrival.waits = needed && (cycle + RESOLVER_DELAY < arrival.counts_in);
      after = int'(cycle - mb_previous_end);
      if (arrival.waits && (after > edge_latest_wait[beat_blk])) begin
        edge_latest_wait[beat_blk] = after;
      end
      if (needed && !arrival.waits
          && ((edge_earliest_pass[beat_blk] < 0) || (after < edge_earliest_pass[beat_blk]))) begin
        edge_earliest_pass[beat_blk] = after;
      end
      arrivals.push_back(arrival);
      if (beat_mb_last) begin
        previous_mb_end = cycle;
      end
    end
  end

  // Block port, resolver model and deferred port
  always @(posedge clk) begin
    defer_gate_due = '0;
    if (rst_n) begin
      longint     now;
      bit         have_block;
      BlockRecord block;
      arrival_t   arrival;
      bit         due;
      BlockRecord result;
      bit         dropped;
      int         picked;
      int         e;
      now = cycle - 1;
      have_block = 0;
      due = 0;
      dropped = 0;

      // Deferred port
      if ((result_due.size() != 0) && (result_due[0] == cycle)) begin
        due = 1;
        result = result_blocks.pop_front();
        void'(result_due.pop_front());
      end
      if (deferred_valid && !due) begin
        fail({$sformatf("deferred result of candidate %0d group %0d with %0d bits and nonzero %0b when none was due;",
                        deferred_cand, deferred_group, deferred_bits, deferred_nonzero),
              " entries:", entry_list()});
      end else if (!deferred_valid && due) begin
        fail({"no deferred result for ", block_text(result)});
      end else if (due && ((deferred_cand != 3'(result.cand)) || (deferred_group != 3'(result.group))
                           || ((result.bits >= 0) && (deferred_bits != 11'(result.bits)))
                           || (deferred_nonzero != result.nonzero))) begin
        fail({$sformatf("deferred result of candidate %0d group %0d with %0d bits and nonzero %0b, expected ",
                        deferred_cand, deferred_group, deferred_bits, deferred_nonzero), block_text(result)});
      end

      // The block in the resolver one cycle back
      if (block_valid) begin
        if ((expected_blocks.size() == 0) || (arrivals.size() == 0)) begin
          fail("block with none expected");
        end else begin
          have_block = 1;
          block = expected_blocks.pop_front();
          arrival = arrivals.pop_front();
          if (block_cand != 3'(block.cand)) begin
            fail($sformatf("block of candidate %0d, expected %0d", block_cand, block.cand));
          end
          if (block_nonzero != block.nonzero) begin
            fail({$sformatf("block left with nonzero %0b, expected ", block_nonzero), block_text(block)});
          end
        end
      end

      // A disqualified candidate's last block drops the entries, or else an entry is read once the counts are in
      if (have_block && block.last && block.bad) begin
        for (int k = 0; k < 7; k++) begin
          if (entry_held[k]) begin
            cover_dropped++;
            entry_held[k] = 0;
          end
        end
        dropped = 1;
      end
      picked = -1;
      for (int k = 6; k >= 0; k--) begin
        if (entry_held[k]) begin
          picked = k;
        end
      end
      if (!dropped && (picked >= 0) && (now >= entries_counts_in)) begin
        result_blocks.push_back(entry_block[picked]);
        result_due.push_back(cycle + 1);
        if ((entry_overtaken[picked] >= 0) && (now > entry_overtaken[picked])) begin
          cover_overtaken++;
        end
        entry_held[picked] = 0;
      end

      if (have_block) begin
        e = defer_entry(5'(block.blk));
        if (arrival.waits && (e < 0)) begin
          fail({"the resolver has no entry for a block that comes before its outside counts: ", block_text(block)});
        end else if (arrival.waits) begin
          if (block_bits != 11'd0) begin
            fail({$sformatf("block left with %0d bits while it waits: ", block_bits), block_text(block)});
          end
          if (!dropped) begin
            if (entry_held[e]) begin
              cover_replaced++;
            end
            entry_held[e] = 1;
            entry_block[e] = block;
            entry_overtaken[e] = -1;
            entries_counts_in = arrival.counts_in;
          end
          defer_gate_due[e] = 1'b1;
        end else begin
          if ((block.bits >= 0) && (block_bits != 11'(block.bits))) begin
            fail({$sformatf("block left with %0d bits, expected ", block_bits), block_text(block)});
          end
          if ((e >= 0) && entry_held[e] && (entry_overtaken[e] < 0)) begin
            entry_overtaken[e] = now;
          end
        end

        // A good candidate ends with nothing held and no result still to come
        if (block.last && !block.bad) begin
          if (due) begin
            fail({"deferred result in the cycle of its candidate's last block: ", block_text(result)});
          end
          for (int k = 0; k < 7; k++) begin
            if (entry_held[k]) begin
              fail({"candidate ended with a block still waiting: ", block_text(entry_block[k])});
              entry_held[k] = 0;
            end
          end
          if (result_due.size() != 0) begin
            fail({"deferred result due after its candidate ended: ", block_text(result_blocks[0])});
            result_blocks.delete();
            result_due.delete();
          end
        end
      end
    end
  end

  // Latency from each macroblock's last beat to its decision, and the decision port
  always @(posedge clk) begin
    if (rst_n) begin
      if (beat_valid && beat_mb_last) begin
        last_beat_cycles.push_back(cycle);
      end
      if (beat_valid && beat_mb_first && ((cycle - recent_win_cycle) <= 2)) begin
        cover_first_beat_near_win++;
      end
      if (win_valid) begin
        longint last_beat;
        last_beat = last_beat_cycles.pop_front();
        recent_win_cycle = cycle;
        if (cycle - last_beat != LATENCY) begin
          fail($sformatf("decision %0d cycles after the last beat", cycle - last_beat));
        end
        if (!dec_valid_q) begin
          fail("win_valid without dec_valid");
        end
      end
      if (beat_valid && beat_mb_first && win_valid) begin
        cover_first_beat_near_win++;
      end
      if (dec_valid_q && u_decide.entry_valid_q[1]) begin
        cover_two_held++;
      end
      if (dec_valid_q && dec_ready) begin
        if (expected_decisions.size() == 0) begin
          fail("decision with none expected");
        end else begin
          Macroblock mb;
          mb = expected_decisions.pop_front();
          if (dec_cand != 3'(mb.winner)) begin
            fail($sformatf("macroblock %0d decided candidate %0d, expected %0d", mb.index, dec_cand, mb.winner));
          end
          if (dec_cost != 34'(mb.expected_cost)) begin
            fail($sformatf("macroblock %0d cost %0d, expected %0d", mb.index, dec_cost, mb.expected_cost));
          end
          if (!mb.winner_bad && (dec_bits != 16'(mb.expected_bits))) begin
            fail($sformatf("macroblock %0d bits %0d, expected %0d", mb.index, dec_bits, mb.expected_bits));
          end
          if (macroblocks.size() > 0) begin
            if (mb == macroblocks[r1_index]) begin
              // hand count: DC 1, luma block 5 is 2 + 2, fifteen AC blocks 1 each, header 10, se(0) 1
              if (dec_bits != 16'd31) begin
                fail($sformatf("Intra16x16 single-level case gave %0d bits, hand count 31", dec_bits));
              end
            end
            if (mb == macroblocks[r2_index[0]]) begin
              // predicted QP stays 26, so delta 4 is se(4), 7 bits: header 20, Cb DC 6 + 3, Cr DC 1
              if (dec_bits != 16'd37) begin
                fail($sformatf("QP 26-30-30 with a zero pattern gave %0d bits, hand count 37", dec_bits));
              end
            end
            if (mb == macroblocks[r2_index[1]]) begin
              // predicted QP 30, so delta 0 is 1 bit
              if (dec_bits != 16'd31) begin
                fail($sformatf("QP 26-30-30 with a coded pattern gave %0d bits, hand count 31", dec_bits));
              end
            end
            if ((mb == macroblocks[duplicate_index]) && (dec_cand == 3'd5)) begin
              cover_duplicate_win++;
            end
            // hand count: header 20 and ue(0), no pattern, so no mb_qp_delta
            if ((mb == macroblocks[skip_off_index]) && ((dec_cand != 3'd5) || (dec_bits != 16'd21))) begin
              fail($sformatf("skip_disable beside a cheaper skip gave candidate %0d with %0d bits, hand count 5 with 21",
                             dec_cand, dec_bits));
            end
            for (int m = 1; m <= 3; m++) begin
              if ((mb == macroblocks[skip_off_index + m])
                  && ((dec_cand != 3'(m == 1 ? 2 : (m == 2 ? 3 : 0))) || (dec_bits != 16'(m == 1 ? 5 : (m == 2 ? 11 : 4)))
                      || (dec_cost != 34'(COST_DISQUALIFIED)))) begin
                fail($sformatf("skips alone under skip_disable, macroblock %0d: candidate %0d bits %0d cost %0d", m,
                               dec_cand, dec_bits, dec_cost));
              end
            end
            // hand count: header 20 and ue(3) after three skip winners
            if ((mb == macroblocks[skip_off_index + 4]) && ((dec_cand != 3'd5) || (dec_bits != 16'd25))) begin
              fail($sformatf("coded after three skip winners gave candidate %0d with %0d bits, hand count 5 with 25",
                             dec_cand, dec_bits));
            end
          end
        end
      end
    end
  end

  // CLOCK GATES
  // Each gated clock is sampled in the high phase of clk. u_nc is idle once every macroblock sent has been decided
  // and no beat, winner or BIST select has come for a few cycles, and u_decide once that decision has been taken
  // as well. In an idle cycle no gate of the unit may give an edge, the above-row SRAM gates included. A gate must
  // give an edge whenever the bench knows that a register behind it loads, up to two cycles before the unit's output
  // shows it.
  localparam int GATES = 45;
  localparam int GATE_COUNT = 1;
  localparam int GATE_SEEN = 7;
  localparam int GATE_WINNER = 8;
  localparam int GATE_REQUEST = 24;
  localparam int GATE_ACCESS = 25;
  localparam int GATE_OUTSIDE = 26;
  localparam int GATE_DEFER = 27;
  localparam int GATE_LATE = 34;
  localparam int GATE_CANDIDATE = 35;
  localparam int GATE_SRAM = 36;
  localparam int GATE_DECIDE = 38;
  localparam int HISTORY = 9;

  string            gate_name [GATES];
  logic [GATES-1:0] gate_clock;
  bit   [GATES-1:0] gate_idle = '0;
  bit   [GATES-1:0] gate_load [3] = '{default: '0};    // an edge due now, one cycle back or two back
  logic [GATES-1:0] gate_edges [3] = '{default: '0};
  int               gate_idle_checks [GATES] = '{default: 0};
  int               gate_load_checks [GATES] = '{default: 0};

  assign gate_clock[0] = u_nc.u_gate_macroblock.gclk;
  assign gate_clock[GATE_SEEN] = u_nc.u_gate_seen.gclk;
  assign gate_clock[GATE_REQUEST] = u_nc.u_gate_request.gclk;
  assign gate_clock[GATE_ACCESS] = u_nc.u_gate_access.gclk;
  assign gate_clock[GATE_OUTSIDE] = u_nc.u_gate_outside.gclk;
  assign gate_clock[GATE_LATE] = u_nc.u_gate_late.gclk;
  assign gate_clock[GATE_CANDIDATE] = u_nc.u_gate_candidate.gclk;
  assign gate_clock[GATE_SRAM] = u_nc.u_sram_above_even.u_gate.gclk;
  assign gate_clock[GATE_SRAM + 1] = u_nc.u_sram_above_odd.u_gate.gclk;
  assign gate_clock[GATE_DECIDE] = u_decide.u_gate_sum.gclk;
  assign gate_clock[GATE_DECIDE + 1] = u_decide.u_gate_length.gclk;
  assign gate_clock[GATE_DECIDE + 2] = u_decide.u_gate_product.gclk;
  assign gate_clock[GATE_DECIDE + 3] = u_decide.u_gate_cost.gclk;
  assign gate_clock[GATE_DECIDE + 4] = u_decide.u_gate_best.gclk;
  assign gate_clock[GATE_DECIDE + 5] = u_decide.u_gate_winner.gclk;
  assign gate_clock[GATE_DECIDE + 6] = u_decide.u_gate_entry.gclk;

  for (genvar i = 0; i < 7; i++) begin : gen_stage_gate
    assign gate_clock[GATE_DEFER + i] = u_nc.gen_defer[i].u_gate_defer.gclk;
  end

  for (genvar g = 0; g < 6; g++) begin : gen_count_gate
    assign gate_clock[GATE_COUNT + g] = u_nc.gen_own[g].u_gate_count.gclk;
  end

  for (genvar p = 0; p < 2; p++) begin : gen_parity_gate
    for (genvar c = 0; c < 8; c++) begin : gen_cand_gate
      assign gate_clock[GATE_WINNER + 8 * p + c] = u_nc.gen_parity[p].gen_cand[c].u_gate_winner.gclk;
    end
  end

  initial begin
    gate_name[0] = "u_nc.u_gate_macroblock";
    gate_name[GATE_SEEN] = "u_nc.u_gate_seen";
    gate_name[GATE_REQUEST] = "u_nc.u_gate_request";
    gate_name[GATE_ACCESS] = "u_nc.u_gate_access";
    gate_name[GATE_OUTSIDE] = "u_nc.u_gate_outside";
    gate_name[GATE_LATE] = "u_nc.u_gate_late";
    gate_name[GATE_CANDIDATE] = "u_nc.u_gate_candidate";
    gate_name[GATE_SRAM] = "u_nc.u_sram_above_even.u_gate";
    gate_name[GATE_SRAM + 1] = "u_nc.u_sram_above_odd.u_gate";
    gate_name[GATE_DECIDE] = "u_decide.u_gate_sum";
    gate_name[GATE_DECIDE + 1] = "u_decide.u_gate_length";
    gate_name[GATE_DECIDE + 2] = "u_decide.u_gate_product";
    gate_name[GATE_DECIDE + 3] = "u_decide.u_gate_cost";
    gate_name[GATE_DECIDE + 4] = "u_decide.u_gate_best";
    gate_name[GATE_DECIDE + 5] = "u_decide.u_gate_winner";
    gate_name[GATE_DECIDE + 6] = "u_decide.u_gate_entry";
    for (int i = 0; i < 7; i++) begin
      gate_name[GATE_DEFER + i] = $sformatf("u_nc.gen_defer[%0d].u_gate_defer", i);
    end
    for (int g = 0; g < 6; g++) begin
      gate_name[GATE_COUNT + g] = $sformatf("u_nc.gen_own[%0d].u_gate_count", g);
    end
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 8; c++) begin
        gate_name[GATE_WINNER + 8 * p + c] = $sformatf("u_nc.gen_parity[%0d].gen_cand[%0d].u_gate_winner", p, c);
      end
    end
  end

  // Beat bus history, entry 0 for this cycle
  typedef struct packed {
    logic        valid;
    logic [4:0]  blk;
    logic [2:0]  cand;
    logic        parity;
    logic        cand_first;
    logic        cand_last;
    logic        mb_first;
    logic        repeated;    // candidate ID already seen in the macroblock
  } bus_record_t;

  bus_record_t bus_history [HISTORY];
  int          history_depth = 0;
  logic        rst_before = 1'b0;
  logic [7:0]  ids_in_mb = '0;
  logic        repeated_candidate = 1'b0;

  // Activity seen by the bench
  int     sent_mbs = 0;
  int     won_mbs = 0;
  int     taken_mbs = 0;
  bit     mb_partial = 0;
  longint last_beat = -100;
  longint last_win = -100;
  longint last_bist = -100;
  longint last_result = -100;
  bit     next_done_first = 1;
  bit     [4:0] done_history = '0;          // cand_done, entry k for k cycles back
  bit     [4:0] done_first_history = '0;    // the first candidate of its macroblock
  bit     [4:0] done_last_history = '0;     // the last candidate of its macroblock

  function automatic int own_group(logic [4:0] blk);
    if ((blk == 5'd0) || (blk == 5'd17) || (blk == 5'd18)) begin
      return -1;
    end
    return ((blk >= 5'd19) ? (int'(blk) - 3) : (int'(blk) - 1)) / 4;
  endfunction

  // Blocks that keep a count for the left or above neighbours
  function automatic bit counted(logic [4:0] blk);
    return blk inside {5'd6, 5'd8, 5'd11, 5'd12, 5'd14, 5'd15, 5'd16, 5'd20, 5'd21, 5'd22, 5'd24, 5'd25, 5'd26};
  endfunction

  // Blocks that may wait for an outside count, in their entry order
  function automatic int defer_entry(logic [4:0] blk);
    case (blk)
      5'd0: return 0;
      5'd1: return 1;
      5'd2: return 2;
      5'd3: return 3;
      5'd5: return 4;
      5'd6: return 5;
      5'd9: return 6;
      default: return -1;
    endcase
  endfunction

  always @(posedge clk) begin
    bus_record_t now;
    bit          nc_idle;
    bit          decide_idle;
    int          held_decisions;
    gate_idle = '0;
    for (int k = 0; k < 3; k++) begin
      gate_load[k] = '0;
    end
    // The reset is released by a nonblocking assignment at a rising edge, so checks start one edge later
    if ((rst_n !== 1'b1) || (rst_before !== 1'b1)) begin
      history_depth = 0;
    end else begin
      // History
      if (beat_valid && beat_mb_first) ids_in_mb = '0;
      if (beat_valid && beat_cand_first) begin
        repeated_candidate = ids_in_mb[beat_cand];
        ids_in_mb[beat_cand] = 1'b1;
      end
      now.valid = beat_valid;
      now.blk = beat_blk;
      now.cand = beat_cand;
      now.parity = beat_parity;
      now.cand_first = beat_cand_first;
      now.cand_last = beat_cand_last;
      now.mb_first = beat_mb_first;
      now.repeated = repeated_candidate;
      for (int k = HISTORY - 1; k > 0; k--) begin
        bus_history[k] = bus_history[k - 1];
      end
      bus_history[0] = now;
      history_depth = (history_depth < HISTORY) ? history_depth + 1 : HISTORY;
      done_history = {done_history[3:0], cand_done};
      done_first_history = {done_first_history[3:0], cand_done && next_done_first};
      done_last_history = {done_last_history[3:0], cand_done && cand_mb_last};
      if (cand_done) next_done_first = cand_mb_last;

      // Activity
      if (beat_valid) begin
        last_beat = cycle;
        mb_partial = !beat_mb_last;
        if (beat_mb_last) sent_mbs++;
      end
      if (win_valid) begin
        last_win = cycle;
        won_mbs++;
      end
      if (bist_select) last_bist = cycle;
      if (block_valid || deferred_valid || cand_done) last_result = cycle;
      held_decisions = won_mbs - taken_mbs;
      if (dec_valid_q && dec_ready) taken_mbs++;

      // Idle cycles
      nc_idle = !mb_partial && (sent_mbs == won_mbs) && (cycle - last_beat >= 10) && (cycle - last_win >= 4)
             && (cycle - last_bist >= 2);
      decide_idle = !mb_partial && (sent_mbs == won_mbs) && (cycle - last_result >= 5) && !dec_valid_q;
      for (int g = 0; g < GATE_DECIDE; g++) begin
        gate_idle[g] = nc_idle;
      end
      for (int g = GATE_DECIDE; g < GATES; g++) begin
        gate_idle[g] = decide_idle;
      end

      // Loads in u_nc, where a block reaches the resolver seven cycles after its beat
      gate_load[0][0] = beat_valid && beat_mb_first;
      if ((history_depth >= 8) && bus_history[7].valid) begin
        bus_record_t block;
        block = bus_history[7];
        if (own_group(block.blk) >= 0) gate_load[0][GATE_COUNT + own_group(block.blk)] = 1'b1;
        if (block.cand_first) gate_load[0][GATE_SEEN] = 1'b1;
        if (!block.repeated && (block.cand_first || block.cand_last || counted(block.blk))) begin
          gate_load[0][GATE_WINNER + 8 * block.parity + block.cand] = 1'b1;
        end
        gate_load[0][GATE_CANDIDATE] = 1'b1;
      end
      gate_load[0][GATE_REQUEST] = (beat_valid && (beat_mb_first || beat_mb_last)) || win_valid;
      gate_load[0][GATE_ACCESS] = win_valid;
      gate_load[0][GATE_OUTSIDE] = win_valid || bist_select;

      gate_load[2][GATE_LATE] = deferred_valid;

      // Loads in u_decide, along its pipeline from cand_done
      gate_load[0][GATE_DECIDE] = block_valid || deferred_valid || cand_done;
      gate_load[0][GATE_DECIDE + 1] = done_history[0];
      gate_load[0][GATE_DECIDE + 2] = done_history[1];
      gate_load[0][GATE_DECIDE + 3] = done_history[2];
      gate_load[0][GATE_DECIDE + 4] = done_first_history[3];
      gate_load[0][GATE_DECIDE + 5] = done_last_history[4];
      gate_load[0][GATE_DECIDE + 6] = done_last_history[4] || (dec_valid_q && dec_ready && (held_decisions >= 2));
    end
    rst_before = rst_n;
  end

  always @(posedge clk) begin
    #0.2;
    gate_edges[2] = gate_edges[1];
    gate_edges[1] = gate_edges[0];
    gate_edges[0] = gate_clock;

    // A deferral comes from the deferred port's model as its block leaves, and its entry loaded one cycle before
    for (int e = 0; e < 7; e++) begin
      if (defer_gate_due[e]) gate_load[1][GATE_DEFER + e] = 1'b1;
    end

    for (int g = 0; g < GATES; g++) begin
      if (gate_idle[g]) begin
        gate_idle_checks[g]++;
        if (gate_edges[0][g] !== 1'b0) fail($sformatf("%s gave a clock edge in an idle cycle", gate_name[g]));
      end
      for (int k = 0; k < 3; k++) begin
        if (gate_load[k][g]) begin
          gate_load_checks[g]++;
          if (gate_edges[k][g] !== 1'b1) fail($sformatf("%s gave no clock edge for a load", gate_name[g]));
        end
      end
    end
  end

  // The SRAM gates have no load check of their own
  task automatic check_gate_coverage();
    int idle_fewest = -1;
    int load_fewest = -1;
    for (int g = 0; g < GATES; g++) begin
      if (gate_idle_checks[g] == 0) fail($sformatf("%s never checked in an idle cycle", gate_name[g]));
      if ((idle_fewest < 0) || (gate_idle_checks[g] < idle_fewest)) idle_fewest = gate_idle_checks[g];
      if ((g != GATE_SRAM) && (g != GATE_SRAM + 1)) begin
        if (gate_load_checks[g] == 0) fail($sformatf("%s never checked for a load", gate_name[g]));
        if ((load_fewest < 0) || (gate_load_checks[g] < load_fewest)) load_fewest = gate_load_checks[g];
      end
    end
    $display("clock gates: %0d gates, at least %0d idle cycles and %0d loads checked on each", GATES, idle_fewest,
             load_fewest);
  endtask

  // Beat bus held and no beat, so that the unit can go idle
  task automatic hold_bus(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      beat_valid <= 1'b0;
    end
  endtask

  // RUN
  int seed = 1;
  int limit;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ longint'(seed) * 64'h2545_f491_4f6c_dd1d;
    end
    for (int q = 0; q < 52; q++) begin
      lambda_table[q] = chance(10) ? 16'd0 : (chance(70) ? 16'(pick(1, 200)) : 16'(random32()));
    end
    for (int i = 0; i < 16; i++) begin
      left_luma[i] = 0;
    end
    for (int j = 0; j < 4; j++) begin
      left_cb[j] = 0;
      left_cr[j] = 0;
    end

    // Stimulus, in order: directed cases, then pictures of each width
    add_i16_one_level();
    add_qp_sequence(0);
    add_qp_sequence(1);
    add_duplicate_case();
    add_skip_run_slice_case();
    add_skip_disable_case();
    add_repeated_position_case();
    add_edge_timing_case();
    add_picture(1, 40, 10, 8);
    add_short_macroblock();
    build_skip_disable = 1;
    add_picture(2, 40, 10, 8);
    build_skip_disable = 0;
    add_picture(45, 140, 3, 6);
    add_picture(480, 483, 1, 2);
    build_skip_disable = 1;
    add_picture(7, 60, 5, 8);
    build_skip_disable = 0;
    add_after_bist_case();
    add_picture(3, 9, 5, 8);

    repeat (5) begin
      @(posedge clk);
    end
    rst_n <= 1'b1;
    @(posedge clk);
    hold_bus(40);

    fork
      begin
        foreach (macroblocks[m]) begin
          // dec_ready phases by position in the run
          if ((m % 150) == 60) begin
            stall_cycles = 1500;
          end else if ((m % 150) == 100) begin
            ready_mode = 1;
          end else if ((m % 150) == 130) begin
            ready_mode = 2;
          end else if ((m % 150) == 140) begin
            ready_mode = 0;
          end
          drive_macroblock(macroblocks[m]);
          if (m == 0) begin
            hold_bus(1);
            while (busy) begin
              hold_bus(1);
            end
            hold_bus(40);
          end
        end
        drive_idle();
        ready_mode = 0;
        driver_done = 1;
      end
    join

    limit = 0;
    while (((expected_decisions.size() != 0) || busy) && (limit < 2000)) begin
      @(posedge clk);
      limit++;
    end
    repeat (40) begin
      @(posedge clk);
    end
    check_gate_coverage();

    // Results
    if (expected_decisions.size() != 0) begin
      fail($sformatf("%0d decisions never came", expected_decisions.size()));
    end
    if (expected_cands.size() != 0) begin
      fail($sformatf("%0d candidates never finished", expected_cands.size()));
    end
    if (busy) begin
      fail("busy after the last decision");
    end

    // Coverage goals
    for (int b = 0; b < 27; b++) begin
      if ((b != 17) && (b != 18)) begin
        for (int l = 0; l < 2; l++) begin
          for (int t = 0; t < 2; t++) begin
            if (cover_avail[b][l][t] == 0) begin
              fail($sformatf("block %0d never seen with left %0d top %0d", b, l, t));
            end
          end
        end
        for (int k = 0; k < 4; k++) begin
          if (cover_class[b][k] == 0) begin
            fail($sformatf("block %0d never took nC class %0d", b, k));
          end
        end
      end
    end
    for (int s = 0; s < 7; s++) begin
      if (cover_deferred[s] == 0) begin
        fail($sformatf("deferred position %0d never used", s));
      end
    end
    if (cover_ties == 0) fail("no tie");
    if (cover_bad_winner == 0) fail("no disqualified winner");
    if (cover_skip_winner == 0) fail("no skip winner");
    if (cover_long_run == 0) fail("no skip run of two or more");
    if (cover_qp_wrap == 0) fail("no wrapped mb_qp_delta");
    if (cover_i16_ac_one_quadrant == 0) fail("no Intra16x16 candidate with AC in one quadrant");
    if (cover_two_held == 0) fail("never two decisions held");
    if (cover_first_beat_near_win == 0) fail("no first beat near a decision");
    if (cover_duplicate_win == 0) fail("the first of a repeated ID never won");
    if (cover_skip_off_cheapest == 0) fail("no skip under skip_disable was the cheapest candidate");
    if (cover_skip_off_winner == 0) fail("no macroblock of skips alone under skip_disable");
    if (cover_overtaken == 0) fail("no waiting block resolved after a later copy of its position went out");
    if (cover_replaced == 0) fail("no waiting block replaced by a later copy of its position");
    if (cover_dropped == 0) fail("no waiting block dropped by a disqualified candidate");
    if (edge_latest_wait[9] != 9) fail("luma 8 never waited 9 cycles after the previous macroblock's last beat");
    if (edge_earliest_pass[11] != 11) fail("luma 10 never came 11 cycles after the previous macroblock's last beat");
    if (expected_blocks.size() != 0) fail($sformatf("%0d blocks never left the block port", expected_blocks.size()));

    $display("macroblocks %0d, cycles %0d, ties %0d, disqualified winners %0d, skip winners %0d, wrapped deltas %0d",
             macroblocks.size(), cycle, cover_ties, cover_bad_winner, cover_skip_winner, cover_qp_wrap);
    $display("skip_disable: %0d macroblocks with a cheaper skip left out, %0d won by a skip", cover_skip_off_cheapest,
             cover_skip_off_winner);
    $display("waiting blocks resolved after a later copy of their position went out: %0d", cover_overtaken);
    $display("waiting blocks replaced by a later copy: %0d, dropped by a disqualified candidate: %0d", cover_replaced,
             cover_dropped);
    $display("latest wait of in_blk 0 1 2 3 5 6 9, cycles after the previous last beat: %0d %0d %0d %0d %0d %0d %0d",
             edge_latest_wait[0], edge_latest_wait[1], edge_latest_wait[2], edge_latest_wait[3], edge_latest_wait[5],
             edge_latest_wait[6], edge_latest_wait[9]);
    $display("earliest of in_blk 11 19 20 21 23 24 25 that needs an outside count: %0d %0d %0d %0d %0d %0d %0d",
             edge_earliest_pass[11], edge_earliest_pass[19], edge_earliest_pass[20], edge_earliest_pass[21],
             edge_earliest_pass[23], edge_earliest_pass[24], edge_earliest_pass[25]);
    $display("deferred blocks by position %0d %0d %0d %0d %0d %0d %0d, two held %0d cycles, first beats near a decision %0d",
             cover_deferred[0], cover_deferred[1], cover_deferred[2], cover_deferred[3], cover_deferred[4],
             cover_deferred[5], cover_deferred[6], cover_two_held, cover_first_beat_near_win);
    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "cbe_decide_tb failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $fatal(1, "cbe_decide_tb timed out");
  end

endmodule
