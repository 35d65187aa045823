// ============================================================================
// chm_ring.sv    Sample ring with packer, pointer crossing and restart
// ============================================================================

module chm_ring
  import chm_pkg::*;
(
  input  logic                    smp_clk,
  input  logic                    smp_rst_n,
  input  logic [SAMPLE_BITS-1:0]  smp_data,
  input  logic                    smp_valid,

  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    read_enable,
  input  logic [7:0]              read_address,
  output logic [31:0]             read_data,
  output logic [21:0]             word_count,
  output logic                    count_valid,
  output logic                    restart,
  output logic [15:0]             epoch_word,
  input  logic                    relay_valid,
  input  logic [15:0]             relay_count
);

  // ==========================================================================
  // Sample domain
  // ==========================================================================

  logic [SAMPLE_BITS-1:0] sample_q;
  logic                   sample_valid_q;
  logic [1:0]             lane_q;
  logic [17:0]            pack_q;
  logic                   write_enable_q;
  logic [7:0]             write_address_q;
  logic [31:0]            write_data_q;
  logic [7:0]             written_q;
  logic [7:0]             written_gray_q;

  // Pin registers
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      sample_q       <= '0;
      sample_valid_q <= 1'b0;
    end else begin
      sample_q       <= smp_data;
      sample_valid_q <= smp_valid;
    end
  end

  // Packer, four samples a word
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      lane_q          <= '0;
      pack_q          <= '0;
      write_enable_q  <= 1'b0;
      write_address_q <= '0;
      write_data_q    <= '0;
    end else begin
      write_enable_q <= 1'b0;
      if (sample_valid_q) begin
        lane_q <= lane_q + 2'd1;
        case (lane_q)
          2'd0:    pack_q[5:0]   <= sample_q;
          2'd1:    pack_q[11:6]  <= sample_q;
          2'd2:    pack_q[17:12] <= sample_q;
          default: begin
            write_enable_q <= 1'b1;
            write_data_q   <= {2'b00, sample_q, 2'b00, pack_q[17:12], 2'b00, pack_q[11:6], 2'b00, pack_q[5:0]};
          end
        endcase
      end
      if (write_enable_q) begin
        write_address_q <= write_address_q + 8'd1;
      end
    end
  end

  // Published pointer, one cycle after the write
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      written_q      <= '0;
      written_gray_q <= '0;
    end else begin
      if (write_enable_q) begin
        written_q <= written_q + 8'd1;
      end
      written_gray_q <= written_q ^ (written_q >> 1);
    end
  end

  // ==========================================================================
  // Memory
  // ==========================================================================

  logic [31:0] macro_read_data;

  chm_sram_ring u_sram (
    .write_clk     (smp_clk),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    (write_data_q),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_read_data)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_read_data;
    end
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  localparam logic [3:0] LOAD_STEP  = 4'd3;
  localparam logic [3:0] ALIGN_STEP = 4'd10;

  logic        smp_live;
  logic [7:0]  pointer_gray;
  logic [7:0]  pointer;
  logic [7:0]  pointer_q;
  logic        smp_live_q;
  logic [3:0]  step_q;
  logic        relay_valid_q;
  logic [15:0] relay_count_q;

  // Sample-live flag. smp_rst_n clears its first stage and the Gray pointer
  // together, and the cleared pointer needs three core_clk edges to reach
  // pointer_q, as the flag needs at most three to fall. The count therefore
  // sees the flag low no later than the pointer, provided the reset reaches
  // both within one core cycle of each other.
  chm_live_sync u_live_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .far_rst_n (smp_rst_n),
    .q         (smp_live)
  );

  for (genvar b = 0; b < 8; b++) begin : g_pointer_sync
    chm_sync u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (written_gray_q[b]),
      .q     (pointer_gray[b])
    );
  end

  // Gray to binary
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      pointer[b] = ^(pointer_gray >> b);
    end
  end

  // Band 0's count, relayed through the top, registered beside the ring
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      relay_valid_q <= 1'b0;
      relay_count_q <= '0;
    end else begin
      relay_valid_q <= relay_valid;
      relay_count_q <= relay_count;
    end
  end

  // Upper count bits aligned with band 0. The value congruent to the pointer
  // and nearest to the relayed count lies one wrap above the relayed upper
  // bits, one below, or on them, which the borrow and the sign of the
  // low-byte difference tell apart.
  logic [8:0]  relay_difference;
  logic [13:0] relay_upper;
  logic [13:0] aligned_upper;
  logic        wrap_up;
  logic        wrap_down;

  assign relay_difference = {1'b0, pointer_q} - {1'b0, relay_count_q[7:0]};
  assign relay_upper      = {6'd0, relay_count_q[15:8]};
  assign wrap_up          = relay_difference[8] & ~relay_difference[7];
  assign wrap_down        = ~relay_difference[8] & relay_difference[7];

  always_comb begin
    if (wrap_up) begin
      aligned_upper = relay_upper + 14'd1;
    end else if (wrap_down) begin
      aligned_upper = relay_upper - 14'd1;
    end else begin
      aligned_upper = relay_upper;
    end
  end

  // Word count, loaded from the pointer, aligned, then extended
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pointer_q   <= '0;
      smp_live_q  <= 1'b0;
      step_q      <= '0;
      word_count  <= '0;
      count_valid <= 1'b0;
      restart     <= 1'b0;
    end else begin
      pointer_q  <= pointer;
      smp_live_q <= smp_live;
      restart    <= smp_live_q & ~smp_live;
      if (!smp_live) begin
        word_count  <= '0;
        count_valid <= 1'b0;
        step_q      <= '0;
      end else if (step_q < LOAD_STEP) begin
        step_q <= step_q + 4'd1;
      end else if (step_q == LOAD_STEP) begin
        step_q     <= step_q + 4'd1;
        word_count <= {14'd0, pointer_q};
      end else begin
        if (step_q != ALIGN_STEP) begin
          step_q <= step_q + 4'd1;
        end

        // The relayed count is used only in a cycle without an epoch
        if ((step_q == ALIGN_STEP) & ~count_valid & relay_valid_q) begin
          count_valid      <= 1'b1;
          word_count[21:8] <= aligned_upper;
        end else begin
          word_count[21:8] <= word_count[21:8] + {13'd0, (pointer_q < word_count[7:0])};
        end
        word_count[7:0] <= pointer_q;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      epoch_word <= '0;
    end else begin
      epoch_word <= word_count[15:0];
    end
  end

endmodule
