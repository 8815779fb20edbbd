// ============================================================================
// lsw_ring.sv : ring node, registers and CTRL crossing into clk
// ============================================================================

module lsw_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_done,
  input  logic [5:0]  ring_in_hop,
  input  logic [3:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_done,
  output logic [5:0]  ring_out_hop,
  output logic [3:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  // clk side
  input  logic [3:0]  status,
  output logic        ctrl_window,
  output logic        ctrl_loaded
);

  localparam logic [3:0]  ADDR_CTRL   = 4'h0;
  localparam logic [3:0]  ADDR_STATUS = 4'h1;
  localparam logic [3:0]  ADDR_ID     = 4'h2;
  localparam logic [31:0] ID_VALUE    = 32'h4C53_5701;
  localparam logic [3:0]  STATUS_INIT = 4'b0010;

  // ==========================================================================
  // STATUS into ring_clk
  // ==========================================================================

  logic [3:0] status_sync;

  for (genvar i = 0; i < 4; i++) begin : g_status
    lsw_sync #(
      .WIDTH       (1),
      .RESET_VALUE (STATUS_INIT[i])
    ) u_sync (
      .clk   (ring_clk),
      .rst_n (ring_rst_n),
      .d     (status[i]),
      .q     (status_sync[i])
    );
  end

  // ==========================================================================
  // Node
  // ==========================================================================

  logic        access;
  logic [31:0] read_data;
  logic        ctrl_q;
  logic        ctrl_write;

  assign access     = ring_in_valid && !ring_in_done && (ring_in_hop == 6'd0);
  assign ctrl_write = access && ring_in_write && (ring_in_addr == ADDR_CTRL);

  always_comb begin
    case (ring_in_addr)
      ADDR_CTRL:   read_data = {31'd0, ctrl_q};
      ADDR_STATUS: read_data = {28'd0, status_sync};
      ADDR_ID:     read_data = ID_VALUE;
      default:     read_data = 32'd0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ctrl_q         <= 1'b1;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ctrl_write) begin
        ctrl_q <= ring_in_data[0];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      ring_out_write <= ring_in_write;
      ring_out_done  <= ring_in_done || access;
      ring_out_addr  <= ring_in_addr;
      if (!ring_in_done && !access) begin
        ring_out_hop <= ring_in_hop - 6'd1;
      end else begin
        ring_out_hop <= ring_in_hop;
      end
      if (access && !ring_in_write) begin
        ring_out_data <= read_data;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // ==========================================================================
  // CTRL handshake, ring side
  // ==========================================================================

  // Four-phase handshake: the request rises with the held value and falls
  // once the acknowledge is seen, and a new transfer starts only when both
  // are low. The request falls at ring_rst_n, but the held value survives
  // it, so a ring reset alone never changes what the clk side applies.
  logic request_q;
  logic hold_q;
  logic write_pending_q;
  logic acknowledge_sync;
  logic reload_sync;
  logic idle;
  logic start;
  logic acknowledge_q;
  logic reload_pending_q;

  lsw_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge_q),
    .q     (acknowledge_sync)
  );

  lsw_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_reload_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (reload_pending_q),
    .q     (reload_sync)
  );

  assign idle  = !request_q && !acknowledge_sync;
  assign start = idle && (write_pending_q || reload_sync);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_q       <= 1'b0;
      write_pending_q <= 1'b0;
    end else begin
      if (start) begin
        request_q <= 1'b1;
      end else if (acknowledge_sync) begin
        request_q <= 1'b0;
      end
      if (ctrl_write) begin
        write_pending_q <= 1'b1;
      end else if (start) begin
        write_pending_q <= 1'b0;
      end
    end
  end

  // The held value changes only as the request rises, a whole ring_clk
  // period after it last fell.
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && start) begin
      hold_q <= ctrl_q;
    end
  end

  // ==========================================================================
  // CTRL handshake, clk side
  // ==========================================================================

  logic request_sync;
  logic capture;

  // rst_n holds the synchronized request and the acknowledge high, so the
  // ring side ends any transfer under way without its value being taken,
  // and starts none until the reset is over. The reload is therefore the
  // first transfer started after rst_n, and it carries the ring register
  // of that time.
  lsw_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  assign capture = request_sync && !acknowledge_q;

  // hold_q is taken without a synchronizer as the synchronized request
  // rises, at least two clk cycles after it last changed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q    <= 1'b1;
      ctrl_window      <= 1'b1;
      reload_pending_q <= 1'b1;
    end else begin
      acknowledge_q <= request_sync;
      if (capture) begin
        ctrl_window      <= hold_q;
        reload_pending_q <= 1'b0;
      end
    end
  end

  assign ctrl_loaded = !reload_pending_q;

endmodule
