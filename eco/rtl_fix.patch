diff -ru a/rtl/frn.sv b/rtl/frn.sv
--- a/rtl/frn.sv	2026-12-26 12:04:18.517633082 +0000
+++ b/rtl/frn.sv	2026-12-26 12:22:47.877320735 +0000
@@ -83,10 +83,10 @@
   logic apb_rst_n;
   logic core_link_rst_n;
   logic apb_link_rst_n;
-  logic link_rst_in_n;
-
-  // The handshakes are cleared by either reset
-  assign link_rst_in_n = rst_n && apb_presetn;
+  logic apb_running;
+  logic core_running;
+  logic core_link_rst_in_n;
+  logic apb_link_rst_in_n;
 
   frn_reset_sync u_core_reset (
     .clk       (clk),
@@ -102,16 +102,46 @@
     .rst_out_n (apb_rst_n)
   );
 
+  // Each domain sees the other's reset only through a synchronizer, so its half of the handshakes
+  // is cleared after an edge at which the registers reading it are already held off (apb_running
+  // and core_running). A direct clear from the other reset would reach those flip-flops at no fixed
+  // time before the edge that samples them.
+  logic core_reset_seen;
+
+  frn_sync u_apb_running_sync (
+    .clk   (clk),
+    .rst_n (core_rst_n),
+    .d     (apb_presetn),
+    .q     (apb_running)
+  );
+
+  // This one carries the core reset as asserted, so that an APB reset, which clears it, does not
+  // delay the APB half's release.
+  frn_sync u_core_reset_seen (
+    .clk   (apb_pclk),
+    .rst_n (apb_rst_n),
+    .d     (!rst_n),
+    .q     (core_reset_seen)
+  );
+
+  assign core_running = !core_reset_seen;
+
+  // The core's half is released straight from apb_presetn, since apb_running sees a reset of the
+  // minimum length well before it ends. A core reset of that length can end before core_running
+  // falls, so the APB half is held until core_running is back.
+  assign core_link_rst_in_n = rst_n && (apb_presetn || apb_running || test_mode);
+  assign apb_link_rst_in_n = apb_presetn && (core_running || test_mode);
+
   frn_reset_sync u_core_link_reset (
     .clk       (clk),
-    .rst_in_n  (link_rst_in_n),
+    .rst_in_n  (core_link_rst_in_n),
     .test_mode (test_mode),
     .rst_out_n (core_link_rst_n)
   );
 
   frn_reset_sync u_apb_link_reset (
     .clk       (apb_pclk),
-    .rst_in_n  (link_rst_in_n),
+    .rst_in_n  (apb_link_rst_in_n),
     .test_mode (test_mode),
     .rst_out_n (apb_link_rst_n)
   );
@@ -141,6 +171,8 @@
   logic                    prefetch_word_valid;
   logic [31:0]             prefetch_word;
   logic                    host_write_waiting;
+  logic                    host_write_arriving;
+  logic [8:0]              host_arriving_pid;
   logic                    host_write_valid;
   logic [8:0]              host_write_pid;
   logic [31:0]             host_write_word;
@@ -231,6 +263,8 @@
     .prefetch_word_valid (prefetch_word_valid),
     .prefetch_word       (prefetch_word),
     .host_write_waiting  (host_write_waiting),
+    .host_write_arriving (host_write_arriving),
+    .host_arriving_pid   (host_arriving_pid),
     .host_write_valid    (host_write_valid),
     .host_write_pid      (host_write_pid),
     .host_write_word     (host_write_word),
@@ -509,6 +543,8 @@
     .host_rvalid         (host_rvalid),
     .host_rdata          (host_rdata),
     .host_write_waiting  (host_write_waiting),
+    .host_write_arriving (host_write_arriving),
+    .host_arriving_pid   (host_arriving_pid),
     .host_write_valid    (host_write_valid),
     .host_write_pid      (host_write_pid),
     .host_write_word     (host_write_word)
@@ -556,6 +592,7 @@
     .apb_pclk          (apb_pclk),
     .apb_rst_n         (apb_rst_n),
     .apb_link_rst_n    (apb_link_rst_n),
+    .core_running      (core_running),
     .apb_psel          (apb_psel),
     .apb_penable       (apb_penable),
     .apb_pwrite        (apb_pwrite),
@@ -567,6 +604,7 @@
     .clk               (clk),
     .core_rst_n        (core_rst_n),
     .core_link_rst_n   (core_link_rst_n),
+    .apb_running       (apb_running),
     .swap_pending      (swap_pending),
     .role              (role),
     .block_idle        (block_idle),
