diff -ruN a/rtl/klamath_rbm.sv b/rtl/klamath_rbm.sv
--- a/rtl/klamath_rbm.sv
+++ b/rtl/klamath_rbm.sv
@@ -184,6 +184,8 @@
   logic                   reg_disable_valid;
   logic [STREAM_W-1:0]    reg_disable_stream;
   logic                   reg_spill_enable;
+  logic [MARGIN_W-1:0]    reg_refetch_margin_next;
+  logic                   reg_margin_lowered;
   logic [STREAMS-1:0]     alloc_active;
   logic [STREAMS-1:0]     alloc_draining;
   logic [STREAM_W-1:0]    reg_status_stream;
@@ -395,6 +397,8 @@
     .disable_valid          (reg_disable_valid),
     .disable_stream         (reg_disable_stream),
     .spill_enable           (reg_spill_enable),
+    .refetch_margin_next    (reg_refetch_margin_next),
+    .retry_all              (reg_margin_lowered),
     .active                 (alloc_active),
     .draining               (alloc_draining),
     .status_stream          (reg_status_stream),
@@ -623,6 +627,8 @@
     .disable_valid          (reg_disable_valid),
     .disable_stream         (reg_disable_stream),
     .spill_enable           (reg_spill_enable),
+    .refetch_margin_next    (reg_refetch_margin_next),
+    .margin_lowered         (reg_margin_lowered),
     .active                 (alloc_active),
     .draining               (alloc_draining),
     .status_stream          (reg_status_stream),
diff -ruN a/rtl/rbm_allocator.sv b/rtl/rbm_allocator.sv
--- a/rtl/rbm_allocator.sv
+++ b/rtl/rbm_allocator.sv
@@ -68,6 +68,8 @@
   input  logic                        disable_valid,
   input  logic [STREAM_W-1:0]         disable_stream,
   input  logic                        spill_enable,
+  input  logic [MARGIN_W-1:0]         refetch_margin_next,
+  input  logic                        retry_all,
   output logic [STREAMS-1:0]          active,
   output logic [STREAMS-1:0]          draining,
   input  logic [STREAM_W-1:0]         status_stream,
@@ -92,7 +94,7 @@
   logic [STREAMS-1:0][LINE_W-1:0]      cons_count;
   logic [STREAMS-1:0]                  retry;
   logic [STREAMS-1:0]                  spilled_nonzero;
-  logic [STREAMS-1:0]                  window_full;
+  logic [STREAMS-1:0]                  refetch_room;
 
   // request decodes
   logic [STREAMS-1:0] prod_stream_hot;
@@ -129,17 +131,14 @@
   // candidate record
   logic candidate_active;
   logic candidate_spilled;
-  logic candidate_full;
+  logic candidate_room;
 
   assign candidate_active  = |(candidate_hot & active);
   assign candidate_spilled = |(candidate_hot & spilled_nonzero);
-  assign candidate_full    = |(candidate_hot & window_full);
-
-  // Eligibility is decided once, for the candidate alone. A refetch margin
-  // compare on the candidate's occupancy and window replaces this term.
-  logic candidate_room;
 
-  assign candidate_room = ~candidate_full;
+  // Each stream keeps its refetch room in a flag stepped like its full flag,
+  // so the candidate's eligibility is one select, as in the base revision.
+  assign candidate_room    = |(candidate_hot & refetch_room);
 
   // refetch decision
   logic               refetch_examine;
@@ -286,6 +285,14 @@
     assign slot_taken[s]    = prod_accept & ~must_spill;
     assign spill_taken[s]   = prod_accept & must_spill & spill_room;
 
+    // A producer line that waits for spill room, with room in the window,
+    // sets the margin aside for the next cycle and keeps the stream in the
+    // refetch rotation, because the refetch that the margin holds back may
+    // be what frees that room.
+    logic spill_blocked;
+
+    assign spill_blocked = prod_accept & must_spill & ~spill_room & ~window_full_q;
+
     // consumer line
     assign cons_in_order[s] = cons_stream_hot[s] & stream_active & (cons_req_line == next_read_q);
     assign read_taken[s]    = cons_take & cons_in_order[s] & unread_nonzero_q;
@@ -318,6 +325,41 @@
     assign window_full_step = (occupancy_step == window_q);
     assign window_full_next = tail_advance ? window_full_step : window_full_hold;
 
