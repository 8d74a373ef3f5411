diff -ru a/rtl/magpie_config.sv b/rtl/magpie_config.sv
--- a/rtl/magpie_config.sv
+++ b/rtl/magpie_config.sv
@@ -1,7 +1,8 @@
 // Configuration registers written by configuration packets from the snoop pipeline.
 // The lock ranges, scrub interval and error injection are plain registers, and PRELOAD pushes a descriptor onto a
 // four-entry queue that the preload engine pops. A push that finds the queue full is dropped and flagged in the
-// same cycle, so the snoop pipeline can answer it with queue full and never has to hold the packet.
+// same cycle, so the snoop pipeline can answer it with queue full and never has to hold the packet. Every answer
+// also carries the preload progress as it stands in the cycle of the write.
 module magpie_config (
   input  logic             clk,
   input  logic             rst_n,
@@ -13,6 +14,7 @@
   input  logic [127:0]     cfg_data,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic             cfg_queue_full,
+  output logic [4:0]       cfg_status,
 
   output logic [4*28-1:0]  lock_base_lines,
   output logic [4*28-1:0]  lock_limit_lines,
@@ -23,6 +25,12 @@
   output logic [8:0]       pre_desc_count,
   input  logic             pre_desc_pop,
 
+  // Preload lines past the queue
+  input  logic             window_preload_open,
+  input  logic             meb_preload_open,
+  input  logic             lookup_preload_unlocked,
+  input  logic             meb_preload_dropped,
+
   output logic [23:0]      scrub_interval,
   output logic             scrub_interval_write,
   output logic [23:0]      scrub_interval_next,
@@ -111,6 +119,30 @@
   assign pre_desc_line  = queue_line[queue_head];
   assign pre_desc_count = queue_count[queue_head];
 
+  // Preload progress
+  logic preload_busy;
+  logic preload_restart;
+  logic incomplete;
+
+  assign preload_busy    = pre_desc_valid || window_preload_open || meb_preload_open;
+  assign preload_restart = push && !preload_busy;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      incomplete <= 1'b0;
+    end else if (preload_restart) begin
+      incomplete <= 1'b0;
+    end else if (lookup_preload_unlocked || meb_preload_dropped) begin
+      incomplete <= 1'b1;
+    end
+  end
+
+  // The answer counts the write's own push, but shows incomplete as it stood before a push clears it, so the
+  // outcome of the last run of descriptors is never lost to the push that starts the next
+  assign cfg_status[0]   = preload_busy || push;
+  assign cfg_status[3:1] = queue_used + 3'(push);
+  assign cfg_status[4]   = incomplete;
+
   // Scrub interval and unlock
   assign scrub_interval_write = cfg_write && (cfg_offset == OFFSET_SCRUB_INTERVAL);
   assign scrub_interval_next  = cfg_data[23:0];
diff -ru a/rtl/magpie_l2.sv b/rtl/magpie_l2.sv
--- a/rtl/magpie_l2.sv
+++ b/rtl/magpie_l2.sv
@@ -201,6 +201,7 @@
   logic [7:0]       cfg_offset;
   logic [127:0]     cfg_data;
   logic             cfg_queue_full;
+  logic [4:0]       cfg_status;
   logic [4*28-1:0]  lock_base_lines;
   logic [4*28-1:0]  lock_limit_lines;
   logic [3:0]       lock_enable;
@@ -208,6 +209,10 @@
   logic [27:0]      pre_desc_line;
   logic [8:0]       pre_desc_count;
   logic             pre_desc_pop;
+  logic             window_preload_open;
+  logic             meb_preload_open;
+  logic             lookup_preload_unlocked;
+  logic             meb_preload_dropped;
   logic [23:0]      scrub_interval;
   logic             scrub_interval_write;
   logic [23:0]      scrub_interval_next;
@@ -220,29 +225,34 @@
   logic             inject_done;
 
   magpie_config u_config (
-    .clk                 (clk),
-    .rst_n               (rst_sync_n),
-    .cfg_write           (cfg_write),
-    .cfg_offset          (cfg_offset),
-    .cfg_data            (cfg_data),
-    .cfg_queue_full      (cfg_queue_full),
-    .lock_base_lines     (lock_base_lines),
-    .lock_limit_lines    (lock_limit_lines),
-    .lock_enable         (lock_enable),
-    .pre_desc_valid      (pre_desc_valid),
-    .pre_desc_line       (pre_desc_line),
-    .pre_desc_count      (pre_desc_count),
-    .pre_desc_pop        (pre_desc_pop),
-    .scrub_interval      (scrub_interval),
-    .scrub_interval_write(scrub_interval_write),
-    .scrub_interval_next (scrub_interval_next),
-    .unlock_start        (unlock_start),
-    .inject_armed        (inject_armed),
-    .inject_target       (inject_target),
-    .inject_double       (inject_double),
-    .inject_bit          (inject_bit),
-    .inject_word         (inject_word),
-    .inject_done         (inject_done)
+    .clk                    (clk),
+    .rst_n                  (rst_sync_n),
+    .cfg_write              (cfg_write),
+    .cfg_offset             (cfg_offset),
+    .cfg_data               (cfg_data),
+    .cfg_queue_full         (cfg_queue_full),
+    .cfg_status             (cfg_status),
+    .lock_base_lines        (lock_base_lines),
+    .lock_limit_lines       (lock_limit_lines),
+    .lock_enable            (lock_enable),
+    .pre_desc_valid         (pre_desc_valid),
+    .pre_desc_line          (pre_desc_line),
+    .pre_desc_count         (pre_desc_count),
+    .pre_desc_pop           (pre_desc_pop),
+    .window_preload_open    (window_preload_open),
+    .meb_preload_open       (meb_preload_open),
+    .lookup_preload_unlocked(lookup_preload_unlocked),
+    .meb_preload_dropped    (meb_preload_dropped),
+    .scrub_interval         (scrub_interval),
+    .scrub_interval_write   (scrub_interval_write),
+    .scrub_interval_next    (scrub_interval_next),
+    .unlock_start           (unlock_start),
+    .inject_armed           (inject_armed),
+    .inject_target          (inject_target),
+    .inject_double          (inject_double),
+    .inject_bit             (inject_bit),
+    .inject_word            (inject_word),
+    .inject_done            (inject_done)
   );
 
   // Preload engine
@@ -461,6 +471,8 @@
     .pre_req_line         (pre_req_line),
     .pre_req_urgent       (pre_req_urgent),
     .pre_req_ready        (pre_req_ready),
+    .preload_open         (window_preload_open),
+    .preload_unlocked     (lookup_preload_unlocked),
     .lock_base_lines      (lock_base_lines),
     .lock_limit_lines     (lock_limit_lines),
     .lock_enable          (lock_enable),
@@ -562,6 +574,8 @@
     .line_busy              (meb_line_busy),
     .reserved_ways          (meb_reserved_ways),
     .lock_in_set            (meb_lock_in_set),
+    .preload_open           (meb_preload_open),
+    .preload_dropped        (meb_preload_dropped),
     .free_one               (meb_free_one),
     .free_two               (meb_free_two),
     .second_index           (meb_second_index),
@@ -709,6 +723,7 @@
     .cfg_offset           (cfg_offset),
     .cfg_data             (cfg_data),
     .cfg_queue_full       (cfg_queue_full),
+    .cfg_status           (cfg_status),
     .error_corrected      (snoop_corrected),
     .error_uncorrected    (snoop_uncorrected)
   );