diff -ru a/rtl/frn_expo.sv b/rtl/frn_expo.sv
--- a/rtl/frn_expo.sv	2026-12-26 12:04:18.518135101 +0000
+++ b/rtl/frn_expo.sv	2026-12-26 12:04:35.876495228 +0000
@@ -45,6 +45,8 @@
 
   // host writes to the this-step bank, for queued headers
   output logic        host_write_waiting,
+  output logic        host_write_arriving,
+  output logic [8:0]  host_arriving_pid,
   output logic        host_write_valid,
   output logic [8:0]  host_write_pid,
   output logic [31:0] host_write_word
@@ -174,6 +176,8 @@
   assign held_issue  = |host_issue;
 
   assign host_write_waiting = held_valid & held_we & (held_bank == role);
+  assign host_write_arriving = host_accept & host_we & ~host_addr[9];
+  assign host_arriving_pid = host_addr[8:0];
   assign host_write_valid = held_issue & held_we & (held_bank == role);
   assign host_write_pid   = held_pid;
   assign host_write_word  = held_data;
diff -ru a/rtl/frn_lane_ctrl.sv b/rtl/frn_lane_ctrl.sv
--- a/rtl/frn_lane_ctrl.sv	2026-12-26 12:04:18.518410206 +0000
+++ b/rtl/frn_lane_ctrl.sv	2026-12-26 12:04:35.876707956 +0000
@@ -23,6 +23,8 @@
   input  logic                 prefetch_word_valid,
   input  logic [31:0]          prefetch_word,
   input  logic                 host_write_waiting,
+  input  logic                 host_write_arriving,
+  input  logic [8:0]           host_arriving_pid,
   input  logic                 host_write_valid,
   input  logic [8:0]           host_write_pid,
   input  logic [31:0]          host_write_word,
@@ -161,8 +163,10 @@
 
   assign head_ready = header_used[head] && header_known[head];
   assign room = (outstanding != 2'(MAX_OUTSTANDING)) || drain;
-  // A host write to this pid that still waits for the bank must reach the particle, so it holds the open
-  assign write_waits = host_write_waiting && (host_write_pid == header_pid[head]);
+  // A host write to this pid that still waits for the bank, or is being accepted, must reach the
+  // particle, so it holds the open
+  assign write_waits = (host_write_waiting && (host_write_pid == header_pid[head])) ||
+                       (host_write_arriving && (host_arriving_pid == header_pid[head]));
   assign open_now = head_ready && !write_waits && reserve_ok && room && (!particle_open || closing);
   assign reserve = open_now;
 
diff -ru a/rtl/frn_regs.sv b/rtl/frn_regs.sv
--- a/rtl/frn_regs.sv	2026-12-26 12:04:18.518879695 +0000
+++ b/rtl/frn_regs.sv	2026-12-26 12:41:53.349861082 +0000
@@ -12,6 +12,7 @@
   input  logic        apb_pclk,
   input  logic        apb_rst_n,
   input  logic        apb_link_rst_n,
+  input  logic        core_running,
   input  logic        apb_psel,
   input  logic        apb_penable,
   input  logic        apb_pwrite,
@@ -25,6 +26,7 @@
   input  logic        clk,
   input  logic        core_rst_n,
   input  logic        core_link_rst_n,
+  input  logic        apb_running,
   input  logic        swap_pending,
   input  logic        role,
   input  logic        block_idle,
@@ -176,7 +178,10 @@
   logic                      control_load;
   logic                      control_ready;
   logic [CONTROL_WIDTH-1:0]  apb_control_word;
+  logic                      control_delivered;
   logic                      snapshot_valid;
+  logic                      snapshot_delivered;
+  logic [SNAPSHOT_WIDTH-1:0] snapshot_arrived;
   logic [SNAPSHOT_WIDTH-1:0] snapshot;
 
   frn_cdc #(
@@ -190,10 +195,26 @@
     .source_data       (apb_control_word),
     .destination_clk   (clk),
     .destination_rst_n (core_link_rst_n),
-    .destination_valid (control_valid),
+    .destination_valid (control_delivered),
     .destination_data  (control_word)
   );
 
+  // A reset of one domain clears its half of a handshake at once, and the other domain may
+  // capture a held word that the clear is reaching. Each side therefore takes a word two cycles
+  // after it arrives, when the synchronized running flag of the other side has seen any such reset
+  // (two stages, and one edge more if the first goes metastable), and drops it then.
+  logic [1:0] control_arrived;
+
+  always_ff @(posedge clk or negedge core_link_rst_n) begin
+    if (!core_link_rst_n) begin
+      control_arrived <= '0;
+    end else begin
+      control_arrived <= {control_arrived[0], control_delivered};
+    end
+  end
+
+  assign control_valid = control_arrived[1] && apb_running;
+
   frn_cdc #(
     .WIDTH (SNAPSHOT_WIDTH)
   ) u_status_cdc (
@@ -205,10 +226,39 @@
     .source_data       (core_snapshot),
     .destination_clk   (apb_pclk),
     .destination_rst_n (apb_link_rst_n),
-    .destination_valid (snapshot_valid),
-    .destination_data  (snapshot)
+    .destination_valid (snapshot_delivered),
+    .destination_data  (snapshot_arrived)
   );
 