+    // Refetch room of the next occupancy, against the margin of the next
+    // cycle. Occupancy is at most 512 and the distance is signed, so nothing
+    // wraps, and an empty window has room whatever the margin.
+    logic signed [WINDOW_W+1:0] room_distance;
+    logic                       room_above_0;
+    logic                       room_above_1;
+    logic                       room_above_2;
+    logic                       occupancy_zero;
+    logic                       occupancy_one;
+    logic                       room_hold;
+    logic                       room_step;
+    logic                       room_next;
+    logic                       room_q;
+
+    assign room_distance  = $signed({2'b0, window_q}) - $signed({2'b0, occupancy_q}) - $signed({{(WINDOW_W+2-MARGIN_W){1'b0}}, refetch_margin_next});
+    assign room_above_0   = (room_distance >= 0);
+    assign room_above_1   = (room_distance >= 1);
+    assign room_above_2   = (room_distance >= 2);
+    assign occupancy_zero = (occupancy_q == '0);
+    assign occupancy_one  = (occupancy_q == WINDOW_W'(1));
+    assign room_hold      = released[s] ? (room_above_0 | occupancy_one) : (room_above_1 | occupancy_zero);
+    assign room_step      = released[s] ? (room_above_1 | occupancy_zero) : room_above_2;
+    assign room_next      = tail_advance ? room_step : (room_hold | spill_blocked);
+
+    // on the free clock, since the margin can change while the record is gated
+    always_ff @(posedge clk) begin
+      if (!rst_n || enabling[s]) begin
+        room_q <= 1'b1;
+      end else begin
+        room_q <= room_next;
+      end
+    end
+
+    assign refetch_room[s] = room_q;
+
     // unread
     logic [WINDOW_W-1:0] unread_up;
     logic [WINDOW_W-1:0] unread_down;
@@ -404,7 +446,8 @@
                          | slot_taken[s] | spill_taken[s] | read_taken[s]
                          | reserved[s] | refused[s] | released[s] | stored[s]
                          | dram_released0[s] | dram_released1[s]
-                         | enabling[s] | disabling[s] | (state_q == STREAM_DRAINING);
+                         | enabling[s] | disabling[s] | (state_q == STREAM_DRAINING)
+                         | retry_all | spill_blocked;
 
     rbm_clock_gate u_record_gate (
       .clk         (clk),
@@ -460,8 +503,9 @@
           dram_full_q       <= dram_full_next;
         end
 
-        // a release, or a first spill, gives the stream another refetch try
-        if (released[s] || (spill_taken[s] && !spilled_nonzero_q)) begin
+        // a release, a first spill, a lower margin or a waiting producer
+        // line gives the stream another refetch try
+        if (released[s] || (spill_taken[s] && !spilled_nonzero_q) || retry_all || spill_blocked) begin
           retry_q <= 1'b1;
         end else if (refused[s]) begin
           retry_q <= 1'b0;
@@ -521,7 +565,6 @@
     assign cons_count[s]      = cons_count_q;
     assign retry[s]           = retry_q;
     assign spilled_nonzero[s] = spilled_nonzero_q;
-    assign window_full[s]     = window_full_q;
 
     assign active[s]   = stream_active;
     assign draining[s] = (state_q == STREAM_DRAINING);
diff -ruN a/rtl/rbm_pkg.sv b/rtl/rbm_pkg.sv
--- a/rtl/rbm_pkg.sv
+++ b/rtl/rbm_pkg.sv
@@ -14,6 +14,7 @@
   localparam int MIN_WINDOW   = 8;
   localparam int MIN_RING_LOG2 = 3;
   localparam int MAX_RING_LOG2 = 19;
+  localparam int MARGIN_W     = 4;
 
   // tracker depth (its line buffers), chosen from the first synthesis, and
   // the entries that a tracker holds beyond its depth
diff -ruN a/rtl/rbm_registers.sv b/rtl/rbm_registers.sv
--- a/rtl/rbm_registers.sv
+++ b/rtl/rbm_registers.sv
@@ -31,6 +31,8 @@
   output logic                   disable_valid,
   output logic [STREAM_W-1:0]    disable_stream,
   output logic                   spill_enable,
+  output logic [MARGIN_W-1:0]    refetch_margin_next,
+  output logic                   margin_lowered,
   input  logic [STREAMS-1:0]     active,
   input  logic [STREAMS-1:0]     draining,
   output logic [STREAM_W-1:0]    status_stream,
@@ -91,6 +93,8 @@
   logic                    aborted;
   logic [11:0]             access_addr;
   logic                    access_write;
+  logic [MARGIN_W-1:0]     refetch_margin;
+  logic                    ctrl_write;
   logic [31:0]             access_wdata;
   logic [39:0]             table_data;
   logic [16:0]             err_mem;
@@ -144,6 +148,13 @@
   assign stream_offset = access_addr[4:2];
   assign stream = {access_addr[9], access_addr[7:5]};
 
+  // The allocator takes a global control write as a possible new margin.
+  // Only a lower margin can make a passed-over stream eligible, so only that
+  // write sets the retry flags, and a write at margin 0 changes no refetch.
+  assign ctrl_write = (step == ACCESS_DECODE) & access_write & global_hit & (global_offset == GLOBAL_CTRL);
+  assign refetch_margin_next = ctrl_write ? access_wdata[11:8] : refetch_margin;
+  assign margin_lowered = ctrl_write & (access_wdata[11:8] < refetch_margin);
+
   assign stream_active = active[stream];
   assign stream_draining = draining[stream];
   assign stream_idle = !stream_active & !stream_draining;
@@ -168,6 +179,7 @@
       case (global_offset)
         GLOBAL_CTRL: begin
           decode_rdata[0] = spill_enable;
+          decode_rdata[11:8] = refetch_margin;
         end
         GLOBAL_STATUS: begin
           decode_rdata = {draining, active};
@@ -333,6 +345,7 @@
       st_req <= 1'b0;
       st_write <= 1'b0;
       spill_enable <= 1'b1;
+      refetch_margin <= '0;
       enable_valid <= 1'b0;
       disable_valid <= 1'b0;
     end else begin
@@ -357,8 +370,9 @@
         end
 
         ACCESS_DECODE: begin
-          if (access_write && global_hit && global_offset == GLOBAL_CTRL) begin
+          if (ctrl_write) begin
             spill_enable <= access_wdata[0];
+            refetch_margin <= access_wdata[11:8];
           end
           disable_valid <= decode_disable;
           step <= decode_step;
