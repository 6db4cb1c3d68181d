diff --git a/rtl/uoc_bank.sv b/rtl/uoc_bank.sv
index 2620b05..43c1157 100644
--- a/rtl/uoc_bank.sv
+++ b/rtl/uoc_bank.sv
@@ -68,6 +68,8 @@ module uoc_bank
   logic [COUNT_W-1:0]      answer_count;
   logic [31:0]             answer_start;
   logic                    choose;
+  logic                    pending;
+  logic [ENTRY_W-1:0]      pending_entry;
   logic [WAY_W-1:0]        lru_way;
   logic [WAY_W-1:0]        victim;
   logic [WAYS-1:0]         victim_ways;
@@ -103,6 +105,8 @@ module uoc_bank
     .fill_set     (line_set),
     .fill_row     (tag_wdata),
     .tag_row      (tag_rdata),
+    .fill_pending (pending),
+    .pending_entry(pending_entry),
     .set_valid    (set_valid),
     .compare_set  (compare_set),
     .hit_way      (hit_way),
@@ -176,6 +180,8 @@ module uoc_bank
     .tag_wdata      (tag_wdata),
     .tag_rdata      (tag_rdata),
     .choose         (choose),
+    .pending        (pending),
+    .pending_entry  (pending_entry),
     .set_valid      (set_valid),
     .lru_way        (lru_way),
     .victim         (victim),
diff --git a/rtl/uoc_bank_fill.sv b/rtl/uoc_bank_fill.sv
index 4f8bf40..c2e4079 100644
--- a/rtl/uoc_bank_fill.sv
+++ b/rtl/uoc_bank_fill.sv
@@ -34,6 +34,8 @@ module uoc_bank_fill
 
   // victim choice
   output logic                      choose,
+  output logic                      pending,
+  output logic [ENTRY_W-1:0]        pending_entry,
   input  logic [WAYS-1:0]           set_valid,
   input  logic [WAY_W-1:0]          lru_way,
   output logic [WAY_W-1:0]          victim,
@@ -210,6 +212,11 @@ module uoc_bank_fill
   // victim way and merged row
   assign choose = step == PICK_WAY;
 
+  // The victim is cleared and the line not yet valid from the cycle after the choice until the valid
+  // bit is set, which is what the lookup compare sees in these steps.
+  assign pending = step == WRITE_ROW || step == WRITE_DATA || step == WAIT_LINK;
+  assign pending_entry = entry;
+
   // A way with the same entry point and context is reused when a lookup could
   // hit both lines, that is when their directions agree on every branch that
   // both hold. Lines that part at a common branch stay side by side, and a
diff --git a/rtl/uoc_bank_tag.sv b/rtl/uoc_bank_tag.sv
index 89ea2e9..99fef51 100644
--- a/rtl/uoc_bank_tag.sv
+++ b/rtl/uoc_bank_tag.sv
@@ -22,6 +22,10 @@ module uoc_bank_tag
   input  logic [WAYS*ENTRY_W-1:0]   fill_row,
   output logic [WAYS*ENTRY_W-1:0]   tag_row,
 
+  // line that a fill has cleared a way for and not yet made valid
+  input  logic                      fill_pending,
+  input  logic [ENTRY_W-1:0]        pending_entry,
+
   // compare
   input  logic [WAYS-1:0]           set_valid,
   output logic [SET_W-1:0]          compare_set,
@@ -45,6 +49,9 @@ module uoc_bank_tag
   logic [1:0]        compare_directions;
   logic [TAG_W-1:0]  compare_tag;
   logic [COUNT_W-1:0] hit_count;
+  logic              pending_first;
+  logic              pending_second;
+  logic              pending_line;
 
   // input registers
   always_ff @(posedge clk) begin
@@ -117,6 +124,14 @@ module uoc_bank_tag
     end
   end
 
+  // A lookup of the line that a fill is writing misses until the fill sets the valid bit, and is
+  // answered busy. Only registers feed this term, so it stays off the tag-to-data-address path. The
+  // fill has cleared every valid way that such a lookup could hit, so the term never marks a hit.
+  assign pending_first = !(pending_entry[10] | pending_entry[9]) | (pending_entry[11] == compare_directions[0]);
+  assign pending_second = !pending_entry[10] | (pending_entry[12] == compare_directions[1]);
+  assign pending_line = fill_pending & (fill_set == compare_set) & (pending_entry[63:25] == compare_tag)
+                      & (pending_entry[24:13] == compare_context) & pending_first & pending_second;
+
   // Checks start once the reset has been seen for four cycles, since the state is arbitrary before it.
   bit [2:0] reset_cycles = 3'd0;
 
@@ -139,10 +154,12 @@ module uoc_bank_tag
     end else begin
       answer_valid <= compare_busy;
       answer_hit <= |hit_way;
-      answer_busy <= compare_busy & !compare_read;
+      answer_busy <= compare_busy & (!compare_read | pending_line);
     end
   end
 
+  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd4) !(answer_busy && answer_hit));
+
   logic answer_clock;
 
   uoc_icg u_answer_gate (
