// ============================================================================
// chm_band_pkg.sv    Channel record and engine datapath types
// ============================================================================

package chm_band_pkg;

  import chm_pkg::*;

  // ------------------------------------------------------------ widths ---
  localparam int LFSR_BITS      = 27;
  localparam int CHIP_BITS      = 20;
  localparam int SEC_CHIPS      = 64;
  localparam int SEC_BITS       = 6;
  localparam int SPACING_BITS   = 12;
  localparam int INT_BITS       = 20;
  localparam int WINDOW_CHIPS   = 7;
  localparam int WINDOW_LEAD    = 5;
  localparam int PASS_WORDS     = 4;
  localparam int WIPE_BITS      = 7;
  localparam int LANE_SUM_BITS  = 9;
  localparam int PASS_SUM_BITS  = 15;
  localparam int RECORD_WORDS   = 16;

  // ---------------------------------------------------------- latency ---
  // Counted in core_clk cycles from the pass-start cycle (cycle 0).
  localparam int STREAM_START   = 1;
  localparam int STREAM_LAST    = STREAM_START + PASS_STREAM - 1;
  localparam int DONE_CYCLE     = STREAM_LAST + 3;
  localparam int HOLD_CYCLE     = STREAM_LAST + 5;
  localparam int PASS_MIN_GAP   = PASS_CYCLES;

  // ---------------------------------------------------- channel record ---
  // Word k of the record is bits [64k+63:64k], so the 16 state memory words
  // cast directly. Words 0 to 4 hold configuration, words 5 to 10 phases,
  // rates and code state, and words 11 to 15 are spare.
  typedef struct packed {
    logic [5*64-1:0]             spare;

    // word 10: code generator
    logic [63-33:0]              spare10;
    logic [WINDOW_CHIPS-1:0]     window;
    logic [SEC_BITS-1:0]         gen_sec;
    logic [CHIP_BITS-1:0]        gen_chip;

    // word 9: subcarrier NCO
    logic [31:0]                 sub_rate;
    logic [31:0]                 sub_phase;

    // word 8: code NCO
    logic [63-58:0]              spare8;
    logic [SEC_BITS-1:0]         code_sec;
    logic [CHIP_BITS-1:0]        code_chip;
    logic [31:0]                 code_frac;

    // word 7: rates
    logic [31:0]                 code_rate;
    logic signed [31:0]          carrier_rate;

    // word 6: carrier NCO
    logic [31:0]                 carrier_cycles;
    logic [31:0]                 carrier_phase;

    // word 5: LFSR states
    logic [63-59:0]              spare5;
    logic [LFSR_BITS-1:0]        lfsr_b;
    logic [31-LFSR_BITS:0]       spare5a;
    logic [LFSR_BITS-1:0]        lfsr_a;

    // word 4: LFSR initial states
    logic [63-59:0]              spare4;
    logic [LFSR_BITS-1:0]        lfsr_b_init;
    logic [31-LFSR_BITS:0]       spare4a;
    logic [LFSR_BITS-1:0]        lfsr_a_init;

    // word 3: LFSR feedback taps
    logic [63-59:0]              spare3;
    logic [LFSR_BITS-1:0]        lfsr_b_taps;
    logic [31-LFSR_BITS:0]       spare3a;
    logic [LFSR_BITS-1:0]        lfsr_a_taps;

    // word 2: secondary code
    logic [SEC_CHIPS-1:0]        sec_code;

    // word 1: integration and code taps
    logic [SPACING_BITS-1:0]     very_spacing;
    logic [SPACING_BITS-1:0]     code_spacing;
    logic [INT_BITS-1:0]         int_count;
    logic [INT_BITS-1:0]         int_length;

    // word 0: control
    logic [63-60:0]              spare0;
    logic [SPACING_BITS-1:0]     sub_spacing;
    logic [SPACING_BITS-1:0]     shape_width;
    logic [CHIP_BITS-1:0]        code_last;
    logic                        spare0a;
    logic [SEC_BITS-1:0]         sec_last;
    logic [4:0]                  code_number;
    logic                        sub_enable;
    logic                        memory_code;
    logic                        first;
    logic                        enable;
  } chm_channel_t;

  // ------------------------------------------------- unit state returns ---
  typedef struct packed {
    logic [31:0]                 cycles;
    logic [31:0]                 phase;
  } chm_carrier_state_t;

  typedef struct packed {
    logic [LFSR_BITS-1:0]        lfsr_b;
    logic [LFSR_BITS-1:0]        lfsr_a;
    logic [WINDOW_CHIPS-1:0]     window;
    logic [SEC_BITS-1:0]         gen_sec;
    logic [CHIP_BITS-1:0]        gen_chip;
    logic [SEC_BITS-1:0]         code_sec;
    logic [CHIP_BITS-1:0]        code_chip;
    logic [31:0]                 code_frac;
    logic [31:0]                 sub_phase;
    logic [INT_BITS-1:0]         int_count;
    logic                        boundary;
  } chm_code_state_t;

  // ------------------------------------------------------ stream types ---
  typedef logic [LANES-1:0][SAMPLE_BITS-1:0] chm_samples_t;

  typedef struct packed {
    logic signed [WIPE_BITS-1:0] q;
    logic signed [WIPE_BITS-1:0] i;
  } chm_wiped_t;

  // Per lane and tap: negate selects -1, zero gates the sample out and
  // set_b puts the sample in the new integration.
  typedef struct packed {
    logic                        set_b;
    logic                        zero;
    logic                        negate;
  } chm_replica_t;

  typedef struct packed {
    logic signed [PASS_SUM_BITS-1:0] q;
    logic signed [PASS_SUM_BITS-1:0] i;
  } chm_tap_sum_t;

  // ------------------------------------------------------- epoch words ---
  typedef logic [1:0][63:0] chm_epoch_half_t;

  // ----------------------------------------------------------- helpers ---
  // Word k (0 to 3) of the memory-code words that a pass needs, as a
  // code-store word address. Words follow each other and wrap after the
  // code's last word.
  function automatic logic [CODE_ADDR_BITS-1:0] chm_code_word_addr(
    input chm_channel_t record,
    input int unsigned  k
  );
    logic [5:0] word;
    logic [5:0] last_word;
    word      = record.gen_chip[11:6];
    last_word = record.code_last[11:6];
    for (int step = 0; step < 3; step++) begin
      if (step < k) begin
        word = (word == last_word) ? 6'd0 : word + 6'd1;
      end
    end
    return {record.code_number, word};
  endfunction

endpackage
