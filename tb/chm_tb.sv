// ============================================================================
// chm_tb.sv    Self-checking testbench of the channel matrix
// ============================================================================

module chm_tb;

  import chm_pkg::*;
  import chm_model::*;

  // ------------------------------------------------------------- clocks ---
  real core_period_ns   = 8.5;
  real normal_period_ns = 8.5;
  real smp_period_ns  = 48.876;
  real apb_period_ns  = 20.0;

  logic core_clk = 1'b0;
  logic smp_clk  = 1'b0;
  logic apb_clk  = 1'b0;

  // Each strobe fires shortly before its clock rises. Outputs are sampled
  // there and inputs driven on the falling edge, so the bench reads settled
  // values without relying on any delay inside the design.
  event core_strobe;
  event smp_strobe;
  event apb_strobe;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    normal_period_ns = core_period_ns;
    #1.3;
    forever begin
      #(core_period_ns / 2.0 - 0.2);
      ->core_strobe;
      #0.2;
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever begin
      #(smp_period_ns / 2.0 - 0.2);
      ->smp_strobe;
      #0.2;
      smp_clk = 1'b1;
      #(smp_period_ns / 2.0);
      smp_clk = 1'b0;
    end
  end

  initial begin
    #7.9;
    forever begin
      #(apb_period_ns / 2.0 - 0.2);
      ->apb_strobe;
      #0.2;
      apb_clk = 1'b1;
      #(apb_period_ns / 2.0);
      apb_clk = 1'b0;
    end
  end


  // ------------------------------------------------------------- design ---
  logic                     smp_rst_n   = 1'b0;
  logic [23:0]              smp_data    = '0;
  logic                     smp_valid   = 1'b0;
  logic                     apb_rst_n   = 1'b0;
  logic [APB_ADDR_BITS-1:0] apb_paddr   = '0;
  logic                     apb_psel    = 1'b0;
  logic                     apb_penable = 1'b0;
  logic                     apb_pwrite  = 1'b0;
  logic [31:0]              apb_pwdata  = '0;
  logic [31:0]              apb_prdata;
  logic                     apb_pready;
  logic                     apb_pslverr;
  logic                     obs_tvalid;
  logic                     obs_tready  = 1'b0;
  logic [31:0]              obs_tdata;
  logic                     obs_tlast;
  logic                     epoch_in    = 1'b0;
  logic                     pps_out;
  logic                     core_rst_n  = 1'b0;
  logic                     test_mode   = 1'b0;
  logic                     scan_en     = 1'b0;
  logic [SCAN_PORTS-1:0]    scan_in     = '0;
  logic [SCAN_PORTS-1:0]    scan_out;

  chm_top dut (
    .smp_clk     (smp_clk),
    .smp_rst_n   (smp_rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .obs_tvalid  (obs_tvalid),
    .obs_tready  (obs_tready),
    .obs_tdata   (obs_tdata),
    .obs_tlast   (obs_tlast),
    .epoch_in    (epoch_in),
    .pps_out     (pps_out),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ------------------------------------------------------------ verdict ---
  string test_name    = "workload";
  int    error_count  = 0;
  int    check_count  = 0;
  real   watchdog_us  = 1500.0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("%0.1f ns  MISMATCH %s", $realtime, message);
  endfunction

  bit verbose = 1'b0;

  function automatic void note(string message);
    if (verbose)
      $display("%0.1f ns  block %0d  %s", $realtime, samples_taken() / BLOCK_SAMPLES, message);
  endfunction

  function automatic void check(bit condition, string message);
    check_count++;
    if (!condition)
      fail(message);
  endfunction

  task automatic finish_run();
    $display("checks %0d, mismatches %0d", check_count, error_count);
    if (error_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", test_name);
    $finish;
  endtask

  // A run that stops making progress fails rather than hanging.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    // The lock run tracks for about 480 blocks (6.0 ms).
    if (test_name == "lock")
      watchdog_us = 7500.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    verbose = $test$plusargs("verbose");
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog expired after %0.1f us", watchdog_us));
    finish_run();
  end

  // ------------------------------------------------------- clock waits ---
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic smp_cycles(int count);
    repeat (count) @(negedge smp_clk);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(negedge apb_clk);
  endtask

  // ---------------------------------------------------------- APB3 master ---
  // One process drives the bus and callers only post a request and wait,
  // which keeps every inlined call small for Verilator.
  int          apb_access_count = 0;
  int          apb_posted       = 0;
  bit          apb_next_write   = 1'b0;
  int unsigned apb_next_address = 0;
  logic [31:0] apb_next_data    = '0;
  int          apb_next_timeout = 200;
  bit          apb_next_at_once = 1'b0;
  bit          apb_next_drop    = 1'b0;
  logic [31:0] apb_last_data    = '0;
  bit          apb_last_error   = 1'b0;
  int          apb_last_wait    = 0;

  task automatic apb_access(input bit write, input int unsigned address,
                            input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error,
                            input int timeout = 200);
    wait (apb_access_count == apb_posted);
    apb_next_write   = write;
    apb_next_address = address;
    apb_next_data    = write_data;
    apb_next_timeout = timeout;
    apb_posted++;
    wait (apb_access_count == apb_posted);
    read_data = apb_last_data;
    error     = apb_last_error;
  endtask

  initial forever begin
    int waited;
    wait (apb_access_count != apb_posted);

    if (!apb_next_at_once)
      @(negedge apb_clk);
    apb_next_at_once = 1'b0;
    apb_paddr   = apb_next_address[APB_ADDR_BITS-1:0];
    apb_pwrite  = apb_next_write;
    apb_pwdata  = apb_next_write ? apb_next_data : 32'h0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(negedge apb_clk);
    apb_penable = 1'b1;

    waited = 0;
    forever begin
      @(apb_strobe);
      if (apb_pready === 1'b1)
        break;

      // A master reset with the APB domain abandons the access
      if (apb_next_drop && apb_rst_n !== 1'b1)
        break;
      waited++;
      if (waited > apb_next_timeout) begin
        fail($sformatf("APB %s 0x%04x: no PREADY in %0d cycles",
                       apb_next_write ? "write" : "read", apb_next_address, apb_next_timeout));
        break;
      end
    end
    apb_last_data  = apb_prdata;
    apb_last_error = (apb_pslverr === 1'b1);
    apb_last_wait  = waited;
    apb_next_drop  = 1'b0;
    if ($isunknown(apb_pslverr) || (!apb_next_write && $isunknown(apb_prdata)))
      fail($sformatf("APB %s 0x%04x: unknown PSLVERR or PRDATA",
                     apb_next_write ? "write" : "read", apb_next_address));

    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_access_count++;
  end

  task automatic apb_write(int unsigned address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    check(!error, $sformatf("APB write 0x%04x = 0x%08x ended with PSLVERR", address, data));
  endtask

  task automatic apb_read(int unsigned address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    check(!error, $sformatf("APB read 0x%04x ended with PSLVERR", address));
  endtask

  task automatic apb_expect(int unsigned address, logic [31:0] expected,
                            logic [31:0] mask = 32'hffff_ffff, string what = "");
    logic [31:0] data;
    apb_read(address, data);
    check((data & mask) === (expected & mask),
          $sformatf("APB 0x%04x %s: read 0x%08x, expected 0x%08x under mask 0x%08x",
                    address, what, data, expected, mask));
  endtask

  // ---------------------------------------------------- observables sink ---
  typedef logic [31:0] word_queue_t[$];

  word_queue_t obs_records[$];
  word_queue_t obs_partial;
  int          obs_word_count   = 0;
  int          obs_ready_mode   = 0;
  int          obs_ready_low    = 0;
  bit          obs_ready_level  = 1'b1;
  int          obs_stall_cycles = 24;
  int          obs_stall_left   = 0;
  bit          obs_stall_done   = 1'b0;
  bit          obs_check_on     = 1'b0;
  bit          obs_hold_pending = 1'b0;
  logic [32:0] obs_hold_word    = '0;
  int unsigned obs_seed         = 32'h1234_5678;

  // Ready modes: 0 always high, 1 pseudo-random, 2 held low for obs_ready_low
  // cycles and then high, 3 obs_ready_level, 4 high but held low for
  // obs_stall_cycles on the last word of each record.
  always @(negedge core_clk) begin
    case (obs_ready_mode)
      0: obs_tready <= core_rst_n;
      1: begin
        obs_seed   = obs_seed * 32'd1664525 + 32'd1013904223;
        obs_tready <= obs_seed[28] | obs_seed[29];
      end
      2: begin
        if (obs_ready_low > 0) begin
          obs_ready_low--;
          obs_tready <= 1'b0;
        end else begin
          obs_tready <= 1'b1;
        end
      end
      3: obs_tready <= obs_ready_level;
      default: begin
        // The last word is seen here before the edge that would take it, so
        // the stall keeps it in the output register while the buffer fills.
        if (obs_stall_left > 0) begin
          obs_stall_left--;
          obs_tready <= 1'b0;
        end else if (obs_tvalid === 1'b1 && obs_tlast === 1'b1 && !obs_stall_done) begin
          obs_stall_left = obs_stall_cycles - 1;
          obs_stall_done = 1'b1;
          obs_tready <= 1'b0;
        end else begin
          if (!(obs_tvalid === 1'b1 && obs_tlast === 1'b1))
            obs_stall_done = 1'b0;
          obs_tready <= 1'b1;
        end
      end
    endcase
  end

  always @(core_strobe) begin
    if (obs_check_on && core_rst_n === 1'b1) begin
      check(!$isunknown(obs_tvalid), "obs_tvalid unknown");

      // A word once offered stays offered and unchanged until taken.
      if (obs_hold_pending)
        check(obs_tvalid === 1'b1 && {obs_tlast, obs_tdata} === obs_hold_word,
              $sformatf("stream word 0x%09x withdrawn or changed before it was taken",
                        obs_hold_word));

      if (obs_tvalid === 1'b1) begin
        check(!$isunknown({obs_tlast, obs_tdata}), "obs_tdata or obs_tlast unknown");
        obs_hold_pending = (obs_tready !== 1'b1);
        obs_hold_word    = {obs_tlast, obs_tdata};
        if (obs_tready === 1'b1) begin
          obs_partial.push_back(obs_tdata);
          obs_word_count++;
          if (obs_tlast === 1'b1) begin
            obs_records.push_back(obs_partial);
            obs_partial = {};
          end
        end
      end else begin
        obs_hold_pending = 1'b0;
      end
    end else begin
      obs_hold_pending = 1'b0;
      if (core_rst_n !== 1'b1)
        obs_partial = {};
    end
  end

  // ------------------------------------------------------- sample source ---
  // Samples are numbered from the release of smp_rst_n. After each release
  // smp_valid stays low for a few cycles, so the first sample taken is known
  // exactly whatever the reset synchronizer's latency.
  localparam int SOURCE_QUIET = 6;

  chm_signal    signal        = new();
  byte unsigned sample_history[BANDS][$];
  bit           source_on     = 1'b0;
  int           source_quiet  = SOURCE_QUIET;
  longint       source_time   = 0;
  longint       signal_time   = 0;

  always @(negedge smp_clk) begin
    source_time++;
    if (smp_rst_n !== 1'b1) begin
      source_quiet = SOURCE_QUIET;
      smp_valid   <= 1'b0;
      smp_data    <= {24{source_time[0]}};
      for (int band = 0; band < BANDS; band++)
        sample_history[band].delete();
    end else if (source_quiet > 0 || !source_on) begin
      if (source_quiet > 0)
        source_quiet--;
      smp_valid <= 1'b0;
      smp_data  <= {24{source_time[0]}};
    end else begin
      logic [23:0] data;
      for (int band = 0; band < BANDS; band++) begin
        byte unsigned sample;
        sample = signal.sample(band, signal_time);
        sample_history[band].push_back(sample);
        data[6*band +: 6] = sample[5:0];
      end
      signal_time++;
      smp_valid <= 1'b1;
      smp_data  <= data;
    end
  end

  function automatic int samples_taken(int band = 0);
    return sample_history[band].size();
  endfunction

  task automatic wait_samples(int count, int band = 0);
    while (samples_taken(band) < count)
      @(negedge smp_clk);
  endtask

  // The source stops after a whole ring word, so TIME can be preset while
  // no word is in flight.
  task automatic pause_source();
    forever begin
      @(smp_strobe);
      if (samples_taken() % 4 == 0)
        break;
    end
    source_on = 1'b0;
    smp_cycles(12);
  endtask

  // ------------------------------------------------------------- resets ---
  task automatic start_all();
    core_rst_n = 1'b0;
    smp_rst_n  = 1'b0;
    apb_rst_n  = 1'b0;
    obs_check_on = 1'b0;
    core_cycles(12);
    smp_cycles(3);
    apb_cycles(3);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge smp_clk);
    smp_rst_n = 1'b1;
    core_cycles(8);
    obs_check_on = 1'b1;
  endtask

  // ------------------------------------------------------------ registers ---
  localparam int REG_ID           = 'h0000;
  localparam int REG_STATUS       = 'h0004;
  localparam int REG_OBS_CTRL     = 'h0008;
  localparam int REG_OBS_LOST     = 'h000C;
  localparam int REG_TB_CTRL      = 'h0010;
  localparam int REG_PPS_WIDTH    = 'h0014;
  localparam int REG_EPOCH_PERIOD = 'h0018;
  localparam int REG_PPS_PERIOD   = 'h001C;
  localparam int REG_SAMPLE       = 'h0020;
  localparam int REG_TIME         = 'h0028;
  localparam int REG_EPOCH_NEXT   = 'h0030;
  localparam int REG_PPS_NEXT     = 'h0038;
  localparam int REG_EPOCH_TIME   = 'h0040;
  localparam int REG_HOLD_LO      = 'h0120;
  localparam int REG_HOLD_HI      = 'h0124;

  localparam int BAND_STAGING     = 'h180;
  localparam int BAND_COMMIT      = 'h200;
  localparam int BAND_STATUS      = 'h201;
  localparam int BAND_RATE        = 'h210;

  localparam int PASS_CYCLES_LIMIT = 68;

  function automatic int gain_address(int band);
    return 'h0100 + 8 * band;
  endfunction

  function automatic int mode_address(int band);
    return 'h0104 + 8 * band;
  endfunction

  function automatic int loop_address(int word);
    return 'h2000 + 8 * word;
  endfunction

  function automatic int code_address(int word);
    return 'h4000 + 8 * word;
  endfunction

  function automatic int band_address(int band, int word);
    return 'h8000 + 'h2000 * band + 8 * word;
  endfunction

  task automatic write64(int unsigned address, logic [63:0] data);
    apb_write(address, data[31:0]);
    apb_write(address + 4, data[63:32]);
  endtask

  task automatic read64(int unsigned address, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    apb_read(address, low);
    apb_read(address + 4, high);
    data = {high, low};
  endtask

  // -------------------------------------------------- reassignment margin ---
  // The engine handles a held dump within HANDLING_CYCLES of its
  // notification with all other channels pending ahead of it (Tracking
  // Engine Specification, Section 5.5). Neither the notification nor the
  // engine's visit reaches a port, so the dump is timed by its observables
  // record, which leaves after it, and the release by the start of its hold
  // write. The measured distance is therefore never longer than the true one.
  localparam int HANDLING_CYCLES = 2149;

  longint      core_count = 0;
  longint      dump_arrival[BANDS * CHANNELS][logic [15:0]];
  bit          release_watch[BANDS * CHANNELS];
  logic [15:0] release_start[BANDS * CHANNELS];

  always @(core_strobe)
    core_count++;

  // A dump record of a released channel's previous signal that arrives after
  // the release breaks the order of Section 5.5.
  function automatic void note_dump_record(int n, logic [15:0] block);
    dump_arrival[n][block] = core_count;
    if (release_watch[n])
      check(!block_earlier(block, release_start[n]),
            $sformatf("dump of block %0d of channel %0d's previous signal arrived after the release, start block %0d",
                      block, n, release_start[n]));
  endfunction

  // The hold of a reassigned channel is released as early as Section 5.5
  // allows, in the first status read that shows round start + 2.
  task automatic release_after_start(int band, int channel, int unsigned start);
    int          n;
    logic [15:0] start_block;
    logic [63:0] status;
    longint      release_cycle;
    longint      last_old;
    logic [15:0] last_block;
    logic [15:0] block;
    bit          found;

    n = CHANNELS * band + channel;
    start_block = 16'(start - block_base);
    do
      read_band_status(band, status);
    while (!(16'(status[31:16] - start_block) inside {[16'd2 : 16'd8]}));

    // The engine takes this round's dumps from the release on, which the
    // model, acting on the block that the samples have reached, would
    // place one round later.
    release_cycle = core_count;
    hold_bits[n] = 1'b0;
    apb_write(n < 32 ? REG_HOLD_LO : REG_HOLD_HI, n < 32 ? hold_bits[31:0] : hold_bits[63:32]);
    model.act(start + 2 - block_base, ACT_HOLD, n, '0);
    release_watch[n] = 1'b1;
    release_start[n] = start_block;

    found = 1'b0;
    if (dump_arrival[n].first(block))
      do
        if (block_earlier(block, start_block) && (!found || block_earlier(last_block, block))) begin
          found      = 1'b1;
          last_block = block;
          last_old   = dump_arrival[n][block];
        end
      while (dump_arrival[n].next(block));
    check(found, $sformatf("no dump of channel %0d's previous signal arrived before the release", n));
    if (found) begin
      $display("reassign margin: channel %0d, dump of block %0d recorded %0d cycles before the release, start block %0d, bound %0d",
               n, last_block, release_cycle - last_old, start_block, HANDLING_CYCLES);
      check(release_cycle - last_old >= HANDLING_CYCLES,
            $sformatf("channel %0d released %0d cycles after the dump of block %0d of its previous signal, bound %0d",
                      n, release_cycle - last_old, last_block, HANDLING_CYCLES));
    end
  endtask


  // ---------------------------------------------------------- scoreboard ---
  chm_top_model  model = new();
  record_words_t received[BANDS][CHANNELS][2][$];
  int            records_received = 0;
  int            records_compared = 0;
  int            model_block      = 0;
  int            model_lag        = 2;
  int            source_count     = BANDS * CHANNELS * 2;
  bit            model_on         = 1'b0;
  longint        era_offset       = 0;

  // Records are filed by source as they arrive and compared with the
  // model's records of the same source, so the interleaving of sources,
  // which depends on the clock phases, is not judged.
  always @(core_strobe) begin
    while (obs_records.size() > 0) begin
      record_words_t words;
      int kind;
      int length;
      int b;
      int c;
      words  = obs_records.pop_front();
      kind   = words[0][31:28];
      length = words[0][23:16];
      b      = words[0][5:4];
      c      = words[0][3:0];
      records_received++;
      check(words[0][27:24] == 0 && words[0][15:6] == 0,
            $sformatf("record header 0x%08x has nonzero reserved bits", words[0]));
      if (kind == KIND_DUMP || kind == KIND_EPOCH) begin
        check(length == (kind == KIND_DUMP ? 19 : 11) && words.size() == length,
              $sformatf("record header 0x%08x: %0d words arrived", words[0], words.size()));
        if (kind == KIND_DUMP && words.size() == 19)
          for (int t = 1; t < TAPS; t++)
            check(words[2 + 2 * t][31:16] == words[2][31:16],
                  $sformatf("dump record header 0x%08x: tap %0d of block %0d, tap 0 of block %0d",
                            words[0], t, words[2 + 2 * t][31:16], words[2][31:16]));
        received[b][c][kind - 1].push_back(words);
        if (kind == KIND_DUMP && words.size() == 19)
          note_dump_record(CHANNELS * b + c, words[2][31:16]);
      end else begin
        fail($sformatf("record header 0x%08x: unknown kind", words[0]));
      end
    end
  end

  function automatic string record_name(int b, int c, int kind);
    return $sformatf("%s record of band %0d channel %0d", kind == 0 ? "dump" : "epoch", b, c);
  endfunction

  // Compares every received record for which the model has an answer.
  function automatic void compare_records();
    for (int source = 0; source < source_count; source++) begin
      int b;
      int c;
      int kind;
      b    = source / (2 * CHANNELS);
      c    = (source / 2) % CHANNELS;
      kind = source % 2;
      while (received[b][c][kind].size() > 0 && model.expected[b][c][kind].size() > 0) begin
        record_words_t got;
        record_words_t want;
        got  = received[b][c][kind].pop_front();
        want = model.expected[b][c][kind].pop_front();
        records_compared++;
        check(same_record(got, want),
              $sformatf("%s: header 0x%08x words 1 and 2 0x%08x 0x%08x, model 0x%08x 0x%08x",
                        record_name(b, c, kind), got[0], got[1], got[2], want[1], want[2]));
      end
    end
  endfunction

  function automatic bit same_record(record_words_t got, record_words_t want);
    if (got.size() != want.size())
      return 1'b0;
    foreach (want[w])
      if (got[w] !== want[w])
        return 1'b0;
    return 1'b1;
  endfunction

  // Where records may be lost, each source's records must be a subsequence
  // of the model's, and the records skipped are counted.
  int records_skipped = 0;

  function automatic void compare_lossy();
    for (int source = 0; source < source_count; source++) begin
      int b;
      int c;
      int kind;
      b    = source / (2 * CHANNELS);
      c    = (source / 2) % CHANNELS;
      kind = source % 2;
      while (received[b][c][kind].size() > 0) begin
        record_words_t got;
        int            position;
        got      = received[b][c][kind].pop_front();
        position = 0;
        while (position < model.expected[b][c][kind].size()
               && !same_record(got, model.expected[b][c][kind][position]))
          position++;
        check(position < model.expected[b][c][kind].size(),
              $sformatf("%s with header 0x%08x and word 1 0x%08x matches no model record",
                        record_name(b, c, kind), got[0], got[1]));

        // A record that matches nothing leaves the model's records in place.
        if (position < model.expected[b][c][kind].size()) begin
          records_skipped += position;
          repeat (position + 1)
            void'(model.expected[b][c][kind].pop_front());
        end
        records_compared++;
      end
    end
  endfunction

  // At the end of a run every record must have been matched.
  bit lossy = 1'b0;

  function automatic void compare_final();
    if (lossy)
      compare_lossy();
    else
      compare_records();
    for (int source = 0; source < source_count; source++) begin
      int b;
      int c;
      int kind;
      b    = source / (2 * CHANNELS);
      c    = (source / 2) % CHANNELS;
      kind = source % 2;
      check(received[b][c][kind].size() == 0,
            $sformatf("%0d %s(s) that the model does not produce",
                      received[b][c][kind].size(), record_name(b, c, kind)));
      if (!lossy)
        check(model.expected[b][c][kind].size() == 0,
              $sformatf("%0d %s(s) missing", model.expected[b][c][kind].size(),
                        record_name(b, c, kind)));
    end
  endfunction

  // Block k of the current sample count, as the bands hold it
  function automatic void block_samples(int unsigned block, output byte unsigned samples[BANDS][BLOCK_SAMPLES]);
    for (int b = 0; b < BANDS; b++)
      for (int e = 0; e < BLOCK_SAMPLES; e++)
        samples[b][e] = sample_history[b][BLOCK_SAMPLES * block + e];
  endfunction

  // The model runs each round once its block and a margin of later samples
  // are in, so every bench action stamped before then is applied first.
  // Blocks are counted from the first sample since smp_rst_n, and the bands
  // count from block_base after a core_rst_n alone.
  int block_base = 0;

  function automatic void model_round(int slots = CHANNELS);
    byte unsigned samples[BANDS][BLOCK_SAMPLES];
    block_samples(model_block, samples);
    model.run_round(model_block - block_base, samples, slots);
    model_block++;
  endfunction

  always @(negedge smp_clk) begin
    if (model_on && samples_taken() >= BLOCK_SAMPLES * (model_block + 1 + model_lag))
      model_round();
  end

  function automatic void model_act(int kind, int index, word_t value, word_t extra = '0);
    model.act(current_block() - block_base, kind, index, value, extra);
  endfunction

  task automatic drain_model();
    while (model_on && samples_taken() < BLOCK_SAMPLES * (model_block + model_lag))
      @(negedge smp_clk);
  endtask

  // ------------------------------------------------------------ channels ---
  chm_satellite satellites[BANDS][4];
  word_t        staged[BANDS][16];
  bit           staged_known[BANDS];
  bit           staged_enable[BANDS];
  logic [63:0]  hold_bits     = '0;
  int           commits_made  = 0;

  // staged holds what each band's staging record holds. staged_enable is
  // the APB unit's copy of bit 0 of word 0, which follows only the writes
  // of that word that the band takes.
  initial begin
    for (int b = 0; b < BANDS; b++) begin
      staged_known[b]  = 1'b0;
      staged_enable[b] = 1'b0;
      for (int w = 0; w < 16; w++)
        staged[b][w] = '0;
    end
  end

  // Block that the next round to start will process, as far as the bench
  // can tell from the samples it has sent.
  function automatic int unsigned current_block();
    return samples_taken() / BLOCK_SAMPLES;
  endfunction

  function automatic int block_offset();
    return samples_taken() % BLOCK_SAMPLES;
  endfunction

  task automatic wait_block_offset(int low, int high);
    while (block_offset() < low || block_offset() > high)
      @(negedge smp_clk);
  endtask

  // Code configurations of the four satellites of a band
  function automatic channel_t code_config(int band, int index);
    channel_t ch;
    ch = '{default: '0};
    case (index)
      0: begin
        ch.code_last   = 127;
        ch.lfsr_a_taps = 27'h41;
        ch.lfsr_b_taps = 27'h48;
        ch.lfsr_a_init = 27'h01 + band;
        ch.lfsr_b_init = 27'h7f - band;
      end
      1: begin
        ch.code_last   = 254;
        ch.lfsr_a_taps = 27'h8e;
        ch.lfsr_b_taps = 27'hb4;
        ch.lfsr_a_init = 27'h35 + 3 * band;
        ch.lfsr_b_init = 27'hc1;
        ch.sec_last    = 63;
        ch.sec_code    = 64'h9c4d_6a31_e5b2_07f6;
      end
      2: begin
        ch.memory_code = 1'b1;
        ch.code_number = 8 * band + 1;
        ch.code_last   = 127;
        ch.sub_enable  = 1'b1;
      end
      default: begin
        ch.code_last   = 127;
        ch.lfsr_a_taps = 27'h53;
        ch.lfsr_b_taps = 27'h65;
        ch.lfsr_a_init = 27'h2a;
        ch.lfsr_b_init = 27'h11 + band;
        ch.sub_enable  = 1'b1;
        ch.sec_last    = 1;
        ch.sec_code    = 64'h2;
      end
    endcase
    ch.code_spacing = 1024;
    ch.very_spacing = 2048 + 256 * index;
    ch.shape_width  = 300 + 100 * index;
    ch.sub_spacing  = 512;
    ch.int_length   = 256;
    return ch;
  endfunction

  // Memory codes come from a bench LFSR and are written once per run.
  task automatic load_memory_codes(int band_mask = 4'hf);
    int unsigned lfsr;
    lfsr = 32'hACE1_2B3D;
    for (int b = 0; b < BANDS; b++) begin
      for (int w = 0; w < 2; w++) begin
        word_t word;
        for (int j = 0; j < 64; j++) begin
          lfsr = lfsr * 32'd1103515245 + 32'd12345;
          word[j] = lfsr[20];
        end
        if (band_mask[b]) begin
          write64(code_address(64 * (8 * b + 1) + w), word);
          code_store[64 * (8 * b + 1) + w] = word;
        end
      end
    end
  endtask

  real chip_rates[4]    = '{0.26, 0.48, 0.37, 0.43};
  real carrier_rates[4] = '{0.0021, -0.0013, 0.0007, -0.0031};

  task automatic make_satellites();
    signal.clear();
    for (int b = 0; b < BANDS; b++) begin
      for (int j = 0; j < 4; j++) begin
        channel_t code;
        code = code_config(b, j);
        satellites[b][j] = new(code, 3.7 * j + 11.3 * b, chip_rates[(j + b) % 4],
                               code.sub_enable ? chip_rates[(j + b) % 4] : 0.0,
                               carrier_rates[j] * (1.0 + 0.1 * b), 1.2);
        satellites[b][j].sub_start     = 3.7 * j + 11.3 * b;

        // Satellite 1 enters chip 49 of its 64-chip secondary code as the
        // traffic begins, because a run covers only a few primary periods
        // and would otherwise never reach the upper chips.
        if (j == 1)
          satellites[b][j].chip_start += 49.0 * real'(code.code_last + 1)
                                         - chip_rates[(j + b) % 4] * real'(signal_time);
        satellites[b][j].carrier_start = 0.1 * j;
        signal.add(b, satellites[b][j]);
      end
    end
  endtask

  // The cast to longint rounds to nearest, and holds fractions of 0.5 and
  // above, which $rtoi would saturate.
  function automatic logic [31:0] fixed32(real value);
    longint scaled;
    scaled = longint'(value * 4294967296.0);
    return scaled[31:0];
  endfunction

  function automatic real fraction(real value);
    return value - $floor(value);
  endfunction

  // A record that starts a channel on a satellite at sample 0 of a block,
  // with chip, carrier-phase and carrier-rate offsets.
  function automatic channel_t channel_for(chm_satellite sat, int unsigned block,
                                           real chip_offset, real phase_offset,
                                           real rate_offset, int unsigned int_length);
    channel_t    ch;
    real         time_value;
    real         position;
    longint      whole;
    real         carrier;
    longint      carrier_whole;
    real         sub;

    ch            = sat.code;
    ch.enable     = 1'b1;
    ch.int_length = int_length;
    ch.int_count  = 0;
    time_value    = real'(era_offset) + real'(BLOCK_SAMPLES) * real'(block);

    position     = sat.chip_start + sat.chip_rate * time_value + chip_offset;
    whole        = longint'($floor(position));
    ch.code_chip = whole % (ch.code_last + 1);
    ch.code_sec  = (whole / (ch.code_last + 1)) % (ch.sec_last + 1);
    ch.code_frac = fixed32(fraction(position));
    ch.code_rate = fixed32(sat.chip_rate);

    if (ch.sub_enable) begin
      sub          = sat.sub_start + sat.sub_rate * time_value + chip_offset * sat.sub_rate / sat.chip_rate;
      ch.sub_phase = fixed32(fraction(sub));
      ch.sub_rate  = fixed32(sat.sub_rate);
    end

    carrier        = sat.carrier_start + sat.carrier_rate * time_value + phase_offset;
    carrier_whole  = longint'($floor(carrier));
    ch.carrier     = {32'(carrier_whole), fixed32(fraction(carrier))};
    ch.carrier_rate = fixed32(sat.carrier_rate + rate_offset);
    make_consistent(ch);
    return ch;
  endfunction

  // One staging word, which the band takes unless the caller knows it is
  // refused
  task automatic write_staging(int band, int word, word_t value, bit taken = 1'b1);
    write64(band_address(band, BAND_STAGING + word), value);
    if (taken && word == 0)
      staged_enable[band] = value[0];
    if (taken)
      staged[band][word] = value;
  endtask

  // Staging writes skip words that the band already holds.
  task automatic stage(int band, channel_t ch);
    record_t words;
    words = pack_record(ch);
    for (int w = 0; w < 16; w++)
      if (!staged_known[band] || staged[band][w] !== words[w])
        write_staging(band, w, words[w]);
    staged_known[band] = 1'b1;
  endtask

  // Commit of the staged record. With expect_taken clear the bench does not
  // tell the model, because the run decides the outcome from the status.
  // Only a commit that the band takes clears the channel's loop state, and
  // only with the staged enable set.
  task automatic commit(int band, int channel, int unsigned block, bit expect_taken = 1'b1);
    write64(band_address(band, BAND_COMMIT), {32'd0, 16'(block - block_base), 12'd0, 4'(channel)});
    if (expect_taken)
      model_commit(band, channel, block);
    commits_made++;
  endtask

  task automatic model_commit(int band, int channel, int unsigned block);
    record_t words;
    if (staged_enable[band])
      model_act(ACT_LOOP_CLEAR, CHANNELS * band + channel, {48'd0, 16'(block - block_base)});
    for (int w = 0; w < 16; w++)
      words[w] = staged[band][w];
    model.bands[band].commit(channel, block - block_base, words);
  endtask

  task automatic write_hold();
    apb_write(REG_HOLD_LO, hold_bits[31:0]);
    apb_write(REG_HOLD_HI, hold_bits[63:32]);
    for (int n = 0; n < BANDS * CHANNELS; n++)
      model_act(ACT_HOLD, n, {63'd0, hold_bits[n]});
  endtask

  // Starting rates go into the three integrators while the channel is held.
  task automatic write_start_rates(int band, int channel, channel_t ch);
    int     n;
    longint rates[3];
    n = CHANNELS * band + channel;
    rates[0] = longint'(signed'(ch.carrier_rate));
    rates[1] = longint'(ch.code_rate);
    rates[2] = longint'(ch.sub_rate);
    for (int w = 0; w < 3; w++) begin
      word_t value;
      value = {16'd0, 48'(rates[w] * 64'sd65536)};
      write64(loop_address(4 * n + w), value);
      model_act(ACT_LOOP_WRITE, 4 * n + w, value);
    end
  endtask

  task automatic set_gain_mode(int band, logic [31:0] gain, logic [31:0] mode);
    apb_write(gain_address(band), gain);
    apb_write(mode_address(band), mode);
    model_act(ACT_GAIN, band, {32'd0, gain});
    model_act(ACT_MODE, band, {32'd0, mode});
  endtask

  task automatic obs_enable(bit enable);
    apb_write(REG_OBS_CTRL, {31'd0, enable});
    model_act(ACT_OBS_ENABLE, 0, {63'd0, enable});
  endtask

  // --------------------------------------------------------- run steps ---
  logic [31:0] gain_default = {5'd2, 5'd0, 5'd4, 5'd1, 5'd3, 5'd0};
  logic [31:0] mode_default = {15'd0, 5'd4, 4'd3, 5'd14, 1'b1, 1'b1, 1'b0};

  // Common start: codes, signal, observables and loop settings
  task automatic begin_traffic(bit all_bands_tracking = 1'b1);
    apb_expect(REG_ID, 32'h43484D01, 32'hffff_ffff, "ID");
    load_memory_codes();
    make_satellites();
    era_offset = signal_time;
    model_block = 0;
    model_on  = 1'b1;
    source_on = 1'b1;
    obs_enable(1'b1);
    for (int b = 0; b < BANDS; b++)
      set_gain_mode(b, gain_default ^ (b << 5), mode_default ^ (b & 1));
  endtask

  // A channel enters under hold, so that its starting rates are written
  // before its first update.
  // A channel that does not track stays held, so that its rates stay as
  // committed.
  task automatic start_channel(int band, int slot, channel_t ch, int unsigned block,
                               bit tracking = 1'b1);
    int n;
    n = CHANNELS * band + slot;
    note($sformatf("band %0d channel %0d %0s from block %0d", band, slot,
                   ch.enable ? "starts" : "is configured disabled", block));
    hold_bits[n] = 1'b1;
    write_hold();
    stage(band, ch);
    commit(band, slot, block);
    if (ch.enable && tracking)
      write_start_rates(band, slot, ch);
    if (tracking) begin
      hold_bits[n] = 1'b0;
      write_hold();
    end
  endtask

  // The source stops, the last rounds and records drain, and the model
  // catches up with every complete block.
  task automatic end_traffic();
    logic [31:0] status;
    logic [31:0] lost;
    source_on = 1'b0;
    core_cycles(2600);
    model_lag = 0;
    while (model_block < current_block())
      @(negedge smp_clk);
    core_cycles(1500);
    apb_read(REG_OBS_LOST, lost);
    apb_read(REG_STATUS, status);
    note($sformatf("OBS_LOST %0d, STATUS 0x%08x", lost, status));
    compare_final();
    $display("records: %0d received, %0d expected, %0d compared; updates %0d, abandoned %0d; enabled passes %0d",
             records_received, model.records_expected, records_compared, model.updates,
             model.updates_abandoned, model.bands[0].passes_enabled + model.bands[1].passes_enabled
             + model.bands[2].passes_enabled + model.bands[3].passes_enabled);
    check(records_compared > 0 || model.records_expected == 0, "no record compared");
  endtask

  task automatic expect_status(logic [31:0] expected, logic [31:0] mask, string what);
    apb_expect(REG_STATUS, expected, mask, what);
  endtask

  task automatic read_band_status(int band, output logic [63:0] status);
    read64(band_address(band, BAND_STATUS), status);
  endtask

  // Longest pass of every band, from the status word
  task automatic report_pass_cycles();
    logic [63:0] status;
    int          longest;
    string       fields;
    bit          exact;
    longest = 0;
    fields  = "";
    exact   = 1'b1;
    for (int b = 0; b < BANDS; b++) begin
      read_band_status(b, status);
      fields = {fields, $sformatf(" %0d", status[15:9])};
      if (int'(status[15:9]) > longest)
        longest = status[15:9];
      if (int'(status[15:9]) != PASS_CYCLES_LIMIT)
        exact = 1'b0;
    end
    $display("FIGURE pass_cycles %0d", longest);
    check(longest > 0 && longest <= PASS_CYCLES_LIMIT,
          $sformatf("longest pass of bands 0 to 3:%s cycles, limit %0d", fields, PASS_CYCLES_LIMIT));

    // Passes run in fixed 68-cycle windows, so every band that ran a round reads 68
    check(exact, $sformatf("longest pass of bands 0 to 3:%s cycles, expected %0d each", fields, PASS_CYCLES_LIMIT));
  endtask

  // ---------------------------------------------------------------- runs ---
  task automatic run_enable();
    channel_t ch;
    int unsigned block;

    begin_traffic();

    // one channel, then its neighbour in the next slot
    wait_block_offset(4, 60);
    block = current_block() + 2;
    start_channel(0, 5, channel_for(satellites[0][0], block, 0.1, 0.05, 0.0, 130), block);
    wait_samples(BLOCK_SAMPLES * (block + 3));
    wait_block_offset(4, 60);
    block = current_block() + 2;
    start_channel(0, 6, channel_for(satellites[0][1], block, -0.2, 0.0, 1.0e-5, 150), block);
    wait_samples(BLOCK_SAMPLES * (block + 3));

    // a disabled channel is configured, then enabled
    wait_block_offset(4, 60);
    block = current_block() + 2;
    ch = channel_for(satellites[0][2], block, 0.0, 0.0, 0.0, 200);
    ch.enable = 1'b0;
    start_channel(0, 9, ch, block);
    wait_samples(BLOCK_SAMPLES * (block + 2));
    wait_block_offset(4, 60);
    block = current_block() + 2;
    start_channel(0, 9, channel_for(satellites[0][2], block, 0.0, 0.0, 0.0, 200), block);
    wait_samples(BLOCK_SAMPLES * (block + 3));

    // channel 5 stops with stale live sums and enters again
    wait_block_offset(4, 60);
    block = current_block() + 2;
    ch = channel_for(satellites[0][0], block, 0.0, 0.0, 0.0, 400);
    ch.enable = 1'b0;
    start_channel(0, 5, ch, block);
    wait_samples(BLOCK_SAMPLES * (block + 2));
    wait_block_offset(4, 60);
    block = current_block() + 2;
    start_channel(0, 5, channel_for(satellites[0][3], block, 0.3, 0.2, 0.0, 140), block);
    wait_samples(BLOCK_SAMPLES * (block + 4));

    end_traffic();
    expect_status(32'h0, 32'h3f1, "no error flags");
  endtask

  // Workload channel plan: slot s of a band follows satellite s / 4, with
  // offsets and integration lengths that put boundaries all over the pass.
  int unsigned int_lengths[8] = '{130, 250, 480, 310, 1000, 145, 740, 370};

  function automatic channel_t workload_channel(int band, int slot, int unsigned block,
                                                int unsigned length);
    return channel_for(satellites[band][slot / 4], block, 0.04 * (slot % 4) - 0.05,
                       0.03 * slot, 2.0e-6 * (slot % 3), length);
  endfunction

  // Every channel of every band is committed, one channel per band at a
  // time, because a band holds a single pending commit. The loops of
  // channels that track start under hold with their rates written.
  task automatic start_all_channels(bit tracking, int unsigned length_override = 0,
                                    int slots = CHANNELS);
    int unsigned done_at[BANDS];
    hold_bits = '1;
    write_hold();
    for (int b = 0; b < BANDS; b++)
      done_at[b] = 0;

    for (int slot = 0; slot < slots; slot++) begin
      for (int b = 0; b < BANDS; b++) begin
        channel_t    ch;
        int unsigned block;
        int unsigned length;
        wait_samples(done_at[b]);
        length = length_override != 0 ? length_override : int_lengths[(slot + b) % 8];
        block  = current_block() + 2;
        ch     = workload_channel(b, slot, block, length);
        stage(b, ch);

        // Staging can run into the next block. The record is then staged
        // again, so that the commit stays two blocks ahead.
        if (current_block() + 2 != block) begin
          block = current_block() + 2;
          ch    = workload_channel(b, slot, block, length);
          stage(b, ch);
        end
        commit(b, slot, block);
        done_at[b] = BLOCK_SAMPLES * (block + 1) + 12 * (slot + 2) + 40;
        if (tracking)
          write_start_rates(b, slot, ch);
      end
      if (tracking) begin
        for (int b = 0; b < BANDS; b++)
          hold_bits[CHANNELS * b + slot] = 1'b0;
        write_hold();
      end
      note($sformatf("slot %0d committed in every band", slot));
    end
  endtask

  // Internal epoch at a chosen distance from a time preset
  task automatic preset_time(logic [47:0] time_value, int unsigned epoch_distance,
                             int unsigned pps_distance, bit epochs, bit pulses);
    int unsigned sample;
    logic [47:0] epoch_next;
    logic [47:0] pps_next;
    pause_source();
    sample = samples_taken();
    write64(REG_TIME, {16'd0, time_value});
    epoch_next = time_value + epoch_distance;
    pps_next   = time_value + pps_distance;
    write64(REG_EPOCH_NEXT, {16'd0, epoch_next});
    write64(REG_PPS_NEXT, {16'd0, pps_next});
    apb_write(REG_TB_CTRL, {29'd0, pulses, 1'b0, epochs});
    time_origin_sample = sample;
    time_origin_value  = time_value;
    source_on = 1'b1;
  endtask

  int unsigned time_origin_sample = 0;
  logic [47:0] time_origin_value  = '0;

  // Internal epochs that the bench expects, in samples of the current count
  task automatic expect_epochs(logic [47:0] first_time, int unsigned period, int count);
    for (int k = 0; k < count; k++) begin
      logic [47:0] epoch_time;
      int unsigned sample;
      epoch_time = first_time + 48'(k * period);
      sample = time_origin_sample + 32'(epoch_time - time_origin_value);
      model.add_epoch(sample, epoch_time);
    end
  endtask

  task automatic run_workload();
    int unsigned last_block;
    begin_traffic();
    apb_write(REG_EPOCH_PERIOD, 32'd4096);
    start_all_channels(1'b1);

    // all 64 channels track, with one internal epoch in the middle
    preset_time(48'h0000_1234_5678, 3 * BLOCK_SAMPLES + 77, 48'h100000, 1'b1, 1'b0);
    expect_epochs(48'h0000_1234_5678 + 3 * BLOCK_SAMPLES + 77, 4096, 1);
    last_block = current_block() + 8;
    wait_samples(BLOCK_SAMPLES * last_block);
    apb_write(REG_TB_CTRL, 32'd0);
    end_traffic();
    expect_status(32'h0, 32'h3f1, "no error flags");
    report_pass_cycles();
  endtask

  // Record on a satellite whose first pass moves the prompt into a new chip
  // at the given sample (256 for sample 0 of the next block), with the count
  // set so that this chip completes the integration. The chip offset is
  // searched, because the fraction decides where the chip edges fall.
  function automatic channel_t edge_channel(chm_satellite sat, int unsigned block, int sample,
                                            int unsigned length);
    channel_t ch;
    for (int step = 0; step < 400; step++) begin
      ch = channel_for(sat, block, 0.0113 * step, 0.0, 0.0, length);
      if (chips_entered(ch, sample) > chips_entered(ch, sample - 1)) begin
        ch.int_count = length - chips_entered(ch, sample);
        return ch;
      end
    end
    fail($sformatf("no chip offset puts a chip edge at sample %0d", sample));
    return ch;
  endfunction

  function automatic bit has_boundary(int n, int sample);
    foreach (model.boundaries[n][k])
      if (model.boundaries[n][k] == sample)
        return 1'b1;
    return 1'b0;
  endfunction

  // Boundaries on both edges of a block, and the refused short integration.
  // Slot 0 of each band completes its first integration between samples
  // 255 and 0, so its second pass has its boundary at sample 0, and slot 15
  // completes it at sample 255.
  task automatic run_boundary();
    channel_t    ch;
    int unsigned block;
    logic [63:0] word;
    logic [63:0] band_status;
    logic [31:0] status;

    begin_traffic();

    for (int b = 0; b < BANDS; b++) begin
      wait_block_offset(4, 80);
      block = current_block() + 2;
      start_channel(b, 0, edge_channel(satellites[b][0], block, 256, 300), block);
      wait_samples(BLOCK_SAMPLES * (block + 1) + 60);
      block = current_block() + 2;
      start_channel(b, 15, edge_channel(satellites[b][1], block, 255, 200), block);
      wait_samples(BLOCK_SAMPLES * (block + 1) + 240);
    end

    // a count past the length, and a count equal to it, end the first
    // integration at sample 0 at once
    wait_block_offset(4, 80);
    block = current_block() + 2;
    ch = channel_for(satellites[2][3], block, 0.0, 0.0, 0.0, 130);
    ch.int_count = 300;
    start_channel(2, 7, ch, block);
    wait_samples(BLOCK_SAMPLES * (block + 1) + 200);
    block = current_block() + 2;
    ch = channel_for(satellites[3][2], block, 0.0, 0.0, 0.0, 131);
    ch.int_count = 131;
    start_channel(3, 8, ch, block);
    wait_samples(BLOCK_SAMPLES * (block + 1) + 200);

    // an integration under 130 chips is refused at the staging write, and
    // one of 130 is taken
    apb_write(REG_STATUS, 32'hffff_ffff);
    word = staged[1][1];
    word[19:0] = 20'd129;
    write_staging(1, 1, word, 1'b0);
    read64(band_address(1, BAND_STAGING + 1), word);
    check(word === staged[1][1], $sformatf("staging word 1 took int_length 129: 0x%016x", word));
    read_band_status(1, band_status);
    check(band_status[5] === 1'b1, $sformatf("refused staging write left band 1 status 0x%016x", band_status));
    apb_read(REG_STATUS, status);
    check(status[5] === 1'b1, $sformatf("refused staging write raised no band error, STATUS 0x%08x", status));
    write64(band_address(1, BAND_STATUS), 64'h20);
    apb_write(REG_STATUS, 32'hffff_ffff);
    word = staged[1][1];
    word[19:0] = 20'd130;
    write_staging(1, 1, word);
    read64(band_address(1, BAND_STAGING + 1), word);
    check(word === staged[1][1], $sformatf("staging word 1 refused int_length 130: 0x%016x", word));
    read_band_status(1, band_status);
    check(band_status[5] === 1'b0, $sformatf("staging write of int_length 130 left band 1 status 0x%016x",
                                             band_status));

    wait_samples(BLOCK_SAMPLES * (current_block() + 6));
    end_traffic();
    expect_status(32'h0, 32'h3f1, "no error flags");
    for (int b = 0; b < BANDS; b++) begin
      check(has_boundary(CHANNELS * b, 0), $sformatf("band %0d slot 0 had no boundary at sample 0", b));
      check(has_boundary(CHANNELS * b + 15, 255), $sformatf("band %0d slot 15 had no boundary at sample 255", b));
    end
    check(has_boundary(CHANNELS * 2 + 7, 0) && has_boundary(CHANNELS * 3 + 8, 0),
          "a count at or past the length gave no boundary at sample 0");
  endtask

  // Internal epochs across the 48-bit wrap, PPS timing and width, and one
  // external epoch. Every band must latch the same sample.
  event        pps_rose;
  int          pps_rises    = 0;
  int          pps_width    = 0;
  int          pps_high     = 0;
  int unsigned pps_sample[$];

  always @(core_strobe) begin
    if (core_rst_n === 1'b1 && obs_check_on) begin
      if (pps_out === 1'b1) begin
        if (pps_high == 0) begin
          ->pps_rose;
          pps_rises++;
          pps_sample.push_back(samples_taken());
        end
        pps_high++;
      end else if (pps_high != 0) begin
        pps_width = pps_high;
        pps_high  = 0;
      end
    end
  end

  task automatic run_epoch();
    int unsigned block;
    logic [47:0] preset;
    logic [63:0] word;
    int unsigned due;
    int          rises;

    begin_traffic();

    // bands 0 and 1 track BPSK alone, so their shaped taps correct the code
    // taps
    for (int b = 0; b < 2; b++)
      set_gain_mode(b, gain_default ^ (b << 5), mode_default ^ (b & 1) ^ 32'h4);
    for (int b = 0; b < BANDS; b++) begin
      wait_block_offset(4, 80);
      block = current_block() + 2;
      start_channel(b, 3 + b, channel_for(satellites[b][b], block, 0.01, 0.02, 0.0, 1000), block);
    end
    wait_block_offset(4, 80);
    block = current_block() + 2;
    start_channel(0, 0, channel_for(satellites[0][1], block, 0.02, 0.0, 0.0, 1000), block);
    wait_samples(BLOCK_SAMPLES * (block + 1) + 200);

    // preset 2,000 samples before the wrap; epochs every 4,096 samples,
    // the second one past the wrap, and a PPS just past the wrap
    apb_write(REG_EPOCH_PERIOD, 32'd4096);
    apb_write(REG_PPS_PERIOD, 32'd4096);
    apb_write(REG_PPS_WIDTH, 32'd100);
    preset = 48'hFFFF_FFFF_F830;
    preset_time(preset, 1000, 2100, 1'b1, 1'b1);
    expect_epochs(preset + 1000, 4096, 2);
    due = time_origin_sample + 2100;
    read64(REG_TIME, word);
    check(word[63:48] == 0, "TIME bits above 47 set");
    wait_samples(time_origin_sample + 2100 + 4096 + 2 * BLOCK_SAMPLES);
    apb_write(REG_TB_CTRL, 32'd0);
    read64(REG_EPOCH_TIME, word);
    check(word === {16'd0, preset + 48'd5096}, $sformatf("EPOCH_TIME 0x%012x after the wrap", word));
    check(pps_rises >= 2, $sformatf("%0d PPS pulses, expected 2", pps_rises));
    check(pps_width == 100, $sformatf("PPS width %0d cycles, expected 100", pps_width));
    if (pps_sample.size() > 0)
      check(pps_sample[0] >= due && pps_sample[0] <= due + 8,
            $sformatf("first PPS at sample %0d, due at sample %0d", pps_sample[0], due));
    if (pps_sample.size() > 1)
      check(pps_sample[1] >= due + 4096 && pps_sample[1] <= due + 4096 + 8,
            $sformatf("second PPS at sample %0d, due at sample %0d", pps_sample[1], due + 4096));

    // PPS sum across the wrap: a pulse 500 samples before it moves PPS_NEXT
    // past it
    preset_time(preset, 1000000, 1500, 1'b0, 1'b1);
    rises = pps_rises;
    due   = time_origin_sample + 1500;
    wait_samples(due + 64);
    apb_write(REG_TB_CTRL, 32'd0);
    read64(REG_PPS_NEXT, word);
    check(word === {16'd0, preset + 48'd5596}, $sformatf("PPS_NEXT 0x%012x after the wrap", word));
    check(pps_rises == rises + 1, $sformatf("%0d PPS pulses before the wrap, expected 1", pps_rises - rises));
    if (pps_rises > rises)
      check(pps_sample[$] >= due && pps_sample[$] <= due + 8,
            $sformatf("PPS before the wrap at sample %0d, due at sample %0d", pps_sample[$], due));

    // external epochs, taken at the time and sample that stand when the
    // rising level is seen
    for (int k = 0; k < 2; k++) begin
      int unsigned rise;
      int unsigned sample;
      apb_write(REG_TB_CTRL, 32'd3);
      wait_block_offset(100 + 20 * k, 140);
      @(negedge core_clk);
      epoch_in = 1'b1;
      rise     = samples_taken();
      core_cycles(3 + 20 * k);
      epoch_in = 1'b0;
      core_cycles(4);
      read64(REG_EPOCH_TIME, word);
      sample = time_origin_sample + 32'(word[47:0] - time_origin_value);
      check(sample <= rise && sample + 16 >= rise && sample % 4 == 0,
            $sformatf("external epoch at sample %0d (EPOCH_TIME 0x%012x), pin rose at sample %0d",
                      sample, word[47:0], rise));
      model.add_epoch(sample, word[47:0]);
      apb_write(REG_TB_CTRL, 32'd0);
      wait_samples(BLOCK_SAMPLES * (current_block() + 2));
    end

    // an internal epoch on sample 0 of a block, after epochs in later
    // words, which the first pass of its round latches in its first word
    pause_source();
    due = 3 * BLOCK_SAMPLES - block_offset();
    preset = 48'h0000_0400_0000;
    preset_time(preset, due, 1 << 22, 1'b1, 1'b0);
    expect_epochs(preset + 48'(due), 4096, 1);
    wait_samples(time_origin_sample + due + 3 * BLOCK_SAMPLES);
    apb_write(REG_TB_CTRL, 32'd0);

    wait_samples(BLOCK_SAMPLES * (current_block() + 2));
    end_traffic();
    expect_status(32'h0, 32'h3f1, "no error flags");
  endtask

  // All 64 epoch records arrive while obs_tready is low for a whole round
  // across the epoch, then a long stall loses records that OBS_LOST counts.
  task automatic run_backpressure();
    logic [31:0] lost;
    begin_traffic();
    apb_write(REG_EPOCH_PERIOD, 32'd4096);
    start_all_channels(1'b0, 1600);
    preset_time(48'h0000_0001_0000, 2 * BLOCK_SAMPLES + 100, 48'h100000, 1'b1, 1'b0);
    expect_epochs(48'h0000_0001_0000 + 2 * BLOCK_SAMPLES + 100, 4096, 1);
    wait_samples(time_origin_sample + 2 * BLOCK_SAMPLES + 20);
    obs_ready_low  = 1088;
    obs_ready_mode = 2;
    wait_samples(time_origin_sample + 5 * BLOCK_SAMPLES);
    apb_write(REG_TB_CTRL, 32'd0);
    apb_read(REG_OBS_LOST, lost);
    check(lost == 0, $sformatf("OBS_LOST %0d after a 1,088-cycle stall", lost));
    for (int n = 0; n < BANDS * CHANNELS; n++)
      check(received[n / CHANNELS][n % CHANNELS][1].size() == 1,
            $sformatf("band %0d channel %0d: %0d epoch records", n / CHANNELS, n % CHANNELS,
                      received[n / CHANNELS][n % CHANNELS][1].size()));

    // random ready, then a stall of three blocks
    obs_ready_mode = 1;
    wait_samples(BLOCK_SAMPLES * (current_block() + 3));
    obs_ready_low  = 3 * 1471;
    obs_ready_mode = 2;
    wait_samples(BLOCK_SAMPLES * (current_block() + 5));
    lossy = 1'b1;
    end_traffic();
    apb_read(REG_OBS_LOST, lost);
    check(lost == records_skipped, $sformatf("OBS_LOST %0d, model skipped %0d records", lost, records_skipped));
  endtask

  // ------------------------------------------------------------ reassign ---
  // An access that the slave refuses, with zero read data
  task automatic expect_refused(bit write, int unsigned address, logic [31:0] data, string what);
    logic [31:0] read_data;
    bit          error;
    apb_access(write, address, data, read_data, error);
    check(error && read_data == 0,
          $sformatf("%s 0x%04x (%s): PSLVERR %0d, PRDATA 0x%08x", write ? "write" : "read", address,
                    what, error, read_data));
  endtask

  // Rate update written over APB as the tracking engine would write it
  task automatic write_rate_update(int band, int channel, int unsigned block, word_t rates[2]);
    word_t second;
    second = {16'd0, 16'(block - block_base), rates[1][31:0]};
    write64(band_address(band, BAND_RATE + 2 * channel), rates[0]);
    write64(band_address(band, BAND_RATE + 2 * channel + 1), second);
    model_act(ACT_ARM, CHANNELS * band + channel, rates[0], second);
  endtask

  // A reassignment whose hold is released as soon as the starting rates are
  // written, so that the previous signal's last dumps reach the engine
  // unheld. The new signal integrates 1,000 chips, so its first dump comes
  // about eight blocks after the start block, and until then the loop state
  // must stay as written.
  task automatic release_before_start(int band, int channel, chm_satellite sat);
    int          n;
    int unsigned start;
    channel_t    ch;
    logic [63:0] band_status;
    logic [63:0] word;
    word_t       expected[4];

    n = CHANNELS * band + channel;
    wait_block_offset(4, 40);
    start = current_block() + 2;
    hold_bits[n] = 1'b1;
    write_hold();
    write64(band_address(band, BAND_STATUS), 64'hFE);
    ch = channel_for(sat, start, 0.0, 0.0, 0.0, 1000);
    stage(band, ch);
    commit(band, channel, start, 1'b0);
    write_start_rates(band, channel, ch);
    hold_bits[n] = 1'b0;
    write_hold();

    for (int w = 0; w < 4; w++)
      expected[w] = start_word(ch, w);
    wait_samples(BLOCK_SAMPLES * (start + 3));
    read_band_status(band, band_status);
    check(band_status[1] === 1'b1 && band_status[4] === 1'b0
          && 16'(band_status[31:16] - 16'(start - block_base)) inside {[16'd1 : 16'd3]},
          $sformatf("band %0d status 0x%016x after an early release, start block %0d", band, band_status, start));
    for (int w = 0; w < 4; w++) begin
      read64(loop_address(4 * n + w), word);
      check(word === expected[w],
            $sformatf("loop word %0d of channel %0d before its first dump after an early release: 0x%016x, written 0x%016x",
                      w, n, word, expected[w]));
    end
  endtask

  // ------------------------------------------------ lost reassignment ---
  // Loop word of a channel whose starting rates were written and which has
  // made no update since
  function automatic word_t start_word(channel_t ch, int w);
    case (w)
      0:       return {16'd0, 48'(longint'(signed'(ch.carrier_rate)) * 64'sd65536)};
      1:       return {16'd0, 48'(longint'(ch.code_rate) * 64'sd65536)};
      2:       return {16'd0, 48'(longint'(ch.sub_rate) * 64'sd65536)};
      default: return '0;
    endcase
  endfunction

  // Steps 1 to 3 of a reassignment (Tracking Engine Specification, Section
  // 5.5). A refused commit has its flag cleared and is written again for a
  // later block. The model learns of the commit only while it runs.
  task automatic reassign_commit(int band, int channel, chm_satellite sat, int unsigned int_length,
                                 output int unsigned start, output channel_t ch);
    int          n;
    logic [63:0] status;

    n = CHANNELS * band + channel;
    hold_bits[n] = 1'b1;
    write_hold();
    write64(band_address(band, BAND_STATUS), 64'h1A);
    forever begin
      start = current_block() + 2;
      ch    = channel_for(sat, start, 0.0, 0.0, 0.0, int_length);
      stage(band, ch);
      commit(band, channel, start, 1'b0);
      read_band_status(band, status);
      if (status[4] !== 1'b1)
        break;
      write64(band_address(band, BAND_STATUS), 64'h10);
    end
    check(status[0] === 1'b1, $sformatf("band %0d status 0x%016x after the commit of channel %0d for block %0d",
                                        band, status, channel, start));
    if (model_on)
      model_commit(band, channel, start);
    write_start_rates(band, channel, ch);
  endtask

  // Step 4 up to its outcome: the load with round block start + 2 or later,
  // or the restart or commit error flag
  task automatic await_load(int band, int unsigned start, output logic [63:0] status);
    do
      read_band_status(band, status);
    while (status[3] !== 1'b1 && status[4] !== 1'b1
           && !(status[1] === 1'b1 && status[0] === 1'b0
                && 16'(status[31:16] - 16'(start - block_base)) inside {[16'd2 : 16'd8]}));
  endtask

  task automatic expect_start_words(int band, int channel, channel_t ch, string when);
    int          n;
    logic [63:0] word;
    n = CHANNELS * band + channel;
    for (int w = 0; w < 4; w++) begin
      read64(loop_address(4 * n + w), word);
      check(word === start_word(ch, w),
            $sformatf("loop word %0d of channel %0d %s: 0x%016x, written 0x%016x", w, n, when, word,
                      start_word(ch, w)));
      if (model_on)
        check(word === model.loop_words[n][w],
              $sformatf("loop word %0d of channel %0d %s: 0x%016x, model 0x%016x", w, n, when, word,
                        model.loop_words[n][w]));
    end
  endtask

  // A commit lost after acceptance keeps the clear that its acceptance made,
  // and the channel stays on its previous record (Band Control Space,
  // Section 1.4).
  task automatic expect_commit_lost(int band, int channel, channel_t ch, logic [63:0] status, bit restart);
    check(status[0] === 1'b0 && status[1] === 1'b0 && status[3] === restart && status[4] === !restart
          && status[48 + channel] === 1'b1,
          $sformatf("band %0d status 0x%016x after channel %0d's commit was %s", band, status, channel,
                    restart ? "cleared by a restart" : "dropped"));
    expect_start_words(band, channel, ch, "after its commit was lost");
  endtask

  // The procedure retried until the load shows, then the hold released and
  // the loop state checked before the new signal's first dump
  task automatic reassign_retry(int band, int channel, chm_satellite sat, bit margin);
    int unsigned start;
    channel_t    ch;
    logic [63:0] status;

    write64(band_address(band, BAND_STATUS), 64'h1E);
    wait_block_offset(4, 40);
    reassign_commit(band, channel, sat, 1000, start, ch);
    await_load(band, start, status);
    check(status[1] === 1'b1 && status[0] === 1'b0 && status[4:3] === 2'b00,
          $sformatf("band %0d status 0x%016x after the repeated commit of channel %0d for block %0d",
                    band, status, channel, start));
    if (margin) begin
      release_after_start(band, channel, start);
    end else begin
      hold_bits[CHANNELS * band + channel] = 1'b0;
      write_hold();
    end
    wait_samples(BLOCK_SAMPLES * (start + 5));
    expect_start_words(band, channel, ch, "three blocks after the release");
  endtask

  // Band 0's tracking channel 1 is given a new signal, and a restart of the
  // ring clears the accepted commit before its load. The model follows.
  task automatic reassign_across_restart();
    int unsigned start;
    channel_t    ch;
    logic [63:0] status;

    wait_block_offset(4, 40);
    reassign_commit(0, 1, satellites[0][3], 1000, start, ch);
    wait_block_offset(RESET_OFFSET, RESET_OFFSET);
    check(current_block() <= start,
          $sformatf("restart in block %0d, after the load of block %0d", current_block(), start));
    note($sformatf("smp_rst_n with channel 1's commit for block %0d pending", start));
    model_cut_round();
    smp_rst_n = 1'b0;
    model.ring_restart();
    smp_cycles(3);
    @(negedge apb_clk);
    smp_rst_n   = 1'b1;
    era_offset  = signal_time;
    model_block = 0;
    block_base  = 0;

    // block numbers of the old count no longer order the dumps
    for (int k = 0; k < BANDS * CHANNELS; k++) begin
      release_watch[k] = 1'b0;
      dump_arrival[k].delete();
    end

    await_load(0, start, status);
    expect_commit_lost(0, 1, ch, status, 1'b1);
    for (int b = 1; b < BANDS; b++)
      write64(band_address(b, BAND_STATUS), 64'h8);
    apb_write(REG_STATUS, 32'hffff_ffff);
    wait_samples(BLOCK_SAMPLES);
    reassign_retry(0, 1, satellites[0][3], 1'b1);
  endtask

  // Refusals of the register map, and values read back from every kind of
  // register, with both APB holding registers kept through refusals
  task automatic check_register_map();
    int unsigned holes[7] = '{'h0024, 'h0048, 'h00FC, 'h0128, 'h1000, 'h2800, 'h3FFC};
    logic [31:0] patterns[8] = '{32'h8A51_C3E7, 32'h1F2E_3D4C, 32'h7B6A_5948, 32'hC0FF_EE11,
                                 32'h0246_8ACE, 32'hFDB9_7531, 32'h5A5A_A5A5, 32'h3C3C_C3C3};
    logic [63:0] word;
    logic [63:0] expected;
    word_t       record[16];
    int          n;

    foreach (holes[k]) begin
      expect_refused(1'b0, holes[k], 32'h0, "outside the map");
      expect_refused(1'b1, holes[k], 32'hFFFF_FFFF, "outside the map");
    end
    apb_expect(REG_ID + 3, 32'h43484D01, 32'hffff_ffff, "ID with address bits [1:0] set");
    expect_refused(1'b1, REG_ID, 32'h0, "read-only ID");
    expect_refused(1'b1, REG_SAMPLE, 32'h0, "read-only SAMPLE");
    expect_refused(1'b1, REG_EPOCH_TIME + 4, 32'h0, "read-only EPOCH_TIME");
    apb_expect(REG_ID, 32'h43484D01, 32'hffff_ffff, "ID after a refused write");

    // periods: 4,095 is refused and changes nothing, 4,096 is taken
    apb_write(REG_EPOCH_PERIOD, 32'd5000);
    apb_write(REG_PPS_PERIOD, 32'd6000);
    expect_refused(1'b1, REG_EPOCH_PERIOD, 32'd4095, "period below 4,096");
    expect_refused(1'b1, REG_PPS_PERIOD, 32'd4095, "period below 4,096");
    apb_expect(REG_EPOCH_PERIOD, 32'd5000, 32'hffff_ffff, "EPOCH_PERIOD after a refused write");
    apb_expect(REG_PPS_PERIOD, 32'd6000, 32'hffff_ffff, "PPS_PERIOD after a refused write");
    apb_write(REG_EPOCH_PERIOD, 32'd4096);
    apb_write(REG_PPS_PERIOD, 32'hFFFF_F000);
    apb_expect(REG_EPOCH_PERIOD, 32'd4096, 32'hffff_ffff, "EPOCH_PERIOD");
    apb_expect(REG_PPS_PERIOD, 32'hFFFF_F000, 32'hffff_ffff, "PPS_PERIOD");
    apb_write(REG_EPOCH_PERIOD, 32'h0000_4FEC);
    apb_write(REG_PPS_PERIOD, 32'h0138_31E0);

    // a refused wide access leaves the write and read holding registers
    apb_write(band_address(3, BAND_STAGING + 15), 32'h1357_9BDF);
    expect_refused(1'b1, REG_EPOCH_TIME, 32'hDEAD_BEEF, "read-only EPOCH_TIME");
    apb_write(band_address(3, BAND_STAGING + 15) + 4, 32'h2468_ACE0);
    staged[3][15] = 64'h2468_ACE0_1357_9BDF;
    apb_expect(band_address(3, BAND_STAGING + 15), 32'h1357_9BDF, 32'hffff_ffff, "staging word 15 low");
    expect_refused(1'b0, holes[0], 32'h0, "outside the map");
    apb_expect(band_address(3, BAND_STAGING + 15) + 4, 32'h2468_ACE0, 32'hffff_ffff, "staging word 15 high");

    // plain registers
    for (int b = 0; b < BANDS; b++)
      set_gain_mode(b, patterns[2 * b], patterns[2 * b + 1]);
    for (int b = 0; b < BANDS; b++) begin
      apb_expect(gain_address(b), patterns[2 * b], 32'hffff_ffff, "GAIN");
      apb_expect(mode_address(b), patterns[2 * b + 1], 32'hffff_ffff, "MODE");
    end
    for (int b = 0; b < BANDS; b++)
      set_gain_mode(b, gain_default ^ (b << 5), mode_default ^ (b & 1));
    hold_bits = {patterns[5], patterns[2]};
    write_hold();
    apb_expect(REG_HOLD_LO, patterns[2], 32'hffff_ffff, "HOLD_LO");
    apb_expect(REG_HOLD_HI, patterns[5], 32'hffff_ffff, "HOLD_HI");
    apb_write(REG_TB_CTRL, 32'hFFFF_FFFA);
    apb_expect(REG_TB_CTRL, 32'h0000_0002, 32'hffff_ffff, "TB_CTRL, unused bits read as zero");
    apb_write(REG_TB_CTRL, 32'h0);
    apb_write(REG_PPS_WIDTH, 32'h0001_2345);
    apb_expect(REG_PPS_WIDTH, 32'h0000_2345, 32'h0000_ffff, "PPS_WIDTH");
    apb_write(REG_PPS_WIDTH, 32'h0000_2DF0);
    apb_expect(REG_OBS_CTRL, 32'h1, 32'h1, "OBS_CTRL");
    apb_expect(REG_SAMPLE, 32'h0, 32'hFFFC_0000, "SAMPLE above bit 17");

    // 48-bit time registers: bits [63:48] are ignored on write and read as zero
    write64(REG_EPOCH_NEXT, 64'hFFFF_8765_4321_ABCD);
    write64(REG_PPS_NEXT, 64'h5A5A_0123_4567_89AB);
    read64(REG_EPOCH_NEXT, word);
    check(word === 64'h0000_8765_4321_ABCD, $sformatf("EPOCH_NEXT read 0x%016x", word));
    read64(REG_PPS_NEXT, word);
    check(word === 64'h0000_0123_4567_89AB, $sformatf("PPS_NEXT read 0x%016x", word));

    // a held channel's loop state reads back every bit written
    n = CHANNELS * 3 + 14;
    hold_bits[n] = 1'b1;
    write_hold();
    for (int w = 0; w < 4; w++) begin
      word = {patterns[w + 4] ^ (32'h0200_0000 << w), patterns[w]};
      write64(loop_address(4 * n + w), word);
      model_act(ACT_LOOP_WRITE, 4 * n + w, word);
      read64(loop_address(4 * n + w), expected);
      check(expected === word, $sformatf("loop word %0d of channel %0d read 0x%016x, wrote 0x%016x",
                                         w, n, expected, word));
    end
    hold_bits = '0;
    write_hold();

    // other accesses between the halves of a read leave the read holding
    // register
    for (int k = 0; k < 2; k++) begin
      word = (k == 0) ? 64'h0000_0000_A5A5_0F0F : 64'hFFFF_FFFF_5A5A_F0F0;
      write_staging(3, 14, word);
      apb_expect(band_address(3, BAND_STAGING + 14), word[31:0], 32'hffff_ffff, "staging word 14 low");
      apb_write(REG_PPS_WIDTH, 32'h0000_2DF0);
      apb_expect(REG_TB_CTRL, 32'h0, 32'hffff_ffff, "TB_CTRL");
      set_gain_mode(1, gain_default ^ (1 << 5), mode_default ^ 1);
      expect_refused(1'b0, holes[1], 32'h0, "outside the map");
      apb_expect(band_address(3, BAND_STAGING + 14) + 4, word[63:32], 32'hffff_ffff,
                 "staging word 14 high after other accesses");
    end

    // band 3's staging record reads back every bit written
    for (int w = 0; w < 16; w++) begin
      record[w] = {patterns[(w + 3) % 8] ^ {w[0], 6'd0, w[1], 24'd0}, patterns[w % 8] ^ 32'(w)};
      if (w == 1)
        record[w][19:0] = 20'd130 + 20'(w);
      write_staging(3, w, record[w]);
    end
    for (int w = 0; w < 16; w++) begin
      read64(band_address(3, BAND_STAGING + w), word);
      check(word === record[w], $sformatf("band 3 staging word %0d read 0x%016x, wrote 0x%016x",
                                          w, word, record[w]));
    end
  endtask

  // Staging writes while a commit is pending, a channel given a new signal
  // with and without the hold, and a channel disabled and enabled again
  // within three blocks, all in band 0. Band 2 counts dropped updates.
  task automatic run_reassign();
    channel_t    ch;
    record_t     refused_record;
    int unsigned block;
    int unsigned start;
    logic [63:0] band_status;
    logic [63:0] earlier;
    word_t       rates[2];
    int unsigned starts[BANDS];
    channel_t    held[BANDS];
    channel_t    moved;

    begin_traffic();
    check_register_map();

    // channel 3's record is committed, and channel 4's staging writes that
    // follow at once are refused while the commit is pending
    wait_block_offset(4, 40);
    block = current_block() + 2;
    ch = channel_for(satellites[0][3], block, 0.05, 0.0, 0.0, 150);
    hold_bits[3] = 1'b1;
    hold_bits[4] = 1'b1;
    write_hold();
    write64(band_address(0, BAND_STATUS), 64'hFE);
    stage(0, ch);
    commit(0, 3, block);
    refused_record = pack_record(channel_for(satellites[0][0], block, -0.1, 0.0, 0.0, 140));
    for (int w = 0; w < 16; w++)
      write_staging(0, w, refused_record[w], 1'b0);
    read_band_status(0, band_status);
    check(band_status[0] === 1'b1 && band_status[5] === 1'b1,
          $sformatf("band 0 status 0x%016x with a commit pending after refused staging writes", band_status));
    for (int w = 0; w < 16; w++) begin
      logic [63:0] word;
      read64(band_address(0, BAND_STAGING + w), word);
      check(word === staged[0][w], $sformatf("staging word %0d changed under a pending commit: 0x%016x",
                                             w, word));
    end
    wait_samples(BLOCK_SAMPLES * (block + 1) + 120);
    read_band_status(0, band_status);
    check(band_status[0] === 1'b0 && band_status[1] === 1'b1 && band_status[51] === 1'b1,
          $sformatf("band 0 status 0x%016x after channel 3's load", band_status));
    write64(band_address(0, BAND_STATUS), 64'h22);
    read_band_status(0, band_status);
    check(band_status[7:0] === 8'h0, $sformatf("band 0 status 0x%016x after clearing its flags", band_status));
    apb_write(REG_STATUS, 32'hffff_ffff);
    block = current_block() + 2;
    stage(0, channel_for(satellites[0][0], block, -0.1, 0.0, 0.0, 140));
    commit(0, 4, block);
    wait_samples(BLOCK_SAMPLES * (block + 1) + 120);

    // channel 1 tracks signal A, then takes signal B from block start
    // without the hold, so A's updates for the next blocks are armed when
    // the commit is loaded
    wait_block_offset(4, 40);
    block = current_block() + 2;
    start_channel(0, 1, channel_for(satellites[0][1], block, 0.05, 0.0, 0.0, 130), block);
    wait_samples(BLOCK_SAMPLES * (block + 6));
    wait_block_offset(120, 160);
    start = current_block() + 2;
    ch = channel_for(satellites[0][2], start, 0.02, 0.0, 0.0, 150);
    stage(0, ch);
    commit(0, 1, start);

    // after the load, an update of A's block start - 1, which is discarded,
    // and one of block start, which is applied at start + 3
    wait_samples(BLOCK_SAMPLES * (start + 1) + 40);
    rates[0] = {ch.code_rate + 32'h0100_0000, ch.carrier_rate + 32'h0100_0000};
    rates[1] = {32'd0, ch.sub_rate + 32'h0100_0000};
    write_rate_update(0, 1, start - 1, rates);
    rates[0] = {ch.code_rate + 32'h10, ch.carrier_rate + 32'h100};
    rates[1] = {32'd0, ch.sub_rate};
    write_rate_update(0, 1, start, rates);
    wait_samples(BLOCK_SAMPLES * (start + 6));

    // an update older than the start block is discarded in every band
    for (int b = 1; b < BANDS; b++) begin
      wait_block_offset(4, 140);
      starts[b] = current_block() + 2;
      held[b]   = channel_for(satellites[b][1], starts[b], 0.0, 0.0, 0.0, 130);
      start_channel(b, 5, held[b], starts[b], 1'b0);
    end
    wait_samples(BLOCK_SAMPLES * (starts[3] + 1) + 100);
    for (int b = 1; b < BANDS; b++) begin
      rates[0] = {held[b].code_rate + 32'h0100_0000, held[b].carrier_rate + 32'h0100_0000};
      rates[1] = {32'd0, held[b].sub_rate};
      write_rate_update(b, 5, starts[b] - 1, rates);
    end
    wait_samples(BLOCK_SAMPLES * (current_block() + 4));

    // signal C with the hold, starting rates, and the release as soon as
    // the round over start + 2 has begun. Band 1's channel 5, held
    // since its start and dumping in most blocks, is given a new signal at
    // the same block, so that its previous signal dumps close before it.
    wait_block_offset(120, 160);
    start = current_block() + 2;
    hold_bits[1] = 1'b1;
    write_hold();
    ch = channel_for(satellites[0][3], start, 0.1, 0.0, 0.0, 140);
    stage(0, ch);
    commit(0, 1, start);
    write_start_rates(0, 1, ch);
    moved = channel_for(satellites[1][0], start, 0.05, 0.0, 0.0, 130);
    stage(1, moved);
    commit(1, 5, start);
    write_start_rates(1, 5, moved);
    wait_samples(BLOCK_SAMPLES * (start + 1) + 100);
    release_after_start(0, 1, start);
    release_after_start(1, 5, start);
    read_band_status(0, band_status);
    check(16'(band_status[31:16] - 16'(start - block_base)) == 16'd2,
          $sformatf("band 0 round block %0d after the holds are released, start block %0d",
                    band_status[31:16], start));
    wait_samples(BLOCK_SAMPLES * (start + 6));

    // disabled at one block and enabled again two blocks later
    wait_block_offset(120, 160);
    start = current_block() + 2;
    ch = channel_for(satellites[0][3], start, 0.1, 0.0, 0.0, 140);
    ch.enable = 1'b0;
    stage(0, ch);
    commit(0, 1, start);
    wait_samples(BLOCK_SAMPLES * (start + 1) + 90);
    start = start + 2;
    start_channel(0, 1, channel_for(satellites[0][1], start, -0.05, 0.0, 0.0, 130), start);
    wait_samples(BLOCK_SAMPLES * (start + 5));
    read_band_status(0, band_status);
    check(band_status[63:48] === 16'h001A, $sformatf("band 0 enables in status 0x%016x", band_status));

    // late updates in band 2 are dropped and counted, and the rate error
    // flag clears with its count
    read_band_status(2, earlier);
    for (int k = 0; k < 2; k++) begin
      wait_block_offset(100, 140);
      rates[0] = '0;
      rates[1] = '0;
      write64(band_address(2, BAND_RATE), rates[0]);
      write64(band_address(2, BAND_RATE + 1), {16'd0, 16'(current_block() - 1 - 3 - block_base), 32'd0});
      core_cycles(40);
    end
    read_band_status(2, band_status);
    check(band_status[6] === 1'b1 && band_status[47:32] == earlier[47:32] + 16'd2,
          $sformatf("band 2 status 0x%016x after two late updates, earlier 0x%016x", band_status, earlier));
    write64(band_address(2, BAND_STATUS), 64'h0);
    read_band_status(2, earlier);
    check(earlier[6] === 1'b1 && earlier[47:32] == band_status[47:32],
          $sformatf("band 2 status 0x%016x after writing zero", earlier));
    write64(band_address(2, BAND_STATUS), 64'h40);
    read_band_status(2, band_status);
    check(band_status[6] === 1'b0 && band_status[47:32] == 16'd0,
          $sformatf("band 2 status 0x%016x after clearing the rate error", band_status));
    apb_write(REG_STATUS, 32'hffff_ffff);
    reassign_across_restart();

    end_traffic();
    expect_status(32'h0, 32'h3f1, "no error flags");
    for (int w = 0; w < 4; w++) begin
      logic [63:0] word;
      read64(loop_address(4 + w), word);
      check(word === model.loop_words[1][w],
            $sformatf("loop word %0d of channel 1: 0x%016x, model 0x%016x", w, word, model.loop_words[1][w]));
    end
    for (int b = 0; b < BANDS; b++)
      check(model.bands[b].updates_discarded > 0,
            $sformatf("no update was discarded for an earlier signal in band %0d", b));

    // A core clock eight times slower makes the round in progress outlast
    // four blocks, so the next round skips the start block of channel 1's
    // pending commit, which is dropped with the commit error flag (Band
    // Engine Specification, Sections 2.4 and 6). The model does not follow.
    model_on     = 1'b0;
    obs_check_on = 1'b0;
    source_on    = 1'b1;
    wait_block_offset(4, 40);
    write64(band_address(0, BAND_STATUS), 64'hFE);
    reassign_commit(0, 1, satellites[0][0], 1000, block, ch);
    core_period_ns = 8.0 * normal_period_ns;
    wait_samples(BLOCK_SAMPLES * (block + 4));
    core_period_ns = normal_period_ns;
    await_load(0, block, band_status);
    check(band_status[2] === 1'b1 && 16'(band_status[31:16] - 16'(block - block_base)) inside {[16'd1 : 16'd8]},
          $sformatf("band 0 status 0x%016x after an overrun skipped start block %0d", band_status, block));
    expect_commit_lost(0, 1, ch, band_status, 1'b0);
    reassign_retry(0, 1, satellites[0][0], 1'b0);

    // previous signal's dumps after an early release, in band 0 and in
    // band 3, whose channel 13 first tracks a signal of its own
    wait_block_offset(4, 40);
    block = current_block() + 2;
    start_channel(3, 13, channel_for(satellites[3][0], block, 0.0, 0.0, 0.0, 130), block);
    release_before_start(0, 1, satellites[0][2]);
    release_before_start(3, 13, satellites[3][2]);
  endtask

  // ------------------------------------------------------------- doppler ---
  // A memory code of 4,092 chips, written whole from a bench LFSR
  task automatic load_long_code(int code_number, int unsigned seed);
    int unsigned lfsr;
    lfsr = seed;
    for (int w = 0; w < 64; w++) begin
      word_t word;
      for (int j = 0; j < 64; j++) begin
        lfsr = lfsr * 32'd1103515245 + 32'd12345;
        word[j] = lfsr[19];
      end
      write64(code_address(64 * code_number + w), word);
      code_store[64 * code_number + w] = word;
    end
  endtask

  // Satellite with a code rate given as the band's code_rate word
  function automatic chm_satellite rate_satellite(channel_t code, logic [31:0] rate, real chip_start,
                                                  real carrier_rate);
    real chip_rate;
    chip_rate = real'(rate) / 4294967296.0;
    rate_satellite = new(code, chip_start, chip_rate, code.sub_enable ? chip_rate : 0.0,
                         carrier_rate, 1.2);
  endfunction

  // Moves a satellite so that its prompt fraction at sample 0 of a block is
  // the given one
  task automatic place_fraction(chm_satellite sat, int unsigned block, real target);
    real position;
    position = sat.chip_start + sat.chip_rate * (real'(era_offset) + real'(BLOCK_SAMPLES) * real'(block));
    sat.chip_start += target - fraction(position);
  endtask

  // Memory-code configuration of the long codes
  function automatic channel_t long_code(int code_number);
    channel_t ch;
    ch = '{default: '0};
    ch.memory_code  = 1'b1;
    ch.code_number  = code_number;
    ch.code_last    = 4091;
    ch.code_spacing = 1024;
    ch.very_spacing = 2048;
    ch.shape_width  = 400;
    ch.sub_spacing  = 512;
    return ch;
  endfunction

  // Codes above 0.5 chip per sample, held at fixed rates:
  //   band 0 slot 2   128-chip LFSR at 0x8000_C3D2, first three-chip word
  //                   a few words into the first pass
  //   band 1 slot 3   255-chip LFSR and secondary code at 0x8100_0000
  //   band 2 slot 4   4,092-chip memory code at 0x80C0_0000 from chip 1,000
  //   band 3 slot 5   4,092-chip memory code at 0x8100_0000 across its wrap
  //   band 1 slot 9   128-chip LFSR at 0.26 chip per sample
  // Band 0 slot 6 tracks a satellite at 0x8100_0000 from a tenth of a chip
  // behind, with its code integrator written above the limit.
  localparam logic [31:0] RATE_DOPPLER = 32'h8000_C3D2;
  localparam logic [31:0] RATE_LIMIT   = 32'h8100_0000;
  localparam logic [31:0] RATE_MIDDLE  = 32'h80C0_0000;
  localparam logic [63:0] CODE_ABOVE_LIMIT = 64'h0000_8180_0000_0000;

  task automatic run_doppler();
    chm_satellite fast[BANDS];
    chm_satellite half;
    channel_t     ch;
    int unsigned  block;
    int           n;
    logic [63:0]  word;
    int           top_rates;

    begin_traffic();
    load_long_code(30, 32'h5EED_0030);
    load_long_code(31, 32'h5EED_0031);
    fast[0] = rate_satellite(code_config(0, 0), RATE_DOPPLER, 5000.0, 0.0023);
    fast[1] = rate_satellite(code_config(1, 1), RATE_LIMIT, 7000.0, -0.0017);
    fast[2] = rate_satellite(long_code(30), RATE_MIDDLE, 1000.3, 0.0011);
    fast[3] = rate_satellite(long_code(31), RATE_LIMIT, 3990.6, -0.0029);
    half    = rate_satellite(code_config(0, 3), RATE_LIMIT, 9000.0, 0.0013);
    for (int b = 0; b < BANDS; b++) begin
      fast[b].chip_start -= fast[b].chip_rate * real'(signal_time);
      signal.add(b, fast[b]);
    end
    half.chip_start -= half.chip_rate * real'(signal_time);
    signal.add(0, half);

    wait_block_offset(4, 80);
    block = current_block() + 2;
    place_fraction(fast[0], block, 1.0 - 5.0 * 200520.0 / 4294967296.0);
    ch = channel_for(fast[0], block, 0.0, 0.0, 0.0, 130);
    check(three_chip_words(ch) == 1, $sformatf("the first pass of band 0 slot 2 has %0d three-chip words",
                                               three_chip_words(ch)));
    start_channel(0, 2, ch, block, 1'b0);
    for (int b = 1; b < BANDS; b++) begin
      int unsigned lengths[BANDS] = '{130, 137, 200, 130};
      block = current_block() + 2;
      ch    = channel_for(fast[b], block, 0.0, 0.0, 0.0, lengths[b]);
      check(three_chip_words(ch) > 0, $sformatf("the first pass of band %0d slot %0d has no three-chip word",
                                                b, b + 2));
      start_channel(b, b + 2, ch, block, 1'b0);
    end
    wait_samples(BLOCK_SAMPLES * (block + 1) + 200);

    block = current_block() + 2;
    ch = channel_for(satellites[1][3], block, 0.0, 0.0, 0.0, 130);
    ch.int_count = 77;
    start_channel(1, 9, ch, block, 1'b0);
    // the code integrator is written above its limit under the hold
    n = 6;
    ch = channel_for(half, block, -0.1, 0.0, 0.0, 130);
    hold_bits[n] = 1'b1;
    write_hold();
    stage(0, ch);
    commit(0, 6, block);
    write_start_rates(0, 6, ch);
    write64(loop_address(4 * n + 1), CODE_ABOVE_LIMIT);
    model_act(ACT_LOOP_WRITE, 4 * n + 1, CODE_ABOVE_LIMIT);
    hold_bits[n] = 1'b0;
    write_hold();
    wait_samples(BLOCK_SAMPLES * (block + 22));
    end_traffic();
    expect_status(32'h0, 32'h3f1, "no error flags");

    // the signal is found where the model puts the prompt
    for (int b = 0; b < BANDS; b++) begin
      int slot;
      slot = (b == 0) ? 2 : b + 2;
      n    = CHANNELS * b + slot;
      check(model.boundaries[n].size() >= 15,
            $sformatf("band %0d slot %0d made %0d dumps", b, slot, model.boundaries[n].size()));
      check(prompt_ratio(b, slot) >= 4.0,
            $sformatf("band %0d slot %0d: prompt power %0.1f times the very-late power",
                      b, slot, prompt_ratio(b, slot)));
      $display("doppler: band %0d slot %0d, %0d dumps, prompt power %0.1f times the very-late power",
               b, slot, model.boundaries[n].size(), prompt_ratio(b, slot));
    end

    // the code loop stopped at the band's limit, and its state agrees
    n = 6;
    top_rates = 0;
    foreach (model.code_rates[n][k])
      if (model.code_rates[n][k] == RATE_LIMIT)
        top_rates++;
    $display("doppler: band 0 channel 6 sent the code rate limit in %0d of %0d updates", top_rates,
             model.code_rates[n].size());
    check(top_rates > 0, "the code loop of band 0 channel 6 never reached its limit");
    for (int w = 0; w < 4; w++) begin
      read64(loop_address(4 * n + w), word);
      check(word === model.loop_words[n][w],
            $sformatf("loop word %0d of channel %0d: 0x%016x, model 0x%016x", w, n, word,
                      model.loop_words[n][w]));
    end
  endtask

  // Prompt power over very-late power in the model's dumps of a channel
  function automatic real prompt_ratio(int b, int slot);
    real prompt;
    real very_late;
    prompt    = 0.0;
    very_late = 1.0;
    foreach (model.dump_history[CHANNELS * b + slot][k]) begin
      word_t words[TAPS];
      words = model.dump_history[CHANNELS * b + slot][k];
      prompt    += power_of(words[TAP_P]);
      very_late += power_of(words[TAP_VL]);
    end
    return prompt / very_late;
  endfunction

  function automatic real power_of(word_t word);
    real in_phase;
    real quadrature;
    in_phase   = real'(sum24(word[23:0]));
    quadrature = real'(sum24(word[47:24]));
    return in_phase * in_phase + quadrature * quadrature;
  endfunction

  // External epoch at the sample now arriving, given to the model at the
  // EPOCH_TIME that it leaves
  task automatic external_epoch();
    logic [63:0] word;
    int unsigned sample;
    apb_write(REG_TB_CTRL, 32'd3);
    @(negedge core_clk);
    epoch_in = 1'b1;
    core_cycles(3);
    epoch_in = 1'b0;
    core_cycles(4);
    read64(REG_EPOCH_TIME, word);
    sample = time_origin_sample + 32'(word[47:0] - time_origin_value);
    model.add_epoch(sample - BLOCK_SAMPLES * block_base, word[47:0]);
    apb_write(REG_TB_CTRL, 32'd0);
  endtask

  // Records read while their words are rewritten. Slots 0 to 3 of band 0
  // dump in every block (130 chips at 0x8100_0000). The stream stalls over
  // a round, so slot 0's dump fills the buffer and slot 1's waits. A PPS set
  // on the next block edge rises three cycles after that round starts, and
  // the stream is released from it so that slot 1's reads start just before
  // its drain rewrites the words, one cycle later at each attempt. Last,
  // every record stalls on its last word while the next ones fill the buffer.
  localparam int OVERTAKE_RELEASE = 180;
  localparam int OVERTAKE_PHASES  = 10;

  task automatic run_overtake();
    logic [31:0]  lost;
    int unsigned  block;
    chm_satellite fast;
    begin_traffic();
    fast = rate_satellite(code_config(0, 0), RATE_LIMIT, 4000.0, 0.0021);
    fast.chip_start -= fast.chip_rate * real'(signal_time);
    signal.add(0, fast);
    apb_write(REG_PPS_WIDTH, 32'd4);
    preset_time(48'h0000_0200_0000, 1 << 22, 1 << 22, 1'b0, 1'b0);
    hold_bits = '1;
    write_hold();
    for (int slot = 0; slot < 4; slot++) begin
      wait_block_offset(4, 100);
      block = current_block() + 2;
      stage(0, channel_for(fast, block, 0.04 * slot, 0.03 * slot, 0.0, 130));
      commit(0, slot, block);
      wait_samples(BLOCK_SAMPLES * (block + 1) + 12 * (slot + 2) + 40);
    end

    for (int attempt = 0; attempt < OVERTAKE_PHASES; attempt++) begin
      int unsigned stalled;
      logic [47:0] edge_time;
      stalled   = current_block();
      edge_time = time_origin_value + 48'(BLOCK_SAMPLES * (stalled + 2) - time_origin_sample);
      write64(REG_PPS_NEXT, {16'd0, edge_time});
      apb_write(REG_TB_CTRL, 32'd4);
      wait_samples(BLOCK_SAMPLES * (stalled + 1) + 8);
      obs_ready_level = 1'b0;
      obs_ready_mode  = 3;
      @(pps_rose);
      core_cycles(OVERTAKE_RELEASE + attempt);
      note($sformatf("stream released, attempt %0d", attempt));
      obs_ready_mode = 0;
      apb_write(REG_TB_CTRL, 32'd0);
    end
    obs_stall_cycles = 150;
    obs_ready_mode   = 4;
    wait_block_offset(60, 120);
    external_epoch();
    wait_samples(BLOCK_SAMPLES * (current_block() + 3));
    obs_ready_mode = 0;

    lossy = 1'b1;
    end_traffic();
    apb_read(REG_OBS_LOST, lost);
    $display("overtake: %0d records received, OBS_LOST %0d, %0d model records skipped",
             records_received, lost, records_skipped);
    check(lost == records_skipped, $sformatf("OBS_LOST %0d, model skipped %0d records", lost, records_skipped));
    expect_status(32'h0, 32'h3f1, "no error flags");
  endtask

  // Memory codes in all four bands, with code-store writes and reads of
  // other codes meeting the band fetches.
  task automatic run_codestore();
    int unsigned block;
    begin_traffic();
    for (int slot = 0; slot < 3; slot++) begin
      for (int b = 0; b < BANDS; b++) begin
        wait_block_offset(4, 120);
        block = current_block() + 2;
        start_channel(b, 4 * slot + 1, channel_for(satellites[b][2], block, 0.1 * slot, 0.0, 0.0, 130), block);
      end
      wait_samples(BLOCK_SAMPLES * (block + 1) + 200);
    end
    repeat (6) begin
      for (int w = 0; w < 40; w++) begin
        logic [63:0] value;
        logic [63:0] back;
        int unsigned address;
        address = 64 * (8 * (w % 4) + 5) + w;
        value   = {$urandom, $urandom};
        write64(code_address(address), value);
        read64(code_address(address), back);
        check(back === value, $sformatf("code word 0x%03x read 0x%016x, wrote 0x%016x", address, back, value));
      end
    end
    wait_samples(BLOCK_SAMPLES * (current_block() + 2));
    end_traffic();
    expect_status(32'h0, 32'h3f1, "no error flags");
  endtask

  // Late commit and a commit while one is pending are refused; a commit
  // swept across the start of the round before its block either lands
  // exactly there or is refused and changes nothing.
  task automatic run_commit();
    int unsigned block;
    logic [31:0] status;
    channel_t    ch;
    logic [63:0] loop_before[4];
    begin_traffic();
    wait_block_offset(4, 80);
    block = current_block() + 2;
    start_channel(1, 2, channel_for(satellites[1][0], block, 0.05, 0.0, 0.0, 130), block);
    wait_samples(BLOCK_SAMPLES * (block + 1) + 240);

    // late: the block whose samples are arriving has its round next, so a
    // commit for the block before it is late
    apb_write(REG_STATUS, 32'hffff_ffff);
    stage(1, channel_for(satellites[1][1], current_block() - 1, 0.0, 0.0, 0.0, 130));
    commit(1, 4, current_block() - 1, 1'b0);
    core_cycles(40);
    apb_read(REG_STATUS, status);
    check(status[5] === 1'b1, $sformatf("late commit raised no band error, STATUS 0x%08x", status));
    apb_write(REG_STATUS, 32'hffff_ffff);

    // late rate update
    // Band 0 runs no channel, so the holding register sees only these two
    // words. Mid-block the round over the block before is running with
    // slot 0 prefetched, so an update that targets that block for channel 0
    // is late.
    begin
      logic [63:0] earlier;
      logic [63:0] later;
      read_band_status(0, earlier);
      wait_block_offset(100, 140);
      write64(band_address(0, BAND_RATE), 64'h0);
      write64(band_address(0, BAND_RATE + 1), {16'd0, 16'(current_block() - 1 - 3 - block_base), 32'd0});
      core_cycles(40);
      read_band_status(0, later);
      check(later[6] === 1'b1 && later[47:32] == earlier[47:32] + 16'd1,
            $sformatf("late rate update not dropped, band 0 status 0x%016x, earlier 0x%016x", later, earlier));
      write64(band_address(0, BAND_STATUS), 64'h40);
      apb_write(REG_STATUS, 32'hffff_ffff);
    end

    // a second commit while one is pending, and a third that names the
    // tracking channel 2
    // The channel is held across the refused commit, so that its own
    // updates leave the loop state alone and any change is the commit's.
    // The hold is set and released well after the channel's dump in the
    // block, where the model and the engine discard the same dumps.
    wait_samples(BLOCK_SAMPLES * (current_block() + 3));
    wait_block_offset(120, 200);
    hold_bits[CHANNELS + 2] = 1'b1;
    write_hold();
    core_cycles(40);
    for (int w = 0; w < 4; w++)
      read64(loop_address(4 * (CHANNELS + 2) + w), loop_before[w]);
    check(loop_before[3][38] === 1'b1 && loop_before[3][31:16] != 16'd0,
          $sformatf("band 1 channel 2 has no update before the refused commit, loop word 3 0x%016x",
                    loop_before[3]));
    wait_block_offset(4, 60);
    block = current_block() + 3;
    ch = channel_for(satellites[1][1], block, 0.0, 0.0, 0.0, 130);
    stage(1, ch);
    commit(1, 4, block);
    commit(1, 6, block, 1'b0);
    commit(1, 2, block, 1'b0);
    core_cycles(40);
    apb_read(REG_STATUS, status);
    check(status[5] === 1'b1, $sformatf("second pending commit raised no band error, STATUS 0x%08x", status));
    for (int w = 0; w < 4; w++) begin
      logic [63:0] word;
      read64(loop_address(4 * (CHANNELS + 2) + w), word);
      check(word === loop_before[w],
            $sformatf("loop word %0d of band 1 channel 2 after a refused commit: 0x%016x, before 0x%016x",
                      w, word, loop_before[w]));
    end
    apb_write(REG_STATUS, 32'hffff_ffff);
    wait_block_offset(120, 200);
    hold_bits[CHANNELS + 2] = 1'b0;
    write_hold();
    wait_samples(BLOCK_SAMPLES * (block + 1) + 240);

    // sweep: commits for block k + 1 issued near the end of block k
    for (int attempt = 0; attempt < 6; attempt++) begin
      int unsigned target;
      wait_block_offset(150, 150);
      target = current_block() + 1;
      ch = channel_for(satellites[1][2], target, 0.0, 0.01 * attempt, 0.0, 130);
      ch.enable = 1'b0;
      apb_write(REG_STATUS, 32'hffff_ffff);
      stage(1, ch);
      wait_samples(BLOCK_SAMPLES * target - 8 + 3 * attempt);
      commit(1, 9, target, 1'b0);
      core_cycles(60);
      apb_read(REG_STATUS, status);
      note($sformatf("commit attempt %0d: %0s", attempt, status[5] ? "refused" : "taken"));
      if (!status[5])
        model_commit(1, 9, target);
      wait_samples(BLOCK_SAMPLES * (current_block() + 2) + 100);
    end
    apb_write(REG_STATUS, 32'hffff_ffff);

    commit_answers();
    end_traffic();
  endtask

  // Commit answers against a refused staging write and record reads
  // Channel 3 of band 2 is committed, and word 0 is then written with
  // enable clear while that commit is pending, which the band refuses. The
  // band's record keeps enable set, so channel 7's commit that follows
  // without new staging writes must clear channel 7's loop state. Before
  // it, late commits of channel 7 run back to back while channels 3 and 7
  // dump, so their answers meet the observables unit's reads of band 2.
  // Each must be refused without a clear, and every record must still
  // match the model.
  task automatic commit_answers();
    int unsigned first;
    int unsigned second;
    int          n;
    int          late;
    record_t     words;
    logic [63:0] band_status;
    logic [63:0] word;
    logic [63:0] loop_written[4];

    n = 2 * CHANNELS + 7;
    hold_bits[2 * CHANNELS + 3] = 1'b1;
    hold_bits[n] = 1'b1;
    write_hold();
    for (int w = 0; w < 4; w++) begin
      loop_written[w] = {16'd0, 48'((23 + w) * 1000 + 41)};
      write64(loop_address(4 * n + w), loop_written[w]);
      model_act(ACT_LOOP_WRITE, 4 * n + w, loop_written[w]);
    end

    wait_block_offset(4, 60);
    first = current_block() + 2;
    words = pack_record(channel_for(satellites[2][0], first, 0.0, 0.0, 0.0, 130));
    write64(band_address(2, BAND_STATUS), 64'hFE);
    stage(2, unpack_record(words));
    commit(2, 3, first);
    write_staging(2, 0, {words[0][63:1], 1'b0}, 1'b0);
    read_band_status(2, band_status);
    check(band_status[0] === 1'b1 && band_status[5] === 1'b1,
          $sformatf("band 2 status 0x%016x after word 0 written under a pending commit", band_status));
    read64(band_address(2, BAND_STAGING), word);
    check(word === words[0], $sformatf("staging word 0 of band 2 took a refused write: 0x%016x", word));
    wait_samples(BLOCK_SAMPLES * (first + 1) + 120);
    write64(band_address(2, BAND_STATUS), 64'hFE);

    late = 0;
    while (current_block() < first + 5) begin
      commit(2, 7, current_block() - 4, 1'b0);
      late++;
    end
    read_band_status(2, band_status);
    check(band_status[0] === 1'b0 && band_status[4] === 1'b1,
          $sformatf("band 2 status 0x%016x after %0d late commits", band_status, late));
    for (int w = 0; w < 4; w++) begin
      read64(loop_address(4 * n + w), word);
      check(word === loop_written[w],
            $sformatf("loop word %0d of band 2 channel 7 after %0d refused commits: 0x%016x, written 0x%016x",
                      w, late, word, loop_written[w]));
    end
    note($sformatf("%0d late commits of band 2 channel 7 refused", late));

    write64(band_address(2, BAND_STATUS), 64'hFE);
    apb_write(REG_STATUS, 32'hffff_ffff);
    wait_block_offset(4, 60);
    second = current_block() + 2;
    commit(2, 7, second);
    for (int w = 0; w < 4; w++) begin
      read64(loop_address(4 * n + w), word);
      check(word === 64'd0,
            $sformatf("loop word %0d of band 2 channel 7 after its commit with enable staged: 0x%016x",
                      w, word));
    end
    wait_samples(BLOCK_SAMPLES * (second + 1) + 120);
    read_band_status(2, band_status);
    check(band_status[1] === 1'b1 && band_status[55] === 1'b1 && band_status[51] === 1'b1,
          $sformatf("band 2 status 0x%016x after channel 7's load", band_status));
    write64(band_address(2, BAND_STATUS), 64'hFE);
  endtask

  // -------------------------------------------------- loop access bound ---
  // An APB loop-state access waits for at most one update sequence and the
  // clears pending when it arrives, 11 + 4n cycles for n of at most one
  // (Tracking Engine Specification, Section 7). A commit's clear is pulsed
  // during the commit's own access, so only the access that follows it can
  // find a clear, and no access can find two.
  localparam int LOOP_WAIT_LIMIT  = 11;
  localparam int CLEAR_WAIT_LIMIT = 11 + 4;

  real core_rise_time = 0.0;
  int  loop_wait_base = -1;

  always @(posedge core_clk)
    core_rise_time = $realtime;

  // The APB clock takes the core clock's period with its rising edge about
  // half a period after the core clock's, so the crossing adds a fixed
  // number of cycles to every access and the engine's wait shows exactly.
  // A switch on an APB rising edge keeps that cycle's 10 ns high phase, so
  // the next rising edge comes 14.25 ns later.
  task automatic lock_apb_clock(bit locked);
    if (locked) begin
      forever begin
        real next_rise;
        real phase;
        @(posedge apb_clk);
        next_rise = $realtime + 10.0 + core_period_ns / 2.0;
        phase = next_rise - core_rise_time;
        phase = phase - core_period_ns * $floor(phase / core_period_ns);
        if (phase > 3.0 && phase < 5.5)
          break;
      end
      apb_period_ns = core_period_ns;
    end else begin
      @(posedge apb_clk);
      apb_period_ns = 20.0;
    end
    apb_cycles(2);
  endtask

  // One loop-state read, whose length beyond that of an uncontended read is
  // the engine's wait in core cycles
  task automatic timed_loop_read(int word, int limit, output int waited, output logic [31:0] data);
    apb_read(loop_address(word), data);
    waited = apb_last_wait - loop_wait_base;
    check(waited >= 0 && waited <= limit,
          $sformatf("loop read of word %0d waited %0d cycles beyond an uncontended read, limit %0d",
                    word, waited, limit));
  endtask

  // Channels in slots 8 and 9 of every band dump in almost every block,
  // four at a time, so their updates run back to back. Slot 12 of each
  // band is committed again and again under hold, and each commit's clear
  // is followed at once by a loop read, then by a run of reads through the
  // updates. The start of each run moves by three samples a block.
  task automatic loop_access_bound();
    int unsigned block;
    int unsigned start;
    int          waited;
    int          worst_clear;
    int          worst_plain;
    int          reads;
    logic [31:0] data;
    logic [63:0] victim_status;
    channel_t    victim;

    for (int slot = 8; slot < 10; slot++) begin
      for (int b = 0; b < BANDS; b++) begin
        wait_block_offset(4, 120);
        block = current_block() + 2;
        start_channel(b, slot, channel_for(satellites[b][(5 - b) % 4], block, 0.03 * slot, 0.0, 0.0, 130),
                      block);
      end
      wait_samples(BLOCK_SAMPLES * (block + 1) + 150);
    end
    for (int b = 0; b < BANDS; b++)
      hold_bits[CHANNELS * b + 12] = 1'b1;
    write_hold();

    lock_apb_clock(1'b1);

    // uncontended reads, after the round's last update and before the next
    wait_block_offset(190, 190);
    for (int k = 0; k < 4; k++) begin
      apb_read(loop_address(4 * 16), data);
      if (k == 0)
        loop_wait_base = apb_last_wait;
      check(apb_last_wait == loop_wait_base,
            $sformatf("uncontended loop reads took %0d and %0d cycles", loop_wait_base, apb_last_wait));
    end

    worst_clear = 0;
    worst_plain = 0;
    reads       = 0;
    for (int k = 0; k < 16; k++) begin
      int b;
      int n;
      b = k % BANDS;
      n = CHANNELS * b + 12;
      wait_block_offset(4, 40);
      start  = current_block() + 2;
      victim = channel_for(satellites[b][0], start, 0.0, 0.0, 0.0, 1000);
      stage(b, victim);
      wait_block_offset(100 + 3 * k, 100 + 3 * k);
      commit(b, 12, start);
      timed_loop_read(4 * n + k % 4, CLEAR_WAIT_LIMIT, waited, data);
      check(data == 32'd0, $sformatf("loop word %0d of channel %0d read 0x%08x after its commit",
                                     k % 4, n, data));
      if (waited > worst_clear)
        worst_clear = waited;
      for (int r = 0; r < 12; r++) begin
        timed_loop_read(4 * (CHANNELS * (r % BANDS) + 8 + (r / 4) % 2) + r % 4, LOOP_WAIT_LIMIT,
                        waited, data);
        if (waited > worst_plain)
          worst_plain = waited;
        reads++;
      end
      read_band_status(b, victim_status);
      check(victim_status[0] === 1'b1 && victim_status[4] === 1'b0,
            $sformatf("band %0d status 0x%016x after the commit of channel 12 for block %0d",
                      b, victim_status, start));
    end
    lock_apb_clock(1'b0);
    $display("loop access wait: at most %0d cycles after a clear (limit %0d), %0d in %0d other reads (limit %0d)",
             worst_clear, CLEAR_WAIT_LIMIT, worst_plain, reads, LOOP_WAIT_LIMIT);
  endtask

  // -------------------------------------------- composite discriminator ---
  // Bands 0 and 3 receive, beside their usual satellites, a 1,023-chip
  // BOC(1,1) signal with an in-phase echo of half its amplitude ECHO_DELAY
  // behind, and a second BOC(1,1) signal at another code rate and carrier.
  // Slot 0 of both bands tracks the first, with SHAPE set in band 0 only.
  // Slot 1 tracks the second, staged half a cycle off in band 0 and half a
  // chip behind in band 3.
  localparam logic [31:0] COMPOSITE_GAIN = {2'd0, 5'd6, 5'd0, 5'd6, 5'd0, 5'd5, 5'd0};
  localparam logic [31:0] MODE_SHAPED    = {15'd0, 5'd12, 4'd2, 5'd13, 1'b1, 1'b1, 1'b0};
  localparam logic [31:0] MODE_PLAIN     = {15'd0, 5'd12, 4'd2, 5'd13, 1'b1, 1'b0, 1'b0};
  localparam int          COMPOSITE_END  = 128;
  localparam int          ECHO_EPOCHS    = 5;
  localparam real         ECHO_DELAY     = 0.1;
  localparam real         ECHO_AMPLITUDE = 0.5;
  localparam real         ECHO_START     = -0.02;
  localparam real         AGREE_LIMIT    = 0.15;
  localparam real         DELAY_LIMIT    = 0.1;

  int           composite_bands[2] = '{0, 3};
  chm_satellite echo_direct[2];
  chm_satellite half_signal[2];

  // Two degree-10 Galois registers, both of period 1,023
  function automatic channel_t gold_code(logic [26:0] second_init);
    channel_t ch;
    ch = '{default: '0};
    ch.code_last    = 1022;
    ch.lfsr_a_taps  = 27'h240;
    ch.lfsr_b_taps  = 27'h3a6;
    ch.lfsr_a_init  = 27'h3ff;
    ch.lfsr_b_init  = second_init;
    ch.sub_enable   = 1'b1;
    ch.code_spacing = 1024;
    ch.sub_spacing  = 512;
    return ch;
  endfunction

  function automatic chm_satellite boc_satellite(channel_t code, real chip_start, real chip_rate,
                                                 real carrier_rate, real amplitude);
    boc_satellite = new(code, chip_start, chip_rate, chip_rate, carrier_rate, amplitude);
    boc_satellite.sub_start = chip_start;
  endfunction

  // The echo channels start between the delays at which the two settle,
  // so each must move to its own. Their shaped window of 640 (0.16 cycle)
  // lies between the subcarrier offset and 1024, the range of the Tracking
  // Engine Specification, Section 2.4. The code rates avoid simple
  // fractions, because windows that meet the same sample phases in every
  // chip give a biased estimate.
  task automatic start_composite();
    int unsigned block;
    channel_t    ch;

    for (int k = 0; k < 2; k++) begin
      int b;
      chm_satellite echo;
      b = composite_bands[k];
      echo_direct[k] = boc_satellite(gold_code(27'h155), 100.3 + 7.1 * k, 0.2137, 0.0, 3.0);
      echo = boc_satellite(gold_code(27'h155), echo_direct[k].chip_start - ECHO_DELAY, 0.2137, 0.0,
                           3.0 * ECHO_AMPLITUDE);
      half_signal[k] = boc_satellite(gold_code(27'h2c7), 500.6 + 3.3 * k, 0.1931, 4.0e-5, 3.0);
      signal.add(b, echo_direct[k]);
      signal.add(b, echo);
      signal.add(b, half_signal[k]);
      set_gain_mode(b, COMPOSITE_GAIN, k == 0 ? MODE_SHAPED : MODE_PLAIN);
    end

    for (int slot = 0; slot < 2; slot++) begin
      wait_block_offset(4, 80);
      block = current_block() + 2;
      for (int k = 0; k < 2; k++) begin
        if (slot == 0) begin
          ch = channel_for(echo_direct[k], block, ECHO_START, 0.0, 0.0, 256);
          ch.very_spacing = 3000;
          ch.shape_width  = 640;
        end else begin
          ch = channel_for(half_signal[k], block, k == 0 ? 0.0 : -0.5, 0.0, 0.0, 256);
          ch.very_spacing = 1024;
          if (k == 0)
            ch.sub_phase += 32'h8000_0000;
        end
        start_channel(composite_bands[k], slot, ch, block);
      end
      wait_samples(BLOCK_SAMPLES * (block + 1) + 12 * (slot + 2) + 40);
    end
  endtask

  // Four held channels, one a band, start in the block of the first
  // composite epoch with the subcarrier on either side of the two quarter
  // cycle limits from the code (lead in units of 2^-12 cycle). Their
  // carrier phase lies in the upper half cycle, so a step carries into the
  // cycles. The hold is written after the running round's updates, because
  // the model applies it from the next round and an update still pending
  // would be abandoned by the engine alone.
  localparam int STEP_SLOT = 2;

  logic [11:0] step_lead[BANDS] = '{12'h3ff, 12'h400, 12'hbff, 12'hc00};
  channel_t    step_record[BANDS];
  int unsigned step_start;

  task automatic start_step_epoch();
    wait_block_offset(190, 200);
    for (int b = 0; b < BANDS; b++)
      hold_bits[CHANNELS * b + STEP_SLOT] = 1'b1;
    write_hold();

    wait_block_offset(4, 80);
    step_start = current_block() + 4;
    for (int b = 0; b < BANDS; b++) begin
      channel_t ch;
      ch = channel_for(satellites[b][2], step_start, 0.0, 0.0, 0.0, 256);
      ch.sub_phase = {ch.code_frac[31:20] + step_lead[b], ch.code_frac[19:0]};
      if (!ch.carrier[31])
        ch.carrier += 64'h8000_0000;
      step_record[b] = ch;
    end
    for (int b = 0; b < BANDS; b++)
      stage(b, step_record[b]);
    check(current_block() + 2 < step_start,
          $sformatf("step channels staged by block %0d, start block %0d", current_block(), step_start));
    wait_samples(BLOCK_SAMPLES * (step_start - 2));
    wait_block_offset(4, 80);
    for (int b = 0; b < BANDS; b++)
      commit(b, STEP_SLOT, step_start);
  endtask

  // The epoch words of the first pass hold both phases half a cycle on
  // where the lead's two top bits differ (Engine Datapath Specification,
  // Sections 1.3 and 1.5).
  task automatic check_step_epoch();
    for (int b = 0; b < BANDS; b++) begin
      record_words_t records[$];
      channel_t      ch;
      bit            step;
      logic [7:0]    sample;
      logic [63:0]   carrier;
      logic [31:0]   sub;
      records = received[b][STEP_SLOT][1];
      ch      = step_record[b];
      step    = step_lead[b][11] ^ step_lead[b][10];
      check(records.size() == ECHO_EPOCHS,
            $sformatf("band %0d slot %0d: %0d epoch records, expected %0d", b, STEP_SLOT, records.size(),
                      ECHO_EPOCHS));
      if (records.size() > 0) begin
        sample  = records[0][10][7:0];
        carrier = ch.carrier + (step ? 64'h8000_0000 : 64'd0)
                  + 64'(sample) * {{32{ch.carrier_rate[31]}}, ch.carrier_rate};
        sub     = ch.sub_phase + (step ? 32'h8000_0000 : 32'd0) + 32'(sample) * ch.sub_rate;
        $display("step epoch: lead 0x%03x, sample %0d, carrier 0x%08x_%08x, subcarrier 0x%08x",
                 step_lead[b], sample, records[0][8], records[0][7], records[0][5]);
        check({records[0][8], records[0][7]} === carrier,
              $sformatf("lead 0x%03x: carrier 0x%08x_%08x at the epoch, expected 0x%016x", step_lead[b],
                        records[0][8], records[0][7], carrier));
        check(records[0][5] === sub,
              $sformatf("lead 0x%03x: subcarrier 0x%08x at the epoch, expected 0x%08x", step_lead[b],
                        records[0][5], sub));
      end
    end
  endtask

  // External epochs three blocks apart from block COMPOSITE_END on, because
  // internal epochs are at least 16 blocks apart. The first falls in the
  // start block of the held step channels.
  task automatic composite_epochs();
    wait_samples(BLOCK_SAMPLES * COMPOSITE_END);
    preset_time(48'h0000_0500_0000, 1 << 22, 1 << 22, 1'b0, 1'b0);
    start_step_epoch();
    wait_samples(BLOCK_SAMPLES * step_start);
    for (int k = 0; k < ECHO_EPOCHS; k++) begin
      wait_block_offset(60, 120);
      external_epoch();
      wait_samples(BLOCK_SAMPLES * (current_block() + 3));
    end
  endtask

  // Delay error of an epoch record against a satellite, in chips, with
  // word 0 giving the chip and word 1 the delay within it (Tracking Engine
  // Specification, Section 2.4), and the subcarrier's distance from the
  // code fraction
  function automatic void epoch_delay(record_words_t record, chm_satellite sat,
                                      output real error, output real agree,
                                      input bit by_subcarrier = 1'b1);
    logic [47:0] time_value;
    int unsigned sample;
    real         length;
    real         truth;
    real         code_fraction;
    real         delay;
    time_value    = {record[2][15:0], record[1]};
    sample        = time_origin_sample + 32'(time_value - time_origin_value);
    truth         = sat.chip_start + sat.chip_rate * (real'(era_offset) + real'(sample));
    code_fraction = real'(record[3]) / 4294967296.0;
    agree         = real'(record[5]) / 4294967296.0 - code_fraction;
    agree        -= $floor(agree + 0.5);
    delay         = real'(record[4][19:0]) + code_fraction + (by_subcarrier ? agree : 0.0);
    length        = real'(sat.code.code_last + 1);
    error         = delay - truth;
    error        -= length * $floor(error / length + 0.5);
  endfunction

  // Without SHAPE the echo bias of the tracked delay is about
  // b tau / (1 + b). The shaped taps must take it to about 0.24 of that for
  // a BOC(1,1) signal, and the check asks for at least a half.
  task automatic check_echo();
    real bias[2];
    real expected;
    for (int k = 0; k < 2; k++) begin
      record_words_t records[$];
      records = received[composite_bands[k]][0][1];
      bias[k] = 0.0;
      check(records.size() == ECHO_EPOCHS,
            $sformatf("band %0d slot 0: %0d epoch records, expected %0d", composite_bands[k], records.size(),
                      ECHO_EPOCHS));
      foreach (records[r]) begin
        real error;
        real agree;
        epoch_delay(records[r], echo_direct[k], error, agree);
        bias[k] -= error / real'(records.size());
      end
    end
    expected = ECHO_AMPLITUDE * ECHO_DELAY / (1.0 + ECHO_AMPLITUDE);
    $display("echo: delay %0.4f chip behind the direct path with SHAPE, %0.4f without, expected %0.4f and %0.4f",
             bias[0], bias[1], 0.24 * expected, expected);
    check(bias[1] > 0.7 * expected && bias[1] < 1.3 * expected,
          $sformatf("echo bias without SHAPE %0.4f chip, expected about %0.4f", bias[1], expected));
    check(bias[0] > -0.5 * bias[1] && bias[0] < 0.5 * bias[1],
          $sformatf("echo bias with SHAPE %0.4f chip, not below half the %0.4f without", bias[0], bias[1]));
  endtask

  // Staged half a cycle off (band 0) or half a chip behind (band 3), the
  // subcarrier and the code must end on the signal and agree on the delay.
  task automatic check_half_cycle();
    for (int k = 0; k < 2; k++) begin
      record_words_t records[$];
      string         name;
      records = received[composite_bands[k]][1][1];
      name    = (k == 0) ? "half a cycle off" : "half a chip behind";
      check(records.size() == ECHO_EPOCHS,
            $sformatf("band %0d slot 1: %0d epoch records, expected %0d", composite_bands[k], records.size(),
                      ECHO_EPOCHS));
      foreach (records[r]) begin
        real error;
        real agree;
        epoch_delay(records[r], half_signal[k], error, agree);
        if (r == records.size() - 1)
          $display("half cycle: staged %s, delay error %0.4f chip, subcarrier %0.4f cycle from the code",
                   name, error, agree);
        check(agree > -AGREE_LIMIT && agree < AGREE_LIMIT,
              $sformatf("staged %s, epoch %0d: subcarrier %0.4f cycle from the code fraction, limit %0.2f",
                        name, r, agree, AGREE_LIMIT));
        check(error > -DELAY_LIMIT && error < DELAY_LIMIT,
              $sformatf("staged %s, epoch %0d: delay %0.4f chip from the signal, limit %0.2f",
                        name, r, error, DELAY_LIMIT));
      end
    end
  endtask

  // ------------------------------------------------ shaped echo cases ---
  // After the composite checks every other channel is held, so the modes
  // can change under them, and eight signals with an echo each are tracked
  // side by side. A band pair receives the same input, with SHAPE set in
  // the first band only. Bands 0 and 1 carry two BPSK and three BOC
  // signals, and bands 2 and 3 three BPSK signals. The signals are split
  // between I and Q, which the 3-bit sign-magnitude samples quantize apart,
  // to keep their sum off the top level. Each has its own code and code
  // rate, so the others add only noise to its correlations. Bands 0 and 1
  // take the BOC gain. Its fine-loop fields differ from the BPSK gain, but
  // they act on a BPSK channel only through D_sub, which is zero without a
  // subcarrier.
  typedef enum bit {CLEARLY_SMALLER, NOT_LARGER} echo_rule_t;

  typedef struct {
    string       name;
    int          band;
    int          slot;
    bit          boc;
    logic [31:0] gain;
    int unsigned width;
    real         chip_start;
    real         chip_rate;
    real         carrier_phase;
    real         echo_amplitude;
    real         echo_delay;
    echo_rule_t  rule;
  } echo_case_t;

  localparam int          SHAPED_BLOCKS    = 300;
  localparam real         SHAPED_AMPLITUDE = 1.8;
  localparam real         SHAPED_NOISE     = 1.0;
  localparam real         SHAPED_RATIO     = 0.6;
  localparam int          ECHO_CASES       = 8;
  localparam logic [31:0] ECHO_MODE_DOUBLE = 32'h8e;
  localparam logic [31:0] ECHO_MODE_SINGLE = 32'h8a;

  // An echo that SHAPE does not correct may leave the bias with SHAPE
  // above the one without by this much. Over seeds 0 to 6 (+echo_seed) the
  // cases under this rule gave 0.004 chip on average and 0.0088 at most,
  // while shaped windows that see the echo moved the bias by 0.09 chip or
  // more.
  localparam real SHAPED_ALLOWANCE = 0.01;

  function automatic echo_case_t echo_case_for(int index);
    echo_case_t echo_case;
    case (index)
      0:       echo_case = '{"BPSK with DOUBLE, in-phase echo", 0, 0, 1'b0, 32'h3ff3_00a0, 1188,
                             200.4, 0.2137, 0.0, 0.5, 0.153, CLEARLY_SMALLER};
      1:       echo_case = '{"BOC, antiphase echo", 0, 1, 1'b1, 32'h0c03_00a0, 640,
                             610.7, 0.1931, 0.25, -0.5, 0.3, CLEARLY_SMALLER};
      2:       echo_case = '{"BPSK without DOUBLE, antiphase echo", 2, 0, 1'b0, 32'h3ff3_00a0, 1200,
                             200.4, 0.2137, 0.0, -0.5, 0.6, CLEARLY_SMALLER};
      3:       echo_case = '{"BOC, short antiphase echo", 0, 5, 1'b1, 32'h0c03_00a0, 537,
                             415.3, 0.2089, 0.25, -0.44, 0.077, CLEARLY_SMALLER};
      4:       echo_case = '{"BPSK without DOUBLE, short antiphase echo", 2, 6, 1'b0, 32'h3ff3_00a0, 1332,
                             733.6, 0.1973, 0.25, -0.5, 0.211, CLEARLY_SMALLER};
      5:       echo_case = '{"BPSK without DOUBLE, echo near two chips", 2, 7, 1'b0, 32'h3ff3_00a0, 1202,
                             91.7, 0.2203, 0.0, -0.5, 1.6, NOT_LARGER};
      6:       echo_case = '{"BOC, echo near one cycle", 0, 6, 1'b1, 32'h0c03_00a0, 649,
                             847.1, 0.2051, 0.0, -0.42, 0.878, NOT_LARGER};
      default: echo_case = '{"BPSK with DOUBLE, echo near two chips", 0, 7, 1'b0, 32'h3ff3_00a0, 1236,
                             302.9, 0.1949, 0.25, -0.37, 1.664, NOT_LARGER};
    endcase
    return echo_case;
  endfunction

  function automatic real magnitude_of(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  chm_satellite echo_signal[ECHO_CASES];
  int           echo_first[ECHO_CASES][2];

  task automatic shaped_echoes();
    int          seed;
    int unsigned block;
    int          band;
    int          waiting[$];
    int          later[$];
    bit          started[2];

    // hold, modes and signals
    seed = 0;
    void'($value$plusargs("echo_seed=%d", seed));
    wait_block_offset(190, 200);
    hold_bits = '1;
    write_hold();
    for (int pair = 0; pair < 2; pair++) begin
      logic [31:0] gain;
      logic [31:0] mode;
      gain = echo_case_for(pair == 0 ? 1 : 2).gain;
      mode = (pair == 0) ? ECHO_MODE_DOUBLE : ECHO_MODE_SINGLE;
      set_gain_mode(2 * pair, gain, mode);
      set_gain_mode(2 * pair + 1, gain, mode & ~32'd2);
      signal.noise_state[2 * pair]     = 32'h2545_f491 + 32'h0001_0003 * (seed + 7 * pair);
      signal.noise_state[2 * pair + 1] = signal.noise_state[2 * pair];
    end
    signal.noise_sigma = SHAPED_NOISE;
    signal.clear();
    for (int index = 0; index < ECHO_CASES; index++) begin
      echo_case_t   echo_case;
      channel_t     code;
      chm_satellite echo;
      real          sub_rate;
      echo_case = echo_case_for(index);
      code      = gold_code(27'h0d3 + 27'(index));
      if (!echo_case.boc) begin
        code.sub_enable   = 1'b0;
        code.code_spacing = 512;
      end
      sub_rate = echo_case.boc ? echo_case.chip_rate : 0.0;
      echo_signal[index] = new(code, echo_case.chip_start, echo_case.chip_rate, sub_rate, 0.0,
                               SHAPED_AMPLITUDE);
      echo = new(code, echo_case.chip_start - echo_case.echo_delay, echo_case.chip_rate, sub_rate, 0.0,
                 SHAPED_AMPLITUDE * echo_case.echo_amplitude);
      echo_signal[index].sub_start     = echo_signal[index].chip_start;
      echo_signal[index].carrier_start = echo_case.carrier_phase;
      echo.sub_start                   = echo.chip_start;
      echo.carrier_start               = echo_case.carrier_phase;
      for (int k = 0; k < 2; k++) begin
        signal.add(echo_case.band + k, echo_signal[index]);
        signal.add(echo_case.band + k, echo);
      end
    end

    // start on the direct paths, a case of each pair in one block
    // The four starts of a block take about two blocks of APB writes, so
    // their commits name a start block three ahead. Each band's commit
    // error flag is cleared before its commit, so the status read after the
    // starts shows any refusal.
    for (int index = 0; index < ECHO_CASES; index++)
      waiting.push_back(index);
    while (waiting.size() > 0) begin
      later.delete();
      started = '{1'b0, 1'b0};
      wait_block_offset(4, 80);
      block = current_block() + 3;
      foreach (waiting[w]) begin
        echo_case_t echo_case;
        echo_case = echo_case_for(waiting[w]);
        if (started[echo_case.band / 2]) begin
          later.push_back(waiting[w]);
          continue;
        end
        started[echo_case.band / 2] = 1'b1;
        for (int k = 0; k < 2; k++) begin
          channel_t ch;
          band = echo_case.band + k;
          ch = channel_for(echo_signal[waiting[w]], block, 0.0, 0.0, 0.0, 256);
          ch.very_spacing = 3000;
          ch.shape_width  = echo_case.width;
          echo_first[waiting[w]][k] = received[band][echo_case.slot][1].size();
          write64(band_address(band, BAND_STATUS), 64'h10);
          start_channel(band, echo_case.slot, ch, block);
        end
      end
      for (band = 0; band < BANDS; band++) begin
        logic [63:0] status;
        if (!started[band / 2])
          continue;
        read_band_status(band, status);
        check(status[4] === 1'b0,
              $sformatf("band %0d status 0x%016x after the shaped echo commit for block %0d", band, status, block));
      end
      waiting = later;
      wait_samples(BLOCK_SAMPLES * (block + 1) + 100);
    end

    // one epoch after the loops settle
    wait_samples(BLOCK_SAMPLES * (block + SHAPED_BLOCKS));
    wait_block_offset(60, 120);
    external_epoch();
    wait_samples(BLOCK_SAMPLES * (current_block() + 3));
  endtask

  // Bias of each case's epoch, positive behind the direct path. The delay
  // of a BPSK channel is that of epoch word 0.
  task automatic check_shaped_echoes();
    for (int index = 0; index < ECHO_CASES; index++) begin
      echo_case_t echo_case;
      real        bias[2];
      echo_case = echo_case_for(index);
      for (int k = 0; k < 2; k++) begin
        record_words_t records[$];
        real           error;
        real           agree;
        records = received[echo_case.band + k][echo_case.slot][1];
        bias[k] = 0.0;
        check(records.size() == echo_first[index][k] + 1,
              $sformatf("%s: band %0d slot %0d holds %0d epoch records, expected %0d", echo_case.name,
                        echo_case.band + k, echo_case.slot, records.size(), echo_first[index][k] + 1));
        if (records.size() > echo_first[index][k]) begin
          epoch_delay(records[echo_first[index][k]], echo_signal[index], error, agree, echo_case.boc);
          bias[k] = -error;
        end
      end
      $display("shaped echo: %s, b %0.2f at %0.3f chip, bias %0.4f chip with SHAPE, %0.4f without",
               echo_case.name, echo_case.echo_amplitude, echo_case.echo_delay, bias[0], bias[1]);
      if (echo_case.rule == CLEARLY_SMALLER)
        check(magnitude_of(bias[0]) < SHAPED_RATIO * magnitude_of(bias[1]),
              $sformatf("%s: bias %0.4f chip with SHAPE, not below %0.1f of the %0.4f without",
                        echo_case.name, bias[0], SHAPED_RATIO, bias[1]));
      else
        check(magnitude_of(bias[0]) <= magnitude_of(bias[1]) + SHAPED_ALLOWANCE,
              $sformatf("%s: bias %0.4f chip with SHAPE, more than %0.3f beyond the %0.4f without",
                        echo_case.name, bias[0], SHAPED_ALLOWANCE, bias[1]));
    end
  endtask

  // Band 1 runs with PILOT set. Its slot 4 tracks satellite 3, a BOC
  // signal, staged half a chip and half a subcarrier cycle behind with the
  // carrier half a cycle on, so the prompt starts positive. The subcarrier
  // steps back to the signal once the code has moved a quarter chip, and
  // the carrier must step with it.
  localparam int  PILOT_SLOT  = 4;
  localparam real PILOT_LIMIT = 0.1;

  task automatic start_pilot_step();
    int unsigned block;
    wait_block_offset(4, 80);
    block = current_block() + 2;
    start_channel(1, PILOT_SLOT, channel_for(satellites[1][3], block, -0.5, 0.5, 0.0, 256), block);
    wait_samples(BLOCK_SAMPLES * (block + 1) + 12 * (PILOT_SLOT + 2) + 40);
  endtask

  task automatic check_pilot_step();
    record_words_t dumps[$];
    record_words_t epochs[$];
    logic [15:0]   step;
    int            after;
    real           error;

    dumps = received[1][PILOT_SLOT][0];
    step  = model.bands[1].step_block[PILOT_SLOT];
    check(model.bands[1].steps_inside[PILOT_SLOT] > 0,
          "pilot channel: no half-cycle step inside an integration");
    after = 0;
    foreach (dumps[r]) begin
      logic signed [23:0] prompt_i;
      logic signed [23:0] prompt_q;
      prompt_i = dumps[r][1][23:0];
      prompt_q = {dumps[r][2][15:0], dumps[r][1][31:24]};
      if (block_earlier(step, dumps[r][2][31:16]) || dumps[r][2][31:16] == step)
        after++;
      check(prompt_i > 0, $sformatf("pilot channel, dump of block %0d: prompt %0d %0d, step at block %0d",
                                    dumps[r][2][31:16], prompt_i, prompt_q, step));
    end
    check(after >= 3, $sformatf("pilot channel: %0d dumps from the step at block %0d on", after, step));

    // the carrier ends on the signal
    epochs = received[1][PILOT_SLOT][1];
    check(epochs.size() == ECHO_EPOCHS,
          $sformatf("pilot channel: %0d epoch records, expected %0d", epochs.size(), ECHO_EPOCHS));
    if (epochs.size() > 0) begin
      record_words_t last;
      logic [47:0]   time_value;
      int unsigned   sample;
      chm_satellite  sat;
      last       = epochs[epochs.size() - 1];
      sat        = satellites[1][3];
      time_value = {last[2][15:0], last[1]};
      sample     = time_origin_sample + 32'(time_value - time_origin_value);
      error      = real'(last[7]) / 4294967296.0
                   - (sat.carrier_start + sat.carrier_rate * (real'(era_offset) + real'(sample)));
      error     -= $floor(error + 0.5);
      $display("pilot step: %0d steps inside an integration, last at block %0d, %0d dumps, carrier %0.4f cycle from the signal",
               model.bands[1].steps_inside[PILOT_SLOT], step, dumps.size(), error);
      check(error > -PILOT_LIMIT && error < PILOT_LIMIT,
            $sformatf("pilot channel: carrier %0.4f cycle from the signal, limit %0.2f", error, PILOT_LIMIT));
    end
  endtask

  // Pull-in from offsets, loop outputs against the model, held loop-state
  // writes while other channels update, and the composite discriminator.
  task automatic run_lock();
    int unsigned block;
    logic [63:0] word;
    bit          error;
    logic [31:0] unused;
    int          n;
    begin_traffic();
    start_composite();
    for (int slot = 0; slot < 4; slot++) begin
      wait_block_offset(4, 80);
      block = current_block() + 2;
      start_channel(1, slot, channel_for(satellites[1][0], block, 0.15 * (slot + 1), 0.05 * slot,
                                         3.0e-6, 130), block);
      wait_samples(BLOCK_SAMPLES * (block + 1) + 12 * (slot + 2) + 40);
    end
    wait_samples(BLOCK_SAMPLES * (block + 2));

    // channel 37 starts 0.6 chip off with SIDE_COUNT 1, so its first hits
    // trigger corrections
    set_gain_mode(2, gain_default ^ (2 << 5), {mode_default[31:12], 4'd1, mode_default[7:0]});
    wait_block_offset(4, 80);
    block = current_block() + 2;
    start_channel(2, 5, channel_for(satellites[2][0], block, 0.6, 0.0, 0.0, 130), block);
    wait_samples(BLOCK_SAMPLES * (block + 1) + 100);
    start_pilot_step();

    // channel 17 held: its writes land while 16, 18 and 19 update. The hold
    // is set after slot 1's update of the running round, so it acts from
    // the next round on.
    wait_block_offset(110, 180);
    hold_bits[17] = 1'b1;
    write_hold();
    wait_samples(BLOCK_SAMPLES * (current_block() + 1) + 10);
    for (int k = 0; k < 60; k++) begin
      word = {16'd0, 48'(k * 1000 + 77)};
      write64(loop_address(4 * 17 + (k % 3)), word);
    end
    for (int w = 0; w < 3; w++)
      model_act(ACT_LOOP_WRITE, 4 * 17 + w, {16'd0, 48'((57 + w) * 1000 + 77)});

    // unheld channel: the write is refused and changes nothing
    apb_access(1'b1, loop_address(4 * 18), 32'h1234_5678, unused, error);
    apb_access(1'b1, loop_address(4 * 18) + 4, 32'h0, unused, error);
    check(error, "loop-state write of an unheld channel completed without PSLVERR");

    wait_samples(BLOCK_SAMPLES * (current_block() + 14));
    loop_access_bound();
    composite_epochs();
    check_echo();
    check_half_cycle();
    check_pilot_step();
    check_step_epoch();
    shaped_echoes();
    check_shaped_echoes();
    end_traffic();

    // loop state of every channel against the model
    for (int b = 0; b < BANDS; b++)
      for (int slot = 8; slot < 13; slot += (slot == 9) ? 3 : 1)
        for (int w = 0; w < 4; w++) begin
          n = CHANNELS * b + slot;
          read64(loop_address(4 * n + w), word);
          check(word === model.loop_words[n][w],
                $sformatf("loop word %0d of channel %0d: 0x%016x, model 0x%016x", w, n, word,
                          model.loop_words[n][w]));
        end
    check(model.triggers[37] > 0, "channel 37 had no side-peak trigger");
    $display("channel 37: %0d side-peak triggers", model.triggers[37]);
    for (int n = 16; n < 38; n += (n == 19) ? 18 : 1) begin
      for (int w = 0; w < 4; w++) begin
        read64(loop_address(4 * n + w), word);
        check(word === model.loop_words[n][w],
              $sformatf("loop word %0d of channel %0d: 0x%016x, model 0x%016x", w, n, word,
                        model.loop_words[n][w]));
      end
    end
    begin
      longint early;
      longint late;
      early = 0;
      late  = 0;
      for (int channel = 16; channel < 20; channel += (channel == 16) ? 2 : 1) begin
        int size;
        size = model.prompt_history[channel].size();
        check(size > 8, $sformatf("channel %0d made %0d updates", channel, size));
        if (size > 8) begin
          for (int k = 0; k < 4; k++) begin
            early += model.prompt_history[channel][k];
            late  += model.prompt_history[channel][size - 1 - k];
          end
        end
      end
      check(late > early, $sformatf("prompt power fell from %0d to %0d", early, late));
    end
    for (int n = 16; n < 20; n++)
      if (model.prompt_history[n].size() > 0)
        $display("channel %0d prompt power %0d first, %0d last, %0d updates", n, model.prompt_history[n][0],
                 model.prompt_history[n][model.prompt_history[n].size() - 1], model.prompt_history[n].size());
  endtask

`ifdef CHM_BENCH_WRAP
  // ------------------------------------------------------ block count wrap ---
  // With CHM_BENCH_WRAP defined, the lock run is replaced by this one. A
  // channel of band 0 is committed and tracks, and then band 0's block count
  // is moved 2^15 blocks forward between two rounds, by flipping bit 15 of
  // every block register of its ring and sequencer. Its dumps from then on
  // lie more than 2^15 blocks past its start block, and its updates must
  // still apply, which the model's dump records show. The other bands hold
  // no enabled channel, so the model numbers every band's rounds afresh.
  localparam int WRAP_BLOCKS = 1 << 15;

  task automatic run_block_wrap();
    int unsigned block;
    int unsigned round;
    int unsigned updates;
    logic [15:0] age;

    begin_traffic();
    wait_block_offset(4, 80);
    block = current_block() + 2;
    start_channel(0, 2, channel_for(satellites[0][0], block, 0.2, 0.05, 3.0e-6, 650), block);
    wait_samples(BLOCK_SAMPLES * (block + 20));
    check(model.updates > 0, "no update before the count moved");

    // Between two rounds, once the update of the last dump has applied and
    // well before the next dump
    do begin
      logic [15:0] dumped;
      @(negedge dut.u_band0.u_sequencer.active_q);
      round = dut.u_band0.u_sequencer.round_block_q;
      dumped = '0;
      void'(dump_arrival[2].last(dumped));
      age = 16'(round - dumped);
    end while (dump_arrival[2].size() < 2 || age < 4 || age > 6);
    @(negedge core_clk);
    check(!dut.u_band0.u_sequencer.active_q && !dut.u_band0.u_sequencer.commit_pending_q,
          "band 0 busy when its count was to move");
    updates = model.updates;
    note($sformatf("band 0 count moved 2^15 blocks forward after its round over block %0d", round));
    force dut.u_band0.u_ring.word_count        = dut.u_band0.u_ring.word_count ^ 22'h20_0000;
    force dut.u_band0.u_sequencer.next_block_q = dut.u_band0.u_sequencer.next_block_q ^ 16'h8000;
    #1;
    release dut.u_band0.u_ring.word_count;

    // The sequencer loads the next block only when a round starts, and a
    // release in this simulator restores the value from before the force,
    // so it is held until then. The round block is unused between rounds.
    @(posedge dut.u_band0.u_sequencer.active_q);
    @(negedge core_clk);
    release dut.u_band0.u_sequencer.next_block_q;
    @(negedge core_clk);
    check(dut.u_band0.u_sequencer.round_block_q == 16'(round + 1 + WRAP_BLOCKS),
          $sformatf("band 0 round over block 0x%04x after the move", dut.u_band0.u_sequencer.round_block_q));

    // The model takes the new numbering from the next round on
    wait (model_block == round + 1 + block_base);
    block_base -= WRAP_BLOCKS;

    wait_samples(BLOCK_SAMPLES * (current_block() + 40));
    end_traffic();
    check(model.updates >= updates + 3,
          $sformatf("%0d updates after the count moved", model.updates - updates));
    check(model.bands[0].updates_discarded == 0,
          $sformatf("the model discarded %0d updates", model.bands[0].updates_discarded));
  endtask

`endif
  // ----------------------------------------------------------- reset runs ---
  localparam logic [47:0] TIME_MARK = 48'h0000_5A5A_0000;

  // A reset lands near cycle 660 of a round, in window 9 or 10. By then the
  // pass of slot 1 is drained, its record sent and its update written, and
  // slot 12 has not been prefetched, whatever the crossing latencies, so
  // the model runs the cut round over its first RESET_SLOTS slots.
  localparam int RESET_OFFSET = 118;
  localparam int RESET_SLOTS  = 8;

  logic [31:0] kept_width  = 32'h55;
  logic [31:0] kept_period = 32'd5000;

  task automatic access_parity(bit odd);
    logic [31:0] unused;
    if ((apb_access_count % 2) != odd)
      apb_read(REG_ID, unused);
  endtask

  task automatic expect_registers(logic [31:0] width, logic [31:0] period, logic [31:0] gain, string when);
    apb_expect(REG_PPS_WIDTH, width, 32'hffff_ffff, {"PPS_WIDTH ", when});
    apb_expect(REG_EPOCH_PERIOD, period, 32'hffff_ffff, {"EPOCH_PERIOD ", when});
    apb_expect(gain_address(0), gain, 32'hffff_ffff, {"GAIN0 ", when});
  endtask

  // An access whose setup phase is driven on the apb_clk falling edge at which
  // the caller stands, rather than on the next one
  task automatic apb_access_at_once(input bit write, input int unsigned address,
                                    input logic [31:0] write_data,
                                    output logic [31:0] read_data, output bit error);
    apb_next_at_once = 1'b1;
    apb_access(write, address, write_data, read_data, error);
  endtask

  // Channels in slots 1 and 12 of bands 0 and 3 run across the resets.
  task automatic start_reset_channels();
    int unsigned block;
    wait_block_offset(4, 80);
    block = current_block() + 2;
    start_channel(0, 1, channel_for(satellites[0][0], block, 0.0, 0.0, 0.0, 130), block);
    block = current_block() + 2;
    start_channel(3, 12, channel_for(satellites[3][1], block, 0.1, 0.0, 0.0, 200), block);
    wait_samples(BLOCK_SAMPLES * (block + 2));
  endtask

  task automatic restore_settings();
    apb_write(REG_PPS_WIDTH, kept_width);
    apb_write(REG_EPOCH_PERIOD, kept_period);
    for (int b = 0; b < BANDS; b++)
      set_gain_mode(b, gain_default ^ (b << 5), mode_default ^ (b & 1));
    obs_enable(1'b1);
  endtask

  // Waits for the reset point in the round over a block of the given ring
  // block, which runs while the next block is written.
  task automatic wait_reset_point(int ring_block);
    forever begin
      wait_block_offset(RESET_OFFSET, RESET_OFFSET);
      if (current_block() >= 2 && (current_block() - 1) % 4 == ring_block)
        break;
      wait_samples(samples_taken() + 1);
    end
  endtask

  // The model completes every earlier round and runs the cut one.
  function automatic void model_cut_round();
    while (model_block < current_block() - 1)
      model_round();
    model_round(RESET_SLOTS);
  endfunction

  // TIME is written as the last access before a reset, so that a replayed
  // or invented write shows as TIME jumping back to TIME_MARK.
  int unsigned mark_sample = 0;

  task automatic write_time_mark(bit odd);
    access_parity(odd);
    write64(REG_TIME, {16'd0, TIME_MARK});
    mark_sample = samples_taken();
  endtask

  task automatic expect_time_counting(string when);
    logic [63:0] word;
    int          counted;
    int          sent;
    read64(REG_TIME, word);
    counted = int'(word[47:0] - TIME_MARK);
    sent    = samples_taken() - mark_sample;
    check(counted >= sent - 16 && counted <= sent + 8,
          $sformatf("TIME %0d samples past the mark %s, %0d samples sent", counted, when, sent));
  endtask

  // Round block of band 0, read once the first round of the current block
  // has started
  task automatic expect_round_block(string when);
    logic [63:0] status;
    wait_block_offset(40, 150);
    read_band_status(0, status);
    check(status[31:16] == 16'(current_block() - 1 - block_base),
          $sformatf("band 0 round block %0d %s, expected %0d", status[31:16], when,
                    16'(current_block() - 1 - block_base)));
  endtask

`ifdef CHM_BENCH_APB_RESET
  // ----------------------------------------------- apb_rst_n at an edge ---
  // With CHM_BENCH_APB_RESET defined, the resets run asserts apb_rst_n
  // APB_EDGE_LEAD_NS before a core_clk edge and holds req_seen, hold_addr
  // and hold_write at their values across that edge, as a reset path longer
  // than the lead would leave them, while every other flop takes the reset
  // at once. The force reaches inside the design, so the sign-off bench
  // leaves it out.
  localparam real APB_EDGE_LEAD_NS = 0.3;
  localparam int  REPLAY_BAND      = 2;
  localparam int  REPLAY_SLOT      = 7;
  localparam int  CAPTURE_BAND     = 1;
  localparam int  CAPTURE_WORD     = 3;

  logic                     held_seen;
  logic [APB_ADDR_BITS-1:2] held_addr;
  logic                     held_write;

  // Called on a core_clk falling edge, so the reset falls in that cycle
  task automatic apb_reset_at_edge();
    #(core_period_ns / 2.0 - APB_EDGE_LEAD_NS);
    held_seen  = dut.u_apb.req_seen;
    held_addr  = dut.u_apb.hold_addr;
    held_write = dut.u_apb.hold_write;
    force dut.u_apb.req_seen   = held_seen;
    force dut.u_apb.hold_addr  = held_addr;
    force dut.u_apb.hold_write = held_write;
    apb_rst_n = 1'b0;

    @(posedge core_clk);
    @(negedge core_clk);
    release dut.u_apb.req_seen;
    release dut.u_apb.hold_addr;
    release dut.u_apb.hold_write;
    apb_cycles(4);
    apb_rst_n = 1'b1;
  endtask

  // One read of ID if needed, so that the request toggle stands at the
  // given value
  task automatic toggle_parity(bit value);
    logic [31:0] unused;
    if (dut.u_apb.req_toggle !== value)
      apb_read(REG_ID, unused);
  endtask

  // A commit is the last of an odd number of accesses since the crossing
  // was cleared, so the request toggle and both its core-side copies stand
  // at 1 when the reset falls. The commit is still pending, so a repeat of
  // it would be refused.
  task automatic apb_reset_after_commit();
    channel_t    ch;
    logic [63:0] status;
    logic [31:0] global;
    int unsigned block;

    wait_block_offset(4, 60);
    block = current_block() + 3;
    ch = channel_for(satellites[REPLAY_BAND][1], block, 0.0, 0.0, 0.0, 256);
    ch.enable = 1'b0;
    stage(REPLAY_BAND, ch);
    toggle_parity(1'b1);
    commit(REPLAY_BAND, REPLAY_SLOT, block);
    note($sformatf("apb_rst_n after a commit, %0d accesses", apb_access_count));

    @(negedge core_clk);
    check(dut.u_apb.req_seen === 1'b1,
          $sformatf("req_seen %b after %0d accesses, expected 1", dut.u_apb.req_seen, apb_access_count));
    apb_reset_at_edge();

    read_band_status(REPLAY_BAND, status);
    check(status[0] === 1'b1 && status[4] === 1'b0,
          $sformatf("band %0d status 0x%016x after apb_rst_n: expected the commit pending and no commit error",
                    REPLAY_BAND, status));
    apb_read(REG_STATUS, global);
    check(global[4 + REPLAY_BAND] === 1'b0,
          $sformatf("STATUS 0x%08x after apb_rst_n: band %0d raised an error", global, REPLAY_BAND));

    wait_samples(BLOCK_SAMPLES * (block + 2));
    read_band_status(REPLAY_BAND, status);
    check(status[1:0] == 2'b10 && status[4] == 1'b0,
          $sformatf("band %0d status 0x%016x at block %0d: expected the commit done and no commit error",
                    REPLAY_BAND, status, block + 2));
    write64(band_address(REPLAY_BAND, BAND_STATUS), 64'h2);
  endtask

  // The high half of a staging write reaches the core side in the cycle in
  // which the reset falls, and the master abandons it with the reset. It is
  // an even access since the crossing was cleared, so its toggle falls and
  // req_seen stands at 1. The word must then read as it was or as written.
  task automatic apb_reset_at_request();
    int unsigned address;
    logic [63:0] previous;
    logic [63:0] written;
    logic [63:0] result;
    logic        sync_seen;
    logic [31:0] unused;
    bit          error;

    address = band_address(CAPTURE_BAND, BAND_STAGING + CAPTURE_WORD);
    previous = 64'h0123_4567_89AB_CDEF;
    written  = 64'hC3C3_3C3C_5A5A_A5A5;
    write_staging(CAPTURE_BAND, CAPTURE_WORD, previous);
    toggle_parity(1'b0);
    apb_write(address, written[31:0]);
    sync_seen = dut.u_apb.req_sync;
    note($sformatf("apb_rst_n as the request of access %0d arrives", apb_access_count + 1));

    fork
      begin
        apb_next_drop = 1'b1;
        apb_access(1'b1, address + 4, written[63:32], unused, error);
      end
      begin
        do
          @(negedge core_clk);
        while (dut.u_apb.req_sync === sync_seen);
        apb_reset_at_edge();
      end
    join

    read64(address, result);
    check(result === previous || result === written,
          $sformatf("band %0d staging word %0d 0x%016x after apb_rst_n, expected 0x%016x or 0x%016x",
                    CAPTURE_BAND, CAPTURE_WORD, result, previous, written));
    staged[CAPTURE_BAND][CAPTURE_WORD] = result;
  endtask

  task automatic run_apb_resets();
    begin_traffic();
    start_reset_channels();
    apb_reset_after_commit();
    apb_reset_at_request();
    wait_samples(BLOCK_SAMPLES * (current_block() + 2));
    end_traffic();
    expect_status(32'h0, 32'h3f1, "no error flags");
  endtask
`endif

  // apb_rst_n alone during a read, with TIME written just before
  task automatic apb_reset_case(bit odd);
    logic [31:0] data;
    bit          error;
    write_time_mark(odd);
    note($sformatf("apb_rst_n after %0d accesses", apb_access_count));
    fork
      begin
        apb_access(1'b0, REG_ID, 32'h0, data, error);
        check(!error && data == 32'h43484D01,
              $sformatf("read held across apb_rst_n: 0x%08x, error %0d", data, error));
      end
      begin
        apb_cycles(2);
        apb_rst_n = 1'b0;
        apb_cycles(4);
        apb_rst_n = 1'b1;
      end
    join
    @(negedge apb_clk);
    apb_access_at_once(1'b0, REG_PPS_WIDTH, 32'h0, data, error);
    check(!error && data == kept_width,
          $sformatf("first access after apb_rst_n: 0x%08x, error %0d", data, error));
    expect_registers(kept_width, kept_period, gain_default, "after apb_rst_n");
    expect_time_counting("after apb_rst_n");
  endtask

`ifdef CHM_BENCH_SMP_RESET
  // ----------------------------------------------- smp_rst_n at an edge ---
  // With CHM_BENCH_SMP_RESET defined, each smp_rst_n case asserts the reset
  // SMP_EDGE_LEAD_NS before a core_clk edge. The flops whose D input follows
  // the sample-live flag through a path longer than that (STATUS, the ring
  // restart of each band and the engine's start flags) are held at their
  // values across the edge, as such a path would leave them. The force
  // reaches inside the design, so the sign-off bench leaves it out.
  //
  // Band 1 channel 9 is loaded before each reset with an integration of
  // ARMED_BLOCKS blocks, so its first dump comes after the restart, numbered
  // below its start block. Its update is abandoned unless the restart has
  // cleared the engine's start flag.
  localparam real SMP_EDGE_LEAD_NS = 0.3;
  localparam int  ARMED_BAND       = 1;
  localparam int  ARMED_SLOT       = 9;
  localparam int  ARMED_BLOCKS     = 8;

  logic [9:0]                held_status;
  logic [BANDS-1:0]          held_restart;
  logic [BANDS*CHANNELS-1:0] held_armed;
  int unsigned               armed_start = 0;

  task automatic smp_reset_at_edge();
    @(negedge core_clk);
    #(core_period_ns / 2.0 - SMP_EDGE_LEAD_NS);
    held_status  = dut.u_apb.status;
    held_armed   = dut.u_tracking.start_armed;
    held_restart = {dut.u_band3.u_ring.restart, dut.u_band2.u_ring.restart,
                    dut.u_band1.u_ring.restart, dut.u_band0.u_ring.restart};
    force dut.u_apb.status           = held_status;
    force dut.u_tracking.start_armed = held_armed;
    force dut.u_band0.u_ring.restart = held_restart[0];
    force dut.u_band1.u_ring.restart = held_restart[1];
    force dut.u_band2.u_ring.restart = held_restart[2];
    force dut.u_band3.u_ring.restart = held_restart[3];
    smp_rst_n = 1'b0;

    @(posedge core_clk);
    @(negedge core_clk);
    release dut.u_apb.status;
    release dut.u_tracking.start_armed;
    release dut.u_band0.u_ring.restart;
    release dut.u_band1.u_ring.restart;
    release dut.u_band2.u_ring.restart;
    release dut.u_band3.u_ring.restart;
  endtask

  task automatic start_armed_channel();
    channel_t ch;
    wait_block_offset(4, 80);
    armed_start = current_block() + 2;
    ch = channel_for(satellites[ARMED_BAND][0], armed_start, 0.0, 0.0, 0.0,
                     int'(ARMED_BLOCKS * BLOCK_SAMPLES * satellites[ARMED_BAND][0].chip_rate));
    start_channel(ARMED_BAND, ARMED_SLOT, ch, armed_start);
    wait_samples(BLOCK_SAMPLES * (armed_start + 2));
  endtask

  // The first dump after the restart must be numbered below the start
  // block, or the start flag is never consulted.
  task automatic expect_armed_update();
    int          n;
    logic [15:0] block;
    logic [31:0] status;
    n = CHANNELS * ARMED_BAND + ARMED_SLOT;
    wait_samples(BLOCK_SAMPLES * (ARMED_BLOCKS + 2));
    if (dump_arrival[n].first(block))
      check(block_earlier(block, 16'(armed_start)),
            $sformatf("band %0d channel %0d dumped block %0d first after smp_rst_n, not below its start block %0d",
                      ARMED_BAND, ARMED_SLOT, block, armed_start));
    else
      fail($sformatf("band %0d channel %0d sent no dump in %0d blocks after smp_rst_n",
                     ARMED_BAND, ARMED_SLOT, ARMED_BLOCKS + 2));
    apb_read(REG_STATUS, status);
    check(status[9] === 1'b0,
          $sformatf("STATUS 0x%08x after smp_rst_n: an update was abandoned (TRK_DROPPED)", status));
  endtask

  task automatic run_smp_resets();
    begin_traffic();
    apb_write(REG_PPS_WIDTH, kept_width);
    apb_write(REG_EPOCH_PERIOD, kept_period);
    start_reset_channels();
    for (int ring_block = 0; ring_block < 4; ring_block++)
      smp_reset_case(ring_block);
    wait_samples(BLOCK_SAMPLES * (current_block() + 2));
    end_traffic();
    expect_status(32'h0, 32'h3f1, "no error flags");
  endtask
`endif

  // smp_rst_n alone in the round over a block of the given ring block. For
  // ring block 1 a commit is left pending, which the restart must drop.
  task automatic smp_reset_case(int ring_block);
    logic [31:0] status;
    logic [63:0] band_status;
    channel_t    ch;
    bit          error;
`ifdef CHM_BENCH_SMP_RESET
    start_armed_channel();
`endif
    if (ring_block == 1) begin
      wait_block_offset(4, 60);
      ch = channel_for(satellites[0][2], current_block() + 8, 0.0, 0.0, 0.0, 256);
      ch.enable = 1'b0;
      stage(0, ch);
      commit(0, 6, current_block() + 8);
    end
    wait_reset_point(ring_block);
    note($sformatf("smp_rst_n in the round over ring block %0d", ring_block));
    model_cut_round();
`ifdef CHM_BENCH_SMP_RESET
    smp_reset_at_edge();
    dump_arrival[CHANNELS * ARMED_BAND + ARMED_SLOT].delete();
`else
    smp_rst_n = 1'b0;
`endif
    model.ring_restart();
    smp_cycles(3);
    @(negedge apb_clk);
    smp_rst_n   = 1'b1;
    era_offset  = signal_time;
    model_block = 0;
    block_base  = 0;

    apb_access_at_once(1'b0, REG_STATUS, 32'h0, status, error);
    check(!error && status[0] === 1'b1,
          $sformatf("first access after smp_rst_n: STATUS 0x%08x, error %0d, no SMP_GAP", status, error));
    for (int b = 0; b < BANDS; b++) begin
      read_band_status(b, band_status);
      check(band_status[3] === 1'b1 && band_status[0] === 1'b0 && band_status[4] === 1'b0,
            $sformatf("band %0d status 0x%016x after smp_rst_n: restart, no commit pending, no commit error",
                      b, band_status));
      write64(band_address(b, BAND_STATUS), 64'h8);
    end
    expect_registers(kept_width, kept_period, gain_default, "after smp_rst_n");
    apb_write(REG_STATUS, 32'hffff_ffff);
    wait_samples(BLOCK_SAMPLES);
    expect_round_block("after smp_rst_n");
`ifdef CHM_BENCH_SMP_RESET
    expect_armed_update();
`endif
  endtask

  // The model completes the cut round and stops, and the bench forgets what
  // the core reset clears.
  task automatic assert_core_reset();
    model_cut_round();
    model_on     = 1'b0;
    core_rst_n   = 1'b0;
    obs_check_on = 1'b0;
    model.core_reset();
    hold_bits = '0;
    for (int b = 0; b < BANDS; b++)
      staged_enable[b] = 1'b0;
  endtask

  // core_rst_n alone in the round over a block of the given ring block,
  // after an odd or even number of accesses. The reset is held until a
  // block that is not the first of the ring, so the bands' new count starts
  // at block_base without a wrap below zero.
  // Releases core_rst_n on a core_clk falling edge after which an apb_clk
  // rising edge falls between the two core_clk rising edges that release the
  // reset synchronizer, and gives the time of that apb_clk edge.
  real apb_rise_time = 0.0;

  always @(posedge apb_clk)
    apb_rise_time = $realtime;

  task automatic release_core_between(output real apb_edge);
    forever begin
      real next_rise;
      @(negedge core_clk);
      next_rise = apb_rise_time + apb_period_ns;
      if (next_rise > $realtime + 0.7 * core_period_ns && next_rise < $realtime + 1.3 * core_period_ns) begin
        apb_edge = next_rise;
        break;
      end
    end
    core_rst_n = 1'b1;
  endtask

  // An access whose access phase is sampled at the apb_clk rising edge at
  // the given time
  task automatic apb_access_sampled_at(input real sampled, input bit write, input int unsigned address,
                                       output logic [31:0] read_data, output bit error);
    while ($realtime < sampled - 1.5 * apb_period_ns - 1.0)
      @(negedge apb_clk);
    check($realtime > sampled - 1.5 * apb_period_ns - 1.0 && $realtime < sampled - 1.5 * apb_period_ns + 1.0,
          $sformatf("APB access for the edge at %0.1f ns set up at %0.1f ns", sampled, $realtime));
    apb_access_at_once(write, address, 32'h0, read_data, error);
  endtask

  // After each release the first access is checked as below. The core side
  // leaves reset at the second core_clk edge after the pin and the core-up
  // flag rises at the fourth apb_clk edge after that, so with an apb_clk
  // edge between the two core_clk edges, an access sampled at the fifth
  // apb_clk edge after the pin is refused and one at the sixth is taken.
  localparam int FIRST_CYCLE = 0;
  localparam int FIFTH_EDGE  = 1;
  localparam int SIXTH_EDGE  = 2;

  task automatic core_reset_case(int ring_block, bit odd, int first_access = FIRST_CYCLE);
    logic [31:0] data;
    logic [63:0] word;
    bit          error;
    int unsigned released;
    real         apb_edge;

    write_time_mark(odd);
    wait_reset_point(ring_block);
    note($sformatf("core_rst_n in the round over ring block %0d after %0d accesses", ring_block,
                   apb_access_count));
    assert_core_reset();

    apb_access(1'b1, REG_PPS_WIDTH, 32'h77, data, error);
    check(error, "write during core reset completed without PSLVERR");
    apb_access(1'b0, REG_ID, 32'h0, data, error);
    check(error && data == 0, $sformatf("read during core reset: 0x%08x, error %0d", data, error));

    core_cycles(10);
    while (current_block() % 4 == 0 || block_offset() < 40 || block_offset() > 150)
      @(negedge smp_clk);
    if (first_access == FIRST_CYCLE) begin
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end else begin
      release_core_between(apb_edge);
    end
    released    = samples_taken();
    block_base  = 4 * (current_block() / 4);
    model_block = current_block() - 1;
    model_lag   = 2;
    model_on    = 1'b1;

    case (first_access)
      FIRST_CYCLE: begin
        @(negedge apb_clk);
        apb_access_at_once(1'b0, REG_ID, 32'h0, data, error);
        check(error, "access in the first cycle after core_rst_n completed without PSLVERR");
      end
      FIFTH_EDGE: begin
        apb_access_sampled_at(apb_edge + 4.0 * apb_period_ns, 1'b0, REG_ID, data, error);
        check(error && data == 0, $sformatf("access at the fifth apb_clk edge after core_rst_n: 0x%08x, error %0d",
                                            data, error));
      end
      default: begin
        apb_access_sampled_at(apb_edge + 5.0 * apb_period_ns, 1'b0, REG_ID, data, error);
        check(!error && data == 32'h43484D01,
              $sformatf("access at the sixth apb_clk edge after core_rst_n: 0x%08x, error %0d", data, error));
      end
    endcase
    apb_cycles(8);
    obs_check_on = 1'b1;

    read_band_status(0, word);
    check(word[31:16] == 16'(current_block() - 1 - block_base) && word[63:48] == 0 && word[0] == 0,
          $sformatf("band 0 status 0x%016x after core_rst_n, expected round block %0d and no channel",
                    word, 16'(current_block() - 1 - block_base)));
    read64(REG_TIME, word);
    check(word[47:0] <= 48'(samples_taken() - released + 8),
          $sformatf("TIME %0d, %0d samples after core_rst_n", word[47:0], samples_taken() - released));
    expect_registers(32'h2DF0, 32'h4FEC, 32'h0, "after core_rst_n");
    apb_expect(REG_OBS_CTRL, 32'h0, 32'hffff_ffff, "OBS_CTRL after core_rst_n");
    restore_settings();
    start_reset_channels();
  endtask

  task automatic run_resets();
    begin_traffic();
    apb_write(REG_PPS_WIDTH, kept_width);
    apb_write(REG_EPOCH_PERIOD, kept_period);
    start_reset_channels();

    for (int parity = 1; parity >= 0; parity--)
      apb_reset_case(parity);
    for (int ring_block = 0; ring_block < 4; ring_block++)
      smp_reset_case(ring_block);
    for (int ring_block = 0; ring_block < 4; ring_block++)
      core_reset_case(ring_block, ring_block % 2, (ring_block < 2) ? FIRST_CYCLE
                                                  : (ring_block == 2) ? FIFTH_EDGE : SIXTH_EDGE);
    core_resets_at_wrap();
    core_reset_round_end();
    smp_reset_at_core_release();

    wait_samples(BLOCK_SAMPLES * (current_block() + 2));
    end_traffic();
    expect_status(32'h0, 32'h3f1, "no error flags");
  endtask

  // core_rst_n alone, released so that the load of the word count meets the
  // ring pointer's wrap from 255 to 0. With CHM_BENCH_FORCE defined, band 1's
  // synchronized pointer is held at 255 until just after the load, as a
  // synchronizer that resolves one word late would leave it, so that band 1
  // loads 255 while band 0 loads 0. The force reaches inside the design,
  // which the sign-off bench must not do, so it is left out there. Every band
  // must then number its blocks as band 0 does: the round blocks of the
  // status words agree, and an epoch is latched at one sample in every band.
  //
  // Two more releases at the wrap keep band 1's pointer forced through the
  // edge at which each band aligns its count with band 0's relayed count,
  // one word on either side of band 0's. Released while band 0's pointer
  // reads 255, band 1's is forced to 0 until band 0's reaches 0, so band 1's
  // aligned count lies one wrap above the relayed upper bits. Released once
  // band 0's pointer reads 0, band 1's is held at 255 for BEHIND_HOLD cycles,
  // past the alignment and before band 0's reaches 1, so band 1's count is
  // aligned one wrap below them, to 0x3FFFFF.
  typedef enum int {LATE_AT_LOAD, AHEAD_AT_ALIGNMENT, BEHIND_AT_ALIGNMENT} pointer_skew_t;

  localparam int WRAP_RELEASE = 4;
  localparam int AHEAD_HOLD   = 6;
  localparam int BEHIND_HOLD  = 15;
`ifdef CHM_BENCH_FORCE
  localparam int WRAP_CASES   = 3;
`else
  localparam int WRAP_CASES   = 1;
`endif

  // The cases run from one loop, so that Verilator inlines the steps below
  // once rather than once for each case.
  task automatic core_resets_at_wrap();
    for (int skew = 0; skew < WRAP_CASES; skew++)
      core_reset_at_wrap(pointer_skew_t'(skew));
  endtask

  task automatic core_reset_at_wrap(pointer_skew_t skew);
    int unsigned wrap;
    int unsigned release_sample;
    int unsigned load_block;
    int unsigned block;
    logic [63:0] status[BANDS];

    wait_reset_point(1);
    note($sformatf("core_rst_n to be released at the wrap of the ring pointer, %s", skew.name()));
    assert_core_reset();

    // band 0 loads 255 when released at the wrap, 0 four samples later
    wrap           = BLOCK_SAMPLES * 4 * (current_block() / 4 + 1);
    release_sample = (skew == AHEAD_AT_ALIGNMENT) ? wrap : wrap + WRAP_RELEASE;
    load_block     = (skew == AHEAD_AT_ALIGNMENT) ? wrap / BLOCK_SAMPLES - 1 : wrap / BLOCK_SAMPLES;
`ifdef CHM_BENCH_FORCE
    if (skew == LATE_AT_LOAD) begin
      wait_samples(wrap - 3);
      force dut.u_band1.u_ring.pointer_gray = 8'h80;
    end
`endif
    wait_samples(release_sample);
`ifdef CHM_BENCH_FORCE
    if (skew == AHEAD_AT_ALIGNMENT)
      force dut.u_band1.u_ring.pointer_gray = 8'h00;
    else if (skew == BEHIND_AT_ALIGNMENT)
      force dut.u_band1.u_ring.pointer_gray = 8'h80;
`endif

    // The bands count from the ring block of band 0's load, and the first
    // round is over the block before the one that band 0 loads.
    @(negedge core_clk);
    core_rst_n  = 1'b1;
    block_base  = 4 * (load_block / 4);
    model_block = load_block - 1;
    model_lag   = 2;
    model_on    = 1'b1;

`ifdef CHM_BENCH_FORCE
    case (skew)
      LATE_AT_LOAD:
        core_cycles(9);
      AHEAD_AT_ALIGNMENT: begin
        core_cycles(8);
        check(dut.u_band0.u_ring.pointer == 8'd255,
              $sformatf("band 0's pointer %0d at its load, expected 255", dut.u_band0.u_ring.pointer));
        wait_samples(wrap + AHEAD_HOLD);
      end
      default:
        core_cycles(BEHIND_HOLD);
    endcase

    // The force must have covered the alignment and must end with band 0's
    // pointer at 0, so that band 1's never moves back or two words apart.
    if (skew != LATE_AT_LOAD)
      check(dut.u_band1.u_ring.count_valid === 1'b1 && dut.u_band0.u_ring.pointer == 8'd0,
            $sformatf("band 1's force ends with its count valid %b and band 0's pointer %0d, expected 1 and 0",
                      dut.u_band1.u_ring.count_valid, dut.u_band0.u_ring.pointer));
    release dut.u_band1.u_ring.pointer_gray;
`endif
    apb_cycles(12);
    obs_check_on = 1'b1;
    restore_settings();

    // one held channel in every band, once the bands' rounds are in step
    wait_samples(BLOCK_SAMPLES * (current_block() + 6));
    preset_time(48'h0000_0300_0000, 1 << 22, 1 << 22, 1'b0, 1'b0);
    for (int b = 0; b < BANDS; b++) begin
      wait_block_offset(4, 120);
      block = current_block() + 2;
      start_channel(b, 2, channel_for(satellites[b][0], block, 0.0, 0.0, 0.0, 130), block, 1'b0);
    end
    wait_samples(BLOCK_SAMPLES * (block + 1) + 40);
    wait_block_offset(60, 120);
    external_epoch();
    wait_samples(BLOCK_SAMPLES * (current_block() + 2) + 60);
    for (int b = 0; b < BANDS; b++)
      read_band_status(b, status[b]);
    for (int b = 0; b < BANDS; b++)
      check(status[b][31:16] == status[0][31:16] && status[b][7:4] == 4'h0,
            $sformatf("band %0d status 0x%016x, band 0 status 0x%016x after %s",
                      b, status[b], status[0], skew.name()));
  endtask

  // ---------------------------------------------- core_rst_n release ---
  // The bands leave core reset at the second or third edge after the pin.
  // Counted from there, the first round starts in the cycle after the
  // fifteenth edge and lasts 18 windows, and the engine then waits for the
  // next block.
  localparam int SYNC_EDGES   = 2;
  localparam int FIRST_ROUND  = 15;
  localparam int ROUND_CYCLES = 1224;
  localparam int IDLE_MARGIN  = 8;

  // core_rst_n in a round, released early in a block that is not the first
  // of the ring, so that the next block completes well after the first
  // round ends. Band 0's status must show the round running in a read that
  // ends before its last edge and idle in one that starts after it.
  task automatic core_reset_round_end();
    longint      released;
    longint      round_end;
    int unsigned block;
    logic [31:0] status;

    wait_reset_point(0);
    note("core_rst_n in a round, released early in a block");
    assert_core_reset();

    core_cycles(10);
    while (current_block() % 4 == 0 || block_offset() < 4 || block_offset() > 12)
      @(negedge smp_clk);
    @(negedge core_clk);
    core_rst_n  = 1'b1;
    released    = core_count;
    block       = current_block();
    block_base  = 4 * (block / 4);
    model_block = block - 1;
    model_lag   = 2;
    model_on    = 1'b1;
    apb_cycles(12);
    obs_check_on = 1'b1;
    round_end = released + SYNC_EDGES + FIRST_ROUND + ROUND_CYCLES;

    // running
    while (core_count < round_end - 60)
      @(negedge core_clk);
    apb_read(band_address(0, BAND_STATUS), status);
    check(core_count < round_end,
          $sformatf("status read before the end of the first round ended %0d cycles after core_rst_n",
                    core_count - released));
    check(status[8] === 1'b1 && status[31:16] == 16'(block - 1 - block_base),
          $sformatf("band 0 status 0x%08x before the end of the first round after core_rst_n, expected round block %0d running",
                    status, 16'(block - 1 - block_base)));

    // idle
    while (core_count < round_end + IDLE_MARGIN)
      @(negedge core_clk);
    apb_read(band_address(0, BAND_STATUS), status);
    check(current_block() == block,
          $sformatf("block %0d completed before the status read after the first round", block));
    check(status[8] === 1'b0 && status[15:9] == PASS_CYCLES_LIMIT && status[31:16] == 16'(block - 1 - block_base),
          $sformatf("band 0 status 0x%08x %0d cycles after core_rst_n, expected round block %0d ended, longest pass %0d, engine idle",
                    status, core_count - released, 16'(block - 1 - block_base), PASS_CYCLES_LIMIT));

    restore_settings();
    start_reset_channels();
  endtask

  // smp_rst_n asserted in the cycle after the bands leave core reset, before
  // any sample-live flag has risen. No flag falls, so no band restarts and
  // the time base marks no gap.
  task automatic smp_reset_at_core_release();
    logic [31:0] status;
    logic [63:0] word;

    wait_reset_point(1);
    note("smp_rst_n in the first cycle after core_rst_n");
    assert_core_reset();

    core_cycles(10);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // Half a cycle after the second edge, so the flags' first stages are
    // clear before the first edge at which the bands run
    core_cycles(SYNC_EDGES);
    smp_rst_n = 1'b0;
    smp_cycles(3);
    @(negedge apb_clk);
    smp_rst_n   = 1'b1;
    era_offset  = signal_time;
    block_base  = 0;
    model_block = 0;
    model_lag   = 2;
    model_on    = 1'b1;
    apb_cycles(12);
    obs_check_on = 1'b1;

    apb_read(REG_STATUS, status);
    check(status[0] === 1'b0 && status[7:4] === 4'h0,
          $sformatf("STATUS 0x%08x after smp_rst_n at the core release, expected no SMP_GAP and no band error", status));
    for (int b = 0; b < BANDS; b++) begin
      read_band_status(b, word);
      check(word[7:0] === 8'h0,
            $sformatf("band %0d status 0x%016x after smp_rst_n at the core release, expected no restart and no flag",
                      b, word));
    end
    read64(REG_TIME, word);
    check(word[47:0] <= 48'(samples_taken() + 8),
          $sformatf("TIME %0d, %0d samples after smp_rst_n at the core release", word[47:0], samples_taken()));

    restore_settings();
    start_reset_channels();
  endtask

  // ---------------------------------------------------------------- start ---
  // Each run is a process of its own, so that Verilator builds it as a
  // separate coroutine instead of one for the whole bench.
  bit started = 1'b0;

  initial begin
    start_all();
    case (test_name)
      "smoke", "enable", "workload", "boundary", "epoch", "backpressure", "codestore",
      "commit", "lock", "resets", "overtake", "doppler", "reassign": started = 1'b1;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin
    wait (started);
    if (test_name == "smoke") begin
      apb_expect(REG_ID, 32'h43484D01, 32'hffff_ffff, "ID");
      source_on = 1'b1;
      wait_samples(10 * BLOCK_SAMPLES);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "enable") begin
      run_enable();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "boundary") begin
      run_boundary();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "epoch") begin
      run_epoch();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "backpressure") begin
      run_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "codestore") begin
      run_codestore();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "commit") begin
      run_commit();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "lock") begin
`ifdef CHM_BENCH_WRAP
      run_block_wrap();
`else
      run_lock();
`endif
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
`ifdef CHM_BENCH_SMP_RESET
      run_smp_resets();
`elsif CHM_BENCH_APB_RESET
      run_apb_resets();
`else
      run_resets();
`endif
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "overtake") begin
      run_overtake();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "doppler") begin
      run_doppler();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reassign") begin
      run_reassign();
      finish_run();
    end
  end

endmodule
