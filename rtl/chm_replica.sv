// ============================================================================
// chm_replica.sv    Code and subcarrier replica generator
// ============================================================================

module chm_replica
  import chm_pkg::*;
  import chm_band_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // pass
  input  logic                                   pass_start,
  input  chm_channel_t                           pass_record,
  input  logic [PASS_WORDS-1:0][63:0]            pass_code_words,
  input  logic                                   pass_epoch_valid,
  input  logic [7:0]                             pass_epoch_sample,
  input  logic                                   stream_valid,

  // to the correlator
  output chm_replica_t [LANES-1:0][TAPS-1:0]     replica,

  // results, held from done to the next done
  output logic                                   done,
  output chm_code_state_t                        code_state,
  output logic                                   epoch_latched,
  output chm_epoch_half_t                        epoch_words
);

  localparam int POSITION_BITS = 15;

  // --------------------------------------------------------------------------
  // Pass configuration
  // --------------------------------------------------------------------------

  logic                        active;
  logic                        memory_code;
  logic                        sub_enable;
  logic [CHIP_BITS-1:0]        code_last;
  logic [SEC_BITS-1:0]         sec_last;
  logic [SEC_CHIPS-1:0]        sec_code;
  logic [LFSR_BITS-1:0]        taps_a;
  logic [LFSR_BITS-1:0]        taps_b;
  logic [LFSR_BITS-1:0]        init_a;
  logic [LFSR_BITS-1:0]        init_b;
  logic [31:0]                 code_rate;
  logic [33:0]                 code_rate_triple;
  logic [31:0]                 sub_rate;
  logic [31:0]                 sub_rate_triple;
  logic [POSITION_BITS-1:0]    bias_early;
  logic [POSITION_BITS-1:0]    bias_late;
  logic [POSITION_BITS-1:0]    bias_very_early;
  logic [POSITION_BITS-1:0]    bias_very_late;
  logic [SPACING_BITS-1:0]     sub_spacing;
  logic [SPACING_BITS-1:0]     shape_width;
  logic [SPACING_BITS:0]       shape_first;
  logic [SPACING_BITS:0]       shape_second;

  // Tap offsets are biased by two chips, so every window index is the
  // unsigned top field of one addition.
  localparam logic [POSITION_BITS-1:0] TWO_CHIPS = POSITION_BITS'(8192);

  // The shaped windows end SHAPE_REACH units past the segment end, so on
  // the segment's own side they end SHAPE_REACH short of w_s and 2 w_s.
  localparam int SHAPE_REACH = 64;

  function automatic logic [SPACING_BITS:0] shape_bound(
    input logic [SPACING_BITS-1:0] width,
    input logic                    second
  );
    logic [SPACING_BITS+1:0] span;
    span = second ? {1'b0, width, 1'b0} : {2'b00, width};
    return (span > (SPACING_BITS + 2)'(SHAPE_REACH)) ? (SPACING_BITS + 1)'(span - (SPACING_BITS + 2)'(SHAPE_REACH))
                                                     : '0;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active           <= 1'b0;
      memory_code      <= 1'b0;
      sub_enable       <= 1'b0;
      code_last        <= '0;
      sec_last         <= '0;
      sec_code         <= '0;
      taps_a           <= '0;
      taps_b           <= '0;
      init_a           <= '0;
      init_b           <= '0;
      code_rate        <= '0;
      code_rate_triple <= '0;
      sub_rate         <= '0;
      sub_rate_triple  <= '0;
      bias_early       <= '0;
      bias_late        <= '0;
      bias_very_early  <= '0;
      bias_very_late   <= '0;
      sub_spacing      <= '0;
      shape_width      <= '0;
      shape_first      <= '0;
      shape_second     <= '0;
    end else if (pass_start) begin
      active           <= pass_record.enable;
      memory_code      <= pass_record.memory_code;
      sub_enable       <= pass_record.sub_enable;
      code_last        <= pass_record.code_last;
      sec_last         <= pass_record.sec_last;
      sec_code         <= pass_record.sec_code;
      taps_a           <= pass_record.lfsr_a_taps;
      taps_b           <= pass_record.lfsr_b_taps;
      init_a           <= pass_record.lfsr_a_init;
      init_b           <= pass_record.lfsr_b_init;
      code_rate        <= pass_record.code_rate;
      code_rate_triple <= {2'b00, pass_record.code_rate} + {1'b0, pass_record.code_rate, 1'b0};
      sub_rate         <= pass_record.sub_rate;
      sub_rate_triple  <= pass_record.sub_rate + {pass_record.sub_rate[30:0], 1'b0};
      bias_early       <= TWO_CHIPS + {2'b00, pass_record.code_spacing, 1'b0};
      bias_late        <= TWO_CHIPS - {2'b00, pass_record.code_spacing, 1'b0};
      bias_very_early  <= TWO_CHIPS + {2'b00, pass_record.very_spacing, 1'b0};
      bias_very_late   <= TWO_CHIPS - {2'b00, pass_record.very_spacing, 1'b0};
      sub_spacing      <= pass_record.sub_spacing;
      shape_width      <= pass_record.shape_width;
      shape_first      <= shape_bound(pass_record.shape_width, 1'b0);
      shape_second     <= shape_bound(pass_record.shape_width, 1'b1);
    end
  end

  // --------------------------------------------------------------------------
  // Code and subcarrier NCOs
  // --------------------------------------------------------------------------

  logic [31:0]                 code_frac;
  logic [CHIP_BITS-1:0]        code_chip;
  logic [SEC_BITS-1:0]         code_sec;
  logic [31:0]                 sub_phase;

  logic [LANES-1:0][33:0]      lane_code;
  logic [LANES-1:0][31:0]      lane_sub;
  logic [31:0]                 code_advance;
  logic [33:0]                 code_advance_twice;
  logic [33:0]                 code_advance_first;
  logic [1:0]                  chips;
  logic                        advance;

  assign lane_code[0] = {2'b00, code_frac};
  assign lane_code[1] = {2'b00, code_frac} + {2'b00, code_rate};
  assign lane_code[2] = {2'b00, code_frac} + {1'b0, code_rate, 1'b0};
  assign lane_code[3] = {2'b00, code_frac} + code_rate_triple;
  assign lane_sub[0]  = sub_phase;
  assign lane_sub[1]  = sub_phase + sub_rate;
  assign lane_sub[2]  = sub_phase + {sub_rate[30:0], 1'b0};
  assign lane_sub[3]  = sub_phase + sub_rate_triple;

  // The chip count of a word selects about a hundred generator registers,
  // so it is registered a word ahead. After a step the next count is the
  // carry of two steps from the old phase less the carry of the first. Both
  // are taken modulo 4, which is exact because a word moves at most three
  // chips.
  assign code_advance       = code_frac + {code_rate[29:0], 2'b00};
  assign code_advance_twice = {2'b00, code_frac} + {code_rate[30:0], 3'b000};
  assign code_advance_first = {2'b00, pass_record.code_frac} + {pass_record.code_rate, 2'b00};
  assign advance            = active & stream_valid;

  // prompt chip one, two and three chips ahead
  logic [CHIP_BITS-1:0]        chip_plus_1;
  logic [CHIP_BITS-1:0]        chip_plus_2;
  logic [CHIP_BITS-1:0]        chip_plus_3;
  logic                        chip_at_last;
  logic                        chip_before_last;
  logic                        chip_two_before_last;
  logic [SEC_BITS-1:0]         code_sec_next;
  logic [CHIP_BITS-1:0]        code_chip_1;
  logic [SEC_BITS-1:0]         code_sec_1;
  logic [CHIP_BITS-1:0]        code_chip_2;
  logic [SEC_BITS-1:0]         code_sec_2;
  logic [CHIP_BITS-1:0]        code_chip_3;
  logic [SEC_BITS-1:0]         code_sec_3;

  assign chip_plus_1          = code_chip + CHIP_BITS'(1);
  assign chip_plus_2          = code_chip + CHIP_BITS'(2);
  assign chip_plus_3          = code_chip + CHIP_BITS'(3);
  assign chip_at_last         = (code_chip == code_last);
  assign chip_before_last     = (chip_plus_1 == code_last);
  assign chip_two_before_last = (chip_plus_2 == code_last);
  assign code_sec_next        = (code_sec == sec_last) ? '0 : code_sec + 1'b1;

  assign code_chip_1 = chip_at_last ? '0 : chip_plus_1;
  assign code_sec_1  = chip_at_last ? code_sec_next : code_sec;

  assign code_chip_2 = chip_at_last     ? CHIP_BITS'(1) :
                       chip_before_last ? '0 : chip_plus_2;
  assign code_sec_2  = (chip_at_last | chip_before_last) ? code_sec_next : code_sec;

  assign code_chip_3 = chip_at_last         ? CHIP_BITS'(2) :
                       chip_before_last     ? CHIP_BITS'(1) :
                       chip_two_before_last ? '0 : chip_plus_3;
  assign code_sec_3  = (chip_at_last | chip_before_last | chip_two_before_last) ? code_sec_next : code_sec;

  // --------------------------------------------------------------------------
  // Chip generator
  // --------------------------------------------------------------------------

  // The generator counts the chips left before the code wrap instead of its
  // chip index, and keeps a flag for each of the next three chips that is
  // the last one. A word's three chips then come from registers without a
  // comparison, and at most one of them can wrap because codes have at
  // least 128 chips. gen_chip is formed again for the results.
  logic [CHIP_BITS-1:0]        gen_left;
  logic [2:0]                  gen_wrap;
  logic [SEC_BITS-1:0]         gen_sec;
  logic [WINDOW_CHIPS-1:0]     window;
  logic [LFSR_BITS-1:0]        lfsr_a;
  logic [LFSR_BITS-1:0]        lfsr_b;
  logic [7:0]                  pointer;
  logic [PASS_WORDS*64-1:0]    code_buffer;

  function automatic logic [LFSR_BITS-1:0] lfsr_step(
    input logic [LFSR_BITS-1:0] state,
    input logic [LFSR_BITS-1:0] taps
  );
    return (state >> 1) ^ (state[0] ? taps : '0);
  endfunction

  // start of the pass
  logic [CHIP_BITS-1:0]        start_left;

  assign start_left = pass_record.code_last - pass_record.gen_chip;

  // chip j follows a wrap
  logic [3:0]                  wrapped;
  logic [SEC_BITS-1:0]         gen_sec_up;
  logic                        sec_now;
  logic                        sec_up;

  assign wrapped[0]  = 1'b0;
  assign wrapped[1]  = gen_wrap[0];
  assign wrapped[2]  = gen_wrap[0] | gen_wrap[1];
  assign wrapped[3]  = gen_wrap[0] | gen_wrap[1] | gen_wrap[2];
  assign gen_sec_up  = (gen_sec == sec_last) ? '0 : gen_sec + 1'b1;
  assign sec_now     = sec_code[gen_sec];
  assign sec_up      = sec_code[gen_sec_up];

  // LFSR states of chips 0 to 3. After a wrap the states continue from
  // the initial states, stepped by the chips since the wrap.
  logic [3:0][LFSR_BITS-1:0]   run_a;
  logic [3:0][LFSR_BITS-1:0]   run_b;
  logic [2:0][LFSR_BITS-1:0]   from_a;
  logic [2:0][LFSR_BITS-1:0]   from_b;
  logic [3:0][LFSR_BITS-1:0]   state_a;
  logic [3:0][LFSR_BITS-1:0]   state_b;

  assign run_a[0]  = lfsr_a;
  assign run_b[0]  = lfsr_b;
  assign from_a[0] = init_a;
  assign from_b[0] = init_b;

  for (genvar j = 1; j < 4; j++) begin : g_run
    assign run_a[j] = lfsr_step(run_a[j-1], taps_a);
    assign run_b[j] = lfsr_step(run_b[j-1], taps_b);
  end

  for (genvar j = 1; j < 3; j++) begin : g_from
    assign from_a[j] = lfsr_step(from_a[j-1], taps_a);
    assign from_b[j] = lfsr_step(from_b[j-1], taps_b);
  end

  assign state_a[0] = run_a[0];
  assign state_b[0] = run_b[0];
  assign state_a[1] = gen_wrap[0] ? from_a[0] : run_a[1];
  assign state_b[1] = gen_wrap[0] ? from_b[0] : run_b[1];
  assign state_a[2] = gen_wrap[0] ? from_a[1] : (gen_wrap[1] ? from_a[0] : run_a[2]);
  assign state_b[2] = gen_wrap[0] ? from_b[1] : (gen_wrap[1] ? from_b[0] : run_b[2]);
  assign state_a[3] = gen_wrap[0] ? from_a[2] : (gen_wrap[1] ? from_a[1] : (gen_wrap[2] ? from_a[0] : run_a[3]));
  assign state_b[3] = gen_wrap[0] ? from_b[2] : (gen_wrap[1] ? from_b[1] : (gen_wrap[2] ? from_b[0] : run_b[3]));

  // Memory-code pointers after 1 to 3 chips. A chip after a wrap is one of
  // the first two bits of the next slot.
  logic [3:1][7:0]             place;
  logic [7:0]                  pointer_1;
  logic [7:0]                  pointer_2;
  logic [1:0]                  slot_after_0;
  logic [1:0]                  slot_after_1;
  logic [1:0]                  slot_after_2;

  assign pointer_1    = pointer + 8'd1;
  assign pointer_2    = pointer + 8'd2;
  assign slot_after_0 = pointer[7:6] + 2'd1;
  assign slot_after_1 = pointer_1[7:6] + 2'd1;
  assign slot_after_2 = pointer_2[7:6] + 2'd1;

  assign place[1] = gen_wrap[0] ? {slot_after_0, 6'd0} : pointer_1;
  assign place[2] = gen_wrap[0] ? {slot_after_0, 6'd1} : (gen_wrap[1] ? {slot_after_1, 6'd0} : pointer_2);
  assign place[3] = gen_wrap[0] ? {slot_after_0, 6'd2} :
                    gen_wrap[1] ? {slot_after_1, 6'd1} :
                    gen_wrap[2] ? {slot_after_2, 6'd0} : pointer + 8'd3;

  // The straight chips are read from the two bytes at the pointer, so the
  // three chips share one large select driven by the pointer register.
  logic [PASS_WORDS*64+7:0]    buffer_padded;
  logic [15:0]                 buffer_bytes;
  logic [2:0]                  memory_chip;

  assign buffer_padded = {8'd0, code_buffer};
  assign buffer_bytes  = buffer_padded[{pointer[7:3], 3'd0} +: 16];

  assign memory_chip[0] = buffer_bytes[pointer[2:0]];
  assign memory_chip[1] = gen_wrap[0] ? code_buffer[{slot_after_0, 6'd0}] : buffer_bytes[{1'b0, pointer[2:0]} + 4'd1];
  assign memory_chip[2] = gen_wrap[0] ? code_buffer[{slot_after_0, 6'd1}] :
                          gen_wrap[1] ? code_buffer[{slot_after_1, 6'd0}] : buffer_bytes[{1'b0, pointer[2:0]} + 4'd2];

  // output chips 0 to 2
  logic [2:0]                  chip_out;

  assign chip_out[0] = (memory_code ? memory_chip[0] : state_a[0][0] ^ state_b[0][0]) ^ sec_now;
  assign chip_out[1] = (memory_code ? memory_chip[1] : state_a[1][0] ^ state_b[1][0]) ^ (wrapped[1] ? sec_up : sec_now);
  assign chip_out[2] = (memory_code ? memory_chip[2] : state_a[2][0] ^ state_b[2][0]) ^ (wrapped[2] ? sec_up : sec_now);

  // chips left after the word, from the chips produced after a wrap
  logic [1:0]                  wrap_index;
  logic [1:0]                  wrap_after;
  logic [CHIP_BITS-1:0]        left_next;
  logic [5:1]                  left_is;

  assign wrap_index = gen_wrap[0] ? 2'd0 : (gen_wrap[1] ? 2'd1 : 2'd2);
  assign wrap_after = chips - 2'd1 - wrap_index;
  assign left_next  = wrapped[chips] ? code_last - CHIP_BITS'(wrap_after) : gen_left - CHIP_BITS'(chips);

  for (genvar m = 1; m < 6; m++) begin : g_left
    assign left_is[m] = (gen_left == CHIP_BITS'(m));
  end

  // --------------------------------------------------------------------------
  // Phase and code state
  // --------------------------------------------------------------------------

  // Subcarrier half-cycle check. A disabled pass returns its state as it
  // was loaded, so the check is made only in enabled passes.
  logic [11:0]                 sub_lead;
  logic                        sub_half_step;

  assign sub_lead      = pass_record.sub_phase[31:20] - pass_record.code_frac[31:20];
  assign sub_half_step = pass_record.enable & pass_record.sub_enable & (sub_lead[11] ^ sub_lead[10]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_frac <= '0;
      code_chip <= '0;
      code_sec  <= '0;
      sub_phase <= '0;
      gen_left  <= '0;
      gen_wrap  <= '0;
      gen_sec   <= '0;
      window    <= '0;
      lfsr_a    <= '0;
      lfsr_b    <= '0;
      pointer   <= '0;
      chips     <= '0;
    end else if (pass_start) begin
      chips     <= code_advance_first[33:32];
      code_frac <= pass_record.code_frac;
      code_chip <= pass_record.code_chip;
      code_sec  <= pass_record.code_sec;
      sub_phase <= {pass_record.sub_phase[31] ^ sub_half_step, pass_record.sub_phase[30:0]};
      gen_left  <= start_left;
      gen_wrap  <= {start_left == CHIP_BITS'(2), start_left == CHIP_BITS'(1), start_left == '0};
      gen_sec   <= pass_record.gen_sec;
      window    <= pass_record.window;
      lfsr_a    <= pass_record.lfsr_a;
      lfsr_b    <= pass_record.lfsr_b;
      pointer   <= {2'd0, pass_record.gen_chip[5:0]};
    end else if (advance) begin
      chips     <= code_advance_twice[33:32] - chips;
      code_frac <= code_advance;
      sub_phase <= sub_phase + {sub_rate[29:0], 2'b00};
      case (chips)
        2'd0: ;
        2'd1: begin
          code_chip <= code_chip_1;
          code_sec  <= code_sec_1;
          gen_left  <= left_next;
          gen_wrap  <= wrapped[1] ? 3'b000 : left_is[3:1];
          gen_sec   <= wrapped[1] ? gen_sec_up : gen_sec;
          window    <= {chip_out[0], window[WINDOW_CHIPS-1:1]};
          pointer   <= place[1];
          if (!memory_code) begin
            lfsr_a <= state_a[1];
            lfsr_b <= state_b[1];
          end
        end
        2'd2: begin
          code_chip <= code_chip_2;
          code_sec  <= code_sec_2;
          gen_left  <= left_next;
          gen_wrap  <= wrapped[2] ? 3'b000 : left_is[4:2];
          gen_sec   <= wrapped[2] ? gen_sec_up : gen_sec;
          window    <= {chip_out[1:0], window[WINDOW_CHIPS-1:2]};
          pointer   <= place[2];
          if (!memory_code) begin
            lfsr_a <= state_a[2];
            lfsr_b <= state_b[2];
          end
        end
        default: begin
          code_chip <= code_chip_3;
          code_sec  <= code_sec_3;
          gen_left  <= left_next;
          gen_wrap  <= wrapped[3] ? 3'b000 : left_is[5:3];
          gen_sec   <= wrapped[3] ? gen_sec_up : gen_sec;
          window    <= {chip_out, window[WINDOW_CHIPS-1:3]};
          pointer   <= place[3];
          if (!memory_code) begin
            lfsr_a <= state_a[3];
            lfsr_b <= state_b[3];
          end
        end
      endcase
    end
  end

  // The code words are only needed in memory-code mode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_buffer <= '0;
    end else if (pass_start & pass_record.memory_code) begin
      code_buffer <= pass_code_words;
    end
  end

  // --------------------------------------------------------------------------
  // Integration boundary
  // --------------------------------------------------------------------------

  // remaining holds the chips still to go at lane 0 of the word. A lane is
  // in the new integration once its chip offset reaches them, and lane
  // offsets are at most two, so three flags per word decide every lane.
  logic [INT_BITS-1:0]         int_length;
  logic signed [INT_BITS:0]    remaining;
  logic signed [INT_BITS:0]    remaining_first;
  logic                        due_all;
  logic                        due_one;
  logic                        due_two;

  assign remaining_first = $signed({1'b0, pass_record.int_length}) - $signed({1'b0, pass_record.int_count});

  // A disabled pass keeps the difference as it is, so the count returns
  // unchanged. An enabled one past its length has the boundary at sample 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_length <= '0;
      remaining  <= '0;
    end else if (pass_start) begin
      int_length <= pass_record.int_length;
      if (pass_record.enable & remaining_first[INT_BITS]) begin
        remaining <= '0;
      end else begin
        remaining <= remaining_first;
      end
    end else if (advance) begin
      remaining <= remaining - $signed({{(INT_BITS - 1){1'b0}}, chips});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_all <= 1'b0;
      due_one <= 1'b0;
      due_two <= 1'b0;
    end else if (stream_valid) begin
      due_all <= active & (remaining[INT_BITS] | (remaining == '0));
      due_one <= active & (remaining == (INT_BITS + 1)'(1));
      due_two <= active & (remaining == (INT_BITS + 1)'(2));
    end
  end

  // --------------------------------------------------------------------------
  // Tap replicas
  // --------------------------------------------------------------------------

  // The NCO adders end at per-lane position registers holding the top 12
  // fraction bits, and the tap offsets are added in the select stage. This
  // keeps the NCO fanout to four lanes instead of the 72 tap selects.

  function automatic logic window_chip(
    input logic [WINDOW_CHIPS-1:0] chips_in,
    input logic [2:0]              index
  );
    case (index)
      3'd0:    return chips_in[0];
      3'd1:    return chips_in[1];
      3'd2:    return chips_in[2];
      3'd3:    return chips_in[3];
      3'd4:    return chips_in[4];
      3'd5:    return chips_in[5];
      default: return chips_in[6];
    endcase
  endfunction

  function automatic logic [2:0] tap_index(
    input logic [13:0]              position,
    input logic [POSITION_BITS-1:0] bias
  );
    return 3'(({1'b0, position} + bias) >> 12);
  endfunction

  logic                    tap_valid;
  logic [WINDOW_CHIPS-1:0] tap_window;
  logic [LANES-1:0]        lane_set_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid  <= 1'b0;
      tap_window <= '0;
    end else begin
      tap_valid <= stream_valid;
      if (stream_valid) begin
        tap_window <= window;
      end
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [13:0]             position;
    logic [SPACING_BITS-1:0] sub_position;
    logic [2:0]              prompt_index;
    logic [SPACING_BITS-1:0] fraction;
    logic [SPACING_BITS-1:0] sub_early;
    logic [SPACING_BITS-1:0] sub_late;
    logic                    prompt;
    logic                    following;
    logic                    sub_prompt;
    logic                    chip_reach;
    logic                    half_reach;
    logic [5:0]              reach;
    logic                    reach_first;
    logic                    reach_second;
    logic                    chip_first;
    logic                    chip_second;
    logic                    half_first;
    logic                    half_second;
    logic                    shaped_first;
    logic                    shaped_second;
    logic                    next_value;
    logic                    early;
    logic                    late;
    logic                    very_early;
    logic                    very_late;
    logic                    set_b;
    logic [TAPS-1:0][1:0]    taps_next;
    logic [TAPS-1:0][1:0]    taps;

    // lane position stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        position     <= '0;
        sub_position <= '0;
      end else if (stream_valid) begin
        position     <= lane_code[k][33:20];
        sub_position <= lane_sub[k][31:20];
      end
    end

    // select stage
    assign prompt_index = {1'b0, position[13:12]} + 3'd2;
    assign fraction     = position[11:0];
    assign sub_early    = sub_position + sub_spacing;
    assign sub_late     = sub_position - sub_spacing;
    assign prompt       = window_chip(tap_window, prompt_index);
    assign following    = window_chip(tap_window, prompt_index + 3'd1);
    assign sub_prompt   = sub_enable & sub_position[SPACING_BITS-1];
    assign early        = window_chip(tap_window, tap_index(position, bias_early));
    assign late         = window_chip(tap_window, tap_index(position, bias_late));
    assign very_early   = window_chip(tap_window, tap_index(position, bias_very_early));
    assign very_late    = window_chip(tap_window, tap_index(position, bias_very_late));
    assign set_b        = due_all | (due_one & (position[13:12] != 2'd0)) | (due_two & position[13]);

    // Shaped windows. Each segment's two windows lie before its end and
    // reach SHAPE_REACH units into the next segment, and both correlate
    // with the next segment's value negated. A BPSK segment is a chip, and a
    // BOC segment the half cycle that ends at a chip boundary. Past the end
    // (reach) the position is counted back from SHAPE_REACH - 1, and before
    // it from the end. Both segment kinds are compared in parallel and
    // chosen last, so sub_enable adds no level in front of the comparators.
    assign chip_reach    = fraction[11:6] == 6'd0;
    assign half_reach    = ~sub_position[11] & (sub_position[10:6] == 5'd0);
    assign reach         = sub_enable ? ~sub_position[5:0] : ~fraction[5:0];
    assign reach_first   = {6'd0, reach} < shape_width;
    assign reach_second  = {7'd0, reach} < {shape_width, 1'b0};
    assign chip_first    = {1'b0, ~fraction} < shape_first;
    assign chip_second   = {1'b0, ~fraction} < shape_second;
    assign half_first    = sub_position[11] & ({2'b00, ~sub_position[10:0]} < shape_first);
    assign half_second   = sub_position[11] & ({2'b00, ~sub_position[10:0]} < shape_second);
    assign shaped_first  = (sub_enable ? half_reach : chip_reach) ? reach_first
                                                                  : (sub_enable ? half_first : chip_first);
    assign shaped_second = (sub_enable ? half_reach : chip_reach) ? (~reach_first & reach_second)
                                                                  : (sub_enable ? (~half_first & half_second)
                                                                                : (~chip_first & chip_second));
    // The chip that opens the next segment. A BOC window takes it from the
    // code fraction, which Section 1.5's check keeps within a quarter chip
    // of the subcarrier: before the boundary the code has passed it only
    // when its fraction is below a quarter, and past the boundary the code
    // is still short of it when its fraction is above three quarters.
    always_comb begin
      if (!sub_enable) begin
        next_value = chip_reach ? prompt : following;
      end else if (half_reach) begin
        next_value = (&fraction[11:10]) ? following : prompt;
      end else begin
        next_value = (fraction[11:10] == 2'd0) ? prompt : following;
      end
    end

    // taps in TAP_P to TAP_VL order, each as {zero, negate}
    assign taps_next = {
      {1'b0,   very_late ^ sub_prompt},
      {1'b0,   very_early ^ sub_prompt},
      {~shaped_second, ~next_value},
      {~shaped_first,  ~next_value},
      {1'b0,   late ^ sub_prompt},
      {1'b0,   early ^ sub_prompt},
      {1'b0,   prompt ^ (sub_enable & sub_late[SPACING_BITS-1])},
      {1'b0,   prompt ^ (sub_enable & sub_early[SPACING_BITS-1])},
      {1'b0,   prompt ^ sub_prompt}
    };

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        taps          <= '0;
        lane_set_b[k] <= 1'b0;
      end else if (tap_valid) begin
        taps          <= taps_next;
        lane_set_b[k] <= set_b;
      end
    end

    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      assign replica[k][t] = {lane_set_b[k], taps[t]};
    end
  end

  // --------------------------------------------------------------------------
  // Epoch latch
  // --------------------------------------------------------------------------

  logic [5:0]                  word_count;
  logic                        epoch_armed;
  logic [5:0]                  epoch_word;
  logic                        epoch_here;
  logic [33:0]                 epoch_lane;
  logic [31:0]                 epoch_lane_sub;
  logic [31:0]                 epoch_frac;
  logic [CHIP_BITS-1:0]        epoch_chip;
  logic [SEC_BITS-1:0]         epoch_sec;
  logic [31:0]                 epoch_sub;

  assign epoch_here = epoch_armed & stream_valid & (word_count == epoch_word);

  // The lane offsets of the epoch sample are set up with the pass, so the
  // latch adds one register to each phase with no lane select after it.
  logic [33:0]                 epoch_code_offset;
  logic [31:0]                 epoch_sub_offset;
  logic [33:0]                 epoch_code_first;
  logic [31:0]                 epoch_sub_first;

  always_comb begin
    case (pass_epoch_sample[1:0])
      2'd0: begin
        epoch_code_first = '0;
        epoch_sub_first  = '0;
      end
      2'd1: begin
        epoch_code_first = {2'b00, pass_record.code_rate};
        epoch_sub_first  = pass_record.sub_rate;
      end
      2'd2: begin
        epoch_code_first = {1'b0, pass_record.code_rate, 1'b0};
        epoch_sub_first  = {pass_record.sub_rate[30:0], 1'b0};
      end
      default: begin
        epoch_code_first = {2'b00, pass_record.code_rate} + {1'b0, pass_record.code_rate, 1'b0};
        epoch_sub_first  = pass_record.sub_rate + {pass_record.sub_rate[30:0], 1'b0};
      end
    endcase
  end

  assign epoch_lane     = {2'b00, code_frac} + epoch_code_offset;
  assign epoch_lane_sub = sub_phase + epoch_sub_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count        <= '0;
      epoch_armed       <= 1'b0;
      epoch_word        <= '0;
      epoch_code_offset <= '0;
      epoch_sub_offset  <= '0;
    end else if (pass_start) begin
      word_count        <= '0;
      epoch_armed       <= pass_epoch_valid & pass_record.enable;
      epoch_word        <= pass_epoch_sample[7:2];
      epoch_code_offset <= epoch_code_first;
      epoch_sub_offset  <= epoch_sub_first;
    end else if (stream_valid) begin
      word_count <= word_count + 6'd1;
    end
  end

  // The chip and secondary index are chosen one cycle after the epoch word,
  // because the lane's chip carry comes out of the longest NCO adder.
  logic                        epoch_select_due;
  logic [1:0]                  epoch_chips;
  logic [2:0][CHIP_BITS-1:0]   epoch_chip_choice;
  logic [2:0][SEC_BITS-1:0]    epoch_sec_choice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_frac        <= '0;
      epoch_sub         <= '0;
      epoch_chips       <= '0;
      epoch_chip_choice <= '0;
      epoch_sec_choice  <= '0;
      epoch_select_due  <= 1'b0;
      epoch_chip        <= '0;
      epoch_sec         <= '0;
    end else begin
      epoch_select_due <= epoch_here;
      if (epoch_here) begin
        epoch_frac        <= epoch_lane[31:0];
        epoch_sub         <= epoch_lane_sub;
        epoch_chips       <= epoch_lane[33:32];
        epoch_chip_choice <= {code_chip_2, code_chip_1, code_chip};
        epoch_sec_choice  <= {code_sec_2, code_sec_1, code_sec};
      end
      if (epoch_select_due) begin
        case (epoch_chips)
          2'd0: begin
            epoch_chip <= epoch_chip_choice[0];
            epoch_sec  <= epoch_sec_choice[0];
          end
          2'd1: begin
            epoch_chip <= epoch_chip_choice[1];
            epoch_sec  <= epoch_sec_choice[1];
          end
          default: begin
            epoch_chip <= epoch_chip_choice[2];
            epoch_sec  <= epoch_sec_choice[2];
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Done and results
  // --------------------------------------------------------------------------

  logic [1:0]          done_delay;
  logic [INT_BITS-1:0] count_base;

  // The last lane of the last word tells whether the pass had a boundary.
  // After one the count is the chips since it, which is -remaining.
  assign count_base = lane_set_b[LANES-1] ? '0 : int_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay <= '0;
      done       <= 1'b0;
    end else begin
      done_delay <= {done_delay[0], stream_valid & (word_count == 6'd63)};
      done       <= done_delay[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_state    <= '0;
      epoch_latched <= 1'b0;
      epoch_words   <= '0;
    end else if (done_delay[1]) begin
      code_state.lfsr_b    <= lfsr_b;
      code_state.lfsr_a    <= lfsr_a;
      code_state.window    <= window;
      code_state.gen_sec   <= gen_sec;
      code_state.gen_chip  <= code_last - gen_left;
      code_state.code_sec  <= code_sec;
      code_state.code_chip <= code_chip;
      code_state.code_frac <= code_frac;
      code_state.sub_phase <= sub_phase;
      code_state.int_count <= INT_BITS'($signed({1'b0, count_base}) - remaining);
      code_state.boundary  <= lane_set_b[LANES-1];
      epoch_latched        <= epoch_armed;
      epoch_words[0]       <= {6'd0, epoch_sec, epoch_chip, epoch_frac};
      epoch_words[1]       <= {code_rate, epoch_sub};
    end
  end

endmodule
