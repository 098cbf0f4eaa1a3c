`verilator_config

// KIT CELL MODELS
// Read only to give the clock gate cell its ports.
lint_off -file "*/platforms/asap7/verilog/stdcell/*"

// TOP
// The scan inputs are wired when the chains are stitched after placement.
lint_off -rule UNUSEDSIGNAL -file "*rtl/cbe.sv" -match "*'test_scan_in'*"

// REGISTER PORT
// No register has a field above bit 15, so the upper write data is never stored.
lint_off -rule UNUSEDSIGNAL -file "*rtl/cbe_regs.sv" -match "*'reg_wdata'[31:16]*"

// INPUT STAGE
// The newest beat is kept whole, and only its tracking fields are read back.
lint_off -rule UNUSEDSIGNAL -file "*rtl/cbe_input.sv" -match "*'newest'*"

// NC RESOLVER
// An above-row word holds eight 5-bit counts, so bits 63:40 of the SRAM word are spare.
lint_off -rule UNUSEDSIGNAL -file "*rtl/cbe_nc.sv" -match "*'rdata_even'[63:40]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cbe_nc.sv" -match "*'rdata_odd'[63:40]*"
// Only the quadrant bits of the luma index pick the group.
lint_off -rule UNUSEDSIGNAL -file "*rtl/cbe_nc.sv" -match "*'luma'[4,1:0]*"
// The rounded mean of two counts drops the low bit of their sum.
lint_off -rule UNUSEDSIGNAL -file "*rtl/cbe_nc.sv" -match "*'both'[0]*"
// The block index of the tag is not needed once the block is resolved.
lint_off -rule UNUSEDSIGNAL -file "*rtl/cbe_nc.sv" -match "*'block'[65:61]*"
// Register arrays are clock gated by entry or by group of entries, so each array is written under several gated clocks.
lint_off -rule MULTIDRIVEN -file "*rtl/cbe_nc.sv" -match "*.own_count_q'*"
lint_off -rule MULTIDRIVEN -file "*rtl/cbe_nc.sv" -match "*.win_count_q'*"
lint_off -rule MULTIDRIVEN -file "*rtl/cbe_nc.sv" -match "*.win_bad_q'*"
lint_off -rule MULTIDRIVEN -file "*rtl/cbe_nc.sv" -match "*.defer_token_q'*"
lint_off -rule MULTIDRIVEN -file "*rtl/cbe_nc.sv" -match "*.defer_rest_q'*"
lint_off -rule MULTIDRIVEN -file "*rtl/cbe_nc.sv" -match "*.defer_nonzero_q'*"

// RESIDUAL STORE
// Candidate entries and bank buffers are clock gated one by one.
lint_off -rule MULTIDRIVEN -file "*rtl/cbe_store.sv" -match "*.first_q'*"
lint_off -rule MULTIDRIVEN -file "*rtl/cbe_store.sv" -match "*.final_q'*"
lint_off -rule MULTIDRIVEN -file "*rtl/cbe_store.sv" -match "*.intra16_q'*"
lint_off -rule MULTIDRIVEN -file "*rtl/cbe_store.sv" -match "*.stored_q'*"
lint_off -rule MULTIDRIVEN -file "*rtl/cbe_store.sv" -match "*.buffer_q'*"
lint_off -rule MULTIDRIVEN -file "*rtl/cbe_store.sv" -match "*.write_row_q'*"
lint_off -rule MULTIDRIVEN -file "*rtl/cbe_store.sv" -match "*.write_parity_q'*"

// ACCUMULATOR AND COMPARE
// An se() length of a wrapped QP delta is at most 11, which fits four bits.
lint_off -rule UNUSEDSIGNAL -file "*rtl/cbe_decide.sv" -match "*'length'[5:4]*"
// The winner's disqualified and last-of-macroblock flags are not sent with the decision.
lint_off -rule UNUSEDSIGNAL -file "*rtl/cbe_decide.sv" -match "*'best_meta_q'[18:17]*"
