// Unit testbench of the memory BIST sequencer on ten SRAM wrappers.
`timescale 1ns / 100fs

module cbe_mbist_tb;

  localparam int SRAMS = 10;
  localparam int WORDS = 256;
  localparam int BACKGROUNDS = 7;
  localparam int RUN_CYCLES = 17923;
  localparam int RUN_CYCLES_MAX = 18500;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4444 clk = ~clk;

  // DEVICE
  logic        start = 1'b0;
  logic        busy;
  logic        done;
  logic        bist_select;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;
  logic        bist_check;
  logic [63:0] bist_expect;
  logic        bist_clear;
  logic [SRAMS-1:0] bist_fail;

  cbe_mbist dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .start       (start),
    .busy        (busy),
    .done        (done),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear)
  );

  // The functional side of every wrapper is idle.
  for (genvar i = 0; i < SRAMS; i++) begin : gen_sram
    logic [63:0] rdata;

    cbe_sram_256x64 u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (1'b0),
      .ce          (1'b0),
      .we          (1'b0),
      .addr        (8'h00),
      .wdata       (64'h0),
      .rdata       (rdata),
      .bist_select (bist_select),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[i])
    );
  end

  int errors = 0;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      errors++;
      $error("%s: %h, expected %h", what, got, want);
    end
  endtask

  // REFERENCE SEQUENCE
  // March C- over seven backgrounds in turn. Value 0 of the checkerboard is
  // 0x5555... at even and 0xAAAA... at odd addresses, and every other
  // background writes the same word at every address.
  typedef struct packed {
    logic        write;
    logic [7:0]  address;
    logic [63:0] data;
  } operation_t;

  operation_t expected_ops [$];

  function automatic logic [63:0] pattern(input int background, input int address, input int value);
    logic [63:0] word;
    case (background)
      0: word = 64'h0000_0000_0000_0000;
      1: word = address[0] ? 64'haaaa_aaaa_aaaa_aaaa : 64'h5555_5555_5555_5555;
      2: word = 64'hcccc_cccc_cccc_cccc;
      3: word = 64'hf0f0_f0f0_f0f0_f0f0;
      4: word = 64'hff00_ff00_ff00_ff00;
      5: word = 64'hffff_0000_ffff_0000;
      default: word = 64'hffff_ffff_0000_0000;
    endcase
    return value != 0 ? ~word : word;
  endfunction

  function automatic void build_reference();
    // element: direction, then up to two operations as read(0)/write(1) and value
    int elements [6][5] = '{
      '{0, 1, 0, -1, 0},
      '{0, 0, 0, 1, 1},
      '{0, 0, 1, 1, 0},
      '{1, 0, 0, 1, 1},
      '{1, 0, 1, 1, 0},
      '{0, 0, 0, -1, 0}
    };
    expected_ops.delete();
    for (int background = 0; background < BACKGROUNDS; background++) begin
      for (int e = 0; e < 6; e++) begin
        for (int i = 0; i < WORDS; i++) begin
          int address;
          address = elements[e][0] != 0 ? WORDS - 1 - i : i;
          expected_ops.push_back('{elements[e][1] != 0, 8'(address), pattern(background, address, elements[e][2])});
          if (elements[e][3] >= 0) begin
            expected_ops.push_back('{elements[e][3] != 0, 8'(address), pattern(background, address, elements[e][4])});
          end
        end
      end
    end
  endfunction

  // SCOREBOARD
  // Every SRAM operation is compared with the reference, and each read must be
  // followed by a check of its expected word in the next cycle.
  bit          scoreboard_on = 1'b0;
  bit          read_pending = 1'b0;
  logic [63:0] read_expected;
  int          clears = 0;
  int          dones = 0;
  int          busy_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && scoreboard_on) begin
      if (bist_check !== read_pending) begin
        errors++;
        $error("bist_check is %b after a cycle with read %b", bist_check, read_pending);
      end else if (read_pending && bist_expect !== read_expected) begin
        errors++;
        $error("bist_expect %h, expected %h", bist_expect, read_expected);
      end
      read_pending = 1'b0;
      if (bist_ce) begin
        if (!bist_select) begin
          errors++;
          $error("SRAM access without bist_select");
        end
        if (expected_ops.size() == 0) begin
          errors++;
          $error("SRAM access past the end of the test");
        end else begin
          operation_t want;
          want = expected_ops.pop_front();
          if (bist_we !== want.write || bist_addr !== want.address || (want.write && bist_wdata !== want.data)) begin
            errors++;
            $error("operation %s %h data %h, expected %s %h data %h", bist_we ? "write" : "read", bist_addr,
                   bist_wdata, want.write ? "write" : "read", want.address, want.data);
          end
          if (!want.write) begin
            read_pending = 1'b1;
            read_expected = want.data;
          end
        end
      end
      if (bist_clear) clears++;
      if (done) dones++;
      if (busy) busy_cycles++;
    end
  end

  // RUNS
  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  // One whole run; returns the fail bits and checks the sequence and timing.
  task automatic run_bist(input string what, output logic [SRAMS-1:0] fails);
    int cycles;
    build_reference();
    clears = 0;
    dones = 0;
    busy_cycles = 0;
    scoreboard_on = 1'b1;
    pulse_start();
    check({what, ": busy after start"}, 64'(busy), 64'h1);
    cycles = 0;
    while (busy && cycles < RUN_CYCLES_MAX) begin
      @(negedge clk);
      cycles++;
      if (cycles == 1000) begin
        // a start while running is ignored
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        cycles++;
      end
    end
    repeat (3) @(negedge clk);
    scoreboard_on = 1'b0;
    check({what, ": finished"}, 64'(busy), 64'h0);
    check({what, ": every operation issued"}, 64'(expected_ops.size()), 64'h0);
    check({what, ": one clear"}, 64'(clears), 64'h1);
    check({what, ": one done"}, 64'(dones), 64'h1);
    check({what, ": select released"}, 64'(bist_select), 64'h0);
    check({what, ": busy cycles"}, 64'(busy_cycles), 64'(RUN_CYCLES));
    fails = bist_fail;
    $display("%s: busy for %0d cycles, fail bits %b", what, busy_cycles, fails);
  endtask

  // The done pulse must come after the last check has reached the fail bits.
  always @(posedge clk) begin
    if (done && bist_check) begin
      errors++;
      $error("done in the cycle of a check");
    end
  end

  // WATCHDOG
  initial begin
    #400us;
    $error("watchdog: the bench did not finish");
    $finish;
  end

  // SEQUENCE
  initial begin
    logic [SRAMS-1:0] fails;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check("idle after reset", {busy, done, bist_select, bist_ce, bist_check, bist_clear}, 0);
    check("fail bits after reset", 64'(bist_fail), 64'h0);

    run_bist("clean", fails);
    check("clean run", 64'(fails), 64'h0);

    // stuck-at faults on one read bit of each SRAM in turn, alternately 0 and 1
    for (int k = 0; k < SRAMS; k++) begin
      case (k)
        0: force gen_sram[0].u_sram.u_ram.rd_out[5] = 1'b0;
        1: force gen_sram[1].u_sram.u_ram.rd_out[18] = 1'b1;
        2: force gen_sram[2].u_sram.u_ram.rd_out[31] = 1'b0;
        3: force gen_sram[3].u_sram.u_ram.rd_out[44] = 1'b1;
        4: force gen_sram[4].u_sram.u_ram.rd_out[57] = 1'b0;
        5: force gen_sram[5].u_sram.u_ram.rd_out[6] = 1'b1;
        6: force gen_sram[6].u_sram.u_ram.rd_out[19] = 1'b0;
        7: force gen_sram[7].u_sram.u_ram.rd_out[32] = 1'b1;
        8: force gen_sram[8].u_sram.u_ram.rd_out[45] = 1'b0;
        default: force gen_sram[9].u_sram.u_ram.rd_out[58] = 1'b1;
      endcase
      run_bist($sformatf("SRAM %0d stuck bit", k), fails);
      check($sformatf("stuck bit in SRAM %0d", k), 64'(fails), 64'(1) << k);
      case (k)
        0: release gen_sram[0].u_sram.u_ram.rd_out[5];
        1: release gen_sram[1].u_sram.u_ram.rd_out[18];
        2: release gen_sram[2].u_sram.u_ram.rd_out[31];
        3: release gen_sram[3].u_sram.u_ram.rd_out[44];
        4: release gen_sram[4].u_sram.u_ram.rd_out[57];
        5: release gen_sram[5].u_sram.u_ram.rd_out[6];
        6: release gen_sram[6].u_sram.u_ram.rd_out[19];
        7: release gen_sram[7].u_sram.u_ram.rd_out[32];
        8: release gen_sram[8].u_sram.u_ram.rd_out[45];
        default: release gen_sram[9].u_sram.u_ram.rd_out[58];
      endcase
    end

    // the next start clears the fail bits
    run_bist("clean after faults", fails);
    check("clean after faults", 64'(fails), 64'h0);

    // an address line stuck low, so that two words alias
    force gen_sram[6].u_sram.ram_addr[5] = 1'b0;
    run_bist("SRAM 6 address bit 5 stuck at 0", fails);
    check("address fault in SRAM 6", 64'(fails), 64'h040);
    release gen_sram[6].u_sram.ram_addr[5];

    // Bits 20 and 21 of SRAM 2 are written as one. Only the checkerboard,
    // where neighbouring bits differ, can find this.
    force gen_sram[2].u_sram.ram_wdata[20] = bist_wdata[21];
    run_bist("SRAM 2 bits 20 and 21 coupled", fails);
    check("coupling fault in SRAM 2", 64'(fails), 64'h004);
    release gen_sram[2].u_sram.ram_wdata[20];

    // Bits 20 and 22 differ only in bit 1 of their index, so only the
    // 0xCCCC... background writes them apart.
    force gen_sram[9].u_sram.ram_wdata[22] = bist_wdata[20];
    run_bist("SRAM 9 bits 20 and 22 coupled", fails);
    check("coupling fault in SRAM 9", 64'(fails), 64'h200);
    release gen_sram[9].u_sram.ram_wdata[22];

    // Bits 20 and 52 differ only in bit 5 of their index, so only the last
    // background, 0xFFFFFFFF00000000, writes them apart.
    force gen_sram[5].u_sram.ram_wdata[52] = bist_wdata[20];
    run_bist("SRAM 5 bits 20 and 52 coupled", fails);
    check("coupling fault in SRAM 5", 64'(fails), 64'h020);
    release gen_sram[5].u_sram.ram_wdata[52];

    // a core reset in mid-run stops it; the first start after it runs whole
    repeat (2000) @(negedge clk);
    pulse_start();
    repeat (1500) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    check("reset in mid-run", {busy, done, bist_select, bist_ce, bist_check, bist_clear}, 0);
    repeat (2) @(negedge clk);
    check("fail bits in reset", 64'(bist_fail), 64'h0);
    rst_n = 1'b1;
    run_bist("first run after reset", fails);
    check("first run after reset", 64'(fails), 64'h0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
