--- a/rtl/sq_l1_search.sv
+++ b/rtl/sq_l1_search.sv
@@ -4,7 +4,8 @@
   import sq_pkg::*;
 #(
   parameter int L1_DEPTH = 16,
-  localparam int INDEX_WIDTH = 5
+  localparam int INDEX_WIDTH = 5,
+  localparam int SLOT_WIDTH = $clog2(L1_DEPTH)
 ) (
   input  logic clk,
   input  logic rst_n,
@@ -27,7 +28,9 @@
 
   output logic forward_valid,
   output logic [1:0] forward_status,
-  output data_t forward_data
+  output data_t forward_data,
+  output logic forward_wait,
+  output logic [SLOT_WIDTH-1:0] forward_wait_index
 );
 
   // Compare the load against every entry
@@ -36,6 +39,7 @@
   logic [L1_DEPTH-1:0] age_borrow;
   logic [L1_DEPTH-1:0] older;
   logic [L1_DEPTH-1:0] match;
+  logic [L1_DEPTH-1:0] mask_covers;
   logic [L1_DEPTH-1:0] covers;
   logic [L1_DEPTH-1:0] upper_half;
 
@@ -46,7 +50,8 @@
       age_borrow[i] = (load_age[AGE_WIDTH-2:0] < store_age[AGE_WIDTH-2:0]);
       older[i] = (store_age != load_age) && ((load_age[AGE_WIDTH-1] ^ store_age[AGE_WIDTH-1]) == age_borrow[i]);
       match[i] = entry_valid[i] && older[i] && (entry_addr[i] == load_addr) && ((entry_mask[i] & load_mask) != '0);
-      covers[i] = entry_data_valid[i] && ((entry_mask[i] & load_mask) == load_mask);
+      mask_covers[i] = ((entry_mask[i] & load_mask) == load_mask);
+      covers[i] = entry_data_valid[i] && mask_covers[i];
       upper_half[i] = (INDEX_WIDTH'(i) >= head);
     end
   end
@@ -116,16 +121,40 @@
 
   assign probe_request = load_valid && !any_match && filter_hit;
 
+  // Find a deciding match that covers the load but has no data yet
+  // Choose the half as the status does, or an older upper entry could be named while a younger
+  // lower entry decides.
+  logic [L1_DEPTH-1:0] youngest;
+  logic [L1_DEPTH-1:0] pending;
+  logic wait_found;
+  logic [SLOT_WIDTH-1:0] wait_slot;
+
+  assign youngest = (lower_match & ~lower_younger) | (upper_match & ~upper_younger & {L1_DEPTH{!lower_any}});
+  assign pending = youngest & mask_covers & ~entry_data_valid;
+  assign wait_found = (pending != '0);
+
+  // Encode the pending slot, which is one-hot or zero
+  always_comb begin
+    wait_slot = '0;
+    for (int i = 0; i < L1_DEPTH; i++) begin
+      wait_slot = wait_slot | (SLOT_WIDTH'(i) & {SLOT_WIDTH{pending[i]}});
+    end
+  end
+
   // Register the answer
   always_ff @(posedge clk) begin
     if (!rst_n || !load_valid) begin
       forward_valid <= 1'b0;
       forward_status <= STATUS_MISS;
       forward_data <= '0;
+      forward_wait <= 1'b0;
+      forward_wait_index <= '0;
     end else begin
       forward_valid <= 1'b1;
       forward_status <= status;
       forward_data <= selected_data;
+      forward_wait <= wait_found;
+      forward_wait_index <= wait_slot;
     end
   end
 
--- a/rtl/sq_level_one.sv
+++ b/rtl/sq_level_one.sv
@@ -5,7 +5,8 @@
 #(
   parameter int L1_DEPTH = 16,
   localparam int INDEX_WIDTH = 5,
-  localparam int COUNT_WIDTH = 6
+  localparam int COUNT_WIDTH = 6,
+  localparam int SLOT_WIDTH = $clog2(L1_DEPTH)
 ) (
   input  logic clk,
   input  logic rst_n,
@@ -66,10 +67,23 @@
     return (index == INDEX_WIDTH'(L1_DEPTH - 1)) ? '0 : index + 1'b1;
   endfunction
 
+  // Stop at depths where the slot of an age cannot follow the age across the wrap
+  if ((1 << AGE_WIDTH) % L1_DEPTH != 0) begin : gen_depth_check
+    $error("sq_level_one: age slots need an L1_DEPTH that divides %0d", 1 << AGE_WIDTH);
+  end
+
   // Drop an allocate that a squash at the same edge removes
   logic allocate;
   assign allocate = allocate_valid && !(squash_valid && at_or_after(allocate_age, squash_age));
 
+  // Place a store into an empty level one at the slot of its age
+  // Every slot then holds the store whose age mod L1_DEPTH it is, which the wait index relies on.
+  logic allocate_at_head;
+  logic [INDEX_WIDTH-1:0] allocate_slot;
+
+  assign allocate_at_head = allocate && (count == '0);
+  assign allocate_slot = (count == '0) ? INDEX_WIDTH'(allocate_age[SLOT_WIDTH-1:0]) : tail;
+
   // Per-entry squash, allocate and data write
   logic [L1_DEPTH-1:0] kill;
   logic [L1_DEPTH-1:0] allocate_here;
@@ -78,7 +92,7 @@
   always_comb begin
     for (int i = 0; i < L1_DEPTH; i++) begin
       kill[i] = squash_valid && entry_valid[i] && at_or_after(entry_age[i], squash_age);
-      allocate_here[i] = allocate && (tail == INDEX_WIDTH'(i));
+      allocate_here[i] = allocate && (allocate_slot == INDEX_WIDTH'(i));
       write_here[i] = write_valid && entry_valid[i] && (entry_age[i] == write_age);
     end
   end
@@ -125,17 +139,22 @@
       if (pop) begin
         head <= head_plus;
         head_plus <= ring_next(head_plus);
+      end else if (allocate_at_head) begin
+        head <= allocate_slot;
+        head_plus <= ring_next(allocate_slot);
       end
       if (any_kill) begin
         tail <= kept_tail;
       end else if (allocate) begin
-        tail <= ring_next(tail);
+        tail <= ring_next(allocate_slot);
       end
       count <= count_next;
       if (spill) begin
         drain_pointer <= head_plus;
       end else if (drain_take) begin
         drain_pointer <= ring_next(drain_pointer);
+      end else if (allocate_at_head) begin
+        drain_pointer <= allocate_slot;
       end
       sent_count <= sent_count + COUNT_WIDTH'(drain_take) - COUNT_WIDTH'(drain_free);
       st_ready <= pop ? ready_with_pop : ready_without_pop;
@@ -210,11 +229,9 @@
   endgenerate
 
   // Keep a copy of the head entry, so the spill decision and the macro write start at flops
-  logic allocate_at_head;
   logic write_at_head;
   logic retire_at_head;
 
-  assign allocate_at_head = allocate && (count == '0);
   assign write_at_head = write_valid && (count != '0) && (head_age == write_age);
   assign retire_at_head = retire_valid && (count != '0) && at_or_after(retire_age, head_age);
 
--- a/rtl/store_queue.sv
+++ b/rtl/store_queue.sv
@@ -74,6 +74,7 @@
 
   localparam int INDEX_WIDTH = 5;
   localparam int COUNT_WIDTH = 6;
+  localparam int SLOT_WIDTH = $clog2(L1_DEPTH);
 
   // Port registers
   logic port_rst_n;
@@ -240,6 +241,8 @@
   logic [1:0] forward_valid;
   logic [1:0][1:0] forward_status;
   data_t [1:0] forward_data;
+  logic [1:0] forward_wait;
+  logic [1:0][SLOT_WIDTH-1:0] forward_wait_index;
 
   genvar p;
   generate
@@ -264,7 +267,9 @@
         .probe_request(probe_request[p]),
         .forward_valid(forward_valid[p]),
         .forward_status(forward_status[p]),
-        .forward_data(forward_data[p])
+        .forward_data(forward_data[p]),
+        .forward_wait(forward_wait[p]),
+        .forward_wait_index(forward_wait_index[p])
       );
     end
   endgenerate
@@ -495,11 +500,10 @@
   assign fw1_l2_status = l2_status[1];
   assign fw1_l2_data = l2_data[1];
 
-  // Wait-on-store outputs are tied off in this stepping
-  assign fw0_wait = 1'b0;
-  assign fw0_wait_index = '0;
-  assign fw1_wait = 1'b0;
-  assign fw1_wait_index = '0;
+  assign fw0_wait = forward_wait[0];
+  assign fw0_wait_index = INDEX_WIDTH'(forward_wait_index[0]);
+  assign fw1_wait = forward_wait[1];
+  assign fw1_wait_index = INDEX_WIDTH'(forward_wait_index[1]);
 
   // Scan chains are stitched in layout
   assign scan_out = '0;
