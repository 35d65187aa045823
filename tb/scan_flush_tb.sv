// ============================================================================
// scan_flush_tb.sv    Shift-mode flush of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 84;
  localparam int CLOCKS = 3;
`else
  localparam int CHAINS = 16;
  localparam int CLOCKS = 2;
`endif
  localparam int LIMIT  = 4096;
  localparam real HALF  = 20.0;

  string clock_name [3] = '{"core_clk", "smp_clk", "apb_clk"};

  logic [2:0]        clocks    = '0;
  logic              test_mode = 1'b0;
  logic              scan_en   = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------

  // Resets are released and every functional input is low. In shift mode
  // only the SCD path of each flop is selected.
`ifdef TOP_LEVEL
  chm_top dut (
    .core_clk   (clocks[0]),
    .smp_clk    (clocks[1]),
    .apb_clk    (clocks[2]),
    .core_rst_n (1'b1),
    .smp_rst_n  (1'b1),
    .apb_rst_n  (1'b1),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .smp_data   ('0),
    .smp_valid  (1'b0),
    .apb_paddr  ('0),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_pwdata ('0),
    .apb_prdata (),
    .apb_pready (),
    .apb_pslverr(),
    .obs_tvalid (),
    .obs_tready (1'b1),
    .obs_tdata  (),
    .obs_tlast  (),
    .epoch_in   (1'b0),
    .pps_out    ()
  );
`else
  chm_band dut (
    .core_clk      (clocks[0]),
    .smp_clk       (clocks[1]),
    .core_rst_n    (1'b1),
    .smp_rst_n     (1'b1),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_data      ('0),
    .smp_valid     (1'b0),
    .ctl_req_valid (1'b0),
    .ctl_req_ready (),
    .ctl_req_write (1'b0),
    .ctl_req_addr  ('0),
    .ctl_req_wdata ('0),
    .ctl_rsp_valid (),
    .ctl_rsp_data  (),
    .evt_valid     (),
    .evt_channel   (),
    .evt_dump      (),
    .evt_epoch     (),
    .evt_error     (),
    .code_phase    ('0),
    .code_req_valid(),
    .code_req_addr (),
    .code_rsp_data ('0),
    .epoch_word    (),
    .epoch_valid   (1'b0),
    .epoch_sample  ('0)
  );
`endif

  // ------------------------------------------------------------------------
  // Chain table
  // ------------------------------------------------------------------------

  // One line a chain: bit, clock index, flops, band pins passed, names. At
  // the top each band is a stand-in of one flop a chain.
  int    expected_clock  [CHAINS];
  int    expected_length [CHAINS];
  bit    listed          [CHAINS];
  string passes          [CHAINS];

  task automatic read_table(string path);
    int    file;
    string line;
    int    bit_index;
    int    clock;
    int    flops;
    int    blocks;
    string names;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_flush: ERROR cannot open %s", path);
      $fatal(1);
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %d %d %d", bit_index, clock, flops, blocks) != 4 || bit_index < 0 || bit_index >= CHAINS) begin
        $display("scan_flush: ERROR unparsed line in %s: %s", path, line);
        $fatal(1);
      end
      names = "";
      void'($sscanf(line, "%d %d %d %d %s", bit_index, clock, flops, blocks, names));
      expected_clock[bit_index]  = clock;
      passes[bit_index]          = names;
      expected_length[bit_index] = flops + blocks;
      listed[bit_index]          = 1'b1;
    end
    $fclose(file);
  endtask

  // ------------------------------------------------------------------------
  // Pattern
  // ------------------------------------------------------------------------

  // Each chain gets its own sequence, so that swapped or shorted chains do
  // not pass: zeros to clear it, a single one to time it, then a 16-bit
  // LFSR seeded by the chain's number.
  int fill;
  int pattern;
  logic [15:0] lfsr [CHAINS];

  function automatic logic next_bit(int chain, int cycle);
    logic [15:0] state;
    if (cycle < fill) begin
      return 1'b0;
    end
    if (cycle == fill) begin
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h9E37);
      return 1'b1;
    end
    state = lfsr[chain];
    lfsr[chain] = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return state[0];
  endfunction

  // ------------------------------------------------------------------------
  // Flush
  // ------------------------------------------------------------------------

  logic shifted  [CHAINS][LIMIT];
  logic observed [CHAINS][LIMIT];
  int   flushed_clock  [CHAINS];
  int   flushed_length [CHAINS];
  int   flushes        [CHAINS];

  // Only the clock under test is pulsed, so that a chain which takes a flop
  // of another domain does not flush.
  task automatic flush(int clock);
    int cycles;
    cycles = 2 * fill + pattern;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted[chain][cycle] = next_bit(chain, cycle);
        scan_in[chain]        = shifted[chain][cycle];
      end
      #(HALF / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      #(HALF / 2);
      clocks[clock] = 1'b1;
      #(HALF);
      clocks[clock] = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int arrival;
      int errors;
      arrival = -1;
      for (int cycle = fill; cycle < cycles && arrival < 0; cycle++) begin
        if (observed[chain][cycle] === 1'b1) begin
          arrival = cycle;
        end
      end
      if (arrival < 0) begin
        continue;
      end
      errors = 0;
      for (int step = 0; step < pattern; step++) begin
        if (arrival + step >= cycles || observed[chain][arrival + step] !== shifted[chain][fill + step]) begin
          errors++;
        end
      end
      if (errors == 0) begin
        flushes[chain]++;
        flushed_clock[chain]  = clock;
        flushed_length[chain] = arrival - fill;
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  initial begin
    string table_path;
    int    failures;
    int    value;

    if (!$value$plusargs("chains=%s", table_path) || !$value$plusargs("fill=%d", fill) ||
        !$value$plusargs("pattern=%d", pattern)) begin
      $display("scan_flush: ERROR +chains, +fill and +pattern are required");
      $fatal(1);
    end
    if (2 * fill + pattern > LIMIT) begin
      $display("scan_flush: ERROR fill and pattern exceed %0d cycles", LIMIT);
      $fatal(1);
    end
    if (!$value$plusargs("test_mode=%d", value)) begin
      $display("scan_flush: ERROR +test_mode is required");
      $fatal(1);
    end
    test_mode = value[0];
    if (!$value$plusargs("scan_en=%d", value)) begin
      $display("scan_flush: ERROR +scan_en is required");
      $fatal(1);
    end
    scan_en = value[0];
    read_table(table_path);

    for (int clock = 0; clock < CLOCKS; clock++) begin
      flush(clock);
    end

    // verdict
    failures = 0;
    $display("chain  clock     database  flush  verdict  through");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      string clock;
      string length;
      if (!listed[chain]) begin
        verdict = "FAIL not in the chain table";
      end else if (flushes[chain] == 0) begin
        verdict = "FAIL no flush";
      end else if (flushes[chain] > 1) begin
        verdict = "FAIL flushed on more than one clock";
      end else if (flushed_clock[chain] != expected_clock[chain]) begin
        verdict = $sformatf("FAIL flushed on %s", clock_name[flushed_clock[chain]]);
      end else if (flushed_length[chain] != expected_length[chain]) begin
        verdict = "FAIL length";
      end else begin
        verdict = "PASS";
      end
      clock  = listed[chain] && expected_clock[chain] >= 0 ? clock_name[expected_clock[chain]] : "none";
      length = flushes[chain] == 1 ? $sformatf("%0d", flushed_length[chain]) : "-";
      $display("%5d  %-8s  %8d  %5s  %-7s  %s", chain, clock, expected_length[chain], length, verdict, passes[chain]);
      if (verdict != "PASS") begin
        failures++;
      end
    end
    $display("scan_flush: %0d of %0d chains flushed at their database length, %0d failed", CHAINS - failures, CHAINS, failures);
    if (failures > 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule

// ============================================================================
// Models
// ============================================================================

// Liberty gives the clock gate as a state table, which read_liberty leaves
// out: latch open while CLK is low, clock passed while the latch holds one.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

`ifdef TOP_LEVEL
// A band at the top: one flop a chain, on the band's clock for that chain,
// shifting only while scan_en is high, so that the flush through the top
// measures the top's own wiring from port to band pin and back.
module chm_band (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic [5:0]  smp_data,
  input  logic        smp_valid,
  input  logic        ctl_req_valid,
  output logic        ctl_req_ready,
  input  logic        ctl_req_write,
  input  logic [11:0] ctl_req_addr,
  input  logic [63:0] ctl_req_wdata,
  output logic        ctl_rsp_valid,
  output logic [63:0] ctl_rsp_data,
  output logic        evt_valid,
  output logic [3:0]  evt_channel,
  output logic        evt_dump,
  output logic        evt_epoch,
  output logic        evt_error,
  input  logic [1:0]  code_phase,
  output logic        code_req_valid,
  output logic [10:0] code_req_addr,
  input  logic [63:0] code_rsp_data,
  output logic [15:0] epoch_word,
  input  logic        epoch_valid,
  input  logic [17:0] epoch_sample
);

  always_ff @(posedge core_clk) begin
    if (scan_en) begin
      scan_out[14:0] <= scan_in[14:0];
    end
  end

  always_ff @(posedge smp_clk) begin
    if (scan_en) begin
      scan_out[15] <= scan_in[15];
    end
  end

  assign ctl_req_ready  = 1'b0;
  assign ctl_rsp_valid  = 1'b0;
  assign ctl_rsp_data   = '0;
  assign evt_valid      = 1'b0;
  assign evt_channel    = '0;
  assign evt_dump       = 1'b0;
  assign evt_epoch      = 1'b0;
  assign evt_error      = 1'b0;
  assign code_req_valid = 1'b0;
  assign code_req_addr  = '0;
  assign epoch_word     = '0;

endmodule
`endif
