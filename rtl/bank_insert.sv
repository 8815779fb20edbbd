// ============================================================================
// bank_insert.sv : insert FIFO, insert loop, slot and node lists
// ============================================================================

module bank_insert
  import lsw_pkg::*;
#(
  parameter int LINES_PER_BANK = 128
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_enable,

  // Insert port register
  input  logic                      entry_valid,
  input  logic [LINE_ADDR_W-1:0]    entry_line,
  input  logic [QTAG_W-1:0]         entry_tag,
  input  logic [LANES-1:0]          entry_mask,
  input  logic [LANES*OFFSET_W-1:0] entry_offset,
  output logic                      ins_credit,

  // Set array read port, shared with the issue stage
  input  logic                      issue_read,
  input  logic [SET_W-1:0]          issue_set,
  output logic [55:0]               read_word0,
  output logic [55:0]               read_word1,

  // Valid clear at issue
  input  logic                      clear_valid,
  input  logic                      clear_way,
  input  logic [SET_W-1:0]          clear_set,

  // Slot table lookup
  input  logic [SLOT_FIELD_W-1:0]   lookup_slot,
  output logic                      lookup_way,
  output logic [SET_W-1:0]          lookup_set,

  // Issue queue push
  output logic                      push_prepare,
  output logic                      push,
  output logic [SLOT_FIELD_W-1:0]   push_slot,

  // Node store write port
  output logic                      node_write,
  output logic [NODE_W-1:0]         node_write_addr,
  output logic [37:0]               node_write_data,

  // Releases from the node walk
  input  logic                      node_free,
  input  logic [NODE_W-1:0]         node_free_id,
  input  logic                      slot_free,
  input  logic [SLOT_FIELD_W-1:0]   slot_free_id
);

  // --------------------------------------------------------------------------
  // Set word and entry layout
  // --------------------------------------------------------------------------

  localparam int SLOT_LSB   = LINE_ADDR_W;
  localparam int HEAD_LSB   = SLOT_LSB + SLOT_FIELD_W;
  localparam int COUNT_LSB  = HEAD_LSB + NODE_W;
  localparam int WORD_W     = COUNT_LSB + COUNT_W;
  localparam int ENTRY_W    = LINE_ADDR_W + QTAG_W + LANES + LANES*OFFSET_W;
  localparam int FIFO_PTR_W = $clog2(INSERT_DEPTH);

  // --------------------------------------------------------------------------
  // Insert FIFO
  // --------------------------------------------------------------------------

  logic [ENTRY_W-1:0]    fifo_q [INSERT_DEPTH];
  logic [FIFO_PTR_W-1:0] fifo_head_q;
  logic [FIFO_PTR_W-1:0] fifo_tail_q;
  logic [FIFO_PTR_W:0]   fifo_count_q;
  logic                  fifo_empty;
  logic                  fifo_push;
  logic                  fifo_pop;
  logic                  bypass;
  logic                  credit_q;
  logic [ENTRY_W-1:0]    port_entry;

  logic [FIFO_PTR_W:0]   fifo_count_load;
  logic [FIFO_PTR_W:0]   fifo_count_idle;
  logic                  i1_load;

  assign port_entry = {entry_line, entry_tag, entry_mask, entry_offset};
  assign fifo_empty = (fifo_count_q == '0);

  // Both counts are ready before the late load decision
  assign fifo_count_idle = fifo_count_q + entry_valid;
  assign fifo_count_load = fifo_empty ? fifo_count_q : fifo_count_q + entry_valid - 1'b1;

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_q[fifo_tail_q] <= port_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_head_q  <= '0;
      fifo_tail_q  <= '0;
      fifo_count_q <= '0;
      credit_q     <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_tail_q <= fifo_tail_q + 1'b1;
      end
      if (fifo_pop) begin
        fifo_head_q <= fifo_head_q + 1'b1;
      end
      fifo_count_q <= i1_load ? fifo_count_load : fifo_count_idle;
      credit_q <= fifo_pop | bypass;
    end
  end

  assign ins_credit = credit_q;

  // --------------------------------------------------------------------------
  // I0: next entry and read address
  // --------------------------------------------------------------------------

  logic                      candidate_valid;
  logic [ENTRY_W-1:0]        candidate;
  logic [LINE_ADDR_W-1:0]    candidate_line;
  logic [SET_W-1:0]          candidate_set;

  logic                      i1_valid_q;
  logic                      i1_read_q;
  logic [LINE_ADDR_W-1:0]    i1_line_q;
  logic [QTAG_W-1:0]         i1_tag_q;
  logic [LANES-1:0]          i1_mask_q;
  logic [LANES*OFFSET_W-1:0] i1_offset_q;
  logic [SET_W-1:0]          i1_set_q;
  logic                      i1_eval;
  logic                      i1_hold;
  logic                      stall;

  logic                      read_enable;
  logic [SET_W-1:0]          read_set;
  logic                      same_set_d;

  assign candidate_valid = !fifo_empty || entry_valid;
  assign candidate       = fifo_empty ? port_entry : fifo_q[fifo_head_q];
  assign candidate_line  = candidate[ENTRY_W-1 -: LINE_ADDR_W];
  assign candidate_set   = line_set(candidate_line);

  // An entry that stalled, or lost its read to the issue stage, reads its
  // set again before anything behind it moves.
  assign i1_eval   = i1_valid_q && i1_read_q;
  assign i1_hold   = i1_valid_q && (!i1_read_q || stall);
  assign i1_load   = !issue_read && !i1_hold && candidate_valid;
  assign fifo_pop  = i1_load && !fifo_empty;
  assign bypass    = i1_load && fifo_empty;
  assign fifo_push = entry_valid && !bypass;

  assign read_enable = issue_read || i1_valid_q || candidate_valid;
  assign read_set    = issue_read ? issue_set : (i1_hold ? i1_set_q : candidate_set);

  // Forwarding select for the read at this edge, against the write that I1
  // makes at the same edge
  assign same_set_d = issue_read ? (issue_set == i1_set_q) : (candidate_set == i1_set_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      i1_valid_q <= 1'b0;
      i1_read_q  <= 1'b0;
    end else begin
      i1_valid_q <= i1_hold || i1_load;
      i1_read_q  <= !issue_read && (i1_hold || i1_load);
    end
  end

  always_ff @(posedge clk) begin
    if (i1_load) begin
      {i1_line_q, i1_tag_q, i1_mask_q, i1_offset_q} <= candidate;
      i1_set_q                                      <= candidate_set;
    end
  end

  // --------------------------------------------------------------------------
  // Set array
  // --------------------------------------------------------------------------

  logic [63:0]       read_data0;
  logic [63:0]       read_data1;
  logic              write0;
  logic              write1;
  logic [WORD_W-1:0] write_word0;
  logic [WORD_W-1:0] write_word1;

  lsw_regfile_64x64 u_set_way0 (
    .clk         (clk),
    .test_enable (test_enable),
    .rd_en       (read_enable),
    .rd_addr     (read_set),
    .rd_data     (read_data0),
    .wr_en       (write0),
    .wr_addr     (i1_set_q),
    .wr_data     ({{(64-WORD_W){1'b0}}, write_word0}),
    .wr_mask     ({64{1'b1}})
  );

  lsw_regfile_64x64 u_set_way1 (
    .clk         (clk),
    .test_enable (test_enable),
    .rd_en       (read_enable),
    .rd_addr     (read_set),
    .rd_data     (read_data1),
    .wr_en       (write1),
    .wr_addr     (i1_set_q),
    .wr_data     ({{(64-WORD_W){1'b0}}, write_word1}),
    .wr_mask     ({64{1'b1}})
  );

  logic unused_spare;
  assign unused_spare = ^{read_data0[63:WORD_W], read_data1[63:WORD_W]};

  // --------------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------------

  // A read at the edge of a write returns the old word, so the word written
  // at that edge is kept and replaces the read one.
  logic [1:0]        forward_wrote_q;
  logic              forward_same_q;
  logic [WORD_W-1:0] forward_word_q;
  logic              commit;
  logic              hit1;

  always_ff @(posedge clk) begin
    if (reset) begin
      forward_wrote_q <= 2'b00;
    end else begin
      forward_wrote_q <= {write1, write0};
    end
  end

  always_ff @(posedge clk) begin
    forward_same_q <= same_set_d;
    if (commit) begin
      forward_word_q <= hit1 ? write_word1 : write_word0;
    end
  end

  logic               forward0;
  logic               forward1;
  logic [COUNT_W-1:0] forward_count_up;
  logic [COUNT_W-1:0] count_up0;
  logic [COUNT_W-1:0] count_up1;

  assign forward0 = forward_wrote_q[0] && forward_same_q;
  assign forward1 = forward_wrote_q[1] && forward_same_q;

  assign read_word0 = forward0 ? forward_word_q : read_data0[WORD_W-1:0];
  assign read_word1 = forward1 ? forward_word_q : read_data1[WORD_W-1:0];

  // Count plus one, with the increment ahead of the forwarding mux
  assign forward_count_up = forward_word_q[COUNT_LSB +: COUNT_W] + 1'b1;
  assign count_up0        = forward0 ? forward_count_up : read_data0[COUNT_LSB +: COUNT_W] + 1'b1;
  assign count_up1        = forward1 ? forward_count_up : read_data1[COUNT_LSB +: COUNT_W] + 1'b1;

  // --------------------------------------------------------------------------
  // Valid bits
  // --------------------------------------------------------------------------

  logic [SETS-1:0] valid0_q;
  logic [SETS-1:0] valid1_q;
  logic            valid_way0;
  logic            valid_way1;

  assign valid_way0 = valid0_q[i1_set_q];
  assign valid_way1 = valid1_q[i1_set_q];

  // The issue stage clears only in a cycle without an I1 read, so a clear
  // and a set never meet.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid0_q <= '0;
      valid1_q <= '0;
    end else begin
      if (clear_valid && !clear_way) begin
        valid0_q[clear_set] <= 1'b0;
      end
      if (clear_valid && clear_way) begin
        valid1_q[clear_set] <= 1'b0;
      end
      if (write0) begin
        valid0_q[i1_set_q] <= 1'b1;
      end
      if (write1) begin
        valid1_q[i1_set_q] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot and node lists
  // --------------------------------------------------------------------------

  logic                    slot_ready;
  logic [SLOT_FIELD_W-1:0] open_slot;
  logic                    node_ready;
  logic [NODE_W-1:0]       open_node;
  logic                    open;

  bank_free_list #(
    .ENTRIES (LINES_PER_BANK),
    .ID_W    (SLOT_FIELD_W)
  ) u_slot_list (
    .clk        (clk),
    .reset      (reset),
    .take       (open),
    .ready      (slot_ready),
    .next_id    (open_slot),
    .free_valid (slot_free),
    .free_id    (slot_free_id)
  );

  bank_free_list #(
    .ENTRIES (NODES),
    .ID_W    (NODE_W)
  ) u_node_list (
    .clk        (clk),
    .reset      (reset),
    .take       (commit),
    .ready      (node_ready),
    .next_id    (open_node),
    .free_valid (node_free),
    .free_id    (node_free_id)
  );

  // --------------------------------------------------------------------------
  // I1: hit, miss and writes
  // --------------------------------------------------------------------------

  logic               hit0;
  logic               hit;
  logic               open_way;
  logic               open_blocked;
  logic [COUNT_W-1:0] count_next0;
  logic [COUNT_W-1:0] count_next1;
  logic [NODE_W-1:0]  link;

  assign hit0 = valid_way0 && (read_word0[LINE_ADDR_W-1:0] == i1_line_q);
  assign hit1 = valid_way1 && (read_word1[LINE_ADDR_W-1:0] == i1_line_q);
  assign hit  = hit0 || hit1;

  // Everything but the hit comes from registers
  assign open_way     = valid_way0;
  assign open_blocked = (valid_way0 && valid_way1) || !slot_ready;
  assign stall        = !node_ready || (!hit && open_blocked);
  assign commit       = i1_eval && !stall;
  assign open         = commit && !hit;

  assign write0 = commit && (hit0 || (!hit && !open_way));
  assign write1 = commit && (hit1 || (!hit && open_way));

  assign count_next0 = hit0 ? count_up0 : COUNT_W'(1);
  assign count_next1 = hit1 ? count_up1 : COUNT_W'(1);

  // The slot table maps slots to entries, and nothing reads a slot back
  // from the set word, so its field is written as zero.
  assign write_word0 = {count_next0, open_node, SLOT_FIELD_W'(0), i1_line_q};
  assign write_word1 = {count_next1, open_node, SLOT_FIELD_W'(0), i1_line_q};

  // The oldest node of a group links to itself, which ends the node walk.
  assign link = hit0 ? read_word0[HEAD_LSB +: NODE_W] : (hit1 ? read_word1[HEAD_LSB +: NODE_W] : open_node);

  // The prefetched node and slot belong to nobody, so their node word and
  // table row are written in every I1 cycle, and only the commit is late.
  assign node_write      = i1_eval && node_ready;
  assign node_write_addr = open_node;
  assign node_write_data = {link, i1_offset_q, i1_mask_q, i1_tag_q};

  assign push_prepare = i1_eval && slot_ready;
  assign push         = open;
  assign push_slot    = open_slot;

  // --------------------------------------------------------------------------
  // Slot table
  // --------------------------------------------------------------------------

  logic             slot_way_q [LINES_PER_BANK];
  logic [SET_W-1:0] slot_set_q [LINES_PER_BANK];

  always_ff @(posedge clk) begin
    if (push_prepare) begin
      slot_way_q[open_slot] <= open_way;
      slot_set_q[open_slot] <= i1_set_q;
    end
  end

  assign lookup_way = slot_way_q[lookup_slot];
  assign lookup_set = slot_set_q[lookup_slot];

endmodule
