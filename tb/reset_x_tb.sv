// ============================================================================
// reset_x_tb.sv    Four-state reset of the netlist, outputs watched
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF = 4.25;
  localparam real SMP_HALF  = 24.438;
  localparam real APB_HALF  = 10.0;

  logic core_clk   = 1'b0;
  logic smp_clk    = 1'b0;
  logic apb_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic smp_rst_n  = 1'b0;
  logic apb_rst_n  = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(SMP_HALF)  smp_clk  = ~smp_clk;
  always #(APB_HALF)  apb_clk  = ~apb_clk;

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------

  // The front end sends samples from the first sample clock after its
  // reset, and every other input is idle and known.
  logic        smp_valid = 1'b0;
  logic [23:0] smp_data  = '0;

  always @(posedge smp_clk) begin
    smp_valid <= smp_rst_n;
    smp_data  <= smp_data + 24'h1F35A7;
  end

`ifdef TOP_LEVEL
  wire        apb_pready;
  wire        apb_pslverr;
  wire [31:0] apb_prdata;
  wire        obs_tvalid;
  wire        obs_tlast;
  wire [31:0] obs_tdata;
  wire        pps_out;
  wire [83:0] scan_out;

  chm_top dut (
    .core_clk   (core_clk),
    .smp_clk    (smp_clk),
    .apb_clk    (apb_clk),
    .core_rst_n (core_rst_n),
    .smp_rst_n  (smp_rst_n),
    .apb_rst_n  (apb_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .apb_paddr  ('0),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_pwdata ('0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .obs_tvalid (obs_tvalid),
    .obs_tready (1'b1),
    .obs_tdata  (obs_tdata),
    .obs_tlast  (obs_tlast),
    .epoch_in   (1'b0),
    .pps_out    (pps_out)
  );

  localparam int CONTROLS = 5;
  wire [CONTROLS-1:0] control = {apb_pready, apb_pslverr, obs_tvalid, obs_tlast, pps_out};
  string control_name [CONTROLS] = '{"pps_out", "obs_tlast", "obs_tvalid", "apb_pslverr", "apb_pready"};

  localparam int DATA = 3;
  string data_name [DATA] = '{"apb_prdata", "obs_tdata", "scan_out"};
  function automatic int unknown_data(int index);
    case (index)
      0:       return count_unknown(apb_prdata);
      1:       return count_unknown(obs_tdata);
      default: return count_unknown(scan_out);
    endcase
  endfunction

  localparam int RESETS = 3;
`else
  wire        ctl_req_ready;
  wire        ctl_rsp_valid;
  wire [63:0] ctl_rsp_data;
  wire        evt_valid;
  wire [3:0]  evt_channel;
  wire        evt_dump;
  wire        evt_epoch;
  wire        evt_error;
  wire        code_req_valid;
  wire [10:0] code_req_addr;
  wire [15:0] epoch_word;
  wire [15:0] scan_out;
  logic [1:0] code_phase = '0;

  always @(posedge core_clk) begin
    code_phase <= code_phase + 2'd1;
  end

  chm_band dut (
    .core_clk      (core_clk),
    .smp_clk       (smp_clk),
    .core_rst_n    (core_rst_n),
    .smp_rst_n     (smp_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .smp_data      (smp_data[5:0]),
    .smp_valid     (smp_valid),
    .ctl_req_valid (1'b0),
    .ctl_req_ready (ctl_req_ready),
    .ctl_req_write (1'b0),
    .ctl_req_addr  ('0),
    .ctl_req_wdata ('0),
    .ctl_rsp_valid (ctl_rsp_valid),
    .ctl_rsp_data  (ctl_rsp_data),
    .evt_valid     (evt_valid),
    .evt_channel   (evt_channel),
    .evt_dump      (evt_dump),
    .evt_epoch     (evt_epoch),
    .evt_error     (evt_error),
    .code_phase    (code_phase),
    .code_req_valid(code_req_valid),
    .code_req_addr (code_req_addr),
    .code_rsp_data ('0),
    .epoch_word    (epoch_word),
    .epoch_valid   (1'b0),
    .epoch_sample  ('0)
  );

  localparam int CONTROLS = 7;
  wire [CONTROLS-1:0] control = {ctl_req_ready, ctl_rsp_valid, evt_valid, evt_dump, evt_epoch, evt_error, code_req_valid};
  string control_name [CONTROLS] = '{"code_req_valid", "evt_error", "evt_epoch", "evt_dump", "evt_valid", "ctl_rsp_valid", "ctl_req_ready"};

  localparam int DATA = 5;
  string data_name [DATA] = '{"ctl_rsp_data", "evt_channel", "code_req_addr", "epoch_word", "scan_out"};
  function automatic int unknown_data(int index);
    case (index)
      0:       return count_unknown(ctl_rsp_data);
      1:       return count_unknown(evt_channel);
      2:       return count_unknown(code_req_addr);
      3:       return count_unknown(epoch_word);
      default: return count_unknown(scan_out);
    endcase
  endfunction

  localparam int RESETS = 2;
`endif

  function automatic int count_unknown(logic [127:0] value);
    int count = 0;
    for (int index = 0; index < 128; index++) begin
      if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // ------------------------------------------------------------------------
  // Watch
  // ------------------------------------------------------------------------

  // From the end of the first reset on, every control output is sampled on
  // both edges of the core and APB clocks, also while one domain alone is
  // held in reset.
  bit     watching = 1'b0;
  int     samples  = 0;
  int     unknown_samples [CONTROLS];
  int     high_samples    [CONTROLS];
  realtime first_unknown  [CONTROLS];

  task automatic sample();
    if (!watching) begin
      return;
    end
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
        if (unknown_samples[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown_samples[index]++;
      end
      if (control[index] === 1'b1) begin
        high_samples[index]++;
      end
    end
  endtask

  always @(core_clk) sample();
`ifdef TOP_LEVEL
  always @(apb_clk) sample();
`endif

  task automatic set_reset(int index, logic value);
    case (index)
      0:       core_rst_n = value;
      1:       smp_rst_n  = value;
      default: apb_rst_n  = value;
    endcase
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  // A block of 256 samples takes 12.5 us, so 40 us after the first reset
  // covers the engine's first passes over unwritten SRAMs.
  localparam real SETTLE = 20 * 2 * SMP_HALF;
  localparam real RUN    = 40000.0;

  initial begin
    int failures;
    int data_unknown;

    // every reset together, released apart and off the clock edges
    #(10 * 2 * SMP_HALF + 1.3);
    for (int index = RESETS - 1; index >= 0; index--) begin
      set_reset(index, 1'b1);
      #(3 * 2 * CORE_HALF + 0.7);
    end
    #(SETTLE);
    watching = 1'b1;
    #(RUN);

    // each reset alone, the others running
    for (int index = 0; index < RESETS; index++) begin
      #(0.9);
      set_reset(index, 1'b0);
      #(10 * 2 * SMP_HALF);
      set_reset(index, 1'b1);
      #(RUN / 4);
    end

    // verdict
    failures = 0;
    $display("output          samples high  samples unknown  first unknown    verdict");
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      if (unknown_samples[index] > 0) begin
        $display("%-15s %12d  %15d  %10.3f ns    FAIL", control_name[index], high_samples[index],
                 unknown_samples[index], first_unknown[index]);
        failures++;
      end else begin
        $display("%-15s %12d  %15d  %13s    PASS", control_name[index], high_samples[index], 0, "-");
      end
    end
    for (int index = 0; index < DATA; index++) begin
      data_unknown = unknown_data(index);
      $display("%-15s %12s  %15s  %13s    not judged, %0d bits unknown at the end", data_name[index], "data", "-", "-", data_unknown);
    end
    $display("reset_x: %0d of %0d control outputs known in %0d samples after reset, %0d failed",
             CONTROLS - failures, CONTROLS, samples, failures);
    if (samples == 0 || failures > 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
