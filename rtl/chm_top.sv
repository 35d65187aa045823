// ============================================================================
// chm_top.sv    Tracking channel matrix: four bands and common services
// ============================================================================

module chm_top
  import chm_pkg::*;
(
  // samples
  input  logic                      smp_clk,
  input  logic                      smp_rst_n,
  input  logic [23:0]               smp_data,
  input  logic                      smp_valid,

  // APB3 slave
  input  logic                      apb_clk,
  input  logic                      apb_rst_n,
  input  logic [APB_ADDR_BITS-1:0]  apb_paddr,
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  // observables stream
  output logic                      obs_tvalid,
  input  logic                      obs_tready,
  output logic [31:0]               obs_tdata,
  output logic                      obs_tlast,

  // time
  input  logic                      epoch_in,
  output logic                      pps_out,

  // core clock, reset and test
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [SCAN_PORTS-1:0]     scan_in,
  output logic [SCAN_PORTS-1:0]     scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_sync_n;
  logic smp_rst_sync_n;
  logic apb_rst_sync_n;

  chm_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  chm_reset_sync u_smp_reset (
    .clk        (smp_clk),
    .rst_n      (smp_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (smp_rst_sync_n)
  );

  chm_reset_sync u_apb_reset (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_sync_n)
  );

  // ==========================================================================
  // Sample input registers
  // ==========================================================================

  logic [23:0] smp_data_q;
  logic        smp_valid_q;

  always_ff @(posedge smp_clk or negedge smp_rst_sync_n) begin
    if (!smp_rst_sync_n) begin
      smp_data_q  <= '0;
      smp_valid_q <= 1'b0;
    end else begin
      smp_data_q  <= smp_data;
      smp_valid_q <= smp_valid;
    end
  end

  // ==========================================================================
  // Band signals
  // ==========================================================================

  logic [BANDS-1:0]                     band_req_valid;
  logic [BANDS-1:0]                     band_req_ready;
  logic [BANDS-1:0]                     band_req_write;
  logic [BANDS-1:0][CTL_ADDR_BITS-1:0]  band_req_addr;
  logic [BANDS-1:0][63:0]               band_req_wdata;
  logic [BANDS-1:0]                     band_rsp_valid;
  logic [BANDS-1:0][63:0]               band_rsp_data;

  logic [BANDS-1:0]                     evt_valid;
  logic [BANDS-1:0][3:0]                evt_channel;
  logic [BANDS-1:0]                     evt_dump;
  logic [BANDS-1:0]                     evt_epoch;
  logic [BANDS-1:0]                     evt_error;

  logic [BANDS-1:0][1:0]                code_phase;
  logic [BANDS-1:0]                     code_req_valid;
  logic [BANDS-1:0][CODE_ADDR_BITS-1:0] code_req_addr;
  logic [BANDS-1:0][63:0]               code_rsp_data;

  logic [15:0]                          epoch_word;
  logic                                 epoch_valid;
  logic [17:0]                          epoch_sample;

  // ==========================================================================
  // Bands
  // ==========================================================================

  chm_band u_band0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .smp_clk        (smp_clk),
    .smp_rst_n      (smp_rst_sync_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:0]),
    .scan_out       (scan_out[15:0]),
    .smp_data       (smp_data_q[5:0]),
    .smp_valid      (smp_valid_q),
    .ctl_req_valid  (band_req_valid[0]),
    .ctl_req_ready  (band_req_ready[0]),
    .ctl_req_write  (band_req_write[0]),
    .ctl_req_addr   (band_req_addr[0]),
    .ctl_req_wdata  (band_req_wdata[0]),
    .ctl_rsp_valid  (band_rsp_valid[0]),
    .ctl_rsp_data   (band_rsp_data[0]),
    .evt_valid      (evt_valid[0]),
    .evt_channel    (evt_channel[0]),
    .evt_dump       (evt_dump[0]),
    .evt_epoch      (evt_epoch[0]),
    .evt_error      (evt_error[0]),
    .code_phase     (code_phase[0]),
    .code_req_valid (code_req_valid[0]),
    .code_req_addr  (code_req_addr[0]),
    .code_rsp_data  (code_rsp_data[0]),
    .epoch_word     (epoch_word),
    .epoch_valid    (epoch_valid),
    .epoch_sample   (epoch_sample)
  );

  // Only band 0's ring count drives the time base
  chm_band u_band1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .smp_clk        (smp_clk),
    .smp_rst_n      (smp_rst_sync_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:16]),
    .scan_out       (scan_out[31:16]),
    .smp_data       (smp_data_q[11:6]),
    .smp_valid      (smp_valid_q),
    .ctl_req_valid  (band_req_valid[1]),
    .ctl_req_ready  (band_req_ready[1]),
    .ctl_req_write  (band_req_write[1]),
    .ctl_req_addr   (band_req_addr[1]),
    .ctl_req_wdata  (band_req_wdata[1]),
    .ctl_rsp_valid  (band_rsp_valid[1]),
    .ctl_rsp_data   (band_rsp_data[1]),
    .evt_valid      (evt_valid[1]),
    .evt_channel    (evt_channel[1]),
    .evt_dump       (evt_dump[1]),
    .evt_epoch      (evt_epoch[1]),
    .evt_error      (evt_error[1]),
    .code_phase     (code_phase[1]),
    .code_req_valid (code_req_valid[1]),
    .code_req_addr  (code_req_addr[1]),
    .code_rsp_data  (code_rsp_data[1]),
    .epoch_word     (),
    .epoch_valid    (epoch_valid),
    .epoch_sample   (epoch_sample)
  );

  chm_band u_band2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .smp_clk        (smp_clk),
    .smp_rst_n      (smp_rst_sync_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:32]),
    .scan_out       (scan_out[47:32]),
    .smp_data       (smp_data_q[17:12]),
    .smp_valid      (smp_valid_q),
    .ctl_req_valid  (band_req_valid[2]),
    .ctl_req_ready  (band_req_ready[2]),
    .ctl_req_write  (band_req_write[2]),
    .ctl_req_addr   (band_req_addr[2]),
    .ctl_req_wdata  (band_req_wdata[2]),
    .ctl_rsp_valid  (band_rsp_valid[2]),
    .ctl_rsp_data   (band_rsp_data[2]),
    .evt_valid      (evt_valid[2]),
    .evt_channel    (evt_channel[2]),
    .evt_dump       (evt_dump[2]),
    .evt_epoch      (evt_epoch[2]),
    .evt_error      (evt_error[2]),
    .code_phase     (code_phase[2]),
    .code_req_valid (code_req_valid[2]),
    .code_req_addr  (code_req_addr[2]),
    .code_rsp_data  (code_rsp_data[2]),
    .epoch_word     (),
    .epoch_valid    (epoch_valid),
    .epoch_sample   (epoch_sample)
  );

  chm_band u_band3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .smp_clk        (smp_clk),
    .smp_rst_n      (smp_rst_sync_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[63:48]),
    .scan_out       (scan_out[63:48]),
    .smp_data       (smp_data_q[23:18]),
    .smp_valid      (smp_valid_q),
    .ctl_req_valid  (band_req_valid[3]),
    .ctl_req_ready  (band_req_ready[3]),
    .ctl_req_write  (band_req_write[3]),
    .ctl_req_addr   (band_req_addr[3]),
    .ctl_req_wdata  (band_req_wdata[3]),
    .ctl_rsp_valid  (band_rsp_valid[3]),
    .ctl_rsp_data   (band_rsp_data[3]),
    .evt_valid      (evt_valid[3]),
    .evt_channel    (evt_channel[3]),
    .evt_dump       (evt_dump[3]),
    .evt_epoch      (evt_epoch[3]),
    .evt_error      (evt_error[3]),
    .code_phase     (code_phase[3]),
    .code_req_valid (code_req_valid[3]),
    .code_req_addr  (code_req_addr[3]),
    .code_rsp_data  (code_rsp_data[3]),
    .epoch_word     (),
    .epoch_valid    (epoch_valid),
    .epoch_sample   (epoch_sample)
  );

  // The top's own chains are stitched by the scan flow
  assign scan_out[SCAN_PORTS-1:BANDS*BAND_CHAINS] = '0;

  // ==========================================================================
  // Band events
  // ==========================================================================

  logic [BANDS-1:0]      evt_valid_q;
  logic [BANDS-1:0][3:0] evt_channel_q;
  logic [BANDS-1:0]      evt_dump_q;
  logic [BANDS-1:0]      evt_epoch_q;
  logic [BANDS-1:0]      evt_error_q;
  logic [BANDS-1:0]      dump_valid;
  logic [4*BANDS-1:0]    dump_channel;
  logic [BANDS-1:0]      band_error;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      evt_valid_q   <= '0;
      evt_channel_q <= '0;
      evt_dump_q    <= '0;
      evt_epoch_q   <= '0;
      evt_error_q   <= '0;
    end else begin
      evt_valid_q   <= evt_valid;
      evt_channel_q <= evt_channel;
      evt_dump_q    <= evt_dump;
      evt_epoch_q   <= evt_epoch;
      evt_error_q   <= evt_error;
    end
  end

  assign dump_valid   = evt_valid_q & evt_dump_q;
  assign dump_channel = evt_channel_q;

  // ==========================================================================
  // Control port requesters
  // ==========================================================================

  logic                      trk_req_valid;
  logic                      trk_req_ready;
  logic [1:0]                trk_req_band;
  logic                      trk_req_write;
  logic [CTL_ADDR_BITS-1:0]  trk_req_addr;
  logic [63:0]               trk_req_wdata;
  logic                      trk_rsp_valid;
  logic [63:0]               trk_rsp_data;

  logic                      obs_req_valid;
  logic                      obs_req_ready;
  logic [1:0]                obs_req_band;
  logic [CTL_ADDR_BITS-1:0]  obs_req_addr;
  logic                      obs_rsp_valid;
  logic [63:0]               obs_rsp_data;

  logic                      apb_req_valid;
  logic                      apb_req_ready;
  logic [1:0]                apb_req_band;
  logic                      apb_req_write;
  logic [CTL_ADDR_BITS-1:0]  apb_req_addr;
  logic [63:0]               apb_req_wdata;
  logic                      apb_rsp_valid;
  logic [63:0]               apb_rsp_data;

  logic [BANDS-1:0]          trk_band_ready;
  logic [BANDS-1:0]          obs_band_ready;
  logic [BANDS-1:0]          apb_band_ready;
  logic [BANDS-1:0]          trk_band_rsp;
  logic [BANDS-1:0]          obs_band_rsp;
  logic [BANDS-1:0]          apb_band_rsp;
  logic [BANDS-1:0][63:0]    arb_rsp_data;

  // Each requester has at most one band with reads outstanding, so the
  // responses are merged without ordering across bands. The merged response
  // is registered once more beside its requester, because the arbiters sit
  // at the band pins and the requesters far down the spine.
  logic [63:0]               trk_rsp_merge;
  logic [63:0]               obs_rsp_merge;
  logic [63:0]               apb_rsp_merge;

  assign trk_req_ready = trk_band_ready[trk_req_band];
  assign obs_req_ready = obs_band_ready[obs_req_band];
  assign apb_req_ready = apb_band_ready[apb_req_band];

  always_comb begin
    trk_rsp_merge = '0;
    obs_rsp_merge = '0;
    apb_rsp_merge = '0;
    for (int b = 0; b < BANDS; b++) begin
      trk_rsp_merge = trk_rsp_merge | ({64{trk_band_rsp[b]}} & arb_rsp_data[b]);
      obs_rsp_merge = obs_rsp_merge | ({64{obs_band_rsp[b]}} & arb_rsp_data[b]);
      apb_rsp_merge = apb_rsp_merge | ({64{apb_band_rsp[b]}} & arb_rsp_data[b]);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      trk_rsp_valid <= 1'b0;
      obs_rsp_valid <= 1'b0;
      apb_rsp_valid <= 1'b0;
      trk_rsp_data  <= '0;
      obs_rsp_data  <= '0;
      apb_rsp_data  <= '0;
    end else begin
      trk_rsp_valid <= |trk_band_rsp;
      obs_rsp_valid <= |obs_band_rsp;
      apb_rsp_valid <= |apb_band_rsp;
      trk_rsp_data  <= trk_rsp_merge;
      obs_rsp_data  <= obs_rsp_merge;
      apb_rsp_data  <= apb_rsp_merge;
    end
  end

  for (genvar b = 0; b < BANDS; b++) begin : g_arbiter
    chm_ctl_arbiter u_arbiter (
      .clk           (core_clk),
      .rst_n         (core_rst_sync_n),
      .req_valid     ({apb_req_valid & (apb_req_band == 2'(b)),
                       obs_req_valid & (obs_req_band == 2'(b)),
                       trk_req_valid & (trk_req_band == 2'(b))}),
      .req_ready     ({apb_band_ready[b], obs_band_ready[b], trk_band_ready[b]}),
      .req_write     ({apb_req_write, 1'b0, trk_req_write}),
      .req_addr      ({apb_req_addr, obs_req_addr, trk_req_addr}),
      .req_wdata     ({apb_req_wdata, 64'd0, trk_req_wdata}),
      .rsp_valid     ({apb_band_rsp[b], obs_band_rsp[b], trk_band_rsp[b]}),
      .rsp_data      (arb_rsp_data[b]),
      .ctl_req_valid (band_req_valid[b]),
      .ctl_req_ready (band_req_ready[b]),
      .ctl_req_write (band_req_write[b]),
      .ctl_req_addr  (band_req_addr[b]),
      .ctl_req_wdata (band_req_wdata[b]),
      .ctl_rsp_valid (band_rsp_valid[b]),
      .ctl_rsp_data  (band_rsp_data[b])
    );
  end

  // ==========================================================================
  // Tracking engine
  // ==========================================================================

  logic [32*BANDS-1:0]       cfg_gain;
  logic [32*BANDS-1:0]       cfg_mode;
  logic [BANDS*CHANNELS-1:0] cfg_hold;
  logic [BANDS*CHANNELS-1:0] cfg_clear;
  logic [15:0]               cfg_clear_block;
  logic                      smp_gap;
  logic                      loop_req_valid;
  logic                      loop_req_ready;
  logic                      loop_req_write;
  logic [7:0]                loop_req_addr;
  logic [63:0]               loop_req_wdata;
  logic                      loop_rsp_valid;
  logic                      loop_rsp_refused;
  logic [63:0]               loop_rsp_data;
  logic                      trk_overrun;
  logic                      trk_dropped;

  chm_tracking u_tracking (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .dump_valid       (dump_valid),
    .dump_channel     (dump_channel),
    .ctl_req_valid    (trk_req_valid),
    .ctl_req_ready    (trk_req_ready),
    .ctl_req_band     (trk_req_band),
    .ctl_req_write    (trk_req_write),
    .ctl_req_addr     (trk_req_addr),
    .ctl_req_wdata    (trk_req_wdata),
    .ctl_rsp_valid    (trk_rsp_valid),
    .ctl_rsp_data     (trk_rsp_data),
    .cfg_gain         (cfg_gain),
    .cfg_mode         (cfg_mode),
    .cfg_hold         (cfg_hold),
    .cfg_clear        (cfg_clear),
    .cfg_clear_block  (cfg_clear_block),
    .smp_gap          (smp_gap),
    .loop_req_valid   (loop_req_valid),
    .loop_req_ready   (loop_req_ready),
    .loop_req_write   (loop_req_write),
    .loop_req_addr    (loop_req_addr),
    .loop_req_wdata   (loop_req_wdata),
    .loop_rsp_valid   (loop_rsp_valid),
    .loop_rsp_refused (loop_rsp_refused),
    .loop_rsp_data    (loop_rsp_data),
    .stat_overrun     (trk_overrun),
    .stat_dropped     (trk_dropped)
  );

  // ==========================================================================
  // Code store
  // ==========================================================================

  logic                      host_code_valid;
  logic                      host_code_done;
  logic                      host_code_write;
  logic [CODE_ADDR_BITS-1:0] host_code_addr;
  logic [63:0]               host_code_wdata;
  logic [63:0]               host_code_rdata;

  chm_code_store u_code_store (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .band_phase     (code_phase),
    .band_req_valid (code_req_valid),
    .band_req_addr  (code_req_addr),
    .band_rsp_data  (code_rsp_data),
    .host_req_valid (host_code_valid),
    .host_req_done  (host_code_done),
    .host_req_write (host_code_write),
    .host_req_addr  (host_code_addr),
    .host_req_wdata (host_code_wdata),
    .host_rsp_data  (host_code_rdata)
  );

  // ==========================================================================
  // Time base
  // ==========================================================================

  logic        epoch_enable;
  logic        epoch_source;
  logic        pps_enable;
  logic [15:0] pps_width;
  logic [31:0] epoch_period_ahead;
  logic [31:0] pps_period_ahead;
  logic        tb_write;
  logic [1:0]  tb_write_select;
  logic [47:0] tb_write_data;
  logic [17:0] tb_sample;
  logic [47:0] tb_time;
  logic [47:0] tb_epoch_next;
  logic [47:0] tb_pps_next;
  logic [47:0] tb_epoch_time;

  chm_time_base u_time_base (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .smp_rst_n          (smp_rst_sync_n),
    .epoch_word         (epoch_word),
    .epoch_in           (epoch_in),
    .epoch_enable       (epoch_enable),
    .epoch_source       (epoch_source),
    .pps_enable         (pps_enable),
    .pps_width          (pps_width),
    .epoch_period_ahead (epoch_period_ahead),
    .pps_period_ahead   (pps_period_ahead),
    .write              (tb_write),
    .write_select       (tb_write_select),
    .write_data         (tb_write_data),
    .sample             (tb_sample),
    .time_count         (tb_time),
    .epoch_next         (tb_epoch_next),
    .pps_next           (tb_pps_next),
    .epoch_time         (tb_epoch_time),
    .smp_gap            (smp_gap),
    .epoch_valid        (epoch_valid),
    .epoch_sample       (epoch_sample),
    .pps_out            (pps_out)
  );

  // ==========================================================================
  // APB
  // ==========================================================================

  // Status flags from the bands and the tracking engine are registered
  // again beside the APB unit, at the south end of the spine
  logic trk_overrun_q;
  logic trk_dropped_q;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      band_error    <= '0;
      trk_overrun_q <= 1'b0;
      trk_dropped_q <= 1'b0;
    end else begin
      band_error    <= evt_valid_q & evt_error_q;
      trk_overrun_q <= trk_overrun;
      trk_dropped_q <= trk_dropped;
    end
  end

  logic        obs_enable;
  logic [15:0] obs_lost;
  logic        obs_lost_clear;

  chm_apb u_apb (
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_sync_n),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .obs_enable         (obs_enable),
    .epoch_enable       (epoch_enable),
    .epoch_source       (epoch_source),
    .pps_enable         (pps_enable),
    .pps_width          (pps_width),
    .epoch_period_ahead (epoch_period_ahead),
    .pps_period_ahead   (pps_period_ahead),
    .cfg_gain           (cfg_gain),
    .cfg_mode           (cfg_mode),
    .cfg_hold           (cfg_hold),
    .cfg_clear          (cfg_clear),
    .cfg_clear_block    (cfg_clear_block),
    .smp_gap            (smp_gap),
    .band_error         (band_error),
    .trk_overrun        (trk_overrun_q),
    .trk_dropped        (trk_dropped_q),
    .obs_lost           (obs_lost),
    .obs_lost_clear     (obs_lost_clear),
    .tb_sample          (tb_sample),
    .tb_time            (tb_time),
    .tb_epoch_next      (tb_epoch_next),
    .tb_pps_next        (tb_pps_next),
    .tb_epoch_time      (tb_epoch_time),
    .tb_write           (tb_write),
    .tb_write_select    (tb_write_select),
    .tb_write_data      (tb_write_data),
    .code_req_valid     (host_code_valid),
    .code_req_done      (host_code_done),
    .code_req_write     (host_code_write),
    .code_req_addr      (host_code_addr),
    .code_req_wdata     (host_code_wdata),
    .code_rsp_data      (host_code_rdata),
    .loop_req_valid     (loop_req_valid),
    .loop_req_ready     (loop_req_ready),
    .loop_req_write     (loop_req_write),
    .loop_req_addr      (loop_req_addr),
    .loop_req_wdata     (loop_req_wdata),
    .loop_rsp_valid     (loop_rsp_valid),
    .loop_rsp_refused   (loop_rsp_refused),
    .loop_rsp_data      (loop_rsp_data),
    .ctl_req_valid      (apb_req_valid),
    .ctl_req_ready      (apb_req_ready),
    .ctl_req_band       (apb_req_band),
    .ctl_req_write      (apb_req_write),
    .ctl_req_addr       (apb_req_addr),
    .ctl_req_wdata      (apb_req_wdata),
    .ctl_rsp_valid      (apb_rsp_valid),
    .ctl_rsp_data       (apb_rsp_data)
  );

  // ==========================================================================
  // Observables
  // ==========================================================================

  chm_observables u_observables (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .enable        (obs_enable),
    .epoch_time    (tb_epoch_time),
    .lost_count    (obs_lost),
    .lost_clear    (obs_lost_clear),
    .evt_valid     (evt_valid_q),
    .evt_channel   (evt_channel_q),
    .evt_dump      (evt_dump_q),
    .evt_epoch     (evt_epoch_q),
    .ctl_req_valid (obs_req_valid),
    .ctl_req_ready (obs_req_ready),
    .ctl_req_band  (obs_req_band),
    .ctl_req_addr  (obs_req_addr),
    .ctl_rsp_valid (obs_rsp_valid),
    .ctl_rsp_data  (obs_rsp_data),
    .obs_tvalid    (obs_tvalid),
    .obs_tready    (obs_tready),
    .obs_tdata     (obs_tdata),
    .obs_tlast     (obs_tlast)
  );

endmodule
