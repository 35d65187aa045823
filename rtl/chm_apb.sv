// ============================================================================
// chm_apb.sv    APB3 slave and core-domain register file
// ============================================================================

module chm_apb
  import chm_pkg::*;
(
  // APB domain
  input  logic                        apb_clk,
  input  logic                        apb_rst_n,
  input  logic [APB_ADDR_BITS-1:0]    apb_paddr,
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [31:0]                 apb_pwdata,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr,

  // core domain
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // configuration
  output logic                        obs_enable,
  output logic                        epoch_enable,
  output logic                        epoch_source,
  output logic                        pps_enable,
  output logic [15:0]                 pps_width,
  output logic [31:0]                 epoch_period_ahead,
  output logic [31:0]                 pps_period_ahead,
  output logic [32*BANDS-1:0]         cfg_gain,
  output logic [32*BANDS-1:0]         cfg_mode,
  output logic [BANDS*CHANNELS-1:0]   cfg_hold,
  output logic [BANDS*CHANNELS-1:0]   cfg_clear,
  output logic [15:0]                 cfg_clear_block,

  // status
  input  logic                        smp_gap,
  input  logic [BANDS-1:0]            band_error,
  input  logic                        trk_overrun,
  input  logic                        trk_dropped,
  input  logic [15:0]                 obs_lost,
  output logic                        obs_lost_clear,

  // time base
  input  logic [17:0]                 tb_sample,
  input  logic [47:0]                 tb_time,
  input  logic [47:0]                 tb_epoch_next,
  input  logic [47:0]                 tb_pps_next,
  input  logic [47:0]                 tb_epoch_time,
  output logic                        tb_write,
  output logic [1:0]                  tb_write_select,
  output logic [47:0]                 tb_write_data,

  // code store
  output logic                        code_req_valid,
  input  logic                        code_req_done,
  output logic                        code_req_write,
  output logic [CODE_ADDR_BITS-1:0]   code_req_addr,
  output logic [63:0]                 code_req_wdata,
  input  logic [63:0]                 code_rsp_data,

  // loop state
  output logic                        loop_req_valid,
  input  logic                        loop_req_ready,
  output logic                        loop_req_write,
  output logic [7:0]                  loop_req_addr,
  output logic [63:0]                 loop_req_wdata,
  input  logic                        loop_rsp_valid,
  input  logic                        loop_rsp_refused,
  input  logic [63:0]                 loop_rsp_data,

  // band control port
  output logic                        ctl_req_valid,
  input  logic                        ctl_req_ready,
  output logic [1:0]                  ctl_req_band,
  output logic                        ctl_req_write,
  output logic [CTL_ADDR_BITS-1:0]    ctl_req_addr,
  output logic [63:0]                 ctl_req_wdata,
  input  logic                        ctl_rsp_valid,
  input  logic [63:0]                 ctl_rsp_data
);

  localparam logic [31:0] ID_VALUE     = 32'h4348_4D01;
  localparam logic [31:0] PERIOD_MIN   = 32'd4096;
  localparam logic [9:0]  BAND_STAGE0  = 10'h180;
  localparam logic [9:0]  BAND_COMMIT  = 10'h200;
  localparam int          READ_SOURCES = 23;

  // ==========================================================================
  // Link flags
  // ==========================================================================

  // Each side clears its own toggles while the far side is down, and takes
  // no request or acknowledge until the other side has done the same.
  localparam logic [3:0] LINK_SETTLE = 4'd15;
  localparam logic [4:0] CORE_SETTLE = 5'd31;

  logic       core_up_sync;
  logic       core_up_delay;
  logic       core_up_apb;
  logic [3:0] link_count;
  logic       link_up;
  logic       apb_up_sync;
  logic [1:0] apb_up_delay;
  logic [4:0] core_settle;
  logic       apb_up_core;

  // Core-up flag on apb_clk, reset to ones so that an APB reset alone
  // refuses nothing. With its one delay it rises at the fourth or fifth
  // apb_clk edge after the core side leaves reset.
  chm_live_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_up_apb (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .far_rst_n (core_rst_n),
    .q         (core_up_sync)
  );

  // Requests wait LINK_SETTLE cycles of the flag, and as many after an APB
  // reset, so that the core side has left its settle window first.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      core_up_delay <= 1'b1;
      link_count    <= '0;
    end else begin
      core_up_delay <= core_up_sync;
      if (!core_up_apb) begin
        link_count <= '0;
      end else if (link_count != LINK_SETTLE) begin
        link_count <= link_count + 4'd1;
      end
    end
  end

  assign core_up_apb = core_up_sync & core_up_delay;
  assign link_up     = core_up_apb & (link_count == LINK_SETTLE);

  // APB-up flag on core_clk
  chm_live_sync u_apb_up_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .far_rst_n (apb_rst_n),
    .q         (apb_up_sync)
  );

  // After an APB reset the flag rises two edges after the synchronizer, so
  // that the cleared request toggle has settled in req_seen. After a core
  // reset it stays low for CORE_SETTLE edges, long enough for the APB side
  // to see the reset and clear its request toggle.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      apb_up_delay <= '0;
      core_settle  <= '0;
    end else begin
      apb_up_delay <= apb_up_sync ? {apb_up_delay[0], 1'b1} : 2'b00;
      if (core_settle != CORE_SETTLE) begin
        core_settle <= core_settle + 5'd1;
      end
    end
  end

  assign apb_up_core = apb_up_sync & apb_up_delay[1] & (core_settle == CORE_SETTLE);

  // ==========================================================================
  // APB side
  // ==========================================================================

  logic                     busy;
  logic                     req_toggle;
  logic                     ack_sync;
  logic [APB_ADDR_BITS-1:2] hold_addr;
  logic                     hold_write;
  logic [31:0]              hold_wdata;
  logic                     access;
  logic                     take;

  logic                     access_global;
  logic                     access_tracking;
  logic                     access_loop;
  logic                     access_code;
  logic                     access_band;
  logic [5:0]               access_index;
  logic                     access_error;
  logic                     access_wide;
  logic [1:0]               access_select;
  logic                     access_readonly;
  logic [READ_SOURCES-1:0]  access_read;

  logic                     hold_global;
  logic                     hold_tracking;
  logic                     hold_loop;
  logic                     hold_code;
  logic                     hold_band;
  logic                     hold_error;
  logic                     hold_wide;
  logic [1:0]               hold_select;
  logic                     hold_readonly;
  logic [READ_SOURCES-1:0]  hold_read;

  logic [31:0]              core_rdata;
  logic                     core_error;
  logic                     ack_toggle;

  // An access phase waits while the core is up but the link is not
  assign access = apb_psel & apb_penable & ~apb_pready & ~busy;
  assign take   = access & link_up;

  chm_toggle_sync u_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      req_toggle <= 1'b0;
    end else if (!core_up_apb) begin
      req_toggle <= 1'b0;
    end else if (take) begin
      req_toggle <= ~req_toggle;
    end
  end

  // Address decode and refusal
  // The access is decoded here on apb_clk, so that the core side starts
  // from registered flags and its decode state has no address logic.
  assign access_index    = apb_paddr[7:2];
  assign access_global   = (apb_paddr[15:8] == 8'h00);
  assign access_tracking = (apb_paddr[15:8] == 8'h01);
  assign access_loop     = (apb_paddr[15:11] == 5'b00100);
  assign access_code     = (apb_paddr[15:14] == 2'b01);
  assign access_band     = apb_paddr[15];

  always_comb begin
    access_error    = 1'b0;
    access_wide     = 1'b0;
    access_select   = 2'd0;
    access_readonly = 1'b0;
    if (access_global) begin
      case (access_index)
        6'h00: access_error = apb_pwrite;
        6'h01, 6'h02, 6'h03, 6'h04, 6'h05: ;
        6'h06, 6'h07: access_error = apb_pwrite & (apb_pwdata < PERIOD_MIN);
        6'h08: access_error = apb_pwrite;
        6'h0A, 6'h0B: access_wide = 1'b1;
        6'h0C, 6'h0D: begin
          access_wide   = 1'b1;
          access_select = 2'd1;
        end
        6'h0E, 6'h0F: begin
          access_wide   = 1'b1;
          access_select = 2'd2;
        end
        6'h10, 6'h11: begin
          access_wide     = 1'b1;
          access_readonly = 1'b1;
          access_error    = apb_pwrite;
        end
        default: access_error = 1'b1;
      endcase
    end else if (access_tracking) begin
      access_error = (access_index > 6'h09);
    end else if (!access_loop && !access_code && !access_band) begin
      access_error = 1'b1;
    end
  end

  // Read source, one-hot: global registers 0x00 to 0x08, the four time
  // registers, tracking registers 0x00 to 0x09
  always_comb begin
    access_read = '0;
    if (access_global && access_index <= 6'h08) begin
      access_read[{1'b0, access_index[3:0]}] = 1'b1;
    end else if (access_global && access_index >= 6'h0A && access_index <= 6'h11) begin
      access_read[9 + (access_index[4:0] - 5'h0A) / 2] = 1'b1;
    end else if (access_tracking && access_index <= 6'h09) begin
      access_read[13 + access_index[3:0]] = 1'b1;
    end
  end

  // Data only, qualified by the request toggle, so they take no reset
  always_ff @(posedge apb_clk) begin
    if (take) begin
      hold_addr     <= apb_paddr[APB_ADDR_BITS-1:2];
      hold_write    <= apb_pwrite;
      hold_wdata    <= apb_pwdata;
      hold_global   <= access_global;
      hold_tracking <= access_tracking;
      hold_loop     <= access_loop;
      hold_code     <= access_code;
      hold_band     <= access_band;
      hold_error    <= access_error;
      hold_wide     <= access_wide;
      hold_select   <= access_select;
      hold_readonly <= access_readonly;
      hold_read     <= access_read;
    end
  end

  // core_rdata and core_error are stable from before ack_toggle changes
  // until the next request, so they are sampled without a synchronizer.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      busy        <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      if (access && !core_up_apb) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (take) begin
        busy <= 1'b1;
      end else if (busy && !core_up_apb) begin
        busy        <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (busy && ack_sync == req_toggle) begin
        busy        <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= core_error;
        apb_prdata  <= core_rdata;
      end
    end
  end

  // ==========================================================================
  // Core side: request detection
  // ==========================================================================

  typedef enum logic [2:0] {
    S_IDLE,
    S_DECODE,
    S_CODE,
    S_LOOP,
    S_LOOP_RSP,
    S_BAND,
    S_BAND_RSP,
    S_DONE
  } state_t;

  state_t                   state;
  logic                     req_sync;
  logic                     req_seen;
  logic                     start;

  logic [APB_ADDR_BITS-1:2] addr;
  logic                     write;
  logic [31:0]              wdata;

  logic                     in_global;
  logic                     in_tracking;
  logic                     in_loop;
  logic                     in_code;
  logic                     in_band;
  logic                     local_error;
  logic                     wide_access;
  logic [1:0]               time_select;
  logic                     time_readonly;
  logic [READ_SOURCES-1:0]  read_select;

  chm_toggle_sync u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  // While the APB side is down req_seen follows the toggle, so that its
  // cleared value never starts a request.
  assign start = (state == S_IDLE) & apb_up_core & (req_sync != req_seen);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_seen <= 1'b0;
    end else if (!apb_up_core || start) begin
      req_seen <= req_sync;
    end
  end

  // The APB hold registers have been stable for three core cycles when the
  // toggle is seen, so they are captured here without a synchronizer.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      addr          <= '0;
      write         <= 1'b0;
      wdata         <= '0;
      in_global     <= 1'b0;
      in_tracking   <= 1'b0;
      in_loop       <= 1'b0;
      in_code       <= 1'b0;
      in_band       <= 1'b0;
      local_error   <= 1'b0;
      wide_access   <= 1'b0;
      time_select   <= 2'd0;
      time_readonly <= 1'b0;
      read_select   <= '0;
    end else if (start) begin
      addr          <= hold_addr;
      write         <= hold_write;
      wdata         <= hold_wdata;
      in_global     <= hold_global;
      in_tracking   <= hold_tracking;
      in_loop       <= hold_loop;
      in_code       <= hold_code;
      in_band       <= hold_band;
      local_error   <= hold_error;
      wide_access   <= hold_wide;
      time_select   <= hold_select;
      time_readonly <= hold_readonly;
      read_select   <= hold_read;
    end
  end

  // ==========================================================================
  // Core side: decode
  // ==========================================================================

  logic       high_half;
  logic [5:0] reg_index;
  logic [1:0] band_index;
  logic [9:0] band_word;

  assign high_half   = addr[2];
  assign reg_index   = addr[7:2];
  assign band_index  = addr[14:13];
  assign band_word   = addr[12:3];

  // ==========================================================================
  // Core side: registers
  // ==========================================================================

  logic [9:0]                status;
  logic [31:0]               write_hold;
  logic [31:0]               read_hold;
  logic [BANDS-1:0]          staged_enable;

  logic [31:0]               epoch_period;
  logic [31:0]               pps_period;
  logic [47:0]               time_value;
  logic [31:0]               local_rdata;
  logic                      local_write;
  logic [9:0]                status_set;
  logic [9:0]                status_clear;

  // Register read
  // An AND-OR of the one-hot source select, decoded on the APB side, keeps
  // the register and time values a few gates from core_rdata.
  assign local_rdata = ({32{read_select[0]}}  & ID_VALUE)
                     | ({32{read_select[1]}}  & {22'd0, status})
                     | ({32{read_select[2]}}  & {31'd0, obs_enable})
                     | ({32{read_select[3]}}  & {16'd0, obs_lost})
                     | ({32{read_select[4]}}  & {29'd0, pps_enable, epoch_source, epoch_enable})
                     | ({32{read_select[5]}}  & {16'd0, pps_width})
                     | ({32{read_select[6]}}  & epoch_period)
                     | ({32{read_select[7]}}  & pps_period)
                     | ({32{read_select[8]}}  & {14'd0, tb_sample})
                     | ({32{read_select[13]}} & cfg_gain[31:0])
                     | ({32{read_select[14]}} & cfg_mode[31:0])
                     | ({32{read_select[15]}} & cfg_gain[63:32])
                     | ({32{read_select[16]}} & cfg_mode[63:32])
                     | ({32{read_select[17]}} & cfg_gain[95:64])
                     | ({32{read_select[18]}} & cfg_mode[95:64])
                     | ({32{read_select[19]}} & cfg_gain[127:96])
                     | ({32{read_select[20]}} & cfg_mode[127:96])
                     | ({32{read_select[21]}} & cfg_hold[31:0])
                     | ({32{read_select[22]}} & cfg_hold[63:32]);

  assign time_value  = ({48{read_select[9]}}  & tb_time)
                     | ({48{read_select[10]}} & tb_epoch_next)
                     | ({48{read_select[11]}} & tb_pps_next)
                     | ({48{read_select[12]}} & tb_epoch_time);

  assign local_write = (state == S_DECODE) & write & ~local_error & (in_global | in_tracking);

  // Sticky status, set wins over clear
  assign status_set   = {trk_dropped, trk_overrun, band_error, 3'd0, smp_gap};
  assign status_clear = (local_write && in_global && reg_index == 6'h01) ? wdata[9:0] : 10'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Configuration registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      obs_enable   <= 1'b0;
      epoch_enable <= 1'b0;
      epoch_source <= 1'b0;
      pps_enable   <= 1'b0;
      pps_width    <= 16'd11760;
      epoch_period <= 32'd20460;
      pps_period   <= 32'd20460000;
      cfg_gain     <= '0;
      cfg_mode     <= '0;
      cfg_hold     <= '0;
    end else if (local_write && in_global) begin
      case (reg_index)
        6'h02: obs_enable <= wdata[0];
        6'h04: begin
          epoch_enable <= wdata[0];
          epoch_source <= wdata[1];
          pps_enable   <= wdata[2];
        end
        6'h05: pps_width    <= wdata[15:0];
        6'h06: epoch_period <= wdata;
        6'h07: pps_period   <= wdata;
        default: ;
      endcase
    end else if (local_write) begin
      case (reg_index)
        6'h00: cfg_gain[31:0]   <= wdata;
        6'h01: cfg_mode[31:0]   <= wdata;
        6'h02: cfg_gain[63:32]  <= wdata;
        6'h03: cfg_mode[63:32]  <= wdata;
        6'h04: cfg_gain[95:64]  <= wdata;
        6'h05: cfg_mode[95:64]  <= wdata;
        6'h06: cfg_gain[127:96] <= wdata;
        6'h07: cfg_mode[127:96] <= wdata;
        6'h08: cfg_hold[31:0]   <= wdata;
        6'h09: cfg_hold[63:32]  <= wdata;
        default: ;
      endcase
    end
  end

  // Periods as they stand in the next cycle
  // The time base registers its next-event sums one cycle before a fire
  // can use them, so it takes a period write in the cycle that it lands.
  // The select is an AND of flops: in_decode copies state == S_DECODE, and
  // the one-hot read select already names the register.
  logic in_decode;
  logic epoch_period_load;
  logic pps_period_load;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_decode <= 1'b0;
    end else begin
      in_decode <= start;
    end
  end

  assign epoch_period_load  = in_decode & write & ~local_error & read_select[6];
  assign pps_period_load    = in_decode & write & ~local_error & read_select[7];
  assign epoch_period_ahead = epoch_period_load ? wdata : epoch_period;
  assign pps_period_ahead   = pps_period_load ? wdata : pps_period;

  // Strobes to the time base and the observables unit
  // Both are registered here, because their units sit far along the spine.
  // The write lands in the done state, before the acknowledge toggles.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      obs_lost_clear  <= 1'b0;
      tb_write        <= 1'b0;
      tb_write_select <= 2'd0;
    end else begin
      obs_lost_clear  <= local_write & in_global & (reg_index == 6'h03);
      tb_write        <= local_write & wide_access & high_half & ~time_readonly;
      tb_write_select <= time_select;
    end
  end

  // Time registers take the held low half
  assign tb_write_data = {wdata[15:0], write_hold};

  // ==========================================================================
  // Core side: access sequence
  // ==========================================================================

  logic wide;

  assign wide = wide_access | in_loop | in_code | in_band;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state      <= S_IDLE;
      write_hold <= '0;
      read_hold  <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_DECODE;
          end
        end

        S_DECODE: begin
          if (!local_error && wide && write && !high_half) begin
            write_hold <= wdata;
          end
          if (!local_error && wide_access && !write && !high_half) begin
            read_hold <= {16'd0, time_value[47:32]};
          end

          // Registers and the halves that the holding registers serve end here
          if (local_error || in_global || in_tracking || (write != high_half)) begin
            state <= S_DONE;
          end else if (in_code) begin
            state <= S_CODE;
          end else if (in_loop) begin
            state <= S_LOOP;
          end else begin
            state <= S_BAND;
          end
        end

        S_CODE: begin
          if (code_req_done) begin
            read_hold <= code_rsp_data[63:32];
            state     <= S_DONE;
          end
        end

        S_LOOP: begin
          if (loop_req_ready) begin
            state <= S_LOOP_RSP;
          end
        end

        S_LOOP_RSP: begin
          if (loop_rsp_valid) begin
            state <= S_DONE;
            if (!write) begin
              read_hold <= loop_rsp_data[63:32];
            end
          end
        end

        S_BAND: begin
          if (ctl_req_ready && write && band_word != BAND_STAGE0 && band_word != BAND_COMMIT) begin
            state <= S_DONE;
          end else if (ctl_req_ready) begin
            state <= S_BAND_RSP;
          end
        end

        S_BAND_RSP: begin
          if (ctl_rsp_valid) begin
            if (!write) begin
              read_hold <= ctl_rsp_data[63:32];
            end
            state <= S_DONE;
          end
        end

        S_DONE: begin
          state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // Read data of the decode state
  logic [31:0] decode_rdata;

  always_comb begin
    decode_rdata = '0;
    if (!local_error && !write) begin
      if (wide && high_half) begin
        decode_rdata = read_hold;
      end else if (wide_access) begin
        decode_rdata = time_value[31:0];
      end else if (in_global || in_tracking) begin
        decode_rdata = local_rdata;
      end
    end
  end

  // Data only, read by the APB side after the acknowledge toggles, so they
  // take no reset
  always_ff @(posedge core_clk) begin
    case (state)
      S_DECODE: begin
        core_rdata <= decode_rdata;
        core_error <= local_error;
      end

      S_CODE: begin
        if (code_req_done) begin
          core_rdata <= code_rsp_data[31:0];
        end
      end

      S_LOOP_RSP: begin
        if (loop_rsp_valid) begin
          core_error <= loop_rsp_refused;
          if (!write) begin
            core_rdata <= loop_rsp_data[31:0];
          end
        end
      end

      S_BAND_RSP: begin
        if (ctl_rsp_valid && !write) begin
          core_rdata <= ctl_rsp_data[31:0];
        end
      end

      default: ;
    endcase
  end

  // An access that runs on after an APB reset ends without an acknowledge,
  // because req_seen has followed the cleared request toggle meanwhile.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (!apb_up_core) begin
      ack_toggle <= 1'b0;
    end else if (state == S_DONE) begin
      ack_toggle <= req_seen;
    end
  end

  // ==========================================================================
  // Core side: requests to the wide targets
  // ==========================================================================

  assign code_req_valid = (state == S_CODE);
  assign code_req_write = write;
  assign code_req_addr  = addr[13:3];
  assign code_req_wdata = {wdata, write_hold};

  assign loop_req_valid = (state == S_LOOP);
  assign loop_req_write = write;
  assign loop_req_addr  = addr[10:3];
  assign loop_req_wdata = {wdata, write_hold};

  assign ctl_req_valid  = (state == S_BAND);
  assign ctl_req_band   = band_index;
  assign ctl_req_write  = write;
  assign ctl_req_addr   = {2'b00, band_word};
  assign ctl_req_wdata  = {wdata, write_hold};

  // ==========================================================================
  // Loop-state clear for every commit that enables
  // ==========================================================================

  // The band refuses staging writes while a commit is pending, so the
  // enable copy is taken only from a write of word 0 that the band answers
  // as accepted.
  logic       band_accept;
  logic [5:0] commit_channel;

  assign band_accept    = (state == S_BAND_RSP) & ctl_rsp_valid & write & ctl_rsp_data[0];
  assign commit_channel = {band_index, write_hold[3:0]};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      staged_enable   <= '0;
      cfg_clear       <= '0;
      cfg_clear_block <= '0;
    end else begin
      cfg_clear <= '0;
      if (band_accept && band_word == BAND_STAGE0) begin
        staged_enable[band_index] <= write_hold[0];
      end
      if (band_accept && band_word == BAND_COMMIT) begin
        cfg_clear[commit_channel] <= staged_enable[band_index];
        cfg_clear_block           <= write_hold[31:16];
      end
    end
  end

endmodule
