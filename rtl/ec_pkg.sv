// ============================================================================
// ec_pkg.sv : shared constants of dmt_ec
// ============================================================================

package ec_pkg;

  // Correction FIR
  parameter int FIR_TAPS = 16;

  // Symbol timing
  parameter int TONE_PAIRS         = 513;
  parameter int PLAY_OFFSET        = 1888;
  parameter int SYMBOL_CORE_CYCLES = 35328;
  parameter int READER_LEAD_CYCLES = 400;

  // Phase slots
  parameter logic [1:0] PHASE_0 = 2'd0;
  parameter logic [1:0] PHASE_1 = 2'd1;
  parameter logic [1:0] PHASE_2 = 2'd2;
  parameter logic [1:0] PHASE_3 = 2'd3;

  // Register reset values
  parameter logic [31:0] BLOCK_ID   = 32'h0EC1_7A02;
  parameter logic [4:0]  STEP_RESET = 5'd4;

endpackage
