Release 1.1: the slot field of each set word is written as zero, because
nothing reads it back (the bank's mutant 28 and its proof).

--- a/bank_insert.sv
+++ b/bank_insert.sv
@@ -336,8 +336,6 @@
   logic               open_blocked;
   logic [COUNT_W-1:0] count_next0;
   logic [COUNT_W-1:0] count_next1;
-  logic [SLOT_FIELD_W-1:0] slot_next0;
-  logic [SLOT_FIELD_W-1:0] slot_next1;
   logic [NODE_W-1:0]  link;
 
   assign hit0 = valid_way0 && (read_word0[LINE_ADDR_W-1:0] == i1_line_q);
@@ -356,11 +354,11 @@
 
   assign count_next0 = hit0 ? count_up0 : COUNT_W'(1);
   assign count_next1 = hit1 ? count_up1 : COUNT_W'(1);
-  assign slot_next0  = hit0 ? read_word0[SLOT_LSB +: SLOT_FIELD_W] : open_slot;
-  assign slot_next1  = hit1 ? read_word1[SLOT_LSB +: SLOT_FIELD_W] : open_slot;
 
-  assign write_word0 = {count_next0, open_node, slot_next0, i1_line_q};
-  assign write_word1 = {count_next1, open_node, slot_next1, i1_line_q};
+  // The slot table maps slots to entries, and nothing reads a slot back
+  // from the set word, so its field is written as zero.
+  assign write_word0 = {count_next0, open_node, SLOT_FIELD_W'(0), i1_line_q};
+  assign write_word1 = {count_next1, open_node, SLOT_FIELD_W'(0), i1_line_q};
 
   // The oldest node of a group links to itself, which ends the node walk.
   assign link = hit0 ? read_word0[HEAD_LSB +: NODE_W] : (hit1 ? read_word1[HEAD_LSB +: NODE_W] : open_node);
