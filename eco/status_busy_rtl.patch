diff -ru a/rtl/mstb.sv b/rtl/mstb.sv
--- a/rtl/mstb.sv
+++ b/rtl/mstb.sv
@@ -199,6 +199,7 @@
   logic [NUM_STREAMS-1:0]      msa_valid;
   logic [NUM_STREAMS-1:0]      overflow;
   logic [NUM_STREAMS-1:0]      fifo_writing;
+  logic [NUM_STREAMS-1:0]      queue_held;
 
   for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_stream
     // streams 0 and 3 sit in the east band, across the macro block from the framer, and take the registered bus
@@ -232,6 +233,7 @@
       .bpp30     (bpp30[s]),
       .msa_valid (msa_valid[s]),
       .busy      (unpacker_busy[s]),
+      .held      (queue_held[s]),
       .overflow  (overflow[s])
     );
 
@@ -272,6 +274,7 @@
 
   // PACKER
   logic [NUM_STREAMS-1:0] container_sent;
+  logic [NUM_STREAMS-1:0] packer_held;
   logic                   packer_busy;
 
   mstb_packer u_packer (
@@ -287,12 +290,18 @@
     .container_valid(container_valid),
     .container_ready(container_ready),
     .container_sent (container_sent),
+    .stream_held    (packer_held),
     .busy           (packer_busy)
   );
 
   // a word written now can be read from the next edge
   assign need_packer = packer_busy | (|fifo_not_empty) | (|fifo_writing);
 
+  // STREAM BUSY
+  logic [NUM_STREAMS-1:0] stream_busy;
+
+  assign stream_busy = queue_held | fifo_not_empty | packer_held;
+
   // CONFIG
   mstb_config u_config (
     .clk_cfg            (clk_cfg),
@@ -337,7 +346,8 @@
     .hactive            (hactive),
     .vactive            (vactive),
     .overflow           (overflow),
-    .container_sent     (container_sent)
+    .container_sent     (container_sent),
+    .stream_busy        (stream_busy)
   );
 
   // SCAN: chains are stitched in the layout
diff -ru a/rtl/mstb_config.sv b/rtl/mstb_config.sv
--- a/rtl/mstb_config.sv
+++ b/rtl/mstb_config.sv
@@ -47,7 +47,8 @@
   input  logic [16*NUM_STREAMS-1:0]     hactive,
   input  logic [16*NUM_STREAMS-1:0]     vactive,
   input  logic [NUM_STREAMS-1:0]        overflow,
-  input  logic [NUM_STREAMS-1:0]        container_sent
+  input  logic [NUM_STREAMS-1:0]        container_sent,
+  input  logic [NUM_STREAMS-1:0]        stream_busy
 );
 
   // MAP
@@ -375,7 +376,7 @@
     end
   end
 
-  assign status_word = 32'({msa_valid, 4'd0, pending_dirty, steering_held, locked, aligned});
+  assign status_word = 32'({MAP_STREAMS'(stream_busy), msa_valid, 4'd0, pending_dirty, steering_held, locked, aligned});
   assign events_word = 32'({events[EVENT_BITS-1:3], 5'd0, events[2:0]});
 
   // READ
diff -ru a/rtl/mstb_packer.sv b/rtl/mstb_packer.sv
--- a/rtl/mstb_packer.sv
+++ b/rtl/mstb_packer.sv
@@ -17,6 +17,7 @@
   input  logic                          container_ready,
 
   output logic [NUM_STREAMS-1:0]        container_sent,
+  output logic [NUM_STREAMS-1:0]        stream_held,
   output logic                          busy
 );
 
@@ -185,6 +186,30 @@
   assign container_data = out_data;
   assign container_valid = out_valid;
 
+  // STREAMS HELD
+  // The entries in use run from read_slot, skid_count of them.
+  logic [SKID_DEPTH-1:0] skid_used;
+
+  always_comb begin
+    for (int slot = 0; slot < SKID_DEPTH; slot++) begin
+      logic [1:0] distance;
+      distance = (2'(slot) >= read_slot) ? 2'(slot) - read_slot : 2'(slot + SKID_DEPTH) - read_slot;
+      skid_used[slot] = distance < skid_count;
+    end
+  end
+
+  always_comb begin
+    for (int s = 0; s < NUM_STREAMS; s++) begin
+      stream_held[s] = (read_pending && read_stream == INDEX_WIDTH'(s))
+                    || (out_valid && out_data[98:96] == STREAM_ID_WIDTH'(s));
+      for (int slot = 0; slot < SKID_DEPTH; slot++) begin
+        if (skid_used[slot] && skid[slot].stream == STREAM_ID_WIDTH'(s)) begin
+          stream_held[s] = 1'b1;
+        end
+      end
+    end
+  end
+
   // REGION NEED
   assign busy = read_issue || read_pending || (skid_count != '0) || out_valid;
 
diff -ru a/rtl/mstb_unpacker.sv b/rtl/mstb_unpacker.sv
--- a/rtl/mstb_unpacker.sv
+++ b/rtl/mstb_unpacker.sv
@@ -29,6 +29,7 @@
   output logic        msa_valid,
 
   output logic        busy,
+  output logic        held,           // a finished word waits in the write queue
   output logic        overflow
 );
 
@@ -151,6 +152,7 @@
     .wr_marker         (wr_marker),
     .wr_marked         (wr_marked),
     .busy              (queue_busy),
+    .held              (held),
     .overflow          (overflow)
   );
 
diff -ru a/rtl/mstb_unpacker_queue.sv b/rtl/mstb_unpacker_queue.sv
--- a/rtl/mstb_unpacker_queue.sv
+++ b/rtl/mstb_unpacker_queue.sv
@@ -19,6 +19,7 @@
   output logic        wr_marked,
 
   output logic        busy,
+  output logic        held,
   output logic        overflow
 );
 
@@ -143,5 +144,6 @@
   end
 
   assign busy = head_valid | overflow;
+  assign held = head_valid;
 
 endmodule
