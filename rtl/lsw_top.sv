// ============================================================================
// lsw_top.sv : line-sorting request window, top level
// ============================================================================

module lsw_top
  import lsw_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,

  // Scan
  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,

  // Quad ingress, west
  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic [WAVE_W-1:0]         in_wave,
  input  logic [LANES*LINE_ADDR_W-1:0] in_addr,
  input  logic [LANES*OFFSET_W-1:0] in_offset,
  input  logic [PAYLOAD_W-1:0]      in_payload,

  // L1 request, east
  output logic                      l1_req_valid,
  input  logic                      l1_req_gnt,
  output logic                      l1_req_gather,
  output logic [LANES*LINE_ADDR_W-1:0] l1_req_addr,
  output logic [LANES*OFFSET_W-1:0] l1_req_offset,
  output logic [L1_TAG_W-1:0]       l1_req_tag,

  // L1 return, east
  input  logic                      l1_rsp_valid,
  input  logic [L1_TAG_W-1:0]       l1_rsp_tag,
  input  logic [LINE_W-1:0]         l1_rsp_data,

  // Filter egress, south
  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [WAVE_W-1:0]         out_wave,
  output logic [LANES*TEXEL_W-1:0]  out_texel,
  output logic [PAYLOAD_W-1:0]      out_payload,

  // Configuration ring, north
  input  logic                      ring_in_valid,
  input  logic                      ring_in_write,
  input  logic                      ring_in_done,
  input  logic [5:0]                ring_in_hop,
  input  logic [3:0]                ring_in_addr,
  input  logic [31:0]               ring_in_data,
  output logic                      ring_out_valid,
  output logic                      ring_out_write,
  output logic                      ring_out_done,
  output logic [5:0]                ring_out_hop,
  output logic [3:0]                ring_out_addr,
  output logic [31:0]               ring_out_data,

  // Window power, north
  output logic                      win_off_ok,
  input  logic                      win_rail_on,
  input  logic                      win_pgood
);

  // ==========================================================================
  // Power control and ring
  // ==========================================================================

  logic ctrl_window;
  logic ctrl_loaded;
  logic [3:0] status;
  logic clamp_enable;
  logic bank_clock_enable;
  logic bank_rst_n;
  logic bank_reset;
  logic ingress_stop;
  logic line_accept;
  logic tex_accept;
  logic flush;
  logic sweep_start;
  logic sweep_busy;
  logic block_empty;
  logic ingress_empty;
  logic egress_empty;

  assign block_empty = ingress_empty && egress_empty;

  // Core reset
  // rst_n is registered next to its pin and the copy drives the units.
  // The handshake registers at the ports take the pin as well, so that no
  // transfer is taken in the first cycle of the reset.
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  lsw_power_ctl u_power_ctl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .ctrl_window       (ctrl_window),
    .ctrl_loaded       (ctrl_loaded),
    .win_off_ok        (win_off_ok),
    .win_rail_on       (win_rail_on),
    .win_pgood         (win_pgood),
    .block_empty       (block_empty),
    .sweep_busy        (sweep_busy),
    .clamp_enable      (clamp_enable),
    .bank_clock_enable (bank_clock_enable),
    .bank_rst_n        (bank_rst_n),
    .bank_reset        (bank_reset),
    .ingress_stop      (ingress_stop),
    .line_accept       (line_accept),
    .tex_accept        (tex_accept),
    .flush             (flush),
    .sweep_start       (sweep_start),
    .status            (status)
  );

  lsw_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_done   (ring_in_done),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_done  (ring_out_done),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .status         (status),
    .ctrl_window    (ctrl_window),
    .ctrl_loaded    (ctrl_loaded)
  );

  // ==========================================================================
  // Ingress and quad store
  // ==========================================================================

  logic [LANES*LINE_ADDR_W-1:0] quad_addr;
  logic [LANES*OFFSET_W-1:0]    quad_offset;
  logic [QTAG_W-1:0]            quad_tag;
  logic                         merge_ready;
  logic                         bypass_ready;
  logic                         merge_load;
  logic                         bypass_load;
  logic                         payload_write;
  logic [QTAG_W-1:0]            payload_tag;
  logic [PAYLOAD_W-1:0]         payload_data;
  logic                         append_valid;
  logic [WAVE_W-1:0]            append_wave;
  logic [QTAG_W-1:0]            append_tag;
  logic                         release_valid;
  logic [QTAG_W-1:0]            release_tag;
  logic [QTAGS-1:0]             tag_busy;
  logic [QTAGS-1:0]             tag_window;

  lsw_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_wave       (in_wave),
    .in_addr       (in_addr),
    .in_offset     (in_offset),
    .in_payload    (in_payload),
    .ctrl_loaded   (ctrl_loaded),
    .stop          (ingress_stop),
    .window_mode   (line_accept),
    .flush         (flush),
    .quad_addr     (quad_addr),
    .quad_offset   (quad_offset),
    .quad_tag      (quad_tag),
    .merge_ready   (merge_ready),
    .bypass_ready  (bypass_ready),
    .merge_load    (merge_load),
    .bypass_load   (bypass_load),
    .payload_write (payload_write),
    .payload_tag   (payload_tag),
    .payload_data  (payload_data),
    .append_valid  (append_valid),
    .append_wave   (append_wave),
    .append_tag    (append_tag),
    .release_valid (release_valid),
    .release_tag   (release_tag),
    .tag_busy      (tag_busy),
    .tag_window    (tag_window),
    .empty         (ingress_empty)
  );

  logic                 store_write_lo;
  logic                 store_write_hi;
  logic [QTAG_W-1:0]    store_tag;
  logic [63:0]          store_data_lo;
  logic [63:0]          store_data_hi;
  logic [63:0]          store_mask_lo;
  logic [63:0]          store_mask_hi;
  logic                 read_enable;
  logic [QTAG_W-1:0]    read_tag;
  logic [63:0]          read_lo;
  logic [63:0]          read_hi;
  logic [PAYLOAD_W-1:0] read_payload;

  lsw_regfile_128x64 u_quad_lo (
    .clk         (clk),
    .test_enable (scan_en),
    .rd_en       (read_enable),
    .rd_addr     (read_tag),
    .rd_data     (read_lo),
    .wr_en       (store_write_lo),
    .wr_addr     (store_tag),
    .wr_data     (store_data_lo),
    .wr_mask     (store_mask_lo)
  );

  lsw_regfile_128x64 u_quad_hi (
    .clk         (clk),
    .test_enable (scan_en),
    .rd_en       (read_enable),
    .rd_addr     (read_tag),
    .rd_data     (read_hi),
    .wr_en       (store_write_hi),
    .wr_addr     (store_tag),
    .wr_data     (store_data_hi),
    .wr_mask     (store_mask_hi)
  );

  lsw_regfile_128x64 u_payload (
    .clk         (clk),
    .test_enable (scan_en),
    .rd_en       (read_enable),
    .rd_addr     (read_tag),
    .rd_data     (read_payload),
    .wr_en       (payload_write),
    .wr_addr     (payload_tag),
    .wr_data     (payload_data),
    .wr_mask     ({PAYLOAD_W{1'b1}})
  );

  // ==========================================================================
  // Merge, crossbar and bypass
  // ==========================================================================

  logic [LANES-1:0]                  entry_valid;
  logic [LANES-1:0][LINE_ADDR_W-1:0] entry_line;
  logic [LANES-1:0][LANES-1:0]       entry_mask;
  logic [LANES-1:0][BANK_W-1:0]      entry_bank;
  logic [LANES-1:0][LANES-1:0]       entry_conflict;
  logic [LANES*OFFSET_W-1:0]         entry_offset;
  logic [QTAG_W-1:0]                 entry_tag;
  logic [LANES-1:0]                  entry_sent;

  lsw_merge u_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .flush          (flush),
    .load           (merge_load),
    .quad_addr      (quad_addr),
    .quad_offset    (quad_offset),
    .quad_tag       (quad_tag),
    .ready          (merge_ready),
    .entry_valid    (entry_valid),
    .entry_line     (entry_line),
    .entry_mask     (entry_mask),
    .entry_bank     (entry_bank),
    .entry_conflict (entry_conflict),
    .entry_offset   (entry_offset),
    .entry_tag      (entry_tag),
    .entry_sent     (entry_sent)
  );

  logic [BANKS-1:0]                    bank_ins_credit;
  logic [BANKS-1:0]                    ins_valid;
  logic [BANKS-1:0][LINE_ADDR_W-1:0]   ins_line;
  logic [BANKS-1:0][QTAG_W-1:0]        ins_tag;
  logic [BANKS-1:0][LANES-1:0]         ins_mask;
  logic [BANKS-1:0][LANES*OFFSET_W-1:0] ins_offset;

  lsw_xbar u_xbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bank_reset     (bank_reset),
    .flush          (flush),
    .entry_valid    (entry_valid),
    .entry_line     (entry_line),
    .entry_mask     (entry_mask),
    .entry_bank     (entry_bank),
    .entry_conflict (entry_conflict),
    .entry_offset   (entry_offset),
    .entry_tag      (entry_tag),
    .entry_sent     (entry_sent),
    .ins_credit     (bank_ins_credit),
    .ins_valid      (ins_valid),
    .ins_line       (ins_line),
    .ins_tag        (ins_tag),
    .ins_mask       (ins_mask),
    .ins_offset     (ins_offset)
  );

  logic                         gather_valid;
  logic [LANES*LINE_ADDR_W-1:0] gather_addr;
  logic [LANES*OFFSET_W-1:0]    gather_offset;
  logic [QTAG_W-1:0]            gather_tag;
  logic                         gather_pull;

  lsw_bypass u_bypass (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .load          (bypass_load),
    .quad_addr     (quad_addr),
    .quad_offset   (quad_offset),
    .quad_tag      (quad_tag),
    .ready         (bypass_ready),
    .gather_valid  (gather_valid),
    .gather_addr   (gather_addr),
    .gather_offset (gather_offset),
    .gather_tag    (gather_tag),
    .gather_pull   (gather_pull)
  );

  // ==========================================================================
  // L1 port
  // ==========================================================================

  logic [BANKS-1:0]                   bank_iss_valid;
  logic [BANKS-1:0][LINE_ADDR_W-1:0]  bank_iss_line;
  logic [BANKS-1:0][SLOT_FIELD_W-1:0] bank_iss_slot;
  logic [BANKS-1:0][COUNT_W-1:0]      bank_iss_count;
  logic [BANKS-1:0]                   iss_credit;
  logic [BANKS-1:0]                   line_valid;
  logic [BANKS-1:0][SLOT_FIELD_W-1:0] line_slot;
  logic [LINE_W-1:0]                  line_data;
  logic                               gather_return;
  logic [QTAG_W-1:0]                  gather_return_tag;
  logic [LANES*TEXEL_W-1:0]           gather_return_data;

  lsw_l1_port u_l1_port (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .port_rst_n         (rst_n),
    .bank_reset         (bank_reset),
    .flush              (flush),
    .line_accept        (line_accept),
    .iss_valid          (bank_iss_valid),
    .iss_line           (bank_iss_line),
    .iss_slot           (bank_iss_slot),
    .iss_count          (bank_iss_count),
    .iss_credit         (iss_credit),
    .gather_valid       (gather_valid),
    .gather_addr        (gather_addr),
    .gather_offset      (gather_offset),
    .gather_tag         (gather_tag),
    .gather_pull        (gather_pull),
    .l1_req_valid       (l1_req_valid),
    .l1_req_gnt         (l1_req_gnt),
    .l1_req_gather      (l1_req_gather),
    .l1_req_addr        (l1_req_addr),
    .l1_req_offset      (l1_req_offset),
    .l1_req_tag         (l1_req_tag),
    .l1_rsp_valid       (l1_rsp_valid),
    .l1_rsp_tag         (l1_rsp_tag),
    .l1_rsp_data        (l1_rsp_data),
    .line_valid         (line_valid),
    .line_slot          (line_slot),
    .line_data          (line_data),
    .gather_return      (gather_return),
    .gather_return_tag  (gather_return_tag),
    .gather_return_data (gather_return_data)
  );

  // ==========================================================================
  // Gather and egress
  // ==========================================================================

  logic [BANKS-1:0]                    bank_tex_valid;
  logic [BANKS-1:0][QTAG_W-1:0]        bank_tex_tag;
  logic [BANKS-1:0][LANES-1:0]         bank_tex_mask;
  logic [BANKS-1:0][LANES*TEXEL_W-1:0] bank_tex_data;
  logic [QTAGS-1:0]                    complete;

  lsw_gather u_gather (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tex_valid      (bank_tex_valid),
    .tex_tag        (bank_tex_tag),
    .tex_mask       (bank_tex_mask),
    .tex_data       (bank_tex_data),
    .tex_accept     (tex_accept),
    .bypass_valid   (gather_return),
    .bypass_tag     (gather_return_tag),
    .bypass_data    (gather_return_data),
    .sweep_start    (sweep_start),
    .sweep_busy     (sweep_busy),
    .tag_busy       (tag_busy),
    .tag_window     (tag_window),
    .release_valid  (release_valid),
    .release_tag    (release_tag),
    .complete       (complete),
    .store_write_lo (store_write_lo),
    .store_write_hi (store_write_hi),
    .store_tag      (store_tag),
    .store_data_lo  (store_data_lo),
    .store_data_hi  (store_data_hi),
    .store_mask_lo  (store_mask_lo),
    .store_mask_hi  (store_mask_hi)
  );

  lsw_egress u_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (rst_n),
    .append_valid  (append_valid),
    .append_wave   (append_wave),
    .append_tag    (append_tag),
    .complete      (complete),
    .read_enable   (read_enable),
    .read_tag      (read_tag),
    .read_lo       (read_lo),
    .read_hi       (read_hi),
    .read_payload  (read_payload),
    .release_valid (release_valid),
    .release_tag   (release_tag),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_wave      (out_wave),
    .out_texel     (out_texel),
    .out_payload   (out_payload),
    .empty         (egress_empty)
  );

  // ==========================================================================
  // Bank clock
  // ==========================================================================

  logic bank_clk;

  lsw_clock_gate u_bank_cg (
    .clk         (clk),
    .enable      (bank_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [BANKS-1:0]                    raw_ins_credit;
  logic [BANKS-1:0]                    raw_iss_valid;
  logic [BANKS-1:0][LINE_ADDR_W-1:0]   raw_iss_line;
  logic [BANKS-1:0][SLOT_FIELD_W-1:0]  raw_iss_slot;
  logic [BANKS-1:0][COUNT_W-1:0]       raw_iss_count;
  logic [BANKS-1:0]                    raw_tex_valid;
  logic [BANKS-1:0][QTAG_W-1:0]        raw_tex_tag;
  logic [BANKS-1:0][LANES-1:0]         raw_tex_mask;
  logic [BANKS-1:0][LANES*TEXEL_W-1:0] raw_tex_data;
  logic [BANKS-1:0][BANK_CHAINS-1:0]   raw_scan_out;
  logic [BANKS-1:0][BANK_CHAINS-1:0]   bank_scan_out;

  lsw_bank u_bank0 (
    .clk        (bank_clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[BANK_CHAINS*0 +: BANK_CHAINS]),
    .scan_out   (raw_scan_out[0]),
    .ins_valid  (ins_valid[0]),
    .ins_line   (ins_line[0]),
    .ins_tag    (ins_tag[0]),
    .ins_mask   (ins_mask[0]),
    .ins_offset (ins_offset[0]),
    .ins_credit (raw_ins_credit[0]),
    .iss_valid  (raw_iss_valid[0]),
    .iss_line   (raw_iss_line[0]),
    .iss_slot   (raw_iss_slot[0]),
    .iss_count  (raw_iss_count[0]),
    .iss_credit (iss_credit[0]),
    .line_valid (line_valid[0]),
    .line_slot  (line_slot[0]),
    .line_data  (line_data),
    .tex_valid  (raw_tex_valid[0]),
    .tex_tag    (raw_tex_tag[0]),
    .tex_mask   (raw_tex_mask[0]),
    .tex_data   (raw_tex_data[0])
  );

  lsw_bank u_bank1 (
    .clk        (bank_clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[BANK_CHAINS*1 +: BANK_CHAINS]),
    .scan_out   (raw_scan_out[1]),
    .ins_valid  (ins_valid[1]),
    .ins_line   (ins_line[1]),
    .ins_tag    (ins_tag[1]),
    .ins_mask   (ins_mask[1]),
    .ins_offset (ins_offset[1]),
    .ins_credit (raw_ins_credit[1]),
    .iss_valid  (raw_iss_valid[1]),
    .iss_line   (raw_iss_line[1]),
    .iss_slot   (raw_iss_slot[1]),
    .iss_count  (raw_iss_count[1]),
    .iss_credit (iss_credit[1]),
    .line_valid (line_valid[1]),
    .line_slot  (line_slot[1]),
    .line_data  (line_data),
    .tex_valid  (raw_tex_valid[1]),
    .tex_tag    (raw_tex_tag[1]),
    .tex_mask   (raw_tex_mask[1]),
    .tex_data   (raw_tex_data[1])
  );

  lsw_bank u_bank2 (
    .clk        (bank_clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[BANK_CHAINS*2 +: BANK_CHAINS]),
    .scan_out   (raw_scan_out[2]),
    .ins_valid  (ins_valid[2]),
    .ins_line   (ins_line[2]),
    .ins_tag    (ins_tag[2]),
    .ins_mask   (ins_mask[2]),
    .ins_offset (ins_offset[2]),
    .ins_credit (raw_ins_credit[2]),
    .iss_valid  (raw_iss_valid[2]),
    .iss_line   (raw_iss_line[2]),
    .iss_slot   (raw_iss_slot[2]),
    .iss_count  (raw_iss_count[2]),
    .iss_credit (iss_credit[2]),
    .line_valid (line_valid[2]),
    .line_slot  (line_slot[2]),
    .line_data  (line_data),
    .tex_valid  (raw_tex_valid[2]),
    .tex_tag    (raw_tex_tag[2]),
    .tex_mask   (raw_tex_mask[2]),
    .tex_data   (raw_tex_data[2])
  );

  lsw_bank u_bank3 (
    .clk        (bank_clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[BANK_CHAINS*3 +: BANK_CHAINS]),
    .scan_out   (raw_scan_out[3]),
    .ins_valid  (ins_valid[3]),
    .ins_line   (ins_line[3]),
    .ins_tag    (ins_tag[3]),
    .ins_mask   (ins_mask[3]),
    .ins_offset (ins_offset[3]),
    .ins_credit (raw_ins_credit[3]),
    .iss_valid  (raw_iss_valid[3]),
    .iss_line   (raw_iss_line[3]),
    .iss_slot   (raw_iss_slot[3]),
    .iss_count  (raw_iss_count[3]),
    .iss_credit (iss_credit[3]),
    .line_valid (line_valid[3]),
    .line_slot  (line_slot[3]),
    .line_data  (line_data),
    .tex_valid  (raw_tex_valid[3]),
    .tex_tag    (raw_tex_tag[3]),
    .tex_mask   (raw_tex_mask[3]),
    .tex_data   (raw_tex_data[3])
  );

  // ==========================================================================
  // Clamps
  // ==========================================================================

  localparam int CLAMP_W = 2 + LINE_ADDR_W + SLOT_FIELD_W + COUNT_W + 1 + QTAG_W + LANES + LANES*TEXEL_W + BANK_CHAINS;

  for (genvar b = 0; b < BANKS; b++) begin : g_clamp
    lsw_clamp #(
      .WIDTH (CLAMP_W)
    ) u_clamp (
      .enable   (clamp_enable),
      .bank_out ({raw_ins_credit[b], raw_iss_valid[b], raw_iss_line[b], raw_iss_slot[b], raw_iss_count[b], raw_tex_valid[b], raw_tex_tag[b], raw_tex_mask[b], raw_tex_data[b], raw_scan_out[b]}),
      .top_in   ({bank_ins_credit[b], bank_iss_valid[b], bank_iss_line[b], bank_iss_slot[b], bank_iss_count[b], bank_tex_valid[b], bank_tex_tag[b], bank_tex_mask[b], bank_tex_data[b], bank_scan_out[b]})
    );
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top chains are stitched after placement.
  assign scan_out = {{TOP_CHAINS{1'b0}}, bank_scan_out};

  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[SCAN_CHAINS-1:BANKS*BANK_CHAINS];

endmodule
