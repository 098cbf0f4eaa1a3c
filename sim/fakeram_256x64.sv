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

  // INTRA-WORD COUPLING
  // +word_fault lists kinds and +word_fault_seed draws where they sit. Each kind is planted twice, once between two
  // bits of equal parity and once between two of unequal parity. Every fault takes an SRAM of its own, and SRAMs
  // that +fault_sram names keep their fixed fault alone, so that one run can hold both.
  localparam int WORD_STATE = 0;        // the victim reads the aggressor's stored value
  localparam int WORD_RISE = 1;         // a write raising the aggressor sets the victim
  localparam int WORD_FALL = 2;         // a write lowering the aggressor clears the victim

  typedef struct packed {
    logic [3:0] sram;
    logic [1:0] kind;
    logic       equal_parity;
    logic [7:0] word;
    logic [5:0] aggressor;
    logic [5:0] victim;
  } word_fault_t;

  typedef word_fault_t word_faults_t[$];

  function automatic int word_kind(string text);
    if (text == "state") return WORD_STATE;
    if (text == "rise") return WORD_RISE;
    if (text == "fall") return WORD_FALL;
    return -1;
  endfunction

  function automatic string word_kind_name(int kind);
    case (kind)
      WORD_STATE: return "state";
      WORD_RISE:  return "rise";
      WORD_FALL:  return "fall";
      default:    return "unknown";
    endcase
  endfunction

  function automatic string word_fault_text(word_fault_t fault);
    string parity = "unequal";
    if (fault.equal_parity) parity = "equal";
    return $sformatf("%s coupling fault, %s parity, in SRAM %0d, word 0x%02h, aggressor bit %0d, victim bit %0d",
                     word_kind_name(int'(fault.kind)), parity, fault.sram, fault.word, fault.aggressor, fault.victim);
  endfunction

  // The generator is written out so that every simulator draws the same faults from one seed
  function automatic int unsigned draw(inout int unsigned state, input int unsigned range);
    int unsigned mixed;
    state = state * 32'd1664525 + 32'd1013904223;
    mixed = state ^ (state >> 16);
    mixed = mixed * 32'h045d_9f3b;
    mixed = mixed ^ (mixed >> 16);
    return mixed % range;
  endfunction

  function automatic logic [9:0] fixed_srams();
    string kind_list;
    string sram_list;
    items_t kinds;
    items_t srams;
    logic [9:0] taken = '0;
    if ($value$plusargs("sram_fault=%s", kind_list) && $value$plusargs("fault_sram=%s", sram_list)) begin
      kinds = items(kind_list);
      srams = items(sram_list);
      if (kinds.size() == srams.size()) begin
        foreach (srams[i]) begin
          if (sram_index(srams[i]) >= 0 && sram_index(srams[i]) < 10) taken[sram_index(srams[i])] = 1'b1;
        end
      end
    end
    return taken;
  endfunction

  function automatic word_faults_t word_faults(int unsigned seed, items_t kinds, logic [9:0] taken);
    word_faults_t faults;
    word_fault_t fault;
    int srams [10];
    int free [$];
    int unsigned state;
    int pick;
    int swap;

    // SRAM order
    for (int i = 0; i < 10; i++) srams[i] = i;
    state = seed ^ 32'h9e37_79b9;
    for (int i = 9; i > 0; i--) begin
      pick = int'(draw(state, i + 1));
      swap = srams[i];
      srams[i] = srams[pick];
      srams[pick] = swap;
    end
    foreach (srams[i]) begin
      if (!taken[srams[i]]) free.push_back(srams[i]);
    end

    // word and bit pair of each fault
    foreach (kinds[k]) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (word_kind(kinds[k]) < 0 || faults.size() == free.size()) continue;
        fault.sram = 4'(free[faults.size()]);
        fault.kind = 2'(word_kind(kinds[k]));
        fault.equal_parity = parity == 0;
        fault.word = 8'(draw(state, 256));
        fault.aggressor = 6'(draw(state, 64));
        if (fault.equal_parity) fault.victim = fault.aggressor + 6'(2 * (1 + draw(state, 31)));
        else fault.victim = fault.aggressor + 6'(1 + 2 * draw(state, 32));
        faults.push_back(fault);
      end
    end
    return faults;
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

  // Both cells of the idempotent couplings hold 0 in every background, because the stripes leave bits 0 and 1 low and
  // the checkerboard leaves a bit low where bit and word numbers add up to an odd value. With the forcing word above
  // the forced one, only element 3 (down r0 w1) then finds the set and only element 4 (down r1 w0) the clear.
  localparam logic [7:0] FORCING_WORD = 8'hc5;
  localparam int         FORCING_BIT = 0;
  localparam logic [7:0] FORCED_WORD = 8'h3a;
  localparam int         FORCED_BIT = 1;

  int number = -1;
  bit stuck_fault = 1'b0;      // one cell always reads STUCK_VALUE
  bit address_fault = 1'b0;    // words that differ only in ADDRESS_BIT share one cell
  bit coupling_fault = 1'b0;   // a write raising the aggressor bit inverts the victim bit
  bit npsf_fault = 1'b0;       // the base cell reads inverted while its four neighbours hold its complement
  bit rise_fault = 1'b0;       // a write raising the forcing bit sets the forced bit
  bit fall_fault = 1'b0;       // a write lowering the forcing bit clears the forced bit
  bit word_fault = 1'b0;       // a coupling between two bits of one word, drawn from the seed
  logic [1:0] word_kind;
  logic [7:0] word_address;
  logic [5:0] word_aggressor;
  logic [5:0] word_victim;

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
    fakeram_fault::word_faults_t drawn;
    int unsigned seed;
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
              rise_fault |= kinds[i] == "rise_coupling";
              fall_fault |= kinds[i] == "fall_coupling";
              if (kinds[i] == "stuck" || kinds[i] == "address" || kinds[i] == "coupling" || kinds[i] == "npsf" ||
                  kinds[i] == "rise_coupling" || kinds[i] == "fall_coupling") begin
                fakeram_fault::placed[number] = 1'b1;
                $display("fakeram_256x64: %s fault in SRAM %0d, %s", kinds[i], number, path);
              end
            end
          end
        end
      end
      if ($value$plusargs("word_fault=%s", kind_list) && $value$plusargs("word_fault_seed=%d", seed)) begin
        drawn = fakeram_fault::word_faults(seed, fakeram_fault::items(kind_list), fakeram_fault::fixed_srams());
        foreach (drawn[i]) begin
          if (int'(drawn[i].sram) == number) begin
            word_fault = 1'b1;
            word_kind = drawn[i].kind;
            word_address = drawn[i].word;
            word_aggressor = drawn[i].aggressor;
            word_victim = drawn[i].victim;
            fakeram_fault::placed[number] = 1'b1;
            $display("fakeram_256x64: %s, %s", fakeram_fault::word_fault_text(drawn[i]), path);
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
    if (word_fault && !fakeram_fault::released && word_kind == 2'(fakeram_fault::WORD_STATE) && at == word_address)
      word[word_victim] = word[word_aggressor];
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

  function automatic logic sets(logic [7:0] at, logic [63:0] data);
    return rise_fault && !fakeram_fault::released && at == FORCING_WORD &&
           !mem[FORCING_WORD][FORCING_BIT] && data[FORCING_BIT];
  endfunction

  function automatic logic clears(logic [7:0] at, logic [63:0] data);
    return fall_fault && !fakeram_fault::released && at == FORCING_WORD &&
           mem[FORCING_WORD][FORCING_BIT] && !data[FORCING_BIT];
  endfunction

  // The victim takes its forced value after the word is written, in the same access
  function automatic logic [63:0] written(logic [7:0] at, logic [63:0] data);
    logic [63:0] word;
    logic held;
    word = data;
    held = mem[decoded(at)][word_aggressor];
    if (word_fault && !fakeram_fault::released && at == word_address) begin
      if (word_kind == 2'(fakeram_fault::WORD_RISE) && !held && data[word_aggressor]) word[word_victim] = 1'b1;
      if (word_kind == 2'(fakeram_fault::WORD_FALL) && held && !data[word_aggressor]) word[word_victim] = 1'b0;
    end
    return word;
  endfunction

  // ACCESS
  // A write access returns the old word, and the output holds between accesses.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= stored(addr_in);
      if (we_in) begin
        mem[decoded(addr_in)] <= written(addr_in, wd_in);
        if (couples(addr_in, wd_in)) begin
          mem[VICTIM_WORD][VICTIM_BIT] <= !mem[VICTIM_WORD][VICTIM_BIT];
        end
        if (sets(addr_in, wd_in)) mem[FORCED_WORD][FORCED_BIT] <= 1'b1;
        if (clears(addr_in, wd_in)) mem[FORCED_WORD][FORCED_BIT] <= 1'b0;
      end
    end
  end

endmodule
