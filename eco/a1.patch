--- a/rtl/slice_decision.sv
+++ b/rtl/slice_decision.sv
@@ -148,7 +148,8 @@
 
   // cap of a byte count
   // Every load of cand_queued loads cand_cap with the cap of the same value, so the loop reads
-  // the cap from a flop and no decode of Q follows the credit compare.
+  // the cap from a flop and no decode of Q follows the credit compare. The A1 cap is
+  // ceil(Q/32), so a cell that the credit allows also takes the bytes of a last partial line.
   function automatic logic [3:0] cap_of(input logic [15:0] queued);
     logic [10:0] lines;
     lines = queued[15:5];
@@ -157,7 +158,7 @@
     end else if (lines == '0) begin
       cap_of = 4'd1;
     end else begin
-      cap_of = {1'b0, lines[2:0]};
+      cap_of = {1'b0, lines[2:0]} + 4'(queued[4:0] != '0);
     end
   endfunction
 
@@ -382,8 +383,12 @@
 
   // cell that takes all of Q
   // Fewer than 32 queued bytes make a one-beat cell of exactly those bytes, and the queue keeps
-  // only the bytes that complete in this cycle.
+  // only the bytes that complete in this cycle. A cell whose cap was rounded up also carries
+  // all of Q and ends in padding. A packet that completes in the cycle of the charge moves the
+  // end of Q, so the rounded cell is then a plain one and carries the packet's first bytes in
+  // place of padding. A cap that the room cut below its whole lines makes a plain cell.
   logic [10:0] lines_queued;
+  logic        rounded;
   logic        whole;
   logic [8:0]  whole_bytes;
   logic [9:0]  whole_end;
@@ -394,7 +399,8 @@
   logic [3:0]  whole_cap;
 
   assign lines_queued = cand_queued[15:5];
-  assign whole = lines_queued == '0;
+  assign rounded = cand_queued[4:0] != '0 && lines_queued < 11'd8;
+  assign whole = lines_queued == '0 || (rounded && !completing && cand_cap > 4'(lines_queued));
   assign whole_bytes = cand_queued[8:0];
   assign whole_end = 10'(cand_head_offset) + 10'(whole_bytes);
   // The whole cell ends where the queued bytes end, and the candidate keeps that end against
@@ -873,7 +879,12 @@
   logic [3:0] load_room;
   logic [3:0] load_limit;
 
-  assign cap_bytes = (arriving_bytes[13:8] != '0) ? 9'd256 : 9'(arriving_bytes[7:0]);
+  // The A1 cap is the A0 cap of Q + 31, whose lines are ceil(Q/32). So the completion's part
+  // is 31 bytes more, and 31 bytes when nothing completes.
+  logic [14:0] arriving_total;
+
+  assign arriving_total = 15'(arriving_bytes) + 15'd31;
+  assign cap_bytes = (arriving_total[14:8] != '0) ? 9'd256 : 9'(arriving_total[7:0]);
   assign line_bytes = (arriving_bytes[13:8] != '0) ? 9'd256 : 9'(arriving_bytes[7:0]);
 
   slice_cap_count u_cap_count (
@@ -1122,9 +1133,9 @@
   end
 
   always_ff @(posedge clk) begin
-    cap_added <= stage_hit ? cap_bytes : 9'd0;
+    cap_added <= stage_hit ? cap_bytes : 9'd31;
     line_added <= stage_hit ? line_bytes : 9'd0;
-    kept_cap_added <= cand_hit ? cap_bytes : 9'd0;
+    kept_cap_added <= cand_hit ? cap_bytes : 9'd31;
     kept_line_added <= cand_hit ? line_bytes : 9'd0;
     sum_added <= !cand_hit ? 10'd0 : (arriving_bytes[13:9] != '0) ? 10'd512 : 10'(arriving_bytes[8:0]);
   end
@@ -1276,7 +1287,7 @@
   always_ff @(posedge clk) begin
     if (reset_seen && reset_n && fire) begin
       assert (8'(beats) <= credit) else $error("credit below zero");
-      assert (9'(bytes) <= 9'(cand_queued) || cand_queued > 16'd256) else $error("queued below zero");
+      assert (9'(bytes) <= 9'(queued_total) || queued_total > 16'd256) else $error("queued below zero");
       assert (beats != '0) else $error("cell without beats");
       assert (credit_next == charged_for[beats]) else $error("credit charged for another length");
       assert (remaining == ((enough && whole) ? whole_remaining : remaining_for[beats])) else $error("queue charged for another length");
--- a/rtl/slice_registers.sv
+++ b/rtl/slice_registers.sv
@@ -112,10 +112,24 @@
 
   // status
   logic        credit_overflow_term;
+  logic        overflow_clear;
+  logic        overflow_flag;
   logic [31:0] status;
 
   assign credit_overflow_term = count_overflow;
-  assign status = {14'd0, free_pages, 1'b0, credit};
+  assign overflow_clear = write_now && command_address == STATUS && command_data[8];
+
+  // An overflow in the cycle of the clearing write keeps the flag set, so that no overflow
+  // goes unseen.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      overflow_flag <= 1'b0;
+    end else begin
+      overflow_flag <= credit_overflow_term || (overflow_flag && !overflow_clear);
+    end
+  end
+
+  assign status = {14'd0, free_pages, overflow_flag, credit};
 
   // answer
   logic [31:0] read_value;
