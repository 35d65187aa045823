// ============================================================================
// chm_ctl_arbiter.sv    Three requesters onto one band control port
// ============================================================================

module chm_ctl_arbiter
  import chm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // requesters: 0 tracking engine, 1 observables, 2 APB
  input  logic [2:0]                        req_valid,
  output logic [2:0]                        req_ready,
  input  logic [2:0]                        req_write,
  input  logic [2:0][CTL_ADDR_BITS-1:0]     req_addr,
  input  logic [2:0][63:0]                  req_wdata,
  output logic [2:0]                        rsp_valid,
  output logic [63:0]                       rsp_data,

  // band control port
  output logic                              ctl_req_valid,
  input  logic                              ctl_req_ready,
  output logic                              ctl_req_write,
  output logic [CTL_ADDR_BITS-1:0]          ctl_req_addr,
  output logic [63:0]                       ctl_req_wdata,
  input  logic                              ctl_rsp_valid,
  input  logic [63:0]                       ctl_rsp_data
);

  localparam int OUTSTANDING = 8;

  // ==========================================================================
  // Request slots
  // ==========================================================================

  // Each requester hands its request to two slots at the arbiter, a head
  // and a spare. The ready returned is the spare's registered empty flag, so
  // neither direction of the handshake passes logic on the long route from
  // the requester, and a requester can still hand over a request a cycle.
  typedef struct packed {
    logic                     write;
    logic [CTL_ADDR_BITS-1:0] addr;
    logic [63:0]              wdata;
  } request_t;

  logic [2:0]           head_valid;
  logic [2:0]           spare_valid;
  request_t [2:0]       head;
  request_t [2:0]       spare;
  request_t [2:0]       incoming;
  logic [2:0]           accept;
  logic [2:0]           grant;

  for (genvar r = 0; r < 3; r++) begin : g_slot
    assign incoming[r] = '{write: req_write[r], addr: req_addr[r], wdata: req_wdata[r]};
    assign accept[r]   = req_valid[r] & ~spare_valid[r];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid[r]  <= 1'b0;
        spare_valid[r] <= 1'b0;
        head[r]        <= '0;
        spare[r]       <= '0;
      end else if (grant[r]) begin
        if (spare_valid[r]) begin
          head[r]        <= spare[r];
          spare_valid[r] <= 1'b0;
        end else if (accept[r]) begin
          head[r] <= incoming[r];
        end else begin
          head_valid[r] <= 1'b0;
        end
      end else if (accept[r]) begin
        if (head_valid[r]) begin
          spare[r]       <= incoming[r];
          spare_valid[r] <= 1'b1;
        end else begin
          head[r]       <= incoming[r];
          head_valid[r] <= 1'b1;
        end
      end
    end
  end

  assign req_ready = ~spare_valid;

  // ==========================================================================
  // Grant
  // ==========================================================================

  logic [3:0] reads;
  logic [3:0] reads_next;
  logic       read_room;
  logic [2:0] eligible;
  logic [1:0] last;
  logic [1:0] winner;

  logic [2:0] head_answered;

  for (genvar r = 0; r < 3; r++) begin : g_eligible
    assign head_answered[r] = ~head[r].write | (head[r].addr == 12'h180) | (head[r].addr == 12'h200);
    assign eligible[r] = head_valid[r] & ctl_req_ready & (~head_answered[r] | read_room);
  end

  // Rotating priority, starting after the last requester granted
  always_comb begin
    grant  = '0;
    winner = last;
    for (int step = 2; step >= 0; step--) begin
      if (eligible[(32'(last) + 32'(step) + 1) % 3]) begin
        winner = 2'((32'(last) + 32'(step) + 1) % 3);
      end
    end
    if (|eligible) begin
      grant[winner] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= 2'd2;
    end else if (|eligible) begin
      last <= winner;
    end
  end

  // ==========================================================================
  // Request register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_req_valid <= 1'b0;
      ctl_req_write <= 1'b0;
      ctl_req_addr  <= '0;
      ctl_req_wdata <= '0;
    end else begin
      ctl_req_valid <= |eligible;
      ctl_req_write <= head[winner].write;
      ctl_req_addr  <= head[winner].addr;
      ctl_req_wdata <= head[winner].wdata;
    end
  end

  // ==========================================================================
  // Response routing
  // ==========================================================================

  // The requester of each response is looked up as the band's response
  // is registered, so rsp_valid leaves from a register towards requesters
  // that sit far from the band.
  logic [OUTSTANDING-1:0][1:0] owner;
  logic [2:0]                  owner_write;
  logic [2:0]                  owner_read;
  logic                        read_granted;
  logic [2:0]                  head_read;
  logic [2:0]                  rsp_route;
  logic [2:0]                  rsp_valid_q;
  logic [63:0]                 rsp_data_q;

  assign head_read = head_answered;

  assign read_granted = |(grant & head_read);
  assign reads_next   = reads + {3'd0, read_granted} - {3'd0, |rsp_valid_q};

  always_ff @(posedge clk) begin
    if (read_granted) begin
      owner[owner_write] <= winner;
    end
  end

  for (genvar r = 0; r < 3; r++) begin : g_route
    assign rsp_route[r] = (owner[owner_read] == 2'(r));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_write <= '0;
      owner_read  <= '0;
      reads       <= '0;
      read_room   <= 1'b1;
      rsp_valid_q <= '0;
      rsp_data_q  <= '0;
    end else begin
      rsp_valid_q <= {3{ctl_rsp_valid}} & rsp_route;
      rsp_data_q  <= ctl_rsp_data;
      owner_write <= owner_write + {2'd0, read_granted};
      owner_read  <= owner_read + {2'd0, ctl_rsp_valid};
      reads       <= reads_next;
      read_room   <= (reads_next != 4'(OUTSTANDING));
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_data  = rsp_data_q;

endmodule
