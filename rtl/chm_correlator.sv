// ============================================================================
// chm_correlator.sv    Nine-tap correlator bank with holding set
// ============================================================================

module chm_correlator
  import chm_pkg::*;
  import chm_band_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // pass
  input  logic                                   pass_start,
  input  logic                                   pass_enable,

  // wiped samples and replicas
  input  logic                                   wiped_valid,
  input  chm_wiped_t [LANES-1:0]                 wiped,
  input  chm_replica_t [LANES-1:0][TAPS-1:0]     replica,

  // holding set
  output logic                                   hold_valid,
  output chm_tap_sum_t [TAPS-1:0]                hold_a,
  output chm_tap_sum_t [TAPS-1:0]                hold_b
);

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------

  // The set of each sample arrives with its replicas, so the boundary ports
  // are left unconnected here. They stay in the port list for the band's
  // wiring.
  logic        active;
  logic [5:0]  word_count;
  logic        finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      word_count <= '0;
    end else if (pass_start) begin
      active     <= pass_enable;
      word_count <= '0;
    end else if (wiped_valid) begin
      word_count <= word_count + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= wiped_valid & (word_count == 6'd63);
    end
  end

  logic step;

  assign step = active & wiped_valid;

  // --------------------------------------------------------------------------
  // Products and lane sums
  // --------------------------------------------------------------------------

  // A negated product enters as its ones' complement plus a separate carry
  // term, so the four lanes of a tap and component form one multi-operand
  // sum with a single carry chain.
  function automatic logic signed [LANE_SUM_BITS-1:0] lane_sum(
    input logic [LANES*WIPE_BITS-1:0] sample,
    input logic [LANES-1:0]           use_lane,
    input logic [LANES-1:0]           negate
  );
    logic signed [LANE_SUM_BITS-1:0] total;
    total = '0;
    for (int k = 0; k < LANES; k++) begin
      logic signed [WIPE_BITS-1:0] term;
      term  = use_lane[k] ? (sample[k*WIPE_BITS +: WIPE_BITS] ^ {WIPE_BITS{negate[k]}}) : '0;
      total = total + LANE_SUM_BITS'(term) + LANE_SUM_BITS'(use_lane[k] & negate[k]);
    end
    return total;
  endfunction

  logic [LANES*WIPE_BITS-1:0] step_i;
  logic [LANES*WIPE_BITS-1:0] step_q;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign step_i[k*WIPE_BITS +: WIPE_BITS] = wiped[k].i;
    assign step_q[k*WIPE_BITS +: WIPE_BITS] = wiped[k].q;
  end

  // A lane outside a set contributes zero, so the words are loaded in every
  // cycle and added without an enable.
  logic                                  sum_finish;
  logic [TAPS-1:0][LANE_SUM_BITS-1:0]    word_a_i;
  logic [TAPS-1:0][LANE_SUM_BITS-1:0]    word_a_q;
  logic [TAPS-1:0][LANE_SUM_BITS-1:0]    word_b_i;
  logic [TAPS-1:0][LANE_SUM_BITS-1:0]    word_b_q;

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic [LANES-1:0] use_a;
    logic [LANES-1:0] use_b;
    logic [LANES-1:0] negate;

    // Every replica carries its lane's set, so each set has its own lane
    // sum and accumulator and no select sits in front of the pass adders.
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      assign use_a[k]  = step & ~replica[k][t].zero & ~replica[k][t].set_b;
      assign use_b[k]  = step & ~replica[k][t].zero & replica[k][t].set_b;
      assign negate[k] = replica[k][t].negate;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_a_i[t] <= '0;
        word_a_q[t] <= '0;
        word_b_i[t] <= '0;
        word_b_q[t] <= '0;
      end else begin
        word_a_i[t] <= lane_sum(step_i, use_a, negate);
        word_a_q[t] <= lane_sum(step_q, use_a, negate);
        word_b_i[t] <= lane_sum(step_i, use_b, negate);
        word_b_q[t] <= lane_sum(step_q, use_b, negate);
      end
    end
  end

  // The last word is in the pass sums in the cycle after finish, and the
  // holding set loads in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_finish <= 1'b0;
    end else begin
      sum_finish <= finish;
    end
  end

  // --------------------------------------------------------------------------
  // Pass accumulators
  // --------------------------------------------------------------------------

  chm_tap_sum_t [TAPS-1:0] sum_a;
  chm_tap_sum_t [TAPS-1:0] sum_b;

  // The next pass can start in the cycle in which the holding set loads,
  // because the holding set takes the sums before they are cleared.
  for (genvar t = 0; t < TAPS; t++) begin : g_sum
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_a[t] <= '0;
        sum_b[t] <= '0;
      end else if (pass_start) begin
        sum_a[t] <= '0;
        sum_b[t] <= '0;
      end else begin
        sum_a[t].i <= sum_a[t].i + PASS_SUM_BITS'(signed'(word_a_i[t]));
        sum_a[t].q <= sum_a[t].q + PASS_SUM_BITS'(signed'(word_a_q[t]));
        sum_b[t].i <= sum_b[t].i + PASS_SUM_BITS'(signed'(word_b_i[t]));
        sum_b[t].q <= sum_b[t].q + PASS_SUM_BITS'(signed'(word_b_q[t]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Holding set
  // --------------------------------------------------------------------------

  logic hold_clk;

  chm_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (sum_finish),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_a <= '0;
      hold_b <= '0;
    end else begin
      hold_a <= sum_a;
      hold_b <= sum_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= sum_finish;
    end
  end

endmodule
