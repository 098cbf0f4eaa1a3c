// Simulation model of the 256x64 SRAM macro with write-replace and optional faults.

// Only the testbench reads the fault flags.
// verilator lint_off DECLFILENAME
// verilator lint_off UNUSEDSIGNAL
package fakeram_fault;
  bit released = 1'b0;                  // the testbench sets it to lift the fault
  bit named [10] = '{default: 1'b0};    // SRAMs that found their number
  bit placed [10] = '{default: 1'b0};   // SRAMs that took a fault

  typedef string items_t[$];

  // Plusarg lists are comma-separated, so one run can fault several SRAMs
  function automatic items_t items(string text);
    items_t list;
    int from = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        list.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
    end
    return list;
  endfunction

  // An SRAM number is one or two decimal digits, since atoi reads other text as 0
  function automatic int sram_index(string text);
    if (text.len() < 1 || text.len() > 2) return -1;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9") return -1;
    end
    return text.atoi();
  endfunction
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
  // +sram_fault names the faults and +fault_sram their SRAMs, in two lists of equal length, with SRAMs numbered as
  // the BIST_FAIL bits are. Each model finds its number in its instance path, which keeps the RTL's names in the flat
  // netlists too.
  localparam logic [7:0] STUCK_WORD = 8'h5a;
  localparam int         STUCK_BIT = 37;
  localparam logic       STUCK_VALUE = 1'b1;
  localparam int         ADDRESS_BIT = 6;
  localparam logic       ADDRESS_VALUE = 1'b1;
  localparam logic [7:0] AGGRESSOR_WORD = 8'h93;
  localparam int         AGGRESSOR_BIT = 20;
  localparam logic [7:0] VICTIM_WORD = 8'h2c;
  localparam int         VICTIM_BIT = 45;
  localparam logic [7:0] BASE_WORD = 8'hb7;
  localparam int         BASE_BIT = 26;

  int number = -1;
  bit stuck_fault = 1'b0;      // one cell always reads STUCK_VALUE
  bit address_fault = 1'b0;    // words that differ only in ADDRESS_BIT share one cell
  bit coupling_fault = 1'b0;   // a write raising the aggressor bit inverts the victim bit
  bit npsf_fault = 1'b0;       // the base cell reads inverted while its four neighbours hold its complement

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
    string kind_list;
    string sram_list;
    fakeram_fault::items_t kinds;
    fakeram_fault::items_t srams;
    string path;
    path = $sformatf("%m");
    number = sram_number(path);
    if (number >= 0) begin
      fakeram_fault::named[number] = 1'b1;
      if ($value$plusargs("sram_fault=%s", kind_list) && $value$plusargs("fault_sram=%s", sram_list)) begin
        kinds = fakeram_fault::items(kind_list);
        srams = fakeram_fault::items(sram_list);
        if (kinds.size() == srams.size()) begin
          foreach (kinds[i]) begin
            if (fakeram_fault::sram_index(srams[i]) == number) begin
              stuck_fault |= kinds[i] == "stuck";
              address_fault |= kinds[i] == "address";
              coupling_fault |= kinds[i] == "coupling";
              npsf_fault |= kinds[i] == "npsf";
              if (kinds[i] == "stuck" || kinds[i] == "address" || kinds[i] == "coupling" || kinds[i] == "npsf") begin
                fakeram_fault::placed[number] = 1'b1;
                $display("fakeram_256x64: %s fault in SRAM %0d, %s", kinds[i], number, path);
              end
            end
          end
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
    if (npsf_fault && !fakeram_fault::released && at == BASE_WORD && surrounded()) word[BASE_BIT] = !word[BASE_BIT];
    return word;
  endfunction

  // Static NPSF. The neighbours are the same bit in the words above and below and the two bits beside it, and
  // only while all four hold the complement does the base cell read as they do. The stored bit is kept.
  function automatic logic surrounded();
    logic base;
    base = mem[BASE_WORD][BASE_BIT];
    return mem[BASE_WORD - 8'd1][BASE_BIT] == !base && mem[BASE_WORD + 8'd1][BASE_BIT] == !base &&
           mem[BASE_WORD][BASE_BIT - 1] == !base && mem[BASE_WORD][BASE_BIT + 1] == !base;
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
