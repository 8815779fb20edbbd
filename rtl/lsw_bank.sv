// ============================================================================
// lsw_bank.sv : window bank, hardened partition on VDD_WIN
// ============================================================================

module lsw_bank
  import lsw_pkg::*;
#(
  parameter int LINES_PER_BANK = 128
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Scan
  input  logic                    scan_en,
  input  logic [BANK_CHAINS-1:0]  scan_in,
  output logic [BANK_CHAINS-1:0]  scan_out,

  // Insert port, from the crossbar
  input  logic                    ins_valid,
  input  logic [LINE_ADDR_W-1:0]  ins_line,
  input  logic [QTAG_W-1:0]       ins_tag,
  input  logic [LANES-1:0]        ins_mask,
  input  logic [LANES*OFFSET_W-1:0] ins_offset,
  output logic                    ins_credit,

  // Issue port, to the staging FIFO in the top
  output logic                    iss_valid,
  output logic [LINE_ADDR_W-1:0]  iss_line,
  output logic [SLOT_FIELD_W-1:0] iss_slot,
  output logic [COUNT_W-1:0]      iss_count,
  input  logic                    iss_credit,

  // Line return, broadcast by the top
  input  logic                    line_valid,
  input  logic [SLOT_FIELD_W-1:0] line_slot,
  input  logic [LINE_W-1:0]       line_data,

  // Extracted texels, to the gather
  output logic                    tex_valid,
  output logic [QTAG_W-1:0]       tex_tag,
  output logic [LANES-1:0]        tex_mask,
  output logic [LANES*TEXEL_W-1:0] tex_data
);

  logic reset;
  logic rst_n_q;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic                      ins_valid_q;
  logic [LINE_ADDR_W-1:0]    ins_line_q;
  logic [QTAG_W-1:0]         ins_tag_q;
  logic [LANES-1:0]          ins_mask_q;
  logic [LANES*OFFSET_W-1:0] ins_offset_q;
  logic                      iss_credit_q;
  logic                      line_valid_q;
  logic [SLOT_FIELD_W-1:0]   line_slot_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ins_valid_q  <= 1'b0;
      iss_credit_q <= 1'b0;
      line_valid_q <= 1'b0;
    end else begin
      ins_valid_q  <= ins_valid;
      iss_credit_q <= iss_credit;
      line_valid_q <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ins_valid) begin
      ins_line_q   <= ins_line;
      ins_tag_q    <= ins_tag;
      ins_mask_q   <= ins_mask;
      ins_offset_q <= ins_offset;
    end
    if (line_valid) begin
      line_slot_q <= line_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are stitched after placement, so scan_in and scan_out stay
  // unconnected here. scan_en holds the register files' clock gates open.
  logic unused_scan;
  assign unused_scan = ^scan_in;
  assign scan_out    = '0;

  // --------------------------------------------------------------------------
  // Insert
  // --------------------------------------------------------------------------

  logic                    issue_read;
  logic [SET_W-1:0]        issue_set;
  logic [55:0]             read_word0;
  logic [55:0]             read_word1;
  logic                    clear_valid;
  logic                    clear_way;
  logic [SET_W-1:0]        clear_set;
  logic [SLOT_FIELD_W-1:0] lookup_slot;
  logic                    lookup_way;
  logic [SET_W-1:0]        lookup_set;
  logic                    push_prepare;
  logic                    push;
  logic [SLOT_FIELD_W-1:0] push_slot;
  logic                    node_write;
  logic [NODE_W-1:0]       node_write_addr;
  logic [37:0]             node_write_data;
  logic                    node_free;
  logic [NODE_W-1:0]       node_free_id;
  logic                    slot_free;
  logic [SLOT_FIELD_W-1:0] slot_free_id;
  logic                    head_write;
  logic [SLOT_FIELD_W-1:0] head_slot;
  logic [NODE_W-1:0]       head_node;

  bank_insert #(
    .LINES_PER_BANK (LINES_PER_BANK)
  ) u_insert (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (scan_en),
    .entry_valid     (ins_valid_q),
    .entry_line      (ins_line_q),
    .entry_tag       (ins_tag_q),
    .entry_mask      (ins_mask_q),
    .entry_offset    (ins_offset_q),
    .ins_credit      (ins_credit),
    .issue_read      (issue_read),
    .issue_set       (issue_set),
    .read_word0      (read_word0),
    .read_word1      (read_word1),
    .clear_valid     (clear_valid),
    .clear_way       (clear_way),
    .clear_set       (clear_set),
    .lookup_slot     (lookup_slot),
    .lookup_way      (lookup_way),
    .lookup_set      (lookup_set),
    .push_prepare    (push_prepare),
    .push            (push),
    .push_slot       (push_slot),
    .node_write      (node_write),
    .node_write_addr (node_write_addr),
    .node_write_data (node_write_data),
    .node_free       (node_free),
    .node_free_id    (node_free_id),
    .slot_free       (slot_free),
    .slot_free_id    (slot_free_id)
  );

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  bank_issue #(
    .LINES_PER_BANK (LINES_PER_BANK)
  ) u_issue (
    .clk           (clk),
    .reset         (reset),
    .credit_return (iss_credit_q),
    .push_prepare  (push_prepare),
    .push          (push),
    .push_slot     (push_slot),
    .issue_read    (issue_read),
    .issue_set     (issue_set),
    .read_word0    (read_word0),
    .read_word1    (read_word1),
    .lookup_slot   (lookup_slot),
    .lookup_way    (lookup_way),
    .lookup_set    (lookup_set),
    .clear_valid   (clear_valid),
    .clear_way     (clear_way),
    .clear_set     (clear_set),
    .head_write    (head_write),
    .head_slot     (head_slot),
    .head_node     (head_node),
    .iss_valid     (iss_valid),
    .iss_line      (iss_line),
    .iss_slot      (iss_slot),
    .iss_count     (iss_count)
  );

  // --------------------------------------------------------------------------
  // Extract
  // --------------------------------------------------------------------------

  bank_extract #(
    .LINES_PER_BANK (LINES_PER_BANK)
  ) u_extract (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (scan_en),
    .line_valid      (line_valid_q),
    .line_slot       (line_slot_q),
    .line_data       (line_data),
    .head_write      (head_write),
    .head_slot       (head_slot),
    .head_node       (head_node),
    .node_write      (node_write),
    .node_write_addr (node_write_addr),
    .node_write_data (node_write_data),
    .node_free       (node_free),
    .node_free_id    (node_free_id),
    .slot_free       (slot_free),
    .slot_free_id    (slot_free_id),
    .tex_valid       (tex_valid),
    .tex_tag         (tex_tag),
    .tex_mask        (tex_mask),
    .tex_data        (tex_data)
  );

endmodule
