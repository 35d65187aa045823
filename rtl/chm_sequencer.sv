// ============================================================================
// chm_sequencer.sv    Pass schedule, channel state, sums and control
// ============================================================================

module chm_sequencer
  import chm_pkg::*;
  import chm_band_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // sample ring
  output logic                              ring_read_enable,
  output logic [7:0]                        ring_read_address,
  input  logic [15:0]                       ring_complete_blocks,
  input  logic                              ring_count_valid,
  input  logic                              ring_restart,
  output logic                              relay_valid,
  output logic [15:0]                       relay_count,

  // datapath
  output logic                              pass_start,
  output chm_channel_t                      pass_record,
  output logic [PASS_WORDS-1:0][63:0]       pass_code_words,
  output logic                              pass_epoch_valid,
  output logic [7:0]                        pass_epoch_sample,
  output logic                              pass_enable,
  output logic                              stream_valid,
  input  chm_code_state_t                   code_state,
  input  chm_carrier_state_t                carrier_state,
  input  logic                              epoch_latched,
  input  chm_epoch_half_t                   replica_epoch_words,
  input  chm_epoch_half_t                   carrier_epoch_words,
  input  chm_tap_sum_t [TAPS-1:0]           hold_a,
  input  chm_tap_sum_t [TAPS-1:0]           hold_b,

  // state memory
  output logic                              state_enable,
  output logic                              state_write,
  output logic [7:0]                        state_address,
  output logic [63:0]                       state_write_data,
  input  logic [63:0]                       state_read_data,

  // sums memory
  output logic                              sums_enable,
  output logic                              sums_write,
  output logic [8:0]                        sums_address,
  output logic [63:0]                       sums_write_data,
  input  logic [63:0]                       sums_read_data,

  // control port
  input  logic                              ctl_req_valid,
  output logic                              ctl_req_ready,
  input  logic                              ctl_req_write,
  input  logic [CTL_ADDR_BITS-1:0]          ctl_req_addr,
  input  logic [63:0]                       ctl_req_wdata,
  output logic                              ctl_rsp_valid,
  output logic [63:0]                       ctl_rsp_data,

  // events
  output logic                              evt_valid,
  output logic [3:0]                        evt_channel,
  output logic                              evt_dump,
  output logic                              evt_epoch,
  output logic                              evt_error,

  // memory-code fetch
  input  logic [1:0]                        code_phase,
  output logic                              code_req_valid,
  output logic [CODE_ADDR_BITS-1:0]         code_req_addr,
  input  logic [63:0]                       code_rsp_data,

  // time
  input  logic                              epoch_valid,
  input  logic [17:0]                       epoch_sample
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int WINDOW_LAST     = PASS_CYCLES - 1;
  localparam int QUEUE_DEPTH     = 6;
  localparam int CODE_LATENCY    = 3;

  // Window cycles of the fixed schedule, as port cycles
  localparam int WRITEBACK_FIRST = 1;
  localparam int EPOCH_FIRST     = 31;
  localparam int EVENT_LOAD      = 35;
  localparam int PREFETCH_FIRST  = 36;
  localparam int RATE_FIRST      = 47;
  localparam int COPY_FIRST      = 52;
  localparam int CODE_PLAN       = 40;
  localparam int CARRY_LOAD      = 10;
  localparam int RING_LEAD       = 65;

  localparam logic [8:0] DUMP_BASE    = 9'h090;
  localparam logic [8:0] EPOCH_BASE   = 9'h120;
  localparam logic [8:0] STAGING_BASE = 9'h180;
  localparam logic [8:0] RATE_LOW     = 9'h160;
  localparam logic [3:0] START_WORD   = 4'd11;

  localparam logic [CTL_ADDR_BITS-1:0] ADDR_STAGING = 12'h180;
  localparam logic [CTL_ADDR_BITS-1:0] ADDR_COMMIT  = 12'h200;
  localparam logic [CTL_ADDR_BITS-1:0] ADDR_STATUS  = 12'h201;

  // LANES sets the pass length and the memory sizes. Only four lanes give a
  // 68-cycle pass with 16 records of 16 words in the 256-word state memory.
  if (LANES != 4) begin : g_lanes_check
    $error("chm_sequencer: LANES must be 4");
  end

  // Record word read in prefetch step j (0 to 10)
  function automatic logic [3:0] prefetch_word(input logic [3:0] step);
    if (step == 4'd0) begin
      return 4'd0;
    end else if (step == 4'd1) begin
      return 4'd10;
    end
    return step - 4'd1;
  endfunction

  // Record word written in write-back step j (0 to 6)
  function automatic logic [3:0] writeback_word(input logic [3:0] step);
    if (step == 4'd0) begin
      return 4'd1;
    end
    return step + 4'd4;
  endfunction

  // Record word copied in commit-copy step j (0 to 8)
  function automatic logic [3:0] copy_word(input logic [3:0] step);
    if (step < 4'd3) begin
      return step + 4'd2;
    end else if (step == 4'd8) begin
      return 4'd0;
    end
    return step + 4'd8;
  endfunction

  // Tap whose read-modify-write step falls in window cycle n, at offset
  function automatic logic [4:0] rmw_tap(input logic [6:0] n, input int offset);
    for (int u = 0; u < TAPS; u++) begin
      if (n == 7'(3 * u + offset)) begin
        return {1'b1, 4'(u)};
      end
    end
    return 5'd0;
  endfunction

  // Sums address of rate-update entry word
  function automatic logic [8:0] rate_address(input logic [1:0] entry,
                                              input logic [3:0] channel,
                                              input logic       word);
    logic [3:0] base;
    case (entry)
      2'd0:    base = 4'b1011;
      2'd1:    base = 4'b1101;
      2'd2:    base = 4'b1110;
      default: base = 4'b1111;
    endcase
    return {base, channel, word};
  endfunction

  function automatic logic [23:0] widen(input logic signed [PASS_SUM_BITS-1:0] value);
    return 24'(value);
  endfunction

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic                     req_valid_q;
  logic                     req_write_q;
  logic [CTL_ADDR_BITS-1:0] req_addr_q;
  logic [63:0]              req_wdata_q;
  logic [1:0]               code_phase_q;
  logic [63:0]              code_rsp_q;
  logic                     epoch_valid_q;
  logic [17:0]              epoch_sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid_q    <= 1'b0;
      req_write_q    <= 1'b0;
      req_addr_q     <= '0;
      req_wdata_q    <= '0;
      code_phase_q   <= '0;
      code_rsp_q     <= '0;
      epoch_valid_q  <= 1'b0;
      epoch_sample_q <= '0;
    end else begin
      req_valid_q    <= ctl_req_valid;
      req_write_q    <= ctl_req_write;
      req_addr_q     <= ctl_req_addr;
      req_wdata_q    <= ctl_req_wdata;
      code_phase_q   <= code_phase;
      code_rsp_q     <= code_rsp_data;
      epoch_valid_q  <= epoch_valid;
      epoch_sample_q <= epoch_sample;
    end
  end

  // Between epochs epoch_sample carries band 0's count for the ring
  assign relay_valid = ~epoch_valid_q;
  assign relay_count = epoch_sample_q[17:2];

  // ==========================================================================
  // Memory read data registers
  // ==========================================================================

  logic [63:0] state_rdata_q;
  logic [63:0] sums_rdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_rdata_q <= '0;
      sums_rdata_q  <= '0;
    end else begin
      state_rdata_q <= state_read_data;
      sums_rdata_q  <= sums_read_data;
    end
  end

  // ==========================================================================
  // Round and window control
  // ==========================================================================

  logic        active_q;
  logic [6:0]  cycle_q;
  logic        do_pass_q;
  logic [3:0]  pass_slot_q;
  logic        do_drain_q;
  logic [3:0]  drain_slot_q;
  logic        do_prefetch_q;
  logic [3:0]  prefetch_slot_q;
  logic        abort_q;
  logic        pass_next_q;
  logic        initialized_q;
  logic [15:0] round_block_q;
  logic [15:0] next_block_q;
  logic [4:0]  load_slot_q;
  logic        overrun_seen_q;

  logic [15:0] complete_blocks;
  logic [15:0] next_block;
  logic [15:0] start_lag;
  logic        start_round;
  logic        start_skip;
  logic [15:0] start_block;
  logic        window_end;
  logic        restart_event;
  logic        overrun_event;
  logic [15:0] round_lag;

  // The ring's count crosses the band, so it is registered here first and
  // every round decision follows it by one cycle.
  logic [15:0] complete_blocks_q;
  logic [15:0] last_block_q;
  logic        count_valid_q;
  logic        restart_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_blocks_q <= '0;
      last_block_q      <= '0;
      count_valid_q     <= 1'b0;
      restart_q         <= 1'b0;
    end else begin
      complete_blocks_q <= ring_complete_blocks;
      last_block_q      <= ring_complete_blocks - 16'd1;
      count_valid_q     <= ring_count_valid;
      restart_q         <= ring_restart;
    end
  end

  logic start_last;

  assign complete_blocks = complete_blocks_q;
  assign next_block      = next_block_q;
  assign window_end      = active_q & (cycle_q == 7'(WINDOW_LAST));
  assign restart_event   = restart_q;

  // After a core reset the count is first seen here, and the engine starts
  // at the block before the one being written. Both candidates for the
  // start block are registers, so the checks against the start block are
  // formed for each candidate and selected late. The block after the start
  // block is selected the same way, because the count register always
  // holds the last block plus one.
  assign start_lag   = complete_blocks - next_block;
  assign start_round = ~active_q & count_valid_q & ~restart_event
                     & (~initialized_q | (~start_lag[15] & (start_lag != 16'd0)));
  assign start_skip  = initialized_q & (start_lag > 16'd3);
  assign start_last  = ~initialized_q | (start_lag > 16'd3);
  assign start_block = start_last ? last_block_q : next_block;

  assign round_lag     = complete_blocks - round_block_q;
  assign overrun_event = (start_round & start_skip)
                       | (active_q & count_valid_q & ~overrun_seen_q
                          & ~round_lag[15] & (round_lag > 16'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q        <= 1'b0;
      cycle_q         <= '0;
      do_pass_q       <= 1'b0;
      pass_slot_q     <= '0;
      do_drain_q      <= 1'b0;
      drain_slot_q    <= '0;
      do_prefetch_q   <= 1'b0;
      prefetch_slot_q <= '0;
      abort_q         <= 1'b0;
      pass_next_q     <= 1'b0;
      initialized_q   <= 1'b0;
      round_block_q   <= '0;
      next_block_q    <= 16'd1;
      load_slot_q     <= '0;
      overrun_seen_q  <= 1'b0;
    end else begin
      if (count_valid_q & ~initialized_q) begin
        initialized_q <= 1'b1;
        round_block_q <= last_block_q - 16'd1;
        next_block_q  <= last_block_q;
        load_slot_q   <= 5'd16;
      end

      if (active_q) begin
        cycle_q <= (cycle_q == 7'(WINDOW_LAST)) ? 7'd0 : cycle_q + 7'd1;
      end

      // Plan of the next window, fixed before the ring read starts
      if (active_q & (cycle_q == 7'(RING_LEAD))) begin
        pass_next_q <= do_prefetch_q & ~abort_q & ~restart_event;
      end

      if (window_end) begin
        do_drain_q      <= do_pass_q;
        drain_slot_q    <= pass_slot_q;
        do_pass_q       <= pass_next_q;
        pass_slot_q     <= prefetch_slot_q;
        do_prefetch_q   <= pass_next_q & (prefetch_slot_q != 4'd15);
        prefetch_slot_q <= prefetch_slot_q + 4'd1;
        active_q        <= do_pass_q | pass_next_q;
      end

      if (active_q & do_prefetch_q & (cycle_q == 7'(PREFETCH_FIRST - 1))) begin
        load_slot_q <= load_slot_q + 5'd1;
      end

      if (overrun_event) begin
        overrun_seen_q <= 1'b1;
      end

      if (start_round) begin
        active_q        <= 1'b1;
        cycle_q         <= '0;
        do_pass_q       <= 1'b0;
        do_drain_q      <= 1'b0;
        do_prefetch_q   <= 1'b1;
        prefetch_slot_q <= '0;
        abort_q         <= 1'b0;
        initialized_q   <= 1'b1;
        round_block_q   <= start_block;
        next_block_q    <= start_last ? complete_blocks : next_block + 16'd1;
        load_slot_q     <= '0;
        overrun_seen_q  <= start_skip;
      end

      if (restart_event) begin
        abort_q       <= active_q;
        initialized_q <= 1'b1;
        round_block_q <= 16'hFFFF;
        next_block_q  <= 16'd0;
        load_slot_q   <= 5'd16;
      end
    end
  end

  // ==========================================================================
  // Schedule decode
  // ==========================================================================

  // Decisions are made one cycle ahead of the port cycle they load
  logic [6:0]  port_cycle;
  logic [4:0]  rmw_read_tap;
  logic [4:0]  rmw_sum_tap;
  logic [4:0]  rmw_dump_tap;
  logic [4:0]  rmw_live_tap;
  logic        window_active;

  assign window_active = active_q & (cycle_q != 7'(WINDOW_LAST));
  assign port_cycle    = cycle_q + 7'd1;
  assign rmw_read_tap  = rmw_tap(port_cycle, 1);
  assign rmw_sum_tap   = rmw_tap(cycle_q, 3);
  assign rmw_dump_tap  = rmw_tap(port_cycle, 5);
  assign rmw_live_tap  = rmw_tap(port_cycle, 6);

  logic        in_writeback;
  logic        in_prefetch;
  logic        in_rate;
  logic        in_copy;
  logic        in_epoch;
  logic [3:0]  writeback_step;
  logic [3:0]  prefetch_step;
  logic [3:0]  copy_step;
  logic [1:0]  epoch_step;
  logic [6:0]  writeback_offset;
  logic [6:0]  prefetch_offset;
  logic [6:0]  copy_offset;
  logic [6:0]  epoch_offset;

  assign writeback_offset = port_cycle - 7'(WRITEBACK_FIRST);
  assign prefetch_offset  = port_cycle - 7'(PREFETCH_FIRST);
  assign copy_offset      = port_cycle - 7'(COPY_FIRST);
  assign epoch_offset     = port_cycle - 7'(EPOCH_FIRST);

  assign in_writeback = (port_cycle >= 7'(WRITEBACK_FIRST)) & (writeback_offset < 7'd7);
  assign in_prefetch  = (port_cycle >= 7'(PREFETCH_FIRST)) & (prefetch_offset < 7'd11);
  assign in_rate      = (port_cycle >= 7'(RATE_FIRST)) & (port_cycle < 7'(RATE_FIRST + 2));
  assign in_copy      = (port_cycle >= 7'(COPY_FIRST)) & (copy_offset < 7'd9);
  assign in_epoch     = (port_cycle >= 7'(EPOCH_FIRST)) & (epoch_offset < 7'd4);

  assign writeback_step = writeback_offset[3:0];
  assign prefetch_step  = prefetch_offset[3:0];
  assign copy_step      = copy_offset[3:0];
  assign epoch_step     = epoch_offset[1:0];

  // ==========================================================================
  // Pass, carry and drain information
  // ==========================================================================

  logic [11*64-1:0] shadow_q;
  chm_channel_t     shadow;
  logic [15:0]      enable_q;
  logic [15:0]      start_flag_q;

  assign shadow = chm_channel_t'({320'd0, shadow_q});

  // Prefetch decisions
  logic        fetch_commit_q;
  logic        fetch_rate_q;
  logic        commit_pending_q;
  logic [3:0]  commit_channel_q;
  logic [15:0] commit_block_q;
  logic [3:0]  armed_q [CHANNELS];
  logic [1:0]  round_entry;

  assign round_entry = round_block_q[1:0];

  // Pass information, valid from the end of the prefetch window
  logic        pass_commit_q;
  logic        pass_first_q;
  logic [15:0] pass_block_q;

  // Carry for the write-back
  logic [19:0]           carry_length_q;
  logic [SPACING_BITS-1:0] carry_code_spacing_q;
  logic [SPACING_BITS-1:0] carry_very_spacing_q;
  logic [31:0]           carry_sub_rate_q;

  // Drain information
  logic        drain_enable_q;
  logic        drain_first_q;
  logic        drain_boundary_q;
  logic        drain_commit_q;
  logic [15:0] drain_block_q;

  // Round epoch
  logic       round_epoch_valid_q;
  logic [7:0] round_epoch_offset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start           <= 1'b0;
      pass_enable          <= 1'b0;
      pass_epoch_valid     <= 1'b0;
      pass_epoch_sample    <= '0;
      pass_commit_q        <= 1'b0;
      pass_first_q         <= 1'b0;
      pass_block_q         <= '0;
      carry_length_q       <= '0;
      carry_code_spacing_q <= '0;
      carry_very_spacing_q <= '0;
      carry_sub_rate_q     <= '0;
      drain_enable_q       <= 1'b0;
      drain_first_q        <= 1'b0;
      drain_boundary_q     <= 1'b0;
      drain_commit_q       <= 1'b0;
      drain_block_q        <= '0;
    end else begin
      pass_start <= window_end & pass_next_q;

      // Pass inputs, held until the next prefetch completes
      if (window_end & pass_next_q) begin
        pass_enable          <= shadow.enable;
        pass_epoch_valid     <= round_epoch_valid_q;
        pass_epoch_sample    <= round_epoch_offset_q;
        pass_commit_q        <= fetch_commit_q;
        pass_first_q         <= shadow.first;
        pass_block_q         <= round_block_q;
      end

      if (active_q & do_pass_q & (cycle_q == 7'(CARRY_LOAD))) begin
        carry_length_q       <= shadow.int_length;
        carry_code_spacing_q <= shadow.code_spacing;
        carry_very_spacing_q <= shadow.very_spacing;
        carry_sub_rate_q     <= shadow.sub_rate;
      end

      if (window_end) begin
        drain_enable_q   <= pass_enable;
        drain_first_q    <= pass_first_q;
        drain_boundary_q <= code_state.boundary;
        drain_commit_q   <= pass_commit_q;
        drain_block_q    <= pass_block_q;
      end
    end
  end

  assign pass_record = chm_channel_t'({320'd0, shadow_q});

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  logic       ring_stream_q;
  logic       ring_gate_q;
  logic [1:0] ring_base_q;
  logic [5:0] ring_word_q;
  logic [1:0] stream_delay_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_stream_q     <= 1'b0;
      ring_gate_q       <= 1'b0;
      ring_base_q       <= '0;
      ring_word_q       <= '0;
      ring_read_enable  <= 1'b0;
      ring_read_address <= '0;
      stream_delay_q    <= '0;
      stream_valid      <= 1'b0;
    end else begin
      if (active_q & (cycle_q == 7'(RING_LEAD)) & do_prefetch_q & ~abort_q & ~restart_event) begin
        ring_stream_q <= 1'b1;
        ring_gate_q   <= shadow.enable;
        ring_base_q   <= round_block_q[1:0];
        ring_word_q   <= '0;
      end else if (ring_stream_q) begin
        ring_word_q <= ring_word_q + 6'd1;
        if (ring_word_q == 6'd63) begin
          ring_stream_q <= 1'b0;
        end
      end

      // Word i sits at the macro in pass cycle i - 1
      ring_read_enable  <= ring_stream_q & ring_gate_q;
      ring_read_address <= {ring_base_q, ring_word_q};
      stream_delay_q    <= {stream_delay_q[0], ring_stream_q};
      stream_valid      <= stream_delay_q[1];
    end
  end

  // ==========================================================================
  // Control queue
  // ==========================================================================

  typedef struct packed {
    logic                     write;
    logic [CTL_ADDR_BITS-1:0] addr;
    logic [63:0]              wdata;
    logic                     sums_read;
    logic                     staging_write;
    logic                     staging_short;
    logic                     staging_enable;
    logic                     commit;
    logic                     status_read;
    logic                     status_write;
    logic                     rate_any;
    logic                     rate_second;
    logic [3:0]               rate_channel;
    logic [15:0]              rate_target;
  } request_t;

  // Requests are decoded as they enter the queue, so that the head's
  // execute decision starts from registers.
  function automatic request_t decode_request(input logic                     write,
                                              input logic [CTL_ADDR_BITS-1:0] addr,
                                              input logic [63:0]              wdata);
    request_t request;
    request.write          = write;
    request.addr           = addr;
    request.wdata          = wdata;
    request.sums_read      = ~write & ((addr < 12'(RATE_LOW)) | (addr[11:4] == 8'h18));
    request.staging_write  = write & (addr[11:4] == 8'h18);
    request.staging_short  = (addr[3:0] == 4'd1) & (wdata[19:0] < 20'd130);
    request.staging_enable = write & (addr == ADDR_STAGING);
    request.commit         = write & (addr == ADDR_COMMIT);
    request.status_read    = ~write & (addr == ADDR_STATUS);
    request.status_write   = write & (addr == ADDR_STATUS);
    request.rate_any       = write & (addr >= 12'h210) & (addr <= 12'h22F);
    request.rate_second    = request.rate_any & addr[0];
    request.rate_channel   = 4'((addr - 12'h210) >> 1);
    request.rate_target    = wdata[47:32] + 16'(UPDATE_DELAY);
    return request;
  endfunction

  request_t   queue_q [QUEUE_DEPTH];
  logic [2:0] queue_head_q;
  logic [2:0] queue_tail_q;
  logic [2:0] queue_count_q;
  logic       queue_pop;
  logic [2:0] queue_count_next;
  request_t   head;
  logic       head_valid;

  assign head       = queue_q[queue_head_q];
  assign head_valid = (queue_count_q != 3'd0);

  always_comb begin
    queue_count_next = queue_count_q;
    if (req_valid_q & ~queue_pop) begin
      queue_count_next = queue_count_q + 3'd1;
    end else if (~req_valid_q & queue_pop) begin
      queue_count_next = queue_count_q - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
      ctl_req_ready <= 1'b0;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        queue_q[e] <= '0;
      end
    end else begin
      if (req_valid_q) begin
        queue_q[queue_tail_q] <= decode_request(req_write_q, req_addr_q, req_wdata_q);
        queue_tail_q <= (queue_tail_q == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_tail_q + 3'd1;
      end
      if (queue_pop) begin
        queue_head_q <= (queue_head_q == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_head_q + 3'd1;
      end
      queue_count_q <= queue_count_next;

      // Room for three requests after every fall of ready
      ctl_req_ready <= (queue_count_next <= 3'd1);
    end
  end

  // ==========================================================================
  // Engine use of the sums port
  // ==========================================================================

  logic        drain_rmw;
  logic        engine_sums;
  logic        engine_sums_write;
  logic [8:0]  engine_sums_address;
  logic [63:0] engine_sums_data;
  logic [8:0]  drain_live_base;
  logic [8:0]  drain_epoch_base;
  logic [47:0] sum_q;

  // The holding set sits in the correlator, so the tap that a step needs is
  // registered here one cycle ahead of its use. Its select is decoded from
  // the next cycle count, which is exact because the count only steps by
  // one or wraps from 67 to 0, and no tap is picked in cycles 0, 1 or 67.
  logic [4:0]   pick_a_tap_q;
  logic [4:0]   pick_b_tap_q;
  chm_tap_sum_t hold_a_pick_q;
  chm_tap_sum_t hold_b_pick_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_a_tap_q  <= '0;
      pick_b_tap_q  <= '0;
      hold_a_pick_q <= '0;
      hold_b_pick_q <= '0;
    end else begin
      pick_a_tap_q <= rmw_tap(port_cycle, 2);
      pick_b_tap_q <= rmw_tap(port_cycle, 4);
      if (pick_a_tap_q[4]) begin
        hold_a_pick_q <= hold_a[pick_a_tap_q[3:0]];
      end
      if (pick_b_tap_q[4]) begin
        hold_b_pick_q <= hold_b[pick_b_tap_q[3:0]];
      end
    end
  end

  // Whether the engine takes the sums port in a port cycle
  function automatic logic engine_port_use(input logic [6:0] port,
                                           input logic       rmw,
                                           input logic       dump,
                                           input logic       epoch,
                                           input logic       staging,
                                           input logic       rate,
                                           input logic       copy);
    logic [6:0] epoch_from;
    logic [6:0] prefetch_from;
    logic [6:0] copy_from;
    epoch_from    = port - 7'(EPOCH_FIRST);
    prefetch_from = port - 7'(PREFETCH_FIRST);
    copy_from     = port - 7'(COPY_FIRST);
    return (rmw & (rmw_tap(port, 1) != 5'd0))
         | (rmw & dump & (rmw_tap(port, 5) != 5'd0))
         | (rmw & (rmw_tap(port, 6) != 5'd0))
         | (rmw & epoch & (port >= 7'(EPOCH_FIRST)) & (epoch_from < 7'd4))
         | (staging & (port >= 7'(PREFETCH_FIRST)) & (prefetch_from < 7'd11))
         | (rate & (port >= 7'(RATE_FIRST)) & (port < 7'(RATE_FIRST + 2)))
         | (copy & (port >= 7'(COPY_FIRST)) & (copy_from < 7'd9));
  endfunction

  assign drain_rmw        = do_drain_q & drain_enable_q;
  assign drain_live_base  = 9'({drain_slot_q, 3'd0}) + 9'(drain_slot_q);
  assign drain_epoch_base = EPOCH_BASE + 9'({drain_slot_q, 2'd0});

  always_comb begin
    engine_sums         = 1'b0;
    engine_sums_write   = 1'b0;
    engine_sums_address = '0;
    engine_sums_data    = '0;
    if (window_active) begin
      if (drain_rmw & rmw_read_tap[4]) begin
        engine_sums         = 1'b1;
        engine_sums_address = drain_live_base + 9'(rmw_read_tap[3:0]);
      end
      if (drain_rmw & drain_boundary_q & rmw_dump_tap[4]) begin
        engine_sums         = 1'b1;
        engine_sums_write   = 1'b1;
        engine_sums_address = DUMP_BASE + drain_live_base + 9'(rmw_dump_tap[3:0]);
        engine_sums_data    = {drain_block_q, sum_q};
      end
      if (drain_rmw & rmw_live_tap[4]) begin
        engine_sums         = 1'b1;
        engine_sums_write   = 1'b1;
        engine_sums_address = drain_live_base + 9'(rmw_live_tap[3:0]);
        if (drain_boundary_q) begin
          engine_sums_data = {16'd0, widen(hold_b_pick_q.q), widen(hold_b_pick_q.i)};
        end else begin
          engine_sums_data = {16'd0, sum_q};
        end
      end
      if (drain_rmw & epoch_latched & in_epoch) begin
        engine_sums         = 1'b1;
        engine_sums_write   = 1'b1;
        engine_sums_address = drain_epoch_base + 9'(epoch_step);
        case (epoch_step)
          2'd0:    engine_sums_data = replica_epoch_words[0];
          2'd1:    engine_sums_data = replica_epoch_words[1];
          2'd2:    engine_sums_data = carrier_epoch_words[0];
          default: engine_sums_data = carrier_epoch_words[1];
        endcase
      end
      if (do_prefetch_q & fetch_commit_q & in_prefetch) begin
        engine_sums         = 1'b1;
        engine_sums_address = STAGING_BASE + 9'(prefetch_word(prefetch_step));
      end
      // Entry word 1 first, so that its block lands with the start block
      if (do_prefetch_q & fetch_rate_q & in_rate) begin
        engine_sums         = 1'b1;
        engine_sums_address = rate_address(round_entry, prefetch_slot_q, port_cycle[0]);
      end
      if (do_drain_q & drain_commit_q & in_copy) begin
        engine_sums         = 1'b1;
        engine_sums_address = STAGING_BASE + 9'(copy_word(copy_step));
      end
    end
  end

  // The engine's claim on the sums port is registered a cycle ahead, so a
  // request's execute decision starts from registers. The window flags are
  // fixed a window ahead except the staging source, which is taken here
  // from the value it loads in cycle 34.
  logic engine_busy_q;
  logic fetch_commit_next;
  logic staging_ahead;
  logic engine_busy_next;

  assign fetch_commit_next = commit_pending_q & (commit_channel_q == prefetch_slot_q)
                           & (commit_block_q == round_block_q);
  assign staging_ahead     = do_prefetch_q & ((cycle_q == 7'(PREFETCH_FIRST - 2)) ? fetch_commit_next
                                                                                  : fetch_commit_q);

  always_comb begin
    if (window_end) begin
      engine_busy_next = do_pass_q & pass_enable;
    end else if (active_q & (cycle_q != 7'(WINDOW_LAST - 1))) begin
      engine_busy_next = engine_port_use(cycle_q + 7'd2, drain_rmw, drain_boundary_q, epoch_latched,
                                         staging_ahead, do_prefetch_q & fetch_rate_q,
                                         do_drain_q & drain_commit_q);
    end else begin
      engine_busy_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy_q <= 1'b0;
    end else begin
      engine_busy_q <= engine_busy_next;
    end
  end

  // Sum of the live word and set A, formed as the live word lands
  logic [23:0] live_i;
  logic [23:0] live_q;

  assign live_i  = drain_first_q ? 24'd0 : sums_rdata_q[23:0];
  assign live_q  = drain_first_q ? 24'd0 : sums_rdata_q[47:24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
    end else if (rmw_sum_tap[4]) begin
      sum_q <= {live_q + widen(hold_a_pick_q.q), live_i + widen(hold_a_pick_q.i)};
    end
  end

  // ==========================================================================
  // Control execution
  // ==========================================================================

  logic        head_sums_read;
  logic        head_staging_write;
  logic        head_commit;
  logic        head_status_read;
  logic        head_status_write;
  logic        head_rate_any;
  logic        head_second;
  logic        head_needs_port;
  logic        port_free;
  logic        status_busy;
  logic        rate_half_q;
  logic [3:0]  rate_channel;
  logic [15:0] rate_target;
  logic [15:0] rate_lead;
  logic        rate_late;
  logic        rate_bad;
  logic        rate_match;
  logic        commit_bad;
  logic        staging_bad;
  logic [15:0] commit_lead;

  logic [63:0] rate_hold_q;
  logic [3:0]  rate_hold_channel_q;
  logic        rate_hold_valid_q;

  assign head_sums_read     = head.sums_read;
  assign head_staging_write = head.staging_write;
  assign head_commit        = head.commit;
  assign head_status_read   = head.status_read;
  assign head_status_write  = head.status_write;
  assign head_rate_any      = head.rate_any;
  assign head_second        = head.rate_second;
  assign rate_channel       = head.rate_channel;

  // Staging checks
  assign staging_bad = commit_pending_q | head.staging_short;

  // Commit checks
  assign commit_lead = head.wdata[31:16] - next_block;
  assign commit_bad  = commit_pending_q | commit_lead[15] | (commit_lead == 16'd0);

  // Rate checks
  assign rate_target = head.rate_target;
  assign rate_lead   = rate_target - round_block_q;
  assign rate_late   = rate_lead[15] | ((rate_lead == 16'd0) & ({1'b0, rate_channel} < load_slot_q));
  assign rate_match  = rate_hold_valid_q & (rate_hold_channel_q == rate_channel);
  assign rate_bad    = ~rate_match | rate_late | (~rate_lead[15] & (rate_lead > 16'd3));

  assign head_needs_port = head_sums_read
                         | (head_staging_write & ~staging_bad)
                         | (head_second & ~rate_bad);
  assign port_free       = ~engine_busy_q;

  // Register reads share one snapshot, so they are spaced by the response
  // latency to keep each read's value.
  logic [2:0] rsp_valid_pipe_q;
  logic [2:0] rsp_status_pipe_q;
  logic [2:0] rsp_sums_pipe_q;
  logic [2:0] rsp_accept_pipe_q;
  logic [63:0] status_snapshot_q;

  assign status_busy = |(rsp_valid_pipe_q[1:0] & rsp_status_pipe_q[1:0]);

  logic execute;
  logic port_grant;

  always_comb begin
    execute    = 1'b0;
    port_grant = 1'b0;
    if (head_valid) begin
      if (head_needs_port) begin
        port_grant = port_free;
        execute    = port_free & ~(head_second & ~rate_half_q);
      end else if (head_status_read) begin
        execute = ~status_busy;
      end else begin
        execute = 1'b1;
      end
    end
  end

  assign queue_pop = execute;

  // ==========================================================================
  // Sums port registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_enable     <= 1'b0;
      sums_write      <= 1'b0;
      sums_address    <= '0;
      sums_write_data <= '0;
    end else begin
      sums_enable <= engine_sums | port_grant;
      sums_write  <= engine_sums ? engine_sums_write : ~head_sums_read;
      if (engine_sums) begin
        sums_address    <= engine_sums_address;
        sums_write_data <= engine_sums_data;
      end else if (port_grant) begin
        if (head_sums_read) begin
          sums_address <= head.addr[8:0];
        end else if (head_staging_write) begin
          sums_address    <= head.addr[8:0];
          sums_write_data <= head.wdata;
        end else begin
          sums_address    <= rate_address(rate_target[1:0], rate_channel, rate_half_q);
          sums_write_data <= rate_half_q ? head.wdata : rate_hold_q;
        end
      end
    end
  end

  // ==========================================================================
  // State port registers
  // ==========================================================================

  logic [63:0] writeback_data;
  logic [3:0]  writeback_index;
  logic [3:0]  copy_index;

  assign writeback_index = writeback_word(writeback_step);
  assign copy_index      = copy_word(4'(copy_offset - 7'd3));

  always_comb begin
    case (writeback_index)
      4'd1:    writeback_data = {carry_very_spacing_q, carry_code_spacing_q, code_state.int_count, carry_length_q};
      4'd5:    writeback_data = {5'd0, code_state.lfsr_b, 5'd0, code_state.lfsr_a};
      4'd6:    writeback_data = {carrier_state.cycles, carrier_state.phase};
      4'd7:    writeback_data = {replica_epoch_words[1][63:32], carrier_epoch_words[1][31:0]};
      4'd8:    writeback_data = {6'd0, code_state.code_sec, code_state.code_chip, code_state.code_frac};
      4'd9:    writeback_data = {carry_sub_rate_q, code_state.sub_phase};
      default: writeback_data = {31'd0, code_state.window, code_state.gen_sec, code_state.gen_chip};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_enable     <= 1'b0;
      state_write      <= 1'b0;
      state_address    <= '0;
      state_write_data <= '0;
    end else begin
      state_enable <= 1'b0;
      state_write  <= 1'b0;
      if (window_active) begin
        if (do_drain_q & in_writeback) begin
          state_enable     <= 1'b1;
          state_write      <= 1'b1;
          state_address    <= {drain_slot_q, writeback_index};
          state_write_data <= writeback_data;
        end
        if (do_prefetch_q & ~fetch_commit_q & in_prefetch) begin
          state_enable  <= 1'b1;
          state_address <= {prefetch_slot_q, prefetch_word(prefetch_step)};
        end
        if (do_prefetch_q & fetch_rate_q & (port_cycle == 7'(RATE_FIRST))) begin
          state_enable  <= 1'b1;
          state_address <= {prefetch_slot_q, START_WORD};
        end

        // Staging word read two cycles earlier, written to the same word,
        // with the start block in word 11
        if (do_drain_q & drain_commit_q & (copy_offset >= 7'd3) & (copy_offset < 7'd12)) begin
          state_enable     <= 1'b1;
          state_write      <= 1'b1;
          state_address    <= {drain_slot_q, copy_index};
          state_write_data <= sums_rdata_q;
          if (copy_index == START_WORD) begin
            state_write_data[15:0] <= drain_block_q;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Shadow record
  // ==========================================================================

  logic [6:0]  landing_offset;
  logic [3:0]  landing_word;
  logic        landing;
  logic [63:0] landing_data;

  // Armed update against the start block, as entry word 1 and record
  // word 11 land in cycle 49. A dump block exactly 2^15 blocks on is later.
  logic [15:0] rate_age;
  logic        rate_apply;
  logic        rate_apply_q;

  assign rate_age   = sums_rdata_q[47:32] - state_rdata_q[15:0];
  assign rate_apply = fetch_rate_q & (~start_flag_q[prefetch_slot_q] | ~rate_age[15] | (rate_age[14:0] == 15'd0));

  // Prefetch data lands two cycles after its port cycle
  assign landing_offset = cycle_q - 7'(PREFETCH_FIRST + 2);
  assign landing        = active_q & do_prefetch_q & (cycle_q >= 7'(PREFETCH_FIRST + 2)) & (landing_offset < 7'd11);
  assign landing_word   = prefetch_word(landing_offset[3:0]);
  assign landing_data   = fetch_commit_q ? sums_rdata_q : state_rdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_q <= '0;
    end else begin
      if (landing & (landing_word == 4'd0)) begin
        shadow_q[63:2] <= landing_data[63:2];
        shadow_q[0]    <= fetch_commit_q ? landing_data[0] : enable_q[prefetch_slot_q];
        shadow_q[1]    <= fetch_commit_q & landing_data[0];
      end

      // Each word is written through a constant slice. A variable part-select
      // here becomes a negative-offset select in the Yosys netlist, and a
      // netlist simulation in Verilator reads that select as zero.
      for (int w = 1; w < 11; w++) begin
        if (landing & (landing_word == 4'(w))) begin
          shadow_q[64 * w +: 64] <= landing_data;
        end
      end

      if (active_q & do_prefetch_q & rate_apply & (cycle_q == 7'(RATE_FIRST + 2))) begin
        shadow_q[9 * 64 + 32 +: 32] <= sums_rdata_q[31:0];
      end
      if (active_q & do_prefetch_q & rate_apply_q & (cycle_q == 7'(RATE_FIRST + 3))) begin
        shadow_q[7 * 64 +: 64] <= sums_rdata_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_apply_q <= 1'b0;
    end else if (active_q & do_prefetch_q & (cycle_q == 7'(RATE_FIRST + 2))) begin
      rate_apply_q <= rate_apply;
    end
  end

  // ==========================================================================
  // Commit, rate updates, enables
  // ==========================================================================

  logic error_commit;
  logic error_staging;
  logic error_rate;
  logic error_epoch;
  logic commit_done_event;
  logic [15:0] rate_dropped_q;
  logic        rate_drop_q;

  logic epoch_pending_q;
  logic [9:0] epoch_block_q;
  logic [7:0] epoch_offset_q;

  logic        commit_stale;
  logic        epoch_stale;

  // A start block or epoch block earlier than the block starting now
  logic [15:0] commit_from_last;
  logic [15:0] commit_from_next;
  logic [9:0]  epoch_from_last;
  logic [9:0]  epoch_from_next;

  assign commit_from_last = commit_block_q - last_block_q;
  assign commit_from_next = commit_block_q - next_block;
  assign epoch_from_last  = epoch_block_q - last_block_q[9:0];
  assign epoch_from_next  = epoch_block_q - next_block[9:0];

  assign commit_stale = start_round & commit_pending_q & (start_last ? commit_from_last[15] : commit_from_next[15]);
  assign epoch_stale  = start_round & epoch_pending_q & (start_last ? epoch_from_last[9] : epoch_from_next[9]);

  assign commit_done_event = window_active & do_drain_q & drain_commit_q & (port_cycle == 7'(COPY_FIRST + 12));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_commit_q      <= 1'b0;
      fetch_rate_q        <= 1'b0;
      commit_pending_q    <= 1'b0;
      commit_channel_q    <= '0;
      commit_block_q      <= '0;
      enable_q            <= '0;
      start_flag_q        <= '0;
      rate_half_q         <= 1'b0;
      rate_hold_q         <= '0;
      rate_hold_channel_q <= '0;
      rate_hold_valid_q   <= 1'b0;
      rate_dropped_q      <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        armed_q[c] <= '0;
      end
    end else begin
      // Prefetch source, fixed before the first prefetch port cycle
      if (active_q & do_prefetch_q & (cycle_q == 7'(PREFETCH_FIRST - 2))) begin
        fetch_commit_q <= fetch_commit_next;
      end

      // Armed bit taken in cycle 36
      if (active_q & do_prefetch_q & (cycle_q == 7'(PREFETCH_FIRST))) begin
        fetch_rate_q <= armed_q[prefetch_slot_q][round_entry] & ~fetch_commit_q;
        armed_q[prefetch_slot_q][round_entry] <= 1'b0;
      end

      if (pass_start & pass_commit_q) begin
        enable_q[pass_slot_q] <= pass_enable;
      end

      // A restart after the plan of this pass leaves its start block stale
      if (pass_start & pass_commit_q & ~abort_q) begin
        start_flag_q[pass_slot_q] <= 1'b1;
      end

      // The first update that applies ends the check, because a channel
      // tracking 2^15 blocks past its start block reads its dumps as earlier.
      // A slot that loads a commit fetches no update, so this never meets
      // the set above.
      if (active_q & do_prefetch_q & rate_apply & (cycle_q == 7'(RATE_FIRST + 2))) begin
        start_flag_q[prefetch_slot_q] <= 1'b0;
      end

      // Control requests
      if (execute & head_commit & ~commit_bad) begin
        commit_pending_q <= 1'b1;
        commit_channel_q <= head.wdata[3:0];
        commit_block_q   <= head.wdata[31:16];
      end

      if (execute & head_rate_any & ~head.addr[0]) begin
        rate_hold_q         <= head.wdata;
        rate_hold_channel_q <= rate_channel;
        rate_hold_valid_q   <= 1'b1;
      end

      if (execute) begin
        rate_half_q <= 1'b0;
      end else if (port_grant & head_second) begin
        rate_half_q <= 1'b1;
      end

      if (execute & head_second) begin
        rate_hold_valid_q <= 1'b0;
        if (~rate_bad) begin
          armed_q[rate_channel][rate_target[1:0]] <= 1'b1;
        end
      end

      // A commit load discards every update armed for its channel, also one
      // armed in the same cycle
      if (active_q & do_prefetch_q & fetch_commit_q & (cycle_q == 7'(PREFETCH_FIRST))) begin
        armed_q[prefetch_slot_q] <= '0;
      end

      if (execute & head_status_write & head.wdata[6]) begin
        rate_dropped_q <= {15'd0, rate_drop_q};
      end else if (rate_drop_q) begin
        rate_dropped_q <= rate_dropped_q + 16'd1;
      end

      if (commit_done_event) begin
        commit_pending_q <= 1'b0;
      end

      if (commit_stale) begin
        commit_pending_q <= 1'b0;
      end

      if (start_round & start_skip) begin
        for (int c = 0; c < CHANNELS; c++) begin
          armed_q[c] <= '0;
        end
      end

      if (restart_event) begin
        commit_pending_q  <= 1'b0;
        rate_hold_valid_q <= 1'b0;
        start_flag_q      <= '0;
        for (int c = 0; c < CHANNELS; c++) begin
          armed_q[c] <= '0;
        end
      end
    end
  end

  assign error_commit  = (execute & head_commit & commit_bad) | commit_stale;
  assign error_staging = execute & head_staging_write & staging_bad;
  assign error_rate    = execute & head_second & rate_bad;

  // ==========================================================================
  // Epochs
  // ==========================================================================

  logic       epoch_bad;
  logic       epoch_round_open;
  logic       epoch_for_round;
  logic       epoch_round_busy;
  logic       epoch_join;
  logic       epoch_start_match;

  // The sample that makes an epoch due can complete its block, so an epoch
  // may still join the round over that block until its first pass is set.
  assign epoch_round_open  = active_q & do_prefetch_q & ~do_pass_q & ~do_drain_q
                           & (prefetch_slot_q == 4'd0) & (cycle_q <= 7'(RING_LEAD));
  assign epoch_start_match = epoch_pending_q & (start_last ? (epoch_block_q == last_block_q[9:0])
                                                          : (epoch_block_q == next_block[9:0]));
  assign epoch_for_round   = (start_round & (start_last ? (epoch_sample_q[17:8] == last_block_q[9:0])
                                                        : (epoch_sample_q[17:8] == next_block[9:0])))
                           | (epoch_round_open & (epoch_sample_q[17:8] == round_block_q[9:0]));
  assign epoch_round_busy  = start_round ? epoch_start_match : round_epoch_valid_q;
  assign epoch_join        = epoch_valid_q & epoch_for_round & ~epoch_round_busy;

  always_comb begin
    if (epoch_for_round) begin
      epoch_bad = epoch_round_busy;
    end else begin
      epoch_bad = (epoch_pending_q & ~(start_round & epoch_start_match))
                | (10'(epoch_sample_q[17:8] - next_block[9:0]) >= 10'h200);
    end
  end

  assign error_epoch = (epoch_valid_q & epoch_bad) | epoch_stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_pending_q      <= 1'b0;
      epoch_block_q        <= '0;
      epoch_offset_q       <= '0;
      round_epoch_valid_q  <= 1'b0;
      round_epoch_offset_q <= '0;
    end else begin
      if (start_round) begin
        round_epoch_valid_q  <= epoch_start_match | epoch_join;
        round_epoch_offset_q <= epoch_start_match ? epoch_offset_q : epoch_sample_q[7:0];
        if (epoch_start_match || epoch_stale) begin
          epoch_pending_q <= 1'b0;
        end
      end else if (epoch_join) begin
        round_epoch_valid_q  <= 1'b1;
        round_epoch_offset_q <= epoch_sample_q[7:0];
      end
      if (epoch_valid_q & ~epoch_bad & ~epoch_for_round) begin
        epoch_pending_q <= 1'b1;
        epoch_block_q   <= epoch_sample_q[17:8];
        epoch_offset_q  <= epoch_sample_q[7:0];
      end
      if (restart_event) begin
        epoch_pending_q     <= 1'b0;
        round_epoch_valid_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Status and events
  // ==========================================================================

  logic [7:0]  flags_q;
  logic [7:0]  flags_set;
  logic [7:0]  flags_set_q;
  logic [7:0]  flags_clear;
  logic [63:0] status;
  logic [3:0]  error_source;
  logic [3:0]  error_source_q;

  assign flags_set = {error_epoch, error_rate, error_staging, error_commit,
                      restart_event, overrun_event, commit_done_event, 1'b0};
  assign flags_clear = (execute & head_status_write) ? head.wdata[7:0] : 8'd0;

  always_comb begin
    if (error_commit & ~commit_stale) begin
      error_source = head.wdata[3:0];
    end else if (error_rate) begin
      error_source = rate_channel;
    end else if (commit_stale) begin
      error_source = commit_channel_q;
    end else begin
      error_source = '0;
    end
  end

  // Longest pass. A pass ends in the first cycle of the window after its
  // own, which is the cycle after its done and the start of the next pass.
  logic [6:0] pass_cycles_q;
  logic [6:0] longest_pass_q;
  logic       round_ended_q;
  logic       pass_end;

  assign pass_end = active_q & do_drain_q & (cycle_q == 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycles_q  <= '0;
      longest_pass_q <= '0;
      round_ended_q  <= 1'b0;
    end else begin
      if (pass_start) begin
        pass_cycles_q <= 7'd1;
      end else if (pass_cycles_q != 7'd127) begin
        pass_cycles_q <= pass_cycles_q + 7'd1;
      end
      if (pass_end & (pass_cycles_q > longest_pass_q)) begin
        longest_pass_q <= pass_cycles_q;
      end
      if (pass_end & ~pass_start) begin
        round_ended_q <= 1'b1;
      end
    end
  end

  // Set pulses are registered once to keep the request decode short, and
  // the status word shows them in the cycle they wait.
  assign status = {enable_q, rate_dropped_q + {15'd0, rate_drop_q}, round_block_q,
                   round_ended_q ? longest_pass_q : 7'd0, active_q,
                   flags_q[7:1] | flags_set_q[7:1], commit_pending_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_q        <= '0;
      flags_set_q    <= '0;
      error_source_q <= '0;
      rate_drop_q    <= 1'b0;
    end else begin
      flags_set_q    <= flags_set;
      error_source_q <= error_source;
      rate_drop_q    <= error_rate;
      flags_q        <= (flags_q & ~flags_clear) | flags_set_q;
    end
  end

  // Error events merge while one waits
  logic       error_any;
  logic       error_pending_q;
  logic [3:0] error_channel_q;
  logic       drain_event;

  assign error_any   = |flags_set_q[7:2];
  assign drain_event = active_q & do_drain_q & drain_enable_q & (cycle_q == 7'(EVENT_LOAD))
                     & (drain_boundary_q | epoch_latched);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pending_q <= 1'b0;
      error_channel_q <= '0;
      evt_valid       <= 1'b0;
      evt_channel     <= '0;
      evt_dump        <= 1'b0;
      evt_epoch       <= 1'b0;
      evt_error       <= 1'b0;
    end else begin
      evt_valid <= 1'b0;
      evt_dump  <= 1'b0;
      evt_epoch <= 1'b0;
      evt_error <= 1'b0;
      if (drain_event) begin
        evt_valid   <= 1'b1;
        evt_channel <= drain_slot_q;
        evt_dump    <= drain_boundary_q;
        evt_epoch   <= epoch_latched;
      end else if (error_pending_q) begin
        evt_valid       <= 1'b1;
        evt_channel     <= error_channel_q;
        evt_error       <= 1'b1;
        error_pending_q <= 1'b0;
      end
      if (error_any) begin
        error_pending_q <= 1'b1;
        error_channel_q <= error_source_q;
      end
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_pipe_q  <= '0;
      rsp_status_pipe_q <= '0;
      rsp_sums_pipe_q   <= '0;
      rsp_accept_pipe_q <= '0;
      status_snapshot_q <= '0;
      ctl_rsp_valid     <= 1'b0;
      ctl_rsp_data      <= '0;
    end else begin
      rsp_valid_pipe_q  <= {rsp_valid_pipe_q[1:0], execute & (~head.write | head_commit | head.staging_enable)};
      rsp_accept_pipe_q <= {rsp_accept_pipe_q[1:0], execute & ((head_commit & ~commit_bad)
                                                               | (head.staging_enable & ~staging_bad))};
      rsp_status_pipe_q <= {rsp_status_pipe_q[1:0], head_status_read};
      rsp_sums_pipe_q   <= {rsp_sums_pipe_q[1:0], head_sums_read};
      if (execute & head_status_read) begin
        status_snapshot_q <= status;
      end
      ctl_rsp_valid <= rsp_valid_pipe_q[2];
      if (rsp_valid_pipe_q[2]) begin
        if (rsp_sums_pipe_q[2]) begin
          ctl_rsp_data <= sums_rdata_q;
        end else if (rsp_status_pipe_q[2]) begin
          ctl_rsp_data <= status_snapshot_q;
        end else begin
          ctl_rsp_data <= {63'd0, rsp_accept_pipe_q[2]};
        end
      end
    end
  end

  // ==========================================================================
  // Memory-code fetch
  // ==========================================================================

  logic [3:0]                          code_need_q;
  logic [3:0][CODE_ADDR_BITS-1:0]      code_address_q;
  logic [CODE_LATENCY:0]               code_tag_valid_q;
  logic [CODE_LATENCY:0][1:0]          code_tag_q;
  logic                                code_issue;
  logic [1:0]                          code_pick;
  logic [3:0]                          code_match;

  for (genvar k = 0; k < 4; k++) begin : g_code_match
    assign code_match[k] = code_need_q[k] & (code_address_q[k][1:0] == code_phase_q);
  end

  // Lowest matching word first
  always_comb begin
    code_issue = |code_match;
    if (code_match[0]) begin
      code_pick = 2'd0;
    end else if (code_match[1]) begin
      code_pick = 2'd1;
    end else if (code_match[2]) begin
      code_pick = 2'd2;
    end else begin
      code_pick = 2'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_need_q      <= '0;
      code_address_q   <= '0;
      code_tag_valid_q <= '0;
      code_tag_q       <= '0;
      code_req_valid   <= 1'b0;
      code_req_addr    <= '0;
      pass_code_words  <= '0;
    end else begin
      if (active_q & do_prefetch_q & (cycle_q == 7'(CODE_PLAN))) begin
        code_need_q <= {4{shadow.enable & shadow.memory_code}};
        for (int k = 0; k < 4; k++) begin
          code_address_q[k] <= chm_code_word_addr(shadow, k);
        end
      end else if (code_issue) begin
        code_need_q[code_pick] <= 1'b0;
      end

      code_req_valid <= code_issue;
      if (code_issue) begin
        code_req_addr <= code_address_q[code_pick];
      end

      // Tag stage m is valid in the cycle m after the request cycle
      code_tag_valid_q <= {code_tag_valid_q[CODE_LATENCY-1:0], code_issue};
      code_tag_q       <= {code_tag_q[CODE_LATENCY-1:0], code_pick};
      if (code_tag_valid_q[CODE_LATENCY]) begin
        pass_code_words[code_tag_q[CODE_LATENCY]] <= code_rsp_q;
      end
    end
  end

endmodule
