// Serial scan test of a final netlist against a reference loaded in parallel.
`timescale 1ns/10fs
module scan_capture_tb;

  localparam real SHIFT_NS = 10.0;

  logic       serial_clk = 1'b0;
  logic       serial_reg_clk = 1'b0;
  logic       serial_scan_en = 1'b1;
  logic [7:0] serial_scan_in = '0;
  wire  [7:0] serial_scan_out;
  logic       reference_clk = 1'b0;
  logic       reference_reg_clk = 1'b0;
  logic       reference_scan_en = 1'b1;
  logic [7:0] reference_scan_in = '0;
  wire  [7:0] reference_scan_out;

  logic [CELLS-1:0] reference_load = '0;

  `include "scan_capture.svh"

  // PATTERN DATA
  logic [LONGEST-1:0] load_bits [PATTERNS * CHAINS];
  logic [LONGEST-1:0] expect_value [PATTERNS * CHAINS];
  logic [LONGEST-1:0] expect_care [PATTERNS * CHAINS];
  logic [INPUTS-1:0]  pi_bits [PATTERNS];
  logic [OUTPUTS-1:0] po_value [PATTERNS];
  logic [OUTPUTS-1:0] po_care [PATTERNS];
  logic [LONGEST-1:0] parity [2 * CHAINS];

  // RESETS IN CAPTURE
  // The protocol holds both resets high from the first capture cycle to the last, and a pattern that pulses
  // either one is an error of the pattern.
  logic in_capture = 1'b0;
  int   capture_pattern = -1;
  int   reset_errors = 0;
  always @(rst_n_port or reg_rst_n_port or in_capture) begin
    if (in_capture) begin
      assert (rst_n_port === 1'b1 && reg_rst_n_port === 1'b1)
      else begin
        reset_errors++;
        $error("reset low in the capture of pattern %0d: rst_n %b, reg_rst_n %b", capture_pattern, rst_n_port,
               reg_rst_n_port);
      end
    end
  end

  // RESULTS
  int compared [CHAINS];
  int masked [CHAINS];
  int mismatches [CHAINS];
  int changed [CHAINS];
  int expected_compared [CHAINS];
  int expected_mismatches [CHAINS];
  int pattern_mismatches [PATTERNS];
  int pattern_masked [PATTERNS];
  int po_compared = 0;
  int po_masked = 0;
  int po_mismatches = 0;
  int unloads = 0;
  int reported = 0;

  // Reference state after each capture, with the bits that the four-state run leaves unknown
  logic [CELLS-1:0] captured;
  logic [CELLS-1:0] captured_known;
  int reference_file = 0;

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  // Serial and reference images of the output ports are compared at the end of capture's first cycle
  task automatic check_outputs(int pattern);
    logic serial_bit;
    logic reference_bit;
    bit care;
    string line = "";
    for (int o = 0; o < OUTPUTS; o++) begin
      serial_bit = serial_po[o];
      reference_bit = reference_po[o];
`ifdef TWO_STATE
      care = po_care[pattern][o];
`else
      care = known(reference_bit);
`endif
      line = {line, known(reference_bit) ? (reference_bit ? "1" : "0") : "X"};
      if (!care) begin
        po_masked++;
        continue;
      end
      po_compared++;
      if (serial_bit !== reference_bit || (po_care[pattern][o] && serial_bit !== po_value[pattern][o])) begin
        po_mismatches++;
        pattern_mismatches[pattern]++;
        if (reported++ < 20) begin
          $display("MISMATCH pattern %0d output %0d: serial %b, reference %b, pattern file %s", pattern, o,
                   serial_bit, reference_bit, po_care[pattern][o] ? (po_value[pattern][o] ? "1" : "0") : "X");
        end
      end
    end
    if (reference_file != 0) $fdisplay(reference_file, "po %s", line);
  endtask

  // One shift cycle: data at the start, scan outputs strobed at 4 ns, the rising edge at 5 ns
  task automatic shift(int pattern, int cycle);
    logic bit_in;
    logic bit_out;
    logic reference_bit;
    int position;
    int index;
    bit care;
    for (int c = 0; c < CHAINS; c++) begin
      if (pattern < PATTERNS && cycle >= LONGEST - LENGTH[c]) begin
        position = LONGEST - 1 - cycle;
        bit_in = load_bits[pattern * CHAINS + c][position] ^ parity[c][position];
      end else begin
        bit_in = 1'b0;
      end
      serial_scan_in[c] = bit_in;
    end
    #4;
    if (pattern > 0) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= LENGTH[c]) continue;
        position = LENGTH[c] - 1 - cycle;
        index = OFFSET[c] + position;
        bit_out = serial_scan_out[c] ^ parity[CHAINS + c][position];
        reference_bit = captured[index];
`ifdef TWO_STATE
        care = expect_care[(pattern - 1) * CHAINS + c][position];