diff -ru a/rtl/magpie_lookup.sv b/rtl/magpie_lookup.sv
--- a/rtl/magpie_lookup.sv
+++ b/rtl/magpie_lookup.sv
@@ -24,6 +24,8 @@
   input  logic [27:0]  pre_req_line,
   input  logic         pre_req_urgent,
   output logic         pre_req_ready,
+  output logic         preload_open,
+  output logic         preload_unlocked,
 
   // Lock ranges
   input  logic [4*28-1:0] lock_base_lines,
@@ -159,6 +161,7 @@
     .pre_req_line  (pre_req_line),
     .pre_req_urgent(pre_req_urgent),
     .pre_req_ready (pre_req_ready),
+    .preload_open  (preload_open),
     .issue_valid   (issue_valid),
     .issue_index   (issue_index),
     .issue_line    (issue_line),
@@ -587,6 +590,10 @@
 
   assign meb_victim_valid = commit && miss_allocate && victim_valid;
 
+  // Preload line that leaves L4 without a lock to come: present and left unlocked, skipped, or a miss that will be
+  // installed unlocked, each because the other way of its set holds or will hold the lock
+  assign preload_unlocked = commit && l4_preload && !lock_allowed && !(l4_hit && l4_way_locked[l4_hit_way]);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       allocated_last     <= 1'b0;
diff -ru a/rtl/magpie_meb.sv b/rtl/magpie_meb.sv
--- a/rtl/magpie_meb.sv
+++ b/rtl/magpie_meb.sv
@@ -16,6 +16,10 @@
   output logic [1:0]             reserved_ways,
   output logic                   lock_in_set,
 
