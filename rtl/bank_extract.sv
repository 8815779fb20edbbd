// ============================================================================
// bank_extract.sv : line latch, node walk and texel extractors
// ============================================================================

module bank_extract
  import lsw_pkg::*;
#(
  parameter int LINES_PER_BANK = 128
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,

  // Line return, tag registered at the port
  input  logic                     line_valid,
  input  logic [SLOT_FIELD_W-1:0]  line_slot,
  input  logic [LINE_W-1:0]        line_data,

  // Head node of a closed group
  input  logic                     head_write,
  input  logic [SLOT_FIELD_W-1:0]  head_slot,
  input  logic [NODE_W-1:0]        head_node,

  // Node store write port
  input  logic                     node_write,
  input  logic [NODE_W-1:0]        node_write_addr,
  input  logic [37:0]              node_write_data,

  // Releases
  output logic                     node_free,
  output logic [NODE_W-1:0]        node_free_id,
  output logic                     slot_free,
  output logic [SLOT_FIELD_W-1:0]  slot_free_id,

  // Extracted texels
  output logic                     tex_valid,
  output logic [QTAG_W-1:0]        tex_tag,
  output logic [LANES-1:0]         tex_mask,
  output logic [LANES*TEXEL_W-1:0] tex_data
);

  localparam int MASK_LSB   = QTAG_W;
  localparam int OFFSET_LSB = MASK_LSB + LANES;
  localparam int LINK_LSB   = OFFSET_LSB + LANES*OFFSET_W;
  localparam int TEXELS     = LINE_W / TEXEL_W;

  // --------------------------------------------------------------------------
  // Head node table
  // --------------------------------------------------------------------------

  logic [NODE_W-1:0] head_q [LINES_PER_BANK];

  always_ff @(posedge clk) begin
    if (head_write) begin
      head_q[head_slot] <= head_node;
    end
  end

  // --------------------------------------------------------------------------
  // Line latch
  // --------------------------------------------------------------------------

  // The data follows its tag by one cycle, so the latch loads from the
  // registered tag.
  logic [LINE_W-1:0]  line_q;
  logic [TEXEL_W-1:0] texel [TEXELS];

  always_ff @(posedge clk) begin
    if (line_valid) begin
      line_q <= line_data;
    end
  end

  for (genvar t = 0; t < TEXELS; t++) begin : g_texel
    assign texel[t] = line_q[TEXEL_W*t +: TEXEL_W];
  end

  // --------------------------------------------------------------------------
  // Node walk
  // --------------------------------------------------------------------------

  logic                    walk_q;
  logic [NODE_W-1:0]       node_q;
  logic [SLOT_FIELD_W-1:0] walk_slot_q;
  logic [63:0]             node_data;
  logic [NODE_W-1:0]       link;
  logic                    last;
  logic                    read_enable;
  logic [NODE_W-1:0]       read_addr;

  assign link = node_data[LINK_LSB +: NODE_W];
  assign last = (link == node_q);

  // The next line's tag can come with the last node of the current line.
  assign read_enable = line_valid || (walk_q && !last);
  assign read_addr   = line_valid ? head_q[line_slot] : link;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_q <= 1'b0;
    end else begin
      walk_q <= line_valid || (walk_q && !last);
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      node_q <= read_addr;
    end
    if (line_valid) begin
      walk_slot_q <= line_slot;
    end
  end

  lsw_regfile_128x64 u_node (
    .clk         (clk),
    .test_enable (test_enable),
    .rd_en       (read_enable),
    .rd_addr     (read_addr),
    .rd_data     (node_data),
    .wr_en       (node_write),
    .wr_addr     (node_write_addr),
    .wr_data     ({{(64-LINK_LSB-NODE_W){1'b0}}, node_write_data}),
    .wr_mask     ({64{1'b1}})
  );

  logic unused_spare;
  assign unused_spare = ^node_data[63:LINK_LSB+NODE_W];

  // --------------------------------------------------------------------------
  // Releases
  // --------------------------------------------------------------------------

  assign node_free    = walk_q;
  assign node_free_id = node_q;
  assign slot_free    = walk_q && last;
  assign slot_free_id = walk_slot_q;

  // --------------------------------------------------------------------------
  // Texel extractors and output register
  // --------------------------------------------------------------------------

  logic [LANES*TEXEL_W-1:0] extract;
  logic                     tex_valid_q;
  logic [QTAG_W-1:0]        tex_tag_q;
  logic [LANES-1:0]         tex_mask_q;
  logic [LANES*TEXEL_W-1:0] tex_data_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign extract[TEXEL_W*lane +: TEXEL_W] = texel[node_data[OFFSET_LSB + OFFSET_W*lane +: OFFSET_W]];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tex_valid_q <= 1'b0;
    end else begin
      tex_valid_q <= walk_q;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_q) begin
      tex_tag_q  <= node_data[QTAG_W-1:0];
      tex_mask_q <= node_data[MASK_LSB +: LANES];
      tex_data_q <= extract;
    end
  end

  assign tex_valid = tex_valid_q;
  assign tex_tag   = tex_tag_q;
  assign tex_mask  = tex_mask_q;
  assign tex_data  = tex_data_q;

endmodule
