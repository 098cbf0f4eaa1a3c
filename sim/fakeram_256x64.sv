// Simulation model of the 256x64 SRAM macro with write-replace and optional faults.

// Only the testbench reads the fault flags.
// verilator lint_off DECLFILENAME
// verilator lint_off UNUSEDSIGNAL
package fakeram_fault;
  bit released = 1'b0;                  // the testbench sets it to lift the fault
  bit named [10] = '{default: 1'b0};    // SRAMs that found their number
  bit placed [10] = '{default: 1'b0};   // SRAMs that took the fault
endpackage
// verilator lint_on UNUSEDSIGNAL
// verilator lint_on DECLFILENAME

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  // FAULTS
  // +sram_fault names the fault and +fault_sram the SRAM, numbered as the BIST_FAIL bits are. Each model finds
  // its number in its instance path, which keeps the RTL's names in the flat netlists too.
  localparam logic [7:0] STUCK_WORD = 8'h5a;
  localparam int         STUCK_BIT = 37;
  localparam logic       STUCK_VALUE = 1'b1;
  localparam int         ADDRESS_BIT = 6;
  localparam logic       ADDRESS_VALUE = 1'b1;
  localparam logic [7:0] AGGRESSOR_WORD = 8'h93;
  localparam int         AGGRESSOR_BIT = 20;
  localparam logic [7:0] VICTIM_WORD = 8'h2c;
  localparam int         VICTIM_BIT = 45;

  int number = -1;
  bit stuck_fault = 1'b0;      // one cell always reads STUCK_VALUE
  bit address_fault = 1'b0;    // words that differ only in ADDRESS_BIT share one cell
  bit coupling_fault = 1'b0;   // a write raising the aggressor bit inverts the victim bit

  function automatic int position(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return i;
    end
    return -1;
  endfunction

  function automatic int sram_number(string path);
    int bank;
    if (position(path, "above_even") >= 0) return 8;
    if (position(path, "above_odd") >= 0) return 9;
    bank = position(path, "gen_bank[");
    if (bank < 0) return -1;
    bank = path.substr(bank + 9, bank + 9).atoi();
    if (bank < 0 || bank > 3) return -1;
    if (position(path, "sram_even") >= 0) return 2 * bank;
    if (position(path, "sram_odd") >= 0) return 2 * bank + 1;
    return -1;
  endfunction

  initial begin
    string kind;
    int selected;
    number = sram_number($sformatf("%m"));
    if (number >= 0) begin
      fakeram_fault::named[number] = 1'b1;
      if ($value$plusargs("sram_fault=%s", kind) && $value$plusargs("fault_sram=%d", selected) && selected == number) begin
        stuck_fault = kind == "stuck";
        address_fault = kind == "address";
        coupling_fault = kind == "coupling";
        if (stuck_fault || address_fault || coupling_fault) begin
          fakeram_fault::placed[number] = 1'b1;
          $display("fakeram_256x64: %s fault in SRAM %0d, %m", kind, number);
        end
      end
    end
  end

  function automatic logic [7:0] decoded(logic [7:0] at);
    logic [7:0] mapped;
    mapped = at;
    if (address_fault && !fakeram_fault::released) mapped[ADDRESS_BIT] = ADDRESS_VALUE;
    return mapped;
  endfunction

  function automatic logic [63:0] stored(logic [7:0] at);
    logic [63:0] word;
    word = mem[decoded(at)];
    if (stuck_fault && !fakeram_fault::released && at == STUCK_WORD) word[STUCK_BIT] = STUCK_VALUE;
    return word;
  endfunction

  function automatic logic couples(logic [7:0] at, logic [63:0] data);
    return coupling_fault && !fakeram_fault::released && at == AGGRESSOR_WORD &&
           !mem[AGGRESSOR_WORD][AGGRESSOR_BIT] && data[AGGRESSOR_BIT];
  endfunction

  // ACCESS
  // A write access returns the old word, and the output holds between accesses.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= stored(addr_in);
      if (we_in) begin
        mem[decoded(addr_in)] <= wd_in;
        if (couples(addr_in, wd_in)) begin
          mem[VICTIM_WORD][VICTIM_BIT] <= !mem[VICTIM_WORD][VICTIM_BIT];
        end
      end
    end
  end

endmodule
