// Unit testbench of the register port, its handshake and its resets.
`timescale 1ns / 100fs

module cbe_regs_tb;

  localparam logic [31:0] BLOCK_ID = 32'h4342_4503;
  localparam int LAMBDA_ENTRIES = 52;
  localparam int BIST_CYCLES = 200;
  localparam logic [15:0] UNLISTED [9] = '{16'h0005, 16'h003f, 16'h0074, 16'h007f, 16'h0080, 16'h00c5, 16'h1041,
                                          16'h8002, 16'hffff};

  // CLOCKS
  // reg_clk starts at an odd offset so that its edges walk across clk.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.4444 clk = ~clk;

  initial begin
    #1.37;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // RESETS, AS AT THE TOP
  logic rst_pin_n = 1'b0;
  logic reg_rst_pin_n = 1'b0;
  logic core_rst_n;
  logic port_rst_n;
  logic handshake_rst_n;

  cbe_sync u_rst_sync (.clk(clk), .d(rst_pin_n), .q(core_rst_n));
  cbe_sync u_reg_rst_sync (.clk(reg_clk), .d(reg_rst_pin_n), .q(port_rst_n));
  cbe_sync u_reg_rst_core_sync (.clk(clk), .d(reg_rst_pin_n), .q(handshake_rst_n));

  // DEVICE
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = 16'h0000;
  logic [31:0] reg_wdata = 32'h0;
  logic        reg_ack_q;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        in_enable;
  logic        skip_disable;
  logic [4:0]  error_set = 5'b0;
  logic        idle = 1'b1;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [9:0]  bist_fail = 10'b0;
  logic [5:0]  lambda_qp = 6'd0;
  logic [15:0] lambda_value;

  cbe_regs dut (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rst_handshake_n (handshake_rst_n),
    .test_enable     (1'b0),
    .reg_clk         (reg_clk),
    .reg_rst_n       (port_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack_q       (reg_ack_q),
    .reg_rdata       (reg_rdata),
    .in_enable       (in_enable),
    .error_set       (error_set),
    .idle            (idle),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .lambda_qp       (lambda_qp),
    .lambda_value    (lambda_value),
    .skip_disable    (skip_disable)
  );

  assign reg_ack = reg_ack_q && port_rst_n;

  // CHECKING
  int errors = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      errors++;
      $error("%s: read %h, expected %h", what, got, want);
    end
  endtask

  // BIST CONTROLLER MODEL
  // Busy for BIST_CYCLES after a start, with done in the last busy cycle.
  int bist_count = 0;
  int bist_starts = 0;

  assign bist_busy = bist_count != 0;
  assign bist_done = bist_count == 1;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      bist_count <= 0;
    end else if (bist_start) begin
      bist_count <= BIST_CYCLES;
    end else if (bist_count != 0) begin
      bist_count <= bist_count - 1;
    end
    if (bist_start) begin
      bist_starts++;
      if (bist_busy || !idle) begin
        errors++;
        $error("BIST started while busy or not idle");
      end
    end
  end

  // HANDSHAKE MONITOR
  // An acknowledge rises only for a request that the host still holds, and
  // never while the port is in reset.
  logic ack_seen = 1'b0;
  int   acks = 0;

  always @(posedge reg_clk) begin
    ack_seen <= reg_ack;
    if (reg_ack && !port_rst_n) begin
      errors++;
      $error("reg_ack high while the register port is in reset");
    end
    if (reg_ack && !ack_seen) begin
      acks++;
      if (!reg_req) begin
        errors++;
        $error("reg_ack rose with no request");
      end
    end
  end

  // The core takes no request while the register port is in reset. A start
  // then could only come from a request left over from before the reset.
  always @(posedge clk) begin
    if (dut.start && !port_rst_n) begin
      errors++;
      $error("the core took a request while the register port was in reset");
    end
  end

  // HOST
  // Fields change half a nanosecond after a reg_clk edge. After the
  // acknowledge they are scrambled to show that the block no longer uses them.
  bit host_abort = 1'b0;

  task automatic host_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] rdata, output bit acked);
    int wait_cycles;
    acked = 1'b0;
    rdata = 'x;
    @(posedge reg_clk);
    #0.5;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (!reg_ack && !host_abort && wait_cycles < 60);
    if (host_abort) begin
      #0.5;
      reg_req = 1'b0;
      return;
    end
    if (!reg_ack) begin
      errors++;
      $error("no acknowledge for address %h", address);
    end
    acked = 1'b1;
    rdata = reg_rdata;
    #0.5;
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    wait_cycles = 0;
    while (reg_ack && wait_cycles < 60) begin
      @(posedge reg_clk);
      wait_cycles++;
    end
    if (reg_ack) begin
      errors++;
      $error("reg_ack stuck high after address %h", address);
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    host_access(1'b1, address, data, unused, acked);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit acked;
    host_access(1'b0, address, 32'h0, data, acked);
  endtask

  task automatic read_check(input string what, input logic [15:0] address, input logic [31:0] want);
    logic [31:0] data;
    reg_read(address, data);
    check(what, data, want);
  endtask

  // RESET CONTROL
  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    rst_pin_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_pin_n = 1'b1;
  endtask

  task automatic wait_core_released();
    while (!core_rst_n) @(posedge clk);
  endtask

  // REGISTER CHECKS
  logic [15:0] lambda_shadow [LAMBDA_ENTRIES];

  task automatic check_reset_values(input string when);
    read_check({when, " ID"}, 16'h0000, BLOCK_ID);
    read_check({when, " CTRL"}, 16'h0001, 32'h0000_0001);
    read_check({when, " STATUS"}, 16'h0002, 32'h0000_0100);
    read_check({when, " BIST"}, 16'h0003, 32'h0000_0000);
    read_check({when, " BIST_FAIL"}, 16'h0004, {22'b0, bist_fail});
    for (int i = 0; i < LAMBDA_ENTRIES; i++) begin
      read_check($sformatf("%s LAMBDA[%0d]", when, i), 16'h0040 + 16'(i), 32'h0);
    end
    check({when, " in_enable"}, 32'(in_enable), 32'h1);
    check({when, " skip_disable"}, 32'(skip_disable), 32'h0);
  endtask

  // CTRL read back and its two outputs
  task automatic ctrl_check(input string what, input logic [1:0] want);
    read_check({what, " CTRL"}, 16'h0001, {30'b0, want});
    check({what, " in_enable"}, 32'(in_enable), 32'(want[0]));
    check({what, " skip_disable"}, 32'(skip_disable), 32'(want[1]));
  endtask

  task automatic check_lambda_port();
    for (int qp = 0; qp < 64; qp++) begin
      @(negedge clk);
      lambda_qp = 6'(qp);
      #0.1;
      check($sformatf("lambda_value at QP %0d", qp), 32'(lambda_value),
            qp < LAMBDA_ENTRIES ? 32'(lambda_shadow[qp]) : 32'h0);
    end
  endtask

  task automatic test_registers();
    // CTRL, each field on its own
    reg_write(16'h0001, 32'hffff_fffe);
    ctrl_check("IN_EN cleared, SKIP_DIS set", 2'b10);
    reg_write(16'h0001, 32'h0000_0001);
    ctrl_check("IN_EN set, SKIP_DIS cleared", 2'b01);
    reg_write(16'h0001, 32'hffff_ffff);
    ctrl_check("CTRL written with ones", 2'b11);
    reg_write(16'h0001, 32'hffff_fffc);
    ctrl_check("CTRL fields cleared", 2'b00);
    reg_write(16'h0001, 32'h0000_0002);
    ctrl_check("SKIP_DIS alone", 2'b10);
    reg_write(16'h0001, 32'h0000_0001);
    ctrl_check("IN_EN alone", 2'b01);

    // ID is read-only
    reg_write(16'h0000, 32'h0);
    read_check("ID after write", 16'h0000, BLOCK_ID);

    // LAMBDA table, with the unused upper half of the data set
    for (int i = 0; i < LAMBDA_ENTRIES; i++) begin
      lambda_shadow[i] = 16'($urandom);
      reg_write(16'h0040 + 16'(i), {16'hdead, lambda_shadow[i]});
    end
    for (int i = 0; i < LAMBDA_ENTRIES; i++) begin
      read_check($sformatf("LAMBDA[%0d]", i), 16'h0040 + 16'(i), {16'h0, lambda_shadow[i]});
    end
    check_lambda_port();

    // Unlisted addresses read zero and ignore writes
    foreach (UNLISTED[k]) begin
      reg_write(UNLISTED[k], 32'hffff_ffff);
      read_check($sformatf("unlisted %h", UNLISTED[k]), UNLISTED[k], 32'h0);
    end
    for (int i = 0; i < LAMBDA_ENTRIES; i++) begin
      read_check($sformatf("LAMBDA[%0d] after unlisted writes", i), 16'h0040 + 16'(i), {16'h0, lambda_shadow[i]});
    end
    read_check("CTRL after unlisted writes", 16'h0001, 32'h1);
    read_check("STATUS after unlisted writes", 16'h0002, 32'h0000_0100);

    // BIST_FAIL follows the wrappers' bits
    @(negedge clk);
    bist_fail = 10'h2a5;
    read_check("BIST_FAIL", 16'h0004, 32'h0000_02a5);
    @(negedge clk);
    bist_fail = 10'h000;
    read_check("BIST_FAIL clear", 16'h0004, 32'h0);
  endtask

  // STATUS
  task automatic pulse_error(input logic [4:0] bits);
    @(negedge clk);
    error_set = bits;
    @(negedge clk);
    error_set = 5'b0;
  endtask

  // A one-cycle error pulse lined up with the cycle that performs a clearing
  // write: offset -1 is the cycle before, 0 the same cycle, 1 the cycle after.
  task automatic status_race(input int offset, input logic [4:0] bit_mask, input logic [31:0] want);
    pulse_error(5'h1f);
    read_check("STATUS before race", 16'h0002, 32'h0000_011f);
    fork
      reg_write(16'h0002, 32'h0000_001f);
      begin
        @(negedge clk iff dut.start);
        repeat (offset + 1) @(negedge clk);
        error_set = bit_mask;
        @(negedge clk);
        error_set = 5'b0;
      end
    join
    read_check($sformatf("STATUS after clear with error at offset %0d", offset), 16'h0002, want);
    reg_write(16'h0002, 32'h0000_001f);
    read_check("STATUS cleared", 16'h0002, 32'h0000_0100);
  endtask

  task automatic test_status();
    for (int b = 0; b < 5; b++) begin
      pulse_error(5'(1 << b));
      read_check($sformatf("STATUS bit %0d set", b), 16'h0002, 32'h0000_0100 | (32'h1 << b));
      reg_write(16'h0002, ~(32'h1 << b));
      read_check($sformatf("STATUS bit %0d kept by a zero write", b), 16'h0002, 32'h0000_0100 | (32'h1 << b));
      reg_write(16'h0002, 32'h1 << b);
      read_check($sformatf("STATUS bit %0d cleared", b), 16'h0002, 32'h0000_0100);
    end
    pulse_error(5'b10110);
    reg_write(16'h0002, 32'h0000_0004);
    read_check("STATUS partial clear", 16'h0002, 32'h0000_0112);
    reg_write(16'h0002, 32'h0000_001f);

    @(negedge clk);
    idle = 1'b0;
    read_check("STATUS with IDLE low", 16'h0002, 32'h0000_0000);
    @(negedge clk);
    idle = 1'b1;

    // W1C race: the bit set in the clearing cycle stays set
    status_race(-1, 5'b00100, 32'h0000_0100);
    status_race(0, 5'b00100, 32'h0000_0104);
    status_race(1, 5'b00100, 32'h0000_0104);
    status_race(0, 5'b10001, 32'h0000_0111);
  endtask

  // BIST
  task automatic wait_bist_idle();
    while (bist_busy) @(posedge clk);
  endtask

  task automatic test_bist();
    int starts;

    read_check("BIST at rest", 16'h0003, 32'h0);

    // an accepted start, and a second one while busy
    starts = bist_starts;
    @(negedge clk);
    bist_fail = 10'h000;
    reg_write(16'h0003, 32'h0000_0001);
    check("start pulses", 32'(bist_starts - starts), 32'd1);
    read_check("BIST busy", 16'h0003, 32'h0000_0001);
    reg_write(16'h0003, 32'h0000_0001);
    check("start while busy", 32'(bist_starts - starts), 32'd1);
    wait_bist_idle();
    read_check("BIST passed", 16'h0003, 32'h0000_0006);

    // a failing run, then its fail bits
    @(negedge clk);
    reg_write(16'h0003, 32'h0000_0001);
    check("second start", 32'(bist_starts - starts), 32'd2);
    read_check("BIST busy again, DONE and PASS cleared", 16'h0003, 32'h0000_0001);
    @(negedge clk);
    bist_fail = 10'h201;
    wait_bist_idle();
    read_check("BIST failed", 16'h0003, 32'h0000_0002);
    read_check("BIST_FAIL after run", 16'h0004, 32'h0000_0201);

    // writing zero starts nothing
    reg_write(16'h0003, 32'h0000_0000);
    check("zero write", 32'(bist_starts - starts), 32'd2);

    // refused while not idle, then cleared by an accepted start
    @(negedge clk);
    idle = 1'b0;
    reg_write(16'h0003, 32'hffff_ffff);
    check("start while not idle", 32'(bist_starts - starts), 32'd2);
    read_check("BIST refused", 16'h0003, 32'h0000_000a);
    @(negedge clk);
    idle = 1'b1;
    bist_fail = 10'h000;
    reg_write(16'h0003, 32'h0000_0001);
    check("start after refusal", 32'(bist_starts - starts), 32'd3);
    read_check("REFUSED and DONE cleared by start", 16'h0003, 32'h0000_0001);
    wait_bist_idle();
    read_check("BIST passed again", 16'h0003, 32'h0000_0006);
  endtask

  // CORE RESET DURING AN ACCESS
  // The reset pin falls `delay` after the request. An access performed before
  // the core enters reset is acknowledged with the value it read, even while
  // the core is in reset, and a write performed in the cycle the core enters
  // reset is undone by it. A request that reaches the core while it is in
  // reset is performed after it, on reset values.
  int core_cases_before = 0;
  int core_cases_after = 0;
  int core_cases_ack_in_reset = 0;
  int core_cases_first_cycle = 0;

  task automatic core_reset_during_access(input real delay, input logic write);
    logic [31:0] data;
    bit acked;
    int performed_before;
    int performed_after;
    bit first_cycle;
    bit ack_in_reset;
    bit saw_reset;
    bit prior_core_rst_n;

    reg_write(16'h0047, 32'h0000_beef);
    reg_write(16'h0001, 32'h2);
    performed_before = 0;
    performed_after = 0;
    first_cycle = 1'b0;
    ack_in_reset = 1'b0;
    saw_reset = 1'b0;
    prior_core_rst_n = 1'b1;
    fork
      host_access(write, write ? 16'h0001 : 16'h0047, 32'h0000_0002, data, acked);
      begin
        @(posedge reg_clk);
        #(0.5 + delay);
        rst_pin_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_pin_n = 1'b1;
      end
      repeat (200) begin
        @(posedge clk);
        if (dut.access_q) begin
          if (saw_reset) performed_after++;
          else performed_before++;
        end
        if (dut.start && !prior_core_rst_n) first_cycle = 1'b1;
        if (!core_rst_n) saw_reset = 1'b1;
        if (reg_ack && !core_rst_n) ack_in_reset = 1'b1;
        prior_core_rst_n = core_rst_n;
      end
    join
    check($sformatf("core reset at %.2f ns: acknowledged", delay), 32'(acked), 32'h1);
    check($sformatf("core reset at %.2f ns: performed once", delay), 32'(performed_before + performed_after), 32'h1);
    if (!write) begin
      check($sformatf("core reset at %.2f ns: read data", delay), data, performed_before != 0 ? 32'h0000_beef : 32'h0);
    end
    // The write clears IN_EN and sets SKIP_DIS, which the reset returns to 1 and 0 unless the write follows it.
    ctrl_check($sformatf("core reset at %.2f ns:", delay), (write && performed_after != 0) ? 2'b10 : 2'b01);
    read_check($sformatf("core reset at %.2f ns: LAMBDA[7]", delay), 16'h0047, 32'h0);
    if (performed_before != 0) core_cases_before++;
    if (performed_after != 0) core_cases_after++;
    if (ack_in_reset) core_cases_ack_in_reset++;
    if (first_cycle) core_cases_first_cycle++;
  endtask

  // REGISTER PORT RESET DURING AN ACCESS
  // The pin is held low for 15.1 ns, and the host abandons its request once
  // its port is in reset. The write is performed whole or not at all, the
  // core keeps its registers, and no acknowledge follows.
  int port_cases_performed = 0;
  int port_cases_dropped = 0;

  task automatic port_reset_during_access(input real delay, input logic [15:0] value);
    logic [31:0] data;
    logic [31:0] previous;
    bit acked;

    reg_read(16'h0049, previous);
    reg_write(16'h0001, 32'h2);
    pulse_error(5'b01000);
    fork
      host_access(1'b1, 16'h0049, {16'h0, value}, data, acked);
      begin
        @(posedge reg_clk);
        #(0.5 + delay);
        reg_rst_pin_n = 1'b0;
        #15.1;
        reg_rst_pin_n = 1'b1;
      end
      begin
        @(posedge reg_clk);
        @(negedge port_rst_n);
        host_abort = 1'b1;
      end
    join
    check($sformatf("port reset at %.2f ns: in_enable kept", delay), 32'(in_enable), 32'h0);
    check($sformatf("port reset at %.2f ns: skip_disable kept", delay), 32'(skip_disable), 32'h1);
    while (!port_rst_n) @(posedge reg_clk);
    host_abort = 1'b0;
    reg_read(16'h0049, data);
    if (data[15:0] == value && previous[15:0] != value) begin
      port_cases_performed++;
    end else if (data == previous) begin
      port_cases_dropped++;
    end else begin
      errors++;
      $error("port reset at %.2f ns: LAMBDA[9] is %h, neither %h nor %h", delay, data, previous, value);
    end
    ctrl_check($sformatf("port reset at %.2f ns: kept", delay), 2'b10);
    read_check($sformatf("port reset at %.2f ns: STATUS kept", delay), 16'h0002, 32'h0000_0108);
    reg_write(16'h0002, 32'h0000_001f);
    reg_write(16'h0001, 32'h1);
  endtask

  // A CTRL write cut by a port reset sets both fields or neither
  int ctrl_cases_performed = 0;
  int ctrl_cases_dropped = 0;

  task automatic port_reset_during_ctrl_write(input real delay);
    logic [31:0] data;
    bit acked;

    reg_write(16'h0001, 32'h1);
    fork
      host_access(1'b1, 16'h0001, 32'h0000_0002, data, acked);
      begin
        @(posedge reg_clk);
        #(0.5 + delay);
        reg_rst_pin_n = 1'b0;
        #15.1;
        reg_rst_pin_n = 1'b1;
      end
      begin
        @(posedge reg_clk);
        @(negedge port_rst_n);
        host_abort = 1'b1;
      end
    join
    while (!port_rst_n) @(posedge reg_clk);
    host_abort = 1'b0;
    reg_read(16'h0001, data);
    if (data == 32'h2) begin
      ctrl_cases_performed++;
    end else if (data == 32'h1) begin
      ctrl_cases_dropped++;
    end else begin
      errors++;
      $error("port reset at %.2f ns: CTRL write of 2 left %h", delay, data);
    end
    check($sformatf("port reset at %.2f ns: in_enable as read", delay), 32'(in_enable), 32'(data[0]));
    check($sformatf("port reset at %.2f ns: skip_disable as read", delay), 32'(skip_disable), 32'(data[1]));
    reg_write(16'h0001, 32'h1);
  endtask

  // A request raised in the first reg_clk cycle after the port reset ends
  task automatic port_reset_then_access(input logic [15:0] address, input logic [31:0] want);
    logic [31:0] data;
    bit acked;
    @(posedge reg_clk);
    reg_rst_pin_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #0.3;
    reg_rst_pin_n = 1'b1;
    @(posedge port_rst_n);
    #0.5;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    repeat (20) begin
      @(posedge reg_clk);
      if (reg_ack) break;
    end
    check($sformatf("first access after port reset to %h: acknowledged", address), 32'(reg_ack), 32'h1);
    check($sformatf("first access after port reset to %h: data", address), reg_rdata, want);
    #0.5;
    reg_req = 1'b0;
    while (reg_ack) @(posedge reg_clk);
  endtask

  // Core reset alone with SKIP_DIS set, then an access raised as the core leaves reset
  task automatic core_reset_then_access();
    reg_write(16'h0001, 32'h3);
    ctrl_check("before core reset", 2'b11);
    core_reset_pulse(5);
    check("skip_disable in core reset", 32'(skip_disable), 32'h0);
    wait_core_released();
    read_check("first access after core reset", 16'h0001, 32'h1);
    check("skip_disable after core reset", 32'(skip_disable), 32'h0);
  endtask

  // WATCHDOG
  initial begin
    #2ms;
    $error("watchdog: the bench did not finish");
    $finish;
  end

  // SEQUENCE
  initial begin
    repeat (6) @(posedge reg_clk);
    rst_pin_n = 1'b1;
    reg_rst_pin_n = 1'b1;
    wait_core_released();
    while (!port_rst_n) @(posedge reg_clk);

    check_reset_values("after reset");
    test_registers();
    test_status();
    test_bist();

    core_reset_pulse(4);
    wait_core_released();
    check_reset_values("after core reset");
    for (int i = 0; i < LAMBDA_ENTRIES; i++) lambda_shadow[i] = 16'h0;
    check_lambda_port();

    for (int step = 0; step < 96; step++) begin
      core_reset_during_access(0.31 * step, step[0]);
    end
    check("cases performed before a core reset", 32'(core_cases_before != 0), 32'h1);
    check("cases acknowledged during a core reset", 32'(core_cases_ack_in_reset != 0), 32'h1);
    check("cases held through a core reset", 32'(core_cases_after != 0), 32'h1);
    check("cases started in the first cycle after a core reset", 32'(core_cases_first_cycle != 0), 32'h1);
    core_reset_then_access();

    for (int step = 0; step < 64; step++) begin
      port_reset_during_access(0.47 * step, 16'(16'h1000 + step));
    end
    check("cases performed before a port reset", 32'(port_cases_performed != 0), 32'h1);
    check("cases dropped by a port reset", 32'(port_cases_dropped != 0), 32'h1);
    for (int step = 0; step < 32; step++) begin
      port_reset_during_ctrl_write(0.47 * step);
    end
    check("CTRL writes performed before a port reset", 32'(ctrl_cases_performed != 0), 32'h1);
    check("CTRL writes dropped by a port reset", 32'(ctrl_cases_dropped != 0), 32'h1);
    port_reset_then_access(16'h0000, BLOCK_ID);
    reg_write(16'h0001, 32'h3);
    port_reset_then_access(16'h0001, 32'h3);
    check("skip_disable kept through a port reset", 32'(skip_disable), 32'h1);

    $display("core reset cases: %0d before, %0d after, %0d acknowledged in reset, %0d in the first cycle",
             core_cases_before, core_cases_after, core_cases_ack_in_reset, core_cases_first_cycle);
    $display("port reset cases: %0d performed, %0d dropped", port_cases_performed, port_cases_dropped);
    $display("CTRL writes cut by a port reset: %0d performed, %0d dropped", ctrl_cases_performed, ctrl_cases_dropped);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
