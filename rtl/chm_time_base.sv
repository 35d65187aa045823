// ============================================================================
// chm_time_base.sv    Sample time, measurement epoch and PPS
// ============================================================================

module chm_time_base (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_rst_n,

  // band 0 ring count and external epoch
  input  logic [15:0] epoch_word,
  input  logic        epoch_in,

  // configuration
  input  logic        epoch_enable,
  input  logic        epoch_source,
  input  logic        pps_enable,
  input  logic [15:0] pps_width,
  input  logic [31:0] epoch_period_ahead,
  input  logic [31:0] pps_period_ahead,

  // register writes: 0 time, 1 next epoch, 2 next PPS
  input  logic        write,
  input  logic [1:0]  write_select,
  input  logic [47:0] write_data,

  // register reads
  output logic [17:0] sample,
  output logic [47:0] time_count,
  output logic [47:0] epoch_next,
  output logic [47:0] pps_next,
  output logic [47:0] epoch_time,
  output logic        smp_gap,

  // epoch to the bands and PPS
  output logic        epoch_valid,
  output logic [17:0] epoch_sample,
  output logic        pps_out
);

  // ==========================================================================
  // Sample count from band 0
  // ==========================================================================

  logic [15:0] word_q;
  logic [15:0] word_ref;
  logic [15:0] word_delta;
  logic        smp_live;
  logic        smp_live_q;
  logic [2:0]  settle;
  logic        follow;

  // Sample-live flag, built like each band's. It is also cleared by the core
  // reset, after which it rises at the second edge.
  chm_live_sync u_smp_live (
    .clk       (clk),
    .rst_n     (rst_n),
    .far_rst_n (smp_rst_n),
    .q         (smp_live)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q     <= '0;
      smp_live_q <= 1'b0;
    end else begin
      word_q     <= epoch_word;
      smp_live_q <= smp_live;
    end
  end

  assign smp_gap = smp_live_q & ~smp_live;

  // The band reloads its word count after either reset, so the count is
  // followed without being added while the flag is low and for seven
  // cycles after it rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 3'd7;
    end else if (!smp_live) begin
      settle <= 3'd7;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  assign follow     = (settle != 3'd0);
  assign word_delta = word_q - word_ref;

  // The step reaches bit 17 at most, so bits [47:18] take a ready
  // increment on the carry instead of a 48-bit carry chain
  logic [18:0] time_low_sum;
  logic [29:0] time_high_step;

  assign time_low_sum   = {1'b0, time_count[17:0]} + {1'b0, word_delta, 2'b00};
  assign time_high_step = time_count[47:18] + 30'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_ref   <= '0;
      time_count <= '0;
    end else begin
      word_ref <= word_q;
      if (write && write_select == 2'd0) begin
        time_count <= write_data;
      end else if (!follow) begin
        time_count[17:0]  <= time_low_sum[17:0];
        time_count[47:18] <= time_low_sum[18] ? time_high_step : time_count[47:18];
      end
    end
  end

  assign sample = {word_ref, 2'b00};

  // ==========================================================================
  // Due compares
  // ==========================================================================

  // Each compare is registered, so it is one cycle old and is ignored in
  // the cycle after its NEXT changes. An event is due when the sign bit of
  // TIME - NEXT modulo 2^48 is clear. That bit is TIME[47] ^ NEXT[47] ^
  // (TIME[46:0] < NEXT[46:0]), and the borrow is found by a prefix tree of
  // (less, equal) pairs, six levels deep, rather than by a subtractor's
  // carry chain: the 48-bit carry-select subtract was mapped 55 gates deep
  // and missed setup by 0.096 ns at slow into pps_due (run R27).
  logic        epoch_due;
  logic        pps_due;
  logic [17:0] epoch_offset;
  logic [17:0] sample_q;
  logic        epoch_stale;
  logic        pps_stale;
  logic        epoch_fire;
  logic        pps_fire;
  logic        time_write;

  function automatic logic diff_sign(input logic [47:0] a, input logic [47:0] b);
    logic [63:0] less;
    logic [63:0] equal;
    less  = '0;
    equal = '1;
    for (int i = 0; i < 47; i++) begin
      less[i]  = ~a[i] & b[i];
      equal[i] = ~(a[i] ^ b[i]);
    end
    // Each step joins neighbouring spans into one twice as wide, kept at
    // the lower span's index: the upper span decides unless it is equal.
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 0; i < 64; i = i + 2 * span) begin
        less[i]  = less[i + span] | (equal[i + span] & less[i]);
        equal[i] = equal[i + span] & equal[i];
      end
    end
    return a[47] ^ b[47] ^ less[0];
  endfunction

  assign time_write = write & (write_select == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_due    <= 1'b0;
      pps_due      <= 1'b0;
      epoch_offset <= '0;
      sample_q     <= '0;
    end else begin
      epoch_due    <= ~diff_sign(time_count, epoch_next);
      pps_due      <= ~diff_sign(time_count, pps_next);
      // The low 18 bits of TIME - EPOCH_NEXT, for the epoch's sample
      epoch_offset <= time_count[17:0] - epoch_next[17:0];
      sample_q     <= sample;
    end
  end

  // ==========================================================================
  // Epoch
  // ==========================================================================

  logic epoch_in_q;
  logic epoch_in_q2;
  logic epoch_external;

  // epoch_in is registered at the pin before any logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_in_q  <= 1'b0;
      epoch_in_q2 <= 1'b0;
    end else begin
      epoch_in_q  <= epoch_in;
      epoch_in_q2 <= epoch_in_q;
    end
  end

  // Next epoch sum
  // EPOCH_NEXT + EPOCH_PERIOD is registered every cycle in four 12-bit
  // parts, the upper three for both carries in, so a fire only selects
  // between registers. EPOCH_NEXT changes only by a write or a fire, and
  // either one blocks the next cycle's fire, so the sum is never stale
  // when it is used. The period is taken as it will stand in the next
  // cycle, so a period write in the cycle before a fire is already in it.
  logic [12:0] epoch_sum_low;
  logic [12:0] epoch_sum_middle;
  logic [12:0] epoch_sum_middle_carry;
  logic [12:0] epoch_sum_upper;
  logic [12:0] epoch_sum_upper_carry;
  logic [11:0] epoch_sum_high_carry;
  logic [13:0] epoch_middle_carry_in;
  logic [13:0] epoch_upper_carry_in;
  logic        epoch_carry_middle;
  logic        epoch_carry_upper;
  logic        epoch_carry_high;
  logic [47:0] epoch_step;

  // A set bit below both operands gives the carry in to one adder
  assign epoch_middle_carry_in = {1'b0, epoch_next[23:12], 1'b1} + {1'b0, epoch_period_ahead[23:12], 1'b1};
  assign epoch_upper_carry_in  = {1'b0, epoch_next[35:24], 1'b1} + {5'd0, epoch_period_ahead[31:24], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_sum_low          <= '0;
      epoch_sum_middle       <= '0;
      epoch_sum_middle_carry <= '0;
      epoch_sum_upper        <= '0;
      epoch_sum_upper_carry  <= '0;
      epoch_sum_high_carry   <= '0;
    end else begin
      epoch_sum_low          <= {1'b0, epoch_next[11:0]} + {1'b0, epoch_period_ahead[11:0]};
      epoch_sum_middle       <= {1'b0, epoch_next[23:12]} + {1'b0, epoch_period_ahead[23:12]};
      epoch_sum_middle_carry <= epoch_middle_carry_in[13:1];
      epoch_sum_upper        <= {1'b0, epoch_next[35:24]} + {5'd0, epoch_period_ahead[31:24]};
      epoch_sum_upper_carry  <= epoch_upper_carry_in[13:1];
      epoch_sum_high_carry   <= epoch_next[47:36] + 12'd1;
    end
  end

  assign epoch_carry_middle = epoch_sum_low[12];
  assign epoch_carry_upper  = epoch_carry_middle ? epoch_sum_middle_carry[12] : epoch_sum_middle[12];
  assign epoch_carry_high   = epoch_carry_upper ? epoch_sum_upper_carry[12] : epoch_sum_upper[12];

  assign epoch_step = {epoch_carry_high ? epoch_sum_high_carry : epoch_next[47:36],
                       epoch_carry_upper ? epoch_sum_upper_carry[11:0] : epoch_sum_upper[11:0],
                       epoch_carry_middle ? epoch_sum_middle_carry[11:0] : epoch_sum_middle[11:0],
                       epoch_sum_low[11:0]};

  assign epoch_fire     = epoch_enable & ~epoch_source & epoch_due & ~epoch_stale;
  assign epoch_external = epoch_enable & epoch_source & epoch_in_q & ~epoch_in_q2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_stale  <= 1'b0;
      epoch_next   <= '0;
      epoch_time   <= '0;
      epoch_valid  <= 1'b0;
      epoch_sample <= '0;
    end else begin
      epoch_stale <= epoch_fire | time_write | (write & write_select == 2'd1);
      epoch_valid <= epoch_fire | epoch_external;

      if (write && write_select == 2'd1) begin
        epoch_next <= write_data;
      end else if (epoch_fire) begin
        epoch_next <= epoch_step;
      end

      if (epoch_fire) begin
        epoch_time <= epoch_next;
      end else if (epoch_external) begin
        epoch_time <= time_count;
      end

      // Between epochs the bands take band 0's count from epoch_sample and
      // align their own block numbers with it after a reset.
      if (epoch_fire) begin
        epoch_sample <= sample_q - epoch_offset;
      end else begin
        epoch_sample <= sample;
      end
    end
  end

  // ==========================================================================
  // PPS
  // ==========================================================================

  logic [15:0] pps_remaining;
  logic [15:0] pps_remaining_next;

  // Next PPS sum, registered one cycle ahead like the epoch's
  logic [12:0] pps_sum_low;
  logic [12:0] pps_sum_middle;
  logic [12:0] pps_sum_middle_carry;
  logic [12:0] pps_sum_upper;
  logic [12:0] pps_sum_upper_carry;
  logic [11:0] pps_sum_high_carry;
  logic [13:0] pps_middle_carry_in;
  logic [13:0] pps_upper_carry_in;
  logic        pps_carry_middle;
  logic        pps_carry_upper;
  logic        pps_carry_high;
  logic [47:0] pps_step;

  // A set bit below both operands gives the carry in to one adder
  assign pps_middle_carry_in = {1'b0, pps_next[23:12], 1'b1} + {1'b0, pps_period_ahead[23:12], 1'b1};
  assign pps_upper_carry_in  = {1'b0, pps_next[35:24], 1'b1} + {5'd0, pps_period_ahead[31:24], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_sum_low          <= '0;
      pps_sum_middle       <= '0;
      pps_sum_middle_carry <= '0;
      pps_sum_upper        <= '0;
      pps_sum_upper_carry  <= '0;
      pps_sum_high_carry   <= '0;
    end else begin
      pps_sum_low          <= {1'b0, pps_next[11:0]} + {1'b0, pps_period_ahead[11:0]};
      pps_sum_middle       <= {1'b0, pps_next[23:12]} + {1'b0, pps_period_ahead[23:12]};
      pps_sum_middle_carry <= pps_middle_carry_in[13:1];
      pps_sum_upper        <= {1'b0, pps_next[35:24]} + {5'd0, pps_period_ahead[31:24]};
      pps_sum_upper_carry  <= pps_upper_carry_in[13:1];
      pps_sum_high_carry   <= pps_next[47:36] + 12'd1;
    end
  end

  assign pps_carry_middle = pps_sum_low[12];
  assign pps_carry_upper  = pps_carry_middle ? pps_sum_middle_carry[12] : pps_sum_middle[12];
  assign pps_carry_high   = pps_carry_upper ? pps_sum_upper_carry[12] : pps_sum_upper[12];

  assign pps_step = {pps_carry_high ? pps_sum_high_carry : pps_next[47:36],
                     pps_carry_upper ? pps_sum_upper_carry[11:0] : pps_sum_upper[11:0],
                     pps_carry_middle ? pps_sum_middle_carry[11:0] : pps_sum_middle[11:0],
                     pps_sum_low[11:0]};

  assign pps_fire = pps_enable & pps_due & ~pps_stale;

  always_comb begin
    pps_remaining_next = pps_remaining;
    if (pps_fire) begin
      pps_remaining_next = pps_width;
    end else if (pps_remaining != 16'd0) begin
      pps_remaining_next = pps_remaining - 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_stale     <= 1'b0;
      pps_next      <= '0;
      pps_remaining <= '0;
      pps_out       <= 1'b0;
    end else begin
      pps_stale     <= pps_fire | time_write | (write & write_select == 2'd2);
      pps_remaining <= pps_remaining_next;
      pps_out       <= (pps_remaining_next != 16'd0);

      if (write && write_select == 2'd2) begin
        pps_next <= write_data;
      end else if (pps_fire) begin
        pps_next <= pps_step;
      end
    end
  end

endmodule
