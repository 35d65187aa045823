// ============================================================================
// chm_carrier.sv    Carrier NCO and complex wipe-off
// ============================================================================

module chm_carrier
  import chm_pkg::*;
  import chm_band_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // pass
  input  logic                    pass_start,
  input  chm_channel_t            pass_record,
  input  logic                    pass_epoch_valid,
  input  logic [7:0]              pass_epoch_sample,

  // samples
  input  logic                    stream_valid,
  input  chm_samples_t            stream_samples,

  // to the correlator
  output logic                    wiped_valid,
  output chm_wiped_t [LANES-1:0]  wiped,

  // results, held from done to the next done
  output chm_carrier_state_t      carrier_state,
  output chm_epoch_half_t         epoch_words
);

  // --------------------------------------------------------------------------
  // Carrier NCO
  // --------------------------------------------------------------------------

  logic                    active;
  logic signed [31:0]      rate;
  logic signed [33:0]      rate_triple;
  logic [31:0]             phase_low;
  logic [31:0]             phase_high;
  logic                    phase_carry;
  logic [5:0]              word_count;
  logic                    epoch_armed;
  logic [7:0]              epoch_sample;

  logic [63:0]             rate_step;
  logic                    advance;
  logic [32:0]             low_sum;
  logic [31:0]             high_step;
  logic [LANES-1:0][31:0]  lane_phase;
  logic                    epoch_here;
  logic signed [33:0]      epoch_offset;

  // The 64-bit phase advances as two halves. The carry of the low half is
  // registered and enters the high half one cycle later, so the high half
  // is exact one cycle after the last advance.
  assign rate_step = {{30{rate[31]}}, rate, 2'b00};
  assign advance   = active & stream_valid;
  assign low_sum   = {1'b0, phase_low} + {1'b0, rate_step[31:0]};
  assign high_step = advance ? rate_step[63:32] : '0;

  // lane phases of the current word
  assign lane_phase[0] = phase_low;
  assign lane_phase[1] = phase_low + rate;
  assign lane_phase[2] = phase_low + {rate[30:0], 1'b0};
  assign lane_phase[3] = phase_low + rate_triple[31:0];

  assign epoch_here = active & epoch_armed & stream_valid & (word_count == epoch_sample[7:2]);

  // The lane offset of the epoch sample is set up with the pass, so the
  // epoch latch adds a register to the phase.
  logic signed [33:0]      epoch_offset_first;

  always_comb begin
    case (pass_epoch_sample[1:0])
      2'd0:    epoch_offset_first = '0;
      2'd1:    epoch_offset_first = {{2{pass_record.carrier_rate[31]}}, pass_record.carrier_rate};
      2'd2:    epoch_offset_first = {pass_record.carrier_rate[31], pass_record.carrier_rate, 1'b0};
      default: epoch_offset_first = {{2{pass_record.carrier_rate[31]}}, pass_record.carrier_rate}
                                  + {pass_record.carrier_rate[31], pass_record.carrier_rate, 1'b0};
    endcase
  end

  // The replica steps the subcarrier by half a cycle when it lies more than
  // a quarter cycle from the code. The carrier steps with it, so that the
  // wiped samples and the replicas change sign together and the sums of the
  // integration in progress keep theirs.
  logic [11:0]             sub_lead;
  logic                    half_step;

  assign sub_lead  = pass_record.sub_phase[31:20] - pass_record.code_frac[31:20];
  assign half_step = pass_record.enable & pass_record.sub_enable & (sub_lead[11] ^ sub_lead[10]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      rate         <= '0;
      rate_triple  <= '0;
      phase_low    <= '0;
      phase_high   <= '0;
      phase_carry  <= 1'b0;
      word_count   <= '0;
      epoch_armed  <= 1'b0;
      epoch_sample <= '0;
      epoch_offset <= '0;
    end else if (pass_start) begin
      active       <= pass_record.enable;
      rate         <= pass_record.carrier_rate;
      rate_triple  <= {{2{pass_record.carrier_rate[31]}}, pass_record.carrier_rate} + {pass_record.carrier_rate[31], pass_record.carrier_rate, 1'b0};
      phase_low    <= {pass_record.carrier_phase[31] ^ half_step, pass_record.carrier_phase[30:0]};
      phase_high   <= pass_record.carrier_cycles;
      phase_carry  <= half_step & pass_record.carrier_phase[31];
      word_count   <= '0;
      epoch_armed  <= pass_epoch_valid;
      epoch_sample <= pass_epoch_sample;
      epoch_offset <= epoch_offset_first;
    end else begin
      if (advance) begin
        phase_low <= low_sum[31:0];
      end
      phase_carry <= advance & low_sum[32];
      phase_high  <= phase_high + high_step + 32'(phase_carry);
      if (stream_valid) begin
        word_count <= word_count + 6'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Epoch latch
  // --------------------------------------------------------------------------

  // The low half is latched at the epoch word, and the high half takes the
  // low half's carry in the next cycle.
  logic [63:0] epoch_phase;
  logic [32:0] epoch_low_sum;
  logic [31:0] epoch_high_sum;
  logic        epoch_carry;
  logic        epoch_high_due;

  assign epoch_low_sum = {1'b0, phase_low} + {1'b0, epoch_offset[31:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_phase    <= '0;
      epoch_high_sum <= '0;
      epoch_carry    <= 1'b0;
      epoch_high_due <= 1'b0;
    end else begin
      epoch_high_due <= epoch_here;
      if (epoch_here) begin
        epoch_phase[31:0] <= epoch_low_sum[31:0];
        epoch_carry       <= epoch_low_sum[32];
        epoch_high_sum    <= phase_high + {{30{epoch_offset[33]}}, epoch_offset[33:32]} + 32'(phase_carry);
      end
      if (epoch_high_due) begin
        epoch_phase[63:32] <= epoch_high_sum + 32'(epoch_carry);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  // Loaded two cycles after the last word, so they change exactly when the
  // replica raises done and stay until its next done.
  logic [1:0] finish_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_delay <= '0;
    end else begin
      finish_delay <= {finish_delay[0], stream_valid & (word_count == 6'd63)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_state <= '0;
      epoch_words   <= '0;
    end else if (finish_delay[1]) begin
      carrier_state.cycles <= phase_high;
      carrier_state.phase  <= phase_low;
      epoch_words[0]       <= epoch_phase;
      epoch_words[1]       <= {24'd0, epoch_sample, rate};
    end
  end

  // --------------------------------------------------------------------------
  // Wipe-off
  // --------------------------------------------------------------------------

  // Sign-magnitude sample code to odd level
  function automatic logic signed [3:0] sample_level(input logic [2:0] code);
    logic signed [3:0] magnitude;
    magnitude = signed'({1'b0, code[1:0], 1'b1});
    return code[2] ? -magnitude : magnitude;
  endfunction

  // 6 cos(2 pi (x + 0.5) / 16), rounded
  function automatic logic signed [3:0] cosine(input logic [3:0] index);
    case (index)
      4'd0, 4'd15:  return  4'sd6;
      4'd1, 4'd14:  return  4'sd5;
      4'd2, 4'd13:  return  4'sd3;
      4'd3, 4'd12:  return  4'sd1;
      4'd4, 4'd11:  return -4'sd1;
      4'd5, 4'd10:  return -4'sd3;
      4'd6, 4'd9:   return -4'sd5;
      default:      return -4'sd6;
    endcase
  endfunction

  // 6 sin(2 pi (x + 0.5) / 16), rounded
  function automatic logic signed [3:0] sine(input logic [3:0] index);
    return cosine(index - 4'd4);
  endfunction

  logic stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      wiped_valid <= 1'b0;
    end else begin
      stage_valid <= stream_valid;
      wiped_valid <= stage_valid;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [SAMPLE_BITS-1:0]      sample;
    logic [3:0]                  index;
    logic signed [3:0]           in_i;
    logic signed [3:0]           in_q;
    logic signed [3:0]           cos_x;
    logic signed [3:0]           sin_x;
    logic signed [WIPE_BITS-1:0] out_i;
    logic signed [WIPE_BITS-1:0] out_q;
    chm_wiped_t                  result;

    // sample and phase stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample <= '0;
        index  <= '0;
      end else if (stream_valid) begin
        sample <= stream_samples[k];
        index  <= lane_phase[k][31:28];
      end
    end

    assign in_i  = sample_level(sample[5:3]);
    assign in_q  = sample_level(sample[2:0]);
    assign cos_x = cosine(index);
    assign sin_x = sine(index);
    assign out_i = in_i * cos_x + in_q * sin_x;
    assign out_q = in_q * cos_x - in_i * sin_x;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result <= '0;
      end else if (stage_valid) begin
        result <= {out_q, out_i};
      end
    end

    assign wiped[k] = result;
  end

endmodule
