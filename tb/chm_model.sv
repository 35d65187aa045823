// ============================================================================
// chm_model.sv    Bit-exact reference model of the channel matrix
// ============================================================================

package chm_model;

  import chm_pkg::*;

  typedef logic [63:0] word_t;
  typedef word_t       record_t[16];

  // ------------------------------------------------------ record fields ---
  typedef struct {
    bit              enable;
    bit              first;
    bit              memory_code;
    bit              sub_enable;
    int unsigned     code_number;
    int unsigned     sec_last;
    int unsigned     code_last;
    int unsigned     shape_width;
    int unsigned     sub_spacing;
    int unsigned     int_length;
    int unsigned     int_count;
    int unsigned     code_spacing;
    int unsigned     very_spacing;
    logic [63:0]     sec_code;
    logic [26:0]     lfsr_a_taps;
    logic [26:0]     lfsr_b_taps;
    logic [26:0]     lfsr_a_init;
    logic [26:0]     lfsr_b_init;
    logic [26:0]     lfsr_a;
    logic [26:0]     lfsr_b;
    logic [63:0]     carrier;
    logic [31:0]     carrier_rate;
    logic [31:0]     code_rate;
    logic [31:0]     code_frac;
    int unsigned     code_chip;
    int unsigned     code_sec;
    logic [31:0]     sub_phase;
    logic [31:0]     sub_rate;
    int unsigned     gen_chip;
    int unsigned     gen_sec;
    logic [6:0]      window;
  } channel_t;

  function automatic channel_t unpack_record(record_t words);
    channel_t ch;
    ch.enable       = words[0][0];
    ch.first        = words[0][1];
    ch.memory_code  = words[0][2];
    ch.sub_enable   = words[0][3];
    ch.code_number  = words[0][8:4];
    ch.sec_last     = words[0][14:9];
    ch.code_last    = words[0][35:16];
    ch.shape_width  = words[0][47:36];
    ch.sub_spacing  = words[0][59:48];
    ch.int_length   = words[1][19:0];
    ch.int_count    = words[1][39:20];
    ch.code_spacing = words[1][51:40];
    ch.very_spacing = words[1][63:52];
    ch.sec_code     = words[2];
    ch.lfsr_a_taps  = words[3][26:0];
    ch.lfsr_b_taps  = words[3][58:32];
    ch.lfsr_a_init  = words[4][26:0];
    ch.lfsr_b_init  = words[4][58:32];
    ch.lfsr_a       = words[5][26:0];
    ch.lfsr_b       = words[5][58:32];
    ch.carrier      = words[6];
    ch.carrier_rate = words[7][31:0];
    ch.code_rate    = words[7][63:32];
    ch.code_frac    = words[8][31:0];
    ch.code_chip    = words[8][51:32];
    ch.code_sec     = words[8][57:52];
    ch.sub_phase    = words[9][31:0];
    ch.sub_rate     = words[9][63:32];
    ch.gen_chip     = words[10][19:0];
    ch.gen_sec      = words[10][25:20];
    ch.window       = words[10][32:26];
    return ch;
  endfunction

  function automatic record_t pack_record(channel_t ch);
    record_t words;
    for (int k = 0; k < 16; k++)
      words[k] = '0;
    words[0][0]      = ch.enable;
    words[0][1]      = ch.first;
    words[0][2]      = ch.memory_code;
    words[0][3]      = ch.sub_enable;
    words[0][8:4]    = ch.code_number[4:0];
    words[0][14:9]   = ch.sec_last[5:0];
    words[0][35:16]  = ch.code_last[19:0];
    words[0][47:36]  = ch.shape_width[11:0];
    words[0][59:48]  = ch.sub_spacing[11:0];
    words[1][19:0]   = ch.int_length[19:0];
    words[1][39:20]  = ch.int_count[19:0];
    words[1][51:40]  = ch.code_spacing[11:0];
    words[1][63:52]  = ch.very_spacing[11:0];
    words[2]         = ch.sec_code;
    words[3][26:0]   = ch.lfsr_a_taps;
    words[3][58:32]  = ch.lfsr_b_taps;
    words[4][26:0]   = ch.lfsr_a_init;
    words[4][58:32]  = ch.lfsr_b_init;
    words[5][26:0]   = ch.lfsr_a;
    words[5][58:32]  = ch.lfsr_b;
    words[6]         = ch.carrier;
    words[7][31:0]   = ch.carrier_rate;
    words[7][63:32]  = ch.code_rate;
    words[8][31:0]   = ch.code_frac;
    words[8][51:32]  = ch.code_chip[19:0];
    words[8][57:52]  = ch.code_sec[5:0];
    words[9][31:0]   = ch.sub_phase;
    words[9][63:32]  = ch.sub_rate;
    words[10][19:0]  = ch.gen_chip[19:0];
    words[10][25:20] = ch.gen_sec[5:0];
    words[10][32:26] = ch.window;
    return words;
  endfunction

  // --------------------------------------------------------- code store ---
  // Contents as written over APB, word a = 64n + w of code n.
  word_t code_store[2048];

  function automatic bit memory_chip(int unsigned code_number, int unsigned chip);
    word_t word;
    word = code_store[64 * code_number + chip / 64];
    return word[chip % 64];
  endfunction

  // ------------------------------------------------------ code generator ---
  function automatic logic [26:0] lfsr_step(logic [26:0] state, logic [26:0] taps);
    return (state >> 1) ^ (state[0] ? taps : 27'd0);
  endfunction

  // Produces the output chip at gen_chip and steps the generator.
  function automatic bit generate_chip(ref channel_t ch);
    bit primary;
    bit chip;
    if (ch.memory_code)
      primary = memory_chip(ch.code_number, ch.gen_chip);
    else
      primary = ch.lfsr_a[0] ^ ch.lfsr_b[0];
    chip = primary ^ ch.sec_code[ch.gen_sec];

    if (ch.gen_chip == ch.code_last) begin
      ch.gen_chip = 0;
      ch.gen_sec  = (ch.gen_sec == ch.sec_last) ? 0 : ch.gen_sec + 1;
      if (!ch.memory_code) begin
        ch.lfsr_a = ch.lfsr_a_init;
        ch.lfsr_b = ch.lfsr_b_init;
      end
    end else begin
      ch.gen_chip = ch.gen_chip + 1;
      if (!ch.memory_code) begin
        ch.lfsr_a = lfsr_step(ch.lfsr_a, ch.lfsr_a_taps);
        ch.lfsr_b = lfsr_step(ch.lfsr_b, ch.lfsr_b_taps);
      end
    end
    return chip;
  endfunction

  // Output chip of an arbitrary chip index, for building consistent records
  // and the synthetic signal.
  function automatic bit output_chip(channel_t config_ch, int unsigned chip, int unsigned sec);
    bit primary;
    if (config_ch.memory_code) begin
      primary = memory_chip(config_ch.code_number, chip);
    end else begin
      logic [26:0] a;
      logic [26:0] b;
      a = config_ch.lfsr_a_init;
      b = config_ch.lfsr_b_init;
      for (int step = 0; step < chip; step++) begin
        a = lfsr_step(a, config_ch.lfsr_a_taps);
        b = lfsr_step(b, config_ch.lfsr_b_taps);
      end
      primary = a[0] ^ b[0];
    end
    return primary ^ config_ch.sec_code[sec];
  endfunction

  // Fills the generator, LFSR and window fields of a record from code_chip
  // and code_sec, so that the record is consistent.
  function automatic void make_consistent(ref channel_t ch);
    int unsigned length;
    int unsigned chip;
    int unsigned sec;
    length = ch.code_last + 1;

    // window bits are chips n-2 .. n+4 in their own code period
    for (int j = 0; j < 7; j++) begin
      int signed index;
      index = int'(ch.code_chip) - 2 + j;
      sec   = ch.code_sec;
      if (index < 0) begin
        index += length;
        sec = (sec == 0) ? ch.sec_last : sec - 1;
      end else if (index >= int'(length)) begin
        index -= length;
        sec = (sec == ch.sec_last) ? 0 : sec + 1;
      end
      ch.window[j] = output_chip(ch, index, sec);
    end

    chip = ch.code_chip + 5;
    sec  = ch.code_sec;
    if (chip >= length) begin
      chip -= length;
      sec = (sec == ch.sec_last) ? 0 : sec + 1;
    end
    ch.gen_chip = chip;
    ch.gen_sec  = sec;

    ch.lfsr_a = ch.lfsr_a_init;
    ch.lfsr_b = ch.lfsr_b_init;
    if (!ch.memory_code) begin
      for (int step = 0; step < chip; step++) begin
        ch.lfsr_a = lfsr_step(ch.lfsr_a, ch.lfsr_a_taps);
        ch.lfsr_b = lfsr_step(ch.lfsr_b, ch.lfsr_b_taps);
      end
    end
  endfunction

  // ------------------------------------------------------------ carrier ---
  function automatic int cosine_level(int unsigned x);
    int table_c[16] = '{6, 5, 3, 1, -1, -3, -5, -6, -6, -5, -3, -1, 1, 3, 5, 6};
    return table_c[x];
  endfunction

  function automatic int sine_level(int unsigned x);
    int table_s[16] = '{1, 3, 5, 6, 6, 5, 3, 1, -1, -3, -5, -6, -6, -5, -3, -1};
    return table_s[x];
  endfunction

  function automatic int sample_level(logic [2:0] code);
    int magnitude;
    magnitude = 2 * int'(code[1:0]) + 1;
    return code[2] ? -magnitude : magnitude;
  endfunction

  // --------------------------------------------------------------- pass ---
  typedef struct {
    int          sum_i[2][TAPS];
    int          sum_q[2][TAPS];
    channel_t    state;
    bit          half_step;
    bit          epoch_latched;
    word_t       epoch_words[4];
  } pass_result_t;

  function automatic bit sub_bit(bit enabled, logic [11:0] position);
    return enabled ? position[11] : 1'b0;
  endfunction

  function automatic bit window_bit(logic [6:0] window, int signed position);
    int signed index;
    index = (position >>> 12) + 2;
    if (index < 0 || index > 6)
      $error("model: window index %0d outside the window", index);
    return window[index];
  endfunction

  // One pass over one 256-sample block. Boundary and epoch sample indices are
  // ignored when their valid flags are clear.
  function automatic pass_result_t run_pass(channel_t ch, byte unsigned samples[BLOCK_SAMPLES],
                                            bit boundary_valid, int boundary_sample,
                                            bit epoch_valid, int epoch_sample);
    pass_result_t result;
    logic [63:0]  carrier_rate_wide;
    logic [63:0]  carrier_phase;
    logic [31:0]  frac;
    logic [31:0]  sub_phase;
    logic [6:0]   window;
    int unsigned  chip;
    int unsigned  sec;
    channel_t     generator;

    for (int set = 0; set < 2; set++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        result.sum_i[set][tap] = 0;
        result.sum_q[set][tap] = 0;
      end
    end
    result.state         = ch;
    result.half_step     = 1'b0;
    result.epoch_latched = 1'b0;
    for (int k = 0; k < 4; k++)
      result.epoch_words[k] = '0;
    if (!ch.enable)
      return result;

    carrier_rate_wide = {{32{ch.carrier_rate[31]}}, ch.carrier_rate};
    carrier_phase     = ch.carrier;
    frac              = ch.code_frac;
    sub_phase         = ch.sub_phase;
    window            = ch.window;
    chip              = ch.code_chip;
    sec               = ch.code_sec;
    generator         = ch;

    // half-cycle check of the subcarrier against the code fraction
    if (ch.sub_enable) begin
      logic [11:0] distance;
      distance = sub_phase[31:20] - frac[31:20];
      if (distance[11] != distance[10]) begin
        sub_phase        = sub_phase + 32'h8000_0000;
        carrier_phase    = carrier_phase + 64'h8000_0000;
        result.half_step = 1'b1;
      end
    end

    for (int i = 0; i < BLOCK_SAMPLES / 4; i++) begin
      logic [33:0] step_sum;
      int unsigned advance;

      for (int k = 0; k < 4; k++) begin
        int           e;
        logic [33:0]  lane_phase;
        int unsigned  lane_chips;
        int signed    x_position;
        int unsigned  fraction_top;
        logic [31:0]  lane_sub;
        logic [11:0]  y_position;
        bit           u;
        int unsigned  prompt;
        int unsigned  shape_position;
        int unsigned  shape_chip;
        bit           shape_valid;
        bit           replica[TAPS];
        bit           gated[TAPS];
        logic [63:0]  lane_carrier;
        int unsigned  x_index;
        int           level_i;
        int           level_q;
        int           wiped_i;
        int           wiped_q;
        int           set;
        int signed    code_offset;
        int signed    very_offset;

        e            = 4 * i + k;
        lane_phase   = {2'b00, frac} + 34'(k) * {2'b00, ch.code_rate};
        lane_chips   = lane_phase[33:32];
        fraction_top = lane_phase[31:20];
        x_position   = 4096 * int'(lane_chips) + int'(fraction_top);
        lane_sub     = sub_phase + 32'(k) * ch.sub_rate;
        y_position   = lane_sub[31:20];
        u            = sub_bit(ch.sub_enable, y_position);
        prompt       = lane_chips + 2;
        code_offset  = 2 * int'(ch.code_spacing);
        very_offset  = 2 * int'(ch.very_spacing);

        for (int tap = 0; tap < TAPS; tap++)
          gated[tap] = 1'b0;
        replica[TAP_P]  = window[prompt] ^ u;
        replica[TAP_ES] = window[prompt] ^ sub_bit(ch.sub_enable, y_position + 12'(ch.sub_spacing));
        replica[TAP_LS] = window[prompt] ^ sub_bit(ch.sub_enable, y_position - 12'(ch.sub_spacing));
        replica[TAP_EC] = window_bit(window, x_position + code_offset) ^ u;
        replica[TAP_LC] = window_bit(window, x_position - code_offset) ^ u;
        replica[TAP_VE] = window_bit(window, x_position + very_offset) ^ u;
        replica[TAP_VL] = window_bit(window, x_position - very_offset) ^ u;

        // shaped windows, counted back from 64 units past the segment end
        shape_valid    = 1'b1;
        shape_position = 0;
        shape_chip     = prompt;
        if (!ch.sub_enable) begin
          if (fraction_top >= 64) begin
            shape_position = 4159 - fraction_top;
            shape_chip     = prompt + 1;
          end else begin
            shape_position = 63 - fraction_top;
          end
        end else if (y_position[11]) begin
          shape_position = 2111 - int'(y_position[10:0]);
          shape_chip     = (lane_phase[31:30] == 2'b00) ? prompt : prompt + 1;
        end else if (y_position[10:0] < 64) begin
          shape_position = 63 - int'(y_position[10:0]);
          shape_chip     = (lane_phase[31:30] == 2'b11) ? prompt + 1 : prompt;
        end else begin
          shape_valid = 1'b0;
        end
        replica[TAP_SA] = !window[shape_chip];
        replica[TAP_SB] = !window[shape_chip];
        gated[TAP_SA]   = !(shape_valid && shape_position < ch.shape_width);
        gated[TAP_SB]   = !(shape_valid && shape_position >= ch.shape_width
                            && shape_position < 2 * ch.shape_width);

        lane_carrier = carrier_phase + 64'(e) * carrier_rate_wide;
        x_index      = lane_carrier[31:28];
        level_i      = sample_level(samples[e][5:3]);
        level_q      = sample_level(samples[e][2:0]);
        wiped_i      = level_i * cosine_level(x_index) + level_q * sine_level(x_index);
        wiped_q      = level_q * cosine_level(x_index) - level_i * sine_level(x_index);

        set = (boundary_valid && e >= boundary_sample) ? 1 : 0;
        for (int tap = 0; tap < TAPS; tap++) begin
          if (!gated[tap]) begin
            result.sum_i[set][tap] += replica[tap] ? -wiped_i : wiped_i;
            result.sum_q[set][tap] += replica[tap] ? -wiped_q : wiped_q;
          end
        end

        if (epoch_valid && e == epoch_sample) begin
          int unsigned latch_chip;
          int unsigned latch_sec;
          latch_chip = chip + lane_chips;
          latch_sec  = sec;
          if (latch_chip > ch.code_last) begin
            latch_chip -= ch.code_last + 1;
            latch_sec = (latch_sec == ch.sec_last) ? 0 : latch_sec + 1;
          end
          result.epoch_latched           = 1'b1;
          result.epoch_words[0]          = '0;
          result.epoch_words[0][31:0]    = lane_phase[31:0];
          result.epoch_words[0][51:32]   = latch_chip[19:0];
          result.epoch_words[0][57:52]   = latch_sec[5:0];
          result.epoch_words[1]          = {ch.code_rate, lane_sub};
          result.epoch_words[2]          = lane_carrier;
          result.epoch_words[3]          = '0;
          result.epoch_words[3][31:0]    = ch.carrier_rate;
          result.epoch_words[3][39:32]   = e[7:0];
        end
      end

      step_sum = {2'b00, frac} + 34'd4 * {2'b00, ch.code_rate};
      advance  = step_sum[33:32];
      frac     = step_sum[31:0];
      for (int step = 0; step < advance; step++) begin
        window = {generate_chip(generator), window[6:1]};
        if (chip == ch.code_last) begin
          chip = 0;
          sec  = (sec == ch.sec_last) ? 0 : sec + 1;
        end else begin
          chip = chip + 1;
        end
      end
      sub_phase = sub_phase + 32'd4 * ch.sub_rate;
    end

    result.state.carrier   = carrier_phase + 64'(BLOCK_SAMPLES) * carrier_rate_wide;
    result.state.code_frac = frac;
    result.state.code_chip = chip;
    result.state.code_sec  = sec;
    result.state.sub_phase = sub_phase;
    result.state.window    = window;
    result.state.gen_chip  = generator.gen_chip;
    result.state.gen_sec   = generator.gen_sec;
    result.state.lfsr_a    = generator.lfsr_a;
    result.state.lfsr_b    = generator.lfsr_b;
    return result;
  endfunction

  // ------------------------------------------------------------ tracking ---
  // The code integrator is unsigned and stops at the band's code_rate limit.
  localparam longint CODE_INTEGRATOR_HIGH = 64'h8100_0000_0000;
  localparam longint SIGNED_HIGH          = (64'sd1 <<< 47) - 1;
  localparam longint SIGNED_LOW           = -(64'sd1 <<< 47);

  typedef struct {
    bit          abandoned;
    word_t       loop_words[4];
    word_t       rate_words[2];
    int          error_car;
    int          error_code;
    int          error_sub;
    longint      prompt_power;
    bit          ambiguous;
    bit          trigger;
  } update_t;

  function automatic longint s18(longint value);
    if (value > 131071)
      return 131071;
    if (value < -131072)
      return -131072;
    return value;
  endfunction

  function automatic longint sum24(logic [23:0] field);
    return longint'(signed'({{40{field[23]}}, field}));
  endfunction

  function automatic longint normalize(longint term, int shift);
    return s18((term * 64'sd32768) >>> shift);
  endfunction

  function automatic longint clamp_to(longint value, longint low, longint high);
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  // Loop filter of one loop between its limits: returns the new integrator
  // and the rate.
  function automatic void loop_filter(longint integrator, longint error, int kp, int ki,
                                      longint low, longint high,
                                      output longint integrator_next, output longint rate);
    longint scaled;
    longint proportional;
    scaled          = error * 64'sd65536;
    integrator_next = clamp_to(integrator + (scaled >>> ki), low, high);
    proportional    = clamp_to(integrator_next + (scaled >>> kp), low, high);
    rate            = proportional >>> 16;
  endfunction

  function automatic longint signed48(logic [47:0] field);
    return longint'(signed'({{16{field[47]}}, field}));
  endfunction

  // One tracking update from nine dumped words and the channel's loop
  // state. hold and cleared are the abandonment conditions that the bench
  // knows from its own traffic.
  function automatic update_t track_update(word_t dumped[TAPS], word_t loop_words[4],
                                           logic [31:0] gain, logic [31:0] mode,
                                           bit hold);
    update_t     update;
    longint      i_sum[TAPS];
    longint      q_sum[TAPS];
    logic [15:0] block;
    logic [22:0] magnitude;
    int          significant;
    int          shift;
    longint      i_tap[TAPS];
    longint      q_tap[TAPS];
    longint      power_prompt;
    longint      amplitude;
    longint      abs_i;
    longint      abs_q;
    longint      product_car;
    longint      n_sub;
    longint      n_code;
    longint      n_shape;
    longint      power_ve;
    longint      power_vl;
    int          log_power;
    longint      d_car;
    longint      d_sub;
    longint      d_code;
    longint      d_shape;
    bit          bpsk;
    longint      e_fine;
    longint      e_code;
    longint      e_sub;
    longint      threshold;
    int          side_count;
    int          side_next;
    bit          hit;
    longint      bump;
    longint      integrator[3];
    longint      integrator_next[3];
    longint      rate[3];
    longint      errors[3];
    int          kp[3];
    int          ki[3];
    logic [15:0] update_count;
    logic [63:0] word3;
    logic [63:0] signed_i0;
    logic [63:0] signed_q0;

    update = '{default: '0};
    for (int w = 0; w < 4; w++)
      update.loop_words[w] = loop_words[w];

    for (int t = 0; t < TAPS; t++) begin
      i_sum[t] = sum24(dumped[t][23:0]);
      q_sum[t] = sum24(dumped[t][47:24]);
    end
    block = dumped[0][63:48];
    for (int t = 1; t < TAPS; t++)
      if (dumped[t][63:48] != block)
        update.abandoned = 1'b1;
    word3 = loop_words[3];
    if (hold || (word3[38] && word3[15:0] == block))
      update.abandoned = 1'b1;
    if (update.abandoned)
      return update;

    // scaling
    signed_i0 = i_sum[0];
    signed_q0 = q_sum[0];
    magnitude = (signed_i0[22:0] ^ {23{signed_i0[23]}}) | (signed_q0[22:0] ^ {23{signed_q0[23]}});
    significant = 0;
    for (int bit_index = 0; bit_index < 23; bit_index++)
      if (magnitude[bit_index])
        significant = bit_index + 1;
    shift = (significant > 15) ? significant - 15 : 0;
    for (int t = 0; t < TAPS; t++) begin
      i_tap[t] = s18(i_sum[t] >>> shift);
      q_tap[t] = s18(q_sum[t] >>> shift);
    end

    // powers and products
    power_prompt = i_tap[0] * i_tap[0] + q_tap[0] * q_tap[0];
    abs_i = (i_tap[0] < 0) ? -i_tap[0] : i_tap[0];
    abs_q = (q_tap[0] < 0) ? -q_tap[0] : q_tap[0];
    amplitude = ((abs_i > abs_q) ? abs_i : abs_q) + (((abs_i > abs_q) ? abs_q : abs_i) >>> 1);
    product_car = mode[0] ? q_tap[0] * amplitude : i_tap[0] * q_tap[0];
    n_sub   = (i_tap[1] * i_tap[1] + q_tap[1] * q_tap[1]) - (i_tap[2] * i_tap[2] + q_tap[2] * q_tap[2]);
    n_code  = (i_tap[3] * i_tap[3] + q_tap[3] * q_tap[3]) - (i_tap[4] * i_tap[4] + q_tap[4] * q_tap[4]);
    n_shape = 6 * (i_tap[0] * i_tap[6] + q_tap[0] * q_tap[6] - i_tap[0] * i_tap[5] - q_tap[0] * q_tap[5]
                   - (power_prompt >>> 6));
    power_ve = i_tap[7] * i_tap[7] + q_tap[7] * q_tap[7];
    power_vl = i_tap[8] * i_tap[8] + q_tap[8] * q_tap[8];

    // normalization
    log_power = 0;
    for (int bit_index = 0; bit_index < 63; bit_index++)
      if (power_prompt >= (64'sd1 <<< bit_index))
        log_power = bit_index;
    d_car   = normalize(product_car, log_power);
    d_sub   = normalize(n_sub, log_power);
    d_code  = normalize(n_code, log_power);
    d_shape = normalize(n_shape, log_power);

    // composite errors
    bpsk      = i_tap[1] == i_tap[0] && i_tap[2] == i_tap[0]
                && q_tap[1] == q_tap[0] && q_tap[2] == q_tap[0];
    e_fine    = (mode[1] && mode[2] && !bpsk) ? s18((d_sub >>> 3) + d_shape) : d_sub;
    e_code    = (mode[1] && bpsk) ? s18((d_code >>> 3) + d_shape) : d_code;
    threshold = 64'sd1 <<< mode[7:3];
    update.ambiguous = (d_code >= threshold) || (d_code < -threshold);

    // side peaks
    side_count = word3[35:32];
    hit        = (power_ve > power_prompt) || (power_vl > power_prompt);
    side_next  = hit ? ((side_count < 15) ? side_count + 1 : 15)
                     : ((side_count > 0) ? side_count - 1 : 0);
    update.trigger = (mode[11:8] != 0) && (side_next >= int'(mode[11:8]));
    bump = 0;
    if (update.trigger) begin
      bump = 64'sd1 <<< ((mode[16:12] > 17) ? 17 : mode[16:12]);
      if (!(power_ve > power_vl))
        bump = -bump;
      side_next = 0;
    end
    e_sub = s18(e_fine + bump);

    // loop filters
    errors[0] = d_car;
    errors[1] = e_code;
    errors[2] = e_sub;
    kp[0] = gain[4:0];
    ki[0] = gain[9:5];
    kp[1] = gain[14:10];
    ki[1] = gain[19:15];
    kp[2] = gain[24:20];
    ki[2] = gain[29:25];
    for (int loop = 0; loop < 3; loop++) begin
      if (loop == 1) begin
        integrator[loop] = longint'({16'd0, loop_words[loop][47:0]});
        loop_filter(integrator[loop], errors[loop], kp[loop], ki[loop], 0, CODE_INTEGRATOR_HIGH,
                    integrator_next[loop], rate[loop]);
      end else begin
        integrator[loop] = signed48(loop_words[loop][47:0]);
        loop_filter(integrator[loop], errors[loop], kp[loop], ki[loop], SIGNED_LOW, SIGNED_HIGH,
                    integrator_next[loop], rate[loop]);
      end
      update.loop_words[loop] = {16'(errors[loop] >>> 2), integrator_next[loop][47:0]};
    end

    update_count = word3[31:16] + 16'd1;
    update.loop_words[3] = {25'd0, 1'b1, update.ambiguous, word3[36] | update.trigger,
                            4'(side_next), update_count, block};

    update.rate_words[0] = {32'(rate[1]), 32'(rate[0])};
    update.rate_words[1] = {16'd0, block, 32'((rate[2] < 0) ? 0 : rate[2])};
    update.error_car     = int'(d_car);
    update.error_code    = int'(e_code);
    update.error_sub     = int'(e_sub);
    update.prompt_power  = power_prompt;
    return update;
  endfunction

  // ---------------------------------------------------------- boundary ---
  // Integrations are counted in prompt chips. Lane k of word i is in the new
  // integration once the chips still to go at lane 0 of the word are at most
  // the lane's chip offset. count_next is the int_count written back.
  function automatic void chip_boundary(channel_t ch, output bit valid, output int sample,
                                        output int unsigned count_next);
    int signed   distance;
    int signed   to_go;
    int unsigned moved;
    logic [31:0] frac;
    valid    = 1'b0;
    sample   = 0;
    distance = int'(ch.int_length) - int'(ch.int_count);
    to_go    = distance;
    moved    = 0;
    frac     = ch.code_frac;
    for (int i = 0; i < BLOCK_SAMPLES / 4; i++) begin
      logic [33:0] step_sum;
      for (int k = 0; k < 4; k++) begin
        logic [33:0] lane_phase;
        lane_phase = {2'b00, frac} + 34'(k) * {2'b00, ch.code_rate};
        if (!valid && to_go <= int'(lane_phase[33:32])) begin
          valid  = 1'b1;
          sample = 4 * i + k;
        end
      end
      step_sum = {2'b00, frac} + 34'd4 * {2'b00, ch.code_rate};
      to_go   -= int'(step_sum[33:32]);
      moved   += step_sum[33:32];
      frac     = step_sum[31:0];
    end
    if (valid)
      count_next = (moved - ((distance > 0) ? distance : 0)) & 20'hfffff;
    else
      count_next = (ch.int_count + moved) & 20'hfffff;
  endfunction

  // Chips that the prompt of a pass has entered by sample e, from 0 to 256,
  // where 256 is sample 0 of the next block
  function automatic int unsigned chips_entered(channel_t ch, int sample);
    int unsigned moved;
    logic [31:0] frac;
    moved = 0;
    frac  = ch.code_frac;
    for (int i = 0; i < BLOCK_SAMPLES / 4; i++) begin
      logic [33:0] step_sum;
      if (sample < 4 * i + 4) begin
        logic [33:0] lane_phase;
        lane_phase = {2'b00, frac} + 34'(sample - 4 * i) * {2'b00, ch.code_rate};
        return moved + lane_phase[33:32];
      end
      step_sum = {2'b00, frac} + 34'd4 * {2'b00, ch.code_rate};
      moved   += step_sum[33:32];
      frac     = step_sum[31:0];
    end
    return moved;
  endfunction

  // Words of a pass in which the prompt moves three chips
  function automatic int three_chip_words(channel_t ch);
    logic [31:0] frac;
    int          count;
    frac  = ch.code_frac;
    count = 0;
    for (int i = 0; i < BLOCK_SAMPLES / 4; i++) begin
      logic [33:0] step_sum;
      step_sum = {2'b00, frac} + 34'd4 * {2'b00, ch.code_rate};
      if (step_sum[33:32] == 2'd3)
        count++;
      frac = step_sum[31:0];
    end
    return count;
  endfunction

  // a is earlier than b in 16-bit block numbers
  function automatic bit block_earlier(logic [15:0] a, logic [15:0] b);
    logic [15:0] difference;
    difference = b - a;
    return difference != 0 && difference < 16'h8000;
  endfunction

  // --------------------------------------------------------------- band ---
  typedef struct {
    int          band;
    int          channel;
    bit          dump;
    bit          epoch;
    int unsigned block;
    int          boundary;
  } event_t;

  function automatic word_t sums_add(word_t base, int add_i, int add_q);
    logic [23:0] sum_i;
    logic [23:0] sum_q;
    sum_i = base[23:0] + 24'(add_i);
    sum_q = base[47:24] + 24'(add_q);
    return {16'd0, sum_q, sum_i};
  endfunction

  class chm_band_model;
    int          band;
    record_t     state[CHANNELS];
    bit          enable_reg[CHANNELS];
    word_t       staging[16];
    int unsigned commit_channel[$];
    int unsigned commit_block[$];
    record_t     commit_words[$];
    bit          armed[CHANNELS][4];
    word_t       armed_words[CHANNELS][4][2];
    bit          start_flag[CHANNELS];
    logic [15:0] start_block[CHANNELS];
    int          updates_discarded;
    word_t       live[CHANNELS][TAPS];
    word_t       dumped[CHANNELS][TAPS];
    word_t       epoch_words[CHANNELS][4];
    bit          epoch_pending;
    int unsigned epoch_sample;
    int unsigned last_block;
    int          rounds;
    int          passes_enabled;
    int          steps_inside[CHANNELS];
    logic [15:0] step_block[CHANNELS];

    function new(int band);
      this.band = band;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int w = 0; w < 16; w++)
          state[c][w] = '0;
        enable_reg[c]   = 1'b0;
        start_flag[c]   = 1'b0;
        start_block[c]  = '0;
        steps_inside[c] = 0;
        step_block[c]   = '0;
        for (int e = 0; e < 4; e++) begin
          armed[c][e] = 1'b0;
          armed_words[c][e][0] = '0;
          armed_words[c][e][1] = '0;
          epoch_words[c][e] = '0;
        end
        for (int t = 0; t < TAPS; t++) begin
          live[c][t]   = '0;
          dumped[c][t] = '0;
        end
      end
      for (int w = 0; w < 16; w++)
        staging[w] = '0;
      epoch_pending     = 1'b0;
      last_block        = 0;
      rounds            = 0;
      passes_enabled    = 0;
      updates_discarded = 0;
    endfunction

    // Core reset: sequencer registers clear, SRAM contents stay.
    function void core_reset();
      for (int c = 0; c < CHANNELS; c++) begin
        enable_reg[c] = 1'b0;
        start_flag[c] = 1'b0;
        for (int e = 0; e < 4; e++)
          armed[c][e] = 1'b0;
      end
      commit_channel.delete();
      commit_block.delete();
      commit_words.delete();
      epoch_pending  = 1'b0;
    endfunction

    // Ring restart: pending commit, armed updates and epoch are cleared.
    function void ring_restart();
      for (int c = 0; c < CHANNELS; c++) begin
        start_flag[c] = 1'b0;
        for (int e = 0; e < 4; e++)
          armed[c][e] = 1'b0;
      end
      commit_channel.delete();
      commit_block.delete();
      commit_words.delete();
      epoch_pending  = 1'b0;
    endfunction

    // An accepted commit, with the staging record that it will load
    function void commit(int unsigned channel, int unsigned block, record_t words);
      commit_channel.push_back(channel);
      commit_block.push_back(block & 16'hffff);
      commit_words.push_back(words);
    endfunction

    function void arm(int unsigned channel, word_t words[2]);
      int unsigned target;
      target = (words[1][47:32] + UPDATE_DELAY) & 16'hffff;
      armed[channel][target % 4]          = 1'b1;
      armed_words[channel][target % 4][0] = words[0];
      armed_words[channel][target % 4][1] = words[1];
    endfunction

    // One round over block k. epoch_offset is -1 without an epoch.
    // A round cut by a reset runs only its first slots.
    function void run_round(int unsigned block, byte unsigned samples[BLOCK_SAMPLES],
                            int epoch_offset, ref event_t events[$], input int slots = CHANNELS);
      block = block & 16'hffff;
      for (int slot = 0; slot < slots; slot++) begin
        record_t      words;
        channel_t     ch;
        bit           commit_load;
        bit           enable;
        bit           first;
        bit           boundary_valid;
        int           boundary_sample;
        int unsigned  count_next;
        pass_result_t result;
        record_t      returned;
        record_t      loaded;

        // prefetch
        commit_load = commit_block.size() > 0 && commit_block[0] == block && commit_channel[0] == slot;
        words = state[slot];
        if (commit_load) begin
          staging = commit_words[0];
          for (int w = 0; w < 11; w++)
            words[w] = staging[w];
          enable_reg[slot] = staging[0][0];
          enable = staging[0][0];
          first  = staging[0][0];
          for (int e = 0; e < 4; e++)
            armed[slot][e] = 1'b0;
          start_flag[slot]  = 1'b1;
          start_block[slot] = block[15:0];
        end else begin
          enable = enable_reg[slot];
          first  = 1'b0;
          if (armed[slot][block % 4]) begin
            armed[slot][block % 4] = 1'b0;

            // An update of a signal that the channel tracked before its
            // last commit load never reaches the new record. The first
            // update that applies ends the check, because a channel that
            // tracks for 2^15 blocks would read its own dumps as earlier.
            if (start_flag[slot]
                && block_earlier(armed_words[slot][block % 4][1][47:32], start_block[slot])) begin
              updates_discarded++;
            end else begin
              start_flag[slot] = 1'b0;
              words[7] = armed_words[slot][block % 4][0];
              words[9][63:32] = armed_words[slot][block % 4][1][31:0];
            end
          end
        end
        ch = unpack_record(words);
        ch.enable = enable;
        ch.first  = first;

        // boundary
        boundary_valid  = 1'b0;
        boundary_sample = 0;
        count_next      = ch.int_count;
        if (enable)
          chip_boundary(ch, boundary_valid, boundary_sample, count_next);

        // pass
        result = run_pass(ch, samples, boundary_valid, boundary_sample,
                          epoch_offset >= 0, epoch_offset);

        // half-cycle steps inside an integration
        if (result.half_step && !first && !(boundary_valid && boundary_sample == 0)) begin
          steps_inside[slot]++;
          step_block[slot] = block[15:0];
        end

        // drain
        if (enable) begin
          passes_enabled++;
          for (int tap = 0; tap < TAPS; tap++) begin
            word_t base;
            base = first ? '0 : live[slot][tap];
            if (boundary_valid) begin
              dumped[slot][tap] = sums_add(base, result.sum_i[0][tap], result.sum_q[0][tap]);
              dumped[slot][tap][63:48] = block[15:0];
              live[slot][tap] = sums_add('0, result.sum_i[1][tap], result.sum_q[1][tap]);
            end else begin
              live[slot][tap] = sums_add(base, result.sum_i[0][tap], result.sum_q[0][tap]);
            end
          end
          if (result.epoch_latched)
            for (int k = 0; k < 4; k++)
              epoch_words[slot][k] = result.epoch_words[k];
          if (boundary_valid || result.epoch_latched) begin
            event_t item;
            item.band     = band;
            item.channel  = slot;
            item.dump     = boundary_valid;
            item.epoch    = result.epoch_latched;
            item.block    = block;
            item.boundary = boundary_sample;
            events.push_back(item);
          end
        end

        // write-back
        returned     = pack_record(result.state);
        ch.int_count = count_next;
        loaded       = pack_record(ch);
        state[slot][1]  = loaded[1];
        state[slot][5]  = returned[5];
        state[slot][6]  = returned[6];
        state[slot][7]  = loaded[7];
        state[slot][8]  = returned[8];
        state[slot][9]  = {ch.sub_rate, result.state.sub_phase};
        state[slot][10] = returned[10];
        if (commit_load) begin
          state[slot][0] = staging[0];
          state[slot][2] = staging[2];
          state[slot][3] = staging[3];
          state[slot][4] = staging[4];
          for (int w = 11; w < 16; w++)
            state[slot][w] = staging[w];
          state[slot][11][15:0] = block[15:0];
          void'(commit_channel.pop_front());
          void'(commit_block.pop_front());
          void'(commit_words.pop_front());
        end
      end
      last_block = block;
      rounds++;
    endfunction
  endclass

  // ---------------------------------------------------------------- top ---
  typedef logic [31:0] record_words_t[$];

  localparam int KIND_DUMP  = 1;
  localparam int KIND_EPOCH = 2;

  localparam int ACT_HOLD       = 0;
  localparam int ACT_LOOP_WRITE = 1;
  localparam int ACT_LOOP_CLEAR = 2;
  localparam int ACT_GAIN       = 3;
  localparam int ACT_MODE       = 4;
  localparam int ACT_OBS_ENABLE = 5;
  localparam int ACT_ARM        = 6;

  typedef word_t dumped_t[TAPS];

  class chm_top_model;
    chm_band_model bands[BANDS];
    word_t         loop_words[BANDS * CHANNELS][4];
    logic [31:0]   gain[BANDS];
    logic [31:0]   mode[BANDS];
    bit            hold[BANDS * CHANNELS];
    logic [15:0]   start_block[BANDS * CHANNELS];
    bit            start_armed[BANDS * CHANNELS];
    bit            obs_enable;
    record_words_t expected[BANDS][CHANNELS][2][$];
    int            records_expected;
    int            updates;
    int            updates_abandoned;
    update_t       last_update[BANDS * CHANNELS];
    int            triggers[BANDS * CHANNELS];
    longint        prompt_history[BANDS * CHANNELS][$];
    int            boundaries[BANDS * CHANNELS][$];
    dumped_t       dump_history[BANDS * CHANNELS][$];
    logic [31:0]   code_rates[BANDS * CHANNELS][$];

    // bench actions, applied before the round of their block
    int unsigned   action_block[$];
    int            action_kind[$];
    int            action_index[$];
    word_t         action_value[$];
    word_t         action_extra[$];

    // pending epoch per round: block, offset and time
    int unsigned   epoch_block[$];
    int            epoch_offset[$];
    logic [47:0]   epoch_time[$];

    function new();
      for (int b = 0; b < BANDS; b++) begin
        bands[b] = new(b);
        gain[b]  = '0;
        mode[b]  = '0;
      end
      for (int c = 0; c < BANDS * CHANNELS; c++) begin
        for (int w = 0; w < 4; w++)
          loop_words[c][w] = '0;
        hold[c]        = 1'b0;
        start_armed[c] = 1'b0;
        triggers[c]    = 0;
      end
      obs_enable        = 1'b0;
      records_expected  = 0;
      updates           = 0;
      updates_abandoned = 0;
    endfunction

    // A clear also arms the start-block check until the first update
    function void clear_loop(int channel, logic [15:0] block);
      for (int w = 0; w < 4; w++)
        loop_words[channel][w] = '0;
      start_block[channel] = block;
      start_armed[channel] = 1'b1;
    endfunction

    function void act(int unsigned block, int kind, int index, word_t value, word_t extra = '0);
      action_block.push_back(block);
      action_kind.push_back(kind);
      action_index.push_back(index);
      action_value.push_back(value);
      action_extra.push_back(extra);
    endfunction

    // Actions of a block at or before this one, in the order they were made
    function void apply_actions(int unsigned block);
      int position;
      position = 0;
      while (position < action_block.size()) begin
        int    kind;
        int    index;
        word_t value;
        word_t update[2];
        if (action_block[position] > block) begin
          position++;
          continue;
        end
        kind      = action_kind[position];
        index     = action_index[position];
        value     = action_value[position];
        update[0] = value;
        update[1] = action_extra[position];
        action_block.delete(position);
        action_kind.delete(position);
        action_index.delete(position);
        action_value.delete(position);
        action_extra.delete(position);
        case (kind)
          ACT_HOLD:       hold[index] = value[0];
          ACT_LOOP_WRITE: loop_words[index / 4][index % 4] = value;
          ACT_LOOP_CLEAR: clear_loop(index, value[15:0]);
          ACT_GAIN:       gain[index] = value[31:0];
          ACT_MODE:       mode[index] = value[31:0];
          ACT_OBS_ENABLE: obs_enable = value[0];
          ACT_ARM:        bands[index / CHANNELS].arm(index % CHANNELS, update);
          default:        $error("model: unknown action %0d", kind);
        endcase
      end
    endfunction

    // Actions made before a reset took effect at once.
    function void flush_actions();
      apply_actions(32'hffff_ffff);
      epoch_block.delete();
      epoch_offset.delete();
      epoch_time.delete();
    endfunction

    // Core reset: top and band registers clear, loop state stays.
    function void core_reset();
      flush_actions();
      for (int b = 0; b < BANDS; b++) begin
        bands[b].core_reset();
        gain[b] = '0;
        mode[b] = '0;
      end
      for (int c = 0; c < BANDS * CHANNELS; c++) begin
        hold[c]        = 1'b0;
        start_armed[c] = 1'b0;
      end
      obs_enable = 1'b0;
    endfunction

    function void ring_restart();
      flush_actions();
      for (int b = 0; b < BANDS; b++)
        bands[b].ring_restart();
      for (int c = 0; c < BANDS * CHANNELS; c++)
        start_armed[c] = 1'b0;
    endfunction

    function void add_epoch(int unsigned sample, logic [47:0] time_value);
      epoch_block.push_back((sample >> 8) & 10'h3ff);
      epoch_offset.push_back(sample & 8'hff);
      epoch_time.push_back(time_value);
    endfunction

    // Round over block k in every band, then the tracking updates and the
    // records that its events produce.
    function void run_round(int unsigned block, byte unsigned samples[BANDS][BLOCK_SAMPLES],
                            int slots = CHANNELS);
      event_t      events[$];
      int          offset;
      logic [47:0] time_value;

      apply_actions(block);
      offset = -1;
      time_value = '0;
      if (epoch_block.size() > 0 && epoch_block[0] == (block & 10'h3ff)) begin
        offset     = epoch_offset.pop_front();
        time_value = epoch_time.pop_front();
        void'(epoch_block.pop_front());
      end

      for (int b = 0; b < BANDS; b++)
        bands[b].run_round(block, samples[b], offset, events, slots);

      foreach (events[i]) begin
        int b;
        int c;
        int n;
        b = events[i].band;
        c = events[i].channel;
        n = CHANNELS * b + c;

        if (events[i].dump) begin
          word_t   dumped[TAPS];
          update_t update;
          boundaries[n].push_back(events[i].boundary);
          for (int t = 0; t < TAPS; t++)
            dumped[t] = bands[b].dumped[c][t];
          dump_history[n].push_back(dumped);
          if (obs_enable) begin
            record_words_t words;
            words.push_back({4'(KIND_DUMP), 4'd0, 8'd19, 10'd0, 2'(b), 4'(c)});
            for (int t = 0; t < TAPS; t++) begin
              words.push_back(dumped[t][31:0]);
              words.push_back(dumped[t][63:32]);
            end
            expected[b][c][0].push_back(words);
            records_expected++;
          end
          update = track_update(dumped, loop_words[n], gain[b], mode[b],
                                hold[n] || (start_armed[n] && block_earlier(dumped[0][63:48], start_block[n])));
          last_update[n] = update;
          if (update.abandoned) begin
            updates_abandoned++;
          end else begin
            updates++;
            start_armed[n] = 1'b0;
            if (update.trigger)
              triggers[n]++;
            for (int w = 0; w < 4; w++)
              loop_words[n][w] = update.loop_words[w];
            bands[b].arm(c, update.rate_words);
            code_rates[n].push_back(update.rate_words[0][63:32]);
            prompt_history[n].push_back(update.prompt_power);
          end
        end

        if (events[i].epoch && obs_enable) begin
          record_words_t words;
          words.push_back({4'(KIND_EPOCH), 4'd0, 8'd11, 10'd0, 2'(b), 4'(c)});
          words.push_back(time_value[31:0]);
          words.push_back({16'd0, time_value[47:32]});
          for (int k = 0; k < 4; k++) begin
            words.push_back(bands[b].epoch_words[c][k][31:0]);
            words.push_back(bands[b].epoch_words[c][k][63:32]);
          end
          expected[b][c][1].push_back(words);
          records_expected++;
        end
      end
    endfunction
  endclass

  // --------------------------------------------------- synthetic signal ---
  // Primary chips of a code configuration in one pass of the generator.
  function automatic void primary_chips(channel_t config_ch, ref bit chips[]);
    logic [26:0] a;
    logic [26:0] b;
    chips = new[config_ch.code_last + 1];
    a = config_ch.lfsr_a_init;
    b = config_ch.lfsr_b_init;
    for (int unsigned chip = 0; chip <= config_ch.code_last; chip++) begin
      if (config_ch.memory_code)
        chips[chip] = memory_chip(config_ch.code_number, chip);
      else
        chips[chip] = a[0] ^ b[0];
      a = lfsr_step(a, config_ch.lfsr_a_taps);
      b = lfsr_step(b, config_ch.lfsr_b_taps);
    end
  endfunction

  class chm_satellite;
    channel_t code;
    bit       chips[];
    real      chip_start;
    real      chip_rate;
    real      sub_start;
    real      sub_rate;
    real      carrier_start;
    real      carrier_rate;
    real      amplitude;

    function new(channel_t code, real chip_start, real chip_rate, real sub_rate,
                 real carrier_rate, real amplitude);
      this.code          = code;
      this.chip_start    = chip_start;
      this.chip_rate     = chip_rate;
      this.sub_start     = 0.0;
      this.sub_rate      = sub_rate;
      this.carrier_start = 0.0;
      this.carrier_rate  = carrier_rate;
      this.amplitude     = amplitude;
      primary_chips(code, chips);
    endfunction

    // Complex baseband value at a sample time
    function void value(longint unsigned time_index, output real re, output real im);
      real         position;
      longint      whole;
      int unsigned length;
      int unsigned chip;
      int unsigned sec;
      real         sign;
      real         sub_position;
      real         angle;
      length   = code.code_last + 1;
      position = chip_start + chip_rate * real'(time_index);
      whole    = longint'($floor(position));
      chip     = whole % length;
      sec      = (whole / length) % (code.sec_last + 1);
      sign     = (chips[chip] ^ code.sec_code[sec]) ? -1.0 : 1.0;
      if (code.sub_enable) begin
        sub_position = sub_start + sub_rate * real'(time_index);
        if (sub_position - $floor(sub_position) >= 0.5)
          sign = -sign;
      end
      angle = 6.283185307179586 * (carrier_start + carrier_rate * real'(time_index));
      re = amplitude * sign * $cos(angle);
      im = amplitude * sign * $sin(angle);
    endfunction
  endclass

  class chm_signal;
    chm_satellite satellites[BANDS][$];
    int unsigned  noise_state[BANDS];
    real          noise_sigma;

    function new();
      for (int band = 0; band < BANDS; band++)
        noise_state[band] = 32'h9E37_79B9 + 32'h0101_0101 * band;
      noise_sigma = 2.0;
    endfunction

    function void clear();
      for (int band = 0; band < BANDS; band++)
        satellites[band].delete();
    endfunction

    function void add(int band, chm_satellite satellite);
      satellites[band].push_back(satellite);
    endfunction

    function real noise(int band);
      real total;
      total = 0.0;
      for (int draw = 0; draw < 4; draw++) begin
        noise_state[band] = noise_state[band] * 32'd1664525 + 32'd1013904223;
        total += real'(noise_state[band] >> 8) / 16777216.0 - 0.5;
      end
      return total * 1.732 * noise_sigma;
    endfunction

    static function logic [2:0] quantize(real value);
      int magnitude;
      magnitude = int'($floor((value < 0.0 ? -value : value) / 2.0));
      if (magnitude > 3)
        magnitude = 3;
      return {value < 0.0, magnitude[1:0]};
    endfunction

    // Sample code {I, Q} of a band at a sample time
    function byte unsigned sample(int band, longint unsigned time_index);
      real re;
      real im;
      real part_re;
      real part_im;
      logic [2:0] code_i;
      logic [2:0] code_q;
      re = noise(band);
      im = noise(band);
      foreach (satellites[band][s]) begin
        satellites[band][s].value(time_index, part_re, part_im);
        re += part_re;
        im += part_im;
      end
      code_i = quantize(re);
      code_q = quantize(im);
      return {2'b00, code_i, code_q};
    endfunction
  endclass

endpackage