+  logic [1:0] snapshot_pending;
+  logic       snapshot_clk;
+
+  always_ff @(posedge apb_pclk or negedge apb_link_rst_n) begin
+    if (!apb_link_rst_n) begin
+      snapshot_pending <= '0;
+    end else begin
+      snapshot_pending <= {snapshot_pending[0], snapshot_delivered};
+    end
+  end
+
+  assign snapshot_valid = snapshot_pending[1] && core_running;
+
+  // The snapshot in use has only the APB reset, so reads see it change at clock edges alone
+  frn_icg u_snapshot_icg (
+    .clk         (apb_pclk),
+    .enable      (snapshot_valid),
+    .test_enable (test_se),
+    .gated_clk   (snapshot_clk)
+  );
+
+  always_ff @(posedge snapshot_clk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
+      snapshot <= '0;
+    end else begin
+      snapshot <= snapshot_arrived;
+    end
+  end
+
   //--------------------------------------------------------------------------
   // APB domain
   //--------------------------------------------------------------------------
@@ -257,7 +307,7 @@
   assign index = apb_paddr[4:2];
   assign mapped = (apb_paddr[11:5] == '0);
   assign core_register = mapped && (index != INDEX_INFO);
-  assign access_error = !mapped || (core_register && !snapshot_seen);
+  assign access_error = !mapped || (core_register && !(snapshot_seen && core_running));
   assign core_write = apb_pwrite && !access_error && (index == INDEX_CTRL || index == INDEX_CMD);
 
   // Write of a core register: send the control word, then wait for a snapshot
@@ -267,9 +317,11 @@
   logic write_lost;
 
   assign apb_control_word = {index == INDEX_CMD, apb_pwdata[7:5], apb_pwdata[3:0]};
-  assign control_load = write_busy && !word_sent && control_ready;
-  assign write_done = write_busy && word_sent && snapshot_seen && (snapshot_applied == write_toggle);
-  assign write_lost = write_busy && !snapshot_seen;
+  // A core reset clears the link state only after core_running has fallen, so a write that is
+  // still waiting then ends as lost, whatever that state reads
+  assign control_load = write_busy && !word_sent && control_ready && core_running;
+  assign write_done = write_busy && word_sent && snapshot_seen && (snapshot_applied == write_toggle) && core_running;
+  assign write_lost = write_busy && !(snapshot_seen && core_running);
 
   always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
diff -ru a/rtl/frn_uplink.sv b/rtl/frn_uplink.sv
--- a/rtl/frn_uplink.sv	2026-12-26 12:04:18.519252623 +0000
+++ b/rtl/frn_uplink.sv	2026-12-26 12:04:35.876284794 +0000
@@ -28,6 +28,8 @@
   logic        not_empty;
   logic        credit_in;
   logic [8:0]  credits;
+  logic [1:0]  in_flight;
+  logic        up_sent;
   logic        credits_full;
   logic        send;
   logic        send_delayed;
@@ -35,7 +37,11 @@
   logic [31:0] sram_data;
 
   // credits
-  assign credits_full = credits == 9'd256;
+  // The count drops when a read issues, two cycles before its flit is on up_valid, and a credit
+  // is judged a cycle after it arrives. Adding back the three flits read but not yet gone gives
+  // the count at the port in the credit's cycle.
+  assign in_flight    = 2'(send_delayed) + 2'(up_valid) + 2'(up_sent);
+  assign credits_full = (credits + 9'(in_flight)) == 9'd256;
   assign credit_error = credit_in & credits_full;
   assign send         = not_empty & (credits != 9'd0);
 
@@ -60,6 +66,7 @@
       not_empty     <= 1'b0;
       send_delayed  <= 1'b0;
       up_valid      <= 1'b0;
+      up_sent       <= 1'b0;
     end else begin
       write_pointer <= write_pointer + {7'd0, sum_valid};
       read_pointer  <= read_pointer + {7'd0, send};
@@ -67,6 +74,7 @@
       not_empty     <= count_next != 9'd0;
       send_delayed  <= send;
       up_valid      <= send_delayed;
+      up_sent       <= up_valid;
     end
   end
 
