// ============================================================================
// chm_tracking.sv    Discriminators and loop filters for all channels
// ============================================================================

module chm_tracking
  import chm_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // dump notifications
  input  logic [BANDS-1:0]            dump_valid,
  input  logic [4*BANDS-1:0]          dump_channel,

  // control requests to the band arbiters
  output logic                        ctl_req_valid,
  input  logic                        ctl_req_ready,
  output logic [1:0]                  ctl_req_band,
  output logic                        ctl_req_write,
  output logic [CTL_ADDR_BITS-1:0]    ctl_req_addr,
  output logic [63:0]                 ctl_req_wdata,
  input  logic                        ctl_rsp_valid,
  input  logic [63:0]                 ctl_rsp_data,

  // loop configuration and channel control
  input  logic [32*BANDS-1:0]         cfg_gain,
  input  logic [32*BANDS-1:0]         cfg_mode,
  input  logic [BANDS*CHANNELS-1:0]   cfg_hold,
  input  logic [BANDS*CHANNELS-1:0]   cfg_clear,
  input  logic [15:0]                 cfg_clear_block,
  input  logic                        smp_gap,

  // loop-state access from APB
  input  logic                        loop_req_valid,
  output logic                        loop_req_ready,
  input  logic                        loop_req_write,
  input  logic [7:0]                  loop_req_addr,
  input  logic [63:0]                 loop_req_wdata,
  output logic                        loop_rsp_valid,
  output logic                        loop_rsp_refused,
  output logic [63:0]                 loop_rsp_data,

  // status pulses
  output logic                        stat_overrun,
  output logic                        stat_dropped
);

  localparam int          CHANNEL_COUNT = BANDS * CHANNELS;
  localparam logic [47:0] CODE_LIMIT    = 48'h8100_0000_0000;

  typedef enum logic [2:0] {
    BACK_IDLE,
    BACK_PREP,
    BACK_LOCK,
    BACK_SEQUENCE,
    BACK_WRITE
  } back_state_t;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic logic signed [17:0] clamp18(input logic signed [52:0] value);
    if (value[52:17] != {36{value[52]}}) begin
      return {value[52], {17{~value[52]}}};
    end
    return value[17:0];
  endfunction

  function automatic logic signed [47:0] clamp48(input logic signed [48:0] value);
    if (value[48] != value[47]) begin
      return {value[48], {47{~value[48]}}};
    end
    return value[47:0];
  endfunction

  // The code loop is unsigned and stops at the band's code_rate limit of
  // 0x8100_0000, so its rate needs no further clamp after the shift.
  function automatic logic [47:0] clamp_code(input logic signed [48:0] value);
    if (value[48]) begin
      return '0;
    end else if (value >= 49'sh0_8100_0000_0000) begin
      return CODE_LIMIT;
    end
    return value[47:0];
  endfunction

  // Leading and trailing one searches are written as trees, because ABC
  // leaves the loop form as a priority chain one stage per bit.
  function automatic logic [5:0] highest_set(input logic [63:0] value);
    logic [63:0] found;
    logic [5:0]  position [64];
    for (int i = 0; i < 64; i++) begin
      found[i]    = value[i];
      position[i] = 6'(i);
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (64 >> (level + 1)); i++) begin
        position[i] = found[2*i+1] ? position[2*i+1] : position[2*i];
        found[i]    = found[2*i+1] | found[2*i];
      end
    end
    return position[0];
  endfunction

  function automatic logic [5:0] lowest_set(input logic [63:0] value);
    logic [63:0] found;
    logic [5:0]  position [64];
    for (int i = 0; i < 64; i++) begin
      found[i]    = value[i];
      position[i] = 6'(i);
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (64 >> (level + 1)); i++) begin
        position[i] = found[2*i] ? position[2*i] : position[2*i+1];
        found[i]    = found[2*i] | found[2*i+1];
      end
    end
    return position[0];
  endfunction

  // ==========================================================================
  // Dump notifications and channel rotation
  // ==========================================================================

  logic [BANDS-1:0]          dump_valid_q;
  logic [4*BANDS-1:0]        dump_channel_q;
  logic [CHANNEL_COUNT-1:0]  dump_set;
  logic [CHANNEL_COUNT-1:0]  pending;
  logic [CHANNEL_COUNT-1:0]  scan_clear;
  logic [5:0]                scan_pointer;
  logic                      probe_valid;
  logic [5:0]                probe_channel;
  logic                      probe_pending;
  logic                      probe_held;
  logic                      issue_free;
  logic                      scan_take;
  logic                      scan_advance;

  logic [1:0]                fifo_count;
  logic [5:0]                head_channel;
  logic                      head_killed;
  logic [5:0]                next_channel;
  logic                      next_killed;
  logic                      consume_last;
  logic                      pop_pending;

  logic                      issue_active;
  logic [3:0]                issue_tap;
  logic [5:0]                issue_channel;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dump_valid_q   <= '0;
      dump_channel_q <= '0;
    end else begin
      dump_valid_q   <= dump_valid;
      dump_channel_q <= dump_channel;
    end
  end

  always_comb begin
    dump_set = '0;
    for (int b = 0; b < BANDS; b++) begin
      if (dump_valid_q[b]) begin
        dump_set[6'(16 * b) + 6'(dump_channel_q[4*b +: 4])] = 1'b1;
      end
    end
  end

  // The rotation probes one channel a cycle and decides on it in the next.
  // A probed channel that cannot be taken yet is held in the probe.
  assign issue_free   = !issue_active && (fifo_count != 2'd2);
  assign scan_take    = probe_valid && probe_pending && !probe_held && issue_free;
  assign scan_advance = !probe_valid || !probe_pending || probe_held || issue_free;

  always_comb begin
    scan_clear = '0;
    if (probe_valid && probe_pending && scan_advance) begin
      scan_clear[probe_channel] = 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending       <= '0;
      scan_pointer  <= '0;
      probe_valid   <= 1'b0;
      probe_channel <= '0;
      probe_pending <= 1'b0;
      probe_held    <= 1'b0;
      stat_overrun  <= 1'b0;
    end else begin
      pending      <= (pending & ~scan_clear & ~cfg_clear) | dump_set;
      stat_overrun <= |(dump_set & pending & ~scan_clear & ~cfg_clear);
      if (scan_advance) begin
        scan_pointer  <= scan_pointer + 6'd1;
        probe_valid   <= 1'b1;
        probe_channel <= scan_pointer;
        probe_pending <= pending[scan_pointer] & ~cfg_clear[scan_pointer];
        probe_held    <= cfg_hold[scan_pointer];
      end else begin
        probe_pending <= probe_pending & ~cfg_clear[probe_channel];
      end
    end
  end

  // Channels in flight, oldest first; the consumer works on the head
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_count   <= '0;
      head_channel <= '0;
      head_killed  <= 1'b0;
      next_channel <= '0;
      next_killed  <= 1'b0;
    end else begin
      head_killed <= head_killed | cfg_clear[head_channel];
      next_killed <= next_killed | cfg_clear[next_channel];

      if (pop_pending) begin
        head_channel <= next_channel;
        head_killed  <= next_killed | cfg_clear[next_channel];
      end

      if (scan_take) begin
        if (fifo_count == 2'd0 || (fifo_count == 2'd1 && pop_pending)) begin
          head_channel <= probe_channel;
          head_killed  <= cfg_clear[probe_channel];
        end else begin
          next_channel <= probe_channel;
          next_killed  <= cfg_clear[probe_channel];
        end
      end

      fifo_count <= fifo_count + 2'(scan_take) - 2'(pop_pending);
    end
  end

  // ==========================================================================
  // Sum reads and tap slots
  // ==========================================================================

  logic                      request_free;
  logic                      rate_send;
  logic                      rate_index;
  logic                      read_ok;
  logic                      rate_loaded;
  logic                      read_loaded;
  logic [1:0]                last_band;
  logic [4:0]                outstanding;
  logic [TAPS-1:0]           reserved;
  logic [TAPS-1:0]           full;
  logic [TAPS-1:0]           release_slot;
  logic [35:0]               slot [TAPS];
  logic signed [23:0]        response_i;
  logic signed [23:0]        response_q;
  logic [22:0]               response_magnitude;
  logic [3:0]                prompt_shift;
  logic [3:0]                response_shift;
  logic [3:0]                response_scale;
  logic [3:0]                scale_now;
  logic signed [17:0]        scaled_i;
  logic signed [17:0]        scaled_q;

  logic                      response_valid_q;
  logic [63:0]               response_data_q;
  logic [3:0]                response_tap;
  logic [15:0]               response_block;
  logic                      response_torn;
  logic [15:0]               done_block;
  logic                      done_torn;
  logic                      block_differs;
  logic [3:0]                incoming_tap;
  logic [TAPS-1:0]           response_slot;

  back_state_t               back_state;
  logic [5:0]                stage_channel;
  logic [15:0]               stage_block;
  logic [31:0]               rate_carrier;
  logic [31:0]               rate_code;
  logic [31:0]               rate_subcarrier;

  assign request_free = !ctl_req_valid || ctl_req_ready;
  assign rate_send    = back_state == BACK_WRITE;
  assign read_ok      = issue_active
                        && !reserved[issue_tap]
                        && (issue_channel[5:4] == last_band || outstanding == 5'd0);
  assign rate_loaded  = request_free && rate_send;
  assign read_loaded  = request_free && !rate_send && read_ok;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctl_req_valid <= 1'b0;
      ctl_req_band  <= '0;
      ctl_req_write <= 1'b0;
      ctl_req_addr  <= '0;
      ctl_req_wdata <= '0;
    end else if (request_free) begin
      if (rate_send) begin
        ctl_req_valid <= 1'b1;
        ctl_req_band  <= stage_channel[5:4];
        ctl_req_write <= 1'b1;
        ctl_req_addr  <= 12'h210 + {7'd0, stage_channel[3:0], rate_index};
        if (rate_index) begin
          ctl_req_wdata <= {16'd0, stage_block, rate_subcarrier};
        end else begin
          ctl_req_wdata <= {rate_code, rate_carrier};
        end
      end else if (read_ok) begin
        ctl_req_valid <= 1'b1;
        ctl_req_band  <= issue_channel[5:4];
        ctl_req_write <= 1'b0;
        ctl_req_addr  <= 12'h090 + {5'd0, issue_channel[3:0], 3'd0} + {8'd0, issue_channel[3:0]}
                         + {8'd0, issue_tap};
      end else begin
        ctl_req_valid <= 1'b0;
      end
    end
  end

  // Read issue, one channel at a time
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_active  <= 1'b0;
      issue_tap     <= '0;
      issue_channel <= '0;
      last_band     <= '0;
      outstanding   <= '0;
    end else begin
      if (scan_take) begin
        issue_active  <= 1'b1;
        issue_tap     <= '0;
        issue_channel <= probe_channel;
      end else if (read_loaded) begin
        issue_tap <= issue_tap + 4'd1;
        if (issue_tap == 4'(TAPS - 1)) begin
          issue_active <= 1'b0;
        end
      end
      if (read_loaded) begin
        last_band <= issue_channel[5:4];
      end
      outstanding <= outstanding + 5'(read_loaded) - 5'(response_valid_q);
    end
  end

  // Responses fill the slots in tap order
  assign block_differs = response_data_q[63:48] != response_block;

  // Sums are scaled as they arrive, by the shift that brings the larger
  // prompt component into 16 bits. The shift is found as the word is
  // registered and is kept only from the prompt word.
  assign response_i         = response_data_q[23:0];
  assign response_q         = response_data_q[47:24];
  assign response_magnitude = ctl_rsp_data[22:0] ^ {23{ctl_rsp_data[23]}}
                              | ctl_rsp_data[46:24] ^ {23{ctl_rsp_data[47]}};

  always_comb begin
    prompt_shift = 4'd0;
    for (int i = 15; i < 23; i++) begin
      if (response_magnitude[i]) begin
        prompt_shift = 4'(i - 14);
      end
    end
  end

  assign scale_now = response_tap == 4'd0 ? response_shift : response_scale;
  assign scaled_i  = clamp18(53'(response_i >>> scale_now));
  assign scaled_q  = clamp18(53'(response_q >>> scale_now));

  // Slot write enables are decoded as the response is registered
  always_comb begin
    incoming_tap = response_tap;
    if (response_valid_q) begin
      incoming_tap = response_tap == 4'(TAPS - 1) ? 4'd0 : response_tap + 4'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response_valid_q <= 1'b0;
      response_data_q  <= '0;
      response_shift   <= '0;
      response_slot    <= '0;
    end else begin
      response_valid_q <= ctl_rsp_valid;
      response_data_q  <= ctl_rsp_data;
      response_shift   <= prompt_shift;
      response_slot    <= '0;
      if (ctl_rsp_valid) begin
        response_slot[incoming_tap] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response_tap   <= '0;
      response_scale <= '0;
      response_block <= '0;
      response_torn  <= 1'b0;
      done_block     <= '0;
      done_torn      <= 1'b0;
      reserved       <= '0;
      full           <= '0;
      for (int t = 0; t < TAPS; t++) begin
        slot[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        if (response_slot[t]) begin
          slot[t] <= {scaled_q, scaled_i};
        end
      end
      if (response_valid_q) begin
        if (response_tap == 4'd0) begin
          response_scale <= response_shift;
          response_block <= response_data_q[63:48];
          response_torn  <= 1'b0;
        end else begin
          response_torn <= response_torn | block_differs;
        end
        if (response_tap == 4'(TAPS - 1)) begin
          done_block   <= response_block;
          done_torn    <= response_torn | block_differs;
          response_tap <= '0;
        end else begin
          response_tap <= response_tap + 4'd1;
        end
      end

      for (int t = 0; t < TAPS; t++) begin
        if (release_slot[t]) begin
          full[t]     <= 1'b0;
          reserved[t] <= 1'b0;
        end
        if (response_valid_q && response_tap == 4'(t)) begin
          full[t] <= 1'b1;
        end
        if (read_loaded && issue_tap == 4'(t)) begin
          reserved[t] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Products: tap select, 18x18 multiply, accumulate
  // ==========================================================================

  logic                      start_ok;
  logic [4:0]                consume_step;
  logic [3:0]                step_tap;
  logic                      step_uses_slot;
  logic                      step_quadrature;
  logic                      step_last;
  logic [4:0]                next_step;
  logic                      consume_go;
  logic [35:0]               step_word;
  logic                      pilot;

  logic                      select_valid;
  logic [4:0]                select_step;
  logic signed [17:0]        select_value;
  logic signed [15:0]        prompt_i;
  logic signed [15:0]        prompt_q;
  logic [15:0]               magnitude_i;
  logic [15:0]               magnitude_q;
  logic signed [17:0]        amplitude;
  logic signed [17:0]        prompt_value;
  logic                      subcarrier_same;
  logic                      plain_channel;

  logic                      operand_valid;
  logic [4:0]                operand_step;
  logic signed [17:0]        operand_a;
  logic signed [17:0]        operand_b;

  logic                      partial_valid;
  logic [4:0]                partial_step;
  logic signed [24:0]        partial_0;
  logic signed [24:0]        partial_1;
  logic signed [23:0]        partial_2;
  logic                      merge_valid;
  logic [4:0]                merge_step;
  logic signed [30:0]        merge_low;
  logic signed [23:0]        merge_high;
  logic                      product_valid;
  logic [4:0]                product_step;
  logic signed [35:0]        product;
  logic [12:0]               product_middle;
  logic [11:0]               product_high_sum;
  logic [11:0]               product_high_carry;
  logic [11:0]               product_upper;

  logic                      merge_first;
  logic                      merge_negative;
  logic                      step_first;
  logic                      merge_shape;
  logic                      step_shape;
  logic                      low_shape;
  logic [37:0]               shape_offset;
  logic [18:0]               low_start;
  logic                      step_negative;
  logic [18:0]               product_low;
  logic [18:0]               product_high;
  logic [18:0]               low_term;
  logic [19:0]               low_sum;
  logic [18:0]               high_sum;
  logic [18:0]               accumulator_low;
  logic [18:0]               accumulator_high;
  logic                      low_valid;
  logic [4:0]                low_step;
  logic                      low_first;
  logic                      low_carry;
  logic [18:0]               low_result;
  logic [18:0]               high_term;
  logic signed [37:0]        sum;

  logic [31:0]               prompt_power;
  logic [35:0]               very_early_power;
  logic [35:0]               very_late_power;
  logic [4:0]                power_log;
  logic                      compare_first;
  logic                      compare_second;
  logic [8:0]                compare_halves;

  logic                      shape_valid;
  logic signed [37:0]        shape_sum;
  logic [20:0]               triple_low;
  logic                      triple_valid;
  logic [19:0]               triple_low_q;
  logic                      triple_carry;
  logic [19:0]               triple_high;
  logic signed [39:0]        shape_triple;
  logic signed [40:0]        shape_six;
  logic signed [37:0]        shape_limited;

  logic                      normal_valid;
  logic [1:0]                normal_tag;
  logic signed [37:0]        normal_input;
  logic                      shifted_valid;
  logic [1:0]                shifted_tag;
  logic signed [52:0]        shifted;

  logic [5:0]                meta_channel;
  logic                      meta_plain;
  logic                      meta_killed;
  logic [15:0]               meta_block;
  logic                      meta_torn;

  logic                      result_full;
  logic [5:0]                result_channel;
  logic                      result_plain;
  logic                      result_killed;
  logic [15:0]               result_block;
  logic                      result_torn;
  logic signed [17:0]        result_disc [4];
  logic                      result_hit;
  logic                      result_early;

  logic                      stage_full;
  logic                      stage_plain;
  logic                      stage_killed;
  logic                      stage_torn;
  logic signed [17:0]        stage_disc [4];
  logic                      stage_hit;
  logic                      stage_early;

  // A channel starts only when the filter can take its predecessor, so the
  // product pipeline never stalls once a step has been issued.
  assign start_ok = !(result_full || stage_full);

  // Step table: slot read, in-phase or quadrature, last use of the slot.
  // The table is looked up one step ahead and registered.
  function automatic logic [6:0] step_decode(input logic [4:0] step);
    logic       uses;
    logic [3:0] tap;
    logic       quadrature;
    uses = 1'b1;
    tap  = 4'd0;
    case (step)
      5'd1, 5'd2:       tap = 4'd0;
      5'd3,  5'd4:      tap = 4'd1;
      5'd5,  5'd6:      tap = 4'd2;
      5'd8,  5'd9:      tap = 4'd3;
      5'd10, 5'd11:     tap = 4'd4;
      5'd12, 5'd13:     tap = 4'd5;
      5'd14, 5'd15:     tap = 4'd6;
      5'd16, 5'd17:     tap = 4'd7;
      5'd18, 5'd19:     tap = 4'd8;
      default:          uses = 1'b0;
    endcase
    quadrature = step < 5'd7 ? !step[0] : step[0];
    return {step == 5'd19, uses, quadrature, tap};
  endfunction

  assign next_step       = consume_step == 5'd19 ? 5'd1 : consume_step + 5'd1;
  assign consume_go      = fifo_count != 2'd0
                           && (!step_uses_slot || full[step_tap])
                           && (consume_step != 5'd1 || (start_ok && !pop_pending));
  assign consume_last    = consume_go && step_last;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      {step_last, step_uses_slot, step_quadrature, step_tap} <= step_decode(5'd1);
      pop_pending <= 1'b0;
    end else begin
      pop_pending <= consume_last;
      if (consume_go) begin
        {step_last, step_uses_slot, step_quadrature, step_tap} <= step_decode(next_step);
      end
    end
  end

  always_comb begin
    release_slot = '0;
    if (consume_go && step_uses_slot && step_quadrature) begin
      release_slot[step_tap] = 1'b1;
    end
  end

  assign step_word = slot[step_tap];

  // Select stage
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      consume_step <= 5'd1;
      select_valid <= 1'b0;
      select_step  <= '0;
      select_value <= '0;
      pilot        <= 1'b0;
      meta_channel <= '0;
      meta_plain   <= 1'b0;
      meta_block   <= '0;
      meta_torn    <= 1'b0;
    end else begin
      select_valid <= consume_go;
      select_step  <= consume_step;
      select_value <= step_quadrature ? step_word[35:18] : step_word[17:0];
      if (consume_go) begin
        consume_step <= next_step;
        if (consume_step == 5'd1) begin
          pilot <= cfg_mode[32 * head_channel[5:4]];
        end
      end

      // Last step: the head and its block number cannot change while it waits
      if (step_last) begin
        meta_channel <= head_channel;
        meta_plain   <= plain_channel;
        meta_block   <= done_block;
        meta_torn    <= done_torn;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      meta_killed <= 1'b0;
    end else if (consume_last) begin
      meta_killed <= head_killed | cfg_clear[head_channel];
    end else begin
      meta_killed <= meta_killed | cfg_clear[meta_channel];
    end
  end

  // Operand stage
  assign magnitude_i    = prompt_i[15] ? 16'(-prompt_i) : 16'(prompt_i);
  assign magnitude_q    = prompt_q[15] ? 16'(-prompt_q) : 16'(prompt_q);

  // Without a subcarrier the early and late subcarrier taps are the
  // prompt exactly, which marks a BPSK channel whatever the band's DOUBLE.
  assign prompt_value    = select_step[0] ? 18'(prompt_i) : 18'(prompt_q);
  assign subcarrier_same = select_value == prompt_value;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      plain_channel <= 1'b0;
    end else if (select_valid) begin
      case (select_step)
        5'd3:               plain_channel <= subcarrier_same;
        5'd4, 5'd5, 5'd6:   plain_channel <= plain_channel & subcarrier_same;
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      operand_valid <= 1'b0;
      operand_step  <= '0;
      operand_a     <= '0;
      operand_b     <= '0;
      prompt_i      <= '0;
      prompt_q      <= '0;
      amplitude     <= '0;
    end else begin
      operand_valid <= select_valid;
      operand_step  <= select_step;
      operand_a     <= select_value;
      operand_b     <= select_value;
      if (select_valid) begin
        case (select_step)
          5'd1: prompt_i <= 16'(select_value);
          5'd2: prompt_q <= 16'(select_value);
          5'd3: begin
            if (magnitude_i > magnitude_q) begin
              amplitude <= 18'(magnitude_i) + 18'(magnitude_q >> 1);
            end else begin
              amplitude <= 18'(magnitude_q) + 18'(magnitude_i >> 1);
            end
          end
          5'd7: begin
            operand_a <= pilot ? 18'(prompt_q) : 18'(prompt_i);
            operand_b <= pilot ? amplitude : 18'(prompt_q);
          end
          5'd12, 5'd13, 5'd14, 5'd15: begin
            operand_a <= select_step[0] ? 18'(prompt_q) : 18'(prompt_i);
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Multiplier: three 18x6 partial products, merged over two stages
  // The last merge is a carry select at bit 24, so that no carry crosses
  // all 24 upper bits in one chain.
  assign product_middle     = {1'b0, merge_low[23:12]} + {1'b0, merge_high[11:0]};
  assign product_high_sum   = {{5{merge_low[30]}}, merge_low[30:24]} + merge_high[23:12];
  assign product_high_carry = {{5{merge_low[30]}}, merge_low[30:24]} - ~merge_high[23:12];
  assign product_upper      = product_middle[12] ? product_high_carry : product_high_sum;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      partial_valid <= 1'b0;
      partial_step  <= '0;
      partial_0     <= '0;
      partial_1     <= '0;
      partial_2     <= '0;
      merge_valid   <= 1'b0;
      merge_step    <= '0;
      merge_low     <= '0;
      merge_high    <= '0;
      product_valid <= 1'b0;
      product_step  <= '0;
      product       <= '0;
      step_first    <= 1'b0;
      step_shape    <= 1'b0;
      step_negative <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
      partial_step  <= operand_step;
      partial_0     <= operand_a * $signed({1'b0, operand_b[5:0]});
      partial_1     <= operand_a * $signed({1'b0, operand_b[11:6]});
      partial_2     <= operand_a * $signed(operand_b[17:12]);
      merge_valid   <= partial_valid;
      merge_step    <= partial_step;
      merge_low     <= 31'(partial_0) + (31'(partial_1) <<< 6);
      merge_high    <= partial_2;
      product_valid <= merge_valid;
      product_step  <= merge_step;
      product       <= {product_upper, product_middle[11:0], merge_low[11:0]};
      step_first    <= merge_first;
      step_shape    <= merge_shape;
      step_negative <= merge_negative;
    end
  end

  // Accumulate in two 19-bit halves, the upper half one cycle behind.
  // The add and negate flags are decoded a stage ahead.
  always_comb begin
    case (merge_step)
      5'd1, 5'd3, 5'd7, 5'd8, 5'd12, 5'd16, 5'd18: merge_first = 1'b1;
      default:                                     merge_first = 1'b0;
    endcase
    merge_shape = merge_step == 5'd12;
    case (merge_step)
      5'd5, 5'd6, 5'd10, 5'd11, 5'd12, 5'd13:      merge_negative = 1'b1;
      default:                                     merge_negative = 1'b0;
    endcase
  end

  assign product_low  = product[18:0];
  assign product_high = {{2{product[35]}}, product[35:19]};
  assign low_term     = step_negative ? ~product_low : product_low;
  // The shaped sum starts from -(W_P >> 6) instead of zero.
  assign low_start    = step_first ? (step_shape ? shape_offset[18:0] : 19'd0) : accumulator_low;
  assign low_sum      = 20'(low_start)
                        + 20'(low_term)
                        + 20'(step_negative);
  assign high_sum     = (low_first ? (low_shape ? shape_offset[37:19] : 19'd0) : accumulator_high)
                        + high_term + 19'(low_carry);
  assign sum          = {high_sum, low_result};

  // Six times the shaped sum: three times, split at bit 20 over two stages
  // like the accumulator, then doubled. The result can pass 38 bits. It is
  // limited there, because any value beyond 2^37 clamps in the
  // normalization anyway.
  assign triple_low    = {1'b0, shape_sum[19:0]} + {1'b0, shape_sum[18:0], 1'b0};
  assign triple_high   = {{2{shape_sum[37]}}, shape_sum[37:20]}
                         + {shape_sum[37], shape_sum[37:19]}
                         + 20'(triple_carry);
  assign shape_triple  = {triple_high, triple_low_q};
  assign shape_six     = {shape_triple, 1'b0};
  assign shape_limited = shape_six[40:37] == {4{shape_six[40]}} ? shape_six[37:0]
                                                                : {shape_six[40], {37{~shape_six[40]}}};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accumulator_low  <= '0;
      accumulator_high <= '0;
      low_valid        <= 1'b0;
      low_step         <= '0;
      low_first        <= 1'b0;
      low_shape        <= 1'b0;
      shape_offset     <= '0;
      low_carry        <= 1'b0;
      low_result       <= '0;
      high_term        <= '0;
      prompt_power     <= '0;
      very_early_power <= '0;
      very_late_power  <= '0;
      power_log        <= '0;
      compare_first    <= 1'b0;
      shape_valid      <= 1'b0;
      shape_sum        <= '0;
      triple_valid     <= 1'b0;
      triple_low_q     <= '0;
      triple_carry     <= 1'b0;
      normal_valid     <= 1'b0;
      normal_tag       <= '0;
      normal_input     <= '0;
    end else begin
      low_valid     <= product_valid;
      low_step      <= product_step;
      low_first     <= step_first;
      low_shape     <= step_shape;
      shape_offset  <= 38'(-$signed({1'b0, prompt_power[31:6]}));
      low_carry     <= low_sum[19];
      low_result    <= low_sum[18:0];
      high_term     <= step_negative ? ~product_high : product_high;
      power_log     <= 5'(highest_set(64'(prompt_power)));
      compare_first <= low_valid && low_step == 5'd19;
      shape_valid   <= low_valid && low_step == 5'd15;
      triple_valid  <= shape_valid;
      normal_valid  <= 1'b0;
      if (product_valid) begin
        accumulator_low <= low_sum[18:0];
      end
      if (low_valid) begin
        accumulator_high <= high_sum;
        case (low_step)
          5'd2:  prompt_power     <= 32'(sum);
          5'd17: very_early_power <= 36'(sum);
          5'd19: very_late_power  <= 36'(sum);
          5'd6, 5'd7, 5'd11: begin
            normal_valid <= 1'b1;
            case (low_step)
              5'd6:    normal_tag <= 2'd1;
              5'd7:    normal_tag <= 2'd0;
              default: normal_tag <= 2'd2;
            endcase
            normal_input <= sum;
          end
          5'd15: shape_sum <= sum;
          default: begin
          end
        endcase
      end

      if (shape_valid) begin
        triple_low_q <= triple_low[19:0];
        triple_carry <= triple_low[20];
      end

      // The shaped term is normalized two cycles later than the others, and
      // no other term is due then.
      if (triple_valid) begin
        normal_valid <= 1'b1;
        normal_tag   <= 2'd3;
        normal_input <= shape_limited;
      end
    end
  end

  // Normalize by the prompt power
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shifted_valid <= 1'b0;
      shifted_tag   <= '0;
      shifted       <= '0;
      for (int d = 0; d < 4; d++) begin
        result_disc[d] <= '0;
      end
    end else begin
      shifted_valid <= normal_valid;
      shifted_tag   <= normal_tag;
      shifted       <= $signed({normal_input, 15'd0}) >>> power_log;
      if (shifted_valid) begin
        result_disc[shifted_tag] <= clamp18(shifted);
      end
    end
  end

  // Side-peak compares, split into halves, and hand-over to the filter
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      compare_second <= 1'b0;
      compare_halves <= '0;
    end else begin
      compare_second    <= compare_first;
      compare_halves[0] <= very_early_power[35:18] > {4'd0, prompt_power[31:18]};
      compare_halves[1] <= very_early_power[35:18] == {4'd0, prompt_power[31:18]};
      compare_halves[2] <= very_early_power[17:0] > prompt_power[17:0];
      compare_halves[3] <= very_late_power[35:18] > {4'd0, prompt_power[31:18]};
      compare_halves[4] <= very_late_power[35:18] == {4'd0, prompt_power[31:18]};
      compare_halves[5] <= very_late_power[17:0] > prompt_power[17:0];
      compare_halves[6] <= very_early_power[35:18] > very_late_power[35:18];
      compare_halves[7] <= very_early_power[35:18] == very_late_power[35:18];
      compare_halves[8] <= very_early_power[17:0] > very_late_power[17:0];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_full    <= 1'b0;
      result_channel <= '0;
      result_plain   <= 1'b0;
      result_killed  <= 1'b0;
      result_block   <= '0;
      result_torn    <= 1'b0;
      result_hit     <= 1'b0;
      result_early   <= 1'b0;
    end else begin
      result_killed <= result_killed | cfg_clear[result_channel];
      if (result_full && !stage_full) begin
        result_full <= 1'b0;
      end
      if (compare_second) begin
        result_full    <= 1'b1;
        result_channel <= meta_channel;
        result_plain   <= meta_plain;
        result_killed  <= meta_killed | cfg_clear[meta_channel];
        result_block   <= meta_block;
        result_torn    <= meta_torn;
        result_hit     <= compare_halves[0] || (compare_halves[1] && compare_halves[2])
                          || compare_halves[3] || (compare_halves[4] && compare_halves[5]);
        result_early   <= compare_halves[6] || (compare_halves[7] && compare_halves[8]);
      end
    end
  end

  // ==========================================================================
  // Loop filters and the loop-state sequence
  // ==========================================================================

  logic                      sram_enable;
  logic                      sram_write;
  logic [7:0]                sram_address;
  logic [63:0]               sram_write_data;
  logic [63:0]               sram_read_data;
  logic [63:0]               sram_dout_q;

  logic [3:0]                sequence_step;
  logic                      grant;
  logic                      abort;
  logic                      stage_done;
  logic [29:0]               gain;
  logic [16:1]               mode;
  logic signed [17:0]        error_fine;
  logic signed [17:0]        error_code;
  logic signed [17:0]        error_subcarrier;
  logic                      ambiguous;
  logic signed [17:0]        ambiguity_test;
  logic [63:0]               status_word;
  logic                      hit_count_full;
  logic [3:0]                hit_count;
  logic                      trigger;
  logic signed [18:0]        bump;
  logic                      held_now;
  logic                      duplicate;
  logic [15:0]               start_block [CHANNEL_COUNT];
  logic [CHANNEL_COUNT-1:0]  start_armed;
  logic [15:0]               stage_age;
  logic                      stage_stale;

  logic signed [17:0]        filter_error;
  logic [4:0]                filter_kp;
  logic [4:0]                filter_ki;
  logic signed [33:0]        filter_wide;
  logic signed [33:0]        integral_step;
  logic signed [33:0]        proportional_step;
  logic signed [33:0]        proportional_delay [2];
  logic [24:0]               integral_low;
  logic [24:0]               integral_high_a;
  logic [23:0]               integral_high_b;
  logic [23:0]               integral_high;
  logic signed [25:0]        integral_floor;
  logic signed [25:0]        integral_ceiling;
  logic signed [25:0]        floor_offset;
  logic signed [25:0]        ceiling_offset;
  logic                      integral_unsigned;
  logic                      integral_limit;
  logic [47:0]               integral_fill;
  logic [47:0]               integrator_next;
  logic [24:0]               rate_low;
  logic [24:0]               rate_high_a;
  logic [23:0]               rate_high_b;
  logic signed [24:0]        rate_high;
  logic signed [48:0]        rate_sum;
  logic signed [47:0]        rate_full;
  logic [47:0]               rate_code_full;
  logic                      integral_low_carry;
  logic [23:0]               integral_low_q;
  logic [47:0]               integrator_q;
  logic                      integrator_unsigned;
  logic                      rate_low_carry;
  logic [23:0]               rate_low_q;

  assign stage_done = (back_state == BACK_WRITE && rate_loaded && rate_index)
                      || (back_state == BACK_SEQUENCE && abort);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_full    <= 1'b0;
      stage_channel <= '0;
      stage_plain   <= 1'b0;
      stage_killed  <= 1'b0;
      stage_block   <= '0;
      stage_torn    <= 1'b0;
      stage_hit     <= 1'b0;
      stage_early   <= 1'b0;
      for (int d = 0; d < 4; d++) begin
        stage_disc[d] <= '0;
      end
    end else begin
      stage_killed <= stage_killed | cfg_clear[stage_channel];
      if (stage_done) begin
        stage_full <= 1'b0;
      end
      if (result_full && !stage_full) begin
        stage_full    <= 1'b1;
        stage_channel <= result_channel;
        stage_plain   <= result_plain;
        stage_killed  <= result_killed | cfg_clear[result_channel];
        stage_block   <= result_block;
        stage_torn    <= result_torn;
        stage_hit     <= result_hit;
        stage_early   <= result_early;
        for (int d = 0; d < 4; d++) begin
          stage_disc[d] <= result_disc[d];
        end
      end
    end
  end

  // Start block of each channel's latest accepted commit
  // The check is disarmed by the channel's first committed update, since
  // dumps 2^15 blocks past the start block would read as earlier again, and
  // by a ring restart, which renumbers the blocks.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_armed <= '0;
      stage_stale <= 1'b0;
      for (int n = 0; n < CHANNEL_COUNT; n++) begin
        start_block[n] <= '0;
      end
    end else begin
      for (int n = 0; n < CHANNEL_COUNT; n++) begin
        if (cfg_clear[n]) begin
          start_armed[n] <= 1'b1;
          start_block[n] <= cfg_clear_block;
        end else if (smp_gap || (sequence_step == 4'd3 && !abort && stage_channel == 6'(n))) begin
          start_armed[n] <= 1'b0;
        end
      end
      stage_stale <= start_armed[stage_channel] && stage_age[15] && stage_age[14:0] != 15'd0;
    end
  end

  // Compared a cycle ahead, since the decision comes at least four cycles
  // after the stage is loaded
  assign stage_age = stage_block - start_block[stage_channel];

  // Discriminator index: 0 carrier, 1 subcarrier, 2 code, 3 shaped
  assign ambiguity_test = stage_disc[2] >>> mode[7:3];
  assign held_now       = cfg_hold[stage_channel];
  assign duplicate      = sram_dout_q[38] && sram_dout_q[15:0] == stage_block;
  assign abort          = sequence_step == 4'd3
                          && (stage_torn || stage_killed || held_now || duplicate || stage_stale);
  assign hit_count_full = sram_dout_q[35:32] == 4'd15;

  always_comb begin
    if (stage_hit) begin
      hit_count = hit_count_full ? 4'd15 : sram_dout_q[35:32] + 4'd1;
    end else begin
      hit_count = sram_dout_q[35:32] == 4'd0 ? 4'd0 : sram_dout_q[35:32] - 4'd1;
    end
  end

  assign trigger = mode[11:8] != 4'd0 && hit_count >= mode[11:8];

  always_comb begin
    bump = 19'sd1 <<< (mode[16:12] > 5'd17 ? 5'd17 : mode[16:12]);
    if (!stage_early) begin
      bump = -bump;
    end
  end

  // Filter pipeline, one loop a cycle: select, shift, integrate low and
  // high, add the proportional term low and high, limit. The 48-bit adds are
  // split in two to keep each stage to a 24-bit carry. The code loop's state
  // is unsigned, so its high halves are zero-extended a stage ahead.
  assign filter_wide     = {filter_error, 16'd0};
  assign integral_low    = 25'(sram_dout_q[23:0]) + 25'(integral_step[23:0]);
  assign integral_high   = integral_high_a[23:0] + integral_high_b + 24'(integral_low_carry);

  // Both limits of the integrator are tested beside the high add rather than
  // after it, each by adding the negated high half of the limit chosen by the
  // loop. The low halves of all four limits are zero, and the 26-bit sums keep
  // a code value above the limit, written by APB, exact.
  assign floor_offset     = integral_unsigned ? 26'sd0 : 26'sh80_0000;
  assign ceiling_offset   = integral_unsigned ? -26'sh81_0000 : -26'sh80_0000;
  assign integral_floor   = $signed({integral_high_a[24], integral_high_a})
                            + ($signed({{2{integral_high_b[23]}}, integral_high_b}) + floor_offset)
                            + $signed({25'd0, integral_low_carry});
  assign integral_ceiling = $signed({integral_high_a[24], integral_high_a})
                            + ($signed({{2{integral_high_b[23]}}, integral_high_b}) + ceiling_offset)
                            + $signed({25'd0, integral_low_carry});

  always_comb begin
    integral_limit = integral_floor[25] || !integral_ceiling[25];
    if (integral_floor[25]) begin
      integral_fill = integral_unsigned ? 48'd0 : 48'h8000_0000_0000;
    end else begin
      integral_fill = integral_unsigned ? CODE_LIMIT : 48'h7FFF_FFFF_FFFF;
    end
  end

  assign integrator_next = integral_limit ? integral_fill : {integral_high, integral_low_q};
  assign rate_low        = 25'(integrator_q[23:0]) + 25'(proportional_delay[1][23:0]);
  assign rate_high       = $signed(rate_high_a)
                           + $signed({rate_high_b[23], rate_high_b})
                           + $signed({24'd0, rate_low_carry});
  assign rate_full       = clamp48(rate_sum);
  assign rate_code_full  = clamp_code(rate_sum);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      filter_error          <= '0;
      filter_kp             <= '0;
      filter_ki             <= '0;
      integral_step         <= '0;
      proportional_step     <= '0;
      proportional_delay[0] <= '0;
      proportional_delay[1] <= '0;
      integral_low_carry    <= 1'b0;
      integral_low_q        <= '0;
      integral_high_a       <= '0;
      integral_high_b       <= '0;
      integral_unsigned     <= 1'b0;
      integrator_q          <= '0;
      integrator_unsigned   <= 1'b0;
      rate_low_carry        <= 1'b0;
      rate_low_q            <= '0;
      rate_high_a           <= '0;
      rate_high_b           <= '0;
      rate_sum              <= '0;
    end else begin
      case (sequence_step)
        4'd2: begin
          filter_error <= stage_disc[0];
          filter_kp    <= gain[4:0];
          filter_ki    <= gain[9:5];
        end
        4'd3: begin
          filter_error <= error_code;
          filter_kp    <= gain[14:10];
          filter_ki    <= gain[19:15];
        end
        default: begin
          filter_error <= error_subcarrier;
          filter_kp    <= gain[24:20];
          filter_ki    <= gain[29:25];
        end
      endcase
      integral_step         <= filter_wide >>> filter_ki;
      proportional_step     <= filter_wide >>> filter_kp;
      proportional_delay[0] <= proportional_step;
      proportional_delay[1] <= proportional_delay[0];
      integral_low_carry    <= integral_low[24];
      integral_low_q        <= integral_low[23:0];

      // Word 1, the code integrator, is in sram_dout_q at step 5.
      integral_high_a       <= {sram_dout_q[47] && sequence_step != 4'd5, sram_dout_q[47:24]};
      integral_high_b       <= {{14{integral_step[33]}}, integral_step[33:24]};
      integral_unsigned     <= sequence_step == 4'd5;
      integrator_q          <= integrator_next;
      integrator_unsigned   <= integral_unsigned;
      rate_low_carry        <= rate_low[24];
      rate_low_q            <= rate_low[23:0];
      rate_high_a           <= {integrator_q[47] && !integrator_unsigned, integrator_q[47:24]};
      rate_high_b           <= {{14{proportional_delay[1][33]}}, proportional_delay[1][33:24]};
      rate_sum              <= {rate_high, rate_low_q};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      back_state       <= BACK_IDLE;
      sequence_step    <= '0;
      rate_index       <= 1'b0;
      gain             <= '0;
      mode             <= '0;
      error_fine       <= '0;
      error_code       <= '0;
      error_subcarrier <= '0;
      ambiguous        <= 1'b0;
      status_word      <= '0;
      rate_carrier     <= '0;
      rate_code        <= '0;
      rate_subcarrier  <= '0;
      stat_dropped     <= 1'b0;
    end else begin
      stat_dropped <= abort;

      case (back_state)
        BACK_IDLE: begin
          if (stage_full) begin
            gain       <= cfg_gain[32 * stage_channel[5:4] +: 30];
            mode       <= cfg_mode[32 * stage_channel[5:4] + 1 +: 16];
            back_state <= BACK_PREP;
          end
        end

        // SHAPE keeps an eighth of the delay discriminator and adds the
        // shaped term (Tracking Engine Specification, Section 2.4).
        BACK_PREP: begin
          if (mode[1] && mode[2] && !stage_plain) begin
            error_fine <= clamp18(53'(stage_disc[1] >>> 3) + 53'(stage_disc[3]));
          end else begin
            error_fine <= stage_disc[1];
          end
          if (mode[1] && stage_plain) begin
            error_code <= clamp18(53'(stage_disc[2] >>> 3) + 53'(stage_disc[3]));
          end else begin
            error_code <= stage_disc[2];
          end
          ambiguous  <= ambiguity_test != 18'sd0 && ambiguity_test != -18'sd1;
          back_state <= BACK_LOCK;
        end

        BACK_LOCK: begin
          if (grant) begin
            sequence_step <= 4'd1;
            back_state    <= BACK_SEQUENCE;
          end
        end

        BACK_SEQUENCE: begin
          sequence_step <= sequence_step + 4'd1;
          if (abort) begin
            back_state <= BACK_IDLE;
          end else if (sequence_step == 4'd10) begin
            rate_index <= 1'b0;
            back_state <= BACK_WRITE;
          end

          if (sequence_step == 4'd3) begin
            status_word <= {25'd0, 1'b1, ambiguous, sram_dout_q[36] | trigger,
                            trigger ? 4'd0 : hit_count, sram_dout_q[31:16] + 16'd1, stage_block};
            if (trigger) begin
              error_subcarrier <= clamp18(53'(error_fine) + 53'(bump));
            end else begin
              error_subcarrier <= error_fine;
            end
          end

          case (sequence_step)
            4'd8:  rate_carrier    <= rate_full[47:16];
            4'd9:  rate_code       <= rate_code_full[47:16];
            4'd10: rate_subcarrier <= rate_full[47] ? 32'd0 : {1'b0, rate_full[46:16]};
            default: begin
            end
          endcase
        end

        BACK_WRITE: begin
          if (rate_loaded) begin
            rate_index <= 1'b1;
            if (rate_index) begin
              back_state <= BACK_IDLE;
            end
          end
        end

        default: back_state <= BACK_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Loop-state SRAM: APB, clears and update sequences
  // ==========================================================================

  logic                      apb_take;
  logic                      apb_held;
  logic [1:0]                apb_pipe;
  logic [1:0]                apb_refused;

  logic [CHANNEL_COUNT-1:0]  clear_pending;
  logic [CHANNEL_COUNT-1:0]  clear_pick;
  logic                      clear_busy;
  logic                      clear_start;
  logic [5:0]                clear_channel;
  logic [5:0]                clear_next;
  logic [1:0]                clear_word;
  logic                      sequence_active;
  logic                      sequence_access;
  logic [1:0]                sequence_word;
  logic [63:0]               sequence_data;

  assign apb_take        = loop_req_valid && loop_req_ready;
  assign apb_held        = cfg_hold[loop_req_addr[7:2]];

  // The sequence holds the port through step 9, its word-3 write. Step 10
  // only loads the subcarrier rate, so the port is free again there.
  assign sequence_active = back_state == BACK_SEQUENCE && sequence_step != 4'd10;
  assign grant           = back_state == BACK_LOCK
                           && !clear_busy
                           && clear_pending == '0
                           && !apb_take;
  assign clear_next      = lowest_set(clear_pending);
  assign clear_start     = !clear_busy
                           && clear_pending != '0
                           && !apb_take
                           && !sequence_active;

  always_comb begin
    clear_pick = '0;
    if (clear_start) begin
      clear_pick[clear_next] = 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_pending <= '0;
      clear_busy    <= 1'b0;
      clear_channel <= '0;
      clear_word    <= '0;
    end else begin
      clear_pending <= (clear_pending & ~clear_pick) | cfg_clear;
      if (clear_start) begin
        clear_busy    <= 1'b1;
        clear_channel <= clear_next;
        clear_word    <= 2'd1;
      end else if (clear_busy && !apb_take) begin
        clear_word <= clear_word + 2'd1;
        if (clear_word == 2'd3) begin
          clear_busy <= 1'b0;
        end
      end
    end
  end

  // SRAM inputs come from registers; the port is given in order of precedence.
  // Address and data do not wait for the abort decision, only the enables do.
  always_comb begin
    case (sequence_step)
      4'd1, 4'd6: sequence_word = 2'd0;
      4'd2, 4'd7: sequence_word = 2'd1;
      4'd3, 4'd8: sequence_word = 2'd2;
      default:    sequence_word = 2'd3;
    endcase
    case (sequence_step)
      4'd6:    sequence_data = {stage_disc[0][17:2], integrator_q};
      4'd7:    sequence_data = {error_code[17:2], integrator_q};
      4'd8:    sequence_data = {error_subcarrier[17:2], integrator_q};
      default: sequence_data = status_word;
    endcase
  end

  assign sequence_access = sequence_step != 4'd4 && sequence_step != 4'd5;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sram_enable     <= 1'b0;
      sram_write      <= 1'b0;
      sram_address    <= '0;
      sram_write_data <= '0;
    end else begin
      if (apb_take) begin
        sram_address    <= loop_req_addr;
        sram_write_data <= loop_req_wdata;
      end else if (grant) begin
        sram_address    <= {stage_channel, 2'd3};
        sram_write_data <= '0;
      end else if (sequence_active) begin
        sram_address    <= {stage_channel, sequence_word};
        sram_write_data <= sequence_data;
      end else if (clear_start) begin
        sram_address    <= {clear_next, 2'd0};
        sram_write_data <= '0;
      end else begin
        sram_address    <= {clear_channel, clear_word};
        sram_write_data <= '0;
      end

      if (apb_take) begin
        sram_enable <= !loop_req_write || apb_held;
        sram_write  <= loop_req_write && apb_held;
      end else if (grant) begin
        sram_enable <= 1'b1;
        sram_write  <= 1'b0;
      end else if (sequence_active) begin
        sram_enable <= sequence_access && !abort;
        sram_write  <= sequence_step >= 4'd6;
      end else begin
        sram_enable <= clear_start || clear_busy;
        sram_write  <= clear_start || clear_busy;
      end
    end
  end

  chm_sram_256x64 u_state (
    .clk        (core_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // DOUT is registered beside the macro and nowhere else
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sram_dout_q <= '0;
    end else begin
      sram_dout_q <= sram_read_data;
    end
  end

  // APB responses three cycles after the access is taken
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      apb_pipe         <= '0;
      apb_refused      <= '0;
      loop_req_ready   <= 1'b0;
      loop_rsp_valid   <= 1'b0;
      loop_rsp_refused <= 1'b0;
    end else begin
      apb_pipe         <= {apb_pipe[0], apb_take};
      apb_refused      <= {apb_refused[0], loop_req_write && !apb_held};
      loop_rsp_valid   <= apb_pipe[1];
      loop_rsp_refused <= apb_pipe[1] && apb_refused[1];
      loop_req_ready   <= !apb_take
                          && apb_pipe == 2'd0
                          && clear_pending == '0
                          && cfg_clear == '0
                          && !clear_busy
                          && back_state != BACK_PREP
                          && back_state != BACK_LOCK
                          && !sequence_active;
    end
  end

  assign loop_rsp_data = sram_dout_q;

endmodule
