// ============================================================================
// chm_observables.sv    Dump and epoch records onto AXI4-Stream
// ============================================================================

module chm_observables
  import chm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // control
  input  logic                             enable,
  input  logic [47:0]                      epoch_time,
  output logic [15:0]                      lost_count,
  input  logic                             lost_clear,

  // band events, registered in the top
  input  logic [BANDS-1:0]                 evt_valid,
  input  logic [BANDS-1:0][3:0]            evt_channel,
  input  logic [BANDS-1:0]                 evt_dump,
  input  logic [BANDS-1:0]                 evt_epoch,

  // control requests to the band arbiters
  output logic                             ctl_req_valid,
  input  logic                             ctl_req_ready,
  output logic [1:0]                       ctl_req_band,
  output logic [CTL_ADDR_BITS-1:0]         ctl_req_addr,
  input  logic                             ctl_rsp_valid,
  input  logic [63:0]                      ctl_rsp_data,

  // stream
  output logic                             obs_tvalid,
  input  logic                             obs_tready,
  output logic [31:0]                      obs_tdata,
  output logic                             obs_tlast
);

  localparam int ENTRIES       = 16;
  localparam int SOURCES       = 2 * BANDS * CHANNELS;
  localparam int DUMP_WORDS    = 1 + 2 * TAPS;
  localparam int EPOCH_WORDS   = 3 + 2 * 4;
  localparam int DUMP_ENTRIES  = 1 + TAPS;
  localparam int EPOCH_ENTRIES = 2 + 4;

  localparam logic [CTL_ADDR_BITS-1:0] DUMP_BASE  = 12'h090;
  localparam logic [CTL_ADDR_BITS-1:0] EPOCH_BASE = 12'h120;

  // ==========================================================================
  // Pending records
  // ==========================================================================

  // Source index is {band, channel, kind}, kind 0 for a dump and 1 for an
  // epoch, which is also the order of the round.
  logic [SOURCES-1:0]       pending;
  logic [SOURCES-1:0]       arrive;
  logic [SOURCES-1:0]       taken;
  logic [BANDS-1:0][1:0]    overtaken;
  logic [6:0]               source;
  logic                     start;
  logic                     start_ready;

  logic [BANDS-1:0][SOURCES-1:0] band_arrive;

  // At most one event of each kind per band and cycle can overtake. The
  // record start is tested without its pending bit, which the overtaking
  // event's own term already requires, to keep the 128-way select out of
  // the lost flags.
  for (genvar b = 0; b < BANDS; b++) begin : g_event
    logic [6:0] dump_source;
    logic [6:0] epoch_source;

    assign dump_source     = {2'(b), evt_channel[b], 1'b0};
    assign epoch_source    = {2'(b), evt_channel[b], 1'b1};
    assign band_arrive[b]  = (SOURCES'(evt_valid[b] & evt_dump[b]) << dump_source)
                           | (SOURCES'(evt_valid[b] & evt_epoch[b]) << epoch_source);
    assign overtaken[b][0] = evt_valid[b] & evt_dump[b] & pending[dump_source] & ~(start_ready & (source == dump_source));
    assign overtaken[b][1] = evt_valid[b] & evt_epoch[b] & pending[epoch_source] & ~(start_ready & (source == epoch_source));
  end

  assign arrive = band_arrive[0] | band_arrive[1] | band_arrive[2] | band_arrive[3];
  assign taken  = SOURCES'(start) << source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (!enable) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~taken) | arrive;
    end
  end

  // Lost count, up to nine a cycle, saturating. The losses of a cycle are
  // summed and registered, and added in the next one, so the count shows
  // them a cycle late. A clear also drops the registered sum.
  logic [8:0]  lost_flags;
  logic [3:0]  lost_new;
  logic [3:0]  lost_new_q;
  logic [16:0] lost_sum;
  logic        discard;

  assign lost_flags = {discard, overtaken[3], overtaken[2], overtaken[1], overtaken[0]};

  always_comb begin
    lost_new = '0;
    for (int i = 0; i < 9; i++) begin
      lost_new = lost_new + {3'd0, lost_flags[i]};
    end
  end

  assign lost_sum = {1'b0, lost_count} + {13'd0, lost_new_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_new_q <= '0;
      lost_count <= '0;
    end else if (lost_clear) begin
      lost_new_q <= '0;
      lost_count <= '0;
    end else begin
      lost_new_q <= enable ? lost_new : 4'd0;
      lost_count <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
    end
  end

  // ==========================================================================
  // Record sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    S_SCAN,
    S_HEADER,
    S_TIME,
    S_READ,
    S_CLOSE
  } state_t;

  state_t      state;
  logic [4:0]  used;
  logic [6:0]  record_source;
  logic        collide;
  logic        record_end;
  logic        close;
  logic [15:0] first_block;
  logic        block_differs;
  logic [3:0]  record_entries;
  logic        room;
  logic [1:0]  record_band;
  logic [3:0]  record_channel;
  logic        record_epoch;
  logic [3:0]  issued;
  logic [3:0]  answered;
  logic [3:0]  record_reads;
  logic [47:0] record_time;

  assign record_entries = source[0] ? 4'(EPOCH_ENTRIES) : 4'(DUMP_ENTRIES);
  assign room           = ({1'b0, used} + {2'd0, record_entries}) <= 6'(ENTRIES);
  assign start_ready  = (state == S_SCAN) & enable & room;
  assign start        = start_ready & pending[source];
  assign record_reads = record_epoch ? 4'd4 : 4'(TAPS);
  assign record_end   = (state == S_READ) & ctl_rsp_valid & (answered == record_reads - 4'd1);
  assign close        = (state == S_CLOSE);

  // A newer event of the record's own source, or dumped words of two
  // blocks, mean the band rewrote words of the record while it was read,
  // so the record is discarded in its close cycle. The close cycle waits
  // one cycle past the last response because the event reaches this unit
  // a cycle later than a response that already returns the newest tap.
  assign discard = close & (collide | arrive[record_source] | block_differs);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collide <= 1'b0;
    end else if (start) begin
      collide <= arrive[source];
    end else if (state != S_SCAN) begin
      collide <= collide | arrive[record_source];
    end
  end

  // Block number of the first dumped word against every later one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_block   <= '0;
      block_differs <= 1'b0;
    end else if (start) begin
      block_differs <= 1'b0;
    end else if (state == S_READ && ctl_rsp_valid && !record_epoch) begin
      if (answered == 4'd0) begin
        first_block <= ctl_rsp_data[63:48];
      end else if (ctl_rsp_data[63:48] != first_block) begin
        block_differs <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= S_SCAN;
      source         <= '0;
      record_source  <= '0;
      record_band    <= '0;
      record_channel <= '0;
      record_epoch   <= 1'b0;
      record_time    <= '0;
      issued         <= '0;
      answered       <= '0;
    end else begin
      if (ctl_req_valid && ctl_req_ready) begin
        issued <= issued + 4'd1;
      end

      case (state)
        S_SCAN: begin
          if (start) begin
            record_source  <= source;
            record_band    <= source[6:5];
            record_channel <= source[4:1];
            record_epoch   <= source[0];
            record_time    <= epoch_time;
            issued         <= '0;
            answered       <= '0;
            state          <= S_HEADER;
          end else if (!pending[source] || !enable) begin
            source <= source + 7'd1;
          end
        end

        S_HEADER: begin
          if (record_epoch) begin
            state <= S_TIME;
          end else begin
            state <= S_READ;
          end
        end

        S_TIME: begin
          state <= S_READ;
        end

        S_READ: begin
          if (ctl_rsp_valid) begin
            answered <= answered + 4'd1;
          end
          if (record_end) begin
            state <= S_CLOSE;
          end
        end

        S_CLOSE: begin
          state <= S_SCAN;
          if (!discard) begin
            source <= source + 7'd1;
          end
        end

        default: state <= S_SCAN;
      endcase
    end
  end

  // Reads of the record, one word per request. Valid and address leave
  // from registers, because the arbiters sit at the band pins. The reads
  // are offered from the cycle after the start, while the header and time
  // entries are pushed, so the close cycle costs a record no time. Their
  // first response comes long after both pushes.
  logic [CTL_ADDR_BITS-1:0] source_base;
  logic                     request_last;

  assign source_base  = source[0] ? EPOCH_BASE + {6'd0, source[4:1], 2'b00}
                                  : DUMP_BASE + 12'(9 * source[4:1]);
  assign request_last = ctl_req_valid & ctl_req_ready & (issued == record_reads - 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_req_valid <= 1'b0;
      ctl_req_addr  <= '0;
    end else begin
      if (start) begin
        ctl_req_addr <= source_base;
      end else if (ctl_req_valid && ctl_req_ready) begin
        ctl_req_addr <= ctl_req_addr + 12'd1;
      end
      if (start) begin
        ctl_req_valid <= 1'b1;
      end else if (request_last) begin
        ctl_req_valid <= 1'b0;
      end
    end
  end

  assign ctl_req_band = record_band;

  // ==========================================================================
  // Buffer entries
  // ==========================================================================

  // An entry holds two words, low first, or the header alone
  typedef struct packed {
    logic        last;
    logic        single;
    logic [31:0] high;
    logic [31:0] low;
  } entry_t;

  entry_t      push_entry;
  logic        push;
  logic [31:0] header;
  logic        at_header;
  logic        at_time;

  // Copies of the header and time states select the 64-bit push data, so
  // the select leaves a register of its own rather than the state decode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_header <= 1'b0;
      at_time   <= 1'b0;
    end else begin
      at_header <= start;
      at_time   <= at_header & record_epoch;
    end
  end

  assign header = {record_epoch ? 4'd2 : 4'd1, 4'd0,
                   3'd0, record_epoch ? 5'(EPOCH_WORDS) : 5'(DUMP_WORDS),
                   10'd0, record_band, record_channel};

  always_comb begin
    push       = 1'b0;
    push_entry = {2'b00, ctl_rsp_data};
    if (at_header) begin
      push              = 1'b1;
      push_entry.single = 1'b1;
      push_entry.high   = '0;
      push_entry.low    = header;
    end else if (at_time) begin
      push            = 1'b1;
      push_entry.high = {16'd0, record_time[47:32]};
      push_entry.low  = record_time[31:0];
    end else if (state == S_READ) begin
      push            = ctl_rsp_valid;
      push_entry.last = (answered == record_reads - 4'd1);
    end
  end

  // ==========================================================================
  // Buffer and output register
  // ==========================================================================

  // The output takes only committed entries, those of records read whole.
  // An entry is written from a register in the cycle after its push, because
  // one push reaches every entry. The commit is delayed by the same cycle,
  // so the commit pointer never passes an entry that is not yet stored.
  entry_t [ENTRIES-1:0] buffer;
  logic                 push_q;
  logic [3:0]           push_index_q;
  entry_t               push_entry_q;
  logic                 commit_q;
  logic [4:0]           commit_value_q;
  logic [4:0]           write_ptr;
  logic [4:0]           commit_ptr;
  logic [4:0]           read_ptr;
  logic [4:0]           write_after;
  logic                 read_half;
  logic                 have;
  logic                 load;
  logic                 entry_done;
  entry_t               head;

  assign write_after = write_ptr + {4'd0, push};
  assign used        = write_ptr - read_ptr;
  assign have        = (commit_ptr != read_ptr);
  assign head        = buffer[read_ptr[3:0]];
  assign load        = have & (~obs_tvalid | obs_tready);
  assign entry_done  = head.single | read_half;

  // One clock gate per entry, so the entries need no hold multiplexer
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    chm_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_q & (push_index_q == 4'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    entry_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_entry_q;
    end

    assign buffer[i] = stored;
  end

  always_ff @(posedge clk) begin
    push_entry_q <= push_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_q         <= 1'b0;
      push_index_q   <= '0;
      commit_q       <= 1'b0;
      commit_value_q <= '0;
    end else begin
      push_q         <= push;
      push_index_q   <= write_ptr[3:0];
      commit_q       <= close & ~discard;
      commit_value_q <= write_after;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      commit_ptr <= '0;
      read_ptr   <= '0;
      read_half  <= 1'b0;
    end else begin
      if (load && entry_done) begin
        read_ptr  <= read_ptr + 5'd1;
        read_half <= 1'b0;
      end else if (load) begin
        read_half <= 1'b1;
      end
      if (discard) begin
        write_ptr <= commit_ptr;
      end else begin
        write_ptr <= write_after;
      end
      if (commit_q) begin
        commit_ptr <= commit_value_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obs_tvalid <= 1'b0;
      obs_tdata  <= '0;
      obs_tlast  <= 1'b0;
    end else if (load) begin
      obs_tvalid <= 1'b1;
      obs_tdata  <= read_half ? head.high : head.low;
      obs_tlast  <= read_half & head.last;
    end else if (obs_tready) begin
      obs_tvalid <= 1'b0;
    end
  end

endmodule
