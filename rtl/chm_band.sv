// ============================================================================
// chm_band.sv    Band partition: one engine for sixteen channels
// ============================================================================

module chm_band
  import chm_pkg::*;
(
  // clocks, resets and scan
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      smp_clk,
  input  logic                      smp_rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [BAND_CHAINS-1:0]    scan_in,
  output logic [BAND_CHAINS-1:0]    scan_out,

  // samples
  input  logic [SAMPLE_BITS-1:0]    smp_data,
  input  logic                      smp_valid,

  // control requests and responses
  input  logic                      ctl_req_valid,
  output logic                      ctl_req_ready,
  input  logic                      ctl_req_write,
  input  logic [CTL_ADDR_BITS-1:0]  ctl_req_addr,
  input  logic [63:0]               ctl_req_wdata,
  output logic                      ctl_rsp_valid,
  output logic [63:0]               ctl_rsp_data,

  // events
  output logic                      evt_valid,
  output logic [3:0]                evt_channel,
  output logic                      evt_dump,
  output logic                      evt_epoch,
  output logic                      evt_error,

  // memory-code fetch
  input  logic [1:0]                code_phase,
  output logic                      code_req_valid,
  output logic [CODE_ADDR_BITS-1:0] code_req_addr,
  input  logic [63:0]               code_rsp_data,

  // time
  output logic [15:0]               epoch_word,
  input  logic                      epoch_valid,
  input  logic [17:0]               epoch_sample
);

  import chm_band_pkg::*;

  // ==========================================================================
  // Sample ring
  // ==========================================================================

  logic        ring_read_enable;
  logic [7:0]  ring_read_address;
  logic [31:0] ring_read_data;
  logic [21:0] ring_word_count;
  logic        ring_count_valid;
  logic        ring_restart;
  logic        relay_valid;
  logic [15:0] relay_count;

  chm_ring u_ring (
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .read_enable   (ring_read_enable),
    .read_address  (ring_read_address),
    .read_data     (ring_read_data),
    .word_count    (ring_word_count),
    .count_valid   (ring_count_valid),
    .restart       (ring_restart),
    .epoch_word    (epoch_word),
    .relay_valid   (relay_valid),
    .relay_count   (relay_count)
  );

  // Ring bytes to stream lanes
  chm_samples_t stream_samples;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign stream_samples[k] = ring_read_data[8*k +: SAMPLE_BITS];
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================

  logic                                pass_start;
  chm_channel_t                        pass_record;
  logic [PASS_WORDS-1:0][63:0]         pass_code_words;
  logic                                pass_epoch_valid;
  logic [7:0]                          pass_epoch_sample;
  logic                                pass_enable;
  logic                                stream_valid;
  logic                                wiped_valid;
  chm_wiped_t [LANES-1:0]              wiped;
  chm_replica_t [LANES-1:0][TAPS-1:0]  replica;
  logic                                done;
  chm_code_state_t                     code_state;
  chm_carrier_state_t                  carrier_state;
  logic                                epoch_latched;
  chm_epoch_half_t                     replica_epoch_words;
  chm_epoch_half_t                     carrier_epoch_words;
  logic                                hold_valid;
  chm_tap_sum_t [TAPS-1:0]             hold_a;
  chm_tap_sum_t [TAPS-1:0]             hold_b;

  chm_carrier u_carrier (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .pass_start        (pass_start),
    .pass_record       (pass_record),
    .pass_epoch_valid  (pass_epoch_valid),
    .pass_epoch_sample (pass_epoch_sample),
    .stream_valid      (stream_valid),
    .stream_samples    (stream_samples),
    .wiped_valid       (wiped_valid),
    .wiped             (wiped),
    .carrier_state     (carrier_state),
    .epoch_words       (carrier_epoch_words)
  );

  chm_replica u_replica (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .pass_start        (pass_start),
    .pass_record       (pass_record),
    .pass_code_words   (pass_code_words),
    .pass_epoch_valid  (pass_epoch_valid),
    .pass_epoch_sample (pass_epoch_sample),
    .stream_valid      (stream_valid),
    .replica           (replica),
    .done              (done),
    .code_state        (code_state),
    .epoch_latched     (epoch_latched),
    .epoch_words       (replica_epoch_words)
  );

  chm_correlator u_correlator (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .pass_start           (pass_start),
    .pass_enable          (pass_enable),
    .wiped_valid          (wiped_valid),
    .wiped                (wiped),
    .replica              (replica),
    .hold_valid           (hold_valid),
    .hold_a               (hold_a),
    .hold_b               (hold_b)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic        state_enable;
  logic        state_write;
  logic [7:0]  state_address;
  logic [63:0] state_write_data;
  logic [63:0] state_read_data;
  logic        sums_enable;
  logic        sums_write;
  logic [8:0]  sums_address;
  logic [63:0] sums_write_data;
  logic [63:0] sums_read_data;

  chm_sram_256x64 u_state (
    .clk        (core_clk),
    .enable     (state_enable),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_write_data),
    .read_data  (state_read_data)
  );

  chm_sram_512x64 u_sums (
    .clk        (core_clk),
    .enable     (sums_enable),
    .write      (sums_write),
    .address    (sums_address),
    .write_data (sums_write_data),
    .read_data  (sums_read_data)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  chm_sequencer u_sequencer (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .ring_read_enable     (ring_read_enable),
    .ring_read_address    (ring_read_address),
    .ring_complete_blocks (ring_word_count[21:6]),
    .ring_count_valid     (ring_count_valid),
    .ring_restart         (ring_restart),
    .relay_valid          (relay_valid),
    .relay_count          (relay_count),
    .pass_start           (pass_start),
    .pass_record          (pass_record),
    .pass_code_words      (pass_code_words),
    .pass_epoch_valid     (pass_epoch_valid),
    .pass_epoch_sample    (pass_epoch_sample),
    .pass_enable          (pass_enable),
    .stream_valid         (stream_valid),
    .code_state           (code_state),
    .carrier_state        (carrier_state),
    .epoch_latched        (epoch_latched),
    .replica_epoch_words  (replica_epoch_words),
    .carrier_epoch_words  (carrier_epoch_words),
    .hold_a               (hold_a),
    .hold_b               (hold_b),
    .state_enable         (state_enable),
    .state_write          (state_write),
    .state_address        (state_address),
    .state_write_data     (state_write_data),
    .state_read_data      (state_read_data),
    .sums_enable          (sums_enable),
    .sums_write           (sums_write),
    .sums_address         (sums_address),
    .sums_write_data      (sums_write_data),
    .sums_read_data       (sums_read_data),
    .ctl_req_valid        (ctl_req_valid),
    .ctl_req_ready        (ctl_req_ready),
    .ctl_req_write        (ctl_req_write),
    .ctl_req_addr         (ctl_req_addr),
    .ctl_req_wdata        (ctl_req_wdata),
    .ctl_rsp_valid        (ctl_rsp_valid),
    .ctl_rsp_data         (ctl_rsp_data),
    .evt_valid            (evt_valid),
    .evt_channel          (evt_channel),
    .evt_dump             (evt_dump),
    .evt_epoch            (evt_epoch),
    .evt_error            (evt_error),
    .code_phase           (code_phase),
    .code_req_valid       (code_req_valid),
    .code_req_addr        (code_req_addr),
    .code_rsp_data        (code_rsp_data),
    .epoch_valid          (epoch_valid),
    .epoch_sample         (epoch_sample)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule
