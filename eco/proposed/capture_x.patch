SRAM read data held at zero in test mode

--- a/rtl/ra_agent_core.sv
+++ b/rtl/ra_agent_core.sv
@@ -10,6 +10,7 @@
   input  logic              agent_xrst_n,
   input  logic              session_open,
   input  logic              scan_en,
+  input  logic              test_mode,
 
   // Fabric requests
   input  logic              fab_req_valid,
@@ -292,6 +293,7 @@
     .xrst_n               (agent_xrst_n),
     .session_open         (session_open),
     .scan_en              (scan_en),
+    .test_mode            (test_mode),
     .live                 (live),
     .link_down            (link_down),
     .settled              (settled),
@@ -472,6 +474,7 @@
 
   ra_copyback_buffer u_copyback_buffer (
     .clk            (clk),
+    .test_mode      (test_mode),
     .rst_n          (agent_rst_sync_n),
     .live           (live),
     .push_valid     (data_push_valid),
@@ -511,6 +514,8 @@
     .pair_pushed    (pair_pushed)
   );
 
+  // The read-data buffer's output is held at zero in test mode, as the
+  // tracker's SRAM output is
   ra_read_return #(
     .TRACKER_ENTRIES (TRACKER_ENTRIES)
   ) u_read_return (
@@ -528,7 +533,7 @@
     .buffer_read      (rdbuf_ren),
     .buffer_line      (rdbuf_line),
     .buffer_beat      (rdbuf_beat),
-    .buffer_data      (rdbuf_rdata),
+    .buffer_data      (test_mode ? '0 : rdbuf_rdata),
     .beat_push        (rdat_push),
     .beat_data        (rdat_push_data),
     .beat_tid         (rdat_push_tid),
Only in b10/rtl: ra_agent_core.sv.orig
--- a/rtl/ra_copyback_buffer.sv
+++ b/rtl/ra_copyback_buffer.sv
@@ -5,6 +5,7 @@
 (
   input  logic              clk,
   input  logic              rst_n,
+  input  logic              test_mode,
   input  logic              live,
 
   // Data FIFO
@@ -89,6 +90,7 @@
   logic              group_write [2];
   logic [LINE_W-1:0] group_address [2];
   logic [BEAT_W-1:0] group_read [2];
+  logic [BEAT_W-1:0] group_macro [2];
   logic [BEAT_W-1:0] group_data [2];
 
   for (genvar m = 0; m < 2 * WORDS; m++) begin : g_macro
@@ -101,10 +103,14 @@
       .write      (group_write[GROUP]),
       .address    (group_address[GROUP]),
       .write_data (group_data[GROUP][64*WORD +: 64]),
-      .read_data  (group_read[GROUP][64*WORD +: 64])
+      .read_data  (group_macro[GROUP][64*WORD +: 64])
     );
   end
 
+  // Hold the read data at zero in test mode, as in the tracker
+  assign group_read[0] = test_mode ? '0 : group_macro[0];
+  assign group_read[1] = test_mode ? '0 : group_macro[1];
+
   // Choose this cycle's flit
   // A buffer read may start while the last flit of another pair is accepted,
   // because that flit never uses SRAMs 0 to 3. It starts ahead of new
--- a/rtl/ra_tracker.sv
+++ b/rtl/ra_tracker.sv
@@ -11,6 +11,7 @@
   input  logic                       xrst_n,
   input  logic                       session_open,
   input  logic                       scan_en,
+  input  logic                       test_mode,
 
   // Link session as the core sees it
   output logic                       live,
@@ -717,6 +718,7 @@
   // Resend sequence
   logic        resend_sram_free;
   logic [63:0] word_read [2];
+  logic [63:0] word_macro [2];
 
   always_comb begin
     resend_sram_free = !(r2_new && (r2_bank == resend_bank)) && !(rr_read && (rr_read_bank == resend_bank));
@@ -898,9 +900,13 @@
       .write      (word_write[k]),
       .address    (word_address[k]),
       .write_data (r2_word),
-      .read_data  (word_read[k])
+      .read_data  (word_macro[k])
     );
 
+    // Hold the read data at zero in test mode. A capture can take a read of
+    // a word that no pattern wrote, whose content a tester cannot know.
+    assign word_read[k] = test_mode ? '0 : word_macro[k];
+
     assert property (@(posedge clk) disable iff (!rst_n) !(word_write[k] && word_return[k]));
   end
 
Only in b10/rtl: ra_tracker.sv.orig
--- a/rtl/vervain_ra.sv
+++ b/rtl/vervain_ra.sv
@@ -215,6 +215,7 @@
     .agent_xrst_n          (agent_xrst_n),
     .session_open          (session_open),
     .scan_en               (scan_en),
+    .test_mode             (test_mode),
     .fab_req_valid         (fab_req_valid),
     .fab_req_ready         (fab_req_ready),
     .fab_req_data          (fab_req_data),
Only in b10/rtl: vervain_ra.sv.orig