`else
        care = captured_known[index];
`endif
        if (!care) begin
          masked[c]++;
          pattern_masked[pattern - 1]++;
        end else begin
          compared[c]++;
          changed[c] += reference_bit !== load_bits[(pattern - 1) * CHAINS + c][position];
          if (bit_out !== reference_bit) begin
            mismatches[c]++;
            pattern_mismatches[pattern - 1]++;
            if (reported++ < 20) begin
              $display("MISMATCH pattern %0d chain %0d position %0d: serial %b, reference %b", pattern - 1, c,
                       position, bit_out, reference_bit);
            end
          end
        end
        if (HAS_EXPECTED && expect_care[(pattern - 1) * CHAINS + c][position]) begin
          expected_compared[c]++;
          if (bit_out !== expect_value[(pattern - 1) * CHAINS + c][position]) begin
            expected_mismatches[c]++;
            pattern_mismatches[pattern - 1]++;
            if (reported++ < 20) begin
              $display("MISMATCH pattern %0d chain %0d position %0d: serial %b, pattern file %b", pattern - 1, c,
                       position, bit_out, expect_value[(pattern - 1) * CHAINS + c][position]);
            end
          end
        end
      end
    end
    #1;
    serial_clk = 1'b1;
    serial_reg_clk = 1'b1;
    #5;
    serial_clk = 1'b0;
    serial_reg_clk = 1'b0;
  endtask

  // The reference takes every flop's state at once from its load port, in an edge of its own beside the last
  // shift edge
  task automatic load_reference(int pattern);
    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < LENGTH[c]; p++) begin
        reference_load[OFFSET[c] + p] = load_bits[pattern * CHAINS + c][p];
      end
    end
    reference_scan_en = 1'b1;
    #5;
    reference_clk = 1'b1;
    reference_reg_clk = 1'b1;
    #5;
    reference_clk = 1'b0;
    reference_reg_clk = 1'b0;
  endtask

  // CAPTURE
  // A dead cycle with the pattern's inputs, clk twice at the core period, reg_clk once, and a dead cycle
  task automatic capture(int pattern);
    serial_scan_en = 1'b0;
    reference_scan_en = 1'b0;
    serial_scan_in = '0;
    capture_pattern = pattern;
    in_capture = 1'b1;
    apply_inputs(pi_bits[pattern]);
    #9;
    check_outputs(pattern);
    #1;
    repeat (2) begin
      serial_clk = 1'b1;
      reference_clk = 1'b1;
      #(CORE_PERIOD_NS / 2.0);
      serial_clk = 1'b0;
      reference_clk = 1'b0;
      #(CORE_PERIOD_NS / 2.0);
    end
    #5;
    serial_reg_clk = 1'b1;
    reference_reg_clk = 1'b1;
    #5;
    serial_reg_clk = 1'b0;
    reference_reg_clk = 1'b0;
    #10;
    in_capture = 1'b0;
    rest_inputs();
    for (int i = 0; i < CELLS; i++) begin
      captured[i] = reference_state[i];
      captured_known[i] = known(reference_state[i]);
    end
    serial_scan_en = 1'b1;
  endtask

  function automatic string state_text(int pattern, int c);
    string text = "";
    for (int p = 0; p < LENGTH[c]; p++) begin
      text = {text, captured_known[OFFSET[c] + p] ? (captured[OFFSET[c] + p] ? "1" : "0") : "X"};
    end
    return text;
  endfunction

  function automatic string load_text(int pattern, int c);
    string text = "";
    for (int p = 0; p < LENGTH[c]; p++) begin
      text = {text, load_bits[pattern * CHAINS + c][p] ? "1" : "0"};
    end
    return text;
  endfunction

  function automatic string input_text(int pattern);
    string text = "";
    for (int i = 0; i < INPUTS; i++) begin
      text = {text, pi_bits[pattern][i] ? "1" : "0"};
    end
    return text;
  endfunction

  string data;
  string reference_name;
  int failed_patterns;
  bit pass;

  initial begin
    if (!$value$plusargs("data=%s", data)) data = ".";
    $readmemb({data, "/load.mem"}, load_bits);
    $readmemb({data, "/expect_value.mem"}, expect_value);
    $readmemb({data, "/expect_care.mem"}, expect_care);
    $readmemb({data, "/pi.mem"}, pi_bits);
    $readmemb({data, "/po_value.mem"}, po_value);
    $readmemb({data, "/po_care.mem"}, po_care);
    $readmemb({data, "/parity.mem"}, parity);
    if ($value$plusargs("reference=%s", reference_name)) begin
      reference_file = $fopen(reference_name, "w");
      $fdisplay(reference_file, "# reference states of %s after capture, unknown bits as X", PATTERN_FILE);
      $fdisplay(reference_file, "design cbe");
      $fdisplay(reference_file, "inputs %s", INPUT_NAMES);
      $fdisplay(reference_file, "outputs %s", OUTPUT_NAMES);
      $fdisplay(reference_file, "chains %0d", CHAINS);
    end
    for (int c = 0; c < CHAINS; c++) begin
      compared[c] = 0;
      masked[c] = 0;
      mismatches[c] = 0;
      changed[c] = 0;
      expected_compared[c] = 0;
      expected_mismatches[c] = 0;
    end
    for (int k = 0; k < PATTERNS; k++) begin
      pattern_mismatches[k] = 0;
      pattern_masked[k] = 0;
    end

    // TEST SETUP
    rest_inputs();
    #(2 * SHIFT_NS);

    // PATTERNS
    // The unload of each pattern overlaps the load of the next, and a last shift unloads the last pattern
    for (int k = 0; k <= PATTERNS; k++) begin
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        if (k < PATTERNS && cycle == LONGEST - 1) begin
          fork
            shift(k, cycle);
            load_reference(k);
          join
        end else begin
          shift(k, cycle);
        end
      end
      if (k < PATTERNS) begin
        $display("LOADED pattern %0d at %0t", k, $time);
        if (reference_file != 0) begin
          $fdisplay(reference_file, "pattern %0d", k);
          $fdisplay(reference_file, "pi %s", input_text(k));
        end
        capture(k);
        unloads++;
        if (reference_file != 0) begin
          for (int c = 0; c < CHAINS; c++) $fdisplay(reference_file, "load %0d %s", c, load_text(k, c));
          for (int c = 0; c < CHAINS; c++) $fdisplay(reference_file, "unload %0d %s", c, state_text(k, c));
          $fdisplay(reference_file, "end");
        end
      end
    end
    if (reference_file != 0) $fclose(reference_file);

    // RESULT
    pass = reset_errors == 0 && po_mismatches == 0 && unloads == PATTERNS;
    for (int c = 0; c < CHAINS; c++) begin
      $display("CHAIN %0d length %0d compared %0d masked %0d mismatches %0d expected_compared %0d expected_mismatches %0d changed %0d",
               c, LENGTH[c], compared[c], masked[c], mismatches[c], expected_compared[c], expected_mismatches[c],
               changed[c]);
      pass &= mismatches[c] == 0 && expected_mismatches[c] == 0 && compared[c] > 0;
    end
    failed_patterns = 0;
    for (int k = 0; k < PATTERNS; k++) begin
      $display("PATTERN %0d masked %0d mismatches %0d", k, pattern_masked[k], pattern_mismatches[k]);
      failed_patterns += pattern_mismatches[k] != 0;
    end
    $display("OUTPUTS compared %0d masked %0d mismatches %0d", po_compared, po_masked, po_mismatches);
    $display("RESETS errors %0d", reset_errors);
    $display("SCAN %s: %0d patterns, %0d failed, core period %0.4f ns", pass ? "PASS" : "FAIL", unloads,
             failed_patterns, CORE_PERIOD_NS);
    if (!pass) $error("scan test failed");
    $finish;
  end

endmodule

// The reference's SRAMs read unknown data in the four-state run. Verilator has no unknown, so there they keep the
// model, and the four-state run's unknowns mask what they read.
module scan_unknown_ram (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
`ifdef TWO_STATE
  fakeram_256x64 u_ram (.*);
`else
  assign rd_out = 'x;
`endif
endmodule