+  // Preload refills
+  output logic                   preload_open,
+  output logic                   preload_dropped,
+
   // Lookup L4 allocation
   output logic                   free_one,
   output logic                   free_two,
@@ -160,6 +164,16 @@
     end
   end
 
+  // Preload refills in flight
+  always_comb begin
+    preload_open = 1'b0;
+    for (int index = 0; index < MEB_DEPTH; index++) begin
+      if (!free[index] && reads_line(entry_kind[index]) && !entry_has_request[index]) begin
+        preload_open = 1'b1;
+      end
+    end
+  end
+
   // Fabric request slots
   // Two request registers take turns on the port. An entry is loaded into the next slot when that slot was empty at
   // the start of the cycle, so fab_req_ready only clears a slot flag and moves the output pointer, and never enables
@@ -329,6 +343,9 @@
   assign install_req  = install_valid && !install_error && (!install_has_request || rsp_room);
   assign install_fire = install_valid && (install_error ? (!install_has_request || rsp_room) : install_grant);
 
+  // A preload entry has no request to answer, and one whose refill failed is dropped here
+  assign preload_dropped = install_fire && !install_has_request && install_error;
+
   assign rsp_push  = install_fire && install_has_request;
   assign rsp_id    = install_id;
   assign rsp_data  = (install_write || install_error) ? 128'h0 : install_data;
diff -ru a/rtl/magpie_request_window.sv b/rtl/magpie_request_window.sv
--- a/rtl/magpie_request_window.sv
+++ b/rtl/magpie_request_window.sv
@@ -22,6 +22,7 @@
   input  logic [27:0]  pre_req_line,
   input  logic         pre_req_urgent,
   output logic         pre_req_ready,
+  output logic         preload_open,
 
   output logic         issue_valid,
   output logic [2:0]   issue_index,
@@ -66,6 +67,7 @@
   assign core_accept    = core_req_valid && core_req_ready;
   assign pre_req_ready  = core_req_ready && !preload_waiting && (!core_req_valid || pre_req_urgent);
   assign preload_accept = pre_req_valid && pre_req_ready;
+  assign preload_open   = preload_waiting;
 
   always_comb begin
     core_partial = 1'b0;
diff -ru a/rtl/magpie_snoop.sv b/rtl/magpie_snoop.sv
--- a/rtl/magpie_snoop.sv
+++ b/rtl/magpie_snoop.sv
@@ -84,6 +84,7 @@
   output logic [7:0]             cfg_offset,
   output logic [127:0]           cfg_data,
   input  logic                   cfg_queue_full,
+  input  logic [4:0]             cfg_status,
 
   output logic                   error_corrected,
   output logic                   error_uncorrected
@@ -296,7 +297,7 @@
       fab_snprsp_valid  <= 1'b1;
       fab_snprsp_status <= status;
       fab_snprsp_last   <= !data_follows;
-      fab_snprsp_data   <= '0;
+      fab_snprsp_data   <= (opcode == OPCODE_CONFIG) ? {123'h0, cfg_status} : '0;
     end else if (data_beat_load) begin
       fab_snprsp_valid  <= 1'b1;
       fab_snprsp_status <= beat_status | {1'b0, data_uncorrectable, 2'b00};
